// Compares the request in S2 with every eviction record still held by the slice
module sf_pending_compare
  import sf_pkg::*;
(
  input  logic [SET_W-1:0]                      request_set,
  input  logic [TAG_W-1:0]                      request_tag,

  input  logic [EVICT_DEPTH-1:0]                record_valid,
  input  logic [EVICT_DEPTH-1:0][SET_W-1:0]     record_set,
  input  logic [EVICT_DEPTH-1:0][TAG_W-1:0]     record_tag,
  input  logic [EVICT_DEPTH-1:0][CLUSTERS-1:0]  record_clusters,

  output logic                                  match,
  output logic [CLUSTERS-1:0]                   match_clusters
);

  logic [EVICT_DEPTH-1:0] record_match;

  // Every earlier record was pushed at the end of an earlier S2, so the held records
  // are all there is to see. The request's own record never matches it, because the
  // victim's tag differs from the request's.
  always_comb begin
    match_clusters = '0;
    for (int record = 0; record < EVICT_DEPTH; record++) begin
      record_match[record] = record_valid[record] && record_set[record] == request_set
                             && record_tag[record] == request_tag;
      if (record_match[record]) begin
        match_clusters = match_clusters | record_clusters[record];
      end
    end
  end

  assign match = |record_match;

endmodule
