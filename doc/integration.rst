.. ============================================================================
.. integration.rst : placing jauja_bc engines on the chip
.. ============================================================================

==============================
jauja_bc integration datasheet
==============================

1. Block
========

jauja_bc is one base-call engine, hardened flat on ASAP7 with its six SRAM
macros inside. The chip holds sixteen of them, one per imaging lane group.
Each engine takes patch data from the west, sends calls to the east, and
has its register port and scan ports on the south edge. The north edge has
no pins. The views that the chip receives, and how each was checked, are
listed in the jauja_bc hand-off views (section 1).

Every figure below names the database that gave it. Run R9 (RTL of
commit 8a30be2, flow of commit 20b0d6e), one ``make signoff`` on a clean
checkout, is the current run and gives release 1.3, as recorded in "Runs
R9a, T4 and R9: exponential table, power at SS, leakage, release 1.3".
Its final database is that of the flow variant eco
(build/flow/results/asap7/jauja_bc/eco/6_final.odb), the routed layout
after ``make eco-vt``, which sign-off judges. The views, the clock
figures and the power figures come from it through ``make handoff`` and
``make power-reports``. Run R7 (the layout of release 1.2) gives the one
figure not measured again on R9 (section 8).

The main figures are given in the following table.

.. table:: Main figures

   ==============================  ==========================================  ============================
   Figure                          Value                                       Source
   ==============================  ==========================================  ============================
   Outline                         205.632 x 146.880 um (30,203.2 um2)         floorplan, every run
   Signal pins                     225, on the west, east and south edges      floorplan, every run
   Routing layers used             M2 to M7 for signals, M8 and M9 for power   floorplan, every run
   Supply                          VDD and VSS, 0.7 V typical                  ASAP7
   Core clock                      938 ps (1.066 GHz) at SS 0.63 V 100 C       specification
   Static drop inside the block    1.65% (10.4 mV) at SS                       sign-off, run R9
   Mean core clock insertion, SS   573.3 ps from the pin                       sign-off, run R9
   Power at full load, engine      60.1 mW at SS, of which SRAMs 40.1 mW       R9 eco 6_final.odb
                                   (estimate)
   ==============================  ==========================================  ============================

2. Outline and pins
===================

2.1 Outline
-----------

The outline is a rectangle of 205.632 um west to east and 146.880 um south
to north, with its origin at the south-west corner. The core sits 2.16 um
inside it on every side. The abstract LEF gives the outline as a macro of
class BLOCK. Coordinates in this document are those of the block in R0.

2.2 Pins
--------

Every signal pin is a rectangle on the die edge, 0.084 um deep and
0.024 um wide, spaced 0.576 um from the next. West and east pins are on
M4, south pins on M5. The pins are given in the following table in their
order along the edge, by the coordinate of their centre (y on the west and
east edges, x on the south edge).

.. table:: Signal pins by edge

   =====  =====  ==============================================  ===================
   Edge   Layer  Ports, in order                                 Centres (um)
   =====  =====  ==============================================  ===================
   west   M4     ``core_clk``, ``core_rst_n``,                   11.868 to 51.036
                 ``patch_tdata[0]`` to ``[63]``,
                 ``patch_tlast``, ``patch_tready``,
                 ``patch_tvalid``
   east   M4     ``call_data[0]`` to ``[31]``, ``call_ready``,   63.948 to 82.956
                 ``call_valid``
   south  M5     ``scan_en``, ``scan_in[0]`` to ``[19]``,        14.364 to 37.404
                 ``scan_out[0]`` to ``[19]``
   south  M5     ``cfg_ack``, ``cfg_addr[0]`` to ``[11]``,       150.924 to 197.004
                 ``cfg_clk``, ``cfg_rdata[0]`` to ``[31]``,
                 ``cfg_req``, ``cfg_rst_n``,
                 ``cfg_wdata[0]`` to ``[31]``, ``cfg_we``
   =====  =====  ==============================================  ===================

