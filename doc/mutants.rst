====================================
ferdinand-nfc: mutants and coverage
====================================

ferdinand-nfc has one self-checking bench, ferdinand_nfc_tb. It drives the top
from its ports and compares the NAND bus records, the host read data and the
completions with the reference model. The channel partition nfc_channel is
judged through the same bench, as the first of the four channels inside the
top, so a fault in the channel counts as caught only when it shows at the
top's ports.

The sign-off's mutants check plants one fault at a time in the RTL of the
level under test, such as an operator, condition, constant or register bit
that is inverted or stuck, or a lost reset. It runs every bench run on each
mutant, and a mutant is caught when some run fails or hangs. The bars are 26
of 30 mutants drawn over all modules and 14 of 20 drawn from control logic. A mutant that a proof shows
to change no output is replaced by another draw. The coverage check asks for
90% of the RTL's lines and branches over all runs together.

This note answers every mutant of the present draw that the bench did not
catch before, and every branch that the runs did not reach, with the test that
now catches or reaches it or the reason why none can.

Runs
====

The counts before are those of the last whole sign-off runs of each level,
read from their reports and not repeated. The counts after come from runs
on the RTL only, with the testbench, model and bench lists of the round that
added the ``handshake`` run. The two levels ran side by side, two cores each,
with OUT a separate folder under build/ so that the sign-off's own folders
stayed untouched::

   signoff run signoff/nfc_channel.toml --only bench,coverage,mutants -j 2 --out OUT
   signoff run signoff/ferdinand_nfc.toml --only bench,coverage,mutants -j 2 --out OUT

While the tests were written, single mutants ran on a copy of the drawn
mutant netlists, built with the bench as it then was. Three earlier runs of
the commands above were stopped when the bench changed under them. Only the two
runs above give the counts after.

For release 1.0 the handshake run's bounds now come from the specification,
and a long run outside the sign-off's list reaches the carry of OPS_DONE. The
same two commands ran again with four cores each (``-j 4``), one level after
the other, on the RTL of release 1.0 and the bench as it is now. The
top's run took 869 s and the channel's 642 s, and both ended with bench,
coverage and mutants passed. The rows "release 1.0" give their counts.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - all mutants caught
     - control mutants caught
     - lines
     - branches
   * - nfc_channel
     - before (whole run)
     - 26 of 30
     - 18 of 20
     - 1127 of 1145
     - 522 of 533
   * - nfc_channel
     - after
     - 28 of 30
     - 18 of 20
     - 1133 of 1145
     - 526 of 533
   * - nfc_channel
     - release 1.0
     - 27 of 30
     - 18 of 20
     - 1133 of 1145
     - 526 of 533
   * - ferdinand_nfc
     - before (whole run)
     - 26 of 30
     - 18 of 20
     - 1479 of 1499
     - 679 of 691
   * - ferdinand_nfc
     - after
     - 27 of 30
     - 18 of 20
     - 1487 of 1499
     - 684 of 691
   * - ferdinand_nfc
     - release 1.0
     - 27 of 30
     - 18 of 20
     - 1487 of 1499
     - 684 of 691

The draw depends only on the RTL, which did not change, and every run drew
the same mutants as before. The bench check passed at both levels with all
twelve runs, and so did the coverage check. The channel lost mutant 5 in the
release 1.0 round (Mutants not caught before). The sign-off's mutants check
still counts top mutant 30 as surviving, because the run that catches it is
not among the twelve that the check runs.

Changes to the bench
====================

One run, ``+test=handshake``, was added to the bench lists of both levels,
which now hold twelve runs, the most that the bench may have. It simulates 62 us in
about half a second.

* It holds host_cpl_ready low while 300 rejected descriptors for channel 0
  complete, more than the top's 256-entry completion queue holds. The
  channel's own completion queue then fills, and it drains alone while its
  engine posts more.
* It applies rst_host_n for five clk_host cycles and for 100, and rst_nand_n
  with nothing presented to the host, each time with one rejected descriptor
  per channel waiting. In that round the first completion had to come within
  the measured latency plus one cycle of each clock, and host_wr_room no
  earlier than the 14th clk_host edge after rst_host_n. The run now checks
  the specification's figures instead (Flush bounds from the specification).
* It applies rst_host_n while a channel discards the words of a program that
  its disabled timing set rejects.
