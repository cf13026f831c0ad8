.. ============================================================================
.. plan.rst : jauja_bc engine specification
.. ============================================================================

=======================================
jauja_bc base-call engine specification
=======================================

1. Description
==============

jauja_bc is one neural base-call engine of the sequencing analysis chip.
It receives 3x3 four-dye pixel patches for a batch of 32 clusters every
sequencing cycle, keeps the last seven cycles in SRAM, and runs a small
convolutional network over a five-cycle window for every valid cluster.
Each valid cluster gives one call: the base and a 6-bit Phred quality.
The chip holds sixteen engines, one per imaging lane group. The engine is
hardened flat on ASAP7 as the level ``jauja_bc``.

The main figures are given in the following table.

.. table:: Main figures

   ==============================  ==========================================
   Figure                          Value
   ==============================  ==========================================
   Core clock (``core_clk``)       938 ps (1.066 GHz) at SS, 0.63 V, 100 C
   Register clock (``cfg_clk``)    5 ns, asynchronous to the core clock
   Scan shift clock                10 ns on both clock ports
   MAC array                       4 rows x 8 lanes, INT8 x INT8, INT32 sums
   MACs per call                   1,392
   Throughput                      one call per cluster every 48 core clocks
   Batch budget                    1,536 core clocks per 32 calls
   SRAM macros                     2 x fakeram_256x128, 4 x fakeram_256x64
   Planned size                    78,094 cells after synthesis
   ==============================  ==========================================

The ports, the frame and call formats, the register map and every case in
which requests meet on one resource are given in doc/interface.rst. This
document derives the sizes, the arithmetic, the schedule and the physical
plan.

2. Network
==========

2.1 Layers
----------

The network of every call reads the window of cycles t-2 to t+2, called
positions 0 to 4. Each position holds four dye channels of 3x3 signed INT8
pixels (pixel k = 3*row + column). The layers are given in the following
table.

.. table:: Network layers

   ========  =====================================  ==========  =========  =========
   Layer     Function                               Inputs per  Outputs    MACs per
                                                    output      per call   call
   ========  =====================================  ==========  =========  =========
   Spatial   per position and channel, four 3x3     9           80         720
             filters (valid convolution)
   Temporal  all 80 spatial features                80          8          640
   Output    all 8 temporal features                8           4 logits   32
   ========  =====================================  ==========  =========  =========

Spatial weights depend on the window position, because the network is
trained per position. Every new cycle therefore moves every cycle of the
window to another position, and the whole window is computed again.

Spatial tile i = 4*pos + ch (0 to 19) holds filters r = 0 to 3 of channel
ch at position pos. Its outputs are the features f = 4*i + r. Temporal
outputs are o = 0 to 7 and output logits are r = 0 to 3, with the channel
order A, C, G, T.

2.2 Accumulation and requantization
-----------------------------------

Every output starts from its bias and adds signed 8x8 products into a
32-bit accumulator. The sum wraps modulo 2^32 at every addition.

Every output is then requantized as follows.

* y = acc * M, with acc signed 32 bits and M unsigned 16 bits, is exact in
  48 bits.
* q = round_half_even(y / 2^S). With fl = y >> S (arithmetic) and
  rem = y - fl*2^S, q is fl + 1 when rem > 2^(S-1), or when rem equals
  2^(S-1) and fl is odd, and fl otherwise. S = 0 gives q = y.
* The result is clamp(q, low, 127), with low = 0 when RELU is set and -128
  otherwise.

The spatial and temporal layers are loaded with RELU set, and the output
layer without. The hardware obeys the RELU bit of each parameter word.

The widths are given in the following table.

.. table:: Datapath widths

   ==========================  ===========  =====================================
   Quantity                    Width        Range or format
   ==========================  ===========  =====================================
   Pixel, weight               8            signed INT8
   Spatial, temporal feature   8            0 to 127 (after ReLU)
   Logit                       8            -128 to 127, LSB 1/16
   Product                     16           signed
   Accumulator, bias           32           signed, wraps
   Multiplier M                16           unsigned
   Shift S                     6            0 to 63
   Scaled value y              48           signed
   ==========================  ===========  =====================================

With INT8 operands, 80 products and a bias within +-2^30, the temporal sum
cannot wrap. The wrap rule exists so that the model and the hardware agree
on any parameter set.

2.3 Softmax exponential
-----------------------

The softmax subtracts the largest logit m from each logit. With the logit
LSB at 1/16, d = m - logit (0 to 255) is the distance in units of 1/16.
The exponential e^-(d/16) uses the eight-segment uniform piecewise-linear
approximation of An Artificial Neural Network Processor with a Custom
Instruction Set Architecture for Embedded Applications, section III, with
coefficients in the signed Q1.7 format of that paper. Segment k covers
d = 16k to 16k+15. Its slope a is the chord through e^-k and e^-(k+1) and
its value at the start is e^-k, each rounded to the nearest 1/128. The
intercept b follows from the two as b = round(128 e^-k) - k*a. The start
of segment 0 is 1.0, which Q1.7 cannot hold, and is saturated at 127/128.

The term of each channel, in units of 1/2048, is
term = max(0, 16*b[k] + a[k]*d) for d < 128 and 0 for d >= 128. The
coefficients are given in the following table.

