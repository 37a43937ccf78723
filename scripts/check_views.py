# ----------------------------------------------------------------------------
# check_views.py
# Hand-off views against the final database
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import filecmp
import fnmatch
import gzip
import os
import re
import subprocess
import sys

import odb

# The Liberty figures must lie this close to the project's own STA of the
# final database at the same corner. The clock-to-output tables are read
# between their load points, which alone costs up to 1 ps.
TOLERANCE_PS = 2.0
CORNER_LIBS = {"SS": "SLOW_LIBS", "TT": "TYPICAL_LIBS", "FF": "FAST_LIBS"}
MODES = ["func", "shift"]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SESSION_SECONDS = 3600

parser = argparse.ArgumentParser()
parser.add_argument("build", help="folder of final.odb, final.spef, final.v and final.lef")
parser.add_argument("--lef", help="abstract to check in place of the build's final.lef")
parser.add_argument("--views", help="folder of the Liberty, SPEF and SDC views in place of the build's views/")
parser.add_argument("--corners", nargs="+", choices=list(CORNER_LIBS), default=list(CORNER_LIBS))
parser.add_argument("--work", help="folder for the session scripts and logs")
args = parser.parse_args()

failures = 0


def report(item, passed, detail):
    global failures
    print(f"VIEWS {'PASS' if passed else 'FAIL'} {item} {detail}", flush=True)
    failures += not passed


# openroad -python turns every SystemExit into status 1, so a pass ends the
# script without one.
def finish():
    print(f"VIEWS {'FAIL' if failures else 'PASS'} {failures} failed items, tolerance {TOLERANCE_PS} ps", flush=True)
    if failures:
        sys.exit(1)


# ---------------------------------------------------------------- settings and files

settings = ["DESIGN", "PLATFORM_DIR", "TECH_LEF", "CELL_LEFS", "MACRO_LEFS", "MACRO_LIBS", "SIGNOFF_SDCS",
            "PHYSICAL_CELLS"] + [CORNER_LIBS[corner] for corner in args.corners]
unset = [name for name in settings if not os.environ.get(name)]
if unset:
    report("settings", False, f"{' '.join(unset)} not set; run through make")
    finish()
env = os.environ
design = env["DESIGN"]
build = args.build
views = args.views or f"{build}/views"
work = args.work or f"{build}/views_check"
threads = max(1, int(env.get("THREADS", "4")))
sources = {mode: next((path for path in env["SIGNOFF_SDCS"].split() if path.endswith(f"/{mode}.sdc")), "")
           for mode in MODES}

files = {
    "database": f"{build}/final.odb",
    "parasitics": f"{build}/final.spef",
    "netlist": f"{build}/final.v",
    "abstract": args.lef or f"{build}/final.lef",
    "layout": f"{build}/final.gds",
}
for corner in args.corners:
    files[f"{corner}_liberty"] = f"{views}/{design}_{corner}.lib"
    files[f"{corner}_parasitics"] = f"{views}/{design}_{corner}.spef"
for mode in MODES:
    files[f"{mode}_constraints"] = f"{views}/{design}_{mode}.sdc"
    files[f"{mode}_source"] = sources[mode]
missing = [f"{name} {path or '(none)'}" for name, path in files.items() if not path or not os.path.isfile(path)]
report("files", not missing, f"missing: {', '.join(missing)}" if missing else f"{len(files)} files present")
if missing:
    finish()
os.makedirs(work, exist_ok=True)


def nanometres(value, dbu):
    return round(value * 1000 / dbu)


def micron_text(value):
    return f"{value / 1000:.3f}"


# ---------------------------------------------------------------- layout and abstract

layout_db = odb.dbDatabase.create()
odb.read_db(layout_db, files["database"])
block = layout_db.getChip().getBlock()
layout_dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_size = (nanometres(die.dx(), layout_dbu), nanometres(die.dy(), layout_dbu))

abstract_db = odb.dbDatabase.create()
odb.read_lef(abstract_db, env["TECH_LEF"])
odb.read_lef(abstract_db, files["abstract"])
master = abstract_db.findMaster(design)
abstract_dbu = abstract_db.getTech().getDbUnitsPerMicron()


