27: the port fit on sign-off's reading, and the 200 MHz top's PHY inputs
=========================================================================

runs/26 left the top's PHY inputs 0.075 ns short at slow at the 200 MHz
grade and the channel's utilization 0.14 points over its band. This record
gives the reading that the ECO's port fit had of the inputs and why it
parted from sign-off's, the new fit (c0c83f5, 6dcbffb), the attempts that
followed on the routed top, the probes that bound what is left, what the
channel's extra area is, and the whole runs on the new top. The channel's
layout is that of runs/26 (DEF md5 7f7d0579); only the top's ECO changed.

The fit's reading
-----------------

On the routed top of runs/26 the fit had read phy1_dq_in[2] at +0.215 ns of
setup and +0.040 ns of hold; sign-off's slack check read -0.075 and +0.038
ns. The setup figures part by the 0.3 ns that the layout's constraints give
the PHY budgets over sign-off's (constraints/ferdinand_nfc.sdc), and the
fit, which only compared setup among its own choices, never took it off.
Hold matched within 2 ps, and the fit's hold floor of 0.02 ns chose buf_1
into buf_16 at that port where buf_16 into buf_16 gives +0.010 / +0.011 ns
on sign-off's timing. Both timers took u_clock_gen0.rst_core_n as the
budgets' reference on this layout, but they pick it differently: sign-off
times each corner in a session of its own and takes there the register
nearest that corner's mean arrival; the flow's session, with both corners,
takes the one nearest at both. The top's 21 clk_core registers stand in
groups: at slow the mean is 2.951 ns, channel 0's generator's group 0.046 ns
below it and channel 1's 0.049 ns above, so a small change in the tree can
move either pick by 0.1 ns (runs/26, attempt 3).

A scratch probe, which sized each PHY input's chain through all the fit's
cells on sign-off's own session, found cells at every input of channel 1
that meet both sides (+0.008 to +0.018 ns), and at channels 0, 2 and 3,
where the chains were at their least (buf_1 into buf_1), hold to spare:
+0.018 to +0.031, +0.035 to +0.049 and +0.047 to +0.061 ns.

The new fit
-----------

c0c83f5 and 6dcbffb (flow/port_fit.tcl, flow/eco.tcl, flow/ferdinand_nfc.tcl;
the layout's constraints name the allowance as ``::phy_layout_allowance``
and the PHY budget as ``::phy_budget_ns``):

* Readings without the allowance, and from sign-off's reference at each
  corner: the fit finds the register that sign-off would take at slow and
  at fast and shifts its readings by that register's arrival against the
  flow's reference (late at slow, early at fast for an input's launch).
* Hold at fast at its floor first. The inputs' floor is 0; among the chains
  of one buffer or two that keep it, an input takes the one that leaves the
  most of the smaller of setup at slow and hold at fast. The outputs keep
  the most setup at slow with 0.01 ns of hold, as before, and came out with
  the same cells.
* After the ECO's routing and extraction, the inputs' chains are sized again
  on their own wires, twice, and new cells stay where they gain 1 ps; only
  the nets of changed cells are routed again.

On the extracted routes the fit's figures for the inputs equal sign-off's
slack check to the picosecond (-0.006928 ns of hold at phy0_dq_in[4] in
both in attempt 4). The outputs' figures in the fit stand up to 0.18 ns
below sign-off's (setup at phy1_dq_delay[43], 0.026 against 0.202 ns; hold
0.031 against 0.143 ns at channel 3's outputs): a common offset in setup
leaves the fit's choice among their cells as it is, and their hold as the
fit reads it is the lower, so their floor holds at sign-off with more to
spare.

Attempts
--------

Each ran the ECO and finish stages of the flow on a copy of runs/26's routed
top (5_2_route, unchanged), in a scratch clone, and was judged by sign-off's
slack check (``--only slack``). Attempts 5, 6 and 9 were stopped after the
ECO's own report, which reads the inputs as sign-off does.

