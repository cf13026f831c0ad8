.. ============================================================================
.. r6_clean_signoff.rst : run R6, make signoff from a clean checkout
.. ============================================================================

=======================================================
Run R6: one ``make signoff`` from a clean checkout
=======================================================

Run R6 is ``make signoff`` as one command on a fresh clone of commit
8fb7bf8, with no build folder, at the recipe's pinned 12 threads. Before
it, the hand-off models were changed to measure their output arcs at the
pins (section 1), so that ``make handoff``, the last project script that
failed on run R5's released layout, passes. Section 4 is trial T3, which
ran beside R6 at 4 threads on a copy of its own.

1. Output arcs of the timing models (commit 8fb7bf8)
=====================================================

On R5's released layout ``make handoff`` missed two items of its model
check: the ``scan_out[0]`` arc of the two ``shift`` models, 343.6 ps in
the model against 352.2 ps in the block at SS, and 205.3 ps against
219.2 ps at FF. OpenSTA's ``write_timing_model`` times each output arc at
the pin's last driver, with the net as one lumped load that it writes as
the pin's capacitance (31.6 fF for ``scan_out[0]``), and without the
wire's resistance. A probe on the same database at SS, shift mode, 10 fF
on the pin, showed where the difference lies::

    u_register_port/u_ack_sync/q$_DFF_P_/QN   196.490
    jbc_port_buffer_scan_out_0_/Y   41.601 fF  slew 279.105   265.950
    scan_out[0] (out)                          slew 393.642   365.298

The wire from the port buffer, beside the chain's last flop, to the pin
takes 99.3 ps, which the lumped model partly counts as a slower driver.
scripts/handoff_model.tcl now measures every output table again on the
block, the delay from the clock pin and the transition at the pin, at
each load of its index taken as the external load, and writes the output
pins without capacitance. The SPEF is read once for each of the nine loads
that the tables use (a model takes about 5 minutes at 2 threads; ``make
handoff`` now makes the four side by side). The model check's tolerance
for output arcs went from 2 ps or 2% to the 1 ps or 1% of every other
item.

``make handoff`` on R5's released layout (eco 6_final.odb) with these
scripts: 136 of 136 items pass in 6 min 45 s. The largest difference of
an output arc is 0.12 ps (``patch_tready``, ``func`` SS), and
``scan_out[0]`` gives 352.29 ps against 352.22 ps at SS and 219.18 ps
against 219.18 ps at FF. The views in views/ were rebuilt from it.

The measured tables show what the lumped ones hid. Into 10 fF, 14 of the
20 ``scan_out`` pins switch in more than 320 ps at SS, the slowest
(``scan_out[13]``) in 703 ps, and 7 at FF, up to 619 ps; the other 67
outputs switch within 243 ps at SS. No limit checks the slew at an output
pin, since the constraints set none; sign-off's electrical check reads
the limits of Liberty and the SDC. Trial T3 (section 4) is the fix.

2. Run R6
=========

Commands, from a folder holding the lock beside the checkout, as the
project's lock check expects::

    git clone <main> jauja-bc && cd jauja-bc && git checkout 8fb7bf8
    time make signoff

The clone had no build folder. The run started at 00:33 and ended with
exit status 0 after 146 min 29 s. Every step of the recipe passed:

.. table:: Run R6, steps of make signoff

   ===========================  ============  ===================================
   Step                         Time          Result
   ===========================  ============  ===================================
   flow, empty folder to GDS,   99 min 57 s   placement and floorplan checks
   12 threads                                 pass; router 0 violations after 5
                                              passes
   make eco-vt                  6 min 27 s    ``pass  eco_vt: setup 15.09 ps,
                                              hold 2.66 ps, 10 cells swapped``
   make handoff                 about 7.5     136 of 136 items
                                min
   signoff run, -j 8            16 min 21 s   ``SIGNOFF PASS jauja_bc: 30 passed;
                                              not applicable: frozen, antenna,
                                              levels, faults`` (record 18 of 18,
                                              rebuilt 5 of 5)
   own checks                   about 16 min  all six PASS
   make power-reports           seconds       idle 41.40, quarter 50.14,
                                              workload 65.44 mW per engine
   ===========================  ============  ===================================

The times of the hand-off views and own checks are from the dates of
their files; the others from the logs. The flow's own times, against
R5's:

.. table:: Run R6, flow stage times at 12 threads

   ============================  ============  ============
   Stage                         R6            R5
   ============================  ============  ============
   synthesis                     3 min 13 s    3 min 2 s
   floorplan                     1 min 11 s    59 s
   global placement              12 min 6 s    9 min 19 s
   resize, detailed placement    4 min 39 s    3 min 20 s
   clock tree and repair         6 min 43 s    5 min 5 s
   global route and repair       6 min 20 s    4 min 46 s
   detailed route                59 min 16 s   53 min 29 s
   fill and final report         5 min 24 s    4 min 28 s
   flow total (ORFS)             98 min 52 s   85 min 38 s
   ============================  ============  ============

R6 was slower than R5 by 13 minutes because trial T3 ran beside it at 4
threads from placement to global routing (16 threads on 15 cores for most
of the flow). The figures are the same: at 12 threads the flow repeats
exactly. The databases of R6 and R5 are equal byte for byte at every
stage compared (1_synth.odb, 2_floorplan.odb, 3_3_place_gp.odb,
4_cts.odb, 5_1_grt.odb, base and eco 6_final.odb, the final netlists);
the synthesized Verilog differs only in the source paths of its ``src``
attributes, and the GDS only in the dates of its library and structure
records (equal with those zeroed, 165 records). Sign-off's figures equal
R5's to the last digit: setup +15.09 ps, hold +2.658 ps at FF, power
52.77 mW, IR drop 1.34%, cell area 10,468.25 um2, wire 424,002.6 um.
The hand-off views built by R6 equal the committed ones byte for byte.

