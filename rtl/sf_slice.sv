// One slice of the snoop filter, with 256 sets of 8 ways and their sharer pool.
// Requests issue every second cycle at most and pass S0 (tag and vector read), S1
// (compare, tag and vector write, pool read), S2 (pool write, result and eviction
// record) and the queues. The tag and vector macros read on the edge that ends S0
// and write on the next one.
module sf_slice
  import sf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          in_valid,
  input  logic [SET_W-1:0]              in_set,
  input  logic [TAG_W-1:0]              in_tag,
  input  logic [CORE_W-1:0]             in_core,
  input  logic [OP_W-1:0]               in_op,
  input  logic [PORT_W-1:0]             in_port,
  output logic                          in_credit,

  output logic                          rsp_valid,
  output logic                          rsp_hit,
  output logic [SHARERS_W-1:0]          rsp_sharers,
  output logic [SET_W-1:0]              rsp_set,
  output logic [TAG_W-1:0]              rsp_tag,
  output logic [CORE_W-1:0]             rsp_core,
  output logic [OP_W-1:0]               rsp_op,
  output logic [PORT_W-1:0]             rsp_port,
  input  logic                          rsp_credit,

  output logic                          ev_valid,
  output logic [SET_W-1:0]              ev_set,
  output logic [TAG_W-1:0]              ev_tag,
  output logic [SHARERS_W-1:0]          ev_sharers,
  input  logic                          ev_credit,
  input  logic                          ev_done,

  input  logic [2:0]                    inject,
  output logic                          init_done,
  output logic                          parity_error,
  output logic                          parity_flag,
  output logic [PTR_W:0]                pool_free,

  input  logic                          scan_en,
  // Chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN_CHAINS-1:0]  scan_out
);

  logic                                  reset_n;
  logic                                  inject_tag;
  logic                                  inject_vector;
  logic                                  inject_pool;

  logic                                  sweep;
  logic [SET_W-1:0]                      sweep_set;

  logic                                  s0_valid;
  logic                                  s1_valid;
  logic [SET_W-1:0]                      request_set;
  logic [TAG_W-1:0]                      request_tag;
  logic [CORE_W-1:0]                     request_core;
  logic [OP_W-1:0]                       request_op;
  logic [PORT_W-1:0]                     request_port;

  logic [WAYS-1:0]                       plru_victim;
  logic [PTR_W-1:0]                      candidate;
  logic                                  candidate_valid;
  logic                                  candidate_parity;

  logic [3:0][63:0]                      tag_read;
  logic [3:0][63:0]                      tag_write_data;
  logic [1:0][127:0]                     vector_read;
  logic [1:0][127:0]                     vector_write_data;
  logic [1:0][63:0]                      pool_read;
  logic [63:0]                           pool_write_data;
  logic                                  array_write;
  logic                                  array_enable;
  logic                                  array_write_enable;
  logic [SET_W-1:0]                      array_address;
  logic [SET_W-1:0]                      pool_read_address;
  logic [SET_W-1:0]                      pool_address;

  logic                                  s2_valid;
  logic [SET_W-1:0]                      s2_set;
  logic [TAG_W-1:0]                      s2_tag;
  logic [CORE_W-1:0]                     s2_core;
  logic [OP_W-1:0]                       s2_op;
  logic [PORT_W-1:0]                     s2_port;
  logic                                  s2_hit;
  logic [CLUSTERS-1:0]                   s2_clusters;
  logic                                  s2_coarse;
  logic [TAG_W-1:0]                      s2_victim_tag;
  logic                                  s2_evict;
  logic                                  s2_evict_released;
  logic                                  s2_use_block;
  logic                                  s2_read_macro;
  logic                                  s2_array_error;
  logic                                  s2_pool_write;
  logic                                  s2_pool_fresh;
  logic [PTR_W-1:0]                      s2_block;
  logic                                  s2_take;
  logic                                  s2_give;
  logic                                  s2_touch;
  logic [2:0]                            s2_touch_way;
  logic                                  pending_match;
  logic [CLUSTERS-1:0]                   pending_clusters;

  logic                                  result_hit;
  logic [SHARERS_W-1:0]                  result_sharers;
  logic [SHARERS_W-1:0]                  evict_sharers;
  logic                                  result_sent;
  logic                                  evict_freed;
  logic [EVICT_DEPTH-1:0]                record_valid;
  logic [EVICT_DEPTH-1:0][SET_W-1:0]     record_set;
  logic [EVICT_DEPTH-1:0][TAG_W-1:0]     record_tag;
  logic [EVICT_DEPTH-1:0][CLUSTERS-1:0]  record_clusters;

  // port registers of reset and inject
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    {inject_pool, inject_vector, inject_tag} <= inject;
  end

  assign scan_out = '0;

  sf_init_sweep u_init_sweep (
    .clk       (clk),
    .rst_n     (reset_n),
    .sweep     (sweep),
    .sweep_set (sweep_set),
    .init_done (init_done)
  );

  sf_slice_input u_input (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_set         (in_set),
    .in_tag         (in_tag),
    .in_core        (in_core),
    .in_op          (in_op),
    .in_port        (in_port),
    .in_credit      (in_credit),
    .init_done      (init_done),
    .result_sent    (result_sent),
    .evict_released (s2_evict_released),
    .evict_freed    (evict_freed),
    .s0_valid       (s0_valid),
    .s1_valid       (s1_valid),
    .s1_write       (array_write),
    .request_set    (request_set),
    .request_tag    (request_tag),
    .request_core   (request_core),
    .request_op     (request_op),
    .request_port   (request_port)
  );

  sf_plru u_plru (
    .clk         (clk),
    .scan_en     (scan_en),
    .sweep       (sweep),
    .sweep_set   (sweep_set),
    .s0_valid    (s0_valid),
    .request_set (request_set),
    .victim      (plru_victim),
    .touch       (s2_touch),
    .touch_set   (s2_set),
    .touch_way   (s2_touch_way)
  );

  sf_free_map u_free_map (
    .clk              (clk),
    .rst_n            (reset_n),
    .take             (s2_take),
    .give             (s2_give),
    .block            (s2_block),
    .candidate        (candidate),
    .candidate_valid  (candidate_valid),
    .candidate_parity (candidate_parity),
    .free_count       (pool_free)
  );

  // tag and vector arrays
  assign array_enable = s0_valid | array_write | sweep;
  assign array_write_enable = array_write | sweep;
  assign array_address = sweep ? sweep_set : request_set;

  for (genvar macro = 0; macro < 4; macro++) begin : g_tag
    sf_sram_256x64 u_tag (
      .clk    (clk),
      .enable (array_enable),
      .write  (array_write_enable),
      .addr   (array_address),
      .wdata  (tag_write_data[macro]),
      .rdata  (tag_read[macro])
    );
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_vector
    sf_sram_256x128 u_vector (
      .clk    (clk),
      .enable (array_enable),
      .write  (array_write_enable),
      .addr   (array_address),
      .wdata  (vector_write_data[macro]),
      .rdata  (vector_read[macro])
    );
  end

  sf_lookup u_lookup (
    .clk               (clk),
    .scan_en           (scan_en),
    .sweep             (sweep),
    .s0_valid          (s0_valid),
    .s1_valid          (s1_valid),
    .request_set       (request_set),
    .request_tag       (request_tag),
    .request_core      (request_core),
    .request_op        (request_op),
    .request_port      (request_port),
    .inject_tag        (inject_tag),
    .inject_vector     (inject_vector),
    .plru_victim       (plru_victim),
    .candidate         (candidate),
    .candidate_valid   (candidate_valid),
    .candidate_parity  (candidate_parity),
    .tag_read          (tag_read),
    .vector_read       (vector_read),
    .tag_write_data    (tag_write_data),
    .vector_write_data (vector_write_data),
    .pool_read_address (pool_read_address),
    .s2_valid          (s2_valid),
    .s2_set            (s2_set),
    .s2_tag            (s2_tag),
    .s2_core           (s2_core),
    .s2_op             (s2_op),
    .s2_port           (s2_port),
    .s2_hit            (s2_hit),
    .s2_clusters       (s2_clusters),
    .s2_coarse         (s2_coarse),
    .s2_victim_tag     (s2_victim_tag),
    .s2_evict          (s2_evict),
    .s2_evict_released (s2_evict_released),
    .s2_use_block      (s2_use_block),
    .s2_read_macro     (s2_read_macro),
    .s2_array_error    (s2_array_error),
    .s2_pool_write     (s2_pool_write),
    .s2_pool_fresh     (s2_pool_fresh),
    .s2_block          (s2_block),
    .s2_take           (s2_take),
    .s2_give           (s2_give),
    .s2_touch          (s2_touch),
    .s2_touch_way      (s2_touch_way)
  );

  sf_pending_compare u_pending_compare (
    .request_set     (s2_set),
    .request_tag     (s2_tag),
    .record_valid    (record_valid),
    .record_set      (record_set),
    .record_tag      (record_tag),
    .record_clusters (record_clusters),
    .match           (pending_match),
    .match_clusters  (pending_clusters)
  );

  // Both pool macros read the block address in S1, and S2 keeps the one that holds
  // the block, so the late pointer bit 8 reaches no macro pin.
  assign pool_address = s1_valid ? pool_read_address : s2_block[SET_W-1:0];

  for (genvar macro = 0; macro < 2; macro++) begin : g_pool
    sf_sram_256x64 u_pool (
      .clk    (clk),
      .enable (s1_valid | (s2_pool_write & (s2_block[PTR_W-1] == 1'(macro)))),
      .write  (s2_pool_write & (s2_block[PTR_W-1] == 1'(macro))),
      .addr   (pool_address),
      .wdata  (pool_write_data),
      .rdata  (pool_read[macro])
    );
  end

  sf_pool_update u_pool_update (
    .clk              (clk),
    .rst_n            (reset_n),
    .inject_pool      (inject_pool),
    .s2_valid         (s2_valid),
    .s2_core          (s2_core),
    .s2_op            (s2_op),
    .s2_hit           (s2_hit),
    .s2_clusters      (s2_clusters),
    .s2_coarse        (s2_coarse),
    .s2_use_block     (s2_use_block),
    .s2_read_macro    (s2_read_macro),
    .s2_array_error   (s2_array_error),
    .s2_pool_fresh    (s2_pool_fresh),
    .pending_match    (pending_match),
    .pending_clusters (pending_clusters),
    .pool_read        (pool_read),
    .pool_write_data  (pool_write_data),
    .result_hit       (result_hit),
    .result_sharers   (result_sharers),
    .evict_sharers    (evict_sharers),
    .parity_error     (parity_error),
    .parity_flag      (parity_flag)
  );

  sf_result_queue u_result_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .push         (s2_valid),
    .push_hit     (result_hit),
    .push_sharers (result_sharers),
    .push_set     (s2_set),
    .push_tag     (s2_tag),
    .push_core    (s2_core),
    .push_op      (s2_op),
    .push_port    (s2_port),
    .sent         (result_sent),
    .rsp_valid    (rsp_valid),
    .rsp_hit      (rsp_hit),
    .rsp_sharers  (rsp_sharers),
    .rsp_set      (rsp_set),
    .rsp_tag      (rsp_tag),
    .rsp_core     (rsp_core),
    .rsp_op       (rsp_op),
    .rsp_port     (rsp_port),
    .rsp_credit   (rsp_credit)
  );

  sf_evict_queue u_evict_queue (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .push            (s2_evict),
    .push_set        (s2_set),
    .push_tag        (s2_victim_tag),
    .push_sharers    (evict_sharers),
    .freed           (evict_freed),
    .record_valid    (record_valid),
    .record_set      (record_set),
    .record_tag      (record_tag),
    .record_clusters (record_clusters),
    .ev_valid        (ev_valid),
    .ev_set          (ev_set),
    .ev_tag          (ev_tag),
    .ev_sharers      (ev_sharers),
    .ev_credit       (ev_credit),
    .ev_done         (ev_done)
  );

  // checks
  one_issue_per_two_cycles : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $past(1'b1, 8) && s0_valid |=> !s0_valid)
    else $error("two requests issued in consecutive cycles");

endmodule
