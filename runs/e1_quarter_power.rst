.. ============================================================================
.. e1_quarter_power.rst : quarter-load power estimate and its fix
.. ============================================================================

======================================
E1: quarter-load power above its limit
======================================

1. Finding
==========

scripts/power_ratio.py estimated the power ratios on the placed database
of run P2 (OpenSTA at the typical corner, activity of the bench windows,
placement parasitics, no clock tree). Its line was:

.. code-block:: text

   CHECK power_ratio idle 3.2%, quarter 45.3% of the workload's 25.745 mW
   standard-cell power (ESTIMATE ...) (limit idle <= 15%, quarter <= 40%
   of workload) FAIL

The power of every instance, summed by unit, is given in the following
table (mW, placed database of P2).

.. table:: Power by unit, P2

   ==========================  ========  ========  ==========
   Unit                        Workload  Quarter   Ratio
   ==========================  ========  ========  ==========
   MAC cells                   15.326    5.570     36%
   Requantizers                6.305     2.465     39%
   Array control               1.091     1.013     93%
   Weight fetch                0.686     0.686     100%
   Sequencer                   0.655     0.655     100%
   Feature store               0.606     0.414     68%
   Ingress and history         0.591     0.523     88%
   Others                      0.485     0.349     72%
   Total                       25.745    11.674    45.3%
   ==========================  ========  ========  ==========

The registers of the array already scaled to 25%. The cells of invalid
lanes still drew 0.29 mW each, 15% of a valid lane, because the row's
weight and bias broadcasts toggled into their multipliers and adders, and
their cell clock gates saw every clock edge. The shared logic that runs for
every lane group whatever its mask came to about 14% of full load.

2. Fix
======

The RTL change of commit 16f8a68 adds a clock gate per lane column, opened
by the OR of its cells' enables, forces the weight and bias copies of a
stopped cell to zero in a module of their own (so that synthesis keeps the
gates), holds the requantizer's last valid select, gates the feature
collectors per row and trims the weight skew registers. All ten bench runs
pass unchanged.

3. Before and after
===================

Both estimates below use the synthesized netlist without parasitics, so
they are comparable with each other but not with the placed figure above.

.. table:: Quarter-load estimate, synthesized netlist

   ==========================  ==========  ==========  ========  ========
   RTL                         Workload    Quarter     Idle      Quarter
                               (mW)        (mW)                  ratio
   ==========================  ==========  ==========  ========  ========
   before (commit 151aa55)     20.69       9.96        3.7%      48.1%
   after (commit 16f8a68)      20.24       7.44        4.0%      36.7%
   ==========================  ==========  ==========  ========  ========

Not run yet: the estimate on a placed database of the new RTL, and the
final figure on the routed database with extracted parasitics and the clock
tree, which both move the ratio. The extra gate level in the array's clock
tree is not yet checked by clock-tree synthesis.
