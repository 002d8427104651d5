==========================
ferdinand-nfc: interfaces
==========================

ferdinand-nfc is the NAND back end of the storage controller. The host hands it
64-bit operation descriptors, write data and flow control on four valid/ready
streams in the clk_host domain. The top queues the descriptors, sends each one
to the channel that it names, steers write data to that channel, returns read
data tagged with its channel and posts a completion for every operation. Each
of the four channels turns its operations into NAND bus cycles at its PHY.
Configuration arrives over AXI4-Lite.

This document is what is seen at the ports and at the registers, in enough
detail to verify from. The plan (doc/plan.rst) covers the floorplan and clock
structure. It is revision 02 (Revision history). Revision 01, which releases
1.0 and 1.1 implement, reset CTRL bit 0 to 0 and so left every NAND device
writable from the release of rst_nand_n until software first wrote CTRL, and
its ID register read 0x4E46_4301.

Conventions
===========

All times are in clk_core cycles unless stated. A cycle is 5.000 ns in the
200 MHz grade and 6.024 ns in the 166 MHz grade (Clocks). A "cycle of clk_X"
is one period of that clock. Multi-byte fields are little-endian: byte 0 is
bits 7:0. A stream transfer (a beat) happens on a rising edge of the stream's
clock where valid and ready are both high. Every stream follows the usual rules:
once valid is high it stays high with stable data until the beat is taken, and
ready may depend on nothing but registers.

Every output port is driven from a register, except clk_half_out and the scan
outputs. No output depends combinationally on an input.

NUM_CE is the number of chip enables per channel, and so the number of
timing-parameter sets. It is a parameter of nfc_channel with its default in
the package nfc_pkg, and the top uses that default.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period, 200 / 166 MHz grade (ns)
     - domain
   * - clk_core
     - top port
     - 5.000 / 6.024
     - timing engines, training, PHY port registers, R/B# synchronizers,
       phase counters, reset release
   * - clk_half
     - clk_core / 2, gated
     - 10.000 / 12.048
     - AXI4-Lite slave, registers, dispatch, completion collector,
       operation queues, randomizer, gearbox byte side
   * - clk_quarter
     - clk_core / 4, gated
     - 20.000 / 24.096
     - channel-side ports of the burst SRAMs, gearbox word side
   * - clk_host
     - top port, asynchronous
     - 7.518
     - host streams, top SRAMs, host side of every burst buffer
   * - clk_half_out
     - top output, a copy of clk_half
     - 10.000 / 12.048
     - the AXI4-Lite master outside

clk_half and clk_quarter are made by clock gates from clk_core. Each is high for
one clk_core high phase, and all three rise together on every fourth clk_core
edge. Each clock generator keeps a two-bit phase counter ``phase``; clk_half
rises on the edges where ``phase`` becomes 0 or 2 and clk_quarter on those where
it becomes 0. Logic that needs the phase keeps its own copy, which counts in
step with the generators.

Reset inputs
------------

Two reset inputs assert asynchronously and are active low:

* rst_nand_n resets everything on clk_core, clk_half and clk_quarter, which
  includes the AXI4-Lite slave and every channel's NAND side. The clock
  generators' phase and hold counters are the exception: they have no reset,
  so that the divided clocks keep running, and they take a known value at the
  first reset release.
* rst_host_n resets everything on clk_host.

In shift mode (test_mode = 1) both resets are held inactive inside the block.

rst_nand_n passes a three-stage synchronizer on clk_core, so the NAND side
enters reset at once and leaves it synchronously. On release the phase counters
of all five clock generators restart together. The divided-clock gates are held
off for the four clk_core cycles after the restart, so every clk_half and
clk_quarter period is at least nominal, including clk_half_out. The clocks
keep running while rst_nand_n is low, with one exception: if rst_nand_n
falls again within those four held cycles, the hold runs its course, so
clk_half_out can pause for up to four clk_core cycles inside the new reset.
Four clk_core cycles after the restart
all three NAND-side domains leave reset together, on a clk_quarter edge: the
first edge on which a register of any of the three domains can leave its reset
value is an edge where ``phase`` becomes 0. A phase copy therefore resets to 3
and counts up on every clk_core edge, and a clk_half register that needs to
know whether its cycle starts on a clk_quarter edge keeps a bit that resets
to 1 and toggles on every clk_half edge (0 in cycles that start on a
clk_quarter edge).

rst_host_n passes a three-stage synchronizer on clk_host. The host ports take
or present no beat before the sixth clk_host edge after rst_host_n rises, and
host_wr_room and host_nand_reset stay low until then.

Minimum pulse width for either reset is four cycles of its slowest clock
(four clk_quarter cycles for rst_nand_n, four clk_host cycles for rst_host_n).

Reset of one side alone
-----------------------

Each of the clk_host crossings (descriptor crossing and completion crossing at
the top, write buffer and read buffer in each channel) is a dual-clock FIFO
with a flush handshake. When one side resets, the other side sees a flush
request through a synchronizer and then:

#. finishes any beat that it is presenting on an outside port (valid stays
   high until the beat is taken), and takes no new one,
#. holds its ready low and stops reading or writing the crossing,
#. clears its own pointers,
#. resumes only when both sides are out of reset and each side has seen the
   other's pointers at zero.

The handshake (module nfc_flush_ctrl, one on each side of each crossing) uses
three signals per side, each synchronized by two stages into the other side:
``flush`` (this side is flushing), ``ack`` (while flushing, this side has seen
the other side's ``flush`` high and after that the other side's pointer at zero
for six consecutive cycles of its own clock) and the Gray pointer, whose synchronizer has four stages, two more than ``flush``.
So a flush request always arrives before the pointer change that a reset
causes, and a side that is flushing never uses the other side's pointer.

