Outlines at the target utilization, closure at both levels
==========================================================

The frozen RTL laid out again at both levels: the channel at the outline
that 53% gives for its measured cell area, the top at an outline derived
from its wiring, with an ECO stage that balances the top's clock groups and
repairs hold on the extracted wires. The flat run now counts the top's port
budgets from the same clock arrival as the top's sign-off.

Channel outline
---------------

The floorplan had sized the core for 18% of growth over the synthesized and
scan-swapped netlist. The routed channel of runs/08 held 373,081 um2 of cells
against 340,097 um2, 9.7%, so it stood at 50.2% against the target of 53%.
The floorplan now takes the measured growth (flow/nfc_channel.tcl), and the
derivation is in the plan (Floorplan, Channel). It prints::

    synthesized cells                288626 um2
    scan flops add                    51471 um2
    tree and repair add  9.7%         32984 um2 (measured: 373081 routed / 340097)
    2 SRAMs                          192533 um2
    core at 53%                    1067196 um2
    width: 2 x 702.83 + 240 gap     1645.92 um
    height: area / width             650.16 um (172 rows)

In the picture of the runs/08 layout the logic gathered under the pin gap
and along the PHY pins, and the rows in the south-west and south-east
corners stayed empty. Nine rows fewer left the logic in the same shape,
slightly wider, and those corners still hold little (doc/images). Global
route at 172 rows: the first routes overflowed what global routing may use
by 731 tracks, the final routes by none, and the tightest spot was at 89% of
what detailed routing can fill. Detailed routing ended with no marker.

The project's own utilization checks accepted 47% to 55%. They now hold the
target within what one row moves it, 53% / 172 = 0.31 points, on the placed
channel with the growth still to come (3.9% from placement) and on the
routed one. A target file of 51.5%, which the old range passed, fails the
final check (tests/cases/own/off_target_utilization.toml).

.. list-table::
   :header-rows: 1

   * - nfc_channel
     - runs/08
     - now
   * - rows, die (um)
     - 181, 1,653.6 x 691.74
     - 172, 1,653.6 x 657.72
   * - die area (um2), goal at most 1,088,000
     - 1,143,860
     - 1,087,606
   * - cells placed, cell area (um2)
     - 19,851, 373,081
     - 20,573, 376,717
   * - utilization
     - 50.2%
     - 53.20%
   * - global route overflow, final
     - 0
     - 0
   * - setup slow / typical / fast (ns)
     - +0.830 / +1.133 / +1.312
     - +0.803 / +1.138 / +1.314
   * - hold slow / typical / fast (ns)
     - +0.204 / +0.149 / +0.063
     - +0.157 / +0.144 / +0.077
   * - wire, IR drop, DRC
     - 1.087 m, 0.09%, clean
     - 1.073 m, 0.095%, clean

Top outline
-----------

The top's height had been a round 1,000 um. It is now the south strip, the
channels, a band under the SRAMs for the wires from about 1,000 channel north
pins, the SRAMs and the host pins' gap (plan, Floorplan, Top). We counted the
horizontal wires that cross each vertical cut through the band on the global
routes of r7: 421 at the busiest cut under the SRAMs (x = 3,850 um), 40 to
100 over the SRAMs on Metal5, and up to 618 west of the SRAMs, where the band
is taller. At 90% of the 3.69 tracks per um that global routing may use on
Metal3 and Metal5, the band under the SRAMs needs 34 rows (128.52 um), where
r7 had 31. The floorplan prints::

    band: 421 wires / (3.69 tracks/um x 90%) = 128.52 um
    height: 18.90 strip + 657.72 channels + 128.52 band + 136.97 SRAMs + 22.68 gap = 967.68 um (256 rows)

Layout r9 at that outline: the first global route overflowed what global
routing may use by 2,501 tracks on 2,160 gcell edges (r7: 5,986), none of
them short of real tracks, with the tightest spot under the middle SRAMs at
(4,334, 806) um. Detailed routing ended with no marker and no antenna
violation.

Clock groups on the extracted wires (r10)
-----------------------------------------

r9 passed sign-off's quick checks, but the top's own clk_half registers came
out at a mean of 2.539 ns at slow, where the flow's tree stage had put them
at 2.768 ns, and flat the mean over every clk_half register stood at 2.939 ns. The
clk_half tree behind the top generator's gate spreads over the whole band on
long CTS wires, and the global routes' estimates had put it 0.3 ns later than
its extracted wires. With the tree thought late enough, the global-route
stage had even taken out its three padding buffers. The other groups moved by
at most 0.05 ns.

