=====================
ferdinand-nfc: plan
=====================

ferdinand-nfc is the NAND back end of the storage controller. Four identical
channels each drive one NAND bus through a PHY, and the top holds the logic
they share: the descriptor and completion queues, the dispatcher, the write and
read steering between the host streams and the channels, the AXI4-Lite slave
and the clock generators. A channel turns operations into ONFI NV-DDR, Toggle
DDR or SDR bus cycles and moves one byte per clk_half cycle at its PHY. The
block is built in IHP SG13G2 with the kit's own cells and SRAMs, at a 166 MHz
core clock, with about 96,000 cells and 11 SRAMs as placed.

What is seen at the ports and registers is stated in the specification
(doc/interface.rst). This plan is its design part. It says how the block is cut
into levels and units, how it is clocked and reset, where everything sits, and
how the main sizes and margins were reached.

Levels
======

.. list-table::
   :header-rows: 1

   * - level
     - module
     - placed as
     - cells (estimate)
     - SRAMs
   * - channel
     - nfc_channel
     - u_channel0 to u_channel3
     - 16,000 each
     - 2 each
   * - top
     - ferdinand_nfc
     - the block
     - 6,000 of its own
     - 3

The channel is hardened once and placed four times in the same orientation.
Its PHY pins then line up with the top's PHY pins, and its clock pins sit at
the same offset in every copy, which the clock plan below depends on. The
design has about 25,000 unique cells.

NUM_CE (chip enables per channel, one timing-parameter set each) moves the
channel's size most. It is set in nfc_pkg, and the top uses that value with no
override. The cell counts above are estimates. The first synthesis gives the
real counts for NUM_CE from 2 to 8, which are recorded in runs/, and NUM_CE is
then set within that range to come nearest 16,000 cells per channel.

The top was first planned at about 9,000 cells of its own. That estimate was
off, since synthesis gives 5,949, and NUM_CE sizes the channels only, so the
top's planned size is what synthesis gives, about 6,000. Nothing was padded
or cut to reach either figure. The sign-off limits hold each netlist under a
ceiling of twice its level's first estimate (32,000 and 18,000 cells),
because synthesis settings alone move the count by about half.

Units
=====

.. list-table:: Channel units
   :header-rows: 1

   * - unit
     - clock
     - job
   * - nfc_op_queue
     - clk_half
     - eight-entry operation FIFO in registers, completions out
   * - nfc_chan_regs
     - clk_half
     - channel registers and timing-parameter sets on the register bus
   * - nfc_timing_engine
     - clk_core
     - bus-cycle sequencer for SDR, NV-DDR and Toggle DDR, R/B# wait and
       timeout
   * - nfc_training
     - clk_core
     - tap sweep, per-bit window search, centred tap write-back
   * - nfc_gearbox
     - clk_quarter, clk_half
     - 32-bit words to bytes and back
   * - nfc_randomizer
     - clk_half
     - LFSR seeded from the row address
   * - nfc_burst_buffer (two)
     - clk_host, clk_quarter
     - dual-clock FIFO on one SRAM, one per direction

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - clock
     - job
   * - nfc_axil_slave
     - clk_half
     - AXI4-Lite slave, top registers, register bus to the channels
   * - nfc_desc_queue
     - clk_host
     - 256 x 64 descriptor FIFO in two SRAMs
   * - nfc_desc_crossing
     - clk_host to clk_half
     - small dual-clock descriptor FIFO in registers
   * - nfc_dispatch
     - clk_half
     - sends each descriptor to the operation queue of its channel
   * - nfc_cpl_collect
     - clk_half
     - round robin over the channels' completions, into a small dual-clock
       FIFO
   * - nfc_cpl_queue
     - clk_host
     - 256 x 32 completion FIFO in one SRAM
   * - nfc_write_steer
     - clk_host
     - host_wr stream to the channel named in host_wr_chan, host_wr_room
   * - nfc_read_steer
     - clk_host
     - round robin by word over the read buffers, with channel and last
   * - nfc_clock_gen (five)
     - clk_core
     - clock gates and phase counter
   * - nfc_reset_ctrl
     - clk_core, clk_host
     - reset synchronizers, clock restart and release
   * - nfc_host_nand_reset
     - clk_host
     - host_nand_reset, held until the host acknowledges it

The FIFOs share three building blocks. nfc_sram_fifo is the single-clock
control around an SRAM in the descriptor and completion queues. nfc_async_fifo
is the dual-clock register FIFO with Gray pointers in the descriptor and
completion crossings. nfc_flush_ctrl is the flush handshake on each side of
every clk_host crossing, the burst buffers included.

The timing engine is the largest and hardest unit. The training unit sits next
to it because its loop has a fixed cycle count (see Timing budgets).

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - made by
     - period (ns)
     - setup uncertainty (ns)
   * - clk_core
     - top port clk_core
     - 6.024
     - 0.181
   * - clk_half
     - clock generators, clk_core / 2
     - 12.048
     - 0.362
   * - clk_quarter
     - clock generators, clk_core / 4
     - 24.096
     - 0.723
   * - clk_host
     - top port clk_host, asynchronous
     - 7.518
     - 0.226
   * - clk_half_out
     - the top's generator, forwarded to the west edge
     - 12.048
     - 0.362
   * - scan_clk
     - top port clk_core in mode shift
     - 40.0
     - 1.2

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps for every
clock. Clocks are propagated in sign-off, so the uncertainty covers the
source's jitter and margin, not skew. The specification lists which units run
on each clock.

Clock generators
----------------

The divided clocks are made at the top by five clock generators
(nfc_clock_gen): u_clock_gen0 to u_clock_gen3, one placed directly north of
each channel's clock pins, and u_clock_gen_top for the top's own logic. Each
takes its local clk_core net into three identical scan clock gates
(sg13g2_slgcp_1 behind nfc_clock_gate). The clk_core gate is always enabled.
The clk_half gate is enabled on every second clk_core cycle and the
clk_quarter gate on every fourth, from a two-bit phase counter. The top's
generator has a fourth gate of the same cell, enabled like the clk_half gate,
whose output leaves the west edge as clk_half_out.

All three clocks of a channel therefore rise on the same clk_core edge and
leave identical cells within about 100 um of the channel's pins. A crossing
among them inside the channel shares all of its clock path up to the gates,
so flat timing adds little on-chip variation to it. Each divided clock is high
for one clk_core high phase. In the SDC it is one generated clock over all the
gate outputs of its kind (``-edges {1 2 5}`` and ``{1 2 9}`` of clk_core). At
the channel's ports each divided clock is created with the same period and
waveform as at the top.

