#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_power.py
# Disarmed and armed standard-cell power from workload activity
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim

RATIO_LIMIT_PCT = 15.0
ANNOTATED_LIMIT_PCT = 95.0
IDLE_SYMBOLS_WANTED = 3.0
WINDOWS = {"idle": ("idle_start_ns", "idle_end_ns"), "load": ("load_start_ns", "load_end_ns")}
TRACE_SCOPE = "measure_harness/bench/dut"
SDC = os.path.join(netlist_sim.ROOT, "constraints", "func.sdc")
WORKLOAD_SETUP = os.path.join(netlist_sim.ROOT, "tests", "cases", "workload_setup.hex")
BENCH_PACKAGE = os.path.join(netlist_sim.ROOT, "tb", "evm_tb_pkg.sv")


# ---------------------------------------------------------------- clock and symbol time

def clock_period_ns():
    text = open(SDC).read()
    units = re.search(r"^set_units\b.*-time\s+(\w+)", text, re.M)
    period = re.search(r"^create_clock\s+-name\s+clk\s+-period\s+([\d.]+)", text, re.M)
    if not units or not period or units.group(1) not in ("ps", "ns"):
        raise netlist_sim.MeasureError("no clk period with time units in %s" % SDC)
    return float(period.group(1)) / (1000.0 if units.group(1) == "ps" else 1.0)


def workload_resource_blocks():
    """RB count of every symbol of the armed workload, as the testbench reads it."""
    words = []
    for line in open(WORKLOAD_SETUP):
        line = line.split("//")[0].strip()
        if line and not line.startswith("@"):
            words += [int(word, 16) for word in line.split()]
    if len(words) < 6 or len(words) < 6 + words[3]:
        raise netlist_sim.MeasureError("workload setup %s is too short" % WORKLOAD_SETUP)
    return [words[6 + index] & 0xFFFF for index in range(words[3])]


def subcarriers_per_rb():
    match = re.search(r"localparam\s+int\s+SUBCARRIERS_PER_RB\s*=\s*(\d+)\s*;", open(BENCH_PACKAGE).read())
    if not match:
        raise netlist_sim.MeasureError("SUBCARRIERS_PER_RB not found in %s" % BENCH_PACKAGE)
    return int(match.group(1))


# ---------------------------------------------------------------- power analysis

def power_script(netlist, trace, report, corner, spef):
    libraries = netlist_sim.liberty_files(corner)
    if not libraries:
        raise netlist_sim.MeasureError("no %s standard-cell Liberty found" % corner)
    sram = os.path.join(netlist_sim.PLATFORM, "lib", "NLDM", "fakeram_256x64.lib")
    lines = ["read_liberty %s" % path for path in libraries + [sram]]
    lines += ["read_verilog %s" % os.path.abspath(netlist),
              "link_design mottramite_evm",
              "read_sdc %s" % SDC]
    if spef:
        lines += ["",
                  "# Routed netlist with its clock tree and extracted parasitics",
                  "set_propagated_clock [all_clocks]",
                  "read_spef %s" % os.path.abspath(spef),
                  "",
                  "# Drivers left without parasitics, each with its load count",
                  "with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }",
                  "set section none",
                  "foreach line [split $annotation \"\\n\"] {",
                  "  set name [string trim $line]",
                  "  if {[regexp {^Found (\\d+) (partially )?unannotated drivers} $name all count partial]} {",
                  "    set section [expr {$partial == \"\" ? \"unannotated\" : \"partial\"}]",
                  "    puts \"PARASITICS $section drivers $count\"",
                  "    continue",
                  "  }",
                  "  if {$name == \"\"} continue",
                  "  set pin [get_pins -quiet $name]",
                  "  if {$pin != \"\"} {",
                  "    set net [get_nets -quiet -of_objects $pin]",
                  "  } else {",
                  "    set net [get_nets -quiet $name]",
                  "  }",
                  "  if {$net == \"\"} {",
                  "    set loads unknown",
                  "  } elseif {$net == \"NULL\"} {",
                  "    set loads 0",
                  "  } else {",
                  "    set loads [llength [get_pins -quiet -of_objects $net -filter \"direction == input\"]]",
                  "    incr loads [llength [get_ports -quiet -of_objects $net -filter \"direction == output\"]]",
                  "  }",
                  "  puts \"PARASITICS $section driver $name loads $loads\"",
                  "}"]
    lines += ["",
              "puts \"MACROS fakeram_256x64 [llength [get_cells -quiet -filter {ref_name == fakeram_256x64}]]\"",
              "read_vcd -scope %s %s" % (TRACE_SCOPE, trace),
              "report_activity_annotation",
              "report_power -digits 6 > %s" % report,
              "exit"]
    return "\n".join(lines) + "\n"