def sides(boxes, size):
    found = set()
    for _, x0, y0, x1, y1 in boxes:
        if x0 == 0:
            found.add("west")
        if x1 == size[0]:
            found.add("east")
        if y0 == 0:
            found.add("south")
        if y1 == size[1]:
            found.add("north")
    return found or {"inside"}


layout_pins = {}
for bterm in block.getBTerms():
    boxes = [(box.getTechLayer().getName(),
              nanometres(box.xMin() - die.xMin(), layout_dbu), nanometres(box.yMin() - die.yMin(), layout_dbu),
              nanometres(box.xMax() - die.xMin(), layout_dbu), nanometres(box.yMax() - die.yMin(), layout_dbu))
             for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    layout_pins[bterm.getName()] = (bterm.getIoType(), sorted(boxes))

abstract_text = open(files["abstract"]).read()
text_pins = len(re.findall(r"^\s*PIN\s", abstract_text, re.M))
text_rects = len(re.findall(r"^\s*RECT\s", abstract_text, re.M))
if master is None:
    report("lef_read", False, f"{files['abstract']} holds no macro {design}")
    for item in ["size", "pin_names", "pin_directions", "pin_sides", "pin_layers", "pin_positions"] \
            + [f"obstruction_{layer}" for layer in SIGNAL_LAYERS]:
        report(f"lef_{item}", False, "not checked, the abstract was not read")
else:
    abstract_size = (nanometres(master.getWidth(), abstract_dbu), nanometres(master.getHeight(), abstract_dbu))
    origin = master.getOrigin()
    abstract_pins = {}
    for mterm in master.getMTerms():
        boxes = [(box.getTechLayer().getName(),
                  nanometres(box.xMin() - origin[0], abstract_dbu), nanometres(box.yMin() - origin[1], abstract_dbu),
                  nanometres(box.xMax() - origin[0], abstract_dbu), nanometres(box.yMax() - origin[1], abstract_dbu))
                 for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        abstract_pins[mterm.getName()] = (mterm.getIoType(), sorted(boxes))
    obstructions = [box for box in master.getObstructions()]
    read_rects = sum(len(boxes) for _, boxes in abstract_pins.values()) + len(obstructions)
    report("lef_read", len(abstract_pins) == text_pins and read_rects == text_rects,
           f"{len(abstract_pins)} of {text_pins} PIN and {read_rects} of {text_rects} RECT statements read")
    report("lef_size", abstract_size == die_size,
           f"abstract {micron_text(abstract_size[0])} x {micron_text(abstract_size[1])} um, "
           f"die {micron_text(die_size[0])} x {micron_text(die_size[1])} um")

    # ---------------------------------------------------------------- pins

    only_layout = sorted(set(layout_pins) - set(abstract_pins))
    only_abstract = sorted(set(abstract_pins) - set(layout_pins))
    report("lef_pin_names", not only_layout and not only_abstract,
           f"{len(abstract_pins)} pins in the abstract, {len(layout_pins)} in the layout"
           + (f", only in the layout: {' '.join(only_layout[:6])}" if only_layout else "")
           + (f", only in the abstract: {' '.join(only_abstract[:6])}" if only_abstract else ""))

    common = sorted(set(layout_pins) & set(abstract_pins))

    def compare(item, describe):
        differing = [name for name in common
                     if describe(layout_pins[name], die_size) != describe(abstract_pins[name], abstract_size)]
        details = [f"{name} {describe(abstract_pins[name], abstract_size)} in the abstract, "
                   f"{describe(layout_pins[name], die_size)} in the layout" for name in differing[:4]]
        report(item, not differing,
               f"{len(differing)} of {len(common)} pins differ: " + "; ".join(details) if differing
               else f"{len(common)} pins equal")

    compare("lef_pin_directions", lambda pin, size: pin[0])
    compare("lef_pin_sides", lambda pin, size: " ".join(sorted(sides(pin[1], size))))
    compare("lef_pin_layers", lambda pin, size: " ".join(sorted({box[0] for box in pin[1]})))
    compare("lef_pin_positions", lambda pin, size: " ".join(
        f"({micron_text(x0)} {micron_text(y0)} {micron_text(x1)} {micron_text(y1)})" for _, x0, y0, x1, y1 in pin[1]))

    # ---------------------------------------------------------------- obstructions

    for layer in SIGNAL_LAYERS:
        rects = [(max(0, nanometres(box.xMin() - origin[0], abstract_dbu)),
                  max(0, nanometres(box.yMin() - origin[1], abstract_dbu)),
                  min(abstract_size[0], nanometres(box.xMax() - origin[0], abstract_dbu)),
                  min(abstract_size[1], nanometres(box.yMax() - origin[1], abstract_dbu)))
                 for box in obstructions if box.getTechLayer() and box.getTechLayer().getName() == layer]
        xs = sorted({0, abstract_size[0]} | {x for rect in rects for x in (rect[0], rect[2])})
        ys = sorted({0, abstract_size[1]} | {y for rect in rects for y in (rect[1], rect[3])})
        open_cells = [(x0, y0, x1, y1) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])
                      if x0 < x1 and y0 < y1
                      and not any(r[0] <= x0 and x1 <= r[2] and r[1] <= y0 and y1 <= r[3] for r in rects)]
        uncovered = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in open_cells) / 1e6
        if open_cells:
            bounds = (min(c[0] for c in open_cells), min(c[1] for c in open_cells),
                      max(c[2] for c in open_cells), max(c[3] for c in open_cells))
            where = " ".join(micron_text(value) for value in bounds)
            report(f"lef_obstruction_{layer}", False,
                   f"{len(rects)} rectangles leave {uncovered:.3f} um2 of the block open within ({where})")
        else:
            report(f"lef_obstruction_{layer}", True, f"{len(rects)} rectangles cover the block")