Each phase counter is clocked from the clk_core net ahead of its gates, placed
beside them and left out of tree balancing. Its enable must reach the gates
within one clk_core cycle of their own clock. On a balanced branch the counter
would be clocked up to 5.1 ns later than the gates, and its enable would miss
them. The constraints carry this reason.

Restart on reset release
------------------------

The phase counters have no reset of their own and keep counting while
rst_nand_n is low, so the divided clocks and clk_half_out keep running through
a NAND-side reset. When the synchronized reset is released, all five counters
restart on the same clk_core edge, which puts every generator in the same
phase. A restart can come at any phase, and without care it would cut a
divided period short. For example, if the counter has just become 0 and the
restart sets it to 0 again on the next edge, clk_half rises one clk_core cycle
after its previous rising edge, and the AXI4-Lite master outside sees a 6 ns
clk_half_out period.

The gates for clk_half, clk_quarter and clk_half_out are therefore held off
for the four clk_core cycles after the restart. The next divided edge then
comes at least a nominal period after the last one. At the end of those four
cycles all three NAND-side domains leave reset together, on a clk_quarter
edge. An assertion in the top checks that the five counters agree from the
restart on, and the testbench checks clk_half_out's period across rst_nand_n
pulses.

Phase copies
------------

The channels cannot see a generator's counter, and the counter sits outside
the balanced tree. Logic that needs to know the phase (for example the NV-DDR
clock on phy_we_n, which rises with clk_quarter) keeps its own copy, released
by the same reset as its domain. The specification gives the reset values that
keep every copy in step with the generators.

Crossings
---------

Paths among clk_core, clk_half and clk_quarter are ordinary single-cycle timed
paths. A path among them gets a multicycle exception only where the RTL holds
the launching register with an enable that makes it true, and an assertion
in the RTL checks that enable. clk_host is asynchronous to the rest. It crosses only
through the dual-clock FIFOs (the descriptor and completion crossings at the
top, the two burst buffers in every channel) and the reset synchronizers, with
Gray pointers and synchronizers bounded by set_max_delay.

Any register on a falling edge is written so in the RTL, and the flow never
moves a register to the other edge. Port registers get no clock latency of
their own, because their budgets count from the mean clock arrival. Useful
skew elsewhere is a last resort after the RTL has been fixed, and every use is
recorded in runs/ with its reason. The forum thread "Extended Useful Skew"
(opening post of 28 November 2024, and the replies of 2 and 4 December 2024)
discusses per-register clock latency and capture on the opposite edge, and
notes that a register moved to the other edge needs a matching RTL change for
the equivalence check to hold.

Modes and resets
================

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - func
     - test_mode = 0, scan_en = 0
     - clk_core, clk_half, clk_quarter, clk_host, clk_half_out
   * - shift
     - test_mode = 1, scan_en = 1
     - scan_clk

In mode shift every gate passes the clock through its test enable, and the
clock mux (nfc_clock_mux) puts the clk_core port on the clk_host tree, so one
scan clock at 25 MHz reaches every register. test_mode also holds both resets
inactive.

There are two reset inputs, rst_nand_n for the three NAND-side clocks and
rst_host_n for clk_host. Both assert asynchronously and are released through
synchronizers. The top drives each channel's rst_core_n, rst_half_n,
rst_quarter_n and rst_host_n from registers of its own, so reset enters a
channel as a timed path.

Either reset may come alone in mid-traffic. The side in reset clears
asynchronously. Every clk_host crossing carries the reset to its far side as a
flush request, through a pair of nfc_flush_ctrl instances. The far side
finishes any beat it is presenting, holds its ready low, stops using the
crossing and clears its own pointers synchronously. It resumes when both sides
are out of reset and each has acknowledged the other. The Gray pointers are
synchronized through two stages more than the flush flags, so a flush request
always arrives before the pointer change that the reset causes, and a flushing
side never uses the other side's pointer. The flush flag and pointer paths are
also bounded by set_max_delay, which keeps that ordering in the layout.

A host reset alone aborts every operation that the NAND side holds, so that no
channel waits for write data that will never come. A NAND reset alone raises
host_nand_reset, and write data for the old operations is discarded until the
host acknowledges it. The specification states what each reset drops and what
the ports show.

Memories
========

All eleven SRAMs are RM_IHPSG13_2P_256x32_c2_bm_bist (702.83 x 136.97 um,
signal pins on Metal2 along one long edge, obstructions up to Metal4). Each is
placed behind the wrapper nfc_sram_2p256x32, which ties A_DLY and B_DLY high,
the bit masks high (every write is a whole word) and the BIST inputs off.

.. list-table::
   :header-rows: 1

   * - instance
     - level
     - port A
     - port B
   * - descriptor queue, low and high words
     - top
     - write, clk_host
     - read, clk_host
   * - completion queue
     - top
     - write, clk_host
     - read, clk_host
   * - write buffer
     - channel
     - write, clk_host
     - read, clk_quarter
   * - read buffer
     - channel
     - read, clk_host
     - write, clk_quarter

The read access is about 5.3 ns at the slow corner (the kit's Liberty gives
5.15 to 5.57 ns over its range of clock slew and load). A read on clk_host
leaves 7.518 - 5.3 - 0.226 = 2.0 ns for the wire, the capturing register's
setup and the clock skew, and about 1.4 ns once the 0.6 ns skew limit is
spent. The read data therefore goes straight into a register in the rows
beside the pins, with no logic before it.

The inputs need about 0.85 ns of hold on the address and about 1.0 ns on the
data at the slow corner with sharp edges (up to 1.2 ns with slow ones), and
about 0.4 ns at fast. That is more than a register's clock-to-output of about
0.33 ns. Each functional input gets a delay cell from hold repair, and the
rows under every pin edge keep room for them. There are 86 such inputs per
SRAM (two ports of eight address bits, 32 data bits and three enables). The
bit masks would need as much hold as the data, and tying them high takes 64
more inputs per SRAM out of that repair.

The SRAM has no collision handling, so no FIFO ever reads the address that it
is writing in the same cycle. The read buffer keeps the host_rd_last flag of
every word in a 256 x 1 register array beside its SRAM, written and read at
the same addresses, so that an operation's last word is framed even when a
read ends early.

Rates and throughput
====================

A channel moves one byte per clk_half cycle at its PHY, which is 83 MB/s, and
332 MB/s for the four channels. A host stream carries 32 bits per clk_host
cycle (532 MB/s each way), and a burst SRAM's channel port 32 bits per
clk_quarter cycle (166 MB/s). Neither side holds the NAND bus back, provided
the FIFOs read ahead past the SRAM's one-cycle read latency.

One host write stream serves four channels, so a beat for a channel whose
buffer is full would block the others. host_wr_room shows the channels to
which the host may send 16 more words, with room kept for the words in
flight, and the host presents beats only for those.

