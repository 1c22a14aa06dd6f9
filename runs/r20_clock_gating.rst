.. ==============================================================================
.. r20_clock_gating.rst : clock gating of the load-enabled banks, to layout
.. ==============================================================================

===========================================================
Run 20: clock gating of the load-enabled banks, to layout
===========================================================

Run 20 takes the clock gating that the power analysis of run 19 supports
from the RTL to a signed-off layout. Every load-enabled register bank of
four or more flip-flops got a clock gate of its own (specification,
section 9.2), the clock gates were moved to their registers after
global placement, and the fanout limit was derived (specification,
section 12.5). The prediction of 71.8 mW at the power-virus window and
the goal of at most 72.0 mW were committed before the RTL (commit
59560fa).

1. RTL
======

The gates were added unit by unit in ten commits, each naming the power
report as its reason. The next-state function of every register is that
of its load-enabled form, and the test enable of each gate is scan_en.
All twelve bench runs pass on the gated RTL, with the same figures as
on release 1.1. The gated flip-flops and gates are counted in the table
below (synthesized netlist).

================================= =============== ===============
Figure                            Release 1.1     Release 1.2
================================= =============== ===============
Registers                         12,924          12,924
Clock gates                       86              232
Flip-flops behind a gate          5,192           10,122
Load-enabled flip-flops on the    5,122           255
free clock ($_DFFE_ by name)
================================= =============== ===============

The load-enabled flip-flops that stay on the free clock are the banks of
one to three flip-flops and the few that the specification lists with a
reason. Some gated tables keep a multiplexer for the entry that is
written, where one gate serves the whole table.

2. Layouts
==========

Each layout was judged by the sign-off command on slack, electrical,
routing and clocks, and by its power check, before the whole sign-off.
The layouts are compared in the table below.

==================================== ============ ============ ============
Figure                               r20a         r20b         r20c
==================================== ============ ============ ============
Gate positions                       placer       median of    median of
                                                  registers    registers
Tree buffers created by the builder  2,828        2,337        2,356
Clock wire in the builder's estimate 392 mm       374 mm       382 mm
Setup, core_clk (slow)               +0.654 ns    +0.763 ns    +0.726 ns
Hold (fast)                          +0.064 ns    +0.071 ns    +0.076 ns
Signal wire                          4.553 m      4.528 m      4.524 m
Power at the window                  56.42 mW     56.55 mW     56.92 mW
==================================== ============ ============ ============

r20a is the gated RTL with the placer's gate positions. The placer put a
gate on average 196 um from the centroid of its registers, and some far
from small banks (u_pid_lookup.u_carry_index_gate 493 um from its 8
registers). flow/gate_positions.tcl moves each gate to the median of its
registers after global placement (r20b, commit 14e13e3), and detailed
placement legalizes it. The tree needs 491 fewer buffers and setup gains
0.11 ns. The power rose by 0.13 mW, within the spread of one layout to
the next, so the gate positions were kept for the tree and the timing.
r20c is the layout of the release RTL (section 3).

3. Whole sign-off r20 and its two failures
==========================================

The whole sign-off of the r20b layout (``make signoff
SIGNOFF_ARGS='--record -j 10'`` at commit 377a948) passed 29 checks and
failed two items:

* The rtl check could not read the RTL. The ring writer, its record
  queues and the AXI master wrote each entry of a table from its own
  gated always_ff block into one unpacked array. The sign-off's RTL
  reading infers such an array as one memory with a write port on each
  gate's clock, which no cell maps, and its second reader does not take
  SystemVerilog. Commit f77bd27 keeps each entry's registers inside its
  generate block and joins them into the array by continuous
  assignments, as the section assembler's open-section table already
  did. The registers and their next-state functions are the same, the
  twelve bench runs pass, and the rtl check passes on the new RTL
  (r20c).
* Own check 10 (``make check-beat-queue``) failed with ``FAIL:
  u_beat_queue_watch.last_held not proved equal`` on the gated beat
  queue. The gate's latch model left an undefined input in its high
  phase, which the proof's conversion of gates into enables read as a
  free clock input, so a gated write could be skipped while the ungated
  fill count counted it. The proof now drops that input first, so each
  gate's enable is exactly its load enable or scan_en, and it proves an
  order invariant of the queue on each design alone before the equality
  (commit 41cc5f1). The check passes (5,771 points equal from reset on)
  and its bad copy still fails at last_seen.

4. Power
========

The power at the window, by group, is given in the table below (typical
corner, mW) for release 1.1 (run r17) and the release 1.2 layout
(run r20c).

================== ============ ============ ========
Group              Release 1.1  Release 1.2  Change
================== ============ ============ ========
Sequential         42.09        21.95        -20.14
Clock network      17.42        10.94        -6.48
Combinational      7.88         6.29         -1.59
Macros             17.73        17.74        +0.01
Total              85.12        56.92        -28.20
================== ============ ============ ========

