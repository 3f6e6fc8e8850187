module bcu
  import bcu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] in_data,
  input  logic         in_valid,
  input  logic         in_last,
  output logic         in_ready,

  output logic [127:0] out_data,
  output logic         out_valid,
  output logic         out_last,
  input  logic         out_ready,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  output logic         error,

  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // reset
  logic rst_n_sync;
  logic rst;

  bcu_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_async(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_n_sync)
  );

  assign rst = !rst_n_sync;

  // test access and memory BIST
  logic        bist_req;
  logic        bist_ack;
  logic [15:0] bist_result;
  logic        core_idle;
  logic        bist_hold;
  logic        bist_active;
  logic [12:0] bist_cmd;
  logic [MACROS-1:0] bist_fail;

  bcu_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_req(bist_req),
    .bist_ack_async(bist_ack),
    .bist_result_async(bist_result),
    .error_async(error)
  );

  bcu_mbist u_mbist (
    .clk(clk),
    .rst(rst),
    .bist_req_async(bist_req),
    .bist_ack(bist_ack),
    .bist_result(bist_result),
    .core_idle(core_idle),
    .bist_hold(bist_hold),
    .bist_active(bist_active),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail)
  );

  // input stream
  logic         bank_free;
  logic         front_idle;
  logic         config_loaded;
  logic [8:0]   block_beats;
  logic         beat_valid;
  logic         beat_header;
  logic [1:0]   beat_kind;
  logic [7:0]   beat_index;
  logic [127:0] beat_data;
  logic         stage_write;
  logic         values_ok;
  logic         block_done;
  logic         commit_start;
  logic         commit_table;
  logic         commit_done;
  logic         input_busy;

  bcu_stream_in u_stream_in (
    .clk(clk),
    .rst(rst),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_last(in_last),
    .in_ready(in_ready),
    .bist_hold(bist_hold),
    .bank_free(bank_free),
    .front_idle(front_idle),
    .config_loaded(config_loaded),
    .block_beats(block_beats),
    .beat_valid(beat_valid),
    .beat_header(beat_header),
    .beat_kind(beat_kind),
    .beat_index(beat_index),
    .beat_data(beat_data),
    .stage_write(stage_write),
    .config_values_ok(values_ok),
    .block_done(block_done),
    .commit_start(commit_start),
    .commit_table(commit_table),
    .commit_done(commit_done),
    .error(error),
    .busy(input_busy)
  );

  // configuration
  logic                  commit_busy;
  logic                  commit_req;
  logic [7:0]            commit_row;
  logic [127:0]          reorder_data;
  logic [7:0]            n_last;
  logic [4:0]            k_count;
  logic [1:0]            p_last;
  logic [31:0]           set_base;
  logic [7:0]            m_last;
  logic [3:0]            s_log;
  logic [7:0]            s_last;
  logic [7:0]            pass_cycle_last;
  logic                  set_write;
  logic [3:0]            set_index;
  logic [27:0]           set_m;
  logic [SCALER_MU_W-1:0] set_mu;
  logic [27:0]           set_w;
  logic [TILES-1:0]      cfg_valid;
  logic [5:0]            cfg_addr;
  logic [31:0]           cfg_data;
  logic                  table_write;
  logic [2:0]            table_index;
  logic [7:0]            table_write_row;
  logic [RES_W*COLS-1:0] table_data;

  bcu_config u_config (
    .clk(clk),
    .rst(rst),
    .scan_enable(scan_enable),
    .beat_valid(beat_valid),
    .beat_header(beat_header),
    .beat_kind(beat_kind),
    .beat_index(beat_index),
    .beat_data(beat_data),
    .values_ok(values_ok),
    .commit_start(commit_start),
    .commit_table(commit_table),
    .commit_done(commit_done),
    .busy(commit_busy),
    .read_req(commit_req),
    .read_row(commit_row),
    .read_data(reorder_data),
    .config_loaded(config_loaded),
    .n_last(n_last),
    .k_count(k_count),
    .p_last(p_last),
    .set_base(set_base),
    .m_last(m_last),
    .s_log(s_log),
    .s_last(s_last),
    .block_beats(block_beats),
    .pass_cycle_last(pass_cycle_last),
    .set_write(set_write),
    .set_index(set_index),
    .set_m(set_m),
    .set_mu(set_mu),
    .set_w(set_w),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .table_write(table_write),
    .table_index(table_index),
    .table_row(table_write_row),
    .table_data(table_data)
  );

  // reorder buffer
  logic       scaler_req;
  logic [7:0] scaler_row;
  logic       block_drained;
  logic       block_ready;
  logic       next_block_ready;
  logic       reorder_empty;

  bcu_reorder u_reorder (
    .clk(clk),
    .rst(rst),
    .write_req(stage_write),
    .write_row(beat_index),
    .write_data(beat_data),
    .block_done(block_done),
    .scaler_req(scaler_req),
    .scaler_row(scaler_row),
    .block_drained(block_drained),
    .commit_req(commit_req),
    .commit_row(commit_row),
    .fill_free(bank_free),
    .block_ready(block_ready),
    .next_block_ready(next_block_ready),
    .empty(reorder_empty),
    .read_data(reorder_data),
    .bist_active(bist_active),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[1:0])
  );

  // scaler
  // A group's first scaled-bank write follows its start by this many cycles:
  // the read, two cycles of collar and macro, the read register and eight
  // pipeline registers.
  localparam int SCALER_LATENCY = 12;

  logic             fill_allowed;
  logic             group_start;
  logic             scaled_write;
  logic             scaled_write_bank;
  logic [7:0]       scaled_write_row;
  logic [RES_W-1:0] scaled_write_data;
  logic             scaled_write_last;
  logic             scaler_busy;

  bcu_scaler u_scaler (
    .clk(clk),
    .rst(rst),
    .scan_enable(scan_enable),
    .set_write(set_write),
    .set_index(set_index),
    .set_m(set_m),
    .set_mu(set_mu),
    .set_w(set_w),
    .n_last(n_last),
    .k_count(k_count),
    .s_log(s_log),
    .s_last(s_last),
    .block_ready(block_ready),
    .next_block_ready(next_block_ready),
    .fill_allowed(fill_allowed),
    .group_start(group_start),
    .block_drained(block_drained),
    .read_req(scaler_req),
    .read_row(scaler_row),
    .read_data(reorder_data),
    .write_valid(scaled_write),
    .write_bank(scaled_write_bank),
    .write_row(scaled_write_row),
    .write_data(scaled_write_data),
    .write_last(scaled_write_last),
    .busy(scaler_busy)
  );

  // scaled-residue buffer
  logic             scaled_read;
  logic             scaled_read_bank;
  logic [7:0]       scaled_read_row;
  logic [RES_W-1:0] scaled_data;

  bcu_scaled_buffer u_scaled_buffer (
    .clk(clk),
    .rst(rst),
    .write_valid(scaled_write),
    .write_bank(scaled_write_bank),
    .write_row(scaled_write_row),
    .write_data(scaled_write_data),
    .read_req(scaled_read),
    .read_bank(scaled_read_bank),
    .read_row(scaled_read_row),
    .read_data(scaled_data),
    .bist_active(bist_active),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[3:2])
  );

  // sequencer
  logic             table_read;
  logic [7:0]       table_read_row;
  logic             west_valid;
  logic             west_first;
  logic             west_last;
  logic [1:0]       west_pass;
  logic [RES_W-1:0] west_residue;
  logic             pass_written;
  logic             release_bank;
  logic             released_bank;
  logic             sequencer_busy;
  logic             output_idle;

  bcu_sequencer #(
    .FILL_LATENCY(SCALER_LATENCY)
  ) u_sequencer (
    .clk(clk),
    .rst(rst),
    .n_last(n_last),
    .m_last(m_last),
    .p_last(p_last),
    .pass_cycle_last(pass_cycle_last),
    .set_base(set_base),
    .fill_allowed(fill_allowed),
    .group_start(group_start),
    .group_written(scaled_write && scaled_write_last),
    .written_bank(scaled_write_bank),
    .read_req(scaled_read),
    .read_bank(scaled_read_bank),
    .read_row(scaled_read_row),
    .read_data(scaled_data),
    .table_req(table_read),
    .table_row(table_read_row),
    .west_valid(west_valid),
    .west_first(west_first),
    .west_last(west_last),
    .west_pass(west_pass),
    .west_residue(west_residue),
    .pass_written(pass_written),
    .release_bank(release_bank),
    .released_bank(released_bank),
    .busy(sequencer_busy),
    .output_idle(output_idle)
  );

  // constant tables
  logic [TILES*RES_W*COLS-1:0] west_const;

  bcu_tables u_tables (
    .clk(clk),
    .rst(rst),
    .scan_enable(scan_enable),
    .read_req(table_read),
    .read_row(table_read_row),
    .write_req(table_write),
    .write_index(table_index),
    .write_row(table_write_row),
    .write_data(table_data),
    .west_const(west_const),
    .bist_active(bist_active),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[11:4])
  );

  // tile stack
  // Every tile runs the same schedule, so tile 0's east_valid stands for all.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES-1:0]       east_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TILES*RES_W-1:0] east_residue;

  for (genvar t = 0; t < TILES; t++) begin : tile
    logic [3:0] tile_scan_in;
    logic [3:0] tile_scan_out;

    // scan chains 2t and 2t+1 each pass two of the tile's chains in turn, and the top's own scan
    // flops are stitched in after placement between the tile and scan_out
    assign tile_scan_in[0] = scan_in[2 * t];
    assign tile_scan_in[1] = tile_scan_out[0];
    assign tile_scan_in[2] = scan_in[2 * t + 1];
    assign tile_scan_in[3] = tile_scan_out[2];
    assign scan_out[2 * t] = tile_scan_out[1];
    assign scan_out[2 * t + 1] = tile_scan_out[3];

    bcu_tile u_tile (
      .clk(clk),
      .rst_n(rst_n_sync),
      .west_valid(west_valid),
      .west_first(west_first),
      .west_last(west_last),
      .west_pass(west_pass),
      .west_residue(west_residue),
      .west_const(west_const[RES_W * COLS * t +: RES_W * COLS]),
      .cfg_valid(cfg_valid[t]),
      .cfg_addr(cfg_addr),
      .cfg_data(cfg_data),
      .scan_enable(scan_enable),
      .test_mode(test_mode),
      .scan_in(tile_scan_in),
      .east_valid(east_valid[t]),
      .east_residue(east_residue[RES_W * t +: RES_W]),
      .scan_out(tile_scan_out)
    );
  end

  // output buffer and stream
  logic         output_read;
  logic         output_read_bank;
  logic [7:0]   output_read_row;
  logic [1:0]   output_write_busy;
  logic [17:0]  output_rows;
  logic         output_valid;
  logic [255:0] output_data;
  logic         stream_idle;

  bcu_output_buffer u_output_buffer (
    .clk(clk),
    .rst(rst),
    .s_last(s_last),
    .p_last(p_last),
    .east_valid(east_valid[0]),
    .east_residue(east_residue),
    .pass_written(pass_written),
    .read_req(output_read),
    .read_bank(output_read_bank),
    .read_row(output_read_row),
    .write_busy(output_write_busy),
    .bank_rows(output_rows),
    .read_valid(output_valid),
    .read_data(output_data),
    .release_bank(release_bank),
    .released_bank(released_bank),
    .bist_active(bist_active),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[13:12])
  );

  bcu_stream_out u_stream_out (
    .clk(clk),
    .rst(rst),
    .read_req(output_read),
    .read_bank(output_read_bank),
    .read_row(output_read_row),
    .write_busy(output_write_busy),
    .bank_rows(output_rows),
    .read_valid(output_valid),
    .read_data(output_data),
    .release_bank(release_bank),
    .released_bank(released_bank),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_ready(out_ready),
    .idle(stream_idle)
  );

  // idle
  assign front_idle = reorder_empty && !scaler_busy && !sequencer_busy && !commit_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= front_idle && !input_busy && output_idle && stream_idle;
    end
  end

endmodule