The ECO stage now measures each of the top's clock groups on the extracted
wires against its target (the channels' pin arrival plus their insertion),
puts buffers after the gate of any group that is more than 0.05 ns early,
and brings the forwarded clock to its registers' mean plus 0.3 ns again.
Nothing is taken out. It then repairs hold on the extracted wires with
0.05 ns in hand, since sign-off's minimum extraction at the fast corner read
16 ps less than the nominal one. In r10 it printed::

    ECO clock clk_core_eco_balance: mean arrival 2.772 ns against 2.822 ns
    Clock padding clk_core_eco_balance: 1 buffers, mean arrival 2.851 ns against 2.822 ns
    ECO clock clk_half_eco_balance: mean arrival 2.541 ns against 2.789 ns
    Clock padding clk_half_eco_balance: 3 buffers, mean arrival 2.779 ns against 2.789 ns
    ECO clock clk_host_eco_balance: mean arrival 2.788 ns against 2.812 ns
    ECO clock clk_half_out: pin arrival 2.967 ns against 3.079 ns
    Clock padding clk_half_out_eco_balance: 1 buffers, mean arrival 3.079 ns against 3.079 ns
    [INFO RSZ-0032] Inserted 31 hold buffers.
    ECO: 99 cells new, resized or moved; 190 nets to route again

Sign-off's quick checks (slack, electrical, clocks, antenna, routing,
placement) on r9 and r10, worst figures in ns:

.. list-table::
   :header-rows: 1

   * - ferdinand_nfc
     - r7 (runs/08)
     - r9
     - r10
   * - die height (um)
     - 997.92
     - 975.24
     - 975.24
   * - cells placed, cell area (um2)
     - 13,794, 239,147
     - 13,400, 232,699
     - 13,436, 233,207
   * - first global route overflow (tracks)
     - 5,986
     - 2,501
     - 2,501
   * - setup slow, functional
     - +0.359
     - +0.168
     - +0.168
   * - hold fast, functional
     - +0.059
     - +0.014
     - +0.064
   * - hold fast, shift
     - +0.006
     - +0.030
     - +0.083
   * - flat hold fast
     - -0.021
     - +0.014
     - +0.064

Thin margins
------------

The worst hold paths at the fast corner after r10, and what sets each:

* Top, functional, +0.064 ns: axil_rresp[0] against clk_half_out at its pin.
  The AXI4-Lite outputs are held at 0 ns after the forwarded clock's pin
  edge, which the specification puts 0.3 ns after the axil_* registers'
  mean arrival, and the register sits 0.09 ns ahead of that mean in the
  clk_half tree's spread. In r9 the path had +0.014 ns. Its delay cells now
  come from the ECO's hold repair on the extracted wires.
* Top, shift, +0.083 ns: a descriptor FIFO register into an SRAM's input.
  In r7 the AXI4-Lite inputs had +0.006 ns and in r9 the host inputs
  +0.030 ns. In shift mode every register is on the scan clock, and the
  inputs count from the mean over all of them. The early clk_half group had
  pulled that mean down and left the clk_host registers 0.19 ns after it.
  That was the tree fault above, mended by the ECO's balance.
* Channel, +0.077 ns in both modes: a read pointer into a burst SRAM's read
  address (clk_host). The SRAM's hold requirement at its address pins sets
  it, with the delay cells in the rows under the pin edge. The register and
  the SRAM are on the same tree leaf, and nothing points to a tree or
  placement fault.
* Top, setup at slow, +0.168 ns: the lockup latch scan_lockup_19_4 to
  u_clock_gen2.rst_core_n, under the 3.0 ns bound on paths from lockup
  latches. Chain 19 runs through the five clock generators up to 1.7 mm
  apart, and the latch (sg13g2_dllrq_1) drives 141 fF before its first
  repeater. The bound only keeps the chain's steps short. The margin was
  +0.359 ns in r7, where other paths were worse.

Flat timing and the port budgets
--------------------------------

