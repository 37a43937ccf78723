# ----------------------------------------------------------------------------
# bus_plan.py
# Stations, layers and repeaters of the long buses
# ----------------------------------------------------------------------------

# Usage: openroad -python scripts/bus_plan.py DATABASE OUTPUT [--run TEXT]
#        [--latency LOG]
# OUTPUT is an RST fragment, or CSV when it ends in .csv. LOG is the output
# of scripts/latency.py on the netlist of the same run.

import argparse
import csv
import os
import re
import sys

import odb
from openroad import Design, Tech

SELECT_LEVELS = 6
ARITHMETIC_LEVELS = 40
OWN_LEVELS = 2
DECODE_TOLERANCE = 0.02
REPEATER = re.compile(r"(BUF|INV|HB)")
SCAN_PINS = ("SE", "SI")
HOLD_PREFIX = "hold"


class BusError(Exception):
    pass


# ---------------------------------------------------------------- bus definitions

# A station is a group of registers, macro pins or ports found by name. The
# register slices and the loader's port register came with the RTL after run
# 13, so they are optional and a chain runs past them when they are absent.
# A station fed through arithmetic counts only the wire up to the first gate,
# because the rest belongs to the unit's own logic.
class Station:
    def __init__(self, key, kind, pattern, pins=None, optional=False, arithmetic=False):
        self.key = key
        self.kind = kind
        self.pattern = re.compile(pattern)
        self.pins = re.compile(pins) if pins else None
        self.optional = optional
        self.levels = ARITHMETIC_LEVELS if arithmetic else SELECT_LEVELS
        self.wire_levels = 0 if arithmetic else SELECT_LEVELS


def ports(key, pattern):
    return Station(key, "ports", pattern)


def registers(key, pattern, optional=False, arithmetic=False):
    return Station(key, "registers", pattern, optional=optional, arithmetic=arithmetic)


def macros(key, pattern, pins):
    return Station(key, "macros", pattern, pins)


WEIGHT_BANKS = r"u_wgt_store\.u_wbank_l\d_s\d_b\d\.u_ram"
ESTIMATE_GRID = r"u_grid\.u_grid_est_l\d\.u_ram"
SUM_GRID = r"u_grid\.u_grid_sum_l\d\.u_ram"

