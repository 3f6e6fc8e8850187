============================
Basis-conversion unit (BCU)
============================

The basis-conversion unit ``bcu`` performs the approximate fast base conversion of key switching for one
coefficient stream of a homomorphic-encryption accelerator. It is built in ASAP7 for a 1.2 GHz core clock and
holds eight hardened copies of one tile, ``bcu_tile``, fourteen SRAM macros, a memory BIST controller and an
IEEE 1149.1 TAP. The ports, packets, configuration image, output stream, TAP registers and resets are defined
in the interface manual (doc/interface.rst), which is not repeated here. COLS, the number of columns in a
tile, is 3.

This is version 1.0 of the block: RTL 39cf16f, built by the flow of commit e6d12ec. Both levels pass sign-off's
release run on databases built from a clean checkout (runs/release.rst). Flat timing missed hold at FF by 9.0
ps on that build, which an ECO round on the flat analysis later mended. Version 1.1 moves that closure into
the main flow through the clock hand-over and boundary views described under Floorplan and clocking; it is
not released yet.

Function
========

A coefficient arrives as N residues called slots, one for each limb of its source basis. Residues and moduli
have 28 bits. The scaler multiplies each of the first K slots by a constant modulo its own modulus, and the
remaining slots pass unchanged::

    y_i = (x_i * w_i) mod m_i      for i < K
    y_i = x_i                      for K <= i < N

Output limb j is the sum of the scaled slots weighted by table constants, reduced once::

    r_j = ( sum over i < N of y_i * c_ij ) mod p_j

Each product is below 2^56 and N is at most 256, so the sum is formed without reduction in 64 bits and reduced
by the tile's Barrett reducer. The Python reference model forms the same sum, and results are compared bit
for bit.

ModUp
-----

ModUp extends x from the source moduli q_i, whose product is Q, to the output moduli p_j. It uses K = N,
w_i = (Q/q_i)^-1 mod q_i and c_ij = (Q/q_i) mod p_j. *RNS division by approximate CRT*, Section 2.2, writes
the CRT sum as the number plus a whole multiple of the range, the rank, which its fractional form discards.
The unit keeps the sum as it is::

    sum over i of y_i * (Q/q_i) = x + u * Q,      u = floor( sum over i of y_i / q_i )

Each term y_i/q_i is below 1, so 0 <= u < N, and output j is (x + u * Q) mod p_j. The scheme accepts this
error. Removing it would need the fractional sum of that section at full precision for every coefficient. The
scaler holds 16 constant sets, so a ModUp takes at most 16 source limbs.

ModDown
-------

ModDown takes x in the basis of L source limbs q_j and K extension limbs p_i, with P the product of the p_i,
and returns x divided by P in the source basis. The slots are the K extension limbs followed by the L source
limbs. The extension slots are scaled with w_i = (P/p_i)^-1 mod p_i and the source limbs pass through. The
table holds::

    c_ij = (-(p_i)^-1) mod q_j    for an extension slot i < K
    c_ij = P^-1 mod q_j           in the slot that carries output j's source limb
    c_ij = 0                      in the other source slots

Output j is then::

    r_j = ( x_j * P^-1 - sum over i < K of y_i * (p_i)^-1 ) mod q_j = ( floor(x / P) - u ) mod q_j,   0 <= u < K

This is a ModUp of the extension part, subtracted from x and multiplied by P^-1, with the subtraction and the
multiplication folded into the constants. Each output therefore gets one extra accumulation term and a single
reduction. The same sequence, an extension to the other basis followed by a multiplication by the inverse of
the first basis's product, is step 4 of Algorithm 8 in *RNS Montgomery multiplication and base extension*,
Section 2.8. That section extends the basis exactly by mixed radix (equations 2.21 and 2.22), which costs about
k(k-1) multiplications for each modulus in a serial chain. The unit uses the CRT form instead, one
multiply-accumulate for each slot and output in any order, and accepts the error u. A ModDown with K = 12 and
L = 24 has N = 36 and needs one pass at COLS = 3.

