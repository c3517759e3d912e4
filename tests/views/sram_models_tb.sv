// SRAM model testbench

module sram_models_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        ce_in = 1'b0;
  logic        we_in = 1'b0;
  logic [7:0]  addr_in = '0;
  logic [63:0] wd_in = '0;
  logic [31:0] header_rd;
  logic [63:0] member_rd;
  int          failures = 0;

  fakeram7_256x32 u_header (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in[31:0]),
    .rd_out  (header_rd)
  );

  fakeram_256x64 u_member (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (member_rd)
  );

  always #5 clk = ~clk;

  // drive one access and wait for its edge
  task automatic access(input logic enable, input logic write, input logic [7:0] address, input logic [63:0] data);
    @(negedge clk);
    ce_in = enable;
    we_in = write;
    addr_in = address;
    wd_in = data;
    @(posedge clk);
    #1;
  endtask

  task automatic expect_read(input string what, input logic [63:0] expected);
    if (member_rd !== expected || header_rd !== expected[31:0]) begin
      $display("FAIL %s: member %h header %h, expected %h", what, member_rd, header_rd, expected);
      failures++;
    end else begin
      $display("ok   %s", what);
    end
  endtask

  initial begin
    if ($test$plusargs("unknown_address")) begin
      $display("unknown address with ce_in high, an error must follow");
      access(1'b1, 1'b0, 8'bxxxx_0001, '0);
      access(1'b0, 1'b0, 8'd0, '0);
      $display("BENCH FAIL: no error on an unknown address");
      $finish;
    end

    $display("write then read");
    access(1'b1, 1'b1, 8'd3, 64'h0123_4567_89ab_cdef);
    access(1'b1, 1'b1, 8'd4, 64'hfeed_face_cafe_f00d);
    access(1'b1, 1'b0, 8'd3, '0);
    expect_read("read of address 3", 64'h0123_4567_89ab_cdef);
    access(1'b1, 1'b0, 8'd4, '0);
    expect_read("read of address 4", 64'hfeed_face_cafe_f00d);

    $display("overwrite");
    access(1'b1, 1'b1, 8'd3, 64'h5555_0000_aaaa_0f0f);
    expect_read("read during write returns the old word", 64'h0123_4567_89ab_cdef);
    access(1'b1, 1'b0, 8'd3, '0);
    expect_read("overwrite replaces the word", 64'h5555_0000_aaaa_0f0f);

    $display("ce_in low");
    access(1'b0, 1'b0, 8'd4, '0);
    expect_read("rd_out holds with ce_in low", 64'h5555_0000_aaaa_0f0f);
    access(1'b0, 1'b1, 8'd3, 64'hffff_ffff_ffff_ffff);
    expect_read("rd_out holds through a write with ce_in low", 64'h5555_0000_aaaa_0f0f);
    access(1'b1, 1'b0, 8'd3, '0);
    expect_read("no write with ce_in low", 64'h5555_0000_aaaa_0f0f);

    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
