.. ============================================================================
.. s1_array_size.rst : first synthesis at three array sizes
.. ============================================================================

=================================
S1: first synthesis by array size
=================================

The RTL of commit 151aa55 was synthesized by the flow (``make synth``,
settings of flow/config.mk) with MAC_ROWS set to 3, 4 and 5 through
VERILOG_TOP_PARAMS, in three build folders, two threads each. The counts
are Yosys's own totals from synth_stat.txt, macros excluded from the cell
count and included in the area at their Liberty area.

.. table:: Synthesis by MAC_ROWS

   ========  ========  ==========  =====================================
   MAC_ROWS  Cells     Area (um2)  Tool line
   ========  ========  ==========  =====================================
   3         61,752    13,079      ``61752 1.31E+04 cells``
   4         77,373    14,923      ``77373 1.49E+04 cells``
   5         92,352    16,682      ``92352 1.67E+04 cells``
   ========  ========  ==========  =====================================

Each row adds about 15,000 cells: eight MAC cells with their product,
accumulator and result registers, a requantizer and the row's weight and
parameter registers. The rest of the design is about 31,000 cells.

Three rows come nearest to the 50,000-cell estimate. They need two passes
for every spatial tile and three temporal tiles, about 2,550 clocks a batch
(80 a call), so they miss the throughput of one call per 48 clocks. Five
rows add cells and give no throughput, because the four spatial filters
leave the fifth row idle. MAC_ROWS therefore stays at 4. The estimates for
3 and 5 rows come from the tile counts, since the schedule is implemented
for four rows only; no bench was run at those sizes.
