module bcu_tile (clk,
    scan_enable,
    din,
    dout,
    scan_in,
    scan_out);
 input clk;
 input scan_enable;
 input [1:0] din;
 output [1:0] dout;
 input scan_in;
 output scan_out;

 wire [1:0] din_qn;

 DFFHQNx1_ASAP7_75t_R \din_q[0]$_DFF_P_  (.CLK(clk),
    .D(din[0]),
    .QN(din_qn[0]));
 SDFHx1_ASAP7_75t_R \din_q[1]$_DFF_P_  (.CLK(clk),
    .D(din[1]),
    .SE(scan_enable),
    .SI(scan_in),
    .QN(din_qn[1]));
 INVx1_ASAP7_75t_R u_out0 (.A(din_qn[0]),
    .Y(dout[0]));
 INVx1_ASAP7_75t_R u_out1 (.A(din_qn[1]),
    .Y(dout[1]));
 assign scan_out = din_qn[1];
endmodule
