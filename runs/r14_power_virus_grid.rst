.. ==============================================================================
.. r14_power_virus_grid.rst : drop at the power virus, grid and hold changes
.. ==============================================================================

==============================================================
Run 14: drop at the power-virus window, grid and hold changes
==============================================================

The power check took its activity from the whole workload run until
commit 19206d7, which made the workload print the start and end of its
power-virus phase (virus_start_ns, virus_end_ns) and set [power] from_ns
and to_ns on them. The testbench checks the phase's definition in every
cycle of the window (power-virus IR report, section 2). This record gives
the drop at that window, the two hot spots it showed and how they were
cleared. Each layout was judged by the sign-off command on slack,
electrical, power, drop and routing alone, and the drop at clock-tree
cells by ``make check-ir-clock``.

Reset under four-state simulation
=================================

The same commit range changed assertions only. The reset run
(+test=reset) failed in the four-state simulator at power-up:
a_memories_quiet fired at the first two core_clk edges, and a_aw_held,
a_w_held, a_outstanding, a_boundary and a_drain_quiet fired at the
second, all before axi_rst_n first fell. A probe over all eleven runs
found no memory enable unknown in any cycle with the core reset low, and
no unknown AWVALID or WVALID in any cycle with the hard reset low. The
unknown values were the design's state before its first reset.
a_memories_quiet read an unknown rst_n as asserted, and the AXI master's
reset synchronizer, which starts unknown and shifts in ones from the
idle-high axi_rst_n, let hard_rst_n rise at the second edge before any
reset had been applied, so the master's assertions judged registers that
no reset had cleared. The logic is unchanged. a_memories_quiet now
applies only while rst_n is known low, and the master's assertions wait
until its outstanding count, which only the hard reset clears, is known.
With temporary edits to the RTL, not kept, the corrected assertions
still fired on an unknown enable in reset, on an unknown AWVALID after
release and on an address dropped before its handshake.

Power at the window
===================

On the layout of run r11 the window drew 82.3 mW against 73.7 mW over the
whole workload run, both at the typical corner:

::

    PASS  power        4 of 4 items passed, 210 s
            note: activity is counted from 104471 to 191436 ns of the run's 402103
    PASS  ir           2 of 2 items passed, 370 s
    figures: power_mw=82.298

Hot spots
=========

The drop map (``make ir-map``) showed two peaks on that layout:

* VDD 6.94 mV in the middle of the die, where the TopMetal1 straps left
  out about 340 um over the channel. That corridor was kept for the bus
  on TopMetal1, which runs in the channel on Metal2 and Metal4 instead
  (decision D4). The clock root and the worst clock-tree cells lie there
  (0.579% at clkbuf_leaf_447).
* VSS 7.44 mV on the first rail above the south-west macros (y = 223.02
  um). It rose linearly from x = 900 um to the core's west edge: the
  rail had no via stack to TopMetal1 over the macros, because the power
  grid cuts the core grid within the macro's halo of 20 um and the
  stack's landing on Metal5 reached into it. The rail was fed from 900
  um away.

The straps now cross the channel at their pitch, so the middle tap bars
of each edge are whole (the drop analysis feeds them at x = 1392.480 um),
and the macro grid's halo is 18 um, which no row comes near. The floorplan
check no longer asks for the corridor's 144 free TopMetal1 tracks.

Hold at the SRAM inputs
=======================

The first layout with the new grid (r14a) missed hold at the fast corner:

::

    fail hold/func/fast_1p32V_m40C: -0.003062 ns (at least 0),
         u_control_status.fifo[41][29]$_DFF_PP0_/Q to u_flt1.u_macro/A_DIN[61]

Hold into the SRAM data inputs reads up to 0.12 ns better in the flow
than at sign-off, against about 0.07 ns elsewhere. A global hold margin
of 0.13 ns (r14b) passed with +0.010 ns for 687 more hold buffers. Extra
hold uncertainty of 0.1 ns at the SRAM clock pins in the flow's repairs
(flow/cts_post.tcl, r14c) passed with +0.076 ns for 253 more.

Results
=======

The layouts are compared in the table below. r14c is the layout of
commit fdfb758.

=========================== ========= ========= ========= =========
Figure                      r11       r14a      r14b      r14c
=========================== ========= ========= ========= =========
Power at the window         82.30 mW  82.97 mW  83.02 mW  83.05 mW
Worst drop, VDD             6.94 mV   5.03 mV             4.91 mV
Worst drop, VSS             7.44 mV   4.85 mV             4.70 mV
Drop at clock-tree cells    0.579%    0.413%              0.402%
Setup, slow corner          +0.806 ns +0.726 ns +0.802 ns +0.793 ns
Hold, fast corner           +0.033 ns -0.003 ns +0.010 ns +0.076 ns
Global route, edges over    24        38        42        28
Router markers              0         0         0         0
Hold buffers                1,134     1,091     1,821     1,387
Placed instances            64,713    64,644    65,368    64,967
=========================== ========= ========= ========= =========

r11's figures here are those of its layout at the window's activity. The
drop at 1.25 times the power of r14c is 6.14 mV (0.511%) against 24 mV.
Not judged in these runs: DRC, LVS, antennas and the rest of sign-off,
which the whole sign-off of run 15 ran.
