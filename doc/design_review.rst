.. ============================================================================
.. design_review.rst : review findings of the jauja_bc plan
.. ============================================================================

=======================
jauja_bc design review
=======================

1. Scope
========

The plan was reviewed by reading, against the requirements and the
sign-off limits, before design work began. Each finding below was shown
with a concrete failing case. The plan was then changed as given, and each
finding names the test or run that covers it. The bench runs are those of
tb/jauja_bc_tb.sv, named by their ``+test`` argument.

2. Findings
===========

The findings of the first review are given in the following table.

.. table:: First review

   =====  =====================================  ========  ==========================================  ============================
   Item   Failing case                           Severity  Fix                                         Covered by
   =====  =====================================  ========  ==========================================  ============================
   R1     Valid clusters only in groups 0 and    high      A temporal phase starts only once the       bench ``sparse``
          2: the order becomes S0 T0 O0 S2 T2                drain into the bank that it reads is        (case groups_13_empty)
          O2, and the last spatial words of S0               complete.
          are still being written to the bank
          that T0 reads every clock.
   R2     Quarter load with lanes 0 and 1        high      Each row's requantizer reads its lanes      bench ``quarter`` and
          valid: results shifting through the              through an 8-to-1 multiplexer, valid        ``sparse`` (case
          stopped registers of lanes 2 to 7                lanes only. Nothing shifts through          split_lanes)
          reach the requantizer stale.                     another lane.
   R3     Core flops sampling ``cfg_addr`` see   high      The port's inputs are captured in           sign-off timing and
          a 2.5 ns input delay inside a                    ``cfg_clk`` registers when the request      crossings in ``func``;
          crossing bounded at 0.938 ns, and a              is taken, with no reset on the command      bench ``cfg_reset``
          cfg reset in mid-request lets the                registers. ``cfg_ack`` and ``cfg_rdata``
          core write whatever the host drives.             come from ``cfg_clk`` registers.
   R4     The END frame has an early             high      A START header closes an open run, which    bench ``framing`` (cases
          ``patch_tlast`` and is dropped. The              is flushed with its missing positions       drop_end, no_start,
          run never closes, the next run fills             zero and counted. A frame without START     close_by_start)
          the slots and ``patch_tready`` stays             while no run is open is dropped and
          low.                                             counted.
   R5     ENABLE is cleared mid-batch and a      medium    The batch finishes, BUSY holds until its    bench ``window``
          weight word is written 60 clocks                 last call is queued, windows are writable
          later while weight fetch still reads             only while ENABLE and BUSY are clear, and
          the bank.                                        a high half without its matching stage is
                                                           refused and flagged.
   R6     ``call_ready`` low with 16 calls       medium    Each domain's synchronized reset is ORed    bench ``core_reset``
          queued: the FIFO pointers sit behind             into every clock-gate enable.
          a closed gate, a core reset leaves
          them, and old calls leave after it.
   R7     On segment 5 the rounded Q1.7          medium    Every term is clamped at 0, the winner's    model tests at every
          coefficients give a term of -1/128,              term is fixed at 2032/2048, all widths      segment boundary; bench
          so logits (40, 35, 20, 20) give a                are specified, and the reachable            ``margin``
          sum below the winner's term and p                qualities are listed.
          above 1.
   R8     With ``scan_en`` held at 1 in          medium    ``func`` holds ``scan_en`` at 0. ``shift``  sign-off timing in
          shift, the timer passes no edge                  and the flow leave it free, so shift paths  ``shift``; scan shift
          through the clock gates, so the                  through the gates are timed and repaired.   simulation
          flow repairs no hold on gated
          registers.
   R9     With two valid clusters per group,     medium    Requantizer stages, collector bytes and     power-ratio script on the
          every phase runs and only                        call registers are enabled per lane, and    final netlist (runs
          lane-sliced logic scales, which                  doc/plan.rst, section 6.3 budgets           ``idle``, ``quarter``,
          gives a quarter-load ratio near 44%.             lane-sliced power at 80% or more.           ``workload``)
   R10    M6 and M8 straps are parallel and      medium    M6 is joined to M8 through M7 by via        sign-off grid and ir; the
          nothing joins them, so the M9 supply             stacks, with every M7 shape outside the     floorplan check of the M7
          pins reach no cell.                              reserved bands.                             bands
   =====  =====================================  ========  ==========================================  ============================

The lesser points of the first review are the following.

* The macro area is 5,618 um2 by the LEF. The core is derived from it,
  with a height of whole rows.
* The output tile waits about 20 clocks for the temporal drain, so a batch
  takes about 1,470 of its 1,536 clocks. The workload run checks this with
  ``batch_clocks``.
* The 8x8 product stage with its weight broadcast is the tightest
  register-to-register path and may need SLVT cells, within the 28% limit.
* The cell ceiling of 100,000 in the limits is twice the estimate on
  purpose, because synthesis settings alone move the count by half.

3. Second review
================

A second review of the plan by reading found the cases given in the
following table. All four held for the plan as first written.

.. table:: Second review

   =====  =====================================  ========  ==========================================  ============================
   Item   Failing case                           Severity  Fix                                         Covered by
   =====  =====================================  ========  ==========================================  ============================
   S1     Cluster 5 is valid in cycle 10 and     high      Only the called cycle's mask selects and    bench ``sparse`` (case
          invalid in cycle 11. The call for                gates lanes for its whole window, and       mask_change); model test
          cycle 10 needs cluster 5's pixels of             every byte of every accepted frame is
          cycle 11, which could be streamed                stored.
          bytes, zeros or stale bytes.
   S2     Frame 10 is dropped in mid-run. The    high      Each history slot is tagged with its        bench ``framing`` (cases
          ring then holds 8, 9, 11, 12, 13 and             cycle index and positions are selected      drop_mid, index_gap);
          the window of cycle 11 takes cycle 8             by index. A missing cycle reads as zero     model test
          as position 0.                                   and produces no calls.
   S3     ENABLE is cleared during T3. Group 0   medium    When the engine stops, precomputed work     bench ``window`` (weight
          of the next cycle was computed                   for the next cycle is discarded, and that   switch)
          before, so new temporal weights meet             cycle is computed afresh after ENABLE is
          old spatial features.                            set again.
   S4     The reset synchronizer asserts         medium    Each synchronizer's output passes two       sign-off crossings and
          asynchronously into synchronous                  plain flops, and every synchronous reset    timing (the reset tree is
          resets and clock-gate enables, so                and clock-gate enable is driven from the    a timed register path)
          some flops see reset one edge before             second, so that both edges are
          others and a gate enable can change              synchronous.
          at the clock edge.
   =====  =====================================  ========  ==========================================  ============================
