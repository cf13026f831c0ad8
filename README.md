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

![jauja_bc routed, run R9](doc/figures/jauja_bc_routed.png)

The picture is the flow's final drawing of run R9's layout, the layout of
release 1.3 (the variant eco after the metal-free repair round), reduced
by scripts/routed_picture.sh: the history pair in the north-west corner,
the feature, weight and parameter macros along the south edge, and the
standard cells spread over the rest of the core.

## Status

**Release 1.3 is commit 35318d8 (local tag release-1.3). Sign-off passes
on its layout (SIGNOFF PASS jauja_bc: 29 passed), but the quarter-load
power target is missed at SS (41.4% against 40%, listed in
signoff/pending), and the release bars (`signoff run --release`) fail on
mutants caught by the design's own bench (83.3% against 85%).**

- Layout: run R9, one `make signoff` on a clean checkout with no build
  folder at the pinned 12 threads (RTL of 8a30be2, flow of 20b0d6e), 90
  min to the routed final database and 148 min 44 s in all. Sign-off
  judges the flow variant eco, after the metal-free repair round with its
  leakage recovery (doc/plan.rst, section 6.4). With R9's views
  committed, `signoff run --record` on that layout ends **SIGNOFF PASS
  jauja_bc: 29 passed** (rebuilt 5 of 5). The run, its exit status and
  the runs before it are recorded in runs/r9_release_1_3.rst.
- Power is judged at SS 0.63 V 100 C, where the locked limits place it.
  The standard cells leak 0.62 mW at full load, 0.75 mW at quarter load
  and 0.86 mW idle (sign-off's power check through
  scripts/power_ratio.py, R9).
- `signoff run --release -j 6` on R9's build at 35318d8: **SIGNOFF FAIL
  jauja_bc: 29 passed; failed: mutants** (19 min 44 s). At a release only
  the design's own bench counts, and it catches 25 of 30 mutants (83.3%
  against 85%; survivors 3, 6, 15, 21, 26). Mutant 3 (row 1's MAC enable
  loses its product-stage term, `chain_valid[2]` stuck at 0) changes no
  clock edge of any cell in a reachable state with `scan_en` low, because
  the sequencer issues every tile as a run of at least 8 steps: the proof
  is doc/design_review.rst, section 5.4, and `python3 tests/mac_chain.py`
  binds a check into the array that counts every middle term and fails
  when neither outer term covers it (all 11 bench runs pass; a sequencer
  that leaves out single steps fails it). Sign-off still counts mutant 3
  as a survivor. The full run with the probe bench catches 28 of 30
  (survivors 3 and 6; mutant 6 has the proof of section 5.3).
- Not done: a second clean `make signoff` of the release commit itself,
  to show that it rebuilds and exits with every step passed. It would
  still exit non-zero, since the quarter-load check fails.

**RTL**: frozen at commit 16f8a68 and changed once since, at 8a30be2, for
the exponential table. The die is 205.632 x 146.880 um (30,203 um2,
aspect 1.400), the core 201.312 x 142.560 um; the netlist fills 52.9% of
the core at floorplan and 56.7% when routed (run R9).

**How the released layout is built**: `make signoff` runs `make gds` at
12 threads from an empty build folder, then `make eco-vt` (the metal-free
repair round, scripts/eco_vt.tcl: SLVT twins for setup, slew and hold, then
leakage recovery; on R9 no cell needed SLVT and 64,432 cells went one step
higher), and then, each even after an earlier one failed, `make handoff`,
the full `signoff run` at `-j 8`, the own checks and `make
power-reports`. It fails if any of them failed (`make signoff: FAILED
steps: ...`). Sign-off judges the flow variant eco. Because the
quarter-load check fails, `make signoff` on release 1.3 ends with
`FAILED steps: own-checks`.

**Earlier repair scripts**: flow/eco.tcl (`make eco`, the repair round
with rerouting) is kept in the tree, outside `make signoff` and CI; it
last ran on run R3's layout at commit f95be01 (runs/r3_closure.rst,
section 6) and did not converge.

