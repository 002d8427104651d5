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

**Release 1.4, a 200 MHz grade in the same outline and GDS, passes sign-off
but is not released.** The constraints take either grade (200 MHz by
default, 166 MHz with `NFC_GRADE=166`), and the bench runs at 5.0 ns
(400.0 MB/s). On the layouts of 7a8d453's flow, built at 200 MHz, both
levels end in SIGNOFF PASS at both grades in whole runs with --record
(channel: runs/24; top: runs/25; 9e7af45's flow rebuilds the same top,
DEF md5 cf98276b), with a few picoseconds to spare at the
top's PHY inputs. The PHY outputs meet there only on the sign-off command's
reading of their budgets' reference pin: on the derates' pessimistic side,
which the project's flat timing takes, they miss by 0.205 ns at slow. That
row stands in signoff/pending as a 'tool:' item, so there is no release run,
and the release stays 1.3.

| release | commit | how it is built |
|---|---|---|
| 1.3 | 44d0daf | `git checkout 44d0daf && make signoff` |
| 1.2 | e080c62 | `git checkout e080c62 && make signoff-revision-02` (revision 02 as a metal-only ECO on 1.1) |
| 1.1 | 262949c | `git checkout 262949c && make signoff` |
| 1.0 | b1a1f70 | `git checkout b1a1f70 && make signoff` |

## Targets and results

Release 1.4's figures at 200 MHz come from its whole runs: the top's from
runs/25 (7a8d453's layouts), the channel's from runs/24 (its layout has not
changed since). Release 1.3's come from runs/18 and runs/20. Power by unit,
margins and the views' comparison: [doc/integration.rst](doc/integration.rst).

| target | specification | 1.4, 200 MHz | 1.3, 166 MHz |
|---|---|---|---|
| workload power, channel / top with channels | 17.3 / 82.4 mW at most | 9.34 / 44.40 mW | 7.94 / 43.90 mW |
| throughput, four channels | 400 MB/s (200 MHz), 332 MB/s (166 MHz) | 400.0 MB/s (workload 385.0) | 332.0 MB/s (workload 319.5) |
| channel cells at NUM_CE = 8, synthesized / placed | about 16,000 | 12,881 / 17,702 | 12,741 / 17,524 |
| top's own cells | about 6,000 | 3,989 / 14,255 | 3,987 / 12,564 |
| channel die | 1,088,000 um2 at most | 1,653.6 x 642.6 um, 1,062,603 um2 | the same |
| channel utilization, spares included | 53% in one row | 53.18% (363,268 um2 routed) | 52.99% (361,318) |
| top die | derived (plan) | 6,912 x 960.12 um | the same |
| channel setup, slow / typ / fast | >= 0 | +0.045 / +0.257 / +0.390 ns (shift +1.930) | +0.558 / +0.963 / +1.196 |
| channel hold | >= 0 | +0.107 / +0.054 / +0.011 ns (shift +0.013) | +0.245 / +0.164 / +0.091 |
| top setup | >= 0 | +0.009 / +0.332 / +0.524 ns (shift +1.841) | +0.337 / +1.012 / +1.336 |
| top hold | >= 0 | +0.073 / +0.021 / +0.005 ns (shift +0.011) | +0.259 / +0.204 / +0.101 |
| 166 MHz grade on the same layouts | SIGNOFF PASS | both levels PASS (channel +1.069, top +0.410 ns setup) | not applicable |
| flat setup / hold, slow; fast | >= 0 | -0.205 (PHY outputs; inputs +0.007) / +0.074; +0.465 / +0.009 ns | +0.334 / +0.246; +1.246 / +0.095 ns |
| skew in a domain / insertion, channel port / block pin | 0.6 ns / 2.7, 5.1 ns | 0.290 ns; 1.521 / 3.201 ns (slow) | 0.356 ns; 1.732 / 3.937 ns |
| training loop | 5 cycles | 5 (the bench's train run, counted as the specification counts it) | 5 (the same RTL) |
| IR drop, channel / top | 1.5% each | 0.091 / 0.123% | 0.078 / 0.111% |
| DRC and LVS | clean | clean | clean |
| mutants caught, all / control | 85 / 70% | channel 93.3 / 90.0, top 90.0 / 90.0% | the same |
| coverage, lines / branches | 90 / 90% | channel 99.3 / 98.9, top 99.1 / 98.4% | channel 99.1 / 98.7, top 99.3 / 99.0% |

## What is closed and what is open

Closed: sign-off of the 200 MHz grade at both levels, with the 166 MHz grade
on the same layouts (runs/24, runs/25); the specification
([doc/interface.rst](doc/interface.rst)), plan and review tables, with the
200 MHz grade's plan and its two reviews; the RTL with its clock gates,
testbench and lockstep comparison against revision 02; constraints; the flow
to GDS with its ECO stage (eco/README.rst); release 1.3's whole and release
runs (runs/20, runs/21); the kit's extra DRC rules, run alone (runs/19,
runs/20); the own checks, each seen to fail on a bad input; `make handoff`.

Open: the PHY outputs at 200 MHz under the derates' pessimistic side
(flat timing -0.205 ns at slow; signoff/pending, 'tool:'), and so release
1.4 and its release run. Weaknesses, not failed checks, each in
doc/integration.rst, What is open: the 200 MHz PHY inputs' margins of a few
picoseconds, and the ECO's port fit, which times functional mode only; the
restart net's margin; surviving mutants ([doc/mutants.rst](doc/mutants.rst));
little room under the Flush latency bound; the extra DRC rules outside the
release run; review findings R2, R5, R6, G13 and G15 without a test; host
inputs' views up to 13 ps optimistic.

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

