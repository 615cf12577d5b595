// Position FIFO of 256 words in a two-port SRAM, with four prefetch registers at the output.
// A word is written to the SRAM, read back once the prefetch queue has room for it
// counting the reads still in flight, lands in a register that the SRAM drives
// directly and moves into the queue in the next cycle. The queue head is out_data,
// so one word a cycle passes both ways at full rate, four cycles behind.

module rsmp_posfifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [8:0]  level,
  output logic        full,
  output logic        empty
);

  localparam int DEPTH = 256;
  localparam int PREFETCH = 4;

  logic push;
  logic pop;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  // SRAM side
  logic [7:0] write_addr;
  logic [7:0] read_addr;
  logic [8:0] stored;
  logic       sram_read;
  logic       read_pending;
  logic [31:0] sram_data;

  rsmp_sram_pos u_mem (
    .clk(clk),
    .wr_en(push),
    .wr_addr(write_addr),
    .wr_data(in_data),
    .rd_en(sram_read),
    .rd_addr(read_addr),
    .rd_data(sram_data)
  );

  // Read-out pipeline. The SRAM's clock-to-output leaves no time for logic, so
  // its data is captured in every cycle and only the valid flag decides.
  logic        landed_valid;
  logic [31:0] landed_data;
  logic [PREFETCH-1:0] slot_valid;
  logic [31:0] slot_data [PREFETCH];

  // Read decision from flops. We count the words held past the SRAM (reads in
  // flight, the landed word and the slots) in a register of its own instead of
  // adding up the valid flags, so the read pointer update is a plain select.
  logic [2:0]  prefetch_used;
  logic [2:0]  prefetch_used_next;
  logic [8:0]  stored_next;
  logic        have_stored;
  logic        have_room;
  logic [7:0]  read_addr_plus_one;

  assign sram_read = have_stored & have_room;
  assign prefetch_used_next = prefetch_used + 3'(sram_read) - 3'(pop);
  assign stored_next = stored + 9'(push) - 9'(sram_read);

  always_ff @(posedge clk) begin
    landed_data <= sram_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr <= '0;
      read_addr_plus_one <= 8'd1;
      stored <= '0;
      have_stored <= 1'b0;
      have_room <= 1'b1;
      prefetch_used <= '0;
      in_ready <= 1'b0;
      read_pending <= 1'b0;
      landed_valid <= 1'b0;
    end else begin
      write_addr <= write_addr + 8'(push);
      if (sram_read) begin
        read_addr <= read_addr_plus_one;
        read_addr_plus_one <= read_addr_plus_one + 8'd1;
      end
      stored <= stored_next;
      have_stored <= (stored_next != 9'd0);
      have_room <= (prefetch_used_next < 3'(PREFETCH));
      prefetch_used <= prefetch_used_next;
      in_ready <= stored_next < 9'(DEPTH);
      read_pending <= sram_read;
      landed_valid <= read_pending;
    end
  end

  // Prefetch queue, slot 0 is the output
  logic [PREFETCH-1:0] shifted_valid;
  logic [31:0]         shifted_data [PREFETCH];
  logic [PREFETCH-1:0] next_valid;
  logic [31:0]         next_data [PREFETCH];

  always_comb begin
    for (int i = 0; i < PREFETCH; i++) begin
      if (pop) begin
        shifted_valid[i] = (i < PREFETCH - 1) ? slot_valid[(i + 1) % PREFETCH] : 1'b0;
        shifted_data[i] = slot_data[(i + 1) % PREFETCH];
      end else begin
        shifted_valid[i] = slot_valid[i];
        shifted_data[i] = slot_data[i];
      end
    end
    for (int i = 0; i < PREFETCH; i++) begin
      next_valid[i] = shifted_valid[i];
      next_data[i] = shifted_data[i];
      if (landed_valid && !shifted_valid[i] && (i == 0 || shifted_valid[(i + PREFETCH - 1) % PREFETCH])) begin
        next_valid[i] = 1'b1;
        next_data[i] = landed_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PREFETCH; i++) begin
      slot_data[i] <= next_data[i];
    end
  end

  assign out_valid = slot_valid[0];
  assign out_data = slot_data[0];

  // Status
  logic [8:0] next_level;

  assign next_level = level + 9'(push) - 9'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      full <= 1'b0;
      empty <= 1'b1;
    end else begin
      level <= next_level;
      full <= stored_next == 9'(DEPTH);
      empty <= (next_level == 9'd0);
    end
  end

  // The checks wait for a flag that is clear at power-up and set by the first
  // reset, so they skip the arbitrary state ahead of that reset. The flag feeds
  // only the checks, and synthesis drops it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end else begin
      checks_on <= checks_on;
    end
  end

  // The SRAM leaves a read of the address being written undefined. The write
  // pointer only meets the read pointer when the SRAM is empty or full, and
  // then one of the two accesses is held off.
  a_no_read_at_write_address: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(push && sram_read && (write_addr == read_addr)))
    else $error("position FIFO reads SRAM address %0d in the cycle it is written", read_addr);

endmodule
