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
   R7     On segment 5 the rounded Q1.7          medium    Each segment takes its start value and      model tests at every
          coefficients give a term of -1/128,              slope rounded to Q1.7, so no term is        segment boundary; bench
          so logits (40, 35, 20, 20) give a                negative or rises with d. Every term is     ``margin`` and
          sum below the winner's term and p                clamped at 0, the winner's term is fixed    ``runner_up``
          above 1.                                         at 2032/2048, all widths are specified,
                                                           and the reachable qualities are listed.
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

4. Register port during a core reset
====================================

The register port was read in the RTL (jbc_register_port and
jbc_reset_sync) for a core reset that meets a request in flight. The
``cfg_clk`` side has no core reset. The core side clears its acknowledge
register and blocks the access from the edge on which the reset acts until
the reset ends, and its read-data register has no reset. A request is
therefore performed before the reset acts, after it ends, or both, and it
is acknowledged once. The rules are given in the interface definition,
section 6.1.

The bench used to require ``cfg_ack`` to stay low while ``core_rst_n`` was
low. That was stricter than the RTL, because an acknowledge that has
reached the ``cfg_clk`` synchronizer before the reset acts still rises
during the reset. The bench now checks the rules of section 6.1 in every
run, and the ``core_reset`` run sweeps a read of CONTROL, a write of
CONTROL and a weight low half against a core reset at 31 offsets, from 8
core clocks before ``cfg_req`` rises to 22 core clocks after it. Resets
after the request are 14 core clocks long (the minimum) or 16, and resets
before it 30. The outcomes of that sweep, with the bench of this change on
commit 645d8bc, are given in the following table.

.. table:: Core reset sweep, run ``core_reset``

   ===========================================  ========
   ``cfg_ack`` rose                             Requests
   ===========================================  ========
   before ``core_rst_n`` fell                   13
   while ``core_rst_n`` was low                 41
   after ``core_rst_n`` rose                    39
   ===========================================  ========

A copy of the bench that counted the accesses inside the register port
showed that 5 of the 39 requests acknowledged after the reset were also
performed before it (offsets 3 and 4), as section 6.1 allows. The same
copy, with ``core_rst_n`` low for 5 core clocks after ``cfg_req`` rose and
without the checks on the reset length and on the acknowledge after it,
performed 24 of the 93 requests twice (offsets 3 to 11). For 9 requests
(offsets 9 to 13) ``cfg_ack`` rose after ``core_rst_n`` had risen, although
the access that it acknowledged came before the reset. A read then returned
the value before the reset and a write was undone. Section 6.1 therefore
sets a minimum length of three ``core_clk`` periods plus two ``cfg_clk``
periods, which keeps every acknowledge of an access before the reset
ahead of the rise of ``core_rst_n``. By the RTL, a shorter reset can also
let the core load its read-data register again while ``cfg_clk`` samples
it, which the crossing scheme does not cover. That case was not simulated.

5. Mutant check
===============

5.1 Survivors
-------------

The sign-off's mutant check on commit 645d8bc caught 26 of 30 mutants over
all modules and 20 of 20 in control logic, with one set aside by its rule.
The four survivors are given in the following table. None changed a call or
a register read in any run of the bench. The check on commit 35318d8
(release 1.3) drew a new sample for the changed RTL, and mutant 3 of that
sample survived every bench. It is added to the table.

.. table:: Surviving mutants on commits 645d8bc and 35318d8

   ======  ====================================  ==========================================  ===============================
   Mutant  Change                                Effect                                      Answer
   ======  ====================================  ==========================================  ===============================
   3       row 1 MAC enable, ``chain_valid[2]``  none, the term is implied by the other two  proof, section 5.4
           held at 0 in its product-stage term   in every reachable state
   6       jbc_softmax, bit 3 of first & second  error probability one count higher for      proof, section 5.3
           inverted in a 3:2 compressor of the   225 of the 3,836 loser sums, quality
           error product                         unchanged
   15      history bank 1 ``ce`` held at 1       bank 1 written on every write edge and      probe bench, idle macros and
                                                 read on every read edge                     history writes
   21      ``calls_pending`` held at 1           the softmax unit gate never closes          probe bench, idle gates
   26      row 2, lane 4 MAC enable taken from   a lane that no header names valid runs its  probe bench, column gates
           the inverted clock mask of the row-1  MAC and opens its column gate in run
           operand stage                         ``quarter``
   ======  ====================================  ==========================================  ===============================

