=================================
ferdinand-nfc: integration notes
=================================

ferdinand-nfc is handed to chip integration as one hard block, ferdinand_nfc,
with four placements of the hardened channel nfc_channel inside it. It is
6,912 um wide and 960.12 um tall, runs from the chip's 166 MHz core clock and
a 133 MHz host clock, and connects to the NAND PHYs on its south edge, the
host on its north edge and an AXI4-Lite master on its west edge. The ports
and their behaviour are in the specification (doc/interface.rst), and the
floorplan and clocking in the plan (doc/plan.rst). The figures below are
those of release 1.3, and each names the run record in runs/ that made it.

Speed grades
============

Release 1.3 runs at 166 MHz. The next release adds a 200 MHz grade in the
same outline and from the same GDS. Its constraints read the grade from the
environment variable ``NFC_GRADE`` (constraints/grade.sdc, 200 by default),
and the hand-off carries both grades' constraints for both modes, written
from each grade's sign-off run: ``LEVEL.MODE.CORNER.sdc`` for 200 MHz and
``LEVEL.MODE.166.CORNER.sdc`` for 166 MHz. The Liberty, SPEF and netlist views
serve both grades, since they carry arcs and parasitics and no period. On
the current layouts both levels pass sign-off at both grades (runs/29); the
project's flat timing passes at 166 MHz and finds the top's PHY outputs
0.129 ns short at slow at 200 MHz on the derates' early side of their
reference pin (What is open).
Until that closes, a chip integrates release 1.3 at 166 MHz.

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
top drops 0.111% and a channel 0.078% at the workload's activity (runs/18).
The drop in the chip's grid up to the block's straps is outside this budget.

Power on the workload
---------------------

Sign-off's power check gives, in mW on the workload, release 1.3's figures
(runs/18) beside release 1.2's (runs/16) and release 1.3's targets. The
top's figures count its four channels, in its macros class. The activity
comes from a run without cell delays, so glitch power is left out
(runs/16).

.. list-table::
   :header-rows: 1

   * - class
     - channel 1.2
     - channel 1.3
     - top with channels 1.2
     - top with channels 1.3
   * - clock
     - 5.675
     - 3.230
     - 7.250
     - 7.290
   * - sequential
     - 15.196
     - 3.985
     - 7.758
     - 3.509
   * - combinational
     - 0.554
     - 0.502
     - 1.456
     - 1.353
   * - macros
     - 0.220
     - 0.220
     - 86.582
     - 31.746
   * - total
     - 21.645
     - 7.936
     - 103.046
     - 43.898
   * - target
     - 17.3
     - 17.3
     - 82.4
     - 82.4

By unit (make power-tables, the tables of runs/16 and runs/18), the
channel's timing-parameter sets and registers fell from 3.31 to 0.20 mW,
the operation queue from 2.25 to 0.06 mW, training from 2.22 to 0.77 mW,
the timing engine from 4.16 to 1.42 mW and its clock tree from 5.68 to
3.23 mW. The top's own logic fell from 16.46 to 12.15 mW; its clock trees,
mostly the H-trees to the channels' clock pins, stay at 7.1 mW (runs/18).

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
(3.937 ns at slow, flat, runs/18). Port budgets count from the mean clock
arrival at the block's own registers of the port's clock, as the
specification's Port timing section states. The block's Liberty model carries
the clock insertion, and the chip's clock tree balances the block's clock
pins against it.

Forwarded clock and the AXI4-Lite master
----------------------------------------

The AXI4-Lite master must be clocked from clk_half_out and not from a divider
of its own, because only clk_half_out carries the phase of the block's
clk_half. clk_half_out reaches its pin 0.29 ns after the mean clock arrival
at the axil_* registers at slow, and 0.12 ns after it at fast (the top's
sign-off timing, runs/18). The axil_* ports have 5.4 ns outside the block in
each direction, counted from the clk_half_out pin, and the master's own clock
insertion counts into them. The block is timed against clk_half at its
registers and against clk_half_out at its pin, and both must hold.

