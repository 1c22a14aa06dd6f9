.. ==============================================================================
.. r24_eco_layout.rst : the scrambling-control ECO on the spare cells
.. ==============================================================================

===================================================
Run 24: the release 1.3 change as a metal-only ECO
===================================================

The change of release 1.3 (interface specification, section 13) is made
on the base layout of run 23 by ``make eco-layout``. The ECO script
(flow/eco.tcl) reads the base's final database, reconnects spare cells
(specification, section 10.7), routes the touched nets again and writes
the fill stage of the flow variant eco, from which the flow's report and
GDS steps run. It takes 31 seconds at 8 threads. The patched RTL, model
and testbench are those of run record 22, with the one change to the RTL
patch that is described below.

Run r24p is the sign-off command on signoff/tsd_eco.toml with every check
but the function checks (bench, gatesim, coverage, mutants) and record,
at commit a27e9a2:

::

    signoff run signoff/tsd_eco.toml --only lock,design,size,equiv,rtl,structure,crossings,frozen,timing,layout,decks,rebuilt,levels,goals,faults --out OUT -j 4

It ran beside the whole sign-off of the base (run r23), so each of the
two took longer than alone. Its verdict is given in section 3.

1. Trials
=========

Three faults were found and mended before run r24p.

* The frozen check of a first ECO layout (run r24a, frozen, equiv, rtl
  and goals only) gave cells_added 2. The two tie-high spares that held
  the spare flip-flops' reset pins high had no connection in the base,
  so the comparison of the two layouts did not count them as cells of
  the base. The ECO now takes the high level from a spare inverter whose
  input stays tied low, and the tie-high cells stay unused
  (specification, section 10.6). cells_added is 0.
* The base-layer comparison of that layout showed 6 shapes of TopMetal1
  and 12 of TopVia1 changed, although the ECO's nets are routed on
  Metal2 to Metal5. Two of the touched nets, bit 6 of the header word
  and a buffered copy of bit 7, had TopMetal1 segments in the base, and
  a touched net is routed again from scratch. The ECO now touches no net
  whose base wire reaches TopVia1 or above, and takes such a signal from
  another copy in its buffer tree.
* A first run like r24p (r24b, stopped once this was seen) failed the
  electrical check at the slow corner in both modes:

  ::

      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer7554/X 307.3 fF (at most 300)

  rebuffer7554 (sg13g2_buf_1) drives the copy of header bit 6, and the
  ECO had added three loads 250 to 330 um from its pins. A tap now takes
  the copy with a pin nearest to the new load, and where no copy has a
  pin within 100 um, a spare buffer beside its nearest pin relays the
  signal on a net of its own. Nine such relays are used. The electrical
  check then passed (19 of 19 items).

Equivalence needed one change of the RTL patch. The patched RTL first
held slot_scrambling with the other slot fields on the slot's gated
clock. eqcheck did not pair that register with the spare flip-flop on
the free clock and its hold multiplexer, and ended INCONCLUSIVE after
its budget of 600 s with the points

::

    diagnosis: points that differ, with registers paired by name or behaviour (6): _19918_[0]:clock, _19918_[0]:data, ...

The patch now writes slot_scrambling on the free clock with the slot's
load enable, as the spare cells build it (commit 4f1a949). The ECO also
names the spare flip-flops' output nets after the RTL's registers
(u_pes_parser.g_ticket[N].slot_scrambling[B]). A direct proof of the
final netlist against the patched RTL with the base synthesis' hints
still ended INCONCLUSIVE (no relation between the registers found in
600 s), because the hints describe the base synthesis and not the
patched one. ``make equivalence-eco`` therefore proves the final netlist
in two steps: the patched RTL against its own synthesis with that
synthesis' hints (4,319 compare points, 12 s), and that synthesis
against the final netlist gate for gate (43,103 points, 87 s). Both
steps are full proofs.

2. The ECO
==========

The ECO uses 28 of the 3,318 spare cells, in 9 of the 158 groups, as
``make spare-usage`` gives them in the table below. No cell is added,
removed, moved or resized.