5.2 Probe bench
---------------

Mutants 15, 21 and 26 change only enables that the engine specification
names: the history bank use of section 4.1, the unit gates that close at
idle in section 6.3, and the lane column gates of section 6.2. The bench
may not reach inside the design, which the sign-off's design check
enforces, so the probes live in tb/jauja_bc_tb_probes.sv. That file binds a
counter into every clock-gate cell and every SRAM macro, which keep their
instance names in the flattened netlist of the mutant check, and binds a
checker into the bench. Built with the bench, it makes the following
checks.

* While the bench holds the engine idle (the 20 us window of run ``idle``
  and the last 1,000 clocks of every run), no unit gate but the ingress's
  opens and no macro is enabled.
* The column gate of a lane that no header of the run names valid never
  opens outside a core reset.
* Each history bank takes at most one write per two data beats of its lane
  groups.

Each check fails when a probe is not bound. The probe bench must be listed
as an extra bench of the sign-off configuration with the runs ``quarter``
and ``idle``. Until it is, the sign-off's own run of the mutant check
still reports mutants 15, 21 and 26 as survivors. At a release only the
design's own bench counts, so they remain survivors there.

The mutant check with and without the probe bench is given in the
following table. The runs of the bench and the line and branch coverage
(990 of 1,001 lines, 339 of 345 branches) were the same in all three, and
every bench run passed.

.. table:: Mutant check, function checks of the sign-off

   ==========================================  ===========  =============  ================
   Bench                                       All modules  Control logic  Survivors
   ==========================================  ===========  =============  ================
   commit 645d8bc                              26 of 30     20 of 20       6, 15, 21, 26
   this change                                 26 of 30     20 of 20       6, 15, 21, 26
   this change, probe bench added              29 of 30     20 of 20       6
   ==========================================  ===========  =============  ================

5.3 Mutant 6
------------

Mutant 6 changes no output of the engine. The argument follows.

1. In the netlist that the mutant check builds, the inverted bit is in the
   level-1 compressor of group 2 of the product that forms the error
   probability (``error_sum_q`` and ``error_carry_q``, stage 9). Its first
   operand is the sum output of the level-0 compressor over the partial
   products of multiplier bits 9 to 11, and its second operand is the carry
   output of that compressor, shifted by one place.
2. Partial product r is the multiplicand shifted left by r, so neither
   operand has a bit set below bit 9. Bit 3 of first & second is always 0,
   and the mutant makes it 1, so bit 3 of the majority is 1 in every
   evaluation and the compressor's carry output gains 16. A 3:2
   compressor keeps the sum of its rows modulo 2^40, so the final pair sums
   to P + 16, where P is the true product of the loser sum L and the
   reciprocal R1. P is below 2^24, and so is P + 16.
3. ``error_q`` is bits 23 to 8 of the pair's sum, so it rises by one when P
   mod 256 is 240 or more and is unchanged otherwise.
4. The quality is the largest q from 1 to 63 whose threshold is at least
   ``error_q``, or 0 if there is none, and the thresholds never rise with
   q. It moves only when
   ``error_q`` rises by one from a value equal to a threshold.
5. L and R1 are functions of the sum of the three losing terms alone,
   because the total is that sum plus 2,032 and R1 is computed from the
   total. Each losing channel reaches every distance from 0 to 255 on its
   own, so L takes the 3,836 values of sums of three terms, from 0 to
   6,096.
