// Table operation control

module table_ops
  import resolver_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              update_load,
  input  logic [1:0]        update_word,
  input  logic [63:0]       update_data,
  input  logic              update_start,
  input  logic [2:0]        update_op,
  input  logic [7:0]        update_addr,
  input  logic              update_seq,
  input  logic              update_cancel,
  input  logic [7:0]        slot_window,
  input  logic [3:0]        readback_select,
  input  logic              req_valid,
  input  logic [56:0]       range_read_data,
  input  logic [19:0]       local_base,
  input  logic [19:0]       local_size,
  input  logic              header_read_arrive,
  input  logic [31:0]       header_read_data,
  input  logic              member_read_arrive,
  input  logic [255:0]      member_read_data,
  output logic              update_done,
  output logic              update_error,
  output logic [15:0]       readback_data,
  output logic              forced_slot,
  output logic [3:0][63:0]  staging,
  output logic [7:0]        op_addr,
  output logic [ENTRIES-1:0] entry_select,
  output logic              range_write,
  output logic              local_write,
  output logic              slot_take,
  output logic              slot_header,
  output logic              slot_write,
  output logic              slot_forced
);

  logic       op_open;
  logic [2:0] op_code;
  logic       op_seq;
  logic       apply_pending;
  logic       slot_pending;
  logic [7:0] slot_waited;
  logic [4:0] drain_count;

  logic op_write;
  logic op_range;
  logic op_local;
  logic entry_ok;
  logic window_over;
  logic slot_abandon;
  logic apply_read;
  logic apply_reject;
  logic drain_end;
  logic read_arrive;

  // Decode the range entry at the start, off the read-back path
  logic [ENTRIES-1:0] entry_decode;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_decode
    assign entry_decode[e] = (update_addr == 8'(e));
  end

  // Header and member operations need a slot
  logic update_slot;

  assign update_slot = (update_op == OP_HEADER_WRITE) | (update_op == OP_MEMBER_WRITE) | (update_op == OP_HEADER_READ) | (update_op == OP_MEMBER_READ);

  // Decode the pending operation
  assign op_write    = (op_code == OP_RANGE_WRITE) | (op_code == OP_LOCAL_WRITE) | (op_code == OP_HEADER_WRITE) | (op_code == OP_MEMBER_WRITE);
  assign op_range    = (op_code == OP_RANGE_WRITE) | (op_code == OP_RANGE_READ);
  assign op_local    = (op_code == OP_LOCAL_WRITE) | (op_code == OP_LOCAL_READ);
  assign slot_header = (op_code == OP_HEADER_WRITE) | (op_code == OP_HEADER_READ);
  assign slot_write  = op_write;
  assign entry_ok    = |entry_select;

  // Range and local SRGB operations act at the edge after the start
  assign range_write  = apply_pending & op_range & op_write & entry_ok;
  assign local_write  = apply_pending & op_local & op_write;
  assign apply_read   = apply_pending & ~op_write & (op_local | entry_ok);
  assign apply_reject = apply_pending & op_range & ~entry_ok;

  // Offer the operation to each request slot. Once the window has passed, a write
  // takes the next slot anyway and a read gives up.
  assign window_over  = (slot_waited >= slot_window);
  assign slot_take    = slot_pending & ~update_cancel & (window_over ? op_write : ~req_valid);
  assign slot_forced  = slot_take & req_valid;
  assign slot_abandon = slot_pending & ~update_cancel & ~op_write & window_over;

  assign drain_end   = (drain_count == 5'd1);
  assign read_arrive = header_read_arrive | member_read_arrive;

  // Operation state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_open       <= 1'b0;
      op_code       <= '0;
      op_addr       <= '0;
      op_seq        <= 1'b0;
      entry_select  <= '0;
      apply_pending <= 1'b0;
      slot_pending  <= 1'b0;
      slot_waited   <= '0;
      drain_count   <= '0;
      update_done   <= 1'b0;
      update_error  <= 1'b0;
      forced_slot   <= 1'b0;
    end else begin
      forced_slot <= slot_forced;

      if (update_cancel) begin
        apply_pending <= 1'b0;
        slot_pending  <= 1'b0;
        drain_count   <= '0;
        if (op_open) begin
          op_open      <= 1'b0;
          update_done  <= op_seq;
          update_error <= 1'b1;
        end
      end else if (update_start) begin
        op_open       <= 1'b1;
        op_code       <= update_op;
        op_addr       <= update_addr;
        op_seq        <= update_seq;
        entry_select  <= entry_decode;
        apply_pending <= ~update_slot;
        slot_pending  <= update_slot;
        slot_waited   <= '0;
      end else begin
        if (apply_pending) begin
          apply_pending <= 1'b0;
        end

        if (range_write | local_write) begin
          drain_count <= 5'(WRITE_DRAIN_CYCLES);
        end

        if (apply_read | apply_reject) begin
          op_open      <= 1'b0;
          update_done  <= op_seq;
          update_error <= apply_reject;
        end

        if (slot_take) begin
          slot_pending <= 1'b0;
          if (op_write) begin
            drain_count <= 5'(WRITE_DRAIN_CYCLES);
          end
        end else if (slot_abandon) begin
          slot_pending <= 1'b0;
          op_open      <= 1'b0;
          update_done  <= op_seq;
          update_error <= 1'b1;
        end else if (slot_pending) begin
          slot_waited <= slot_waited + 8'd1;
        end

        if (drain_count != 5'd0) begin
          drain_count <= drain_count - 5'd1;
        end

        if (drain_end | read_arrive) begin
          op_open      <= 1'b0;
          update_done  <= op_seq;
          update_error <= 1'b0;
        end
      end
    end
  end

  // Staging words, loaded by the top or by a read
  for (genvar w = 0; w < 4; w++) begin : g_staging
    logic        word_clk;
    logic        load;
    logic        capture;
    logic [63:0] capture_data;
    logic [63:0] word;

    assign load = update_load & (update_word == 2'(w));

    if (w == 0) begin : g_first
      assign capture = apply_read | header_read_arrive | member_read_arrive;

      always_comb begin
        capture_data = member_read_data[63:0];
        if (header_read_arrive) begin
          capture_data = {32'd0, header_read_data};
        end else if (apply_read & op_range) begin
          capture_data = {7'd0, range_read_data};
        end else if (apply_read) begin
          capture_data = {24'd0, local_size, local_base};
        end
      end
    end else begin : g_other
      assign capture      = member_read_arrive;
      assign capture_data = member_read_data[64*w +: 64];
    end

    // Open the word's clock during reset so that it clears
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load | capture | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word <= '0;
      end else if (capture) begin
        word <= capture_data;
      end else begin
        word <= update_data;
      end
    end

    assign staging[w] = word;
  end

  // Read back one 16-bit slice
  logic [255:0] staging_bits;

  assign staging_bits = staging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_data <= '0;
    end else begin
      readback_data <= staging_bits[16*readback_select +: 16];
    end
  end

endmodule
