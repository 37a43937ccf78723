# ----------------------------------------------------------------------------
# check_floorplan.py
# Floorplan, pin, macro and scan checks on a placed database
# ----------------------------------------------------------------------------

import os
import re
import sys

from openroad import Design, Tech

UTILIZATION = (0.45, 0.72)
ASPECT = (2.2, 2.8)
SLVT_SHARE = 0.32
COLUMNS = 7

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
halo = round(float(os.environ["MACRO_HALO"]) * dbu)
failures = 0


def report(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name} {detail}")
    failures += not passed


# ---------------------------------------------------------------- outline and utilization

insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)
utilization = used / (core.dx() * core.dy())
report("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1], f"{100 * utilization:.1f}%")
aspect = core.dx() / core.dy()
report("aspect", ASPECT[0] <= aspect <= ASPECT[1], f"{aspect:.2f} east-west to north-south")

# ---------------------------------------------------------------- macros

expected = {}
for inst in macros:
    name = inst.getName()
    bank = re.search(r"u_wbank_l(\d)_s(\d)_b(\d)\b", name)
    grid = re.search(r"u_grid_(est|sum)_l(\d)\b", name)
    if bank:
        layer, bank_set, row_bank = map(int, bank.groups())
        expected[name] = (1 + layer, row_bank == 0, bank_set == 0)
    elif grid:
        layer = int(grid.group(2))
        expected[name] = (5 + layer // 2, grid.group(1) == "est", layer % 2 == 0)
    else:
        report("macro_name", False, f"{name} is no weight or grid macro")
report("macro_count", len(expected) == 24, f"{len(expected)} macros")

input_width = float(os.environ["INPUT_REGION"]) * dbu
column_width = (core.dx() - input_width) / (COLUMNS - 1)
for inst in macros:
    if inst.getName() not in expected:
        continue
    column, north, west = expected[inst.getName()]
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) / 2 - core.xMin()
    found_column = 0 if centre < input_width else 1 + int((centre - input_width) // column_width)
    flush = box.yMax() == core.yMax() if north else box.yMin() == core.yMin()
    orient = "MY" if west else "R0"
    report("macro_place", found_column == column and flush,
           f"{inst.getName()} column {found_column} of {column}, {'north' if north else 'south'} edge {'flush' if flush else 'apart'}")
    report("macro_orient", inst.getOrient() == orient, f"{inst.getName()} {inst.getOrient()}, expected {orient}")

keepouts = []
for inst in macros:
    box = inst.getBBox()
    keepouts.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
intruders = 0
for inst in insts:
    if inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    for x0, y0, x1, y1 in keepouts:
        if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
            intruders += 1
            break
report("macro_halo", intruders == 0, f"{intruders} cells within {halo / dbu} um of a macro")

west_macros = sorted((inst.getBBox() for inst in macros if inst.getOrient() == "MY"), key=lambda box: (box.yMin(), box.xMin()))
east_macros = sorted((inst.getBBox() for inst in macros if inst.getOrient() == "R0"), key=lambda box: (box.yMin(), box.xMin()))
channels = [east.xMin() - west.xMax() for west, east in zip(west_macros, east_macros)]
narrowest = min(channels) if channels else 0
report("pin_channel", narrowest >= 14 * dbu, f"narrowest {narrowest / dbu:.2f} um")

# ---------------------------------------------------------------- pins

sides = [(r"obs_.*", "west"), (r"(ref|wgt)_.*", "east"),
         (r"ahb_.*|irq|hclk|hresetn|rst_n|clk|scan_.*", "south")]
vertical_only = r"ahb_.*|irq|hclk|hresetn"
misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    side = next((side for pattern, side in sides if re.fullmatch(pattern, name)), None)
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            found = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax()
                     else "south" if box.yMin() == die.yMin() else "north")
            layer = box.getTechLayer()
            if found != side:
                report("pin_side", False, f"{name} on the {found} edge, expected {side}")
                misplaced.append(name)
            elif re.fullmatch(vertical_only, name) and layer.getDirection() != "VERTICAL":
                report("pin_layer", False, f"{name} on {layer.getName()}, expected a vertical layer")
                misplaced.append(name)
report("pin_sides", not misplaced, f"{len(misplaced)} ports misplaced")

clock_box = next(iter(next(iter(block.findBTerm("clk").getBPins())).getBoxes()))
lane2 = [inst.getBBox() for inst in macros if re.search(r"u_wbank_l2_s\d_b1\b", inst.getName())]
clock_x = (clock_box.xMin() + clock_box.xMax()) / 2
in_channel = len(lane2) == 2 and min(b.xMax() for b in lane2) <= clock_x <= max(b.xMin() for b in lane2)
report("clock_pin", in_channel, f"clk at x = {clock_x / dbu:.3f} um")

# ---------------------------------------------------------------- routing layers

max_layer = os.environ["MAX_LAYER"]
top = tech.getDB().getTech().findLayer(max_layer).getRoutingLevel()
set_layer = block.getMaxRoutingLayer() if hasattr(block, "getMaxRoutingLayer") else None
report("max_layer_setting", max_layer == "M7" and set_layer == top,
       f"flow {max_layer}, database level {set_layer}, M7 is level {top}")
high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
             for pin in bterm.getBPins() for box in pin.getBoxes() if box.getTechLayer().getRoutingLevel() > top]
