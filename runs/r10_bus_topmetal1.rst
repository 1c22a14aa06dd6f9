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

The bus stays in the channel. Holding all 144 wires to TopMetal1 needs
wires drawn by a script from stage to stage before detailed routing, or
a bus span kept free of cells; neither was tried.
