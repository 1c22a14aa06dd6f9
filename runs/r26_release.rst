.. ==============================================================================
.. r26_release.rst : release 1.3 from a clean checkout
.. ==============================================================================

=============================
Run 26: release 1.3
=============================

Release 1.3 is commit 8ab53a2. It was cloned into a new folder beside
the project's locked copies, with an empty build folder, and one command
built every result from the committed files and judged it:

::

    make signoff SIGNOFF_ARGS='--release -j 14'

The command ran synthesis and the layout flow of the base to GDS, the
ECO on the base's final database, the synthesis of the patched RTL, the
sign-off command with its release bars on the base (signoff/tsd.toml),
the final proof of the base, the hand-off views of the ECO's layout, the
sign-off command with its release bars on the ECO (signoff/tsd_eco.toml)
and the project's twelve own checks on the ECO's layout, in 236
minutes. signoff/pending is empty. The machine had 47 GB of memory and,
after run r25, 32 GB of swap, so that the sign-off command's C++ builds
of the testbench (up to 8.4 GB each) were not ended by the kernel for
lack of memory.

Verdicts
========

The sign-off command's lines on the base, in the order of the checks'
names:

::

    N/A   faults       no [[fault]] is listed for this run
    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  antenna      1 of 1 items passed, 114 s
    PASS  bench        16 of 16 items passed, 3170 s
    PASS  clocks       16 of 16 items passed, 3136 s
    PASS  constrained  19 of 19 items passed, 3136 s
    PASS  corners      12 of 12 items passed, 356 s
    PASS  coverage     3 of 3 items passed, 3243 s
    PASS  crossings    6 of 6 items passed, 152 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  drc          3 of 3 items passed, 3167 s
    PASS  electrical   19 of 19 items passed, 351 s
    PASS  equiv        6 of 6 items passed, 347 s
    PASS  exceptions   3 of 3 items passed, 3136 s
    PASS  gatesim      24 of 24 items passed, 4689 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  grid         7 of 7 items passed, 161 s
    PASS  ir           2 of 2 items passed, 5032 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          14 of 14 items passed, 2886 s
    PASS  macros       23 of 23 items passed, 3239 s
    PASS  mutants      2 of 2 items passed, 3511 s
    PASS  parasitics   3 of 3 items passed, 351 s
    PASS  placement    3 of 3 items passed, 108 s
    PASS  power        4 of 4 items passed, 4886 s
    PASS  record       22 of 22 items passed, 0 s
    PASS  routing      6 of 6 items passed, 3234 s
    PASS  rtl          7 of 7 items passed, 3586 s
    PASS  sdc          21 of 21 items passed, 3137 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  slack        39 of 39 items passed, 356 s
    PASS  structure    7 of 7 items passed, 54 s
    SIGNOFF PASS tsd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off command's lines on the ECO:

::

    N/A   faults       no [[fault]] is listed for this run
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  antenna      1 of 1 items passed, 112 s
    PASS  bench        16 of 16 items passed, 7952 s
    PASS  clocks       16 of 16 items passed, 428 s
    PASS  constrained  19 of 19 items passed, 429 s
    PASS  corners      12 of 12 items passed, 179 s
    PASS  coverage     3 of 3 items passed, 4381 s
    PASS  crossings    6 of 6 items passed, 175 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  drc          3 of 3 items passed, 4842 s
    PASS  electrical   19 of 19 items passed, 165 s
    PASS  equiv        6 of 6 items passed, 227 s
    PASS  exceptions   3 of 3 items passed, 428 s
    PASS  frozen       9 of 9 items passed, 364 s
    PASS  gatesim      24 of 24 items passed, 8362 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  grid         7 of 7 items passed, 122 s
    PASS  ir           2 of 2 items passed, 4889 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          14 of 14 items passed, 4814 s
    PASS  macros       23 of 23 items passed, 530 s
    PASS  mutants      2 of 2 items passed, 5102 s
    PASS  parasitics   3 of 3 items passed, 163 s
    PASS  placement    3 of 3 items passed, 64 s
    PASS  power        4 of 4 items passed, 4599 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  record       22 of 22 items passed, 0 s
    PASS  routing      6 of 6 items passed, 4371 s
    PASS  rtl          7 of 7 items passed, 5284 s
    PASS  sdc          21 of 21 items passed, 430 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  slack        39 of 39 items passed, 180 s
    PASS  structure    7 of 7 items passed, 60 s
    SIGNOFF PASS tsd_eco: 32 passed; not applicable: levels, faults

