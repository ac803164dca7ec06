`timescale 1ns/1ps

// The case files are read from the folder in which the run starts, unless the build names another.
`ifndef VFB_TB_CASES
`define VFB_TB_CASES "tests/cases"
`endif

module vfb_tb;
  import vfb_tb_model::*;

  // RUN SETTINGS
  localparam int LATENCY = 14;
  localparam int LATENCY_BOUND = 16;
  localparam real RING_NOMINAL = 40.0;
  localparam real NEVER = 1.0e18;
  localparam int MAX_REPORTED = 40;
  localparam real EDGE_TOLERANCE = 0.25;   // either count of clk edges applies this close to an edge
  localparam int CORE_RESET_MINIMUM = 12;  // clk cycles of rst_n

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

  // An error sets its flag at the second clk edge after the edge that accepted the beat that
  // shows it. Every set is kept, even of a flag that is already set, because a later STATUS
  // clear may fall before it.
  function automatic void flag_raise(int flag, real when);
    flag_push(flag, when + 2.0 * period_ns, when + 2.0 * period_ns, 1);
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

  // STATUS write clearing a flag, performed at the third clk edge after the clk_ring edge that
  // drives its byte 0 on. A set at the same clk edge wins. Within EDGE_TOLERANCE of a clk edge
  // the clear may fall one edge later, so a set at the earlier of the two edges leaves either
  // value.
  function automatic void flag_clear(int flag, real drive_time);
    change_t later[$];
    change_t last;
    real first_edge;
    real last_edge;
    real margin;
    margin = period_ns / 4.0;
    first_edge = clk_edge_after(drive_time - EDGE_TOLERANCE, 3);
    last_edge = clk_edge_after(drive_time + EDGE_TOLERANCE, 3);
    while (flag_changes[flag].size() > 0 && flag_changes[flag][flag_changes[flag].size() - 1].low > first_edge - margin) begin
      last = flag_changes[flag][flag_changes[flag].size() - 1];
      later.push_front(last);
      void'(flag_changes[flag].pop_back());
    end
    if (flag_now(flag) != 0) flag_push(flag, first_edge, last_edge, 0);
    for (int k = 0; k < later.size(); k++) begin
      last = later[k];
      if (last.value == 1 && last.low < last_edge - margin) last.value = 2;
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
  localparam int GOLDEN_SCENARIOS = 3;
  logic [79:0] golden_expect[GOLDEN_SCENARIOS * 4096];
  longint detections_flagged;

  // PRIOR LOADER MODEL
  localparam int R_IDLE = 0;
  localparam int R_REQUESTED = 1;
  localparam int R_ANSWERED = 2;

  int restart_phase;
  int restart_line;
  longint restart_rise_cycle;    // clk edge at which prior_restart last rose
  longint restart_answer_cycle;
  int restarts_answered;
  bit loader_loading;
  bit prior_error_due;
  longint prior_error_cycle;
  real prior_error_time;
  int prior_errors;
  int spurious_beats;

  // A faulty beat is judged one clk edge after it is accepted, when the port shows whether
  // prior_restart rose at that same edge, which leaves the beat unchecked
  bit fault_waiting;
  longint fault_cycle;
  real fault_time;

  // Port protocol of the restart
  bit restart_high;             // prior_restart at the clk edge before
  logic [9:0] restart_held_line;
  bit restart_answered;         // answer accepted at the clk edge before
  longint restart_rises;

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
  longint store_fault_cycle;   // clk edge that must accept a beat with its TLAST inverted, or -1
  bit store_fault_user;        // that beat also carries prior_tuser high
  bit store_answer_hold;       // the answer waits until the test releases it
  bit store_answer_faulty;     // the next answer carries prior_tlast high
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

  // Entries whose last acknowledged write gave them the values of build_tables. The tables outlive
  // the resets, so a later test of the run need not write these again.
  bit recip_kept[512];
  bit sincos_kept[256];

  function automatic void note_kept_entry(int space, int entry, logic [31:0] data);
    if (space == 1) recip_kept[entry] = (data == {16'(recip_value(2 * entry + 1)), 16'(recip_value(2 * entry))});
    else sincos_kept[entry] = (data == sincos_entry(entry));
  endfunction

  // TABLE CHANGES
  // A write that changes an entry lands in its table at one of the clk edges 5 to 9 after the
  // clk_ring edge that drives its byte 0 on, the first clk edge after it being edge 1, and a read
  // at a clk edge sees it if it landed at that edge or earlier. Within EDGE_TOLERANCE of a clk
  // edge both counts apply. The model's tables hold the newest values, and each change is kept
  // long enough for the sweeps that may still read around it.
  localparam int T_PLAIN = 0;    // no change near the read
  localparam int T_OLD = 1;      // read before a change, old value required
  localparam int T_NEW = 2;      // read after a recent change, new value required
  localparam int T_EITHER = 3;
  localparam int LAND_FIRST = 5;
  localparam int LAND_LAST = 9;
  localparam int READ_EDGES = 16;   // reciprocal reads counted by clk edge after byte 0

  typedef struct {
    int space;
    int entry;
    int unsigned old_value;
    int unsigned new_value;
    real drive_time;
    real low;    // earliest and latest clk edge at which it lands
    real high;
  } table_change_t;

  table_change_t table_changes[$];
  int recip_reads[4];
  int sincos_reads[4];
  int recip_distinct[4];   // reads whose record the other value would have changed
  int sincos_distinct[4];
  int recip_edge_reads[READ_EDGES];
  int recip_edge_distinct[READ_EDGES];

  function automatic real clk_edge_after(real t, int count);
    return next_clk_edge(t) + (count - 1) * period_ns;
  endfunction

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
    change.drive_time = drive_time;
    change.low = clk_edge_after(drive_time - EDGE_TOLERANCE, LAND_FIRST);
    change.high = clk_edge_after(drive_time + EDGE_TOLERANCE, LAND_LAST);
    if (met_by_core_reset(drive_time)) change.high = NEVER;
    table_changes.push_back(change);
    if (space == 1) recip[entry] = data;
    else sincos[entry] = data;
    while (table_changes.size() > 0 && table_changes[0].low < $realtime - 100000.0) void'(table_changes.pop_front());
  endfunction

  // A core reset may hold a write in the crossing until it ends, so a change that has not
  // certainly landed is taken as landing up to 12 clk cycles after the reset ends.
  function automatic void table_changes_at_reset();
    foreach (table_changes[k]) if (table_changes[k].high > $realtime) table_changes[k].high = NEVER;
  endfunction

  function automatic real table_landed(table_change_t change);
    if (change.high < NEVER) return change.high;
    if (core_end_time < NEVER) return core_end_time + 12.0 * period_ns;
    return NEVER;
  endfunction

  // Values that a read at a clk edge from low to high may return, oldest first. For a reciprocal
  // read (low equal to high) the read's clk edge counted from byte 0 of the change that decides
  // its kind comes back too.
  function automatic void table_candidates(int space, int entry, real low, real high,
                                           output int unsigned values[4], output int count, output int kind,
                                           output int unsigned other, output int read_edge);
    bit first;
    real margin;
    margin = period_ns / 4.0;
    first = 1'b1;
    count = 1;
    values[0] = table_value(space, entry);
    other = values[0];
    kind = T_PLAIN;
    read_edge = -READ_EDGES;
    foreach (table_changes[k]) begin
      real landed;
      if (table_changes[k].space != space || table_changes[k].entry != entry) continue;
      if (first) values[0] = table_changes[k].old_value;
      first = 1'b0;
      landed = table_landed(table_changes[k]);
      read_edge = int'((low - next_clk_edge(table_changes[k].drive_time)) / period_ns) + 1;
      if (landed <= low + margin) begin
        count = 1;
        values[0] = table_changes[k].new_value;
        other = table_changes[k].old_value;
        kind = (landed >= low - 20000.0) ? T_NEW : T_PLAIN;
      end else if (table_changes[k].low <= high + margin) begin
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
  // The core performs a register write at the third clk edge after the clk_ring edge E at which
  // its byte 0 is driven on, and the ring samples the acknowledge at the next clk_ring edge. A
  // core reset before that edge clears the acknowledge unseen, so the ring holds its request and
  // the write is performed after the reset ends. After that edge the request falls two clk_ring
  // edges later, and the write is performed again only if the core samples the request before
  // then. Within EDGE_TOLERANCE of a deciding edge both outcomes are taken. A ring reset may drop
  // the request.

  typedef struct {
    int address;
    logic [31:0] data;
    real drive_time;
    real perform_time;   // clk edge at which the core performs it and raises the acknowledge
    real reset_time;     // assertion of the core reset that found it in the crossing
    bit certain;
  } crossing_write_t;

  crossing_write_t recent_writes[$];
  crossing_write_t replay_q[$];
  bit commit_uncertain;
  real last_write_time;        // byte 0 of the last taken write of any space
  bit crossing_after_reset;    // a write may still be crossing when the reset ends

  function automatic real next_clk_edge(real t);
    return period_ns / 2.0 + period_ns * ($floor((t - period_ns / 2.0) / period_ns) + 1.0);
  endfunction

  // The simulator puts clk_ring edges on whole picoseconds, so a time within 1 ps of an edge is
  // taken as that edge.
  function automatic real next_ring_edge(real t);
    real first;
    first = ring_phase_ns + ring_period / 2.0;
    return first + ring_period * ($floor((t - first + 0.001) / ring_period) + 1.0);
  endfunction

  function automatic bit near_ring_edge(real t);
    return next_ring_edge(t - EDGE_TOLERANCE) <= t + EDGE_TOLERANCE;
  endfunction

  // 0 not performed after the reset, 1 performed after it, 2 either
  function automatic int replay_rule(crossing_write_t write);
    real ack_edge;
    real request_fall;
    real sample;
    ack_edge = next_ring_edge(write.perform_time);
    if (near_ring_edge(write.perform_time)) return 2;
    if (write.reset_time < ack_edge - EDGE_TOLERANCE) return 1;
    if (write.reset_time <= ack_edge + EDGE_TOLERANCE) return 2;
    request_fall = ack_edge + 2.0 * ring_period;
    sample = core_end_time + period_ns;
    if (sample < request_fall - EDGE_TOLERANCE) return 1;
    if (sample <= request_fall + EDGE_TOLERANCE) return 2;
    return 0;
  endfunction

  function automatic void plan_replays();
    crossing_after_reset = ($realtime - last_write_time) < 3.0 * ring_period + period_ns;
    foreach (recent_writes[k]) begin
      crossing_write_t write;
      write = recent_writes[k];
      if ($realtime - write.perform_time < 3.0 * ring_period + period_ns) begin
        write.reset_time = $realtime;
        replay_q.push_back(write);
      end
    end
    recent_writes.delete();
  endfunction

  function automatic void apply_replays();
    crossing_write_t write;
    int rule;
    while (replay_q.size() > 0) begin
      write = replay_q.pop_front();
      rule = replay_rule(write);
      if (rule == 0) continue;
      crossing_after_reset = 1'b1;
      if (rule == 2) write.certain = 1'b0;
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
      write.perform_time = $realtime + 3.0 * period_ns;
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
      flag_push(F_CORE_RESET, $realtime, $realtime + 2.0 * ring_period + EDGE_TOLERANCE, 0);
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
    // The ring's synchronized COMMITTED can lag the clear only if it was set
    if (commit_open || commit_uncertain) commit_certain_time = $realtime;
    commit_open = 1'b0;
    commit_uncertain = 1'b0;
    next_feed.mode = 0;
    next_feed.old_set = zero_set();
    next_feed.new_set = zero_set();
    next_feed.commit = -1;
    for (int flag = 0; flag < 4; flag++) flag_push(flag, $realtime, $realtime + period_ns, 0);
    flag_push(F_CORE_RESET, $realtime, $realtime + 2.0 * ring_period + EDGE_TOLERANCE, 1);
    store_inject = 0;
    fault_waiting = 1'b0;
    table_changes_at_reset();
    plan_replays();
  endfunction

  // Ring acknowledge as far as the core reset decides it: 0 refused, 1 taken, 2 either. The
  // ring's copy of the core reset is asserted and released through two clk_ring stages, so a
  // write driven on at the first or second clk_ring edge after rst_n falls is still taken, and
  // one driven on from the third edge up to the second edge after rst_n rises is refused. Where
  // rst_n changes within EDGE_TOLERANCE of a clk_ring edge, either count of edges applies.
  function automatic int core_reset_allows(real drive_time);
    real refuse_early;
    real refuse_late;
    real release_early;
    real release_late;
    refuse_early = next_ring_edge(core_fall_time - EDGE_TOLERANCE) + 2.0 * ring_period;
    refuse_late = next_ring_edge(core_fall_time + EDGE_TOLERANCE) + 2.0 * ring_period;
    if (drive_time < refuse_early - ring_period / 2.0) return 1;
    if (drive_time < refuse_late - ring_period / 2.0) return 2;
    if (core_rise_time == NEVER) return 0;
    release_early = next_ring_edge(core_rise_time - EDGE_TOLERANCE) + ring_period;
    release_late = next_ring_edge(core_rise_time + EDGE_TOLERANCE) + ring_period;
    if (drive_time < release_early + ring_period / 2.0) return 0;
    if (drive_time < release_late + ring_period / 2.0) return 2;
    if (crossing_after_reset && drive_time < core_rise_time + 6.0 * ring_period) return 2;
    return 1;
  endfunction

  // A write taken while the core is in reset, or at the first or second clk_ring edge after
  // rst_n fell, is performed once the reset ends and not before
  function automatic bit met_by_core_reset(real drive_time);
    if (core_in_reset) return 1'b1;
    return core_fall_time <= drive_time + EDGE_TOLERANCE && core_end_time < NEVER && core_end_time > drive_time;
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
      restart_high = 1'b0;
      restart_answered = 1'b0;
      video_taken = 1'b0;
      prior_taken = 1'b0;
      if (ends_now) core_in_reset = 1'b0;
      return;
    end
    if (core_reset_acted) check_known();
    if (core_reset_acted) check_detection();
    if (core_reset_acted) check_restart_protocol();
    if (!checks_on || wild_inputs) return;

    check_records();
    observe_restart();
    if (fault_waiting && cycle == fault_cycle + 1) judge_fault();
    if (prior_taken) prior_accepted();
    if (prior_error_due && cycle == prior_error_cycle + 2) prior_error_effect();
    check_video_ready();
    if (video_taken) video_accepted();
    track_waiting_beat();
  endfunction

  // UNKNOWN OUTPUTS
  // Seen only by a four-state simulator. Once a reset has ended, a control output must be known,
  // and a data output must be known while its valid is high.
  function automatic void check_known();
    if (scan_mode || scan_en) return;
    if ($isunknown({video_tready, prior_tready, prior_restart, rec_tvalid, det_tvalid}))
      fail($sformatf("unknown stream control: video_tready %b prior_tready %b prior_restart %b rec_tvalid %b det_tvalid %b",
                     video_tready, prior_tready, prior_restart, rec_tvalid, det_tvalid));
    if ((rec_tvalid === 1'b1 && $isunknown({rec_tdata, rec_tlast})) || (det_tvalid === 1'b1 && $isunknown({det_tdata, det_tlast})))
      fail($sformatf("unknown bit in a valid record or detection: rec %h last %b, det %h last %b",
                     rec_tdata, rec_tlast, det_tdata, det_tlast));
    if (prior_restart === 1'b1 && $isunknown(prior_restart_line))
      fail($sformatf("unknown prior_restart_line %h", prior_restart_line));
  endfunction

  // Every detection against its own record, in all 16 bits, also where the record's value is
  // not predicted (wild inputs, a train cut by a prior error)
  function automatic void check_detection();
    if (scan_mode || scan_en || det_tvalid !== 1'b1) return;
    if (det_tdata !== detection(rec_tdata))
      fail($sformatf("detection %h for record %h, expected %h", det_tdata, rec_tdata, detection(rec_tdata)));
    if (det_tdata[11] === 1'b1) detections_flagged++;
  endfunction

  // PRIOR RESTART PROTOCOL
  // One request at a time, in every run and under random inputs as well: prior_restart_line holds
  // while prior_restart is high, and prior_restart falls in the cycle after its answer is
  // accepted and at no other time, so a new request always follows that fall.
  function automatic void check_restart_protocol();
    bit high;
    if (scan_mode || scan_en) begin
      restart_high = 1'b0;
      restart_answered = 1'b0;
      return;
    end
    high = (prior_restart === 1'b1);
    if (restart_high && restart_answered && high)
      fail("prior_restart still high in the cycle after its answer was accepted");
    if (restart_high && !restart_answered && !high)
      fail("prior_restart fell with no answer accepted");
    if (restart_high && high && prior_restart_line !== restart_held_line)
      fail($sformatf("prior_restart_line changed from %0d to %0d while prior_restart was high",
                     restart_held_line, prior_restart_line));
    if (!restart_high && high) restart_rises++;
    restart_high = high;
    restart_held_line = prior_restart_line;
    restart_answered = high && prior_tvalid === 1'b1 && prior_tready === 1'b1 && prior_tuser === 1'b1;
  endfunction

  function automatic void check_ring_known();
    if (scan_mode || scan_en) return;
    if ($isunknown({ring_out_start, ring_out_data}))
      fail($sformatf("unknown ring output: start %b data %h", ring_out_start, ring_out_data));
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
      int recip_edge;
      int sincos_edge;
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
                       recip_values, recip_count, recip_kind, recip_other, recip_edge);
      table_candidates(2, sweep.azimuth & 255, sweep.geometry_low, sweep.geometry_high,
                       sincos_values, sincos_count, sincos_kind, sincos_other, sincos_edge);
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
        if (recip_kind == T_OLD || recip_kind == T_NEW)
          $display("    reciprocal entry %0d read at clk edge %0d after byte 0 of its change, %s value required",
                   item.range_cell >> 1, recip_edge, (recip_kind == T_OLD) ? "old" : "new");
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
      if (recip_kind != T_PLAIN && recip_edge >= 0 && recip_edge < READ_EDGES) recip_edge_reads[recip_edge]++;
      if (item.range_cell == 1023) sincos_reads[sincos_kind]++;
      if (matched_sets != 0 && (recip_kind == T_OLD || recip_kind == T_NEW)) begin
        want = record_with(sweep.azimuth, item.range_cell, item.amplitude,
                           matched_set ? sweep.feed.new_set : sweep.feed.old_set, recip_other, sincos_values[matched_index]);
        if (want !== rec_tdata) begin
          recip_distinct[recip_kind]++;
          if (recip_edge >= 0 && recip_edge < READ_EDGES) recip_edge_distinct[recip_edge]++;
        end
      end
      if (matched_sets != 0 && (sincos_kind == T_OLD || sincos_kind == T_NEW)) begin
        want = record_with(sweep.azimuth, item.range_cell, item.amplitude,
                           matched_set ? sweep.feed.new_set : sweep.feed.old_set, recip_values[0], sincos_other);
        if (want !== rec_tdata) sincos_distinct[sincos_kind]++;
      end

      if (sweep.golden >= 0) begin
        if ({det_tdata, rec_tdata} !== golden_expect[sweep.golden * 1024 + item.range_cell])
          fail($sformatf("golden case %s sweep %0d cell %0d: got %h expected %h",
                         golden_name(sweep.golden / 4), sweep.golden % 4, item.range_cell,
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
  // The port protocol is checked by check_restart_protocol. Here every request must belong to a
  // train that waits for its first beat and has no request yet.
  function automatic void observe_restart();
    case (restart_phase)
      R_IDLE: begin
        if (prior_restart === 1'b1) begin
          if (sequencer_state != S_TRAIN || video_tvalid !== 1'b1 || video_tready === 1'b1 || train_restart_done)
            fail("prior_restart raised while no sweep train is starting");
          else if (prior_restart_line !== 10'((video_tuser - 1) & 1023))
            fail($sformatf("prior_restart_line %0d for a train at azimuth %0d", prior_restart_line, video_tuser));
          restart_phase = R_REQUESTED;
          restart_rise_cycle = cycle - 1;
          restart_line = int'(prior_restart_line);
          loader_loading = 1'b0;
          store_answer_due = 1'b1;
          store_answer_line = restart_line;
          store_answer_cycle = cycle + random_between(store_delay_low, store_delay_high);
        end
      end
      R_REQUESTED: begin
        if (prior_restart !== 1'b1) restart_phase = R_IDLE;
      end
      default: begin
        restart_phase = R_IDLE;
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
      fault_waiting = 1'b1;
      fault_cycle = cycle;
      fault_time = $realtime;
    end
    store_accepted();
  endfunction

  // A faulty beat that the loader keeps is a prior framing error. One accepted at the clk edge
  // at which prior_restart rose is discarded unchecked.
  function automatic void judge_fault();
    fault_waiting = 1'b0;
    if (restart_phase == R_REQUESTED && restart_rise_cycle == fault_cycle) begin
      note($sformatf("faulty prior beat accepted at cycle %0d, the edge at which prior_restart rose, left unchecked", fault_cycle));
      return;
    end
    prior_error_due = 1'b1;
    prior_error_cycle = fault_cycle;
    prior_error_time = fault_time;
    prior_errors++;
    flag_raise(F_PFRAME, fault_time);
    note($sformatf("prior framing error accepted at cycle %0d", fault_cycle));
  endfunction

  // The train in progress ends two cycles after the faulty prior beat. Before prior_restart has
  // risen no train runs, and the error only sets PFRAME.
  function automatic void prior_error_effect();
    prior_error_due = 1'b0;
    loader_loading = 1'b0;
    if (sequencer_state == S_SWEEP || sequencer_state == S_BOUNDARY) begin
      sweep_t sweep;
      sweep = sweeps[current_sweep];
      if (sweep.unchecked_from > prior_error_cycle - LATENCY) sweep.unchecked_from = prior_error_cycle - LATENCY;
      sweeps[current_sweep] = sweep;
    end
    // Between sweeps and while a train waits for its first beat, the next sweep to arrive is
    // discarded
    case (sequencer_state)
      S_SWEEP, S_BOUNDARY: sequencer_state = S_DISCARD;
      S_TRAIN: if (train_restart_done) sequencer_state = S_DISCARD;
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

  // After an answer with TLAST the line goes on from cell 1
  function automatic void store_accepted();
    store_next_is_answer = store_next_is_answer && !store_beat_answer;
    if ((prior_tlast === 1'b1 && !(store_beat_answer && store_beat_faulty)) || store_cell == 1023) begin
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
    if (store_fault_cycle >= 0 && store_fault_cycle <= cycle) begin
      fail($sformatf("bench: no faulty prior beat could be offered for clk edge %0d", store_fault_cycle));
      store_fault_cycle = -1;
    end
    if (prior_tvalid && !prior_taken) return;
    if (store_answer_due && !store_answer_hold && cycle >= store_answer_cycle) begin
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
    if (store_beat_answer && store_answer_faulty) begin
      prior_tlast = 1'b1;
      store_beat_faulty = 1'b1;
      store_answer_faulty = 1'b0;
      note($sformatf("map store answers with TLAST on cell 0 of line %0d", store_line));
    end
    // prior_tready for the next clk edge is already out
    if (store_fault_cycle == cycle + 1) begin
      if (prior_tready !== 1'b1) fail($sformatf("bench: prior_tready low at clk edge %0d, which must accept the faulty beat", cycle + 1));
      prior_tlast = ~prior_tlast;
      prior_tuser = store_fault_user;
      store_beat_faulty = 1'b1;
      store_fault_cycle = -1;
    end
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
    end else if (store_inject == 3 && store_cell == store_inject_cell && store_may_inject(1'b1)) begin
      prior_tlast = 1'b1;
      store_beat_faulty = 1'b1;
      store_inject = 0;
      note($sformatf("map store ends the late line %0d early at cell %0d", store_line, store_cell));
    end else if (store_inject == 4 && store_cell == store_inject_cell && loader_loading && restart_phase == R_IDLE) begin
      prior_tlast = 1'b1;
      store_beat_faulty = 1'b1;
      store_inject = 0;
      note($sformatf("map store ends line %0d early at cell %0d between sweeps", store_line, store_cell));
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
    if (!ring_in_reset && ring_reset_acted) check_ring_known();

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
    bit deferred;
    last_write_time = drive_time;
    deferred = met_by_core_reset(drive_time);
    if (deferred) crossing_after_reset = 1'b1;
    if (space != 0) begin
      note_kept_entry(space, address, data);
      table_write_seen(space, address, data, drive_time);
      return;
    end
    write.address = address;
    write.data = data;
    write.drive_time = drive_time;
    write.perform_time = next_clk_edge(drive_time) + 2.0 * period_ns;
    write.reset_time = core_fall_time;
    write.certain = 1'b1;
    // Performed once the reset ends. The decision comes one clk_ring cycle after byte 0, by
    // which time a reset that fell just before byte 0 may already have ended.
    if (deferred) begin
      replay_q.push_back(write);
      if (!core_in_reset) apply_replays();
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
      // Random frames may write any table entry
      recip_kept = '{default: 1'b0};
      sincos_kept = '{default: 1'b0};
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

  // A set in which c of hypothesis h changes sign between the azimuths turn[h] and turn[h] + 1,
  // rising to c > 0 where rising[h] is set and falling to c <= 0 elsewhere. A displacement of length
  // R at the angle theta gives c = R sin(theta - a), which passes zero at a = theta and again,
  // the other way, at a = theta + 512.
  function automatic config_t turning_set(int turn[8], bit [7:0] rising);
    config_t set;
    for (int h = 0; h < 8; h++) begin
      bit found;
      found = 1'b0;
      for (int attempt = 0; attempt < 16 && !found; attempt++) begin
        real radius;
        real angle;
        int radial_shift;
        int earlier;
        int later;
        radius = real'(random_between(1200, 2040));
        angle = real'(turn[h] + (rising[h] ? 512 : 0)) + 0.25 + 0.005 * real'(random_below(101));
        angle = 2.0 * 3.14159265358979323846 * angle / 1024.0;
        set.east[h] = int'($floor(radius * $sin(angle) + 0.5));
        set.north[h] = int'($floor(radius * $cos(angle) + 0.5));
        geometry(turn[h] & 1023, set.east[h], set.north[h], radial_shift, earlier);
        geometry((turn[h] + 1) & 1023, set.east[h], set.north[h], radial_shift, later);
        found = rising[h] ? (earlier <= 0 && later > 0) : (earlier > 0 && later <= 0);
      end
      if (!found) fail($sformatf("bench: no displacement of hypothesis %0d that turns at azimuth %0d", h, turn[h] & 1023));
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
        #(CORE_RESET_MINIMUM * period_ns);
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

  // As bring_up, but without the table entries that an earlier test of the run left at their values
  task automatic bring_up_kept();
    int kept;
    #1;
    reset_both_minimum();
    wait_cycles(2);
    @(posedge clk_ring);
    kept = 0;
    for (int k = 0; k < 512; k++) begin
      if (recip_kept[k]) kept++;
      else ring_write(1, k, recip[k], K_TABLE);
    end
    for (int i = 0; i < 256; i++) begin
      if (!sincos_needed[i]) continue;
      if (sincos_kept[i]) kept++;
      else ring_write(2, i, sincos[i], K_TABLE);
    end
    if (kept > 0) note($sformatf("%0d table entries kept from the test before", kept));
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

  // PRIOR LEAD
  // At every processed video beat from the second sweep of a train on, the prior beats that the
  // loader has kept since the restart of the train, less the video beats up to this one. Lines
  // are numbered from the restart, so line 0 is a - 1 of the train's first sweep a, which is
  // line 1. The model's state is read at the falling clk edge, after the rising edge's updates.
  longint lead_prior = -1;       // prior beats kept, -1 while the restart is not answered
  int lead_first_sweep = -1;     // first sweep of the train in progress
  longint lead_samples = 0;
  longint lead_max = 0;
  longint lead_min = 0;
  real lead_sum = 0.0;

  always @(negedge clk) measure_prior_lead();

  function automatic void measure_prior_lead();
    expect_t item;
    longint lead;
    if (!checks_on || wild_inputs || core_in_reset || scan_mode) begin
      lead_prior = -1;
      lead_first_sweep = -1;
      return;
    end
    if (prior_taken && restart_answer_cycle == cycle) lead_prior = 1;
    else if (prior_taken && lead_prior > 0) lead_prior++;
    if (restart_phase == R_REQUESTED || !loader_loading || prior_error_due || fault_waiting) lead_prior = -1;
    if (!video_taken || !beat_processed || expect_q.size() == 0) return;
    item = expect_q[expect_q.size() - 1];
    if (item.accept_cycle != cycle) return;
    if (item.range_cell == 0 && last_copy_train) lead_first_sweep = item.sweep;
    if (lead_first_sweep < 0 || lead_prior < 0 || item.sweep - lead_first_sweep < 1) return;
    lead = lead_prior - (1024 * longint'(item.sweep - lead_first_sweep + 1) + item.range_cell + 1);
    if (lead_samples == 0 || lead > lead_max) lead_max = lead;
    if (lead_samples == 0 || lead < lead_min) lead_min = lead;
    lead_sum += lead;
    lead_samples++;
  endfunction

  function automatic void finish_run();
    if (latency_seen >= 0) $display("FIGURE latency_cycles %0d", latency_worst);
    else $display("FIGURE latency_cycles 0");
    $display("FIGURE prior_lead_beats_max %0d", lead_max);
    $display("FIGURE prior_lead_lines_mean %0.3f", (lead_samples > 0) ? lead_sum / lead_samples / 1024.0 : 0.0);
    note($sformatf("prior lead over %0d video beats from the second sweep of each train: %0d to %0d beats, mean %0.1f",
                   lead_samples, lead_min, lead_max, (lead_samples > 0) ? lead_sum / lead_samples : 0.0));
    note($sformatf("%0d records checked (%0d by value), %0d trains, %0d sweeps completed, %0d beats discarded",
                   records_checked, records_value_checked, trains_started, sweeps_completed, beats_discarded));
    note($sformatf("%0d detections with the saturation flag", detections_flagged));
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

  function automatic string golden_name(int scenario);
    return (scenario == 0) ? "A" : (scenario == 1) ? "B" : "C";
  endfunction

  function automatic int golden_first(int scenario);
    return (scenario == 0) ? 1022 : (scenario == 1) ? 254 : 510;
  endfunction

  task automatic load_golden(string name, int base);
    logic [79:0] part[4096];
    $readmemh({`VFB_TB_CASES, "/golden_", name, ".exp.hex"}, part);
    for (int k = 0; k < 4096; k++) golden_expect[base + k] = part[k];
  endtask

  function automatic config_t load_golden_set(string name);
    logic [11:0] words[17];
    config_t set;
    for (int k = 0; k < 17; k++) words[k] = 'x;
    $readmemh({`VFB_TB_CASES, "/golden_", name, ".cfg.hex"}, words);
    for (int h = 0; h < 8; h++) begin
      set.east[h] = sign12(int'(words[h]));
      set.north[h] = sign12(int'(words[8 + h]));
    end
    set.gain = int'(words[16]);
    return set;
  endfunction

  // The bench's model against the reference model's golden records
  task automatic check_model_against_golden(config_t sets[GOLDEN_SCENARIOS]);
    int mismatches;
    int maxima[3];
    logic [31:0] table_words[512];
    mismatches = 0;
    $readmemh({`VFB_TB_CASES, "/sincos.hex"}, table_words);
    for (int i = 0; i < 256; i++) if (table_words[i] !== sincos[i]) mismatches++;
    $readmemh({`VFB_TB_CASES, "/recip.hex"}, table_words);
    for (int k = 0; k < 512; k++) if (table_words[k] !== recip[k]) mismatches++;
    if (mismatches != 0) fail($sformatf("%0d table entries differ from the case files", mismatches));
    mismatches = 0;
    for (int s = 0; s < 4 * GOLDEN_SCENARIOS; s++) begin
      for (int r = 0; r < 1024; r++) begin
        int azimuth;
        logic [63:0] word;
        azimuth = (golden_first(s / 4) + s % 4) & 1023;
        word = record(azimuth, r, video_value(azimuth, r), sets[s / 4]);
        if ({detection(word), word} !== golden_expect[s * 1024 + r]) mismatches++;
      end
    end
    if (mismatches != 0)
      fail($sformatf("bench model differs from the golden records in %0d of %0d cells", mismatches, 4096 * GOLDEN_SCENARIOS));
    else note($sformatf("bench model matches all %0d golden records", 4096 * GOLDEN_SCENARIOS));

    // Scenario C must hold saturated, nearly saturated and empty maxima
    maxima = '{0, 0, 0};
    for (int k = 8192; k < 12288; k++) begin
      case (golden_expect[k][71:64])
        8'd255: maxima[0]++;
        8'd254: maxima[1]++;
        8'd0: maxima[2]++;
        default: ;
      endcase
    end
    note($sformatf("golden case C: %0d maxima of 255, %0d of 254, %0d of 0", maxima[0], maxima[1], maxima[2]));
    if (maxima[0] == 0 || maxima[1] == 0 || maxima[2] == 0) fail("golden case C lacks a maximum of 255, 254 or 0");
  endtask

  task automatic test_golden();
    config_t sets[GOLDEN_SCENARIOS];
    config_t set_a;
    config_t set_b;
    config_t set_c;
    longint flagged_before;
    vfb_tb_model::prior_offset = 0;
    vfb_tb_model::video_offset = 0;
    load_golden("a", 0);
    load_golden("b", 4096);
    load_golden("c", 8192);
    set_a = load_golden_set("a");
    set_b = load_golden_set("b");
    set_c = load_golden_set("c");
    sets = '{set_a, set_b, set_c};
    check_model_against_golden(sets);
    need_azimuths(1022, 4);
    need_azimuths(254, 4);
    need_azimuths(510, 4);
    flagged_before = detections_flagged;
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
    wait_sweeps(3);
    wait_cell(100);
    configure(set_c);
    push_sweep(700, 1023, 1024);
    wait_sweeps(1);
    golden_next = 8;
    for (int k = 0; k < 4; k++) push_sweep(510 + k, 1023, 1024);
    wait_video_drained();
    if (sweeps_completed != 12) fail($sformatf("%0d of 12 golden sweeps completed", sweeps_completed));
    foreach (sweeps[k]) if (sweeps[k].golden >= 0 && sweeps[k].records != 1024)
      fail($sformatf("golden sweep %0d gave %0d records", sweeps[k].golden, sweeps[k].records));
    if (detections_flagged == flagged_before) fail("no detection of the golden trains had the saturation flag");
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
    core_reset_pulse(CORE_RESET_MINIMUM);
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
      core_reset_pulse(CORE_RESET_MINIMUM);
      wait_ring_quiet();
    end
    for (int i = 0; i < 4; i++) begin
      ring_write(2, (first + 4 + i) & 255, sincos[(first + 4 + i) & 255], K_TABLE);
      wait_ring_quiet();
      @(posedge clk);
      #2;
      core_reset_pulse(CORE_RESET_MINIMUM);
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
    core_reset_pulse(CORE_RESET_MINIMUM);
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
      // Keep the reset off clk_ring edges, where the bench would race it. At 7 ns one offset
      // lands on an edge.
      #(2.0 + offset * period_ns);
      if (near_ring_edge($realtime)) #1;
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
    int turns[8];
    bit [7:0] rising;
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
    // c changes sign in every bank between the first two sweeps after the resets, and back again
    // with the set that the second sweep copies
    rising = 8'(random32());
    turns = '{first, first, first, first, first, first, first, first};
    set = turning_set(turns, rising);
    configure(set);
    push_junk(3);
    for (int k = 0; k < 3; k++) push_sweep((first + k) & 1023, 1023, 1024);
    wait_trains(1);
    ring_write_set(signed_set((first + 2) & 1023, 2, ~rising, random_between(-1300, 1300)));
    ring_commit();
    wait_video_drained();
    if (sweeps_completed != 3) fail($sformatf("%0d of 3 sweeps completed", sweeps_completed));
  endtask

  task automatic test_framing();
    int first;
    int turns[8];
    bit [7:0] rising;
    config_t set;
    first = random_below(1024);
    need_azimuths(first, 14);
    bring_up();
    // c changes sign in every bank next to an error, between sweeps that one train loads: before
    // the skip and the repeat, around the early and the missing TLAST, before the one-beat sweep
    rising = 8'(random32());
    turns = '{first + 1, first + 5, first + 6, first + 8, first + 11, first + 4, first + 7, first + 9};
    set = turning_set(turns, rising);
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
    // The last train turns every bank the other way, with a set that the one-beat sweep copies
    turns = '{first + 12, first + 13, first + 12, first + 13, first + 12, first + 13, first + 12, first + 13};
    configure(turning_set(turns, ~rising));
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

  // STATUS CLEAR AGAINST A NEW ERROR
  // A STATUS clear performed at clk edge C against an error whose flag is set at clk edge S, with S
  // from C - 2 to C + 2 for VFRAME (early TLAST), AZIM (wrong azimuth on a sweep's first beat) and
  // PFRAME (early prior TLAST). The flag must stay set when S is C or later. Every trial starts a
  // train, and the beat that shows the error is released one clk cycle before the edge at which it
  // must be accepted. A delay seen between release and acceptance is taken off the next trial.
  localparam int CLEAR_SPAN = 2;

  task automatic clear_trial(int flag, int azimuth, int wanted, int lag, output int step, output int delay);
    int errors;
    real drive_time;
    real first_edge;
    real last_edge;
    real aim;
    real accept_time;
    real set_time;
    int expected;
    case (flag)
      F_VFRAME: errors = framing_errors;
      F_AZIM: errors = azimuth_errors;
      default: errors = prior_errors;
    endcase
    push_sweep(azimuth, 1023, 1024);
    if (flag == F_AZIM) begin
      push_sweep(azimuth, 1, 2);
      wait_cell(1000);
      do begin
        @(posedge clk);
        #0.5;
      end while (sequencer_state != S_BOUNDARY);
      video_hold = 1'b1;
    end else begin
      wait_cell(120);
    end

    // Byte 0 is sampled at the next ring edge and driven on eight edges later
    wait_ring_quiet();
    @(posedge clk_ring);
    #0.1;
    drive_time = $realtime - 0.1 + 9.0 * ring_period;
    ring_status_clear(1 << flag);
    first_edge = clk_edge_after(drive_time - EDGE_TOLERANCE, 3);
    last_edge = clk_edge_after(drive_time + EDGE_TOLERANCE, 3);
    aim = clk_edge_after(drive_time, 3) + (wanted - 2 - lag) * period_ns;
    while ($realtime < aim - 1.5 * period_ns) @(posedge clk);
    #0.5;
    case (flag)
      F_VFRAME: begin
        int index;
        index = video_tvalid ? 1 : 0;
        video_q[index].last = 1'b1;
        while (video_q.size() > index + 1) void'(video_q.pop_back());
      end
      F_AZIM: video_hold = 1'b0;
      default: begin
        store_inject = 1;
        store_inject_cell = (prior_tvalid && !prior_taken) ? store_cell + 1 : store_cell;
      end
    endcase

    // Edge that accepts the beat with the error
    do begin
      @(posedge clk);
      #0.5;
    end while ((flag == F_VFRAME ? framing_errors : flag == F_AZIM ? azimuth_errors : prior_errors) == errors &&
               $realtime < aim + 100.0 * period_ns);
    accept_time = $realtime - 0.5;
    if (flag == F_PFRAME) accept_time = prior_error_time;
    if ($realtime >= aim + 100.0 * period_ns) begin
      fail($sformatf("STATUS clear trial of flag %0d: no error within 100 clk cycles", flag));
      store_inject = 0;
      video_hold = 1'b0;
    end
    // A prior error ends the sweep in a discard, which a TLAST a few beats later cuts short
    if (flag == F_PFRAME && video_q.size() > 5) begin
      video_q[4].last = 1'b1;
      while (video_q.size() > 5) void'(video_q.pop_back());
    end
    wait_video_drained();
    wait_cycles(40);
    ring_status_read();
    wait_ring_quiet();
    wait_ring_cycles(8);

    set_time = accept_time + 2.0 * period_ns;
    step = int'((set_time - clk_edge_after(drive_time, 3)) / period_ns);
    delay = int'((accept_time - aim) / period_ns);
    expected = (set_time >= last_edge - period_ns / 4.0) ? 1 : (set_time < first_edge - period_ns / 4.0) ? 0 : 2;
    if (expected != 2 && status_read_expect[flag] != expected)
      fail($sformatf("bench: STATUS model expects flag %0d at %0d, the clear rule gives %0d (set %0d clk cycles after the clear)",
                     flag, status_read_expect[flag], expected, step));
    if (expected != 2 && ((status_read_value >> flag) & 1) != expected)
      note($sformatf("the read above closes the trial of flag %0d set %0d clk cycles after the clear (byte 0 at %0.1f ns)",
                     flag, step, drive_time));
    if (expected == 2) step = -100;
    if (verbose)
      note($sformatf("flag %0d set %0d clk cycles after the clear (byte 0 at %0.1f ns): read %0d, expected %0d",
                     flag, step, drive_time, (status_read_value >> flag) & 1, expected));
  endtask

  task automatic clear_against_error(int azimuth);
    int tried[3][2 * CLEAR_SPAN + 1];
    int either;
    string line;
    either = 0;
    for (int flag = 0; flag < 3; flag++)
      for (int k = 0; k <= 2 * CLEAR_SPAN; k++) tried[flag][k] = 0;
    for (int flag = F_VFRAME; flag <= F_PFRAME; flag++) begin
      int lag;
      lag = 0;
      for (int wanted = -CLEAR_SPAN; wanted <= CLEAR_SPAN; wanted++) begin
        for (int attempt = 0; attempt < 3 && tried[flag][wanted + CLEAR_SPAN] == 0; attempt++) begin
          int step;
          clear_trial(flag, azimuth, wanted, lag, step, lag);
          if (step == -100) either++;
          else if (step >= -CLEAR_SPAN && step <= CLEAR_SPAN) tried[flag][step + CLEAR_SPAN]++;
        end
      end
    end
    for (int flag = F_VFRAME; flag <= F_PFRAME; flag++) begin
      line = "";
      for (int k = 0; k <= 2 * CLEAR_SPAN; k++) line = {line, $sformatf(" %0d", tried[flag][k])};
      note($sformatf("STATUS clear against a new error, flag %0d, trials with the set %0d to %0d clk cycles after the clear:%s",
                     flag, -CLEAR_SPAN, CLEAR_SPAN, line));
      for (int k = 0; k <= 2 * CLEAR_SPAN; k++)
        if (tried[flag][k] == 0) fail($sformatf("no STATUS clear trial of flag %0d with the set %0d clk cycles after the clear and one outcome",
                                               flag, k - CLEAR_SPAN));
    end
    note($sformatf("%0d clear trials near a clk edge took either outcome", either));
  endtask

  task automatic test_ring();
    int first;
    int turns[8];
    bit [7:0] rising;
    config_t set;
    frame_t frame;
    first = random_below(1024);
    // The last sweeps repeat azimuth first + 12, and at each of them the geometry reads the
    // entry of the predicted azimuth first + 13.
    need_azimuths(first, 13);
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

    // Configuration back to back, then traffic that checks nothing stray was written. c changes
    // sign in every bank between sweeps that one train loads, next to the early TLAST, the azimuth
    // skip, the prior framing error and the STATUS clears.
    rising = 8'(random32());
    turns = '{first, first + 1, first + 2, first + 4, first + 10, first + 11, first + 12, first + 1};
    set = turning_set(turns, rising);
    configure(set);
    // The set written again after the core reset below turns every bank the other way
    turns = '{first + 5, first + 6, first + 7, first + 8, first + 5, first + 6, first + 7, first + 8};
    set = turning_set(turns, ~rising);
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
    int turns[8];
    bit [7:0] rising;
    config_t set;
    first = random_below(1024);
    need_azimuths(first, 12);
    bring_up();
    // c changes sign in every bank between two of the sweeps around the framing errors. Each train
    // loads the sweep after its last, so every pair of neighbouring sweeps is compared. Rising and
    // falling banks alternate, so some bank has c <= 0 in every sweep and waits for the late line
    // that takes the missing TLAST.
    rising = 8'h55;
    turns = '{first + 1, first + 2, first + 3, first + 4, first + 5, first + 6, first + 7, first + 8};
    set = turning_set(turns, rising);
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
  // Unless the run sets its own ring period, clk_ring runs at 40.3 ns in this test, so byte 0 of
  // successive writes meets clk at every phase. Each reset offset is tried with byte 0 in three
  // different eighths of the clk cycle, and only where every edge that decides the outcome is
  // clear of the other clock.
  localparam int CROSSING_FIRST = -26;
  localparam int CROSSING_LAST = 40;
  localparam int CROSSING_PHASES = 3;
  localparam real CROSSING_MARGIN = 0.5;

  int crossing_seen[CROSSING_LAST - CROSSING_FIRST + 1];   // eighths of clk seen, one bit each
  string crossing_trials[CROSSING_LAST - CROSSING_FIRST + 1];

  // clk_ring takes the new period from its next rising edge on
  task automatic set_ring_period(real period);
    real next_rise;
    if ($realtime == 0.0) begin
      ring_period = period;
      return;
    end
    @(negedge clk_ring);
    #1;
    next_rise = $realtime - 1.0 + ring_period / 2.0;
    ring_period = period;
    ring_phase_ns = next_rise - ring_period / 2.0;
  endtask

  function automatic bit near_ring_edge_by(real t, real margin);
    return next_ring_edge(t - margin) <= t + margin;
  endfunction

  // rst_n asserted offset clk cycles after the first clk edge at or after the clk_ring edge
  // that drives byte 0 on, plus 2 ns, and kept clear of clk_ring edges
  function automatic real crossing_reset_time(real drive_time, int offset);
    real first_edge;
    real reset_time;
    first_edge = period_ns / 2.0 + period_ns * $ceil((drive_time - period_ns / 2.0) / period_ns);
    reset_time = first_edge + 2.0 + offset * period_ns;
    if (near_ring_edge_by(reset_time, CROSSING_MARGIN)) reset_time += 1.0;
    return reset_time;
  endfunction

  // The release of rst_n and the core's first look at the request after the reset must be clear
  // of clk_ring edges too, as must be the fall of the request.
  function automatic bit crossing_exact(real drive_time, int offset);
    real reset_time;
    real rise_time;
    real sample;
    real request_fall;
    reset_time = crossing_reset_time(drive_time, offset);
    rise_time = reset_time + CORE_RESET_MINIMUM * period_ns;
    sample = next_clk_edge(rise_time) + 2.0 * period_ns;
    request_fall = next_ring_edge(next_clk_edge(drive_time) + 2.0 * period_ns) + 2.0 * ring_period;
    if (near_ring_edge_by(reset_time, CROSSING_MARGIN) || near_ring_edge_by(rise_time, CROSSING_MARGIN)) return 0;
    return sample < request_fall - CROSSING_MARGIN || sample > request_fall + CROSSING_MARGIN;
  endfunction

  function automatic int crossing_count(int offset);
    int count;
    count = 0;
    for (int k = 0; k < 8; k++) count += (crossing_seen[offset - CROSSING_FIRST] >> k) & 1;
    return count;
  endfunction

  // Returns just after a clk_ring edge at which a frame pushed into the quiet ring drives its
  // byte 0 on in an eighth of clk that the offset still needs. After 100 edges without one the
  // trial takes a phase already seen, and the count of phases fails the run.
  task automatic wait_crossing_phase(int offset);
    longint limit;
    limit = ring_cycle + 100;
    forever begin
      real drive_time;
      @(posedge clk_ring);
      #2;
      drive_time = next_drive_time();
      if (crossing_exact(drive_time, offset) && (crossing_count(offset) >= CROSSING_PHASES || ring_cycle > limit ||
          !crossing_seen[offset - CROSSING_FIRST][phase_bin(drive_time)])) return;
    end
  endtask

  task automatic reset_across_next_frame(int offset, output real drive_time, output real reset_time);
    longint sent;
    real expected_drive;
    expected_drive = next_drive_time();
    sent = last_frame_edge;
    while (last_frame_edge == sent) @(posedge clk_ring);
    drive_time = $realtime + 8.0 * ring_period;
    if (drive_time > expected_drive + 0.1 || drive_time < expected_drive - 0.1)
      fail($sformatf("bench: byte 0 driven on at %0.3f ns, expected at %0.3f ns", drive_time, expected_drive));
    crossing_seen[offset - CROSSING_FIRST] |= 1 << phase_bin(drive_time);
    reset_time = crossing_reset_time(drive_time, offset);
    #(reset_time - $realtime);
    core_reset_pulse(CORE_RESET_MINIMUM);
  endtask

  // Place of byte 0's clk_ring edge E against a reset of the minimum length. A fall before E
  // puts E at the first, second or third clk_ring edge after it, later up to the second edge
  // after the rise, or after that. A fall at or after E lies within one clk_ring cycle of it,
  // or later.
  localparam int X_FIRST = 0;
  localparam int X_SECOND = 1;
  localparam int X_THIRD = 2;
  localparam int X_HELD = 3;
  localparam int X_RELEASED = 4;
  localparam int X_NEXT_CYCLE = 5;
  localparam int X_LATER = 6;
  localparam int X_CLASSES = 7;

  int crossing_class_commits[X_CLASSES];
  int crossing_class_tables[X_CLASSES];

  function automatic string crossing_class_name(int place);
    case (place)
      X_FIRST: return "E at F1";
      X_SECOND: return "E at F2";
      X_THIRD: return "E at F3";
      X_HELD: return "E from F4 to U2";
      X_RELEASED: return "E after U2";
      X_NEXT_CYCLE: return "fall within E + 1";
      default: return "fall after E + 1";
    endcase
  endfunction

  function automatic int crossing_class(real drive_time, real reset_time);
    real first_edge;
    if (reset_time >= drive_time) return (reset_time < drive_time + ring_period) ? X_NEXT_CYCLE : X_LATER;
    first_edge = next_ring_edge(reset_time);
    if (drive_time < first_edge + ring_period / 2.0) return X_FIRST;
    if (drive_time < first_edge + 1.5 * ring_period) return X_SECOND;
    if (drive_time < first_edge + 2.5 * ring_period) return X_THIRD;
    if (drive_time < next_ring_edge(reset_time + CORE_RESET_MINIMUM * period_ns) + 1.5 * ring_period) return X_HELD;
    return X_RELEASED;
  endfunction

  // The acknowledge rule at a core reset, apart from the bench's model: refused from F3 up to
  // U2, and otherwise taken. Only a write whose fall came more than one clk_ring cycle after E
  // was performed before the reset alone, so only then is a commit gone after it.
  function automatic void check_crossing_rule(int place, bit refused, bit commit);
    bit refuse;
    refuse = (place == X_THIRD || place == X_HELD);
    if (refused != refuse)
      fail($sformatf("%s write with %s: %s, the acknowledge rule gives %s", commit ? "commit" : "table",
                     crossing_class_name(place), refused ? "refused" : "taken", refuse ? "refused" : "taken"));
    if (commit && status_read_expect[F_COMMITTED] != ((place == X_LATER) ? 0 : 1))
      fail($sformatf("bench: COMMITTED expected %0d after a commit with %s", status_read_expect[F_COMMITTED],
                     crossing_class_name(place)));
  endfunction

  task automatic test_reset_crossing();
    localparam int SINCOS_TRIALS = 6;
    int first;
    int base;
    int outcome[3];
    int refused;
    int visible;
    int sparse;
    int unsigned old_recip[int];
    int sincos_offsets[SINCOS_TRIALS];
    config_t set;
    real drive_time;
    real reset_time;
    string classes;
    first = random_below(1024);
    need_azimuths(first, SINCOS_TRIALS + 1);
    if (!$test$plusargs("ring_period_ns")) set_ring_period(RING_NOMINAL + 0.3);
    note($sformatf("clk_ring at %0.3f ns", ring_period));
    for (int k = 0; k <= CROSSING_LAST - CROSSING_FIRST; k++) begin
      crossing_seen[k] = 0;
      crossing_trials[k] = "";
    end
    for (int k = 0; k < X_CLASSES; k++) begin
      crossing_class_commits[k] = 0;
      crossing_class_tables[k] = 0;
    end
    bring_up();
    ring_random_idle = 1'b1;

    // A commit crossing into the core, reset in each clk cycle from 26 before its byte 0 is
    // driven on, when the ring's copy of the reset is released before byte 0, to forty after,
    // when its acknowledge is back and the crossing idle, in two rounds. COMMITTED afterwards
    // shows whether the commit was performed after the reset.
    outcome = '{0, 0, 0};
    refused = 0;
    for (int round = 0; round < 2; round++) begin
      for (int offset = CROSSING_FIRST; offset <= CROSSING_LAST; offset++) begin
        int refusals;
        int place;
        string result;
        if (commit_open || commit_uncertain) begin
          @(posedge clk);
          #2;
          core_reset_pulse(CORE_RESET_MINIMUM);
        end
        wait_ring_quiet();
        wait_ring_cycles(4);
        wait_crossing_phase(offset);
        refusals = ring_refusals;
        ring_commit();
        reset_across_next_frame(offset, drive_time, reset_time);
        wait_ring_quiet();
        if (ring_refusals != refusals) refused++;
        wait_ring_cycles(4);
        ring_status_read();
        wait_ring_quiet();
        wait_ring_cycles(8);
        outcome[status_read_expect[F_COMMITTED]]++;
        place = crossing_class(drive_time, reset_time);
        crossing_class_commits[place]++;
        check_crossing_rule(place, ring_refusals != refusals, 1'b1);
        result = (ring_refusals != refusals) ? "refused" : (status_read_expect[F_COMMITTED] == 1) ? "set" :
                 (status_read_expect[F_COMMITTED] == 0) ? "clear" : "either";
        crossing_trials[offset - CROSSING_FIRST] = {crossing_trials[offset - CROSSING_FIRST],
                                                    $sformatf(" %0d:%s", phase_bin(drive_time), result)};
        if (verbose)
          note($sformatf("commit with reset %0d clk cycles after byte 0: COMMITTED %0d, expected %0d",
                         offset, status_read_value[F_COMMITTED], status_read_expect[F_COMMITTED]));
      end
    end
    note($sformatf("commit against a core reset: %0d refused, COMMITTED %0d times required set, %0d times required clear, %0d times either",
                   refused, outcome[1], outcome[0], outcome[2]));
    if (refused == 0 || outcome[0] == 0 || outcome[1] == 0)
      fail("the commit trials did not reach a refusal, a replay and a completed write");
    if (outcome[2] != 0) fail("a commit trial had no single outcome");
    @(posedge clk);
    #2;
    core_reset_pulse(CORE_RESET_MINIMUM);

    // Reciprocal and sine/cosine writes with new values, reset the same way. Every write
    // must be in its table afterwards, and no other entry changed.
    base = random_below(512);
    for (int offset = CROSSING_FIRST; offset <= CROSSING_LAST; offset++) begin
      int entry;
      int refusals;
      int place;
      entry = (base + 5 * (offset - CROSSING_FIRST)) & 511;
      old_recip[entry] = recip[entry];
      wait_ring_quiet();
      wait_ring_cycles(4);
      wait_crossing_phase(offset);
      refusals = ring_refusals;
      ring_write(1, entry, changed_recip(entry), K_TABLE);
      reset_across_next_frame(offset, drive_time, reset_time);
      wait_ring_quiet();
      place = crossing_class(drive_time, reset_time);
      crossing_class_tables[place]++;
      check_crossing_rule(place, ring_refusals != refusals, 1'b0);
      crossing_trials[offset - CROSSING_FIRST] = {crossing_trials[offset - CROSSING_FIRST],
                                                  $sformatf(" %0d:table", phase_bin(drive_time))};
    end
    sincos_offsets = '{-3, 0, 2, 5, 12, 17};
    for (int k = 0; k < SINCOS_TRIALS; k++) begin
      int entry;
      entry = (first + k) & 255;
      wait_ring_quiet();
      wait_ring_cycles(4);
      wait_crossing_phase(sincos_offsets[k]);
      ring_write(2, entry, changed_sincos(entry), K_TABLE);
      reset_across_next_frame(sincos_offsets[k], drive_time, reset_time);
    end
    wait_ring_quiet();

    // Phases of byte 0 by reset offset, with the outcome of each commit
    sparse = 0;
    for (int offset = CROSSING_FIRST; offset <= CROSSING_LAST; offset++) begin
      note($sformatf("reset offset %0d: %0d phases,%s", offset, crossing_count(offset), crossing_trials[offset - CROSSING_FIRST]));
      if (crossing_count(offset) < CROSSING_PHASES) sparse++;
    end
    if (sparse > 0) fail($sformatf("%0d reset offsets saw byte 0 in fewer than %0d eighths of clk", sparse, CROSSING_PHASES));

    // Every place of E against the reset, for commits and for table writes
    classes = "";
    for (int k = 0; k < X_CLASSES; k++)
      classes = {classes, $sformatf("%s%s %0d/%0d", (k > 0) ? ", " : " ", crossing_class_name(k),
                                    crossing_class_commits[k], crossing_class_tables[k])};
    note({"writes against a core reset by place of E, commits/table writes:", classes});
    for (int k = 0; k < X_CLASSES; k++)
      if (crossing_class_commits[k] == 0 || crossing_class_tables[k] == 0)
        fail($sformatf("no commit or no table write with %s", crossing_class_name(k)));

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
        int target;
        // Cell that the video reaches at clk edge target after byte 0, up to 24 edges either side.
        // A third of these put a cell of the entry on edge 4 or 9, the last edges that must give
        // the old and the new value.
        target = chance(33) ? (chance(50) ? LAND_FIRST - 1 : LAND_LAST) : random_between(-24, 24);
        range_cell = sequencer_cell + int'((clk_edge_after(next_drive_time(), target) - next_clk_edge($realtime)) / period_ns);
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
    string edges;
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
    edges = "";
    for (int k = 0; k < 12; k++) edges = {edges, $sformatf(" %0d:%0d/%0d", k, recip_edge_reads[k], recip_edge_distinct[k])};
    note({"reciprocal reads by clk edge after byte 0 of the change, reads/exact reads that the other value would change:", edges});
    note($sformatf("sine/cosine sweeps next to a change: %0d before it, %0d after it, %0d inside its window (%0d and %0d records differ with the other value)",
                   sincos_reads[T_OLD], sincos_reads[T_NEW], sincos_reads[T_EITHER], sincos_distinct[T_OLD], sincos_distinct[T_NEW]));
    if (recip_distinct[T_OLD] == 0 || recip_distinct[T_NEW] == 0 || recip_reads[T_EITHER] == 0)
      fail("no reciprocal read before and after a change that would show the other value, or none inside a window");
    if (recip_edge_distinct[LAND_FIRST - 1] == 0 || recip_edge_distinct[LAND_LAST] == 0)
      fail($sformatf("no reciprocal read at clk edge %0d or %0d after byte 0 that the other value would show",
                     LAND_FIRST - 1, LAND_LAST));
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
  // TRAIN RESTARTS WHILE THE SIDE ROLE FETCHES
  // ======================================================================

  // A set whose c has the sign asked for in each hypothesis, clear of zero, at the azimuths first
  // to first + span - 1, and whose d lies near the shift given in every hypothesis. Turning (d, c) by
  // the azimuth gives (e, n).
  function automatic config_t signed_set(int first, int span, bit [7:0] positive, int shift);
    config_t set;
    real angle;
    angle = 2.0 * 3.14159265358979323846 * real'(first + span / 2) / 1024.0;
    for (int h = 0; h < 8; h++) begin
      bit found;
      found = 1'b0;
      for (int attempt = 0; attempt < 16 && !found; attempt++) begin
        int radial;
        int lateral;
        radial = shift + random_between(-96, 96);
        lateral = random_between(200, 1400);
        if (!positive[h]) lateral = -lateral;
        set.east[h] = int'($floor(radial * $sin(angle) + lateral * $cos(angle) + 0.5));
        set.north[h] = int'($floor(radial * $cos(angle) - lateral * $sin(angle) + 0.5));
        found = set.east[h] >= -2048 && set.east[h] <= 2047 && set.north[h] >= -2048 && set.north[h] <= 2047;
        for (int k = 0; k < span; k++) begin
          int radial_shift;
          int coeff;
          geometry((first + k) & 1023, set.east[h], set.north[h], radial_shift, coeff);
          if (positive[h] ? coeff <= 0 : coeff >= 0) found = 1'b0;
        end
      end
      if (!found) fail($sformatf("bench: no displacement of hypothesis %0d with the sign asked for", h));
    end
    set.gain = random_between(16, 160);
    return set;
  endfunction

  task automatic wait_trains(int count);
    longint limit;
    limit = cycle + 40000;
    while (trains_started < count) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("train %0d never started", count));
        finish_run();
      end
    end
  endtask

  localparam int RESTART_EARLY_TLAST = 0;
  localparam int RESTART_AZIMUTH = 1;
  localparam int RESTART_PRIOR = 2;
  localparam int RESTART_PRIOR_BETWEEN = 3;   // the faulty prior beat while the video waits between sweeps

  typedef struct {
    int kind;
    int azimuth;
    int position;       // cell of the early TLAST, or of the faulty prior beat
    int phase;          // prior cell modulo 16 at which the next train's first beat is offered, -1 at once
    int video_bubble;   // from 16 cells before the early TLAST
    bit [7:0] positive; // hypotheses with c > 0
    int shift;          // d of every hypothesis, give or take 1.5 cells
  } restart_trial_t;

  // A full first sweep, then the sweep in which the train ends
  function automatic void push_restart_trial(restart_trial_t trial);
    push_sweep(trial.azimuth, 1023, 1024);
    case (trial.kind)
      RESTART_EARLY_TLAST: push_sweep((trial.azimuth + 1) & 1023, trial.position, trial.position + 1);
      RESTART_AZIMUTH: push_sweep((trial.azimuth + 201) & 1023, 0, 1);
      RESTART_PRIOR: push_sweep((trial.azimuth + 1) & 1023, trial.position + 300, trial.position + 301);
      default: ;
    endcase
  endfunction

  // The map store holds back line a + 1 of each train's second sweep until that sweep is due, so
  // where c < 0 the side role fetches each word of the line as it is written and is still fetching
  // when the train ends. The early TLASTs fall at every cell position modulo 16, and the next
  // train's first beat comes at every prior cell modulo 16, which puts the flush at its start at
  // every distance from the last side fetch.
  task automatic test_restart_side();
    localparam int EARLY = 16;
    localparam int TRIALS = EARLY + 4;
    restart_trial_t trials[TRIALS];
    int first;
    int residue;
    first = random_below(1024);
    need_azimuths(first, 3 * TRIALS + 2);

    // PLAN
    // The first eight early TLASTs have no video bubbles and c < 0 in every bank, so each distance
    // occurs once in every bank whatever the bubbles of the others do.
    residue = 0;
    for (int t = 0; t < TRIALS; t++) begin
      restart_trial_t trial;
      trial.azimuth = (first + 3 * t) & 1023;
      trial.phase = -1;
      trial.video_bubble = 0;
      trial.positive = 8'h00;
      trial.shift = random_between(-1300, 1300);
      if (t == 5 || t == 11) begin
        trial.kind = RESTART_AZIMUTH;
        trial.position = 0;
        if (t == 11) begin
          trial.phase = random_below(16);
          trial.positive = 8'hf0;
        end
      end else if (t == 8 || t == 17) begin
        trial.kind = (t == 8) ? RESTART_PRIOR : RESTART_PRIOR_BETWEEN;
        trial.position = random_between(112, 180);
        if (t == 17) trial.positive = 8'hff;
      end else begin
        trial.kind = RESTART_EARLY_TLAST;
        trial.position = 48 + 16 * random_between(0, 5) + residue;
        trial.phase = residue;
        if (residue >= 8) trial.video_bubble = random_between(5, 25);
        if (residue == 12) trial.positive = 8'h55;
        if (residue == 15) trial.positive = 8'haa;
        residue++;
      end
      trials[t] = trial;
    end

    bring_up_kept();
    configure(signed_set(trials[0].azimuth, 3, trials[0].positive, trials[0].shift));
    push_junk(1);
    push_restart_trial(trials[0]);
    for (int t = 0; t < TRIALS; t++) begin
      restart_trial_t trial;
      int completed;
      trial = trials[t];
      if (verbose) note($sformatf("restart trial %0d: kind %0d, cell %0d, phase %0d, video bubbles %0d%%, c > 0 in %h",
                                  t, trial.kind, trial.position, trial.phase, trial.video_bubble, trial.positive));
      wait_trains(t + 1);
      completed = sweeps_completed;
      store_hold = 1'b1;

      // Next train's set
      if (t + 1 < TRIALS) begin
        ring_write_set(signed_set(trials[t + 1].azimuth, 3, trials[t + 1].positive, trials[t + 1].shift));
        ring_commit();
        wait_ring_quiet();
      end
      if (sweeps_completed != completed) fail("bench: the ring writes outlasted the train's first sweep");
      wait_sweeps(1);
      store_hold = 1'b0;
      if (trial.kind == RESTART_PRIOR) begin
        store_inject = 3;
        store_inject_cell = trial.position;
      end
      // The second sweep arrives after the error and is discarded whole
      if (trial.kind == RESTART_PRIOR_BETWEEN) begin
        store_inject = 4;
        store_inject_cell = trial.position;
        wait_prior_errors(prior_errors + 1);
        push_sweep((trial.azimuth + 1) & 1023, trial.position + 300, trial.position + 301);
      end
      if (trial.video_bubble > 0) begin
        wait_cell(trial.position - 16);
        video_bubble = trial.video_bubble;
      end

      // Next train, offered once the sequencer may start it
      if (t + 1 < TRIALS) begin
        if (trial.phase >= 0) begin
          longint limit;
          while (video_q.size() > 0) @(posedge clk);
          wait_cycles(12);
          limit = cycle + 64;
          while (store_cell % 16 != trial.phase && cycle < limit) @(posedge clk);
          if (cycle >= limit) fail("bench: the prior stream stopped before the next train");
        end
        push_restart_trial(trials[t + 1]);
        while (restart_phase != R_REQUESTED) @(posedge clk);
      end else begin
        wait_video_drained();
      end
      video_bubble = 0;
      if (store_inject != 0) fail("bench: the map store found no place for its framing error");
      store_inject = 0;
    end

    note($sformatf("%0d restarts: %0d after an early TLAST, 2 after an azimuth error, 2 after a prior framing error, one of them between sweeps",
                   TRIALS, EARLY));
    if (trains_started != TRIALS) fail($sformatf("%0d trains started, expected %0d", trains_started, TRIALS));
    if (azimuth_errors != 2) fail($sformatf("%0d azimuth errors, expected 2", azimuth_errors));
    if (prior_errors != 2) fail($sformatf("%0d prior framing errors, expected 2", prior_errors));
  endtask

  // ======================================================================
  // AZIMUTH ERROR AT THE FIRST BEAT OF A TRAIN'S SECOND SWEEP
  // ======================================================================

  // The word offset k / 8 of a hypothesis's sweep at an azimuth, with k = floor(-d / 64)
  function automatic int word_offset(int azimuth, config_t set, int h);
    int radial_shift;
    int coeff;
    geometry(azimuth & 1023, set.east[h], set.north[h], radial_shift, coeff);
    return (-radial_shift) >>> 9;
  endfunction

  // The start after such an error flushes both parameter sets of every bank while set 1 still holds
  // the ended train's first sweep, which has the same sweep number as the new train's first sweep.
  // Each new train starts far away in azimuth, where k / 8 differs in every hypothesis, so a set
  // that outlived the flush would put words of the old offset into its records. The trains vary
  // the discard after the error, the pause before the next train and the map store's answer.
  task automatic test_azimuth_restart();
    localparam int TRAINS = 6;
    int distances[TRAINS];
    int azimuths[TRAINS];
    int first;
    config_t set;
    bit apart;
    first = random_below(1024);
    distances = '{0, 512, 64, 576, 200, 700};
    for (int i = 0; i < TRAINS; i++) begin
      azimuths[i] = (first + distances[i]) & 1023;
      need_azimuths(azimuths[i], 2);
    end

    // Radial motion near the first azimuth, so that d is large and changes sign across the turn
    apart = 1'b0;
    for (int attempt = 0; attempt < 16 && !apart; attempt++) begin
      for (int h = 0; h < 8; h++) begin
        real radius;
        real angle;
        radius = real'(random_between(1400, 2000));
        angle = 2.0 * 3.14159265358979323846 * real'(first + random_between(-40, 40)) / 1024.0;
        set.east[h] = int'($floor(radius * $sin(angle) + 0.5));
        set.north[h] = int'($floor(radius * $cos(angle) + 0.5));
      end
      set.gain = random_between(16, 160);
      apart = 1'b1;
      for (int i = 1; i < TRAINS; i++)
        for (int h = 0; h < 8; h++)
          if (word_offset(azimuths[i - 1], set, h) == word_offset(azimuths[i], set, h)) apart = 1'b0;
    end
    if (!apart) fail("bench: no set whose word offset changes from train to train in every hypothesis");

    bring_up_kept();
    configure(set);
    push_junk(1);
    // Second sweeps, each with a wrong azimuth
    for (int i = 0; i < TRAINS; i++) begin
      int wrong;
      push_sweep(azimuths[i], 1023, 1024);
      if (i + 1 == TRAINS) break;
      wait_trains(i + 1);
      wrong = (i % 2 == 0) ? azimuths[i + 1] : (azimuths[i] + 300) & 1023;
      store_delay_low = 0;
      store_delay_high = 0;
      case (i)
        0: push_sweep(wrong, 0, 1);
        1: begin
          push_sweep(wrong, 39, 40);
          store_delay_low = 300;
          store_delay_high = 600;
        end
        2: push_sweep(wrong, 0, 1);
        3: begin
          wait_sweeps(1);
          wait_cycles(random_between(50, 150));
          push_sweep(wrong, 99, 100);
        end
        default: begin
          push_sweep(wrong, 0, 1);
          store_delay_low = 1;
          store_delay_high = 60;
        end
      endcase
      while (video_q.size() > 0) @(posedge clk);
      if (i == 2) wait_cycles(random_between(100, 300));
    end
    wait_video_drained();
    if (trains_started != TRAINS) fail($sformatf("%0d trains started, expected %0d", trains_started, TRAINS));
    if (sweeps_completed != TRAINS) fail($sformatf("%0d sweeps completed, expected %0d", sweeps_completed, TRAINS));
    if (azimuth_errors != TRAINS - 1) fail($sformatf("%0d azimuth errors, expected %0d", azimuth_errors, TRAINS - 1));
    if (framing_errors != 3) fail($sformatf("%0d framing errors, expected 3", framing_errors));
  endtask

  // ======================================================================
  // PRIOR STREAM AHEAD OF A SLOW VIDEO
  // ======================================================================

  int prior_lead_most;       // lines from the sweep in progress to the prior beat offered
  longint prior_held_cycles; // prior beats offered and held off during sweeps

  task automatic watch_prior_lead();
    while (!video_done) begin
      @(posedge clk);
      if (sequencer_state == S_SWEEP && prior_tvalid === 1'b1) begin
        int lead;
        lead = (store_line - sequencer_azimuth) & 1023;
        if (lead < 8 && lead > prior_lead_most) prior_lead_most = lead;
        if (prior_tready !== 1'b1) prior_held_cycles++;
      end
    end
  endtask

  // The map store offers a beat in every cycle while the video has bubbles and stops before each
  // sweep, so the loader writes as far ahead as the hand-over lets it, behind the side roles'
  // releases. A commit in every second sweep turns c over in the banks, both ways in every bank.
  task automatic test_prior_ahead();
    localparam int COUNT = 8;
    bit [7:0] positive[5];
    int first;
    first = random_below(1024);
    need_azimuths(first, COUNT + 2);
    positive = '{8'h00, 8'hff, 8'h3c, 8'hc3, 8'h00};

    bring_up_kept();
    configure(signed_set(first, 3, positive[0], random_between(-1300, 1300)));
    video_bubble = random_between(40, 60);
    prior_lead_most = 0;
    prior_held_cycles = 0;
    video_done = 1'b0;
    push_junk(1);
    fork
      watch_prior_lead();
      begin
        for (int k = 0; k < COUNT; k++) begin
          if (k > 0) begin
            while (sweeps_completed < k) @(posedge clk);
            wait_cycles(random_between(100, 1500));
          end
          push_sweep((first + k) & 1023, 1023, 1024);
          wait_cell(1);
          // The set of sweeps k + 2 and k + 3, copied at the first beat of sweep k + 1
          if (k % 2 == 0) begin
            ring_write_set(signed_set((first + k + 2) & 1023, 3, positive[k / 2 + 1], random_between(-1300, 1300)));
            ring_commit();
            wait_ring_quiet();
          end
        end
        wait_video_drained();
        video_done = 1'b1;
      end
    join
    note($sformatf("prior stream up to %0d lines ahead of the sweep in progress, held off in %0d cycles",
                   prior_lead_most, prior_held_cycles));
    if (sweeps_completed != COUNT) fail($sformatf("%0d of %0d sweeps completed", sweeps_completed, COUNT));
    if (prior_lead_most < 3) fail("the prior stream never reached line a + 3 during sweep a");
  endtask

  // ======================================================================
  // PRIOR FRAMING ERROR AT A TRAIN START
  // ======================================================================

  // Every train is one sweep that ends on an early TLAST, and the next sweep's first beat is
  // offered in the cycle after it, so the next restart rises a fixed number of clk edges after
  // that TLAST. With each map store the first train measures that number without an error, and
  // each of the others gets a beat with TLAST inverted, accepted k edges from the rise (k = -5
  // to +1) while the prior stream runs without bubbles. A beat taken before the rise belongs to
  // the old stream: PFRAME is set and the train runs on its own lines, one cycle late at k = -3
  // only. At k = 0 the fast store's beat has prior_tuser high as well and must not count as the
  // answer. The slow store leaves each request pending for over a thousand cycles. The fast one
  // answers within 20 and its trains are single beats, so a waiting sweep discarded by mistake
  // would bring the next request within about 15 cycles of the first.
  localparam int ERROR_FIRST = -5;
  localparam int ERROR_LAST = 1;

  task automatic test_restart_error();
    localparam int TRIALS = ERROR_LAST - ERROR_FIRST + 2;
    int first;
    int azimuth;
    int lead;
    int leads[2];
    int trains;
    int errors_expected;
    longint discarded;
    longint checked;
    longint records_expected;
    longint rises;
    first = random_below(1024);
    need_azimuths(first, 3 * (2 * TRIALS + 1) + 1);
    bring_up_kept();
    configure(random_set());
    ring_status_clear(7);
    wait_ring_quiet();

    // Opening train
    store_delay_low = 1100;
    store_delay_high = 1600;
    checked = records_checked;
    rises = restart_rises;
    push_junk(1);
    azimuth = first;
    push_sweep(azimuth, 63, 64);
    trains = 1;
    errors_expected = 0;
    records_expected = 64;
    wait_trains(1);
    discarded = beats_discarded;
    lead = 0;

    for (int store = 0; store < 2; store++) begin
      int last_cell;
      last_cell = (store == 0) ? 63 : 0;
      if (store == 1) begin
        store_delay_low = 8;
        store_delay_high = 20;
      end
      for (int trial = 0; trial < TRIALS; trial++) begin
        bit faulty;
        int offset;
        int rise_lead;
        int want_lead;
        longint end_cycle;
        faulty = (trial > 0);
        offset = ERROR_FIRST + trial - 1;
        azimuth = (azimuth + 3) & 1023;
        push_sweep(azimuth, last_cell, last_cell + 1);
        records_expected += last_cell + 1;

        // The train before ends
        do begin
          @(posedge clk);
          #0.5;
        end while (sequencer_state != S_TRAIN || trains_started < trains);
        end_cycle = train_end_cycle;
        if (faulty) begin
          store_fault_cycle = end_cycle + lead + offset;
          store_fault_user = (store == 1 && offset == 0);
          if (store_fault_cycle <= cycle + 1) fail("bench: the faulty prior beat is due before it can be placed");
          if (offset < 0) errors_expected++;
        end

        // Its restart
        while (restart_phase != R_REQUESTED) begin
          @(posedge clk);
          #0.5;
          if (cycle > end_cycle + 200) begin
            fail("no restart within 200 clk cycles of the end of the train before");
            finish_run();
          end
        end
        rise_lead = int'(restart_rise_cycle - end_cycle);
        if (!faulty) begin
          leads[store] = rise_lead;
          lead = rise_lead;
          note($sformatf("map store %0d: prior_restart rises %0d clk edges after the TLAST that ends the train before",
                         store, rise_lead));
          if (store == 1 && leads[1] != leads[0])
            fail($sformatf("train start %0d clk edges after the TLAST with the fast map store, %0d with the slow one",
                           leads[1], leads[0]));
        end else begin
          if (prior_errors != errors_expected || (offset < 0 && prior_error_cycle != end_cycle + lead + offset))
            fail($sformatf("bench: the faulty prior beat for %0d clk edges from the train start was not judged there", offset));
          want_lead = lead + ((offset == -3) ? 1 : 0);
          if (rise_lead != want_lead)
            fail($sformatf("prior framing error accepted %0d clk edges from the train start: prior_restart rose %0d edges after the TLAST, expected %0d",
                           offset, rise_lead, want_lead));
        end
        trains++;

        // PFRAME is set exactly when the beat came before the rise
        ring_status_read();
        ring_status_clear(7);
        wait_ring_quiet();
        wait_ring_cycles(8);
        if (status_read_expect[F_PFRAME] != ((faulty && offset < 0) ? 1 : 0))
          fail($sformatf("bench: PFRAME expected %0d for a faulty beat %0d clk edges from the train start",
                         status_read_expect[F_PFRAME], offset));
        if (verbose)
          note($sformatf("map store %0d, %s: STATUS %h", store,
                         faulty ? $sformatf("faulty beat %0d clk edges from the start", offset) : "no error", status_read_value));
      end
    end
    wait_video_drained();

    if (trains_started != trains) fail($sformatf("%0d trains started, expected %0d", trains_started, trains));
    if (restart_rises - rises != trains)
      fail($sformatf("prior_restart rose %0d times for %0d trains", restart_rises - rises, trains));
    if (beats_discarded != discarded) fail($sformatf("%0d video beats discarded after a prior framing error between trains",
                                                      beats_discarded - discarded));
    if (records_checked - checked != records_expected)
      fail($sformatf("%0d records, expected %0d", records_checked - checked, records_expected));
    if (prior_errors != errors_expected) fail($sformatf("%0d prior framing errors, expected %0d", prior_errors, errors_expected));
  endtask

  // ======================================================================
  // TLAST ON THE ANSWER TO A RESTART
  // ======================================================================

  // The map store answers with prior_tuser and prior_tlast both high on cell 0 of line a - 1 and
  // then sends the line on from cell 1. The answer is a kept beat, so this is a prior framing
  // error: PFRAME is set at the second clk edge after the answer, the waiting sweep is discarded up
  // to its TLAST, and the sweep after it starts a train of its own. The answer is held until a
  // STATUS clear of PFRAME is under way, then released so that the set falls from two clk edges
  // before the clear to two after it, as in clear_trial. The flag must read set exactly when the
  // set falls at the clear's edge or later.
  localparam int ANSWER_WAITING_LAST = 40;
  localparam int ANSWER_TRAIN_LAST = 99;

  task automatic answer_trial(int azimuth, int wanted, int lag, output int step, output int delay);
    int errors;
    int answers;
    real drive_time;
    real first_edge;
    real last_edge;
    real aim;
    real set_time;
    int expected;
    errors = prior_errors;
    push_sweep(azimuth, ANSWER_WAITING_LAST, ANSWER_WAITING_LAST + 1);
    push_sweep((azimuth + 1) & 1023, ANSWER_TRAIN_LAST, ANSWER_TRAIN_LAST + 1);
    store_answer_hold = 1'b1;
    do begin
      @(posedge clk);
      #0.5;
    end while (restart_phase != R_REQUESTED);
    answers = restarts_answered;

    // Byte 0 is sampled at the next ring edge and driven on eight edges later
    wait_ring_quiet();
    @(posedge clk_ring);
    #0.1;
    drive_time = $realtime - 0.1 + 9.0 * ring_period;
    ring_status_clear(1 << F_PFRAME);
    first_edge = clk_edge_after(drive_time - EDGE_TOLERANCE, 3);
    last_edge = clk_edge_after(drive_time + EDGE_TOLERANCE, 3);
    aim = clk_edge_after(drive_time, 3) + (wanted - 2 - lag) * period_ns;
    while ($realtime < aim - 1.5 * period_ns) @(posedge clk);
    #0.5;
    store_answer_faulty = 1'b1;
    store_answer_hold = 1'b0;
    store_answer_cycle = cycle;
    do begin
      @(posedge clk);
      #0.5;
    end while (prior_errors == errors && $realtime < aim + 100.0 * period_ns);
    if (prior_errors == errors) begin
      fail("an answer with TLAST gave no prior framing error within 100 clk cycles");
      store_answer_faulty = 1'b0;
    end
    if (restarts_answered != answers + 1 || restart_answer_cycle != prior_error_cycle)
      fail("bench: the prior framing error is not the answer's");

    wait_video_drained();
    wait_cycles(40);
    ring_status_read();
    wait_ring_quiet();
    wait_ring_cycles(8);

    set_time = prior_error_time + 2.0 * period_ns;
    step = int'((set_time - clk_edge_after(drive_time, 3)) / period_ns);
    delay = int'((prior_error_time - aim) / period_ns);
    expected = (set_time >= last_edge - period_ns / 4.0) ? 1 : (set_time < first_edge - period_ns / 4.0) ? 0 : 2;
    if (expected != 2 && status_read_expect[F_PFRAME] != expected)
      fail($sformatf("bench: STATUS model expects PFRAME at %0d, the clear rule gives %0d (set %0d clk cycles after the clear)",
                     status_read_expect[F_PFRAME], expected, step));
    if (expected == 2) step = -100;
    if (verbose)
      note($sformatf("answer with TLAST, PFRAME set %0d clk cycles after the clear: read %0d, expected %0d",
                     step, (status_read_value >> F_PFRAME) & 1, expected));
  endtask

  task automatic test_answer_tlast();
    localparam int MOST_TRIALS = 3 * (2 * CLEAR_SPAN + 1);
    int first;
    int tried[2 * CLEAR_SPAN + 1];
    int trials;
    int either;
    int lag;
    longint discarded;
    longint rises;
    string line;
    first = random_below(1024);
    need_azimuths(first, 2 * MOST_TRIALS + 1);
    bring_up_kept();
    configure(random_set());
    store_delay_low = 20;
    store_delay_high = 60;
    push_junk(1);
    wait_video_drained();
    discarded = beats_discarded;
    rises = restart_rises;
    for (int k = 0; k <= 2 * CLEAR_SPAN; k++) tried[k] = 0;
    trials = 0;
    either = 0;
    lag = 0;
    for (int wanted = -CLEAR_SPAN; wanted <= CLEAR_SPAN; wanted++) begin
      for (int attempt = 0; attempt < 3 && tried[wanted + CLEAR_SPAN] == 0; attempt++) begin
        int step;
        answer_trial((first + 2 * trials) & 1023, wanted, lag, step, lag);
        trials++;
        if (step == -100) either++;
        else if (step >= -CLEAR_SPAN && step <= CLEAR_SPAN) tried[step + CLEAR_SPAN]++;
      end
    end
    line = "";
    for (int k = 0; k <= 2 * CLEAR_SPAN; k++) line = {line, $sformatf(" %0d", tried[k])};
    note($sformatf("answers with TLAST against a STATUS clear, trials with the set %0d to %0d clk cycles after the clear:%s, %0d near a clk edge",
                   -CLEAR_SPAN, CLEAR_SPAN, line, either));
    for (int k = 0; k <= 2 * CLEAR_SPAN; k++)
      if (tried[k] == 0) fail($sformatf("no answer with TLAST whose PFRAME set came %0d clk cycles after the clear with one outcome",
                                       k - CLEAR_SPAN));
    if (prior_errors != trials) fail($sformatf("%0d prior framing errors in %0d trials", prior_errors, trials));
    if (trains_started != trials) fail($sformatf("%0d trains started in %0d trials, expected one each", trains_started, trials));
    if (restart_rises - rises != 2 * trials)
      fail($sformatf("prior_restart rose %0d times in %0d trials, expected two each", restart_rises - rises, trials));
    if (beats_discarded - discarded != trials * (ANSWER_WAITING_LAST + 1))
      fail($sformatf("%0d video beats discarded, expected %0d", beats_discarded - discarded, trials * (ANSWER_WAITING_LAST + 1)));
  endtask

  // ======================================================================
  // ANGULAR CLAMP AT BOTH EDGES
  // ======================================================================

  // Hypotheses 0 to 3 have c < 0, so that c R(r) rounds to -64 or below and the prior is line
  // a + 1 alone (pa = 64), and hypotheses 4 to 7 have c > 0 and line a - 1 alone (pa = -64).
  // The clamp holds over the whole sweep where |c| is large and over its near cells where |c| is
  // small. Hypothesis 0 is the specification's example, d = -518 and c = -1368 with gain 125.
  function automatic config_t clamp_set(int azimuth);
    int radial[8];
    int lateral[8];
    real angle;
    config_t set;
    radial = '{-518, 300, -77, 5, 518, -300, 77, -5};
    lateral = '{-1368, -560, -180, -90, 1368, 560, 180, 90};
    angle = 2.0 * 3.14159265358979323846 * real'(azimuth) / 1024.0;
    for (int h = 0; h < 8; h++) begin
      set.east[h] = int'($floor(radial[h] * $sin(angle) + lateral[h] * $cos(angle) + 0.5));
      set.north[h] = int'($floor(radial[h] * $cos(angle) - lateral[h] * $sin(angle) + 0.5));
    end
    set.gain = 125;
    return set;
  endfunction

  // y of one hypothesis with s clamped at -63 instead of -64 (lines a and a + 1, weight 63/64 on
  // line a + 1), so that clamp_edges can count the cells where the edge of the window matters
  function automatic int update_inner_clamp(int a, int r, int x, int east, int north, int gain, int h);
    int d;
    int c;
    int pr;
    int ir;
    int wr;
    int v[2];
    int p;
    int y;
    geometry(a, east, north, d, c);
    pr = 64 * r - d;
    ir = pr >>> 6;
    wr = pr & 63;
    for (int k = 0; k < 2; k++) begin
      int sample_a;
      int sample_b;
      sample_a = sample(a + k, ir, h);
      sample_b = sample(a + k, ir + 1, h);
      v[k] = sample_a + round_shift(longint'(wr) * (sample_b - sample_a), 6);
    end
    p = v[0] + round_shift(longint'(63) * (v[1] - v[0]), 6);
    y = p + round_shift(longint'(gain) * (x - p), 8);
    if (y < 0) y = 0;
    if (y > 255) y = 255;
    return y;
  endfunction

  task automatic test_clamp_edges();
    localparam int COUNT = 3;
    int first;
    int towards_next;      // cells with pa = 64
    int towards_previous;  // cells with pa = -64
    int distinct;          // of the first, cells whose record the clamp at -63 changes
    longint checked;
    config_t set;
    first = random_below(1024);
    need_azimuths(first, COUNT + 1);
    set = clamp_set((first + 1) & 1023);
    towards_next = 0;
    towards_previous = 0;
    distinct = 0;
    for (int k = 0; k < COUNT; k++) begin
      int azimuth;
      azimuth = (first + k) & 1023;
      for (int r = 0; r < 1024; r++) begin
        for (int h = 0; h < 8; h++) begin
          int d;
          int c;
          int s;
          geometry(azimuth, set.east[h], set.north[h], d, c);
          s = round_shift(longint'(c) * recip_of(r), 10);
          if (s <= -64) begin
            towards_next++;
            if (update_inner_clamp(azimuth, r, video_value(azimuth, r), set.east[h], set.north[h], set.gain, h) !=
                update(azimuth, r, video_value(azimuth, r), set.east[h], set.north[h], set.gain, h))
              distinct++;
          end else if (s >= 64) begin
            towards_previous++;
          end
        end
      end
    end
    note($sformatf("clamped cells: %0d at pa = 64 (%0d of them differ with the clamp at -63), %0d at pa = -64",
                   towards_next, distinct, towards_previous));
    if (towards_next == 0 || towards_previous == 0 || distinct == 0)
      fail("the set clamps no cell at one of the edges, or none that the clamp at -63 would change");

    bring_up_kept();
    configure(set);
    push_junk(1);
    wait_video_drained();
    checked = records_value_checked;
    for (int k = 0; k < COUNT; k++) push_sweep((first + k) & 1023, 1023, 1024);
    wait_video_drained();
    if (sweeps_completed != COUNT) fail($sformatf("%0d of %0d sweeps completed", sweeps_completed, COUNT));
    if (records_value_checked - checked != COUNT * 1024)
      fail($sformatf("%0d of %0d records checked by value", records_value_checked - checked, COUNT * 1024));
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
    last_write_time = -NEVER;
    crossing_after_reset = 1'b0;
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
    detections_flagged = 0;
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
    prior_error_time = 0.0;
    prior_errors = 0;
    spurious_beats = 0;
    restart_rise_cycle = -1;
    fault_waiting = 1'b0;
    fault_cycle = -1;
    fault_time = 0.0;
    restart_high = 1'b0;
    restart_held_line = '0;
    restart_answered = 1'b0;
    restart_rises = 0;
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
    store_fault_cycle = -1;
    store_fault_user = 1'b0;
    store_answer_hold = 1'b0;
    store_answer_faulty = 1'b0;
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
      "restart_side": test_restart_side();
      "azimuth_restart": test_azimuth_restart();
      "prior_ahead": test_prior_ahead();
      "restart_error": test_restart_error();
      "answer_tlast": test_answer_tlast();
      "clamp_edges": test_clamp_edges();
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