Units and pipeline
==================

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - contents
   * - stream input
     - top
     - 128-bit input, packet parser, configuration registers, staging of configuration and table packets
   * - reorder buffer
     - top
     - two fakeram_256x128 banks in ping-pong, limb-major in, coefficient-major out
   * - scaler
     - top
     - pipelined Barrett multiplier with 16 constant sets (m, mu, w)
   * - scaled-residue buffer
     - top
     - two fakeram7_256x32 banks in ping-pong, replayed once for each pass
   * - sequencer
     - top
     - issues slots, table rows and tags to the stack, with no stall inside a pass
   * - constant tables
     - top
     - eight fakeram_256x128, one beside each tile, one constant for each column in a row
   * - tile stack
     - top
     - eight ``bcu_tile`` in one column, in lockstep
   * - output buffer
     - top
     - two fakeram7_256x256 banks, one row holds one output of each tile
   * - stream output
     - top
     - 128-bit output, two beats for each output row
   * - memory BIST
     - top
     - one March controller and a registered collar at each of the 14 macros
   * - TAP
     - top
     - controller on TCK with IDCODE, BYPASS, BIST and ERROR registers
   * - columns
     - tile
     - COLS multiply-accumulate columns in a systolic row
   * - reducer
     - tile
     - one pipelined Barrett reducer from a 64-bit sum to a 28-bit residue

The parser takes ``in_last`` as the end of a packet. A data header is accepted once a reorder bank is free. The
bank being filled needs only N * S + 1 beats while the other is read for 4 * S * N cycles, so this wait costs
no throughput. A configuration or table packet is held at its header until every earlier block has left the
tiles. Its payload is then staged in a free reorder bank and written to the registers or the table only after
every check has passed, so a rejected packet changes nothing. A data packet is accepted only if a
configuration has been accepted since reset and its length is N * S. A dropped data packet rewinds the reorder
bank.

