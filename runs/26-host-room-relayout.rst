26: host_wr_room's threshold, the layouts rebuilt, and the 200 MHz top
=====================================================================

The write buffer's room threshold went from 16 to 20 words (b91def9), so
the channel was synthesized and laid out again, and the top with it. This
record gives the bench runs that chose the threshold, the layouts that the
flow made from the new RTL, three ECO attempts at the top's PHY inputs at
200 MHz, the ECO's second electrical repair (c0cf748's flow) and the whole
runs. Every layout ran on this machine with 8 threads.

The threshold
-------------

The host_room run (tb/README.rst) sends 16 words for a channel after every
clk_host edge on which it saw the channel's host_wr_room bit high, and fails
on any such beat that host_wr_ready holds off. Runs in the simulator, seed 1,
on copies of the RTL with the threshold changed:

.. list-table::
   :header-rows: 1

   * - ROOM
     - stalled allowed beats
     - case 1 (16 operations)
     - case 2 (programs of channels 1 to 3 while channel 0 waits)
   * - 16 (before)
     - yes, from 4.25 us on
     - no progress: 637 words never sent, 16 operations never seen
     - 6, 9 and 6 completions still missing after 100,000 clk_core cycles
   * - 18
     - yes
     - no progress
     - stuck
   * - 19
     - none
     - all complete
     - done in 5,392 clk_core cycles
   * - 20 (committed)
     - none
     - all complete
     - done in 5,392 clk_core cycles

19 is the exact bound: the flag counts the level after the edge two cycles
before the host samples it, so the top's input buffer (one word after that
edge when it takes beats in both following cycles, two when it takes one)
and the host's beats on the next two edges add up to three words beyond the
16. ROOM 20 keeps one word to spare. With it the sign-off's bench runs give
the same figures as before (throughput 400.0 MB/s, workload 385.0 MB/s,
34,056 cycles), and the mutant and coverage checks pass at both levels with
the same figures (channel 93.3 / 90.0%, top 90.0 / 90.0%; coverage channel
99.26 / 98.91%, top 99.12 / 98.43%), from ``signoff run ... --only
lock,design,bench,coverage,mutants`` on 6c15a83's tree.

The lockstep runs against revision 02 before the clock gates pass with the
same threshold given to the reference (tests/lockstep/reference_room.sed):
six runs, 132 s; the byte-lane fault still fails.

The layouts
-----------

The old layouts were first rebuilt on this machine from 2dc44cc in a clone
of their own: the channel's DEF (md5 91672df1) and the top's (cf98276b) came
out byte for byte as recorded in runs/25, and sign-off's slack check read
+0.0086 ns of setup and +0.0055 ns of hold at 200 MHz on them, as before.

From the new RTL 2dc44cc's flow gave the channel DEF md5 7f7d0579 and the
top DEF md5 34c5dcb1. The channel closed at 200 MHz (sign-off's slack check:
setup +0.053, hold +0.006 ns). Its clk_core tree came out 0.1 ns shorter:

.. list-table::
   :header-rows: 1

   * - channel's clk_core registers, mean arrival behind the pin (ns)
     - slow
     - fast
   * - 91672df1 (ROOM 16)
     - 1.383
     - 0.591
   * - 7f7d0579 (ROOM 20)
     - 1.279
     - 0.542

so its view's setup arc at phy_dq_in[2] went from -0.890 to -0.751 ns at
slow, and its hold arc from 1.109 to 0.955 ns: the channel's PHY input
window moved 0.14 ns earlier at slow. The top's global route ended with an
overflow of 16,800 tracks (6,009 on cf98276b), and its detailed routing
took about 45 minutes of wall time on 8 threads, where cf98276b's took 3.5
on 3; it ended clean.

