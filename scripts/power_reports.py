#!/usr/bin/env python3
# =============================================================================
# power_reports.py : power of the idle, quarter and workload runs
# =============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_graph as ng  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "jauja_bc" / os.environ.get("FLOW_VARIANT", "base")
RUNS = ("idle", "quarter", "workload")
ENGINES = 16
GROUPS = (("clock", "Clock network"), ("sequential", "Registers"), ("combinational", "Combinational logic"),
          ("macro", "SRAM macros"), ("pad", "Pads"))
KINDS = (("internal", "Internal"), ("switching", "Switching"), ("leakage", "Leakage"))


def fail(reason):
    print(f"CHECK power_reports {reason} FAIL")
    sys.exit(1)


def run(command, log):
    try:
        done = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=6 * 3600)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[1]).name} timed out after 6 hours")
    Path(log).write_text(done.stdout)
    return done.stdout


parser = argparse.ArgumentParser()
parser.add_argument("design", nargs="?", default=str(RESULTS / "6_final.odb"))
parser.add_argument("--ratio-dir", default=str(ROOT / "build" / "checks" / "power_ratio"),
                    help="folder of scripts/power_ratio.py's runs on the same database")
parser.add_argument("--out", default=str(ROOT / "build" / "handoff"))
args = parser.parse_args()

design = Path(args.design).absolute()
ratio_dir = Path(args.ratio_dir).absolute()
out = Path(args.out).absolute()
out.mkdir(parents=True, exist_ok=True)
if not design.is_file():
    fail(f"missing {design}")
label = str(design.relative_to(ROOT) if design.is_relative_to(ROOT) else design)
# A final database goes through sign-off's power check and any other through
# power_ratio.py's own estimate, by that script's own rule
final = design.name == "6_final.odb" or (design.suffix == ".odb" and "final" in design.stem)


# =============================================================================
# Runs of power_ratio.py
# =============================================================================

def sources(test):
    """The files of power_ratio.py that name the database, and those that hold the figures."""
    if final:
        folder = ratio_dir / test
        return folder / "jauja_bc.toml", [folder / "signoff" / "report.json",
                                          folder / "signoff" / "power" / "instances.tsv"]
    return ratio_dir / f"power_{test}.tcl", [ratio_dir / f"power_{test}.log", ratio_dir / f"netlist_{test}_full.log"]


def digest(path):
    found = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            found.update(block)
    return found.hexdigest()


def current():
    """Every run is there and was made from this database."""
    # The flow's stamps re-date unchanged databases, so a final database is
    # matched by the hash that sign-off records of its inputs, not by date.
    design_digest = digest(design) if final else None
    for test in RUNS:
        named, figures = sources(test)
        if not named.is_file() or not all(path.is_file() for path in figures):
            return False
        if str(design) not in named.read_text():
            return False
        if final:
            inputs = json.loads(figures[0].read_text()).get("inputs", {})
            if design_digest not in inputs.values():
                return False
        elif min(path.stat().st_mtime for path in figures) < design.stat().st_mtime:
            return False
    return True


ratio_line = None
if not current():
    log = out / "power_ratio.log"
    text = run([sys.executable, str(ROOT / "scripts" / "power_ratio.py"), str(design), "--out", str(ratio_dir)], log)
    ratio_line = next((line for line in text.splitlines() if line.startswith("CHECK power_ratio")), None)
    if not current():
        fail(f"scripts/power_ratio.py left no complete runs for {label} in {ratio_dir}: "
             f"{ratio_line or 'no verdict'}; see {log}")


# =============================================================================
# Figures of each run
# =============================================================================

