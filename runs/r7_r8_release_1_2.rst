.. ============================================================================
.. r7_r8_release_1_2.rst : runs R7 and R8, release 1.2
.. ============================================================================

==============================================================
Runs R7 and R8: scan outputs buffered to the pin, release 1.2
==============================================================

Release 1.1 signed off, but its measured timing models gave 14 of the 20
``scan_out`` pins more than 320 ps of transition into 10 fF at SS, the
slowest (``scan_out[13]``) 703 ps, and no constraint limited the
transition at an output pin. Release 1.2 changes the flow and the
constraints only; the RTL stays frozen at 16f8a68. Run R7 is one ``make
signoff`` on a fresh clone of commit 5872187 with no build folder, at the
recipe's pinned 12 threads and alone on the machine; its views and
figures were committed as release 1.2 (commit a21ae0d). Run R8 is one
``make signoff`` on a fresh clone of a21ae0d, to show that the release
rebuilds. Every figure below names the run that gave it; R6 is release
1.1's clean run (r6_clean_signoff.rst).

1. Changes (commits 5872187, bc687bf)
=====================================

- flow/port_buffers.tcl: each ``scan_out`` gets a BUFx4 beside the
  chain's last flop, BUFx4 repeaters on the straight line to the pin so
  that no stretch is longer than ``JBC_SCAN_OUT_STRETCH_UM`` (80 um,
  Manhattan), and a BUFx2 at the pin. ``scan_in`` keeps its HB4 delay
  cell at the chain's first flop. The choice and its reasons, from R7's
  placement, are in doc/plan.rst, section 6.1.
- Both mode constraints (and so the flow's, which sources the ``func``
  file): ``set_max_transition 320 [all_outputs]``, the largest input
  transition of the cell library, into the 10 fF of ``set_load``.
- Makefile: ``make signoff`` runs the hand-off views, the full sign-off,
  the own checks and the power reports in turn after the flow and the
  repair round, counts the sign-off run passed only on ``SIGNOFF PASS``,
  names every failed step and fails. ``make own-checks`` runs all six
  checks and names the failed ones. Seen failing on a build folder
  without a layout and a missing configuration::

      make signoff: FAILED steps: handoff signoff-run(2:SIGNOFF ERROR: signoff/none.toml: [Errno 2] No such file or directory: 'signoff/none.toml') own-checks power-reports

- scripts/output_transitions.py, run by ``make handoff``: every output's
  slower transition at 10 fF in each of the four models, against the
  constraints' 320 ps. On release 1.1's committed views it failed::

      CHECK output_transitions 87 outputs in 4 models at 10 fF: 42 pin transitions over 320 ps, worst scan_out[13] 703.1 ps in jauja_bc_func_ss (limit <= 320 ps) FAIL

2. Judged at placement and global route (R7)
============================================

On R7's placed database (3_place.odb) the chains' last flops lie 53 to
273 um from their ``scan_out`` pins; the stage placed 33 repeaters for
the 20 outputs (none for ``scan_out[2]``, 53.6 um; three each for
``scan_out[12]``, ``[16]``, ``[17]`` and ``[18]``). The other two remedies
were measured on the same placement: joining each chain to the nearest
``scan_out`` pin would shorten no line by more than 10.9 um, and ending
each chain at its flop nearest the pins would leave 12 chains more than
80 um away (doc/plan.rst, section 6.1).

At global route the flow reported setup +0.52 ps and hold +10.0 ps, with
no overflow. A probe on 5_1_grt.odb, parasitics estimated from the global
routes at both corners, gave these slews (the worst of rise and fall):

.. table:: R7 at global route, estimated slews

   ===================================  ============  ==========================
   Pin                                  Estimate      With 19% added
   ===================================  ============  ==========================
   slowest ``scan_out`` pin             70.7 ps       84 ps
                                        (``[11]``)
   slowest input of a scan-out line     81.6 ps       97 ps
   cell (a buffer or repeater)          (pin buffer
                                        of ``[0]``)
   slowest output pin                   255.4 ps      304 ps
                                        (``call_data
                                        [18]``)
   ===================================  ============  ==========================

