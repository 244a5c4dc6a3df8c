// AXI4-Lite register port on cfg_clk, with the pair-table window and the crossing to clk.
module sabf_register_port #(
  parameter int LANES = 6
) (
  input  logic        cfg_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        cfg_reset_n,         // also sampled on clk as the state of the cfg reset
  /* verilator lint_on SYNCASYNCNET */
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] axi_awaddr,          // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  axi_wstrb,           // every write is a whole word
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] axi_araddr,          // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        core_run,
  output logic [8:0]  core_n_echo,
  output logic [3:0]  core_status_clear,
  output logic        table_request,
  output logic        table_write,
  output logic [$clog2(64*LANES)-1:0] table_index,
  output logic [63:0] table_write_data,
  output logic        table_upper,
  input  logic        table_done,
  input  logic [31:0] table_read_data,
  input  logic [3:0]  core_status,
  input  logic        core_armed,
  input  logic        core_busy,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] core_firing,         // bits 15:11 read 0
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] core_period
);

  localparam int INDEX_WIDTH = $clog2(64 * LANES);
  localparam int ENTRIES = 64 * LANES;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // word offsets in the lower 4 KB
  localparam logic [9:0] CTRL_WORD = 10'd0;
  localparam logic [9:0] N_ECHO_WORD = 10'd1;
  localparam logic [9:0] STATUS_WORD = 10'd2;
  localparam logic [9:0] PORT_STATUS_WORD = 10'd3;
  localparam logic [9:0] FIRING_WORD = 10'd4;
  localparam logic [9:0] PERIOD_WORD = 10'd5;
  localparam logic [9:0] ID_WORD = 10'd6;

  localparam logic [8:0] N_ECHO_DEFAULT = 9'd480;
  localparam logic [31:0] N_ECHO_LIMIT = 32'd496;
  localparam logic [15:0] ID_CODE = 16'h5ABF;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_ADDRESS,
    PORT_DECODE,
    PORT_WAIT,
    PORT_RESPONSE
  } port_state_t;

  port_state_t state;
  logic        write_ready;
  logic        read_ready;
  logic        write_taken;
  logic        read_taken;
  logic        access_write;
  logic [10:0] access_address;             // byte address bits 12:2
  logic [31:0] access_data;

  logic        run;
  logic [8:0]  n_echo;
  logic        core_error;
  logic [31:0] lower_stage;

  logic        core_in_reset;
  logic        request_toggle;
  logic        request_done;
  logic        request_done_seen;
  logic        core_restarting;
  logic [31:0] table_read_hold;

  logic [3:0]  status_view;
  logic        armed_view;
  logic        busy_view;
  logic [10:0] firing_number_view;
  logic [15:0] firing_count_view;
  logic [15:0] period_view;

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;
  assign axi_arready = read_ready;

  assign write_taken = write_ready && axi_awvalid && axi_wvalid;
  assign read_taken = read_ready && axi_arvalid;

  // ADDRESS DECODE
  logic       table_window;
  logic [8:0] table_entry;
  logic       upper_word;
  logic [9:0] register_word;
  logic       select_ctrl;
  logic       select_n_echo;
  logic       select_status;
  logic       select_port_status;
  logic       select_firing;
  logic       select_period;
  logic       select_id;
  logic       select_table;
  logic       mapped;
  logic       core_resource;
  logic       n_echo_legal;

  assign table_window = access_address[10];
  assign table_entry = access_address[9:1];
  assign upper_word = access_address[0];
  assign register_word = access_address[9:0];

  assign select_ctrl = !table_window && register_word == CTRL_WORD;
  assign select_n_echo = !table_window && register_word == N_ECHO_WORD;
  assign select_status = !table_window && register_word == STATUS_WORD;
  assign select_port_status = !table_window && register_word == PORT_STATUS_WORD;
  assign select_firing = !table_window && register_word == FIRING_WORD;
  assign select_period = !table_window && register_word == PERIOD_WORD;
  assign select_id = !table_window && register_word == ID_WORD;
  assign select_table = table_window && 32'(table_entry) < ENTRIES;

  assign mapped = select_ctrl || select_n_echo || select_status || select_port_status
                  || select_firing || select_period || select_id || select_table;
  assign core_resource = select_status || select_firing || select_period || select_table;
  assign n_echo_legal = access_data != 32'd0 && access_data <= N_ECHO_LIMIT;

  // ACCESS STEPS
  logic       decode_step;
  logic       core_refused;
  logic       register_write;
  logic       start_request;
  logic       request_complete;

  assign decode_step = state == PORT_DECODE;
  assign core_refused = (decode_step && core_resource && core_in_reset)
                        || (state == PORT_WAIT && core_in_reset);
  assign register_write = decode_step && access_write && !(core_resource && core_in_reset);
  assign start_request = decode_step && !core_in_reset
                         && ((select_table && (upper_word || !access_write))
                             || (select_status && access_write));
  assign request_complete = request_done_seen == request_toggle;

  // REGISTER READ DATA
  logic [31:0] register_data;

  always_comb begin
    register_data = '0;
    if (select_ctrl)
      register_data[0] = run;
    if (select_n_echo)
      register_data[8:0] = n_echo;
    if (select_status) begin
      register_data[3:0] = status_view;
      register_data[8] = armed_view;
      register_data[9] = busy_view;
    end
    if (select_port_status) begin
      register_data[0] = core_error;
      register_data[8] = core_in_reset;
    end
    if (select_firing) begin
      register_data[10:0] = firing_number_view;
      register_data[31:16] = firing_count_view;
    end
    if (select_period)
      register_data[15:0] = period_view;
    if (select_id) begin
      register_data[31:16] = ID_CODE;
      register_data[7:0] = 8'(LANES);
    end
  end

  // RESPONSE
  logic        respond;
  logic [1:0]  response;
  logic [31:0] response_data;

  always_comb begin
    respond = 1'b0;
    response = OKAY;
    response_data = '0;
    if (decode_step) begin
      respond = !start_request;
      if (!mapped)
        response = DECERR;
      else if (core_resource && core_in_reset)
        response = SLVERR;
      else if (access_write && select_n_echo && !n_echo_legal)
        response = SLVERR;
      else
        response_data = register_data;
    end
    if (state == PORT_WAIT) begin
      respond = core_in_reset || request_complete;
      if (core_in_reset)
        response = SLVERR;
      else
        response_data = table_read_hold;
    end
  end

  // TRANSACTION CONTROL
  // Ready rises the cycle after valid is seen, because the port budgets leave no time for a
  // path from valid to ready. A write waits for both axi_awvalid and axi_wvalid.
  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      state <= PORT_IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      access_write <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (axi_awvalid && axi_wvalid) begin
            write_ready <= 1'b1;
            access_write <= 1'b1;
            state <= PORT_ADDRESS;
          end else if (axi_arvalid) begin
            read_ready <= 1'b1;
            access_write <= 1'b0;
            state <= PORT_ADDRESS;
          end
        end
        PORT_ADDRESS: begin
          if (write_taken || read_taken) begin
            write_ready <= 1'b0;
            read_ready <= 1'b0;
            state <= PORT_DECODE;
          end
        end
        PORT_DECODE, PORT_WAIT: begin
          if (start_request)
            state <= PORT_WAIT;
          if (respond && access_write) begin
            axi_bvalid <= 1'b1;
            axi_bresp <= response;
            state <= PORT_RESPONSE;
          end
          if (respond && !access_write) begin
            axi_rvalid <= 1'b1;
            axi_rresp <= response;
            state <= PORT_RESPONSE;
          end
        end
        default: begin
          if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)) begin
            axi_bvalid <= 1'b0;
            axi_rvalid <= 1'b0;
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n)
      axi_rdata <= '0;
    else if (respond && !access_write)
      axi_rdata <= response_data;
  end

  // captured request
  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n)
      access_address <= '0;
    else if (write_taken)
      access_address <= axi_awaddr[12:2];
    else if (read_taken)
      access_address <= axi_araddr[12:2];
  end

  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n)
      access_data <= '0;
    else if (write_taken)
      access_data <= axi_wdata;
  end

  // CORE STATE VIEW
  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      status_view <= '0;
      armed_view <= 1'b0;
      busy_view <= 1'b0;
      firing_number_view <= '0;
      firing_count_view <= '0;
      period_view <= '0;
    end else if (read_taken) begin
      status_view <= core_status;
      armed_view <= core_armed;
      busy_view <= core_busy;
      firing_number_view <= core_firing[10:0];
      firing_count_view <= core_firing[31:16];
      period_view <= core_period;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n)
      run <= 1'b0;
    else if (register_write && select_ctrl)
      run <= access_data[0];
  end

  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n)
      n_echo <= N_ECHO_DEFAULT;
    else if (register_write && select_n_echo && n_echo_legal)
      n_echo <= access_data[8:0];
  end

  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n)
      core_error <= 1'b0;
    else if (core_refused)
      core_error <= 1'b1;
    else if (register_write && select_port_status && access_data[0])
      core_error <= 1'b0;
  end

  // pair-table lower word
  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n)
      lower_stage <= '0;
    else if (register_write && select_table && !upper_word)
      lower_stage <= access_data;
  end

  // CROSSING
  // The request toggle restarts at 0 whenever the port sees the core in reset, as the clk side
  // copies do, so no stale toggle starts an access after either reset.
  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      core_in_reset <= 1'b0;
      request_done_seen <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      core_in_reset <= core_restarting;
      request_done_seen <= request_done;
      if (core_in_reset)
        request_toggle <= 1'b0;
      else if (start_request)
        request_toggle <= !request_toggle;
    end
  end

  sabf_crossing_bank #(
    .LANES(LANES)
  ) u_crossing_bank (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .cfg_reset_n(cfg_reset_n),
    .port_core_in_reset(core_in_reset),
    .run(run),
    .n_echo(n_echo),
    .request_toggle(request_toggle),
    .request_table(table_window),
    .request_write(access_write),
    .request_index(INDEX_WIDTH'(table_entry)),
    .request_upper(upper_word),
    .request_data({access_data, lower_stage}),
    .request_clear(access_data[3:0]),
    .core_restarting(core_restarting),
    .request_done(request_done),
    .read_data(table_read_hold),
    .core_run(core_run),
    .core_n_echo(core_n_echo),
    .core_status_clear(core_status_clear),
    .table_request(table_request),
    .table_write(table_write),
    .table_index(table_index),
    .table_write_data(table_write_data),
    .table_upper(table_upper),
    .table_done(table_done),
    .table_read_data(table_read_data)
  );

endmodule