BUSES = [
    ("observation", "Observation stream", [
        ports("pins", r"obs_tdata\[([0-9]|1[0-9]|2[0-3])\]"),
        registers("slice", r"u_obs_slice\.", optional=True),
        registers("input", r"u_obs_in\.beat_sample"),
        registers("staging", r"u_staging\.station_sample"),
        registers("operand", r"g_lane\[\d+\]\.u_lane\.(operand_|negate_)"),
    ], [["pins", "slice", "input", "staging", "operand"]]),

    ("weight_load", "Weight stream", [
        ports("pins", r"wgt_tdata\[\d+\]"),
        registers("port", r"u_wgt_load\.beat_data", optional=True),
        registers("loader", r"u_wgt_load\.(even_q|write_data)"),
        macros("banks", WEIGHT_BANKS, r"wd_in\["),
    ], [["pins", "port", "loader", "banks"]]),

    ("reference", "Reference stream", [
        ports("pins", r"ref_tdata\[\d+\]"),
        registers("slice", r"u_ref_slice\.", optional=True),
        registers("buffer", r"u_ref_fifo\.entries"),
        registers("record", r"u_staging\.record_x"),
        registers("handoff", r"u_staging\.handoff_x"),
        registers("layer", r"u_equalizer\.(later_x_q|x_layer_q|x_i)\["),
        registers("square", r"u_equalizer\.ref_square_[iq]\[", arithmetic=True),
        registers("error", r"u_error\.square_ref_"),
    ], [["pins", "slice", "buffer", "record", "handoff", "layer", "square", "error"]]),

    ("weight_read", "Weight bank read", [
        registers("address", r"u_wgt_addr\.read_address"),
        macros("bank_address", WEIGHT_BANKS, r"addr_in\["),
        macros("bank_data", WEIGHT_BANKS, r"rd_out\["),
        registers("station", r"u_wgt_store\.(weight_word|g_lane\[\d+\]\.g_bank\[\d+\]\.station)"),
        registers("operand", r"g_lane\[\d+\]\.u_lane\.operand_"),
    ], [["address", "bank_address"], ["bank_data", "station", "operand"]]),

    ("lane_results", "Lane results", [
        registers("lane", r"g_lane\[\d+\]\.u_lane\.ys"),
        registers("stage1", r"u_equalizer\.(later_ys_q|tree_[iq]_q)\[", arithmetic=True),
        registers("stage2", r"u_equalizer\.corr_[iq]\[", arithmetic=True),
        registers("chest", r"u_chest\.rb_", arithmetic=True),
        registers("error", r"u_error\.square_(sum|carry)_q", arithmetic=True),
        registers("divider", r"u_divider\.held_"),
        registers("estimate", r"u_divider\.estimate_write_data"),
        macros("estimate_grid", ESTIMATE_GRID, r"wd_in\["),
        registers("sum", r"u_error\.sum_write_data"),
        macros("sum_grid", SUM_GRID, r"wd_in\["),
    ], [["lane", "stage1", "stage2", "chest", "divider"], ["stage2", "error"],
        ["estimate", "estimate_grid"], ["sum", "sum_grid"]]),

    ("grid_read", "Grid reads", [
        macros("grid", ESTIMATE_GRID + "|" + SUM_GRID, r"rd_out\["),
        registers("core", r"u_cdc\.grid_data_q"),
        registers("fabric", r"u_cdc\.grid_word"),
        ports("pins", r"ahb_hrdata\[\d+\]"),
    ], [["grid", "core", "fabric", "pins"]]),
]

# Bounds of the specification, section 6, and the figures of scripts/latency.py
LATENCY = {
    "observation": ("latency_sample_to_sum", 14,
                    "last antenna sample at the port to its error term in the RB sum"),
    "weight_read": ("latency_address_to_operand", 4,
                    "weight bank address to lane operand"),
}
UNMEASURED = {
    "lane_results": "Latency: part of the sample to RB sum figure of the observation stream.",
}
NO_BOUND = "Latency: not measured in netlist simulation. The specification gives no bound."

# ---------------------------------------------------------------- database

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("output")
parser.add_argument("--run", default="this database")
parser.add_argument("--latency")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
if block is None:
    sys.exit(f"bus_plan.py: {arguments.database} holds no block")
dbu = block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


instances = [inst for inst in block.getInsts() if not inst.getMaster().getName().startswith(("FILLER", "TAPCELL", "DECAP"))]
inst_names = {inst: plain(inst.getName()) for inst in instances}


def is_repeater(inst):
    return REPEATER.match(inst.getMaster().getName()) is not None


def is_stop(inst):
    master = inst.getMaster()
    return master.isBlock() or master.isSequential()


def location(term):
    if isinstance(term, odb.dbBTerm):
        box = term.getBBox()
        return (box.xCenter(), box.yCenter())
    found, x, y = term.getAvgXY()
    if not found:
        box = term.getInst().getBBox()
        return (box.xCenter(), box.yCenter())
    return (x, y)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def output_terms(inst):
    return [term for term in inst.getITerms() if term.getIoType() == "OUTPUT" and term.getSigType() == "SIGNAL"
            and term.getNet() is not None]


def driver(net):
    for term in net.getITerms():
        if term.getIoType() == "OUTPUT":
            return term
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term
    return None


def loads(net):
    for term in net.getITerms():
        if term.getIoType() != "OUTPUT" and term.getSigType() == "SIGNAL":
            yield term
    for term in net.getBTerms():
        if term.getIoType() == "OUTPUT":
            yield term


# ---------------------------------------------------------------- routed wire

