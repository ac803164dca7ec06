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
  input  logic            param_positive,  // c > 0, the side role reads line a-1

  input  logic            beat_valid,      // S2
  input  logic            beat_tag,
  input  logic            beat_end,        // cell 1023
  input  logic [2:0]      beat_cell,       // cell bits 2:0

  input  logic            prior_store,     // loader keeps a prior beat, before the restart mask
  input  logic [13:0]     prior_position,  // its line and cell
  input  logic [7:0]      prior_byte,

  output logic [1:0][7:0] sample_a,        // S4, cell ir of the centre and side lines
  output logic [1:0][7:0] sample_b,        // S4, cell ir+1
  output logic [11:0]     limit,           // last sweep cell covered by fetched words
  output logic [10:0]     release_pos      // line-space words no longer needed
);

  // Queue depth per window line: two words under the read position and four ahead,
  // enough to cover the bank report delay and the first words of the next sweep.
  localparam int DEPTH = 6;

  // The centre role reads line a, the side role line a-1 when the sweep's c > 0 and
  // line a+1 otherwise. The lane needs no other line.
  localparam int ROLES = 2;
  localparam int CENTRE = 0;
  localparam int SIDE = 1;

  // SWEEP PARAMETERS
  // Two sets, indexed by the sweep tag, because two sweeps are in flight at a boundary.
  logic [1:0]             param_valid;
  logic [1:0][3:0]        param_id;
  logic [1:0][9:0]        param_k;         // floor(-d / 64)
  logic [1:0][11:0]       param_offset;    // -k - 2
  logic [1:0]             param_side_low;  // c > 0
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
        param_side_low[t] <= 1'b0;
      end else if (flush) begin
        param_valid[t] <= 1'b0;
      end else if (param_load && param_sweep[0] == 1'(t)) begin
        param_valid[t] <= 1'b1;
        param_id[t] <= param_sweep;
        param_k[t] <= param_negated[15:6];
        param_offset[t] <= offset_new;
        param_side_low[t] <= param_positive;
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
  logic                   gather_valid;    // copy for the gather gate
  logic                   wr_commit;       // last byte of a word
  logic [3:0]             wr_line;
  logic [6:0]             wr_word;
  logic [7:0]             wr_byte;
  logic [10:0]            written;         // words written, line-space count

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wr_valid <= 1'b0;
      gather_valid <= 1'b0;
      wr_commit <= 1'b0;
    end else begin
      wr_valid <= prior_store & ~flush;
      gather_valid <= prior_store & ~flush;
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
  // Each role reads words m to m + 128 of its line, with m = k >> 3.
  logic [ROLES-1:0][3:0]  role_sweep;
  logic [ROLES-1:0]       role_armed;
  logic [ROLES-1:0][8:0]  role_word;       // next word to fetch, signed
  logic [ROLES-1:0][2:0]  role_count;      // words in the queue
  logic [ROLES-1:0][2:0]  role_reserved;   // words in the queue or in flight

  logic [ROLES-1:0]       role_tag;
  logic [ROLES-1:0]       role_params;
  logic [ROLES-1:0][9:0]  role_k;
  logic [ROLES-1:0][8:0]  role_first;
  logic [ROLES-1:0][8:0]  role_last;
  logic [ROLES-1:0]       role_pending;    // armed with words left to fetch
  logic [ROLES-1:0]       role_done;
  logic [ROLES-1:0]       role_zero;
  logic [ROLES-1:0][3:0]  role_line;
  logic [ROLES-1:0]       role_written;    // the word is written, valid while armed
  logic [ROLES-1:0]       role_readable;
  logic [ROLES-1:0]       role_request;

  for (genvar r = 0; r < ROLES; r++) begin : g_role_view
    assign role_tag[r] = role_sweep[r][0];
    assign role_params[r] = param_valid[role_tag[r]] & (param_id[role_tag[r]] == role_sweep[r]);
    assign role_k[r] = param_k[role_tag[r]];
    assign role_first[r] = {{2{role_k[r][9]}}, role_k[r][9:3]};
    assign role_last[r] = role_first[r] + 9'd128;
    assign role_done[r] = role_armed[r] & ~role_pending[r];
    assign role_zero[r] = role_word[r][8] | role_word[r][7];
    if (r == SIDE) begin : g_side_line
      assign role_line[r] = param_side_low[role_tag[r]] ? role_sweep[r] - 4'd1 : role_sweep[r] + 4'd1;
    end else begin : g_centre_line
      assign role_line[r] = role_sweep[r];
    end
    assign role_readable[r] = role_zero[r] | role_written[r];
    assign role_request[r] = role_pending[r] & role_readable[r] & (role_reserved[r] < 3'(DEPTH));
  end

  // PORT SCHEDULE
  // The prior write takes the port in the cycle its word is complete, so the loader
  // never waits. Words outside the line need no port and may go beside a write.
  logic                   write_now;
  logic [ROLES-1:0]       eligible;
  logic [ROLES-1:0]       choice;          // before the flush
  logic [ROLES-1:0]       grant;
  logic                   grant_valid;
  logic                   grant_zero;
  logic [8:0]             grant_address;
  logic                   read_now;
  logic                   rotation;        // role with the first claim

  assign write_now = wr_valid & wr_commit;

  for (genvar r = 0; r < ROLES; r++) begin : g_eligible
    assign eligible[r] = role_request[r] & (role_zero[r] | ~write_now);
  end

  // The flush arrives late from the sequencer, so it masks the choice and does not
  // enter the rotation.
  assign grant = choice & {ROLES{~flush}};

  always_comb begin
    choice = 2'b00;
    if (rotation) begin
      if (eligible[SIDE]) begin
        choice = 2'b10;
      end else if (eligible[CENTRE]) begin
        choice = 2'b01;
      end
    end else begin
      if (eligible[CENTRE]) begin
        choice = 2'b01;
      end else if (eligible[SIDE]) begin
        choice = 2'b10;
      end
    end
  end

  assign grant_address = choice[SIDE] ? {role_line[SIDE][1:0], role_word[SIDE][6:0]}
                                      : {role_line[CENTRE][1:0], role_word[CENTRE][6:0]};

  assign grant_valid = |grant;
  assign grant_zero = |(grant & role_zero);
  assign read_now = grant_valid & ~grant_zero;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rotation <= 1'b0;
    end else if (grant[CENTRE]) begin
      rotation <= 1'b1;
    end else if (grant[SIDE]) begin
      rotation <= 1'b0;
    end
  end

  // WRITE GATHER
  // The gather register loads with every prior byte, which is its gate's enable. The gate stands at the gather
  // registers beside the macro, about 1 mm from the port schedule, so it takes its own copy of the flag and
  // wr_valid keeps a short net into the write decision.
  logic [55:0]            gather;
  logic                   gather_clk;

  vfb_clock_gate u_gather_gate (
    .clk      (clk),
    .enable   (gather_valid),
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
  logic [3:1]             fetch_side;
  logic [3:1]             fetch_zero;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fetch_valid <= 3'b000;
      fetch_side <= 3'b000;
      fetch_zero <= 3'b000;
    end else begin
      fetch_valid <= {fetch_valid[2:1] & {2{~flush}}, grant_valid};
      fetch_side <= {fetch_side[2:1], grant[SIDE]};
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
  logic [ROLES-1:0]       role_clk;
  logic [ROLES-1:0]       role_enable;
  logic                   sample_clk;
  logic                   sample_enable;
  logic [63:0]            capture;
  logic [ROLES-1:0]       push;
  logic [ROLES-1:0][DEPTH-1:0][63:0] entry;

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

  for (genvar r = 0; r < ROLES; r++) begin : g_queue
    assign push[r] = fetch_valid[3] & (fetch_side[3] == 1'(r)) & ~flush;
    assign role_enable[r] = (pop != 2'd0) | (fetch_valid[3] & (fetch_side[3] == 1'(r)));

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
    for (int r = 0; r < ROLES; r++) begin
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
      role_sweep <= {ROLES{4'd1}};
      role_armed <= '0;
      role_word <= '0;
      role_count <= '0;
      role_reserved <= '0;
    end else if (flush) begin
      role_sweep <= {ROLES{4'd1}};
      role_armed <= '0;
      role_count <= '0;
      role_reserved <= '0;
    end else begin
      for (int r = 0; r < ROLES; r++) begin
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
  logic [ROLES-1:0][11:0] role_reach;      // 8 * word - k - 2, valid while armed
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
  for (genvar r = 0; r < ROLES; r++) begin : g_role_next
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
  logic [ROLES-1:0][11:0] role_limit;
  logic [11:0]            limit_next;
  logic                   side_positive;
  logic [7:0]             released_words;
  logic [10:0]            release_next;

  // The clamp to -1 and 1023 leaves three cases, so the sweep is added to the top
  // bits alone. A role that is not armed covers up to the end of the sweep before.
  for (genvar r = 0; r < ROLES; r++) begin : g_cover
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

  // Lower of the two modulo 4096. Of equal positions the centre role is kept.
  function automatic logic below(input logic [11:0] first, input logic [11:0] second);
    return (first - second) >= 12'd2048;
  endfunction

  assign limit_next = below(role_limit[SIDE], role_limit[CENTRE]) ? role_limit[SIDE] : role_limit[CENTRE];

  // The side role alone gives the release. Armed for sweep s with c > 0 it reads line
  // s-1, the only line that a write can reach while s is the latest started sweep, so
  // its word bounds the release. Armed with c <= 0 it releases all of line s-1, and
  // while it waits with sweep s, all of line s-2. Taken over both roles the report
  // would fall when the side role arms on a lower line.
  assign side_positive = param_side_low[role_tag[SIDE]];

  always_comb begin
    if (!role_armed[SIDE] || (side_positive && role_word[SIDE][8])) begin
      released_words = 8'd0;
    end else if (!side_positive || role_done[SIDE] || $signed(role_word[SIDE]) > 9'sd128) begin
      released_words = 8'd128;
    end else begin
      released_words = role_word[SIDE][7:0];
    end
  end

  assign release_next = {role_sweep[SIDE] - 4'd1, 7'd0} + {3'd0, released_words};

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
    cell_valid |-> (role_count[CENTRE] > 3'(word_step)) && (role_count[SIDE] > 3'(word_step)));

  // A prior word never lands on a word that a role in flight has yet to fetch from the
  // old line of the slot.
  for (genvar r = 0; r < ROLES; r++) begin : g_write_check
    write_after_fetch : assert property (@(posedge clk) disable iff (!rst_core_n)
      write_now && role_armed[r] && (role_line[r][1:0] == wr_line[1:0]) && (role_line[r] != wr_line)
      |-> ($signed({2'b00, wr_word}) < $signed(role_word[r])) || ($signed({2'b00, wr_word}) > $signed(role_last[r])));
  end

  // The release only grows until the next flush.
  release_monotone : assert property (@(posedge clk) disable iff (!rst_core_n)
    $past(rst_core_n) && !$past(flush) && !flush |-> (release_next - release_pos) < 11'd1024);

  // The cell and role copies equal what the set select and the compares give.
  offset_of_cell : assert property (@(posedge clk) disable iff (!rst_core_n)
    $past(rst_core_n) |-> (offset == 3'($past(beat_cell) + param_k[$past(beat_tag)][2:0]))
      && (pop == (cell_valid ? 2'(offset == 3'd7) + 2'($past(beat_end)) : 2'd0)));

  for (genvar r = 0; r < ROLES; r++) begin : g_copy_check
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
    (role_reserved[CENTRE] <= 3'(DEPTH)) && (role_reserved[SIDE] <= 3'(DEPTH)));

endmodule
