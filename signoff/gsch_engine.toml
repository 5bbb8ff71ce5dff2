include = ["signoff/gsch_engine.limits.toml", "signoff/gsch_engine.common.toml"]

[vars]
stage = "final"