OPCODES = {getattr(odb.dbWireDecoder, name): name for name in dir(odb.dbWireDecoder) if name.isupper()}
wire_cache = {}


def routed(net):
    """Length of the routed wire of one net on each layer, in DBU."""
    if net in wire_cache:
        return wire_cache[net]
    wire = net.getWire()
    if wire is None:
        raise BusError(f"net {plain(net.getName())} has no routed wire")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = {}
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        kind = OPCODES.get(opcode)
        if kind == "END_DECODE":
            break
        if kind in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
            layer = decoder.getLayer().getName()
            previous = None
        elif kind in ("POINT", "POINT_EXT"):
            point = decoder.getPoint() if kind == "POINT" else decoder.getPoint_ext()[:2]
            if previous is not None:
                layers[layer] = layers.get(layer, 0) + distance(point, previous)
            previous = point
        elif kind in ("VIA", "TECH_VIA"):
            layer = decoder.getLayer().getName()
        # Patches (RECT) fill minimum area and add no length.
        elif kind not in ("RECT", "ITERM", "BTERM", "RULE"):
            raise BusError(f"net {plain(net.getName())}: wire opcode {opcode} not decoded")

    # The decoded path must agree with the length that OpenDB gives from the
    # wire's shapes, or a path was read wrongly. OpenDB counts the end
    # extensions of a path too, so a short net may differ by a few of them.
    decoded = sum(layers.values())
    stored = wire.getLength()
    if abs(decoded - stored) > max(DECODE_TOLERANCE * stored, 0.25 * dbu):
        raise BusError(f"net {plain(net.getName())}: decoded {decoded / dbu:.2f} um of wire, OpenDB gives {stored / dbu:.2f} um")
    wire_cache[net] = layers
    return layers


# ---------------------------------------------------------------- station queries

def station_insts(station):
    found = [inst for inst in instances if station.pattern.match(inst_names[inst])]
    if station.kind == "registers":
        return [inst for inst in found if inst.getMaster().isSequential() and not inst.getMaster().isBlock()]
    return [inst for inst in found if inst.getMaster().isBlock()]


def station_terms(station, role):
    """Source pins (role 'source') or load pins (role 'target') of a station."""
    if station.kind == "ports":
        wanted = "INPUT" if role == "source" else "OUTPUT"
        return [term for term in block.getBTerms() if term.getIoType() == wanted and station.pattern.fullmatch(term.getName())
                and term.getNet() is not None]
    terms = []
    for inst in station_insts(station):
        for term in inst.getITerms():
            name = term.getMTerm().getName()
            if term.getNet() is None or term.getSigType() != "SIGNAL":
                continue
            if station.kind == "macros" and station.pins.match(name):
                if (role == "source") == (term.getIoType() == "OUTPUT"):
                    terms.append(term)
            elif station.kind == "registers":
                if role == "source" and term.getIoType() == "OUTPUT":
                    terms.append(term)
                elif role == "target" and name == "D":
                    terms.append(term)
    return terms


def term_key(term):
    if isinstance(term, odb.dbBTerm):
        return ("port", term.getName())
    return ("pin", term.getInst().getName(), term.getMTerm().getName())


# ---------------------------------------------------------------- hop tracing

