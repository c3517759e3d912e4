// Range entry table

module range_table #(
  parameter int ENTRIES = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      write_enable,
  input  logic [ENTRIES-1:0]        entry_select,
  input  logic [56:0]               write_data,
  output logic [56:0]               read_data,
  output logic [ENTRIES-1:0]        entry_valid,
  output logic [ENTRIES-1:0][19:0]  entry_start,
  output logic [ENTRIES-1:0][19:0]  entry_end,
  output logic [ENTRIES-1:0][7:0]   entry_preference,
  output logic [ENTRIES-1:0][7:0]   entry_group
);

  logic [ENTRIES-1:0] entry_clk;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        selected;
    logic        valid;
    logic [19:0] start;
    logic [19:0] last;
    logic [7:0]  preference;
    logic [7:0]  group;

    // Open the entry's clock for its write and during reset
    assign selected = write_enable & entry_select[e];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (selected | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= write_data[56];
      end
    end

    // Keep the fields through a reset, which opens the gate for the valid bit only
    always_ff @(posedge entry_clk[e]) begin
      if (rst_n) begin
        start      <= write_data[19:0];
        last       <= write_data[39:20];
        preference <= write_data[47:40];
        group      <= write_data[55:48];
      end
    end

    assign entry_valid[e]      = valid;
    assign entry_start[e]      = start;
    assign entry_end[e]        = last;
    assign entry_preference[e] = preference;
    assign entry_group[e]      = group;
  end

  // Select one entry for read-back
  always_comb begin
    read_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_data = read_data | ({57{entry_select[e]}} & {entry_valid[e], entry_group[e], entry_preference[e], entry_end[e], entry_start[e]});
    end
  end

endmodule
