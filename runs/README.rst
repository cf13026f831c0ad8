.. ============================================================================
.. README.rst : table of flow runs
.. ============================================================================

=============
jauja_bc runs
=============

Every flow run that decided something is listed below, with the stage it
reached and its figures. Slack is in ps at SS in the ``func`` mode unless
noted, and area is the tool's own design area, macros included. A record of
each run, with the tool's own lines, the diagnosis and the fix, is in the
file named in the last column.

.. table:: Flow runs

   ======  ==========  ============  ============  ============  =========  ========  =======  ==========  =======================
   Run     Commit      Stage         WNS (ps)      TNS (ns)      Hold (ps)  Overflow  DRC      Area (um2)  Record
   ======  ==========  ============  ============  ============  =========  ========  =======  ==========  =======================
   S1      151aa55     synthesis     -             -             -          -         -        14,923      s1_array_size.rst
   P1      6aa6c18     global        -80.3         -0.35         -          -         -        15,622      p1_p2_placement.rst
                       placement
   P2      48e7bb0     global        -6.4          -0.006        -          -         -        15,614      p1_p2_placement.rst
                       placement
   P2      48e7bb0     detailed      +38.0         0             -          -         -        15,624      p1_p2_placement.rst
                       placement
   P3      d06610b     global        not measured  not measured  -          -         -        15,738      p3_power_rtl.rst
                       placement
   C1a     b9bd5a2     clock tree    -             -             -          -         -        -           c1_clock_tree_trial.rst
                       (failed)
   C1b     b9bd5a2     global route  -4.9          -0.005        +9.7       0         -        16,271      c1_clock_tree_trial.rst
   C1b     b9bd5a2     detailed      -             -             -          -         21,964   -           c1_clock_tree_trial.rst
                       route, 1st
                       pass
   R1      c8cf92a     clock tree    -0.6          -0.001        -4.6       -         -        16,200      r1_first_route.rst
   R1      c8cf92a     global route  +0.3          0             +10.1      0         -        16,386      r1_first_route.rst
   R1      c8cf92a     detailed      -             -             -          -         19,960   -           r1_first_route.rst
                       route, 1st
                       pass
   R1      c8cf92a     detailed      -             -             -          -         2,147    -           r1_first_route.rst
                       route, 2nd
                       pass
   R1      c8cf92a     detailed      -             -             -          -         1,307    -           r1_first_route.rst
                       route, 3rd
                       pass
   R1      c8cf92a     detailed      -             -             -          -         35       -           r1_first_route.rst
                       route, 4th
                       pass
   R1      c8cf92a     sign-off,     -2.3          -0.002        -5.3       0         0        10,649      r1_signoff.rst
                       routed                                               (global)           (cells)
   R1      (uncom-     ECO round,    +6.7          -             +3.7       -         1,682    -           r1_eco.rst
   ECO 2   mitted)     router 1st    (flow; new                  (3 ps                at 70%,
                       pass          nets not                    margin)              stopped
                       stopped       extracted)
   R2      4e5f934     clock tree    -0.7          -0.001        -8.2       -         -        16,015      r2_global_route.rst
           + 3
           changes
   R2      4e5f934     global route  -1.1          -0.001        +10.1      0         -        16,241      r2_global_route.rst
           + 3
           changes
   R2      4e5f934     detailed      -             -             -          -         18,214   -           r2_global_route.rst
           + 3         route, 1st
           changes     pass
   R3a     645d8bc     clock tree    -11.2         -0.023        +5.5       -         -        16,036      r3_closure.rst
   R3a     645d8bc     global route  -6.6          -0.014        +10.0      0         -        16,303      r3_closure.rst
   R3      f95be01     clock tree    -11.2         -0.023        +5.5       -         -        16,036      r3_closure.rst
   R3      f95be01     global route  -3.4          -0.007        +10.0      0         -        16,305      r3_closure.rst
   R3      f95be01     detailed      -             -             -          -         18,619   -           r3_closure.rst
                       route, 1st
                       pass
   R3      f95be01     detailed      -             -             -          -         0        -           r3_closure.rst
                       route, 7
                       passes
   R3      f95be01     final         -2.8          -0.003        9 end-     -         0        -           r3_closure.rst
                       report                                    points
                                                                 below 0
   R3      f95be01     sign-off,     -2.8          -0.003        -16.4      0         0        10,569      r3_closure.rst
                       routed                                    (SS)       (global)           (cells)
   R4      26dbb6b     clock tree    +0.3          0             +9.0       -         -        -           r4_r5_closure.rst
   R4      26dbb6b     global route  +0.04         0             +10.0      0         -        16,312      r4_r5_closure.rst
                       (stopped in
                       detailed
                       route)
   R5      667e486,    clock tree    -4.3          -0.031        +5.6       -         -        -           r4_r5_closure.rst
           9be815b
   R5      667e486,    global route  -1.1          -0.002        +9.5       0         -        16,204      r4_r5_closure.rst
           9be815b
   R5      9be815b     detailed      -             -             -          -         17,505   -           r4_r5_closure.rst
                       route, 1st
                       pass
   R5      9be815b     detailed      -             -             -          -         0        -           r4_r5_closure.rst
                       route, 5
                       passes
   R5      9be815b     final         +15.1         0             -4.9 (FF)  -         0        -           r4_r5_closure.rst
                       report
   R5      9be815b     sign-off,     +15.1         0             -4.3 (FF)  0         0        10,468      r4_r5_closure.rst
                       flow's                                               (global)           (cells)
                       layout
   R5      2457011     repair        +15.1         0             +2.7 (FF)  -         -        -           r4_r5_closure.rst
                       round
                       eco-vt
   R5      5e97ca8     sign-off,     +15.1         0             +2.7 (FF)  0         0        10,468      r4_r5_closure.rst
                       released                                             (global)           (cells)
                       layout, PASS
   R6      8fb7bf8     make          +15.1         0             +2.7 (FF)  0         0        10,468      r6_clean_signoff.rst
                       signoff,                                             (global)           (cells)
                       clean
                       checkout,
                       PASS
   T3 v1   (uncom-     global route  +0.3          0             +9.5       0         -        16,216      r6_clean_signoff.rst
           mitted)
   T3 v2   (uncom-     global route  -0.6          -0.001        +6.6       0         -        16,252      r6_clean_signoff.rst
           mitted)
   T3 v2   (uncom-     detailed      -             -             -          -         0        -           r6_clean_signoff.rst
           mitted)     route, 7
                       passes
   T3 v2   (uncom-     sign-off,     +7.2          0             +2.5 (FF)  0         0        10,515      r6_clean_signoff.rst
           mitted)     after                                                (global)           (cells)
                       eco-vt;
                       views not
                       built
   R7      5872187     global route  +0.5          0             +10.0      0         -        16,175      r7_r8_release_1_2.rst
   R7      5872187     detailed      -             -             -          -         0        -           r7_r8_release_1_2.rst
                       route, 5
                       passes
   R7      5872187     make          +13.6         0             +2.2 (FF)  0         0        10,439      r7_r8_release_1_2.rst
                       signoff,                                             (global)           (cells)
                       clean
                       checkout;
                       FAIL on
                       rebuilt only
   R7      a21ae0d     sign-off      +13.6         0             +2.2 (FF)  0         0        10,439      r7_r8_release_1_2.rst
                       --record,                                            (global)           (cells)
                       views of R7,
                       PASS
   R8      a21ae0d     make          +13.6         0             +2.2 (FF)  0         0        10,439      r7_r8_release_1_2.rst
                       signoff,                                             (global)           (cells)
                       clean
                       checkout,
                       PASS, exit 0
   R9a     8a30be2     global route  +0.03         0             +10.0      0         -        16,261      r9_release_1_3.rst
   R9a     8a30be2     eco-vt of     +3.0          0             +2.1 (FF)  0         0        -           r9_release_1_3.rst
                       ccd8100,
                       sign-off
                       timing
   T4      ccd8100     global route  +0.01         0             +10.0      0         -        16,379      r9_release_1_3.rst
                       (synthesis
                       LVT alone)
   R9      ccd8100,    make          +10.0         0             +1.0 (FF)  0         0        10,524      r9_release_1_3.rst
           20b0d6e     signoff,                                             (global)           (cells)
                       clean
                       checkout;
                       FAIL on
                       rebuilt and
                       record
   R9      35318d8     sign-off      +10.0         0             +1.0 (FF)  0         0        10,524      r9_release_1_3.rst
                       --record,                                            (global)           (cells)
                       views of R9,
                       PASS
   ======  ==========  ============  ============  ============  =========  ========  =======  ==========  =======================

