18: Whole runs of release 1.3
============================

``make signoff SIGNOFF_RECORD=--record`` at commit d7640e5, on the layouts of
runs/17 as make rebuilds them from the committed files: both levels' whole
sign-off runs, which wrote runs/signoff.csv, then every own check and the
hand-off. The channel ends in SIGNOFF PASS (29 passed). The top ends in
SIGNOFF OPEN (29 passed): its only open item is the mutant check, 25 of 30
caught, which signoff/pending lists (runs/17). Every own check passed: flat
timing at both corners, clock-pair tables, targets (skew over every sink,
SRAM clock pins included, and the training loop from the sign-off's own
bench log), four-state simulation, the spare check, scan shift of all 24
chains, the PHY-port timing view, the views' comparison, counter_carry and
its fault, the second random seed, the ECO base from history and the
lockstep comparison against revision 02 with its failing case.

Power
-----

.. list-table:: Workload power (mW), release 1.2 (runs/16) and 1.3
   :header-rows: 1

   * - class
     - channel 1.2
     - channel 1.3
     - top with channels 1.2
     - top with channels 1.3
   * - clock
     - 5.675
     - 3.230
     - 7.250
     - 7.290
   * - sequential
     - 15.196
     - 3.985
     - 7.758
     - 3.509
   * - combinational
     - 0.554
     - 0.502
     - 1.456
     - 1.353
   * - macro (the top's counts its channels)
     - 0.220
     - 0.220
     - 86.582
     - 31.746
   * - total
     - 21.645
     - 7.936
     - 103.046
     - 43.898
   * - target
     - 17.3
     - 17.3
     - 82.4
     - 82.4

The channel falls by 63% and the block by 57%. The top's own logic falls
from 16.46 to 12.15 mW: its registers from 7.76 to 3.51 mW, while its clock
trees, mostly the H-trees that drive the sixteen channel clock pins and the
generators, stay at 7.1 mW. By unit (make power-tables, below), the
channel's timing-parameter sets and operation queue, 5.5 mW in release 1.2,
now take 0.26 mW.

Timing, area and the rest
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - channel setup slow / typical / fast (ns)
     - +0.815 / +1.137 / +1.315
     - +0.558 / +0.963 / +1.196
   * - channel hold slow / typical / fast (ns)
     - +0.124 / +0.158 / +0.068
     - +0.245 / +0.164 / +0.091
   * - channel hold in shift mode, worst (ns)
     - +0.068
     - +0.042
   * - top setup slow / typical / fast (ns)
     - +0.369 / +0.980 / +1.339
     - +0.337 / +1.012 / +1.336
   * - top hold slow / typical / fast (ns)
     - +0.284 / +0.204 / +0.102
     - +0.259 / +0.204 / +0.101
   * - top hold in shift mode, worst (ns)
     - +0.100
     - +0.047
   * - flat setup / hold, slow (ns)
     - +0.140 / +0.124
     - +0.334 / +0.246
   * - flat setup / hold, fast (ns)
     - +1.238 / +0.068
     - +1.246 / +0.095
   * - skew, worst domain over every sink, slow (ns)
     - not measured at the SRAM pins
     - 0.356 (clk_host, an SRAM pin to a reset register)
   * - insertion from a channel port / the block pin, slow (ns)
     - 1.341 / 3.291
     - 1.732 / 3.937
   * - channel cells synthesized / placed
     - 16,312 / 19,836
     - 12,741 / 17,524
   * - channel cell area routed (um2)
     - 371,620
     - 361,318
   * - channel die (um)
     - 1,653.6 x 657.72
     - 1,653.6 x 642.6
   * - channel utilization
     - 52.72%
     - 52.99%
   * - top cells synthesized / placed
     - 5,941 / 13,909
     - 3,987 / 12,564
   * - top die (um)
     - 6,912 x 975.24
     - 6,912 x 960.12
   * - IR drop, channel / top
     - 0.074% / 0.118%
     - 0.078% / 0.111%
   * - mutants, channel / top (all, control)
     - 90 / 90%, 90 / 90%
     - 90 / 85%, 83.3 / 85%

Margins more than 20 ps below release 1.2's, with their reasons:

* Channel setup at all corners (slow -257 ps). The worst paths are the PHY
  inputs (phy_dq_in to the port registers), each behind a hold-delay cell of
  0.62 ns at slow. With the gates, the channel's clk_core registers spread
  over 0.10 ns instead of 0.04 ns, and the port registers, which stay free,
  are clocked about 0.06 ns before the mean that the PHY budget counts from,
  so their input hold needs more delay. The relief from the hold margin that
  the top's PHY outputs now get was not tried on the channel's inputs.
* Top setup at slow (-32 ps). The PHY outputs (phy<n>_ce_n and delay taps)
  still pass through hold-delay cells that the repair on the global routes
  puts in (runs/17), and the top's clk_core registers, now balanced to the
  channels at fast, come about 0.1 ns earlier at slow.
* Hold in shift mode (channel -26 ps, top -53 ps, both met). Scan chains now
  pass between gated and free branches of one tree without lockup latches,
  and those branches lie further apart in shift, where every gate is open.

Power tables
------------

Made by ``make power-tables`` from the whole runs' reports and the routed
netlists.

nfc_channel

.. list-table::
   :header-rows: 1

   * - Class
     - mW
     - Share
   * - clock
     - 3.230
     - 40.7%
   * - sequential
     - 3.985
     - 50.2%
   * - combinational
     - 0.502
     - 6.3%
   * - macro
     - 0.219
     - 2.8%
   * - leakage
     - 0.005
     - 0.1%
   * - total
     - 7.936
     - 100%

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Registers mW
     - Logic mW
     - Clock mW
     - Macros mW
     - Total mW
   * - operation queue
     - 1898
     - 632
     - 0.059
     - 0.000
     - 0.000
     - 0.000
     - 0.059
   * - timing engine
     - 2973
     - 553
     - 1.185
     - 0.232
     - 0.000
     - 0.000
     - 1.417
   * - gearbox and randomizer
     - 616
     - 174
     - 0.363
     - 0.053
     - 0.000
     - 0.000
     - 0.416
   * - training
     - 1863
     - 309
     - 0.682
     - 0.089
     - 0.000
     - 0.000
     - 0.771
   * - registers and timing-parameter sets
     - 4101
     - 923
     - 0.194
     - 0.006
     - 0.000
     - 0.000
     - 0.200
   * - write burst buffer and SRAM
     - 1189
     - 326
     - 0.692
     - 0.062
     - 0.000
     - 0.104
     - 0.859
   * - read burst buffer and SRAM
     - 2564
     - 629
     - 0.807
     - 0.033
     - 0.000
     - 0.115
     - 0.955
   * - clock tree and gates
     - 1814
     - 0
     - 0.000
     - 0.000
     - 3.230
     - 0.000
     - 3.230
   * - other
     - 3
     - 3
     - 0.002
     - 0.000
     - 0.000
     - 0.000
     - 0.002
   * - ports and repeaters
     - 407
     - 0
     - 0.000
     - 0.027
     - 0.000
     - 0.000
     - 0.027
   * - spare cells
     - 98
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - fill and taps
     - 40950
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000

.. list-table::
   :header-rows: 1

   * - Register bank
     - Registers
     - mW
   * - u_training.phy_dq_delay
     - 48
     - 0.342
   * - u_read_buffer.g_rd_sync_pointer.u_sync.stage
     - 36
     - 0.173
   * - u_write_buffer.g_wr_sync_pointer.u_sync.stage
     - 36
     - 0.172
   * - u_regs.dq_delay_value
     - 48
     - 0.171
   * - u_read_buffer.capture_data
     - 32
     - 0.167
   * - u_engine.g_rb.u_rb_sync.stage
     - 16
     - 0.117
   * - u_randomizer.lfsr
     - 16
     - 0.088
   * - u_engine.port_dq
     - 8
     - 0.079
   * - u_engine.rq_entry
     - 36
     - 0.069
   * - u_engine.count
     - 8
     - 0.067
   * - u_write_buffer.capture_data
     - 32
     - 0.060
   * - u_gearbox.head_word
     - 32
     - 0.060

ferdinand_nfc with its channels

.. list-table::
   :header-rows: 1

   * - Class
     - mW
     - Share
   * - clock
     - 7.290
     - 16.6%
   * - sequential
     - 3.509
     - 8.0%
   * - combinational
     - 1.353
     - 3.1%
   * - macro
     - 31.746
     - 72.3%
   * - leakage
     - 0.004
     - 0.0%
   * - total
     - 43.898
     - 100%

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Registers mW
     - Logic mW
     - Clock mW
     - Macros mW
     - Total mW
   * - channels
     - 120
     - 0
     - 0.000
     - 0.094
     - 0.000
     - 31.745
     - 31.839
   * - descriptor queue and SRAMs
     - 1424
     - 290
     - 0.936
     - 0.006
     - 0.000
     - 0.001
     - 0.942
   * - descriptor crossing
     - 845
     - 316
     - 0.283
     - 0.001
     - 0.000
     - 0.000
     - 0.284
   * - dispatch
     - 799
     - 196
     - 0.243
     - 0.000
     - 0.000
     - 0.000
     - 0.243
   * - completion collection and crossing
     - 1112
     - 227
     - 0.280
     - 0.001
     - 0.000
     - 0.000
     - 0.280
   * - completion queue and SRAM
     - 814
     - 162
     - 0.529
     - 0.000
     - 0.000
     - 0.000
     - 0.530
   * - write steering
     - 302
     - 76
     - 0.336
     - 0.078
     - 0.000
     - 0.000
     - 0.414
   * - read steering
     - 676
     - 78
     - 0.295
     - 0.284
     - 0.000
     - 0.000
     - 0.578
   * - AXI4-Lite slave
     - 1333
     - 149
     - 0.101
     - 0.007
     - 0.000
     - 0.000
     - 0.108
   * - clock generators
     - 154
     - 33
     - 0.346
     - 0.081
     - 0.000
     - 0.000
     - 0.427
   * - resets
     - 53
     - 20
     - 0.129
     - 0.033
     - 0.000
     - 0.000
     - 0.163
   * - clock tree and gates
     - 872
     - 0
     - 0.000
     - 0.000
     - 7.093
     - 0.000
     - 7.093
   * - other
     - 7
     - 7
     - 0.032
     - 0.000
     - 0.000
     - 0.000
     - 0.032
   * - ports and repeaters
     - 2458
     - 0
     - 0.000
     - 0.964
     - 0.000
     - 0.000
     - 0.964
   * - spare cells
     - 126
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - fill and taps
     - 115086
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000

.. list-table::
   :header-rows: 1

   * - Register bank
     - Registers
     - mW
   * - u_desc_queue.u_fifo.out_data
     - 64
     - 0.369
   * - u_desc_queue.u_fifo.spare_data
     - 64
     - 0.368
   * - u_write_steer.wbuf_data
     - 32
     - 0.246
   * - u_dispatch.op_data
     - 64
     - 0.229
   * - u_read_steer.host_rd_data
     - 32
     - 0.192
   * - u_cpl_queue.u_fifo.out_data
     - 32
     - 0.170
   * - u_cpl_queue.u_fifo.spare_data
     - 32
     - 0.169
   * - u_desc_crossing.u_fifo.g_wr_side_rd_gray.u_sync.stage
     - 12
     - 0.069
   * - u_cpl_collect.u_crossing.g_rd_side_wr_gray.u_sync.stage
     - 12
     - 0.058
   * - u_desc_queue.u_fifo.stored
     - 9
     - 0.052
   * - u_cpl_queue.u_fifo.stored
     - 9
     - 0.052
   * - u_desc_queue.u_fifo.read_pointer
     - 8
     - 0.047
