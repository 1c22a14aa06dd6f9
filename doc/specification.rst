.. ==============================================================================
.. specification.rst : structure, floorplan and budgets of the demultiplexer
.. ==============================================================================

==============================
Bardejov-TSD specification
==============================

1. Design
=========

Bardejov-TSD demultiplexes eight MPEG transport streams into per-ID rings
in DRAM. It is one flat block (level and top module ``tsd``) in IHP SG13G2
with 14 SRAM macros of the kit, and it runs on a 120 MHz core clock. The
block also carries the video decoder's 144-bit bus from its north edge to
its south edge through two register stages on the bus clock.

What is seen at the ports is given in the interface specification. This
specification gives the units, the memories, the clocking, the floorplan
and the budgets from which the RTL and the layout scripts are written.
Where a number here differs from the requirements, the requirements hold.

The main figures are listed in the table below.

============================== ===================================== =========================
Figure                         Value                                 Status
============================== ===================================== =========================
Core clock                     120 MHz (8.333 ns)                    target
Packet path                    one 188-byte packet in 47 cycles      target
Packet path bandwidth          3.84 Gb/s                             derived
Peak input                     eight ports, one byte every 4 cycles  target
Section rate                   one section every 64/K cycles         target
Filter comparators (K)         4 (4 to 16 accepted)                  set by run r01
Synthesized cells              48,600                                planned, the limit
Placed instances               58,447                                measured, run r21
SRAM macros                    14                                    fixed
Core outline                   2,764.80 x 1,840.86 um                frozen at RTL freeze
Utilization                    50.61% (52% target)                   measured, run r21
============================== ===================================== =========================

2. Units
========

The block contains the units in the table below. Each unit is one or more
modules, one module per file. SRAMs, clock gates and synchronizers are
used only through their wrappers (section 5 and section 9).

======================= =============================== ================================================== ================ ========
Unit                    Module (instance)               Function                                           Memories         Band
======================= =============================== ================================================== ================ ========
Port front end (x8)     port_frontend                   Byte capture, sync lock, error flags, packing      none             A west
                        (u_frontend_0 to u_frontend_7)  into 32-bit words, PCR arrival stamp
Input packet buffer     packet_buffer                   Slot writes of the eight ports, slot               IPB0, IPB1       A west
                        (u_packet_buffer)               bookkeeping, packet reader, time counter
Packet ID lookup        pid_lookup (u_pid_lookup)       Two-choice hash table, context loop, continuity    HASH0, HASH1,    A centre,
                                                        check, table commands                              CTX0             B channel
Section reassembly      section_assembler, crc32_word   Pointer field, open-section table, pages,          SEC0 to SEC3     B west
                        (u_section_assembler)           CRC-32 at 32 bits a cycle
Filter match            filter_match, filter_comparator K comparators, one filter a cycle each             FLT0, FLT1       B east
                        (u_filter_match)
PES parser              pes_parser (u_pes_parser)       Packet, PES data, PES header and PCR records       none             A centre
Ring writer             ring_writer, axi_write_master   Ring offsets, burst buffer, AXI4 write bursts,     CTX1, AXB0,      A east
                        (u_ring_writer)                 write-pointer publication                          AXB1
Control and status      control_status                  Commands, status records, the 17 counters          none             A centre
                        (u_control_status)
Reset control           reset_control, sync_2ff,        Reset sequencing, AXI drain request, BIST start    none             channel
                        reset_sync
Memory BIST             mbist (u_mbist_a, u_mbist_b)    March C- through the macro BIST ports              none             A and B
Pass-through bus        vbus_pipe (u_vbus_pipe)         Two 144-bit register stages                        none             channel
======================= =============================== ================================================== ================ ========

The sizing parameter ``FILTER_COMPARATORS`` (K) is held in the design's
package. It was set after the first synthesis to the value within 4 to
16 whose cell count came nearest the first estimate of 31,000 instances.
Every value gave more, and K is 4 (run r01, design review, decision D7).

3. Packet path and context loop
===============================

3.1 Packet path
---------------

Each front end locks to its stream as the interface specification,
section 3.2, describes, and writes taken packets as 32-bit words into a
slot of the input packet buffer. The buffer has 16 slots of 64 words, two
for each port. Words 0 to 46 hold the packet, and the spare words hold the
PCR arrival stamp and the error flags. The reader serves the ports in
round-robin order and each port's slots in arrival order, and reads the 47
words of a packet back to back. Payload words pass a seven-stage delay
line beside the context loop, so the lookup result and the first payload
word leave the loop together at C7.

3.2 Context loop
----------------

The lookup key is the port number and the PID (the interface
specification, section 4.2). The context loop has the stages in the table
below. C0 is the header word leaving the input packet buffer and C6 is the
write-back, so the loop takes the 7 cycles that the requirements allow.

===== ======== ==================================================================
Stage Band     Work
===== ======== ==================================================================
C0    A        Header word captured from the IPB read port
C1    A to B   Key formed, both hash indices computed and presented at the HASH
               address pins across the channel
C2    B        HASH0 and HASH1 read, data captured at their pins
C3    B to A   Key compare in both banks, context index presented at the CTX0
               read address across the channel, next-index notice to the units
C4    A        CTX0 read through port B, data captured at its pins, the
               discontinuity_indicator decoded from the second word
C5    A        Same-ID forward, continuity check and context update
C6    A        Write-back through CTX0 port A
===== ======== ==================================================================

C1 and C3 each cross the channel in one cycle, over about 2 mm of buffered
wire, because a register on each side would make the loop nine cycles.

The continuity check at C5 classes the packet as the interface
specification, section 4.4, requires. The discontinuity_indicator is in
the packet's second word, which is one stage behind the header word. At
C4 the indicator is decoded from that word (adaptation field present,
length byte not 0, bit 7 of byte 5) and registered, so C5 only adds the
indicator, the duplicate compare (the counter equals cc, the duplicate
bit clear) and the duplicate bit to the update. The registered indicator
is taken while the header is at C5, and the loop keeps its seven stages.
A duplicate leaves the C6 packet decision without delivery, as a packet
of an index in mode 3 does, so no unit acts on it. Only its context
word changes, with the duplicate bit set.
The forward at C5 takes the C6 write data when both stages hold the same
index, because the two-port macros have no collision handling. A read and
a write of one address in one cycle are never left to the memory.

Packet headers are at least 47 cycles apart, so two headers are never in
the loop at once. A table command writes CTX0 only while the loop holds
no packet, and the reader starts the next packet only after the command
has taken effect, so a header reaches C3 at the earliest 12 cycles after
a context write of its index. The forward therefore never fires (the
design review, point P1). The assertion a_no_forward of the packet ID
lookup fails when a header at C5, a command packet's included, takes a
forwarded word. It holds in every run of the testbench, and the workload
run (+test=workload) drives the closest case, a context write that ends
its command packet while a header of the same index waits in the input
packet buffer. The forward is kept because the requirements ask for it,
and section 13 lists what follows for its test.

A duplicate that the reader starts right after its original is the
closest case of two headers of one index. It starts 47 cycles after the
original, so it reads CTX0 at C3 44 cycles after the original's
write-back and finds the updated word in the macro. The forward does not
fire for it either. The duplicates run of the testbench holds the reader
with AXI back-pressure until both packets wait in the input packet
buffer, so the reader starts them back to back, and a_no_forward holds
through it. The cover point c_duplicate_back_to_back of the packet ID
lookup marks a duplicate at C5 whose original was at C5 47 cycles
before.