The reorder bank holds a block in N * S rows, one input beat a row. It is read once a cycle, group by group,
in coefficient-major order. The scaler writes y into the fill bank of the scaled-residue buffer, one slot a
row. The sequencer replays the drain bank once for each pass. Each cycle it reads one scaled residue and, one
cycle later, the same row offset of all eight constant tables (the pass's set base plus the slot), so that the
broadcast residue and each table's read data reach the tiles' west ports in the same cycle. The broadcast has
the same register stages to every tile, which keeps the tiles in lockstep. The tags ``west_first``,
``west_last`` and ``west_pass`` travel with the residue. When N < COLS the sequencer inserts COLS - N idle
slots after each coefficient.

A tile registers its west ports. Column k registers the residue and the remaining constant lanes from column
k - 1, multiplies its own lane and accumulates 64 bits over the slots of one coefficient. The accumulate is a
one-cycle loop and is built in carry-save form or with a fast adder, whichever closes timing. Column k finishes
one cycle after column k - 1, so each column parks its sum in a drain register that holds while any drain
register east of it loads its own sum. The sums reach the reducer on consecutive cycles, column COLS - 1 first. The reducer uses the
modulus and Barrett constant of that column in the pass given by ``west_pass``, and the tile holds the
constants of all four passes.

All eight ``east_valid`` outputs rise in the same cycle. The output buffer writes one row a cycle, lane t
from tile t, and the result of column k for coefficient c of the group goes to row c * COLS + k of the pass.
The spare bits of each row carry the end-of-pass and end-of-block flags, so the output stream reads no
configuration register. The banks alternate pass by pass. The stream
reads a row as soon as it has been written and sends it as two beats. It buffers four rows, reads in flight
included. A write takes the bank's single port first when both fall in one cycle. A pass starts only when its
scaled-residue bank is full and the output bank it will write has been read out, and only the output stream
waits for ``out_ready``.

Sizes and rate
==============

S is the largest power of two with S * max(N, COLS) <= 256, and B = 4 * S. Both are derived from N in
hardware. A group is S coefficients, and a block is four groups.

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - ModUp, N = 12
     - ModDown, N = 36
   * - S, B
     - see above
     - 16, 64
     - 4, 16
   * - data payload and reorder bank rows
     - N * S
     - 192 of 256
     - 144 of 256
   * - scaled-residue bank rows for a group
     - N * S
     - 192 of 256
     - 144 of 256
   * - output rows written by a pass
     - S * COLS
     - 48 of 256
     - 12 of 256
   * - stack cycles for a group and pass
     - S * max(N, COLS)
     - 192
     - 144
   * - output beats for a group and pass
     - 2 * S * COLS
     - 96
     - 24

The stack takes one slot a cycle. At N = 12 and one pass a group of 16 coefficients takes 192 cycles, which is
12 cycles a coefficient. The rate holds only if no boundary between passes, groups or blocks loses a cycle:

* Passes. The next pass replays the same scaled-residue bank with another set base, and the tiles select the
  pass's reduction constants by ``west_pass``, so a pass follows the previous one in the next cycle.
* Scaled-residue banks. At one pass the scaler must write the next group's 192 residues in the 192 cycles
  that the stack reads the current group, and a bank has one port. The fill of a bank therefore starts in the
  cycle after the last pass's final read of it, and the reorder reads that feed the scaler are issued ahead by
  the scaler's latency. With P passes the fill has (P - 1) * S * max(N, COLS) cycles of slack.
* Output banks. A pass's rows are read while they are written, and the bank is written again two passes
  later, S * max(N, COLS) cycles after the pass ends. With ``out_ready`` high the stream needs 96 of the 192
  cycles of a pass at N = 12. At N = 2 * COLS the stream takes as long for a pass as the stack and reads the
  bank that the stack is writing. The COLS writes of each coefficient then hold the port for COLS cycles in
  every 2 * COLS, and the stream must read in each of the remaining COLS cycles. Its four rows cover that gap
  plus the four cycles from a read to the first beat of the row. Three rows would lose a beat at every gap.
* Reorder banks. A block's 193 beats (header and payload) are written while the previous block is read for
  4 * 192 = 768 cycles, so the input keeps up as long as it offers a beat in at least one cycle of every
  three or four. At exactly one beat every fourth cycle it falls behind by 4 cycles a block.

The output stream carries 2 * COLS beats for each coefficient and pass. For N < 2 * COLS it sets the rate at
2 * COLS * P cycles a coefficient, and the stack waits at the start of a pass.

For COLS < N < 2 * COLS the first passes after the stack has been idle are slower. The stream then reads the
bank that the stack is writing, and the writes leave it N - COLS free cycles in every N, fewer than the COLS
in every 2 * COLS that it needs. It loses (2 * COLS - N) / N beats for each cycle of this overlap, until it
trails the stack by a whole pass and the stack waits for the output bank. At N = 4 with one pass the first
interval between groups is 510 cycles instead of 384, and at N = 5 the first three are 223, 210 and 200
instead of 192. In simulation with one to four passes every later interval is exact, from the first group of
the second block on. For N <= COLS the stack writes in every cycle of a pass, so the stream reads a bank only
after its pass and the intervals are exact from the first group.

The throughput figure is measured by the top-level testbench between the same beat of two groups far apart,
and divided by the number of coefficients between them. A figure taken from the first to the last coefficient
of a run counts one interval fewer than coefficients and spreads a loss at group boundaries over the run, so it
can read below 12 while each group takes longer than 192 cycles.

Tile latency
------------

The first result of a coefficient appears at the tile's east port at most 27 + COLS cycles after its first
slot at the west port, for N = 12. Of these, the twelve slots take 11 cycles from the first to the last, and
the skew to the last column takes COLS - 1. This leaves 17 register stages for one slot through the west
port, the multiplier, the accumulate, the drain, the reducer and the east port.

Barrett reduction
=================

Both reducers compute r = z mod m for an unreduced z with the same form. The quotient estimate uses the top
bits of z and a constant mu, and at most two subtractions of m correct it::

    q = floor( floor(z / 2^27) * mu / 2^(W - 27) ),    mu = floor(2^W / m)
    r = z - q * m,  then r = r - m while r >= m (at most twice)

.. list-table::
   :header-rows: 1

   * - unit
     - z
     - W
     - mu
     - mu width
     - q width
   * - scaler
     - x * w, below 2^56
     - 56
     - floor(2^56 / m)
     - 29 bits
     - 29 bits
   * - tile reducer
     - sum of N products, below 2^64
     - 64
     - floor(2^64 / p)
     - 37 bits
     - 37 bits

Every modulus must lie in 2^27 < m < 2^28, and the configuration is rejected otherwise. The lower bound sets
the widths. With m > 2^27 the constant is below 2^(W - 27), and with m < 2^28 it is above 2^(W - 28), so mu has
29 bits in the scaler and 37 in the tile. The error of q comes from the two floors. Writing both out gives::

    q > z/m - z/2^W - 2^27/m - 1

With z < 2^W and m > 2^27 both middle terms are below 1, so q is at least floor(z/m) - 2 and at most
floor(z/m). Before the corrections r is below 3m, which is below 2^30, so only the low 30 bits of z and q * m
are needed. The upper bound keeps every residue in 28 bits. The Barrett constants are loaded with the
configuration and are not checked, and a wrong constant gives wrong results.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - modes
   * - clk
     - clk
     - 0.8333 ns (1.2 GHz, one eighth of the 9.6 Gb/s HBM3E pin rate)
     - func, mbist
   * - clk
     - clk
     - 10 ns (100 MHz)
     - shift
   * - tck
     - tck
     - 20 ns (50 MHz), asynchronous to clk
     - all

Setup uncertainty is 25 ps and hold uncertainty 8 ps on every clock. Timing is signed off at SS (0.63 V,
100 C) with 5% OCV, and hold also at FF. The SRAMs have a typical view only and carry a 10% derate, so slack on
paths through them is an estimate.

In ``func`` scan_enable and test_mode are 0. In ``mbist`` the BIST controller drives every macro at the full
core clock. In ``shift`` scan_enable and test_mode are 1 and clk runs at 100 MHz. The tile has ``func`` and
``shift`` only.

.. list-table::
   :header-rows: 1

   * - ports
     - func and mbist
     - shift
   * - core-clock inputs
     - 375 ps input delay
     - 5 ns input delay
   * - core-clock outputs
     - 333 ps output delay
     - 5 ns output delay
   * - tdi, tms
     - 10 ns input delay against the rising edge of tck
     - same
   * - tdo
     - 10 ns output delay against the falling edge of tck
     - same

Every port is driven by BUFx4_ASAP7_75t_R and loaded with 10 fF. tdo is launched on the falling edge of tck,
and its output delay is given against the falling edge to leave the internal path half the period. Against
the rising edge the same budget leaves no time for the path.

Resets
------

rst_n passes a two-flop synchroniser on clk, whose output is used synchronously everywhere because no ASAP7
scan flop has an asynchronous reset. in_ready and out_valid are forced low by the synchronised reset itself,
so no transfer can happen in a cycle in which the core is in reset. In test_mode the core takes its reset from
rst_n directly through a mux, so that scan patterns control it. trst_n resets the TAP asynchronously. What each
reset alone clears and leaves running is given in the interface manual.

rst_n must be low for at least 8 clk cycles with clk running. The contributions, taken in series as a bound,
are:

* 3 cycles of margin on the fall, which clears the synchroniser at once and reaches the core's registers at
  the next edge,
* 1 cycle for the core's registers to take the reset,
* 1 cycle for the tile's port register on rst_n, which delays the reset of every tile by one cycle,
* 2 cycles for the core's request synchroniser of the BIST handshake, which has no reset, to hold the present
  request level, so that the core leaves reset seeing a request that is already high and rejects it,
* 1 cycle because the rise can pass the synchroniser one edge sooner than the fall, which shortens the
  internal reset by one cycle.

The tile's rst_n must be low for at least 2 clk cycles, one for its port register and one for the registers
behind it. The top gives it at least 7.

trst_n must be low for at least 20 ns, and tck may be stopped. The TAP flops that it clears are the kit's
asynchronous-reset flop (DFFASRHQNx1_ASAP7_75t_R), so they clear without a tck edge, and 20 ns is far above
their minimum pulse width. One tck period also covers the spread of the reset net across the TAP. Its release
is timed as recovery and removal against tck. The TAP's synchroniser of the BIST acknowledge is not reset,
because a cleared copy would show the acknowledge low while the core still holds it high and let a new request
through. It follows the acknowledge within two tck cycles once tck runs.

Memory BIST
===========

The BIST runs March C- (10 operations an address) over the 256 addresses of all fourteen macros at once, with
its write elements laying an all-zero and then an all-one background, at the full core clock. The operations
take 10 * 256 = 2,560 cycles, and the acknowledge rises about 2,600 cycles after the request (2.2 us). The
collar of each macro reuses the functional address and data registers and adds a comparator that sets the
macro's bit of the fail map.

The TAP and the core exchange the start request and the result by a four-phase level handshake. A TCK flop
holds the request, and a clk flop holds the acknowledge. Each crosses by a two-flop synchroniser. The result
(rejected, fail and the fail map) is held in core registers while the acknowledge is high, and the TAP loads
it into its status flops when it sees the acknowledge, so the multi-bit result crosses as held data qualified
by the synchronised acknowledge. A refusal sets only the rejected bit of the held result, and the TAP shows
fail and the fail map as 0 beside it. A core reset during the transfer lets the acknowledge rise again for a
refusal while the TAP may still see the old one, and since only the rejected bit can change then, the TAP
records either the whole result or a rejection. The protocol is given in the interface manual. The cases below are handled
as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - run
   * - request with the core idle
     - the run takes the macros, in_ready and out_valid are low, and the result is acknowledged at the end
     - bist
   * - request with a packet, block, configuration or output pending
     - acknowledged at once as rejected, traffic goes on unchanged
     - bist_traffic
   * - update while a request is outstanding or the acknowledge is high
     - ignored
     - bist_traffic
   * - trst_n alone, during traffic or a run
     - the request falls, which is never a start, a run ends normally and its result is not recorded
     - bist_traffic, resets
   * - rst_n during a run
     - the run is aborted, and the request, still high after reset, is acknowledged as rejected
     - resets
   * - request raised while rst_n is low
     - acknowledged as rejected after reset, without a run
     - resets

BIST overwrites every macro, so the constant tables must be loaded again after a run. The configuration
registers keep their values.

Design for test
===============

Scan is full. Every flop is replaced by a scan flop (SDFHx1 and its sizes, 0.073 um2 larger than DFFHQNx1),
except the flops below:

* the two flops of the rst_n synchroniser, because they carry an asynchronous input and in a chain would put
  shift data on the core's reset (test_mode bypasses them),
* the TAP, with its request, synchronisers and status flops, because it runs on tck with the asynchronous
  trst_n, which no ASAP7 scan flop supports, and must stay usable during test,
* the first stage of each clock-domain synchroniser on clk (the BIST request), because a chain through it
  would load the asynchronous stage's output with a second flop. The second stage is a scan flop.

The SRAMs are not in a chain. Their collar registers are, and the BIST tests the macros. Clock gates are
ICGx1_ASAP7_75t_R and its sizes behind one wrapper module, with the test enable (pin SE) on scan_enable, so
every gated clock runs during shift.

A tile has four chains of equal length from scan_in[c] on the west edge to scan_out[c] on the east edge. At
the top, chain 2t + h, for tile t and h = 0 or 1, enters tile t at its scan_in[2h], passes the tile's chains
2h and 2h + 1 in turn, and then a share of the top's own flops, ordered by location, to scan_out[2t + h]. The
tile connections are in the RTL, so that the tile's inputs are the same in the RTL and the netlist, and the
top's flops are stitched after placement. doc/interface.rst gives the chain lengths and polarities.

Floorplan and clocking
======================

Tile
----

The tile is a rectangle twice as wide as tall at 58% starting utilisation. The floorplan script sizes it
from the area after scan replacement plus an allowance for hold buffers, not from the synthesised area. For
the planned 26,000 cells with about 3,000 flops the estimate is:

.. list-table::
   :header-rows: 1

   * - item
     - area (estimate)
   * - synthesised cells
     - 2,880 um2
   * - scan replacement, 3,000 flops at 0.073 um2
     - 220 um2
   * - hold buffers
     - 65 um2
   * - cells after scan and hold repair
     - 3,165 um2
   * - outline at 58%
     - 5,460 um2, 105 x 52 um

An outline sized from the synthesised area alone would start at 64% once scan and hold buffers are added.
The first placement measured 3,879 um2 of synthesised cells, 181 um2 for scan on 2,485 flops and a hold
allowance of 136 um2 (0.75 buffers a flop, after a trial clock tree needed 1,821 hold buffers), which gives an
outline of 123.552 x 61.830 um at 57.9% (runs/tile_placement.rst).

The 164 west pins (the slot, the tags, 84 constant bits, the configuration port, scan and clock) are spread
over the 52 um west edge in the order of the columns' lanes, about 0.32 um apart on M4. The 33 east pins sit at
the middle of the east edge. Column k takes the k-th vertical slice from the west, and the drain chain and
the reducer take the east end. Signals route on M1 to M6. The grid has M1 and M2 rails and M5 and M6 straps,
and the M6 straps are the tile's supply pins.

The tile's clock enters with the west pins and is built by CTS inside the tile for a skew of at most 80 ps.
The tile's insertion delay is taken from its abstract at the top.

Top
---

The eight tiles stand in one column, all in orientation R0, with channels of at most 10 um. The plan's die is
about 330 x 540 um. With the measured tile of 61.83 um and a pitch of 71.28 um it is 349.056 x 604.800 um
(runs/top_placement.rst); the derivation below holds with those figures.

Its height follows from the tables. A table (fakeram_256x128) is 16.72 x 84 um, higher than a tile pitch of
about 52 + 10 = 62 um, so the tables stand in two staggered columns, each level with its tile. Tables in one
column are two pitches, 124 um, apart, which clears their 84 um height. The last table starts seven pitches
above the first and ends 84 um higher, so the stack of tables needs 7 * 62 + 84 = 518 um, and the edge
margins bring the die to about 540 um.

Its width follows from the bands, from west to east:

* the input pins at mid-height and the two reorder banks (16.72 um wide),
* the scaler and the two scaled-residue banks (fakeram7_256x32, 8.36 x 42 um),
* the eight tables in two staggered columns (33.4 um), mirrored (MY) so that their pins face the tiles,
* the broadcast channel and the tile stack (105 um),
* the output write and read logic and the two output banks (fakeram7_256x256, 33.25 x 84 um) in R0 with
  their pins facing the stack,
* the output pins at mid-height on the east edge.

The scan inputs are the exception on the west edge. Chains 2t and 2t + 1 begin in tile t, so scan_in[2t]
and scan_in[2t + 1] sit level with tile t, which keeps their wires short.

With scan_enable at 0, as in func and mbist, every scan flop takes its D input, and each scan_in port feeds
only scan-data inputs (SI), through buffers and the tiles' scan_in pins. A bit at scan_in then reaches no
register, so the constraints of those modes declare setup from scan_in a false path and keep its hold check.
scan_in is timed for setup in shift, at 100 MHz. ``make scan-in-cone`` proves the structure on the signed-off
netlists of both levels.

The macros and the stack take about 196 um, and the logic, the channel, halos and margins the rest of about
330 um. Signals route up to M7. The floorplan script finds the macros and tiles by query and places them from
these rules, and a check in CI holds the placed design to them.

The clock enters at mid-height on the west edge. Its tree runs a spine in the channel between the tables and
the stack and balances the top's registers to the tiles' pins plus the tiles' insertion delay. The flat skew
limit of 100 ps, less the 80 ps allowed inside a tile, leaves 20 ps for the spread of arrival between the
tiles' pins and the top's registers that exchange data with them. The SRAM clock pins are moved onto the
register tree after CTS to limit hold buffers. tck drives only the TAP beside the west pins.

Clock hand-over
---------------

Each level's tree starts at a BUFx12_ASAP7_75t_L (``clock_root``) placed beside its clk pin, so that the
pin sees one buffer input whatever drives it and the long wire to the tree's first buffers starts from a
sharp edge. Sign-off drives every port, clk included, from BUFx4_ASAP7_75t_R.

Each tile's clk pin is driven by a BUFx12_ASAP7_75t_L of its own (``tile_clock_driver_T``), placed on sites
that the floorplan keeps free in the channel beside the pin, about 3 um from it. The tile's tree therefore
starts from the same edge whatever the top's tree does upstream, and the delay that balances the tiles
against the top's registers is added ahead of these drivers, never between a driver and its pin.

Every clock path on both levels is limited to 75 ps of slew (``set_max_transition -clock_path``), 9% of the
core clock's period. The one value holds at every corner and binds at SS, since a clock buffer's output slew
at SS is 1.46 times its slew at TT while the wire's share is the same at every corner (one RC set). The trees
of both levels are built to meet it at SS, and a check of the project's own reads every clock-tree pin on the
final layouts at each corner and mode. The limit does not by itself keep register clock pins under
sign-off's 60 ps at TT: a pin whose slew is mostly wire reads nearly as much at TT as at SS. Register, SRAM
and clock-gate clock pins are therefore mended in the flow from 60 ps at SS, and sign-off holds them to 60 ps
at TT.

The views are characterised at the slew that their clk pin is handed over. At a tile's pin this is the
driver's output slew into the pin's load, clock_root's input and a few um of wire, with the driver's input
at the 75 ps limit. At bcu's pin it is BUFx4_ASAP7_75t_R's output slew into the same load, the edge of the
port environment that sign-off uses, which chip integration is asked to meet or better (doc/integration.rst).
Both loads lie below the libraries' smallest load point (5.76 fF), where the tables are read.

.. list-table::
   :header-rows: 1

   * - corner
     - slew at a tile's clk pin
     - slew at bcu's clk pin
   * - SS
     - 18 ps
     - 21 ps
   * - TT
     - 13 ps
     - 14 ps
   * - FF
     - 11 ps
     - 10 ps

The Liberty views are written one corner a session. write_timing_model times the block without the
constraints' derates, so each input pin's setup and hold check value is raised by the difference that the
5% derates make to that pin's worst slack, found by timing the same session with and without them (input
delay 0 at every input). Clock uncertainty cancels in that difference, and there is no common clock path
inside the block to credit. A view's setup value is one number with no index on the data pin's slew, so each
view limits its data inputs to 75 ps (max_transition), which the level that uses it must meet, and its setup
values are characterised at that slew; hold values are characterised with an ideal data edge, where hold is
hardest. The minimum and maximum clock-tree path values are scaled by the early and late
derates. The top's timer derates the views' delay arcs itself, so those are left as written. A check of the
project's own compares every input pin's setup and hold check in each view with the flat analysis of the
netlists and extracted parasitics at SS and FF, and fails where a view reads more leniently.