**Durations depend on the host.** On this machine (15 cores, 48 GiB, the
pinned 12 threads): R9 took 148 min 44 s for the whole `make signoff`,
90 min of it to the routed final database, with other runs beside it; R7
(release 1.2) took 130 min 15 s alone. On another
machine of the same kind, release 1.1's `make signoff` took 5 h 10 min
(figures from that machine; its logs are not in this repository), so a
release run is started early in a working session.

Closed (run R9, released layout):

- Function: bench (15 of 15 items, `runner_up` included), coverage,
  mutants (93.3%, control 100%), gate-level runs, equivalence, RTL match,
  structure and clock-domain crossings.
- Timing at SS, TT and FF in both modes: setup +10.0 ps and hold +1.0 ps
  worst; clocks (port-register skew 39.6 ps against 46.9 ps at SS, clock
  pin slew 59.6 ps against 60 ps at TT); slew (316.9 ps at SS against 320
  ps, at `call_data[22]`), capacitance and port buffers.
- Output transitions at the pins: every output within 320 ps into 10 fF
  at SS and FF in the models (at most 317.1 ps at SS), `scan_out` within
  68.7 ps.
- Placement, macros, power grid, routing (no violation), DRC, LVS, static
  IR drop (1.65% at SS), power, parasitics, corners, SDC, exceptions, the
  hand-off views held equal to the committed ones, and the record.
- The project's own checks, except the quarter-load power: idle 8.6% of
  full load at SS (limit 15%), 99.7% of flops behind clock gates, SLVT
  6.0%, scan shift on 20 chains, no unknown control output, history
  latency 3.
- The hand-off views: `make handoff` passes every model item and the
  output-transition check.

Open, weak or not done:

- **Quarter-load power at SS: 41.4% of full load against 40%** (own
  check, R9; signoff/pending). Without leakage the quarter-load run draws
  38.9%; the standard cells leak 0.62 mW at full load, 0.75 mW at quarter
  load and 0.86 mW idle, so about 0.3 mW of leakage at full load would
  meet the limit. Most of what remains is in SLVT cells that synthesis
  placed on the critical paths. A trial with synthesis in LVT alone (T4)
  had 40% less leakage and equal timing at global route, but its setting
  never reached the synthesis of `make gds` and was taken out (6bb31e2);
  it is the next step, as a new layout.
- **The release bars fail on mutants** (`signoff run --release`: 25 of
  30 by the design's own bench, against 85%). Mutant 3 is answered by a
  proof and an own check outside `make test` (above), which sign-off does
  not count; mutants 15, 21 and 26 are caught only by the probe bench,
  which does not count at a release.
- Thin margins after the leakage recovery: hold +1.0 ps at FF (flat chip
  timing, where hold inside a block can read several ps worse, was not
  run), data slew 316.9 ps and the slowest output 317.1 ps against 320 ps,
  since output drivers took RVT twins, and clock-pin slew 59.6 ps against
  60 ps. The recovery keeps 10 ps of setup but no slew or hold margin
  beyond the limits.
- The tree's balance target of doc/plan.rst, section 5.3 (every register
  within 30 ps of the mean) is still missed.
- The repair round with rerouting (`make eco`) does not converge (run R3)
  and is not used.
- A new layout fails sign-off's `rebuilt` check until its own views are
  committed, so a release takes two runs; the second, on the release
  commit, was not run for release 1.3.

## Targets and results

