// Two-channel window of 64 interpolated samples with one registered read port per lane.
module sabf_window #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   shift_a,
  input  logic                   shift_b,
  input  logic                   view_b,
  input  logic [3:0][13:0]       phase_samples,
  input  logic                   read_enable,
  input  logic [LANES-1:0][5:0]  read_index,
  output logic [LANES-1:0][13:0] read_sample
);

  logic [63:0][13:0] bank_a;
  logic [63:0][13:0] bank_b;
  logic [63:0][13:0] view;

  // BANKS
  // Position 63 is the newest sample; each bank shifts by four in its own phase of the step.
  always_ff @(posedge clk) begin
    if (shift_a) begin
      bank_a <= {phase_samples, bank_a[63:4]};
    end
  end

  always_ff @(posedge clk) begin
    if (shift_b) begin
      bank_b <= {phase_samples, bank_b[63:4]};
    end
  end

  // READ PORTS
  // One bank select serves every lane, since all lanes read the same channel in a cycle.
  assign view = view_b ? bank_b : bank_a;

  always_ff @(posedge clk) begin
    if (read_enable) begin
      for (int lane = 0; lane < LANES; lane++) begin
        read_sample[lane] <= view[read_index[lane]];
      end
    end
  end

endmodule
