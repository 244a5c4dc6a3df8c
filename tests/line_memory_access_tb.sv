`timescale 1ns / 1ps

// LINE-MEMORY ACCESS MONITOR
// Runs the bench's workload and prints one line for each clk edge at which a line-memory macro is
// enabled, with the access each macro sees, r (read), w (write) or - (none), and its address. The counts are judged
// against the specification by scripts/line_memory_accesses.py. The monitor reads the macros' pins
// inside the design, which the sign-off bench may not do, so it is an own check of the project.
module line_memory_access_tb;

  sabf_tb bench ();

  function automatic string access(input logic enable, input logic write);
    if (enable !== 1'b1) begin
      return (enable === 1'b0) ? "-" : "x";
    end
    return (write === 1'b1) ? "w" : ((write === 1'b0) ? "r" : "x");
  endfunction

  // Inside a cast, Verilator 5.046 takes $realtime as an integer, so it passes through a real first.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // Sampled as the edge arrives, so the pins the macro latches at this edge.
  always @(posedge bench.clk) begin
    if (bench.dut.u_line_memory_0.u_macro.A_MEN !== 1'b0 || bench.dut.u_line_memory_1.u_macro.A_MEN !== 1'b0
        || bench.dut.u_line_memory_2.u_macro.A_MEN !== 1'b0) begin
      $display("LMA %0d %s %s %s %0d %0d %0d", now_ps(),
               access(bench.dut.u_line_memory_0.u_macro.A_MEN, bench.dut.u_line_memory_0.u_macro.A_WEN),
               access(bench.dut.u_line_memory_1.u_macro.A_MEN, bench.dut.u_line_memory_1.u_macro.A_WEN),
               access(bench.dut.u_line_memory_2.u_macro.A_MEN, bench.dut.u_line_memory_2.u_macro.A_WEN),
               bench.dut.u_line_memory_0.u_macro.A_ADDR, bench.dut.u_line_memory_1.u_macro.A_ADDR,
               bench.dut.u_line_memory_2.u_macro.A_ADDR);
    end
  end

endmodule
