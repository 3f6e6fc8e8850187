# BCU: RNS basis-conversion unit

The BCU performs the approximate fast base conversion of key switching (ModUp and ModDown) for one
coefficient stream of a homomorphic-encryption accelerator. The top level `bcu` holds a reorder buffer, a
Barrett scaler, scaled-residue and output buffers, eight constant tables, memory BIST for its fourteen SRAMs,
an IEEE 1149.1 TAP, and eight hardened copies of `bcu_tile`, a systolic row of three multiply-accumulate
columns with a shared Barrett reducer. It is built in ASAP7 at 1.2 GHz with OpenROAD-flow-scripts.

![bcu routed, eight tiles in one column](runs/pictures/bcu_routed.png)

**Release 1.0.** Both levels pass sign-off's release run (`signoff run ... --release`, SIGNOFF PASS) on
databases that `make signoff` built from a clean checkout (runs/release.rst):

- `bcu_tile`: SIGNOFF PASS, 28 checks, record 20 of 20 (RTL and tile flow of 60abf11, unchanged since;
  built in a fresh clone from an empty build folder).
- `bcu`: SIGNOFF PASS, 31 checks, record 21 of 21 (RTL 39cf16f, flow e6d12ec; the same clone), after a
  four-round ECO on the routed top (`make top-eco`): tile input slew, timing, clock pins and slew with
  every net routed again and a finishing stage for the router's last marker; sizing of slow drivers; a
  buffer on the leaf nets of registers that the tree reaches too early for the flat skew target, only
  their nets routed again; and last, one cell's threshold voltage changed on each of the extraction's
  last setup and hold misses, no wire changed (runs/closure.rst, Rebuild of the current flow).

On the release 1.0 build, flat timing failed on hold at FF (-9.0 ps into tiles 2 and 0), because the
tile's timing views read hold more leniently than its netlist and SPEF (an ideal clock edge and no derates
in write_timing_model). **Since 1.0** the ECO has a flat round that judges the paths into the tiles on the
flat analysis and mends them (flow 8259829, e998a28; runs/closure.rst, Flat hold at FF). On the same
clean-checkout build with it, the top's release run passes again (SIGNOFF PASS bcu, 31 checks, record 21
of 21; runs/release.rst) and every project check passes: flat timing (hold +2.1 ps at FF, +4.9 ps into
the tiles; setup +2.9 ps at SS), flat skew, level targets, IR at 1.25 times power-virus power and scan
shift, and signoff/pending held no open row. That database is not tagged; v1.0 stays on b2d0007. Earlier
sign-offs of both levels (tile 60abf11, top flow 0eac362 in a work tree) are kept in runs/release.rst and
runs/closure.rst.

**Towards release 1.1** (not released). The flow now hands each tile a sharp clock edge: each level's tree
starts at a buffer beside its clk pin, a BUFx12 beside each tile's clk pin drives it, clock-path slew is held
to 75 ps at both levels, and the tile's views carry the derates and a 75 ps slew limit on their inputs
(runs/clock_handover.rst). Setup from the scan_in ports is a false path in func and mbist, proved by `make
scan-in-cone`. `make clock-slew`, `make view-check` and `make out-ready-fanout` are checks of the project's
own.

