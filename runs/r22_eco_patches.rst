.. ==============================================================================
.. r22_eco_patches.rst : release 1.3 change as patches of the frozen sources
.. ==============================================================================

================================================
Run 22: the scrambling control change as patches
================================================

Release 1.3 makes one functional change as a metal-only ECO on the
frozen layout of release 1.2. Every PES data record carries its packet's
transport_scrambling_control in info[3:2], and a scrambled packet gives
no PES header record (interface specification, section 13). rtl/,
model/ and tb/ stay as released, so the change lives in patches in eco/
that ``make eco-sources`` applies to copies in build/tsd_eco/src. The
mapping of the RTL change onto spare cells of the layout is not part of
this run. Run r22f is the sign-off command's function part on the
patched copies.

1. Patches
==========

The patches are listed in the table below, each a unified diff of one
frozen file.

======================== ================================================
Patch                    Change
======================== ================================================
eco/pes_parser.patch     Each ticket slot holds pp_word[7:6] of the take
                         cycle (the header word, byte 3 in bits 7:0) in
                         slot_scrambling. STEP_DATA writes it to
                         info[3:2] of a PES data record and 00 to a
                         packet record, and slot_header is cleared for a
                         scrambled packet.
eco/tsd_model.patch      The same reading in the reference model
eco/tsd_tb_tests.patch   The scrambling test
eco/tsd_tb.patch         The +then plusarg and the test's name
======================== ================================================

``make eco-sources`` applies the patches with no fuzz. A hunk that needs
fuzz is rejected, and a hunk that applies at an offset fails as well,
because the frozen sources never move. Both were seen to fail on edited
copies of the RTL patch, one with its first hunk moved by three lines
and one with a changed context line. The stage runs again only when the
content of a copied file or a patch changes.

2. The scrambling test
======================

The test sets up five keys. Rings 1 and 2 are PES rings with header
records, ring 1 with PCR records too, ring 3 is a PES ring without
header records, ring 4 is in packet mode, and ring 5 takes clear PES
packets only. Each of four phases sends, for one scrambling control
value, PUSI packets whose payload starts with 00 00 01 and packets
without PUSI to rings 1 to 4, mixed with clear packets on the same
rings and on ring 5. After each phase the test walks every ring and
checks the info of every PES data record, that no PES header record
comes from a scrambled packet, and that packet records keep info 0 and
the scrambling control in their header byte 3. The bench's comparison
with the model runs beside these checks. On rings 1 and 2 each phase
ends with the scrambled packet that carries a start code, so that a
wrong header record is the last record of its ring in the phase and the
model comparison stays in step on the later records.

The sign-off command takes at most twelve runs a bench, and release 1.2
already has twelve. The scrambling test therefore runs in the same
simulation as the commands run, after it has passed
(``+test=commands +then=scrambling``). The commands run is the shortest
of the twelve in cycles (14,439, against 59,415 for the duplicates run),
so the chained run takes 39,125 cycles. The other eleven runs of
eco/design.json are those of release 1.2, unchanged.

3. Results
==========

3.1 Release 1.2 RTL
-------------------

``make eco-bench-base`` runs the patched scrambling test alone on the
unpatched RTL, without the bench's limit of 25 failures. It passes only
when the test fails with its own info and header record failures for
each of the scrambling control values 01, 10 and 11 and with nothing
else than the model comparison's lines on rings 1 to 3 and the
records_written counter. The run failed with 59 lines, of which these
are the test's own for the value 01 and the model comparison's for the
same records of ring 1:

::

    BENCH FAIL [cycle 10851] ring 1 word 69: info 00000000, expected 00000004 (type 2 port 0 index 1 length 70 info 00000004)
    BENCH FAIL [cycle 12323] ring 1 word 81: header 30010010000002e0, expected type 2 port 0 index 1 length 138 info 00000005
    BENCH FAIL [cycle 12355] ring 1 word 84: unexpected record, header 2001008a00000001, payload 80800000e0010000 4cb44555fd992705
    BENCH FAIL [cycle 13407] ring 1: last published offset 824 bytes, ring write offset 800 bytes
    BENCH FAIL [cycle 13407] scrambling: scrambling control 01: ring 1 word 69: PES data record with info 00000000, 00000004 expected
    BENCH FAIL [cycle 13407] scrambling: scrambling control 01: ring 1 word 81: PES header record from a packet with scrambling control 01
    BENCH FAIL [cycle 13407] scrambling: scrambling control 01: ring 1 word 84: PES data record with info 00000001, 00000005 expected
    BENCH FAIL [cycle 13407] scrambling: scrambling control 01: ring 2 word 70: PES data record with info 00000000, 00000004 expected
    BENCH FAIL [cycle 13407] scrambling: scrambling control 01: ring 2 word 88: PES header record from a packet with scrambling control 01
    BENCH FAIL [cycle 13407] scrambling: scrambling control 01: ring 2 word 91: PES data record with info 00000001, 00000005 expected
    BENCH FAIL [cycle 13407] scrambling: scrambling control 01: ring 3 word 34: PES data record with info 00000001, 00000005 expected
    BENCH FAIL [cycle 13407] scrambling: scrambling control 01: ring 3 word 49: PES data record with info 00000000, 00000004 expected
    BENCH FAIL [cycle 24374] ring 255 word 0: status tag 10 counter 13 is 81, expected 75
    BENCH FAIL 59 failures
    eco-bench-base: the scrambling test fails on the release 1.2 RTL on the scrambling control alone

