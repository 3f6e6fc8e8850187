====================================
IR drop at 1.25 times power-virus power
====================================

The power-virus runs (``+test=virus`` in both testbenches) drive every column with random operands in every
cycle. At the top the run sends N = 6 (2 * COLS, so the output stream runs at its full rate), K = N, one
pass, with out_ready held high, so that every table, reorder, scaled-residue and output SRAM is accessed in
the window. The memory BIST cannot run beside it, because the core accepts a BIST request only when idle.
Each run's window of steady traffic is written as SAIF from a simulation of that level's own netlist
(``make virus-activity-tile``, ``virus-activity-top``), and applied net by net with set_power_activity.

The drops below are OpenROAD's static grid analysis at 1.0 times virus power, multiplied by 1.25, which is
exact for a static analysis because the drop is linear in the current. The tile is fed at its M6 supply pins,
the top at the bump feed points of flow/bcu/bumps.py, with each tile instance at the tile's own virus power
and the SRAMs at their Liberty power plus the estimates in signoff/bcu.limits.toml. The limit is 3% of 0.7 V
(21 mV) for the tile and the top together on each rail. These are the maps before any IR fix.

.. list-table::
   :header-rows: 1

   * - level and database
     - power at virus activity
     - VDD drop
     - VSS drop
   * - tile, routed (ed3a253 flow, cb8ace9 RTL)
     - 21.0 mW (clock tree 2.4 mW)
     - 2.84 mV (0.406%)
     - 3.06 mV (0.438%)
   * - top, placed (446d162), tiles at routed power
     - 297.9 mW
     - 13.80 mV, 16.64 mV with the tile (2.38%)
     - 15.48 mV, 18.55 mV with the tile (2.65%)

The tile's worst points are clock buffers of the register tree. The top's worst points lie at the tiles'
own supply pins (tile 6 for VDD, tile 1 for VSS), so adding the tile's worst drop to the top's is only
slightly pessimistic. VSS at the top is the tightest figure, 2.21% of the top's 2.375% share at 1.25 times.

The top's figures are from the placed top of RTL 446d162 with placement parasitics, before the scan chains
through the tiles and the clock tree, so they are estimates. The SRAMs' power is counted twice in the top's
figure (their Liberty clock-pin energy, 47 mW, and the added estimates), which is pessimistic. 5,494 supply
pins of repair cells had no net in the placed database and were joined for the analysis only.

Maps: ir/tile_vdd_before.png, ir/tile_vss_before.png, ir/top_vdd_before.png, ir/top_vss_before.png.

Routed top
==========

The same analysis on the rebuilt routed top (RTL 31b6a1c, flow 7c50eb3, its final database and SPEF), with
its netlist simulated through the virus run of commit 7702349's bench, ``make ir-virus-top`` with IR_TOP_DB
and IR_TOP_SPEF pointed at that database:

.. list-table::
   :header-rows: 1

   * - level and database
     - power at virus activity
     - VDD drop
     - VSS drop
   * - tile, routed (same database as above)
     - 20.9 mW
     - 2.70 mV (0.386%)
     - 2.69 mV (0.384%)
   * - top, routed, tiles at routed power
     - 309.8 mW (83.6 mW from Liberty, 226.2 mW added to the macros)
     - 13.73 mV, 16.43 mV with the tile (2.348%)
     - 15.41 mV, 18.10 mV with the tile (2.586%)

Both rails pass the 3% limit. The drop is spread evenly over the tile column, worst at the supply pins of
tile 6 (VDD) and tile 1 (VSS), as on the placed top, and the SRAM columns and the input and output bands stay
below half of it. The tile's worst VDD point is again a buffer of its register tree. No IR fix has been made
on either level, so there are no after maps yet. The figure now rests on the tile's M6 pins being fed from
the top's M7 to M9 straps above the column, which is where a fix would go. Maps: ir/top_vdd_routed_r1.png,
ir/top_vss_routed_r1.png.

Second rebuild after both ECO rounds
====================================

The same analysis on the database that the top's sign-off judges (RTL 39cf16f, flow ea9135c,
build/top/eco.odb and its SPEF), its netlist simulated through the virus run of the committed bench:
``make ir-virus-top IR_BUILD=build/ir_eco2 IR_TOP_DB=build/top/eco.odb IR_TOP_SPEF=build/top/eco.spef``.

