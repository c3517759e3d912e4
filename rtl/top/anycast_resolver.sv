// Anycast resolver top

module anycast_resolver (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         sensor_ref_clk,
  input  logic [7:0]   req_valid,
  input  logic [159:0] req_label,
  input  logic [127:0] req_hash,
  input  logic [47:0]  req_neighbor,
  output logic [7:0]   res_valid,
  output logic [7:0]   res_drop,
  output logic [159:0] res_label,
  output logic [127:0] res_adjacency,
  input  logic [15:0]  reg_awaddr,
  input  logic         reg_awvalid,
  output logic         reg_awready,
  input  logic [31:0]  reg_wdata,
  input  logic [3:0]   reg_wstrb,
  input  logic         reg_wvalid,
  output logic         reg_wready,
  output logic [1:0]   reg_bresp,
  output logic         reg_bvalid,
  input  logic         reg_bready,
  input  logic [15:0]  reg_araddr,
  input  logic         reg_arvalid,
  output logic         reg_arready,
  output logic [31:0]  reg_rdata,
  output logic [1:0]   reg_rresp,
  output logic         reg_rvalid,
  input  logic         reg_rready,
  output logic         overtemp_alarm,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic             core_rst_n_sync;
  logic             core_rst_n_next;
  logic [7:0]       lane_rst_n;
  logic             reg_rst_n_sync;
  logic             reg_rst_n_next;
  logic             sensor_rst_n_sync;
  logic             core_reset;
  logic             reg_reset;
  logic             sensor_reset;

  logic [7:0]       lane_valid;
  logic [159:0]     lane_label;
  logic [127:0]     lane_hash;
  logic [47:0]      lane_neighbor;

  logic [7:0]       winner_valid;
  logic [7:0]       winner_drop;
  logic [7:0][15:0] winner_adjacency;
  logic [7:0][5:0]  winner_neighbor;
  logic [7:0][19:0] winner_index;

  logic [63:0][19:0] entry_base;
  logic [63:0][19:0] entry_size;
  logic              srgb_write_valid;
  logic [5:0]        srgb_write_entry;
  logic              srgb_write_base_enable;
  logic [19:0]       srgb_write_base;
  logic [19:0]       srgb_write_size;

  logic [7:0]       read_valid;
  logic [7:0][3:0]  read_pass;
  logic [7:0][15:0] read_adjacency;
  logic [7:0][19:0] read_index;
  logic [7:0][19:0] read_base;
  logic [7:0][19:0] read_size;

  logic             update_load;
  logic [1:0]       update_word;
  logic [63:0]      update_data;
  logic [7:0]       update_start;
  logic [2:0]       update_op;
  logic [7:0]       update_addr;
  logic [7:0]       update_seq;
  logic [7:0]       update_cancel;
  logic [7:0]       update_done;
  logic [7:0]       update_error;
  logic [3:0]       readback_select;
  logic [7:0][15:0] readback_data;
  logic [7:0]       forced_slot;
  logic [7:0]       slot_window;

  logic             register_write_request;
  logic [7:0]       register_write_address;
  logic [19:0]      register_write_data;
  logic             register_write_ack;
  logic             register_read_request;
  logic [7:0]       register_read_address;
  logic             register_read_ack;
  logic [31:0]      register_read_data;
  logic             operation_request;
  logic [2:0]       operation_code;
  logic [7:0]       operation_address;
  logic [2:0]       operation_lane;
  logic [7:0][31:0] operation_data;
  logic             operation_ack;
  logic             operation_error;
  logic             operation_busy;
  logic [3:0][63:0] readback_words;

  logic             sensor_enable;
  logic             sensor_start;
  logic             sensor_select;
  logic [9:0]       sensor_code;
  logic             sensor_valid;
  logic [9:0]       temperature_code;
  logic             temperature_captured;
  logic [9:0]       voltage_code;
  logic             voltage_captured;

  // Reset synchronizers, one per domain
  reset_sync u_core_reset_sync (
    .clk          (core_clk),
    .reset_n_in   (core_rst_n),
    .test_mode    (test_mode),
    .reset_n_out  (core_rst_n_sync),
    .reset_n_next (core_rst_n_next)
  );

  // Give each lane its own copy of the core reset, taken one edge ahead
  // One net from the synchronizer to every top register and all eight lanes missed the far
  // lanes by up to 140 ps. The copies leave reset at the same edge as core_rst_n_sync.
  always_ff @(posedge core_clk) begin
    lane_rst_n <= {8{core_rst_n_next}};
  end

  reset_sync u_reg_reset_sync (
    .clk          (reg_clk),
    .reset_n_in   (reg_rst_n),
    .test_mode    (test_mode),
    .reset_n_out  (reg_rst_n_sync),
    .reset_n_next (reg_rst_n_next)
  );

  reset_sync u_sensor_reset_sync (
    .clk          (sensor_ref_clk),
    .reset_n_in   (reg_rst_n),
    .test_mode    (test_mode),
    .reset_n_out  (sensor_rst_n_sync),
    .reset_n_next ()
  );

  assign core_reset = ~core_rst_n_sync;
  assign reg_reset = ~reg_rst_n_sync;
  assign sensor_reset = ~sensor_rst_n_sync;

  // Request stage, edge 0
  request_stage u_request_stage (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .req_valid     (req_valid),
    .req_label     (req_label),
    .req_hash      (req_hash),
    .req_neighbor  (req_neighbor),
    .lane_valid    (lane_valid),
    .lane_label    (lane_label),
    .lane_hash     (lane_hash),
    .lane_neighbor (lane_neighbor)
  );

  // Lanes, S0 at edge 1 and winner at edge 13
  resolver_lane u_lane0 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n[0]),
    .req_valid        (lane_valid[0]),
    .req_label        (lane_label[19:0]),
    .req_hash         (lane_hash[15:0]),
    .req_neighbor     (lane_neighbor[5:0]),
    .winner_valid     (winner_valid[0]),
    .winner_drop      (winner_drop[0]),
    .winner_adjacency (winner_adjacency[0]),
    .winner_neighbor  (winner_neighbor[0]),
    .winner_index     (winner_index[0]),
    .update_load      (update_load),
    .update_word      (update_word),
    .update_data      (update_data),
    .update_start     (update_start[0]),
    .update_op        (update_op),
    .update_addr      (update_addr),
    .update_seq       (update_seq[0]),
    .update_cancel    (update_cancel[0]),
    .update_done      (update_done[0]),
    .update_error     (update_error[0]),
    .slot_window      (slot_window),
    .readback_select  (readback_select),
    .readback_data    (readback_data[0]),
    .forced_slot      (forced_slot[0]),
    .scan_en          (scan_en),
    .test_mode    (test_mode),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0])
  );

  resolver_lane u_lane1 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n[1]),
    .req_valid        (lane_valid[1]),
    .req_label        (lane_label[39:20]),
    .req_hash         (lane_hash[31:16]),
    .req_neighbor     (lane_neighbor[11:6]),
    .winner_valid     (winner_valid[1]),
    .winner_drop      (winner_drop[1]),
    .winner_adjacency (winner_adjacency[1]),
    .winner_neighbor  (winner_neighbor[1]),
    .winner_index     (winner_index[1]),
    .update_load      (update_load),
    .update_word      (update_word),
    .update_data      (update_data),
    .update_start     (update_start[1]),
    .update_op        (update_op),
    .update_addr      (update_addr),
    .update_seq       (update_seq[1]),
    .update_cancel    (update_cancel[1]),
    .update_done      (update_done[1]),
    .update_error     (update_error[1]),
    .slot_window      (slot_window),
    .readback_select  (readback_select),
    .readback_data    (readback_data[1]),
    .forced_slot      (forced_slot[1]),
    .scan_en          (scan_en),
    .test_mode    (test_mode),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2])
  );

  resolver_lane u_lane2 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n[2]),
    .req_valid        (lane_valid[2]),
    .req_label        (lane_label[59:40]),
    .req_hash         (lane_hash[47:32]),
    .req_neighbor     (lane_neighbor[17:12]),
    .winner_valid     (winner_valid[2]),
    .winner_drop      (winner_drop[2]),
    .winner_adjacency (winner_adjacency[2]),
    .winner_neighbor  (winner_neighbor[2]),
    .winner_index     (winner_index[2]),
    .update_load      (update_load),
    .update_word      (update_word),
    .update_data      (update_data),
    .update_start     (update_start[2]),
    .update_op        (update_op),
    .update_addr      (update_addr),
    .update_seq       (update_seq[2]),
    .update_cancel    (update_cancel[2]),
    .update_done      (update_done[2]),
    .update_error     (update_error[2]),
    .slot_window      (slot_window),
    .readback_select  (readback_select),
    .readback_data    (readback_data[2]),
    .forced_slot      (forced_slot[2]),
    .scan_en          (scan_en),
    .test_mode    (test_mode),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4])
  );

  resolver_lane u_lane3 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n[3]),
    .req_valid        (lane_valid[3]),
    .req_label        (lane_label[79:60]),
    .req_hash         (lane_hash[63:48]),
    .req_neighbor     (lane_neighbor[23:18]),
    .winner_valid     (winner_valid[3]),
    .winner_drop      (winner_drop[3]),
    .winner_adjacency (winner_adjacency[3]),
    .winner_neighbor  (winner_neighbor[3]),
    .winner_index     (winner_index[3]),
    .update_load      (update_load),
    .update_word      (update_word),
    .update_data      (update_data),
    .update_start     (update_start[3]),
    .update_op        (update_op),
    .update_addr      (update_addr),
    .update_seq       (update_seq[3]),
    .update_cancel    (update_cancel[3]),
    .update_done      (update_done[3]),
    .update_error     (update_error[3]),
    .slot_window      (slot_window),
    .readback_select  (readback_select),
    .readback_data    (readback_data[3]),
    .forced_slot      (forced_slot[3]),
    .scan_en          (scan_en),
    .test_mode    (test_mode),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6])
  );

  resolver_lane u_lane4 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n[4]),
    .req_valid        (lane_valid[4]),
    .req_label        (lane_label[99:80]),
    .req_hash         (lane_hash[79:64]),
    .req_neighbor     (lane_neighbor[29:24]),
    .winner_valid     (winner_valid[4]),
    .winner_drop      (winner_drop[4]),
    .winner_adjacency (winner_adjacency[4]),
    .winner_neighbor  (winner_neighbor[4]),
    .winner_index     (winner_index[4]),
    .update_load      (update_load),
    .update_word      (update_word),
    .update_data      (update_data),
    .update_start     (update_start[4]),
    .update_op        (update_op),
    .update_addr      (update_addr),
    .update_seq       (update_seq[4]),
    .update_cancel    (update_cancel[4]),
    .update_done      (update_done[4]),
    .update_error     (update_error[4]),
    .slot_window      (slot_window),
    .readback_select  (readback_select),
    .readback_data    (readback_data[4]),
    .forced_slot      (forced_slot[4]),
    .scan_en          (scan_en),
    .test_mode    (test_mode),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8])
  );

  resolver_lane u_lane5 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n[5]),
    .req_valid        (lane_valid[5]),
    .req_label        (lane_label[119:100]),
    .req_hash         (lane_hash[95:80]),
    .req_neighbor     (lane_neighbor[35:30]),
    .winner_valid     (winner_valid[5]),
    .winner_drop      (winner_drop[5]),
    .winner_adjacency (winner_adjacency[5]),
    .winner_neighbor  (winner_neighbor[5]),
    .winner_index     (winner_index[5]),
    .update_load      (update_load),
    .update_word      (update_word),
    .update_data      (update_data),
    .update_start     (update_start[5]),
    .update_op        (update_op),
    .update_addr      (update_addr),
    .update_seq       (update_seq[5]),
    .update_cancel    (update_cancel[5]),
    .update_done      (update_done[5]),
    .update_error     (update_error[5]),
    .slot_window      (slot_window),
    .readback_select  (readback_select),
    .readback_data    (readback_data[5]),
    .forced_slot      (forced_slot[5]),
    .scan_en          (scan_en),
    .test_mode    (test_mode),
    .scan_in          (scan_in[11:10]),
    .scan_out         (scan_out[11:10])
  );

  resolver_lane u_lane6 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n[6]),
    .req_valid        (lane_valid[6]),
    .req_label        (lane_label[139:120]),
    .req_hash         (lane_hash[111:96]),
    .req_neighbor     (lane_neighbor[41:36]),
    .winner_valid     (winner_valid[6]),
    .winner_drop      (winner_drop[6]),
    .winner_adjacency (winner_adjacency[6]),
    .winner_neighbor  (winner_neighbor[6]),
    .winner_index     (winner_index[6]),
    .update_load      (update_load),
    .update_word      (update_word),
    .update_data      (update_data),
    .update_start     (update_start[6]),
    .update_op        (update_op),
    .update_addr      (update_addr),
    .update_seq       (update_seq[6]),
    .update_cancel    (update_cancel[6]),
    .update_done      (update_done[6]),
    .update_error     (update_error[6]),
    .slot_window      (slot_window),
    .readback_select  (readback_select),
    .readback_data    (readback_data[6]),
    .forced_slot      (forced_slot[6]),
    .scan_en          (scan_en),
    .test_mode    (test_mode),
    .scan_in          (scan_in[13:12]),
    .scan_out         (scan_out[13:12])
  );

  resolver_lane u_lane7 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n[7]),
    .req_valid        (lane_valid[7]),
    .req_label        (lane_label[159:140]),
    .req_hash         (lane_hash[127:112]),
    .req_neighbor     (lane_neighbor[47:42]),
    .winner_valid     (winner_valid[7]),
    .winner_drop      (winner_drop[7]),
    .winner_adjacency (winner_adjacency[7]),
    .winner_neighbor  (winner_neighbor[7]),
    .winner_index     (winner_index[7]),
    .update_load      (update_load),
    .update_word      (update_word),
    .update_data      (update_data),
    .update_start     (update_start[7]),
    .update_op        (update_op),
    .update_addr      (update_addr),
    .update_seq       (update_seq[7]),
    .update_cancel    (update_cancel[7]),
    .update_done      (update_done[7]),
    .update_error     (update_error[7]),
    .slot_window      (slot_window),
    .readback_select  (readback_select),
    .readback_data    (readback_data[7]),
    .forced_slot      (forced_slot[7]),
    .scan_en          (scan_en),
    .test_mode    (test_mode),
    .scan_in          (scan_in[15:14]),
    .scan_out         (scan_out[15:14])
  );

  // SRGB table
  srgb_table u_srgb_table (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .write_valid       (srgb_write_valid),
    .write_entry       (srgb_write_entry),
    .write_base_enable (srgb_write_base_enable),
    .write_base        (srgb_write_base),
    .write_size        (srgb_write_size),
    .entry_base        (entry_base),
    .entry_size        (entry_size)
  );

  // SRGB transit at edge 14, arrival at edge 15 and read at edge 16
  srgb_lookup u_srgb_lookup (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .winner_valid     (winner_valid),
    .winner_drop      (winner_drop),
    .winner_adjacency (winner_adjacency),
    .winner_neighbor  (winner_neighbor),
    .winner_index     (winner_index),
    .entry_base       (entry_base),
    .entry_size       (entry_size),
    .read_valid       (read_valid),
    .read_pass        (read_pass),
    .read_adjacency   (read_adjacency),
    .read_index       (read_index),
    .read_base        (read_base),
    .read_size        (read_size)
  );

  // Result stage, edge 17
  result_stage u_result_stage (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .read_valid     (read_valid),
    .read_pass      (read_pass),
    .read_adjacency (read_adjacency),
    .read_index     (read_index),
    .read_base      (read_base),
    .read_size      (read_size),
    .res_valid      (res_valid),
    .res_drop       (res_drop),
    .res_label      (res_label),
    .res_adjacency  (res_adjacency)
  );

  // Core domain registers
  core_registers u_core_registers (
    .core_clk               (core_clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .write_request          (register_write_request),
    .write_address          (register_write_address),
    .write_data             (register_write_data),
    .write_ack              (register_write_ack),
    .read_request           (register_read_request),
    .read_address           (register_read_address),
    .read_ack               (register_read_ack),
    .read_data              (register_read_data),
    .forced_slot            (forced_slot),
    .slot_window            (slot_window),
    .srgb_write_valid       (srgb_write_valid),
    .srgb_write_entry       (srgb_write_entry),
    .srgb_write_base_enable (srgb_write_base_enable),
    .srgb_write_base        (srgb_write_base),
    .srgb_write_size        (srgb_write_size),
    .entry_base             (entry_base),
    .entry_size             (entry_size)
  );

  // Table operation broadcast
  update_broadcast u_update_broadcast (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .operation_request (operation_request),
    .operation_code    (operation_code),
    .operation_address (operation_address),
    .operation_lane    (operation_lane),
    .operation_data    (operation_data),
    .operation_ack     (operation_ack),
    .operation_error   (operation_error),
    .operation_busy    (operation_busy),
    .readback_words    (readback_words),
    .update_load       (update_load),
    .update_word       (update_word),
    .update_data       (update_data),
    .update_start      (update_start),
    .update_op         (update_op),
    .update_addr       (update_addr),
    .update_seq        (update_seq),
    .update_cancel     (update_cancel),
    .update_done       (update_done),
    .update_error      (update_error),
    .readback_select   (readback_select),
    .readback_data     (readback_data)
  );

  // Register port
  register_port u_register_port (
    .reg_clk                (reg_clk),
    .reg_reset              (reg_reset),
    .reg_active_next        (reg_rst_n_next),
    .scan_en                (scan_en),
    .reg_awaddr             (reg_awaddr[15:2]),
    .reg_awvalid            (reg_awvalid),
    .reg_awready            (reg_awready),
    .reg_wdata              (reg_wdata),
    .reg_wstrb              (reg_wstrb),
    .reg_wvalid             (reg_wvalid),
    .reg_wready             (reg_wready),
    .reg_bresp              (reg_bresp),
    .reg_bvalid             (reg_bvalid),
    .reg_bready             (reg_bready),
    .reg_araddr             (reg_araddr[15:2]),
    .reg_arvalid            (reg_arvalid),
    .reg_arready            (reg_arready),
    .reg_rdata              (reg_rdata),
    .reg_rresp              (reg_rresp),
    .reg_rvalid             (reg_rvalid),
    .reg_rready             (reg_rready),
    .overtemp_alarm         (overtemp_alarm),
    .core_in_reset          (core_reset),
    .sensor_enable          (sensor_enable),
    .temperature_code       (temperature_code),
    .temperature_captured   (temperature_captured),
    .voltage_code           (voltage_code),
    .voltage_captured       (voltage_captured),
    .register_write_request (register_write_request),
    .register_write_address (register_write_address),
    .register_write_data    (register_write_data),
    .register_write_ack     (register_write_ack),
    .register_read_request  (register_read_request),
    .register_read_address  (register_read_address),
    .register_read_ack      (register_read_ack),
    .register_read_data     (register_read_data),
    .operation_request      (operation_request),
    .operation_code         (operation_code),
    .operation_address      (operation_address),
    .operation_lane         (operation_lane),
    .operation_data         (operation_data),
    .operation_ack          (operation_ack),
    .operation_error        (operation_error),
    .operation_busy         (operation_busy),
    .readback_words         (readback_words)
  );

  // Sensor interface
  sensor_interface u_sensor_interface (
    .sensor_ref_clk       (sensor_ref_clk),
    .sensor_reset         (sensor_reset),
    .reg_clk              (reg_clk),
    .reg_reset            (reg_reset),
    .sensor_enable        (sensor_enable),
    .sensor_start         (sensor_start),
    .sensor_select        (sensor_select),
    .sensor_code          (sensor_code),
    .sensor_valid         (sensor_valid),
    .temperature_code     (temperature_code),
    .temperature_captured (temperature_captured),
    .voltage_code         (voltage_code),
    .voltage_captured     (voltage_captured)
  );

  thermal_sensor u_sensor (
    .ref_clk (sensor_ref_clk),
    .start   (sensor_start),
    .select  (sensor_select),
    .code    (sensor_code),
    .valid   (sensor_valid)
  );

endmodule
