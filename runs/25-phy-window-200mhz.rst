25: the PHY window at 200 MHz, attempts 11 to 20
================================================

Runs/24 left the top at 200 MHz with the PHY inputs at -0.157 ns and the
PHY outputs at -0.026 ns at sign-off. This record follows ten more layout
attempts of the top, each from the committed flow with one set of changes.
The channel's layout stayed that of runs/24 in every attempt (DEF md5
91672df1). Each attempt ran the flow with 5 to 8 threads in a build folder of
its own and was judged by sign-off's slack check alone (``signoff run
signoff/ferdinand_nfc.toml --only slack`` with its own ``--out``); the figures
by channel below were read with a scratch script that times the same
session (sign-off's libraries, database, parasitics, constraints and
variables for the top's functional mode) and reports the worst PHY input and
output of each channel. That script is not part of the project.

The window by channel
---------------------

Sign-off's slack report of attempt 10 (runs/24) showed where the PHY's time
went. The budgets count from the register nearest the mean clock arrival of
the top's 21 clk_core registers, picked anew in each of sign-off's sessions,
one a corner; its clock stood at 3.099 ns at slow (late) and 1.276 ns at
fast (early). On the inputs the top's repairs had
left a delay cell at every port (``sg13g2_dlygate4sd1_1``, 0.272 ns at slow,
0.091 ns at fast), where the extracted wires kept 0.08 ns of hold at fast in
channels 0 and 1. On the outputs the port buffers were delay cells too
(``sg13g2_dlygate4sd2_1``, 0.41 ns at slow) where hold kept 0.19 to 0.25 ns.
A delay cell's delay grows about three times from fast to slow once derated,
so every 0.01 ns of hold surplus at fast that a port carries costs about
0.03 ns of setup at slow.

The channels' clock pins differed: channels 2 and 3 received clk_core
0.10 ns (fast) to 0.14 ns (slow) after channels 0 and 1, on the east trunk of
the H-tree, whose routed wires carried about twice the vias of the west
trunk (extracted resistance 994 against 668 ohm on the first trunk net in
attempt 10). That lateness grows from fast to slow as wire delay does (1.3 times), much
less than a cell's (2.6 times), so it costs a late channel more hold at fast
than it gives it setup at slow, and no delay cell, pad on the channel's pin
or shift of the reference takes it back: a cell pad moves a channel along
the same line that its hold padding does.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - changes against the one before
     - PHY inputs at slow (ns)
     - PHY outputs at slow (ns)
     - other misses
   * - 11
     - the ECO sizes each PHY port's chain of buffers for the window
       (flow/port_fit.tcl): the cells that leave the most setup at slow with
       0.01 ns of hold kept at fast; committed (fad85a4)
     - -0.105 (16 endpoints: channel 2 -0.088, channel 3 -0.105; channels 0
       and 1 meet, +0.008 and +0.014)
     - met, +0.048 (channel 2)
     - none
   * - 11b
     - 11, with one more hop of wire on the centre leaf of the clk_core
       H-tree and the reference registers balanced 0.06 ns after the
       channels' registers at fast, to lower the reference's slow-to-fast
       ratio
     - -0.109 (34)
     - -0.006 (2)
     - shift-mode hold at the AXI4-Lite inputs, -0.053 ns
   * - 11c
     - 11b with two more hops
     - -0.094 (36)
     - met
     - shift-mode hold at the AXI4-Lite inputs, -0.289 ns
   * - 12a
     - 11, with the reference registers' pads 300 um apart, so that each pad
       drives a wire, and balanced 0.08 ns after the channels at fast
     - -0.163 (36)
     - met
     - shift-mode hold at the AXI4-Lite inputs, -0.045 ns
   * - 12c
     - 12a with the pads 500 um apart
     - -0.190 (36)
     - met
     - none
   * - 13
     - 11, with the centre leaf starting at the root, so that the drop
       drives the two trunks alone
     - met in all four channels (+0.010 at worst)
     - -0.071 (19, channel 0)
     - shift-mode hold at the PHY inputs, -0.0095 ns (11)
   * - 14
     - 13, with the PHY port nets left alone by the repairs ahead of the
       ECO and 0.03 ns of input hold kept in the fit
     - -0.208 (36)
     - -0.022 (24)
     - none
   * - 15
     - 13's routed database, rebuilt by the same flow; the fit removes the
       repairs' buffers on a PHY port's way where hold keeps its floor
       without them, and keeps 0.03 ns of hold on the inputs
     - -0.248 (14)
     - met, +0.075
     - none
   * - 16
     - 15, with one more small buffer where only a delay cell reached the
       floor
     - -0.061 (14)
     - met, +0.075
     - none
   * - 17
     - 16, with buf_1 and buf_2 among the cells tried (288fbc2, fc2c120)
     - -0.029 (5: channel 1 -0.029, channel 3 -0.012; channels 0 and 2
       meet, +0.015 and +0.005)
     - met, +0.076 (channel 0)
     - none
   * - 18
     - 17, with the ECO balancing the host logic's registers 0.1 ns after
       the channels' clk_host registers at slow, and an input floor of
       0.012 ns
     - met, +0.008
     - met, +0.057
     - functional hold at the PHY inputs, -0.0017 ns (6, channel 1)
   * - 19
     - 18 with an input floor of 0.025 ns
     - -0.006 (1, channel 3)
     - met
     - none
   * - 20
     - 18 with an input floor of 0.02 ns; committed (7a8d453)
     - met, +0.009 (channel 2)
     - met, +0.057 (channel 0)
     - none: hold +0.005 ns functional, +0.011 ns shift, at the PHY inputs

By channel, worst PHY input and output, setup at slow / hold at fast::

    attempt 11       in  setup / hold    out setup / hold
    chan 0               +0.008 / +0.037     +0.185 / +0.130
    chan 1               +0.014 / +0.033     +0.178 / +0.135
    chan 2               -0.088 / +0.013     +0.048 / +0.246
    chan 3               -0.105 / +0.010     +0.139 / +0.199

    attempt 13
    chan 0               +0.011 / +0.026     -0.071 / +0.196
    chan 1               +0.046 / +0.012     +0.085 / +0.201
    chan 2               +0.010 / +0.027     +0.006 / +0.193
    chan 3               +0.050 / +0.022     +0.002 / +0.170

    attempt 17
    chan 0               +0.015 / +0.030     +0.076 / +0.189
    chan 1               -0.029 / +0.028     +0.084 / +0.201
    chan 2               +0.005 / +0.032     +0.114 / +0.193
    chan 3               -0.012 / +0.031     +0.091 / +0.165

    attempt 20 (committed)
    chan 0               +0.032 / +0.008     +0.057 / +0.202
    chan 1               +0.054 / +0.005     +0.066 / +0.214
    chan 2               +0.009 / +0.025     +0.117 / +0.192
    chan 3               +0.042 / +0.021     +0.094 / +0.164

What each attempt showed
------------------------

Attempt 11 met the outputs and channels 0 and 1 at once: with the delay
cells gone their hold fell from about 0.08 to 0.035 ns and their setup rose
by 0.16 ns. Channels 2 and 3 still needed hold padding, and the next step up
from a buffer was a delay cell that cost them 0.15 to 0.2 ns at slow.

Attempts 11b to 12c tried to lower the reference's ratio of slow to fast
delay, so that the reference would stand later at fast without moving at
slow. Lengthening the centre leaf changed the H-tree's routes on every way
and moved the channels' pins by more than it moved the reference. Pads
that drive wires are measured on the global routes' estimates, and came out
up to 0.18 ns off their targets on the extracted wires (reset_branch1 at
1.555 ns against 1.378 ns at fast in attempt 12a), which the ECO cannot take
back, since it only adds delay. Three of these layouts also missed the
shift mode's hold at the AXI4-Lite inputs, which the flow repairs in the
functional mode only.

Attempt 13 changed the H-tree itself. With the drop driving the two trunks
alone, the four channels' windows came within 0.04 ns of one another, and
the inputs met in all four. What remained was of the fit's own making: a
hold buffer that the tree stage's repair had put on phy0_ce_n[7] (0.126 ns
at slow) where the output kept 0.196 ns of hold, and the shift mode's
budgets, which count from the mean of every register: that mean stood
0.020 to 0.022 ns earlier at fast than the functional reference, so the
inputs' 0.012 ns of functional hold came to -0.0095 ns in shift mode.

