===========================
BCU interface and registers
===========================

This manual gives everything that is seen at the ports of ``bcu`` and of its hardened tile ``bcu_tile``:
the packets, the configuration image, the output stream, the TAP registers, resets and the outcome wherever
two requests meet on one resource. COLS is the number of columns in a tile (3 in this release).
A limb index j of a pass runs over 8 * COLS output moduli, and j = 8k + t for column k of tile t.

Top-level ports
===============

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - value in reset
     - function
   * - clk
     - in
     - 1
     -
     -
     - core clock, 1.2 GHz in operation, 100 MHz in scan shift
   * - rst_n
     - in
     - 1
     - async
     -
     - core reset, active low
   * - in_data, in_valid, in_last
     - in
     - 128, 1, 1
     - clk
     -
     - input stream
   * - in_ready
     - out
     - 1
     - clk
     - 0
     - input stream back-pressure
   * - out_data
     - out
     - 128
     - clk
     - not reset
     - output stream data, meaningful only with out_valid
   * - out_valid, out_last
     - out
     - 1 each
     - clk
     - 0
     - output stream
   * - out_ready
     - in
     - 1
     - clk
     -
     - output stream back-pressure
   * - tck, tms, tdi
     - in
     - 1 each
     - tck
     -
     - IEEE 1149.1 test access port
   * - trst_n
     - in
     - 1
     - async
     -
     - TAP reset, active low
   * - tdo
     - out
     - 1
     - tck
     - 0 (trst_n)
     - changes on the falling edge of tck
   * - error
     - out
     - 1
     - clk
     - 0
     - sticky packet and configuration error
   * - scan_enable, test_mode
     - in
     - 1 each
     - static
     -
     - scan shift enable, test mode
   * - scan_in
     - in
     - 16
     - clk
     -
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - clk
     - last flop of the chain
     - scan chain outputs

A core output takes its value in reset at the first clk edge after rst_n falls and holds it until the core
leaves reset, so an input beat transferred at that edge is discarded, and an output beat transferred at that
edge is a valid beat of its block. tdo takes its value while trst_n is low. In functional operation
scan_enable and test_mode are 0.

Streams
=======

Both streams transfer a beat on a rising clk edge where valid and ready are both high. A source holds
its data, last and valid until the transfer. in_ready and out_valid are driven from registers and never
depend combinationally on in_valid or out_ready. Either stream may stall for any number of cycles, so the
sender must not assume a fixed in_ready pattern, and the receiver may hold out_ready low for any time.

in_data, in_valid and in_last are registered at the port in every cycle, and a beat transferred there enters
a three-beat input buffer one cycle later. The packet parser reads the buffer in order. in_ready counts the
beat in the port register as well as the beats in the buffer, so at most three beats are taken ahead of the
parser while it waits (a header held under Ordering, for example). While it takes a packet's payload the
parser reads one beat a cycle, at the earliest in the second cycle after the beat's transfer at the port. It
reads a header one cycle later than a payload beat, and only once it has finished the previous packet and
the packet can be taken.

A 128-bit beat holds four 32-bit lanes, lane n in bits 32n+31:32n. A residue or constant sits in bits 27:0
of its lane. Bits 31:28 of every input lane are ignored, and in every output lane they are 0.

Packets
=======

Every packet is a header beat followed by its payload beats. ``in_last`` marks the final beat of a packet
and is always taken as its end, so the beat after it is read as a header. The header beat holds:

.. list-table::
   :header-rows: 1

   * - bits
     - width
     - field
   * - 3:0
     - 4
     - opcode: 1 data, 2 configuration, 3 table
   * - 31:16
     - 16
     - length, the number of payload beats after the header
   * - 39:32
     - 8
     - table packets: first row
   * - 42:40
     - 3
     - table packets: table number t (0 to 7)

All other header bits are ignored, and so are the first row and table number of other packets.

Data packets
------------

A data packet carries one block of B coefficients of N slots in limb-major order. Its payload is N * S beats,
where beat i * S + b carries coefficients 4b to 4b+3 of slot i in lanes 0 to 3. The derived sizes are:

* S is the largest power of two for which S * max(N, COLS) <= 256.
* B = 4 * S.

