# ============================================================================
# rcc_top.toml : sign-off of the chip top
# ============================================================================
include = "signoff/rcc_top.common.toml"
design  = "design.json"

[vars]
synth_dir  = "build/synth"
layout_dir = "build/rcc_top"
pipe_views = "build/walk_pipe/views"
pipe_lib   = "build/walk_pipe/signoff_views"

[files]
synth = "$synth_dir/rcc_top/rcc_top.v"
def   = "$layout_dir/final.def"
gds   = "$layout_dir/final.gds"
