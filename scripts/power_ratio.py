#!/usr/bin/env python3
# =============================================================================
# power_ratio.py : idle and quarter-load power against the workload
# =============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_graph as ng  # noqa: E402

ROOT = ng.ROOT
# The flow variant judged: base, or eco after the repair round
RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "jauja_bc" / os.environ.get("FLOW_VARIANT", "base")
LIMITS = {"idle": 15.0, "quarter": 40.0}
RUNS = ("workload", "idle", "quarter")
LIMIT_TEXT = "idle <= 15%, quarter <= 40% of workload"
try:
    CORNER, CORNER_TEXT = ng.power_corner()
except (ng.Missing, OSError, ValueError) as error:
    print(f"CHECK power_ratio no power corner: {error} (limit {LIMIT_TEXT}) FAIL")
    sys.exit(1)
ANNOTATED_PCT = 95.0


def fail(reason):
    print(f"CHECK power_ratio {reason} (limit {LIMIT_TEXT}) FAIL")
    sys.exit(1)


def run(command, log, seconds, cwd=ROOT):
    if not shutil.which(command[0]):
        fail(f"{command[0]} is not installed")
    try:
        done = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} timed out after {seconds} s; see {log}")
    Path(log).write_text(done.stdout)
    return done.returncode, done.stdout


parser = argparse.ArgumentParser()
parser.add_argument("design", nargs="?",
                    help="6_final.odb for the signoff runs; a placed .odb or a Verilog netlist for an estimate")
parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "power_ratio"))
args = parser.parse_args()
out = Path(args.out).absolute()
out.mkdir(parents=True, exist_ok=True)

if args.design:
    design = Path(args.design).absolute()
else:
    stages = ("6_final.odb", "3_place.odb", "3_5_place_dp.odb", "3_4_place_resized.odb", "3_3_place_gp.odb",
              "1_2_yosys.v")
    design = next((RESULTS / name for name in stages if (RESULTS / name).is_file()), None)
    if design is None:
        fail(f"no design given and no final, placed or synthesized netlist under {RESULTS}")
if not design.is_file():
    fail(f"missing {design}")
label = str(design.relative_to(ROOT) if design.is_relative_to(ROOT) else design)


# =============================================================================
# Final database: three power checks of signoff
# =============================================================================

# Each run gets a copy of the sign-off configuration whose [power] table
# names its bench run and the window that the bench prints.
def signoff_power(test):
    folder = out / test
    folder.mkdir(parents=True, exist_ok=True)
    config = (ROOT / "signoff" / "jauja_bc.toml").read_text()
    run_keys = f'workload = "test={test}"\nfrom_ns  = "power_from_ns"\nto_ns    = "power_to_ns"\n'
    table = re.search(r"(?ms)^\[power\]\n(.*?)(?=^\[|\Z)", config)
    if table:
        kept = re.sub(r"(?m)^(workload|from_ns|to_ns)\s*=.*\n", "", table[1])
        config = config[:table.start()] + "[power]\n" + run_keys + kept + config[table.end():]
    else:
        config += "\n[power]\n" + run_keys
    config = re.sub(r'(?m)^(\s*odb\s*=\s*)"[^"]*"', f'\\1"{design}"', config)
    path = folder / "jauja_bc.toml"
    path.write_text(config)
    report = folder / "signoff" / "report.json"
    report.unlink(missing_ok=True)
    run(["signoff", "run", str(path), "--only", "power", "--out", str(folder / "signoff"), "-j", "4"],
        folder / "signoff.log", 4 * 3600)
    if not report.is_file():
        fail(f"signoff wrote no report for {test}; see {folder / 'signoff.log'}")
    check = json.loads(report.read_text())["checks"].get("power", {})
    if check.get("status") != "pass":
        texts = [item["text"] for item in check.get("items", []) if item.get("status") != "pass"]
        fail(f"signoff's power check did not pass on {test}: {texts[0] if texts else check.get('status')}")
    table = folder / "signoff" / "power" / "instances.tsv"
    if not table.is_file():
        fail(f"signoff left no {table}")
    lines = table.read_text().splitlines()
    header = lines[0].lower().split("\t") if lines else []
    leakage_column = next((index for index, name in enumerate(header) if name.startswith("leakage")), None)
    if leakage_column is None or len(header) != 6:
        fail(f"{table} has no six columns with a leakage column: {lines[0] if lines else 'empty'}")
    rows = [line.split("\t") for line in lines[1:]]
    cells = [row for row in rows if len(row) == 6 and not row[1].startswith("fakeram")]
    if not cells:
        fail(f"no standard cells in {table}")
    window = next((note for note in check.get("notes", []) if "activity is counted" in note), "whole run")
    leakage = sum(float(row[leakage_column]) for row in cells) * 1e3
    return sum(float(row[5]) for row in cells) * 1e3, leakage, window


