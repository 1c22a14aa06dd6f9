.. ==============================================================================
.. r21_release.rst : release 1.2 from a clean checkout
.. ==============================================================================

=============================
Run 21: release 1.2
=============================

Release 1.2 is commit dc7bc20. It was cloned into a new folder beside
the project's locked copies, with an empty build folder, and one command
built every result from the committed files and judged it:

::

    make signoff SIGNOFF_ARGS='--release -j 14'

The command ran synthesis, the layout flow to GDS with the route ECO,
the hand-off views, the sign-off command with its release bars, and the
project's eleven own checks, in 83 minutes. signoff/pending is
empty.

Verdict
=======

The sign-off command's lines, in the order of the checks' names:

::

    N/A   faults       no [[fault]] is listed for this run
    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  antenna      1 of 1 items passed, 81 s
    PASS  bench        16 of 16 items passed, 2469 s
    PASS  clocks       16 of 16 items passed, 2708 s
    PASS  constrained  19 of 19 items passed, 2708 s
    PASS  corners      12 of 12 items passed, 2492 s
    PASS  coverage     3 of 3 items passed, 2511 s
    PASS  crossings    6 of 6 items passed, 145 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  drc          3 of 3 items passed, 2776 s
    PASS  electrical   19 of 19 items passed, 2490 s
    PASS  equiv        6 of 6 items passed, 2091 s
    PASS  exceptions   3 of 3 items passed, 2708 s
    PASS  gatesim      24 of 24 items passed, 4610 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  grid         7 of 7 items passed, 167 s
    PASS  ir           2 of 2 items passed, 2915 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          14 of 14 items passed, 2518 s
    PASS  macros       23 of 23 items passed, 2764 s
    PASS  mutants      2 of 2 items passed, 2982 s
    PASS  parasitics   3 of 3 items passed, 2490 s
    PASS  placement    3 of 3 items passed, 43 s
    PASS  power        4 of 4 items passed, 2525 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  record       22 of 22 items passed, 0 s
    PASS  routing      6 of 6 items passed, 2467 s
    PASS  rtl          7 of 7 items passed, 3094 s
    PASS  sdc          21 of 21 items passed, 2709 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  slack        39 of 39 items passed, 2492 s
    PASS  structure    7 of 7 items passed, 57 s
    SIGNOFF PASS tsd: 31 passed; not applicable: frozen, levels, faults

