.. ============================================================================
.. views.rst : hand-off views of the jauja_bc block
.. ============================================================================

========================
jauja_bc hand-off views
========================

1. Views
========

The hardened block reaches chip integration as the set of views below.
``make handoff`` writes them into build/handoff from one database of the
flow, given by HANDOFF_ODB (by default the final database 6_final.odb of
the base variant), together with the flow's GDS and SPEF of that database.
Every view is written afresh on each run, and the target fails when a
view is missing or a check misses. ``make power-reports`` adds the power
reports. The files, the command that writes each and what it is checked
against are given in the following table.

.. table:: Files of build/handoff

   =========================  ===================================  ===============================  ========================================
   File                       Content                              Written by                       Checked against
   =========================  ===================================  ===============================  ========================================
   jauja_bc.gds               layout of the block                  ``cp`` of 6_final.gds, the GDS   ``cmp`` with 6_final.gds
                                                                   that sign-off reads
   jauja_bc.lef               abstract: outline, signal pins,      scripts/handoff_views.tcl:       scripts/handoff_check.tcl: the database's
                              VDD and VSS on M8 and M9,            ``write_abstract_lef``, then     outline, the layer and rectangle of every
                              obstructions on M1 to M7 with the    supply pins and obstructions     pin, every M8 and M9 strap, the M7 bands,
                              three M7 bands open                  redrawn                          and no block shape in a band
   jauja_bc.v                 scan-inserted netlist, without       scripts/handoff_views.tcl:       ``cmp`` with the flow's 6_final.v, and
                              taps, fill and decaps                ``write_verilog -remove_cells``  its port list builds the test top of the
                                                                                                    model check
   jauja_bc.spef              parasitics of the routed block,      ``file copy`` of 6_final.spef    ``cmp`` with 6_final.spef when copied,
                              for SS and FF alike                  (OpenRCX), or                    not with sign-off's own extraction
                                                                   ``extract_parasitics`` with the
                                                                   kit's rules when there is none
   jauja_bc_func.sdc,         constraints of each mode as          scripts/handoff_model.tcl:       read back on the database without
   jauja_bc_shift.sdc         OpenSTA holds them at SS             ``write_sdc``, driving cells     error once (R3 6_final.odb), not in
                                                                   added                            ``make handoff``
   jauja_bc_func_ss.lib,      timing model per mode and corner     scripts/handoff_model.tcl:       scripts/handoff_check.tcl: pins against
   jauja_bc_func_ff.lib,      (SS 0.63 V 100 C, FF 0.77 V 0 C)     ``write_timing_model`` with      the LEF, supply pins and area, and the
   jauja_bc_shift_ss.lib,                                          the SPEF, then supply pins and   arcs of the ports in section 2 against
   jauja_bc_shift_ff.lib                                           area edited                      the block's own timing
   power_idle.rpt,            power by group and kind at SS, the   scripts/power_reports.py         sums against the total, ratios against
   power_quarter.rpt,         two ratios and the gated flops,      (``make power-reports``) from    scripts/power_ratio.py's line when that
   power_workload.rpt         for one engine and for sixteen       scripts/power_ratio.py's runs    script ran
   gating_share.log,          output of scripts/gating_share.py    scripts/power_reports.py         -
   power_ratio.log            and, when it had to run,
                              scripts/power_ratio.py
   output_transitions.txt     each output's slower transition at   scripts/output_transitions.py    the output limit of the constraints
                              10 fF in each of the four models                                      (320 ps); the target fails on a pin over
   check/                     reference figures, the raw LEF and   the scripts above                -
                              Liberty, the models' test tops
   work/                      logs of each OpenROAD run            the flow's ``make run``          -
   =========================  ===================================  ===============================  ========================================

The kit has one set of extraction rules, so one SPEF serves both timing
corners, and every model reads it. A database that is not routed gives no
SPEF. Its models are made on placement parasitics and say so in their
first line, and the target then fails, since the flow has no GDS or
netlist of that database to compare with.

The SDC files are written by ``write_sdc`` after the project's constraints
are read on the database at SS, with the driving cells of those
constraints added at the end, since the models are made without them.
They need no procedure of the sign-off tools, and each port delay names
the register clock pin at the mean arrival of its clock as its reference
pin. The constraint files of the project remain the ones that sign-off
judges.

The ``write_timing_model`` output is edited in three places. VDD and VSS,
which it writes as plain inputs, become supply pins with the library's
voltage, and the cell area becomes that of the outline (30,203.228 um2)
instead of the sum of the cells. Its output arcs are timed at each output's
last driver, with the whole net as one lumped load that it gives as the
pin's capacitance, and without the wire's resistance: a long wire from that
driver to the pin is then too slow at the driver and missing after it.
Every output table, the delay from the clock pin and the transition at the
output pin, is therefore measured again on the block at each load of its
index, taken as the external load, and the output pins get no capacitance
of their own. The load enters the parasitics when the SPEF is read, so the
SPEF is read once for each of the nine loads that the tables use; each
model then takes about five minutes at two threads, and ``make handoff``
makes the four side by side. On the final database of run R3 (commit
f95be01) the models of the two modes differed only in the setup and hold
arcs of ``scan_en`` to each clock, which the ``shift`` mode has and the
``func`` mode, holding ``scan_en`` at 0, has not. Every other value agreed
within 0.4 ps.

2. Model check
==============

