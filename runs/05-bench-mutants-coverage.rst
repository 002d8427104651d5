Bench, mutants, coverage and gate-level runs
============================================

The eleven bench runs were run through sign-off's function checks at both
levels while the bench and the RTL changed, last on commit 9bae533. All runs
pass on the RTL; the workload prints ``FIGURE throughput_mb_s 332.0`` (83.0
MB/s and no stall on every channel) and ``FIGURE workload_mb_s 319.5``. The
eleven runs take about 11 s of simulation together.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - level
     - first run
     - last run (9bae533; top 48c92b8)
     - bar
   * - nfc_channel, all modules
     - 18 of 30
     - 26 of 30
     - 26
   * - nfc_channel, control logic
     - 14 of 20
     - 18 of 20
     - 14
   * - ferdinand_nfc, all modules
     - 21 of 30
     - 26 of 30
     - 26
   * - ferdinand_nfc, control logic
     - 13 of 20
     - 18 of 20
     - 14

The first survivors showed what the bench did not look at: the write decode
and byte strobes of every timing set, the counters' exact values, a training
that ends on the other clk_core phase of clk_half, a rejected program on every
channel, and a read backlog drained one word per clk_host cycle. Each now has
its check or stimulus.

The survivors left change nothing that a port shows within the
specification: when a flush ends by a few cycles (flush acknowledgement stuck
high, the zero-cycle count, host_nand_reset falling before the completion
crossing's flush ends), a rejected program's completion one clk_core cycle
earlier, a read byte wrong only between clk_half edges, the shift-mode clock,
and a counter bit that needs 65,000 operations. The top was one short of its
bar at 9bae533, with the host reset synchronizer's middle stage stuck high
surviving: it moves the host side's release two clk_host edges earlier, and
the specification fixed no such count. It now says that the host ports take
or present no beat before the sixth clk_host edge after rst_host_n rises (the
measured release), the bench checks that after every release, and the mutant
is caught (48c92b8).

Coverage
--------

Lines and branches: channel 98.4% and 97.9% (on bench commit 3e52072 with the
PHY change; later edits add register accesses only), top 98.7% and 98.3%.

Gate-level runs
---------------

Sign-off's gate-level runs failed first from random start states: a reset
register that starts low gives its flops no falling reset edge in simulation,
so they kept their start values until the first clock edge, and the
assertions and the bench's checkers judged them. The bench now pulses
test_mode for 0.3 ns with both clocks low during the first reset, which
raises every internal reset once, and the assertions are disabled while
their domain's reset is low. All 22 gate-level items of the channel then
pass, on the synthesized and the final netlist, from three random starts and
from all ones.