Power grid and bumps
--------------------

VDD bumps sit on a 50 um grid over the whole die and VSS bumps on the same grid offset by 25 um in x and y,
about 70 of each on 330 x 540 um. For IR analysis each bump is modelled as feed points on the M9 straps under a
16 um pad. M9 and M8 carry the supply across the die. M7 straps connect it to the tiles' M6 supply pins and,
through stacked vias, to the SRAMs' M4 supply pins. The M8 and M9 straps are widened over the stack and the
output banks, where the power density is highest.

Budgets
=======

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - cells
     - tile 26,000 at COLS = 3, top 16,000 planned, about 224,000 in all (estimates)
   * - tile latency
     - first result at most 27 + COLS cycles from the west port to the east port with N = 12, the rest on
       consecutive cycles
   * - throughput
     - 12 cycles a coefficient for ModUp with N = 12 and one pass
   * - static IR drop
     - tile 0.5% and top 1.9% of 0.7 V at power-virus power, which is 0.625% and 2.375% at 1.25 times
   * - clock skew
     - 80 ps in a tile, 100 ps flat
   * - SLVT
     - at most 25% of the cells at each level
   * - SRAM power for IR (estimates)
     - 4 mW per 256x128, 1.5 mW per 256x32, 8 mW per 256x256

The IR limit is 3% of 0.7 V at 1.25 times power-virus power. Static drop is linear in current, so this is 2.4%
(16.8 mV) at the workload's power, shared between the levels because their drops add. A tile draws about
15 mW over 5,460 um2 (estimate), close to 3 W/mm2, and the output banks are as dense. The top's grid carries
this current from the bumps across the die, so it takes the larger share, 1.9% (13.3 mV), and the tile keeps
0.5% (3.5 mV) from its M6 pins to its cells. The tiles and SRAMs alone draw about 180 mW (estimate), about
3.6 mA for each VDD bump at 0.7 V. The top's figures rest on the SRAM power estimates and on the tiles'
abstracts, and are estimates until the power check of the final netlists replaces them.

