// Two short scan chains, the second broken by a flop whose SE is tied low

module scan_case (core_clk,
    reg_clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input core_clk;
 input reg_clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0_qn;
 wire a0_lockup;
 wire a1_qn;
 wire a1_qn_bar;
 wire a2_qn;
 wire gated_clk;
 wire b0_qn;
 wire b0_buf;
 wire b1_qn;
 wire b2_qn;

 // chain 0 crosses from core_clk to reg_clk behind a lockup latch
 SDFHx1_ASAP7_75t_R a0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(a0_qn));
 DLLx1_ASAP7_75t_R a0_latch (.CLK(core_clk),
    .D(a0_qn),
    .Q(a0_lockup));
 SDFHx2_ASAP7_75t_L a1 (.CLK(reg_clk),
    .D(1'b1),
    .SE(scan_en),
    .SI(a0_lockup),
    .QN(a1_qn));
 INVx1_ASAP7_75t_SL a1_inv (.A(a1_qn),
    .Y(a1_qn_bar));
 ICGx1_ASAP7_75t_R a2_gate (.CLK(reg_clk),
    .ENA(1'b0),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_SL a2 (.CLK(gated_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(a1_qn_bar),
    .QN(a2_qn));

 // chain 1: b1 takes D in shift, so the chain is cut there
 SDFHx1_ASAP7_75t_R b0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(b0_qn));
 BUFx2_ASAP7_75t_L b0_buffer (.A(b0_qn),
    .Y(b0_buf));
 SDFHx1_ASAP7_75t_R b1 (.CLK(core_clk),
    .D(1'b0),
    .SE(1'b0),
    .SI(b0_buf),
    .QN(b1_qn));
 SDFHx1_ASAP7_75t_R b2 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(b1_qn),
    .QN(b2_qn));

 assign scan_out[0] = a2_qn;
 assign scan_out[1] = b2_qn;
endmodule
