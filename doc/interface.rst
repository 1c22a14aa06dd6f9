.. ==============================================================================
.. interface.rst : ports, formats and behaviour seen from outside
.. ==============================================================================

==============================
Bardejov-TSD interface
==============================

1. Overview
===========

Bardejov-TSD takes eight MPEG transport streams, looks up each packet's
port and packet ID (PID) in a hashed table, and writes the packets,
PES data and filtered sections of every known ID into its own ring in
DRAM through a 64-bit AXI4 write master. The host configures the block
with command packets on a reserved PID of port 7 and reads status
records from a status ring. The block also carries the video decoder's
144-bit bus from north to south through two register stages on its own
clock.

Every rule that the testbench needs is stated here. Behaviour that the
document leaves open is marked as free, and a test must accept every
allowed outcome.

2. Ports
========

The ports are listed in the table below. All inputs are sampled and all
outputs change on the rising edge of their clock.

============== ===== ===== ============ ================================================
Port           Dir   Width Clock        Function
============== ===== ===== ============ ================================================
core_clk       in    1                  Core clock, 120 MHz
core_rst_n     in    1     async        Core reset, low active, draining (section 9.1)
axi_rst_n      in    1     async        Hard reset of the core domain (section 9.2)
vbus_clk       in    1                  Bus clock, 133 MHz, asynchronous to core_clk
vbus_rst_n     in    1     async        Bus reset, low active (section 9.3)
ts_data        in    64    core_clk     Stream bytes, port i on bits 8i+7 to 8i
ts_valid       in    8     core_clk     Byte valid, one bit a port
ts_start       in    8     core_clk     First byte of a packet
ts_error       in    8     core_clk     Transport error from the demodulator
axi_awid       out   4     core_clk     Always 0
axi_awaddr     out   32    core_clk     Burst address, a multiple of 8
axi_awlen      out   8     core_clk     Beats minus one, 0 to 15
axi_awsize     out   3     core_clk     Always 3 (8 bytes)
axi_awburst    out   2     core_clk     Always 1 (INCR)
axi_awvalid    out   1     core_clk     Address valid
axi_awready    in    1     core_clk     Address ready
axi_wdata      out   64    core_clk     Write data, little-endian
axi_wstrb      out   8     core_clk     Byte strobes
axi_wlast      out   1     core_clk     Last beat of a burst
axi_wvalid     out   1     core_clk     Data valid
axi_wready     in    1     core_clk     Data ready
axi_bid        in    4     core_clk     Response ID, ignored
axi_bresp      in    2     core_clk     Response, OKAY is 0
axi_bvalid     in    1     core_clk     Response valid
axi_bready     out   1     core_clk     Response ready
vbus_in        in    144   vbus_clk     Pass-through bus input
vbus_out       out   144   vbus_clk     Pass-through bus output
bist_start     in    1     core_clk     Starts the memory BIST on a rising edge
bist_done      out   1     core_clk     BIST finished
bist_fail      out   1     core_clk     BIST found a fault, valid with bist_done
scan_en        in    1     scan         Scan shift enable
test_mode      in    1     scan         Test mode, bypasses the reset synchronizers
scan_in        in    16    scan         Scan chain inputs
scan_out       out   16    scan         Scan chain outputs
============== ===== ===== ============ ================================================

In functional operation scan_en and test_mode must be 0.

3. Stream inputs
================

3.1 Byte transfer
-----------------

A byte of port i is transferred in each cycle in which ts_valid[i] is
high. Between two transferred bytes of one port there must be at least
three cycles with ts_valid[i] low, so a port carries at most one byte
every four cycles. ts_start[i] marks the first byte of a packet and is
read only with ts_valid[i]. ts_error[i] is read with every byte, and a
packet in which it is high on any byte is a transport error.

3.2 Framing and sync
--------------------

A packet begins at a byte with ts_start high and ends with its 188th
byte. A packet is good when its first byte is 0x47 and it has 188 bytes.
A packet is bad when its first byte is not 0x47, or when the next
ts_start arrives before its 188th byte. Bytes with ts_start low that
arrive after the 188th byte and before the next ts_start are discarded.

