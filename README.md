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
every register bank that has a load enable** (runs/17), for less power with
every target held; RTL frozen as of 7a28870. **Both levels end in SIGNOFF
PASS** in the release run from a clean checkout of 44d0daf (runs/21).

**Release 1.4, a 200 MHz grade in the same outline, is not released.**
The constraints take either grade (200 MHz by default, 166 MHz with
`NFC_GRADE=166`). Its RTL mends host_wr_room: the channel's write buffer
shows room with 20 words free, so a host may send 16 words for a channel
after every look at its bit and the write stream never stalls on it
(specification, Host streams; the bench's host_room run). On the layouts of
bd346bb's flow (channel DEF md5 076fbe67, top 0518ef56, the same as runs/28's;
runs/29) both levels end in SIGNOFF PASS at both grades in whole runs with
--record, and the channel's utilization (53.12%) is inside its band. The
project's flat timing passes at 166 MHz but still finds the top's PHY
outputs 0.129 ns short at slow at 200 MHz, where sign-off, which reads their
reference pin's late arrival, finds +0.119 ns; that row of signoff/pending
starts with 'tool:'. So `make signoff` fails on that check, there is no
release run, and the release stays 1.3.

| release | commit | how it is built |
|---|---|---|
| 1.3 | 44d0daf | `git checkout 44d0daf && make signoff` |
| 1.2 | e080c62 | `git checkout e080c62 && make signoff-revision-02` (revision 02 as a metal-only ECO on 1.1) |
| 1.1 | 262949c | `git checkout 262949c && make signoff` |
| 1.0 | b1a1f70 | `git checkout b1a1f70 && make signoff` |

## Targets and results

The 1.4 column gives the whole runs of runs/29 on bd346bb's layouts (the
same bytes as runs/28's), at 200 MHz unless it says otherwise; runs/30
repeated them on 5e2ab4e, with the workload run's check of gaps in read
data, and every figure came out the same. Release
1.3's come from runs/18 and runs/20. Power by unit, margins and the views'
comparison: [doc/integration.rst](doc/integration.rst).

| target | specification | 1.4 (not released), 200 MHz | 1.3, 166 MHz |
|---|---|---|---|
| workload power, channel / top with channels | 17.3 / 82.4 mW at most | 9.27 / 49.38 mW | 7.94 / 43.90 mW |
| throughput, four channels | 400 MB/s (200 MHz), 332 MB/s (166 MHz) | 400.0 MB/s (workload 385.0) | 332.0 MB/s (workload 319.5) |
| channel cells at NUM_CE = 8, synthesized / placed | about 16,000 | 12,851 / 17,737 | 12,741 / 17,524 |
| top's own cells | about 6,000 | 3,989 / 14,239 | 3,987 / 12,564 |
| channel die | 1,088,000 um2 at most | 1,653.6 x 642.6 um, 1,062,603 um2 | the same |
| channel utilization, spares included | 53% in one row | 53.12% (362,711 um2 routed) | 52.99% (361,318) |
| top die | derived (plan) | 6,912 x 960.12 um | the same |
| channel setup, slow / typ / fast | >= 0 | +0.055 / +0.267 / +0.399 ns (shift +1.889) | +0.558 / +0.963 / +1.196 |
| channel hold | >= 0 | +0.099 / +0.046 / +0.0055 ns (shift +0.0002) | +0.245 / +0.164 / +0.091 |
| top setup | >= 0 | +0.054 / +0.356 / +0.537 ns (shift +1.847) | +0.337 / +1.012 / +1.336 |
| top hold | >= 0 | +0.049 / +0.022 / +0.0065 ns (shift +0.043) | +0.259 / +0.204 / +0.101 |
| 166 MHz grade on the same layouts | SIGNOFF PASS | both levels PASS (channel +1.079, top +0.406 ns setup; top hold +0.0065 ns) | not applicable |
| flat setup / hold, slow; fast | >= 0 | -0.129 (PHY outputs; signoff/pending, 'tool:') / +0.049; +0.497 / +0.007 ns; 166 MHz: +0.406 / +0.049; +1.521 / +0.007 ns | +0.334 / +0.246; +1.246 / +0.095 ns |
| skew in a domain / insertion, channel port / block pin | 0.6 ns / 2.7, 5.1 ns | 0.421 ns; 1.393 / 3.246 ns (slow) | 0.356 ns; 1.732 / 3.937 ns |
| training loop | 5 cycles | 5 (sign-off's bench log, counted as the specification counts it) | 5 (the same training RTL, counted the same way) |
| IR drop, channel / top | 1.5% each | 0.113 / 0.099% | 0.078 / 0.111% |
| DRC and LVS | clean | clean | clean |
| mutants caught, all / control | 85 / 70% | channel 93.3 / 90.0, top 90.0 / 90.0% | the same |
| coverage, lines / branches | 90 / 90% | channel 99.3 / 98.9, top 99.1 / 98.4% | channel 99.1 / 98.7, top 99.3 / 99.0% |

## What is closed and what is open

Closed: host_wr_room's room for the words in flight, with the bench's
host_room run and its fault case; the training loop counted as the
specification counts it, with its fault case; the workload run's check
that reads against a draining host have no gaps in their data, with the
fault case of an NV-DDR read that ends its phase after every byte pair;
the specification
([doc/interface.rst](doc/interface.rst)), plan, review tables and
integration notes corrected; sign-off of both levels at both grades on the
current layouts, rebuilt from the repository (runs/29); flat timing at the
166 MHz grade (runs/29); the channel's utilization inside its band
(runs/28); the ECO's port fit on sign-off's reading of the PHY ports, with
inverter pairs between the buffer steps and sign-off's own reference
register after each extraction (runs/27, runs/28); the RTL with its clock
gates, testbench and lockstep comparison against revision 02 (given the
same room threshold); constraints; the flow to GDS with its ECO stage;
release 1.3's whole and release runs (runs/20, runs/21); the kit's extra DRC
rules, run alone (runs/19, runs/20); the own checks, each seen to fail on a
bad input; `make handoff` for both levels.

Open, in signoff/pending (runs/29): the project's flat timing finds the
top's PHY outputs 0.129 ns short at slow at 200 MHz, where sign-off reads
their reference pin's late arrival and finds +0.119 ns ('tool:' row, as in
runs/25 and runs/28, and again with sign-off 1.6d); with it release 1.4 and
its release run. `make signoff` fails on that check alone. Weaknesses, not failed checks, each in
doc/integration.rst, What is open: hold margins at fast of +0.0065 ns at
the top's PHY inputs and +0.0002 ns at the channel's PHY inputs in shift
mode; the ECO's port fit times functional mode only; the restart net's
margin; surviving mutants ([doc/mutants.rst](doc/mutants.rst)); little room
under the Flush latency bound; the extra DRC rules outside the release run;
review findings R2, R5, R6 and G13 without a test; host inputs' views up
to 13 ps optimistic; the flat check's count of the lockup latches (83708bb)
has no fault case of its own (runs/28).

