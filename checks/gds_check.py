# ============================================================================
# gds_check.py
# Hand-off GDS opened and its top cell found
# ============================================================================
#
# Usage: klayout -zz -r checks/gds_check.py -rd gds=FILE -rd top=CELL [-rd child=CELL]

import sys

import pya

gds_file = globals().get("gds", "")
top_name = globals().get("top", "")
child_name = globals().get("child", "")

layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    print("GDS %s: FAIL, %s" % (top_name, error))
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
faults = []
if tops != [top_name]:
    faults.append("top cells %s" % ", ".join(tops or ["none"]))
if child_name and layout.cell(child_name) is None:
    faults.append("no cell %s" % child_name)

cell = layout.cell(top_name)
size = ""
if cell is not None:
    box = cell.dbbox()
    size = ", %.3f by %.3f um, %d cells, %d layers" % (box.width(), box.height(), layout.cells(), layout.layers())
print("GDS %s: %s%s%s" % (top_name, "FAIL, " + "; ".join(faults) if faults else "PASS", size, ""))
sys.exit(1 if faults else 0)
