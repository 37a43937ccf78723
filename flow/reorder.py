# ----------------------------------------------------------------------------
# reorder.py
# Scan chains reordered along the clock tree's leaves
# ----------------------------------------------------------------------------

import itertools
import os
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
clock_chains = int(os.environ["SCAN_CLK_CHAINS"])
LENGTH_SPREAD = 0.02

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/4_1_tree.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    sys.exit(f"reorder.py: {message}")


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None

# ---------------------------------------------------------------- chains

# A chain is followed from its scan_in port through buffers to each SI pin
# and on from each flip-flop's QN net, as the clock tree stage follows it.
def serial_loads(net):
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI":
                found.append(iterm)
            elif is_buffer(inst) and inst.findITerm("Y").getNet() is not None:
                pending.append(inst.findITerm("Y").getNet())
    return found


def chain_of(index):
    chain = []
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    while True:
        loads = serial_loads(net)
        if len(loads) != 1:
            return chain
        flop = loads[0].getInst()
        chain.append(flop)
        net = flop.findITerm("QN").getNet()


chains = [chain_of(index) for index in range(clock_chains + 1)]
for index, chain in enumerate(chains):
    if len(chain) < 3:
        fail(f"scan chain {index} could not be followed ({len(chain)} flip-flops)")

# ---------------------------------------------------------------- leaves

# A leaf is the net on a flip-flop's clock pin. Leaves are adjacent when
# their drivers take their clock from the same parent net.
def leaf(inst):
    return inst.findITerm("CLK").getNet()


def parent(net):
    source = driver(net)
    if source is None:
        return None
    pin = source.findITerm("CLK") if source.getMaster().getName().startswith("ICG") else source.findITerm("A")
    return pin.getNet() if pin is not None else None


def hop_class(first, second):
    first_leaf = leaf(first)
    second_leaf = leaf(second)
    if first_leaf.getName() == second_leaf.getName():
        return "leaf"
    first_parent = parent(first_leaf)
    second_parent = parent(second_leaf)
    if first_parent is not None and second_parent is not None and first_parent.getName() == second_parent.getName():
        return "adjacent"
    return "other"


def chain_figures(chain):
    hops = {"leaf": 0, "adjacent": 0, "other": 0}
    wire = 0.0
    for first, second in zip(chain, chain[1:]):
        hops[hop_class(first, second)] += 1
        wire += distance(centre(first), centre(second))
    return hops, wire


def print_hops(label, chain_list):
    totals = {"leaf": 0, "adjacent": 0, "other": 0}
    print(f"{label}:")
    print(f"  {'chain':>5s} {'flops':>6s} {'leaf':>6s} {'adjacent':>9s} {'other':>6s} {'wire_um':>9s}")
    for index, chain in enumerate(chain_list):
        hops, wire = chain_figures(chain)
        print(f"  {index:5d} {len(chain):6d} {hops['leaf']:6d} {hops['adjacent']:9d} {hops['other']:6d} {wire:9.1f}")
        for name in totals:
            totals[name] += hops[name]
    print(f"  {'all':>5s} {sum(len(chain) for chain in chain_list):6d} "
          f"{totals['leaf']:6d} {totals['adjacent']:9d} {totals['other']:6d}")
    return totals


before = print_hops("Hops before", chains)

# ---------------------------------------------------------------- synchronizers

# The second stage of a synchronizer is the flip-flop whose D its first stage
# reaches through logic. The pair moves as one unit.
def second_stage(first):
    found = []
    frontier = [first.findITerm("QN").getNet()]
    for _ in range(4):
        following = []
        for net in frontier:
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if not iterm.isInputSignal() or inst.getMaster().isBlock():
                    continue
                if inst.getMaster().findMTerm("CLK") is not None:
                    if iterm.getMTerm().getName() == "D" and inst.getName() not in found:
                        found.append(inst.getName())
                    continue
                following += [out.getNet() for out in inst.getITerms()
                              if out.isOutputSignal() and out.getNet() is not None]
        frontier = following
    if len(found) != 1:
        fail(f"{first.getName()} has {len(found)} second stages")
    return block.findInst(found[0])


pairs = {}
for chain in chains:
    for inst in chain:
        if "meta_q" in inst.getName():
            pairs[inst.getName()] = second_stage(inst)

# ---------------------------------------------------------------- tree order

# The leaves of a clock domain are visited depth first from its port, each
# net's leaf and branches in nearest-first order from the last flip-flop
# placed, so that siblings follow one another. Within a leaf the units are
# taken nearest first.
def children(net):
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal():
            continue
        name = inst.getMaster().getName()
        if name.startswith("BUF") or (name.startswith("ICG") and iterm.getMTerm().getName() == "CLK"):
            out = inst.findITerm("GCLK" if name.startswith("ICG") else "Y").getNet()
            if out is not None:
                found.append(out)
    return found