N, and so S, are those of the configuration in force when the header is read. For N = 12 and COLS = 3 this
gives S = 16, B = 64 and 192 payload beats.

Configuration packets
---------------------

A configuration packet has exactly 17 + 32 * COLS payload beats (113 for COLS = 3). Word n of a beat is lane n.
Payload beat 0 holds the sizes, beats 1 to 16 the scaler's constant sets s = 0 to 15, and the remaining beats
the reduction constants of column k of tile t in pass p, one beat each.

.. list-table::
   :header-rows: 1

   * - field
     - payload beat
     - word, bits
     - width
     - check
   * - N, slots a coefficient
     - 0
     - 0, 8:0
     - 9
     - 1 <= N <= 256
   * - K, scaled slots
     - 0
     - 1, 4:0
     - 5
     - K <= 16 and K <= N
   * - P, passes
     - 0
     - 2, 2:0
     - 3
     - 1 <= P <= 4
   * - set base of pass p
     - 0
     - 3, 8p+7:8p
     - 8 each
     - set base + N <= 256 for each p < P
   * - scaler modulus m_s
     - 1 + s
     - 0, 31:0
     - 28 stored
     - 2^27 < m_s < 2^28 for each s < K
   * - scaler Barrett constant mu_s
     - 1 + s
     - 1, 28:0
     - 29
     - none
   * - scaler constant w_s
     - 1 + s
     - 2, 27:0
     - 28
     - none
   * - output modulus of column k, tile t, pass p
     - 17 + (8p + t) * COLS + k
     - 0, 31:0
     - 28 stored
     - 2^27 < modulus < 2^28 for each p < P
   * - tile Barrett constant, low bits 31:0
     - 17 + (8p + t) * COLS + k
     - 1, 31:0
     - 32
     - none
   * - tile Barrett constant, high bits 36:32
     - 17 + (8p + t) * COLS + k
     - 2, 4:0
     - 5
     - none

Bits outside these fields and word 3 of beats 1 and above are ignored. A modulus is checked as the whole
32-bit word, so its bits 31:28 must be 0, and bits 27:0 are stored. The configuration is accepted only if
every check in the table holds, and it is rejected otherwise. Sets and passes beyond K and P are written but
neither checked nor used. The fields are not reset. rst_n clears only the record that a configuration has
been accepted, so after a core reset a configuration must be accepted before any data packet.

Slot i is scaled as y_i = (x_i * w_i) mod m_i for i < K and passes through as y_i = x_i for K <= i < N. The
Barrett constants must be mu_s = floor(2^56 / m_s) for the scaler and floor(2^64 / p) for a tile. A wrong
Barrett constant is not detected and gives wrong results.

Table packets
-------------

A table packet writes rows first row to first row + length - 1 of table t, one payload beat a row. Lane k of
a row is the constant c of column k of tile t, and lanes COLS and above are ignored. Row base_p + i of
table t holds the constant that slot i multiplies in column k of tile t during pass p. A table packet does
not depend on the configuration and may be sent before it.

The packet is accepted only if length >= 1 and first row + length <= 256. The tables are SRAM and are not
reset.

Errors
------

A packet is dropped, and the sticky error bit set, in each of these cases:

* the opcode is unknown,
* the beat count up to in_last differs from the header's length,
* a data packet arrives before any configuration has been accepted since reset,
* a data packet's length is not N * S,
* a configuration packet's length is not 17 + 32 * COLS,
* a configuration is rejected,
* a table packet is out of range.

A dropped packet is consumed up to its in_last and changes nothing. A data packet leaves no coefficient
behind, and a configuration or table packet changes no register and no table row, because its payload is
staged and written only after all checks have passed.

The error bit is set two cycles after the parser reads the dropped packet's last beat. With the parser
reading the packet as it arrives, that is four cycles after the transfer of the last beat at the port, and five
for a packet that is a header alone. It is later by the time that the packet waits at its header (Ordering),
behind earlier beats in the input buffer, or while a BIST request is checked. An accepted configuration
clears the error bit at the same point of its own packet, and other accepted packets leave it unchanged.
Packets end one at a time, so the bit follows whichever of a dropped packet and an accepted configuration
ended last. It is 0 after reset.

