# TopMetal2 space beside wide lines (SG13G2 Layout Rules, section 5.25, rule TM2.bR)

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)

# The kit's deck holds this rule among its recommended ones, and sign-off's DRC does not report it.
# Wide parts are found by shrinking the layer by 2.5 um and growing it back, so a narrow strap that
# joins a wide line is not wide itself.
topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)

# Gaps under 5.0 um along more than 50.0 um, kept where one side is a wide line
gaps = topmetal2.space(5.0.um, projection, projection_limits(50.001.um, nil)).polygons
gaps.interacting(wide).output(
  "TM2.bR", "TopMetal2 space beside a line wider than 5.0 um, over a run of more than 50.0 um, is under 5.0 um")
