// Line memory read-modify-write of one depth point a step, and the old sums for the stream.
module sabf_line_memory #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   core_reset_n,

  input  logic                   start,
  input  logic                   read_issue,
  input  logic                   read_capture,
  input  logic                   commit,
  input  logic                   write_issue,
  input  logic                   opening,
  input  logic [LANES-1:0][18:0] contribution,

  output logic [24*LANES-1:0]    stream_data,
  output logic                   stream_last,

  output logic                   memory_enable,
  output logic                   memory_write,
  output logic [8:0]             memory_address,
  output logic [24*LANES-1:0]    memory_write_data,
  input  logic [24*LANES-1:0]    memory_read_data
);

  logic [8:0]               read_depth;
  logic [8:0]               write_depth;
  logic [24*LANES-1:0]      read_word;
  logic [LANES-1:0][23:0]   new_sum;

  function automatic logic [23:0] saturate(input logic signed [24:0] value);
    if (value > 25'sd8388607) begin
      return 24'h7fffff;
    end
    if (value < -25'sd8388608) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

  // DEPTH COUNTERS
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_depth <= 9'd0;
    end else if (start) begin
      read_depth <= 9'd0;
    end else if (read_issue) begin
      read_depth <= read_depth + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_depth <= 9'd0;
    end else if (start) begin
      write_depth <= 9'd0;
    end else if (commit) begin
      write_depth <= write_depth + 9'd1;
    end
  end

  // MACRO INPUTS
  // Every macro input is a register, and enable is high for exactly one cycle an access.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      memory_enable <= 1'b0;
    end else begin
      memory_enable <= read_issue | write_issue;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      memory_write <= 1'b0;
    end else if (read_issue | write_issue) begin
      memory_write <= write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue | write_issue) begin
      memory_address <= write_issue ? write_depth : read_depth;
    end
  end

  // READ DATA
  // The macro holds its output until the next read, so a stall before the capture is safe.
  always_ff @(posedge clk) begin
    if (read_capture) begin
      read_word <= memory_read_data;
    end
  end

  // SUMS
  // An opening firing writes its contribution alone.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (opening) begin
        new_sum[lane] = 24'($signed(contribution[lane]));
      end else begin
        new_sum[lane] = saturate(25'($signed(read_word[24*lane +: 24])) + 25'($signed(contribution[lane])));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      memory_write_data <= new_sum;
    end
  end

  assign stream_data = read_word;
  assign stream_last = write_depth == 9'd511;

endmodule
