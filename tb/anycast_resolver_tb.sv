// Anycast resolver testbench

`timescale 1ns/1ps

module anycast_resolver_tb;

  import thermal_sensor_stimulus::*;

  localparam int PIPELINES = 8;
  localparam int LATENCY = 17;
  localparam int SRGB_ENTRIES = 64;
  localparam int MAX_RANGES = 128;
  localparam int HISTORY = 64;
  localparam int EDGE_HISTORY = 1024;
  localparam int RECEIVE_BOUND = 12;
  localparam int SENSOR_CHANGES = 40;
  localparam int SENSOR_RESET_OFFSETS = 20;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;

  // register map
  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_CONFIG = 16'h0004;
  localparam bit [15:0] ADDRESS_STATUS = 16'h0008;
  localparam bit [15:0] ADDRESS_CONTROL = 16'h000C;
  localparam bit [15:0] ADDRESS_WINDOW = 16'h0010;
  localparam bit [15:0] ADDRESS_THRESHOLD = 16'h0014;
  localparam bit [15:0] ADDRESS_TEMP = 16'h0018;
  localparam bit [15:0] ADDRESS_VOLTAGE = 16'h001C;
  localparam bit [15:0] ADDRESS_OP_ADDR = 16'h0020;
  localparam bit [15:0] ADDRESS_OP_CMD = 16'h0024;
  localparam bit [15:0] ADDRESS_OP_DATA = 16'h0040;
  localparam bit [15:0] ADDRESS_FORCED = 16'h0060;
  localparam bit [15:0] ADDRESS_HYSTERESIS = 16'h0084;
  localparam bit [15:0] ADDRESS_SRGB = 16'h1000;

  // operation codes
  localparam int RANGE_WRITE = 0;
  localparam int LOCAL_SRGB_WRITE = 1;
  localparam int HEADER_WRITE = 2;
  localparam int MEMBER_WRITE = 3;
  localparam int RANGE_READ = 4;
  localparam int LOCAL_SRGB_READ = 5;
  localparam int HEADER_READ = 6;
  localparam int MEMBER_READ = 7;

  // traffic modes
  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_FULL = 1;
  localparam int TRAFFIC_LOAD = 2;
  localparam int TRAFFIC_DIRECTED = 3;
  localparam int TRAFFIC_LIST = 4;

  typedef struct packed {
    bit unknown;
    bit drop;
    bit [19:0] label;
    bit [15:0] adjacency;
  } outcome_t;

  // design ports
  logic core_clk;
  logic core_rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic sensor_ref_clk;
  logic [7:0] req_valid;
  logic [159:0] req_label;
  logic [127:0] req_hash;
  logic [47:0] req_neighbor;
  logic [7:0] res_valid;
  logic [7:0] res_drop;
  logic [159:0] res_label;
  logic [127:0] res_adjacency;
  logic [15:0] reg_awaddr;
  logic reg_awvalid;
  logic reg_awready;
  logic [31:0] reg_wdata;
  logic [3:0] reg_wstrb;
  logic reg_wvalid;
  logic reg_wready;
  logic [1:0] reg_bresp;
  logic reg_bvalid;
  logic reg_bready;
  logic [15:0] reg_araddr;
  logic reg_arvalid;
  logic reg_arready;
  logic [31:0] reg_rdata;
  logic [1:0] reg_rresp;
  logic reg_rvalid;
  logic reg_rready;
  logic overtemp_alarm;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  anycast_resolver dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .sensor_ref_clk (sensor_ref_clk),
    .req_valid      (req_valid),
    .req_label      (req_label),
    .req_hash       (req_hash),
    .req_neighbor   (req_neighbor),
    .res_valid      (res_valid),
    .res_drop       (res_drop),
    .res_label      (res_label),
    .res_adjacency  (res_adjacency),
    .reg_awaddr     (reg_awaddr),
    .reg_awvalid    (reg_awvalid),
    .reg_awready    (reg_awready),
    .reg_wdata      (reg_wdata),
    .reg_wstrb      (reg_wstrb),
    .reg_wvalid     (reg_wvalid),
    .reg_wready     (reg_wready),
    .reg_bresp      (reg_bresp),
    .reg_bvalid     (reg_bvalid),
    .reg_bready     (reg_bready),
    .reg_araddr     (reg_araddr),
    .reg_arvalid    (reg_arvalid),
    .reg_arready    (reg_arready),
    .reg_rdata      (reg_rdata),
    .reg_rresp      (reg_rresp),
    .reg_rvalid     (reg_rvalid),
    .reg_rready     (reg_rready),
    .overtemp_alarm (overtemp_alarm),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run control
  string test_name;
  int seed;
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  int error_count;
  int check_count;
  int unchecked_count;
  int cycle;
  int watchdog_cycles;
  bit checks_enabled;
  bit finished;

  // reset synchronizer models
  bit core_sync_first;
  bit core_sync_second;
  bit core_stage_a;
  bit core_stage_b;
  bit core_normal;
  bit core_normal_next;
  bit core_normal_history [EDGE_HISTORY];
  bit core_input_history [EDGE_HISTORY];
  bit reg_sync_first;
  bit reg_sync_second;
  bit reg_stage_a;
  bit reg_stage_b;
  bit reg_normal;
  bit reg_normal_next;
  int reg_enter_reset_edge;
  int reg_leave_reset_edge;
  int core_enter_reset_edge;
  int core_leave_reset_edge;

  // lane tables as the bench expects them
  int range_entries;
  bit [19:0] range_start [PIPELINES][MAX_RANGES];
  bit [19:0] range_end [PIPELINES][MAX_RANGES];
  bit [7:0] range_preference [PIPELINES][MAX_RANGES];
  bit [7:0] range_group [PIPELINES][MAX_RANGES];
  bit range_valid [PIPELINES][MAX_RANGES];
  bit range_unknown [PIPELINES][MAX_RANGES];
  bit range_valid_unknown [PIPELINES][MAX_RANGES];
  bit [19:0] local_base [PIPELINES];
  bit [19:0] local_size [PIPELINES];
  bit local_unknown [PIPELINES];
  bit [31:0] header_table [PIPELINES][256];
  bit header_unknown [PIPELINES][256];
  bit [31:0] member_table [PIPELINES][256][8];
  bit member_unknown [PIPELINES][256];
  bit [19:0] srgb_base_table [SRGB_ENTRIES];
  // bases are not reset, so one never written since power-up reads back as anything
  bit        srgb_base_unknown [SRGB_ENTRIES];
  bit [19:0] srgb_size_table [SRGB_ENTRIES];

  // register model
  bit control_register;
  bit [7:0] window_register;
  bit [9:0] threshold_register;
  bit [9:0] hysteresis_register;
  bit [31:0] op_addr_register;
  bit [2:0] op_cmd_register;
  bit op_error_register;
  bit [31:0] op_data_register [8];
  bit op_data_unknown [8];
  int staged_entry;
  bit [19:0] staged_base;
  int forced_minimum [PIPELINES];
  int forced_maximum [PIPELINES];

  // open table operation
  bit op_open;
  int op_code;
  int op_entry;
  int op_lane;
  int op_accept;
  int op_window;
  bit [31:0] op_new_words [8];
  bit [31:0] op_old_words [PIPELINES][8];
  bit op_old_unknown [PIPELINES];
  bit op_phase_new [PIPELINES];
  bit op_forced_seen [PIPELINES];
  bit op_forced_possible [PIPELINES];
  int op_first_free [PIPELINES];
  int op_first_free_late [PIPELINES];
  bit op_cancel_keeps_old;
  int op_count;

  // open SRGB write
  bit srgb_open;
  int srgb_entry;
  int srgb_accept;
  int srgb_response;
  bit [19:0] srgb_new_base;
  bit [19:0] srgb_new_size;
  bit [19:0] srgb_old_base;
  bit [19:0] srgb_old_size;
  bit srgb_phase_new [PIPELINES];

  // write channel monitor
  bit write_aw_taken;
  bit write_w_taken;
  bit [15:0] write_address;
  bit [31:0] write_data;
  bit [3:0] write_strobe;
  bit write_accepted;
  int write_accept_edge;
  int write_expected_response;
  bit write_response_free;
  bit write_response_seen;
  int write_response_edge;
  bit [1:0] write_response_value;
  bit write_is_operation;
  bit write_deferred;
  bit write_dropped;
  bit aw_fire;
  bit w_fire;
  bit b_fire;
  bit [1:0] b_fire_response;
  int last_response_delay;

  // read channel monitor
  bit read_taken;
  bit [15:0] read_address;
  bit [31:0] read_expected_data;
  bit [31:0] read_check_mask;
  int read_expected_response;
  bit read_response_free;
  bit read_response_seen;
  bit [31:0] read_seen_data;
  bit [1:0] read_seen_response;
  bit ar_fire;
  bit r_fire;
  bit [31:0] r_fire_data;
  bit [1:0] r_fire_response;

  // request history
  bit history_taken [PIPELINES][HISTORY];
  int history_edge [PIPELINES][HISTORY];
  bit [19:0] history_label [PIPELINES][HISTORY];
  bit [15:0] history_hash [PIPELINES][HISTORY];
  bit [5:0] history_neighbor [PIPELINES][HISTORY];
  int history_tag [PIPELINES][HISTORY];

  // traffic
  int traffic_mode;
  int load_percent;
  bit [7:0] free_mask;
  int free_from_edge;
  int free_to_edge;
  bit [7:0] directed_mask;
  int directed_period;
  bit [19:0] directed_label;
  bit [15:0] directed_hash;
  bit [5:0] directed_neighbor;
  int directed_tag;
  bit [7:0] single_mask;
  int pool_size;
  bit [19:0] label_pool [1024];
  int results_seen;
  int results_valid_window;
  bit measure_window;
  int measure_start_edge;
  int measure_end_edge;
  bit latency_probe;
  int latency_probe_edge;
  int latency_seen;

  // directed case candidates
  int candidate_count [16];
  outcome_t candidate_outcome [16][4];
  int candidate_phase [PIPELINES];

  // case file
  bit [31:0] case_words [65536];

  event reg_tick;

  // errors
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60) begin
      $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    end
  endfunction

  function automatic string describe(outcome_t outcome);
    if (outcome.unknown) begin
      return "unknown";
    end
    if (outcome.drop) begin
      return "drop";
    end
    return $sformatf("label 0x%05h adjacency 0x%04h", outcome.label, outcome.adjacency);
  endfunction

  // clocks
  initial begin
    core_clk = 1'b0;
    reg_clk = 1'b0;
    #(1.0);
    forever begin
      core_clk = 1'b1;
      reg_clk = ~reg_clk;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin
    sensor_ref_clk = 1'b0;
    #(3.71);
    forever begin
      #(10.0);
      sensor_ref_clk = ~sensor_ref_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle = cycle + 1;
  end

  // plusargs
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.667;
    end
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
  end

  // lookup model
  function automatic outcome_t resolve(int lane, bit [19:0] label, bit [15:0] flow_hash, bit [5:0] neighbor);
    outcome_t outcome;
    bit [19:0] index;
    int winner;
    bit [31:0] word;
    bit [7:0] row;
    int count;
    int weights [8];
    int total;
    int pick;
    int running;
    int chosen;
    bit [31:0] member;
    bit [5:0] out_neighbor;
    bit [20:0] sum;

    outcome = '0;

    // local SRGB
    if (local_unknown[lane]) begin
      outcome.unknown = 1'b1;
      return outcome;
    end
    if (label < local_base[lane] || label - local_base[lane] >= local_size[lane]) begin
      outcome.drop = 1'b1;
      return outcome;
    end
    index = label - local_base[lane];

    // range resolve
    winner = -1;
    for (int entry = 0; entry < range_entries; entry++) begin
      if (range_valid_unknown[lane][entry] || (range_valid[lane][entry] && range_unknown[lane][entry])) begin
        outcome.unknown = 1'b1;
        return outcome;
      end
      if (!range_valid[lane][entry]) begin
        continue;
      end
      if (index < range_start[lane][entry] || index > range_end[lane][entry]) begin
        continue;
      end
      if (winner < 0) begin
        winner = entry;
      end else if (range_preference[lane][entry] > range_preference[lane][winner]) begin
        winner = entry;
      end else if (range_preference[lane][entry] == range_preference[lane][winner]
                   && range_start[lane][entry] < range_start[lane][winner]) begin
        winner = entry;
      end
    end
    if (winner < 0) begin
      outcome.drop = 1'b1;
      return outcome;
    end

    // header
    if (header_unknown[lane][range_group[lane][winner]]) begin
      outcome.unknown = 1'b1;
      return outcome;
    end
    word = header_table[lane][range_group[lane][winner]];
    row = word[7:0];
    count = (word[11:8] > 8) ? 8 : int'(word[11:8]);
    if (!word[16] || count == 0) begin
      outcome.drop = 1'b1;
      return outcome;
    end
    if (member_unknown[lane][row]) begin
      outcome.unknown = 1'b1;
      return outcome;
    end

    // eligible weights
    total = 0;
    for (int number = 0; number < 8; number++) begin
      member = member_table[lane][row][number];
      weights[number] = 0;
      if (number < count && member[31] && member[29:24] != neighbor && member[23:16] != 0) begin
        weights[number] = int'(member[23:16]);
      end
      total += weights[number];
    end
    if (total == 0) begin
      outcome.drop = 1'b1;
      return outcome;
    end

    // weighted pick
    pick = (int'(flow_hash) * total) >>> 16;
    running = 0;
    chosen = 0;
    for (int number = 7; number >= 0; number--) begin
      running = 0;
      for (int earlier = 0; earlier <= number; earlier++) begin
        running += weights[earlier];
      end
      if (running > pick) begin
        chosen = number;
      end
    end
    member = member_table[lane][row][chosen];

    // outgoing label
    out_neighbor = member[29:24];
    sum = {1'b0, srgb_base_table[out_neighbor]} + {1'b0, index};
    if (index >= srgb_size_table[out_neighbor] || sum[20]) begin
      outcome.drop = 1'b1;
      return outcome;
    end
    outcome.label = sum[19:0];
    outcome.adjacency = member[15:0];
    return outcome;
  endfunction

  // table entries as operation words
  function automatic void read_entry(int lane, int code, int entry, output bit [31:0] words [8], output bit unknown);
    for (int number = 0; number < 8; number++) begin
      words[number] = '0;
    end
    unknown = 1'b0;
    case (code % 4)
      RANGE_WRITE: begin
        words[0] = 32'(range_start[lane][entry]);
        words[1] = 32'(range_end[lane][entry]);
        words[2] = {range_valid[lane][entry], 15'd0, range_group[lane][entry], range_preference[lane][entry]};
        unknown = range_unknown[lane][entry] || range_valid_unknown[lane][entry];
      end
      LOCAL_SRGB_WRITE: begin
        words[0] = 32'(local_base[lane]);
        words[1] = 32'(local_size[lane]);
        unknown = local_unknown[lane];
      end
      HEADER_WRITE: begin
        words[0] = header_table[lane][entry];
        unknown = header_unknown[lane][entry];
      end
      default: begin
        for (int number = 0; number < 8; number++) begin
          words[number] = member_table[lane][entry][number];
        end
        unknown = member_unknown[lane][entry];
      end
    endcase
  endfunction

  function automatic void write_entry(int lane, int code, int entry, bit [31:0] words [8], bit unknown);
    case (code % 4)
      RANGE_WRITE: begin
        range_start[lane][entry] = words[0][19:0];
        range_end[lane][entry] = words[1][19:0];
        range_preference[lane][entry] = words[2][7:0];
        range_group[lane][entry] = words[2][15:8];
        range_valid[lane][entry] = words[2][31];
        range_unknown[lane][entry] = unknown;
        range_valid_unknown[lane][entry] = unknown;
      end
      LOCAL_SRGB_WRITE: begin
        local_base[lane] = words[0][19:0];
        local_size[lane] = words[1][19:0];
        local_unknown[lane] = unknown;
      end
      HEADER_WRITE: begin
        header_table[lane][entry] = words[0];
        header_unknown[lane][entry] = unknown;
      end
      default: begin
        for (int number = 0; number < 8; number++) begin
          member_table[lane][entry][number] = words[number];
        end
        member_unknown[lane][entry] = unknown;
      end
    endcase
  endfunction

  // lookup with the open writes taken as old or new
  function automatic outcome_t resolve_variant(int lane, int slot, bit table_new, bit srgb_new);
    outcome_t outcome;
    bit [31:0] saved [8];
    bit saved_unknown;
    bit [19:0] saved_base;
    bit [19:0] saved_size;

    if (table_new) begin
      read_entry(lane, op_code, op_entry, saved, saved_unknown);
      write_entry(lane, op_code, op_entry, op_new_words, 1'b0);
    end
    if (srgb_new) begin
      saved_base = srgb_base_table[srgb_entry];
      saved_size = srgb_size_table[srgb_entry];
      srgb_base_table[srgb_entry] = srgb_new_base;
      srgb_size_table[srgb_entry] = srgb_new_size;
    end
    outcome = resolve(lane, history_label[lane][slot], history_hash[lane][slot], history_neighbor[lane][slot]);
    if (srgb_new) begin
      srgb_base_table[srgb_entry] = saved_base;
      srgb_size_table[srgb_entry] = saved_size;
    end
    if (table_new) begin
      write_entry(lane, op_code, op_entry, saved, saved_unknown);
    end
    return outcome;
  endfunction

  function automatic bit outcome_matches(outcome_t outcome, logic drop, logic [19:0] label, logic [15:0] adjacency);
    if (outcome.unknown) begin
      return 1'b1;
    end
    if (outcome.drop) begin
      return drop === 1'b1;
    end
    return drop === 1'b0 && label === outcome.label && adjacency === outcome.adjacency;
  endfunction

  function automatic bit is_slot_write(int code);
    return code == HEADER_WRITE || code == MEMBER_WRITE;
  endfunction

  // result check of one pipeline, launched at edge cycle
  function automatic void check_pipeline(int pipeline);
    logic valid;
    logic drop;
    logic [19:0] label;
    logic [15:0] adjacency;
    int take;
    int slot;
    bit expect_valid;
    bit table_open;
    bit srgb_window;
    bit table_must_old;
    bit table_must_new;
    bit srgb_must_old;
    bit srgb_must_new;
    outcome_t outcome;
    bit any_match;
    bit match_table_old;
    bit match_table_new;
    bit match_srgb_old;
    bit match_srgb_new;
    bit drop_allowed;
    string expected_text;

    valid = res_valid[pipeline];
    drop = res_drop[pipeline];
    label = res_label[20 * pipeline +: 20];
    adjacency = res_adjacency[16 * pipeline +: 16];
    take = cycle - LATENCY;
    slot = take & (HISTORY - 1);
    expect_valid = core_normal && history_taken[pipeline][slot] && history_edge[pipeline][slot] == take;

    // idle result ports
    if (!expect_valid) begin
      if (valid !== 1'b0 || drop !== 1'b0 || label !== '0 || adjacency !== '0) begin
        fail($sformatf("pipeline %0d: result valid %b drop %b label 0x%05h adjacency 0x%04h without a request taken at edge %0d",
                       pipeline, valid, drop, label, adjacency, take));
      end
      return;
    end
    check_count++;
    if (valid !== 1'b1) begin
      fail($sformatf("pipeline %0d: no result for the request taken at edge %0d (valid %b)", pipeline, take, valid));
      return;
    end
    if (drop === 1'b1 && (label !== '0 || adjacency !== '0)) begin
      fail($sformatf("pipeline %0d: dropped result with label 0x%05h adjacency 0x%04h", pipeline, label, adjacency));
    end

    // open windows
    table_open = op_open && op_code < RANGE_READ;
    table_must_old = table_open && take < op_accept;
    table_must_new = table_open && op_phase_new[pipeline];
    srgb_window = srgb_open;
    srgb_must_old = srgb_window && cycle < srgb_accept;
    srgb_must_new = srgb_window && (srgb_phase_new[pipeline] || (srgb_response >= 0 && take > srgb_response));

    // forced slot of a header or member write
    if (table_open && is_slot_write(op_code) && drop === 1'b1 && !op_forced_seen[pipeline]
        && take >= op_accept + op_window - 1 && take <= op_accept + op_window + RECEIVE_BOUND) begin
      drop_allowed = 1'b0;
      for (int table_choice = 0; table_choice < 2; table_choice++) begin
        for (int srgb_choice = 0; srgb_choice < 2; srgb_choice++) begin
          if ((table_choice == 0 && table_must_new) || (table_choice == 1 && table_must_old)) continue;
          if (!srgb_window && srgb_choice == 1) continue;
          if ((srgb_choice == 0 && srgb_must_new) || (srgb_choice == 1 && srgb_must_old)) continue;
          outcome = resolve_variant(pipeline, slot, table_choice == 1, srgb_choice == 1);
          if (outcome.unknown || outcome.drop) drop_allowed = 1'b1;
        end
      end
      if (!drop_allowed) begin
        if (op_phase_new[pipeline]) begin
          fail($sformatf("pipeline %0d: forced slot at edge %0d after the lane had applied the write", pipeline, take));
        end
        if (op_first_free_late[pipeline] < take) begin
          fail($sformatf("pipeline %0d: forced slot at edge %0d although edge %0d was free", pipeline, take,
                         op_first_free_late[pipeline]));
        end
        op_forced_seen[pipeline] = 1'b1;
        op_phase_new[pipeline] = 1'b1;
        forced_minimum[pipeline]++;
        forced_maximum[pipeline]++;
        return;
      end
      if (!op_forced_possible[pipeline]) begin
        op_forced_possible[pipeline] = 1'b1;
        forced_maximum[pipeline]++;
      end
    end

    // old and new contents
    any_match = 1'b0;
    match_table_old = 1'b0;
    match_table_new = 1'b0;
    match_srgb_old = 1'b0;
    match_srgb_new = 1'b0;
    expected_text = "";
    for (int table_choice = 0; table_choice < 2; table_choice++) begin
      for (int srgb_choice = 0; srgb_choice < 2; srgb_choice++) begin
        if (!table_open && table_choice == 1) continue;
        if (!srgb_window && srgb_choice == 1) continue;
        if ((table_choice == 0 && table_must_new) || (table_choice == 1 && table_must_old)) continue;
        if ((srgb_choice == 0 && srgb_must_new) || (srgb_choice == 1 && srgb_must_old)) continue;
        outcome = resolve_variant(pipeline, slot, table_choice == 1, srgb_choice == 1);
        if (outcome.unknown) begin
          unchecked_count++;
        end
        expected_text = {expected_text, " or ", describe(outcome)};
        if (outcome_matches(outcome, drop, label, adjacency)) begin
          any_match = 1'b1;
          if (table_choice == 0) match_table_old = 1'b1;
          if (table_choice == 1) match_table_new = 1'b1;
          if (srgb_choice == 0) match_srgb_old = 1'b1;
          if (srgb_choice == 1) match_srgb_new = 1'b1;
        end
      end
    end
    if (!any_match) begin
      fail($sformatf("pipeline %0d: request taken at edge %0d (label 0x%05h hash 0x%04h neighbour %0d) gave %s, expected%s",
                     pipeline, take, history_label[pipeline][slot], history_hash[pipeline][slot],
                     history_neighbor[pipeline][slot],
                     drop === 1'b1 ? "drop" : $sformatf("label 0x%05h adjacency 0x%04h", label, adjacency),
                     expected_text.substr(3, expected_text.len() - 1)));
    end
    if (table_open && match_table_new && !match_table_old) begin
      op_phase_new[pipeline] = 1'b1;
    end
    if (srgb_window && match_srgb_new && !match_srgb_old) begin
      srgb_phase_new[pipeline] = 1'b1;
    end

    // directed candidates, monotonic per pipeline
    if (history_tag[pipeline][slot] >= 0) begin
      check_candidates(pipeline, history_tag[pipeline][slot], drop, label, adjacency);
    end
  endfunction

  function automatic void check_candidates(int pipeline, int tag, logic drop, logic [19:0] label, logic [15:0] adjacency);
    int found;
    found = -1;
    for (int index = candidate_phase[pipeline]; index < candidate_count[tag]; index++) begin
      if (found < 0 && outcome_matches(candidate_outcome[tag][index], drop, label, adjacency)) begin
        found = index;
      end
    end
    if (found < 0) begin
      fail($sformatf("pipeline %0d: case expectation %0d not met from candidate %0d on (drop %b label 0x%05h adjacency 0x%04h)",
                     pipeline, tag, candidate_phase[pipeline], drop, label, adjacency));
    end else begin
      candidate_phase[pipeline] = found;
    end
  endfunction

  // reset synchronizer models, stepped once per domain edge
  function automatic void step_core_sync();
    core_normal = core_stage_b;
    core_stage_b = core_stage_a;
    if (core_rst_n !== 1'b1) begin
      core_stage_a = 1'b0;
      core_sync_second = 1'b0;
      core_sync_first = 1'b0;
    end else begin
      core_stage_a = core_sync_second;
      core_sync_second = core_sync_first;
      core_sync_first = 1'b1;
    end
    core_normal_next = core_stage_b;
    core_normal_history[cycle % EDGE_HISTORY] = core_normal;
    core_input_history[cycle % EDGE_HISTORY] = (core_rst_n === 1'b1);
  endfunction

  function automatic void step_reg_sync();
    reg_normal = reg_stage_b;
    reg_stage_b = reg_stage_a;
    if (reg_rst_n !== 1'b1) begin
      reg_stage_a = 1'b0;
      reg_sync_second = 1'b0;
      reg_sync_first = 1'b0;
    end else begin
      reg_stage_a = reg_sync_second;
      reg_sync_second = reg_sync_first;
      reg_sync_first = 1'b1;
    end
    reg_normal_next = reg_stage_b;
  endfunction

  // core domain seen stable around an access
  function automatic int core_state_at(int at_edge);
    bit first;
    first = core_normal_history[at_edge % EDGE_HISTORY];
    for (int back = 1; back <= 10; back++) begin
      if (core_normal_history[(at_edge - back) % EDGE_HISTORY] != first) return -1;
      if (core_input_history[(at_edge - back) % EDGE_HISTORY] != first) return -1;
    end
    return first ? 1 : 0;
  endfunction

  // core domain reset effects
  function automatic void apply_core_reset();
    bit [31:0] words [8];
    bit unknown;

    // operation waiting for its response
    if (op_open) begin
      for (int lane = 0; lane < PIPELINES; lane++) begin
        if (op_code < RANGE_READ) begin
          if (op_phase_new[lane]) begin
            write_entry(lane, op_code, op_entry, op_new_words, 1'b0);
          end else begin
            read_entry(lane, op_code, op_entry, words, unknown);
            write_entry(lane, op_code, op_entry, words, 1'b1);
          end
        end
        if (op_forced_possible[lane] && !op_forced_seen[lane]) begin
          forced_maximum[lane] = forced_maximum[lane];
        end
      end
      op_open = 1'b0;
      if (write_accepted && write_is_operation && !write_response_seen) begin
        write_expected_response = SLVERR;
        write_response_free = 1'b0;
      end
    end
    if (srgb_open) begin
      srgb_open = 1'b0;
    end

    // cleared state
    for (int lane = 0; lane < PIPELINES; lane++) begin
      for (int entry = 0; entry < MAX_RANGES; entry++) begin
        range_valid[lane][entry] = 1'b0;
        range_valid_unknown[lane][entry] = 1'b0;
      end
      local_base[lane] = '0;
      local_size[lane] = '0;
      local_unknown[lane] = 1'b0;
      forced_minimum[lane] = 0;
      forced_maximum[lane] = 0;
    end
    for (int entry = 0; entry < SRGB_ENTRIES; entry++) begin
      srgb_size_table[entry] = '0;
    end
    window_register = 8'd64;
    staged_entry = -1;
  endfunction

  // register domain reset effects
  function automatic void apply_reg_reset();
    bit [31:0] words [8];
    bit unknown;

    // cancel the operation in lanes that have not applied it
    if (op_open) begin
      for (int lane = 0; lane < PIPELINES; lane++) begin
        if (op_code < RANGE_READ && op_lane_concerned(lane)) begin
          if (op_phase_new[lane]) begin
            write_entry(lane, op_code, op_entry, op_new_words, 1'b0);
          end else if (!op_cancel_keeps_old) begin
            read_entry(lane, op_code, op_entry, words, unknown);
            write_entry(lane, op_code, op_entry, words, 1'b1);
          end
        end
      end
      op_open = 1'b0;
    end
    if (srgb_open && srgb_response < 0) begin
      srgb_open = 1'b0;
      fail("register reset during a SRGB write is not part of the plan");
    end

    // port and registers
    write_aw_taken = 1'b0;
    write_w_taken = 1'b0;
    write_accepted = 1'b0;
    write_response_seen = 1'b0;
    write_dropped = 1'b1;
    read_taken = 1'b0;
    read_response_seen = 1'b0;
    control_register = 1'b0;
    threshold_register = 10'h3FF;
    hysteresis_register = '0;
    op_addr_register = '0;
    op_cmd_register = '0;
    op_error_register = 1'b0;
    for (int number = 0; number < 8; number++) begin
      op_data_register[number] = '0;
      op_data_unknown[number] = 1'b0;
    end
  endfunction

  // alarm rule, the clear level floored at 0
  function automatic bit alarm_after(bit alarm, bit [9:0] code, bit [9:0] threshold, bit [9:0] hysteresis);
    bit [9:0] clear_level;
    clear_level = (hysteresis > threshold) ? 10'd0 : threshold - hysteresis;
    return alarm ? code > clear_level : code > threshold;
  endfunction

  function automatic bit op_lane_concerned(int lane);
    return op_code < RANGE_READ || lane == op_lane;
  endfunction

  // register read prediction at the address handshake
  function automatic void predict_read(bit [15:0] address, int at_edge);
    int core_state;
    bit [15:0] word_address;
    word_address = {address[15:2], 2'b00};
    read_expected_data = '0;
    read_check_mask = 32'hFFFF_FFFF;
    read_expected_response = OKAY;
    read_response_free = 1'b0;
    core_state = core_state_at(cycle);

    // core registers during core reset
    if (is_core_register(word_address)) begin
      if (core_state < 0) begin
        read_response_free = 1'b1;
        read_check_mask = '0;
        return;
      end
      if (core_state == 0) begin
        read_expected_response = SLVERR;
        read_check_mask = '0;
        return;
      end
    end

    if (!is_mapped(word_address)) begin
      read_expected_response = SLVERR;
      return;
    end
    if (word_address == ADDRESS_ID) begin
      read_expected_data = 32'h5349_4C4D;
    end else if (word_address == ADDRESS_CONFIG) begin
      read_expected_data = {8'd0, 8'd64, 8'd8, 8'(range_entries)};
    end else if (word_address == ADDRESS_STATUS) begin
      read_check_mask = 32'hFFFF_FFF8;
      if (core_state >= 0) begin
        read_expected_data[0] = (core_state == 0);
        read_check_mask[0] = 1'b1;
      end
    end else if (word_address == ADDRESS_CONTROL) begin
      read_expected_data = 32'(control_register);
    end else if (word_address == ADDRESS_WINDOW) begin
      read_expected_data = 32'(window_register);
    end else if (word_address == ADDRESS_THRESHOLD) begin
      read_expected_data = 32'(threshold_register);
    end else if (word_address == ADDRESS_HYSTERESIS) begin
      read_expected_data = 32'(hysteresis_register);
    end else if (word_address == ADDRESS_TEMP || word_address == ADDRESS_VOLTAGE) begin
      read_check_mask = 32'hFFFE_FC00;
    end else if (word_address == ADDRESS_OP_ADDR) begin
      read_expected_data = op_addr_register;
    end else if (word_address == ADDRESS_OP_CMD) begin
      read_expected_data = {23'd0, op_error_register, 5'd0, op_cmd_register};
      if (op_open) begin
        read_check_mask = 32'hFFFF_FEFF;
      end
    end else if (word_address >= ADDRESS_OP_DATA && word_address < ADDRESS_OP_DATA + 16'h20) begin
      read_expected_data = op_data_register[(word_address - ADDRESS_OP_DATA) >> 2];
      if (op_data_unknown[(word_address - ADDRESS_OP_DATA) >> 2] || op_open) begin
        read_check_mask = '0;
      end
    end else if (word_address >= ADDRESS_FORCED && word_address < ADDRESS_FORCED + 16'h20) begin
      read_check_mask = 32'hFFFF_0000;
    end else begin
      if (word_address[2]) begin
        read_expected_data = 32'(srgb_size_table[(word_address - ADDRESS_SRGB) >> 3]);
      end else begin
        read_expected_data = 32'(srgb_base_table[(word_address - ADDRESS_SRGB) >> 3]);
        if (srgb_base_unknown[(word_address - ADDRESS_SRGB) >> 3]) begin
          read_check_mask = '0;
        end
      end
      if (srgb_open) begin
        read_check_mask = '0;
      end
    end
  endfunction

  function automatic bit is_core_register(bit [15:0] address);
    return address == ADDRESS_WINDOW || (address >= ADDRESS_FORCED && address < ADDRESS_FORCED + 16'h20)
           || (address >= ADDRESS_SRGB && address < ADDRESS_SRGB + 16'(8 * SRGB_ENTRIES));
  endfunction

  function automatic bit is_mapped(bit [15:0] address);
    return address <= ADDRESS_OP_CMD || (address >= ADDRESS_OP_DATA && address < ADDRESS_FORCED + 16'h20)
           || address == ADDRESS_HYSTERESIS
           || (address >= ADDRESS_SRGB && address < ADDRESS_SRGB + 16'(8 * SRGB_ENTRIES));
  endfunction

  // read response check
  function automatic void check_read_response(bit [31:0] data, bit [1:0] response);
    bit [15:0] word_address;
    int lane;
    word_address = {read_address[15:2], 2'b00};
    if (!read_response_free && response != 2'(read_expected_response)) begin
      fail($sformatf("read 0x%04h: response %0d, expected %0d", read_address, response, read_expected_response));
      return;
    end
    if (response == 2'(SLVERR) && !is_mapped(word_address) && data != '0) begin
      fail($sformatf("read 0x%04h of an unmapped address returned 0x%08h", read_address, data));
    end
    if (response != 2'(OKAY)) begin
      return;
    end
    if (((data ^ read_expected_data) & read_check_mask) != '0) begin
      fail($sformatf("read 0x%04h: data 0x%08h, expected 0x%08h under mask 0x%08h", read_address, data,
                     read_expected_data, read_check_mask));
    end

    // forced counters against the slots seen
    if (word_address >= ADDRESS_FORCED && word_address < ADDRESS_FORCED + 16'h20 && !op_open) begin
      lane = (word_address - ADDRESS_FORCED) >> 2;
      if (int'(data[15:0]) < (forced_minimum[lane] > 65535 ? 65535 : forced_minimum[lane])
          || int'(data[15:0]) > (forced_maximum[lane] > 65535 ? 65535 : forced_maximum[lane])) begin
        fail($sformatf("FORCED[%0d] reads %0d, expected %0d to %0d", lane, data[15:0], forced_minimum[lane],
                       forced_maximum[lane]));
      end
    end

    // learn the range table size once
    if (word_address == ADDRESS_CONFIG && read_check_mask != '0) begin
      if (data[7:0] < 24 || data[7:0] > 80) begin
        fail($sformatf("CONFIG gives %0d range entries", data[7:0]));
      end
    end
  endfunction

  // write acceptance
  function automatic void accept_write(int at_edge);
    bit [15:0] word_address;
    int core_state;
    word_address = {write_address[15:2], 2'b00};
    write_accepted = 1'b1;
    write_accept_edge = at_edge;
    write_expected_response = OKAY;
    write_response_free = 1'b0;
    write_is_operation = 1'b0;
    write_deferred = 1'b0;
    write_response_seen = 1'b0;
    core_state = core_state_at(cycle);

    if (write_strobe != 4'hF || !is_mapped(word_address)) begin
      write_expected_response = SLVERR;
      return;
    end
    if (is_core_register(word_address) || word_address == ADDRESS_OP_CMD) begin
      if (core_state == 0) begin
        write_expected_response = SLVERR;
        if (word_address == ADDRESS_OP_CMD) begin
          op_cmd_register = write_data[2:0];
          op_error_register = 1'b1;
        end
        return;
      end
      if (core_state < 0) begin
        write_response_free = 1'b1;
        if (word_address != ADDRESS_OP_CMD) begin
          write_deferred = 1'b1;
          return;
        end
      end
    end
    apply_write(word_address, at_edge);
  endfunction

  function automatic void apply_write(bit [15:0] word_address, int at_edge);
    int entry;
    if (word_address == ADDRESS_CONTROL) begin
      control_register = write_data[0];
    end else if (word_address == ADDRESS_WINDOW) begin
      window_register = write_data[7:0];
    end else if (word_address == ADDRESS_THRESHOLD) begin
      threshold_register = write_data[9:0];
    end else if (word_address == ADDRESS_HYSTERESIS) begin
      hysteresis_register = write_data[9:0];
    end else if (word_address == ADDRESS_OP_ADDR) begin
      op_addr_register = write_data & 32'h0007_00FF;
    end else if (word_address >= ADDRESS_OP_DATA && word_address < ADDRESS_OP_DATA + 16'h20) begin
      op_data_register[(word_address - ADDRESS_OP_DATA) >> 2] = write_data;
      op_data_unknown[(word_address - ADDRESS_OP_DATA) >> 2] = 1'b0;
    end else if (word_address >= ADDRESS_SRGB && word_address < ADDRESS_SRGB + 16'(8 * SRGB_ENTRIES)) begin
      entry = (word_address - ADDRESS_SRGB) >> 3;
      if (!word_address[2]) begin
        staged_entry = entry;
        staged_base = write_data[19:0];
      end else begin
        close_srgb();
        srgb_open = 1'b1;
        srgb_entry = entry;
        srgb_accept = at_edge;
        srgb_response = -1;
        srgb_old_base = srgb_base_table[entry];
        srgb_old_size = srgb_size_table[entry];
        srgb_new_base = (staged_entry == entry) ? staged_base : srgb_base_table[entry];
        srgb_new_size = write_data[19:0];
        if (staged_entry == entry) begin
          srgb_base_unknown[entry] = 1'b0;
          staged_entry = -1;
        end
        for (int pipeline = 0; pipeline < PIPELINES; pipeline++) begin
          srgb_phase_new[pipeline] = 1'b0;
        end
      end
    end else if (word_address == ADDRESS_OP_CMD) begin
      write_is_operation = 1'b1;
      op_cmd_register = write_data[2:0];
      start_operation(int'(write_data[2:0]), at_edge);
    end
  endfunction

  function automatic void close_srgb();
    if (srgb_open) begin
      srgb_base_table[srgb_entry] = srgb_new_base;
      srgb_size_table[srgb_entry] = srgb_new_size;
      srgb_open = 1'b0;
    end
  endfunction

  function automatic void start_operation(int code, int at_edge);
    bit unknown;
    op_code = code;
    op_entry = (code % 4 == RANGE_WRITE) ? int'(op_addr_register[6:0]) : int'(op_addr_register[7:0]);
    op_lane = int'(op_addr_register[18:16]);
    if (code % 4 == RANGE_WRITE && op_entry >= range_entries) begin
      write_expected_response = SLVERR;
      return;
    end
    if (code == HEADER_READ || code == MEMBER_READ) begin
      write_response_free = 1'b1;
    end
    op_open = 1'b1;
    op_count++;
    op_accept = at_edge;
    op_window = int'(window_register);
    for (int number = 0; number < 8; number++) begin
      op_new_words[number] = op_data_register[number];
    end
    if (code == RANGE_WRITE) begin
      op_new_words[0] = op_new_words[0] & 32'h000F_FFFF;
      op_new_words[1] = op_new_words[1] & 32'h000F_FFFF;
      op_new_words[2] = op_new_words[2] & 32'h8000_FFFF;
    end
    if (code == LOCAL_SRGB_WRITE) begin
      op_new_words[0] = op_new_words[0] & 32'h000F_FFFF;
      op_new_words[1] = op_new_words[1] & 32'h000F_FFFF;
    end
    for (int lane = 0; lane < PIPELINES; lane++) begin
      read_entry(lane, code, op_entry, op_old_words[lane], unknown);
      op_old_unknown[lane] = unknown;
      op_phase_new[lane] = 1'b0;
      op_forced_seen[lane] = 1'b0;
      op_forced_possible[lane] = 1'b0;
      op_first_free[lane] = 1 << 30;
      op_first_free_late[lane] = 1 << 30;
    end
  endfunction

  // operation end at the write response
  function automatic void finish_operation(bit [1:0] response, int at_edge);
    bit [31:0] words [8];
    bit unknown;
    int delay;

    delay = at_edge - op_accept;
    last_response_delay = delay;
    if (delay > op_window + 48) begin
      fail($sformatf("operation %0d answered %0d cycles after acceptance, limit %0d", op_code, delay, op_window + 48));
    end
    op_error_register = (response == 2'(SLVERR));

    // writes
    if (op_code < RANGE_READ) begin
      for (int lane = 0; lane < PIPELINES; lane++) begin
        if (response == 2'(OKAY)) begin
          write_entry(lane, op_code, op_entry, op_new_words, 1'b0);
          if (is_slot_write(op_code) && !op_forced_seen[lane] && !op_forced_possible[lane]
              && op_first_free[lane] > at_edge - LATENCY - 1) begin
            fail($sformatf("lane %0d: write answered at edge %0d with no free slot since edge %0d and no forced slot",
                           lane, at_edge, op_accept));
          end
        end else if (op_phase_new[lane]) begin
          fail($sformatf("lane %0d applied operation %0d that was answered with SLVERR", lane, op_code));
        end
      end
      op_open = 1'b0;
      return;
    end

    // read-back
    if (is_slot_write(op_code - 4)) begin
      if (op_first_free_late[op_lane] <= op_accept + op_window && response != 2'(OKAY)) begin
        fail($sformatf("read-back of lane %0d abandoned although edge %0d was free", op_lane, op_first_free_late[op_lane]));
      end
      if (response == 2'(OKAY) && op_first_free[op_lane] >= at_edge) begin
        fail($sformatf("read-back of lane %0d answered OKAY with no free slot", op_lane));
      end
      if (response == 2'(SLVERR) && delay < op_window - 1) begin
        fail($sformatf("read-back of lane %0d abandoned after %0d cycles, before the window of %0d", op_lane, delay, op_window));
      end
    end else if (response != 2'(OKAY)) begin
      fail($sformatf("range or local SRGB read answered %0d", response));
    end
    if (response == 2'(OKAY)) begin
      read_entry(op_lane, op_code, op_entry, words, unknown);
      case (op_code)
        RANGE_READ: begin
          for (int number = 0; number < 3; number++) begin
            op_data_register[number] = words[number];
            op_data_unknown[number] = unknown;
          end
        end
        LOCAL_SRGB_READ: begin
          for (int number = 0; number < 2; number++) begin
            op_data_register[number] = words[number];
            op_data_unknown[number] = unknown;
          end
        end
        HEADER_READ: begin
          op_data_register[0] = words[0];
          op_data_unknown[0] = unknown;
        end
        default: begin
          for (int number = 0; number < 8; number++) begin
            op_data_register[number] = words[number];
            op_data_unknown[number] = unknown;
          end
        end
      endcase
    end
    op_open = 1'b0;
  endfunction

  // register port, after a register edge
  function automatic void monitor_after_reg_edge();
    bit write_idle;
    bit read_idle;

    // reset clears the port
    if (!reg_normal) begin
      if (reg_bvalid !== 1'b0 || reg_rvalid !== 1'b0) begin
        if (checks_enabled) fail($sformatf("bvalid %b rvalid %b during register reset", reg_bvalid, reg_rvalid));
      end
    end

    // ready outputs
    write_idle = !write_aw_taken && !write_w_taken;
    read_idle = !read_taken;
    if (checks_enabled) begin
      if (!reg_normal_next && (reg_awready !== 1'b0 || reg_wready !== 1'b0 || reg_arready !== 1'b0)) begin
        fail($sformatf("ready %b%b%b while the register domain is in reset", reg_awready, reg_wready, reg_arready));
      end
      if (reg_normal_next && write_idle && (reg_awready !== 1'b1 || reg_wready !== 1'b1)) begin
        fail($sformatf("awready %b wready %b with no write in progress", reg_awready, reg_wready));
      end
      if (write_aw_taken && reg_awready !== 1'b0) begin
        fail("awready during a write");
      end
      if (write_w_taken && reg_wready !== 1'b0) begin
        fail("wready during a write");
      end
      if (reg_normal_next && read_idle && reg_arready !== 1'b1) begin
        fail($sformatf("arready %b with no read in progress", reg_arready));
      end
      if (read_taken && reg_arready !== 1'b0) begin
        fail("arready during a read");
      end
    end

    // write response
    if (reg_bvalid === 1'b1 && reg_normal) begin
      if (!write_accepted) begin
        fail("bvalid without a write");
      end else if (!write_response_seen) begin
        write_response_seen = 1'b1;
        write_response_edge = cycle;
        write_response_value = reg_bresp;
        if (!write_response_free && reg_bresp !== 2'(write_expected_response)) begin
          fail($sformatf("write 0x%04h data 0x%08h strobe %b: response %0d, expected %0d", write_address, write_data,
                         write_strobe, reg_bresp, write_expected_response));
        end
        if (write_deferred && reg_bresp === 2'(OKAY)) begin
          apply_write({write_address[15:2], 2'b00}, write_accept_edge);
        end
        if (write_is_operation && op_open) begin
          finish_operation(reg_bresp, cycle);
        end else if (write_is_operation && write_response_free) begin
          op_error_register = (reg_bresp === 2'(SLVERR));
        end else if (write_is_operation) begin
          op_error_register = (reg_bresp === 2'(SLVERR));
        end
        if (write_address[15:12] == 4'h1 && write_address[2] && srgb_open) begin
          srgb_response = cycle;
        end
      end else if (reg_bresp !== write_response_value) begin
        fail("bresp changed while held");
      end
    end else if (write_response_seen && reg_normal && checks_enabled) begin
      fail("bvalid fell before the response was accepted");
    end

    // read response
    if (reg_rvalid === 1'b1 && reg_normal) begin
      if (!read_taken) begin
        fail("rvalid without a read");
      end else if (!read_response_seen) begin
        read_response_seen = 1'b1;
        read_seen_data = reg_rdata;
        read_seen_response = reg_rresp;
        check_read_response(reg_rdata, reg_rresp);
      end else if (reg_rdata !== read_seen_data || reg_rresp !== read_seen_response) begin
        fail("read data changed while held");
      end
    end

    // control outputs known once reset has acted
    if (checks_enabled && $isunknown({reg_awready, reg_wready, reg_arready, reg_bvalid, reg_rvalid, overtemp_alarm})) begin
      fail("unknown register port control output");
    end
    if (checks_enabled && reg_bvalid === 1'b1 && $isunknown(reg_bresp)) begin
      fail("unknown bresp");
    end
    if (checks_enabled && reg_rvalid === 1'b1 && $isunknown(reg_rresp)) begin
      fail("unknown rresp");
    end
  endfunction

  // register port, before a register edge
  function automatic void monitor_before_reg_edge();
    int at_edge;
    at_edge = cycle + 1;
    aw_fire = reg_normal_next && reg_awvalid === 1'b1 && reg_awready === 1'b1;
    w_fire = reg_normal_next && reg_wvalid === 1'b1 && reg_wready === 1'b1;
    b_fire = reg_normal_next && reg_bvalid === 1'b1 && reg_bready === 1'b1;
    b_fire_response = reg_bresp;
    ar_fire = reg_normal_next && reg_arvalid === 1'b1 && reg_arready === 1'b1;
    r_fire = reg_normal_next && reg_rvalid === 1'b1 && reg_rready === 1'b1;
    r_fire_data = reg_rdata;
    r_fire_response = reg_rresp;

    // responses accepted
    if (b_fire) begin
      write_aw_taken = 1'b0;
      write_w_taken = 1'b0;
      write_accepted = 1'b0;
      write_response_seen = 1'b0;
    end
    if (r_fire) begin
      read_taken = 1'b0;
      read_response_seen = 1'b0;
    end

    // address and data
    if (aw_fire) begin
      write_aw_taken = 1'b1;
      write_address = reg_awaddr;
    end
    if (w_fire) begin
      write_w_taken = 1'b1;
      write_data = reg_wdata;
      write_strobe = reg_wstrb;
    end
    if ((aw_fire || w_fire) && write_aw_taken && write_w_taken) begin
      accept_write(at_edge);
    end
    if (ar_fire) begin
      read_taken = 1'b1;
      read_address = reg_araddr;
      predict_read(reg_araddr, at_edge);
    end
  endfunction

  // requests for the next edge
  function automatic void drive_requests();
    int at_edge;
    int slot;
    bit valid;
    bit [19:0] label;
    bit [15:0] flow_hash;
    bit [5:0] neighbor;
    int tag;
    at_edge = cycle + 1;
    slot = at_edge & (HISTORY - 1);
    for (int pipeline = 0; pipeline < PIPELINES; pipeline++) begin
      valid = 1'b0;
      tag = -1;
      label = 20'($urandom);
      flow_hash = 16'($urandom);
      neighbor = 6'($urandom_range(0, 15));
      case (traffic_mode)
        TRAFFIC_FULL: valid = 1'b1;
        TRAFFIC_LOAD: valid = ($urandom_range(0, 99) < load_percent);
        TRAFFIC_LIST: valid = (pool_size > 0);
        TRAFFIC_DIRECTED: begin
          valid = directed_mask[pipeline] && (directed_period == 0 || (at_edge % directed_period) != 0);
        end
        default: valid = 1'b0;
      endcase
      if (free_mask[pipeline] && at_edge >= free_from_edge && at_edge <= free_to_edge) begin
        valid = 1'b0;
      end
      if (single_mask[pipeline]) begin
        valid = 1'b1;
      end
      if (traffic_mode == TRAFFIC_DIRECTED || single_mask[pipeline]) begin
        label = directed_label;
        flow_hash = directed_hash;
        neighbor = directed_neighbor;
        tag = directed_tag;
      end else if (traffic_mode == TRAFFIC_LIST && pool_size > 0) begin
        label = label_pool[(at_edge + 5 * pipeline) % pool_size];
      end else if (pool_size > 0 && $urandom_range(0, 9) != 0) begin
        label = label_pool[$urandom_range(0, pool_size - 1)];
      end
      if (latency_probe) begin
        valid = (at_edge == latency_probe_edge);
      end
      req_valid[pipeline] = valid;
      req_label[20 * pipeline +: 20] = label;
      req_hash[16 * pipeline +: 16] = flow_hash;
      req_neighbor[6 * pipeline +: 6] = neighbor;

      // history and free slots
      history_taken[pipeline][slot] = valid && core_normal_next;
      history_edge[pipeline][slot] = at_edge;
      history_label[pipeline][slot] = label;
      history_hash[pipeline][slot] = flow_hash;
      history_neighbor[pipeline][slot] = neighbor;
      history_tag[pipeline][slot] = tag;
      if (op_open && !valid && core_normal_next && at_edge > op_accept) begin
        if (op_first_free[pipeline] > at_edge) op_first_free[pipeline] = at_edge;
        if (at_edge >= op_accept + RECEIVE_BOUND + 1 && op_first_free_late[pipeline] > at_edge) op_first_free_late[pipeline] = at_edge;
      end
    end
    single_mask = '0;
  endfunction

  // everything that happens between two core edges
  always @(negedge core_clk) begin
    step_core_sync();
    if (reg_clk) begin
      step_reg_sync();
    end

    // domain reset edges
    if (!core_normal && core_normal_history[(cycle - 1) % EDGE_HISTORY]) begin
      core_enter_reset_edge = cycle;
      apply_core_reset();
    end
    if (core_normal && !core_normal_history[(cycle - 1) % EDGE_HISTORY]) begin
      core_leave_reset_edge = cycle;
    end
    if (!core_normal) begin
      for (int pipeline = 0; pipeline < PIPELINES; pipeline++) begin
        for (int slot = 0; slot < HISTORY; slot++) begin
          history_taken[pipeline][slot] = 1'b0;
        end
      end
    end
    if (reg_clk && !reg_normal && reg_leave_reset_edge >= reg_enter_reset_edge) begin
      reg_enter_reset_edge = cycle;
      apply_reg_reset();
    end
    if (reg_clk && reg_normal && reg_enter_reset_edge > reg_leave_reset_edge) begin
      reg_leave_reset_edge = cycle;
    end

    // register port after its edge
    if (reg_clk) begin
      monitor_after_reg_edge();
    end

    // results
    if (measure_window) begin
      results_valid_window += $countones(res_valid);
    end
    if (checks_enabled) begin
      for (int pipeline = 0; pipeline < PIPELINES; pipeline++) begin
        check_pipeline(pipeline);
      end
      if ($isunknown({res_valid, res_drop})) begin
        fail($sformatf("unknown result control: valid %b drop %b", res_valid, res_drop));
      end
    end
    if (srgb_open && srgb_response >= 0 && cycle > srgb_response + LATENCY + 1) begin
      close_srgb();
    end
    if (latency_probe && latency_seen < 0 && res_valid !== 8'd0 && cycle > latency_probe_edge) begin
      latency_seen = cycle - latency_probe_edge;
    end

    // register port before its edge, then requests
    if (!reg_clk) begin
      monitor_before_reg_edge();
    end
    drive_requests();

    // watchdog
    if (cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog after %0d cycles in test %s", cycle, test_name));
      finish_run();
    end
    if (reg_clk) begin
      -> reg_tick;
    end
  end

  // AXI master
  task automatic wait_reg_ticks(int count);
    repeat (count) @(reg_tick);
  endtask

  task automatic wait_core_cycles(int count);
    int target;
    target = cycle + count;
    while (cycle < target) @(reg_tick);
  endtask

  task automatic axi_write(bit [15:0] address, bit [31:0] data, output bit [1:0] response, input bit [3:0] strobe = 4'hF);
    bit address_done;
    bit data_done;
    int start;
    @(reg_tick);
    reg_awaddr = address;
    reg_awvalid = 1'b1;
    reg_wdata = data;
    reg_wstrb = strobe;
    reg_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    start = cycle;
    response = 2'b11;
    while (!(address_done && data_done)) begin
      @(reg_tick);
      if (reg_rst_n !== 1'b1) begin
        reg_awvalid = 1'b0;
        reg_wvalid = 1'b0;
        return;
      end
      if (aw_fire) begin
        address_done = 1'b1;
        reg_awvalid = 1'b0;
      end
      if (w_fire) begin
        data_done = 1'b1;
        reg_wvalid = 1'b0;
      end
    end
    while (1) begin
      @(reg_tick);
      if (reg_rst_n !== 1'b1) begin
        return;
      end
      if (b_fire) begin
        response = b_fire_response;
        return;
      end
    end
  endtask

  task automatic axi_read(bit [15:0] address, output bit [31:0] data, output bit [1:0] response);
    @(reg_tick);
    reg_araddr = address;
    reg_arvalid = 1'b1;
    response = 2'b11;
    data = '0;
    while (1) begin
      @(reg_tick);
      if (reg_rst_n !== 1'b1) begin
        reg_arvalid = 1'b0;
        return;
      end
      if (ar_fire) begin
        reg_arvalid = 1'b0;
        break;
      end
    end
    while (1) begin
      @(reg_tick);
      if (reg_rst_n !== 1'b1) begin
        return;
      end
      if (r_fire) begin
        data = r_fire_data;
        response = r_fire_response;
        return;
      end
    end
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] data);
    bit [1:0] response;
    axi_write(address, data, response);
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data);
    bit [1:0] response;
    axi_read(address, data, response);
  endtask

  // table programming
  task automatic operation(int code, bit [31:0] address, output bit [1:0] response);
    write_register(ADDRESS_OP_ADDR, address);
    axi_write(ADDRESS_OP_CMD, 32'(code), response);
  endtask

  task automatic write_range(int entry, bit [19:0] start, bit [19:0] last, bit [7:0] preference, bit [7:0] group, bit valid);
    bit [1:0] response;
    write_register(ADDRESS_OP_DATA + 0, 32'(start));
    write_register(ADDRESS_OP_DATA + 4, 32'(last));
    write_register(ADDRESS_OP_DATA + 8, {valid, 15'd0, group, preference});
    operation(RANGE_WRITE, 32'(entry), response);
  endtask

  task automatic write_local_srgb(bit [19:0] base, bit [19:0] size);
    bit [1:0] response;
    write_register(ADDRESS_OP_DATA + 0, 32'(base));
    write_register(ADDRESS_OP_DATA + 4, 32'(size));
    axi_write(ADDRESS_OP_CMD, LOCAL_SRGB_WRITE, response);
  endtask

  task automatic write_header(int group, bit [31:0] word);
    bit [1:0] response;
    write_register(ADDRESS_OP_DATA + 0, word);
    operation(HEADER_WRITE, 32'(group), response);
  endtask

  task automatic write_members(int row, bit [31:0] words [8]);
    bit [1:0] response;
    for (int number = 0; number < 8; number++) begin
      write_register(ADDRESS_OP_DATA + 16'(4 * number), words[number]);
    end
    operation(MEMBER_WRITE, 32'(row), response);
  endtask

  task automatic write_srgb(int neighbor, bit [19:0] base, bit [19:0] size);
    write_register(ADDRESS_SRGB + 16'(8 * neighbor), 32'(base));
    write_register(ADDRESS_SRGB + 16'(8 * neighbor + 4), 32'(size));
  endtask

  function automatic bit [31:0] header_word(int row, int count, bit enable);
    return {15'd0, enable, 4'd0, 4'(count), 8'(row)};
  endfunction

  function automatic bit [31:0] member_word(int adjacency, int weight, int neighbor, bit loop_free);
    return {loop_free, 1'b0, 6'(neighbor), 8'(weight), 16'(adjacency)};
  endfunction

  // random tables through the register port
  task automatic setup_random_tables(int groups, int ranges);
    bit [19:0] base;
    bit [19:0] size;
    bit [19:0] start;
    bit [19:0] length;
    bit [31:0] words [8];
    int rows [256];
    int group;
    $display("phase: random tables, %0d groups, %0d ranges", groups, ranges);
    base = 20'($urandom_range(16'h1000, 20'h60000));
    size = 20'($urandom_range(20'h1000, 20'h8000));
    write_local_srgb(base, size);
    for (int neighbor = 0; neighbor < SRGB_ENTRIES; neighbor++) begin
      if (neighbor % 16 == 5) begin
        write_srgb(neighbor, 20'hFF000 + 20'($urandom_range(0, 20'h800)), 20'h8000);
      end else begin
        write_srgb(neighbor, 20'($urandom_range(0, 20'hE0000)), 20'($urandom_range(20'h800, 20'h9000)));
      end
    end
    for (int index = 0; index < groups; index++) begin
      rows[index] = (index * 37 + 11) % 256;
      for (int number = 0; number < 8; number++) begin
        words[number] = member_word($urandom_range(0, 16'hFFFF), ($urandom_range(0, 9) == 0) ? 0 : $urandom_range(1, 255),
                                    $urandom_range(0, 15), $urandom_range(0, 9) != 0);
        words[number][30] = 1'($urandom);
      end
      write_members(rows[index], words);
      write_header(index * 3, header_word(rows[index], $urandom_range(0, 10), $urandom_range(0, 19) != 0)
                              | ($urandom & 32'hFFFE_F000));
    end
    pool_size = 0;
    for (int entry = 0; entry < ranges; entry++) begin
      start = 20'($urandom_range(0, size - 1));
      length = 20'($urandom_range(0, 20'h400));
      group = 3 * $urandom_range(0, groups - 1);
      write_range(entry, start, start + length, 8'($urandom_range(0, 3) * 10), 8'(group), $urandom_range(0, 9) != 0);
      for (int sample = 0; sample < 1024 / ranges; sample++) begin
        label_pool[pool_size] = base + start + 20'($urandom_range(0, length));
        pool_size++;
      end
    end
  endtask

  // traffic control
  task automatic set_traffic(int mode, int percent = 100);
    traffic_mode = mode;
    load_percent = percent;
  endtask

  task automatic drain();
    set_traffic(TRAFFIC_IDLE);
    wait_core_cycles(LATENCY + 4);
  endtask

  task automatic expect_read(bit [15:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    bit [1:0] response;
    axi_read(address, data, response);
    if (response != 2'(OKAY) || ((data ^ expected) & mask) != 0) begin
      fail($sformatf("%s: read 0x%04h gave 0x%08h response %0d, expected 0x%08h", what, address, data, response, expected));
    end
  endtask

  task automatic expect_write(bit [15:0] address, bit [31:0] data, int expected, string what, input bit [3:0] strobe = 4'hF);
    bit [1:0] response;
    axi_write(address, data, response, strobe);
    if (response != 2'(expected)) begin
      fail($sformatf("%s: write 0x%04h answered %0d, expected %0d", what, address, response, expected));
    end
  endtask

  // resets, driven between core edges
  task automatic core_reset_pulse(int cycles);
    @(reg_tick);
    core_rst_n = 1'b0;
    wait_core_cycles(cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(real length_ns);
    @(reg_tick);
    reg_rst_n = 1'b0;
    #(length_ns);
    @(reg_tick);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_out_of_reset();
    while (!(core_normal_next && reg_normal_next)) @(reg_tick);
  endtask

  task automatic read_forced(output int counts [PIPELINES]);
    bit [31:0] data;
    for (int lane = 0; lane < PIPELINES; lane++) begin
      read_register(ADDRESS_FORCED + 16'(4 * lane), data);
      counts[lane] = int'(data[15:0]);
    end
  endtask

  // start of every run
  task automatic power_up();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    req_valid = '0;
    req_label = '0;
    req_hash = '0;
    req_neighbor = '0;
    reg_awaddr = '0;
    reg_awvalid = 1'b0;
    reg_wdata = '0;
    reg_wstrb = '0;
    reg_wvalid = 1'b0;
    reg_bready = 1'b1;
    reg_araddr = '0;
    reg_arvalid = 1'b0;
    reg_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    temperature_code = 10'd300;
    voltage_code = 10'd500;
    #(20.0);
    checks_enabled = 1'b1;
    #(180.0);
    @(reg_tick);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_out_of_reset();
    $display("phase: out of reset at cycle %0d", cycle);
  endtask

  task automatic initialize_bench();
    error_count = 0;
    check_count = 0;
    unchecked_count = 0;
    cycle = 0;
    finished = 1'b0;
    checks_enabled = 1'b0;
    range_entries = 64;
    traffic_mode = TRAFFIC_IDLE;
    load_percent = 0;
    free_mask = '0;
    free_from_edge = 0;
    free_to_edge = -1;
    directed_mask = '0;
    directed_period = 0;
    directed_tag = -1;
    single_mask = '0;
    pool_size = 0;
    measure_window = 1'b0;
    results_valid_window = 0;
    latency_probe = 1'b0;
    latency_seen = -1;
    op_open = 1'b0;
    op_count = 0;
    op_cancel_keeps_old = 1'b0;
    srgb_open = 1'b0;
    write_aw_taken = 1'b0;
    write_w_taken = 1'b0;
    write_accepted = 1'b0;
    write_response_seen = 1'b0;
    read_taken = 1'b0;
    read_response_seen = 1'b0;
    staged_entry = -1;
    core_sync_first = 1'b0;
    core_sync_second = 1'b0;
    core_stage_a = 1'b0;
    core_stage_b = 1'b0;
    core_normal_next = 1'b0;
    reg_sync_first = 1'b0;
    reg_sync_second = 1'b0;
    reg_stage_a = 1'b0;
    reg_stage_b = 1'b0;
    reg_normal_next = 1'b0;
    core_enter_reset_edge = 0;
    core_leave_reset_edge = -1;
    reg_enter_reset_edge = 0;
    reg_leave_reset_edge = -1;
    for (int at_edge = 0; at_edge < EDGE_HISTORY; at_edge++) begin
      core_normal_history[at_edge] = 1'b0;
      core_input_history[at_edge] = 1'b0;
    end
    for (int pipeline = 0; pipeline < PIPELINES; pipeline++) begin
      candidate_phase[pipeline] = 0;
      for (int slot = 0; slot < HISTORY; slot++) begin
        history_taken[pipeline][slot] = 1'b0;
        history_edge[pipeline][slot] = -1;
      end
    end

    // memories are unknown until written, range fields too
    for (int lane = 0; lane < PIPELINES; lane++) begin
      for (int entry = 0; entry < MAX_RANGES; entry++) begin
        range_unknown[lane][entry] = 1'b1;
      end
      for (int entry = 0; entry < 256; entry++) begin
        header_unknown[lane][entry] = 1'b1;
        member_unknown[lane][entry] = 1'b1;
      end
    end
    for (int entry = 0; entry < SRGB_ENTRIES; entry++) begin
      srgb_base_table[entry] = '0;
      srgb_base_unknown[entry] = 1'b1;
    end
    apply_core_reset();
    apply_reg_reset();
    write_dropped = 1'b0;
  endtask

  task automatic finish_run();
    finished = 1'b1;
    $display("checked %0d results, %0d with an unknown table entry, %0d table operations", check_count,
             unchecked_count, op_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // unmapped addresses
  bit [15:0] address_list [10] = '{16'h0028, 16'h002C, 16'h0038, 16'h003C, 16'h0080, 16'h0FFC,
                                    16'h1200, 16'h1204, 16'h8000, 16'hFFFC};

  // saved random tables, used to restore after a core reset
  bit [19:0] saved_local_base;
  bit [19:0] saved_local_size;
  int saved_ranges;
  bit [31:0] saved_range_words [MAX_RANGES][3];
  bit [19:0] saved_srgb_base [SRGB_ENTRIES];
  bit [19:0] saved_srgb_size [SRGB_ENTRIES];

  // restore what a core reset clears
  task automatic restore_tables();
    bit [1:0] response;
    $display("phase: restore local SRGB, ranges and SRGB sizes");
    write_local_srgb(saved_local_base, saved_local_size);
    for (int neighbor = 0; neighbor < SRGB_ENTRIES; neighbor++) begin
      write_srgb(neighbor, saved_srgb_base[neighbor], saved_srgb_size[neighbor]);
    end
    for (int entry = 0; entry < saved_ranges; entry++) begin
      write_register(ADDRESS_OP_DATA + 0, saved_range_words[entry][0]);
      write_register(ADDRESS_OP_DATA + 4, saved_range_words[entry][1]);
      write_register(ADDRESS_OP_DATA + 8, saved_range_words[entry][2]);
      operation(RANGE_WRITE, 32'(entry), response);
    end
  endtask

  task automatic learn_config();
    bit [31:0] data;
    read_register(ADDRESS_CONFIG, data);
    if (data[7:0] >= 24 && data[7:0] <= 80) begin
      range_entries = int'(data[7:0]);
    end
    $display("phase: %0d range entries", range_entries);
  endtask

  task automatic save_tables();
    saved_local_base = local_base[0];
    saved_local_size = local_size[0];
    for (int neighbor = 0; neighbor < SRGB_ENTRIES; neighbor++) begin
      saved_srgb_base[neighbor] = srgb_base_table[neighbor];
      saved_srgb_size[neighbor] = srgb_size_table[neighbor];
    end
    saved_ranges = range_entries;
    for (int entry = 0; entry < range_entries; entry++) begin
      saved_range_words[entry][0] = 32'(range_start[0][entry]);
      saved_range_words[entry][1] = 32'(range_end[0][entry]);
      saved_range_words[entry][2] = {range_valid[0][entry], 15'd0, range_group[0][entry], range_preference[0][entry]};
    end
  endtask

  // label of a known group for directed traffic
  function automatic bit [19:0] label_of_group(int group);
    for (int entry = 0; entry < range_entries; entry++) begin
      if (range_valid[0][entry] && !range_unknown[0][entry] && int'(range_group[0][entry]) == group) begin
        return local_base[0] + range_start[0][entry];
      end
    end
    return 20'hFFFFF;
  endfunction

  function automatic void random_members(output bit [31:0] words [8]);
    for (int number = 0; number < 8; number++) begin
      words[number] = member_word($urandom_range(0, 16'hFFFF), $urandom_range(1, 255), $urandom_range(16, 40), 1'b1);
    end
  endfunction

  // run 1: sustained workload
  task automatic test_workload();
    int window_cycles;
    real rate;
    setup_random_tables(24, 32);
    set_traffic(TRAFFIC_FULL);
    wait_core_cycles(40);
    $display("phase: measured window, all pipelines busy");
    window_cycles = 3000;
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    measure_start_edge = cycle;
    results_valid_window = 0;
    measure_window = 1'b1;
    wait_core_cycles(window_cycles);
    measure_window = 1'b0;
    measure_end_edge = cycle;
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    rate = real'(results_valid_window) / real'(measure_end_edge - measure_start_edge);
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    if (rate < 7.999) begin
      fail($sformatf("throughput %0.3f lookups per cycle", rate));
    end

    // latency of one request on an idle block
    drain();
    $display("phase: latency probe");
    latency_seen = -1;
    latency_probe_edge = cycle + 4;
    latency_probe = 1'b1;
    wait_core_cycles(40);
    latency_probe = 1'b0;
    $display("FIGURE latency_cycles %0d", latency_seen);
    if (latency_seen != LATENCY) begin
      fail($sformatf("latency %0d cycles", latency_seen));
    end
  endtask

  // run 2: table writes under full load
  task automatic test_table_writes();
    int forced_before [PIPELINES];
    int forced_after [PIPELINES];
    int slot_writes;
    bit [31:0] words [8];
    bit [31:0] data;
    bit [1:0] response;
    int range_delay;
    setup_random_tables(16, 24);

    // On an idle block a header or member write takes the first slot after its start, which is
    // the edge at which a range write applies, and both end 16 cycles later. A member write loads
    // three more words first, and its response then waits for the next register clock edge.
    $display("phase: response times of writes on an idle block");
    write_range(0, range_start[0][0], range_end[0][0], range_preference[0][0], range_group[0][0], range_valid[0][0]);
    range_delay = last_response_delay;
    write_local_srgb(local_base[0], local_size[0]);
    if (last_response_delay != range_delay) begin
      fail($sformatf("local SRGB write answered after %0d cycles, range write after %0d", last_response_delay, range_delay));
    end
    write_header(0, header_table[0][0]);
    if (last_response_delay != range_delay) begin
      fail($sformatf("header write answered after %0d cycles on an idle block, range write after %0d",
                     last_response_delay, range_delay));
    end
    write_members(11, member_table[0][11]);
    if (last_response_delay != range_delay + 2 && last_response_delay != range_delay + 4) begin
      fail($sformatf("member write answered after %0d cycles on an idle block, range write after %0d",
                     last_response_delay, range_delay));
    end
    $display("phase: writes answered %0d cycles after acceptance, member rows %0d", range_delay, last_response_delay);

    read_forced(forced_before);
    set_traffic(TRAFFIC_FULL);
    wait_core_cycles(30);
    slot_writes = 0;

    $display("phase: header and member writes, every pipeline busy, window 64");
    for (int index = 0; index < 4; index++) begin
      write_header(3 * $urandom_range(0, 15), header_word((index * 37 + 11) % 256, $urandom_range(1, 9), 1'b1));
      slot_writes++;
      random_members(words);
      write_members((($urandom_range(0, 15)) * 37 + 11) % 256, words);
      slot_writes++;
    end

    $display("phase: range, local SRGB and SRGB writes under load");
    for (int index = 0; index < 4; index++) begin
      write_range($urandom_range(0, 23), 20'($urandom_range(0, 20'h800)), 20'($urandom_range(20'h800, 20'h1000)),
                  8'($urandom_range(0, 40)), 8'(3 * $urandom_range(0, 15)), 1'b1);
      write_srgb($urandom_range(0, 15), 20'($urandom_range(0, 20'hFFFFF)), 20'($urandom_range(0, 20'h8000)));
    end

    $display("phase: in-place group change, unused members at weight 0");
    for (int number = 0; number < 8; number++) begin
      words[number] = member_word(16'h5500 + number, (number < 3) ? 5 : 0, 20 + number, 1'b1);
    end
    write_members(11, words);
    slot_writes++;
    write_header(0, header_word(11, 3, 1'b1));
    slot_writes++;

    $display("phase: window 8");
    write_register(ADDRESS_WINDOW, 8);
    for (int index = 0; index < 2; index++) begin
      write_header(3 * $urandom_range(0, 15), header_word((index * 37 + 11) % 256, $urandom_range(1, 8), 1'b1));
      slot_writes++;
    end

    $display("phase: window 200, status during the write");
    write_register(ADDRESS_WINDOW, 200);
    write_register(ADDRESS_OP_DATA, header_word(48, 4, 1'b1));
    write_register(ADDRESS_OP_ADDR, 3);
    fork
      begin
        axi_write(ADDRESS_OP_CMD, HEADER_WRITE, response);
      end
      begin
        wait_core_cycles(60);
        expect_read(ADDRESS_STATUS, 32'h2, 32'h3, "operation in progress");
      end
    join
    slot_writes++;
    if (last_response_delay < 190) begin
      fail($sformatf("write answered after %0d cycles, before the window of 200 passed on busy lanes", last_response_delay));
    end
    write_register(ADDRESS_WINDOW, 64);
    expect_read(ADDRESS_STATUS, 32'h0, 32'h3, "no operation in progress");

    drain();
    read_forced(forced_after);
    for (int lane = 0; lane < PIPELINES; lane++) begin
      if (forced_after[lane] - forced_before[lane] != slot_writes) begin
        fail($sformatf("lane %0d counted %0d forced slots for %0d header and member writes", lane,
                       forced_after[lane] - forced_before[lane], slot_writes));
      end
    end
    $display("phase: %0d header and member writes cost one lookup each per lane", slot_writes);

    // Only one pipeline is busy, so its lane takes the slot last, and the lookups that read the
    // old row or header in that lane must leave before the response.
    $display("phase: member and header writes with one pipeline busy at a time, window 8");
    for (int row = 200; row < 202; row++) begin
      for (int number = 0; number < 8; number++) begin
        words[number] = member_word(16'h6000 + 256 * row + number, (number < 2) ? 7 : 0, row - 150, 1'b1);
      end
      write_members(row, words);
    end
    write_header(200, header_word(201, 2, 1'b1));
    write_range(range_entries - 1, 20'd0, 20'd0, 8'hFF, 8'd200, 1'b1);
    write_register(ADDRESS_WINDOW, 8);
    directed_label = local_base[0];
    directed_hash = 16'($urandom);
    directed_neighbor = 6'd0;
    directed_tag = -1;
    directed_period = 0;
    for (int lane = 0; lane < PIPELINES; lane++) begin
      directed_mask = 8'(1 << lane);
      set_traffic(TRAFFIC_DIRECTED);
      wait_core_cycles(LATENCY + 4);
      for (int number = 0; number < 8; number++) begin
        words[number] = member_word(16'h7000 + 16 * lane + number, (number < 2) ? 7 : 0, 50 + lane % 2, 1'b1);
      end
      write_members((lane % 2 == 0) ? 201 : 200, words);
      write_header(200, header_word((lane % 2 == 0) ? 200 : 201, 2, 1'b1));
    end
    directed_mask = '0;
    write_register(ADDRESS_WINDOW, 64);
    drain();
  endtask

  // run 3: directed cases from the reference model
  task automatic test_directed();
    int pointer;
    int command;
    bit [31:0] data;
    bit [1:0] response;
    int tag;
    $readmemh("tests/cases/directed.hex", case_words);
    pointer = 0;
    tag = 0;
    while (1) begin
      command = int'(case_words[pointer]);
      case (command)
        1: begin
          axi_write(16'(case_words[pointer + 1]), case_words[pointer + 2], response, 4'(case_words[pointer + 3]));
          if (response != 2'(case_words[pointer + 4])) begin
            fail($sformatf("case write 0x%04h answered %0d, model %0d", case_words[pointer + 1], response,
                           case_words[pointer + 4]));
          end
        end
        2: begin
          axi_read(16'(case_words[pointer + 1]), data, response);
          if (response != 2'(case_words[pointer + 3]) || ((data ^ case_words[pointer + 2]) & case_words[pointer + 4]) != 0) begin
            fail($sformatf("case read 0x%04h gave 0x%08h response %0d, model 0x%08h response %0d",
                           case_words[pointer + 1], data, response, case_words[pointer + 2], case_words[pointer + 3]));
          end
        end
        3, 4: begin
          tag = (tag + 1) % 16;
          candidate_count[tag] = int'(case_words[pointer + 6]);
          for (int index = 0; index < candidate_count[tag]; index++) begin
            candidate_outcome[tag][index].unknown = 1'b0;
            candidate_outcome[tag][index].drop = case_words[pointer + 7 + 2 * index][31];
            candidate_outcome[tag][index].label = case_words[pointer + 7 + 2 * index][19:0];
            candidate_outcome[tag][index].adjacency = case_words[pointer + 8 + 2 * index][15:0];
          end
          for (int pipeline = 0; pipeline < PIPELINES; pipeline++) begin
            candidate_phase[pipeline] = 0;
          end
          directed_label = case_words[pointer + 2][19:0];
          directed_hash = case_words[pointer + 3][15:0];
          directed_neighbor = case_words[pointer + 4][5:0];
          directed_tag = tag;
          if (command == 3) begin
            @(reg_tick);
            single_mask = case_words[pointer + 1][7:0];
            wait_core_cycles(LATENCY + 4);
          end else begin
            directed_mask = case_words[pointer + 1][7:0];
            directed_period = int'(case_words[pointer + 5]);
            traffic_mode = TRAFFIC_DIRECTED;
          end
        end
        5: begin
          drain();
          directed_mask = '0;
        end
        6: wait_core_cycles(int'(case_words[pointer + 1]));
        7: $display("phase: case %0d", case_words[pointer + 1]);
        15: break;
        default: begin
          fail($sformatf("case file record %0d has command %0d", pointer / 16, command));
          break;
        end
      endcase
      pointer += 16;
    end
  endtask

  // run 4: resets
  task automatic test_resets();
    bit [1:0] response;
    bit [31:0] words [8];
    int group_one;
    int group_two;
    int group_three;
    int accept;
    setup_random_tables(8, 12);
    save_tables();

    $display("phase: core reset alone in mid-traffic, minimum length");
    set_traffic(TRAFFIC_LOAD, 70);
    wait_core_cycles(50);
    core_reset_pulse(16);
    fork
      begin
        wait_core_cycles(3);
        write_register(ADDRESS_WINDOW, 32);
      end
    join
    wait_core_cycles(30);
    expect_read(ADDRESS_WINDOW, 32'd32, 32'hFF, "window written after core reset");
    write_register(ADDRESS_OP_ADDR, 32'(1 | (5 << 16)));
    write_register(ADDRESS_OP_CMD, RANGE_READ);
    for (int number = 0; number < 3; number++) begin
      expect_read(ADDRESS_OP_DATA + 16'(4 * number), 32'(0), 32'h0, "range fields kept");
    end
    restore_tables();
    write_register(ADDRESS_WINDOW, 64);
    wait_core_cycles(40);

    $display("phase: register reset alone in mid-traffic, minimum length, then a write at once");
    reg_reset_pulse(160.0);
    write_register(ADDRESS_THRESHOLD, 32'h155);
    expect_read(ADDRESS_THRESHOLD, 32'h155, 32'h3FF, "threshold after register reset");
    wait_core_cycles(40);

    $display("phase: both resets together, minimum length");
    fork
      core_reset_pulse(16);
      reg_reset_pulse(160.0);
    join
    write_register(ADDRESS_OP_DATA, 32'h1234);
    restore_tables();
    wait_core_cycles(40);

    $display("phase: core reset during a header write under full load");
    set_traffic(TRAFFIC_FULL);
    write_register(ADDRESS_WINDOW, 100);
    write_register(ADDRESS_OP_DATA, header_word(200, 3, 1'b1));
    write_register(ADDRESS_OP_ADDR, 6);
    fork
      begin
        axi_write(ADDRESS_OP_CMD, HEADER_WRITE, response);
        if (response != 2'(SLVERR)) begin
          fail($sformatf("header write cut by a core reset answered %0d", response));
        end
      end
      begin
        wait_core_cycles(50);
        core_reset_pulse(16);
      end
    join
    $display("phase: core reset during a member write, half the lanes with free slots");
    set_traffic(TRAFFIC_LOAD, 100);
    write_register(ADDRESS_WINDOW, 100);
    random_members(words);
    for (int number = 0; number < 8; number++) begin
      write_register(ADDRESS_OP_DATA + 16'(4 * number), words[number]);
    end
    write_register(ADDRESS_OP_ADDR, 48);
    free_mask = 8'h0F;
    free_from_edge = cycle + 20;
    free_to_edge = cycle + 60;
    fork
      begin
        axi_write(ADDRESS_OP_CMD, MEMBER_WRITE, response);
        if (response != 2'(SLVERR)) begin
          fail($sformatf("member write cut by a core reset answered %0d", response));
        end
      end
      begin
        wait_core_cycles(70);
        core_reset_pulse(16);
      end
    join
    free_mask = '0;
    write_header(6, header_word(48, 4, 1'b1));
    random_members(words);
    write_members(48, words);
    restore_tables();
    wait_core_cycles(40);

    // cancel in lanes 6 and 7, which have no free slot
    $display("phase: register reset during a header write, lanes 0 to 5 applied it");
    group_one = 0;
    group_two = 3;
    group_three = 6;
    write_register(ADDRESS_WINDOW, 255);
    write_header(group_one, header_word(11, 8, 1'b1));
    write_header(group_two, header_word(48, 8, 1'b1));
    write_header(group_three, header_word(85, 8, 1'b1));

    // Route the first pool label to the written group through a range at top preference.
    // Its index 0 is inside every SRGB size, and list traffic sends it every third request.
    write_range(range_entries - 1, 20'd0, 20'h3F, 8'd255, 8'(group_one), 1'b1);
    pool_size = 3;
    label_pool[0] = local_base[0];
    label_pool[1] = label_of_group(group_two);
    label_pool[2] = label_of_group(group_three);
    set_traffic(TRAFFIC_LIST);
    wait_core_cycles(30);
    write_register(ADDRESS_OP_DATA, header_word(122, 8, 1'b1));
    write_register(ADDRESS_OP_ADDR, 32'(group_one));
    op_cancel_keeps_old = 1'b1;
    fork
      begin
        axi_write(ADDRESS_OP_CMD, HEADER_WRITE, response);
      end
      begin
        while (!op_open) @(reg_tick);
        accept = op_accept;
        free_mask = 8'h3F;
        free_from_edge = accept + 16;
        free_to_edge = accept + 40;
        wait_core_cycles(accept + 80 - cycle);
        for (int lane = 0; lane < PIPELINES; lane++) begin
          if (op_phase_new[lane] != (lane < 6)) begin
            fail($sformatf("lane %0d shows %s contents before the register reset", lane, op_phase_new[lane] ? "new" : "old"));
          end
        end
        reg_reset_pulse(160.0);
      end
    join
    free_mask = '0;
    op_cancel_keeps_old = 1'b0;

    $display("phase: next write at once, its response waits for all eight lanes");
    write_register(ADDRESS_OP_DATA, header_word(159, 8, 1'b1));
    write_register(ADDRESS_OP_ADDR, 32'(group_two));
    axi_write(ADDRESS_OP_CMD, HEADER_WRITE, response);
    if (response != 2'(OKAY) || last_response_delay < 250) begin
      fail($sformatf("write after the cancel answered %0d after %0d cycles, before lanes on busy pipelines took a slot",
                     response, last_response_delay));
    end
    $display("phase: third write must not lose the second");
    write_register(ADDRESS_OP_DATA, header_word(196, 8, 1'b1));
    write_register(ADDRESS_OP_ADDR, 32'(group_three));
    axi_write(ADDRESS_OP_CMD, HEADER_WRITE, response);
    wait_core_cycles(100);
    write_register(ADDRESS_WINDOW, 64);
    drain();
  endtask

  // run 5: random start, random mix
  task automatic test_random_start();
    bit [31:0] words [8];
    bit [1:0] response;
    int choice;
    setup_random_tables(12, 20);
    save_tables();
    for (int round = 0; round < 40; round++) begin
      set_traffic($urandom_range(1, 2), $urandom_range(50, 100));
      choice = $urandom_range(0, 9);
      case (choice)
        0: write_header(3 * $urandom_range(0, 11), header_word((($urandom_range(0, 11)) * 37 + 11) % 256, $urandom_range(0, 9), 1'b1));
        1: begin
          random_members(words);
          write_members((($urandom_range(0, 11)) * 37 + 11) % 256, words);
        end
        2: write_range($urandom_range(0, 19), 20'($urandom_range(0, 20'h800)), 20'($urandom_range(20'h800, 20'h1000)),
                       8'($urandom_range(0, 40)), 8'(3 * $urandom_range(0, 11)), 1'($urandom_range(0, 3) != 0));
        3: write_srgb($urandom_range(0, 63), 20'($urandom), 20'($urandom_range(0, 20'h9000)));
        4: begin
          write_register(ADDRESS_OP_ADDR, 32'((($urandom_range(0, 11)) * 37 + 11) % 256) | (32'($urandom_range(0, 7)) << 16));
          axi_write(ADDRESS_OP_CMD, $urandom_range(4, 7), response);
          expect_read(ADDRESS_OP_DATA + 16'(4 * $urandom_range(0, 7)), 0, 0, "read-back data");
        end
        5: write_register(ADDRESS_WINDOW, $urandom_range(4, 80));
        6: begin
          $display("phase: core reset in the random mix");
          core_reset_pulse($urandom_range(16, 40));
          restore_tables();
        end
        7: begin
          $display("phase: register reset in the random mix");
          reg_reset_pulse(160.0 + $urandom_range(0, 40));
        end
        default: wait_core_cycles($urandom_range(10, 200));
      endcase
    end
    drain();
  endtask

  // run 6: read-back
  task automatic test_readback();
    bit [1:0] response;
    setup_random_tables(8, 16);

    // give the headers that every lane reads back opposite spare bits
    write_header(0, (header_table[0][0] & 32'h0001_0FFF) | 32'hFFFE_F000);
    write_header(3, header_table[0][3] & 32'h0001_0FFF);
    $display("phase: header and member read-back on a fully loaded pipeline");
    set_traffic(TRAFFIC_FULL);
    write_register(ADDRESS_OP_DATA, 32'hCAFE_F00D);
    for (int code = HEADER_READ; code <= MEMBER_READ; code++) begin
      write_register(ADDRESS_OP_ADDR, 32'(11 | (3 << 16)));
      axi_write(ADDRESS_OP_CMD, code, response);
      if (response != 2'(SLVERR)) begin
        fail($sformatf("read-back %0d on a full pipeline answered %0d", code, response));
      end
      expect_read(ADDRESS_OP_DATA, 32'hCAFE_F00D, 32'hFFFF_FFFF, "OP_DATA unchanged after an abandoned read-back");
      expect_read(ADDRESS_OP_CMD, 32'h100 | code, 32'h1FF, "last operation failed");
    end
    write_register(ADDRESS_WINDOW, 20);
    write_register(ADDRESS_OP_ADDR, 32'(48 | (7 << 16)));
    axi_write(ADDRESS_OP_CMD, MEMBER_READ, response);
    write_register(ADDRESS_WINDOW, 64);

    $display("phase: read-back of every table kind from every lane, 90 percent load");
    set_traffic(TRAFFIC_LOAD, 90);
    for (int lane = 0; lane < PIPELINES; lane++) begin
      for (int code = RANGE_READ; code <= MEMBER_READ; code++) begin
        write_register(ADDRESS_OP_ADDR, 32'(((code == RANGE_READ) ? lane * 2 : (code == HEADER_READ) ? 0 : 11 + 37 * (lane % 4))
                                            | (lane << 16)));
        axi_write(ADDRESS_OP_CMD, code, response);
        for (int number = 0; number < 8; number++) begin
          expect_read(ADDRESS_OP_DATA + 16'(4 * number), 0, 0, "read-back data");
        end
      end

      // read the header with clear spare bits too
      write_register(ADDRESS_OP_ADDR, 32'(3 | (lane << 16)));
      axi_write(ADDRESS_OP_CMD, HEADER_READ, response);
      expect_read(ADDRESS_OP_DATA, 0, 0, "read-back data");
    end
    $display("phase: range read beyond the table");
    write_register(ADDRESS_OP_ADDR, 32'(range_entries | (2 << 16)));
    axi_write(ADDRESS_OP_CMD, RANGE_READ, response);
    expect_read(ADDRESS_OP_CMD, 32'h104, 32'h1FF, "range read beyond the table failed");
    drain();
  endtask

  // run 9: range resolve order over the whole table
  localparam bit [19:0] STAIR_TOP = 20'hFFF00;
  localparam int STAIR_NEIGHBOR = 40;

  bit [7:0] stair_preference [MAX_RANGES];
  bit [19:0] stair_start [MAX_RANGES];
  int stair_entry [MAX_RANGES];

  // a higher start that differs from the last in the given bit and in no higher bit
  function automatic bit next_start(bit [19:0] last, int bit_number, bit carry, output bit [19:0] start);
    bit [19:0] low_mask;
    low_mask = 20'((1 << bit_number) - 1);
    start = last;
    if (last[bit_number]) begin
      return 1'b0;
    end
    if (carry) begin
      if ((last & low_mask) == 0) begin
        return 1'b0;
      end
      start = (last & ~low_mask) | (20'd1 << bit_number);
    end else begin
      start = last | (20'd1 << bit_number);
    end
    return start < STAIR_TOP;
  endfunction

  // ranks by falling preference, then rising start, then rising entry
  function automatic void build_staircase(int table_number);
    int kind;
    int bit_number;
    int step;
    int swap;
    int held;
    int tie_start;
    bit [19:0] start;
    bit found;

    stair_preference[0] = 8'(255 - $urandom_range(0, 7));
    stair_start[0] = 20'($urandom_range(0, STAIR_TOP - 1));
    for (int rank = 1; rank < range_entries; rank++) begin
      kind = $urandom_range(0, 9);
      found = 1'b0;
      if (kind < 6) begin
        stair_preference[rank] = stair_preference[rank - 1];
        if (kind == 0) begin
          start = stair_start[rank - 1];
          found = 1'b1;
        end
        for (int attempt = 0; attempt < 8 && !found; attempt++) begin
          bit_number = (attempt == 0) ? (rank + table_number) % 20 : $urandom_range(0, 19);
          found = next_start(stair_start[rank - 1], bit_number, kind >= 3, start);
        end
        if (!found) begin
          start = stair_start[rank - 1];
        end
        stair_start[rank] = start;
      end else begin
        step = (kind == 9) ? (1 << $urandom_range(0, 7)) : $urandom_range(1, 4);
        if (stair_preference[rank - 1] & 8'(step)) begin
          stair_preference[rank] = stair_preference[rank - 1] & ~8'(step);
        end else if (int'(stair_preference[rank - 1]) >= step) begin
          stair_preference[rank] = stair_preference[rank - 1] - 8'(step);
        end else begin
          stair_preference[rank] = stair_preference[rank - 1];
        end
        stair_start[rank] = (stair_preference[rank] == stair_preference[rank - 1])
                            ? stair_start[rank - 1] : 20'($urandom_range(0, STAIR_TOP - 1));
      end
    end

    // entries in random order, sorted within a tie of preference and start
    for (int rank = 0; rank < range_entries; rank++) begin
      stair_entry[rank] = rank;
    end
    for (int rank = range_entries - 1; rank > 0; rank--) begin
      swap = $urandom_range(0, rank);
      held = stair_entry[rank];
      stair_entry[rank] = stair_entry[swap];
      stair_entry[swap] = held;
    end
    tie_start = 0;
    for (int rank = 1; rank <= range_entries; rank++) begin
      if (rank == range_entries || stair_preference[rank] != stair_preference[tie_start]
          || stair_start[rank] != stair_start[tie_start]) begin
        for (int first = tie_start; first < rank; first++) begin
          for (int second = first + 1; second < rank; second++) begin
            if (stair_entry[second] < stair_entry[first]) begin
              held = stair_entry[first];
              stair_entry[first] = stair_entry[second];
              stair_entry[second] = held;
            end
          end
        end
        tie_start = rank;
      end
    end
  endfunction

  task automatic test_range_order();
    bit [1:0] response;
    int tables;
    int ties;

    $display("phase: one group per range entry, one member each");
    write_local_srgb(20'd0, 20'hFFFFF);
    write_srgb(STAIR_NEIGHBOR, 20'd0, 20'hFFFFF);
    for (int number = 1; number < 8; number++) begin
      write_register(ADDRESS_OP_DATA + 16'(4 * number), 0);
    end
    for (int group = 0; group < range_entries; group++) begin
      write_register(ADDRESS_OP_DATA, member_word(16'hA000 + group, 1, STAIR_NEIGHBOR, 1'b1));
      operation(MEMBER_WRITE, 32'(group), response);
    end
    for (int group = 0; group < range_entries; group++) begin
      write_register(ADDRESS_OP_DATA, header_word(group, 1, 1'b1));
      operation(HEADER_WRITE, 32'(group), response);
    end

    // Rank r ends at STAIR_TOP + r, so the lookup of that index sees ranks r and up and rank r
    // must win. Ties in preference step the start by one bit, or carry into one bit.
    if (!$value$plusargs("tables=%d", tables)) begin
      tables = 10;
    end
    for (int table_number = 0; table_number < tables; table_number++) begin
      build_staircase(table_number);
      ties = 0;
      for (int rank = 1; rank < range_entries; rank++) begin
        if (stair_preference[rank] == stair_preference[rank - 1]) ties++;
      end
      $display("phase: staircase %0d, %0d ranks tied in preference", table_number, ties);
      for (int rank = 0; rank < range_entries; rank++) begin
        write_range(stair_entry[rank], stair_start[rank], STAIR_TOP + 20'(rank), stair_preference[rank],
                    8'(stair_entry[rank]), 1'b1);
      end

      // every pipeline looks up every rank's index
      pool_size = range_entries + 1;
      for (int rank = 0; rank <= range_entries; rank++) begin
        label_pool[rank] = STAIR_TOP + 20'(rank);
      end
      set_traffic(TRAFFIC_LIST);
      wait_core_cycles(2 * pool_size + 8);
      drain();
    end
    pool_size = 0;

    // fields survive a core reset, valid bits do not
    $display("phase: core reset, then range read-back of every entry in every lane");
    core_reset_pulse(20);
    wait_out_of_reset();
    wait_core_cycles(12);
    for (int lane = 0; lane < PIPELINES; lane++) begin
      for (int entry = 0; entry < range_entries; entry++) begin
        operation(RANGE_READ, 32'(entry | (lane << 16)), response);
        for (int number = 0; number < 3; number++) begin
          expect_read(ADDRESS_OP_DATA + 16'(4 * number), 0, 0, "range read-back after a core reset");
        end
      end
    end
  endtask

  // run 10: range fields held through core resets
  bit [31:0] field_words [MAX_RANGES][3];

  task automatic fill_ranges(bit [19:0] start, bit [19:0] last, bit [7:0] preference, bit [7:0] group);
    bit [1:0] response;
    write_register(ADDRESS_OP_DATA + 0, 32'(start));
    write_register(ADDRESS_OP_DATA + 4, 32'(last));
    write_register(ADDRESS_OP_DATA + 8, {1'b1, 15'd0, group, preference});
    for (int entry = 0; entry < range_entries; entry++) begin
      operation(RANGE_WRITE, 32'(entry), response);
      if (response != 2'(OKAY)) begin
        fail($sformatf("range write of entry %0d answered %0d", entry, response));
      end
      field_words[entry][0] = 32'(start);
      field_words[entry][1] = 32'(last);
      field_words[entry][2] = {1'b1, 15'd0, group, preference};
    end
  endtask

  task automatic read_back_ranges(string what);
    bit [1:0] response;
    int total;
    int lane;
    int entry;
    total = PIPELINES * range_entries;
    write_register(ADDRESS_OP_ADDR, 0);
    for (int index = 0; index < total; index++) begin
      lane = index / range_entries;
      entry = index % range_entries;
      axi_write(ADDRESS_OP_CMD, RANGE_READ, response);
      if (response != 2'(OKAY)) begin
        fail($sformatf("%s: range read of lane %0d entry %0d answered %0d", what, lane, entry, response));
      end

      // take the words while the next address is written
      fork
        for (int number = 0; number < 3; number++) begin
          expect_read(ADDRESS_OP_DATA + 16'(4 * number), field_words[entry][number], 32'hFFFF_FFFF,
                      $sformatf("%s, lane %0d entry %0d", what, lane, entry));
        end
        if (index + 1 < total) begin
          write_register(ADDRESS_OP_ADDR, 32'((index + 1) % range_entries) | (32'((index + 1) / range_entries) << 16));
        end
      join
    end
  endtask

  task automatic test_range_fields();
    bit [1:0] response;
    int reset_entry;

    $display("phase: every range field set to ones");
    fill_ranges(20'hFFFFF, 20'hFFFFF, 8'hFF, 8'hFF);

    $display("phase: range write during a core reset");
    write_register(ADDRESS_OP_DATA + 0, 0);
    write_register(ADDRESS_OP_DATA + 4, 0);
    write_register(ADDRESS_OP_DATA + 8, 32'h8000_0000);
    write_register(ADDRESS_OP_ADDR, 5);
    fork
      core_reset_pulse(40);
      begin
        wait_core_cycles(20);
        expect_write(ADDRESS_OP_CMD, RANGE_WRITE, SLVERR, "range write during a core reset");
      end
    join
    wait_out_of_reset();
    for (int entry = 0; entry < range_entries; entry++) begin
      field_words[entry][2][31] = 1'b0;
    end
    $display("phase: ones kept through the core reset, read back from every lane");
    read_back_ranges("ones after a core reset");

    $display("phase: every range field set to zeros");
    fill_ranges(20'd0, 20'd0, 8'd0, 8'd0);
    reset_entry = range_entries / 2 + 1;
    write_register(ADDRESS_OP_DATA + 0, 32'h0005_A5A5);
    write_register(ADDRESS_OP_DATA + 4, 32'h000A_5A5A);
    write_register(ADDRESS_OP_DATA + 8, 32'h8000_C33C);
    write_register(ADDRESS_OP_ADDR, 32'(reset_entry));
    core_reset_pulse(16);
    wait_out_of_reset();
    for (int entry = 0; entry < range_entries; entry++) begin
      field_words[entry][2][31] = 1'b0;
    end

    // The first write after the reset may fall inside the edges where either answer is allowed.
    $display("phase: range write right after the core reset");
    axi_write(ADDRESS_OP_CMD, RANGE_WRITE, response);
    if (response == 2'(OKAY)) begin
      field_words[reset_entry][0] = 32'h0005_A5A5;
      field_words[reset_entry][1] = 32'h000A_5A5A;
      field_words[reset_entry][2] = 32'h8000_C33C;
    end else begin
      $display("note: the range write right after the core reset was answered %0d", response);
    end
    $display("phase: zeros kept through the core reset, read back from every lane");
    read_back_ranges("zeros after a core reset");
  endtask

  // run 11: every range field in lookups, each bit both ways
  localparam int BOUND_NEIGHBOR = 40;
  localparam int BOUND_SPACING = 8;

  bit [19:0] bound_point [MAX_RANGES / 2];

  // points far enough apart that the lookups around one pair miss every other pair
  function automatic void pick_bound_points(int pairs);
    bit close;
    for (int pair = 0; pair < pairs; pair++) begin
      do begin
        bound_point[pair] = 20'($urandom_range(BOUND_SPACING, 20'hFFFFF - BOUND_SPACING));
        close = 1'b0;
        for (int earlier = 0; earlier < pair; earlier++) begin
          if (bound_point[pair] < bound_point[earlier] + BOUND_SPACING
              && bound_point[earlier] < bound_point[pair] + BOUND_SPACING) begin
            close = 1'b1;
          end
        end
      end while (close);
    end
  endfunction

  // one word of preference and group, then start and end per entry
  task automatic write_bound_entries(int pairs, bit high_side, bit odd_high, bit complement, bit [7:0] preference,
                                     bit [7:0] group);
    bit [1:0] response;
    bit [19:0] point;
    int entry;
    write_register(ADDRESS_OP_DATA + 8, {1'b1, 15'd0, group, preference});
    for (int pair = 0; pair < pairs; pair++) begin
      point = complement ? ~bound_point[pair] : bound_point[pair];
      entry = 2 * pair + ((high_side == odd_high) ? 1 : 0);
      write_register(ADDRESS_OP_DATA + 0, 32'(high_side ? point : point - 20'd1));
      write_register(ADDRESS_OP_DATA + 4, 32'(point));
      operation(RANGE_WRITE, 32'(entry), response);
    end
  endtask

  task automatic test_range_bounds();
    bit [1:0] response;
    int pairs;
    bit odd_high;
    bit complement;
    bit [7:0] high_preference;
    bit [7:0] high_group;
    bit [7:0] low_group;
    bit [19:0] point;

    $display("phase: three member rows, every header written");
    write_local_srgb(20'd0, 20'hFFFFF);
    write_srgb(BOUND_NEIGHBOR, 20'd0, 20'hFFFFF);
    for (int number = 1; number < 8; number++) begin
      write_register(ADDRESS_OP_DATA + 16'(4 * number), 0);
    end
    for (int row = 0; row < 3; row++) begin
      write_register(ADDRESS_OP_DATA, member_word(16'hC000 + row, 1, BOUND_NEIGHBOR, 1'b1));
      operation(MEMBER_WRITE, 32'(row), response);
    end
    write_register(ADDRESS_OP_DATA, header_word(0, 1, 1'b1));
    for (int group = 0; group < 256; group++) begin
      operation(HEADER_WRITE, 32'(group), response);
    end
    write_header(8'h55, header_word(1, 1, 1'b1));
    write_header(8'hAA, header_word(2, 1, 1'b1));

    // An odd entry count leaves the last entry out of every pair.
    pairs = range_entries / 2;
    if (range_entries % 2 != 0) begin
      write_range(range_entries - 1, 20'd0, 20'd0, 8'd0, 8'd0, 1'b0);
    end

    // Each pair shares an end. The high entry starts there, the low entry one below, so a
    // tie in preference goes to the low entry and any lost preference bit of the high one shows.
    for (int setting = 0; setting < 4; setting++) begin
      odd_high = (setting < 2);
      complement = (setting % 2 != 0);
      if (!complement) begin
        pick_bound_points(pairs);
      end
      high_preference = complement ? 8'h01 : 8'hFF;
      high_group = complement ? 8'hAA : 8'h55;
      low_group = ~high_group;
      $display("phase: %0s entries high, preference 0x%02h and 0x%02h, %0s points", odd_high ? "odd" : "even",
               high_preference, high_preference - 8'd1, complement ? "inverted" : "new");
      write_bound_entries(pairs, 1'b1, odd_high, complement, high_preference, high_group);
      write_bound_entries(pairs, 1'b0, odd_high, complement, high_preference - 8'd1, low_group);

      // every pipeline looks up both ends of each pair and the index on either side
      pool_size = 4 * pairs;
      for (int pair = 0; pair < pairs; pair++) begin
        point = complement ? ~bound_point[pair] : bound_point[pair];
        for (int offset = 0; offset < 4; offset++) begin
          label_pool[4 * pair + offset] = point - 20'd2 + 20'(offset);
        end
      end
      set_traffic(TRAFFIC_LIST);
      wait_core_cycles(2 * pool_size + 8);
      drain();
    end
    pool_size = 0;
  endtask

  // run 7: sensor and alarm
  task automatic poll_temperature(bit [9:0] code, bit [15:0] address, output int read_edge);
    bit [31:0] data;
    int start;
    start = cycle;
    read_edge = -1;
    while (cycle - start < 6000) begin
      read_register(address, data);
      if (data[16] && data[9:0] == code) begin
        read_edge = cycle;
        return;
      end
    end
    fail($sformatf("register 0x%04h never showed code %0d, last 0x%08h", address, code, data));
  endtask

  // wait for a new code, and accept no value but the old and the new one on the way
  task automatic follow_code(bit [15:0] address, bit [9:0] old_code, bit [9:0] new_code, output int delay_cycles);
    bit [31:0] data;
    int start;
    start = cycle;
    delay_cycles = -1;
    while (cycle - start < 6000) begin
      read_register(address, data);
      if (!data[16] || (data[9:0] != old_code && data[9:0] != new_code)) begin
        fail($sformatf("register 0x%04h gave 0x%08h between codes %0d and %0d", address, data, old_code, new_code));
        return;
      end
      if (data[9:0] == new_code) begin
        delay_cycles = cycle - start;
        return;
      end
    end
    fail($sformatf("register 0x%04h never showed code %0d, last 0x%08h", address, new_code, data));
  endtask

  // After a register reset only codes of conversions started since then may show, so each
  // register holds 0 until its new code arrives.
  task automatic watch_fresh_codes(bit [9:0] temperature, bit [9:0] voltage, output int temperature_edge);
    bit [31:0] data;
    bit temperature_seen;
    bit voltage_seen;
    int start;
    start = cycle;
    temperature_edge = -1;
    temperature_seen = 1'b0;
    voltage_seen = 1'b0;
    while (!(temperature_seen && voltage_seen) && cycle - start < 6000) begin
      read_register(ADDRESS_TEMP, data);
      if (data == (32'h1_0000 | 32'(temperature))) begin
        if (!temperature_seen) temperature_edge = cycle;
        temperature_seen = 1'b1;
      end else if (data != 0 || temperature_seen) begin
        fail($sformatf("TEMP gave 0x%08h after a register reset, expected 0 or code %0d", data, temperature));
        return;
      end
      read_register(ADDRESS_VOLTAGE, data);
      if (data == (32'h1_0000 | 32'(voltage))) begin
        voltage_seen = 1'b1;
      end else if (data != 0 || voltage_seen) begin
        fail($sformatf("VOLTAGE gave 0x%08h after a register reset, expected 0 or code %0d", data, voltage));
        return;
      end

      // The first conversion after the reset is a temperature conversion, and the voltage
      // follows a whole conversion later, so it can never show before TEMP has.
      if (voltage_seen && !temperature_seen) begin
        fail($sformatf("VOLTAGE showed code %0d before TEMP after a register reset", voltage));
        return;
      end
    end
    if (!(temperature_seen && voltage_seen)) begin
      fail($sformatf("codes %0d and %0d not both shown after a register reset", temperature, voltage));
    end
  endtask

  task automatic expect_alarm(bit level, string what);
    wait_core_cycles(4);
    if (overtemp_alarm !== level) begin
      fail($sformatf("%s: alarm %b, expected %b", what, overtemp_alarm, level));
    end
  endtask

  task automatic test_sensor();
    int seen_edge;
    int enable_edge;
    bit [31:0] data;
    bit [9:0] old_temperature;
    bit [9:0] new_temperature;
    bit [9:0] old_voltage;
    bit [9:0] new_voltage;
    bit [9:0] threshold;
    int change_edge;
    int slowest;
    $display("phase: sensor off after reset");
    expect_read(ADDRESS_TEMP, 0, 32'hFFFF_FFFF, "temperature after reset");
    expect_read(ADDRESS_VOLTAGE, 0, 32'hFFFF_FFFF, "voltage after reset");
    temperature_code = 10'd400;
    voltage_code = 10'd700;

    $display("phase: conversions start within 1 us");
    write_register(ADDRESS_CONTROL, 1);
    enable_edge = cycle;
    poll_temperature(10'd400, ADDRESS_TEMP, seen_edge);
    if (real'(seen_edge - enable_edge) * period_ns > 1000.0 + 400.0) begin
      fail($sformatf("first temperature code %0d ns after enable", int'(real'(seen_edge - enable_edge) * period_ns)));
    end
    poll_temperature(10'd700, ADDRESS_VOLTAGE, seen_edge);
    if (overtemp_alarm !== 1'b0) fail("alarm with threshold 0x3FF");

    $display("phase: alarm follows the threshold");
    write_register(ADDRESS_THRESHOLD, 399);
    expect_alarm(1'b1, "code 400 above threshold 399");
    expect_read(ADDRESS_STATUS, 32'h4, 32'h4, "alarm in STATUS");
    write_register(ADDRESS_THRESHOLD, 400);
    expect_alarm(1'b0, "code 400 at threshold 400");
    expect_read(ADDRESS_STATUS, 32'h0, 32'h4, "no alarm in STATUS");

    $display("phase: alarm follows the temperature");
    temperature_code = 10'd401;
    poll_temperature(10'd401, ADDRESS_TEMP, seen_edge);
    expect_alarm(1'b1, "code 401 above threshold 400");
    temperature_code = 10'd12;
    poll_temperature(10'd12, ADDRESS_TEMP, seen_edge);
    expect_alarm(1'b0, "code 12");
    voltage_code = 10'd1023;
    poll_temperature(10'd1023, ADDRESS_VOLTAGE, seen_edge);

    $display("phase: a series of %0d code changes", SENSOR_CHANGES);
    old_temperature = 10'd12;
    old_voltage = 10'd1023;
    threshold = 10'd400;
    slowest = 0;
    for (int change = 0; change < SENSOR_CHANGES; change++) begin
      new_temperature = 10'($urandom);
      new_voltage = 10'($urandom);
      if (change % 8 == 7) new_temperature = old_temperature ^ 10'(1 << (change / 8));
      if (new_temperature == old_temperature) new_temperature = ~old_temperature;
      if (new_voltage == old_voltage) new_voltage = ~old_voltage;
      if (change % 3 == 0) begin
        threshold = 10'($urandom);
        if (change % 2 == 0) threshold = new_temperature - 10'(change % 4 == 0);
        write_register(ADDRESS_THRESHOLD, 32'(threshold));
        expect_alarm(old_temperature > threshold, "alarm after a threshold change");
      end
      temperature_code = new_temperature;
      voltage_code = new_voltage;
      change_edge = cycle;
      follow_code(ADDRESS_TEMP, old_temperature, new_temperature, seen_edge);
      expect_alarm(new_temperature > threshold, $sformatf("alarm for code %0d, threshold %0d", new_temperature, threshold));
      follow_code(ADDRESS_VOLTAGE, old_voltage, new_voltage, seen_edge);
      if (cycle - change_edge > slowest) slowest = cycle - change_edge;
      if (real'(cycle - change_edge) * period_ns > 1000.0) begin
        fail($sformatf("codes %0d and %0d took %0d cycles to show", new_temperature, new_voltage, cycle - change_edge));
      end
      expect_read(ADDRESS_TEMP, 32'h1_0000 | 32'(new_temperature), 32'h1_03FF, "temperature held");
      old_temperature = new_temperature;
      old_voltage = new_voltage;
    end
    $display("FIGURE sensor_follow_cycles %0d", slowest);

    // codes that change faster than the conversions, then settle
    $display("phase: codes changing every 70 ns, then held");
    for (int change = 0; change < 40; change++) begin
      temperature_code = 10'($urandom);
      voltage_code = 10'($urandom);
      #(70.0);
    end
    new_temperature = 10'($urandom);
    new_voltage = ~new_temperature;
    temperature_code = new_temperature;
    voltage_code = new_voltage;
    poll_temperature(new_temperature, ADDRESS_TEMP, seen_edge);
    poll_temperature(new_voltage, ADDRESS_VOLTAGE, seen_edge);
    old_temperature = new_temperature;
    write_register(ADDRESS_THRESHOLD, 400);
    threshold = 10'd400;
    expect_alarm(old_temperature > threshold, "alarm after the fast changes");
    temperature_code = 10'd12;
    poll_temperature(10'd12, ADDRESS_TEMP, seen_edge);


    $display("phase: conversions stop when disabled");
    write_register(ADDRESS_CONTROL, 0);
    wait_core_cycles(400);
    temperature_code = 10'd900;
    wait_core_cycles(3000);
    expect_read(ADDRESS_TEMP, 32'h1_000C, 32'h1_03FF, "temperature held while disabled");

    $display("phase: register reset clears the sensor state");
    write_register(ADDRESS_THRESHOLD, 0);
    expect_alarm(1'b1, "code 12 above threshold 0");
    reg_reset_pulse(160.0);
    wait_out_of_reset();
    if (overtemp_alarm !== 1'b0) fail("alarm after register reset");
    expect_read(ADDRESS_TEMP, 0, 32'hFFFF_FFFF, "temperature after register reset");
    expect_read(ADDRESS_THRESHOLD, 32'h3FF, 32'hFFFF_FFFF, "threshold after register reset");

    // register reset at every phase of a sensor transfer
    $display("phase: register reset across a sensor transfer, 36 offsets");
    temperature_code = 10'd333;
    voltage_code = 10'd444;
    for (int offset = 0; offset < 36; offset++) begin
      write_register(ADDRESS_CONTROL, 1);
      #(real'(offset) * 3.3 + 150.0);
      reg_reset_pulse(160.0);
      wait_out_of_reset();
      expect_read(ADDRESS_TEMP, 0, 32'hFFFF_FFFF, "temperature right after the reset");
      expect_read(ADDRESS_CONTROL, 0, 32'hFFFF_FFFF, "control right after the reset");
      temperature_code = 10'(333 + offset);
      voltage_code = 10'(444 + offset);
      write_register(ADDRESS_CONTROL, 1);
      watch_fresh_codes(10'(333 + offset), 10'(444 + offset), seen_edge);
      poll_temperature(10'(333 + offset), ADDRESS_TEMP, seen_edge);
      poll_temperature(10'(444 + offset), ADDRESS_VOLTAGE, seen_edge);
    end

    // Sweep the fall over a temperature and a voltage conversion, 20 ns a step from a
    // temperature capture, in both halves of the reference period by turns.
    $display("phase: register reset in each cycle of a conversion, %0d offsets", SENSOR_RESET_OFFSETS);
    for (int offset = 0; offset < SENSOR_RESET_OFFSETS; offset++) begin
      temperature_code = 10'(100 + offset);
      voltage_code = 10'(600 + offset);
      write_register(ADDRESS_CONTROL, 1);
      poll_temperature(10'(100 + offset), ADDRESS_TEMP, seen_edge);
      #(real'(offset) * 20.0 + real'(offset % 2) * 10.0);

      // give conversions that run into the reset codes that must never be stored
      @(reg_tick);
      temperature_code = 10'd1001;
      voltage_code = 10'd1002;
      reg_rst_n = 1'b0;
      #(160.0 + real'(offset % 3) * 7.0);
      @(reg_tick);
      temperature_code = 10'(200 + offset);
      voltage_code = 10'(800 + offset);
      reg_rst_n = 1'b1;
      wait_out_of_reset();
      expect_read(ADDRESS_TEMP, 0, 32'hFFFF_FFFF, "temperature after a reset in a conversion");
      expect_read(ADDRESS_VOLTAGE, 0, 32'hFFFF_FFFF, "voltage after a reset in a conversion");

      // enable while the sensor domain may still be in reset
      write_register(ADDRESS_CONTROL, 1);
      enable_edge = cycle;
      watch_fresh_codes(10'(200 + offset), 10'(800 + offset), seen_edge);
      if (seen_edge >= 0 && real'(seen_edge - enable_edge) * period_ns > 1000.0) begin
        fail($sformatf("first temperature code %0d ns after enable, reset at offset %0d",
                       int'(real'(seen_edge - enable_edge) * period_ns), offset));
      end

      // check that the selects stay in order once conversions run again
      temperature_code = 10'(300 + offset);
      voltage_code = 10'(900 + offset);
      follow_code(ADDRESS_TEMP, 10'(200 + offset), 10'(300 + offset), seen_edge);
      follow_code(ADDRESS_VOLTAGE, 10'(800 + offset), 10'(900 + offset), seen_edge);
    end
    write_register(ADDRESS_CONTROL, 0);
  endtask

  // run 8: register map
  bit [15:0] local_order [18] = '{16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0014, 16'h0018, 16'h001C, 16'h0020,
                                  16'h0024, 16'h0040, 16'h0044, 16'h0048, 16'h004C, 16'h0050, 16'h0054, 16'h0058,
                                  16'h005C, 16'h0FFC};
  bit [15:0] read_order [512];

  // reads with the next address offered from the edge that takes the last one
  task automatic read_in_turn(bit [15:0] addresses [512], int count);
    int offered;
    int answered;
    @(reg_tick);
    reg_araddr = addresses[0];
    reg_arvalid = 1'b1;
    offered = 1;
    answered = 0;
    while (answered < count) begin
      @(reg_tick);
      if (ar_fire) begin
        if (offered < count) begin
          reg_araddr = addresses[offered];
          offered++;
        end else begin
          reg_arvalid = 1'b0;
        end
      end
      if (r_fire) begin
        answered++;
      end
    end
  endtask

  task automatic test_register_map();
    bit [31:0] data;
    bit [1:0] response;
    bit [15:0] address;
    int count;
    int neighbor;
    $display("phase: reset values of every register");
    for (int offset = 0; offset <= 16'h7C; offset += 4) begin
      axi_read(16'(offset), data, response);
    end
    for (int neighbor = 0; neighbor < SRGB_ENTRIES; neighbor++) begin
      axi_read(ADDRESS_SRGB + 16'(8 * neighbor), data, response);
      axi_read(ADDRESS_SRGB + 16'(8 * neighbor + 4), data, response);
    end
    expect_read(16'h0003, 32'h5349_4C4D, 32'hFFFF_FFFF, "low address bits ignored");

    $display("phase: writable fields");
    write_register(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    write_register(ADDRESS_WINDOW, 32'hFFFF_FFAB);
    write_register(ADDRESS_THRESHOLD, 32'hFFFF_FFFF);
    write_register(ADDRESS_OP_ADDR, 32'hFFFF_FFFF);
    for (int number = 0; number < 8; number++) begin
      write_register(ADDRESS_OP_DATA + 16'(4 * number), 32'h0101_0101 * (number + 1) ^ 32'hA5A5_5A5A);
    end
    for (int offset = 0; offset <= 16'h7C; offset += 4) begin
      axi_read(16'(offset), data, response);
    end
    write_register(ADDRESS_THRESHOLD, 32'h0000_0155);
    write_register(ADDRESS_CONTROL, 0);
    write_register(ADDRESS_WINDOW, 64);

    $display("phase: partial strobes");
    for (int strobe = 0; strobe < 15; strobe++) begin
      expect_write(ADDRESS_THRESHOLD, 32'h2AA, SLVERR, "partial strobe", 4'(strobe));
      expect_write(ADDRESS_OP_DATA + 4, 32'hFFFF_FFFF, SLVERR, "partial strobe", 4'(strobe));
      expect_write(ADDRESS_SRGB + 16'h18, 32'hFFFF_FFFF, SLVERR, "partial strobe", 4'(strobe));
    end
    expect_write(ADDRESS_OP_CMD, HEADER_READ, SLVERR, "partial strobe on OP_CMD", 4'h7);
    expect_read(ADDRESS_THRESHOLD, 32'h155, 32'hFFFF_FFFF, "threshold kept");

    $display("phase: unmapped addresses");
    foreach (address_list[index]) begin
      address = address_list[index];
      axi_read(address, data, response);
      axi_write(address, 32'hFFFF_FFFF, response);
    end

    $display("phase: read-only registers ignore writes");
    write_register(ADDRESS_ID, 0);
    write_register(ADDRESS_CONFIG, 0);
    write_register(ADDRESS_TEMP, 32'hFFFF_FFFF);
    write_register(ADDRESS_FORCED + 8, 32'hFFFF_FFFF);
    expect_read(ADDRESS_ID, 32'h5349_4C4D, 32'hFFFF_FFFF, "ID after a write");

    $display("phase: held responses");
    reg_bready = 1'b0;
    fork
      write_register(ADDRESS_OP_DATA, 32'h600D_CAFE);
      begin
        wait_core_cycles(40);
        reg_bready = 1'b1;
      end
    join
    reg_rready = 1'b0;
    fork
      expect_read(ADDRESS_OP_DATA, 32'h600D_CAFE, 32'hFFFF_FFFF, "held read");
      begin
        wait_core_cycles(40);
        reg_rready = 1'b1;
      end
    join
    fork
      write_register(ADDRESS_OP_DATA + 4, 32'h1357_9BDF);
      expect_read(ADDRESS_OP_DATA, 32'h600D_CAFE, 32'hFFFF_FFFF, "read beside a write");
    join

    $display("phase: core registers during a core reset");
    @(reg_tick);
    core_rst_n = 1'b0;
    wait_core_cycles(30);
    for (int lane = 0; lane < PIPELINES; lane++) begin
      axi_read(ADDRESS_FORCED + 16'(4 * lane), data, response);
    end
    axi_read(ADDRESS_WINDOW, data, response);
    axi_read(ADDRESS_SRGB + 16'h28, data, response);
    axi_read(ADDRESS_SRGB + 16'h2C, data, response);
    axi_read(ADDRESS_OP_CMD, data, response);
    axi_read(ADDRESS_STATUS, data, response);
    expect_write(ADDRESS_WINDOW, 9, SLVERR, "window during core reset");
    expect_write(ADDRESS_SRGB + 16'h28, 9, SLVERR, "SRGB base during core reset");
    expect_write(ADDRESS_SRGB + 16'h2C, 9, SLVERR, "SRGB size during core reset");
    expect_write(ADDRESS_OP_CMD, LOCAL_SRGB_READ, SLVERR, "operation during core reset");
    expect_write(ADDRESS_CONTROL, 1, OKAY, "control during core reset");
    expect_write(ADDRESS_OP_DATA, 32'h77, OKAY, "OP_DATA during core reset");
    @(reg_tick);
    core_rst_n = 1'b1;
    wait_core_cycles(20);
    expect_read(ADDRESS_WINDOW, 64, 32'hFFFF_FFFF, "window after core reset");
    expect_read(ADDRESS_CONTROL, 1, 32'hFFFF_FFFF, "control kept over a core reset");
    write_register(ADDRESS_CONTROL, 0);

    $display("phase: every register read back to back, SRGB entries of changing groups");
    write_register(ADDRESS_WINDOW, 32'hA7);
    write_register(ADDRESS_THRESHOLD, 32'h2C9);
    write_register(ADDRESS_OP_ADDR, 32'h0005_00C3);
    for (int number = 0; number < 8; number++) begin
      write_register(ADDRESS_OP_DATA + 16'(4 * number), (32'h1111_1111 * (number + 1)) ^ 32'h0F0F_F0F0);
    end
    for (int neighbor = 0; neighbor < SRGB_ENTRIES; neighbor++) begin
      write_srgb(neighbor, 20'((neighbor << 12) | (neighbor << 4) | 5), 20'(((63 - neighbor) << 13) | (neighbor << 1) | 1));
    end
    wait_core_cycles(LATENCY + 4);
    count = 0;
    for (int step = 0; step < SRGB_ENTRIES; step++) begin
      neighbor = (step * 9) % SRGB_ENTRIES;
      read_order[count++] = ADDRESS_SRGB + 16'(8 * neighbor);
      read_order[count++] = local_order[step % 18];
      read_order[count++] = ADDRESS_SRGB + 16'(8 * ((neighbor + 37) % SRGB_ENTRIES) + 4);
      read_order[count++] = ADDRESS_WINDOW;
      read_order[count++] = ADDRESS_FORCED + 16'(4 * (step % 8));
    end
    read_in_turn(read_order, count);
    write_register(ADDRESS_WINDOW, 64);
  endtask

  // run 12: alarm hysteresis
  bit alarm_level;

  // The alarm may take two reg_clk cycles to follow, and must then hold.
  task automatic expect_alarm_steady(bit level, string what);
    wait_core_cycles(4);
    for (int tick = 0; tick < 8; tick++) begin
      if (overtemp_alarm !== level) begin
        fail($sformatf("%s: alarm %b at tick %0d, expected %b", what, overtemp_alarm, tick, level));
        return;
      end
      @(reg_tick);
    end
    expect_read(ADDRESS_STATUS, 32'(level) << 2, 32'h4, $sformatf("%s: STATUS[2]", what));
  endtask

  task automatic step_temperature(bit [9:0] code, bit level, string what);
    int seen_edge;
    temperature_code = code;
    poll_temperature(code, ADDRESS_TEMP, seen_edge);
    alarm_level = level;
    expect_alarm_steady(level, $sformatf("%s, code %0d threshold %0d hysteresis %0d", what, code, threshold_register,
                                         hysteresis_register));
  endtask

  // write THRESHOLD or HYSTERESIS and time the alarm from the write response
  task automatic write_alarm_register(bit [15:0] address, bit [9:0] value, bit level, string what);
    bit writing;
    int level_edge;
    writing = 1'b1;
    level_edge = (overtemp_alarm === level) ? cycle : -1;
    fork
      begin
        write_register(address, 32'(value));
        wait_core_cycles(8);
        writing = 1'b0;
      end
      while (writing) begin
        @(reg_tick);
        if (overtemp_alarm !== level) begin
          level_edge = -1;
        end else if (level_edge < 0) begin
          level_edge = cycle;
        end
      end
    join
    if (level_edge < 0 || level_edge > write_response_edge + 4) begin
      fail($sformatf("%s: alarm reached %b at edge %0d, write response at edge %0d", what, level, level_edge,
                     write_response_edge));
    end
    alarm_level = level;
    expect_alarm_steady(level, $sformatf("%s, threshold %0d hysteresis %0d", what, threshold_register,
                                         hysteresis_register));
  endtask

  task automatic test_hysteresis();
    bit [9:0] code;
    bit [9:0] threshold;
    bit [9:0] hysteresis;
    bit [31:0] data;
    bit [1:0] response;
    int held;
    $display("phase: HYSTERESIS register");
    expect_read(ADDRESS_HYSTERESIS, 32'h0, 32'hFFFF_FFFF, "hysteresis after reset");
    write_register(ADDRESS_HYSTERESIS, 32'hFFFF_FFFF);
    expect_read(ADDRESS_HYSTERESIS, 32'h3FF, 32'hFFFF_FFFF, "hysteresis bits");
    write_register(ADDRESS_HYSTERESIS, 32'hFFFF_FC05);
    expect_read(ADDRESS_HYSTERESIS, 32'h005, 32'hFFFF_FFFF, "hysteresis upper bits ignored");
    expect_read(ADDRESS_HYSTERESIS + 3, 32'h005, 32'hFFFF_FFFF, "hysteresis low address bits ignored");
    expect_read(ADDRESS_THRESHOLD, 32'h3FF, 32'hFFFF_FFFF, "threshold beside hysteresis");
    write_register(ADDRESS_THRESHOLD, 32'h155);
    expect_read(ADDRESS_HYSTERESIS, 32'h005, 32'hFFFF_FFFF, "hysteresis after a threshold write");
    write_register(ADDRESS_HYSTERESIS, 32'h2AA);
    expect_read(ADDRESS_THRESHOLD, 32'h155, 32'hFFFF_FFFF, "threshold after a hysteresis write");
    foreach (address_list[index]) begin
      if (address_list[index] < 16'h1000) begin
        axi_read(address_list[index], data, response);
      end
    end
    axi_read(16'h0088, data, response);
    axi_write(16'h0080, 32'hFFFF_FFFF, response);
    axi_write(16'h0088, 32'hFFFF_FFFF, response);
    expect_read(ADDRESS_HYSTERESIS, 32'h2AA, 32'hFFFF_FFFF, "hysteresis after writes beside it");

    // the sensor runs from here on
    temperature_code = 10'd390;
    write_register(ADDRESS_THRESHOLD, 400);
    write_register(ADDRESS_HYSTERESIS, 0);
    write_register(ADDRESS_CONTROL, 1);
    alarm_level = 1'b0;

    $display("phase: set and clear boundaries, threshold 400, hysteresis 5");
    write_alarm_register(ADDRESS_HYSTERESIS, 5, 1'b0, "hysteresis 5 with the alarm clear");
    step_temperature(390, 1'b0, "below threshold");
    step_temperature(400, 1'b0, "at threshold");
    step_temperature(401, 1'b1, "threshold + 1");
    step_temperature(405, 1'b1, "above threshold");
    for (int step = 400; step >= 396; step--) begin
      step_temperature(10'(step), 1'b1, "above the clear level");
    end
    step_temperature(395, 1'b0, "at the clear level");
    step_temperature(398, 1'b0, "between clear level and threshold, from below");
    step_temperature(400, 1'b0, "at threshold, from below");
    step_temperature(405, 1'b1, "above threshold again");
    step_temperature(394, 1'b0, "one below the clear level");
    step_temperature(405, 1'b1, "above threshold again");
    step_temperature(396, 1'b1, "clear level + 1");

    $display("phase: register writes while the alarm is set");
    step_temperature(398, 1'b1, "held");
    write_alarm_register(ADDRESS_HYSTERESIS, 10, 1'b1, "hysteresis raised");
    write_alarm_register(ADDRESS_HYSTERESIS, 3, 1'b1, "clear level + 1 by hysteresis");
    write_alarm_register(ADDRESS_HYSTERESIS, 2, 1'b0, "clear level reached by hysteresis");
    write_alarm_register(ADDRESS_HYSTERESIS, 5, 1'b0, "hysteresis raised with the alarm clear");
    step_temperature(405, 1'b1, "set");
    step_temperature(398, 1'b1, "held");
    write_alarm_register(ADDRESS_THRESHOLD, 402, 1'b1, "threshold raised above the code");
    write_alarm_register(ADDRESS_THRESHOLD, 403, 1'b0, "clear level reached by threshold");
    write_alarm_register(ADDRESS_THRESHOLD, 398, 1'b0, "threshold lowered to the code");
    write_alarm_register(ADDRESS_THRESHOLD, 397, 1'b1, "threshold lowered below the code");
    write_alarm_register(ADDRESS_THRESHOLD, 400, 1'b1, "threshold back to 400");

    $display("phase: partial strobes on HYSTERESIS while the alarm is set");
    for (int strobe = 0; strobe < 15; strobe++) begin
      expect_write(ADDRESS_HYSTERESIS, 32'h0, SLVERR, "partial strobe on hysteresis", 4'(strobe));
    end
    expect_alarm_steady(1'b1, "after partial strobes");
    expect_read(ADDRESS_HYSTERESIS, 32'h5, 32'hFFFF_FFFF, "hysteresis kept over partial strobes");

    $display("phase: core reset keeps hysteresis and alarm");
    @(reg_tick);
    core_rst_n = 1'b0;
    wait_core_cycles(30);
    expect_read(ADDRESS_HYSTERESIS, 32'h5, 32'hFFFF_FFFF, "hysteresis during core reset");
    expect_write(ADDRESS_HYSTERESIS, 5, OKAY, "hysteresis write during core reset");
    expect_alarm_steady(1'b1, "during core reset");
    @(reg_tick);
    core_rst_n = 1'b1;
    wait_core_cycles(20);
    expect_alarm_steady(1'b1, "after core reset");

    $display("phase: register reset with the alarm set, then an access in the first cycle");
    reg_reset_pulse(160.0);
    if (overtemp_alarm !== 1'b0) fail("alarm in register reset");
    fork
      write_register(ADDRESS_HYSTERESIS, 7);
      expect_read(ADDRESS_THRESHOLD, 32'h3FF, 32'hFFFF_FFFF, "threshold in the first cycle after register reset");
    join
    if (write_accept_edge != reg_leave_reset_edge) begin
      fail($sformatf("hysteresis write taken at edge %0d, register domain out of reset at edge %0d",
                     write_accept_edge, reg_leave_reset_edge));
    end
    alarm_level = 1'b0;
    expect_alarm_steady(1'b0, "after register reset");
    expect_read(ADDRESS_TEMP, 32'h0, 32'hFFFF_FFFF, "temperature after register reset");
    expect_read(ADDRESS_HYSTERESIS, 32'h7, 32'hFFFF_FFFF, "hysteresis written in the first cycle");
    temperature_code = 10'd398;
    write_register(ADDRESS_CONTROL, 1);
    step_temperature(398, 1'b0, "threshold at reset value");
    write_alarm_register(ADDRESS_THRESHOLD, 400, 1'b0, "threshold 400 after register reset");
    step_temperature(401, 1'b1, "threshold + 1");
    step_temperature(394, 1'b1, "clear level + 1");
    step_temperature(393, 1'b0, "at the clear level");

    $display("phase: clear level floors at 0, threshold 20");
    step_temperature(10, 1'b0, "below the clear level");
    write_alarm_register(ADDRESS_THRESHOLD, 20, 1'b0, "threshold 20");
    write_alarm_register(ADDRESS_HYSTERESIS, 19, 1'b0, "hysteresis 19");
    step_temperature(21, 1'b1, "threshold + 1");
    step_temperature(2, 1'b1, "clear level + 1");
    step_temperature(1, 1'b0, "at the clear level");
    step_temperature(21, 1'b1, "threshold + 1");
    write_alarm_register(ADDRESS_HYSTERESIS, 20, 1'b1, "hysteresis equal to threshold");
    step_temperature(1, 1'b1, "clear level 0 + 1");
    step_temperature(0, 1'b0, "at clear level 0");
    step_temperature(21, 1'b1, "threshold + 1");
    write_alarm_register(ADDRESS_HYSTERESIS, 21, 1'b1, "hysteresis above threshold");
    step_temperature(1, 1'b1, "floored clear level + 1");
    step_temperature(0, 1'b0, "at the floored clear level");

    $display("phase: threshold 0");
    write_alarm_register(ADDRESS_THRESHOLD, 0, 1'b0, "threshold 0");
    write_alarm_register(ADDRESS_HYSTERESIS, 1, 1'b0, "hysteresis 1");
    step_temperature(1, 1'b1, "threshold + 1");
    write_alarm_register(ADDRESS_HYSTERESIS, 10'h3FF, 1'b1, "hysteresis 0x3FF");
    step_temperature(0, 1'b0, "at threshold and clear level");
    step_temperature(1, 1'b1, "threshold + 1");
    step_temperature(10'h3FF, 1'b1, "top code");
    write_alarm_register(ADDRESS_HYSTERESIS, 0, 1'b1, "hysteresis 0");
    step_temperature(0, 1'b0, "at threshold");

    $display("phase: threshold 0x3FF");
    write_alarm_register(ADDRESS_THRESHOLD, 10'h3FE, 1'b0, "threshold 0x3FE");
    step_temperature(10'h3FE, 1'b0, "at threshold");
    step_temperature(10'h3FF, 1'b1, "threshold + 1");
    write_alarm_register(ADDRESS_HYSTERESIS, 1, 1'b1, "hysteresis 1");
    write_alarm_register(ADDRESS_THRESHOLD, 10'h3FF, 1'b1, "threshold 0x3FF, code above the clear level");
    write_alarm_register(ADDRESS_HYSTERESIS, 0, 1'b0, "clear level 0x3FF");
    write_alarm_register(ADDRESS_HYSTERESIS, 10'h3FF, 1'b0, "clear level 0");
    step_temperature(10'h3FE, 1'b0, "below threshold 0x3FF");
    step_temperature(10'h3FF, 1'b0, "at threshold 0x3FF");

    // codes, thresholds and hysteresis around each other, expected from the alarm rule
    $display("phase: 30 random steps around the threshold");
    code = 10'h3FF;
    threshold = 10'($urandom_range(100, 900));
    hysteresis = 10'h3FF;
    write_alarm_register(ADDRESS_THRESHOLD, threshold, alarm_after(alarm_level, code, threshold, hysteresis),
                         "random threshold");
    for (int step = 0; step < 30; step++) begin
      case ($urandom_range(0, 5))
        0: begin
          threshold = threshold + 10'($urandom_range(0, 8)) - 10'd4;
          write_alarm_register(ADDRESS_THRESHOLD, threshold, alarm_after(alarm_level, code, threshold, hysteresis),
                               "random threshold");
        end
        1: begin
          hysteresis = ($urandom_range(0, 7) == 0) ? 10'($urandom) : 10'($urandom_range(0, 12));
          write_alarm_register(ADDRESS_HYSTERESIS, hysteresis, alarm_after(alarm_level, code, threshold, hysteresis),
                               "random hysteresis");
        end
        default: begin
          code = threshold + 10'($urandom_range(0, 16)) - 10'd12;
          step_temperature(code, alarm_after(alarm_level, code, threshold, hysteresis), "random code");
        end
      endcase
      if (alarm_level && code <= threshold) held++;
    end
    $display("phase: alarm held at or below the threshold after %0d of 30 steps", held);
    write_register(ADDRESS_CONTROL, 0);
  endtask

  // four-state check after reset
  task automatic test_xcheck();
    setup_random_tables(4, 6);
    set_traffic(TRAFFIC_LOAD, 60);
    wait_core_cycles(400);
    write_register(ADDRESS_CONTROL, 1);
    write_register(ADDRESS_THRESHOLD, 100);
    wait_core_cycles(1000);
    drain();
  endtask

  task automatic run_test();
    power_up();
    learn_config();
    case (test_name)
      "workload": test_workload();
      "table_writes": test_table_writes();
      "directed": test_directed();
      "resets": test_resets();
      "random_start": test_random_start();
      "readback": test_readback();
      "sensor": test_sensor();
      "register_map": test_register_map();
      "xcheck": test_xcheck();
      "range_order": test_range_order();
      "range_fields": test_range_fields();
      "range_bounds": test_range_bounds();
      "hysteresis": test_hysteresis();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    #0;
    initialize_bench();
    void'($urandom(seed));
    watchdog_cycles = 400000;
    $display("phase: test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);
    run_test();
    finish_run();
  end

endmodule
