// Lane unit testbench

module lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENTRIES = 64;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic [19:0] req_label = '0;
  logic [15:0] req_hash = '0;
  logic [5:0]  req_neighbor = '0;
  logic        winner_valid;
  logic        winner_drop;
  logic [15:0] winner_adjacency;
  logic [5:0]  winner_neighbor;
  logic [19:0] winner_index;
  logic        update_load = 1'b0;
  logic [1:0]  update_word = '0;
  logic [63:0] update_data = '0;
  logic        update_start = 1'b0;
  logic [2:0]  update_op = '0;
  logic [7:0]  update_addr = '0;
  logic        update_seq = 1'b0;
  logic        update_cancel = 1'b0;
  logic        update_done;
  logic        update_error;
  logic [7:0]  slot_window = 8'd64;
  logic [3:0]  readback_select = '0;
  logic [15:0] readback_data;
  logic        forced_slot;
  logic [1:0]  scan_out;

  resolver_lane dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .req_valid        (req_valid),
    .req_label        (req_label),
    .req_hash         (req_hash),
    .req_neighbor     (req_neighbor),
    .winner_valid     (winner_valid),
    .winner_drop      (winner_drop),
    .winner_adjacency (winner_adjacency),
    .winner_neighbor  (winner_neighbor),
    .winner_index     (winner_index),
    .update_load      (update_load),
    .update_word      (update_word),
    .update_data      (update_data),
    .update_start     (update_start),
    .update_op        (update_op),
    .update_addr      (update_addr),
    .update_seq       (update_seq),
    .update_cancel    (update_cancel),
    .update_done      (update_done),
    .update_error     (update_error),
    .slot_window      (slot_window),
    .readback_select  (readback_select),
    .readback_data    (readback_data),
    .forced_slot      (forced_slot),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out)
  );

  always #0.5 core_clk = ~core_clk;

  // Shadow tables
  logic        range_valid [ENTRIES];
  logic [19:0] range_start [ENTRIES];
  logic [19:0] range_end   [ENTRIES];
  logic [7:0]  range_pref  [ENTRIES];
  logic [7:0]  range_group [ENTRIES];
  logic [19:0] local_base;
  logic [19:0] local_size;
  logic [31:0] header [256];
  logic [31:0] member [256][8];

  // Expected results by cycle
  localparam int RING = 64;
  logic        expect_valid [RING];
  logic [42:0] expect_value [RING];
  int          cycle = 0;
  int          errors = 0;
  int          checked = 0;
  int          forwarded = 0;
  int          forced_seen = 0;
  int          forced_expected = 0;
  int          forced_cycle = -1;
  logic        start_now = 1'b0;
  logic [2:0]  start_op = '0;
  logic [7:0]  start_addr = '0;

  function automatic logic [42:0] resolve(input logic [19:0] label, input logic [15:0] hash, input logic [5:0] neighbor);
    logic [19:0] index;
    int          best;
    logic [31:0] word;
    logic [3:0]  count;
    logic [7:0]  row;
    logic [10:0] weight [8];
    logic [10:0] total;
    logic [10:0] running;
    logic [26:0] product;
    logic [10:0] pick;
    if (label < local_base || label - local_base >= local_size) return {1'b1, 42'd0};
    index = label - local_base;
    best = -1;
    for (int e = 0; e < ENTRIES; e++) begin
      if (range_valid[e] && range_start[e] <= index && index <= range_end[e]) begin
        if (best < 0 || range_pref[e] > range_pref[best] || (range_pref[e] == range_pref[best] && range_start[e] < range_start[best])) best = e;
      end
    end
    if (best < 0) return {1'b1, 42'd0};
    word = header[range_group[best]];
    row = word[7:0];
    count = word[11:8];
    if (!word[16] || count == 0) return {1'b1, 42'd0};
    total = 0;
    for (int m = 0; m < 8; m++) begin
      logic [31:0] w;
      w = member[row][m];
      weight[m] = (m < count && w[31] && w[29:24] != neighbor) ? 11'(w[23:16]) : 11'd0;
      total = total + weight[m];
    end
    if (total == 0) return {1'b1, 42'd0};
    product = 27'(hash) * 27'(total);
    pick = product[26:16];
    running = 0;
    for (int m = 0; m < 8; m++) begin
      running = running + weight[m];
      if (running > pick) return {1'b0, member[row][m][15:0], member[row][m][29:24], index};
    end
    return {1'b1, 42'd0};
  endfunction

  // Check results and count forced slots
  always @(negedge core_clk) begin
    int slot;
    slot = cycle % RING;
    if ($isunknown({winner_valid, winner_drop, winner_adjacency, winner_neighbor, winner_index, update_done, update_error, forced_slot, readback_data, scan_out}) && core_rst_n) begin
      $error("unknown output at cycle %0d", cycle);
      errors++;
    end
    if (winner_valid !== expect_valid[slot]) begin
      $error("cycle %0d: valid %b, expected %b", cycle, winner_valid, expect_valid[slot]);
      errors++;
    end else if (expect_valid[slot]) begin
      checked++;
      if (!expect_value[slot][42]) forwarded++;
      if ({winner_drop, winner_adjacency, winner_neighbor, winner_index} !== expect_value[slot]) begin
        $error("cycle %0d: result %h, expected %h", cycle, {winner_drop, winner_adjacency, winner_neighbor, winner_index}, expect_value[slot]);
        errors++;
      end
    end else if ({winner_drop, winner_adjacency, winner_neighbor, winner_index} !== 43'd0) begin
      $error("cycle %0d: fields not zero without valid", cycle);
      errors++;
    end
    expect_valid[slot] = 1'b0;
    if (forced_slot) forced_seen++;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // Drive one request, or none, in the next cycle, with an operation start if one is due.
  // The start reaches the lane's logic one cycle after its request.
  task automatic request(input logic valid);
    logic force_drop;
    @(negedge core_clk);
    update_start = start_now;
    if (start_now) begin
      update_op   = start_op;
      update_addr = start_addr;
      update_seq  = ~update_seq;
      if (!start_op[2] && start_op[1]) forced_cycle = cycle + int'(slot_window) + 2;
      start_now = 1'b0;
    end
    force_drop   = valid && cycle == forced_cycle;
    req_valid    = valid;
    req_label    = 20'($urandom_range(15990, 16400));
    req_hash     = 16'($urandom);
    req_neighbor = 6'($urandom_range(0, 7));
    if (valid) begin
      expect_valid[(cycle + 13) % RING] = 1'b1;
      expect_value[(cycle + 13) % RING] = force_drop ? {1'b1, 42'd0} : resolve(req_label, req_hash, req_neighbor);
    end
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) request(1'b0);
  endtask

  // Load the staging words and run one operation, with traffic at the given load
  task automatic operate(input logic [2:0] op, input logic [7:0] addr, input logic [63:0] words [4], input int load_percent = 0);
    for (int w = 0; w < 4; w++) begin
      @(negedge core_clk);
      update_load = 1'b1;
      update_word = 2'(w);
      update_data = words[w];
    end
    @(negedge core_clk);
    update_load  = 1'b0;
    update_start = 1'b1;
    update_op    = op;
    update_addr  = addr;
    update_seq   = ~update_seq;
    @(negedge core_clk);
    update_start = 1'b0;
    while (update_done !== update_seq) begin
      request(1'b0);
    end
  endtask

  task automatic write_range(input int entry, input logic [19:0] first, input logic [19:0] last, input logic [7:0] pref, input logic [7:0] group, input logic valid);
    logic [63:0] words [4];
    words[0] = {7'd0, valid, group, pref, last, first};
    words[1] = '0;
    words[2] = '0;
    words[3] = '0;
    operate(3'd0, 8'(entry), words);
    range_valid[entry] = valid;
    range_start[entry] = first;
    range_end[entry]   = last;
    range_pref[entry]  = pref;
    range_group[entry] = group;
  endtask

  task automatic write_local(input logic [19:0] base, input logic [19:0] size);
    logic [63:0] words [4];
    words[0] = {24'd0, size, base};
    words[1] = '0;
    words[2] = '0;
    words[3] = '0;
    operate(3'd1, 8'd0, words);
    local_base = base;
    local_size = size;
  endtask

  task automatic write_header(input int group, input logic [31:0] word);
    logic [63:0] words [4];
    words[0] = {32'd0, word};
    words[1] = '0;
    words[2] = '0;
    words[3] = '0;
    operate(3'd2, 8'(group), words);
    header[group] = word;
  endtask

  task automatic write_row(input int row);
    logic [63:0] words [4];
    logic [31:0] m [8];
    for (int i = 0; i < 8; i++) begin
      m[i] = {1'($urandom_range(0, 5) != 0), 1'b0, 6'($urandom_range(0, 7)), 8'($urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 255)), 16'($urandom)};
      member[row][i] = m[i];
    end
    for (int b = 0; b < 4; b++) words[b] = {m[2*b+1], m[2*b]};
    operate(3'd3, 8'(row), words);
  endtask

  // Step the slice select every cycle and check each slice two cycles after its select
  task automatic check_slices(input string name, input logic [63:0] expected [4], input int count);
    logic [255:0] bits;
    int           slice;
    bits = {expected[3], expected[2], expected[1], expected[0]};
    for (int k = 0; k < 4 * count + 2; k++) begin
      @(negedge core_clk);
      slice = k - 2;
      if (slice >= 0 && readback_data !== bits[16*slice +: 16]) begin
        $error("%s slice %0d: %h, expected %h", name, slice, readback_data, bits[16*slice +: 16]);
        errors++;
      end
      readback_select = 4'(k);
    end
  endtask

  task automatic check_read(input logic [2:0] op, input logic [7:0] addr, input logic [63:0] expected [4], input int count);
    logic [63:0] words [4];
    for (int w = 0; w < 4; w++) words[w] = '1;
    operate(op, addr, words);
    check_slices($sformatf("read op %0d addr %0d", op, addr), expected, count);
  endtask

  // Load all four staging words
  task automatic load_staging(input logic [63:0] words [4]);
    for (int w = 0; w < 4; w++) begin
      @(negedge core_clk);
      update_load = 1'b1;
      update_word = 2'(w);
      update_data = words[w];
    end
    @(negedge core_clk);
    update_load = 1'b0;
  endtask

  initial begin
    logic [63:0] words [4];
    int          mismatch_before;

    for (int s = 0; s < RING; s++) expect_valid[s] = 1'b0;
    for (int e = 0; e < ENTRIES; e++) range_valid[e] = 1'b0;
    local_base = '0;
    local_size = '0;

    $display("lane_tb: reset");
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;

    $display("lane_tb: lookups with empty tables");
    for (int i = 0; i < 40; i++) request(1'b1);
    idle(16);

    $display("lane_tb: programming tables");
    write_local(20'd16000, 20'd300);
    for (int g = 0; g < 12; g++) write_header(g, {15'd0, 1'($urandom_range(0, 7) != 0), 4'd0, 4'($urandom_range(0, 10)), 8'(g + 100)});
    for (int r = 100; r < 112; r++) write_row(r);
    for (int e = 0; e < 40; e++) begin
      int first;
      first = $urandom_range(0, 350);
      write_range(e * 3 % ENTRIES, 20'(first), 20'(first + $urandom_range(0, 60)), 8'($urandom_range(0, 3)), 8'($urandom_range(0, 11)), 1'($urandom_range(0, 7) != 0));
    end

    $display("lane_tb: random lookups at full and partial load");
    for (int i = 0; i < 3000; i++) request(1'($urandom_range(0, 9) != 0));
    idle(16);

    $display("lane_tb: read-back");
    words[0] = {7'd0, range_valid[6], range_group[6], range_pref[6], range_end[6], range_start[6]};
    check_read(3'd4, 8'd6, words, 1);
    words[0] = {24'd0, local_size, local_base};
    check_read(3'd5, 8'd0, words, 1);
    words[0] = {32'd0, header[5]};
    check_read(3'd6, 8'd5, words, 1);
    for (int b = 0; b < 4; b++) words[b] = {member[103][2*b+1], member[103][2*b]};
    check_read(3'd7, 8'd103, words, 4);

    $display("lane_tb: header rewrite under full load takes a forced slot");
    slot_window = 8'd5;
    forced_expected = forced_seen + 1;
    words[0] = {32'd0, header[3]};
    load_staging(words);
    start_now   = 1'b1;
    start_op    = 3'd2;
    start_addr  = 8'd3;
    for (int i = 0; i < 30; i++) request(1'b1);
    if (update_done !== update_seq || update_error !== 1'b0) begin
      $error("forced header write did not end");
      errors++;
    end
    idle(16);
    if (forced_seen != forced_expected) begin
      $error("forced slots %0d, expected %0d", forced_seen, forced_expected);
      errors++;
    end

    $display("lane_tb: header read under full load is abandoned");
    start_now  = 1'b1;
    start_op   = 3'd6;
    start_addr = 8'd4;
    for (int i = 0; i < 20; i++) request(1'b1);
    if (update_done !== update_seq || update_error !== 1'b1) begin
      $error("abandoned read: done %b error %b", update_done, update_error);
      errors++;
    end
    idle(16);

    $display("lane_tb: window change under full load acts one cycle after it is driven");
    slot_window = 8'd64;
    forced_expected = forced_seen + 1;
    load_staging(words);
    start_now  = 1'b1;
    start_op   = 3'd2;
    start_addr = 8'd3;
    for (int i = 0; i < 10; i++) request(1'b1);
    slot_window  = 8'd0;
    forced_cycle = cycle + 1;
    for (int i = 0; i < 20; i++) request(1'b1);
    if (update_done !== update_seq || update_error !== 1'b0) begin
      $error("header write after window change did not end");
      errors++;
    end
    idle(16);
    if (forced_seen != forced_expected) begin
      $error("forced slots %0d, expected %0d", forced_seen, forced_expected);
      errors++;
    end

    $display("lane_tb: cancel of a pending member write");
    slot_window = 8'd64;
    start_now  = 1'b1;
    start_op   = 3'd3;
    start_addr = 8'd104;
    for (int i = 0; i < 4; i++) request(1'b1);
    update_cancel = 1'b1;
    forced_cycle  = -1;
    request(1'b1);
    update_cancel = 1'b0;
    request(1'b1);
    request(1'b1);
    if (update_done !== update_seq || update_error !== 1'b1) begin
      $error("cancel: done %b error %b", update_done, update_error);
      errors++;
    end
    for (int i = 0; i < 200; i++) request(1'b1);
    idle(16);

    $display("lane_tb: cancel of a member read at the cycle it takes its slot");
    for (int w = 0; w < 4; w++) words[w] = {32'hc0ffee00, 32'(w)};
    load_staging(words);
    update_start = 1'b1;
    update_op    = 3'd7;
    update_addr  = 8'd103;
    update_seq   = ~update_seq;
    @(negedge core_clk);
    update_start = 1'b0;
    @(negedge core_clk);
    update_cancel = 1'b1;
    @(negedge core_clk);
    update_cancel = 1'b0;
    repeat (16) @(negedge core_clk);
    if (update_done !== update_seq || update_error !== 1'b1) begin
      $error("read cancel: done %b error %b", update_done, update_error);
      errors++;
    end
    check_slices("cancelled read", words, 4);

    $display("lane_tb: reset in mid-traffic");
    for (int i = 0; i < 5; i++) request(1'b1);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    req_valid  = 1'b0;
    for (int s = 0; s < RING; s++) expect_valid[s] = 1'b0;
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int e = 0; e < ENTRIES; e++) range_valid[e] = 1'b0;
    local_base = '0;
    local_size = '0;
    for (int i = 0; i < 40; i++) request(1'b1);
    idle(16);

    $display("lane_tb: %0d results checked, %0d forwarded, %0d errors", checked, forwarded, errors);
    if (errors != 0 || checked < 2000 || forwarded < 500) begin
      $error("lane_tb: FAIL");
    end else begin
      $display("lane_tb: PASS");
    end
    $finish;
  end

endmodule
