# ----------------------------------------------------------------------------
# edit.py
# Layer disable cells added to the released database
# ----------------------------------------------------------------------------

import json
import os
import re
import sys

import odb
from openroad import Design, Tech

release_db = os.environ["RELEASE_DB"]
build = os.environ["BUILD_DIR"]
fill_cells = os.environ["FILL_CELLS"].split()

tech = Tech()
design = Design(tech)
design.readDb(release_db)
block = design.getBlock()
database = tech.getDB()


def fail(message):
    print(f"ECO FAIL {message}")
    sys.exit(1)


def tcl(command):
    design.evalTclString(command)


# ---------------------------------------------------------------- lookups

def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


registers = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master.startswith(("SDF", "DFF")):
        registers[inst.getName().split("$")[0].replace("\\", "")] = inst


def register(name):
    if name not in registers:
        fail(f"no register {name}")
    return registers[name]


def net(name):
    found = block.findNet(escaped(name))
    if found is None:
        fail(f"no net {name}")
    return found


def pin(inst, name):
    found = inst.findITerm(name)
    if found is None:
        fail(f"{inst.getName()} has no pin {name}")
    return found


def master(name):
    found = database.findMaster(name)
    if found is None:
        fail(f"no cell {name}")
    return found


def driver(wire):
    for iterm in wire.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(wire):
    return [iterm for iterm in wire.getITerms() if iterm.isInputSignal()]


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]