# ---------------------------------------------------------------- parasitics

for corner in args.corners:
    path = files[f"{corner}_parasitics"]
    linked = os.path.samefile(path, files["parasitics"])
    same = linked or filecmp.cmp(path, files["parasitics"], shallow=False)
    report(f"spef_{corner}", same, f"{path} is {'a link to' if linked else 'a copy of' if same else 'not'} "
           f"{files['parasitics']}, the single ASAP7 extraction")

# ---------------------------------------------------------------- tool sessions


def tcl_list(paths):
    return " ".join("{" + path + "}" for path in paths)


def run_session(name, command, script):
    path = f"{work}/{name}.tcl"
    log = f"{work}/{name}.log"
    with open(path, "w") as handle:
        handle.write(script + '\nputs "SESSION DONE"\n')
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command + [path], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return None, f"{name} session timed out after {SESSION_SECONDS} s, see {log}"
    except OSError as error:
        return None, f"{name} session did not start: {error}"
    text = open(log, errors="replace").read()
    if status != 0 or "SESSION DONE" not in text:
        errors = [line for line in text.splitlines() if re.search(r"error", line, re.I)]
        return None, f"{name} session stopped with status {status}: {(errors or ['no message'])[-1][:200]}, see {log}"
    return text, ""


openroad = ["openroad", "-exit", "-no_init", "-threads", "1"]
sta = ["sta", "-no_init", "-exit"]
suppressions = f"""
source {env['PLATFORM_DIR']}/liberty_suppressions.tcl
suppress_message STA 1111
"""

# The port timing of the final database, with the func constraints as
# sign-off reads them, and again without their derates, as the model is
# written. The driving cell is not counted, as in the model.
port_timing = suppressions + """
foreach lib $libraries {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
read_spef $parasitics

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc port_figures {label} {
  report_worst_slack -max
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach vertex [[sta::get_port_pin $port] vertices] {
      foreach rf {rise fall} {
        set paths [$vertex path_iterator $rf max]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\\S+ \\S+ [v^]max (\\S+) ([v^]) } [$path tag] -> clock mark]} {
            continue
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
          puts "OUTPUT $label $name $rf $clock $edge [ps $time]"
        }
        $paths finish
      }
    }
  }
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach side {max min} {
        set ends [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000 \\
                    -endpoint_path_count 1]
        foreach end $ends {
          set edge [$end target_clk_edge]
          if {[$end is_output_delay] || $edge eq "NULL"} {
            puts "THROUGH $label $name [get_full_name [get_property $end endpoint]]"
            continue
          }
          set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          set latency [$end target_clk_delay]
          if {$side eq "max"} {
            set figure [expr {$data - $latency + [$end margin]}]
          } else {
            set figure [expr {$latency - $data + [$end margin]}]
          }
          set clock_edge [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
          puts "CHECK $label $name $rf $side [get_name [$edge clock]] $clock_edge [ps $figure]"
        }
      }
    }
  }
}

foreach clock [all_clocks] {
  puts "CLOCK [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]"
}
foreach port [all_outputs] {
  puts "LOAD [get_full_name $port] [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]"
}
port_figures derated
unset_timing_derate
port_figures plain
"""

