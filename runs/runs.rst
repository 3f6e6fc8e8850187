====
Runs
====

One row for each run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
the clock's uncertainty, in func unless named; hold at the fast corner. Overflow and DRC count are blank where
global and detailed routing were not run. Figures of routed runs are sign-off's own.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis
     - bcu_tile
     - 526dde3
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 3,922
     - first_synthesis.rst
   * - first synthesis
     - bcu
     - bfa818f
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 68,561 with macros
     - first_synthesis.rst
   * - hierarchical, LVT
     - bcu_tile
     - 526dde3
     - placement
     - -219
     - -26,398
     - 
     - 
     - 
     - 
     - tile_placement.rst
   * - carry-save multipliers
     - bcu_tile
     - cb8ace9
     - placement
     - +26.5
     - 0
     - -9.7 (no tree)
     - 
     - 
     - 4,036
     - tile_placement.rst
   * - tile views, first top
     - bcu
     - 00ec50e
     - placement
     - -91.6
     - -534
     - +2.5 (no tree)
     - 
     - 
     - 
     - top_placement.rst
   * - local bounds in the output buffer
     - bcu
     - 446d162
     - placement
     - +6.5
     - 0
     - +6.2 (no tree)
     - 
     - 
     - 
     - top_placement.rst
   * - tile clock tree and routing
     - bcu_tile
     - cb8ace9
     - GDS, SIGNOFF PASS
     - +22.7
     - 0
     - +6.9
     - 0
     - 0
     - 4,197
     - tile_route.rst
   * - routed tile views, deeper output stream
     - bcu
     - 31b6a1c
     - placement
     - -128.5
     - -4,174
     - +29.9 (no tree)
     - 
     - 
     - 
     - top_route.rst
   * - clock tree, SRAMs on the register tree
     - bcu
     - 31b6a1c
     - clock tree
     - -27.2
     - -134
     - -16.6
     - 
     - 
     - 
     - top_route.rst
   * - first global route
     - bcu
     - 31b6a1c
     - global route
     - -41.5
     - -1,703
     - -11.2
     - 0
     - 
     - 
     - top_route.rst
   * - first detailed route, whole sign-off run
     - bcu
     - 31b6a1c
     - GDS, SIGNOFF FAIL
     - -13.0
     - -51
     - -16.8
     - 0
     - 0 (router)
     - 6,591 (the top's own cells, GRT run)
     - top_route.rst
   * - DRC of the first routed top (drc only)
     - bcu
     - 31b6a1c
     - GDS, drc passes
     - 
     - 
     - 
     - 
     - 0 (427 windows)
     - 
     - top_eco.rst
   * - ECO, first round on the first routed top
     - bcu
     - 31b6a1c
     - stopped in routing (DRT-1231)
     - +1.6 (before routing)
     - 
     - -16.8 (before routing)
     - 
     - 312 (router, pass 2)
     - 
     - top_eco.rst
   * - registers kept: placement
     - bcu
     - 31b6a1c
     - placement
     - -67.3
     - -808
     - +29.7
     - 
     - 
     - 
     - top_eco.rst
   * - registers kept: clock tree, one clock gate mended
     - bcu
     - 31b6a1c
     - clock tree
     - -5.0
     - -12.9
     - +8.2
     - 
     - 
     - 
     - top_eco.rst
   * - registers kept: global route, test_mode buffered
     - bcu
     - 31b6a1c
     - global route
     - -6.1
     - -15.6
     - +9.4
     - 0
     - 
     - 
     - top_eco.rst
   * - registers kept: detailed route, whole sign-off run
     - bcu
     - 31b6a1c
     - GDS, SIGNOFF FAIL (open: rtl, slack, electrical)
     - -15.8
     - -141
     - -15.1
     - 0
     - 0 (router), 0 (deck, 427 windows)
     - 6,713 (the top's own cells)
     - top_eco.rst
   * - clock tree trial, hold margin 20 ps (first rebuild's placement)
     - bcu
     - 31b6a1c
     - global route
     - 
     - 
     - +18.0 (+33.6 at SS)
     - 0
     - 
     - 
     - closure.rst
   * - clock tree trial, tree balanced to the tiles' measured latency (first rebuild's placement)
     - bcu
     - 31b6a1c
     - clock tree
     - -61.6
     - 
     - +8.2
     - 
     - 
     - 
     - closure.rst
   * - ECO on the first rebuild, new cells padded, cell moved on DRT-1231
     - bcu
     - 31b6a1c
     - routing, attempt 2 pass 1 (stopped)
     - +9.3 (before routing)
     - 
     - +5.0 (before routing)
     - 
     - 
     - 
     - closure.rst
   * - IR at 1.25 times virus power, first rebuild routed
     - bcu
     - 31b6a1c
     - GDS
     - 
     - 
     - 
     - 
     - 
     - 
     - ir_virus.rst
   * - second rebuild: clock tree, scan_in at mid-height, tree to the 98% arrival (stopped)
     - bcu
     - 39cf16f
     - clock tree
     - -47.8
     - -568
     - +16.2
     - 
     - 
     - 
     - closure.rst
   * - second rebuild: clock tree, scan_in level with the tiles, tree to the latest sink
     - bcu
     - 39cf16f
     - clock tree
     - -0.3
     - -0.5
     - -22.3 (2 endpoints)
     - 
     - 
     - 
     - closure.rst
   * - second rebuild: global route
     - bcu
     - 39cf16f
     - global route
     - -4.7
     - -11.5
     - +13.1
     - 0
     - 
     - 
     - closure.rst
   * - second rebuild: detailed route, sign-off without drc (lvs in a run of its own)
     - bcu
     - 39cf16f
     - GDS, slack open, electrical, rtl, clocks, ir, lvs pass
     - -16.7
     - -26.2
     - -7.9
     - 0
     - 0 (router); deck not run
     - 
     - closure.rst
   * - tile: whole run with --record, then the release run
     - bcu_tile
     - cb8ace9
     - GDS, SIGNOFF PASS with the release bars
     - +22.7
     - 0
     - +6.9
     - 
     - 0
     - 4,197
     - release.rst
   * - second rebuild: ECO round 1 (tile input slew, setup, hold), whole sign-off stopped after slack and electrical
     - bcu
     - 39cf16f
     - GDS; slack pass, electrical 13 repeater outputs over 320 ps at SS
     - 
     - 
     - 
     - 
     - 0 (router)
     - 
     - closure.rst
   * - second rebuild: ECO round 1, --only drc,lvs
     - bcu
     - 39cf16f
     - GDS; drc and lvs pass
     - 
     - 
     - 
     - 
     - 0 (deck, 427 windows)
     - 
     - closure.rst
   * - second rebuild: ECO round 1, make flat-timing
     - bcu
     - 39cf16f
     - flat timing: skew 93.0 ps SS, 67.2 ps FF; setup -52.0 into tile 0 (HB1xp67 repeater)
     - -52.0 (flat)
     - -112.1 (flat)
     - +2.2 (flat, SS)
     - 
     - 
     - 
     - closure.rst
   * - second rebuild: ECO round 1, IR at 1.25 times virus power
     - bcu
     - 39cf16f
     - VDD 2.347%, VSS 2.586% with the tile
     - 
     - 
     - 
     - 
     - 
     - 
     - closure.rst
   * - second rebuild: ECO round 2 (repeaters sized), whole sign-off run
     - bcu
     - 39cf16f
     - GDS; slack pass, electrical 2 pins over at SS; run ended by out-of-memory after 25 checks (drc, lvs, routing, ir not judged)
     - +2.8
     - 0
     - +0.1 (SS), +4.3 (FF)
     - 
     - 0 (router)
     - 
     - closure.rst
   * - second rebuild: ECO round 2 run again (delay-cell repeaters replaced) and round 3 (one Vt swap for hold), flow 0eac362, whole sign-off run with --record
     - bcu
     - 39cf16f
     - GDS, SIGNOFF PASS (30 checks)
     - +2.8
     - 0
     - +3.6 (SS), +4.4 (FF)
     - 
     - 0 (deck, 258 rules)
     - 7,571
     - closure.rst
   * - second rebuild after round 3: make flat-timing, level-targets, scan-sim-top
     - bcu
     - 39cf16f
     - flat timing pass (skew 93.6 ps SS, 67.6 ps FF); level targets pass; 16 chains shift
     - +2.8 (flat)
     - 0
     - +5.6 (flat, SS), +4.3 (flat, FF)
     - 
     - 
     - 
     - closure.rst
   * - release run of the top after the third ECO round (flow 0eac362, at c7b0679)
     - bcu
     - 39cf16f
     - GDS, SIGNOFF PASS with the release bars (31 checks, record compared)
     - +2.8
     - 0
     - +3.6 (SS), +4.4 (FF)
     - 
     - 0 (deck, 258 rules)
     - 7,571
     - release.rst
   * - make signoff from a clean checkout of 70f98f9: tile to GDS and its whole sign-off run
     - bcu_tile
     - cb8ace9
     - GDS, SIGNOFF PASS (28 checks, record 20 of 20 compared)
     - +22.7
     - 0
     - +6.9
     - 
     - 0
     - 4,197
     - release.rst
   * - IR at 1.25 x virus power on the final top of 0eac362, each macro's current at the vias onto its pins (make ir-virus-top, build/ir_spread; timing by make ir-trial-timing)
     - bcu
     - 39cf16f
     - IR 2.676% VDD, 1.884% VSS with the tile (one node a pin: 2.347%, 2.586%)
     - +2.8
     - 0
     - +3.6 (SS), +4.3 (FF)
     - 
     - 
     - 
     - ir_virus.rst
   * - grid trial: the same database with M8 twice as dense (make ir-grid-trial, build/ir_m8; flow/bcu/pdn.tcl of cd1690c)
     - bcu
     - 39cf16f
     - IR 1.831% VDD, 1.529% VSS with the tile
     - +2.9
     - 0
     - +3.1 (SS), +4.4 (FF)
     - 
     - 
     - 
     - ir_virus.rst
   * - make top-eco from a clean checkout of cd1690c (flow SDC with the design slew limit, denser M8), the tile of 70f98f9's clean run: to global route
     - bcu
     - 39cf16f
     - global route (84 slew repairs, 362 hold buffers)
     - -2.0
     - -2.3
     - +19.8 (FF), +37.2 (SS)
     - 0
     - 
     - 
     - ir_virus.rst
   * - the same clean-checkout rebuild (cd1690c), routed, before the ECO (make ir-trial-timing on its final database)
     - bcu
     - 39cf16f
     - detailed route, 0 violations (90 min, 12 threads)
     - -8.9
     - -22.3
     - -24.3 (SS, one endpoint), -6.8 (FF)
     - 
     - 
     - 
     - closure.rst
   * - IR at 1.25 x virus power on that rebuild, routed, before the ECO (make ir-virus-top, build/ir_clean)
     - bcu
     - 39cf16f
     - IR 1.825% VDD, 1.849% VSS with the tile
     - -8.9
     - -22.3
     - -24.3 (SS), -6.8 (FF)
     - 
     - 
     - 
     - ir_virus.rst

   * - the clean-checkout build's tile: make signoff-tile (whole run) and the release run, -j 3 (151d0bb)
     - bcu_tile
     - 39cf16f
     - SIGNOFF PASS, 28 checks, in both; record 20 of 20
     - +22.7
     - 0.0
     - +6.9
     - 
     - 0
     - 4,197
     - release.rst
   * - that build's top, ECO round 1 (151d0bb; again at fd69195 with 906 nets and the same outcome): 7 cells, 927 nets cleared, DRT-1231 once, then 64 passes
     - bcu
     - 39cf16f
     - stopped: 308 routing violations (246 a clock net against a supply rail)
     - +9.6 (SPEF, before routing)
     - 
     - +5.6 (SPEF, before routing)
     - 
     - 308
     - 
     - closure.rst
   * - ECO round 4 trial on that build's routed top before its ECO (make top-eco-skew-trial, 06ade93)
     - bcu
     - 39cf16f
     - 20 buffers, 173 registers moved; flat skew 112.2 to about 90 ps at SS (stage figure)
     - +0.9 (wire estimates)
     - 
     - +4.9 (wire estimates)
     - 
     - 
     - 
     - closure.rst
   * - that build's top, ECO round 1 routing every net (43bf34b): 52,596 wires removed
     - bcu
     - 39cf16f
     - detailed route: 11,447, 988, 498, 11, then 1 violation (M2 spacing at reorder SRAM 0's pin edge) from pass 5 to pass 64; stopped
     - +9.6 (SPEF, before routing)
     - 
     - +5.6 (SPEF, before routing)
     - 
     - 1
     - 
     - closure.rst
   * - that build's top, ECO round 1 again with the finishing step of d899cbb (the marker's net alone routed again)
     - bcu
     - 39cf16f
     - detailed route as before (11,447, 988, then 1); finishing pass: the router's first pass rebuilt the same via (1 violation); stopped in its second pass
     - 
     - 
     - 
     - 
     - 1
     - 
     - closure.rst
   * - that build's top, ECO round 1 again with the finishing step of 2551215 (every signal net within 1 um of the marker, 41 nets, and an M3 obstruction over the via site)
     - bcu
     - 39cf16f
     - detailed route as before (then 1); finishing: 171 violations after the router's first pass, 78 halfway through its second; stopped
     - 
     - 
     - 
     - 
     - 78
     - 
     - closure.rst
   * - that build's top, ECO round 1 in two stages (0863204): routing stage, then the finishing stage in its own session with a new global route
     - bcu
     - 39cf16f
     - routing: 11,447, 988, then 1 (eco_routed.odb); finishing: 249 Metal Spacing on M1 and M2 after the router's first pass; stopped
     - 
     - 
     - 
     - 
     - 249
     - 
     - closure.rst
   * - the finishing stage again without the new global route (3c7abf3)
     - bcu
     - 39cf16f
     - router's first pass: 81, 123, 129, 169 violations at 10 to 40% of the die; stopped (the global route is not the cause)
     - 
     - 
     - 
     - 
     - 169
     - 
     - closure.rst
   * - the finishing stage with the router's fast passes (729d369, ECO_FINISH_ITERATIONS 20)
     - bcu
     - 39cf16f
     - router's passes 0 and 1: 261 and 250 violations, wire length unchanged; stopped in pass 2
     - 
     - 
     - 
     - 
     - 250
     - 
     - closure.rst
   * - scratch: the router's first pass alone on eco_routed.odb (no net cleared)
     - bcu
     - 39cf16f
     - 250 Metal Spacing markers read: 249 a supply rail against one of 64 nets with the clock tree's non-default rule, 1 the via beside reorder SRAM 0
     - 
     - 
     - 
     - 
     - 250
     - 
     - closure.rst
   * - the finishing stage with the clock roots' rule off the kept nets (42509a6)
     - bcu
     - 39cf16f
     - router: 12, then 1 marker to pass 21 (the SRAM via, 0.58 um past its obstruction); stopped by the kept-net check, which compared encodings (mended in d9dc18c)
     - 
     - 
     - 
     - 
     - 1
     - 
     - closure.rst
   * - the finishing stage of d9dc18c (5 um via-site obstruction, kept nets compared by geometry), clean clone at e5a7b63
     - bcu
     - 39cf16f
     - router: 12, 1, 1, 1, 0 markers in five passes (38 min at 12 threads); wire length unchanged at 489,942 um; kept-net check passed
     - 
     - 
     - 
     - 
     - 0
     - 
     - closure.rst
   * - make top-eco in the clean clone at e6d12ec: skew round (7 buffers, 641 nets routed again, route_keeping_ndr), flavour round last (4 slower, 1 faster)
     - bcu
     - 39cf16f
     - stage report: setup +8.1 ps SS, hold +2.1 ps FF and +8.2 ps SS; flat skew stage figure 80.7 ps SS, 76.3 ps FF; 7.2% SLVT; router 0 markers
     - 
     - 
     - 
     - 
     - 0
     - 
     - closure.rst
   * - signoff run signoff/bcu.toml -j 14 --release (make signoff-top) on the clean-checkout top of e6d12ec
     - bcu
     - 39cf16f
     - release run: SIGNOFF PASS bcu, 31 checks, record 21 of 21; wire 489,847 um, 267.77 mW
     - 8.1
     - 0
     - 2.1
     - 
     - 0
     - 7531.1
     - release.rst
   * - make checks (flat timing, level targets) on the same top
     - bcu
     - 39cf16f
     - flat timing fails on hold at FF (into tiles 2 and 0, TNS -96.0 ps); flat skew 80.6 ps SS, 76.5 ps FF; level targets pass
     - 3.1
     - 0
     - -9.0
     - 
     - 
     - 
     - closure.rst
   * - make ir-virus-top on the same top
     - bcu
     - 39cf16f
     - IR at 1.25 x virus power: 1.824% VDD, 1.675% VSS with the tile's drop, against 3%
     - 
     - 
     - 
     - 
     - 
     - 
     - ir_virus.rst
   * - make scan-sim-top on sign-off's netlist of the same top
     - bcu
     - 39cf16f
     - scan shift PASS: 16 chains of 1,754 to 1,756 flops, 28,078 scan flops (Icarus, 1,477 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - closure.rst
   * - scratch fast views of the routed tile with the constraints' derates, and with a late derate of 2.0
     - bcu_tile
     - 39cf16f
     - views only: west_const[2] hold 83.8 and 85.2 ps either way, as without the derates (write_timing_model ignores set_timing_derate)
     - 
     - 
     - 
     - 
     - 
     - 
     - closure.rst
   * - flat pin slacks of the skew round's top, path search against the loads' vertex slacks (func FF)
     - bcu
     - 39cf16f
     - 2,624 pin edges, equal but for the eight clock pins; 23 min against 5 min
     - 
     - 
     - -9.0
     - 
     - 
     - 
     - closure.rst
   * - make top-eco at e998a28 in the clean clone, flat round and flavour round (rounds 1 to 3 kept)
     - bcu
     - 39cf16f
     - ECO: 691 check values raised, 78 delay cells on 76 tile input pins, routing 100, 2, 2, 0 markers (42 min); flavour round 4 slower, 1 faster
     - 8.1
     - 0.0
     - 2.1
     - 
     - 0
     - 
     - closure.rst
   * - flat timing of that result on its own extraction (func FF and SS)
     - bcu
     - 39cf16f
     - flat timing pass: hold into tiles +4.9 ps (tile 2), +5.0 ps (tile 0), from -9.0 and -5.7 ps
     - 2.9
     - 0.0
     - 2.1
     - 
     - 
     - 
     - closure.rst
   * - make signoff-top SIGNOFF_ARGS=--release on that top (clean clone at e998a28)
     - bcu
     - 39cf16f
     - SIGNOFF PASS bcu, 31 checks, record 21 of 21; cell area 7,536 um2, wire 489,880 um, 267.78 mW
     - 8.1
     - 0.0
     - 2.1
     - 
     - 0
     - 7536
     - release.rst
   * - make checks on sign-off's outputs of that top
     - bcu
     - 39cf16f
     - flat timing pass in every mode (hold into tiles +4.9 ps at FF); flat skew 80.8 ps SS, 76.6 ps FF; level targets pass
     - 2.9
     - 0.0
     - 2.1
     - 
     - 
     - 
     - closure.rst
   * - make ir-virus-top on that top
     - bcu
     - 39cf16f
     - IR at 1.25 x virus power: 1.824% VDD, 1.675% VSS with the tile's drop, against 3% (unchanged)
     - 
     - 
     - 
     - 
     - 
     - 
     - ir_virus.rst
   * - make scan-sim-top on sign-off's netlist of that top
     - bcu
     - 39cf16f
     - scan shift PASS: 16 chains of 1,754 to 1,756 flops, 28,078 scan flops (Icarus, 1,213 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - closure.rst
   * - clean clone of the hand-over flow (f2fb51c), tile from its netlist stage, make signoff-tile
     - bcu_tile
     - 39cf16f
     - sign-off's whole run, SIGNOFF PASS (28 checks); clock-slew pass, 45.2 ps at SS
     - 21.6
     - 0.0
     - 6.7
     - 
     - 
     - 4,198
     - clock_handover.rst
   * - same clone, top's CTS stage with the hand-over (flow 2df479e)
     - bcu
     - 39cf16f
     - CTS: tiles' clock pins at 13.4 ps slew (94.7 before), 94 tree wires split, target 684.7 ps, 198 delay buffers; placement estimate
     - -18.7
     - -1,132.9
     - 9.3
     - 
     - 
     - 
     - clock_handover.rst
   * - same clone, global-route stage, four attempts
     - bcu
     - 39cf16f
     - global route: first crashed (signal 11, buffers made before the incremental route), second to fourth balanced the tree again (295.0 to 753.7 ps, 270 delay buffers) and stopped on EST-0104 in their repair, the fourth after routing every net again globally
     - 
     - 
     - 
     - 0 (4.28% usage)
     - 
     - 
     - clock_handover.rst
   * - same clone, global-route stage, fifth run (1988a73: placement estimate ahead of the repair)
     - bcu
     - 39cf16f
     - global route with the tree balanced again (295.0 to 753.7 ps, 270 delay buffers, 25 splits) and repaired (375 hold buffers); stage report on the global route; the route gate (30 ps) refused, scan_in paths into the tiles
     - -44.9
     - -229.2
     - 17.9
     - 0
     - 
     - 
     - clock_handover.rst
   * - same clone, detailed route (TOP_ROUTE_FLOOR=50) and final stage, make top-final-checks (f6be4da)
     - bcu
     - 39cf16f
     - routed, flow extraction: flat skew 85.2 ps SS, 63.3 ps FF; tiles' clock pins 13.2 ps at SS; clock-slew fails on 2 pins (110.5 ps at SS); one setup path into table 7's collar
     - -51.4
     - -51.4
     - 0.4
     - 0
     - 0
     - 
     - clock_handover.rst
   * - same clone, ECO round 1 on that routed top (eco.tcl, incremental routing)
     - bcu
     - 39cf16f
     - stopped in detailed routing's second pass (2,638 markers after the first) to free the machine; on the extraction before routing: 60 slew pins repaired, setup +6.2 ps, hold +5.3 ps, 7 slew pins left
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_handover.rst
   * - global-route stage alone with tree_parasitics, scratch build (b6aa438, 3 threads)
     - bcu
     - 39cf16f
     - 57 tree wires split (25 before); balancing target 842.0 ps from table 6's collar, 395 delay buffers; not routed
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_handover.rst
   * - make signoff at 503669a, started in an empty build folder and again after the session ended in the top's detailed route: global route (12 threads)
     - bcu
     - 39cf16f
     - overflow 0; setup from out_ready into u_stream_out's registers; flat skew 47.7 ps SS, 59.6 ps FF; 53,923 cells, 10,162 hold buffers; route gate at 30 ps passed
     - -24.8
     - -479.9
     - 7.4
     - 0
     - 
     - 
     - clock_handover.rst
   * - same build, detailed route and final stage
     - bcu
     - 39cf16f
     - 0 markers after eight passes (11,736 after the first), 99.6 min; ECO round 1 starts at setup -25.2 ps, hold -10.0 ps, 50 slew pins on the flow extraction
     - -25.2
     - 
     - -10.0
     - 0
     - 0
     - 
     - clock_handover.rst
   * - same build, ECO round 1 (eco.tcl)
     - bcu
     - 39cf16f
     - 5,816 wires routed again, 0 markers after 42 passes; extracted: setup from u_config.cfg_data[1] into tile 7 through HB1xp67 repeaters; 23 slew pins
     - -90.1
     - -602.8
     - 4.4
     - 
     - 0
     - 
     - clock_handover.rst
   * - same build, ECO round 2 (eco_size.tcl)
     - bcu
     - 39cf16f
     - 238 cells sized, 991 nets routed again; 19 slew pins
     - -56.1
     - 
     - 4.4
     - 
     - 0
     - 
     - clock_handover.rst
   * - same build, ECO rounds 3 and 4 (make signoff again after 9faefc6), flat analysis of round 3's result
     - bcu
     - 39cf16f
     - both rounds wrote the database unchanged; flat: setup from u_sequencer into tile 0 at SS, hold -0.4 ps at FF; flat skew 72.0 ps SS, 48.6 ps FF; clock slew 182.6 ps at clksplit_90/A
     - -36.9
     - -829.3
     - -0.4
     - 
     - 
     - 
     - clock_handover.rst
   * - same build, ECO round 5 (eco_vt.tcl) and make signoff's top steps; sign-off run of bcu partial when read
     - bcu
     - 39cf16f
     - 62 cells faster; top-check, top-power-check, handoff-top, ir-virus-top pass; signoff fails slack, electrical (19 tile pins over 75 ps slew, 106.6 ps) and crossings (scan_in unlisted)
     - -13.7
     - -104.0
     - 4.4
     - 
     - 
     - 
     - clock_handover.rst
   * - make signoff at 222478b (mends of out_ready, tree splits, tile pins, flat round), global route
     - bcu
     - bc86b05
     - no path from out_ready listed; 4 tree splits after global route, none left over; flat skew 61.2 ps SS; overflow 0
     - -6.1
     - -20.0
     - 14.3
     - 
     - 
     - 
     - clock_handover.rst
   * - same build, detailed route and final extraction; ECO round 1 up to its router
     - bcu
     - bc86b05
     - 0 markers after five passes (84 min); on the extraction 48 pins over their slew limit, 139 tile pins buffered or sized, then setup +4.9, hold +5.1 ps on the SPEF; 2,718 wires cleared
     - -13.2
     - 
     - -2.5
     - 
     - 0
     - 
     - clock_handover.rst
   * - same build, ECO round 1 (eco.tcl, a9d696b) routed and extracted
     - bcu
     - bc86b05
     - 139 tile pins buffered or sized, no delay cell as repeater; router 0 markers; 0 pins over their slew limit; worst setup out_ready to out_valid through a hold cell
     - -1.2
     - 
     - 5.1
     - 
     - 0
     - 
     - clock_handover.rst
