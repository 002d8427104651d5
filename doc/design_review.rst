===============================
ferdinand-nfc: design review
===============================

Before design work the plan was reviewed against the requirements,
independently of its writing. The review worked concrete cases through it
(normal traffic, resets and mode changes, and the budgets recomputed) and
found twelve faults, each with a failing case. A second review found five
more cases, the review of revision 02's change request eight, and the review
of the power change seven, and the review of the 200 MHz grade eleven. The
plan and the specification carry every fix except where a row says
otherwise.

Each row names the testbench run (``+test=NAME``, listed in tb/README.rst) or
the physical run that covers it.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - clk_half is made inside the block and only clk_core and clk_host are
       pins. An AXI4-Lite master dividing clk_core by itself can be a whole
       clk_core cycle out of phase. It then launches 6.024 ns after the
       inner clk_half edge, which leaves 0.62 ns inside the block instead of
       6.6 ns, or a one-cycle VALID is never sampled. Sign-off would not see
       it, because the SDC puts both ends on one generated clock.
     - high
     - A fourth gate in the top's generator drives the forwarded clock
       clk_half_out beside the axil_* pins, and the master runs on it.
     - axil, with the master clocked from clk_half_out (every write lands
       exactly once). Its timing against clk_half_out is case 3 of the second
       review.
   * - 2
     - The throughput figure could be read as wall-clock time (313 MB/s for
       data phases offset by 1 us) or as a sum of phase times that hides
       stalls between bytes.
     - medium
     - throughput_mb_s is the sum of the channels' data-phase rates, counted
       in clk_half cycles from each phase's first byte to its last.
       workload_mb_s is recorded beside it.
     - workload (prints both figures, goal 332 on the first)
   * - 3
     - One host write stream feeds four channels. Channel 0 waits tens of
       microseconds in tPROG while the host's next beat for it waits with
       valid high, so channels 1 to 3 drain their buffers in 12.3 us and stall
       in their data phases (about 37 MB/s instead of 83).
     - medium
     - host_wr_room shows which channels can take 16 more words, and the host
       presents beats only for those.
     - busy (channel 0 held in tPROG while channels 1 to 3 stream, no data
       phase stalls); host_room (a host that sends 16 words on every look at
       host_wr_room, never stalled, outside the sign-off's twelve runs)
   * - 4
     - With one central clock generator, a clk_core to clk_half crossing inside
       a channel has about 4.8 ns of unshared tree on each side. Flat timing
       then adds about 0.24 ns of hold pessimism against 0.135 ns in the
       channel's own run, and a crossing closed in the channel misses hold by
       about 0.08 ns at both corners.
     - medium
     - A clock generator north of each channel's clock pins, and hold
       uncertainty among the channel's three NAND-side port clocks.
     - flat timing at both corners and the per-channel clock-pair tables
       on the signed-off layouts (runs/09, runs/clock_pairs.rst; every pair
       met)
   * - 5
     - The SRAM inputs need about 0.9 ns of hold at the slow corner and
       0.35 ns at fast. A register next to the pin gives about 0.33 ns, so
       every input misses hold by up to about 0.55 ns.
     - low
     - Bit masks tied high in the wrapper, and room for a delay cell on every
       input in the rows under each pin edge.
     - hold at the SRAM pins in both levels' whole sign-off runs at every
       corner (runs/09; the channel's worst hold, +0.077 ns at fast, is a
       read pointer into a burst SRAM's address)
   * - 6
     - rst_nand_n asserts while the host streams into a write buffer. A
       synchronized reset keeps host_wr_ready high for two or three clk_host
       edges and drops those beats, and the far side's copy of a Gray pointer
       can catch a half-cleared value (Gray 100 clearing through 001000000
       decodes as 127). An asynchronous reset drops ready within a cycle, and
       host_rd loses valid before its handshake.
     - high
     - The far side gets a flush request through a synchronizer, finishes any
       beat it presents, holds ready low and clears its pointers
       synchronously. Only the side in reset clears asynchronously.
     - nand_reset and host_reset (each reset alone in mid-traffic with a beat
       waiting, and an access in the first cycle after it ends)
   * - 7
     - Channel 1 has sent 600 of a program's 1,024 words when rst_host_n
       flushes the 100 words in its buffer. The engine waits for word 601 with
       CE# low forever, and the next program's first 424 words would complete
       the old page.
     - medium
     - A host reset alone aborts every operation that the NAND side holds,
       ends a program's data phase without its confirm command and empties
       the operation queues.
     - host_reset (during a program's and a read's data phase, then a new
       operation that must complete exactly)
   * - 8
     - Stitching by location can step from a synchronizer's first stage to a
       register on another tree through a lockup latch. The first stage then
       drives the latch as well as the second stage, which the crossing check
       rejects.
     - medium
     - Each synchronizer is stitched as one unit, and lockup latches follow
       only last stages or ordinary registers.
     - sign-off's crossing check after stitching at both levels and the
       scan shift simulation of every chain of both routed netlists
       (runs/09)
   * - 9
     - At 1,500 um wide, the gap between the two 703 um SRAMs is 94 um, or
       196 tracks on each vertical layer (about 235 usable after the usual
       global-route adjustment) for 220 to 255 north pins.
     - high
     - The channel is about 1,650 um wide and 550 um tall, leaving a 240 um gap
       with 500 tracks on each vertical layer. The top grows to about 6.9 mm.
     - the channel's global route at its final 172-row outline, with no
       overflow and the tightest spot at 89% (runs/09)
   * - 10
     - Metal5 is horizontal in the kit. Metal5 straps running north to south
       lie parallel to the SRAMs' vertical Metal4 supply bars and miss most of
       them, and TopMetal1 pins running east to west lie parallel to the top's
       TopMetal2 straps.
     - high
     - Metal5 straps run east to west across the SRAMs, TopMetal1 straps and
       pins north to south, TopMetal2 east to west.
     - sign-off's grid, macros and IR checks in both levels' whole runs
       (runs/09)
   * - 11
     - A phase counter on the balanced clk_core branch is clocked up to 5.1 ns
       late while the gates it enables are clocked near the root. Its enable
       arrives at about 6.01 ns against 5.93 ns required, and a miss corrupts
       both divided clocks.
     - medium
     - Each counter is clocked from the clk_core net ahead of its gates,
       placed beside them and left out of balancing, with the reason in the
       constraints.
     - the assertion in the top's RTL that all five counters agree from the
       restart on, active in every testbench run, and the gates' enable
       checks at every corner in the top's whole sign-off run (runs/09)
   * - 12
     - 16,000 cells at 15 um2 plus the SRAMs come to 0.43 mm2, which needs
       0.82 mm2 at 53%, not the 0.90 mm2 outline.
     - low
     - About 18 um2 per cell, and the outline sized at 53% from the first
       synthesis with the SRAMs counted.
     - first synthesis cell counts for NUM_CE from 2 to 8 in runs/, the
       outline sized from the growth measured on the routed channel, and the
       utilization checks at 53% within one row, placed (make
       check-floorplan-channel) and routed (53.20%, runs/09)

Reset and clocking review
=========================

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - rst_nand_n clears the phase counters, so clk_half_out stops while the
       NAND side is in reset and restarts at an arbitrary point on release.
       The AXI4-Lite master outside then sees a missing or a short clk_half
       period.
     - high
     - Fixed. The counters run through reset and restart at its release, the
       divided gates are held off for four clk_core cycles after the restart,
       and the clocks keep running while rst_nand_n is low.
     - the clk_half_out period check in every testbench run, across the
       rst_nand_n pulses of nand_reset
   * - 2
     - A side resets and its Gray pointer drops to zero. With the pointer and
       the flush flag crossing through synchronizers of equal length, the far
       side can see the zeroed pointer a cycle before the flush request and
       take it as words written or freed.
     - high
     - Fixed. Pointer synchronizers are two stages longer than the flush
       flag's, a flush blocks the crossing at once, and the flush and pointer
       paths are bounded by set_max_delay.
     - nand_reset and host_reset, and the set_max_delay bounds on the flush
       and pointer paths in the constraints
   * - 3
     - clk_half_out leaves the top's generator on its own branch, while the
       axil_* registers sit at the end of the balanced clk_half tree. Nothing
       ties the two arrivals, and a difference of a few nanoseconds takes the
       outputs' setup margin and the inputs' hold margin against the 5.4 ns
       budgets.
     - medium
     - Fixed in the specification and the layout. The specification puts
       clk_half_out's pin 0.3 ns after the axil_* registers' mean arrival and
       counts the master's insertion into its budget. The top's tree pads the
       forwarded branch to that arrival, and the constraints time axil_*
       against clk_half_out at its pin as well as against clk_half at the
       registers. Closed with the top's whole sign-off run, which passes
       in both modes at every corner (runs/09).
     - the top's whole sign-off run (runs/09, SIGNOFF PASS; axil_* port paths
       met at every corner) and flat timing (the worst hold at fast,
       +0.064 ns, is axil_rresp[0] against clk_half_out)
   * - 4
     - After a NAND reset the host goes on sending the remaining words of
       programs that the reset dropped. They land in the flushed write buffer
       and become the first words of the next program.
     - high
     - Fixed. host_nand_reset tells the host, write data is discarded until
       host_nand_reset_ack, and the host resends from an operation boundary.
     - nand_reset
   * - 5
     - The read buffer held data only, so host_rd_last had to come from a word
       count. A read that ends in an R/B# timeout puts no words in the buffer,
       and the count then frames the next read's words wrongly.
     - medium
     - Fixed. A 256 x 1 last-flag array beside each read SRAM, written and
       read at the same addresses.
     - timeout (two reads where the first times out, the second framed
       exactly by host_rd_last)

Revision 02 review
==================

The change request of revision 02 (write protect from reset, ID 0x4E46_4302)
was reviewed against the requirements and the plan before the change was
made. The review worked each reset alone and in mid-traffic, the first access
after each reset, shift mode and test_mode, the port register's timing and
the ECO's reach through the plan, and found eight faults.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Only CTRL's reset value is changed. The phy_wp_n port register still
       resets to 1, so phy_wp_n is high for the whole rst_nand_n pulse and
       about 42 ns after its release, and the devices are writable.
     - high
     - Fixed. The specification gives phy_wp_n's reset value (0, from the
       fall of rst_nand_n), and the patch changes both registers.
     - write_protect (phy_wp_n watched every clk_core cycle through each
       reset), on the revised RTL and at gate level in revision 02's
       sign-off
   * - R2
     - Shift mode with rst_nand_n low drives phy_wp_n from chain data, and
       leaving test_mode without a reset keeps a CTRL of 0 shifted in.
     - high
     - Specification rule: test_mode falls only while rst_nand_n is low, and
       the chip holds WP# low by its own means while test_mode is high. No
       logic change, since the change request allows none beyond its two
       items.
     - none; the bench does not leave test_mode with rst_nand_n high
   * - R3
     - A revision-01 driver enables a timing set after a reset and never
       clears CTRL. Its PROGRAM then runs protected, the device does nothing,
       and the completion says OK.
     - high
     - Specification: after every rst_nand_n software clears CTRL and reads
       it back before enabling a timing set, and status bit 7 in completion
       bits 23:16 shows a protected device.
     - write_protect (ID and CTRL as the first accesses after each reset);
       every revision-02 run that programs clears CTRL first. No run programs
       a protected device.
   * - R4
     - A rst_nand_n during a PROGRAM or ERASE busy wait now drops WP# while
       the device is busy.
     - medium
     - Stated in the specification with its consequence (the page or block
       must be erased before reuse). The change request's rule wins over
       keeping WP# still.
     - write_protect (rst_nand_n in mid-traffic)
   * - R5
     - A CTRL write during a running operation, or shortly before its first
       command, has no stated outcome.
     - medium
     - A row in "Where requests meet": undefined at the device, and software
       must not do it; the order after a reset in R3 keeps a gap.
     - none
   * - R6
     - The latency from a CTRL write to phy_wp_n is not specified.
     - medium
     - Specified: one clk_core cycle after the clk_half edge on which the
       channel takes the write, three clk_core edges after the edge on which
       BVALID rises; a read of CTRL after BVALID returns the new value, by
       which time phy_wp_n has changed.
     - none: write_protect watches phy_wp_n every cycle but does not assert
       the edge on which a CTRL write takes effect
   * - R7
     - The ECO's reach cannot be checked without a spare-cell plan; the kit
       has no set-only scan flop, so a reset value flips by a spare set flop
       or by storing the complement.
     - medium
     - The plan's Spare cells and Revision 02 ECO sections: CTRL bit 0 and
       the port register keep their reset flops and store the complement,
       with two spare inverters of the engine's island 115 um from CTRL.
     - the ECO stage (runs/14), the spare check and revision 02's sign-off
       (equivalence against the revised RTL)
   * - R8
     - The ID has no defined fields and the specification no revision
       history, so software cannot tell what a changed ID means.
     - low
     - ID fields (bits 31:8 "NFC", bits 7:0 revision) and a Revision history
       section in the specification.
     - axil and write_protect read ID