netlist_session = """
foreach lib $libraries {
  read_liberty $lib
}
sta::redirect_string_begin
read_verilog $netlist
link_design $design
set messages [sta::redirect_string_end]
foreach line [split $messages "\\n"] {
  if {[string trim $line] ne ""} {
    puts "LINK_MESSAGE $line"
  }
}
if {$listing} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set masters {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
      lappend masters [get_property [$pin instance] ref_name]
    }
    puts "PORT $name [get_property $port direction] [llength $masters] [join [lsort -unique $masters] ,]"
  }
  foreach cell [get_cells *] {
    set lib_cell [get_property $cell liberty_cell]
    puts "CELL [get_full_name $cell] [get_property $cell ref_name] [expr {$lib_cell ne {} && $lib_cell ne {NULL}}]"
  }
}
sta::redirect_string_begin
read_sdc $constraints
set messages [sta::redirect_string_end]
foreach line [split $messages "\\n"] {
  if {[string trim $line] ne ""} {
    puts "SDC_MESSAGE $line"
  }
}
write_sdc -no_timestamp $rewritten
"""

model_session = """
foreach lib $models {
  sta::redirect_string_begin
  read_liberty $lib
  set messages [sta::redirect_string_end]
  foreach line [split $messages "\\n"] {
    if {[string trim $line] ne ""} {
      puts "MODEL_MESSAGE [file tail $lib] $line"
    }
  }
}
foreach library [get_libs *] {
  puts "MODEL_LIBRARY [get_name $library] [llength [get_lib_cells [get_name $library]/*]]"
}
"""

netlist_libraries = env[CORNER_LIBS[args.corners[0]]].split() + env["MACRO_LIBS"].split()
sessions = {}
for corner in args.corners:
    sessions[f"timing_{corner}"] = (openroad, f"""
set libraries {{{tcl_list(env[CORNER_LIBS[corner]].split() + env['MACRO_LIBS'].split())}}}
set database {{{files['database']}}}
set parasitics {{{files['parasitics']}}}
set constraints {{{sources['func']}}}
""" + port_timing)
for mode in MODES:
    sessions[f"netlist_{mode}"] = (sta, f"""
set libraries {{{tcl_list(netlist_libraries)}}}
set netlist {{{files['netlist']}}}
set design {design}
set constraints {{{files[f'{mode}_constraints']}}}
set rewritten {{{work}/{mode}_rewritten.sdc}}
set listing {int(mode == MODES[0])}
""" + netlist_session)
sessions["models"] = (sta, f"set models {{{tcl_list(files[f'{corner}_liberty'] for corner in args.corners)}}}\n"
                      + model_session)

with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
    running = {name: pool.submit(run_session, name, command, script) for name, (command, script) in sessions.items()}
    results = {name: future.result() for name, future in running.items()}


def lines_of(text, tag):
    return [line.split()[1:] for line in text.splitlines() if line.startswith(tag + " ")]


# ---------------------------------------------------------------- netlist

netlist_text, problem = results[f"netlist_{MODES[0]}"]
ports = {}
unconnected = set()
tied = set()
cells = {}
if netlist_text is None:
    report("netlist_link", False, problem)
