# ferdinand-nfc

ferdinand-nfc is the four-channel NAND flash sequencer of an industrial and
space-grade storage controller, in IHP SG13G2 at a 166 MHz core clock. The
host hands it 64-bit operation descriptors and write data on valid/ready
streams; it queues them in SRAM, runs each operation as ONFI NV-DDR, Toggle
DDR or SDR bus cycles on one of four NAND channels, returns read data and
posts a completion for every operation. One channel partition (nfc_channel)
is hardened once and placed four times in the top (ferdinand_nfc), with 11
two-port 256 x 32 SRAMs in all. Configuration comes over AXI4-Lite.

![Routed channel: the two burst SRAMs on the north edge, the PHY pins on the south edge](doc/images/nfc_channel_final.png)

The design is **not signed off**. Both levels are routed to GDS. The channel
partition nfc_channel has a whole sign-off run with the verdict SIGNOFF PASS
(runs/06); the top still misses setup on long nets from its shared logic to
the west channel, and several other items are open (signoff/pending).

## Targets and results

Figures come from the run records in runs/, each of which names its commits.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, four channels | 332 MB/s | 332.0 MB/s (workload 319.5 MB/s) | bench +test=workload in the channel's whole sign-off run, runs/06, 0e95849 |
| channel cells | about 16,000 | 16,348 synthesized at NUM_CE = 8, 19,851 placed with scan, tree and repair | runs/06, 0e95849 (layout 8e22ec2) |
| top's own cells | about 9,000 | 5,970 synthesized, 15,590 placed with trees, repeaters and repair | runs/02, 1bd749d; runs/03, 6a9b60b |
| channel setup, slow / fast | >= 0 | +0.830 / +1.312 ns, every mode | channel whole sign-off run, runs/06, 0e95849 |
| channel hold, slow / fast | >= 0 | +0.204 / +0.063 ns, every mode | channel whole sign-off run, runs/06, 0e95849 |
| top setup, slow | >= 0 | **-0.867 ns**, 58 endpoints | top whole sign-off run, runs/03, 6a9b60b |
| top hold | >= 0 | functional met; **-0.051 ns** in shift mode at fast | top whole sign-off run, runs/03, 6a9b60b |
| flat timing across the hierarchy | >= 0 | **-0.908 ns** setup slow, **-0.103 ns** hold fast | runs/04, 5af2e96 |
| clock-pair tables (six pairs, both corners) | >= 0 | all met in every channel and at the top | runs/clock_pairs.rst (runs/04), 5af2e96 |
| skew within a domain and among the divided clocks | 0.6 ns | 0.431 / 0.448 ns (slow, flat) | runs/04, 5af2e96 |
| insertion from a channel port / the block pin | 2.7 / 5.1 ns | 1.410 / 3.587 ns (slow, flat) | runs/04, 5af2e96 |
| channel utilization | 53% | 50.2% routed | runs/06, 0e95849 |
| static IR drop, channel | 1.5% | 0.09% | channel whole sign-off run, runs/06, 0e95849 |
| DRC and LVS, channel | clean | clean | channel whole sign-off run, runs/06, 0e95849 |
| mutants caught, all / control | 85% / 70% | channel 26 of 30 / 18 of 20; top 26 of 30 / 18 of 20 | runs/05, 9bae533 (channel), 48c92b8 (top) |
| coverage, lines / branches | 90% / 90% | channel 98.4 / 97.9%, top 98.7 / 98.3% | runs/05, 9bae533 |

## What is closed and what is open

Closed: the specification (doc/interface.rst), the plan (doc/plan.rst) and
the review table (doc/design_review.rst); the full RTL at NUM_CE = 8; the
self-checking testbench with its reference model (eleven runs, all passing,
also at gate level from random starts); constraints for both levels and both
modes; the flow from synthesis through scan stitching, clock trees, routing,
fill and GDS at both levels; the channel's whole sign-off (SIGNOFF PASS);
the project's own checks (flat timing, clock-pair tables, targets, four-state
simulation, scan shift simulation), each seen to fail on a bad input.

Open, each with its figure in signoff/pending or runs/03: the top's setup on
long nets and its electrical, clock-slew and shift-hold items, flat timing,
and the locked planned cell counts, which are twice the specification's.
RTL freeze is not declared yet.

## Building

Everything is rebuilt from committed files by make; results go to build/
(which may be a link to a cache folder, never committed).

    make synth-channel place-channel        # the channel through placement
    make gds-channel views-channel          # routed, GDS and the channel's views
    make gds-top                            # the top on the channel's views
    make ci-flow equivalence-channel            # what CI runs of the flow
    make own-checks scan-shift-sim          # the project's own sign-off scripts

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
| doc/ | specification, plan, review table, integration notes |
| runs/ | the table of runs and a record of each that decided something |
| scripts/, tests/ | the project's own checks and their test inputs |
