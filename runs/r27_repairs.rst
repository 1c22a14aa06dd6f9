.. ==============================================================================
.. r27_repairs.rst : five repairs of the section and record paths
.. ==============================================================================

=========================================================
Run 27: five repairs of the section and record paths
=========================================================

Four cases lost or corrupted data with legal input, and one counter
counted records that were never written. Each repair has a case in the
testbench that failed on the release 1.3 RTL and passes after it. The
repaired RTL is laid out from synthesis in the frozen outline. Run r27
is the stopped sign-off of its first layout, and run r28 the whole
sign-off of the layout that followed.

1. Faults and repairs
=====================

Sections of 11 and 12 bytes were dropped for pages at a third of the
comparators' rate. The section assembler raised its ready output while
at most 14 pages held complete sections. That count left out the pages
of the packet just read, whose sections complete while the next packet
is read, and the pages of other indices' open sections, so two packets
of short sections read back to back needed 34 of the 32 pages. A limit
on pages cannot serve both this case and the next, because open
sections hold pages until later packets of their index arrive, and the
reader cannot pause within a packet. The assembler now takes a
section-mode packet whole into a skid buffer of one packet (47 words and
a queue of two packet heads) and holds a word there while no page is
free and a complete section will free one. It evicts the oldest open
section only when open sections hold every page. The ready output is
high only while the buffer is empty and no word of a section packet is
still to arrive.

A section of about 4 KB held the reader for about 1,000 cycles, because
a section's pages were freed only after its last beat. Each page after
the first is now freed once the delivery has read its last beat, and the
first page, which names the section, at the release.

The burst buffer held about three packets of PES records. The ring
writer raised its ready output only while the PES half of the buffer
(256 words) had 64 words free and its record queue of 16 entries six,
so the reader stopped after about ten records, some 300 cycles at the
full input rate. PES and packet records now take words 0 to 383 and a
queue of 32 entries, and the reserve is exactly two packets (56 words,
six records). Up and down counters of the words in use replace the
pointer differences, which could not tell a full region of 384 words
from an empty one.

A PES record dropped for a full ring wrote its header into the section
or status record written in the same cycle, because the burst buffer's
write word took the PES header whenever a PES record started. It is now
selected only when the record is allocated. The other write-data and
address selects of the buffer had no such case.

sections_delivered counted a section at its last beat, which the ring
writer also takes from a record that does not fit. The ring writer now
counts a section record at its allocation, and the section assembler's
counter is gone.

The new cases fail on the release 1.3 RTL with the lines below (seed 1).

::

    sections of 11 bytes: 448 section records checked, 464 sections sent
    sections of 12 bytes: 6 more section_drops, 0 expected
    sections of 7 bytes: 32 more section_drops, 0 expected
    sections of 3,000 to 4,096 bytes: 1 more overflow_drops, 0 expected
    ring 63 word 257: section payload word 323e0010000003e0 is a PES record header
    sections_delivered rose by 19, 4 section records written
    309 PES records written through the stalls, 336 sent
    9 packets lost to overflow through the stalls

``make bench`` runs all twelve runs on the RTL. On the repaired RTL all
twelve pass, and on the release 1.3 RTL with the same testbench the
sections, ring and axi runs fail (9 passed, 3 failed). A case of two
4,096-byte sections that hold every page while four more ports send
packets at the full rate fails on a copy of the repaired RTL without the
early page free (4 overflow drops), which the four other section cases
do not see.

The longest AXI stall without loss was found by trial on the axi run's
traffic (eight ports of PES records with PCR and header records, ports 5
cycles apart and at other spacings, three stall phases): 1,175 cycles
lost nothing at any spacing tried, and 1,190 cycles lost packets when
all ports started together. The queue's bound of section 12.2 of the
specification, (32 - 6) / 3 x 94 + 376 = about 1,190 cycles, agrees.

2. Layout
=========

The repaired RTL synthesizes to 46,924 cells with 15,176 registers,
against 41,014 cells and 12,928 registers for the release 1.3 RTL in the
same synthesis (the skid buffer takes 1,504 flip-flops, the 16 more
queue entries about 650). The flow took under 4 minutes from synthesis
to GDS at 8 threads.

The first layout (run r27, commit faa2e6a) placed the macro rows by the
cell area of each band, as before. The section assembler's larger area
gave band B more height (band A share 0.55 against 0.60), which raised
the band-A macro row by 45.36 um. Ten AXI pins on the east edge (y
1032.78 to 1074.78 um), which stand where release 1.0 put them, then lay
beside the macro row and outside band A, and the floorplan check failed
on them, and on one buffer 202.1 um from a whole spare group. The whole
sign-off of that layout was stopped after 20 checks had passed. The
macro script now gives band A at least the height that takes it down
past the lowest stream or AXI pin (601.02 um against the 551.88 um of
the shares), and the floorplan check passes, with the farthest logic
cell 190.3 um from a whole spare group.

The standard-cell area of the final layout is given by unit in the table
below, against the release 1.3 RTL laid out by the same flow at commit
5a9a7f5.

