include = ["signoff/gsch_slice.limits.toml", "signoff/gsch_slice.common.toml"]

[vars]
stage = "final"
