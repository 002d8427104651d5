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

**Release 1.0 is commit b1a1f70.** Both levels are signed off at their
targets: the release run from a clean checkout of that commit (runs/10)
rebuilt nfc_channel and ferdinand_nfc to GDS and ended in SIGNOFF PASS at
each level under the release bars, in both modes at the slow, typical and
fast corners with extracted parasitics, DRC and LVS included, with the
channel inside its outline goal. Every one of the project's own checks
passed in the same run, and nothing is pending. Later commits change
documents and the own scripts' structure only (runs/10). The RTL is frozen as of
commit dd6ddba (runs/08).

## Targets and results

Every figure comes from the release run of runs/10 at commit b1a1f70 (the
sign-off command's whole runs and the project's own checks on the layouts
that it built), whose layouts and timing equal those of the whole runs of
runs/09.

| target | specification | measured | run (all at b1a1f70) |
|---|---|---|---|
| throughput, four channels | 332 MB/s | 332.0 MB/s (workload 319.5 MB/s) | bench +test=workload, release run |
| channel cells | about 16,000 | 16,348 synthesized at NUM_CE = 8, 20,573 placed with scan, trees and repair | release run, channel |
| top's own cells | about 6,000 (first planned 9,000, plan, Levels) | 5,949 synthesized, 13,436 placed with trees, repeaters and repair | release run, top |
| channel die area | at most 1,088,000 um2 | 1,653.6 x 657.72 um, 1,087,606 um2 | release run, channel |
| channel utilization | 53% | 53.20% routed (53% within 0.31 points, one row) | release run, channel and own checks |
| top die | derived (plan, Floorplan) | 6,912 x 975.24 um | release run, top |
| channel setup, slow / typical / fast | >= 0 | +0.803 / +1.138 / +1.314 ns (shift: +1.515 ns at worst) | release run, channel |
| channel hold, slow / typical / fast | >= 0 | +0.157 / +0.144 / +0.077 ns (shift: +0.077 ns at worst) | release run, channel |
| top setup, slow / typical / fast | >= 0 | +0.168 / +0.976 / +1.326 ns (shift: +1.310 ns at worst) | release run, top |
| top hold, slow / typical / fast | >= 0 | +0.265 / +0.200 / +0.064 ns (shift: +0.083 ns at worst) | release run, top |
| flat timing across the hierarchy | >= 0 | slow: setup +0.166, hold +0.158 ns; fast: setup +1.236, hold +0.064 ns | release run, own checks |
| PHY budgets, 3.9 ns in and out | >= 0 | setup +0.166 ns (slow), hold +0.097 ns (fast), R/B# bound +2.044 ns | release run, runs/phy_timing_view.rst |
| clock-pair tables (both corners) | >= 0 | all met, +0.17 ns at worst | release run, runs/clock_pairs.rst |
| skew within a domain and among the divided clocks | 0.6 ns | at most 0.245 ns within a domain, 0.265 ns among the divided clocks (slow, flat) | release run, own checks |
| insertion from a channel port / the block pin | 2.7 / 5.1 ns | 1.317 / 3.289 ns (slow, flat) | release run, own checks |
| static IR drop | 1.5% each level | channel 0.095%, top 0.10% | release run, both levels |
| power on the workload | none | channel 21.6 mW, top with its channels 101.9 mW | release run, both levels |
| DRC and LVS | clean | clean at both levels | release run, both levels |
| mutants caught, all / control | 85% / 70% | channel 93.3 / 90.0%; top 90.0 / 90.0% | release run, both levels |
| coverage, lines / branches | 90% / 90% | channel 99.0 / 98.7%; top 99.2 / 99.0% | release run, both levels |

## What is closed and what is open

Closed: the specification (doc/interface.rst), with the port budgets'
reference settled (Port timing); the plan (doc/plan.rst), with the channel's
outline from its measured growth and the top's height from its wiring; the
review table (doc/design_review.rst), every row with its covering test or
run; the full RTL at NUM_CE = 8, frozen; the self-checking testbench with
its reference model (twelve runs, also at gate level); constraints for both
levels and both modes; the flow from synthesis through scan stitching, clock
trees, routing, an ECO stage on the extracted routes (clock balance, hold and
electrical repair at the top), fill and GDS at both levels; both levels'
whole sign-off runs and the release run; the project's own checks (flat timing, clock-pair
tables, targets, four-state simulation, scan shift simulation of all 24
chains), each seen to fail on a bad input; the PHY-port timing view, the
views' comparison with the timing they stand for, and `make handoff`.

Open: nothing is on the pending list. Known weaknesses, each with its
figure where it is measured: the Liberty views are up to 0.17 ns optimistic
for hold at the top's inputs and carry none of the port bounds
(doc/integration.rst, Hand-off views); hold margins at fast are thin on the
AXI4-Lite outputs (+0.064 ns) and at the channels' burst SRAM addresses
(+0.077 ns); one mutant of the top (a 16-bit counter's carry) survives, and
the handshake test's bounds are measured latencies (doc/mutants.rst); the
router-marker checks have no test input of their own (runs/07). The top's
own logic is 5,949 cells, a third under the first estimate of 9,000; the
plan now gives about 6,000, and nothing was padded or cut.

## Building

Everything is rebuilt from committed files by make; results go to build/
(which may be a link to a cache folder, never committed).

    make synth-channel place-channel        # the channel through placement
    make gds-channel views-channel          # routed, GDS and the channel's views
    make gds-top views-top                  # the top on the channel's views, with its ECO stage
    make signoff                            # both levels, both whole sign-off runs, own checks, hand-off
    make handoff                            # the hand-off views of both levels with their manifest
    make phy-timing-view                    # the PHY-port timing view, flat across both levels
    make ci-flow equivalence-channel        # what CI runs of the flow
    make own-checks scan-shift-sim          # the project's own sign-off scripts

`make signoff` takes about two hours on 15 cores, most of it in the top's
DRC; it fails when either level's run does not end in SIGNOFF PASS or any own
check fails. The release run is `make signoff SIGNOFF_RELEASE=--release`
from a clean checkout. It compares its figures with runs/signoff.csv, which
whole runs of their own write with SIGNOFF_RECORD=--record.

The test command is `bash .ci/run`: the sign-off command's lock, design,
bench, coverage and mutant checks at both levels, the channel's flow through
global placement with its floorplan, scan and constraint checks, the scan
shift simulation of the channel's chains, the equivalence check of that
netlist, and the early constraint checks at both levels.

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