CTX0 holds the demultiplexing state of each index and is written only at
C6, by packet headers and by table commands. State that changes during a
payload stays in the unit that owns it. The section assembler keeps its
open-section table, and the ring writer keeps each ring's offsets in CTX1
with its own read-modify-write and forward. These units take the next
packet's index from the notice at C3, four cycles before its first word,
so a packet that follows one of the same ID sees its state.

3.3 Commands and initialization
-------------------------------

Commands travel on the packet path in order with the data packets of
port 7, and take effect as the interface specification, sections 6.1 and
6.4, requires. After a command packet the reader starts no packet until
the control unit reports that every command of that packet has taken
effect. Table commands reach the context loop only while it holds no
packet.

After every reset and after BIST each unit with memories runs its own
initialization pass. It clears the hash banks, both context banks and the
ring offsets and writes every filter with a value that never matches. The
pass takes 256 cycles, within the 300 cycles that the interface
specification, section 9.1, allows, and the front ends discard bytes until
every unit has finished.

3.4 Records
-----------

The PES parser builds packet, PES data, PES header and PCR records (the
interface specification, section 5.3). It keeps no header state from one
packet to the next, so a PES header that is split across packets gives a
record with the truncated flag set. The ring writer takes records from the
PES parser, the section assembler and the control unit, checks the fit in
the ring, writes them into the burst buffer and issues the AXI bursts. It
publishes write pointers only after the write responses (the interface
specification, section 5.4).

4. Sections and filters
=======================

4.1 Reassembly
--------------

The section assembler follows the interface specification, section 7.1.
A section is stored until it is complete in 256-byte pages of the
partial-section memory, which has 32 pages in four banks (eight pages in
each SEC macro). Up to 16 sections can be open. Each entry of the
open-section table is tagged with its context index and the time of its
last packet, so that the entry that has waited longest can be evicted when
the entries run out, or when open sections hold every page.

4.2 CRC
-------

The CRC-32 network takes 32 bits a cycle and handles tails of 1 to 4
bytes. It is derived by steps 1 to 4 of "A method of synthesizing
polynomial code encoders as combinational logic circuits", from the
CRC-32 polynomial of ISO/IEC 13818-1, Annex A.

4.3 Filters
-----------

The filter memories are read at index (cycle mod 64), one filter a cycle,
and the values and masks reach every comparator at once. A comparator
takes a complete section with a good CRC, holds its first 8 bytes and its
filter range, and compares them against each filter in turn. It finishes
after 64 cycles, so with K comparators a section clears every 64/K cycles
(8 cycles at K = 8). A filter write waits until no comparator is busy, so
that no sweep sees part of a change.

A section's first 8 bytes are read from its page (banks 0 and 1) only in
a cycle in which no page write uses either bank. A packet of short
sections writes them for most of its 47 cycles, so the assembler reads up
to four headers ahead into a queue behind the header it offers, which
covers 64 cycles of the comparators' demand at K = 4.

When every comparator is busy, complete sections wait in their pages. The
section assembler takes the words of section-mode packets into a skid
buffer of 60 words, one packet and the last 13 words of the packet
before it. Its ready output stays high while the buffer holds at most
13 words, counting those still on their way, so the reader starts the
next packet as soon as it has read one whenever no word waits for a
page. A word waits in the skid buffer while no page is free and a
complete section will free one, and the ready output then falls, so the
reader holds the next packet in the input packet buffer. Only when open sections hold every page is the
oldest open section discarded. A section in delivery frees each page
after its first once the delivery has read the page's last beat, and its
first page, which names the section, at its release.

5. Memories
===========

The design uses the 14 macros in the table below. Sizes are from the kit's
LEF. Read access is the clock-to-output delay of the port clock to its
data outputs (A_DOUT, B_DOUT) in the kit's slow Liberty
(slow_1p08V_125C) of each macro, taken from the cell_rise and cell_fall
tables of that arc over their whole range of clock slew (0.008 to
0.595 ns) and output load (0.8 to 64 fF). The figures carry no derate.

============= ================================ ==================== =============== ================ ============
Name          Macro                            Use                  Ports used      Size (um)        Read access
============= ================================ ==================== =============== ================ ============
HASH0, HASH1  RM_IHPSG13_1P_256x32_c2_bm_bist  Key table            single          416.64 x 118.78  5.02-5.44 ns
CTX0, CTX1    RM_IHPSG13_2P_256x32_c2_bm_bist  Contexts, offsets    A write, B read 702.83 x 136.97  5.15-5.57 ns
FLT0, FLT1    RM_IHPSG13_1P_64x64_c2_bm_bist   Filter values, masks single          784.48 x 64.36   5.04-5.46 ns
SEC0 to SEC3  RM_IHPSG13_1P_512x32_c2_bm_bist  Section pages        single          416.64 x 191.34  6.27-6.69 ns
IPB0, IPB1    RM_IHPSG13_2P_512x32_c2_bm_bist  Input packet slots   A write, B read 685.49 x 219.77  6.45-6.86 ns
AXB0, AXB1    RM_IHPSG13_2P_512x32_c2_bm_bist  AXI burst buffer     A write, B read 685.49 x 219.77  6.45-6.86 ns
============= ================================ ==================== =============== ================ ============

The same Liberty files give a setup of up to 0.97 ns and a hold of up to
1.38 ns at the macro inputs, both at the largest slews of their tables.
The hold is met with delay cells at the macro inputs, which the fixed
overhead of section 12.1 counts.

Each macro sits behind a wrapper (sram_sp_256x32, sram_sp_512x32,
sram_sp_64x64, sram_dp_256x32, sram_dp_512x32). Its inputs go straight to
the macro pins, and its read data is captured in a flip-flop placed at the
macro pins with no logic in between, because the read access takes up to
82% of the period. A read presented in cycle t returns its data in cycle
t+2. A write presented in cycle t is in the array at the end of cycle t.
The DLY pins are tied high, as the kit's datasheet of the macros
requires, and the BIST clock pins are on the core clock.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The block has the clocks in the table below. The two functional clocks
share no signal.

========= ========================= ============================== ======= ======
Clock     Port                      Period                         Setup   Hold
                                                                   uncert. uncert.
========= ========================= ============================== ======= ======
core_clk  core_clk                  8.333 ns (120 MHz)             0.25 ns 0.05 ns
vbus_clk  vbus_clk                  7.5 ns (133 MHz), asynchronous 0.22 ns 0.05 ns
shift     core_clk and vbus_clk     40 ns (25 MHz)                 0.25 ns 0.05 ns
========= ========================= ============================== ======= ======

The core clock tree starts from a root buffer at the centre of the
channel and feeds both bands, so that the context loop's crossings see
balanced clocks. The bus clock reaches only the two bus stages, the bus
reset synchronizer and their scan chain. The root and the measured trees
are given in section 10.5.

6.2 Resets
----------

The block has three reset ports, listed in the table below with what they
clear and their minimum lengths. Their behaviour at the ports is given in
the interface specification, section 9.

=========== ============================ ============================ ==========================
Port        Assertion                    Clears                       Minimum length
=========== ============================ ============================ ==========================
core_rst_n  Sampled by a two-stage       Core units, after the AXI    3 core_clk cycles
            synchronizer, synchronous    master has drained
axi_rst_n   Asynchronous, release        The whole core domain with   3 core_clk cycles
            through a reset synchronizer the AXI master, no drain
