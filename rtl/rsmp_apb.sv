// Register file, APB3 slave in the pclk domain

module rsmp_apb
  import rsmp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  output logic             irq,

  output logic             cfg_enable,
  output logic             cfg_bypass,
  output logic [LANES-1:0] cfg_lane_en,
  output logic [27:0]      cfg_p1_size,
  output logic [27:0]      cfg_p2_size,
  output logic [16:0]      error_clear,

  input  logic [4:0]       stat_status,
  input  logic [16:0]      stat_error,
  input  logic [15:0]      stat_frames
);

  localparam logic [31:0] ID_VALUE = 32'h5253_4D00 + 32'(LANES);
  localparam logic [27:0] SIZE_RESET = 28'h870_0F00;
  localparam logic [7:0] LANE_BITS = 8'((1 << LANES) - 1);
  localparam logic [16:0] ERROR_BITS = {1'b1, LANE_BITS, LANE_BITS};

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_LANE_EN = 6'h02;
  localparam logic [5:0] ADDR_P1_SIZE = 6'h03;
  localparam logic [5:0] ADDR_P2_SIZE = 6'h04;
  localparam logic [5:0] ADDR_STATUS = 6'h05;
  localparam logic [5:0] ADDR_ERROR = 6'h06;
  localparam logic [5:0] ADDR_FRAMES = 6'h07;
  localparam logic [5:0] ADDR_IRQ_MASK = 6'h08;

  logic        setup;
  logic        access;
  logic [5:0]  word;
  logic        word_ok;
  logic        lane_en_ok;
  logic        size_ok;
  logic [2:0]  lanes_enabled;
  logic [2:0]  lanes_written;
  logic        p1_size_ok;
  logic        p2_size_ok;
  logic        refused;
  logic [31:0] read_value;
  logic [16:0] irq_mask;
  logic [16:0] error_bits;

  // An access that began while pready was low is answered as it rises
  assign setup = apb_psel && (!apb_penable || !apb_pready);
  assign access = apb_psel && apb_penable && apb_pready;
  assign word = apb_paddr[7:2];
  assign word_ok = (apb_paddr[1:0] == 2'b00) && (apb_paddr[11:8] == 4'd0) && (word <= ADDR_IRQ_MASK);
  assign error_bits = ERROR_BITS;

  // Accepted LANE_EN values: the low L lanes, L dividing LANES, and no more
  // lanes than pass-1 rows or pass-2 columns, so that every enabled lane has
  // a run in every frame
  always_comb begin
    lane_en_ok = 1'b0;
    lanes_written = '0;
    for (int count = 1; count <= LANES; count++) begin
      if ((LANES % count == 0) && (apb_pwdata == (32'd1 << count) - 32'd1)) begin
        lane_en_ok = 1'b1;
        lanes_written = 3'(count);
      end
    end
    lane_en_ok = lane_en_ok && (12'(lanes_written) <= cfg_p1_size[27:16]) && (12'(lanes_written) <= cfg_p2_size[11:0]);
  end

  always_comb begin
    lanes_enabled = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_enabled = lanes_enabled + 3'(cfg_lane_en[lane]);
    end
  end

  assign size_ok = (apb_pwdata[11:0] != 12'd0) && (apb_pwdata[27:16] != 12'd0);
  assign p1_size_ok = size_ok && (apb_pwdata[27:16] >= 12'(lanes_enabled));
  assign p2_size_ok = size_ok && (apb_pwdata[11:0] >= 12'(lanes_enabled));

  // Refused accesses
  always_comb begin
    refused = !word_ok;
    if (apb_pwrite) begin
      case (word)
        ADDR_ID, ADDR_STATUS, ADDR_FRAMES: refused = 1'b1;
        ADDR_LANE_EN: refused = refused || !lane_en_ok;
        ADDR_P1_SIZE: refused = refused || !p1_size_ok;
        ADDR_P2_SIZE: refused = refused || !p2_size_ok;
        default: ;
      endcase
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    case (word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {30'd0, cfg_bypass, cfg_enable};
      ADDR_LANE_EN: read_value = 32'(cfg_lane_en);
      ADDR_P1_SIZE: read_value = {4'd0, cfg_p1_size};
      ADDR_P2_SIZE: read_value = {4'd0, cfg_p2_size};
      ADDR_STATUS: read_value = {27'd0, stat_status};
      ADDR_ERROR: read_value = {15'd0, stat_error};
      ADDR_FRAMES: read_value = {16'd0, stat_frames};
      ADDR_IRQ_MASK: read_value = {15'd0, irq_mask};
      default: ;
    endcase
  end

  // Response is registered in the setup phase so that the pins leave flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      if (setup) begin
        apb_prdata <= apb_pwrite ? 32'd0 : (refused ? 32'd0 : read_value);
        apb_pslverr <= refused;
      end
    end
  end

  // Registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_bypass <= 1'b1;
      cfg_lane_en <= '1;
      cfg_p1_size <= SIZE_RESET;
      cfg_p2_size <= SIZE_RESET;
      irq_mask <= '0;
      error_clear <= '0;
    end else begin
      error_clear <= '0;
      if (access && apb_pwrite && !apb_pslverr) begin
        case (word)
          ADDR_CTRL: begin
            cfg_enable <= apb_pwdata[0];
            cfg_bypass <= apb_pwdata[1];
          end
          ADDR_LANE_EN: cfg_lane_en <= apb_pwdata[LANES-1:0];
          ADDR_P1_SIZE: cfg_p1_size <= {apb_pwdata[27:16], 4'd0, apb_pwdata[11:0]};
          ADDR_P2_SIZE: cfg_p2_size <= {apb_pwdata[27:16], 4'd0, apb_pwdata[11:0]};
          ADDR_ERROR: error_clear <= apb_pwdata[16:0] & error_bits;
          ADDR_IRQ_MASK: irq_mask <= apb_pwdata[16:0] & error_bits;
          default: ;
        endcase
      end
    end
  end

  // Interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(stat_error & irq_mask);
    end
  end

endmodule