.. table:: Exponential segments (Q1.7, units of 1/128)

   ========  ======  ======  ======  ======  ======  ======  ======  ======
   Segment   0       1       2       3       4       5       6       7
   ========  ======  ======  ======  ======  ======  ======  ======  ======
   d         0-15    16-31   32-47   48-63   64-79   80-95   96-111  112-127
   a         -81     -30     -11     -4      -1      -1      0       0
   b         127     77      39      18      6       6       0       0
   ========  ======  ======  ======  ======  ======  ======  ======  ======

Every segment starts at a multiple of 16, so the coefficients are chosen
by the value at the start rather than by the intercept. Each segment then
ends at or above the start of the next, and the term never rises as d
grows (2032 at d = 0, 36 at d = 63, 32 at d = 64, 1 at d = 95 and 0 from
d = 96). A channel's probability therefore never rises as its logit falls.
The winner's term is always 16 * 127 = 2032, and no term is below 0, so
the clamp never acts.

2.4 Normalization and quality
-----------------------------

The winner is the channel of the largest logit, the lowest channel on a
tie. S is the sum of the four terms (2032 to 8128, 13 bits) and
L = S - 2032 is the sum of the other terms. A tied channel's term counts
in L.

The reciprocal of S is seeded from a 49-entry table and refined by one
Newton-Raphson step:

* i = S >> 7 (15 to 63) and R0 = floor(2^24 / (128*i + 64)), 14 bits.
* E = S * R0 (26 bits) and D = 2^25 - E.
* R1 = (R0 * D) >> 24, about 2^24 / S.

The error probability 1 - p, in units of 2^-16, is e = (L * R1) >> 8. The
quality is the largest q in 1 to 63 with e <= thr[q], where
thr[q] = floor(65536 * 10^(-q/10)), or 0 when no q qualifies. This equals
min(63, floor(-10 log10(1 - p))) up to the rounding of e. A cluster whose
other terms are all zero has e = 0 and quality 63.

The smallest nonzero L is 1 (d = 95), which gives S = 2033, R0 = 8,456,
R1 = 8,247, e = 32 and quality 33. Terms below 16 come only from d = 81 to
95, and with one runner-up alone the quality rises from 21 at d = 80 to 33
at d = 95 and is 63 from d = 96, where the true value is 26 or more. The
coefficient step of 1/128 bounds this resolution. Four tied logits give
e = 49,149, just below the threshold of quality 1, so quality 0 cannot
occur. The reachable qualities are 1 to 28, 30, 33 and 63, as enumerated
by model/reachable_qualities.py over every combination of terms.

2.5 Call word
-------------

The call word holds the base (winner channel), the quality, the cluster
index and the cycle index. Its layout is given in doc/interface.rst,
section 3.

3. Units and pipeline
=====================

3.1 Units
---------

The units are given in the following table. Every unit is one module in
rtl/, named jbc_<unit>.

.. table:: Units

   ========================  ====================================================
   Unit                      Function
   ========================  ====================================================
   jbc_patch_ingress         stream input register, header parse, beat pairing,
                             framing and run checks
   jbc_history_store         two 256x128 history banks, fixed read/write slots
   jbc_window_sequencer      slot ring with cycle tags, window addresses, lane
                             group and phase schedule, run flush
   jbc_weight_fetch          weight and parameter reads, per-row weight and
                             bias delivery with the row skew, window writes
   jbc_mac_array             4 rows of 8 jbc_mac_cell
   jbc_mac_cell              registered 8x8 product, single-cycle INT32 loop
   jbc_requantizer           one per row, one result per clock
   jbc_feature_store         two 256x64 ping-pong banks, word collectors
   jbc_softmax               max, exponential, sum, reciprocal, quality
   jbc_call_egress           16-entry call FIFO and the valid/ready port
   jbc_register_port         cfg-domain handshake and the crossing
   jbc_config_registers      register map and memory windows
   jbc_sram_256x128,         wrappers for the SRAM macros
   jbc_sram_256x64
   jbc_clock_gate            wrapper for the integrated clock-gate cell
   jbc_sync, jbc_reset_sync  synchronizers
   ========================  ====================================================

3.2 MAC array
-------------

The array is output-stationary. Rows are output channels and lanes are
clusters. An activation byte per lane enters row 0 and moves one row per
clock. Each row's weight is broadcast to its eight lanes from a register of
that row, so that an invalid lane can stop without starving the others.
Each MAC registers its 8x8 product and adds it into its INT32 accumulator in
a single-cycle loop. At the end of a tile the accumulator is copied to a
result register, and the next tile starts with the bias on the following
clock.

Each row's requantizer reads the result registers of that row through an
8-to-1 multiplexer, valid lanes only, one lane a clock. Results never move
through another lane's registers.

3.3 Schedule
------------

A lane group (8 clusters) is computed in three phases. Each tile keeps all
four rows busy, one input per clock, as given in the following table.

.. table:: Tiles of one lane group

   ==========  =======  ==============  =======  =================================
   Phase       Tiles    Clocks a tile   Clocks   Feature traffic
   ==========  =======  ==============  =======  =================================
   Spatial     20       9               180      4 words written per 9 clocks
   Temporal    2        80              160      1 word read per clock
   Output      1        8               8        1 word read per clock
   Total                                348
   ==========  =======  ==============  =======  =================================