On the new top, sign-off's slack check (``--only slack``) at 200 MHz failed
only at the PHY inputs: -0.0745 ns at slow (phy1_dq_in[2] to u_channel1, 34
of 4,004 endpoints, all PHY inputs), hold +0.014 ns; the PHY outputs met
with +0.202 ns. Against cf98276b on the same input (+0.054 ns there), the
loss is 0.025 ns on the reference register (u_clock_gen0.rst_core_n at
3.049 ns late, where u_reset_ctrl.release_2 stood at 3.024), 0.023 ns on the
capture side (channel pin plus the view's arc) and 0.080 ns on the two port
buffers (buf_1 into buf_16, 0.341 ns, where buf_1 into buf_8 took 0.261 ns),
which the ECO's port fit chose to keep 0.02 ns of hold at fast.

Attempts at the PHY inputs
--------------------------

Each attempt reran only the ECO and finish stages on a copy of the routed
top (build folders under /var/cache, flow changes in a scratch worktree, not
committed) and was judged by sign-off's slack check. Per-channel figures come
from a scratch script that reads sign-off's own session and reports the worst
PHY input and output of each channel; it is not part of the project.

.. list-table::
   :header-rows: 1

   * - attempt
     - change to the ECO
     - PHY inputs, setup at slow / hold at fast (ns), channels 0 to 3
     - verdict of the slack check
   * - 1
     - none (the committed flow)
     - -0.041 / +0.019, -0.075 / +0.023, -0.072 / +0.035, -0.064 / +0.022
     - setup -0.0745
   * - 2
     - the port fit's hold floor for inputs 0.005 ns instead of 0.02
     - -0.041 / +0.018, +0.002 / +0.005, -0.051 / +0.005, +0.020 / +0.011
     - setup -0.0514
   * - 3
     - 2, and channels 0 and 2 clocked later by a buf_8 on each of their
       clk_core, clk_half and clk_quarter pins after the balance (+0.10 ns
       at slow, +0.045 ns at fast on clk_core)
     - +0.036 / -0.016, +0.017 / -0.016, +0.066 / -0.022, +0.038 / -0.003
     - hold -0.0222 at fast (29 endpoints) and -0.0005 at typical

In attempt 2 the ports still short are those at the smallest data path
(buf_1 into buf_1) with hold to spare: channel 0's ports miss setup by up to
0.041 ns with 0.018 to 0.031 ns of hold at fast, channel 2's by up to 0.051
ns with 0.035 to 0.040 ns. Clocking those channels later (attempt 3) met
setup everywhere, but the fit's hold reading then stood about 0.02 ns above
sign-off's on every channel, channel 1 included, whose clocks were not
touched: the budgets' reference is the top register nearest the mean clock
arrival, picked anew by each timer among 21 registers that lie within
0.074 ns of each other at fast, and the fit's timer and sign-off's picked
apart once the channels' pins moved. None of the three closes the inputs
with margin, so the committed flow stays as it was and the 200 MHz grade of
the top stands in signoff/pending.

What limits it is the same window as in runs/25: about 2.9 ns of clock
insertion derated 5% on both sides of each PHY input path with no
reconvergence credit, two port buffers whose delay at slow is the floor of
the data path, and a hold floor at fast that costs about 2.5 times its
amount in setup at slow. The new channel's tree moved the window, and the
top's fit could trade only along that line.

The ECO's second electrical repair
----------------------------------

The first whole run of 34c5dcb1 failed sign-off's electrical check at both
grades as well: u_cpl_queue's SRAM output B_DOUT[7] drove 72.2 fF (69.6 fF of
wire to its one register) against its limit of 64 fF at slow. The ECO had
reported one capacitance violation left after its routing and gone on. The
ECO now repairs again on its own routes and stops the flow on anything left
(c0cf748): 7 cells and 13 nets, then no slew or capacitance violation at
sign-off's extraction. The top's DEF is now md5 29622309; the channel's is
unchanged. Sign-off's slack and electrical checks on it: 200 MHz, electrical
passes and slack fails only at the PHY inputs as before (-0.0748 ns); 166
MHz, both pass (setup +0.493 ns, hold +0.014 ns).

Whole runs
----------

