=========================================
Clock hand-over and views, release 1.1
=========================================

Release 1.0 met flat hold at FF only through an ECO round that judged the paths into the tiles on the flat
analysis, because the tile's views read hold up to about 20 ps more leniently than its netlist and SPEF
(closure.rst, Flat hold at FF). Three causes lay in the flow: tile 2's clock pin saw 154.5 ps of slew at FF
behind a balancing buffer about 50 um away, the views were written at an ideal clock edge, and
write_timing_model leaves out the 5% derates. The fixes below go into the main flow, and the specification
(Clock hand-over) gives the numbers.

Clock slew on the release 1.0 database
======================================

Both levels' constraints now limit clock-path slew to 75 ps. ``scripts/clock_slew.py`` (make clock-slew),
run on sign-off's outputs of the clean-checkout top with the flat round (flow e998a28) and with the
constraints of this change, reads every pin that a clock reaches at SS, TT and FF in each mode:

.. list-table::
   :header-rows: 1

   * - level
     - worst at SS
     - worst at TT
     - worst at FF
     - pins over 75 ps (SS, TT, FF)
   * - bcu_tile, clk driven by BUFx12 (trial)
     - 55.2 ps, clkbuf_0_clk/A
     - 52.1 ps
     - 51.7 ps
     - 0, 0, 0
   * - bcu, tile views
     - 169.1 ps, tile[2].u_tile/clk
     - 159.0 ps
     - 154.8 ps
     - 32, 28, 26

No register clock pin was over the limit at the top. Every miss was a tree buffer's input or a tile's clock
pin (tile 0 144.3 ps, tiles 5 and 4 98.3 and 92.7 ps; the other tiles 23 to 27 ps). Wire sets most of it,
since the figures hardly change between corners. The flat analysis read 211.5 ps at SS at tile 2's first
internal buffer (clkbuf_0_clk/A). Driven by BUFx4_ASAP7_75t_R, the port environment of sign-off's
constraints, the tile alone read 81.2 ps at the same pin (review R12), so each level's tree now starts at
a clock_root buffer beside its clk pin.

Tile clock drivers, trial on the release 1.0 placement
======================================================

The new clock step (clock_root, a BUFx12 driver on kept sites beside each tile's clk pin, balancing ahead
of the drivers) was run as the CTS stage on the release 1.0 placement (flow of commit c4ddc33 before its
last changes, 4 threads, scratch build). From its log and the flow's placement estimate at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 CTS stage
     - with the drivers
   * - slew at the tiles' clock pins (tile_clock_tree)
     - 94.7 ps
     - 24.4 ps
   * - clock arrival before balancing
     - 206.4 to 686.8 ps
     - 166.0 to 635.3 ps
   * - balancing target
     - 686.8 ps
     - 635.3 ps
   * - delay buffers added by balancing
     - 176
     - 193
   * - hold buffers of the stage's repair
     - 2,250
     - 1,303, RSZ-0064 on a scan input of u_config (-19.0 ps against the 20 ps margin)

The tiles' pins then read 403.6 to 417.5 ps of arrival and 23.8 to 25.1 ps of slew.

Shorter top tree
================

The tree's latency at SS is set by the balancing target, the latest sink before balancing. Two trials on
the same placement:

* clock_tree_synthesis -no_insertion_delay, so that the tree builder does not delay the register tree to
  the tiles' insertion: arrival before balancing 404.6 to 745.4 ps, target 745.4 ps (the latest tile), 879
  delay buffers. The tree got longer, and the trial was stopped.
* Late gated branches hung higher in the tree (clock_balance.tcl, FLW-0962): six of the scaler's clock
  gates moved up one level, each 31 to 37 ps after the latest tile. The target stayed at 635.3 ps, set by a
  register of table 7's collar in the die's far corner (u_tables.table_bank[7].u_sram.u_collar), whose
  leaf buffer is fed over about 117 um from its parent (138.8 ps at clkbuf_leaf_289_clk_regs/A at SS). The
  tree-slew split that should have caught that wire found no pin in this trial (review R13); it now finds
  the tree's buffers by the clocks that reach them.

