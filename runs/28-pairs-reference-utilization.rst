28: the channel's utilization, inverter pairs at the PHY inputs, and sign-off's own reference
==============================================================================================

runs/27 left two targets open on the layouts with the write buffer's room
threshold of 20 words: channel 0's PHY inputs at the 200 MHz grade (-0.021 ns
at slow) and the channel's utilization (53.46%, band 52.68 to 53.32%). This
record gives the cause of the channel's extra area and its mend (af3acc0),
the port fit's new steps (954207a), the attempts on the rebuilt top, and the
whole runs on those layouts. Channel DEF md5 076fbe67 throughout; top DEF
md5 3366dde8 on 954207a's flow and 0518ef56 on 7217bf7's.

The channel's extra area
------------------------

The channel's global-route stage was run again alone on its clock-tree
database (unchanged, md5 ce250cc2) with a count of the repairs' fan-out buffers
after each step. Its electrical repair took them from 178 to 333; its setup
repair from 333 to 813, all of them in the repair's finishing step, after
its last numbered row had 19 new buffers. The 480 buffers (3,720 um2 of the
4,917 um2 that the stage added) lie on the scan-enable tree and on the
test-mode reset trees behind five OR gates. What misses at that stage are
the PHY inputs, bound by their budgets and the layout's 0.15 ns allowance,
and the buffers moved the worst slack by 1 ps:

.. list-table::
   :header-rows: 1

   * - setup repair on the global routes
     - fan-out buffers after it
     - cell area (um2)
     - setup at slow, flow's reading (ns)
   * - as in runs/27
     - 813
     - 366,195
     - -0.118 (15 endpoints)
   * - -skip_buffering
     - 333
     - 362,711
     - -0.119 (15)
   * - -few_cells
     - 333
     - 362,047
     - -0.119 (15)
   * - -sequence size
     - 333
     - 362,711
     - -0.119 (15)
   * - -skip_cell_moves, -skip_placing_again
     - 813
     - 366,195
     - -0.118 (15)

af3acc0 gives the channel's setup repair on the global routes
``-skip_buffering`` (a level setting, empty at the top). The channel rebuilt
from its floorplan: floorplan, placement and clock tree byte for byte as
before, 362,711 um2 of cells, final setup at slow -0.100 ns on the flow's
reading (-0.104 before). Sign-off's slack and electrical checks at 200 MHz
passed at once (setup +0.055, hold +0.0002 ns).

Inverter pairs at the PHY inputs
--------------------------------

Channel 0's inputs on runs/27's top sat between one buffer and two. A
scratch probe on that routed top, on sign-off's reading, put a pair of
inverters in place of each single-buffer chain and sized both from inv_1 to
inv_16: the 25 pairs fall between and beside the buffers' two steps. At
phy0_dq_in[7], where the best single buffer left +0.0485 / +0.0010 ns (setup
at slow / hold at fast), inv_16 into inv_1 gave +0.0172 / +0.0080 and inv_4
into inv_16 +0.0458 / +0.0032; at phy0_dq_in[3], inv_2 into inv_16 gave
+0.0025 / +0.0161 where buf_1 alone gave +0.0377 / +0.0027.

954207a adds the pair to the fit: each input's chain is weighed against a
pair at its first cell, and on the extracted routes a chain of buffers
against a pair and a pair against two buffers (flow/port_fit.tcl,
fit_two_cells).

The ECO with the pair in the first fit and in the refit, on runs/27's
routed top (its 5_2_route, in a scratch clone): sign-off's slack check
passed at 200 MHz, setup +0.0021 and hold +0.0018 ns, where runs/27 had
-0.021 ns. Without the pair in the refit, phy1_dq_in[7] had kept a chain of
buffers that came out at -0.0002 ns once routed.

Attempts on the rebuilt top
---------------------------

The top was rebuilt on af3acc0's channel. With the installed place-and-route
tool the top from its
floorplan to GDS took 6 to 10 minutes and the ECO with finish and GDS 2.5 to
4 minutes. Each attempt was judged by sign-off's slack and electrical checks
at both grades (``signoff run ... --only slack,electrical``).

