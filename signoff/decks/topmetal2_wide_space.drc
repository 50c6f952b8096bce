# TopMetal2 space beside wide lines

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

# Rule TM2.bR, one of the kit's recommended rules
space_um = 5.0
wide_um = 5.0
run_um = 50.0

# Keep the parts wider than wide_um, away from inductors
top_metal2 = input(134, 0)
log("TopMetal2 shapes: #{top_metal2.count}")
lines = top_metal2.not(input(27, 0))
wide = lines.sized(-wide_um / 2.0).sized(wide_um / 2.0)

# Measure every line against them, shielding off: two wide lines side by
# side shield each other's edges otherwise, and are missed
top_metal2.sep(wide, space_um, projection_limits(run_um + 0.001, nil), transparent).output(
  "TM2.bR", "TopMetal2 space beside a line wider than #{wide_um} um over a run of more than #{run_um} um: #{space_um} um")