def output(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    fail(f"{inst.getName()} has no output")


def is_register(inst):
    return inst.getMaster().isBlock() or inst.getMaster().getName().startswith(("SDF", "DFF", "ICG"))


def is_single_input(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def is_inverter(inst):
    return inst.getMaster().getName().startswith("INV")


def qn(inst):
    return pin(inst, "QN").getNet()


# ---------------------------------------------------------------- edit journal

added = []
changed_nets = {}
targets = {}
net_count = 0


def new_net():
    global net_count
    net_count += 1
    wire = odb.dbNet_create(block, f"eco1_net_{net_count}")
    changed_nets[wire.getName()] = wire
    return wire


def connect(iterm, wire):
    old = iterm.getNet()
    if old is not None:
        changed_nets[old.getName()] = old
        iterm.disconnect()
    iterm.connect(wire)
    changed_nets[wire.getName()] = wire


def add_cell(cell, name, pins, near):
    inst = odb.dbInst_create(block, master(cell) if isinstance(cell, str) else cell, name)
    if inst is None:
        fail(f"cannot create {name}")
    for pin_name, wire in pins.items():
        connect(pin(inst, pin_name), wire)
    added.append(inst)
    targets[inst.getName()] = near
    return inst


def add_gate(cell, name, pins, near):
    inst = add_cell(cell, name, pins, near)
    result = new_net()
    connect(output(inst), result)
    return result


def where(inst):
    return targets.get(inst.getName(), inst.getLocation())


def add_register(name, like):
    inst = add_cell(like.getMaster(), escaped(name),
                    {"CLK": pin(like, "CLK").getNet(), "SE": pin(like, "SE").getNet()},
                    like.getLocation())
    connect(pin(inst, "QN"), new_net())
    return inst


# ---------------------------------------------------------------- filler out

removed_fill = 0
for inst in list(block.getInsts()):
    if inst.getMaster().getName() in fill_cells:
        odb.dbInst_destroy(inst)
        removed_fill += 1
print(f"ECO filler cells removed {removed_fill}")

# Global routing follows the edits from here, so that only the changed nets
# get new guides.
tcl(f"set_routing_layers -signal {os.environ['MIN_LAYER']}-{os.environ['MAX_LAYER']} "
    f"-clock {os.environ['CLOCK_MIN_LAYER']}-{os.environ['MAX_LAYER']}")
tcl("global_route -start_incremental")

# ---------------------------------------------------------------- field and its copies

# Each new configuration register repeats the YSHIFT register beside it: the
# cells between the sibling's data leaves and its D input are copied, with
# the leaves swapped for the new field's, and every other input of a copied
# cell stays on its existing net.
def clone_register(name, sibling, swaps, label):
    new = add_register(name, sibling)
    swaps = dict(swaps)
    swaps[qn(sibling).getName()] = qn(new)
    copies = {}
    count = 0

    def visit(wire):
        nonlocal count
        key = wire.getName()
        if key in swaps:
            return swaps[key]
        if key in copies:
            return copies[key]
        source = driver(wire)
        if source is None or is_register(source.getInst()):
            copies[key] = None
            return None
        inst = source.getInst()
        inputs = [(iterm, visit(iterm.getNet())) for iterm in signal_inputs(inst)]
        if all(copy is None for _, copy in inputs):
            copies[key] = None
            return None
        count += 1
        pins = {iterm.getMTerm().getName(): copy or iterm.getNet() for iterm, copy in inputs}
        copies[key] = add_gate(inst.getMaster(), f"eco1_{label}_{count}", pins, inst.getLocation())
        return copies[key]

    data = visit(pin(sibling, "D").getNet())
    if data is None:
        fail(f"{name}: no cell of {sibling.getName()} reads a swapped leaf")
    connect(pin(new, "D"), data)
    return new, copies


field = {}
held = {}
held_true = {}
copy = {}
armed = {}
for layer in range(4):
    field[layer], _ = clone_register(
        f"u_regs.register_layer_disable[{layer}]$_SDFFE_PN0P_",
        register(f"u_regs.register_yshift[{layer}]"),
        {f"write_data\\[{layer}\\]": net(f"write_data[{layer + 4}]")},
        f"field_{layer}")
    held[layer], copies = clone_register(
        f"u_cdc.layer_disable_hold_q[{layer}]$_DFFE_PP_",
        register(f"u_cdc.yshift_hold_q[{layer}]"),
        {qn(register(f"u_regs.register_yshift[{layer}]")).getName(): qn(field[layer])},
        f"hold_{layer}")
    held_true[layer] = copies.get(f"register_yshift\\[{layer}\\]")
    if held_true[layer] is None:
        fail(f"the hold word copy of layer {layer} gives no true field bit")
    copy[layer], _ = clone_register(
        f"u_cdc.config_layer_disable[{layer}]$_DFFE_PP_",
        register(f"u_cdc.config_yshift[{layer}]"),
        {qn(register(f"u_cdc.yshift_hold_q[{layer}]")).getName(): qn(held[layer])},
        f"copy_{layer}")
    armed[layer], _ = clone_register(
        f"u_ctrl.core_layer_disable[{layer}]$_SDFFE_PN0P_",
        register(f"u_ctrl.core_yshift[{layer}]"),
        {qn(register(f"u_cdc.config_yshift[{layer}]")).getName(): qn(copy[layer])},
        f"armed_{layer}")

# ---------------------------------------------------------------- read-back

# CONFIG bits [7:4] read zero in the released read mux, so the field is
# ORed onto those bits when CONFIG is read.
# Index bit 0 and the grid half select both hold address bit 2, and
# synthesis kept one register for the two.
ahb_index_2 = register("u_ahb.register_index[2]")
ahb_index_0 = register("u_ahb.grid_half")
near_read = pin(driver(net("read_data[4]")).getInst(), "A1").getInst().getLocation()
config_read = add_gate("AND4x1_ASAP7_75t_R", "eco1_config_read",
                       {"A": net("register_read"), "B": qn(ahb_index_2),
                        "C": net("register_index[1]"), "D": qn(ahb_index_0)}, near_read)
for layer in range(4):
    read_net = net(f"read_data[{layer + 4}]")
    readers = loads(read_net)
    if len(readers) != 1:
        fail(f"read_data[{layer + 4}] has {len(readers)} loads, not one")
    merged = add_gate("AO21x1_ASAP7_75t_R", f"eco1_read_{layer}",
                      {"A1": config_read, "A2": held_true[layer], "B": read_net},
                      driver(read_net).getInst().getLocation())
    connect(readers[0], merged)

# The net itself or one of the buffered copies of it, whichever is driven
# nearest to a point.
def nearest_copy(root, point):
    best = (None, None)
    stack = [root]
    while stack:
        wire = stack.pop()
        source = driver(wire)
        if source is not None:
            x, y = source.getInst().getLocation()
            distance = abs(x - point[0]) + abs(y - point[1])
            if best[0] is None or distance < best[0]:
                best = (distance, wire)
        for iterm in loads(wire):
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("BUF"):
                stack.append(output(inst).getNet())
    return best[1]


# ---------------------------------------------------------------- write enables

# Path from a register's QN to a pin, through buffers and inverters alone,
# with the number of inversions on it.
def inversions_from(source_net, wire):
    count = 0
    while wire.getName() != source_net.getName():
        source = driver(wire)
        if source is None or not is_single_input(source.getInst()):
            return None
        count += is_inverter(source.getInst())
        wire = signal_inputs(source.getInst())[0].getNet()
    return count


def forward_cone(source_net):
    seen = set()
    stack = [source_net]
    while stack:
        wire = stack.pop()
        if wire.getName() in seen:
            continue
        seen.add(wire.getName())
        for iterm in loads(wire):
            inst = iterm.getInst()
            if not is_register(inst):
                stack.append(output(inst).getNet())
    return seen


# The gated register takes over the released strobe's place at the macro's
# write enable only. The merging gate's input is moved back along buffers
# and inverters that serve that input alone, so that their hold delay stays
# on the write enable path.
def gate_write_enable(strobe, gated, macro_pin, label):
    cone = forward_cone(qn(strobe))
    wire = macro_pin.getNet()
    while True:
        source = driver(wire)
        if source is None:
            fail(f"{label}: no gate drives {macro_pin.getInst().getName()}")
        inst = source.getInst()
        if not is_single_input(inst):
            break
        wire = signal_inputs(inst)[0].getNet()
    merge = [iterm for iterm in signal_inputs(inst) if iterm.getNet().getName() in cone]
    if len(merge) != 1:
        fail(f"{label}: {inst.getName()} has {len(merge)} inputs from {strobe.getName()}")
    reader = merge[0]
    while len(loads(reader.getNet())) == 1 and reader.getNet().getName() != qn(strobe).getName():
        source = driver(reader.getNet()).getInst()
        if not is_single_input(source):
            break
        reader = signal_inputs(source)[0]
    # The buffers and inverters from the released register to that input
    # are copied for the gated register, so that its path to the write
    # enable has the same delay, hold margin included.
    chain = []
    wire = reader.getNet()
    while wire.getName() != qn(strobe).getName():
        source = driver(wire)
        if source is None or not is_single_input(source.getInst()):
            fail(f"{label}: {reader.getInst().getName()} is not reached through buffers and inverters")
        chain.insert(0, source.getInst())
        wire = signal_inputs(source.getInst())[0].getNet()
    source_net = qn(gated)
    for step, inst in enumerate(chain):
        input_pin = signal_inputs(inst)[0].getMTerm().getName()
        source_net = add_gate(inst.getMaster(), f"eco1_{label}_path_{step + 1}", {input_pin: source_net},
                              inst.getLocation())
    print(f"ECO {label}: {reader.getInst().getName()}/{reader.getMTerm().getName()} "
          f"moves from {reader.getNet().getName()} to {gated.getName()} through {len(chain)} copied cells")
    connect(reader, source_net)


# The armed copy sits in the control, far from the divider and the error
# unit, so a buffer beside it drives the gates there.
armed_drive = {}
for layer in range(4):
    armed_drive[layer] = add_gate("BUFx4_ASAP7_75t_R", f"eco1_armed_{layer}_drive", {"A": qn(armed[layer])},
                                  where(armed[layer]))

gate_points = []
gated_registers = {}
sum_enable = {}
for layer in range(4):
    for unit, strobe_name, enable_name, macro in (
            ("u_divider", "estimate_write", "estimate_write_enable", f"u_grid.u_grid_est_l{layer}.u_ram"),
            ("u_error", "sum_write", "sum_write_enable", f"u_grid.u_grid_sum_l{layer}.u_ram")):
        strobe = register(f"{unit}.{strobe_name}[{layer}]")
        released = pin(strobe, "D").getNet()
        gated_next = add_gate("AND2x2_ASAP7_75t_R", f"eco1_{enable_name}_{layer}_gate",
                              {"A": released, "B": armed_drive[layer]}, strobe.getLocation())
        gated = add_register(f"{unit}.{enable_name}[{layer}]$_SDFF_PN0_", strobe)
        gated_registers[gated.getName()] = strobe
        connect(pin(gated, "D"), gated_next)
        gate_points.append({"register": gated.getName(), "gate_input": released.getName(),
                            "released_register": strobe.getName()})
        macro_inst = block.findInst(macro)
        if macro_inst is None:
            fail(f"no macro {macro}")
        gate_write_enable(strobe, gated, pin(macro_inst, "we_in"), f"{enable_name}_{layer}")
        if unit == "u_error":
            sum_enable[layer] = gated

# ---------------------------------------------------------------- events

# RB_INVALID is raised only for an enabled layer. The divider's layer
# register selects that layer's bit of the armed copy, which comes from
# registers alone and so stays off the divider's long threshold path.
invalid = register("u_divider.event_rb_invalid")
invalid_next = pin(invalid, "D").getNet()
near = invalid.getLocation()
select = []
for bit in range(2):
    layer_bit = register(f"u_divider.layer_q[{bit}]")
    select.append((qn(layer_bit), add_gate("INVx1_ASAP7_75t_R", f"eco1_rb_invalid_layer_{bit}",
                                           {"A": qn(layer_bit)}, near)))
layer_on = [armed_drive[layer] for layer in range(4)]
low_pair = add_gate("AO22x1_ASAP7_75t_R", "eco1_rb_invalid_layers_01",
                    {"A1": select[0][0], "A2": layer_on[0], "B1": select[0][1], "B2": layer_on[1]}, near)
high_pair = add_gate("AO22x1_ASAP7_75t_R", "eco1_rb_invalid_layers_23",
                     {"A1": select[0][0], "A2": layer_on[2], "B1": select[0][1], "B2": layer_on[3]}, near)
enabled_layer = add_gate("AO22x1_ASAP7_75t_R", "eco1_rb_invalid_layer_on",
                         {"A1": select[1][0], "A2": low_pair, "B1": select[1][1], "B2": high_pair}, near)
connect(pin(invalid, "D"), add_gate("AND2x2_ASAP7_75t_R", "eco1_rb_invalid_gate",
                                    {"A": invalid_next, "B": enabled_layer}, near))
gate_points.append({"register": invalid.getName(), "gate_input": invalid_next.getName(),
                    "released_register": invalid.getName()})

# SATURATED keeps its released register for the drain, and is ANDed with a
# register of whether the word just written belonged to an enabled layer.
saturated = register("u_error.event_saturated")
enabled = add_register("u_error.saturated_enable$_SDFF_PN0_", saturated)
none_written = add_gate("AND4x1_ASAP7_75t_R", "eco1_saturated_none",
                        {"A": qn(sum_enable[0]), "B": qn(sum_enable[1]), "C": qn(sum_enable[2]), "D": qn(sum_enable[3])},
                        saturated.getLocation())
sum_written = add_gate("INVx1_ASAP7_75t_R", "eco1_saturated_any", {"A": none_written}, saturated.getLocation())
connect(pin(enabled, "D"), add_gate("AND2x2_ASAP7_75t_R", "eco1_saturated_reset",
                                    {"A": sum_written, "B": nearest_copy(net("core_reset_n"), saturated.getLocation())},
                                    saturated.getLocation()))
enabled_true = add_gate("INVx1_ASAP7_75t_R", "eco1_saturated_enable_polarity", {"A": qn(enabled)},
                        where(enabled))

event_register = [inst for name, inst in registers.items() if name.startswith("u_cdc.event_pending_q")]
event_cone = forward_cone(qn(saturated))
event_pins = []
for inst in event_register:
    data = pin(inst, "D").getNet()
    if data.getName() in event_cone:
        event_pins.append(inst)
if len(event_pins) != 1:
    fail(f"SATURATED reaches {len(event_pins)} event registers, not one")
target = pin(event_pins[0], "D").getNet().getName()
wire = qn(saturated)
while True:
    onward = [iterm for iterm in loads(wire)
              if not is_register(iterm.getInst()) and target in forward_cone(output(iterm.getInst()).getNet())]
    if len(onward) != 1:
        fail(f"SATURATED path to {event_pins[0].getName()} branches at {wire.getName()}")
    if not is_single_input(onward[0].getInst()):
        reader = onward[0]
        break
    wire = output(onward[0].getInst()).getNet()
parity = inversions_from(qn(saturated), reader.getNet())
if parity is None or parity % 2 == 0 or len(loads(reader.getNet())) != 1:
    fail(f"SATURATED reaches {reader.getInst().getName()} with inversions {parity}")
connect(reader, add_gate("AND2x2_ASAP7_75t_R", "eco1_saturated_gate",
                         {"A": reader.getNet(), "B": enabled_true}, reader.getInst().getLocation()))
gate_points.append({"register": event_pins[0].getName(), "gate_input": reader.getNet().getName(),
                    "released_register": event_pins[0].getName()})
print(f"ECO SATURATED gated at {reader.getInst().getName()}/{reader.getMTerm().getName()}")

# ---------------------------------------------------------------- scan chains

# A new register goes into its sibling's chain, between the sibling and the
# register that followed it; the buffers on that scan path stay with the
# new link. A sibling that ends a chain takes the new register ahead of it.
def scan_successor(inst):
    for iterm in loads(qn(inst)):
        stage = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            return iterm
        if is_single_input(stage) and not is_inverter(stage):
            wire = output(stage).getNet()
            while True:
                following = loads(wire)
                if len(following) == 1 and following[0].getMTerm().getName() == "SI":
                    return iterm
                if len(following) == 1 and is_single_input(following[0].getInst()) \
                        and not is_inverter(following[0].getInst()):
                    wire = output(following[0].getInst()).getNet()
                    continue
                break
    return None


siblings = dict(gated_registers)
for layer in range(4):
    siblings[field[layer].getName()] = register(f"u_regs.register_yshift[{layer}]")
    siblings[held[layer].getName()] = register(f"u_cdc.yshift_hold_q[{layer}]")
    siblings[copy[layer].getName()] = register(f"u_cdc.config_yshift[{layer}]")
    siblings[armed[layer].getName()] = register(f"u_ctrl.core_yshift[{layer}]")
siblings[enabled.getName()] = saturated

if len(siblings) != len([inst for inst in added if is_register(inst)]):
    fail("a new register has no chain neighbour")
links = []
for name, sibling in siblings.items():
    new = block.findInst(name)
    if sibling is None or new is None:
        fail(f"no chain neighbour for {name}")
    if "meta_q" in sibling.getName():
        fail(f"{name} would follow a synchronizer's first stage")
    link = scan_successor(sibling)
    if link is not None:
        connect(pin(new, "SI"), qn(sibling))
        connect(link, qn(new))
        links.append((sibling.getName(), name, f"{link.getInst().getName()}/{link.getMTerm().getName()}"))
    else:
        before = pin(sibling, "SI").getNet()
        source = driver(before)
        if source is not None and "meta_q" in source.getInst().getName():
            fail(f"{name} would follow a synchronizer's first stage")
        connect(pin(new, "SI"), before)
        connect(pin(sibling, "SI"), qn(new))
        links.append((source.getInst().getName() if source else "scan input", name, sibling.getName()))

# ---------------------------------------------------------------- names against the patched synthesis

# Equivalence pairs registers by name, so every new register must carry the
# name that synthesis of the patched RTL gives it.
patched = set()
for line in open(os.environ["PATCHED_NETLIST"]):
    found = re.match(r"\s*DFF\w*\s+\\(\S+)\s", line)
    if found:
        patched.add(found.group(1))
for inst in added:
    if is_register(inst) and inst.getName().replace("\\", "") not in patched:
        fail(f"{inst.getName()} is not a register of the patched synthesis")
edited = {inst.getName().split("$")[0].replace("\\", "") for inst in block.getInsts() if is_register(inst)
          and not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("ICG")}
missing = sorted({name.split("$")[0] for name in patched} - edited)
if missing:
    fail(f"registers of the patched synthesis missing here: {' '.join(missing[:10])}")
print(f"ECO registers of the patched synthesis {len(patched)}, all present")

# ---------------------------------------------------------------- placement

# Every released cell is locked, so that the legalizer moves only the new
# cells from their targets beside the logic that they join.
rows = list(block.getRows())
site_width = rows[0].getSite().getWidth()
for inst in added:
    x, y = targets[inst.getName()]
    inst.setOrient("R0")
    inst.setLocation(x - x % site_width, y)
    inst.setPlacementStatus("PLACED")

added_names = {inst.getName() for inst in added}
locked = []
for inst in block.getInsts():
    if inst.getName() not in added_names and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
tcl("global_connect")
tcl("check_placement -verbose")

# ---------------------------------------------------------------- neighbours

# A released cell that abuts a new one, in its row or the rows above and
# below, can lose the access point of a pin that its kept wire uses, and
# detailed routing then stops (DRT-1231). The nets of such cells are routed
# again with the changed ones.
row_height = rows[0].getSite().getHeight()
neighbour_nets = {}
for inst in added:
    box = inst.getBBox()
    for other in block.getInsts():
        if other.getName() in added_names or other.getMaster().isBlock():
            continue
        near = other.getBBox()
        if near.xMax() < box.xMin() - site_width or near.xMin() > box.xMax() + site_width:
            continue
        if near.yMax() < box.yMin() - row_height or near.yMin() > box.yMax() + row_height:
            continue
        for iterm in other.getITerms():
            wire = iterm.getNet()
            if wire is not None and not wire.isSpecial() and wire.getName() not in changed_nets:
                neighbour_nets[wire.getName()] = wire
print(f"ECO nets of neighbouring cells routed again {len(neighbour_nets)}")

# ---------------------------------------------------------------- routing guides

for wire in list(changed_nets.values()) + list(neighbour_nets.values()):
    if wire.getWire() is not None:
        odb.dbWire_destroy(wire.getWire())
tcl(f"global_route -end_incremental -congestion_report_file {build}/6_1_edit_congestion.rpt")

# ---------------------------------------------------------------- record

moved = []
for inst in added:
    x, y = inst.getLocation()
    tx, ty = targets[inst.getName()]
    moved.append(abs(x - tx) + abs(y - ty))
record = {
    "filler_removed": removed_fill,
    "cells_added": [{"name": inst.getName(), "cell": inst.getMaster().getName(),
                     "location_um": [inst.getLocation()[0] / 1000, inst.getLocation()[1] / 1000]} for inst in added],
    "nets_changed": sorted(changed_nets),
    "nets_of_neighbours": sorted(neighbour_nets),
    "gate_points": gate_points,
    "scan_links": links,
    "largest_displacement_um": max(moved) / 1000,
}
with open(f"{build}/6_1_edit.json", "w") as handle:
    json.dump(record, handle, indent=1)
print(f"ECO cells added {len(added)}, nets changed {len(changed_nets)}, "
      f"largest displacement {max(moved) / 1000:.2f} um")
for sibling, name, following in links:
    print(f"ECO chain {sibling} -> {name} -> {following}")

design.writeDb(f"{build}/6_1_edit.odb")