The values 10 and 11 give lines of the same kinds. No line names the clear
packets, ring 4 or ring 5. On the patched RTL the same target reports
that the test passed and fails, as it must.

3.2 Patched RTL
---------------

``make eco-bench`` runs the twelve runs of eco/design.json on the patched
copies in the simulator, four runs of one thread at a time, in 16
seconds. Every run passed, and the eleven runs of release 1.2 printed
the same lines as on the release 1.2 sources. The chained run printed:

::

    run commands: 14 records checked, 5 status records, 33 bursts, 16039 bus words, 0 response errors
    run commands passed, run scrambling follows
    run scrambling, seed 1, core period 8.333 ns
    [cycle 18044] scrambling control 00
    [cycle 22952] scrambling control 01
    [cycle 27852] scrambling control 10
    [cycle 32756] scrambling control 11
    [cycle 37665] scrambling: 18 scrambled and 22 clear PES data records, 14 PES header, 8 packet, 12 PCR records
    run scrambling: 75 records checked, 1 status records, 229 bursts, 43465 bus words, 0 response errors
    FIGURE cycles 39125
    BENCH PASS

The target's last line was ``eco-bench: 12 passed, 0 failed``.

3.3 Sign-off function part, run r22f
------------------------------------

Run r22f is

::

    signoff run signoff/tsd_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff_eco_function -j 4

at commit fdc8219, with the patched copies of ``make eco-sources``. Its
lines:

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 9816 s
    PASS  coverage     3 of 3 items passed, 9832 s
            note: 1 points in constant functions, or in code that constants switch off, are not counted
    PASS  mutants      2 of 2 items passed, 10178 s
    SIGNOFF PARTIAL tsd_eco (not signed off): 4 passed; not applicable: lock; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The design check counted 12 runs, the sign-off's limit. All twelve
runs passed, the chained one as ``test=commands,then=scrambling``.
The figures of the run are compared with the release run of release 1.2
in the table below.

================================== ================ ================
Figure                             r21 (1.2)        r22f (ECO)
================================== ================ ================
Bench runs passed                  12 of 12         12 of 12
Coverage, lines                    99.7%            99.66% (2,076 of
                                                    2,083)
Coverage, branches                 99.2%            99.17% (835 of
                                                    842)
Mutants, all                       30 of 30         30 of 30
Mutants, control                   20 of 20         20 of 20 (one
                                                    more proved
                                                    equivalent)
================================== ================ ================

The bars are 90% of lines and branches, 26 of 30 mutants and 14 of 20
control mutants. The seven lines and branches not reached are the
default arms of two state machine cases and one in the ring writer, the
step from the data slot straight to the PCR slot of a ticket without
data, the test_mode arms of the two reset paths, and one branch of the
BIST, none of them in the changed lines. No mutant of the draw falls on
the changed lines, so the change was also probed in three edited
copies of the patched RTL, none of them committed. The scrambling test
alone failed on each: with info[3:2] written for packet records too (the
test's packet record check on ring 4), with the two bits swapped (its
info check on rings 1 to 3), and with bits 5:4 of the header word taken
in place of bits 7:6 (its info check, from the first phase on).

The run took 2 hours 53 minutes, nearly all of it in the C++ builds of
the bench, of its mutation copy and of its coverage copy, about an hour
each, one after the other. The runs of the bench took 0.8 to 3.5 seconds
of processor time each, and the BIST run 15.6 seconds. The chained run
took 1.5 seconds, against 2.6 seconds for the duplicates run.

4. Misses and open points
=========================

Nothing that this run judges is missed. The following stays open:

* At commit fdc8219 the ECO on the frozen layout had not been made, so
  the gate-level runs and every check of logic, timing, layout and decks
  were not run on it. The ECO's whole sign-off run judges them.
* After this run the RTL patch was changed once (commit 4f1a949):
  slot_scrambling moved from the slot's gated clock to the free clock
  with the slot's load enable, the form in which the ECO builds it from
  spare flip-flops and their hold multiplexers, because the equivalence
  check did not pair the gated register with the spare flip-flop. The
  function is the same, and ``make eco-bench`` passes all twelve runs on
  it, but the figures of run r22f are those of the first form. The
  ECO's whole sign-off run repeats bench, coverage and mutants on the
  patch as it stands.
* The lock check read N/A in this working tree, which has no locked
  copies beside it. The unpatched tb/ and model/ are those of release
  1.2, and the lock check must be run from a checkout beside the locked
  copies.
* On the release 1.2 RTL the model comparison fails beside the test's
  own checks, because a header record that the model does not expect
  takes the place of the packet's data record. ``make eco-bench-base``
  therefore accepts those lines on rings 1 to 3 and the records_written
  counter, and no others.
