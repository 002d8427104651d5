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
(specification, Host streams; the bench's host_room run). The layouts were
rebuilt from that RTL (runs/26), and the top's ECO now fits its PHY port
buffers on sign-off's own reading (6dcbffb; channel DEF md5 7f7d0579, top
e543ce7d; runs/27; b8dbaf1's flow gives the same top). In whole runs with --record the channel ends in SIGNOFF
PASS at both grades (runs/26, same channel layout) and the top in SIGNOFF
PASS at 166 MHz; at 200 MHz the top is SIGNOFF OPEN, with channel 0's PHY
inputs 0.021 ns short at slow (0.075 ns in runs/26), after nine attempts on
the routed top. The channel's utilization is 53.46%, 0.14 points over its
target's band. Both stand in signoff/pending, so there is no release run
and the release stays 1.3. The layouts of 2dc44cc's flow and RTL, which met
both at 200 MHz (runs/25), lack the host_wr_room mend.

| release | commit | how it is built |
|---|---|---|
| 1.3 | 44d0daf | `git checkout 44d0daf && make signoff` |
| 1.2 | e080c62 | `git checkout e080c62 && make signoff-revision-02` (revision 02 as a metal-only ECO on 1.1) |
| 1.1 | 262949c | `git checkout 262949c && make signoff` |
| 1.0 | b1a1f70 | `git checkout b1a1f70 && make signoff` |

## Targets and results

The 1.4 column gives the whole runs of runs/27 on 6dcbffb's layouts (the
top's, 8f0bb48 for the 200 MHz top's power; the channel's figures are
runs/26's on c0cf748's channel layout, the same one), at
200 MHz unless it says otherwise. Release 1.3's come from runs/18 and
runs/20. Power by unit,
margins and the views' comparison: [doc/integration.rst](doc/integration.rst).

| target | specification | 1.4 (not released), 200 MHz | 1.3, 166 MHz |
|---|---|---|---|
| workload power, channel / top with channels | 17.3 / 82.4 mW at most | 9.28 / 49.28 mW | 7.94 / 43.90 mW |
| throughput, four channels | 400 MB/s (200 MHz), 332 MB/s (166 MHz) | 400.0 MB/s (workload 385.0) | 332.0 MB/s (workload 319.5) |
| channel cells at NUM_CE = 8, synthesized / placed | about 16,000 | 12,851 / 18,226 | 12,741 / 17,524 |
| top's own cells | about 6,000 | 3,989 / 14,065 | 3,987 / 12,564 |
| channel die | 1,088,000 um2 at most | 1,653.6 x 642.6 um, 1,062,603 um2 | the same |
| channel utilization, spares included | 53% in one row | 53.46% (366,195 um2 routed): missed, signoff/pending | 52.99% (361,318) |
| top die | derived (plan) | 6,912 x 960.12 um | the same |
| channel setup, slow / typ / fast | >= 0 | +0.053 / +0.266 / +0.398 ns (shift +1.882) | +0.558 / +0.963 / +1.196 |
| channel hold | >= 0 | +0.107 / +0.051 / +0.008 ns (shift +0.006) | +0.245 / +0.164 / +0.091 |
| top setup | >= 0 | -0.021 (channel 0's PHY inputs; signoff/pending) / +0.335 / +0.535 ns (shift +1.857) | +0.337 / +1.012 / +1.336 |
| top hold | >= 0 | +0.110 / +0.037 / +0.0006 ns (shift +0.014) | +0.259 / +0.204 / +0.101 |
| 166 MHz grade on the same layouts | SIGNOFF PASS | both levels PASS (channel +1.077, top +0.493 ns setup; top hold +0.0006 ns) | not applicable |
| flat setup / hold, slow; fast | >= 0 | -0.021 (channel 0's PHY inputs) / +0.110; +0.535 / +0.001 ns | +0.334 / +0.246; +1.246 / +0.095 ns |
| skew in a domain / insertion, channel port / block pin | 0.6 ns / 2.7, 5.1 ns | 0.409 ns; 1.398 / 3.308 ns (slow) | 0.356 ns; 1.732 / 3.937 ns |
| training loop | 5 cycles | 5 (sign-off's bench log, counted as the specification counts it) | 5 (the same training RTL, counted the same way) |
| IR drop, channel / top | 1.5% each | 0.112 / 0.112% | 0.078 / 0.111% |
| DRC and LVS | clean | clean | clean |
| mutants caught, all / control | 85 / 70% | channel 93.3 / 90.0, top 90.0 / 90.0% | the same |
| coverage, lines / branches | 90 / 90% | channel 99.3 / 98.9, top 99.1 / 98.4% | channel 99.1 / 98.7, top 99.3 / 99.0% |

## What is closed and what is open

Closed: host_wr_room's room for the words in flight, with the bench's
host_room run and its fault case; the training loop counted as the
specification counts it, with its fault case; the specification
([doc/interface.rst](doc/interface.rst)), plan, review tables and
integration notes corrected; sign-off of both levels at 166 MHz and of the
channel at 200 MHz on the current layouts (runs/26, runs/27); the ECO's
port fit on sign-off's own reading of the PHY inputs, with a refit on its
extracted routes (runs/27); the RTL with its clock gates, testbench and
lockstep comparison against revision 02 (given the same room threshold);
constraints; the flow to GDS with its ECO stage; release 1.3's whole and
release runs (runs/20, runs/21); the kit's extra DRC rules, run alone
(runs/19, runs/20); the own checks, each seen to fail on a bad input;
`make handoff` for the channel.

Open, in signoff/pending (runs/27): channel 0's PHY inputs at 200 MHz,
-0.021 ns at slow on sign-off and on the project's flat timing, after nine
attempts on the routed top (runs/26, runs/27), so the top's 200 MHz run is
SIGNOFF OPEN and its hand-off folder is not made; the channel's
utilization, 53.46% against 52.68 to 53.32%, whose extra area lies in the
setup repair's buffers on the scan-enable and test-mode nets and which five
settings of that repair did not change; with them release 1.4 and its
release run. `make signoff` fails on these three items alone. Weaknesses,
not failed checks, each in doc/integration.rst, What is open: the top's PHY
inputs keep +0.0006 ns of hold at fast at their least, at both grades; the
ECO's port fit times functional mode only; the restart net's margin;
surviving mutants ([doc/mutants.rst](doc/mutants.rst)); little room under
the Flush latency bound; the extra DRC rules outside the release run;
review findings R2, R5, R6 and G13 without a test; host inputs' views up
to 13 ps optimistic.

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

