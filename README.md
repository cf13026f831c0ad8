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
doc/interface.rst, the review findings are in doc/design_review.rst, and
the notes for chip integration are in doc/integration.rst.

![jauja_bc routed, run R5](doc/figures/jauja_bc_routed.png)

The picture is the flow's final drawing of run R5's released layout (flow
of commit 9be815b and the repair round of commit 2457011), reduced by
scripts/routed_picture.sh: the history pair in the north-west corner, the
feature, weight and parameter macros along the south edge, and the
standard cells spread over the rest of the core.

## Status

**Release 1.1 is signed off, from one `make signoff` on a clean
checkout.** Release 1.1 is commit 8fb7bf8: the layout of release 1.0
with the hand-off models' output arcs measured at the pins. One `make
signoff` on a fresh clone of 8fb7bf8 with no build folder (run R6,
runs/r6_clean_signoff.rst) ran synthesis to GDS at the pinned 12 threads,
the repair round, the hand-off views, the full sign-off and the project's
own checks in **2 h 26 min 29 s** and exited 0: the sign-off ended
**SIGNOFF PASS jauja_bc: 30 passed** (not applicable: frozen, antenna,
levels, faults; record 18 of 18 within 2%, rebuilt views 5 of 5), `make
handoff` passed 136 of 136 items, and every own check passed.
`signoff run --release` on R6's build then ended **SIGNOFF PASS
jauja_bc: 30 passed** (record 18 of 18; 35 min 45 s at `-j 3`, beside a
trial's routing). signoff/pending is empty.

R6 repeats run R5 exactly: its databases equal R5's byte for byte at every
stage compared, from synthesis to the released 6_final.odb, its GDS
differs only in the dates of its records, and its sign-off figures equal
R5's to the last digit. The figures below therefore hold for both; they
are quoted as R5's where they were first measured. Release 1.0 (commit
5e97ca8) is the same layout with the earlier models, whose clock-to-output
arcs left out the wire from the last driver to the pin (2 of 136 items of
the model check missed).

**RTL freeze**: the RTL is frozen at commit 16f8a68 (doc/plan.rst,
section 7.5). The die is 205.632 x 146.880 um (30,203 um2, aspect 1.400),
the core 201.312 x 142.560 um; the frozen netlist fills 52.8% of the core
at floorplan and 56.5% when routed (run R5).

**How the released layout is built**: `make signoff` runs `make gds` at
12 threads from an empty build folder (R6: 99 min 57 s, of which detailed
routing 59 min 16 s with no violation after five passes, slower than R5's
53 min 29 s because a 4-thread trial ran beside it), then `make eco-vt`
(6 min 27 s), `make handoff` (about 7.5 min), the full `signoff run` at
`-j 8` (16 min 21 s), the own checks (about 16 min) and `make
power-reports`. The repair round `make eco-vt` (scripts/eco_vt.tcl)
swaps ten cells to the SLVT flavour of the same footprint (three scan-out
buffers for slew, seven clock buffers above two array registers for hold
at FF) with no wire moved, and sign-off judges its result, the flow
variant eco.

Closed (runs R5 and R6, released layout):

- Function: bench, coverage, mutants (96.7%; 86.7% by the main bench
  alone), gate-level runs, equivalence, RTL match, structure and
  clock-domain crossings.
- Timing at SS, TT and FF in both modes: setup +15.1 ps and hold +2.7 ps
  worst; clocks (port-register skew 23.9 ps against 46.9 ps at SS, clock
  pin slew 57.2 ps against 60 ps at TT); slew, capacitance and port
  buffers.
- Placement, macros, power grid, routing (no violation), DRC, LVS, static
  IR drop (1.34%), power, parasitics, corners, SDC, exceptions, the
  hand-off views held equal to the committed ones, and the record.
- The project's own checks: idle 5.5% and quarter load 39.7% of full
  load (limits 15% and 40%), 99.7% of flops behind clock gates, SLVT
  16.1%, scan shift on 20 chains, no unknown control output, history
  latency 3.
- The hand-off views: `make handoff` passes 136 of 136 items, the
  models' output arcs measured at the pins (run R6).
- The tree stage's hold buffers, an open item since run R5: its repair
  reported 1,320 against 437 on run R4, but counted in the databases
  R5's tree stage left 383 hold cells and R4's 528; the message counts
  cells that the repair took out again (runs/r6_clean_signoff.rst,
  section 4).

Open, weak or not done:

- The scan outputs leave the block with slow edges. The models, now
  measured at the pins, show 14 of the 20 `scan_out` pins switching in
  more than 320 ps into 10 fF at SS, the slowest (`scan_out[13]`) in
  703 ps (7 at FF, up to 619 ps); every other output switches within
  243 ps. The wire from the buffer beside each chain's last flop to its
  pin is long, and no limit checks the slew at an output pin, since the
  constraints set none. Trial T3 (a BUFx4 beside the last flop, BUFx4
  repeaters every 80 um, a BUFx2 at the pin, and a 320 ps limit on the
  outputs in the SDC) routed with no violation and brought the slowest
  `scan_out` pin to 69.3 ps; its sign-off failed only on the views,
  which were not built for it (setup +7.2 ps, hold +2.5 ps at FF, worst
  slew 267.8 ps). It ran partly at 4 threads and is not on main
  (runs/r6_clean_signoff.rst, section 4). Until it lands, the chip must
  buffer these pins at the block's edge.
- Narrow margins: hold +2.7 ps at FF (by the repair round), data slew
  318.4 ps against 320 ps at SS, quarter-load power 39.7% against 40%.
- The repair round with rerouting (`make eco`) does not converge (run
  R3); the router's own checker finds 735 violations on an unchanged
  final database that the flow's router had ended with none
  (runs/r4_r5_closure.rst, section 1). It is not used.
- The tree's balance target of doc/plan.rst, section 5.3 (every register
  within 30 ps of the mean) is still missed: on R5's tree the array's
  registers arrive about 80 ps before those behind one gate at SS. The
  array-branch delay and the repair close timing around it, but it is
  the project's own target and it is not met.
- The cell count is 78,094 after synthesis against the first estimate of
  50,000, within the limit of 100,000 (doc/plan.rst, section 8.2).

## Targets and results

Each figure names the run that made it. Sign-off figures come from the
full `signoff run` on R5's released layout (RTL of 16f8a68, flow of
9be815b, repair round of 2457011), which run R6, one `make signoff` on a
clean clone of 8fb7bf8, built again byte for byte and judged with the
same figures to the last digit; the flow figures from the runs in
runs/README.rst.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clocks per 32 calls | at most 1,536 | 1,462 | signoff bench, R5 |
| Bench runs | all pass | 14 of 14 items | signoff bench, R5 |
| Line and branch coverage | at least 90% | 98.9% and 98.3% | signoff coverage, R5 |
| Mutants caught (all, control) | 85%, 70% | 96.7% (86.7% by the main bench), 100% | signoff mutants, R5 |
| Reference model tests | all pass | 126 of 126 | pytest, 8dbd532 |
| Crossings, gate-level runs, equivalence | pass | pass | signoff, R5 |
| Cells after synthesis | at most 100,000 (first estimate 50,000) | 78,094 | signoff size, R5 |
| Utilization at floorplan | 52% | 52.8% | check_floorplan, R5 |
| Die aspect, long side west to east | 1.4:1 | 1.400 (205.63 x 146.88 um) | R5 |
| Die area (fixed at RTL freeze) | 30,203 um2 | 30,203 um2 | signoff goals, R5 |
| Pins on their edges, M7 bands | all, 3 of a ninth | 225 of 225, 3 of 22.37 um | check_floorplan, R5 |
| Global-route overflow | 0 | 0 | R5 |
| Detailed routing | 0 violations, well under 2 h | 0 after 5 passes, 53 min 29 s (R5), 59 min 16 s (R6, beside a trial) at 12 threads | R5, R6 |
| Flow, empty folder to GDS | - | 85 min 38 s (R5), 98 min 52 s (R6, beside a trial) at 12 threads | R5, R6 |
| Scan chains | at most 500 flops, one clock each | 20 chains, longest 435, shift simulation passes | R5 final database |
| Flops behind clock gates | at least 92% | 99.7% | scripts/gating_share.py, R5 |
| SLVT share of cells | at most 28% | 16.1% | scripts/vt_share.py, R5 |
| History read latency | at most 5 clocks | 3 | scripts/history_latency.py (RTL) |
| No unknown control output after reset | none | 0 of 2,171 samples | scripts/fourstate_sim.py (RTL) |
| Idle power / full load | at most 15% | 5.5% | scripts/power_ratio.py, R5 |
| Quarter-load power / full load | at most 40% | 39.7% | scripts/power_ratio.py, R5 |
| Setup slack, routed (func SS / TT / FF) | at least 0 | +15.1 / +214.5 / +266.3 ps | signoff slack, R5 |
| Hold slack, routed (func SS / TT / FF) | at least 0 | +21.1 / +14.5 / +2.7 ps | signoff slack, R5 |
| Data slew at SS | at most 320 ps | 318.4 ps | signoff electrical, R5 |
| Port register skew, SS | at most 46.9 ps | 23.9 ps | signoff clocks, R5 |
| Clock-pin slew at TT | at most 60 ps | 57.2 ps | signoff clocks, R5 |
| Static IR drop | at most 3% | 1.34% (9.4 mV) | signoff ir, R5 |
| DRC, LVS, routing | clean | pass, pass, 0 violations | signoff drc, lvs, routing, R5 |
| Power at the workload | - | 52.8 mW (SRAMs 40.0, clock 3.3) | signoff power, R5 |
| Hand-off model check | all items | 136 of 136 (output arcs within 0.12 ps) | make handoff, R6 (8fb7bf8) |
| `make signoff` from a clean checkout | under 5 h, one command | 2 h 26 min 29 s, exit 0, SIGNOFF PASS | R6 (8fb7bf8) |
| Output transition at the pins, 10 fF, SS | none set | `scan_out` up to 703 ps, others up to 243 ps | timing models, R6 |

## Use

The tools needed are those of the `chip` machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout,
Python 3.11 with pytest, and the installed sign-off command `signoff`,
which judges the design and is required for the test command and for
`make signoff`.

The test command is:

    make test

It runs the model tests, `signoff run signoff/jauja_bc.toml --only
lock,design,bench,coverage,mutants` (the main bench and the probe bench of
tb/jauja_bc_tb_probes.sv) beside the flow through global placement with
its placement and floorplan checks, and then `signoff run --early` on the
placed database. `.ci/run` installs what it needs and calls it. CI took
20.6 minutes on commit 9414aba; `make test` took 14 min 42 s in a fresh
clone of commit 73a5ea7 on this machine, with an empty HOME, and 17 min
55 s (`test_all: 4 passed, 0 failed`) in a fresh clone of commit ee589d9,
beside a 12-thread routing run.

Other targets: `make cases` regenerates tests/cases/ from the model,
`make synth`, `make floorplan`, `make place`, `make cts`, `make route` and
`make gds` run the flow stages under build/flow, `make eco-vt` is the
metal-free repair round on the routed database (the flow variant eco,
which sign-off judges), `make eco` is the repair round with rerouting
(not used: its router does not converge), `make clock-report` gives the
tree's insertion delays, port-register spread and clock-pin slews at SS,
TT and FF for any database of the flow, `make handoff` and `make
power-reports` build the views and power reports for chip integration
(doc/views.rst, doc/integration.rst), and `make signoff` rebuilds
everything from a clean checkout to GDS at 12 threads, runs the repair
round, and then the full sign-off with the views and the project's own
checks on the released layout. The flow's own layout is judged with
`signoff run signoff/jauja_bc.toml -D variant=base --out
build/signoff/jauja_bc_base`.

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