Attempt 14 kept the repairs ahead of the ECO off the PHY nets; the layout
moved with it and the channels spread again (inputs -0.208 ns). Attempts 15
to 17 kept attempt 13's routed database and changed only the ECO, which
rebuilt to the same database each time: removing the repairs' buffers met
the outputs, the 0.03 ns floor met the shift mode, and the smaller steps of
hold (one more buffer, buf_1 and buf_2) took the inputs from -0.248 to
-0.029 ns. In attempt 17 the inputs of channels 1 and 3 were short by what
the 0.03 ns floor took: attempt 13, on the same routed database with a
0.01 ns floor, had met them in functional mode. The floor was set by the
shift mode, not by the spread of the channels.

Attempts 18 to 20 moved the shift mode's reference instead. The shift
budgets count from the mean of every register, and the host logic's
registers behind the clk_host centre tap are most of them. The ECO already
padded that group on the extracted wires (its mean stood at 2.627 ns against
its 2.932 ns target at slow); balanced 0.1 ns after the channels' clk_host
registers, the mean of every register moved to 0.005 to 0.009 ns after the
functional reference at fast, and the inputs' floor could drop. The floor is
read on the ECO's own timing, where the nets that the fit joins or adds
carry no wire yet, and sign-off read hold up to 0.015 ns below it: 0.012 ns
left channel 1 at -0.0017 ns (attempt 18), 0.025 ns cost channel 3 its
setup (attempt 19), 0.02 ns met everything (attempt 20). The ECO changed
nothing else: every attempt from 15 on starts from the same routed database.

Whole runs of attempt 11
------------------------

