Runs
====

One row for each run that decided something. WNS, TNS and hold are in ns at the
slow corner; "ideal" means before the clock tree. Area is the standard-cell
area in um2. Each record gives the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - `01 <01-num-ce-trials.rst>`_
     - 452355a
     - nfc_channel
     - synthesis, NUM_CE = 2 to 8
     -
     -
     -
     -
     -
     - 287,660 (NUM_CE = 8)
   * - `02 <02-first-placement.rst>`_ before
     - 1bd749d
     - nfc_channel
     - placement
     - -0.013
     - -0.013
     - ideal
     - not routed
     - not routed
     - 358,384
   * - `02 <02-first-placement.rst>`_ before
     - 1bd749d
     - ferdinand_nfc
     - placement
     - -0.022
     - -0.064
     - ideal
     - not routed
     - not routed
     - 200,346
   * - `02 <02-first-placement.rst>`_ after
     - 21761fc
     - nfc_channel
     - placement
     - +0.506
     - 0
     - ideal
     - not routed
     - not routed
     -
   * - `02 <02-first-placement.rst>`_ after
     - 21761fc
     - ferdinand_nfc
     - placement
     - +0.533
     - 0
     - ideal
     - not routed
     - not routed
     -
   * - `03 <03-first-gds.rst>`_
     - 8e22ec2
     - nfc_channel
     - GDS, whole sign-off
     - +0.830
     - 0
     - +0.063
     - 0
     - 0
     - 373,081
   * - `03 <03-first-gds.rst>`_
     - 6a9b60b
     - ferdinand_nfc
     - GDS, whole sign-off
     - -0.867
     - -11.41
     - -0.051 (shift)
     - 5,978 over the adjusted capacity
     - none found, run unfinished
     - 214,116
   * - `04 <04-own-checks.rst>`_
     - 5af2e96
     - both, flat
     - own checks on the routed levels
     - -0.908
     - -22.5
     - -0.103 (fast)
     -
     -
     -
   * - `05 <05-bench-mutants-coverage.rst>`_
     - 9bae533
     - both
     - bench, mutants, coverage, gate level
     -
     -
     -
     -
     -
     -
   * - `06 <06-channel-signoff.rst>`_
     - 0e95849
     - nfc_channel
     - whole sign-off run: SIGNOFF PASS
     - +0.830
     - 0
     - +0.063
     - 0
     - 0
     - 373,081
   * - `07 <07-top-closure.rst>`_ r1
     - 2154781
     - ferdinand_nfc
     - GDS, sign-off's timing checks
     - -1.798
     - -19.34
     - +0.004
     - not recorded
     - 424 antenna nets
     - 220,197
   * - `07 <07-top-closure.rst>`_ r2
     - fbf7778 (in progress)
     - ferdinand_nfc
     - global route stopped (GRT-0232)
     -
     -
     -
     - up to 385% in the south strip
     -
     -
   * - `07 <07-top-closure.rst>`_ r3
     - fbf7778 (in progress)
     - ferdinand_nfc
     - GDS, sign-off's timing checks
     - +0.523
     - 0
     - -0.028 (shift)
     - none over the real capacity
     - 0
     - 234,598
   * - `07 <07-top-closure.rst>`_ r4
     - fbf7778 (in progress)
     - ferdinand_nfc
     - GDS, sign-off's timing checks
     - +0.450
     - 0
     - -0.281 (output, fast); -0.203 (shift), 100 endpoints
     - routed; overflow not read
     - 0
     - 236,883
   * - `07 <07-top-closure.rst>`_ r5
     - fbf7778 (in progress)
     - ferdinand_nfc
     - clock balancing on the global routes stopped (pattern matched the pads)
     -
     -
     -
     -
     -
     -
   * - `07 <07-top-closure.rst>`_ r6
     - fbf7778 (in progress)
     - ferdinand_nfc
     - GDS, sign-off's timing checks
     - +0.359
     - 0
     - +0.013
     - none over the real capacity
     - 0
     -
   * - `07 <07-top-closure.rst>`_ r7
     - fbf7778
     - ferdinand_nfc
     - GDS, sign-off's timing checks
     - +0.359
     - 0
     - +0.006 (shift)
     - none over the real capacity
     - 0
     -
   * - `07 <07-top-closure.rst>`_ r8
     - 1a0a1ed (reverted in 0f5510d)
     - ferdinand_nfc
     - GDS, sign-off's timing checks
     - -0.014
     - -0.014
     - -0.056 (output, fast)
     - none over the real capacity
     - 3 TopMetal1 spacing markers
     - 237,594
   * - `08 <08-whole-runs-and-freeze.rst>`_
     - 81595c0
     - nfc_channel
     - whole sign-off run: SIGNOFF PASS
     - +0.830
     - 0
     - +0.063
     - 0
     - 0
     - 373,081
   * - `08 <08-whole-runs-and-freeze.rst>`_
     - 3cbd02f
     - ferdinand_nfc
     - whole sign-off run: SIGNOFF PASS
     - +0.359
     - 0
     - +0.006 (shift)
     - none over the real capacity
     - 0
     - 239,147
   * - `08 <08-whole-runs-and-freeze.rst>`_
     - 0f5510d
     - both, flat
     - own checks on r7
     - +0.357
     - 0
     - -0.021 (fast)
     -
     -
     -
   * - `09 <09-outlines-and-closure.rst>`_
     - 4415a8d
     - both, flat
     - own checks on r7, budgets from the top's own registers
     - +0.357
     - 0
     - +0.038 (fast)
     -
     -
     -
   * - `09 <09-outlines-and-closure.rst>`_
     - 06bf484
     - nfc_channel
     - 172 rows; whole sign-off run: SIGNOFF PASS
     - +0.803
     - 0
     - +0.077 (fast)
     - 0
     - 0
     - 376,717
   * - `09 <09-outlines-and-closure.rst>`_ r9
     - ec9b70a
     - ferdinand_nfc
     - derived outline; GDS, sign-off's quick checks
     - +0.168
     - 0
     - +0.014 (fast)
     - 2,501 over the held-back capacity, none over the real
     - 0
     - 232,699
   * - `09 <09-outlines-and-closure.rst>`_ r10
     - 9f2cb48
     - ferdinand_nfc
     - ECO clock balance and hold; whole sign-off run: SIGNOFF PASS
     - +0.168
     - 0
     - +0.064 (fast)
     - 2,501 over the held-back capacity, none over the real
     - 0
     - 233,207
   * - `09 <09-outlines-and-closure.rst>`_
     - 9f2cb48
     - both, flat
     - own checks on r10
     - +0.166
     - 0
     - +0.064 (fast)
     -
     -
     -
   * - `09 <09-outlines-and-closure.rst>`_ failed
     - 45bf42b
     - both
     - release run with --record: SIGNOFF ERROR at both levels, a release compares with the record and may not write it
     -
     -
     -
     -
     -
     -
   * - `10 <10-release.rst>`_
     - b1a1f70
     - both
     - release run from a clean checkout: SIGNOFF PASS at both levels, every own check passes
     - +0.803 (channel), +0.168 (top)
     - 0
     - +0.077 (channel), +0.064 (top), fast
     - 0 (channel); 2,501 over the top's held-back capacity, none over the real
     - 0
     - 376,717 (channel), 233,207 (top)
   * - `11 <11-spares-and-extraction.rst>`_ first
     - 0087235
     - ferdinand_nfc
     - spares and sign-off's extraction: output hold at the AXI4-Lite pins misses, -0.203 (fast)
     - +0.369
     - 0
     - -0.203 (fast)
     -
     - 0
     -
   * - `11 <11-spares-and-extraction.rst>`_
     - d4188c2
     - both
     - the ECO on sign-off's extraction and a shorter forwarded-clock line; --only runs pass
     - +0.815 (channel), +0.369 (top)
     - 0
     - +0.068 (channel), +0.101 (top), fast
     -
     -
     - 371,620 (channel), 239,753 (top)
   * - `12 <12-whole-runs-1.1.rst>`_
     - d11b64e
     - both
     - whole runs with --record: SIGNOFF PASS at both levels; flat timing fails on the spare flops, passes once they are left out by name
     - +0.815 (channel), +0.369 (top); flat +0.140
     - 0
     - +0.068 (channel), +0.101 (top), fast
     -
     - 0
     - 371,620 (channel), 239,753 (top)
   * - `13 <13-release-1.1.rst>`_
     - 262949c
     - both
     - release 1.1 from a clean checkout: SIGNOFF PASS at both levels, record check passed, every own check passes, the finish stage run once a level
     - +0.815 (channel), +0.369 (top); flat +0.140
     - 0
     - +0.068 (channel), +0.101 (top), fast
     -
     - 0
     - 371,620 (channel), 239,753 (top)
   * - `14 <14-revision-02-eco.rst>`_
     - 5297271
     - both, revision 02
     - metal-only ECO with 2 (channel) and 7 (top) spares, whole runs with --record: SIGNOFF PASS at both levels with [frozen]; scan shift failed on a missing chain report, then passed
     - +0.815 (channel), +0.369 (top)
     - 0
     - +0.068 (channel), +0.102 (top), fast
     -
     - 0
     - 371,620 (channel), 239,753 (top)
   * - `15 <15-release-1.2.rst>`_ failed
     - e7f43d8
     - both, revision 02
     - release 1.2 from a clean checkout: SIGNOFF PASS at both levels with [frozen] and the record; the own checks' spare check saw no used spares listed, since make had expanded the recipe before the patches existed
     - +0.815 (channel), +0.369 (top)
     - 0
     - +0.068 (channel), +0.102 (top), fast
     -
     - 0
     - 371,620 (channel), 239,753 (top)
   * - `15 <15-release-1.2.rst>`_
     - e080c62
     - both, revision 02
     - release 1.2 from a clean checkout: SIGNOFF PASS at both levels with [frozen], equivalence and the record; every own check passes; base and ECO DEFs equal runs/12 and runs/14
     - +0.815 (channel), +0.369 (top)
     - 0
     - +0.068 (channel), +0.102 (top), fast
     -
     - 0
     - 371,620 (channel), 239,753 (top)
   * - `16 <16-power-baseline.rst>`_
     - e58d16f
     - both, release 1.2's layouts
     - sign-off's power check alone: channel 21.645 mW (70% registers, 26% clock tree), top with its channels 103.05 mW
     -
     -
     -
     -
     -
     - 371,620 (channel), 239,753 (top)
   * - `17 <17-power-layouts.rst>`_
     - 7a28870 to 9bbd52d
     - both, release 1.3
     - clock-gated RTL laid out: mutant prover blocked by a multi-clock array (fixed), SRAM clock pins padded, gates placed among their registers, gated trees built first at the top, outline from the gated growth, router run again on markers, PHY outputs' hold
     - +0.577 (channel), +0.308 (top), flow figures
     - 0
     - +0.091 (channel), +0.101 (top), fast
     - 0
     - 0
     - 361,318 (channel)
   * - `18 <18-whole-runs-1.3.rst>`_
     - d7640e5
     - both, release 1.3
     - whole runs with --record: channel SIGNOFF PASS, top SIGNOFF OPEN (mutants 25 of 30, pending); every own check passes; power 7.94 mW (channel), 43.90 mW (top with channels)
     - +0.558 (channel), +0.337 (top); flat +0.334
     - 0
     - +0.091 (channel), +0.101 (top), fast; shift +0.042, +0.047
     -
     - 0
     - 361,318 (channel), 236,890 (top)
   * - `19 <19-release-1.3.rst>`_
     - 7976f9f
     - both, release 1.3
     - release run from a clean checkout beside the lock: layouts byte for byte those of runs/18, lock and record checks passed at both levels, every own check passes; channel SIGNOFF PASS, top SIGNOFF FAIL on its mutant bar (25 of 30) alone
     - +0.558 (channel), +0.337 (top); flat +0.334
     - 0
     - +0.091 (channel), +0.101 (top), fast; shift +0.042, +0.047
     -
     - 0
     - 361,318 (channel), 236,890 (top)
   * - `20 <20-bench-round-1.3.rst>`_
     - 39e288f
     - both, release 1.3
     - bench round (three tests, two output checks, two clarifications of the specification): mutants channel 28/30 and 18/20, top 27/30 and 18/20; the top's extra DRC rules passed (3,860 s); whole runs with --record: SIGNOFF PASS at both levels on runs/18's layouts, every own check passes
     - +0.558 (channel), +0.337 (top); flat +0.334
     - 0
     - +0.091 (channel), +0.101 (top), fast; shift +0.042, +0.047
     -
     - 0
     - 361,318 (channel), 236,890 (top)
   * - `21 <21-release-1.3-bench.rst>`_
     - 44d0daf
     - both, release 1.3
     - release run from a clean checkout beside the lock, on the bench of runs/20: layouts byte for byte those of runs/18, lock and record checks passed at both levels, every own check passes, both hand-off folders made; SIGNOFF PASS at both levels
     - +0.558 (channel), +0.337 (top); flat +0.334
     - 0
     - +0.091 (channel), +0.101 (top), fast; shift +0.042, +0.047
     -
     - 0
     - 361,318 (channel), 236,890 (top)
   * - `22 <22-strict-antenna.rst>`_
     - 98f2e12
     - both, release 1.3
     - withdrawn after release 1.3, since it judged again what sign-off's antenna check judges: strict antenna check on the release run's GDS (diodes counted only on their own net), 0 markers at both levels (channel 490 s, top 1,000 s); its test failed a wire without a diode
     -
     -
     -
     -
     - 0
     -
   * - `23 <23-baseline-200mhz.rst>`_
     - 44d0daf (layouts), 133387d (record)
     - both, release 1.3's layouts at 200 MHz
     - flat timing by class at 200 MHz: the PHY inputs and outputs, the restart paths and one reset recovery fail; hold met everywhere
     - -0.682 (flat)
     - -156.9
     - +0.095 (flat, fast)
     -
     -
     - 361,318 (channel), 236,890 (top)
   * - `24 <24-closure-200mhz.rst>`_
     - see record
     - both, 200 MHz
     - ten layout attempts: hold repair held to the bound at the PHY ports, H-tree hops, taps and centre leaf, port buffers, the PHY left out of the top's repair, markers ripped up, lockup bound in layout; the committed flow's layouts: SIGNOFF PASS at both levels at 166 MHz, at 200 MHz channel PASS and top OPEN with only the PHY inputs and outputs short
     - -0.157 (top, PHY inputs, 200 MHz); PHY outputs -0.026
     -
     - +0.011 (channel), +0.044 (top), fast
     - 2,811 to 12,300 tracks (top)
     -
     -
   * - `25 <25-phy-window-200mhz.rst>`_
     - 7a8d453
     - ferdinand_nfc, 200 MHz
     - ten more layout attempts: PHY port buffers fitted in the ECO, the H-tree's centre leaf from the root, the shift mode's reference moved in the ECO; whole runs: SIGNOFF PASS at both grades; flat timing finds the PHY outputs short on the derates' pessimistic side of their reference pin ('tool:' row)
     - +0.009 (sign-off); -0.205 (flat, PHY outputs)
     - 0 (sign-off); -30.5 (flat)
     - +0.005 (fast)
     -
     - 0
     - 264,877 (top)
   * - `26 <26-host-room-relayout.rst>`_
     - c0cf748
     - both, layouts rebuilt with the write buffer's room threshold of 20
     - host_room bench runs choose the threshold; channel and top laid out again; three ECO attempts at the top's PHY inputs; a second electrical repair in the ECO; whole runs: channel PASS at both grades, top PASS at 166 MHz and OPEN at 200 MHz (PHY inputs)
     - -0.075 (top, PHY inputs, 200 MHz)
     - -1.374
     - +0.019 (top), +0.008 (channel), fast
     -
     - 0
     - 366,195 (channel), 261,239 (top)
   * - `27 <27-port-fit-signoff-reading.rst>`_
     - 6dcbffb, 8f0bb48
     - ferdinand_nfc, ECO on runs/26's routed top
     - the port fit on sign-off's reading (allowance off, sign-off's reference at each corner), hold first, inputs centred and sized again on the extracted routes; nine attempts in all with runs/26's; whole runs of the top: PASS at 166 MHz, OPEN at 200 MHz (channel 0's PHY inputs)
     - -0.021 (top, PHY inputs, 200 MHz)
     - -0.083
     - +0.0006 (top), fast
     -
     - 0
     - 261,738 (top)
   * - `28 <28-pairs-reference-utilization.rst>`_
     - af3acc0, 954207a, 7217bf7, 83708bb
     - both, the channel's global-route repair without buffering, the top's port fit with inverter pairs and sign-off's reference, the top's repairs after the tree without buffer removal
     - the channel's fan-out buffers found in its setup repair's buffering; inverter pairs between the buffer steps at the PHY inputs; the fit's and the flat check's reference counting the lockup latches as sign-off does; six attempts at the top; whole runs: SIGNOFF PASS at both levels and both grades; flat timing finds the PHY outputs short on the derates' early side of their reference pin ('tool:' row)
     - +0.054 (sign-off); -0.129 (flat, PHY outputs)
     - 0 (sign-off); -19.101 (flat)
     - +0.0065 (top), +0.0002 (channel, shift), fast
     -
     - 0
     - 362,711 (channel), 266,637 (top)
   * - `29 <29-rebuild-reference-reading.rst>`_
     - bd346bb
     - both, rebuilt from the repository on a new machine
     - layouts the same bytes as runs/28's; whole runs with sign-off 1.6d: SIGNOFF PASS at both levels and both grades, figures as in runs/28; the PHY outputs' reference reading tried again, the same ('tool:' row); flat timing at 166 MHz passes
     - +0.054 (sign-off); -0.129 (flat, PHY outputs, 200 MHz); +0.406 (flat, 166 MHz)
     - 0 (sign-off); -19.101 (flat, 200 MHz)
     - +0.0065 (top), +0.0002 (channel, shift), fast
     -
     - 0
     - 362,711 (channel), 266,637 (top)
   * - `30 <30-read-gap-check.rst>`_
     - 5e2ab4e
     - both, layouts of runs/29 rebuilt the same
     - bench: the workload run fails on a gap in read data, seen failing on an NV-DDR read that ends its phase after every byte pair; sign-off's function checks at both levels with the same counts; whole runs: SIGNOFF PASS at both levels and both grades, figures as in runs/29; flat timing at 200 MHz still fails
     - +0.054 (sign-off); -0.129 (flat, PHY outputs, 200 MHz)
     - 0 (sign-off); -19.101 (flat, 200 MHz)
     - +0.0065 (top), +0.0002 (channel, shift), fast
     -
     - 0
     - 362,711 (channel), 266,637 (top)
