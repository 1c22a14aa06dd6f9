.. ==============================================================================
.. integration.rst : what the chip needs to place and close the block
.. ==============================================================================

==============================
Bardejov-TSD integration notes
==============================

1. Block
========

Bardejov-TSD is one flat hard block (top module ``tsd``) in IHP SG13G2. It
contains 14 SRAM macros of the kit, runs its core on a 120 MHz clock and
carries the video decoder's 144-bit bus from its north edge to its south
edge on a second, asynchronous clock. The block routes on Metal1 to
TopMetal1 and uses TopMetal2 only for its supply taps.

The figures in these notes come from the layout of run r29 at commit
176331c, the repaired RTL laid out from synthesis, unless another run is
named. Sections 10 to 13 list what changed for the chip in releases 1.1,
1.2 and 1.3 and after release 1.3. What the
block does at its ports is given in the
interface specification, and its port budgets are in the specification,
section 7.

2. Outline
==========

The outline is listed in the table below. Coordinates are in um from the
die's lower-left corner, which is the block's origin in every view.

============================ ==========================================
Item                         Value
============================ ==========================================
Die                          2784.96 x 1863.54 um (5,189,884 um2)
Core                         (10.08, 11.34) to (2774.88, 1852.20) um
Core size                    2764.80 x 1840.86 um
Rows                         487 rows of 3.78 um, 5760 sites of 0.48 um
Utilization (run r29)        55.77% of the core, without fill
============================ ==========================================

The macros are placed in four rows with a macro-free channel from
x = 1418.51 um to x = 1990.08 um. Their positions are given in the
specification, section 10.2.

3. Pins
=======

3.1 Signal pins
---------------

The signal pins are grouped by interface in the table below. Every layout
since release 1.1, the present one included, fixes them where release 1.0
placed them (flow/pin_positions.tcl), and the LEF abstract holds the same
positions. The table is printed by scripts/pin_table.py from those
positions. The range is that of the pin centres along their edge, in x for
the north and south edges and in y for the west and east edges.

====================================== ===== ====== ================ ====================================
Group                                  Pins  Edge   Layer            Range (um)
====================================== ===== ====== ================ ====================================
ts_data, ts_valid, ts_start, ts_error  88    west   Metal3           y 1131.06 to 1465.38
axi_* (AXI4 write master)              134   east   Metal3           y 1033.62 to 1627.50
axi_rst_n                              1     east   Metal3           y 1032.78
vbus_in                                144   north  Metal2, Metal4   x 1831.20 to 1974.24
vbus_out                               144   south  Metal2, Metal4   x 1858.08 to 1989.60
core_clk, core_rst_n                   2     north  Metal2, Metal4   x 1694.88
vbus_clk, vbus_rst_n                   2     north  Metal2, Metal4   x 1714.08
bist_start, bist_done, bist_fail       3     south  Metal2, Metal4   x 1419.36 to 1454.88
scan_en, test_mode                     2     south  Metal2           x 1419.36 and 1648.80
scan_in                                16    south  Metal2, Metal4   x 1420.32 to 1427.04
scan_out                               16    south  Metal2           x 1482.72 to 1514.40
====================================== ===== ====== ================ ====================================

Where a group uses both vertical layers, vbus_in has 73 pins on Metal2
and 71 on Metal4, vbus_out 87 and 57, and scan_in 8 on each. bist_start
and bist_done are on Metal2 (x 1439.52 and 1454.88), and bist_fail is on
Metal4 (x 1419.36). core_clk and vbus_clk are on Metal4, and their resets
on Metal2 at the same x.

Every pin is 0.20 um wide and reaches 0.72 um into the die from its edge.
Pins on one layer are at least two routing tracks apart, 0.96 um on
Metal2 and Metal4 and 0.84 um on Metal3. A Metal2 and a Metal4 pin can
share one x position. The clock and reset pins lie within 10 um of the
middle of the channel's north end (x = 1704.30 um), above the core clock
root at the channel's centre.

