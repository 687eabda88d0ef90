module scan_small (clk,
    d,
    q,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input d;
 output q;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire gclk;
 wire low;
 wire cut;

 SDFHx1_ASAP7_75t_L \u_a.q[0]$_DFF_P_  (.CLK(clk),
    .D(d),
    .QN(n0),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_L scan_inv0 (.A(n0),
    .Y(n1));
 SDFHx1_ASAP7_75t_L \u_a.q[1]$_DFF_P_  (.CLK(clk),
    .D(n0),
    .QN(n2),
    .SE(scan_en),
    .SI(n1));
 SDFHx2_ASAP7_75t_SL \u_a.q[2]$_DFF_P_  (.CLK(clk),
    .D(n2),
    .QN(n3),
    .SE(scan_en),
    .SI(n2));
 BUFx2_ASAP7_75t_L scan_out_buffer0 (.A(n3),
    .Y(scan_out[0]));
 TIELOx1_ASAP7_75t_L tie_low (.L(low));
 ICGx1_ASAP7_75t_L u_gate (.CLK(clk),
    .ENA(low),
    .GCLK(gclk),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_L \u_b.q[0]$_DFF_P_  (.CLK(gclk),
    .D(low),
    .QN(n4),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \u_b.q[1]$_DFF_P_  (.CLK(gclk),
    .D(n4),
    .QN(n5),
    .SE(scan_en),
    .SI(cut));
 AND2x2_ASAP7_75t_L out_and (.A(n3),
    .B(n5),
    .Y(q));
 assign scan_out[1] = n5;
endmodule
