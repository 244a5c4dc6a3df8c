`timescale 1ns / 1ps

module power_dump_tb;

  sabf_tb bench ();

  realtime start_ns;
  realtime end_ns;
  string dump_file;

  // WINDOW
  initial begin
    if (!$value$plusargs("dump_start_ns=%f", start_ns) || !$value$plusargs("dump_end_ns=%f", end_ns)
        || !$value$plusargs("dump_file=%s", dump_file) || end_ns <= start_ns) begin
      $display("POWER DUMP FAIL: +dump_start_ns, +dump_end_ns after it and +dump_file are needed");
      $finish;
    end
    #(start_ns);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    $display("POWER DUMP START %0.3f", $realtime);
    #(end_ns - start_ns);
    $display("POWER DUMP END %0.3f", $realtime);
    $finish;
  end

endmodule