Each lock check compared the project with the locked copies of the
limits, the testbench and the reference model, and passed. Each record
check found every recorded figure within 2% of runs/signoff.csv, which
holds the base's figures of run r23 and the ECO's of run r25r. The
hand-off views that the run built from the ECO's layout are byte for
byte the committed ones under views/, and the run wrote no figures, so
views/ and runs/signoff.csv stay as they are at commit 8ab53a2.

On the base, the rtl check rests 78 of its 42,416 compare points
on random runs, the mutation check caught 30 of 30 mutants and
20 of 20 control mutants, coverage reached 99.66% of lines
and 99.17% of branches, and the gate-level check passed 24 of
24 runs on the synthesized and final netlists, each from three random
starts and from all ones. On the ECO, with the patched RTL, testbench and
model, the rtl check rests 78 of its 42,428 compare points on
random runs, the mutation check caught 30 of 30 mutants and
20 of 20 control mutants, coverage reached 99.66% of lines
and 99.17% of branches, and the gate-level check passed 24 of
24 runs on the patched synthesis and on the ECO's final netlist.

Own checks
==========

The final proof of the base (``make equivalence-final``) printed:

::

    FIGURE: 69,903 compare points, 13,472 registers paired, 3,352 macro pins, 3.6 s on 4 threads
    final_equivalence: PASS

The own checks' result lines, on the ECO's layout:

::

    scan_chains: PASS, 16 chains of 290 to 843 flip-flops
    scan_shift: PASS, 16 chains shift exactly their length
    reset: PASS
    FIGURE bist_cycles=10250 bist_fail=0
    bist: PASS
    FIGURE utilization_pct=51.55
    utilization: PASS, 51.55% is within 52%
    FIGURE core_clk_insertion_ps=1190.8 core_clk_skew_ps=236.3
    FIGURE vbus_clk_insertion_ps=609.5 vbus_clk_skew_ps=14.0
    clock_tree: PASS, every register clock pin has a propagated arrival
    FIGURE tm2_wide_space_um=6.000
    tm2_spacing: PASS, no wide TopMetal2 line within 5.0 um of another over 50.0 um
    FIGURE ir_clock_vdd_mv=3.51 ir_clock_vdd_pct=0.293 at clkbuf_6_4_0_core_clock_root20069
    FIGURE ir_clock_vss_mv=3.08 ir_clock_vss_pct=0.257 at clkbuf_leaf_414_core_clock_root20069
    ir_clock: PASS, every clock-tree cell within 1.2% (14.4 mV) on both rails
    bound: 20 ps between the model's and the flat slack of every port
    boundary_model: PASS
    wrapper: 2825.28 x 1903.86 um, block at (20.16, 20.16), 552 signal ports, 12 supply taps
    FIGURE signal_pins=552 reached=552 unrouted=0 obstructed=0 off_pin=0
    FIGURE supply_taps=12 taps_joined=12 drc_markers=0 wiring_faults=0
    FIGURE route_seconds=0.2
    abstract_access: PASS, 552 of 552 signal pins and 12 of 12 supply taps reached from outside the block
    beat_queue: PASS, 5771 points equal from reset on
    FIGURE: 4,319 compare points, 3,352 macro pins, 13.5 s on 8 threads
    eco_rtl_equivalence: PASS
    FIGURE: 43,103 compare points, 3,352 macro pins, 111.7 s on 8 threads
    eco_final_equivalence: PASS
    placed instances: 241003 in the base layout, 0 not at the same place in the ECO layout
    routing cells (metal and via layers only): 151 placements only in the base layout, 325 only in the ECO layout
    changed  Metal2.drawing        10/0   metal    219 polygons     196.144 um2     0 texts  (711.74, 551.74) to (1421.87, 1485.27)
    changed  Via1.drawing          19/0   metal     72 polygons       2.480 um2     0 texts  (901.35, 734.07) to (1208.26, 1484.80)
    changed  Via2.drawing          29/0   metal    261 polygons       9.369 um2     0 texts  (711.75, 551.78) to (1421.86, 1484.80)
    changed  Metal3.drawing        30/0   metal    128 polygons     757.200 um2     0 texts  (711.70, 533.29) to (1421.90, 1484.81)
    changed  Via3.drawing          49/0   metal     83 polygons       2.996 um2     0 texts  (739.11, 533.31) to (1387.78, 1484.80)
    changed  Metal4.drawing        50/0   metal     71 polygons     685.732 um2     0 texts  (739.10, 533.25) to (1387.79, 1484.85)
    changed  Via4.drawing          66/0   metal     60 polygons       2.166 um2     0 texts  (795.26, 542.97) to (1387.78, 1483.54)
    changed  Metal5.drawing        67/0   metal     30 polygons     452.360 um2     0 texts  (795.22, 542.96) to (1387.83, 1483.54)
    unchanged: 11 base layers, 18 metal and via layers
    base_layers: PASS, 11 base layers equal
    own checks: 12 passed, 0 failed

