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

bcu
===

The top is not released: its whole sign-off run after both ECO rounds leaves electrical open (2 repeater
outputs over the slew limit at SS, signoff/pending), so the release run, in which an open item fails, was
not run for it. Its record and figures are in runs/closure.rst.

Hand-off views of the top
-------------------------

``make handoff-top IR_BUILD=build/ir_eco2`` (flow ea9135c) built the top's set from build/top/eco.odb, the
database that its sign-off judged, with the virus activity of that netlist:

::

    148904398 bcu.gds           69231 bcu.lef          211421101 bcu.odb         23923325 bcu.v
       235352 bcu_slow.lib     234977 bcu_typ.lib         234825 bcu_fast.lib
     82091239 bcu_slow.spef  82091239 bcu_typ.spef      82091239 bcu_fast.spef
       123862 bcu_func.sdc     123862 bcu_mbist.sdc       149110 bcu_shift.sdc   3016892 bcu_virus.saif

The three SPEF files differ only in their headers, since the kit has one set of RC rules. None of these files
is committed.
