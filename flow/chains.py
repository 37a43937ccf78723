# ----------------------------------------------------------------------------
# chains.py
# Port cells beside their pins, scan chains stitched by location
# ----------------------------------------------------------------------------

import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
clock_chains = int(os.environ["SCAN_CLK_CHAINS"])
band_um = float(os.environ["SCAN_BAND"])

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_1_global.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# ---------------------------------------------------------------- port cells

# The registers that a stream port reaches through logic, the logic in
# between, and the registers that drive its outputs are moved into a strip
# along their pins' edge, sized for their cells at 30% density and at least
# 8 um wide. Global placement pulls them to their loads, so that stream bits
# crossed up to 250 um of the core before their first register. The repair
# stage legalizes them. A fence in global placement made it diverge
# (GPL-0305).
def is_register(inst):
    return inst.getMaster().findMTerm("CLK") is not None


def port_stage(patterns, depth=6):
    names = [bterm.getName() for bterm in block.getBTerms()
             if any(re.fullmatch(pattern, bterm.getName()) for pattern in patterns)]
    if not names:
        sys.exit(f"chains.py: no port matches {patterns}")
    stage = set()
    for name in names:
        bterm = block.findBTerm(name)
        net = bterm.getNet()
        if net is None:
            continue
        if bterm.getIoType() == "INPUT":
            frontier = [net]
            for _ in range(depth):
                following = []
                for current in frontier:
                    for iterm in current.getITerms():
                        inst = iterm.getInst()
                        if not iterm.isInputSignal() or inst.getMaster().isBlock() or inst.getName() in stage:
                            continue
                        stage.add(inst.getName())
                        if not is_register(inst):
                            following += [out.getNet() for out in inst.getITerms()
                                          if out.isOutputSignal() and out.getNet() is not None]
                frontier = following
        else:
            for iterm in net.getITerms():
                if iterm.isOutputSignal() and not iterm.getInst().getMaster().isBlock():
                    stage.add(iterm.getInst().getName())
    return [block.findInst(name) for name in sorted(stage)]


core = block.getCoreArea()
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
channel_low = max(box.yMax() for box in macros if box.yMin() == core.yMin())
channel_high = min(box.yMin() for box in macros if box.yMax() == core.yMax())


def move_beside(insts, side, name, density=0.3, minimum=8.0):
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)
    width = int(max(minimum * dbu, area / ((channel_high - channel_low) * density)))
    moved = 0
    for inst in insts:
        x, y = inst.getLocation()
        master = inst.getMaster()
        if side == "west":
            new_x = min(x, core.xMin() + width)
        else:
            new_x = max(x, core.xMax() - width - master.getWidth())
        new_y = min(max(y, channel_low), channel_high - master.getHeight())
        if (new_x, new_y) != (x, y):
            inst.setLocation(new_x, new_y)
            moved += 1
    registers = sum(1 for inst in insts if is_register(inst))
    print(f"Port cells {name}: {len(insts)} cells, {registers} registers, {moved} moved "
          f"into {width / dbu:.2f} um along the {side} edge")


move_beside(port_stage([r"obs_.*"]), "west", "observation")
move_beside(port_stage([r"ref_.*", r"wgt_.*"]), "east", "reference and weight")

# ---------------------------------------------------------------- clock of each scan flop

# A net is followed up through clock gates and buffers to its port.
def source_port(net):
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "HB")):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


flops = {"clk": [], "hclk": []}
for inst in block.getInsts():
    if not re.match(r"SDF[HL]x", inst.getMaster().getName()):
        continue
    port = source_port(inst.findITerm("CLK").getNet())
    if port not in flops:
        sys.exit(f"chains.py: {inst.getName()} is clocked from {port}, not from clk or hclk")
    flops[port].append(inst)

# ---------------------------------------------------------------- synchronizer pairs

# A synchronizer's first stage is followed in its chain by its own second
# stage, so that it drives nothing but that flip-flop and never ends a chain.
# Yosys names a second stage after the output that it drives, so it is
# found as the other flip-flop of the same synchronizer and bit.
def local_name(inst):
    match = re.match(r"^(.*)\.(\w+)(\\?\[\d+\\?\])?\$", inst.getName())
    if match is None:
        return None
    prefix, register, bit = match.groups()
    return (prefix, bit), register