The testbench's sustained workload runs programs and reads on all four
channels at once in DDR modes, with pages of 1,024 words (four times a burst
buffer), and prints two figures:

* ``FIGURE throughput_mb_s`` is the sum over the four channels of each
  channel's data-phase rate. That rate is the bytes that crossed the channel's
  PHY data port, divided by the clk_half cycles from each data phase's first
  byte to its last, inclusive, times 12.048 ns. With no stall it is 83.0 MB/s
  per channel, and the goal is 332.
* ``FIGURE workload_mb_s`` is all those bytes over the whole workload's time,
  so it also shows the command, address and busy time. It is recorded and has
  no goal.

The workload's switching activity is also the input for the power estimate.

Timing budgets
==============

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - budget outside the block
   * - PHY of channel n (phy0_* to phy3_*)
     - south, under channel n
     - clk_core
     - 3.9 ns in, 3.9 ns out
   * - host streams (host_*)
     - north
     - clk_host
     - 3.4 ns in and out
   * - AXI4-Lite (axil_*)
     - west
     - clk_half_out
     - 5.4 ns in and out

Budgets count from the mean clock arrival at the port registers. phy*_rb_n and
both resets are asynchronous and have no budget.

PHY paths
---------

The PHY is the tightest interface. Out of the 6.024 ns period the PHY takes
3.9 ns, and setup uncertainty takes 0.181 ns, which leaves
6.024 - 3.9 - 0.181 = 1.94 ns inside the block. That covers the top's pin, its
buffer in the south strip, the wire to the channel pin and the port register,
including the register's setup (inputs) or its clock-to-output of about
0.33 ns (outputs) and the early or late derate on the register's clock. So
about 2 ns remain for the whole on-chip path, and the port registers must sit
within about 100 um of their pins, in the rows along the channel's south edge.

Every minimum delay is 0, so a PHY output's hold at the top is met by the
channel's clock-to-output alone, about 0.1 ns at fast, counted from the mean
arrival of the top's own clk_core registers. Two things ate that margin in
release 1.2, and its top's phy3_we_n came out behind a 0.7 ns delay cell that
cost 0.7 ns of setup at slow. The top's clk_core registers were balanced to
the channels' registers at slow, and their padding, which scales less from
slow to fast than the channels' trees, left them about 0.09 ns late at fast,
where the hold bound is judged. And the repairs' hold margin of 0.1 ns, which
covers estimates elsewhere, took the rest, so that the repair sized the
output buffers into delay cells of 0.3 ns at fast. The top's clk_core
registers are therefore balanced to the channels at fast, and the PHY
outputs are repaired for hold only where they miss (flow/stage.tcl,
hold_exempt_relax), on sign-off's extraction in the last stage. The flow also
reads its constraints again after each balance of the trees, so that the
reference register of each budget is picked on the trees as they stand.

Training loop
-------------

The loop from a read beat at the port to a new tap code at the port may take at
most five clk_core cycles, because the PHY applies the code before the next
pattern burst. Counting the cycle in which the last byte is at the port as
cycle 1, the new code is on the port in cycle 5, the bound itself:

#. the byte is at the port, and the port register takes it at the end of
   the cycle,
#. the compare and the window update of every DQ bit, in exactly one cycle,
#. the step advances,
#. the next tap code is formed and registered,
#. the port shows phy_dq_delay with phy_delay_load.

The compare and window registers sit next to the port registers, because the
second step must fit one cycle (5.84 ns after uncertainty) with its inputs
and outputs all in the south rows. There is no cycle to spare.

Floorplan
=========

Channel
-------

The channel's core area follows from its cells, its SRAMs and the target
utilization of 53%. Before the first synthesis we counted about 18 um2 per
cell after scan, repair and the clock tree, which gave a core of about
0.9 mm2. The outline is now sized from measured figures, and the floorplan
script prints the derivation:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
     - source
   * - synthesized cells
     - 288,626
     - synthesis at NUM_CE = 8
   * - scan flops add
     - 51,471
     - scan flop swap in the floorplan
   * - trees and repairs add 9.7%
     - 32,984
     - measured on the routed channel at RTL freeze
   * - two SRAMs, 2 x 702.83 x 136.97
     - 192,533
     - SRAM layout
   * - core at 53%
     - 1,067,196
     - (373,081 + 192,533) / 0.53

The growth is measured, not guessed. The routed channel of the whole sign-off
run at RTL freeze held 373,081 um2 of cells against 288,626 + 51,471 =
340,097 um2 synthesized and scan-swapped, which is 9.7% more. The first
outline had assumed 18%, and the routed channel then stood at 50.2%. From
placement, where the scan flops and the placement repairs are already in,
only the trees and the repairs after them remain, 3.9% (359,199 um2 placed).

The width is set by the SRAMs and the pins between them. The two SRAMs sit
against the north edge at the west and east corners, and the channel's north
pins sit in the gap between them. The specification's channel ports give 267
north pins: op (66), cpl (34), cfg (79), wbuf (35), rbuf (35), clocks (4),
resets (4) and test and scan (10). With the gap at 240 um, each vertical layer
(Metal2 and Metal4, pitch 0.48 um) has 500 tracks there, about four tracks per
pin across the two layers. The core is 2 x 702.83 + 240 = 1,645.92 um wide,
and 1,067,196 / 1,645.92 = 648.4 um tall, rounded up to 172 rows of 3.78 um
(650.16 um). With 3.84 um and 3.78 um of margin on each side the die is
1,653.6 x 657.72 um, 1,087,606 um2. Release 1.3, with its clock gates, came
to 168 rows (635.04 um) and a die of 1,653.6 x 642.6 um, 1,062,603 um2
(runs/18), and the 200 MHz grade keeps that outline (runs/24).

One row of 3.78 um changes the utilization by 53% / 172 = 0.31 points, so
the outline can hold the target no closer than that. The project's own
checks therefore accept 53% within 0.31 points, on the placed channel with
its remaining 3.9% of growth and on the routed one.

The logic gathers under the pin gap and along the PHY pins. In the taller
outline of the first layouts, the rows in the south-west and south-east
corners stayed empty. The shorter outline takes nine rows out of the height
and leaves the logic where it was.

::

     north: 267 pins in the gap, clock pins at its middle
   +--------------------+-----------+--------------------+
   | write buffer SRAM  |  pins     |  read buffer SRAM  |  137 um
   | pins face south    |  gap      |  pins face south   |
   +--------------------+ 240 um    +--------------------+
   |  SRAM port registers and delay cells, queues, regs  |
   |  randomizer, gearbox                                |
   |  timing engine                                      |
   |  PHY port registers, training compare, R/B# syncs   |
   +-----------------------------------------------------+
     south: phy_* pins                 1,654 um x 658 um

From south to north the channel holds:

