#!/usr/bin/env python3
# =============================================================================
# output_transitions.py : output transitions of the timing models at the load
# =============================================================================
#
# Reads the hand-off Liberty models (jauja_bc_{func,shift}_{ss,ff}.lib) and
# gives, for every output pin, its slowest rise or fall transition at the
# constraints' output load, interpolated on the load index of each table.
# The load and the limit are read from the func constraints (set_load and
# set_max_transition on [all_outputs]). Fails on a pin over the limit, and
# on a missing model, a model without output pins, an output pin without a
# transition table, or a load outside a table's index.

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True

ROOT = Path(__file__).resolve().parent.parent
MODELS = [f"jauja_bc_{mode}_{corner}" for mode in ("func", "shift") for corner in ("ss", "ff")]


def fail(reason):
    print(f"CHECK output_transitions {reason} FAIL")
    sys.exit(1)


def constraint(sdc, command):
    match = re.search(rf"^\s*{command}\s+([0-9.]+)\s+\[all_outputs\]", sdc, re.M)
    if not match:
        fail(f"no '{command} N [all_outputs]' in the func constraints")
    return float(match.group(1))


def block(text, start):
    """The text between the brace that opens after start and its match."""
    open_at = text.index("{", start)
    depth = 0
    for k in range(open_at, len(text)):
        if text[k] == "{":
            depth += 1
        elif text[k] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:k]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(v) for v in text.replace('"', "").replace("\\", "").split(",") if v.strip()]


def at_load(index, values, load):
    if not index or len(index) != len(values):
        raise ValueError("index and values differ in length")
    if not index[0] <= load <= index[-1]:
        raise ValueError(f"load {load} outside the index {index[0]} to {index[-1]}")
    for k in range(len(index) - 1):
        if index[k] <= load <= index[k + 1]:
            share = (load - index[k]) / (index[k + 1] - index[k])
            return values[k] + share * (values[k + 1] - values[k])
    raise ValueError("load not found in the index")


def outputs(path, load):
    """{pin: slowest transition at load} for every output pin of a model."""
    text = path.read_text()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        fail(f"{path.name}: time unit is not 1ps")
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)", text):
        fail(f"{path.name}: load unit is not 1 fF")
    result = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        body = block(text, match.end() - 1)
        if not re.search(r"direction\s*:\s*output\s*;", body):
            continue
        pin = match.group(1)
        worst = None
        for table in re.finditer(r"\b(rise|fall)_transition\s*\([^)]*\)\s*\{", body):
            tbody = block(body, table.end() - 1)
            index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"\s*\)", tbody)
            values = re.search(r"values\s*\(\s*\"([^\"]*)\"\s*\)", tbody)
            if not index or not values:
                fail(f"{path.name}: {pin} has a transition table without a load index or values")
            try:
                value = at_load(numbers(index.group(1)), numbers(values.group(1)), load)
            except ValueError as error:
                fail(f"{path.name}: {pin}: {error}")
            worst = value if worst is None else max(worst, value)
        if worst is None:
            fail(f"{path.name}: output {pin} has no transition table")
        result[pin] = worst
    if not result:
        fail(f"{path.name}: no output pin")
    return result


parser = argparse.ArgumentParser()
parser.add_argument("folder", nargs="?", default=str(ROOT / "build" / "handoff"),
                    help="folder holding the four models")
parser.add_argument("--sdc", default=str(ROOT / "constraints" / "jauja_bc_func.sdc"))
parser.add_argument("--out", help="table of every output pin (default: FOLDER/output_transitions.txt)")
args = parser.parse_args()

folder = Path(args.folder)
sdc = Path(args.sdc)
if not sdc.is_file():
    fail(f"missing {sdc}")
sdc_text = sdc.read_text()
load = constraint(sdc_text, "set_load")
limit = constraint(sdc_text, "set_max_transition")

tables = {}
for model in MODELS:
    path = folder / f"{model}.lib"
    if not path.is_file():
        fail(f"missing {path}")
    tables[model] = outputs(path, load)

pins = sorted(tables[MODELS[0]], key=lambda p: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", p)])
for model in MODELS[1:]:
    if sorted(tables[model]) != sorted(pins):
        fail(f"{model} and {MODELS[0]} give different output pins")

lines = [f"# Output transitions (ps) at {load:g} fF, the slower of rise and fall, by model",
         f"# generated by scripts/output_transitions.py from {folder}",
         "pin\t" + "\t".join(MODELS)]
for pin in pins:
    lines.append(pin + "\t" + "\t".join(f"{tables[m][pin]:.1f}" for m in MODELS))
out = Path(args.out) if args.out else folder / "output_transitions.txt"
out.write_text("\n".join(lines) + "\n")

over = []
for model in MODELS:
    scan = {p: v for p, v in tables[model].items() if p.startswith("scan_out")}
    rest = {p: v for p, v in tables[model].items() if not p.startswith("scan_out")}
    worst_scan = max(scan, key=scan.get) if scan else None
    worst_rest = max(rest, key=rest.get)
    count = sum(1 for v in tables[model].values() if v > limit)
    over += [(model, p, v) for p, v in tables[model].items() if v > limit]
    scan_text = f"scan_out up to {scan[worst_scan]:.1f} ({worst_scan})" if scan else "no scan_out"
    print(f"MODEL {model}: {len(tables[model])} outputs, {scan_text}, others up to "
          f"{rest[worst_rest]:.1f} ({worst_rest}), {count} over {limit:g}")

summary = f"{len(pins)} outputs in {len(MODELS)} models at {load:g} fF"
if over:
    model, pin, value = max(over, key=lambda item: item[2])
    fail(f"{summary}: {len(over)} pin transitions over {limit:g} ps, worst {pin} {value:.1f} ps in {model} "
         f"(limit <= {limit:g} ps)")
print(f"CHECK output_transitions {summary}: worst "
      f"{max(max(t.values()) for t in tables.values()):.1f} ps (limit <= {limit:g} ps) PASS")