The 19% is the largest shortfall of the global router's estimate against
the routed slew at the scan-out buffers of run R5. Every scan-out figure
stays far below 320 ps with it; ``call_data[18]`` stays below as well.
Routed, the models of R7 give 68.9 ps for the slowest ``scan_out`` pin at
SS and 269.2 ps for ``call_data[18]``.

3. Run R7
=========

::

    git clone <main> jauja-bc && cd jauja-bc     # at 5872187
    time make signoff

From 13:21 to 15:31, 130 min 15 s, on this machine (15 cores) with the
recipe's 12 threads and nothing else running but two single-thread
probes of a few seconds on the placed and global-routed databases.

.. table:: Run R7, steps of make signoff

   ===========================  ============  ===================================
   Step                         Time          Result
   ===========================  ============  ===================================
   flow, empty folder to GDS    88 min 21 s   synthesis 2 min 41 s, global
                                              placement 9 min 56 s, tree 5 min
                                              31 s, global route 4 min 4 s,
                                              detailed route 55 min 29 s
                                              (17,879, 1,770, 774, 26, 0
                                              violations after its five passes)
   make eco-vt                  6 min 11 s    ``pass  eco_vt: setup 13.57 ps,
                                              hold 2.20 ps, 15 cells swapped``
   make handoff                 about 8 min   136 of 136 items
   signoff run, -j 8            about 13 min  ``SIGNOFF FAIL jauja_bc (not
                                              signed off): 29 passed; failed:
                                              rebuilt``
   own checks                   about 15 min  all six PASS
   make power-reports           seconds       idle 41.37, quarter 50.11,
                                              workload 65.41 mW per engine
   ===========================  ============  ===================================

