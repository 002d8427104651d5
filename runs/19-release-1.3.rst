19: Release run of 1.3
======================

``make signoff SIGNOFF_RELEASE=--release THREADS=8 ROUTE_THREADS=8
SIGNOFF_JOBS=8`` in a clean clone of commit 7976f9f placed beside the
project's lock folder, so that the lock check runs. The flow rebuilt both
levels from the committed files, and their final DEFs are byte for byte
those of the whole runs (runs/18; md5 dd495a80 for the channel, 933d4535
for the top).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - lock
     - record
     - what failed
   * - nfc_channel
     - SIGNOFF PASS, 30 passed
     - passed (3 of 3)
     - passed (18 of 18)
     -
   * - ferdinand_nfc
     - SIGNOFF FAIL, 30 passed
     - passed (3 of 3)
     - passed (18 of 18)
     - mutants, 25 of 30 caught (26 needed), the item that signoff/pending
       lists; a release run allows nothing open

Lines from the two runs' logs::

    nfc_channel:   PASS  lock         3 of 3 items passed
    nfc_channel:   PASS  slack        36 of 36 items passed
    nfc_channel:   PASS  drc          3 of 3 items passed
    nfc_channel:   PASS  record       18 of 18 items passed
    SIGNOFF PASS nfc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    ferdinand_nfc: PASS  slack        42 of 42 items passed
    ferdinand_nfc: FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
    SIGNOFF FAIL ferdinand_nfc (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The figures equal runs/18 and the README's table: channel setup +0.558 ns
and hold +0.042 ns at worst, top setup +0.337 ns and hold +0.047 ns at worst,
power 7.936 mW and 43.898 mW. The own checks passed as in runs/18: flat
timing at both corners, targets, four-state simulation, the spare check at
both levels, scan shift of 4 and 20 chains, the PHY-port timing view (setup
+0.342 ns at slow, hold +0.131 ns at fast), the views' comparison (no arc
optimistic by more than 20 ps), counter_carry and its fault, the second
random seed, the ECO base taken from the history (262949c's RTL with ID
0x4E46_4301) and the lockstep comparison against revision 02 with its failing
case. The top's hand-off folder is not made, since its verdict is not a
pass.

The kit's extra DRC rules (signoff/LEVEL_extra_rules.toml, ``--only drc``
with an output folder of its own, on the layouts of runs/18, which this run
rebuilt byte for byte) passed on the channel: 3 of 3 items in 3,048 s. The
top's run was started at 08:01 UTC, with two jobs beside the release run; it
had not ended at 09:00 UTC, when this record was written, so the top's
extra rules remain unchecked.

Release 1.3 is therefore not signed off at the top. Its only failing check
is the mutant bar, which the locked testbench cannot reach on the new draw
(doc/mutants.rst, Release 1.3).
