=====================
BCU integration notes
=====================

The basis-conversion unit ``bcu`` is delivered as a hard block for the ASAP7 accelerator, which carries four
of them beside its NTT engines. Each instance is a rectangle with its stream input on the west edge and its
stream output on the east edge, fed with supply by bumps over its whole area. Inside, eight hardened copies
of ``bcu_tile`` stand in one column between the input banks and the output banks. The functions, ports,
packets, registers and resets are defined in the interface manual and the specification. This manual gives
what the chip needs to place, supply, clock, constrain and test the block, the views that are handed over,
and which of the measured figures are final.

The sign-off status of each level, and the build that the release figures come from, are stated once, in the
README. The figures below name the run they come from. Figures marked as
estimates rest on the tile's Liberty model, on the typical-only SRAM models or on the specification's SRAM
power.

Outline and placement
=====================

.. list-table::
   :header-rows: 1

   * - block
     - outline (um)
     - signal routing
     - supply layers
     - record
   * - ``bcu``
     - 349.056 x 604.800
     - M1 to M7
     - M1, M2, M5 to M9
     - runs/top_placement.rst
   * - ``bcu_tile``
     - 123.552 x 61.830
     - M1 to M6
     - M1, M2, M5, M6
     - runs/tile_placement.rst

The top's height follows from seven tile pitches of 71.28 um (a channel of 9.45 um between tiles) plus one
constant-table height and the edge margins, and its width from the bands of the floorplan (specification,
Floorplan and clocking). The block uses every metal layer up to M9, so no wiring of the chip may cross it.

The tiles are placed in orientation R0, the output banks in R0 and the other twelve SRAMs mirrored (MY), all
by the block's own floorplan script. Nothing inside the top is left to the chip.

Pins
----

Every signal pin of both levels is on M4, on the layer's tracks, and reaches the die edge.

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - pins
     - count
     - position
   * - ``bcu``
     - west
     - in_data, in_valid, in_last, in_ready, error, rst_n, clk, scan_enable, test_mode
     - 136
     - centred on the die's mid-height, 0.192 um apart, in_data[127] northmost
   * - ``bcu``
     - west
     - scan_in
     - 16
     - scan_in[2t] and scan_in[2t + 1] level with the centre of tile t, 0.192 um apart
   * - ``bcu``
     - west
     - tck, tms, tdi, trst_n, tdo
     - 5
     - about 8 um south of the group above
   * - ``bcu``
     - east
     - out_data, out_valid, out_last, out_ready, scan_out
     - 147
     - centred on the die's mid-height, 0.192 um apart, out_data[127] northmost
   * - ``bcu_tile``
     - west
     - slot, tags, constants, configuration, rst_n, scan controls, scan_in, clk
     - 164
     - spread evenly over the edge in the order of the columns' lanes, clk at mid-height
   * - ``bcu_tile``
     - east
     - east_valid, east_residue, scan_out
     - 33
     - centred on the edge's mid-height, two tracks apart

The chip's stream source must lie west of the block and its stream sink east of it.

Supply
======

The block is fed from above. VDD bumps sit on a 50 um lattice and VSS bumps on the same lattice offset by
25 um in x and y, 84 of each over the die, with the lattice centred on the die and every 16 um pad inside
it. The chip's bump map over the block must be this one, because the block's M9 straps lie under the bump
columns and every IR figure below was computed with feed points under these pads.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - connects
   * - M9
     - 1.6 um wide under each bump column of its net, two at 4 um either side of the bump centre, three at
       6 um spacing over the tile stack and the output banks
     - bumps
   * - M8
     - 1.6 um wide, 12.5 um pitch, VDD and VSS alternating
     - M9 to M7
   * - M7
     - 0.288 um wide, 5.4 um pitch, VDD and VSS alternating every 2.7 um
     - the tiles' M6 supply pins, and through M6 and M5 the SRAMs' M4 supply pins
   * - M5, M6
     - the tile's own grid pattern, a VDD and VSS pair every 5.4 um
     - standard-cell rails on M1 and M2

