# ferdinand-nfc

ferdinand-nfc is the four-channel NAND flash sequencer of an industrial and
space-grade storage controller, in IHP SG13G2 at a 166 MHz core clock. The
host hands it 64-bit operation descriptors and write data on valid/ready
streams; it queues them in SRAM, runs each operation as ONFI NV-DDR, Toggle
DDR or SDR bus cycles on one of four NAND channels, returns read data and
posts a completion for every operation. One channel partition (nfc_channel)
is hardened once and placed four times in the top (ferdinand_nfc), with 11
two-port 256 x 32 SRAMs in all. Configuration comes over AXI4-Lite.

![Routed top, 6.9 x 0.98 mm: the four channels in a row above the PHY strip, the shared logic and three SRAMs in the band above](doc/images/ferdinand_nfc_final.png)

**Release 1.2 is commit e080c62.** It is revision 02 of the specification
(write protect from reset, ID 0x4E46_4302) made as a metal-only ECO on
release 1.1's layouts: the patch uses 2 spare inverters in the channel and 7
spare gates at the top, adds, removes, resizes and moves no cell, and routes
8 nets in the channel and 19 at the top on Metal1 to Metal5 and Via1 to Via4
(9 masks). Both levels' whole runs with `--record` (runs/14) and the release
run from a clean checkout (runs/15) end in SIGNOFF PASS at each level under
the release bars, with the frozen check holding every base layer, pin and
port to release 1.1 and equivalence proving the layouts against the revised
RTL synthesized again. Every one of the project's own checks passes on the
ECO'd layouts, and nothing is pending. The release's ECO stage applied
revision 02 as a patch to a copy of rtl/, which stayed at revision 01. Since
commit e0d38e6, rtl/, tb/ and model/ hold revision 02 themselves, and the ECO
stage takes its base from a release commit in the history (eco/README.rst).

**Release 1.1 is commit 262949c.** It added spare cells to both levels,
hand-off timing views written from each corner's own parasitics, and the
mends of release 1.0's weaknesses; its whole runs (runs/12) and its release
run from a clean checkout (runs/13) end in SIGNOFF PASS at both levels.
Release 1.0 was commit b1a1f70 (runs/10).

## Targets and results