A side enters the flush on its own reset, on a rising edge of the other side's
``flush``, or on a falling edge of the other side's ``ack``. It leaves the flush
when its own reset is over, its own ``ack`` is set and it sees the other side's
``ack``. ``ack`` is cleared on entering a flush and stays set after leaving it.

What each reset drops, and what the ports show:

.. list-table::
   :header-rows: 1

   * - item
     - rst_nand_n alone
     - rst_host_n alone
   * - descriptor queue (clk_host SRAMs)
     - emptied; stays empty until host_nand_reset_ack
     - emptied (its own reset)
   * - descriptor crossing
     - flushed
     - flushed
   * - channel operation queues
     - emptied (own reset)
     - emptied; the operation in progress is aborted
   * - write buffers
     - flushed; host_wr beats are taken and discarded until
       host_nand_reset_ack
     - flushed
   * - read buffers
     - flushed; host_rd presents nothing new
     - flushed
   * - completion crossing
     - flushed
     - flushed; completions that the channels present during the flush are
       taken and dropped
   * - completion queue (clk_host SRAM)
     - kept; completions already in it are delivered
     - emptied (its own reset)
   * - channel registers and timing sets
     - reset to their reset values
     - kept
   * - CTRL bit 0 and phy_wp_n
     - CTRL bit 0 back to 1, phy_wp_n low from the fall of rst_nand_n
     - kept, phy_wp_n unchanged
   * - AXI4-Lite
     - every ready and valid low during reset
     - unaffected

NAND reset seen by the host
---------------------------

host_nand_reset rises when the NAND side enters reset while rst_host_n is
inactive (it is seen on clk_host about three cycles after rst_nand_n falls).
While it is high:

* host_desc_ready is low, and the descriptor queue is held empty,
* host_wr_ready is high and every host_wr beat is discarded; host_wr_room is
  zero,
* host_rd presents no new beat,
* host_cpl still delivers the completions already in the completion queue.

Every completion from before the reset is in the completion queue before
host_nand_reset falls, so all of them come before the completion of any
operation sent after the acknowledgement; some may come after
host_nand_reset has fallen.

The host ends this state by raising host_nand_reset_ack for one clk_host cycle
or more. host_nand_reset falls on the first cycle after host_nand_reset_ack is
sampled high while the NAND side is out of reset and the descriptor and
completion crossings have ended their flushes. A channel's write buffer may
still be flushing then; its words simply wait on the channel's ready. An ack
sampled earlier is ignored. A host_wr beat taken on the edge after
host_nand_reset falls is data, so from the cycle in which the host raises
host_nand_reset_ack it presents no host_wr beat that it means to be
discarded. rst_host_n clears host_nand_reset.
Both sides then restart at an operation boundary. An operation without a
completion has an unknown outcome: it may have finished on the NAND with its
completion lost in the completion crossing. The host decides what to resend
(a program, for example, only after reading or erasing its page), and sends
each resent program's data from its first word.

A host reset alone aborts the NAND side's operations. Each channel empties its
operation queue and ends the operation in progress at its next safe point:

* a program in its data phase ends there, with no confirm command (10h), and
  CE# is raised,
* a read in its data phase ends there, and CE# is raised,
* a busy wait runs on until R/B# is ready or the timeout ends it,
* command and address cycles in progress complete.

No completion is posted for an aborted or dropped operation. The channel takes
no new operation until its flush has ended. A descriptor that the dispatcher
is offering to a channel when its crossing starts a flush is dropped.

Write protect and resets
------------------------

CTRL bit 0 of every channel resets to 1, so the NAND devices are
write-protected from power-up until software clears the bit. phy_wp_n is a
clk_core register of the channel that the NAND-side reset sets to 0 and that
otherwise loads the inverse of CTRL bit 0 on every clk_core edge. A device
does not program or erase while phy_wp_n is low, and the completion carries
the status that it returns.

.. list-table::
   :header-rows: 1

   * - reset
     - phy_wp_n during the reset
     - phy_wp_n after the reset
   * - rst_nand_n alone
     - falls with rst_nand_n (asynchronous assertion) and stays low
     - low on the first NAND-side edge (clk_core edge 9 after rst_nand_n
       rises), where it loads the inverse of CTRL bit 0, which is back at 1,
       and low from then on until software writes 0 to CTRL bit 0
   * - rst_host_n alone
     - unchanged, as CTRL keeps its value
     - unchanged
   * - both, as at power-up
     - low
     - low until software writes 0 to CTRL bit 0

A write of CTRL bit 0 shows at phy_wp_n one clk_core cycle after the clk_half
edge on which the channel takes the write (cfg_valid and cfg_write high at
the channel). The slave raises BVALID on the clk_half edge on which it sends
the write to the channel, and the channel takes it on the next one, so
phy_wp_n changes three clk_core edges after the edge on which BVALID rises.
A read of CTRL issued after the write's BVALID returns the new value, and
phy_wp_n has changed by then.

After every rst_nand_n, software writes 0 to CTRL in each channel whose
devices it will program or erase, and reads it back, before it enables any
timing set. Until a timing set is enabled every descriptor for it completes
with BAD_CE, so no PROGRAM or ERASE runs while phy_wp_n is still low. A
PROGRAM or ERASE that does run with phy_wp_n low is not done by the device:
its completion carries the device's status in bits 23:16, where bit 23
(status bit 7, write protect) reads 0, and the result is OK unless the device
also sets status bit 0.

A NAND-side reset during the busy wait of a PROGRAM or ERASE drops phy_wp_n
while the device is still busy. The page, or for ERASE the block, is then in
an unknown state and must be erased before it is used again.

Scan shift and test_mode do not hold phy_wp_n: in shift mode the port
register shifts chain data, and leaving test_mode keeps whatever CTRL and
phy_wp_n hold. test_mode must therefore fall only while rst_nand_n is low,
and rst_nand_n must stay low for at least four clk_quarter cycles after it,
so that CTRL and phy_wp_n start from their reset values. The chip holds its
NAND devices' WP# low by its own means while test_mode is high.