Bus bits follow each other in index order. The functions of the ports are
given in the jauja_bc interface definition (section 1). Every output comes
from a flop through a port buffer, and every input meets a buffer first
(sign-off, run R9).

3. Routing over the block
=========================

The block routes its signals on M2 to M7 and keeps three vertical bands of
M7 free for the chip's buses. The abstract LEF obstructs M1 to M6 over the
whole outline and M7 everywhere outside the bands. The bands are given in
the following table.

.. table:: M7 bands (R0)

   =====  ===========  ==========  ==========
   Band   x from (um)  x to (um)   Width (um)
   =====  ===========  ==========  ==========
   1      24.528       46.896      22.368
   2      91.632       114.000     22.368
   3      158.736      181.104     22.368
   =====  ===========  ==========  ==========

Each band runs the full height of the outline, and no wire, via or supply
shape of the block lies on M7 inside it, which ``make handoff`` checks on
the database. The chip may run vertical M7 wires through a band from the
south edge to the north edge. It must not drop vias from them to M6, which
belongs to the block. Above the bands, the block's M8 straps run west to
east and its M9 straps north to south, both as supply pins. Chip signals
on M8 and M9 may use the space between those straps, since the block puts
nothing else on these layers and the LEF obstructs neither.

4. Power
========

4.1 Supply pins
---------------

The block's supply pins are its M8 and M9 straps, and the chip's grid
meets them on M9. The straps are given in the following table.

.. table:: Supply straps of the block (R0)

   =====  =====  ==========  ======  =======  ========  ======  ===================
   Layer  Net    Direction   Width   Pitch    First at  Straps  Extent (um)
   =====  =====  ==========  ======  =======  ========  ======  ===================
   M9     VSS    vertical    1.6 um  10.8 um  x 3.36    19      y 2.151 to 145.36
   M9     VDD    vertical    1.6 um  10.8 um  x 6.16    19      y 2.151 to 144.729
   M8     VSS    horizontal  1.6 um  10.8 um  y 3.36    14      x 3.36 to 199.36
   M8     VDD    horizontal  1.6 um  10.8 um  y 6.16    13      x 6.08 to 202.16
   =====  =====  ==========  ======  =======  ========  ======  ===================

No strap reaches the outline, so the chip's grid meets them on M9 over
the block and not at its edges. A chip grid on M9 at the same 10.8 um
pitch and offsets lies on the block's straps of the same net. A chip strap
at any other place on M9 must fall in the 6.4 um between two of the
block's pairs, where it can meet the M8 straps with V8 vias. The grid inside the
block has M1 and M2 rails, M5 straps at 2.7 um, M6 straps at 5.4 um and M7
straps between the bands, as derived in the jauja_bc base-call engine
specification (section 7.4).

4.2 Static drop
---------------

The supply may drop at most 3% from the chip's pads to any cell. Inside
the block the drop was 1.65% (10.4 mV) at the workload's power at SS in
run R9, measured by sign-off from the M9 pins with each 256x64 SRAM
taken at 3 mW and each 256x128 SRAM at 5 mW. That leaves 1.66% of the
supply for the chip's grid up to the block's M9 pins, at each engine's
own load.

5. Clocks and port timing
=========================

5.1 Clocks
----------

Each engine has two clocks, both entering as pins with their own tree
inside the block. They are given in the following table.

.. table:: Clocks

   ==========  ==========  =========  ===========  ========================================
   Clock       Edge        Period     Uncertainty  Use
   ==========  ==========  =========  ===========  ========================================
   core_clk    west        938 ps     28 / 8 ps    datapath, SRAMs, patch and call ports
   cfg_clk     south       5 ns       28 / 8 ps    register port, asynchronous to core_clk
   both        -           10 ns      28 / 8 ps    scan shift
   ==========  ==========  =========  ===========  ========================================

5.2 Insertion delay
-------------------

