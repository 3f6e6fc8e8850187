module bcu (clk,
    scan_enable,
    scan_in,
    scan_out);
 input clk;
 input scan_enable;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire se_buf;
 wire \tile[0].scan_link ;
 wire \tile[1].scan_link ;
 wire [1:0] tile_out;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(scan_in[1]),
    .Y(net3));
 INVx2_ASAP7_75t_R u_se_inv (.A(scan_enable),
    .Y(se_buf));
 HB1xp67_ASAP7_75t_R hold1 (.A(net1),
    .Y(net2));
 BUFx2_ASAP7_75t_R output1 (.A(tile_out[0]),
    .Y(scan_out[0]));
 bcu_tile \tile[0].u_tile  (.clk(clk),
    .scan_enable(se_buf),
    .din(1'b0),
    .\scan_in[0] (net2),
    .\scan_in[1] (\tile[0].scan_link ),
    .\scan_out[0] (\tile[0].scan_link ),
    .\scan_out[1] (tile_out[0]));
 bcu_tile \tile[1].u_tile  (.clk(clk),
    .scan_enable(se_buf),
    .din(1'b0),
    .scan_in({\tile[1].scan_link ,
    net3}),
    .scan_out({tile_out[1],
    \tile[1].scan_link }));
 assign scan_out[1] = tile_out[1];
endmodule
