Closing the top on the current RTL
==================================

The top was laid out again from the current RTL (commit 2154781), with the
channel rebuilt beside it from the same commit: the channel's final DEF and
its three timing views came out byte-identical to those that its whole
sign-off run (runs/06) judged, and stayed so through every flow change
below, which was checked by their checksums after each rebuild. Each layout
of the top was judged by sign-off's slack, electrical, clocks and antenna
checks (``signoff run signoff/ferdinand_nfc.toml --only ...``, eight jobs),
a few minutes each. All runs on this machine, four or eight threads.

.. list-table:: Runs of the top, sign-off's figures unless marked as the flow's
   :header-rows: 1

   * - run
     - flow change
     - setup WNS
     - hold WNS
     - electrical
     - clock pins
     - antenna
   * - r1
     - none (flow of 2154781)
     - -1.798 ns, 47 endpoints, TNS -19.34 ns
     - +0.004 ns
     - 11 slew, 11 capacitance, 1 fanout
     - 12 lockup pins at 535 ps
     - 424 nets
   * - r2
     - smallest cells barred, repeaters every 500 um, lockups at the flop ahead, antenna rounds
     - global route stopped: GRT-0232
     -
     -
     -
     -
   * - r3
     - soft blockages, repeaters every 800 um
     - +0.523 ns
     - -0.028 ns (shift, slow)
     - 3 capacitance
     - pass
     - pass
   * - r4
     - 20% electrical margin, longer scan-input delay cell
     - +0.450 ns
     - -0.282 ns (output hold), -0.203 ns (shift), 100 endpoints
     - 1 slew, 2 capacitance
     - pass
     - pass
   * - r6
     - buf_16 at padded tree roots, pads measured on rerouted nets
     - +0.359 ns
     - +0.013 ns
     - 1 capacitance (331.8 fF)
     - pass
     - pass
   * - r7
     - ECO stage on the extracted routes
     - +0.359 ns
     - +0.006 ns (shift, fast)
     - pass
     - pass
     - pass

r1: the rebuilt top with the flow of 2154781
--------------------------------------------

Sign-off::

    fail setup/func/slow_1p08V_125C: -1.7978 ns (at least 0), u_channel3/cfg_rdata[8] to
         u_axil_slave.axil_rdata[8]$_DFFE_PP0P_/D; 47 of 3966 endpoints miss, by 19.34 ns in all
    fail slew/func/slow_1p08V_125C: 11 pins over; worst rebuffer11993/A 3.129 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 11 pins over; worst rebuffer4023/X 375.4 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst htree_core_u_clock_gen_top_8/X 9 (at most 8)
    fail slew/func/typ_1p20V_25C: 535.43 ps (at most 150), scan_lockup_19_4/GATE_N; 12 of 1552 pins over
    fail nets: 424 nets break an antenna rule: axil_wdata[10] on Metal3 at max_length8944/A (ratio 441.16, ...)

The three setup groups (register read data from channel 3 to the AXI4-Lite
slave on clk_half, -1.80 ns; operation data from the dispatch to channel 0
on clk_half, -1.35 ns; write data from the write steer to the channels on
clk_host, -1.09 ns) all run as chains of sg13g2_buf_1 and sg13g2_inv_1
repeaters that the repairs had put on the long wires, each driving 100 to
375 fF at slews of 0.7 to 2.3 ns. The register read path spent 11 ns in
fourteen such stages. Those loads and slews lie beyond the cells' tables,
and sign-off's delays there came out up to 1.8 ns longer than the flow's: the
flow's final timing read the worst setup path (a reset recovery path, which
sign-off put at +0.315 ns) at -0.565 ns, and the read path as met.

The lockup latches of chain 19, which runs through the five clock
generators, were placed at the flop after them and clocked from the tree of
the flop ahead, so their clock pins hung on the far end of a generator's
branch up to 1.7 mm long. The H-tree tap of the top generator took one of
them as its ninth load. The 424 antenna nets were broken by the detailed
routes (162 on the global routes, 55 diodes there), and the stage ran no
repair after routing.

r2 and r3: what drives the long nets
------------------------------------

The top's repairs now leave out sg13g2_buf_1, buf_2, inv_1 and inv_2, the
lockup latches sit at the flop ahead of them and take its clock net, a
latch goes to the nearest tap with room under the fanout limit, and the
detailed-route stage repairs antennas and routes again, up to three rounds
(r4 had 137 nets after its first routing and none after one round).

