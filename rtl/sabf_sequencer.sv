// Firing sequencer: arming, firing and group state, block enable, step timing and status.
module sabf_sequencer #(
  parameter int FRAME_FIRINGS = 1376
) (
  input  logic        clk,
  input  logic        core_reset_n,

  input  logic        core_run,
  input  logic [8:0]  core_n_echo,
  input  logic [3:0]  core_status_clear,
  output logic [3:0]  core_status,
  output logic        core_armed,
  output logic        core_busy,
  output logic [31:0] core_firing,
  output logic [15:0] core_period,

  input  logic        capture_active,
  input  logic        capture_open,
  input  logic        overflow_event,
  input  logic        framing_event,
  output logic        arm,
  output logic        accepting,
  output logic        stopping,
  output logic [8:0]  echo_length,

  input  logic        head_valid,
  input  logic        head_is_header,
  input  logic        head_dropped,
  input  logic [10:0] head_firing,
  input  logic        head_valid_next,
  input  logic        fifo_empty,
  output logic        pop,

  input  logic        load_busy,
  input  logic        load_valid,
  input  logic [10:0] load_tag,
  output logic        load_invalidate,
  output logic        load_start,
  output logic [10:0] load_firing,

  output logic        phase,
  output logic        array_advance,
  output logic        first_step,
  output logic        take_sample,
  output logic        swap,
  output logic        ring_enable,
  output logic [5:0]  lane_enable,
  output logic [8:0]  depth,
  input  logic        window_miss,

  output logic        memory_start,
  output logic        memory_read,
  output logic        memory_capture,
  output logic        memory_commit,
  output logic        memory_write,
  output logic        push,
  output logic        opening,
  output logic [1:0]  stream_user,
  input  logic        out_valid,
  input  logic        skid_valid,
  input  logic        line_tready
);

  // A firing is 512 + 24 steps. Depth point k is presented to the lanes from phase 1 of step k + 19.
  localparam int STEPS = 536;
  localparam int LAST_STEP = STEPS - 1;
  localparam int INDEX_START = 19;
  localparam int INDEX_END = INDEX_START + 512;
  localparam logic [10:0] LAST_FIRING = 11'(FRAME_FIRINGS - 1);

  logic        armed;
  logic        advance;
  logic        streaming;
  logic        run_low_seen;
  logic        running;
  logic        drain;
  logic        cut;
  logic [9:0]  step;
  logic [7:0]  stage_valid;
  logic        next_valid;
  logic [10:0] next_firing;
  logic        next_dropped;
  logic [10:0] current_firing;
  logic        first_firing;
  logic        group_has_data;
  logic        group_damaged;
  logic [3:0]  status;
  logic [15:0] firing_count;
  logic [10:0] last_firing;
  logic [15:0] period;
  logic [15:0] period_count;
  logic        period_started;

  logic        head_header;
  logic        head_sample;
  logic        pop_header;
  logic        needs_sample;
  logic        consume;
  logic        cut_step;
  logic        cut_set;
  logic        completes;
  logic        record;
  logic        data_held;
  logic        ready_header;
  logic        ready_drain;
  logic        can_start;
  logic        start_firing;
  logic        start_drain;
  logic        start;
  logic        reload;
  logic [10:0] firing_after_next;
  logic [10:0] firing_after_current;
  logic        opening_next;
  logic        closing_damaged;
  logic        gap;
  logic        missing_set;
  logic        go_idle;
  logic        index_set;
  logic        index_clear;
  logic        running_next;
  logic        phase_next;
  logic [9:0]  step_next;
  logic        drain_next;
  logic        streaming_next;
  logic        cut_next;
  logic        needs_sample_next;
  logic        input_ready;
  logic        output_ready;
  logic        advance_next;
  logic        commit;

  // ARMING AND STOP
  // A rise of run arms the core only once it has seen run low since its reset and is idle.
  assign arm = ~armed & run_low_seen & core_run & ~load_busy;
  assign accepting = armed & core_run & ~stopping;
  assign go_idle = stopping & ~running & ~next_valid & ~capture_active & fifo_empty & ~group_has_data;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      run_low_seen <= 1'b0;
    end else if (arm) begin
      run_low_seen <= 1'b0;
    end else if (~core_run) begin
      run_low_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      armed <= 1'b0;
      stopping <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
    end else if (go_idle) begin
      armed <= 1'b0;
      stopping <= 1'b0;
    end else if (armed & ~core_run) begin
      stopping <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      echo_length <= 9'd0;
    end else if (arm) begin
      echo_length <= core_n_echo;
    end
  end

  // ECHO WORDS
  // A header where a sample is due cuts the firing, as does an empty buffer after capture has closed.
  // Capture itself reports why the echo ended early.
  assign head_header = head_valid & head_is_header;
  assign head_sample = head_valid & ~head_is_header;
  assign pop_header = armed & head_header & ~next_valid;
  assign needs_sample = running & ~drain & ~cut & (step < {1'b0, echo_length});
  assign take_sample = needs_sample & head_sample;
  assign consume = advance & phase & take_sample;
  assign cut_step = advance & phase & needs_sample & ~head_sample;
  assign cut_set = cut_step | (pop_header & needs_sample);
  assign pop = consume | pop_header;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      next_valid <= 1'b0;
    end else if (pop_header) begin
      next_valid <= 1'b1;
    end else if (start_firing) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_header) begin
      next_firing <= head_firing;
      next_dropped <= head_dropped;
    end
  end

  // FIRING START
  // Entries for the next firing are loaded during the current one; a number that does not match is reloaded first.
  assign completes = advance & phase & (step == 10'(LAST_STEP));
  assign record = completes & ~drain;
  assign data_held = group_has_data | record;
  assign can_start = ~running | completes;
  assign ready_header = next_valid & ~load_busy & load_valid & (load_tag == next_firing);
  assign ready_drain = stopping & ~next_valid & ~capture_active & fifo_empty & data_held;
  assign start_firing = can_start & ready_header;
  assign start_drain = can_start & ready_drain;
  assign start = start_firing | start_drain;
  assign reload = next_valid & ~load_busy & ~(load_valid & (load_tag == next_firing));

  assign load_invalidate = arm;
  assign load_start = start_firing | reload;
  assign load_firing = start_firing ? firing_after_next : next_firing;

  // GROUPS
  // Firing numbers follow one another modulo the frame length.
  assign firing_after_next = (next_firing == LAST_FIRING) ? 11'd0 : next_firing + 11'd1;
  assign firing_after_current = (current_firing == LAST_FIRING) ? 11'd0 : current_firing + 11'd1;
  assign opening_next = first_firing
                      | (next_firing[10:5] != current_firing[10:5])
                      | (next_firing[4:0] <= current_firing[4:0])
                      | (next_dropped & (next_firing == firing_after_current));
  assign closing_damaged = group_damaged | (current_firing[4:0] != 5'd31);
  assign gap = opening_next ? (next_firing[4:0] != 5'd0) : (next_firing[4:0] != current_firing[4:0] + 5'd1);
  assign missing_set = (start_firing & gap)
                     | (start_firing & opening_next & data_held & closing_damaged)
                     | (start_drain & closing_damaged)
                     | cut_set;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      running <= 1'b0;
      drain <= 1'b0;
      streaming <= 1'b0;
      opening <= 1'b0;
      cut <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      drain <= start_drain;
      streaming <= start_drain | (opening_next & data_held);
      opening <= start_drain | opening_next;
      cut <= 1'b0;
    end else if (completes) begin
      running <= 1'b0;
    end else if (cut_set) begin
      cut <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      current_firing <= 11'd0;
      first_firing <= 1'b0;
    end else if (arm) begin
      first_firing <= 1'b1;
    end else if (start_firing) begin
      current_firing <= next_firing;
      first_firing <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      group_has_data <= 1'b0;
    end else if (arm) begin
      group_has_data <= 1'b0;
    end else if (start_drain) begin
      group_has_data <= 1'b0;
    end else if (start_firing) begin
      group_has_data <= data_held & ~opening_next;
    end else if (record) begin
      group_has_data <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      group_damaged <= 1'b0;
    end else if (arm) begin
      group_damaged <= 1'b0;
    end else if (start_firing) begin
      group_damaged <= gap | (group_damaged & ~opening_next);
    end else if (cut_set) begin
      group_damaged <= 1'b1;
    end
  end

  // Bit 1 marks a damaged group and bit 0 group 0 of the frame.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stream_user <= 2'd0;
    end else if (start_drain | (start_firing & opening_next)) begin
      stream_user <= {closing_damaged, current_firing[10:5] == 6'd0};
    end
  end

  // STEP TIMING
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      phase <= 1'b0;
      step <= 10'd0;
    end else if (advance) begin
      phase <= ~phase;
      if (phase) begin
        step <= completes ? 10'd0 : step + 10'd1;
      end
    end
  end

  // Stage valid bits follow depth points through the lanes and the line memory, one bit an enabled cycle.
  assign index_set = advance & ~phase & (step == 10'(INDEX_START));
  assign index_clear = advance & ~phase & (step == 10'(INDEX_END));

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stage_valid <= 8'd0;
    end else if (advance) begin
      stage_valid[7:1] <= stage_valid[6:0];
      stage_valid[0] <= index_set | (stage_valid[0] & ~index_clear);
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      depth <= 9'd0;
    end else if (index_set) begin
      depth <= 9'd0;
    end else if (advance & ~phase & stage_valid[0]) begin
      depth <= depth + 9'd1;
    end
  end

  // BLOCK ENABLE
  // The enable is computed for the coming cycle: a phase 1 cycle loads a sample, a phase 0 cycle may push a word.
  // line_tready enters through logic, so with the output and skid registers full the gated registers stop on
  // the second edge after it falls; with room left they push at most two more words, within four cycles.
  assign running_next = start | (running & ~completes);
  assign phase_next = advance ^ phase;
  assign step_next = (advance & phase) ? (completes ? 10'd0 : step + 10'd1) : step;
  assign drain_next = start ? start_drain : drain;
  assign streaming_next = start ? (start_drain | (opening_next & data_held)) : streaming;
  assign cut_next = ~start & (cut | cut_set);
  assign needs_sample_next = ~drain_next & ~cut_next & (step_next < {1'b0, echo_length});
  assign input_ready = ~phase_next | ~needs_sample_next | head_valid_next | (fifo_empty & ~capture_open);
  assign output_ready = ~streaming_next | phase_next | ~skid_valid | line_tready;
  assign advance_next = running_next & input_ready & output_ready;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  // DATAPATH ENABLES
  assign array_advance = advance & ~drain;
  assign first_step = step == 10'd0;
  assign swap = start_firing;
  assign ring_enable = swap | (array_advance & stage_valid[0]);
  assign lane_enable[0] = array_advance & stage_valid[0];
  assign lane_enable[1] = array_advance & stage_valid[1];
  assign lane_enable[2] = array_advance & stage_valid[2];
  assign lane_enable[3] = array_advance & stage_valid[3];
  assign lane_enable[4] = array_advance & stage_valid[4] & phase;
  assign lane_enable[5] = array_advance & stage_valid[5] & ~phase;

  // An opening firing that streams nothing needs no old sums.
  assign commit = advance & stage_valid[7] & ~phase;
  assign memory_start = start;
  assign memory_read = advance & stage_valid[4] & phase & (streaming | ~opening);
  assign memory_capture = advance & stage_valid[6] & phase & (streaming | ~opening);
  assign memory_commit = commit;
  assign memory_write = commit & ~drain;
  assign push = commit & streaming;

  // STATUS
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status <= 4'd0;
    end else begin
      status[0] <= (status[0] & ~core_status_clear[0]) | overflow_event;
      status[1] <= (status[1] & ~core_status_clear[1]) | framing_event;
      status[2] <= (status[2] & ~core_status_clear[2]) | (lane_enable[1] & window_miss);
      status[3] <= (status[3] & ~core_status_clear[3]) | missing_set;
    end
  end

  // FIRING AND PERIOD
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      firing_count <= 16'd0;
      last_firing <= 11'd0;
      period <= 16'd0;
      period_started <= 1'b0;
    end else if (arm) begin
      firing_count <= 16'd0;
      last_firing <= 11'd0;
      period <= 16'd0;
      period_started <= 1'b0;
    end else if (record) begin
      firing_count <= firing_count + 16'd1;
      last_firing <= current_firing;
      period_started <= 1'b1;
      if (period_started) begin
        period <= period_count;
      end
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      period_count <= 16'd0;
    end else if (record) begin
      period_count <= 16'd1;
    end else if (armed & (period_count != 16'hffff)) begin
      period_count <= period_count + 16'd1;
    end
  end

  assign core_status = status;
  assign core_armed = armed;
  assign core_busy = running;
  assign core_firing = {firing_count, 5'd0, last_firing};
  assign core_period = period;

  // ASSERTIONS
  // The backpressure check keeps four cycles of line_tready holding back a word of a streaming firing.
  logic [3:0] held_back;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      held_back <= 4'd0;
    end else begin
      held_back <= {held_back[2:0], streaming & out_valid & ~line_tready};
    end
  end

  always @(posedge clk) begin
    if (core_reset_n) begin
      advance_needs_firing: assert (!advance || running);
      load_when_idle: assert (!load_start || !load_busy);
      start_at_step_zero: assert (!(start && !running) || (step == 10'd0 && !phase));
      arm_with_empty_buffer: assert (!arm || (fifo_empty && !capture_active));
      stop_on_backpressure: assert (!advance || held_back != 4'hf);
    end
  end

endmodule