========= ====== =====
Role      Cells  Used
========= ====== =====
dff0, 1   316    4
mux0, 1   316    8
buf0, 1   316    9
inv0, 1   316    3
nor0, 1   316    2
and0      158    2
Others    1,580  0
Total     3,318  28
========= ====== =====

The spare flip-flops that the change uses stay out of the scan chains.
The own check of scan shift on the ECO's final netlist reads 12,924
flip-flops in 16 chains and 316 flip-flops in no chain, all of them
spares, 4 of them used. Release 1.2 had the same 12,924 flip-flops in
its chains and none outside them.

The ECO's own timing of the changed endpoints, the worst of each pair,
from global-route estimates after routing, is given in the table below
(hold at the fast corner).

========================================= ========= =========
Endpoint                                  Setup     Hold
========================================= ========= =========
spare_088_dff0/D, dff1/D (slot 0)         +4.183 ns +0.271 ns
spare_077_dff0/D, dff1/D (slot 1)         +3.883 ns +0.306 ns
u_pes_parser.pes_desc_q[2], [3]           +3.700 ns +0.366 ns
u_pes_parser.g_ticket[0, 1].slot_header   +4.324 ns +0.323 ns
========================================= ========= =========

No endpoint fell short of the flow's hold margin of 0.1 ns, so no spare
delay cell is used. The router left no violation and check_antennas
found none.

3. Layers and frozen figures
============================

The sign-off command's frozen check compares the ECO's final DEF with the
base's. It passed all nine items (base_layers, pins, pin_order, outline,
ports and the layers TopVia1, TopMetal1, TopVia2 and TopMetal2) with the
figures cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0
and nets_rerouted 59.

The own check of the base layers (``make check-base-layers``) compares
the two GDS layer by layer. Every placed instance stands where it stood,
and the 11 base layers below Metal1 are equal. The masks that change are
listed in the table below, with their changed shapes (XOR polygons).

=========== ======== ======== ===========
Mask        Layer    Polygons Area (um2)
=========== ======== ======== ===========
Metal2      10/0     219      196.144
Via1        19/0     72       2.480
Via2        29/0     261      9.369
Metal3      30/0     128      757.200
Via3        49/0     83       2.996
Metal4      50/0     71       685.732
Via4        66/0     60       2.166
Metal5      67/0     30       452.360
=========== ======== ======== ===========

Metal1, TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, as
are the 11 base layers. Layer 235/4, a box inside the kit's SRAM cells
that the kit's layer map does not name, is compared as a base layer.

4. Sign-off of the ECO's layout
===============================

Run r24p's lines, in the order in which the checks ended:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  placement    3 of 3 items passed, 115 s
    PASS  antenna      1 of 1 items passed, 122 s
    PASS  crossings    6 of 6 items passed, 160 s
    PASS  grid         7 of 7 items passed, 190 s
    PASS  electrical   19 of 19 items passed, 288 s
    PASS  parasitics   3 of 3 items passed, 290 s
    PASS  corners      12 of 12 items passed, 300 s
    PASS  slack        39 of 39 items passed, 301 s
    PASS  frozen       9 of 9 items passed, 339 s
    PASS  exceptions   3 of 3 items passed, 4300 s
    PASS  clocks       16 of 16 items passed, 4300 s
    PASS  constrained  19 of 19 items passed, 4300 s
    PASS  sdc          21 of 21 items passed, 4301 s
    PASS  routing      6 of 6 items passed, 4644 s
    PASS  equiv        6 of 6 items passed, 4645 s
    PASS  power        4 of 4 items passed, 4708 s
    PASS  macros       23 of 23 items passed, 4825 s
    PASS  lvs          14 of 14 items passed, 4841 s
    PASS  ir           2 of 2 items passed, 4878 s
    PASS  rtl          7 of 7 items passed, 5098 s
    PASS  drc          3 of 3 items passed, 5159 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    ERROR goals        7 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF FAIL tsd_eco (not signed off): 26 passed; failed: goals; not applicable: levels, faults; not run: bench, coverage, mutants, gatesim, record

