source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

# TM2.bR as the rule reads: 5 um of space beside a line wider than 5 um over a
# parallel run of more than 50 um. The kit's deck separates the layer from its
# own wide part with shielding on, so a wide line's own copy hides it from its
# neighbour, and two wide lines 4 um apart pass there. This form is transparent.
topmetal2 = input(134, 0).not(input(27, 0))
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
topmetal2.sep(wide, 5.0.um, projection_limits(50.001.um, nil), transparent).output("TM2.bR",
  "Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um")
