// Video intake, sweep train control and the first stage of the cell pipeline.
module vfb_sequencer (
  input  logic        clk,
  input  logic        rst_core_n,

  input  logic [7:0]  video_tdata,
  input  logic [9:0]  video_tuser,
  input  logic        video_tvalid,
  input  logic        video_tlast,
  output logic        video_tready,

  output logic        train_start,         // restart request, bank flush, reciprocal restart
  output logic [9:0]  train_azimuth,
  output logic        copy_point,
  output logic        geo_start,
  output logic [9:0]  geo_az,
  input  logic        geo_done,

  output logic        advance,
  input  logic [15:0] recip_value,
  input  logic        recip_ready,

  output logic        param_load,
  output logic [3:0]  param_sweep,
  output logic [3:0]  sweep_started,

  input  logic [11:0] limit,               // lowest over the banks
  input  logic        lines_ready,
  input  logic        train_abort,

  output logic        err_vframe,
  output logic        err_azim,

  output logic        beat_valid,          // S1
  output logic        beat_tag,
  output logic        beat_end,
  output logic [2:0]  beat_cell,
  output logic [7:0]  beat_amplitude,
  output logic [15:0] beat_recip
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    PREP    = 2'd1,
    RUN     = 2'd2,
    DISCARD = 2'd3
  } mode_t;

  // Cells of the first sweep that the banks must cover before a train starts, so the
  // queues are full when the beats start to flow.
  localparam logic [11:0] START_COVER = {2'd1, 10'd31};

  // INPUT REGISTERS
  logic [7:0] in_data;
  logic [9:0] in_user;
  logic       in_last;
  logic       in_valid;
  logic       accepted;
  logic       accept_now;

  assign accept_now = video_tvalid & video_tready;

  always_ff @(posedge clk) begin
    in_data <= video_tdata;
    in_user <= video_tuser;
    in_last <= video_tlast;
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_valid <= 1'b0;
      accepted <= 1'b0;
    end else begin
      in_valid <= video_tvalid;
      accepted <= accept_now;
    end
  end

  // BEAT CHECK
  // position holds the sweep and cell of the beat in the input register, or of the
  // next beat when none was taken.
  mode_t       mode;
  mode_t       mode_next;
  mode_t       mode_beat;
  logic [13:0] position;
  logic [13:0] position_next;
  logic        train_beat;
  logic        cell_first;
  logic        cell_end;
  logic        azimuth_error;
  logic        early_last;
  logic        missing_last;
  logic        processed;
  logic        sweep_begin;
  logic        abort;
  logic        drained;
  logic        start_now;

  assign train_beat = accepted & ((mode == PREP) | (mode == RUN));
  assign cell_first = (position[9:0] == 10'd0);
  assign cell_end = (position[9:0] == 10'd1023);
  assign azimuth_error = train_beat & (mode == RUN) & cell_first & (in_user != geo_az);
  assign early_last = train_beat & in_last & ~cell_end;
  assign missing_last = train_beat & ~in_last & cell_end;
  assign processed = train_beat & ~azimuth_error;
  assign sweep_begin = processed & cell_first;
  assign abort = train_abort & ~train_start;
  // A prior framing error that arrives while no train runs holds the start back by one
  // cycle, so a train never starts in the cycle in which an abort arrives.
  assign start_now = (mode == IDLE) & in_valid & drained & ~train_abort;

  always_comb begin
    mode_beat = mode;
    if (start_now) begin
      mode_beat = PREP;
    end else if (train_beat) begin
      if (azimuth_error) begin
        mode_beat = in_last ? IDLE : DISCARD;
      end else if (early_last) begin
        mode_beat = IDLE;
      end else if (missing_last) begin
        mode_beat = DISCARD;
      end else begin
        mode_beat = RUN;
      end
    end else if (accepted && mode == DISCARD && in_last) begin
      mode_beat = IDLE;
    end
  end

  // A prior framing error ends the train. Beats taken from the next cycle on are
  // discarded up to the next TLAST.
  assign mode_next = (abort && (mode_beat == PREP || mode_beat == RUN)) ? DISCARD : mode_beat;

  always_comb begin
    if (start_now) begin
      position_next = {4'd1, 10'd0};
    end else if (train_beat) begin
      position_next = position + 14'd1;
    end else begin
      position_next = position;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mode <= DISCARD;
      position <= {4'd1, 10'd0};
      err_vframe <= 1'b0;
      err_azim <= 1'b0;
    end else begin
      mode <= mode_next;
      position <= position_next;
      err_vframe <= early_last | missing_last;
      err_azim <= azimuth_error;
    end
  end

  // DRAIN
  // A train starts only when the previous train's cells have left the bank queues
  // and the lanes, because the start empties the queues.
  logic [3:0] idle_cycles;

  assign drained = (idle_cycles >= 4'd12);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      idle_cycles <= 4'd15;
    end else if (accepted) begin
      idle_cycles <= 4'd0;
    end else if (idle_cycles != 4'd15) begin
      idle_cycles <= idle_cycles + 4'd1;
    end
  end

  // TRAIN AND SWEEP EVENTS
  logic geometry_due;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      train_start <= 1'b0;
      copy_point <= 1'b0;
      geometry_due <= 1'b0;
      geo_start <= 1'b0;
      sweep_started <= 4'd0;
    end else begin
      train_start <= start_now;
      copy_point <= start_now | (train_beat & cell_first);
      geometry_due <= start_now | sweep_begin;
      geo_start <= geometry_due;
      if (start_now) begin
        sweep_started <= 4'd0;
      end else if (sweep_begin) begin
        sweep_started <= position[13:10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      train_azimuth <= in_user;
      geo_az <= in_user;
    end else if (sweep_begin) begin
      geo_az <= geo_az + 10'd1;
    end
  end

  assign advance = train_beat;

  // SWEEP PARAMETERS
  // A set is loaded into the lanes and banks no earlier than 12 cycles after its
  // sweep's predecessor began, when the sweep that used the same set has left the
  // lanes. A geometry done seen next to a start belongs to an abandoned computation.
  logic [3:0] geometry_sweep;
  logic       geometry_ready;
  logic [3:0] since_begin;
  logic       prep_loaded;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      geometry_sweep <= 4'd1;
      geometry_ready <= 1'b0;
      since_begin <= 4'd0;
      param_load <= 1'b0;
      param_sweep <= 4'd0;
      prep_loaded <= 1'b0;
    end else begin
      if (start_now) begin
        geometry_sweep <= 4'd1;
      end else if (sweep_begin) begin
        geometry_sweep <= position[13:10] + 4'd1;
      end

      if (geometry_due | geo_start) begin
        geometry_ready <= 1'b0;
      end else if (geo_done) begin
        geometry_ready <= 1'b1;
      end else if (param_load) begin
        geometry_ready <= 1'b0;
      end

      if (start_now | sweep_begin) begin
        since_begin <= 4'd0;
      end else if (since_begin != 4'd15) begin
        since_begin <= since_begin + 4'd1;
      end

      param_load <= geometry_ready & ~param_load & (since_begin >= 4'd12) & ~geometry_due & ~geo_start;
      param_sweep <= geometry_sweep;

      if (start_now) begin
        prep_loaded <= 1'b0;
      end else if (param_load && mode == PREP) begin
        prep_loaded <= 1'b1;
      end
    end
  end

  // VIDEO READY
  // The register looks at video_tvalid and video_tlast at the pins, so that a beat
  // that must wait is never taken. TUSER never reaches it within a cycle.
  logic       start_covered;
  logic       prep_ready;
  logic       cover_now;
  logic       cover_after;
  logic       pin_end;
  logic [11:0] margin_now;
  logic [11:0] margin_after;
  logic [11:0] margin_start;

  assign margin_now = limit - position_next[11:0];
  assign margin_after = limit - position_next[11:0] - 12'd1;
  assign margin_start = limit - START_COVER;
  assign cover_now = ~margin_now[11];
  assign cover_after = ~margin_after[11];
  assign start_covered = ~margin_start[11];
  assign pin_end = (position_next[9:0] == 10'd1023);
  assign prep_ready = (mode == PREP) & in_valid & prep_loaded & lines_ready & recip_ready & start_covered & (since_begin == 4'd15);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      video_tready <= 1'b0;
    end else begin
      case (mode_next)
        DISCARD: begin
          video_tready <= ~(accept_now & video_tlast);
        end
        PREP: begin
          video_tready <= accept_now ? (~video_tlast & cover_after) : prep_ready;
        end
        RUN: begin
          if (accept_now) begin
            video_tready <= video_tlast ? (pin_end & cover_after) : (pin_end | cover_after);
          end else begin
            video_tready <= cover_now;
          end
        end
        default: begin
          video_tready <= 1'b0;
        end
      endcase
    end
  end

  // S1
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= processed;
    end
  end

  always_ff @(posedge clk) begin
    beat_tag <= position[10];
    beat_end <= cell_end;
    beat_cell <= position[2:0];
    beat_amplitude <= in_data;
    beat_recip <= recip_value;
  end

  // CHECKS
  covered_beat : assert property (@(posedge clk) disable iff (!rst_core_n)
    processed |-> ~margin_beat_sign(limit, position[11:0]) && recip_ready);

  function automatic logic margin_beat_sign(input logic [11:0] bound, input logic [11:0] beat);
    logic [11:0] margin;
    margin = bound - beat;
    return margin[11];
  endfunction

endmodule
