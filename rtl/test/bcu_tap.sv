module bcu_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        bist_req,
  input  logic        bist_ack_async,
  input  logic [15:0] bist_result_async,
  input  logic        error_async
);

  // state codes of the example controller in IEEE 1149.1
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST = 4'b1000;
  localparam logic [3:0] IR_ERROR = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h0BC0_0001;

  // controller
  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] instruction;
  logic [3:0] ir_shift;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // crossings from the core
  logic ack_sync;
  logic error_sync;

  bcu_sync2 #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(tck),
    .d(bist_ack_async),
    .q(ack_sync)
  );

  bcu_sync2 #(
    .WIDTH(1)
  ) u_error_sync (
    .clk(tck),
    .d(error_async),
    .q(error_sync)
  );

  // BIST request and status
  logic        status_done;
  logic        status_rejected;
  logic        status_fail;
  logic [13:0] status_map;
  logic        request_update;
  logic [31:0] dr_shift;

  assign request_update = (state == UPDATE_DR) && (instruction == IR_BIST) && dr_shift[0];

  // bist_result_async is stable while the acknowledge is high, so it is
  // latched without a synchroniser once ack_sync is seen. A core reset can
  // change its rejected bit alone while ack_sync still shows an old acknowledge.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_req <= 1'b0;
      status_done <= 1'b0;
      status_rejected <= 1'b0;
      status_fail <= 1'b0;
      status_map <= '0;
    end else if (bist_req && ack_sync) begin
      bist_req <= 1'b0;
      status_done <= 1'b1;
      status_rejected <= bist_result_async[0];
      status_fail <= bist_result_async[1];
      status_map <= bist_result_async[15:2];
    end else if (request_update && !bist_req && !ack_sync) begin
      bist_req <= 1'b1;
      status_done <= 1'b0;
      status_rejected <= 1'b0;
      status_fail <= 1'b0;
      status_map <= '0;
    end
  end

  // data registers share one shift register, entered at the selected length
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= IDCODE;
        IR_BIST:   dr_shift[17:0] <= {status_rejected ? 14'd0 : status_map, status_fail && !status_rejected,
                                      status_rejected, status_done, bist_req};
        IR_ERROR:  dr_shift[0] <= error_sync;
        default:   dr_shift[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
        IR_BIST:   dr_shift[17:0] <= {tdi, dr_shift[17:1]};
        default:   dr_shift[0] <= tdi;
      endcase
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