* the PHY port registers, each below its pin, with the training compare and
  window registers and the R/B# synchronizers, in the rows along the south
  edge,
* the timing engine, and north of it the randomizer and gearbox,
* the operation queue and the channel registers,
* the two burst SRAMs, in R0 so that their pins face south. The rows under
  their pin edges hold both ports' registers and the delay cells for the SRAM
  inputs, so that the clk_host read lands beside the pins.

Signals use Metal1 to Metal5. The plain channels between partitions at the top
are at most 50 um wide.

Top
---

The four channels stand in a row along the south edge, 49.92 um apart (on
the site grid), so the row is 4 x 1,653.6 + 3 x 49.92 = 6,764 um long. With
70 um of end rows on each side the core is 6,904.32 um wide. Under the
channels, a strip of five rows (18.9 um) holds the top's PHY buffers right
under the channels' phy_* pins, so the PHY paths stay short.

The band above the channels holds the AXI4-Lite slave at the west end beside
the axil_* pins, a clock generator over each channel's clock pins, the top's
own generator and the reset control over the middle of the row, and the
dispatch, completion and register-bus logic along the channels' north pins.
The host logic and the three top SRAMs sit under the host pins at the middle
of the north edge, with their pin edges toward that logic.

The band's height is set by its wiring, not by its cells. Each channel has
267 north pins in its 240 um pin gap, about 1,000 in all, and their wires
run east and west under the SRAMs to the shared logic. On the global routes
of layout r7 we counted the horizontal wires that cross each vertical cut
through the band. The busiest cut under the SRAMs (x = 3,850 um) had 421, on
Metal3 and Metal5. Global routing may use 70% of Metal3's tracks and 85% of
Metal5's there (pitch 0.42 um), which is 3.69 tracks per um of height. At
90% of that, for local peaks, the band under the SRAMs must be
421 / (3.69 x 0.9) = 126.8 um tall, 34 rows (128.52 um). Metal5 over the
SRAMs carried few of these wires (40 to 100 at any cut), and is not counted.

.. list-table::
   :header-rows: 1

   * - part
     - height (um)
   * - south strip, 5 rows
     - 18.90
   * - channels
     - 657.72
   * - band under the SRAMs, 34 rows
     - 128.52
   * - SRAMs
     - 136.97
   * - host pins' gap, at least
     - 22.68
   * - core, rounded up to 256 rows
     - 967.68

With the margins the die is 6,912 x 975.24 um; release 1.3's shorter channels
give 6,912 x 960.12 um, which the 200 MHz grade keeps. In r7, at 1,000 um with the
taller channel, the band under the SRAMs was 117.18 um, and its global route
overflowed what global routing may use by 5,986 tracks. At the derived height
the first global route overflows it by 2,501 tracks, none of them short of
real tracks, and detailed routing ends with no marker.

The band (2.01 mm2 above the channels) holds 223,191 um2 of the top's cells
and 288,800 um2 of SRAM, 25% of its area, and the cells alone fill 13% of
what the SRAMs leave. The strip holds another 8,038 um2 of PHY buffers.

The top routes signals up to TopMetal1 and keeps TopMetal2 for power.

Clock trees
===========

The insertion delay limit is 5.1 ns from the block pin and 2.7 ns from a
channel's clock port. The top's share is the difference, 2.4 ns, for an
H-tree over half the 6.9 mm width and a generator. Skew is limited to 0.6 ns
within a domain and among the divided clocks, about a tenth of the clk_core
period. That is more than a register's clock-to-output of about 0.33 ns, so a
short path with the full skew against it needs hold repair. We therefore keep
the skew of the crossings that matter most, those among the divided clocks
inside a channel, well below the limit by building them to one target.

Inside a channel, clk_core, clk_half and clk_quarter are built to one common
insertion target, so every crossing among them sees only local skew. At the
top, clk_core drives an H-tree whose leaves are the five clock generators, at
equal wire length. clk_host drives an H-tree to the four channels' clk_host
pins and the top's host logic. The top's own registers of each domain are
balanced to the channel pins plus the channel's insertion, because they talk
to the channels' registers directly. That balance is struck first on the
global routes and then again on the extracted wires after routing, where
only buffers are added. The top's clk_half tree behind its gate runs over the
whole band on long wires, and the global routes' estimates put it 0.3 ns
later at slow than its extracted wires did (runs/09).

The second balance reads the extraction that sign-off makes, since only
buffers can be added there and a clock that comes out late cannot be
mended. The forwarded clock clk_half_out runs from the top's generator to
the west pin as a line of buffers 900 um apart, and its target is 0.3 ns
after the AXI4-Lite registers' mean arrival at slow. With buffers 1,800 um
apart it reached the pin 0.48 ns after that target on sign-off's
extraction, and the AXI4-Lite outputs missed hold at fast; with 900 um it is
0.1 ns late, which their hold repair covers (runs/11).

With the generator next to the channel, the part of a divided-clock crossing's
clock path that is not shared is at most the channel's own tree. With one
central generator it would have been the whole top tree as well, and a
crossing closed in the channel would miss hold in flat timing. The channel's
SDC adds hold uncertainty among its three NAND-side clocks for the stretch
from the gates to its pins. Skew and insertion are measured flat across the
hierarchy by the project's own script.

Power grid
==========

The kit's preferred directions set the grid: Metal5 runs horizontal, TopMetal1
vertical and TopMetal2 horizontal. A channel has Metal1 rails, Metal5 straps
running east to west and TopMetal1 straps running north to south, with its
supply pins on TopMetal1. The Metal5 straps cross the SRAMs' vertical Metal4
supply bars. In the kit's LEF the VSS! bars run the SRAM's full height, most
VDD! bars only the 47 um next to its pin edge, and the VDDARRAY! bars the
84 um beyond 53.4 um. VDD! and VDDARRAY! both join VDD, so we place the VDD
straps over each SRAM so that at least two cross each of those two stretches,
and the VSS straps between them.

The top lays TopMetal2 straps east to west over everything and joins the
channels' TopMetal1 pins where they cross. Its own rows get the same Metal5 and
TopMetal1 straps as a channel. The top is fed at points on its TopMetal2
straps that stand for the chip's bump grid, not along every strap.

