// SRGB transit, arrival and read stages

module srgb_lookup (
  input  logic              core_clk,
  input  logic              core_reset,
  input  logic [7:0]        winner_valid,
  input  logic [7:0]        winner_drop,
  input  logic [7:0][15:0]  winner_adjacency,
  input  logic [7:0][5:0]   winner_neighbor,
  input  logic [7:0][19:0]  winner_index,
  input  logic [63:0][19:0] entry_base,
  input  logic [63:0][19:0] entry_size,
  output logic [7:0]        read_valid,
  output logic [7:0][3:0]   read_pass,
  output logic [7:0][15:0]  read_adjacency,
  output logic [7:0][19:0]  read_index,
  output logic [7:0][19:0]  read_base,
  output logic [7:0][19:0]  read_size
);

  logic [7:0]       transit_valid;
  logic [7:0]       transit_drop;
  logic [7:0][15:0] transit_adjacency;
  logic [7:0][5:0]  transit_neighbor;
  logic [7:0][19:0] transit_index;
  logic [7:0]       arrival_valid;
  logic [7:0]       arrival_drop;
  logic [7:0][15:0] arrival_adjacency;
  logic [7:0][5:0]  arrival_neighbor;
  logic [7:0][19:0] arrival_index;

  // Register the winners on their way from the lanes
  // Lanes 0 and 5 to 7 lie up to 300 um of wire from the table, more than one cycle after
  // the lane's output budget, so every winner takes a transit register between the two.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      transit_valid <= '0;
    end else begin
      transit_valid <= winner_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    transit_drop <= winner_drop;
    transit_adjacency <= winner_adjacency;
    transit_neighbor <= winner_neighbor;
    transit_index <= winner_index;
  end

  // Register the winners beside the table
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      arrival_valid <= '0;
    end else begin
      arrival_valid <= transit_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    arrival_drop <= transit_drop;
    arrival_adjacency <= transit_adjacency;
    arrival_neighbor <= transit_neighbor;
    arrival_index <= transit_index;
  end

  // Read the neighbour's entry, one port per pipeline
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_valid <= '0;
    end else begin
      read_valid <= arrival_valid;
    end
  end

  // Keep one copy of valid and not dropped for each field group of the result
  for (genvar p = 0; p < 8; p++) begin : gen_pass
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        read_pass[p] <= '0;
      end else begin
        read_pass[p] <= {4{arrival_valid[p] & ~arrival_drop[p]}};
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : gen_port
    always_ff @(posedge core_clk) begin
      read_adjacency[p] <= arrival_adjacency[p];
      read_index[p] <= arrival_index[p];
      read_base[p] <= entry_base[arrival_neighbor[p]];
      read_size[p] <= entry_size[arrival_neighbor[p]];
    end
  end

endmodule