What the master may add: its inputs, the block's axil_* outputs, change no
earlier than 0.15 ns after the clk_half_out pin edge at the fast corner (hold
slack +0.101 ns at axil_rdata[31] with 0.05 ns of uncertainty, runs/18). The
master's clock insertion plus its registers' hold time must stay under that,
or the master delays its own inputs. Its outputs must reach the block's pins
within 5.4 ns of the pin edge, its insertion included, and may change as
early as the edge.

clk_half_out's period never comes out short, across resets too. It runs
while rst_nand_n is low, except that it can pause for up to four clk_core
cycles when rst_nand_n falls again within four clk_core cycles of a release
(specification, Reset inputs). Its phase is set at the first release of
rst_nand_n, so the master should be held in reset until then.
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
cycle once it is ready, and then resend, each program from its first data
word, every operation that has no completion and every read whose last word
(host_rd_last) has not come: a READ posts its completion while its words may
still wait in the read buffer, and rst_nand_n flushes the buffer but keeps
the completion queue. The first operation for a chip enable after a TIMEOUT,
or after a NAND-side reset during a busy wait, must be RESET, or STATUS until
R/B# shows ready (specification, Busy wait).

Host streams
============

The four host streams are valid/ready streams on clk_host, with the rules in
the specification. Each clk_host edge on which the host samples
host_wr_room[n] high allows it 16 words for channel n after that edge, and
the host sends no beat for channel n outside such an allowance. A beat for a
channel whose write buffer is full holds the whole write stream, and with it
the other three channels.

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
passes every chain (runs/18). In shift mode scan_en opens every register
bank's clock gate through its test enable. Scan inputs and outputs are
bounded at 10 ns with no budget against a clock. In shift mode the tester's
0 ns counts from the mean clock arrival over all the top's registers.

Hand-off views
==============

``make handoff`` builds every view of both levels from a clean checkout into
build/handoff/LEVEL/, with a manifest (MANIFEST.tsv) that names each file,
its corner, its md5 and the run and commit that made it. It fails when a
view is missing or when a level's sign-off run was made on another layout.
Nothing below is kept in the repository except the three tables named.
For a metal-only ECO, ``make signoff-eco`` builds the same folders from the
ECO'd layouts into build/eco/handoff/LEVEL/. The channel's abstract is
unchanged by the ECO, and its GDS, netlist, parasitics and timing views are
the ECO'd ones.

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
     - the port bounds (see Port bounds), derates on clock-to-output and
       insertion
   * - Liberty, top
     - slow, typical, fast
     - flat timing of both routed netlists with each level's sign-off
       parasitics, at the top's ports (runs/view_comparison.rst)
     - the port bounds (see Port bounds), derates on clock-to-output and
       insertion
   * - routed netlist
     - none
     - sign-off's equivalence check (RTL against the netlist, scan_en = 0)
     - supply pins (final_power.v has them)
   * - SPEF
     - slow, typical, fast
     - sign-off's own extraction of the same layout, which it equals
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
   * - views' comparison (top)
     - slow, typical, fast
     - the timing that each Liberty view stands for
     - runs/view_comparison.rst

Parasitics
----------

