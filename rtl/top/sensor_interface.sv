// Thermal sensor interface

module sensor_interface (
  input  logic       sensor_ref_clk,
  input  logic       sensor_reset,
  input  logic       reg_clk,
  input  logic       reg_reset,
  input  logic       sensor_enable,
  output logic       sensor_start,
  output logic       sensor_select,
  input  logic [9:0] sensor_code,
  input  logic       sensor_valid,
  output logic [9:0] temperature_code,
  output logic       temperature_captured,
  output logic [9:0] voltage_code,
  output logic       voltage_captured
);

  typedef enum logic [1:0] {
    SENSOR_IDLE,
    SENSOR_CONVERT,
    SENSOR_HANDOFF
  } sensor_state_t;

  sensor_state_t sensor_state;
  logic          enable_synced;
  logic          capture_request;
  logic          capture_ack;
  logic          request_synced;
  logic          ack_synced;
  logic          next_select;
  logic [9:0]    result_code;
  logic          result_select;

  // Bring the enable and the acknowledge to the reference clock
  bit_sync u_enable_sync (
    .clk      (sensor_ref_clk),
    .data_in  (sensor_enable),
    .data_out (enable_synced)
  );

  bit_sync u_ack_sync (
    .clk      (sensor_ref_clk),
    .data_in  (capture_ack),
    .data_out (ack_synced)
  );

  // Convert, alternating temperature and voltage
  always_ff @(posedge sensor_ref_clk) begin
    if (sensor_reset) begin
      sensor_state <= SENSOR_IDLE;
      sensor_start <= 1'b0;
      sensor_select <= 1'b0;
      next_select <= 1'b0;
      capture_request <= 1'b0;
    end else begin
      sensor_start <= 1'b0;
      case (sensor_state)
        SENSOR_IDLE: begin
          if (enable_synced) begin
            sensor_start <= 1'b1;
            sensor_select <= next_select;
            sensor_state <= SENSOR_CONVERT;
          end
        end
        SENSOR_CONVERT: begin
          if (sensor_valid) begin
            capture_request <= ~capture_request;
            sensor_state <= SENSOR_HANDOFF;
          end
        end
        SENSOR_HANDOFF: begin
          if (ack_synced == capture_request) begin
            next_select <= ~next_select;
            sensor_state <= SENSOR_IDLE;
          end
        end
        default: begin
          sensor_state <= SENSOR_IDLE;
        end
      endcase
    end
  end

  // Hold the code until the register domain acknowledges it
  always_ff @(posedge sensor_ref_clk) begin
    if (sensor_state == SENSOR_CONVERT && sensor_valid) begin
      result_code <= sensor_code;
      result_select <= sensor_select;
    end
  end

  // Take the code on the register clock
  bit_sync u_request_sync (
    .clk      (reg_clk),
    .data_in  (capture_request),
    .data_out (request_synced)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      capture_ack <= 1'b0;
      temperature_code <= '0;
      temperature_captured <= 1'b0;
      voltage_code <= '0;
      voltage_captured <= 1'b0;
    end else if (request_synced != capture_ack) begin
      capture_ack <= request_synced;
      if (result_select) begin
        voltage_code <= result_code;
        voltage_captured <= 1'b1;
      end else begin
        temperature_code <= result_code;
        temperature_captured <= 1'b1;
      end
    end
  end

endmodule
