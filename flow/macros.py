# ----------------------------------------------------------------------------
# macros.py
# Weight and grid macros in lane and back-end columns
# ----------------------------------------------------------------------------

import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_2_scan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

# ---------------------------------------------------------------- slots

# West of the macro columns lies the input region, whose width the flow
# sets. The rest of the core is split into six columns of equal width: lanes
# 0 to 3 and two back-end columns. Each macro column holds a north and a
# south pair, the west macro mirrored (MY, pins east) and the east one
# unmirrored (R0, pins west), so that both face the pin channel between them.
weight_bank = re.compile(r"u_wbank_l(\d)_s(\d)_b(\d)\b")
grid_estimate = re.compile(r"u_grid_est_l(\d)\b")
grid_sum = re.compile(r"u_grid_sum_l(\d)\b")


def slot(name):
    match = weight_bank.search(name)
    if match:
        layer, bank_set, bank = map(int, match.groups())
        return 1 + layer, "north" if bank == 0 else "south", "west" if bank_set == 0 else "east"
    match = grid_estimate.search(name) or grid_sum.search(name)
    if match:
        layer = int(match.group(1))
        row = "north" if match.re is grid_estimate else "south"
        return 5 + layer // 2, row, "west" if layer % 2 == 0 else "east"
    return None


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
slots = {}
for inst in macros:
    place = slot(inst.getName())
    if place is None:
        sys.exit(f"macros.py: {inst.getName()} matches no macro slot")
    if place in slots:
        sys.exit(f"macros.py: {inst.getName()} and {slots[place].getName()} share slot {place}")
    slots[place] = inst
if len(slots) != 24:
    sys.exit(f"macros.py: {len(slots)} macros found, 24 expected")

# ---------------------------------------------------------------- columns

site_width = block.getRows()[0].getSite().getWidth()
columns = 7
input_width = round(float(os.environ["INPUT_REGION"]) * dbu / site_width) * site_width
macro_span = core.dx() - input_width
column_edges = [core.xMin()] + [core.xMin() + input_width + round(index * macro_span / (columns - 1) / site_width) * site_width
                                for index in range(columns - 1)] + [core.xMax()]

macro_width = macros[0].getMaster().getWidth()
macro_height = macros[0].getMaster().getHeight()
narrowest = min(column_edges[index + 1] - column_edges[index] for index in range(1, columns)) - 2 * macro_width
if narrowest < float(os.environ["PIN_CHANNEL"]) * dbu:
    sys.exit(f"macros.py: pin channel of {narrowest / dbu:.2f} um is below {os.environ['PIN_CHANNEL']} um")
if core.dy() - 2 * macro_height <= 0:
    sys.exit("macros.py: the core is lower than two macro rows")

# ---------------------------------------------------------------- placement

order = sorted(slots, key=lambda place: (place[0], place[1] != "north", place[2] != "west"))
for column, row, side in order:
    inst = slots[(column, row, side)]
    x = column_edges[column] if side == "west" else column_edges[column + 1] - macro_width
    y = core.yMax() - macro_height if row == "north" else core.yMin()
    inst.setOrient("MY" if side == "west" else "R0")
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")

# ---------------------------------------------------------------- pin channels

# Read-data stations sit in the pin channels, but the macro pins need room
# for their wiring, so cells there are held to a partial density.
density = 100 * float(os.environ["CHANNEL_DENSITY"])
for column in range(1, columns):
    for row in ("north", "south"):
        west = slots[(column, row, "west")].getBBox()
        east = slots[(column, row, "east")].getBBox()
        blockage = odb.dbBlockage_create(block, west.xMax(), west.yMin(), east.xMin(), west.yMax())
        blockage.setMaxDensity(density)

# ---------------------------------------------------------------- report

with open(f"{build}/macros.txt", "w") as report:
    report.write(f"{'instance':40s} {'column':>6s} {'row':>6s} {'orient':>6s} {'x_um':>9s} {'y_um':>9s}\n")
    for column, row, side in order:
        inst = slots[(column, row, side)]
        box = inst.getBBox()
        report.write(f"{inst.getName():40s} {column:6d} {row:>6s} {inst.getOrient():>6s} "
                     f"{box.xMin() / dbu:9.3f} {box.yMin() / dbu:9.3f}\n")
    report.write(f"pin_channel_um {narrowest / dbu:.3f}\n")

design.writeDb(f"{build}/2_3_macros.odb")