Views
=====

scripts/view_derate.py puts the derates into write_timing_model's check values. On the release 1.0 tile
(final.odb), the fast view written at 15 ps of clock slew had 644 check values raised by up to 11.8 ps.
For tile input west_const[6], the pin on the path that failed flat hold into tile 2:

.. list-table::
   :header-rows: 1

   * - fast view, west_const[6]
     - hold, data rise
     - hold, data fall
   * - release 1.0 (ideal clock edge, no derates)
     - 72.9 ps
     - 74.3 ps
   * - write_timing_model at 15 ps
     - 74.6 ps
     - 76.0 ps
   * - with the derates
     - 83.1 ps
     - 84.8 ps

The 8.4 ps added on the rising edge is 5% of the capture clock latency inside the tile (123.95 ps) plus 5%
of its input data path (44.89 ps), which the design review recomputed (case 4). bcu's own fast view, written
the same way from the release 1.0 top's database, had 600 values raised by up to 26.3 ps.

View check on the release 1.0 views
===================================

``scripts/view_check.py`` (make view-check) compares, in func mode at SS and FF, every tile input pin's
slack with the tile's view at the top against its flat slack (the least vertex slack of the pin's loads
inside the tile), and every input check of bcu's hand-off Liberty against the flat requirement at bcu's
clock edge. On the release 1.0 databases with their views (tile views, sign-off outputs and hand-off of the
clean-checkout top with the flat round, flow e998a28) it fails, as it must:

.. list-table::
   :header-rows: 1

   * - tile pins, func
     - lenient pins (pin edges)
     - worst
     - pin
   * - SS setup
     - 1,286 (2,527 of 2,576)
     - 113.4 ps
     - tile[7] cfg_data[24], view 207.9 ps, flat 94.5 ps
   * - SS hold
     - 828 (1,522)
     - 38.7 ps
     - tile[2] west_const[8]
   * - FF setup
     - 1,288 (2,576)
     - 80.5 ps
     - tile[7] cfg_data[24]
   * - FF hold
     - 751 (1,468)
     - 19.8 ps
     - tile[2] west_const[8], view 29.7 ps, flat 9.9 ps