else:
    link_messages = [" ".join(fields) for fields in lines_of(netlist_text, "LINK_MESSAGE")]
    port_lines = lines_of(netlist_text, "PORT")
    ports = {fields[0]: fields[1] for fields in port_lines}
    unconnected = {fields[0] for fields in port_lines if fields[2] == "0"}
    tied = {fields[0] for fields in port_lines if fields[1] == "output" and len(fields) > 3
            and all(master.startswith("TIE") for master in fields[3].split(","))}
    cells = {fields[0]: (fields[1], fields[2] == "1") for fields in lines_of(netlist_text, "CELL")}
    lef_macros = set()
    for path in env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
        lef_macros |= set(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))
    unlinked = sorted({master for master, linked in cells.values() if not linked})
    no_lef = sorted({master for master, _ in cells.values()} - lef_macros)
    report("netlist_link", bool(cells) and not link_messages and not unlinked and not no_lef,
           f"{len(cells)} instances of {len({master for master, _ in cells.values()})} cells, "
           f"{len(link_messages)} link messages{': ' + link_messages[0] if link_messages else ''}, "
           f"{len(unlinked)} without Liberty cell{': ' + ' '.join(unlinked[:4]) if unlinked else ''}, "
           f"{len(no_lef)} without LEF macro{': ' + ' '.join(no_lef[:4]) if no_lef else ''}")

    physical = env["PHYSICAL_CELLS"].split()
    layout_cells = {inst.getName().replace("\\", ""): inst.getMaster().getName() for inst in block.getInsts()
                    if not any(fnmatch.fnmatchcase(inst.getMaster().getName(), pattern) for pattern in physical)}
    netlist_cells = {name.replace("\\", ""): master for name, (master, _) in cells.items()}
    other_cells = sorted(name for name in set(layout_cells) | set(netlist_cells)
                         if layout_cells.get(name) != netlist_cells.get(name))
    layout_ports = {bterm.getName(): bterm.getIoType().lower() for bterm in block.getBTerms()
                    if bterm.getSigType() not in ("POWER", "GROUND")}
    other_ports = sorted(name for name in set(layout_ports) | set(ports)
                         if layout_ports.get(name) != ports.get(name))
    report("netlist_layout", not other_cells and not other_ports,
           f"{len(netlist_cells)} instances and {len(ports)} ports against {len(layout_cells)} placed instances "
           f"and {len(layout_ports)} pins, {len(other_cells)} instances and {len(other_ports)} ports differ"
           + (f": {' '.join((other_cells + other_ports)[:4])}" if other_cells or other_ports else ""))

# ---------------------------------------------------------------- constraints


def normalised(path):
    return [line.rstrip() for line in open(path) if line.strip() and not line.startswith("#")]


for mode in MODES:
    text, problem = results[f"netlist_{mode}"]
    view = files[f"{mode}_constraints"]
    if text is None:
        report(f"sdc_{mode}_read", False, problem)
        continue
    messages = [line[len("SDC_MESSAGE "):] for line in text.splitlines() if line.startswith("SDC_MESSAGE ")]
    written = normalised(view)
    rewritten = normalised(f"{work}/{mode}_rewritten.sdc")
    lost = [line for line in written if line not in set(rewritten)]
    report(f"sdc_{mode}_read", bool(written) and not messages and not lost,
           f"{len(written)} lines read against the netlist, {len(messages)} messages"
           + (f" ({messages[0][:160]})" if messages else "")
           + f", {len(lost)} lines lost when written again" + (f" ({lost[0][:160]})" if lost else ""))

    source = open(sources[mode]).read()
    view_text = "\n".join(written)
    expected = []
    for name, period in re.findall(r"^create_clock -name (\S+) -period (\S+)", source, re.M):
        match = re.search(rf"^create_clock -name {re.escape(name)} -period (\S+)", view_text, re.M)
        expected.append((f"clock {name} {period}", bool(match) and abs(float(match.group(1)) - float(period)) < 0.01))
    uncertainties = re.findall(r"^set_clock_uncertainty -(setup|hold) +(\S+) \[get_clocks (\S+)\]", source, re.M)
    for kind, value, name in uncertainties:
        match = re.search(rf"^set_clock_uncertainty -{kind} (\S+) {re.escape(name)}$", view_text, re.M)
        found = bool(match) and abs(float(match.group(1)) - float(value)) < 0.01
        expected.append((f"{kind} uncertainty {name}", found))
    for value, name in re.findall(r"^set_case_analysis (\S+) \[get_ports (\S+)\]", source, re.M):
        expected.append((f"case {name}", f"set_case_analysis {value} [get_ports {{{name}}}]" in written))
    derates = len(re.findall(r"^set_timing_derate ", source, re.M))
    expected.append((f"{derates} derates", len(re.findall(r"^set_timing_derate ", view_text, re.M)) == derates))
    absent = [label for label, found in expected if not found]
    report(f"sdc_{mode}_content", not absent,
           f"{len(expected) - len(absent)} of {len(expected)} clocks, uncertainties, case values and derate groups "
           f"of {sources[mode]} in the view" + (f", absent: {', '.join(absent)}" if absent else ""))

