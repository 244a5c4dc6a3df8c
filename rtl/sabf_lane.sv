// One line lane: delay recursion, aperture and weighting for the two receive pairs of a firing.
module sabf_lane (
  input  logic        clk,

  input  logic [1:0]  shadow_write,
  input  logic [64:0] shadow_data,
  input  logic        swap,
  input  logic        ring_enable,
  input  logic [5:0]  stage_enable,
  input  logic [8:0]  depth,

  output logic [5:0]  read_index,
  input  logic [13:0] read_sample,
  output logic        window_miss,
  output logic [18:0] contribution
);

  // Shadow entry: aperture start [64:56], weight [55:46], d2 [45:33], d1 [32:17], seed plus 0.5 [16:0].
  logic [64:0]        shadow [2];
  logic [33:0]        delay_head;
  logic [33:0]        delay_tail;
  logic [25:0]        slope_head;
  logic [25:0]        slope_tail;
  logic [12:0]        curve_head;
  logic [12:0]        curve_tail;
  logic [9:0]         weight_head;
  logic [9:0]         weight_tail;
  logic [8:0]         aperture_head;
  logic [8:0]         aperture_tail;
  logic               in_range;
  logic               active;
  logic [9:0]         index_weight;
  logic [9:0]         sample_weight;
  logic signed [18:0] low_product;
  logic signed [18:0] high_product;
  logic signed [13:0] low_part;
  logic signed [18:0] high_part;
  logic signed [18:0] rounded;
  logic signed [17:0] product;
  logic signed [17:0] product_hold;

  // SHADOW ENTRIES
  always_ff @(posedge clk) begin
    if (shadow_write[0]) begin
      shadow[0] <= shadow_data;
    end
    if (shadow_write[1]) begin
      shadow[1] <= shadow_data;
    end
  end

  // DELAY RECURSION
  // The two pairs rotate through one adder each cycle: the head holds receive a in phase 1 and receive b in phase 0.
  // The delay carries the rounding half, so its bits 33:22 are the rounded read index.
  always_ff @(posedge clk) begin
    if (ring_enable) begin
      if (swap) begin
        delay_head <= {5'd0, shadow[0][16:0], 12'd0};
        delay_tail <= {5'd0, shadow[1][16:0], 12'd0};
        slope_head <= {{2{shadow[0][32]}}, shadow[0][32:17], 8'd0};
        slope_tail <= {{2{shadow[1][32]}}, shadow[1][32:17], 8'd0};
        curve_head <= shadow[0][45:33];
        curve_tail <= shadow[1][45:33];
        weight_head <= shadow[0][55:46];
        weight_tail <= shadow[1][55:46];
        aperture_head <= shadow[0][64:56];
        aperture_tail <= shadow[1][64:56];
      end else begin
        delay_head <= delay_tail;
        delay_tail <= delay_head + {{8{slope_head[25]}}, slope_head};
        slope_head <= slope_tail;
        slope_tail <= slope_head + {{13{curve_head[12]}}, curve_head};
        curve_head <= curve_tail;
        curve_tail <= curve_head;
        weight_head <= weight_tail;
        weight_tail <= weight_head;
        aperture_head <= aperture_tail;
        aperture_tail <= aperture_head;
      end
    end
  end

  // INDEX AND APERTURE
  // An inactive pair or a window miss gets weight zero, which makes its product zero.
  // The miss is registered with the index, so the status bit is set one stage later.
  assign in_range = delay_head[33:28] == 6'd0;
  assign active = depth >= aperture_head;

  always_ff @(posedge clk) begin
    if (stage_enable[0]) begin
      read_index <= delay_head[27:22];
      index_weight <= (active & in_range) ? weight_head : 10'd0;
      window_miss <= active & ~in_range;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_enable[1]) begin
      sample_weight <= index_weight;
    end
  end

  // PRODUCT
  // The weight is split into two 5-bit halves. Only bits 18:5 of the low half product reach the rounding.
  assign low_product = $signed(read_sample) * $signed({1'b0, sample_weight[4:0]});
  assign high_product = $signed(read_sample) * $signed({1'b0, sample_weight[9:5]});

  always_ff @(posedge clk) begin
    if (stage_enable[2]) begin
      low_part <= 14'(low_product >>> 5);
      high_part <= high_product;
    end
  end

  // (sample * weight + 32) >>> 6 equals (low_part + high_part + 1) >>> 1.
  assign rounded = 19'(low_part) + high_part + 19'sd1;

  always_ff @(posedge clk) begin
    if (stage_enable[3]) begin
      product <= 18'(rounded >>> 1);
    end
  end

  // PAIR SUM
  always_ff @(posedge clk) begin
    if (stage_enable[4]) begin
      product_hold <= product;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_enable[5]) begin
      contribution <= 19'(product) + 19'(product_hold);
    end
  end

endmodule