Power review
============

The power change of release 1.3 (register-bank clock gates, plan, Power) was
reviewed against the requirements, the change and the plan before the RTL
was changed. The review worked the gating checks at both corners, gates in
series on the divided clocks, shift and capture, each reset in mid-traffic,
the training loop, the clock generators and the spares through the plan,
and found seven faults. The plan was fixed before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - One gate for a whole timing-parameter word, its multiplexers gone: a
       write to TSET_0.A with WSTRB 0001 also loads tWP, tWH and tADL with
       zero, and every command cycle on CE 0 shrinks from 8 to 2 clk_core
       cycles. RAND_SEED, TRAIN_PATTERN and SCRATCH have the same fault.
     - high
     - Fixed. A gated word loads the merge of the write data into its own
       value under the byte strobes, so an unstrobed lane reloads itself;
       only the recirculation on cycles without a write goes. SCRATCH has
       one gate per byte lane.
     - lockstep comparison against revision 02 (about 11,000 partial-strobe
       writes a channel run, every word), and its failing case
       byte_lane_strobe
   * - P2
     - Training also loads the DQ_DELAY taps, so taps gated on a register
       write alone would keep their old value through a sweep.
     - medium
     - The delay-tap registers and phy_dq_delay stay free: the first loads
       from clk_core state on a clk_half write, the second is a PHY port
       register.
     - bench +test=train; lockstep (TRAIN completes 79 to 103 times a channel
       run, with register writes to the taps during training)
   * - P3
     - Some load conditions include a stream input (host_cpl_ready,
       host_rd_ready, host_wr_valid), which an enable built from registers
       alone would see a cycle late, so a host would take a completion twice.
     - medium
     - Enables may include the port term, which is then timed as a
       clock-gating check against the gate's own clock pin with the port's
       input budget; no enable mixes clk_host with the NAND side.
     - sign-off's clock-gating checks at slow and fast in the whole runs;
       lockstep (stalls on every stream)
   * - P4
     - A spare flop clocked from the nearest leaf can hang behind a bank's
       gate and take no edge in normal traffic.
     - medium
     - Plan, Spare cells: a spare flop takes an ungated leaf unless it joins
       that bank; the spare check names the gate ahead of each used spare
       flop.
     - make check-spares (reports the clock of every used spare flop)
   * - P5
     - The plan still said that rtl/, tb/ and model/ hold revision 01, so a
       build from RTL would reset CTRL bit 0 to 0 and read ID 0x4E46_4301.
     - high
     - Fixed first: revision 02 is in rtl/, tb/ and model/, which equal the
       locked bench, and the metal-only ECO stage takes its base from a
       release commit in the history.
     - the lock check; bench +test=write_protect among the sign-off's runs
   * - P6
     - The area recovery was overstated: banks that a gate cannot replace
       keep their multiplexers (the read buffer's last flags, written one at
       a time, and per-bit window updates in training).
     - low
     - The README gives the measured areas before and after, synthesized and
       routed, and the outline follows the routed area.
     - runs/17
   * - P7
     - The plan's register counts and class figures did not add up (about
       3,500 registers in a channel, not 3,100; 1.29 mW unassigned).
     - low
     - Plan, Power: the counts and figures are taken from runs/16 for both
       levels, and the estimate is compared with the measured result.
     - runs/16, runs/17

