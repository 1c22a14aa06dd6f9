.. ==============================================================================
.. runs.rst : table of layout and sign-off runs
.. ==============================================================================

====
Runs
====

Every run that decided something is listed in the table below. Slacks
are in ns at the slow corner (hold at the fast corner), from sign-off
where it ran and from the flow's own timing otherwise. Overflow counts
the gcell edges over the global router's derated capacity, and the DRC
count is the router's markers, or sign-off's where it ran.

===== ============================= ============== ====== ===== ====== ======== ======= ======
Run   State                         Stage reached  WNS    TNS   Hold   Overflow DRC     Area
===== ============================= ============== ====== ===== ====== ======== ======= ======
r01   first synthesis, K = 4 to 16  synthesis      n/a    n/a   n/a    n/a      n/a     n/a
r02a  bus held to TopMetal1         detailed route +0.80  0     +0.10  11       119,754 52%
r02b  bus free                      GDS            +0.77  0     +0.04  12       32      51%
r02c  tap bars on the 5 nm grid     sign-off       +0.780 0     +0.029 12       0       51.4%
r03a  slew margin 20%, test ports   sign-off, part +0.685 0     +0.007 11       0       51.4%
r03b  slew margin 35%, test ports   GDS            n/a    n/a   n/a    n/a      1       n/a
r04   whole sign-off of r03a        sign-off       +0.685 0     +0.007 11       0       51.4%
r05   Metal5 between the rails      sign-off, part +0.759 0     +0.029 n/a      1       51.4%
r06   route ECO after r05           sign-off       +0.759 0     +0.029 n/a      0       51.4%
r07a  slew margin 35%               sign-off, part +0.699 0     +0.002 n/a      0       n/a
r07b  slew and load margins 35%     sign-off, part +0.788 0     +0.030 n/a      0       n/a
r08   header queue, frozen outline  sign-off       +0.806 0     +0.033 24       0       51.5%
r09   whole sign-off at RTL freeze  sign-off       +0.806 0     +0.033 24       0       51.5%
r10a  bus trial: channel cut        global route   n/a    n/a   n/a    8,519    n/a     n/a
r10b  bus trial: guides             GDS            n/a    n/a   n/a    n/a      0       n/a
r10c  bus trial: guides, diodes     GDS            n/a    n/a   n/a    n/a      0       n/a
r10d  bus trial: Metal4 closed      GDS            n/a    n/a   n/a    2,621    0       n/a
r11   whole sign-off, new tests     sign-off       +0.806 0     +0.033 24       0       51.5%
r10e  bus trial: cell-free span     sign-off, part -0.739 n/a   +0.037 n/a      0       n/a
r10e2 bus trial: span whole width   sign-off, part miss   n/a   n/a    838      0       n/a
r10f  bus trial: Metal4 whole width sign-off, part -0.049 n/a   -0.002 1,443    0       n/a
r10g  bus trial: root gap, repair   sign-off, part +0.544 0     +0.025 n/a      0       n/a
r12   whole sign-off of r10g        sign-off       +0.629 0     +0.025 n/a      0       51.6%
r13   cell breakdown, four trials   GDS            n/a    n/a   n/a    n/a      0       n/a
r14a  straps across the channel     sign-off, part +0.726 0     -0.003 38       0       n/a
r14b  r14a, hold margin 0.13 ns     sign-off, part +0.802 0     +0.010 42       0       n/a
r14c  r14a, SRAM hold uncertainty   sign-off, part +0.793 0     +0.076 28       0       n/a
r15   whole sign-off, 10-bit beats  sign-off       +0.388 0     +0.056 2        2       51.6%
r16   release 1.0, clean rebuild    sign-off       +0.388 0     +0.056 2        0       51.6%
r17a  continuity ECO, new pins      sign-off, part +0.589 0     +0.050 n/a      0       n/a
r17b  continuity ECO, pins of 1.0   sign-off, part +0.780 0     +0.065 2        0       n/a
r17   whole sign-off of r17b        sign-off       +0.780 0     +0.065 2        0       51.6%
r18   release 1.1, clean rebuild    sign-off       +0.780 0     +0.065 2        0       51.6%
r18c  rtl check of the r18 layout   sign-off, part n/a    n/a   n/a    n/a      n/a     n/a
r18d  synthesis, provable forms     sign-off, part n/a    n/a   n/a    n/a      n/a     n/a
r19   power and enable duty of r17  analysis       n/a    n/a   n/a    n/a      n/a     n/a
r17w  whole-run power of r17        sign-off, part n/a    n/a   n/a    n/a      n/a     n/a
r20a  gated RTL, placer's gates     sign-off, part +0.654 0     +0.064 2        0       n/a
r20b  gates at their registers      sign-off, part +0.763 0     +0.071 1        0       n/a
r20   whole sign-off of r20b        sign-off       +0.763 0     +0.071 1        0       50.6%
r20c  ring writer tables regrouped  sign-off, part +0.726 0     +0.076 2        0       50.6%
r20w  whole-run power of r20c       sign-off, part n/a    n/a   n/a    n/a      n/a     n/a
r20x  extra DRC rules on r20c       sign-off, part n/a    n/a   n/a    n/a      0       n/a
r21   release 1.2, clean rebuild    sign-off       +0.726 0     +0.076 2        0       50.6%
r22f  ECO patches, function part    sign-off, part n/a    n/a   n/a    n/a      n/a     n/a
r23   base with 158 spare groups    sign-off       +0.716 0     +0.066 4        0       51.5%
r24a  first ECO, frozen and goals   sign-off, part n/a    n/a   n/a    n/a      n/a     n/a
r24b  ECO taps without relays       sign-off, part n/a    n/a   n/a    n/a      n/a     n/a
r24p  ECO, all but function part    sign-off, part +0.717 0     +0.065 n/a      0       51.5%
r25   ECO, whole, stopped           sign-off, part +0.717 0     +0.065 n/a      n/a     n/a
r25r  ECO, figures of the record    sign-off, part +0.717 0     +0.065 n/a      n/a     n/a
r26   release 1.3, base             sign-off       +0.716 0     +0.066 4        0       51.5%
r26e  release 1.3, ECO              sign-off       +0.717 0     +0.065 n/a      0       51.5%
r27   repairs, first layout         sign-off, part +0.675 0     +0.025 n/a      n/a     55.2%
r28   repairs, band A over the pins sign-off       +0.727 0     +0.050 16       0       55.4%
r29a  skid buffer of 60 words       GDS            n/a    n/a   n/a    n/a      n/a     56.5%
r29b  6-bit PES beats, shared ties  GDS            +0.77  0     n/a    33       0       55.8%
r29c  r29b, no GPL repair buffers   GDS            n/a    n/a   n/a    n/a      n/a     55.9%
r29   whole sign-off of r29b        sign-off       +0.608 0     +0.075 33       0       55.8%
===== ============================= ============== ====== ===== ====== ======== ======= ======

