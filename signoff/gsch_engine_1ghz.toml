include = ["signoff/gsch_engine_1ghz.limits.toml", "signoff/gsch_engine_1ghz.common.toml"]

[vars]
stage = "final"
