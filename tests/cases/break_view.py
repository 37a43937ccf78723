# ----------------------------------------------------------------------------
# break_view.py
# View copies with one abstract pin moved and one model pin dropped
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("build", help="folder of final.lef and views/")
parser.add_argument("target", help="folder for the broken copies")
parser.add_argument("--moved", default="obs_tvalid", help="abstract pin moved along its edge")
parser.add_argument("--dropped", default="obs_tlast", help="pin dropped from the model")
parser.add_argument("--corner", default="SS")
parser.add_argument("--offset", type=float, default=1.08, help="distance of the move in um")
args = parser.parse_args()

design = os.environ.get("DESIGN", "mottramite_evm")
views = os.path.join(args.target, "views")
os.makedirs(views, exist_ok=True)

# ---------------------------------------------------------------- abstract with one pin moved

# The pin is on the west edge, so it moves north and stays on the edge.
abstract = open(os.path.join(args.build, "final.lef")).read()
block = re.search(rf"^  PIN {re.escape(args.moved)}\n.*?^  END {re.escape(args.moved)}\n", abstract, re.M | re.S)
if not block:
    sys.exit(f"break_view: no pin {args.moved} in the abstract")


def moved(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
    return f"{match.group(1)}{x0:g} {y0 + args.offset:g} {x1:g} {y1 + args.offset:g} ;"


pin_text = re.sub(r"(RECT\s+)(\S+) (\S+) (\S+) (\S+) ;", moved, block.group())
with open(os.path.join(args.target, "final.lef"), "w") as handle:
    handle.write(abstract[:block.start()] + pin_text + abstract[block.end():])

# ---------------------------------------------------------------- model with one pin dropped

model_name = f"{design}_{args.corner}.lib"
model = open(os.path.join(args.build, "views", model_name)).read()
start = model.find(f'pin("{args.dropped}") {{')
if start < 0:
    sys.exit(f"break_view: no pin {args.dropped} in {model_name}")
depth = 0
for end in range(model.index("{", start), len(model)):
    depth += {"{": 1, "}": -1}.get(model[end], 0)
    if depth == 0:
        break
with open(os.path.join(views, model_name), "w") as handle:
    handle.write(model[:model.rfind("\n", 0, start) + 1] + model[model.index("\n", end) + 1:])

# ---------------------------------------------------------------- other views unchanged

for name in sorted(os.listdir(os.path.join(args.build, "views"))):
    copy = os.path.join(views, name)
    if name != model_name and not os.path.lexists(copy):
        os.symlink(os.path.realpath(os.path.join(args.build, "views", name)), copy)

print(f"break_view: {args.moved} moved {args.offset} um north in {args.target}/final.lef, "
      f"{args.dropped} dropped from {views}/{model_name}")