vbus_rst_n  Asynchronous, release        Both bus stages              2 vbus_clk cycles
            through a reset synchronizer
=========== ============================ ============================ ==========================

core_rst_n is sampled as data by a two-stage synchronizer (u_core_reset_sync),
so the core's internal reset asserts synchronously to core_clk. The reset
control then raises a drain request to the AXI master and, one cycle
later, asserts the internal reset of every core unit from a flip-flop. The
master ignores its request inputs from the cycle of the drain request on,
so the units' entry into reset cannot disturb it. It finishes every burst
whose address was issued, with zero strobes, and takes every outstanding
response. The internal reset is held until the drain has ended and
core_rst_n is high again, and then the initialization pass follows.

axi_rst_n is the hard reset of the core domain. It clears every core
flip-flop, the AXI master and the reset control included, at once and
without a drain, and its release passes a two-stage reset synchronizer
(u_axi_reset_sync). It must be asserted at power-up and with the reset of
the AXI interconnect. vbus_rst_n clears both bus stages at once and is
released through its own reset synchronizer (u_vbus_reset_sync). In test
mode every synchronizer is bypassed, so the reset ports drive the
asynchronous clears directly.

The minimum lengths are derived as follows:

* core_rst_n is sampled, so a low level may be missed at an edge that
  falls inside the setup and hold window. Three cycles span three rising
  edges, of which at least one is clean, so the first stage always
  captures the reset. The internal reset then lasts at least until the
  drain ends, and the tables are cleared by the initialization pass, so no
  pipeline length adds to the minimum.
* axi_rst_n and vbus_rst_n clear their flip-flops asynchronously, which
  needs only the minimum pulse width of the RESET_B pin (0.18 ns at a
  sharp slew and 0.85 ns at a slew of 0.52 ns in the slow Liberty of
  sg13g2_sdfrbpq_1). Their minimum lengths keep at least one full clock
  cycle in reset, so both synchronizer stages are cleared before the
  release is sampled.
  axi_rst_n has the same length as core_rst_n, so that one system reset
  generator can drive both.

6.3 Modes and corners
---------------------

The block is signed off in the modes in the table below.

=========== ======= ========= ================================================
Mode        scan_en test_mode Clocks
=========== ======= ========= ================================================
func        0       0         core_clk 8.333 ns, vbus_clk 7.5 ns
scan_shift  1       1         core_clk and vbus_clk at 40 ns
=========== ======= ========= ================================================

Both modes are timed at the slow corner (1.08 V, 125 C) for setup and
hold and at the fast corner (1.32 V) for hold, with parasitics from the
layout and a derate of 5% early and late on cells and nets.

7. Ports
========

The ports are listed by interface in the table below. Names, widths and
functions are in the interface specification, section 2. Budgets are in
ns from the mean clock arrival at the port registers. The internal budget
is the period less the setup uncertainty and the outside delay. Every
input is driven by sg13g2_buf_4 and every output drives 10 fF.

================== ============================================ ===== ======== ====== ======= ========
Interface          Ports                                        Pins  Edge     Input  Output  Inside
================== ============================================ ===== ======== ====== ======= ========
Streams            ts_data, ts_valid, ts_start, ts_error        88    west     3.3            4.78
AXI4 write         axi_aw*, axi_w* (outputs)                    125   east            4.4     3.68
AXI4 write         axi_awready, axi_wready, axi_b* (inputs)     9     east     4.2            3.88
Hard reset         axi_rst_n                                    1     east     note 1
Bus in             vbus_in                                      144   north    3.4            3.88
Bus out            vbus_out                                     144   south           3.4     3.88
Clocks, resets     core_clk, core_rst_n, vbus_clk, vbus_rst_n   4     north    note 1
BIST               bist_start, bist_done, bist_fail             3     south    4.17   4.17    3.92
Scan (shift mode)  scan_en, test_mode, scan_in, scan_out        34    south    10.0   10.0    29.75
================== ============================================ ===== ======== ====== ======= ========

Note 1. The reset ports are asynchronous. The wire from each reset port to
its synchronizer is held to half a period of the clock that releases it
(4.17 ns for core_clk, 3.75 ns for vbus_clk). The clock and reset ports
sit at the middle of the channel's north end, in line with the clock root
at the channel's centre. axi_rst_n sits
at the east edge with the AXI ports, because it comes with the
interconnect's reset.

All AXI outputs come from flip-flops, and all AXI inputs go into a
register slice at the east edge. The stream inputs and the bus are
registered next to their pins.

8. Internal interfaces
======================

The units are joined by the streams in the table below. Every stream is
registered at its source, and every unit runs on core_clk with the
internal core reset.

========================= ============================== ========================================================
Stream                    From, to                       Timing
========================= ============================== ========================================================
rd_*                      packet_buffer, pid_lookup      47 consecutive words a packet, stage C0
next_*                    pid_lookup, units              One-cycle notice at C3, 4 cycles before pp_first
pp_*                      pid_lookup, units              Words unchanged at C7, packet information constant from
                                                         first to last word
table_*                   control_status, pid_lookup     Level request until a done pulse, only while the loop is
                                                         empty
match_*, result_*         section_assembler,             Valid and ready for a section, result pulse after the
                          filter_match                   64-cycle sweep
filter_write_*            control_status, filter_match   Level request, done only when no comparator is busy
section_*, status_*       section_assembler and          Valid and ready, 64-bit beats, may be held back without
                          control_status, ring_writer    limit
ring_*, discard_*         control_status, units          Level request until done, discard as a pulse
drain_*                   reset control, AXI master      Request level, done when no burst lacks its response
count_*                   units, control_status          Amount from 0 to 15 added in that cycle
========================= ============================== ========================================================

The following rules hold between units:

* The path after the reader never stalls inside a packet. The reader
  starts a packet only when the ready outputs of every downstream unit
  are high, and every unit must then take the whole packet and all that
  it produces from it.
* A memory read presented in cycle t returns in cycle t+2. A unit never
  reads and writes one address in one cycle on the two ports of a
  two-port macro, and forwards instead.
* Every memory enable is low while the internal reset is asserted,
  because the BIST owns the macros then.
* Every unit with memories raises its done flag within 300 cycles after
  its reset ends, and the front ends take bytes only when all are done.

9. Test
=======

9.1 Scan
--------

Full scan uses 16 chains. Chains 0 to 14 hold the core_clk flip-flops and
chain 15 holds the vbus_clk flip-flops, so no chain mixes clocks and no
lockup latch is needed. No chain ends on the first stage of a
synchronizer. The scan ports are in the RTL with scan_out tied low.
Flip-flops are swapped for scan flip-flops after the floorplan, and the
chains are stitched by location after the first global placement. A
chain of n flip-flops takes n times 40 ns to load, and chains 0 to 14 are
balanced to within one flip-flop. The spare flip-flops of section 10.6
stay out of the chains.

9.2 Clock gating and power
--------------------------

Clock gates use the clock_gate wrapper around sg13g2_slgcp_1, with its
test enable driven by scan_en, so every gate is open while the chains
shift. A register bank with a load enable is clocked through a gate of
its own whose enable is the bank's load enable, so the bank's next-state
function is that of the load-enabled register. A bank whose fields share
one enable shares one gate.

Release 1.1 gated 5,192 flip-flops behind 86 gates (the comparator
headers, the open-section table, the stamps, tags and the command and
status registers). Another 5,122 load-enabled flip-flops ran on the free
clock, each with its hold multiplexer. At the power-virus window the
block drew 85.12 mW at the typical corner (run r17), of which sequential
42.09 mW, clock network 17.42 mW, macros 17.73 mW and combinational
7.88 mW. Run record 19 gives that power by unit and the enable duty of
every load-enabled bank, at the window and over the whole workload run.