The run took 86 minutes. Every check that it ran passed but goals,
whose two errors are the testbench's figures bench_packet_cycles and
bench_section_cycles, which only the bench check measures and which this
run left out. The other seven goals passed: power 59.66 mW (at most
72.0), the die area, and cells_added, cells_removed, cells_resized and
cells_moved at 0. The function checks of the ECO (bench, gatesim,
coverage, mutants) were not run on this layout. Run r22f ran bench,
coverage and mutants on the first form of the RTL patch, and ``make
eco-bench`` passes all twelve runs on the patch as it stands.
The lock line compares the unpatched tb/ and model/ and the limits with
the locked copies. The ECO's figures against the base's (run r23) are
given in the table below.

=============================== ================ ================
Figure                          r23 (base)       r24p (ECO)
=============================== ================ ================
Setup, core_clk (slow)          +0.716 ns        +0.717 ns
Hold (fast)                     +0.066 ns        +0.065 ns
Power, power-virus window       59.65 mW         59.66 mW
IR drop, VDD and VSS            0.289%, 0.257%   0.293%, 0.257%
Placed instances                62,426           62,426
Utilization (own check)         51.55%           51.55%
rtl points on random cycles     1 of 42,314      78 of 42,428
=============================== ================ ================

The rtl check of the ECO rests 78 points on random cycles, the classes
of run r21 (path_ready, pes_desc_q bits, engine_left and the PES queue's
entry beats), where the base's rested only path_ready. Its random runs
found no difference on them, and ``make equivalence-eco`` proves every
point.

5. Own checks on the ECO's layout
=================================

The own checks ran on the ECO's final layout (``make own-checks`` with
the ECO's files), with the parasitics of run r24p for the clock tree.
Their lines are given below.

::

    scan_shift: PASS, 16 chains shift exactly their length
    reset: PASS
    bist: PASS                       (bist_cycles=10250 bist_fail=0)
    utilization: PASS, 51.55% is within 52%
    clock_tree: PASS, every register clock pin has a propagated arrival
    tm2_spacing: PASS, no wide TopMetal2 line within 5.0 um of another over 50.0 um
    boundary_model: PASS
    abstract_access: PASS, 552 of 552 signal pins and 12 of 12 supply taps reached from outside the block
    beat_queue: PASS, 5771 points equal from reset on
    eco_rtl_equivalence: PASS       (4,319 compare points)
    eco_final_equivalence: PASS     (43,103 compare points)
    base_layers: PASS, 11 base layers equal
    ir_clock: PASS, every clock-tree cell within 1.2% (14.4 mV) on both rails

The clock-tree check reads core_clk at 1,190.8 ps of mean insertion and
236.3 ps of skew, and vbus_clk at 609.5 ps and 14.0 ps (typical corner).
The drop at the 2,634 clock-tree cells, from run r24p's voltage reports,
is 3.51 mV (0.293%) on VDD and 3.08 mV (0.257%) on VSS, within the 1.2%
of the own check. The own checks' bad-input tests
that are new in release 1.3 were seen to fail once each:
``test-eco-equivalence`` (a spare AND2 turned into an OR2; the proof
fails and names the gate) and ``test-base-layers`` (a spare cell moved by
one site; the check names it and the base layers that change).

6. Misses and open points
=========================

* The function checks (bench, gatesim, coverage, mutants) and the record
  check of signoff/tsd_eco.toml have not run on this layout, so
  runs/signoff.csv holds no figures of tsd_eco yet. The release run
  makes both.
* On the bad copy of ``test-eco-equivalence`` the second proof ends
  INCONCLUSIVE after its search budget (581 s), not with a difference
  found. It fails, and names the changed gate among its suspects and
  the spare flip-flops' registers as unpaired, but it takes ten minutes.
* A direct proof of the ECO's final netlist against the patched RTL did
  not finish within 600 s (section 1), so the proof is split at the
  patched synthesis.
* The group's tie-high cell cannot be used without the comparison of the
  layouts counting it as added (section 1 and specification, section
  10.6).
* The power-virus IR report and the integration notes still give the
  figures of release 1.2, not those of the ECO's layout.
