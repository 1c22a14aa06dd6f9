.. ==============================================================================
.. design_review.rst : review findings of the design and their fixes
.. ==============================================================================

==============================
Bardejov-TSD design review
==============================

1. First review
===============

The plan was reviewed against the requirements before any design work,
in three independent readings. The first pushed ordinary traffic through
the design, the second worked limits, errors and mode changes, and the
third recomputed the budgets. Each finding has a failing case that was
worked through the plan, and its fix stands in the specification or the
interface specification.

The testbench runs are named by their plusarg (+test=NAME). The status
of each finding in the first table is that of the release run r16 at
commit 5ece17a, whose whole sign-off ran all 11 testbench runs on the RTL
and on the synthesized and final netlists, and every run passed. Layout
figures come from run r16 unless another run is named. The reset run
also passes in four-state simulation since the assertions that read an
unknown reset as asserted were corrected (record of run 14).

The findings are listed in the table below. R marks a serious finding and
M a minor one.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two packets of one ID are read back to back after a stall. The
       first packet's end-of-packet updates reach the context after the
       second has read and written it. A spanning section is lost, two
       records share a ring offset and the continuity counter is undone.
       A command at the end of a host packet misses the next lookup the
       same way.
     - serious
     - CTX0 is written only at C6. The section assembler and ring writer
       own their per-ID state and take the next index at C3, and the
       reader waits after a command packet until its commands have taken
       effect (the specification, sections 3.2 and 3.3).
     - +test=continuity (back-to-back packets of one key with a spanning
       section), +test=commands: pass
   * - R2
     - Ports 0 and 1 both carry PID 0. With a key of the PID alone they
       share one context, so every packet fails the continuity check and
       their sections interleave.
     - serious
     - The key is the port and the PID, 16 bits (the interface
       specification, section 4.2).
     - +test=continuity, one PID on three ports with other modes and
       counters: passes
   * - R3
     - Without relocation, inserting 128 keys into two banks of 256
       entries fails at least once with 75% probability.
     - serious
     - An insert looks for the key in both choices, then relocates up to
       64 times (the interface specification, section 6.3).
     - +test=hash, 192 keys with removals and re-inserts: passes
   * - R4
     - With the HASH macros in band B and a register on each side of
       every channel crossing, the context loop takes nine cycles against
       seven.
     - serious
     - C1 and C3 cross the channel in one cycle and are binding paths
       (the specification, sections 3.2 and 12.4).
     - Closed by the sign-off timing of run r16: no setup failure at the
       slow corner (worst core_clk slack +0.388 ns)
   * - R5
     - A power virus of 12-byte sections needs 15 sections a packet, 120
       cycles at K = 8, so the packet rate reads 120 cycles against 47
       and the ports drop 22% of packets.
     - serious
     - The virus uses sections of at least 128/K bytes. The packet rate
       is measured while a packet-mode backlog drains, and the section
       rate has its own goal (the specification, section 12.2).
     - Closed by run r16: +test=workload gives packet_cycles 47.0 and
       section_cycles 15.96 at K = 4 (63.84 against 64) since the header
       queue of point P5, and the sign-off goals check passes both
   * - R6
     - A core reset falls after 6 of 16 beats of a burst. The
       interconnect takes the next burst's beats as the rest of the old
       one, and an old response releases a new write pointer.
     - serious
     - The AXI master drains before the core enters reset and publishes
       no pointer for abandoned data (the interface specification, section
       9.1).
     - +test=drain, a core reset at each of the 16 beats with responses
       outstanding, and +test=axi with the protocol checker: pass
   * - R7
     - bist_start rises mid-packet and mid-burst. The macros forbid an
       access one cycle either side of a BIST_EN change, no Liberty arc
       checks it, and March patterns reach DRAM.
     - serious
     - BIST quiesces the block, holds it in reset with MEN low, changes
       BIST_EN between idle cycles and ends in the initialization pass
       (the specification, section 9.3).
     - +test=bist in mid-burst: passes in run r16. The project's BIST
       check passes on the final netlist of run r16 (10,250 cycles)
   * - R8
     - A PCR stamped after the packet buffer waits up to 708 cycles for
       the rest of its packet and 329 for the reader, so its stamp varies
       by up to 2.7 us.
     - serious
     - The front end stamps the arrival of the PCR's last byte and keeps
       it in a spare slot word (the interface specification, section 3.4).
     - +test=stream, PCR stamps at light and aligned load: passes
   * - R9
     - The channel is 167 um wide. The bus, payload, sections, lookup,
       commands and BIST wiring need about 523 wires against about 500
       tracks of Metal2 and Metal4.
     - serious
     - The bus runs on TopMetal1 and each band has its own BIST engine
       (the specification, section 10). The remaining count is re-derived in
       section 3, point P2.
     - Closed by the global route of run r16: 2 gcell edges over the
       derated capacity and none over the real tracks, in a channel of
       571.57 um. The bus runs in the channel on Metal2 and Metal4, not on
       TopMetal1 (decision D4), and since run 14 the TopMetal1 supply
       straps cross the channel
   * - R10
     - The instance budget had no row for the clock, scan enable and
       reset trees, port buffers, tie cells and hold cells, about 2,400 to
       3,900 instances, so the rule for K would push it towards 4.
     - serious
     - A fixed overhead row of 4,400 instances. K is still set after the
       first synthesis within 4 to 16 (the specification, section 12.1).
     - Closed by the breakdown of run 13: the layout adds about 16,000
       instances against the 4,400 of the overhead row, and each kind
       serves a limit. The fanout limit of 8 alone needs 6,185 repair
       buffers. Run r16 has 48,548 synthesized cells against the
       specification's planned 48,600, and 65,560 placed instances
   * - M1
     - A filter write at sweep index 17 hides filter 17 from every busy
       comparator, so a section matching only filter 17 is lost.
     - minor
     - A filter write waits until no comparator is busy (the interface
       specification, section 6.4).
     - +test=workload, filter writes while every comparator is busy:
       passes
   * - M2
     - Insert X while Y holds h0(X), remove Y and insert X again. X is
       then in both banks, and a later remove leaves a live copy.
     - minor
     - An insert looks for the key in both choices first (the interface
       specification, section 6.3).
     - +test=hash: passes
   * - M3
     - Filters are not cleared by a reset and are unknown after power-up
       and BIST, so old or unknown filters can match.
     - minor
     - The initialization pass writes every filter with a value that
       never matches (the specification, section 3.3).
     - +test=reset and +test=bist, a filter range not rewritten after
       a reset and after BIST: pass
   * - M4
     - Round robin over slots can read a port's newer slot before its
       older one.
     - minor
     - Round robin over ports, and each port's slots in arrival order
       (the specification, section 3.1).
     - +test=axi, a held write channel that fills both slots of every
       port: passes
   * - M5
     - After a bus reset the output stays zero for four bus cycles, not
       two, because the synchronizer adds two.
     - minor
     - The interface specification, section 9.3, counts from the ports.
     - +test=reset, a bus reset alone with the first word checked:
       passes
   * - M6
     - The read access column gave the Liberty table minimum, so the
       macro read paths looked faster than they are.
     - minor
     - The specification, section 5, gives the whole range of the kit's
       slow table. The two-port 512x32 takes 6.45 to 6.86 ns, 7.21 ns
       with the 5% derate.
     - Sign-off timing of run r16: setup passes at every macro read. The
       worst core_clk setup path is now a CRC path of the section
       assembler, +0.388 ns
   * - M7
     - The channel cannot be next to both CTX and HASH, whose east edges
       differ by 138 um.
     - minor
     - The hash bank logic is placed at the channel's west side, with
       HASH as close as the rows allow (the specification, section 10.3).
     - The layout of run r16: HASH0 and HASH1 end at x = 1,418.40 um,
       0.11 um from the channel's west side