.. list-table::
   :header-rows: 1

   * - attempt
     - fit
     - 200 MHz, PHY inputs: setup at slow / hold at fast (ns)
     - verdict
   * - 4 (c0c83f5)
     - sign-off's reading; centred on the smaller of setup and hold, no
       floor
     - -0.0068 (2 endpoints) / -0.0069 (4), all at channel 0
     - fails; hold under 0 would fail the 166 MHz grade too
   * - 5
     - 4, and for each channel a buffer of buf_16, buf_8, buf_4 or buf_2 on
       its clk_core, clk_half and clk_quarter pins, the best kept, the
       channel's ports fitted again after each
     - -0.021 / -0.046 in the fit's report; the reference moved to channel
       1's generator at slow
     - stopped: each fit from the last one's cells came out worse (channel
       1: +0.002 after the first fit, -0.015 after the fifth)
   * - 6
     - hold floor of 0.002 ns first, then centred; the clock-pin buffers of
       5, tried with sizes alone
     - channel 0 -0.043 without a buffer, -0.057 to -0.114 with one;
       channels 1 to 3 keep no buffer
     - stopped: every buffer moves channel 0's capture further than its
       window
   * - 7
     - floor 0 first, then centred; two refit passes
     - -0.0213 (6) / +0.0006
     - open at 200 MHz; 166 MHz: +0.493 / +0.0006, passes
   * - 8 (6dcbffb)
     - 7, with the refit's 1 ps gain
     - -0.0213 (6) / +0.0006; same as 7
     - committed
   * - 9
     - 8, with the reference's branch buffer reset_branch0_balance11439 at
       buf_4 and the taps of channels 1, 2 and 3 at buf_4, buf_8 and buf_8
       (the closest setting of the probe below, resized in the ECO before
       the fit)
     - -0.123 / +0.000 in the fit's report; the reference at slow moved
       to u_reset_ctrl
     - stopped

Attempt 4 ran the ECO with 4 threads and again with 8, with the same
result; attempt 5 ran with 4, and 6 to 8 with 8, as make runs it.

Channel 0
---------

Channel 0's inputs sit between two chains. Sign-off's timing of some of
them on attempt 4's routed top, each cell sized in place (scratch probe):

.. list-table::
   :header-rows: 1

   * - port
     - one buffer, best hold (setup / hold, ns)
     - two buffers, most setup (setup / hold, ns)
   * - phy0_dq_in[0]
     - buf_16: +0.072 / -0.0067
     - buf_1, buf_1: -0.017 / +0.023
   * - phy0_dq_in[2]
     - not measured
     - buf_1, buf_1: -0.0068 / +0.0193
   * - phy0_dq_in[4]
     - buf_16: +0.072 / -0.0069
     - buf_1, buf_1: -0.018 / +0.023
   * - phy0_dq_in[7]
     - buf_16: +0.048 / +0.0012
     - buf_1, buf_1: -0.041 / +0.031

A single delay cell gives -0.06 / +0.036 ns or less; no cell of the kit
falls between. At phy0_dq_in[4] and phy2_dq_in[1], both with one buf_16,
the data reach the channel's pin at 1.2836 ns at fast in both; channel 0's
clk_core pin is reached at 0.7986 ns (late, at fast), channel 2's at 0.7836,
channel 3's at 0.7686 and channel 1's at 0.8201, and the view's hold arcs
differ by 2.5 ps. The reference, u_clock_gen0.rst_core_n, is one of channel
0's own generator's registers, behind the same clock gate as channel 0's
pin, so only its branch's padding, which every channel's inputs share, moves
channel 0's capture against it.

A scratch probe on sign-off's sessions resized, together, the buffers of
the reference's branch (four settings, from +0.0015 to +0.0117 ns at fast)
and the clock taps of channels 1 to 3 (buf_16, buf_8, buf_4), and sized each
input's chain as it stood. The best of the fifteen settings for channel 0
left it at -0.0067 ns; every setting that moved the reference later left
channel 1 or channel 2 below 0 with its chain as it stood. Resizing a tap
from buf_16 to buf_8 moves its channel's capture 0.007 to 0.009 ns later at
slow and 0.001 to 0.002 ns earlier at fast, a gain on both sides for
channels 1 to 3, but none for channel 0, whose reference moves with it.

What limits it
--------------

The window of each input is a few hundredths of a nanosecond after the 5%
derates on about 2.9 ns of clock insertion at both ends. Channel 0's inputs
need their capture about 0.01 ns earlier at fast against the reference;
the data path moves in steps of 0.09 ns at slow between one buffer and two,
and the clock in steps of one buffer's delay. The earlier layouts of
2dc44cc met with a few picoseconds to spare (runs/25); these do not.

The channel's utilization
-------------------------

The channel's setup repair on the global routes added 503 buffers and sized
427 cells up (4,917 um2, 0.8% of the cells) on runs/26's layout, where
2dc44cc's had added 40; the rest of the layout is within 1,400 um2 of it.
The routed channel holds 813 fanout buffers where 2dc44cc's held 350: 243
on the scan-enable net (120 before) and 229 on the test-mode net (70). The
stage was run again alone from the same clock-tree database with the
repair's settings for its last steps, its share of failing endpoints and
its closing of near misses changed, five settings in all (tools/README.rst):
each gave the same 366,195 um2 and the same slacks. No change to the flow
followed, and the utilization stays at 53.46%.

