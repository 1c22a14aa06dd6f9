.. ==============================================================================
.. r01_first_synthesis.rst : first synthesis and the comparator count
.. ==============================================================================

===========================================
Run 1: first synthesis and comparator count
===========================================

The whole RTL was synthesized at the slow corner with every unit kept as
its own module, once for each comparator count K of 4, 8 and 16, to set
``FILTER_COMPARATORS`` as the specification says (section 2). The runs
used the project's synthesis settings with the functional SDC, in
scratch copies of the RTL that differed only in K.

Result
======

The cell counts by unit are listed in the table below. They are
synthesized cells, before scan, the clock tree and layout buffers.

================== ====== ====== ====== ======
Unit               K = 4  K = 8  K = 16 Budget
================== ====== ====== ====== ======
port_frontend (x8) 2,941  2,971  2,955  3,000
packet_buffer      2,370  2,382  2,363  1,400
pid_lookup         1,538  1,551  1,546  2,400
section_assembler  17,271 17,527 17,810 5,200
filter_match       1,415  2,625  5,506  3,800
pes_parser         4,463  4,500  4,478  2,000
ring_writer        10,602 10,633 10,698 3,800
control_status     3,827  3,842  3,893  2,600
mbist (two)        1,168  1,287  1,160  1,400
vbus_pipe          288    288    288    1,000
reset_control      35     37     35
top level          978    1,194  1,108
Total              46,896 48,837 51,840 31,000
================== ====== ====== ====== ======

Every K gives more than the planned 31,000, so K = 4 comes nearest and
is now the value in the package. At K = 4 the section goal needs at most
16 cycles a section, and the section path's own bench measured 15.81
cycles with 16-byte sections.

Diagnosis
=========

Three units hold the excess. The section assembler keeps its
open-section table (16 entries of 99 bits), the records of complete
sections and the page links in flip-flops, with 16:1 and 32:1 read
multiplexers. The ring writer keeps a 16-entry record queue, a 4-entry
cache of ring state and data FIFOs. The PES parser keeps an 8-beat
output FIFO. Moving the section records into the page memory was
rejected, because a descriptor word in the first page would make a
section of 253 to 256 bytes take two pages.

Open
====

The placed instance count is expected near 55,000, against the plan's
31,000 and the specification's ceiling of 62,000 synthesized cells. The
area overrun is listed as open in the README.
