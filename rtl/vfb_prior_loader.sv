// Prior stream intake with restart, framing check and word-by-word hand-over to the banks.
module vfb_prior_loader (
  input  logic            clk,
  input  logic            rst_core_n,

  input  logic [63:0]     prior_tdata,
  input  logic            prior_tuser,
  input  logic            prior_tvalid,
  input  logic            prior_tlast,
  output logic            prior_tready,
  output logic            prior_restart,
  output logic [9:0]      prior_restart_line,

  input  logic            restart_request, // train start
  input  logic [9:0]      restart_azimuth,
  input  logic [3:0]      sweep_started,   // latest started sweep of the train
  input  logic [10:0]     release_pos,     // lowest over the banks

  output logic            lines_ready,     // lines a-1, a and a+1 complete
  output logic            train_abort,
  output logic            err_pframe,

  output logic            beat_store,      // beat kept this cycle, before the restart mask
  output logic [13:0]     beat_position,   // its line and cell
  output logic [7:0][7:0] beat_data
);

  typedef enum logic [1:0] {
    DISCARD = 2'd0,
    PENDING = 2'd1,
    LOADING = 2'd2
  } mode_t;

  // INPUT REGISTERS
  logic [63:0] in_data;
  logic        in_user;
  logic        in_last;
  logic        accepted;
  logic        accepted_pending;           // taken while prior_restart was high
  logic        accept_now;

  assign accept_now = prior_tvalid & prior_tready;

  always_ff @(posedge clk) begin
    in_data <= prior_tdata;
    in_user <= prior_tuser;
    in_last <= prior_tlast;
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      accepted <= 1'b0;
      accepted_pending <= 1'b0;
    end else begin
      accepted <= accept_now;
      accepted_pending <= accept_now & prior_restart;
    end
  end

  // BEAT CHECK
  // Lines are numbered from the restart, line 0 being a - 1. The slot of line L is
  // L mod 4 and its previous occupant is line L - 4.
  mode_t       mode;
  mode_t       mode_next;
  logic [13:0] position;                   // line and cell of the beat in the input register
  logic [13:0] position_next;
  logic        first_beat;
  logic        line_beat;
  logic        cell_end;
  logic        framing_error;
  logic        store;

  // The answer to a restart is kept, so its TLAST is checked like that of every line
  // beat; its position is cell 0 of line 0.
  assign first_beat = accepted & accepted_pending & in_user & (mode == PENDING);
  assign line_beat = accepted & (mode == LOADING);
  assign cell_end = (position[9:0] == 10'd1023);
  assign framing_error = (first_beat | line_beat) & (in_last != cell_end);
  assign beat_store = (first_beat | line_beat) & ~framing_error;
  assign store = beat_store & ~restart_request;

  always_comb begin
    if (restart_request) begin
      mode_next = PENDING;
    end else if (framing_error) begin
      mode_next = DISCARD;
    end else if (first_beat) begin
      mode_next = LOADING;
    end else begin
      mode_next = mode;
    end
  end

  always_comb begin
    if (restart_request) begin
      position_next = 14'd0;
    end else if (store) begin
      position_next = position + 14'd1;
    end else begin
      position_next = position;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mode <= DISCARD;
      position <= 14'd0;
      err_pframe <= 1'b0;
      train_abort <= 1'b0;
    end else begin
      mode <= mode_next;
      position <= position_next;
      err_pframe <= framing_error;
      train_abort <= framing_error & ~restart_request;
    end
  end

  // RESTART
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      prior_restart <= 1'b0;
    end else if (restart_request) begin
      prior_restart <= 1'b1;
    end else if (accept_now & prior_tuser) begin
      prior_restart <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (restart_request) begin
      prior_restart_line <= restart_azimuth - 10'd1;
    end
  end

  // HAND-OVER
  // A beat of line L may enter when line L - 4 no longer needs its word in any bank
  // and L is at most three lines ahead of the latest started sweep.
  logic [13:0] position_after;
  logic        allow_now;
  logic        allow_after;

  function automatic logic allowed(input logic [13:0] beat, input logic [3:0] sweep, input logic [10:0] released);
    logic [3:0]  ahead;
    logic [10:0] old_word;
    logic [10:0] margin;
    ahead = beat[13:10] - sweep;
    old_word = {beat[13:10] - 4'd4, beat[9:3]};
    margin = released - old_word;
    return (ahead[3] | ~ahead[2]) & (margin != 11'd0) & ~margin[10];
  endfunction

  assign position_after = position_next + 14'd1;
  assign allow_now = allowed(position_next, sweep_started, release_pos);
  assign allow_after = allowed(position_after, sweep_started, release_pos);

  // The ready register looks at prior_tvalid at the pin, so a beat that would have
  // to wait is never taken.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      prior_tready <= 1'b0;
    end else if (mode_next != LOADING) begin
      prior_tready <= 1'b1;
    end else if (accept_now) begin
      prior_tready <= allow_after;
    end else begin
      prior_tready <= allow_now;
    end
  end

  // WRITE STREAM TO THE BANKS
  // Every bank registers its own copy of the stored beat from these, at the same edge
  // as the count below, so the wires across the die end at a register next to each
  // macro. The restart mask is applied there with the bank's flush.
  logic        word_done;
  logic [10:0] written;                    // words written since the restart

  assign beat_position = position;
  assign beat_data = in_data;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_done <= 1'b0;
    end else begin
      word_done <= store & (position[2:0] == 3'd7);
    end
  end

  // A restart drops the count, including a word committed in the same cycle.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      written <= 11'd0;
      lines_ready <= 1'b0;
    end else if (restart_request) begin
      written <= 11'd0;
      lines_ready <= 1'b0;
    end else begin
      written <= written + 11'(word_done);
      lines_ready <= ~written[10] & (written[9:7] >= 3'd3);
    end
  end

  // CHECKS
  // One request at a time: a train starts only after the previous request was answered.
  request_not_pending : assert property (@(posedge clk) disable iff (!rst_core_n)
    restart_request |-> !prior_restart && (mode != PENDING));

  stored_beat_allowed : assert property (@(posedge clk) disable iff (!rst_core_n)
    store && !first_beat |-> allowed(position, sweep_started, release_pos));

endmodule