def parasitic_summary(text, log):
    counts = dict((section, int(count)) for section, count in
                  re.findall(r"^PARASITICS (unannotated|partial) drivers (\d+)$", text, re.M))
    if "unannotated" not in counts:
        raise netlist_sim.MeasureError("no parasitic annotation summary in %s" % log)
    drivers = re.findall(r"^PARASITICS (unannotated|partial) driver (\S+) loads (\d+|unknown)$", text, re.M)
    listed = len([1 for section, _, _ in drivers if section == "unannotated"])
    if listed != counts["unannotated"]:
        raise netlist_sim.MeasureError("parasitic annotation lists %d of %d unannotated drivers in %s" %
                                       (listed, counts["unannotated"], log))
    # A driver that the netlist cannot name again counts as loaded
    loaded = [name for section, name, loads in drivers
              if section == "unannotated" and (loads == "unknown" or int(loads) > 0)]
    return {"unannotated": counts["unannotated"], "partial": counts.get("partial", 0), "loaded": loaded}


def analyse(netlist, trace, folder, name, corner, spef):
    tag = "%s_%s" % (name, corner.lower())
    script = os.path.join(folder, "%s_power.tcl" % tag)
    report = os.path.join(folder, "%s_power.rpt" % tag)
    log = os.path.join(folder, "%s_power.log" % tag)
    with open(script, "w") as handle:
        handle.write(power_script(netlist, trace, report, corner, spef))
    if os.path.exists(report):
        os.remove(report)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    except FileNotFoundError:
        raise netlist_sim.MeasureError("sta not found")
    text = open(log).read()
    if result.returncode != 0 or re.search(r"^Error", text, re.M) or not os.path.exists(report):
        raise netlist_sim.MeasureError("report_power failed for the %s window at %s, see %s" % (name, corner, log))

    # Annotated share of the pins that activity can be given to
    block = re.search(r"^Annotated \d+ pin activities\.\n((?:\w+[ \t]+\d+[ \t]*\n)+)", text, re.M)
    if not block:
        raise netlist_sim.MeasureError("no activity annotation summary in %s" % log)
    counts = dict((source, int(count)) for source, count in re.findall(r"^(\w+)[ \t]+(\d+)", block.group(1), re.M))
    if "unannotated" not in counts or "vcd" not in counts:
        raise netlist_sim.MeasureError("no activity annotation summary in %s" % log)
    total_pins = sum(counts.values())
    share = 100.0 * counts["vcd"] / total_pins if total_pins else 0.0

    macros = re.search(r"^MACROS fakeram_256x64 (\d+)$", text, re.M)
    if not macros:
        raise netlist_sim.MeasureError("no macro count in %s" % log)
    parasitics = parasitic_summary(text, log) if spef else None

    groups = {}
    for line in open(report):
        fields = line.split()
        if len(fields) >= 6 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[fields[0]] = float(fields[4])
    if "Total" not in groups or "Macro" not in groups:
        raise netlist_sim.MeasureError("report_power groups missing in %s" % report)
    cells_w = groups["Total"] - groups["Macro"]
    return {"power_mw": cells_w * 1000.0, "share": share, "pins": total_pins, "groups": groups,
            "macros": int(macros.group(1)), "parasitics": parasitics}


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser(description="Idle to full-load standard-cell power ratio")
    parser.add_argument("netlist", nargs="?", default=netlist_sim.default_netlist())
    parser.add_argument("--build", default="build/measure/sim", help="simulation build folder")
    parser.add_argument("--out", default="build/measure/power")
    parser.add_argument("--spef", default=None, help="extracted parasitics of the netlist")
    parser.add_argument("--corner", action="append", default=[], choices=["SS"],
                        help="further Liberty corner reported beside TT")
    parser.add_argument("--idle-plusargs", default=None,
                        help="file of extra plusargs for the disarmed window's run")
    parser.add_argument("--timeout", type=int, default=1800, help="simulation time-out in seconds")
    arguments = parser.parse_args()

    root = netlist_sim.ROOT
    folder = os.path.join(root, arguments.out)
    os.makedirs(folder, exist_ok=True)
    corners = ["TT"] + list(dict.fromkeys(arguments.corner))
    extra = []
    if arguments.idle_plusargs:
        for line in open(arguments.idle_plusargs):
            if not line.startswith("#"):
                extra += line.split()
    start = time.time()
    try:
        print("netlist %s" % arguments.netlist)
        if arguments.spef:
            if not os.path.exists(arguments.spef):
                raise netlist_sim.MeasureError("parasitics %s not found" % arguments.spef)
            print("parasitics %s, clocks propagated" % arguments.spef)
        else:
            print("parasitics none, pin loads only")
        period_ns = clock_period_ns()
        blocks = workload_resource_blocks()
        per_rb = subcarriers_per_rb()
        binary = netlist_sim.build(arguments.netlist, os.path.join(root, arguments.build))
        built = time.time()

        # Whole run first, for the windows and the bench's own verdict
        code, lines = netlist_sim.run(binary, [], os.path.join(folder, "workload.log"), arguments.timeout)
        if code != 0 or not netlist_sim.bench_passed(lines):
            raise netlist_sim.MeasureError("workload run did not pass on the netlist, see %s/workload.log" % folder)
        figures = netlist_sim.figures(lines)
        windows = {}
        for name, (begin, end) in WINDOWS.items():
            if begin not in figures or end not in figures:
                raise netlist_sim.MeasureError("the workload run printed no %s window" % name)
            windows[name] = (figures[begin], figures[end])
        if "subcarrier_cycles" not in figures:
            raise netlist_sim.MeasureError("the workload run printed no subcarrier_cycles")
        simulated = time.time()

        # Windows against the workload's symbol time
        print("clk period %.3f ns" % period_ns)
        for name, (begin, end) in windows.items():
            print("%s window %.0f to %.0f ns, %.0f ns, %.0f cycles" %
                  (name, begin, end, end - begin, (end - begin) / period_ns))
        symbol_cycles = max(blocks) * per_rb * figures["subcarrier_cycles"]
        idle_symbols = (windows["idle"][1] - windows["idle"][0]) / period_ns / symbol_cycles
        load_symbols = (windows["load"][1] - windows["load"][0]) / period_ns / symbol_cycles
        print("workload symbol %d RBs x %d subcarriers x %g cycles = %.0f cycles (%.0f ns), %d symbols" %
              (max(blocks), per_rb, figures["subcarrier_cycles"], symbol_cycles, symbol_cycles * period_ns,
               len(blocks)))
        print("idle window spans %.2f symbol times, load window %.2f" % (idle_symbols, load_symbols))
        if idle_symbols < IDLE_SYMBOLS_WANTED:
            print("WEAKNESS idle window spans only %.2f symbol times of the workload, fewer than %.0f" %
                  (idle_symbols, IDLE_SYMBOLS_WANTED))

        # One traced run per window, both at once
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            for name, (begin, end) in windows.items():
                trace = os.path.join(folder, "%s.vcd" % name)
                plusargs = ["+trace_file=%s" % trace, "+trace_from_ns=%.3f" % begin, "+trace_to_ns=%.3f" % end]
                if name == "idle":
                    plusargs += extra
                log = os.path.join(folder, "%s_trace.log" % name)
                jobs[name] = pool.submit(netlist_sim.run, binary, plusargs, log, arguments.timeout)
            for name, job in jobs.items():
                code, lines = job.result()
                if not any(line.startswith("TRACE to") for line in lines):
                    raise netlist_sim.MeasureError("the %s window's traced run did not reach its end" % name)
        traced = time.time()

        # Two analyses at a time, two threads each
        analyses = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            for corner in corners:
                for name in windows:
                    trace = os.path.join(folder, "%s.vcd" % name)
                    analyses[(corner, name)] = pool.submit(analyse, arguments.netlist, trace, folder, name,
                                                           corner, arguments.spef)
            results = dict((key, job.result()) for key, job in analyses.items())
        analysed = time.time()
    except (netlist_sim.MeasureError, subprocess.TimeoutExpired) as error:
        print("ERROR " + str(error))
        sys.exit(1)

    print("build %.0f s, workload run %.0f s, traced runs %.0f s, power %.0f s" %
          (built - start, simulated - built, traced - simulated, analysed - traced))
    failed = False

    # Parasitics and activity coverage
    if arguments.spef:
        parasitics = results[("TT", "idle")]["parasitics"]
        print("parasitics: %d drivers without parasitics, %d of them with loads, %d partially annotated" %
              (parasitics["unannotated"], len(parasitics["loaded"]), parasitics["partial"]))
        if parasitics["loaded"]:
            print("ERROR %d loaded drivers have no parasitics, first %s" %
                  (len(parasitics["loaded"]), parasitics["loaded"][0]))
            failed = True
        if parasitics["partial"]:
            print("ERROR %d drivers have parasitics that miss some of their loads" % parasitics["partial"])
            failed = True
    for (corner, name), result in results.items():
        if corner == "TT":
            print("%s window: %.1f%% of %d pins annotated from the trace" % (name, result["share"], result["pins"]))
        if result["share"] < ANNOTATED_LIMIT_PCT:
            print("ERROR %s window at %s: only %.1f%% of pins annotated, below %.0f%%" %
                  (name, corner, result["share"], ANNOTATED_LIMIT_PCT))
            failed = True

    # Power by corner, standard cells only
    ratios = {}
    for corner in corners:
        for name in windows:
            result = results[(corner, name)]
            groups = result["groups"]
            print("%s %s window: standard cells %.4f mW (sequential %.4f, combinational %.4f, clock %.4f), "
                  "macros %.4f mW left out" %
                  (corner, name, result["power_mw"], groups["Sequential"] * 1e3, groups["Combinational"] * 1e3,
                   groups["Clock"] * 1e3, groups["Macro"] * 1e3))
        idle_mw = results[(corner, "idle")]["power_mw"]
        load_mw = results[(corner, "load")]["power_mw"]
        ratios[corner] = 100.0 * idle_mw / load_mw if load_mw > 0 else float("inf")
        suffix = "" if corner == "TT" else "_" + corner.lower()
        print("FIGURE idle_power%s_mw %.4f" % (suffix, idle_mw))
        print("FIGURE load_power%s_mw %.4f" % (suffix, load_mw))
        print("FIGURE idle_power_ratio%s_pct %.2f" % (suffix, ratios[corner]))
    print("macro power excluded: %d fakeram_256x64 instances, from their typical-only Liberty" %
          results[("TT", "idle")]["macros"])

    # The bound holds at TT, other corners are reported beside it
    if ratios["TT"] > RATIO_LIMIT_PCT:
        print("ERROR idle power is %.2f%% of full load, above %.0f%%" % (ratios["TT"], RATIO_LIMIT_PCT))
        failed = True
    print("IDLE POWER %s" % ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
