29: both levels rebuilt from the repository, and sign-off's reading of the PHY outputs again
============================================================================================

This record covers a rebuild of both levels from committed files on a
freshly installed machine, whole runs of sign-off version 1.6d on the
rebuilt layouts, the PHY outputs' 'tool:' row tried again on that version,
and flat timing at the 166 MHz grade.

The rebuild
-----------

``make gds-channel views-channel gds-top views-top grade-designs`` into an
empty build folder took 31 minutes (the channel about 5, the top's detailed
routing with its antenna repair about 17). Both layouts came out byte for
byte as in runs/28: channel DEF md5 076fbe67, top DEF md5 0518ef56.

bd346bb rewrote the comment above the top's ``cts_setup_options`` (it
quoted the flat check's figure of an earlier layout). The comment is part
of the level's settings file, so the top was rebuilt from its floorplan
(28 minutes) and gave the same DEF, 0518ef56, whose picture runs/28 gives
(doc/images/ferdinand_nfc_runs28_final.png).

Whole runs
----------

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` on bd346bb (42
minutes). Every figure that --record writes came out as in runs/28, so
runs/signoff.csv is unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup at slow (ns)
     - hold at fast (ns)
     - power (mW)
   * - nfc_channel (200 MHz)
     - SIGNOFF PASS (29)
     - +0.055
     - +0.0002 (shift)
     - 9.27
   * - ferdinand_nfc (200 MHz)
     - SIGNOFF PASS (30)
     - +0.054
     - +0.0065
     - 49.38
   * - nfc_channel_166
     - SIGNOFF PASS (29)
     - +1.079
     - +0.0002 (shift)
     - 7.98
   * - ferdinand_nfc_166
     - SIGNOFF PASS (30)
     - +0.406
     - +0.0065
     - 43.09

.. code-block:: text

   SIGNOFF PASS nfc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ferdinand_nfc: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS nfc_channel_166: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ferdinand_nfc_166: 30 passed; not applicable: frozen, rebuilt, faults, record
   FLAT TIMING FAIL (slow): setup slack -0.129 ns, 292 endpoints, tns -19.101 ns
   FLAT TIMING PASS (fast)
   TARGETS PASS

The own checks in the same call gave what runs/28 gave: flat timing at
the 200 MHz grade fails at slow on the PHY outputs alone, and the targets,
four-state, spares, scan shift, PHY-port view, views' comparison, long
bench, fault and lockstep runs pass; both hand-off folders were made. The
generated tables (runs/clock_pairs.rst, runs/phy_timing_view.rst,
runs/view_comparison.rst) changed only in their headers' dates and commit.

The PHY outputs' reading, tried again
-------------------------------------

Sign-off 1.6d times the top with the channels as their Liberty views. At
phy1_dq_delay[47], report_checks in OpenROAD on that run's layout,
parasitics and functional constraints gives the same path as sign-off's
slack check. For setup at slow the required time counts from the reference
pin's late arrival, with no reconvergence credit:

.. code-block:: text

      0.0840    7.8640 ^ clkbuf_leaf_3__00661_/Y (sg13g2_inv_4)
      0.0008    7.8648 ^ u_reset_ctrl.release_2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
     -0.1810    7.6838   clock uncertainty
      0.0000    7.6838   clock reconvergence pessimism
     -3.9000    3.7838   output external delay
                3.7838   data required time
                3.6651   data arrival time
                0.1186   slack (MET)

For output hold at slow the same pin counts at its early arrival (2.5919 ns
against 2.8648 ns late). A register that the pin clocks is timed the other
way round, early for setup and late for hold, and that is how flat timing
takes the output budgets' reference: 2.593 ns early with 0.025 ns of
credit, which leaves the PHY outputs 0.129 ns short at slow (292
endpoints). The row in signoff/pending keeps its 'tool:' reason, now with
this version named.

Flat timing at the 166 MHz grade
--------------------------------

``make flat-timing-166`` (09f1e73, which also adds it to ``make signoff``)
runs the same check on the 166 MHz runs' extraction:

.. list-table::
   :header-rows: 1

   * - grade
     - setup at slow
     - hold at slow
     - setup at fast
     - hold at fast
   * - 200 MHz
     - -0.129 (PHY outputs, 292 endpoints)
     - +0.049
     - +0.497
     - +0.007
   * - 166 MHz
     - +0.406
     - +0.049
     - +1.521
     - +0.007

.. code-block:: text

   FLAT TIMING PASS (slow)
   FLAT TIMING PASS (fast)

A second ``make signoff SIGNOFF_JOBS=6`` on 3668d26, without --record,
ran sign-off's record check as well, which compared every figure with
runs/signoff.csv and passed (30 checks passed at the channel, 31 at the
top, at both grades), and ran flat-timing-166 within the call, which passed.
Flat timing at the 200 MHz grade failed at slow as above, so the call
failed on that check alone.

Not run here: the release run (signoff/pending is not empty) and the kit's
extra DRC rules.
