.. ==============================================================================
.. r07_repair_margins.rst : repair margins and the section header queue
.. ==============================================================================

==============================================
Run 7: repair margins and section header queue
==============================================

Run r06 left three open items: three slow-corner pins 18 ps over the
slew limit, section_cycles of 16.01 at K = 4 against the goal's 16, and
the record of figures. Run 7 took the first two.

Repair margins (r07a, r07b)
===========================

Both layouts were built from commit 6df4f51 with only the margins
changed on the make command line, and judged by the sign-off command's
slack and electrical checks alone.

========================== ============ ============ ============
Figure                     r06          r07a         r07b
========================== ============ ============ ============
SLEW_MARGIN, CAP_MARGIN    20, 20       35, 20       35, 35
Slew over the limit        3 pins       0            0
Capacitance over the limit 0            1 pin        0
Setup, slow corner         +0.759 ns    +0.699 ns    +0.788 ns
Hold, fast corner          +0.029 ns    +0.002 ns    +0.030 ns
Router markers             0            0            0
========================== ============ ============ ============

In r07a one register output, u_sec1.q[6], read 313.7 fF against 300.
With 35% on both limits nothing was over, and the route ECO found no
marker to reroute. flow/config.mk now holds 35% for both (commit
aacc0d4).

Section header queue
====================

The workload run's section rate phase was traced in a scratch copy of
the RTL with a print of every cycle in which a comparator was free and
no header was offered. After the first 40 sections the comparators ran
empty for 3 cycles every 19 sections, each time with every page holding
a complete section:

::

    head=0 order_any=1 flight=5 complete=32 used=32 path_ready=0

A header is read from banks 0 and 1 only in a cycle with no page write
to either, and a packet of short sections writes them for most of its
47 cycles, while one header was held ahead of the comparators. With four
headers queued behind the one offered (commit fc2eb01), the trace shows
no such gap after the first 40 sections, and the bench figures are:

::

    FIGURE packet_cycles 47.0
    FIGURE section_cycles 15.96
    FIGURE filter_comparators 4

section_cycles times K is 63.84 against the goal of 64. The queue adds
about 740 cells (synthesized cells 47,857 before, 48,598 after).

Frozen outline
==============

With the header queue, 52% utilization and the 3:2 aspect give a core
of 2764.80 x 1840.86 um (487 rows of 5760 sites) and a die of
2784.96 x 1863.54 um, 5,189,884 um2. flow/config.mk holds this outline
(FLOORPLAN_DIE_AREA, FLOORPLAN_CORE_AREA) from commit 218656c on, and
floorplan.tcl reports the computed outline beside it. The supply taps
moved with the north edge, and the sign-off configuration's sources
with them.
