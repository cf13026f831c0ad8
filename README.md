# jauja-bc

jauja-bc is the neural base-call engine of a sequencing analysis chip,
hardened flat on ASAP7 as the block `jauja_bc`. It receives 3x3 four-dye
pixel patches for a batch of 32 clusters every sequencing cycle over a
64-bit AXI4-Stream, keeps seven cycles of history in two 256x128 SRAMs,
runs a small convolutional network (spatial, temporal and output layers)
over a five-cycle window on a 4 x 8 INT8 MAC array, and sends one call
(base and 6-bit Phred quality) per valid cluster on a 32-bit valid/ready
port. Weights and parameters are loaded over a four-phase register port on
its own clock. The core clock is 938 ps at SS 0.63 V 100 C.

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, and the review findings are in doc/design_review.rst.

![jauja_bc after placement](doc/figures/jauja_bc_layout.png)

The picture shows run P2 after global placement (commit 48e7bb0): the
history pair in the north-west corner, the feature, weight and parameter
macros along the south edge, and the three M7 bands as thin vertical lines.
It is made by `make picture` (scripts/layout_picture.tcl).

## Status

The RTL, the reference model and the testbench are complete, and every
bench run passes. The flow runs through detailed placement on the designed
floorplan (run P2), and after the last RTL change (commit 16f8a68) it still
passes the placement, floorplan and scan checks through global placement
(run P3); the slack of P3 was not measured. The design is
**not signed off**: clock tree, routing, GDS and the full sign-off run are
not done yet.

Open items:

- Quarter-load power: the first placed design (P2) was estimated at 45.3%
  of full load against 40%. Lane column gates and operand isolation
  (commit 16f8a68, runs/e1_quarter_power.rst) bring the estimate on the
  synthesized netlist from 48.1% to 36.7%. The figure on a placed and
  routed database of the new RTL has not been measured.
- The cell count of the first synthesis is 77,373 against the estimate of
  50,000, and within the limit of 100,000. Three rows would come nearer
  (61,752) but cannot give one call per 48 clocks (doc/plan.rst,
  section 8).
- Timing, crossings, equivalence, power, IR drop, DRC and LVS are judged
  only by the full sign-off run, which has not been run.

## Targets and results

Each figure names the run that made it. Bench and function figures come
from `signoff run --only lock,design,bench,coverage,mutants`; the
placement figures from run P2 (runs/README.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clocks per 32 calls | at most 1,536 | 1,462 | signoff bench, 16f8a68 |
| Bench runs | all pass | 10 of 10 | signoff bench, 16f8a68 |
| Line and branch coverage | at least 90% | 98.9% and 98.3% | signoff coverage, 16f8a68 |
| Mutants caught (all, control) | 85%, 70% | 86.7% (26 of 30), 100% | signoff mutants, 16f8a68 |
| Reference model tests | all pass | 126 of 126 | pytest, 8dbd532 |
| Cells after first synthesis | at most 100,000 (planned 50,000) | 77,373 | S1, 151aa55 |
| Setup slack, func, SS, placed | about -47 ps or better | +38.0 ps after detailed placement (ideal clocks) | P2, 48e7bb0 |
| Utilization at floorplan | 52% | 52.4% (52.9% after the power change) | P2, 48e7bb0 (P3, d06610b) |
| Die aspect, long side west to east | 1.4:1 | 1.400 (205.63 x 146.88 um) | P2, 48e7bb0 |
| Pins on their edges | all | 225 of 225 | P2, 48e7bb0 |
| M7 bands | 3 of a ninth of the core | 3 of 22.37 um | P2, 48e7bb0 |
| Scan chains | at most 500 flops, one clock each | 20 chains, longest 434 | P2, 48e7bb0 |
| Flops behind clock gates | at least 92% | 99.7% | scripts/gating_share.py on synthesis, 151aa55 |
| SLVT share of cells | at most 28% | 14.0% | scripts/vt_share.py on P2 |
| History read latency | at most 5 clocks | 3 | scripts/history_latency.py on P2 |
| Idle power / full load | at most 15% | 4.0% (estimate) | scripts/power_ratio.py on the synthesized netlist, 16f8a68 |
| Quarter-load power / full load | at most 40% | 36.7% (estimate; 45.3% on P2 before the fix) | scripts/power_ratio.py on the synthesized netlist, 16f8a68 |
| Setup and hold after routing, IR drop, DRC, LVS | sign-off | not run | - |

## Use

The tools needed are those of the `chip` machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout,
Python 3.11 with pytest, and the installed sign-off command `signoff`,
which judges the design and is required for the test command and for
`make signoff`.

The test command is:

    make test

It runs the model tests, `signoff run signoff/jauja_bc.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement,
`signoff run --early` on the placed database and the floorplan check.
`.ci/run` installs what it needs and calls it. From an empty build folder
it took about 55 minutes here, most of it in synthesis and global
placement of the 78,000 cells.

Other targets: `make cases` regenerates tests/cases/ from the model,
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make gds` and `make eco` run the flow stages under build/flow, and
`make signoff` rebuilds everything from a clean checkout and runs the full
sign-off with the project's own checks.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench |
| model/ | bit-exact reference model, case generator and its tests |
| tests/cases/ | test cases generated by the model |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | ORFS configuration and the project's Tcl hooks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | table of flow runs and records of runs that decided something |
| doc/ | specification, interface and review |
