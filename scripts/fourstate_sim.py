#!/usr/bin/env python3
# =============================================================================
# fourstate_sim.py : Icarus four-state run after reset
# =============================================================================

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_graph as ng  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
LIMIT = "no unknown control output after reset"


def fail(reason):
    print(f"CHECK fourstate {reason} (limit: {LIMIT}) FAIL")
    sys.exit(1)


def run(command, log, seconds):
    try:
        done = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {seconds} s; see {log}")
    log.write_text(done.stdout)
    return done.returncode, done.stdout


def rtl_chains():
    found = re.search(r"parameter\s+int\s+SCAN_CHAINS\s*=\s*(\d+)", (ROOT / "rtl" / "jauja_bc.sv").read_text())
    if not found:
        fail("SCAN_CHAINS is not found in rtl/jauja_bc.sv")
    return int(found[1])


# -----------------------------------------------------------------------------
# Arguments and tools
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="?", help="gate netlist with kit cells; default: the RTL")
parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "fourstate"))
args = parser.parse_args()

for tool in ("iverilog", "vvp", "yosys"):
    if not shutil.which(tool):
        fail(f"{tool} is not installed")

out = Path(args.out).absolute()
out.mkdir(parents=True, exist_ok=True)
bench = [ROOT / "scripts" / "fourstate_tb.sv"]
for path in bench:
    if not path.is_file():
        fail(f"missing {path}")

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

try:
    memories = ng.corrected_fakerams(out)
    cells = ng.cell_models(out) if args.netlist else [ROOT / "scripts" / "cell_models.v"]
except ng.Missing as error:
    fail(str(error))

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

rtl_design = None
if args.netlist:
    netlist = Path(args.netlist).absolute()
    if not netlist.is_file():
        fail(f"missing netlist {netlist}")
    if not re.search(r"^\s*module\s+jauja_bc\b", netlist.read_text(errors="replace"), re.M):
        fail(f"{netlist} holds no module jauja_bc")
    design = [netlist]
    shown = netlist.relative_to(ROOT) if netlist.is_relative_to(ROOT) else netlist
    source_text = f"netlist {shown} (kit logic models, own flop and clock gate models)"
else:
    try:
        rtl = ng.rtl_files()
    except ng.Missing as error:
        fail(str(error))

    # RTL as written
    code, text = run(["iverilog", "-g2012", "-o", str(out / "rtl.vvp"), "-s", "fourstate_tb",
                      "-P", f"fourstate_tb.SCAN_CHAINS={rtl_chains()}",
                      *map(str, bench + cells + memories + rtl)], out / "iverilog_rtl.log", 300)
    errors = [line for line in text.splitlines() if ": error:" in line]
    if code == 0:
        design = rtl_design = rtl
        source_text = "RTL"
    else:
        print(f"NOTE Icarus does not compile the RTL, see {out / 'iverilog_rtl.log'}:")
        for line in sorted(set(errors)):
            print(f"NOTE   {line}")

        # Yosys elaboration of the same RTL, kept at word level
        script = out / "elaborate.ys"
        script.write_text("\n".join([
            "read_verilog -sv -lib " + " ".join(str(path) for path in [*cells, *memories]),
            "read_slang " + " ".join(str(path) for path in rtl) + " --top jauja_bc",
            "hierarchy -top jauja_bc",
            "proc",
            "opt_clean",
            "bwmuxmap",
            f"write_verilog -noattr {out / 'elaborated.v'}",
            ""]))
        code, _ = run(["yosys", "-q", "-l", str(out / "elaborate.log"), str(script)], out / "elaborate.out", 600)
        if code != 0 or not (out / "elaborated.v").is_file():
            fail(f"yosys could not elaborate the RTL; see {out / 'elaborate.log'}")
        design = [out / "elaborated.v"]
        source_text = "RTL elaborated by yosys (proc, no optimisation)"
        print(f"NOTE running on the yosys elaboration of the same RTL: {out / 'elaborated.v'}")

# -----------------------------------------------------------------------------
# Compile and run
# -----------------------------------------------------------------------------

# The bench's scan ports take the design's width
if design == rtl_design:
    chains = rtl_chains()
else:
    width = re.search(r"^\s*output\s+\[(\d+):0\]\s*scan_out\s*;", design[0].read_text(errors="replace"), re.M)
    if not width:
        fail(f"no scan_out port in the {source_text}")
    chains = int(width[1]) + 1

program = out / "fourstate.vvp"
program.unlink(missing_ok=True)
code, text = run(["iverilog", "-g2012", "-o", str(program), "-s", "fourstate_tb",
                  "-P", f"fourstate_tb.SCAN_CHAINS={chains}", *map(str, bench + cells + memories + design)],
                 out / "iverilog.log", 900)
if code != 0 or not program.is_file():
    errors = [line for line in text.splitlines() if "error" in line]
    fail(f"Icarus could not compile the {source_text}: {errors[0] if errors else 'no program'}; "
         f"see {out / 'iverilog.log'}")

mismatch = re.search(r"^.*expects \d+ bits, got \d+.*$", text, re.M)
if mismatch:
    fail(f"a port of the bench and the design differ in width: {mismatch[0].strip()}")

code, text = run(["vvp", "-n", str(program)], out / "vvp.log", 900)
summary = re.search(r"^FOURSTATE samples (\d+) unknown (\d+) core_clocks (\d+) cfg_clocks (\d+)$", text, re.M)
verdict = re.findall(r"^FOURSTATE (PASS|FAIL)\b.*$", text, re.M)
if not summary or len(verdict) != 1:
    fail(f"the run ended without its summary (exit {code}); see {out / 'vvp.log'}")
for line in re.findall(r"^.*(?:UNKNOWN|FOURSTATE MISS).*$", text, re.M)[:10]:
    print(f"NOTE {line.strip()}")

# The fakeram model reports a cycle with ce_in high and an unknown address.
unknown_access = len(re.findall(r"^warning: ce_in=1", text, re.M))
samples, unknown, core_clocks, cfg_clocks = map(int, summary.groups())
passed = verdict[0] == "PASS" and unknown == 0 and unknown_access == 0 and code == 0 and samples > 0
print(f"CHECK fourstate unknown {unknown} of {samples} output samples, {unknown_access} SRAM accesses at an unknown "
      f"address, {core_clocks} core and {cfg_clocks} cfg clocks on the {source_text} (limit: {LIMIT}) "
      f"{'PASS' if passed else 'FAIL'}")
sys.exit(0 if passed else 1)
