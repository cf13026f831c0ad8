.. ============================================================================
.. interface.rst : jauja_bc ports, formats and registers
.. ============================================================================

=============================
jauja_bc interface definition
=============================

1. Ports
========

The engine has a core clock domain for the patch stream and the calls, a
register clock domain for configuration, and scan ports. The ports are
given in the following table. All outputs come from flops.

.. table:: Ports

   ================  =====  =====  ======  =====  ===========================================
   Port              Dir.   Width  Clock   Edge   Function
   ================  =====  =====  ======  =====  ===========================================
   core_clk          in     1      -       west   core clock, 938 ps
   core_rst_n        in     1      async   west   core reset, active low
   patch_tvalid      in     1      core    west   AXI4-Stream valid
   patch_tready      out    1      core    west   AXI4-Stream ready
   patch_tdata       in     64     core    west   AXI4-Stream data
   patch_tlast       in     1      core    west   last beat of a frame
   call_valid        out    1      core    east   call valid
   call_ready        in     1      core    east   call ready
   call_data         out    32     core    east   call word
   cfg_clk           in     1      -       south  register clock, 5 ns
   cfg_rst_n         in     1      async   south  register-port reset, active low
   cfg_req           in     1      cfg     south  request
   cfg_we            in     1      cfg     south  write (1) or read (0)
   cfg_addr          in     12     cfg     south  word address
   cfg_wdata         in     32     cfg     south  write data
   cfg_ack           out    1      cfg     south  acknowledge
   cfg_rdata         out    32     cfg     south  read data, valid while cfg_ack is high
   scan_en           in     1      both    south  scan shift enable, 0 in functional mode
   scan_in           in     N      both    south  scan chain inputs
   scan_out          out    N      both    south  scan chain outputs
   ================  =====  =====  ======  =====  ===========================================

N is the number of scan chains, set by the top-level parameter SCAN_CHAINS
to 20. In the RTL ``scan_out`` is tied low, and the chains are stitched
after placement.

2. Patch stream
===============

2.1 Frames
----------

The stream is an AXI4-Stream slave with 64-bit data. A transfer takes
place on a core clock edge with ``patch_tvalid`` and ``patch_tready`` both
high. A frame carries one sequencing cycle of the batch. It is one header
beat followed by 144 data beats, with ``patch_tlast`` high on the last data
beat and on no other. The header fields are given in the following table.

.. table:: Frame header

   ========  ==========  ============================================
   Bits      Field       Meaning
   ========  ==========  ============================================
   31:0      MASK        bit j set: cluster j is valid in this cycle
   47:32     CYCLE       cycle index, wraps at 65,536
   48        START       first cycle of a run
   49        END         last cycle of a run
   63:50     reserved    ignored
   ========  ==========  ============================================

Data beat b (0 to 143) carries pixel p = b mod 36 of lane group
g = b / 36, with p = 9*channel + 3*row + column. Byte j (bits 8j+7 to 8j)
is the signed INT8 pixel of cluster 8g+j. A lane group is contiguous in
the stream. Every byte of an accepted frame is stored, whatever the mask.

2.2 Framing errors
------------------

A frame is dropped whole when ``patch_tlast`` is high on any beat before
data beat 143, the header included, or low on data beat 143. In the first
case the frame ends with that beat. In the second case every following
beat is discarded up to and including the next beat with ``patch_tlast``
high, and the beat after it is taken as a header. A dropped frame takes no
history position and counts once in FRAME_DROPS. Its END flag has no
effect. Its START flag closes an open run (section 2.3). A frame whose last
beat waits in the engine while ``patch_tready`` is low is counted when the
engine takes beats again.

2.3 Runs
--------

A run is a sequence of accepted frames from a START frame to an END frame.
The rules are the following.

* A START header closes any run still open, when the header beat is taken
  and whether or not the frame is later dropped. The closed run ends with
  its last accepted cycle, as after END, and RUN_CLOSES counts it. The
  START frame's data beats wait (``patch_tready`` low) until every call of
  the closed run has been computed. The new run opens when the START frame
  is accepted.
* A frame without START while no run is open is dropped and counts in
  ORDER_DROPS.
* In an open run, a frame without START whose cycle index c follows the
  last accepted index L by 1 to 32,767 (modulo 65,536) is accepted. Any
  other index is dropped and counts in ORDER_DROPS. The cycles strictly
  between L and c are missing.
* An accepted END frame closes the run after that frame. START and END on
  one frame make a run of one cycle.

2.4 Windows and calls
---------------------

The call for cycle t reads the cycles t-2 to t+2 as window positions 0 to
4. A position reads as zero when its cycle is before the run's first
cycle, after its last cycle, or missing. Every accepted cycle of a run
produces calls. A missing cycle produces none.

Only the mask of cycle t selects the clusters called for cycle t. A
cluster valid in cycle t gets exactly one call for it, computed from the
bytes of all five positions as they were streamed, whatever their own
masks.

2.5 Flow control
----------------

