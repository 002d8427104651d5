=================================
ferdinand-nfc: integration notes
=================================

ferdinand-nfc is handed to chip integration as one hard block, ferdinand_nfc,
with four placements of the hardened channel nfc_channel inside it. It is
6,912 um wide and 975.24 um tall, runs from the chip's 166 MHz core clock and
a 133 MHz host clock, and connects to the NAND PHYs on its south edge, the
host on its north edge and an AXI4-Lite master on its west edge. The ports
and their behaviour are in the specification (doc/interface.rst), and the
floorplan and clocking in the plan (doc/plan.rst). The run records in runs/
give every figure below with the run that made it.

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

Signal pins lie on Metal2 to Metal5, and the block routes signals up to
TopMetal1. The block has one supply, VDD and VSS, at 1.2 V nominal. Its power
pins are the TopMetal2 straps, 4 um wide at a 60 um pitch, which run east to
west over the whole block. The channels' supply pins are TopMetal1 straps,
which the top's TopMetal2 straps join. The SRAMs' array supply is joined to
VDD inside the block.

The chip's grid must land on the top's TopMetal2 straps. Static IR drop may
be 3% per rail in all. The top takes 1.5% from its straps to the channel pins
and its own rows, and each channel 1.5% from its own pins. Signed off, the
top drops 0.10% and a channel 0.095% at the workload's activity (runs/09).
The drop in the chip's grid up to the block's straps is outside this budget.

Clocks
======

clk_core (6.024 ns) comes from the chip's clock generator. It is the only
source of the NAND-side clocks. A clock generator over each channel's clock
pins and one over the middle of the row gate clk_core into clk_half and
clk_quarter, so every divided clock takes clk_core's high phase, and
clk_core's duty cycle should be near 50%. The setup uncertainty of 3% of the
period (0.181 ns) covers the source's jitter, and the source must stay within
it. In shift mode clk_core is also the scan clock (40 ns).

clk_host (7.518 ns) is asynchronous to clk_core and may have any phase
against it. It clocks only the host streams and the logic behind them.

The insertion delay inside the block is at most 5.1 ns from either clock pin
(measured 3.3 ns at slow, flat). Port budgets count from the mean clock
arrival at the block's own registers of the port's clock, as the
specification's Port timing section states. The block's Liberty model carries
the clock insertion, and the chip's clock tree balances the block's clock
pins against it.

Forwarded clock and the AXI4-Lite master
----------------------------------------

The AXI4-Lite master must be clocked from clk_half_out and not from a divider
of its own, because only clk_half_out carries the phase of the block's
clk_half. clk_half_out reaches its pin 0.3 ns after the mean clock arrival at
the axil_* registers. The axil_* ports have 5.4 ns outside the block in each
direction, counted from the clk_half_out pin, and the master's own clock
insertion counts into them. The block is timed against clk_half at its
registers and against clk_half_out at its pin, and both must hold.

What the master may add: its inputs, the block's axil_* outputs, change no
earlier than 0.11 ns after the clk_half_out pin edge at the fast corner (hold
slack +0.064 ns with 0.05 ns of uncertainty, runs/09). The master's clock
insertion plus its registers' hold time must stay under that, or the master
delays its own inputs. Its outputs must reach the block's pins within 5.4 ns
of the pin edge, its insertion included, and may change as early as the edge.

clk_half_out keeps running while rst_nand_n is low, and its period never
comes out short, including across a reset. Its phase is set at the first
release of rst_nand_n, so the master should be held in reset until then.
While the NAND side is in reset every axil_* ready and valid is low.

Resets
======

Both resets are active low and asynchronous. They may be asserted and
released at any time, in either order, and each alone. rst_nand_n must stay
low for at least four clk_quarter cycles (96.4 ns) and rst_host_n for at least
four clk_host cycles (30.1 ns). The clocks must run during a reset, so that
its release can be synchronized. In shift mode test_mode holds both resets
inactive inside the block.

What each reset alone drops, and what the host sees, is stated in the
specification (Reset of one side alone). After a NAND-side reset the block
raises host_nand_reset, takes and discards write data, and accepts no
descriptor. The host must raise host_nand_reset_ack for at least one clk_host
cycle once it is ready, and then resend every operation that has no
completion, from its first data word.

Host streams
============

The four host streams are valid/ready streams on clk_host, with the rules in
the specification. A beat for a channel whose write buffer is full holds the
whole write stream, and with it the other three channels. The host should
present a beat for channel n only while host_wr_room[n] is high. A host that
sees the bit high may send up to 16 words for that channel without looking
again.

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

Shift runs at 25 MHz on clk_core, and test_mode sends clk_core through the
clk_host tree, so clk_host is unused. Chain n of the block is chain n mod 4
of channel n / 4 for n < 16. Where a chain passes from one clock tree to
another it goes through a lockup latch (sg13g2_dllrq_1), clocked from the
tree of the flop ahead of it.

.. list-table::
   :header-rows: 1

   * - chains
     - registers each
     - lockup latches
   * - 4 in each channel
     - 886 or 887
     - 3 in each channel
   * - 4 in the top
     - 386 or 387
     - 7

The scan shift simulation of both routed netlists (make scan-shift-sim)
passes every chain. Scan inputs and outputs are bounded at 10 ns with no
budget against a clock. In shift mode the tester's 0 ns counts from the mean
clock arrival over all the top's registers.

Hand-off views
==============

``make handoff`` builds every view of both levels from a clean checkout into
build/handoff/LEVEL/, with a manifest (MANIFEST.tsv) that names each file,
its corner, its md5 and the run and commit that made it. It fails when a
view is missing or when a level's sign-off run was made on another layout.
Nothing below is kept in the repository except the two tables named.