# =============================================================================
# Placed database or netlist: own gate-level runs and OpenSTA
# =============================================================================

def window_of(log):
    text = log.read_text()
    found = dict(re.findall(r"^FIGURE (power_from_ns|power_to_ns) (\S+)$", text, re.M))
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL$", text, re.M):
        fail(f"the bench does not pass on the netlist; see {log}")
    if len(found) != 2:
        fail(f"the bench printed no power window; see {log}")
    return float(found["power_from_ns"]), float(found["power_to_ns"])


def verilate(folder, sources, top, extra):
    folder.mkdir(parents=True, exist_ok=True)
    program = folder / "sim"
    program.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "-j", "4", "--output-groups", "4", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "-Mdir", str(folder), "-o", "sim", *extra,
               *(["--top-module", top] if top else []), *map(str, sources)]
    code, _ = run(command, folder / "build.log", 3 * 3600)
    if code != 0 or not program.is_file():
        fail(f"Verilator could not build {folder.name}; see {folder / 'build.log'}")
    return program


def corner_libs():
    """Liberty of every flavour at the power check's corner, the flow's dates first."""
    folder = ng.KIT / "lib" / "NLDM"
    found = []
    for name in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "OA", "INVBUF", "SIMPLE", "SEQ"):
            libs = sorted(folder.glob(f"asap7sc7p5t_{group}_{name}_{CORNER}_nldm_*.lib*"))
            if not libs:
                fail(f"the kit's {CORNER} {name} Liberty file of {group} is not under {folder}")
            found.append(libs[0])
    macros = sorted(folder.glob("fakeram_256x*.lib"))
    if len(macros) != 2:
        fail(f"the fakeram Liberty files are not under {folder}")
    return found, macros


def liberty_models(netlist, libs, folder):
    """The netlist's combinational cells as Yosys reads their Liberty functions."""
    own = (ROOT / "scripts" / "cell_models.v").read_text()
    defined = set(re.findall(r"^`JBC_\w+\((\w+)\)", own, re.M))
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist.read_text(), re.M))
    script = folder / "liberty_cells.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in libs)
                      + f"write_verilog -noattr {folder / 'liberty_all.v'}\n")
    code, _ = run(["yosys", "-q", str(script)], folder / "liberty_cells.log", 600)
    if code != 0:
        fail(f"yosys could not write the cell models; see {folder / 'liberty_cells.log'}")
    modules = {match[1]: match[0] for match in
               re.finditer(r"(?s)\nmodule (\w+)\(.*?\nendmodule\n", (folder / "liberty_all.v").read_text())}
    wanted = used - defined - {name for name in used if re.match(r"(TAPCELL|FILLER|DECAP)", name)}
    if wanted - modules.keys():
        fail(f"no model for {sorted(wanted - modules.keys())[0]}")
    (folder / "liberty_cells.v").write_text("".join(modules[name] for name in sorted(wanted)))
    return folder / "liberty_cells.v"


def calls_expected(case):
    path = ROOT / "tests" / "cases" / case / "calls.hex"
    if not path.is_file():
        fail(f"missing {path}")
    return int(path.read_text().split()[0], 16)