In r2 the repair on the global routes inserted 3,622 buffers for 1,802 long
wires at the 500 um limit and the global route ended on GRT-0232, at up to
385% of the tracks near (3398, 29) um: the south strip under the channels,
below the gap between channels 1 and 2. The strip, meant for the PHY port
buffers, held 60 cells of the descriptor crossing, 27 of the dispatch and
245 repair buffers (counted on the tree stage's database); the placer had
spread the middle's logic down the gap. Soft placement blockages now cover
the strip and the three gaps, so that global placement stays out while the
port buffers and what repair adds to their nets may still go there. With
buf_4 as the smallest repeater the resizer puts the best spacing at
1,348 um (RSZ-0065), and repeaters now stand every 800 um.

r3 routed with no overflow on the real capacity and no router or antenna
marker. Sign-off's setup slack at slow was +0.523 ns, where the flow's final
timing read +0.541 ns: the flow and sign-off now agree within 20 ps, against
1.8 ns before. Left: three drivers over 300 fF (up to 342 fF) and
scan_in[18] short of shift-mode hold by 28 ps at slow.

r4 to r6: the clock padding on the global routes
------------------------------------------------

r4 kept 20% of each electrical limit in hand in the repairs and gave the
top's scan inputs sg13g2_dlygate4sd3_1. Its hold fell apart: 38 outputs at
fast (axil_wready -0.281 ns) and 100 shift-mode endpoints. The top's own
clk_host registers had been padded on the global routes to a mean of
3.07 ns at slow and came out at 2.43 ns once extracted. The pads' new nets
had been measured on the old nets' routes, which no longer reached their
pins; and the chain's last sg13g2_buf_4 drove the tree's root, 250 to 370 fF
at a 0.4 to 0.6 ns slew, where any wire error moves the arrival most.

The padding now puts a sg13g2_buf_16 on the root of every tree that it pads
by more than 0.3 ns, pads ahead of it, and routes the changed nets again
(an incremental global route) before each measurement. r5 stopped at once:
the pattern u_channel* now also matched the new u_channel*_tap pads, which
are no channels; the channels are picked by their master. In r6 the host
logic's registers were padded to 2.987 ns on the routes and came out at
2.862 ns extracted. Sign-off: setup +0.359 ns, hold +0.013 ns, clocks and
antennas passing, and one driver over its capacitance limit:
u_cpl_queue.u_fifo.read_data[30]$_DFF_PP0_/Q, 331.8 fF at slow, on a
530 um net that the detailed router led round the west SRAM to 287 fF of
wire at nominal extraction, where the global route's estimate had stayed
under 240.

r7: an ECO on the extracted routes
----------------------------------

A new stage, flow/eco.tcl (``make eco-top``), reads the routed database,
extracts it with the kit's nominal rules, repairs slew and capacitance with
20% of each limit in hand (sign-off's slow corner carries about 12% more
wire capacitance), legalizes, takes the wires off every net whose pins
changed or moved and routes those again, with the antenna rounds. On r6's
layout it changed 21 cells and routed 41 nets again in 5 s, leaving no slew
or capacitance violation at nominal extraction.

Sign-off's slack, electrical, clocks, antenna and routing checks all passed
on r7 (commit fbf7778): setup +0.359 ns, hold +0.006 ns, the latter in shift
mode at fast from axil_wdata[5] into the AXI4-Lite slave's cfg_wdata[5].

Flat timing on r7 (``make flat-timing`` with r7's and the channel's
parasitics from sign-off) passed at slow (setup +0.357 ns, hold +0.204 ns)
and failed at fast::

    clock clk_host setup wns 2.184 tns 0.000 failing 0 hold wns -0.021 tns -0.067 failing 4
    FLAT TIMING FAIL (fast): hold slack -0.021 ns, 4 endpoints, tns -0.067 ns

on host_wr_room[3:0]: flat, the output budget counts from the mean over
every clk_host register, the channels' 1,488 too (1.411 ns at fast), where
the top's own output registers are clocked at 1.178 ns. The top balances
its registers to the channels' at the slow corner, and the H-tree and
padding scale differently from the channels' own trees at fast.

r8: hold margins of the layout's own
------------------------------------

constraints/ferdinand_nfc.margins.sdc, read by the flow once the tree is
built and by no sign-off mode, gives the host outputs a minimum output
delay of -0.3 ns and the AXI4-Lite inputs a minimum input delay of
-0.15 ns, so that the flow's hold repair leaves room for flat timing's later
clk_host mean and for shift mode's earlier reference. Sign-off's own files
keep the specification's budgets.

r8 (commit 1a0a1ed) came out worse on sign-off's checks, and the commit was
reverted (0f5510d); r7 stands::

    fail setup/func/slow_1p08V_125C: -0.014183 ns (at least 0), scan_lockup_18_0/Q to
         u_axil_slave.axil_bvalid$_DFF_PP0_/SCD; 1 of 3966 endpoints miss
    fail output_hold/func/fast_1p32V_m40C: -0.055674 ns (at least 0), u_axil_slave.axil_wready$_DFF_PP0_/Q
         to axil_wready; 6 of 409 endpoints miss
    fail rules/Metal_Spacing/TopMetal1: 3 ... host_wr_data[12] at 4238.840 837.480 um, ...

The extra hold buffers moved the repairs and the routes around them: the
scan path from a lockup latch beside the dispatch to the AXI4-Lite slave at
the west end (1.7 mm, timed in functional mode because a scan flop checks its
scan input whatever scan_en holds) lost 0.22 ns, the AXI4-Lite outputs, which
the margins did not touch, lost their fast-corner hold, and the ECO's 76
rerouted nets (41 in r7) left three TopMetal1 spacing markers, and the main
routing one, which neither stage checked then. Both stages now stop on any
router marker; run on r8's databases, the committed scripts failed with 1
and 3 markers. Flat timing failed at both corners (-0.014 ns setup at
slow on the same scan path, -0.056 ns hold at fast). The flat host-output
hold miss of r7 therefore stays open, with its figure, in signoff/pending.
