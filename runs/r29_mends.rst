.. ==============================================================================
.. r29_mends.rst : reading rate, utilization attempts and packet_cycles
.. ==============================================================================

=================================================================
Run 29: reading rate, utilization attempts and packet_cycles
=================================================================

Run r28 left three faults: every section-mode packet held the reader for
60 cycles, the repaired block used 55.42% of the fixed outline, and the
sign-off simulator read packet_cycles 47.1. This record gives the cause
and the mend of each, three attempts at the utilization, and the whole
sign-off r29 of the layout that followed.

1. Reading rate beside section-mode packets
===========================================

The section assembler raised its ready output only once its skid buffer
of 47 words was empty and no word of the packet in flight was still to
come. The words of a section-mode packet reach the buffer 11 to 57
cycles after the reader starts it, so the reader's next start came 60
cycles after a section-mode start instead of 47, although no word waited
for a page. A new case of the sections run sends sections of 200 to 600
bytes on ports 0, 2, 4 and 6 and packet-mode packets on ports 1, 3, 5
and 7, all eight ports in step for 16 rounds, and judges the span of the
four packet records of each round against three pairs of reads plus 16
cycles, the longest wait of a record behind a burst of section records.
It fails on the RTL of run r28 and passes on the release 1.3 RTL:

::

    r28 RTL:  reading rate beside section-mode packets: FAIL, rounds of 321 to 330 cycles, limit 298
    1.3 RTL:  reading rate beside section-mode packets: PASS, rounds of 282 to 295 cycles, limit 298

The skid buffer now holds 60 words, one packet and the last 13 words of
the packet before it, and the ready output stays high while the buffered
and incoming words number at most 13. The lag was found on the bench:

========== ====================== ===================================
Lag words  Rounds (cycles)        Result
========== ====================== ===================================
11         288 to 301             FAIL (2 cycles a section packet lost)
12         285 to 298             one cycle a section packet lost
13         282 to 297             PASS, 94 cycles a pair
========== ====================== ===================================

All twelve runs pass with a lag of 13, and the sections run passes at
seeds 2 and 3 (rounds of 282 to 297 and 282 to 293 cycles).

2. Utilization
==============

The outline was fixed at RTL freeze, when release 1.3 used 51.55%, and
52% of the core leaves 1,332,628 um2 for standard cells beside the
1,313,969 um2 of the macros. The repairs hold their storage in
flip-flops: the skid buffer (now 1,920 flip-flops) and 16 more PES queue
entries (about 560). Three attempts were laid out from synthesis to GDS
at 8 threads, each judged by the own utilization check on its final
layout.

======== =============================================== ========== ==========
Layout   Change                                          Cells um2  Utilization
======== =============================================== ========== ==========
r28      repairs (47-word skid buffer)                   1,506,540  55.42%
r29a     skid buffer of 60 words (section 1)             1,561,533  56.50%
r29b     PES queue entries keep 6 bits of the beat       1,524,557  55.77%
         count, SRAM tie cells shared
r29c     r29b with the placement's timing-driven         n/a        55.93%
         repair buffers discarded
======== =============================================== ========== ==========

The first attempt narrows stored fields. A PES record holds at most 255
bytes, 33 beats, yet each PES queue entry stored the 10-bit count of the
shared queue module, and synthesis found the upper four bits of all 32
entries constant (128 flip-flops kept by the register policy). The
second joins the 1,412 tied SRAM pins (bit masks, unused data inputs)
into groups of eight on one tie cell, as the flip-flops' constant resets
already were. Together they gave 36,976 um2. The third discarded the
buffers that timing-driven global placement keeps from its repair at an
overflow of 0.34 (77,551 um2 at that point); the later repairs then put
in more, and the utilization rose to 55.93%, so it was undone.

The layout r29b stays 191,929 um2 over the limit. That is about the
area of the repairs' storage (2,480 flip-flops with scan, their read
multiplexers and buffers). Within the outline the limit needs that
storage out of flip-flops, and no macro has room: the four section
banks hold the 32 pages exactly, the burst buffer's 512 words are split
384 and 128, and the packet buffer's unused words lie behind the write
port that the eight ports share. A reader that pauses within a
section-mode packet would shrink the skid buffer to its lag, by estimate
about 24 words and some 80,000 um2, which alone does not reach the limit
either. That was not tried. The miss stands in signoff/pending with its
figure.

3. packet_cycles
================

The workload run took packet_cycles from the header beats of backlog
groups 1 to 3, which went to the backlog's own rings (16 to 23). The
held write channel drops backlog packets unevenly across those rings: on
the RTL of run r28, whose PES region holds 384 words, 30 of the 32
backlog packets are written, and at seed 1 rings 20 and 21 end one
record behind the others. The records of one group then start at
different offsets within a 128-byte line. Bursts stop at every line, so
a header at line offset 11 left 9 cycles sooner after its reader start
than one at offset 4, while the reader started the packets exactly 47
cycles apart. The group slopes read 46.18, 48.50 and 46.43 at seed 1.
Where the offsets were equal, a pointer write after a random response
latency could still move a header by 2 cycles, so the figure followed
the random stream: 46.9 to 47.1 on the release 1.3 RTL over seeds 1 to 7
in the project's simulator, and 47.1 in the sign-off simulator (run
r28). The backlog itself is written out by cycle 759 after the channel
is released and group 1's first header follows at cycle 1546, so the
drain does not overlap the measurement, and the larger PES region was
not the cause.