3.2 Supply taps
---------------

Each rail enters the block at six TopMetal2 bars, which are the block's
supply pins VDD and VSS. The bars are 10 um wide and lie along the north
and south edges, as listed in the table below (layout of run r16).

===== ====== ======================== ==================== ===========
Rail  Edge   x (um)                   y (um)               Length (um)
===== ====== ======================== ==================== ===========
VDD   north  125.370 to 816.570       1853.54 to 1863.54   691.200
VDD   north  1046.880 to 1738.080     1853.54 to 1863.54   691.200
VDD   north  1968.390 to 2659.590     1853.54 to 1863.54   691.200
VSS   north  125.370 to 816.570       1837.54 to 1847.54   691.200
VSS   north  1046.880 to 1738.080     1837.54 to 1847.54   691.200
VSS   north  1968.390 to 2659.590     1837.54 to 1847.54   691.200
VDD   south  125.370 to 816.570       0.00 to 10.00        691.200
VDD   south  1046.880 to 1738.080     0.00 to 10.00        691.200
VDD   south  1968.390 to 2659.590     0.00 to 10.00        691.200
VSS   south  125.370 to 816.570       16.00 to 26.00       691.200
VSS   south  1046.880 to 1738.080     16.00 to 26.00       691.200
VSS   south  1968.390 to 2659.590     16.00 to 26.00       691.200
===== ====== ======================== ==================== ===========

The VDD and VSS bars of an edge are 6.0 um apart. The kit's rule TM2.bR
asks for 5 um between TopMetal2 lines where one is wider than 5 um and
they run side by side for over 50 um. The bars are 10 um wide, so every
TopMetal2 line of the chip that runs beside a bar for over 50 um must keep
5 um from it. TopMetal2 elsewhere over the block is free to the chip.

The block's own drop analysis feeds each bar at its middle and holds that
point at the nominal supply. The chip's supply must land on every bar.

4. Hand-off views
=================

The views are built by ``make views`` from the final layout into
build/tsd/views/. They are listed in the table below with the corner
that each is for.

========================= ================== ============= ==========================================
View                      Corner             Committed     Use at the chip level
========================= ================== ============= ==========================================
GDS                       none               no            Merge into the chip's layout
LEF abstract              none               views/        Placement and routing of the chip
Final netlist             none               no            Gate-level simulation, flat timing, LVS
SPEF                      slow, typ, fast    no            Flat timing with the final netlist
                          (one file each)
Liberty boundary model    slow, typ, fast    views/        Timing with the block as one cell
                          (one file each)
SDC                       func, scan_shift   no            The block's modes and port budgets
========================= ================== ============= ==========================================

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast
(1.32 V, -40 C for the cells and -55 C for the SRAM macros, as the kit's
Liberty files are named). Each Liberty model is written in a session
that loads only its own corner and its own SPEF, so no corner's delays
reach another's model.

The LEF abstract and the three Liberty models are committed under
views/, and sign-off's rebuilt check compares them with the ones that
``make views`` builds again from the layout (passed in the release
runs r16, r18, r21 and r26, and in runs r28 and r29). Since release 1.0 the
abstract has been given pin channels (section 4.1).

4.1 LEF abstract
----------------

The abstract is the macro ``tsd`` of class BLOCK, 2784.96 x 1863.54 um,
with the 552 signal pins of section 3.1 and the supply pins VDD and VSS
with their six TopMetal2 taps each (section 3.2). The block's own wiring
is hidden behind obstructions, which are listed by layer in the table
below.

=========== ============================================= =========================
Layer       Obstruction                                   Pin channels
=========== ============================================= =========================
Metal1      the whole block                               none
Metal2      the whole block less the pin channels         75 north, 115 south
Metal3      the whole block less the pin channels         88 west, 135 east
Metal4      the whole block less the pin channels         73 north, 66 south
Metal5      the whole block                               none
TopMetal1   the whole block                               none
TopMetal2   none, the tap bars are pins                   none
=========== ============================================= =========================

