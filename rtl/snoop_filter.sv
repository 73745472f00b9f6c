// Top level of the snoop filter. Requests from four ports pass an input skid
// stage and a dispatch buffer per port, and an allocator moves at most one
// request per port and per slice each cycle onto the registered links of the
// eight slices. Results and evictions return into landing buffers in the hub,
// which the four result merges and the back-invalidation arbiter drain.
module snoop_filter
  import sf_pkg::ADDR_W, sf_pkg::CORE_W, sf_pkg::OP_W, sf_pkg::SET_W, sf_pkg::TAG_W;
  import sf_pkg::SLICE_W, sf_pkg::PORT_W, sf_pkg::PTR_W, sf_pkg::CORES, sf_pkg::SHARERS_W;
  import sf_pkg::NUM_SLICES, sf_pkg::NUM_PORTS, sf_pkg::DISPATCH_DEPTH;
  import sf_pkg::RESULT_LANDING, sf_pkg::EVICT_LANDING;
  import sf_pkg::TOP_SCAN_CHAINS, sf_pkg::SLICE_SCAN_CHAINS, sf_pkg::SCAN_CHAINS;
#(
  parameter int RESULT_DEPTH = sf_pkg::RESULT_DEPTH
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,

  input  logic                   req0_valid,
  output logic                   req0_ready,
  input  logic [ADDR_W-1:0]      req0_addr,
  input  logic [CORE_W-1:0]      req0_core,
  input  logic [OP_W-1:0]        req0_op,
  input  logic                   req1_valid,
  output logic                   req1_ready,
  input  logic [ADDR_W-1:0]      req1_addr,
  input  logic [CORE_W-1:0]      req1_core,
  input  logic [OP_W-1:0]        req1_op,
  input  logic                   req2_valid,
  output logic                   req2_ready,
  input  logic [ADDR_W-1:0]      req2_addr,
  input  logic [CORE_W-1:0]      req2_core,
  input  logic [OP_W-1:0]        req2_op,
  input  logic                   req3_valid,
  output logic                   req3_ready,
  input  logic [ADDR_W-1:0]      req3_addr,
  input  logic [CORE_W-1:0]      req3_core,
  input  logic [OP_W-1:0]        req3_op,

  output logic                   rsp0_valid,
  input  logic                   rsp0_ready,
  output logic [CORES-1:0]       rsp0_mask,
  output logic                   rsp0_hit,
  output logic [ADDR_W-1:0]      rsp0_addr,
  output logic [CORE_W-1:0]      rsp0_core,
  output logic [OP_W-1:0]        rsp0_op,
  output logic                   rsp1_valid,
  input  logic                   rsp1_ready,
  output logic [CORES-1:0]       rsp1_mask,
  output logic                   rsp1_hit,
  output logic [ADDR_W-1:0]      rsp1_addr,
  output logic [CORE_W-1:0]      rsp1_core,
  output logic [OP_W-1:0]        rsp1_op,
  output logic                   rsp2_valid,
  input  logic                   rsp2_ready,
  output logic [CORES-1:0]       rsp2_mask,
  output logic                   rsp2_hit,
  output logic [ADDR_W-1:0]      rsp2_addr,
  output logic [CORE_W-1:0]      rsp2_core,
  output logic [OP_W-1:0]        rsp2_op,
  output logic                   rsp3_valid,
  input  logic                   rsp3_ready,
  output logic [CORES-1:0]       rsp3_mask,
  output logic                   rsp3_hit,
  output logic [ADDR_W-1:0]      rsp3_addr,
  output logic [CORE_W-1:0]      rsp3_core,
  output logic [OP_W-1:0]        rsp3_op,

  output logic                   binv_valid,
  input  logic                   binv_ready,
  output logic [ADDR_W-1:0]      binv_addr,
  output logic [CORES-1:0]       binv_mask,

  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,
  output logic                   reg_error,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int LINK_W = SET_W + TAG_W + CORE_W + OP_W + PORT_W;
  localparam int RESULT_W = 1 + SHARERS_W + SET_W + TAG_W + CORE_W + OP_W + PORT_W;
  localparam int EVICT_W = SET_W + TAG_W + SHARERS_W;
  localparam int POOL_FREE_W = PTR_W + 1;

  // resets
  logic rst_sync_n;
  logic port_gate_n;
  logic cfg_sync_n;
  logic cfg_gate_n;
  logic cfg_rst_clk_n;

  // reset tree
  logic [NUM_PORTS-1:0] ingress_rst_n_q;
  logic [NUM_PORTS-1:0] dispatch_rst_n_q;
  logic [NUM_PORTS-1:0] merge_rst_n_q;
  logic                 allocator_rst_n_q;
  logic                 binv_rst_n_q;
  logic                 regs_rst_n_q;

  // request side
  logic [NUM_PORTS-1:0]                                       req_valid;
  logic [NUM_PORTS-1:0]                                       req_ready;
  logic [NUM_PORTS-1:0][ADDR_W-1:0]                           req_addr;
  logic [NUM_PORTS-1:0][CORE_W-1:0]                           req_core;
  logic [NUM_PORTS-1:0][OP_W-1:0]                             req_op;
  logic [NUM_PORTS-1:0]                                       dispatch_room;
  logic [NUM_PORTS-1:0]                                       dispatch_write;
  logic [NUM_PORTS-1:0][SLICE_W-1:0]                          dispatch_slice;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0]                       dispatch_slice_onehot;
  logic [NUM_PORTS-1:0][SET_W-1:0]                            dispatch_set;
  logic [NUM_PORTS-1:0][TAG_W-1:0]                            dispatch_tag;
  logic [NUM_PORTS-1:0][CORE_W-1:0]                           dispatch_core;
  logic [NUM_PORTS-1:0][OP_W-1:0]                             dispatch_op;
  logic [NUM_PORTS-1:0]                                       opcode_error;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0]                       offered;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0][DISPATCH_DEPTH-1:0]     offer;
  logic [NUM_PORTS-1:0][DISPATCH_DEPTH-1:0][DISPATCH_DEPTH-1:0] older;
  logic [NUM_PORTS-1:0][DISPATCH_DEPTH-1:0]                   pick;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0]                       port_issue;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0]                       issue;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0]                       issue_q;
  logic [NUM_PORTS-1:0][SET_W-1:0]                            issue_set;
  logic [NUM_PORTS-1:0][TAG_W-1:0]                            issue_tag;
  logic [NUM_PORTS-1:0][CORE_W-1:0]                           issue_core;
  logic [NUM_PORTS-1:0][OP_W-1:0]                             issue_op;

  // hub ends of the slice links
  logic [NUM_SLICES-1:0]                    link_rst_n_q;
  logic [NUM_SLICES-1:0]                    link_valid_q;
  logic [NUM_SLICES-1:0][LINK_W-1:0]        link_payload;
  logic [NUM_SLICES-1:0][LINK_W-1:0]        link_payload_q;
  logic [NUM_SLICES-1:0][2:0]               link_inject_q;
  logic [NUM_SLICES-1:0]                    rsp_credit_q;
  logic [NUM_SLICES-1:0]                    ev_credit_q;
  logic [NUM_SLICES-1:0]                    ev_done_q;
  logic [NUM_SLICES-1:0]                    in_credit_q;
  logic [NUM_SLICES-1:0]                    init_done_q;
  logic [NUM_SLICES-1:0]                    parity_error_q;
  logic [NUM_SLICES-1:0]                    parity_flag_q;
  logic [NUM_SLICES-1:0][POOL_FREE_W-1:0]   pool_free_q;
  logic                                     init_all_q;

  // slice outputs
  logic [NUM_SLICES-1:0]                    slice_in_credit;
  logic [NUM_SLICES-1:0]                    slice_rsp_valid;
  logic [NUM_SLICES-1:0]                    slice_rsp_hit;
  logic [NUM_SLICES-1:0][SHARERS_W-1:0]     slice_rsp_sharers;
  logic [NUM_SLICES-1:0][SET_W-1:0]         slice_rsp_set;
  logic [NUM_SLICES-1:0][TAG_W-1:0]         slice_rsp_tag;
  logic [NUM_SLICES-1:0][CORE_W-1:0]        slice_rsp_core;
  logic [NUM_SLICES-1:0][OP_W-1:0]          slice_rsp_op;
  logic [NUM_SLICES-1:0][PORT_W-1:0]        slice_rsp_port;
  logic [NUM_SLICES-1:0]                    slice_ev_valid;
  logic [NUM_SLICES-1:0][SET_W-1:0]         slice_ev_set;
  logic [NUM_SLICES-1:0][TAG_W-1:0]         slice_ev_tag;
  logic [NUM_SLICES-1:0][SHARERS_W-1:0]     slice_ev_sharers;
  logic [NUM_SLICES-1:0]                    slice_init_done;
  logic [NUM_SLICES-1:0]                    slice_parity_error;
  logic [NUM_SLICES-1:0]                    slice_parity_flag;
  logic [NUM_SLICES-1:0][POOL_FREE_W-1:0]   slice_pool_free;

  // landing heads
  logic [NUM_SLICES-1:0]                    result_head_valid;
  logic [NUM_SLICES-1:0][RESULT_W-1:0]      result_head;
  logic [NUM_SLICES-1:0]                    result_pop;
  logic [NUM_SLICES-1:0]                    head_hit;
  logic [NUM_SLICES-1:0][SHARERS_W-1:0]     head_sharers;
  logic [NUM_SLICES-1:0][SET_W-1:0]         head_set;
  logic [NUM_SLICES-1:0][TAG_W-1:0]         head_tag;
  logic [NUM_SLICES-1:0][CORE_W-1:0]        head_core;
  logic [NUM_SLICES-1:0][OP_W-1:0]          head_op;
  logic [NUM_SLICES-1:0][PORT_W-1:0]        head_port;
  logic [NUM_SLICES-1:0]                    evict_head_valid;
  logic [NUM_SLICES-1:0][EVICT_W-1:0]       evict_head;
  logic [NUM_SLICES-1:0][SET_W-1:0]         evict_set;
  logic [NUM_SLICES-1:0][TAG_W-1:0]         evict_tag;
  logic [NUM_SLICES-1:0][SHARERS_W-1:0]     evict_sharers;
  logic [NUM_SLICES-1:0]                    evict_pop;
  logic [NUM_SLICES-1:0]                    evict_done;

  // result side
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0]     merge_pop;
  logic [NUM_PORTS-1:0]                     rsp_valid;
  logic [NUM_PORTS-1:0]                     rsp_ready;
  logic [NUM_PORTS-1:0][CORES-1:0]          rsp_mask;
  logic [NUM_PORTS-1:0]                     rsp_hit;
  logic [NUM_PORTS-1:0][ADDR_W-1:0]         rsp_addr;
  logic [NUM_PORTS-1:0][CORE_W-1:0]         rsp_core;
  logic [NUM_PORTS-1:0][OP_W-1:0]           rsp_op;
  logic                                     binv_valid_q;

  // registers
  logic        reg_ack_q;
  logic        access;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        track_en;
  logic [2:0]  inject;

  // resets
  sf_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .rst_n     (rst_sync_n),
    .gate_n    (port_gate_n)
  );

  sf_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_pin_n (cfg_rst_n),
    .rst_n     (cfg_sync_n),
    .gate_n    (cfg_gate_n)
  );

  // cfg_rst_n into clk, for the clk side of the register port
  /* verilator lint_off PINCONNECTEMPTY */
  sf_reset_sync u_port_reset_sync (
    .clk       (clk),
    .rst_pin_n (cfg_rst_n),
    .rst_n     (cfg_rst_clk_n),
    .gate_n    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Each unit takes the synchronized reset from a flop of its own, one cycle
  // later, so that no one net reaches every flop of the hub. The per-slice
  // flops of the links and landing buffers are reset with their slice.
  always_ff @(posedge clk) begin
    ingress_rst_n_q <= {NUM_PORTS{rst_sync_n}};
    dispatch_rst_n_q <= {NUM_PORTS{rst_sync_n}};
    merge_rst_n_q <= {NUM_PORTS{rst_sync_n}};
    allocator_rst_n_q <= rst_sync_n;
    binv_rst_n_q <= rst_sync_n;
    regs_rst_n_q <= rst_sync_n;
  end

  // request pins
  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_addr = {req3_addr, req2_addr, req1_addr, req0_addr};
  assign req_core = {req3_core, req2_core, req1_core, req0_core};
  assign req_op = {req3_op, req2_op, req1_op, req0_op};

  // No ready or valid pin may complete a transfer while rst_n is low, not
  // even in the cycles before the synchronized reset reaches the flops.
  assign req0_ready = req_ready[0] && port_gate_n;
  assign req1_ready = req_ready[1] && port_gate_n;
  assign req2_ready = req_ready[2] && port_gate_n;
  assign req3_ready = req_ready[3] && port_gate_n;

  // request path
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    sf_ingress u_ingress (
      .clk                (clk),
      .rst_n              (ingress_rst_n_q[p]),
      .scan_en            (scan_en),
      .init_done          (init_all_q),
      .port_valid         (req_valid[p]),
      .port_ready         (req_ready[p]),
      .port_addr          (req_addr[p]),
      .port_core          (req_core[p]),
      .port_op            (req_op[p]),
      .dispatch_room      (dispatch_room[p]),
      .write_valid        (dispatch_write[p]),
      .write_slice        (dispatch_slice[p]),
      .write_slice_onehot (dispatch_slice_onehot[p]),
      .write_set          (dispatch_set[p]),
      .write_tag          (dispatch_tag[p]),
      .write_core         (dispatch_core[p]),
      .write_op           (dispatch_op[p]),
      .opcode_error       (opcode_error[p])
    );

    sf_dispatch u_dispatch (
      .clk                (clk),
      .rst_n              (dispatch_rst_n_q[p]),
      .scan_en            (scan_en),
      .room               (dispatch_room[p]),
      .write_valid        (dispatch_write[p]),
      .write_slice        (dispatch_slice[p]),
      .write_slice_onehot (dispatch_slice_onehot[p]),
      .write_set          (dispatch_set[p]),
      .write_tag          (dispatch_tag[p]),
      .write_core         (dispatch_core[p]),
      .write_op           (dispatch_op[p]),
      .offered            (offered[p]),
      .offer              (offer[p]),
      .older              (older[p]),
      .pick               (pick[p]),
      .pick_slice         (port_issue[p]),
      .issue_set          (issue_set[p]),
      .issue_tag          (issue_tag[p]),
      .issue_core         (issue_core[p]),
      .issue_op           (issue_op[p])
    );
  end

  sf_allocator u_allocator (
    .clk           (clk),
    .rst_n         (allocator_rst_n_q),
    .offered       (offered),
    .offer         (offer),
    .older         (older),
    .slice_ready   (init_done_q),
    .credit_return (in_credit_q),
    .pick          (pick),
    .port_issue    (port_issue),
    .issue         (issue)
  );

  // The allocation is registered and the payload follows a cycle later,
  // because the two rounds leave no time for the entry select in one cycle.
  always_ff @(posedge clk) begin
    if (!allocator_rst_n_q) begin
      issue_q <= '0;
    end else begin
      issue_q <= issue;
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      link_payload[s] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (issue_q[s][p]) begin
          link_payload[s] = link_payload[s] | {issue_set[p], issue_tag[p], issue_core[p], issue_op[p], PORT_W'(p)};
        end
      end
    end
  end

  // slices and the hub ends of their links
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    logic link_clk;
    logic link_load;

    assign link_load = |issue_q[s];

    sf_clock_gate u_link_gate (
      .clk       (clk),
      .enable    (link_load),
      .scan_en   (scan_en),
      .gated_clk (link_clk)
    );

    logic [LINK_W-1:0] payload_q;

    always_ff @(posedge link_clk) begin
      payload_q <= link_payload[s];
    end

    assign link_payload_q[s] = payload_q;

    // The slice takes the synchronized reset one cycle later, from a flop
    // of its own near the hub edge.
    always_ff @(posedge clk) begin
      link_rst_n_q[s] <= rst_sync_n;
    end

    always_ff @(posedge clk) begin
      if (!link_rst_n_q[s]) begin
        link_valid_q[s] <= 1'b0;
        link_inject_q[s] <= '0;
        rsp_credit_q[s] <= 1'b0;
        ev_credit_q[s] <= 1'b0;
        ev_done_q[s] <= 1'b0;
        in_credit_q[s] <= 1'b0;
        init_done_q[s] <= 1'b0;
        parity_error_q[s] <= 1'b0;
        parity_flag_q[s] <= 1'b0;
        pool_free_q[s] <= '0;
      end else begin
        link_valid_q[s] <= link_load;
        link_inject_q[s] <= inject;
        rsp_credit_q[s] <= result_pop[s];
        ev_credit_q[s] <= evict_pop[s];
        ev_done_q[s] <= evict_done[s];
        in_credit_q[s] <= slice_in_credit[s];
        init_done_q[s] <= slice_init_done[s];
        parity_error_q[s] <= slice_parity_error[s];
        parity_flag_q[s] <= slice_parity_flag[s];
        pool_free_q[s] <= slice_pool_free[s];
      end
    end

    sf_slice u_slice (
      .clk          (clk),
      .rst_n        (link_rst_n_q[s]),
      .in_valid     (link_valid_q[s]),
      .in_set       (link_payload_q[s][PORT_W + OP_W + CORE_W + TAG_W +: SET_W]),
      .in_tag       (link_payload_q[s][PORT_W + OP_W + CORE_W +: TAG_W]),
      .in_core      (link_payload_q[s][PORT_W + OP_W +: CORE_W]),
      .in_op        (link_payload_q[s][PORT_W +: OP_W]),
      .in_port      (link_payload_q[s][0 +: PORT_W]),
      .in_credit    (slice_in_credit[s]),
      .rsp_valid    (slice_rsp_valid[s]),
      .rsp_hit      (slice_rsp_hit[s]),
      .rsp_sharers  (slice_rsp_sharers[s]),
      .rsp_set      (slice_rsp_set[s]),
      .rsp_tag      (slice_rsp_tag[s]),
      .rsp_core     (slice_rsp_core[s]),
      .rsp_op       (slice_rsp_op[s]),
      .rsp_port     (slice_rsp_port[s]),
      .rsp_credit   (rsp_credit_q[s]),
      .ev_valid     (slice_ev_valid[s]),
      .ev_set       (slice_ev_set[s]),
      .ev_tag       (slice_ev_tag[s]),
      .ev_sharers   (slice_ev_sharers[s]),
      .ev_credit    (ev_credit_q[s]),
      .ev_done      (ev_done_q[s]),
      .inject       (link_inject_q[s]),
      .init_done    (slice_init_done[s]),
      .parity_error (slice_parity_error[s]),
      .parity_flag  (slice_parity_flag[s]),
      .pool_free    (slice_pool_free[s]),
      .scan_en      (scan_en),
      .scan_in      (scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS * s +: SLICE_SCAN_CHAINS]),
      .scan_out     (scan_out[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS * s +: SLICE_SCAN_CHAINS])
    );

    // landing buffers, written straight from the link
    sf_landing #(
      .DEPTH (RESULT_LANDING),
      .WIDTH (RESULT_W)
    ) u_result_landing (
      .clk        (clk),
      .rst_n      (link_rst_n_q[s]),
      .scan_en    (scan_en),
      .link_valid (slice_rsp_valid[s]),
      .link_data  ({slice_rsp_hit[s], slice_rsp_sharers[s], slice_rsp_set[s], slice_rsp_tag[s],
                    slice_rsp_core[s], slice_rsp_op[s], slice_rsp_port[s]}),
      .pop        (result_pop[s]),
      .head_valid (result_head_valid[s]),
      .head_data  (result_head[s])
    );

    assign {head_hit[s], head_sharers[s], head_set[s], head_tag[s], head_core[s], head_op[s], head_port[s]} =
      result_head[s];

    sf_landing #(
      .DEPTH (EVICT_LANDING),
      .WIDTH (EVICT_W)
    ) u_evict_landing (
      .clk        (clk),
      .rst_n      (link_rst_n_q[s]),
      .scan_en    (scan_en),
      .link_valid (slice_ev_valid[s]),
      .link_data  ({slice_ev_set[s], slice_ev_tag[s], slice_ev_sharers[s]}),
      .pop        (evict_pop[s]),
      .head_valid (evict_head_valid[s]),
      .head_data  (evict_head[s])
    );

    assign {evict_set[s], evict_tag[s], evict_sharers[s]} = evict_head[s];
  end

  always_ff @(posedge clk) begin
    if (!allocator_rst_n_q) begin
      init_all_q <= 1'b0;
    end else begin
      init_all_q <= &init_done_q;
    end
  end

  // result ports
  assign rsp_ready = {rsp3_ready, rsp2_ready, rsp1_ready, rsp0_ready};

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_result
    sf_merge #(
      .PORT (p)
    ) u_merge (
      .clk          (clk),
      .rst_n        (merge_rst_n_q[p]),
      .scan_en      (scan_en),
      .track_en     (track_en),
      .head_valid   (result_head_valid),
      .head_port    (head_port),
      .head_hit     (head_hit),
      .head_sharers (head_sharers),
      .head_set     (head_set),
      .head_tag     (head_tag),
      .head_core    (head_core),
      .head_op      (head_op),
      .pop          (merge_pop[p]),
      .rsp_valid    (rsp_valid[p]),
      .rsp_ready    (rsp_ready[p]),
      .rsp_mask     (rsp_mask[p]),
      .rsp_hit      (rsp_hit[p]),
      .rsp_addr     (rsp_addr[p]),
      .rsp_core     (rsp_core[p]),
      .rsp_op       (rsp_op[p])
    );
  end

  always_comb begin
    result_pop = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      result_pop = result_pop | merge_pop[p];
    end
  end

  assign rsp0_valid = rsp_valid[0] && port_gate_n;
  assign rsp1_valid = rsp_valid[1] && port_gate_n;
  assign rsp2_valid = rsp_valid[2] && port_gate_n;
  assign rsp3_valid = rsp_valid[3] && port_gate_n;
  assign {rsp3_mask, rsp2_mask, rsp1_mask, rsp0_mask} = rsp_mask;
  assign {rsp3_hit, rsp2_hit, rsp1_hit, rsp0_hit} = rsp_hit;
  assign {rsp3_addr, rsp2_addr, rsp1_addr, rsp0_addr} = rsp_addr;
  assign {rsp3_core, rsp2_core, rsp1_core, rsp0_core} = rsp_core;
  assign {rsp3_op, rsp2_op, rsp1_op, rsp0_op} = rsp_op;

  // back-invalidation port
  sf_binv u_binv (
    .clk          (clk),
    .rst_n        (binv_rst_n_q),
    .scan_en      (scan_en),
    .head_valid   (evict_head_valid),
    .head_set     (evict_set),
    .head_tag     (evict_tag),
    .head_sharers (evict_sharers),
    .pop          (evict_pop),
    .done         (evict_done),
    .binv_valid   (binv_valid_q),
    .binv_ready   (binv_ready),
    .binv_addr    (binv_addr),
    .binv_mask    (binv_mask)
  );

  assign binv_valid = binv_valid_q && port_gate_n;

  // register port and register file
  sf_reg_port u_reg_port (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_sync_n),
    .clk          (clk),
    .port_rst_n   (cfg_rst_clk_n),
    .logic_rst_n  (regs_rst_n_q),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack_q),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  assign reg_ack = reg_ack_q && cfg_gate_n;

  sf_regs u_regs (
    .clk          (clk),
    .rst_n        (regs_rst_n_q),
    .access       (access),
    .write        (access_write),
    .addr         (access_addr),
    .wdata        (access_wdata),
    .rdata        (access_rdata),
    .error        (access_error),
    .init_done    (init_all_q),
    .parity_flag  (parity_flag_q),
    .pool_free    (pool_free_q),
    .opcode_error (opcode_error),
    .parity_error (parity_error_q),
    .track_en     (track_en),
    .inject       (inject)
  );

  // The top's own chains are stitched in layout.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // The slices take their queue depth from the package, so an override of
  // this parameter would not reach them.
  result_depth_from_package: assert property (@(posedge clk) RESULT_DEPTH == sf_pkg::RESULT_DEPTH);

endmodule
