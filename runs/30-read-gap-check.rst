30: the workload run's check of gaps in read data, and a whole run with it
==========================================================================

This record covers one bench check and the runs made with it. No RTL,
constraint or flow file changed, so both layouts are those of runs/29
(channel DEF md5 076fbe67, top 0518ef56), whose picture runs/28 gives
(doc/images/ferdinand_nfc_runs28_final.png).

The check
---------

The interface specification (Read data phase) lets the engine stop asking
for read bytes only when the read path runs out of room, and says that with
a draining host this never happens; with data at hand a DDR read moves one
byte every two cycles. The workload run's host takes every read word at
once, so the run now fails when any read on any channel has a gap between
two of its bytes. The read meters of the bench already counted such gaps;
only the check is new, and the run's stimulus is unchanged.

A fault that passed every test before: an NV-DDR read that ends its data
phase at the first rising CLK edge after every byte pair, room or not
(tests/cases/mutants/nvddr_read_end_any_pair.patch, one condition of the
timing engine's read decision). Each read then goes on in new phases, each
with its own preamble, and returns the right data, so the bus checks and
the data comparison passed it. The workload run on the two RTL copies, in
the simulator at the bench's default period (6.024 ns):

.. list-table::
   :header-rows: 1

   * - RTL
     - channels 0 and 2 (NV-DDR)
     - channels 1 and 3 (Toggle DDR)
     - FIGURE workload_mb_s
     - verdict
   * - as committed
     - 16,388 bytes in 16,388 clk_half cycles, 0 gaps
     - the same
     - 319.5
     - BENCH PASS
   * - with the fault
     - 16,388 bytes in 32,764 clk_half cycles, 4,094 gaps
     - 16,388 bytes in 16,388 clk_half cycles, 0 gaps
     - 162.9
     - BENCH FAIL: "channel 0: 4094 gaps in read data with a draining host"
       and the same for channel 2

``make test-read-gaps`` runs workload on a copy of the RTL with that fault
and passes only when the run fails with that line (10 s). It runs in CI
and in ``make signoff``.

Runs
----

Sign-off's lock, design, bench, coverage and mutant checks at both levels
on 5e2ab4e (``--only lock,design,bench,coverage,mutants``): all passed.
Top: 27 of 30 mutants caught, 18 of 20 in control logic, lines 99.1%,
branches 98.4%. Channel: 93.3% and 90.0% of mutants, lines 99.3%,
branches 98.9%. These are the counts of runs/29; no mutant of the draws
changed its verdict.

``make signoff SIGNOFF_JOBS=8`` on 5e2ab4e, after the layouts were rebuilt
into an empty build folder (channel DEF md5 076fbe67, top 0518ef56, as in
runs/29), without --record:

* nfc_channel, ferdinand_nfc, nfc_channel_166, ferdinand_nfc_166: SIGNOFF
  PASS, with sign-off's record check passed, so every recorded figure is
  as in runs/signoff.csv. Excerpts of the verdict lines::

     SIGNOFF PASS nfc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
     SIGNOFF PASS ferdinand_nfc: 31 passed; not applicable: frozen, rebuilt, faults
     SIGNOFF PASS nfc_channel_166: 30 passed; not applicable: frozen, rebuilt, levels, faults
     SIGNOFF PASS ferdinand_nfc_166: 31 passed; not applicable: frozen, rebuilt, faults

* Figures at 200 MHz: channel setup +0.055 ns, hold +0.0002 ns, 9.27 mW;
  top setup +0.054 ns, hold +0.0065 ns, 49.38 mW; throughput 400 MB/s
  (workload 385). At 166 MHz: setup +1.079 and +0.406 ns.
* Own checks: all passed but flat timing at 200 MHz, which fails at slow
  as in runs/29; the four fault cases of the bench and the lockstep
  comparison's fault case failed as they must, and both hand-off folders
  were made::

     FLAT TIMING FAIL (slow): setup slack -0.129 ns, 292 endpoints, tns -19.101 ns

  So ``make signoff`` still fails on that check alone (signoff/pending,
  'tool:' row). The generated tables (runs/clock_pairs.rst,
  runs/phy_timing_view.rst, runs/view_comparison.rst) changed only in
  their headers' dates and commit.

CI (``bash .ci/run`` on a fresh clone with an empty HOME) on 5e2ab4e: 14
passed, 0 failed, in 15 minutes.

Not run: the fault on a netlist; the fault case runs on RTL only.