def root_of(inst):
    net = leaf(inst)
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return net
        net = parent(net)
        if net is None:
            break
    fail(f"the clock of {inst.getName()} reaches no port")


def tree_order(units, start):
    """Units of one domain in the order of the tree's leaves."""
    by_leaf = {}
    for unit in units:
        by_leaf.setdefault(leaf(unit[0]).getName(), []).append(unit)
    root = root_of(units[0][0])
    below = {}

    def collect(net):
        positions = [centre(unit[0]) for unit in by_leaf.get(net.getName(), [])]
        for child in children(net):
            positions += collect(child)
        below[net.getName()] = positions
        return positions

    collect(root)
    ordered = []
    current = [start]

    def positions(part):
        kind, node = part
        if kind == "leaf":
            return [centre(unit[0]) for unit in by_leaf[node.getName()]]
        return below[node.getName()]

    def visit(net):
        parts = []
        if net.getName() in by_leaf:
            parts.append(("leaf", net))
        parts += [("tree", child) for child in children(net) if below[child.getName()]]
        while parts:
            choice = min(parts, key=lambda part: min(distance(current[0], position) for position in positions(part)))
            parts.remove(choice)
            kind, node = choice
            if kind == "tree":
                visit(node)
                continue
            pending = list(by_leaf[node.getName()])
            while pending:
                unit = min(pending, key=lambda unit: distance(current[0], centre(unit[0])))
                pending.remove(unit)
                ordered.append(unit)
                current[0] = centre(unit[-1])

    visit(root)
    if sum(len(unit) for unit in ordered) != sum(len(unit) for unit in units):
        fail(f"the tree from {root.getName()} does not reach every flip-flop of its domain")
    return ordered


def interior_units(domain_chains):
    """The units between the ends, with an end's synchronizer partner kept beside it."""
    ends = set()
    for chain in domain_chains:
        ends.update((chain[0].getName(), chain[-1].getName()))
    heads = {}
    tails = {}
    for chain in domain_chains:
        first, last = chain[0], chain[-1]
        if last.getName() in pairs:
            fail(f"{last.getName()} ends its chain")
        if first.getName() in pairs:
            heads[first.getName()] = [pairs[first.getName()]]
        for name, second in pairs.items():
            if second.getName() == last.getName():
                tails[last.getName()] = [block.findInst(name)]
    pinned = {inst.getName() for units in list(heads.values()) + list(tails.values()) for inst in units}
    seconds = {second.getName() for second in pairs.values()}
    units = []
    for chain in domain_chains:
        for inst in chain:
            name = inst.getName()
            if name in ends or name in pinned or name in seconds:
                continue
            units.append([inst, pairs[name]] if name in pairs else [inst])
    return units, heads, tails


def split(ordered, count):
    """Cuts at leaf boundaries near equal lengths, or at a unit boundary."""
    boundaries = []
    position = 0
    for index, unit in enumerate(ordered):
        position += len(unit)
        leaf_end = index + 1 == len(ordered) or leaf(ordered[index + 1][0]).getName() != leaf(unit[0]).getName()
        boundaries.append((position, index + 1, leaf_end))
    share = position / count
    tolerance = int(0.01 * share)
    cuts = [0]
    for part in range(1, count):
        ideal = part * share
        whole = [entry for entry in boundaries if entry[2] and abs(entry[0] - ideal) <= tolerance]
        choice = min(whole or boundaries, key=lambda entry: abs(entry[0] - ideal))
        cuts.append(choice[1])
    cuts.append(len(ordered))
    return [ordered[start:end] for start, end in zip(cuts, cuts[1:])]


def flat(units):
    return [inst for unit in units for inst in unit]


def link_cost(chain, segment):
    head = centre(chain[0])
    tail = centre(chain[-1])
    if not segment:
        return distance(head, tail)
    return distance(head, centre(segment[0][0])) + distance(centre(segment[-1][-1]), tail)


