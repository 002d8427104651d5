Own checks on the first routed levels
=====================================

The project's own checks cover what sign-off does not: flat timing across
the hierarchy, the clock-pair tables, the targets that sign-off does not
measure (skew, insertion, channel utilization, layers, the training loop) and
a four-state simulation. They were first run on the routed channel
(``build/nfc_channel/final.*`` of 08:08) and the routed top of 08:23, with
the parasitics that sign-off extracted from those layouts: the channel's in
its whole run (``build/signoff/nfc_channel``) and the top's in a run of the
slack checks alone (``build/signoff/ferdinand_nfc.quick``, passed as
``OWN_TOP_SIGNOFF``). The make targets are in ``scripts/own.mk``, and each
check was seen to fail on its bad inputs (``make test-own-checks``, listed in
``tests/cases/own/README.rst``).

Flat timing
-----------

Both netlists are linked as one hierarchy, the top's parasitics are read at
the top and the channel's under each of ``u_channel0`` to ``u_channel3``, and
the top's functional SDC is read with the channel's crossing exceptions,
whose patterns match inside all four channels. Every loaded net carried
parasitics (357 drivers without them, all of them unused SRAM outputs, the
unread bits 1:0 of the AXI4-Lite addresses and the top generator's unused
quarter gate), and every flip-flop had a clock.

.. list-table:: Slack by capturing clock (ns)
   :header-rows: 1

   * - clock
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - clk_core
     - 0.037
     - 0.388
     - 1.301
     - 0.131
   * - clk_half
     - -0.234
     - 0.358
     - 1.622
     - 0.093
   * - clk_quarter
     - 1.686
     - 0.204
     - 2.056
     - 0.063
   * - clk_host
     - -0.477
     - 0.257
     - 2.254
     - 0.083
   * - clk_half_out
     - 3.448
     - 0.345
     - 5.312
     - 0.071
   * - clk_phase
     - 0.185
     - 0.544
     - 2.715
     - 0.190

The slow corner fails on two paths, both across a channel boundary. Hold
holds at both corners, and the fast corner passes::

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
channel's register clocks at 3.43 ns and the top's capturing AXI4-Lite
register at 2.85 ns, and the channel's output buffer (a buf_1) drives the top's
0.1 pF wire. Both belong to the top's layout and are the next work there.

Clock pairs
-----------

``runs/clock_pairs.rst`` holds the generated tables. Every one of the six
ordered pairs is met at both corners in every channel. The smallest setup
slack among them is clk_half to clk_core, 0.943 ns at slow in
``u_channel1``, and the smallest hold slack is 0.178 ns (clk_half to
clk_core, ``u_channel2``, fast). The skew at the crossing registers stays
within -0.086 and +0.125 ns inside the channels. At the top only clk_core to
clk_half has paths (the clock generators' reset registers), and the other
five pairs are printed as not measured.

.. list-table:: Channel u_channel0, slack and skew in ns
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
     - 2.269
     - 2.717
     - 0.617
     - 0.205
     - -0.068 / 0.111
     - -0.016 / 0.124
   * - clk_core
     - clk_quarter
     - 2.316
     - 2.719
     - 1.228
     - 0.387
     - 0.001 / 0.054
     - 0.044 / 0.068
   * - clk_half
     - clk_core
     - 0.953
     - 4.009
     - 0.512
     - 0.184
     - 0.010 / 0.069
     - -0.012 / 0.016
   * - clk_half
     - clk_quarter
     - 6.937
     - 9.561
     - 0.577
     - 0.235
     - -0.071 / -0.017
     - -0.070 / -0.037
   * - clk_quarter
     - clk_core
     - 3.095
     - 4.846
     - 0.921
     - 0.258
     - 0.067 / 0.076
     - 0.050 / 0.053
   * - clk_quarter
     - clk_half
     - 6.936
     - 9.957
     - 0.729
     - 0.228
     - 0.013 / 0.058
     - 0.039 / 0.055

Targets
-------

All targets that ``scripts/check_targets.py`` measures were met. Skew is the
spread of the mean of early and late arrival over the flip-flops of the flat
design, and insertion is the late arrival.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - slow
     - fast
   * - skew clk_core, clk_half, clk_quarter, clk_host
     - 0.6 ns
     - 0.380, 0.322, 0.100, 0.218
     - 0.210, 0.119, 0.049, 0.149
   * - skew among the three NAND-side clocks
     - 0.6 ns
     - 0.380
     - 0.210
   * - insertion from the block pin
     - 5.1 ns
     - 3.487
     - 1.531
   * - insertion from a channel's clock port
     - 2.7 ns
     - 1.408
     - 0.604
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
spread is 0.486 ns at slow), and the SRAM clock pins arrive 0.27 to 0.67 ns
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

Not measured
------------

* Flat timing of the shift mode; the runs cover the functional mode alone.
* The typical corner.
* Skew at the SRAM clock pins and at the lockup latches.
* The training loop on layout; the figure is the bench's on RTL.
* The four-state run on the routed netlists, and the reset-alone runs
  (nand_reset, host_reset) in four states.
* The top was being routed again while these ran, so the top's figures belong
  to its layout of 08:23, not to the next one.