The saving of gating a bank of n flip-flops whose enable is high in a
fraction d of the cycles is predicted from the typical Liberty views as
follows:

* The flip-flops' clock pins save n x 21.1 fJ a cycle (2.53 uW each at
  120 MHz), times 1 - d.
* The leaf buffers and wire of the tree below the new gate save their
  share of 0.882 uW a sink (11.51 mW of leaf tree over 13,054 sinks at
  the window), times 1 - d.
* The hold multiplexers are removed.
* The gate costs its own clock pin (14.6 fJ a cycle closed, 28.5 fJ
  open) and one leaf share on the tree.

Over the 243 banks of four or more flip-flops that the analysis found
(4,324 flip-flops), this gives 13.28 mW: 10.26 mW from the clock pins,
3.57 mW from the leaf tree and 0.10 mW from the hold multiplexers, less
0.65 mW for the new gates. The predicted window power of release 1.2 is
therefore 71.8 mW. The sign-off configuration holds a goal of at most
72.0 mW on it, 15% below release 1.1. The prediction leaves out the
upper tree, which is taken as unchanged, the wire of a gated net beyond
its leaf share, the repair buffers that the enables no longer need, and
the 474 flip-flops that synthesis marks as load-enabled but whose hold
condition needs two nets. The margin to the goal is therefore smaller
than the uncertainty of the estimate, and the measured figure decides.

The gated layout of release 1.2 draws 56.92 mW at the window (run r21),
28.20 mW below release 1.1 and 14.9 mW below the prediction. The change
by group is given in the table below (mW, typical corner).

================== ============ ============ ========
Group              Release 1.1  Release 1.2  Change
================== ============ ============ ========
Sequential         42.09        21.95        -20.14
Clock network      17.42        10.94        -6.48
Combinational      7.88         6.29         -1.59
Macros             17.73        17.74        +0.01
Total              85.12        56.92        -28.20
================== ============ ============ ========

The prediction put the power too high, on two counts. The 4,352
flip-flops that the first gated layout (run r20b) gates and release 1.1
clocked freely, matched by name, drew 4.82 uW each in the sign-off's
power of release 1.1 and 0.71 uW in r20b, so gating saved 4.1 uW a
flip-flop against the 2.53 uW times (1 - d) that the Liberty entry of
the prediction gave. The free trunk of the core clock tree also shrank
from 1,225 buffers (16.14 mW) to 540 (8.65 mW), because the leaves of
the gated banks now hang below their gates, where the prediction held
the upper tree as it was. Run record 20 gives the details. Over the
whole workload run the block draws 46.80 mW on average (run r20w),
against 76.46 mW for release 1.1 (run r17w).

The banks in the table below stay on the free-running clock. Banks of
one to three flip-flops save less than their gate would cost at most
duties, and a bank without a load enable saves nothing.

======================= ================================================ ======================
Unit                    Registers                                        Reason
======================= ================================================ ======================
Port front ends         sync_ok, pid_high_match, null and reserved PID   1 to 3 flip-flops
                        flags, pcr_present, request, request_keep,
                        locked, lock_run
Input packet buffer     write_active, write_slot, slot_newest,           1 to 3 flip-flops
                        slot_full (each port), host_command,
                        command_wait
Packet ID lookup        insert_op, undo, insert_failed, init_done        1 to 3 flip-flops
Section assembler       a_new_section, start_valid, starts_stopped,      1 to 3 flip-flops
                        discard_pending, rq_head, d_busy, d_known,
                        bq_head, release_pending
Filter match            found (each comparator), init_done, settle       1 to 2 flip-flops
PES parser              step, in_active, in_parity, in_ticket,           1 to 3 flip-flops
                        pcr_ready, fields_ready, fields_parity,
                        pts_kept, dts_kept
Ring writer             pes_keep, pes_open, aux_state, engine_active,    1 to 3 flip-flops
                        engine_turn, cache_fill_slot, track_tail,
                        read_head, response_head, read_count, data
                        FIFO head, tail and count
Record queues           entry_valid and entry_wait (each slot), the      1 to 3 flip-flops
                        AUX queue's pointers
AXI write master        awvalid_q, wvalid_q, length_head, length_count,  1 to 3 flip-flops
                        outstanding
Command and status      shift_left                                       3 flip-flops
Command and status      consumed                                         cleared in every idle
                                                                         cycle, so its enable
                                                                         is high in most cycles
Memory BIST, reset      address, element and sequence registers          written in every idle
control                                                                  and march cycle
Macro wrappers          read data capture                                no load enable
Pass-through bus        both stages                                      no load enable
Every unit              pipeline registers, counters that count in       no load enable
                        every cycle
======================= ================================================ ======================

A few gated banks keep a hold multiplexer behind their gate, where part
of the bank holds in a cycle that writes the rest: the upper byte of the
packet ID lookup's carried key (during the clear pass), its command state
and that of the command sequencer (in their unused codes) and the ring
writer's aux_word (an allocation writes back half of the word).

9.3 Memory BIST
---------------

Two March C- engines drive the macros' BIST ports: u_mbist_a for IPB, CTX
and AXB in band A, and u_mbist_b for SEC, HASH and FLT in band B, so that
no BIST wiring crosses the channel. A rising edge of bist_start first
quiesces the block as a core reset does, with the AXI master drained. The
functional logic is then held in the internal reset with every MEN low,
and BIST_EN changes only with an idle cycle on each side, as the kit's
datasheet of the macros requires. When the engines finish, the internal
reset is released into the initialization pass.

March C- takes 10 operations a word on each port. Every macro of a band is
tested at once and the two ports of a two-port macro one after the other,
so band A takes 2 x 10 x 512 = 10,240 cycles and band B takes
10 x 512 = 5,120. Of the 12,000 cycles that the interface specification,
section 10, allows, about 1,760 remain for quiescing, the BIST_EN idle
cycles and the drain. A BIST that tests the macros of a band in turn would
take 51,200 cycles in band A and cannot meet that limit.

The BIST length is fixed, so verification checks it exactly. The count
starts at the later of two cycles, the first cycle in which bist_start is
high and the cycle in which the last write response of the drain is
handshaken (axi_bvalid and axi_bready high). bist_done is first high
exactly 10,250 cycles after that cycle, made up as the table below shows.
Band B finishes its 5,120 cycles of march first and waits, so band A sets
the count.

======================================================================= ========
Step                                                                    Cycles
======================================================================= ========
Response register, outstanding count, drain-done flag                   3
Reset control in its BIST state, engine in ENTER, SETTLE, first march   4
March C- of band A, 2 ports x 512 words x 10 operations                 10,240
Engine in SWITCH and DONE, bist_done register                           3
Total                                                                   10,250
======================================================================= ========

The path from bist_start (start sample, edge detect, drain-done flag) is
as long as the first row.

A march element, port or address range that is skipped in band A
changes this count. Band B ends first, so its own end is seen only at the
macro pins. BIST_EN of a band is high in ENTER, SETTLE, the march and
LEAVE, for the cycles given in the table below. In that window every port
of a macro takes 5 writes and 5 reads of each of its words, and its last
access is a read of its top word in the final read element.

