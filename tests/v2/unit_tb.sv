`timescale 1ns/100fs

// Unit testbench of the release 2.0 node cache and walk table. The module
// carries the name of the project's bench top, because the project's
// simulator command selects its top by that name.
module tree_verifier_tb;
  import tree_verifier_tb_pkg::*;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;

  initial begin
    forever begin
      #0.455 clk_core = 1'b1;
      #0.454 clk_core = 1'b0;
    end
  end

  // The fabric edges keep off the core edges, as in the locked bench
  initial begin
    #0.3137;
    forever #1.25 clk_fabric = ~clk_fabric;
  end

  // Device under test
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic         lookup_valid = 1'b0;
  wire          lookup_ready;
  logic [47:0]  lookup_data = '0;
  logic         fill_valid = 1'b0;
  wire          fill_ready;
  logic [511:0] fill_data = '0;
  logic [7:0]   fill_tag = '0;
  wire          fetch_valid;
  logic         fetch_ready = 1'b0;
  wire  [47:0]  fetch_data;
  wire          response_valid;
  wire          response_ready = rst_core_n;
  wire  [71:0]  response_data;
  logic         ahb_sel = 1'b0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = 2'b00;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = 3'd2;
  logic [31:0]  ahb_wdata = '0;
  wire  [31:0]  ahb_rdata;
  wire          ahb_readyout;
  wire          ahb_resp;
  wire  [15:0]  scan_out;

  tree_verifier #(.NUM_ENGINES(3)) dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_fabric     (clk_fabric),
    .rst_fabric_n   (rst_fabric_n),
    .lookup_valid   (lookup_valid),
    .lookup_ready   (lookup_ready),
    .lookup_data    (lookup_data),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_tag       (fill_tag),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_data     (fetch_data),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_data  (response_data),
    .ahb_sel        (ahb_sel),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_write      (ahb_write),
    .ahb_size       (ahb_size),
    .ahb_wdata      (ahb_wdata),
    .ahb_ready      (ahb_readyout),
    .ahb_rdata      (ahb_rdata),
    .ahb_readyout   (ahb_readyout),
    .ahb_resp       (ahb_resp),
    .scan_en        (1'b0),
    .scan_in        (16'b0),
    .scan_out       (scan_out)
  );

  // Errors
  longint cycle = 0;
  int     error_total = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  function automatic void fail(string message);
    error_total++;
    if (error_total <= 40) $display("UNIT ERROR cycle %0d: %s", cycle, message);
    if (error_total == 40) $display("UNIT ERROR further errors not shown");
  endfunction

  // Tree in memory and the verifier's configuration
  localparam int          DEPTH = 8;
  localparam logic [39:0] TREE_BASE = 40'h00_4000_0000;
  localparam logic [7:0]  CHANNEL = 8'h3C;

  random_source random;
  logic [63:0]  memory_seed;
  logic [511:0] tree_key;
  logic [55:0]  tree_root [8];
  logic [511:0] forged [int];

  function automatic int key_of(logic [39:0] line, int level);
    return node_key(level, node_index(line, level));
  endfunction

  function automatic logic [55:0] parent_counter(int level, logic [23:0] index);
    logic [23:0] parent_index;
    if (level == DEPTH - 1) return tree_root[index[2:0]];
    parent_index = index >> 3;
    return tree_counter(memory_seed, level + 1, parent_index, int'(index[2:0]));
  endfunction

  function automatic logic [511:0] memory_node(int level, logic [23:0] index);
    logic [447:0] counters;
    logic [511:0] node;
    int key;
    counters = tree_counters(memory_seed, level, index);
    node = {node_mac(tree_key, counters, level, index, parent_counter(level, index), CHANNEL), counters};
    key = node_key(level, index);
    if (forged.exists(key)) node = node ^ forged[key];
    return node;
  endfunction

  // A forged node has one counter bit flipped, so its own MAC check fails
  function automatic void forge(logic [39:0] line, int level);
    forged[key_of(line, level)] = 512'(1) << (56 * (line[2:0] ^ 3'd5) + 9);
  endfunction

  function automatic void predict(logic [39:0] line, output logic [7:0] status, output logic [55:0] counter);
    logic [511:0] node;
    logic [511:0] parent_node;
    logic [23:0]  index;
    logic [55:0]  parent;
    counter = '0;
    status = STATUS_OK;
    for (int level = 0; level < DEPTH; level++) begin
      index = node_index(line, level);
      node = memory_node(level, index);
      if (level == DEPTH - 1) begin
        parent = tree_root[index[2:0]];
      end else begin
        parent_node = memory_node(level + 1, index >> 3);
        parent = parent_node[56 * index[2:0] +: 56];
      end
      if (node_mac(tree_key, node[447:0], level, index, parent, CHANNEL) != node[511:448]) begin
        status = STATUS_INTEGRITY;
        return;
      end
    end
    node = memory_node(0, node_index(line, 0));
    counter = node[56 * line[2:0] +: 56];
  endfunction

  // Lookup source
  typedef struct {
    logic [7:0]  tag;
    logic [39:0] line;
  } request_t;

  typedef struct {
    logic [39:0] line;
    logic [7:0]  status;
    logic [55:0] counter;
    longint      accepted;
    longint      answered;
    bit          open;
  } answer_t;

  request_t lookup_queue [$];
  answer_t  answers [256];
  logic [7:0] next_tag = 8'd0;
  int       open_count = 0;
  int       lookups_total = 0;
  int       responses_total = 0;

  function automatic logic [7:0] send(logic [39:0] line);
    request_t request;
    request.tag = next_tag;
    request.line = line;
    if (answers[next_tag].open) fail($sformatf("bench: tag %0d reused while open", next_tag));
    answers[next_tag].open = 1'b0;
    answers[next_tag].accepted = -1;
    answers[next_tag].answered = -1;
    answers[next_tag].line = line;
    lookup_queue.push_back(request);
    next_tag = next_tag + 8'd1;
    return request.tag;
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      lookup_valid <= 1'b0;
    end else begin
      bit taken;
      taken = lookup_valid && lookup_ready === 1'b1;
      if (taken) begin
        request_t request;
        request = lookup_queue.pop_front();
        answers[request.tag].accepted = cycle;
        answers[request.tag].open = 1'b1;
        predict(request.line, answers[request.tag].status, answers[request.tag].counter);
        open_count++;
        lookups_total++;
      end
      if (!lookup_valid || taken) begin
        if (lookup_queue.size() > 0) begin
          lookup_valid <= 1'b1;
          lookup_data <= {lookup_queue[0].tag, lookup_queue[0].line};
        end else begin
          lookup_valid <= 1'b0;
        end
      end
    end
  end

  // Response sink and check
  always @(posedge clk_core) begin
    if (rst_core_n && response_valid === 1'b1) begin
      logic [7:0]  tag;
      logic [7:0]  status;
      logic [55:0] counter;
      tag = response_data[71:64];
      status = response_data[63:56];
      counter = response_data[55:0];
      if (!answers[tag].open) begin
        fail($sformatf("response with tag %0d, which is not outstanding", tag));
      end else begin
        if (status != answers[tag].status || counter != answers[tag].counter)
          fail($sformatf("line %h (tag %0d): answered status %0h counter %h, expected status %0h counter %h",
                         answers[tag].line, tag, status, counter, answers[tag].status, answers[tag].counter));
        answers[tag].open = 1'b0;
        answers[tag].answered = cycle;
        open_count--;
        responses_total++;
      end
    end
  end

  // Memory side
  // Every fill is due a set number of cycles after its fetch was taken, and a
  // node can be held back until a given cycle. A fill due at the edge that
  // takes its fetch is driven in the very next cycle.
  localparam longint FOREVER = 64'h3FFF_FFFF_FFFF_FFFF;

  typedef struct {
    logic [7:0]  slot;
    int          level;
    logic [23:0] index;
    longint      due;
  } fetch_t;

  fetch_t inflight [$];
  int     fill_delay = 4;
  int     fill_jitter = 0;
  int     fetch_stall_percent = 0;
  random_source memory_random;
  longint hold_until [int];
  int     fetch_count [int];
  int     fetch_slot [int];
  int     fetches_total = 0;

  function automatic void hold(logic [39:0] line, int level);
    hold_until[key_of(line, level)] = FOREVER;
  endfunction

  function automatic void release_at(logic [39:0] line, int level, longint when);
    hold_until[key_of(line, level)] = when;
  endfunction

  function automatic int fetches_of(logic [39:0] line, int level);
    int key;
    key = key_of(line, level);
    return fetch_count.exists(key) ? fetch_count[key] : 0;
  endfunction

  function automatic void accept_fetch(logic [47:0] data);
    fetch_t      record;
    logic [39:0] relative;
    int          key;
    record.slot = data[47:40];
    relative = data[39:0] - TREE_BASE;
    record.level = int'(relative[26:24]);
    record.index = relative[23:0];
    key = node_key(record.level, record.index);
    if (relative[39:27] != 0) fail($sformatf("fetch of %h outside the tree", data[39:0]));
    if (record.slot[7:2] != node_set(record.level, record.index))
      fail($sformatf("fetch of level %0d node %h into set %0d, expected set %0d", record.level, record.index,
                     record.slot[7:2], node_set(record.level, record.index)));
    foreach (inflight[i]) begin
      if (inflight[i].level == record.level && inflight[i].index == record.index)
        fail($sformatf("second fetch of level %0d node %h while the first is out", record.level, record.index));
      if (inflight[i].slot == record.slot)
        fail($sformatf("fetch into slot %h, which still waits for a fill", record.slot));
    end
    record.due = cycle + fill_delay;
    if (fill_jitter > 0) record.due += memory_random.below(fill_jitter + 1);
    fetch_count[key] = fetch_count.exists(key) ? fetch_count[key] + 1 : 1;
    fetch_slot[key] = int'(record.slot);
    fetches_total++;
    inflight.push_back(record);
  endfunction

  function automatic int pick_fill();
    int     choice;
    int     key;
    longint ready;
    choice = -1;
    foreach (inflight[i]) begin
      key = node_key(inflight[i].level, inflight[i].index);
      ready = inflight[i].due;
      if (hold_until.exists(key) && hold_until[key] > ready) ready = hold_until[key];
      if (ready <= cycle && (choice < 0 || inflight[i].due < inflight[choice].due)) choice = i;
    end
    return choice;
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      fill_valid <= 1'b0;
      fetch_ready <= 1'b0;
    end else begin
      bit bus_free;
      int choice;
      bus_free = !fill_valid;
      if (fill_valid && fill_ready === 1'b1) bus_free = 1'b1;
      if (fetch_valid === 1'b1 && fetch_ready) accept_fetch(fetch_data);
      fetch_ready <= fetch_stall_percent == 0 || !memory_random.chance(fetch_stall_percent);
      if (bus_free) begin
        choice = pick_fill();
        if (choice >= 0) begin
          fill_valid <= 1'b1;
          fill_tag <= inflight[choice].slot;
          fill_data <= memory_node(inflight[choice].level, inflight[choice].index);
          inflight.delete(choice);
        end else begin
          fill_valid <= 1'b0;
        end
      end
    end
  end

  // AHB-Lite master, one transfer at a time
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waited;
    @(posedge clk_fabric);
    #0.1;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    ahb_size = 3'd2;
    waited = 0;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (ahb_readyout !== 1'b1 && waited < 400);
    #0.1;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = wdata;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (ahb_readyout !== 1'b1 && waited < 400);
    rdata = ahb_rdata;
    error = ahb_resp === 1'b1 || waited >= 400;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_access(1'b1, address, data, rdata, error);
    if (error) fail($sformatf("register write of %h to %h refused", data, address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, address, '0, data, error);
    if (error) fail($sformatf("register read of %h refused", address));
  endtask

  task automatic read_error_count(output int count);
    logic [31:0] data;
    reg_read(REG_ERROR_COUNT, data);
    count = int'(data);
  endtask

  // Sequencing
  // Test code runs at the falling edge, so the clocked processes above see
  // what it sets at the next rising edge.
  task automatic next_cycle();
    @(negedge clk_core);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic wait_tag(logic [7:0] tag, int limit);
    int waited;
    waited = 0;
    while (answers[tag].answered < 0 && waited < limit) begin
      next_cycle();
      waited++;
    end
  endtask

  task automatic wait_answered(int limit, string what);
    int waited;
    waited = 0;
    while ((open_count > 0 || lookup_queue.size() > 0) && waited < limit) begin
      next_cycle();
      waited++;
    end
    if (open_count > 0 || lookup_queue.size() > 0) begin
      fail($sformatf("%s: %0d lookups unanswered and %0d not taken after %0d cycles", what, open_count,
                     lookup_queue.size(), limit));
      for (int tag = 0; tag < 256; tag++) begin
        if (answers[tag].open) begin
          $display("  unanswered: tag %0d line %h accepted at cycle %0d", tag, answers[tag].line, answers[tag].accepted);
          answers[tag].open = 1'b0;
        end
      end
      open_count = 0;
      lookup_queue.delete();
      hold_until.delete();
    end
  endtask

  task automatic wait_fetched(logic [39:0] line, int level, int count, int limit);
    int waited;
    waited = 0;
    while (fetches_of(line, level) < count && waited < limit) begin
      next_cycle();
      waited++;
    end
    if (fetches_of(line, level) < count) fail($sformatf("level %0d node of line %h never fetched", level, line));
  endtask

  // Waits for the memory side to go quiet, then clears the cache through
  // CONTROL, which the verifier takes only while disabled and idle.
  task automatic cold_cache();
    logic [31:0] status;
    int waited;
    hold_until.delete();
    waited = 0;
    while ((inflight.size() > 0 || fetch_valid === 1'b1 || fill_valid) && waited < 3000) begin
      next_cycle();
      waited++;
    end
    if (inflight.size() > 0) fail($sformatf("%0d fetches still out before the cache was cleared", inflight.size()));
    wait_answered(2000, "before the cache was cleared");
    reg_write(REG_CONTROL, 32'h0);
    waited = 0;
    do begin
      reg_read(REG_STATUS, status);
      waited++;
    end while (status[0] !== 1'b1 && waited < 50);
    if (status[0] !== 1'b1) fail($sformatf("STATUS %h, not idle", status));
    check_quiet();
    reg_write(REG_CONTROL, 32'h2);
    reg_write(REG_CONTROL, 32'h1);
    fetch_count.delete();
    fetch_slot.delete();
    forged.delete();
    fill_delay = 4;
    fill_jitter = 0;
    fetch_stall_percent = 0;
  endtask

  task automatic configure();
    for (int j = 0; j < 8; j++) tree_key[64 * j +: 64] = random.next64();
    for (int k = 0; k < 8; k++) tree_root[k] = 56'(random.next64());
    memory_seed = random.next64();
    reg_write(REG_DEPTH, DEPTH);
    reg_write(REG_TREE_BASE_LO, TREE_BASE[31:0]);
    reg_write(REG_TREE_BASE_HI, {24'b0, TREE_BASE[39:32]});
    reg_write(REG_CHANNEL, {24'b0, CHANNEL});
    for (int j = 0; j < 16; j++) reg_write(REG_KEY + 12'(4 * j), tree_key[32 * j +: 32]);
    for (int k = 0; k < 8; k++) begin
      reg_write(REG_ROOT + 12'(8 * k), tree_root[k][31:0]);
      reg_write(REG_ROOT + 12'(8 * k + 4), {8'b0, tree_root[k][55:32]});
    end
    reg_write(REG_CONTROL, 32'h2);
    reg_write(REG_CONTROL, 32'h1);
  endtask

  `include "unit_monitor.svh"
  `include "unit_cases.svh"

endmodule