``patch_tready`` is low while the engine is in reset. It is also low for
at most four clocks after each frame. With no history slot free, or while a
START frame waits, the header and the first data beat of the next frame are
taken, and ``patch_tready`` then stays low. A START frame waits until every
call of the run before it has been computed, whether that run ended with
END or was closed by the START. Frames are accepted while ENABLE is clear,
as long as history slots are free.

3. Calls
========

A call is transferred on a core clock edge with ``call_valid`` and
``call_ready`` both high. ``call_data`` is stable while ``call_valid`` is
high and ``call_ready`` low. ``call_valid`` stays high until the call is
taken, except in a core reset. The call word is given in the following
table.

.. table:: Call word

   ========  ========  ==============================================
   Bits      Field     Meaning
   ========  ========  ==============================================
   1:0       BASE      winning channel: 0 A, 1 C, 2 G, 3 T
   7:2       QUALITY   Phred quality, 0 to 63
   12:8      CLUSTER   cluster index, 0 to 31
   28:13     CYCLE     cycle index of the call
   31:29     -         zero
   ========  ========  ==============================================

Calls leave in cycle order and, within a cycle, in cluster order. Their
values are defined by doc/plan.rst, section 2, and by the reference model.

4. Register port
================

4.1 Handshake
-------------

The register port uses a four-phase handshake on ``cfg_clk``. The host
raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable,
and holds them until ``cfg_ack`` rises. The host then lowers ``cfg_req``,
and ``cfg_ack`` falls on the first ``cfg_clk`` edge at which ``cfg_req`` is
low. The host raises ``cfg_req`` again only after it has seen ``cfg_ack``
low. Read data is valid on ``cfg_rdata`` while ``cfg_ack`` is high, and
``cfg_rdata`` is zero otherwise.

The engine captures the command in ``cfg_clk`` registers when it takes the
request, passes the request to the core clock domain through a two-flop
synchronizer, performs the access in one core clock and returns the
acknowledge the same way. The handshake works at any ratio of the two
clocks. At the nominal clocks a request takes three to four ``cfg_clk``
cycles from ``cfg_req`` rising to ``cfg_ack`` rising.

4.2 Register map
----------------

Addresses are word addresses. The registers are given in the following
table. Unlisted addresses read as zero and ignore writes, and every access
is acknowledged. Bits that the table does not list read as zero.

.. table:: Register map

   ============  ==============  ========  =============================================
   Address       Name            Access    Content
   ============  ==============  ========  =============================================
   0x000         ID              RO        0x4A42_4301
   0x001         CONTROL         RW        bit 0 ENABLE, reset 0
   0x002         STATUS          RO, W1C   bit 0 BUSY, bit 1 RUN_OPEN, bit 2 STAGED,
                                           bit 8 WINDOW_ERROR (write 1 to clear)
   0x004         FRAMES          RO        accepted frames, 16 bits, wraps
   0x005         FRAME_DROPS     RO        frames dropped for framing, 16 bits, wraps
   0x006         ORDER_DROPS     RO        frames dropped for run order, 16 bits, wraps
   0x007         RUN_CLOSES      RO        runs closed by a START, 16 bits, wraps
   0x008         CALLS           RO        calls sent, 16 bits, wraps
   0x200-0x3FF   WEIGHT_WINDOW   WO        weight bank: bits 8:1 word, bit 0 half
   0x400-0x5FF   PARAM_WINDOW    WO        parameter bank: bits 8:1 word, bit 0 half
   ============  ==============  ========  =============================================

BUSY is set while a cycle is being computed or its calls are not all in
the call FIFO. RUN_OPEN is set while a run is open. STAGED is set while a
low half is staged. Window addresses read as zero.

A read returns the registers as they stood on the core clock on which the
access is performed, between ``cfg_req`` rising and ``cfg_ack`` rising. A
counter or status bit shows a frame or call within six core clocks of the
beat or transfer that completes it, and a read performed within that time
may return the value before or after it. A frame whose last beat waits is
counted as given in section 2.2.

5. Memory windows
=================

5.1 Writing a word
------------------

A 64-bit memory word is written as its low half (address bit 0 clear)
followed by its high half (address bit 0 set). The low half is staged with
its memory, its word address and a valid bit. The high half of the same
memory and word writes both halves to the SRAM and clears the stage. A new
low half replaces a held stage. The parameter word is given in the
following table.

.. table:: Parameter word

   ========  ======  =========================================
   Bits      Field   Meaning
   ========  ======  =========================================
   31:0      BIAS    signed accumulator start value
   47:32     M       unsigned requantization multiplier
   53:48     S       requantization shift
   56        RELU    1: clamp at 0, 0: clamp at -128
   others    -       ignored
   ========  ======  =========================================

The weight layout is given in doc/plan.rst, section 4.3.

5.2 Refused writes
------------------

The windows are writable only while ENABLE and BUSY are both clear. A
refused write is acknowledged, has no effect on the memories or the stage,
and sets WINDOW_ERROR. The following writes are refused:

* any window write while ENABLE or BUSY is set;
* a high half with no stage;
* a high half for another word or another memory than the stage.

6. Resets
=========

6.1 Core reset alone
--------------------

