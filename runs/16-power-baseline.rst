16: Where the power goes in release 1.2
=======================================

The power check of sign-off was run alone on release 1.2's layouts (the ECO'd
final databases of runs/15, final DEF md5 0e79739e for the channel and
933b336f for the top), each level with its own output folder::

  signoff run signoff/nfc_channel_revision_02.toml --only power --out build/signoff/power_12_nfc_channel
  signoff run signoff/ferdinand_nfc_revision_02.toml --only power --out build/signoff/power_12_ferdinand_nfc

Both ran the workload on the final netlist for its activity, as the whole
runs do, and gave the figures of runs/14 and 15: 21.645 mW for the channel and
103.05 mW for the block. The top's figure counts each channel with its own
run's 21.65 mW. Activity comes from a run without cell delays, so glitch
power is left out, as sign-off notes.

The tables below are made by ``make power-tables`` (scripts/power_table.py)
from each run's report.json and power/instances.tsv and from the routed
netlist. Registers and macros count to their unit by name. Cells that the
netlist leaves without a unit's name (logic, repair and hold buffers) count to
the unit of the first registers that they feed, and the cells that drive
clock pins count to the clock tree. Fill, taps and decap have no power.

Findings
--------

- A channel spends 70% of its power in its registers and 26% in its clock
  tree, and logic and SRAMs share the remaining 4%. The register power is
  almost all clock-pin power of registers that hold their value: the 792
  registers of the timing-parameter sets take 2.83 mW though the workload
  writes them only at its start.
- The largest banks are the timing-parameter sets, the operation queue's
  entries (1.53 mW) and completion entries (0.45 mW), the read buffer's output
  registers and last flags (1.17 mW) and training's windows and taps (1.84 mW
  for 256 registers that change only while training runs).
- The top's own logic spends 16.5 mW, of which 7.1 mW are its clock trees and
  7.8 mW its registers. The descriptor crossing's entries (1.46 mW) and the
  descriptor queue's four read-pipeline banks (1.47 mW) lead.
- The SRAMs take 0.22 mW in a channel and under 1 uW each at the top, so their
  port enables are not where the power is.

These are the reasons for the RTL change of release 1.3 (plan, Power).

Channel
-------

.. list-table::
   :header-rows: 1

   * - Class
     - mW
     - Share
   * - clock
     - 5.675
     - 26.2%
   * - sequential
     - 15.196
     - 70.2%
   * - combinational
     - 0.554
     - 2.6%
   * - macro
     - 0.220
     - 1.0%
   * - leakage
     - 0.005
     - 0.0%
   * - total
     - 21.645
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
     - 2958
     - 632
     - 2.244
     - 0.000
     - 0.000
     - 0.000
     - 2.245
   * - timing engine
     - 3638
     - 553
     - 3.861
     - 0.300
     - 0.000
     - 0.000
     - 4.160
   * - gearbox and randomizer
     - 836
     - 174
     - 0.571
     - 0.088
     - 0.000
     - 0.000
     - 0.659
   * - training
     - 1852
     - 309
     - 2.215
     - 0.007
     - 0.000
     - 0.000
     - 2.223
   * - registers and timing-parameter sets
     - 4637
     - 923
     - 3.301
     - 0.005
     - 0.000
     - 0.000
     - 3.305
   * - write burst buffer and SRAM
     - 1425
     - 326
     - 0.971
     - 0.084
     - 0.000
     - 0.105
     - 1.160
   * - read burst buffer and SRAM
     - 3331
     - 629
     - 2.023
     - 0.055
     - 0.000
     - 0.116
     - 2.193
   * - clock tree and gates
     - 762
     - 0
     - 0.000
     - 0.000
     - 5.675
     - 0.000
     - 5.675
   * - other
     - 3
     - 3
     - 0.010
     - 0.000
     - 0.000
     - 0.000
     - 0.010
   * - ports and repeaters
     - 298
     - 0
     - 0.000
     - 0.014
     - 0.000
     - 0.000
     - 0.014
   * - spare cells
     - 98
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - fill and taps
     - 43813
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
   * - u_regs.tset
     - 792
     - 2.832
   * - u_op_queue.op_entries
     - 427
     - 1.526
   * - u_read_buffer.out_data
     - 128
     - 0.715
   * - u_read_buffer.g_last.last_flags
     - 256
     - 0.457
   * - u_op_queue.cpl_entries
     - 128
     - 0.452
   * - u_training.run_length
     - 56
     - 0.402
   * - u_training.best_length
     - 56
     - 0.400
   * - u_training.run_start
     - 48
     - 0.346
   * - u_training.best_start
     - 48
     - 0.344
   * - u_training.phy_dq_delay
     - 48
     - 0.343
   * - u_engine.rq_entry
     - 36
     - 0.229
   * - u_engine.timeouts
     - 32
     - 0.229