The top's units are estimated at 20,000 to 30,000 cells before hold repair, mostly the scaler's three
multiplications and the BIST comparators, against the 16,000 planned. The first synthesis decides, and the
planned size is corrected then, never by removing function. The cell counts are recorded in runs/.

The power-virus workload is the ModUp workload with random residues and random constants, which keeps every
column multiplying each cycle and every SRAM accessed. The tile's testbench runs the same load at the tile's
ports.

Verification
============

The testbenches are self-checking and compute the expected results by the arithmetic of the reference model.
The runs of the top-level testbench are:

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - test=workload
     - sustained ModUp, N = 12, one pass, random residues and constants, out_ready high. Prints
       ``FIGURE cycles_per_coefficient``, measured between the same beat of two groups far apart. Its activity
       is the power virus.
   * - test=moddown
     - ModDown with K = 12 and L = 24
   * - test=passes
     - two and four passes, output order by group, pass, coefficient and limb, out_last, and two passes at
       N = 2 * COLS with every group interval exact
   * - test=short_n
     - N = 1, 2, 4 and 5, idle slots, S from max(N, COLS) and every group interval, with the lag of the first
       block that the interface manual allows at N = 4 and 5
   * - test=reconfig
     - a configuration and a table packet right after a block held in the output buffer by out_ready low, then
       in_valid and in a second round out_ready low once before each beat position of a packet, the header and
       the last beat included
   * - test=bad_packets
     - short, long and unknown packets, data of a wrong length or before any configuration, malformed
       configuration and table packets, then normal traffic
   * - test=bounds
     - each configuration bound just inside and just outside, moduli of 2^27, 2^27 + 1, 2^28 - 1 and 2^28
   * - test=bist
     - IDCODE, BYPASS, ERROR, a BIST run and its status, tables reloaded afterwards
   * - test=bist_traffic
     - requests during traffic, updates while busy, trst_n during traffic
   * - test=resets
     - each reset alone and both together at their minimum length, in mid-traffic, during a run and in each
       cycle of the handshake's crossings, with an access in the first cycle after each reset. rst_n while
       beats wait in the input buffer and in mid-payload, each followed by a fresh configuration and block.
       rst_n in each clk cycle of a failing run's result transfer, from the end of the run to three tck
       periods later, where every status must be the run's result or a rejection, and the count of each
       is printed
   * - test=cases
     - fixed inputs with their expected results, kept in tests/cases/, then each case again from reset with
       out_ready toggling in both phases, low for the cycle after each transfer, and low until the first beat
       has waited 2,000 cycles and then toggling, every beat compared in order and counted
   * - test=virus
     - N = 2 * COLS with every slot scaled, every group interval exact, and the activity window printed.
       +virus_n=4 and +virus_n=5 check the lag of the first block given in the interface manual