Ordering
--------

Packets take effect in the order in which they arrive, and two rules keep a block from seeing a change made
after it:

* The parser takes the header of a configuration or table packet only once every earlier block has left the
  tiles and its results are in the output buffer. Until then the packet and the beats behind it wait in the
  input buffer, and in_ready falls once it is full.
* After the last beat of a configuration or table packet the parser takes no further beat until the new values
  are in place, so a packet behind it waits in the same way.

Every block is therefore converted with the configuration and table rows of the accepted packets before it on
the input stream and of none after it. A table packet never changes a row that an earlier block still reads,
and every later block reads the new rows. A data packet after another data packet waits only for a free
reorder bank. A dropped packet between two others changes nothing, and a rejected configuration leaves the
previous one in force. Rows already in the output buffer keep their framing, so the output stream of earlier
blocks continues unchanged while the new values are written.

Output stream
=============

A block leaves as four groups of S coefficients. Group g holds coefficients g * S to g * S + S - 1, in that
order. Each group is sent pass by pass, within a pass coefficient by coefficient, and within a coefficient as
COLS pairs of beats. Pair k of coefficient c carries output limbs 8k to 8k+3 in lanes 0 to 3 of its first beat
and limbs 8k+4 to 8k+7 in its second beat. out_last is high on the final beat of the block. A block with P
passes therefore sends 2 * COLS * P * B beats.

The value of output limb j of pass p for coefficient x is

  r_j = ( sum over i < N of y_i * c_ij ) mod p_j

exactly, where y_i is the scaled slot, c_ij the table constant of slot i (row base_p + i, column k of tile t)
and p_j the pass's modulus of column k in tile t. The sum is formed without reduction in 64 bits, which holds
for N <= 256 and residues and constants below 2^28.

Throughput
----------

In steady state the unit consumes one slot a cycle, so a ModUp with N = 12 and one pass converts one
coefficient every 12 cycles. In general a block with P passes takes P * max(N, 2 * COLS) cycles a
coefficient, since each coefficient leaves as 2 * COLS beats a pass. This holds while out_ready is high and
in_valid is high whenever in_ready is. Passes follow each other with no idle cycle while an output bank is
free, so for N >= 2 * COLS the interval between the same beat of two groups is exactly S * P * N cycles.

For N < 2 * COLS the output stream sets the rate, and the interval is exactly 2 * COLS * S * P cycles from the
first group on, with one exception. For COLS < N < 2 * COLS the stream of the first block after the stack has
been idle reads the output bank that the stack is still writing, and falls behind. The group intervals of
that block are never shorter than 2 * COLS * S * P cycles and exceed it by at most the lag below in all. From
the first group of the next block on every interval is exact.

.. list-table::
   :header-rows: 1

   * - N
     - S
     - interval in cycles
     - lag of the first block in cycles
   * - 1 to 3
     - 64
     - 384 * P
     - 0
   * - 4
     - 64
     - 384 * P
     - 126
   * - 5
     - 32
     - 192 * P
     - 57

Test access port
================

The TAP uses the IEEE 1149.1 controller with a 4-bit instruction register and has no boundary-scan register.
Capture-IR loads 0001. Test-Logic-Reset, entered by trst_n or by five tck cycles with tms high, selects
IDCODE. The instruction register and the data registers shift from tdi towards tdo, bit 0 first. tdo changes
on the falling edge of tck and is 0 outside the Shift-IR and Shift-DR states. Test-Logic-Reset entered by tms
changes only the controller and the instruction. The BIST request and status are kept.

.. list-table::
   :header-rows: 1

   * - code
     - register
     - bits
     - capture value and update action
   * - 0001
     - IDCODE
     - 32
     - capture: 0x0BC00001. Bits 11:1, the manufacturer field, are 0, since no JEP106 code is assigned to
       the block.
   * - 1000
     - BIST
     - 18
     - capture: status below. Update with bit 0 set requests a BIST run, and other updates do nothing.
   * - 1001
     - ERROR
     - 1
     - capture: the error bit through a two-flop synchroniser on tck, so up to three tck cycles old
   * - 1111 and all others
     - BYPASS
     - 1
     - capture: 0

