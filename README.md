# BCU: RNS basis-conversion unit

The BCU performs the approximate fast base conversion of key switching (ModUp and ModDown) for one
coefficient stream of a homomorphic-encryption accelerator. The top level `bcu` holds a reorder buffer, a
Barrett scaler, scaled-residue and output buffers, eight constant tables, memory BIST for its fourteen SRAMs,
an IEEE 1149.1 TAP, and eight hardened copies of `bcu_tile`, a systolic row of three multiply-accumulate
columns with a shared Barrett reducer. It is built in ASAP7 at 1.2 GHz with OpenROAD-flow-scripts.

![bcu routed, eight tiles in one column](runs/pictures/bcu_routed.png)

Both levels pass a whole sign-off run. The tile `bcu_tile`, routed to GDS, passes its whole run and the
release run (SIGNOFF PASS with the release bars, runs/release.rst). The top `bcu` (RTL 39cf16f, second
rebuild from synthesis) went through a three-round ECO on its routed database (`make top-eco`,
runs/closure.rst): the first round buffered the long wires into the tiles' input pins and met setup and hold
(3,941 nets routed again), the second replaced every delay cell that the first had taken as a repeater by a
buffer (80 nets routed again), and the third gave one flop a slower threshold voltage for a 0.3 ps hold miss
that the second round's routing left, with no wire changed. The whole sign-off run of that database with
`--record` gives SIGNOFF PASS bcu (30 checks, drc, lvs and routing among them; flow of commit 0eac362).
The release run of that database with the release bars gives SIGNOFF PASS bcu (31 checks, the record
among them; runs/release.rst). Both databases were built in this work tree from committed flow files, not
by `make signoff` from a clean checkout.