``make signoff SIGNOFF_RECORD=--record`` on c0cf748's tree (the channel's run
of nfc_channel from the first call on the same channel layout, the other
three from the second; runs/signoff.csv rewritten by both):

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup slow / typ / fast (ns)
     - hold slow / typ / fast (ns)
     - shift setup / hold (ns)
     - power, IR drop
   * - nfc_channel (200 MHz)
     - SIGNOFF PASS (29)
     - +0.053 / +0.266 / +0.398
     - +0.107 / +0.051 / +0.008
     - +1.882 / +0.006
     - 9.28 mW, 0.112%
   * - nfc_channel_166
     - SIGNOFF PASS (29)
     - +1.077 / +1.290 / +1.412
     - as at 200 MHz
     - as at 200 MHz
     - 7.98 mW, 0.093%
   * - ferdinand_nfc (200 MHz)
     - SIGNOFF OPEN (29 passed; slack open)
     - -0.075 / +0.291 / +0.499
     - +0.139 / +0.065 / +0.019
     - +1.857 / +0.014
     - 49.23 mW, 0.112%
   * - ferdinand_nfc_166
     - SIGNOFF PASS (30)
     - +0.493 / +1.315 / +1.523
     - +0.139 / +0.065 / +0.019
     - +1.857 / +0.014
     - 42.94 mW, 0.094%

The bench's figures stand: 400.0 MB/s (workload 385.0) at 200 MHz and
332.0 (319.5) at 166 MHz. Own checks in the same call: flat timing fails at
slow on the same 34 PHY inputs (-0.075 ns) and passes at fast (hold
+0.019 ns); the PHY outputs meet flat, so the 'tool:' row of runs/25 on
their reference pin has nothing left under it and is gone. The targets
check passes every target but the channel's utilization, 53.46% against
52.68 to 53.32% (53.18% on 2dc44cc's layout): skew 0.409 ns at most
(clk_half, slow) against 0.6, insertion 1.398 / 3.308 ns at slow against
2.7 / 5.1, and the training loop 5 cycles against 5, now counted as the
specification counts it. Four-state, spares (0 used), scan shift at both
levels, the PHY-port view, the views' comparison, the long bench runs with
host_room, the three fault runs, the ECO base step's history test and the
lockstep runs pass. The channel's hand-off folder was made; the top's was
not, as its 200 MHz run is OPEN.

Excerpts of the runs' logs (build/signoff_NAME.log and the make call's own
output; the slack line is cut after the endpoint count):

.. code-block:: text

   SIGNOFF PASS nfc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nfc_channel_166: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  slack        41 of 42 items passed, 109 s
           fail setup/func/slow_1p08V_125C: -0.074754 ns (at least 0), phy1_dq_in[2] to u_channel1/phy_dq_in[2]; 34 of 4004 endpoints miss, by 1.37 ns in all
   SIGNOFF OPEN ferdinand_nfc (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ferdinand_nfc_166: 30 passed; not applicable: frozen, rebuilt, faults, record
   FLAT TIMING FAIL (slow): setup slack -0.075 ns, 34 endpoints, tns -1.374 ns
   FLAT TIMING PASS (fast)
   TARGETS FAIL: 1 missed or unmeasurable: channel utilization (final, target 53% within 0.32 points, what one of 168 rows moves it) 53.46% against 52.68 to 53.32%
   HANDOFF DONE (nfc_channel): 21 files and MANIFEST.tsv in build/handoff/nfc_channel
   HANDOFF FAIL (ferdinand_nfc): sign-off verdict OPEN in build/signoff/ferdinand_nfc/report.json

The ECO's two helpers were then folded into procedures (electrical counts
and the repair call), and the top's ECO stage was run again: its database
came out the same, so the finish stage did not run and the top's DEF stays
md5 29622309.

.. image:: ../doc/images/ferdinand_nfc_runs26_final.png
   :alt: Routed top of runs/26 (DEF md5 29622309), drawn by flow/picture.tcl

Result
------

The write buffer's threshold of 20 words lets a host send 16 words on every
look at host_wr_room without a stall, and both levels sign off at 166 MHz on
the rebuilt layouts. Against 2dc44cc's layouts two targets are lost: the
top's PHY inputs at 200 MHz (-0.075 ns) and the channel's utilization
(0.14 points over its band). Both stand in signoff/pending. A metal-only
ECO on 2dc44cc's layouts, which met both, would keep them, but the ECO's
patch search finds no gate of the base that gives the new threshold
(``scripts/eco_patch.py``: "no AND of existing nets gives the change"), and
the comparison would have to be built from spare cells by hand; that was
not done.
