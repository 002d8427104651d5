Own checks on the first routed levels
=====================================

The project's own checks cover what sign-off does not: flat timing across
the hierarchy, the clock-pair tables, the targets that sign-off does not
measure (skew, insertion, channel utilization, layers, the training loop) and
a four-state simulation. They ran on the routed channel
(``build/nfc_channel/final.*`` of 08:08) with two routed tops, the one of
08:23 and the one of 08:37 that followed it, each with the parasitics that
sign-off extracted from that very layout: the channel's in its whole run
(``build/signoff/nfc_channel``), the first top's in a run of the slack checks
(``build/signoff/ferdinand_nfc.quick``) and the second top's in a run of the
parasitics check alone (``build/own/signoff_top``), each passed as
``OWN_TOP_SIGNOFF``. The make targets are in ``scripts/own.mk``, and each
check was seen to fail on its bad inputs (``make test-own-checks``, listed in
``tests/cases/own/README.rst``). A run refuses parasitics whose layout is not
the flow's final one; the second top was caught that way when it replaced the
first during the clock-pair run.

Flat timing
-----------

Both netlists are linked as one hierarchy, the top's parasitics are read at
the top and the channel's under each of ``u_channel0`` to ``u_channel3``, and
the top's functional SDC is read with the channel's crossing exceptions,
whose patterns match inside all four channels. Every loaded net carried
parasitics in both runs (357 drivers without them, all of them unused SRAM
outputs, the unread bits 1:0 of the AXI4-Lite addresses and the top
generator's unused quarter gate), and every flip-flop had a clock.

.. list-table:: Worst slack by capturing clock (ns), top of 08:23 / top of 08:37
   :header-rows: 1

   * - clock
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - clk_core
     - 0.037 / 0.000
     - 0.388 / 0.390
     - 1.301 / 1.266
     - 0.131 / 0.110
   * - clk_half
     - -0.234 / -0.762
     - 0.358 / 0.342
     - 1.622 / 1.809
     - 0.093 / 0.058
   * - clk_quarter
     - 1.686 / 1.682
     - 0.204 / 0.204
     - 2.056 / 2.054
     - 0.063 / 0.063
   * - clk_host
     - -0.477 / -0.908
     - 0.257 / 0.129
     - 2.254 / 2.128
     - 0.083 / -0.103
   * - clk_half_out
     - 3.448 / 3.078
     - 0.345 / 0.431
     - 5.312 / 5.165
     - 0.071 / 0.101
   * - clk_phase
     - 0.185 / 0.276
     - 0.544 / 0.544
     - 2.715 / 2.718
     - 0.190 / 0.190
   * - failing endpoints, TNS
     - 2, -0.711 / 90, -22.537
     - 0 / 0
     - 0 / 0
     - 0 / 19, -1.200

With the first top the slow corner fails on two paths, both across a channel
boundary, and the fast corner passes::

    boundary setup slack -0.477 from u_write_steer.wbuf_data[4]$_DFFE_PP0P_/Q (top) clk_host
        to u_channel0/u_write_buffer.stage_data[4]$_DFFE_PP0P_/D (u_channel0) clk_host
    boundary setup slack -0.234 from u_channel3/u_regs.cfg_rdata[10]$_DFF_PP0_/Q (u_channel3) clk_half
        to u_axil_slave.axil_rdata[10]$_DFFE_PP0P_/D (top) clk_half
    FLAT TIMING FAIL (slow): setup slack -0.477 ns, 2 endpoints, tns -0.711 ns

The first is the top's write data to channel 0, about 3 mm of wire from the
host logic in the middle, which the top's router buffered with a buf_1 and two
inv_2 of 1.5 to 1.8 ns each. Sign-off's slack check of the top, which times
the channel by its Liberty view, reports the same path at -0.908 ns. The
second is seen only flat: sign-off's view-based run gives it +0.312 ns. The
channel's register is clocked at 3.43 ns and the top's capturing AXI4-Lite
register at 2.85 ns, and the channel's output buffer (a buf_1) drives the top's
0.1 pF wire.

The second top is worse. At slow, 89 of the 90 failing endpoints lie across
a channel boundary, of the same three kinds: write data into channel 0 on
clk_host (-0.908 ns), register read data from channel 3 to the AXI4-Lite
slave on clk_half (-0.762 ns, 76 endpoints on clk_half in all) and read
data from channel 0 to the read steer on clk_host (-0.542 ns). At fast, 19
host output ports miss hold by up to 0.103 ns (``host_cpl_data[12]``). Flat,
``at_mean_arrival clk_host`` averages over the channels' clk_host registers
too and picks ``u_channel0/u_write_buffer.u_wr_sync_ack.stage[1]`` as its
reference, clocked at 1.47 ns, while the top's output registers are clocked
at 1.14 ns. The constraints' README leaves exactly that comparison to flat
timing. All of these belong to the top's layout and are the next work there.

Sign-off's parasitics check of the second top fails on 51 nets that share
their names with their driving cells (``forward_line_*``, ``htree_core_*``).
The router's timer reads their parasitics whole, so flat timing does not
count them as unannotated.

Clock pairs
-----------

``runs/clock_pairs.rst`` holds the generated tables of the second run. Every
one of the six ordered pairs is met at both corners in every channel and at
the top, in both runs. With the second top the smallest setup slack in a
channel is clk_half to clk_core, 0.944 ns at slow in ``u_channel1``, and the
smallest hold slack is 0.170 ns (clk_half to clk_core, ``u_channel2``,
fast). The skew at the crossing registers stays within -0.108 and +0.127 ns
inside the channels (-0.086 and +0.125 ns with the first top). At the top
only clk_core to clk_half has paths (444 endpoints), with 0.936 ns of setup slack at slow, and the
other five pairs are printed as not measured.

.. list-table:: Channel u_channel0 with the second top, slack and skew in ns
   :header-rows: 1

   * - launch
     - capture
     - setup slow
     - setup fast
     - hold slow
     - hold fast
     - skew slow (min / max)
     - skew fast (min / max)
   * - clk_core
     - clk_half
     - 2.258
     - 2.717
     - 0.627
     - 0.208
     - -0.078 / 0.045
     - -0.019 / 0.112
   * - clk_core
     - clk_quarter
     - 2.316
     - 2.719
     - 1.321
     - 0.403
     - -0.061 / -0.007
     - 0.033 / 0.057
   * - clk_half
     - clk_core
     - 0.963
     - 4.012
     - 0.501
     - 0.181
     - 0.020 / 0.079
     - -0.008 / 0.019
   * - clk_half
     - clk_quarter
     - 6.941
     - 9.562
     - 0.572
     - 0.234
     - -0.067 / -0.013
     - -0.069 / -0.035
   * - clk_quarter
     - clk_core
     - 3.100
     - 4.847
     - 0.914
     - 0.256
     - 0.073 / 0.082
     - 0.052 / 0.055
   * - clk_quarter
     - clk_half
     - 6.931
     - 9.956
     - 0.733
     - 0.229
     - 0.008 / 0.054
     - 0.038 / 0.054

Targets
-------

All targets that ``scripts/check_targets.py`` measures were met in both runs.
Skew is the spread of the mean of early and late arrival over the flip-flops
of the flat design, and insertion is the late arrival. The figures are those
of the second top, with the first top's in parentheses.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - slow
     - fast
   * - skew clk_core, clk_half, clk_quarter, clk_host
     - 0.6 ns
     - 0.316, 0.431, 0.144, 0.376 (0.380, 0.322, 0.100, 0.218)
     - 0.188, 0.205, 0.081, 0.290 (0.210, 0.119, 0.049, 0.149)
   * - skew among the three NAND-side clocks
     - 0.6 ns
     - 0.448 (0.380)
     - 0.205 (0.210)
   * - insertion from the block pin
     - 5.1 ns
     - 3.587 (3.487)
     - 1.607 (1.531)
   * - insertion from a channel's clock port
     - 2.7 ns
     - 1.410 (1.408)
     - 0.605 (0.604)
   * - channel utilization, final
     - 53% (47% to 55%)
     - 50.2%
     -
   * - layers: channel signals, channel grid, top signals, top grid
     - Metal5, TopMetal1, TopMetal1, TopMetal2
     - met
     -
   * - training loop (bench, +test=train)
     - 5 cycles
     - 3 cycles
     -

The 20 phase counters stand apart from tree balancing by design (their own
spread is 0.548 ns at slow), and the SRAM clock pins arrive 0.31 to 0.86 ns
before the flops' mean at slow. Neither is counted in the skew figures.

Four-state simulation
---------------------

The bench's smoke run in the simulator, four-state and from an unknown start,
passes with the checker ``tb/nfc_x_check.sv`` beside it. No control output
(valid and ready of every port, the PHY's chip enables, CLE, ALE, WE#, RE#,
WP#, the output enables and delay_load, host_nand_reset and host_wr_room) was
unknown in 40,620 samples over the 87.4 us after both resets::

    BENCH PASS
    FOUR-STATE PASS: every control output known in 40620 samples over 87.4 us after reset

Bad inputs
----------

``make test-own-checks`` passed: each check failed on each of its bad inputs
with the expected fault::

    OWN FAIL: nfc_channel: missing build/own/tests/empty/layout/final.v
    OWN FAIL: nfc_channel: the sign-off layout in build/signoff/nfc_channel is not the flow's build/ferdinand_nfc/final.def
    FLAT TIMING FAIL (slow): 12 loaded nets without parasitics (limit 4); ...
    FLAT TIMING FAIL (slow): 2604 flip-flops without a clock; ...
    FLAT TIMING FAIL (slow): setup slack -4.400 ns, 7285 endpoints, tns -15548.700 ns
    CLOCK PAIRS FAIL: unparsed line in tests/cases/own/truncated_pairs.tsv
    CLOCK PAIRS FAIL: missing build/own/tests/none.tsv
    TARGETS FAIL: 10 missed or unmeasurable: skew clk_core slow (3469 flops) 0.316 ns against 0.01 ns; ...
    TARGETS FAIL: 4 missed or unmeasurable: missing build/own/tests/empty/pairs_slow/arrivals.tsv; ...
    FOUR-STATE FAIL: 278959 unknown control output bits in 93003 samples

Not measured
------------

* Flat timing of the shift mode; the runs cover the functional mode alone.
* The typical corner.
* Skew at the SRAM clock pins and at the lockup latches.
* The training loop on layout; the figure is the bench's on RTL.
* The four-state run on the routed netlists, and the reset-alone runs
  (nand_reset, host_reset) in four states.
* Sign-off's whole run of the second top, whose parasitics check fails on 51
  nets (above); its slack check was not run on that layout here.