==================== ============== ============== ===========
Unit                 1.3 RTL (um2)  r28 (um2)      Flip-flops
==================== ============== ============== ===========
u_section_assembler  266,789        369,528        4,161 to 5,757
u_ring_writer        135,352        177,893        2,068 to 2,720
Top level, buffers   454,351        516,763        316
and spare cells
Other units          442,279        442,356        unchanged
Total                1,298,771      1,506,540
Utilization          51.33%         55.42%
==================== ============== ============== ===========

The outline has been fixed since RTL freeze (die area goal of 5,185,000
to 5,195,000 um2), so the utilization rises over the 52% of the
requirements, and the own check fails at 55.42%. Within the outline the
skid buffer could shrink only if the reader could pause within a packet,
which every unit behind it would have to allow. That was not tried.

3. Sign-off
===========

Run r28 is one ``make signoff`` with --record and 14 cores on a clean
clone of commit dbba7a3 beside the locked copies:

::

    make THREADS=8 signoff SIGNOFF_ARGS='--record -j 14'

It ended in SIGNOFF FAIL in 197 minutes: 29 checks passed, and the
goals check failed on packet_cycles alone.

::

    FAIL  goals        4 of 5 items passed, 0 s
            fail bench_packet_cycles: 47.1 (at most 47)
    SIGNOFF FAIL tsd (not signed off): 29 passed; failed: goals; not
    applicable: frozen, levels, faults, record
    final_equivalence: PASS
    check-utilization: failed
    own checks: 9 passed, 1 failed

The workload run's backlog phase gives 47.1 cycles a packet in the
sign-off simulator, and 47.0 in the project's simulator at seeds 1 to 7
on the same RTL, as on the release 1.3 RTL in both. The phase measures
the write-out of packet records after a held write channel, and the PES
region of the burst buffer, now 384 words, may keep that backlog long
enough for the AXI write rate to enter the figure. That was not
confirmed. The miss and the utilization stand in signoff/pending.

Its figures were written to runs/signoff.csv. The main figures are
given in the table below against the base layout of release 1.3 in the
release run r26.

=============================== ================== ==================
Figure                          r26 (release 1.3)  r28
=============================== ================== ==================
Setup slack, core_clk (slow)    +0.716 ns          +0.727 ns
Hold slack (fast)               +0.066 ns          +0.050 ns
Scan shift setup (slow)         +13.405 ns         +12.894 ns
Port register skew              89 ps              83 ps
Power at the window             59.65 mW           63.79 mW
IR drop, VDD and VSS (1.0 x)    0.289%, 0.257%     0.286%, 0.266%
packet_cycles                   47.0               47.1
section_cycles                  15.96              15.94
Synthesized cells               41,206             46,910
Placed instances                62,426             69,090
Utilization                     51.55%             55.42%
Wire length                     4.59 m             5.17 m
Coverage, lines and branches    99.66%, 99.17%     99.67%, 99.20%
Mutants, control mutants        30/30, 20/20       29/30, 20/20
Gate-level runs                 24 of 24           24 of 24
rtl check points on random runs 78 of 42,416       141 of 49,246
=============================== ================== ==================

The mutation check drew 30 mutants and 20 control mutants. Mutant 2 survived: one index bit of PES queue entry 12 inverted in the
match that holds a section or status record behind PES records of its
own index. An index has one mode, and a context write waits until the
record queues are empty, so by reasoning the match never fires and the
mutant can only delay a record. No test was written for it.

4. Own checks
=============

The own checks on the final layout gave the figures below (9 of 10
passed).

========================== ==================================================
Check                      r28
========================== ==================================================
Scan shift                 16 chains of 290 to 993 flip-flops, exact length
Reset, four-state          no control output unknown after reset
BIST                       10,250 cycles, no fail
Utilization                55.42%, over 52%: FAIL
Clock tree (typical)       core_clk 1,136.7 ps, skew 198.0 ps; vbus_clk
                           585.4 ps, skew 17.7 ps
TopMetal2 spacing          6.0 um
IR at clock-tree cells     0.281% (VDD), 0.266% (VSS)
Boundary models            within 10.4 ps (bist_start, slow setup)
Abstract access            552 of 552 pins, 12 of 12 taps
Beat queue                 7,460 points equal from reset on
========================== ==================================================

The final netlist was proved equal to the placed netlist
(``equivalence-final``), and ``make equivalence-placed`` proved the
placed netlist equal to the RTL (4,514 compare points).

5. Not run
==========

The kit's extra DRC rules, which the sign-off configuration leaves out
at this size, the mean power over the whole workload run and the own
checks' bad-input tests (``make own-tests``) were not run on this
layout. A CI trial of ``.ci/run`` on a clean clone of commit dbba7a3
with an empty HOME passed all seven steps in 112.8 minutes, beside run
r28, against 46.9 minutes for the nine steps of the release 1.3 CI
alone; the sign-off of the testbench took 109 of them, in its three C++
builds of the testbench.
