// Activity probe around the top bench: dumps one window of the workload run
`timescale 1ns/1ps
module idle_power_tb;

  kilifi_pfe_tb bench ();

  real   from_ns;
  real   to_ns;
  string dump_file;

  initial begin
    // without a window the bench runs to its own end
    if (!$value$plusargs("from_ns=%f", from_ns)) begin
      from_ns = -1.0;
    end else if (!$value$plusargs("to_ns=%f", to_ns) || !$value$plusargs("vcd=%s", dump_file)
                 || to_ns <= from_ns) begin
      $display("POWER FAIL: window without an end or a dump file");
      $finish;
    end
    wait (from_ns >= 0.0);

    #(from_ns);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    if ($test$plusargs("hold_gates_open")) begin
      force bench.test_mode = 1'b1;
    end
    $display("POWER window_start_ns %0.3f", $realtime);

    // Stop a picosecond after the window, so that the bench's own mark at its end is printed.
    #(to_ns - from_ns + 0.001);
    $display("POWER window_end_ns %0.3f", $realtime);
    $finish;
  end

endmodule
