=================================
ferdinand-nfc: integration notes
=================================

ferdinand-nfc is handed to chip integration as one hard block, ferdinand_nfc,
with four placements of the hardened channel nfc_channel inside it. It is
about 6.9 mm wide and 1.0 mm tall, runs from the chip's 166 MHz core clock and
a 133 MHz host clock, and connects to the NAND PHYs on its south edge, the
host on its north edge and an AXI4-Lite master on its west edge. The ports
and their behaviour are in the specification (doc/interface.rst), and the
floorplan and clocking in the plan (doc/plan.rst).

Both levels pass the project's sign-off (runs/08). The last section lists
what is still open.

Hand-off views
==============

The Makefile builds the views from a clean checkout into the build folder of
each level, and nothing below is kept in the repository. The last column gives
the state of each view at the time of writing.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - notes
     - state
   * - GDS
     - ferdinand_nfc, nfc_channel
     - the top's GDS has the channel and the SRAMs merged in
     - both built (make gds-channel, make gds-top) and signed off
   * - LEF abstract
     - ferdinand_nfc, nfc_channel
     - pins, obstructions and supply pins (TopMetal2 for the top, TopMetal1
       for the channel)
     - both from their routed databases (make views-channel, make
       views-top)
   * - Liberty
     - ferdinand_nfc, nfc_channel
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
       -40 C)
     - both from their routed databases and the flow's extracted
       parasitics, one corner a session (make views-channel, make
       views-top); the timing model leaves out path exceptions given with
       -through or -to, so it may be tighter than the block
   * - Verilog netlist
     - ferdinand_nfc, nfc_channel
     - the top instantiates nfc_channel and RM_IHPSG13_2P_256x32_c2_bm_bist
       as cells
     - routed netlists (build/LEVEL/final.v; final_power.v with supply
       pins)
   * - SPEF
     - ferdinand_nfc, nfc_channel
     - from the routed database
     - the flow's own extraction at nominal rules (build/LEVEL/final.spef);
       sign-off extracts its own, one per corner
   * - SDC
     - ferdinand_nfc, nfc_channel
     - one file per mode, func and shift, in constraints/
     - in the repository

The top's Liberty model is what chip-level timing should use. The channel's
views are needed only to read the top's netlist flat.

Pins and power
==============

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - north
     - clk_core, clk_host, rst_nand_n, rst_host_n, test_mode, scan_en,
       scan_in, scan_out, and every host_* port
   * - west
     - axil_* and clk_half_out
   * - south
     - phy0_* to phy3_*, each group right under its channel
   * - east
     - none

Signal pins lie on the routing layers up to TopMetal1. The block has one
supply, VDD and VSS, at 1.2 V nominal. Its power pins are the TopMetal2
straps, which run east to west over the whole block. The SRAMs' array supply is joined to VDD inside
the block.

The chip's grid must land on the top's TopMetal2 straps at the feed points
that the top's grid script defines. They stand for the chip's bump grid, and
the block's static IR drop is counted from them. Of the 3% allowed per rail,
the block takes 1.5% from the feed points to the channel pins and its own
rows, and each channel 1.5% from its own pins. The drop in the chip's grid up
to the feed points is outside this budget.

Clocks
======

clk_core (6.024 ns) comes from the chip's clock generator. It is the only
source of the NAND-side clocks, which the block divides inside, and in shift
mode it is also the scan clock (40 ns). clk_core's high phase becomes the high
phase of every divided clock and of clk_half_out, so its duty cycle should be
near 50%. The setup uncertainty of 3% of the period (0.181 ns) covers the
source's jitter, and the source must stay within it.

clk_host (7.518 ns) is asynchronous to clk_core and may have any phase
against it. It clocks only the host streams and the logic behind them.

The insertion delay inside the block is up to 5.1 ns from either clock pin.
Port budgets count from the mean clock arrival at the port registers. The
block's Liberty model carries the insertion delay, and the chip's clock tree
balances the block's clock pins against it.