def saif_activity(saif, start, end, table):
    """Toggle rate and duty of every net of the design, from the window's SAIF."""
    text = saif.read_text()
    duration = round((end - start) * 1000)
    scope = text.find("(INSTANCE dut")
    if "(TIMESCALE 1ps)" not in text or scope < 0:
        fail(f"{saif} has no 1 ps timescale or no dut scope")

    # The nets of the flat top come first, ahead of the cells' own scopes.
    inner = text.find("(INSTANCE", scope + 1)
    body = text[scope:inner if inner > 0 else len(text)]

    # Verilator counts T0 from time zero and toggles from $dumpvars on, so
    # the time before the window is taken off T0.
    lines = []
    for name, low, high, toggles in re.findall(
            r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$", body, re.M):
        low = int(low) - round(start * 1000)
        if low < 0 or low + int(high) != duration:
            fail(f"{saif}: {name} does not cover the window ({low} + {high} ps of {duration})")
        rate = int(toggles) / (duration * 1e-12)
        lines.append(f"set {{activity({name.replace(chr(92), '')})}} {{{rate:.6g} {int(high) / duration:.6g}}}\n")
    if not lines:
        fail(f"{saif} holds no nets")
    table.write_text("".join(lines))
    return len(lines)


POWER_TCL = r"""
foreach lib $libs { read_liberty $lib }
if {$database ne ""} {
  read_db $database
  set ::env(PLATFORM_DIR) $platform
  source $rc_script
  estimate_parasitics -placement
} else {
  read_verilog $netlist
  link_design jauja_bc
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Each pin takes the activity of its net
source $table
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
  set net [$pin net]
  if {$net eq "NULL" || [$pin is_pwr_gnd]} continue
  incr pins
  set name [string map {\\ {}} [get_full_name $net]]
  if {[info exists activity($name)]} {
    sta::set_power_pin_activity $pin {*}$activity($name)
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[info exists activity($name)]} {
    sta::set_power_input_port_activity $port {*}$activity($name)
  }
}
puts "ANNOTATED $annotated of $pins"
report_power -digits 6
puts "POWER END"
"""


def estimate():
    libs, macro_libs = corner_libs()

    # Flat netlist, simulated and analysed alike
    try:
        if design.suffix == ".odb":
            netlist = ng.database_netlist(design, out)
            parasitics = "estimated from placement (estimate_parasitics -placement)"
        else:
            netlist = ng.flat_netlist(design, out)
            parasitics = "none (no wires)"
        memories = ng.corrected_fakerams(out)
        stubs = ng.physical_stubs(netlist, out)
    except ng.Missing as error:
        fail(str(error))
    models = [liberty_models(netlist, libs, out), ROOT / "scripts" / "cell_models.v", *memories, stubs]
    bench = ROOT / "tb" / "jauja_bc_tb.sv"

    # Given a window, this module starts the SAIF there and ends the run at
    # its end. Without one the run goes on to the bench's own verdict.
    window = out / "power_window.sv"
    window.write_text("\n".join([
        "// Generated by scripts/power_ratio.py",
        "module power_window;",
        "  real   from_ns;",
        "  real   to_ns;",
        "  string path;",
        "  initial begin",
        '    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns)',
        '        && $value$plusargs("saif=%s", path)) begin',
        "      $dumpfile(path);",
        "      #(from_ns * 1ns);",
        "      $dumpvars(0, jauja_bc_tb.dut);",
        "      #((to_ns - from_ns) * 1ns);",
        '      $display("WINDOW end %0.0f errors %0d calls %0d", $realtime, jauja_bc_tb.error_count, '
        "jauja_bc_tb.calls_seen);",
        "      $finish;",
        "    end",
        "  end",
        "endmodule", ""]))
    program = verilate(out / "netlist", [netlist, *models, bench, window], None, ["--trace-saif", "--trace-underscore"])

    powers = {}
    expected = {"workload": calls_expected("workload"), "idle": 0, "quarter": calls_expected("quarter")}
    for test in RUNS:
        log = out / f"netlist_{test}_full.log"
        run([str(program), f"+test={test}"], log, 3 * 3600)
        start, end = window_of(log)
        saif = out / f"{test}.saif"
        saif.unlink(missing_ok=True)
        log = out / f"netlist_{test}.log"
        run([str(program), f"+test={test}", f"+window_from_ns={start}", f"+window_to_ns={end}", f"+saif={saif}"],
            log, 3 * 3600)
        ended = re.search(r"^WINDOW end \S+ errors (\d+) calls (\d+)$", log.read_text(), re.M)
        if not ended or not saif.is_file():
            fail(f"the netlist run {test} did not reach the end of its window; see {log}")
        if int(ended[1]) != 0 or int(ended[2]) != expected[test]:
            fail(f"the netlist run {test} had {ended[1]} misses and {ended[2]} of {expected[test]} calls "
                 f"by the end of its window; see {log}")
        table = out / f"activity_{test}.tcl"
        saif_activity(saif, start, end, table)

        # Power of the window
        script = out / f"power_{test}.tcl"
        settings = {"libs": "[list " + " ".join(f"{{{lib}}}" for lib in [*libs, *macro_libs]) + "]",
                    "table": f"{{{table}}}", "netlist": f"{{{netlist}}}",
                    "database": f"{{{design}}}" if design.suffix == ".odb" else '""',
                    "rc_script": f"{{{ROOT / 'flow' / 'set_rc.tcl'}}}", "platform": f"{{{ng.KIT}}}"}
        script.write_text("suppress_msg 1212\n" + "".join(f"set {key} {value}\n" for key, value in settings.items())
                          + POWER_TCL)
        tool = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4"] if design.suffix == ".odb" else \
            ["sta", "-no_init", "-no_splash", "-exit"]
        code, text = run([*tool, str(script)], out / f"power_{test}.log", 1800)
        cells, macros, annotated = parse_power(text, out / f"power_{test}.log", code)
        powers[test] = cells
        print(f"NOTE {test}: {cells:.4f} mW standard cells (macros {macros:.4f} mW by Liberty, left out), "
              f"window {start:.0f} to {end:.0f} ns, {annotated:.1f}% of pins annotated")
    return powers, parasitics


def parse_power(text, log, code):
    if code != 0 or "POWER END" not in text:
        fail(f"the power analysis failed; see {log}")
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        row = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not row:
            fail(f"report_power has no {name} row; see {log}")
        groups[name] = float(row[4])
    counted = re.search(r"^ANNOTATED (\d+) of (\d+)$", text, re.M)
    if not counted or int(counted[2]) == 0:
        fail(f"the annotation count is missing; see {log}")
    annotated = 100.0 * int(counted[1]) / int(counted[2])
    if annotated < ANNOTATED_PCT:
        fail(f"only {annotated:.1f}% of the pins took an activity from the run (at least {ANNOTATED_PCT:g}%); see {log}")
    return (groups["Total"] - groups["Macro"] - groups["Pad"]) * 1e3, groups["Macro"] * 1e3, annotated


# =============================================================================
# Ratios
# =============================================================================

if design.name == "6_final.odb" or (design.suffix == ".odb" and "final" in design.stem):
    powers = {}
    for test in RUNS:
        powers[test], leakage, window = signoff_power(test)
        print(f"NOTE {test}: {powers[test]:.4f} mW standard cells, of which leakage {leakage:.4f} mW, "
              f"at {CORNER_TEXT}; {window}")
    source = (f"final netlist {label}, {CORNER_TEXT}, parasitics extracted by signoff, "
              f"activity of the bench windows")
else:
    powers, parasitics = estimate()
    source = (f"ESTIMATE before the final database: netlist {label}, parasitics {parasitics}, "
              f"{CORNER_TEXT}, activity of the bench windows")

if powers["workload"] <= 0:
    fail(f"the workload's standard-cell power is {powers['workload']:.4g} mW")
ratios = {test: 100.0 * powers[test] / powers["workload"] for test in LIMITS}
passed = all(ratios[test] <= LIMITS[test] for test in LIMITS)
print(f"CHECK power_ratio idle {ratios['idle']:.1f}%, quarter {ratios['quarter']:.1f}% of the workload's "
      f"{powers['workload']:.3f} mW standard-cell power ({source}) (limit {LIMIT_TEXT}) {'PASS' if passed else 'FAIL'}")
sys.exit(0 if passed else 1)
