// Receive synthetic-aperture beamformer block.
module sabf #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 cfg_clk,
  input  logic                 rst_n,
  input  logic                 cfg_rst_n,

  input  logic [11:0]          adc_sample_a,
  input  logic [11:0]          adc_sample_b,
  input  logic                 adc_valid,
  input  logic                 adc_marker,

  output logic [24*LANES-1:0]  line_tdata,
  output logic                 line_tvalid,
  output logic                 line_tlast,
  output logic [1:0]           line_tuser,
  input  logic                 line_tready,

  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [12:0]          axi_awaddr,
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  input  logic [31:0]          axi_wdata,
  input  logic [3:0]           axi_wstrb,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  output logic [1:0]           axi_bresp,
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  input  logic [12:0]          axi_araddr,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_en,             // used once the chains are stitched
  input  logic                 scan_mode,
  input  logic [7:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]           scan_out
);

  localparam int INDEX_BITS = $clog2(64 * LANES);
  localparam int FRAME_FIRINGS = 32 * ((256 + LANES - 1) / LANES);   // 256 lines a frame

  /* verilator lint_off SYNCASYNCNET */
  logic                        core_reset_n;        // also sampled by the assertions
  /* verilator lint_on SYNCASYNCNET */
  logic                        cfg_reset_n;

  logic                        core_run;
  logic [8:0]                  core_n_echo;
  logic [3:0]                  core_status_clear;
  logic                        table_request;
  logic                        table_write;
  logic [INDEX_BITS-1:0]       table_index;
  logic [63:0]                 table_write_data;
  logic                        table_upper;
  logic                        table_done;
  logic [31:0]                 table_read_data;
  logic [3:0]                  core_status;
  logic                        core_armed;
  logic                        core_busy;
  logic [31:0]                 core_firing;
  logic [15:0]                 core_period;

  logic                        arm;
  logic                        accepting;
  logic                        stopping;
  logic [8:0]                  echo_length;
  logic [9:0]                  buffer_fill;
  logic                        write_header;
  logic                        write_sample;
  logic [31:0]                 header_word;
  logic [31:0]                 sample_word;
  logic                        capture_active;
  logic                        capture_open;
  logic                        overflow_event;
  logic                        framing_event;

  logic                        pop;
  logic                        head_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]                 head_word;           // bits 30:24 are always 0
  /* verilator lint_on UNUSEDSIGNAL */
  logic                        head_valid_next;
  logic                        fifo_empty;

  logic                        load_invalidate;
  logic                        load_start;
  logic [10:0]                 load_firing;
  logic                        load_busy;
  logic                        load_valid;
  logic [10:0]                 load_tag;
  logic [2*LANES-1:0]          shadow_write;
  logic [64:0]                 shadow_data;

  logic                        phase;
  logic                        array_advance;
  logic                        first_step;
  logic                        take_sample;
  logic                        swap;
  logic                        ring_enable;
  logic [5:0]                  lane_enable;
  logic [8:0]                  depth;
  logic [LANES-1:0]            lane_miss;
  logic [3:0][13:0]            phase_samples;
  logic [LANES-1:0][5:0]       read_index;
  logic [LANES-1:0][13:0]      read_sample;
  logic [LANES-1:0][18:0]      contribution;

  logic                        memory_start;
  logic                        memory_read;
  logic                        memory_capture;
  logic                        memory_commit;
  logic                        memory_write;
  logic                        push;
  logic                        opening;
  logic [1:0]                  stream_user;
  logic                        skid_valid;
  logic [24*LANES-1:0]         stream_data;
  logic                        stream_last;

  logic                        echo_enable;
  logic                        echo_write;
  logic [8:0]                  echo_address;
  logic [31:0]                 echo_write_data;
  logic [31:0]                 echo_read_data;
  logic                        line_enable;
  logic                        line_write;
  logic [8:0]                  line_address;
  logic [24*LANES-1:0]         line_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [191:0]                line_read_data;      // bits above the last lane are not used
  /* verilator lint_on UNUSEDSIGNAL */
  logic                        table_enable;
  logic                        table_macro_write;
  logic [8:0]                  table_address;
  logic [63:0]                 table_macro_write_data;
  logic [63:0]                 table_read_word;

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // RESETS
  sabf_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .scan_mode   (scan_mode),
    .reset_n     (core_reset_n)
  );

  sabf_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .reset_pin_n (cfg_rst_n),
    .scan_mode   (scan_mode),
    .reset_n     (cfg_reset_n)
  );

  // REGISTER PORT
  sabf_register_port #(.LANES(LANES)) u_register_port (
    .cfg_clk,
    .cfg_reset_n,
    .clk,
    .core_reset_n,
    .axi_awvalid,
    .axi_awready,
    .axi_awaddr,
    .axi_wvalid,
    .axi_wready,
    .axi_wdata,
    .axi_wstrb,
    .axi_bvalid,
    .axi_bready,
    .axi_bresp,
    .axi_arvalid,
    .axi_arready,
    .axi_araddr,
    .axi_rvalid,
    .axi_rready,
    .axi_rdata,
    .axi_rresp,
    .core_run          (core_run),
    .core_n_echo       (core_n_echo),
    .core_status_clear (core_status_clear),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_index       (table_index),
    .table_write_data  (table_write_data),
    .table_upper       (table_upper),
    .table_done        (table_done),
    .table_read_data   (table_read_data),
    .core_status       (core_status),
    .core_armed        (core_armed),
    .core_busy         (core_busy),
    .core_firing       (core_firing),
    .core_period       (core_period)
  );

  // INPUT CAPTURE AND ECHO BUFFER
  sabf_input_capture #(.FRAME_FIRINGS(FRAME_FIRINGS)) u_input_capture (
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .adc_sample_a   (adc_sample_a),
    .adc_sample_b   (adc_sample_b),
    .adc_valid      (adc_valid),
    .adc_marker     (adc_marker),
    .arm            (arm),
    .armed          (core_armed),
    .accepting      (accepting),
    .stopping       (stopping),
    .echo_length    (echo_length),
    .buffer_fill    (buffer_fill),
    .write_header   (write_header),
    .write_sample   (write_sample),
    .header_word    (header_word),
    .sample_word    (sample_word),
    .capture_active (capture_active),
    .capture_open   (capture_open),
    .overflow_event (overflow_event),
    .framing_event  (framing_event)
  );

  sabf_echo_fifo u_echo_fifo (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .write_header      (write_header),
    .write_sample      (write_sample),
    .header_word       (header_word),
    .sample_word       (sample_word),
    .fill              (buffer_fill),
    .pop               (pop),
    .head_valid        (head_valid),
    .head_word         (head_word),
    .head_valid_next   (head_valid_next),
    .empty             (fifo_empty),
    .memory_enable     (echo_enable),
    .memory_write      (echo_write),
    .memory_address    (echo_address),
    .memory_write_data (echo_write_data),
    .memory_read_data  (echo_read_data)
  );

  sabf_sram_512x32 u_echo_buffer (
    .clk        (clk),
    .enable     (echo_enable),
    .write      (echo_write),
    .address    (echo_address),
    .write_data (echo_write_data),
    .read_data  (echo_read_data)
  );

  // SEQUENCER
  sabf_sequencer #(.FRAME_FIRINGS(FRAME_FIRINGS)) u_sequencer (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .core_run          (core_run),
    .core_n_echo       (core_n_echo),
    .core_status_clear (core_status_clear),
    .core_status       (core_status),
    .core_armed        (core_armed),
    .core_busy         (core_busy),
    .core_firing       (core_firing),
    .core_period       (core_period),
    .capture_active    (capture_active),
    .capture_open      (capture_open),
    .overflow_event    (overflow_event),
    .framing_event     (framing_event),
    .arm               (arm),
    .accepting         (accepting),
    .stopping          (stopping),
    .echo_length       (echo_length),
    .head_valid        (head_valid),
    .head_is_header    (head_word[31]),
    .head_dropped      (head_word[11]),
    .head_firing       (head_word[10:0]),
    .head_valid_next   (head_valid_next),
    .fifo_empty        (fifo_empty),
    .pop               (pop),
    .load_busy         (load_busy),
    .load_valid        (load_valid),
    .load_tag          (load_tag),
    .load_invalidate   (load_invalidate),
    .load_start        (load_start),
    .load_firing       (load_firing),
    .phase             (phase),
    .array_advance     (array_advance),
    .first_step        (first_step),
    .take_sample       (take_sample),
    .swap              (swap),
    .ring_enable       (ring_enable),
    .lane_enable       (lane_enable),
    .depth             (depth),
    .window_miss       (|lane_miss),
    .memory_start      (memory_start),
    .memory_read       (memory_read),
    .memory_capture    (memory_capture),
    .memory_commit     (memory_commit),
    .memory_write      (memory_write),
    .push              (push),
    .opening           (opening),
    .stream_user       (stream_user),
    .out_valid         (line_tvalid),
    .skid_valid        (skid_valid),
    .line_tready       (line_tready)
  );

  // PAIR TABLE
  sabf_pair_table #(.LANES(LANES)) u_pair_table_control (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .load_invalidate   (load_invalidate),
    .load_start        (load_start),
    .load_firing       (load_firing),
    .load_busy         (load_busy),
    .load_valid        (load_valid),
    .load_tag          (load_tag),
    .shadow_write      (shadow_write),
    .shadow_data       (shadow_data),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_index       (table_index),
    .table_write_data  (table_write_data),
    .table_upper       (table_upper),
    .table_done        (table_done),
    .table_read_data   (table_read_data),
    .memory_enable     (table_enable),
    .memory_write      (table_macro_write),
    .memory_address    (table_address),
    .memory_write_data (table_macro_write_data),
    .memory_read_data  (table_read_word)
  );

  sabf_sram_512x64 u_pair_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_macro_write),
    .address    (table_address),
    .write_data (table_macro_write_data),
    .read_data  (table_read_word)
  );

  // INTERPOLATOR AND WINDOW
  sabf_interpolator u_interpolator (
    .clk             (clk),
    .history_enable  (array_advance & phase),
    .pipeline_enable (array_advance),
    .channel_b       (phase),
    .first_step      (first_step),
    .take_sample     (take_sample),
    .sample_word     (head_word[23:0]),
    .phase_samples   (phase_samples)
  );

  sabf_window #(.LANES(LANES)) u_window (
    .clk           (clk),
    .shift_a       (array_advance & ~phase),
    .shift_b       (array_advance & phase),
    .view_b        (phase),
    .phase_samples (phase_samples),
    .read_enable   (lane_enable[1]),
    .read_index    (read_index),
    .read_sample   (read_sample)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sabf_lane u_lane (
      .clk          (clk),
      .shadow_write (shadow_write[2*lane +: 2]),
      .shadow_data  (shadow_data),
      .swap         (swap),
      .ring_enable  (ring_enable),
      .stage_enable (lane_enable),
      .depth        (depth),
      .read_index   (read_index[lane]),
      .read_sample  (read_sample[lane]),
      .window_miss  (lane_miss[lane]),
      .contribution (contribution[lane])
    );
  end

  // LINE MEMORY
  sabf_line_memory #(.LANES(LANES)) u_line_memory_control (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .start             (memory_start),
    .read_issue        (memory_read),
    .read_capture      (memory_capture),
    .commit            (memory_commit),
    .write_issue       (memory_write),
    .opening           (opening),
    .contribution      (contribution),
    .stream_data       (stream_data),
    .stream_last       (stream_last),
    .memory_enable     (line_enable),
    .memory_write      (line_write),
    .memory_address    (line_address),
    .memory_write_data (line_write_data),
    .memory_read_data  (line_read_data[24*LANES-1:0])
  );

  // Lane counts 6 to 8 all take three macros. The bits above the last lane are written as zeros.
  sabf_sram_512x64 u_line_memory_0 (
    .clk        (clk),
    .enable     (line_enable),
    .write      (line_write),
    .address    (line_address),
    .write_data (line_write_data[63:0]),
    .read_data  (line_read_data[63:0])
  );

  sabf_sram_512x64 u_line_memory_1 (
    .clk        (clk),
    .enable     (line_enable),
    .write      (line_write),
    .address    (line_address),
    .write_data (line_write_data[127:64]),
    .read_data  (line_read_data[127:64])
  );

  sabf_sram_512x64 u_line_memory_2 (
    .clk        (clk),
    .enable     (line_enable),
    .write      (line_write),
    .address    (line_address),
    .write_data (64'(line_write_data[24*LANES-1:128])),
    .read_data  (line_read_data[191:128])
  );

  // OUTPUT STAGE
  sabf_output_stage #(.LANES(LANES)) u_output_stage (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .push         (push),
    .push_data    (stream_data),
    .push_last    (stream_last),
    .push_user    (stream_user),
    .skid_valid   (skid_valid),
    .line_tdata   (line_tdata),
    .line_tvalid  (line_tvalid),
    .line_tlast   (line_tlast),
    .line_tuser   (line_tuser),
    .line_tready  (line_tready)
  );

endmodule
