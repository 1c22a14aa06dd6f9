.. ==============================================================================
.. r03_layout_items.rst : slew margin, test port buffers and constant ports
.. ==============================================================================

==========================================================
Run 3: slew margin, test port buffers and constant ports
==========================================================

Run 3 clears the three layout items that the sign-off of r02c left open.
The layout was rebuilt from the floorplan (``make finish``), because the
repair margins live in the flow settings, and sign-off was run on the
groups that the items touch:

::

    signoff run signoff/tsd.toml --only slack,electrical,structure,clocks --out build/signoff/tsd_fix -j 8

Two layouts were made. r03a, with a slew margin of 20%, is the layout
now in the build. r03b, with 35%, was not taken further (see below).
The own checks (``make own-checks SIGNOFF_OUT=build/signoff/tsd_fix``)
ran on r03a.

Slew at the slow corner
=======================

In r02c one sg13g2_a22oi_1 (``_061652_``) in band B drove two gates in
band A (``_061654_``, ``_061808_``), 440 um away in a straight line and
about 1.2 mm as routed. Sign-off read 2.544 ns at their inputs against
the cells' limit of 2.507 ns. The flow's repair works on its own
estimate, which reads such nets slower at sign-off, and it stopped at the
limit itself. In r03a the same net read 1.784 ns in the flow at global
route and 2.365 ns at sign-off, a third more.

Repair now keeps 20% of each slew and capacitance limit in hand
(``SLEW_MARGIN`` and ``CAP_MARGIN`` in the flow settings). At placement
it found 167 slew and 189 capacitance misses, against 6 and 136 without a
margin, and inserted 1,338 buffers (1,415 in r02c). Note that the net above is still
unbuffered in r03a, because 1.784 ns lies under the new aim of 2.006 ns.
It passes at sign-off on its changed route alone.

r03b used a margin of 35%. The net then got its own buffer
(``load_slew23863``), but detailed routing ended with one spacing marker
on TopMetal1 over ``u_ctx1.u_macro`` (937.08, 811.84 um), so r03b was not
signed off and the margin stays at 20%.

Test port buffers
=================

The chains are stitched after the first global placement, once the
ports have been buffered, so each scan_in drove its first scan flip-flop
and each scan_out was driven by its last one. test_mode is under case
analysis in both modes, and port buffering leaves such inputs out, so it
drove three muxes directly. ``flow/test_ports.tcl`` now runs right after
stitching. It puts an sg13g2_buf_4 at the pin of every scan and test
port that meets logic (``insert_buffer`` with ``-buffer_name`` and
``-net_name``) and marks it dont_touch, since later repairs remove
buffers placed by hand. In r03a it buffered 33 ports (scan_in and
scan_out 0 to 15, and test_mode). scan_en already had its port buffer.

Constant outputs and the unread input
=====================================

The interface specification, section 2, fixes axi_awid at 0, axi_awsize
at 3 and axi_awburst at 1, and limits axi_awlen to 0 to 15, so its upper
four bits are 0. axi_bid is ignored. These 13 outputs and 4 inputs are
now listed under ``[[allow]]`` in the sign-off configuration, each with
its reason.

Figures
=======

The figures before and after are compared in the table below. Those of
r02c come from its whole sign-off, and those of r03a from the run above
and the own checks.

============================== ================ ================
Figure                         r02c             r03a
============================== ================ ================
Worst slew, slow corner        2.544 ns, 3 over 2.365 ns, 0 over
Ports without a buffer         20               0
Unlisted constant outputs      13               0
Unlisted unread inputs         4                0
Setup WNS, slow corner         +0.780 ns        +0.685 ns
Hold WNS, fast corner          +0.029 ns        +0.007 ns
Clock skew                     263 ps           223 ps
Port skew (core_clk, slow)     69 ps            97 ps
Clock slew, typical corner     64 ps            99 ps
Standard cells                 63,424           63,543
Utilization                    51.35%           51.43%
Gcell edges over derating      12               11
Router markers                 0                0
============================== ================ ================

The worst hold path of r03a is ``u_section_assembler.wy_data[2]`` to
``u_sec3.u_macro/A_DIN[2]`` at the fast corner, 7 ps, which is little
for a path into an SRAM.

The verdict lines of the run are:

::

    FAIL  structure    7 of 9 items passed, 22 s
            fail pending/constant_output: nothing fails under the pending row tsd:structure:constant_output: remove the row
            fail pending/unread_input: nothing fails under the pending row tsd:structure:unread_input: remove the row
    FAIL  electrical   19 of 21 items passed, 127 s
            pass slew/func/slow_1p08V_125C: 0 pins over; worst _061808_/A2 2.365 ns (at most 2.507)
            pass port_buffers: 0 ports meet logic with no buffer or pad between
            fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row tsd:electrical:slew/*/slow_1p08V_125C: remove the row
            fail pending/port_buffers: nothing fails under the pending row tsd:electrical:port_buffers: remove the row
    PASS  slack        39 of 39 items passed, 128 s
    PASS  clocks       16 of 16 items passed, 312 s

The four rows were then removed from the open items, and electrical and
structure were run once more on r03a with the shortened list
(``--only electrical,structure --out build/signoff/tsd_fix_rows``):

::

    PASS  structure    7 of 7 items passed, 23 s
    PASS  electrical   19 of 19 items passed, 129 s

The own checks on r03a gave:

::

    scan_shift: PASS, 16 chains shift exactly their length
    reset: PASS
    bist: PASS
    utilization: PASS, 51.43% is within 52%
    clock_tree: PASS, every register clock pin has a propagated arrival
    tm2_spacing: PASS, no wide TopMetal2 line within 5.0 um of another over 50.0 um
    FAIL: cannot read build/signoff/tsd_fix/ir/VDD.voltage.csv: No such file or directory
    own checks: 6 passed, 1 failed

The IR check at the clock-tree cells fails because the voltage reports
exist only once the workload run passes on the final netlist, which it
does not yet (as under bench in the open items).

Not done
========

Only slack, electrical, structure and clocks were run on r03a. Routing,
antennas, DRC, LVS, equivalence and the other groups were not run again
on this layout. The flow's estimate of long nets is still about a third
below sign-off's extraction on the net above, so a 20% margin does not
cover every such net. The hold slack into the SRAMs at the fast corner
has shrunk to 7 ps.