A pin channel is the pin's shape widened by 0.21 um on both sides and
deepened by 0.21 um, so it is 0.62 um wide and 0.93 um deep from the
edge. The kit's spacing on Metal2 to Metal5 next to a shape of any width
is 0.21 um while the parallel run stays under 1 um, which holds along a
channel. A chip wire that keeps this spacing from the obstruction can
therefore lie inside the block only on the pin's own shape, which is
metal of the pin's net in the layout, so a channel uncovers nothing of
another net. Between the channels of pins at the closest pitch, a finger
of obstruction 0.34 um wide stays on Metal2 and Metal4 (pitch 0.96 um)
and 0.22 um on Metal3 (pitch 0.84 um).

The chip enters each pin straight along it, on the pin's layer and at
the layer's minimum width of 0.20 um. The layers above and below a pin
stay obstructed at the edge, so no via can land on the pin inside the
block, and a net with a wider routing rule must narrow to 0.20 um for
the last 0.93 um. ``flow/abstract_lef.py`` cuts the channels from the
whole-block obstruction that the router writes, after checking every pin
against the final DEF. It fails on a pin off the edge, on channels that
overlap, and on a channel deep enough to reach the wider spacing of a
parallel run over 1 um.

4.2 Routing trial of the abstract
---------------------------------

The project's own check ``make check-abstract-access`` places the
abstract as a macro in a wrapper die and has the router join each signal
pin to a port on the wrapper's edge. The kit's technology LEF and the
block's abstract are the only libraries read. The trial is set up as
listed in the table below.

=========================== ================================================
Item                        Trial
=========================== ================================================
Wrapper die                 2825.28 x 1903.86 um, block placed at
                            (20.16, 20.16) um, the block's tracks
Signal ports                one a pin, on the die's edge and the pin's
                            layer, 6.72 um along the edge from the pin
Supply                      TopMetal2 lines 10 um wide over the tap bars,
                            VDD joined at the west edge and VSS at the east
Routing                     global and detailed routing on Metal2 to
                            TopMetal1, without timing and antenna repair
=========================== ================================================

Because the ports are moved along the edge, every wire bends and changes
layer in the 20 um margin before it runs into its channel. The check
fails where a pin has no wire, where a wire misses its pin or port,
enters the block off the pin or comes closer than the layer's spacing to
the obstruction, where a tap has no line of its rail or one of the other
rail within spacing, and where the router's DRC check or wiring check
finds a fault. The router enters a pin under its block's own obstruction
without reporting a violation, so the measurement of every wire against
the obstruction, not the router's count, judges access.

The results of the check on the views of run r16, rebuilt at commit
ec0e0cb, are given in the table below. The check on the views of runs
r17, r21, r26, r28 and r29 passed in the same way (own checks of those
runs).