The port timing of the block counts from the mean clock arrival at its
registers, so the chip balances each engine's clock pin against that mean.
The insertion delays without derates are given in the following table,
from the clock pin to the registers and SRAM clock pins (earliest and
latest) and the mean over the registers. The spread of the port registers,
the first flops behind the data inputs and the last before the outputs,
is given about that mean.

.. table:: Insertion delay, run R9 eco 6_final.odb (extracted parasitics)

   ==========  ======  ==========  ==========  ==========  ==================================
   Clock       Corner  Earliest    Mean        Latest      Port registers about the mean
   ==========  ======  ==========  ==========  ==========  ==================================
   core_clk    SS      312.3 ps    573.3 ps    660.8 ps    140, -39.6 to +28.0 ps
   core_clk    FF      182.1 ps    331.7 ps    377.1 ps    140, -27.7 to +18.1 ps
   cfg_clk     SS      132.3 ps    137.1 ps    140.6 ps    80, -4.8 to +3.5 ps
   cfg_clk     FF      76.8 ps     78.8 ps     81.0 ps     80, -2.0 to +2.2 ps
   ==========  ======  ==========  ==========  ==========  ==================================

Every figure starts at an ideal edge on the clock pin. The chip's own
driver adds its delay into the pin's load, 22.5 fF on core_clk and 3.4 fF
on cfg_clk at SS. The earliest arrivals are SRAM clock pins, which are
hung ahead of the registers on purpose. Each port register must arrive within 30 ps or 5%
of the period of the mean, whichever is larger, which is 46.9 ps for
core_clk. These figures are ``make clock-report``'s on the final database
with its SPEF (CLOCK_ODB and CLOCK_SPEF), taken without derates, and the
pin loads are ``make handoff``'s. Sign-off measures the same spread with
its own method, and every port register of run R9 passed it.

5.3 Port budgets
----------------

The block meets its timing for the port delays given in the following
table, each counted from the mean register arrival of its clock in the
same engine. An input delay is the time after that arrival at which the
input is stable at the pin. An output delay is the time the chip needs
after the pin, before the next such arrival.

.. table:: Port budgets

   ======  =======================================  ==========  ==========  ===========  ============
   Mode    Ports                                    Clock       Input max   Output max   Min (both)
   ======  =======================================  ==========  ==========  ===========  ============
   func    ``patch_*``, ``call_*``                  core_clk    420 ps      375 ps       0 ps
   func    ``cfg_*`` (data)                         cfg_clk     2,500 ps    2,500 ps     0 ps
   func    ``scan_en``, ``scan_in``, ``scan_out``   own chain   420 ps      375 ps       0 ps
   shift   every data port                          own chain   4,000 ps    4,000 ps     0 ps
   ======  =======================================  ==========  ==========  ===========  ============

Chain 0 and its ports belong to cfg_clk, every other chain to core_clk.
Each budget assumes a BUFx2 driving the input and 10 fF on the output.
Every port meets its budgets in both modes at SS, TT and FF (sign-off, run
R9); each ``scan_in`` reaches its chain through an HB4 delay cell, which
keeps the shift-in hold with margin, and each ``scan_out`` leaves it
through a BUFx2 at the pin, fed by a BUFx4 beside the chain's last flop
and repeaters at most 80 um apart.

The constraints limit the transition at every output pin to 320 ps into
their 10 fF load, and sign-off judges it. The chip can expect the
transitions of the following table, the slower of rise and fall at 10 fF
in the timing models of run R9 (``make handoff``,
build/handoff/output_transitions.txt lists every pin).

.. table:: Output transitions at 10 fF, run R9 models

   ======================  ==========================  ==========================
   Outputs                 SS 0.63 V 100 C             FF 0.77 V 0 C
   ======================  ==========================  ==========================
   ``scan_out[0:19]``      66.2 to 68.7 ps             31.3 to 33.4 ps
   ``call_data``,          112.6 to 317.1 ps           56.8 to 139.6 ps
   ``call_valid``
   ``patch_tready``        204.0 ps                    115.3 ps
   ``cfg_ack``,            128.9 to 287.2 ps           60.9 to 121.8 ps
   ``cfg_rdata``
   every output            at most 317.1 ps            at most 139.6 ps
                           (``call_data[22]``)         (``call_data[16]``)
   ======================  ==========================  ==========================

