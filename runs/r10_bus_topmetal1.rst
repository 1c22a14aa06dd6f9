.. ==============================================================================
.. r10_bus_topmetal1.rst : trials of the bus on TopMetal1
.. ==============================================================================

======================================
Run 10: trials of the bus on TopMetal1
======================================

The plan runs the pass-through bus between its two register stages on
TopMetal1; the layout of run r09 runs it in the channel on Metal2 and
Metal4 (design review, decision D4). Run r02a had held the 144 wires to
TopMetal1 and detailed routing diverged with markers on that layer. The
cause is the layer's track pitch: the technology LEF gives TopMetal1 a
pitch of 2.28 um with a width and a spacing of 1.64 um each, so wires on
neighbouring tracks always break the spacing rule.

Four trials were built in a scratch copy of the repository at commit
681f8f4, each from synthesis to GDS in a build folder of its own. None
was judged by the sign-off command, and none is in the repository's
flow. All had TopMetal1 tracks at 3.28 um (width plus spacing), a bus
corridor of 170 tracks free of TopMetal1 straps, and no global-routing
derating of TopMetal1.

===== ============================================= ========== ======== ==================
Trial Change                                        Overflow   Markers  Wires on TopMetal1
===== ============================================= ========== ======== ==================
r10a  Metal2 and Metal4 capacity cut by 85% in the  8,519      not      not routed
      channel between the stages                                routed
r10b  stages 40 um a column, the north stage        not        0        median 1,252 um of
      sg13g2_sdfrbpq_2 with no repeater, guides     compared            1,750; median
      rewritten to one TopMetal1 track a wire                           490 um on Metal4
r10c  r10b and a diode at each south stage's input  not        0        as r10b
                                                    compared
r10d  r10c, Metal4 closed over the bus's span, the  2,621      0        107 of 144 wholly;
      bus routed first and detailed routing                             23 on Metal2
      without timing
===== ============================================= ========== ======== ==================

Overflow counts tracks over the derated capacity after global routing
(24 in run r09, none over the real tracks). The channel between the stages is full of cells, so
r10a left them too few vertical tracks. The detailed router does not
keep a net to the layers of its guides while it routes with timing: on
r10c's global route, with the rewritten guides, 118 of the 144 wires
ended wholly on Metal4. Routed first and without timing, it kept 69 of
them on TopMetal1 for over 1,500 um. Closing Metal4 over the span in
r10d raised that to 107, and 23 wires took Metal2 instead, which the
channel's cells need and cannot be closed.

A span free of cells
====================

Four more trials kept the channel free of cells over a span between the
stages, closed Metal2 (and Metal4) over it so that nothing can cross it
from north to south but on TopMetal1, and gave each bus wire guides to a
track of its own, routed first. They started from commit ef8a4a5, in a
scratch copy, each from synthesis to GDS.

====== ============================================ ===================== =================================
Trial  Change                                       Wires on TopMetal1    Sign-off checks run
====== ============================================ ===================== =================================
r10e   span 490 um wide, 105 um short of each core  142 of 144 over       slack: -0.739 ns at one endpoint;
       edge; detailed routing without timing        1,000 um, 2 beside    electrical, clocks, IR, routing,
                                                    the span on Metal4    antenna pass
r10e2  span over the channel's whole width          144                   43 pins over the slew limit, 11
                                                                          over the load limit, setup misses
r10f   span 490 um, Metal4 closed over the whole    144                   setup -0.049 ns, hold -0.002 ns,
       width, routing with timing; then a repair                          one pin 336.5 fF; with the repair,
       on the routed wires                                                setup -0.049, hold -0.0001
r10g   r10f with a gap of 30 um for the clock root  144, each over        slack, clocks and electrical pass
       at the channel's centre, the repair aiming   1,337 um
       0.5 ns above zero for setup
====== ============================================ ===================== =================================

The routed extraction read the r10f path 0.42 ns earlier than sign-off,
hence the repair's aim in r10g. Nets that cross the span from east to
west can take no repeater inside it; in r10e2, with the whole channel
free of cells, that broke the slew limit at 43 pins.

Run r12 was the whole sign-off of the r10g layout at commit cf5effd,
with the project's own checks after it:

::

    SIGNOFF PASS tsd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FIGURE ir_clock_vdd_mv=18.57 ir_clock_vdd_pct=1.547 at clkbuf_7_51__f_core_clock_root21858
    FIGURE ir_clock_vss_mv=16.80 ir_clock_vss_pct=1.400 at clkbuf_leaf_28_vbus_clk
    ir_clock: FAIL, 2 rails
    own checks: 6 passed, 1 failed

Setup was +0.629 ns and hold +0.025 ns, the static drop 1.553% (VDD) and
1.401% (VSS) against 1.6%, at cells near the stages' ends, where the
170 TopMetal1 tracks kept free of straps over the channel (567 um) leave
them far from a strap. core_clk skew rose to 302.4 ps (210.6 in run
r11). With the drop at clock-tree cells over its 1.2%, the span was
withdrawn (commit 733d04a), and the bus stays in the channel. The next
step would be supply straps inside the corridor between groups of bus
tracks, or denser Metal5 at the stages' ends.