* It raises test_mode with both resets low for 300 clk_core cycles. Shift
  mode runs every register from clk_core, so a host or AXI4-Lite output that
  changes while clk_core is low fails the run.

The reset checks of every run (quiet host ports, AXI4-Lite held off) now pause
while test_mode is high, since shift mode holds every internal reset inactive.

The ``train`` run has a third sweep in which every DQ bit has two windows,
the second shorter than, as long as or longer than the first. The PHY model
takes a second window per bit for it, and the reference model now finds the
longest run of passing steps, the first of equally long ones, over both.
The sweep adds about 0.2 s to the run.

Flush bounds from the specification
-----------------------------------

The specification now gives the latency of the flush handshake in edges of
the clocks involved (Interface specification, Flush latency), and the
``handshake`` run checks those figures instead of the measured latencies.

* After each host reset and after the NAND reset, host_wr_room of every
  channel must rise exactly on the clk_host edge that the specification
  gives. The bench logs the edges of clk_host and clk_core and takes clk_half
  from clk_half_out, with clk_quarter on every second clk_half edge from the
  restart on. In simulation every synchronizer takes its nominal number of
  edges, so the earliest and latest figures meet. The run that cuts a
  discarded program now checks host_wr_room too.
* After the NAND reset, with host_nand_reset_ack held high, host_nand_reset
  must fall on clk_host edge 4 after clk_core edge 27 after rst_nand_n rises.
* The first completion of the BAD_OPs that waited through a reset must come no
  later than the end of the last flush plus the latency of the same BAD_OP on
  the idle block, one clk_half and one clk_host cycle. The run measures that
  latency on each channel before the resets and takes the largest, 255.6 ns.

The limits of the first completion grew from 428.5 to 479.5 ns after the short
host reset, from 368.4 to 444.2 ns after the long one and from 496.2 to
568.3 ns after the NAND reset. The idle latency counts the descriptor queue
and the descriptor crossing, about 88 ns, which a descriptor that waited
through the reset has mostly passed already. The run's first completions
came at 372.1, 334.6 and 461.6 ns, as before.

Long run of the operation counters
----------------------------------

The ``counter_carry`` run sends 65,636 rejected descriptors (BAD_OP, the
fastest operations there are) to each channel and reads OPS_DONE,
DISPATCHED_n and COMPLETED at 65,535, 65,536 and 65,636 completions a
channel. It checks 262,544 operations in 5.9 ms of simulated time. The
sign-off's bench check takes twelve runs at most and about 40 seconds for all
of them, and the list is full, so the run is not in it. ``make bench-long``
runs it in the simulator in 125 to 148 s, compilation included, depending on
the load of the machine, and ``make signoff`` and CI run that target. In Verilator the run takes 42 s,
after about 4.5 minutes of building the bench with four jobs.

``make test-bench-long`` applies tests/cases/mutants/ops_carry_bit6.patch,
the change of top mutant 30 in every channel, to a copy of the RTL and runs
``counter_carry`` there. It must fail, and it did, in 119 to 153 s::

   register 19c reads 0001ffff, expected 0000ffff (mask ffffffff)

The sign-off's mutants check does not run ``counter_carry``, so it still
counts top mutant 30 as surviving.

Opcode 7 on a disabled set
--------------------------

The reference model gave BAD_CE for a descriptor with opcode 7 whose timing
set is disabled. The specification (Descriptor format) gives BAD_OP for
opcode 7 whatever its ce, and so does the RTL. No earlier run issued opcode 7
to a disabled set, so the fault never showed. The model is corrected.

Mutants not caught before
=========================

