// ADC input registers, marker count and the echo words written into the echo buffer.
module sabf_input_capture #(
  parameter int FRAME_FIRINGS = 1376
) (
  input  logic        clk,
  input  logic        core_reset_n,

  input  logic [11:0] adc_sample_a,
  input  logic [11:0] adc_sample_b,
  input  logic        adc_valid,
  input  logic        adc_marker,

  input  logic        arm,
  input  logic        armed,
  input  logic        accepting,
  input  logic        stopping,
  input  logic [8:0]  echo_length,
  input  logic [9:0]  buffer_fill,

  output logic        write_header,
  output logic        write_sample,
  output logic [31:0] header_word,
  output logic [31:0] sample_word,
  output logic        capture_active,
  output logic        capture_open,
  output logic        overflow_event,
  output logic        framing_event
);

  localparam logic [10:0] LAST_FIRING = 11'(FRAME_FIRINGS - 1);

  logic [11:0] sample_a;
  logic [11:0] sample_b;
  logic        valid;
  logic        marker;
  logic [10:0] firing_number;
  logic        dropped;
  logic [8:0]  sample_count;
  logic [3:0]  silence;
  logic        recovering;
  logic        echo_full;
  logic        room;
  logic        header_room;
  logic        sample_room;
  logic        marker_seen;
  logic        accept_marker;
  logic        drop_marker;
  logic        store_sample;
  logic        overflow_cut;
  logic        silent_close;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (adc_valid) begin
      sample_a <= adc_sample_a;
      sample_b <= adc_sample_b;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      valid <= 1'b0;
      marker <= 1'b0;
    end else begin
      valid <= adc_valid;
      marker <= adc_marker;
    end
  end

  // MARKER AND SAMPLE DECISIONS
  // Words are stored while they fit, so a backlog of one firing rides through a stall. After an overflow
  // capture waits for a marker with room for the header and every sample.
  assign room = ({1'b0, buffer_fill} + {2'b0, echo_length}) < 11'd512;
  assign header_room = buffer_fill < 10'd511;
  assign sample_room = buffer_fill != 10'd512;
  assign marker_seen = valid & marker & armed;
  assign accept_marker = marker_seen & accepting & (recovering ? room : header_room);
  assign drop_marker = marker_seen & accepting & ~accept_marker;
  assign echo_full = sample_count == echo_length;
  assign store_sample = valid & ~marker & capture_active & ~echo_full & sample_room;
  assign overflow_cut = valid & ~marker & capture_active & ~echo_full & ~sample_room;
  assign silent_close = stopping & capture_active & ~valid & (silence == 4'd15);

  assign write_header = accept_marker;
  assign write_sample = accept_marker | store_sample;
  assign header_word = {1'b1, 19'd0, dropped, firing_number};
  assign sample_word = {8'd0, sample_b, sample_a};
  assign capture_open = capture_active & ~echo_full;
  assign overflow_event = drop_marker | overflow_cut;
  // Framing marks samples past the echo and an echo ended early by a marker or a stop, never an overflow.
  assign framing_event = (valid & ~marker & capture_active & echo_full)
                       | ((marker_seen | silent_close) & capture_open);

  // FIRING NUMBER
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      firing_number <= 11'd0;
      dropped <= 1'b0;
    end else if (arm) begin
      firing_number <= 11'd0;
      dropped <= 1'b0;
    end else if (marker_seen & accepting) begin
      firing_number <= (firing_number == LAST_FIRING) ? 11'd0 : firing_number + 11'd1;
      dropped <= drop_marker;
    end
  end

  // ECHO OF THE CURRENT FIRING
  // A sample that finds the buffer full ends the firing, which the array then runs as a cut firing.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      capture_active <= 1'b0;
    end else if (accept_marker) begin
      capture_active <= 1'b1;
    end else if (marker_seen | silent_close | overflow_cut) begin
      capture_active <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      recovering <= 1'b0;
    end else if (arm) begin
      recovering <= 1'b0;
    end else if (drop_marker | overflow_cut) begin
      recovering <= 1'b1;
    end else if (accept_marker) begin
      recovering <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sample_count <= 9'd0;
    end else if (accept_marker) begin
      sample_count <= 9'd1;
    end else if (store_sample) begin
      sample_count <= sample_count + 9'd1;
    end
  end

  // SILENCE AFTER STOP
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      silence <= 4'd0;
    end else if (stopping & capture_active & ~valid) begin
      silence <= silence + 4'd1;
    end else if (silence != 4'd0) begin
      silence <= 4'd0;
    end
  end

endmodule
