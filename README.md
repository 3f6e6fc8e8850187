# BCU: RNS basis-conversion unit

The BCU performs the approximate fast base conversion of key switching (ModUp and ModDown) for one
coefficient stream of a homomorphic-encryption accelerator. The top level `bcu` holds a reorder buffer, a
Barrett scaler, scaled-residue and output buffers, eight constant tables, memory BIST for its fourteen SRAMs,
an IEEE 1149.1 TAP, and eight hardened copies of `bcu_tile`, a systolic row of three multiply-accumulate
columns with a shared Barrett reducer. It is built in ASAP7 at 1.2 GHz with OpenROAD-flow-scripts.

![bcu routed, eight tiles in one column](runs/pictures/bcu_routed.png)

The design is not signed off. The tile `bcu_tile` is routed to GDS and passes a whole sign-off run
(SIGNOFF PASS, runs/tile_route.rst). The top `bcu` was rebuilt from synthesis a second time after a closure
round (runs/closure.rst): the stream inputs registered at the port, the scaler's tags as packed vectors, a
BIST refusal that changes only the rejected bit, the tile's slow view timed with its wires, the tree balanced
to the tiles' measured latency, the scan inputs placed level with their tiles, and hold and slew repaired
with margins for extraction. Routed to GDS with 0 routing violations and run through sign-off without drc
(LVS in a run of its own), it passes rtl, electrical (no pin over the slew limit), clocks, IR, LVS, gate
simulation and the rest, and misses setup by 16.7 ps on 2 endpoints and hold by 7.9 ps on 3. Flat timing
reads 85.8 ps of skew (target 100 ps) and one further setup miss of 45.9 ps on an input of tile 0. The ECO stage meant for these last
paths (`make top-eco`) has not completed a run: its retry after a pin without an access point now works,
and its test run was stopped to give the rebuild the cores. DRC was not run on the second rebuild. Open
items stand in signoff/pending. The RTL changes after the freeze (31b6a1c) are listed with their reasons in
doc/spec.rst.

## Targets and results

Slow corner SS, 0.63 V, 100 C with 5% OCV and 25 ps setup uncertainty, hold at FF. Tile figures are sign-off's
own, on the routed tile; top figures are from the flow as named.

| target | specification | measured | run (commit) |
|---|---|---|---|
| throughput, ModUp N = 12 | 12 cycles a coefficient | 12.000, between the same beat of two groups | top bench workload (39cf16f RTL, 0228433 bench) |
| throughput, N below 2 * COLS and equal to it | the group interval of the interface manual | 192 cycles a group at N = 6; N = 1 to 5 as stated, checked in short_n and by hand in virus at N = 4 and 5 | top bench (0228433) |
| tile first output, N = 12 | at most 27 + COLS = 30 cycles | 24 cycles | tile bench workload (cb8ace9) |
| setup at 1.2 GHz, tile | closed in every mode | +22.7 ps, routed | signoff run, runs/tile_route.rst (60abf11) |
| hold, tile | closed at SS and FF | +6.9 ps, routed | signoff run, runs/tile_route.rst (60abf11) |
| setup at 1.2 GHz, top | closed in every mode | -16.7 ps routed at SS, 2 endpoints (the tables' broadcast write data into tables 7 and 6); shift meets; flat timing -45.9 ps on one input of tile 0 that the views hide | signoff run without drc and lvs, runs/closure.rst (39cf16f RTL, flow cac7ff8) |
| hold, top | closed at SS and FF | -7.9 ps routed at FF, 3 endpoints; -6.3 ps at SS, -5.3 ps at TT (short paths into the scaler's set registers) | signoff run without drc and lvs, runs/closure.rst (39cf16f RTL, flow cac7ff8) |
| static IR drop | 3% of 0.7 V at 1.25 x power-virus power, both levels together | tile 0.39%; first rebuild's routed top with the tile 2.348% VDD, 2.586% VSS | runs/ir_virus.rst (31b6a1c, flow 7c50eb3) |
| clock skew | 80 ps in a tile, 100 ps flat | tile 21 ps (routed, 21.1 ps flat); top flat with each tile's SPEF 85.8 ps at SS, 67.4 ps at FF | runs/tile_route.rst; make flat-timing on the second rebuild, runs/closure.rst (39cf16f RTL, flow cac7ff8) |
| SLVT share | at most 25% of cells | tile 0.4% (routed), top 7.3% (routed, the flow's count) | runs/tile_route.rst; build/top/final/summary.txt of the second rebuild |
| cells | tile 26,000, top 16,000 (planned) | tile 29,287; top 39,722 at synthesis (52,107 routed) | runs/first_synthesis.rst, runs/closure.rst |
| memory BIST and TAP | working on the final netlist | every bench run passes in gate simulation on the final netlists of the routed tile and the second rebuild of the top; LVS passes | signoff gatesim and lvs, runs/closure.rst |
| scan | every chain shifts | tile: four chains of 621 to 622 flops; top: 16 chains of 1,754 to 1,756 flops through the tiles (28,078 scan flops); both on the routed final netlists | make scan-sim-tile; scan-sim-top on the second rebuild's final netlist (39cf16f RTL, flow cac7ff8) |
| reset | no control output unknown after reset (Icarus) | pass at both levels | make xcheck (0228433) |
| level targets | SLVT, skew per level and flat | pass: SLVT 7.3% and 0.4%, skew 85.0, 21.0 and 85.8 ps flat | make level-targets on the second rebuild |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | tile 100/100%, 100/95%; top 99.7/97.9%, 96.7/95% | signoff --only coverage,mutants (0228433) |

## Layout of the repository

| path | contents |
|---|---|
| doc/ | specification, interface manual, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level and tile testbenches, SRAM models for simulation |
| model/ | Python reference model |
| tests/ | model tests and the case files the model writes |
| constraints/ | SDC by mode and level |
| flow/ | ORFS configuration, floorplan, power grid, scan and check scripts |
| signoff/ | sign-off configurations, locked limits, open items |
| runs/ | run table and records |

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), the ASAP7 kit (`PDK_ROOT`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and Python 3.11.

## Use

    make test           # what CI runs: model tests, sign-off function checks at both levels, the tile to
                        # placement, early sign-off at both levels and the floorplan check
    make tile-final     # bcu_tile to GDS; make tile-views writes its LEF, Liberty, netlist and SPEF
    make top-final      # bcu to GDS with the routed tile's views; make top-image draws it
    make top-eco        # the ECO stage on the routed top: timing, clock pins, slew (no complete run yet)
    make signoff        # both levels from a clean checkout, each sign-off run and the project's own checks:
                        # scan shift simulation, four-state reset check, flat timing, level targets, IR maps

build/ holds every generated file and is never committed.

## Hand-off

`make` (target `handoff`) writes the views of both levels into build/handoff/bcu_tile and build/handoff/bcu:
the database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF of each corner, SDC of each mode and the
power-virus activity as SAIF. doc/integration.rst lists them with the pins, supply, clocks, budgets and test
hook-up. The top's set is made from the ECO stage's database, so only the tile's can be built until
`make top-eco` completes a run.
