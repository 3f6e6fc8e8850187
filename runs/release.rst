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

From a clean checkout
---------------------

``make signoff`` in a fresh clone of commit 70f98f9 with an empty build folder rebuilt the tile from
synthesis to GDS and its views, and its whole sign-off run (``signoff run signoff/bcu_tile.toml -j 8``)
gave the same figures as the recorded run (record: 20 of 20 items passed):

::

    figures: ... synth_cells=29287 die_area_um2=7639.2 core_area_um2=7243.5 cell_area_um2=4197.2
      wire_length_um=93304 power_mw=15.959 period_ns=0.83333 setup_slack_ns=0.022716 hold_slack_ns=0.006895
      timed_endpoints=9996 exceptions=4 excepted_endpoints=0 tile_latency_over_columns=21
    SIGNOFF PASS bcu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

A chained ``make signoff`` in that clone was later stopped inside the tile's run, which empties its folder,
so the tile's run was made again there at 151d0bb (its flow files unchanged, the tile's stages kept by their
content stamps) as ``make signoff-tile SIGNOFF_JOBS=3``: SIGNOFF PASS bcu_tile, 28 passed, record 20 of 20
with the same figures. Then, from the same build, the tile's release run ``signoff run signoff/bcu_tile.toml
-j 3 --release --out build/signoff/bcu_tile_release``:

::

    PASS  drc          3 of 3 items passed, 1476 s
    PASS  mutants      2 of 2 items passed, 1508 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bcu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with the figures above, and the tile's own checks of ``make signoff`` one at a time in that clone: tile-check,
top-check, top-power-check, scan-sim-tile, xcheck and ir-virus-tile each PASS. This is the tile's release
from a database that ``make signoff`` built from a clean checkout. The top's part of ``make signoff`` (its
ECO, whole run and own checks) had not completed when this record was written (runs/closure.rst, Rebuild of
the current flow).

bcu
===

The routed top after the third ECO round (build/top/eco.odb, RTL 39cf16f, flow of commit 0eac362): a whole
run with ``--record`` at 0eac362 (SIGNOFF PASS, 30 checks, record not applicable; its figures committed as
c7b0679 and shown in runs/closure.rst), then at c7b0679 the release run ``signoff run signoff/bcu.toml -j 15
--release --out build/signoff/bcu_release``, with flat timing, level targets, the IR run of the same database
and a CI dry run beside it:

::

    PASS  gatesim      24 of 24 items passed, 453 s
    PASS  electrical   19 of 19 items passed, 589 s
    PASS  slack        63 of 63 items passed, 601 s
    PASS  mutants      2 of 2 items passed, 887 s
    PASS  lvs          7 of 7 items passed, 1470 s
    PASS  ir           2 of 2 items passed, 1803 s
    PASS  routing      6 of 6 items passed, 2957 s
    PASS  drc          3 of 3 items passed, 3508 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=39700 die_area_um2=2.1111e+05 core_area_um2=2.0701e+05 cell_area_um2=7570.9
      wire_length_um=4.8987e+05 power_mw=267.61 period_ns=0.83333 setup_slack_ns=0.002769
      hold_slack_ns=0.003603 timed_endpoints=59813 exceptions=10 excepted_endpoints=1058 max_delays_ns=15.833
    SIGNOFF PASS bcu: 31 passed; not applicable: antenna, rebuilt, faults

Every other check (lock, size, bench, structure, design, equiv, coverage, crossings, placement, frozen,
parasitics, corners, power, rtl, exceptions, clocks, constrained, sdc, grid, macros) passed in the same run.
levels read the tile's release report (build/signoff/bcu_tile_release) as PASS.

Seventeen minutes into that run, a make call without guards on the routed databases started the top's
synthesis again and deleted its synthesis results (files.synth among them) before it was stopped; by then
every check that reads them (size, structure, equiv, rtl) had reported, and the files were restored from
their byte copies build/top/synth.v and build/top/synth.odb.

