.. ==============================================================================
.. rtl_check_points.rst : the rtl check's undecided points, by class
.. ==============================================================================

======================================
Note: the rtl check's undecided points
======================================

The sign-off command's rtl check compares the final netlist with the RTL
register by register. A compare point that its solver does not decide
within its budget rests on 64 random runs of 20,000 cycles instead of a
proof. Run r16 left 1 of 42,212 points to the random runs, run r17 80 of
42,416 and run r18 78 of 42,416. The points of run r17 fall into the
classes of the table below. Run r18 left the same points but for
a_crc[12] and a_crc[18], and run r16 path_ready alone.

===================== ====== ====================================== ========================================
Class                 Points Registers                              Cause
===================== ====== ====================================== ========================================
Complete page count   1      u_section_assembler.path_ready         adder tree for a count that the RTL
                                                                    writes as a chain of additions
CRC-32 state          2      u_section_assembler.a_crc[12] and      XOR networks with terms shared across
                             a_crc[18]                              bits, just past the solver's limit
PES record length     9      u_pes_parser.pes_desc_q[47:40] and     not found (a load of the constant 0)
                             pes_desc_q[62]
PES queue beats       64     u_ring_writer.u_pes_queue.entry_beats  not found (adder tree with the ring
                             [0:15][9:6]                            space compare, as bits 0 to 5)
Engine beats left     4      u_ring_writer.engine_left[0][9:6]      not found (difference with its
                                                                    compares, as bits 0 to 5)
===================== ====== ====================================== ========================================

The register-paired proof of probe 3 decided every one of these points
and found them equal, so none of them hides a difference.

Which points stay open depends on the run, as the table below shows.
The whole sign-off runs r17 and r18 compared 12,999 next states, and a
run of the rtl check alone on the same layout and RTL (run r18c, four
jobs) compared 12,897 and left path_ready alone. Run r18d is the same
check on a layout of the synthesis setting of section 3.

====== ======================================= ============== ==============
Run    Layout                                  Compare points Open points
====== ======================================= ============== ==============
r17    release 1.1, whole sign-off             42,416         80
r18    release 1.1, whole, release bars        42,416         78
r18c   release 1.1, rtl check alone            42,314         1 (path_ready)
r18d   rewrites hardest to prove left out,     42,314         1 (path_ready)
       rtl check alone
====== ======================================= ============== ==============

1. Classes
==========

1.1 Complete page count
-----------------------

path_ready is registered from a comparison of complete_pages, the number
of the 32 page_complete bits that are set, with COMPLETE_PAGE_LIMIT (14).
The RTL writes the count as a chain of 32 additions. Synthesis builds
sums that feed each other as one tree of adders with a single carry
network at its end, and folds the compare into it. In the release 1.1
netlist the next state of path_ready is a cone of 127 gates, 27 of them
XOR and XNOR, whose only inputs are the 32 page_complete flip-flops. The
two forms share no inner signal, and a satisfiability solver needs very
many conflicts to show two counts that are built differently equal. A
binary decision diagram decides the point at once (probe 1). The point
is no sequential invariant, since every page_complete flip-flop is
itself proved equal.

1.2 CRC-32 state
----------------

a_crc loads the state saved in the packet's context at a packet start,
the output of the start unit at a section start, and the output of the
continuing unit while a section is assembled. Both units are CRC-32
networks of XOR terms over the 32 state bits and 32 data bits, and the
continuing unit chooses among four word sizes. Synthesis shares XOR
terms across the bits and folds the word size and the choice of source
into the networks. The next state of a_crc[12] is a cone of 1,169 gates
with 92 XOR and XNOR gates over 327 inputs (a_crc[18]: 1,071 gates, 71
and 317). On the miter of run r17 each of the two points needs more
than the check's 3,000 conflicts, one of them more than 5,000, and both
are proved within 10,000 conflicts in under 0.1 s. They sit just past
the limit, so a run decides them or not by the order in which its
solver meets them, and runs r18 and r18c decided both.

1.3 PES record length, queue beats and engine beats
---------------------------------------------------

The other 77 points are one data path: the upper bits of the PES record
length in pes_desc_q, the upper bits of the record's beat count,
(length + 7) / 8 + 1, which the PES queue keeps in entry_beats, and the
upper bits of the beats that the engine of region 0 has left to write.
None of them is in the part of the miter that the check of run r17 left
in its folder, which holds path_ready and the two a_crc points alone, so
they were left open before the check's last solver step. Its files do
not show at which step. The check alone on the same layout and RTL
(run r18c) decided all 77, so they depend on the run and not on the
netlist. The runs that left them open compared 102 more next states.

