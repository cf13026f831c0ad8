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

![jauja_bc routed, run R7](doc/figures/jauja_bc_routed.png)

The picture is the flow's final drawing of run R7's layout, the layout of
release 1.2 (flow of commit 5872187; the variant eco after the
metal-free repair round), reduced by scripts/routed_picture.sh: the
history pair in the north-west corner, the feature, weight and parameter
macros along the south edge, and the standard cells spread over the rest
of the core.

## Status

**Release 1.2 is commit a21ae0d, signed off from one clean `make
signoff` (run R8).** It is release 1.1's design with its
scan outputs driven to the pins: each `scan_out` line has a BUFx4 beside
the chain's last flop, BUFx4 repeaters at most 80 um apart and a BUFx2 at
the pin (doc/plan.rst, section 6.1), and the constraints limit the
transition at every output pin to 320 ps into 10 fF, so that the flow
repairs it and sign-off judges it. The RTL is unchanged. `make signoff`
now exits non-zero when any of its steps failed and names the step.

- Run R7 (runs/r7_r8_release_1_2.rst): one `make signoff` on a fresh
  clone of commit 5872187 with no build folder, at the pinned 12 threads,
  alone on this machine (15 cores) but for a few single-thread probes of
  seconds, built the layout in **130 min 15 s**.
  Its sign-off passed every check but `rebuilt`, since the committed
  views were still release 1.1's, and `make signoff` exited 2 naming that
  step. Its views and record were then committed (a21ae0d), and `signoff
  run --record` on R7's build ended **SIGNOFF PASS jauja_bc: 29 passed**
  (rebuilt 5 of 5).
- Run R8 (same record): one `make signoff` on a fresh clone of the
  release commit a21ae0d with no build folder, at 12 threads, ended
  **SIGNOFF PASS jauja_bc: 30 passed** (not applicable: frozen, antenna,
  levels, faults; rebuilt 5 of 5, record 18 of 18 within 2%), every own
  check and the hand-off passed, and it printed `make signoff: every
  step passed` and exited 0 after **145 min 38 s** (with two `make test`
  runs and a trial beside it). Its databases equal R7's byte for byte
  from synthesis to the final database, and its sign-off figures equal
  R7's to the last digit. `signoff run --release -j 8` on R8's build then ended
  **SIGNOFF PASS jauja_bc: 30 passed** (record 18 of 18) in 14 min 55 s.
  signoff/pending is empty.

The hand-off models of R7 give every `scan_out` pin at most **68.9 ps**
of transition into 10 fF at SS and 33.4 ps at FF (release 1.1: 703.1 and
619.0 ps), and every output at most 269.2 ps at SS (`call_data[18]`),
against the limit of 320 ps; `make handoff` now fails on any output over
that limit.

**RTL freeze**: the RTL is frozen at commit 16f8a68 (doc/plan.rst,
section 7.5). The die is 205.632 x 146.880 um (30,203 um2, aspect 1.400),
the core 201.312 x 142.560 um; the frozen netlist fills 52.8% of the core
at floorplan and 56.4% when routed (run R7).

**How the released layout is built**: `make signoff` runs `make gds` at
12 threads from an empty build folder, then `make eco-vt` (the metal-free
repair round, scripts/eco_vt.tcl: 15 clock buffers to the SLVT flavour
of the same footprint for hold at FF on R7, no wire moved), and then, each
even after an earlier one failed, `make handoff`, the full `signoff run`
at `-j 8`, the own checks and `make power-reports`. It fails if any of
them failed (`make signoff: FAILED steps: ...`). Sign-off judges the flow
variant eco.