Flush latency
-------------

Every step of the handshake is a register or a synchronizer, so the end of
each flush comes a fixed number of clock edges after the reset. Here "edge n of
a clock after an event" is the n-th rising edge of that clock strictly after
the event. The host side of every crossing runs on clk_host. The NAND side runs
on clk_half in the descriptor and completion crossings and on clk_quarter in
the burst buffers.

The figures take a synchronizer to pass a change on the edge given by its
number of stages, as the RTL does in simulation. In silicon a first stage that
samples a change inside its setup and hold window can pass it one edge later,
so a figure can grow by one edge of the receiving clock for every synchronizer
on its path.

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - edge
   * - a reset input falls
     - none
     - the sides that it resets are flushing at once, with ack and their
       pointers cleared
   * - the host side leaves rst_host_n
     - clk_host
     - its registers first change on edge 5 after rst_host_n rises (three
       synchronizer stages and the fan-out register)
   * - the NAND side leaves rst_nand_n
     - clk_core
     - its registers first change on edge 9 after rst_nand_n rises (three
       synchronizer stages, the restart on edge 5 and four cycles of held
       gates), which is an edge of clk_half and of clk_quarter
   * - the other side sees flush or ack change
     - the other side's
     - edge 2 after the change
   * - the other side sees a pointer change
     - the other side's
     - edge 4 after the change
   * - a side starts a flush on the other side's rising flush or falling ack
     - its own
     - edge 3 after the change, and it clears its pointer on the next edge
   * - a flushing side sets ack
     - its own
     - edge 10 after the other side's flush rose (the flush is seen on edge 2,
       starts on edge 3, is registered as seen on edge 4, and six edges of
       zero pointer follow), or edge 10 after the other side's pointer reached
       zero if that came later
   * - a side leaves the flush
     - its own
     - the later of the edge after its own ack and edge 3 after the other
       side's ack

A side that leaves its own reset counts as if the other side's flags had
changed just before its first edge, so its ack comes on its ninth edge after
that first one.

After rst_host_n alone, with N the clock of the crossing's NAND side:

* The NAND side starts its flush on edge 3 of N after rst_host_n falls and
  sets ack on edge 10.
* The host side sets ack on clk_host edge 10 after the latest of three events:
  clk_host edge 4 after rst_host_n rises, edge 3 of N after rst_host_n falls
  (the NAND side's flush) and, if the NAND side's pointer was not zero, edge 4
  of N after the fall (its clearing). A reset of four cycles of N or more
  puts both before the first, so the ack comes on clk_host edge 14 after
  rst_host_n rises.
* The host side leaves on the later of the clk_host edge after its own ack and
  clk_host edge 3 after the NAND side's ack.
* The NAND side leaves on the later of edge 11 of N after rst_host_n falls and
  edge 3 of N after the host side's ack.

After rst_nand_n alone, the host side of every crossing starts its flush on
clk_host edge 3 after rst_nand_n falls and sets ack on edge 10, which the
minimum pulse width places before the NAND side leaves reset. The NAND side
sets ack on its tenth edge from its first one, that is clk_core edge 27 after
rst_nand_n rises on clk_half and edge 45 on clk_quarter, and leaves on its next
edge (clk_core edge 29 or 49). The host side leaves on clk_host edge 3 after
the NAND side's ack.

Every clk_quarter edge is also a clk_half edge, so the burst buffers end their
flushes no earlier than the descriptor and completion crossings, and their
figures bound the whole block. At the ports:

.. list-table::
   :header-rows: 1

   * - event
     - after rst_host_n alone
     - after rst_nand_n alone
   * - host_wr_room[n] rises, two registers after the host side of the
       channel's write buffer leaves its flush
     - clk_host edge 3 after the host side's ack or edge 5 after the NAND
       side's ack, whichever is later (clk_host edge 17 after rst_host_n rises
       after a long reset)
     - clk_host edge 5 after clk_core edge 45 after rst_nand_n rises, when
       host_nand_reset has fallen by then; otherwise the edge on which
       host_nand_reset falls
   * - host_nand_reset falls, with host_nand_reset_ack already high
     - not raised
     - clk_host edge 4 after clk_core edge 27 after rst_nand_n rises (the
       crossings' host sides leave on edge 3, and host_nand_reset is a
       register)
   * - the last flush ends
     - the later of the host side's and the NAND side's ends above, with N =
       clk_quarter
     - clk_core edge 49 after rst_nand_n rises or clk_host edge 3 after clk_core
       edge 45, whichever is later
   * - the first completion of a descriptor that waited through the reset
     - no later than the later of the descriptor's own path and its channel's
       restart (below), each plus one clk_half and one clk_host cycle for the
       phase of clk_host at the two crossings
     - the same

A descriptor that waits through a reset is held up either on its own path or
by its channel. Its own path ends at its host_desc beat or at the end of the
descriptor crossing's flush, whichever is later, plus the latency that the
same descriptor has on an idle block, from its host_desc beat to its host_cpl
beat. The channel takes no operation until the NAND sides of both its burst
buffers have left their flushes, and its operation port's ready is a
register, so it restarts one clk_half cycle after that end. From the restart
the descriptor completes no later than the same descriptor does on an idle
block when it waits in the channel behind an operation, counted from the rise
of phy_ce_n at the end of that operation to its host_cpl beat. A descriptor
that reaches its channel during the flush has passed the descriptor queue and
crossing already, so the restart does not count them again.

For example, in the 166 MHz grade, after a host reset of five clk_host cycles
the NAND sides of the burst buffers set ack about 217 ns after rst_host_n
falls, and that decides the end, so host_wr_room returns about 214 ns after
rst_host_n rises (about 181 ns and 178 ns in the 200 MHz grade). After a
host reset of 100 clk_host cycles the host side decides it, and host_wr_room
returns on clk_host edge 17, about 124 ns after the rise.

