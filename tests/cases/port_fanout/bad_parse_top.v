module bcu (clk,
    rst,
    scan_enable,
    scan_in,
    test_mode,
    in_data,
    out_ready,
    out_valid,
    out_data,
    scan_out);
 input clk;
 input rst;
 input scan_enable;
 input scan_in;
 input test_mode;
 input [1:0] in_data;
 input out_ready;
 output out_valid;
 output [1:0] out_data;
 output scan_out;

 wire net1;
 wire take;
 wire take_n;
 wire read_next;
 wire read_qn;
 wire read_q;
 wire sum_n;
 wire carry_n;
 wire beats0_qn;
 wire beats1_qn;
 wire valid_next;
 wire valid_qn;
 wire valid_q;
 wire fill;
 wire gated_clk;
 wire low;
 wire [1:0] ram_data;
 wire [1:0] data_qn;
 wire [1:0] tile_out;

 BUFx2_ASAP7_75t_R input1 (.A(out_ready),
    .Y(net1));
 assign take = net1 & valid_q;
 INVx1_ASAP7_75t_R \u_stream_out._102_  (.A(take),
    .Y(take_n));
 XOR2xp5_ASAP7_75t_R \u_stream_out._103_  (.A(take),
    .B(read_q),
    .Y(read_next));
 INVx1_ASAP7_75t_R \u_stream_out._104_  (.A(read_qn),
    .Y(read_q));
 DFFHQNx1_ASAP7_75t_R \u_stream_out.beat_read$_DFF_P_  (.CLK(clk),
    .D(read_next),
    .QN(read_qn));
 HAxp5_ASAP7_75t_R \u_stream_out._105_  (.A(take_n),
    .B(beats0_qn),
    .CON(carry_n),
    .SN(sum_n));
 DFFHQNx1_ASAP7_75t_R \u_stream_out.beats[0]$_DFF_P_  (.CLK(clk),
    .D(sum_n),
    .QN(beats0_qn));
 SDFHx1_ASAP7_75t_R \u_stream_out.beats[1]$_DFF_P_  (.CLK(clk),
    .D(carry_n),
    .SE(scan_enable),
    .SI(scan_in),
    .QN(beats1_qn));
 AO21x1_ASAP7_75t_R \u_stream_out._106_  (.A1(beats0_qn),
    .A2(beats1_qn),
    .B(take_n),
    .Y(valid_next));
 DFFHQNx1_ASAP7_75t_R \u_stream_out.out_valid$_DFF_P_  (.CLK(clk),
    .D(valid_next),
    .QN(valid_qn));
 INVx2_ASAP7_75t_R \u_stream_out._107_  (.A(valid_qn),
    .Y(valid_q));

 NOR2xp33_ASAP7_75t_R \u_stream_out._108_  (.A(beats1_qn),
    .B(rst),
    .Y(fill));
 ICGx1_ASAP7_75t_R \u_stream_out.clock_gate  (.CLK(clk),
    .ENA(fill),
    .SE(scan_enable),
    .GCLK(gated_clk));
 DFFHQNx1_ASAP7_75t_R \u_stream_out.beat[0][0]$_DFF_P_  (.CLK(gated_clk),
    .D(ram_data[0]),
    .QN(data_qn[0]));
 DFFHQNx1_ASAP7_75t_R \u_stream_out.beat[0][1]$_DFF_P_  (.CLK(gated_clk),
    .D(ram_data[1]),
    .QN(data_qn[1]));
 TIELOx1_ASAP7_75t_R tie1 (.L(low));
 fakeram7_256x256 \u_output.u_macro  (.clk(clk),
    .ce_in(fill),
    .we_in(low),
    .addr_in({low,
    fill}),
    .wd_in(in_data),
    .rd_out(ram_data));
 bcu_tile \tile[0].u_tile  (.clk(clk),
    .scan_enable(scan_enable),
    .din(in_data),
    .dout(tile_out),
    .scan_in(beats1_qn),
    .scan_out(scan_out));
 INVx1_ASAP7_75t_R output1 (.A(data_qn[0]),
    .Y(out_data[0]));
 INVx1_ASAP7_75t_R output2 (.A(data_qn[1]),
    .Y(out_data[1]));
 assign out_valid = valid_q;
endmodule