The M7, M8 and M9 straps reach the die edge and are the top's supply pins. The supply pins of ``bcu_tile``
are its M6 straps. The supply is one domain of 0.7 V with VDD and VSS, and the block has no power switch,
isolation or level shifter. For the IR analyses each bump is modelled as three feed points
6 um apart along each M9 strap under its pad, 648 points for each rail.

Static IR drop
--------------

The limit is 3% of 0.7 V (21 mV) on each rail at 1.25 times power-virus power, for the tile and the top
together because their drops add. It is shared out as follows (the specification's budgets).

.. list-table::
   :header-rows: 1

   * - level
     - share at power-virus power
     - share at 1.25 times that power
   * - ``bcu_tile``, from its M6 pins to its cells
     - 0.5%
     - 0.625%
   * - ``bcu``, from the bumps to the tiles' pins and the top's cells
     - 1.9%
     - 2.375%

The chip's own grid and package are outside this budget. The measured drops are:

.. list-table::
   :header-rows: 1

   * - level and database
     - power
     - VDD
     - VSS
     - record
   * - tile, routed (RTL cb8ace9)
     - 1.25 times virus power, 21.0 mW at 1.0 times
     - 0.406%
     - 0.438%
     - runs/ir_virus.rst
   * - top, placed (RTL 446d162), with the tile's worst drop added (estimate)
     - 1.25 times virus power, 297.9 mW at 1.0 times
     - 2.38%
     - 2.65%
     - runs/ir_virus.rst
   * - top, routed after the third ECO round (RTL 39cf16f), with the tile's drop added, each macro fed at
       one node a supply pin (the analysis's own model)
     - 1.25 times virus power, 312.0 mW at 1.0 times
     - 2.347%
     - 2.586%
     - runs/ir_virus.rst
   * - the same, each macro's current drawn at the vias onto its pins (the project's model since 71f24ea)
     - 1.25 times virus power, 312.0 mW at 1.0 times
     - 2.676%
     - 1.884%
     - runs/ir_virus.rst
   * - the same database with the denser M8 grid of the current flow (a grid trial, not a rebuild)
     - 1.25 times virus power, 312.0 mW at 1.0 times
     - 1.831%
     - 1.529%
     - runs/ir_virus.rst
   * - top of release 1.0, final database after its ECO (clean-checkout build, flow e6d12ec), with the
       tile's drop added, each macro's current at the vias onto its pins
     - 1.25 times virus power
     - 1.824%
     - 1.675%
     - runs/ir_virus.rst
   * - top, placed, estimated power map (estimate)
     - tiles at 15 mW, SRAMs at their estimates, top cells at activity 0.5
     - 1.585%
     - 1.340%
     - runs/top_placement.rst
   * - top, first routed (RTL 31b6a1c)
     - workload run, sign-off's analysis
     - 1.47%
     - 1.53%
     - runs/top_route.rst
   * - top, routed with every register kept (RTL 31b6a1c)
     - workload run, 265.4 mW, sign-off's analysis
     - 
     - 1.53% (10.7 mV), worse rail
     - runs/top_eco.rst

The drop at virus power is measured on the routed tile and on the routed top of the second rebuild after
the third ECO round, each level's netlist simulated through its own virus run, and the two drops are added.
With each macro's current drawn where its pins meet the top's grid, the worst point is the column of 8.4 um
wide SRAMs of the scaled-residue buffer (2.676% on VDD against 3%); the current flow's grid, with twice as
many M8 straps, reads 1.831% on the same layout, and the top of release 1.0, built with that grid, reads
1.824% VDD (the same SRAM column) and 1.675% VSS (a clock delay stack) with the tile's drop.
The top's figures rest on the specification's SRAM power estimates and count each tile at the power of its
own run, so they are estimates in that respect.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - modes
     - relation
   * - clk
     - clk
     - 0.833334 ns (1.2 GHz)
     - func, mbist
     - 
   * - clk
     - clk
     - 10 ns (100 MHz)
     - shift
     - 
   * - tck
     - tck
     - 20 ns (50 MHz)
     - all
     - asynchronous to clk

The modes are set at the pins. In func and mbist, scan_enable and test_mode are held at 0, and in shift
both are held at 1. mbist is the memory BIST running at the full core clock (below). The tile has func and
shift only. Setup uncertainty is 25 ps and hold uncertainty 8 ps on every clock, and timing is signed off
at SS (0.63 V, 100 C) with 5% on-chip variation, hold also at FF.

clk is balanced inside the block. At SS the top's registers and SRAMs see the clock 564 to 664 ps after the
clk pin and the tiles' registers 583 to 655 ps after it (the flow's report after the first ECO round of the
second rebuild, runs/closure.rst).

