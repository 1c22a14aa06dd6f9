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
commit e5fc220.