**Durations depend on the host.** On this machine (15 cores, 48 GiB,
runs at the pinned 12 threads): R7 took 130 min 15 s for `make signoff`,
88 min 21 s of it from an empty folder to GDS and 55 min 29 s of that in
detailed routing; R8 took 145 min 38 s (103 min 29 s to GDS, 63 min
55 s of detailed routing) with other runs beside it; release 1.1's run R6
took 146 min 29 s, with a 4-thread trial beside it. On another machine of the same kind, the same command on
release 1.1's layout gave the same figures to the last digit but took
5 h 10 min, with 2 h 43 min of detailed routing (figures from that
machine; its logs are not in this repository). A release run is therefore
started early enough in a working session to finish even at that pace,
and the repeat run (R8) only after the first has ended.

Closed (runs R7 and R8, released layout):

- Function: bench, coverage, mutants (96.7%; 86.7% by the main bench
  alone), gate-level runs, equivalence, RTL match, structure and
  clock-domain crossings.
- Timing at SS, TT and FF in both modes: setup +13.6 ps and hold +2.2 ps
  worst; clocks (port-register skew 27.1 ps against 46.9 ps at SS, clock
  pin slew 54.9 ps against 60 ps at TT); slew (294.7 ps at SS, the output
  pins included), capacitance and port buffers.
- Output transitions at the pins: every output within 320 ps into 10 fF
  at SS and FF in the models, `scan_out` within 68.9 ps.
- Placement, macros, power grid, routing (no violation), DRC, LVS, static
  IR drop (1.34%), power, parasitics, corners, SDC, exceptions, the
  hand-off views held equal to the committed ones, and the record.
- The project's own checks: idle 5.4% and quarter load 39.6% of full load
  (limits 15% and 40%), 99.7% of flops behind clock gates, SLVT 16.2%,
  scan shift on 20 chains, no unknown control output, history latency 3.
- The hand-off views: `make handoff` passes 136 of 136 model items and
  the output-transition check.
- `make signoff` reports its verdict in its exit status; seen failing with
  four steps named on a build folder without a layout.

Open, weak or not done:

- Hold at FF is +2.2 ps, 0.5 ps below release 1.1's +2.7 ps. The repair
  round stops as soon as the worst hold reaches 2.0 ps; release 1.1's
  last swap happened to overshoot further. A higher stop margin was tried
  on R7's routed database (runs/r7_r8_release_1_2.rst, section 6) and is
  not in release 1.2. Flat chip timing, where hold inside a block can read
  several ps worse, was not run.
- Setup fell from +15.1 ps to +13.6 ps. The worst path is now a
  requantizer path whose capture branch arrives 31.6 ps early below a
  common buffer, one more case of the tree imbalance below the gates: the
  tree's balance target of doc/plan.rst, section 5.3 (every register
  within 30 ps of the mean) is still missed.
- Quarter-load power passes by 0.4 points (39.6% against 40%); the 73
  scan-out cells draw 0.09% of it.
- The repair round with rerouting (`make eco`) does not converge (run
  R3); the router's own checker finds 735 violations on an unchanged
  final database that the flow's router had ended with none
  (runs/r4_r5_closure.rst, section 1). It is not used.