``rebuilt`` failed because the committed views were still release 1.1's:
a new layout always fails it until its own views are committed. ``make
signoff`` then ended with::

    make signoff: FAILED steps: signoff-run(1:SIGNOFF FAIL jauja_bc (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults)

and exit status 2. The record check passed 18 of 18 against release 1.1's
record (every figure within 2%). Commit 5872187 had no
scripts/output_transitions.py; run on R7's views afterwards it passed::

    MODEL jauja_bc_func_ss: 87 outputs, scan_out up to 68.9 (scan_out[18]), others up to 269.2 (call_data[18]), 0 over 320
    MODEL jauja_bc_func_ff: 87 outputs, scan_out up to 33.4 (scan_out[18]), others up to 127.7 (call_data[18]), 0 over 320
    CHECK output_transitions 87 outputs in 4 models at 10 fF: worst 269.2 ps (limit <= 320 ps) PASS

The views built by R7 (the LEF, which equals release 1.1's, and the four
models) were copied into views/, and ``signoff run --record -j 8`` on R7's
build, in a folder of its own, gave ``SIGNOFF PASS jauja_bc: 29 passed``
(rebuilt 5 of 5; the record itself is not judged while it is written) in
14 min 46 s. views/ and runs/signoff.csv from R7 are commit a21ae0d.

4. Release 1.1 against R7
=========================

.. table:: Sign-off and own figures, R6 (release 1.1) and R7

   ======================================  ==========================  ==========================
   Figure                                  R6 (8fb7bf8)                R7 (5872187)
   ======================================  ==========================  ==========================
   Setup, func SS / TT / FF                +15.1 / +214.5 / +266.3 ps  +13.6 / +197.0 / +254.1 ps
   Hold, func SS / TT / FF                 +21.1 / +14.5 / +2.7 ps     +18.1 / +11.1 / +2.2 ps
   Port-register skew, SS (46.9 ps)        23.9 ps                     27.1 ps
   Clock-pin slew, TT (60 ps)              57.2 ps                     54.9 ps
   Data slew, SS (320 ps)                  318.4 ps                    294.7 ps
   Output transition at 10 fF, SS:         703.1 / 242.8 ps            68.9 / 269.2 ps
   ``scan_out`` / other outputs
   Same, FF                                619.0 / 115.0 ps            33.4 / 127.7 ps
   Static IR drop                          1.34%                       1.34%
   Power at the workload (sign-off)        52.77 mW                    52.74 mW
   Idle / quarter load of full load        5.5% / 39.7%                5.4% / 39.6%
   Engine power, idle / quarter /          41.40 / 50.14 / 65.44 mW    41.37 / 50.11 / 65.41 mW
   workload
   Clock network, quarter load             3.24 mW                     3.22 mW
   SLVT share of cells                     16.1%                       16.2%
   Cells swapped by eco-vt                 10                          15
   Cell area                               10,468.3 um2                10,438.6 um2
   Wire length                             424,003 um                  422,465 um
   Detailed route, 12 threads              59 min 16 s (beside a       55 min 29 s (alone)
                                           4-thread trial)
   make signoff                            146 min 29 s, exit 0        130 min 15 s, exit 2
                                                                       (rebuilt, above)
   ======================================  ==========================  ==========================

4.1 Power of the scan-out cells
-------------------------------

The last flops are functional registers, so the scan-out cells switch in
the ``func`` mode. From sign-off's per-instance power in the three runs of
scripts/power_ratio.py on R7 (TT, extracted parasitics), the 73 cells of
the 20 lines draw:

.. table:: Power of the scan-out line cells, R7

   ==========  ===============  ====================  ========
   Workload    Standard cells   Scan-out line cells   Share
   ==========  ===============  ====================  ========
   idle        1.364 mW         0.17 uW               0.01%
   quarter     10.027 mW        9.1 uW                0.09%
   workload    25.324 mW        26.5 uW               0.10%
   ==========  ===============  ====================  ========

They move the quarter-load ratio by less than 0.01 points. The ratio
fell from 39.7% to 39.6% with the new placement, not because of them.

4.2 Setup
---------

On R5 and R6 the worst setup path ran from a weight-fetch register into
an array product register (+15.1 ps). On R7 that path is the second worst,
at +21.1 ps (``u_weight_fetch/g_skew[2].weight[0]`` to
``u_array/g_row[2].g_lane[1].u_cell/product[14]``). The worst is now a
requantizer path at +13.6 ps, ``g_requant[0].u_requant/select_multiplier[2]``
to ``g_requant[0].u_requant/partial[34]``, from a register behind the
requantizer's stage-1 gate to one behind its stage-2 gate. Below their
last common clock buffer (``clkbuf_1_1__f_requant_clk[0]``) the launch
branch takes 138.8 ps at SS, a delay buffer (``delaybuf_25``, 38.3 ps)
that the tree builder added for balance, the stage-1 gate and two tree
levels, and the capture branch 107.2 ps, the stage-2 gate and three
levels: the capture clock comes 31.6 ps early. The data
path itself takes 837.7 ps. This is the tree imbalance below the gates of
doc/plan.rst, section 5.3, now on another pair of branches; the scan-out
cells are not on either path. Trial T3 (+7.2 ps) ran the same change on
another placement; its databases were in a build cache that is no longer
on this machine, so its worst path cannot be named now.

4.3 Hold at FF
--------------

R7's repair round found hold at -4.38 ps at FF before its swaps (R5:
-4.35 ps) and stopped at +2.20 ps after 15 clock-buffer swaps (R5: 7). The round
stops as soon as the worst hold reaches its stop margin of 2.0 ps
(scripts/eco_vt.tcl); R5 and R6 stopped at +2.66 ps only because their
last swap happened to overshoot further. Hold at FF is therefore below
release 1.1's +2.7 ps by 0.5 ps: within the limit of 0, but thin
against any allowance for the chip's flat timing, where hold inside a
block can read several ps worse than in the block alone (flat timing was
not run for this block). Raising the stop margin is a change to the
repair round and so to the released layout; it was tried on R7's routed
database after the release layout was fixed (section 6) and is not in
release 1.2.

5. Run R8
=========

::

    git clone <main> jauja-bc && cd jauja-bc     # at a21ae0d
    time make signoff

R8 started at 15:36 on this machine at the recipe's 12 threads. Beside it
ran ``make test`` twice (fresh clones of a21ae0d and e194322, about 19
minutes each), the hold trial of section 6 (``make eco-vt`` at 3 threads
and ``signoff run -j 3``, 47 minutes in all) and, from 17:53, ``signoff
run --release`` on R8's own build; its times are therefore longer than
R7's and are no figure of the recipe alone.