Each port has a lock state. After a reset the port is unlocked. An
unlocked port locks after three good packets in a row. A locked port
unlocks after three bad packets in a row, and each bad packet counts as
a sync error whatever the state. Only good packets that end while the
port is locked are taken. The packet that completes the lock is the
third good one and is not taken, so the fourth good packet is the first
one delivered.

3.3 Packets dropped at the port
-------------------------------

A taken packet is dropped at the port in the cases in the table below,
in the order of the table. The first matching row gives the counter.

=========================================================== ===================
Case                                                        Counter
=========================================================== ===================
ts_error high on any byte, or transport_error_indicator set transport_errors
PID 0x1FFF (null packet)                                    none
PID 0x1FFE on ports 0 to 6                                  reserved_drops
No free slot in the input packet buffer                     overflow_drops
=========================================================== ===================

Every other packet is written to the input packet buffer and counted in
packets_accepted. The buffer has two slots for each port, and a slot is
freed when the reader has read the packet. At the full input rate the
buffer never overflows while the packet path is not stalled.

3.4 PCR arrival time
--------------------

The block keeps a 32-bit time counter that counts core_clk cycles and
wraps. When a taken packet carries a PCR (adaptation_field_control has
bit 1 set, adaptation_field_length is at least 7 and the PCR_flag is
set), the port stores the counter value of the cycle in which the PCR's
last byte (packet byte 11) is transferred. The difference between two
stored values is exactly the number of cycles between the two bytes. The
absolute value is free.

4. Packet path
==============

4.1 Order
---------

The reader serves the ports in round-robin order and each port's packets
in arrival order. Records of one ID are written to its ring in the order
in which the packets of that ID arrived at their port. The order of
records of different IDs is free. Commands take effect in order with
the data packets of port 7 (section 6.1).

4.2 Lookup
----------

The lookup key is 16 bits: the port number in bits 15 to 13 and the PID
in bits 12 to 0. The table has two banks of 256 entries. A key can live
only at index h0(key) of bank 0 or at index h1(key) of bank 1:

.. code-block:: text

   h0(key) = key[7:0] ^ key[15:8]
   h1(key) = rotl3(key[7:0]) ^ key[15:8] ^ 8'hA5

where rotl3 rotates an 8-bit value left by three bits. An entry holds a
valid bit, the key and the 8-bit context index given at insertion. A
packet whose key is in neither bank, or whose context is not valid, is
dropped and counted in unmatched.

4.3 Context
-----------

Each of the 256 context indices has a 32-bit context word, written by
the host and updated by the continuity check. Its fields are in the
table below.

======= ================ ==================================================
Bits    Field            Meaning
======= ================ ==================================================
31      valid            The index is in use
30:29   mode             0 packet, 1 PES, 2 section, 3 drop
28:25   cc               Last continuity counter seen
24      cc_seen          A packet with payload has been seen
23:18   filter_first     First filter of the index's range
17:12   filter_last      Last filter of the index's range
11      pcr_enable       PES mode emits PCR records
10      header_enable    PES mode emits PES header records
9       duplicate        The last packet with payload was a duplicate
8:0     reserved         Written as 0, read back as written
======= ================ ==================================================

The host writes duplicate as 0, since a 1 makes the next repeated
counter a discontinuity. The continuity check updates cc, cc_seen and
duplicate.

Packets in mode 3 are dropped without a count.

4.4 Continuity check
--------------------

Only packets with payload (adaptation_field_control bit 0 set) are
checked. Each is classed by the first row of the table below that it
matches, where cc is the context's counter. The indicator is the
discontinuity_indicator of a packet whose adaptation field is present
and has a length of at least 1 (ISO/IEC 13818-1, MPEG-2 Systems,
section 2.4.3.5).

============== ============================================ ==========================
Class          Condition                                    Counted in
============== ============================================ ==========================
In order       cc_seen is 0, or the counter is cc + 1       none
               modulo 16
Duplicate      The counter is cc and duplicate is 0         duplicates
Indicated jump The indicator is set                         none
Discontinuity  Any other counter                            cc_errors
============== ============================================ ==========================

