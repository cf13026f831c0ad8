#!/usr/bin/env python3
# =============================================================================
# history_latency.py : history address to row-0 operand, in cycles
# =============================================================================

import argparse
import re
import sys
from collections import Counter, deque
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_graph as ng  # noqa: E402

LIMIT = 5
BANK = "fakeram_256x128"
OPERAND = r"(^|[./])u_array[./]g_row\[0\][./]g_lane\[\d+\][./]u_cell[./]\\?operand(_out)?(\[\d+\])?(\$|$)"


def fail(reason):
    print(f"CHECK history_latency {reason} (limit <= {LIMIT} cycles) FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="?", help="Verilog netlist or .odb; default: the RTL through yosys")
parser.add_argument("--operand", default=OPERAND, help="regular expression for the row-0 operand flops")
parser.add_argument("--out", default=str(ng.ROOT / "build" / "checks" / "history_latency"))
args = parser.parse_args()

try:
    graph, label = ng.load(args.netlist, Path(args.out).absolute())
except ng.Missing as error:
    fail(str(error))


def stops(name):
    kind = graph.cells[name]["type"]
    return kind == BANK or kind.startswith("fakeram") or bool(ng.CLOCK_GATE.match(kind))


def data_pins(name):
    return {pin: bits for pin, bits in graph.pins(name, "input").items()
            if pin not in ng.CLOCK_PINS and pin not in ng.SCAN_PINS}


# -----------------------------------------------------------------------------
# History banks and their address registers
# -----------------------------------------------------------------------------

banks = [name for name, cell in graph.cells.items() if cell["type"] == BANK]
if len(banks) != 2:
    fail(f"{len(banks)} instances of {BANK} in {label}, expected the 2 history banks")

# Back from addr_in through logic to the first flops
address_registers = set()
address_ports = set()
seen = set()
work = [bit for name in banks for bit in graph.cells[name]["connections"]["addr_in"] if not isinstance(bit, str)]
while work:
    bit = work.pop()
    if bit in seen:
        continue
    seen.add(bit)
    driver = graph.driver.get(bit)
    if driver is None:
        fail(f"an addr_in bit of the history banks is undriven in {label}")
    cell, _ = driver
    if cell == "port":
        address_ports.add(driver[1])
    elif graph.is_flop(cell):
        address_registers.add(cell)
    elif not stops(cell):
        work += [bit for bits in graph.pins(cell, "input").values() for bit in bits if not isinstance(bit, str)]
if not address_registers:
    fail(f"no register drives the history banks' addr_in in {label}")

# -----------------------------------------------------------------------------
# Register stages from the read data to the operand flops
# -----------------------------------------------------------------------------

# Logic costs nothing and each flop one cycle; the bank's own read is the
# first cycle after the address register.
depth = {}
queue = deque()
for name in banks:
    for bit in graph.cells[name]["connections"]["rd_out"]:
        queue.append((bit, 0))
reached = {}
while queue:
    bit, stages = queue.popleft()
    if depth.get(bit, 99) <= stages or stages > 12:
        continue
    depth[bit] = stages
    for cell, pin in graph.loads.get(bit, []):
        if stops(cell):
            continue
        if graph.is_flop(cell):
            if pin in ng.CLOCK_PINS or pin in ng.SCAN_PINS:
                continue
            if reached.get(cell, 99) > stages + 1:
                reached[cell] = stages + 1
            for bits in graph.pins(cell, "output").values():
                queue.extend((out, stages + 1) for out in bits)
        else:
            for bits in graph.pins(cell, "output").values():
                queue.extendleft((out, stages) for out in bits)

pattern = re.compile(args.operand)
operands = [name for name in graph.cells
            if graph.is_flop(name) and any(pattern.search(found) for found in graph.output_names(name))]
if not operands:
    fail(f"no flop of {label} matches the row-0 operand pattern {args.operand}")
unreached = [graph.register(name) for name in operands if name not in reached]
if unreached:
    fail(f"{len(unreached)} of {len(operands)} row-0 operand flops are not reached from the history read data, "
         f"for example {unreached[0]}")

cycles = Counter(1 + reached[name] for name in operands)
groups = Counter(re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_\w+$", "", graph.register(name))) for name in address_registers)
print("NOTE address registers: " + ", ".join(f"{name} ({count})" for name, count in sorted(groups.items()))
      + (f"; ports {sorted(address_ports)}" if address_ports else ""))
worst = max(cycles)
passed = worst <= LIMIT
spread = ", ".join(f"{count} flops at {value}" for value, count in sorted(cycles.items()))
print(f"CHECK history_latency {worst} cycles (address register, bank read, {worst - 1} register stages to the "
      f"{len(operands)} row-0 operand flops: {spread}; structural, on {label}) (limit <= {LIMIT} cycles) "
      f"{'PASS' if passed else 'FAIL'}")
sys.exit(0 if passed else 1)
