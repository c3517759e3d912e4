// SRGB table storage

module srgb_table (
  input  logic              core_clk,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic              write_valid,
  input  logic [5:0]        write_entry,
  input  logic              write_base_enable,
  input  logic [19:0]       write_base,
  input  logic [19:0]       write_size,
  output logic [63:0][19:0] entry_base,
  output logic [63:0][19:0] entry_size
);

  for (genvar n = 0; n < 64; n++) begin : gen_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [19:0] base;
    logic [19:0] size;

    // Open the gate for a write of this entry and during reset
    assign entry_enable = core_reset | (write_valid & (write_entry == 6'(n)));

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Clear the size on reset so that the neighbour drops until written
    always_ff @(posedge entry_clk) begin
      if (core_reset) begin
        size <= '0;
      end else begin
        size <= write_size;
      end
    end

    // Keep the base through reset
    always_ff @(posedge entry_clk) begin
      if (!core_reset && write_base_enable) begin
        base <= write_base;
      end
    end

    assign entry_base[n] = base;
    assign entry_size[n] = size;
  end

endmodule
