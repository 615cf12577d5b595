// Output port register: a short FIFO whose head drives the pins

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

  localparam int COUNT_W = (DEPTH < 2) ? 1 : ((DEPTH < 4) ? 2 : ((DEPTH < 8) ? 3 : 4));

  logic [WIDTH-1:0]   entry_q [DEPTH];
  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] count_next;
  logic               push;
  logic               pop;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign out_data = entry_q[0];

  always_comb begin
    count_next = count_q;
    if (push && !pop) begin
      count_next = count_q + 1'b1;
    end else if (pop && !push) begin
      count_next = count_q - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count_q <= count_next;
      out_valid <= count_next != '0;
      in_ready <= count_next < COUNT_W'(DEPTH);
    end
  end

  // Entries shift towards the head on a pop. Both next values are formed
  // from flops and in_data, and out_ready only selects between them, because
  // it arrives late from the port.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] follower;
    logic [WIDTH-1:0] stay_value;
    logic [WIDTH-1:0] shift_value;

    if (i == DEPTH - 1) begin : g_tail
      assign follower = '0;
    end else begin : g_inner
      assign follower = entry_q[i+1];
    end

    assign stay_value = (push && (count_q == COUNT_W'(i))) ? in_data : entry_q[i];
    assign shift_value = (push && (count_q == COUNT_W'(i + 1))) ? in_data : follower;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q[i] <= '0;
      end else begin
        entry_q[i] <= pop ? shift_value : stay_value;
      end
    end
  end

endmodule
