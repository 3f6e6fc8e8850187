module bcu_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import bcu_pkg::*;
  import bcu_tb_pkg::*;

  localparam int LIMBS = TILES * COLS;
  localparam int ROWS = 256;
  localparam int SETS = 16;
  localparam int RESET_CYCLES = 8;
  localparam real TCK_PERIOD = 20.0;
  localparam longint RUN_CYCLES = 1500000;
  localparam int STALL_CYCLES = 30000;
  localparam int MAX_ERRORS = 20;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam longint unsigned MODULUS_FLOOR = 64'd1 << 27;
  localparam longint unsigned MODULUS_CEILING = 64'd1 << 28;
  localparam logic [31:0] IDCODE_VALUE = 32'h0BC0_0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST = 4'b1000;
  localparam logic [3:0] IR_ERROR = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int BIST_BITS = 18;
  localparam int CASE_DEPTH = 8192;
  localparam int TRANSFER_BEFORE = 4;
  localparam int TRANSFER_CYCLES = 80;
  localparam int PARK_CYCLES = 2000;

  // macro numbers in the fail map
  localparam logic [MACROS-1:0] MAP_REORDER = 14'b00_0000_0000_0011;
  localparam logic [MACROS-1:0] MAP_SCALED = 14'b00_0000_0000_1100;
  localparam logic [MACROS-1:0] MAP_TABLES = 14'b00_1111_1111_0000;
  localparam logic [MACROS-1:0] MAP_OUTPUT = 14'b11_0000_0000_0000;

  // clocks
  real period_ns = 0.833334;
  logic clk = 1'b0;
  logic tck = 1'b0;
  bit tck_running = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // tck runs free at its own phase and stops only while low
  initial begin
    #(real'($urandom_range(19999, 1)) / 1000.0);
    forever begin
      #(TCK_PERIOD / 2.0);
      if (tck || tck_running)
        tck = ~tck;
    end
  end

  // unit
  logic rst_n = 1'b1;
  logic [127:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_last = 1'b0;
  logic in_ready;
  logic [127:0] out_data;
  logic out_valid;
  logic out_last;
  logic out_ready = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  logic tdo;
  logic error;
  logic scan_enable = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // a write made inside a class method is not seen by Verilator's scheduler as a change of a
  // module variable, so logic fed by such an input would take the new value only at its next clock
  // edge. Procedures set the copies below and trigger drive_pins, so that only module processes
  // write the unit's inputs. A plain copy (assign, always @(copy)) is scheduled as logic and fails
  // the same way, hence the event.
  logic rst_n_drive = 1'b1;
  logic tms_drive = 1'b1;
  logic tdi_drive = 1'b0;
  logic trst_n_drive = 1'b1;
  event drive_pins;

  always @(drive_pins) begin
    rst_n = rst_n_drive;
    tms = tms_drive;
    tdi = tdi_drive;
    trst_n = trst_n_drive;
  end

  bcu dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_last(in_last),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_ready(out_ready),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .error(error),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reporting
  longint cycle = 0;
  int errors = 0;
  string test = "workload";

  // $finish ends the run only after the current time step, so later calls in it stay quiet
  function automatic void fail(string message);
    errors++;
    if (errors > MAX_ERRORS)
      return;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test, errors);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL: %s", test);
    $finish;
  endfunction

  // packets, setups and expected beats
  typedef struct {
    int n;
    int k;
    int passes;
    int base [4];
    longint unsigned scaler_modulus [SETS];
    longint unsigned scaler_mu [SETS];
    longint unsigned scaler_factor [SETS];
    longint unsigned tile_modulus [4][TILES][COLS];
    longint unsigned tile_mu [4][TILES][COLS];
  } setup_t;

  typedef struct {
    logic [127:0] data;
    bit last;
    bit first;
    bit dropped;
    bit configured;
  } beat_t;

  typedef struct {
    logic [127:0] data;
    bit last;
    bit unknown;
    int block;
    int beat;
    int group;
  } expect_t;

  beat_t pending [$];
  expect_t expected [$];

  // the unit as the manual describes it, at packet level
  setup_t setup;
  bit configured;
  logic [27:0] table_data [TILES][ROWS][COLS];
  bit table_known [TILES][ROWS];
  bit lenient;
  int packets;
  int blocks;
  int groups;
  int group_cycles [int];
  int group_lag [int];
  longint group_start [int];

  // stream driver and monitor
  typedef enum int {RUNNING, ENTERING, HELD, LEAVING} reset_phase_t;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW, READY_STEP, READY_PHASE, READY_AFTER} ready_mode_t;

  reset_phase_t reset_phase = ENTERING;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 60;
  int ready_period = 2;
  int ready_low = 1;
  int gap_percent = 0;
  int step = 0;
  int gap_phase = -1;
  int stall_phase = -1;
  int input_position = 0;
  int output_position = 0;
  bit gap_taken = 1'b0;
  bit stall_taken = 1'b0;
  bit outputs_unchecked = 1'b0;
  bit output_held = 1'b0;
  logic [127:0] held_data;
  logic held_last;
  longint last_progress = 0;
  longint input_beats = 0;
  longint output_beats = 0;
  bit error_expected = 1'b0;
  longint error_settle = NEVER;
  bit error_after_next = 1'b0;
  longint quiet_from = NEVER;
  longint quiet_until = 0;

  // TAP
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR,
    UPDATE_DR, SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  tap_state_t tap_state = TEST_LOGIC_RESET;
  bit tap_fresh = 1'b1;
  int tap_updates = 0;
  longint tap_update_cycle = 0;

  localparam logic [BIST_BITS-1:0] STATUS_ALL = '1;
  localparam logic [BIST_BITS-1:0] STATUS_HANDSHAKE = 18'b0111;
  localparam logic [BIST_BITS-1:0] STATUS_PASSED = 18'b0010;
  localparam logic [BIST_BITS-1:0] STATUS_REJECTED = 18'b0110;
  localparam logic [BIST_BITS-1:0] STATUS_FAILURES = 18'h3fff8;

  // the reference model's case files, cross-checked against the manual's arithmetic
  logic [131:0] case_stream [CASE_DEPTH];
  logic [131:0] case_output [CASE_DEPTH];
  string case_names [6] = '{"modup_n12", "moddown_k12_l24", "modup_two_pass", "modup_four_pass", "modup_n2", "dropped_packets"};

  // power-virus window: three blocks of output, while later blocks still enter
  localparam int VIRUS_BLOCKS = 7;
  localparam int VIRUS_FIRST_BLOCK = 2;
  localparam int VIRUS_WINDOW_BLOCKS = 3;

  bit virus_window = 1'b0;
  realtime virus_from_ns = 0.0;
  realtime virus_to_ns = 0.0;
  longint virus_block_beats = 0;
  longint virus_out_beats = 0;
  longint virus_cycles = 0;
  longint virus_window_out = 0;
  longint virus_window_in = 0;

  // the procedures sit in a class because Verilator inlines module tasks into the calling process,
  // and one process holding every test makes a coroutine too large to compile
  class Steps;

    static function int slot_width(int n);
      return n > COLS ? n : COLS;
    endfunction

    static function int group_size(int n);
      int size = 1;
      while (2 * size * slot_width(n) <= ROWS)
        size *= 2;
      return size;
    endfunction

    // extra cycles in all over the first block's group intervals after an idle stack, from the manual
    static function int first_block_lag(int n);
      case (n)
        4: return 126;
        5: return 57;
        default: return 0;
      endcase
    endfunction

    static function bit modulus_ok(longint unsigned modulus);
      return modulus > MODULUS_FLOOR && modulus < MODULUS_CEILING;
    endfunction

    static function bit setup_ok(setup_t candidate);
      if (candidate.n < 1 || candidate.n > ROWS || candidate.k > SETS || candidate.k > candidate.n)
        return 1'b0;
      if (candidate.passes < 1 || candidate.passes > 4)
        return 1'b0;
      for (int set = 0; set < candidate.k; set++)
        if (!modulus_ok(candidate.scaler_modulus[set]))
          return 1'b0;
      for (int pass = 0; pass < candidate.passes; pass++) begin
        if (candidate.base[pass] + candidate.n > ROWS)
          return 1'b0;
        for (int tile = 0; tile < TILES; tile++)
          for (int column = 0; column < COLS; column++)
            if (!modulus_ok(candidate.tile_modulus[pass][tile][column]))
              return 1'b0;
      end
      return 1'b1;
    endfunction

    static function setup_t decode_setup(beat_t beats [$]);
      setup_t decoded;
      logic [127:0] word;
      word = beats[1].data;
      decoded.n = int'(word[8:0]);
      decoded.k = int'(word[36:32]);
      decoded.passes = int'(word[66:64]);
      for (int pass = 0; pass < 4; pass++)
        decoded.base[pass] = int'(word[96 + 8 * pass +: 8]);
      for (int set = 0; set < SETS; set++) begin
        word = beats[2 + set].data;
        decoded.scaler_modulus[set] = longint'(word[31:0]);
        decoded.scaler_mu[set] = longint'(word[60:32]);
        decoded.scaler_factor[set] = longint'(word[91:64]);
      end
      for (int pass = 0; pass < 4; pass++)
        for (int tile = 0; tile < TILES; tile++)
          for (int column = 0; column < COLS; column++) begin
            word = beats[18 + (8 * pass + tile) * COLS + column].data;
            decoded.tile_modulus[pass][tile][column] = longint'(word[31:0]);
            decoded.tile_mu[pass][tile][column] = {27'd0, word[68:64], word[63:32]};
          end
      return decoded;
    endfunction

    static function longint unsigned residue(logic [127:0] word, int lane);
      return longint'(word[32 * lane +: 28]);
    endfunction

    // output limbs of one block, in the order of the output stream
    static function void model_block(beat_t beats [$]);
      int n = setup.n;
      int size = group_size(n);
      int count = 4 * size;
      int beat = 0;
      bit unknown = 1'b0;
      longint unsigned scaled [] = new[count * n];
      logic [127:0] word;
      longint unsigned sum;
      int tile;

      for (int coefficient = 0; coefficient < count; coefficient++)
        for (int slot = 0; slot < n; slot++) begin
          longint unsigned x = residue(beats[1 + slot * size + coefficient / 4].data, coefficient % 4);
          scaled[coefficient * n + slot] = slot < setup.k
              ? (x * setup.scaler_factor[slot]) % setup.scaler_modulus[slot] : x;
        end

      for (int pass = 0; pass < setup.passes; pass++)
        for (int slot = 0; slot < n; slot++)
          for (int t = 0; t < TILES; t++)
            if (!table_known[t][setup.base[pass] + slot])
              unknown = 1'b1;
      if (unknown && !lenient)
        fatal($sformatf("bench: block %0d reads table rows that were never loaded", blocks));

      // below N = 2 * COLS the output stream, at one beat a cycle, sets the pace
      for (int group = 0; group < 4; group++) begin
        group_cycles[groups] = size * setup.passes * (slot_width(n) > 2 * COLS ? slot_width(n) : 2 * COLS);
        group_lag[groups] = first_block_lag(n);
        for (int pass = 0; pass < setup.passes; pass++)
          for (int coefficient = group * size; coefficient < (group + 1) * size; coefficient++)
            for (int column = 0; column < COLS; column++)
              for (int half = 0; half < 2; half++) begin
                word = '0;
                for (int lane = 0; lane < 4; lane++) begin
                  tile = 4 * half + lane;
                  sum = 0;
                  for (int slot = 0; slot < n; slot++)
                    sum += scaled[coefficient * n + slot] * longint'(table_data[tile][setup.base[pass] + slot][column]);
                  word[32 * lane +: 28] = 28'(sum % setup.tile_modulus[pass][tile][column]);
                end
                expected.push_back('{data: word, last: beat == 2 * COLS * setup.passes * count - 1, unknown: unknown,
                                     block: blocks, beat: beat, group: beat % (2 * COLS * setup.passes * size) == 0 ? groups : -1});
                beat++;
              end
        groups++;
      end
      blocks++;
    endfunction

    static function bit model_packet(beat_t beats [$]);
      logic [127:0] head = beats[0].data;
      int length = int'(head[31:16]);
      if (beats.size() - 1 != length)
        return 1'b0;
      case (head[3:0])
        OP_DATA: begin
          if (!configured || length != setup.n * group_size(setup.n))
            return 1'b0;
          model_block(beats);
          return 1'b1;
        end
        OP_CONFIG: begin
          setup_t candidate;
          if (length != CONFIG_BEATS)
            return 1'b0;
          candidate = decode_setup(beats);
          if (!setup_ok(candidate))
            return 1'b0;
          setup = candidate;
          configured = 1'b1;
          return 1'b1;
        end
        OP_TABLE: begin
          int first = int'(head[39:32]);
          int t = int'(head[42:40]);
          if (length < 1 || first + length > ROWS)
            return 1'b0;
          for (int row = 0; row < length; row++) begin
            for (int column = 0; column < COLS; column++)
              table_data[t][first + row][column] = beats[1 + row].data[32 * column +: 28];
            table_known[t][first + row] = 1'b1;
          end
          return 1'b1;
        end
        default: return 1'b0;
      endcase
    endfunction

    static function void forget_tables();
      for (int t = 0; t < TILES; t++)
        for (int row = 0; row < ROWS; row++)
          table_known[t][row] = 1'b0;
    endfunction

    static function void forget_all();
      configured = 1'b0;
      forget_tables();
    endfunction

    // accept: 1 when the manual accepts the packet, 0 when it drops it, -1 either
    static function bit send(beat_t beats [$], int accept = 1);
      bit accepted = model_packet(beats);
      if (accept >= 0 && accepted != accept[0])
        fatal($sformatf("bench: packet %0d (opcode %0d, %0d beats) is %s by the manual's rules", packets,
                        beats[0].data[3:0], beats.size(), accepted ? "accepted" : "dropped"));
      foreach (beats[i]) begin
        beats[i].first = i == 0;
        beats[i].last = i == beats.size() - 1;
        beats[i].dropped = !accepted;
        beats[i].configured = accepted && beats[0].data[3:0] == OP_CONFIG && i == beats.size() - 1;
        pending.push_back(beats[i]);
      end
      packets++;
      return accepted;
    endfunction

    // packet builders
    static function logic [127:0] noise();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    static function logic [31:0] lane(longint unsigned value);
      return {4'($urandom), 28'(value)};
    endfunction

    static function logic [127:0] header(int opcode, int length, int t = 0, int first = 0);
      logic [127:0] word = noise();
      word[3:0] = 4'(opcode);
      word[31:16] = 16'(length);
      if (opcode == OP_TABLE) begin
        word[39:32] = 8'(first);
        word[42:40] = 3'(t);
      end
      return word;
    endfunction

    static function void add(ref beat_t beats [$], input logic [127:0] word);
      beats.push_back('{data: word, last: 1'b0, first: 1'b0, dropped: 1'b0, configured: 1'b0});
    endfunction

    static function void setup_beats(ref beat_t beats [$], input setup_t value, input int length = CONFIG_BEATS);
      logic [127:0] word;
      logic [127:0] payload [$];
      word = '0;
      word[8:0] = 9'(value.n);
      word[36:32] = 5'(value.k);
      word[66:64] = 3'(value.passes);
      for (int pass = 0; pass < 4; pass++)
        word[96 + 8 * pass +: 8] = 8'(value.base[pass]);
      payload.push_back(word);
      for (int set = 0; set < SETS; set++) begin
        word = noise();
        word[31:0] = 32'(value.scaler_modulus[set]);
        word[63:32] = {3'd0, 29'(value.scaler_mu[set])};
        word[95:64] = {4'd0, 28'(value.scaler_factor[set])};
        payload.push_back(word);
      end
      for (int pass = 0; pass < 4; pass++)
        for (int tile = 0; tile < TILES; tile++)
          for (int column = 0; column < COLS; column++) begin
            word = noise();
            word[31:0] = 32'(value.tile_modulus[pass][tile][column]);
            word[63:32] = 32'(value.tile_mu[pass][tile][column]);
            word[95:64] = {27'd0, 5'(value.tile_mu[pass][tile][column] >> 32)};
            payload.push_back(word);
          end
      add(beats, header(OP_CONFIG, CONFIG_BEATS));
      for (int index = 0; index < length; index++)
        add(beats, index < payload.size() ? payload[index] : noise());
    endfunction

    static function void table_beats(ref beat_t beats [$], input int t, input int first, input logic [27:0] rows [][COLS]);
      logic [127:0] word;
      add(beats, header(OP_TABLE, rows.size(), t, first));
      foreach (rows[row]) begin
        word = noise();
        for (int column = 0; column < COLS; column++)
          word[32 * column +: 32] = lane(rows[row][column]);
        add(beats, word);
      end
    endfunction

    // x holds coefficient c, slot i at c * n + i
    static function void block_beats(ref beat_t beats [$], input int n, input longint unsigned x []);
      int size = group_size(n);
      logic [127:0] word;
      add(beats, header(OP_DATA, n * size));
      for (int slot = 0; slot < n; slot++)
        for (int beat = 0; beat < size; beat++) begin
          for (int column = 0; column < 4; column++)
            word[32 * column +: 32] = lane(x[(4 * beat + column) * n + slot]);
          add(beats, word);
        end
    endfunction

    // random setups and traffic
    static function longint unsigned random_modulus();
      return MODULUS_FLOOR + 1 + longint'($urandom_range(32'((1 << 27) - 3), 0));
    endfunction

    static function longint unsigned scaler_mu_of(longint unsigned modulus);
      return (64'd1 << 56) / modulus;
    endfunction

    // floor(2^64 / p) from the widest word is exact, because no modulus in range divides 2^64
    static function longint unsigned tile_mu_of(longint unsigned modulus);
      return 64'hffff_ffff_ffff_ffff / modulus;
    endfunction

    static function void set_scaler(ref setup_t value, input int set, input longint unsigned modulus);
      value.scaler_modulus[set] = modulus;
      value.scaler_mu[set] = modulus == 0 ? 0 : scaler_mu_of(modulus);
    endfunction

    static function void set_tile(ref setup_t value, input int pass, input int tile, input int column, input longint unsigned modulus);
      value.tile_modulus[pass][tile][column] = modulus;
      value.tile_mu[pass][tile][column] = modulus == 0 ? 0 : tile_mu_of(modulus);
    endfunction

    static function setup_t random_setup(int n, int k, int passes);
      setup_t value;
      value.n = n;
      value.k = k;
      value.passes = passes;
      for (int pass = 0; pass < 4; pass++)
        value.base[pass] = pass < passes ? $urandom_range(ROWS - n, 0) : $urandom_range(255, 0);
      for (int set = 0; set < SETS; set++) begin
        set_scaler(value, set, random_modulus());
        value.scaler_factor[set] = longint'($urandom_range(32'hfff_ffff, 0));
      end
      for (int pass = 0; pass < 4; pass++)
        for (int tile = 0; tile < TILES; tile++)
          for (int column = 0; column < COLS; column++)
            set_tile(value, pass, tile, column, random_modulus());
      return value;
    endfunction

    static function void send_setup(setup_t value, int accept = 1);
      beat_t beats [$];
      setup_beats(beats, value);
      void'(send(beats, accept));
    endfunction

    static function void send_rows(int t, int first, logic [27:0] rows [][COLS], int accept = 1);
      beat_t beats [$];
      table_beats(beats, t, first, rows);
      void'(send(beats, accept));
    endfunction

    static function void send_random_rows(int first, int count);
      logic [27:0] rows [][COLS];
      for (int t = 0; t < TILES; t++) begin
        rows = new[count];
        foreach (rows[row])
          for (int column = 0; column < COLS; column++)
            rows[row][column] = 28'($urandom);
        send_rows(t, first, rows);
      end
    endfunction

    // random constants in every row that the setup's passes read
    static function void send_tables(setup_t value);
      for (int pass = 0; pass < value.passes; pass++)
        send_random_rows(value.base[pass], value.n);
    endfunction

    // residues below each scaled slot's modulus, any 28-bit value elsewhere
    static function void send_block(int extreme = 0);
      int n = setup.n;
      int count = 4 * group_size(n);
      longint unsigned x [] = new[count * n];
      beat_t beats [$];
      foreach (x[index]) begin
        int slot = index % n;
        longint unsigned limit = slot < setup.k ? setup.scaler_modulus[slot] : MODULUS_CEILING;
        x[index] = extreme == 1 ? limit - 1 : longint'($urandom_range(32'(limit - 1), 0));
      end
      block_beats(beats, n, x);
      void'(send(beats, 1));
    endfunction

    static function void flush_streams();
      pending.delete();
      expected.delete();
      output_held = 1'b0;
      input_position = 0;
      output_position = 0;
    endfunction

    static function void note_input(beat_t beat);
      input_beats++;
      if (error_after_next && !beat.configured) begin
        error_after_next = 1'b0;
        error_settle = cycle + 5;
      end
      if (beat.dropped && beat.first)
        error_settle = NEVER;
      if (beat.dropped && beat.last) begin
        error_expected = 1'b1;
        error_settle = cycle + 5;
      end
      if (beat.configured) begin
        error_expected = 1'b0;
        error_after_next = 1'b1;
        error_settle = NEVER;
      end
    endfunction

    static function void note_output();
      expect_t want;
      output_beats++;
      if (outputs_unchecked)
        return;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected output beat %h (last %b)", out_data, out_last));
        return;
      end
      want = expected.pop_front();
      if (want.group >= 0)
        group_start[want.group] = cycle;
      if (out_data !== want.data || out_last !== want.last)
        fail($sformatf("mismatch in block %0d beat %0d: out_data %h last %b, expected %h last %b",
                       want.block, want.beat, out_data, out_last, want.data, want.last));
    endfunction

    static task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    static task wait_sent(int limit = 200000);
      int waited = 0;
      while ((pending.size() > 0 || in_valid) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("time-out: %0d input beats still queued", pending.size()));
    endtask

    static task wait_drained(int limit = 200000);
      int waited = 0;
      while ((pending.size() > 0 || in_valid || expected.size() > 0) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("time-out: %0d input beats queued and %0d output beats expected", pending.size(), expected.size()));
      wait_cycles(8);
    endtask

    // core reset at a random point in a cycle, for exactly the given number of rising edges
    static task core_reset(int length = RESET_CYCLES, bit at_once = 1'b0);
      if (!at_once)
        #(period_ns * real'($urandom_range(90, 10)) / 100.0);
      rst_n_drive = 1'b0;
      -> drive_pins;
      reset_phase = ENTERING;
      flush_streams();
      forget_all();
      error_after_next = 1'b0;
      repeat (4) @(posedge clk);
      reset_phase = HELD;
      repeat (length - 4) @(posedge clk);
      #(period_ns * real'($urandom_range(90, 10)) / 100.0);
      rst_n_drive = 1'b1;
      -> drive_pins;
      reset_phase = LEAVING;
      repeat (2) @(posedge clk);
      reset_phase = RUNNING;
      error_expected = 1'b0;
      error_settle = cycle;
    endtask

    static task tap_clock(bit mode, bit data, output bit sampled);
      @(negedge tck);
      tms_drive = mode;
      tdi_drive = data;
      -> drive_pins;
      @(posedge tck);
      sampled = tdo;
      #1.0;
    endtask

    static task tap_idle(int count = 1);
      bit sampled;
      repeat (count) tap_clock(1'b0, 1'b0, sampled);
    endtask

    static task tap_reset_by_tms();
      bit sampled;
      repeat (5) tap_clock(1'b1, 1'b0, sampled);
      tap_clock(1'b0, 1'b0, sampled);
      if (tap_state != RUN_TEST_IDLE)
        fatal("bench: the TAP model is lost after five TMS ones");
    endtask

    static task tap_ir(logic [3:0] code);
      bit sampled;
      logic [3:0] captured;
      if (tap_state == TEST_LOGIC_RESET)
        tap_clock(1'b0, 1'b0, sampled);
      tap_clock(1'b1, 1'b0, sampled);
      tap_clock(1'b1, 1'b0, sampled);
      tap_clock(1'b0, 1'b0, sampled);
      tap_clock(1'b0, 1'b0, sampled);
      for (int index = 0; index < 4; index++) begin
        tap_clock(index == 3, code[index], sampled);
        captured[index] = sampled;
      end
      tap_clock(1'b1, 1'b0, sampled);
      tap_clock(1'b0, 1'b0, sampled);
      if (captured !== 4'b0001)
        fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
    endtask

    static task tap_dr(logic [63:0] value, int length, output logic [63:0] captured);
      bit sampled;
      captured = '0;
      if (tap_state == TEST_LOGIC_RESET)
        tap_clock(1'b0, 1'b0, sampled);
      tap_clock(1'b1, 1'b0, sampled);
      tap_clock(1'b0, 1'b0, sampled);
      tap_clock(1'b0, 1'b0, sampled);
      for (int index = 0; index < length; index++) begin
        tap_clock(index == length - 1, value[index], sampled);
        captured[index] = sampled;
      end
      tap_clock(1'b1, 1'b0, sampled);
      tap_update_cycle = cycle;
      tap_updates++;
      tap_clock(1'b0, 1'b0, sampled);
    endtask

    static task check_idcode(string when);
      logic [63:0] captured;
      tap_dr(64'd0, 32, captured);
      if (captured[31:0] !== IDCODE_VALUE)
        fail($sformatf("IDCODE %s reads %h, expected %h", when, captured[31:0], IDCODE_VALUE));
    endtask

    static task check_error_register(bit value);
      logic [63:0] captured;
      tap_ir(IR_ERROR);
      tap_dr(64'd0, 1, captured);
      if (captured[0] !== value)
        fail($sformatf("TAP ERROR register reads %b, the error bit is %b", captured[0], value));
    endtask

    // BIST status fields
    static function string status_text(logic [BIST_BITS-1:0] status);
      return $sformatf("busy %b done %b rejected %b fail %b map %b", status[0], status[1], status[2], status[3], status[17:4]);
    endfunction

    static task bist_shift(bit request, output logic [BIST_BITS-1:0] status);
      logic [63:0] captured;
      tap_dr({63'd0, request}, BIST_BITS, captured);
      status = captured[BIST_BITS-1:0];
    endtask

    static task bist_wait(output logic [BIST_BITS-1:0] status, input int limit_us = 80);
      realtime start = $realtime;
      tap_ir(IR_BIST);
      bist_shift(1'b0, status);
      while (status[0] === 1'b1 && $realtime - start < limit_us * 1000.0) begin
        #1000.0;
        bist_shift(1'b0, status);
      end
      if (status[0] !== 1'b0)
        fail($sformatf("BIST request still outstanding after %0d us: %s", limit_us, status_text(status)));
    endtask

    static task check_status(logic [BIST_BITS-1:0] status, logic [BIST_BITS-1:0] want, logic [BIST_BITS-1:0] care, string what);
      if ((status & care) !== (want & care))
        fail($sformatf("%s: BIST status %s, expected %s", what, status_text(status), status_text(want)));
    endtask

    // first_group opens a block on an idle stack, whose first groups may lag as the manual allows
    static task check_intervals(int first_group, int last_group, string what);
      longint interval;
      longint lag = 0;
      for (int group = first_group + 1; group <= last_group; group++) begin
        interval = group_start[group] - group_start[group - 1];
        if (group < first_group + 4 && group_lag[group] > 0 && interval >= group_cycles[group])
          lag += interval - group_cycles[group];
        else if (interval != group_cycles[group])
          fail($sformatf("%s: group %0d began %0d cycles after group %0d, expected %0d", what, group,
                         interval, group - 1, group_cycles[group]));
      end
      if (lag > group_lag[first_group])
        fail($sformatf("%s: the first block's groups lag by %0d cycles in all, at most %0d allowed", what, lag,
                       group_lag[first_group]));
    endtask

    // a random block for a setup that need not be in force yet
    static function void make_block(ref beat_t beats [$], input setup_t value);
      int count = 4 * group_size(value.n);
      longint unsigned x [] = new[count * value.n];
      foreach (x[index]) begin
        int slot = index % value.n;
        x[index] = longint'($urandom_range(32'((slot < value.k ? value.scaler_modulus[slot] : MODULUS_CEILING) - 1), 0));
      end
      block_beats(beats, value.n, x);
    endfunction

    // beats that the reset will discard, so the model never sees them
    static function void offer_raw(beat_t beats [$]);
      foreach (beats[i]) begin
        beats[i].last = 1'b0;
        pending.push_back(beats[i]);
      end
    endfunction

    static task run_workload();
      setup_t value = random_setup(12, 12, 1);
      send_setup(value);
      send_tables(value);
      for (int block = 0; block < 8; block++)
        send_block();
      wait_drained();
      check_intervals(0, groups - 1, "workload");
      begin
        real figure = real'(group_start[groups - 1] - group_start[0]) / real'((groups - 1) * group_size(12));
        $display("FIGURE cycles_per_coefficient %0.3f", figure);
        if (figure > 12.0)
          fail($sformatf("%0.3f cycles a coefficient over %0d groups, at most 12 allowed", figure, groups));
      end
    endtask

    // extension slots first, then one own-limb row per output limb, zero elsewhere
    static task run_moddown();
      int extension = 12;
      setup_t value = random_setup(extension + LIMBS, extension, 1);
      logic [27:0] rows [][COLS];
      send_setup(value);
      for (int t = 0; t < TILES; t++) begin
        rows = new[value.n];
        foreach (rows[slot])
          for (int column = 0; column < COLS; column++)
            rows[slot][column] = slot < extension || slot == extension + 8 * column + t ? 28'($urandom) : 28'd0;
        send_rows(t, value.base[0], rows);
      end
      for (int block = 0; block < 3; block++)
        send_block();
      wait_drained();
      check_intervals(0, groups - 1, "moddown");

      ready_mode = READY_RANDOM;
      ready_percent = 50;
      gap_percent = 40;
      send_block();
      send_block(1);
      wait_drained();
      ready_mode = READY_ALWAYS;
      gap_percent = 0;
    endtask

    static task run_passes();
      setup_t value;
      int first;

      value = random_setup(12, 12, 2);
      send_setup(value);
      send_tables(value);
      first = groups;
      send_block();
      send_block();
      wait_drained();
      check_intervals(first, groups - 1, "two passes");

      value = random_setup(12, 12, 4);
      value.base = '{0, 12, 100, 244};
      send_setup(value);
      send_tables(value);
      first = groups;
      send_block();
      send_block();
      wait_drained();
      check_intervals(first, groups - 1, "four passes");

      // at N = 2 * COLS the stream reads the bank that the stack is still writing
      value = random_setup(2 * COLS, 2 * COLS, 2);
      send_setup(value);
      send_tables(value);
      first = groups;
      send_block();
      send_block();
      wait_drained();
      check_intervals(first, groups - 1, "N = 2 * COLS, two passes");

      value = random_setup(36, 12, 3);
      send_setup(value);
      send_tables(value);
      ready_mode = READY_RANDOM;
      ready_percent = 40;
      gap_percent = 50;
      send_block();
      wait_drained();
      ready_mode = READY_ALWAYS;
      gap_percent = 0;
    endtask

    static task run_short_n();
      setup_t value;
      int first;

      value = random_setup(1, 1, 1);
      send_setup(value);
      send_tables(value);
      first = groups;
      send_block();
      send_block();
      wait_drained();
      check_intervals(first, groups - 1, "N = 1");

      value = random_setup(2, 2, 2);
      send_setup(value);
      send_tables(value);
      first = groups;
      send_block();
      send_block();
      wait_drained();
      check_intervals(first, groups - 1, "N = 2, two passes");

      // between COLS and 2 * COLS the first block after an idle stack may lag
      value = random_setup(4, 4, 1);
      send_setup(value);
      send_tables(value);
      first = groups;
      send_block();
      send_block();
      wait_drained();
      check_intervals(first, groups - 1, "N = 4");

      value = random_setup(5, 3, 2);
      send_setup(value);
      send_tables(value);
      first = groups;
      send_block();
      send_block();
      wait_drained();
      check_intervals(first, groups - 1, "N = 5, two passes");

      value = random_setup(2, 0, 1);
      send_setup(value);
      send_tables(value);
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      gap_percent = 30;
      send_block();
      value = random_setup(COLS, 1, 1);
      send_setup(value);
      send_tables(value);
      send_block();
      wait_drained();
      ready_mode = READY_ALWAYS;
      gap_percent = 0;
    endtask

    // a block waits in the output banks while the next configuration changes every size
    static task run_reconfig();
      setup_t first = random_setup(12, 12, 1);
      setup_t second = random_setup(36, 12, 1);
      setup_t third = random_setup(12, 12, 2);
      longint seen;
      second.base[0] = first.base[0] < ROWS - 36 ? first.base[0] : ROWS - 36;
      third.base[0] = first.base[0];

      ready_mode = READY_LOW;
      send_setup(first);
      send_tables(first);
      send_block();
      send_setup(second);
      send_tables(second);
      send_block();
      send_setup(third);
      send_tables(third);
      send_block();
      wait_cycles(3000);

      seen = output_beats;
      ready_mode = READY_ALWAYS;
      while (output_beats < seen + 3 * 2 * COLS * group_size(12) && expected.size() > 0)
        @(posedge clk);
      ready_mode = READY_LOW;
      wait_cycles(2500);
      ready_mode = READY_ALWAYS;
      wait_cycles(200);
      ready_mode = READY_LOW;
      wait_cycles(1500);
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      wait_drained();

      // a table change straight behind a block that reads the same rows
      send_block();
      send_tables(third);
      send_block();
      wait_drained();
      ready_mode = READY_ALWAYS;

      // in_valid low once before every beat position of a packet, header and last beat included, and then
      // out_ready low once at every beat position of a block's output
      step = 8;
      for (int phase = 0; phase < 2 * step; phase++) begin
        gap_phase = phase < step ? phase : -1;
        stall_phase = phase < step ? -1 : phase - step;
        ready_mode = phase < step ? READY_ALWAYS : READY_STEP;
        send_setup(first);
        send_tables(first);
        send_block();
        wait_drained();
      end
      gap_phase = -1;
      stall_phase = -1;
      ready_mode = READY_ALWAYS;
    endtask

    // dropped packets of every kind, each followed by traffic under the old tables and configuration
    static task run_bad_packets();
      setup_t value = random_setup(12, 12, 1);
      setup_t other = random_setup(36, 12, 2);
      beat_t beats [$];
      beat_t cut [$];
      logic [27:0] rows [][COLS];
      int opcodes [4] = '{0, 4, 7, 15};
      int lengths [3] = '{191, 384, 0};
      int config_lengths [2] = '{CONFIG_BEATS - 1, CONFIG_BEATS + 1};
      value.base[0] = ROWS - 12;

      make_block(beats, value);
      void'(send(beats, 0));
      wait_sent();
      wait_cycles(8);
      check_error_register(1'b1);

      send_setup(value);
      send_tables(value);
      send_block();
      wait_drained();
      check_error_register(1'b0);

      // data: in_last on payload beat 100 of 192, then a block at once
      beats.delete();
      make_block(beats, value);
      cut = beats[0:100];
      void'(send(cut, 0));
      send_block();

      // data: eight beats past the header's length
      beats.delete();
      make_block(beats, value);
      for (int extra = 0; extra < 8; extra++)
        add(beats, noise());
      void'(send(beats, 0));
      send_block();

      // unknown opcodes, with and without payload
      foreach (opcodes[index]) begin
        int length;
        length = index == 0 ? 0 : $urandom_range(20, 1);
        beats.delete();
        add(beats, header(opcodes[index], length));
        for (int beat = 0; beat < length; beat++)
          add(beats, noise());
        void'(send(beats, 0));
      end
      send_block();

      // data lengths other than N * S, counted right
      foreach (lengths[index]) begin
        beats.delete();
        add(beats, header(OP_DATA, lengths[index]));
        for (int beat = 0; beat < lengths[index]; beat++)
          add(beats, noise());
        void'(send(beats, 0));
      end
      send_block();
      wait_drained();
      check_error_register(1'b1);

      // table packets: cut short, too long, past the last row, empty
      rows = new[12];
      foreach (rows[row])
        for (int column = 0; column < COLS; column++)
          rows[row][column] = 28'($urandom);
      beats.delete();
      table_beats(beats, 3, ROWS - 12, rows);
      cut = beats[0:6];
      void'(send(cut, 0));
      send_block();
      beats.delete();
      table_beats(beats, 6, ROWS - 12, rows);
      beats[0].data[31:16] = 16'd4;
      void'(send(beats, 0));
      send_block();
      beats.delete();
      rows = new[7](rows);
      table_beats(beats, 5, ROWS - 6, rows);
      void'(send(beats, 0));
      beats.delete();
      add(beats, header(OP_TABLE, 0, 2, ROWS - 12));
      void'(send(beats, 0));
      send_block();

      // configuration packets: cut short, too long, of a length other than 17 + 32 * COLS, rejected
      beats.delete();
      setup_beats(beats, other, 60);
      void'(send(beats, 0));
      send_block();
      beats.delete();
      setup_beats(beats, other, CONFIG_BEATS + 1);
      void'(send(beats, 0));
      send_block();
      foreach (config_lengths[index]) begin
        beats.delete();
        setup_beats(beats, other, config_lengths[index]);
        beats[0].data[31:16] = 16'(config_lengths[index]);
        void'(send(beats, 0));
      end
      send_block();
      other.n = 0;
      send_setup(other, 0);
      send_block();
      wait_drained();
      check_error_register(1'b1);

      // an accepted configuration clears the error bit
      send_setup(value);
      send_block();
      wait_drained();
      check_error_register(1'b0);

      // the same again under back-pressure and gaps
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      gap_percent = 30;
      send_block();
      beats.delete();
      make_block(beats, value);
      cut = beats[0:150];
      void'(send(cut, 0));
      send_random_rows(ROWS - 12, 12);
      beats.delete();
      add(beats, header(9, 3));
      repeat (3) add(beats, noise());
      void'(send(beats, 0));
      send_block();
      wait_drained();
      ready_mode = READY_ALWAYS;
      gap_percent = 0;
    endtask

    // every bound of the configuration just inside and just outside
    static task try_setup(setup_t value, bit accept, int traffic = 1, int extreme = 0);
      send_setup(value, accept);
      repeat (traffic) send_block(extreme);
      wait_drained();
    endtask

    static task run_bounds();
      setup_t good = random_setup(12, 12, 1);
      setup_t trial;
      setup_t wrong;
      logic [27:0] rows [][COLS];
      beat_t beats [$];

      send_setup(good);
      send_random_rows(0, ROWS);
      send_block();
      wait_drained();

      // N and K
      trial = random_setup(1, 1, 1);
      trial.n = 0;
      trial.k = 0;
      try_setup(trial, 0);
      try_setup(random_setup(1, 1, 1), 1);
      trial = random_setup(ROWS, SETS, 1);
      try_setup(trial, 1);
      trial.n = ROWS + 1;
      trial.base[0] = 0;
      try_setup(trial, 0);
      try_setup(random_setup(16, 16, 1), 1);
      trial = random_setup(20, 16, 1);
      trial.k = 17;
      try_setup(trial, 0);
      try_setup(random_setup(5, 5, 1), 1);
      trial = random_setup(5, 5, 1);
      trial.k = 6;
      try_setup(trial, 0);
      try_setup(random_setup(4, 0, 1), 1);

      // S halves from N = 2^k to 2^k + 1
      for (int size = 8; size < ROWS; size *= 2) begin
        try_setup(random_setup(size, size < SETS ? size : SETS, 1), 1);
        try_setup(random_setup(size + 1, $urandom_range(size < SETS ? size + 1 : SETS, 0), 1), 1);
      end

      // passes
      trial = random_setup(12, 12, 1);
      trial.passes = 0;
      try_setup(trial, 0);
      trial.passes = 5;
      try_setup(trial, 0);

      // set bases of the passes in use, and of those beyond
      trial = random_setup(12, 12, 4);
      trial.base = '{ROWS - 12, 100, 7, ROWS - 12};
      try_setup(trial, 1);
      for (int pass = 0; pass < 4; pass++) begin
        wrong = trial;
        wrong.base[pass] = ROWS - 11;
        try_setup(wrong, 0, pass == 3);
      end
      trial = random_setup(12, 12, 2);
      trial.base[2] = 255;
      trial.base[3] = 255;
      try_setup(trial, 1);

      // scaler moduli of the sets in use, and of a set beyond K
      trial = random_setup(12, 11, 1);
      set_scaler(trial, 10, MODULUS_FLOOR);
      try_setup(trial, 0, 0);
      for (int set = 0; set < SETS; set++)
        set_scaler(trial, set, MODULUS_FLOOR + 1);
      set_scaler(trial, 11, 0);
      for (int set = 0; set < 11; set++)
        trial.scaler_factor[set] = 28'hfff_ffff;
      try_setup(trial, 1, 1, 1);
      for (int set = 0; set < 11; set++)
        set_scaler(trial, set, MODULUS_CEILING - 1);
      try_setup(trial, 1, 1, 1);
      set_scaler(trial, 10, MODULUS_CEILING);
      try_setup(trial, 0, 0);
      set_scaler(trial, 10, MODULUS_FLOOR + 5 + (64'h9 << 28));
      try_setup(trial, 0, 0);

      // tile moduli of the passes in use, and of a pass beyond P
      trial = random_setup(12, 12, 2);
      set_tile(trial, 1, TILES - 1, COLS - 1, MODULUS_FLOOR);
      try_setup(trial, 0, 0);
      for (int tile = 0; tile < TILES; tile++)
        for (int column = 0; column < COLS; column++) begin
          set_tile(trial, 0, tile, column, MODULUS_FLOOR + 1);
          set_tile(trial, 1, tile, column, MODULUS_CEILING - 1);
        end
      set_tile(trial, 2, 0, 0, 0);
      set_tile(trial, 3, 4, 1, MODULUS_CEILING);
      try_setup(trial, 1, 1, 1);
      set_tile(trial, 0, 3, 0, MODULUS_CEILING);
      try_setup(trial, 0, 0);
      set_tile(trial, 0, 3, 0, MODULUS_FLOOR + 5 + (64'h9 << 28));
      try_setup(trial, 0, 0);

      // table packets at the last row
      rows = new[1];
      rows[0] = '{default: 28'hfff_ffff};
      send_rows(1, ROWS - 1, rows);
      rows = new[56];
      foreach (rows[row])
        for (int column = 0; column < COLS; column++)
          rows[row][column] = 28'($urandom);
      send_rows(2, ROWS - 56, rows);
      send_rows(2, ROWS - 55, rows, 0);
      beats.delete();
      add(beats, header(OP_TABLE, 0, 4, 0));
      void'(send(beats, 0));
      trial = random_setup(56, 16, 1);
      trial.base[0] = ROWS - 56;
      try_setup(trial, 1);

      // the widest sum: 256 slots of 2^28 - 1 times constants of 2^28 - 1
      for (int t = 0; t < TILES; t++) begin
        rows = new[ROWS];
        foreach (rows[row])
          rows[row] = '{default: 28'hfff_ffff};
        send_rows(t, 0, rows);
      end
      trial = random_setup(ROWS, 0, 1);
      trial.base[0] = 0;
      try_setup(trial, 1, 1, 1);
      trial = random_setup(ROWS, SETS, 1);
      trial.base[0] = 0;
      for (int set = 0; set < SETS; set++) begin
        set_scaler(trial, set, MODULUS_CEILING - 1);
        trial.scaler_factor[set] = 28'hfff_ffff;
      end
      try_setup(trial, 1, 1, 1);
    endtask

    // BIST through the TAP, with faults planted in the macro models
    static task bist_run(logic [BIST_BITS-1:0] want, string what, bit offer_tables = 1'b0);
      logic [BIST_BITS-1:0] status;
      tap_ir(IR_BIST);
      bist_shift(1'b1, status);
      quiet_from = tap_update_cycle + 48;
      quiet_until = tap_update_cycle + 2000;
      forget_tables();
      while (cycle < quiet_from)
        @(posedge clk);
      if (offer_tables)
        send_tables(setup);
      bist_shift(1'b1, status);
      check_status(status, 18'b01, STATUS_ALL, $sformatf("%s, while running", what));
      bist_wait(status);
      check_status(status, want, STATUS_ALL, what);
    endtask

    static function bit one_of(logic [MACROS-1:0] map, logic [MACROS-1:0] group);
      return $countones(map & group) == 1;
    endfunction

    static task run_bist();
      logic [63:0] captured;
      logic [63:0] pattern;
      logic [BIST_BITS-1:0] status;
      logic [3:0] codes [3] = '{IR_BYPASS, 4'b0110, 4'b0000};
      setup_t value = random_setup(12, 12, 1);

      // TAP registers
      check_idcode("after trst_n");
      foreach (codes[index]) begin
        pattern = {$urandom, $urandom};
        tap_ir(codes[index]);
        tap_dr(pattern, 33, captured);
        if (captured[0] !== 1'b0 || captured[32:1] !== pattern[31:0])
          fail($sformatf("BYPASS under IR %b shifted out %h for %h", codes[index], captured[32:0], {pattern[31:0], 1'b0}));
      end
      tap_reset_by_tms();
      check_idcode("after five TMS ones");
      tap_ir(IR_IDCODE);
      check_idcode("under IR 0001");
      check_error_register(1'b0);
      tap_ir(IR_BIST);
      bist_shift(1'b0, status);
      check_status(status, '0, STATUS_ALL, "before any request");

      send_setup(value);
      send_tables(value);
      send_block();
      wait_drained();

      // a passing run; tables offered during it wait for its end, and the configuration stays
      bist_run(STATUS_PASSED, "passing run", 1'b1);
      wait_cycles(3000);
      bist_shift(1'b0, status);
      check_status(status, STATUS_PASSED, STATUS_ALL, "after an ignored second request");
      send_block();
      wait_drained();

      // a stuck cell in both scaled-residue banks
      inject_fault(RAM_256X32, -1, 77, 13, 1'b1);
      bist_run({MAP_SCALED, 4'b1010}, "stuck cell in every fakeram7_256x32");
      clear_faults();

      // one macro of each kind
      inject_fault(RAM_256X128, 5, -1, 100, 1'b0);
      inject_fault(RAM_256X32, 1, 0, 0, 1'b1);
      inject_fault(RAM_256X256, 0, 255, 255, 1'b0);
      tap_ir(IR_BIST);
      bist_shift(1'b1, status);
      forget_tables();
      bist_wait(status);
      if (status[3:0] !== 4'b1010 || !one_of(status[17:4], MAP_REORDER | MAP_TABLES)
          || !one_of(status[17:4], MAP_SCALED) || !one_of(status[17:4], MAP_OUTPUT))
        fail($sformatf("one faulty macro of each kind: BIST status %s, expected one failing macro of each kind", status_text(status)));
      clear_faults();

      // every macro
      for (int kind = 0; kind < RAM_KINDS; kind++)
        inject_fault(kind, -1, 128, 31, 1'b0);
      bist_run({{MACROS{1'b1}}, 4'b1010}, "stuck cell in every macro");
      clear_faults();

      send_tables(value);
      send_block();
      send_block();
      wait_drained();
    endtask

    // a reset at a chosen cycle after the TAP's next update
    static task reset_after_update(int updates, int offset, bit core);
      wait (tap_updates > updates);
      while (cycle < tap_update_cycle + offset)
        @(posedge clk);
      if (core)
        core_reset();
      else
        tap_reset();
    endtask

    static task tap_reset();
      #(real'($urandom_range(19000, 1000)) / 1000.0);
      trst_n_drive = 1'b0;
      -> drive_pins;
      #(TCK_PERIOD);
      trst_n_drive = 1'b1;
      -> drive_pins;
    endtask

    static task both_resets();
      #(period_ns * real'($urandom_range(90, 10)) / 100.0);
      fork
        core_reset(RESET_CYCLES, 1'b1);
        begin
          trst_n_drive = 1'b0;
          -> drive_pins;
          #(TCK_PERIOD);
          trst_n_drive = 1'b1;
          -> drive_pins;
        end
      join
    endtask

    static task partial_packet();
      beat_t beats [$];
      setup_beats(beats, random_setup(12, 12, 1));
      offer_raw(beats[0:20]);
      wait_sent();
    endtask

    static task run_bist_traffic();
      setup_t value = random_setup(12, 12, 1);
      logic [BIST_BITS-1:0] status;
      longint started;
      int updates;
      int runs;

      // a start during traffic is refused and harms nothing
      send_setup(value);
      send_tables(value);
      for (int block = 0; block < 4; block++)
        send_block();
      wait_cycles(400);
      tap_ir(IR_BIST);
      bist_shift(1'b1, status);
      bist_wait(status);
      check_status(status, STATUS_REJECTED, STATUS_HANDSHAKE, "request during traffic");
      send_block();
      wait_drained();

      // rst_n in the middle of a run, whose request first clears the refusal
      bist_shift(1'b1, status);
      started = tap_update_cycle;
      bist_shift(1'b0, status);
      check_status(status, 18'b01, STATUS_ALL, "a run after a refusal, while running");
      while (cycle < started + 1200)
        @(posedge clk);
      core_reset();
      forget_tables();
      bist_wait(status);
      check_status(status, STATUS_REJECTED, STATUS_HANDSHAKE, "rst_n during the run");

      // rst_n in each cycle of the request's crossing, one cycle earlier each time. Once the reset
      // ends before the request arrives a run is the right answer, and it must stay so.
      runs = 0;
      for (int offset = 40; offset >= 0 && runs < 2; offset--) begin
        updates = tap_updates;
        fork
          bist_shift(1'b1, status);
          reset_after_update(updates, offset, 1'b1);
        join
        tap_idle(12);
        bist_shift(1'b0, status);
        if (status[0] === 1'b1) begin
          runs++;
          forget_tables();
          bist_wait(status);
          check_status(status, STATUS_PASSED, STATUS_ALL, $sformatf("run after rst_n %0d cycles after Update-DR", offset));
        end else if (runs > 0) begin
          fail($sformatf("rst_n %0d cycles after Update-DR refused the request, rst_n one cycle later let it run", offset));
        end else begin
          check_status(status, STATUS_REJECTED, STATUS_HANDSHAKE, $sformatf("rst_n %0d cycles after Update-DR", offset));
        end
      end

      // rst_n across a refused handshake, half a TAP clock apart
      for (int step = 0; step <= 20; step++) begin
        partial_packet();
        updates = tap_updates;
        fork
          bist_shift(1'b1, status);
          reset_after_update(updates, 40 + 12 * step, 1'b1);
        join
        if (step > 0)
          check_status(status, STATUS_REJECTED, STATUS_HANDSHAKE, $sformatf("rst_n %0d cycles after Update-DR in a refusal", 28 + 12 * step));
        tap_idle(12);
      end
      bist_shift(1'b0, status);
      check_status(status, STATUS_REJECTED, STATUS_HANDSHAKE, "rst_n at the end of a refusal");

      // trst_n across a refused handshake: status cleared, and the next request answered
      partial_packet();
      for (int step = 0; step < 8; step++) begin
        tap_ir(IR_BIST);
        updates = tap_updates;
        fork
          bist_shift(1'b1, status);
          reset_after_update(updates, 24 * step + $urandom_range(23, 0), 1'b0);
        join
        tap_idle(12);
        tap_ir(IR_BIST);
        bist_shift(1'b1, status);
        check_status(status, '0, STATUS_ALL, $sformatf("status after trst_n %0d TAP cycles into a refusal", step));
        tap_idle(12);
        bist_shift(1'b0, status);
        check_status(status, STATUS_REJECTED, STATUS_HANDSHAKE, $sformatf("request after trst_n %0d TAP cycles into a refusal", step));
      end
      core_reset();

      // trst_n during a run: it ends, its result is not recorded, and no new run starts
      tap_ir(IR_BIST);
      bist_shift(1'b1, status);
      wait_cycles(800);
      tap_reset();
      quiet_from = cycle + 2;
      quiet_until = cycle + 600;
      tap_ir(IR_BIST);
      bist_shift(1'b0, status);
      check_status(status, '0, STATUS_ALL, "status after trst_n during a run");
      wait_cycles(8000);
      bist_shift(1'b0, status);
      check_status(status, '0, STATUS_ALL, "status after the run that trst_n left");
      bist_run(STATUS_PASSED, "run after trst_n");

      send_setup(value);
      send_tables(value);
      send_block();
      send_block();
      wait_drained();
    endtask

    // rst_n in each cycle of a finished run's result transfer, from the rise of the acknowledge until
    // after the TAP has recorded the result. in_ready rises again as the run gives the macros back, which
    // marks its end. Each scan that requests a run captures the status that the trial before it left.
    static task reset_in_transfer();
      logic [BIST_BITS-1:0] status;
      logic [BIST_BITS-1:0] result = {MAP_SCALED, 4'b1010};
      longint requested;
      int run_end = 0;
      int updates;
      int recorded = 0;
      int refused = 0;
      int trials = 0;

      inject_fault(RAM_256X32, -1, 77, 13, 1'b1);
      tap_ir(IR_BIST);
      bist_shift(1'b1, status);
      requested = tap_update_cycle;
      while (in_ready !== 1'b0 && cycle < requested + 200)
        @(posedge clk);
      while (in_ready !== 1'b1 && cycle < requested + 20000)
        @(posedge clk);
      run_end = int'(cycle - requested);
      bist_wait(status);
      check_status(status, result, STATUS_ALL, "run without a reset");
      $display("run end %0d cycles after Update-DR", run_end);

      for (int offset = run_end - TRANSFER_BEFORE; offset <= run_end + TRANSFER_CYCLES; offset++) begin
        tap_idle(6);
        updates = tap_updates;
        fork
          bist_shift(1'b1, status);
          reset_after_update(updates, offset, 1'b1);
        join
        if (offset > run_end - TRANSFER_BEFORE)
          count_outcome(status, offset - 1, result, recorded, refused);
        if (status[0] !== 1'b0)
          fail($sformatf("bench: the request for rst_n %0d cycles after Update-DR met a busy status", offset));
        trials++;
      end
      tap_idle(6);
      bist_shift(1'b0, status);
      count_outcome(status, run_end + TRANSFER_CYCLES, result, recorded, refused);
      clear_faults();
      $display("rst_n in the result transfer: %0d trials, %0d recorded the result, %0d the refusal", trials, recorded, refused);
      if (recorded == 0 || refused == 0)
        fail("rst_n in the result transfer: the sweep did not reach from the run's end to the recorded result");
    endtask

    static function void count_outcome(logic [BIST_BITS-1:0] status, int offset, logic [BIST_BITS-1:0] result,
                                       ref int recorded, ref int refused);
      if (status === result)
        recorded++;
      else if (status === STATUS_REJECTED)
        refused++;
      else
        fail($sformatf("rst_n %0d cycles after Update-DR, in the result transfer: BIST status %s, expected %s or %s",
                       offset, status_text(status), status_text(result), status_text(STATUS_REJECTED)));
    endfunction

    // the next beat waits at the input while the reset is held
    static task core_reset_then(beat_t beats [$], int accept);
      fork
        core_reset();
        begin
          wait (reset_phase == HELD);
          void'(send(beats, accept));
        end
      join
    endtask

    static task run_resets();
      setup_t value = random_setup(12, 12, 1);
      beat_t beats [$];
      logic [BIST_BITS-1:0] status;
      bit sampled;

      // a random state: noise on every input, then both resets together at their minimum lengths
      outputs_unchecked = 1'b1;
      error_settle = NEVER;
      ready_mode = READY_RANDOM;
      gap_percent = 20;
      for (int beat = 0; beat < 400; beat++)
        pending.push_back('{data: noise(), last: $urandom_range(9, 0) == 0, first: 1'b0, dropped: 1'b0, configured: 1'b0});
      repeat (40)
        tap_clock(1'($urandom), 1'($urandom), sampled);
      wait_cycles($urandom_range(400, 1));
      fork
        both_resets();
        begin
          wait (reset_phase == HELD);
          make_block(beats, value);
          void'(send(beats, 0));
        end
        begin
          wait (trst_n === 1'b0);
          wait (trst_n === 1'b1);
          check_idcode("in the first TAP cycle after trst_n");
        end
      join
      outputs_unchecked = 1'b0;
      ready_mode = READY_ALWAYS;
      gap_percent = 0;
      wait_sent();
      tap_ir(IR_BIST);
      bist_shift(1'b0, status);
      check_status(status, '0, STATUS_ALL, "status after both resets");

      // rst_n alone at random points of traffic: in the input, in the tiles, with outputs parked
      for (int trial = 0; trial < 3; trial++) begin
        send_setup(value);
        send_tables(value);
        send_block();
        send_block();
        if (trial == 2)
          ready_mode = READY_LOW;
        wait_cycles(trial == 0 ? $urandom_range(300, 150) : $urandom_range(1500, 700));
        beats.delete();
        if (trial == 0) begin
          make_block(beats, value);
          core_reset_then(beats, 0);
        end else begin
          value = random_setup(12, 12, 1);
          setup_beats(beats, value);
          core_reset_then(beats, 1);
        end
        ready_mode = READY_ALWAYS;
        wait_drained();
      end
      send_setup(value);
      send_tables(value);
      send_block();
      wait_drained();

      // trst_n alone in traffic: after a random TMS walk, with tck stopped, and inside a BIST shift
      send_block();
      send_block();
      send_block();
      repeat ($urandom_range(30, 10))
        tap_clock(1'($urandom), 1'($urandom), sampled);
      tap_reset();
      check_idcode("in the first TAP cycle after trst_n alone");
      tck_running = 1'b0;
      wait (tck === 1'b0);
      #5.0;
      tap_reset();
      #5.0;
      tck_running = 1'b1;
      check_idcode("after trst_n with tck stopped");
      tap_ir(IR_BIST);
      fork
        bist_shift(1'b1, status);
        begin
          repeat (10) @(posedge tck);
          tap_reset();
        end
      join
      tap_reset_by_tms();
      tap_ir(IR_BIST);
      bist_shift(1'b0, status);
      check_status(status, '0, STATUS_ALL, "status after trst_n inside a BIST shift");
      send_block();
      wait_drained();

      // both together in traffic, each port used in the first cycle after
      send_block();
      send_block();
      wait_cycles($urandom_range(1200, 200));
      value = random_setup(12, 12, 1);
      beats.delete();
      setup_beats(beats, value);
      fork
        both_resets();
        begin
          wait (reset_phase == HELD);
          void'(send(beats, 1));
        end
        begin
          wait (trst_n === 1'b0);
          wait (trst_n === 1'b1);
          check_idcode("in the first TAP cycle after both resets");
        end
      join
      send_tables(value);
      send_block();
      wait_drained();

      // rst_n during a run and a request raised while rst_n is low are both refused
      tap_ir(IR_BIST);
      bist_shift(1'b1, status);
      wait_cycles(1500);
      core_reset();
      bist_wait(status);
      check_status(status, STATUS_REJECTED, STATUS_HANDSHAKE, "rst_n during a run");
      fork
        bist_shift(1'b1, status);
        begin
          wait (tap_state == SHIFT_DR);
          core_reset(30 * 24);
        end
      join
      bist_wait(status);
      check_status(status, STATUS_REJECTED, STATUS_HANDSHAKE, "request raised while rst_n is low");
      wait_cycles(6000);
      bist_shift(1'b0, status);
      check_status(status, STATUS_REJECTED, STATUS_ALL & ~STATUS_FAILURES, "some time after the refusals");
      send_setup(value);
      send_tables(value);
      send_block();
      wait_drained();

      // rst_n while the input buffer holds beats that the parser has not taken: a data header waiting for
      // a free bank, then the middle of a payload. A fresh configuration follows in the first cycle after.
      for (int trial = 0; trial < 2; trial++) begin
        longint taken;
        send_setup(value);
        send_tables(value);
        send_block();
        send_block();
        taken = input_beats + pending.size();
        send_block();
        if (trial == 0) begin
          while (input_beats < taken + 3 || in_ready !== 1'b0)
            @(posedge clk);
          wait_cycles(30);
        end else begin
          wait_cycles($urandom_range(8, 1));
          while (input_beats < taken + 60 || in_ready !== 1'b1)
            @(posedge clk);
        end
        value = random_setup(12, 12, 1);
        beats.delete();
        setup_beats(beats, value);
        core_reset_then(beats, 1);
        send_tables(value);
        send_block();
        wait_drained();
      end

      reset_in_transfer();

      // the core reset alone while the TAP is in the middle of a shift
      tap_ir(IR_IDCODE);
      fork
        check_idcode("across a core reset");
        begin
          wait_cycles(100);
          core_reset();
        end
      join
      send_setup(value);
      send_tables(value);
      send_block();
      wait_drained();
    endtask

    static task run_case(string name);
      beat_t packet [$];
      int first = expected.size();
      int count = 0;
      int differ = 0;
      for (int index = 0; index < CASE_DEPTH; index++) begin
        case_stream[index] = {4'h2, 128'd0};
        case_output[index] = {4'h2, 128'd0};
      end
      $readmemh({"tests/cases/", name, ".in.hex"}, case_stream);
      $readmemh({"tests/cases/", name, ".out.hex"}, case_output);
      if (case_stream[0][131:128] == 4'h2) begin
        fail($sformatf("case %s: no input beats in tests/cases/%s.in.hex", name, name));
        return;
      end

      for (int index = 0; index < CASE_DEPTH && case_stream[index][131:128] != 4'h2; index++) begin
        if (case_stream[index][131:129] != 0)
          fail($sformatf("case %s: input line %0d has flag %h", name, index + 1, case_stream[index][131:128]));
        add(packet, case_stream[index][127:0]);
        if (case_stream[index][128]) begin
          void'(send(packet, -1));
          packet.delete();
        end
      end
      if (packet.size() > 0)
        fail($sformatf("case %s: the input ends inside a packet", name));

      while (count < CASE_DEPTH && case_output[count][131:128] != 4'h2)
        count++;
      if (expected.size() - first != count)
        fail($sformatf("case %s: the manual's rules give %0d output beats, the case file %0d", name, expected.size() - first, count));
      for (int index = 0; index < count && first + index < expected.size(); index++) begin
        if (!expected[first + index].unknown
            && (expected[first + index].data !== case_output[index][127:0] || expected[first + index].last !== case_output[index][128]))
          differ++;
        expected[first + index].data = case_output[index][127:0];
        expected[first + index].last = case_output[index][128];
      end
      if (differ > 0)
        fail($sformatf("case %s: %0d output beats of the case file differ from the manual's arithmetic", name, differ));
      $display("case %s: %0d input beats, %0d output beats", name, pending.size(), count);
    endtask

    // power virus: N = 2 * COLS with every slot scaled keeps every column multiplying, every SRAM in use and
    // the output stream sending in every cycle. +virus_n= sets another N. BIST can't run beside it, because
    // the core takes a request only when idle and holds in_ready and out_valid low while it runs.
    static task run_virus();
      int n = 2 * COLS;
      int pace;
      setup_t value;
      void'($value$plusargs("virus_n=%d", n));
      value = random_setup(n, n < SETS ? n : SETS, 1);
      pace = slot_width(n) > 2 * COLS ? slot_width(n) : 2 * COLS;
      virus_block_beats = 2 * COLS * 4 * group_size(n);
      send_setup(value);
      send_tables(value);
      for (int block = 0; block < VIRUS_BLOCKS; block++)
        send_block();
      wait_drained();
      $display("virus: first group intervals %0d, %0d and %0d cycles", group_start[1] - group_start[0],
               group_start[2] - group_start[1], group_start[3] - group_start[2]);
      check_intervals(0, groups - 1, "virus");
      if (virus_cycles != VIRUS_WINDOW_BLOCKS * 4 * group_size(n) * pace)
        fail($sformatf("virus window of %0d cycles for %0d blocks, expected %0d", virus_cycles, VIRUS_WINDOW_BLOCKS,
                       VIRUS_WINDOW_BLOCKS * 4 * group_size(n) * pace));
      if (virus_window_in == 0)
        fail("virus window: no input beat taken while it was open");
      $display("FIGURE virus_from_ns %0.3f", virus_from_ns);
      $display("FIGURE virus_to_ns %0.3f", virus_to_ns);
      $display("FIGURE virus_cycles %0d", virus_cycles);
      $display("FIGURE virus_output_beats %0d", virus_window_out);
      $display("FIGURE virus_input_beats %0d", virus_window_in);
    endtask

    static task run_cases();
      lenient = 1'b1;
      foreach (case_names[index]) begin
        core_reset();
        ready_mode = index % 2 ? READY_RANDOM : READY_ALWAYS;
        ready_percent = 70;
        gap_percent = index % 2 ? 20 : 0;
        run_case(case_names[index]);
        wait_drained();
      end
      ready_mode = READY_ALWAYS;
      gap_percent = 0;
      lenient = 1'b0;
    endtask

    // one case from a fresh reset under a fixed out_ready pattern. A parked case keeps out_ready low
    // until its first beats have waited PARK_CYCLES at the port, so that the output banks fill behind them.
    // The case goes by its number because Verilator 5.046 corrupts a string argument of a task that waits.
    static task play_case(int number, ready_mode_t mode, int period, int low, bit parked);
      longint taken = output_beats;
      int count;
      int waited = 0;
      core_reset();
      ready_period = period;
      ready_low = low;
      ready_mode = parked ? READY_LOW : mode;
      run_case(case_names[number]);
      count = expected.size();

      if (parked) begin
        while (out_valid !== 1'b1 && waited < STALL_CYCLES) begin
          @(posedge clk);
          waited++;
        end
        if (out_valid !== 1'b1)
          fail($sformatf("case %s: no output beat within %0d cycles while parked", case_names[number], STALL_CYCLES));
        wait_cycles(PARK_CYCLES);
        ready_mode = mode;
      end

      wait_drained();
      if (output_beats - taken != count)
        fail($sformatf("case %s under out_ready %s %0d/%0d: %0d beats taken, %0d expected", case_names[number],
                       mode.name(), period, low, output_beats - taken, count));
    endtask

    // out_ready toggling in both phases, low after each transfer, and released after a long stall
    static task run_handshake();
      ready_mode_t modes [4] = '{READY_PHASE, READY_PHASE, READY_AFTER, READY_PHASE};
      int periods [4] = '{2, 2, 2, 3};
      int lows [4] = '{1, 0, 0, 1};
      lenient = 1'b1;
      for (int number = 0; number < $size(case_names); number++)
        play_case(number, READY_PHASE, 2, 1, 1'b0);

      for (int number = 0; number < $size(case_names); number++) begin
        play_case(number, READY_PHASE, 2, 0, 1'b0);
        play_case(number, READY_AFTER, 2, 0, 1'b0);
      end

      for (int number = 0; number < $size(case_names); number++)
        play_case(number, modes[number % 4], periods[number % 4], lows[number % 4], 1'b1);
      ready_mode = READY_ALWAYS;
      lenient = 1'b0;
    endtask
  endclass

  always @(posedge clk) begin
    cycle++;

    // input side
    if (reset_phase == ENTERING) begin
      in_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        last_progress = cycle;
        if (pending.size() == 0)
          fatal("bench: a beat was taken that was never queued");
        input_position = pending[0].last ? 0 : input_position + 1;
        gap_taken = 1'b0;
        Steps::note_input(pending.pop_front());
      end
      if (!in_valid || in_ready) begin
        if (pending.size() > 0 && gap_phase >= 0 && input_position % step == gap_phase && !gap_taken) begin
          gap_taken = 1'b1;
          in_valid <= 1'b0;
          in_data <= Steps::noise();
          in_last <= 1'($urandom);
        end else if (pending.size() > 0 && $urandom_range(99, 0) >= gap_percent) begin
          in_valid <= 1'b1;
          in_data <= pending[0].data;
          in_last <= pending[0].last;
        end else begin
          in_valid <= 1'b0;
          in_data <= Steps::noise();
          in_last <= 1'($urandom);
        end
      end
    end

    // output side
    if (reset_phase != ENTERING && $isunknown({out_valid, out_last}))
      fail($sformatf("out_valid %b out_last %b once the core reset has acted", out_valid, out_last));
    if (reset_phase == RUNNING) begin
      if (output_held && (!out_valid || out_data !== held_data || out_last !== held_last))
        fail($sformatf("beat changed before its transfer: out_valid %b out_data %h last %b, held %h last %b", out_valid,
                       out_data, out_last, held_data, held_last));
      if (out_valid && out_ready) begin
        last_progress = cycle;
        output_position = out_last ? 0 : output_position + 1;
        stall_taken = 1'b0;
        Steps::note_output();
      end else if (out_valid && ready_mode == READY_STEP && output_position % step == stall_phase) begin
        stall_taken = 1'b1;
      end
      output_held = out_valid && !out_ready;
      held_data = out_data;
      held_last = out_last;
    end else begin
      output_held = 1'b0;
    end
    case (ready_mode)
      READY_ALWAYS: out_ready <= 1'b1;
      READY_RANDOM: out_ready <= $urandom_range(99, 0) < ready_percent;
      READY_STEP: out_ready <= stall_taken || output_position % step != stall_phase;
      READY_PHASE: out_ready <= cycle % ready_period != ready_low;
      READY_AFTER: out_ready <= !(out_valid && out_ready);
      default: out_ready <= 1'b0;
    endcase

    // reset, error and quiet windows
    if (reset_phase == HELD || reset_phase == LEAVING) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0 || error !== 1'b0)
        fail($sformatf("in core reset: in_ready %b out_valid %b error %b, all must be 0", in_ready, out_valid, error));
    end else if (reset_phase == RUNNING && cycle >= error_settle && error !== error_expected) begin
      fail($sformatf("error is %b, expected %b", error, error_expected));
      error_settle = NEVER;
    end
    if (cycle >= quiet_from && cycle <= quiet_until && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
      fail($sformatf("during BIST: in_ready %b out_valid %b, both must be 0", in_ready, out_valid));
      quiet_until = 0;
    end

    // watchdogs
    if (ready_mode == READY_LOW || (pending.size() == 0 && expected.size() == 0))
      last_progress = cycle;
    if (cycle - last_progress > STALL_CYCLES)
      fatal($sformatf("time-out: no transfer for %0d cycles, %0d beats to send and %0d expected",
                      STALL_CYCLES, pending.size(), expected.size()));
    if (cycle > RUN_CYCLES)
      fatal($sformatf("watchdog: %s ran past %0d cycles", test, RUN_CYCLES));
  end

  // the virus window opens and closes on output beats, counted here from the ports
  always @(posedge clk) begin
    if (test == "virus" && virus_block_beats != 0) begin
      if (virus_window) begin
        virus_cycles++;
        if (out_valid && out_ready)
          virus_window_out++;
        if (in_valid && in_ready)
          virus_window_in++;
      end
      if (out_valid && out_ready)
        virus_out_beats++;
      if (virus_out_beats == VIRUS_FIRST_BLOCK * virus_block_beats && !virus_window && virus_cycles == 0) begin
        virus_window = 1'b1;
        virus_from_ns = $realtime;
      end
      if (virus_out_beats == (VIRUS_FIRST_BLOCK + VIRUS_WINDOW_BLOCKS) * virus_block_beats && virus_window) begin
        virus_window = 1'b0;
        virus_to_ns = $realtime;
      end
    end
  end

  // tdo changes on the falling edge, so at a rising edge it belongs to the state before it
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state = TEST_LOGIC_RESET;
      tap_fresh = 1'b1;
    end else begin
      if (!tap_fresh && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tdo is %b in TAP state %s, must be 0 outside the shift states", tdo, tap_state.name()));
      tap_fresh = 1'b0;
      tap_state = tap_next(tap_state, tms);
    end
  end

  // run
  initial begin
    void'($value$plusargs("test=%s", test));
    Steps::forget_all();
    lenient = 1'b0;
    packets = 0;
    blocks = 0;
    groups = 0;

    // both resets at their minimum lengths, falling just after time 0 so that asynchronous resets see an edge
    ready_mode = READY_ALWAYS;
    #0.1;
    rst_n_drive = 1'b0;
    trst_n_drive = 1'b0;
    -> drive_pins;
    fork
      begin
        #(TCK_PERIOD);
        trst_n_drive = 1'b1;
        -> drive_pins;
      end
    join_none
    repeat (4) @(posedge clk);
    reset_phase = HELD;
    repeat (RESET_CYCLES - 4) @(posedge clk);
    #(period_ns * real'($urandom_range(90, 10)) / 100.0);
    rst_n_drive = 1'b1;
    -> drive_pins;
    reset_phase = LEAVING;
    repeat (2) @(posedge clk);
    reset_phase = RUNNING;
    error_expected = 1'b0;
    error_settle = cycle;
    wait (trst_n === 1'b1);

    if (macro_count[RAM_256X128] != 10 || macro_count[RAM_256X32] != 2 || macro_count[RAM_256X256] != 2)
      fail($sformatf("the unit holds %0d fakeram_256x128, %0d fakeram7_256x32 and %0d fakeram7_256x256, expected 10, 2 and 2",
                     macro_count[RAM_256X128], macro_count[RAM_256X32], macro_count[RAM_256X256]));

    case (test)
      "workload": Steps::run_workload();
      "moddown": Steps::run_moddown();
      "passes": Steps::run_passes();
      "short_n": Steps::run_short_n();
      "reconfig": Steps::run_reconfig();
      "bad_packets": Steps::run_bad_packets();
      "bounds": Steps::run_bounds();
      "bist": Steps::run_bist();
      "bist_traffic": Steps::run_bist_traffic();
      "resets": Steps::run_resets();
      "cases": begin
        Steps::run_cases();
        Steps::run_handshake();
      end
      "virus": Steps::run_virus();
      default: fatal($sformatf("unknown test %s", test));
    endcase

    // a late beat after the last expected one must still be seen
    Steps::wait_drained();
    Steps::wait_cycles(2000);
    if (pending.size() > 0 || expected.size() > 0)
      fail($sformatf("%0d input beats unsent and %0d output beats missing at the end", pending.size(), expected.size()));
    if (errors == 0) begin
      $display("%s: %0d cycles, %0d beats in, %0d beats out", test, cycle, input_beats, output_beats);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s with %0d errors", test, errors);
    end
    $finish;
  end

endmodule
