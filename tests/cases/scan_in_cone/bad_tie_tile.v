module bcu_tile (clk,
    scan_enable,
    din,
    scan_in,
    dout,
    scan_out);
 input clk;
 input scan_enable;
 input din;
 input [1:0] scan_in;
 output dout;
 output [1:0] scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire se_buf;
 wire se_tied;
 wire q0;
 wire q1;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(scan_enable),
    .Y(se_buf));
 HB1xp67_ASAP7_75t_R hold1 (.A(net1),
    .Y(net2));
 HB2xp67_ASAP7_75t_R hold2 (.A(net2),
    .Y(net3));
 SDFHx1_ASAP7_75t_R \cfg_data_q[0]$_DFF_P_  (.CLK(clk),
    .D(din),
    .QN(q0),
    .SE(se_tied),
    .SI(net3));
 SDFHx1_ASAP7_75t_R \cfg_data_q[1]$_DFF_P_  (.CLK(clk),
    .D(q0),
    .QN(q1),
    .SE(se_buf),
    .SI(scan_in[1]));
 TIELOx1_ASAP7_75t_R tie_se (.L(se_tied));
 BUFx2_ASAP7_75t_R output1 (.A(q0),
    .Y(scan_out[0]));
 INVx1_ASAP7_75t_R output2 (.A(q1),
    .Y(dout));
 assign scan_out[1] = q1;
endmodule