report("signal_layers", not high_pins, f"{len(high_pins)} signal ports above {max_layer}")

# ---------------------------------------------------------------- threshold voltage

cells = [inst.getMaster().getName() for inst in insts
         if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("TAPCELL")]
slvt = sum(1 for name in cells if name.endswith("_SL"))
report("slvt_share", slvt <= SLVT_SHARE * len(cells), f"{100 * slvt / len(cells):.1f}% of {len(cells)} cells")

# ---------------------------------------------------------------- scan

masters = [inst.getMaster().getName() for inst in insts]
scan_flops = sum(1 for name in masters if re.match(r"SDF[HL]x\d", name))
plain_flops = sum(1 for name in masters if re.match(r"DFF[HL]Q", name))


def source(net):
    """The port or cell output behind a net, through buffers and inverters."""
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not re.match(r"(BUF|INV|HB)", drivers[0].getInst().getMaster().getName()):
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
    return None


enables = [iterm for inst in insts if re.match(r"SDF[HL]x\d", inst.getMaster().getName())
           for iterm in [inst.findITerm("SE")]]
stray = sum(1 for iterm in enables if source(iterm.getNet()) != "scan_en")
report("scan_flops", scan_flops > 0 and plain_flops == 0, f"{scan_flops} scan flops, {plain_flops} plain flops")
report("scan_enable", scan_flops > 0 and stray == 0, f"{stray} SE pins not driven from scan_en")

# ---------------------------------------------------------------- chains