Whole runs
----------

``make signoff SIGNOFF_CONFIGS="ferdinand_nfc ferdinand_nfc_166"
SIGNOFF_RECORD=--record`` on 6dcbffb rebuilt the top from its floorplan (the
flow's settings file changed): the stages up to detailed routing came out
byte for byte as in runs/26 (routed database md5 59e7096d), and the ECO as in
attempt 8 (top DEF md5 e543ce7d). The channel's layout, views and runs are
those of runs/26 (DEF md5 7f7d0579; SIGNOFF PASS at both grades) and were
not run again. In this call the 200 MHz top's power check counted each
channel with 7.98 mW, the newest channel run under build/signoff, which
was the 166 MHz one; its configuration now names the channel's run of its
grade, as the 166 MHz one did (8f0bb48), and the 200 MHz top was run again
alone with --record.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup slow / typ / fast (ns)
     - hold slow / typ / fast (ns)
     - shift setup / hold (ns)
     - power, IR drop
   * - ferdinand_nfc (200 MHz), 8f0bb48
     - SIGNOFF OPEN (29 passed; slack open)
     - -0.021 / +0.335 / +0.535
     - +0.110 / +0.037 / +0.0006
     - +1.857 / +0.014
     - 49.28 mW, 0.112%
   * - ferdinand_nfc_166
     - SIGNOFF PASS (30)
     - +0.493 / +1.359 / +1.559
     - +0.110 / +0.037 / +0.0006
     - +1.857 / +0.014
     - 42.98 mW, 0.094%

The PHY outputs keep +0.202 ns of setup at slow and +0.100 ns of output hold
at fast (the AXI4-Lite outputs; the PHY outputs' own is +0.14 ns), as in
runs/26. Own checks in the same call: flat timing fails at slow on the same
6 inputs of channel 0 (-0.021 ns, TNS -0.083 ns) and passes at fast (hold
+0.001 ns); the targets check passes every target but the channel's
utilization (53.46%), with skew 0.409 ns at most and insertion 1.398 / 3.308
ns at slow as before; four-state, spares, scan shift at both levels, the
PHY-port view (runs/phy_timing_view.rst), the views' comparison, the long
bench runs, the four fault runs and the lockstep runs pass. The channel's
hand-off folder was made; the top's was not, as its 200 MHz run is OPEN.
CI (``bash .ci/run`` on a fresh clone with an empty HOME) passed on 6dcbffb:
14 passed, 0 failed.

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 326 s
           fail setup/func/slow_1p08V_125C: -0.021341 ns (at least 0), phy0_dq_in[6] to u_channel0/phy_dq_in[6]; 6 of 4004 endpoints miss, by 0.08302 ns in all
   SIGNOFF OPEN ferdinand_nfc (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ferdinand_nfc_166: 30 passed; not applicable: frozen, rebuilt, faults, record
   FLAT TIMING FAIL (slow): setup slack -0.021 ns, 6 endpoints, tns -0.083 ns
   FLAT TIMING PASS (fast)
   TARGETS FAIL: 1 missed or unmeasurable: channel utilization (final, target 53% within 0.32 points, what one of 168 rows moves it) 53.46% against 52.68 to 53.32%
   HANDOFF DONE (nfc_channel): 21 files and MANIFEST.tsv in build/handoff/nfc_channel

.. image:: ../doc/images/ferdinand_nfc_runs27_final.png
   :alt: Routed top of runs/27 (DEF md5 e543ce7d), drawn by flow/picture.tcl

Reading back
------------

``git diff d311551`` was read for flow/port_fit.tcl, flow/eco.tcl,
flow/ferdinand_nfc.tcl, the two top constraint files and
signoff/ferdinand_nfc.toml. One repetition is left: ``pin_clock_arrival`` in
flow/port_fit.tcl parses report_arrival's early and late figures as
``clock_arrivals`` in flow/stage.tcl does for their mean. Sharing one
procedure would mean changing flow/stage.tcl, an input of every layout stage
at both levels, and so laying out and signing off both levels again for no
change in result; it was not done. The reference pick is computed before
each refit pass and again for each report, on the same clocks; that costs
seconds and was left.

Result
------

The fit now reads the PHY inputs as sign-off does and keeps hold at fast
first, so the 166 MHz grade holds with the new cells, and the 200 MHz miss
went from 0.075 ns at 34 inputs of all four channels to 0.021 ns at 6 of
channel 0's. The rest of that miss is in the layout's clock: channel 0's
capture against the reference, which the fit's cells cannot move in steps
small enough. The row in signoff/pending stays, with the attempts of both
records; the utilization's row stays too.