Static IR drop may be 3% per rail in all. Because the drops of the two levels
add, we split it into 1.5% for a channel from its supply pins and 1.5% for the
top from its feed points to the channel pins and its own rows (about 16 mV
each at the slow corner's 1.08 V).

Scan
====

Every register is a scan flop. In shift mode the block has 20 chains, four for
each channel and four for the top, numbered as in the specification. Chains are
stitched by location after the first global placement, with at most about
1,000 registers each and lengths balanced within 10%. The four chains of a
channel therefore hold up to about 4,000 registers, which the first synthesis
must confirm.

A lockup latch is placed where a chain passes from one clock tree to another.
Each synchronizer is stitched as one unit, entered at its first stage and left
from its last, and a lockup latch follows only a last stage or an ordinary
register. The crossing check accepts no other load on an inner stage. The
channel declares test_mode, scan_en, scan_in and scan_out in its RTL, with the
outputs tied low until stitching.

Spare cells
===========

Once the base layers are committed, a fix can only be made in metal. Both
levels therefore carry islands of spare cells, placed by the flow after the
first global placement (flow/spares.tcl) and left unconnected to the logic.
A fix takes the cells that it needs from the nearest island, frees their
inputs from the tie cells and wires them into the logic on the metal layers.

Every island holds the same kit, the usual mix for small logic and timing
fixes:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - why it is there
   * - inverter
     - sg13g2_inv_1
     - 2
     - inverts a term, or builds a buffer pair
   * - NAND2
     - sg13g2_nand2_1
     - 2
     - gates or qualifies a term; with the inverters any function
   * - NOR2
     - sg13g2_nor2_1
     - 2
     - the same with active-low terms
   * - AND-OR
     - sg13g2_a21oi_1
     - 1
     - a select or a priority term in one cell
   * - XOR
     - sg13g2_xor2_1
     - 1
     - a polarity change under a condition, a parity or compare bit
   * - buffer
     - sg13g2_buf_2
     - 1
     - drives a long patch wire, or a clock for a spare flop
   * - hold delay
     - sg13g2_dlygate4sd3_1
     - 1
     - delay on a short path that misses hold
   * - flip-flop
     - sg13g2_sdfbbp_1
     - 1
     - a new register, with reset or with set: the kit's only scan flop
       with a set, whose reset serves as well
   * - tie high
     - sg13g2_tiehi
     - 1
     - holds the flop's set and reset inactive and the NAND and XOR
       inputs high; gives a constant 1 to a fix
   * - tie low
     - sg13g2_tielo
     - 2
     - holds the other inputs and the flop's clock low; gives a constant 0

Each tie cell takes at most eight loads, the kit's fanout limit. A fix that
needs a constant takes it from its island's tie cells, which lose a load for
every spare input that the fix frees. An island is 174 um2 in 14 cells.

Placement
---------

Each unit of a level gets an island beside its registers: the flow finds the
unit's registers by the instance names that synthesis keeps (u_engine.* and
so on), takes the mean of their places and puts the island at the register
nearest that mean, so that it lies among the unit's own cells. The channel's
islands serve the operation queue, the timing engine, the gearbox with the
randomizer, training, the channel registers and the two burst buffers'
control, which sit at the west and the east end beside their SRAMs. The top's
serve the AXI4-Lite slave, the dispatch, the completion collection, the write
and read steering and the reset control.

Every register must then lie within 500 um (Manhattan) of an island. Where one
does not, the flow adds a cover island at the register furthest from all
islands and repeats. A fix whose spare is 500 um away adds up to 1 mm of patch
wire, about 0.17 pF and 2 kOhm by the platform's wire values. A buf_2 drives
that in about 0.55 ns at slow and an inv_1 in about 0.9 ns, with the wire's own
delay of about 0.2 ns on top. That fits the slack of every clk_half and
clk_quarter path and of most clk_core paths. The PHY port registers in the
south rows have the engine and training islands within about 200 um.

The channel's seven unit islands already meet the distance (furthest register
453 um away). The top's six units sit within 3 mm of each other on the host
band, so the flow adds three cover islands: at the east end by the last
clock generator, at the west end by the AXI4-Lite pins and between the
completion collection and the queues.

Connection
----------

Spare gates and tie cells, and the tie nets, are dont_touch, so that no
repair removes, resizes or moves them. The spare flops are left free, because
the tree builder stops on a dont_touch register. Their clock pin is tied low,
so they take no clock and are not timed. In an ECO a spare flop gets its clock
from a leaf buffer of the same domain near it that has a free load within the
fanout limit of eight, or else from its island's spare buffer, whose input
joins the net that feeds the nearest leaf buffer, so that the flop is clocked
within one buffer delay of its neighbours. Since release 1.3 that leaf must lie
in the ungated part of its clock: a leaf behind a register bank's gate only
clocks while its bank loads, so a spare flop takes one only when the new
register belongs to that bank. The spare check reports the gate, if any, that
drives each used spare flop's clock.

The spares are ordinary placed cells on the rows, so DRC, LVS and the antenna
checks see them like any other cell. They are inserted after the scan chains
are stitched, so no chain passes through them, and the chain checks leave
cells named spare_* out by name. Their outputs drive nothing, so they lie
outside every cone that equivalence compares.

Size
----

The channel keeps its outline and its utilization of 53% within one row
(52.69% to 53.31%). Its seven islands are 98 cells and 1,219 um2, 0.11 points
of utilization. The base for the spares was release 1.0 at 53.20%, which
left about 1,200 um2 under the upper bound, so the plan allowed for recovering
area in the repair and tree buffers. That was not needed: with the spares in
place, the sizing of the repairs on the global routes came out 5,100 um2
below release 1.0's (371,620 against 376,717 um2 routed), and the channel
ends at 52.72%. A trial of the resizer's area recovery on the global routes
(at 0.5 ns of setup margin) took a further 3,400 um2 and put the channel at
52.40%, under the lower bound, so the flow does not use it.

The top has no utilization target. Its nine islands are 126 cells and
1,568 um2.

The project's spare check (scripts/check_spares.tcl, make check-spares) counts
the spares of each kind in each island from the final DEF, follows every
spare input to its tie cell and every output to its loads, and fails on a
missing island, on a spare that the logic drives or loads, on a tie over its
fanout and on a register beyond the reach. An ECO names the spares that it
uses, and the check then lists them with what is left in each island.

Metal-only ECO
==============