Timing
======

The worst paths of the func mode, from scripts/timing_excerpt.py on each
run's timing reports, are listed below. On the base:

::

    Mode       Corner          Check Group        Slack   Startpoint                                Endpoint
    func       fast_1p32V_m40C hold  core_clk     +0.066  u_mbist_a.element[0]$_DFFE_PP0P_          u_ctx0.u_macro
    func       fast_1p32V_m40C hold  vbus_clk     +0.078  vbus_in[45]                               u_vbus_pipe.stage_north[45]$_DFF_PP0_
    func       slow_1p08V_125C setup core_clk     +0.716  u_section_assembler.s0_count[2]$_DFF_PP0_ u_section_assembler.page_complete[14]$_DFFE_PP0P_
    func       slow_1p08V_125C setup vbus_clk     +2.184  u_vbus_pipe.stage_north[128]$_DFF_PP0_    scan_out[15]

On the ECO:

::

    Mode       Corner          Check Group        Slack   Startpoint                                Endpoint
    func       fast_1p32V_m40C hold  core_clk     +0.065  u_mbist_a.element[0]$_DFFE_PP0P_          u_ctx0.u_macro
    func       fast_1p32V_m40C hold  vbus_clk     +0.078  vbus_in[45]                               u_vbus_pipe.stage_north[45]$_DFF_PP0_
    func       slow_1p08V_125C setup core_clk     +0.717  u_section_assembler.s0_count[2]$_DFF_PP0_ u_section_assembler.page_complete[14]$_DFFE_PP0P_
    func       slow_1p08V_125C setup vbus_clk     +2.184  u_vbus_pipe.stage_north[128]$_DFF_PP0_    scan_out[15]

The worst clock gating checks, from each run's own timing tables (``make
gating-slack``), are listed below.

::

    base: func       fast_1p32V_m40C  hold   232 gates  worst +0.285 ns  u_ring_writer.u_axi_write_master.g_length[2].u_burst_length_gate.u_cell from u_ring_writer.u_axi_write_master.length_tail[0]$_DFF_PP0_/Q
    base: func       slow_1p08V_125C  setup  232 gates  worst +0.791 ns  u_section_assembler.u_page_complete_gate.u_cell from u_section_assembler.e_valid[4]$_DFF_PP0_/Q
    eco:  func       fast_1p32V_m40C  hold   232 gates  worst +0.285 ns  u_ring_writer.u_axi_write_master.g_length[2].u_burst_length_gate.u_cell from u_ring_writer.u_axi_write_master.length_tail[0]$_DFF_PP0_/Q
    eco:  func       slow_1p08V_125C  setup  232 gates  worst +0.791 ns  u_section_assembler.u_page_complete_gate.u_cell from u_section_assembler.e_valid[4]$_DFF_PP0_/Q

The ECO
=======