A duplicate is the second of two consecutive packets with payload of one
key that carry the same counter (ISO/IEC 13818-1, section 2.4.3.3). It is
discarded in every mode. It gives no packet, PES data, PES header, PCR
or section record, and the index's open section and PES state stay as
they were. It is no packet of the open section for the eviction of
section 7.1. Its context keeps cc and has duplicate set. Every other
checked packet writes its counter to cc, sets cc_seen and clears
duplicate, so a third packet with one counter is no duplicate and is
classed as a discontinuity, or as an indicated jump when it sets the
indicator.

An indicated jump and a discontinuity are both breaks. A break discards
the index's open section, counted in section_drops, and its PES state,
and sets the discontinuity bit (info[1]) of the packet's packet or PES
data record. The packet is then processed as if it were in order. Only
a discontinuity is counted in cc_errors, because the standard allows any
counter in a packet that sets the indicator. The indicator on a packet
in order changes nothing.

A packet that repeats the counter and sets the indicator is a duplicate
when duplicate is 0. The standard requires a duplicate to repeat every
byte of its original except a PCR, so the duplicate of a packet that
sets the indicator sets it too, and taking it as a jump would write the
original's payload twice. A real jump whose new counter equals the old
one is then discarded as a duplicate. The two cannot be told apart from
the stream.

Packets without payload are not checked and leave the context
unchanged, so one between an original and its duplicate changes
nothing. Command packets and packets of an index in mode 3 are not
checked either. The same PID on two ports gives two keys with their own
contexts (section 6.4), so a packet is judged against its own key's
context only.

Two packets of one key read back to back see each other's context
update. The second packet is checked against the first packet's counter
and duplicate bit.

5. Records and rings
====================

5.1 Rings
---------

Every context index i has a ring in DRAM. All rings have one size,
4096 << s bytes with s from 0 to 7, and ring i starts at
ring_base + i * size. The status ring is ring 255, and index 255 must
not be given to an ID. ring_base must be a multiple of 256 * size. Both
are set by the ring setup command. Each ring has a write offset, kept by
the block, and a read offset, set by the host, both in units of 8 bytes
and both 0 after a reset.

A record of n 8-byte words fits when n is at most
(read - write - 1) modulo (size / 8). A record that does not fit is
dropped whole and counted in ring_full_drops, and the packet path is
never stalled by a full ring. A record that fits is written from the
write offset on and wraps from the ring's end to its start. The write
offset then advances by n modulo (size / 8).

5.2 Record format
-----------------

A record is a 64-bit header followed by its payload, padded with zero
bytes to a multiple of 8 bytes. Words are little-endian: payload byte k
of the record is at byte address 8 + k from the record's start, so the
first payload byte is in bits 7 to 0 of the second word. The header
word is in the table below.

======= ============ ==========================================
Bits    Field        Meaning
======= ============ ==========================================
63:60   type         Record type (table below)
59      spare        0
58:56   port         Input port of the packet, 7 for status
55:48   index        Context index, 255 for status
47:32   length       Payload length in bytes, without padding
31:0    info         Depends on the type
======= ============ ==========================================

The record types are listed in the table below.

==== =========== ======== ==============================================
Type Name        Length   Payload and info
==== =========== ======== ==============================================
1    packet      188      The whole packet. info[1] discontinuity
                          (section 4.4)
2    PES data    1 to 184 The packet's payload bytes. info[0] PUSI,
                          info[1] discontinuity (section 4.4),
                          info[3:2] transport_scrambling_control
3    PES header  16       Bytes 0 to 7 the PTS, 8 to 15 the DTS, each a
                          33-bit value in a little-endian 64-bit word.
                          info[7:0] stream_id, info[9:8] PTS_DTS_flags,
                          info[10] truncated, info[31:16]
                          PES_packet_length. Never written for a
                          scrambled packet (section 5.3)
4    PCR         8        A little-endian 64-bit word with the PCR base
                          in bits 32:0 and the extension in bits 41:33.
                          info: the arrival time (section 3.4)
5    section     3 to     The whole section, CRC included. info[5:0]
                 4096     the lowest matching filter
6    status      80       Section 8.2. info 0
==== =========== ======== ==============================================

5.3 Records of each mode
------------------------

