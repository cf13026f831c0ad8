.. ============================================================================
.. r1_signoff.rst : first full sign-off run, on run R1
.. ============================================================================

=====================================
R1: routed, and the first full run
=====================================

1. Run
======

R1's detailed routing ended with no violation after seven passes (4 h 31 min
at 8 threads, 27.8 GB at its peak); the flow then wrote the final
database and the GDS (commit c8cf92a's flow, RTL of 16f8a68). The full
``signoff run signoff/jauja_bc.toml -j 12`` followed on that database, with
the configuration of commit 8bb69b2 and no pending list; it took 23
minutes. Verdict: SIGNOFF FAIL, with 25 checks passed and slack, clocks,
electrical and record failed (antenna, frozen, rebuilt, levels and
faults not applicable). Every failing item now stands in signoff/pending.

2. Passed
=========

lock, design, bench (14 items), coverage (98.9% lines, 98.3% branches),
mutants (86.7%, control 100%), gatesim (20 items, synthesized and final
netlist), size, equiv, rtl, structure, crossings (9 items, both modes),
placement, macros, grid, routing (no router violation, 382,487 um of
wire, 770,580 vias), power, ir (1.34%, 9.4 mV, against 3%), drc, lvs,
corners, parasitics, sdc, constrained, exceptions, goals (1,462 clocks per
batch against 1,536).

3. Failed
=========

.. table:: Failing items of the first full run (sign-off's own figures)

   ===================================  ====================================  ==========
   Item                                 Figure                                Limit
   ===================================  ====================================  ==========
   slack setup/func/SS                  -2.3 ps, 1 of 17,449 endpoints        0
   slack hold/func/FF, hold/shift/FF    -5.3 ps, call_ready to call_valid     0
   slack hold/func/TT, hold/shift/TT    -0.2 ps, call_ready to sent           0
   clocks port_skew/func/SS/core_clk    74.6 ps, 42 of 140 port registers     46.9 ps
   clocks port_skew/func/TT/core_clk    51.4 ps, 3 of 140                     46.9 ps
   clocks slew/func/TT, slew/shift/TT   77.8 ps, 10 of 8,337 clock pins       60 ps
   electrical slew, 4 mode-corners      up to 329.5 ps, 7 to 9 pins           320 ps
   electrical port_buffers              8 ports without a buffer              0
   record run                           no runs/signoff.csv row yet           -
   ===================================  ====================================  ==========

The worst setup path runs from ``u_weight_fetch/g_skew[2].weight[0]`` to
``u_array/g_row[2].g_lane[3].u_cell/product[14]``; both hold misses start
at the ``call_ready`` input and end on call egress registers, which the
port-skew item shows clocked late (``u_call_egress/sent`` at 638 ps
against a mean of 563 ps at SS). The clock-slew item is at the reset
synchronizer flops (``u_core_reset/release_meta``). The electrical slew
items are 6 to 10 ps over on a few data pins. The unbuffered ports are
scan inputs that the chains join after the flow has buffered the ports.

4. Figures
==========

.. table:: Main figures of the first full run

   ===========================  ===========================
   Figure                       Value
   ===========================  ===========================
   Setup slack, func SS/TT/FF   -2.3 / +207.7 / +276.6 ps
   Hold slack, func SS/TT/FF    +6.5 / -0.2 / -5.3 ps
   Clock latency (SS, mean)     563 ps
   Clock skew                   145 ps
   Power (workload)             53.9 mW: SRAMs 40.1 mW
                                (Liberty plus the
                                specification's per-macro
                                figures), clock 4.6 mW
   Static drop                  1.34% (9.4 mV)
   Placed cells                 80,046
   Cell area                    10,649 um2
   Utilization                  57.1%
   Die                          205.632 x 146.880 um
   ===========================  ===========================

5. Own checks on the final database
===================================

``make own-checks`` after the sign-off run:

.. table:: Own checks, R1 final database (or the RTL where named)

   ============================  ==================================  ==========
   Check                         Figure                              Limit
   ============================  ==================================  ==========
   Four-state simulation (RTL)   0 of 2,171 output samples unknown   none
   Flops behind clock gates      99.7% (8,313 of 8,337)              >= 92%
   SLVT share of cells           16.2% (12,954 of 80,046)            <= 28%
   History latency (RTL)         3 cycles                            <= 5
   Scan shift simulation         20 chains, 8,333 flops, pass        every chain
   Idle power / full load        6.1%                                <= 15%
   Quarter power / full load     41.2% (miss)                        <= 40%
   ============================  ==================================  ==========

The power ratios come from three sign-off power runs (workload, idle and
quarter) on the final netlist with extracted parasitics; full load is
27.5 mW of standard-cell power.

6. Recorded run
================

A second full run on the same database, with the pending list above and
``--record`` (``-j 8``, 25 minutes), wrote runs/signoff.csv (16 main
figures). It ended with slack, clocks and electrical open (listed), 25
checks passed, and record failed only because the pending row for the
missing record was then stale; that row is removed.

7. Next
=======

The ECO round (``make eco``) now moves port registers nearer the mean
clock arrival (flow/port_clocks.tcl), buffers the scan inputs, repairs
slew, setup and hold, and reroutes the touched nets; it has not run yet.
The clock slew at the reset synchronizers is not yet addressed.
