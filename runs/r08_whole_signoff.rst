.. ==============================================================================
.. r08_whole_signoff.rst : whole sign-off of the frozen RTL and outline
.. ==============================================================================

=====================================================
Run 8: whole sign-off of the frozen RTL and outline
=====================================================

The layout was built by ``make finish`` at commit 145b220: the header
queue of run 7, repair margins of 35%, and the frozen outline. The whole
sign-off ran as ``make signoff SIGNOFF_ARGS='--record -j 10'`` (16
minutes), which wrote runs/signoff.csv, and the project's own checks
followed. The command's verdict:

::

    PASS  slack        39 of 39 items passed, 200 s
    PASS  electrical   19 of 19 items passed, 196 s
    PASS  gatesim      22 of 22 items passed, 407 s
    PASS  ir           2 of 2 items passed, 691 s
    PASS  mutants      2 of 2 items passed, 810 s
    PASS  lvs          14 of 14 items passed, 935 s
    PASS  drc          3 of 3 items passed, 941 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tsd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other 21 checks passed as well; frozen, rebuilt, levels and faults
have nothing to judge in this configuration (no frozen database, no
committed view, no hardened block and no project fault). The own checks:

::

    scan_shift: PASS, 16 chains shift exactly their length
    reset: PASS
    bist: PASS                                        bist_cycles=10250
    utilization: PASS, 51.46% is within 52%
    clock_tree: PASS    core_clk insertion 1097.7 ps, skew 210.6 ps
                        vbus_clk insertion  610.0 ps, skew  14.4 ps
    tm2_spacing: PASS, no wide TopMetal2 line within 5.0 um of another over 50.0 um
    ir_clock: PASS, every clock-tree cell within 1.2% (14.4 mV) on both rails
    own checks: 7 passed, 0 failed

While the run went on, two commits changed only the bench's start values
and the RTL assertions' disable condition (554b5ec, a5f9b25). They leave
the synthesized netlist and the DEF bit for bit the same, and run r09 is
the whole sign-off on them.

Congestion
==========

The congestion map below is the heat map of this layout's global route,
drawn by ``make congestion`` from the global-route stage's DEF. It peaks
in the band between the macro rows. The global route left 24 gcell edges
over the derated capacity and none over the real tracks. Runs r09 and r11
sign off the same layout.

.. image:: ../doc/congestion.png
   :width: 600
