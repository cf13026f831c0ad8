#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : trace the stitched scan chains of a netlist
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_graph as ng  # noqa: E402

PASSING = re.compile(r"^(BUF|INV|HB|CKINVDC)\w*_ASAP7_75t_\w+$")
INVERTING = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")


def fail(reason):
    print(f"CHECK scan_shift {reason} (limit: every chain shifts its pattern in exactly its length) FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--out", required=True)
args = parser.parse_args()
out = Path(args.out).absolute()

try:
    graph, label = ng.load(args.netlist, out, stem="scan")
    models = [*ng.cell_models(out), *ng.corrected_fakerams(out), out / "physical_cells.v"]
except ng.Missing as error:
    fail(str(error))

for port in ("scan_in", "scan_out", "scan_en"):
    if port not in graph.ports:
        fail(f"{label} has no port {port}")
scan_in = graph.ports["scan_in"]["bits"]
scan_out = graph.ports["scan_out"]["bits"]
if len(scan_in) != len(scan_out):
    fail(f"{len(scan_in)} scan inputs against {len(scan_out)} scan outputs")
ends = {bit: index for index, bit in enumerate(scan_out) if not isinstance(bit, str)}


# -----------------------------------------------------------------------------
# Follow each chain
# -----------------------------------------------------------------------------

# From a net, through buffers and inverters, to the scan inputs and scan
# outputs that it reaches. Functional loads are passed over.
def next_stops(bit):
    found = []
    work = [(bit, 0)]
    while work:
        bit, inverted = work.pop()
        if bit in ends:
            found.append(("port", ends[bit], inverted))
        for cell, pin in graph.loads.get(bit, []):
            kind = graph.cells[cell]["type"]
            if pin == "SI" and SCAN_FLOP.match(kind):
                found.append((cell, None, inverted))
            elif PASSING.match(kind):
                flip = inverted ^ bool(INVERTING.match(kind))
                work += [(out_bit, flip) for bits in graph.pins(cell, "output").values() for out_bit in bits]
    return found


chains = []
on_chain = set()
for index, bit in enumerate(scan_in):
    if isinstance(bit, str):
        fail(f"scan_in[{index}] is tied to {bit}")
    length = 0
    inverters = 0
    last = f"scan_in[{index}]"
    while True:
        stops = next_stops(bit)
        if len(stops) != 1:
            names = ", ".join(str(stop[0] if stop[0] != "port" else f"scan_out[{stop[1]}]") for stop in stops[:3])
            fail(f"chain {index} has {len(stops)} successors after {last}" + (f" ({names})" if names else ""))
        cell, end, inverted = stops[0]
        inverters += inverted
        if cell == "port":
            if end != index:
                fail(f"chain {index} ends on scan_out[{end}]")
            break
        if cell in on_chain:
            fail(f"chain {index} runs into {cell} a second time")
        on_chain.add(cell)
        length += 1
        last = cell
        outputs = graph.pins(cell, "output").get("QN")
        if not outputs:
            fail(f"scan flop {cell} has no QN")
        bit = outputs[0]
    if length == 0:
        fail(f"chain {index} holds no flop (scan_in[{index}] reaches scan_out[{index}] directly)")

    # Every SDFH inverts from SI to QN
    chains.append((index, length, (length + inverters) % 2))
    print(f"NOTE chain {index}: {length} flops, {inverters} inverters between them, "
          f"{'inverting' if (length + inverters) % 2 else 'not inverting'}")

scan_flops = [name for name, cell in graph.cells.items() if SCAN_FLOP.match(cell["type"])]
left = [name for name in scan_flops if name not in on_chain]
plain = sum(1 for name in graph.cells if graph.is_flop(name) and name not in scan_flops)
print(f"NOTE {len(on_chain)} scan flops on {len(chains)} chains, {len(left)} on none, {plain} flops without scan")
if left:
    fail(f"{len(left)} scan flops are on no chain, for example {left[0]}")

(out / "chains.txt").write_text("".join(f"{index} {length} {inverted}\n" for index, length, inverted in chains))
(out / "models.txt").write_text("".join(f"{path}\n" for path in models))
