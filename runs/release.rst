=======
Release
=======

Release runs (``signoff run signoff/NAME.toml --release``) apply the release bars: an open item fails, and
the figures are compared with runs/signoff.csv, which a whole run with ``--record`` writes before.

bcu_tile
========

The routed tile built by the flow of commit 60abf11 (its RTL and flow files unchanged since), judged at
commit f1f24f9: a whole run with ``--record`` (27 checks pass, record not applicable), then the release run
at three cores:

::

    PASS  lvs          7 of 7 items passed, 189 s
    PASS  electrical   13 of 13 items passed, 343 s
    PASS  slack        30 of 30 items passed, 345 s
    PASS  ir           2 of 2 items passed, 797 s
    PASS  gatesim      14 of 14 items passed, 966 s
    PASS  drc          3 of 3 items passed, 1288 s
    PASS  mutants      2 of 2 items passed, 1307 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... die_area_um2=7639.2 core_area_um2=7243.5 cell_area_um2=4197.2 wire_length_um=93304
      power_mw=15.959 period_ns=0.83333 setup_slack_ns=0.022716 hold_slack_ns=0.006895 timed_endpoints=9996
      exceptions=4 excepted_endpoints=0 tile_latency_over_columns=21
    SIGNOFF PASS bcu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every other check (lock, placement, size, design, structure, grid, equiv, crossings, parasitics, corners,
routing, power, rtl, constrained, bench, clocks, exceptions, sdc, coverage) passed in the same run.
