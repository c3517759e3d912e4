// Core domain registers

module core_registers (
  input  logic              core_clk,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic              write_request,
  input  logic [7:0]        write_address,
  input  logic [19:0]       write_data,
  output logic              write_ack,
  input  logic              read_request,
  input  logic [7:0]        read_address,
  output logic              read_ack,
  output logic [31:0]       read_data,
  input  logic [7:0]        forced_slot,
  output logic [7:0]        slot_window,
  output logic              srgb_write_valid,
  output logic [5:0]        srgb_write_entry,
  output logic              srgb_write_base_enable,
  output logic [19:0]       srgb_write_base,
  output logic [19:0]       srgb_write_size,
  input  logic [63:0][19:0] entry_base,
  input  logic [63:0][19:0] entry_size
);

  logic        command_valid;
  logic [7:0]  command_address;
  logic [19:0] command_data;
  logic        command_srgb;
  logic        command_size;
  logic [5:0]  command_entry;
  logic        staging_valid;
  logic [5:0]  staging_entry;
  logic [19:0] staging_base;
  logic        window_enable;
  logic        window_clk;
  logic [7:0][15:0] forced_count;
  logic [7:0]       forced_pulse;
  logic        read_take;
  logic        read_stage;
  logic        read_srgb;
  logic [2:0]  read_group;
  logic [7:0][19:0] group_value;
  logic [15:0] local_value;

  // Take a write from the register domain
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      command_valid <= 1'b0;
      write_ack <= 1'b0;
    end else begin
      command_valid <= write_request & ~write_ack & ~command_valid;
      if (!write_request) begin
        write_ack <= 1'b0;
      end else if (command_valid) begin
        write_ack <= 1'b1;
      end
    end
  end

  // Copy the held address and data, since a register-domain reset clears them
  always_ff @(posedge core_clk) begin
    if (write_request & ~write_ack & ~command_valid) begin
      command_address <= write_address;
      command_data <= write_data;
    end
  end

  // Address bit 7 marks the SRGB table, and bits 6:0 are byte address bits 8:2
  assign command_srgb = command_address[7];
  assign command_size = command_address[0];
  assign command_entry = command_address[6:1];

  // Stage the SRGB base until the size of the same entry comes
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      staging_valid <= 1'b0;
    end else if (command_valid && command_srgb && !command_size) begin
      staging_valid <= 1'b1;
    end else if (srgb_write_base_enable) begin
      staging_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (command_valid && command_srgb && !command_size) begin
      staging_entry <= command_entry;
      staging_base <= command_data;
    end
  end

  // Write base and size together
  assign srgb_write_valid = command_valid & command_srgb & command_size;
  assign srgb_write_entry = command_entry;
  assign srgb_write_base_enable = srgb_write_valid & staging_valid & (staging_entry == command_entry);
  assign srgb_write_base = staging_base;
  assign srgb_write_size = command_data;

  // Slot window
  assign window_enable = core_reset | (command_valid & ~command_srgb);

  clock_gate u_window_gate (
    .clk         (core_clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (core_reset) begin
      slot_window <= 8'd64;
    end else begin
      slot_window <= command_data[7:0];
    end
  end

  // Register the forced-slot pulses beside their lanes, then count them, saturating
  // The far lanes' pulses had no time left for the counter's add in their own cycle.
  for (genvar k = 0; k < 8; k++) begin : gen_forced
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        forced_pulse[k] <= 1'b0;
      end else begin
        forced_pulse[k] <= forced_slot[k];
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        forced_count[k] <= '0;
      end else if (forced_pulse[k] && forced_count[k] != 16'hFFFF) begin
        forced_count[k] <= forced_count[k] + 16'd1;
      end
    end
  end

  // Take a read from the register domain, in two stages
  assign read_take = read_request & ~read_ack & ~read_stage;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_stage <= 1'b0;
      read_ack <= 1'b0;
    end else begin
      read_stage <= read_take;
      if (!read_request) begin
        read_ack <= 1'b0;
      end else if (read_stage) begin
        read_ack <= 1'b1;
      end
    end
  end

  // Select one SRGB entry in each group of eight, and the core register beside them
  for (genvar g = 0; g < 8; g++) begin : gen_read_group
    logic [5:0] entry;

    assign entry = {3'(g), read_address[3:1]};

    always_ff @(posedge core_clk) begin
      if (read_take) begin
        group_value[g] <= read_address[0] ? entry_size[entry] : entry_base[entry];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_take) begin
      read_srgb <= read_address[7];
      read_group <= read_address[6:4];
      if (read_address[4:3] == 2'b11) begin
        local_value <= forced_count[read_address[2:0]];
      end else begin
        local_value <= {8'd0, slot_window};
      end
    end
  end

  // Pick the group and answer, holding the data until the request falls
  always_ff @(posedge core_clk) begin
    if (read_stage) begin
      if (read_srgb) begin
        read_data <= {12'd0, group_value[read_group]};
      end else begin
        read_data <= {16'd0, local_value};
      end
    end
  end

endmodule
