module bcu_stream_in
  import bcu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic [127:0] in_data,
  input  logic         in_valid,
  input  logic         in_last,
  output logic         in_ready,

  input  logic         bist_hold,
  input  logic         bank_free,
  input  logic         front_idle,
  input  logic         config_loaded,
  input  logic [8:0]   block_beats,

  output logic         beat_valid,
  output logic         beat_header,
  output logic [1:0]   beat_kind,
  output logic [7:0]   beat_index,
  output logic [127:0] beat_data,
  output logic         stage_write,

  input  logic         config_values_ok,
  output logic         block_done,
  output logic         commit_start,
  output logic         commit_table,
  input  logic         commit_done,

  output logic         error,
  output logic         busy
);

  // port register
  // Every stream input goes straight into a flop, and in_ready comes from one.
  // A beat taken at the port reaches the buffer a cycle later, so in_ready
  // reserves room for it and for the beat of the cycle in which it falls.
  localparam int DEPTH = 3;

  logic [127:0] port_data;
  logic         port_valid;
  logic         port_last;
  logic         port_ready;
  logic         arrive;

  always_ff @(posedge clk) begin
    port_data <= in_data;
    port_last <= in_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_ready <= in_ready;
    end
  end

  assign arrive = port_valid && port_ready;

  // skid buffer
  logic [128:0] entry [DEPTH];
  logic [1:0]   write_slot;
  logic [1:0]   read_slot;
  logic [1:0]   held;
  logic [1:0]   held_next;
  logic [127:0] s_data;
  logic         s_valid;
  logic         s_last;
  logic         s_ready;
  logic         s_transfer;

  assign s_transfer = s_valid && s_ready;
  assign held_next = held + 2'(arrive) - 2'(s_transfer);

  always_ff @(posedge clk) begin
    if (arrive) begin
      entry[write_slot] <= {port_last, port_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      held <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      if (arrive) begin
        write_slot <= write_slot == 2'(DEPTH - 1) ? 2'd0 : write_slot + 2'd1;
      end
      if (s_transfer) begin
        read_slot <= read_slot == 2'(DEPTH - 1) ? 2'd0 : read_slot + 2'd1;
      end
      held <= held_next;
      in_ready <= !bist_hold && 3'(held_next) + 3'(in_ready) < 3'(DEPTH);
    end
  end

  assign s_valid = held != 2'd0;
  assign {s_last, s_data} = entry[read_slot];

  // packet kinds are the opcodes, 0 for an unknown one
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_DATA = OP_DATA[1:0];
  localparam logic [1:0] KIND_CONFIG = OP_CONFIG[1:0];
  localparam logic [1:0] KIND_TABLE = OP_TABLE[1:0];

  typedef enum logic [1:0] {
    STATE_HEAD,
    STATE_PAYLOAD,
    STATE_FINISH,
    STATE_COMMIT
  } state_t;

  state_t state;

  logic        transfer;
  logic [1:0]  port_kind;
  logic        header_ok;
  logic        ready_next;

  logic [1:0]  kind;
  logic [15:0] remaining;
  logic        overlong;
  logic [7:0]  index;

  assign transfer = s_transfer;

  always_comb begin
    case (s_data[3:0])
      OP_DATA: port_kind = KIND_DATA;
      OP_CONFIG: port_kind = KIND_CONFIG;
      OP_TABLE: port_kind = KIND_TABLE;
      default: port_kind = KIND_NONE;
    endcase
  end

  // header admission
  // A header is looked at while it waits with s_ready low, and s_ready is
  // raised for it only once its packet can be taken. Configuration and table
  // packets wait for the whole datapath to drain, data packets for a free
  // reorder bank.
  always_comb begin
    case (port_kind)
      KIND_DATA: header_ok = bank_free;
      KIND_CONFIG: header_ok = front_idle;
      KIND_TABLE: header_ok = front_idle;
      default: header_ok = 1'b1;
    endcase
  end

  always_comb begin
    case (state)
      STATE_HEAD: begin
        if (transfer) begin
          ready_next = !bist_hold && !s_last;
        end else begin
          ready_next = !bist_hold && s_valid && header_ok;
        end
      end
      STATE_PAYLOAD: ready_next = !bist_hold && !(transfer && s_last);
      default: ready_next = 1'b0;
    endcase
  end

  // packet state
  logic outcome;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_HEAD;
      s_ready <= 1'b0;
    end else begin
      s_ready <= ready_next;
      case (state)
        STATE_HEAD: begin
          if (transfer && s_last) begin
            state <= STATE_FINISH;
          end else if (transfer) begin
            state <= STATE_PAYLOAD;
          end
        end
        STATE_PAYLOAD: begin
          if (transfer && s_last) begin
            state <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          if (outcome && commit_start) begin
            state <= STATE_COMMIT;
          end else if (outcome) begin
            state <= STATE_HEAD;
          end
        end
        STATE_COMMIT: begin
          if (commit_done) begin
            state <= STATE_HEAD;
          end
        end
      endcase
    end
  end

  // beat counting
  always_ff @(posedge clk) begin
    if (transfer) begin
      if (state == STATE_HEAD) begin
        kind <= port_kind;
        remaining <= s_data[31:16];
        overlong <= 1'b0;
        index <= 8'd0;
      end else begin
        if (remaining == 16'd0) begin
          overlong <= 1'b1;
        end else begin
          remaining <= remaining - 16'd1;
        end
        index <= index + 8'd1;
      end
    end
  end

  // beat register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= transfer;
    end
  end

  logic beat_last;

  always_ff @(posedge clk) begin
    if (transfer) begin
      beat_header <= state == STATE_HEAD;
      beat_last <= s_last;
      beat_kind <= state == STATE_HEAD ? port_kind : kind;
      beat_index <= index;
      beat_data <= s_data;
    end
  end

  // Payload goes to the fill bank as it arrives. A packet that is dropped
  // later leaves only rows that nothing reads.
  assign stage_write = beat_valid && !beat_header && beat_kind != KIND_NONE;

  // header checks
  logic [15:0] length;
  logic [16:0] table_end;
  logic        header_drop;
  logic        drop;

  assign length = beat_data[31:16];
  assign table_end = 17'(beat_data[39:32]) + 17'(length);

  always_comb begin
    case (beat_kind)
      KIND_DATA: header_drop = !config_loaded || length != 16'(block_beats);
      KIND_CONFIG: header_drop = length != 16'(CONFIG_BEATS);
      KIND_TABLE: header_drop = length == 16'd0 || table_end > 17'd256;
      default: header_drop = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_header) begin
      drop <= header_drop;
    end
  end

  // packet end
  logic       end_valid;
  logic [1:0] end_kind;
  logic       end_count_ok;
  logic       accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= beat_valid && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    end_kind <= beat_kind;
    end_count_ok <= !overlong && remaining == 16'd0;
  end

  assign accept = end_count_ok && !drop && (end_kind != KIND_CONFIG || config_values_ok);

  // outcome
  always_ff @(posedge clk) begin
    if (rst) begin
      outcome <= 1'b0;
      block_done <= 1'b0;
      commit_start <= 1'b0;
      error <= 1'b0;
    end else begin
      outcome <= end_valid;
      block_done <= end_valid && accept && end_kind == KIND_DATA;
      commit_start <= end_valid && accept && (end_kind == KIND_CONFIG || end_kind == KIND_TABLE);
      if (end_valid && !accept) begin
        error <= 1'b1;
      end else if (end_valid && end_kind == KIND_CONFIG) begin
        error <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid) begin
      commit_table <= end_kind == KIND_TABLE;
    end
  end

  assign busy = state != STATE_HEAD || held != 2'd0 || arrive;

endmodule
