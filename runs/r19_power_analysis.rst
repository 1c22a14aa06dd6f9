.. ==============================================================================
.. r19_power_analysis.rst : window power by unit and the load-enable duty
.. ==============================================================================

=======================================================
Run 19: power by unit and the duty of the load enables
=======================================================

Run 19 analyses the power of release 1.1 at the power-virus window before
its load-enabled registers are clock-gated. The power figures are those
of the whole sign-off run r17 at commit 999b420 (release commit 7ef78c7
has the same RTL and layout): the sign-off command's power of every
instance of the final netlist at the typical corner, over the window
104,471 to 191,436 ns. The enable duties were measured here by a
gate-level simulation of the synthesized netlist of that run. Nothing in
the design or the layout was changed.

``make power-analysis`` sums the power by unit and cell kind
(scripts/power_by_module.py), ``make enable-duty`` finds the banks and
measures their duty (scripts/enable_banks.py), and ``make
gating-saving`` gives the energies and the predicted saving
(scripts/gating_saving.py). They read the sign-off folder, the
synthesized and final netlists and the kit's typical Liberty, and write
into build/tsd/power/.

1. Power by unit
================

At the window the block draws 85.12 mW: sequential 42.09, clock network
17.42, macros 17.73 and combinational 7.88 mW (sign-off groups). The
final netlist keeps the hierarchical names of the flip-flops, clock
gates, macros and wrappers, but the synthesized logic cells are flat
(``_041293_``). Such a cell is given the unit of the nearest named cell
in its fan-out, through any layout buffers. The cells added by the layout
(clock tree, repair, hold and port buffers, tie, antenna and fill) are
rows of their own, and 546 logic cells whose fan-out reaches no named
cell (port logic among them) are the unmatched row. The fill and antenna
cells are not in the netlist and draw nothing.

The power of each unit by cell kind is given in the table below (mW).
Buffers are sg13g2_buf, inv and dlygate cells, so the sign-off's
combinational group is the combinational and non-clock buffer columns
together.

================================ ======= ========== ====== ============= ======= ====== ======
Unit                             Cells   Flip-flops Clock  Combinational Buffers Macros Total
                                                    gates
================================ ======= ========== ====== ============= ======= ====== ======
SRAM macros and wrappers (14)    778     3.835             0.013         0.007   17.735 21.590
u_section_assembler              15,890  9.878      0.087  1.060         0.172          11.198
u_ring_writer                    10,754  9.931             0.302         0.050          10.283
u_pes_parser                     4,040   4.286             0.158         0.074          4.518
u_vbus_pipe                      289     3.763             0.000                        3.763
u_pid_lookup                     1,426   3.133             0.013         0.001          3.147
u_packet_buffer                  2,222   1.922      0.029  0.149         0.029          2.128
u_filter_match                   1,591   0.582      0.008  0.172         0.035          0.797
u_frontend_0 to u_frontend_7     2,809   4.064             0.089         0.039          4.194
u_control_status                 3,471   0.210      0.033  0.004         0.000          0.247
u_mbist_a, u_mbist_b             1,087   0.414             0.017         0.000          0.431
Reset control and synchronizers  39      0.069             0.000         0.000          0.069
Clock tree                       2,179                                   17.261         17.261
Repair buffers                   11,326                                  4.472          4.472
Hold buffers                     1,454                                   0.459          0.459
Port buffers                     437                                     0.390          0.390
Repair, timing (remapped gates)  509                       0.034         0.008          0.042
Tie cells                        2,196                     0.000                        0.000
Antenna diodes                   2,369                     0.000                        0.000
Fill                             181,109                   0.000                        0.000
Unmatched                        546                       0.072         0.058          0.130
Total                            246,521 42.086     0.157  2.085         23.055  17.735 85.119
================================ ======= ========== ====== ============= ======= ====== ======

Each of the eight front ends draws 0.51 to 0.53 mW. The flip-flops draw
half of the window's power, and the clock tree another fifth, while the
logic cells draw 2.1 mW.

2. Load-enabled banks
=====================

Of the 12,924 flip-flops of the synthesized netlist, 5,192 are behind the
86 clock gates, 290 are on vbus_clk and 7,442 on the free-running
core_clk. Synthesis names 5,122 of the last as load-enabled ($_DFFE_).
scripts/enable_banks.py finds a load enable by structure: it takes the
logic cone of the D input up to six cells deep (buffers and inverters do
not count), and looks for the net nearest to D that, held at one value,
makes D equal to Q whatever the cone's other inputs. A cone of up to 16
inputs is decided over every input pattern, and a wider one (up to 48
inputs) over 16,384 random patterns. The net is then traced back through
buffers and inverters, and flip-flops are grouped into banks by that net
and its sense.

