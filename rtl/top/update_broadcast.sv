// Table operation broadcast

module update_broadcast (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             operation_request,
  input  logic [2:0]       operation_code,
  input  logic [7:0]       operation_address,
  input  logic [2:0]       operation_lane,
  input  logic [7:0][31:0] operation_data,
  output logic             operation_ack,
  output logic             operation_error,
  output logic             operation_busy,
  output logic [3:0][63:0] readback_words,
  output logic             update_load,
  output logic [1:0]       update_word,
  output logic [63:0]      update_data,
  output logic [7:0]       update_start,
  output logic [2:0]       update_op,
  output logic [7:0]       update_addr,
  output logic [7:0]       update_seq,
  output logic [7:0]       update_cancel,
  input  logic [7:0]       update_done,
  input  logic [7:0]       update_error,
  output logic [3:0]       readback_select,
  input  logic [7:0][15:0] readback_data
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    START,
    WAIT,
    DRAIN,
    READBACK
  } state_t;

  state_t      state;
  logic [7:0]  sequence_bits;
  logic [7:0]  concerned;
  logic [2:0]  readback_lane;
  logic [1:0]  word_count;
  logic [1:0]  last_word;
  logic [4:0]  slice_count;
  logic [4:0]  last_capture;
  logic        all_echoed;
  logic [7:0]  lane_done;
  logic [7:0]  lane_error;
  logic        operation_is_read;
  logic [7:0]  lane_mask;
  logic [7:0]  address_field;
  logic [63:0] staging_word;
  logic [15:0] readback_selected;
  logic [15:0] capture_enable;
  logic [7:0][15:0] lane_readback;

  // Decode the operation held by the register domain
  assign operation_is_read = operation_code[2];
  assign lane_mask = operation_is_read ? (8'd1 << operation_lane) : 8'hFF;

  always_comb begin
    case (operation_code[1:0])
      2'd0: address_field = {1'b0, operation_address[6:0]};
      2'd1: address_field = 8'd0;
      default: address_field = operation_address;
    endcase
  end

  // Register the lanes' read-back slices at the top's edge of the die
  always_ff @(posedge core_clk) begin
    lane_readback <= readback_data;
  end

  // Register the lanes' echo before the compare
  // The far lanes' echo missed the state flops by up to 260 ps through the compare. The
  // copies are cleared with the sequence bits, so an operation is never seen to end early.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lane_done <= '0;
      lane_error <= '0;
    end else begin
      lane_done <= update_done;
      lane_error <= update_error;
    end
  end

  // Every lane has echoed its sequence bit
  assign all_echoed = &(lane_done ~^ sequence_bits);
  assign update_seq = sequence_bits;

  // Only a member row fills more than word 0
  assign last_word = (update_op[1:0] == 2'd3) ? 2'd3 : 2'd0;

  // Capture slice k when the count reaches k + 4, and end with slice 15 or slice 3
  assign last_capture = (update_op[1:0] == 2'd3) ? 5'd19 : 5'd7;

  // Sequence the operation
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state <= IDLE;
      sequence_bits <= '0;
      concerned <= '0;
      readback_lane <= '0;
      word_count <= '0;
      slice_count <= '0;
      readback_select <= '0;
      update_load <= 1'b0;
      update_word <= '0;
      update_start <= '0;
      update_op <= '0;
      update_addr <= '0;
      update_cancel <= '0;
      operation_ack <= 1'b0;
      operation_error <= 1'b0;
      operation_busy <= 1'b0;
    end else begin
      update_load <= 1'b0;
      update_start <= '0;
      update_cancel <= '0;
      operation_busy <= (state != IDLE) | ~all_echoed;
      case (state)
        IDLE: begin
          if (!operation_request) begin
            operation_ack <= 1'b0;
          end else if (!operation_ack) begin
            // Take the operation's fields while the lanes still echo, so that the
            // echo from the far lanes decides the state alone. The lanes read them only
            // with update_start.
            update_op <= operation_code;
            update_addr <= address_field;
            concerned <= lane_mask;
            readback_lane <= operation_lane;
            word_count <= '0;
            if (all_echoed) begin
              state <= operation_is_read ? START : LOAD;
            end
          end
        end
        LOAD: begin
          if (!operation_request) begin
            state <= IDLE;
          end else begin
            update_load <= 1'b1;
            update_word <= word_count;
            word_count <= word_count + 2'd1;
            if (word_count == last_word) begin
              state <= START;
            end
          end
        end
        START: begin
          if (!operation_request) begin
            state <= IDLE;
          end else begin
            update_start <= concerned;
            sequence_bits <= sequence_bits ^ concerned;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!operation_request) begin
            update_cancel <= concerned;
            state <= DRAIN;
          end else begin
            readback_select <= 4'd0;
            slice_count <= 5'd1;
          end
          if (operation_request && all_echoed) begin
            if ((lane_error & concerned) != '0) begin
              operation_error <= 1'b1;
              operation_ack <= 1'b1;
              state <= IDLE;
            end else if (update_op[2]) begin
              state <= READBACK;
            end else begin
              operation_error <= 1'b0;
              operation_ack <= 1'b1;
              state <= IDLE;
            end
          end
        end
        DRAIN: begin
          if (all_echoed) begin
            state <= IDLE;
          end
        end
        READBACK: begin
          if (!operation_request) begin
            state <= IDLE;
          end else begin
            readback_select <= slice_count[3:0];
            slice_count <= slice_count + 5'd1;
            if (slice_count == last_capture) begin
              operation_error <= 1'b0;
              operation_ack <= 1'b1;
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Format the staging word of the operation
  always_comb begin
    case (update_op[1:0])
      2'd0: staging_word = {7'd0, operation_data[2][31], operation_data[2][15:8], operation_data[2][7:0], operation_data[1][19:0], operation_data[0][19:0]};
      2'd1: staging_word = {24'd0, operation_data[1][19:0], operation_data[0][19:0]};
      2'd2: staging_word = {32'd0, operation_data[0]};
      default: staging_word = {operation_data[{word_count, 1'b1}], operation_data[{word_count, 1'b0}]};
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (state == LOAD) begin
      update_data <= staging_word;
    end
  end

  // Capture the selected lane's slices, which arrive four edges after their select
  assign readback_selected = lane_readback[readback_lane];

  for (genvar k = 0; k < 16; k++) begin : gen_capture
    assign capture_enable[k] = (state == READBACK) & (slice_count == 5'(k + 4));

    always_ff @(posedge core_clk) begin
      if (capture_enable[k]) begin
        readback_words[k / 4][16 * (k % 4) +: 16] <= readback_selected;
      end
    end
  end

endmodule
