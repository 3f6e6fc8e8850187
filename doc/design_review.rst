=============
Design review
=============

The plan was reviewed against the requirements by working concrete cases through it, and only faults shown by
a failing case were kept. The specification has been corrected for every finding below, except where the fix says otherwise. Runs named ``test=...`` are runs of the top-level testbench unless the tile's is named.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - N = 12, COLS = 3. Column k finishes at F + k, and a plain eastward drain chain brings all three sums to
       the east register at F + 2, so two of the three sums of each coefficient are lost.
     - high
     - Each column parks its sum in a drain register that holds while any drain register east of it loads its own sum. The sums reach
       the reducer on consecutive cycles, column COLS - 1 first.
     - tile test=back_to_back, every result of every column at N = 3 and N = 12
   * - R2
     - N = 2 at COLS = 3. Three sums every two cycles reach one reducer, and S = 128 gives 384 output rows for
       a 256-row bank.
     - high
     - The sequencer inserts COLS - N idle slots after each coefficient, and S is derived from max(N, COLS).
     - test=short_n, tile test=short_n
   * - R3
     - An N = 12 block waits in the output banks under out_ready low, then a configuration with N = 36
       arrives. S becomes 4, and a reader that uses the configuration sends 12 of 48 rows and misplaces
       out_last.
     - high
     - End-of-pass and end-of-block flags ride in the spare bits of each output row, and the banks alternate
       by pass. The output stream reads no configuration register.
     - test=reconfig
   * - R4
     - N = 12, B = 64 (192 payload beats) with in_last on beat 100. A parser that counts beats reads data as
       headers, and one that stops at in_last never fills the bank and hangs the next configuration.
     - high
     - in_last ends a packet. A packet whose beat count differs from its header, or whose opcode is unknown,
       is dropped up to its in_last, the bank is rewound, and the sticky error bit is set on ``error`` and in
       the TAP's ERROR register.
     - test=bad_packets
   * - R5
     - ModUp with N = 20 wraps slot 16 onto scaler set 0. ModDown passes of 108 rows read past row 255. A
       written B of 40 leaves a bank half full.
     - high
     - S and B are derived from N in hardware. A configuration is rejected unless K <= 16, K <= N <= 256, the
       pass count is 1 to 4 and every pass's rows lie within the table.
     - test=bounds
   * - R6
     - A BIST start during a pass switches the collars, feeds March data to the stack with out_valid high and
       leaves March data in the tables. After rst_n alone the core sees the held request and runs BIST again.
     - high
     - A start is obeyed only out of reset and idle, with in_ready low during the run, and is otherwise
       reported as rejected. The status is latched in TCK flops. The tables must be reloaded after BIST. The
       request is now a level, see S1.
     - test=bist_traffic, test=resets
   * - R7
     - Two-pass ModUp, N = 12, B = 64. Passes are replayed for each group of 16, so a pass-first order over
       the block cannot be kept in a 256-row bank.
     - medium
     - The output order is groups of S coefficients, each in pass, coefficient and limb order, with out_last
       on the block's final beat.
     - test=passes
   * - R8
     - A tile draws about 15 mW over 5,500 um2, close to 3 W/mm2. Scaled by power density, the bump-fed grid
       gives the top about 2.4% against the 1.6% first allotted to it (estimates).
     - high
     - The drop is split as 0.5% in the tile and 1.9% at the top at power-virus power, with wider M8 and M9
       straps over the stack and the output banks.
     - an early IR run on the placed top with an estimated power map (1.585% on VDD, runs/top_placement.rst),
       then the IR check at both levels at workload power: tile 0.35% (limit 0.5%, runs/tile_route.rst),
       routed top 1.53% (limit 1.9%, runs/top_eco.rst); at 1.25 times power-virus power the tile reads
       0.44% and the placed top 2.65% with the tile added (limit 3%, runs/ir_virus.rst)
   * - R9
     - The top's units exceed the 16,000 cells planned. The scaler's three multiplications with their
       constants are about 14,000 cells, the BIST muxes and comparators about 4,500 and the rest about 2,000
       (estimates).
     - high
     - The planned size is corrected at the first synthesis, never by removing function. The collars reuse
       the functional registers, and the SRAM clock pins move onto the register tree after CTS.
     - the cell count of the first synthesis: 32,930 standard cells at the top (runs/first_synthesis.rst)
   * - R10
     - tdo is launched on the falling edge of TCK. An output delay of half the period counted from the next
       rising edge leaves no time for the path in any mode.
     - medium
     - tdo's output delay is given against the falling edge of TCK, with its reason, which leaves the
       internal path half the period.
     - the timing check of tdo at the top in every mode
   * - R11
     - Scan replacement adds about 220 um2 for 3,000 flops and hold buffers about 65 um2, so an outline sized
       at 58% from the synthesised area starts at 64%, and the stack of tables no longer fits in 520 um.
     - medium
     - The outline is sized from the area after scan replacement plus a hold-buffer allowance, and the die
       height from seven tile pitches plus one table height, about 540 um.
     - the floorplan check in CI (utilisation of the placed tile, 55.7% in runs/tile_placement.rst)
   * - R12
     - Both levels' constraints give clk a BUFx12_ASAP7_75t_L driving cell. signoff run --early on the current
       tile and top fails its sdc check on driver/func and driver/shift (and driver/mbist at the top), which
       read clk as driven by BUFx12_ASAP7_75t_L where the specification has BUFx4_ASAP7_75t_R, so CI fails at
       every landing. Behind BUFx4_ASAP7_75t_R the tile's own root reads 81.2 ps at SS (clkbuf_0_clk/A, 78.1 ps
       at clkbuf_regs_0_clk/A), over the new 75 ps limit, against 56.6 ps behind the BUFx12.
     - high
     - clk keeps BUFx4_ASAP7_75t_R in both levels' constraints, and the hand-over edge is set only in the
       sessions that write the views. Each level's tree is rooted at a BUFx12 (clock_root) beside its clk pin,
       so that the wire from the pin meets 75 ps at SS behind BUFx4_ASAP7_75t_R.
     - signoff run --early on both levels (fails on the current SDC), clock-slew on the tile, to be run
   * - R13
     - mend_tree_slew takes a buffer input only where get_property is_clock is true, and OpenROAD sets that on
       Liberty clock pins alone (registers, clock gates, SRAMs and tiles). On the current top's cts.odb it is
       0 on all 35,804 pins named A, so neither the pass after CTS (60 ps) nor the one after global routing (65 ps)
       splits a wire. That tree has 108 buffer inputs over 65 ps on the global route at SS and 28 over 75 ps
       extracted (clkbuf_leaf_286_clk_regs/A at 153.6 and 122.0 ps).
     - high
     - The pins are found by the clocks that reach them, as scripts/clock_slew.tcl does, and the step stops
       with an error (FLW-0964) when it finds no buffer of the tree.
     - FLW-0960 in the logs of CTS and global routing, clock-slew on the rebuilt top, to be run
   * - R14
     - The 75 ps limit at SS rests on one pin's ratio of SS to TT slew (1.30). On the signed-off top the
       register clock pin that sign-off reads worst at TT (u_output_buffer.write_pass_done, 48.2 ps at TT and
       55.6 ps at SS) has a ratio of 1.15, the lowest of the 8,268 register clock pins. At that ratio a pin at
       75 ps at SS reads 65 ps at TT, over sign-off's 60 ps.
     - medium
     - The specification no longer derives 75 ps from sign-off's 60 ps at TT. The limit is 9% of the period
       for every pin of the trees, and register, SRAM and clock-gate clock pins are mended in the flow from
       60 ps at SS, with sign-off's check at TT on top.
     - sign-off's clocks check at TT, clock-slew at TT, to be run
   * - R15
     - Balancing adds whole 24 ps stages by rounding, so a tile lands up to 12 ps either side of the target.
       On the current flat arrivals at SS, aligning to tile 2's middle register (614.5 ps) gives tile 6
       (578.1 ps) two stages, 11.6 ps late, and tile 3 (584.1 ps) one, 6.5 ps early. The tiles alone then
       take 18 of the 20 ps left beside the tiles' 80 ps, and the top's own registers already span 71.3 ps
       (544.1 to 615.5 ps). A tile that used its 80 ps would put the flat skew near 123 ps.
     - medium
     - Not changed. The half-step cell ahead of each tile's driver and a new share of the 100 ps are
       made if the rebuilt top's flat skew shows the need. The routed rebuild before its ECO reads 85.2 ps
       at SS and 63.3 ps at FF, the tiles' registers 632.5 to 692.9 ps at SS.
     - make top-final-checks on the routed rebuild (runs/clock_handover.rst); make checks on the released
       top, to be run
   * - R16
     - The specification says chip integration is asked for the BUFx12 edge at bcu's clk pin, and bcu's views
       are written at 26, 19 and 15 ps. doc/integration.rst still times every input as driven by
       BUFx4_ASAP7_75t_R, which gives 47 ps at SS and 21 ps at FF into bcu's 10.5 fF clk pin.
     - low
     - bcu's tree is rooted at clock_root beside its clk pin, so BUFx4_ASAP7_75t_R gives 21, 14 and 10 ps
       there, and the views are written at those slews. doc/integration.rst asks for an edge at least that
       sharp.
     - view-check on bcu's hand-off Liberty, to be run