===== ======================================= ======================
Band  March                                   BIST_EN high (cycles)
===== ======================================= ======================
A     2 ports x 512 words x 10 operations     10,243
B     512 words x 10 operations               5,123
===== ======================================= ======================

A macro or port that is skipped, and a read that is not compared, change
only bist_fail. The testbench therefore also runs the BIST once with each
of the faults below, at words away from both ends of the address range,
and expects bist_fail high:

* a stuck bit in each of the 14 macros, which both ports of a two-port
  macro read,
* a stuck bit on the read data or on the write data of each port of the
  six two-port macros, which only the march of that port can find, the
  two kinds taking turns so that each reaches both ports of both sizes,
* in one macro of each band, a coupling fault in which a 0 written to a
  bit sets the same bit of the next word, which only the final read
  element of March C- can find.

10. Floorplan
=============

10.1 Outline
------------

The outline is a rectangle 3 wide by 2 high at 52% utilization, where
utilization is the standard-cell and macro area over the core area on the
final layout, without fill. The macro area, from the kit's LEF sizes, is
given in the table below.

================ ======================= ===== ===============
Macro            Size (um)               Count Area (um2)
================ ======================= ===== ===============
2P_512x32        685.49 x 219.77         4     602,601
2P_256x32        702.83 x 136.97         2     192,533
1P_256x32        416.64 x 118.78         2     98,977
1P_64x64         784.48 x 64.36          2     100,978
1P_512x32        416.64 x 191.34         4     318,880
Total                                    14    1,313,969
================ ======================= ===== ===============

The plan estimated the standard cells at 0.58 mm2 (31,000 instances at
about 19 um2 each), which gave a core of about 2,340 by 1,560 um. The
outline was set instead from the synthesized netlist of the frozen RTL,
and it has been held fixed since the RTL freeze. The floorplan counts the
synthesized cells at 1.159 mm2, with every flip-flop at the area of the
scan flip-flop that replaces it, and adds 15% for the clock trees, port
buffers, scan enable tree and repairs still to come (run r11). The core
is then (1.159 x 1.15 + 1.314) / 0.52 = 5.09 mm2, which at 3:2 and on
the row and site grid gives the outline in the table below.

============ ==================================================================
Item         Value
============ ==================================================================
Core         2,764.80 x 1,840.86 um (5,089,610 um2), 487 rows of 5,760 sites
Die          2,784.96 x 1,863.54 um (5,189,884 um2)
Core origin  (10.08, 11.34) um, a whole number of sites and rows from the die's
             corner
============ ==================================================================

On the final layout of run r21 the standard cells take 1.262 mm2 and
utilization is 50.61%. The macros take 26% of the core, and the cells
fill 35% of the area left to them.

10.2 Macro rows
---------------

The macros are in four rows that form two logic bands, listed from north
to south in the table below. The signal pins of every macro lie on its
south edge in R0, so each row faces its band, and the two middle rows are
placed back to back. The outer macros of a row sit at the west and east
core edges, and neighbouring macros are one halo (20 um) apart.

===== =========== ======================================== ======= ======================
Row   Orientation Macros, west to east                     Faces   y range (um, run r11)
===== =========== ======================================== ======= ======================
N     R0          IPB0, CTX0, channel, AXB0                band A  1,629.18 to 1,849.31
MA    MX          IPB1, CTX1, channel, AXB1                band A  812.70 to 1,032.47
MB    R0          SEC0, SEC1, HASH0, channel, FLT0         band B  601.02 to 792.36
S     MX          SEC2, SEC3, HASH1, channel, FLT1         band B  11.34 to 202.68
===== =========== ======================================== ======= ======================

The height between the macro rows is shared between the bands in
proportion to the cell area of their units. In run r11 band A took 60%
of it and lies between y = 1,032.47 and 1,629.18 um (596.71 um), and
band B lies between y = 202.68 and 601.02 um (398.34 um).

Band A carries the front ends at its west end beside the stream pins,
the reader, the context loop, the PES parser and the control unit in the
centre, and the ring writer and AXI slice at its east end beside the AXI
pins. Band B carries the section assembler
between the SEC macros, the hash bank logic at the channel, and the
filter comparators between FLT0 and FLT1. Macros keep a halo of 20 um for
standard cells.

The macro positions of the layout of run r11 are given in the table
below, as the lower-left corner of each macro. HASH0 and HASH1 are moved
east against the channel, so they end at x = 1,418.40 um, 0.11 um short
of the channel's west side.

====== ==================== ==== =========== ========== ==========
Macro  Instance             Row  Orientation x (um)     y (um)
====== ==================== ==== =========== ========== ==========
IPB0   u_ipb0.u_macro       N    R0          10.08      1,629.18
CTX0   u_ctx0.u_macro       N    R0          715.68     1,712.34
AXB0   u_axb0.u_macro       N    R0          2,088.96   1,629.18
IPB1   u_ipb1.u_macro       MA   MX          10.08      812.70
CTX1   u_ctx1.u_macro       MA   MX          715.68     812.70
AXB1   u_axb1.u_macro       MA   MX          2,088.96   812.70
SEC0   u_sec0.u_macro       MB   R0          10.08      601.02
SEC1   u_sec1.u_macro       MB   R0          446.88     601.02
HASH0  u_hash0.u_macro      MB   R0          1,001.76   672.84
FLT0   u_flt0.u_macro       MB   R0          1,990.08   725.76
SEC2   u_sec2.u_macro       S    MX          10.08      11.34
SEC3   u_sec3.u_macro       S    MX          446.88     11.34
HASH1  u_hash1.u_macro      S    MX          1,001.76   11.34
FLT1   u_flt1.u_macro       S    MX          1,990.08   11.34
====== ==================== ==== =========== ========== ==========

10.3 Channel
------------

A channel free of macros runs from the north edge to the south edge. Its
west side is the east edge of CTX and its east side is the west edge of
FLT, so its width is the core width W less 2,192.8 um of IPB, CTX, FLT
and one halo, and less the rounding of the macros to the site grid.
The plan's W = 2,340 um would have left 147 um. The frozen core leaves
a channel from x = 1,418.51 to 1,990.08 um, 571.57 um wide (run r11).
Note that the channel width follows the cell area through the fixed
utilization. The hash bank logic is placed at the channel's west side,
beside HASH.

The channel is the only path between the bands. Its crossings, derived
from the internal interfaces of section 8, are listed in the table below.
The counts are estimates.

=============================================== ========= ======
Crossing                                        Direction Wires
=============================================== ========= ======
Lookup at C1 (key, valid)                       A to B    17
Lookup result at C3 (index, hit, valid)         B to A    10
Hash table commands and results                 both      36
Packet words and packet information             A to B    75
Next-index notice and discard                   A to B    19
Section records (64-bit data, descriptor)       B to A    98
Filter writes (number, value, mask)             A to B    136
Ready, done and idle flags, counter increments  B to A    21
BIST start and result of band B                 both      4
Total                                                     416
=============================================== ========= ======

Metal2 and Metal4 run north to south at a pitch of 0.48 um, so the
channel has 1,190 tracks on each, 2,381 in all. The crossings and the
144 wires of the pass-through bus take about 24% of them, besides the
clock, reset and scan enable trees, the channel's own cells and the two
Metal4 straps of each rail. The crossings are about 190 wires more than
the design review assumed in its finding R9. The global route of run
r16 left 2 gcell edges over the derated capacity and none over the real
tracks, so the filter write, the widest crossing, was not narrowed.

10.4 Pass-through bus
---------------------

