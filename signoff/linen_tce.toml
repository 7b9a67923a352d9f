include = ["signoff/linen_tce.limits.toml", "signoff/linen_tce.slice_$slice_stage.toml", "signoff/linen_tce.common.toml"]
design = "designs/linen_tce.json"

[vars]
slice_views = "build/orfs/results/asap7/tce_slice/eco"
slice_stage = "routed"             # "ports" before the slice has views: its RTL's ports stand in
top_variant = "base"               # the flow variant of the top's build
