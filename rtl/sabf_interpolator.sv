// Fixed-coefficient 4x polyphase cubic Lagrange interpolator shared by both channels.
module sabf_interpolator (
  input  logic              clk,
  input  logic              history_enable,
  input  logic              pipeline_enable,
  input  logic              channel_b,
  input  logic              first_step,
  input  logic              take_sample,
  input  logic [23:0]       sample_word,
  output logic [3:0][13:0]  phase_samples
);

  logic signed [11:0] history_a [4];
  logic signed [11:0] history_b [4];
  logic signed [11:0] tap_0;
  logic signed [11:0] tap_1;
  logic signed [11:0] tap_2;
  logic signed [11:0] tap_3;
  logic signed [12:0] outer_sum;
  logic signed [12:0] outer_difference;
  logic signed [12:0] inner_sum;
  logic signed [12:0] inner_difference;
  logic signed [11:0] centre;
  logic signed [18:0] even_part;
  logic signed [18:0] odd_part;
  logic signed [16:0] middle_part;
  logic signed [11:0] centre_delayed;
  logic signed [20:0] phase_1_sum;
  logic signed [20:0] phase_3_sum;
  logic signed [17:0] phase_2_sum;

  function automatic logic [13:0] saturate(input logic signed [15:0] value);
    if (value > 16'sd8191) begin
      return 14'h1fff;
    end
    if (value < -16'sd8192) begin
      return 14'h2000;
    end
    return value[13:0];
  endfunction

  // HISTORY
  // Index 0 is the newest sample. The older taps clear at the first step of a firing, so samples before it read zero.
  always_ff @(posedge clk) begin
    if (history_enable) begin
      history_a[0] <= take_sample ? sample_word[11:0] : 12'd0;
      history_a[1] <= first_step ? 12'd0 : history_a[0];
      history_a[2] <= first_step ? 12'd0 : history_a[1];
      history_a[3] <= first_step ? 12'd0 : history_a[2];
      history_b[0] <= take_sample ? sample_word[23:12] : 12'd0;
      history_b[1] <= first_step ? 12'd0 : history_b[0];
      history_b[2] <= first_step ? 12'd0 : history_b[1];
      history_b[3] <= first_step ? 12'd0 : history_b[2];
    end
  end

  // TAP SUMS
  // Taps are x[n-1], x[n], x[n+1], x[n+2]; the symmetric phases share their sums and differences.
  assign tap_0 = channel_b ? history_b[3] : history_a[3];
  assign tap_1 = channel_b ? history_b[2] : history_a[2];
  assign tap_2 = channel_b ? history_b[1] : history_a[1];
  assign tap_3 = channel_b ? history_b[0] : history_a[0];

  always_ff @(posedge clk) begin
    if (pipeline_enable) begin
      outer_sum <= 13'(tap_0) + 13'(tap_3);
      outer_difference <= 13'(tap_0) - 13'(tap_3);
      inner_sum <= 13'(tap_1) + 13'(tap_2);
      inner_difference <= 13'(tap_1) - 13'(tap_2);
      centre <= tap_1;
    end
  end

  // WEIGHTED PARTS
  // Phase 1 is 4 * even + 2 * odd and phase 3 is 4 * even - 2 * odd; phase 2 is 16 * middle.
  always_ff @(posedge clk) begin
    if (pipeline_enable) begin
      even_part <= 19'sd35 * 19'(inner_sum) - 19'sd3 * 19'(outer_sum);
      odd_part <= 19'sd35 * 19'(inner_difference) - 19'(outer_difference);
      middle_part <= 17'sd9 * 17'(inner_sum) - 17'(outer_sum);
      centre_delayed <= centre;
    end
  end

  // ROUNDING AND SATURATION
  assign phase_1_sum = 21'sd2 * 21'(even_part) + 21'(odd_part) + 21'sd16;
  assign phase_3_sum = 21'sd2 * 21'(even_part) - 21'(odd_part) + 21'sd16;
  assign phase_2_sum = 18'(middle_part) + 18'sd2;

  assign phase_samples[0] = {centre_delayed, 2'b00};
  assign phase_samples[1] = saturate(16'(phase_1_sum >>> 5));
  assign phase_samples[2] = saturate(16'(phase_2_sum >>> 2));
  assign phase_samples[3] = saturate(16'(phase_3_sum >>> 5));

endmodule
