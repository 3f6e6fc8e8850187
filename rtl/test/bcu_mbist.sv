module bcu_mbist (
  input  logic        clk,
  input  logic        rst,

  input  logic        bist_req_async,
  output logic        bist_ack,
  output logic [15:0] bist_result,

  input  logic        core_idle,
  output logic        bist_hold,

  output logic        bist_active,
  output logic [12:0] bist_cmd,
  input  logic [13:0] bist_fail
);

  // The last check reaches fail_q six cycles after it appears on bist_cmd
  // (collar command, access, macro, group compare, sticky fail, fail_q), and
  // the drain keeps one cycle in hand.
  localparam int unsigned DRAIN_CYCLES = 8;

  typedef enum logic [2:0] {
    STATE_START,
    STATE_IDLE,
    STATE_HOLD,
    STATE_CHECK,
    STATE_RUN,
    STATE_DRAIN,
    STATE_ACK
  } state_t;

  state_t state;

  // request crossing
  logic request;

  bcu_sync2 #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d(bist_req_async),
    .q(request)
  );

  // March C- position
  logic [2:0] element;
  logic [7:0] count;
  logic       second_operation;
  logic       two_operations;
  logic       descending;
  logic       last_operation;

  assign two_operations = (element >= 3'd1) && (element <= 3'd4);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_operation = (element == 3'd5) && (count == 8'd255);

  always_ff @(posedge clk) begin
    if (state == STATE_CHECK) begin
      element <= 3'd0;
      count <= 8'd0;
      second_operation <= 1'b1;
    end else if (state == STATE_RUN) begin
      if (two_operations && !second_operation) begin
        second_operation <= 1'b1;
      end else begin
        count <= count + 8'd1;
        if (count == 8'd255) begin
          element <= element + 3'd1;
          second_operation <= 1'b0;
        end else begin
          second_operation <= (element == 3'd0);
        end
      end
    end
  end

  // command register
  // The first operation of an element is a read and the second a write, except
  // in element 0 (write only). Reads expect the value that the previous element
  // wrote, so odd elements read 0 and write 1.
  logic       cmd_clear;
  logic       cmd_valid;
  logic       cmd_write;
  logic       cmd_check;
  logic       cmd_data;
  logic [7:0] cmd_addr;

  always_ff @(posedge clk) begin
    cmd_write <= second_operation;
    cmd_check <= !second_operation;
    cmd_data <= second_operation ? element[0] : !element[0];
    cmd_addr <= descending ? ~count : count;
  end

  assign bist_cmd = {cmd_clear, cmd_valid, cmd_write, cmd_check, cmd_data, cmd_addr};

  // fail bits from the collars
  logic [13:0] fail_q;

  always_ff @(posedge clk) begin
    fail_q <= bist_fail;
  end

  // handshake and run control
  logic [3:0] drain_count;
  logic       hold_settled;
  logic       refuse;
  logic       finish;

  assign refuse = ((state == STATE_START) && request) || ((state == STATE_CHECK) && !core_idle);
  assign finish = (state == STATE_DRAIN) && (drain_count == 4'(DRAIN_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_START;
      bist_ack <= 1'b0;
      bist_hold <= 1'b0;
      bist_active <= 1'b0;
      cmd_clear <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      cmd_clear <= 1'b0;
      cmd_valid <= 1'b0;
      case (state)
        // a request that is already high after reset is refused, never run
        STATE_START: begin
          if (request) begin
            state <= STATE_ACK;
            bist_ack <= 1'b1;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (request) begin
            state <= STATE_HOLD;
            bist_hold <= 1'b1;
          end
        end
        // a beat taken at the port as the hold begins shows in core_idle only
        // two cycles later
        STATE_HOLD: begin
          if (hold_settled) begin
            state <= STATE_CHECK;
          end
        end
        STATE_CHECK: begin
          if (core_idle) begin
            state <= STATE_RUN;
            bist_active <= 1'b1;
            cmd_clear <= 1'b1;
          end else begin
            state <= STATE_ACK;
            bist_hold <= 1'b0;
            bist_ack <= 1'b1;
          end
        end
        STATE_RUN: begin
          cmd_valid <= 1'b1;
          if (last_operation) begin
            state <= STATE_DRAIN;
          end
        end
        // bist_active drops right after the last command and bist_hold only
        // after the drain, so the collars are back on the core before it can
        // send a request
        STATE_DRAIN: begin
          bist_active <= 1'b0;
          if (finish) begin
            state <= STATE_ACK;
            bist_hold <= 1'b0;
            bist_ack <= 1'b1;
          end
        end
        STATE_ACK: begin
          if (!request) begin
            state <= STATE_IDLE;
            bist_ack <= 1'b0;
          end
        end
        default: state <= STATE_START;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    hold_settled <= state == STATE_HOLD;
  end

  always_ff @(posedge clk) begin
    if (state == STATE_DRAIN) begin
      drain_count <= drain_count + 4'd1;
    end else begin
      drain_count <= 4'd0;
    end
  end

  // result, held while bist_ack is high
  // A refusal sets only the rejected bit, and the TAP reads fail and the map
  // as 0 beside it. After a core reset the acknowledge can rise again while
  // the TAP still sees the old one, so its sample is then either the old
  // result or the rejection, never a mix of their bits.
  always_ff @(posedge clk) begin
    if (refuse) begin
      bist_result[0] <= 1'b1;
    end else if (finish) begin
      bist_result <= {fail_q, |fail_q, 1'b0};
    end
  end

endmodule
