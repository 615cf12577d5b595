// Input port register: two-entry skid buffer with ready from a flop

module rsmp_in_slice #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             pop;
  logic             skid_valid_next;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  // Occupancy after this cycle
  always_comb begin
    skid_valid_next = skid_valid;
    if (pop) begin
      skid_valid_next = skid_valid && push;
    end else if (push && (out_valid || skid_valid)) begin
      skid_valid_next = 1'b1;
    end
  end

  // Head register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (pop || !out_valid) begin
      out_valid <= skid_valid || push;
    end
  end

  // The data registers ignore in_valid, which arrives late from the pin. A
  // head loaded without a push is marked empty, and the skid register is free
  // whenever in_ready is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (pop || !out_valid) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // Skid register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      skid_data <= in_data;
    end
  end

  // Ready for the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= allow && !skid_valid_next;
    end
  end

endmodule
