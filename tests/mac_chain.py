#!/usr/bin/env python3
# ==============================================================================
# mac_chain.py : MAC enable overlap check over the bench runs
# ==============================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import netlist_graph as ng  # noqa: E402

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

design = json.loads((ROOT / "design.json").read_text())
runs = [arg.split("=", 1)[1] for arg in design["bench"]["plusargs"] if arg.startswith("+test=")]

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", help="folder holding another copy of the RTL files; default: rtl")
parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "mac_chain"))
parser.add_argument("--test", action="append", help="bench run; default: every run of the bench")
args = parser.parse_args()

out = Path(args.out).absolute()
out.mkdir(parents=True, exist_ok=True)
rtl_files = [ROOT / name for name in design["files"]]
if args.rtl:
    rtl_files = [Path(args.rtl).absolute() / path.name for path in rtl_files]
missing = [str(path) for path in rtl_files if not path.is_file()]
if missing:
    print(f"missing RTL {', '.join(missing)}")
    print("FAIL")
    sys.exit(1)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# The build takes the kit's clock gate from the project's own cell models and
# the fakerams with their write corrected, as the four-state run does.
models = [ROOT / "scripts" / "cell_models.v", *ng.corrected_fakerams(out)]
bench = [ROOT / path for path in design["bench"]["files"]] + [ROOT / "tb" / "jauja_bc_tb_chain.sv"]
build = subprocess.run(["verilator", "--binary", "--timing", "-sv", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                        "--timescale", design["bench"]["timescale"], "-j", "3",
                        "--top-module", design["bench"]["top"], "-Mdir", str(out / "obj"), "-o", "sim",
                        *map(str, models + rtl_files + bench)],
                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
(out / "build.log").write_text(build.stdout)
if build.returncode != 0:
    print(f"verilator failed, see {out / 'build.log'}")
    print("FAIL")
    sys.exit(1)

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

failed = []
for run in args.test or runs:
    done = subprocess.run([str(out / "obj" / "sim"), f"+test={run}"], cwd=ROOT,
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / f"{run}.log").write_text(done.stdout)
    lines = done.stdout.splitlines()
    chain_misses = [line for line in lines if "MISS" in line and ("MAC enable" in line)]
    other_misses = [line for line in lines if "MISS" in line and line not in chain_misses]
    middle = sum(int(found[1]) for found in re.finditer(r"middle term set on (\d+) lane clocks", done.stdout))
    passed = "BENCH PASS" in lines and not chain_misses
    print(f"{run:14s} middle term set on {middle:7d} lane clocks, {len(chain_misses)} overlap misses, "
          f"{len(other_misses)} other misses, {'pass' if passed else 'FAIL'}")
    for line in (chain_misses + other_misses)[:3]:
        print(f"  {line.strip()}")
    if not passed:
        failed.append(run)

print("FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