# ---------------------------------------------------------------- Liberty reader

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"line {text.count(chr(10), 0, position) + 1}: unreadable {text[position]!r}")
        token = match.group()
        if not (token[0].isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, position))
        position = match.end()
    index = 0

    def peek():
        return tokens[index][0] if index < len(tokens) else None

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise ValueError("unexpected end of file")
        token, where = tokens[index]
        if expected is not None and token != expected:
            raise ValueError(f"line {text.count(chr(10), 0, where) + 1}: '{expected}' expected before '{token}'")
        index += 1
        return token

    def body(group):
        while peek() != "}":
            name = take()
            if peek() == ":":
                take()
                value = []
                while peek() != ";":
                    if peek() in (None, "{", "}", "(", ")", ":"):
                        take(";")
                    value.append(take())
                take(";")
                group.attributes[name] = " ".join(value).strip('"')
                continue
            take("(")
            names = []
            while peek() != ")":
                token = take()
                if token != ",":
                    names.append(token.strip('"'))
            take(")")
            if peek() == "{":
                take()
                child = Group(name, names)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                take(";")
                group.attributes[name] = names

    take("library")
    take("(")
    library = Group("library", [take()])
    take(")")
    take("{")
    body(library)
    take("}")
    if peek() is not None:
        raise ValueError(f"text after the library group: '{peek()}'")
    return library


def numbers(group, name):
    values = group.attributes.get(name)
    if not isinstance(values, list) or len(values) != 1:
        raise ValueError(f"{group.kind} has no one-dimensional {name}")
    return [float(value) for value in values[0].split(",")]


def interpolate(index, values, load):
    if len(values) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (load - x0) / (x1 - x0)


