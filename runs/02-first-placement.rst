First placement of both levels
==============================

Both levels were synthesized, floorplanned (scan flops swapped in, SRAMs and
pins placed, grid built) and placed with the flow's constraints, at the slow
corner with ideal clocks, 5% derates and the specification's uncertainty. The
channel was placed at NUM_CE = 8 and the top with the channel's placed
abstract. The first run was made on commit 1bd749d, the second after three
RTL fixes, on commit 21761fc.

First run: what missed
----------------------

Three paths missed by a few picoseconds, each for a cause in the RTL:

* channel, clk_host, -0.013 ns: ``wbuf_valid`` to ``u_write_buffer.wr_room``.
  The input, after its 3.5 ns budget, went through a pointer increment, a
  subtraction and a compare in one cycle.
* top, clk_host, -0.022 ns: ``host_desc_valid`` to the descriptor queue's word
  count, an adder straight behind the input.
* top, clk_half, -0.021 ns: ``u_channel3/cpl_valid`` through the completion
  collector's round robin back to ``u_channel3/cpl_ready``, a combinational
  loop across the die that also broke the rule that ready comes from
  registers.

A fourth, ``scan_en`` to ``u_channel3`` (path_delay group, -0.021 ns), moved
between -1.2 and +0.5 ns from one placement to the next: it is a buffer chain
across the top's width and belongs to the clock and scan-enable trees.

Fixes
-----

* The write buffer works out its fill level from registers only; the write
  beat just picks between two ready and room results already computed
  (5e6d97b).
* The SRAM FIFO's count and pointers follow the input register and the read
  one cycle late, so handshakes choose only between register-built flags
  (15c244a).
* The completion collector registers its round-robin grant, so each channel's
  cpl_ready comes from a register (21761fc).

The bench passed all eleven runs after each fix, and the channel's netlist was
proved equal to its RTL after the first.

Figures
-------

WNS in ns per path group (ideal clocks, slow corner):

.. list-table::
   :header-rows: 1

   * - group
     - channel before
     - channel after
     - top before
     - top after
   * - clk_core
     - +0.679
     - +0.506
     - +0.799
     - +0.795
   * - clk_half
     - +0.652
     - +1.482
     - -0.021
     - +1.437
   * - clk_quarter
     - +6.165
     - +7.275
     - +3.047
     - +2.580
   * - clk_host
     - -0.013
     - +1.212
     - -0.022
     - +0.626
   * - clk_half_out
     -
     -
     - +3.477
     - +3.399
   * - asynchronous
     - +1.311
     - +1.309
     - +0.689
     - +0.813
   * - path_delay
     - +1.901
     - +1.652
     - -0.021
     - +0.533

The channel's core is 1,645.92 x 680.40 um, sized from the synthesized area
plus scan (51,471 um2), an allowance of 18% for the tree and repair, and the
SRAMs, at 53%. It is taller than the plan's 550 um because the real registers
are more and larger than the plan's per-cell figure. Placed utilization is
49.2% (18,996 cells, 358,384 um2 of cells). The top's die is 6,912 x 997.9 um,
with the channels 49.92 um apart to stay on the site grid.

Hold at placement fails only at the SRAM data inputs (up to -0.674 ns in the
channel and -0.517 ns at the top), the misses the plan expects and leaves to
delay cells in the hold repair after the clock tree. Nothing was routed, and
the fast corner was not looked at.