::

    power at the virus activity: 85.80 mW from Liberty (macros' own 47.00 mW), 226.20 mW added to the macros, 312.00 mW in all; drops scaled by 1.25
    activity on 100.00% of the nets over 2304 cycles; 0 supply pins had no net in the database and were joined for the analysis

    rail   level_mV  level_%  share_%  tile_mV  total_mV  total_% result  worst at
    VDD       13.73    1.962    2.375     2.70     16.43    2.347   pass  tile\[6\].u_tile (219.46, 478.26)
    VSS       15.41    2.202    2.375     2.69     18.10    2.586   pass  tile\[1\].u_tile (219.46, 121.47)

Both rails pass the 3% limit with the tile's drop added, as on the first rebuild: the ECO's 230 cells did
not move the figures. No IR fix was made, so there are no before and after pairs. Maps:
ir/top_vdd_eco.png, ir/top_vss_eco.png.

Final top database, after the third ECO round
=============================================

The same analysis on the database that the top's sign-off passes (RTL 39cf16f, flow 0eac362,
build/top/eco.odb and its SPEF): ``make ir-virus-top IR_BUILD=build/ir_eco3 IR_TOP_DB=build/top/eco.odb
IR_TOP_SPEF=build/top/eco.spef``, the tile's part carried over from build/ir_eco2 (same tile database).

::

    power at the virus activity: 85.80 mW from Liberty (macros' own 47.00 mW), 226.20 mW added to the macros, 312.00 mW in all; drops scaled by 1.25
    activity on 100.00% of the nets over 2304 cycles; 0 supply pins had no net in the database and were joined for the analysis

    rail   level_mV  level_%  share_%  tile_mV  total_mV  total_% result  worst at
    VDD       13.73    1.962    2.375     2.70     16.43    2.347   pass  tile\[6\].u_tile (219.46, 478.26)
    VSS       15.41    2.202    2.375     2.69     18.10    2.586   pass  tile\[1\].u_tile (219.46, 121.47)

The figures equal the second round's: 26 resized repeaters and one Vt swap do not move the drop. The maps
ir/top_vdd_eco.png and ir/top_vss_eco.png are now this run's. No IR fix was made.


Macro current model and a denser M8 grid
========================================

**How the analysis fed a macro.** OpenROAD's grid analysis takes each supply pin of a macro as one node at the
macro's mean pin position, joined to the centre of every pin shape, and injects the macro's whole current
there. A tile's M6 pins are straps across its width, so in that model each strap carried its share from the
middle of the tile along the strap to the vias onto the top's M7. The layers of the final top (flow 0eac362,
the model above, 1.0 times virus power, 10 um bins, dumped from the analysis's drop maps) show it over tile
6's centre column (x = 210 to 220 um, y = 480 to 490 um):

::

    layer   M9    M8    M7    M6 (tile pins)
    mV      3.8   4.0   6.7   11.0          centre column of tile 6, VDD
    mV      1.7   1.8   2.2    2.3          10 um to the left of it (x = 200 to 210 um)

In the tile the cells draw that current along the whole strap, from the M5 straps under every crossing, and
the tile's own analysis holds its M6 pins ideal: the lateral drop along the pins belongs to neither level,
and it was most of the hot spot "over the tiles" of the records above. An SRAM's M4 pin straps were fed the
same way.

**The model now** (commit 71f24ea, ``IR_MACRO_MODEL = spread``, the default; ``pin`` gives the old one): each
macro is taken off the grid for the analysis only, and its current is drawn evenly at the vias that join its
pin straps to the top's grid, through small load terminals on the pin layer under each via: the M6 to M7
vias over a tile (242 for VDD and 253 for VSS in each), the M4 to M5 vias over an SRAM, 29,368 in all. An
SRAM's terminals carry its Liberty power and the estimate of [power.macro_mw], as before. The database on
disk is not changed. With it, the final top reads (``make ir-virus-top IR_BUILD=build/ir_spread
IR_TOP_SPEF=build/top/eco.spef`` on build/top/eco.odb of flow 0eac362):

::

    rail   level_mV  level_%  share_%  tile_mV  total_mV  total_% result  worst at
    VDD       16.04    2.291    2.375     2.70     18.73    2.676   pass  u_scaled_buffer.bank\[0\].u_sram.u_macro.ir_tap_VDD_0 (90.22, 296.78)
    VSS       10.50    1.501    2.375     2.69     13.19    1.884   pass  clkbuf_6_4__f_clk_regs (43.47, 278.64)

and with the denser M8 grid below (the grid trial, build/ir_m8):

::

    rail   level_mV  level_%  share_%  tile_mV  total_mV  total_% result  worst at
    VDD       10.12    1.446    2.375     2.70     12.82    1.831   pass  u_scaled_buffer.bank\[1\].u_sram.u_macro.ir_tap_VDD_0 (90.22, 350.78)
    VSS        8.02    1.146    2.375     2.69     10.71    1.529   pass  clkbuf_4_15_0_clk_regs (302.83, 308.88)

The tiles now read at most 4.7 mV (VDD) and 5.3 mV (VSS) at 1.25 times, and the real hot spots show:

1. VDD at the two 8.4 um wide SRAMs of the scaled-residue buffer (x = 83 to 91 um, y = 255 to 351 um), 16.0 mV:
   each is crossed by one or two M7 straps of each rail, fed from M8 straps 12.5 um apart; at 1.0 times the
   M8 straps beside the SRAM column read 4 to 6 mV against 2.3 to 2.6 mV on the nearest M9 straps, about
   30 um away.
2. VSS at the top's register-tree clock buffers beside that column (clkbuf_6_4__f_clk_regs, 10.5 mV).
3. The stacks of clock delay buffers in front of each tile's clock pin (clkdelay_56 and 57 at tile 5's,
   9.7 mV on VDD), of which 3.5 mV (at 1.0 times) lies below M6 in the stack itself.

