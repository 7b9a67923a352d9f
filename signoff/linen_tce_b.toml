include = ["signoff/linen_tce.limits.toml", "signoff/linen_tce.slice_$slice_stage.toml", "signoff/linen_tce.common.toml"]
design = "designs/linen_tce_b.json"
name = "linen_tce_b"

# The top of revision B is revision A's database, streamed with revision B's slice and timed with
# its views.
[vars]
slice_views = "build/orfs/results/asap7/tce_slice/revision_b"
slice_stage = "routed"             # "ports" before the slice has views: its RTL's ports stand in
top_variant = "base_post_b"        # the flow variant of the top's build