def final_figures(test):
    folder = ratio_dir / test / "signoff"
    report = json.loads((folder / "report.json").read_text())
    check = report.get("checks", {}).get("power", {})
    # The power check's own figures, each as {"value": ...}
    found = {key: entry.get("value") if isinstance(entry, dict) else entry
             for key, entry in check.get("figures", {}).items()}
    figures = {}
    for key in ("power_mw", *(f"{name}_power_mw" for name, _ in GROUPS + KINDS)):
        if not isinstance(found.get(key), (int, float)):
            fail(f"sign-off's power check for {test} has no figure {key}; see {folder / 'report.json'}")
        figures[key.removesuffix("_power_mw").removesuffix("_mw")] = float(found[key])
    figures["total"] = figures.pop("power")

    # Sign-off adds the specification's figure of each SRAM to the macro
    # group but to no kind, so that part stands as a kind of its own.
    figures["added"] = figures["total"] - sum(figures[kind] for kind, _ in KINDS)
    if not -0.001 <= figures["added"] <= figures["macro"] + 0.001:
        fail(f"the kinds of {test} leave {figures['added']:.4f} mW unsplit, which the SRAMs' "
             f"{figures['macro']:.4f} mW cannot hold")

    # Standard-cell power as power_ratio.py takes it
    rows = [line.split("\t") for line in (folder / "power" / "instances.tsv").read_text().splitlines()[1:]]
    cells = [float(row[5]) for row in rows if len(row) == 6 and not row[1].startswith("fakeram")]
    if not cells:
        fail(f"no standard cells in {folder / 'power' / 'instances.tsv'}")
    figures["cells"] = sum(cells) * 1e3
    window = next((note for note in check.get("notes", []) if "activity is counted" in note), None)
    if window is None:
        fail(f"sign-off's report for {test} does not say which window it counts")
    return figures, window, "parasitics extracted by sign-off"


def estimate_figures(test):
    log = ratio_dir / f"power_{test}.log"
    text = log.read_text()
    if "POWER END" not in text:
        fail(f"the power analysis of {test} did not finish; see {log}")
    table = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        row = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not row:
            fail(f"report_power has no {name} row; see {log}")
        table[name.lower()] = [float(value) * 1e3 for value in row.groups()]
    figures = {name: table[name][3] for name in ("sequential", "combinational", "clock", "macro", "pad", "total")}
    for index, (kind, _) in enumerate(KINDS):
        figures[kind] = table["total"][index]
    figures["cells"] = figures["total"] - figures["macro"] - figures["pad"]
    figures["added"] = 0.0

    bench = (ratio_dir / f"netlist_{test}_full.log").read_text()
    found = dict(re.findall(r"^FIGURE (power_from_ns|power_to_ns) (\S+)$", bench, re.M))
    if len(found) != 2:
        fail(f"the bench run {test} printed no power window")
    window = f"activity of the bench window {float(found['power_from_ns']):.0f} to {float(found['power_to_ns']):.0f} ns"
    return figures, window, "estimated from placement (estimate_parasitics -placement)"


powers = {}
for test in RUNS:
    powers[test] = final_figures(test) if final else estimate_figures(test)

for test, (figures, _, _) in powers.items():
    groups = sum(figures[name] for name, _ in GROUPS)
    kinds = sum(figures[kind] for kind, _ in KINDS) + figures["added"]
    margin = 0.001 * figures["total"]
    if abs(groups - figures["total"]) > margin or abs(kinds - figures["total"]) > margin:
        fail(f"the groups ({groups:.4f} mW) or kinds ({kinds:.4f} mW) of {test} do not add up to "
             f"{figures['total']:.4f} mW")

workload_cells = powers["workload"][0]["cells"]
if workload_cells <= 0:
    fail(f"the workload's standard-cell power is {workload_cells:.4g} mW")
ratios = {test: 100.0 * powers[test][0]["cells"] / workload_cells for test in ("idle", "quarter")}
if ratio_line:
    printed = re.search(r"idle ([0-9.]+)%, quarter ([0-9.]+)%", ratio_line)
    if not printed or abs(float(printed[1]) - ratios["idle"]) > 0.05 or \
            abs(float(printed[2]) - ratios["quarter"]) > 0.05:
        fail(f"the ratios here ({ratios['idle']:.1f}%, {ratios['quarter']:.1f}%) are not power_ratio.py's: "
             f"{ratio_line}")


# =============================================================================
# Flops behind clock gates
# =============================================================================