In packet mode each packet gives one packet record. In PES mode a packet
gives, in this order: a PCR record if it carries a PCR and pcr_enable is
set; a PES header record if header_enable is set, PUSI is set,
transport_scrambling_control is 00 and its payload starts with 00 00 01;
and a PES data record if it has payload.
The payload starts after the adaptation field. A packet with
adaptation_field_control 00 is taken as one without adaptation field and
payload. The PES header record
reads stream_id from payload byte 3 and PES_packet_length from bytes 4
and 5. For stream IDs other than 0xBC, 0xBE, 0xBF, 0xF0, 0xF1, 0xF2,
0xF8 and 0xFF it reads PTS_DTS_flags from byte 7 bits 7:6, the PTS from
bytes 9 to 13 and the DTS from bytes 14 to 18, in the standard's bit
layout, and leaves the absent ones 0. When a byte that is needed lies
beyond the packet, the record is written with truncated set and the
missing fields 0. The bytes needed are those of the fields that the
record reads, and a field with any byte beyond the packet reads 0. In
section mode, records come from section 7.

5.4 Write pointers
------------------

The pointer table holds an 8-byte entry for each ring at
pointer_base + 8 * i. Its bits 31:0 hold the ring's write offset in
bytes, and bits 63:32 are 0. The block writes an entry only after
every data burst of the records that it covers has had its write
response. Every record is covered by a write of the entry within 2,000
cycles of its last response, and the last value written equals the
ring's write offset once the block is idle. Whether one entry write
covers one record or several is free. A response other than OKAY is
counted in axi_errors, and the pointer is still advanced.

6. Commands
===========

6.1 Command packets
-------------------

Commands arrive in packets on port 7 with PID 0x1FFE, in packets that
carry payload and no adaptation field. Other adaptation field controls
drop the packet as a bad command. The payload holds up to 23 command
words of 8 bytes, the first at payload byte 0. Byte 0 of a word is its
opcode, and multi-byte fields are big-endian. Opcode 0 ends the packet.

A command packet passes the continuity check of no context. The reader
holds the next packet of every port until every command of a command
packet has taken effect, so each command applies exactly to the packets
read after it.

6.2 Command words
-----------------

The command words are listed in the table below.

====== =============== ============================================================
Opcode Command         Fields
====== =============== ============================================================
0x00   end             Ends the packet
0x01   hash insert     bytes 1 to 2 key, byte 3 context index
0x02   hash remove     bytes 1 to 2 key
0x03   context write   byte 1 index, bytes 4 to 7 context word
0x04   filter write    byte 1 filter number (0 to 63); the next two words are the
                       8-byte value and mask
0x05   ring setup      byte 1 size code s (0 to 7), bytes 4 to 7 ring_base
0x06   pointer base    bytes 4 to 7 pointer_base (a multiple of 8)
0x07   read offset     byte 1 index, bytes 2 to 3 read offset in 8-byte units
0x08   status request  byte 1 tag
====== =============== ============================================================

Any other opcode, or a filter write without its two words in the packet,
counts in bad_commands and ends the packet.

6.3 Hash insert and remove
--------------------------

An insert first looks for the key in both banks. If it is there, only
its context index is replaced (result 1, updated). Otherwise it takes
h0 if bank 0's entry is empty, else h1 if bank 1's entry is empty
(result 0, inserted). Otherwise it relocates. The new key takes its
place in bank 0 and the evicted key moves to its place in the other
bank, and so on, alternating banks, for up to 64 moves. The new key's own
placement in bank 0 is the first of the 64 moves. If the 64th move
still evicts a key, every move is undone in reverse order, the table is
exactly as before the insert, and the result is 2 (failed), counted in
insert_failures. An insert with index 255 is refused (result 3) and
changes nothing. A remove clears the key's entry if it is present.

The result of the last insert is shown in the status record.

6.4 Ordering against traffic
----------------------------

Hash remove and context write first wait until every packet read before
the command has been fully processed and every complete section of
that time has been delivered or dropped. They then discard any open
section and PES state of the index, without counting it, and take
effect. Partly received sections never delay a command, so a command
never waits on packets behind it. A filter write waits until no
comparator is busy, so every section is compared against either all old
or all new filter values. Ring setup, pointer base and read offset take
effect at once for records started after them. Ring setup keeps every
write and read offset, so the size code may change only while all offsets
are 0, as after a reset.

