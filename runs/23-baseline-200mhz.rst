23: release 1.3's layouts timed at 200 MHz
==========================================

Before changing anything for the 200 MHz grade we timed release 1.3's final
layouts (the release run of runs/21, DEFs dd495a80 and 933d4535) with the
200 MHz constraints: clk_core 5.000 ns, clk_half 10 ns, clk_quarter 20 ns,
uncertainty and budgets as before. Flat timing across both levels
(``scripts/timing_classes.tcl``, which sorts every endpoint within 1 ns of
failing into a class) was run on the parasitics that the release run's
sign-off extracted, at slow for setup and at fast for hold. The channel was
also timed alone by sign-off (``--only timing``) with its own budgets.

Commands, on a copy of the release run's build folder (``make
timing-classes`` runs ``scripts/timing_classes.tcl`` at both corners)::

    NFC_GRADE=200 make flat-timing OWN=build/baseline200/own
    NFC_GRADE=200 make timing-classes OWN=build/baseline200
    NFC_GRADE=200 signoff run signoff/nfc_channel.toml --only timing \
      --out build/baseline200/channel

Classes
-------

Setup at slow, hold at fast, flat. A class with no endpoint within 1 ns of
failing is not listed at that corner.

.. list-table::
   :header-rows: 1

   * - class
     - setup WNS (ns)
     - failing
     - hold WNS (ns)
     - failing
     - worst path
   * - PHY inputs
     - -0.682
     - 36
     - 0.139
     - 0
     - phy3_dq_in[4] to u_channel3/u_engine.port_dq[4]
   * - PHY outputs (with hold-delay cells)
     - -0.632
     - 292
     - 0.131
     - 0
     - u_channel2/u_training.phy_dq_delay[20] to phy2_dq_delay[20]
   * - clk_core, channel timing engine
     - 0.236
     - 0
     - 0.122
     - 0
     - u_engine.state[2] to u_engine.count[4]
   * - clk_core, training compare and window update
     - 0.479
     - 0
     - 0.134
     - 0
     - u_training.beat[0] to the best_length bank gate
   * - clk_core, top clock generators (restart)
     - -0.373
     - 9
     - 0.198
     - 0
     - u_reset_ctrl.restart to u_clock_gen2.hold[1]
   * - clk_core to clk_half
     - -0.071
     - 20
     - 0.162
     - 0
     - u_clock_gen_top.rst_half_n to u_axil_slave RESET_B (recovery)
   * - clk_half to clk_core
     - 0.156
     - 0
     - 0.160
     - 0
     - u_op_queue.op_head[3] to u_engine.t_timeout[0]
   * - other NAND-side crossings
     - over 1
     - 0
     - 0.170
     - 0
     - clk_half to clk_quarter, gearbox to read buffer
   * - clk_half inside a channel
     - 0.533
     - 0
     - 0.106
     - 0
     - u_axil_slave.cfg_write to u_regs.cfg_rdata[1]
   * - host ports
     - 0.797
     - 0
     - 0.120
     - 0
     - host_nand_reset_ack to u_write_steer.wbuf_valid[2]
   * - AXI4-Lite ports
     - over 1
     - 0
     - 0.101
     - 0
     - u_axil_slave.axil_rdata[31] to axil_rdata[31]

Flat timing in all: setup -0.682 ns with 357 failing endpoints (TNS
-156.9 ns), hold met with 0.095 ns at worst. Every hold class passes, so the
grade is a setup problem, and apart from the restart paths and one reset
recovery it is a PHY problem.

The channel alone, with its 166 MHz budgets at 200 MHz, fails setup at
cfg_valid to u_regs.cfg_rdata[10] (-0.547 ns, its clk_half budget of 6.0 ns
now leaves 4.0 ns inside), its PHY outputs (-0.234 ns against 4.2 ns
outside) and at typical one PHY input (-0.061 ns).

PHY paths
---------

The worst output, slow corner (times from the clk_core pin)::

    u_channel2/u_training.phy_dq_delay[20]/CLK       3.607   port register, late derate
    .../Q (sg13g2_sdfrbpq_1)                   0.433  4.040
    u_channel2/output3340/X (sg13g2_buf_1)     0.162  4.202
    output6346/X (sg13g2_dlygate4sd3_1)        0.731  4.933   hold-delay cell at the top
    reference u_clock_gen1.rst_quarter_n/CLK          3.344   early derate, plus 5.000
    required 5.000 + 3.344 - 0.181 + 0.039 - 3.900    4.302   slack -0.632

The worst input::

    reference register, late derate                   3.696, plus 3.900
    input6040/X (sg13g2_dlygate4sd1_1)          0.239
    hold12745/X (sg13g2_dlygate4sd1_1)          0.243
    u_channel3/input3193/X (sg13g2_dlygate4sd2_1) 0.331
    u_channel3/u_engine.port_dq[4]/D                  8.411
    capture clock, early derate 3.242 + 5.000, uncertainty -0.181,
    setup -0.332                                      7.729   slack -0.682

Three things stand between these paths and the 1.1 ns that the PHY leaves
inside the block:

#. Hold-delay cells with surplus. The PHY outputs carry 0.73 ns of delay cell
   at slow and keep 0.13 ns of hold at fast; the inputs pass three delay
   cells (0.81 ns at slow) and keep 0.14 ns. The flow repairs hold to a
   margin of 0.1 ns at both levels, and the top's outputs alone were exempt.
#. The 5% derates on about 3.5 ns of clock insertion. The reference register
   and a port register share only the root and drop of the clk_core H-tree
   (0.41 ns at slow), so the derates cost about 0.31 ns at slow and 0.14 ns
   at fast. The input paths get no credit for the shared part.
#. The balance of the reference against the port registers. Raw, the
   capture register of the worst input is 0.11 ns ahead of the reference at
   slow and 0.02 ns behind it at fast, because the top's registers are
   balanced to the channels at fast with chains of small buffers.

What is decided from this record is in the plan (The 200 MHz grade).
