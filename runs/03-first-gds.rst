First routed layouts and GDS of both levels
===========================================

Both levels were taken from placement through the clock trees, repair at the
slow and fast corners, global and detailed routing, fill and the KLayout GDS
merge, with the flow of commits dc1ac12 to 6a9b60b. The channel's abstract and
timing views now come from its routed and extracted database, one corner a
session. The channel was then signed off whole, and the top as far as this
record says.

Run times on four threads (eight for detailed routing), with other jobs on
the machine:

.. list-table::
   :header-rows: 1

   * - stage
     - channel
     - top
   * - placement
     - 10 s
     - 25 s
   * - clock trees and repair
     - 40 s
     - 100 s
   * - global route and repair
     - 15 s
     - 120 s
   * - detailed route
     - 5 s
     - 370 s
   * - fill, final database, extraction
     - 5 s
     - 10 s
   * - GDS merge
     - 8 s
     - 38 s
   * - whole sign-off run, eight jobs
     - 39 min
     - see below

Channel
-------

The tree builder gave clk_core, clk_half and clk_host about 0.75 ns of
insertion at the slow corner, and clk_quarter 1.12 ns, because its sinks lie
at both SRAM corners and it took seven levels. Buffers right after the ports
of the earlier trees now bring all four to the latest one's mean arrival. The
padding is sized on the placement's estimates and done again on the global
routes, where the first try had left clk_half 90 ps late. clk_host joins the
same target: in shift mode one scan clock drives all four trees, and with
clk_host 0.5 ns ahead the rbuf outputs missed their shift-mode hold by 45 ps
at the fast corner.

.. list-table:: Channel, routed and extracted
   :header-rows: 1

   * - figure
     - flow (nominal extraction)
     - sign-off
   * - setup WNS slow / fast
     - +0.841 / +1.312 ns
     - +0.830 / +1.312 ns
   * - hold WNS slow / fast
     - +0.166 / +0.073 ns
     - +0.204 / +0.063 ns
   * - TNS setup and hold
     - 0
     - 0
   * - insertion from the clock ports, slow
     - 1.16 to 1.28 ns (means of the four clocks)
     - 1.22 to 1.32 ns
   * - spread of the register arrivals, slow
     - 55 ps within a clock, 120 ps over all four
     - clock_skew_ns 0.205, port_skew_ns 0.088
   * - global route overflow
     - 0 (Metal2 31%, Metal3 29%, Metal4 20%, Metal5 15% used)
     -
   * - router and DRC markers
     - 0 after the second pass
     - router 0, DRC 0, LVS clean
   * - cells, cell area, utilization
     - 19,851 placed, 373,081 um2, 50.2%
     - same
   * - static IR drop
     -
     - 1.1 mV (0.09%)

The whole run (``signoff run signoff/nfc_channel.toml -j 8 --record``) ended::

    PASS  slack        36 of 36 items passed, 157 s
    PASS  lvs          10 of 10 items passed, 971 s
    PASS  drc          3 of 3 items passed, 2341 s
    FAIL  crossings    1 of 2 items passed, 85 s
            fail unlisted/func: 7294 crossings with no [[crossing]] entry: phy_rb_n[7] (asynchronous) to u_engine.g_rb[7].u_rb_sync.stage[0] (clk_core), ...
    FAIL  bench        17 of 18 items passed, 822 s
            fail pending/run/test=nand_reset: nothing fails under the pending row nfc_channel:bench:run/test=nand_reset: remove the row
    OPEN  mutants      0 of 1 items passed, 1249 s
            error run: with no mutant on, run test=random,seed=1 of ferdinand_nfc_tb does not pass on the RTL as Yosys reads it: ... tADL: 6 cycles, want 3
    FAIL  gatesim      10 of 22 items passed, 1271 s
            fail synth/test=random,seed=1: fails from seed1, seed2, seed3, ones: ... tADL: 6 cycles, want 3
            fail final/test=workload: fails from seed3: %Error: nfc_axil_slave.sv:212: Assertion failed in ferdinand_nfc_tb.dut.u_axil_slave
    SIGNOFF FAIL nfc_channel (not signed off): 24 passed; failed: bench, gatesim, crossings; open: mutants

All layout, timing, power, IR, equivalence, DRC and LVS checks passed. What
fails is outside the layout: no ``[[crossing]]`` entries for the channel's
asynchronous inputs and clk_host crossings, a stale pending row, a tADL
assertion of the NAND model in one random test, and an AXI4-Lite slave
assertion in ten gate-level runs of the final netlist from one random start
state (seed 3), which the synthesized netlist passes. That last one is not
explained yet.

An earlier whole run on commit dc1ac12 was read while the flow rebuilt the
channel, and before the scan ports were declared as inserted, so its equiv,
rtl and gatesim results do not count. Its layout checks passed as above.

Top
---

The tree builder alone clocked the four channels' clk_core pins between 1.35
and 2.33 ns and delayed the forwarded clk_half_out to 7.65 ns, through
placement repeaters of the smallest buffer across 3.4 mm. Hold repair then
padded every AXI4-Lite output by 5 ns. The top now builds both trees by
script:

* clk_core and clk_host each run as an H-tree along the band above the
  channels, a buf_16 at least every 400 um, with the same number of buffers
  on every way. The clk_core taps drive each generator's gates and phase
  counter, so the counters stay ahead of the gates and out of balancing. The
  taps agree within 40 ps on the global routes.
