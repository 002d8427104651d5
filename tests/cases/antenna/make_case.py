# Test layouts for the strict antenna check (make test-strict-antenna).
# Written here: an sg13g2_inv_1 whose input pin carries a Metal2 wire of
# 0.2 x 400 um through one Via1 (a ratio far over the limit), and the same
# with an sg13g2_antennanp on the wire. The cells are referenced from the
# kit's standard-cell GDS at run time.
#
# usage: $PYTHON_EXE make_case.py STDCELL_GDS OUT_GDS WITH_DIODE(0|1)
import sys
import klayout.db as db

source, out, with_diode = sys.argv[1], sys.argv[2], sys.argv[3] == "1"
layout = db.Layout()
layout.read(source)
top = layout.create_cell("antenna_case")
inverter = layout.cell("sg13g2_inv_1")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
# Via1 on the inverter's A pin (Metal1 from 0.31, 1.52 to 0.625, 1.85 um)
top.shapes(via1).insert(db.Box(370, 1590, 560, 1780))
top.shapes(metal2).insert(db.Box(320, 1560, 610, 1810))
top.shapes(metal2).insert(db.Box(320, 1585, 400610, 1785))
if with_diode:
    diode = layout.cell("sg13g2_antennanp")
    x = 390000
    top.insert(db.CellInstArray(diode.cell_index(), db.Trans(x, 0)))
    # Via1 on the diode's A pin (Metal1 from 0.38, 1.13 to 0.63, 2.41 um)
    top.shapes(via1).insert(db.Box(x + 410, 1590, x + 600, 1780))
layout.write(out)