BIST status, as captured:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - after trst_n
     - meaning
   * - 0
     - busy
     - 0
     - a request is outstanding
   * - 1
     - done
     - 0
     - a result has been received since the last request
   * - 2
     - rejected
     - 0
     - the last request was refused or aborted and did not run to the end
   * - 3
     - fail
     - 0
     - at least one macro failed, always 0 while rejected is 1
   * - 17:4
     - fail map
     - 0
     - bit 4 + n is macro n in the table below, all 0 while rejected is 1

The status is not changed by rst_n. The run is March C- (10 operations an address, 256 addresses) on all
fourteen macros at once, with all-zero and all-one backgrounds, at the full core clock.

.. list-table::
   :header-rows: 1

   * - n
     - macro
   * - 0, 1
     - reorder banks 0 and 1 (fakeram_256x128)
   * - 2, 3
     - scaled-residue banks 0 and 1 (fakeram7_256x32)
   * - 4 to 11
     - constant tables 0 to 7 (fakeram_256x128)
   * - 12, 13
     - output banks 0 and 1 (fakeram7_256x256)

BIST handshake
--------------

An update of the BIST register with bit 0 set raises a request level towards the core and clears done,
rejected, fail and the fail map. The request rises at the rising tck edge that leaves Update-DR. The update is
ignored while a request is outstanding or while the TAP still sees the core's acknowledge high. The request
and the acknowledge each cross by a two-flop synchroniser, as a four-phase handshake:

1. The core sees the request rise, holds in_ready low, and two cycles later checks whether it is idle.
2. If it is idle it runs BIST, and otherwise it refuses.
3. When the run ends, or at once for a refusal, the core raises the acknowledge with the result held.
4. The TAP latches the result into the status, sets done and drops the request.
5. The core drops the acknowledge when it sees the request low.

The core is idle when none of the following holds, and a request that meets any of them is refused:

* a packet is partly received,
* the port register or the input buffer holds a beat, a header waiting there included,
* a block, configuration or table packet is held in the reorder buffer, the scaler, the tiles or the output
  buffer,
* the output stream has beats not yet sent, rows held by out_ready low included.

A beat transferred in the last cycle in which in_ready is high counts as a beat in the port register.
A refusal leaves the traffic unchanged apart from in_ready, which is low for three cycles while the core
checks. The error bit and the configuration are not affected. While BIST runs, in_ready and out_valid are low.
BIST overwrites every macro, so the constant tables must be loaded again afterwards. The configuration
registers keep their values.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it leaves running
   * - rst_n
     - 8 clk cycles, with clk running
     - every core register: the streams and the input buffer, the banks' state, the record of an accepted
       configuration, the error bit, the BIST controller and the core half of the handshake
     - the TAP and its status, the contents of the SRAMs
   * - trst_n
     - 20 ns (one tck period), tck may be stopped
     - the TAP controller, instruction, request and status
     - the core, including a BIST run in progress

rst_n is synchronised inside the unit by two flip-flops. The core leaves reset two or three clk cycles after
rst_n rises, and in_ready rises one cycle later. The first beat can be offered in the first cycle after rst_n
rises and is transferred once in_ready is high. It is taken as a header.

trst_n clears the TAP without a tck edge. tms must be high while trst_n rises, as IEEE 1149.1 recommends, so
that the controller stays in Test-Logic-Reset however the release falls against tck.

rst_n acts on whatever the core is doing, with these outcomes:

.. list-table::
   :header-rows: 1

   * - rst_n falls while
     - outcome
   * - a packet is partly received, or beats wait in the port register or the input buffer
     - the beats are discarded, and the next beat after reset is a header
   * - blocks are in the datapath or output beats are pending
     - the blocks are discarded, out_valid falls, and the rest of a block partly sent is never sent
   * - an accepted configuration is being written
     - no configuration is in force after reset
   * - an accepted table packet is being written
     - any part of its rows may have been written, and the other rows of the table keep their contents
   * - a BIST request is being checked or BIST runs
     - the run is aborted, and every macro's contents are undefined. If the request is still high when the core
       leaves reset, the core acknowledges it at once as rejected and does not run, so the TAP never waits for
       ever. A request raised while rst_n is low is answered the same way.
   * - the result of a finished run is being transferred, from the rise of the acknowledge until the TAP has
       seen it
     - the TAP records either the run's result or a rejection, with fail and the fail map 0. Which one depends
       on where the reset falls against tck, and a mix of the two is never recorded.
   * - the TAP has recorded the result
     - nothing changes in the status