The output registers and their drivers took RVT twins in the repair
round's leakage recovery wherever setup allowed, so the slowest
``call_data`` pins switch within 3 ps of the limit. The ``scan_out`` pins
need no buffer at the block's edge.

5.4 Timing models
-----------------

The Liberty models give each port's setup and hold against its clock pin,
each output's delay from its clock pin over a load table, and each clock's
earliest and latest insertion delay as clock tree paths. They are made by
OpenSTA from the routed block and its SPEF, one for each mode at SS and
FF. The chip's timing with them must take the following into account.

* The models carry no derates. The chip applies its own to them as to any
  cell.
* The models are made with ideal edges on every input, clock pins
  included, and leave the constraints' BUFx2 drivers out, so that each
  driver's delay comes from the chip alone. With the drivers in, the
  insertion delay of core_clk would have held 72 ps of a BUFx2 at SS. The
  setup and hold arcs are single values, which do not follow the slew of
  the chip's drivers.
* Time the models with propagated clocks. With ideal clocks OpenSTA moves
  the capture edge by the model's clock tree path (``macro clock tree
  delay`` in its reports).
* The fakeram models have a typical view only, so every path through an
  SRAM carries a 10% derate inside the block at each corner.
* Each output's delay and transition are those at the pin, measured on
  the block at each load of the table, with the wire from the last driver
  to the pin included; the output pins carry no capacitance of their own,
  since the table's load is the chip's load alone (doc/views.rst,
  section 1).

6. Resets
=========

Each domain has an active-low reset pin that reaches only its own reset
synchronizer. A reset is asserted at once and released through two flops,
so the chip may drive ``core_rst_n`` and ``cfg_rst_n`` from any clock or
none. The core domain acts on its reset two to three core clocks after
``core_rst_n`` falls.

A core reset alone clears the datapath, the run state, the call FIFO, the
registers and the counters, but keeps the SRAM contents, so the weights
and parameters need no reload. Calls queued before the reset are lost.
A register-port reset alone clears the handshake, ``cfg_ack`` and
``cfg_rdata``, whatever the width of its pulse. The host holds ``cfg_req``
low from the third ``cfg_clk`` edge after ``cfg_rst_n`` falls and may raise
it for a new request on the fifth edge after ``cfg_rst_n`` rises or later.
A request in flight may still be acknowledged before the third edge. The
minimum width of ``core_rst_n`` and the outcome of a request in flight
during a reset are given in the jauja_bc interface definition (section 6).

7. Register port
================

Weights, parameters and control are reached over a four-phase handshake
on ``cfg_clk`` (``cfg_req``, ``cfg_ack``) with a 12-bit word address and
32-bit data. A request takes three to four ``cfg_clk`` cycles. The
handshake, the register map and the memory windows are given in the
jauja_bc interface definition (sections 4 and 5). Each engine has a port
of its own, and the sixteen share no register.

8. Scan
=======

