24: closure attempts at 200 MHz
===============================

Ten layouts were made at the 200 MHz constraints (the last two of the top
alone), each from release 1.3's flow with one set of changes, and timed flat
by class (``scripts/timing_classes.tcl``) on the flow's own final
extraction. That extraction reads the top's long buffered nets faster than
sign-off's does (Sign-off of attempt 8), so sign-off's figures, where given,
stand above the flat ones. Each attempt ran the
whole flow with 6 or 8 threads in a build folder of its own; a level takes
three minutes (channel) to eight (top). Outlines stayed those of release 1.3
in every attempt (channel 1,653.6 x 642.6 um, top 6,912 x 960.12 um, read from
the DEFs).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - changes against the one before
     - reached
     - PHY inputs, setup / hold (ns)
     - PHY outputs, setup / hold (ns)
   * - 1
     - release 1.3's flow, repaired at 5 ns; channel budgets split for 200 MHz
     - channel to views; top stopped at global route with overflow
     - not timed (top's tree stage: PHY -0.527)
     - not timed
   * - 2
     - PHY ports repaired for hold without margin at both levels; clk_core
       H-tree hops of 1,000 um instead of 400
     - routed; the top's ECO left one antenna and two router markers
     - -0.025 / -0.059
     - -0.219 / +0.098
   * - 3
     - no padding of the clk_core H-tree's taps; hops of 1,800 um; the
       channel's PHY paths sized with 0.15 ns over their budgets in layout
     - GDS and views at both levels
     - -0.338 / -0.026
     - -0.220 / +0.051
   * - 3b
     - attempt 3 with hops of 1,000 um
     - top stopped at global route with overflow
     - not timed
     - not timed
   * - 4
     - attempt 3b, with the centre leaf of the clk_core H-tree given the
       same wire as the other ways, and buf_8 at the channel's PHY outputs
     - top's detailed route left one router marker (global route overflow
       12,324 tracks)
     - not timed
     - not timed
   * - 5
     - layout gives the top's PHY ports 0.3 ns more than sign-off, so that
       repair leaves them alone
     - global route overflow down to 3,913 tracks; one router marker left on
       the H-tree's drop on TopMetal1
     - not timed
     - not timed
   * - 6
     - attempt 5 with the top's clock nets on Metal3 to Metal5
     - GDS and views at both levels
     - -0.293 / +0.058
     - -0.342 / +0.086
   * - 7
     - attempt 5, with nets that keep a router marker ripped up and routed
       again from their guides (clock nets on Metal3 to TopMetal1)
     - GDS and views at both levels, no marker; but the channel's routed
       cells came to 368,530 um2, 53.7%, outside one row of 53%
     - -0.206 / +0.055
     - -0.379 / +0.111
   * - 8
     - attempt 7 without buf_8 at the channel's PHY outputs, whose repairs
       had cost 5,262 um2 of the channel; the committed flow (4146064)
     - GDS and views at both levels, no marker; channel 363,268 um2, 53.2%
     - -0.272 / +0.068
     - -0.327 / +0.118
   * - 9
     - attempt 8 with the restart net on an H-tree of buf_16 to the five
       generators, 30 um above clk_core's, in place of its repeaters; top
       only
     - GDS and views; sign-off's slack only: the restart paths meet, but the
       shift mode's hold at 36 AXI4-Lite inputs misses by 0.047 ns at fast
     - sign-off -0.244 / met
     - sign-off -0.095 / met
   * - 10
     - attempt 8 with the top's lockup latch paths held to 2.7 ns in layout
       (3.0 ns at sign-off), since sign-off read one of them 4 ps over; top
       only; the committed flow (ba76aa7)
     - GDS and views; whole sign-off runs at both grades (below)
     - sign-off -0.157 / met
     - sign-off -0.026 / met

