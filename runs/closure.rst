=============
Top closure
=============

The whole sign-off run of the rebuilt top (RTL 31b6a1c, flow 7c50eb3, runs/top_eco.rst) left setup, hold,
slew and the RTL comparison open, and the project's own checks failed on flat timing and flat clock skew.
Each class below was traced to its cause, fixed in the RTL, the constraints or the main flow, and judged on
the top built again from synthesis with RTL 39cf16f and the flow of this record (the second rebuild, build
folder top). Before figures are from the first rebuild unless named.

Results
=======

The second rebuild went through synthesis (39,722 cells), placement, the tree, global routing (0 overflow)
and detailed routing (0 violations after 11,406 in the first pass, 100 minutes at nine threads beside other
runs) to GDS. Sign-off on its final database, every check but drc and lvs
(``signoff run signoff/bcu.toml -D top_stage=final -D top_start=routed --only ...``):

.. list-table::
   :header-rows: 1

   * - class
     - first rebuild (whole run)
     - second rebuild
   * - setup at SS
     - -15.8 ps, 15 endpoints (in_valid)
     - -16.7 ps, 2 endpoints (u_tables.wdata[6] into the collars of tables 7 and 6)
   * - hold at FF, SS, TT
     - -15.1, -12.2 ps, 40 endpoints at FF
     - -7.9, -6.3, -5.3 ps, 3 endpoints at FF
   * - slew over 320 ps, SS, TT, FF
     - 8, 4, 51 pins
     - none (electrical passes)
   * - rtl
     - 228 registers paired wrongly
     - passes
   * - flat skew, the flow's figure at SS and FF
     - 81.0 ps (view latency 50 ps short)
     - 91.5 and 66.5 ps (measured tile latency)

The run ended:

::

    PASS  routing      6 of 6 items passed, 2932 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL bcu (not signed off): 24 passed; failed: electrical; open: slack; not applicable: antenna,
      rebuilt, faults; not run: coverage, mutants, drc, lvs, record

electrical passed every item of the design and failed only on its pending row, which no longer covered a
miss and is removed. LVS passed in a run of its own (7 of 7 items, 957 s). Coverage and mutants passed on the
same RTL and bench (lines 99.7%, branches 97.9%, mutants 96.7% and 95.0%). The DRC deck was not run. make
level-targets passes: SLVT 7.3% at the top and 0.4% in the tile, skew 85.0 ps at the top, 21.0 ps in the
tile and 85.8 ps flat.

make flat-timing on the same outputs, with each tile's netlist and SPEF:

::

    mode   corner  setup WNS        TNS  hold WNS       TNS skew flat  tile max clock slew
    func   SS          -45.9      -87.0      -6.3     -12.5      85.8      21.1      160.3
    func   FF          171.6        0.0      -7.9     -11.7      67.4      13.1      151.7

The flat skew passes the 100 ps target at both corners (was 124.7 ps). Flat setup finds one path that the
tile views hide: u_sequencer.west_first drives tile 0's slice[0].first through a BUFx2 whose long wire
reaches the tile's pin with 340 ps of slew, and the tile's two HB4 hold cells on that input then take 314 ps
(-45.9 ps). The slow view times that input at a sharper edge. It needs a stronger driver at the top, and the
tile's input hold cells make that input sensitive to slew.

The remaining setup path is the tables' broadcast write-data register, which drives all eight collars up the
die. The hold misses are short paths from the reorder read data and the table write data into the scaler's
set registers. Both are the few last paths that the ECO stage is meant for.

ECO of the second rebuild
=========================

``make top-eco`` ran in two rounds on the routed second rebuild: the first by the flow of commit b50f7bb at
twelve threads, the second by ea9135c at eight. The second round was then changed and run again, and a
third round added, by the flow of commit 0eac362 (below, Second round again, and a third round); the
database that sign-off passes is that of 0eac362.

The first round (flow/bcu/eco.tcl, variant eco) read the base variant's SPEF at both corners:

::

    [INFO FLW-0960] start: setup WNS -16.7 ps, hold WNS -7.9 ps, 204 pins over their slew limit, 0 over their capacitance limit
    [INFO RSZ-0038] Inserted 110 buffers in 99 nets.
    [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 21 hold buffers.
    [INFO FLW-0960] after timing repair: setup WNS 5.9 ps, hold WNS 5.3 ps, 14 pins over their slew limit, 0 over their capacitance limit
    [INFO FLW-0960] after slew repair, placement estimates: setup WNS 1.2 ps, hold WNS 8.9 ps, 0 pins over their slew limit, 0 over their capacitance limit
    [INFO FLW-0964] 230 new or resized cells to legalise
    [INFO FLW-0965] 3941 nets touched by the ECO or beside it, 3707 wires removed
    [INFO DRT-0199]   Number of violations = 3971.
    [INFO DRT-0199]   Number of violations = 391.
    [INFO DRT-0199]   Number of violations = 254.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 10:59:12, elapsed time = 01:08:36, memory = 20087.82 (MB), peak = 23815.70 (MB)

The 204 pins at the start are the tiles' input pins (see Tile input slew below). The routing needed no
retry: no pin was left without an access point. The flow's report on the extracted result read setup +2.8 ps
and hold +0.1 ps at SS, +4.2 ps hold at FF, in func and mbist.

A trial before it had moved the tiles' five clock pins, whose slew at SS is 72 to 119 ps at the end of their
delay chains, onto leaves of the register tree: setup fell to -94.2 ps and hold to -116.8 ps. The clock pin
mend now leaves hardened blocks alone, since each tile's pin is balanced to its measured latency at that
slew.

Sign-off of the first round (a whole run, stopped once electrical and slack had reported) passed slack on
all 64 items, and failed electrical on 13 repeater outputs at SS (worst wire20232/Y, 410.5 ps and 24.8 fF
against 320 ps and 23.04 fF). Every one was an HB1xp67 that the slew repair had taken as a repeater on
wire estimates from the placement; the routed wires were longer. The routed database of that round passed
LVS (7 of 7, 1,055 s) in a run of its own.

The second round (flow/bcu/eco_size.tcl, variant eco_size) sizes, in place and without new cells, each
buffer or delay cell whose output reads over 290 ps at SS on the first round's SPEF (the 320 ps limit less a
30 ps margin for the difference between the two extractions), and routes again only the nets of the sized
cells and of their row neighbours:

::

    [INFO FLW-0980] start: setup WNS 2.8 ps, hold WNS 0.1 ps, 45 pins over their slew limit, 2 over their capacitance limit
    [INFO FLW-0982] wire20232: HB1xp67_ASAP7_75t_SL at 410.5 ps, BUFx2_ASAP7_75t_SL at 145.7 ps
    ...
    [INFO FLW-0982] wire20175: HB1xp67_ASAP7_75t_SL at 299.4 ps, BUFx2_ASAP7_75t_SL at 106.3 ps
    [INFO FLW-0980] after sizing: setup WNS 2.8 ps, hold WNS 0.1 ps, 3 pins over their slew limit, 0 over their capacitance limit
    [INFO FLW-0985] 18 cells resized, 60 nets touched, 60 wires removed
    [INFO DRT-0199]   Number of violations = 1300.
    [INFO DRT-0199]   Number of violations = 132.
    [INFO DRT-0199]   Number of violations = 131.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:08:52, elapsed time = 01:21:13, memory = 19752.74 (MB), peak = 22172.76 (MB)

Re-routing 60 nets took 81 minutes beside other runs, since each pass of the detailed router still walks
the whole die. The flow's report on the result is unchanged from the first round's (setup +2.8 ps, hold
+0.1 ps at SS and +4.2 ps at FF, flat skew 99.8 ps at SS in the flow's figure).

The three pins left over 320 ps are tiles' input pins (tile[7] west_residue[21] 358.1 ps, cfg_addr[5]
348.8 ps, west_residue[24] 331.5 ps), driven by cells that are not buffers; sign-off does not judge a
hardened block's pins, and flat timing below covers the paths through them.

Sign-off of the second round is the whole run ``signoff run signoff/bcu.toml -j 12 --record`` (top_stage eco,
the database of both rounds):

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 81 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 154 s
    PASS  structure    7 of 7 items passed, 163 s
    PASS  bench        16 of 16 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 185 s
    PASS  coverage     3 of 3 items passed, 255 s
    PASS  frozen       3 of 3 items passed, 444 s
    PASS  parasitics   3 of 3 items passed, 505 s
    FAIL  electrical   16 of 19 items passed, 507 s
            fail slew/func/SS: 2 pins over; worst wire20220/Y 0.3246 ns (at most 0.32), wire20216/Y 0.3235 ns (at most 0.32)
    PASS  gatesim      24 of 24 items passed, 513 s
    PASS  slack        63 of 63 items passed, 524 s
    PASS  crossings    10 of 10 items passed, 528 s
    PASS  corners      14 of 14 items passed, 528 s
    PASS  placement    4 of 4 items passed, 545 s
    PASS  grid         7 of 7 items passed, 744 s
    PASS  power        4 of 4 items passed, 755 s
    PASS  mutants      2 of 2 items passed, 904 s
    PASS  rtl          7 of 7 items passed, 908 s
    PASS  macros       19 of 19 items passed, 916 s
    PASS  exceptions   3 of 3 items passed, 975 s
    PASS  clocks       24 of 24 items passed, 976 s
    PASS  constrained  26 of 26 items passed, 976 s
    PASS  sdc          30 of 30 items passed, 978 s

The run then stopped without a verdict: the kernel's out-of-memory killer ended the sign-off process
(19.6 GB resident) 16 minutes in, when the top's hand-off sessions, the IR run and flat timing had been
started beside it on the 47 GB machine. Its drc, lvs, routing, ir, levels, goals and record checks were
therefore not judged on this database, and runs/signoff.csv was not written for it. The first round's
database, which differs in 18 resized cells and 60 nets, passed drc (427 windows) and lvs in a run of its
own. A second run on the final database, ``signoff run signoff/bcu.toml --only ir,routing,levels,goals -j 14
--out build/signoff/bcu_rest``, passed ir (2 of 2 items, 1,599 s); its routing, levels and goals checks had
not reported when this record was written.

Slack by mode and corner in that run (worst of the clk and tck groups):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, mbist
     - +2.8
     - +114.1
     - +171.8
     - +0.1
     - +7.4
     - +4.3
   * - shift
     - +636.1
     - +701.2
     - +739.1
     - +0.1
     - +7.4
     - +4.3

electrical is open on 2 repeater outputs at SS, wire20220/Y (324.6 ps) and wire20216/Y (323.5 ps), both
HB1xp67 cells of the first round's slew repair. Neither read over the second round's 290 ps target on the
first round's SPEF, and both came out over the limit in sign-off's extraction after their rows' nets were
routed again. The cause is in the first round: its slew repair may pick delay cells (HB1xp67) as repeaters,
which the ECO's dont-use list leaves free for hold; the repair should be given buffers only. That change
alters the first round and was not run for this record (signoff/pending).

make flat-timing on the sign-off outputs of the same run, with each tile's netlist and SPEF:

::

    mode   corner  setup WNS        TNS  hold WNS       TNS skew flat  tile max clock slew
    func   SS          -11.4      -11.4       2.2       0.0      93.0      21.1      162.8
    func   FF          171.9        0.0       4.3       0.0      67.2      13.1      154.7
    shift  SS          636.1        0.0       2.2       0.0      93.0      21.1      162.8
    shift  FF          739.1        0.0       4.3       0.0      67.2      13.1      154.7

Flat skew and hold pass. The one setup miss is the input named under Tile input slew: u_sequencer.west_first
into tile 0's slice[0].first, now -11.4 ps (-45.9 ps before the ECO, -52.0 ps after its first round, where
an HB1xp67 repeater drove the tile pin with 358 ps). The second round did not size this path's repeater
(wire20192, 281 ps against its 290 ps target), and the tile's two HB4 hold cells on that input take 252 ps
at that slew. The tile's slow view, which sign-off times, passes the path.

