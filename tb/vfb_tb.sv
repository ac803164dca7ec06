`timescale 1ns/1ps

module vfb_tb;
  import vfb_tb_model::*;

  // RUN SETTINGS
  localparam int LATENCY = 14;
  localparam int LATENCY_BOUND = 16;
  localparam real RING_NOMINAL = 40.0;
  localparam real NEVER = 1.0e18;
  localparam int MAX_REPORTED = 40;

  string test_name;
  int seed;
  real period_ns;
  real ring_phase_ns;
  real ring_period;

  // DUT PORTS
  logic        clk;
  logic        clk_ring;
  logic        rst_n;
  logic        rst_ring_n;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [7:0]  ring_in_data;
  logic        ring_in_start;
  logic [7:0]  ring_out_data;
  logic        ring_out_start;
  logic [7:0]  video_tdata;
  logic [9:0]  video_tuser;
  logic        video_tvalid;
  logic        video_tready;
  logic        video_tlast;
  logic [63:0] prior_tdata;
  logic        prior_tuser;
  logic        prior_tvalid;
  logic        prior_tready;
  logic        prior_tlast;
  logic        prior_restart;
  logic [9:0]  prior_restart_line;
  logic [63:0] rec_tdata;
  logic        rec_tvalid;
  logic        rec_tlast;
  logic [15:0] det_tdata;
  logic        det_tvalid;
  logic        det_tlast;

  vfb dut (
    .clk                (clk),
    .clk_ring           (clk_ring),
    .rst_n              (rst_n),
    .rst_ring_n         (rst_ring_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .ring_in_data       (ring_in_data),
    .ring_in_start      (ring_in_start),
    .ring_out_data      (ring_out_data),
    .ring_out_start     (ring_out_start),
    .video_tdata        (video_tdata),
    .video_tuser        (video_tuser),
    .video_tvalid       (video_tvalid),
    .video_tready       (video_tready),
    .video_tlast        (video_tlast),
    .prior_tdata        (prior_tdata),
    .prior_tuser        (prior_tuser),
    .prior_tvalid       (prior_tvalid),
    .prior_tready       (prior_tready),
    .prior_tlast        (prior_tlast),
    .prior_restart      (prior_restart),
    .prior_restart_line (prior_restart_line),
    .rec_tdata          (rec_tdata),
    .rec_tvalid         (rec_tvalid),
    .rec_tlast          (rec_tlast),
    .det_tdata          (det_tdata),
    .det_tvalid         (det_tvalid),
    .det_tlast          (det_tlast)
  );

  // RANDOM NUMBERS
  int unsigned random_state;

  function automatic int unsigned random32();
    int unsigned value;
    value = random_state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state = value;
    return value;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random32() % limit);
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // REPORTING
  int error_count;
  bit verbose;

  // finish_run reports through count_error, so the two never call each other.
  function automatic void count_error(string message);
    error_count++;
    if (error_count <= MAX_REPORTED)
      $display("%0.1f ns: ERROR %s", $realtime, message);
    if (error_count == MAX_REPORTED)
      $display("%0.1f ns: further errors are counted only", $realtime);
  endfunction

  function automatic void fail(string message);
    count_error(message);
    if (error_count == 20 * MAX_REPORTED) finish_run();
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // CYCLE COUNTS
  longint cycle;        // clk edges
  longint ring_cycle;   // clk_ring edges
  real ring_edge_time[256];

  // STICKY FLAGS AS SEEN BY STATUS
  localparam int F_VFRAME = 0;
  localparam int F_AZIM = 1;
  localparam int F_PFRAME = 2;
  localparam int F_COMMITTED = 3;
  localparam int F_CORE_RESET = 4;

  typedef struct {
    real low;
    real high;
    int value;   // 0, 1, or 2 when either is allowed
  } change_t;

  change_t flag_changes[5][$];
  int flag_base[5];
  int status_checked_one[5];
  int status_checked_zero[5];

  function automatic int flag_now(int flag);
    if (flag_changes[flag].size() == 0) return flag_base[flag];
    return flag_changes[flag][flag_changes[flag].size() - 1].value;
  endfunction

  function automatic void flag_push(int flag, real low, real high, int value);
    change_t change;
    change.low = low;
    change.high = high;
    change.value = value;
    flag_changes[flag].push_back(change);
    if (flag_changes[flag].size() > 24) begin
      flag_base[flag] = flag_changes[flag][0].value;
      void'(flag_changes[flag].pop_front());
    end
  endfunction

  // An error flag may take up to ten clk cycles to be set after its beat. Every set is
  // kept, even of a flag that is already set, because a later STATUS clear may fall
  // before it.
  function automatic void flag_raise(int flag, real when);
    flag_push(flag, when, when + 10.0 * period_ns, 1);
  endfunction

  // A change to the value that the flag already has leaves a read certain
  function automatic int flag_expect(int flag, real window_low, real window_high);
    int value;
    value = flag_base[flag];
    for (int k = 0; k < flag_changes[flag].size(); k++) begin
      if (flag_changes[flag][k].high < window_low) value = flag_changes[flag][k].value;
      else if (flag_changes[flag][k].low <= window_high && flag_changes[flag][k].value != value) return 2;
    end
    return value;
  endfunction

  // STATUS write clearing a flag. The write reaches the core within five clk cycles of
  // byte 0, and a set in the same clk cycle wins, so a set that may land in that span
  // leaves either value and a set after it leaves the flag set.
  function automatic void flag_clear(int flag, real drive_time);
    change_t later[$];
    change_t last;
    real arrival;
    int value;
    arrival = drive_time + 5.0 * period_ns;
    while (flag_changes[flag].size() > 0 && flag_changes[flag][flag_changes[flag].size() - 1].low > drive_time) begin
      last = flag_changes[flag][flag_changes[flag].size() - 1];
      later.push_front(last);
      void'(flag_changes[flag].pop_back());
    end
    value = 0;
    if (flag_changes[flag].size() > 0) begin
      last = flag_changes[flag][flag_changes[flag].size() - 1];
      if (last.value != 0 && last.high >= drive_time - period_ns) value = 2;
    end
    if (flag_now(flag) != 0 || value != 0) flag_push(flag, drive_time, arrival + period_ns, value);
    for (int k = 0; k < later.size(); k++) begin
      last = later[k];
      if (last.value == 1 && last.low <= arrival) last.value = 2;
      flag_push(flag, last.low, last.high, last.value);
    end
  endfunction

  // RESET TRACKING
  // From a random start an asynchronous reset shows in simulation only at the first clock
  // edge that it spans, so the ports are judged from the first reset's second edge on
  bit checks_on;
  bit core_reset_acted;
  bit ring_reset_acted;
  bit core_in_reset;
  int core_release_edges;
  real core_fall_time;
  real core_rise_time;
  real core_end_time;
  longint core_end_cycle;
  bit ring_in_reset;
  int ring_release_edges;
  real ring_fall_time;
  real ring_rise_time;
  longint ring_end_edge;
  longint ring_acting_from;
  int ring_epoch;

  // CONFIGURATION MODEL
  config_t pending_set;
  bit [8:0] pending_known;
  config_t next_set;
  bit commit_open;
  real commit_time;
  config_t commit_set;
  int commit_id;
  real commit_first_possible;
  real commit_certain_time;
  bit commit_new_seen[int];
  real last_copy_time;
  bit last_copy_train;
  int commits_taken;

  typedef struct {
    config_t old_set;
    config_t new_set;
    int mode;        // 0 old set, 1 new set, 2 either
    int commit;
    real low;
    real high;
  } feed_t;

  function automatic void commit_taken(real low, real high);
    if (!commit_open) return;
    next_set = commit_set;
    commit_open = 0;
    commits_taken++;
    if (commit_first_possible > low) commit_first_possible = low;
    flag_push(F_COMMITTED, commit_first_possible, high + period_ns, 0);
    commit_certain_time = high;
  endfunction

  // Copy point with its earliest and latest time
  function automatic feed_t copy_point(real low, real high);
    feed_t feed;
    feed.old_set = next_set;
    feed.new_set = next_set;
    feed.mode = 0;
    feed.commit = -1;
    feed.low = low;
    feed.high = high;
    if (commit_uncertain) fail("bench: a copy point while a replayed commit is uncertain");
    if (commit_open) begin
      feed.new_set = commit_set;
      feed.commit = commit_id;
      if (commit_time > high) begin
        feed.mode = 0;
      end else if (commit_time <= low - 6.0 * period_ns) begin
        feed.mode = 1;
        commit_taken(low, high);
      end else begin
        feed.mode = 2;
        if (commit_first_possible > high) commit_first_possible = (commit_time > low) ? commit_time : low;
      end
    end
    return feed;
  endfunction

  // VIDEO SEQUENCER MODEL
  localparam int S_DISCARD = 0;
  localparam int S_TRAIN = 1;
  localparam int S_SWEEP = 2;
  localparam int S_BOUNDARY = 3;

  typedef struct {
    int azimuth;
    feed_t feed;
    int mask;
    int golden;
    longint unchecked_from;
    int records;
    real geometry_low;    // the sine/cosine entry is read between these two times
    real geometry_high;
    int sincos_mask;      // sine/cosine values that the sweep's records still agree with
  } sweep_t;

  sweep_t sweeps[int];
  int sweep_total;
  int current_sweep;
  int sequencer_state;
  int sequencer_cell;
  int sequencer_azimuth;
  int predicted_azimuth;
  feed_t next_feed;
  bit train_waited;
  real train_wait_time;
  bit train_restart_done;
  longint train_end_cycle;
  int trains_started;
  int sweeps_completed;
  int beats_discarded;
  int azimuth_errors;
  int framing_errors;
  real framing_error_time;
  int golden_next;     // golden index of the next train's first sweep, or -1
  bit golden_active;

  typedef struct {
    longint accept_cycle;
    real accept_time;
    int sweep;
    int range_cell;
    int amplitude;
  } expect_t;

  expect_t expect_q[$];
  longint records_checked;
  longint records_value_checked;
  int latency_seen;
  int latency_worst;
  longint last_accept_cycle;
  longint accepted_beats;
  longint last_record_cycle;
  bit beat_processed;

  // Golden expectations
  logic [79:0] golden_expect[8192];

  // PRIOR LOADER MODEL
  localparam int R_IDLE = 0;
  localparam int R_REQUESTED = 1;
  localparam int R_ANSWERED = 2;

  int restart_phase;
  int restart_line;
  longint restart_answer_cycle;
  int restarts_answered;
  bit loader_loading;
  bit prior_error_due;
  longint prior_error_cycle;
  int prior_errors;
  int spurious_beats;

  // VIDEO SOURCE
  typedef struct packed {
    logic [7:0] data;
    logic [9:0] user;
    logic       last;
  } beat_t;

  beat_t video_q[$];
  int video_bubble;
  bit video_hold;
  bit video_random_user;
  bit wild_inputs;
  bit video_taken;
  longint video_offer_since;

  // Throughput measurement
  bit measure_on;
  longint measure_first_cycle;
  longint measure_last_cycle;
  longint measure_beats;
  int measure_from_sweep;
  bit throughput_check;
  bit throughput_armed;

  // MAP STORE
  int store_line;
  int store_cell;
  bit store_streaming;
  bit store_answer_due;
  int store_answer_line;
  longint store_answer_cycle;
  bit store_next_is_answer;
  int store_bubble;
  int store_delay_low;
  int store_delay_high;
  bit store_hold;
  int store_inject;
  int store_inject_cell;
  bit store_beat_faulty;
  bit store_beat_answer;
  int store_spurious;
  bit prior_taken;

  // RING MASTER
  localparam int K_OTHER = 0;
  localparam int K_CONFIG = 1;
  localparam int K_TABLE = 2;
  localparam int K_COMMIT = 3;
  localparam int K_STATUS_READ = 4;
  localparam int K_STATUS_WRITE = 5;

  typedef struct {
    logic [63:0] bytes;   // byte k in bits 8k+7..8k
    int length;
    bit retry;
    bit barrier;
    longint not_before;
    int gap;
    int kind;
  } frame_t;

  typedef struct {
    logic start;
    logic [7:0] data;
    bit acting;
    int epoch;
    int position;
    longint first;
  } ring_byte_t;

  typedef struct {
    bit valid;
    bit acked;
    bit status_read;
    int expect_bits[5];
    real drive_time;
  } decision_t;

  frame_t ring_tx_q[$];
  frame_t ring_retry_q[$];
  frame_t ring_current;
  bit ring_current_active;
  int ring_current_index;
  int ring_gap;
  frame_t ring_sent[longint];
  decision_t ring_decision[longint];
  ring_byte_t ring_history[256];
  int ring_unresolved;
  bit ring_random_idle;
  int ring_acks;
  int ring_refusals;
  int ring_lost;
  int status_read_value;
  int status_read_expect[5];
  longint last_frame_edge;

  typedef struct {
    frame_t frame;
    real drive_time;
  } acked_t;

  acked_t ring_recent_acked[$];

  // Taken writes by the position of byte 0's clk_ring edge within the clk cycle, in eighths
  int crossing_phases[8];

  function automatic int phase_bin(real when);
    real offset;
    offset = when - period_ns / 2.0;
    offset = offset - period_ns * $floor(offset / period_ns);
    return int'($floor(offset * 8.0 / period_ns)) & 7;
  endfunction

  // SINE AND COSINE ENTRIES THAT THE RUN LOADS
  bit sincos_needed[256];

  function automatic void need_azimuths(int first, int count);
    for (int k = -1; k <= count; k++) sincos_needed[(first + k) & 255] = 1'b1;
  endfunction

  // TABLE CHANGES
  // A write that changes an entry may be seen by reads from the edge that drives its byte 0
  // on, and is certain 12 clk cycles later. The model's tables hold the newest values, and
  // each change is kept long enough for the sweeps that may still read around it.
  localparam int T_PLAIN = 0;    // no change near the read
  localparam int T_OLD = 1;      // read before a change, old value required
  localparam int T_NEW = 2;      // read after a recent change, new value required
  localparam int T_EITHER = 3;

  typedef struct {
    int space;
    int entry;
    int unsigned old_value;
    int unsigned new_value;
    real low;
    real high;
  } table_change_t;

  table_change_t table_changes[$];
  int recip_reads[4];
  int sincos_reads[4];
  int recip_distinct[4];   // reads whose record the other value would have changed
  int sincos_distinct[4];

  function automatic int unsigned table_value(int space, int entry);
    return (space == 1) ? recip[entry] : sincos[entry];
  endfunction

  function automatic void table_write_seen(int space, int entry, logic [31:0] data, real drive_time);
    table_change_t change;
    if (table_value(space, entry) == data) return;
    change.space = space;
    change.entry = entry;
    change.old_value = table_value(space, entry);
    change.new_value = data;
    change.low = drive_time;
    change.high = drive_time + 12.0 * period_ns;
    table_changes.push_back(change);
    if (space == 1) recip[entry] = data;
    else sincos[entry] = data;
    while (table_changes.size() > 0 && table_changes[0].high < $realtime - 100000.0) void'(table_changes.pop_front());
  endfunction

  // Values that a read between low and high may return, oldest first
  function automatic void table_candidates(int space, int entry, real low, real high,
                                           output int unsigned values[4], output int count, output int kind,
                                           output int unsigned other);
    bit first;
    first = 1'b1;
    count = 1;
    values[0] = table_value(space, entry);
    other = values[0];
    kind = T_PLAIN;
    foreach (table_changes[k]) begin
      if (table_changes[k].space != space || table_changes[k].entry != entry) continue;
      if (first) values[0] = table_changes[k].old_value;
      first = 1'b0;
      if (table_changes[k].high < low) begin
        count = 1;
        values[0] = table_changes[k].new_value;
        other = table_changes[k].old_value;
        kind = (table_changes[k].high >= low - 20000.0) ? T_NEW : T_PLAIN;
      end else if (table_changes[k].low <= high) begin
        if (count < 4) values[count++] = table_changes[k].new_value;
        kind = T_EITHER;
      end else begin
        if (kind != T_EITHER) begin
          kind = T_OLD;
          other = table_changes[k].new_value;
        end
        break;
      end
    end
  endfunction

  function automatic logic [63:0] record_with(int azimuth, int range_cell, int amplitude, config_t set,
                                              int unsigned recip_entry, int unsigned sincos_entry);
    int unsigned saved_recip;
    int unsigned saved_sincos;
    logic [63:0] word;
    saved_recip = recip[range_cell >> 1];
    saved_sincos = sincos[azimuth & 255];
    recip[range_cell >> 1] = recip_entry;
    sincos[azimuth & 255] = sincos_entry;
    word = record(azimuth, range_cell, amplitude, set);
    recip[range_cell >> 1] = saved_recip;
    sincos[azimuth & 255] = saved_sincos;
    return word;
  endfunction

  // WRITES IN THE CROSSING AT A CORE RESET
  // The ring holds its request until its synchronizer has sampled the core's acknowledge, and
  // a core reset clears that acknowledge. A write whose byte 0 was driven on less than one
  // clk_ring cycle before the reset therefore stands and is performed after the reset ends.
  // One driven more than a clk_ring cycle and a clk cycle before it was performed within five
  // clk cycles, its acknowledge was sampled at the next clk_ring edge, and the reset clears it
  // like any earlier write. A ring reset may drop the request.
  typedef struct {
    int address;
    logic [31:0] data;
    real drive_time;
    bit certain;
  } crossing_write_t;

  crossing_write_t recent_writes[$];
  crossing_write_t replay_q[$];
  bit commit_uncertain;

  function automatic void plan_replays();
    foreach (recent_writes[k]) begin
      crossing_write_t write;
      real age;
      write = recent_writes[k];
      age = $realtime - write.drive_time;
      if (age < ring_period) begin
        replay_q.push_back(write);
      end else if (age <= ring_period + period_ns) begin
        write.certain = 1'b0;
        replay_q.push_back(write);
      end
    end
    recent_writes.delete();
  endfunction

  function automatic void apply_replays();
    crossing_write_t write;
    while (replay_q.size() > 0) begin
      write = replay_q.pop_front();
      if (write.address <= 8) begin
        if (write.certain) apply_config_write(write.address, write.data, $realtime);
        else pending_known[write.address] = 1'b0;
      end else if (write.address == 9) begin
        if (write.certain && pending_known == 9'h1ff && !commit_uncertain && !commit_open) begin
          apply_config_write(9, write.data, $realtime);
        end else if (!commit_open) begin
          commit_uncertain = 1'b1;
          flag_push(F_COMMITTED, $realtime, $realtime + 6.0 * period_ns, 2);
        end
      end
      write.drive_time = $realtime;
      recent_writes.push_back(write);
    end
  endfunction

  // ======================================================================
  // CORE RESET
  // ======================================================================

  always @(negedge rst_n) if (!scan_mode) begin
    checks_on = 1'b1;
    core_in_reset = 1'b1;
    core_release_edges = 0;
    core_fall_time = $realtime;
    core_rise_time = NEVER;
    core_end_time = NEVER;
    core_reset_model();
    #0.5;
    if (!rst_n && core_reset_acted) begin
      if (video_tready !== 1'b0 || prior_tready !== 1'b0 || prior_restart !== 1'b0 ||
          rec_tvalid !== 1'b0 || det_tvalid !== 1'b0)
        fail($sformatf("stream controls not low right after core reset assertion (video_tready %b prior_tready %b prior_restart %b rec_tvalid %b det_tvalid %b)",
                       video_tready, prior_tready, prior_restart, rec_tvalid, det_tvalid));
    end
  end

  always @(posedge rst_n) begin
    if (checks_on && !scan_mode) begin
      core_rise_time = $realtime;
      flag_push(F_CORE_RESET, $realtime, $realtime + 5.0 * ring_period, 0);
    end
  end

  function automatic void core_reset_model();
    expect_q.delete();
    sequencer_state = S_DISCARD;
    train_end_cycle = -10;
    restart_phase = R_IDLE;
    loader_loading = 1'b0;
    prior_error_due = 1'b0;
    train_restart_done = 1'b0;
    train_waited = 1'b0;
    throughput_armed = 1'b0;
    pending_set = zero_set();
    pending_known = '1;
    next_set = zero_set();
    if (commit_open) commit_open = 1'b0;
    commit_uncertain = 1'b0;
    commit_certain_time = $realtime;
    next_feed.mode = 0;
    next_feed.old_set = zero_set();
    next_feed.new_set = zero_set();
    next_feed.commit = -1;
    for (int flag = 0; flag < 4; flag++) flag_push(flag, $realtime, $realtime + period_ns, 0);
    flag_push(F_CORE_RESET, $realtime, $realtime + 2.0 * ring_period, 1);
    store_inject = 0;
    plan_replays();
  endfunction

  // Ring acknowledge as far as the core reset decides it: 0 refused, 1 taken, 2 either
  function automatic int core_reset_allows(real drive_time);
    if (core_fall_time > drive_time) begin
      return 1;
    end
    if (drive_time < core_fall_time + ring_period) return 2;
    if (core_rise_time == NEVER || drive_time <= core_end_time + ring_period) return 0;
    if (drive_time >= core_rise_time + 6.0 * ring_period) return 1;
    return 2;
  endfunction

  // ======================================================================
  // RING RESET
  // ======================================================================

  always @(negedge rst_ring_n) if (!scan_mode) begin
    checks_on = 1'b1;
    ring_in_reset = 1'b1;
    ring_release_edges = 0;
    ring_fall_time = $realtime;
    ring_epoch++;
    ring_reset_master();
    #0.5;
    if (!rst_ring_n && ring_reset_acted && (ring_out_start !== 1'b0 || ring_out_data !== 8'd0))
      fail("ring outputs not cleared right after ring reset assertion");
  end

  always @(posedge rst_ring_n) if (!scan_mode) ring_rise_time = $realtime;

  // Frames inside the node are lost, and an acknowledged write may have to be sent again
  function automatic void ring_reset_master();
    foreach (recent_writes[k]) recent_writes[k].certain = 1'b0;
    foreach (replay_q[k]) replay_q[k].certain = 1'b0;
    foreach (ring_recent_acked[k]) begin
      if (ring_recent_acked[k].drive_time >= $realtime - 8.0 * ring_period)
        ring_retry_q.push_back(ring_recent_acked[k].frame);
    end
    ring_recent_acked.delete();
  endfunction

  // ======================================================================
  // CLOCKS
  // ======================================================================

  task automatic run_core_clock();
    forever #(period_ns / 2.0) clk = ~clk;
  endtask

  task automatic run_ring_clock();
    #(ring_phase_ns);
    forever #(ring_period / 2.0) clk_ring = ~clk_ring;
  endtask

  // ======================================================================
  // CORE CLOCK EDGE
  // ======================================================================

  always @(posedge clk) begin
    core_sample();
    #1;
    core_drive();
  end

  function automatic void core_sample();
    bit ends_now;
    cycle++;
    ends_now = 1'b0;
    video_taken = video_tvalid && video_tready;
    prior_taken = prior_tvalid && prior_tready;

    if (core_in_reset) begin
      if (rst_n) begin
        core_release_edges++;
        if (core_release_edges == 2) begin
          ends_now = 1'b1;
          core_end_time = $realtime;
          core_end_cycle = cycle;
          apply_replays();
        end
      end else begin
        core_release_edges = 0;
      end
      if (core_reset_acted && (video_tready !== 1'b0 || prior_tready !== 1'b0))
        fail("a stream accepts a beat during core reset or at the edge at which it ends");
      if (core_reset_acted && (prior_restart !== 1'b0 || rec_tvalid !== 1'b0 || det_tvalid !== 1'b0))
        fail("prior_restart, rec_tvalid or det_tvalid high during core reset");
      if (!rst_n) core_reset_acted = 1'b1;
      video_taken = 1'b0;
      prior_taken = 1'b0;
      if (ends_now) core_in_reset = 1'b0;
      return;
    end
    if (!checks_on || wild_inputs) return;

    check_records();
    observe_restart();
    if (prior_taken) prior_accepted();
    if (prior_error_due && cycle == prior_error_cycle + 2) prior_error_effect();
    check_video_ready();
    if (video_taken) video_accepted();
    track_waiting_beat();
  endfunction

  // RECORDS AND DETECTIONS
  function automatic void check_records();
    expect_t head;
    if (rec_tvalid === 1'b1 || det_tvalid === 1'b1) begin
      if (rec_tvalid !== det_tvalid) fail("rec_tvalid and det_tvalid differ");
      if (expect_q.size() == 0) begin
        fail($sformatf("record with no processed beat in flight (rec_tdata %h)", rec_tdata));
        return;
      end
      head = expect_q.pop_front();
      check_one_record(head, int'(cycle - head.accept_cycle));
      last_record_cycle = cycle;
    end else if (expect_q.size() > 0 && cycle - expect_q[0].accept_cycle > LATENCY_BOUND) begin
      head = expect_q.pop_front();
      fail($sformatf("no record for the beat accepted at cycle %0d (sweep %0d cell %0d)",
                     head.accept_cycle, sweeps[head.sweep].azimuth, head.range_cell));
    end
  endfunction

  function automatic void check_one_record(expect_t item, int latency);
    sweep_t sweep;
    bit check_value;
    records_checked++;
    if (latency_seen < 0) latency_seen = latency;
    if (latency > latency_worst) latency_worst = latency;
    if (latency != latency_seen)
      fail($sformatf("latency changed from %0d to %0d cycles", latency_seen, latency));
    if (latency != LATENCY)
      fail($sformatf("latency %0d cycles, the specification gives %0d", latency, LATENCY));
    if (rec_tlast !== (item.range_cell == 1023) || det_tlast !== (item.range_cell == 1023))
      fail($sformatf("rec_tlast %b det_tlast %b for cell %0d", rec_tlast, det_tlast, item.range_cell));
    sweep = sweeps[item.sweep];
    sweep.records++;
    check_value = item.accept_cycle < sweep.unchecked_from;
    if (check_value) begin
      int unsigned recip_values[4];
      int unsigned sincos_values[4];
      int recip_count;
      int sincos_count;
      int recip_kind;
      int sincos_kind;
      int unsigned recip_other;
      int unsigned sincos_other;
      int set_mask;
      int matched_sets;
      int matched_sincos;
      int matched_set;
      int matched_index;
      logic [63:0] want;
      logic [63:0] first_want;
      bit have_want;
      records_value_checked++;
      if (sweep.feed.mode == 2 && commit_new_seen.exists(sweep.feed.commit)) sweep.mask &= 2;
      set_mask = (sweep.feed.mode == 0) ? 1 : (sweep.feed.mode == 1) ? 2 : sweep.mask;

      // Every allowed configuration set and table value
      table_candidates(1, item.range_cell >> 1, item.accept_time, item.accept_time,
                       recip_values, recip_count, recip_kind, recip_other);
      table_candidates(2, sweep.azimuth & 255, sweep.geometry_low, sweep.geometry_high,
                       sincos_values, sincos_count, sincos_kind, sincos_other);
      matched_sets = 0;
      matched_sincos = 0;
      matched_set = 0;
      matched_index = 0;
      first_want = '0;
      have_want = 1'b0;
      for (int set = 0; set < 2; set++) begin
        if (!set_mask[set]) continue;
        for (int i = 0; i < sincos_count; i++) begin
          if (!sweep.sincos_mask[i]) continue;
          for (int j = 0; j < recip_count; j++) begin
            want = record_with(sweep.azimuth, item.range_cell, item.amplitude,
                               set ? sweep.feed.new_set : sweep.feed.old_set, recip_values[j], sincos_values[i]);
            if (!have_want) first_want = want;
            have_want = 1'b1;
            if (rec_tdata === want && det_tdata === detection(want)) begin
              matched_sets |= 1 << set;
              matched_sincos |= 1 << i;
              matched_set = set;
              matched_index = i;
            end
          end
        end
      end

      if (matched_sets == 0) begin
        report_mismatch(sweep, item, first_want);
        if (sweep.feed.mode == 2)
          $display("    either set was allowed for this sweep (commit window), mask %0d", sweep.mask);
        if (recip_count > 1 || sincos_count > 1)
          $display("    %0d reciprocal and %0d sine/cosine values were allowed (table write window)",
                   recip_count, sincos_count);
      end else begin
        sweep.sincos_mask &= matched_sincos;
        if (sweep.feed.mode == 2) begin
          sweep.mask = matched_sets;
          if (matched_sets == 2) begin
            commit_new_seen[sweep.feed.commit] = 1'b1;
            if (commit_open && commit_id == sweep.feed.commit) commit_taken(sweep.feed.low, sweep.feed.high);
          end
        end
      end
      // Exact reads around a change, and whether the other value would have shown
      recip_reads[recip_kind]++;
      if (item.range_cell == 1023) sincos_reads[sincos_kind]++;
      if (matched_sets != 0 && (recip_kind == T_OLD || recip_kind == T_NEW)) begin
        want = record_with(sweep.azimuth, item.range_cell, item.amplitude,
                           matched_set ? sweep.feed.new_set : sweep.feed.old_set, recip_other, sincos_values[matched_index]);
        if (want !== rec_tdata) recip_distinct[recip_kind]++;
      end
      if (matched_sets != 0 && (sincos_kind == T_OLD || sincos_kind == T_NEW)) begin
        want = record_with(sweep.azimuth, item.range_cell, item.amplitude,
                           matched_set ? sweep.feed.new_set : sweep.feed.old_set, recip_values[0], sincos_other);
        if (want !== rec_tdata) sincos_distinct[sincos_kind]++;
      end

      if (sweep.golden >= 0) begin
        if ({det_tdata, rec_tdata} !== golden_expect[sweep.golden * 1024 + item.range_cell])
          fail($sformatf("golden case %s sweep %0d cell %0d: got %h expected %h",
                         (sweep.golden < 4) ? "A" : "B", sweep.golden % 4, item.range_cell,
                         {det_tdata, rec_tdata}, golden_expect[sweep.golden * 1024 + item.range_cell]));
      end
    end
    sweeps[item.sweep] = sweep;
  endfunction

  function automatic void report_mismatch(sweep_t sweep, expect_t item, logic [63:0] want);
    fail($sformatf("record of azimuth %0d cell %0d x %0d: rec %h det %h, expected rec %h det %h",
                   sweep.azimuth, item.range_cell, item.amplitude, rec_tdata, det_tdata, want, detection(want)));
  endfunction

  // PRIOR RESTART HANDSHAKE
  function automatic void observe_restart();
    case (restart_phase)
      R_IDLE: begin
        if (prior_restart === 1'b1) begin
          if (sequencer_state != S_TRAIN || video_tvalid !== 1'b1 || train_restart_done)
            fail("prior_restart raised while no sweep train is starting");
          else if (prior_restart_line !== 10'((video_tuser - 1) & 1023))
            fail($sformatf("prior_restart_line %0d for a train at azimuth %0d", prior_restart_line, video_tuser));
          restart_phase = R_REQUESTED;
          restart_line = int'(prior_restart_line);
          loader_loading = 1'b0;
          store_answer_due = 1'b1;
          store_answer_line = restart_line;
          store_answer_cycle = cycle + random_between(store_delay_low, store_delay_high);
        end
      end
      R_REQUESTED: begin
        if (prior_restart !== 1'b1) begin
          fail("prior_restart fell before its answer was accepted");
          restart_phase = R_IDLE;
        end else if (int'(prior_restart_line) != restart_line) begin
          fail("prior_restart_line changed while the restart was pending");
        end
      end
      default: begin
        if (prior_restart !== 1'b1) restart_phase = R_IDLE;
        else if (cycle >= restart_answer_cycle + 2) fail("prior_restart still high two cycles after its answer");
      end
    endcase
  endfunction

  function automatic void prior_accepted();
    if (restart_phase == R_REQUESTED) begin
      if (prior_tuser === 1'b1) begin
        restart_phase = R_ANSWERED;
        restart_answer_cycle = cycle;
        restarts_answered++;
        train_restart_done = 1'b1;
        loader_loading = 1'b1;
        if (!store_beat_answer) fail("bench map store: answer beat out of step");
      end
    end else if (prior_tuser === 1'b1) begin
      spurious_beats++;
    end
    if (restart_phase != R_REQUESTED && loader_loading && store_beat_faulty) begin
      prior_error_due = 1'b1;
      prior_error_cycle = cycle;
      prior_errors++;
      flag_raise(F_PFRAME, $realtime);
      note($sformatf("prior framing error accepted at cycle %0d", cycle));
    end
    store_accepted();
  endfunction

  // The train in progress ends two cycles after the faulty prior beat
  function automatic void prior_error_effect();
    prior_error_due = 1'b0;
    loader_loading = 1'b0;
    if (sequencer_state == S_SWEEP || sequencer_state == S_BOUNDARY) begin
      sweep_t sweep;
      sweep = sweeps[current_sweep];
      if (sweep.unchecked_from > prior_error_cycle - LATENCY) sweep.unchecked_from = prior_error_cycle - LATENCY;
      sweeps[current_sweep] = sweep;
    end
    case (sequencer_state)
      S_SWEEP: sequencer_state = S_DISCARD;
      S_BOUNDARY: begin_train();
      S_TRAIN: begin_train();
      default: ;
    endcase
  endfunction

  function automatic void begin_train();
    sequencer_state = S_TRAIN;
    train_waited = 1'b0;
    train_wait_time = NEVER;
    train_restart_done = 1'b0;
  endfunction

  // video_tready after a TLAST that ends a train, and throughput
  function automatic void check_video_ready();
    if (cycle == train_end_cycle + 1 && video_tready !== 1'b0)
      fail("video_tready high in the cycle after a TLAST after which the next beat must wait");
    if (throughput_armed && video_tvalid === 1'b1 && video_tready !== 1'b1)
      fail("video_tready low during back-to-back traffic after the first beat of the train");
  endfunction

  function automatic void track_waiting_beat();
    if (sequencer_state == S_TRAIN && video_tvalid === 1'b1 && !video_taken) begin
      if (video_tready !== 1'b1) train_waited = 1'b1;
      if (train_wait_time == NEVER) train_wait_time = $realtime;
    end
  endfunction

  function automatic void start_sweep(int azimuth, feed_t feed, real geometry_low);
    sweep_t sweep;
    sweep_total++;
    current_sweep = sweep_total;
    sweep.azimuth = azimuth;
    sweep.feed = feed;
    sweep.mask = 3;
    sweep.golden = -1;
    if (golden_active && golden_next >= 0) begin
      sweep.golden = golden_next;
      golden_next = ((golden_next % 4) == 3) ? -1 : golden_next + 1;
    end
    sweep.unchecked_from = 64'h7fffffffffffffff;
    sweep.records = 0;
    sweep.geometry_low = geometry_low;
    sweep.geometry_high = $realtime;
    sweep.sincos_mask = 15;
    sweeps[current_sweep] = sweep;
    if (verbose) note($sformatf("sweep %0d at azimuth %0d starts, set mode %0d of commit %0d", current_sweep, azimuth, feed.mode, feed.commit));
    sequencer_azimuth = azimuth;
    predicted_azimuth = (azimuth + 1) & 1023;
  endfunction

  function automatic void process_beat(int range_cell);
    expect_t item;
    item.accept_cycle = cycle;
    item.accept_time = $realtime;
    item.sweep = current_sweep;
    item.range_cell = range_cell;
    item.amplitude = int'(video_tdata);
    expect_q.push_back(item);
    beat_processed = 1'b1;
    if (range_cell == 1023 && video_tlast === 1'b1) begin
      sequencer_state = S_BOUNDARY;
      sweeps_completed++;
    end else if (range_cell == 1023) begin
      framing_errors++;
      flag_raise(F_VFRAME, $realtime);
      sequencer_state = S_DISCARD;
    end else if (video_tlast === 1'b1) begin
      framing_errors++;
      framing_error_time = $realtime;
      flag_raise(F_VFRAME, $realtime);
      train_end_cycle = cycle;
      begin_train();
    end else begin
      sequencer_state = S_SWEEP;
      sequencer_cell = range_cell + 1;
    end
  endfunction

  function automatic void video_accepted();
    accepted_beats++;
    last_accept_cycle = cycle;
    beat_processed = 1'b0;
    case (sequencer_state)
      S_DISCARD: begin
        beats_discarded++;
        if (video_tlast === 1'b1) begin
          train_end_cycle = cycle;
          begin_train();
        end
      end
      S_TRAIN: begin
        feed_t feed;
        if (!train_waited) fail("first beat of a train accepted without waiting with video_tready low");
        if (!train_restart_done) fail("first beat of a train accepted before the prior restart was answered");
        else if (restart_line != ((int'(video_tuser) - 1) & 1023))
          fail($sformatf("train at azimuth %0d runs on a restart at line %0d", video_tuser, restart_line));
        trains_started++;
        feed = copy_point((train_wait_time == NEVER) ? $realtime : train_wait_time - period_ns, $realtime);
        start_sweep(int'(video_tuser), feed, feed.low);
        next_feed = copy_point($realtime, $realtime);
        last_copy_time = $realtime;
        last_copy_train = 1'b1;
        if (throughput_check) throughput_armed = 1'b1;
        if (measure_on && measure_from_sweep < 0) measure_from_sweep = current_sweep + 1;
        process_beat(0);
      end
      S_BOUNDARY: begin
        if (int'(video_tuser) == predicted_azimuth) begin
          feed_t feed;
          feed = next_feed;
          start_sweep(predicted_azimuth, feed, last_copy_time);
          next_feed = copy_point($realtime, $realtime);
          last_copy_time = $realtime;
          last_copy_train = 1'b0;
          process_beat(0);
        end else begin
          azimuth_errors++;
          flag_raise(F_AZIM, $realtime);
          if (commit_open && commit_time <= $realtime && commit_first_possible > $realtime)
            commit_first_possible = $realtime;
          // TLAST on this first beat is at cell 0, so it is a framing error as well
          if (video_tlast === 1'b1) begin
            framing_errors++;
            flag_raise(F_VFRAME, $realtime);
            train_end_cycle = cycle;
            begin_train();
          end else begin
            sequencer_state = S_DISCARD;
          end
        end
      end
      default: begin
        process_beat(sequencer_cell);
      end
    endcase
    if (measure_on && beat_processed && measure_from_sweep > 0 && current_sweep >= measure_from_sweep) begin
      if (measure_first_cycle < 0) measure_first_cycle = cycle;
      measure_last_cycle = cycle;
      measure_beats++;
    end
  endfunction

  // ======================================================================
  // CORE CLOCK DRIVE
  // ======================================================================

  function automatic void core_drive();
    if (wild_inputs) begin
      video_tvalid = random32() % 2;
      video_tdata = 8'(random32());
      video_tuser = 10'(random32());
      video_tlast = random32() % 2;
      prior_tvalid = random32() % 2;
      prior_tdata = {random32(), random32()};
      prior_tuser = random32() % 2;
      prior_tlast = random32() % 2;
      return;
    end
    drive_video();
    drive_store();
  endfunction

  function automatic void drive_video();
    if (video_tvalid && video_taken) begin
      void'(video_q.pop_front());
      video_tvalid = 1'b0;
    end
    if (!video_tvalid) begin
      if (video_q.size() > 0 && !video_hold && !chance(video_bubble)) begin
        video_tvalid = 1'b1;
        video_tdata = video_q[0].data;
        video_tuser = video_q[0].user;
        video_tlast = video_q[0].last;
        video_offer_since = cycle;
      end else begin
        video_tdata = 8'(random32());
        video_tuser = 10'(random32());
        video_tlast = random32() % 2;
      end
    end
  endfunction

  function automatic void store_accepted();
    store_next_is_answer = store_next_is_answer && !store_beat_answer;
    if (prior_tlast === 1'b1 || store_cell == 1023) begin
      store_line = (store_line + 1) & 1023;
      store_cell = 0;
    end else begin
      store_cell++;
    end
  endfunction

  // Faults go into lines outside the window, or into a late line that the sweep still waits for
  function automatic bit store_may_inject(bit late);
    int ahead;
    ahead = (store_line - sequencer_azimuth) & 1023;
    if (!(loader_loading && restart_phase == R_IDLE && sequencer_state == S_SWEEP && sequencer_cell > 40)) return 0;
    if (late) return ahead == 1;
    return sequencer_cell < 900 && ahead >= 2 && ahead <= 4;
  endfunction

  function automatic void drive_store();
    if (prior_tvalid && !prior_taken) return;
    if (store_answer_due && cycle >= store_answer_cycle) begin
      store_answer_due = 1'b0;
      store_line = store_answer_line;
      store_cell = 0;
      store_streaming = 1'b1;
      store_next_is_answer = 1'b1;
    end
    store_beat_faulty = 1'b0;
    store_beat_answer = 1'b0;
    if (store_hold || chance(store_bubble)) begin
      prior_tvalid = 1'b0;
      prior_tdata = {random32(), random32()};
      prior_tuser = random32() % 2;
      prior_tlast = random32() % 2;
      return;
    end
    prior_tvalid = 1'b1;
    prior_tdata = store_streaming ? prior_word(store_line, store_cell) : {random32(), random32()};
    prior_tuser = store_next_is_answer;
    store_beat_answer = store_next_is_answer;
    prior_tlast = (store_cell == 1023);
    if (!store_next_is_answer && store_spurious > 0 && store_may_inject(1'b0) && chance(store_spurious))
      prior_tuser = 1'b1;
    if (store_inject == 1 && store_cell == store_inject_cell && store_may_inject(1'b0)) begin
      prior_tlast = 1'b1;
      store_beat_faulty = 1'b1;
      store_inject = 0;
      note($sformatf("map store ends line %0d early at cell %0d", store_line, store_cell));
    end else if (store_inject == 2 && store_cell == 1023 && store_may_inject(1'b1)) begin
      prior_tlast = 1'b0;
      store_beat_faulty = 1'b1;
      store_inject = 0;
      note($sformatf("map store leaves out the TLAST of line %0d", store_line));
    end
  endfunction

  // ======================================================================
  // RING CLOCK EDGE
  // ======================================================================

  always @(posedge clk_ring) begin
    ring_sample();
    #1;
    ring_drive();
  end

  function automatic void ring_sample();
    ring_byte_t item;
    ring_byte_t previous;
    longint index;
    ring_cycle++;
    ring_edge_time[ring_cycle & 255] = $realtime;

    if (ring_in_reset) begin
      if (rst_ring_n) begin
        ring_release_edges++;
        if (ring_release_edges == 2) begin
          ring_in_reset = 1'b0;
          ring_end_edge = ring_cycle;
          ring_acting_from = ring_cycle + 1;
          if (ring_reset_acted && (ring_out_start !== 1'b0 || ring_out_data !== 8'd0))
            fail("ring outputs not cleared at the edge at which the ring reset ends");
        end
      end else begin
        ring_release_edges = 0;
      end
      if (ring_in_reset && ring_reset_acted && (ring_out_start !== 1'b0 || ring_out_data !== 8'd0))
        fail("ring outputs not cleared during ring reset");
      if (!rst_ring_n) ring_reset_acted = 1'b1;
    end

    // Input history
    previous = ring_history[(ring_cycle - 1) & 255];
    item.start = ring_in_start;
    item.data = ring_in_data;
    item.acting = !ring_in_reset && rst_ring_n && ring_cycle >= ring_acting_from;
    item.epoch = ring_epoch;
    item.position = -1;
    item.first = -1;
    if (item.acting) begin
      if (ring_in_start) begin
        item.position = 0;
        item.first = ring_cycle;
      end else if (previous.acting && previous.epoch == item.epoch && previous.position >= 0 && previous.position < 7) begin
        item.position = previous.position + 1;
        item.first = previous.first;
      end
    end
    ring_history[ring_cycle & 255] = item;

    if (!checks_on || ring_in_reset || wild_inputs) begin
      resolve_lost(ring_cycle - 9);
      return;
    end
    index = ring_cycle - 9;
    if (index < 1) return;
    check_ring_byte(index);
  endfunction

  function automatic bit frame_complete(longint first);
    ring_byte_t last;
    last = ring_history[(first + 7) & 255];
    return last.position == 7 && last.first == first;
  endfunction

  function automatic void resolve_lost(longint first);
    if (ring_sent.exists(first)) begin
      frame_t frame;
      frame = ring_sent[first];
      ring_sent.delete(first);
      if (frame.length == 8) begin
        ring_unresolved--;
        ring_lost++;
        if (frame.retry) ring_retry_q.push_back(frame);
      end
    end
  endfunction

  function automatic void check_ring_byte(longint index);
    ring_byte_t item;
    logic [7:0] want;
    item = ring_history[index & 255];
    if (!item.acting || item.epoch != ring_epoch) begin
      resolve_lost(index);
      return;
    end
    if (ring_out_start !== item.start) begin
      fail($sformatf("ring_out_start %b, expected %b nine ring edges after the input", ring_out_start, item.start));
    end
    want = item.data;
    if (item.position >= 0 && frame_complete(item.first)) begin
      if (item.position == 0) begin
        decide_frame(index);
        return;
      end
      if (ring_decision.exists(item.first) && ring_decision[item.first].status_read &&
          item.position >= 3 && item.position <= 6) begin
        check_status_byte(item.first, item.position);
        if (item.position == 6) ring_decision.delete(item.first);
        return;
      end
    end else begin
      resolve_lost(index);
    end
    if (item.position == 7 && ring_decision.exists(item.first)) ring_decision.delete(item.first);
    if (ring_out_data !== want)
      fail($sformatf("ring byte %h came back as %h (position %0d)", want, ring_out_data, item.position));
  endfunction

  function automatic void check_status_byte(longint first, int position);
    decision_t decision;
    decision = ring_decision[first];
    if (position < 6) begin
      if (ring_out_data !== 8'd0) fail($sformatf("STATUS read byte %0d is %h, expected zero", position, ring_out_data));
      return;
    end
    if (ring_out_data[7:5] !== 3'd0) fail($sformatf("STATUS reserved bits set: %h", ring_out_data));
    for (int flag = 0; flag < 5; flag++) decision.expect_bits[flag] = status_expect(flag, decision.drive_time);
    status_read_value = int'(ring_out_data);
    status_read_expect = decision.expect_bits;
    for (int flag = 0; flag < 5; flag++) begin
      if (decision.expect_bits[flag] == 2) continue;
      if (decision.expect_bits[flag] == 1) status_checked_one[flag]++;
      else status_checked_zero[flag]++;
      if (ring_out_data[flag] !== 1'(decision.expect_bits[flag]))
        fail($sformatf("STATUS bit %0d is %b, expected %0d (read driven at %0.1f ns)",
                       flag, ring_out_data[flag], decision.expect_bits[flag], decision.drive_time));
    end
  endfunction

  // The node's treatment of a frame whose byte 0 comes back now
  function automatic void decide_frame(longint first);
    logic [7:0] byte0;
    logic [7:0] byte1;
    logic [7:0] byte2;
    logic [31:0] data;
    logic [7:0] want;
    int op;
    int space;
    int address;
    int expect_ack;
    real drive_time;
    decision_t decision;
    byte0 = ring_history[first & 255].data;
    byte1 = ring_history[(first + 1) & 255].data;
    byte2 = ring_history[(first + 2) & 255].data;
    data = {ring_history[(first + 3) & 255].data, ring_history[(first + 4) & 255].data,
            ring_history[(first + 5) & 255].data, ring_history[(first + 6) & 255].data};
    drive_time = ring_edge_time[(first + 8) & 255];
    decision.valid = 1'b1;
    decision.acked = 1'b0;
    decision.status_read = 1'b0;
    decision.drive_time = drive_time;
    for (int flag = 0; flag < 5; flag++) decision.expect_bits[flag] = 2;

    if (byte0[6]) begin
      if (ring_out_data !== byte0) fail($sformatf("frame with done set changed: %h to %h", byte0, ring_out_data));
      settle_sent(first, 1'b0, drive_time);
      return;
    end
    if (byte0[5:0] != 0) begin
      want = {byte0[7:6], 6'(byte0[5:0] - 1)};
      if (ring_out_data !== want) fail($sformatf("frame for another node: byte 0 %h came back as %h, expected %h", byte0, ring_out_data, want));
      settle_sent(first, 1'b0, drive_time);
      return;
    end

    op = int'(byte1[7:6]);
    space = int'(byte1[5:4]);
    address = int'({byte1[3:0], byte2});
    expect_ack = 0;
    if (op == 1) expect_ack = write_allowed(space, address, drive_time);
    if (op == 2 && space == 0 && address == 16) expect_ack = 1;
    if (ring_out_data[6] !== 1'b1 || ring_out_data[5:0] !== 6'd0)
      fail($sformatf("addressed frame came back with byte 0 %h", ring_out_data));
    if (expect_ack != 2 && ring_out_data[7] !== 1'(expect_ack))
      fail($sformatf("frame op %0d space %0d address %0d driven at %0.1f ns: ack %b, expected %0d",
                     op, space, address, drive_time, ring_out_data[7], expect_ack));
    decision.acked = (ring_out_data[7] === 1'b1);
    if (verbose) note($sformatf("frame op %0d space %0d address %0d data %h driven at %0.1f: ack %b (rule %0d)",
                               op, space, address, data, drive_time, ring_out_data[7], expect_ack));
    if (decision.acked) begin
      ring_acks++;
      if (op == 1) begin
        crossing_phases[phase_bin(drive_time)]++;
        perform_write(space, address, data, drive_time);
      end
      if (op == 2) decision.status_read = 1'b1;
    end else begin
      ring_refusals++;
    end
    ring_decision[first] = decision;
    settle_sent(first, decision.acked, drive_time);
  endfunction

  function automatic int status_expect(int flag, real drive_time);
    real low;
    real high;
    int value;
    low = drive_time - 4.0 * ring_period - period_ns;
    high = drive_time + 7.0 * ring_period;
    value = flag_expect(flag, low, high);
    if (flag == F_COMMITTED && commit_open) begin
      if (commit_first_possible <= high) value = 2;
      if (sequencer_state == S_TRAIN && train_wait_time <= high) value = 2;
    end
    return value;
  endfunction

  // Acknowledge rule for a write: 0 refused, 1 taken, 2 either
  function automatic int write_allowed(int space, int address, real drive_time);
    bit exists;
    int by_reset;
    int by_commit;
    case (space)
      0: exists = address <= 9 || address == 16;
      1: exists = address < 512;
      2: exists = address < 256;
      default: exists = 1'b0;
    endcase
    if (!exists) return 0;
    by_reset = core_reset_allows(drive_time);
    if (by_reset == 0) return 0;
    by_commit = 1;
    if (space == 0 && address != 16) by_commit = commit_allows(drive_time);
    if (by_commit == 0) return 0;
    if (by_reset == 2 || by_commit == 2) return 2;
    return 1;
  endfunction

  function automatic int commit_allows(real drive_time);
    if (commit_uncertain) return 2;
    if (commit_open) begin
      if (commit_first_possible < drive_time) return 2;
      if (sequencer_state == S_TRAIN && train_wait_time < drive_time) return 2;
      return 0;
    end
    if (drive_time >= commit_certain_time + 4.0 * ring_period) return 1;
    return 2;
  endfunction

  function automatic void perform_write(int space, int address, logic [31:0] data, real drive_time);
    crossing_write_t write;
    if (space != 0) begin
      table_write_seen(space, address, data, drive_time);
      return;
    end
    write.address = address;
    write.data = data;
    write.drive_time = drive_time;
    write.certain = 1'b1;
    // Decided during a core reset that fell after byte 0, so performed once it ends
    if (core_in_reset) begin
      replay_q.push_back(write);
      return;
    end
    while (recent_writes.size() > 0 && recent_writes[0].drive_time < drive_time - 10.0 * ring_period)
      void'(recent_writes.pop_front());
    recent_writes.push_back(write);
    apply_config_write(address, data, drive_time);
  endfunction

  function automatic void apply_config_write(int address, logic [31:0] data, real drive_time);
    // Taken, so COMMITTED was low and a replayed commit did not happen or was copied
    if (address <= 9 && commit_uncertain) begin
      commit_uncertain = 1'b0;
      flag_push(F_COMMITTED, drive_time, drive_time, 0);
    end
    // A configuration write is taken only once the committed set has been copied
    if (address <= 9 && commit_open) begin
      commit_new_seen[commit_id] = 1'b1;
      commit_taken(commit_first_possible, drive_time);
    end
    if (address < 8) begin
      pending_set.east[address] = sign12(int'(data[11:0]));
      pending_set.north[address] = sign12(int'(data[27:16]));
      pending_known[address] = 1'b1;
    end else if (address == 8) begin
      pending_set.gain = int'(data[7:0]);
      pending_known[8] = 1'b1;
    end else if (address == 9) begin
      if (pending_known != 9'h1ff) fail("bench: commit of a pending set that the bench does not know");
      commit_open = 1'b1;
      commit_id++;
      commit_time = drive_time;
      commit_set = pending_set;
      commit_first_possible = NEVER;
      commit_certain_time = NEVER;
      flag_push(F_COMMITTED, drive_time, drive_time + 6.0 * period_ns, 1);
      // A copy point may have passed between byte 0 and the acknowledge coming back
      if (last_copy_time >= drive_time) begin
        commit_first_possible = last_copy_time;
        next_feed.new_set = commit_set;
        next_feed.mode = 2;
        next_feed.commit = commit_id;
        if (last_copy_train) begin
          sweep_t sweep;
          sweep = sweeps[current_sweep];
          sweep.feed.new_set = commit_set;
          sweep.feed.mode = 2;
          sweep.feed.commit = commit_id;
          sweeps[current_sweep] = sweep;
        end
      end
    end else if (address == 16) begin
      for (int flag = 0; flag < 3; flag++) if (data[flag]) flag_clear(flag, drive_time);
    end
  endfunction

  function automatic void settle_sent(longint first, bit acked, real drive_time);
    frame_t frame;
    if (!ring_sent.exists(first)) return;
    frame = ring_sent[first];
    ring_sent.delete(first);
    if (frame.length != 8) return;
    ring_unresolved--;
    if (acked && frame.retry) begin
      acked_t entry;
      entry.frame = frame;
      entry.frame.not_before = 0;
      entry.drive_time = drive_time;
      ring_recent_acked.push_back(entry);
      if (ring_recent_acked.size() > 4) void'(ring_recent_acked.pop_front());
    end
    if (!acked && frame.retry) begin
      frame.not_before = 0;
      ring_retry_q.push_back(frame);
    end
  endfunction

  // ======================================================================
  // RING CLOCK DRIVE
  // ======================================================================

  function automatic void ring_drive();
    longint sample_edge;
    sample_edge = ring_cycle + 1;
    if (wild_inputs) begin
      ring_in_start = random32() % 2;
      ring_in_data = 8'(random32());
      return;
    end
    if (ring_current_active) begin
      ring_in_start = 1'b0;
      ring_in_data = ring_current.bytes[8 * ring_current_index +: 8];
      ring_current_index++;
      if (ring_current_index >= ring_current.length) begin
        ring_current_active = 1'b0;
        ring_gap = ring_current.gap;
      end
      return;
    end
    if (ring_gap > 0) begin
      ring_gap--;
      ring_idle_byte();
      return;
    end
    if (ring_retry_q.size() > 0) begin
      ring_current = ring_retry_q.pop_front();
    end else if (ring_tx_q.size() > 0 && ring_tx_q[0].not_before <= sample_edge &&
                 !(ring_tx_q[0].barrier && ring_unresolved > 0)) begin
      ring_current = ring_tx_q.pop_front();
    end else begin
      ring_idle_byte();
      return;
    end
    ring_in_start = 1'b1;
    ring_in_data = ring_current.bytes[7:0];
    ring_current_index = 1;
    ring_current_active = ring_current.length > 1;
    if (!ring_current_active) ring_gap = ring_current.gap;
    ring_sent[sample_edge] = ring_current;
    last_frame_edge = sample_edge;
    if (ring_current.length == 8) ring_unresolved++;
  endfunction

  function automatic void ring_idle_byte();
    ring_in_start = 1'b0;
    ring_in_data = ring_random_idle ? 8'(random32()) : 8'd0;
  endfunction

  // FRAME BUILDERS
  function automatic frame_t make_frame(int hop, bit done, int op, int space, int address, logic [31:0] data, int kind);
    frame_t frame;
    frame.bytes = '0;
    frame.bytes[7:0] = {1'b0, done, 6'(hop)};
    frame.bytes[15:8] = {2'(op), 2'(space), 4'(address >> 8)};
    frame.bytes[23:16] = 8'(address);
    frame.bytes[31:24] = data[31:24];
    frame.bytes[39:32] = data[23:16];
    frame.bytes[47:40] = data[15:8];
    frame.bytes[55:48] = data[7:0];
    frame.bytes[63:56] = 8'(random32());
    frame.length = 8;
    frame.retry = 1'b0;
    frame.barrier = 1'b0;
    frame.not_before = 0;
    frame.gap = 0;
    frame.kind = kind;
    return frame;
  endfunction

  function automatic void ring_push(frame_t frame);
    ring_tx_q.push_back(frame);
  endfunction

  function automatic void ring_write(int space, int address, logic [31:0] data, int kind);
    frame_t frame;
    frame = make_frame(0, 1'b0, 1, space, address, data, kind);
    frame.retry = 1'b1;
    frame.barrier = (kind == K_COMMIT);
    ring_push(frame);
  endfunction

  function automatic void ring_write_displacement(int h, int east, int north);
    ring_write(0, h, {4'd0, 12'(north), 4'd0, 12'(east)}, K_CONFIG);
  endfunction

  function automatic void ring_write_set(config_t set);
    for (int h = 0; h < 8; h++) ring_write_displacement(h, set.east[h], set.north[h]);
    ring_write(0, 8, 32'(set.gain), K_CONFIG);
  endfunction

  function automatic void ring_commit();
    ring_write(0, 9, random32(), K_COMMIT);
  endfunction

  function automatic void ring_status_read();
    frame_t frame;
    frame = make_frame(0, 1'b0, 2, 0, 16, random32(), K_STATUS_READ);
    frame.retry = 1'b1;
    ring_push(frame);
  endfunction

  function automatic void ring_status_clear(int bits);
    ring_write(0, 16, 32'(bits), K_STATUS_WRITE);
  endfunction

  function automatic void ring_table_writes();
    for (int k = 0; k < 512; k++) ring_write(1, k, recip[k], K_TABLE);
    for (int i = 0; i < 256; i++) if (sincos_needed[i]) ring_write(2, i, sincos[i], K_TABLE);
  endfunction

  function automatic bit ring_quiet();
    return ring_tx_q.size() == 0 && ring_retry_q.size() == 0 && !ring_current_active && ring_unresolved == 0;
  endfunction

  // ======================================================================
  // STIMULUS HELPERS
  // ======================================================================

  function automatic void push_sweep(int azimuth, int last_cell, int length);
    beat_t beat;
    for (int r = 0; r < length; r++) begin
      beat.data = 8'(video_value(azimuth, r));
      beat.user = (r == 0 || !video_random_user) ? 10'(azimuth) : 10'(random32());
      beat.last = (r == last_cell);
      video_q.push_back(beat);
    end
  endfunction

  function automatic void push_junk(int length);
    beat_t beat;
    for (int k = 0; k < length; k++) begin
      beat.data = 8'(random32());
      beat.user = 10'(random32());
      beat.last = (k == length - 1);
      video_q.push_back(beat);
    end
  endfunction

  function automatic config_t random_set();
    config_t set;
    for (int h = 0; h < 8; h++) begin
      case (random_below(4))
        0: begin set.east[h] = random_between(-2048, 2047); set.north[h] = random_between(-2048, 2047); end
        1: begin set.east[h] = random_between(-64, 64); set.north[h] = random_between(-64, 64); end
        2: begin set.east[h] = random_between(-700, 700); set.north[h] = random_between(-700, 700); end
        default: begin set.east[h] = random_between(-8, 8); set.north[h] = random_between(-300, 300); end
      endcase
    end
    set.gain = random_below(256);
    return set;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  task automatic wait_ring_quiet();
    longint limit;
    limit = cycle + 400000;
    while (!ring_quiet()) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail("ring frames never settled");
        finish_run();
      end
    end
  endtask

  task automatic wait_commit_copied();
    longint limit;
    limit = cycle + 200000;
    while (commit_open || $realtime < commit_certain_time + 5.0 * ring_period) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail("committed set never copied");
        finish_run();
      end
    end
  endtask

  task automatic wait_sweeps(int count);
    longint limit;
    int target;
    target = sweeps_completed + count;
    limit = cycle + 12000 * count + 20000;
    while (sweeps_completed < target) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("only %0d of %0d sweeps completed", sweeps_completed - target + count, count));
        finish_run();
      end
    end
  endtask

  // Wait until the sequencer reaches a cell of the sweep in progress
  task automatic wait_cell(int target);
    longint limit;
    limit = cycle + 40000;
    while (!(sequencer_state == S_SWEEP && sequencer_cell >= target)) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("video never reached cell %0d", target));
        finish_run();
      end
    end
  endtask

  task automatic wait_prior_errors(int count);
    longint limit;
    limit = cycle + 40000;
    while (prior_errors < count) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail("the map store found no place for its framing error");
        finish_run();
      end
    end
  endtask

  task automatic wait_video_drained();
    longint limit;
    limit = cycle + 60000;
    while (video_q.size() > 0 || expect_q.size() > 0) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("video never drained: %0d beats left, %0d records outstanding", video_q.size(), expect_q.size()));
        finish_run();
      end
    end
    wait_cycles(LATENCY_BOUND + 8);
  endtask

  task automatic core_reset_pulse(int cycles);
    rst_n = 1'b0;
    #(cycles * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int cycles);
    rst_ring_n = 1'b0;
    #(cycles * ring_period);
    rst_ring_n = 1'b1;
  endtask

  // Both resets together at their minimum lengths
  task automatic reset_both_minimum();
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      begin
        #(8.0 * period_ns);
        rst_n = 1'b1;
      end
      begin
        #(4.0 * ring_period);
        rst_ring_n = 1'b1;
      end
    join
  endtask

  // Both resets from power-up, then the tables
  task automatic bring_up();
    #1;
    reset_both_minimum();
    wait_cycles(2);
    @(posedge clk_ring);
    ring_table_writes();
    wait_ring_quiet();
  endtask

  task automatic configure(config_t set);
    ring_write_set(set);
    ring_commit();
    wait_ring_quiet();
  endtask

  // Between two tests of one run: traffic drained, settings and counts back to their
  // defaults. The next test's own resets bring the block back to its start.
  task automatic next_test();
    wait_video_drained();
    wait_ring_quiet();
    wait_ring_cycles(10);
    video_bubble = 0;
    video_hold = 1'b0;
    video_random_user = 1'b0;
    store_bubble = 0;
    store_hold = 1'b0;
    store_spurious = 0;
    store_delay_low = 0;
    store_delay_high = 0;
    ring_random_idle = 1'b0;
    golden_active = 1'b0;
    golden_next = -1;
    trains_started = 0;
    sweeps_completed = 0;
    beats_discarded = 0;
    azimuth_errors = 0;
    framing_errors = 0;
    prior_errors = 0;
    restarts_answered = 0;
    spurious_beats = 0;
    for (int flag = 0; flag < 5; flag++) begin
      status_checked_one[flag] = 0;
      status_checked_zero[flag] = 0;
    end
    for (int i = 0; i < 256; i++) sincos_needed[i] = 1'b0;
    vfb_tb_model::prior_offset = 0;
    vfb_tb_model::video_offset = 0;
    vfb_tb_model::flat_first = -1;
    vfb_tb_model::flat_last = -1;
    vfb_tb_model::flat_value = 0;
    table_changes.delete();
    build_tables();
  endtask

  function automatic void finish_run();
    if (latency_seen >= 0) $display("FIGURE latency_cycles %0d", latency_worst);
    else $display("FIGURE latency_cycles 0");
    note($sformatf("%0d records checked (%0d by value), %0d trains, %0d sweeps completed, %0d beats discarded",
                   records_checked, records_value_checked, trains_started, sweeps_completed, beats_discarded));
    note($sformatf("ring: %0d acknowledged, %0d refused, %0d lost; %0d commits copied",
                   ring_acks, ring_refusals, ring_lost, commits_taken));
    if (latency_worst > LATENCY_BOUND) count_error($sformatf("latency %0d exceeds %0d cycles", latency_worst, LATENCY_BOUND));
    if (records_checked == 0) count_error("no record was checked");
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  // ======================================================================
  // TESTS
  // ======================================================================

  task automatic test_workload();
    int first;
    config_t set;
    first = random_below(1024);
    need_azimuths(first, 9);
    bring_up();
    set = random_set();
    configure(set);
    throughput_check = 1'b1;
    measure_on = 1'b1;
    push_junk(1);
    for (int k = 0; k < 8; k++) push_sweep((first + k) & 1023, 1023, 1024);
    wait_video_drained();
    if (sweeps_completed != 8) fail($sformatf("%0d of 8 sweeps completed", sweeps_completed));
    if (measure_beats < 6 * 1024) fail($sformatf("only %0d beats measured", measure_beats));
    else $display("FIGURE cells_per_kcycle %0d", (measure_beats * 1000) / (measure_last_cycle - measure_first_cycle + 1));
  endtask

  task automatic load_golden(string name, int base);
    logic [79:0] part[4096];
    $readmemh({"tests/cases/golden_", name, ".exp.hex"}, part);
    for (int k = 0; k < 4096; k++) golden_expect[base + k] = part[k];
  endtask

  function automatic config_t load_golden_set(string name);
    logic [11:0] words[17];
    config_t set;
    for (int k = 0; k < 17; k++) words[k] = 'x;
    $readmemh({"tests/cases/golden_", name, ".cfg.hex"}, words);
    for (int h = 0; h < 8; h++) begin
      set.east[h] = sign12(int'(words[h]));
      set.north[h] = sign12(int'(words[8 + h]));
    end
    set.gain = int'(words[16]);
    return set;
  endfunction

  // The bench's model against the reference model's golden records
  task automatic check_model_against_golden(config_t set_a, config_t set_b);
    int mismatches;
    logic [31:0] table_words[512];
    mismatches = 0;
    $readmemh("tests/cases/sincos.hex", table_words);
    for (int i = 0; i < 256; i++) if (table_words[i] !== sincos[i]) mismatches++;
    $readmemh("tests/cases/recip.hex", table_words);
    for (int k = 0; k < 512; k++) if (table_words[k] !== recip[k]) mismatches++;
    if (mismatches != 0) fail($sformatf("%0d table entries differ from tests/cases", mismatches));
    mismatches = 0;
    for (int s = 0; s < 8; s++) begin
      for (int r = 0; r < 1024; r++) begin
        int azimuth;
        logic [63:0] word;
        azimuth = ((s < 4) ? 1022 + s : 254 + s - 4) & 1023;
        word = record(azimuth, r, video_value(azimuth, r), (s < 4) ? set_a : set_b);
        if ({detection(word), word} !== golden_expect[s * 1024 + r]) mismatches++;
      end
    end
    if (mismatches != 0) fail($sformatf("bench model differs from the golden records in %0d of 8192 cells", mismatches));
    else note("bench model matches all 8192 golden records");
  endtask

  task automatic test_golden();
    config_t set_a;
    config_t set_b;
    vfb_tb_model::prior_offset = 0;
    vfb_tb_model::video_offset = 0;
    load_golden("a", 0);
    load_golden("b", 4096);
    set_a = load_golden_set("a");
    set_b = load_golden_set("b");
    check_model_against_golden(set_a, set_b);
    need_azimuths(1022, 4);
    need_azimuths(254, 4);
    bring_up();
    configure(set_a);
    wait_cycles(20);
    golden_active = 1'b1;
    golden_next = 0;
    push_junk(1);
    for (int k = 0; k < 4; k++) push_sweep((1022 + k) & 1023, 1023, 1024);
    wait_sweeps(3);
    wait_cell(100);
    configure(set_b);
    // An azimuth error ends scenario A's train, and B starts a train of its own
    push_sweep(700, 1023, 1024);
    wait_sweeps(1);
    golden_next = 4;
    for (int k = 0; k < 4; k++) push_sweep(254 + k, 1023, 1024);
    wait_video_drained();
    if (sweeps_completed != 8) fail($sformatf("%0d of 8 golden sweeps completed", sweeps_completed));
    foreach (sweeps[k]) if (sweeps[k].golden >= 0 && sweeps[k].records != 1024)
      fail($sformatf("golden sweep %0d gave %0d records", sweeps[k].golden, sweeps[k].records));
  endtask

  // Commits and identical table writes from the ring while traffic runs
  bit video_done;

  task automatic random_ring_activity();
    while (!video_done) begin
      wait_cycles(random_between(200, 1500));
      for (int w = random_between(1, 6); w > 0; w--) begin
        int entry;
        entry = random_below(512);
        ring_write(1, entry, recip[entry], K_TABLE);
      end
      if (chance(60) && !commit_open && !video_done) begin
        config_t set;
        set = random_set();
        ring_write_set(set);
        ring_commit();
      end
      if (chance(30)) ring_status_read();
      wait_ring_quiet();
    end
  endtask

  task automatic test_random();
    int first;
    int count;
    config_t set;
    vfb_tb_model::prior_offset = random_below(256);
    vfb_tb_model::video_offset = random_below(256);
    first = random_below(1024);
    count = 6;
    need_azimuths(first, count + 1);
    bring_up();
    set = random_set();
    configure(set);
    video_random_user = 1'b1;
    store_spurious = 1;
    store_delay_low = 0;
    store_delay_high = 3000;
    push_junk(random_between(1, 40));
    video_done = 1'b0;
    fork
      random_ring_activity();
      begin
        for (int k = 0; k < count; k++) begin
          case (random_below(4))
            0: begin video_bubble = 0; store_bubble = 0; end
            1: begin video_bubble = random_between(5, 60); store_bubble = 0; end
            2: begin video_bubble = 0; store_bubble = random_between(5, 40); end
            default: begin video_bubble = random_between(1, 30); store_bubble = random_between(1, 30); end
          endcase
          push_sweep((first + k) & 1023, 1023, 1024);
          wait_sweeps(1);
        end
        wait_video_drained();
        video_done = 1'b1;
      end
    join
    if (sweeps_completed != count) fail($sformatf("%0d of %0d sweeps completed", sweeps_completed, count));
    note($sformatf("%0d prior beats with prior_tuser high outside a restart", spurious_beats));
    wait_ring_quiet();
    tables_between_trains(first, count);
  endtask

  // Table entries changed between two trains, and a new train on the changed entries.
  // The model's tables change only once every record of the old train is checked.
  task automatic tables_between_trains(int first, int count);
    int restart;
    int changed;
    push_sweep((first + count) & 1023, 0, 1);
    wait_video_drained();
    restart = (first + 1) & 1023;
    changed = 0;
    for (int k = 0; k < 512; k++) begin
      if (chance(25)) begin
        recip[k] = random32();
        ring_write(1, k, recip[k], K_TABLE);
        changed++;
      end
    end
    for (int i = 0; i < 3; i++) begin
      int entry;
      entry = (restart + i) & 255;
      sincos[entry] = sincos_entry((entry + random_between(16, 1000)) & 1023);
      ring_write(2, entry, sincos[entry], K_TABLE);
    end
    wait_ring_quiet();
    wait_cycles(20);
    note($sformatf("%0d reciprocal entries and 3 sine/cosine entries changed before the train at azimuth %0d",
                   changed, restart));
    store_bubble = 0;
    video_bubble = 0;
    push_sweep(restart, 1023, 1024);
    push_sweep((restart + 1) & 1023, 1023, 1024);
    wait_video_drained();
    if (sweeps_completed != count + 2) fail($sformatf("%0d of 2 sweeps on the changed tables completed", sweeps_completed - count));
  endtask

  task automatic test_reset_core();
    int first;
    config_t set;
    first = random_below(1024);
    need_azimuths(first, 12);
    bring_up();
    set = random_set();
    configure(set);
    ring_random_idle = 1'b1;
    push_junk(1);
    for (int k = 0; k < 3; k++) push_sweep((first + k) & 1023, 1023, 1024);
    wait_sweeps(1);

    // Core reset mid-sweep at its minimum length, with ring writes around it
    wait_cell(300);
    ring_status_read();
    for (int h = 0; h < 8; h++) ring_write_displacement(h, set.east[h], set.north[h]);
    wait_cycles(random_between(0, 40));
    #3;
    core_reset_pulse(8);
    ring_status_read();
    ring_write_set(set);
    ring_commit();
    ring_status_read();
    wait_video_drained();
    wait_ring_quiet();
    if (trains_started != 2) fail($sformatf("%0d trains after the mid-sweep reset, expected 2", trains_started));

    // Reset during table writes, every second clk cycle of the first 13 after byte 0
    for (int offset = 0; offset <= 12; offset += 2) begin
      int entry;
      longint sent;
      entry = random_below(512);
      ring_write(1, entry, recip[entry], K_TABLE);
      sent = last_frame_edge;
      while (last_frame_edge == sent || ring_cycle < last_frame_edge + 8) @(posedge clk_ring);
      #(1.0 + offset * period_ns);
      core_reset_pulse(8);
      wait_ring_quiet();
    end
    for (int i = 0; i < 4; i++) begin
      ring_write(2, (first + 4 + i) & 255, sincos[(first + 4 + i) & 255], K_TABLE);
      wait_ring_quiet();
      @(posedge clk);
      #2;
      core_reset_pulse(8);
    end
    wait_cycles(10);
    set = random_set();
    configure(set);
    wait_cycles(20);
    push_sweep((first + 3) & 1023, 1023, 1024);
    for (int k = 4; k < 7; k++) push_sweep((first + k) & 1023, 1023, 1024);
    wait_sweeps(2);

    // Reset right after a sweep's TLAST, with beats offered throughout
    while (!(sequencer_state == S_BOUNDARY)) @(posedge clk);
    #2;
    core_reset_pulse(8);
    ring_write_set(set);
    ring_commit();
    push_sweep((first + 8) & 1023, 1023, 1024);
    push_sweep((first + 9) & 1023, 1023, 1024);
    wait_video_drained();
    wait_ring_quiet();
  endtask

  task automatic test_reset_ring();
    int first;
    config_t set;
    first = random_below(1024);
    need_azimuths(first, 15);
    bring_up();
    set = random_set();
    configure(set);
    ring_random_idle = 1'b1;
    push_junk(1);
    for (int k = 0; k < 14; k++) push_sweep((first + k) & 1023, 1023, 1024);
    wait_sweeps(1);

    // Ring reset alone at its minimum length in the middle of frames
    for (int k = 0; k < 12; k++) begin
      int entry;
      entry = random_below(512);
      ring_write(1, entry, recip[entry], K_TABLE);
    end
    ring_status_read();
    wait_cycles(random_between(60, 160));
    #3;
    ring_reset_pulse(4);
    wait_ring_quiet();

    // Ring reset asserted in each clk cycle of a write's transfer into the core
    set = random_set();
    for (int offset = 0; offset < 40; offset++) begin
      int h;
      longint sent;
      longint frame_edge;
      h = offset % 9;
      if (h < 8) ring_write_displacement(h, set.east[h], set.north[h]);
      else ring_write(0, 8, 32'(set.gain), K_CONFIG);
      sent = last_frame_edge;
      while (last_frame_edge == sent) @(posedge clk_ring);
      frame_edge = last_frame_edge;
      while (ring_cycle < frame_edge + 5) @(posedge clk_ring);
      #(2.0 + offset * period_ns);
      ring_reset_pulse(4);
      // Lost and refused writes go out again
      wait (!ring_in_reset);
      wait_ring_quiet();
    end
    for (int h = 0; h < 8; h++) ring_write_displacement(h, set.east[h], set.north[h]);
    ring_write(0, 8, 32'(set.gain), K_CONFIG);
    ring_commit();
    wait_ring_quiet();
    wait_commit_copied();

    // A write whose byte 0 is sampled at the first edge after the reset ends
    for (int k = 0; k < 3; k++) begin
      frame_t frame;
      int entry;
      @(posedge clk_ring);
      #7;
      ring_reset_pulse(4);
      entry = random_below(512);
      frame = make_frame(0, 1'b0, 1, 1, entry, recip[entry], K_TABLE);
      frame.not_before = ring_cycle + 3;
      ring_push(frame);
      wait_ring_quiet();
    end
    wait_video_drained();
    wait_ring_quiet();
  endtask

  // Scan mode with the resets driven straight through the bypassed synchronizers.
  // Either reset still clears its outputs as soon as it is asserted.
  task automatic scan_reset_phase();
    scan_mode = 1'b1;
    wait_cycles(4);
    #2;
    for (int round = 0; round < 3; round++) begin
      rst_n = 1'b0;
      #0.5;
      if (video_tready !== 1'b0 || prior_tready !== 1'b0 || prior_restart !== 1'b0 ||
          rec_tvalid !== 1'b0 || det_tvalid !== 1'b0)
        fail("stream controls not low right after core reset assertion in scan mode");
      #(2.0 * period_ns);
      rst_ring_n = 1'b0;
      #0.5;
      if (ring_out_start !== 1'b0 || ring_out_data !== 8'd0)
        fail("ring outputs not cleared right after ring reset assertion in scan mode");
      #(ring_period);
      rst_n = 1'b1;
      #(ring_period);
      rst_ring_n = 1'b1;
      wait_ring_cycles(3 + round * 4);
      #3;
    end
    scan_mode = 1'b0;
    note("scan mode with direct resets done");
  endtask

  task automatic test_reset_both();
    int first;
    config_t set;
    first = random_below(1024);
    need_azimuths(first, 4);
    // Random inputs between the power-up reset and the one under test, so that the start
    // state is random but reachable, as the block's own assertions expect. The tables are
    // loaded first because in four-state simulation their unwritten words are unknown.
    #1;
    reset_both_minimum();
    for (int i = 0; i < 256; i++) sincos_needed[i] = 1'b1;
    wait_cycles(2);
    @(posedge clk_ring);
    ring_table_writes();
    wait_ring_quiet();
    wild_inputs = 1'b1;
    wait_cycles(300);
    #3;
    scan_reset_phase();
    wait_cycles(100);
    #3;
    wild_inputs = 1'b0;
    video_tvalid = 1'b0;
    prior_tvalid = 1'b0;
    ring_in_start = 1'b0;
    reset_both_minimum();
    wait_cycles(2);
    @(posedge clk_ring);
    ring_table_writes();
    wait_ring_quiet();
    set = random_set();
    configure(set);
    push_junk(3);
    for (int k = 0; k < 3; k++) push_sweep((first + k) & 1023, 1023, 1024);
    wait_video_drained();
    if (sweeps_completed != 3) fail($sformatf("%0d of 3 sweeps completed", sweeps_completed));
  endtask

  task automatic test_framing();
    int first;
    config_t set;
    first = random_below(1024);
    need_azimuths(first, 14);
    bring_up();
    set = random_set();
    configure(set);
    push_junk(1);
    push_sweep(first, 1023, 1024);
    push_sweep((first + 1) & 1023, 1023, 1024);
    // Azimuth skip, then the new train
    push_sweep((first + 3) & 1023, 1023, 1024);
    push_sweep((first + 4) & 1023, 1023, 1024);
    push_sweep((first + 5) & 1023, 1023, 1024);
    // Azimuth repeat
    push_sweep((first + 5) & 1023, 1023, 1024);
    push_sweep((first + 6) & 1023, 1023, 1024);
    // Early TLAST, processed, and a new train from the next beat
    push_sweep((first + 7) & 1023, 600, 601);
    push_sweep((first + 8) & 1023, 1023, 1024);
    // Missing TLAST, then a discard that ends on a short burst
    push_sweep((first + 9) & 1023, -1, 1024);
    push_junk(100);
    push_sweep((first + 10) & 1023, 1023, 1024);
    push_sweep((first + 11) & 1023, 1023, 1024);
    wait_video_drained();
    ring_status_clear(7);
    wait_ring_quiet();
    wait_ring_cycles(10);
    ring_status_read();
    wait_ring_quiet();
    wait_ring_cycles(8);
    // Wrong azimuth on a one-beat sweep, which ends the train at once
    push_sweep((first + 40) & 1023, 0, 1);
    push_sweep((first + 12) & 1023, 1023, 1024);
    push_sweep((first + 13) & 1023, 1023, 1024);
    wait_video_drained();
    if (azimuth_errors != 3) fail($sformatf("%0d azimuth errors seen, expected 3", azimuth_errors));
    if (framing_errors != 3) fail($sformatf("%0d framing errors seen, expected 3", framing_errors));
    if (trains_started != 6) fail($sformatf("%0d trains started, expected 6", trains_started));
    ring_status_read();
    wait_ring_quiet();
    wait_ring_cycles(8);
    if (status_checked_zero[F_VFRAME] == 0 || status_checked_one[F_VFRAME] == 0 || status_checked_one[F_AZIM] == 0)
      fail("VFRAME and AZIM were not both seen set after the one-beat sweep");
  endtask

  // Commit whose byte 0 is driven near a given cell of the sweep in progress
  task automatic commit_near(int range_cell);
    int lead;
    lead = 42 + random_below(5);
    if (range_cell - lead >= 0) begin
      wait_cell(range_cell - lead);
    end else begin
      while (!(sequencer_state == S_SWEEP && sequencer_cell >= 1024 + range_cell - lead)) @(posedge clk);
    end
    ring_commit();
    wait_ring_quiet();
    // Writes while the committed set waits
    if (commit_open) begin
      ring_push(make_frame(0, 1'b0, 1, 0, random_below(8), random32(), K_CONFIG));
      ring_push(make_frame(0, 1'b0, 1, 0, 8, random32(), K_CONFIG));
      ring_push(make_frame(0, 1'b0, 1, 0, 9, random32(), K_CONFIG));
    end
    wait_ring_quiet();
  endtask

  task automatic test_commit();
    int first;
    config_t set;
    int targets[4];
    first = random_below(1024);
    need_azimuths(first, 17);
    bring_up();
    set = random_set();
    ring_write_set(set);
    wait_ring_quiet();
    push_junk(1);
    push_sweep(first, 1023, 1024);
    // First commit lands while the train's first beat waits
    while (!(sequencer_state == S_TRAIN && train_wait_time != NEVER)) @(posedge clk);
    wait_cycles(random_between(2, 200));
    ring_commit();
    for (int k = 1; k < 16; k++) push_sweep((first + k) & 1023, 1023, 1024);
    wait_ring_quiet();
    targets[0] = 1023;
    targets[1] = 0;
    targets[2] = random_between(100, 900);
    targets[3] = 1022;
    for (int t = 0; t < 4; t++) begin
      wait_commit_copied();
      wait_cell(50);
      ring_write_set(random_set());
      wait_ring_quiet();
      // Pending writes must stay out of the copy until their commit
      if (t >= 2) begin
        wait_sweeps(1);
        wait_cell(30);
      end
      commit_near(targets[t]);
      note($sformatf("commit for cell %0d driven at %0.1f ns", targets[t], commit_time));
      wait_sweeps(1);
    end
    wait_commit_copied();
    wait_video_drained();
  endtask

  task automatic test_edges();
    config_t clamp_set;
    config_t gain_set;
    int first;
    first = 764;
    vfb_tb_model::flat_first = 765;
    vfb_tb_model::flat_last = 769;
    vfb_tb_model::flat_value = 77;
    need_azimuths(first, 8);
    for (int h = 0; h < 8; h++) begin
      clamp_set.east[h] = 0;
      clamp_set.north[h] = 0;
    end
    clamp_set.north[0] = 2047;
    clamp_set.north[1] = -2048;
    clamp_set.north[2] = 20;
    clamp_set.north[3] = -20;
    clamp_set.east[4] = 2047;
    clamp_set.east[5] = -2048;
    clamp_set.east[6] = 300;
    clamp_set.north[6] = -700;
    clamp_set.gain = 0;
    gain_set = clamp_set;
    gain_set.north[0] = -2048;
    gain_set.north[1] = 2047;
    gain_set.east[4] = -2048;
    gain_set.east[5] = 2047;
    gain_set.east[7] = 5;
    gain_set.north[7] = -3;
    gain_set.gain = 255;
    bring_up();
    configure(clamp_set);
    push_junk(1);
    for (int k = 0; k < 7; k++) push_sweep(first + k, 1023, 1024);
    wait_sweeps(2);
    wait_cell(200);
    ring_write_set(gain_set);
    ring_commit();
    wait_video_drained();
    if (sweeps_completed != 7) fail($sformatf("%0d of 7 sweeps completed", sweeps_completed));
  endtask

  // A STATUS clear of VFRAME with an early TLAST near its arrival, moved by one clk cycle
  // from trial to trial, so that some trial puts the clear and the set into one cycle
  task automatic clear_against_error(int azimuth);
    int checked_set;
    int checked_clear;
    checked_set = 0;
    checked_clear = 0;
    for (int trial = 0; trial < 10; trial++) begin
      int offset;
      int index;
      real drive_time;
      offset = (trial == 0) ? -12 : (trial == 9) ? 7 : trial - 4;
      push_sweep(azimuth, 1023, 1024);
      wait_cell(120);
      wait_ring_quiet();
      @(posedge clk_ring);
      #0.1;
      // Byte 0 is sampled at the next ring edge and driven on eight edges later
      drive_time = $realtime - 0.1 + 9.0 * ring_period;
      ring_status_clear(1);
      index = int'(9.0 * ring_period / period_ns) + offset;
      video_q[index].last = 1'b1;
      while (video_q.size() > index + 1) void'(video_q.pop_back());
      wait_video_drained();
      wait_cycles(40);
      ring_status_read();
      wait_ring_quiet();
      wait_ring_cycles(8);
      if (status_read_expect[F_VFRAME] == 1) checked_set++;
      if (status_read_expect[F_VFRAME] == 0) checked_clear++;
      if (verbose)
        note($sformatf("error beat %0.1f ns after the clear's byte 0: VFRAME %0d, expected %0d",
                       framing_error_time - drive_time, status_read_value & 1, status_read_expect[F_VFRAME]));
    end
    note($sformatf("STATUS clear against a new error: %0d trials left VFRAME set, %0d cleared, the rest either",
                   checked_set, checked_clear));
    if (checked_set == 0 || checked_clear == 0) fail("the clear-against-error trials checked no outcome of one kind");
  endtask

  task automatic test_ring();
    int first;
    config_t set;
    frame_t frame;
    first = random_below(1024);
    need_azimuths(first, 12);
    ring_random_idle = 1'b1;

    // Writes during both resets at power-up and right after them
    #1;
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    for (int k = 0; k < 6; k++) ring_write(0, 8, 32'(k), K_CONFIG);
    #(4.0 * ring_period + 3.0);
    rst_ring_n = 1'b1;
    wait_cycles(150);
    #3;
    rst_n = 1'b1;
    wait_ring_quiet();
    @(posedge clk_ring);
    ring_table_writes();
    wait_ring_quiet();

    // Refused addresses and operations, with data that would show if performed
    ring_push(make_frame(0, 1'b0, 1, 0, 10, random32(), K_OTHER));
    ring_push(make_frame(0, 1'b0, 1, 0, 15, random32(), K_OTHER));
    ring_push(make_frame(0, 1'b0, 1, 0, 17, random32(), K_OTHER));
    ring_push(make_frame(0, 1'b0, 1, 0, 256 + 3, random32(), K_OTHER));
    ring_push(make_frame(0, 1'b0, 1, 0, 2048 + 8, random32(), K_OTHER));
    ring_push(make_frame(0, 1'b0, 1, 1, 512 + 7, random32(), K_OTHER));
    ring_push(make_frame(0, 1'b0, 1, 1, 4095, random32(), K_OTHER));
    ring_push(make_frame(0, 1'b0, 1, 2, 256 + (first & 255), random32(), K_OTHER));
    ring_push(make_frame(0, 1'b0, 1, 2, 1024 + (first & 255), random32(), K_OTHER));
    ring_push(make_frame(0, 1'b0, 1, 3, 0, random32(), K_OTHER));
    ring_push(make_frame(0, 1'b0, 1, 3, 9, random32(), K_OTHER));
    ring_push(make_frame(0, 1'b0, 0, 0, 2, random32(), K_OTHER));
    ring_push(make_frame(0, 1'b0, 3, 0, 3, random32(), K_OTHER));
    ring_push(make_frame(0, 1'b0, 3, 1, 5, random32(), K_OTHER));
    ring_push(make_frame(0, 1'b0, 2, 0, 0, random32(), K_OTHER));
    ring_push(make_frame(0, 1'b0, 2, 0, 9, random32(), K_OTHER));
    ring_push(make_frame(0, 1'b0, 2, 1, 0, random32(), K_OTHER));
    ring_push(make_frame(0, 1'b0, 2, 2, 0, random32(), K_OTHER));
    ring_push(make_frame(0, 1'b0, 2, 3, 16, random32(), K_OTHER));
    // Frames for other nodes and frames already done
    for (int k = 0; k < 12; k++) begin
      frame = make_frame(random_between(1, 63), 1'b0, 1, random_below(3), random_below(16), random32(), K_OTHER);
      frame.bytes[7] = random32() % 2;
      frame.gap = random_below(3);
      ring_push(frame);
      frame = make_frame(random_below(64), 1'b1, 1, random_below(3), random_below(16), random32(), K_OTHER);
      frame.bytes[7] = random32() % 2;
      ring_push(frame);
    end
    // Frames cut short by the next start
    for (int length = 1; length < 8; length++) begin
      frame = make_frame(0, 1'b0, 1, 0, random_below(9), random32(), K_OTHER);
      frame.length = length;
      ring_push(frame);
      frame = make_frame(0, 1'b0, 1, 1, random_below(512), random32(), K_OTHER);
      frame.length = length;
      ring_push(frame);
      ring_status_read();
    end
    wait_ring_quiet();

    // Configuration back to back, then traffic that checks nothing stray was written
    set = random_set();
    configure(set);
    push_junk(1);
    for (int k = 0; k < 2; k++) push_sweep((first + k) & 1023, 1023, 1024);
    wait_sweeps(1);

    // Sticky flags: early TLAST, azimuth skip and a prior framing error
    push_sweep((first + 2) & 1023, 500, 501);
    push_sweep((first + 4) & 1023, 1023, 1024);
    push_sweep((first + 9) & 1023, 1023, 1024);
    push_sweep((first + 10) & 1023, 1023, 1024);
    push_sweep((first + 11) & 1023, 1023, 1024);
    wait_sweeps(2);
    wait_cell(10);
    store_inject = 1;
    store_inject_cell = random_between(100, 600);
    wait_prior_errors(1);
    wait_cycles(50);
    ring_status_read();
    ring_status_clear(1);
    ring_status_read();
    ring_status_clear(6);
    ring_status_read();
    wait_ring_quiet();
    wait_video_drained();
    clear_against_error((first + 12) & 1023);

    // STATUS reads and writes during a core reset, and right after it
    ring_status_read();
    ring_status_read();
    for (int k = 0; k < 8; k++) ring_write_displacement(k, set.east[k], set.north[k]);
    ring_write(0, 8, 32'(set.gain), K_CONFIG);
    wait_ring_cycles(2);
    #3;
    rst_n = 1'b0;
    #(200.0 * period_ns);
    rst_n = 1'b1;
    ring_status_read();
    wait_ring_quiet();
    ring_write_set(set);
    ring_commit();
    ring_status_read();
    wait_ring_quiet();
    wait_ring_cycles(10);
    push_junk(1);
    for (int k = 5; k < 9; k++) push_sweep((first + k) & 1023, 1023, 1024);
    wait_commit_copied();

    // Writes during a ring reset
    for (int k = 0; k < 6; k++) ring_write(1, k, recip[k], K_TABLE);
    wait_cycles(20);
    #3;
    ring_reset_pulse(4);
    wait_ring_quiet();
    ring_status_read();
    wait_ring_quiet();
    if (status_checked_one[F_VFRAME] == 0 || status_checked_one[F_AZIM] == 0 || status_checked_one[F_PFRAME] == 0)
      fail("a sticky flag was never seen set in STATUS");
    for (int flag = 0; flag < 5; flag++)
      note($sformatf("STATUS bit %0d checked %0d times set and %0d times clear",
                     flag, status_checked_one[flag], status_checked_zero[flag]));
    if (status_checked_zero[F_VFRAME] == 0 || status_checked_one[F_CORE_RESET] == 0 || status_checked_one[F_COMMITTED] == 0)
      fail("STATUS clear, CORE_RESET or COMMITTED never checked");
    wait_video_drained();
  endtask

  task automatic test_prior_error();
    int first;
    config_t set;
    first = random_below(1024);
    need_azimuths(first, 12);
    bring_up();
    set = random_set();
    configure(set);
    push_junk(1);
    for (int k = 0; k < 12; k++) push_sweep((first + k) & 1023, 1023, 1024);
    wait_sweeps(1);
    wait_cell(10);
    store_inject = 1;
    store_inject_cell = random_between(60, 800);
    wait_prior_errors(1);
    // A slow map store makes the line after the window late, where its TLAST goes missing
    store_bubble = 60;
    wait_sweeps(2);
    wait_cell(10);
    store_inject = 2;
    wait_prior_errors(2);
    wait_video_drained();
    if (trains_started < 3) fail($sformatf("%0d trains, expected at least 3", trains_started));
    ring_status_read();
    wait_ring_quiet();
  endtask

  // Displacements small enough that the angular shift of most hypotheses stays inside its
  // clamp, so that a changed reciprocal or sine/cosine entry shows in the records. A gain of at
  // most one half keeps the prior's share of each record.
  function automatic config_t probe_set();
    config_t set;
    for (int h = 0; h < 8; h++) begin
      if (h < 5) begin
        set.east[h] = random_between(-6, 6);
        set.north[h] = random_between(-6, 6);
      end else begin
        set.east[h] = random_between(-64, 64);
        set.north[h] = random_between(-64, 64);
      end
    end
    set.gain = random_between(16, 128);
    return set;
  endfunction

  function automatic int unsigned changed_sincos(int entry);
    return sincos_entry((entry + random_between(16, 1000)) & 1023);
  endfunction

  function automatic int unsigned changed_recip(int entry);
    int unsigned value;
    value = random32();
    if (value == recip[entry]) value = ~value;
    return value;
  endfunction

  // Byte 0 of the frame that the ring master sends next, pushed just after a clk_ring edge
  // into a quiet ring, is driven on ten edges later
  function automatic real next_drive_time();
    return $realtime - 2.0 + 10.0 * ring_period;
  endfunction

  // CORE RESET ACROSS A TRANSFER
  // rst_n at its minimum length, asserted offset clk cycles after the first clk edge at or
  // after the clk_ring edge that drives byte 0 of the next frame, plus 2 ns
  task automatic reset_across_next_frame(int offset, output real drive_time);
    longint sent;
    real first_edge;
    sent = last_frame_edge;
    while (last_frame_edge == sent) @(posedge clk_ring);
    drive_time = $realtime + 8.0 * ring_period;
    first_edge = period_ns / 2.0 + period_ns * $ceil((drive_time - period_ns / 2.0) / period_ns);
    #(first_edge + 2.0 + offset * period_ns - $realtime);
    core_reset_pulse(8);
  endtask

  task automatic test_reset_crossing();
    localparam int FIRST_OFFSET = -12;
    localparam int LAST_OFFSET = 40;
    localparam int SINCOS_TRIALS = 6;
    int first;
    int base;
    int outcome[3];
    int refused;
    int visible;
    int unsigned old_recip[int];
    int sincos_offsets[SINCOS_TRIALS];
    config_t set;
    real drive_time;
    first = random_below(1024);
    need_azimuths(first, SINCOS_TRIALS + 1);
    bring_up();
    ring_random_idle = 1'b1;

    // A commit crossing into the core, reset in each clk cycle from twelve before its byte 0
    // is driven on to forty after, when its acknowledge is back and the crossing idle.
    // COMMITTED afterwards shows whether the commit was performed after the reset.
    outcome = '{0, 0, 0};
    refused = 0;
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      int refusals;
      if (commit_open || commit_uncertain) begin
        @(posedge clk);
        #2;
        core_reset_pulse(8);
      end
      wait_ring_quiet();
      wait_ring_cycles(4);
      refusals = ring_refusals;
      ring_commit();
      reset_across_next_frame(offset, drive_time);
      wait_ring_quiet();
      if (ring_refusals != refusals) refused++;
      wait_ring_cycles(4);
      ring_status_read();
      wait_ring_quiet();
      wait_ring_cycles(8);
      outcome[status_read_expect[F_COMMITTED]]++;
      if (verbose)
        note($sformatf("commit with reset %0d clk cycles after byte 0: COMMITTED %0d, expected %0d",
                       offset, status_read_value[F_COMMITTED], status_read_expect[F_COMMITTED]));
    end
    note($sformatf("commit against a core reset: %0d refused, COMMITTED %0d times required set, %0d times required clear, %0d times either",
                   refused, outcome[1], outcome[0], outcome[2]));
    if (refused == 0 || outcome[0] == 0 || outcome[1] == 0)
      fail("the commit trials did not reach a refusal, a replay and a completed write");
    @(posedge clk);
    #2;
    core_reset_pulse(8);

    // Reciprocal and sine/cosine writes with new values, reset the same way. Every write
    // must be in its table afterwards, and no other entry changed.
    base = random_below(512);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      int entry;
      entry = (base + 5 * (offset - FIRST_OFFSET)) & 511;
      old_recip[entry] = recip[entry];
      wait_ring_quiet();
      wait_ring_cycles(4);
      ring_write(1, entry, changed_recip(entry), K_TABLE);
      reset_across_next_frame(offset, drive_time);
    end
    sincos_offsets = '{-3, 0, 2, 5, 12, 17};
    for (int k = 0; k < SINCOS_TRIALS; k++) begin
      int entry;
      entry = (first + k) & 255;
      wait_ring_quiet();
      wait_ring_cycles(4);
      ring_write(2, entry, changed_sincos(entry), K_TABLE);
      reset_across_next_frame(sincos_offsets[k], drive_time);
    end
    wait_ring_quiet();

    // Records of one train over every changed entry
    wait_cycles(20);
    set = probe_set();
    configure(set);
    visible = 0;
    foreach (old_recip[entry]) begin
      bit shows;
      shows = 1'b0;
      for (int k = 0; k < SINCOS_TRIALS; k++) begin
        int azimuth;
        azimuth = (first + k) & 1023;
        for (int range_cell = 2 * entry; range_cell < 2 * entry + 2; range_cell++)
          if (record_with(azimuth, range_cell, video_value(azimuth, range_cell), set, old_recip[entry], sincos[azimuth & 255]) !==
              record(azimuth, range_cell, video_value(azimuth, range_cell), set)) shows = 1'b1;
      end
      if (shows) visible++;
    end
    note($sformatf("%0d of %0d changed reciprocal entries change a record of the check train", visible, old_recip.size()));
    if (visible < old_recip.size() / 2) fail("too few changed reciprocal entries show in the records");
    push_junk(1);
    for (int k = 0; k < SINCOS_TRIALS; k++) push_sweep((first + k) & 1023, 1023, 1024);
    wait_video_drained();
    if (sweeps_completed != SINCOS_TRIALS) fail($sformatf("%0d of %0d sweeps completed", sweeps_completed, SINCOS_TRIALS));
  endtask

  // TABLE WRITES UNDER TRAFFIC
  // Reciprocal writes aimed at the cells that the video reaches around byte 0, and a
  // sine/cosine write for each sweep placed before its geometry is computed, while it is
  // computed, or after the sweep has started
  localparam int SINCOS_LATE = 0;
  localparam int SINCOS_EARLY = 1;
  localparam int SINCOS_MIDDLE = 2;

  task automatic table_writes_during_traffic(int first, int count, int sincos_plan[8]);
    bit sincos_done[8];
    for (int j = 0; j < 8; j++) sincos_done[j] = 1'b0;
    while (!video_done) begin
      int j;
      int entry;
      @(posedge clk_ring);
      #2;
      if (!ring_quiet() || sequencer_state != S_SWEEP) continue;
      j = (sequencer_azimuth - first) & 1023;
      if (j + 2 < count && !sincos_done[j + 2] && sincos_plan[j + 2] == SINCOS_EARLY &&
          sequencer_cell >= 100 && sequencer_cell < 800) begin
        entry = (first + j + 2) & 255;
        ring_write(2, entry, changed_sincos(entry), K_TABLE);
        sincos_done[j + 2] = 1'b1;
      end else if (j + 1 < count && !sincos_done[j + 1] && sincos_plan[j + 1] == SINCOS_MIDDLE &&
                   sequencer_cell >= 300 && sequencer_cell < 700) begin
        entry = (first + j + 1) & 255;
        ring_write(2, entry, changed_sincos(entry), K_TABLE);
        sincos_done[j + 1] = 1'b1;
      end else if (j < count && !sincos_done[j] && sincos_plan[j] == SINCOS_LATE &&
                   sequencer_cell >= 40 && sequencer_cell < 900) begin
        entry = (first + j) & 255;
        ring_write(2, entry, changed_sincos(entry), K_TABLE);
        sincos_done[j] = 1'b1;
      end else if (chance(75)) begin
        int range_cell;
        // Cell that the video reaches when byte 0 is driven on, then moved by up to 24 cells
        range_cell = sequencer_cell + int'((next_drive_time() - $realtime) / period_ns) + random_between(-24, 24);
        if (range_cell < 0 || range_cell > 1023) continue;
        ring_write(1, range_cell >> 1, changed_recip(range_cell >> 1), K_TABLE);
      end else begin
        entry = random_below(512);
        ring_write(1, entry, changed_recip(entry), K_TABLE);
      end
      wait_ring_cycles(random_between(0, 6));
    end
  endtask

  task automatic test_table_traffic();
    localparam int COUNT = 7;
    int first;
    int sincos_plan[8];
    first = random_below(1024);
    need_azimuths(first, COUNT + 1);
    sincos_plan = '{SINCOS_LATE, SINCOS_MIDDLE, SINCOS_EARLY, SINCOS_LATE, SINCOS_EARLY, SINCOS_MIDDLE, SINCOS_LATE, SINCOS_LATE};
    bring_up();
    configure(probe_set());
    ring_random_idle = 1'b1;
    push_junk(1);
    for (int k = 0; k < COUNT; k++) push_sweep((first + k) & 1023, 1023, 1024);
    video_done = 1'b0;
    fork
      table_writes_during_traffic(first, COUNT, sincos_plan);
      begin
        wait_video_drained();
        video_done = 1'b1;
      end
    join
    wait_ring_quiet();
    if (sweeps_completed != COUNT) fail($sformatf("%0d of %0d sweeps completed", sweeps_completed, COUNT));
    note($sformatf("reciprocal reads next to a change: %0d before it (%0d differ with the new value), %0d after it (%0d differ with the old value), %0d inside its window",
                   recip_reads[T_OLD], recip_distinct[T_OLD], recip_reads[T_NEW], recip_distinct[T_NEW], recip_reads[T_EITHER]));
    note($sformatf("sine/cosine sweeps next to a change: %0d before it, %0d after it, %0d inside its window (%0d and %0d records differ with the other value)",
                   sincos_reads[T_OLD], sincos_reads[T_NEW], sincos_reads[T_EITHER], sincos_distinct[T_OLD], sincos_distinct[T_NEW]));
    if (recip_distinct[T_OLD] == 0 || recip_distinct[T_NEW] == 0 || recip_reads[T_EITHER] == 0)
      fail("no reciprocal read before and after a change that would show the other value, or none inside a window");
    if (sincos_distinct[T_OLD] == 0 || sincos_distinct[T_NEW] == 0 || sincos_reads[T_EITHER] == 0)
      fail("no sine/cosine sweep before and after a change that would show the other value, or none inside a window");
  endtask

  // CROSSING PHASE
  // With clk_ring slightly off 40 ns, byte 0 of successive writes meets clk at every phase.
  // Configuration sets, commits near the copy points, changed table entries and STATUS
  // reads and clears run across the crossing while the video runs back to back.
  task automatic phase_ring_activity(int first, int count);
    while (!video_done) begin
      @(posedge clk_ring);
      #2;
      if (!ring_quiet()) continue;
      // No commit in the last sweep, which has no copy point after it
      if (!commit_open && sequencer_state == S_SWEEP && sequencer_cell < 400 &&
          ((sequencer_azimuth - first) & 1023) < count - 1 && chance(50)) begin
        int lead;
        ring_write_set(random_set());
        wait_ring_quiet();
        // Commit so that its byte 0 is driven on a few clk cycles either side of the copy point
        lead = random_between(-4, 12);
        while (!video_done && ((sequencer_azimuth - first) & 1023) < count - 1 && !(sequencer_state == S_SWEEP &&
               1024 - sequencer_cell - (next_drive_time() - $realtime) / period_ns <= lead)) begin
          @(posedge clk_ring);
          #2;
        end
        if (!video_done && ((sequencer_azimuth - first) & 1023) < count - 1) ring_commit();
      end else begin
        case (random_below(6))
          0: ring_status_read();
          1: ring_status_clear(random_between(1, 7));
          2: begin
            int entry;
            entry = (sequencer_azimuth + 2) & 255;
            ring_write(2, entry, sincos[entry], K_TABLE);
          end
          default: begin
            int entry;
            entry = random_below(512);
            ring_write(1, entry, changed_recip(entry), K_TABLE);
          end
        endcase
      end
      wait_ring_cycles(random_between(0, 4));
    end
  endtask

  task automatic test_ring_phase();
    localparam int COUNT = 8;
    int first;
    int sparse;
    first = random_below(1024);
    need_azimuths(first, COUNT + 1);
    bring_up();
    configure(probe_set());
    ring_random_idle = 1'b1;
    for (int k = 0; k < 8; k++) crossing_phases[k] = 0;
    push_junk(1);
    for (int k = 0; k < COUNT; k++) push_sweep((first + k) & 1023, 1023, 1024);
    video_done = 1'b0;
    fork
      phase_ring_activity(first, COUNT);
      begin
        wait_video_drained();
        video_done = 1'b1;
      end
    join
    wait_ring_quiet();
    if (sweeps_completed != COUNT) fail($sformatf("%0d of %0d sweeps completed", sweeps_completed, COUNT));
    sparse = 0;
    for (int k = 0; k < 8; k++) if (crossing_phases[k] < 4) sparse++;
    note($sformatf("writes taken during traffic by phase of byte 0 in eighths of clk: %0d %0d %0d %0d %0d %0d %0d %0d",
                   crossing_phases[0], crossing_phases[1], crossing_phases[2], crossing_phases[3],
                   crossing_phases[4], crossing_phases[5], crossing_phases[6], crossing_phases[7]));
    if (sparse > 0) fail($sformatf("%0d phases of the crossing saw fewer than 4 writes", sparse));
  endtask

  // ======================================================================
  // MAIN
  // ======================================================================

  // Each test of a run gets 3 ms of simulated time
  real watchdog_deadline;

  task automatic watchdog();
    forever begin
      #(10000.0);
      if ($realtime > watchdog_deadline) begin
        fail("watchdog: a test did not finish within 3 ms of simulated time");
        finish_run();
      end
    end
  endtask

  task automatic stall_watch();
    forever begin
      wait_cycles(1000);
      if (video_tvalid === 1'b1 && !core_in_reset && !wild_inputs && cycle - video_offer_since > 30000 && checks_on) begin
        fail("watchdog: a video beat has waited 30000 cycles");
        finish_run();
      end
    end
  endtask

  function automatic void initialise();
    error_count = 0;
    cycle = 0;
    ring_cycle = 0;
    checks_on = 1'b0;
    core_reset_acted = 1'b0;
    ring_reset_acted = 1'b0;
    core_in_reset = 1'b0;
    core_release_edges = 0;
    core_fall_time = NEVER;
    core_rise_time = NEVER;
    core_end_time = NEVER;
    core_end_cycle = 0;
    ring_in_reset = 1'b0;
    ring_release_edges = 0;
    ring_fall_time = NEVER;
    ring_rise_time = NEVER;
    ring_end_edge = 0;
    ring_acting_from = 0;
    ring_epoch = 0;
    for (int flag = 0; flag < 5; flag++) begin
      flag_base[flag] = 2;
      flag_changes[flag].delete();
      status_checked_one[flag] = 0;
      status_checked_zero[flag] = 0;
    end
    pending_set = zero_set();
    pending_known = '0;
    next_set = zero_set();
    commit_open = 1'b0;
    commit_time = NEVER;
    commit_set = zero_set();
    commit_id = 0;
    commit_first_possible = NEVER;
    commit_certain_time = 0.0;
    commits_taken = 0;
    commit_uncertain = 1'b0;
    recent_writes.delete();
    replay_q.delete();
    table_changes.delete();
    for (int k = 0; k < 4; k++) begin
      recip_reads[k] = 0;
      sincos_reads[k] = 0;
      recip_distinct[k] = 0;
      sincos_distinct[k] = 0;
    end
    for (int k = 0; k < 8; k++) crossing_phases[k] = 0;
    last_copy_time = -1.0;
    last_copy_train = 1'b0;
    sweep_total = 0;
    current_sweep = 0;
    sequencer_state = S_DISCARD;
    sequencer_cell = 0;
    sequencer_azimuth = 0;
    predicted_azimuth = 0;
    next_feed.old_set = zero_set();
    next_feed.new_set = zero_set();
    next_feed.mode = 0;
    next_feed.commit = -1;
    next_feed.low = 0.0;
    next_feed.high = 0.0;
    train_waited = 1'b0;
    train_wait_time = NEVER;
    train_restart_done = 1'b0;
    train_end_cycle = -10;
    trains_started = 0;
    sweeps_completed = 0;
    beats_discarded = 0;
    azimuth_errors = 0;
    framing_errors = 0;
    golden_next = -1;
    golden_active = 1'b0;
    expect_q.delete();
    records_checked = 0;
    records_value_checked = 0;
    latency_seen = -1;
    latency_worst = 0;
    last_accept_cycle = 0;
    accepted_beats = 0;
    last_record_cycle = 0;
    restart_phase = R_IDLE;
    restart_line = -1;
    restart_answer_cycle = 0;
    restarts_answered = 0;
    loader_loading = 1'b0;
    prior_error_due = 1'b0;
    prior_error_cycle = 0;
    prior_errors = 0;
    spurious_beats = 0;
    video_q.delete();
    video_bubble = 0;
    video_hold = 1'b0;
    video_random_user = 1'b0;
    wild_inputs = 1'b0;
    video_taken = 1'b0;
    video_offer_since = 0;
    measure_on = 1'b0;
    measure_first_cycle = -1;
    measure_last_cycle = -1;
    measure_beats = 0;
    measure_from_sweep = -1;
    throughput_check = 1'b0;
    throughput_armed = 1'b0;
    store_line = random_below(1024);
    store_cell = 0;
    store_streaming = 1'b1;
    store_answer_due = 1'b0;
    store_answer_line = 0;
    store_answer_cycle = 0;
    store_next_is_answer = 1'b0;
    store_bubble = 0;
    store_delay_low = 0;
    store_delay_high = 0;
    store_hold = 1'b0;
    store_inject = 0;
    store_inject_cell = 0;
    store_beat_faulty = 1'b0;
    store_beat_answer = 1'b0;
    store_spurious = 0;
    prior_taken = 1'b0;
    ring_tx_q.delete();
    ring_retry_q.delete();
    ring_current_active = 1'b0;
    ring_current_index = 0;
    ring_gap = 0;
    ring_sent.delete();
    ring_decision.delete();
    for (int k = 0; k < 256; k++) begin
      ring_history[k].start = 1'b0;
      ring_history[k].data = 8'd0;
      ring_history[k].acting = 1'b0;
      ring_history[k].epoch = -1;
      ring_history[k].position = -1;
      ring_history[k].first = -1;
      ring_edge_time[k] = 0.0;
      sincos_needed[k] = 1'b0;
    end
    ring_unresolved = 0;
    ring_random_idle = 1'b0;
    ring_acks = 0;
    ring_refusals = 0;
    ring_lost = 0;
    last_frame_edge = 0;
    ring_recent_acked.delete();
    clk = 1'b0;
    clk_ring = 1'b0;
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
    ring_in_data = 8'd0;
    ring_in_start = 1'b0;
    video_tdata = 8'd0;
    video_tuser = 10'd0;
    video_tvalid = 1'b0;
    video_tlast = 1'b0;
    prior_tdata = 64'd0;
    prior_tuser = 1'b0;
    prior_tvalid = 1'b0;
    prior_tlast = 1'b0;
  endfunction

  // The random stream of each test depends only on its own name and the seed, so a test
  // sees the same stimulus whether it runs alone or after another one
  function automatic void seed_random(string name);
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b) ^ 32'(name.len() * 7919);
    for (int k = 0; k < name.len(); k++) random_state = random_state * 31 + 32'(name[k]);
    if (random_state == 0) random_state = 1;
    void'(random32());
  endfunction

  task automatic run_test(string name);
    watchdog_deadline = $realtime + 3.0e6;
    case (name)
      "workload": test_workload();
      "golden": test_golden();
      "random": test_random();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "framing": test_framing();
      "commit": test_commit();
      "edges": test_edges();
      "ring": test_ring();
      "prior_error": test_prior_error();
      "reset_crossing": test_reset_crossing();
      "ring_phase": test_ring_phase();
      "table_traffic": test_table_traffic();
      default: fail({"unknown test ", name});
    endcase
  endtask

  initial begin
    string names[$];
    int from;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.0;
    // The phase run drifts clk_ring against clk by 0.3 ns a cycle
    if (!$value$plusargs("ring_period_ns=%f", ring_period))
      ring_period = (test_name == "ring_phase") ? RING_NOMINAL + 0.3 : RING_NOMINAL;

    // Several tests in one run, separated by commas
    from = 0;
    for (int k = 0; k <= test_name.len(); k++) begin
      if (k == test_name.len() || test_name[k] == ",") begin
        names.push_back(test_name.substr(from, k - 1));
        from = k + 1;
      end
    end

    seed_random(names[0]);
    initialise();
    ring_phase_ns = 1.3 + 2.0 * (random_state % 17) / 17.0 + 4.0 * (seed % 5);
    build_tables();
    vfb_tb_model::prior_offset = 0;
    vfb_tb_model::video_offset = 0;
    note($sformatf("test %s seed %0d, clk %0.3f ns, clk_ring %0.3f ns with phase %0.3f ns",
                   test_name, seed, period_ns, ring_period, ring_phase_ns));
    fork
      run_core_clock();
      run_ring_clock();
      watchdog();
      stall_watch();
    join_none
    foreach (names[k]) begin
      if (k > 0) begin
        next_test();
        seed_random(names[k]);
        void'(random32());
        note({"next test ", names[k]});
      end
      run_test(names[k]);
    end
    finish_run();
  end

endmodule