Forwarded clock and the AXI4-Lite master
----------------------------------------

The AXI4-Lite master must be clocked from clk_half_out and not from a divider
of its own, because only clk_half_out carries the phase of the block's
clk_half. The axil_* ports have 5.4 ns outside the block in each direction.
They are timed against clk_half at the mean arrival of the block's registers
and against clk_half_out at its pin, and both must hold. The clock tree brings
clk_half_out's pin arrival to the registers' mean arrival, where the two
coincide.

clk_half_out keeps running while rst_nand_n is low, and its period never comes
out short, including across a reset. Its phase is set at the first release of
rst_nand_n, so the master should be held in reset until then. While the NAND
side is in reset every axil_* ready and valid is low.

Resets
======

Both resets are active low and asynchronous. They may be asserted and released
at any time, in either order, and each alone. rst_nand_n must stay low for at
least four clk_quarter cycles (96.4 ns) and rst_host_n for at least four
clk_host cycles (30.1 ns). The clocks must run during a reset, so that its
release can be synchronized. In shift mode test_mode holds both resets
inactive inside the block.

What each reset alone drops, and what the host sees, is stated in the
specification (Reset of one side alone).

Host streams
============

The four host streams are valid/ready streams on clk_host, with the rules in
the specification. Two rules need care in the host's own design:

* host_wr_room. A beat for a channel whose write buffer is full holds the
  whole write stream, and with it the other three channels. The host should
  present a beat for channel n only while host_wr_room[n] is high. A host that
  sees the bit high may send up to 16 words for that channel without looking
  again.
* host_nand_reset. After a NAND-side reset the block raises host_nand_reset,
  takes and discards write data, and accepts no descriptor. The host must
  raise host_nand_reset_ack for at least one clk_host cycle once it is ready,
  and then resend every operation that has no completion, from its first data
  word.

PHY timing view
===============

Every phy<n>_* port is on clk_core and registered at the port, except
phy<n>_rb_n, which is asynchronous and synchronized in two stages. The PHY
has 3.9 ns of the period outside the block for inputs and for outputs, counted
from the mean clock arrival at the port registers. This leaves about 2 ns for
the path inside the block (the derivation is in the plan).

The PHY timing view will give, for every PHY pin at the slow and fast
corners, the clock arrival at its port register, the data arrival or required
time at the pin, and the slack against the 3.9 ns budget. It is not built yet
and will come from the flat timing run across the hierarchy.

Scan
====

.. list-table::
   :header-rows: 1

   * - port
     - width
     - use
   * - test_mode
     - 1
     - 1 in shift mode
   * - scan_en
     - 1
     - 1 to shift
   * - scan_in, scan_out
     - 20, 20
     - chains 4n to 4n + 3 in channel n, chains 16 to 19 in the top

Shift runs at 25 MHz on clk_core, with clk_host unused. Each channel's four
chains hold 886 or 887 registers, with three lockup latches; the top's own
four chains hold 386 or 387, with seven. Chain n of the top is chain
n mod 4 of channel n / 4 for n < 16. The scan shift simulation of the routed
netlists (make scan-shift-sim) passes every chain of both levels.

What is open
============

Both levels pass the project's sign-off: each has a whole run with the verdict
SIGNOFF PASS, in both modes at the slow, typical and fast corners, DRC and
LVS included (runs/08). Open, with their figures in signoff/pending:

* flat timing across the hierarchy misses hold by 0.021 ns at the fast corner
  on host_wr_room[3:0]: counted from the mean over every clk_host register of
  the block, the channels' included, the host outputs leave 0.021 ns less
  than the specification's budget. Against the mean of the top's own port
  registers, which is what the block's Liberty model and the specification
  count from, they meet it. A chip that times the block flat should know
  this;
* the locked limits plan twice the specification's cell counts.

Not built: a PHY timing view beyond the block's Liberty model.