The layouts of fad85a4 (top DEF md5 3fca7f4e) were signed off whole at both
grades with --record: ferdinand_nfc at 200 MHz SIGNOFF OPEN (29 passed,
slack open: PHY inputs -0.105 ns, 16 endpoints; hold +0.010 ns; 44.17 mW),
ferdinand_nfc_166 SIGNOFF PASS (30 passed). The project's flat timing failed
at slow on the same paths (-0.130 ns, 129 endpoints) and passed at fast.
These runs were superseded by those of attempt 17 below.

Whole runs of attempt 17
------------------------

The committed flow (7a8d453) rebuilt the top from the floorplan to attempt
20's database byte for byte (DEF md5 cf98276b; the channel 91672df1). After
a read-through, 9e7af45 made the port fit stop on a port without a timed
path and simplified it; its ECO rebuilt the same DEF. Its
whole runs, with --record (``make signoff SIGNOFF_CONFIGS="ferdinand_nfc
ferdinand_nfc_166" SIGNOFF_RECORD=--record``); the channel's whole runs of
runs/24 stand, on the same channel layout::

    SIGNOFF PASS ferdinand_nfc: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS ferdinand_nfc_166: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - run
     - setup, slow / typ / fast (ns)
     - hold, slow / typ / fast (ns)
     - shift mode, setup / hold (ns)
     - power (mW)
   * - ferdinand_nfc, 200 MHz
     - +0.009 / +0.332 / +0.524
     - +0.073 / +0.021 / +0.005
     - +1.841 / +0.011
     - 44.40
   * - ferdinand_nfc_166
     - +0.410 / +1.356 / +1.548
     - +0.073 / +0.021 / +0.005
     - +1.841 / +0.011
     - 43.27

The routed top (``make pictures-final PICTURE_NAME=_200mhz``):

.. image:: ../doc/images/ferdinand_nfc_200mhz_final.png

The worst setup path at 200 MHz is channel 2's PHY input, the worst hold
channel 1's PHY input in functional mode. IR drop 0.123%, no DRC marker,
LVS clean, electrical limits met with buf_1 and buf_2 at PHY ports.
The project's own checks on these runs (``make signoff``'s own part): the
targets check passes (skew over every sink at most 0.290 ns, clk_host at
slow; insertion 1.521 ns from a channel's clock port and 3.201 ns from the
block pin at slow; the training loop 3 cycles from the judged bench log),
and so do the four-state run, the spare cells and both levels' scan shift.
Flat timing passes at fast (hold) and fails at slow: the PHY outputs miss by
0.205 ns (291 endpoints); the PHY inputs meet (+0.007 ns, ``make
timing-classes``), and every other class meets.

The rest of ``make signoff`` passed: the PHY-port timing view, the views'
comparison (no arc optimistic by more than 20 ps), the long bench runs and
the lockstep comparison, and both levels' hand-off folders were made (the
top's with its 200 MHz verdict PASS). The target failed on flat timing alone.

The flat figure and sign-off's differ by the reading of the output budgets'
reference. Both count the PHY budgets from the clock pin of one top
register (u_reset_ctrl.release_2 at slow), whose clock arrives at 2.74 ns
early and 3.02 ns late on the derates. A register path that this pin
captures is timed on the early side, with 0.288 ns of reconvergence credit
where launch and capture share the path. Sign-off times the output ports
against the pin's late arrival (3.024 ns) with no shared path, so their
required time stands 0.288 ns later at slow than on the early side; at fast
it takes the early arrival for the outputs' hold, 0.134 ns kinder than the
late one. Flat timing takes the derates' early side in setup and the late
one in hold, and finds the outputs 0.205 ns short at slow (+0.041 ns of hold
at fast). The inputs launch from that pin, so both read its late arrival in
setup and its early one in hold, which is the derates' pessimistic side, and
both find them met. The outputs' row in signoff/pending starts with 'tool:'
for that reason; sign-off's own slack check passes and cannot carry it.

Review of the steps
-------------------

A reviewer who had no part in these attempts read the requirements, the
plan's 200 MHz section with the new steps, this record, the fit, the tree
builder and the PHY constraints in both modes, and ran no tool. The findings
and what became of them are in doc/design_review.rst (200 MHz grade review,
second round, G12 to G18).

Result
------

At 200 MHz every path of the top meets at sign-off, the PHY included, after
twenty layout attempts in all, and both levels end in SIGNOFF PASS at both
grades. The PHY outputs meet there only on sign-off's reading of their
reference pin: on the derates' pessimistic side, which the project's flat
timing takes, they miss by 0.205 ns at slow (signoff/pending, 'tool:'), so
release 1.4 is not made. The margins at the PHY are a few picoseconds:
setup +0.009 ns at slow (channel 2's inputs), hold +0.005 ns in functional
and +0.011 ns in shift mode at fast (channel 1's inputs). What limits them
is the window left after the 5% derates on about 2.9 ns of clock insertion
at both ends of each PHY path, and the spread of the four channels' clock
pins on the routed H-tree, which scales from slow to fast as wire does.