The bus has its first register stage at the channel's north end and its
second at the south end. Each stage fills a block of 12 columns by 12
rows of flip-flops at the middle of the channel (x = 1,502.7 to
1,905.9 um in run r16), and bit k of one stage lies straight above bit k
of the other. The 144 wires between the stages, about 1.7 mm long, run
in the channel on Metal2 and Metal4, with repeaters in the rows between
(design review, decision D4). The clock and reset pins are at the middle
of the channel's north end.

The plan ran the bus on TopMetal1, above the macros' blockage of Metal1
to Metal4. TopMetal1 was not used, because the technology LEF gives it a
track pitch of 2.28 um, below the layer's width plus spacing of 3.28 um
(1.64 um each), so wires on neighbouring tracks always break the spacing
rule. With the 144 wires held to TopMetal1, detailed routing diverged
(run r02a). On tracks at 3.28 um, at best 107 of the 144 wires stayed on
TopMetal1 (trials r10a to r10d). A layout with the channel free of cells
over the bus's span put all 144 wires on TopMetal1 and passed the
sign-off command's whole run, timing included (trial r10g, run r12). Its
drop at clock-tree cells rose to 1.547% against 1.2%, so it was
withdrawn (the record of run 10).

10.5 Clock tree
---------------

The core clock enters at its pin at the channel's north end and drives
one root buffer (sg13g2_buf_16, core_clock_root), which is fixed at the
centre of the channel, at (1,698.7, 929.9) um in the layout of run r16.
The tree is built below the root, so both bands are reached from one
point. The tree builder bounds skew at 200 ps on its own estimate and
drives at most 8 loads from each buffer. The bus clock has a tree of its
own from its pin beside the core clock's.

The measured trees are given in the table below, from the project's own
clock-tree check of run r21 at the typical corner with extracted
parasitics.

========= =============== ========
Clock     Insertion delay Skew
========= =============== ========
core_clk  1,221.9 ps      240.7 ps
vbus_clk  578.4 ps        24.8 ps
========= =============== ========

The core clock reaches 232 clock gates, which are placed at the median
of their registers after global placement, so the free trunk ends at
one gate for each gated bank. The tree builder delays the free branches
to match the gated ones, which added 154 ps of insertion delay against
release 1.1. The core skew is 40.7 ps above the builder's bound once
the routed wires are extracted. No requirement limits it, and setup and
hold pass with it in every mode and corner (run r21).

10.6 Spare cells
----------------

The layout holds groups of spare cells, so that a functional change after
tape-out can be made in the metal layers alone. A change of this block
adds a few registers, most of them in a gated bank, a few gates of logic
on their inputs and outputs, and sometimes a repeater or a hold delay. A
spare flip-flop is clocked by the free core clock (see below), so a
register of a gated bank needs a multiplexer that holds its value while
its enable is low. One group is therefore given two reset flip-flops
with a multiplexer each, a dozen common gates and a delay cell, as listed
in the table below.

=========== ====================== ===== ==========
Role        Cell                   Count Area (um2)
=========== ====================== ===== ==========
dff0, dff1  sg13g2_dfrbp_1         2     105.24
mux0, mux1  sg13g2_mux2_1          2     36.29
nand0, 1    sg13g2_nand2_1         2     14.52
nor0, 1     sg13g2_nor2_1          2     14.52
and0        sg13g2_and2_1          1     9.07
or0         sg13g2_or2_1           1     9.07
xor0        sg13g2_xor2_1          1     14.52
inv0, 1     sg13g2_inv_1           2     10.89
buf0, 1     sg13g2_buf_1           2     14.52
delay0      sg13g2_dlygate4sd3_1   1     16.33
high0       sg13g2_tiehi           1     7.26
tie0 to 3   sg13g2_tielo           4     29.03
Group                              21    281.23
=========== ====================== ===== ==========

Every input of a group is tied low, and every output is left open. A tie
cell drives at most eight inputs, the cells' fanout limit (section 12.5),
so 29 inputs take four tie cells. The tie-high cell is a spare constant.
The flip-flops are held in reset, and their data input is low.

The spare flip-flops take core_clk. Every register that a change can add
is in the core domain, since the bus domain holds only the two bus
stages, whose number is fixed by the neighbours' latency budget. A
flip-flop that is in the tree when it is built is balanced with the core
registers by the tree builder. One that a change joined to a nearby leaf
net would load that net and move the clock arrival of its registers.
The cost is the clock pin power of the spare flip-flops. They are not
scan flip-flops and join no chain, so a change that uses one leaves the
chains as they are.

Every logic cell must have a whole group within 200 um, measured as the
Manhattan distance from the cell's centre to the centre of the farthest
cell of the group. The groups are placed on a staggered lattice, in rows
p apart with the groups of a row 2p apart and every other row shifted by
p. Every point of the core is then within p of a lattice point. A
group is 37.9 um wide and two rows high, and the centre of its farthest
cell is 19.9 um from the group's centre, so p could be 180 um in open
rows. A lattice point that falls into a macro's keep-out is moved to the
nearest free site, up to about 40 um from where the lattice would put it
at the macros' edges. The pitch p is therefore 140 um. The lattice runs
one pitch beyond the core, with its outer points drawn in to the core's
edge, so that the edges are covered as well. The plan's figures are
given in the table below.

=========================================== ===============================
Figure                                      Value
=========================================== ===============================
Lattice pitch p                             140 um
Groups                                      158
Spare cells                                 3,318
Spare cell area                             44,435 um2, 0.87% of the core
Farthest logic cell from a whole group      192.2 um against the cell
                                            positions of run r21, 189.3 um
                                            on the base layout (run r23)
Utilization with the spares                 51.55% (run r23), against
                                            50.61% in run r21 and the 52%
                                            limit
=========================================== ===============================

The groups are placed after the power grid and before global placement,
fixed, so that placement works around them. Each cell is named
spare_NNN_ROLE, with NNN the group's number and ROLE as in the table
above, and the tie nets spare_NNN_tieK_low. Every spare except the
flip-flops is kept from the repairs, and the flip-flops stay free so that
the tree builder can reach them. This plan serves any later change. A
change to it needs a reason of its own.

The tie-high cell has no connection in the base layout, so the sign-off's
comparison of the two layouts counts it as an added cell once a change
uses it. A change takes a high level from a spare inverter, whose input
stays tied low, instead.

10.7 Metal-only change of release 1.3
-------------------------------------

Release 1.3 adds the scrambling control to PES data records and drops
the PES header record of a scrambled packet (interface specification,
section 13). Release 1.3 (commit 8ab53a2) made the change on the base
layout of section 10.6 by the ECO script, which reconnects spare cells
and routes the touched nets again, with the change to the RTL, the
reference model and the testbench as patches that make applied to
copies. The sources now hold the change, the present layout is made from
them, and its spares are all unused. This section describes the ECO of
release 1.3, whose scripts and patches stay in the tree.

Each ticket slot of the PES parser holds the two bits of its packet's
header word (bits 7:6 at the take cycle) in two spare flip-flops on the
free core clock. A spare multiplexer feeds each flip-flop and holds its
value while the slot's load enable is low, so the patched RTL writes
these registers on the free clock with that enable. The functions and
the spares that the ECO takes for them are given in the table below
(the base layout of run r23).

