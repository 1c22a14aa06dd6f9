.. ==============================================================================
.. rtl_check_path_ready.rst : the rtl check's undecided path_ready point
.. ==============================================================================

==================================
Note: the rtl check and path_ready
==================================

The sign-off command's rtl check of release 1.0 (run r16) proved 42,211
of its 42,212 compare points. The last one, the next state of
u_section_assembler.path_ready, rests on the check's 64 random runs of
20,000 cycles, which found no difference.

Cause
=====

path_ready is registered from a comparison of complete_pages, the number
of the 32 page_complete bits that are set, with COMPLETE_PAGE_LIMIT (14).
In the synthesized netlist of run r16 the next state of path_ready is a
cone of 128 gates, 27 of them XOR and XNOR, whose only inputs are the 32
page_complete flip-flops. Synthesis built the count as a tree of adders
and folded the compare into it. The check reads the RTL as a chain of 32
additions followed by the compare. Both are the same function of 32
bits, but they share no inner signal, and a satisfiability solver needs
very many conflicts to show two counts that are built differently equal. The point is no sequential invariant: every page_complete
flip-flop was itself proved equal.

Probes
======

The check leaves the part of its miter that it could not decide in its
folder. Two probes were run on that miter of run r16, which has one
output that is not constant, with 35 inputs.

============================================ ===================================
Probe                                        Result
============================================ ===================================
satisfiability, 3,000 conflicts (the check)  undecided
satisfiability, 1,000,000 conflicts          undecided after 48 s
binary decision diagram of the output        constant 0 (equal) in 1.2 s
============================================ ===================================

What can change it
==================

The sign-off help names no entry for arithmetic that synthesis has
rebuilt: [[retimed]] would only move more points onto the random runs,
and the patience setting lengthens time-outs, which the second probe
shows to be of no use. Synthesis picks the form of sums and compares by
the timing alone and has no setting for it. The RTL is correct there, so
it stays as it is. The point therefore stays on the random runs. The
sign-off rtl check was not run again, since nothing that it reads was
changed.
