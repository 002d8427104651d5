# ferdinand-nfc

ferdinand-nfc is the four-channel NAND flash sequencer of an industrial and
space-grade storage controller, in IHP SG13G2 at a 166 MHz core clock. The
host hands it 64-bit operation descriptors and write data on valid/ready
streams; it queues them in SRAM, runs each operation as ONFI NV-DDR, Toggle
DDR or SDR bus cycles on one of four NAND channels, returns read data and
posts a completion for every operation. One channel partition (nfc_channel)
is hardened once and placed four times in the top (ferdinand_nfc), with 11
two-port 256 x 32 SRAMs in all. Configuration comes over AXI4-Lite.

![Routed top of release 1.3, 6.9 x 0.96 mm: the four channels in a row above the PHY strip, the shared logic and three SRAMs in the band above](doc/images/ferdinand_nfc_final.png)

**Release 1.3 is revision 02 implemented again from RTL with clock gates on
every register bank that has a load enable** (130 gates: 96 in the channel over
2,830 of its 3,546 registers, 34 at the top over 1,250 of 1,547), for less
power on the workload with every target of the specification held. The
channel takes 7.94 mW (release 1.2: 21.65 mW, target 17.3) and the top with
its four channels 43.90 mW (103.05 mW, target 82.4), by sign-off's power
check in the whole runs (runs/18). The RTL is frozen again as of commit
7a28870. **Both levels end in SIGNOFF PASS** in the release run from a clean
checkout of 44d0daf (runs/21): it rebuilt both layouts byte for byte those of
runs/18, passed the lock and record checks at both levels and every own
check, and made both hand-off folders. The bench round of runs/20 lifted the
top's mutant check from 25 to 27 of 30 caught (26 needed), and
signoff/pending is empty.

| release | commit | how it is built |
|---|---|---|
| 1.3 | 44d0daf | `git checkout 44d0daf && make signoff` |
| 1.2 | e080c62 | `git checkout e080c62 && make signoff-revision-02` (revision 02 as a metal-only ECO on 1.1) |
| 1.1 | 262949c | `git checkout 262949c && make signoff` |
| 1.0 | b1a1f70 | `git checkout b1a1f70 && make signoff` |

The next metal-only change is made on release 1.3 with
`make signoff-eco ECO_BASE=<release commit>`, which takes the base from the
repository's history (eco/README.rst).

## Targets and results

Every figure comes from the whole runs of release 1.3 (runs/18: the sign-off
command's runs with `--record` at commit d7640e5 and the project's own
checks), beside release 1.2's (runs/14), except the mutant and coverage
figures, which come from the whole runs on the new bench (runs/20, commit
39e288f, the same layouts and every other figure equal). The release run
(runs/21, commit 44d0daf) gave the same figures.

| target | specification | release 1.3 | release 1.2 |
|---|---|---|---|
| power on the workload, channel | at most 17.3 mW (release 1.3) | 7.94 mW | 21.65 mW |
| power on the workload, top with its channels | at most 82.4 mW (release 1.3) | 43.90 mW | 103.05 mW |
| throughput, four channels | 332 MB/s | 332.0 MB/s (workload 319.5 MB/s) | the same |
| channel cells | about 16,000 | 12,741 synthesized at NUM_CE = 8, 17,524 placed with scan, trees, repair and 98 spares | 16,312 / 19,836 |
| top's own cells | about 6,000 (plan, Levels) | 3,987 synthesized, 12,564 placed | 5,941 / 13,909 |
| channel area | die at most 1,088,000 um2 | 1,653.6 x 642.6 um, 1,062,603 um2; routed cells 361,318 um2 | 1,653.6 x 657.72 um, 1,087,606 um2; 371,620 um2 |
| channel utilization | 53% within one row | 52.99% routed, spares included | 52.72% |
| top die | derived (plan, Floorplan) | 6,912 x 960.12 um | 6,912 x 975.24 um |
| spare cells | plan, Spare cells | channel 7 islands, 98 cells, 1,219 um2; top 9 islands, 126 cells, 1,568 um2; every register within 500 um of an island | the same, 2 and 7 used by revision 02 |
| channel setup, slow / typical / fast | >= 0 | +0.558 / +0.963 / +1.196 ns (shift: +1.781 ns) | +0.815 / +1.137 / +1.315 ns |
| channel hold, slow / typical / fast | >= 0 | +0.245 / +0.164 / +0.091 ns (shift: +0.042 ns) | +0.124 / +0.158 / +0.068 ns |
| top setup, slow / typical / fast | >= 0 | +0.337 / +1.012 / +1.336 ns (shift: +1.808 ns) | +0.369 / +0.980 / +1.339 ns |
| top hold, slow / typical / fast | >= 0 | +0.259 / +0.204 / +0.101 ns (shift: +0.047 ns) | +0.284 / +0.204 / +0.102 ns |
| flat timing across the hierarchy | >= 0 | slow: setup +0.334, hold +0.246 ns; fast: setup +1.246, hold +0.095 ns | +0.140 / +0.124; +1.238 / +0.068 |
| skew over every sink of a domain, SRAM clock pins included | 0.6 ns | 0.356 ns at worst (clk_host, slow), 0.316 ns among the divided clocks | flip-flops only: 0.296 / 0.311 ns |
| insertion from a channel port / the block pin | 2.7 / 5.1 ns | 1.732 / 3.937 ns (slow, flat) | 1.341 / 3.291 ns |
| training loop | 5 clk_core cycles | 3 cycles, from the sign-off run's own bench log | not measured |
| static IR drop | 1.5% each level | channel 0.078%, top 0.111% | 0.074% / 0.118% |
| DRC and LVS | clean | clean at both levels | the same |
| mutants caught, all / control | 85% / 70% | channel 93.3 / 90.0%; top 90.0 / 90.0% (runs/20) | 90 / 90% both |
| coverage, lines / branches | 90% / 90% | channel 99.1 / 98.7%, top 99.3 / 99.0% | 98.8 / 98.5%, 99.1 / 98.8% |

