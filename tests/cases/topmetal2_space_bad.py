import pya

# pairs of TopMetal2 lines 10 um wide and 100 um long: the pair 4 um apart
# breaks TM2.bR, and the pair 5 um apart does not
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_space_bad")
topmetal2 = layout.layer(134, 0)
for x, gap in ((0, 4.0), (200, 5.0)):
    top.shapes(topmetal2).insert(pya.DBox(x, 0, x + 100, 10))
    top.shapes(topmetal2).insert(pya.DBox(x, 10 + gap, x + 100, 20 + gap))
layout.write(output)
