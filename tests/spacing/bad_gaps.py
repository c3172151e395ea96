# ==============================================================================
# bad_gaps.py  gaps that the metal spacing deck must report
# ==============================================================================

# Usage: $PYTHON_EXE bad_gaps.py FOLDER

import os
import re
import subprocess
import sys

import klayout.db as db

folder = os.path.abspath(sys.argv[1])
os.makedirs(folder, exist_ok=True)
gds = os.path.join(folder, "bad_gaps.gds")
report = os.path.join(folder, "bad_gaps.lyrdb")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad_gaps")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(db.Box(x0, y0, x1, y1))


# M1 line ends 10 nm apart: under 18 nm, and two 18 nm ends under 31 nm
box(19, 0, 500, 100, 518)
box(19, 110, 500, 200, 518)

# M2 line end 12 nm from the side of a wire: under 18 nm, and an 18 nm end
# facing a long side under 25 nm
box(20, 0, 0, 18, 200)
box(20, 30, 100, 400, 118)

# M2 line end 26 nm from the side of a wire, which is legal
box(20, 0, 300, 18, 500)
box(20, 44, 400, 400, 418)

# M3 wires 20 nm apart, which is legal
box(30, 0, 0, 18, 400)
box(30, 38, 0, 56, 400)

# M3 ends 30 nm wide and 26 nm apart: under 27 nm
box(30, 200, 0, 230, 100)
box(30, 200, 126, 230, 226)

layout.write(gds)

deck = os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../signoff/rules/metal_spacing.drc")
subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", "top_cell=bad_gaps",
                "-rd", f"report={report}"], check=True, stdout=subprocess.DEVNULL)

with open(report) as handle:
    text = handle.read()
found = sorted(set(re.findall(r"<category>'(M\d\.S\.\d+)'</category>", text)))
expected = ["M1.S.18", "M1.S.31", "M2.S.18", "M2.S.25", "M3.S.27"]
if found != expected:
    sys.exit(f"bad_gaps: deck reported {found}, expected {expected}")
print(f"bad_gaps: deck reported {', '.join(found)} and passed the legal M2 and M3 pairs")
