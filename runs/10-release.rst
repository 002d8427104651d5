Release 1.0
===========

The release run, from a clean checkout of commit b1a1f70 with an empty build
folder, on this machine with 15 cores::

    make signoff SIGNOFF_RELEASE=--release THREADS=8 ROUTE_THREADS=8 SIGNOFF_JOBS=8

It rebuilt both levels from committed files to GDS with their views, ran the
sign-off command's whole run under the release bars on each level, channel
first, and then the project's own checks, the PHY-port timing view, the
views' comparison and the hand-off folders. The release bars compare every
main figure with runs/signoff.csv, which the whole runs of runs/09 wrote.

Both final DEFs came out byte for byte as those of runs/09 (channel md5
cf06f8ce20b8f4dc91f5eab08ca6c4a1, top 5f5c7ab9f8bbb3a41b94858dce2aba01).

It ended with exit status 0 after 2,470 s: 7 minutes to build both levels,
13 minutes for the channel's run, 16 for the top's and 5 for the own checks,
the view and the hand-off. The sign-off verdicts::

    nfc_channel: PASS  slack        36 of 36 items passed, 123 s
    nfc_channel: PASS  clocks       19 of 19 items passed, 279 s
    nfc_channel: PASS  lvs          10 of 10 items passed, 377 s
    nfc_channel: PASS  drc          3 of 3 items passed, 539 s
    nfc_channel: PASS  bench        18 of 18 items passed, 550 s
    nfc_channel: PASS  mutants      2 of 2 items passed, 791 s
    nfc_channel: PASS  goals        1 of 1 items passed, 0 s
    nfc_channel: PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nfc_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    ferdinand_nfc: PASS  slack        42 of 42 items passed, 102 s
    ferdinand_nfc: PASS  clocks       13 of 13 items passed, 393 s
    ferdinand_nfc: PASS  drc          3 of 3 items passed, 686 s
    ferdinand_nfc: PASS  lvs          11 of 11 items passed, 827 s
    ferdinand_nfc: PASS  mutants      2 of 2 items passed, 936 s
    ferdinand_nfc: PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ferdinand_nfc: 30 passed; not applicable: lock, frozen, rebuilt, faults

The own checks::

    FLAT TIMING PASS (slow)
    FLAT TIMING PASS (fast)
    CLOCK PAIRS TABLES written to runs/clock_pairs.rst
    TARGETS PASS (3 items not measured, listed above)
    FOUR-STATE PASS: every control output known in 40620 samples over 87.4 us after reset
    SCAN SHIFT PASS: 4 chains
    SCAN SHIFT PASS: 20 chains
    PHY VIEW written to runs/phy_timing_view.rst: 360 ports, corners slow fast
    VIEW COMPARE written to runs/view_comparison.rst
    HANDOFF DONE (nfc_channel): 15 files and MANIFEST.tsv in build/handoff/nfc_channel
    HANDOFF DONE (ferdinand_nfc): 17 files and MANIFEST.tsv in build/handoff/ferdinand_nfc

Every timing, area and power figure equals that of runs/09, as the record
check found. The bench figures changed with the bench of e700eee: mutants
caught 93.3% / 90.0% (all / control) in the channel and 90.0% / 90.0% at the
top, lines and branches covered 99.0% / 98.7% in the channel and 99.2% /
99.0% at the top. The generated tables in runs/ are those of this run; they
differ from the ones of runs/09 only in their first lines.

Left out or unmet:

* The lock check had nothing to compare in the release checkout, which lies
  outside the project's own folder, and reports not applicable. CI runs it
  on every landing, and it passes at this commit.
* The three items that the targets script does not measure stay listed by
  it: the training loop's latency in cycles (held by the bench's assertion),
  skew at the SRAM clock pins (insertion counts them) and the lockup latches.
* During the own checks, make ran the channel's finish stage once more for
  the top's scan shift simulation. Its database, DEF, netlist and parasitics
  came out byte for byte as before and as signed off, and the hand-off found
  every file that sign-off had read unchanged. We did not find why make
  judged the stage out of date.

Commits after b1a1f70 change documents and the own scripts' structure only.
The table writer of the PHY-port timing view and the views' comparison was
made one file, and both tables regenerate byte for byte from this run's
measurements; flat timing gives the same references and slacks.