Every figure comes from the whole runs of release 1.2 (runs/14: the
sign-off command's runs with `--record` and the project's own checks on the
ECO'd layouts), which its release run (runs/15) repeats. Release 1.1's
figures (runs/12 and runs/13) are the same to 1 ps of timing; where they
differ, both are given.

| target | specification | measured, release 1.2 | run |
|---|---|---|---|
| throughput, four channels | 332 MB/s | 332.0 MB/s (workload 319.5 MB/s) | bench +test=workload, runs/14 |
| channel cells | about 16,000 | 16,348 synthesized at NUM_CE = 8 (16,312 from the revised RTL), 19,836 placed with scan, trees, repair and 98 spares | runs/14, channel |
| top's own cells | about 6,000 (first planned 9,000, plan, Levels) | 5,949 synthesized (5,941 from the revised RTL), 13,909 placed with trees, repeaters, repair and 126 spares | runs/14, top |
| channel die area | at most 1,088,000 um2 | 1,653.6 x 657.72 um, 1,087,606 um2 | runs/14, channel |
| channel utilization | 53% | 52.72% routed, spares included (53% within 0.31 points, one row) | runs/14, own checks |
| spare cells | none (plan, Spare cells) | channel 7 islands, 98 cells, 1,219 um2 (0.11 points), 2 used by revision 02; top 9 islands, 126 cells, 1,568 um2, 7 used; every register within 500 um of an island | runs/14, spare check |
| revision 02 ECO | metal only | no cell added, removed, resized or moved; channel 8 nets, top 19 nets routed again on Metal1 to Metal5 and Via1 to Via4 (9 masks) | runs/14, frozen check and scripts/eco_layers.py |
| top die | derived (plan, Floorplan) | 6,912 x 975.24 um | runs/14, top |
| channel setup, slow / typical / fast | >= 0 | +0.815 / +1.137 / +1.315 ns (shift: +1.567 ns at worst) | runs/14, channel |
| channel hold, slow / typical / fast | >= 0 | +0.124 / +0.158 / +0.068 ns (shift: +0.068 ns at worst) | runs/14, channel |
| top setup, slow / typical / fast | >= 0 | +0.369 / +0.980 / +1.339 ns (shift: +1.342 ns at worst) | runs/14, top |
| top hold, slow / typical / fast | >= 0 | +0.284 / +0.204 / +0.102 ns (1.1: +0.203 / +0.101; shift: +0.100 ns at worst) | runs/14, top |
| flat timing across the hierarchy | >= 0 | slow: setup +0.140, hold +0.124 ns; fast: setup +1.238, hold +0.068 ns | runs/14, own checks |
| PHY budgets, 3.9 ns in and out | >= 0 | setup +0.140 ns (slow), hold +0.123 ns (fast), R/B# bound +2.153 ns | runs/14, runs/phy_timing_view.rst |
| clock-pair tables (both corners) | >= 0 | all met, +0.174 ns at worst | runs/14, runs/clock_pairs.rst |
| skew within a domain and among the divided clocks | 0.6 ns | at most 0.296 ns within a domain, 0.311 ns among the divided clocks (slow, flat) | runs/14, own checks |
| insertion from a channel port / the block pin | 2.7 / 5.1 ns | 1.341 / 3.291 ns (slow, flat) | runs/14, own checks |
| timing views against the timing they stand for | no arc optimistic by more than 20 ps | none at slow, typical or fast (runs/view_comparison.rst) | runs/14, views' comparison |
| static IR drop | 1.5% each level | channel 0.074%, top 0.118% | runs/14, both levels |
| power on the workload | none | channel 21.6 mW, top with its channels 103.1 mW | runs/14, both levels |
| DRC and LVS | clean | clean at both levels (the kit's extra DRC rules also clean on release 1.1's channel, runs/12) | runs/14, both levels |
| mutants caught, all / control | 85% / 70% | channel 90.0 / 90.0%; top 90.0 / 90.0% | runs/14, both levels |
| coverage, lines / branches | 90% / 90% | channel 98.8 / 98.5%, top 99.1 / 98.8% on the revised RTL (1.1: 99.0 / 98.7%, 99.2 / 99.0%) | runs/14, both levels |

Against release 1.0 every margin is as large or larger except three: the
channel's hold at slow (+0.124 against +0.157 ns, at an SRAM's write data;
fast, where the channel's hold binds, moved from +0.077 to +0.068 ns), flat
setup at slow (+0.140 against +0.166 ns, on a channel's phy_we_n output
behind the top's hold-delay cell) and the PHY view's setup, which is the same
path. runs/11 and runs/12 give the reasons and the trials. Release 1.2's
ECO moved no margin by more than 1 ps.

The hand-off views against the timing they stand for, worst margin in ps by
class over slow, typical and fast (negative is optimism, positive
pessimism; runs/view_comparison.rst):

| level | class | least | most |
|---|---|---|---|
| channel | PHY inputs, clocks | 0 | 0 |
| channel | PHY outputs | -1 | +1 |
| channel | host side inputs / outputs | -1 / 0 | 0 / +1 |
| channel | register bus inputs / outputs | -1 / 0 | +15 / +1 |
| channel | resets | 0 | +2 |
| top | AXI4-Lite inputs / outputs | -4 / 0 | 0 / +6 |
| top | PHY inputs / outputs | -2 / -1 | 0 / +5 |
| top | host inputs / outputs | -13 / -2 | +4 / +7 |
| top | clocks, forwarded clock | 0 | +1 |

## What is closed and what is open

Closed: the specification (doc/interface.rst) at revision 02, with the flush
handshake's latency in clock edges and write protect through every reset;
revision 02's design review and its metal-only ECO at both levels, with the
spare check listing the spares used; the plan (doc/plan.rst), with the
spare-cell plan; the review table (doc/design_review.rst), every row with its
covering test or run; the full RTL at NUM_CE = 8, frozen; the self-checking
testbench with its reference model (twelve runs in sign-off, also at gate
level, and the long counter_carry run outside it); constraints for both
levels and both modes; the flow from synthesis through scan stitching, spare
cells, clock trees, routing, an ECO stage on sign-off's extraction (clock
balance, hold and electrical repair at the top), fill and GDS at both levels,
with the final parasitics from sign-off's extractor; both levels' whole runs
and the release run; the project's own checks (flat timing, clock-pair
tables, targets, four-state simulation, scan shift simulation of all 24
chains, the spare check, the views' comparison at three corners), each seen
to fail on a bad input, the router-marker checks included; the PHY-port
timing view and `make handoff`.

Open: nothing is on the pending list. Known weaknesses: the sign-off's
mutant check still counts top mutant 30 (a 16-bit counter's carry) as
surviving, since the run that catches it (counter_carry, about two minutes)
is outside its budget, and channel mutant 5 now survives, since the
specified flush bound leaves room for it (doc/mutants.rst); the hold margins
at fast are +0.068 ns in the channel (burst SRAM address) and +0.102 ns at
the top; the ECO touches nine masks, since routing its nets on fewer layers
in the routed database took up every net (runs/14); three findings of
revision 02's review are rules for software and the chip with no test
(doc/design_review.rst, R2, R5, R6); the top's host inputs' views are 10 to 13 ps optimistic for setup,
inside the 20 ps limit (doc/integration.rst). The top's own logic is 5,949
cells, a third under the first estimate of 9,000; the plan gives about
6,000, and nothing was padded or cut.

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

`make signoff` and `make signoff-eco` take about 40 and 50 minutes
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
checks and the views' comparison, and the early constraint checks at both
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
