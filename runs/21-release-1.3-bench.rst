21: Release run of 1.3 on the new bench
=========================================

``make signoff SIGNOFF_RELEASE=--release THREADS=8 ROUTE_THREADS=8
SIGNOFF_JOBS=8`` in a clean clone of commit 44d0daf placed beside the
project's lock folder, so that the lock check runs, with an empty build
folder on a new machine. It ran from 12:40 to 13:38 UTC (3,477 s; the test
command ran beside it for its first 25 minutes) and ended with status 0.
The flow rebuilt both levels from the committed files, and their final DEFs
are byte for byte those of runs/18 and runs/20 (md5 dd495a80 for the
channel, 933d4535 for the top).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - lock
     - record
     - mutants, all modules and control logic
   * - nfc_channel
     - SIGNOFF PASS, 30 passed
     - passed (2 of 2)
     - passed (18 of 18)
     - passed; survivors 1, 13, 102, 107
   * - ferdinand_nfc
     - SIGNOFF PASS, 31 passed
     - passed (2 of 2)
     - passed (18 of 18)
     - passed; survivors 9, 16, 26, 91, 97

The survivors are those of runs/20, each with its test attempt and reason in
doc/mutants.rst (Bench round of release 1.3). Lines from the run's log::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=7.9362 period_ns=6.024 setup_slack_ns=0.55784 hold_slack_ns=0.041774 ...
    SIGNOFF PASS nfc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=43.898 period_ns=6.024 setup_slack_ns=0.3366 hold_slack_ns=0.04747 ...
    SIGNOFF PASS ferdinand_nfc: 31 passed; not applicable: frozen, rebuilt, faults

The lock check read both locked limits files unchanged (0 of 2 missing or
changed). Both drc checks note that the kit's extra rules are not run in a
release of over 10,000 cells; they ran on these layouts in runs/19 (channel)
and runs/20 (top) and passed.

The figures equal the README's table and runs/18: channel setup +0.558 ns
and hold +0.042 ns at worst, top setup +0.337 ns and hold +0.047 ns at worst,
power 7.936 mW and 43.898 mW, 12,741 and 3,987 synthesized cells. The own
checks passed::

    FLAT TIMING PASS (slow)
    FLAT TIMING PASS (fast)
    TARGETS PASS
    FOUR-STATE PASS: every control output known in 45191 samples over 97.2 us after reset
    SPARES PASS: 7 islands, 98 spare cells, 1219.3 um2, 0 used; 3549 registers within 500 um (furthest 456 um)
    SPARES PASS: 9 islands, 126 spare cells, 1567.6 um2, 0 used; 1554 registers within 500 um (furthest 342 um)
    SCAN SHIFT PASS: 4 chains
    SCAN SHIFT PASS: 20 chains
    PHY VIEW DONE (slow): 360 ports, 720 rows in build/phy_view/phy_slow.tsv; worst slack setup 0.342, hold 0.454, bound 2.430 ns
    PHY VIEW DONE (fast): 360 ports, 720 rows in build/phy_view/phy_fast.tsv; worst slack setup 1.246, hold 0.131, bound 2.768 ns
    VIEW COMPARE PASS: no arc optimistic by more than 20 ps
    counter_carry: pass in 235 s
    random,+seed=2: pass in 9 s
    ops_carry_bit6: failed, as it must
    LOCKSTEP PASS against e0d38e6: 6 runs in 137 s
    byte_lane_strobe: failed, as it must
    HANDOFF DONE (nfc_channel): 15 files and MANIFEST.tsv in build/handoff/nfc_channel
    HANDOFF DONE (ferdinand_nfc): 18 files and MANIFEST.tsv in build/handoff/ferdinand_nfc

The ECO base step took 262949c's sources from the history (ID 0x4E46_4301).
The generated tables in runs/ changed only in their headers (date and
commit), and are committed with this record.

Release 1.3 is signed off at both levels at commit 44d0daf.