Port budgets
------------

Every input is timed as driven by BUFx4_ASAP7_75t_R and every output as loaded with 10 fF. Budgets count
from the clock edge at the block's registers, taken at their mean arrival, not from the clk pin. An outside
register whose clock edge is aligned with that arrival therefore has the input budget from its edge to the
block's input pin. The chip's path from an output pin to its capturing register, setup included, must fit in
the output budget.

.. list-table::
   :header-rows: 1

   * - pins of ``bcu``
     - func and mbist
     - shift
   * - in_data, in_valid, in_last, out_ready, scan_in, scan_enable, test_mode (input delay)
     - 375 ps
     - 5 ns
   * - in_ready, out_data, out_valid, out_last, error, scan_out (output delay)
     - 333 ps
     - 5 ns
   * - tdi, tms (input delay against the rising edge of tck)
     - 10 ns
     - 10 ns
   * - tdo (output delay against the falling edge of tck)
     - 10 ns
     - 10 ns
   * - rst_n (longest delay from the pin, no hold check)
     - 833.334 ps
     - 5 ns
   * - trst_n (longest delay from the pin, no hold check)
     - 10 ns
     - 10 ns

scan_in carries its 375 ps input delay in func and mbist for hold only. Setup from scan_in is a false path
there, because with scan_enable at 0 no register takes a bit from it.

tdo is launched on the falling edge of tck, so its budget counts from that edge. The least input and output
delay is 0 on every clocked pin, so an input must not change before the block's clock edge at its registers,
and an output may change right after that edge.

Inside the top, the tile's pins are budgeted as follows (constraints of the tile).

.. list-table::
   :header-rows: 1

   * - pins of ``bcu_tile``
     - func
     - shift
   * - every input (input delay)
     - 450 ps
     - 5 ns
   * - every output (output delay)
     - 400 ps
     - 5 ns

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - polarity and kind
     - minimum low time
     - condition
   * - rst_n
     - active low, asynchronous at the pin, synchronised to clk inside
     - 8 clk cycles
     - clk running
   * - trst_n
     - active low, asynchronous
     - 20 ns
     - tck may be stopped, tms held high while trst_n rises

Either reset may be applied alone while the other domain runs. What each one clears, and how the resets
meet the BIST handshake, is given in the interface manual (Resets). The core leaves reset two to three clk
cycles after rst_n rises, and in_ready, out_valid and error are low until then. In shift, test_mode bypasses
the reset synchroniser, so rst_n drives the core reset directly and must be held static while the chains
shift.

Test hook-up
============

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register and IDCODE 0x0BC00001. It runs on tck alone,
and its registers are listed in the interface manual (Test access port). tdo is driven in every state and
is 0 outside Shift-IR and Shift-DR, so the chip must select it with a multiplexer, not join it to other
tdo pins. The block has no boundary-scan register.

Memory BIST
-----------

