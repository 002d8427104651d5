The channel's whole sign-off run
================================

``signoff run signoff/nfc_channel.toml -j 6 --record`` on the routed channel
built at commit 8e22ec2 (the layout of runs/03), started on commit 0e95849.
The bench gained one check at 48c92b8 while the run went on (every host port
quiet until the sixth clk_host edge after rst_host_n rises); the checks that
built the bench after that point took the newer version. Compared with the
channel's earlier whole runs in runs/03, this one had the crossing entries,
the unread-input entries, the gate-level fixes of the bench and the RTL's
reset-gated assertions, and the stronger bench that catches 26 of 30 mutants.

Verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  antenna      1 of 1 items passed, 73 s
    PASS  grid         7 of 7 items passed, 77 s
    PASS  crossings    6 of 6 items passed, 91 s
    PASS  equiv        6 of 6 items passed, 99 s
    PASS  placement    3 of 3 items passed, 210 s
    PASS  macros       7 of 7 items passed, 339 s
    PASS  routing      6 of 6 items passed, 464 s
    PASS  lvs          10 of 10 items passed, 676 s
    PASS  parasitics   3 of 3 items passed, 684 s
    PASS  electrical   19 of 19 items passed, 685 s
    PASS  corners      12 of 12 items passed, 686 s
    PASS  slack        36 of 36 items passed, 686 s
    PASS  coverage     3 of 3 items passed, 1008 s
    PASS  exceptions   3 of 3 items passed, 1091 s
    PASS  constrained  19 of 19 items passed, 1091 s
    PASS  clocks       19 of 19 items passed, 1092 s
    PASS  sdc          23 of 23 items passed, 1093 s
    PASS  bench        17 of 17 items passed, 1120 s
    PASS  power        6 of 6 items passed, 1154 s
    PASS  ir           2 of 2 items passed, 1384 s
    PASS  gatesim      22 of 22 items passed, 1437 s
    PASS  rtl          6 of 6 items passed, 1449 s
    PASS  mutants      2 of 2 items passed, 1741 s
    PASS  drc          3 of 3 items passed, 1916 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_throughput_mb_s=332 bench_workload_mb_s=319.5 bench_cycles=34056 synth_cells=16348 die_area_um2=1.1439e+06 core_area_um2=1.1261e+06 cell_area_um2=3.7308e+05 wire_length_um=1.0868e+06 power_mw=21.747 period_ns=6.024 setup_slack_ns=0.83034 hold_slack_ns=0.063432 timed_endpoints=18048 exceptions=16 excepted_endpoints=1258 max_delays_ns=25.018
    SIGNOFF PASS nfc_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The figures it recorded in runs/signoff.csv: setup slack +0.830 ns and hold
slack +0.063 ns (worst over modes and corners), 16,348 synthesized cells,
373,081 um2 of placed cells on a 1,126,106 um2 core, 21.75 mW on the workload,
throughput 332 MB/s.

Not in this run: the top (runs/03), flat timing across the hierarchy
(runs/04), and the channel's own view of shift mode through the top's pins.