=========================================== ============================
Result                                      Value
=========================================== ============================
Signal pins reached by a wire               552 of 552
Wires closer than the spacing to the        0
obstruction, or inside the block off a pin
Supply taps joined by a line of their rail  12 of 12
Router DRC markers                          0
Opens and dead ends (router's wiring check) 0
Vias                                        1,104
Run time (4 threads)                        0.2 s routing, 0.8 s in all
=========================================== ============================

``make test-abstract-access`` runs the same check on a copy of the
abstract that is obstructed over the whole block again, which is the
abstract of release 1.0. The router reached all 552 pins in that copy
with no marker, and the check failed with all 552 pins reached only
through the obstruction and no other fault.

The trial shows that every signal pin can be entered from outside the
block on its own layer and that the taps can be joined on TopMetal2 over
the block. It does not show the following, which the chip must check:

* The kit's KLayout DRC deck was not run on the wrapper, so rules that
  the technology LEF lacks, such as TM2.bR beside the taps, are judged
  only by construction (the supply lines of the trial stand 6.0 um
  apart).
* The wrapper has no other wiring, so congestion where the chip fans
  out from the 144 pins of one bus edge is not tried.
* Antennas on the chip's wires to the pins are not checked (section 9).

4.3 Liberty boundary models
---------------------------

The project's own check ``make check-boundary-model`` times a
wrapper that holds the block as its Liberty model under the block's port
budgets, and compares every port's setup and hold slack with the flat
block at the slow and fast corners, within 20 ps.

The boundary models have the following limits, which the chip must
allow for:

* They are written in the func mode. scan_en and test_mode are held at
  0, so the models do not time scan shift. Scan shift at the chip level
  needs the final netlist and its SPEF.
* The resets (core_rst_n, axi_rst_n, vbus_rst_n) have a setup arc only.
  Their maximum-delay bounds cannot be written into Liberty and are not
  compared by the own check.
* The setup and hold arcs already hold the 5% OCV derate, but the
  clock-to-output arcs carry none. The chip applies its cell derate to
  the models' delay arcs and does not derate their checks.
* The SDC files keep the block's port budgets relative to a register
  clock pin inside the block (-reference_pin), which suits flat timing.
  A chip timed with the models needs that clock latency as a number,
  which each model's clock-to-output arcs give.

5. Clocks and resets
====================

5.1 Clocks
----------

The clocks are listed in the table below with the block's clock tree as
measured by the project's own check of run r29 (typical corner, after
extraction).

========= ======================== ======================== =========== ========
Clock     Period                   Reaches                  Insertion   Skew
========= ======================== ======================== =========== ========
core_clk  8.333 ns (120 MHz)       the core and the macros  1,245.5 ps  199.8 ps
vbus_clk  7.5 ns (133 MHz),        both bus stages, the bus 597.9 ps    20.8 ps
          asynchronous             reset synchronizer and
                                   scan chain 15
========= ======================== ======================== =========== ========

The two functional clocks share no signal. In scan shift both clock ports run at
40 ns (25 MHz). The core clock enters at the channel's north end and
drives a root buffer at the centre of the channel, from which the tree
feeds both logic bands.

5.2 Resets
----------

The reset ports are listed in the table below. All three are low active
and asynchronous to the chip.

=========== ============================= ============================= ===================
Port        Assertion and release         Clears                        Minimum length
=========== ============================= ============================= ===================
axi_rst_n   Asynchronous assertion,       The whole core domain with    3 core_clk cycles
            release through a two-stage   the AXI master, at once and
            reset synchronizer            without a drain
core_rst_n  Sampled by a two-stage        The core units, after the     3 core_clk cycles
            synchronizer                  AXI master has drained
vbus_rst_n  Asynchronous assertion,       Both bus stages               2 vbus_clk cycles
            release through a two-stage
            reset synchronizer
=========== ============================= ============================= ===================

axi_rst_n must be asserted at power-up and with the reset of the AXI
interconnect. The minimum lengths count cycles of a running clock,
because core_rst_n is sampled and the releases of axi_rst_n and
vbus_rst_n pass their synchronizers only on clock edges. The two domains
are independent, and either works while the other is in reset.

core_rst_n is the reset for use in operation. The core units enter reset
in the third core_clk cycle after the pin falls, while the AXI master
finishes its bursts (section 7). The core leaves reset in the third cycle
after the pin rises, once the drain has ended. Every unit with
memories then runs its initialization pass, which takes at most 300
core_clk cycles. Stream bytes are discarded until it ends, and every
stream port then starts unlocked.

In test mode (test_mode high) the synchronizers are bypassed, so each
reset port drives its flip-flops directly. The tester must hold every
reset steady while the chains shift.

In four-state RTL simulation at the minimum reset lengths, the reset run
of the testbench still fires the ring writer's quiet-memories assertion
and the AXI master's handshake assertions in the first cycles after
power-up. The run passes in the sign-off simulator. The cause is being
investigated, and a chip simulation of the RTL can show the same
messages.

6. Pass-through bus
===================

