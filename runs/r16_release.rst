.. ==============================================================================
.. r16_release.rst : release 1.0 from a clean checkout
.. ==============================================================================

=============================
Run 16: release 1.0
=============================

Release 1.0 is commit 5ece17a. It was cloned into a new folder with an
empty build folder, and one command built every result from the
committed files and judged it:

::

    make signoff SIGNOFF_ARGS='--release -j 12'

The command ran synthesis, the layout flow to GDS with the route ECO,
the hand-off views, the sign-off command with its release bars, and the
project's eight own checks, in 42 minutes. The release bars leave
nothing open: signoff/pending is empty.

Verdict
=======

The sign-off command's lines, in the order of the checks' names:

::

    N/A   faults       no [[fault]] is listed for this run
    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  antenna      1 of 1 items passed, 81 s
    PASS  bench        15 of 15 items passed, 1634 s
    PASS  clocks       16 of 16 items passed, 1761 s
    PASS  constrained  19 of 19 items passed, 1761 s
    PASS  corners      12 of 12 items passed, 1152 s
    PASS  coverage     3 of 3 items passed, 1732 s
    PASS  crossings    6 of 6 items passed, 117 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  drc          3 of 3 items passed, 2009 s
    PASS  electrical   19 of 19 items passed, 1150 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  exceptions   3 of 3 items passed, 1761 s
    PASS  gatesim      22 of 22 items passed, 2234 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  grid         7 of 7 items passed, 1686 s
    PASS  ir           2 of 2 items passed, 1900 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          14 of 14 items passed, 1288 s
    PASS  macros       23 of 23 items passed, 1790 s
    PASS  mutants      2 of 2 items passed, 1889 s
    PASS  parasitics   3 of 3 items passed, 1150 s
    PASS  placement    3 of 3 items passed, 770 s
    PASS  power        4 of 4 items passed, 1752 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  record       22 of 22 items passed, 0 s
    PASS  routing      6 of 6 items passed, 1592 s
    PASS  rtl          7 of 7 items passed, 1793 s
    PASS  sdc          21 of 21 items passed, 1762 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  slack        39 of 39 items passed, 1153 s
    PASS  structure    7 of 7 items passed, 52 s
    SIGNOFF PASS tsd: 31 passed; not applicable: frozen, levels, faults

The own checks' result lines:

::

    scan_shift: PASS, 16 chains shift exactly their length
    reset: PASS
    FIGURE bist_cycles=10250 bist_fail=0
    bist: PASS
    utilization: PASS, 51.58% is within 52%
    FIGURE core_clk_insertion_ps=1059.6 core_clk_skew_ps=276.4
    FIGURE vbus_clk_insertion_ps=593.5 vbus_clk_skew_ps=25.9
    clock_tree: PASS, every register clock pin has a propagated arrival
    tm2_spacing: PASS, no wide TopMetal2 line within 5.0 um of another over 50.0 um
    FIGURE ir_clock_vdd_mv=4.99 ir_clock_vdd_pct=0.416 at clkbuf_leaf_505_core_clock_root22786
    FIGURE ir_clock_vss_mv=4.61 ir_clock_vss_pct=0.384 at clkbuf_1_0_0_vbus_clk
    ir_clock: PASS, every clock-tree cell within 1.2% (14.4 mV) on both rails
    boundary_model: PASS
    own checks: 8 passed, 0 failed

The rebuilt check found the committed LEF abstract and the three Liberty
models equal to the ones rebuilt from the clean checkout, and the record
check found every recorded figure within 2% of run 15's. Every figure of
the report equals run 15's but the markers, which the route ECO removed:
DRC 2 to 0 and router markers 1 to 0.

Timing
======

The worst path of the func mode at the slow and fast corners, from
scripts/timing_excerpt.py on the run's timing reports, is listed below.
The scan_shift mode has the same hold paths and at least 12.2 ns of
setup slack.

::

    Mode  Corner          Check Group    Slack  Startpoint                                Endpoint
    func  slow_1p08V_125C setup core_clk +0.388 u_section_assembler.s0_count[1]$_DFF_PP0_ u_section_assembler.a_crc[2]$_DFFE_PP0P_
    func  slow_1p08V_125C setup vbus_clk +1.760 u_vbus_pipe.bus_out[61]$_DFF_PP0_         vbus_out[61]
    func  slow_1p08V_125C hold  core_clk +0.185 u_mbist_a.element[0]$_DFFE_PP0P_          u_ctx0.u_macro
    func  fast_1p32V_m40C hold  core_clk +0.056 u_mbist_a.element[0]$_DFFE_PP0P_          u_ctx0.u_macro
    func  fast_1p32V_m40C hold  vbus_clk +0.083 vbus_in[71]                               u_vbus_pipe.stage_north[71]$_DFF_PP0_

Misses
======

No target is missed. What stays open is listed in the README: one
surviving mutant that no test can see at the ports, the bus in the
channel rather than on TopMetal1, the same-ID forward backed by an
assertion rather than a proof, two BIST faults that the test would not
see, the power-virus workload's highest power by construction, and the
limits of the boundary models. Not run in this release: the kit's extra
DRC rules, which take over an hour on one core at this size and which
the sign-off configuration leaves out (``[decks] extra_rules = false``).