trst_n acts only on the TAP, with these outcomes:

.. list-table::
   :header-rows: 1

   * - trst_n falls while
     - outcome
   * - a request is outstanding that the core has not yet seen
     - the request falls and no run starts, since a falling request is never a start
   * - the core checks a request or runs BIST
     - the core goes on and runs or refuses as in the BIST handshake, and the outcome is not recorded
   * - the result is being transferred
     - the result is not recorded
   * - rst_n is also low
     - the core leaves reset seeing no request, so nothing runs and nothing is recorded

After trst_n the TAP accepts a new request only when it sees the acknowledge low. A new request raised while
the core still runs or refuses the earlier one receives the outcome of that earlier one. Otherwise it starts
a handshake of its own.

Scan chains
===========

Scan is full, and every scan flop of the unit is on one of sixteen chains from scan_in[c] to scan_out[c].
The chains shift while scan_enable and test_mode are 1, on the rising edge of clk at up to 100 MHz. Chain
2t + h (tile t from 0 to 7, h = 0 or 1) passes two chains of tile t and then a share of the top's own scan
flops:

.. list-table::
   :header-rows: 1

   * - chain
     - path from scan_in to scan_out
   * - 2t
     - tile t scan_in[0] to scan_out[0], tile t scan_in[1] to scan_out[1], top flops
   * - 2t + 1
     - tile t scan_in[2] to scan_out[2], tile t scan_in[3] to scan_out[3], top flops

The top's flops are shared out by position in shares that differ by at most one flop. The TAP, the two flops
of the rst_n synchroniser and the first stage of the BIST request synchroniser are on no chain. A chain of tile
t holds T0 to T3 flops and chain c holds the top's share Fc, so the lengths are:

* L(2t) = T0 + T1 + F(2t),
* L(2t + 1) = T2 + T3 + F(2t + 1).

The lengths are given by the build, and ``make scan-sim-top`` prints the length and polarity of each chain
of the final netlist. On the second rebuild's final netlist (RTL 39cf16f) the tile's chains hold 621, 621,
621 and 622 flops (2,485 a tile) and the top holds 8,198 scan flops of its own:

.. list-table::
   :header-rows: 1

   * - chain
     - tile chains
     - top flops
     - length
     - at scan_out
   * - 0
     - 0 and 1 of tile 0
     - 512
     - 1,754
     - true
   * - 1
     - 2 and 3 of tile 0
     - 512
     - 1,755
     - complemented
   * - 2
     - 0 and 1 of tile 1
     - 513
     - 1,755
     - complemented
   * - 3
     - 2 and 3 of tile 1
     - 512
     - 1,755
     - complemented
   * - 4
     - 0 and 1 of tile 2
     - 512
     - 1,754
     - true
   * - 5
     - 2 and 3 of tile 2
     - 513
     - 1,756
     - true
   * - 6
     - 0 and 1 of tile 3
     - 512
     - 1,754
     - true
   * - 7
     - 2 and 3 of tile 3
     - 513
     - 1,756
     - true
   * - 8
     - 0 and 1 of tile 4
     - 512
     - 1,754
     - true
   * - 9
     - 2 and 3 of tile 4
     - 512
     - 1,755
     - complemented
   * - 10
     - 0 and 1 of tile 5
     - 513
     - 1,755
     - complemented
   * - 11
     - 2 and 3 of tile 5
     - 512
     - 1,755
     - complemented
   * - 12
     - 0 and 1 of tile 6
     - 512
     - 1,754
     - true
   * - 13
     - 2 and 3 of tile 6
     - 513
     - 1,756
     - true
   * - 14
     - 0 and 1 of tile 7
     - 512
     - 1,754
     - true
   * - 15
     - 2 and 3 of tile 7
     - 513
     - 1,756
     - true