The tile's testbench runs:

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - test=workload
     - N = 12 with random operands each cycle, the tile's power virus. Prints ``FIGURE first_output_cycles``
       and ``FIGURE columns``.
   * - test=back_to_back
     - back-to-back coefficients at N = 3 and N = 12, every result of every column
   * - test=short_n
     - N = 1 and N = 2 with COLS - N idle cycles
   * - test=wide
     - N = 256 with residues and constants at 2^28 - 1, the largest sum, and moduli at both ends of their range
   * - test=passes
     - the four passes' constants selected by west_pass, register writes between coefficients
   * - test=reset
     - reset in mid-coefficient at its minimum length and a slot in the first cycle after it
   * - test=virus
     - N = COLS with random operands in every cycle and no gap

The Python reference model has unit tests of the Barrett forms (both widths, moduli at both ends of the range,
the largest z, and the bound of two corrections), the derived sizes and the packet checks, and property tests
that ModUp returns (x + u * Q) mod p_j with 0 <= u < N and ModDown (floor(x/P) - u) mod q_j with 0 <= u < K
for random coprime moduli.

Further checks:

* mutants, from the first landing whose testbench passes, with each survivor answered by a better test,
* a scan shift simulation through each chain of the tile and of the top, at 100 MHz on the scan-inserted
  netlist,