Each model is read back by OpenSTA in OpenROAD together with the
technology LEF and the abstract LEF, inside a test top that holds one
instance of the block. Its signal pins must equal those of the LEF by name
and direction, VDD and VSS must be supply pins, and its area must be the
outline's.

The arcs of a few ports are then compared with the block's own timing.
The reference is taken in the model's own run, on the full database with
the SPEF, under the conditions that the model is made in. These are no
derates, no clock uncertainty, ideal edges on the inputs (the SDC's
driving cells are kept out), each port at zero delay from its clock port,
and 10 fF on the outputs. The test top times the model with propagated
clocks and the same loads. The ports compared are
given in the following table.

.. table:: Ports compared in each model

   ======  ==================================================  ==================================================
   Mode    Inputs (setup and hold)                             Outputs (clock to output)
   ======  ==================================================  ==================================================
   func    ``patch_tvalid``, ``patch_tdata[0]`` and            ``patch_tready``, ``call_valid`` and
           ``call_ready`` (core_clk), ``cfg_req`` and          ``call_data[0]`` (core_clk), ``cfg_ack``
           ``cfg_wdata[0]`` (cfg_clk)                          and ``cfg_rdata[0]`` (cfg_clk)
   shift   ``scan_en``, ``scan_in[1]`` and ``patch_tvalid``    ``scan_out[1]`` and ``call_valid``
           (core_clk), ``scan_in[0]`` (cfg_clk)                (core_clk), ``scan_out[0]`` (cfg_clk)
   ======  ==================================================  ==================================================

For both clocks, the load of the clock pin and the earliest and latest
insertion delay (the model's clock tree paths against
``report_clock_latency`` on the block) are compared as well. The
tolerances are given in the following table. An arc that exists on one
side only is a miss.

.. table:: Tolerances of the model check

   =====================================  ==============================
   Item                                   Tolerance
   =====================================  ==============================
   Setup, hold, clock to output,          1 ps or 1%, the larger
   insertion delay
   Pin load                               0.01 fF or 1%, the larger
   =====================================  ==============================

Before the output tables were measured at the pins, the clock-to-output
arcs had a tolerance of 2 ps or 2%, since the model left out the wire to
the pin. On the final database of run R3 they came out 0.6 to 2.3 ps
shorter than the block's, and every other item agreed within 0.01 ps (136
items passed). On run R5's final database (eco 6_final.odb) that model
missed two items, the ``scan_out[0]`` arc of the two ``shift`` models,
343.6 ps against the block's 352.2 ps at SS and 205.3 ps against 219.2 ps
at FF, because the scan-out buffers sit beside their chain's last flop
(doc/plan.rst, section 6.1) and the wire to the pin is long. With the
tables measured at the pins (commit 8fb7bf8) and the tolerance of every
arc at 1 ps or 1%, ``make handoff`` on the same database passed 136 of 136
items; the largest difference of an output arc was 0.12 ps
(``patch_tready``, ``func`` SS), and ``scan_out[0]`` came out at 352.29 ps
against 352.22 ps (SS) and 219.18 ps against 219.18 ps (FF).

The measured tables showed what the old ones hid: release 1.1's scan
outputs left the block with slow edges. Into 10 fF at SS, 14 of the 20
``scan_out`` pins switched in more than 320 ps, the slowest
(``scan_out[13]``) in 703 ps, and at FF 7 of them, up to 619 ps; every
other output switched within 243 ps at SS. The wire from the buffer beside
the chain's last flop to the pin was long, and no limit checked the slew
at an output pin, since the constraints set none. Release 1.2 buffers that
line (doc/plan.rst, section 6.1), the constraints limit every output's
transition to 320 ps, and ``make handoff`` holds the models to that limit:
scripts/output_transitions.py takes each output pin's slower rise or fall
transition at the constraints' load (10 fF, interpolated on the tables'
load index) in each of the four models and fails on any over the
constraints' ``set_max_transition``. Run on release 1.1's committed views
it failed, as it should, with 42 pin transitions over 320 ps (the worst
``scan_out[13]``, 703.1 ps in the ``func`` SS model), and on a folder
without models it failed on the missing file.

The views committed in views/ (the abstract LEF and the four models,
which sign-off's ``rebuilt`` check holds equal to a fresh ``make
handoff``) are those of run R9, release 1.3. On R9's final database
(eco 6_final.odb) every item of the model check passed in all four
models, and every output's transition at 10 fF was at most 317.1 ps at
SS (``call_data[22]``) and 139.6 ps at FF, the ``scan_out`` pins at most
68.7 ps and 33.4 ps. R9's LEF equals release 1.2's byte for byte. The
models include the RVT cells that the repair round's leakage recovery
placed, so ``make handoff`` loads the RVT libraries too.

The check was seen to fail on three damaged copies of the ``func`` SS
model of run R3's tree stage (4_cts.odb). With the setup of
``patch_tvalid`` raised by 20 ps it reported that arc 20.00 ps over, with
the hold arc of ``call_ready`` removed it reported the arc missing, and
with the file cut short it reported the file unreadable. On a copy of the
final LEF of run R3 with band 2 obstructed and one M8 strap of VDD left
out, it reported both. Each time it exited with 1. The views script
itself stopped on a copy of the floorplan database with one M7 wire drawn
inside band 1. With the output tables measured at the pins and the tolerance at
1 ps, a copy of the ``shift`` SS model of run R5's final database with
5 ps added to the rising table of ``scan_out[0]`` was reported at
357.29 ps against the block's 352.22 ps, and the check exited with 1.