Top-level ports (ferdinand_nfc)
===============================

Port timing
-----------

Each synchronous port has a budget outside the block, in ns from the edge of
its clock at a reference point inside the block. That reference is the mean
clock arrival over the level's own registers of that clock, as the level is
signed off. At ferdinand_nfc that is the mean over the top's own registers.
The channels are hardened partitions, so their registers stay out of the
mean, and their paths count from their pins. The same reference holds in
flat timing across both levels, which picks it among the top's registers
alone.

.. list-table::
   :header-rows: 1

   * - ports
     - clock at the reference
     - input (ns)
     - output (ns)
   * - phy<n>_* (but phy<n>_rb_n)
     - clk_core
     - 3.9
     - 3.9
   * - host_*
     - clk_host
     - 3.4
     - 3.4
   * - axil_*
     - clk_half, and clk_half_out at its pin
     - 5.4
     - 5.4

Every minimum delay is 0, so a port's hold is met when the data does not
change before the reference edge. For example, at the fast corner of the
released layout the top's own clk_core registers have a mean arrival of
1.265 ns, while the mean over every clk_core register of the flat design,
the channels' included, is 1.330 ns. The PHY budgets count from 1.265 ns.
The PHY port registers themselves sit in the channels, about 0.1 ns after
that reference at fast and 0.2 ns at slow, and the PHY paths' slack counts
that. phy<n>_rb_n and both resets are asynchronous and have no budget.

Clocks, resets and test (north edge)
------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk_core
     - in
     - 1
     - 200 or 166 MHz core clock, by grade; the scan clock in shift mode
   * - clk_host
     - in
     - 1
     - 133 MHz host clock
   * - rst_nand_n
     - in
     - 1
     - NAND-side reset, asynchronous, active low
   * - rst_host_n
     - in
     - 1
     - host-side reset, asynchronous, active low
   * - test_mode
     - in
     - 1
     - 1 in shift mode: clocks pass the gates, clk_core drives the clk_host
       tree, resets are held inactive
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - scan_in
     - in
     - 20
     - chain inputs: bits 4n+3:4n for channel n, bits 19:16 for the top
   * - scan_out
     - out
     - 20
     - chain outputs, numbered as scan_in

Host streams (north edge, clk_host)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - host_desc_valid, host_desc_ready
     - in, out
     - 1, 1
     - descriptor stream handshake
   * - host_desc_data
     - in
     - 64
     - descriptor (format below)
   * - host_wr_valid, host_wr_ready
     - in, out
     - 1, 1
     - write-data stream handshake
   * - host_wr_data
     - in
     - 32
     - one data word
   * - host_wr_chan
     - in
     - 2
     - channel that the word is for
   * - host_wr_room
     - out
     - 4
     - bit n high: the host may send 16 more words for channel n (Write
       data below)
   * - host_rd_valid, host_rd_ready
     - out, in
     - 1, 1
     - read-data stream handshake
   * - host_rd_data
     - out
     - 32
     - one data word
   * - host_rd_chan
     - out
     - 2
     - channel that the word comes from
   * - host_rd_last
     - out
     - 1
     - last word of an operation's data
   * - host_cpl_valid, host_cpl_ready
     - out, in
     - 1, 1
     - completion stream handshake
   * - host_cpl_data
     - out
     - 32
     - completion (format below)
   * - host_nand_reset
     - out
     - 1
     - the NAND side has been reset and the host has not yet acknowledged
   * - host_nand_reset_ack
     - in
     - 1
     - acknowledges host_nand_reset

Write data. The host sends, for each channel, exactly the words of that
channel's programs in descriptor order, ``words`` words for each program.
Words for different channels may interleave freely. Each clk_host edge on
which the host samples host_wr_room[n] high allows it 16 words for channel n
after that edge; it sends a beat for channel n only within such an
allowance. host_wr_room[n] leaves room for the words that the top holds and
for those that the channel's buffer takes before the flag shows them
(Channel ports), so every word of such a host fits and host_wr_ready stays
high for it. host_wr_ready depends only on the top's own input buffer (two
words), so a beat for a full channel, from a host that breaks the rule,
holds up the stream until that channel drains; nothing is lost. Write data
may arrive before or after its descriptor.

Read data. Each channel's words come in operation order, and the last word of
an operation has host_rd_last set. The top takes words from the channels round
robin, one word at a time, so words of different channels interleave. An
operation that returns no data (an R/B# timeout, a rejected operation, or
``words`` = 0) puts nothing on host_rd; its completion tells the host.

Completions. One for each operation that was not dropped by a reset, in the
order the completion collector takes them: in operation order within a
channel, and round robin among channels. The collector registers its choice
of the next channel one clk_half cycle ahead, from the channels presenting a
completion then, starting after the channel last taken (channel 0 first after
reset). So a completion waits at least one clk_half cycle, and one channel
alone hands over at most one completion every two clk_half cycles.
COMPLETED counts a completion one clk_half cycle after it is taken.

Data outputs between beats
--------------------------

The data outputs of the host streams and of the AXI4-Lite responses are
registers that reset to 0. The table gives what they show while their valid
is low. The PHY data outputs have their idle values (PHY ports).

.. list-table::
   :header-rows: 1

   * - outputs
     - after a reset
     - between beats
   * - host_rd_data, host_rd_chan, host_rd_last, host_cpl_data
     - 0 from the fall of rst_host_n, and still 0 after clk_host edge 5
       after rst_host_n rises, the first edge on which the host side's
       registers change. rst_nand_n alone gives them no value of its own.
     - Any value from clk_host edge 6 on, such as a word already taken or one
       still to come. The host reads them only in a beat.
   * - axil_rdata, axil_rresp
     - 0 from the fall of rst_nand_n until the first read response
     - The last read response. The next one replaces it on the clk_half edge
       before RVALID rises.
   * - axil_bresp
     - 0 from the fall of rst_nand_n until the first write response
     - The last write response. The next one replaces it on the edge where
       BVALID rises.

