// AXI4-Lite register port

module register_port (
  input  logic             reg_clk,
  input  logic             reg_reset,
  input  logic             reg_active_next,
  input  logic             scan_en,
  input  logic [15:2]      reg_awaddr,
  input  logic             reg_awvalid,
  output logic             reg_awready,
  input  logic [31:0]      reg_wdata,
  input  logic [3:0]       reg_wstrb,
  input  logic             reg_wvalid,
  output logic             reg_wready,
  output logic [1:0]       reg_bresp,
  output logic             reg_bvalid,
  input  logic             reg_bready,
  input  logic [15:2]      reg_araddr,
  input  logic             reg_arvalid,
  output logic             reg_arready,
  output logic [31:0]      reg_rdata,
  output logic [1:0]       reg_rresp,
  output logic             reg_rvalid,
  input  logic             reg_rready,
  output logic             overtemp_alarm,
  input  logic             core_in_reset,
  output logic             sensor_enable,
  input  logic [9:0]       temperature_code,
  input  logic             temperature_captured,
  input  logic [9:0]       voltage_code,
  input  logic             voltage_captured,
  output logic             register_write_request,
  output logic [7:0]       register_write_address,
  output logic [19:0]      register_write_data,
  input  logic             register_write_ack,
  output logic             register_read_request,
  output logic [7:0]       register_read_address,
  input  logic             register_read_ack,
  input  logic [31:0]      register_read_data,
  output logic             operation_request,
  output logic [2:0]       operation_code,
  output logic [7:0]       operation_address,
  output logic [2:0]       operation_lane,
  output logic [7:0][31:0] operation_data,
  input  logic             operation_ack,
  input  logic             operation_error,
  input  logic             operation_busy,
  input  logic [3:0][63:0] readback_words
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h5349_4C4D;
  localparam int RANGE_ENTRIES = resolver_pkg::RANGE_ENTRIES_DEFAULT;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'd64, 8'd8, 8'(RANGE_ENTRIES)};

  typedef enum logic [1:0] {
    WRITE_COLLECT,
    WRITE_CORE,
    WRITE_OPERATION,
    WRITE_RESPOND
  } write_state_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_DECODE,
    READ_CORE,
    READ_RESPOND
  } read_state_t;

  // Register map decode
  typedef struct packed {
    logic id;
    logic config_register;
    logic status;
    logic control;
    logic window;
    logic threshold;
    logic hysteresis;
    logic temperature;
    logic voltage;
    logic operation_address;
    logic operation_command;
    logic operation_data;
    logic forced;
    logic srgb;
  } decode_t;

  function automatic decode_t decode_address(input logic [15:2] address);
    decode_t hit;
    hit = '0;
    hit.id = address[15:2] == 14'h0000;
    hit.config_register = address[15:2] == 14'h0001;
    hit.status = address[15:2] == 14'h0002;
    hit.control = address[15:2] == 14'h0003;
    hit.window = address[15:2] == 14'h0004;
    hit.threshold = address[15:2] == 14'h0005;
    hit.hysteresis = address[15:2] == 14'h0021;
    hit.temperature = address[15:2] == 14'h0006;
    hit.voltage = address[15:2] == 14'h0007;
    hit.operation_address = address[15:2] == 14'h0008;
    hit.operation_command = address[15:2] == 14'h0009;
    hit.operation_data = address[15:5] == 11'h002;
    hit.forced = address[15:5] == 11'h003;
    hit.srgb = address[15:9] == 7'h08;
    return hit;
  endfunction

  write_state_t write_state;
  read_state_t  read_state;
  logic         address_taken;
  logic         data_taken;
  logic         address_taken_next;
  logic         data_taken_next;
  logic         read_idle_next;
  logic [15:2]  write_address;
  logic [31:0]  write_data;
  logic         write_strobe_full;
  decode_t      write_hit;
  logic         write_execute;
  logic         write_control;
  logic         write_threshold;
  logic         write_hysteresis;
  logic         write_operation_address;
  logic [7:0]   write_operation_data;
  logic         operation_entry_valid;
  logic         operation_finish;
  logic [7:0]   readback_fill;
  logic [7:0][31:0] readback_value;
  logic [15:2]  read_address;
  decode_t      read_hit;
  logic [31:0]  read_value;
  logic [9:0]   threshold;
  logic [9:0]   hysteresis;
  logic [9:0]   clear_level;
  logic [7:0]   operation_address_register;
  logic [2:0]   operation_lane_register;
  logic         operation_failed;
  logic         operation_pending;
  logic         configuration_enable;
  logic         configuration_clk;
  logic         operation_address_enable;
  logic         operation_address_clk;

  // Write channel handshakes
  always_comb begin
    address_taken_next = address_taken;
    data_taken_next = data_taken;
    if (reg_reset) begin
      address_taken_next = 1'b0;
      data_taken_next = 1'b0;
    end else if (reg_bvalid && reg_bready) begin
      address_taken_next = 1'b0;
      data_taken_next = 1'b0;
    end else begin
      if (reg_awvalid && reg_awready) begin
        address_taken_next = 1'b1;
      end
      if (reg_wvalid && reg_wready) begin
        data_taken_next = 1'b1;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    address_taken <= address_taken_next;
    data_taken <= data_taken_next;
  end

  // Register the ready outputs from next-state values. The domain reset of the next edge is
  // used, so that they still rise at the edge where the domain leaves reset.
  always_ff @(posedge reg_clk) begin
    reg_awready <= reg_active_next & ~address_taken_next;
    reg_wready <= reg_active_next & ~data_taken_next;
  end

  always_ff @(posedge reg_clk) begin
    if (reg_awvalid && reg_awready) begin
      write_address <= reg_awaddr;
    end
    if (reg_wvalid && reg_wready) begin
      write_data <= reg_wdata;
      write_strobe_full <= reg_wstrb == 4'b1111;
    end
  end

  assign register_write_address = {write_hit.srgb, write_address[8:2]};
  assign register_write_data = write_data[19:0];

  // Decode a write once address and data are both held
  assign write_hit = decode_address(write_address);
  assign write_execute = (write_state == WRITE_COLLECT) & address_taken & data_taken & write_strobe_full;
  assign write_control = write_execute & write_hit.control;
  assign write_threshold = write_execute & write_hit.threshold;
  assign write_hysteresis = write_execute & write_hit.hysteresis;
  assign write_operation_address = write_execute & write_hit.operation_address;
  assign operation_entry_valid = (write_data[1:0] != 2'd0) || ({1'b0, operation_address_register[6:0]} < 8'(RANGE_ENTRIES));

  for (genvar k = 0; k < 8; k++) begin : gen_write_decode
    assign write_operation_data[k] = write_execute & write_hit.operation_data & (write_address[4:2] == 3'(k));
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      write_state <= WRITE_COLLECT;
      reg_bvalid <= 1'b0;
      reg_bresp <= OKAY;
      register_write_request <= 1'b0;
      operation_request <= 1'b0;
      operation_code <= '0;
      operation_failed <= 1'b0;
    end else begin
      case (write_state)
        WRITE_COLLECT: begin
          if (address_taken && data_taken) begin
            write_state <= WRITE_RESPOND;
            reg_bvalid <= 1'b1;
            reg_bresp <= OKAY;
            if (!write_strobe_full) begin
              reg_bresp <= SLVERR;
            end else if (write_hit.operation_command) begin
              operation_code <= write_data[2:0];
              if (core_in_reset || !operation_entry_valid) begin
                operation_failed <= 1'b1;
                reg_bresp <= SLVERR;
              end else begin
                write_state <= WRITE_OPERATION;
                reg_bvalid <= 1'b0;
              end
            end else if (write_hit.window || write_hit.srgb) begin
              if (core_in_reset) begin
                reg_bresp <= SLVERR;
              end else begin
                write_state <= WRITE_CORE;
                reg_bvalid <= 1'b0;
              end
            end else if (write_hit.forced) begin
              if (core_in_reset) begin
                reg_bresp <= SLVERR;
              end
            end else if (write_hit == '0) begin
              reg_bresp <= SLVERR;
            end
          end
        end
        WRITE_CORE: begin
          if (register_write_request && register_write_ack) begin
            register_write_request <= 1'b0;
            reg_bvalid <= 1'b1;
            reg_bresp <= OKAY;
            write_state <= WRITE_RESPOND;
          end else if (core_in_reset) begin
            register_write_request <= 1'b0;
            reg_bvalid <= 1'b1;
            reg_bresp <= SLVERR;
            write_state <= WRITE_RESPOND;
          end else if (!register_write_ack) begin
            register_write_request <= 1'b1;
          end
        end
        WRITE_OPERATION: begin
          if (operation_request && operation_ack) begin
            operation_request <= 1'b0;
            operation_failed <= operation_error;
            reg_bvalid <= 1'b1;
            reg_bresp <= operation_error ? SLVERR : OKAY;
            write_state <= WRITE_RESPOND;
          end else if (core_in_reset) begin
            operation_request <= 1'b0;
            operation_failed <= 1'b1;
            reg_bvalid <= 1'b1;
            reg_bresp <= SLVERR;
            write_state <= WRITE_RESPOND;
          end else if (!operation_ack) begin
            operation_request <= 1'b1;
          end
        end
        WRITE_RESPOND: begin
          if (reg_bready) begin
            reg_bvalid <= 1'b0;
            write_state <= WRITE_COLLECT;
          end
        end
        default: begin
          write_state <= WRITE_COLLECT;
        end
      endcase
    end
  end

  // A read operation that ends without error fills OP_DATA
  assign operation_finish = (write_state == WRITE_OPERATION) & operation_request & operation_ack & ~operation_error & operation_code[2];

  always_comb begin
    readback_fill = '0;
    readback_value = '0;
    case (operation_code[1:0])
      2'd0: begin
        readback_fill = 8'b0000_0111;
        readback_value[0] = {12'd0, readback_words[0][19:0]};
        readback_value[1] = {12'd0, readback_words[0][39:20]};
        readback_value[2] = {readback_words[0][56], 15'd0, readback_words[0][55:48], readback_words[0][47:40]};
      end
      2'd1: begin
        readback_fill = 8'b0000_0011;
        readback_value[0] = {12'd0, readback_words[0][19:0]};
        readback_value[1] = {12'd0, readback_words[0][39:20]};
      end
      2'd2: begin
        readback_fill = 8'b0000_0001;
        readback_value[0] = readback_words[0][31:0];
      end
      default: begin
        readback_fill = 8'b1111_1111;
        readback_value = readback_words;
      end
    endcase
  end

  // Configuration registers
  assign configuration_enable = reg_reset | write_control | write_threshold | write_hysteresis;

  clock_gate u_configuration_gate (
    .clk         (reg_clk),
    .enable      (configuration_enable),
    .test_enable (scan_en),
    .gated_clk   (configuration_clk)
  );

  always_ff @(posedge configuration_clk) begin
    if (reg_reset) begin
      sensor_enable <= 1'b0;
      threshold <= 10'h3FF;
      hysteresis <= '0;
    end else begin
      if (write_control) begin
        sensor_enable <= write_data[0];
      end
      if (write_threshold) begin
        threshold <= write_data[9:0];
      end
      if (write_hysteresis) begin
        hysteresis <= write_data[9:0];
      end
    end
  end

  assign operation_address_enable = reg_reset | write_operation_address;

  clock_gate u_operation_address_gate (
    .clk         (reg_clk),
    .enable      (operation_address_enable),
    .test_enable (scan_en),
    .gated_clk   (operation_address_clk)
  );

  always_ff @(posedge operation_address_clk) begin
    if (reg_reset) begin
      operation_address_register <= '0;
      operation_lane_register <= '0;
    end else begin
      operation_address_register <= write_data[7:0];
      operation_lane_register <= write_data[18:16];
    end
  end

  assign operation_address = operation_address_register;
  assign operation_lane = operation_lane_register;

  // Operation data words, written by the port or by a read operation
  for (genvar k = 0; k < 8; k++) begin : gen_operation_data
    logic        word_enable;
    logic        word_clk;
    logic        word_fill;
    logic [31:0] word;

    assign word_fill = operation_finish & readback_fill[k];
    assign word_enable = reg_reset | write_operation_data[k] | word_fill;

    clock_gate u_gate (
      .clk         (reg_clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (reg_reset) begin
        word <= '0;
      end else if (write_operation_data[k]) begin
        word <= write_data;
      end else if (word_fill) begin
        word <= readback_value[k];
      end
    end

    assign operation_data[k] = word;
  end

  // Table operation in progress
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      operation_pending <= 1'b0;
    end else begin
      operation_pending <= (write_state == WRITE_OPERATION) | operation_busy;
    end
  end

  // Over-temperature alarm with hysteresis
  // It sets above THRESHOLD and, once set, clears at or below the clear level, THRESHOLD minus
  // HYSTERESIS or 0 where HYSTERESIS is larger. With HYSTERESIS at 0 the clear level is
  // THRESHOLD, and the alarm is that of release 1.0.
  assign clear_level = (hysteresis > threshold) ? 10'd0 : threshold - hysteresis;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      overtemp_alarm <= 1'b0;
    end else if (overtemp_alarm) begin
      overtemp_alarm <= temperature_captured & (temperature_code > clear_level);
    end else begin
      overtemp_alarm <= temperature_captured & (temperature_code > threshold);
    end
  end

  // Read channel, ready registered as for the write channel
  assign read_idle_next = reg_reset | ((read_state == READ_IDLE) & ~reg_arvalid) | ((read_state == READ_RESPOND) & reg_rready);

  always_ff @(posedge reg_clk) begin
    reg_arready <= reg_active_next & read_idle_next;
  end

  assign read_hit = decode_address(read_address);
  assign register_read_address = {read_hit.srgb, read_address[8:2]};

  always_ff @(posedge reg_clk) begin
    if (reg_arvalid && reg_arready) begin
      read_address <= reg_araddr;
    end
  end

  always_comb begin
    read_value = '0;
    if (read_hit.id) begin
      read_value = ID_VALUE;
    end
    if (read_hit.config_register) begin
      read_value = CONFIG_VALUE;
    end
    if (read_hit.status) begin
      read_value[2:0] = {overtemp_alarm, operation_pending, core_in_reset};
    end
    if (read_hit.control) begin
      read_value[0] = sensor_enable;
    end
    if (read_hit.threshold) begin
      read_value[9:0] = threshold;
    end
    if (read_hit.hysteresis) begin
      read_value[9:0] = hysteresis;
    end
    if (read_hit.temperature) begin
      read_value[16] = temperature_captured;
      read_value[9:0] = temperature_code;
    end
    if (read_hit.voltage) begin
      read_value[16] = voltage_captured;
      read_value[9:0] = voltage_code;
    end
    if (read_hit.operation_address) begin
      read_value[18:16] = operation_lane_register;
      read_value[7:0] = operation_address_register;
    end
    if (read_hit.operation_command) begin
      read_value[8] = operation_failed;
      read_value[2:0] = operation_code;
    end
    if (read_hit.operation_data) begin
      read_value = operation_data[read_address[4:2]];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      read_state <= READ_IDLE;
      reg_rvalid <= 1'b0;
      reg_rresp <= OKAY;
      reg_rdata <= '0;
      register_read_request <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (reg_arvalid) begin
            read_state <= READ_DECODE;
          end
        end
        READ_DECODE: begin
          if (read_hit.window || read_hit.forced || read_hit.srgb) begin
            if (core_in_reset) begin
              reg_rdata <= '0;
              reg_rresp <= SLVERR;
              reg_rvalid <= 1'b1;
              read_state <= READ_RESPOND;
            end else begin
              read_state <= READ_CORE;
            end
          end else begin
            reg_rdata <= read_value;
            reg_rresp <= (read_hit == '0) ? SLVERR : OKAY;
            reg_rvalid <= 1'b1;
            read_state <= READ_RESPOND;
          end
        end
        READ_CORE: begin
          if (register_read_request && register_read_ack) begin
            register_read_request <= 1'b0;
            reg_rdata <= register_read_data;
            reg_rresp <= OKAY;
            reg_rvalid <= 1'b1;
            read_state <= READ_RESPOND;
          end else if (core_in_reset) begin
            register_read_request <= 1'b0;
            reg_rdata <= '0;
            reg_rresp <= SLVERR;
            reg_rvalid <= 1'b1;
            read_state <= READ_RESPOND;
          end else if (!register_read_ack) begin
            register_read_request <= 1'b1;
          end
        end
        READ_RESPOND: begin
          if (reg_rready) begin
            reg_rvalid <= 1'b0;
            read_state <= READ_IDLE;
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

endmodule
