.. ============================================================================
.. r4_r5_closure.rst : runs R4 and R5, the tree stage reworked
.. ============================================================================

=====================================================================
Runs R4 and R5: the array's branch later, SRAM clocks on own buffers
=====================================================================

1. What R3 left
===============

Run R3 (runs/r3_closure.rst) ended SIGNOFF OPEN with three classes open,
each traced to one cause in the tree stage or the scan stage:

- setup -2.8 ps at SS: the weight registers' paths into the array's
  product registers. The array's registers, behind two and three clock
  gates, arrive earliest, and the tree's repair stopped at -10.4 ps on
  that class.
- hold -16.4 ps at SS from ``scan_in[15]`` to a chain's first flop, which
  the tree stage had given three BUFx2 on its clock pin; after routing it
  sat 72 ps after the reference register that sign-off picks for the
  input budgets.
- slew 345.8 ps at SS at the ``scan_out[10]`` port buffer, which sat at
  its pin, 83 um from the chain's last flop (an SDFHx1 drove the wire).

A probe on R3's global-routed database (placement parasitics at SS, two
threads each, not committed) inserted one to three BUFx4 below the
array's unit gate and timed the block by class of path (start and end
unit, worst slack, endpoints under 30 ps):

.. table:: Array-branch probe on R3's global-routed database (SS, ps)

   ======================  ========  ========  ========  ========
   Class                   none      one       two       three
   ======================  ========  ========  ========  ========
   weight fetch to array,  -4.8      +5.5      +28.3     over 30
   setup
   other into array, hold  +12.2     +4.4      -10.5     -25.3
   array to other units,   over 30   over 30   over 30   over 30
   setup
   ======================  ========  ========  ========  ========

Two buffers were taken (flow/config.mk, ``JBC_ARRAY_CLOCK_DELAY``); the
hold they cost is repaired in the tree stage.

A check of R3's final database with the router's own checker
(``drt::check_drc`` on 6_final.odb as written, no change, three threads,
8 min 21 s) reported 735 violations (515 Lef58EolKeepOut, 123 metal
spacing, 44 corner spacing, 39 end-of-line spacing, 14 minimum width; 396
on M2, 283 on M3), where the flow's router had ended with none and
sign-off's DRC passes on the GDS. A detailed route started on a reloaded
routed database begins from these, which fits the ECO round of R3
reworking the whole block in its first pass. Which step after the router
causes them (filler insertion, the final stage, or the reload itself) was
not found.

2. Run R4 (commit 26dbb6b), stopped in detailed routing
========================================================

R4 ran ``make signoff`` from an empty build folder with three changes:
two BUFx4 below the array's gate ahead of the SRAM pins and the port
registers (flow/post_cts.tcl), the scan ports left out of the
port-register moves, and the scan-out buffers placed at the chain's last
flop (flow/port_buffers.tcl). The tree stage met timing:

.. table:: Run R4, flow reports

   ============  ========  ========  =========  ============  =========
   Stage         WNS (ps)  TNS (ns)  Hold (ps)  Hold buffers  Area
   ============  ========  ========  =========  ============  =========
   clock tree    +0.3      0         +9.0       437           -
   global route  +0.04     0         +10.0      107           16,312 um2
                                                              (57%)
   ============  ========  ========  =========  ============  =========

Global routing had no overflow (M2 60.2%, M3 37.2%). ``make
clock-report`` on the tree stage's database (placement parasitics) then
showed the tree broken in two ways that sign-off fails:

::

    core_clk  slow      138 registers,  -63.2 to +136.0, limit 46.9, 11 over
    core_clk  typical   138 registers,  -45.3 to +107.3, limit 46.9, 6 over
    typical  12 clock pins over 60 ps
    typical    62.8 u_call_egress/u_skid_gate/u_icg

The run was stopped in detailed routing. The tree stage's log gives the
cause. The west history bank's clock pin was hung straight on
``clknet_2_2__leaf_core_clk``, whose driver stood 183 um away (no tree net
lay within 100 um of the pin), and that leaf net also fed the 13
call-egress clock gates, whose clock pins then slewed at 308 ps at SS.
The slew split gave the 13 gates one BUFx4, which still slewed at 89.6 ps
on their 28 fF; after the port-register moves the second split chained a
second BUFx4 above twelve of them, and their registers, measured before
that split, ended up to 136 ps late.

3. Trial trees on R4's placement
================================

