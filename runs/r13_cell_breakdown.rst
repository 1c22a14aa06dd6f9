.. ==============================================================================
.. r13_cell_breakdown.rst : cells added by the layout, by kind
.. ==============================================================================

=======================================
Run 13: cells added by the layout
=======================================

Synthesis gives 48,598 cells and the layout holds 64,713 placed
instances (run r11), so the layout adds about 16,000. This record breaks
them down by the step that made them and asks of each kind whether it
serves a limit. The layout is that of runs r09 and r11, rebuilt from
commit b950e71 (`make finish`, the same DEF as r11), and the table comes
from ``make cell-breakdown`` (scripts/cell_breakdown.py).

Breakdown
=========

The table below counts the final layout's instances by kind, macros and
fill left out.

=========================== ======= ============================================
Kind                        Cells   Made by, and the limit it serves
=========================== ======= ============================================
Synthesized, kept           45,218  synthesis (3,380 of its 48,598 cells were
                                    taken out: 2,887 synthesis buffers removed at
                                    the floorplan and at placement, the rest
                                    merged or renamed by repair)
Placement buffering         9,133   timing-driven global placement; fanout,
                                    slew and timing
Antenna diodes              2,369   one beside each SRAM input that no tie
                                    cell drives and each gate an SRAM drives
                                    (2,367), and 2 from the router's antenna
                                    repair; antenna rule
Tie cells                   2,198   the floorplan's tie repair; a flip-flop
                                    without reset has its reset tied, and each
                                    tied SRAM pin (bit masks, BIST inputs,
                                    delay selects) has its own tie cell
Clock tree                  2,110   the tree builder and the root buffer;
                                    fanout limit and skew
Repair: fanout              1,251   repair after placement and global routing;
                                    fanout limit of 8
Hold buffers                1,134   repair after the tree and global routing;
                                    hold, with 0.1 ns kept in hand
Repair: slew and load         534   repair after placement and global routing;
                                    slew and capacitance limits
Port buffers                  468   port buffering; port budgets
Repair: timing                265   setup repair after global routing
Test-port buffers              33   flow/test_ports.tcl; scan port budgets
**Placed**                  64,713
=========================== ======= ============================================

Of the 10,940 buffers and inverters that repair and placement put below
2,517 drivers, 8,707 sit on nets that would be over the fanout limit of 8
without them, and the limit alone needs 6,185 there (ceil((n - 8) / 7)
for n sinks). The rest buffer long wires on a die 2.8 mm wide, whose
slew limit is 2.507 ns at the slow corner, and timing paths.

Trials
======

Each trial below was built from the same commit with one setting changed
on the make command line, to measure what one kind costs. None was
judged by the sign-off command, and none is kept.

============================== ========= ============================================
Trial                          Placed    Finding
============================== ========= ============================================
as built (margins 35%)         64,713
placement keeps no buffering   65,296    repair after placement adds 5,421 slew and
                                         load and 2,241 fanout buffers in their place
repair margins 0%              64,859    margins add no cells that can be measured
repair margins 20%             65,846
tie cells shared at SRAM pins  66,026    the placement repair re-adds all 1,427
                                         (RSZ-9912, too many pins or too much wire)
============================== ========= ============================================

The placement's own buffering and the later repairs are two routes to
the same limits: with none kept from placement, repair adds as many. The
repair margins of 35% show no cost beside the spread of about 1,300
cells that any small change gives the layout, so they stay, for the
reason of run 7 (extraction reads long nets slower than the flow's
estimate). An SRAM's bit-mask and BIST pins stand about 12 um apart
along its 417 um edge, so a tie cell shared by eight pins draws some
50 um of wire where eight cells draw almost none, and the repair undoes
the sharing.

Result
======

No kind was found that serves no limit, so no cell was recovered and
the layout is unchanged. The fanout limit accounts for the largest
share: 6,185 repair buffers and most of the 2,110 clock-tree cells.
Not tried: fewer antenna diodes (each SRAM pin has one because the
SRAM's LEF gives no antenna figures, so the rule cannot be judged at its
pins), and a smaller hold margin (run 2 found 0.07 ns of hold read
better in the flow than at sign-off).