## Building

make rebuilds everything from committed files into build/ (never
committed; it may be a link to a cache folder).

    make synth-channel place-channel    # the channel through placement
    make gds-channel views-channel      # routed, GDS and views
    make gds-top views-top              # the top on the channel's views
    make signoff                        # both levels' whole runs at both grades, own checks, hand-off
    make signoff-eco ECO_BASE=<commit>  # rtl/ as a metal-only ECO on that release
    make handoff                        # both levels' hand-off views
    make phy-timing-view                # the PHY-port timing view
    make ci-flow equivalence-channel    # what CI runs of the flow
    make own-checks scan-shift-sim      # the project's own checks
    make lockstep test-lockstep         # the RTL against revision 02's

The metal-only ECO stage (`make signoff-eco`, eco/README.rst) was last run
for revision 02 on release 1.1 (`make signoff-eco ECO_BASE=262949c`, its rows
in runs/signoff.csv); release 1.2 itself is built at e080c62. The write
buffer's room threshold is beyond its patch search, which finds no gate of
2dc44cc's channel that gives it (runs/26), so the current RTL is laid out
anew, and the stage stays in the tree, outside CI, as it was.

`make signoff` and `make signoff-eco` (90 minutes) fail unless every run
ends in SIGNOFF PASS and every own check passes; `make signoff` runs each
level at the 200 MHz grade and again, on the same layouts, at 166 MHz
(`make grade-designs` writes the 166 MHz design files into build/grades). With
`SIGNOFF_RELEASE=--release`, from a clean checkout, either is a release run,
checked against runs/signoff.csv (written with SIGNOFF_RECORD=--record).

The test command is `bash .ci/run`: the sign-off command's lock, design,
bench, coverage and mutant checks at both levels, the long bench runs, the
channel's flow through global placement with its checks, scan shift and
equivalence, the tests of the own checks and of the ECO base step, and the
early constraint checks at both levels.

## Tools

The project needs the sign-off command `signoff` (the project's only
sign-off, configured in signoff/), OpenROAD, KLayout, Verilator, the IHP
SG13G2 kit, the OpenROAD flow's IHP platform and the team's synthesis,
place-and-route, simulation and equivalence tools, which
[tools/README.rst](tools/README.rst) names with their versions and steps.