All r02 runs are on the working tree of commit 998ac52 with the flow
changes of run 2, and the r03 runs on commit 868b7f1 with those of run
3. r03a was judged by sign-off on slack, electrical, structure and clocks
only. r04 is the whole sign-off of the r03a layout at commit a69220c. r05
is the r03a flow with the Metal5 straps between the rails, judged on
slack, power, drop and routing only; its drop is 0.55% against 4.40% in
r04. Run records: r01 in the first synthesis record, r02a to r02c in the
record of the first route, r03a and r03b in the record of the layout
items, r04 to r06 in records of their own. r06 is the whole sign-off at
commit e5fc220. r07a and r07b were judged on slack and electrical only,
on the RTL of commit 6df4f51 (record of run 7). r08 is the whole
sign-off at commit 145b220 that wrote runs/signoff.csv, and r09 the
whole sign-off of the same layout at the RTL freeze, commit 681f8f4
(SIGNOFF PASS in both). The r10 trials of the bus on TopMetal1 were not
judged by sign-off (record of run 10). r11 is the whole sign-off of the
same layout at commit 6530951, after two new tests in the sections run
(SIGNOFF PASS). The trials r10e to r10g ran on later commits in a
scratch copy, and r12 is the whole sign-off of r10g's layout at commit
cf5effd: SIGNOFF PASS, but the own check of the drop at clock-tree cells
failed, and that layout was withdrawn (record of run 10).

r13 is the cell breakdown of the r11 layout and four trials that were
not judged by sign-off (record of run 13). r14a to r14c ran on the
working tree of commit fdfb758's parent and were judged on slack,
electrical, power, drop and routing only (record of run 14); r14c is the
layout of commit fdfb758. r15 is the whole sign-off of commit 2dd3a45,
which failed routing and DRC at one TopMetal1 notch that the route ECO of
commit 7fb7741 joins (record of run 15). r16 is the release run, the
whole sign-off with the release bars from a clean checkout of commit
5ece17a with an empty build folder (record of run 16).