The frozen check of the ECO's sign-off compared the ECO's final DEF
with the base's and passed 9 of 9 items: 0 cells added, 0 removed, 0
resized and 0 moved, 59 nets routed again, and the pins, their order,
the outline, the ports and the layers TopVia1, TopMetal1, TopVia2 and
TopMetal2 as in the base. The goals of signoff/tsd_eco.toml passed 9 of
9, the four cell counts at 0 among them. The own check of the base
layers (lines above) found the 11 layers below Metal1 equal in the two
GDS, and lists the masks that change with their changed shapes (XOR
polygons): Metal2 to Metal5 and Via1 to Via4 only. Metal1 and every
layer above Metal5 are unchanged.

The floorplan check (flow/check_floorplan.py, the command of ``make
check-floorplan``) ran on the placed DEF of this run's build while the
sign-off ran, and passed: 158 whole groups, 3,318 spare cells and
44,435 um2, and the farthest of the 52,510 logic cells 189.3 um from a
whole group (output6738, group 094), within the rule of 200 um.

``make spare-usage`` on the ECO's final DEF counts 28 of the 3,318
spare cells in use, in 9 of the 158 groups, 4 of the 316 spare
flip-flops among them. 3,290 spare cells are left, 312 of them
flip-flops. The scan chains hold the 12,924 flip-flops of release 1.2 in
the same 16 chains. The 316 spare flip-flops, the four in use among
them, are in no chain, so 316 flip-flops are out of scan against none in
release 1.2; the four registers that the change adds are not scanned.

Release 1.3 against release 1.2
===============================

The figures of this run are compared with the release run of release
1.2 (r21) in the table below, each with the reason for its change.

============================== ================ ================ ================ ============================
Figure                         r21 (1.2)        r26 base         r26 ECO          Reason for the change
============================== ================ ================ ================ ============================
Power, power-virus window      56.92 mW         59.65 mW         59.66 mW         clock pins of the 316 spare
                                                                                  flip-flops
IR drop, VDD and VSS           0.271%, 0.257%   0.289%, 0.257%   0.293%, 0.257%   higher power
Setup, core_clk (slow)         +0.726 ns        +0.716 ns        +0.717 ns        placement around the spares
Setup, vbus_clk (slow)         +2.281 ns        +2.184 ns        +2.184 ns        new placement
Hold (fast)                    +0.076 ns        +0.066 ns        +0.065 ns        new tree and hold repair
Port register skew (slow)      99 ps            89 ps            89 ps            new tree
Synthesized cells              41,206           41,206           41,000           ECO: synthesis of the
                                                                                  patched RTL
Registers                      12,924           12,924           12,928           four new registers
Placed instances               58,447           62,426           62,426           3,318 spare cells; no cell
                                                                                  added by the ECO
Utilization                    50.61%           51.55%           51.55%           spare cells
Wire length                    4.524 m          4.585 m          4.593 m          spares; ECO: rerouted nets
core_clk skew and insertion    240.7, 1,221.9   not run          236.3, 1,190.8   new tree (ps, typical)
vbus_clk skew and insertion    24.8, 578.4      not run          14.0, 609.5      new tree (ps, typical)
DRC, LVS, antennas             0, clean, 0      0, clean, 0      0, clean, 0
Coverage, lines and branches   99.7%, 99.2%     99.66%, 99.17%   99.66%, 99.17%   ECO: patched RTL and bench
Mutants, all and control       30/30, 20/20     30/30, 20/20     30/30, 20/20
rtl check, random points       78 of 42,416     78 of 42,416     78 of 42,428
Boundary model, largest        1.2 ps           not run          5.3 ps
difference
Own checks                     11 of 11         not run          12 of 12         ECO proof, base layers added
Spare cells in use             none             0 of 3,318       28 of 3,318      the ECO
============================== ================ ================ ================ ============================

Misses
======

No target is missed. The kit's extra DRC rules, which the sign-off
configuration leaves out at this size, and the mean power over the whole
workload run were not run on the release 1.3 layouts. The weaknesses
that stay open are listed in the README: the ECO's equivalence proof
runs in two steps because the direct proof does not finish, its
bad-input test ends on an undecided proof that names the gate, the
tie-high spare counts as an added cell once used, CI takes longer than
the 20 minutes aimed at, and the rtl check rests the points above on
random runs.
