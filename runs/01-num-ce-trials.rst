Trial synthesis: choosing NUM_CE
================================

The channel was synthesized at the slow corner for NUM_CE = 2, 4, 6 and 8,
with the project's synthesis script (registers kept one to one, same
polarity, tech LEF wire model) on the RTL of commit 452355a, with the NV-DDR read change then in progress in
the engine's working copy. The
channel's own constraints were not written yet, so these runs used a plain
clock file (the four port clocks at their periods, clk_host asynchronous).
The counts are before scan, clock tree and repair.

.. list-table::
   :header-rows: 1

   * - NUM_CE
     - cells
     - without buffers
     - registers
     - cell area (um2)
   * - 2
     - 13,080
     - 12,374
     - 2,930
     - 232,600
   * - 4
     - 14,180
     - 13,314
     - 3,136
     - 251,322
   * - 6
     - 15,208
     - 14,214
     - 3,342
     - 270,095
   * - 8
     - 16,235
     - 15,228
     - 3,548
     - 287,660

Each chip enable adds about 515 cells, mostly the timing set's registers and
the engine's copy multiplexer. NUM_CE = 8 comes nearest the plan's 16,000
cells (235 over), so nfc_pkg now sets NUM_CE = 8. The SRAMs add 192,533 um2.

At NUM_CE = 8 the descriptor's three-bit ce field reaches every chip enable,
so BAD_CE comes only from a timing set whose enable bit is 0.
