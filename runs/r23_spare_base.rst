.. ==============================================================================
.. r23_spare_base.rst : the release 1.2 RTL laid out with spare cells
.. ==============================================================================

==========================================
Run 23: base layout of release 1.3
==========================================

The base of release 1.3 is the release 1.2 RTL laid out with the spare
cell groups of the specification, section 10.6. flow/spares.tcl places
158 groups of 21 cells on the staggered lattice of 140 um after the power
grid, fixed, before global placement. Nothing else in the flow changed,
apart from the scan swap, which leaves the spare flip-flops plain. The
flow took 3.6 minutes from synthesis to GDS at 8 threads.

Run r23 is the whole sign-off of that layout at commit 7986496, with the
limits and the power goal of release 1.2, beside the locked copies:

::

    signoff run signoff/tsd.toml --record -j 8

It ended in SIGNOFF PASS (29 passed; frozen, rebuilt, levels, faults and
record not applicable) with the lock line ``PASS  lock  3 of 3 items
passed``, in 132 minutes, beside the ECO's partial runs and a CI trial.
The base no longer compares views, since the hand-off views come from the
ECO's layout. Its figures were written to runs/signoff.csv.

A later commit (8a75ae5) joins the spares' supply pins to the grid as
they are placed, which the CI trial's placement check asked for. The
flow then gives the same final DEF and netlist byte for byte, and a GDS
that differs only in its time stamps, so this run stands for it.

1. Spare figures
================

The floorplan check on the placed DEF counts 158 complete groups, 3,318
cells and 44,435 um2. The farthest of the 52,510 logic cells from a whole
group is output6738, 189.3 um from group 094, within the rule of 200 um
(the plan's 192.2 um was measured on the cell positions of run r21).
With one group taken out (group 037, in the channel of band B), 871
cells have no whole group within 200 um, and the check fails on them.

2. Against release 1.2
======================

The figures of this run are compared with the release run of release
1.2 (r21) in the table below.

================================== ================ ================ ==============================
Figure                             r21 (1.2)        r23 (base 1.3)   Reason for the change
================================== ================ ================ ==============================
Placed instances                   58,447           62,426           3,318 spares, 661 more
                                                                     repair and tree cells
Utilization (own check)            50.61%           51.55%           spare cells, 0.87 points
Synthesized cells                  41,206           41,206           the same RTL
Setup, core_clk (slow)             +0.726 ns        +0.716 ns        new placement
Hold (fast)                        +0.076 ns        +0.066 ns        new placement and hold repair
Power, power-virus window          56.92 mW         59.65 mW         clock pins of 316 spare
                                                                     flip-flops and their tree
IR drop, VDD and VSS               0.271%, 0.257%   0.289%, 0.257%   higher power
Port register skew                 99 ps            89 ps            new tree
Wire length                        4.524 m          4.585 m          spares' clock and tie nets
Clock tree cells                   2,410            2,402            new tree
Hold buffers                       1,767            1,775            new placement
Repair buffers                     10,333           11,036           new placement
================================== ================ ================ ==============================

The power rose by 2.73 mW. Of it, 2.00 mW is sequential power (23.95
against 21.95 mW), most of it the clock pins of the 316 spare
flip-flops, and 0.58 mW the clock network (11.52 against 10.94 mW).
The macros draw 17.74 mW in both. The goal of 72.0 mW holds with 12.35
mW to spare.

The worst clock gating checks at the enables of the 232 clock gates,
from this run's own timing tables (``make gating-slack``), are +0.791 ns
of setup at the slow corner (u_section_assembler.u_page_complete_gate)
and +0.285 ns of hold at the fast corner (a burst length gate of the
AXI write master).

3. Other checks
===============

Coverage is 99.66% of lines and 99.17% of branches, and the mutation
check caught 30 of 30 mutants and 20 of 20 control mutants. The rtl
check rests 1 of its 42,314 compare points on random cycles
(u_section_assembler.path_ready), against 78 in run r21. The layout has
no router, DRC or antenna violation and is LVS clean.

4. Not run
==========

The own checks were not run on this layout. They judge the hand-off
layout, which is the ECO's (record of run 24). The kit's extra DRC rules
were not run, as in every whole run of this block.
