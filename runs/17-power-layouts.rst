17: Release 1.3 laid out from RTL with clock gates
==================================================

Revision 02 with the power plan's register-bank clock gates (plan, Power)
taken from RTL to GDS at both levels, layout by layout, at the commits
between e0d38e6 and the whole runs of runs/18. The figures are the flow's
own final summaries (6_final_summary.txt, both corners in one session)
unless a line names sign-off.

RTL
---

The channel has 96 bank gates over 2,830 of its 3,546 registers, the top 34
over 1,250 of 1,547. Synthesized, the channel fell from 288,252 to
262,567 um2 and 16,312 to about 12,700 cells, the top from 115,209 to
99,626 um2 and 5,941 to 3,987 cells. The twelve bench runs, coverage and the
lockstep comparison against revision 02 (make lockstep, three seeds a level)
passed at each RTL commit. The last RTL commit is 7a28870 (the read buffer's
last flags), and the RTL is frozen again from there.

The first mutant runs on the gated RTL failed at both levels (channel 22 of
30, top 23 of 30), with the note that survivors were not tried for
equivalence, since the prover met a cell it cannot model, ``$mem_v2``. That
was the read buffer's 256 last flags, one array written from eight gated
clocks, which synthesis for the check keeps as a memory with eight write
clocks. With one 32-bit register a group the prover runs again, and the
channel passes (27 of 30 and 17 of 20). The top stays at 25 of 30 (below):
none of its five survivors is caught by any run of the locked testbench,
whatever its test or seed.

Layouts
-------

Each finding below was read from the logs and reports of one layout and put
into the next:

* Timing-driven placement put an inverter pair on the tie net of the scan
  outputs, so the stitch found no free scan output. Free outputs are now
  traced through buffers and inverters with their polarity, and dead
  inverters go with the rest of the tie chain.
* The SRAM clock pins, which the new skew check counts, came out 0.45 to
  0.67 ns ahead of their registers' mean at slow in the channel and 0.6 to
  0.9 ns at the top. Each early pin now gets its own buffer at the pin and
  padding to its registers' mean; afterwards they lie within 0.05 ns.
* At the top the gated registers came out up to 1.1 ns after the gates'
  clock pins, and clk_half spread over 1.28 ns at slow. Placement had put
  gates next to their enable logic, up to 2.2 mm from their registers
  (dispatch's counters), and the tree builder, given the listed nets in one
  call, did not balance the gated branches. The gates now move to the middle
  of their registers before the trees, and the top builds the gated trees
  first and their feeding trees second: clk_half spread 0.11 ns, clk_host
  0.12 ns after the trees.
* The first gated channel came out at 54.5% utilization, since the trees
  behind the gates and their hold repair grow the cell area by 15% where it
  grew by 10% before. The outline now uses the measured growth and the
  nearest whole row (a row is 0.6 points): 53.0%.
* Router markers after the top's ECO and after its detailed route (spacing
  on TopMetal1 over the descriptor queue's SRAMs) closed when the router was
  run again on them; both stages now do that up to twice.
* The PHY outputs' hold-delay cells (runs/12). Before the hold repair on the
  global routes the PHY outputs met hold at fast by 0.13 to 0.20 ns, and on
  sign-off's extraction before the last repair by 0.05 to 0.17 ns, yet the
  repairs with their 0.1 ns margin sized the port buffers into delay cells of
  0.3 ns at fast and 0.8 ns at slow. The reference register of the budgets
  was also picked before the trees were balanced again, 0.12 ns after the
  mean at fast. The flow now balances the top's clk_core registers to the
  channels at fast, reads the constraints again after each balance, and
  repairs the PHY outputs' hold only on the extracted wires, to zero slack.
  The result is in runs/18.

Power
-----

The power check alone on the first gated channel (``signoff run
signoff/nfc_channel.toml --only power``) gave 7.85 mW against release 1.2's
21.65 mW. The whole runs' figures are in runs/18.

CI at d7640e5 (a fresh clone, before the whole runs' commit) failed two of
its fourteen steps: the floorplan check counted a scan chain from the delay
taps into a timing-parameter word behind its gate as crossing trees without
a lockup latch, since its own clock-root walk stopped at the bank gate, and
the OPS_DONE carry fault of test-bench-long no longer applied to the gated
timing engine. Both were mended at aa0b12e, and CI passed 14 of 14 at
7976f9f and a2692f6.

Not done
--------

The top's ECO stage balances the top generator's clk_core registers in two
places: the early-group padding of release 1.2 and the new late-group
repadding of the PHY reference. They act on the same net in opposite
directions and never both; folding them into one step would change the
ECO's inputs after the release run, so they stay as they are.

The channel's PHY inputs keep hold-delay cells of 0.6 ns at slow
(phy_dq_in to the port registers), which bind its setup at slow; the same
relief from the margin was not tried on inputs.
