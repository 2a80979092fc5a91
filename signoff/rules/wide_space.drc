# ============================================================================
# wide_space.drc : TopMetal2 space beside wide lines, kit rule TM2.bR
# ============================================================================
# The kit's own deck runs this rule as a two-layer separation with shielding,
# and the wide line then shields its neighbour from itself, so two 10 um rails
# 3 um apart pass there. The check below is transparent for that reason.

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
flat

topmetal2 = input(134, 0)
inductor  = input(27, 0)

# Lines wider than 5.0 um, outside inductors
lines = topmetal2.not(inductor)
wide  = lines.sized(-2.5.um).sized(2.5.um)

# 5.0 um beside them over a run of more than 50.0 um
# Each pair of wide lines is found from both sides, so the markers are merged
found = lines.sep(wide, 5.0.um, transparent, projection_limits(50.001.um, nil))
found.polygons.merged.output("TM2.bR", "Min. space beside a TopMetal2 line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um")
