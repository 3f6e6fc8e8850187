module bcu_scaler
  import bcu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_enable,

  input  logic             set_write,
  input  logic [3:0]       set_index,
  input  logic [27:0]      set_m,
  input  logic [SCALER_MU_W-1:0] set_mu,
  input  logic [27:0]      set_w,

  input  logic [7:0]       n_last,
  input  logic [4:0]       k_count,
  input  logic [3:0]       s_log,
  input  logic [7:0]       s_last,

  input  logic             block_ready,
  input  logic             next_block_ready,
  input  logic             fill_allowed,
  output logic             group_start,
  output logic             block_drained,

  output logic             read_req,
  output logic [7:0]       read_row,
  input  logic [127:0]     read_data,

  output logic             write_valid,
  output logic             write_bank,
  output logic [7:0]       write_row,
  output logic [RES_W-1:0] write_data,
  output logic             write_last,

  output logic             busy
);

  localparam int SETS = 16;

  // constant sets
  logic [27:0] set_m_q [SETS];
  logic [SCALER_MU_W-1:0] set_mu_q [SETS];
  logic [27:0] set_w_q [SETS];

  for (genvar s = 0; s < SETS; s++) begin : set
    logic        gclk;
    logic [27:0] m;
    logic [SCALER_MU_W-1:0] mu;
    logic [27:0] w;

    bcu_clock_gate u_gate (
      .clk(clk),
      .enable(set_write && set_index == 4'(s)),
      .scan_enable(scan_enable),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      m <= set_m;
      mu <= set_mu;
      w <= set_w;
    end

    assign set_m_q[s] = m;
    assign set_mu_q[s] = mu;
    assign set_w_q[s] = w;
  end

  // read order
  // A block holds B = 4S coefficients and is scaled as four groups of S.
  // Slot i of coefficient c sits in lane c mod 4 of row i * S + c / 4, and a
  // group is read coefficient by coefficient, slot by slot.
  logic       active;
  logic [7:0] slot;
  logic [7:0] coefficient;
  logic [1:0] group;
  logic       coefficient_end;
  logic       group_end;
  logic       block_end;
  logic       proceed;

  assign coefficient_end = slot == n_last;
  assign group_end = coefficient_end && (coefficient & s_last) == s_last;
  assign block_end = group_end && group == 2'd3;

  // The next group starts in the cycle of the previous group's last read, so
  // the scaler streams without a gap while data and a scaled bank are there.
  always_comb begin
    if (!active) begin
      proceed = block_ready && fill_allowed;
    end else if (group_end) begin
      proceed = (block_end ? next_block_ready : 1'b1) && fill_allowed;
    end else begin
      proceed = 1'b1;
    end
  end

  assign group_start = proceed && (!active || group_end);
  assign block_drained = active && block_end;
  assign read_req = active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      slot <= 8'd0;
      coefficient <= 8'd0;
      group <= 2'd0;
      read_row <= 8'd0;
    end else begin
      if (!active || group_end) begin
        active <= proceed;
      end
      if (active) begin
        if (!coefficient_end) begin
          slot <= slot + 8'd1;
          read_row <= read_row + (8'd1 << s_log);
        end else if (block_end) begin
          slot <= 8'd0;
          coefficient <= 8'd0;
          group <= 2'd0;
          read_row <= 8'd0;
        end else begin
          slot <= 8'd0;
          coefficient <= coefficient + 8'd1;
          read_row <= 8'((coefficient + 8'd1) >> 2);
          if (group_end) begin
            group <= group + 2'd1;
          end
        end
      end
    end
  end

  // read tag, aligned with read_data three cycles later
  logic [2:0] tag_valid;
  logic [2:0][1:0] tag_lane;
  logic [2:0][3:0] tag_set;
  logic [2:0]      tag_scale;
  logic [2:0]      tag_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], active};
    end
  end

  always_ff @(posedge clk) begin
    tag_lane[0] <= coefficient[1:0];
    tag_set[0] <= slot[3:0];
    tag_scale[0] <= slot < 8'(k_count);
    tag_last[0] <= group_end;
    for (int stage = 1; stage < 3; stage++) begin
      tag_lane[stage] <= tag_lane[stage-1];
      tag_set[stage] <= tag_set[stage-1];
      tag_scale[stage] <= tag_scale[stage-1];
      tag_last[stage] <= tag_last[stage-1];
    end
  end

  // Barrett pipeline
  // z = x * w, q = ((z >> 27) * mu) >> 29, r = (z - q * m) mod 2^30, then at
  // most two subtractions of m. Each multiplication takes one stage for its
  // carry-save pair and one for the add, except q * m, whose pair is
  // subtracted from z directly.
  // A slot at or above K runs with w = 1 and mu = 0, so q = 0 and r = x, and
  // its subtractions are skipped.
  logic [6:0]  valid;
  logic [6:0]  last;
  logic [6:0]  bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:0], tag_valid[2]};
    end
  end

  always_ff @(posedge clk) begin
    last <= {last[5:0], tag_last[2]};
    bypass <= {bypass[5:0], !tag_scale[2]};
  end

  // stage 0: operand and constants
  logic [27:0] x0;
  logic [27:0] w0;
  logic [28:0] mu0;
  logic [27:0] m0;

  always_ff @(posedge clk) begin
    x0 <= read_data[32 * tag_lane[2] +: 28];
    m0 <= set_m_q[tag_set[2]];
    if (tag_scale[2]) begin
      w0 <= set_w_q[tag_set[2]];
      mu0 <= set_mu_q[tag_set[2]];
    end else begin
      w0 <= 28'd1;
      mu0 <= 29'd0;
    end
  end

  // stage 1: x * w in carry-save form
  // every row of the tree is at most the product, so the pair adds up to the
  // exact 56-bit product.
  logic [55:0] z1_next_sum;
  logic [55:0] z1_next_carry;
  logic [55:0] z1_sum;
  logic [55:0] z1_carry;
  logic [28:0] mu1;
  logic [27:0] m1;

  bcu_csa_multiplier #(
    .A_W(28),
    .B_W(28),
    .W(56)
  ) u_scale_multiplier (
    .a(x0),
    .b(w0),
    .sum(z1_next_sum),
    .carry(z1_next_carry)
  );

  always_ff @(posedge clk) begin
    z1_sum <= z1_next_sum;
    z1_carry <= z1_next_carry;
    mu1 <= mu0;
    m1 <= m0;
  end

  // stage 2: z
  logic [55:0] z2;
  logic [28:0] mu2;
  logic [27:0] m2;

  always_ff @(posedge clk) begin
    z2 <= z1_sum + z1_carry;
    mu2 <= mu1;
    m2 <= m1;
  end

  // stage 3: (z >> 27) * mu in carry-save form
  logic [57:0] q3_next_sum;
  logic [57:0] q3_next_carry;
  logic [57:0] q3_sum;
  logic [57:0] q3_carry;
  logic [29:0] z3;
  logic [27:0] m3;

  bcu_csa_multiplier #(
    .A_W(29),
    .B_W(29),
    .W(58)
  ) u_quotient_multiplier (
    .a(z2[55:27]),
    .b(mu2),
    .sum(q3_next_sum),
    .carry(q3_next_carry)
  );

  always_ff @(posedge clk) begin
    q3_sum <= q3_next_sum;
    q3_carry <= q3_next_carry;
    z3 <= z2[29:0];
    m3 <= m2;
  end

  // stage 4: q
  logic [28:0] q4;
  logic [29:0] z4;
  logic [27:0] m4;

  always_ff @(posedge clk) begin
    q4 <= 29'((q3_sum + q3_carry) >> 29);
    z4 <= z3;
    m4 <= m3;
  end

  // stage 5: q * m in carry-save form, low 30 bits
  logic [29:0] p5_next_sum;
  logic [29:0] p5_next_carry;
  logic [29:0] p5_sum;
  logic [29:0] p5_carry;
  logic [29:0] z5;
  logic [27:0] m5;

  bcu_csa_multiplier #(
    .A_W(29),
    .B_W(28),
    .W(30)
  ) u_back_multiplier (
    .a(q4),
    .b(m4),
    .sum(p5_next_sum),
    .carry(p5_next_carry)
  );

  always_ff @(posedge clk) begin
    p5_sum <= p5_next_sum;
    p5_carry <= p5_next_carry;
    z5 <= z4;
    m5 <= m4;
  end

  // stage 6: r = z - q * m, below 3m
  logic [29:0] r6;
  logic [27:0] m6;

  always_ff @(posedge clk) begin
    r6 <= z5 - p5_sum - p5_carry;
    m6 <= m5;
  end

  // stage 7: conditional subtractions
  // A difference that is kept is below m, so its bits 29:28 are zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0] minus_m;
  logic [30:0] minus_2m;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0] y7;

  assign minus_m = 31'(r6) - 31'(m6);
  assign minus_2m = 31'(r6) - (31'(m6) << 1);

  always_comb begin
    if (bypass[6] || minus_m[30]) begin
      y7 = r6[27:0];
    end else if (minus_2m[30]) begin
      y7 = minus_m[27:0];
    end else begin
      y7 = minus_2m[27:0];
    end
  end

  // scaled bank write
  logic [7:0] next_row;
  logic       next_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      next_row <= 8'd0;
      next_bank <= 1'b0;
    end else begin
      write_valid <= valid[6];
      if (valid[6]) begin
        next_row <= last[6] ? 8'd0 : next_row + 8'd1;
        if (last[6]) begin
          next_bank <= !next_bank;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    write_data <= y7;
    write_row <= next_row;
    write_bank <= next_bank;
    write_last <= last[6];
  end

  assign busy = active || tag_valid != 3'd0 || valid != 7'd0 || write_valid;

endmodule
