// Hierarchical sharers record to the flat 128-bit core mask
module sf_expand
  import sf_pkg::*;
(
  input  logic [SHARERS_W-1:0] sharers,
  output logic [CORES-1:0]     mask
);

  localparam int CLUSTER_CORES = CORES / CLUSTERS;
  localparam int CLUSTER_W = $clog2(CLUSTERS);

  logic [CLUSTERS-1:0]                    cluster_vector;
  logic                                   coarse;
  logic [CLUSTERS-1:0][CLUSTER_CORES-1:0] fine;

  assign cluster_vector = sharers[SH_CV +: CLUSTERS];
  assign coarse = sharers[SH_COARSE];

  // fine form, union of the valid slots
  always_comb begin
    fine = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (sharers[SH_VALID + i] && sharers[SH_CLUSTER + CLUSTER_W * i +: CLUSTER_W] == CLUSTER_W'(c)) begin
          fine[c] = fine[c] | sharers[SH_CORES + CLUSTER_CORES * i +: CLUSTER_CORES];
        end
      end
    end
  end

  // coarse form names whole clusters
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      mask[CLUSTER_CORES * c +: CLUSTER_CORES] = coarse ? {CLUSTER_CORES{cluster_vector[c]}} : fine[c];
    end
  end

endmodule
