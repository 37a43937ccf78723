# ----------------------------------------------------------------------------
# floorplan.py
# Frozen core outline and its utilization
# ----------------------------------------------------------------------------

import math
import os

from openroad import Design, Tech

build = os.environ["BUILD_DIR"]

# ---------------------------------------------------------------- netlist

tech = Tech()
for lef in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    tech.readLef(lef)

design = Design(tech)
design.readVerilog(f"{build}/1_synth.v")
design.link(os.environ["DESIGN"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# ---------------------------------------------------------------- areas

cell_area = 0
macro_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu**2
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area

# ---------------------------------------------------------------- outline

# The core height is kept to a multiple of both the row height and the M4
# pitch, so that macros flush with either core edge have their M4 pins on
# track, and the width to a multiple of the site.
site = tech.getDB().getLibs()[0].findSite(os.environ["SITE"])
row_height = site.getHeight()
site_width = site.getWidth()
m4_pitch = tech.getDB().getTech().findLayer("M4").getPitch()
height_step = row_height * m4_pitch // math.gcd(row_height, m4_pitch)

# The outline was sized at RTL freeze from 48% utilization of the first
# synthesized area, and is now held to those figures, so that a later RTL
# change moves the utilization and not the outline.
core_width = round(float(os.environ["CORE_WIDTH"]) * dbu / site_width) * site_width
core_height = round(float(os.environ["CORE_HEIGHT"]) * dbu / height_step) * height_step
assert abs(core_width / dbu - float(os.environ["CORE_WIDTH"])) < 1e-3, "core width off the site grid"
assert abs(core_height / dbu - float(os.environ["CORE_HEIGHT"])) < 1e-3, "core height off the row and M4 grid"

margin = round(float(os.environ["CORE_MARGIN"]) * dbu / height_step) * height_step
die = (0, 0, core_width + 2 * margin, core_height + 2 * margin)
core = (margin, margin, margin + core_width, margin + core_height)

microns = lambda box: " ".join(f"{value / dbu:.3f}" for value in box)
design.evalTclString(f"initialize_floorplan -die_area {{{microns(die)}}} -core_area {{{microns(core)}}} -site {os.environ['SITE']}")
design.evalTclString(f"source {os.environ['TRACKS_TCL']}")

# ---------------------------------------------------------------- report

with open(f"{build}/floorplan.txt", "w") as report:
    report.write(f"cell_area_um2        {cell_area:10.1f}\n")
    report.write(f"macro_area_um2       {macro_area:10.1f}\n")
    report.write(f"core_width_um        {core_width / dbu:10.3f}\n")
    report.write(f"core_height_um       {core_height / dbu:10.3f}\n")
    report.write(f"die_area_um2         {die[2] * die[3] / dbu**2:10.1f}\n")
    report.write(f"utilization_pct      {100 * (cell_area + macro_area) * dbu**2 / (core_width * core_height):10.1f}\n")

design.writeDb(f"{build}/2_1_floorplan.odb")