def units_of(insts):
    by_key = {}
    for inst in insts:
        named = local_name(inst)
        if named is not None:
            by_key.setdefault(named[0], []).append((named[1], inst))
    units = []
    paired = set()
    for key, members in by_key.items():
        first = [inst for register, inst in members if register == "meta_q"]
        if not first:
            continue
        second = [inst for register, inst in members if register != "meta_q"]
        if len(first) != 1 or len(second) != 1:
            sys.exit(f"chains.py: {first[0].getName()} has no single second stage in its domain")
        units.append([first[0], second[0]])
        paired.update((first[0].getName(), second[0].getName()))
    units += [[inst] for inst in insts if inst.getName() not in paired]
    return units


def unit_xy(unit):
    return centre(unit[0])

# ---------------------------------------------------------------- order

# Each chain is a U: north along the west half of its slice in bands of
# rows, each band in alternate directions, and back south along the east
# half, so that it starts and ends at the south edge where its ports are.
def snake(units, northward):
    bands = {}
    for unit in units:
        x, y = unit_xy(unit)
        bands.setdefault(int(y // band_um), []).append(unit)
    ordered = []
    for index, band in enumerate(sorted(bands, reverse=not northward)):
        ordered += sorted(bands[band], key=lambda unit: unit_xy(unit)[0], reverse=index % 2 == 1)
    return ordered


def u_order(units):
    xs = sorted(unit_xy(unit)[0] for unit in units)
    middle = xs[len(xs) // 2]
    west = [unit for unit in units if unit_xy(unit)[0] < middle]
    east = [unit for unit in units if unit_xy(unit)[0] >= middle]
    return snake(west, True) + snake(east, False)


def split_by_x(units, count):
    units = sorted(units, key=lambda unit: unit_xy(unit))
    total = sum(len(unit) for unit in units)
    groups = [[] for _ in range(count)]
    done = 0
    for unit in units:
        groups[min(count - 1, done * count // total)].append(unit)
        done += len(unit)
    return groups


chains = [(group, "clk") for group in split_by_x(units_of(flops["clk"]), clock_chains)]
chains.append((units_of(flops["hclk"]), "hclk"))

# ---------------------------------------------------------------- stitch

def output_net(inst):
    iterm = inst.findITerm("QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_scan_out")
        iterm.connect(net)
    return net


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"chains.py: the port {name} is missing")
    return bterm


report = open(f"{build}/chains.txt", "w")
report.write(f"{'chain':>5s} {'clock':>6s} {'flops':>6s} {'wire_um':>9s}  first / last\n")
for index, (units, clock) in enumerate(chains):
    chain = [inst for unit in u_order(units) for inst in unit]
    if not chain:
        sys.exit(f"chains.py: chain {index} is empty")

    scan_in = port_net(f"scan_in[{index}]")
    in_net = scan_in.getNet()
    if in_net is None:
        in_net = odb.dbNet_create(block, f"scan_in[{index}]")
        scan_in.connect(in_net)

    previous = in_net
    wire = 0.0
    last_xy = None
    for inst in chain:
        serial = inst.findITerm("SI")
        serial.disconnect()
        serial.connect(previous)
        if source_port(inst.findITerm("SE").getNet()) != "scan_en":
            sys.exit(f"chains.py: {inst.getName()} has SE off scan_en")
        previous = output_net(inst)
        x, y = centre(inst)
        if last_xy is not None:
            wire += abs(x - last_xy[0]) + abs(y - last_xy[1])
        last_xy = (x, y)

    # The port leaves its tie cell and takes the last flip-flop's output.
    scan_out = port_net(f"scan_out[{index}]")
    tied = scan_out.getNet()
    scan_out.disconnect()
    if tied is not None and not tied.getBTerms():
        loads = [iterm for iterm in tied.getITerms() if not iterm.isOutputSignal()]
        if not loads:
            for iterm in list(tied.getITerms()):
                odb.dbInst_destroy(iterm.getInst())
            odb.dbNet_destroy(tied)
    scan_out.connect(previous)

    report.write(f"{index:5d} {clock:>6s} {len(chain):6d} {wire:9.1f}  {chain[0].getName()} / {chain[-1].getName()}\n")

report.close()

# ---------------------------------------------------------------- end

scan_flops = len(flops["clk"]) + len(flops["hclk"])
print(f"Scan flops {scan_flops} in {len(chains)} chains")

design.writeDb(f"{build}/3_2_chains.odb")
