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
     - function
   * - clk
     - in
     - 1
     - 
     - core clock, 1.2 GHz in operation, 100 MHz in scan shift
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - in_data, in_valid, in_last
     - in
     - 128, 1, 1
     - clk
     - input stream
   * - in_ready
     - out
     - 1
     - clk
     - input stream back-pressure
   * - out_data, out_valid, out_last
     - out
     - 128, 1, 1
     - clk
     - output stream
   * - out_ready
     - in
     - 1
     - clk
     - output stream back-pressure
   * - tck, tms, tdi
     - in
     - 1 each
     - tck
     - IEEE 1149.1 test access port
   * - trst_n
     - in
     - 1
     - async
     - TAP reset, active low
   * - tdo
     - out
     - 1
     - tck
     - changes on the falling edge of tck
   * - error
     - out
     - 1
     - clk
     - sticky packet and configuration error
   * - scan_enable, test_mode
     - in
     - 1 each
     - static
     - scan shift enable, test mode
   * - scan_in
     - in
     - 16
     - clk
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - clk
     - scan chain outputs

In functional operation scan_enable and test_mode are 0.

Streams
=======

Both streams transfer a beat on a rising clk edge where valid and ready are both high. A source holds
its data, last and valid until the transfer. in_ready and out_valid are driven from registers and never
depend combinationally on in_valid or out_ready. Either stream may stall for any number of cycles, so the
sender must not assume a fixed in_ready pattern, and the receiver may hold out_ready low for any time.

in_data, in_valid and in_last are registered at the port in every cycle, and a beat taken there enters a
three-beat input buffer one cycle later. The packet parser reads the buffer, so up to four beats can be
taken ahead of the parser while it waits (a header waiting for a free bank, for example). in_ready falls
when the buffer has no room for a beat taken in the cycle in which it falls.

A 128-bit beat holds four 32-bit lanes, lane n in bits 32n+31:32n. A residue or constant sits in bits 27:0
of its lane. Bits 31:28 of every input lane are ignored, and in every output lane they are 0.

Packets
=======

Every packet is a header beat followed by its payload beats. ``in_last`` marks the final beat of a packet
and is always taken as its end. The header beat holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - opcode: 1 data, 2 configuration, 3 table
   * - 31:16
     - length, the number of payload beats after the header
   * - 39:32
     - table packets: first row
   * - 42:40
     - table packets: table number t (0 to 7)

All other header bits are ignored.

Data packets
------------

A data packet carries one block of B coefficients of N slots in limb-major order. Its payload is N * S beats,
where beat i * S + b carries coefficients 4b to 4b+3 of slot i in lanes 0 to 3. The derived sizes are:

* S is the largest power of two for which S * max(N, COLS) <= 256.
* B = 4 * S.

For N = 12 and COLS = 3 this gives S = 16, B = 64 and 192 payload beats.

Configuration packets
---------------------

A configuration packet has exactly 17 + 32 * COLS payload beats (113 for COLS = 3). Word n of a beat is lane n.

.. list-table::
   :header-rows: 1

   * - payload beat
     - word 0
     - word 1
     - word 2
     - word 3
   * - 0
     - N in bits 8:0
     - K in bits 4:0
     - pass count P in bits 2:0
     - set base of pass p in bits 8p+7:8p
   * - 1 + s, s = 0 to 15
     - scaler modulus m_s
     - Barrett constant mu_s, bits 28:0
     - scaler constant w_s, bits 27:0
     - ignored
   * - 17 + (8p + t) * COLS + k
     - output modulus p of column k in tile t, pass p
     - tile Barrett constant, bits 31:0
     - tile Barrett constant, bits 36:32 in bits 4:0
     - ignored

Slot i is scaled as y_i = (x_i * w_i) mod m_i for i < K and passes through as y_i = x_i for K <= i < N. Every
modulus is checked as the whole 32-bit word, so its bits 31:28 must be 0, and it must satisfy 2^27 < m < 2^28. The Barrett constants are
mu_s = floor(2^56 / m_s), 29 bits, for the scaler and floor(2^64 / p), 37 bits, for a tile. A wrong
Barrett constant is not detected and gives wrong results.

The configuration is accepted only if all of the following hold, and otherwise it is rejected:

* 1 <= N <= 256, K <= 16 and K <= N,
* 1 <= P <= 4,
* set base + N <= 256 for each pass p < P,
* 2^27 < m_s < 2^28 for each scaler set s < K,
* 2^27 < modulus < 2^28 for every column of every tile in each pass p < P.

Sets and passes beyond K and P are stored but not checked or used.

Table packets
-------------

A table packet writes rows first row to first row + length - 1 of table t, one payload beat a row. Lane k of
a row is the constant c of column k of tile t, and lanes COLS and above are ignored. Row base_p + i of
table t holds the constant that slot i multiplies in column k of tile t during pass p.

The packet is accepted only if length >= 1 and first row + length <= 256.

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

A dropped packet is consumed up to its in_last and changes nothing: a data packet leaves no coefficient
behind, and a configuration or table packet changes no register and no table row, because their payload is
staged and written only after all checks pass. The error bit is high at the latest four cycles after the
transfer of the dropped packet's last beat. An accepted configuration clears it, and it is 0 after reset.

