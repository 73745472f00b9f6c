// Landing buffer at the hub end of a slice link: a head register and a queue
// behind it, DEPTH entries in all. The head register holds the oldest record
// so that the arbiters start from flops. The link goes straight into a queue
// entry (the entry under the write pointer loads it every cycle while free),
// or into the head register when the buffer drains. The slice sends only
// against credits, so there is always room when a record arrives.
module sf_landing #(
  parameter int DEPTH = 3,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             link_valid,
  input  logic [WIDTH-1:0] link_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int QUEUE = DEPTH - 1;

  logic [QUEUE-1:0]            valid_q;
  logic [QUEUE-1:0]            write_pointer_q;
  logic [QUEUE-1:0]            read_pointer_q;
  logic [QUEUE-1:0]            load;
  logic [QUEUE-1:0]            entry_clk;
  logic [QUEUE-1:0][WIDTH-1:0] entry_q;
  logic                        queue_any;
  logic [WIDTH-1:0]            queue_head;
  logic                        head_valid_q;
  logic                        head_load;
  logic                        head_clk;
  logic                        link_to_head;
  logic                        link_to_queue;
  logic                        queue_pop;
  logic [QUEUE-1:0]            write_pointer_next;
  logic [QUEUE-1:0]            read_pointer_next;

  assign queue_any = |valid_q;
  assign head_load = !head_valid_q || pop;
  assign link_to_head = head_load && !queue_any;
  assign link_to_queue = link_valid && !link_to_head;
  assign queue_pop = head_load && queue_any;
  assign load = write_pointer_q & ~valid_q;

  // pointers step round the queue
  assign write_pointer_next = (write_pointer_q << 1) | (write_pointer_q >> (QUEUE - 1));
  assign read_pointer_next = (read_pointer_q << 1) | (read_pointer_q >> (QUEUE - 1));

  // queue entries
  for (genvar e = 0; e < QUEUE; e++) begin : g_entry
    logic [WIDTH-1:0] data_q;

    sf_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      data_q <= link_data;
    end

    assign entry_q[e] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      write_pointer_q <= QUEUE'(1);
      read_pointer_q <= QUEUE'(1);
    end else begin
      for (int e = 0; e < QUEUE; e++) begin
        if (load[e]) begin
          valid_q[e] <= link_to_queue;
        end else if (queue_pop && read_pointer_q[e]) begin
          valid_q[e] <= 1'b0;
        end
      end
      if (link_to_queue) begin
        write_pointer_q <= write_pointer_next;
      end
      if (queue_pop) begin
        read_pointer_q <= read_pointer_next;
      end
    end
  end

  always_comb begin
    queue_head = '0;
    for (int e = 0; e < QUEUE; e++) begin
      if (read_pointer_q[e]) begin
        queue_head = queue_head | entry_q[e];
      end
    end
  end

  // head register
  sf_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= queue_any ? queue_head : link_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (head_load) begin
      head_valid_q <= queue_any || link_valid;
    end
  end

  assign head_valid = head_valid_q;

  // Checks wait eight edges from time zero, because flops start at random values in
  // simulation and the reset reaches this unit's register a few edges later.
  landing_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) && (link_to_queue) |-> |load);
  landing_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) && (pop) |-> head_valid_q);
  landing_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) && (queue_any) |-> head_valid_q);

endmodule