Each figure names the run that made it. Sign-off figures come from the
full `signoff run` on R9's layout (RTL of 8a30be2, flow of 20b0d6e),
recorded in runs/signoff.csv at commit 35318d8; power figures are at SS
0.63 V 100 C; the flow figures come from the runs in runs/README.rst.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clocks per 32 calls | at most 1,536 | 1,480 a batch in steady state; mean 1,462 from the 64th call to the last | specification, section 3.3; signoff bench, R9 |
| Bench runs | all pass | 15 of 15 items | signoff bench, R9 |
| Quality never falls as the runner-up drops | no fall over d = 0 to 255 | 0 falls | bench run `runner_up`, R9 |
| Line and branch coverage | at least 90% | 98.9% and 98.3% | signoff coverage, R9 |
| Mutants caught (all, control) | 85%, 70% | 93.3% with the probe bench, 83.3% by the design's own bench (fails the release bar), 100% | signoff mutants, R9; `--release` |
| Reference model tests | all pass | 134 of 134 | pytest, 35318d8 |
| Crossings, gate-level runs, equivalence | pass | pass | signoff, R9 |
| Cells after synthesis | at most 100,000 (first estimate 50,000) | 78,208 | signoff size, R9 |
| Utilization at floorplan | 52% | 52.9% | check_floorplan, R9 |
| Die aspect, long side west to east | 1.4:1 | 1.400 (205.63 x 146.88 um) | R9 |
| Die area (fixed at RTL freeze) | 30,203 um2 | 30,203 um2 | signoff goals, R9 |
| Global-route overflow | 0 | 0 | R9 |
| Detailed routing | 0 violations | 0 | signoff routing, R9 |
| Scan chains | at most 500 flops, one clock each | 20 chains, longest 435, shift simulation passes | R9 final database, 1d76e0f |
| Flops behind clock gates | at least 92% | 99.7% | scripts/gating_share.py, R9 |
| SLVT share of cells | at most 28% | 6.0% | scripts/vt_share.py, R9 |
| History read latency | at most 5 clocks | 3 | scripts/history_latency.py (RTL) |
| No unknown control output after reset | none | 0 of 2,171 samples | scripts/fourstate_sim.py (RTL) |
| Idle power / full load, SS 0.63 V 100 C | at most 15% | 8.6% (leakage 0.86 of 1.72 mW) | scripts/power_ratio.py, R9 |
| Quarter-load power / full load, SS 0.63 V 100 C | at most 40% | **41.4% (missed; leakage 0.75 of 8.30 mW)** | scripts/power_ratio.py, R9 |
| Full-load standard-cell power, SS 0.63 V 100 C | - | 20.06 mW, of which leakage 0.62 mW | scripts/power_ratio.py, R9 |
| Setup slack, routed (func SS / TT / FF) | at least 0 | +10.0 / +180.5 / +252.8 ps | signoff slack, R9 |
| Hold slack, routed (func SS / TT / FF) | at least 0 | +19.5 / +9.1 / +1.0 ps | signoff slack, R9 |
| Slew at SS, output pins included | at most 320 ps | 316.9 ps | signoff electrical, R9 |
| Output transition at the pins, 10 fF | at most 320 ps | at most 317.1 ps at SS, 139.6 ps at FF; `scan_out` at most 68.7 ps | timing models, R9 |
| Port register skew, SS | at most 46.9 ps | 39.6 ps | signoff clocks, R9 |
| Clock-pin slew at TT | at most 60 ps | 59.6 ps | signoff clocks, R9 |
| Static IR drop, SS | at most 3% | 1.65% (10.4 mV) | signoff ir, R9 |
| DRC, LVS, routing | clean | pass, pass, 0 violations | signoff drc, lvs, routing, R9 |
| Power at the workload, SS 0.63 V 100 C | - | 50.4 mW (SRAMs 40.0, clock 2.7, leakage 1.47 with the SRAMs) | signoff power, R9 |
| Hand-off model check | all items | every item, every output within 320 ps | make handoff, R9 |
| `make signoff` from a clean checkout | one command, exit status the verdict | R9: 148 min 44 s (90 min to the final database), exit 2: sign-off FAIL on `rebuilt` and `record` until its views were committed, then SIGNOFF PASS; own checks FAIL on quarter-load power and on the scan models fixed in 1d76e0f | R9 (ccd8100, 20b0d6e) |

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
20.6 minutes on commit 9414aba. In a fresh clone of commit 35318d8 with
an empty HOME on this machine, `make test` ended `test_all: 4 passed, 0
failed` in 16 min 40 s, beside a sign-off run and R9's own checks.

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
build/signoff/jauja_bc_base`. `python3 tests/mac_chain.py` runs every
bench run with a check bound into the MAC array (doc/design_review.rst,
section 5.4), and `python3 tests/softmax_carry.py` checks the argument of
section 5.3; neither is part of `make test`.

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
