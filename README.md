# ferdinand-nfc

ferdinand-nfc is the four-channel NAND flash sequencer of an industrial and
space-grade storage controller, in IHP SG13G2 at a 166 MHz core clock. The
host hands it 64-bit operation descriptors and write data on valid/ready
streams; it queues them in SRAM, runs each operation as ONFI NV-DDR, Toggle
DDR or SDR bus cycles on one of four NAND channels, returns read data and
posts a completion for every operation. One channel partition (nfc_channel)
is hardened once and placed four times in the top (ferdinand_nfc), with 11
two-port 256 x 32 SRAMs in all. Configuration comes over AXI4-Lite.

![Placed channel: the two burst SRAMs on the north edge, PHY pins on the south edge](doc/images/nfc_channel_placed.png)

The design is **not signed off**. Both levels are synthesized at full size
and placed at the real clocks; the clock trees, routing, GDS and the whole
sign-off runs are the next work.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, four channels | 332 MB/s | 332 MB/s (workload_mb_s 319.5) | bench +test=workload, 21761fc |
| channel cells | about 16,000 | 16,349 at NUM_CE = 8 (synthesized) | runs/02, 21761fc |
| top's own cells | about 9,000 | 5,970 (synthesized) | runs/02, 1bd749d |
| clk_core 166 MHz (6.024 ns), slow corner | WNS >= 0 | +0.506 ns channel, +0.795 ns top (placed, ideal clocks) | runs/02, 21761fc |
| clk_half, clk_quarter, clk_host | WNS >= 0 | all positive at placement, both levels | runs/02, 21761fc |
| hold at slow and fast | >= 0 | not measured (no clock tree yet) | |
| channel utilization | 53% | 49.2% placed, sized for 55% with tree and repair | runs/02, 1bd749d |
| skew 0.6 ns, insertion 2.7 / 5.1 ns | | not built yet | |
| static IR drop 1.5% per level | | not run yet | |
| bench, mutants | 85% / 70% caught | bench passes 11 runs; mutants below the bar | signoff/pending |

## What is closed and what is open

Closed: the specification (doc/interface.rst) and plan (doc/plan.rst), the
review table (doc/design_review.rst), the full RTL at NUM_CE = 8, the
self-checking testbench with its reference model, constraints for both levels
and both modes, synthesis, floorplan, power grid and placement of both levels
with placed timing met at the slow corner, and equivalence of the placed
channel netlist with the RTL.

Open: every item in signoff/pending and tb/pending, and the whole later flow
(scan stitching, clock trees, routing, GDS, hand-off views, whole sign-off
runs, the clock-pair tables and flat timing).

## Building

Everything is rebuilt from committed files by make; results go to build/
(which may be a link to a cache folder, never committed).

    make synth-channel place-channel views-channel   # the channel, through placement and its abstract
    make synth-top place-top                          # the top on the channel's abstract
    make ci-flow eqcheck-channel                      # what CI runs of the flow
    make pictures                                     # doc/images from the placed layouts

The test command is `bash .ci/run`: the sign-off command's lock, design,
bench and mutant checks at both levels, the channel's flow through global
placement with its floorplan and constraint checks, the equivalence check of
that netlist, and the early constraint checks at both levels.

## Tools

The project needs the sign-off command `signoff` (the project's sign-off;
its configuration is in signoff/), OpenROAD, KLayout and Verilator, the
IHP SG13G2 kit and the OpenROAD flow's IHP platform, and the team's
synthesis, place-and-route, simulation and equivalence tools, named with
their versions in tools/README.rst.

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