The arithmetic (64-bit sums for up to 256 slots, the ModDown constants and the error below N), the bank
capacities and the rate of 12 cycles a coefficient at N = 12 were recomputed in the review and hold.

A second reading of the specification found five more cases.

.. list-table::
   :header-rows: 1
   :widths: 4 38 38 20

   * - 
     - failing case
     - what the design does
     - covered by
   * - S1
     - With a toggle request, resetting the TAP alone could start BIST. A start issued during core reset was
       never answered.
     - The request is a four-phase level. Only a rise starts a run, and trst_n clears the request. After core
       reset a request that is already high is acknowledged as rejected without a run.
     - test=bist_traffic, test=resets
   * - S2
     - A throughput figure taken from the first to the last coefficient hides a loss at each group handover.
       At 196 cycles a group the rate is 12.25 cycles a coefficient, yet that figure reads 11.96.
     - The figure is measured between the same beat of two groups far apart. Bank handovers lose no cycle.
       The next group's scaled-residue bank is written right behind the last pass's reads, and the reorder
       reads are issued ahead by the scaler's latency.
     - test=workload
   * - S3
     - A data packet whose header length matches its own beat count but not N * S (a sender still on the old
       N) was accepted. A configuration with K = N = 0 was accepted.
     - A data packet's length must be N * S, N must be at least 1, and data before the first accepted
       configuration is dropped, each with the error bit set.
     - test=bad_packets, test=bounds
   * - S4
     - No lower bound was set on the moduli, although the widths of the Barrett constants depend on one.
     - Every modulus must lie in 2^27 < m < 2^28, checked at configuration. The constants' formulas and widths
       are specified (29 bits in the scaler, 37 in the tile).
     - test=bounds, the reference model's Barrett tests
   * - S5
     - A malformed table or configuration packet could not be undone after its first writes.
     - Both are staged in a free reorder bank and written only after every check has passed.
     - test=bad_packets

