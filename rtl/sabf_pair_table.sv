// Pair table access: shadow loads for the lanes and register-port reads and writes.
module sabf_pair_table #(
  parameter int LANES = 6,
  parameter int INDEX_BITS = $clog2(64 * LANES)
) (
  input  logic                   clk,
  input  logic                   core_reset_n,

  input  logic                   load_invalidate,
  input  logic                   load_start,
  input  logic [10:0]            load_firing,
  output logic                   load_busy,
  output logic                   load_valid,
  output logic [10:0]            load_tag,
  output logic [2*LANES-1:0]     shadow_write,
  output logic [64:0]            shadow_data,

  input  logic                   table_request,
  input  logic                   table_write,
  input  logic [INDEX_BITS-1:0]  table_index,
  input  logic [63:0]            table_write_data,
  input  logic                   table_upper,
  output logic                   table_done,
  output logic [31:0]            table_read_data,

  output logic                   memory_enable,
  output logic                   memory_write,
  output logic [8:0]             memory_address,
  output logic [63:0]            memory_write_data,
  input  logic [63:0]            memory_read_data
);

  localparam int ENTRIES = 2 * LANES;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic [COUNT_BITS-1:0] issue_count;
  logic                  load_issue;
  logic                  port_waiting;
  logic                  port_issue;
  logic                  access_valid;
  logic                  access_port;
  logic                  access_write;
  logic [COUNT_BITS-1:0] access_entry;
  logic                  macro_valid;
  logic                  macro_port;
  logic                  macro_write;
  logic [COUNT_BITS-1:0] macro_entry;
  logic                  data_valid;
  logic                  data_port;
  logic [COUNT_BITS-1:0] data_entry;
  logic [63:0]           read_register;
  logic [8:0]            load_address;

  // ARBITRATION
  // Shadow loads take the macro first; a register-port access waits for the loader to finish issuing.
  assign load_issue = load_busy & (issue_count != COUNT_BITS'(ENTRIES));
  assign port_issue = port_waiting & ~load_issue;
  assign load_address = 9'({issue_count[COUNT_BITS-1:1], load_tag[4:0], issue_count[0]});

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      port_waiting <= 1'b0;
    end else if (table_request) begin
      port_waiting <= 1'b1;
    end else if (port_issue) begin
      port_waiting <= 1'b0;
    end
  end

  // LOADER
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      load_busy <= 1'b0;
      load_valid <= 1'b0;
      load_tag <= 11'd0;
    end else if (load_start) begin
      load_busy <= 1'b1;
      load_valid <= 1'b1;
      load_tag <= load_firing;
    end else if (load_invalidate) begin
      load_valid <= 1'b0;
    end else if (data_valid & ~data_port & (data_entry == COUNT_BITS'(ENTRIES - 1))) begin
      load_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      issue_count <= '0;
    end else if (load_start) begin
      issue_count <= '0;
    end else if (load_issue) begin
      issue_count <= issue_count + 1'b1;
    end
  end

  // MACRO INPUTS
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      memory_enable <= 1'b0;
    end else begin
      memory_enable <= load_issue | port_issue;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      memory_write <= 1'b0;
    end else if (load_issue | port_issue) begin
      memory_write <= port_issue & table_write;
    end
  end

  always_ff @(posedge clk) begin
    if (load_issue | port_issue) begin
      memory_address <= load_issue ? load_address : 9'(table_index);
    end
  end

  // The port holds its write data from request to done, so it drives the macro directly.
  assign memory_write_data = table_write_data;

  // ACCESS PIPELINE
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      access_valid <= 1'b0;
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      access_valid <= load_issue | port_issue;
      macro_valid <= access_valid;
      data_valid <= macro_valid & ~macro_write;
    end
  end

  always_ff @(posedge clk) begin
    if (load_issue | port_issue) begin
      access_port <= port_issue;
      access_write <= port_issue & table_write;
      access_entry <= issue_count;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      macro_port <= access_port;
      macro_write <= access_write;
      macro_entry <= access_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_valid & ~macro_write) begin
      read_register <= memory_read_data;
      data_port <= macro_port;
      data_entry <= macro_entry;
    end
  end

  // SHADOW WRITE
  // The rounding half of the delay is added to the seed here, once for every lane.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      shadow_write[entry] = data_valid & ~data_port & (data_entry == COUNT_BITS'(entry));
    end
  end

  assign shadow_data = {read_register[63:16], 17'(read_register[15:0]) + 17'd512};

  // PORT RESPONSE
  assign table_done = (macro_valid & macro_port & macro_write) | (data_valid & data_port);
  assign table_read_data = table_upper ? read_register[63:32] : read_register[31:0];

endmodule
