.. ============================================================================
.. p3_power_rtl.rst : placement of the RTL with lane column gates
.. ============================================================================

===========================================
P3: placement after the quarter-load change
===========================================

After the lane column gates and operand isolation of commit 16f8a68, the
flow was run from an empty build folder in a fresh clone of commit d06610b
(``make place`` with 8 threads), to check that the committed flow still
takes the new RTL through global placement. Synthesis gave 78,147 cells
and 15,081 um2 with the macros at their Liberty area (77,373 and 14,923
before, run S1). The placement and floorplan checks passed, as the tool
printed them:

.. code-block:: text

   pass  utilization            52.9 % (target 52 +-1.5 %)
   pass  scan_length            longest 435 of {83 435 ... 420} (target 500 at most)
   pass  scan_coverage          8333 of 8333 scan flops chained (target all)
   check_place: 3_3_place_gp.odb, 0 failed
   check_floorplan: 3_3_place_gp.odb, 0 failed

The outline stays that of the first synthesis (205.63 x 146.88 um), so the
utilization rose from 52.4% to 52.9%. Not measured in this run: the slack
of the new placement, the power ratios on it, and everything after global
placement.
