Whole sign-off runs of both levels, own checks, RTL freeze
==========================================================

Both levels as laid out by the flow of r7 (runs/07-top-closure.rst): the
channel's layout byte-identical to the one of runs/06, and the top rebuilt
from the current RTL. The sign-off level order was kept: the channel's whole
run first, then the top's, whose lvs and levels checks read the channel's
run.

RTL freeze
----------

The RTL is frozen as of commit dd6ddba, the last commit that changed rtl/;
every later commit, this one included, leaves rtl/ unchanged. From here on an
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit message. The runs below found no such reason: the
register read path from channel 3 to the AXI4-Lite slave that runs/04 had
flagged as a possible RTL register stage now meets setup with 0.827 ns to
spare flat at slow (clk_half), once its long wires have real repeaters.

nfc_channel: whole run
----------------------

``signoff run signoff/nfc_channel.toml --out build/signoff/nfc_channel -j 6
--record``, started at commit 81595c0 (whose only change against the commit
before is in the top's layout constraints), on the channel rebuilt from
committed files on this machine. It ended::

    PASS  bench        17 of 17 items passed, 637 s
    PASS  slack        36 of 36 items passed, 684 s
    PASS  lvs          10 of 10 items passed, 836 s
    PASS  clocks       19 of 19 items passed, 1101 s
    PASS  gatesim      22 of 22 items passed, 1294 s
    PASS  mutants      2 of 2 items passed, 1609 s
    PASS  drc          3 of 3 items passed, 1962 s
    SIGNOFF PASS nfc_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Figures from its report.json: setup slack +0.830 / +1.133 / +1.312 ns
(slow / typical / fast, functional), hold +0.204 / +0.149 / +0.063 ns; shift
mode setup +1.777 ns and hold +0.064 ns at worst; clock latency 1.319 ns,
clock skew 0.205 ns, port skew 0.088 ns, clock slew 54 ps; 16,348 cells
synthesized, 19,851 placed, 373,081 um2 of cells, utilization 50.2%;
21.75 mW on the workload; IR drop 1.1 mV (0.09%); wire 1.087 m; no DRC or
router marker. Bench: throughput 332.0 MB/s, workload 319.5 MB/s; lines
98.4%, branches 97.9%; mutants 86.7% (control 90.0%).

The worst setup paths at slow are the PHY's read data inputs into the timing
engine's port registers, within the PHY budget::

    0.8303 phy_dq_in[7] to u_engine.port_dq[7]$_DFF_PP0_
    0.8470 phy_dq_in[6] to u_engine.port_dq[6]$_DFF_PP0_
    0.8511 phy_dq_in[5] to u_engine.port_dq[5]$_DFF_PP0_

ferdinand_nfc: whole run
------------------------

``signoff run signoff/ferdinand_nfc.toml --out build/signoff/ferdinand_nfc
-j 8 --record`` at commit 3cbd02f, on layout r7 and after the channel's run
above. It ended::

    PASS  rtl          6 of 6 items passed, 146 s
    PASS  routing      6 of 6 items passed, 405 s
    PASS  electrical   19 of 19 items passed, 416 s
    PASS  slack        42 of 42 items passed, 417 s
    PASS  gatesim      22 of 22 items passed, 428 s
    PASS  clocks       13 of 13 items passed, 471 s
    PASS  ir           2 of 2 items passed, 580 s
    PASS  lvs          11 of 11 items passed, 679 s
    PASS  mutants      2 of 2 items passed, 1185 s
    PASS  drc          3 of 3 items passed, 4177 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS ferdinand_nfc: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures from its report.json: setup slack +0.359 / +1.157 / +1.422 ns (slow
/ typical / fast, functional) and +0.840 ns in shift mode at worst; hold
+0.176 / +0.116 / +0.059 ns (functional) and +0.006 ns in shift mode at fast;
the top's registers clocked at 2.94 to 2.99 ns at slow (clk_host, clk_core,
clk_half means) and the phase counters at 1.57 ns, ahead of the gates by
design; clock slew 60 ps; port skew 0.113 ns; 5,949 cells synthesized,
13,794 placed, 239,147 um2 of cells, 74.6% of the core with the channels and
SRAMs; 66,566 cells over all levels; 103.0 mW on the workload, 87.0 mW of it
in the macros; IR drop 1.9 mV (0.16%); wire 2.937 m; no DRC or router
marker. Bench: throughput 332.0 MB/s; lines 98.7%, branches 98.3%; mutants
86.7% (control 90.0%). Its clock_skew_ns figure, 1.882 ns, spans every
register of the top, the phase counters included; the skew target is measured
within each domain by the own checks below.

The worst paths::

    setup, func, slow:  0.3586 scan_lockup_19_4 to u_clock_gen2.rst_core_n$_DFF_PP0_ (scan input)
                        0.5871 host_rd_ready to u_read_steer.spare_data[21]$_DFFE_PP0P_
    hold, shift, fast:  0.0059 axil_wdata[5] to u_axil_slave.cfg_wdata[5]$_DFFE_PP0P_
                        0.0158 axil_wstrb[3] to u_axil_slave.cfg_wstrb[3]$_DFFE_PP0P_
    hold, func, fast:   0.0588 phy3_dq_in[3] to u_channel3

An earlier whole run of the same layout, started before the channel's run,
had passed every check it reached but ended lvs with
``error inside/nfc_channel: nothing shows that this macro is clean``, since
no channel run had passed on this machine yet; it was stopped during its DRC
and the run above replaced it.

Rebuilt from committed files
----------------------------

Both levels were rebuilt from scratch at commit 3cbd02f in another build
folder (``make gds-channel views-channel gds-top BUILD=...``, eight
threads): both final DEFs came out byte-identical to the ones signed off
above, and both GDS files equal in every cell and shape (KLayout's
LayoutDiff; their headers carry the time of writing). After the route and ECO
stages were merged onto shared procedures (commit c0d44d0), both levels were
rebuilt from the tree stage on in the main build folder and again gave the
same DEFs byte for byte, and the same GDS content.

Own checks
----------

``make own-checks`` and ``make scan-shift-sim`` on layout r7, with the
parasitics of the two whole runs (the top's from its earlier run of the same
layout), at commit 0f5510d:

* flat timing: slow passes (setup +0.357 ns, hold +0.204 ns); fast fails
  on hold, -0.021 ns at host_wr_room[3:0] (runs/07 gives the diagnosis),
  listed in signoff/pending;
* clock-pair tables: every one of the six ordered pairs met at both corners
  in each channel and at the top (runs/clock_pairs.rst);
* targets: skew within a domain at most 0.291 ns at slow (clk_half) and
  0.149 ns at fast, 0.312 ns among the divided clocks, insertion 1.407 ns
  from a channel's clock port and 3.397 ns from the block pin, channel
  utilization 50.2%, layers as planned (TARGETS PASS, three items not
  measured and listed by the script);
* four-state simulation: every control output known in 40,620 samples over
  87.4 us after reset;
* scan shift simulation of the routed netlists: the channel's 4 chains and
  the top's 20, no wrong bit.
