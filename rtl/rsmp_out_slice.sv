// Output port register: a short queue behind a head register that drives the pins
//
// The port's ready arrives late, so it only chooses whether the head holds or
// takes its follower, which is already selected from flops and in_data. Every
// push writes the queue slot at the write pointer, which is free whenever
// in_ready is high, and the queue never shifts, so out_ready reaches only the
// head, the pointers and the counts.

module rsmp_out_slice #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int ENTRIES = DEPTH - 1;
  localparam int PTR_W = (ENTRIES < 2) ? 1 : $clog2(ENTRIES);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   queue_q [ENTRIES];
  logic [PTR_W-1:0]   write_ptr_q;
  logic [PTR_W-1:0]   read_ptr_q;
  logic [COUNT_W-1:0] queued_q;
  logic               queue_valid;
  logic               push;
  logic               advance;
  logic               take;
  logic               enqueue;
  // Kept as a net so that synthesis does not fold the port ready into the
  // follower select
  (* keep *) logic [WIDTH-1:0] follow_data;
  logic               follow_valid;
  logic [COUNT_W-1:0] queued_if_advance;
  logic [COUNT_W-1:0] queued_if_hold;
  logic               ready_if_advance;
  logic               ready_if_hold;

  assign push = in_valid && in_ready;
  assign queue_valid = queued_q != '0;

  // Head is empty or being taken at the port
  assign advance = out_ready || !out_valid;

  assign take = advance && queue_valid;
  assign enqueue = advance ? (push && queue_valid) : push;

  // Without a follower the head keeps its data, so the pins never show
  // in_data of a cycle without a push
  always_comb begin
    if (queue_valid) begin
      follow_data = queue_q[read_ptr_q];
    end else if (push) begin
      follow_data = in_data;
    end else begin
      follow_data = out_data;
    end
  end

  assign follow_valid = queue_valid || push;

  // Queue length and room for both outcomes at the port
  assign queued_if_advance = queue_valid ? (queued_q - COUNT_W'(!push)) : '0;
  assign queued_if_hold = queued_q + COUNT_W'(push);
  assign ready_if_advance = (COUNT_W'(follow_valid) + queued_if_advance) < COUNT_W'(DEPTH);
  assign ready_if_hold = (queued_if_hold + 1'b1) < COUNT_W'(DEPTH);

  // Clock gates: the head and each queue slot take an edge only when they
  // change, so a slice that is empty or stalled holds still. An empty head
  // with no follower would only load what it holds. The test enable is
  // joined to scan_en in layout, as for every gate that synthesis adds.
  logic               head_clk;
  logic [ENTRIES-1:0] slot_clk;

  rsmp_clkgate u_head_gate (
    .clk     (clk),
    .en      (advance && (follow_valid || out_valid)),
    .test_en (1'b0),
    .gclk    (head_clk)
  );

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_slot_gate
    rsmp_clkgate u_gate (
      .clk     (clk),
      .en      (push && write_ptr_q == PTR_W'(entry)),
      .test_en (1'b0),
      .gclk    (slot_clk[entry])
    );
  end

  // Head register
  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= follow_valid;
      out_data <= follow_data;
    end
  end

  // Queue behind the head
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_slot
    always_ff @(posedge slot_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        queue_q[entry] <= '0;
      end else begin
        queue_q[entry] <= in_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      queued_q <= '0;
      in_ready <= 1'b0;
    end else begin
      if (enqueue) begin
        write_ptr_q <= (write_ptr_q == PTR_W'(ENTRIES - 1)) ? '0 : write_ptr_q + 1'b1;
      end
      if (take) begin
        read_ptr_q <= (read_ptr_q == PTR_W'(ENTRIES - 1)) ? '0 : read_ptr_q + 1'b1;
      end
      queued_q <= advance ? queued_if_advance : queued_if_hold;
      in_ready <= advance ? ready_if_advance : ready_if_hold;
    end
  end

endmodule