AXI4-Lite slave (west edge, clk_half)
-------------------------------------

axil_awvalid, axil_awready, axil_awaddr[11:0], axil_wvalid, axil_wready,
axil_wdata[31:0], axil_wstrb[3:0], axil_bvalid, axil_bready, axil_bresp[1:0],
axil_arvalid, axil_arready, axil_araddr[11:0], axil_rvalid, axil_rready,
axil_rdata[31:0], axil_rresp[1:0], and the output clk_half_out.

The master outside runs on clk_half_out, a forwarded copy of clk_half from the
top's clock generator. clk_half_out reaches its pin 0.3 ns after the mean
clock arrival at the block's axil_* registers, within the 0.6 ns skew limit.
The axil_* budgets (5.4 ns in and out) count from the clk_half_out pin and
include the master's own clock insertion, so a master may launch as early as
the pin's edge (minimum delay 0) and must have its data at the pins 5.4 ns
after it. The block is timed against both clk_half at its registers and
clk_half_out at the pin.

* AW and W are taken independently, each into a holding register. The write
  is done once both are held, and then BVALID rises. AWREADY and WREADY are
  low while their holding register is full or BVALID is high.
* AR is taken when no read is pending, and RVALID rises when the data is
  ready (two clk_half cycles for top registers, four for channel registers).
* At most one write and one read are in progress. If a write and a read are
  both ready to be done in the same cycle, the write is done first and the
  read waits one cycle, so its RVALID comes one clk_half cycle later than
  above; a read of the same register returns the new value.
* Byte strobes apply to every writable register.
* Addresses 0x000 to 0x4FF respond OKAY. Any other address responds SLVERR;
  a read then returns 0 and a write changes nothing.

Register map (byte addresses, bits 1:0 ignored):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ID
     - RO
     - 0x4E46_4302: bits 31:8 0x4E4643 (ASCII "NFC"), bits 7:0 the revision
   * - 0x004
     - CONFIG
     - RO
     - bits 3:0 NUM_CE, bits 7:4 number of channels (4)
   * - 0x008
     - SCRATCH
     - RW
     - 32 bits, reset 0
   * - 0x010 + 4n
     - DISPATCHED_n
     - RO
     - number of descriptors sent to channel n, modulo 2^32
   * - 0x020
     - COMPLETED
     - RO
     - number of completions taken from the channels, modulo 2^32
   * - 0x024 to 0x0FF
     - (none)
     - RO
     - read as 0, OKAY
   * - 0x100 + 0x100 n + a
     - channel n register a
     - see below
     - channel n's register at offset a (0x00 to 0xFF)

Channel registers
-----------------

Each channel has 64 word registers, reached from the top over the register
bus. Unlisted offsets, and bits that the table does not list, read 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - contents
   * - 0x10 k + 0x0
     - TSET_k.A
     - RW
     - bits 1:0 mode (0 SDR, 1 NV-DDR, 2 Toggle DDR, 3 reserved, treated as
       SDR), bit 2 enable, bits 15:8 tWP, bits 23:16 tWH, bits 31:24 tADL
   * - 0x10 k + 0x4
     - TSET_k.B
     - RW
     - bits 7:0 tWHR, bits 15:8 tWB, bits 23:16 tPRE, bits 31:24 tPOST
   * - 0x10 k + 0x8
     - TSET_k.C
     - RW
     - bits 7:0 tCS, bits 15:8 tCH, other bits read 0
   * - 0x10 k + 0xC
     - TSET_k.D
     - RW
     - bits 23:0 busy timeout in units of 16 clk_core cycles, other bits
       read 0
   * - 0x80
     - CTRL
     - RW
     - bit 0 write protect (phy_wp_n = not bit 0), reset 1
   * - 0x84
     - RAND_SEED
     - RW
     - bits 15:0 randomizer seed, reset 0x0000
   * - 0x88
     - TRAIN_PATTERN
     - RW
     - four pattern bytes P0 to P3, reset 0xA55A_C33C
   * - 0x8C
     - TRAIN_STATUS
     - RO
     - bits 7:0 window found for DQ bit b, bits 14:8 the narrowest window
       over all eight bits (0 when a bit found none); reset 0
   * - 0x90
     - DQ_DELAY_LO
     - RW
     - phy_dq_delay bits 31:0 (taps of DQ 0 to 4, and bits 1:0 of the DQ 5
       tap), reset 0
   * - 0x94
     - DQ_DELAY_HI
     - RW
     - phy_dq_delay bits 47:32 in bits 15:0, reset 0
   * - 0x98
     - STATUS
     - RO
     - bits 7:0 R/B# of each chip enable as synchronized (1 ready; 0 for chip
       enables at or above NUM_CE), bits 15:8 operations queued, bit 16
       engine busy
   * - 0x9C
     - OPS_DONE
     - RO
     - completions posted (rejections and timeouts included), modulo 2^32
   * - 0xA0
     - TIMEOUTS
     - RO
     - operations ended by an R/B# timeout, modulo 2^32

k is the chip enable, 0 to NUM_CE - 1; offsets of timing sets for k >= NUM_CE
read 0. Reset values of timing sets: mode 0, enable 0, tWP 5, tWH 3, tADL 12,
tWHR 10, tWB 17, tPRE 2, tPOST 2, tCS 4, tCH 2, timeout 0xFF_FFFF.
A timing value of 0 acts as 1.

A write to DQ_DELAY_LO or DQ_DELAY_HI loads the new value onto phy_dq_delay and
pulses phy_delay_load one clk_core cycle later. Training overwrites both.
phy_dq_delay resets to 0. After a TRAIN that a host reset aborts,
TRAIN_STATUS is undefined until the next TRAIN ends.