Top with its channels
---------------------

.. list-table::
   :header-rows: 1

   * - Class
     - mW
     - Share
   * - clock
     - 7.250
     - 7.0%
   * - sequential
     - 7.758
     - 7.5%
   * - combinational
     - 1.456
     - 1.4%
   * - macro
     - 86.582
     - 84.0%
   * - leakage
     - 0.004
     - 0.0%
   * - total
     - 103.046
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
     - 127
     - 0
     - 0.000
     - 0.092
     - 0.000
     - 86.582
     - 86.674
   * - descriptor queue and SRAMs
     - 1786
     - 289
     - 1.653
     - 0.009
     - 0.000
     - 0.001
     - 1.662
   * - descriptor crossing
     - 1229
     - 316
     - 1.741
     - 0.004
     - 0.000
     - 0.000
     - 1.745
   * - dispatch
     - 942
     - 196
     - 0.700
     - 0.000
     - 0.000
     - 0.000
     - 0.701
   * - completion collection and crossing
     - 1332
     - 227
     - 0.816
     - 0.001
     - 0.000
     - 0.000
     - 0.817
   * - completion queue and SRAM
     - 1002
     - 161
     - 0.860
     - 0.010
     - 0.000
     - 0.000
     - 0.870
   * - write steering
     - 430
     - 76
     - 0.475
     - 0.120
     - 0.000
     - 0.000
     - 0.595
   * - read steering
     - 894
     - 78
     - 0.466
     - 0.380
     - 0.000
     - 0.000
     - 0.846
   * - AXI4-Lite slave
     - 1515
     - 149
     - 0.534
     - 0.011
     - 0.000
     - 0.000
     - 0.546
   * - clock generators
     - 167
     - 33
     - 0.347
     - 0.078
     - 0.000
     - 0.000
     - 0.425
   * - resets
     - 59
     - 20
     - 0.129
     - 0.035
     - 0.000
     - 0.000
     - 0.164
   * - clock tree and gates
     - 591
     - 0
     - 0.000
     - 0.000
     - 7.058
     - 0.000
     - 7.058
   * - other
     - 7
     - 7
     - 0.036
     - 0.000
     - 0.000
     - 0.000
     - 0.036
   * - ports and repeaters
     - 2212
     - 0
     - 0.000
     - 0.908
     - 0.000
     - 0.000
     - 0.908
   * - spare cells
     - 126
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - fill and taps
     - 118250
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
   * - u_desc_crossing.u_fifo.entry
     - 256
     - 1.461
   * - u_dispatch.dispatched
     - 128
     - 0.458
   * - u_cpl_collect.u_crossing.entry
     - 128
     - 0.425
   * - u_desc_queue.u_fifo.read_data
     - 64
     - 0.367
   * - u_desc_queue.u_fifo.spare_data
     - 64
     - 0.367
   * - u_desc_queue.u_fifo.out_data
     - 64
     - 0.366
   * - u_desc_queue.u_fifo.stage_data
     - 64
     - 0.365
   * - u_dispatch.op_data
     - 64
     - 0.228
   * - u_write_steer.wbuf_data
     - 32
     - 0.217
   * - u_read_steer.host_rd_data
     - 32
     - 0.190
   * - u_read_steer.spare_data
     - 32
     - 0.186
   * - u_write_steer.spare_data
     - 32
     - 0.185
