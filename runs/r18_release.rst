.. ==============================================================================
.. r18_release.rst : release 1.1 from a clean checkout
.. ==============================================================================

=============================
Run 18: release 1.1
=============================

Release 1.1 is commit 7ef78c7. It was cloned into a new folder with an
empty build folder, and one command built every result from the
committed files and judged it:

::

    make signoff SIGNOFF_ARGS='--release -j 14'

The command ran synthesis, the layout flow to GDS with the route ECO,
the hand-off views, the sign-off command with its release bars, and the
project's ten own checks, in 73 minutes. signoff/pending is empty.

Verdict
=======

The sign-off command's lines, in the order of the checks' names, without
the lock check's line:

::

    N/A   faults       no [[fault]] is listed for this run
    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  antenna      1 of 1 items passed, 89 s
    PASS  bench        16 of 16 items passed, 2518 s
    PASS  clocks       16 of 16 items passed, 2205 s
    PASS  constrained  19 of 19 items passed, 2205 s
    PASS  corners      12 of 12 items passed, 213 s
    PASS  coverage     3 of 3 items passed, 2661 s
    PASS  crossings    6 of 6 items passed, 124 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  drc          3 of 3 items passed, 2554 s
    PASS  electrical   19 of 19 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  exceptions   3 of 3 items passed, 2205 s
    PASS  gatesim      24 of 24 items passed, 3847 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  grid         7 of 7 items passed, 106 s
    PASS  ir           2 of 2 items passed, 4107 s
    PASS  lvs          14 of 14 items passed, 2738 s
    PASS  macros       23 of 23 items passed, 2727 s
    PASS  mutants      2 of 2 items passed, 2847 s
    PASS  parasitics   3 of 3 items passed, 178 s
    PASS  placement    3 of 3 items passed, 120 s
    PASS  power        4 of 4 items passed, 3989 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  record       22 of 22 items passed, 0 s
    PASS  routing      6 of 6 items passed, 2710 s
    PASS  rtl          7 of 7 items passed, 3004 s
    PASS  sdc          21 of 21 items passed, 2206 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  slack        39 of 39 items passed, 209 s
    PASS  structure    7 of 7 items passed, 50 s
    SIGNOFF PASS tsd: 30 passed; not applicable: lock, frozen, levels, faults

The lock check printed N/A, because the clone's folder has no locked
copy of the limits beside it, so it compared nothing. The whole sign-off r17 in the
working tree compared them and passed it. The record check found every
recorded figure within 2% of run 17's. Every figure of the report
equals run 17's but two. The mutants check caught 29 of 30 (run 17: 28),
since the hash run's case for mutant 7 came after run 17, and the rtl
check rests 78 of its 42,416 compare points on random runs (run 17: 80):
path_ready, nine bits of u_pes_parser.pes_desc_q, four of
u_ring_writer.engine_left and 64 of the PES queue's entry_beats.

The own checks' result lines:

::

    scan_chains: PASS, 16 chains of 290 to 843 flip-flops
    scan_shift: PASS, 16 chains shift exactly their length
    reset: PASS
    FIGURE bist_cycles=10250 bist_fail=0
    bist: PASS
    FIGURE utilization_pct=51.59
    utilization: PASS, 51.59% is within 52%
    FIGURE core_clk_insertion_ps=1068.4 core_clk_skew_ps=203.2
    FIGURE vbus_clk_insertion_ps=604.3 vbus_clk_skew_ps=22.8
    clock_tree: PASS, every register clock pin has a propagated arrival
    FIGURE tm2_wide_space_um=6.000
    tm2_spacing: PASS, no wide TopMetal2 line within 5.0 um of another over 50.0 um
    FIGURE ir_clock_vdd_mv=4.98 ir_clock_vdd_pct=0.415 at clkbuf_1_0_0_vbus_clk
    FIGURE ir_clock_vss_mv=4.78 ir_clock_vss_pct=0.398 at clkbuf_1_0_0_vbus_clk
    ir_clock: PASS, every clock-tree cell within 1.2% (14.4 mV) on both rails
    boundary_model: PASS
    FIGURE signal_pins=552 reached=552 unrouted=0 obstructed=0 off_pin=0
    FIGURE supply_taps=12 taps_joined=12 drc_markers=0 wiring_faults=0
    FIGURE route_seconds=0.2
    abstract_access: PASS, 552 of 552 signal pins and 12 of 12 supply taps reached from outside the block
    beat_queue: PASS, 5715 points equal from reset on
    own checks: 10 passed, 0 failed

Timing
======

The worst paths are those of run 17 (record of run 17, section 3), since
the layout is the same: setup +0.780 ns (core_clk) and +1.889 ns
(vbus_clk) at the slow corner, hold +0.065 ns at the fast corner.

Misses
======

No target is missed. What stays open is listed in the README. Not run in
this release: the kit's extra DRC rules, which the sign-off configuration
leaves out at this size. They ran once on the layout of release 1.0 with
no marker (record of run 17).