**Fix: M8 twice as dense** (commit cd1690c, flow/bcu/pdn.tcl). M8 carries no signal (the top routes up to M7),
so its straps now alternate VDD and VSS every 3.125 um (1.6 um wide, 1.525 um apart; wide M8 needs 1.0 um)
instead of every 6.25 um. Judged on the same routed database with only its grid built again from the new
script (``make ir-grid-trial IR_TRIAL_DB=build/ir_m8/trial.odb``, scripts/ir_grid_trial.tcl; cells, signal
wires and the activity unchanged), then ``make ir-virus-top IR_BUILD=build/ir_m8 IR_TOP_DB=build/ir_m8/trial.odb
IR_TOP_SPEF=build/top/eco.spef``. Timing of each database on its own extraction (OpenRCX with the platform's
rules, flow/bcu/report_stage.tcl, mode func), since the new straps add coupling above the M7 signal wires:

.. list-table::
   :header-rows: 1

   * - database (flow 0eac362's final top)
     - VDD total at 1.25 x
     - VSS total at 1.25 x
     - worst point
     - setup SS
     - hold SS
     - hold FF
   * - grid of 0eac362, old macro model
     - 16.43 mV (2.347%)
     - 18.10 mV (2.586%)
     - tile 6 and tile 1 pin nodes
     - +2.8 ps
     - +3.6 ps
     - +4.3 ps
   * - grid of 0eac362, spread model
     - 18.73 mV (2.676%)
     - 13.19 mV (1.884%)
     - scaled-residue SRAM 0 (VDD), clock buffer beside it (VSS)
     - +2.8 ps
     - +3.6 ps
     - +4.3 ps
   * - M8 twice as dense, spread model
     - 12.82 mV (1.831%)
     - 10.71 mV (1.529%)
     - scaled-residue SRAM 1 (VDD), a register-tree clock buffer on the output side (VSS)
     - +2.9 ps
     - +3.1 ps
     - +4.4 ps

The setup and hold figures are ``make ir-trial-timing`` on each database (build/ir_spread/timing for the
first two rows, which are the same database, build/ir_m8/timing for the third); sign-off read +2.8, +3.6 and
+4.4 ps on the first. Setup at FF: +171.2 and +170.5 ps. The denser M8 costs up to 0.5 ps of hold
at SS and leaves setup as it was. Over the tiles the top's worst drop at 1.25 times falls from 4.68 to 2.93 mV
(VDD) and from 5.26 to 3.12 mV (VSS). Maps, both rails: ir/top_vdd_spread.png, ir/top_vss_spread.png (spread
model, grid of 0eac362) and ir/top_vdd_m8.png, ir/top_vss_m8.png (the grid trial).

What stays, and why:

- These "after" figures are a trial on the old layout. The flow of cd1690c builds the grid from the floorplan
  on, and its rebuild from a clean checkout had reached detailed routing at this record; its own figures
  replace the trial's once it is routed. Global routing of that rebuild gave the same figures as the same
  flow without the grid change (setup -2.0 ps, hold +19.8 ps, no overflow), as M8 is no routing layer.
- The SRAM column stays the worst VDD point. A scratch trial with M7 straps every 2.16 um over the SRAMs
  lowered it further, but those straps take M7 tracks from the routing over the SRAM column, and the trial's
  grid was not kept, so its figures are not recorded here.
- The delay-buffer stacks at the tiles' clock pins are not spread: they set the tiles' clock latency that
  the top's tree is balanced to (flat skew 93.6 ps of 100 at SS), and moving them is left to a rebuild that
  can judge the skew.
- The tile is unchanged: its worst points (2.70 mV VDD, 2.69 mV VSS at 1.25 times, clock buffers of its
  register tree) are 0.39% of 0.7 V against its 0.625% share.
- The sum adds the tile's worst drop to the top's worst point wherever that lies, as before, which counts the
  tile's drop at an SRAM too.

**The rebuilt top with the new grid.** The current flow's rebuild from a clean checkout (runs/closure.rst,
Rebuild of the current flow), routed and before its ECO, measured the same way (``make ir-virus-top
IR_BUILD=build/ir_clean`` with IR_TOP_DB, IR_TOP_SPEF, IR_TOP_OUTLINE, IR_TILE_DB and IR_TILE_VIEWS of that
build; its own netlist simulated through the virus run):