The search finds 4,768 load-enabled flip-flops in 570 banks, 248 of them
of four or more flip-flops. The counts are compared in the table below.

=============================================================== ========
Flip-flops on core_clk                                          Count
=============================================================== ========
Named $_DFFE_ by synthesis                                      5,122
Found by structure                                              4,768
Found, and named $_DFFE_                                        4,648
Found, not named (pointers, counters and the time counter)      120
Named, not found                                                474
Hold condition decided on random patterns, not on every one     123
=============================================================== ========

The 120 found but not named are pointers and counters (u_packet_buffer's
time_low and time_high, the FIFO heads, tails and counts of the PES
parser and ring writer), whose increment synthesis wrote as a plain
register with an exclusive-or or multiplexer on its D input. The 474
named but not found hold only when two or more nets agree (a set and a
clear, as in page_used and slot_full, or a valid flag with its own
clear), or have a cone wider than 48 inputs within six cells (a_crc,
whose enable lies behind the CRC network). A single enable net cannot
gate such a register without more logic, so they are left out. A
counter bit that is found holds on its own carry, so it forms a bank of
one flip-flop.

3. Enable duty
==============

The duty is the fraction of core_clk rising edges at which the enable is
active. The testbench's workload run (+test=workload, seed 1) was run in
the simulator on the synthesized netlist with the kit's cell models, the
own checks' flip-flop output delay of 0.1 ns and the macros' models. A
probe module written by scripts/enable_banks.py reads each enable net by
its hierarchical name and counts at every rising edge of core_clk. A
first run gives the window from the bench's FIGURE lines, and a second
run with the probe must print the same window and BENCH PASS, as both
did. The flip-flops start at random (cell tables started at random, as
the sign-off simulator starts its registers), because in four-state the
bench's first reset checks read them as unknown and fail. No enable was
unknown at any sampled edge.

This gate-level run's window is 104,463 to 191,428 ns, 10,435 core_clk
cycles of the 48,233 of the run. It opens one cycle (8.4 ns) before the
window of the sign-off simulator's run (104,471 to 191,436 ns), with the
same length and the same traffic checks. Each gate-level run took about
6 s of wall time on three threads.

The 20 largest banks are listed in the table below, with the predicted
saving of gating each at the window (section 4).

==================== ============================================ ===== ====== ====== ========
Unit                 Register (and others in the bank)            Flops Duty,  Duty,  Saving
                                                                        window whole  (uW)
                                                                               run
==================== ============================================ ===== ====== ====== ========
u_pes_parser         pes_data_q and 2 more                        128   0.066  0.044  407.9
u_section_assembler  e_older and 1 more                           122   0.008  0.002  410.7
u_ring_writer        u_axi_write_master.wdata_q and 3 more        77    0.345  0.135  181.4
u_pes_parser         pcr and 1 more                               74    0.003  0.002  249.5
u_pid_lookup         pp_info                                      73    0.011  0.005  244.1
u_section_assembler  head_header and 1 more                       69    0.555  0.792  103.4
u_section_assembler  queue_header[3] and 1 more                   69    0.000  0.004  233.0
u_section_assembler  bq_data[1] and 2 more                        66    0.091  0.026  204.0
u_section_assembler  bq_data[0] and 2 more                        66    0.091  0.026  204.0
u_pes_parser         fifo_beat[7]                                 64    0.007  0.005  214.6
u_pes_parser         fifo_beat[1]                                 64    0.007  0.005  214.6
u_ring_writer        fifo_word[3]                                 64    0.086  0.034  198.7
u_ring_writer        fifo_word[2]                                 64    0.086  0.034  198.7
u_pes_parser         fifo_beat[3]                                 62    0.007  0.005  207.8
u_pes_parser         word_old and 3 more                          59    0.500  0.214  116.6
u_pes_parser         fifo_beat[0]                                 56    0.007  0.005  187.4
u_ring_writer        ring_base and 2 more                         51    0.000  0.000  171.6
u_ring_writer        fifo_word[0]                                 50    0.086  0.034  154.6
u_pes_parser         pts and 1 more                               44    0.003  0.002  147.3
u_packet_buffer      rd_stamp and 3 more                          40    0.011  0.005  132.6
==================== ============================================ ===== ====== ====== ========

Every bank, with its enable net and members, is in
build/tsd/power/duty.json and gating_saving.txt.

The 86 existing clock gates were measured the same way (the GATE pin at
each rising edge). Their duty is given in the table below.