2. Second reading
=================

A second reading of the plan found the cases in the table below. Each is
settled in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix and status
     - Covered by
   * - S1
     - A hash remove or context write waits until no packet or section
       of its index is in flight. A section that is partly received
       needs packets that the reader holds behind the command, so the
       block deadlocks.
     - serious
     - Settled. The command waits only for packets already read and
       sections already complete, and discards the open section without
       a count (the interface specification, section 6.4).
     - +test=commands, with sections half received: passes
   * - S2
     - The only core reset drained the AXI master, so nothing could
       initialize the master at power-up or after a system reset shared
       with the interconnect.
     - serious
     - Settled. A new hard reset port, axi_rst_n, clears the whole core
       domain without a drain (the interface specification, section 9.2).
     - +test=reset, power-up at minimum lengths and the hard reset
       alone in traffic: passes
   * - S3
     - An asynchronous core reset clears the ring writer at once while
       the AXI master still runs, so the master's requests change under
       it during the drain.
     - serious
     - Settled. core_rst_n is sampled by a synchronizer, so the core's
       reset asserts synchronously, and the master ignores its requests
       from the cycle before (the interface specification, section 9.1).
     - +test=reset and +test=drain: pass
   * - S4
     - A hash insert that failed after 64 moves left the last evicted key
       out of the table, and so silently deleted another active ID.
     - serious
     - Settled. Every move is undone in reverse order and the table is
       left as before (the interface specification, section 6.3).
     - +test=hash, a failing insert leaves the table unchanged:
       passes
   * - S5
     - Full-ring behaviour was undefined. A stall on a full ring stops
       the packet path, which also carries the host's read offset update,
       so the block deadlocks.
     - serious
     - Settled. A record that does not fit is dropped whole and counted,
       and the packet path never stalls on a ring (the interface
       specification, section 5.1).
     - +test=ring: passes
   * - S6
     - Sections whose packets stop arriving hold their pages and entries
       forever, and after enough of them every new section is dropped.
     - serious
     - Settled. The open section that has gone longest without a packet
       is evicted and counted (the interface specification, section 7.1).
     - +test=sections, page exhaustion with stale eviction: passes