A change after tape-out is made as a metal-only ECO on the layouts of a
release. The working tree's RTL is the revised design, and the base is the
release named by its commit (``make signoff-eco ECO_BASE=<commit>``). Release
1.2 was made this way: revision 02 of the specification (write protect from
reset, ID 0x4E46_4302, the specification's Revision history) on the layouts
of release 1.1, commit 262949c. The next such change will be made on release
1.3.

The base is never kept outside the repository. make takes the release's
sources from the history with ``git archive`` into build/eco/base/src and
builds them there with that commit's own Makefile into build/eco/base/build,
so any full clone rebuilds it. A shallow clone lacks the commit, and the
stage then stops with a message that asks for ``git fetch --unshallow``. A
base that was itself an ECO is built with that release's ECO targets, and
make reads its layouts from the ECO folder of its build (eco/README.rst).
Release 1.2 is rebuilt from its own commit with ``make signoff-revision-02``.

The ECO runs in four steps a level, each rerun only when its inputs change:

#. The RTL is synthesized again with the flow's own settings
   (build/eco/LEVEL/1_synth.v). That netlist is what equivalence proves the
   ECO'd layout against.
#. scripts/eco_patch.py finds the changed registers and computes the patch.
   It simulates the base's routed netlist and the new one on the same
   65,536 random register states, inputs and macro outputs, drawn with eight
   different densities of ones so that decoded conditions come up often, and
   pairs the registers by name. A register whose reset value changes stores
   its complement from then on: an inverter goes in front of its D and one
   behind its Q for its readers, and inverter pairs that meet cancel. A
   register whose next state changes keeps its old D and has it corrected by
   the AND of a few existing nets, built from spare NAND2, NOR2 and
   inverters. The patched netlist must equal the new one on a second,
   independent set of patterns, or the step fails.
#. flow/revision_eco.tcl makes the patch on the base's final database with
   the spares that the patch names, removes the wires of the touched nets
   and routes them again. It fails if any cell is added, removed, resized or
   moved, fill included, or if the router leaves an antenna fault (a diode
   would be a new cell) or a marker.
#. The ECO'd channel's GDS, abstract (its pins unchanged) and views go into
   the top's ECO.

The sign-off configurations (signoff/nfc_channel_eco.toml and
signoff/ferdinand_nfc_eco.toml) take the committed design files and hold
each ECO'd layout to the base's final DEF with the frozen check: no cell
added, removed, resized or moved, and the same pins, outline and ports.

In revision 02, the channel's patch flips CTRL bit 0 (u_regs.ctrl_wp) and
the phy_wp_n port register, both on reset flops. CTRL bit 0 takes two spare
inverters of the engine's island, 115 um from it: one in front of its D and
one for its readers. The port register then holds phy_wp_n itself, so the
port buffer moves from its old output inverter to its Q, and that inverter
is left driving nothing. The top's patch corrects the next state of read
data bits 0 and 1 on a read of the ID with seven spares of the dispatch and
AXI4-Lite slave islands. Both patches route in Metal1 to Metal5 and Via1 to
Via4, nine masks. The figures are in runs/14 and runs/15.

The scan chains keep their order. A flipped register shifts its complement,
which the scan shift simulation does not see, since it shifts patterns
through and compares them at the outputs.

Power
=====

On the workload, release 1.2 spends 21.6 mW in a channel and 103.0 mW in the
block, of which 86.6 mW are the four channels (runs/16). Seventy percent of a
channel's power is in its 3,546 registers, and nearly all of that is their
clock pins. Most of them hold a value that changes only on a register write,
a queued operation or a training step: the 792 registers of the
timing-parameter sets alone take 2.8 mW while the workload writes them only
at its start. The clock tree takes another 26%, and logic and SRAMs together
less than 4%. The top's own 16.5 mW are 43% clock tree and 47% registers, with
the same pattern in its queues and crossings.

We therefore stop the clock of every register bank that has a load enable,
with a clock gate in place of its recirculating multiplexer. Each gate is an
nfc_clock_gate (the kit's scan clock gate, sg13g2_slgcp_1) named
u_clock_gate*, whose enable is the bank's load condition and whose test
enable is scan_en. Shift mode therefore opens every gate, and capture mode
exercises the enables. A bank's value at every port and register stays
exactly what it was, cycle for cycle: only the clock edges that would have
reloaded the old value are removed. A bank gets a gate when it has at least
eight registers.

An enable is computed from registers of the bank's own clock or of another
NAND-side clock, which share their edges and are timed as single-cycle paths,
exactly as the multiplexer's select was. Where the load condition contains a
stream input (host_cpl_ready, host_rd_ready, a valid from the host), the
port term stays in the enable and is timed as a clock-gating check against
the gate's clock pin with the port's input budget. No enable crosses between
clk_host and the NAND side.

A write with byte strobes loads the merge of the write data into the word's
own value, so a lane without its strobe reloads itself. The delay-tap
registers stay free, because training loads them from clk_core state, and so
do the PHY port registers, the state machines, counters, pointers,
synchronizers and the phase counters. The read buffer's last flags take one
gate for each 32 flags, and each flag keeps its own write select.

.. list-table:: Gated banks against release 1.2 (runs/16)
   :header-rows: 1

   * - level
     - banks
     - registers gated
     - gates
     - register and tree power 1.2 (mW)
     - estimate 1.3 (mW)
   * - channel
     - timing-parameter words, settings, read data, operation and completion
       entries, training windows and results, the engine's copies and
       counters, burst-buffer stages, outputs and last flags, gearbox and
       randomizer data
     - 2,830 of 3,546
     - 96
     - 20.9
     - 10 to 11
   * - top
     - crossing entries, queue read pipelines, dispatch, completion count,
       steering data, AXI4-Lite data
     - 1,250 of 1,547
     - 34
     - 14.8
     - 9 to 10

Registers behind a closed gate draw almost nothing, and neither do the leaves
of the tree behind it. The free registers of a channel are about 700
flip-flops and 3 mW, and we estimate the channel at 10 to 11 mW against the
target of 17.3 mW. The top's own logic comes to about 11 mW, and the block to
about 55 mW against 82.4 mW. The SRAMs' macro power is 0.22 mW a channel, so
enabling their ports only on an access gains at most a tenth of a milliwatt,
and combinational logic is 0.55 mW, so sizing cells down off the critical
paths is not worth a change in the flow.

The removed multiplexers are area recovered. The channel's outline follows
its routed area at 53%, and the README gives the areas before and after.

Gates in the clock trees
------------------------

Placement puts a gate next to its enable logic, which at the top can be 2 mm
from its registers. Before the trees are built, each bank gate is moved to
the middle of its registers, so that the tree behind it stays local and the
enable travels instead. The channel's tree builder balances the branches
behind gates against the free registers. At the top, whose trees are built on
listed nets, the trees behind the gates are built first and the trees that
feed them second, so that the second sees the time behind each gate. Built in
one pass, the gated registers came out up to 1 ns late.

Skew and insertion are measured over every sink, registers behind gates and
SRAM clock pins included, against the same limits of 0.6 ns and 2.7 ns. The
tree builder clocks an SRAM up to 0.8 ns ahead of its registers, and the
SRAM's Liberty has no clock latency inside the macro, so each early SRAM
clock pin gets a buffer at the pin and padding to its registers' mean
arrival. Inside a channel, clk_half and clk_quarter are already the outputs
of the top's generator gates, so a bank on them has two gates in series, and
the second gate's enable is timed to its own clock pin.

A gated register keeps its asynchronous reset, which needs no clock edge. A
bank that is also cleared synchronously has that condition in its enable.

The 200 MHz grade
=================

The chip's second product bin runs the NAND side at 200 MHz in the same
outline and from the same GDS, so one layout is signed off at both grades.
The PHY and the chip's wiring are the same, so the PHY budgets stay 3.9 ns in
and out, and only what is left inside the block shrinks.

.. list-table::
   :header-rows: 1

   * - clock
     - 166 MHz grade (ns)
     - 200 MHz grade (ns)
     - setup uncertainty (ns)
   * - clk_core
     - 6.024
     - 5.000
     - 0.181
   * - clk_half, clk_half_out
     - 12.048
     - 10.000
     - 0.362
   * - clk_quarter
     - 24.096
     - 20.000
     - 0.723
   * - clk_host
     - 7.518
     - 7.518
     - 0.226
   * - scan_clk
     - 40.0
     - 40.0
     - 1.2

The uncertainties are those of the 166 MHz grade, the least that the limits
accept (3.6% of the new periods), and hold uncertainty stays 50 ps. A channel
moves one byte per clk_half cycle, 100 MB/s, so the testbench's goal is
400 MB/s. The layout is built and repaired at 200 MHz. The constraints take
the grade from ``NFC_GRADE`` (constraints/grade.sdc), so the 166 MHz sign-off
reads the same files with the slower clocks.

Where 200 MHz fails
-------------------

Release 1.3's layouts timed at 200 MHz (runs/23) fail setup at 357 endpoints
and meet hold everywhere. Almost all of the failures are the PHY's.

.. list-table::
   :header-rows: 1

   * - class
     - slack at 200 MHz (ns)
     - cause
     - fix
   * - PHY inputs
     - -0.682
     - three hold-delay cells (0.81 ns at slow), the derates on 3.5 ns of
       clock insertion, the scan flop's 0.33 ns setup
     - PHY window below
   * - PHY outputs
     - -0.632
     - a 0.73 ns hold-delay cell at the top's output buffer, the same derates
     - PHY window below
   * - restart to the phase counters
     - -0.373
     - the restart register sits on the balanced tree, 2 ns after the
       counters' early clock, and its net crosses the die
     - repair at 5 ns, which sign-off finds met on the committed layout
       (+0.372 ns) but missed by 0.405 ns on another (runs/24), so the net
       has no margin of design. A tree of buf_16 along the band like the
       clock's H-tree meets it too (attempt 9) and goes in once the shift
       mode's hold at the AXI4-Lite inputs is repaired with it. A register in
       each generator would not help, since the long wire would then run
       from nand_up, on the same late clock.
   * - reset recovery, clk_core to clk_half
     - -0.071
     - the top's rst_half_n net, repaired for 6 ns
     - repair at 5 ns (0.478 ns, runs/24)
   * - the channel's own budgets
     - -0.547
     - the clk_half budget of 6.0 ns outside leaves 4.0 ns of a 10 ns cycle
       inside, where the path needs 4.55
     - budgets split again (below)

The timing engine (0.236 ns), the training unit's compare and window update
(0.479 ns), the crossings among the NAND-side clocks (0.156 ns at worst) and
the host and AXI4-Lite ports meet 200 MHz as they stand, so no RTL change is
planned.

PHY window
----------

At 200 MHz the PHY leaves 5.0 - 3.9 = 1.1 ns of each cycle inside the block,
against 2.1 ns at 166 MHz. Setup is judged at slow against that 1.1 ns, less
0.181 ns of uncertainty. Hold is judged at fast against the 0.0 ns minimum,
plus 50 ps. Both count from the mean arrival of the top's own clk_core
registers, and the 5% derates apply to the whole clock path of the port
register and of that reference. Output paths get credit for the part of the
tree that the reference and the port register share (the root and drop, about
0.04 ns at slow, while the reference's registers stood behind the drop);
input paths get none.

Take a channel's worst input and worst output. If the port registers are
clocked s later than the reference at slow, the input gains s and the output
loses it, so their sum does not depend on the balance (runs/23's two worst
paths)::

    input   0.240 + s - D_in
    output  0.610 - s - clock-to-output - D_out
    sum     0.850 - clock-to-output - D_in - D_out

Sign-off wants a buffer at every port that switches, at both levels, so
D_in is at least two buffers and D_out at least the channel's and the
top's port buffers. With the smallest of them and release 1.3's 0.433 ns
clock-to-output the sum is -0.19 ns, and it is -0.12 to -0.17 ns at every
channel of the best layout so far (runs/24, attempt 2).

Hold binds the inputs from the other side. Without credit, the input needs
D at least -0.105 + 0.05 + 0.15 = 0.095 ns at fast, about 0.23 ns at slow,
while setup allows at most 0.240 ns at slow with the reference balanced. The
window is about 0.01 ns wide, and two port buffers fill it.

Each nanosecond of insertion ahead of the port registers and the reference
costs the sum about 0.2 ns (the derates at slow on both paths). What the
layout can do, in order:

#. Hold repair held to the bound. The PHY ports, inputs and outputs at both
   levels, are repaired for hold only where they miss, with no margin.
#. Port buffers that drive the wire: the channel's PHY outputs take buf_8
   (buf_1 cost 0.22 ns at slow into the wire to the top).
#. Less and better matched insertion. The clk_core H-tree takes hops of
   1,000 um, its taps are not padded on estimates, and its centre leaf takes
   the same wire as the others, so that the reference scales from slow to
   fast as the channels' registers do (runs/24: 2.36 against 2.26, 0.105 ns
   at slow).

These recover about 0.2 ns at most, which is what the sum lacks, so the grade
has no margin at the PHY without a change that the review has to see first
(runs/24, Result).

Two more steps stand in the flow since (runs/25):

#. Port buffers fitted on the extracted routes, on sign-off's reading. The
   repairs on the global routes' estimates leave delay cells and extra
   buffers on PHY ports that the extracted wires do not need, and a delay
   cell costs about three times its hold at fast in setup at slow. The
   top's ECO sizes each PHY port's chain of buffers with the layout's 0.3 ns
   allowance taken off the budgets and from the register that sign-off
   takes as the reference at each corner; the flow's session, with both
   corners, may pick another of the top's clk_core registers, which stand
   in groups about 0.05 ns apart. Hold at fast at its floor comes first,
   since it holds at both grades. The outputs then take the most setup at
   slow, with a floor of 0.01 ns, and the fit reaches past the setup
   repair's inverters to the hold buffers behind them. The inputs take, out
   of one buffer, two, or a pair of inverters sized apart, whose two stages
   fall between the buffers' steps, the chain that leaves the most of the
   smaller of setup at slow and hold at fast. On the ECO's extracted routes,
   where the fit's figures equal sign-off's, so that their floor is 0, the
   inputs under 5 ps are sized again in up to three passes, a pair weighed
   against two buffers and the reverse, and the reference register is read
   as sign-off reads it, on the functional constraints, whose clock sinks
   include the lockup latches (runs/27, runs/28).
#. A drop that drives the trunks alone. The centre leaf of the clk_core
   H-tree starts at the root, with the drop's steps and wire added. A
   channel whose clock pin is late by wire delay, which grows less from
   fast to slow than a cell's, loses more hold at fast than it gains setup
   at slow, and one reference serves all four channels, so the four pins
   have to arrive together. With the drop also driving the centre leaf,
   channels 2 and 3 came 0.10 to 0.14 ns after channels 0 and 1 (attempt
   10); with the drop driving the trunks alone, the four channels' windows
   came within about 0.04 ns of one another (attempt 13). That is one
   routing outcome: attempt 14, on the same tree with other repairs, spread
   again.
#. The shift mode's reference after the functional one. In shift mode the
   PHY inputs' budgets count from the mean of every register, most of them
   the host logic's behind the clk_host centre tap. The ECO balances that
   group 0.1 ns after the channels' clk_host registers at slow, which puts
   the mean of every register after the functional reference at fast, so
   that the fit's hold floor serves both modes.

On the layouts of runs/25 (attempt 20) every PHY path met at sign-off with a
few picoseconds to spare. On the layouts rebuilt for the write buffer's room
threshold the channel's shorter clk_core tree moved its PHY input window
0.14 ns earlier, and channel 0's inputs sat between one port buffer, which
left their hold at fast under 0, and two, which left their setup at slow
under 0 (runs/26, runs/27). With the inverter pairs and sign-off's own
reference every PHY path of the top meets at sign-off at both grades, with
+0.054 ns of setup at slow and +0.0065 ns of hold at fast at the inputs and
+0.119 ns of setup at the outputs, once the top's setup repairs after the
tree keep their buffers: the first of them had taken out the long nets'
repeaters and left PHY output drivers up to 375 um from their ports (+0.048
ns at the outputs, runs/28). The project's flat timing reads the outputs'
reference pin on the derates' early side and finds them 0.129 ns short.

Split of the PHY budgets between the levels
-------------------------------------------

The channel's own budgets (its constraints) leave the top's strip about
0.3 ns. At 200 MHz the channel keeps 0.8 ns for its inputs (4.2 ns outside)
and 1.0 ns for its outputs (4.0 ns outside), since a clock-to-output is longer
than a setup. Its ports to the top on clk_half get 5.0 ns outside of 10 ns,
half the cycle as before, and the host ports keep 3.5 ns of clk_host.

.. list-table::
   :header-rows: 1

   * - channel ports
     - 166 MHz: outside (ns)
     - 200 MHz: outside (ns)
   * - phy_dq_in, phy_dq_in_valid
     - 4.2
     - 4.2
   * - PHY outputs
     - 4.2
     - 4.0
   * - op_*, cpl_*, cfg_* (clk_half)
     - 6.0
     - 5.0
   * - wbuf_*, rbuf_*, rst_host_n (clk_host)
     - 3.5
     - 3.5
   * - rst_core_n, rst_half_n, rst_quarter_n
     - 1.0
     - 1.0

Training loop
-------------

The loop keeps its five cycles (Training loop above), 25 ns at 200 MHz,
the bound itself. The compare and window update keeps its one cycle
and meets 5 ns with 0.479 ns to spare on release 1.3's layout.

Timing-parameter counters
-------------------------

Each timing parameter is an 8-bit field of TSET_k counted in clk_core cycles
by the timing engine's one down-counter (a value N gives N cycles, 0 acts as
1), and the busy timeout is a 24-bit field in units of 16 cycles. The
specification gives no largest value, so the table takes the largest among
the timing modes of the Open NAND Flash Interface Specification, revision
4.0, section Timing Parameters, which are those of SDR timing mode 0.

.. list-table::
   :header-rows: 1

   * - parameter
     - largest value (ns)
     - cycles at 6.024 ns
     - cycles at 5.0 ns
     - largest count
   * - tADL
     - 400
     - 67
     - 80
     - 255
   * - tWB
     - 200
     - 34
     - 40
     - 255
   * - tWHR
     - 120
     - 20
     - 24
     - 255
   * - tCS
     - 70
     - 12
     - 14
     - 255
   * - tWP
     - 50
     - 9
     - 10
     - 255
   * - tWH
     - 50
     - 9
     - 10
     - 255
   * - tCH
     - 20
     - 4
     - 4
     - 255
   * - busy timeout (tRST)
     - 250,000,000
     - 41,500,664
     - 50,000,000
     - 268,435,440

tWH is 50 ns because SDR timing mode 0's 100 ns write and read cycle is
tWP + tWH here. tPRE and tPOST count the DDR preambles and postambles, one
to two periods of the bus clock (30 ns for NV-DDR's 20 ns CLK), far below 255
cycles. Every field therefore fits at 5.0 ns with at least three times its
largest value to spare. Two things do change at
200 MHz. The reset values of TSET_k are cycles, so they stand for 17% shorter
times (tADL 12 cycles is 60 ns), and software programs the timing sets for
the grade before it enables them. The NV-DDR clock is four clk_core cycles,
20 ns at 200 MHz, which is exactly timing mode 2's shortest period, so that
mode has nothing left for the clock's jitter. At 166 MHz (24.1 ns) it was
already past mode 1's 30 ns.


Risks
=====

.. list-table::
   :header-rows: 1

   * - risk
     - answer
   * - the PHY budgets leave about 2 ns inside the block
     - port registers in the south rows of each channel, the channels against
       the top's south strip
   * - training compare in one clk_core cycle, loop of at most five
     - the loop takes five cycles, the bound, with no cycle to spare;
       compare and window registers next to the port registers
   * - three trees agreeing across four placements
     - a generator of identical gate cells north of each channel's clock pins,
       an H-tree for clk_core to the generators, one insertion target inside
       the channel
   * - a divided-clock period cut short by a reset
     - counters run through reset, restart at release, gates held off four
       clk_core cycles
   * - the AXI4-Lite master outside needs clk_half's phase
     - the forwarded clk_half_out beside the axil_* pins
   * - one host write stream for four channels
     - host_wr_room
   * - SRAM read at clk_host
     - no logic between the SRAM output and its register
   * - SRAM input hold at the slow corner
     - bit masks tied high, room for a delay cell on every input
   * - one reset alone in mid-traffic
     - flush handshake with the pointers synchronized after the flush flag,
       host reset aborts the channels' operations, host_nand_reset
   * - hold on crossings among divided clocks at both corners
     - hold uncertainty in the channel's SDC, hold repair with margin, flat
       timing across the hierarchy
   * - channel larger than estimated
     - NUM_CE set from the first synthesis, outline sized from the real count