The forms that synthesis built do not explain which bits stay open. The
nine pes_desc_q bits load the constant 0 in every step of the PES
parser (the length's upper byte and bit 3 of the record type), and
synthesis reduced their load enable to an AND gate with the hold term,
in a cone of 28 gates. The beat count is added into the ring's write
pointer and compared with the space left in the ring, so the next state
of entry_beats[3][9] is a cone of 380 gates with 53 XOR and XNOR over
208 inputs, the PES context cache among them. engine_left[0][9] is a
cone of 753 gates with 48 XOR and XNOR over 296 inputs, where the
difference and the two compares on engine_left are built together.
Bits 0 to 5 of both words have cones of the same size and form and were
decided in every run. In operation the 77 bits are 0, because a PES
record is at most 188 bytes long (25 beats), but so is bit 5 of the beat
count, which was decided. The cause of this class within synthesis was
not found, and none is needed to explain it, since the same netlist
passes without it.

2. Probes
=========

The probes in the table below read the rtl check's files of run r17 and
the synthesized netlist of release 1.1. None of them changes the
sign-off command or its files. Runs r18c and r18d are the command's own
runs of its rtl check, with ``--only rtl -j 4`` and the build folder
given by ``-D build``.

== ============================================== =====================================================
#  Probe                                          Result
== ============================================== =====================================================
1  ABC on each output of the miter that the check path_ready: undecided at 3,000 and at 1,000,000
   left (abc.rest.aig), SAT with a conflict limit conflicts (43 s), a binary decision diagram of
   and a binary decision diagram                  the output is constant 0 (equal) in 0.13 s.
                                                  a_crc: both undecided at 3,000 conflicts, one
                                                  proved at 5,000 and the other at 10,000, each
                                                  in under 0.1 s
2  Cones of the next states in the synthesized    sizes given in section 1
   netlist, cut at flip-flops and macros
3  Synthesis of release 1.1 again with its        netlist identical byte for byte to the release
   word-level design written out, and a           netlist. 42,669 compare points, none undecided,
   register-paired proof of the netlist against   in 5 s. The 85 points that differ are all
   that design                                    registers of the section assembler behind its
                                                  six-entry result queue, and the first was traced
                                                  to the x of the RTL where that queue is read
                                                  through a three-bit pointer, which the rtl check
                                                  takes as either value
== ============================================== =====================================================

3. Synthesis settings
=====================

The synthesis documentation states that no setting picks the form of
sums, so the adder trees of the page count, the beat count and
engine_left stay as they are under any setting. Two settings that are
sound on other grounds were tried on the RTL of release 1.1, each on its
own, and are compared with the release synthesis in the table below.
The first slack is the synthesis estimate with wires, clock tree and
port buffers, and the second the worst slack of the synthesis timing
report, which has no buffers.

=================================== ======== ================= =================
Synthesis                           Cells    Slack (estimate)  Slack (report)
=================================== ======== ================= =================
Release 1.1                         48,626   +0.05 ns          -1.267 ns
Rewrites hardest to prove left out  48,773   +0.18 ns          -1.102 ns
CRC-32 word unit kept as a module   49,048   +0.04 ns          -1.127 ns
=================================== ======== ================= =================

With the rewrites hardest to prove left out, the next state of
path_ready is still an adder tree (130 gates, 24 XOR and XNOR), and the
cones of the beat count and of engine_left keep their size (370 and 739
gates). Its layout (run r18d) left path_ready open, as the release
layout did in the same kind of run (r18c), so the setting shows no gain.
Keeping the CRC-32 word unit as a module keeps its output as a net that
both designs hold, for 422 more cells. It was not laid out, since the
second class already sits at the solver's limit and was decided in runs
r18 and r18c, so one run of the check could not show a gain. Neither
setting was adopted, and the synthesis script is unchanged.

4. Full proof from the RTL to the final netlist
===============================================

The proofs of ``make equivalence`` decide every point and join the RTL
to the final netlist. The placed netlist is proved equal to the RTL with
scan_en and test_mode held at 0, and the final netlist equal to the
placed netlist register by register, with scan_en and test_mode free, so
that the scan paths are proved from the placed netlist on. On the
netlists of release 1.1 the target took 18 s on four threads, with the
proofs as the table below gives.

============================= ================ ================= ========
Proof                         Compare points   Registers         Time
============================= ================ ================= ========
RTL against placed netlist    3,881            free, from reset  12.1 s
Placed against final netlist  68,517           13,010 paired     4.2 s
============================= ================ ================= ========

The own check ``make check-final-equivalence`` runs the second proof
after the sign-off run. A swap of the scan inputs of two flip-flops of
chain 3 and a NAND2 turned into a NOR2 in the final netlist both failed
it with the changed points named (``make test-final-equivalence``).

The points of the rtl check therefore stay on its random runs, and the
full proof of the chain stands beside it.
