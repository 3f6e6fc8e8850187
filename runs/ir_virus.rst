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