Every flop except those of the two reset synchronizers is a scan flop, on
20 chains of at most 500 flops each (8,333 flops in run R9, and every
chain shifted its pattern through in the project's simulation). Chain 0
holds the ``cfg_clk`` flops and chains 1 to 19 the ``core_clk`` flops, and
no chain mixes the clocks. ``scan_en`` high selects shift in both domains
and opens every clock gate. In shift both clocks run at 10 ns. In
functional mode ``scan_en`` must be held low. The chains are stitched by
placement, so their order is known only from the final netlist. The last
flop of each chain is a functional register, so the chain's scan-out
buffers switch in functional mode as well: on run R7 its 73 cells drew
0.09% of the standard-cell power at quarter load and 0.10% at the
workload, at TT (not measured again on R9).

9. Power
========

The power of one engine and of sixteen at each bench workload is given in
the following table, at SS 0.63 V 100 C, the corner of the power
targets. The figures come from sign-off's power check on run R9's final
database (eco 6_final.odb), as scripts/power_ratio.py runs it for each
workload, in the ``func`` mode with extracted parasitics and the activity
of the window that the bench prints for power. Sixteen engines are taken
to run the same workload.

.. table:: Power per engine and for sixteen at SS 0.63 V 100 C, run R9 eco 6_final.odb

   ==========  ==============  ==============  ==============  ================  ============  =================
   Workload    Standard cells  Of which clock  Of which        SRAMs (estimate)  Engine        Sixteen engines
                                               leakage
   ==========  ==============  ==============  ==============  ================  ============  =================
   idle        1.72 mW         0.80 mW         0.86 mW         40.01 mW          41.73 mW      667.6 mW
   quarter     8.30 mW         2.69 mW         0.75 mW         40.06 mW          48.36 mW      773.7 mW
   workload    20.06 mW        4.87 mW         0.62 mW         40.06 mW          60.12 mW      961.9 mW
   ==========  ==============  ==============  ==============  ================  ============  =================

The SRAM figures are estimates, because the fakeram models have a typical
view only. Sign-off adds the specification's figure of each macro (3 mW
for a 256x64 bank and 5 mW for a 256x128 bank, 22 mW per engine) to their
Liberty power of about 18 mW, of which 0.77 mW is leakage. At SS quarter
load draws 41.4% and idle 8.6% of the full-load standard-cell power
(limits 40% and 15%), so the quarter-load target is missed and stands in
the block's open items. The standard cells leak more the less they
switch, because more nodes rest in their leakier state. Without leakage
the quarter-load run draws 38.9% of full load. 99.7% of the flops (8,313
of 8,337) sit behind a clock gate. For the whole workload run rather than
its power window, sign-off gave 50.4 mW at SS, of which 2.7 mW in the
clock network and 1.47 mW of leakage, SRAMs included. The reports of
``make power-reports`` split each figure further by registers, logic and
kind.

10. Open items
==============

Release 1.3 carries run R9's layout and views, on which sign-off ends
SIGNOFF PASS (runs/r9_release_1_3.rst). What the chip team must still
know, the missed target, the narrow margins and the estimates, is given in
the following table, with the database that gave each.

.. table:: Margins and estimates

   ========================================  ==============================================  ===================
   Item                                      Figure                                          Source
   ========================================  ==============================================  ===================
   Quarter-load power at SS                  41.4% of full load against 40%, missed          own check, R9
   Hold slack, func and shift FF             +1.0 ps for the block alone; not timed flat     sign-off, R9
                                             in a chip
   Setup slack, func SS                      +10.0 ps, the leakage recovery's margin         sign-off, R9
   Slowest output at the pins                ``call_data[22]``, 317.1 ps into 10 fF at SS    timing models, R9
                                             against 320 ps
   Clock-pin slew, TT                        59.6 ps against 60 ps                           sign-off, R9
   SRAM timing                               typical view only, 10% derate at every corner   fakeram models
   SRAM power                                estimate, Liberty plus the specification's      fakeram models
                                             figure per macro
   SRAM layout                               the six fakeram cells are empty in the GDS,     kit
                                             and the chip merges the real macros
   Extraction corners                        one SPEF for SS and FF, since the kit has       kit
                                             one set of rules
   ========================================  ==============================================  ===================

The block's layout is the flow's routed layout after a metal-free repair
round (``make eco-vt``). On R9 no cell needed SLVT for setup, slew or
hold, and the leakage recovery moved 64,432 cells one threshold step
higher (61,824 to RVT, 2,608 from SLVT to LVT) with no wire moved, which
took the standard cells' leakage at SS from 1.65 to 0.61 mW by the
round's own estimate. 4,758 of the 79,803 cells (6.0%) stay SLVT.