The bus passes through two register stages on vbus_clk. vbus_in is
captured at its pins by the north stage, and the south stage drives
vbus_out at its pins, so vbus_out after edge n + 1 equals vbus_in
sampled at edge n. The core never reads the bus.

The stages are placed at the two ends of the channel, about 1.7 mm
apart, and the wires between them run in the channel on Metal2 and
Metal4 with repeaters. While vbus_rst_n is low, vbus_out is 0. After its
release, counting from edge 0 as the first vbus_clk edge at which
vbus_rst_n is sampled high, the first word taken is the one sampled at
edge 2, and vbus_out stays 0 until edge 3.

7. AXI write master
===================

The master writes 64-bit bursts and has the fixed fields in the table
below. Every output comes from a flip-flop and every input enters a
register slice at the east edge.

============================ ===============================================
Field                        Value
============================ ===============================================
axi_awid                     always 0
axi_awsize                   always 3 (8 bytes a beat)
axi_awburst                  always 1 (INCR)
axi_awlen                    0 to 15, so bits 7 to 4 are always 0
axi_bid                      not read, since every write uses ID 0
Bursts outstanding           at most 4
Burst boundary               a burst never crosses a 128-byte boundary
axi_bready                   high from the first core_clk edge after the
                             hard reset's synchronized release
============================ ===============================================

A core reset (core_rst_n low, or a BIST start) raises a drain request
one cycle before the core units enter reset. From then on the master
ignores their requests and issues no new address. It finishes every burst whose address was issued, sending
the remaining beats with zero strobes and holding each VALID until its
handshake, and it takes every outstanding write response. No write
pointer is published for data that the reset abandons. The core stays in
reset until the drain has ended, so the reset time depends on how fast
the interconnect answers.

The hard reset (axi_rst_n low) does not drain. axi_awvalid and
axi_wvalid go low at once, and the interconnect must be reset with it.

8. Test
=======

8.1 Scan
--------

The block has 16 scan chains, which exist only in the final netlist
(the RTL drives scan_out low). Scan shift needs scan_en and test_mode
high and both clock ports at up to 25 MHz. In functional operation both
must be low. The chains of the layout of run r29 are listed in the table
below. The project's own check of that run shifted every chain through
its exact length on the final netlist.

=========== ========= =================== ==========================
Chains      Clock     Flip-flops          Ports
=========== ========= =================== ==========================
0 to 14     core_clk  1,011 or 1,012      scan_in[0] to scan_in[14],
                      (15,174 in all)     scan_out[0] to scan_out[14]
15          vbus_clk  290                 scan_in[15], scan_out[15]
=========== ========= =================== ==========================

The 316 spare flip-flops of the spare groups (specification, section
10.6) are in no chain. No chain mixes clocks, so no lockup latch is
needed. Loading the longest chain takes 1,012 x 40 ns = 40.48 us. The block is signed off in the func
and scan_shift modes only, so capture with test_mode high is not timed
as a mode of its own.

8.2 Memory BIST
---------------

The BIST ports are listed in the table below. They are sampled and
driven on core_clk, with half a period (4.17 ns) of the cycle left
outside the block.

=========== ===== ===================================================
Port        Dir   Function
=========== ===== ===================================================
bist_start  in    A rising edge outside reset starts the BIST. A
                  level that is already high when the hard reset
                  ends starts nothing.
bist_done   out   High when the BIST has finished. It stays high
                  until the next rising edge of bist_start or a reset.
bist_fail   out   High when a read differed. Valid while bist_done is
                  high.
=========== ===== ===================================================

A BIST first quiesces the block as a core reset does, with the AXI
master drained and stream bytes discarded. Two March C- engines then
test the macros of each logic band at once, 10,240 cycles in one band
and 5,120 in the other. When both have finished, bist_done rises, the
initialization pass runs, and the block takes traffic again without an
external reset. The interface specification, section 10, allows at most
12,000 core_clk cycles from the end of the drain to bist_done. The
project's own check of run r29 measured 10,250 cycles from bist_start to
bist_done on the final netlist, with no burst outstanding.