The core domain is in reset from the third rising edge of ``core_clk``
after ``core_rst_n`` falls, two to three core clocks after the fall, until
the fifth rising edge after ``core_rst_n`` rises, which is the first edge
on which the core runs again. The reset is said to act on the first of
these edges and to end on the second. ``core_rst_n`` must stay low for at
least three ``core_clk`` periods plus two ``cfg_clk`` periods, which is
12.8 ns or 14 core clocks at the nominal clocks.

A core reset clears the datapath, the history tags and the run state, the
call FIFO, CONTROL, the STATUS bits, the counters and the stage. The SRAM
contents are kept, so the weights and parameters survive. While the core
is in reset, ``patch_tready`` and ``call_valid`` are low, so no frame beat
and no call is transferred, and calls queued before the reset are lost. A
beat or call may still be transferred on the edge on which the reset acts,
and a beat so taken is lost with its frame. Beats offered in the first core
clock after the reset may be accepted, and a frame must start with its
header.

The register port's ``cfg_clk`` registers are not reset by ``core_rst_n``,
so the handshake goes on through a core reset. ``cfg_ack`` and
``cfg_rdata`` are not cleared, an acknowledge that is high stays high with
its read data until ``cfg_req`` falls, and every request is acknowledged
once. The core performs no access while it is in reset. A request in
flight when ``core_rst_n`` falls is therefore performed before the reset
acts, after it ends, or both, and the host tells the outcomes apart by the
time at which ``cfg_ack`` rises, as given in the following table.

.. table:: Requests met by a core reset

   ============================  ================================  ======================================
   ``cfg_ack`` rises             Read data on ``cfg_rdata``        Write
   ============================  ================================  ======================================
   before ``core_rst_n`` rises   register value before the reset   performed before the reset acted, then
                                                                   cleared by the reset
   after ``core_rst_n`` rises    register value after the reset    performed after the reset ended, and
                                                                   kept
   ============================  ================================  ======================================

A request acknowledged after ``core_rst_n`` rises may also have been
performed once before the reset, when the core took it but its acknowledge
had not yet reached the ``cfg_clk`` synchronizer as the reset acted. A
register write then takes its value again after the reset. A window high
half may have written its SRAM word the first time, and is refused the
second time, because the reset clears the stage, so WINDOW_ERROR is set. A
window write in flight at a core reset must be repeated from its low half
after the reset.

The acknowledge keeps to the following rules for every request.

* After the second ``cfg_clk`` edge after the reset acts and before the
  third ``cfg_clk`` edge after it ends, ``cfg_ack`` does not rise.
* A request first seen high on a ``cfg_clk`` edge after ``core_rst_n``
  falls, such as one raised during the reset, is performed after the reset
  ends, and ``cfg_ack`` rises no earlier than the third ``cfg_clk`` edge
  after the reset ends.
* A request that was high on two ``cfg_clk`` edges before ``core_rst_n``
  rises, and is not acknowledged by then, is performed on the first core
  clock after the reset. ``cfg_ack`` rises on the third ``cfg_clk`` edge
  after that clock.

A shorter reset than the minimum above lets the acknowledge of an access
performed before the reset arrive after ``core_rst_n`` rises, so the table
no longer tells the outcomes apart, and the core may perform a request again
after its acknowledge has been taken.

6.2 Register-port reset alone
-----------------------------

The port is in reset from the third ``cfg_clk`` edge after ``cfg_rst_n``
falls until the fifth edge after it rises, whatever the width of the pulse.
The reset clears the register port's handshake, ``cfg_ack`` and
``cfg_rdata``, and the core sees the request fall. The command registers
have no reset, so a request in flight carries the host's own command. A
write that the core had already performed stands. The host holds
``cfg_req`` low from the third ``cfg_clk`` edge after ``cfg_rst_n`` falls
and may raise it for a new request on the fifth edge after ``cfg_rst_n``
rises or later. A request in flight may still be acknowledged before the
third edge.

7. Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on
one address or resource.

.. table:: Outcomes of meeting requests

   ===============================================  =============================================
   Case                                             Outcome
   ===============================================  =============================================
   Window write while BUSY or ENABLE                refused, WINDOW_ERROR set, memories unchanged
   High half for another word or memory             refused, WINDOW_ERROR set, stage kept
   Low half while a stage is held                   replaces the stage
   Core reset between the two halves                stage cleared, high half refused
   cfg reset in mid-request                         handshake restarts; a performed write stands
   Core reset with a request pending                request waits and is performed after reset
   Core reset after the core performed a request    the request may be performed again after the
   but before its acknowledge reached cfg_clk       reset (section 6.1); a window high half is
                                                    then refused with WINDOW_ERROR
   START while a run is open                        open run closed and flushed first, then the
                                                    START frame is taken
   Frame with no room in the history                waits, ``patch_tready`` low
   ENABLE cleared during a batch                    batch finishes, BUSY falls after its last call
                                                    enters the FIFO; next cycle starts afresh
   Frame beat and window read of one history bank   frame writes on odd clocks, window reads on
                                                    even clocks; never meet
   Register write and read of the same register     the order of the requests on the port; one
                                                    request at a time
   ===============================================  =============================================
