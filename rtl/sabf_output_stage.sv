// Line stream output register with one skid register behind it.
module sabf_output_stage #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 core_reset_n,

  input  logic                 push,
  input  logic [24*LANES-1:0]  push_data,
  input  logic                 push_last,
  input  logic [1:0]           push_user,
  output logic                 skid_valid,

  output logic [24*LANES-1:0]  line_tdata,
  output logic                 line_tvalid,
  output logic                 line_tlast,
  output logic [1:0]           line_tuser,
  input  logic                 line_tready
);

  logic [24*LANES-1:0] skid_data;
  logic                skid_last;
  logic [1:0]          skid_user;
  logic                pop;
  logic                load_output;
  logic                load_skid;

  // A push goes to the output register when it is free or moves at this edge, else to the skid register.
  assign pop = line_tvalid & line_tready;
  assign load_output = (push & (~line_tvalid | (pop & ~skid_valid))) | (pop & skid_valid);
  assign load_skid = push & line_tvalid & (skid_valid | ~pop);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      line_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      line_tvalid <= push | skid_valid | (line_tvalid & ~line_tready);
      skid_valid <= load_skid | (skid_valid & ~pop);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (load_output) begin
      line_tdata <= skid_valid ? skid_data : push_data;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      line_tlast <= 1'b0;
      line_tuser <= 2'd0;
    end else if (load_output) begin
      line_tlast <= skid_valid ? skid_last : push_last;
      line_tuser <= skid_valid ? skid_user : push_user;
    end
  end

  // SKID REGISTER
  always_ff @(posedge clk) begin
    if (load_skid) begin
      skid_data <= push_data;
      skid_last <= push_last;
      skid_user <= push_user;
    end
  end

  // The block enable lets a push in only while the skid register is free or empties at that edge.
  always @(posedge clk) begin
    if (core_reset_n) begin
      push_with_room: assert (!push || !skid_valid || line_tready);
    end
  end

endmodule