The lock check compared the project with the locked copies of the
limits, the testbench and the reference model, and passed. The record
check found every recorded figure within 2% of runs/signoff.csv, which
holds the figures of runs r20 and r20c. The rtl check rests 78 of its 42,416 compare points on random runs
(path_ready, nine bits of u_pes_parser.pes_desc_q, four of the ring
writer's engine_left registers and 64 of the PES queue's entry beats),
the same classes as in the release run of release 1.1 (note on the rtl
check's undecided points). The mutation check caught 30 of 30 mutants and 20 of
20 control mutants, and proved control mutant 94, which survived in run
r20, equivalent to the RTL.

The own checks' result lines:

::

    scan_chains: PASS, 16 chains of 290 to 843 flip-flops
    scan_shift: PASS, 16 chains shift exactly their length
    reset: PASS
    FIGURE bist_cycles=10250 bist_fail=0
    bist: PASS
    FIGURE utilization_pct=50.61
    utilization: PASS, 50.61% is within 52%
    FIGURE core_clk_insertion_ps=1221.9 core_clk_skew_ps=240.7
    FIGURE vbus_clk_insertion_ps=578.4 vbus_clk_skew_ps=24.8
    clock_tree: PASS, every register clock pin has a propagated arrival
    FIGURE tm2_wide_space_um=6.000
    tm2_spacing: PASS, no wide TopMetal2 line within 5.0 um of another over 50.0 um
    FIGURE ir_clock_vdd_mv=3.25 ir_clock_vdd_pct=0.271 at clkbuf_leaf_220_core_clock_root21899
    FIGURE ir_clock_vss_mv=3.09 ir_clock_vss_pct=0.257 at clkbuf_7_12__f_core_clock_root21899
    ir_clock: PASS, every clock-tree cell within 1.2% (14.4 mV) on both rails
    bound: 20 ps between the model's and the flat slack of every port
    note: core_rst_n not compared (reset, bounded by set_max_delay -ignore_clock_latency)
    note: axi_rst_n not compared (reset, bounded by set_max_delay -ignore_clock_latency)
    note: vbus_rst_n not compared (reset, bounded by set_max_delay -ignore_clock_latency)
    note: scan_en not compared (held at 0 by case analysis)
    note: test_mode not compared (held at 0 by case analysis)
    boundary_model: PASS
    wrapper: 2825.28 x 1903.86 um, block at (20.16, 20.16), 552 signal ports, 12 supply taps
    FIGURE signal_pins=552 reached=552 unrouted=0 obstructed=0 off_pin=0
    FIGURE supply_taps=12 taps_joined=12 drc_markers=0 wiring_faults=0
    FIGURE route_seconds=0.2
    abstract_access: PASS, 552 of 552 signal pins and 12 of 12 supply taps reached from outside the block
    beat_queue: PASS, 5771 points equal from reset on
    FIGURE: 68,955 compare points, 13,156 registers paired, 3,352 macro pins, 4.5 s on 4 threads
    final_equivalence: PASS
    own checks: 11 passed, 0 failed

Timing
======

The worst paths of the func mode, from scripts/timing_excerpt.py on the
run's timing reports, are listed below.

::

    Mode  Corner          Check Group    Slack  Startpoint                                     Endpoint
    func  slow_1p08V_125C setup core_clk +0.726 u_section_assembler.e_valid[4]$_DFF_PP0_       u_section_assembler.page_used[27]$_DFFE_PP0P_
    func  slow_1p08V_125C setup vbus_clk +2.281 u_vbus_pipe.bus_out[61]$_DFF_PP0_              vbus_out[61]
    func  fast_1p32V_m40C hold  core_clk +0.081 scan_in[8]                                     u_ring_writer.read_slot_index[2][5]$_DFF_P_
    func  fast_1p32V_m40C hold  vbus_clk +0.076 vbus_in[97]                                    u_vbus_pipe.stage_north[97]$_DFF_PP0_

The worst setup path of core_clk now ends at a page_used flip-flop of
the section assembler, whose gated bank keeps a set and a clear, and no
longer at the read of IPB0 (release 1.1). The clock gating checks at
the gates' enables are timed with the registers' uncertainty. They pass
within the worst slacks above, and in run r20b the worst of them
(u_ring_writer.g_cache[2].u_cache_word_gate) had +0.775 ns.

Release 1.2 against release 1.1
===============================

The figures of this run are compared with the release run of release
1.1 (r18) in the table below, each with the reason for its change.

================================== ================ ================ ==============================
Figure                             r18 (1.1)        r21 (1.2)        Reason for the change
================================== ================ ================ ==============================
Power, power-virus window          85.12 mW         56.92 mW         clock gating (record of
                                                                     run 20)
Mean power, whole workload run     76.46 mW (r17w)  46.80 mW (r20w)  clock gating
IR drop, VDD and VSS               0.415%, 0.398%   0.271%, 0.257%   lower power
Setup, core_clk (slow)             +0.780 ns        +0.726 ns        new netlist and placement
Setup, vbus_clk (slow)             +1.889 ns        +2.281 ns        new placement
Hold (fast)                        +0.065 ns        +0.076 ns        new tree and hold repair
Scan shift setup                   +12.1 ns         +12.0 ns         new placement
Port register skew                 56 ps            99 ps            deeper core tree
Synthesized cells                  48,626           41,206           no hold multiplexers behind
                                                                     the 146 new gates
Logic cells                        46,457           39,655           the same
Registers                          12,924           12,924           unchanged
Clock gates                        86               232              146 banks gated
Flip-flops behind a gate           5,192            10,122           the same
Placed instances                   65,398           58,447           7,420 fewer synthesized
                                                                     cells, 231 more tree cells,
                                                                     313 more hold buffers
Utilization                        51.59%           50.61%           fewer cells
Wire length                        4.862 m          4.524 m          fewer cells and nets
core_clk skew and insertion        203.2, 1,068.4   240.7, 1,221.9   gates and their trees add
                                                                     levels (ps, typical)
vbus_clk skew and insertion        22.8, 604.3      24.8, 578.4      new tree (ps, typical)
Clock-tree cells                   2,179            2,410            a tree below each gate
Repair buffers                     11,400           10,333           enables drive one gate
Hold buffers                       1,454            1,767            wider spread of arrivals
Global route overflow              2                2                derated capacity
DRC, LVS, antennas                 0, clean, 0      0, clean, 0
Coverage, lines and branches       99.6%, 99.0%     99.7%, 99.2%
Mutants, all and control           29/30, 20/20     30/30, 20/20                 new draw, mutant 94 survives
Boundary model, largest difference 6.4 ps           1.2 ps
Own checks                         10 of 10         11 of 11         check 11 is new
================================== ================ ================ ==============================

Misses
======

No target is missed. What stays open is listed in the README. The
kit's extra DRC rules, which the sign-off configuration leaves out at
this size, ran on the same layout in run r20x with no marker (record of
run 20).