A BIST run is requested through the TAP's BIST register and checks all fourteen SRAMs with March C- at the
full core clock. A run takes about 2,600 clk cycles (2.2 us) from the request, and is obeyed only while the unit is
out of reset and idle. Otherwise the request is answered as rejected. During a run in_ready and out_valid
are low. The run overwrites every SRAM, so the chip must load the constant tables again before the next
data block.

Scan
----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - 16, from scan_in[c] on the west edge to scan_out[c] on the east edge
   * - shift
     - scan_enable and test_mode at 1, clk at up to 100 MHz, rising edge
   * - chain length, routed top
     - 1,754 to 1,756 flops, each through two chains of one tile (second rebuild, runs/closure.rst)
   * - chain length, tile
     - 621 or 622 flops in each of its four chains
   * - not on a chain
     - the TAP, the two flops of the rst_n synchroniser and the first stage of the BIST request synchroniser
   * - SRAMs
     - not on a chain, tested by the memory BIST through their scan-covered collars

The order of the chains through the tiles and the polarity at scan_out are given in the interface manual
(Scan chains). A shift through every chain was simulated on the final netlists of the routed tile and the
routed top (make scan-sim-tile and scan-sim-top, the second rebuild for the top).

Hand-off views
==============

``make`` (or ``make handoff``) writes both levels' views into build/handoff, ``bcu_tile`` in its own folder
and ``bcu`` in another. ``make handoff-tile`` and ``make handoff-top`` write one level, and
``HANDOFF=folder`` writes elsewhere. Every view comes from the database that is handed over, and each
corner and mode is written in an OpenROAD session of its own.

.. list-table::
   :header-rows: 1

   * - view
     - ``bcu_tile``
     - ``bcu``
     - made by
   * - database
     - bcu_tile.odb
     - bcu.odb
     - a copy of the routed tile (make tile-final) and of the top after its ECO (make top-eco)
   * - layout
     - bcu_tile.gds
     - bcu.gds
     - the flow's GDS, the top's with the tile's layout merged in
   * - abstract
     - bcu_tile.lef
     - bcu.lef
     - write_abstract_lef on the routed database
   * - netlist
     - bcu_tile.v
     - bcu.v
     - write_verilog on the routed database, fill, decap and tap cells included
   * - timing
     - bcu_tile_slow.lib, bcu_tile_typ.lib, bcu_tile_fast.lib
     - bcu_slow.lib, bcu_typ.lib, bcu_fast.lib
     - write_timing_model at SS, TT and FF on the extracted database (the tile's SS view without its wires,
       see the last section)
   * - parasitics
     - bcu_tile_slow.spef, bcu_tile_typ.spef, bcu_tile_fast.spef
     - bcu_slow.spef, bcu_typ.spef, bcu_fast.spef
     - OpenRCX with the kit's extraction rules, one file for each corner
   * - constraints
     - bcu_tile_func.sdc, bcu_tile_shift.sdc
     - bcu_func.sdc, bcu_mbist.sdc, bcu_shift.sdc
     - the signed-off SDC of each mode, read on the extracted database and written out by write_sdc
   * - activity
     - bcu_tile_virus.saif
     - bcu_virus.saif
     - the power-virus run of each level's testbench on its final netlist

The tile's LEF, Liberty and netlist are the views that the top was built and signed off with. The Liberty
of both levels is written with clocks propagated and from constraints without a driving cell or port
delays, so that each arc holds the block alone. Paths inside a block do not appear in its Liberty, so timing
with these views leaves them out. The kit's extraction rules hold a single RC set, so the three SPEF files
of a level carry the same parasitics.