::

    rail   level_mV  level_%  share_%  tile_mV  total_mV  total_% result  worst at
    VDD       10.08    1.439    2.375     2.70     12.77    1.825   pass  u_scaled_buffer.bank\[1\].u_sram.u_macro.ir_tap_VDD_0 (90.22, 350.78)
    VSS       10.26    1.465    2.375     2.69     12.94    1.849   pass  clkdelay_38 (302.83, 312.12)

VDD matches the trial (1.825% against 1.831%). VSS is worse than the trial's 1.529%: its worst point is now
a stack of clock delay buffers in front of a tile's clock pin on the east side of the column, the third kind
of hot spot above, which this rebuild's tree placed differently. Timing of that database before the ECO:
setup -8.9 ps and hold -24.3 ps at SS (runs/closure.rst), for the ECO. Maps: ir/top_vdd_rebuilt.png,
ir/top_vss_rebuilt.png.

**Final figures, the rebuild's final database after its ECO.** ``make ir-virus-top`` in the clean clone at
e6d12ec, on build/top/eco.odb (the database that the top's release run passed, runs/release.rst) with the
virus activity of its own final netlist, macros' current drawn at the vias onto their pins, the tile's drop
(make ir-virus-tile, same build) added:

::

    activity on 100.00% of the nets over 2304 cycles; 0 supply pins had no net in the database and were joined for the analysis
    rail   level_mV  level_%  share_%  tile_mV  total_mV  total_% result  worst at
    VDD       10.07    1.438    2.375     2.70     12.76    1.824   pass  u_scaled_buffer.bank\[1\].u_sram.u_macro.ir_tap_VDD_0 (90.22, 350.78)
    VSS        9.04    1.291    2.375     2.69     11.72    1.675   pass  clkdelay_41 (302.83, 313.20)

1.824% VDD and 1.675% VSS against 3% (21 mV); the ECO's rounds moved VSS from 1.849% (routed, before the
ECO) to 1.675%, and left VDD at the same SRAM column. Maps: ir/top_vdd_final.png, ir/top_vss_final.png.

With the ECO's flat round (flow e998a28; 78 delay cells at tile input pins), ``make ir-virus-top`` in the same
clone on the new build/top/eco.odb, with the virus activity of its own final netlist, read the same figures
to the hundredth: VDD 12.76 mV (1.824%) at the same SRAM tap, VSS 11.72 mV (1.675%) at clkdelay_41; pass.
The maps above stand for it.


**The spread model's guard, seen to fail.** scripts/ir_virus.tcl stops when a macro has fewer than 10 vias
onto one of its supply pins, so that a macro whose pins the grid does not reach cannot pass with its current
drawn nowhere. ``make ir-guard-test`` (scripts/ir_damage_vias.tcl) removes the VDD vias from M6 from a copy
of the routed top and runs the top's analysis on it; the target passes only if the analysis stops at that
guard. On build/top/eco.odb of flow 0eac362 with the activity of build/ir_spread (commit 19beba5):

::

    ir_damage_vias.tcl: removed 6792 VDD vias from M6
    Error: ir_virus.tcl, 190 ir_virus.tcl: only 0 VDD vias from M6 over tile\[0\].u_tile
    PASS ir-guard-test: the spread model stops on a macro with fewer than 10 vias onto a pin

The target itself fails on a bad input: with ``IR_DAMAGE_LAYER=M2`` (the vias under the followpin rails
removed instead) the analysis stops on the grid's connectivity (PSM-0069) and the target reports "the
analysis stopped, but not at the guard" and fails.