A packet of a key that arrives after an insert of that key is matched.
The same PID on two ports gives two keys, which have their own indices,
modes and continuity counters.

7. Sections
===========

7.1 Reassembly
--------------

In section mode the payload carries PSI sections. When PUSI is set the
first payload byte is a pointer field P. The P bytes after it complete
the index's open section, and a new section starts after them. When
PUSI is clear the whole payload continues the open section. Bytes that
continue no open section are discarded. Within a packet, sections
follow each other. A table_id of 0xFF is stuffing and ends the packet's
sections. A section_length below 4 leaves no room for the CRC, so such a
header also ends the packet's sections and is counted in section_drops. A section's length is 3 + section_length (the low 12 bits of
bytes 1 and 2, as in ISO/IEC 13818-1). A new section that starts while the open section of its
index is incomplete discards the open section, counted in
section_drops.

A section longer than 4,096 bytes is dropped and counted in
section_drops, and its bytes are skipped. The block can hold 16 open
sections and 8,192 bytes of partial sections in 32 pages of 256 bytes.
Only a section still incomplete at the end of its packet takes an
open-section entry.
When a section needs a page and none is free, the section path waits
while any page holds a complete section, whose delivery will free it,
and the reader holds the next packet meanwhile. When open sections hold
every page, or a section needs an open-section entry and none is free,
the open section that has gone longest without a packet is discarded
and counted in section_drops, and its pages and entry are reused.

7.2 CRC and filters
-------------------

Every complete section is checked with CRC-32 (polynomial 0x04C11DB7,
initial value 0xFFFFFFFF, no reflection, no final inversion) over all
its bytes, CRC included, and passes when the result is 0. A failing
section is counted in crc_errors and dropped.

A passing section is compared against the filters of its index's range,
filter_first to filter_last. A filter is an 8-byte value and an 8-byte
mask. Byte j of the section (0 to 7, with bytes beyond its end read as
0) matches when its masked bits equal the value's. A section that
matches at least one filter in the range is written as a section record
whose info holds the lowest matching filter number, and counted in
sections_delivered. A section that matches none, or whose range is empty
(filter_first above filter_last), is dropped without a count.

8. Status
=========

8.1 Counters
------------

The block has the 32-bit counters in the table below. They wrap, and
every reset clears them.

====== ================== ================================================
Number Counter            Counts
====== ================== ================================================
0      packets_accepted   Packets written to the input packet buffer
1      overflow_drops     Packets with no free buffer slot
2      sync_errors        Bad packets (section 3.2)
3      transport_errors   Packets with a transport error
4      cc_errors          Continuity discontinuities
5      unmatched          Packets with no valid context
6      crc_errors         Sections with a bad CRC
7      section_drops      Sections discarded or dropped (section 7)
8      ring_full_drops    Records that did not fit their ring
9      axi_errors         Write responses other than OKAY
10     reserved_drops     PID 0x1FFE on ports 0 to 6
11     bad_commands       Bad command words and packets
12     sections_delivered Section records written
13     records_written    Records of all types written
14     insert_failures    Hash inserts that failed
15     lock_losses        Ports that went from locked to unlocked
16     duplicates         Duplicate packets discarded (section 4.4)
====== ================== ================================================

8.2 Status record
-----------------

A status request writes a status record to ring 255. Its payload is ten
little-endian 64-bit words. Word 0 holds the tag in bits 7:0, the last
insert result in bits 15:8, the lock state of ports 0 to 7 in bits 23:16
and the time counter in bits 63:32. Word k, for k from 1 to 8, holds
counter 2k - 2 in bits 31:0 and counter 2k - 1 in bits 63:32. Word 9
holds counter 16 in bits 31:0, and its bits 63:32 are 0. The
counters are read as the record is sent, after every command before it
has taken effect. The status record counts itself, in records_written
when it fits its ring and in ring_full_drops when it does not. A status
request does not wait for traffic, so packets read before it may or may
not be counted yet, unless the packet path was idle when it was read.

9. Resets
=========

9.1 Core reset
--------------

