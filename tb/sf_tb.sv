// Top-level testbench of the snoop filter, one run for each +test=NAME
`timescale 1ns/1ps
module sf_tb;

  import sf_pkg::*;
  import sf_ref_model::*;

  localparam int PORTS = NUM_PORTS;
  localparam bit [127:0] ALL_MASK = {128{1'b1}};

  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CTRL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_OPCODE_ERRORS = 16'h000C;
  localparam bit [15:0] REG_PARITY_ERRORS = 16'h0010;
  localparam bit [15:0] REG_POOL_FREE = 16'h0020;

  // driver and ready modes
  localparam int DRIVE_IDLE = 0;
  localparam int DRIVE_QUEUE = 1;
  localparam int DRIVE_RANDOM = 2;
  localparam int DRIVE_EXACT = 3;
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_MOSTLY = 3;

  // Cores added less than this many cycles before a back-invalidation may
  // have joined after the eviction, so the random runs do not require them
  // in its mask.
  localparam longint BINV_WINDOW = 256;

  // Edges of clk from the rst_n rise (the first rising edge after it is edge
  // 1) to the first edge at which every reqN_ready is high.
  localparam int READY_EDGES = 264;

  // A read of STATUS shows INIT_DONE when the first clk edge after the
  // cfg_clk edge that takes its reg_req is this edge or later.
  localparam int INIT_DONE_EDGES = 259;

  // the specification's sustained rate
  localparam real REQUIRED_RATE = 3.5;

  // exact run: lines of every set, sets worked on at once in a slice,
  // victim decisions and requests before a set is left
  localparam int EXACT_LINES = 12;
  localparam int EXACT_WINDOW = 4;
  localparam int EXACT_EVICTIONS = 3;
  localparam int EXACT_REQUESTS = 16;

  typedef struct {
    bit [39:0]  addr;
    bit [6:0]   core;
    bit [2:0]   op;
    bit         stated;
    bit         stated_hit;
    bit [127:0] stated_mask;
  } request_t;

  typedef struct {
    bit [39:0]  addr;
    bit [6:0]   core;
    bit [2:0]   op;
    int         port;
    int         line;
    longint     accept_cycle;
    bit [127:0] required;
    bit         exact;
    bit         expect_hit;
    bit [127:0] expect_mask;
    bit         stated;
    bit         stated_hit;
    bit [127:0] stated_mask;
    bit [127:0] added;
    outcome_t   outcome;
  } flight_t;

  // clocks, resets, ports
  real         period_ns = 1.176;
  real         cfg_period_ns = 10.0;
  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;

  logic        req_valid [PORTS];
  wire         req_ready [PORTS];
  logic [39:0] req_addr [PORTS];
  logic [6:0]  req_core [PORTS];
  logic [2:0]  req_op [PORTS];

  wire         rsp_valid [PORTS];
  logic        rsp_ready [PORTS];
  wire [127:0] rsp_mask [PORTS];
  wire         rsp_hit [PORTS];
  wire [39:0]  rsp_addr [PORTS];
  wire [6:0]   rsp_core [PORTS];
  wire [2:0]   rsp_op [PORTS];

  wire         binv_valid;
  logic        binv_ready = 1'b0;
  wire [39:0]  binv_addr;
  wire [127:0] binv_mask;

  logic        reg_req = 1'b0;
  wire         reg_ack;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0]  reg_rdata;
  wire         reg_error;

  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  snoop_filter dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .req0_valid  (req_valid[0]),
    .req0_ready  (req_ready[0]),
    .req0_addr   (req_addr[0]),
    .req0_core   (req_core[0]),
    .req0_op     (req_op[0]),
    .req1_valid  (req_valid[1]),
    .req1_ready  (req_ready[1]),
    .req1_addr   (req_addr[1]),
    .req1_core   (req_core[1]),
    .req1_op     (req_op[1]),
    .req2_valid  (req_valid[2]),
    .req2_ready  (req_ready[2]),
    .req2_addr   (req_addr[2]),
    .req2_core   (req_core[2]),
    .req2_op     (req_op[2]),
    .req3_valid  (req_valid[3]),
    .req3_ready  (req_ready[3]),
    .req3_addr   (req_addr[3]),
    .req3_core   (req_core[3]),
    .req3_op     (req_op[3]),
    .rsp0_valid  (rsp_valid[0]),
    .rsp0_ready  (rsp_ready[0]),
    .rsp0_mask   (rsp_mask[0]),
    .rsp0_hit    (rsp_hit[0]),
    .rsp0_addr   (rsp_addr[0]),
    .rsp0_core   (rsp_core[0]),
    .rsp0_op     (rsp_op[0]),
    .rsp1_valid  (rsp_valid[1]),
    .rsp1_ready  (rsp_ready[1]),
    .rsp1_mask   (rsp_mask[1]),
    .rsp1_hit    (rsp_hit[1]),
    .rsp1_addr   (rsp_addr[1]),
    .rsp1_core   (rsp_core[1]),
    .rsp1_op     (rsp_op[1]),
    .rsp2_valid  (rsp_valid[2]),
    .rsp2_ready  (rsp_ready[2]),
    .rsp2_mask   (rsp_mask[2]),
    .rsp2_hit    (rsp_hit[2]),
    .rsp2_addr   (rsp_addr[2]),
    .rsp2_core   (rsp_core[2]),
    .rsp2_op     (rsp_op[2]),
    .rsp3_valid  (rsp_valid[3]),
    .rsp3_ready  (rsp_ready[3]),
    .rsp3_mask   (rsp_mask[3]),
    .rsp3_hit    (rsp_hit[3]),
    .rsp3_addr   (rsp_addr[3]),
    .rsp3_core   (rsp_core[3]),
    .rsp3_op     (rsp_op[3]),
    .binv_valid  (binv_valid),
    .binv_ready  (binv_ready),
    .binv_addr   (binv_addr),
    .binv_mask   (binv_mask),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run state
  string       test_name = "workload";
  int unsigned seed = 1;
  longint      cycle = 0;
  longint      watchdog_cycles = 200000;
  int          errors = 0;
  bit          finished = 1'b0;

  filter_model model;
  bit [39:0]   trace_addr = '1;

  // drivers
  int          drive_mode [PORTS];
  request_t    port_queue [PORTS][$];
  bit          presenting [PORTS];
  request_t    presented [PORTS];
  int          presented_line [PORTS];
  int          rsp_ready_mode [PORTS];
  int          binv_ready_mode = READY_LOW;
  bit          exact = 1'b0;

  // requests in flight, by address
  flight_t     flights [bit [39:0]][$];
  int          outstanding = 0;

  // true sharers of the random runs
  int          footprint_lines = 0;
  bit [39:0]   footprint [];
  int          line_of [bit [39:0]];
  int          line_busy [];
  int          busy_limit = 1;
  bit          owned_lines = 1'b0;
  bit [127:0]  holders [];
  longint      held_since [bit [46:0]];
  bit          tracked = 1'b0;

  // exact run
  bit [28:0]   exact_tags [NUM_SLICES][SETS][EXACT_LINES];
  int          exact_waiting [NUM_SLICES][$];
  int          exact_active [NUM_SLICES][$];
  int          set_evictions [NUM_SLICES][SETS];
  int          set_requests [NUM_SLICES][SETS];
  longint      record_taken [longint];
  longint      exact_fine_results = 0;
  longint      exact_coarse_results = 0;
  longint      exact_either_results = 0;
  longint      exact_late_records = 0;

  // model cases: hand-worked back-invalidations, handshake and result times
  string       case_label = "";
  int          case_errors = 0;
  int          cases_run = 0;
  bit          track_sent = 1'b0;
  bit [127:0]  stated_binv [bit [39:0]];
  longint      binv_cycle [bit [39:0]];
  longint      result_cycle [bit [49:0]];

  // reset release seen at the request ports
  int          edges_since_release = -1;
  bit          ready_seen [PORTS];

  // statistics
  longint      accepted_total = 0;
  longint      accepted_port [PORTS];
  longint      results_total = 0;
  longint      results_port [PORTS];
  longint      untracked_results = 0;
  longint      tracked_results = 0;
  longint      tracked_all_cores = 0;
  longint      binv_total = 0;
  longint      release_cycle = -1000;
  longint      first_accept_after_release = 0;
  int          latency_max = 0;
  int          latency_min = 1000;
  bit          measure_latency = 1'b0;

  // handshake stability
  bit          rsp_waiting [PORTS];
  bit [178:0]  rsp_held [PORTS];
  bit          binv_waiting = 1'b0;
  bit [167:0]  binv_held;

  // random numbers, own generator so that every simulator draws the same
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int below(int limit);
    return next_random() % limit;
  endfunction

  // reporting
  function void fail(string message);
    errors++;
    if (errors <= 30) begin
      if (case_label != "") begin
        $display("ERROR cycle %0d (model case %s): %s", cycle, case_label, message);
      end else begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    end
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("summary: test %s, %0d cycles, %0d requests, %0d results, %0d back-invalidations",
             test_name, cycle, accepted_total, results_total, binv_total);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  // mask functions
  function automatic bit [127:0] core_mask(bit [6:0] core);
    return 128'b1 << core;
  endfunction

  function automatic bit [127:0] cluster_mask(bit [6:0] core);
    return 128'hFF << (8 * core[6:3]);
  endfunction

  function automatic string op_name(bit [2:0] op);
    case (op)
      OP_LOOKUP: return "LOOKUP";
      OP_ADD: return "ADD";
      OP_REMOVE: return "REMOVE";
      OP_REMOVE_LAST: return "REMOVE_LAST";
      OP_CLAIM: return "CLAIM";
      OP_FLUSH: return "FLUSH";
      default: return $sformatf("OP%0d", op);
    endcase
  endfunction

  function automatic string describe(bit [39:0] addr, bit [6:0] core, bit [2:0] op);
    return $sformatf("%s addr %h (slice %0d set %0d) core %0d", op_name(op), addr, slice_of(addr),
                     set_of(addr), core);
  endfunction

  // Effect of a request on the true sharers, applied in request order
  function automatic void apply_request(ref flight_t flight);
    bit [127:0] held_before;
    bit [127:0] held_after;
    if (flight.line < 0) return;
    held_before = holders[flight.line];
    held_after = held_before;
    case (flight.op)
      OP_ADD: held_after = held_before | core_mask(flight.core);
      OP_REMOVE: held_after = held_before & ~core_mask(flight.core);
      OP_REMOVE_LAST: held_after = held_before & ~cluster_mask(flight.core);
      OP_CLAIM: held_after = core_mask(flight.core);
      OP_FLUSH: held_after = '0;
      default: held_after = held_before;
    endcase
    for (int c = 0; c < CORES; c++) begin
      if (held_before[c] && !held_after[c]) held_since.delete({flight.addr, 7'(c)});
      if (!held_before[c] && held_after[c]) begin
        held_since[{flight.addr, 7'(c)}] = 64'h7FFF_FFFF_FFFF_FFFF;
        flight.added[c] = 1'b1;
      end
    end
    holders[flight.line] = held_after;
  endfunction

  // request handshake
  function automatic void accept_request(int port);
    flight_t  flight;
    outcome_t outcome;
    flight.addr = presented[port].addr;
    flight.core = presented[port].core;
    flight.op = presented[port].op;
    flight.port = port;
    flight.line = presented_line[port];
    flight.accept_cycle = cycle;
    flight.required = '0;
    flight.added = '0;
    flight.exact = exact;
    flight.expect_hit = 1'b0;
    flight.expect_mask = '0;
    flight.stated = presented[port].stated;
    flight.stated_hit = presented[port].stated_hit;
    flight.stated_mask = presented[port].stated_mask;
    if (flight.line >= 0) begin
      flight.required = holders[flight.line];
      apply_request(flight);
    end
    if (exact) begin
      outcome = model.request(flight.addr, flight.core, flight.op);
      flight.expect_hit = outcome.hit;
      flight.expect_mask = expand(outcome.sharers);
      flight.outcome = outcome;
      if (outcome.evicted) set_evictions[slice_of(flight.addr)][set_of(flight.addr)]++;
    end
    if (flight.addr == trace_addr) begin
      $display("trace cycle %0d: port %0d takes %s, holders %h", cycle, port,
               describe(flight.addr, flight.core, flight.op), flight.line >= 0 ? holders[flight.line] : '0);
    end
    flights[flight.addr].push_back(flight);
    outstanding++;
    accepted_total++;
    accepted_port[port]++;
    if (first_accept_after_release < 0) begin
      first_accept_after_release = cycle - release_cycle;
      $display("first request taken %0d cycles after reset release", first_accept_after_release);
    end
    if (cycle - release_cycle < 256) begin
      fail($sformatf("port %0d took a request %0d cycles after reset release, before initialization",
                     port, cycle - release_cycle));
    end
    presenting[port] = 1'b0;
  endfunction

  // A record whose handshake came after the request was taken may or may not
  // have been seen by it; every other record counts exactly as the model says.
  function automatic bit exact_result_allowed(flight_t flight, bit hit, bit [127:0] mask);
    outcome_t  outcome;
    longint    key;
    bit        required;
    bit [15:0] required_cv;
    bit [15:0] either_cv [MATCH_LIMIT];
    int        either;
    bit        matched;
    bit [15:0] cv;
    bit        expect_hit;
    bit [127:0] expect_mask;
    outcome = flight.outcome;
    if (outcome.all_cores) return hit && mask == ALL_MASK;
    if (outcome.match_count > MATCH_LIMIT) begin
      fail($sformatf("%s matches %0d records, more than the bench follows",
                     describe(flight.addr, flight.core, flight.op), outcome.match_count));
      return 1'b0;
    end
    required = 1'b0;
    required_cv = '0;
    either = 0;
    for (int i = 0; i < outcome.match_count; i++) begin
      key = (longint'(slice_of(flight.addr)) << 32) | longint'(outcome.match_serial[i]);
      if (record_taken.exists(key) && record_taken[key] >= flight.accept_cycle) begin
        either_cv[either] = outcome.match_cv[i];
        either++;
      end else begin
        required = 1'b1;
        required_cv |= outcome.match_cv[i];
      end
    end
    if (either > 0) exact_either_results++;
    for (int subset = 0; subset < (1 << either); subset++) begin
      matched = required;
      cv = required_cv;
      for (int j = 0; j < either; j++) begin
        if (subset[j]) begin
          matched = 1'b1;
          cv |= either_cv[j];
        end
      end
      if (matched) begin
        expect_hit = 1'b1;
        expect_mask = expand(coarse_sharers(cv | outcome.entry_cv));
      end else begin
        expect_hit = outcome.entry_hit;
        expect_mask = expand(outcome.entry_sharers);
      end
      if (hit == expect_hit && mask == expect_mask) return 1'b1;
    end
    return 1'b0;
  endfunction

  // result handshake
  function automatic void take_result(int port);
    flight_t    flight;
    bit [39:0]  addr;
    bit [127:0] mask;
    bit         hit;
    int         latency;
    addr = rsp_addr[port];
    mask = rsp_mask[port];
    hit = rsp_hit[port];
    if (addr == trace_addr) begin
      $display("trace cycle %0d: port %0d result %s hit %0d mask %h", cycle, port,
               describe(addr, rsp_core[port], rsp_op[port]), hit, mask);
    end
    results_total++;
    results_port[port]++;
    if (!flights.exists(addr) || flights[addr].size() == 0) begin
      fail($sformatf("port %0d: result for %s with no request in flight", port,
                     describe(addr, rsp_core[port], rsp_op[port])));
      return;
    end
    flight = flights[addr][0];
    if (flight.port != port || flight.core != rsp_core[port] || flight.op != rsp_op[port]) begin
      fail($sformatf("port %0d: result %s does not echo the oldest request for the line, %s on port %0d",
                     port, describe(addr, rsp_core[port], rsp_op[port]),
                     describe(flight.addr, flight.core, flight.op), flight.port));
      return;
    end
    void'(flights[addr].pop_front());
    if (flights[addr].size() == 0) flights.delete(addr);
    outstanding--;
    if (flight.line >= 0) line_busy[flight.line]--;
    latency = cycle - flight.accept_cycle;
    if (measure_latency) begin
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
    end

    // check
    if (!tracked) begin
      untracked_results++;
      if (!hit || mask != ALL_MASK) begin
        fail($sformatf("port %0d: %s with tracking off gave hit %0d mask %h, expected all cores", port,
                       describe(addr, flight.core, flight.op), hit, mask));
      end
    end else if (flight.exact) begin
      if (!exact_result_allowed(flight, hit, mask)) begin
        fail($sformatf("port %0d: %s gave hit %0d mask %h, model hit %0d mask %h", port,
                       describe(addr, flight.core, flight.op), hit, mask, flight.expect_hit,
                       flight.expect_mask));
      end else if (hit != flight.expect_hit || mask != flight.expect_mask) begin
        exact_late_records++;
      end
      if (flight.line >= 0 && (flight.required & ~mask) != '0) begin
        fail($sformatf("port %0d: %s mask %h lacks holders %h", port,
                       describe(addr, flight.core, flight.op), mask, flight.required & ~mask));
      end
      if (flight.outcome.entry_hit && !flight.outcome.all_cores) begin
        if (flight.outcome.entry_sharers[SH_COARSE]) begin
          exact_coarse_results++;
        end else begin
          exact_fine_results++;
        end
      end
    end else begin
      tracked_results++;
      if (mask == ALL_MASK) tracked_all_cores++;
      if ((flight.required & ~mask) != '0) begin
        fail($sformatf("port %0d: %s mask %h lacks holders %h", port,
                       describe(addr, flight.core, flight.op), mask, flight.required & ~mask));
      end
      if (!hit && mask != '0) begin
        fail($sformatf("port %0d: %s is a miss with mask %h", port, describe(addr, flight.core, flight.op),
                       mask));
      end
    end

    result_cycle[{addr, flight.core, flight.op}] = cycle;
    if (flight.stated && (hit != flight.stated_hit || mask != flight.stated_mask)) begin
      fail($sformatf("port %0d: %s gave hit %0d mask %h, the specification gives hit %0d mask %h", port,
                     describe(addr, flight.core, flight.op), hit, mask, flight.stated_hit, flight.stated_mask));
    end

    // Holding is confirmed once the adding request has come back.
    for (int c = 0; c < CORES; c++) begin
      if (flight.added[c] && held_since.exists({addr, 7'(c)}) && held_since[{addr, 7'(c)}] > cycle) begin
        held_since[{addr, 7'(c)}] = cycle;
      end
    end
  endfunction

  // back-invalidation handshake
  function automatic void take_binv();
    bit [39:0]  addr;
    bit [127:0] mask;
    bit [127:0] expected;
    bit [127:0] required;
    int         line;
    int         serial;
    addr = binv_addr;
    mask = binv_mask;
    binv_total++;
    if (addr == trace_addr) $display("trace cycle %0d: back-invalidation mask %h", cycle, mask);
    binv_cycle[addr] = cycle;
    if (stated_binv.exists(addr)) begin
      if (mask != stated_binv[addr]) begin
        fail($sformatf("back-invalidation of %h has mask %h, the specification gives %h", addr, mask,
                       stated_binv[addr]));
      end
      stated_binv.delete(addr);
    end
    if (exact) begin
      if (!model.take_record(addr, expected, serial)) begin
        fail($sformatf("back-invalidation of %h (slice %0d) is not the slice's oldest pending eviction %h",
                       addr, slice_of(addr), model.oldest_record(slice_of(addr))));
      end else begin
        record_taken[(longint'(slice_of(addr)) << 32) | longint'(serial)] = cycle;
        if (mask != expected) fail($sformatf("back-invalidation of %h has mask %h, model %h", addr, mask, expected));
      end
    end
    if (!line_of.exists(addr)) begin
      if (!exact) fail($sformatf("back-invalidation of %h, a line never requested", addr));
      return;
    end
    line = line_of[addr];
    required = '0;
    for (int c = 0; c < CORES; c++) begin
      if (holders[line][c] && held_since.exists({addr, 7'(c)}) &&
          held_since[{addr, 7'(c)}] < cycle - BINV_WINDOW) begin
        required[c] = 1'b1;
      end
    end
    if (!exact && tracked && (required & ~mask) != '0) begin
      fail($sformatf("back-invalidation of %h lacks holders %h (mask %h)", addr, required & ~mask, mask));
    end

    // named cores invalidate at once
    for (int c = 0; c < CORES; c++) begin
      if (mask[c]) held_since.delete({addr, 7'(c)});
    end
    holders[line] &= ~mask;
    if (flights.exists(addr)) begin
      for (int i = 0; i < flights[addr].size(); i++) flights[addr][i].required &= ~mask;
    end
  endfunction

  // random traffic of a home agent
  // Lines of the random runs. With crowd above 0 they fall into that many
  // sets, 16 lines a set, so that full sets evict often.
  function automatic void make_footprint(int lines, int crowd, bit owned, int limit);
    bit [39:0] addr;
    bit [10:0] crowded [];
    crowded = new[crowd];
    for (int i = 0; i < crowd; i++) crowded[i] = {3'(i % NUM_SLICES), 8'(below(SETS))};
    footprint = new[lines];
    line_busy = new[lines];
    holders = new[lines];
    line_of.delete();
    held_since.delete();
    for (int i = 0; i < lines; i++) begin
      do begin
        if (crowd > 0) begin
          addr = line_address(crowded[i % crowd][10:8], crowded[i % crowd][7:0], 29'(next_random()));
        end else begin
          addr[39:32] = 8'(next_random());
          addr[31:0] = next_random();
        end
      end while (line_of.exists(addr));
      footprint[i] = addr;
      line_of[addr] = i;
      line_busy[i] = 0;
      holders[i] = '0;
    end
    footprint_lines = lines;
    owned_lines = owned;
    busy_limit = limit;
  endfunction

  // A line of a directed run whose true holders are followed as well
  function automatic void track_line(bit [39:0] addr);
    if (line_of.exists(addr)) return;
    footprint = new[footprint_lines + 1](footprint);
    line_busy = new[footprint_lines + 1](line_busy);
    holders = new[footprint_lines + 1](holders);
    footprint[footprint_lines] = addr;
    line_busy[footprint_lines] = 0;
    holders[footprint_lines] = '0;
    line_of[addr] = footprint_lines;
    footprint_lines++;
  endfunction

  function automatic bit random_request(int port, output request_t request, output int line);
    bit [127:0] held;
    bit [6:0]   core;
    int         roll;
    int         tries;
    int         choice;
    int         candidates;
    line = -1;
    for (tries = 0; tries < 32; tries++) begin
      line = below(footprint_lines);
      if (owned_lines) line = line - line % PORTS + port;
      if (line < footprint_lines && line_busy[line] < busy_limit) break;
      line = -1;
    end
    if (line < 0) return 1'b0;
    held = holders[line];
    request.addr = footprint[line];
    request.stated = 1'b0;
    request.stated_hit = 1'b0;
    request.stated_mask = '0;
    request.core = 7'(below(CORES));
    roll = below(100);
    if (roll < 40) begin
      request.op = OP_LOOKUP;
    end else if (roll < 70) begin
      request.op = OP_ADD;
    end else if (roll < 85) begin
      request.op = OP_REMOVE;
      if (held != '0) begin
        do core = 7'(below(CORES)); while (!held[core]);
        request.core = core;
      end
    end else if (roll < 95) begin
      // only a core that is the last holder of its cluster, or of an empty cluster
      request.op = OP_REMOVE_LAST;
      candidates = 0;
      for (int c = 0; c < CORES; c++) begin
        if ((held & cluster_mask(7'(c)) & ~core_mask(7'(c))) == '0) candidates++;
      end
      if (candidates == 0) begin
        request.op = OP_REMOVE;
      end else begin
        choice = below(candidates);
        for (int c = 0; c < CORES; c++) begin
          if ((held & cluster_mask(7'(c)) & ~core_mask(7'(c))) == '0) begin
            if (choice == 0) request.core = 7'(c);
            choice--;
          end
        end
      end
    end else begin
      request.op = OP_CLAIM;
    end
    line_busy[line]++;
    return 1'b1;
  endfunction

  // Every request port rises exactly READY_EDGES edges after the rst_n rise.
  always @(posedge rst_n) begin
    edges_since_release = 0;
    for (int p = 0; p < PORTS; p++) ready_seen[p] = 1'b0;
  end

  always @(negedge rst_n) edges_since_release = -1;

  function automatic void count_ready_edges();
    edges_since_release++;
    for (int p = 0; p < PORTS; p++) begin
      if (!ready_seen[p] && req_ready[p] === 1'b1) begin
        ready_seen[p] = 1'b1;
        if (p == 0) $display("req0_ready rose at edge %0d after the rst_n rise", edges_since_release);
        if (edges_since_release != READY_EDGES) begin
          fail($sformatf("req%0d_ready rose at edge %0d after the rst_n rise, not %0d", p, edges_since_release,
                         READY_EDGES));
        end
      end
      if (!ready_seen[p] && edges_since_release == READY_EDGES) begin
        ready_seen[p] = 1'b1;
        fail($sformatf("req%0d_ready still low at edge %0d after the rst_n rise", p, READY_EDGES));
      end
    end
    if (edges_since_release > READY_EDGES) edges_since_release = -1;
  endfunction

  // Exact traffic: port p sends only to slices 2p and 2p+1, so the order at
  // every slice is the port's order. A slice works on a few of its sets at a
  // time and leaves a set once its pseudo-LRU has chosen enough victims.
  function automatic bit exact_request(int port, output request_t request);
    int        slice;
    int        pick;
    int        set;
    int        line;
    int        way;
    int        roll;
    int        present [$];
    int        absent [$];
    bit [15:0] clusters;
    bit [3:0]  cluster;
    request.stated = 1'b0;
    request.stated_hit = 1'b0;
    request.stated_mask = '0;

    // slice and set
    while (1) begin
      slice = 2 * port + below(2);
      if (exact_active[slice].size() == 0) slice = slice ^ 1;
      if (exact_active[slice].size() == 0) return 1'b0;
      pick = below(exact_active[slice].size());
      set = exact_active[slice][pick];
      if (set_evictions[slice][set] < EXACT_EVICTIONS || set_requests[slice][set] < EXACT_REQUESTS) break;
      exact_active[slice].delete(pick);
      if (exact_waiting[slice].size() > 0) exact_active[slice].push_back(exact_waiting[slice].pop_front());
    end

    // lines held by the set now
    for (int i = 0; i < EXACT_LINES; i++) begin
      if (model.slices[slice].find_way(set, exact_tags[slice][set][i]) >= 0) begin
        present.push_back(i);
      end else begin
        absent.push_back(i);
      end
    end

    request.core = 7'(below(CORES));
    roll = below(100);
    if (present.size() == 0 || (absent.size() > 0 && roll < ((present.size() < WAYS) ? 70 : 35))) begin
      // allocation, a victim decision once the set is full
      line = absent[below(absent.size())];
      request.op = (below(5) == 0) ? OP_CLAIM : OP_ADD;
    end else begin
      // Half of these go to the set's first two lines, so that some lines
      // gather clusters and turn coarse.
      line = present[below(present.size())];
      pick = below(4);
      if (pick < 2 && model.slices[slice].find_way(set, exact_tags[slice][set][pick]) >= 0) line = pick;
      way = model.slices[slice].find_way(set, exact_tags[slice][set][line]);
      clusters = model.slices[slice].way_cv[set][way];
      pick = below(count_ones16(clusters)) + 1;
      cluster = '0;
      for (int c = 0; c < CLUSTERS; c++) begin
        if (clusters[c]) begin
          pick--;
          if (pick == 0) cluster = 4'(c);
        end
      end
      roll = below(100);
      if (roll < 20) begin
        request.op = OP_LOOKUP;
      end else if (roll < 50) begin
        request.op = OP_ADD;
        if (below(2) == 0) request.core = {cluster, 3'(below(8))};
      end else if (roll < 60) begin
        request.op = OP_REMOVE;
        request.core = {cluster, 3'(below(8))};
      end else if (roll < 72) begin
        request.op = OP_REMOVE_LAST;
        if (below(6) != 0) request.core = {cluster, 3'(below(8))};
      end else if (roll < 82) begin
        request.op = OP_CLAIM;
      end else if (roll < 86) begin
        request.op = OP_FLUSH;
      end else if (roll < 90) begin
        request.op = 3'(6 + below(2));
      end else begin
        request.op = OP_ADD;
      end
    end
    request.addr = line_address(3'(slice), 8'(set), exact_tags[slice][set][line]);
    set_requests[slice][set]++;
    return 1'b1;
  endfunction

  // clock edge: handshakes, checks, then the next inputs
  always @(posedge clk) begin
    cycle = cycle + 1;
    clock_edge();
  end

  task automatic clock_edge();
    request_t request;
    int       line;
    bit       ready;
    if (finished) return;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
      finish_run();
      return;
    end
    if (!cfg_rst_n && reg_ack !== 1'b0) fail("reg_ack not low while cfg_rst_n is asserted");
    if (rst_n && edges_since_release >= 0) count_ready_edges();

    // no transfer while rst_n is low
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        if (req_valid[p] && req_ready[p] !== 1'b0) fail($sformatf("req%0d_ready not low in reset", p));
        if (rsp_ready[p] && rsp_valid[p] !== 1'b0) fail($sformatf("rsp%0d_valid not low in reset", p));
        rsp_waiting[p] = 1'b0;
      end
      if (binv_ready && binv_valid !== 1'b0) fail("binv_valid not low in reset");
      binv_waiting = 1'b0;
    end else begin
      if (cycle - release_cycle > 4 && $isunknown({binv_valid, req_ready[0], req_ready[1], req_ready[2],
                                                   req_ready[3], rsp_valid[0], rsp_valid[1], rsp_valid[2],
                                                   rsp_valid[3]})) begin
        fail("a valid or ready output is unknown after reset");
      end
      for (int p = 0; p < PORTS; p++) begin
        if (req_valid[p] && req_ready[p] === 1'b1) accept_request(p);
      end
      for (int p = 0; p < PORTS; p++) begin
        if (rsp_waiting[p] && (rsp_valid[p] !== 1'b1 ||
            {rsp_mask[p], rsp_hit[p], rsp_addr[p], rsp_core[p], rsp_op[p]} !== rsp_held[p])) begin
          fail($sformatf("rsp%0d dropped or changed a result before its transfer", p));
        end
        if (rsp_valid[p] === 1'b1 && rsp_ready[p]) begin
          if ($isunknown({rsp_mask[p], rsp_hit[p], rsp_addr[p], rsp_core[p], rsp_op[p]})) begin
            fail($sformatf("rsp%0d carries unknown bits", p));
          end
          take_result(p);
        end else if (rsp_valid[p] !== 1'b0 && rsp_valid[p] !== 1'b1) begin
          fail($sformatf("rsp%0d_valid unknown", p));
        end
        rsp_waiting[p] = (rsp_valid[p] === 1'b1 && !rsp_ready[p]);
        rsp_held[p] = {rsp_mask[p], rsp_hit[p], rsp_addr[p], rsp_core[p], rsp_op[p]};
      end
      if (binv_waiting && (binv_valid !== 1'b1 || {binv_addr, binv_mask} !== binv_held)) begin
        fail("binv dropped or changed a back-invalidation before its transfer");
      end
      if (binv_valid === 1'b1 && binv_ready) begin
        if ($isunknown({binv_addr, binv_mask})) fail("binv carries unknown bits");
        take_binv();
      end else if (binv_valid !== 1'b0 && binv_valid !== 1'b1) begin
        fail("binv_valid unknown");
      end
      binv_waiting = (binv_valid === 1'b1 && !binv_ready);
      binv_held = {binv_addr, binv_mask};
    end

    // next requests
    for (int p = 0; p < PORTS; p++) begin
      if (!presenting[p]) begin
        if (drive_mode[p] == DRIVE_QUEUE && port_queue[p].size() > 0) begin
          presented[p] = port_queue[p].pop_front();
          presented_line[p] = line_of.exists(presented[p].addr) ? line_of[presented[p].addr] : -1;
          presenting[p] = 1'b1;
        end else if (drive_mode[p] == DRIVE_RANDOM) begin
          if (random_request(p, request, line)) begin
            presented[p] = request;
            presented_line[p] = line;
            presenting[p] = 1'b1;
          end
        end else if (drive_mode[p] == DRIVE_EXACT) begin
          if (exact_request(p, request)) begin
            presented[p] = request;
            presented_line[p] = -1;
            presenting[p] = 1'b1;
          end
        end
      end
      req_valid[p] <= presenting[p];
      req_addr[p] <= presenting[p] ? presented[p].addr : '0;
      req_core[p] <= presenting[p] ? presented[p].core : '0;
      req_op[p] <= presenting[p] ? presented[p].op : '0;
    end

    // ready of the result and back-invalidation ports
    for (int p = 0; p < PORTS; p++) begin
      case (rsp_ready_mode[p])
        READY_HIGH: ready = 1'b1;
        READY_RANDOM: ready = (below(4) != 0);
        READY_MOSTLY: ready = (below(8) != 0);
        default: ready = 1'b0;
      endcase
      rsp_ready[p] <= ready;
    end
    case (binv_ready_mode)
      READY_HIGH: ready = 1'b1;
      READY_RANDOM: ready = (below(3) != 0);
      default: ready = 1'b0;
    endcase
    binv_ready <= ready;
  endtask

  // four-phase handshake rules, seen from cfg_clk
  logic reg_ack_before = 1'b0;
  logic reg_req_before = 1'b0;

  always @(posedge cfg_clk) begin
    if (cfg_rst_n && reg_ack === 1'b1 && reg_ack_before !== 1'b1 && reg_req_before !== 1'b1) begin
      fail("reg_ack rose with no request");
    end
    if (cfg_rst_n && reg_ack_before !== 1'bx && $isunknown(reg_ack)) fail("reg_ack unknown");
    if (reg_ack === 1'b1 && $isunknown({reg_rdata, reg_error})) fail("register read data unknown at acknowledge");
    reg_ack_before <= reg_ack;
    reg_req_before <= reg_req;
  end

  always @(posedge reg_ack) begin
    if (reg_ack === 1'b1 && reg_req !== 1'b1) fail("reg_ack rose while reg_req was low");
  end

  // sequencing tasks; the sequence moves on falling edges to stay clear of
  // the handshakes on rising ones
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic set_drive(int mode);
    for (int p = 0; p < PORTS; p++) drive_mode[p] = mode;
  endtask

  task automatic set_rsp_ready(int mode);
    for (int p = 0; p < PORTS; p++) rsp_ready_mode[p] = mode;
  endtask

  function automatic bit drivers_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (presenting[p] || port_queue[p].size() > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Waits until every request has been taken and answered.
  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while ((!drivers_idle() || outstanding > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!drivers_idle() || outstanding > 0) begin
      fail($sformatf("%s: %0d requests unanswered after %0d cycles", what, outstanding, limit));
      foreach (flights[addr]) begin
        for (int i = 0; i < flights[addr].size(); i++) begin
          fail($sformatf("unanswered: port %0d %s accepted at cycle %0d", flights[addr][i].port,
                         describe(addr, flights[addr][i].core, flights[addr][i].op),
                         flights[addr][i].accept_cycle));
        end
      end
      finish_run();
    end
    wait_cycles(2);
  endtask

  // A filter stuck at reporting every core would pass the safety checks.
  task automatic stop_random(int limit, string what);
    for (int p = 0; p < PORTS; p++) begin
      if (drive_mode[p] == DRIVE_RANDOM) drive_mode[p] = DRIVE_QUEUE;
    end
    wait_idle(limit, what);
    $display("%s: %0d of %0d tracked results name all cores", what, tracked_all_cores, tracked_results);
    if (tracked_results < 1000 || tracked_all_cores * 20 > tracked_results) begin
      fail($sformatf("%s: %0d of %0d tracked results name all cores", what, tracked_all_cores, tracked_results));
    end
  endtask

  task automatic send(int port, bit [39:0] addr, bit [6:0] core, bit [2:0] op);
    request_t request;
    if (track_sent) track_line(addr);
    request.addr = addr;
    request.core = core;
    request.op = op;
    request.stated = 1'b0;
    request.stated_hit = 1'b0;
    request.stated_mask = '0;
    port_queue[port].push_back(request);
  endtask

  // A request whose result is also given here, worked out from the
  // specification by hand rather than by the model
  task automatic send_stated(int port, bit [39:0] addr, bit [6:0] core, bit [2:0] op, bit hit,
                             bit [127:0] mask);
    request_t request;
    if (track_sent) track_line(addr);
    request.addr = addr;
    request.core = core;
    request.op = op;
    request.stated = 1'b1;
    request.stated_hit = hit;
    request.stated_mask = mask;
    port_queue[port].push_back(request);
  endtask

  // Lets every pending eviction out and waits until the slices have seen
  // the handshakes.
  task automatic drain_binv(string what);
    int waited;
    binv_ready_mode = READY_HIGH;
    waited = 0;
    while (model.pending_records() > 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (model.pending_records() > 0) begin
      fail($sformatf("%s: %0d evictions expected by the model never came out", what,
                     model.pending_records()));
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (model.slices[s].records.size() > 0) begin
          fail($sformatf("slice %0d still owes %h", s, model.oldest_record(s)));
        end
      end
    end
    wait_cycles(20);
    binv_ready_mode = READY_LOW;
    wait_cycles(2);
  endtask

  // register port, driven and sampled on falling cfg_clk edges so that
  // nothing changes at the edges the block samples on
  task automatic reg_access(bit write, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata,
                            output bit error);
    @(negedge cfg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_issue(rdata, error);
  endtask

  // Raises the request at the next falling cfg_clk edge, with the fields set before.
  task automatic reg_issue(output bit [31:0] rdata, output bit error);
    int waited;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 64);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register access (write %0d) of %h never acknowledged", reg_write, reg_addr));
      rdata = '0;
      error = 1'b1;
      reg_req = 1'b0;
      return;
    end
    rdata = reg_rdata;
    error = reg_error;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 64);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack of %h never fell", reg_addr));
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] rdata);
    bit error;
    reg_access(1'b0, addr, '0, rdata, error);
    if (error) fail($sformatf("read of register %h failed", addr));
  endtask

  task automatic reg_write_ok(bit [15:0] addr, bit [31:0] wdata);
    bit [31:0] rdata;
    bit        error;
    reg_access(1'b1, addr, wdata, rdata, error);
    if (error) fail($sformatf("write of register %h failed", addr));
    if (rdata !== '0) fail($sformatf("write of register %h returned read data %h", addr, rdata));
  endtask

  task automatic reg_expect(bit [15:0] addr, bit [31:0] expected, string what);
    bit [31:0] rdata;
    reg_read(addr, rdata);
    if (rdata !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, rdata, expected));
  endtask

  task automatic reg_expect_error(bit write, bit [15:0] addr, string what);
    bit [31:0] rdata;
    bit        error;
    reg_access(write, addr, 32'hFFFF_FFFF, rdata, error);
    if (!error) fail($sformatf("%s: %s of %h was not refused", what, write ? "write" : "read", addr));
    if (rdata !== '0) fail($sformatf("%s: refused %s of %h returned data %h", what,
                                     write ? "write" : "read", addr, rdata));
  endtask

  task automatic wait_init_done();
    bit [31:0] status;
    int        polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (!status[0] && polls < 40);
    if (!status[0]) begin
      fail("STATUS.INIT_DONE never rose after reset");
      finish_run();
    end
  endtask

  task automatic set_tracking();
    tracked = 1'b1;
    reg_write_ok(REG_CTRL, 32'h1);
  endtask

  // Clears every expectation that a reset of rst_n ends.
  function automatic void forget_flights();
    flights.delete();
    outstanding = 0;
    for (int i = 0; i < footprint_lines; i++) begin
      line_busy[i] = 0;
      holders[i] = '0;
    end
    held_since.delete();
    for (int p = 0; p < PORTS; p++) begin
      if (presenting[p] && presented_line[p] >= 0) line_busy[presented_line[p]]++;
    end
    tracked = 1'b0;
    stated_binv.delete();
    model.reset();
  endfunction

  task automatic power_on();
    set_drive(DRIVE_IDLE);
    set_rsp_ready(READY_HIGH);
    binv_ready_mode = READY_HIGH;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(30);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    release_cycle = cycle;
    wait_init_done();
    set_tracking();
    wait_cycles(4);
  endtask

  task automatic check_pool_free(int slice, string what);
    string problem;
    problem = model.slices[slice].check_pool();
    if (problem != "") fail($sformatf("%s: model pool of slice %0d: %s", what, slice, problem));
    reg_expect(REG_POOL_FREE + 16'(4 * slice), 32'(model.slices[slice].free_count),
               $sformatf("%s, POOL_FREE[%0d]", what, slice));
  endtask

  // random traffic with safety checks, for the workload and the reset runs
  task automatic start_random(int lines, int crowd, bit owned, int limit);
    make_footprint(lines, crowd, owned, limit);
    exact = 1'b0;
    set_drive(DRIVE_RANDOM);
  endtask

  // workload: four saturated ports, throughput and safety
  task automatic test_workload();
    longint start_count;
    longint start_cycle;
    real    rate;
    set_rsp_ready(READY_HIGH);
    binv_ready_mode = READY_HIGH;
    start_random(8192, 0, 1'b0, 1);
    wait_cycles(1500);
    start_count = accepted_total;
    start_cycle = cycle;
    wait_cycles(8000);
    rate = real'(accepted_total - start_count) / real'(cycle - start_cycle);
    stop_random(3000, "workload");
    $display("workload: %0d requests in %0d cycles, %0d back-invalidations; by port %0d %0d %0d %0d",
             accepted_total - start_count, cycle - start_cycle, binv_total, accepted_port[0], accepted_port[1],
             accepted_port[2], accepted_port[3]);
    $display("FIGURE requests_per_cycle %0.3f", rate);
    if (rate < REQUIRED_RATE) fail($sformatf("%0.3f requests per cycle, below %0.1f", rate, REQUIRED_RATE));
  endtask

  // every result and back-invalidation exact, on all four ports, with every
  // set of every slice choosing victims
  task automatic test_exact();
    int     swap;
    int     other;
    int     order [SETS];
    int     victims;
    int     fewest;
    longint start_cycle;
    bit     fresh;
    exact = 1'b1;
    set_rsp_ready(READY_MOSTLY);
    binv_ready_mode = READY_RANDOM;

    // lines of every set, and the order in which each slice takes its sets
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int set = 0; set < SETS; set++) begin
        set_evictions[s][set] = 0;
        set_requests[s][set] = 0;
        for (int i = 0; i < EXACT_LINES; i++) begin
          do begin
            exact_tags[s][set][i] = 29'(next_random());
            fresh = 1'b1;
            for (int j = 0; j < i; j++) begin
              if (exact_tags[s][set][j] == exact_tags[s][set][i]) fresh = 1'b0;
            end
          end while (!fresh);
        end
      end
      for (int set = 0; set < SETS; set++) order[set] = set;
      for (int set = SETS - 1; set > 0; set--) begin
        other = below(set + 1);
        swap = order[set];
        order[set] = order[other];
        order[other] = swap;
      end
      exact_waiting[s].delete();
      exact_active[s].delete();
      for (int set = 0; set < SETS; set++) begin
        if (set < EXACT_WINDOW) begin
          exact_active[s].push_back(order[set]);
        end else begin
          exact_waiting[s].push_back(order[set]);
        end
      end
    end

    start_cycle = cycle;
    set_drive(DRIVE_EXACT);
    wait_cycles(2);
    wait_idle(watchdog_cycles, "exact");
    drain_binv("exact");

    // every pseudo-LRU row chose victims
    victims = 0;
    fewest = 1000;
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int set = 0; set < SETS; set++) begin
        victims += set_evictions[s][set];
        if (set_evictions[s][set] < fewest) fewest = set_evictions[s][set];
      end
    end
    if (fewest < EXACT_EVICTIONS) fail($sformatf("a set chose only %0d victims", fewest));
    for (int s = 0; s < NUM_SLICES; s++) check_pool_free(s, "exact");
    reg_expect(REG_OPCODE_ERRORS, 32'(model.opcode_errors), "OPCODE_ERRORS after the exact run");
    $display("exact: %0d requests in %0d cycles, %0d victims (at least %0d a set), %0d back-invalidations",
             accepted_total, cycle - start_cycle, victims, fewest, binv_total);
    $display("exact: results by port %0d %0d %0d %0d; %0d fine and %0d coarse hits", results_port[0],
             results_port[1], results_port[2], results_port[3], exact_fine_results, exact_coarse_results);
    $display("exact: %0d results could see a record or not, %0d did not see one the model held", exact_either_results,
             exact_late_records);
  endtask

  // latency: one request at a time
  task automatic test_latency();
    bit [39:0] addr;
    bit [2:0]  ops [6] = '{OP_ADD, OP_LOOKUP, OP_ADD, OP_REMOVE, OP_CLAIM, OP_LOOKUP};
    exact = 1'b1;
    set_drive(DRIVE_QUEUE);
    set_rsp_ready(READY_HIGH);
    binv_ready_mode = READY_HIGH;
    measure_latency = 1'b1;
    for (int i = 0; i < 96; i++) begin
      addr = line_address(3'(i % 8), 8'(i / 8), 29'(100 + i % 5));
      wait_cycles(1 + i % 3);
      send(i % PORTS, addr, 7'((i * 37) % CORES), ops[i % 6]);
      wait_idle(200, "latency");
    end
    $display("latency: %0d to %0d cycles from request transfer to result transfer", latency_min,
             latency_max);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > 14) fail($sformatf("latency %0d cycles, above 14", latency_max));
  endtask

  // rst_n alone in mid-traffic, asserted between edges
  task automatic pulse_rst_n(string what);
    bit [8:0] live;
    @(negedge clk);
    #(period_ns / 4.0);
    live = {binv_valid, rsp_valid[3], rsp_valid[2], rsp_valid[1], rsp_valid[0],
            req_ready[3], req_ready[2], req_ready[1], req_ready[0]};
    rst_n = 1'b0;
    forget_flights();
    $display("%s: %s, rst_n asserted at cycle %0d with binv_valid, rsp_valid[3:0], req_ready[3:0] at %b",
             test_name, what, cycle, live);
    if (live == '0) fail("no valid or ready output was high when rst_n fell, so the gate went untested");
    wait_cycles(12);
  endtask

  task automatic release_rst_n();
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    first_accept_after_release = -1;
  endtask

  // Results must report every core until tracking is set again.
  task automatic untracked_traffic(int cycles);
    longint results_before;
    results_before = untracked_results;
    wait_init_done();
    wait_cycles(cycles);
    if (untracked_results == results_before) fail("no result came back while tracking was off");
    set_tracking();
  endtask

  task automatic test_reset_main();
    bit [31:0] rdata;
    bit        error;
    set_rsp_ready(READY_HIGH);
    binv_ready_mode = READY_HIGH;
    start_random(2048, 128, 1'b0, 1);
    wait_cycles(1500);

    // A read under way when rst_n falls is either done or refused, with
    // intact data either way.
    fork
      begin
        reg_access(1'b0, REG_ID, '0, rdata, error);
        if (!(error === 1'b0 && rdata === BLOCK_ID) && !(error === 1'b1 && rdata === '0)) begin
          fail($sformatf("ID read across rst_n gave %h error %0d", rdata, error));
        end
        $display("reset_main: the ID read across rst_n was %s", error ? "refused" : "performed");
      end
      begin
        @(posedge reg_req);
        repeat (3) @(posedge clk);
        pulse_rst_n("read in flight");
        release_rst_n();
      end
    join
    untracked_traffic(300);
    wait_cycles(800);

    // an access in the first cfg_clk cycle after release, with every
    // request port offering from the first cycle
    pulse_rst_n("no access in flight");
    reg_write = 1'b0;
    reg_addr = REG_ID;
    release_rst_n();
    reg_issue(rdata, error);
    if (error || rdata !== BLOCK_ID) fail($sformatf("first read after rst_n gave %h error %0d", rdata, error));
    reg_expect(REG_CTRL, 32'h0, "CTRL after rst_n");
    untracked_traffic(600);
    wait_cycles(1500);
    stop_random(3000, "reset_main");
    $display("reset_main: %0d results with tracking off, %0d requests in all", untracked_results,
             accepted_total);
  endtask

  // cfg_rst_n asserted delay_ns after reg_req rises, or after reg_ack rises,
  // for hold_ns. The requester drops reg_req in the reset, early or just
  // before the release, so reg_ack must stay low after the release until the
  // next access, which must complete.
  task automatic cfg_reset_during_access(bit write, bit after_ack, real delay_ns, real hold_ns, bit drop_late);
    int waited;
    @(negedge cfg_clk);
    reg_write = write;
    reg_addr = write ? REG_CTRL : REG_ID;
    reg_wdata = 32'h1;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    if (after_ack) begin
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 64) begin
        @(negedge cfg_clk);
        waited++;
      end
      if (reg_ack !== 1'b1) fail("access before cfg_rst_n never acknowledged");
    end
    #(delay_ns);
    cfg_rst_n = 1'b0;
    if (drop_late) begin
      #(hold_ns - 0.5);
      reg_req = 1'b0;
      #(0.5);
    end else begin
      #(cfg_period_ns / 4.0);
      reg_req = 1'b0;
      #(hold_ns - cfg_period_ns / 4.0);
    end
    cfg_rst_n = 1'b1;

    // quiet after the release
    repeat (6) begin
      @(negedge cfg_clk);
      if (reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack %b with reg_req low after cfg_rst_n (asserted %0.1f ns after %s)", reg_ack,
                       delay_ns, after_ack ? "reg_ack" : "reg_req"));
      end
    end
    if (write) begin
      reg_expect(REG_ID, BLOCK_ID, "ID after cfg_rst_n during an access");
    end else begin
      reg_expect(REG_CTRL, 32'h1, "CTRL after cfg_rst_n during an access");
    end
  endtask

  // cfg_rst_n alone in mid-traffic
  task automatic test_reset_cfg();
    bit [31:0] rdata;
    bit        error;
    longint    accepted_before;
    longint    results_before;
    set_rsp_ready(READY_HIGH);
    binv_ready_mode = READY_HIGH;
    start_random(2048, 128, 1'b0, 1);
    wait_cycles(1000);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    accepted_before = accepted_total;
    results_before = results_total;
    repeat (5) @(posedge cfg_clk);
    if (accepted_total - accepted_before < 60 || results_total - results_before < 60) begin
      fail($sformatf("filter traffic slowed during cfg_rst_n: %0d requests, %0d results in 5 cfg_clk cycles",
                     accepted_total - accepted_before, results_total - results_before));
    end
    reg_write = 1'b0;
    reg_addr = REG_CTRL;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    reg_issue(rdata, error);
    if (error || rdata !== 32'h1) fail($sformatf("first CTRL read after cfg_rst_n gave %h error %0d", rdata, error));
    reg_write_ok(REG_OPCODE_ERRORS, '0);
    reg_expect(REG_ID, BLOCK_ID, "ID after cfg_rst_n");

    // cfg_rst_n at points through an access, held for the two cycles
    // allowed and a little longer, so that the release falls at every
    // quarter of a cfg_clk cycle
    for (int step = 0; step < 16; step++) begin
      cfg_reset_during_access(step / 8, 1'b0, 0.7 + 2.5 * step, 20.3 + 2.5 * ((step / 2) % 4), step % 2);
    end
    for (int step = 0; step < 4; step++) begin
      cfg_reset_during_access(step % 2, 1'b1, 0.7 + 3.0 * step, 20.3 + 2.5 * step, step % 2);
    end
    cfg_reset_during_access(1'b0, 1'b0, 13.1, 47.9, 1'b1);
    wait_cycles(500);
    stop_random(3000, "reset_cfg");
  endtask

  // back-invalidation port held not ready
  task automatic test_binv_stall();
    bit [39:0] lines [10];
    bit [39:0] victim_line;
    bit [39:0] addr;
    int        next_tag [NUM_SLICES];
    longint    stalled_at;
    longint    progress;
    exact = 1'b1;
    set_drive(DRIVE_QUEUE);
    set_rsp_ready(READY_HIGH);
    binv_ready_mode = READY_LOW;
    wait_cycles(4);

    // A victim looked up and claimed while its back-invalidation waits
    for (int i = 0; i < 10; i++) lines[i] = line_address(3'd3, 8'd17, 29'(1000 + i));
    for (int i = 0; i < 8; i++) begin
      send(0, lines[i], 7'(8 * i + 1), OP_ADD);
      send(0, lines[i], 7'(8 * ((i + 5) % 16) + 6), OP_ADD);
    end
    send(0, lines[2], 7'(8 * 3), OP_ADD);
    send(0, lines[2], 7'(8 * 4), OP_ADD);
    send(0, lines[2], 7'(8 * 6), OP_ADD);
    for (int i = 0; i < 8; i++) send(0, lines[i ^ 5], 7'(2), OP_LOOKUP);
    wait_idle(500, "binv_stall fill");
    send(0, lines[8], 7'(90), OP_ADD);
    wait_idle(500, "binv_stall evicting ADD");
    victim_line = model.oldest_record(3);
    $display("binv_stall: victim %h waits for binv_ready", victim_line);
    wait_cycles(50);
    if (binv_valid !== 1'b1) fail("binv_valid not raised for the pending eviction");
    send(1, victim_line, 7'(77), OP_LOOKUP);
    wait_idle(500, "binv_stall LOOKUP victim");
    send(2, victim_line, 7'(101), OP_CLAIM);
    wait_idle(500, "binv_stall CLAIM victim");
    send(3, victim_line, 7'(5), OP_LOOKUP);
    wait_idle(500, "binv_stall LOOKUP claimed victim");
    drain_binv("binv_stall victim");
    send(0, victim_line, 7'(6), OP_LOOKUP);
    wait_idle(500, "binv_stall LOOKUP after handshake");

    // ADD stream with binv_ready low: each port owns two slices, so that
    // the order at every slice is known
    for (int s = 0; s < NUM_SLICES; s++) next_tag[s] = 5000;
    rsp_ready_mode[0] = READY_RANDOM;
    for (int i = 0; i < 480; i++) begin
      int slice;
      slice = i % NUM_SLICES;
      addr = line_address(3'(slice), 8'(200 + (i / 8) % 3), 29'(next_tag[slice]));
      next_tag[slice]++;
      send(slice / 2, addr, 7'(below(CORES)), (i % 11 == 0) ? OP_CLAIM : OP_ADD);
      if (i % 7 == 0) send(slice / 2, line_address(3'(slice), 8'(230), 29'(next_tag[slice] + 70000)),
                           7'(below(CORES)), OP_LOOKUP);
    end
    wait_cycles(400);
    progress = accepted_total;
    wait_cycles(200);
    if (accepted_total != progress) fail("requests still taken after 400 cycles with binv_ready low");

    // Back-invalidations must leave with every result port stopped.
    set_rsp_ready(READY_LOW);
    wait_cycles(100);
    stalled_at = binv_total;
    binv_ready_mode = READY_RANDOM;
    wait_cycles(300);
    if (binv_total - stalled_at < 4 * NUM_SLICES) begin
      fail($sformatf("only %0d back-invalidations taken with the result ports stopped",
                     binv_total - stalled_at));
    end
    set_rsp_ready(READY_HIGH);
    wait_idle(5000, "binv_stall stream");
    drain_binv("binv_stall stream");
    for (int s = 0; s < NUM_SLICES; s++) check_pool_free(s, "binv_stall");
    $display("binv_stall: %0d back-invalidations, all as the model expected", binv_total);
  endtask

  // one result port held not ready
  task automatic test_rsp_stall();
    longint other_before;
    longint other_during;
    longint stalled_results;
    longint last_accepts [PORTS];
    longint last_results [PORTS];
    set_rsp_ready(READY_HIGH);
    binv_ready_mode = READY_HIGH;
    start_random(1024, 64, 1'b1, 3);
    wait_cycles(800);
    rsp_ready_mode[1] = READY_LOW;
    wait_cycles(2);
    other_before = results_total - results_port[1];
    stalled_results = results_port[1];
    wait_cycles(40);
    other_during = results_total - results_port[1] - other_before;
    if (other_during < 8) fail($sformatf("other result ports gave only %0d results in the first 40 cycles of the stall",
                                        other_during));
    wait_cycles(1500);
    if (results_port[1] != stalled_results) fail("results taken on a port held not ready");
    for (int p = 0; p < PORTS; p++) begin
      last_accepts[p] = accepted_port[p];
      last_results[p] = results_port[p];
    end
    wait_cycles(100);
    $display("rsp_stall: other ports gave %0d results in the first 40 cycles of the stall", other_during);
    for (int p = 0; p < PORTS; p++) begin
      $display("rsp_stall: port %0d took %0d requests and gave %0d results in the last 100 of 1540 cycles", p,
               accepted_port[p] - last_accepts[p], results_port[p] - last_results[p]);
    end
    rsp_ready_mode[1] = READY_HIGH;
    wait_cycles(200);
    stop_random(3000, "rsp_stall");
  endtask

  // Resets the filter and releases rst_n so that the STATUS read that follows
  // takes its reg_req at the cfg_clk edge just before clk edge edge_number,
  // counted from the rst_n rise.
  task automatic init_done_probe(int edge_number, output bit done);
    longint    period_ps;
    longint    cfg_period_ps;
    longint    take_ps;
    longint    first_edge;
    longint    release_ps;
    longint    now_ps;
    real       now;
    bit [31:0] rdata;
    bit        error;
    period_ps = longint'(period_ns * 1000.0);
    cfg_period_ps = longint'(cfg_period_ns * 1000.0);
    @(negedge clk);
    rst_n = 1'b0;
    forget_flights();
    wait_cycles(4);

    // a cfg_clk rising edge far enough ahead and clear of the clk edges,
    // which rise at period/2 + k * period
    @(negedge cfg_clk);
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    take_ps = now_ps + cfg_period_ps / 2 + cfg_period_ps * ((edge_number * period_ps) / cfg_period_ps + 2);
    first_edge = (take_ps - period_ps / 2) / period_ps + 1;
    while (period_ps / 2 + first_edge * period_ps - take_ps < 100 ||
           take_ps - (period_ps / 2 + (first_edge - 1) * period_ps) < 100) begin
      take_ps += cfg_period_ps;
      first_edge = (take_ps - period_ps / 2) / period_ps + 1;
    end

    // rst_n rises at the falling edge before clk edge first_edge - edge_number + 1
    release_ps = (first_edge - edge_number + 1) * period_ps;
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    #((release_ps - now_ps) / 1000.0);
    rst_n = 1'b1;
    release_cycle = cycle;
    first_accept_after_release = -1;

    // reg_req rises at the falling cfg_clk edge before take_ps
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    #((take_ps - cfg_period_ps / 2 - 1000 - now_ps) / 1000.0);
    reg_write = 1'b0;
    reg_addr = REG_STATUS;
    fork
      reg_issue(rdata, error);
      begin
        #((cfg_period_ps / 2 + 1001) / 1000.0);
        if (cycle - release_cycle != edge_number - 1) begin
          fail($sformatf("STATUS probe: reg_req taken after clk edge %0d, not %0d", cycle - release_cycle,
                         edge_number - 1));
        end
      end
    join
    if (error) fail("STATUS read after rst_n refused");
    done = rdata[0];
  endtask

  // registers
  task automatic test_regs();
    bit [31:0] rdata;
    bit        error;
    bit        done;
    bit [39:0] addr;
    int        reserved;

    // A write that reaches the block while rst_n is low is refused, so
    // tracking cannot come on behind the reset.
    rst_n = 1'b0;
    forget_flights();
    wait_cycles(5);
    reg_access(1'b1, REG_CTRL, 32'h1, rdata, error);
    if (error !== 1'b1 || rdata !== '0) fail($sformatf("CTRL write during rst_n gave error %0d data %h", error, rdata));
    release_rst_n();

    // initialization seen in STATUS
    reg_read(REG_STATUS, rdata);
    if (rdata[0] !== 1'b0) fail($sformatf("STATUS %h shows INIT_DONE right after reset", rdata));
    reg_expect(REG_POOL_FREE + 16'd12, 32'd512, "POOL_FREE during initialization");
    wait_init_done();
    reg_expect(REG_STATUS, 32'h1, "STATUS after initialization");
    reg_expect(REG_ID, BLOCK_ID, "ID");
    reg_expect(REG_CTRL, 32'h0, "CTRL reset value");
    reg_expect(REG_OPCODE_ERRORS, 32'h0, "OPCODE_ERRORS reset value");
    reg_expect(REG_PARITY_ERRORS, 32'h0, "PARITY_ERRORS reset value");
    for (int s = 0; s < NUM_SLICES; s++) reg_expect(REG_POOL_FREE + 16'(4 * s), 32'd512, "POOL_FREE reset value");

    // CTRL
    reg_write_ok(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'hF, "CTRL with every bit written");
    reg_write_ok(REG_CTRL, 32'h0000_0006);
    reg_expect(REG_CTRL, 32'h6, "CTRL");
    set_tracking();
    reg_expect(REG_CTRL, 32'h1, "CTRL with tracking on");

    // read-only registers refuse writes and keep their value
    reg_expect_error(1'b1, REG_ID, "ID write");
    reg_expect_error(1'b1, REG_STATUS, "STATUS write");
    for (int s = 0; s < NUM_SLICES; s++) reg_expect_error(1'b1, REG_POOL_FREE + 16'(4 * s), "POOL_FREE write");
    reg_expect(REG_ID, BLOCK_ID, "ID after write");
    reg_expect(REG_STATUS, 32'h1, "STATUS after write");

    // unmapped addresses
    reg_expect_error(1'b0, 16'h0014, "unmapped read");
    reg_expect_error(1'b1, 16'h0014, "unmapped write");
    reg_expect_error(1'b0, 16'h001C, "unmapped read");
    reg_expect_error(1'b0, 16'h0040, "unmapped read");
    reg_expect_error(1'b1, 16'h0040, "unmapped write");
    reg_expect_error(1'b0, 16'h0104, "unmapped read");
    reg_expect_error(1'b1, 16'h8004, "unmapped write");
    reg_expect_error(1'b0, 16'hFFFC, "unmapped read");
    reg_expect_error(1'b0, 16'h0006, "unaligned read");
    reg_expect_error(1'b1, 16'h0005, "unaligned write");
    reg_expect(REG_CTRL, 32'h1, "CTRL after refused writes");

    // reserved opcodes counted, answered as LOOKUP
    exact = 1'b1;
    set_drive(DRIVE_QUEUE);
    reserved = 0;
    for (int i = 0; i < 12; i++) begin
      addr = line_address(3'(i % 8), 8'(i), 29'(7));
      send(i % PORTS, addr, 7'(i * 9), OP_ADD);
      wait_idle(200, "regs ADD");
      send((i + 1) % PORTS, addr, 7'(i), (i % 2) ? 3'd7 : 3'd6);
      send((i + 2) % PORTS, line_address(3'(i % 8), 8'(i), 29'(8)), 7'(i), 3'd6);
      reserved += 2;
      wait_idle(200, "regs reserved");
    end
    reg_expect(REG_OPCODE_ERRORS, 32'(reserved), "OPCODE_ERRORS");
    if (model.opcode_errors != reserved) fail("model count of reserved opcodes");
    reg_write_ok(REG_OPCODE_ERRORS, 32'h1234_5678);
    reg_expect(REG_OPCODE_ERRORS, 32'h0, "OPCODE_ERRORS after write");
    reg_write_ok(REG_PARITY_ERRORS, 32'h5);
    reg_expect(REG_PARITY_ERRORS, 32'h0, "PARITY_ERRORS after write");
    for (int s = 0; s < NUM_SLICES; s++) check_pool_free(s, "regs");
    reg_expect(REG_STATUS, 32'h1, "STATUS at the end");

    // INIT_DONE seen from edge INIT_DONE_EDGES on, and not one edge before
    init_done_probe(INIT_DONE_EDGES - 1, done);
    if (done) fail($sformatf("STATUS read at edge %0d after the rst_n rise shows INIT_DONE", INIT_DONE_EDGES - 1));
    init_done_probe(INIT_DONE_EDGES, done);
    if (!done) fail($sformatf("STATUS read at edge %0d after the rst_n rise lacks INIT_DONE", INIT_DONE_EDGES));
  endtask

  // directed: exact results against the model on one port

  int directed_tag = 20000;

  function automatic bit [39:0] fresh_line(int slice, int set);
    directed_tag++;
    return line_address(3'(slice), 8'(set), 29'(directed_tag));
  endfunction

  task automatic sync(string what);
    wait_idle(3000, what);
  endtask

  // Builds a line in a given form: 0 miss, 1 fine, 2 coarse.
  task automatic build_line(bit [39:0] addr, int form);
    if (form >= 1) begin
      send(0, addr, 7'd19, OP_ADD);
      send(0, addr, 7'd42, OP_ADD);
      send(0, addr, 7'd43, OP_ADD);
    end
    if (form == 2) begin
      send(0, addr, 7'd8, OP_ADD);
      send(0, addr, 7'd60, OP_ADD);
      send(0, addr, 7'd127, OP_ADD);
    end
  endtask

  task automatic test_directed();
    bit [39:0] addr;
    bit [39:0] set_lines [12];
    bit [39:0] pool_lines [$];
    bit [6:0]  cores [4] = '{7'd42, 7'd44, 7'd1, 7'd127};
    bit [31:0] rdata;
    int        reserved;
    int        slice;
    int        pick;
    int        last_fine;
    bit [127:0] four;
    exact = 1'b1;
    set_drive(DRIVE_QUEUE);
    set_rsp_ready(READY_RANDOM);
    binv_ready_mode = READY_LOW;
    wait_cycles(4);

    // every opcode in every form, with a core of a listed cluster, another
    // core of a listed cluster, a core of an unlisted cluster and core 127
    reserved = 0;
    for (int op = 0; op < 8; op++) begin
      for (int form = 0; form < 3; form++) begin
        for (int variant = 0; variant < 4; variant++) begin
          slice = (op + form + variant) % NUM_SLICES;
          addr = fresh_line(slice, 8 * op + 2 * form + (variant % 2));
          build_line(addr, form);
          send(0, addr, cores[variant], 3'(op));
          send(0, addr, 7'd5, OP_LOOKUP);
          send(0, addr, 7'd5, OP_LOOKUP);
          if (op >= 6) reserved++;
        end
      end
      sync("opcode table");
    end

    // ADD by a listed core, REMOVE on a miss, REMOVE then REMOVE_LAST
    addr = fresh_line(1, 100);
    send_stated(0, addr, 7'd19, OP_ADD, 1'b0, '0);
    send_stated(0, addr, 7'd19, OP_ADD, 1'b1, core_mask(7'd19));
    send_stated(0, addr, 7'd19, OP_REMOVE, 1'b1, core_mask(7'd19));
    send_stated(0, addr, 7'd19, OP_LOOKUP, 1'b1, '0);
    send_stated(0, addr, 7'd20, OP_ADD, 1'b1, '0);
    send_stated(0, addr, 7'd20, OP_REMOVE_LAST, 1'b1, core_mask(7'd20));
    send_stated(0, addr, 7'd19, OP_LOOKUP, 1'b0, '0);
    send_stated(0, fresh_line(1, 100), 7'd3, OP_REMOVE, 1'b0, '0);
    send_stated(0, fresh_line(1, 100), 7'd3, OP_REMOVE_LAST, 1'b0, '0);
    send_stated(0, fresh_line(1, 100), 7'd3, OP_FLUSH, 1'b0, '0);

    // fourth and fifth cluster, then coarse REMOVE_LAST down to free
    addr = fresh_line(2, 101);
    four = '0;
    for (int c = 0; c < 4; c++) begin
      send(0, addr, 7'(8 * c + c), OP_ADD);
      four |= core_mask(7'(8 * c + c));
    end
    send_stated(0, addr, 7'd0, OP_LOOKUP, 1'b1, four);
    send_stated(0, addr, 7'(8 * 9 + 7), OP_ADD, 1'b1, four);
    send_stated(0, addr, 7'd0, OP_LOOKUP, 1'b1, {{6{8'h00}}, 8'hFF, {5{8'h00}}, {4{8'hFF}}});
    send_stated(0, addr, 7'(8 * 3 + 1), OP_REMOVE, 1'b1, {{6{8'h00}}, 8'hFF, {5{8'h00}}, {4{8'hFF}}});
    send_stated(0, addr, 7'd0, OP_LOOKUP, 1'b1, {{6{8'h00}}, 8'hFF, {5{8'h00}}, {4{8'hFF}}});
    for (int c = 0; c < 4; c++) send(0, addr, 7'(8 * c + 2), OP_REMOVE_LAST);
    send_stated(0, addr, 7'd0, OP_LOOKUP, 1'b1, {{6{8'h00}}, 8'hFF, {9{8'h00}}});
    send_stated(0, addr, 7'(8 * 9), OP_REMOVE_LAST, 1'b1, {{6{8'h00}}, 8'hFF, {9{8'h00}}});
    send_stated(0, addr, 7'd0, OP_LOOKUP, 1'b0, '0);
    sync("coarse");
    for (int s = 0; s < NUM_SLICES; s++) check_pool_free(s, "after the opcode table");

    // CLAIM by core 0, ADD by core 8, CLAIM by core 16 names cores 0 and 8
    addr = fresh_line(4, 102);
    send_stated(0, addr, 7'd0, OP_CLAIM, 1'b0, '0);
    send_stated(0, addr, 7'd8, OP_ADD, 1'b1, core_mask(7'd0));
    send_stated(0, addr, 7'd16, OP_CLAIM, 1'b1, core_mask(7'd0) | core_mask(7'd8));
    send_stated(0, addr, 7'd17, OP_LOOKUP, 1'b1, core_mask(7'd16));
    sync("CLAIM, ADD, CLAIM");

    // reserved opcodes counted
    reg_expect(REG_OPCODE_ERRORS, 32'(model.opcode_errors), "OPCODE_ERRORS after the opcode table");
    if (model.opcode_errors != reserved) fail("model count of reserved opcodes in the opcode table");

    // a set filling and evicting by pseudo-LRU, with touches between
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 12; i++) set_lines[i] = line_address(3'd2, 8'(40 + round), 29'(300 + i));
      for (int i = 0; i < 8; i++) send(0, set_lines[i], 7'(8 * i + round), OP_ADD);
      for (int e = 0; e < 3; e++) begin
        for (int t = 0; t < 3 + round; t++) begin
          pick = below(8 + e);
          send(0, set_lines[pick], 7'(below(CORES)), OP_LOOKUP);
        end
        if (round % 3 == 2 && e == 1) begin
          pick = below(8);
          send(0, set_lines[pick], 7'(below(CORES)), OP_FLUSH);
        end
        send(0, set_lines[8 + e], 7'(below(CORES)), (e == 2) ? OP_CLAIM : OP_ADD);
      end
      for (int i = 0; i < 11; i++) send(0, set_lines[i], 7'd9, OP_LOOKUP);
      sync("pseudo-LRU round");
      drain_binv("pseudo-LRU round");
      for (int i = 0; i < 11; i++) send(0, set_lines[i], 7'd9, OP_LOOKUP);
      sync("pseudo-LRU after handshakes");
    end

    // pool exhaustion in slice 1: more than 512 fine entries
    // The ADD that takes the last free block and the one after it are sent
    // alone, with POOL_FREE read on both sides, so that a slice that runs out
    // early or late is caught at the request where it happens.
    check_pool_free(1, "before the pool fill");
    last_fine = model.slices[1].free_count - 1;
    if (last_fine < 0 || last_fine > 538) fail($sformatf("pool fill starts with %0d free blocks", last_fine + 1));
    $display("directed: slice 1 has %0d free blocks, so ADD %0d of the pool fill starts coarse", last_fine + 1,
             last_fine + 1);
    for (int i = 0; i < 540; i++) begin
      addr = fresh_line(1, 128 + (i % 128));
      pool_lines.push_back(addr);
      if (i == last_fine || i == last_fine + 1) begin
        sync("pool fill");
        pool_free_is(1, (i == last_fine) ? 1 : 0, $sformatf("before ADD %0d of the pool fill", i));
        send_stated(0, addr, 7'(i % CORES), OP_ADD, 1'b0, '0);
        send_stated(0, addr, 7'd0, OP_LOOKUP, 1'b1,
                    (i == last_fine) ? core_mask(7'(i % CORES)) : cluster_mask(7'(i % CORES)));
        sync("pool boundary");
        pool_free_is(1, 0, $sformatf("after ADD %0d of the pool fill", i));
      end else begin
        send(0, addr, 7'(i % CORES), OP_ADD);
      end
      if (i % 64 == 0) sync("pool fill");
    end
    sync("pool fill");
    check_pool_free(1, "pool exhausted");
    if (model.slices[1].free_count != 0) fail("pool exhaustion setup left free blocks in the model");
    send_stated(0, pool_lines[539], 7'd0, OP_LOOKUP, 1'b1, cluster_mask(7'(539 % CORES)));
    for (int i = 500; i < 540; i += 5) begin
      send(0, pool_lines[i], 7'd0, OP_LOOKUP);
      send(0, pool_lines[i], 7'd77, OP_ADD);
      send(0, pool_lines[i], 7'd3, OP_LOOKUP);
    end
    send(0, pool_lines[530], 7'd66, OP_CLAIM);
    send(0, pool_lines[530], 7'd3, OP_LOOKUP);
    sync("coarse entries without blocks");
    for (int i = 0; i < 40; i += 4) send(0, pool_lines[i], 7'd0, OP_FLUSH);
    send(0, pool_lines[535], 7'd66, OP_CLAIM);
    send(0, pool_lines[535], 7'd3, OP_LOOKUP);
    send(0, fresh_line(1, 140), 7'd12, OP_ADD);
    sync("blocks freed");
    check_pool_free(1, "after freeing blocks");

    // fine victim taken over while the pool is short
    for (int i = 0; i < 12; i++) set_lines[i] = fresh_line(1, 110);
    for (int i = 0; i < 8; i++) send(0, set_lines[i], 7'(8 * i + 3), OP_ADD);
    for (int i = 4; i < 8; i++) send(0, set_lines[i], 7'd1, OP_LOOKUP);
    send(0, set_lines[8], 7'd50, OP_ADD);
    send(0, set_lines[8], 7'd51, OP_LOOKUP);
    sync("takeover");
    drain_binv("takeover");
    check_pool_free(1, "after takeover");
    for (int s = 0; s < NUM_SLICES; s++) check_pool_free(s, "before parity");

    // parity: tag in slice 5, vector in slice 6, pool in slice 7
    test_parity();
  endtask

  task automatic inject(bit [3:0] ctrl);
    reg_write_ok(REG_CTRL, {28'd0, ctrl});
    model.set_inject(ctrl[3:1]);
  endtask

  task automatic test_parity();
    int        cleared_at;
    bit [39:0] a5;
    bit [39:0] b5;
    bit [39:0] a6;
    bit [39:0] b6;
    bit [39:0] d6;
    bit [39:0] a7;
    bit [39:0] b7;
    bit [39:0] addr;
    reg_expect(REG_PARITY_ERRORS, 32'h0, "PARITY_ERRORS before injection");
    a5 = fresh_line(5, 180);
    b5 = fresh_line(5, 181);
    a6 = fresh_line(6, 180);
    b6 = fresh_line(6, 180);
    d6 = fresh_line(6, 182);
    a7 = fresh_line(7, 180);
    b7 = fresh_line(7, 180);
    send(0, b5, 7'd33, OP_ADD);
    send(0, b6, 7'd33, OP_ADD);
    send(0, d6, 7'd34, OP_ADD);
    send(0, b7, 7'd33, OP_ADD);
    sync("parity setup");

    // tag
    inject(4'b0011);
    send(0, a5, 7'd20, OP_ADD);
    sync("tag injection");
    inject(4'b0001);
    send_stated(0, b5, 7'd1, OP_LOOKUP, 1'b1, core_mask(7'd33));
    send_stated(0, a5, 7'd1, OP_LOOKUP, 1'b1, ALL_MASK);
    send_stated(0, b5, 7'd1, OP_LOOKUP, 1'b1, ALL_MASK);
    send_stated(0, line_address(3'd4, 8'd180, 29'd5), 7'd1, OP_LOOKUP, 1'b0, '0);
    sync("tag error");

    // vector
    inject(4'b0101);
    send(0, a6, 7'd20, OP_ADD);
    sync("vector injection");
    inject(4'b0001);
    send_stated(0, b6, 7'd1, OP_LOOKUP, 1'b1, ALL_MASK);
    send_stated(0, d6, 7'd1, OP_LOOKUP, 1'b1, ALL_MASK);
    sync("vector error");

    // pool: only a request that uses the block sees it
    inject(4'b1001);
    send(0, a7, 7'd20, OP_ADD);
    sync("pool injection");
    inject(4'b0001);
    send_stated(0, b7, 7'd1, OP_LOOKUP, 1'b1, core_mask(7'd33));
    send_stated(0, a7, 7'd1, OP_LOOKUP, 1'b1, ALL_MASK);
    send_stated(0, b7, 7'd1, OP_LOOKUP, 1'b1, ALL_MASK);
    sync("pool error");

    parity_count_holds(model.parity_events(), "PARITY_ERRORS");
    reg_expect(REG_STATUS, {16'd0, model.parity_flags(), 8'h01}, "STATUS parity flags");
    if (model.parity_flags() != 8'hE0) fail($sformatf("model parity flags %h, expected e0", model.parity_flags()));

    // evictions of a slice with the flag set report all cores
    for (int i = 0; i < 9; i++) send(0, fresh_line(5, 190), 7'(i), OP_ADD);
    sync("eviction after parity error");
    drain_binv("eviction after parity error");
    reg_write_ok(REG_PARITY_ERRORS, 32'h0);
    reg_expect(REG_PARITY_ERRORS, 32'h0, "PARITY_ERRORS after write");
    reg_expect(REG_STATUS, {16'd0, model.parity_flags(), 8'h01}, "STATUS flags stay");

    // counting again from the write, on requests that read the bad words
    cleared_at = model.parity_events();
    reg_expect(REG_PARITY_ERRORS, 32'h0, "PARITY_ERRORS read again after write");
    send(0, a5, 7'd2, OP_LOOKUP);
    send(0, a5, 7'd3, OP_LOOKUP);
    send(0, b6, 7'd2, OP_LOOKUP);
    send(0, a7, 7'd2, OP_LOOKUP);
    send(0, b7, 7'd2, OP_LOOKUP);
    sync("parity errors after the clear");
    if (model.parity_events() - cleared_at < 3) fail("too few parity errors after the clear");
    parity_count_holds(model.parity_events() - cleared_at, "PARITY_ERRORS after the clear");
    reg_write_ok(REG_PARITY_ERRORS, 32'hFFFF_FFFF);
    reg_expect(REG_PARITY_ERRORS, 32'h0, "PARITY_ERRORS after the second write");
    wait_cycles(100);
    reg_expect(REG_PARITY_ERRORS, 32'h0, "PARITY_ERRORS idle after the second write");
    for (int s = 0; s < NUM_SLICES; s++) check_pool_free(s, "after parity");
  endtask

  // The count stays as it is through other accesses and idle cycles.
  task automatic parity_count_holds(int count, string what);
    reg_expect(REG_PARITY_ERRORS, 32'(count), what);
    reg_expect(REG_PARITY_ERRORS, 32'(count), {what, ", read again"});
    reg_expect(REG_CTRL, 32'h1, {what, ", CTRL"});
    reg_expect(REG_PARITY_ERRORS, 32'(count), {what, ", after a CTRL read"});
    reg_write_ok(REG_CTRL, 32'h1);
    wait_cycles(100);
    reg_expect(REG_PARITY_ERRORS, 32'(count), {what, ", after a CTRL write and idle cycles"});
    reg_write_ok(REG_OPCODE_ERRORS, 32'h0);
    model.opcode_errors = 0;
    reg_expect(REG_OPCODE_ERRORS, 32'h0, {what, ", OPCODE_ERRORS cleared"});
    reg_expect(REG_PARITY_ERRORS, 32'(count), {what, ", after OPCODE_ERRORS was cleared"});
    reg_expect(REG_ID, BLOCK_ID, {what, ", ID"});
    wait_cycles(100);
    reg_expect(REG_PARITY_ERRORS, 32'(count), {what, ", after a read and idle cycles"});
  endtask

  // Model cases: every counterexample run of the protocol and pipeline
  // models, on a set of eight ways. Results are checked against the
  // reference model, against the true holders and, where the run names them,
  // against values worked out by hand.

  bit [39:0] way_line [WAYS];

  function automatic bit [6:0] filler_core(int way);
    return 7'(32 + 9 * way);
  endfunction

  // coarse fillers also hold clusters 12 to 15
  function automatic bit [127:0] filler_mask(int way, bit coarse);
    if (coarse) return cluster_mask(filler_core(way)) | {32'hFFFF_FFFF, 96'd0};
    return core_mask(filler_core(way));
  endfunction

  // Allocates ways first to 7 of an empty set in way order, so that the
  // next victims, with no other touch, are ways 0, 4, 2, 6 and 1.
  task automatic fill_ways(int port, int slice, int set, int first, bit [7:0] coarse);
    for (int way = first; way < WAYS; way++) begin
      way_line[way] = fresh_line(slice, set);
      send(port, way_line[way], filler_core(way), OP_ADD);
      if (coarse[way]) begin
        for (int cluster = 12; cluster < 16; cluster++) send(port, way_line[way], 7'(8 * cluster + 2), OP_ADD);
      end
    end
  endtask

  task automatic begin_case(string run, string what);
    case_label = run;
    case_errors = errors;
    cases_run++;
    $display("model case %s: %s", run, what);
  endtask

  task automatic end_case();
    foreach (stated_binv[addr]) fail($sformatf("no back-invalidation of %h came out", addr));
    stated_binv.delete();
    set_rsp_ready(READY_HIGH);
    binv_ready_mode = READY_LOW;
    $display("model case %s: done at cycle %0d, %0d errors", case_label, cycle, errors - case_errors);
    case_label = "";
  endtask

  // taken by its port and not answered yet
  function automatic void expect_waiting(bit [39:0] addr, bit [6:0] core, bit [2:0] op);
    bit found;
    found = 1'b0;
    if (flights.exists(addr)) begin
      for (int i = 0; i < flights[addr].size(); i++) begin
        if (flights[addr][i].core == core && flights[addr][i].op == op) found = 1'b1;
      end
    end
    if (!found) fail($sformatf("%s is not waiting inside the filter", describe(addr, core, op)));
  endfunction

  function automatic longint result_time(bit [39:0] addr, bit [6:0] core, bit [2:0] op);
    if (!result_cycle.exists({addr, core, op})) return -1;
    return result_cycle[{addr, core, op}];
  endfunction

  function automatic longint binv_time(bit [39:0] addr);
    if (!binv_cycle.exists(addr)) return -1;
    return binv_cycle[addr];
  endfunction

  function automatic void expect_binv_offered(bit [39:0] addr);
    if (binv_valid !== 1'b1 || binv_addr !== addr) begin
      fail($sformatf("binv_ offers %h (valid %b), not the pending eviction of %h", binv_addr, binv_valid, addr));
    end
  endfunction

  task automatic pool_free_is(int slice, int expected, string what);
    if (model.slices[slice].free_count != expected) begin
      fail($sformatf("%s: model POOL_FREE[%0d] is %0d, worked out as %0d", what, slice,
                     model.slices[slice].free_count, expected));
    end
    reg_expect(REG_POOL_FREE + 16'(4 * slice), 32'(expected), $sformatf("%s, POOL_FREE[%0d]", what, slice));
  endtask

  // software flush of every cache
  function automatic void software_flush();
    for (int i = 0; i < footprint_lines; i++) holders[i] = '0;
    held_since.delete();
  endfunction

  task automatic case_protocol_1();
    bit [39:0] x;
    begin_case("protocol 1.0", "CLAIM of a line the filter does not hold keeps the claimer (also protocol 1.1 and 1.2)");
    binv_ready_mode = READY_HIGH;
    fill_ways(0, 1, 10, 0, 8'h00);
    x = fresh_line(1, 10);
    stated_binv[way_line[0]] = filler_mask(0, 1'b0);
    send_stated(0, x, 7'd9, OP_CLAIM, 1'b0, '0);
    send_stated(0, x, 7'd1, OP_LOOKUP, 1'b1, core_mask(7'd9));
    send_stated(0, x, 7'd0, OP_ADD, 1'b1, core_mask(7'd9));
    send_stated(0, x, 7'd0, OP_CLAIM, 1'b1, core_mask(7'd0) | core_mask(7'd9));
    send_stated(0, x, 7'd1, OP_LOOKUP, 1'b1, core_mask(7'd0));
    sync("protocol 1.0");
    drain_binv("protocol 1.0");
    end_case();
  endtask

  task automatic case_protocol_2();
    bit [39:0] x;
    bit [39:0] y;
    begin_case("protocol 2.0", "an evicted line is visible until its handshake and gone after it");
    binv_ready_mode = READY_LOW;
    y = fresh_line(2, 20);
    x = fresh_line(2, 20);
    send_stated(0, y, 7'd9, OP_ADD, 1'b0, '0);
    fill_ways(0, 2, 20, 1, 8'h00);
    send_stated(0, x, 7'd8, OP_ADD, 1'b0, '0);
    sync("protocol 2.0 eviction");
    wait_cycles(30);
    expect_binv_offered(y);
    send_stated(1, y, 7'd0, OP_LOOKUP, 1'b1, cluster_mask(7'd9));
    sync("protocol 2.0 before the handshake");
    stated_binv[y] = core_mask(7'd9);
    drain_binv("protocol 2.0");
    send_stated(1, y, 7'd0, OP_LOOKUP, 1'b0, '0);
    sync("protocol 2.0 after the handshake");
    end_case();
  endtask

  task automatic case_protocol_3();
    bit [39:0] x;
    bit [39:0] y;
    begin_case("protocol 3.0", "LOOKUP and CLAIM of a line whose back-invalidation waits");
    binv_ready_mode = READY_LOW;
    y = fresh_line(3, 30);
    x = fresh_line(3, 30);
    send_stated(0, y, 7'd9, OP_ADD, 1'b0, '0);
    fill_ways(0, 3, 30, 1, 8'h00);
    send_stated(0, x, 7'd8, OP_ADD, 1'b0, '0);
    send_stated(0, y, 7'd0, OP_LOOKUP, 1'b1, cluster_mask(7'd9));
    send_stated(0, y, 7'd0, OP_CLAIM, 1'b1, cluster_mask(7'd9));

    // The CLAIM allocates way 4 for Y. The entry and the record both count.
    send_stated(0, y, 7'd1, OP_LOOKUP, 1'b1, cluster_mask(7'd0) | cluster_mask(7'd9));
    sync("protocol 3.0 before the handshakes");
    stated_binv[y] = core_mask(7'd9);
    stated_binv[way_line[4]] = filler_mask(4, 1'b0);
    drain_binv("protocol 3.0");
    send_stated(0, y, 7'd1, OP_LOOKUP, 1'b1, core_mask(7'd0));
    sync("protocol 3.0 after the handshakes");
    end_case();
  endtask

  task automatic case_protocol_4();
    bit [39:0] y;
    bit [39:0] z;
    begin_case("protocol 4.0", "after rst_n alone every result names all cores until TRACK_EN is set");
    binv_ready_mode = READY_HIGH;
    fill_ways(0, 4, 40, 0, 8'h00);
    y = fresh_line(4, 40);
    z = fresh_line(4, 41);
    stated_binv[way_line[0]] = filler_mask(0, 1'b0);
    send_stated(0, y, 7'd9, OP_ADD, 1'b0, '0);
    send_stated(0, y, 7'd1, OP_LOOKUP, 1'b1, core_mask(7'd9));
    sync("protocol 4.0 before the reset");
    drain_binv("protocol 4.0");
    pulse_rst_n("protocol 4.0, core 9 holds Y");
    release_rst_n();
    wait_init_done();
    send_stated(0, y, 7'd1, OP_LOOKUP, 1'b1, ALL_MASK);
    sync("protocol 4.0 after the reset");

    // Z is read after the cache flush and before TRACK_EN is set, so the
    // filter must hold it.
    software_flush();
    send_stated(0, z, 7'd20, OP_ADD, 1'b1, ALL_MASK);
    wait_cycles(100);
    send_stated(0, y, 7'd2, OP_LOOKUP, 1'b1, ALL_MASK);
    sync("protocol 4.0 with tracking off");
    set_tracking();
    send_stated(0, y, 7'd1, OP_LOOKUP, 1'b0, '0);
    send_stated(0, z, 7'd1, OP_LOOKUP, 1'b1, core_mask(7'd20));
    sync("protocol 4.0 with tracking on");
    end_case();
  endtask

  // Fills the eviction queue of a slice. X evicts Y from way 0, and three
  // more lines evict ways 4, 2 and 6.
  task automatic evict_four(int slice, int set, bit [39:0] y, bit [39:0] x, bit [6:0] x_core);
    send_stated(0, y, 7'd9, OP_ADD, 1'b0, '0);
    fill_ways(0, slice, set, 1, 8'h00);
    send_stated(0, x, x_core, OP_ADD, 1'b0, '0);
    for (int i = 0; i < 3; i++) send_stated(0, fresh_line(slice, set), 7'(16 + i), OP_ADD, 1'b0, '0);
    sync("eviction queue filled");
    stated_binv[y] = core_mask(7'd9);
    stated_binv[way_line[4]] = filler_mask(4, 1'b0);
    stated_binv[way_line[2]] = filler_mask(2, 1'b0);
    stated_binv[way_line[6]] = filler_mask(6, 1'b0);
  endtask

  task automatic case_protocol_5();
    bit [39:0] x;
    bit [39:0] y;
    bit [39:0] other;
    begin_case("protocol 5.0", "an ADD that hits waits for an eviction entry, and the handshake frees it");
    binv_ready_mode = READY_LOW;
    y = fresh_line(5, 50);
    x = fresh_line(5, 50);
    other = fresh_line(6, 50);
    evict_four(5, 50, y, x, 7'd9);
    send_stated(0, x, 7'd8, OP_ADD, 1'b1, core_mask(7'd9));
    send(0, y, 7'd8, OP_LOOKUP);
    send_stated(0, other, 7'd8, OP_LOOKUP, 1'b0, '0);
    wait_cycles(200);
    expect_waiting(x, 7'd8, OP_ADD);
    expect_waiting(y, 7'd8, OP_LOOKUP);
    if (result_time(other, 7'd8, OP_LOOKUP) < 0) fail("a LOOKUP of another slice behind them on port 0 waits too");
    expect_binv_offered(y);

    // back-invalidations taken without waiting
    drain_binv("protocol 5.0");
    sync("protocol 5.0 after the handshakes");
    if (!(binv_time(y) < result_time(x, 7'd8, OP_ADD) &&
          result_time(x, 7'd8, OP_ADD) < result_time(y, 7'd8, OP_LOOKUP))) begin
      fail($sformatf("handshake of Y at cycle %0d, ADD X result at %0d, LOOKUP Y result at %0d", binv_time(y),
                     result_time(x, 7'd8, OP_ADD), result_time(y, 7'd8, OP_LOOKUP)));
    end
    end_case();
  endtask

  task automatic case_protocol_6();
    bit [39:0] x;
    bit [39:0] y;
    begin_case("protocol 6.0", "a REMOVE behind an ADD that waits for an eviction entry stays behind it");
    binv_ready_mode = READY_LOW;
    y = fresh_line(6, 60);
    x = fresh_line(6, 60);
    evict_four(6, 60, y, x, 7'd8);
    send(0, y, 7'd8, OP_ADD);
    send_stated(0, y, 7'd9, OP_REMOVE, 1'b1, core_mask(7'd8));
    wait_cycles(200);
    expect_waiting(y, 7'd8, OP_ADD);
    expect_waiting(y, 7'd9, OP_REMOVE);

    // ADD Y evicts way 1
    stated_binv[way_line[1]] = filler_mask(1, 1'b0);
    drain_binv("protocol 6.0");
    sync("protocol 6.0 after the handshakes");
    if (!(binv_time(y) < result_time(y, 7'd8, OP_ADD) &&
          result_time(y, 7'd8, OP_ADD) < result_time(y, 7'd9, OP_REMOVE))) begin
      fail($sformatf("handshake of Y at cycle %0d, ADD Y result at %0d, REMOVE Y result at %0d", binv_time(y),
                     result_time(y, 7'd8, OP_ADD), result_time(y, 7'd9, OP_REMOVE)));
    end
    end_case();
  endtask

  task automatic case_protocol_7();
    bit [39:0] x;
    bit [39:0] y;
    int        waited;
    begin_case("protocol 7.0", "the eviction of a line claimed by core 8 names core 8, whose grant is still held");
    binv_ready_mode = READY_HIGH;
    y = fresh_line(1, 70);
    x = fresh_line(1, 70);
    send_stated(1, y, 7'd9, OP_ADD, 1'b0, '0);
    sync("protocol 7.0 ADD");

    // Core 8's grant is the CLAIM's result, held at rsp1 while Y is evicted.
    rsp_ready_mode[1] = READY_LOW;
    send_stated(1, y, 7'd8, OP_CLAIM, 1'b1, core_mask(7'd9));
    waited = 0;
    while (!(rsp_valid[1] === 1'b1 && rsp_addr[1] === y) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (waited == 200) fail("the CLAIM of Y never reached rsp1");
    fill_ways(0, 1, 70, 1, 8'h00);
    stated_binv[y] = core_mask(7'd8);
    send_stated(0, x, 7'd9, OP_ADD, 1'b0, '0);
    waited = 0;
    while (binv_time(y) < 0 && waited < 500) begin
      @(negedge clk);
      waited++;
    end
    expect_waiting(y, 7'd8, OP_CLAIM);
    rsp_ready_mode[1] = READY_HIGH;
    sync("protocol 7.0 eviction");
    if (!(binv_time(y) >= 0 && binv_time(y) < result_time(y, 7'd8, OP_CLAIM))) begin
      fail($sformatf("handshake of Y at cycle %0d, CLAIM result at %0d", binv_time(y),
                     result_time(y, 7'd8, OP_CLAIM)));
    end

    // Core 8 was invalidated before its fill, so the home agent claims again.
    stated_binv[way_line[4]] = filler_mask(4, 1'b0);
    send_stated(1, y, 7'd8, OP_CLAIM, 1'b0, '0);
    send_stated(1, y, 7'd1, OP_LOOKUP, 1'b1, core_mask(7'd8));
    sync("protocol 7.0 CLAIM again");
    drain_binv("protocol 7.0");
    end_case();
  endtask

  task automatic case_protocol_8();
    bit [39:0] y;
    bit [39:0] lines [4];
    longint    results_before;
    begin_case("protocol 8.0", "results held at rsp0 across rst_n alone never come out");
    binv_ready_mode = READY_HIGH;
    fill_ways(1, 2, 80, 0, 8'h00);
    sync("protocol 8.0 fill");
    y = fresh_line(2, 80);
    for (int i = 0; i < 4; i++) lines[i] = fresh_line(3 + i, 80);
    stated_binv[way_line[0]] = filler_mask(0, 1'b0);
    rsp_ready_mode[0] = READY_LOW;
    send(0, y, 7'd9, OP_ADD);
    send(0, y, 7'd1, OP_LOOKUP);
    for (int i = 0; i < 4; i++) send(0, lines[i], 7'(40 + i), OP_ADD);
    wait_cycles(60);
    if (!drivers_idle() || outstanding != 6) fail($sformatf("%0d of 6 requests taken before the reset", outstanding));
    if (rsp_valid[0] !== 1'b1) fail("no result waits at rsp0 before the reset");
    results_before = results_port[0];
    pulse_rst_n("protocol 8.0, six results held at rsp0");
    rsp_ready_mode[0] = READY_HIGH;
    release_rst_n();
    wait_init_done();
    wait_cycles(50);
    if (results_port[0] != results_before) fail("a result of a request taken before the reset came out after it");

    // requests without a result sent again
    send_stated(0, y, 7'd9, OP_ADD, 1'b1, ALL_MASK);
    send_stated(0, y, 7'd1, OP_LOOKUP, 1'b1, ALL_MASK);
    for (int i = 0; i < 4; i++) send_stated(0, lines[i], 7'(40 + i), OP_ADD, 1'b1, ALL_MASK);
    sync("protocol 8.0 sent again");
    if (results_port[0] - results_before != 6) begin
      fail($sformatf("%0d results for 6 requests sent again", results_port[0] - results_before));
    end
    software_flush();
    set_tracking();
    send_stated(0, y, 7'd2, OP_LOOKUP, 1'b1, core_mask(7'd9));
    sync("protocol 8.0 with tracking on");
    end_case();
  endtask

  task automatic case_protocol_9();
    bit [39:0] y;
    bit [39:0] z;
    begin_case("protocol 9.0", "REMOVE_LAST only when no other core of the cluster holds the line");
    binv_ready_mode = READY_HIGH;
    fill_ways(0, 3, 90, 0, 8'h00);
    y = fresh_line(3, 90);
    z = fresh_line(3, 90);
    stated_binv[way_line[0]] = filler_mask(0, 1'b0);

    // As the model run has it, a REMOVE_LAST from core 9 drops core 8 too.
    send_stated(0, y, 7'd9, OP_ADD, 1'b0, '0);
    send_stated(0, y, 7'd8, OP_ADD, 1'b1, core_mask(7'd9));
    send_stated(0, y, 7'd9, OP_REMOVE_LAST, 1'b1, core_mask(7'd8) | core_mask(7'd9));
    send_stated(0, y, 7'd1, OP_LOOKUP, 1'b0, '0);
    sync("protocol 9.0 as the model run has it");

    // As the rule has it, core 9 sends REMOVE while core 8 holds the line.
    send_stated(0, z, 7'd9, OP_ADD, 1'b0, '0);
    send_stated(0, z, 7'd8, OP_ADD, 1'b1, core_mask(7'd9));
    send_stated(0, z, 7'd9, OP_REMOVE, 1'b1, core_mask(7'd8) | core_mask(7'd9));
    send_stated(0, z, 7'd1, OP_LOOKUP, 1'b1, core_mask(7'd8));
    send_stated(0, z, 7'd8, OP_REMOVE_LAST, 1'b1, core_mask(7'd8));
    send_stated(0, z, 7'd1, OP_LOOKUP, 1'b0, '0);
    sync("protocol 9.0 as the rule has it");
    drain_binv("protocol 9.0");
    end_case();
  endtask

  task automatic case_pipeline_1();
    bit [39:0] lines [4];
    begin_case("pipeline 1.0", "an ADD miss with the eviction queue full waits, and no record is lost");
    binv_ready_mode = READY_LOW;
    fill_ways(0, 0, 100, 0, 8'h10);
    for (int i = 0; i < 4; i++) lines[i] = fresh_line(0, 100);
    send_stated(0, lines[0], 7'd0, OP_ADD, 1'b0, '0);
    send_stated(0, lines[1], 7'd0, OP_ADD, 1'b0, '0);
    send_stated(0, lines[2], 7'd8, OP_ADD, 1'b0, '0);

    // way 0's line again while its record waits
    send_stated(0, way_line[0], 7'd8, OP_ADD, 1'b1, cluster_mask(filler_core(0)));
    sync("pipeline 1.0 eviction queue filled");
    send_stated(0, lines[3], 7'd1, OP_ADD, 1'b0, '0);
    wait_cycles(200);
    expect_waiting(lines[3], 7'd1, OP_ADD);
    expect_binv_offered(way_line[0]);
    stated_binv[way_line[0]] = filler_mask(0, 1'b0);
    stated_binv[way_line[4]] = filler_mask(4, 1'b1);
    stated_binv[way_line[2]] = filler_mask(2, 1'b0);
    stated_binv[way_line[6]] = filler_mask(6, 1'b0);
    stated_binv[way_line[1]] = filler_mask(1, 1'b0);
    drain_binv("pipeline 1.0");
    sync("pipeline 1.0 after the handshakes");
    if (!(binv_time(way_line[0]) < result_time(lines[3], 7'd1, OP_ADD))) begin
      fail("the ADD miss was answered before the first handshake");
    end
    check_pool_free(0, "pipeline 1.0");
    end_case();
  endtask

  task automatic case_pipeline_2();
    bit [39:0] z;
    longint    taken_before;
    longint    results_before;
    longint    taken;
    begin_case("pipeline 2.0", "LOOKUPs to one slice with rsp0 held not ready stop the port, and none is lost");
    binv_ready_mode = READY_HIGH;
    fill_ways(0, 0, 110, 0, 8'h00);
    z = fresh_line(0, 110);
    stated_binv[way_line[0]] = filler_mask(0, 1'b0);
    send_stated(0, z, 7'd3, OP_ADD, 1'b0, '0);
    sync("pipeline 2.0 ADD");
    rsp_ready_mode[0] = READY_LOW;
    taken_before = accepted_port[0];
    results_before = results_port[0];

    // each LOOKUP from its own core, so that the echo shows the order
    for (int i = 0; i < 64; i++) send_stated(0, z, 7'(64 + i), OP_LOOKUP, 1'b1, core_mask(7'd3));
    wait_cycles(300);
    taken = accepted_port[0];
    wait_cycles(100);
    if (accepted_port[0] != taken) fail("port 0 still takes requests 300 cycles into the stall");
    if (drivers_idle()) fail("port 0 took all 64 LOOKUPs with rsp0_ready low");
    if (results_port[0] != results_before) fail("results taken at rsp0 while rsp0_ready was low");
    $display("model case pipeline 2.0: port 0 stopped after %0d LOOKUPs", taken - taken_before);
    rsp_ready_mode[0] = READY_HIGH;
    sync("pipeline 2.0 after the stall");
    if (results_port[0] - results_before != 64) begin
      fail($sformatf("%0d results for 64 LOOKUPs", results_port[0] - results_before));
    end
    drain_binv("pipeline 2.0");
    end_case();
  endtask

  task automatic case_pipeline_3();
    bit [39:0] y;
    bit [39:0] w;
    bit [31:0] free_before;
    begin_case("pipeline 3.0", "an ADD that evicts a fine victim takes over its block");
    binv_ready_mode = READY_HIGH;
    fill_ways(0, 0, 120, 0, 8'h10);
    y = fresh_line(0, 120);
    w = fresh_line(0, 120);
    sync("pipeline 3.0 fill");
    check_pool_free(0, "pipeline 3.0 fill");
    reg_read(REG_POOL_FREE, free_before);
    stated_binv[way_line[0]] = filler_mask(0, 1'b0);
    send_stated(0, y, 7'd8, OP_ADD, 1'b0, '0);
    sync("pipeline 3.0 fine victim");
    reg_expect(REG_POOL_FREE, free_before, "pipeline 3.0 after an ADD that evicts a fine victim");
    stated_binv[way_line[4]] = filler_mask(4, 1'b1);
    send_stated(0, w, 7'd9, OP_ADD, 1'b0, '0);
    sync("pipeline 3.0 coarse victim");
    reg_expect(REG_POOL_FREE, free_before - 1, "pipeline 3.0 after an ADD that evicts a coarse victim");
    drain_binv("pipeline 3.0");
    check_pool_free(0, "pipeline 3.0");
    end_case();
  endtask

  task automatic case_pipeline_4();
    bit [39:0] lines [WAYS];
    longint    binv_before;
    begin_case("pipeline 4.0", "ADD and CLAIM that evict nothing return their eviction entries");
    binv_ready_mode = READY_LOW;
    binv_before = binv_total;
    for (int way = 0; way < WAYS; way++) begin
      lines[way] = fresh_line(0, 130);
      send_stated(0, lines[way], 7'd0, OP_ADD, 1'b0, '0);
    end
    for (int way = 0; way < WAYS; way++) send_stated(0, lines[way], 7'd8, OP_ADD, 1'b1, core_mask(7'd0));
    for (int way = 0; way < 4; way++) begin
      send_stated(0, lines[way], 7'd9, OP_CLAIM, 1'b1, core_mask(7'd0) | core_mask(7'd8));
    end
    sync("pipeline 4.0");
    wait_cycles(20);
    if (binv_total != binv_before || binv_valid !== 1'b0 || model.pending_records() != 0) begin
      fail("a back-invalidation came from requests that evict nothing");
    end
    end_case();
  endtask

  task automatic case_pipeline_5();
    bit [39:0] y;
    bit [39:0] z;
    begin_case("pipeline 5.0", "a record on its way to binv_ stays visible (also pipeline 5.1)");
    binv_ready_mode = READY_LOW;
    z = fresh_line(0, 140);
    y = fresh_line(0, 140);
    send_stated(0, z, 7'd0, OP_ADD, 1'b0, '0);
    fill_ways(0, 0, 140, 1, 8'h00);
    send_stated(0, y, 7'd8, OP_ADD, 1'b0, '0);
    sync("pipeline 5.0 eviction");
    wait_cycles(40);

    // record on its way out, waiting at binv_
    expect_binv_offered(z);
    send_stated(1, z, 7'd0, OP_LOOKUP, 1'b1, cluster_mask(7'd0));
    sync("pipeline 5.0 LOOKUP");
    stated_binv[z] = core_mask(7'd0);
    drain_binv("pipeline 5.0");
    end_case();
  endtask

  task automatic case_pipeline_6();
    bit [39:0] z;
    begin_case("pipeline 6.0", "FLUSH of a fine entry releases its block");
    binv_ready_mode = READY_HIGH;
    pool_free_is(7, 512, "pipeline 6.0 at the start");
    fill_ways(0, 7, 150, 0, 8'hFF);
    sync("pipeline 6.0 fill");
    pool_free_is(7, 512, "pipeline 6.0 with eight coarse lines");
    z = fresh_line(7, 150);
    stated_binv[way_line[0]] = filler_mask(0, 1'b1);
    send_stated(0, z, 7'd0, OP_ADD, 1'b0, '0);
    sync("pipeline 6.0 ADD");
    pool_free_is(7, 511, "pipeline 6.0 after the ADD");
    send_stated(0, z, 7'd1, OP_FLUSH, 1'b1, core_mask(7'd0));
    send_stated(0, z, 7'd1, OP_LOOKUP, 1'b0, '0);
    sync("pipeline 6.0 FLUSH");
    pool_free_is(7, 512, "pipeline 6.0 after the FLUSH");
    drain_binv("pipeline 6.0");
    way_line[0] = z;
    end_case();
  endtask

  // Z comes back to the way that its FLUSH freed in pipeline 6.0.
  task automatic case_pipeline_7();
    bit [39:0] z;
    begin_case("pipeline 7.0", "REMOVE_LAST of the last cluster frees the entry and its block");
    z = way_line[0];
    send_stated(0, z, 7'd0, OP_ADD, 1'b0, '0);
    sync("pipeline 7.0 ADD");
    pool_free_is(7, 511, "pipeline 7.0 after the ADD");
    send_stated(0, z, 7'd0, OP_REMOVE_LAST, 1'b1, core_mask(7'd0));
    send_stated(0, z, 7'd1, OP_LOOKUP, 1'b0, '0);
    sync("pipeline 7.0 REMOVE_LAST");
    pool_free_is(7, 512, "pipeline 7.0 after the REMOVE_LAST");
    end_case();
  endtask

  task automatic case_pipeline_8();
    bit [39:0] x;
    bit [39:0] z;
    begin_case("pipeline 8.0", "two ADD misses back to back in a slice take two blocks");
    binv_ready_mode = READY_HIGH;
    fill_ways(0, 7, 160, 0, 8'hFF);
    sync("pipeline 8.0 fill");
    pool_free_is(7, 512, "pipeline 8.0 with eight more coarse lines");
    z = fresh_line(7, 160);
    x = fresh_line(7, 160);
    stated_binv[way_line[0]] = filler_mask(0, 1'b1);
    stated_binv[way_line[4]] = filler_mask(4, 1'b1);

    // Two misses of another set ahead keep the slice's input busy, so that
    // the ADDs issue two cycles apart.
    send_stated(0, fresh_line(7, 161), 7'd5, OP_LOOKUP, 1'b0, '0);
    send_stated(0, fresh_line(7, 161), 7'd5, OP_LOOKUP, 1'b0, '0);
    send_stated(0, z, 7'd0, OP_ADD, 1'b0, '0);
    send_stated(0, x, 7'd0, OP_ADD, 1'b0, '0);
    send_stated(0, z, 7'd1, OP_ADD, 1'b1, core_mask(7'd0));
    send_stated(0, x, 7'd2, OP_LOOKUP, 1'b1, core_mask(7'd0));
    send_stated(0, z, 7'd2, OP_LOOKUP, 1'b1, core_mask(7'd0) | core_mask(7'd1));
    sync("pipeline 8.0");
    pool_free_is(7, 510, "pipeline 8.0 after two ADD misses");
    drain_binv("pipeline 8.0");
    end_case();
  endtask

  task automatic test_model_cases();
    exact = 1'b1;
    track_sent = 1'b1;
    set_drive(DRIVE_QUEUE);
    set_rsp_ready(READY_HIGH);
    binv_ready_mode = READY_LOW;
    wait_cycles(4);
    case_protocol_1();
    case_protocol_2();
    case_protocol_3();
    case_protocol_4();
    case_protocol_5();
    case_protocol_6();
    case_protocol_7();
    case_protocol_8();
    case_protocol_9();
    case_pipeline_1();
    case_pipeline_2();
    case_pipeline_3();
    case_pipeline_4();
    case_pipeline_5();
    case_pipeline_6();
    case_pipeline_7();
    case_pipeline_8();
    for (int s = 0; s < NUM_SLICES; s++) check_pool_free(s, "model cases");
    $display("model cases: %0d of 17 replayed in %0d cycles", cases_run, cycle);
    if (cases_run != 17) fail($sformatf("%0d model cases replayed, not 17", cases_run));
  endtask

  // One slice fed from one port with new lines into full sets, so that every
  // ADD and CLAIM evicts: the slice still takes one request every two cycles.
  task automatic test_slice_rate();
    int        sets_used;
    int        tag;
    longint    start_count;
    longint    start_cycle;
    real       rate;
    exact = 1'b1;
    set_drive(DRIVE_QUEUE);
    set_rsp_ready(READY_HIGH);
    binv_ready_mode = READY_HIGH;
    wait_cycles(4);
    sets_used = 64;

    // eight lines in each of 64 sets of slice 5
    tag = 30000;
    for (int way = 0; way < WAYS; way++) begin
      for (int set = 0; set < sets_used; set++) begin
        send(0, line_address(3'd5, 8'(set), 29'(tag)), 7'(below(CORES)), OP_ADD);
        tag++;
      end
    end
    wait_idle(3000, "slice_rate fill");

    // new lines into the full sets
    for (int i = 0; i < 2400; i++) begin
      send(0, line_address(3'd5, 8'(i % sets_used), 29'(tag)), 7'(below(CORES)), (i % 5 == 4) ? OP_CLAIM : OP_ADD);
      tag++;
    end
    wait_cycles(200);
    start_count = accepted_total;
    start_cycle = cycle;
    wait_cycles(2000);
    rate = real'(accepted_total - start_count) / real'(cycle - start_cycle);
    wait_idle(10000, "slice_rate evicting");
    drain_binv("slice_rate");
    check_pool_free(5, "slice_rate");
    $display("slice_rate: %0.3f evicting requests a cycle into one slice, %0d back-invalidations", rate, binv_total);
    if (rate < 0.495) fail($sformatf("one slice took %0.3f evicting requests a cycle, below one every two cycles", rate));
  endtask

  // Reserved opcodes are counted when the port takes them, also while the
  // port is backed up, and a clear removes every one taken before it.
  task automatic test_opcode_backlog();
    longint taken;
    longint before_clear;
    int     rounds;
    exact = 1'b1;
    set_drive(DRIVE_QUEUE);
    set_rsp_ready(READY_LOW);
    binv_ready_mode = READY_HIGH;
    wait_cycles(4);
    for (int i = 0; i < 400; i++) begin
      send(0, line_address(3'(i % NUM_SLICES), 8'(i / NUM_SLICES), 29'(40000 + i)), 7'(i % CORES),
           (i % 2) ? 3'd7 : 3'd6);
    end

    // until port 0 stops taking
    rounds = 0;
    do begin
      taken = accepted_total;
      wait_cycles(100);
      rounds++;
    end while (accepted_total != taken && rounds < 50);
    if (accepted_total != taken) fail("port 0 still takes requests with every result port held");
    if (model.opcode_errors != taken) fail("model count of reserved opcodes");
    reg_expect(REG_OPCODE_ERRORS, 32'(taken), "OPCODE_ERRORS with port 0 backed up");
    reg_write_ok(REG_OPCODE_ERRORS, 32'h0);
    before_clear = model.opcode_errors;
    if (accepted_total != taken) fail("port 0 took requests with every result port held");
    set_rsp_ready(READY_HIGH);
    wait_idle(5000, "opcode_backlog");
    $display("opcode_backlog: %0d reserved opcodes taken before the clear, %0d after", before_clear,
             model.opcode_errors - before_clear);
    reg_expect(REG_OPCODE_ERRORS, 32'(model.opcode_errors - before_clear), "OPCODE_ERRORS after a clear and the drain");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%h", trace_addr));
    random_state ^= 64'(seed) * 64'hD1B5_4A32_D192_ED03;
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] <= 1'b0;
      req_addr[p] <= '0;
      req_core[p] <= '0;
      req_op[p] <= '0;
      rsp_ready[p] <= 1'b0;
      presenting[p] = 1'b0;
      drive_mode[p] = DRIVE_IDLE;
      rsp_ready_mode[p] = READY_LOW;
      accepted_port[p] = 0;
      results_port[p] = 0;
      rsp_waiting[p] = 1'b0;
    end
    model = new();
    make_footprint(0, 0, 1'b0, 1);
    $display("sf_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": watchdog_cycles = 40000;
      "latency": watchdog_cycles = 20000;
      "reset_main": watchdog_cycles = 20000;
      "reset_cfg": watchdog_cycles = 20000;
      "binv_stall": watchdog_cycles = 30000;
      "rsp_stall": watchdog_cycles = 20000;
      "regs": watchdog_cycles = 30000;
      "directed": watchdog_cycles = 60000;
      "exact": watchdog_cycles = 60000;
      "model_cases": watchdog_cycles = 15000;
      "slice_rate": watchdog_cycles = 20000;
      "opcode_backlog": watchdog_cycles = 20000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    power_on();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "reset_main": test_reset_main();
      "reset_cfg": test_reset_cfg();
      "binv_stall": test_binv_stall();
      "rsp_stall": test_rsp_stall();
      "regs": test_regs();
      "directed": test_directed();
      "exact": test_exact();
      "model_cases": test_model_cases();
      "slice_rate": test_slice_rate();
      "opcode_backlog": test_opcode_backlog();
      default: ;
    endcase
    wait_cycles(20);
    if (outstanding != 0) fail($sformatf("%0d requests unanswered at the end", outstanding));
    finish_run();
  end

endmodule