Every one of the 1,200 input check edges of bcu's release 1.0 Liberty read more leniently than the flat
requirement, by up to 69.6 ps of hold at SS (scan_in[4]) and 44.5 ps outside the scan inputs (in_data[17]).
The hold gaps are the block's own clock delay with the derates, which the new views carry. The setup gaps
have a second cause that the new views do not yet remove: a view's setup value is one number,
characterised with an ideal edge at the data pin, while the long configuration wires into the tiles reach
280 ps of slew at the pins and slow the tile's input hold buffer (HB4xp67, 114.5 ps). The fix is a slew
limit on each view input (max_transition in the view, which the top's repair then meets) with the setup
value characterised at that slew, 75 ps. On the rebuilt tile's fast view it raised setup values by up to
37.7 ps (west_first) and put the limit on 161 inputs. It came after the top's rebuild below had started
from the views without it, so that rebuild is a trial of the clock flow and not the release database.

Rebuild from a clean clone
==========================

A clean clone of the flow (commit f2fb51c, then dd8184c for the kept sites and 2df479e and 3990959 for the
global-route step) rebuilt the tile from its netlist stage (the constraints changed) and the top from
synthesis (the views changed), in /var/cache outside the repository, 12 threads for the top and 8 for the
tile.

Tile: sign-off's whole run, make signoff-tile at -j 3: SIGNOFF PASS bcu_tile, 28 checks, record 20 of 20
(setup +21.6 ps, hold +6.7 ps, wire 93,284 um, 15.97 mW; release 1.0: +22.7 ps, +6.9 ps, 93,304 um). The
clock-slew check on its outputs passes: worst 45.2 ps at SS, 41.2 ps at TT, 40.0 ps at FF, at
clkbuf_0_clk/A, over 3,560 clock pins in func and shift. The views raised every one of their 644 check
values, by up to 49.0 ps at SS, 42.6 ps at TT and 37.7 ps at FF (setup at the 75 ps input slew), and limit
161 inputs to 75 ps.

Top: the first placement stopped in detailed placement (DPL-0033, 16 end caps of the rows beside the kept
driver sites stood inside their blockage); the kept sites now end four sites short of the halo. The CTS
stage then gave:

.. list-table::
   :header-rows: 1

   * - figure at SS, placement estimate
     - release 1.0 CTS stage
     - rebuild
   * - slew at the tiles' clock pins
     - 94.7 ps
     - 13.4 ps
   * - tree wires split before balancing (over 60 ps)
     - none
     - 94
   * - clock arrival before balancing
     - 206.4 to 686.8 ps
     - 168.7 to 684.7 ps
   * - tile registers after their clock pin
     - 198.4 to 222.3 ps
     - 208.3 to 232.1 ps
   * - balancing target, delay buffers
     - 686.8 ps, 176
     - 684.7 ps (a register of table 7's collar), 198
   * - clock sinks mended over 60 ps
     - 1
     - 3
   * - hold buffers of the stage's repair
     - 2,250
     - 127 (hold +9.3 ps against the 20 ps margin, RSZ-0064)
   * - setup after the stage's repair
     -
     - -18.7 ps, TNS -1,132.9 ps (tile 6's scan_in[0])

The latency is not shorter: the target is still set by table 7's collar registers in the die's far corner,
and the splits add delay on the slow branches. The tiles' registers now sit about 10 ps later after their
pin, clock_root's delay.

The global-route stage's new step (post_grt.tcl) took four runs, none of which finished:

* The first crashed with signal 11 in the global router's incremental callback (grt::GlobalRouter::addDirtyNet
  from dbInst::setLocation in detailed placement): the step created buffers before starting the
  incremental route. Its balancing had also counted the SRAMs, whose clock pins are back on the tree by
  then, as tiles with the tile's insertion, and set the target at 973.9 ps with 1,431 delay buffers.
* The second, with the incremental route started first and only bcu_tile counted as a tile, split 25 tree
  wires over 65 ps and balanced the tree on the global route's parasitics: arrival 295.0 to 753.7 ps at SS
  (latest a register of table 6's collar, latest tile 702.4 ps), 270 delay buffers, legalised with 33.8 um
  of largest move. Its timing repair, run inside an incremental route, stopped on EST-0104 (inconsistent
  parasitics state).
* The third, with the repair moved before the incremental route as the stock stage has it, stopped on
  EST-0104 again at the same place, after the same balancing.
* The fourth legalised the new buffers and routed every net again globally before the repair, and stopped
  on EST-0104 at the same place (43 setup endpoints found, then the error). So the incremental route is not
  the cause. What the repair finds inconsistent after the step's own edits (buffers and nets made through
  the database, parasitics estimated from the global route before and after) is not found yet, and the
  top's rebuild stands at its CTS stage (build/top/cts.odb of the clone).

On the global route's parasitics the tree reads about 70 to 125 ps later than on the placement estimate
(the CTS stage's 168.7 to 684.7 ps), so the rebalancing lengthens the tree further.

Cause of EST-0104 and the fifth run
-----------------------------------

The estimator keeps a set of nets whose parasitics a netlist edit has made stale. A repair checks that set
before it starts and stops with EST-0104 if any net is left in it. Only an estimate from placement empties
the set: an estimate from the global route replaces the values of every routed net but leaves the set as it
is, and so does a new global route. The step's buffers and nets, made through the database, filled the set,
and every later estimate came from the global route, so each repair stopped. A scratch run on the kit's
small example design (routed globally, one buffer added through the database, then estimate_parasitics
-global_routing and repair_timing) stopped with the same error, and ran once estimate_parasitics
-placement came before the global route's estimate::

    [ERROR EST-0104] inconsistent parasitics state      (without the placement estimate)
    RESULT repair ran                                   (with it)

post_grt.tcl now runs the placement estimate and then the global route's estimate ahead of its repair
(1988a73). The fifth run of the stage, in the same clone, ran through in 26 min at 12 threads; the step
itself took 589 s::

    [INFO FLW-0960] 25 buffers halfway along tree wires over 65.0 ps
    [INFO FLW-0953] clock arrival 295.0 to 753.7 ps at the slow corner (latest u_tables.table_bank\[6\]...
        u_collar.macro_wdata\[101\]$_SDFF_PN0_/CLK), latest tile 702.4 ps, target 753.7 ps, 270 delay buffers
    [INFO RSZ-0094] Found 43 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 375 hold buffers.

The stage report on the global route's parasitics (one mode and corner a session) gives 0 overflow, setup
-44.9 ps at SS (TNS -229.2 ps) and hold +17.9 ps at FF. The worst setup paths run from scan_in ports into
the tiles' scan_in pins in func mode: the port budget refers to the tree's mean arrival (756.7 ps), while
the tiles' clock pins are reached at about 464 ps and the tile view's check at scan_in is 68.8 ps. The
stage's clock arrivals at SS spread from 592.3 to 826.3 ps over the top's registers and SRAMs, the latest
again in table 6's collar, against 731.8 to 777.1 ps in the tiles.

The stage's own gate (route_ready.py, worst slack within 30 ps of zero in every mode and corner) then
refused detailed routing. Apart from the scan_in paths the worst setup slack at SS was -21.2 ps (the
scaler's q3 sums), so the route was started with TOP_ROUTE_FLOOR=50 on make's command line, and every later
make in that clone gets the same value (the route stamp holds it).

The scan_in paths are long inside the tile. A session on the tile's sign-off netlist and SPEF with its func
constraints (budgets from the mean arrival, the tree propagated) shows two HB4xp67 hold buffers between
scan_in[0] and the first register of the chain (cfg_data_q[31]/SI), 218 ps at SS. Their hold slack is
+47.3 ps at FF and +113.3 ps at SS, against the flow's 10 ps margin, so about one buffer (35 ps at FF,
106 ps at SS) is more than hold needs; the data inputs read +16.9 to +24.5 ps at FF. The view's setup value
at scan_in (68.8 ps at SS) carries that delay into the top. The tile has not been changed for it yet.

Routed top before its ECO
-------------------------

Detailed routing ended with 0 markers after seven passes (11,751 after the first), in 82 min at 12 threads
and 24.6 GB. The final stage extracted the layout with the flow's one RC set, and make top-final-checks
ran the flat analysis (each tile as its netlist and SPEF) and the clock-slew check on that database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, after its ECO
     - rebuild, routed, before any ECO
   * - slew at the tiles' clock pins, SS / TT / FF
     - 169.1 ps at SS (tile 2)
     - 13.2 / 9.2 / 7.6 ps
   * - clock-tree pins over 75 ps, every mode
     - 32 at SS
     - 2 (clksplit_43/A 110.5 ps, clksplit_50/A 99.1 ps at SS)
   * - flat skew, SS / FF
     - 80.6 / 76.5 ps
     - 85.2 / 63.3 ps
   * - skew inside each tile, SS / FF
     -
     - 20.6 / 11.7 ps
   * - flat setup, SS
     - +3.1 ps
     - -51.4 ps, one path (TNS -51.4 ps)
   * - flat hold, FF / SS
     - -9.0 / +8.2 ps
     - +0.4 / +7.9 ps

.. image:: pictures/bcu_rebuild_routed.png

The picture is make top-image's final.png of that database, reduced to 600 x 1000 pixels and 256 colours
with ImageMagick's convert.

The paths into the tiles now hold at FF on the flat analysis before any ECO round, where release 1.0 missed by
9.0 ps after four. The one setup miss runs from u_tables.wdata[82] to macro_wdata[82] in table 7's collar
through two HB4xp67 hold buffers (242 ps at SS), with the capture clocked 114 ps before the launch (591.4
against 705.2 ps). Read from the path, hold there would stand without those buffers; it was not timed without
them. scan_in[0] into tile 0 now reads -1.1 ps (stage report), 44 ps better than on the global route.

Both clock-slew misses are nets that the step after global routing made. clksplit_grt_14, placed halfway along
a tree wire, drives clksplit_43 84 um away; clksplit_50 hangs from clkdelay_grt_16 beside it. On the global
route clksplit_50/A read 13.1 ps. The step estimated from the global route between its passes, and a net made
since the last global route has no route, so its estimate carried no wire at all: the later passes saw no slew
to mend, and the balancing read the split branches as early. The step now legalises its buffers and routes
every net globally again before each estimate (tree_parasitics in clock_tree.tcl); that change has not yet
been through a whole build.

The ECO's first round (eco.tcl, routing only what it clears) was started on this routed database. On the
flow's extraction it began at 60 pins over their slew limit, setup -51.4 ps and hold +0.4 ps, and its repairs
left setup +6.2 ps, hold +5.3 ps and 7 pins over; the slew repair on placement estimates then added 101
buffers. 3,762 nets were cleared and routed again, 2,638 markers after the router's first pass. The run was
stopped in the second pass to free the machine, so the round has no routed figure yet.

A scratch run of the global-route stage alone with tree_parasitics (flow b6aa438, 3 threads, the clone's
CTS database copied to a scratch build in /var/cache) split 57 tree wires in place of 25, so its later
passes now see the wires that the earlier ones made. Its balancing then set the target at 842.0 ps with
395 delay buffers (753.7 ps and 270 before), again from table 6's collar registers::

    [INFO FLW-0960] 57 buffers halfway along tree wires over 65.0 ps
    [INFO FLW-0953] clock arrival 295.4 to 842.0 ps at the slow corner (latest u_tables.table_bank\[6\]...
        u_collar.macro_wdata\[102\]$_SDFF_PN0_/CLK), latest tile 703.0 ps, target 842.0 ps, 395 delay buffers

On the routed and extracted database of the earlier run no register of the top is clocked later than 698.8 ps
at SS, so the global route's estimate reads that branch at least 55 ps late and the balancing follows it with
delay the routed tree does not need. Balancing after global routing therefore needs the estimate and the
extraction to agree branch by branch first; until that is shown, keeping the CTS stage's balance and only
mending slew after global routing is the other course. Neither is decided. The scratch stage ran through in 59
min at 3 threads (the step 1,931 s): its repair left setup -47.6 ps on the global route (scan_in[0] into tile
0, 8 endpoints) and put in 456 hold buffers (hold +15.2 ps against the 20 ps margin). It was not taken on to
detailed routing.

Rebuild with the setup false path from scan_in
----------------------------------------------

Flow 503669a makes setup from the scan_in ports a false path in func and mbist (specification, Floorplan and
clocking, Top; hold stays timed) and adds its structural proof, ``make scan-in-cone``. ``make signoff`` was
started on the files of that commit with an empty build folder; the run was cut off inside the top's detailed
routing, and ``make signoff`` was started again on the same folder, where the content stamps kept every stage
before detailed routing (none of their inputs had changed). The tile's steps ran again in full.

- Tile: SIGNOFF PASS bcu_tile, 28 checks, record 20 of 20 (setup +21.6 ps, hold +6.7 ps, wire 93,284 um),
  scan-sim-tile, ir-virus-tile and tile-check pass.
- ``signoff run signoff/bcu.toml --early`` on the top's synthesis netlist: exceptions, constrained and sdc
  pass with 11 exceptions and 1,090 excepted endpoints (10 and 1,058 in release 1.0's record).
- Global route (build/top/grt/summary.txt): setup -24.8 ps at SS in func and mbist (TNS -479.9 ps), from
  the input port out_ready to u_stream_out's output registers (out_data[43] first; every one of the listed
  paths starts at out_ready); hold +7.4 ps at FF; shift +636.6 ps setup, +9.9 ps hold; flat skew 47.7 ps at
  SS and 59.6 ps at FF; overflow 0; 53,923 cells (1,540 clock-tree buffers, 10,162 hold buffers, 7.1% SLVT).
  The route gate at 30 ps passed, and detailed routing started.
- Detailed route: 0 markers after eight passes (11,736 after the first), 99.6 min at 12 threads, 22.2 GB.
- ECO round 1 (eco.tcl) on the flow's extraction of that database: it started at setup -25.2 ps, hold
  -10.0 ps and 50 pins over their slew limit, and its repairs left setup -5.0 ps, hold +5.1 ps and 3 pins;
  the slew repair on placement estimates then mended 51 pins. It cleared 5,816 wires and routed them again:
  4,530 markers after the first pass, 0 after 42 passes (76 min from the start of the round). The round's
  extracted report reads setup -90.1 ps at SS (TNS -602.8 ps), from u_config.cfg_data[1] into tile 7's
  cfg_data[1] through 13 repeaters, four of them HB1xp67 delay cells that the slew repair took as
  repeaters; next -86.5 ps, u_sequencer.west_pass[1] into tile 0. Hold +4.4 ps, 23 pins over their slew
  limit.
- ECO round 2 (eco_size.tcl) sized 238 cells (estimate -64.2 ps) and routed its 991 nets again; its
  extraction reads setup -56.1 ps, hold +4.4 ps, 19 pins over their slew limit.
- ECO round 3 (eco_skew.tcl): the top's registers spread 79.3 ps (786.0 to 865.3 ps at SS), under the 90 ps
  target, so no register was before the threshold. The round then stopped on its own summary line
  (formatting an empty earliest arrival) and ``make signoff`` failed at eco_round3.odb; with that mended
  (9faefc6), it writes the database unchanged, and ``make signoff`` was started again on the same folder
  (content stamps kept rounds 1 and 2; the tile's steps ran again and passed).
- Flat analysis of round 3's result (each tile as its netlist and SPEF, the flow's one extraction at both
  corners; build/top/eco_flat/flat): setup -36.9 ps at SS (TNS -829.3 ps), u_sequencer.west_pass[1] into
  tile 0's slice[0].pass[1], then u_config.cfg_data[1] into tile 7 (-35.2 ps) and in_data[46] into
  u_stream_in (-34.2 ps); hold -0.4 ps at FF, tile 1's east_residue[20] into u_output_buffer.wdata[52];
  flat skew 72.0 ps at SS and 48.6 ps at FF, 20.6 ps in each tile. Two tree pins are over the 75 ps clock
  slew limit at SS: clksplit_90/A 182.6 ps and clksplit_grt_10/A 127.2 ps.
- ECO round 4 (eco_flat.tcl) found no tile input pin under its hold margin and no check value to raise, and
  wrote the database unchanged; 3 endpoints are left to the last round.

The two clock-slew misses come from the step after global routing (mend_tree_slew in clock_tree.tcl). Its log
shows clksplit_90/A at 13.9 ps, then 181.1 ps and 178.3 ps in its second and third passes, with its wire split
in the second, and the third pass splits clksplit_90's and clksplit_grt_10's wires with no estimate after it.
Read from round 4's database: clksplit_90 (at 214.9, 442.0 um) is driven by clksplit_grt_12 at (215.8, 375.6
um), and clksplit_grt_10 (198.4, 442.0 um) by clksplit_grt_13 (202.3, 375.6 um); tile 5 spans y 378.0 to 439.8
um (x 157.7 to 281.2 um) between them. The step places a split buffer halfway along the straight line from
driver to pin, which here falls inside tile 5, so legalisation puts it on the tile's south edge, and the net
still crosses or skirts the tile: the split does not shorten it. A split that follows the net's route round a
block, or a tree that does not cross a tile, is the mend; neither has been written or run.

- ECO round 5 (eco_vt.tcl): 62 cells given a faster flavour, none a slower one; on its extraction setup +3.6
  ps, hold +4.4 ps. The stage report of the ECO's result (build/top/eco/summary.txt) reads setup -13.7 ps at
  SS in func and mbist (TNS -104.0 ps), +183.9 ps at FF, hold +4.4 ps at FF and +9.0 ps at SS, shift +663.9 ps
  setup, flat skew 79.3 ps at SS and 51.1 ps at FF; 54,159 cells, 7.2% SLVT.
- make signoff's later steps on it: top-eco, top-check, top-power-check, handoff-top and ir-virus-top pass
  (VDD 1.851%, VSS 1.744% of 0.7 V with the tile's drop, at 1.25 times 315.5 mW of virus power).
- Sign-off's run of bcu (signoff-top, partial when read): lock, size, equiv, structure, bench, design,
  coverage, frozen, placement, parasitics, corners, grid, rtl, gatesim, power, macros, exceptions,
  constrained, clocks, sdc, mutants, lvs, ir and routing pass; three fail. slack: setup -13.7 ps at SS in func
  and mbist, out_ready to u_stream_out.out_data[32], 13 of 19,760 endpoints, 104 ps in all. electrical: 19
  pins over their slew limit at SS (6 at TT, 4 at FF), all tile input pins, worst
  tile[7].u_tile/west_residue[18] 106.6 ps against 75 ps. crossings: the 16 scan_in bits into the tiles'
  scan_in pins, which the setup false path makes asynchronous to the check, had no [[crossing]] entry;
  signoff/bcu.toml now lists them with their reason (scheme other, func and mbist). signoff run --only
  crossings (its own --out) on the same database then passes, 11 of 11, with scan_in among the entries listed
  and not verified. The rest of the run (drc and the checks after it), make checks, scan-sim-top, clock-slew
  and view-check had not reported when this was written; runs/signoff.csv still holds release 1.0's figures
  for bcu.

Mends of the rebuild's misses
-----------------------------

The rebuild above left four causes open. Each is mended on the existing flow:

- out_ready formed the load enable of all 129 beat registers of u_stream_out behind its 375 ps input delay.
  The stream now holds two beat registers filled in turn while one is free, and out_ready reaches only the
  beat count, the send pointer and out_valid (bc86b05). ``make out-ready-fanout`` (inside ``make checks``)
  counts the register inputs in the port's fan-out: bcu_stream_out synthesized alone gives 122 for the old
  RTL (fail) and 4 for the new; the top's synthesis netlist of this run gives 4.
- The tree's split buffers went halfway along a straight line that could fall inside a tile. They now go
  beside the block in the way, on the side that leaves the longer half of the route shortest, and the step
  measures once more after its last split (c7d5473, 222478b).
- No ECO round judged the tile input pins on an extraction, and the first round's slew repair took HB delay
  cells as repeaters. The first two rounds now mend every tile input pin within 15 ps of its limit on the
  SPEF they read, and the repairs run without the delay cells (a9d696b).
- The flat round judged only paths into the tiles. It now also moves a tile's clock-to-output delay where
  the view is more lenient than the flat analysis, and pads hold endpoints of paths from tile outputs
  (1beb9a5).

``make signoff`` was started at 388212f in the checkout, whose build folder held the tile built from the same
tile files (kept by the content stamps). The top's tree step stopped on a call of split_wire with the old
arguments in the clock-gate mend of post_cts.tcl; with that mended (222478b), ``make signoff`` was started
again on the same folder, where synthesis, floorplan and placement were kept.

- Tile: SIGNOFF PASS bcu_tile (signoff-tile 19.1 min), scan-sim-tile, ir-virus-tile and tile-check pass.
- Top synthesis: 40,231 cells (39,700 in release 1.0).
- Tree step: 110 buffers split tree wires over 60 ps on placement estimates; balancing target 695.9 ps at SS
  (152 delay buffers).
- Step after global routing: 4 buffers split wires over 65 ps (57 in the scratch run of b6aa438), none left
  over; balancing target 776.0 ps at SS, 288 delay buffers.
- Global route (build/top/grt/summary.txt), against the last rebuild:

  ============================  ==========================  =========================
  figure                        503669a                     222478b
  ============================  ==========================  =========================
  setup at SS, func and mbist   -24.8 ps (out_ready)        -6.1 ps (u_scaler.z5 into
                                                            r6[29]), TNS -20.0 ps
  hold at FF                    +7.4 ps                     +14.3 ps
  shift setup, hold at FF       +636.6 ps, +9.9 ps          +624.1 ps (SS), +16.7 ps
  flat skew at SS, FF           47.7 ps, 59.6 ps            61.2 ps, 44.6 ps
  overflow                      0                           0
  cells, SLVT                   53,923, 7.1%                54,721, 6.1%
  ============================  ==========================  =========================

  No path from out_ready is among the 60 listed at SS. The route gate (30 ps) passed.
- Detailed route: 0 markers after five passes (11,377 after the first), 84 min at 12 threads (5,067 s, peak
  23.8 GB), against eight passes and 99.6 min at 503669a.
- ECO round 1 (eco.tcl, a9d696b) on the flow's extraction of the routed top: it started at setup -13.2 ps,
  hold -2.5 ps and 48 pins over their slew limit. The tile input pins were mended first::

    [INFO FLW-0971] 139 tile input pins over their limit less 15 ps: 137 buffered, 2 by a larger driver, 0 with
        another pin of their net; 0 still over on the estimate
    [INFO FLW-0960] after the tile input pins: setup WNS -13.2 ps, hold WNS -2.5 ps, 0 pins over their slew limit
    [INFO FLW-0960] after timing repair: setup WNS 4.9 ps, hold WNS 5.1 ps, 0 pins over their slew limit
    [INFO FLW-0960] after slew repair, placement estimates: setup WNS -49.1 ps, hold WNS 12.7 ps, 0 pins over

  The worst tile pin was tile[2].u_tile/west_pass[1] at 118.3 ps, 14.6 ps behind its BUFx24. The slew repair
  on placement estimates found nothing to mend, so no delay cell went in as a repeater (the -49.1 ps is the
  estimate's own reading, which the round's extraction replaces). 379 cells were legalised and 2,718 wires
  cleared (5,816 at 503669a, where a reconnected tile pin cleared every net of its tile). The router ended
  with 0 markers, and the round's extracted report (6_final_corners.rpt, func) reads:

  ===========================  ===========================  ==============================
  figure                       round 1 at 503669a           round 1 at 222478b
  ===========================  ===========================  ==============================
  setup at SS                  -90.1 ps (cfg_data into      -1.2 ps (out_ready into
                               tile 7, 4 HB repeaters)      u_stream_out.out_valid)
  hold at FF                   +4.4 ps                      +5.1 ps
  pins over their slew limit   23                           0
  ===========================  ===========================  ==============================

  The last setup path runs from out_ready through a 112.5 ps HB4xp67 that hold repair put in (the port's
  minimum input delay is 0 against registers clocked about 650 ps late at SS) into out_valid's single
  register, which keeps 375 ps of input delay.
- ECO round 2 (eco_size.tcl) on round 1's extraction buffered 14 more tile input pins within 15 ps of their
  limit (worst 68.1 ps at tile[0].u_tile/west_residue[22]), 84 cells resized or added, 206 wires cleared. Its
  extraction reads the same setup -1.2 ps at SS and hold +5.1 ps at FF, and 0 pins over their slew limit.
  Round 3 was running when this was written.

Not run yet on this build: the rest of the ECO, sign-off's run of bcu, make checks, scan-sim-top, clock-slew,
view-check, top-check, top-power-check, ir-virus-top and handoff-top. The picture of the routed top before its
ECO is runs/pictures/bcu_mended_routed.png (image.tcl on build/top/final.odb, reduced).
