.. ==============================================================================
.. r17_continuity_eco.rst : continuity ECO and review findings of release 1.0
.. ==============================================================================

====================================================
Run 17: continuity ECO and the release 1.0 findings
====================================================

Run 17 takes release 1.0 through its first functional ECO. The continuity
check now follows ISO/IEC 13818-1 (MPEG-2 Systems), section 2.4.3.3
(continuity_counter, duplicate packets) and section 2.4.3.5 (the adaptation
field's discontinuity_indicator), as the interface specification, section
4.4, gives it. The run also closes what a review of release 1.0 found. The
whole sign-off of the new layout, r17, ran at commit 999b420 with
``make signoff SIGNOFF_ARGS='--record -j 10'`` and wrote
runs/signoff.csv.

1. Functional ECO
=================

The work went in the order below, each step in its own commit.

============================================ ========= =====================================
Step                                         Commit    Content
============================================ ========= =====================================
Interface specification and specification    517fe4c   Classes of section 4.4, the
                                                       duplicate bit, counter 16, the status
                                                       record of 80 bytes, the indicator at
                                                       C4
Model                                        c9832aa   The classes in the reference model
Tests, failing on the release 1.0 RTL        362352b   The duplicates run (the twelfth),
                                                       scoreboard of the longer status
                                                       record, listed as misses (054ab2d)
RTL                                          09b4062   pid_lookup, control_status, tsd_pkg,
                                                       tsd
============================================ ========= =====================================

Every other RTL line is as in release 1.0. The tests were run in the
simulator on the RTL of release 1.0 (commit 5ece17a) and on the new RTL,
with the bench and model of commit 09b4062. The results are listed in
the table below.

=========== ========================================== ====================
Run         Release 1.0 RTL                            Release 1.1 RTL
=========== ========================================== ====================
duplicates  fails: the section around a duplicate is   passes
            lost, a second packet, PES and PCR record
            is written, a break is counted where a
            duplicate is expected
continuity  fails: second packet and PES data records  passes
            for the repeated counters
other ten   fail at the first status record (72 bytes  pass
            against 80)
=========== ========================================== ====================

The duplicates run has these phases, each closed by an exact status record
whose cc_errors, duplicates, section_drops and sections_delivered must move
by the numbers that the phase implies: a duplicate inside a 400-byte
section (the section completes with a good CRC, one copy in the ring,
cc_errors 0, duplicates 1), three and four packets with one counter, a
duplicate in packet mode and in PES mode (one record each), a duplicate
with another PCR (one PCR record, the original's), a duplicate read back
to back with its original and one behind packets of other keys, the
indicator with a jump, without one and in an adaptation field of length 0,
repeated counters on packets without payload, one PID on two ports, and a
repeated counter with the indicator set, before and after a duplicate.

A duplicate that follows its original back to back is the closest case of
two headers of one index. The run holds the reader with a command packet
of failing inserts while the original and the duplicate arrive in one
port's two slots, so the reader starts them back to back. Two scratch
probes, neither committed, showed that the case is reached. A copy of the
bench that reads the reader's starts saw them 47 cycles apart, and a copy
of the RTL whose cover point c_duplicate_back_to_back prints a line printed
it once in the run. a_no_forward holds in every run, so the forward does
not fire for the duplicate either (design review, point P1).

2. Review findings of release 1.0
=================================

The findings and what was done for each are listed in the table below.

=========================== =================================================================
Finding                     Result
=========================== =================================================================
Mutant 2 proof              ``make check-beat-queue`` (own check 10) proves the section
                            assembler equal at its ports, from reset on, to a copy whose
                            bq_last is never reset: 5,715 points in 42 s.
                            ``make test-beat-queue`` sees the proof fail on a copy that
                            reads section_last at the queue's tail.
BIST port faults            The bench's SRAM models take a stuck bit on one port's read or
                            write data and a coupling fault that only the final read
                            element sees, and record each port's march. The BIST run
                            injects 28 faults and checks every port's accesses and each
                            band's BIST_EN window. The BIST tests both ports of every
                            two-port macro, so the RTL is unchanged. Scratch RTL with one
                            port skipped, or band B's final read element dropped, passed
                            the old run and fails the new one.
LEF abstract pin access     The abstract leaves a channel 0.21 um clear at each signal pin.
                            ``make check-abstract-access`` (own check 9) routes a wrapper die
                            to all 552 pins and 12 taps with no wire near the obstruction.
                            ``make test-abstract-access`` sees it fail on the abstract of
                            release 1.0, whose 552 pins the router reached through the
                            obstruction without a marker.
Kit's extra DRC rules       Run on the release 1.0 layout (build of commit 5ece17a from a
                            clean checkout) with signoff/tsd_extra_rules.toml: 862 rules,
                            no marker, 9,233 s on one core. Not run on the release 1.1
                            layout.
CI report folder            .ci/run writes to build/ci/signoff and ``make early`` to
                            build/early.
rtl check's random points   See section 4.
=========================== =================================================================

3. Layout
=========

The pins of the first layout of the new RTL (r17a) were placed afresh by
place_pins, which follows the netlist, and 547 of the 552 signal pins moved
(axi_awaddr[0] by 44.5 um). The pins are now part of the frozen
floorplan. flow/pin_positions.tcl, which scripts/pin_positions.py writes
from the abstract of release 1.0, places each of them (r17b, commit
a79ba75). All 554 pins of the r17 layout equal release 1.0's, and the
outline, macros and grid are unchanged.

The figures of the whole sign-off r17 are compared with release 1.0 in
the table below.

================================== ================ ================ ==========================
Figure                             r16 (1.0)        r17              Reason for the change
================================== ================ ================ ==========================
Setup, core_clk (slow)             +0.388 ns        +0.780 ns        new placement, see below
Setup, vbus_clk (slow)             +1.760 ns        +1.889 ns        new placement
Hold (fast)                        +0.056 ns        +0.065 ns        new placement
Scan shift setup                   +12.2 ns         +12.1 ns         new placement
Port register skew                 97 ps            56 ps            new placement
Power, power-virus window          83.63 mW         85.12 mW         +1.8%, see below
IR drop, VDD and VSS               0.416%, 0.384%   0.415%, 0.398%   new placement
Drop at clock-tree cells           0.416%, 0.384%   0.415%, 0.398%   new placement
Synthesized cells                  48,548           48,626           counter 16, duplicate
                                                                     logic, status beat
Logic cells                        46,269           46,457
Registers                          12,890           12,924           counter 16 and the
                                                                     duplicate and
                                                                     indicator registers
Placed instances                   65,560           65,398           new placement
Utilization                        51.58%           51.59%
Wire length                        4.709 m          4.862 m          new placement
core_clk skew and insertion        276.4, 1,059.6   203.2, 1,068.4   new tree (ps, typical)
vbus_clk skew and insertion        25.9, 593.5      22.8, 604.3      new tree (ps, typical)
Global route overflow              2                2                derated capacity
DRC, LVS, antennas                 0, clean, 0      0, clean, 0
Coverage, lines and branches       99.6%, 99.0%     99.6%, 99.0%
Mutants, all and control           29/30, 20/20     28/30, 20/20     new draw, see below
Boundary model, largest difference 6.6 ps           6.4 ps
Own checks                         8 of 8           10 of 10         checks 9 and 10 are new
================================== ================ ================ ==========================

The worst setup path of core_clk is now a read of IPB0 (u_ipb0 B_DOUT to
its capture flip-flop, +0.780 ns) and no longer the section assembler's
CRC path of r16 (+0.388 ns). The RTL of the section assembler is
unchanged, so its gain comes from the new placement: synthesis and
placement start from a different netlist, and nothing in the flow holds
cells from one layout to the next. The power at the power-virus window
rose by 1.49 mW, of which 1.35 mW is switching power. The window's
traffic is the same (104,471 to 191,436 ns) and has no duplicate, so the
clock-gated counter 16 never counts in it. The rise follows the new
placement's wire, 4.862 m against 4.709 m, whose capacitance at the typical
corner rose from 684.9 to 717.5 pF (4.8%).

The worst paths of the func mode, from scripts/timing_excerpt.py on the
run's timing reports, are listed below.

::

    Mode  Corner          Check Group    Slack  Startpoint                              Endpoint
    func  slow_1p08V_125C setup core_clk +0.780 u_ipb0.u_macro                          u_ipb0.b_q[18]$_DFF_P_
    func  slow_1p08V_125C setup vbus_clk +1.889 u_vbus_pipe.bus_out[60]$_DFF_PP0_       vbus_out[60]
    func  fast_1p32V_m40C hold  core_clk +0.065 u_mbist_b.element[0]$_DFFE_PP0P_        u_hash0.u_macro
    func  fast_1p32V_m40C hold  vbus_clk +0.085 vbus_in[50]                             u_vbus_pipe.stage_north[50]$_DFF_PP0_

4. Sign-off
===========

The verdict line of the whole sign-off r17 was::

    SIGNOFF PASS tsd: 30 passed; not applicable: frozen, levels, faults, record

The record check wrote the figures and compared none, as a recording run
does. The own checks all passed (own checks: 10 passed, 0 failed). The run
took 94 minutes. The gate-level simulations took 92 minutes of it, since
the BIST run now takes 337,972 cycles with its 28 faults.

The mutants check caught 28 of 30 mutants over all modules and 20 of 20 in
control logic, against bars of 26 and 14. Mutant 2 (bq_last never reset)
survives as before, and the proof of own check 10 stands for it. The
changed RTL moved the draw, and mutant 7 is new: bit 1 of HASH1's address
stuck at 1, which leaves the second bank 128 usable slots. The hash run
now starts with two pairs of a key and its complement whose second-bank
slots differ in bit 1 only, so that the table must hold all four (commit
1c4c2ce). On the mutated design of this run the fourth insert fails and
the run fails, and without a mutant it passes. The test came after r17,
so r17's mutant figures do not count it.

The rtl check rests 80 of its 42,416 compare points on 64 random runs of
20,000 cycles, against 1 of 42,212 in r16: u_section_assembler.path_ready
and a_crc[12] and a_crc[18], nine bits of u_pes_parser.pes_desc_q, four of
u_ring_writer.engine_left and 64 of
u_ring_writer.u_pes_queue.entry_beats. The check's solver leaves a point
undecided within its budget, and which points these are follows how
synthesis builds each register's logic. The note on the rtl check and
path_ready gives the cause for path_ready, an adder tree against the RTL's
chain of additions. The other 79 were not analysed. The project's own
equivalence run (``make equivalence``) proves the placed netlist equal to
the RTL in full, and sign-off's equiv check proves the final netlist equal
to the synthesized one, but no full proof joins the RTL to the final
netlist. A run of the same equivalence proof on the final netlist was
stopped after 30 minutes without a verdict, and is not a result.

5. Runs
=======

r17a is the layout of the new RTL at commit 09b4062 with its pins placed
afresh, judged by sign-off on slack, electrical, routing and clocks only
(setup +0.589 ns, hold +0.050 ns). r17b is the same RTL with the pins at
their release 1.0 positions, judged on slack, electrical and routing only
(setup +0.780 ns, hold +0.065 ns). r17 is the whole sign-off of the r17b
layout at commit 999b420. A whole sign-off of the r17a layout was stopped
before it ended, once the pins were to be fixed, and is not a result.