Second round again, and a third round
-------------------------------------

Both open items had one cause in the second round's rule: it chose the repeaters to size by their slew on
the first round's SPEF, and the round's own routing of neighbouring nets then lengthened the wires of
repeaters that had read under its target (wire20220: 270.9 ps before, 324.6 ps after; wire20192, the
flat-setup driver, 255.3 ps before, 281.1 ps after). A delay cell is no repeater at any slew, so the second
round (flow/bcu/eco_size.tcl of commit 0eac362) now replaces every delay cell that is not a hold cell, and
still sizes any buffer over the target. It ran again from the first round's database (``make top-eco
TOP_THREADS=12``, nothing else running):

::

    [INFO FLW-0980] start: setup WNS 2.8 ps, hold WNS 0.1 ps, 45 pins over their slew limit, 2 over their capacitance limit
    [INFO FLW-0982] wire20232: HB1xp67_ASAP7_75t_SL at 410.5 ps, BUFx2_ASAP7_75t_SL at 145.7 ps
    ...
    [INFO FLW-0982] wire20220: HB1xp67_ASAP7_75t_SL at 270.9 ps, BUFx2_ASAP7_75t_SL at 96.3 ps
    [INFO FLW-0982] wire20192: HB1xp67_ASAP7_75t_SL at 255.3 ps, BUFx2_ASAP7_75t_SL at 92.0 ps
    [INFO FLW-0982] wire20159: HB1xp67_ASAP7_75t_SL at 234.5 ps, BUFx2_ASAP7_75t_SL at 84.6 ps
    [INFO FLW-0982] load_slew19448: HB1xp67_ASAP7_75t_L at 16.7 ps, BUFx2_ASAP7_75t_L at 9.4 ps
    [INFO FLW-0980] after sizing: setup WNS 2.8 ps, hold WNS 0.1 ps, 3 pins over their slew limit, 0 over their capacitance limit
    [INFO FLW-0985] 26 cells resized, 80 nets touched, 80 wires removed
    [INFO DRT-0199]   Number of violations = 1488.
    [INFO DRT-0199]   Number of violations = 135.
    [INFO DRT-0199]   Number of violations = 132.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 08:12:59, elapsed time = 00:50:33, memory = 20096.43 (MB), peak = 23750.34 (MB)

On the extracted result no buffer or delay cell drives more than 270 ps at SS (the worst are hold cells at
268.8 ps), and no repeater is a delay cell. The flow's report read setup +2.8 ps at SS and +171.2 ps at FF,
hold +4.3 ps at FF, and hold -0.3 ps at SS on one endpoint, which had read +0.1 ps before the routing:

::

    u_tables.table_bank[7].u_sram.u_collar.group_mismatch[2]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)   565.0
    hold12685/Y (HB4xp67_ASAP7_75t_R)                                                               637.7
    u_tables.west_const[617]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)    required 638.0    slack -0.3 (VIOLATED)