A batch of four groups therefore takes 4 x 348 = 1,392 clocks against the
1,536 that one call per 48 clocks allows. The groups run in the order
S0 S1 T0 O0 S2 T1 O1 S3 T2 O2 S0' T3 O3, where S, T and O are the spatial,
temporal and output phases and S0' is group 0 of the next cycle. A temporal
phase reads one feature bank while the other bank receives the drain of the
spatial phase before it. A temporal phase starts only once the drain into
the bank that it reads is complete, which matters when a skipped group
removes the spatial phase in between. Each output tile waits 21 clocks for
the temporal drain, so in steady state a batch takes 1,392 + 4 x 22 =
1,480 clocks from one batch's first call to the next. The sustained
workload run gives 1,462 clocks per 32 calls as the mean from its 64th
call to its last (signoff bench, run R7). That window holds ten batches,
the last of which is the run's last batch. It computes no S0' and so ends
180 clocks sooner, and the window takes 9 x 1,480 + 1,300 = 14,620 clocks
for 320 calls. Both figures are within the limit of 1,536.

A lane group with no valid cluster in the called cycle is skipped. S0' is
computed only when the next cycle is ready and ENABLE is set. When ENABLE
is cleared, the batch in progress finishes, precomputed work for the next
cycle is discarded, and the next cycle starts afresh once ENABLE is set
again, so that it uses the weights then in memory.

3.4 Window and runs
-------------------

The history holds seven slots. Each slot holds the 16-bit cycle index of
its accepted frame and its distance from the accepted frame before it in
the run (1, 2, or 3 and more, where the run's first frame counts as 3 and
more). The window of cycle t selects its five positions by cycle index
through these distances, which also holds across the index wrap. A
position whose cycle is before the run's START, after its last cycle or
missing reads as zero. The
operands are forced to zero at the row-0 input, so that no stale slot
content enters the array. Seven slots hold the five of the window and let
the stream run two cycles ahead.

A cycle t is computed once cycle t+2 has arrived, or once the run is
closed. With ENABLE set and ``call_ready`` high, its first call is
transferred at most 601 core clocks after the beat that makes it due, or
1,491 clocks after the first call of the cycle computed before it,
whichever is later, for every valid mask. With full masks the figures are
587 (590 when the beat is the header of a START frame that closes the
run) and 1,480. Of the 587 clocks, S0, S1 and T0 with the drain before O0
take 542 (section 3.3), the commit of the frame and the start of S0 up to
8, and O0 with the pipeline from the array to the call port 37. The
worst masks add the following.

* Calls leave in cluster order, and the requantizer gives every lane slot
  a clock, valid or not. Each place of the cycle's first valid cluster
  within its lane group therefore adds a clock to both figures, 7 at most.
* A cycle with one valid lane group has one spatial phase. If the next
  cycle is ready when that phase ends, the next cycle's first spatial
  phase runs before this cycle's temporal phase, in place of S1, and
  starts up to 4 clocks late, while the slot ring's registered view
  follows the release of the oldest slot. That adds 4 clocks to both
  figures. If the next cycle is not ready, the temporal phase follows the
  spatial phase and its drain, and the first call comes about 160 clocks
  sooner.
* A START header that closes the run is taken only once the run's last
  frame is in the slot ring, which adds up to 3 clocks to the first
  figure.

So the first figure is 587 + 7 + 4 + 3 = 601 (a single valid cluster at
place 7 of its lane group, in a run closed by START) and the second
1,480 + 7 + 4 = 1,491 (for example, a cycle with cluster 23 alone after a
cycle with a full mask).

A missing cycle (skipped by the cycle index or dropped for its framing)
produces no calls. Every accepted frame is stored whole, whatever its own
valid mask, because only the called cycle's mask selects lanes.

3.5 Backpressure
----------------

Backpressure on ``call_ready`` fills the call FIFO. An output tile starts
only when the FIFO has room for all its valid lanes, counting the calls
still in the softmax. The sequencer then stops at a group boundary, the
history fills, and ``patch_tready`` falls.

4. Memories
===========

4.1 Macros
----------

The six macros are the kit's fakeram models, which have typical timing
only. Timing through them carries a 10% derate, and their figures are
estimates. Read data of a fakeram is undefined when ``ce_in`` was low on
the last edge, so every read word is captured once, in the cycle after the
read. The macros are given in the following table.

.. table:: Memories

   ===============  ===============  ===========================  ===============================
   Instance         Macro            Contents                     Use
   ===============  ===============  ===========================  ===============================
   history bank 0   fakeram_256x128  lane groups 0 and 1          1 read per 2 clocks (spatial),
   history bank 1   fakeram_256x128  lane groups 2 and 3          1 write per 2 beats
   weight bank      fakeram_256x64   1,392 weight bytes           1 read per 2 clocks
                                     (174 words)
   parameter bank   fakeram_256x64   92 parameter words           4 reads per tile
   feature bank 0   fakeram_256x64   80 spatial and 8 temporal    1 read per clock (temporal),
   feature bank 1   fakeram_256x64   words per lane group         4 writes per 9 clocks (spatial)
   ===============  ===============  ===========================  ===============================

4.2 History address map
-----------------------

A history word holds two consecutive pixels of one lane group, 8 bytes
each. Slot s (0 to 6), lane group g and pixel p (0 to 35) are at address
36*s + 18*(g mod 2) + p/2 in bank g/2, so 252 of 256 words are used. The
low 64 bits hold the even pixel. Reads take the even clocks and writes the
odd clocks, so the stream and the window never meet on a bank port.