The database was built by ``make top-eco`` from the routed second rebuild in this work tree, from committed
flow files, and not by ``make signoff`` from a clean checkout, which has not been run for either level.

From a clean checkout
---------------------

The top of the current flow, built in the fresh clone of the tile's clean-checkout release above (empty
build folder at 70f98f9, flow files pulled since; stages kept or redone by their content stamps) by
``make top-eco`` at e6d12ec (RTL 39cf16f): synthesis, floorplan, placement, tree, routing (0 violations), the
four ECO rounds and their finishing (runs/closure.rst, Rebuild of the current flow). The top's part of
``make signoff`` was then run with the release bars, ``make signoff-top SIGNOFF_JOBS=14
SIGNOFF_ARGS=--release`` at 311a294 (records only changed since e6d12ec), that is ``signoff run
signoff/bcu.toml -j 14 --release -D tile_views=build/tile/views``, 70 minutes:

::

    PASS  gatesim      24 of 24 items passed, 675 s
    PASS  electrical   19 of 19 items passed, 363 s
    PASS  slack        63 of 63 items passed, 380 s
    PASS  mutants      2 of 2 items passed, 920 s
    PASS  lvs          7 of 7 items passed, 1603 s
    PASS  ir           2 of 2 items passed, 2020 s
    PASS  routing      6 of 6 items passed, 3227 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 4114 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=39700 die_area_um2=2.1111e+05 core_area_um2=2.0701e+05 cell_area_um2=7531.1
      wire_length_um=4.8985e+05 power_mw=267.77 period_ns=0.83333 setup_slack_ns=0.00811
      hold_slack_ns=0.002084 timed_endpoints=59813 exceptions=10 excepted_endpoints=1058 max_delays_ns=15.833
    SIGNOFF PASS bcu: 31 passed; not applicable: antenna, rebuilt, faults

Every other check (lock, size, structure, bench, equiv, design, coverage, crossings, placement, parasitics,
corners, frozen, grid, power, rtl, exceptions, constrained, clocks, sdc, macros) passed in the same run. The
record check compares with runs/signoff.csv, written by the --record run of flow 0eac362's top: every main
figure of the rebuild lies within its 2% (a slack within 2% of the period: setup +8.1 against +2.8 ps,
hold +2.1 against +3.6 ps; wire length 489,847 against 489,872 um, cell area 7,531.1 against 7,570.9 um2,
power 267.77 against 267.61 mW). Afterwards a whole run with ``--record`` on the same database (``-j 12
--out build/signoff/bcu_record``, at 7682bcd) gave SIGNOFF PASS bcu, 30 checks (record not applicable), and
its figures now stand in runs/signoff.csv, the record of release 1.0.
levels read the tile's run of the same build. This is the top's release from a database that ``make
signoff`` built from a clean checkout; with the tile's above it makes release 1.0.

Hand-off views of the top
-------------------------

``make handoff-top IR_BUILD=build/ir_eco3`` (flow 0eac362) built the top's set from build/top/eco.odb, the
database that its release run passed, with the virus activity of that netlist:

::

    148927006 bcu.gds           69231 bcu.lef          211426999 bcu.odb         23923358 bcu.v
       235352 bcu_slow.lib     234977 bcu_typ.lib         234825 bcu_fast.lib
     82108147 bcu_slow.spef  82108147 bcu_typ.spef      82108147 bcu_fast.spef
       125050 bcu_func.sdc     125050 bcu_mbist.sdc       149110 bcu_shift.sdc   3016892 bcu_virus.saif

The three SPEF files differ only in their headers, since the kit has one set of RC rules. None of these files
is committed.

Hand-off views of release 1.0
-----------------------------