The engine copies an operation's timing set when the operation starts: a
write that the channel takes on a clk_half edge at least three clk_core
edges before the edge on which phy_ce_n falls is in the operation's copy,
and a later one takes effect from the next operation on that chip enable.

Register bus (top to channel, clk_half)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir (channel)
     - width
     - meaning
   * - cfg_valid
     - in
     - 1
     - one-cycle request
   * - cfg_write
     - in
     - 1
     - 1 write, 0 read
   * - cfg_addr
     - in
     - 8
     - byte offset
   * - cfg_wdata, cfg_wstrb
     - in
     - 32, 4
     - write data and byte strobes
   * - cfg_ack
     - out
     - 1
     - high for one cycle, exactly one cycle after cfg_valid
   * - cfg_rdata
     - out
     - 32
     - read data, valid with cfg_ack

Descriptor format
=================

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - chan
     - channel
   * - 4:2
     - ce
     - chip enable
   * - 7:5
     - opcode
     - see below
   * - 15:8
     - tag
     - returned in the completion
   * - 27:16
     - words
     - 32-bit data words, 0 to 4095
   * - 28
     - rand
     - 1: data passes the randomizer
   * - 31:29
     - (reserved)
     - ignored
   * - 55:32
     - row
     - row (page) address, three address bytes
   * - 63:56
     - col
     - column address byte 1; column byte 0 is 00h

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - bus cycles (C = command, A = address, then data)
   * - 0
     - RESET
     - C FFh, busy wait
   * - 1
     - READ_ID
     - C 90h, A 00h, read ``words`` x 4 bytes
   * - 2
     - READ
     - C 00h, A 00h, A col, A row[7:0], A row[15:8], A row[23:16], C 30h,
       busy wait, read ``words`` x 4 bytes
   * - 3
     - PROGRAM
     - C 80h, the same five address cycles, write ``words`` x 4 bytes,
       C 10h, busy wait, C 70h, read status
   * - 4
     - ERASE
     - C 60h, A row[7:0], A row[15:8], A row[23:16], C D0h, busy wait,
       C 70h, read status
   * - 5
     - STATUS
     - C 70h, read status
   * - 6
     - TRAIN
     - 64 steps of: taps, C 62h, A P0, A P1, A P2, A P3, read 8 bytes
   * - 7
     - (none)
     - rejected, no bus cycles

A descriptor whose ce is at or above NUM_CE, or whose timing set has enable 0,
is rejected with result BAD_CE and no bus cycles. Opcode 7 gives BAD_OP
whatever its ce. A rejected PROGRAM still
takes its ``words`` words from the write buffer and discards them, so the
write stream stays aligned. A READ or READ_ID with ``words`` = 0 reads no data.

A channel runs its operations one at a time, in order. A descriptor for a chip
enable that is busy with an earlier operation simply waits its turn. The top
sends descriptors to the channels in the order received; a channel whose
operation queue (eight entries) is full holds up the descriptors behind it.

Completion format
=================

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - tag
     - from the descriptor
   * - 9:8
     - chan
     - channel
   * - 12:10
     - ce
     - chip enable
   * - 15:13
     - opcode
     - from the descriptor
   * - 23:16
     - status
     - NAND status byte (PROGRAM, ERASE, STATUS), else 0
   * - 27:24
     - result
     - 0 OK, 1 TIMEOUT, 2 BAD_CE, 3 BAD_OP, 4 FAIL (status bit 0 set after
       PROGRAM or ERASE), 5 TRAIN_FAIL (a DQ bit had no window)
   * - 31:28
     - (zero)
     -

PHY ports
=========

Channel n's PHY ports at the top are phy<n>_<name>; at the channel they are
phy_<name>. All are on clk_core and registered at the port (outputs) or
registered at the port before any logic (inputs, except phy_rb_n).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - phy_ce_n
     - out
     - NUM_CE
     - chip enables, active low
   * - phy_cle, phy_ale
     - out
     - 1, 1
     - command and address latch enables
   * - phy_we_n
     - out
     - 1
     - write enable (SDR and Toggle), the clock CLK in NV-DDR
   * - phy_re_n
     - out
     - 1
     - read enable (SDR and Toggle), W/R# in NV-DDR
   * - phy_wp_n
     - out
     - 1
     - write protect, active low
   * - phy_dq_out, phy_dq_oe
     - out
     - 8, 1
     - data to the NAND and its output enable
   * - phy_dqs_out, phy_dqs_oe
     - out
     - 1, 1
     - data strobe to the NAND (DDR writes) and its output enable
   * - phy_dq_in, phy_dq_in_valid
     - in
     - 8, 1
     - one byte captured by the PHY
   * - phy_rb_n
     - in
     - NUM_CE
     - ready/busy, asynchronous, synchronized in two stages
   * - phy_dq_delay
     - out
     - 48
     - six-bit delay tap for each DQ bit (bits 6b+5:6b for bit b)
   * - phy_delay_load
     - out
     - 1
     - one-cycle pulse: the PHY applies phy_dq_delay

Idle values: phy_ce_n all 1, phy_cle 0, phy_ale 0, phy_we_n 1, phy_re_n 1,
phy_dq_oe 0, phy_dqs_oe 0, phy_dq_out 0, phy_dqs_out 0. The PHY captures
read data and returns each byte as one beat of phy_dq_in_valid, a few cycles
after the strobe that asked for it; the engine counts beats and doesn't
depend on that latency, but it never asks for a byte that the read buffer
could not take.

An operation lowers phy_ce_n of its chip enable, waits tCS cycles, runs its bus
cycles and, tCH cycles after the last one, raises phy_ce_n. Between bus cycles
every output returns to its idle value, except phy_ce_n and, in NV-DDR, the
CLK on phy_we_n.

SDR and Toggle DDR command and address cycles
---------------------------------------------