core_rst_n is sampled by a two-stage synchronizer, so the core logic
enters reset in the third cycle after core_rst_n falls and leaves it in
the third cycle after it rises. Its minimum length is 3 core_clk cycles.
In reset every unit stops at once and its state is cleared, but the AXI
master first finishes every burst whose address was issued, with the
remaining beats at zero strobes, holds each VALID until its handshake,
and takes every outstanding write response with axi_bready high. It
issues no new address, and no write pointer is published for data
abandoned by the reset. The core stays in reset until both core_rst_n
is high and the drain has ended.

After the reset the block clears its tables (all hash entries empty, all
contexts 0, all ring offsets 0, every filter set to a value that never
matches) in an initialization pass. Stream bytes are discarded until
the pass ends, at most 300 core_clk cycles after the core leaves reset.
The ports then start unlocked (section 3.2). The counters, the time
counter, ring_base, pointer_base and the ring size are cleared, and
the last insert result reads 0.

9.2 Hard reset
--------------

axi_rst_n clears the whole core domain, the AXI master included,
asynchronously and without a drain, and its release is synchronized.
It must be asserted at power-up, and with the reset of the AXI
interconnect, for at least 3 core_clk cycles. axi_awvalid and
axi_wvalid are low from axi_rst_n falling on. After it the block
behaves as after a core reset.

9.3 Bus reset
-------------

vbus_rst_n clears both bus stages asynchronously, so vbus_out is 0 while
it is low. Its release passes a two-stage synchronizer. Let edge 0 be
the first rising edge of vbus_clk at which vbus_rst_n is sampled high.
The first vbus_in word taken is the one sampled at edge 2, and it
appears on vbus_out after edge 3, so vbus_out is 0 until edge 3. Its
minimum length is 2 vbus_clk cycles. The bus reset and the core resets
are independent, and either domain works while the other is in reset.

9.4 Pass-through bus
--------------------

Outside reset, vbus_out after edge n + 1 equals vbus_in sampled at
edge n. The bus is not read by the core.

10. Memory BIST
===============

A rising edge of bist_start, sampled on core_clk outside reset, starts
the memory BIST. The block first acts as for a core reset: units stop,
the AXI master drains, and stream bytes are discarded. The BIST then
runs March C- through each port of each of the 14 macros, and sets
bist_done high and bist_fail high if any read differed. bist_done and
bist_fail stay until the next bist_start edge or reset. After the BIST
the block runs the initialization pass and takes traffic again without
any external reset, as after a core reset. The BIST takes at most
12,000 core_clk cycles from the end of the AXI drain to bist_done.

11. Scan
========

The block has 16 scan chains. scan_in[i] drives chain i and scan_out[i]
shows its last flip-flop. Chains 0 to 14 are clocked by core_clk and
chain 15 by vbus_clk. With scan_en high and test_mode high, every chain
shifts one bit a rising edge of its clock. In the RTL the scan outputs
are 0, and the chains exist only in the netlist after scan insertion.

12. Throughput
==============

The reader reads a packet in 47 cycles when the packet path is not
stalled. The section path completes a section every 64 / K cycles with
K comparators (K is 4), so short sections can stall the packet path.
Every section takes at least one page. The section path takes a
section-mode packet whole into a buffer of one packet and waits there
for pages, so it loses no section for pages while complete sections
hold them, whatever the sections' length. The buffer also holds the last
words of the packet before, which are still on their way when the next
packet starts, so the section path holds the reader only while a word
waits for a page. A section in delivery frees each of its pages after the first as
soon as the delivery has read it.
The AXI master has at most 4 bursts outstanding, bursts never cross a
128-byte boundary, and a burst never holds bytes of two rings.

13. Changes after release 1.2
=============================

Release 1.3 changes the PES records as the list below states.

* Every PES data record carries the transport_scrambling_control of its
  packet (header byte 3, bits 7:6, ISO/IEC 13818-1, MPEG-2 Systems,
  section 2.4.3.3) in info[3:2]. The formats of packet, PCR, PES header
  and section records are unchanged. A packet record already holds the
  whole header, and the PCR comes from the adaptation field, which the
  standard never scrambles.
* A packet whose transport_scrambling_control is not 00 gives no PES
  header record, whatever its payload. Its PES data record is still
  written.

Without the first change the host's descrambler cannot tell which key
the payload of a record needs. Without the second, a scrambled payload
that starts with 00 00 01 by chance gives a PES header record of
scrambled bytes.