.. table:: Run R8 against R7

   ===========================  ============================  ============================
   Step or figure               R7 (5872187)                  R8 (a21ae0d)
   ===========================  ============================  ============================
   flow, empty folder to GDS    88 min 21 s                   103 min 29 s
   detailed route               55 min 29 s; 17,879, 1,770,   63 min 55 s; the same counts
                                774, 26, 0 violations
   make eco-vt                  6 min 11 s, 15 swaps,         6 min 34 s, the same
                                setup 13.57 ps, hold 2.20 ps
   databases                    -                             1_synth, 2_floorplan,
                                                              3_place, 4_cts, 5_1_grt,
                                                              5_route, base and eco
                                                              6_final.odb and the eco
                                                              netlist equal to R7's byte
                                                              for byte
   make handoff                 136 of 136                    136 of 136; output
                                                              transitions PASS (worst
                                                              269.2 ps); LEF and models
                                                              equal to views/
   signoff run, -j 8            SIGNOFF FAIL (rebuilt only,   ``SIGNOFF PASS jauja_bc: 30
                                release 1.1's views)          passed`` (rebuilt 5 of 5,
                                                              record 18 of 18)
   sign-off figures             setup +13.6 ps, hold +2.2 ps  the same to the last digit
                                FF, power 52.738 mW, cell
                                area 10,439 um2, wire
                                422,465 um
   own checks                   all six PASS                  all six PASS, the same
                                                              figures (idle 5.4%, quarter
                                                              39.6%)
   make signoff                 130 min 15 s, exit 2          145 min 38 s, exit 0, ``make
                                                              signoff: every step
                                                              passed``
   ===========================  ============================  ============================

Then ``signoff run --release -j 8`` on R8's build, in a folder of its
own, beside R8's last own checks (14 min 55 s)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS jauja_bc: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.2 is commit a21ae0d: R7's layout and views, rebuilt by one
``make signoff`` from a clean clone (R8) byte for byte and signed off.

6. Trial: the repair round's hold stop margin at 6 ps
=====================================================

After R7 had fixed the release layout, a copy of R7's build folder ran
``make eco-vt NUM_CORES=3`` with the stop margin of scripts/eco_vt.tcl
raised from 2.0 to 6.0 ps (and its limit of 100 hold rounds to 300),
beside R8. The round took the same 15 swaps as R7's and 23 more, all
clock buffers to their SLVT twins, and stopped at +5.62 ps when no clock
buffer above ``u_array/g_stage_tile[0].kind[1]`` raised the worst hold
further (38 swaps, 9 min 23 s with its final report and GDS)::

    pass  eco_vt: setup 13.57 ps, hold 5.62 ps, 38 cells swapped

``signoff run -j 3`` on that variant (37 min 13 s, beside R8's routing)
ended ``SIGNOFF FAIL jauja_bc (not signed off): 29 passed; failed:
rebuilt``, the views not being built for it. Against R7:

.. table:: Hold stop margin 6 ps against R7's 2 ps (sign-off)

   ===============================  ==========================  ==========================
   Figure                           R7 (2 ps)                   Trial (6 ps)
   ===============================  ==========================  ==========================
   Setup, func SS / TT / FF         +13.6 / +197.0 / +254.1 ps  +13.6 / +198.6 / +252.1 ps
   Hold, func SS / TT / FF          +18.1 / +11.1 / +2.2 ps     +14.3 / +11.7 / +5.6 ps
   Port-register skew, SS           27.1 ps                     32.6 ps (limit 46.9 ps)
   Clock-pin slew, TT               54.9 ps                     54.9 ps
   Power at the workload            52.74 mW                    52.76 mW
   Clock network power              3.24 mW                     3.25 mW
   ===============================  ==========================  ==========================

Hold at FF rises by 3.4 ps for no setup at SS, 0.02 mW and 5.5 ps of the
port-register spread; the quarter-load ratio, the views and the own
checks were not measured for it. It is the next release's change to the
repair round, to be made and judged from a clean ``make signoff``; it is
not in release 1.2.