Every rising edge of clk with scan_enable high moves each chain on by one flop. A bit at scan_in is taken by
the chain's first flop, which is tile t's first flop on scan_in[0] or scan_in[2], and reaches scan_out after
L edges. scan_out shows the last flop of the chain, so an unload gives the flop nearest scan_out first and is
read before each edge. ASAP7's scan flop (SDFH) has only an inverted output, and each flop takes the previous
flop's QN on SI. A bit therefore changes polarity at every flop. The flop at position k, counting from 1 at
scan_in, holds the bit that entered complemented k - 1 times, and a chain of odd length returns it complemented
at scan_out. Buffers on the chain do not invert. A tile alone has the same order and polarity on each of its
four chains.

Outside shift, scan_in is ignored and scan_out shows the last flop of its chain, which has no meaning in
operation. With test_mode high the core takes its reset from rst_n directly, without the synchroniser, so
that scan patterns control it.

Hardened tile bcu_tile
======================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - value in reset
     - function
   * - clk
     - in
     - 1
     -
     - clock
   * - rst_n
     - in
     - 1
     -
     - the top's synchronised reset, active low, used synchronously
   * - west_valid
     - in
     - 1
     -
     - a slot is present, qualifies west_first and west_last
   * - west_first, west_last
     - in
     - 1 each
     -
     - first and last slot of a coefficient (both for N = 1)
   * - west_pass
     - in
     - 2
     -
     - pass number, taken with the last slot, selects the reduction constants
   * - west_residue
     - in
     - 28
     -
     - scaled slot y_i
   * - west_const
     - in
     - 28 * COLS
     -
     - constant of column k in bits 28k+27:28k
   * - cfg_valid, cfg_addr, cfg_data
     - in
     - 1, 6, 32
     -
     - register write
   * - scan_enable, test_mode
     - in
     - 1 each
     -
     - scan controls
   * - scan_in
     - in
     - 4
     -
     - scan chain inputs
   * - east_valid
     - out
     - 1
     - 0
     - a result is present
   * - east_residue
     - out
     - 28
     - not reset
     - result, meaningful only with east_valid
   * - scan_out
     - out
     - 4
     - last flop of the chain
     - scan chain outputs

Every functional port is registered inside the tile. scan_enable, test_mode and scan_in are static test
controls and scan data and go straight to the cells that use them. rst_n must be low for at least two cycles,
and east_valid is 0 from the second rising edge of clk at which rst_n is low. The tile accepts a slot or a
register write in the first cycle after rst_n rises.

The slots of one coefficient arrive on consecutive cycles, because every cycle from the slot with west_first
to the slot with west_last is accumulated. Outside a coefficient the west inputs other than west_valid are
ignored. The first slots of two coefficients are at least max(N, COLS) cycles apart, so the next coefficient
may follow at once when N >= COLS, and for N < COLS the top inserts COLS - N cycles with west_valid low after
each coefficient.

Each coefficient gives COLS results on consecutive cycles, column COLS-1 first and column 0 last. The latency
is fixed. The first result is on east_valid 13 cycles after the cycle in which the coefficient's last slot is
on the west port, for every N and every coefficient. For N = 12 that is 24 cycles after the first slot, within
the limit of 27 + COLS.

Result k of a coefficient is

  r_k = ( sum of y_i * c_ik over its slots ) mod p_k

exactly, where c_ik is lane k of west_const with slot i and p_k the modulus of column k in the pass given by
west_pass.

Tile registers
--------------

.. list-table::
   :header-rows: 1

   * - cfg_addr
     - width
     - register
   * - {p, k, 00}
     - 28
     - output modulus of column k in pass p, from cfg_data bits 27:0
   * - {p, k, 01}
     - 32
     - Barrett constant of column k in pass p, bits 31:0
   * - {p, k, 10}
     - 5
     - Barrett constant of column k in pass p, bits 36:32, from cfg_data bits 4:0

p and k are two bits each. Writes to other addresses, including k >= COLS, are ignored. The registers are
written only while no slot is in the tile. They are not reset, so they must be written after reset before the
first slot.