9. Checks at the chip level
===========================

The checks in the table below must be repeated on the chip with the
block in place, because the block's sign-off saw only the block.

========================= ============================================= ===================================
Check                     What the chip must do                         Block's own figure (run r29)
========================= ============================================= ===================================
Flat timing               Time the chip with the block's final netlist  Setup +0.608 ns (core_clk) at
                          and SPEF, or with its Liberty model, in the   slow, hold +0.075 ns at fast
                          func and scan_shift modes, setup at the slow
                          corner and hold at the slow and fast corners,
                          with the same 5% derate
IR drop                   Add the chip's drop to the taps to the        0.328% (VDD) and 0.282% (VSS) per
                          block's drop. The sum must stay within 1.6%   rail, the same at clock-tree
                          per rail and 1.2% at clock-tree cells at the  cells, at the power-virus
                          power-virus power                             window's power (64.3 mW,
                                                                        typical corner)
TM2.bR near the taps      Keep 5 um from each tap bar with every        6.0 um between the block's own
                          TopMetal2 line that runs beside it for over   bars
                          50 um
Antennas at the pins      Run the antenna check on the merged layout,   0 violations inside the block
                          so that the chip's wire on each block pin is
                          counted against the gates behind it
Clock latency             Balance the chip's clock tree to the block's  core_clk 1,245.5 ps, vbus_clk
                          insertion delay as the views give it at each  597.9 ps (typical corner)
                          corner. The port budgets are counted from
                          the mean clock arrival at the block's port
                          registers
========================= ============================================= ===================================

The drop limits are those of the requirements (2% per rail and 1.5% at
clock-tree cells at 1.25 times the power-virus power), read at the
measured power. Drops at the two levels add, so the chip must judge their
sum. The block's figures were taken over the power-virus window of the
workload run (power-virus IR report).

10. Changes in release 1.1
==========================

Release 1.1 changes the block's function at its AXI port only. The
changes that the chip and its software must take are listed in the
table below.

======================= ====================================================
Item                    Change from release 1.0
======================= ====================================================
Continuity check        Duplicate packets (ISO/IEC 13818-1, section 2.4.3.3)
                        are discarded and counted, and a jump under the
                        discontinuity_indicator (section 2.4.3.5) is not
                        counted in cc_errors (interface specification,
                        section 4.4)
Context word            Bit 9 is the duplicate bit, which the host writes
                        as 0. Bits 8:0 stay reserved
Status record           80 bytes (ten words) instead of 72. Word 9 holds
                        counter 16 (duplicates) in bits 31:0
Pins                    None. Every pin has the position, layer and size
                        of release 1.0
LEF abstract            A channel at each signal pin (section 4.1). The
                        outline, pins and taps are unchanged