A third round (flow/bcu/eco_vt.tcl, variant eco_vt) mends such a miss without touching a wire: it gives the
cell of the data path with the most setup slack a slower threshold voltage, whose layout differs from the
faster one only in the implant layers (compared in the kit's LEFs), until hold reads at least 2 ps:

::

    [INFO FLW-0990] start: setup WNS 2.8 ps, hold WNS -0.3 ps, 0 pins over their slew limit, 0 over their capacitance limit
    [INFO FLW-0992] u_tables.west_const[617]$_DFF_P_/SI at -0.3 ps: u_tables.table_bank[7].u_sram.u_collar.group_mismatch[2]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R (setup slack 583.1 ps), now 17.3 ps
    [INFO FLW-0990] after the swaps: setup WNS 2.8 ps, hold WNS 3.6 ps, 0 pins over their slew limit, 0 over their capacitance limit
    [INFO FLW-0993] 1 cells given a slower flavour; no cell moved, no wire changed

Its first run crashed in the timer (an assertion in OpenSTA's vertex table) when the script read a timing
path object after replace_cell had rebuilt the graph under it; the script now keeps the endpoint's pin
instead. The flow's report on the third round's database (build/top/eco/summary.txt):

::

    func   FF  setup WNS   171.2 TNS       0.0   hold WNS     4.3 TNS       0.0
    func   SS  setup WNS     2.8 TNS       0.0   hold WNS     3.6 TNS       0.0
    mbist  FF  setup WNS   171.2 TNS       0.0   hold WNS     4.3 TNS       0.0
    mbist  SS  setup WNS     2.8 TNS       0.0   hold WNS     3.6 TNS       0.0
    shift  FF  setup WNS   739.1 TNS       0.0   hold WNS     4.6 TNS       0.0
    shift  SS  setup WNS   636.1 TNS       0.0   hold WNS    18.7 TNS       0.0

Sign-off of the third round's database (build/top/eco.odb, flow 0eac362) is the whole run
``signoff run signoff/bcu.toml -j 15 --record``, with nothing else running beside it but the scan shift
simulation and the layout picture:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 82 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 161 s
    PASS  bench        16 of 16 items passed, 163 s
    PASS  design       14 of 14 items passed, 166 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 234 s
    PASS  placement    4 of 4 items passed, 349 s
    PASS  frozen       3 of 3 items passed, 398 s
    PASS  crossings    10 of 10 items passed, 446 s
    PASS  parasitics   3 of 3 items passed, 496 s
    PASS  electrical   19 of 19 items passed, 498 s
    PASS  slack        63 of 63 items passed, 506 s
    PASS  corners      14 of 14 items passed, 510 s
    PASS  gatesim      24 of 24 items passed, 613 s
    PASS  power        4 of 4 items passed, 734 s
    PASS  mutants      2 of 2 items passed, 852 s
    PASS  rtl          7 of 7 items passed, 853 s
    PASS  exceptions   3 of 3 items passed, 975 s
    PASS  constrained  26 of 26 items passed, 975 s
    PASS  clocks       24 of 24 items passed, 976 s
    PASS  sdc          30 of 30 items passed, 978 s
    PASS  grid         7 of 7 items passed, 1040 s
    PASS  lvs          7 of 7 items passed, 1597 s
    PASS  macros       19 of 19 items passed, 1896 s
    PASS  ir           2 of 2 items passed, 2057 s
    PASS  routing      6 of 6 items passed, 3481 s
    PASS  drc          3 of 3 items passed, 3916 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=39700 die_area_um2=2.1111e+05 core_area_um2=2.0701e+05 cell_area_um2=7570.9
      wire_length_um=4.8987e+05 power_mw=267.61 period_ns=0.83333 setup_slack_ns=0.002769
      hold_slack_ns=0.003603 timed_endpoints=59813 exceptions=10 excepted_endpoints=1058
    SIGNOFF PASS bcu: 30 passed; not applicable: antenna, rebuilt, faults, record

Slack by mode and corner in that run (worst of the clk and tck groups, ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, mbist
     - +2.8
     - +114.7
     - +171.2
     - +3.6
     - +7.4
     - +4.4
   * - shift
     - +636.1
     - +701.2
     - +739.1
     - +3.6
     - +7.4
     - +4.4

The worst setup path is the tables' broadcast write-data register into table 7's collar
(u_tables.wdata[6] to macro_wdata[6]); the worst hold at SS is the neighbouring mismatch flag of the same
collar (group_mismatch[3] into west_const[631]/SI, +3.6 ps). electrical passes with the worst slew at
276.2 ps at SS and the worst load at 13.68 fF; IR at workload power reads 1.477% VDD and 1.529% VSS (limit
1.9%); drc ran 258 rules with no marker, lvs found no short and no open of 53,948 nets. The figures are in
runs/signoff.csv.

make flat-timing on the sign-off outputs of that run (``make flat-timing CHECKS_BUILD=build/checks_eco3``),
with each tile's netlist and SPEF:

::

    mode   corner  setup WNS        TNS  hold WNS       TNS skew flat  tile max clock slew
    func   SS            2.8        0.0       5.6       0.0      93.6      21.1      163.9
    func   FF          171.9        0.0       4.3       0.0      67.6      13.1      155.4
    mbist  SS            2.8        0.0       5.6       0.0      93.6      21.1      163.9
    mbist  FF          171.9        0.0       4.3       0.0      67.6      13.1      155.4
    shift  SS          636.1        0.0       5.6       0.0      93.6      21.1      163.9
    shift  FF          739.1        0.0       4.3       0.0      67.6      13.1      155.4
    flat timing: pass

The tile input behind wire20192 (u_sequencer.west_first into tile 0's slice[0].first) is no longer among the
worst paths (the third is at +10.7 ps), and flat setup equals sign-off's +2.8 ps on the tables' write-data
path. make level-targets on the same outputs and build/top/eco.odb passes: SLVT 7.4% at the top (3,902 of
52,380 cells) and 0.4% in the tile, skew 92.8 ps at the top, 21.0 ps in the tile, 93.6 ps flat. make
scan-sim-top on sign-off's netlist of this database passes all 16 chains (1,754 to 1,756 flops, 28,078
scan flops, Icarus, 1,696 s of shift).

Tile input slew
===============

The tile's Liberty view gives its input pins no slew limit, so no repair of the base flow saw the top's long
wires into them. On the second rebuild's routed top, 204 tile input pins read over 320 ps at SS, the worst
630 ps at tile[0]'s west_residue[6] behind a BUFx3 with 200 ps of wire:

::

    50.14  141.57   55.28  780.66 v place8388/Y (BUFx3_ASAP7_75t_L)
           602.32  200.70  981.36 v tile[0].u_tile/west_residue[6] (bcu_tile)

That path met timing through the view, but flat timing failed on one such input (u_sequencer.west_first into
tile 0, -45.9 ps), where the tile's own input cells took the slew that the view leaves out. The ECO now sets
the library's limit on the design (``set_max_transition 320 [current_design]``), which reaches every pin that
has none, and its slew repair buffered those wires (110 buffers in 99 nets on the SPEF, 96 more on the
placement estimates). The base flow does not yet set the limit: the SDC files are inputs of every stage, and
the change waits for the next rebuild from synthesis, where the repairs after placement, the tree and global
routing would meet it instead of the ECO.

Input port timing
=================

Sign-off read setup -15.8 ps at SS on 15 endpoints, all from in_valid:

::

    Startpoint: in_valid (input port clocked by clk)
    Endpoint: u_stream_in.beat_data[125]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
    slack (VIOLATED)  -0.0158

in_valid was gated with in_ready into the transfer strobe, which enabled the 128 beat-data flops and the
beat counters of the parser after the port's 375 ps input budget. in_last (+22.5 ps) and in_data[3] through
the header decode (+41.6 ps) were close behind. The stream inputs are now registered at the port in every
cycle, and a beat taken there enters a three-beat buffer ahead of the parser a cycle later. in_ready comes
from a flop that reserves room for the beat of the cycle in which it falls, so each input drives only its
own flop. The BIST hold lasts two cycles, so that a beat taken as it begins is seen as work before the idle
check. All 16 bench runs pass, at 12.000 cycles a coefficient.

The outputs (out_data, out_valid, out_last, error, in_ready) all leave from flops, with +148 ps or more at
SS. out_ready steers the output register and its row pop in the cycle it is seen, which a valid/ready
output needs, and had +21.9 ps at SS in the same run. It is left as it is.

make flat-timing read -66.3 ps on the same path. Its data arrival and required time equalled sign-off's,
but the port budgets count from the register nearest the mean clock arrival, and flat timing took that mean
over all 27,553 registers, the tiles' included:

::

    sign-off   0.5137 ^ u_tables.table_bank[4]...macro_wdata[104]/CLK, then 0.3750 0.8887 input external delay
    flat       564.1 clock network delay, then 375.0 939.1 input external delay

The reference register became tile[7]'s product_modulus[13], 50.4 ps later. Flat timing now cuts the tiles'
clock pins while the constraints are read, counts the budgets from the top's own registers as sign-off does,
and stops if a reference lies in a tile. It then read -16.0 ps on the first rebuild.

Flat clock skew
===============

Flat timing read 124.7 ps of skew at SS on the first rebuild, with the tiles' registers at 523 to 571 ps and
the top's at 446 to 520 ps. The flow's own figure was 81.0 ps. The tile's slow Liberty view was the cause.
Its session extracted the routed tile and wrote the SPEF, but never read it back, so the view was timed
without the tile's wires:

.. list-table::
   :header-rows: 1

   * - tile clock tree at SS
     - earliest register (ps)
     - latest register (ps)
     - clk pin capacitance (fF)
   * - slow view as used
     - 118.4
     - 168.6
     - 2.32
   * - tile netlist and SPEF
     - 169.3
     - 190.5
     -
   * - slow view written with the SPEF
     - 165.2
     - 212.4
     - 12.78

The typical and fast views read the SPEF and were right. The top's tree had been balanced to the short
figure, so the tiles arrived about 50 ps late in flat timing, which is the right figure. The flow's 81.0 ps
used the same short view for the tiles, and counts late arrivals at the SRAM clock pins too. The slow session
now reads the SPEF (the fast and typical views come out unchanged), and the tree is balanced to the tiles'
latency timed on their netlist and SPEF at the slew on their clock pins (FLW-0956), with the target the later
of the arrival that 98% of sinks reach and the latest tile. At the tree on the first rebuild's placement this
gave 64.5 ps at SS and 83.4 ps at FF in the flow's figure.

The corrected slow view also raises the tile's input setup at its west pins from about 34 ps to 92 ps, so
the top's paths into the tiles were timed optimistically at SS in every earlier top run.

Hold
====

Sign-off read hold -15.1 ps at FF on 40 endpoints and -12.2 ps at SS on 6: the table collars' write-data
registers into the SRAM write-data pins (table_bank[7] the worst) and the scaler's set registers' scan inputs
behind clock gates. The flow repaired hold at both corners with the SRAM derate in force, and its latencies
agreed with sign-off's. Routing took more than its 10 ps margin: endpoint by endpoint between global routing
and the extracted SPEF, some lost 20 to 46 ps, because the register tree's long clock wires come out faster
when extracted while the gated branches and table_bank[7]'s SRAM clock pin do not. The margin is now 20 ps
after the tree and after global routing. On the first rebuild's placement, global routing then read hold
+18.0 ps at FF and +33.6 ps at SS (was +9.4 and +10.3), for about 2,900 more hold buffers.

Slew
====

Sign-off read 8 pins over the 320 ps limit at SS, 4 at TT and 51 at FF. Every input pin carries the 320 ps
limit at each corner. All 51 at FF were the far pins of two BUFx24 branches of about 133 loads each, where
the fast driver's sharp edge reads higher at the far end of the same SPEF (_56300_/B: 313 ps at SS, 320 at
TT, 341 at FF). The SS misses were the outputs of weak placement buffers (place7894/Y, 365 ps). The global
route's estimate had none over 320 ps at either corner, and extraction read up to 1.5 times the estimate on
these nets. The repair after global routing now works with a 30% slew margin, which took those nets to 111
to 196 ps on the first rebuild's placement.

RTL comparison
==============

Synthesis turned each of the scaler's unpacked tag arrays into one register named after element 0
(u_scaler.tag_set[0][0..11] held tag_set[0..2][3:0]), so the rtl check paired 228 registers wrongly. The tags
are now packed vectors, a change without function.

BIST result under core reset
============================

A core reset just after the BIST acknowledge rose could let the TAP record a mix of the old result and a
rejection, because the refusal after reset rewrote every result bit while the TAP could still see the old
acknowledge. A refusal now sets only the rejected bit, and the TAP captures fail and the map as 0 beside it,
so the TAP records either the whole result or a rejection. The resets run places an 8-cycle core reset in
each of 85 clk cycles from 4 before the acknowledge to 80 after, on a run with failing macros: 18 trials
recorded the result, 67 the rejection and none a mix (seed 1).

IR drop at 1.25 times power-virus power
=======================================

Measured on the first rebuild's routed database (runs/ir_virus.rst): VDD 2.348% and VSS 2.586% with the
tile's drop added, against 3%. The drop is spread over the tile column and is worst at the tiles' supply
pins. No IR fix was made in this closure round.

Measured again on the first ECO round's routed database of the second rebuild (``make ir-virus-top
IR_BUILD=build/ir_eco`` with IR_TOP_DB and IR_TOP_SPEF on that round's database and SPEF), with the tile's
drop added:

::

    rail   level_mV  level_%  share_%  tile_mV  total_mV  total_% result  worst at
    VDD       13.73    1.962    2.375     2.70     16.43    2.347   pass  tile\[6\].u_tile (219.46, 478.26)
    VSS       15.41    2.202    2.375     2.69     18.10    2.586   pass  tile\[1\].u_tile (219.46, 121.47)

The second round's database, which sign-off judges, reads the same: 2.347% VDD and 2.586% VSS with the
tile (runs/ir_virus.rst, maps ir/top_vdd_eco.png and ir/top_vss_eco.png).

ECO stage
=========

Two ECO runs on the first rebuild stopped in detailed routing on the same pin:

::

    [ERROR DRT-1231] Pin u_config.s_log\[1\]$_DFF_P_/SE does not have access point

Clearing the nets of that cell does not change its placement, so the pin stays without an access point. New
and resized cells are now legalised with a free site on each side, and a pin without an access point moves
its cell to a site with room and clears the nets of its old and new neighbours. A second such stop routes
every net again from fresh guides.

A third ECO run on the first rebuild (5 threads, make top-eco with TOP_BUILD on that build) read setup
+9.3 ps and hold +5.0 ps on the SPEF before routing and legalised 124 cells with the padding. Its first
routing attempt still stopped on the same pin, so the padding of new cells was not the cause. The retry then
acted as intended:

::

    [INFO FLW-0973] u_config.s_log\[1\]$_DFF_P_ at (50.652, 324.270) after legalising it with room on both sides
    [WARNING FLW-0969] routing attempt 1: DRT-1231; 13 more wires removed around u_config.s_log\[1\]$_DFF_P_
    [INFO DRT-0199]   Number of violations = 14267.

The second attempt's first pass completed without a pin lacking access. The run was stopped in its second
pass, to give the second rebuild's detailed routing the cores, so the ECO stage has still not completed a
run to GDS. Its tile views were already the corrected ones, which the first rebuild was not balanced to, so
its timing figures are not comparable with the sign-off run of that database.

On the second rebuild the stage completed both its rounds to GDS (ECO of the second rebuild, above): the
first routed 3,941 nets again in 69 minutes at twelve threads with no pin left without an access point, and
the second sized 18 repeaters and routed 60 nets again. Run again by the flow of 0eac362, the second round
replaced 26 delay-cell repeaters and routed 80 nets in 51 minutes at twelve threads with nothing beside it,
and the third round swapped one flop's threshold voltage without routing; sign-off passes that database.

Tests
=====

The mutant survivors (top 14, top 96, tile 93) are each shown unobservable under the specification's
stimulus in its verification section. The interface manual now states the group interval at every N below
2 * COLS, and the virus runs at N = 4 and 5 check it and pass. They run by hand, since the bench list holds
its maximum of twelve runs. N = 4 and 5 were added to short_n.

Rebuild of the current flow from a clean checkout (flow cd1690c and 151d0bb)
============================================================================

The flow of cd1690c differs from 0eac362's in the design-wide slew limit of the flow's SDC (C10), the grid's
denser M8 (class 7, runs/ir_virus.rst) and twelve threads for the top. A clone of the repository whose build
folder started empty (the tile's stages were built there by ``make signoff`` at 70f98f9 and their inputs are
unchanged, so make kept them) ran ``make top-eco`` and then ``make signoff``, from the top's synthesis
database on (the SDC changed; the synthesis netlist did not).

- Placement, tree and global routing: the same figures as the same flow without the M8 change, as M8 is no
  routing layer: setup -2.0 ps at SS, hold +19.8 ps at FF and +37.2 ps at SS, no overflow; the repair after
  global routing met 84 slew misses (119 on the second rebuild of 0eac362's flow).
- Detailed routing: 0 violations after 90 minutes at twelve threads.
- Routed, before the ECO (make ir-trial-timing on its final database, TOP_TILE_VIEWS of that build): setup
  -8.9 ps at SS on 4 endpoints (TNS -22.3 ps; the second rebuild read -16.7 ps), hold -24.3 ps at SS on one
  endpoint (table 7's collar into west_const[504]) and -6.8 ps at FF. The tree reaches table 7's collar flops
  early (484.8 ps at SS against 656.9 ps for the latest top pin), and this report's flat figure, which counts
  the tiles' registers from their views, reads 112.2 ps at SS (91.5 ps on the second rebuild before its ECO);
  make flat-timing, which judges the target, has not been run on it.
- ECO round 1: on this database ``repair_timing`` crashed at its first resize (signal 11 in
  GRouteDbCbk::instItermsDirty, from swapMaster). Its slew repair, which ran first, had nothing to do: the
  ECO met 0 pins over their slew limit at its start, where the second rebuild's first round had met 204 tile
  pins, so no global-route session had been opened to fill the router's net tables that the callback reads.
  Commit 151d0bb opens and closes an empty incremental session before the timing repair; a trial of that
  script on this database sized 6 cells (setup +9.6 ps, hold +5.6 ps on the SPEF, 0 slew or load misses)
  and went on to routing. The stage was started again with it (``make top-eco`` at 151d0bb, then 19beba5's
  files, which change no ECO script).
- ECO round 1, routing: 7 cells legalised, 927 nets touched, 910 wires removed. The first attempt stopped
  after its first pass with DRT-1231 (u_scaler.set[1].w[27], a pin without access point) at 317
  violations; the retry moved that flop with room on both sides and cleared 12 more wires, and the second
  attempt ran 64 passes in 74 minutes at twelve threads and stopped at 308 violations, unchanged over its
  last passes (``ECO routing left 308 violations``; eco-failed.odb kept). Of the 308, 246 are a clock net
  against a supply rail (Metal Spacing on M1 and M2, and cut spacing), nearly all around the scaler's clock
  gates (x = 80 to 120 um, y = 240 to 300 um): clknet_0_u_scaler.set[N].gclk, u_scaler.set[11].gclk,
  clknet_0_tck. Those clock nets had not changed. They were cleared because the round clears every net of
  each cell that a cleared net reaches, which takes in a flop's clock net and, through a clock gate, the
  gated root; routed again among the wires that stand, they found no legal path. On the second rebuild the
  same ring had routed clean, by chance of where the changes lay.
- A second start with clock nets left out of that second ring (fd69195, flow/bcu/eco.tcl; 906 nets
  touched instead of 927) met the same: DRT-1231 on the same D pin after the first pass, and 315 violations
  after the second, with the same mix by layer (Metal Spacing 94 on M1 and 160 on M2, cut spacing 6 on V4
  and 20 on V6). So the clearing of clock nets was not the cause, and the cause was not found; the run was
  stopped in its second attempt. The base flow's routing of every net from its guides had left none on the
  same database before the ECO, so the stage now routes every net again from fresh guides by default in
  its first and fourth rounds (ECO_FULL_ROUTE = 1, 43bf34b), at about 90 minutes a round instead of 70. The
  clock nets stay out of the second ring, which does not matter once every net is routed again. The stage
  was started again from its first round with it.
- ECO round 1, routing every net (43bf34b): 52,596 wires removed; violations by pass 11,447, 988, 498, 11,
  then 1 (one Metal Spacing on M2), which stood from the fifth pass to the 64th (32 s a pass; the base flow's
  routing of the same database had gone 11,579, 1,080, 612, 21, 8, 8, 0). The round stopped with "ECO
  routing left 1 violations":

  ::

      violation type: Metal Spacing
          srcs: inst:u_reorder.bank\[0\].u_sram.u_macro net:u_reorder.bank\[0\].u_sram.macro_wdata\[76\]
          bbox = (40.9120, 289.9260) - (40.9270, 289.9440) on Layer M2

  a write-data wire against the reorder buffer's first SRAM, at its pin edge, far from the 7 resized cells.
  The narrower attempts failed in the scaler's region instead. Why the ECO's routing meets what the base
  flow's routing of the same placement did not is not found; the ECO stage has not passed on the rebuild.
- The marker, read from that round's database (eco-failed.odb) with OpenDB's wire decoder in a scratch
  session: the net runs from an inverter above the SRAM (38.4, 299.2 um) to a hold buffer right of it (43.4,
  285.7 um), down M3 on the track next to the SRAM's right edge (x 40.941 um; the SRAM, mirrored, ends at
  40.912 um with its M1 to M3 obstruction over its whole area and its M4 pins at that edge), and drops to M2
  at y 289.935 um. The VIA23 cut's M2 enclosure reaches 14 nm either side of its centre (the kit's technology
  LEF), so it ends at 40.927 um, 15 nm from the SRAM's M2 obstruction, against 18 nm minimum spacing on M2:
  the marker's box exactly. The base flow's routing took the net elsewhere.
- A finishing step after the routing (flow/bcu/eco_route_finish.tcl, d899cbb): the nets that the router's
  report names lose their wires and are routed again, twice at most. Run from round 1's start, the routing
  reproduced the same passes (11,447, 988, then 1) and the same marker; the finishing pass cleared the one
  net and routed it again, and the router's first pass, which walks the whole die (30 minutes at 12
  threads), rebuilt the same via: 1 violation. Its second pass walks the whole die again; it was stopped.
- The finishing step now (2551215) clears every signal net with a wire within 1 um of a marker (41 nets here,
  among them the SRAM's address and write-data nets at that edge; 2 um in a second pass), and where the
  marker lies against a macro it puts a routing obstruction on the next layer up over the marker (here M3,
  40.862 to 40.977 um across, 289.43 to 290.44 um along, which takes the two tracks next to the SRAM's edge),
  so that no via can be dropped there; one router pass each, the obstructions are taken out afterwards.
  Seen on eco-failed.odb in a scratch session that stops before routing (ECO_FINISH_TRIAL=1); it also stops on
  a report naming a net that the database lacks, on a report with no marker and on a missing report. Round 1
  was started again from its start with it.
- That run (2551215) reproduced the routing again (11,447, 988, then 1 from the fifth pass, 64 passes), and
  its finishing pass cleared the 41 nets and put the obstruction. Routing 41 nets again at once, some of them
  long (test_mode and the error flag among them), left 171 violations after the router's first pass (M2 to
  M5: 69 shorts, 39 end-of-line keep-outs, 25 recheck, 12 metal spacing, 16 cut spacing, 10 end-of-line) and
  78 halfway through its second, more than the 20 that the step takes on; it was stopped there.
- Since 0863204 the first round has two stages, so that a change to the finishing no longer routes the die
  again: eco.tcl ends in eco_routed.odb with the router's count and its report beside it (more than 20
  violations stop it there), and flow/bcu/eco_finish.tcl (its own content stamp with eco_route_finish.tcl)
  routes again around the markers, places the fillers and writes the round's database. A finishing pass now
  clears only the nets that each marker names, and keeps the obstruction over a via site beside a macro;
  ECO_FINISH_WINDOW (default 0) can widen it. Seen in a scratch session on that database, the 43bf34b run's
  routed state kept apart (stopping before routing): one net cleared, the M3 obstruction as above; the
  check that the report holds one marker for each violation counted stops it when told of two. Rounds 2
  and 4 call the same step after their routing. The first round was started again from its start with it;
  its routing stage takes about 110 minutes before the finishing.
- The routing stage of 0863204 reproduced the routing once more (11,447, 988, then 1; FLW-0983 "routed
  with 1 violations", the same marker) and wrote eco_routed.odb in 107 minutes. The finishing stage, in a
  session of its own, cleared the one net and blocked the via site, called a new global route, and the
  router's first pass read 249 violations, every one a Metal Spacing on M1 (93) or M2 (156), around wires
  that had stood clean in the routing session; it was stopped in its second pass. The same signature (a
  few hundred M1 and M2 spacing markers, many a clock net against a supply rail) stopped both incremental
  attempts at the start of this rebuild's ECO, each of which also ran a new global route in a session that
  had loaded a routed database. The likely cause, not yet confirmed by a run: the new global route gives
  nets other guides than those their standing wires were routed on. Since 3c7abf3 the finishing calls no
  global route, and the router takes each net's guides from the database, as the base flow's detailed
  routing does on 5_1_grt.odb in a session of its own. Run again with it (3c7abf3), the finishing stage's
  first router pass read 81, 123, 129 and 169 violations at 10 to 40% of the die, as before: the new global
  route is not the cause, and that hypothesis is refuted. The router in a new session that loads the routed
  database finds markers among wires that the routing session's router had left clean; what the database
  loses or changes between the two sessions is not found. The run was stopped at 40% of its first pass.
- The finishing stage with the router running on through its fast passes (729d369, ECO_FINISH_ITERATIONS
  20; an earlier rebuild's first round had read 3,971, 391, 254 and 0 markers after its passes 0 to 3) read
  261 markers after its first pass and 250 after its second, with the total wire length unchanged
  (489,942 um): the router changed no wire, and the markers were not its intermediate state. It was
  stopped in its third pass.
- The markers read at last (a scratch session on eco_routed.odb, the router's first pass alone with no net
  cleared, -droute_end_iter 0, 30 minutes at 12 threads): 250 Metal Spacing, 249 of them a supply rail (VDD
  or VSS) against a clock net on M1 or M2 at a pin, the 250th the via beside reorder SRAM 0. Of the 86
  signal and clock nets that the markers name, 64 carry the clock tree's non-default rule (CTS_NDR_0 and
  CTS_NDR_1, 36 nm spacing on M1 to M3 against the kit's 18), 64 of the 66 nets with it; most are the roots
  behind the scaler's clock gates and the tables' read clocks, as in the incremental attempts at the start of
  this ECO. So a router in a session that loads a routed database measures the rule's double spacing from
  those nets' pin shapes and vias to the rails, which the routing session's router, having routed the nets
  itself, did not; the pins and rails keep the kit's spacing. The rule is design intent of the flow, not a
  rule of the kit's deck.
- Fix (42509a6, flow/bcu/eco_route_finish.tcl route_keeping_ndr, used by the finishing stage and by rounds 2
  and 4): for each routing of a loaded database, the rule comes off every net that has it and keeps its
  wires, and goes back on after; a net whose wires were cleared keeps it and is routed with it. If the
  router changed a kept net's wire the round stops (seen to stop in a scratch session when a stub router
  destroyed clk_regs's wire; with a stub that changes nothing it passes and puts the rule back on all 66
  nets). The cost: a net routed again beside a kept clock root may pass it at the kit's spacing, not the
  rule's. eco.tcl's own incremental mode (ECO_FULL_ROUTE=0, not the default) does not use it yet, since a
  change there routes the die again.

Flat skew of the rebuild, and a fourth ECO round
================================================

The rebuild's routed database (before its ECO) reads, in flow/bcu/report_stage.tcl on its own extraction
(make ir-trial-timing, mode func):

::

    func   SS  clock arrival: top 8215 pins 553.8 to 656.9 ps, tiles' registers 619.0 to 666.1 ps, flat skew 112.2 ps
    func   FF  clock arrival: top 8215 pins 359.2 to 400.9 ps, tiles' registers 386.4 to 435.8 ps, flat skew 76.6 ps

against 91.5 ps at SS for the second rebuild of 0eac362's flow at the same stage (top 570.4 to 662.0 ps,
tiles' registers 582.1 to 654.0 ps). A listing of every clock pin's late arrival at SS on that database
(a scratch sta session, not kept) shows where the spread comes from:

- the latest register is inside a tile: tile[5]'s clock pin at 446.4 ps plus 222.3 ps through the tile's tree;
  the tiles' pins lie at 423.2 to 446.4 ps;
- the earliest are table 7's and table 6's collar flops (write data and address of the tables' SRAMs) from
  553.8 ps; 62 clock pins of the top arrive before 560 ps, 69 before 570, 227 before 580 and 682 before
  600, on 74 leaf nets;
- the latest top pin is the reorder buffer's SRAM clock (656.9 ps), which the skew figures of make
  flat-timing leave out.

The tree is balanced after CTS on placement estimates (FLW-0953: arrivals 206.4 to 686.8 ps before the
balancing buffers, 176 delay buffers), and the routed wires of the tables' corner of the die came out
shorter than estimated. The base flow's cure would be to balance again after global routing, which needs a
rebuild from the tree; it has not been made.

**The two skew figures.** report_stage.tcl's flat figure takes each clock pin's late arrival (SRAM clocks
included) and, for a tile, its pin's late arrival plus the earliest and latest register of the tile's tree
timed on the tile's netlist and SPEF with the 5% late derate. scripts/flat_timing.py, which judges the
100 ps target, times the top and the eight tiles flat with each tile's SPEF and takes every standard-cell
register's latency as the middle of its early and late arrival, SRAMs left out. The middle of early and
late arrival lies below the late arrival by about half the OCV spread of the path, so the flat check reads
lower: 93.6 against 99.6 ps on 0eac362's final top, 85.8 against 91.5 ps on the second rebuild before its
ECO. Both were read from the scripts and these pairs of runs; the flat check is the judge, and the stage
figure is the flow's early warning. On this rebuild the stage figure of 112.2 ps would put the flat one
near 106 ps, over the target.

**Fourth ECO round** (flow/bcu/eco_skew.tcl, variant eco_skew, commits 46b722c and 06ade93). Moving the
early registers later leaves every tile's interface timing as it stands, where making the tiles earlier
would not. The round reads the third round's database and SPEF, takes the latest register (a tile's, as
above), and moves every top register that arrives more than ECO_SKEW_TARGET = 90 ps before it onto a
BUFx4 of its own on its leaf net, placed at the centre of the registers it drives. A register moves only if
its hold slack on every input and its setup slack at its outputs stay at 5 and 10 ps or more, each being
its SPEF slack changed by what wire estimates give before and after the buffer, so that a scan or data path
between two moved registers loses nothing. The new buffers are legalised with every other cell locked, and
their nets are routed as in the first round. ``make top-eco-skew-trial`` (ECO_SKEW_TRIAL=1) reports the
choice and writes nothing; on the rebuild's routed database before its ECO:

::

    [INFO FLW-0971] top registers from 553.8 ps, latest register 666.1 ps (tiles' 666.1 ps): skew 112.2 ps, registers before 576.1 ps move
    [INFO FLW-0972] 173 registers on 20 leaf nets before the threshold
    [INFO FLW-0974] eco_skew_1919853 (BUFx4_ASAP7_75t_L) on clknet_leaf_287_clk_regs: 14 registers, need 21.1 ps, 34.0 ps added
    [INFO FLW-0975] 20 buffers, 173 registers moved, 0 left; earliest now about 582.3 ps, skew about 90.0 ps
    [INFO FLW-0970] after the buffers (wire estimates): setup WNS 0.9 ps, hold WNS 4.9 ps, 0 pins over their slew limit, 0 over their capacitance limit

With ECO_SKEW_TRIAL=2 it goes on to legalise (20 buffers, largest move 2.1 um) and to clear 1,236 nets, and
stops before routing. A first version judged each register's slacks against the SS delay of its buffer
alone and held back 16 registers whose scan input comes from a register on the same leaf net; judging the
change of the path instead holds back none. The smallest BUFx4 adds 26 to 37 ps at SS, more than most
groups need (0.2 to 22 ps), so the moved registers land at about 582 to 610 ps, inside the top's range.
