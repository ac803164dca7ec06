// Window bank of one hypothesis with its line slots, read queues and prior write port.
module vfb_bank (
  input  logic            clk,
  input  logic            rst_core_n,
  input  logic            rst_mem_n,
  input  logic            scan_en,

  input  logic            flush,           // train start
  input  logic            param_load,
  input  logic [3:0]      param_sweep,
  input  logic [14:0]     param_d,

  input  logic            beat_valid,      // S2
  input  logic            beat_tag,
  input  logic            beat_end,        // cell 1023
  input  logic [2:0]      beat_cell,       // cell bits 2:0

  input  logic            prior_store,     // loader keeps a prior beat, before the restart mask
  input  logic [13:0]     prior_position,  // its line and cell
  input  logic [7:0]      prior_byte,

  output logic [2:0][7:0] sample_a,        // S4, cell ir of lines a-1, a, a+1
  output logic [2:0][7:0] sample_b,        // S4, cell ir+1
  output logic [11:0]     limit,           // last sweep cell covered by fetched words
  output logic [10:0]     release_pos      // line-space words no longer needed
);

  // Queue depth per window line: two words under the read position and four ahead,
  // enough to cover the bank report delay and the first words of the next sweep.
  localparam int DEPTH = 6;

  // SWEEP PARAMETERS
  // Two sets, indexed by the sweep tag, because two sweeps are in flight at a boundary.
  logic [1:0]             param_valid;
  logic [1:0][3:0]        param_id;
  logic [1:0][9:0]        param_k;         // floor(-d / 64)
  logic [1:0][11:0]       param_offset;    // -k - 2
  logic [15:0]            param_negated;
  logic [11:0]            offset_new;

  // -floor(-d / 64) - 2 equals floor((d - 65) / 64), so the offset takes one adder.
  assign param_negated = 16'd0 - {param_d[14], param_d};
  assign offset_new = 12'(($signed({param_d[14], param_d}) - 16'sd65) >>> 6);

  // Each set has its own clock gate, open for a load of that set or a flush. The flush clears the valid flag
  // alone, so the rest of the set keeps its hold select.
  for (genvar t = 0; t < 2; t++) begin : g_param
    logic param_clk;
    logic param_enable;

    assign param_enable = flush | (param_load & (param_sweep[0] == 1'(t)));

    vfb_clock_gate u_param_gate (
      .clk      (clk),
      .enable   (param_enable),
      .scan_en  (scan_en),
      .gated_clk(param_clk)
    );

    always_ff @(posedge param_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        param_valid[t] <= 1'b0;
        param_id[t] <= '0;
        param_k[t] <= '0;
        param_offset[t] <= 12'hffe;
      end else if (flush) begin
        param_valid[t] <= 1'b0;
      end else if (param_load && param_sweep[0] == 1'(t)) begin
        param_valid[t] <= 1'b1;
        param_id[t] <= param_sweep;
        param_k[t] <= param_negated[15:6];
        param_offset[t] <= offset_new;
      end
    end
  end

  // k mod 8 of each set in the next cycle, for the consumer's registers
  logic [1:0][2:0]        set_phase;

  for (genvar t = 0; t < 2; t++) begin : g_set_phase
    logic set_load;

    assign set_load = param_load & ~flush & (param_sweep[0] == 1'(t));
    assign set_phase[t] = set_load ? param_negated[8:6] : param_k[t][2:0];
  end

  // PRIOR WRITE COPY
  // The loader's decision is registered here, at the same edge as the loader's own
  // registers, so the broadcast across the die ends next to the macro and the port
  // schedule is unchanged. The restart mask is the flush.
  logic                   wr_valid;        // prior byte
  logic                   wr_commit;       // last byte of a word
  logic [3:0]             wr_line;
  logic [6:0]             wr_word;
  logic [7:0]             wr_byte;
  logic [10:0]            written;         // words written, line-space count

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wr_valid <= 1'b0;
      wr_commit <= 1'b0;
    end else begin
      wr_valid <= prior_store & ~flush;
      wr_commit <= prior_store & ~flush & (prior_position[2:0] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    wr_line <= prior_position[13:10];
    wr_word <= prior_position[9:3];
    wr_byte <= prior_byte;
  end

  // A flush drops the count, including a word committed in the same cycle.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      written <= 11'd0;
    end else if (flush) begin
      written <= 11'd0;
    end else begin
      written <= written + 11'(wr_commit);
    end
  end

  // ROLE STATE
  // Role r reads line sweep - 1 + r of its sweep, words m to m + 128 with m = k >> 3.
  logic [2:0][3:0]        role_sweep;
  logic [2:0]             role_armed;
  logic [2:0][8:0]        role_word;       // next word to fetch, signed
  logic [2:0][2:0]        role_count;      // words in the queue
  logic [2:0][2:0]        role_reserved;   // words in the queue or in flight

  logic [2:0]             role_tag;
  logic [2:0]             role_params;
  logic [2:0][9:0]        role_k;
  logic [2:0][8:0]        role_first;
  logic [2:0][8:0]        role_last;
  logic [2:0]             role_pending;    // armed with words left to fetch
  logic [2:0]             role_done;
  logic [2:0]             role_zero;
  logic [2:0][3:0]        role_line;
  logic [2:0]             role_written;    // the word is written, valid while armed
  logic [2:0]             role_readable;
  logic [2:0]             role_request;

  for (genvar r = 0; r < 3; r++) begin : g_role_view
    assign role_tag[r] = role_sweep[r][0];
    assign role_params[r] = param_valid[role_tag[r]] & (param_id[role_tag[r]] == role_sweep[r]);
    assign role_k[r] = param_k[role_tag[r]];
    assign role_first[r] = {{2{role_k[r][9]}}, role_k[r][9:3]};
    assign role_last[r] = role_first[r] + 9'd128;
    assign role_done[r] = role_armed[r] & ~role_pending[r];
    assign role_zero[r] = role_word[r][8] | role_word[r][7];
    assign role_line[r] = role_sweep[r] + 4'(r) - 4'd1;
    assign role_readable[r] = role_zero[r] | role_written[r];
    assign role_request[r] = role_pending[r] & role_readable[r] & (role_reserved[r] < 3'(DEPTH));
  end

  // PORT SCHEDULE
  // The prior write takes the port in the cycle its word is complete, so the loader
  // never waits. Words outside the line need no port and may go beside a write.
  logic                   write_now;
  logic [2:0]             eligible;
  logic [2:0]             choice;          // before the flush
  logic [2:0]             grant;
  logic                   grant_valid;
  logic                   grant_zero;
  logic [8:0]             grant_address;
  logic                   read_now;
  logic [1:0]             rotation;        // role with the first claim

  assign write_now = wr_valid & wr_commit;

  for (genvar r = 0; r < 3; r++) begin : g_eligible
    assign eligible[r] = role_request[r] & (role_zero[r] | ~write_now);
  end

  // The flush arrives late from the sequencer, so it masks the choice and does not
  // enter the rotation.
  assign grant = choice & {3{~flush}};

  always_comb begin
    choice = 3'b000;
    case (rotation)
      2'd1: begin
        if (eligible[1]) begin
          choice = 3'b010;
        end else if (eligible[2]) begin
          choice = 3'b100;
        end else if (eligible[0]) begin
          choice = 3'b001;
        end
      end
      2'd2: begin
        if (eligible[2]) begin
          choice = 3'b100;
        end else if (eligible[0]) begin
          choice = 3'b001;
        end else if (eligible[1]) begin
          choice = 3'b010;
        end
      end
      default: begin
        if (eligible[0]) begin
          choice = 3'b001;
        end else if (eligible[1]) begin
          choice = 3'b010;
        end else if (eligible[2]) begin
          choice = 3'b100;
        end
      end
    endcase
  end

  always_comb begin
    grant_address = 9'd0;
    for (int r = 0; r < 3; r++) begin
      if (choice[r]) begin
        grant_address = {role_line[r][1:0], role_word[r][6:0]};
      end
    end
  end

  assign grant_valid = |grant;
  assign grant_zero = |(grant & role_zero);
  assign read_now = grant_valid & ~grant_zero;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rotation <= 2'd0;
    end else if (grant[0]) begin
      rotation <= 2'd1;
    end else if (grant[1]) begin
      rotation <= 2'd2;
    end else if (grant[2]) begin
      rotation <= 2'd0;
    end
  end

  // WRITE GATHER
  // The gather register loads with every prior byte, which is its gate's enable.
  logic [55:0]            gather;
  logic                   gather_clk;

  vfb_clock_gate u_gather_gate (
    .clk      (clk),
    .enable   (wr_valid),
    .scan_en  (scan_en),
    .gated_clk(gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather <= {wr_byte, gather[55:8]};
  end

  // MEMORY
  logic                   sram_men;
  logic                   sram_wen;
  logic                   sram_ren;
  logic [8:0]             sram_addr;
  logic [63:0]            sram_din;
  logic [63:0]            sram_dout;

  always_ff @(posedge clk) begin
    sram_men <= rst_mem_n & (write_now | read_now);
    sram_wen <= rst_mem_n & write_now;
    sram_ren <= rst_mem_n & read_now;
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      sram_addr <= {wr_line[1:0], wr_word};
    end else if (read_now) begin
      sram_addr <= grant_address;
    end
  end

  // The write data loads with each write, which is its gate's enable.
  logic                   din_clk;

  vfb_clock_gate u_din_gate (
    .clk      (clk),
    .enable   (write_now),
    .scan_en  (scan_en),
    .gated_clk(din_clk)
  );

  always_ff @(posedge din_clk) begin
    sram_din <= {wr_byte, gather};
  end

  vfb_sram_512x64 u_sram (
    .clk (clk),
    .men (sram_men),
    .wen (sram_wen),
    .ren (sram_ren),
    .addr(sram_addr),
    .din (sram_din),
    .dout(sram_dout)
  );

  // FETCH PIPELINE
  // Stage 1 holds the port registers, stage 2 the macro access, stage 3 the capture.
  logic [3:1]             fetch_valid;
  logic [3:1][1:0]        fetch_role;
  logic [3:1]             fetch_zero;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fetch_valid <= 3'b000;
      fetch_role <= '0;
      fetch_zero <= 3'b000;
    end else begin
      fetch_valid <= {fetch_valid[2:1] & {2{~flush}}, grant_valid};
      fetch_role <= {fetch_role[2:1], {grant[2], grant[1]}};
      fetch_zero <= {fetch_zero[2:1], grant_zero};
    end
  end

  // CONSUMER AT S3
  logic                   cell_valid;
  logic [2:0]             offset;
  logic [2:0]             offset_next;
  logic                   word_step;
  logic [1:0]             pop;
  logic [2:0]             beat_offset;
  logic                   beat_step;

  // The read position ir = r + k advances one cell per beat, so only its low bits
  // are needed here. The queue head always holds the word of ir. The offset, the
  // word step and the pop are registered with the cell, from the set as it will be,
  // because the pop selects every queue entry.
  assign beat_offset = beat_cell + set_phase[beat_tag];
  assign beat_step = (beat_offset == 3'd7);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cell_valid <= 1'b0;
      offset <= 3'd0;
      word_step <= 1'b0;
      pop <= 2'd0;
    end else begin
      cell_valid <= beat_valid;
      offset <= beat_offset;
      word_step <= beat_step;
      pop <= beat_valid ? 2'(beat_step) + 2'(beat_end) : 2'd0;
    end
  end

  assign offset_next = offset + 3'd1;

  // QUEUES
  // The capture register has a gate of its own, open when the macro's read data is valid, which is its load.
  // Each role's entries have a gate open for a pop or a push into the role. The flush masks the push alone, so
  // the gate opens without it and every entry keeps its hold select, since a push loads one entry of the six.
  // The samples load for each cell at S3.
  logic                   capture_clk;
  logic                   capture_enable;
  logic [2:0]             role_clk;
  logic [2:0]             role_enable;
  logic                   sample_clk;
  logic                   sample_enable;
  logic [63:0]            capture;
  logic [2:0]             push;
  logic [2:0][DEPTH-1:0][63:0] entry;

  assign capture_enable = fetch_valid[2] & ~fetch_zero[2];
  assign sample_enable = cell_valid;

  vfb_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (capture_enable),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  vfb_clock_gate u_sample_gate (
    .clk      (clk),
    .enable   (sample_enable),
    .scan_en  (scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= sram_dout;
  end

  for (genvar r = 0; r < 3; r++) begin : g_queue
    assign push[r] = fetch_valid[3] & (fetch_role[3] == 2'(r)) & ~flush;
    assign role_enable[r] = (pop != 2'd0) | (fetch_valid[3] & (fetch_role[3] == 2'(r)));

    vfb_clock_gate u_role_gate (
      .clk      (clk),
      .enable   (role_enable[r]),
      .scan_en  (scan_en),
      .gated_clk(role_clk[r])
    );

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic [63:0] shifted;
      logic        load;
      logic        load_zero;
      logic        load_capture;

      if (i + 2 < DEPTH) begin : g_deep
        assign shifted = (pop == 2'd2) ? entry[r][i + 2] : (pop == 2'd1) ? entry[r][i + 1] : entry[r][i];
      end else if (i + 1 < DEPTH) begin : g_next
        assign shifted = (pop == 2'd1) ? entry[r][i + 1] : entry[r][i];
      end else begin : g_top
        assign shifted = entry[r][i];
      end

      assign load = push[r] & (3'(i) == role_count[r] - 3'(pop));

      // The zero flag joins each entry's own load select rather than the shared push
      // data, which would give it a fanout of the whole queue.
      assign load_zero = load & fetch_zero[3];
      assign load_capture = load & ~fetch_zero[3];

      always_ff @(posedge role_clk[r]) begin
        if (load_zero) begin
          entry[r][i] <= 64'd0;
        end else if (load_capture) begin
          entry[r][i] <= capture;
        end else begin
          entry[r][i] <= shifted;
        end
      end
    end
  end

  // SAMPLES TO S4
  always_ff @(posedge sample_clk) begin
    for (int r = 0; r < 3; r++) begin
      sample_a[r] <= entry[r][0][8 * offset +: 8];
      if (word_step) begin
        sample_b[r] <= entry[r][1][7:0];
      end else begin
        sample_b[r] <= entry[r][0][8 * offset_next +: 8];
      end
    end
  end

  // ROLE UPDATE
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      role_sweep <= {3{4'd1}};
      role_armed <= 3'b000;
      role_word <= '0;
      role_count <= '0;
      role_reserved <= '0;
    end else if (flush) begin
      role_sweep <= {3{4'd1}};
      role_armed <= 3'b000;
      role_count <= '0;
      role_reserved <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        if (!role_armed[r] && role_params[r]) begin
          role_armed[r] <= 1'b1;
          role_word[r] <= role_first[r];
        end else if (role_done[r]) begin
          role_armed[r] <= 1'b0;
          role_sweep[r] <= role_sweep[r] + 4'd1;
        end else if (grant[r]) begin
          role_word[r] <= role_word[r] + 9'd1;
        end
        role_count[r] <= role_count[r] - 3'(pop) + 3'(push[r]);
        role_reserved[r] <= role_reserved[r] - 3'(pop) + 3'(grant[r]);
      end
    end
  end

  // ROLE COPIES
  // Each role keeps whether it has words left, the coverage sum 8 * word - k - 2 and
  // whether its word is written, in registers loaded with the values of the next
  // cycle. The port schedule and the limit then start from registers instead of the
  // word compares and the count compare.
  logic [2:0][11:0]       role_reach;      // 8 * word - k - 2, valid while armed
  logic [10:0]            written_count;   // next count, flush aside

  function automatic logic in_sweep(input logic [8:0] word, input logic [6:0] first);
    logic [8:0] last;
    last = {{2{first[6]}}, first} + 9'd128;
    return $signed(word) <= $signed(last);
  endfunction

  function automatic logic below_count(input logic [3:0] line, input logic [6:0] word, input logic [10:0] count);
    logic [10:0] lag;
    lag = count - {line, word};
    return (lag != 11'd0) & ~lag[10];
  endfunction

  assign written_count = written + 11'(wr_commit);

  // A role that stays armed keeps its tag, its line and its set, and either arms at
  // its first word or moves on by its grant. The set of an armed role is never loaded
  // (checked below), so the next values take the set as it is. The sum and the
  // written flag are only read while armed, so they ignore the flush.
  for (genvar r = 0; r < 3; r++) begin : g_role_next
    logic [8:0] word_after;

    assign word_after = role_word[r] + 9'd1;

    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        role_pending[r] <= 1'b0;
        role_reach[r] <= 12'd0;
        role_written[r] <= 1'b0;
      end else begin
        if (flush || role_done[r]) begin
          role_pending[r] <= 1'b0;
        end else if (!role_armed[r]) begin
          role_pending[r] <= role_params[r] & in_sweep(role_first[r], param_k[role_tag[r]][9:3]);
        end else if (choice[r]) begin
          role_pending[r] <= in_sweep(word_after, param_k[role_tag[r]][9:3]);
        end else begin
          role_pending[r] <= in_sweep(role_word[r], param_k[role_tag[r]][9:3]);
        end

        if (!role_armed[r]) begin
          role_reach[r] <= {role_first[r], 3'b000} + param_offset[role_tag[r]];
          role_written[r] <= below_count(role_line[r], role_first[r][6:0], written_count);
        end else if (choice[r]) begin
          role_reach[r] <= {word_after, 3'b000} + param_offset[role_tag[r]];
          role_written[r] <= below_count(role_line[r], word_after[6:0], written_count);
        end else begin
          role_reach[r] <= {role_word[r], 3'b000} + param_offset[role_tag[r]];
          role_written[r] <= below_count(role_line[r], role_word[r][6:0], written_count);
        end
      end
    end
  end

  // PROGRESS REPORTS
  // A cell r is covered once the word of r + k + 1 is fetched or in flight, that is
  // r <= 8 * word - k - 2. Both reports only grow, so a delayed copy is safe.
  logic [2:0][11:0]       role_limit;
  logic [11:0]            limit_next;
  logic                   below_1_0;
  logic                   below_2_0;
  logic                   below_2_1;
  logic                   take_2;
  logic [7:0]             released_words;
  logic [10:0]            release_next;

  // The clamp to -1 and 1023 leaves three cases, so the sweep is added to the top
  // bits alone. A role that is not armed covers up to the end of the sweep before.
  for (genvar r = 0; r < 3; r++) begin : g_cover
    logic [1:0] sweep_before;

    assign sweep_before = role_sweep[r][1:0] - 2'd1;

    always_comb begin
      if (!role_armed[r] || role_reach[r][11]) begin
        role_limit[r] = {sweep_before, 10'h3ff};
      end else if (role_reach[r][10]) begin
        role_limit[r] = {role_sweep[r][1:0], 10'h3ff};
      end else begin
        role_limit[r] = {role_sweep[r][1:0], role_reach[r][9:0]};
      end
    end
  end

  // Lowest of the three modulo 4096, with the three compares side by side. Of equal
  // positions the lower role is kept.
  function automatic logic below(input logic [11:0] first, input logic [11:0] second);
    return (first - second) >= 12'd2048;
  endfunction

  assign below_1_0 = below(role_limit[1], role_limit[0]);
  assign below_2_0 = below(role_limit[2], role_limit[0]);
  assign below_2_1 = below(role_limit[2], role_limit[1]);
  assign take_2 = below_1_0 ? below_2_1 : below_2_0;

  always_comb begin
    if (take_2) begin
      limit_next = role_limit[2];
    end else if (below_1_0) begin
      limit_next = role_limit[1];
    end else begin
      limit_next = role_limit[0];
    end
  end

  always_comb begin
    if (!role_armed[0] || role_word[0][8]) begin
      released_words = 8'd0;
    end else if (role_done[0] || $signed(role_word[0]) > 9'sd128) begin
      released_words = 8'd128;
    end else begin
      released_words = role_word[0][7:0];
    end
  end

  assign release_next = {role_sweep[0] - 4'd1, 7'd0} + {3'd0, released_words};

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      limit <= 12'd1023;
      release_pos <= 11'd0;
    end else if (flush) begin
      limit <= 12'd1023;
      release_pos <= 11'd0;
    end else begin
      limit <= limit_next;
      release_pos <= release_next;
    end
  end

  // CHECKS
  // A cell only reads words that are in its queue.
  consume_fetched : assert property (@(posedge clk) disable iff (!rst_core_n)
    cell_valid |-> (role_count[0] > 3'(word_step)) && (role_count[1] > 3'(word_step)) && (role_count[2] > 3'(word_step)));

  // A prior word never lands on a word that a role has yet to fetch from the old line.
  for (genvar r = 0; r < 3; r++) begin : g_write_check
    write_after_fetch : assert property (@(posedge clk) disable iff (!rst_core_n)
      write_now && role_armed[r] && (role_line[r][1:0] == wr_line[1:0]) && (role_line[r] != wr_line)
      |-> ($signed({2'b00, wr_word}) < $signed(role_word[r])) || ($signed({2'b00, wr_word}) > $signed(role_last[r])));
  end

  // The cell and role copies equal what the set select and the compares give.
  offset_of_cell : assert property (@(posedge clk) disable iff (!rst_core_n)
    $past(rst_core_n) |-> (offset == 3'($past(beat_cell) + param_k[$past(beat_tag)][2:0]))
      && (pop == (cell_valid ? 2'(offset == 3'd7) + 2'($past(beat_end)) : 2'd0)));

  for (genvar r = 0; r < 3; r++) begin : g_copy_check
    set_kept : assert property (@(posedge clk) disable iff (!rst_core_n)
      param_load && !flush && (param_sweep[0] == role_tag[r]) |-> (role_armed[r] ? role_done[r] : !role_params[r]));

    pending_of_word : assert property (@(posedge clk) disable iff (!rst_core_n)
      role_pending[r] == (role_armed[r] && ($signed(role_word[r]) <= $signed(role_last[r]))));

    reach_of_word : assert property (@(posedge clk) disable iff (!rst_core_n)
      role_armed[r] |-> role_reach[r] == {role_word[r], 3'b000} - {{2{role_k[r][9]}}, role_k[r]} - 12'd2);

    written_of_word : assert property (@(posedge clk) disable iff (!rst_core_n)
      role_armed[r] |-> role_written[r] == below_count(role_line[r], role_word[r][6:0], written));
  end

  queue_bound : assert property (@(posedge clk) disable iff (!rst_core_n)
    (role_reserved[0] <= 3'(DEPTH)) && (role_reserved[1] <= 3'(DEPTH)) && (role_reserved[2] <= 3'(DEPTH)));

endmodule