The whole sign-off run of the first routed top and the project's own checks on it left nine classes of
fault, the ECO of the second rebuild a tenth, and the flat timing of the clean-checkout rebuild an eleventh. Each is traced to its cause in runs/closure.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 38 38 20

   * - 
     - fault
     - what the design does now
     - covered by
   * - C1
     - in_valid enabled the parser's 128 beat-data flops after its 375 ps budget (setup -15.8 ps), and flat
       timing read -66.3 ps there.
     - The stream inputs are registered at the port with a three-beat buffer behind, and flat timing counts
       port budgets from the top's own registers as sign-off does.
     - whole sign-off run of the second rebuild, make flat-timing, test=reconfig, test=resets
   * - C2
     - Flat clock skew was 124.7 ps against 100 ps.
     - The tile's slow view is timed with its wires, and the top's tree is balanced to the tiles' latency
       measured on their netlist and SPEF and to the latest sink.
     - make flat-timing and make checks on the second rebuild; on the clean-checkout rebuild of the current
       flow the stage figure read 112.2 ps at SS before its ECO (table 7's collar flops early), and the ECO's
       skew round moves the early registers onto buffers of their own: make checks on its final top reads
       80.6 ps flat at SS and 76.5 ps at FF (flow e6d12ec, runs/closure.rst)
   * - C3
     - Hold was missed by 15.1 ps at FF on SRAM write data and scan inputs.
     - Hold is repaired 20 ps past zero after the tree and after global routing at both corners.
     - whole sign-off run of the second rebuild
   * - C4
     - 8 pins at SS and 51 at FF were over the 320 ps slew limit.
     - Slew is repaired after global routing with a 30% margin.
     - whole sign-off run of the second rebuild
   * - C5
     - The rtl check paired the scaler's tag registers wrongly (228 registers).
     - The tags are packed vectors.
     - whole sign-off run of the second rebuild
   * - C6
     - A core reset just after the BIST acknowledge could let the TAP record a mix of two results.
     - A refusal changes only the rejected bit, and the TAP shows fail and the map as 0 beside it.
     - test=resets (85 reset positions)
   * - C7
     - The top's IR drop at 1.25 times virus power had been measured only on a placed top.
     - Measured on the routed top after the third ECO round of the second rebuild, 2.586% VSS with the tile's
       drop against 3%. Most of the hot spot over the tiles was the analysis's one node a macro pin; the
       analysis now draws each macro's current at the vias onto its pins, which shows the real hot spots
       (the narrow SRAM column, VDD 2.676%; clock buffers beside it). M8, which carries no signal, is twice
       as dense in the main flow's grid: the trial on the same database reads 1.831% VDD and 1.529% VSS with
       setup unchanged and hold within 0.5 ps. The clean-checkout rebuild with that grid reads 1.824% VDD and
       1.675% VSS on its final top after the ECO (flow e6d12ec).
     - make ir-virus-top on build/top/eco.odb (both models), make ir-grid-trial and ir-trial-timing,
       runs/ir_virus.rst (Macro current model and a denser M8 grid; final figures); the release run's ir
       check
   * - C8
     - The ECO stage stopped on a pin without an access point.
     - New cells keep a free site on each side, a cell whose pin has no access point is moved, and a second
       stop routes every net again.
     - make top-eco on the second rebuild (all three rounds to GDS, no pin without access), runs/closure.rst;
       on the rebuild of the current flow the first round crashed in its timing repair (mended, 151d0bb)
       and then twice left about 310 routing violations in its routing of the cleared nets (cause not
       found: the clock roots' non-default spacing measured against the rails by the router in a session
       that loads a routed database, mended by route_keeping_ndr, 42509a6); the first round routes every net
       again and a finishing stage clears its last marker (d9dc18c); the skew round routes its nets only,
       and a last flavour round mends setup and hold with no wire changed (e5a7b63, e6d12ec). make top-eco
       completed from a clean checkout at e6d12ec, and the release run passed on it (runs/release.rst)
   * - C9
     - Three mutants survived, and the group interval below N = 2 * COLS was not specified.
     - Each survivor is shown unobservable under the specification's stimulus, and the interval is stated
       and checked for every N.
     - verification section of the specification, test=short_n, test=virus by hand at N = 4 and 5
   * - C10
     - The tiles' input pins carry no slew limit in the tile's view, and 204 of them read over 320 ps at SS
       (up to 630 ps); flat timing failed on one of them.
     - The ECO sets the library's limit on the design and buffers those wires; a second round replaces
       every delay cell that the first took as a repeater by a buffer, and a third mends the one hold miss
       that this routing left by a slower Vt. Slew passes (worst 276.2 ps at SS) and flat timing passes.
       The main flow's SDC carries the limit since commit 77857f9, so that the flow's own slew repair meets
       it; its rebuild from a clean checkout gave 84 slew repairs after global routing (119 before), and its
       ECO met no pin over the limit; the release run's electrical check passes on it.
     - whole sign-off run with --record after the third ECO round (flow 0eac362), make flat-timing,
       runs/closure.rst
   * - C11
     - Flat timing of the clean-checkout rebuild's final top reads hold -9.0 ps at FF (TNS -96.0 ps) on
       paths from the top's table registers and scan inputs into the tiles, where sign-off's run with the
       tile's FF view reads +2.1 ps.
     - Cause: the tile's views hold one check value a pin, characterised at an ideal clock edge (about 11
       ps at tile 2's 154.5 ps of clock slew) and without the 5% derates, which write_timing_model ignores
       (about 9 ps). Mended in the ECO: a flat round (flow/bcu/eco_flat.tcl) raises each tile input pin's
       check value to the flat analysis's slack and puts a delay cell at the 76 pins under 5 ps of hold;
       the flavour round reads the same values. Flat timing now passes (hold into the tiles +4.9 ps at FF).
       The views themselves are unchanged (a rebuild of the top from synthesis).
     - make top-eco at e998a28 and make checks on its release run in the clean clone (runs/closure.rst,
       Flat hold at FF)