``make handoff-tile`` and ``make handoff-top`` in the clean clone at 311a294 (flow files as e6d12ec) built both
sets from the databases that the release runs above passed (build/tile/final.odb and build/top/eco.odb), with
the virus activity of each final netlist (make ir-virus-tile and ir-virus-top of the same build):

::

     49819440 bcu_tile.odb       38176228 bcu_tile.gds      32032 bcu_tile.lef       8135302 bcu_tile.v
       130565 bcu_tile_slow.lib    130459 bcu_tile_typ.lib    130421 bcu_tile_fast.lib
     36943342 bcu_tile_slow.spef 36943342 bcu_tile_typ.spef 36943342 bcu_tile_fast.spef
        89292 bcu_tile_func.sdc     87922 bcu_tile_shift.sdc  2344291 bcu_tile_virus.saif
    211051167 bcu.odb           149042996 bcu.gds           77519 bcu.lef           23851007 bcu.v
       235343 bcu_slow.lib         234967 bcu_typ.lib         234815 bcu_fast.lib
     81572530 bcu_slow.spef      81572530 bcu_typ.spef      81572530 bcu_fast.spef
       144640 bcu_func.sdc         144640 bcu_mbist.sdc       147910 bcu_shift.sdc   2994535 bcu_virus.saif

As before, the SPEF files of each level differ only in their headers (one set of RC rules in the kit). None of
these files is committed.


After release 1.0: the top with the flat ECO round
--------------------------------------------------

The same clean clone at e998a28 (flow of 8259829 and e998a28: the ECO's flat round, runs/closure.rst, Flat
hold at FF) redid only the fourth and fifth ECO rounds by their content stamps (make top-eco, rc 0), and the
top's part of ``make signoff`` ran again with the release bars, ``make signoff-top SIGNOFF_ARGS=--release``
(``-j 8``, 85 minutes), on that database:

::

    PASS  slack        63 of 63 items passed, 702 s
    PASS  gatesim      24 of 24 items passed, 804 s
    PASS  lvs          7 of 7 items passed, 1471 s
    PASS  ir           2 of 2 items passed, 1870 s
    PASS  routing      6 of 6 items passed, 3021 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 4935 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=39700 die_area_um2=2.1111e+05 core_area_um2=2.0701e+05 cell_area_um2=7536
      wire_length_um=4.8988e+05 power_mw=267.78 period_ns=0.83333 setup_slack_ns=0.00811
      hold_slack_ns=0.002084 timed_endpoints=59813 exceptions=10 excepted_endpoints=1058 max_delays_ns=15.833
    SIGNOFF PASS bcu: 31 passed; not applicable: antenna, rebuilt, faults

Every other check (lock, size, design, structure, bench, equiv, coverage, placement, crossings, frozen,
parasitics, electrical, corners, power, rtl, grid, mutants, macros, exceptions, constrained, clocks, sdc,
levels, goals) passed in the same run. Against release 1.0's record (runs/signoff.csv): cell area 7,536
against 7,531.1 um2 (the 78 delay cells), wire length 489,880 against 489,847 um, power 267.78 against 267.77
mW; setup and hold slack unchanged at +8.1 and +2.1 ps (both on paths that the flat round does not touch,
and sign-off times the tiles by their views). The record was not written again. Version 1.0 stays tagged
on b2d0007; this database is not marked as a release.

``make handoff-top`` in the same clone then built the top's set from that database (build/top/eco.odb),
with the virus activity of its final netlist (make ir-virus-top of the same build); the tile's set of
release 1.0 stands:

::

    211185287 bcu.odb           149097598 bcu.gds           77519 bcu.lef           23863005 bcu.v
       235343 bcu_slow.lib         234967 bcu_typ.lib         234815 bcu_fast.lib
     81626579 bcu_slow.spef      81626579 bcu_typ.spef      81626579 bcu_fast.spef
       144640 bcu_func.sdc         144640 bcu_mbist.sdc       123556 bcu_shift.sdc   2999723 bcu_virus.saif

None of these files is committed.
