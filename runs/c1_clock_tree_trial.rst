.. ============================================================================
.. c1_clock_tree_trial.rst : first clock tree and routing trial
.. ============================================================================

=======================================
C1: first clock tree and routing trial
=======================================

1. Run
======

C1 took the netlist of the RTL before the lane column gates and operand
isolation (commit b9bd5a2) from placement through the clock tree and
global routing into detailed routing, with 8 threads. It ran twice from
the same placement: C1a with the flow settings of that commit, C1b with
the clock tree and grid settings that commit c8cf92a later brought to the
flow (its global-route adjustments were still 0.45 on M2 and 0.25 on M3).
Neither run is on the RTL that is built now; they decided the settings,
and their figures are not landed results. Slack is from the
flow's own reports (flow SDC, scan_en free, slow corner, estimated
parasitics).

2. C1a: hold repair ran out of room
====================================

The tree builder put the six SRAM clock pins on one macro tree; the
post-tree hook then hung each SRAM on the nearest leaf of the register
tree, which in this floorplan was one net at the root
(``clknet_1_0_0_core_clk_regs``). The SRAMs were then clocked far ahead
of the registers that capture their outputs, and the SRAM inputs need
about 50 ps of hold. The tool's own lines::

    SRAM u_feature_store/g_bank\[0\].u_bank/u_macro clocked from clknet_1_0_0_core_clk_regs
    [INFO RSZ-0046] Found 6381 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 15929 hold buffers.
    [INFO DPL-0034] Detailed placement failed on the following 41 instances:
    [INFO DPL-0035]  hold18165

Hold repair could use only buffers, since the platform's list of unusable
cells bars every ``*xp*`` cell and with it the HB delay cells. 15,929
buffers could not be legalized (DPL-0036) and the stage failed.

3. C1b: the fix
===============

Four changes, each aimed at one cause seen in C1a:

- Each SRAM clock pin joins the tree net, within reach of the pin, whose
  slow-corner arrival is nearest to 80 ps ahead of the mean register
  arrival (flow/post_cts.tcl). The SRAM inputs keep their hold without
  buffers; paths out of the SRAMs lose about 80 ps of setup, which the
  SRAM clock-to-output leaves room for.
- The HB delay cells are usable (the Makefile's DONT_USE list keeps the
  platform's bar on every other ``*xp*`` cell).
- Scan chains are ordered by gated clock net first, then along serpentine
  columns (flow/scan_stitch.tcl), so that a shift path rarely joins two
  branches of the tree whose arrivals differ.
- The hold margin of repair falls from 15 to 10 ps.

The tool's own lines after the tree::

    SRAM u_feature_store/g_bank\[1\].u_bank/u_macro on delaynet_192_core_clk, 502 ps for a target of 508 ps
    [INFO RSZ-0046] Found 1894 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    worst slack max -2.90
    worst slack min 8.08

Setup repair after the tree started from -204.5 ps at the enable of the
array's clock gate (``u_array_gate/u_icg/ENA``): the gate sits near the
root of a tree of several thousand registers, so its clock arrives early
while its enable leaves a register at full insertion delay. Repair ended
at -2.7 ps on the same pin.

4. Results
==========

.. table:: C1 figures (flow reports, slow corner)

   ==========================  ==========  ==========  ====================
   Figure                      C1a         C1b         Stage
   ==========================  ==========  ==========  ====================
   Hold buffers                15,929      2           after the tree
   Legalization                failed      0 failures  after the tree
   Setup WNS (ps)              -           -2.9        after the tree
   Hold WNS (ps)               -           +8.1        after the tree
   Design area (um2)           -           16,072      after the tree (56%)
   Setup WNS (ps)              -           -4.9        global route
   Setup TNS (ps)              -           -5.4        global route
   Hold WNS (ps)               -           +9.7        global route
   Hold buffers                -           120         global route repair
   Overflow                    -           0           global route
   Design area (um2)           -           16,271      global route (57%)
   Detailed-route violations   -           21,964      after iteration 0
   ==========================  ==========  ==========  ====================

Detailed routing of C1b took 9 minutes for pin access and 65 minutes for
its first iteration (22 GB of memory at 8 threads); it was stopped after
that iteration, when the session ended. Global routing used 43% of M2,
26% of M3, 24% of M4 and under 12% of M5 to M7 after the layer
adjustments of flow/pre_global_route.tcl.

5. Open after C1
================

- Detailed routing time: the first iteration's 65 minutes point to
  crowded pin access rather than global congestion; the next runs write
  the router's violation report to find where.
- The array clock gate's enable path is the worst setup path after the
  tree.
- Port register skew: the call egress registers sat about 46 ps from the
  mean clock arrival after the tree (read from the tree, not a sign-off
  figure).