Liberty models          The same pins and arcs, with the values of the new
                        layout (section 9 gives the block's figures)
Clock latency           core_clk 1,068.4 ps (was 1,059.6), vbus_clk
                        604.3 ps (was 593.5), typical corner
Scan chains             842 or 843 flip-flops on the core_clk chains (was
                        840), 290 on chain 15
Power                   85.1 mW at the power-virus window (was 83.6)
======================= ====================================================

Host software that reads the status record must take its length from the
record header or expect 80 bytes, and software that writes context words
must leave bit 9 at 0.

11. Changes in release 1.2
==========================

Release 1.2 changes no function, port, pin or mode. Every load-enabled
register bank of four or more flip-flops runs on a clock gate of its
own, so the block draws less power and its clock tree is deeper. The
changes that the chip must take are listed in the table below.

======================= ====================================================
Item                    Change from release 1.1
======================= ====================================================
Function, pins, modes   None. Every pin has the position, layer and size
                        of release 1.0
LEF abstract            The same outline, pins, taps and channels, with the
                        antenna areas of the new layout
Liberty models          The same pins and arcs, with the values of the new
                        layout (section 9 gives the block's figures)
Clock latency           core_clk 1,221.9 ps (was 1,068.4), vbus_clk
                        578.4 ps (was 604.3), typical corner
Power                   56.9 mW at the power-virus window (was 85.1) and
                        46.8 mW over the whole workload run (was 76.5),
                        typical corner
IR drop                 0.271% (VDD) and 0.257% (VSS) at the power-virus
                        power (was 0.415% and 0.398%)
Scan chains             The same 16 chains and lengths. The 232 clock gates
                        are open while scan_en is high
======================= ====================================================

The chip's clock tree must be balanced to the new insertion delays, and
its drop budget may take the lower drop of the block. The boundary
models' limits of section 4.3 are unchanged.

12. Changes in release 1.3
==========================

Release 1.3 changes the PES records (interface specification, section
13) by a metal-only ECO on a base layout that holds spare cells. The
changes that the chip and its software must take are listed in the table
below.

======================= ====================================================
Item                    Change from release 1.2
======================= ====================================================
PES data record         info[3:2] holds the packet's
                        transport_scrambling_control
PES header record       None from a packet whose
                        transport_scrambling_control is not 00
Pins, modes             None. Every pin has the position, layer and size
                        of release 1.0
LEF abstract            The same outline, pins, taps and channels, with the
                        antenna areas of the new layout
Liberty models          The same pins and arcs, with the values of the new
                        layout (section 9 gives the block's figures)
Clock latency           core_clk 1,190.8 ps (was 1,221.9), vbus_clk
                        609.5 ps (was 578.4), typical corner
Power                   59.7 mW at the power-virus window (was 56.9),
                        typical corner; the spare flip-flops' clock pins
                        draw most of the rise
IR drop                 0.293% (VDD) and 0.257% (VSS) at the
                        power-virus power (was 0.271% and 0.257%)
Scan chains             The same 16 chains and lengths. The spare
                        flip-flops are in no chain
Spare cells             158 groups of 21 cells (specification, section
                        10.6), 28 of them used by the change and
                        3,290 left, 312 of them flip-flops
======================= ====================================================

Host software that splits PES data by key must read info[3:2] of each
PES data record, and must not expect a PES header record from a
scrambled packet. A later metal-only change can use the spare cells
that are left. Their cells are named spare_NNN_ROLE, and the groups that
this change uses are listed in the specification, section 10.7. The
chip's clock tree must be balanced to the new insertion delays.

13. Changes after release 1.3
=============================

The block has been repaired in its section and record paths, and the
repaired RTL has a layout of its own, made from synthesis in the same
outline with the same pins. The changes that the chip and its software
must take are listed in the table below.

======================= ====================================================
Item                    Change from release 1.3
======================= ====================================================
sections_delivered      Counter 12 counts section records written. A
                        section record that does not fit its ring counts
                        in ring_full_drops alone
Section path            No section is dropped for pages while complete
                        sections hold them
AXI back-pressure       At the full input rate an AXI stall of about
                        1,190 cycles loses no packet (specification,
                        section 12.2)
Pins, modes             None. Every pin has the position, layer and size
                        of release 1.0
LEF abstract            The same outline, pins, taps and channels, with the
                        antenna areas of the new layout
Liberty models          The same pins and arcs, with the values of the new
                        layout (section 9 gives the block's figures)
Clock latency           core_clk 1,245.5 ps (was 1,190.8), vbus_clk
                        597.9 ps (was 609.5), typical corner
Power                   64.3 mW at the power-virus window (was 59.7),
                        typical corner
IR drop                 0.328% (VDD) and 0.282% (VSS) at the power-virus
                        power (was 0.293% and 0.257%)
Scan chains             The same 16 chains, of 1,011 or 1,012 flip-flops
                        on core_clk (was 842 or 843) and 290 on chain 15
Spare cells             The same 158 groups of 21 cells, all unused
======================= ====================================================

Host software that compares sections_delivered with the section records
it reads no longer needs to subtract the section records dropped for a
full ring. The chip's clock tree must be balanced to the new insertion
delays.
