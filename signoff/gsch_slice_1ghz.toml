include = ["signoff/gsch_slice_1ghz.limits.toml", "signoff/gsch_slice_1ghz.common.toml"]

[vars]
stage = "final"