log = out / "gating_share.log"
text = run([sys.executable, str(ROOT / "scripts" / "gating_share.py"), str(design), "--out",
            str(out / "check" / "gating_share")], log)
gating = re.search(r"^CHECK gating_share ([0-9.]+)% \((\d+) of (\d+) flops", text, re.M)
if not gating:
    fail(f"scripts/gating_share.py gave no share; see {log}")


# =============================================================================
# Reports
# =============================================================================

try:
    corner = f"{ng.power_corner()[1]}, mode func (the corner of sign-off's power check)"
except (ng.Missing, OSError, ValueError) as error:
    fail(f"no power corner: {error}")
source = (f"final database {label}" if final else
          f"ESTIMATE before the final database: {label} (not the final database)")


def table(rows, heading):
    width = max(len(row[0]) for row in rows)
    lines = [f"  {heading:<{width}}  {'Engine (mW)':>12}  {'16 engines (mW)':>16}  {'Share':>6}"]
    total = rows[-1][1]
    for name, value in rows:
        if value is None:
            lines.append(f"  {name:<{width}}  {'-':>12}  {'-':>16}  {'-':>6}")
        else:
            lines.append(f"  {name:<{width}}  {value:12.3f}  {value * ENGINES:16.2f}  {100.0 * value / total:5.1f}%")
    return lines


# The estimate defines no clocks, so OpenSTA finds no clock network there and
# counts the tree's cells with the registers and the logic.
def group_rows(figures):
    rows = []
    for name, title in GROUPS:
        if name == "pad" and figures[name] == 0:
            continue
        if name == "clock" and not final:
            rows.append((title + " (not separated)", None))
        elif name == "macro":
            rows.append((title + (" (estimate)" if final else " (Liberty only, estimate)"), figures[name]))
        else:
            rows.append((title, figures[name]))
    return rows + [("Total", figures["total"])]


for test, (figures, window, parasitics) in powers.items():
    lines = ["# Generated by scripts/power_reports.py", "",
             f"Power of the {test} run", "",
             f"Source      {source}",
             f"Corner      {corner}",
             f"Parasitics  {parasitics}",
             f"Window      {window}", ""]
    lines += table(group_rows(figures), "Group")
    lines.append("")
    kinds = [(title, figures[name]) for name, title in KINDS]
    if figures["added"] > 0.0005:
        kinds.append(("SRAM figures of the specification", figures["added"]))
    lines += table(kinds + [("Total", figures["total"])], "Kind")
    lines += ["",
              f"Standard cells      {figures['cells']:.3f} mW per engine, {figures['cells'] * ENGINES:.2f} mW for 16",
              f"Idle / workload     {ratios['idle']:.1f}% of standard-cell power (limit 15%)",
              f"Quarter / workload  {ratios['quarter']:.1f}% of standard-cell power (limit 40%)",
              f"Gated flops         {gating[1]}% ({gating[2]} of {gating[3]} flops behind a clock gate, limit 92%)",
              "",
              *([] if final else ["The estimate defines no clocks, so the cells of the clock tree count with the",
                                  "registers and the logic."]),
              "The SRAM figures rest on the fakeram models, which have a typical view only,",
              "and are estimates. " + ("Sign-off adds the specification's figure for each macro to its Liberty power."
                                       if final else
                                       "They are the Liberty power alone; sign-off adds the specification's figure"),
              *([] if final else ["for each macro (3 mW for a 256x64 and 5 mW for a 256x128 bank)."]),
              "Sixteen engines are taken to run the same workload.", ""]
    (out / f"power_{test}.rpt").write_text("\n".join(lines))
    print(f"NOTE {test}: {figures['total']:.3f} mW per engine ({figures['cells']:.3f} mW standard cells, "
          f"{figures['macro']:.3f} mW SRAM estimate), {figures['total'] * ENGINES:.1f} mW for 16; {window}")

print(f"REPORT power idle {ratios['idle']:.1f}%, quarter {ratios['quarter']:.1f}%, gated flops {gating[1]}% "
      f"({source}) in {out}")