.. list-table::
   :header-rows: 1

   * - view
     - corners
     - compared with
     - leaves out
   * - GDS
     - none
     - sign-off's DRC and LVS (clean at both levels)
     - nothing; the channel and the SRAMs are merged into the top's
   * - LEF abstract
     - none
     - the top's floorplan, which places the channel from its abstract
     - everything but pins, obstructions and supply pins
   * - Liberty, channel
     - slow, typical, fast
     - the channel's sign-off netlist and parasitics under its functional
       constraints (runs/view_comparison.rst)
     - the port bounds (see below), derates on clock-to-output and insertion
   * - Liberty, top
     - slow, typical, fast
     - flat timing of both routed netlists with each level's sign-off
       parasitics, at the top's ports (runs/view_comparison.rst)
     - the port bounds (see below), derates on clock-to-output and insertion
   * - routed netlist
     - none
     - sign-off's equivalence check (RTL against the netlist, scan_en = 0)
     - supply pins (final_power.v has them)
   * - SPEF
     - slow, typical, fast
     - the parasitics that sign-off extracted for its own timing
     - nothing
   * - SDC
     - func and shift, each corner
     - the constraints as sign-off read them
     - nothing
   * - clock-pair tables (top)
     - slow, fast
     - flat timing across both levels
     - runs/clock_pairs.rst
   * - PHY-port timing view (top)
     - slow, fast
     - flat timing across both levels
     - runs/phy_timing_view.rst

Each Liberty view is written in a session of its own for its corner, from
the routed database and the flow's nominal extraction, with the input
drivers of the constraints left out so that no arc counts them. The top's
model is what chip-level timing should use. The channel's views are needed
only to read the top's netlist flat.

make compare-views reads every view's tables at one point (0.0966 ns input
slew, 0.0234 pF load) and measures the same figures in the timer, in the
table below as view minus measurement at the worst pin and typically. A
negative clock-to-output or insertion figure means the view is early, a
negative hold figure that it is optimistic.

.. list-table::
   :header-rows: 1

   * - view
     - clock to output (ps)
     - setup at inputs (ps)
     - hold at inputs (ps)
     - insertion (ps)
   * - channel, slow
     - -167 worst, -71 to -120 typical
     - -224 worst (cfg_addr[6]), -11 to -30 typical; PHY +50
     - up to -55
     - -52 to -67
   * - channel, fast
     - -6 to -41 (minimum)
     - +30 to +100
     - -33 to -58
     - -14 to -25
   * - top, slow
     - -495 worst (phy0_dq_delay[11]), -212 to -240 typical
     - +96 to +149
     - -124 to -167
     - -258 (clk_core); clk_half_out -173
   * - top, fast
     - -72 to -196 (minimum)
     - +102 to +160
     - -94 to -134
     - -34; clk_half_out -74

Most of each gap is the difference between the flow's nominal extraction,
from which the views are written, and sign-off's corner extraction. At the
top the channels' netlists also stand in place of their views. On its own
inputs each model reproduces its figures within 8 ps, except the
clock-to-output arcs (up to 21 ps in the channel, and up to 256 ps at slow
and 106 ps at fast at top outputs driven from a channel pin over long wires)
and the top's clk_host minimum insertion (108 ps later). A chip that times
the block by its Liberty model should therefore keep about 0.2 ns of hold
margin at the block's inputs and count the outputs' clock-to-output as up
to 0.5 ns later at slow. Both levels' views give clock-to-output and
insertion without derates, for the reading level to apply, and setup and
hold with them.

The views leave out the port bounds. R/B# (3.0 ns at the top, 2.5 ns in the
channel), scan_in, scan_en, test_mode and the top's resets become setup arcs
against the clocks, and the bound on scan_out and its hold exception become
ordinary clock-to-output arcs. The functional mode's case analysis on
test_mode and scan_en is not carried either. The hold false paths from the
ports are carried as missing hold arcs, and the internal crossing and lockup
exceptions touch no port path.

PHY-port timing view
====================

Every phy<n>_* port is on clk_core and registered at the port in its channel,
except phy<n>_rb_n, which is asynchronous and synchronized in two stages.
The PHY has 3.9 ns of the period outside the block for inputs and for
outputs, counted from the mean clock arrival at the top's own clk_core
registers. runs/phy_timing_view.rst lists, for every PHY pin at the slow and
fast corners, the port register, the clock arrival at it and at the
reference, the data arrival or required time at the pin and the slack. It is
generated by make phy-timing-view from flat timing on the signed-off layouts.
The worst slacks are +0.166 ns for setup at slow (phy0), +0.097 ns for hold
at fast (phy0) and +2.044 ns against the R/B# bound (phy3).

What is open
============

Nothing is on the pending list: both levels pass their whole sign-off runs
and every own check passes. These weaknesses are known and listed where
they are measured:

* The Liberty views differ from the timing they stand for as the table under
  Hand-off views shows. The top's view is up to 0.17 ns optimistic for hold
  at its inputs and up to 0.5 ns early for clock-to-output at slow, and none
  of the views carries the port bounds. The typical views were not compared.
* Hold margins are thin at the fast corner: +0.064 ns on the AXI4-Lite
  outputs against clk_half_out, and +0.077 ns in each channel on a burst
  SRAM's read address (runs/09).
* One mutant of the top survives, the carry of a 16-bit operation counter,
  which no short run reaches, and the bounds of the handshake test are
  measured latencies, not figures of the specification (doc/mutants.rst).
* The route and ECO stages' checks for router markers have no test input of
  their own. They were seen to fail on the databases of run r8 (runs/07).