**bcu is not signed off on this flow.** The last top that `make signoff` carried through its ECO (flow
503669a with the ECO of 9faefc6; its sign-off run was not finished) failed sign-off's slack check (setup
-13.7 ps at SS, out_ready into u_stream_out) and electrical check (19 tile input pins over 75 ps, worst 106.6
ps), the flat analysis after the ECO's third round (setup -36.9 ps at SS, hold -0.4 ps at FF) and the
clock-slew limit (182.6 ps on a split buffer of the tree), while the tile passed (SIGNOFF PASS bcu_tile, 28
checks). With their mends (out_ready reaches four registers, tree splits placed beside the tiles, tile pins
mended on each extraction in the ECO, the flat round extended to tile outputs), `make signoff` at 222478b
routed the top (global route setup -6.1 ps at SS with no path from out_ready, 0 markers after detailed
routing; picture runs/pictures/bcu_mended_routed.png), and after its ECO's first round (all 139 tile input pins near
their limit mended) the extraction reads setup -1.2 ps at SS, hold +5.1 ps at FF and no pin over its slew limit; the rest of that run had not finished when this was written (runs/clock_handover.rst,
Mends of the rebuild's misses). Each miss stands in signoff/pending. The release figures below are those of
release 1.0.

## Targets and results

Slow corner SS, 0.63 V, 100 C with 5% OCV and 25 ps setup uncertainty, hold at FF. Tile figures are sign-off's
own, on the routed tile; top figures are sign-off's or the project's checks', on the top that `make signoff`
built from a clean checkout (flow e998a28, with the ECO's flat round), unless named.

| target | specification | measured | run (commit) |
|---|---|---|---|
| throughput, ModUp N = 12 | 12 cycles a coefficient | 12.000, between the same beat of two groups | top bench workload (39cf16f RTL, 0228433 bench) |
| throughput, N below 2 * COLS and equal to it | the group interval of the interface manual | 192 cycles a group at N = 6; N = 1 to 5 as stated, checked in short_n and by hand in virus at N = 4 and 5 | top bench (0228433) |
| tile first output, N = 12 | at most 27 + COLS = 30 cycles | 24 cycles | tile bench workload (cb8ace9) |
| setup at 1.2 GHz, tile | closed in every mode | +22.7 ps, routed | signoff run, runs/tile_route.rst (60abf11) |
| hold, tile | closed at SS and FF | +6.9 ps, routed | signoff run, runs/tile_route.rst (60abf11) |
| setup at 1.2 GHz, top | closed in every mode | +8.1 ps at SS (u_scaler.x0[24] into z1_sum[34]); shift +641.4 | release run on the clean-checkout top (RTL 39cf16f, flow e998a28), runs/release.rst |
| hold, top | closed at SS and FF | +8.2 ps at SS, +2.1 at FF with the tile's timing views; flat with each tile's netlist and SPEF +8.2 at SS, +2.1 at FF (+4.9 into the tiles, -9.0 before the flat round) | release run (39cf16f, e998a28); make checks, runs/closure.rst |
| slew and load, top | 320 ps slew and the library's load limits on every pin | pass: worst 303.8 ps at FF, 302.1 ps at SS; 17.28 fF (limit 23.04 fF) | release run (39cf16f, e998a28) |
| static IR drop | 3% of 0.7 V at 1.25 x power-virus power, both levels together | tile 0.39%; top with the tile's drop 1.824% VDD (the scaled-residue SRAM column), 1.675% VSS (a clock delay stack); macros' current drawn at the vias onto their pins | make ir-virus-tile and ir-virus-top on the clean-checkout build (e998a28), runs/ir_virus.rst |
| clock skew | 80 ps in a tile, 100 ps flat | tile 21 ps (21.1 ps flat); top's own registers 71.3 ps; flat with each tile's SPEF 80.8 ps at SS, 76.6 ps at FF | runs/tile_route.rst; make checks on the clean-checkout top (e998a28), runs/closure.rst |
| flat timing, top with each tile's netlist and SPEF | closed | pass in every mode: setup +2.9 ps at SS (tile 0's east_valid into the output buffer); hold +8.2 ps at SS, +2.1 ps at FF (+4.9 ps into tile 2) | make checks on the clean-checkout top (e998a28), runs/closure.rst |
| SLVT share | at most 25% of cells | tile 0.4% (routed), top 7.2% after the ECO | make checks, level targets (e998a28) |
| cells | tile 26,000, top 16,000 (planned) | tile 29,287; top 39,700 at synthesis (51,978 after the ECO) | runs/first_synthesis.rst; release run and build/top/eco/summary.txt (e998a28) |
| memory BIST and TAP | working on the final netlist | every bench run passes in gate simulation on the final netlists of the routed tile and of the clean-checkout top (gatesim 24 of 24); LVS passes at both levels | release runs (60abf11 tile, e998a28 top) |
| scan | every chain shifts | tile: four chains of 621 to 622 flops; top: 16 chains of 1,754 to 1,756 flops through the tiles (28,078 scan flops), four-state Icarus, 1,213 s of shift, on the release netlist | make scan-sim-tile; make scan-sim-top on sign-off's netlist of the clean-checkout top (e998a28) |
| reset | no control output unknown after reset (Icarus) | pass at both levels | make xcheck (0228433) |
| level targets | SLVT, skew per level and flat | pass: SLVT 7.2% and 0.4%, skew 71.3, 21.0 and 80.8 ps flat | make checks on the clean-checkout top (e998a28), runs/closure.rst |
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
    make top-final-checks  # the routed top before its ECO through the flat analysis and the clock-slew
                        # check, on the flow's extraction
    make top-eco        # the ECO stage on the routed top, five rounds, each routing only the nets it
                        # changes with the clock tree's non-default rule kept: tile input slew, timing and
                        # clock pins, then a finishing stage for the router's last markers; the first
                        # round's delay-cell repeaters and slow buffers sized in place; a buffer on the leaf
                        # net of registers that the tree reaches too early for the flat skew target (make
                        # top-eco-skew-trial reports it and writes nothing); paths into the tiles judged on
                        # the flat analysis; last, the extraction's setup and hold misses mended by another
                        # threshold voltage of one cell, no wire changed
    make signoff        # both levels from a clean checkout, steps side by side (the tile's run beside the
                        # top's flow, the checks beside each other), each step's time in
                        # build/signoff-logs/times.txt: sign-off runs, scan shift simulation, four-state reset
                        # check, flat timing and level targets (make checks), clock-path slew (make
                        # clock-slew), views against the flat analysis (make view-check), IR maps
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
hook-up. The top's set is made from the ECO stage's database (build/top/eco.odb). The sets of release 1.0
were built from the databases that the release runs passed, in a clean-checkout build (runs/release.rst,
Hand-off views of release 1.0).