================================== ================================== ==========
Function                           Spare cells                        Groups
================================== ================================== ==========
Scrambling control of two slots    4 flip-flops, 4 multiplexers       077, 088
Reset pins of those flip-flops     2 inverters with a tied-low input  077, 088
PES data record type (2)           1 inverter, 1 NOR2                 109
Head slot's bits into info[3:2]    4 multiplexers                     109, 119, 120
Header flag of clear packets only  1 NOR2, 2 AND2                     077, 088
Relays of distant signals          9 buffers                          066, 078, 088,
                                                                      098, 099, 109
Total                              28 cells                           9 groups
================================== ================================== ==========

The spares are chosen nearest to the registers that they serve. A signal
is taken from the copy in its buffer tree that has room for the load
within the fanout limit and a pin nearest to the new load. Where no copy
has a pin within 100 um, a spare buffer beside the nearest pin relays
the signal on a net of its own, so that the base net takes no long new
wire (a tap 250 to 330 um from its net raised that net to 307.3 fF
against the 300 fF limit in a first trial). The touched nets are
routed again on Metal2 to Metal5, so that TopMetal1, TopMetal2 and their
vias keep the base's shapes. A net whose base wire reaches those layers
is not touched. The ECO checks hold at the changed endpoints against the
flow's margin of 0.1 ns with placement estimates, and keeps the spare
delay cells for an endpoint short of it.

11. Power grid
==============

The supply taps are six TopMetal2 pins per rail, three on the north edge
and three on the south edge, drawn as bars 10 um wide along the edge.
The VDD bars lie at the die's edges and the VSS bars 16 um further in, so
the two lines of an edge are 6 um apart, because the kit's rule TM2.bR
asks for 5 um between TopMetal2 lines where one is wider than 5 um and
they run side by side for over 50 um. The block draws no other
TopMetal2. A script of the project measured 6.0 um on the final layout of
run r16. The positions of the bars are given in the integration notes,
section 3.2.

The grid below the taps is given in the table below, as built in the
layout of run r16. The pitch is that of one rail, and the straps of VDD
and VSS alternate.

========== =========== ======== ================= ==============================================
Layer      Direction   Width    Pitch             Where
========== =========== ======== ================= ==============================================
TopMetal1  north-south 3.0 um   60.48 um          Die edge to die edge over the whole core
Metal5     east-west   2.0 um   37.8 um (10 rows) Over the core, halfway between two Metal1
                                                  rails
Metal5     east-west   2.0 um   12.0 um           Over each macro, across its Metal4 supply pins
Metal4     north-south 2.0 um   two a rail        In the channel, joining its rows to Metal5
Metal1     east-west   0.44 um  every row         Cell rails
========== =========== ======== ================= ==============================================

The TopMetal1 straps take the taps through TopVia2. Until run r14 the
straps left out about 340 um over the channel, kept for the bus on
TopMetal1. The bus runs in the channel below (section 10.4), and at the
power-virus window the middle of the die under that gap had the largest
drop, so the straps now cross the channel at their pitch (record of run
14). The core grid is cut back 18 um around each macro, 2 um less than
the placement halo, so that the first rail beyond a macro keeps its via
stacks. A Metal5 strap lying over a Metal1 rail of the other net blocks
every via stack from that rail, which is why the Metal5 straps lie
halfway between rails (record of run 5).

The IR budgets are in the table below. Static drop scales with current,
so a limit at 1.25 times the power-virus power becomes the limit divided
by 1.25 at the measured power. The percentages are of the 1.2 V nominal
supply, as the requirements' 24 mV gives. The block has no hardened
partition, so the whole budget applies from the TopMetal2 taps down.

==================== =================== ================== =======
Where                Requirement         At measured power  mV
==================== =================== ================== =======
Each rail            2% at 1.25 times    1.6%               19.2
Clock-tree buffers   1.5% at 1.25 times  1.2%               14.4
==================== =================== ================== =======

The power is that of the power-virus phase of the workload run
(+test=workload). The drop at clock-tree buffers is read by a script of
the project from the sign-off voltage report.

The measured drops are given in the table below, at the power of the
power-virus window (56.9 mW at the typical corner, run r21). The power-virus IR
report gives the workload, the power by group and the drop map.

==================== ======== ======== ========
Where                VDD      VSS      Run
==================== ======== ======== ========
Each rail            0.271%   0.257%   r21
Clock-tree buffers   0.271%   0.257%   r21
==================== ======== ======== ========

12. Size and timing budgets
===========================

12.1 Instances
--------------

The plan's first estimate of the placed instances at K = 8 is given in
the table below. The fixed overhead holds the fanout-8 trees of the
clock, scan enable and resets, the port buffers, the macro tie cells and
the hold delay cells at the macro inputs.

===================================== ==========
Unit                                  Instances
===================================== ==========
Port front ends                       3,000
Input packet buffer and reader        1,400
Packet ID lookup and context loop     2,400
Section reassembly and CRC            5,200
Filter match (about 450 a comparator) 3,800
PES parser                            2,000
Ring writer and AXI                   3,800
Control and status                    2,600
Memory BIST                           1,400
Pass-through bus with repeaters       1,000
Fixed overhead                        4,400
Total                                 31,000
===================================== ==========

The first estimate was low. At K = 4 the first synthesis gave 46,896
cells (run r01), because the section assembler, the ring writer and the
PES parser hold their queues and tables in flip-flops. The planned size
is now 48,600 synthesized cells, which is the specification's cell
limit. It was set from the synthesis of the frozen RTL and is not an
independent estimate. The sign-off size check passes up to 1.5 times the
limit. The measured sizes are given in the table below.

============================================== ========= ========
Figure                                         Cells     Run
============================================== ========= ========
Synthesized cells, the specification's limit   48,600    planned
Synthesized cells                              41,206    r21
Synthesized logic cells                        39,655    r21
Placed instances, without macros and fill      58,447    r21
Added by the layout                            17,241    r21
============================================== ========= ========

The layout adds about 17,000 instances, against the 4,400 of the fixed
overhead. The record of run 13 breaks them down by kind. Each kind
serves a limit, and the fanout limit of 8 alone needs about 5,700 repair
buffers and most of the 2,400 clock-tree cells. The clock gating of
release 1.2 took 7,420 cells out of the synthesized netlist, most of
them hold multiplexers, so the synthesized cells are now 7,394 below the
specification's limit.

12.2 Throughput and buffer sizes
--------------------------------

The packet path reads a 188-byte packet as 47 words of 32 bits in 47
cycles, which is 3.84 Gb/s at 120 MHz. Eight ports at one byte every four
cycles bring 2 bytes a cycle, one packet every 94 cycles on average, so
the packet path runs at half load when nothing stalls it.

A port fills a slot in 188 x 4 = 752 cycles. The reader reaches every port
within 7 x 47 = 329 cycles and reads its packet in 47 more, so a slot is
free again 376 cycles before the port needs it. That margin is what the
input packet buffer lends to stalls of the packet path.