3. Release 1.1
==============

``signoff run --release -j 3`` on R6's build (commit 8fb7bf8), in a
folder of its own, beside trial T3's detailed routing at 12 threads::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS jauja_bc: 30 passed; not applicable: frozen, antenna, levels, faults

It took 35 min 45 s. Release 1.1 is commit 8fb7bf8: the layout of release
1.0 (5e97ca8), built again by one command, with the timing models whose
output arcs are measured at the pins.

4. Trial T3: scan outputs with buffers at both ends (not on main)
=================================================================

T3 ran on a copy of commit 8fb7bf8 at 4 threads from an empty folder,
with two changes:

- flow/port_buffers.tcl: each scan output gets a BUFx4 beside the chain's
  last flop and a BUFx2 at the pin, so that the wire to the pin is short
  and the long one ends at a cell input whose slew the flow's repair
  sees;
- both SDC files: ``set_max_transition 320 [all_outputs]``, so that the
  flow's repair and sign-off also judge the slew at the pins.

Version 2 added BUFx4 repeaters on the straight line from the first
buffer to the pin buffer, so that no stretch is longer than 80 um of
Manhattan length (35 repeaters for the 20 outputs; the longest output
runs 273 um from its last flop). The reason: on R5 the global router's
estimate of the scan-out buffers' output slew read 14 to 19% below the
routed value (``scan_out[13]``: 312 ps estimated, 356.7 ps at sign-off;
its pin 589 ps estimated, 703 ps measured), and version 1 left the input
of ``scan_out[19]``'s pin buffer at 279 ps estimated, within the flow's
10% slew margin but not within that error.

.. table:: Trial T3 at global route (flow report; slews estimated at SS
           from the global routes)

   ===========================  ============  ============  ============
   Figure                       R5            T3 v1         T3 v2
   ===========================  ============  ============  ============
   setup WNS                    -1.1 ps       +0.3 ps       -0.6 ps
   hold WNS                     +9.5 ps       +9.5 ps       +6.6 ps
   overflow                     0             0             0
   design area                  16,204 um2    16,216 um2    16,252 um2
   hold buffers reported, tree  1,320         848           102
   hold cells in the database,  383           not kept      434
   after the tree stage
   hold cells in the database,  465           498           494
   after global route
   slew at the scan-out pins    up to 589 ps  up to 74 ps   up to 71 ps
   slowest scan-out cell input  -             279 ps        82 ps
   ===========================  ============  ============  ============

The count of hold buffers that the tree stage's repair reports
(``RSZ-0032 Inserted N hold buffers``) is not the count that stays in the
database: counted by their names (``hold`` and a number), R5's 4_cts.odb
holds 383 (366 HB4 delay cells, 16 BUFx2), with numbers from 5656 to 6974,
so that most of the 1,320 were taken out again within the same repair;
T3 v2 reported 102 and holds 434, the running count in its log having
dropped from 649 to 7 part way while the area kept growing; R4 reported
437 and holds 528. The 1,320 of R5, listed as an open item since R5, are
thus no rise in the cells that the tree stage leaves.

T3 v2 then went on from its global-routed database with ``make gds
NUM_CORES=12`` and ``make eco-vt NUM_CORES=12``, beside R6's release run
and a ``make test``. Detailed routing took 62 min 22 s::

    [INFO DRT-0199]   Number of violations = 17724.
    [INFO DRT-0199]   Number of violations = 1637.
    [INFO DRT-0199]   Number of violations = 836.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The flow's final report gave setup +7.2 ps; the repair round found hold
at -0.27 ps and swapped two clock buffers to SLVT::

    pass  eco_vt: setup 7.22 ps, hold 2.52 ps, 2 cells swapped

``signoff run -j 12`` on T3's layout (the flow variant eco, 11 min 42 s)::

    SIGNOFF FAIL jauja_bc (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The one failure is expected: no hand-off views were built for the trial,
so the committed ones, R5's, differ. The record check passed (18 of 18
within 2%).

.. table:: Trial T3 v2 routed, against R5's released layout (sign-off)

   ===================================  ======================  ======================
   Figure                               R5 (release 1.0, 1.1)   T3 v2
   ===================================  ======================  ======================
   setup, func SS / TT / FF             +15.1 / +214.5 /        +7.2 / +203.6 /
                                        +266.3 ps               +258.9 ps
   hold, func SS / TT / FF              +21.1 / +14.5 / +2.7    +22.6 / +8.3 / +2.5
                                        ps                      ps
   worst slew, SS                       318.4 ps (a flop's      267.8 ps
                                        scan input)             (``call_data[18]``)
   slowest ``scan_out`` pin, SS, 10 fF  703 ps (model)          69.3 ps
   clock-pin slew, TT                   57.2 ps                 54.3 ps
   power at the workload                52.77 mW                52.80 mW
   IR drop                              1.34%                   1.34%
   cell area                            10,468 um2              10,515 um2
   wire                                 424,003 um              422,956 um
   ===================================  ======================  ======================

The slowest ``scan_out`` pin of T3 is from OpenSTA on sign-off's SS
parasitics with the ``func`` constraints; its worst slew is now taken
over the output pins too, since T3's constraints limit them. T3 ran its
stages before detailed routing at 4 threads, so ``make signoff`` at 12
threads need not give the same layout; it is not on main.
