.. ==============================================================================
.. r04_whole_signoff.rst : whole sign-off with the passing testbench
.. ==============================================================================

==========================================
Run 4: whole sign-off with the testbench
==========================================

The whole sign-off ran on the layout of run r03a at commit a69220c, the
first commit whose testbench passes every run (``signoff run
signoff/tsd.toml -j 8``, 24 minutes). It passed 23 checks and ended
with SIGNOFF FAIL, on the items below.

::

    PASS  slack        39 of 39 items passed, 500 s
    PASS  drc          3 of 3 items passed, 1316 s
    PASS  lvs          14 of 14 items passed, 1330 s
    OPEN  gatesim      0 of 22 items passed, 751 s
    OPEN  ir           0 of 2 items passed, 1132 s
            fail drop/VDD: 4.3962 % (at most 1.6), 52.8 mV at u_packet_buffer.a_data[3]$_DFF_PP0_ (158.721, 1534.19)
            fail drop/VSS: 3.9093 % (at most 1.6), 46.9 mV at u_packet_buffer.a_data[6]$_DFF_PP0_ (171.262, 1553.93)
    OPEN  mutants      1 of 2 items passed, 1427 s
    OPEN  goals        1 of 2 items passed, 0 s

Gate-level runs
===============

Every gate-level run failed at cycle 0, from the random and all-ones
starts alike, on the synthesized and on the final netlist:

::

    BENCH FAIL [cycle 0] burst fields: id 0 size 3 burst 1 len 0 address 2dfe853b
    BENCH FAIL [cycle 0] write response without an outstanding burst
    BENCH FAIL [cycle 1] vbus_out a9e4...0f60 after edge 0 of the reset release

The testbench judged the AXI channels and the bus before the first reset
had acted, while the design still held its random start state. The AXI
checker, the AXI memory and the bus checker now start judging once their
reset has been seen (commit 05825b9). With that change every gate-level
run passes (22 of 22 items, on the layout of run r05).

Drop
====

The drop map at 1.0 times the workload's power (72.7 mW) was not smooth.
Along a line at x = 300 um the worst drop in 50 um bins jumped between
22 and 53 mV from one bin to the next, which pointed at single rows, not
at the straps. The Metal5 straps of the grid run east to west, parallel
to the Metal1 rails, at a pitch of 40.32 um that is not a multiple of the
3.78 um row. Where a 2 um strap of one net lay over a rail of the other,
it blocked every via stack from that rail to TopMetal1, and the rail was
fed only along its own Metal1. Run r05 moves the straps between the
rails.

Mutants and goals
=================

The draw over all modules caught 25 of 30 mutants (85% needed), and the
control draw 14 of 20 (70% needed, met). The survivors are listed in
signoff/pending. section_cycles read 16.01 at K = 4, so
section_sweep_cycles is 64.04 against 64.

Coverage reached 99.5% of lines and 98.9% of branches, and power passed
(72.67 mW), so their pending rows were removed.
