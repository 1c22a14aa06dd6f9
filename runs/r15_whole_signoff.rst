.. ==============================================================================
.. r15_whole_signoff.rst : whole sign-off after the closure changes
.. ==============================================================================

============================================
Run 15: whole sign-off after closure changes
============================================

Run 15 is the whole sign-off of commit 2dd3a45, with the revised limits
(cells 48,600 and the die-area goal), the power taken over the
power-virus window, the grid of run 14, the new tests of the surviving
mutants and the section assembler's 10-bit delivery beat counter. It
ran as ``make signoff SIGNOFF_ARGS='--record -j 10'`` in 40 minutes and
wrote runs/signoff.csv.

::

    PASS  bench        15 of 15 items passed, 1956 s
    PASS  coverage     3 of 3 items passed, 1961 s
    FAIL  drc          3 of 4 items passed, 1982 s
            fail rule/TM1.b: 2 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (2123.00, 754.74)
    FAIL  routing      5 of 6 items passed, 2090 s
            fail rules/Metal_Spacing/TopMetal1: 1 in routing/violations.txt: u_control_status.fifo[44][14] at 2123.000 754.740 um
    PASS  mutants      2 of 2 items passed, 2291 s
    PASS  gatesim      22 of 22 items passed, 2363 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL tsd (not signed off): 28 passed; failed: routing, drc; not applicable: frozen, levels, faults, record

    own checks: 8 passed, 0 failed

Sections of 4,096 bytes
=======================

The tests written for the surviving mutants also sent sections of every
length the interface allows, and two sections of 4,096 bytes failed on
the frozen RTL: the first was written to its ring followed by a false
record (ring 100 word 513: unexpected record). A section of 4,089 to
4,096 bytes has 512 beats, and the section assembler's 9-bit delivery
beat counter wrapped to 0 before it reached the count. The sections run
now sends two such sections (commit e37a8fe, failing), and the counter
and its pipeline copies are 10 bits wide (commit 54643ba). Synthesis gave
48,548 cells against 48,598, and setup at the slow corner fell from
+0.793 to +0.388 ns in the new layout, with the worst path elsewhere.

TopMetal1 notch
===============

Both failures are one place: net u_control_status.fifo[44][14] jogs
between two TopMetal1 tracks through Metal5, and the via landing at the
end of one TopMetal1 piece stands 0.64 um east and 0.88 um south of the
other piece's end, 1.088 um corner to corner against 1.64. The router's
own report named the marker, and its marker ECO rerouted the net to the
same shapes, also with a TopMetal1 blockage over the gap.
flow/tm1_notch.py now finds unjoined TopMetal1 shapes of one net closer
than the spacing in a DEF of the routed design; on this layout it names
exactly that net and nothing else:

::

    tm1_notch: 228 nets with TopMetal1 wiring, 1 with unjoined shapes under 1.64 um;
        u_control_status.fifo\[44\]\[14\] 1.088 um

The route ECO (flow/route_eco.tcl) adds a bar of the layer's width
across both pieces as a special wire of the net (2121.04, 753.92 to
2124.96, 755.56 um), which keeps 2.2 um from every other net's
TopMetal1, and runs the check again, which finds none. The patched
layout passed routing, DRC, LVS, antennas, slack and electrical checks
(judged with ``--only``); the whole sign-off of the release (run 16)
judged the rest.

Figures
=======

The figures that moved since run r11 are listed in the table below.
Power and drop are at the power-virus window.

============================ ============ ============
Figure                       r11          r15
============================ ============ ============
Setup, slow corner           +0.806 ns    +0.388 ns
Hold, fast corner            +0.033 ns    +0.056 ns
Power                        73.3 mW      83.6 mW
Static drop                  0.573%       0.416%
Drop at clock-tree cells     0.549%       0.416%
Synthesized cells            48,598       48,548
Placed instances             64,713       65,560
Mutants, all and control     86.7%, 75%   96.7%, 100%
Coverage, lines and branches 99.5%, 98.9% 99.6%, 99.0%
core_clk skew (own check)    210.6 ps     276.4 ps
============================ ============ ============

r11's power and drop are over the whole workload run. The one surviving
mutant, mutant 2 (bq_last never reset), cannot be seen at the ports: a
proof outside the repository (Yosys with abc pdr) showed that the
section output only reads bq_last of a slot written since the last
reset, and the same proof with a wrong monitor failed. No test stands for
it, and it stays listed.