def nominal(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        head = handle.read(200000)
    return {name: float(value) for name, value in re.findall(r"(nom_\w+)\s*:\s*([-\d.]+)", head)}


# Each compared figure is (difference, key, Liberty, STA, derate share).
def outside_of(compared):
    return [entry for entry in compared if entry[0] > TOLERANCE_PS]


def within(compared):
    return f"{len(compared) - len(outside_of(compared))} of {len(compared)}"


def worst_of(compared):
    if not compared:
        return "none compared"
    worst = max(compared, key=lambda entry: entry[0])
    ocv = max(compared, key=lambda entry: entry[4])
    outside = "; ".join(f"{entry[1][0]} {entry[1][1]} {entry[2]:.2f} ps in the Liberty, {entry[3]:.2f} ps in the STA"
                        for entry in outside_of(compared)[:3])
    return (f"worst {worst[0]:.2f} ps at {worst[1][0]} {worst[1][1]}" + (f", outside: {outside}" if outside else "")
            + f"; the func derates add up to {ocv[4]:.2f} ps ({ocv[1][0]} {ocv[1][1]}), which the model leaves out")


# ---------------------------------------------------------------- Liberty views

models_text, problem = results["models"]
if models_text is None:
    report("lib_read", False, problem)
    models_text = ""
model_messages = lines_of(models_text, "MODEL_MESSAGE")
model_libraries = {fields[0]: int(fields[1]) for fields in lines_of(models_text, "MODEL_LIBRARY")}

for corner in args.corners:
    path = files[f"{corner}_liberty"]
    name = f"{design}_{corner}"
    try:
        library = parse_liberty(open(path).read())
        cell_groups = library.children("cell")
        if len(cell_groups) != 1 or cell_groups[0].names != [design]:
            raise ValueError(f"cells {[group.names for group in cell_groups]}, expected one {design}")
        pins = {}
        for group in cell_groups[0].groups:
            if group.kind == "pin":
                pins[group.names[0]] = (group, group.attributes.get("direction"))
            elif group.kind == "bus":
                for member in group.children("pin"):
                    direction = member.attributes.get("direction", group.attributes.get("direction"))
                    pins[member.names[0]] = (member, direction)
        arcs = {}
        outputs = {}
        for pin, (group, _) in pins.items():
            for timing in group.children("timing"):
                kind = timing.attributes.get("timing_type", "")
                related = timing.attributes.get("related_pin", "")
                check = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
                edge = re.fullmatch(r"(rising|falling)_edge", kind)
                if check:
                    clock_edge = "rise" if check.group(2) == "rising" else "fall"
                    for table in timing.groups:
                        rf = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(table.kind)
                        if rf:
                            arcs[(pin, rf, "max" if check.group(1) == "setup" else "min", related, clock_edge)] = \
                                numbers(table, "values")[0]
                elif edge:
                    clock_edge = "rise" if edge.group(1) == "rising" else "fall"
                    for table in timing.groups:
                        rf = {"cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                        if rf:
                            outputs[(pin, rf, related, clock_edge)] = (numbers(table, "index_1"),
                                                                       numbers(table, "values"))
                elif not kind.endswith("clock_tree_path"):
                    raise ValueError(f"pin {pin} has a {kind or 'combinational'} arc from {related}")
    except (OSError, ValueError, IndexError) as error:
        report(f"lib_{corner}_read", False, f"{path}: {error}")
        for item in ("conditions", "pins", "arcs", "setup", "hold", "clock_to_output"):
            report(f"lib_{corner}_{item}", False, "not checked, the Liberty was not read")
        continue
    messages = [" ".join(fields[1:]) for fields in model_messages if fields[0] == os.path.basename(path)]
    report(f"lib_{corner}_read", library.names == [name] and not messages and model_libraries.get(name) == 1,
           f"library {library.names[0]}, {len(pins)} pins, {len(arcs)} check and {len(outputs)} clock-to-output "
           f"tables parsed, OpenSTA read {model_libraries.get(name, 0)} cell"
           + (f", message: {messages[0][:160]}" if messages else ""))

    expected_conditions = nominal(env[CORNER_LIBS[corner]].split()[0])
    conditions = {key: float(library.attributes.get(key, "nan"))
                  for key in ("nom_process", "nom_voltage", "nom_temperature")}
    report(f"lib_{corner}_conditions",
           all(abs(conditions[key] - expected_conditions.get(key, float("nan"))) < 1e-6 for key in conditions),
           " ".join(f"{key} {conditions[key]:g}" for key in conditions)
           + f", cell libraries {' '.join(f'{key} {value:g}' for key, value in sorted(expected_conditions.items()))}")

    # ---------------------------------------------------------------- pins against the netlist

    lib_ports = {pin: direction for pin, (_, direction) in pins.items()}
    differing = sorted(pin for pin in set(lib_ports) | set(ports) if lib_ports.get(pin) != ports.get(pin))
    supplies = sorted(group.names[0] for group in cell_groups[0].children("pg_pin"))
    layout_supplies = sorted(bterm.getName() for bterm in block.getBTerms()
                             if bterm.getSigType() in ("POWER", "GROUND"))
    report(f"lib_{corner}_pins", bool(ports) and not differing and supplies == layout_supplies,
           f"{len(lib_ports)} pins against {len(ports)} netlist ports, {len(differing)} differ"
           + (": " + ", ".join(f"{pin} {lib_ports.get(pin, 'absent')} in the Liberty, "
                               f"{ports.get(pin, 'absent')} in the netlist" for pin in differing[:4])
              if differing else "")
           + f", supply pins {' '.join(supplies) or 'none'} against {' '.join(layout_supplies) or 'none'} "
             f"in the layout")

    # ---------------------------------------------------------------- arcs against the STA

    text, problem = results[f"timing_{corner}"]
    if text is None:
        for item in ("arcs", "setup", "hold", "clock_to_output"):
            report(f"lib_{corner}_{item}", False, problem)
        continue
    clock_ports = {fields[0]: fields[1] for fields in lines_of(text, "CLOCK")}
    loads = {fields[0]: float(fields[1]) for fields in lines_of(text, "LOAD")}
    figures = {"derated": {}, "plain": {}}
    for label, port, rf, side, clock, clock_edge, value in lines_of(text, "CHECK"):
        key = (port, rf, side, clock_ports.get(clock, clock), clock_edge)
        figures[label][key] = max(float(value), figures[label].get(key, float("-inf")))
    arrivals = {"derated": {}, "plain": {}}
    for label, port, rf, clock, clock_edge, value in lines_of(text, "OUTPUT"):
        key = (port, rf, clock_ports.get(clock, clock), clock_edge)
        arrivals[label][key] = max(float(value), arrivals[label].get(key, float("-inf")))
    through = sorted({fields[1] for fields in lines_of(text, "THROUGH")})

    sta_arcs = {(key[0], key[2], key[3], key[4]) for key in figures["plain"]} \
        | {(key[0], "output", key[2], key[3]) for key in arrivals["plain"]}
    lib_arcs = {(key[0], key[2], key[3], key[4]) for key in arcs} \
        | {(key[0], "output", key[2], key[3]) for key in outputs}
    absent = sorted(sta_arcs - lib_arcs)
    extra = sorted(lib_arcs - sta_arcs)
    delayed = set()
    for line in normalised(files["func_constraints"]):
        match = re.match(r"set_(input|output)_delay .*-clock \[get_clocks \{(\S+?)\}\].*\[get_ports \{(.+?)\}\]$",
                         line)
        if match:
            delayed.add((match.group(3), clock_ports.get(match.group(2), match.group(2))))
    idle = {port for port, _ in delayed if port in unconnected or port in tied}
    unclocked = sorted(f"{port} on {clock}" for port, clock in delayed if port not in idle
                       and not any(arc[0] == port and arc[2] == clock for arc in lib_arcs))
    not_clock = sorted(port for port in clock_ports.values()
                       if port not in pins or pins[port][0].attributes.get("clock") != "true")
    silent = sorted(port for port in lib_ports if not any(arc[0] == port for arc in lib_arcs)
                    and port not in clock_ports.values() and port not in idle)
    problems = [f"absent {' '.join(map(str, arc))}" for arc in absent[:3]] \
        + [f"extra {' '.join(map(str, arc))}" for arc in extra[:3]] \
        + [f"no arc for {entry}" for entry in unclocked[:3]] \
        + [f"clock port {port} not marked" for port in not_clock] \
        + [f"input to output paths from {' '.join(through[:3])}" for _ in through[:1]]
    report(f"lib_{corner}_arcs", not problems,
           f"{len(lib_arcs)} arcs against {len(sta_arcs)} in the STA, {len(delayed)} port budgets on a clock"
           + (": " + "; ".join(problems) if problems else
              f", no arcs on {' '.join(silent) or 'no other port'} and on {len(idle)} unconnected or tied ports"
              + (f" ({' '.join(sorted(idle)[:3])}{' ...' if len(idle) > 3 else ''})" if idle else "")))

    # ---------------------------------------------------------------- figures against the STA

    for side, item in (("max", "setup"), ("min", "hold")):
        compared = [(abs(value - figures["plain"][key]), key, value, figures["plain"][key],
                     figures["derated"].get(key, value) - value)
                    for key, value in arcs.items() if key[2] == side and key in figures["plain"]]
        report(f"lib_{corner}_{item}", bool(compared) and not outside_of(compared),
               f"{within(compared)} arcs within {TOLERANCE_PS} ps of the STA without derate, {worst_of(compared)}")

    compared = []
    for key, (index, values) in outputs.items():
        if key not in arrivals["plain"]:
            continue
        load = float(pins[key[0]][0].attributes.get("capacitance", "0")) + loads.get(key[0], 0.0)
        value = interpolate(index, values, load)
        compared.append((abs(value - arrivals["plain"][key]), key, value, arrivals["plain"][key],
                         arrivals["derated"].get(key, value) - value))
    report(f"lib_{corner}_clock_to_output", bool(compared) and not outside_of(compared),
           f"{within(compared)} tables within {TOLERANCE_PS} ps of the STA without derate at the pin capacitance "
           f"plus set_load, {worst_of(compared)}")

finish()