def trace(sources, targets, limit):
    """Paths from source pins through logic to target pins."""
    target_keys = {term_key(term) for term in targets}
    source_keys = {term_key(term) for term in sources}

    # Forward through combinational cells; repeaters add no logic level
    depth = {}
    queue = []
    for term in sources:
        net = term.getNet()
        if depth.get(net, limit + 1) > 0:
            depth[net] = 0
            queue.append(net)
    hits = {}
    cells = set()
    while queue:
        net = queue.pop()
        level = depth[net]
        for term in loads(net):
            if term_key(term) in target_keys:
                hits[term_key(term)] = term
                continue
            if isinstance(term, odb.dbBTerm) or term.getMTerm().getName() in SCAN_PINS:
                continue
            inst = term.getInst()
            if is_stop(inst):
                continue
            following = level + (0 if is_repeater(inst) else 1)
            if following > limit:
                continue
            cells.add(inst)
            for out in output_terms(inst):
                if depth.get(out.getNet(), limit + 1) > following:
                    depth[out.getNet()] = following
                    queue.append(out.getNet())

    # Backward from the hits, within the forward cone
    on_path = set()
    reached = {}
    seen = set()
    stack = [term.getNet() for term in hits.values()]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver(net)
        if source is None:
            continue
        if term_key(source) in source_keys:
            reached[term_key(source)] = source
            continue
        if isinstance(source, odb.dbBTerm):
            continue
        inst = source.getInst()
        if inst not in cells:
            continue
        on_path.add(inst)
        for term in inst.getITerms():
            if term.getIoType() == "INPUT" and term.getSigType() == "SIGNAL" and term.getNet() in depth:
                stack.append(term.getNet())
    return list(reached.values()), list(hits.values()), on_path, seen, depth


def reach(hits, on_path, sources):
    """Largest Manhattan distance from a source to each hit pin, through logic."""
    source_keys = {term_key(term): term for term in sources}
    extremes = {}

    def net_extremes(net):
        if net in extremes:
            return extremes[net]
        extremes[net] = None
        source = driver(net)
        result = None
        if source is not None and term_key(source) in source_keys:
            x, y = location(source)
            result = (x + y, x + y, x - y, x - y)
        elif source is not None and not isinstance(source, odb.dbBTerm) and source.getInst() in on_path:
            for term in source.getInst().getITerms():
                if term.getIoType() == "INPUT" and term.getSigType() == "SIGNAL" and term.getNet() is not None:
                    inner = net_extremes(term.getNet())
                    if inner is not None:
                        result = inner if result is None else (max(result[0], inner[0]), min(result[1], inner[1]),
                                                               max(result[2], inner[2]), min(result[3], inner[3]))
        extremes[net] = result
        return result

    longest = 0
    for term in hits:
        found = net_extremes(term.getNet())
        if found is None:
            continue
        x, y = location(term)
        longest = max(longest, found[0] - (x + y), (x + y) - found[1], found[2] - (x - y), (x - y) - found[3])
    return longest


def on_bus(load, on_path, hit_keys):
    return term_key(load) in hit_keys or (not isinstance(load, odb.dbBTerm) and load.getInst() in on_path)


def cone(source, on_path, hit_keys, counted):
    """Wire and repeaters that one source bit drives on its way to the station."""
    length = 0
    repeaters = 0
    holds = 0
    stack = [source.getNet()]
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited or net not in counted:
            continue
        visited.add(net)
        length += sum(routed(net).values())
        for load in loads(net):
            if term_key(load) in hit_keys or not on_bus(load, on_path, hit_keys):
                continue
            inst = load.getInst()
            outputs = [out.getNet() for out in output_terms(inst) if out.getNet() in counted]
            if is_repeater(inst) and outputs:
                repeaters += 1
                holds += inst_names[inst].startswith(HOLD_PREFIX)
            stack += outputs
    return length, repeaters, holds


# ---------------------------------------------------------------- names and places

def summary_name(names):
    """Register base names with the lane and bit indices folded."""
    bases = set()
    for name in names:
        name = re.sub(r"\$.*$", "", name)
        name = re.sub(r"(\[\d+\])+$", "", name)
        name = re.sub(r"\[\d+\]", "[*]", name)
        name = re.sub(r"(u_wbank_l)\d(_s)\d(_b)\d", r"\1*\2*\3*", name)
        name = re.sub(r"(u_grid_(est|sum)_l)\d", r"\1*", name)
        bases.add(name)
    groups = {}
    for name in bases:
        prefix, _, leaf = name.rpartition(".")
        groups.setdefault(prefix, []).append(leaf)
    parts = []
    for prefix, leaves in sorted(groups.items()):
        leaves.sort()
        parts.append(f"{prefix}.{leaves[0]}" if len(leaves) == 1 else f"{prefix}.{{{', '.join(leaves)}}}")
    return ", ".join(parts)


