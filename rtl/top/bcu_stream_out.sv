module bcu_stream_out
  import bcu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  output logic         read_req,
  output logic         read_bank,
  output logic [7:0]   read_row,
  input  logic [1:0]   write_busy,
  input  logic [17:0]  bank_rows,
  input  logic         read_valid,
  input  logic [255:0] read_data,

  output logic         release_bank,
  output logic         released_bank,

  output logic [127:0] out_data,
  output logic         out_valid,
  output logic         out_last,
  input  logic         out_ready,

  output logic         idle
);

  // At N = 2 * COLS the stream may read the bank that the stack is writing, whose writes then hold
  // the port for COLS cycles in every 2 * COLS. Four rows cover that gap plus the four cycles from a
  // read to its first beat.
  localparam int DEPTH = 4;
  localparam int ENTRY_W = TILES * RES_W + 1;

  // row reads
  // Rows are read in order as far as the stack has written them. The bank is
  // left when its end-of-pass row comes back, since no row follows it.
  logic [8:0] rows_written;
  logic [2:0] held;
  logic [2:0] in_flight;
  logic       room;
  logic       end_of_pass;

  assign rows_written = read_bank ? bank_rows[17:9] : bank_rows[8:0];
  assign room = 3'(held) + 3'(in_flight) < 3'(DEPTH);
  assign read_req = 9'(read_row) < rows_written && room && !write_busy[read_bank];
  assign end_of_pass = read_valid && read_data[28];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 1'b0;
      read_row <= 8'd0;
      release_bank <= 1'b0;
    end else begin
      release_bank <= end_of_pass;
      if (end_of_pass) begin
        read_bank <= !read_bank;
        read_row <= 8'd0;
      end else if (read_req) begin
        read_row <= read_row + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    released_bank <= read_bank;
  end

  // row buffer: residues of the eight tiles and the end-of-block flag
  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [1:0]         write_slot;
  logic [1:0]         read_slot;
  logic               pop;
  logic               load;
  logic               fill;
  logic               half;
  logic [ENTRY_W-1:0] head;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      entry[write_slot][ENTRY_W-1] <= read_data[29];
      for (int t = 0; t < TILES; t++) begin
        entry[write_slot][RES_W * t +: RES_W] <= read_data[32 * t +: RES_W];
      end
    end
  end

  // two beat registers sent in turn, filled while one is free. out_ready has too little of the cycle left to
  // enable 129 registers, so it reaches only the count, the send pointer and out_valid
  logic [128:0] beat_zero;
  logic [128:0] beat_one;
  logic [128:0] next_beat;
  logic         beat_write;
  logic         beat_read;
  logic [1:0]   beats;
  logic [1:0]   beats_next;
  logic         take;

  assign head = entry[read_slot];
  assign load = beats != 2'd2;
  assign fill = load && held != 3'd0;
  assign pop = fill && half;
  assign take = out_valid && out_ready;
  assign beats_next = beats + 2'(fill) - 2'(take);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      held <= 3'd0;
      in_flight <= 3'd0;
      half <= 1'b0;
      beat_write <= 1'b0;
      beat_read <= 1'b0;
      beats <= 2'd0;
      out_valid <= 1'b0;
    end else begin
      if (read_valid) begin
        write_slot <= write_slot == 2'(DEPTH - 1) ? 2'd0 : write_slot + 2'd1;
      end
      if (pop) begin
        read_slot <= read_slot == 2'(DEPTH - 1) ? 2'd0 : read_slot + 2'd1;
      end
      held <= held + 3'(read_valid) - 3'(pop);
      in_flight <= in_flight + 3'(read_req) - 3'(read_valid);
      if (fill) begin
        half <= !half;
        beat_write <= !beat_write;
      end
      if (take) begin
        beat_read <= !beat_read;
      end
      beats <= beats_next;
      out_valid <= beats_next != 2'd0;
    end
  end

  // beats: limbs 8k to 8k+3 first, then 8k+4 to 8k+7; the last flag on the second beat of a block's last row
  always_comb begin
    next_beat[128] = half && head[ENTRY_W-1];
    for (int lane = 0; lane < 4; lane++) begin
      next_beat[32 * lane +: 32] = {4'd0, head[RES_W * (4 * 32'(half) + lane) +: RES_W]};
    end
  end

  always_ff @(posedge clk) begin
    if (fill && !beat_write) begin
      beat_zero <= next_beat;
    end
    if (fill && beat_write) begin
      beat_one <= next_beat;
    end
  end

  assign out_data = beat_read ? beat_one[127:0] : beat_zero[127:0];
  assign out_last = out_valid && (beat_read ? beat_one[128] : beat_zero[128]);

  assign idle = held == 3'd0 && in_flight == 3'd0 && !out_valid;

endmodule
