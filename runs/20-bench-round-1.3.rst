20: Bench round and whole runs of release 1.3
==============================================

The RTL, constraints and flow stayed as in runs/18 (RTL frozen at 7a28870).
This round changed the testbench, two clarifications of the specification and
the documents, ran the kit's extra DRC rules on the top to their end, and then
ran the whole runs again with ``--record``.

Extra DRC rules of the top
--------------------------

``signoff run signoff/ferdinand_nfc_extra_rules.toml --only drc --out
build/signoff/extra_rules_top20`` ran on release 1.3's top (final DEF md5
933d4535) on an otherwise idle machine, from 09:51 to 10:56 UTC::

    PASS  drc          3 of 3 items passed, 3860 s
            note: black boxes, not checked inside: nfc_channel (passed in .../signoff/nfc_channel/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The deck ran in several KLayout jobs side by side. One of them (the maximum
rule set) wrote four M4.d markers, one in each channel
at the same place (925.34, 25.475 um in channel 0), which the check did not
count. They lie inside the channel's outline, on a Metal4 wire that the
sign-off's copy of the channel keeps for its spacing checks without the via
landing above it, so the piece there is 0.133 um2. In the channel's own GDS
the wire and its two via landings merge into one polygon of 0.1449 um2,
over the rule's 0.144 um2, and the channel's own extra-rules run passed
(runs/19). No top-level shape is there. So no marker calls for a change of
the flow, and the layouts stay those of runs/18.

Bench
-----

See doc/mutants.rst, Bench round of release 1.3, for the tests, the checks
and each survivor. Against the bench of commit 7976f9f:

* tb/ferdinand_nfc_tb.sv: the tests ``chip_hold`` (at the end of ``smoke``),
  ``restart`` and ``completions`` (at the end of ``handshake``), each also
  alone under its own name, since sign-off takes twelve runs at most; a check
  of the host data outputs after rst_host_n and one of the AXI4-Lite response
  outputs, in every run. ``workload`` is unchanged: it still prints
  bench_cycles 34056 and 332 MB/s.
* model/ is unchanged. design.json and designs/nfc_channel.json keep their
  twelve runs.
* The specification gained two clarifications of revision 02 (Data outputs
  between beats, Flush latency), with the design and ID unchanged.

The mutants check of each level, run alone on the RTL with an output folder
of its own (``--only lock,design,bench,coverage,mutants -j 7``):

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - lines / branches
   * - nfc_channel, before (runs/18)
     - 27 of 30, 90.0%
     - 17 of 20, 85.0%
     - 99.1 / 98.7%
   * - nfc_channel, now
     - 28 of 30, 93.3%
     - 18 of 20, 90.0%
     - 99.1 / 98.7%
   * - ferdinand_nfc, before (runs/18)
     - 25 of 30, 83.3%
     - 17 of 20, 85.0%
     - 99.3 / 99.0%
   * - ferdinand_nfc, now
     - 27 of 30, 90.0%
     - 18 of 20, 90.0%
     - 99.3 / 99.0%

The four-state run of ``smoke``, which now ends with ``chip_hold``, passed,
and so did ``counter_carry`` and the second random seed with the carry fault
failing as it must. signoff/pending is now empty.

Whole runs
----------

``make signoff SIGNOFF_RECORD=--record THREADS=8 ROUTE_THREADS=8
SIGNOFF_JOBS=8`` at commit 39e288f took 43.4 minutes. make rebuilt no
layout stage, since no stage's inputs changed, and the final DEFs are those
of runs/18 (md5 dd495a80 for the channel, 933d4535 for the top). runs/signoff.csv
came out unchanged, since every recorded figure is equal.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - mutants, all / control
     - coverage, lines / branches
   * - nfc_channel
     - SIGNOFF PASS, 29 passed
     - 28 of 30 (93.3%) / 18 of 20 (90%)
     - 99.099 / 98.723%
   * - ferdinand_nfc
     - SIGNOFF PASS, 30 passed
     - 27 of 30 (90%) / 18 of 20 (90%)
     - 99.310 / 98.999%

Every other figure equals runs/18: setup +0.558 ns (channel) and +0.337 ns
(top) at slow, power 7.936 mW and 43.9 mW, and the rest. The bench ran at
gate level from every start at both levels (gatesim passed). The own checks
passed::

    FLAT TIMING PASS (slow)
    FLAT TIMING PASS (fast)
    TARGETS PASS
    FOUR-STATE PASS: every control output known in 45191 samples over 97.2 us after reset
    SCAN SHIFT PASS: 4 chains
    SCAN SHIFT PASS: 20 chains
    PHY VIEW DONE (slow): 360 ports, 720 rows in build/phy_view/phy_slow.tsv; worst slack setup 0.342, hold 0.454, bound 2.430 ns
    PHY VIEW DONE (fast): 360 ports, 720 rows in build/phy_view/phy_fast.tsv; worst slack setup 1.246, hold 0.131, bound 2.768 ns
    counter_carry: pass in 152 s
    LOCKSTEP PASS against e0d38e6: 6 runs in 77 s
    HANDOFF DONE (nfc_channel): 15 files and MANIFEST.tsv in build/handoff/nfc_channel
    HANDOFF DONE (ferdinand_nfc): 18 files and MANIFEST.tsv in build/handoff/ferdinand_nfc

The spare checks, the views' comparison, the ECO base step and the failing
cases (the carry fault, the lockstep byte-strobe fault) passed or failed as
they must. The generated tables in runs/ changed only in their headers.