================================================ ===== ===== ============ ==========
Gates                                            Count Flops Duty, window Duty, run
                                                       each
================================================ ===== ===== ============ ==========
u_control_status counters (g_counter)            17    32    0 to 0.050   0.003 mean
u_control_status status FIFO (u_fifo_gate)       1     1,472 0.000        0.031
u_filter_match comparator headers                4     82    0.011, 0.012 0.005 mean
u_packet_buffer stamps (g_stamp)                 16    32    0.001        0.000 mean
u_section_assembler open-section table (g_entry) 16    100   0 to 0.001   0.000 mean
u_section_assembler tags (g_tag)                 32    23    0 to 0.006   0.001 mean
================================================ ===== ===== ============ ==========

The gated flip-flops are stopped at almost every edge of the window, so
the present gating keeps about 17.7 mW off the window's power, from
the same energies.

4. Energies and the predicted saving
====================================

The energies are read from the kit's typical Liberty (1.20 V, 25 C), at
the entry of index 0.0966 ns input slew and, where a table has a load
index, 0.001 pF. They are given in the table below (fJ).

=========================================== =========== ==================================
Cell and condition                          Energy (fJ) Entry
=========================================== =========== ==================================
sg13g2_sdfrbpq_1 (12,593 used), CLK         21.11       rise plus fall, mean of the
rise plus fall, D equal to Q, SCE low                   states with SCE low
sg13g2_sdfrbpq_2 (331 used), the same       21.13
sg13g2_slgcp_1, gate closed, CLK            14.55       CLK pin, rise plus fall
sg13g2_slgcp_1, gate open, CLK and GCLK     28.47       adds the GCLK arc from CLK
sg13g2_buf_4 in the tree (1,424), a cycle   35.35       A pin, two transitions
sg13g2_buf_8 in the tree (632), a cycle     71.18
sg13g2_buf_16 in the tree (84), a cycle     141.95
sg13g2_buf_2 in the tree (17), a cycle      18.66
sg13g2_buf_1 in the tree (22), a cycle      10.82
sg13g2_a22oi_1, one input transition        4.42        the hold cell of most banks
sg13g2_mux2_1, one input transition         8.44
=========================================== =========== ==================================

At 120 MHz a flip-flop's clock pin draws 2.53 uW. The leaf buffers of
the clock tree (1,743, named clkbuf_leaf) draw 11.508 mW at the window
over 13,054 sinks, 0.882 uW a sink, wire and pin load included.

The saving of gating a bank of n flip-flops at window duty d is
predicted as follows:

* the flip-flops' clock-pin energy, times (1 - d),
* the leaf share of the tree below the new gate, n times 0.882 uW, times
  (1 - d),
* the hold cells, at their measured power in the sign-off report, which
  gating removes,
* less the gate's own clock-pin energy (open for d of the cycles, closed
  otherwise) and one leaf share for the gate's CLK pin on the tree.

Every bank of four or more flip-flops with a gain would save
13.28 mW at the window (243 banks, 4,324 flip-flops), and the
window power would fall from 85.12 to 71.84 mW. Of the saving, 10.26 mW
comes from the flip-flops' clock pins, 3.57 mW from the leaf tree and
0.10 mW from the hold cells, less 0.44 mW for the new gates' own clock
pins and 0.21 mW for their load on the tree.

The prediction rests on these assumptions:

* The clock slew at every flip-flop and gate is that of the 0.0966 ns
  entry, and the energies are the Liberty's, not the layout's.
* The leaf tree's power is shared evenly over its sinks, and a new gate
  takes its flip-flops' share of it. The upper tree, 5.75 mW, is taken
  as unchanged.
* The gated clock net of a bank is counted only through that share, so
  a bank whose flip-flops lie far apart would need more wire.
* The enable net is taken as it stands, so the gate's enable logic, its
  timing (the enable must settle before the gate's clock rises, and the
gate sits earlier in the tree than its flip-flops) and
  the hold cells' removal from the data path are not costed, and neither
  are the duty's glitches, since the run has no cell delays.
* The duties come from the synthesized netlist in the simulator, the
  power from the sign-off's own activity of the final netlist. The
  window of the two runs differs by one cycle.

5. Limits
=========

The structural search misses 474 flip-flops named load-enabled by
synthesis, and 123 of the hold conditions it found were decided on
random patterns rather than on every input pattern. The duty was
measured at the typical corner's function only, in one run of one seed.
No gate was inserted, so no saving here is a measurement, and the
prediction was not compared with a sign-off power run of a gated layout.
