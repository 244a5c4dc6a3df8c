// Two-flop synchronizer for the active-low reset pin of one clock domain.
module sabf_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic stage_1;
  logic stage_2;

  // Neither flop has an asynchronous reset, so assertion is synchronized as well as release.
  always_ff @(posedge clk) begin
    stage_1 <= reset_pin_n;
    stage_2 <= stage_1;
  end

  assign reset_n = stage_2 | scan_mode;

endmodule
