# ============================================================================
# walk_pipe.toml : sign-off of the walk-correction partition
# ============================================================================
include = "signoff/walk_pipe.limits.toml"
design  = "designs/walk_pipe.json"

[vars]
synth_dir  = "build/synth"
layout_dir = "build/walk_pipe"

[files]
synth = "$synth_dir/walk_pipe/walk_pipe.v"
def   = "$layout_dir/final.def"
gds   = "$layout_dir/final.gds"

# ----------------------------------------------------------------------------
# Own DRC rules beside the kit's deck
# ----------------------------------------------------------------------------
# The kit's deck finds no TM2.bR marker between two wide lines (see the rule
# file), so the rule runs again from signoff/rules.
[decks]
own = ["signoff/rules/wide_space.drc"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/walk_pipe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/walk_pipe_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets inside the core
# ----------------------------------------------------------------------------
# Each side of the partition's edge takes 3 ns of the core period, which leaves
# 2.3 ns for wires and logic between a port and its register.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Scan, added by the layout flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in and the partition's chain segment is stitched from scan_in to scan_out in the layout"

# ----------------------------------------------------------------------------
# Outline fixed at RTL freeze (commit 62b01be)
# ----------------------------------------------------------------------------
[[goal]]
figure = "die_width_um"
min    = 815.52
max    = 815.52

[[goal]]
figure = "die_height_um"
min    = 294.84
max    = 294.84