def placed_range(boxes):
    x0 = min(box[0] for box in boxes) / dbu
    y0 = min(box[1] for box in boxes) / dbu
    x1 = max(box[2] for box in boxes) / dbu
    y1 = max(box[3] for box in boxes) / dbu
    return f"{x0:.1f} to {x1:.1f}", f"{y0:.1f} to {y1:.1f}"


def term_box(term):
    if isinstance(term, odb.dbBTerm):
        box = term.getBBox()
    else:
        box = term.getInst().getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def describe(station, terms):
    """Name, count and placed box of the station objects behind some pins."""
    if station.kind == "ports":
        bits = sorted(int(re.search(r"\[(\d+)\]", term.getName()).group(1)) for term in terms)
        base = re.sub(r"\[\d+\]$", "", terms[0].getName())
        name = f"{base}[{bits[-1]}:{bits[0]}] pins"
        count = len(terms)
    else:
        insts = {term.getInst() for term in terms}
        name = summary_name(inst_names[inst] for inst in insts)
        if station.kind == "macros":
            pin = re.sub(r"\\?\[.*$", "", terms[0].getMTerm().getName())
            name = f"{name} {pin}"
        count = len(insts)
    x_range, y_range = placed_range([term_box(term) for term in terms])
    return name, count, x_range, y_range


# ---------------------------------------------------------------- measurement

def hop_figures(sources, targets, station):
    """Figures of the wire from some source pins to the pins of one station."""
    sources_used, hits, on_path, path_nets, depth = trace(sources, targets, station.levels)
    if not hits:
        return None
    hit_keys = {term_key(term) for term in hits}
    counted = {net for net in path_nets if depth[net] <= station.wire_levels}
    layers = {}
    for net in counted:
        for layer, value in routed(net).items():
            layers[layer] = layers.get(layer, 0) + value
    gaps = []
    for net in counted:
        origin = driver(net)
        for load in loads(net):
            if origin is not None and on_bus(load, on_path, hit_keys):
                gaps.append(distance(location(origin), location(load)))
    wire_per_bit = []
    repeaters = []
    holds = []
    for source in sources_used:
        length, count, hold_count = cone(source, on_path, hit_keys, counted)
        wire_per_bit.append(length)
        repeaters.append(count)
        holds.append(hold_count)
    if not gaps or sum(layers.values()) == 0:
        return None
    extra = sorted(set(layers) - set(LAYERS))
    if extra:
        raise BusError(f"wire on {', '.join(extra)}, which carry no signals")
    return {
        "sources": sources_used,
        "hits": hits,
        "bits": len(sources_used),
        "loads": len(hits) / len(sources_used),
        "length": reach(hits, on_path, sources_used),
        "wire": (sum(wire_per_bit) / len(wire_per_bit), max(wire_per_bit)),
        "layers": layers,
        "repeaters": (sum(repeaters) / len(repeaters), max(repeaters)),
        "holds": sum(holds) / len(holds),
        "gaps": (sum(gaps) / len(gaps), max(gaps)),
    }