* The top's own clk_core, clk_half and clk_host registers, and each channel
  generator's reset registers, are padded to the channels' pin arrival plus
  the channel's own insertion from its summary. clk_half_out gets a line of
  buffers to its pin, padded to the AXI4-Lite registers' mean plus 0.3 ns.
* Every pad is redone on the global routes, where the placement's estimates
  of the long lines were up to 0.8 ns off.
* A diode stands beside each of the channels' 1,414 partition pins.

.. list-table:: Top, routed; flow with nominal extraction, whole sign-off run
   :header-rows: 1

   * - figure
     - flow
     - sign-off
   * - setup WNS slow / fast
     - -0.016 / +1.247 ns
     - -0.867 ns, 58 endpoints, TNS -11.41 ns
   * - hold WNS slow / fast
     - +0.266 / +0.082 ns
     - functional met; shift mode -0.051 ns at fast, 29 endpoints
   * - top registers' arrival, slow
     - clk_core 3.04, clk_half 2.88, clk_host 2.93 ns (mean)
     -
   * - H-tree taps, slow
     - clk_core 1.61 to 1.70 ns, the top generator's 1.33 ns
     -
   * - global route overflow
     - 5,978 tracks over the adjusted capacity, none over the real one
     -
   * - router markers, antenna violations
     - 0, 0
     - routing and antenna checks pass
   * - cells, cell area, utilization
     - 15,590, 214,116 um2, 74.3% with the channels
     -

The whole run (``signoff run signoff/ferdinand_nfc.toml -j 8 --record``)
passed lock, size, design, equiv, antenna, placement, bench, grid, routing,
parasitics, corners, constrained, exceptions, coverage, sdc, macros, power,
ir (static drop within the limit) and lvs. Its DRC had found no marker in the
main deck and in four of the six extra-rule parts after 40 minutes, with two
parts still running when this record was written, so the top's DRC and its
verdict are not recorded here. Mutants stood open at 83% (25 of 30). It
reported, among others::

    FAIL  slack        39 of 42 items passed, 488 s
            fail output_setup/func/slow_1p08V_125C: -0.56784 ns (at least 0), u_clock_gen3.rst_half_n$_DFF_PP0_/Q to scan_out[19]
            fail setup/func/slow_1p08V_125C: -0.86689 ns (at least 0), u_write_steer.wbuf_data[24]$_DFFE_PP0P_/Q to u_channel0/wbuf_data[24]; 58 of 3968 endpoints miss, by 11.41 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.05068 ns (at least 0), phy1_dq_in[7] to u_channel1/phy_dq_in[7]; 29 of 3849 endpoints miss, by 0.5268 ns in all
    FAIL  electrical   13 of 19 items passed, 482 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer12130/A 2.698 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_channel2/cfg_rdata[4] 336.8 fF (at most 300), rebuffer1885/X 324.9 fF (at most 300)
            fail capacitance/func/typ_1p20V_25C: 2 pins over; worst u_cpl_queue.u_sram.u_sram/B_DOUT[28] 67.04 fF (at most 64)
    FAIL  clocks       11 of 13 items passed, 575 s
            fail slew/func/typ_1p20V_25C: 648.86 ps (at most 150), scan_lockup_19_3/GATE_N; 12 of 1552 pins over
    FAIL  rtl          4 of 6 items passed, 371 s
            fail registers: 40 of 1554 registers' next states differ from the RTL: u_read_steer.host_rd_valid, u_read_steer.select[0], ...
    PASS  equiv        6 of 6 items passed, 24 s

The setup misses are the write data broadcast from the write steer in the
middle to channel 0 at the west end. Small cells drive the long wires
(rebuffer12128, an inv_2, into 534 fF, and rebuffer12130, an inv_1, into
277 fF with a 1.2 ns input slew), far outside their tables. The router's timer
gives that stage 2.28 ns and sign-off's 3.89 ns, so the flow read +0.62 ns
where sign-off reads a miss. With the same wire values the two agreed within
20 ps on the channel. Repeaters every 500 um did not help, and electrical
repair with half of each limit in hand overflowed the global route under the
SRAMs. The next step is to bar those cells from long nets, or to repair on
the extracted routes. The scan_out[19] miss is the same kind of net, from
the east generator to the north pins.

Before that, the same paths had missed by 0.40 ns with no corner spread of
wire capacitance in the repairs (now 12% up at slow and 12% down at fast, as
sign-off extracts), and host port registers placed between the SRAMs and the
north edge had their nets run 606 um round the SRAMs for 200 um of distance.
That strip is now a placement blockage.

The clock slew misses are the lockup latches whose GATE_N stays on the
clk_core port net when the H-tree takes over its loads; they need a tap of
their own. The shift-mode hold misses run from the PHY inputs straight into
the channels' pins, which the flow's functional constraints do not time.

The clock buffers placed by script first shared their names with their
output nets. Sign-off's netlist reader refused that, and 51 clock nets went
unextracted in a first try of this run; the nets were renamed in the final
database for the run above, and the scripts now name them apart. With those
nets extracted, clk_half_out meets its shift-mode hold.

The rtl check fails because the top was laid out from its synthesis of 07:44,
before four RTL commits to the read steering and reset control; the final
netlist is equal to that synthesis (equiv passes). The top must be rebuilt
from the current RTL before its next run.
