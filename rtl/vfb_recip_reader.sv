// Reciprocal table reader that keeps the next cells' entries ready ahead of the range count.
module vfb_recip_reader (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        rst_mem_n,

  input  logic        train_start,
  input  logic        advance,
  output logic [15:0] recip_value,
  output logic        recip_ready,

  input  logic        tbl_wr_valid,
  input  logic        tbl_wr_space,
  input  logic [8:0]  tbl_wr_addr,
  input  logic [31:0] tbl_wr_data,
  output logic        recip_wr_ready
);

  // Two entries in flight or queued are the least that sustain one cell per cycle.
  // The third leaves room for one more register stage on the read path.
  localparam int unsigned DEPTH = 3;

  logic              active;
  logic [8:0]        read_entry;       // next entry to read
  logic [8:0]        next_entry;       // entry at the queue head, or in capture when the queue is empty
  logic              read_issue;
  logic              write_take;
  logic [2:0]        occupancy;
  logic              read_pending;     // read registered, macro not yet clocked
  logic              data_pending;     // macro clocked, data not yet captured
  logic              capture_valid;

  logic              sram_men;
  logic              sram_wen;
  logic              sram_ren;
  logic [8:0]        sram_addr;
  logic [31:0]       sram_din;
  logic [31:0]       sram_dout;
  logic [31:0]       capture;

  logic [DEPTH-1:0][31:0] queue;
  logic [1:0]        queue_count;
  logic              queue_empty;
  logic              queue_pop;
  logic              queue_push;
  logic [1:0]        push_index;

  logic              head_odd;         // recip_value is the upper half of its entry
  logic [15:0]       upper;            // R of the odd cell while the head is even
  logic              need_entry;
  logic              source_valid;
  logic              take_source;
  logic              half_step;
  logic [31:0]       source;

  logic              snoop_valid;
  logic [8:0]        snoop_addr;
  logic [8:0]        snoop_offset;
  logic              head_hit;
  logic              capture_hit;
  logic [DEPTH-1:0]  queue_hit;
  logic [31:0]       capture_fixed;
  logic [DEPTH-1:0][31:0] queue_fixed;
  logic [15:0]       value_fixed;
  logic [15:0]       upper_fixed;

  // TABLE PORT
  // Reads always win. At full rate they need every second cycle, and after a
  // train start at most DEPTH cycles in a row.
  assign occupancy = 3'(queue_count) + 3'(read_pending) + 3'(data_pending) + 3'(capture_valid);
  assign read_issue = active & (occupancy < 3'(DEPTH));
  assign write_take = tbl_wr_valid & ~tbl_wr_space & ~read_issue;
  assign recip_wr_ready = write_take;

  always_ff @(posedge clk) begin
    sram_men <= rst_mem_n & (read_issue | write_take);
    sram_wen <= rst_mem_n & write_take;
    sram_ren <= rst_mem_n & read_issue;
    if (write_take) begin
      sram_addr <= tbl_wr_addr;
      sram_din <= tbl_wr_data;
    end else begin
      sram_addr <= read_entry;
    end
  end

  vfb_sram_512x32 u_sram (
    .clk (clk),
    .men (sram_men),
    .wen (sram_wen),
    .ren (sram_ren),
    .addr(sram_addr),
    .din (sram_din),
    .dout(sram_dout)
  );

  always_ff @(posedge clk) begin
    capture <= sram_dout;
  end

  // READ TRACKING
  // A train start drops every read in flight, including one issued in its own cycle.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      active <= 1'b0;
      read_entry <= 9'd0;
      read_pending <= 1'b0;
      data_pending <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_pending <= read_issue & ~train_start;
      data_pending <= read_pending & ~train_start;
      capture_valid <= data_pending & ~train_start;
      if (train_start) begin
        active <= 1'b1;
        read_entry <= 9'd0;
      end else if (read_issue) begin
        read_entry <= read_entry + 9'd1;
      end
    end
  end

  // WRITE SNOOP
  // Entries read before a table write are corrected from a copy of the last write,
  // which always equals the table at its address. The write data register serves as
  // that copy. Writes arrive far apart through the ring crossing, so every stale entry
  // has landed before the copy is replaced.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      snoop_valid <= 1'b0;
    end else if (write_take) begin
      snoop_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      snoop_addr <= tbl_wr_addr;
    end
  end

  assign snoop_offset = snoop_addr - next_entry;
  assign head_hit = snoop_valid & recip_ready & (snoop_offset == 9'h1ff);
  assign capture_hit = snoop_valid & (snoop_offset == 9'(queue_count));

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue_hit
    assign queue_hit[i] = snoop_valid & (snoop_offset == 9'(i));
    assign queue_fixed[i] = queue_hit[i] ? sram_din : queue[i];
  end

  assign capture_fixed = capture_hit ? sram_din : capture;
  assign upper_fixed = head_hit ? sram_din[31:16] : upper;
  assign value_fixed = head_hit ? (head_odd ? sram_din[31:16] : sram_din[15:0]) : recip_value;

  // HEAD
  assign queue_empty = (queue_count == 2'd0);
  assign source_valid = ~queue_empty | capture_valid;
  assign source = queue_empty ? capture_fixed : queue_fixed[0];
  assign need_entry = ~recip_ready | (advance & head_odd);
  assign take_source = need_entry & source_valid & ~train_start;
  assign half_step = recip_ready & advance & ~head_odd & ~train_start;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      recip_ready <= 1'b0;
      head_odd <= 1'b0;
      next_entry <= 9'd0;
    end else if (train_start) begin
      recip_ready <= 1'b0;
      head_odd <= 1'b0;
      next_entry <= 9'd0;
    end else if (take_source) begin
      recip_ready <= 1'b1;
      head_odd <= 1'b0;
      next_entry <= next_entry + 9'd1;
    end else if (need_entry) begin
      recip_ready <= 1'b0;
    end else if (half_step) begin
      head_odd <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_source) begin
      recip_value <= source[15:0];
      upper <= source[31:16];
    end else if (half_step) begin
      recip_value <= upper_fixed;
    end else begin
      recip_value <= value_fixed;
      upper <= upper_fixed;
    end
  end

  // QUEUE
  // Captured entries that the head does not take at once move into the queue.
  assign queue_pop = take_source & ~queue_empty;
  assign queue_push = capture_valid & ~(take_source & queue_empty) & ~train_start;
  assign push_index = queue_pop ? queue_count - 2'd1 : queue_count;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queue_count <= 2'd0;
    end else if (train_start) begin
      queue_count <= 2'd0;
    end else if (queue_push & ~queue_pop) begin
      queue_count <= queue_count + 2'd1;
    end else if (queue_pop & ~queue_push) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    always_ff @(posedge clk) begin
      if (queue_push & (push_index == 2'(i))) begin
        queue[i] <= capture_fixed;
      end else if (queue_pop & (i + 1 < DEPTH)) begin
        queue[i] <= queue_fixed[(i + 1) % DEPTH];
      end else begin
        queue[i] <= queue_fixed[i];
      end
    end
  end

endmodule