Each Liberty pin constraint is one value, characterised at the clock slew that the block's clk pin is
handed over and with the constraints' 5% derates put into it (specification, Clock hand-over). bcu's views
assume at most 21, 14 and 10 ps of slew at its clk pin at SS, TT and FF, which BUFx4_ASAP7_75t_R gives into
the pin's one buffer input. The chip's clock must reach the pin with an edge at least that sharp; a slower
edge moves the capture inside bcu later than its views say, and its hold values read leniently. The
project's view comparison checks every input pin's setup and hold value against bcu's netlist and SPEF at
that edge. Until it has passed on the released database (signoff/pending), hold at bcu's inputs is best
judged with bcu's netlist and SPEF.

The committed constraints take their port budgets from the clock arrival at the registers through a
procedure of the sign-off installation. The handed-over SDC has them resolved at SS, and every port delay
refers to the clock pin of the register nearest the mean arrival (option -reference_pin). It therefore
applies to the block's own netlist with its SPEF, not to its Liberty model.

Power-virus activity
--------------------

The activity files are made by the power-virus run of each level's testbench (``+test=virus``), simulated
with Verilator on the netlist of the handed-over database and traced from the opening of the bench's window.
The trace is cut to that window and written as SAIF (TIMESCALE 1 ps) with the toggle count and the time
high of every net of the level's own netlist. The instance path is the bench's, bcu_tile_tb/dut and
bcu_tb/dut.

.. list-table::
   :header-rows: 1

   * - level
     - load
     - window
   * - ``bcu_tile``
     - N = 3 (COLS), random residues and constants in every cycle, so every column multiplies and the reducer
       drains a result each cycle
     - 1,140 cycles, the slots of the 21st to the 400th coefficient
   * - ``bcu``
     - ModUp with N = 6 (2 * COLS) and one pass, out_ready high, random operands, every SRAM accessed and an
       output beat in every cycle
     - 2,304 cycles (1,920 ns), three blocks of output from the end of the second block, with input beats
       still arriving (runs/signoff.csv)

At the top the tiles are simulated as RTL, so the top's file covers the top's own nets and each tile is
counted with the tile's file. The memory BIST cannot run beside the virus load, because a BIST request is
obeyed only while the unit is idle.

What can be built now
---------------------

The tile's views are built from the routed tile as signed off. The top's views are built from the database
of the ECO stage (build/top/eco.odb, after its last round) and reuse the top's virus run on that netlist.

Estimates and open figures
==========================

.. list-table::
   :header-rows: 1

   * - figure
     - basis
     - status
   * - timing through the SRAMs, every level and corner
     - a typical-only SRAM model with 10% derate in place of 5%
     - estimate
   * - SRAM power in every IR and power figure of the top
     - the specification's SRAM power figures beside the models' own clock-pin energy
     - estimate
   * - top timing and skew
     - the tile as its Liberty model, without its internal paths
     - estimate, flat timing differs (below)
   * - top IR at 1.25 times virus power
     - the top of release 1.0 with the tile's drop added: 1.824% VDD, 1.675% VSS, each macro's current at
       the vias onto its pins
     - met (runs/ir_virus.rst)
   * - top setup and hold
     - release run of release 1.0: setup +8.1 ps at SS, hold +8.2 ps at SS and +2.1 ps at FF, with the
       tile's timing views
     - met (runs/release.rst)
   * - top flat timing with each tile's SPEF
     - release 1.0 with the ECO's flat round: flat skew 80.8 ps at SS and 76.6 ps at FF (target 100 ps),
       setup +2.9 ps at SS, hold +2.1 ps at FF (+4.9 ps on the paths into the tiles)
     - met (runs/closure.rst, Flat hold at FF)
   * - top slew
     - release run of release 1.0: worst 303.8 ps at FF and 302.1 ps at SS against 320 ps
     - met (runs/release.rst)
   * - tile timing, IR, DRC and LVS
     - sign-off on the routed tile, setup +22.7 ps and hold +6.9 ps
     - closed (runs/tile_route.rst, runs/release.rst)

The ECO keeps the block's logic, pins and outline, so the pins, budgets and supply given here hold
whatever its result.
