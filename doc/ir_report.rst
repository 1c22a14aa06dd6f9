.. ==============================================================================
.. ir_report.rst : static IR drop at the power-virus workload
.. ==============================================================================

=====================================
Bardejov-TSD power-virus IR report
=====================================

1. Result
=========

The block meets the IR requirement at the power of its power-virus
workload. On the layout of run r29, the repaired RTL laid out from
synthesis, the largest static drop is 3.93 mV (0.328%) at the measured
power of 64.28 mW and 4.92 mV (0.410%) at 1.25 times it, against 24 mV
(2%). It lies at a clock-tree cell, against the own check's 1.2% at
clock-tree cells. Every figure here comes from run r29 at commit
176331c, unless another run is named.

The power at the window rose from 59.66 mW (release 1.3, run r26) to
64.28 mW, with the 2,536 more flip-flops of the repaired section
assembler and ring writer. The grid, the taps and the window are
unchanged.

2. Workload and window
======================

The power-virus phase opens the workload run of the testbench
(+test=workload) and is the highest-power traffic that the block's
function allows: all eight ports at full rate (one byte every four
cycles), every packet matched to a key, ports 0 to 5 carrying sections of
32 bytes (128/K at K = 4) that hit every filter, port 6 carrying PES with
PCR, port 7 carrying packet-mode packets, the AXI slave accepting every
address and data beat without back-pressure, and new random data on
vbus_in in every vbus_clk cycle.

The run prints the start and end of the window as FIGURE lines
(virus_start_ns and virus_end_ns), and the sign-off power check takes
its activity over that window alone. The window opens once every port has
sent one packet and closes when the first port starts its last packet.
The testbench checks the phase's definition in every cycle of the window
and fails the run on any cycle that breaks it. The figures of the window
are given in the table below (sign-off simulator, run r16). The window's
ends are the same in run r29.

=============================================== ==============================
Figure                                          Value
=============================================== ==============================
Window                                          104,471 to 191,436 ns
Length                                          86,965 ns, 10,435 core cycles
Bytes a port, gaps in ts_valid                  2,609, none
Packets checked against their keys              119
Filters hit by a section in the window          64 of 64
AXI bursts and beats, cycles of back-pressure   1,205 and 3,598, none
Bus words on vbus_in, words repeated            11,595, none
=============================================== ==============================

3. Power
========

Power is that of the final netlist with its extracted parasitics, at the
typical corner (1.20 V, 25 C), with the switching activity of every pin
over the window. The table below gives it by group, beside the mean over
the whole workload run of release 1.2, which also holds the backlog with
a held write channel, the section-rate phase and the filter writes. The
whole-run figures come from the power check run alone with the window
taken out of a copy of the configuration (``make power-whole-run``) on
the release 1.2 layout (run r20w), and were not measured since.

================== ============ ====================
Group              Window (mW)  Whole run, 1.2 (mW)
================== ============ ====================
Clock network      13.04        10.65
Sequential         26.96        18.44
Combinational      6.59         4.19
Macros (14 SRAMs)  17.69        13.52
Total              64.28        46.80
Of it, leakage     0.02         0.02
================== ============ ====================

Release 1.3 drew 59.66 mW at the window (run r26), release 1.2
56.92 mW (run r21), and release 1.1
85.12 mW at the window and 76.46 mW over the whole run (run r17w).
The following parts of these figures are estimates:

* Power is computed at the typical corner only.
* The SRAM power is that of the kit's Liberty views of the macros, and in
  the drop analysis each macro's current enters at its supply pins, since
  its inner grid is abstract.
* The activity comes from a simulation without cell delays, so glitch
  power is left out.

4. Supply
=========

Each rail enters at the six TopMetal2 tap bars of the block (integration
notes, section 3.2). The drop analysis holds the middle of each bar at
the nominal supply, as listed in the table below.

===== ================================================= ==============
Rail  Feed points x (um)                                y (um)
===== ================================================= ==============
VDD   470.970, 1392.480, 2313.990                       5.00, 1858.54
VSS   470.970, 1392.480, 2313.990                       21.00, 1842.54
===== ================================================= ==============