Flat timing had counted the top's port budgets from the mean over every
register of the clock in the flat design, the channels' included, while the
top's own sign-off counts from the top's own registers with the channels
hardened. The specification now settles that the reference is the level's
own registers (Top-level ports, Port timing), and the flat run picks the
reference among the top's registers alone and prints both means. On r7, the
same layouts and parasitics as runs/08::

    reference clk_host mean 1.246 ns over 938 own registers, 1.315 ns over all 2434
    clock all setup wns 1.322 tns 0.000 failing 0 hold wns 0.038 tns 0.000 failing 0
    FLAT TIMING PASS (fast)

host_wr_room[3:0] went from -0.021 ns to +0.067 ns, and the worst flat hold
at fast is +0.038 ns. On r10 flat timing passes at both corners, with setup
+0.166 ns and hold +0.158 ns at slow, setup +1.236 ns and hold +0.064 ns at
fast (the axil_rresp[0] path above), and the top's clk_half registers at a
mean of 2.971 ns at slow against 2.959 ns over all clk_half registers.

Rebuilt from committed files
----------------------------

Both levels rebuilt in another folder at commit ec9b70a with four threads
gave the channel's final DEF byte for byte (md5
cf06f8ce20b8f4dc91f5eab08ca6c4a1) and the top's global-route database byte
for byte. That rebuild then ran the new ECO stage and is layout r10. A clean
checkout of 45bf42b, built with eight threads into an empty build folder,
gave both final DEFs byte for byte again (top md5
5f5c7ab9f8bbb3a41b94858dce2aba01). Its release sign-off stopped at once,
since a release run compares its figures with the record and may not write
it; the record now comes from the whole runs below.

Whole runs
----------

``signoff run signoff/nfc_channel.toml --out build/signoff/nfc_channel -j 6
--record`` on the 172-row channel, then ``signoff run
signoff/ferdinand_nfc.toml --out build/signoff/ferdinand_nfc -j 8 --record``
on r10, with the flow of 9f2cb48. The bench and its model were still being
extended while they ran, and each run took them as they stood at its start.
The release run of runs/10 repeats both on committed files. They ended::

    PASS  bench        17 of 17 items passed, 756 s
    PASS  drc          3 of 3 items passed, 1470 s
    PASS  mutants      2 of 2 items passed, 1517 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS nfc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  lvs          11 of 11 items passed, 901 s
    PASS  mutants      2 of 2 items passed, 1385 s
    PASS  drc          3 of 3 items passed, 4534 s
    SIGNOFF PASS ferdinand_nfc: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - nfc_channel
     - ferdinand_nfc
   * - setup, functional, slow / typical / fast (ns)
     - +0.803 / +1.138 / +1.314
     - +0.168 / +0.976 / +1.326
   * - hold, functional, slow / typical / fast (ns)
     - +0.157 / +0.144 / +0.077
     - +0.265 / +0.200 / +0.064
   * - setup / hold, shift, worst (ns)
     - +1.515 / +0.077
     - +1.310 / +0.083
   * - die (um), area (um2)
     - 1,653.6 x 657.72, 1,087,606 (goal at most 1,088,000)
     - 6,912 x 975.24, 6,740,859
   * - cells synthesized / placed, cell area (um2)
     - 16,348 / 20,573, 376,717
     - 5,949 / 13,436, 233,207
   * - utilization
     - 53.20%
     - 72.9% (channels counted as macros)
   * - power on the workload, IR drop
     - 21.63 mW, 0.095%
     - 101.94 mW, 0.10%
   * - DRC, LVS
     - clean, clean
     - clean (4,534 s), clean

Own checks on these layouts, with the parasitics that those runs extracted:
flat timing passes at slow (setup +0.166, hold +0.158 ns) and fast (setup
+1.236, hold +0.064 ns); every clock pair in runs/clock_pairs.rst meets, at
+0.17 ns or more; the targets pass (skew at most 0.245 ns within a domain
and 0.265 ns among the divided clocks at slow, insertion 3.289 ns from the
block pin and 1.317 ns from a channel's clock port, utilization 53.20%,
layers); the four-state run passes; the scan shift simulation passes every
chain of both routed netlists (886 or 887 registers in each channel chain,
386 or 387 in the top's). The PHY-port timing view (runs/phy_timing_view.rst)
and the views' comparison (runs/view_comparison.rst) come from the same
layouts.

Not run here: the typical views are not compared, and the gate-level runs
of the new handshake test ran only in the top's whole run and in separate
gate-level checks of both levels (gatesim, 24 of 24 items each).
