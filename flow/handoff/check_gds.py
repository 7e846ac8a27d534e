# Hand-off GDS against the abstract

import re
import sys

import pya


def fail(message):
    print(f"check_gds: FAIL {message}")
    sys.exit(1)


lef_path = f"{folder}/{level}.lef"
gds_path = f"{folder}/{level}.gds"
try:
    lef = open(lef_path).read()
except OSError:
    fail(f"{lef_path} is missing")
size = re.search(rf"^MACRO {level}\n.*?SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.S | re.M)
if not size:
    fail(f"{lef_path} gives no size for {level}")
width, height = float(size.group(1)), float(size.group(2))

# Read the layout and find the level as its only top cell
layout = pya.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"{gds_path} does not read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    fail(f"{gds_path} has the top cells {tops}, expected {level}")
box = layout.top_cell().dbbox()
print(f"check_gds: {level} spans {box.left:.2f},{box.bottom:.2f} to {box.right:.2f},{box.top:.2f} um")

# Compare the layout's extent with the abstract's outline
if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > 0.005:
    fail(f"{gds_path} does not match the abstract's {width} x {height} um")
partitions = layout.cell("khojak_lane_pair")
if level == "khojak_phy" and (partitions is None or partitions.is_empty()):
    fail(f"{gds_path} holds no drawn khojak_lane_pair")
print(f"check_gds: PASS {level}, {len(list(layout.each_cell()))} cells")
