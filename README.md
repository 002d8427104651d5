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

![Routed top: the four channels in a row above the PHY strip, the shared logic and three SRAMs in the band above](doc/images/ferdinand_nfc_final.png)

Both levels are **signed off** by the sign-off command at their targets:
the channel partition nfc_channel and the top ferdinand_nfc each have a whole
sign-off run with the verdict SIGNOFF PASS (runs/08), in both modes at the
slow, typical and fast corners with extracted parasitics, DRC and LVS
included. Two items stay open, listed with their figures in signoff/pending:
the project's own flat timing across the hierarchy misses hold by 0.021 ns
at the fast corner on four host outputs, and the locked limits plan twice
the specification's cell counts.

RTL freeze: the RTL is frozen as of commit dd6ddba (runs/08). A later RTL
change needs a reason from a report, a review finding or a failing test.

## Targets and results

Figures come from the run records in runs/, each of which names its commits.
The channel's figures come from its whole sign-off run of runs/08 (layout
byte-identical to that of runs/06), the top's from its whole run of runs/08
on layout r7 (runs/07), and the flat figures from the project's own checks on
those two layouts with the parasitics that those runs extracted.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, four channels | 332 MB/s | 332.0 MB/s (workload 319.5 MB/s) | bench +test=workload, channel whole run, runs/08, 81595c0 |
| channel cells | about 16,000 | 16,348 synthesized at NUM_CE = 8, 19,851 placed with scan, tree and repair | channel whole run, runs/08, 81595c0 |
| top's own cells | about 9,000 | 5,949 synthesized, 13,794 placed with trees, repeaters and repair | top whole run, runs/08, 3cbd02f |
| channel setup, slow / typical / fast | >= 0 | +0.830 / +1.133 / +1.312 ns (shift: +1.777 ns at worst) | channel whole run, runs/08, 81595c0 |
| channel hold, slow / typical / fast | >= 0 | +0.204 / +0.149 / +0.063 ns (shift: +0.064 ns at worst) | channel whole run, runs/08, 81595c0 |
| top setup | >= 0 | +0.359 / +1.157 / +1.422 ns (slow / typical / fast, functional); shift +0.840 ns at worst | top whole run, runs/08, 3cbd02f |
| top hold | >= 0 | +0.176 / +0.116 / +0.059 ns (functional); shift +0.006 ns at worst (fast, AXI4-Lite inputs) | top whole run, runs/08, 3cbd02f |
| flat timing across the hierarchy | >= 0 | slow: setup +0.357, hold +0.204 ns; fast: setup +1.363 ns, **hold -0.021 ns** (4 host_wr_room outputs) | own checks on r7, runs/07 and runs/08, 0f5510d |
| clock-pair tables (six pairs, both corners) | >= 0 | all met in every channel and at the top | runs/clock_pairs.rst, 0f5510d |
| skew within a domain and among the divided clocks | 0.6 ns | at most 0.291 ns within a domain, 0.312 ns among the divided clocks (slow, flat) | own checks, runs/08, 0f5510d |
| insertion from a channel port / the block pin | 2.7 / 5.1 ns | 1.407 / 3.397 ns (slow, flat) | own checks, runs/08, 0f5510d |
| channel utilization | 53% | 50.2% routed | channel whole run, runs/08, 81595c0 |
| static IR drop | 1.5% | channel 0.09%, top 0.16% | whole runs, runs/08 |
| DRC and LVS | clean | channel clean; top clean (DRC 4,177 s) | whole runs, runs/08 |
| mutants caught, all / control | 85% / 70% | channel 86.7 / 90.0%; top 86.7 / 90.0% | whole runs, runs/08 |
| coverage, lines / branches | 90% / 90% | channel 98.4 / 97.9%; top 98.7 / 98.3% | whole runs, runs/08 |

## What is closed and what is open

Closed: the specification (doc/interface.rst), the plan (doc/plan.rst) and
the review table (doc/design_review.rst); the full RTL at NUM_CE = 8, frozen;
the self-checking testbench with its reference model (eleven runs, all
passing, also at gate level from random starts); constraints for both levels
and both modes; the flow from synthesis through scan stitching, clock trees,
routing, an ECO on the extracted routes (top), fill and GDS at both levels;
both levels' whole sign-off runs (SIGNOFF PASS, runs/08); the project's own checks (clock-pair tables, targets,
four-state simulation, scan shift simulation of every chain of both routed
netlists: 4 in the channel, 20 at the top), each seen to fail on a bad input.

Open, each with its figure in signoff/pending: flat timing at the fast corner
(host_wr_room[3:0], -0.021 ns hold: flat, the host budgets count from the
mean over every clk_host register, the channels' too, 0.23 ns after the
top's own; one attempt with a layout-only hold margin broke other paths and
was reverted, runs/07), and the locked planned cell counts, which are twice
the specification's.

The top's own logic stays below its estimate: 5,949 cells synthesized
against about 9,000, a third less; NUM_CE sizes the channels only, and
nothing was padded or cut. The route and ECO stages' router-marker checks
have no test input of their own; they were seen to fail on the databases of
run r8 (tests/cases/flow_checks/README.rst).

## Building

Everything is rebuilt from committed files by make; results go to build/
(which may be a link to a cache folder, never committed).

    make synth-channel place-channel        # the channel through placement
    make gds-channel views-channel          # routed, GDS and the channel's views
    make gds-top                            # the top on the channel's views, with its ECO stage
    make views-top                          # the top's hand-off abstract and timing views
    make signoff                            # both levels to GDS, both whole sign-off runs, own checks
    make ci-flow equivalence-channel        # what CI runs of the flow
    make own-checks scan-shift-sim          # the project's own sign-off scripts

`make signoff` takes about two hours on 15 cores, most of it in the top's
DRC; it fails when either level's run does not end in SIGNOFF PASS or any own
check fails.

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