Power by class (mW, sign-off's power check on the workload; runs/16 and
runs/18 give it by unit, from make power-tables):

| class | channel 1.2 | channel 1.3 | top with channels 1.2 | top with channels 1.3 |
|---|---|---|---|---|
| clock | 5.675 | 3.230 | 7.250 | 7.290 |
| sequential | 15.196 | 3.985 | 7.758 | 3.509 |
| combinational | 0.554 | 0.502 | 1.456 | 1.353 |
| macros (the top's count its channels) | 0.220 | 0.220 | 86.582 | 31.746 |
| total | 21.645 | 7.936 | 103.046 | 43.898 |

By unit, the channel's timing-parameter sets and registers fell from 3.31 to
0.20 mW, the operation queue from 2.25 to 0.06 mW, training from 2.22 to
0.77 mW, the timing engine from 4.16 to 1.42 mW and its clock tree from 5.68
to 3.23 mW. The top's own logic fell from 16.46 to 12.15 mW; its clock trees,
mostly the H-trees to the channels' clock pins, stay at 7.1 mW.

Area recovered: the channel's synthesized cells fell from 288,252 to
262,567 um2 and its routed cells from 371,620 to 361,318 um2, since the trees
behind the gates and their hold repair give back part of what the
multiplexers left free; its die shrank from 1,087,606 to 1,062,603 um2 at the
same 53%. The top's synthesized cells fell from 115,209 to 99,626 um2.

Margins more than 20 ps below release 1.2's, with their reasons (runs/18):
the channel's setup (-257 ps at slow), bound by its PHY inputs' hold-delay
cells, which the gated trees' wider spread made larger; the top's setup at
slow (-32 ps), bound by PHY outputs that still pass hold-delay cells; and
hold in shift mode (channel -26 ps, top -53 ps), where chains pass between
gated and free branches of one tree.

The hand-off views against the timing they stand for, worst margin in ps by
class over slow, typical and fast (negative is optimism, positive
pessimism; runs/view_comparison.rst):

| level | class | least | most |
|---|---|---|---|
| channel | PHY inputs, clocks | 0 | 0 |
| channel | PHY outputs | 0 | +2 |
| channel | host side inputs / outputs | 0 / 0 | 0 / +1 |
| channel | register bus inputs / outputs | 0 / 0 | +8 / +1 |
| channel | resets | 0 | +2 |
| top | AXI4-Lite inputs / outputs | 0 / 0 | 0 / +6 |
| top | PHY inputs / outputs | 0 / 0 | 0 / +5 |
| top | host inputs / outputs | -13 / -1 | 0 / +7 |
| top | clocks, forwarded clock | 0 | +1 |

## What is closed and what is open

Closed: the specification (doc/interface.rst) at revision 02 with two
clarifications of release 1.3 (data outputs between beats, the first
completion after a reset; design and ID unchanged), held in rtl/, tb/ and
model/; the plan (doc/plan.rst) with its Power section and the metal-only
ECO stage; the review table (doc/design_review.rst), the power review's seven
faults included, each row with its covering test or run; the full RTL at
NUM_CE = 8 with its register-bank clock gates, frozen as of 7a28870; the
self-checking testbench (twelve runs in sign-off, also at gate level, with
the tests chip_hold, restart and completions and the checks of the host data
and AXI4-Lite response outputs added in runs/20, and counter_carry and the
second random seed outside it); the lockstep comparison of the RTL against
revision 02 before the gates, cycle for cycle at every output (make
lockstep); constraints for both levels and both modes; the flow from
synthesis through scan stitching, spare cells, the gated clock trees,
routing, an ECO stage on sign-off's extraction, fill and GDS at both levels;
both levels' whole runs (SIGNOFF PASS, runs/20) and the release run (SIGNOFF
PASS at both levels, runs/21); the kit's extra DRC rules
(signoff/LEVEL_extra_rules.toml, `--only drc`), passed on both levels'
release 1.3 layouts (channel 3 of 3 in 3,048 s, runs/19; top 3 of 3 in
3,860 s, runs/20); the strict antenna check (make strict-antenna: the kit's
antenna deck with a diode counted only on its own net), 0 markers at both
levels on the release run's GDS (runs/22); the project's own checks (flat timing, clock-pair tables,
targets with skew over every sink and the training loop from the judged
run's log, four-state simulation, scan shift of all 24 chains, the spare
check, the views' comparison), each seen to fail on a bad input; the
PHY-port timing view; `make handoff`; the general metal-only ECO stage, shown
by rebuilding release 1.2 from history (runs/17 names the run).

Open (signoff/pending is empty; these are weaknesses, not failed checks):

* Surviving mutants, each with its test attempt and reason in
  doc/mutants.rst (Bench round of release 1.3): at the top three of 30 over
  all modules and two of 20 in control logic, each argued equivalent at the
  ports; in the channel two of 30, argued equivalent, and two of 20 in
  control logic, one equivalent under the PHY's contract and one that only
  a run of about 65,600 time-outs would show (229 s of simulation, beyond
  sign-off's bench time). The equivalence arguments are reasoning backed by
  scratch runs, not proofs.
* The clarified Flush latency bound leaves little room: after rst_host_n of
  four clk_host cycles the first completion came 394.7 ns after its rise,
  against the bound of 419.9 ns (doc/mutants.rst, mutant 5 of the channel).
* The PHY outputs' hold-delay cells at the top (runs/12) and the channel's
  PHY inputs' hold-delay cells (0.62 ns at slow), which bind the channel's
  setup (+0.558 ns at slow, -257 ps against release 1.2). Both follow from
  the PHY budgets' 0 ns minimum bound at fast; doc/integration.rst gives
  that bound to the chip as conditions on the PHY.
* The kit's extra DRC rules and the strict antenna check are not part of the
  release run (runs/21); they ran alone on the same layouts in runs/19,
  runs/20 and runs/22. On the top, four Metal4
  markers in sign-off's clipped copy of the channel were not counted by the
  check; the channel's own GDS passes that rule there (runs/20).
* Known weaknesses kept from release 1.2: the ECO of revision 02 touched nine
  masks; three findings of revision 02's review are rules for software and
  the chip with no test (doc/design_review.rst, R2, R5, R6); the top's host
  inputs' views are up to 13 ps optimistic for setup, inside the 20 ps limit.

## Building

Everything is rebuilt from committed files by make; results go to build/
(which may be a link to a cache folder, never committed).

    make synth-channel place-channel        # the channel through placement
    make gds-channel views-channel          # routed, GDS and the channel's views
    make gds-top views-top                  # the top on the channel's views, with its ECO stage
    make signoff                            # both levels, both whole sign-off runs, own checks, hand-off
    make signoff-eco ECO_BASE=<commit>      # rtl/ as a metal-only ECO on that release's layouts, whole runs and own checks
    make handoff                            # the hand-off views of both levels with their manifest
    make phy-timing-view                    # the PHY-port timing view, flat across both levels
    make ci-flow equivalence-channel        # what CI runs of the flow
    make own-checks scan-shift-sim          # the project's own sign-off scripts
    make lockstep test-lockstep             # the RTL against revision 02's, cycle for cycle (tests/lockstep)
    make strict-antenna test-strict-antenna # the strict antenna deck on both levels' GDS, and its test

`make signoff` and `make signoff-eco` take about 45 and 90 minutes
on 15 cores; each fails when either level's run does not end in SIGNOFF PASS
or any own check fails. A release run is either target with
`SIGNOFF_RELEASE=--release` from a clean checkout. It compares its figures with runs/signoff.csv, which
whole runs of their own write with SIGNOFF_RECORD=--record.

The test command is `bash .ci/run`: the sign-off command's lock, design,
bench, coverage and mutant checks at both levels, the long bench run and its
fault, the ECO base step's stop on a commit missing from the history, the
channel's flow through global placement with its floorplan, scan,
spare and constraint checks, the scan shift simulation of the channel's
chains, the equivalence check of that netlist, the tests of the router-marker
checks and the views' comparison, the strict antenna check's test, and the early constraint checks at both
levels.

## Tools

The project needs the sign-off command `signoff` (the project's sign-off;
its configuration is in signoff/), OpenROAD, KLayout and Verilator, the
IHP SG13G2 kit and the OpenROAD flow's IHP platform, and the team's
synthesis, place-and-route, simulation and equivalence tools, named with
their versions and the steps they run in tools/README.rst.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/ | testbench and reference model |
| constraints/ | SDC by level and mode, with the derivation of every budget |
| flow/, tools/, Makefile | the flow, one script per stage |
| signoff/ | sign-off configuration, locked limits and the open items |
| doc/ | specification, plan, review table, integration notes, mutant survivors, layout pictures |
| runs/ | the table of runs, a record of each that decided something, generated timing tables |
| scripts/, tests/ | the project's own checks and their test inputs |