The history read takes three clocks from the address register to the
operand register of row 0: the SRAM read edge, the capture register and
the operand register with its zero forcing. The limit is five clocks, so
two clocks remain for wire pipelining if the floorplan needs them.

4.3 Weight and parameter maps
-----------------------------

The weight bank holds the weight bytes in schedule order, byte n in word
n/8 at bits 8*(n mod 8)+7 to 8*(n mod 8). For every tile in schedule order
(spatial tiles 0 to 19 with steps 0 to 8, temporal tiles 0 and 1 with steps
0 to 79, the output tile with steps 0 to 7), and for every step, the four
bytes of rows 0 to 3 follow each other. Spatial weights take bytes 0 to
719, temporal 720 to 1,359 and output 1,360 to 1,391.

The parameter bank holds one word per output: 0 to 79 for the spatial
features, 80 to 87 for the temporal features and 88 to 91 for the logits.
The word layout is given in doc/interface.rst, section 5.

4.4 Feature map
---------------

A feature word holds one feature for the eight lanes of a group, one byte a
lane. Words 0 to 79 hold the spatial features and words 80 to 87 the
temporal features. Temporal results go to the bank that the temporal phase
does not read.

5. Clocks and resets
====================

5.1 Clocks
----------

The core clock is the DFI clock of the LPDDR5X-8533 channel that stages
the patch data, so the patch stream needs no crossing. The register port
runs on ``cfg_clk``, asynchronous to the core. The clocks are given in the
following table.

.. table:: Clocks

   ==========  ======  =========  ===========  ======================================
   Clock       Mode    Period     Uncertainty  Domain
   ==========  ======  =========  ===========  ======================================
   core_clk    func    938 ps     28 / 8 ps    datapath, memories, core registers
   cfg_clk     func    5 ns       28 / 8 ps    register-port handshake
   both        shift   10 ns      28 / 8 ps    scan shift
   ==========  ======  =========  ===========  ======================================

The request crosses into the core on a two-flop synchronizer. The command
registers on the cfg side are stable while the request is high, so the core
samples them under the synchronized request, and the acknowledge crosses
back the same way. Only register-to-register paths cross, each bounded at
938 ps.

5.2 Resets
----------

``core_rst_n`` and ``cfg_rst_n`` each reach only a reset synchronizer,
which asserts asynchronously and releases synchronously. Its output then
passes two plain flops, and every synchronous reset and clock-gate enable
of the domain is driven from the second. Both edges of the reset are
therefore synchronous to the domain's clock, and no flop sees the reset one
clock before another. A reset acts two to three clocks after the pin
falls. Every other flop has a synchronous reset or none, so each maps to a
scan flop.

What each reset alone does is given in doc/interface.rst, section 6.

5.3 Clock tree
--------------

One tree serves each clock, with the clock gates of section 6.2 inside it.
The array's registers sit behind three gates (unit, lane column, cell),
most other registers behind one or two, and 16 core registers (the reset
synchronizers, the register-port handshake and the call egress control)
behind none. The tree builder builds an H-tree below each gate from
BUFx8, BUFx4 and BUFx2, without sink clustering, and balances the branches
with delay buffers, for which it takes its first buffer. BUFx12 is left
out, because the delay buffers run at every clock above the gates (run R1:
216 BUFx12 drew 1.52 mW at quarter load).

The targets at SS are given in the following table. Every register must
arrive within 30 ps of the mean of its clock, so that the skew between any
two stays within the 28 ps of setup uncertainty plus what the paths can
give. Port registers must arrive within 25 ps of the mean at SS and FF
(the port budgets allow 30 ps or 5% of the period, 46.9 ps at 938 ps, and
the rest is kept for the routed clock wires). Each SRAM clock pin hangs on
the tree net nearest to 80 ps ahead of the mean register, so that the SRAM
inputs, which need about 50 ps of hold, keep it without delay buffers, and
the SRAM read paths give up that time. Every register and clock-gate clock
pin must slew within 65 ps at SS, which is 55 ps at TT for the sign-off
limit of 60 ps at TT (run R1: SS slews were 1.19 times the TT ones).

.. table:: Clock tree targets and run R3 after the tree (core_clk, SS)

   ===================  =========  ==============  ===========================
   Branch               Registers  Target          R3, min / mean / max (ps)
   ===================  =========  ==============  ===========================
   no gate              16         mean +-30 ps    615 / 717 / 742
   one gate             1,210      mean +-30 ps    557 / 665 / 721
   two gates            3,666      mean +-30 ps    517 / 627 / 701
   three gates (array)  3,360      mean +-30 ps    511 / 552 / 605
   SRAM clock pins      6          mean -80 ps     mean -152 to +95
   port registers       138        mean +-25 ps    mean -24 to +46
   clock-pin slew       8,600      65 ps           67.4 ps at most
   ===================  =========  ==============  ===========================

Five steps follow the tree builder, before the tree's repair, so that
repair and routing see their result (flow/post_cts.tcl):