The words of a section-mode packet reach the section assembler's skid
buffer 11 to 57 cycles after the reader starts the packet. The reader
may start the next packet 47 cycles after a start, and the registered
ready output must then already allow it while words of the previous
packet are still buffered or on their way. That lag is 13 words, so the
buffer holds 47 + 13 = 60 words and takes a whole packet behind them.
With a lag of 12 words the bench loses one cycle a section-mode packet
(the sections run's reading-rate case).

A section clears every 64/K cycles, 8 at K = 8. The power virus uses
sections of 128/K bytes (16 bytes at K = 8). A 184-byte payload then
carries 11.5 sections, which take 92 cycles of the comparators, within
the 94 cycles between packets at the full input rate. Shorter sections
stall the packet path, which is why the section rate has its own goal.

The workload run (+test=workload) measures both rates. It prints
packet_cycles, the mean cycles a packet when all eight ports end a
packet-mode packet in the same cycle after a held write channel, with a
goal of at most 47. These groups go to eight rings that hold nothing
else, so every record of a group starts at the same offset in its
128-byte line, and the write path delays each by the same number of
cycles. It also prints section_cycles,
the mean cycles a section while minimal sections keep every comparator
busy, with K, and their product has a goal of at most 64.

The burst buffer holds 512 words of 8 bytes (4 KB) in AXB0 and AXB1.
Words 0 to 383 take packet, PES data, PES header and PCR records, and
words 384 to 511 section and status records. A packet gives at most 28
words and three records (a PCR record, a PES header record and a PES data
record of up to 176 bytes, since the PCR takes 8 bytes of adaptation
field). The ring writer raises its ready output only while its part of
the buffer has room for two such packets (56 words) and its record queue
of 32 entries room for six records. At the full input rate, one packet
every 94 cycles, the queue then holds (32 - 6) / 3 = 8.7 packets and the
words (384 - 56) / 28 = 11.7, so the queue stops the packet path after
about 815 cycles of AXI back-pressure. With the 376 cycles that the input
buffer lends, an AXI stall of about 1,190 cycles (9.9 us) loses no
packet. The axi run holds AWREADY low for 1,000 cycles three times under
such records from all eight ports and checks that nothing is lost. A
section of 4,096 bytes (513 words) does not fit whole, and streams
through its 128 words while the AXI bus drains them. With 4
bursts of at most 128 bytes outstanding, the full input rate needs the
interconnect to answer a burst within about 200 cycles on average, and
less where records split into shorter bursts (estimate).

12.3 Macro read paths
---------------------

The macro read paths bind at the slow corner. Their budget is given in
the table below, for the Liberty maximum of section 5 with the 5% late
derate, a setup of 0.34 ns for the capture flip-flop (sg13g2_sdfrbpq_1
at sharp slews) and 0.05 ns of wire from the pin to the flip-flop
(estimate). Clock skew between the macro and its capture flip-flop is not
included, and all values are in ns.

============ ========= ========= ============ ======= ====== ===========
Macro        Period    Uncert.   Access x1.05 Setup   Wire   Slack
============ ========= ========= ============ ======= ====== ===========
2P_512x32    8.333     0.25      7.21         0.34    0.05   0.49
1P_512x32    8.333     0.25      7.02         0.34    0.05   0.67
2P_256x32    8.333     0.25      5.85         0.34    0.05   1.85
1P_64x64     8.333     0.25      5.74         0.34    0.05   1.96
1P_256x32    8.333     0.25      5.71         0.34    0.05   1.99
============ ========= ========= ============ ======= ====== ===========

The 2P_512x32 slack rises to 0.67 ns at a clock slew of 0.19 ns and a load
of 34 fF, which a capture flip-flop at the pins keeps well under.

12.4 Other binding paths
------------------------

The other paths that bind are listed in the table below. Their delays are
estimates in ns, with about 0.5 ns a millimetre of buffered wire at the
slow corner. The budget is the period less the setup uncertainty and any
outside delay. Each path must leave positive slack with scan flip-flops,
clock gates, uncertainty and derate in.

=========================== ======== ============================================= ========
Path                        Budget   Main delays (estimate)                        Margin
=========================== ======== ============================================= ========
C1 channel crossing         8.08     Key and hash 0.9, 2 mm wire 1.1, macro setup  4
                                     up to 1.0
C3 channel crossing         8.08     Key compare and index select 1.5, 2 mm wire   4
                                     1.1, macro setup up to 1.0
C5 update with forward      8.08     Forward select, continuity check, update 2.0  5
CRC network                 8.08     Six XOR levels and tail select 2.5            5
Filter comparator reduction 8.08     Fanout to K comparators 0.8, compare and      4
                                     64-bit reduction 1.5
axi_wready into the slice   3.88     Fanout to about 75 enables 1.2                2.5
AXI outputs                 3.68     Clock to output and wire to the east edge 0.8 2.8
Bus between its stages      7.28     1.7 mm of Metal2 and Metal4 with repeaters    6
                                     0.9
=========================== ======== ============================================= ========

12.5 Fanout limit
-----------------

Both modes' constraints set a fanout limit of 8. Its derivation from the
slew and load limits of the cells at the slow corner (1.08 V, 125 C)
follows.

The weakest drivers (sg13g2_inv_1, sg13g2_buf_1, sg13g2_nand2_1 and the
flip-flops) have a load limit of 0.3 pF, and every output has a slew
limit of 2.507 ns. A sg13g2_buf_1 at 0.3 pF switches in 1.88 ns, so the
load limit binds before the slew limit. The flow repairs 35% short of
both, which leaves 0.195 pF. A typical net of the release 1.1 layout
(run r17) has 76 um of wire (4,862 mm over 63,998 nets) and 2.7 sinks.
Each sink therefore brings about 28 um of wire at 0.173 fF/um (4.8 fF)
and an input pin of about 2.7 fF, 7.5 fF in all. The load limit alone
allows 26 sinks on a drive-1 cell (40 without the margin), and more on
stronger cells.

The cell library also sets a default fanout limit of 8 on every output,
and the timer applies the smaller of that and the constraints' limit. A
limit above 8 in the constraints therefore changes no repair. On a test
net of 12 sinks the timer read a limit of 8 both without a limit in the
constraints and with a limit of 20. The sign-off judges fanout against
the library's 8 on this kit, clock nets included. The fanout limit is
therefore a bar of the cell library, and slew and load are not the
binding bars for fanout here. The constraints state the library's value
so that every bar that the layout meets is visible in them.

13. Open points
===============

The points in the table below were found while this specification was
derived, and stay open until the run named beside them.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Point
     - Consequence
     - Closed by
   * - The C5 forward can fire only with two headers in the loop, which
       the 47-cycle spacing of headers excludes, or with a CTX0 write of
       a header's index while it is at C3 to C5, which the command hold
       excludes
     - Its select logic is unreachable, so its mutants survive unless a
       check shows it unreachable
     - The assertion a_no_forward holds in every testbench run, which
       shows that no run reaches the forward but proves nothing beyond
       them. The sign-off mutants check of the release run r18 caught
       29 of 30 drawn mutants, and the survivor is not in the forward
   * - The channel crossings come to about 416 wires, against the 230
       that the design review assumed in its finding R9
     - They take 68% of the tracks of the plan's 147 um channel
     - Closed by the global route of run r16, which left 2 gcell edges
       over the derated capacity and none over the real tracks in a
       channel of 571.57 um
   * - The BIST limit of 12,000 cycles includes the AXI drain
     - It holds only while the interconnect answers within about 1,500
       cycles
     - Open as a condition on the interconnect. +test=bist takes 10,260
       cycles from bist_start to bist_done on the RTL, and the own check
       of run r17 10,250 on the final netlist, both with no burst
       outstanding
   * - The sign-off size setting is 62,000 cells, twice the planned
       31,000
     - The size check passes up to 93,000 synthesized cells
     - Closed by the specification's cell limit of 48,600, the planned
       size of the frozen RTL (48,548 cells in run r16, 48,626 with
       the continuity ECO in run r17). The size check now passes up
       to 72,900

Figures marked as estimates are the plan's. Measured figures name the
run that made them.
