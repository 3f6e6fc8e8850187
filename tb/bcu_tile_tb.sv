module bcu_tile_tb;

  import bcu_pkg::*;

  localparam int CONST_W = RES_W * COLS;
  localparam int MAX_SLOTS = 256;
  localparam logic [RES_W-1:0] RES_MAX = {RES_W{1'b1}};
  localparam logic [RES_W-1:0] MODULUS_FLOOR = RES_W'(1) << (RES_W - 1);
  localparam int RESET_CYCLES = 8;
  localparam int MIN_RESET_CYCLES = 2;
  localparam int FIRST_OUTPUT_LIMIT = 27 + COLS;
  localparam longint WATCHDOG_CYCLES = 200000;
  localparam int OVERDUE_CYCLES = 300;
  localparam int MAX_ERRORS = 20;

  // clock
  real period_ns = 0.833334;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // tile
  logic rst_n = 1'b0;
  logic west_valid = 1'b0;
  logic west_first = 1'b0;
  logic west_last = 1'b0;
  logic [1:0] west_pass = '0;
  logic [RES_W-1:0] west_residue = '0;
  logic [CONST_W-1:0] west_const = '0;
  logic cfg_valid = 1'b0;
  logic [5:0] cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic scan_enable = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic east_valid;
  logic [RES_W-1:0] east_residue;
  logic [3:0] scan_out;

  // writes made inside the timed stimulus tasks do not always reach the gates that an input feeds
  // (Verilator 5.046), and a netlist then computes with stale flags. The tasks set the copies below
  // and trigger drive_tile, so that only a module process writes the tile's inputs.
  logic rst_n_drive = 1'b0;
  logic west_valid_drive = 1'b0;
  logic west_first_drive = 1'b0;
  logic west_last_drive = 1'b0;
  logic [1:0] west_pass_drive = '0;
  logic [RES_W-1:0] west_residue_drive = '0;
  logic [CONST_W-1:0] west_const_drive = '0;
  logic cfg_valid_drive = 1'b0;
  logic [5:0] cfg_addr_drive = '0;
  logic [31:0] cfg_data_drive = '0;
  event drive_tile;

  always @(drive_tile) begin
    rst_n <= rst_n_drive;
    west_valid <= west_valid_drive;
    west_first <= west_first_drive;
    west_last <= west_last_drive;
    west_pass <= west_pass_drive;
    west_residue <= west_residue_drive;
    west_const <= west_const_drive;
    cfg_valid <= cfg_valid_drive;
    cfg_addr <= cfg_addr_drive;
    cfg_data <= cfg_data_drive;
  end

  bcu_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .west_valid(west_valid),
    .west_first(west_first),
    .west_last(west_last),
    .west_pass(west_pass),
    .west_residue(west_residue),
    .west_const(west_const),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .east_valid(east_valid),
    .east_residue(east_residue),
    .scan_out(scan_out)
  );

  // reporting
  longint cycle = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $finish;
  endfunction

  // arithmetic
  function automatic logic [TILE_MU_W-1:0] barrett_constant(logic [RES_W-1:0] modulus);
    logic [127:0] quotient;
    quotient = (128'd1 << SUM_W) / 128'(modulus);
    return quotient[TILE_MU_W-1:0];
  endfunction

  function automatic bit modulus_legal(logic [RES_W-1:0] modulus);
    return modulus > MODULUS_FLOOR;
  endfunction

  // corrections left after two usual quotient estimates, the full product floor(S * mu / 2^64)
  // and the one that drops the low RES_W - 1 bits of S first. they only grade the stimulus.
  function automatic int corrections_full(logic [SUM_W-1:0] sum, logic [RES_W-1:0] modulus);
    logic [127:0] estimate;
    estimate = (128'(sum) * 128'(barrett_constant(modulus))) >> SUM_W;
    return int'((128'(sum) - estimate * 128'(modulus)) / 128'(modulus));
  endfunction

  function automatic int corrections_truncated(logic [SUM_W-1:0] sum, logic [RES_W-1:0] modulus);
    logic [127:0] estimate;
    estimate = ((128'(sum) >> (RES_W - 1)) * 128'(barrett_constant(modulus))) >> (SUM_W - RES_W + 1);
    return int'((128'(sum) - estimate * 128'(modulus)) / 128'(modulus));
  endfunction

  // reference model, which watches the ports at every edge
  typedef struct {
    logic [RES_W-1:0] value;
    logic [SUM_W-1:0] sum;
    int column;
    int pass;
    int slots;
    longint coefficient;
    longint first_cycle;
  } result_t;

  result_t expected[$];
  logic [RES_W-1:0] shadow_modulus [MAX_PASSES][COLS];
  logic [TILE_MU_W-1:0] shadow_barrett [MAX_PASSES][COLS];
  logic [SUM_W-1:0] sums [COLS];
  bit model_armed = 1'b0;
  bit open_coefficient = 1'b0;
  bit result_follows = 1'b0;
  int coefficient_slots = 0;
  int coefficient_pass = 0;
  longint coefficient_first_cycle = 0;
  longint last_slot_cycle = 0;
  longint coefficients = 0;
  longint results_checked = 0;
  int first_output_cycles [int];
  int truncated_classes [3] = '{0, 0, 0};
  int full_classes [3] = '{0, 0, 0};

  function automatic void model_reset();
    expected.delete();
    open_coefficient = 1'b0;
    result_follows = 1'b0;
    last_slot_cycle = cycle - longint'(COLS);
    for (int p = 0; p < MAX_PASSES; p++) begin
      for (int k = 0; k < COLS; k++) begin
        shadow_modulus[p][k] = '0;
        shadow_barrett[p][k] = '0;
      end
    end
    model_armed = 1'b1;
  endfunction

  function automatic void check_latency(result_t due);
    int latency;
    latency = int'(cycle - due.first_cycle);
    if (!first_output_cycles.exists(due.slots)) begin
      first_output_cycles[due.slots] = latency;
      $display("first output of N = %0d after %0d cycles", due.slots, latency);
      if (due.slots == 12 && latency > FIRST_OUTPUT_LIMIT) begin
        fail($sformatf("first output after %0d cycles at N = 12, limit %0d", latency, FIRST_OUTPUT_LIMIT));
      end
    end else if (latency != first_output_cycles[due.slots]) begin
      fail($sformatf("coefficient %0d (N = %0d) gave its first output after %0d cycles, earlier ones after %0d",
                     due.coefficient, due.slots, latency, first_output_cycles[due.slots]));
    end
  endfunction

  function automatic void check_east();
    result_t due;
    if (!east_valid) begin
      if (result_follows) begin
        fail($sformatf("coefficient %0d: column %0d not on the cycle after column %0d",
                       expected[0].coefficient, expected[0].column, expected[0].column + 1));
        result_follows = 1'b0;
      end
      if (expected.size() != 0 && cycle - expected[0].first_cycle > longint'(expected[0].slots) + longint'(OVERDUE_CYCLES)) begin
        fatal($sformatf("coefficient %0d: no result %0d cycles after its first slot",
                        expected[0].coefficient, cycle - expected[0].first_cycle));
      end
      return;
    end

    if (expected.size() == 0) begin
      fail($sformatf("east_valid with no result due (east_residue %0d)", east_residue));
      return;
    end

    due = expected.pop_front();
    results_checked++;
    if (east_residue !== due.value) begin
      fail($sformatf("coefficient %0d pass %0d column %0d: east_residue %0d, expected %0d (sum 0x%016h)",
                     due.coefficient, due.pass, due.column, east_residue, due.value, due.sum));
    end
    if (due.column == COLS - 1) begin
      check_latency(due);
    end
    result_follows = due.column != 0;
  endfunction

  function automatic void watch_config();
    int pass;
    int column;
    if (!cfg_valid) return;
    if (open_coefficient || expected.size() != 0 || west_valid) begin
      fail("stimulus: register write while a slot is in the tile");
    end
    pass = int'(cfg_addr[5:4]);
    column = int'(cfg_addr[3:2]);
    if (column >= COLS) return;
    case (cfg_addr[1:0])
      2'b00: shadow_modulus[pass][column] = cfg_data[RES_W-1:0];
      2'b01: shadow_barrett[pass][column][31:0] = cfg_data;
      2'b10: shadow_barrett[pass][column][TILE_MU_W-1:32] = cfg_data[TILE_MU_W-33:0];
      default: ;
    endcase
  endfunction

  function automatic void close_coefficient();
    result_t due;
    logic [RES_W-1:0] modulus;
    if (cycle - last_slot_cycle < longint'(COLS)) begin
      fail("stimulus: coefficients end less than COLS cycles apart");
    end
    last_slot_cycle = cycle;
    for (int k = COLS - 1; k >= 0; k--) begin
      modulus = shadow_modulus[coefficient_pass][k];
      if (!modulus_legal(modulus) || shadow_barrett[coefficient_pass][k] != barrett_constant(modulus)) begin
        fatal($sformatf("stimulus: pass %0d column %0d used without legal registers", coefficient_pass, k));
      end
      due.sum = sums[k];
      due.value = RES_W'(sums[k] % SUM_W'(modulus));
      due.column = k;
      due.pass = coefficient_pass;
      due.slots = coefficient_slots;
      due.coefficient = coefficients;
      due.first_cycle = coefficient_first_cycle;
      expected.push_back(due);
      truncated_classes[corrections_truncated(sums[k], modulus)]++;
      full_classes[corrections_full(sums[k], modulus)]++;
    end
    coefficients++;
    open_coefficient = 1'b0;
  endfunction

  function automatic void watch_west();
    if (!west_valid) begin
      if (open_coefficient) fail("stimulus: gap inside a coefficient");
      return;
    end
    if (west_first) begin
      if (open_coefficient) fail("stimulus: coefficient started inside another");
      open_coefficient = 1'b1;
      coefficient_first_cycle = cycle;
      coefficient_slots = 0;
      coefficient_pass = int'(west_pass);
      for (int k = 0; k < COLS; k++) sums[k] = '0;
    end else if (!open_coefficient) begin
      fail("stimulus: slot outside a coefficient");
      return;
    end
    if (int'(west_pass) != coefficient_pass) fail("stimulus: pass changed inside a coefficient");
    for (int k = 0; k < COLS; k++) begin
      sums[k] = sums[k] + SUM_W'(west_residue) * SUM_W'(west_const[k*RES_W +: RES_W]);
    end
    coefficient_slots++;
    if (coefficient_slots > MAX_SLOTS) fail("stimulus: more than 256 slots in a coefficient");
    if (west_last) close_coefficient();
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) fatal("watchdog expired");
    if (!rst_n) begin
      model_reset();
    end else if (model_armed) begin
      check_east();
      watch_config();
      watch_west();
    end
  end

  // stimulus
  logic [RES_W-1:0] moduli [MAX_PASSES][COLS];
  logic [RES_W-1:0] slot_residue [MAX_SLOTS];
  logic [CONST_W-1:0] slot_const [MAX_SLOTS];

  typedef enum int {UNIFORM, CORNER, HIGH, MAXIMUM, QUIET} operands_e;

  function automatic logic [CONST_W-1:0] random_constants();
    return CONST_W'({$urandom, $urandom, $urandom, $urandom});
  endfunction

  function automatic logic [RES_W-1:0] corner_value();
    case ($urandom_range(7))
      0: return '0;
      1: return RES_W'(1);
      2: return RES_MAX;
      3: return RES_MAX - RES_W'($urandom_range(15));
      4: return RES_W'(1) << $urandom_range(RES_W - 1);
      default: return RES_W'($urandom);
    endcase
  endfunction

  function automatic logic [RES_W-1:0] random_modulus();
    return MODULUS_FLOOR + RES_W'(1) + RES_W'($urandom_range(int'(MODULUS_FLOOR) - 2));
  endfunction

  // every modulus of a configuration differs from the others
  function automatic bit moduli_distinct();
    for (int a = 0; a < MAX_PASSES * COLS; a++) begin
      for (int b = a + 1; b < MAX_PASSES * COLS; b++) begin
        if (moduli[a / COLS][a % COLS] == moduli[b / COLS][b % COLS]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void fill_operands(int slots, operands_e kind);
    for (int i = 0; i < slots; i++) begin
      case (kind)
        UNIFORM: begin
          slot_residue[i] = RES_W'($urandom);
          slot_const[i] = random_constants();
        end
        CORNER: begin
          slot_residue[i] = corner_value();
          for (int k = 0; k < COLS; k++) slot_const[i][k*RES_W +: RES_W] = corner_value();
        end
        HIGH: begin
          slot_residue[i] = RES_W'($urandom);
          for (int k = 0; k < COLS; k++) slot_const[i][k*RES_W +: RES_W] = RES_MAX - RES_W'($urandom_range(4095));
        end
        MAXIMUM: begin
          slot_residue[i] = RES_MAX;
          slot_const[i] = {COLS{RES_MAX}};
        end
        QUIET: begin
          slot_residue[i] = '0;
          slot_const[i] = random_constants();
        end
        default: ;
      endcase
    end
  endfunction

  // one cycle of don't-care inputs, so that the tile must qualify them by their valid
  function automatic void drive_idle();
    rst_n_drive = 1'b1;
    west_valid_drive = 1'b0;
    west_first_drive = 1'($urandom);
    west_last_drive = 1'($urandom);
    west_pass_drive = 2'($urandom);
    west_residue_drive = RES_W'($urandom);
    west_const_drive = random_constants();
    cfg_valid_drive = 1'b0;
    cfg_addr_drive = 6'($urandom);
    cfg_data_drive = $urandom;
  endfunction

  task automatic idle_cycle();
    @(posedge clk);
    drive_idle();
    -> drive_tile;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) idle_cycle();
  endtask

  task automatic write_register(logic [5:0] address, logic [31:0] data);
    @(posedge clk);
    drive_idle();
    cfg_valid_drive = 1'b1;
    cfg_addr_drive = address;
    cfg_data_drive = data;
    -> drive_tile;
  endtask

  task automatic send_slot(int slot, int slots, int pass);
    @(posedge clk);
    drive_idle();
    west_valid_drive = 1'b1;
    west_first_drive = slot == 0;
    west_last_drive = slot == slots - 1;
    west_pass_drive = 2'(pass);
    west_residue_drive = slot_residue[slot];
    west_const_drive = slot_const[slot];
    -> drive_tile;
  endtask

  task automatic send_coefficient(int slots, int pass, int gap);
    for (int i = 0; i < slots; i++) send_slot(i, slots, pass);
    idle(gap);
  endtask

  // rst_n is sampled low on exactly length edges, and the next driven cycle releases it
  task automatic apply_reset(int length = RESET_CYCLES);
    repeat (length) begin
      @(posedge clk);
      drive_idle();
      rst_n_drive = 1'b0;
      -> drive_tile;
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    do begin
      idle_cycle();
      waited++;
    end while ((expected.size() != 0 || open_coefficient) && waited < MAX_SLOTS + OVERDUE_CYCLES);
    if (expected.size() != 0) fatal($sformatf("%0d results still missing", expected.size()));
    idle_cycle();
  endtask

  function automatic logic [5:0] register_address(int pass, int column, int field);
    return {2'(pass), 2'(column), 2'(field)};
  endfunction

  function automatic logic [5:0] ignored_address();
    if (COLS < 4 && $urandom_range(1) == 1) begin
      return {2'($urandom), 2'($urandom_range(3, COLS)), 2'($urandom)};
    end
    return {2'($urandom), 2'($urandom), 2'b11};
  endfunction

  // with noise the three registers of a column go in random order, each may first take a wrong
  // value, and writes to ignored addresses and idle cycles fall in between
  task automatic load_pass(int pass, bit noise);
    logic [TILE_MU_W-1:0] barrett;
    logic [31:0] words [3];
    int order [3];
    for (int k = 0; k < COLS; k++) begin
      barrett = barrett_constant(moduli[pass][k]);
      words[0] = 32'(moduli[pass][k]);
      words[1] = barrett[31:0];
      words[2] = 32'(barrett[TILE_MU_W-1:32]);
      order = '{0, 1, 2};
      if (noise) order.shuffle();
      foreach (order[n]) begin
        if (noise && $urandom_range(3) == 0) write_register(register_address(pass, k, order[n]), $urandom);
        write_register(register_address(pass, k, order[n]), words[order[n]]);
        if (noise) begin
          write_register(ignored_address(), $urandom);
          idle($urandom_range(2));
        end
      end
    end
  endtask

  task automatic load_random_passes(bit noise);
    do begin
      for (int p = 0; p < MAX_PASSES; p++) begin
        for (int k = 0; k < COLS; k++) moduli[p][k] = random_modulus();
      end
    end while (!moduli_distinct());
    for (int p = 0; p < MAX_PASSES; p++) load_pass(p, noise);
  endtask

  function automatic int random_pass();
    return $urandom_range(MAX_PASSES - 1);
  endfunction

  function automatic int no_overlap_gap(int slots);
    return slots < COLS ? COLS - slots : 0;
  endfunction

  // a modulus just above 2^27 whose 2^64 / p has a large fraction makes the truncated estimate
  // fall up to two short, and the remainder of the target sum then steers the count
  function automatic logic [RES_W-1:0] low_modulus();
    logic [RES_W-1:0] modulus;
    logic [127:0] fraction;
    forever begin
      modulus = MODULUS_FLOOR + RES_W'(1) + RES_W'($urandom_range(1 << 20));
      fraction = ((128'd1 << SUM_W) % 128'(modulus)) * 10 / 128'(modulus);
      if (fraction >= 9) return modulus;
    end
  endfunction

  function automatic logic [SUM_W-1:0] target_sum(logic [RES_W-1:0] modulus, logic [127:0] reach, int corrections);
    logic [127:0] sum;
    logic [127:0] remainder;
    logic [127:0] low;
    low = reach - (reach >> 3);
    for (int trial = 0; trial < 100000; trial++) begin
      sum = low + (128'({$urandom, $urandom}) % (reach - low + 1));
      sum = sum - sum % 128'(modulus);
      case (corrections)
        0: remainder = 128'(modulus) - 1 - 128'($urandom_range(32'(modulus) >> 3));
        2: remainder = 128'($urandom_range(32'(modulus) >> 3));
        default: remainder = 128'($urandom_range(32'(modulus) - 1));
      endcase
      sum = sum + remainder;
      if (sum <= reach && corrections_truncated(SUM_W'(sum), modulus) == corrections) return SUM_W'(sum);
    end
    fatal($sformatf("no sum with %0d corrections found for modulus %0d", corrections, modulus));
    return '0;
  endfunction

  localparam int FRACTION_W = SUM_W - RES_W + 1;

  // a sum whose truncated estimate lies 2^-16 to 2^-11 below a whole number and needs no correction.
  // an estimate pushed over that number leaves a negative remainder that no correction can undo.
  function automatic logic [SUM_W-1:0] edge_sum(logic [RES_W-1:0] modulus, logic [127:0] reach);
    logic [127:0] high_part;
    logic [127:0] gap;
    logic [127:0] sum;
    for (int trial = 0; trial < 2000000; trial++) begin
      high_part = 128'({$urandom, $urandom}) & ((128'd1 << $urandom_range(36, 12)) - 1);
      gap = (128'd1 << FRACTION_W) - (high_part * 128'(barrett_constant(modulus))) % (128'd1 << FRACTION_W);
      if (gap < (128'd1 << (FRACTION_W - 16)) || gap > (128'd1 << (FRACTION_W - 11))) continue;
      sum = (high_part << (RES_W - 1)) + 128'($urandom_range(255));
      if (sum <= reach && corrections_truncated(SUM_W'(sum), modulus) == 0) return SUM_W'(sum);
    end
    fatal($sformatf("no sum with its estimate just below a whole number found for modulus %0d", modulus));
    return '0;
  endfunction

  // the first slots carry large residues, then one slot of RES_MAX and one of 1
  function automatic logic [127:0] fill_reach();
    logic [127:0] reach;
    reach = 0;
    for (int i = 0; i < MAX_SLOTS - 2; i++) begin
      slot_residue[i] = RES_MAX - RES_W'($urandom_range(65535));
      reach = reach + 128'(slot_residue[i]) * 128'(RES_MAX);
    end
    slot_residue[MAX_SLOTS-2] = RES_MAX;
    slot_residue[MAX_SLOTS-1] = RES_W'(1);
    return reach + 128'(RES_MAX) * 128'(RES_MAX) + 128'(RES_MAX);
  endfunction

  // a column's constants, chosen greedily so that its sum is exactly the target
  function automatic void fill_column(int column, logic [SUM_W-1:0] target);
    logic [127:0] rest;
    logic [127:0] constant;
    rest = 128'(target);
    for (int i = 0; i < MAX_SLOTS; i++) begin
      constant = rest / 128'(slot_residue[i]);
      if (constant > 128'(RES_MAX)) constant = 128'(RES_MAX);
      slot_const[i][column*RES_W +: RES_W] = RES_W'(constant);
      rest = rest - constant * 128'(slot_residue[i]);
    end
    if (rest != 0) fatal("target sum out of reach");
  endfunction

  function automatic void fill_target(int pass, int first_class);
    logic [127:0] reach;
    reach = fill_reach();
    for (int k = 0; k < COLS; k++) fill_column(k, target_sum(moduli[pass][k], reach, (first_class + k) % 3));
  endfunction

  function automatic void fill_edge(int pass);
    logic [127:0] reach;
    reach = fill_reach();
    for (int k = 0; k < COLS; k++) fill_column(k, edge_sum(moduli[pass][k], reach));
  endfunction

  // runs
  task automatic run_workload();
    load_random_passes(1'b0);
    repeat (1000) begin
      fill_operands(12, UNIFORM);
      send_coefficient(12, random_pass(), 0);
    end
    drain();
    $display("FIGURE first_output_cycles %0d", first_output_cycles[12]);
    $display("FIGURE columns %0d", COLS);
  endtask

  task automatic run_back_to_back();
    load_random_passes(1'b0);
    repeat (400) begin
      fill_operands(COLS, $urandom_range(1) == 1 ? CORNER : UNIFORM);
      send_coefficient(COLS, random_pass(), 0);
    end
    drain();
    repeat (300) begin
      fill_operands(12, $urandom_range(1) == 1 ? CORNER : UNIFORM);
      send_coefficient(12, random_pass(), 0);
    end
    drain();
    $display("FIGURE first_output_cycles %0d", first_output_cycles[12]);
  endtask

  task automatic run_short_n();
    load_random_passes(1'b0);
    for (int slots = 1; slots < COLS; slots++) begin
      repeat (400) begin
        fill_operands(slots, $urandom_range(1) == 1 ? CORNER : UNIFORM);
        send_coefficient(slots, random_pass(), no_overlap_gap(slots));
      end
      repeat (100) begin
        fill_operands(slots, UNIFORM);
        send_coefficient(slots, random_pass(), no_overlap_gap(slots) + $urandom_range(3));
      end
      drain();
    end
  endtask

  task automatic run_wide();
    int pass;
    do begin
      for (int k = 0; k < COLS; k++) begin
        moduli[0][k] = low_modulus();
        moduli[1][k] = RES_MAX - RES_W'($urandom_range(1 << 16));
        moduli[2][k] = random_modulus();
        moduli[3][k] = random_modulus();
      end
      moduli[2][0] = MODULUS_FLOOR + RES_W'(1);
      moduli[2][1] = RES_MAX;
    end while (!moduli_distinct());
    for (int p = 0; p < MAX_PASSES; p++) load_pass(p, 1'b0);

    for (int p = 0; p < MAX_PASSES; p++) begin
      fill_operands(MAX_SLOTS, MAXIMUM);
      send_coefficient(MAX_SLOTS, p, 0);
    end
    fill_operands(MAX_SLOTS, QUIET);
    send_coefficient(MAX_SLOTS, random_pass(), 0);
    fill_operands(MAX_SLOTS, QUIET);
    slot_residue[$urandom_range(MAX_SLOTS - 1)] = RES_W'(1);
    send_coefficient(MAX_SLOTS, random_pass(), 0);
    for (int n = 0; n < 12; n++) begin
      fill_target(0, n);
      send_coefficient(MAX_SLOTS, 0, 0);
    end
    repeat (12) begin
      pass = random_pass();
      fill_operands(MAX_SLOTS, HIGH);
      send_coefficient(MAX_SLOTS, pass, 0);
    end
    for (int n = 0; n < 2 * MAX_PASSES; n++) begin
      fill_edge(n % MAX_PASSES);
      send_coefficient(MAX_SLOTS, n % MAX_PASSES, 0);
    end
    drain();

    for (int n = 0; n < 3; n++) begin
      if (truncated_classes[n] == 0) fail($sformatf("no sum needed %0d corrections of the truncated estimate", n));
    end
    for (int n = 0; n < 2; n++) begin
      if (full_classes[n] == 0) fail($sformatf("no sum needed %0d corrections of the full estimate", n));
    end
  endtask

  task automatic run_passes();
    int slots;
    bit renewed [MAX_PASSES];
    load_random_passes(1'b1);
    for (int round = 0; round < 6; round++) begin
      // new moduli for some passes, the others must keep theirs
      if (round != 0) begin
        for (int p = 0; p < MAX_PASSES; p++) renewed[p] = p == round % MAX_PASSES || $urandom_range(2) == 0;
        do begin
          for (int p = 0; p < MAX_PASSES; p++) begin
            if (renewed[p]) begin
              for (int k = 0; k < COLS; k++) moduli[p][k] = random_modulus();
            end
          end
        end while (!moduli_distinct());
        for (int p = 0; p < MAX_PASSES; p++) begin
          if (renewed[p]) load_pass(p, 1'b1);
        end
        repeat ($urandom_range(4)) write_register(ignored_address(), $urandom);
      end

      slots = round == 0 ? 12 : $urandom_range(COLS, 24);
      for (int n = 0; n < 60; n++) begin
        fill_operands(slots, $urandom_range(1) == 1 ? CORNER : UNIFORM);
        send_coefficient(slots, n < 20 ? n % MAX_PASSES : random_pass(), 0);
      end
      drain();
    end
  endtask

  // power virus: slots of random operands on every cycle at N = COLS, so that every column multiplies and the
  // reducer drains a result in every cycle. the window opens once the first results have left the tile.
  localparam int VIRUS_COEFFICIENTS = 400;
  localparam int VIRUS_FILL = 20;

  bit virus_window = 1'b0;
  realtime virus_from_ns = 0.0;
  realtime virus_to_ns = 0.0;
  longint virus_from_cycle = 0;
  longint virus_cycles = 0;

  task automatic run_virus();
    load_random_passes(1'b0);
    for (int n = 0; n < VIRUS_COEFFICIENTS; n++) begin
      if (n == VIRUS_FILL) begin
        virus_window = 1'b1;
        virus_from_ns = $realtime;
        virus_from_cycle = cycle;
      end
      fill_operands(COLS, UNIFORM);
      send_coefficient(COLS, random_pass(), 0);
    end
    virus_window = 1'b0;
    virus_to_ns = $realtime;
    virus_cycles = cycle - virus_from_cycle;
    if (virus_cycles != longint'((VIRUS_COEFFICIENTS - VIRUS_FILL) * COLS)) begin
      fail($sformatf("virus window of %0d cycles holds a gap", virus_cycles));
    end
    drain();
    $display("FIGURE virus_from_ns %0.3f", virus_from_ns);
    $display("FIGURE virus_to_ns %0.3f", virus_to_ns);
    $display("FIGURE virus_cycles %0d", virus_cycles);
  endtask

  task automatic run_reset();
    int cut;

    // in the middle of a coefficient
    load_random_passes(1'b0);
    cut = $urandom_range(12 * 6, 12 * 9);
    for (int n = 0; n < cut; n++) begin
      if (n % 12 == 0) fill_operands(12, UNIFORM);
      send_slot(n % 12, 12, (n / 12) % MAX_PASSES);
    end
    apply_reset(MIN_RESET_CYCLES);
    load_random_passes(1'b0);
    repeat (40) begin
      fill_operands(12, UNIFORM);
      send_coefficient(12, random_pass(), 0);
    end
    drain();

    // while results leave the tile
    repeat (30) begin
      fill_operands(COLS, UNIFORM);
      send_coefficient(COLS, random_pass(), 0);
    end
    while (expected.size() > COLS + 1) idle_cycle();
    apply_reset(MIN_RESET_CYCLES);
    load_random_passes(1'b1);
    repeat (40) begin
      fill_operands(COLS, CORNER);
      send_coefficient(COLS, random_pass(), 0);
    end
    drain();

    // during a register load
    for (int n = $urandom_range(1, 3 * COLS - 1); n > 0; n--) begin
      write_register(register_address($urandom_range(MAX_PASSES - 1), $urandom_range(COLS - 1), $urandom_range(2)),
                     $urandom);
    end
    apply_reset(MIN_RESET_CYCLES);
    load_random_passes(1'b0);
    repeat (40) begin
      fill_operands(1, UNIFORM);
      send_coefficient(1, random_pass(), no_overlap_gap(1));
    end

    // straight after the last slot, then a single pass loaded
    apply_reset(MIN_RESET_CYCLES);
    for (int k = 0; k < COLS; k++) moduli[2][k] = random_modulus();
    load_pass(2, 1'b0);
    repeat (40) begin
      fill_operands(12, CORNER);
      send_coefficient(12, 2, 0);
    end
    drain();
  endtask

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int p = 0; p < MAX_PASSES; p++) begin
      for (int k = 0; k < COLS; k++) moduli[p][k] = '0;
    end
    apply_reset();

    // the first access after reset is the reset run's own check
    if (test != "reset") idle(4);

    case (test)
      "workload": run_workload();
      "back_to_back": run_back_to_back();
      "short_n": run_short_n();
      "wide": run_wide();
      "passes": run_passes();
      "reset": run_reset();
      "virus": run_virus();
      default: fatal($sformatf("unknown test %s", test));
    endcase
    drain();

    $display("%0d coefficients, %0d results checked", coefficients, results_checked);
    $display("corrections of the truncated estimate: %0d none, %0d one, %0d two",
             truncated_classes[0], truncated_classes[1], truncated_classes[2]);
    $display("corrections of the full estimate: %0d none, %0d one", full_classes[0], full_classes[1]);
    if (results_checked == 0) fail("no result was checked");
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