The design decisions that deviate from the plan or refine it are listed
in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 35 20

   * - ID
     - Decision
     - Reason and where it stands
     - Covered by
   * - D1
     - The PES parser keeps no split-header state across packets. A PES
       header that is split across packets gives a record with the
       truncated flag set.
     - It removes per-ID state from the parser, and with it the hazards
       of R1 (the interface specification, section 5.3).
     - +test=stream, PES parsing and truncation: passes
   * - D2
     - A new top-level port, axi_rst_n, at the east edge.
     - The hard reset of S2 (the interface specification, section 9.2).
     - +test=reset: passes
   * - D3
     - A port locks after 3 good packets in a row and unlocks after 3 bad
       ones.
     - The plan named lock and loss counts without values (the interface
       specification, section 3.2).
     - +test=stream, sync loss and relock: passes
   * - D4
     - The bus runs between its two register stages in the channel on
       Metal2 and Metal4, not on TopMetal1.
     - With its 289 nets held to TopMetal1, detailed routing diverged
       (violations rose from 35,000 to 120,000), because the LEF's
       TopMetal1 track pitch of 2.28 um is below the layer's width plus
       spacing of 3.28 um. The requirements allow the bus in the channels
       (run r02a). On tracks at 3.28 um the router still took Metal4 or
       Metal2 for 37 of the 144 wires at best (trials r10a to r10d). With
       the channel free of cells over the bus's span and Metal2 and
       Metal4 closed there, all 144 wires crossed on TopMetal1 and
       sign-off passed, but the drop at clock-tree cells rose to 1.55%
       against 1.2% (trial r10g, run r12).
     - Routing and DRC of r02c, r03a and r09: clean
   * - D5
     - A section_length below 4 ends the packet's sections and counts in
       section_drops (the interface specification, section 7.1).
     - Such a section has no room for its CRC. The rule lets at most one
       section start in a packet word, which shortens the parse path.
     - +test=sections: passes
   * - D6
     - A status record counts itself in records_written, or in
       ring_full_drops when it does not fit (the interface
       specification, section 8.2).
     - The counters are read as the record is sent, after the ring
       writer has placed it.
     - Every run that requests status: passes
   * - D7
     - The comparator count K is 4.
     - Every K from 4 to 16 synthesizes above the planned 31,000 cells,
       and 4 comes nearest (run r01).
     - Run r01
   * - D8
     - The section assembler takes a section-mode packet whole into a
       skid buffer of one packet and the last 13 words of the packet
       before it, and waits there for a page while complete sections
       hold the pages.
     - Every section takes at least one 256-byte page, and the reader
       cannot pause within a packet, so a packet of short sections can
       need more pages than are free behind busy comparators. A limit on
       the pages that hold complete sections lets two such packets meet,
       and a reservation of a packet's worst case starves while open
       sections hold pages.
     - +test=sections, paced cases: passes. +test=workload, section
       rate phase: 15.94 cycles a section

