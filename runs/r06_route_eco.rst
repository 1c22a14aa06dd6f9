.. ==============================================================================
.. r06_route_eco.rst : route ECO and the whole sign-off of the new grid
.. ==============================================================================

===============================================
Run 6: route ECO and whole sign-off of the grid
===============================================

Detailed routing of run r05 stopped at one spacing marker on TopMetal1
over u_ctx1's macro, which its last passes no longer moved. A new hook
after detailed routing, flow/route_eco.tcl, reads the router's marker
report, rips up the signal nets it names and routes them again from an
incremental global route, with the rest of the wiring kept:

::

    [INFO DRT-0199]   Number of violations = 1.
    Route ECO: 1 nets to reroute
    [INFO DRT-0199]   Number of violations = 0.

The whole sign-off then ran at commit e5fc220 (18 minutes, ``-j 10``).
It passed 25 checks and failed on the items below; the rows for mutants
and routing were stale and have been removed from the open items.

::

    PASS  slack        39 of 39 items passed, 302 s
    PASS  gatesim      22 of 22 items passed, 581 s
    PASS  ir           2 of 2 items passed, 814 s
    PASS  drc          3 of 3 items passed, 1058 s
    PASS  lvs          14 of 14 items passed, 1050 s
    FAIL  electrical   17 of 19 items passed, 296 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst _061794_/A2 2.525 ns (at most 2.507)
    OPEN  goals        1 of 2 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s

The figures against run r04 are in the table below.

========================= ============ ============
Figure                    r04          r06
========================= ============ ============
Setup, slow corner        +0.685 ns    +0.759 ns
Hold, fast corner         +0.007 ns    +0.029 ns
Static drop               4.40%        0.55%
Router and DRC markers    0 and 0      0 and 0
Slew over the limit       0 pins       3 pins
Mutants caught            25 of 30     26 of 30
Placed instances          63,543       63,832
========================= ============ ============

The mutant on port 6's transport error is now caught by the test that
run r04 led to. The slew readings are 18 ps over on a long net that the
flow reads faster than sign-off; the margin of 35% that run r03b tried
is the next step, now that the route ECO removes the TopMetal1 marker
that it left. The project's own checks were not run again on this
layout; their figures are from run r05.
