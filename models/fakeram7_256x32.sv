// Single-port SRAM model, 256 x 32

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [31:0] mem [256];

  // A write replaces the word. The read returns the word as it was before
  // the edge, also when the same address is written.
  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown({we_in, addr_in})) begin
        $error("%m: ce_in high with we_in %b and addr_in %h", we_in, addr_in);
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
