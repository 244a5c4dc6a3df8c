// Clock-domain half of the register port, holding every cfg_clk signal registered once on clk.
module sabf_crossing_bank #(
  parameter int LANES = 6
) (
  input  logic                               clk,
  input  logic                               core_reset_n,

  // register port side (cfg_clk registers)
  input  logic                               cfg_reset_n,
  input  logic                               port_core_in_reset,
  input  logic                               run,
  input  logic [8:0]                         n_echo,
  input  logic                               request_toggle,
  input  logic                               request_table,       // 0 for a status clear
  input  logic                               request_write,
  input  logic [$clog2(64 * LANES) - 1:0]    request_index,
  input  logic                               request_upper,
  input  logic [63:0]                        request_data,
  input  logic [3:0]                         request_clear,
  output logic                               core_restarting,
  output logic                               request_done,
  output logic [31:0]                        read_data,

  // core side
  output logic                               core_run,
  output logic [8:0]                         core_n_echo,
  output logic [3:0]                         core_status_clear,
  output logic                               table_request,
  output logic                               table_write,
  output logic [$clog2(64 * LANES) - 1:0]    table_index,
  output logic [63:0]                        table_write_data,
  output logic                               table_upper,
  input  logic                               table_done,
  input  logic [31:0]                        table_read_data
);

  // RESET VIEWS
  logic cfg_in_reset;
  logic port_saw_restart;
  logic crossing_hold;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cfg_in_reset <= 1'b0;
      port_saw_restart <= 1'b0;
    end else begin
      cfg_in_reset <= !cfg_reset_n;
      port_saw_restart <= port_core_in_reset;
    end
  end

  // A core reset of a single clk cycle can fall between two cfg_clk edges. The flag stays set
  // until the port has seen it, so the port always clears its request toggle after a core reset.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      core_restarting <= 1'b1;
    else if (port_saw_restart || cfg_in_reset)
      core_restarting <= 1'b0;
  end

  assign crossing_hold = core_restarting || cfg_in_reset;

  // CONFIGURATION COPIES
  // A core reset keeps the configuration, so these copies take no reset. The core then never
  // sees a run of 0 that software did not write, which would count as a rise of run later.
  always_ff @(posedge clk) begin
    core_run <= run;
    core_n_echo <= n_echo;
  end

  // REQUEST TOGGLES
  logic request_seen;
  logic request_taken;
  logic outstanding;
  logic clear_launched;
  logic issue;
  logic complete;

  assign issue = request_seen != request_taken && !outstanding && !crossing_hold;
  assign complete = outstanding && (table_done || clear_launched);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      request_seen <= 1'b0;
      request_taken <= 1'b0;
      request_done <= 1'b0;
    end else if (crossing_hold) begin
      request_seen <= 1'b0;
      request_taken <= 1'b0;
      request_done <= 1'b0;
    end else begin
      request_seen <= request_toggle;
      if (issue)
        request_taken <= request_seen;
      if (complete)
        request_done <= request_taken;
    end
  end

  // An access launched before a configuration reset still ends with table_done, and the next
  // one waits for it, so a late table_done never completes a newer access.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      outstanding <= 1'b0;
    else if (issue)
      outstanding <= 1'b1;
    else if (complete)
      outstanding <= 1'b0;
  end

  // LAUNCH
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      table_request <= 1'b0;
      clear_launched <= 1'b0;
    end else begin
      table_request <= issue && request_table;
      clear_launched <= issue && !request_table;
    end
  end

  // table access
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      table_write <= 1'b0;
      table_index <= '0;
      table_upper <= 1'b0;
    end else if (issue && request_table) begin
      table_write <= request_write;
      table_index <= request_index;
      table_upper <= request_upper;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      table_write_data <= '0;
    else if (issue && request_table && request_write)
      table_write_data <= request_data;
  end

  // status clear
  logic [3:0] clear_mask;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      clear_mask <= '0;
    else if (issue && !request_table)
      clear_mask <= request_clear;
  end

  assign core_status_clear = clear_launched ? clear_mask : 4'b0;

  // READ DATA
  // No reset: a core reset that arrives after table_done but before the port has taken the
  // data must not change the data of an access that was answered.
  always_ff @(posedge clk) begin
    if (table_done && !table_write)
      read_data <= table_read_data;
  end

endmodule