Below the taps, TopMetal1 straps 3 um wide run north to south from edge
to edge at a pitch of 60.48 um, Metal5 straps join them over the core
every ten rows and over each macro every 12 um, two Metal4 straps join
the channel's rows, and every row has its Metal1 rails (specification,
section 11).

5. Static drop
==============

The drop is the sign-off command's static analysis of each rail at the
power of the window. A static solve is linear in the load currents, so
the drop at 1.25 times the power is 1.25 times the drop at the measured
power. The figures are given in the table below.

========================= ========= ========= ========== ==========
Where                     VDD (mV)  VSS (mV)  Limit (mV) Judged by
========================= ========= ========= ========== ==========
Each rail, 1.0 x power    3.93      3.39      19.2       sign-off
Each rail, 1.25 x power   4.92      4.24      24.0       scaled
Clock-tree cells, 1.0 x   3.93      3.39      14.4       own check
Clock-tree cells, 1.25 x  4.92      4.24      18.0       scaled
========================= ========= ========= ========== ==========

The sign-off command judges each rail against 1.6% (19.2 mV) at the
measured power, which is 2% at 1.25 times it. The project's own check
(``make check-ir-clock``) reads the voltage of every clock-tree buffer,
inverter and clock gate reached from the clock ports from the same
report, and fails at 1.2% (14.4 mV), which is 1.5% at 1.25 times the
power.

The picture below, drawn by ``make ir-map`` (scripts/ir_map.py) from the
voltage reports of run r29, shows the larger drop of the two rails over
the die, in squares of 20 um, from blue (no drop) to red (3.93 mV). The
macros carry no standard cells and stay white. The drop is largest in the
middle of the die, farthest from the taps at the north and south edges.

.. image:: ir_drop.png
   :width: 556

The cells with the largest drop of the two rails together are listed in
the table below.

================================================== ==================== ======== ========
Cell                                               Place (um)           VDD (mV) VSS (mV)
================================================== ==================== ======== ========
clkbuf_3_4__f_core_clock_root26026                 975.6, 785.7         3.93     3.39
clkbuf_7_27__f_core_clock_root26026                932.6, 786.1         3.48     3.27
spare_066_tie3                                     920.5, 786.1         3.40     3.26
spare_066_tie2                                     918.5, 786.1         3.40     3.25
spare_066_high0                                    916.5, 786.1         3.40     3.22
clkbuf_leaf_15_core_clock_root26026                1599.6, 907.7        3.35     3.26
u_ring_writer.read_word[2][7]$_DFF_P_              1620.5, 907.7        3.35     3.26
spare_066_delay0                                   913.6, 785.9         3.40     3.21
load_slew24517                                     1607.6, 1360.5       3.42     3.18
load_slew24521                                     1610.0, 1360.5       3.42     3.18
================================================== ==================== ======== ========

The worst clock-tree cell of both rails is clkbuf_3_4__f_core_clock_root26026,
as the own check reads it, and it is also the worst cell of the die. Six
of the ten cells above stand at y 785.7 to 786.1 um, in the row of the
clock buffer and of spare group 66 beside it.

6. Hot spots
============

Two hot spots were found in the first analysis at the power-virus
window, on the layout of run r11, and cleared, as listed in the table
below (record of run 14, whose layout r14c has the new grid).

============================== ============== ============== =============================================
Hot spot                       r11            r14c           Cause and change
============================== ============== ============== =============================================
Centre of the die, under the   6.94 mV (VDD), 4.91 mV        No TopMetal1 straps over about 340 um of the
clock root                     clock-tree     (VDD), clock   channel, kept free for the bus, which runs in
                               cells 0.58%    cells 0.40%    the channel on Metal2 and Metal4. The straps
                                                             now cross the channel at their pitch.
First VSS rail above the       7.44 mV (VSS)  below 3 mV     The grid's 20 um halo around the macros cut
south-west macros                                            the rail's via stacks, so it was fed from
                                                             900 um away. The grid halo is 18 um.
============================== ============== ============== =============================================

The clock root stayed in place. The middle tap bar of each edge and
rail, which stopped at the strap-free gap, now runs its full length.
Setup and hold at sign-off stay closed (+0.388 ns and +0.056 ns in run
r16), and the TopMetal2 tap bars keep 6 um between the two rails (TM2.bR,
own check).