def measure(title, stations, chains):
    by_key = {station.key: station for station in stations}
    present = {}
    for station in stations:
        sources = station_terms(station, "source")
        targets = station_terms(station, "target")
        if sources or targets:
            present[station.key] = (sources, targets)
        elif not station.optional:
            raise BusError(f"{title}: station {station.key} ({station.pattern.pattern}) matches nothing")

    rows = {}
    reached = {}
    order = []
    for chain in chains:
        chain = [key for key in chain if key in present]
        for upstream, downstream in zip(chain, chain[1:]):
            station = by_key[downstream]
            try:
                hop = hop_figures(reached.get(upstream, present[upstream][0]), present[downstream][1], station)
            except BusError as error:
                raise BusError(f"{title}, {upstream} to {downstream}: {error}")
            if hop is None:
                raise BusError(f"{title}: no routed path from {upstream} to {downstream}")

            # Registers of a station that are loaded only from its own
            # registers (the second half of a word, the spare entry of a
            # slice) belong to it as well.
            members = list(hop["hits"])
            if station.kind == "registers":
                known = {term_key(term) for term in members}
                inner = members
                while inner:
                    inner_sources = [term for inst in {term.getInst() for term in inner} for term in output_terms(inst)]
                    inner_hits = trace(inner_sources, present[downstream][1], OWN_LEVELS)[1]
                    inner = [term for term in inner_hits if term_key(term) not in known]
                    known |= {term_key(term) for term in inner}
                    members += inner
                reached[downstream] = [term for inst in {term.getInst() for term in members} for term in output_terms(inst)]

            if upstream not in rows:
                rows[upstream] = {"station": describe(by_key[upstream], hop["sources"])}
                order.append(upstream)
            rows[downstream] = dict(hop, station=describe(station, members), origin=upstream)
            if downstream in order:
                order.remove(downstream)
            order.append(downstream)

    # Absent stations keep their place in the chain.
    sequence = [key for chain in chains for key in chain]
    for station in stations:
        if station.key not in present:
            rows[station.key] = {"absent": station}
            following = next((key for key in sequence[sequence.index(station.key) + 1:] if key in order), None)
            order.insert(order.index(following) if following else len(order), station.key)
    return order, rows


# ---------------------------------------------------------------- latency figures

def read_latency(path):
    figures = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"FIGURE (latency_\w+) (\d+)\s*$", line)
            if match:
                figures[match.group(1)] = int(match.group(2))
    for name, _, _ in LATENCY.values():
        if name not in figures:
            raise BusError(f"{path} gives no {name}")
    return figures


# ---------------------------------------------------------------- tables

LAYERS = [f"M{index}" for index in range(1, 8)]
COLUMN_LIMIT = 30
HEADER_LINES = 3
HEADER = ["No.", "Station", "Count", "Placed at (um)", "From", "Bits", "Loads per bit",
          "Length (um)", "Wire per bit, mean / max (um)", "Layers M1/M2/M3/M4/M5/M6/M7 (%)",
          "Repeaters per bit, mean / max", "Hold buffers per bit, mean", "Gap mean / max (um)"]


def layer_shares(layers):
    total = sum(layers.values())
    return "/".join(f"{100 * layers.get(layer, 0) / total:.0f}" for layer in LAYERS)


def table_rows(order, rows, run):
    number = {key: index + 1 for index, key in enumerate(order)}
    body = []
    for key in order:
        row = rows[key]
        if "absent" in row:
            body.append([str(number[key]), row["absent"].pattern.pattern.replace("\\", "") + "*", f"none in {run}"] + [""] * 10)
            continue
        name, count, x_range, y_range = row["station"]
        cells = [str(number[key]), name, str(count), f"x {x_range}\ny {y_range}"]
        if "origin" in row:
            cells += [str(number[row["origin"]]), str(row["bits"]), f"{row['loads']:.2f}".rstrip("0").rstrip("."),
                      f"{row['length'] / dbu:.1f}", f"{row['wire'][0] / dbu:.1f} / {row['wire'][1] / dbu:.1f}",
                      layer_shares(row["layers"]), f"{row['repeaters'][0]:.2f} / {row['repeaters'][1]}",
                      f"{row['holds']:.2f}", f"{row['gaps'][0] / dbu:.1f} / {row['gaps'][1] / dbu:.1f}"]
        else:
            cells += [""] * 9
        body.append(cells)
    return body


def latency_text(bus_key, figures, latency_run):
    if bus_key not in LATENCY:
        return UNMEASURED.get(bus_key, NO_BOUND)
    name, bound, meaning = LATENCY[bus_key]
    if figures is None:
        return f"Latency, {meaning}: not measured with this database (bound {bound} cycles)"
    return f"Latency, {meaning}: {figures[name]} cycles in netlist simulation of {latency_run}, bound {bound}"