Groups 1 to 3 now go to eight packet-mode keys on rings 24 to 31 that
hold nothing else, set up by one command packet at the start of the
phase, so every record of a group starts at the same line offset and the
write path delays each by the same number of cycles. The bound, the
figure name and the checks are unchanged. Every group slope reads 47.000
in the project's simulator on the repaired and the release 1.3 RTL at
seeds 1 to 30, and a reader changed to take 48 cycles a packet reads
48.0 (48.1 before). Without the new keys the run fails ("backlog group
1: 0 of 8 packets written"). The measurement still reads header times on
the AXI bus: with equal line offsets, a pointer write can still take
the address channel two cycles ahead of a record's first burst (seen at
offset 4 on the release 1.3 RTL at seed 4), which the offsets of this
phase (0, 9 and 2 words) did not show in 60 runs of the project's
simulator and 14 of the sign-off simulator.

4. Sign-off
===========

Run r29 is one ``make signoff`` with --record and 14 cores on a clean
clone of commit 176331c beside the locked copies:

::

    make THREADS=8 signoff SIGNOFF_ARGS='--record -j 14'

It passed every check that applies in 239 minutes, and the goals check
read packet_cycles 47.0 in the sign-off simulator.

::

    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS tsd: 30 passed; not applicable: frozen, levels, faults, record
    final_equivalence: PASS
    utilization: FAIL, 55.77% is over 52%
    own checks: 9 passed, 1 failed

The sections run's reading-rate case passed in the sign-off simulator as
well (rounds of 282 to 292 cycles, limit 298). Its figures were written
to runs/signoff.csv. The main figures are given in the table below
against run r28.

=============================== ================== ==================
Figure                          r28                r29
=============================== ================== ==================
Setup slack, core_clk (slow)    +0.727 ns          +0.608 ns
Hold slack (fast)               +0.050 ns          +0.075 ns
Scan shift setup (slow)         +12.894 ns         +13.779 ns
Port register skew              83 ps              81 ps
Power at the window             63.79 mW           64.28 mW
IR drop, VDD and VSS (1.0 x)    0.286%, 0.266%     0.328%, 0.282%
packet_cycles                   47.1               47.0
section_cycles                  15.94              15.94
Synthesized cells               46,910             47,467
Registers                       15,176             15,464
Placed instances                69,090             69,929
Utilization                     55.42%             55.77%
Wire length                     5.17 m             5.19 m
Coverage, lines and branches    99.67%, 99.20%     99.67%, 99.20%
Mutants, control mutants        29/30, 20/20       29/30, 20/20
Gate-level runs                 24 of 24           24 of 24
rtl check points on random runs 141 of 49,246      13 of 49,994
=============================== ================== ==================

The worst setup path now runs from the PES queue's retire pointer to the
AXI master's address register (u_ring_writer.u_axi_write_master.awaddr_q),
where run r28's ended at a burst buffer output. The mutation check drew
the same survivor as in run r28: one index bit of PES queue entry 12
inverted in the match that holds a section or status record behind PES
records of its own index, which by reasoning can only delay a record. No
test was written for it.

5. Own checks
=============

The own checks on the final layout gave the figures below (9 of 10
passed).

========================== ==================================================
Check                      r29
========================== ==================================================
Scan shift                 16 chains of 290 to 1,012 flip-flops, exact length
Reset, four-state          no control output unknown after reset
BIST                       10,250 cycles, no fail
Utilization                55.77%, over 52%: FAIL
Clock tree (typical)       core_clk 1,245.5 ps, skew 199.8 ps; vbus_clk
                           597.9 ps, skew 20.8 ps
TopMetal2 spacing          6.0 um
IR at clock-tree cells     0.328% (VDD), 0.282% (VSS)
Boundary models            within 7.3 ps (bist_start, slow setup)
Abstract access            552 of 552 pins, 12 of 12 taps
Beat queue                 7,889 points equal from reset on
========================== ==================================================

The final netlist was proved equal to the placed netlist
(``equivalence-final``), and the CI trial proved the placed netlist
equal to the RTL (``make equivalence-placed``).

6. Not run
==========

The kit's extra DRC rules, the mean power over the whole workload run
and the own checks' bad-input tests (``make own-tests``) were not run on
this layout. A CI trial of ``.ci/run`` on a clean clone of commit
176331c with an empty HOME passed its six layout and proof steps; its
first step, the sign-off of the testbench, was stopped in its C++ builds
to leave the cores to run r29, which ran the same checks on the same
commit. The whole trial took 137 minutes.

The sign-off simulator's figures of the new measurement on both RTLs
(47.0 at seeds 1 to 7) come from separate Verilator builds of the
project's file list with a clock-gate model of their own, not from a
sign-off run; on the release 1.3 RTL the measurement has no sign-off
run. A Verilator build with probes, to trace the old 47.1 group by
group, was stopped before it finished, so that figure is explained only
by its dependence on the bench's seed (47.1, 47.0, 47.0, 47.0, 47.1,
47.0, 47.0 at seeds 1 to 7 with the old measurement).
