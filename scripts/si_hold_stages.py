# ----------------------------------------------------------------------------
# si_hold_stages.py
# Hold buffers of the final database by inserting stage
# ----------------------------------------------------------------------------

# Usage: openroad -python scripts/si_hold_stages.py --stage LABEL=DATABASE ...
#        [--map FILE]
# The stages are given in flow order and the last one is the database that
# is split.

import argparse
import os
import re
import sys
from collections import Counter

import odb

HOLD_PREFIX = "hold"
BUFFER = re.compile(r"(BUF|HB)")
CLOCK_GATE = "ICG"
CLASSES = ["sram", "register_d", "register_si", "clock_gate", "port", "logic", "unloaded", "mixed"]
GATE_ENABLES = ("ENA", "SE")
SCAN_PINS = ("SI", "SE")


def fail(message):
    print(f"FAIL si_hold_stages.py: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--stage", action="append", required=True, metavar="LABEL=DATABASE")
parser.add_argument("--map", help="file for the stage and class of each hold buffer of the last database")
arguments = parser.parse_args()

stages = []
for entry in arguments.stage:
    label, separator, path = entry.partition("=")
    if not separator or not label or not path:
        fail(f"stage {entry} is not LABEL=DATABASE")
    stages.append((label, path))
if len(stages) < 2:
    fail("at least two stages are needed")


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------- classes

# The same rule as hold_buffers.py: a buffer is classed by the pins that its
# chain of BUF* and HB* cells reaches.
def endpoint_class(term):
    master = term.getInst().getMaster()
    pin = term.getMTerm().getName()
    if master.isBlock():
        return "sram"
    if master.getName().startswith(CLOCK_GATE):
        return "clock_gate" if pin in GATE_ENABLES else "logic"
    if master.findMTerm("CLK") is not None:
        if pin == "CLK":
            return "logic"
        return "register_si" if pin in SCAN_PINS else "register_d"
    return "logic"


def reached(hold):
    pins = []
    ports = []
    seen = set()
    stack = [term.getNet() for term in hold.getITerms() if term.getIoType() == "OUTPUT" and term.getNet() is not None]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        ports += [term for term in net.getBTerms() if term.getIoType() == "OUTPUT"]
        for term in net.getITerms():
            if term.getIoType() == "OUTPUT" or term.getSigType() != "SIGNAL":
                continue
            inst = term.getInst()
            if BUFFER.match(inst.getMaster().getName()):
                stack += [out.getNet() for out in inst.getITerms() if out.getIoType() == "OUTPUT" and out.getNet() is not None]
            else:
                pins.append(term)
    return pins, ports


def hold_class(pins, ports):
    kinds = {endpoint_class(term) for term in pins}
    if ports:
        kinds.add("port")
    if not kinds:
        return "unloaded"
    if len(kinds) > 1:
        return "mixed"
    return kinds.pop()


# ---------------------------------------------------------------- databases

# Each hold buffer is kept with its class and the endpoints that it reaches,
# so that a name can be followed from stage to stage.
buffers = {}
for label, path in stages:
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    chip = database.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        fail(f"{path} holds no block")
    found = {}
    for inst in block.getInsts():
        name = plain(inst.getName())
        if not name.startswith(HOLD_PREFIX) or not BUFFER.match(inst.getMaster().getName()):
            continue
        pins, ports = reached(inst)
        ends = frozenset([f"{plain(term.getInst().getName())}/{term.getMTerm().getName()}" for term in pins]
                         + [term.getName() for term in ports])
        found[name] = (hold_class(pins, ports), ends)
    buffers[label] = found
    print(f"Read {path}: {len(found)} hold buffers")

# ---------------------------------------------------------------- present at each stage

print("")
print(f"{'stage':<14} {'hold':>6} {'SI':>6} {'new':>6} {'new SI':>7}   classes of the buffers present")
earlier = set()
for label, path in stages:
    found = buffers[label]
    classes = Counter(entry[0] for entry in found.values())
    new = [name for name in found if name not in earlier]
    new_si = sum(1 for name in new if found[name][0] == "register_si")
    detail = " ".join(f"{name}={classes[name]}" for name in CLASSES if classes[name])
    print(f"{label:<14} {len(found):>6} {classes['register_si']:>6} {len(new):>6} {new_si:>7}   {detail}")
    print(f"STAGE {label} hold {len(found)} register_si {classes['register_si']} new {len(new)} new_register_si {new_si}")
    earlier |= set(found)

# ---------------------------------------------------------------- split of the last database

# A buffer of the last database belongs to the first stage that holds its
# name. A name that leaves a later stage and comes back, or whose buffer
# reached other endpoints there, is counted apart, because the name may
# then have been given to a new buffer.
final_label = stages[-1][0]
final = buffers[final_label]
order = [label for label, _ in stages]
split_all = Counter()
split_si = Counter()
renamed = 0
moved = 0
assignment = {}
for name, (kind, ends) in final.items():
    first = next(label for label in order if name in buffers[label])
    index = order.index(first)
    if any(name not in buffers[label] for label in order[index:]):
        renamed += 1
    elif buffers[first][name][1] != ends:
        moved += 1
    split_all[first] += 1
    if kind == "register_si":
        split_si[first] += 1
    assignment[name] = (first, kind)

print("")
print(f"Hold buffers of {final_label} by the stage that first holds their name")
print(f"{'stage':<14} {'all':>6} {'SI':>6}")
for label in order:
    print(f"{label:<14} {split_all[label]:>6} {split_si[label]:>6}")
    print(f"SPLIT {label} all {split_all[label]} register_si {split_si[label]}")
print(f"{'total':<14} {len(final):>6} {sum(split_si.values()):>6}")
print(f"SPLIT total all {len(final)} register_si {sum(split_si.values())}")
print(f"SPLIT names_absent_in_between {renamed}")
print(f"SPLIT endpoints_changed {moved}")

if arguments.map:
    with open(arguments.map, "w") as output:
        output.write("stages " + " ".join(order) + "\n")
        for name in sorted(assignment):
            first, kind = assignment[name]
            output.write(f"{name} {first} {kind}\n")
    print(f"Stage map written to {arguments.map}")

if not final:
    fail(f"{stages[-1][1]} has no hold buffer")
print("SI HOLD STAGES DONE")