def driver(net):
    """The cell output behind a net, through buffers and inverters, or a port name."""
    for _ in range(64):
        if net is None:
            return None
        inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            return inputs[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            return inst
        net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
    return None


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        found = driver(net)
        if found is None or isinstance(found, str):
            return found
        if not found.getMaster().getName().startswith("ICG"):
            return None
        net = found.findITerm("CLK").getNet()
    return None


CHAIN_CLOCKS = ["clk"] * 8 + ["hclk"]
LENGTH_SPREAD = 0.02
in_chains = 0
chains = []
for index, clock in enumerate(CHAIN_CLOCKS):
    scan_out = block.findBTerm(f"scan_out[{index}]")
    found = driver(scan_out.getNet()) if scan_out else None
    last = found
    flops = []
    while found is not None and not isinstance(found, str) and re.match(r"SDF[HL]x\d", found.getMaster().getName()):
        flops.append(found)
        found = driver(found.findITerm("SI").getNet())
    clocks = {clock_of(inst) for inst in flops}
    ends_on_first_stage = last is not None and not isinstance(last, str) and ".meta_q" in last.getName()
    passed = found == f"scan_in[{index}]" and clocks == {clock} and not ends_on_first_stage
    report(f"chain_{index}", passed,
           f"{len(flops)} flops from {found} on {','.join(sorted(str(name) for name in clocks))}")
    in_chains += len(flops)
    chains.append(flops[::-1])
report("chained_flops", in_chains == scan_flops, f"{in_chains} of {scan_flops} scan flops in the chains")

# ---------------------------------------------------------------- chain rules

# A synchronizer's second stage is the flip-flop whose D its first stage
# reaches through logic.
def second_stage(first):
    found = set()
    frontier = [first.findITerm("QN").getNet()]
    for _ in range(4):
        following = []
        for net in frontier:
            for iterm in net.getITerms() if net is not None else []:
                inst = iterm.getInst()
                if not iterm.isInputSignal() or inst.getMaster().isBlock():
                    continue
                if inst.getMaster().findMTerm("CLK") is not None:
                    if iterm.getMTerm().getName() == "D":
                        found.add(inst.getName())
                    continue
                following += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
        frontier = following
    return found


def buffered_from(net, port):
    """True when the net reaches the port through buffers alone."""
    for _ in range(64):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not re.match(r"(BUF|HB)", drivers[0].getInst().getMaster().getName()):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def buffered_to(net, port):
    pending = [net]
    for _ in range(64):
        if not pending:
            return False
        current = pending.pop()
        if current is None:
            continue
        if any(bterm.getName() == port for bterm in current.getBTerms()):
            return True
        pending += [iterm.getInst().findITerm("Y").getNet() for iterm in current.getITerms()
                    if iterm.isInputSignal() and re.match(r"(BUF|HB)", iterm.getInst().getMaster().getName())]
    return False


first_stages = [inst for inst in insts if re.match(r"SDF[HL]x\d", inst.getMaster().getName()) and "meta_q" in inst.getName()]
seconds = {inst.getName(): second_stage(inst) for inst in first_stages}
stages = set(seconds) | {name for found in seconds.values() for name in found}

# Each chain starts and ends on a port register: the flip-flop behind the
# scan_in port and the one ahead of the scan_out port, through buffers
# alone, and neither one a synchronizer stage.
bad_ends = []
for index, chain in enumerate(chains):
    if not chain:
        bad_ends.append(f"chain {index} empty")
        continue
    first, last = chain[0], chain[-1]
    if not buffered_from(first.findITerm("SI").getNet(), f"scan_in[{index}]") or first.getName() in stages:
        bad_ends.append(f"chain {index} starts at {first.getName()}")
    if not buffered_to(last.findITerm("QN").getNet(), f"scan_out[{index}]") or last.getName() in stages:
        bad_ends.append(f"chain {index} ends at {last.getName()}")
report("chain_ends", not bad_ends, f"{len(bad_ends)} chain ends off a port register" + (f", {bad_ends[0]}" if bad_ends else ""))

successor = {first.getName(): second.getName() for chain in chains for first, second in zip(chain, chain[1:])}
split_pairs = [name for name, found in seconds.items() if len(found) != 1 or successor.get(name) not in found]
report("chain_synchronizers", bool(first_stages) and not split_pairs,
       f"{len(first_stages) - len(split_pairs)} of {len(first_stages)} first stages followed by their own second stage"
       + (f", not {split_pairs[0]}" if split_pairs else ""))

hclk_flops = {inst.getName() for inst in insts
              if re.match(r"SDF[HL]x\d", inst.getMaster().getName()) and clock_of(inst) == "hclk"}
hclk_chain = {inst.getName() for inst in chains[-1]}
report("hclk_chain", hclk_chain == hclk_flops,
       f"{len(hclk_chain & hclk_flops)} of {len(hclk_flops)} hclk scan flops in chain {len(chains) - 1}, "
       f"{len(hclk_chain - hclk_flops)} flops of other clocks in it")

lengths = [len(chain) for chain, clock in zip(chains, CHAIN_CLOCKS) if clock == "clk"]
mean = sum(lengths) / len(lengths)
spread = max(abs(length - mean) for length in lengths) / mean
report("clk_chain_lengths", spread <= LENGTH_SPREAD,
       f"{min(lengths)} to {max(lengths)} flops, {100 * spread:.1f}% from the mean {mean:.1f}")

if failures:
    sys.exit(1)