Since that sign-off the main flow has changed, and the figures below still come from flow 0eac362 unless
named: the flow's SDC sets the library's 320 ps slew limit on the design, so that the flow's own slew repair
meets it at the tiles' input pins (77857f9); the top runs at 12 threads (0b9312f); the grid's M8 straps, which
carry no signal, are twice as dense (cd1690c), after the IR analysis was corrected to draw each macro's
current at the vias onto its pins instead of at one node a pin (71f24ea, runs/ir_virus.rst); the ECO's first
round opens an empty global-route session before its timing repair (151d0bb), and its first and fourth
rounds route every net again from fresh guides (43bf34b), since the routing of only the cleared nets left
about 310 violations twice on the rebuild; and a fourth ECO round moves registers that the tree reaches too
early for the flat skew target onto buffers of their own (46b722c, 06ade93). A rebuild of the top with that
flow from a clean checkout (the tile's part of `make signoff` passed there, and so did the tile's release
run, runs/release.rst) routed the top with 0 violations; its stage figure of flat skew read 112.2 ps at SS,
which the fourth round is for, and its ECO stopped twice on causes now mended (runs/closure.rst, Rebuild of
the current flow, Flat skew of the rebuild). Routing every net again, its first ECO round stopped at one
M2 spacing violation: a via dropped from the M3 track next to a reorder SRAM's edge, 15 nm from the SRAM's
M2 obstruction. Routing that net again alone rebuilt it, and routing the 41 nets within 1 um of it left 171
violations; the first round now ends its routing in a database of its own, and a finishing stage routes the
marker's nets again with the via site blocked (0863204); in a session of its own the router then found
250 M1 and M2 spacing markers: the clock roots' non-default double spacing measured against the supply
rails, which the finishing now takes off the nets that keep their wires while it routes (42509a6). With
that it stood at the one SRAM via, moved 0.58 um past its blocked site; d9dc18c blocks 5 um of the track
and has not completed a run (runs/closure.rst). The ECO stage has not passed on
the rebuild; the top of the current flow is not signed off, and release 1.0 has not been made.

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
| setup at 1.2 GHz, top | closed in every mode | +2.8 ps at SS (the tables' broadcast write data into table 7's collar), +114.7 at TT, +171.2 at FF; shift +636.1 | signoff run --record after the third ECO round (RTL 39cf16f, flow 0eac362), runs/closure.rst |
| hold, top | closed at SS and FF | +3.6 ps at SS, +7.4 at TT, +4.4 at FF | signoff run --record after the third ECO round (39cf16f, 0eac362), runs/closure.rst |
| slew and load, top | 320 ps slew and the library's load limits on every pin | pass: worst 276.2 ps at SS, 13.68 fF (limit 23.04 fF) | signoff run --record after the third ECO round (39cf16f, 0eac362) |
| static IR drop | 3% of 0.7 V at 1.25 x power-virus power, both levels together | tile 0.39%; routed top after the third ECO round with the tile, macros' current at the vias onto their pins: 2.676% VDD (the scaled-residue SRAM column), 1.884% VSS; with each macro at one node a pin (the analysis's own model) 2.347% and 2.586%; the same database with the denser M8 grid of cd1690c (a grid trial, not a rebuild): 1.831% and 1.529%; the current flow's rebuild from a clean checkout, routed before its ECO: 1.825% VDD, 1.849% VSS (a clock delay stack) | make ir-virus-top on build/top/eco.odb (39cf16f, flow 0eac362) with IR_MACRO_MODEL spread and pin; make ir-grid-trial; runs/ir_virus.rst |
| clock skew | 80 ps in a tile, 100 ps flat | tile 21 ps (routed, 21.1 ps flat); top flat with each tile's SPEF 93.6 ps at SS, 67.6 ps at FF | runs/tile_route.rst; make flat-timing after the third ECO round (39cf16f, 0eac362), runs/closure.rst |
| flat timing, top with each tile's netlist and SPEF | closed | pass: setup +2.8 ps at SS, hold +5.6 ps SS, +4.3 ps FF | make flat-timing after the third ECO round (39cf16f, 0eac362), runs/closure.rst |
| SLVT share | at most 25% of cells | tile 0.4% (routed), top 7.5% (after the ECO, the flow's count) | runs/tile_route.rst; build/top/eco/summary.txt (0eac362) |
| cells | tile 26,000, top 16,000 (planned) | tile 29,287; top 39,722 at synthesis (52,334 after the ECO) | runs/first_synthesis.rst, runs/closure.rst |
| memory BIST and TAP | working on the final netlist | every bench run passes in gate simulation on the final netlists of the routed tile and of the top after the third ECO round; LVS passes at both levels | signoff gatesim and lvs (0eac362), runs/closure.rst |
| scan | every chain shifts | tile: four chains of 621 to 622 flops; top: 16 chains of 1,754 to 1,756 flops through the tiles (28,078 scan flops) on the final netlist after the third ECO round | make scan-sim-tile; make scan-sim-top on sign-off's netlist of build/top/eco.odb (39cf16f, 0eac362) |
| reset | no control output unknown after reset (Icarus) | pass at both levels | make xcheck (0228433) |
| level targets | SLVT, skew per level and flat | pass: SLVT 7.4% and 0.4%, skew 92.8, 21.0 and 93.6 ps flat | make level-targets after the third ECO round (0eac362), runs/closure.rst |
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
    make top-eco        # the ECO stage on the routed top, four rounds: tile input slew, timing, clock pins
                        # and slew, every net routed again, then a finishing stage for the router's last
                        # markers; the first round's delay-cell repeaters and slow buffers sized in place;
                        # a buffer on the leaf net of the registers that the tree reaches too early for the
                        # flat skew target, only their nets routed again (make top-eco-skew-trial reports it
                        # and writes nothing); last, the extraction's setup and hold misses mended by another
                        # threshold voltage of one cell, no wire changed
    make signoff        # both levels from a clean checkout, each sign-off run and the project's own checks:
                        # scan shift simulation, four-state reset check, flat timing, level targets, IR maps
                        # (SIGNOFF_ARGS=--record passes the flag to both sign-off runs)
    make ir-virus-top   # IR at 1.25 x virus power on the top with the tile's drop added; IR_MACRO_MODEL=pin
                        # feeds each macro at one node a pin, as the analysis itself does
    make ir-guard-test  # the analysis's guard on a macro without vias onto its pins, seen to stop it on a damaged
                        # copy of the routed top (IR_DAMAGE_LAYER=M2 is the bad input on which the test fails)
    make ir-grid-trial  # a routed top with its grid built again from IR_TRIAL_PDN, for the IR analysis only;
                        # make ir-trial-timing times a database on its own extraction (func, SS and FF)

build/ holds every generated file and is never committed.

## Hand-off

`make` (target `handoff`) writes the views of both levels into build/handoff/bcu_tile and build/handoff/bcu:
the database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF of each corner, SDC of each mode and the
power-virus activity as SAIF. doc/integration.rst lists them with the pins, supply, clocks, budgets and test
hook-up. The top's set is made from the ECO stage's database (build/top/eco.odb); both sets were built from
the databases named in runs/release.rst.