3. Points found while deriving the specification
================================================

The points in the table below were found by reasoning while the
specification's sizes and margins were derived. They are not yet settled
by a run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - Packet headers are at least 47 cycles apart and the context loop
       is 7 cycles long, so two headers are never in the loop and the C5
       forward can never fire.
     - minor
     - None yet. The requirements ask for the forward, so it is kept.
       Its select logic leaves surviving mutants unless a check shows it
       unreachable (the specification, section 13).
     - Mutant run r04: the forward holds no drawn survivor; 25 of 30
       mutants over all modules were caught. The assertion a_no_forward
       of the packet ID lookup holds in every testbench run, and
       +test=workload drives a context write just ahead of a header of
       its index. Checked again for the continuity ECO of release 1.1,
       which adds the duplicate compare and the indicator to C5 and keeps
       the loop at seven stages: +test=duplicates has a duplicate start
       back to back with its original, the closest case of two headers of
       one index, and a_no_forward holds through it.
   * - P2
     - The channel crossings derived from the internal interfaces come to
       about 416 wires, not 230. They take 68% of the 613 tracks of
       Metal2 and Metal4 in a channel of 147 um.
     - serious
     - None yet. The filter write (136 wires) is narrowed first if the
       global route overflows (the specification, section 10.3).
     - Global route of r03a: 11 gcell edges over the derated capacity,
       none over the real tracks
   * - P3
     - The plan gave 6.6 to 7.2 ns for the two-port 512x32 read. The
       kit's slow table gives 6.45 to 6.86 ns, so 7.2 ns already held the
       5% derate, and the 7.6 ns with derate counted it twice.
     - minor
     - The specification, sections 5 and 12.3, uses the Liberty range
       and applies the derate once. The slack is 0.49 ns.
     - Sign-off timing of r02c: the worst core path is a macro read
       (u_axb1 B_DOUT to its capture flop), +0.780 ns
   * - P4
     - The BIST limit of 12,000 cycles includes the AXI drain, whose
       length depends on the interconnect's response time.
     - minor
     - None yet. The engines take 10,240 cycles, which leaves about 1,760
       for quiescing and the drain (the specification, section 9.3).
     - +test=bist: 10,260 cycles from bist_start to bist_done
   * - P5
     - A section's header is read from its page only in a cycle with no
       page write to banks 0 and 1, and a packet of short sections
       writes them most of its 47 cycles. With one header held ahead,
       the comparators ran empty for 3 cycles a packet, and
       section_cycles read 16.01 at K = 4 (64.04 against the goal of 64).
     - serious
     - Fixed: four headers queue behind the one offered (the
       specification, section 4.3). section_cycles is 15.96 (63.84).
     - +test=workload, section rate phase: 15.96; the whole sign-off of
       run r08 judges the goal