200 MHz grade review
====================

The plan's section on the 200 MHz grade was reviewed against the
requirements and the grade's request. The review worked the PHY window at
both corners, the crossings at the new ratios, a counter at its largest
value, a reset of each side alone and scan shift on the changed trees, and
found these faults. It found the crossings, the counters' widths, the reset
sequence and the training loop sound at 5.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The PHY window does not close with the plan's three fixes. The
       slow-corner setup slacks of a channel's worst input and output add
       up to 0.850 ns less the port register's clock-to-output and both
       port paths, whatever the reference's balance, so balancing only
       moves slack between inputs and outputs. With the mandatory port
       buffers at both levels (0.32 ns out, 0.28 ns in) and release 1.3's
       0.433 ns clock-to-output the sum is -0.187 ns.
     - high
     - Plan, The 200 MHz grade: the window is worked as the sum and its
       split. The layout attempts cut the channel's output buffer (buf_8
       in place of buf_1), the delay cells and the derated insertion, and
       measure each channel's four slacks. The sum stays negative, so the
       PHY classes stay open with their best figures.
     - runs/24, flat timing by class and by port in each attempt
   * - G2
     - The input window was computed with credit for the shared root and
       drop of the tree, which input paths do not get. Without it the
       window is about 0.01 ns wide, and two port buffers already exceed
       its upper edge.
     - high
     - Plan, PHY window: the derates are taken without credit (0.347 ns
       slow, 0.15 ns fast), the arithmetic is redone, and the window's
       width is stated as measured.
     - runs/23, runs/24
   * - G3
     - The channel's sign-off would fail its own constraint check at 200
       MHz: the shared configuration held the PHY outputs at 4.2 ns and
       the clk_half ports at 6.0 ns outside, and the 200 MHz constraints
       set 4.0 and 5.0 ns.
     - high
     - The PHY and clk_half port entries moved out of the shared file into
       each configuration, with the 200 MHz grade's 4.2 / 4.0 / 5.0 ns and
       the 166 MHz grade's 4.2 / 4.2 / 6.0 ns.
     - signoff validate on every configuration; the channel's sign-off at
       each grade
   * - G4
     - The split of the PHY budgets gives the top 0.1 ns for its outputs,
       less than its own port buffer, and leaves out about 0.18 ns of
       derates that only flat timing sees; the channel's PHY inputs at 4.2
       ns outside are about -0.47 ns at slow on release 1.3's channel.
     - high
     - The split is derived again from the flat window once the layout
       attempts show what the channel's paths take (Plan, Split of the PHY
       budgets between the levels). Flat timing by class judges the PHY,
       not the channel's share alone.
     - runs/24
   * - G5
     - If the restart register were clocked ahead of the gates it would
       stay a clk_core register and move the PHY reference's mean by 0.087
       ns.
     - medium
     - Not used. Repair at 5 ns meets the restart paths at sign-off on the
       committed layout (+0.372 ns) but missed them by 0.405 ns on another; a
       buf_16 tree for the net along the band, which moves no register, also
       meets them (attempt 9) and is not committed yet.
     - runs/24, Sign-off of attempt 10
   * - G6
     - Hold repair without margin at the PHY ports misses shift mode,
       where the inputs are held against the scan clock's mean over all
       registers, and the 56 ps that routing took from the repair's margin
       at the AXI4-Lite outputs.
     - medium
     - Read from sign-off on the committed layout: every hold check passes
       at every corner in both modes. The PHY inputs are the thinnest, at
       +0.011 ns (functional) and +0.013 ns (shift) at the channel's pins and
       +0.044 ns at the top's.
     - runs/24, Sign-off of attempt 8
   * - G7
     - Nothing held the outline to release 1.3's: the channel's rows
       follow its synthesized area, and a 0.5% change in area moves a row
       and with it the top's height and pins.
     - medium
     - The outline is checked against release 1.3's (channel 1,653.6 x
       642.6 um, top 6,912 x 960.12 um) in every attempt, and the plan's
       Floorplan figures are those of release 1.3.
     - runs/24, DEF outlines
   * - G8
     - The specification and plan were tied to 6.024 ns: Conventions, the
       clocks table, the clk_core port and the Flush latency example.
     - low
     - Specification revision 02 for release 1.4, documents only: both
       grades' periods, cycles as the unit, the example's figures named by
       grade.
     - document change
   * - G9
     - Constraint comments still spoke of 6 ns (a 3.0 ns bound as half a
       clk_core cycle, the counters' margin of about 1 ns).
     - low
     - Comments corrected where the constraints change; the bounds
       themselves hold in both grades.
     - constraint review
   * - G10
     - The counters' table gave the busy timeout's cycles at 6.024 ns
       wrongly, took tWH as 30 ns where SDR mode 0's 100 ns cycle makes it
       50 ns, and left out tPRE and tPOST.
     - low
     - Table corrected; every field still fits with at least three times
       its largest value.
     - Plan, Timing-parameter counters
   * - G11
     - The plan did not state the 200 MHz power, the bench run at 5.0 ns,
       or that the clock-pair tables and the PHY-port view are made for
       each grade.
     - low
     - The bench runs at 5.0 ns in every sign-off and CI run (400.0 MB/s);
       power and the tables come from the whole runs of each grade.
     - bench +test=workload at 5.0 ns

200 MHz grade review, second round
==================================

The plan's two later steps for the PHY window (port buffers fitted on the
extracted routes, and a drop that drives the trunks alone) were reviewed
against the requirements, runs/25, the fit (flow/port_fit.tcl), the tree
builder and the PHY constraints of both modes, by a reviewer who had no part
in them and ran no tool. The review was made when attempt 17 was the
committed flow.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G12
     - The inputs' miss in attempt 17 came from the 0.03 ns hold floor, not
       from the spread of the channels: attempt 13, on the same routed
       database with a 0.01 ns floor, met every input in functional mode,
       and each unit of hold that the floor added cost channels 1 and 3
       about five units of setup.
     - high
     - The plan and runs/25 say so. Attempts 18 to 20 moved the shift
       mode's reference after the functional one (the host logic balanced
       0.1 ns after the channels' clk_host registers in the ECO) and lowered
       the floor to 0.02 ns.
     - runs/25, attempts 13 and 17 to 20; sign-off's hold in both modes
   * - G13
     - The shift mode's margin rested on one measurement of the offset
       between the two modes' references (0.020 to 0.022 ns), and nothing
       in the flow holds it: the fit and the repairs time functional mode
       only, and tree changes alone had moved shift-mode hold at the
       AXI4-Lite inputs by up to 0.29 ns.
     - high
     - With the host offset the shift reference stands after the
       functional one (the inputs' hold is +0.005 ns functional and
       +0.011 ns in shift mode in attempt 20). A fit that times both modes
       is not built; sign-off's shift-mode check judges each layout, and the
       weakness is listed in doc/integration.rst, What is open.
     - sign-off hold/shift at fast in every whole run
   * - G14
     - The committed flow had been judged by the slack check alone, with
       no whole sign-off, flat timing, skew or 166 MHz run of its layout.
     - high
     - Whole runs with --record at both grades on attempt 20's layouts,
       with every own check (runs/25, Whole runs).
     - runs/25; runs/signoff.csv
   * - G15
     - The fit reads setup optimistically where it joins or adds a net,
       which carries no wire until the ECO routes it, and compares an
       added buffer with the extracted chain without a threshold; the ECO's
       own clock pads are unannotated too, so the reference it reads may
       stand early.
     - medium
     - Since runs/27 the PHY inputs are sized again on the ECO's extracted
       routes, where the fit's figures equal sign-off's slack check; since
       runs/28 those under 5 ps, in up to three passes, with a change of
       kind (buffers or an inverter pair) kept only where it gains 5 ps, and
       the reference register read after each extraction in a session a
       corner on the functional constraints, as sign-off reads it. The ECO
       prints the inputs' worst setup and hold after each pass; it does not
       fail on them, since sign-off's slack check judges them. The outputs
       are not sized again; their figures in the fit stand up to 0.18 ns
       below sign-off's.
     - runs/25, attempts 18 to 20; runs/27; runs/28
   * - G16
     - With buf_1 and buf_2 at the PHY ports, about 17 fF more load than
       extracted would take the outputs' +0.06 to +0.08 ns of setup, and
       the ECO prints its slew and capacitance counts without failing on
       them.
     - low
     - Sign-off's electrical check judges the routed loads; the port loads
       are the constraints' 20 fF (doc/integration.rst, Port bounds).
     - sign-off electrical in each whole run
   * - G17
     - With the centre leaf starting at the root, the reference shares
       only the root with the channels' registers, so the plan's credit
       for "the shared root and drop" is stale; the leaf's out leg also
       starts above the band, which makes its wire longer than the other
       ways' by about the drop's length.
     - medium
     - The plan's PHY window now credits the part of the tree that the
       reference and the port register share. The leaf stays as built; its
       effect is inside the skew and insertion measured over every sink.
     - check-targets (skew, insertion) in the whole runs
   * - G18
     - Plan statements that runs/25 does not show: the 0.04 ns grouping is
       of the channels' windows, not of pin arrivals; it is one routing
       outcome, since attempt 14 on the same tree spread again; and
       attempt 17's late channels sit one on each trunk.
     - medium
     - The plan says windows, names attempt 14, and no longer ties the
       late channels to the east trunk. runs/25's statement that the
       reference is picked anew at each corner stands: sign-off times each
       corner in a session of its own, and attempt 11b's reference was
       u_clock_gen2.rst_half_n at slow and u_clock_gen1.rst_core_n at fast.
     - runs/25