Attempt 6's H-tree on Metal5 came out 0.5 ns slower to the generators than
on TopMetal1 (the port's net alone took 0.2 ns more and the root 0.3 ns), and
its derates cost the PHY more than attempt 5 saved. In attempt 7 every class
but the PHY meets 200 MHz on the flow's extraction by 0.129 ns at least at slow and 0.126 ns in hold at
fast; its PHY figures are worse than attempt 2's, since repair no longer works
on those paths and the inputs keep 0.055 to 0.087 ns of hold at fast from the
channel's own 0 ns bound at its pins.

Attempt 2 was timed on its routed top ahead of the ECO. Every class other
than the PHY ports met 200 MHz there on the flow's extraction: the restart
paths to the phase counters (0.163 ns at worst after repair at 5 ns), the reset recovery of
clk_half (0.478 ns), the crossings (0.333 ns), the channels' clk_core units
(timing engine 0.675 ns, training update 0.573 ns), host (0.976 ns) and
AXI4-Lite (hold 0.055 ns).

By channel (worst port of each kind, setup at slow, hold at fast)::

    attempt 2
    chan 0  in  -0.025 / +0.019   out  -0.137 / +0.098
    chan 1  in  -0.019 / +0.017   out  -0.109 / +0.118
    chan 2  in  +0.103 / -0.059   out  -0.219 / +0.145
    chan 3  in  +0.042 / -0.031   out  -0.211 / +0.132

    attempt 7
    chan 0  in  -0.088 / +0.063   out  -0.316 / +0.119
    chan 1  in  -0.046 / +0.055   out  -0.262 / +0.162
    chan 2  in  -0.118 / +0.087   out  -0.379 / +0.111
    chan 3  in  -0.206 / +0.082   out  -0.327 / +0.124

    attempt 8 (committed)
    chan 0  in  -0.217 / +0.068   out  -0.262 / +0.159
    chan 1  in  -0.219 / +0.078   out  -0.327 / +0.215
    chan 2  in  -0.257 / +0.102   out  -0.323 / +0.120
    chan 3  in  -0.272 / +0.115   out  -0.302 / +0.118

What limits the PHY
-------------------

The sum of a channel's worst input and worst output setup slack at slow
does not depend on where the reference register sits, since moving it gives
to one what it takes from the other. In attempt 2 that sum is -0.12 to
-0.17 ns at every channel. It is made of the PHY's 1.1 ns less uncertainty
twice, the 5% derates on about 2.6 ns of clock insertion on both sides of
each path (no credit for the shared part on inputs), the scan flop's 0.33 ns
setup, its clock-to-output of 0.40 ns and the port buffers at both levels
(0.23 ns in, 0.40 ns out). Hold at fast binds the inputs from the other
side: chan 0 and 1 keep 0.02 ns and chan 2 and 3 miss by 0.03 to 0.06 ns with
the smallest input path there is, so no delay can come off the inputs.

Two things in attempt 2 cost about 0.1 ns each and are mended in later
attempts: the pads that the tree's estimates put on the taps of generators
2 and 3 came out 0.15 ns late once extracted, and the reference register
behind the top's own generator scales from slow to fast by 2.36 where the
channels' registers scale by 2.26 (their ways carry long wires), so the
reference stood 0.105 ns late at slow when balanced at fast. The channel's
PHY outputs left buf_1 and buf_2 at their pins (0.22 ns at slow into the wire
to the top).

The top's global routes overflow near (3,400, 790) um, beside the
descriptor SRAMs, in every attempt, by 4,000 to 12,300 tracks against 4,051
in release 1.3; the tree stage's repair at 5 ns adds 2,000 to 4,000 buffers
in the shared band (rebuffers on the descriptor crossing and queue, the
completion collector, the dispatcher and the AXI4-Lite slave).

Sign-off of attempt 8
---------------------

The committed flow's layouts (4146064, DEFs built by ``make signoff``) were
signed off whole at 200 MHz with --record. The channel ends in SIGNOFF PASS
(29 checks, setup +0.045 ns, hold +0.011 ns, 9.34 mW). The top fails only
slack, at the slow corner; typical, fast and every hold check pass, the shift
mode included::

    fail setup/func/slow_1p08V_125C: -0.40525 ns, u_reset_ctrl.restart/Q to
      u_clock_gen3.phase[1]/D; 41 of 4003 endpoints miss
    fail output_setup/func/slow_1p08V_125C: -0.18255 ns, u_channel1/phy_dq_delay[4]
      to phy1_dq_delay[4]; 222 of 429 endpoints miss

.. list-table::
   :header-rows: 1

   * - class at sign-off, slow
     - endpoints missing
     - worst (ns)
   * - PHY inputs
     - 36
     - -0.228
   * - PHY outputs
     - 222
     - -0.183
   * - restart to the phase counters
     - 4
     - -0.405
   * - scan lockup latch to u_clock_gen2.rst_core_n (scan input)
     - 1
     - -0.004

Hold is thinnest at the PHY inputs: +0.011 ns (functional) and +0.013 ns
(shift) at the channel's pins at fast, +0.044 ns at the top's.

The restart paths read +0.27 to +0.58 ns on the flow's own extraction and
-0.405 ns on sign-off's: the restart register drives the generators over
about 2.5 mm through buf_4 repeaters that each carry 170 to 200 fF, where the
two extractions differ most. A register in each generator would only move
the long wire ahead of it, onto the path from nand_up on the same late clock.
Attempt 9 gave the net a tree of buf_16 along the band, like the clock's
H-tree to the same five generators, and sign-off's slack check then found the
restart paths met. Its layout missed hold in the shift mode at 36 AXI4-Lite
inputs (axil_bready to u_axil_slave.axil_bvalid, -0.047 ns at fast), which
the flow repairs in the functional mode only and which release 1.3 met by
0.047 ns, so attempt 9 is not in the committed flow: the tree goes in with a
repair of that hold. The PHY figures are sign-off's against the channel's
timing views; on the flow's extraction, flat, they read -0.272 and -0.327 ns.

Sign-off of attempt 10
----------------------

Attempt 10 is the committed flow. The flow at 8505d05, whose marker rounds
were merged into one procedure, rebuilt both levels from the floorplan to
the same DEFs. Its channel is attempt 8's, whose whole
runs stand (SIGNOFF PASS at both grades), and the top was signed off whole
at both grades with --record (build of ba76aa7, DEF md5 463ccfcc for the
top and 91672df1 for the channel).

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup (ns)
     - hold (ns)
     - power (mW)
   * - nfc_channel, 200 MHz
     - SIGNOFF PASS, 29 checks
     - +0.045
     - +0.011
     - 9.34
   * - nfc_channel_166
     - SIGNOFF PASS, 29 checks
     - +1.069
     - +0.011
     - 8.05
   * - ferdinand_nfc, 200 MHz
     - SIGNOFF OPEN, 29 checks; slack open (signoff/pending)
     - -0.157 (PHY inputs, 36), -0.026 (PHY outputs, 14)
     - +0.016 (functional), +0.035 (shift)
     - 44.08
   * - ferdinand_nfc_166
     - SIGNOFF PASS, 30 checks
     - +0.603
     - +0.016 (functional), +0.035 (shift)
     - 43.01

From the top's 200 MHz run and the 166 MHz runs::

    OPEN  slack        40 of 42 items passed, 127 s
          fail setup/func/slow_1p08V_125C: -0.15725 ns (at least 0), phy0_dq_in[3] to
            u_channel0/phy_dq_in[3]; 36 of 4004 endpoints miss, by 4.041 ns in all [open: ...]
          fail output_setup/func/slow_1p08V_125C: -0.026383 ns (at least 0),
            u_channel3/phy_dq_delay[1] to phy3_dq_delay[1]; 14 of 429 endpoints miss [open: ...]
    SIGNOFF OPEN ferdinand_nfc (not signed off): 29 passed; open: slack; ...
    SIGNOFF PASS nfc_channel_166: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ferdinand_nfc_166: 30 passed; not applicable: frozen, rebuilt, faults, record

The routed top at 200 MHz (``make pictures-final PICTURE_NAME=_200mhz``; made
from attempt 10's layout here, and from attempt 20's since runs/25):

.. image:: ../doc/images/ferdinand_nfc_200mhz_final.png

At 166 MHz both levels sign off on these layouts, which were built and
repaired at 200 MHz. The project's own checks ran on the 200 MHz runs'
extraction: flat timing fails at slow on the same PHY paths (-0.167 ns, 327
endpoints across the channels' boundaries) and passes at fast (hold
+0.017 ns); at 166 MHz it passes at both corners (setup +0.603 ns, hold
+0.017 ns). The clock-pair tables, the PHY-port timing view and the views'
comparison were made again at 200 MHz (runs/clock_pairs.rst,
runs/phy_timing_view.rst, runs/view_comparison.rst), and the targets check
(skew, insertion, the training loop), the four-state run and both levels'
scan shift pass. By class on the same extraction (``make timing-classes``),
flat, the PHY inputs read -0.157 ns (36) and the PHY outputs -0.167 ns (291)
at slow, every other class meets, and hold at fast is +0.017 ns at worst; the
top's sign-off, which sees the channels through their timing views, reads the
PHY outputs at -0.026 ns, so the outputs' figure that closure must reach is
the flat one. The channel's hand-off folder was made; the top's was not,
since its 200 MHz verdict is OPEN. At 200 MHz every setup path of the top other than the
PHY ports meets by
0.372 ns at least, the restart net included, which attempt 8 missed by
0.405 ns: the lockup bound moved the placement enough for the repair's
repeaters on that net to land differently, so the restart net keeps no
margin of design and its buf_16 tree (attempt 9) stays the fix to make.

Result
------

The PHY inputs and outputs stay open at 200 MHz after these attempts. The
committed flow (attempt 10) completes cleanly, holds the outline and the
channel's utilization, and meets 200 MHz at sign-off in every class but the
PHY ports, at the cost of the PHY's repair, which crowded the top when it was
let work on those paths. Its PHY figures at sign-off are the best reached:
inputs -0.157 ns, outputs -0.026 ns. With the port
buffers at their smallest and the port registers where they are, the sum of
input and output slack at slow needs about 0.2 ns more than this clock
structure gives. Two changes of the flow are left untried: the channel's PHY bounds at its
pins set from the top's shortest strip path instead of 0 ns, which would free
the inputs' hold surplus, and the channel's PHY output registers clocked
ahead of its tree by their hold surplus at fast. Together they come to about
0.15 to 0.2 ns of the sum. The ways beyond them need a change that the plan's
review has to see first: less clock insertion ahead of the port registers (a leaner
top tree and channel tree, worth about 0.02 ns of the sum per 0.1 ns), a
dedicated port copy of the output registers that also feed logic (0.035 ns
of clock-to-output), or the PHY port registers in the top's south strip on a
short branch of the tree.