C1 ran on the RTL before the power change (b9bd5a2) with flow settings
that were not committed then; its figures decided the settings of
c8cf92a. R1 runs the frozen RTL (16f8a68) with the flow of c8cf92a. From
C1 on, slack is the flow's own report (flow SDC, worst corner, estimated
parasitics), and the DRC column counts the detailed router's violations
after the named pass. The ECO rounds ran the flow/eco.tcl of the commit
named, or its uncommitted forerunners (r1_eco.rst). R2 ran commit
4e5f934 with the three setting changes of r2_global_route.rst, which are
not on main. R3 ran f95be01 from an empty build folder, with an obsolete
tree-builder flag in its tree stage that changed nothing (r3_closure.rst,
section 1); R3a ran 645d8bc to global routing in a copy of R3's folder. R6
is ``make signoff`` as one command on a fresh clone of 8fb7bf8 and
repeats R5's databases byte for byte; T3 ran copies of 8fb7bf8 with the
scan-output changes of r6_clean_signoff.rst, section 4, at 4 threads. R7
is ``make signoff`` on a fresh clone of 5872187, which carries those
changes (80 um stretches measured from the pin's centre: 33 repeaters,
where T3 v2 placed 35), with release 1.1's views still committed; its
views and record are commit a21ae0d, release 1.2. R8 is ``make signoff``
on a fresh clone of a21ae0d and repeats R7's databases byte for byte.
R9a is the first layout of the new RTL (8a30be2) with release 1.2's flow,
built in the working folder; its repair-round row is sign-off's timing on
its eco database. T4 is R9a's flow with SLVT kept out of synthesis, to
global route. R9 is ``make signoff`` on a fresh clone of ccd8100,
fast-forwarded to 20b0d6e before its repair round, and repeats R9a's
databases byte for byte; its sign-off steps were first run on the equal
build of the working folder (R9s), whose views and record are commit
35318d8, release 1.3.