1. The array's branch is made later by two BUFx4 below the array's unit
   gate. The tree builder balances gated branches coarsely, and the
   array's registers, behind two and three gates, arrive earliest; the
   weight registers' paths into the array's product registers (the
   multipliers) were the only class that the tree's repair could not
   mend (run R3: -10.4 ps after the tree's repair). A probe on R3's
   global-routed database put that class at -4.8 ps with no buffer, +5.5
   ps with one and +28.3 ps with two, while the paths from the array into
   other units kept more than 30 ps (paths within the array do not move).
2. Each SRAM clock pin gets a BUFx8 of its own at the driver of the tree
   net whose clock, with that buffer and the wire to the pin, is predicted
   nearest to 80 ps ahead of the mean register (45 ps and 0.85 ps per um,
   a fit to six SRAMs on run R4's placement); a late pin counts twice its
   miss. The buffer keeps the long wire to a distant pin off the tree's
   own nets: hung straight on a net, the west history bank's pin put 183
   um of wire on a leaf net of 13 clock gates, which then slewed at 308 ps
   at SS (run R4).
3. Groups of clock pins slower than 65 ps at SS get a BUFx8 of their own
   at their centre (flow/clock_slew.tcl). A BUFx4 was too weak for twelve
   clock-gate pins (28 fF, 89.6 ps at SS in run R4).
4. Port registers further than 25 ps from the mean move to a net of their
   own branch within 40 um whose arrival is nearer the mean, get delay
   buffers on their clock pin when early, or, for a bundle behind one
   gate, have the gate clocked from an earlier net (flow/port_clocks.tcl).
   The first and last flops of the scan chains are port registers in the
   ``func`` mode too.
5. Steps 3 and 4 run a second time, since a split after the moves adds a
   buffer above its pins (run R4: twelve call-egress gates behind a second
   buffer, their registers up to 136 ps late).

``make clock-report`` measures the figures of the table on any database of
the flow at SS, TT and FF.

The tree of run R3 misses the balance target. The registers behind three
gates arrive about 110 ps before those behind one gate, and the worst setup
paths (from the weight-fetch skew registers into the array's product
registers) pay for it. Of the 174 delay buffers only 7 sit above registers
later than the others, so the imbalance comes from the depth of the
H-trees below the gates (10 buffers on average above an array register,
16 above a register behind one gate), not from the delay chains. The SRAM
pins miss their target too, because each is hung by the arrival at the
driver of the chosen net, and the wire to a distant pin is not counted
(the history banks sit 95 and 38 ps after the mean). One port register
(call egress entry 13, first flop of a scan chain) ends 46 ps late,
within the port budget but not the flow's target, and no clock pin slews
over 60 ps at TT (53.6 ps at most). The figures are from
``make clock-report`` on R3's tree stage with placement parasitics. The
figures after routing are in the runs.

The tree of run R5, built with the five steps above, meets the targets of
the port registers, the SRAM pins and the clock-pin slew. On its tree
stage (placement parasitics, SS) the port registers lie -25.1 to +17.3 ps
about the mean, the six SRAM clock pins 61 to 130 ps ahead of it, and no
clock pin slews over 54.3 ps at TT. The balance target is still missed:
the array's registers arrive about 80 ps before those behind one gate
(mean 583 ps against 662 ps at SS; R3: 552 against 665 ps), and setup after routing passed by 15.1 ps (sign-off,
run R5).

6. Test and clock gating
========================

6.1 Scan
--------

Every flop except the reset synchronizers is a scan flop (SDFH, with a QN
output and no asynchronous reset). The scan flops are swapped in and
stitched by the project's own scripts after placement, by location. Chains
never mix the clock domains, never end on a synchronizer's first stage and
hold at most 500 flops each. The 8,321 flops of the placed design need at
least 17 chains, and 20 chains (SCAN_CHAINS = 20) keep each within 434
flops. The ``func`` mode holds ``scan_en`` at 0. The
``shift`` mode leaves it free, so that shift paths through the clock gates
are timed. Every clock gate has its test enable on ``scan_en``.

Each scan port gets cells of its own when the chains are stitched
(flow/port_buffers.tcl). A ``scan_in`` gets an HB4 delay cell beside the
chain's first flop, whose extra delay gives the shift-in path a hold
margin that survives routing (run R3 missed it by 16.4 ps at SS with a
BUFx2 at the pin, with more than 400 ps of setup to spare). A
``scan_out`` gets a BUFx4 beside the chain's last flop, BUFx4 repeaters
on the straight line to the pin, so that no stretch of wire between two
of the port's cells is longer than 80 um (Manhattan), and a BUFx2 at the
pin, which drives the chip's load. The constraints limit the transition
at every output pin to 320 ps into 10 fF, so that the flow repairs it and
sign-off judges it.

The long line to the pin follows from the floorplan. All 41 scan pins
lie within 23 um of each other on the south edge (``scan_in`` at x = 14.9
to 25.9 um, ``scan_out`` at x = 26.5 to 37.4 um), while the chains are
stitched by gated clock net and serpentine columns over the whole core.
On the placed database of run R7 the chains' last flops lie 53 to 273 um
(Manhattan) from their pins, 19 of the 20 further than 80 um. Three
remedies were weighed on that placement:

* Joining each chain to the ``scan_out`` pin nearest its last flop
  (and ``scan_in`` likewise) shortens no line by more than 10.9 um, the
  width of the pin group, and leaves the longest at 271 um.
* Ending each chain at its flop nearest the pins would leave 12 of the 20
  chains more than 80 um away (up to 242 um), since each chain's flops
  lie in one region of the core, and it would break the order by gated
  clock net that keeps the shift paths' hold and skew in bounds.
* Buffering the line, as above, serves every chain, keeps the stitch's
  rules (order by gated clock net, a synchronizer's two stages together,
  no chain ending on a first stage) and adds 73 cells for the 20 outputs
  on R7 (20 BUFx4 at the flops, 33 BUFx4 repeaters, 20 BUFx2 at the
  pins).

Release 1.1 drove the whole line from one BUFx2 beside the last flop: its
measured models gave 14 of the 20 ``scan_out`` pins more than 320 ps into
10 fF at SS, the slowest 703 ps. Driven from a BUFx4 (R3 gave an SDFHx1
driving 83 um 345.8 ps at SS), 80 um of wire keeps each stretch well
within the limit even with the global router's estimate reading 14 to 19%
below the routed slew (run R5). The last flops are functional registers,
so these buffers switch in the ``func`` mode as well.

6.2 Clock gating
----------------

Gating has two levels. Each unit has a gate near the root. Fine gates
serve each row, each lane and each register group. The enable of a MAC is
lane valid AND row active AND accumulate, decoded one clock ahead in
registers replicated per row, so that it reaches its gate within one clock
together with the gate's setup time. Each lane column of the array has a
gate of its own ahead of its cells' gates, opened by the OR of their
enables, so that the cell gates of a stopped lane see no clock. Invalid
lanes hold their operands at zero, and a stopped cell forces its copies of
the row's weight and bias broadcasts to zero, so that its multiplier and
adder do not toggle. Requantizer stages, feature collector bytes and call registers
are enabled by the valid bit of the lane they carry. Each domain's
synchronized reset is ORed into every gate's enable, so that synchronous
resets reach gated registers. At least 92% of the flops sit behind a gate.

6.3 Power budget
----------------

At quarter load only lane-sliced logic saves power. For the quarter-load
power to be at most 40% of full load, lane-sliced logic must take at least
80% of full-load standard-cell power. The budget per unit, as a share of
full-load standard-cell power, is given in the following table. These are
planning shares, to be compared with the power reports of the final
netlist.

.. table:: Power budget at full load

   ========================  ==========  ==============
   Unit                      Share       Lane-sliced
   ========================  ==========  ==============
   MAC array                 60%         yes
   Requantizers              8%          yes
   Feature store collectors  6%          yes
   Softmax and call egress   6%          yes (per call)
   Weight fetch              6%          no
   History store, ingress    6%          no
   Sequencer, registers      4%          no
   Clock tree root           4%          no
   ========================  ==========  ==============

The lane-sliced share is 80%, which gives 0.25 x 80% + 20% = 40% at
quarter load. The first placed design measured 60% in the MAC cells and 24%
in the requantizers, with about 14% in logic that runs for every lane group
whatever its mask, and its invalid lanes still drew 15% of a valid lane's
power (runs/e1_quarter_power.rst). The column gates and operand isolation
above answer that. At idle the unit gates close and only the clock root and the
ingress stay active, which is within the 15% limit.

6.4 Leakage and threshold flavours
----------------------------------

Both power ratios hold at SS 0.63 V 100 C. There an LVT cell leaks about
seven times its RVT twin and an SLVT cell about six times its LVT twin,
and leakage does not follow the load. It even rises as activity falls,
because more nodes rest in their leakier state. The budget above counts
dynamic power only, and the leakage comes on top of both the numerator
and the denominator. Without leakage the quarter-load run draws about 39%
of full load, so the 40% limit leaves the standard cells about 0.3 mW of
leakage at full load, about 1.5% of their power.

The flow builds with LVT and SLVT cells, and synthesis already takes SLVT
where it is faster. After routing, the repair round (scripts/eco_vt.tcl)
moves every cell with setup slack to spare one threshold step higher,
SLVT to LVT and LVT to RVT, in rounds of falling slack from 300 ps to
35 ps. After each round, the swapped cells on any path below 10 ps of
setup and the swapped drivers of slew misses go back one step. The twins
share their layout except the threshold implant, so no wire moves. The
clock tree and the scan-port line keep their flavour, because the tree's
balance and the port budgets were closed with them.

7. Floorplan and power grid
===========================

7.1 Outline
-----------

The die is a 1.4:1 rectangle with its long side west to east. The core is
sized so that the standard cells of the first synthesis plus the macros
fill 52% of it, and its height is a whole number of 0.27 um rows. The
macros take 5,618 um2 by their LEF (2 x 16.72 x 84.0 plus
4 x 16.72 x 42.0). The utilization starts at 52% because a third of the
M7 tracks is reserved for top-level buses, which leaves the block short of
upper-layer tracks.

7.2 Placement
-------------

Data flows west to east. The history pair sits in the north-west corner,
so that its read path reaches row 0 of the array within five clocks. The
array follows, rows 0 to 3 from west to east, with the requantizers along
its south side. The feature pair sits south of row 0, and the weight and
parameter pair south of the array centre. The softmax, the call FIFO and
the register logic sit in the east. Each macro stands upright, because its
M4 pins lie on one vertical edge. Each pair faces a shared channel of about
14 um that holds the capture and write registers, and every macro is flush
with a core edge. The pins follow the edges given in doc/interface.rst.

The standard cells take about 45% of the core outside the macros. They are
spread at a target density of 0.58, with one site of padding on each side
of every cell in global and detailed placement, so that the pins on M1 and
M2 can be reached from the routing grid. At 0.62 without padding (run R1)
the cells sat in dense clusters with part of the north-east core empty,
and most of the router's violations after its first pass were on M2 and
M3 next to cell pins. Spread and padded (run R3), the block routes with
no violation in seven passes and 1 h 20 min at 12 threads, against
4 h 31 min at 8 threads for R1.

7.3 Routing layers
------------------

Signals use M2 to M7. Three vertical M7 blockage bands, each a ninth of the
core width, keep a third of the M7 tracks free for top-level buses. M8 and
M9 carry only power.

7.4 Power grid
--------------

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps between the
reserved bands, and M8 and M9 straps, with the block's supply pins on M9.
M6 and M8 are both horizontal, so they are joined through the M7 straps,
which stand in the four gaps outside the bands, so that every M7 shape of
the grid stays outside them. Each SRAM gets M5 straps of its own that
cross its M4 supply bars and meet the M6 straps above. The static drop
limit is 3% per rail at the workload's power, with each 256x64 SRAM taken
at 3 mW and each 256x128 SRAM at 5 mW.

The drop is set by the M5 strap pitch. Each row's M1 and M2 rails
(0.018 um each) are fed only where an M5 strap of their net crosses them,
and the cells between two such crossings draw their current along the
rail, so the rail's share of the drop grows with the square of the pitch.
The measurements agree with that. An earlier routed trial at 176 mW gave
a worst drop of 17% with straps at 5.4 um and 4.3% at 2.7 um, a ratio of
4.0 for twice the pitch. Scaled to the workload's 53.9 mW of run R1 these
are 5.2% and 1.32%, and sign-off measured 1.34% on R1 with straps at
2.7 um. The pitch that keeps the drop within 3% with 20% to spare for the
final netlist's power is therefore at most 2.7 x (3 / (1.2 x 1.34))^0.5,
about 3.7 um. The grid keeps 2.7 um, which leaves 1.66% of the 3% budget
to the chip's own grid, and the platform's 5.4 um would exceed the limit.
The via stacks from M2 to M5 under the straps take M3 and M4 tracks next
to each rail. Trial R2 with straps at 5.4 um had 9% fewer violations
after the router's first pass than R1, so the stacks are not the main
cost of detailed routing (section 7.2).

.. table:: Power straps (flow/pdn.tcl)

   =====  ==========  ==========  ========  ====================
   Layer  Direction   Width (um)  Pitch     Note
   =====  ==========  ==========  ========  ====================
   M1     horizontal  0.018       0.54 um   rails
   M2     horizontal  0.018       0.54 um   rails
   M5     vertical    0.12        2.7 um    VDD and VSS pairs
   M6     horizontal  0.288       5.4 um
   M7     vertical    0.544       5.4 um    outside the bands
   M8     horizontal  1.6         10.8 um
   M9     vertical    1.6         10.8 um   supply pins
   =====  ==========  ==========  ========  ====================

Via arrays between M6 and M7 and between M7 and M8 use a cut pitch of
0.08 um, and between M8 and M9 0.114 um, for the spacing rules of those
cut layers.

7.5 Outline at RTL freeze
-------------------------

The RTL was frozen at commit 16f8a68 and has changed once since, at
commit 8a30be2, for the exponential table of section 2.3. The die is 205.632 x 146.880 um
(30,203 um2, aspect 1.400) and the core 201.312 x 142.560 um (28,699 um2),
2.16 um inside the die on every side. With the netlist of that RTL the
cells and macros fill 52.9% of the core at floorplan (run P3) and 57% of it
after the clock tree and repair (run R1, the flow's own figure). Later
RTL changes need a reason from a report, a review or a failing test.

8. Array size
=============

8.1 Size against throughput
---------------------------

The array size is the parameter MAC_ROWS, 3 to 5 rows of 8 lanes (24 to
40 MACs). The required throughput scales in proportion to the MACs, so an
array of N MACs must deliver one call per cluster every 48 x 32 / N core
clocks. Three rows are allowed 64 clocks a call (2,048 a batch), four rows
48 (1,536 a batch, the limit of the sustained workload run) and five rows
38.4 (1,229 a batch).

The rows of a tile take one shared input stream (section 3.2), so a tile
can only hold outputs that read the same inputs. These are the four
filters of a spatial tile, the eight temporal outputs and the four logits.
An array of R rows therefore needs ceil(4/R) passes for each of the 20
spatial tiles, ceil(8/R) temporal tiles and ceil(4/R) output tiles. The
tiles of one lane group at each size are given in the following table, in
which rows busy is the share of the array's MAC slots that carry one of
the 1,392 MACs of a call.

.. table:: Tiles of one lane group against MAC_ROWS

   ========  ===========  ===========  ===========  ==========  ==========
   MAC_ROWS  Spatial      Temporal     Output       Clocks a    Rows busy
                                                    lane group
   ========  ===========  ===========  ===========  ==========  ==========
   3         40 x 9       3 x 80       2 x 8        616         75%
   4         20 x 9       2 x 80       1 x 8        348         100%
   5         20 x 9       2 x 80       1 x 8        348         80%
   ========  ===========  ===========  ===========  ==========  ==========

The throughput at each size is compared with its allowance in the
following table. The batches of three and five rows are estimated from
the tile counts with the drain of four rows (22 clocks a lane group,
section 3.3), because the schedule is implemented for four rows only and
no bench was run at those sizes. The four-row batch is the steady-state
batch of section 3.3. The sustained workload run (signoff bench on the
frozen RTL, commit 16f8a68) gives a mean of 1,462 clocks per 32 calls from
its 64th call to its last, a window that holds the run's shorter last
batch. The cell counts come from the first synthesis at each size (run S1,
RTL of commit 151aa55), with every mapped cell counted and the six macros
excluded.

.. table:: Throughput and size against MAC_ROWS

   ========  ======  ========  ==============  =============  =============
   MAC_ROWS  MACs    Cells     Clocks a batch  Clocks a call  Allowed a
                     (run S1)                                 call
   ========  ======  ========  ==============  =============  =============
   3         24      61,752    about 2,550     about 80       64
   4         32      77,373    1,480           46.3           48
   5         40      92,352    about 1,480     about 46       38.4
   ========  ======  ========  ==============  =============  =============

Three rows miss their allowance by 25%. The second pass of each spatial
tile and the second output tile use one row of three, and the third
temporal tile uses two, so the array computes at 75% of its MACs. With
every MAC busy, three rows would need 58 clocks a call (1,392 / 24), but
no mapping on this array gets there, because the tile counts above are
the fewest that shared inputs allow.

Five rows miss their allowance by 20%. The fifth row is idle in the
spatial and output phases, which have four outputs for each input, and
the temporal phase still takes two tiles, so five rows compute a lane
group in the same 348 clocks as four.

Four rows are the only size that tiles every layer exactly and the only
one within its allowance. MAC_ROWS stays at 4. Another row count needs its
own mapping of layers to rows, and that mapping needs its own review.

8.2 Planned size
----------------

The planned size is four rows with 78,094 standard cells after synthesis
and the six SRAM macros, within the limit of 100,000 cells. It replaces
the first estimate of about 50,000 cells, which no size from 3 to 5 rows
meets (three rows have 61,752 in run S1).

The count comes from the flow's synthesis of the frozen RTL (commit
16f8a68) with the flow settings of commit 645d8bc. That synthesis keeps
one module for each instance, so a unit is the sum of the modules under
its top-level instance in rtl/jauja_bc.sv, together with its own clock
gate at the top level. Every mapped cell is counted, buffers and clock
gates included, and the macros are not. The synthesis report and a count
of the cell instances in the synthesized netlist give the same figures,
which are given by unit in the following table.

.. table:: Cells by unit after synthesis (RTL 16f8a68)

   ============  ==================================  ======  =====  ======
   Unit          Top-level instances                 Cells   Flops  Share
   ============  ==================================  ======  =====  ======
   Array         u_array, u_array_gate               37,433  3,244  47.9%
   Requantizers  g_requant[0] to [3],                23,644  1,484  30.3%
                 g_requant_gate[0] to [3]
   Softmax       u_softmax, u_softmax_gate            6,827    666   8.7%
   History       u_history, u_history_gate              742    140   1.0%
   Sequencer     u_sequencer, u_sequencer_gate        3,067    799   3.9%
   Rest          every other instance                 6,381  2,004   8.2%
   Total                                             78,094  8,337  100.0%
   ============  ==================================  ======  =====  ======

The rest holds the call egress (1,758 cells), the feature store (1,740),
the ingress (1,024), the register port and configuration registers (956),
the weight fetch (854) and the reset synchronizers and top-level logic
(49).

The array and the requantizers hold 61,077 cells, more than the whole
estimate, while the other units hold 17,017 together. Their size follows
from the datapath of sections 2.2 and 3.2.

* A MAC maps to 1,130 cells, of which 1,085 are in jbc_mac_cell and 45 in
  its two operand isolation blocks and two clock gates. It holds 89 flops
  (operand, 16-bit product, 32-bit accumulator and 32-bit result copy) and
  a 32-bit adder with the bias multiplexer in a single-cycle loop that
  must close at 938 ps at SS. The 32 MACs take 36,160 cells and the row
  and column control of the array 1,273.
* A requantizer maps to 5,911 cells. In five stages it selects one of
  eight 32-bit results, forms the 48-bit product with the 16-bit
  multiplier from four 32 x 4 partial products, and shifts, rounds and
  clamps it. Every row has its own, because every row delivers one result
  a clock.
* The mapping for speed buffers and sizes every net for the 938 ps
  period at SS. Buffers and inverters make up 12,920 cells (16.5%) over
  all units, and 5,664 of them are in the MACs.

9. Verification
===============

The reference model (model/jbc_model.py) is bit-exact at the ports. It
generates the weights, parameters, frames and expected calls of every test
case in tests/cases/. The self-checking testbench (tb/jauja_bc_tb.sv) is
written from this specification and doc/interface.rst, and compares every
call with the model's. Its runs are listed in doc/design_review.rst
against the cases they cover. The sustained workload run prints the mean
core clocks per 32 calls from its 64th call to its last, which must not
exceed 1,536. The runner_up run sweeps the runner-up's distance d from 0
to 255, with the other losers at d of 160 or more, and fails when a call's
quality falls as d grows. That rule is the testbench's own, so it does not
rest on the model's expected calls.
