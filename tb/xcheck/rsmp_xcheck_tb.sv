// Four-state check: no control output of rsmp is unknown once both resets
// have been applied, with every data input left unknown

`timescale 1ns/1ps

module rsmp_xcheck_tb;
  import rsmp_pkg::*;

  localparam int L = LANES;

  logic vclk = 1'b0;
  logic pclk = 1'b0;
  logic vrst_n = 1'b0;
  logic prst_n = 1'b0;

  logic [L-1:0] vin_tvalid;
  logic [L-1:0] vin_tready;
  logic [48*L-1:0] vin_tdata;
  logic [L-1:0] vin_tlast;
  logic [L-1:0] vin_tuser;
  logic [L-1:0] pos1_valid;
  logic [L-1:0] pos1_ready;
  logic [32*L-1:0] pos1_data;
  logic pos1_restart;
  logic [L-1:0] pos2_valid;
  logic [L-1:0] pos2_ready;
  logic [32*L-1:0] pos2_data;
  logic pos2_restart;
  logic fs_wr_valid;
  logic fs_wr_ready;
  logic [191:0] fs_wr_data;
  logic [21:0] fs_wr_addr;
  logic fs_wr_last;
  logic fs_rd_valid;
  logic fs_rd_ready;
  logic [191:0] fs_rd_data;
  logic [21:0] fs_rd_addr;
  logic fs_rd_last;
  logic [L-1:0] vout_tvalid;
  logic [L-1:0] vout_tready;
  logic [48*L-1:0] vout_tdata;
  logic [L-1:0] vout_tlast;
  logic [L-1:0] vout_tuser;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  rsmp dut (.*);

  always #3.367 vclk = ~vclk;
  always #10.0 pclk = ~pclk;

  // Valids and controls are held low; data inputs stay unknown
  initial begin
    vin_tvalid = '0;
    pos1_valid = '0;
    pos2_valid = '0;
    fs_rd_valid = 1'b0;
    fs_wr_ready = 1'b1;
    vout_tready = '1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    vin_tdata = 'x;
    vin_tlast = 'x;
    vin_tuser = 'x;
    pos1_data = 'x;
    pos2_data = 'x;
    fs_rd_data = 'x;
    fs_rd_addr = 'x;
    fs_rd_last = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  end

  logic [8*L+6:0] controls;

  assign controls = {vin_tready, pos1_ready, pos1_restart, pos2_ready, pos2_restart,
                     fs_wr_valid, fs_rd_ready, vout_tvalid, vout_tlast, vout_tuser,
                     apb_pready, apb_pslverr, irq};

  int unknown_cycles = 0;
  bit checking = 1'b0;

  always @(posedge vclk) begin
    if (checking && $isunknown(controls)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5) begin
        $display("unknown control output at %0t ns: %b", $time, controls);
      end
    end
  end

  initial begin
    repeat (10) @(posedge pclk);
    vrst_n = 1'b1;
    prst_n = 1'b1;
    repeat (4) @(posedge vclk);
    checking = 1'b1;

    // A write and a read once APB is ready, then idle traffic
    wait (apb_pready === 1'b1);
    @(posedge pclk);
    apb_paddr = 12'h004;
    apb_pwdata = 32'h1;
    apb_pwrite = 1'b1;
    apb_psel = 1'b1;
    @(posedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    repeat (2000) @(posedge vclk);

    if (unknown_cycles == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
      $error("unknown control output");
    end
    $finish;
  end

endmodule