* a short four-state simulation (Icarus) of each level in which no control output (in_ready, out_valid,
  out_last, error, tdo, east_valid) is unknown after reset,
* early sign-off (``signoff run --early``) of each level in CI, on its placed database or else its
  synthesised netlist, and the flow through global placement, which fails on an unconstrained endpoint, an
  unmatched constraint, an illegal macro or an unconnected supply,
* an early IR run on the placed top with an estimated power map, before the IR check at both levels,
* the floorplan check in CI, which holds the placed design and the flow's settings to the outline,
  utilisation, keep-outs, pin sides, macro orientation, scan chains and routing layers,
* the project's checks of flat timing across the hierarchy, clock skew and the SLVT share.

Three mutants survive because no stimulus that the specification allows can observe them:

* The scaler's read-tag valid flags without their reset. The reset clears the scaler's read enable in its
  first cycle, and the shortest core reset shifts zeros through all three tag stages before it ends.
* A tile's high Barrett word written on every write to its column. The top writes the modulus, the low word
  and the high word of a column in that order, so the last write leaves the right value.
* The product_last flag of a tile column without its reset. With the tile's minimum reset of two cycles, the
  done flag behind it is still held in reset in the cycle after it last holds a value from before the reset.
  Only a reset of one cycle would show it, and that is too short for the rest of the tile.

Results and the figures they give are recorded in runs/.

RTL freeze
==========

The RTL is frozen at commit 31b6a1c. The tile's RTL has not changed since cb8ace9, and its routed layout
passes a whole sign-off run. The last top-level changes joined the scan chains through the tiles and deepened
the output stream's row buffer to four rows for N = 2 * COLS. A later RTL change needs a reason from a report,
a review finding or a failing test, and is recorded in runs/ with that reason.

Changes after the freeze, each without effect on the converted values:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - in_data, in_valid and in_last registered at the port, a three-beat input buffer ahead of the parser,
       and the BIST hold two cycles long so that a beat taken as it begins counts as work
     - in_valid drove the 128 beat-data enables of the parser after its input budget, setup -15.8 ps at SS
       in the whole sign-off run of the rebuilt top (runs/top_eco.rst)
   * - the scaler's read tags as packed vectors
     - synthesis turned each unpacked tag array into one word named after element 0, and the rtl check of the
       same run paired 228 registers wrongly
   * - a BIST refusal sets only the rejected bit of the held result, and the TAP captures fail and the fail
       map as 0 beside rejected
     - a core reset just after the acknowledge rose could let the TAP record a mix of the old result and a
       rejection
