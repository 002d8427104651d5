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

**Release 1.4, a 200 MHz grade in the same outline and GDS, is under way
and not signed off.** The constraints take either grade (200 MHz by default,
166 MHz with `NFC_GRADE=166`) and the bench runs at 5.0 ns (400.0 MB/s).
On the layouts of ba76aa7's flow, built at 200 MHz, both levels end in
SIGNOFF PASS at 166 MHz; at 200 MHz the channel ends in SIGNOFF PASS and the
top in SIGNOFF OPEN, with only the PHY inputs (-0.157 ns) and outputs
(-0.026 ns through the channel's views, -0.167 ns in flat timing) open at
slow (signoff/pending; runs/23, runs/24,
[doc/plan.rst](doc/plan.rst), The 200 MHz grade). Power at 200 MHz is
9.34 mW a channel and 44.08 mW in all. The release stays 1.3 until the PHY
closes.

| release | commit | how it is built |
|---|---|---|
| 1.3 | 44d0daf | `git checkout 44d0daf && make signoff` |
| 1.2 | e080c62 | `git checkout e080c62 && make signoff-revision-02` (revision 02 as a metal-only ECO on 1.1) |
| 1.1 | 262949c | `git checkout 262949c && make signoff` |
| 1.0 | b1a1f70 | `git checkout b1a1f70 && make signoff` |

## Targets and results

Release 1.3's figures come from its whole runs (runs/18, commit d7640e5),
mutants and coverage from those on the new bench (runs/20); the release run
(runs/21) gave the same. Release 1.2's come from runs/14. Power by unit, the
margins' reasons and the views' comparison:
[doc/integration.rst](doc/integration.rst), [runs/18](runs/18-whole-runs-1.3.rst).

| target | specification | 1.3 | 1.2 |
|---|---|---|---|
| workload power, channel / top with channels | 17.3 / 82.4 mW at most | 7.94 / 43.90 mW | 21.65 / 103.05 |
| throughput, four channels | 332 MB/s | 332.0 MB/s (workload 319.5) | the same |
| channel cells at NUM_CE = 8, synthesized / placed | about 16,000 | 12,741 / 17,524 | 16,312 / 19,836 |
| top's own cells | about 6,000 | 3,987 / 12,564 | 5,941 / 13,909 |
| channel die | 1,088,000 um2 at most | 1,653.6 x 642.6 um, 1,062,603 um2 | 1,653.6 x 657.72, 1,087,606 |
| channel utilization, spares included | 53% in one row | 52.99% (361,318 um2 routed) | 52.72% (371,620) |
| top die | derived (plan) | 6,912 x 960.12 um | 6,912 x 975.24 |
| spare cells | plan | channel 98 in 7 islands, top 126 in 9; every register within 500 um | the same; 2 and 7 used |
| channel setup, slow / typ / fast | >= 0 | +0.558 / +0.963 / +1.196 ns (shift +1.781) | +0.815 / +1.137 / +1.315 |
| channel hold | >= 0 | +0.245 / +0.164 / +0.091 ns (shift +0.042) | +0.124 / +0.158 / +0.068 |
| top setup | >= 0 | +0.337 / +1.012 / +1.336 ns (shift +1.808) | +0.369 / +0.980 / +1.339 |
| top hold | >= 0 | +0.259 / +0.204 / +0.101 ns (shift +0.047) | +0.284 / +0.204 / +0.102 |
| flat setup / hold, slow; fast | >= 0 | +0.334 / +0.246; +1.246 / +0.095 ns | +0.140 / +0.124; +1.238 / +0.068 |
| skew in a domain, SRAM pins included | 0.6 ns | 0.356 ns (clk_host, slow), divided clocks 0.316 | flip-flops only: 0.296 / 0.311 |
| insertion, channel port / block pin | 2.7 / 5.1 ns | 1.732 / 3.937 ns (slow, flat) | 1.341 / 3.291 |
| training loop | 5 cycles | 3 (sign-off's bench log) | not measured |
| IR drop, channel / top | 1.5% each | 0.078 / 0.111% | 0.074 / 0.118% |
| DRC and LVS | clean | clean | clean |
| mutants caught, all / control | 85 / 70% | channel 93.3 / 90.0, top 90.0 / 90.0% | 90 / 90% both |
| coverage, lines / branches | 90 / 90% | channel 99.1 / 98.7, top 99.3 / 99.0% | 98.8 / 98.5%, 99.1 / 98.8% |

## What is closed and what is open

Closed: the specification ([doc/interface.rst](doc/interface.rst)), plan
and review tables, with the 200 MHz grade's plan and review; the RTL with its clock gates, testbench and lockstep
comparison against revision 02; constraints; the flow to GDS with its ECO
stage (eco/README.rst); the whole and release runs (runs/20, runs/21); the
kit's extra DRC rules, run alone (runs/19, runs/20); the own checks, each
seen to fail on a bad input; `make handoff`.

Open: the 200 MHz grade's PHY inputs and outputs (signoff/pending, runs/24),
and so release 1.4, its release run and the top's 200 MHz hand-off folder.
The own flat timing at 200 MHz fails on the same PHY paths.
Weaknesses of release 1.3, not failed checks, each in doc/integration.rst,
What is open: surviving
mutants ([doc/mutants.rst](doc/mutants.rst)); little room under the Flush
latency bound; the PHY ports' hold-delay cells, which bind the channel's
setup; the extra DRC rules outside the release run; review findings R2, R5
and R6 without a test; host inputs' views up to 13 ps optimistic.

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