Ordering
--------

Configuration and table packets never change a block that was sent before them. The parser takes their
header only once every earlier block has left the tiles, and it takes no further beat after their last
beat until the new values are in place. Beats that follow wait in the input buffer, and in_ready falls once
it is full. Rows already in the output buffer keep their framing, so the output stream of
earlier blocks continues unchanged while they are written.

Data packets are converted with the configuration and table contents in force when their header is accepted.

Output stream
=============

A block leaves as four groups of S coefficients. Each group is sent pass by pass, within a pass coefficient
by coefficient, and within a coefficient as COLS pairs of beats. Pair k of coefficient c carries output limbs
8k to 8k+3 in lanes 0 to 3 of its first beat and limbs 8k+4 to 8k+7 in its second beat. out_last is high on
the final beat of the block. A block with P passes therefore sends 2 * COLS * P * B beats.

The value of output limb j of pass p for coefficient x is

  r_j = ( sum over i < N of y_i * c_ij ) mod p_j

exactly, where y_i is the scaled slot, c_ij the table constant of slot i (row base_p + i, column k of tile t)
and p_j the pass's modulus of column k in tile t. The sum is formed without reduction in 64 bits, which holds
for N <= 256 and residues and constants below 2^28.

Throughput
----------

In steady state the unit consumes one slot a cycle: a ModUp with N = 12 and one pass converts one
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

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads 0001. Test-Logic-Reset,
entered by trst_n or by five TCK cycles with TMS high, selects IDCODE. Data registers shift from tdi towards
tdo, bit 0 first. tdo changes on the falling edge of tck and is 0 outside the Shift-IR and Shift-DR states.

.. list-table::
   :header-rows: 1

   * - code
     - register
     - bits
     - capture value and update action
   * - 0001
     - IDCODE
     - 32
     - 0x0BC00001
   * - 1000
     - BIST
     - 18
     - capture: status below; update: bit 0 = 1 requests a BIST run
   * - 1001
     - ERROR
     - 1
     - capture: the error bit, synchronised to tck
   * - 1111 and all others
     - BYPASS
     - 1
     - capture: 0

BIST status, as captured:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - busy
     - a request is outstanding
   * - 1
     - done
     - a result has been received since the last request
   * - 2
     - rejected
     - the last request was refused or aborted and did not run to the end
   * - 3
     - fail
     - at least one macro failed, always 0 while rejected is 1
   * - 17:4
     - fail map
     - bit 4 + n is macro n in the table below, all 0 while rejected is 1

The run is March C- (10 operations an address, 256 addresses) on all fourteen macros at once, with
all-zero and all-one backgrounds, at the full core clock.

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
rejected, fail and the fail map, unless a request is outstanding or the core's acknowledge is still high, in
which case the update is ignored. The request and the
acknowledge each cross by a two-flop synchroniser, as a four-phase handshake:

1. The core sees the request rise. If it is out of reset and idle it runs BIST, otherwise it refuses.
2. When the run ends, or at once for a refusal, the core raises the acknowledge with the result held.
3. The TAP latches the result into the status, sets done and drops the request.
4. The core drops the acknowledge when it sees the request low.

The core is idle when no packet is partly received, the input buffer is empty, no block or configuration is
held anywhere in the unit and the output stream has nothing left to send. While BIST runs, in_ready is low
and out_valid is low. BIST overwrites every macro, so the constant tables must be loaded again afterwards.
The configuration registers keep their values.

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
     - every core register: streams, banks, configuration (a configuration must be sent again), error bit, BIST
       controller and the core half of the handshake
     - the TAP and its status
   * - trst_n
     - 20 ns (one tck period), tck may be stopped
     - the TAP controller, instruction, request and status
     - the core, including a BIST run in progress

rst_n is synchronised inside the unit by two flip-flops, so the core leaves reset two to three clk cycles after
rst_n rises. During core reset and until it ends, in_ready and out_valid are 0 and error is 0. The first beat
can be offered in the first cycle after rst_n rises, and is transferred once in_ready is high.

trst_n clears the TAP without a tck edge. tms must be high while trst_n rises, as IEEE 1149.1 recommends, so
that the controller stays in Test-Logic-Reset however the release falls against tck.

Where the resets meet the BIST handshake:

* rst_n during a BIST run aborts it. If the request is still high when the core leaves reset, the core
  acknowledges it at once as rejected and does not run, so the TAP never waits for ever.
* A request raised while rst_n is low is answered the same way after the core leaves reset.
* trst_n alone drops the request. A run in progress ends normally, and its result is not recorded. A request
  falling is never a start, so resetting the TAP cannot start BIST.
* After trst_n the TAP accepts a new request only when it sees the acknowledge low.
* rst_n while the result of a finished run is being transferred, from the rise of the acknowledge until the
  TAP has seen it, gives one of two outcomes. Either the TAP records the run's result, or it records the
  request as rejected, with fail and the fail map 0. Which one depends on where the reset falls against tck,
  and a mix of the two is never recorded. A reset after the TAP has recorded the result changes nothing.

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

