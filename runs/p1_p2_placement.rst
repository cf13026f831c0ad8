.. ============================================================================
.. p1_p2_placement.rst : first placements of the full design
.. ============================================================================

===================================
P1 and P2: first full placements
===================================

1. Runs
=======

Both runs place the full design (six macros, about 77,000 cells) on the
floorplan of doc/plan.rst, section 7, with 8 threads. P1 used the RTL of
commit 6aa6c18 with the flow scripts as they stood before they were first
committed, and an outline estimated before synthesis (210.1 x 150.1 um).
P2 used the RTL and flow of commit 48e7bb0: the outline from the first
synthesis (205.63 x 146.88 um, 528 rows, 52.4% utilization) and 20 scan
chains.

The slack figures at global placement come from OpenSTA on the placed
database with the ``func`` SDC (scan_en held at 0), the slow libraries,
ideal clocks and placement parasitics. The flow's own report after
detailed placement uses the flow's SDC, which leaves scan_en free.

2. Results
==========

.. table:: Placement results

   =========================  ==========  ==========  =========================
   Figure                     P1          P2          Note
   =========================  ==========  ==========  =========================
   WNS, func, SS (ps)         -80.3       -6.4        global placement
   TNS, func, SS (ns)         -0.351      -0.006      global placement
   Failing endpoints          8           1           all in requantizer row 3
   WNS, func, SS (ps)         -           +38.0       after repair and detailed
                                                      placement, TNS 0
   WNS, flow SDC (ps)         -           -47.1       after detailed placement
   Design area (um2)          15,622      15,624
   =========================  ==========  ==========  =========================

In P1 every failing endpoint was a partial-product register of the row 3
requantizer (``g_requant[3].u_requant/partial[145]``, -80.3 ps). In P2 the
worst path starts at ``g_requant[3].u_requant/partial[121]``, whose QN pin
drives 47.8 fF with a 610 ps slew before repair, and ends at
``product[47]`` (-6.4 ps). The repair after global placement buffers such
nets: after it and detailed placement every ``func`` endpoint meets at SS
with ideal clocks, the worst being ``g_requant[1].u_requant/partial[71]``
at +38.0 ps.

The worst path of the flow's report after detailed placement runs from the
``scan_en`` input (420 ps input delay) to the scan-enable pins of the MAC
result registers, -47.1 ps. The flow times ``scan_en`` as a core-clock
input on purpose (R8 of doc/design_review.rst), so that shift paths through
the clock gates are repaired. In sign-off, ``func`` holds it at 0 and
``shift`` gives it a 10 ns clock, so this path does not limit either mode.

3. Checks
=========

The floorplan and placement checks (scripts/check_floorplan.tcl,
scripts/check_place.tcl) passed on P2: aspect 1.400, whole rows, 52.4%
utilization, six macros upright, flush and paired with 14.0 um channels,
225 of 225 pins on their edges, three M7 bands of 22.37 um with no supply
shape inside, routing layers M2 to M7, 20 chains of at most 434 flops with
none mixing clocks or ending on a synchronizer, no unconstrained endpoint,
no SDC query that matches nothing, legal macros and connected supplies.
``signoff run --early`` passed lock, placement, exceptions, constrained and
sdc on the P1 database. Clock tree, routing and hold were not run in
either.
