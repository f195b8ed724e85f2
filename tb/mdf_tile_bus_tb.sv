`timescale 1ns/1ps

module mdf_tile_bus_tb;

  localparam int WATCHDOG_CYCLES = 1000;

  real  period_ns;
  real  high_ns;
  real  low_ns;
  logic core_clk = 1'b0;
  bit   done;
  int   errors;

  mdf_tile_bus_test u_test (
    .core_clk (core_clk),
    .done     (done),
    .errors   (errors)
  );

  task automatic run_clock();
    forever begin
      #(low_ns);
      core_clk = 1;
      #(high_ns);
      core_clk = 0;
    end
  endtask

  initial begin
    int period_ps;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;

    fork
      run_clock();
    join_none

    fork
      wait (done);
      repeat (WATCHDOG_CYCLES)
        @(negedge core_clk);
    join_any

    if (!done)
      $display("BENCH FAIL tile bus: watchdog, still running after %0d cycles", WATCHDOG_CYCLES);
    repeat (4)
      @(negedge core_clk);
    if (done && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL tile bus: %0d errors", errors);
      $error("BENCH FAIL tile bus");
    end
    $finish;
  end

endmodule