The mean power over the whole workload run, measured as for the release
1.0 IR report (``make power-whole-run``: the power check alone, with the
window taken out of a copy of the configuration), is 46.80 mW on
the release 1.2 layout (run r20w) and 76.46 mW on the release 1.1
layout (run r17w, the same check on the r17 layout).

The prediction of run 19 (71.8 mW) put the power 14.9 mW too high. The
4,352 flip-flops that r20b gates and release 1.1 clocked freely, matched
by register name, drew 4.82 uW each at the window in release 1.1 and
0.71 uW in r20b (scripts/gated_flop_power.py on the instance power of
runs r17 and r20b). Gating saved about
4.1 uW a flip-flop, where the prediction took 2.53 uW times (1 - d)
from one Liberty entry. The free trunk of the core clock tree also
shrank from 1,225 buffers (16.14 mW) to 540 (8.65 mW) in r20c
(``make clock-power``), because the leaves of the gated banks now hang
below their gates, while the prediction held the upper tree as it was.
The gates draw 0.49 mW and the 1,817 buffers below them 0.73 mW.

5. Clock tree
=============

The trees are compared with release 1.1 in the table below, from the
project's own clock-tree check at the typical corner with extracted
parasitics.

========= =========== ================= ================= ============ ============
Clock     Release     Insertion (ps)    Skew (ps)         Tree cells   Gates
========= =========== ================= ================= ============ ============
core_clk  1.1 (r17)   1,068.4           203.2             2,179        86
core_clk  1.2 (r20c)  1,221.9           240.7             2,410        232
vbus_clk  1.1 (r17)   604.3             22.8              (in above)   none
vbus_clk  1.2 (r20c)  578.4             24.8              (in above)   none
========= =========== ================= ================= ============ ============

The tree builder balances the gated branches against the free ones
within its 200 ps bound on its own estimate. A gate and the tree below it
add levels to a branch, and the builder delays the free branches to
match, so the core clock's insertion grew by 154 ps and its skew after
extraction by 38 ps. The gates sit at the median of their registers, so
the free trunk ends at one gate for each bank rather than at its
registers, and the gated nets are short. The tree cells include the
vbus_clk tree, whose builder made 53 buffers in r20c.

6. Fanout limit and repair buffers
==================================

The fanout limit stays at 8, the cell library's own limit (specification,
section 12.5, ``make fanout-probe``). The repair buffers fell with the
gating, because an enable that fed the hold multiplexers of up to 276
flip-flops now feeds one gate. The counts are given in the table below
(``make cell-breakdown``).

=================================== ============ ============
Figure                              Release 1.1  Release 1.2
=================================== ============ ============
Synthesized cells                   48,626       41,206
Placed instances, without fill      65,398       58,447
Repair buffers                      11,400       10,333
Of them needed by the fanout limit  6,289        5,675
Buffers of placement repair         9,510        8,382
Fanout repair                       1,227        1,288
Slew and load repair                589          626
Timing repair                       509          330
Hold buffers                        1,454        1,767
Clock-tree cells                    2,179        2,410
=================================== ============ ============

Synthesis no longer builds the hold multiplexers, and 7,420 fewer cells
leave fewer nets to repair, but the 232 gates and their trees add cells,
and the hold buffers rose by 313 with the wider spread of the clock
arrivals.

7. Mutants
==========

The mutation check of run r20 caught 30 of 30 mutants and 19 of 20
control mutants. Control mutant 94 survived: '!a_short' stuck at 1 in
the enable of u_section_assembler.u_start_position_gate. The mutated
gate also opens when a section's length field shows it too short, and
start_position then loads the pointer target where the RTL holds it. In
that cycle a_short sets starts_stopped, which holds every start off
until the next packet, and a packet start clears start_valid. Every
later cycle that sets start_valid also loads start_position, with the
same value in both designs, so the changed value is never read, and no
bench case can catch the mutant. In run r20 the check could not try the
survivor for equivalence, since the ring writer's tables were read as
memories. On the RTL of commit f77bd27 the release run r21 proved it
equivalent to the RTL, and caught 20 of 20 control mutants. A proof of
the project's own in the manner of own check 10, with the same latch
repair (``make check-start-position``), also shows the mutant equal at
the section assembler's ports (5,767 points in 38 s), and
``make test-start-position`` sees it fail on a copy that loads
start_position in the middle of a section. It is not among the own
checks, since the sign-off's own proof covers the mutant.

8. Kit's extra DRC rules
========================

The kit's extra DRC rules (signoff/tsd_extra_rules.toml, ``--only drc``
with its own report folder) were started on a copy of the r20c layout,
whose DEF equals the release layout's byte for byte, in one process
(run r20x). The check ran 862 KLayout rules in 8,377 s and passed with
no marker. The macros are black boxes to it, and density was not
checked, as its notes say.
