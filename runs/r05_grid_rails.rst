.. ==============================================================================
.. r05_grid_rails.rst : Metal5 straps moved between the rails
.. ==============================================================================

======================================
Run 5: Metal5 straps between the rails
======================================

Run r04 found the Metal5 straps lying over Metal1 rails of the other
net, which blocked the rails' via stacks to TopMetal1. flow/pdn.tcl now
places the Metal5 straps at a pitch of ten rows (37.8 um), offset by two
and a half rows, so every strap lies halfway between two rails and every
rail reaches TopMetal1 at each TopMetal1 strap of its net. The layout was
rebuilt from the floorplan (``make finish``, 3 minutes) and judged on
slack, power, drop and routing (``signoff run ... --only
power,ir,slack,routing``), and separately on gate-level simulation.

The figures before and after are in the table below.

========================= ================= =================
Figure                    r03a (run r04)    r05
========================= ================= =================
Drop, VDD                 52.8 mV (4.40%)   6.6 mV (0.55%)
Drop, VSS                 46.9 mV (3.91%)   6.0 mV (0.50%)
Drop at clock-tree cells  not judged        6.44 mV (0.54%)
Power                     72.67 mW          72.63 mW
Setup, slow corner        +0.685 ns         +0.759 ns
Hold, fast corner         +0.007 ns         +0.029 ns
Router markers            0                 1
========================= ================= =================

The drop at clock-tree cells is the project's own check on the
sign-off voltage report, against 1.2%. Its first run read no voltage for
the 84 clock gates, because the report escapes brackets in instance
names. The script now removes the escapes, and its bad-input test still
fails as it should.

Open
====

Detailed routing left one spacing marker on TopMetal1:

::

    FAIL  routing      5 of 6 items passed, 478 s
            fail rules/Metal_Spacing/TopMetal1: 1 ... _003355_ at 1236.080 908.460 um

It lies over u_ctx1's macro, where run r03b also left one TopMetal1
spacing marker. DRC, LVS, antennas and the rest of the sign-off were not
run on this layout.