The finish stage extracts each level once from its final DEF, with
OpenROAD's extractor, the kit's rules (the platform's rcx_patterns.rules)
and the via resistances of the technology LEF, and writes one SPEF a corner
into build/LEVEL (final_slow.spef, final_typ.spef and final_fast.spef). The
kit has one set of rules, so the corners scale the extracted capacitance,
ground and coupling alike, by 1.12 at slow and 0.88 at fast, and keep the
resistance nominal, as sign-off does. The finish stage's own timing report,
each corner's Liberty view and the SPEF in the hand-off all come from these
files.

We write the views from the flow's extraction and not from sign-off's files
because the views are needed before sign-off runs. The top is laid out on
the channel's views, and the top's sign-off reads them. The flow's
extraction runs the extractor that sign-off runs, on the same DEF and with
the same rules. On the release 1.0 layouts its typical file equals
sign-off's byte for byte apart from the date, and the slow and fast files
give every net's capacitance within 1.1e-6 pF of sign-off's
(runs/views_model_loss.rst). Release 1.0 had written its views from the
place-and-route tool's own extractor, which reads the same rules
differently (3 to 7% more capacitance on the median net, up to twice as
much on a few, and a fifth to a quarter of the resistance), from one file
for all corners. Those views were up to 0.5 ns off sign-off's timing.

Each Liberty view is written in a session of its own for its corner, from
the routed database and that corner's SPEF, with the input drivers of the
constraints left out so that no arc counts them. The top's model is what
chip-level timing should use. The channel's views are needed only to read
the top's netlist flat. Clock-to-output and insertion delays are given
without derates, for the reading level to apply, and setup and hold with
them.

The top's output pins carry the wire of their net inside the block as pin
capacitance, up to 0.15 pF at slow (host_rd_valid, with host_rd_data[31] at
0.141 pF next), and the load axis of their clock-to-output tables starts
there. A timer that adds the driving pin's own capacitance to the load of
the net, as OpenSTA does, reads the tables right. One that counts only the
load outside would read those outputs early, host_rd_valid by 0.19 ns at
slow by the slow view's own table, so it is worth checking once in the
chip's timer.

Comparison with the timing they stand for
-----------------------------------------

``make compare-views`` measures the arcs of every view in the timer on the
inputs that the view stands for, at slow, typical and fast: the channel's
sign-off netlist and parasitics under its functional constraints, and for
the top flat timing of both levels at its ports. Every arc is compared: the
late and early clock-to-output delays, setup and hold at the inputs and
both insertion delays. The tables are read at one point, 0.0966 ns of input
slew and 0.0234 pF of load plus the pin's own capacitance, and the timer
gets the same slew and load. The check fails when any arc is optimistic by
more than 20 ps, and it is seen to fail on the bad views of
tests/cases/view_compare (``make test-compare-views``). The table in
runs/view_comparison.rst gives every class at every corner.

On release 1.3's layouts no arc is optimistic by more than 13 ps
(runs/view_comparison.rst, from the layouts of runs/18). The margins below
are taken over all three corners, in ps, as the view less the timer for a
maximum, setup or hold, and the timer less the view for a minimum, so that a
positive margin is pessimism.

.. list-table::
   :header-rows: 1

   * - level
     - class
     - figure
     - typical
     - least
     - most
   * - channel
     - PHY, host side and register bus outputs
     - clock-to-output
     - 0 to 1
     - 0
     - 2
   * - channel
     - PHY and host side inputs, and every input's hold
     - setup, hold
     - 0
     - 0
     - 0
   * - channel
     - register bus inputs
     - setup
     - 0
     - 0
     - 8
   * - channel
     - resets
     - setup
     - 1 to 2
     - 0
     - 2
   * - channel
     - clocks
     - insertion
     - 0
     - 0
     - 0
   * - top
     - AXI4-Lite outputs
     - clock-to-output
     - 1 to 2
     - 0
     - 6
   * - top
     - PHY outputs
     - clock-to-output
     - 1 to 2
     - 0
     - 5
   * - top
     - host outputs
     - clock-to-output
     - 1 to 3
     - -1
     - 7
   * - top
     - clk_half_out
     - clock to pin
     - 0 to 1
     - 0
     - 1
   * - top
     - AXI4-Lite and PHY inputs
     - setup
     - 0
     - 0
     - 0
   * - top
     - host inputs
     - setup
     - -2
     - -13
     - 0
   * - top
     - every input
     - hold
     - 0
     - 0
     - 0
   * - top
     - clocks
     - insertion
     - 0
     - 0
     - 0

What remains is the timing model's own, since the same figures come out
against the timer on the views' own netlists and SPEF files. The largest
part is at the top's host inputs whose pins carry the most wire inside the
block (host_wr_data[16] and host_desc_data[45] among them). Their setup comes
out up to 13 ps short, and 2 ps on the typical host input, so a chip that
times the host inputs by the model should keep 15 ps of setup margin there.
Elsewhere the views are at most 1 ps optimistic and 8 ps pessimistic.

Port bounds
-----------

Liberty holds arcs against clocks. It cannot hold a bound between a port
and an internal pin, case analysis or a false path, so the views carry none
of the constraints below. A chip that times the block by its views must add
them around the block's instance (INST below) in its own constraints. They
come from the hand-off SDC of the functional mode
(ferdinand_nfc.func.CORNER.sdc), and the last column says what the chip
adds in that mode.

.. list-table::
   :header-rows: 1

   * - pins
     - hand-off SDC, functional mode
     - the views hold
     - the chip adds
   * - phy0_rb_n[7:0] to phy3_rb_n[7:0] (R/B#, 32 pins)
     - set_max_delay 3.0 -ignore_clock_latency -from, and set_false_path
       -hold -from, these ports; the same in shift mode
     - a setup arc against clk_core, no hold arc
     - set_false_path -to [get_pins INST/phy*_rb_n*]
   * - rst_nand_n, rst_host_n
     - set_max_delay 3.0 -ignore_clock_latency -from, and set_false_path
       -hold -from, these ports
     - setup arcs against clk_core and clk_host, no hold arc
     - set_false_path -to [get_pins {INST/rst_nand_n INST/rst_host_n}]
   * - scan_in[19:0]
     - set_max_delay 10.0 -ignore_clock_latency -from, and set_false_path
       -hold -from, these ports
     - setup arcs against clk_core and clk_host, no hold arc
     - set_false_path -to [get_pins INST/scan_in*]
   * - scan_out[19:0]
     - set_max_delay 10.0 -ignore_clock_latency -to, and set_false_path
       -hold -to, these ports
     - late and early clock-to-output arcs from clk_core and clk_host
     - set_false_path -through [get_pins INST/scan_out*]
   * - test_mode, scan_en
     - set_case_analysis 0 on each
     - setup arcs against clk_core and clk_host
     - set_case_analysis 0 [get_pins {INST/test_mode INST/scan_en}]
   * - lockup latches: scan_lockup_18_0 and scan_lockup_19_0 to _5 in the
       top, scan_lockup_1_0 to 3_0 in each channel
     - set_max_delay 3.0 -ignore_clock_latency -from, and set_false_path
       -hold -from, these cells
     - nothing, since every such path lies inside the block
     - nothing with the views; with the netlist timed flat, the same two
       commands on INST/scan_lockup_* and INST/u_channel*/scan_lockup_*

The bounds on R/B# and the resets hold inside the block and are signed off
there. Of their 3.0 ns, the paths from the pins to the synchronizers take at
most 0.284 ns for R/B# and 1.461 ns for the resets at slow
(runs/view_comparison.rst, Exceptions and the views). A bound on the
chip's own wire to these pins must end ahead of them, because the view's
setup arc at such a pin counts the block's clock insertion against the data
(it is -2.59 ns at slow at phy0_rb_n[0], read at 0.0966 ns of slew on
both pins), and a maximum delay ending at the pin would be widened by that
much.

In shift mode no view is written. test_mode and scan_en are 1, scan_clk on
clk_core reaches every register through the gates' test enables and the
clock mux, and every port is timed against it with 10 ns on either side
(ferdinand_nfc.shift.CORNER.sdc). A chip times shift mode from the block's
netlist and SPEF with that SDC. Timed flat, in either mode, the block also
needs the crossing exceptions inside it, which its SDC files carry and no
port path touches.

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
On release 1.3's layouts the reference lies 3.483 ns after the clk_core
pin at slow and 1.510 ns at fast, and the worst slacks are +0.342 ns for
setup at slow (phy3), +0.131 ns for hold at fast (phy1) and +2.430 ns
against the R/B# bound (every channel).

Conditions on the PHY
---------------------

Every PHY budget has a minimum delay of 0 ns (specification, Port timing),
and the layout meets hold against exactly that bound at the fast corner. The
chip must therefore hold two conditions on the PHY, counted from the clk_core
edge at the reference:

* For the block's inputs (phy<n>_dq_in and phy<n>_dq_in_valid), the PHY's
  least clock-to-output plus its least wire delay to the block's pin must be
  at least 0 ns. The data must not change before the reference edge.
* For the block's outputs, the PHY's greatest hold time at its capturing
  register, plus its clock's arrival there after the reference, less the
  least wire delay from the block's pin, must be at most 0 ns.

The block gives nothing beyond this bound. Its own margin is the slack of
the view above (+0.131 ns at fast), which is mostly the channel's
clock-to-output. To meet the bound, the channel's PHY inputs pass
hold-delay cells of about 0.62 ns at slow, which bind the channel's setup
(+0.558 ns at slow, runs/18), and some of the top's PHY outputs pass
hold-delay cells as well. A PHY that cannot hold these conditions needs a
minimum bound of its own in the budgets, and the block's hold repair is then
run again against it.

What is open
============

These weaknesses of release 1.3 are known and listed where they are
measured:

* At 200 MHz sign-off finds the top's PHY outputs +0.119 ns at slow
  against their reference pin's late arrival; the project's flat timing,
  which takes the derates' early side of that pin as for a register path,
  finds them 0.129 ns short (runs/28, as runs/25 found, and runs/29 with
  sign-off 1.6d). At 166 MHz flat timing meets them (runs/29).
* The PHY inputs' window at 200 MHz is what the 5% derates leave on about
  2.9 ns of clock insertion at both ends of each path. The ECO's port fit
  reads the inputs as sign-off does, with sign-off's reference register
  read on the functional constraints after each extraction, and chooses
  among one buffer, two, and a pair of inverters; the top's inputs keep
  +0.054 ns of setup at slow and +0.0065 ns of hold at fast at their
  least, hold alike at both grades (runs/28). The fit times functional mode only
  (doc/design_review.rst, G13).
* The flat timing check's count of the top's lockup latches in the budgets'
  reference (83708bb) has no fault case of its own; its stops on an unknown
  latch pin or an unparsed arrival line have not been seen to fire (runs/28).
* The channel's PHY inputs keep +0.0002 ns of hold at fast in shift mode
  (+0.006 ns on runs/26's layout) and +0.0055 ns in functional mode
  (runs/28), inside the constraints' 0.05 ns of hold uncertainty.
* The restart net to the five clock generators met at 200 MHz on the
  layouts of runs/25 (flat, +0.201 ns at slow) but missed by 0.405 ns on an
  earlier one (runs/24), so it has no margin of design yet.

* The Liberty views carry none of the port bounds, which a chip adds around
  them (Port bounds). The top's model gives setup up to 13 ps optimistic at
  host inputs with long wires inside the block (Comparison with the timing
  they stand for).
* Hold margins are thin at the fast corner: +0.101 ns on the AXI4-Lite
  outputs against clk_half_out, and +0.091 ns in each channel from the
  timing engine's read byte to the randomizer (runs/18). In shift mode the
  worst hold is +0.042 ns in the channel and +0.047 ns at the top, 26 and
  53 ps below release 1.2's, since scan chains now pass between gated and
  free branches of one tree (runs/18).
* The PHY ports meet hold against a minimum bound of 0 ns through
  hold-delay cells, which the chip must match (Conditions on the PHY).
  They cost the channel 257 ps of setup at slow against release 1.2, since
  the gated trees' wider spread made its PHY inputs' cells larger, and the
  top 32 ps, where PHY outputs still pass such cells (runs/18).
* Mutants that no run catches: at the top three of 30 over all modules and
  two of 20 in control logic, in the channel two and two, each argued
  equivalent at the ports (one in the channel under the PHY's contract) or,
  for the carry into the upper half of TIMEOUTS, beyond the bench's time
  (doc/mutants.rst, Bench round of release 1.3).
* The clarified Flush latency bound leaves little room: after rst_host_n of
  four clk_host cycles the first completion came 394.7 ns after its rise,
  against the bound of 419.9 ns (doc/mutants.rst, mutant 5 of the channel).
* Three findings of revision 02's review are rules for software and the
  chip with no test (doc/design_review.rst, R2, R5 and R6). R2 binds the
  chip: test_mode falls only while rst_nand_n is low, and the chip holds
  WP# low by its own means while test_mode is high.
* The kit's extra DRC rules are not part of a release run at this size. Run
  alone, they passed on both levels' release 1.3 layouts, the channel in
  3,048 s (runs/19) and the top in 3,860 s (runs/20), the top with each
  channel as a black box that its own runs passed. Four Metal4 markers in
  sign-off's clipped copy of the channel were not counted by the check; the
  channel's own GDS passes that rule there (runs/20).