Two trials of the tree stage ran on R4's placed database at 12 threads,
each judged with ``make clock-report``:

- T1: each SRAM on a BUFx8 of its own at the chosen net's driver, the
  rest as R4. The history banks left the leaf net, but the call-egress
  gates still slewed at 89.6 ps at SS behind two chained BUFx4, and 9 port
  registers stayed over at SS.
- T2: as T1, with the SRAM net chosen by its predicted pin arrival (45 ps
  and 0.85 ps per um, fitted to T1's six SRAMs), BUFx8 for the slew
  splits, and the port registers measured and moved a second time after
  the second split. Every clock pin slewed within 54.1 ps at TT (60.5 ps
  at SS), all six SRAMs arrived 77 to 136 ps ahead of the mean, and the
  tree's repair ended at +0.8 ps setup and +10.0 ps hold with 368 hold
  buffers. Five port registers were still over at SS (up to +78.8 ps, the
  last flop of chain 16): with the scan ports left out of the moves, the
  chains' first and last flops were never moved, yet sign-off counts them
  as port registers in the ``func`` mode (R3's 138).

So the scan ports went back into the moves, and the hold of the shift-in
paths was given margin in the scan stage instead: each ``scan_in`` gets
an HB4 delay cell beside the chain's first flop (those paths keep more
than 400 ps of setup in the ``func`` mode), and each scan-out buffer sits
beside the chain's last flop.

4. Run R5 (commits 667e486 and 9be815b)
========================================

R5 is ``make signoff`` from an empty build folder at 12 threads with T2's
tree stage and the scan changes above. It stopped after placement, 13 min
48 s in, at the project's floorplan check (scripts/check_floorplan.tcl),
whose walk along the scan chains did not pass the new HB4 cell at each
``scan_in``::

    FAIL  scan_chains            not stitched in 3_3_place_gp.odb (target stitched)

The walk was fixed (commit 9be815b; no stage input changed), and the run
went on from the placed database with ``make gds NUM_CORES=12`` (71 min
50 s); the rest of the recipe was run step by step. The flow took 85 min
38 s in all from the empty folder to GDS:

.. table:: Run R5, stage times at 12 threads

   ========================  ==========
   Stage                     Time
   ========================  ==========
   synthesis                 3 min 2 s
   floorplan                 59 s
   global placement          9 min 19 s
   resize, detailed          3 min 20 s
   placement
   clock tree and repair     5 min 5 s
   global route and repair   4 min 46 s
   detailed route            53 min 29 s
   fill and final report     4 min 28 s
   ========================  ==========

The tree stage (``make clock-report`` on 4_cts.odb, placement parasitics)
met every target of doc/plan.rst, section 5.3: port registers -25.1 to
+17.3 ps about the mean at SS (none over), every clock pin within 54.3
ps at TT, the six SRAM clock pins 61 to 130 ps ahead of the mean at SS.
Its repair ended at -4.3 ps setup (TNS -0.031 ns) and +5.6 ps hold with
1,320 hold buffers reported (R4: 437; the database holds 383, as
r6_clean_signoff.rst, section 4, found later). Global routing had no
overflow (M2 60.0%, M3 36.9%), and its repair ended at
-1.1 ps setup (TNS -0.002 ns) and +9.5 ps hold, 16,204 um2 (56%).
Detailed routing left 17,505 violations after its first pass (R3: 18,619)
and none after five passes::

    [INFO DRT-0199]   Number of violations = 17505.
    [INFO DRT-0199]   Number of violations = 1692.
    [INFO DRT-0199]   Number of violations = 788.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 0.

The flow's final report: setup +15.1 ps, hold -4.9 ps at FF (one path
shown), three slew misses at the scan-out buffers' outputs.

5. Sign-off of R5's own layout
==============================

``signoff run -j 8`` on the flow variant base (20 min 9 s, with the R3
pending list): SIGNOFF FAIL, 27 passed; failed slack and rebuilt, open
electrical. Setup passes at every corner (+15.1 ps at SS, the worst path
again a weight register into an array product register), and hold at SS
and TT (+20.9 and +5.5 ps); clocks pass (clock-pin slew 57.2 ps at TT),
and the five pending rows of R3's hold and setup misses failed because
nothing fails under them any more. Left:

::

    fail hold/func/FF: -0.004347 ns (at least 0), u_sequencer/step_kind[1]$_DFFE_PP_/QN
         to u_array/g_stage_tile[0].kind[1]$_DFF_P_/D; 2 of 17442 endpoints miss
    fail slew/func/SS: 3 pins over; worst jbc_port_buffer_scan_out_13_/Y 0.3567 ns (at most 0.32)

- Hold at FF: a sequencer register into two array registers, whose clock
  the two array-branch buffers made later; the block's worst hold was
  +9.5 ps at global route, and this path -4.3 ps after routing.
- Slew: the scan-out buffers, now beside the chains' last flops, drive the
  long wire to their pins; the flow's repair saw no slew miss at global
  route.
- rebuilt: the committed views were R3's.

The hand-off check failed one item of the shift model at FF (``scan_out[0]``
at 205.3 ps in the model against 219.2 ps in the block), on one of the
slow scan-out edges.

6. Metal-free repair round (make eco-vt)
========================================

Both misses lie within what a swap of threshold flavour can mend, since
LVT and SLVT cells of ASAP7 share their layout but for the implant, and
the round's router, which did not converge on R3, is then not needed.
``make eco-vt`` (scripts/eco_vt.tcl) gave the three scan-out buffers SLVT
twins and, for the hold miss, the clock buffers above the two array
registers, leaf first, each kept only where the worst hold of the block
rose and setup kept its 3 ps margin::

    Hold: clkbuf_1_1__f_u_array\/tile_clk\[0\] to BUFx8_ASAP7_75t_SL, worst hold -4.35 -> -2.88 ps (setup 15.09 ps)
    Hold: clkbuf_0_u_array\/tile_clk\[0\] to BUFx8_ASAP7_75t_SL, worst hold -2.88 -> -1.79 ps (setup 15.09 ps)
    Hold: u_array/delaybuf_95_core_clk to BUFx8_ASAP7_75t_SL, worst hold -1.79 -> -0.61 ps (setup 15.09 ps)
    ...
    Hold: u_array/delaybuf_91_core_clk to BUFx8_ASAP7_75t_SL, worst hold 1.82 -> 2.66 ps (setup 15.09 ps)
    After the round (10 cells to SLVT):
    pass  eco_vt: setup 15.09 ps, hold 2.66 ps, 10 cells swapped

The round's result is the flow variant eco, which ``make signoff`` now
builds and sign-off judges (signoff/jauja_bc.toml, ``variant``).

7. Sign-off of the released layout
==================================

``signoff run -j 10 --record`` on the flow variant eco, with the views of
``make handoff`` on it committed and signoff/pending empty (12 min 49 s):

::

    SIGNOFF PASS jauja_bc: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. table:: Run R5, released layout, sign-off figures

   =====================================  =====================================
   Figure                                 Value
   =====================================  =====================================
   Setup slack, func SS / TT / FF         +15.1 / +214.5 / +266.3 ps
   Hold slack, func SS / TT / FF          +21.1 / +14.5 / +2.7 ps (shift alike)
   Port-register skew, core_clk           23.9 / 22.5 / 20.8 ps at SS / TT /
                                          FF (limit 46.9 ps)
   Clock-pin slew, TT                     57.2 ps (limit 60 ps)
   Data slew, SS                          318.4 ps at most (limit 320 ps)
   Static IR drop                         1.34% (9.4 mV)
   Power at the workload                  52.8 mW (SRAMs 40.0, clock 3.3)
   Cell area, utilization                 10,468 um2, 56.5%
   Wire length                            424,003 um
   DRC, LVS, router violations            pass, pass, 0
   =====================================  =====================================

The project's own checks on the same layout (``FLOW_VARIANT=eco make -k
own-checks``, 13 min 18 s) all pass: idle 5.5% and quarter load 39.7% of
the workload's 25.36 mW standard-cell power, 99.7% of flops behind clock
gates, SLVT 16.1% of cells, scan shift on 20 chains, four-state and
history latency 3 on the RTL. ``make handoff`` on it passed 134 of 136
items; the two misses are the ``scan_out[0]`` arcs of the ``shift``
models (doc/views.rst, section 2).

8. Release 1.0
==============

``signoff run --release`` (-j 12) on the build of commit 5e97ca8, the
commit that holds runs/signoff.csv from section 7:

::

    SIGNOFF PASS jauja_bc: 30 passed; not applicable: frozen, antenna, levels, faults

The run took 10 min 16 s; its record check compared 18 figures with
runs/signoff.csv and passed. The pending list at that commit is empty.