6. tests/softmax_carry.py evaluates the RTL's arithmetic (the three
   carry-save products, the seed table, the residual and the Newton step)
   with this bit inverted, for each of the 3,836 sums. Without the
   inversion its quality agrees with the reference model for every sum.
   With it, ``error_q`` moves for 225 sums and the quality for none, and
   the script passes. With bit 7 inverted instead of bit 3 it reports
   qualities that move for 2 sums and fails.
7. ``error_sum_q`` and ``error_carry_q`` feed only ``error_q``, which feeds
   only the quality field of the call word. Each valid call loads every
   stage register on its own clock, and the call FIFO stores the call word
   only with its valid bit, so values loaded in reset or between calls
   reach no port.

5.4 Mutant 3
------------

Mutant 3 changes no flop of the engine. The term that it removes is
implied by the other two in every state that the engine reaches with
``scan_en`` low, so the MAC enables of row 1 are unchanged on every clock.
The argument follows.

1. Row r of the array decodes the MAC enable of each lane one clock ahead
   as the OR of ``chain_valid[k] & chain_clock_mask[k][lane]`` for k equal
   to r, r + 1 and r + 2. Position 0 of the chain is the read data stage,
   1 the capture stage and 2 + r the operand stage of row r. In row 1 the
   middle term opens the product edge of a step whose operand row 0 holds.
2. The window sequencer sets ``step_valid`` while a phase runs, and a
   phase runs on consecutive clocks from its start to its end. A phase
   holds whole tiles of 9 (spatial), 80 (temporal) or 8 (output) steps,
   and ``step_clock_mask`` is constant for the phase. Every tile therefore
   has at least 8 steps, issued on consecutive clocks.
3. The stage registers run on the array clock, and the operand stage of
   row r runs on its row clock, which is enabled while ``chain_valid[r+1]``
   or ``chain_valid[r+2]`` is set. After a reset, ``chain_valid[k+1]`` is
   therefore ``chain_valid[k]`` of the clock before, and the steps of a
   tile sit at consecutive positions.
4. ``chain_clock_mask[k]`` loads with the first step of a tile only. From
   the clock at which that step reaches position k until the first step of
   the next tile does, it holds the tile's clock mask, and every step at
   position k in that time belongs to the tile.
5. When the middle term of row 1 is set for a lane, position 2 holds step
   i of a tile of n steps, and the lane is in the tile's clock mask. If i
   is below n - 1, step i + 1 is at position 1 on the same clock and the
   first term is set. Otherwise i is n - 1, which is at least 1, step i - 1
   is at position 3 and the third term is set. Only a step with no step of
   its tile on either side could need the middle term, and the sequencer
   never issues one.
6. A core reset clears ``mac_enable`` whatever its next value, and it
   clears the chain on the same edge, so no part of a tile remains after
   it.
7. With ``scan_en`` high the shift can load any state, in which the term is
   not implied. The bench holds ``scan_en`` low, as functional operation
   does.

tests/mac_chain.py builds the bench with tb/jauja_bc_tb_chain.sv, which
binds a check into the RTL array. The check misses whenever, in any row
and lane, the middle term is set and neither outer term is, and it fails
the run when it is not bound. It reads names that the flattened netlist of
the mutant check does not keep, so it is not part of the probe bench. The
results of the script are given in the following table.

.. table:: MAC enable overlap check, python3 tests/mac_chain.py

   ====================================  ==========  ========================  ==========
   RTL                                   Runs        Middle term, lane clocks  Result
   ====================================  ==========  ========================  ==========
   as committed                          all 11      5,764,384, all covered    pass
   mutant 3 made by hand                 all 11      5,764,384, all covered    pass
   steps 3 and 5 of each phase left out  2           12 misses in each run     fail
   ====================================  ==========  ========================  ==========

The counts are summed over the four rows. The mutant's eleven runs printed
the same lines as those of the RTL as committed, apart from the run times.
In the last copy step 4 of every phase stands alone, so the middle term is
needed, and both runs (``quarter`` and ``workload``) stopped at their miss
limit.
