// Top-level testbench run for power, ended at the close of an activity window
`timescale 1ns/1ps

module rsmp_power_tb;

  rsmp_tb bench ();

  // Without +power_stop_ns the bench runs to its own end
  real stop_ns;

  initial begin
    if ($value$plusargs("power_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER STOP %.1f", $realtime);
      $finish;
    end
  end

endmodule