r17a and r17b are layouts of the RTL of the continuity ECO (commit
09b4062), with the pins placed afresh and at their release 1.0
positions, judged by sign-off on slack, electrical and routing only. r17
is the whole sign-off of the r17b layout at commit 999b420, which wrote
runs/signoff.csv (record of run 17). r18 is the release run,
the whole sign-off with the release bars from a clean checkout of commit
7ef78c7 with an empty build folder (record of run 18). r18c is the rtl
check alone on the r18 layout, and r18d the rtl check alone on a layout
of the release 1.1 RTL synthesized with the rewrites that are hardest to
prove left out, at commit f1ef0a2 (note on the rtl check's undecided
points). r19 is the power analysis of the r17 layout by unit, with the
enable duty of its load-enabled registers measured on the synthesized
netlist and the predicted saving of gating them (record of run 19).

r20a and r20b are layouts of the gated RTL (commit 0568875), with the
clock gates where the placer put them and moved to the median of their
registers, judged by sign-off on slack, electrical, routing, clocks and
power only. r20 is the whole sign-off of the r20b layout at commit
377a948, which failed the rtl check and own check 10 (record of run
20). r20c is the layout of commit f77bd27, judged with --record on the
checks whose figures runs/signoff.csv keeps and on the rtl, equivalence,
grid, drop, electrical and clock checks. r17w and r20w are the power
check alone over the whole workload run on the r17 and r20c layouts
(``make power-whole-run``), and r20x the kit's extra DRC rules on the
r20c layout. r21 is the release run, the whole sign-off with the release
bars from a clean checkout of commit dc7bc20 with an empty build folder,
beside the locked copies (record of run 21).

r22f is the sign-off command's function part (lock, design, bench,
coverage and mutants) on the patched copies of the release 1.3 ECO, at
commit fdc8219, before any layout of the ECO (record of run 22).

r23 is the whole sign-off of the release 1.2 RTL laid out with the spare
groups, the base of release 1.3, at commit 7986496, which wrote
runs/signoff.csv (record of run 23). r24a is the frozen, equiv, rtl,
structure and goals checks on the first layout of the ECO, which counted
two added cells, and r24b the first run of all but the function checks,
stopped at its electrical failure once seen. r24p is the sign-off
command's every check but bench, gatesim, coverage, mutants and record
on the ECO's layout at commit a27e9a2 (record of run 24).

r25 is the whole sign-off of the ECO's layout at commit 0ea0b7a with
--record and 14 cores, stopped after 20 checks had passed (lock to sdc),
when the kernel had ended four of its C++ compilers for lack of memory.
Beside it, the power check over the whole workload run (``make
power-whole-run`` on the ECO) had started a build of its own, and each
build of the testbench took up to 8.4 GB. r25r is the sign-off command's
checks that give the record's figures (bench, size, placement, routing,
parasitics, corners, slack, constrained, exceptions, sdc, clocks,
electrical, power, ir, frozen and goals) on the same layout, alone, with
--record: all 16 passed and goals 9 of 9, in 70 minutes, and it wrote
the ECO's rows of runs/signoff.csv (setup +0.717 ns, hold +0.065 ns,
power 59.66 mW).

r26 is the release run of release 1.3, one ``make signoff`` with the
release bars from a clean checkout of commit 8ab53a2 with an empty build
folder, beside the locked copies (record of run 26). Its row r26 gives
the sign-off of the base layout and row r26e that of the ECO's layout;
the documents name both as run r26.

r27 is the first layout of the five repairs of the section and record
paths at commit faa2e6a, with the flow's own timing, whose whole sign-off
was stopped after 20 checks had passed, when the floorplan check failed
on ten AXI pins outside band A (record of run 27). r28 is the whole
sign-off of the layout with band A held over the frozen side pins, one
``make signoff`` with --record on a clean clone of commit dbba7a3, which
wrote runs/signoff.csv and ended in SIGNOFF FAIL on the packet_cycles
goal alone (record of run 27).

r29a, r29b and r29c are layouts from synthesis to GDS at 8 threads in
the working tree, judged by the own utilization check on their final
layouts; r29b's WNS is the flow's own, and of r29a and r29c only the
utilization was kept. r29a has the skid buffer of 60 words, r29b adds
PES queue entries of 6 beat bits and shared SRAM tie cells (commit
8df29d8), and r29c discards the buffers of the timing-driven global
placement's repair, which was undone. r29 is the whole sign-off of the
r29b layout, one ``make signoff`` with --record on a clean clone of
commit 176331c (record of run 29).