- A new layout fails sign-off's `rebuilt` check in its first `make
  signoff` until its own views are committed, so a release takes two
  runs: one to build the layout and its views, one to show that the
  commit holding them rebuilds and signs off.
- The cell count is 78,094 after synthesis against the first estimate of
  50,000, within the limit of 100,000 (doc/plan.rst, section 8.2).

## Targets and results

Each figure names the run that made it. Sign-off figures come from the
full `signoff run` on R7's layout (RTL of 16f8a68, flow of 5872187),
recorded in runs/signoff.csv at commit a21ae0d; the flow figures from the
runs in runs/README.rst.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clocks per 32 calls | at most 1,536 | 1,480 a batch in steady state, mean 1,462 from the 64th call to the last | steady state: schedule of the specification, section 3.3, mean: signoff bench, R7 |
| Bench runs | all pass | 14 of 14 items | signoff bench, R7 |
| Line and branch coverage | at least 90% | 98.9% and 98.3% | signoff coverage, R7 |
| Mutants caught (all, control) | 85%, 70% | 96.7% (86.7% by the main bench), 100% | signoff mutants, R7 |
| Reference model tests | all pass | 126 of 126 | pytest, 8dbd532 |
| Crossings, gate-level runs, equivalence | pass | pass | signoff, R7 |
| Cells after synthesis | at most 100,000 (first estimate 50,000) | 78,094 | signoff size, R7 |
| Utilization at floorplan | 52% | 52.8% | check_floorplan, R7 |
| Die aspect, long side west to east | 1.4:1 | 1.400 (205.63 x 146.88 um) | R7 |
| Die area (fixed at RTL freeze) | 30,203 um2 | 30,203 um2 | signoff goals, R7 |
| Pins on their edges, M7 bands | all, 3 of a ninth | 225 of 225, 3 of 22.37 um | check_floorplan, R7 |
| Global-route overflow | 0 | 0 | R7 |
| Detailed routing | 0 violations, well under 2 h | 0 after 5 passes, 55 min 29 s at 12 threads on this host | R7 (5872187) |
| Flow, empty folder to GDS | - | 88 min 21 s at 12 threads on this host | R7 (5872187) |
| Scan chains | at most 500 flops, one clock each | 20 chains, longest 435, shift simulation passes | R7 final database |
| Flops behind clock gates | at least 92% | 99.7% | scripts/gating_share.py, R7 |
| SLVT share of cells | at most 28% | 16.2% | scripts/vt_share.py, R7 |
| History read latency | at most 5 clocks | 3 | scripts/history_latency.py (RTL) |
| No unknown control output after reset | none | 0 of 2,171 samples | scripts/fourstate_sim.py (RTL) |
| Idle power / full load | at most 15% | 5.4% | scripts/power_ratio.py, R7 |
| Quarter-load power / full load | at most 40% | 39.6% | scripts/power_ratio.py, R7 |
| Setup slack, routed (func SS / TT / FF) | at least 0 | +13.6 / +197.0 / +254.1 ps | signoff slack, R7 |
| Hold slack, routed (func SS / TT / FF) | at least 0 | +18.1 / +11.1 / +2.2 ps | signoff slack, R7 |
| Slew at SS, output pins included | at most 320 ps | 294.7 ps | signoff electrical, R7 |
| Output transition at the pins, 10 fF, SS | at most 320 ps | `scan_out` up to 68.9 ps, others up to 269.2 ps (`call_data[18]`) | timing models, R7 |
| Output transition at the pins, 10 fF, FF | at most 320 ps | `scan_out` up to 33.4 ps, others up to 127.7 ps | timing models, R7 |
| Port register skew, SS | at most 46.9 ps | 27.1 ps | signoff clocks, R7 |
| Clock-pin slew at TT | at most 60 ps | 54.9 ps | signoff clocks, R7 |
| Static IR drop | at most 3% | 1.34% (9.4 mV) | signoff ir, R7 |
| DRC, LVS, routing | clean | pass, pass, 0 violations | signoff drc, lvs, routing, R7 |
| Power at the workload | - | 52.7 mW (SRAMs 40.0, clock 3.2) | signoff power, R7 |
| Hand-off model check | all items | 136 of 136, every output within 320 ps | make handoff, R7 |
| `make signoff` from a clean checkout | one command, exit status the verdict | R7: 130 min 15 s, exit 2 (`rebuilt` only, views of release 1.1); R8: 145 min 38 s, exit 0, SIGNOFF PASS | R7 (5872187), R8 (a21ae0d) |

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
20.6 minutes on commit 9414aba. In a fresh clone of commit e194322 with
an empty HOME on this machine, `make test` ended `test_all: 4 passed, 0
failed` in 18 min 1 s, beside a 12-thread routing run and a 3-thread
sign-off run. A first try in a fresh clone of a21ae0d failed its
model step with `No module named pytest`, since this machine had not
installed pytest yet; `.ci/run` installs it before calling `make test`.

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