The change column quotes the mutants check. "Equivalent" in the last column
is an argument written here that the mutant cannot change what the ports
show. Where the check itself proved a mutant equivalent, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 8 5 37 10 10 30

   * - level
     - no.
     - change
     - before
     - now
     - test or reason
   * - nfc_channel
     - 4
     - ``rtl/nfc_randomizer.sv:116: u_engine.rd_byte_valid stuck at 1 as the condition of 'if (rd_byte_valid) begin', in the logic of u_randomizer.out_byte``
     - equivalent (proved)
     - equivalent (proved)
     - Proved by the check. out_byte is read downstream only while out_valid is high, and out_valid is set only after a cycle with rd_byte_valid high, in which the original loads out_byte too.
   * - nfc_channel
     - 5
     - ``rtl/nfc_flush_ctrl.sv:35: u_read_buffer.u_rd_flush.other_ack_last stuck at 1 in 'other_ack_last & ~other_ack', in the logic of u_read_buffer.u_rd_flush.start``
     - survived
     - survived
     - Caught by the measured limit of the ``handshake`` run, and no longer by the specified one. The host side of the read buffer restarts its flush in every cycle while the NAND side's ack is low, so its own ack and the end of host_abort come about 100 ns later. That shows at the ports only in the time of the first completion. After the short rst_host_n it came after 469.9 ns, against the measured limit of 428.5 ns and the specified one of 479.5 ns, and after the NAND reset after 559.3 ns against 567.1 ns.
   * - nfc_channel
     - 8
     - ``rtl/nfc_sync.sv:14: u_read_buffer.g_wr_sync_pointer[8].u_sync.stage is never reset``
     - equivalent (proved)
     - equivalent (proved)
     - Proved by the check. The stages load the read side's pointer bit on every clk_quarter edge, reset or not, and the read side clears that pointer as soon as it sees the write side's flush, so they hold zero when the reset ends, as reset stages would.
   * - nfc_channel
     - 14
     - ``rtl/nfc_timing_engine.sv:685: u_engine.fbuf_avail inverted in '!fbuf_avail', in the logic of u_engine.state``
     - survived
     - survived, equivalent
     - Equivalent. A byte enters the fetch buffer only at the end of a cycle with phase[0] low, and in ST_DISCARD every cycle with a byte in the buffer pops one, so the buffer holds at most one byte there. The first cycle in which fetch_left reads zero therefore has phase[0] high and one byte in the buffer. The mutant enters ST_CPL at the end of that cycle, one clk_core cycle early, in a cycle with phase[0] low where cpl_post cannot fire. The original enters ST_CPL a cycle later, and both post the completion in the same cycle. The buffer is empty in both, and nothing else tells an empty ST_DISCARD from ST_CPL.
   * - nfc_channel
     - 18
     - ``rtl/nfc_timing_engine.sv:826: u_engine.ops_low_full is never reset``
     - equivalent (proved)
     - equivalent (proved)
     - Proved by the check. ops_low_full is loaded on every edge from ops_done, which the reset holds at zero, and it is read only together with count_op, which the reset clears.
   * - nfc_channel
     - 21
     - ``rtl/nfc_chan_regs.sv:145: 'tset_index == 3'(k)' stuck at 1, in the logic of u_regs.read_value``
     - equivalent (proved)
     - equivalent (proved)
     - Proved by the check. The forced compare is the loop's first (k = 0). For any other index the matching k comes later in the loop and overrides it.
   * - nfc_channel
     - 24
     - ``rtl/nfc_timing_engine.sv:975: u_engine.bad_op stuck at 0 in '!bad_op', in the logic of u_engine.train_start``
     - equivalent (proved)
     - equivalent (proved)
     - Proved by the check. train_start also needs opcode TRAIN, and bad_op is opcode 7, so !bad_op is 1 wherever it matters.
   * - nfc_channel
     - 29
     - ``rtl/nfc_timing_engine.sv:128: '~|value[7:1]' stuck at 1, in the logic of u_engine.t_post``
     - equivalent (proved)
     - equivalent (proved)
     - Proved by the check. In the mutated netlist bit 0 of t_post becomes value[0], so a timing value of 0 gives t_post = 0 instead of 1. t_post_one is 1 for both, and a count whose last flag is set is never read.
   * - nfc_channel
     - 34
     - ``rtl/nfc_flush_ctrl.sv:49: u_write_buffer.u_wr_flush.ack stuck at 1``
     - survived
     - caught
     - ``handshake``. The host side of the write buffer leaves its flush as soon as it sees the NAND side's ack, without its own six cycles of zero pointer. After the 100-cycle rst_host_n host_wr_room rose 63.9 ns after rst_host_n, on clk_host edge 9, where the specification gives edge 17 (124.0 ns).
   * - nfc_channel
     - 35
     - ``rtl/nfc_timing_engine.sv:1110: bit 6 of the value after 'if (phase[0]) begin' inverted, in the logic of u_engine.rd_byte (Yosys's $mux, pin Y, bit 6 of 8)``
     - survived
     - survived, equivalent
     - Equivalent under the channel's clocking. rd_byte is read only by the randomizer's clk_half register, in a cycle after rd_byte_valid. The mutant inverts bit 6 of rd_byte on every clk_core edge, so the bit is wrong after the edges where phase[0] was 1 and right after the others. The phase copy resets to 3 and the three NAND-side domains leave reset together one edge before the first clk_half edge (specification, Reset inputs), so clk_half rises only on edges where phase[0] is 1 and always samples the value that the edge before left right. With clk_half at another phase to clk_core the mutant would show.
   * - nfc_channel
     - 93
     - ``rtl/nfc_flush_ctrl.sv:49: u_read_buffer.u_wr_flush.zero_cycles is never reset``
     - equivalent (proved)
     - equivalent (proved)
     - Proved by the check. While the reset holds flush high and ack and flush_seen low, every edge takes the start arm or the !flush_seen arm, and both clear zero_cycles.
   * - nfc_channel
     - 100
     - ``rtl/nfc_training.sv:169: u_engine.train_start stuck at 0 as the condition of 'if (train_start) begin', in the logic of u_training.best_start``
     - survived
     - survived, equivalent
     - Equivalent. best_start reaches an output only through centre, and only for a bit whose best_length is not zero. train_start clears best_length in the unmutated logic, and every later write that makes best_length non-zero writes best_start in the same cycle, so a best_start written in a train_start cycle is overwritten before it is read.
   * - nfc_channel
     - 106
     - ``rtl/nfc_training.sv:63: '(state == T_COLLECT) && train_burst' stuck at 1, in the logic of u_training.beat_take``
     - survived
     - survived, equivalent
     - Equivalent under the PHY's contract. beat_take becomes port_dq_valid alone. The PHY returns a byte only for a read strobe that asked for it (specification, PHY ports), and in a training step the only read is the eight-byte burst, whose beats all come in T_COLLECT with train_burst high. Outside T_COLLECT beat is 0 after every whole burst, so the window update, which needs beat == 7, does not fire. After an aborted training beat may stay at 7 and later reads may change the windows, but train_start clears run_length and best_length before they are read again, and run_start and best_start are rewritten with them. A PHY that raised phy_dq_in_valid without a strobe would show the mutant.
   * - ferdinand_nfc
     - 0
     - ``rtl/nfc_sram_2p256x32.sv:18: u_channel0.u_read_buffer.g_write_b.u_sram.a_read stuck at 1 at pin A_REN of u_channel0.u_read_buffer.g_write_b.u_sram.u_sram``
     - set aside
     - set aside
     - Set aside by the check's rule for RAMs, as reads that no output uses. The read side captures the SRAM's output only on the edge after a read that it issued, before an extra read can change it.
   * - ferdinand_nfc
     - 6
     - ``rtl/ferdinand_nfc.sv:242: '~cpl_host_flushing' stuck at 1 in '~desc_host_flushing & ~cpl_host_flushing', in the logic of u_host_nand_reset.flush_idle``
     - survived
     - survived, equivalent
     - Equivalent. flush_idle matters only while host_nand_reset is high, that is after a NAND-side reset. That reset starts both crossings' flushes at once. Their NAND sides share clk_half and the reset and clear their pointers together, and their host sides share clk_host and see both flushes through two stages and both pointers through four, so the two host sides count their six cycles on the same edges. After the release both NAND sides do the same with host pointers that are already zero, since rst_nand_n lasts at least four clk_quarter cycles (specification, Reset inputs). cpl_host_flushing therefore falls on the edge where desc_host_flushing falls. In the runs of the ``handshake`` test its latencies were the same as without it.
   * - ferdinand_nfc
     - 18
     - ``rtl/nfc_flush_ctrl.sv:58: u_channel0.u_read_buffer.u_wr_flush.ack stuck at 1 in 'end else if (flush && !ack) begin', in the logic of u_channel0.u_read_buffer.u_wr_flush.ack``
     - survived
     - survived, equivalent
     - Equivalent. The mutated arm is taken when flush is low or ack is high, and there the mutant loads ack with 1 where the original holds it. Reset and start set flush and clear ack together, flush falls only while ack is set, and ack is cleared only by reset and start, so flush low with ack low never occurs after a reset and ack is 1 wherever the arm is taken.
   * - ferdinand_nfc
     - 24
     - ``rtl/nfc_clock_mux.sv:9: u_clock_gen_top.g_forward.u_gate_forward.clk inverted at pin A1 of u_clock_mux.u_mux``
     - survived
     - caught
     - ``handshake``. In shift mode the clk_host tree runs from the inverted clk_core, and a host output changed while clk_core was low.
   * - ferdinand_nfc
     - 30
     - ``rtl/nfc_timing_engine.sv:838: u_channel1.u_engine.ops_done[6] stuck at 1 in '&ops_done[15:0]', in the logic of u_channel1.u_engine.ops_low_full (Yosys's $reduce_and, pin A, bit 6 of 16)``
     - survived
     - survived in the check, caught by ``counter_carry``
     - ``counter_carry``, outside the sign-off's runs. OPS_DONE of channel 1 shows the mutant only after 65,471 completions on that channel, when the upper half counts early, and the run reads 0x0001FFFF where 0x0000FFFF is due. It needs 5.9 ms of simulated time, 125 to 148 s in the simulator and 42 s in Verilator, beyond the bench's budget of 40 seconds for all runs, so the sign-off's check still counts the mutant as surviving. ``make test-bench-long`` shows the run failing on the same change.
   * - ferdinand_nfc
     - 91
     - ``rtl/nfc_read_steer.sv:79: u_read_steer.spare_valid is never reset``
     - survived
     - survived, equivalent
     - Equivalent. Without its reset spare_valid still takes its next value on every clk_host edge, and under reset that value is 0, because rbuf_ready is held at 0 (so take is 0) and host_rd_valid is held at 0 (so out_free is 1). The top's host reset lasts at least four clk_host edges after rst_host_n rises (three synchronizer stages and one register), so spare_valid is 0 when the reset ends, and it drives no output combinationally in the meantime.
   * - ferdinand_nfc
     - 95
     - ``rtl/nfc_timing_engine.sv:577: 'next_kind == K_READ_STATUS' stuck at 1, in the logic of u_channel0.u_engine.slots_load``
     - equivalent (proved)
     - equivalent (proved)
     - Proved by the check. The slot counter is read only in data phases, and each data phase starts with the step that loads it in the original too, so loads at other steps are overwritten before use.
   * - ferdinand_nfc
     - 96
     - ``rtl/nfc_flush_ctrl.sv:65: bit 1 of 'zero_cycles + 3'd1' inverted in 'ack <= 1'b1;', in the logic of u_channel3.u_read_buffer.u_wr_flush.zero_cycles (Yosys's $mux, pin A, bit 1 of 3)``
     - survived
     - survived, equivalent
     - Equivalent. zero_cycles counts 0, 3, 6, 5, so the NAND side of channel 3's read buffer sets ack after four cycles of zero pointer instead of six, and still ends at 5. Both burst buffers of a channel see every reset together on the same clocks, and their NAND sides see the host side's flush and zero pointer on the same edges, so in the original their acks come on the same clk_quarter edge. host_abort is the OR of both NAND-side flushes, and the write buffer's, which is unchanged, ends no earlier than the read buffer's did, so host_abort falls on the same edge. Nothing is written into the read buffer before that, so its host side, which may leave its flush up to two clk_quarter cycles early, shows an empty FIFO either way. In the runs of the ``handshake`` test its latencies were the same as without it.
   * - ferdinand_nfc
     - 99
     - ``rtl/nfc_op_queue.sv:179: u_channel1.u_op_queue.cpl_push stuck at 0 in 'cpl_push && 3'(i + 1) == cpl_count', in the logic of u_channel1.u_op_queue.cpl_entries``
     - equivalent (proved)
     - equivalent (proved)
     - Proved by the check. The mutated compare is entry 3's (cpl_count == 4). With four completions queued queue_cpl_room is low, and the engine posts only with room, so no push meets a pop at that count.

Coverage holes
==============

The coverage check passed at both levels before and after, but the runs
left the branches below unreached. The same holes showed at both levels,
except the one in nfc_read_steer, which is part of the top alone.

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - place
     - arm
     - now
     - test or reason
   * - rtl/nfc_op_queue.sv:177
     - elsif
     - reached
     - ``handshake``. Channel 0's completion queue holds four entries and
       drains while its engine posts.
   * - rtl/nfc_op_queue.sv:179
     - if
     - reached
     - ``handshake``. With channel 0 alone draining, the collector pops it in
       every second clk_half cycle, and the engine's next completion arrives
       in the cycle of a pop.
   * - rtl/nfc_read_steer.sv:84 (top only)
     - if
     - reached
     - ``handshake``. rst_nand_n comes while no host_rd beat is presented.
   * - rtl/nfc_timing_engine.sv:669
     - elsif
     - not reached
     - An abort that arrives in the one clk_core cycle that the engine spends
       in ST_CHECK. It is reachable, but no run lands a reset's host_abort
       in that cycle.
   * - rtl/nfc_timing_engine.sv:683
     - elsif
     - reached
     - ``handshake``. rst_host_n while channel 0 discards a rejected
       program's words.
   * - rtl/nfc_timing_engine.sv:716
     - else
     - unreachable
     - The arm needs count_last set in a bus state other than ST_HOLD with
       sub outside SUB_GAP, SUB_POST and SUB_A. Each such case is taken
       first by step_done, write_decide, read_decide or leave_to_hold, and
       ST_CYCLE uses no other sub values.
   * - rtl/nfc_timing_engine.sv:757
     - elsif
     - not reached
     - An abort while the engine waits in ST_DRAIN for a read's last beats.
       It is reachable, but the resets of the bench cut reads in their data
       phase, before the drain.
   * - rtl/nfc_timing_engine.sv:770
     - case default
     - unreachable
     - The state register holds only the named states after reset, and
       every transition goes to a named state.
   * - rtl/nfc_timing_engine.sv:841
     - if
     - not reached
     - The carry into the upper half of TIMEOUTS needs 65,536 timeouts.
   * - rtl/nfc_timing_engine.sv:847
     - if
     - not reached in the check
     - The carry into the upper half of OPS_DONE needs 65,536 completions on
       one channel. ``counter_carry`` reaches it on every channel, but the
       sign-off's coverage check does not run it.
   * - rtl/nfc_timing_engine.sv:1023
     - else
     - unreachable
     - The arm needs a push and a pop with two bytes in the fetch buffer. A
       byte is requested on a phase[0] edge only if the buffer then holds
       fewer than two or pops one, and it is pushed in the following cycle,
       with no push in between, so the buffer never holds two at a push.
   * - rtl/nfc_training.sv:181
     - else
     - reached
     - ``train``. In the third sweep a bit's second window is no longer
       than its first.


Weaknesses
==========

* The sign-off's mutants check still counts top mutant 30 as surviving. Only
  ``counter_carry`` catches it, and that run is outside the check's twelve.
  The branches at rtl/nfc_timing_engine.sv:841 (the carry of TIMEOUTS, which
  needs 65,536 timeouts) and 847 stay unreached in the coverage check.
* Channel mutant 5 survives again. The specification bounds the first
  completion after a reset only by the end of the flushes plus the idle
  latency, which is about 88 ns looser than the time that a waiting descriptor
  needs, and the mutant's delay of about 100 ns hides in it. A specified
  latency of the operation path from the channel's operation port to
  host_cpl would let the run catch it.
* The flush figures hold for synchronizers that take their nominal number of
  edges. The specification says that each synchronizer in silicon can add an
  edge, but no simulation shows that case.
* The bench takes clk_quarter's edges from clk_half_out and the restart gap,
  as the specification describes the clocks, and not from the block's own
  clk_quarter.
* The branches at rtl/nfc_timing_engine.sv:669 and 757 are reachable but no
  run reaches them. A run that sweeps the time of rst_host_n across a stream
  of operations could, and none is written.
* The reasons given for mutants 35 and 106 of the channel hold only under the
  clocking and the PHY behaviour that the specification states. A
  channel clocked or driven otherwise would show them.
* The check describes mutant 29 of the channel as the term stuck at 1, while
  its netlist forces the result of ``~|value[7:1]`` to 0. The reason given
  follows the netlist.
* The reference model had the wrong result for opcode 7 on a disabled timing
  set, which no earlier run exercised.
* In that round the bench ran on the RTL only. The gate-level check of the
  later whole runs runs it on both netlists. ``counter_carry`` has not run on
  a netlist.

Release 1.3
===========

The clock gates of release 1.3 changed the text of many expressions, and the
draw follows each expression's text, so both levels drew anew (runs/17,
runs/18). The channel catches 27 of 30 over all modules and 17 of 20 in
control logic. Its survivors are the gearbox's input flag stuck at 1, the
flush handshake's other_ack_last stuck at 1 (as in release 1.2), the engine's
fbuf_avail inverted in its state decision (as in release 1.2), and in
control logic training's beat_take condition stuck at 1, bit 6 of the
timeouts counter's upper-half increment and the one-cycle timing decode
t_ch_one.

The top catches 25 of 30 over all modules, one short of the bar, and 17 of
20 in control logic. Its five survivors over all modules are the host-side
flush_idle condition with the completion flush stuck at 1, a read buffer's
write-side flush acknowledgement stuck at 1, the completion queue's SRAM read
register without its reset, channel 2's completion valid inverted in the
completion collector's take, and a write buffer's output entry 1 never
shifting. Each was run on the sign-off's own mutated build with every test of
the bench and with the random run at seeds 1 to 6, and none failed. The bench
was locked while the clock gates went in, so the top's mutant check stayed
open on signoff/pending until the bench round below.

Bench round of release 1.3
--------------------------

The bench then grew three tests and two checks, written from the interface
specification, against the bench of commit 7976f9f. The sign-off's lists
already hold twelve runs, the most that it takes, so each new test runs at the
end of an existing run and also alone under its own name. ``workload`` is
unchanged, so its stimulus and the power figures stay as they were.

.. list-table::
   :header-rows: 1

   * - test or check
     - runs in
     - what it checks
   * - ``chip_hold``
     - end of ``smoke``
     - on channel 0, phy_ce_n rises exactly tCH cycles after the last bus
       cycle in every bus mode, and tWH + tCH after an SDR status byte, for
       tCH of 0 (acting as 1), 1, 2 and 5 (specification, PHY ports)
   * - ``restart``
     - end of ``handshake``
     - a descriptor for channel 0 that waits through rst_host_n of four and
       five clk_host cycles and through rst_nand_n completes within the
       bound of Flush latency, which now counts the channel's restart too
   * - ``completions``
     - end of ``handshake``
     - NV-DDR on channels 1 and 3 and Toggle DDR on 0 and 2, one rejected
       descriptor per channel in each of the 24 channel orders, sent back
       to back, with COMPLETED, DISPATCHED_n and OPS_DONE against the
       numbers sent, then rst_host_n alone and new operations
   * - host data outputs
     - every run
     - host_rd_data, host_rd_chan, host_rd_last and host_cpl_data are 0
       during rst_host_n and after clk_host edge 5 after its rise
       (specification, Data outputs between beats)
   * - AXI4-Lite responses
     - every run
     - axil_rdata and axil_rresp change only on the clk_half edge before
       RVALID rises and axil_bresp only where BVALID rises, all 0 from the
       fall of rst_nand_n until the first response

The specification gained two clarifications of revision 02 for this round,
with the design unchanged (Revision history). Data outputs between beats
states the value of the host and AXI4-Lite data outputs after a reset, which
the RTL already gave. Flush latency bounds the first completion after a reset
by the channel's restart as well as by the descriptor's own path. The old
bound counted the descriptor queue and crossing again for a descriptor that
had passed them before the reset, which left about 88 ns free.

Each survivor was run on the sign-off's own mutated build with every run. The
table gives the result. "Equivalent" is an argument written here. Two scratch
runs, not kept in the bench, backed the arguments. For channel mutants 1, 13
and 102 a per-cycle signature of every output of the block over all runs and
the second random seed was the same with the mutant as without it. For top
mutants 9, 16, 26, 91 and 97 a sweep of 120 combinations of host and NAND
resets logged every change of a host port, and the log was the same with
each mutant as without it.

.. list-table::
   :header-rows: 1
   :widths: 10 5 35 10 40

   * - level
     - no.
     - change
     - now
     - test or reason
   * - ferdinand_nfc
     - 17
     - the completion queue's SRAM read register never reset
     - caught
     - The host data check. host_cpl_data showed the queue's last SRAM word
       (0300ecd3) after clk_host edge 5 after rst_host_n, where the
       specification gives 0. The sign-off's check caught it already at
       power-up, whose all-ones start leaves ffffffff.
   * - ferdinand_nfc
     - 20
     - channel 2's cpl_valid inverted in the collector's take
     - caught
     - ``completions``, in ``handshake``. A completion of channel 2 went
       uncounted when an earlier channel in the round robin began presenting
       in its handover cycle, and COMPLETED read 0xB3 after 212 completions.
   * - ferdinand_nfc
     - 99 (control)
     - channel 3's engine phase[1] stuck at 0
     - caught
     - ``completions``. NV-DDR on channel 3 gave a CLK level of one cycle.
   * - ferdinand_nfc
     - 9
     - flush_idle with the completion flush stuck at 1
     - equivalent
     - The host sides of the descriptor and completion crossings share
       clk_host, their resets and their flush flags, and differ only through
       the other side's pointer, seen through four stages. While
       host_nand_reset is high the last event was a NAND-side reset, which
       clears both NAND-side pointers as its flush rises. After a host reset
       of the minimum four clk_host cycles both NAND-side pointers are zero
       before the host side's first edge (at most 48.2 ns against at least
       60.1 ns). The two flush flags are therefore always equal.
   * - ferdinand_nfc
     - 16
     - a read buffer's write-side flush ack stuck at 1 in 'flush && !ack'
     - equivalent
     - The change matters only with flush and ack both low. No reset leads
       there, since flush falls only while ack is set, and only a new flush
       clears ack. It is the all-zero start from which the check's proof
       begins, so the check could not prove it.
   * - ferdinand_nfc
     - 26
     - a write buffer's output entry 1 never shifting
     - equivalent
     - The output holds at most three entries, reads in flight included. With
       three words queued no read is in flight, and the capture register
       holds the last SRAM read, which is entry 2, so the shift loads the
       same word.
   * - ferdinand_nfc
     - 91 (control)
     - the read steering's spare_valid never reset
     - equivalent
     - Under reset its next value is 0 on every clk_host edge, and the
       internal host reset lasts at least eight edges.
   * - ferdinand_nfc
     - 97 (control)
     - bit 1 of channel 3's read-buffer flush counter inverted
     - equivalent
     - host_abort is the OR of both buffers' NAND-side flushes, and the
       write buffer's, which is unchanged, never ends before the read
       buffer's original end. The read buffer's host side leaving early shows
       nothing, since no word can arrive before host_abort falls.
   * - nfc_channel
     - 108 (control)
     - t_ch_one's '~|value' stuck at 0
     - caught
     - ``chip_hold``, in ``smoke``. With tCH of 0 or 1, phy_ce_n rose 257
       cycles after the last bus cycle, where the specification gives one.
   * - nfc_channel
     - 5
     - other_ack_last stuck at 1 in the read buffer's host-side flush
     - caught
     - ``restart``, in ``handshake``. After rst_host_n of four clk_host
       cycles the first completion came 492.4 ns after the rise, against the
       clarified bound of 419.9 ns. Without the mutant it came at 394.7 ns.
   * - nfc_channel
     - 1
     - the gearbox's byte_in stuck at 1
     - equivalent
     - The extra loads change a waiting word only if three more bytes arrive
       while it waits. Bytes come at most one per clk_half cycle and a word
       waits at most two, because the engine keeps 18 words of the read
       buffer free.
   * - nfc_channel
     - 13
     - fbuf_avail inverted in ST_DISCARD
     - equivalent
     - As mutant 14 of release 1.2.
   * - nfc_channel
     - 102 (control)
     - training's beat_take condition stuck at 1
     - equivalent under the PHY's contract
     - As mutant 106 of release 1.2. A PHY beat outside a training burst
       would show it, and the specification's PHY sends none.
   * - nfc_channel
     - 107 (control)
     - bit 6 of the TIMEOUTS upper-half increment stuck at 1
     - not reached in the bench's time
     - A run of 65,600 timeouts on channel 0 read 0x00410040 where
       0x00010040 is due. It needs 11.9 ms of simulated time, 229 s in the
       simulator, against 40 s for all runs together, so it is not in the
       bench.

With these, the mutants check of each level, run alone on the RTL
(``--only lock,design,bench,coverage,mutants`` with an output folder of its
own), catches 28 of 30 over all modules and 18 of 20 in control logic in the
channel (93.3% and 90%), and 27 of 30 and 18 of 20 at the top (90% and 90%).
The draw did not move. Coverage stays at 99.1% of lines and 98.7% of
branches in the channel and 99.3% and 99.0% at the top. The whole runs of
runs/20 give the counts that the release stands on.
