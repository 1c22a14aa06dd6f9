.. ==============================================================================
.. r02_first_route.rst : clock tree, first routes and the first sign-off
.. ==============================================================================

=====================================================
Run 2: clock tree, first routes and first sign-off
=====================================================

The placed design was taken through the clock tree, global and detailed
routing, fill and GDS merge (``make finish``), and the whole sign-off ran
once on the result (``signoff run signoff/tsd.toml``). The layout passes
timing, routing, antennas, DRC and LVS. The run fails on the bench, which
has no smoke run yet, and on a few layout items listed at the end. Three
layouts were made on the way, named r02a to r02c below.

Clock tree
==========

The core clock tree hangs from one buffer at the centre of the channel
(x = 1,698 um, y = 926 um). With a buffer distance of 160 um the tree
builder went 42 levels deep, with 3,421 buffers, 2.55 to 3.53 ns of
latency and 976 ps of skew. Scratch builds on the same placement gave
27 levels and 2.47 to 2.59 ns at 300 um, and 12 levels at 1.20 to
2.04 ns with no distance. The builder keeps the fanout limit of 8 on
every level by itself, so the distance was dropped and the skew bounded
at 200 ps instead. The tree in r02c is given in the table below (the
tree builder's own figures).

========= ======= ============== ====== ================
Clock     Buffers Latency (ns)   Skew   Largest slew
========= ======= ============== ====== ================
core_clk  2,015   1.457 to 1.708 250 ps 102 ps
vbus_clk  57      1.012 to 1.020 8 ps   82 ps
========= ======= ============== ====== ================

Bus on TopMetal1 (r02a)
=======================

The two bus stages were placed as 12 by 12 blocks at the channel's
north and south ends, bit above bit, and the 289 nets between them were
held to TopMetal1. Global routing was clean enough to go on (11 gcell
edges over the derated capacity by one track, none over the real
tracks; setup slack +0.80 ns). Detailed routing did not converge, and
was stopped after its fifth pass:

::

    [INFO DRT-0199]   Number of violations = 34985.
    [INFO DRT-0199]   Number of violations = 75195.
    [INFO DRT-0199]   Number of violations = 101007.
    Metal Spacing  ...  To..l1 44542
    Short          ...  To..l1 56013
    [INFO DRT-0199]   Number of violations = 119754.

Almost every marker was on TopMetal1. Its via-to-line pitch is 3.21 um
against a track pitch of 2.28 um, so neighbouring wires cannot both
drop a via, while each block end needs 144 vias within 403 um, beside
the TopMetal1 straps. The layer setting was removed, and the bus now
runs in the channel on Metal2 and Metal4, as the router chooses.

Tap bars off grid (r02b)
========================

With the bus free, detailed routing closed (750 markers in the first
pass, none at the end), and the antenna repair afterwards left 32
markers, all ``Off Grid`` on TopMetal2 at the ends of the supply tap
bars (x = 124.852 um). The bars are a quarter of the core wide, which
misses the 5 nm grid. The power grid script now rounds them to the
manufacturing grid, and r02c routes with no marker.

Sign-off of r02c
================

The verdict lines are:

::

    FAIL  structure    4 of 6 items passed
    FAIL  bench        0 of 1 items passed
    ERROR coverage     1 of 2 items passed
    FAIL  electrical   16 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      0 of 2 items passed
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          14 of 14 items passed
    PASS  drc          3 of 3 items passed
    ERROR goals        0 of 2 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL tsd (not signed off): 20 passed; failed: bench, coverage, mutants,
    gatesim, structure, power, ir, electrical, goals, record

The worst path of each clock, mode and corner is listed in the table
below (slack in ns, extracted parasitics, 5% derates). Both modes have
the same hold paths, because the hold paths do not pass the scan enable.

========== ==== ===== ====== =============================================================
Mode       Clk  Check Slack  Path
========== ==== ===== ====== =============================================================
func slow  core setup +0.780 u_axb1.u_macro/B_DOUT[17] to u_axb1.b_q[17]
func slow  vbus setup +2.122 u_vbus_pipe.stage_north[142] to scan_out[15]
func slow  core hold  +0.124 u_packet_buffer.a_data[35] to u_ipb1.u_macro/A_DIN[3]
func slow  vbus hold  +0.288 vbus_in[14] to u_vbus_pipe.stage_north[14]
func fast  core setup +2.847 axi_wready to u_axi_write_master.length_count[2]
func fast  vbus setup +3.003 u_vbus_pipe.stage_north[142] to scan_out[15]
func fast  core hold  +0.029 u_ring_writer.axb_word_q[3] to u_axb0.u_macro/A_DIN[3]
func fast  vbus hold  +0.078 vbus_in[14] to u_vbus_pipe.stage_north[14]
shift slow core setup +27.23 axi_wready to u_ring_writer.fifo_count[2]
shift slow vbus setup +28.34 u_vbus_pipe.stage_north[142] to scan_out[15]
shift fast core hold  +0.029 u_ring_writer.axb_word_q[3] to u_axb0.u_macro/A_DIN[3]
shift fast vbus hold  +0.078 vbus_in[14] to u_vbus_pipe.stage_north[14]
========== ==== ===== ====== =============================================================

Port skew is 69 ps for core_clk and 31 ps for vbus_clk at the slow
corner (limit 500 ps), and the largest clock slew is 64 ps at the
typical corner. Utilization is 51.4% (1.277 mm2 of cells and 1.314 mm2
of macros in a 5.046 mm2 core).

Failures and causes
===================

* bench, coverage, mutants, gatesim, power, ir and goals: the testbench
  has no run named smoke yet, so nothing that runs the bench could pass.
  The drop analysis with the TopMetal2 tap sources was therefore not run.
* electrical slew at the slow corner: 3 pins at 2.544 ns against 2.507 ns.
  One sg13g2_a22oi_1 behind SEC3 in band B drives two gates in band A
  over about 1.2 mm of wire, part of it a detour on TopMetal1. The flow's
  own extraction showed no slew miss, and its repair kept no margin.
* electrical port_buffers: 20 scan and test ports meet flip-flops or
  muxes directly. The chains are stitched after the ports are buffered,
  and port buffering skips test_mode, which is under case analysis.
* structure: 13 outputs that the interface specification holds constant
  and the 4 ignored axi_bid inputs are not yet listed under [[allow]].
* record: runs/signoff.csv has no row yet.

Figures
=======

The three layouts are compared in the table below. The flow's figures
are at the slow corner on its own parasitics, and those of r02c are
sign-off's.

========================= ============== ============== ==============
Figure                    r02a           r02b           r02c
========================= ============== ============== ==============
Stage reached             detailed route GDS            GDS, sign-off
Setup WNS (ns)            +0.80 (global) +0.77 (final)  +0.780
Hold WNS (ns)             +0.10 (global) +0.04 (final)  +0.029
Gcell edges over derating 11             12             12
Router markers            119,754        32             0
========================= ============== ============== ==============

Not done
========

The bus between its stages does not run on TopMetal1. IR drop, power,
gate-level simulation and the goals were not measured, and the extra
DRC rules and the density rules were not run.