def wrap(text, width):
    lines = []
    for paragraph in text.split("\n"):
        lines.append("")
        for word in paragraph.split():
            if lines[-1] and len(lines[-1]) + 1 + len(word) > width:
                lines.append(word)
            else:
                lines[-1] = f"{lines[-1]} {word}".strip()
    return lines


def grid_table(body, closing):
    columns = range(len(HEADER))
    widths = []
    for index in columns:
        cells = [row[index] for row in body]
        natural = max(len(line) for cell in cells for line in cell.split("\n"))
        longest_word = max(len(word) for cell in cells + [HEADER[index]] for word in cell.split() or [""])
        width = max(min(natural, COLUMN_LIMIT), longest_word)
        while len(wrap(HEADER[index], width)) > HEADER_LINES:
            width += 1
        widths.append(width)
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"

    def text_rows(cells):
        wrapped = [wrap(cell, width) for cell, width in zip(cells, widths)]
        height = max(len(lines) for lines in wrapped)
        return ["| " + " | ".join((lines[line] if line < len(lines) else "").ljust(width)
                                  for lines, width in zip(wrapped, widths)) + " |" for line in range(height)]

    lines = [rule] + text_rows(HEADER) + [rule.replace("-", "=")]
    for row in body:
        lines += text_rows(row) + [rule]
    if closing:
        inner = len(rule) - 4
        lines += ["| " + text.ljust(inner) + " |" for text in wrap(closing, inner)] + [rule]
    return "\n".join(lines)


# ---------------------------------------------------------------- report

failure = None
try:
    figures = read_latency(arguments.latency) if arguments.latency else None
    results = []
    for bus_key, title, stations, chains in BUSES:
        order, rows = measure(title, stations, chains)
        results.append((bus_key, title, order, rows))
except (BusError, OSError) as error:
    failure = str(error)
if failure:
    print(f"BUS-PLAN FAIL {failure}")
    sys.exit(1)

if arguments.output.endswith(".csv"):
    with open(arguments.output, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["Bus"] + HEADER)
        for bus_key, title, order, rows in results:
            for cells in table_rows(order, rows, arguments.run):
                writer.writerow([title] + [cell.replace("\n", ", ") for cell in cells])
            writer.writerow([title, "", latency_text(bus_key, figures, arguments.run)])
else:
    with open(arguments.output, "w") as output:
        output.write(f"..  Tables written by scripts/bus_plan.py from {os.path.basename(arguments.database)} of {arguments.run}\n\n")
        for bus_key, title, order, rows in results:
            output.write(f"..  table {bus_key}\n\n")
            output.write(grid_table(table_rows(order, rows, arguments.run), latency_text(bus_key, figures, arguments.run)))
            output.write("\n\n")

for bus_key, title, order, rows in results:
    for key in order:
        row = rows[key]
        if "absent" in row:
            print(f"STATION {bus_key} {key} absent")
            continue
        name, count, x_range, y_range = row["station"]
        print(f"STATION {bus_key} {key} {name} count {count} x {x_range} y {y_range}")
        if "origin" in row:
            print(f"HOP {bus_key} {row['origin']} to {key} bits {row['bits']} loads_per_bit {row['loads']:.2f}"
                  f" length_um {row['length'] / dbu:.1f} wire_per_bit_um {row['wire'][0] / dbu:.1f} max {row['wire'][1] / dbu:.1f}"
                  f" layers {layer_shares(row['layers'])} repeaters_per_bit {row['repeaters'][0]:.2f} max {row['repeaters'][1]}"
                  f" hold_per_bit {row['holds']:.2f}"
                  f" gap_um {row['gaps'][0] / dbu:.1f} max {row['gaps'][1] / dbu:.1f}")
    print(f"LATENCY {bus_key} {latency_text(bus_key, figures, arguments.run)}")
print(f"BUS-PLAN PASS {len(results)} buses from {arguments.database}")