.. list-table::
   :header-rows: 1

   * - attempt
     - fit
     - 200 MHz: setup at slow / hold at fast (ns)
     - what it showed
   * - 1
     - pairs in the refit
     - PHY inputs met; PHY outputs -0.043 (9 endpoints, phy0_dq_delay[4]);
       166 MHz passed
     - a hold buffer from the global routes' repair stood between two
       setup-repair inverters on each of those outputs, out of the fit's
       reach, which stopped at the first inverter
   * - 2
     - 1, and the outputs' chain past the setup repair's inverters
     - +0.0165 / -0.00013 (phy2_dq_in[5]); 166 MHz hold the same
     - the fit had read +0.003 ns there: it took u_reset_ctrl.nand_release
       as sign-off's reference at fast, and sign-off took release_1, 3 ps
       apart
   * - 3
     - 2, with the reference read by a session a corner on the functional
       constraints after each extraction (flow/signoff_reference.tcl)
     - fit's report -0.002 ns after the second refit pass (phy3_dq_in[3]);
       not run by sign-off
     - the references now matched sign-off's (u_clock_gen0.rst_half_n at
       slow, u_reset_ctrl.release_1 at fast); each pass resized ports that
       met and moved their neighbours' wires
   * - 4
     - 3, refitting only ports under 5 ps, up to three passes
     - +0.0088 / -0.000033 (phy2_dq_in[5])
     - that port's pair had read as meeting on the estimates; on its routes
       no pair met both sides, while two buffers left +0.011 to +0.020 ns of
       setup and +0.010 to +0.017 ns of hold
   * - 5 (954207a)
     - 4, the refit also weighing two buffers against a pair, either kind
       kept only where it gains 5 ps
     - +0.0045 / +0.0053; 166 MHz +0.228 / +0.0053
     - committed

Sign-off's reference differed from the fit's emulation because the
functional mode counts lockup latches among the clock's sinks at their
active edge, and clocks two of the six (scan_lockup_19_0 by clk_half,
scan_lockup_19_1 by clk_phase) by other clocks than the layout's constraints
do: sign-off's mean at fast runs over 25 sinks, 21 registers and 4 latches
(read in sign-off's own session with the helper's measure procedure).