phy_cle (command) or phy_ale (address) is high and phy_dq_out holds the byte
with phy_dq_oe high for tWP + tWH cycles. phy_we_n is low for the first tWP of
them and high for the last tWH. The NAND latches the byte where phy_we_n rises.

NV-DDR command and address cycles
---------------------------------

While phy_ce_n is low in NV-DDR mode, phy_we_n is the clock CLK: low for two
cycles and high for two, rising on the edges where the channel's phase becomes
0 (so CLK rises with clk_quarter). phy_re_n (W/R#) is high. A command or address
cycle holds phy_cle or phy_ale high and the byte on phy_dq_out, with phy_dq_oe
high, for one CLK period from a falling CLK edge, and the NAND latches it where
CLK rises. An operation's first command cycle starts at the first falling CLK
edge at or after the end of tCS (TRAIN's: Training).

Write data phase (PROGRAM)
--------------------------

In SDR the data phase starts tADL cycles after the last address cycle ends,
or later if the first byte has not reached the engine by then. In Toggle DDR
and NV-DDR it starts tADL cycles after the last address cycle ends, and
phy_dqs_out stays low for tPRE cycles or, if the first byte has not reached
the engine by then, until it has.

* SDR: for each byte, phy_dq_out holds it with phy_dq_oe high for tWP + tWH
  cycles, phy_we_n low for the first tWP and high for the last tWH. The NAND
  latches where phy_we_n rises.
* Toggle DDR and NV-DDR: phy_dq_oe and phy_dqs_oe are high for the whole
  phase; in NV-DDR phy_cle and phy_ale are both high as well. phy_dqs_out is
  low for the preamble (above). Then each byte k holds phy_dq_out for two
  cycles, and phy_dqs_out changes level at the start of the second of them,
  so that each strobe edge is centred in its byte. The NAND latches a byte on
  every phy_dqs_out edge. After the last byte phy_dqs_out holds for tPOST
  cycles (postamble).

With data at hand, DDR moves exactly one byte every two cycles (one clk_half
cycle). If the write buffer runs dry, the engine holds phy_dq_out and
phy_dqs_out in place until the next byte is there; the NAND sees no edge.

Read data phase (READ, READ_ID, STATUS, training bursts)
--------------------------------------------------------

The data phase starts tWHR cycles after the last command or address cycle, or
tWHR cycles after R/B# is seen ready for READ.

* SDR: for each byte phy_re_n is low for tWP cycles and high for tWH; the PHY
  samples where phy_re_n rises.
* Toggle DDR: phy_re_n is low for tPRE cycles, then changes level every two
  cycles, once for each byte wanted; each change asks for one byte. After the
  last change it holds for tPOST cycles, then returns high.
* NV-DDR: phy_re_n (W/R#) is low and phy_cle and phy_ale are both high for
  exactly tPRE cycles plus two cycles for each byte wanted. The phase ends
  where CLK rises, so the engine starts it up to three cycles after tWHR has
  passed, on the cycle that makes it end there. Each CLK edge after the first
  tPRE cycles asks for one byte. Then phy_cle and phy_ale are low for tPOST
  cycles before W/R# returns high. If the read path runs out of room, the
  engine ends the phase early at a rising CLK edge, holds the postamble, and
  starts a new phase (with its own tPRE) for the remaining bytes.

A status read asks for one byte in SDR and two in the DDR modes; the first byte
is the status.

The engine asks for a byte only while the read path has room for it, and it
stops asking at the first byte that would not fit (with a draining host this
never happens). If the read path has no room for the first byte when tWHR
has passed, an SDR or NV-DDR phase starts once it has room, and a Toggle DDR
phase starts its preamble on time and holds phy_re_n low at its end until
there is room. Bytes from the PHY are taken on every cycle with
phy_dq_in_valid high, in order.

Busy wait
---------

After the confirm command (30h, 10h, D0h or FFh) the engine waits tWB cycles,
then looks at the synchronized phy_rb_n of the chip enable once a cycle. A
look sees phy_rb_n as it was four cycles earlier, so the first look, three
cycles after tWB ends, sees the last cycle of tWB. The wait ends in the cycle
after the first look that sees 1. If R/B# is still 0 after the timeout
(timeout x 16 cycles from the end of tWB; a timeout of 0 acts as 1, 16
cycles), the operation ends with result TIMEOUT, with no data phase and no
status read, and TIMEOUTS counts it. The C 70h of a PROGRAM or ERASE follows
the end of the busy wait at once, in NV-DDR at one of the next two falling
CLK edges.

The engine looks at R/B# only after a confirm command. After a TIMEOUT, or a
NAND-side reset during a busy wait, the device may still be busy, and the
next operation's commands would reach it, while the Open NAND Flash Interface
Specification lets a host send only status and reset commands to a busy
target. So the next operation for that chip enable must be RESET, or STATUS
until R/B# shows ready.

Training
--------

A TRAIN operation sweeps the PHY's delay taps over 0 to 63. For each step s,
every DQ bit's tap is set to s (phy_dq_delay = 48 bits of {8{s}}) with a
phy_delay_load pulse, and the engine issues C 62h, A P0, A P1, A P2, A P3
(the bytes of TRAIN_PATTERN, P0 = bits 7:0) and reads an eight-byte burst.
The NAND answers with P0, P1, P2, P3, P0, P1, P2, P3. Step 0's taps are
loaded in the cycle after phy_ce_n falls, and its C 62h comes at the later
of four cycles after that load and tCS + 2 cycles after phy_ce_n falls. A
later step's C 62h comes at the later of four cycles after its load and two
cycles after the previous burst ends. In NV-DDR it then waits for the next
falling CLK edge.

DQ bit b passes step s when it matches the pattern in all eight bytes. For each
bit the training unit keeps the longest run of consecutive passing steps (the
first one if two are equally long). After step 63 each bit's tap is set to
the start of its run plus half its length, rounded down; a bit with no passing
step gets tap 32 and the operation ends with TRAIN_FAIL. TRAIN_STATUS reports
which bits found a window and the narrowest width. phy_ce_n stays low until
the centred taps are loaded and TRAIN_STATUS is set: it rises tCH + 10
cycles after the cycle in which phy_delay_load shows the centred taps.

Loop latency: count the clk_core cycle in which the last byte of a burst is
presented at the port (phy_dq_in_valid high) as cycle 1. The next step's taps
must be on phy_dq_delay by cycle 5. The unit has them there in cycle 5, the
bound itself: the port register takes the byte at the end of cycle 1, the
compare and window update take exactly cycle 2, the step advances in cycle
3, the next code is formed and registered in cycle 4, and the port shows it
in cycle 5 (25 ns in the 200 MHz grade). phy_delay_load is high in the cycle
where phy_dq_delay first shows the new code.

Randomizer
==========

For an operation with rand = 1 the data bytes of the data phase pass the
randomizer: data on the bus = data in the buffer XOR mask, in both directions.
Status bytes and training bytes never do. The mask comes from a 16-bit LFSR
``s``:

* at the start of each operation's data, s = row[15:0] XOR RAND_SEED[15:0],
  and if that is 0, s = 0xFFFF; a read that continues in a new NV-DDR phase
  (Read data phase) continues the sequence,
* the mask of a byte is s[7:0], and after each byte s takes eight steps of
  ``s = {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]}``.

Byte order on the bus
=====================

Word w of an operation's data carries bytes 4w to 4w + 3, byte 4w in bits 7:0.

Channel ports (nfc_channel)
===========================

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - clock
   * - clocks
     - clk_core, clk_half, clk_quarter, clk_host
     -
   * - resets
     - rst_core_n, rst_half_n, rst_quarter_n, rst_host_n (asynchronous
       assertion, release timed in their domain)
     -
   * - test
     - test_mode, scan_en, scan_in[3:0], scan_out[3:0]
     - clk_core (scan)
   * - PHY
     - phy_* as above
     - clk_core
   * - operations
     - op_valid, op_ready, op_data[63:0] (descriptor)
     - clk_half
   * - completions
     - cpl_valid, cpl_ready, cpl_data[31:0]
     - clk_half
   * - registers
     - cfg_valid, cfg_write, cfg_addr[7:0], cfg_wdata[31:0], cfg_wstrb[3:0],
       cfg_ack, cfg_rdata[31:0]
     - clk_half
   * - write data in
     - wbuf_valid, wbuf_ready, wbuf_data[31:0], wbuf_room
     - clk_host
   * - read data out
     - rbuf_valid, rbuf_ready, rbuf_data[31:0], rbuf_last
     - clk_host

wbuf_room is a register, high after a clk_host edge on which the write
buffer holds at most 236 words: room for the 16 words that a host may send
on one look at host_wr_room, the three that the flag does not yet count
(the top's two-word buffer and the beat taken in the cycle before the flag
shows it) and one to spare.
Each burst buffer holds 256 words in one SRAM; the read buffer keeps a 256 x 1
register array beside its SRAM for the last flag, written and read at the same
addresses as the SRAM.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a FIFO's write and read of one SRAM word in one cycle
     - cannot happen: a FIFO reads only words whose write pointer has crossed
       its synchronizer, and never reads the address being written
   * - AXI write and read of one register in one cycle
     - the write is done first; the read waits one cycle and returns the
       new value
   * - CTRL write while an operation runs on the channel
     - phy_wp_n changes at once, in the middle of the operation's bus
       cycles; the outcome at the device is undefined, and software must not
       do this (Write protect and resets gives the order after a reset)
   * - register write to the timing set of the operation in progress
     - the operation keeps the copy it took at its start
   * - two or more channels present a completion in one clk_half cycle
     - round robin, starting after the channel last taken
   * - two or more channels present read data in one clk_host cycle
     - round robin by word, starting after the channel last taken
   * - descriptor for a chip enable busy with an earlier operation
     - waits in the channel's queue and runs in order
   * - descriptor for a missing or disabled chip enable
     - BAD_CE completion, no bus cycles, a PROGRAM's words are discarded
   * - write to DQ_DELAY during TRAIN
     - the value is loaded, and the training overwrites it at its next step.
       A write whose code would reach phy_dq_delay in the cycle of a training
       load never shows, and phy_delay_load is high in that cycle and the
       next with the training's code; a write whose code reaches
       phy_dq_delay in the cycle before a training load shows it for that
       cycle alone, with no pulse. Either way the PHY never applies the
       written code

Revision history
================

.. list-table::
   :header-rows: 1

   * - revision
     - release
     - change
   * - 01
     - 1.0 and 1.1
     - first issue
   * - 02
     - the next release, a metal-only change of the frozen design
     - CTRL bit 0 resets to 1 in every channel, so phy_wp_n is low from the
       fall of rst_nand_n until software clears the bit, and ID reads
       0x4E46_4302; nothing else changes
   * - 02
     - 1.3, documents only
     - Clarifications. Data outputs between beats gives the values that the
       host stream and AXI4-Lite data outputs already show after a reset and
       between beats. The first completion of a descriptor that waited
       through a reset is bounded by its channel's restart as well as by its
       own path (Flush latency). The design is unchanged and ID still reads
       0x4E46_4302.
   * - 02
     - 1.4
     - Two speed grades: clk_core at 200 MHz (5.000 ns) or 166 MHz
       (6.024 ns), with clk_half and clk_quarter divided from it as before.
       Times given in cycles hold in both grades, and times given in ns are
       those of the 166 MHz grade where the text says so. host_wr_room
       counts the words in flight, so a host may send 16 words on each look
       at it (Host streams, Channel ports); nothing else in the design
       changes, and ID still reads 0x4E46_4302.