def reorder(domain_chains):
    units, heads, tails = interior_units(domain_chains)
    ordered = tree_order(units, centre(domain_chains[0][0]))
    count = len(domain_chains)
    segments = split(ordered, count)

    # Each segment goes to the chain whose ends it meets with the shortest
    # wires, in the better of its two directions. A segment is reversed unit
    # by unit, so that a synchronizer's first stage stays ahead of its second.
    costs = [[min(link_cost(chain, segment), link_cost(chain, segment[::-1])) for segment in segments]
             for chain in domain_chains]
    permutation = min(itertools.permutations(range(count)),
                      key=lambda order: sum(costs[chain][segment] for chain, segment in enumerate(order)))
    result = []
    for chain, index in zip(domain_chains, permutation):
        segment = segments[index]
        if link_cost(chain, segment[::-1]) < link_cost(chain, segment):
            segment = segment[::-1]
        head = [chain[0]] + heads.get(chain[0].getName(), [])
        tail = tails.get(chain[-1].getName(), []) + [chain[-1]]
        result.append(head + flat(segment) + tail)
    return result


new_chains = reorder(chains[:clock_chains]) + reorder(chains[clock_chains:])

lengths = [len(chain) for chain in new_chains[:clock_chains]]
mean = sum(lengths) / len(lengths)
if any(abs(length - mean) > LENGTH_SPREAD * mean for length in lengths):
    fail(f"clk chain lengths {lengths} spread more than {100 * LENGTH_SPREAD:.0f}% from their mean {mean:.1f}")
for old, new in zip(chains, new_chains):
    if (old[0].getName(), old[-1].getName()) != (new[0].getName(), new[-1].getName()):
        fail(f"the ends {old[0].getName()} / {old[-1].getName()} moved")
if sorted(inst.getName() for chain in chains for inst in chain) != sorted(inst.getName() for chain in new_chains for inst in chain):
    fail("the chains lost or gained a flip-flop")

# ---------------------------------------------------------------- rewire

# Each SI takes the QN net of its new predecessor. An SI whose predecessor
# is unchanged keeps its net and any buffers on it. A buffer left without a
# load is removed with its net, and so on up to the flip-flop.
def source_flop(net):
    while net is not None:
        inst = driver(net)
        if inst is None or not is_buffer(inst):
            return inst
        net = inst.findITerm("A").getNet()
    return None


def output_net(inst):
    iterm = inst.findITerm("QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_scan_out")
        iterm.connect(net)
    return net


def release(net):
    removed = 0
    while net is not None and not net.getBTerms() and not any(iterm.isInputSignal() for iterm in net.getITerms()):
        inst = driver(net)
        if inst is not None and not is_buffer(inst):
            break
        upstream = inst.findITerm("A").getNet() if inst is not None else None
        if inst is not None:
            odb.dbInst_destroy(inst)
            removed += 1
        odb.dbNet_destroy(net)
        net = upstream
    return removed


moved = 0
removed = 0
for chain in new_chains:
    for previous, inst in zip(chain, chain[1:]):
        serial = inst.findITerm("SI")
        old = serial.getNet()
        found = source_flop(old)
        if found is not None and found.getName() == previous.getName():
            continue
        serial.disconnect()
        serial.connect(output_net(previous))
        removed += release(old)
        moved += 1
print(f"SI pins connected anew: {moved}, buffers removed from old scan paths: {removed}")

# ---------------------------------------------------------------- check and report

traced = [chain_of(index) for index in range(clock_chains + 1)]
for index, (chain, wanted) in enumerate(zip(traced, new_chains)):
    if [inst.getName() for inst in chain] != [inst.getName() for inst in wanted]:
        fail(f"scan chain {index} does not trace as stitched ({len(chain)} of {len(wanted)} flip-flops)")
    for first, second in zip(chain, chain[1:]):
        if first.getName() in pairs and pairs[first.getName()].getName() != second.getName():
            fail(f"{first.getName()} is not followed by its second stage")

after = print_hops("Hops after", traced)

with open(f"{build}/reorder.txt", "w") as report:
    report.write(f"{'chain':>5s} {'clock':>6s} {'flops':>6s} {'leaf':>6s} {'adjacent':>9s} {'other':>6s} {'wire_um':>9s}  first / last\n")
    for index, chain in enumerate(traced):
        hops, wire = chain_figures(chain)
        clock = "clk" if index < clock_chains else "hclk"
        report.write(f"{index:5d} {clock:>6s} {len(chain):6d} {hops['leaf']:6d} {hops['adjacent']:9d} {hops['other']:6d} "
                     f"{wire:9.1f}  {chain[0].getName()} / {chain[-1].getName()}\n")
    for label, totals in (("before", before), ("after", after)):
        report.write(f"hops {label:<6s} leaf {totals['leaf']:6d} adjacent {totals['adjacent']:6d} other {totals['other']:6d}\n")

print(f"clk chain lengths {lengths}, mean {mean:.1f}, hclk chain {len(traced[clock_chains])}")
design.writeDb(f"{build}/4_2_reorder.odb")
