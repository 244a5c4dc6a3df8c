// Echo buffer FIFO control on one single-port macro with a three-word read queue.
module sabf_echo_fifo (
  input  logic        clk,
  input  logic        core_reset_n,

  input  logic        write_header,
  input  logic        write_sample,
  input  logic [31:0] header_word,
  input  logic [31:0] sample_word,
  output logic [9:0]  fill,

  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_word,
  output logic        head_valid_next,
  output logic        empty,

  output logic        memory_enable,
  output logic        memory_write,
  output logic [8:0]  memory_address,
  output logic [31:0] memory_write_data,
  input  logic [31:0] memory_read_data
);

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        sample_pending;
  logic        landing;
  logic        reading;
  logic [31:0] queue [3];
  logic [1:0]  queue_count;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [1:0]  queue_count_next;
  logic [2:0]  queue_load;
  logic        issue_header;
  logic        issue_sample;
  logic        issue_write;
  logic        issue_read;

  // PORT SCHEDULE
  // Writes cannot wait, so they take the port first; the sample that comes with a header follows it.
  // The third queue word covers the read slot that each header write takes while a backlog drains.
  assign reading = memory_enable & ~memory_write;
  assign queue_load = {1'b0, queue_count} + {2'd0, reading} + {2'd0, landing} - {2'd0, pop};
  assign issue_header = write_header;
  assign issue_sample = ~write_header & (write_sample | sample_pending);
  assign issue_write = issue_header | issue_sample;
  assign issue_read = ~write_header & ~write_sample & ~sample_pending & (fill != 10'd0) & (queue_load < 3'd3);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      memory_enable <= 1'b0;
      sample_pending <= 1'b0;
      landing <= 1'b0;
    end else begin
      memory_enable <= issue_write | issue_read;
      sample_pending <= write_header & write_sample;
      landing <= reading;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      memory_write <= 1'b0;
    end else if (issue_write | issue_read) begin
      memory_write <= issue_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write | issue_read) begin
      memory_address <= issue_read ? read_pointer : write_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      memory_write_data <= issue_header ? header_word : sample_word;
    end
  end

  // POINTERS AND FILL
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_pointer <= 9'd0;
    end else if (issue_write) begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_pointer <= 9'd0;
    end else if (issue_read) begin
      read_pointer <= read_pointer + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fill <= 10'd0;
    end else if (issue_write) begin
      fill <= fill + 10'd1;
    end else if (issue_read) begin
      fill <= fill - 10'd1;
    end
  end

  // READ QUEUE
  // Read data goes straight from the macro pins into a queue entry.
  always_ff @(posedge clk) begin
    if (landing & (queue_write == 2'd0)) begin
      queue[0] <= memory_read_data;
    end
    if (landing & (queue_write == 2'd1)) begin
      queue[1] <= memory_read_data;
    end
    if (landing & (queue_write == 2'd2)) begin
      queue[2] <= memory_read_data;
    end
  end

  assign queue_count_next = queue_count + {1'b0, landing} - {1'b0, pop};

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      queue_count <= 2'd0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
      if (landing) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
    end
  end

  assign head_valid = queue_count != 2'd0;
  assign head_word = queue[queue_read];
  assign head_valid_next = queue_count_next != 2'd0;
  assign empty = (fill == 10'd0) & ~head_valid & ~reading & ~landing & ~sample_pending;

endmodule