In the present netlist the tile's chains hold 621, 621, 621 and 622 flops (2,485 a tile) and the top holds
7,038 scan flops:

.. list-table::
   :header-rows: 1

   * - chain
     - tile chains
     - top flops
     - length
     - at scan_out
   * - 0
     - 0 and 1 of tile 0
     - 439
     - 1,681
     - complemented
   * - 1
     - 2 and 3 of tile 0
     - 440
     - 1,683
     - complemented
   * - 2
     - 0 and 1 of tile 1
     - 440
     - 1,682
     - true
   * - 3
     - 2 and 3 of tile 1
     - 440
     - 1,683
     - complemented
   * - 4
     - 0 and 1 of tile 2
     - 440
     - 1,682
     - true
   * - 5
     - 2 and 3 of tile 2
     - 440
     - 1,683
     - complemented
   * - 6
     - 0 and 1 of tile 3
     - 440
     - 1,682
     - true
   * - 7
     - 2 and 3 of tile 3
     - 440
     - 1,683
     - complemented
   * - 8
     - 0 and 1 of tile 4
     - 439
     - 1,681
     - complemented
   * - 9
     - 2 and 3 of tile 4
     - 440
     - 1,683
     - complemented
   * - 10
     - 0 and 1 of tile 5
     - 440
     - 1,682
     - true
   * - 11
     - 2 and 3 of tile 5
     - 440
     - 1,683
     - complemented
   * - 12
     - 0 and 1 of tile 6
     - 440
     - 1,682
     - true
   * - 13
     - 2 and 3 of tile 6
     - 440
     - 1,683
     - complemented
   * - 14
     - 0 and 1 of tile 7
     - 440
     - 1,682
     - true
   * - 15
     - 2 and 3 of tile 7
     - 440
     - 1,683
     - complemented

Every rising edge of clk with scan_enable high moves each chain on by one flop. A bit at scan_in is taken by
the chain's first flop, which is tile t's first flop on scan_in[0] or scan_in[2], and reaches scan_out after
L edges. scan_out shows the last flop of the chain, so an unload gives the flop nearest scan_out first and is
read before each edge. ASAP7's scan flop (SDFH) has only an inverted output, and each flop takes the previous
flop's QN on SI. A bit therefore changes polarity at every flop: the flop at position k, counting from 1 at
scan_in, holds the bit that entered complemented k - 1 times, and a chain of odd length returns it complemented
at scan_out. Buffers on the chain do not invert. A tile alone has the same order and polarity on each of its
four chains.

Outside shift, scan_in is ignored and scan_out shows the last flop of its chain, which has no meaning in
operation.

Hardened tile bcu_tile
======================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - clk, rst_n
     - in
     - 1 each
     - clock, and the top's synchronised reset, used synchronously
   * - west_valid
     - in
     - 1
     - a slot is present
   * - west_first, west_last
     - in
     - 1 each
     - first and last slot of a coefficient (both for N = 1)
   * - west_pass
     - in
     - 2
     - pass number, selects the reduction constants
   * - west_residue
     - in
     - 28
     - scaled slot y_i
   * - west_const
     - in
     - 28 * COLS
     - constant of column k in bits 28k+27:28k
   * - cfg_valid, cfg_addr, cfg_data
     - in
     - 1, 6, 32
     - register write
   * - scan_enable, test_mode
     - in
     - 1 each
     - scan controls
   * - scan_in
     - in
     - 4
     - scan chain inputs
   * - east_valid
     - out
     - 1
     - a result is present
   * - east_residue
     - out
     - 28
     - result
   * - scan_out
     - out
     - 4
     - scan chain outputs

Every functional port is registered inside the tile; scan_enable, test_mode and scan_in are static test
controls and scan data and go straight to the cells that use them. rst_n must be low for at least two cycles. The tile accepts a slot or a
register write in the first cycle after rst_n rises, and ignores the other west and configuration inputs while west_valid or cfg_valid is low. The
slots of one coefficient arrive on consecutive cycles, and the
next coefficient may follow at once when N >= COLS. For N < COLS the top inserts COLS - N cycles with
west_valid low after each coefficient.

Each coefficient gives COLS results on consecutive cycles, column COLS-1 first and column 0 last. The first
result appears on east_valid at a fixed latency of at most 27 + COLS cycles after the first slot of the
coefficient is presented, for N = 12. The latency is fixed: the first result of a coefficient follows its last
slot by the same number of cycles for every N and every coefficient.

Tile registers
--------------

.. list-table::
   :header-rows: 1

   * - cfg_addr
     - register
   * - {p, k, 00}
     - output modulus of column k in pass p, bits 27:0
   * - {p, k, 01}
     - Barrett constant of column k in pass p, bits 31:0
   * - {p, k, 10}
     - Barrett constant of column k in pass p, bits 36:32 in bits 4:0

p and k are two bits each. Writes to other addresses are ignored. The registers are written only while no
slot is in the tile. They are not reset, so they must be written after reset before the first slot.