Whole runs on 954207a's layouts
-------------------------------

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` on 954207a's
working tree with signoff/pending emptied (80 minutes; the layouts were
already built and were not rebuilt):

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
     - +0.055 / +0.267 / +0.399
     - +0.099 / +0.046 / +0.0055
     - +1.889 / +0.0002
     - 9.27 mW, 0.113%
   * - nfc_channel_166
     - SIGNOFF PASS (29)
     - +1.079 / +1.291 / +1.423
     - +0.099 / +0.046 / +0.0055
     - +1.889 / +0.0002
     - 7.98 mW, 0.094%
   * - ferdinand_nfc (200 MHz)
     - SIGNOFF PASS (30)
     - +0.0045 / +0.342 / +0.537
     - +0.119 / +0.043 / +0.0053
     - +1.550 / +0.016
     - 49.31 mW, 0.103%
   * - ferdinand_nfc_166
     - SIGNOFF PASS (30)
     - +0.228 / +1.290 / +1.561
     - +0.119 / +0.043 / +0.0053
     - +1.550 / +0.016
     - 43.04 mW, 0.090%

The PHY outputs keep +0.048 ns of setup at slow at 200 MHz (phy3_dq_out[6])
and +0.080 ns of output hold at fast (the AXI4-Lite outputs). Throughput
400.0 / 332.0 MB/s. Own checks in the same call: the targets check passes
every target, the channel's utilization at 53.12%; four-state, spares, scan
shift at both levels, the PHY-port view, the views' comparison (no arc
optimistic by more than 20 ps), the clock-pair tables, the long bench runs,
the fault runs (each failing as it must) and the lockstep runs pass; both
hand-off folders were made. Flat timing fails at slow on the PHY outputs and
passes at fast, so ``make signoff`` failed on that check alone.

.. code-block:: text

   SIGNOFF PASS nfc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ferdinand_nfc: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS nfc_channel_166: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ferdinand_nfc_166: 30 passed; not applicable: frozen, rebuilt, faults, record
   FLAT TIMING FAIL (slow): setup slack -0.186 ns, 206 endpoints, tns -13.846 ns
   FLAT TIMING PASS (fast)
   TARGETS PASS
   target channel utilization (final, target 53% within 0.32 points, what one of 168 rows moves it): 53.12% against 52.68 to 53.32% pass
   HANDOFF DONE (nfc_channel): 21 files and MANIFEST.tsv in build/handoff/nfc_channel
   HANDOFF DONE (ferdinand_nfc): 24 files and MANIFEST.tsv in build/handoff/ferdinand_nfc

The PHY outputs on flat timing
------------------------------

At phy3_dq_out[6] both timers see the same data arrival (3.775 ns at slow).
Sign-off's required time counts from u_clock_gen0.rst_half_n at its late
arrival, 2.903 ns, with no reconvergence credit; flat timing counted from
u_clock_gen0.rst_core_n on the derates' early side, 2.627 ns, with 0.044 ns
of credit, 0.233 ns earlier. On runs/27's layout the outputs had +0.202 ns
at sign-off and met both readings; on this one they kept +0.048 ns.

Where the outputs lost their margin: the top's first setup repair after the
tree met every end by sizing, then took out 4,461 buffers, the long nets'
repeaters among them, and put 1,244 back; after it 130 PHY output ports were
driven from 100 to 375 um away (mean distance from port to driver 89 um
against 5.6 um after placement), and 67 still were after the global routes.
On runs/27's layout that repair inserted 14 buffers and removed none. Run
again alone on the same placed database:

.. list-table::
   :header-rows: 1

   * - setup repairs after the tree
     - PHY output drivers 100 um or more from their ports
     - cell area after the tree (um2)
     - setup at slow, flow's reading (ns)
   * - as in 954207a
     - 130 (mean 89 um)
     - 199,390
     - +0.237
   * - -skip_buffer_removal
     - 0 (mean 5.6 um)
     - 248,263
     - +0.269
   * - -skip_buffering
     - 130
     - 197,942
     - +0.234
   * - -skip_cell_moves
     - 130
     - 199,455
     - +0.225

Attempt 6 (7217bf7) gives the top's setup repairs after the tree
``-skip_buffer_removal`` (a level setting, empty in the channel, whose
layout stayed the same, DEF md5 076fbe67). The top rebuilt from its
floorplan; its detailed routing took 56 minutes with 995 markers after the
first pass, and 10 minutes more for the antenna repair, with 0 markers
(under two minutes on 954207a's top). The ECO and finish run again on that
routed database gave the same DEF (md5 0518ef56). Sign-off's slack and
electrical checks: 200 MHz setup +0.054, hold +0.0065 ns, PHY outputs
+0.119 ns at slow; 166 MHz setup +0.406 ns.

On that layout the flat check read the PHY inputs 0.035 ns short where
sign-off read +0.054 ns: it had picked u_clock_gen2.rst_half_n at slow,
where sign-off picked u_reset_ctrl.release_2, 0.084 ns earlier. Its
reference counted the top's edge-triggered registers alone; sign-off's
counts the four lockup latches on clk_core too, as found above for the fit.
83708bb counts them in the flat check as well (scripts/flat_design.tcl).
Its references then are sign-off's at both corners (release_2 at slow,
u_reset_ctrl.restart at fast), and its PHY inputs read +0.049 ns at slow and
+0.007 ns of hold at fast, against sign-off's +0.054 and +0.0065 ns. Its PHY
outputs read -0.129 ns at slow: at phy1_dq_delay[47] sign-off counts from
release_2 at its late arrival, 2.865 ns, without credit, and flat timing
from the same pin's early side, 2.593 ns, with 0.025 ns of credit, 0.248 ns
earlier. That is the reading that runs/25 found; the row in signoff/pending
starts with 'tool:' again. No separate fault case was written for the new
latch code; the check failed on the real layouts before and after it.

Whole runs of the top on 7217bf7 and 83708bb
---------------------------------------------

``make signoff SIGNOFF_CONFIGS="ferdinand_nfc ferdinand_nfc_166"
SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` on 83708bb's working tree, with the
pending row rewritten for the flat check's new figures; the channel's runs
above stand for the same channel layout and were not repeated:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup slow / typ / fast (ns)
     - hold slow / typ / fast (ns)
     - shift setup / hold (ns)
     - power, IR drop
   * - ferdinand_nfc (200 MHz)
     - SIGNOFF PASS (30)
     - +0.054 / +0.356 / +0.537
     - +0.049 / +0.022 / +0.0065
     - +1.847 / +0.043
     - 49.38 mW, 0.099%
   * - ferdinand_nfc_166
     - SIGNOFF PASS (30)
     - +0.406 / +1.380 / +1.561
     - +0.049 / +0.022 / +0.0065
     - +1.847 / +0.043
     - 43.09 mW, 0.091%

The PHY outputs keep +0.119 ns of setup at slow at 200 MHz
(phy1_dq_delay[47]) and +0.103 ns of output hold at fast (the AXI4-Lite
outputs). Own checks in the same call: flat timing fails at slow on the PHY
outputs (-0.129 ns, 292 endpoints) and passes at fast (setup +0.497, hold
+0.007 ns); the targets check passes (skew 0.421 ns at most, insertion
1.393 / 3.246 ns at slow); the other own checks as in the first call.

.. code-block:: text

   SIGNOFF PASS ferdinand_nfc: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ferdinand_nfc_166: 30 passed; not applicable: frozen, rebuilt, faults, record
   reference clk_core mean 2.752 ns over 21 own registers and 4 latches, 2.811 ns over all 3469; pin u_reset_ctrl.release_2$_DFF_PP0_/CLK at 2.729 ns
   FLAT TIMING FAIL (slow): setup slack -0.129 ns, 292 endpoints, tns -19.101 ns
   FLAT TIMING PASS (fast)
   TARGETS PASS

.. image:: ../doc/images/ferdinand_nfc_runs28_final.png
   :alt: Routed top of runs/28 on 7217bf7's flow (DEF md5 0518ef56), drawn by flow/picture.tcl
