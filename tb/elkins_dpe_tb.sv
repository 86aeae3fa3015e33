`timescale 1ns/1ps

module elkins_dpe_tb;
  import dpe_model_pkg::*;
  import dpe_bench_pkg::*;

  localparam int FORWARD_DELAY = 2;
  localparam int NEVER = 32'h3FFF_FFFF;
  localparam int MAX_ERRORS = 25;
  localparam int MAX_CANDIDATES = 64;
  localparam int SNAPSHOTS = 8;
  localparam int PORT_TO_STREAM = 6;
  localparam int STIM_ZERO = 0;
  localparam int STIM_NOISE = 1;
  localparam int STIM_FIXTURE = 2;
  localparam int STIM_CONSTANT = 3;
  localparam int EVENT_RELOAD = 0;
  localparam int EVENT_EQ = 1;
  localparam int STALE_NO = 0;
  localparam int STALE_YES = 1;
  localparam int STALE_ANY = 2;
  localparam int FRACTION_GAIN = 8192;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic adc_valid = 1'b0;
  logic [11:0] adc_data0 = '0;
  logic [11:0] adc_data1 = '0;
  logic [11:0] adc_data2 = '0;
  logic [11:0] adc_data3 = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [4:0] scan_in = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire stream_valid;
  wire [127:0] stream_data;
  wire [4:0] scan_out;

  elkins_dpe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .adc_valid      (adc_valid),
    .adc_data0      (adc_data0),
    .adc_data1      (adc_data1),
    .adc_data2      (adc_data2),
    .adc_data3      (adc_data3),
    .stream_valid   (stream_valid),
    .stream_data    (stream_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 8.333;
  real ring_period_ns = 33.333;
  real ring_phase_ns = 5.171;
  real ring_shift_ns = 0.0;
  int watchdog_cycles = 400000;
  real watchdog_ns = 2.0e7;
  bit [63:0] test_random = 64'd1;

  // errors and finish
  int error_count = 0;
  bit finished = 0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cyc, message);
    if (error_count >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic int rnd(input int low, input int high);
    return random_range(test_random, low, high);
  endfunction

  function automatic int imax(input int a, input int b);
    return a > b ? a : b;
  endfunction

  function automatic int imin(input int a, input int b);
    return a < b ? a : b;
  endfunction

  function automatic int iabs(input int a);
    return a < 0 ? -a : a;
  endfunction

  // clocks
  int cyc = 0;
  int rcyc = 0;
  real last_clk_rise = 0.0;
  real last_ring_rise = 0.0;

  initial begin : main_clock
    real next_edge;
    longint edge_count;
    void'($value$plusargs("period_ns=%f", period_ns));
    edge_count = 0;
    forever begin
      edge_count++;
      next_edge = edge_count * period_ns / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

  initial begin : ring_clock
    real next_edge;
    longint edge_count;
    edge_count = 0;
    forever begin
      edge_count++;
      next_edge = ring_phase_ns + ring_shift_ns + edge_count * ring_period_ns / 2.0;
      if (next_edge > $realtime)
        #(next_edge - $realtime);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cyc = cyc + 1;
    last_clk_rise = $realtime;
  end

  always @(posedge ring_clk) begin
    rcyc = rcyc + 1;
    last_ring_rise = $realtime;
  end

  initial begin : watchdog
    forever begin
      #1000;
      if (cyc > watchdog_cycles || $realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
        finish_run();
      end
    end
  end

  // reset state seen by the bench
  int main_release_edges = 0;
  int ring_release_edges = 0;
  int cycle_zero = 0;
  real main_release_time = 0.0;
  int ring_reset_count = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      main_release_edges = 0;
    else if (main_release_edges < 1000)
      main_release_edges = main_release_edges + 1;
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      ring_release_edges = 0;
    else if (ring_release_edges < 1000)
      ring_release_edges = ring_release_edges + 1;
  end

  always @(negedge ring_rst_n)
    ring_reset_count = ring_reset_count + 1;

  // stimulus
  int stim_kind[4];
  int stim_source[4];
  int stim_lag[4];
  int stim_amplitude[4];
  int stim_constant[4];
  real stim_skew[4];
  int stim_fixture_noise[4];
  int valid_percent = 0;
  bit [63:0] valid_random = 64'd7;
  int fixture_period = 128;
  real fixture_half_width = 6.0;
  real fixture_amplitude = 1500.0;
  bit hist_valid[64];
  int hist_data[4][64];

  function automatic int stimulus_value(input int c, input int t);
    int value;
    case (stim_kind[c])
      STIM_NOISE: begin
        if (stim_amplitude[c] <= 0)
          return 0;
        return noise_sample(seed, stim_source[c], t - stim_lag[c], stim_amplitude[c]);
      end
      STIM_FIXTURE: begin
        value = int'($floor(fixture_pulse(t - stim_skew[c], fixture_period, fixture_half_width, fixture_amplitude) + 0.5));
        if (stim_fixture_noise[c] > 0)
          value += noise_sample(seed, 16 + c, t, stim_fixture_noise[c]);
        return imax(-2048, imin(2047, value));
      end
      STIM_CONSTANT:
        return stim_constant[c];
      default:
        return 0;
    endcase
  endfunction

  function automatic void drive_adc();
    bit valid;
    int value[4];
    if (valid_percent >= 100)
      valid = 1'b1;
    else if (valid_percent <= 0)
      valid = 1'b0;
    else
      valid = random_range(valid_random, 0, 99) < valid_percent;
    for (int c = 0; c < 4; c++)
      value[c] = stimulus_value(c, cyc);
    adc_valid = valid;
    adc_data0 = value[0][11:0];
    adc_data1 = value[1][11:0];
    adc_data2 = value[2][11:0];
    adc_data3 = value[3][11:0];
    hist_valid[cyc & 63] = valid;
    for (int c = 0; c < 4; c++)
      hist_data[c][cyc & 63] = value[c];
  endfunction

  // register shadows
  int eq_taps = 4;
  int sh_ctrl = 0;
  int sh_est_cfg = EST_CFG_RESET;
  int sh_delay[4];
  int sh_eq[4][MAX_EQ_TAPS];
  int bank[4][PHASES][TAPS];
  bit bank_known[4][PHASES];
  int pass_count = 0;

  function automatic void reset_main_shadows();
    sh_ctrl = 0;
    sh_est_cfg = EST_CFG_RESET;
    pass_count = 0;
    for (int c = 0; c < 4; c++) begin
      sh_delay[c] = 0;
      for (int k = 0; k < MAX_EQ_TAPS; k++)
        sh_eq[c][k] = k == 0 ? EQ_TAP0_RESET : 0;
    end
  endfunction

  function automatic bit phase_known(input int c, input int phase);
    return bank_known[c][phase];
  endfunction

  // beat history
  int beat_y[4][$];
  int beat_cycle[$];
  int beat_adc[$];
  int beat_acq[$];
  bit [63:0] energy_prefix[2][$];
  int energy_clear_low = 0;
  int energy_clear_high = 0;

  function automatic int beats_before(input int t);
    int low;
    int high;
    int middle;
    low = 0;
    high = beat_adc.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (beat_adc[middle] < t)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  // delay updates that make a record stale
  int update_low[$];
  int update_high[$];

  function automatic int note_update(input int low, input int high);
    update_low.push_back(low);
    update_high.push_back(high);
    return update_low.size() - 1;
  endfunction

  // channel models with candidate switch points
  typedef struct {
    channel_t state;
    int applied;
    int inferred_delay;
    int inferred_beat;
  } candidate_t;

  typedef struct {
    int kind;
    int request_cycle;
    int t_low;
    int t_high;
    int integer_delay;
    int phase;
    int taps[8];
    bit taps_known;
    int tap_index;
    int tap_value;
  } event_t;

  typedef struct {
    int channel;
    int delay;
    int beat;
    int last_beat;
    int update_index;
  } switch_t;

  candidate_t cands[4][$];
  event_t events[4][$];
  int event_base[4];
  bit channel_lost[4];
  bit infer_allowed[4];
  // the old and new delay can give equal outputs for several beats after a switch, so the inference
  // looks back over eight beats to find every switch beat that explains them
  candidate_t snap_state[4][SNAPSHOTS];
  int snap_sample[4][SNAPSHOTS];
  int snap_observed[4][SNAPSHOTS];
  int snap_beat[4][SNAPSHOTS];
  int snap_count[4];
  switch_t switch_log[$];
  int max_candidates_seen = 0;
  int watch_event[4] = '{-1, -1, -1, -1};
  int watch_unapplied[4];

  // acquisition tracking
  bit judge_main = 0;
  bit stream_broken = 0;
  bit monitor_running = 0;
  int acquisition_target = 0;
  int acquisition_request = 0;
  int acquisition_response = NEVER;
  int acquisition_id = 0;
  int start_request_cycle = 0;
  channel_t start_config[4];
  bit start_config_known[4];
  int acquisitions_started = 0;

  function automatic channel_t shadow_channel(input int c);
    channel_t s;
    channel_clear(s);
    s.integer_delay = sh_delay[c] >> 6;
    s.phase = sh_delay[c] & 63;
    for (int k = 0; k < 8; k++)
      s.taps[k] = bank[c][s.phase][k];
    for (int k = 0; k < MAX_EQ_TAPS; k++)
      s.eq[k] = sh_eq[c][k];
    s.eq_taps = eq_taps;
    return s;
  endfunction

  function automatic void stream_error(input string message);
    if (stream_broken)
      return;
    fail(message);
    stream_broken = 1;
  endfunction

  function automatic void apply_event(ref channel_t s, input event_t e, input int c);
    if (e.kind == EVENT_RELOAD) begin
      if (!e.taps_known)
        fail($sformatf("bench: channel %0d reloads phase %0d, which the bench never loaded", c, e.phase));
      s.integer_delay = e.integer_delay;
      s.phase = e.phase;
      for (int k = 0; k < 8; k++)
        s.taps[k] = e.taps[k];
    end else begin
      s.eq[e.tap_index] = e.tap_value;
    end
  endfunction

  function automatic bit candidate_equal(input candidate_t a, input candidate_t b);
    if (a.applied != b.applied || a.inferred_delay != b.inferred_delay || a.inferred_beat != b.inferred_beat)
      return 0;
    return channel_equal(a.state, b.state);
  endfunction

  function automatic void add_candidate(ref candidate_t list[$], input candidate_t x);
    foreach (list[i])
      if (candidate_equal(list[i], x))
        return;
    list.push_back(x);
  endfunction

  function automatic void expand_candidate(input int c, input candidate_t cand, input int t, ref candidate_t out[$]);
    candidate_t x;
    int index;
    channel_t s;
    x = cand;
    forever begin
      index = x.applied - event_base[c];
      if (index >= events[c].size() || t < events[c][index].t_low) begin
        out.push_back(x);
        return;
      end
      if (t <= events[c][index].t_high)
        out.push_back(x);
      s = x.state;
      apply_event(s, events[c][index], c);
      x.state = s;
      x.applied++;
    end
  endfunction

  function automatic void push_snapshot(input int c, input candidate_t cand, input int sample, input int observed, input int beat);
    if (snap_count[c] == SNAPSHOTS) begin
      for (int i = 0; i < SNAPSHOTS - 1; i++) begin
        snap_state[c][i] = snap_state[c][i + 1];
        snap_sample[c][i] = snap_sample[c][i + 1];
        snap_observed[c][i] = snap_observed[c][i + 1];
        snap_beat[c][i] = snap_beat[c][i + 1];
      end
      snap_count[c] = SNAPSHOTS - 1;
    end
    snap_state[c][snap_count[c]] = cand;
    snap_sample[c][snap_count[c]] = sample;
    snap_observed[c][snap_count[c]] = observed;
    snap_beat[c][snap_count[c]] = beat;
    snap_count[c]++;
  endfunction

  // a dly_load from the estimator has an unknown value: try every delay one step can reach
  function automatic void infer_delay_load(input int c, ref candidate_t found[$]);
    candidate_t base;
    candidate_t x;
    channel_t s;
    int current;
    bit ok;
    for (int first = 0; first < snap_count[c]; first++) begin
      base = snap_state[c][first];
      current = base.state.integer_delay * 64 + base.state.phase;
      for (int v = imax(0, current - 64); v <= imin(MAX_DELAY, current + 64); v++) begin
        if (v == current || !bank_known[c][v & 63])
          continue;
        s = base.state;
        s.integer_delay = v >> 6;
        s.phase = v & 63;
        for (int k = 0; k < 8; k++)
          s.taps[k] = bank[c][v & 63][k];
        ok = 1;
        for (int j = first; j < snap_count[c] && ok; j++)
          if (channel_step(s, snap_sample[c][j]) != snap_observed[c][j])
            ok = 0;
        if (ok) begin
          x = base;
          x.state = s;
          x.inferred_delay = v;
          x.inferred_beat = snap_beat[c][first];
          add_candidate(found, x);
        end
      end
    end
  endfunction

  function automatic void channel_check(input int c, input int sample, input int observed, input int t, input int beat);
    candidate_t next[$];
    candidate_t variants[$];
    candidate_t v;
    channel_t s;
    int y;
    int expected;
    int lowest;
    int first_beat;
    int last_beat;
    bit same;
    if (channel_lost[c])
      return;
    push_snapshot(c, cands[c][0], sample, observed, beat);
    foreach (cands[c][j]) begin
      variants.delete();
      expand_candidate(c, cands[c][j], t, variants);
      foreach (variants[k]) begin
        v = variants[k];
        s = v.state;
        y = channel_step(s, sample);
        if (y == observed) begin
          v.state = s;
          add_candidate(next, v);
        end
      end
    end
    if (next.size() == 0 && infer_allowed[c])
      infer_delay_load(c, next);
    if (next.size() == 0) begin
      s = cands[c][0].state;
      expected = channel_step(s, sample);
      fail($sformatf("channel %0d beat %0d (ADC cycle %0d, sample %0d): expected %0d, seen %0d (delay %0d, %0d candidate(s))",
                     c, beat, t, sample, expected, observed, cands[c][0].state.integer_delay * 64 + cands[c][0].state.phase,
                     cands[c].size()));
      channel_lost[c] = 1;
      return;
    end
    if (next.size() > MAX_CANDIDATES) begin
      fail($sformatf("bench: channel %0d has %0d candidate switch points", c, next.size()));
      while (next.size() > MAX_CANDIDATES)
        void'(next.pop_back());
    end
    max_candidates_seen = imax(max_candidates_seen, next.size());

    // a switch is settled once every candidate agrees on its delay. A small step can leave the outputs
    // equal for a few samples, so its beat is then known only as a range.
    same = next[0].inferred_delay >= 0;
    first_beat = next[0].inferred_beat;
    last_beat = next[0].inferred_beat;
    foreach (next[i]) begin
      if (next[i].inferred_delay != next[0].inferred_delay)
        same = 0;
      first_beat = imin(first_beat, next[i].inferred_beat);
      last_beat = imax(last_beat, next[i].inferred_beat);
    end
    if (same) begin
      log_switch(c, next[0].inferred_delay, first_beat, last_beat);
      variants = next;
      next.delete();
      foreach (variants[i]) begin
        variants[i].inferred_delay = -1;
        variants[i].inferred_beat = -1;
        add_candidate(next, variants[i]);
      end
    end

    lowest = next[0].applied;
    foreach (next[i])
      lowest = imin(lowest, next[i].applied);
    if (watch_event[c] >= 0 && lowest <= watch_event[c])
      watch_unapplied[c] = beat;
    while (event_base[c] < lowest) begin
      void'(events[c].pop_front());
      event_base[c]++;
    end
    cands[c] = next;
  endfunction

  function automatic void log_switch(input int c, input int delay, input int beat, input int last_beat);
    switch_t entry;
    entry.channel = c;
    entry.delay = delay;
    entry.beat = beat;
    entry.last_beat = last_beat;
    // the dly_load reaches the first multiply stage 1 to 6 cycles after it leaves the top's register
    entry.update_index = note_update(beat_cycle[beat] - MULTIPLY_TO_STREAM - 8, beat_cycle[last_beat] - MULTIPLY_TO_STREAM - 1);
    switch_log.push_back(entry);
    sh_delay[c] = delay;
    if (last_beat == beat)
      $display("NOTE %0.3f ns: channel %0d switched to delay %0d at beat %0d (cycle %0d)", $realtime, c, delay, beat, beat_cycle[beat]);
    else
      $display("NOTE %0.3f ns: channel %0d switched to delay %0d at beat %0d to %0d (cycle %0d to %0d)", $realtime, c, delay,
               beat, last_beat, beat_cycle[beat], beat_cycle[last_beat]);
  endfunction

  function automatic void start_acquisition();
    candidate_t first;
    acquisition_id++;
    acquisitions_started++;
    monitor_running = 1;
    for (int c = 0; c < 4; c++) begin
      if (!start_config_known[c])
        fail($sformatf("bench: channel %0d starts on a phase the bench never loaded", c));
      first.state = start_config[c];
      channel_clear(first.state);
      while (events[c].size() > 0 && events[c][0].request_cycle < start_request_cycle) begin
        void'(events[c].pop_front());
        event_base[c]++;
      end
      first.applied = event_base[c];
      first.inferred_delay = -1;
      first.inferred_beat = -1;
      cands[c].delete();
      cands[c].push_back(first);
      channel_lost[c] = 0;
      snap_count[c] = 0;
    end
  endfunction

  function automatic void check_beat(input int u, input int t);
    int y[4];
    int p0;
    int p1;
    int beat;
    for (int c = 0; c < 4; c++)
      y[c] = int'($signed(stream_data[16 * c +: 16]));
    p0 = int'($signed(stream_data[95:64]));
    p1 = int'($signed(stream_data[127:96]));
    if (p0 != power(y[0], y[1]))
      fail($sformatf("power of pair 0 is %0d, the product of the channel fields is %0d", p0, power(y[0], y[1])));
    if (p1 != power(y[2], y[3]))
      fail($sformatf("power of pair 1 is %0d, the product of the channel fields is %0d", p1, power(y[2], y[3])));
    beat = beat_cycle.size();
    beat_cycle.push_back(u);
    beat_adc.push_back(t);
    beat_acq.push_back(acquisition_id);
    for (int c = 0; c < 4; c++)
      beat_y[c].push_back(y[c]);
    energy_prefix[0].push_back(energy_prefix[0][beat] + 64'(longint'(power(y[0], y[1]))));
    energy_prefix[1].push_back(energy_prefix[1][beat] + 64'(longint'(power(y[2], y[3]))));
    for (int c = 0; c < 4; c++)
      channel_check(c, signed12(hist_data[c][t & 63]), y[c], t, beat);
  endfunction

  function automatic void stream_monitor();
    int u;
    int t;
    bit sample_valid;
    if (!judge_main)
      return;
    u = cyc;
    t = u - STREAM_LATENCY;
    if (rst_n !== 1'b1) begin
      if (stream_valid !== 1'b0)
        stream_error("stream_valid is not low while rst_n is asserted");
      else if (stream_data !== '0)
        stream_error("stream_data is not zero while stream_valid is low (rst_n asserted)");
      return;
    end
    if (stream_broken)
      return;
    sample_valid = t >= 0 && hist_valid[t & 63];
    if (stream_valid === 1'b1) begin
      if (!sample_valid)
        stream_error($sformatf("beat in cycle %0d without a valid ADC sample in cycle %0d", u, t));
      else if (!monitor_running) begin
        if (acquisition_target == 1 && t >= acquisition_request && t <= acquisition_response + ACQ_SWITCH_LIMIT)
          start_acquisition();
        else
          stream_error($sformatf("beat in cycle %0d outside an acquisition", u));
      end else if (acquisition_target == 0 && t > acquisition_response + ACQ_SWITCH_LIMIT) begin
        stream_error($sformatf("ADC sample of cycle %0d accepted more than 8 cycles after the stop", t));
      end
      if (monitor_running && !stream_broken)
        check_beat(u, t);
    end else if (stream_valid === 1'b0) begin
      if (stream_data !== '0)
        stream_error($sformatf("stream_data is 0x%032x while stream_valid is low", stream_data));
      else if (sample_valid && monitor_running) begin
        if (acquisition_target == 0 && t >= acquisition_request && t <= acquisition_response + ACQ_SWITCH_LIMIT)
          monitor_running = 0;
        else
          stream_error($sformatf("beat of ADC cycle %0d lost (expected in cycle %0d)", t, u));
      end else if (sample_valid && !monitor_running && acquisition_target == 1 && acquisition_response != NEVER
                   && t > acquisition_response + ACQ_SWITCH_LIMIT) begin
        stream_error($sformatf("acquisition did not accept the ADC sample of cycle %0d, more than 8 cycles after the start", t));
      end
    end else begin
      stream_error("stream_valid is unknown");
    end
  endfunction

  always @(negedge clk) begin
    stream_monitor();
    virus_sample();
    drive_adc();
  end

  // ring monitor
  typedef struct {
    int cycle;
    int value;
  } forward_t;

  typedef struct {
    int last_cycle;
    bit may_drop;
  } pending_t;

  typedef struct {
    int bytes[6];
    int start_cycle;
    int clock_cycle;
  } response_t;

  forward_t forward_expect[$];
  pending_t response_expect[$];
  response_t responses[$];
  int collect_count = 0;
  int collect_bytes[6];
  int collect_start = 0;
  int collect_clock = 0;
  bit judge_ring = 0;
  int max_response_latency = 0;
  int last_response_latency = 0;

  function automatic void ring_monitor();
    int latency;
    response_t r;
    if (!judge_ring)
      return;
    if (ring_rst_n !== 1'b1 || ring_release_edges < 2) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid is not low while the ring node is in reset");
      forward_expect.delete();
      response_expect.delete();
      collect_count = 0;
      return;
    end
    if (ring_out_valid === 1'b1) begin
      if (forward_expect.size() > 0 && forward_expect[0].cycle == rcyc) begin
        if (collect_count != 0)
          fail("forwarded byte inside a response frame");
        if (ring_out_data !== forward_expect[0].value[7:0])
          fail($sformatf("forwarded byte is 0x%02x, expected 0x%02x", ring_out_data, forward_expect[0].value[7:0]));
        void'(forward_expect.pop_front());
      end else if (collect_count > 0) begin
        collect_bytes[collect_count] = ring_out_data;
        collect_count++;
      end else if (response_expect.size() > 0) begin
        latency = rcyc - response_expect[0].last_cycle;
        if (latency < 1 || latency > RESPONSE_LIMIT_RING_CYCLES)
          fail($sformatf("response starts %0d ring cycles after the request's last byte", latency));
        max_response_latency = imax(max_response_latency, latency);
        last_response_latency = latency;
        collect_bytes[0] = ring_out_data;
        collect_start = rcyc;
        collect_clock = cyc;
        collect_count = 1;
      end else begin
        fail($sformatf("unexpected byte 0x%02x on ring_out in ring cycle %0d", ring_out_data, rcyc));
      end
    end else if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid is unknown");
    end else if (collect_count > 0) begin
      fail("response bytes are not on consecutive ring cycles");
      collect_count = 0;
      void'(response_expect.pop_front());
    end
    if (collect_count == 6) begin
      for (int i = 0; i < 6; i++)
        r.bytes[i] = collect_bytes[i];
      r.start_cycle = collect_start;
      r.clock_cycle = collect_clock;
      responses.push_back(r);
      void'(response_expect.pop_front());
      collect_count = 0;
    end
    while (forward_expect.size() > 0 && forward_expect[0].cycle < rcyc) begin
      fail($sformatf("forwarded byte 0x%02x missing in ring cycle %0d", forward_expect[0].value, forward_expect[0].cycle));
      void'(forward_expect.pop_front());
    end
    if (collect_count == 0 && response_expect.size() > 0 && rcyc > response_expect[0].last_cycle + RESPONSE_LIMIT_RING_CYCLES) begin
      if (!response_expect[0].may_drop)
        fail("no response within 16 ring cycles of the request");
      void'(response_expect.pop_front());
    end
  endfunction

  always @(negedge ring_clk)
    ring_monitor();

  // ring host
  int frame_start_clock = 0;
  int frame_last_clock = 0;
  real frame_last_time = 0.0;
  bit ring_send_immediate = 0;
  int access_request_cycle = 0;
  int access_last_cycle = 0;
  int access_response_cycle = 0;

  task automatic ring_send(input int bytes[6], input int count, input bit forwarded, input bit expect_response,
                           input bit may_drop, input bit hold_valid, output int last_cycle);
    pending_t p;
    last_cycle = rcyc;
    for (int i = 0; i < count; i++) begin
      if (i > 0 || !ring_send_immediate)
        @(negedge ring_clk);
      ring_send_immediate = 0;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i][7:0];
      if (i == 0)
        frame_start_clock = cyc;
      if (forwarded)
        forward_expect.push_back('{rcyc + FORWARD_DELAY, bytes[i]});
      last_cycle = rcyc;
      frame_last_clock = cyc;
      frame_last_time = $realtime;
    end
    if (expect_response) begin
      p.last_cycle = last_cycle;
      p.may_drop = may_drop;
      response_expect.push_back(p);
    end
    if (!hold_valid) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // a frame of any length on consecutive ring cycles, then one idle cycle
  task automatic ring_send_frame(input int bytes[$], input bit forwarded);
    foreach (bytes[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i][7:0];
      if (forwarded)
        forward_expect.push_back('{rcyc + FORWARD_DELAY, bytes[i]});
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  function automatic void request_bytes(input bit write, input int target, input int offset, input int data, output int bytes[6]);
    bytes[0] = NODE_ID;
    bytes[1] = (write ? 8'h80 : 8'h00) | (target & 15);
    bytes[2] = (offset >> 8) & 15;
    bytes[3] = offset & 255;
    bytes[4] = (data >> 8) & 255;
    bytes[5] = data & 255;
  endfunction

  function automatic void check_response(input response_t r, input int bytes[6], output int status, output int read_data);
    bit write;
    write = bytes[1][7];
    status = (r.bytes[1] >> 4) & 3;
    read_data = (r.bytes[4] << 8) | r.bytes[5];
    check(r.bytes[0] == NODE_ID, $sformatf("response byte 0 is 0x%02x", r.bytes[0]));
    check(r.bytes[1][7] == write && r.bytes[1][6] == 1'b1 && (r.bytes[1] & 15) == (bytes[1] & 15),
          $sformatf("response byte 1 is 0x%02x for request byte 1 0x%02x", r.bytes[1], bytes[1]));
    check(r.bytes[2] == bytes[2] && r.bytes[3] == bytes[3],
          $sformatf("response offset bytes 0x%02x 0x%02x differ from the request", r.bytes[2], r.bytes[3]));
    if (write)
      check(r.bytes[4] == bytes[4] && r.bytes[5] == bytes[5], "write response does not return the write data");
    else if (status != STATUS_OK)
      check(read_data == 0, $sformatf("read response with status %0d carries data 0x%04x", status, read_data));
  endfunction

  // one process performs every access, so callers stay small
  bit host_write = 0;
  int host_target = 0;
  int host_offset = 0;
  int host_data = 0;
  int host_status = 0;
  int host_read_data = 0;
  int host_requested = 0;
  int host_served = 0;

  // status -1: no response (ring reset or time-out)
  task automatic ring_access(input bit write, input int target, input int offset, input int data,
                             output int status, output int read_data);
    host_write = write;
    host_target = target;
    host_offset = offset;
    host_data = data;
    host_requested++;
    wait (host_served == host_requested);
    status = host_status;
    read_data = host_read_data;
  endtask

  initial begin : ring_host
    int bytes[6];
    int last;
    int resets;
    response_t r;
    forever begin
      wait (host_requested != host_served);
      request_bytes(host_write, host_target, host_offset, host_data, bytes);
      resets = ring_reset_count;
      host_status = -1;
      host_read_data = 0;
      ring_send(bytes, 6, 0, 1, 0, 0, last);
      access_request_cycle = frame_start_clock;
      access_last_cycle = frame_last_clock;
      while (responses.size() == 0) begin
        @(negedge ring_clk);
        if (ring_reset_count != resets)
          break;
        if (rcyc > last + RESPONSE_LIMIT_RING_CYCLES + 8) begin
          fail($sformatf("no response to the access of target %0d offset 0x%03x", host_target, host_offset));
          break;
        end
      end
      if (responses.size() > 0 && ring_reset_count == resets) begin
        r = responses.pop_front();
        access_response_cycle = r.clock_cycle;
        check_response(r, bytes, host_status, host_read_data);
      end
      host_served++;
    end
  end

  // register access helpers
  int event_handle[4];

  function automatic void channel_write_begin(input int c, input int offset, input int value);
    event_t e;
    int phase;
    bit reload;
    event_handle[c] = -1;
    reload = 0;
    e.kind = EVENT_RELOAD;
    e.tap_index = 0;
    e.tap_value = 0;
    if (offset == REG_DELAY) begin
      sh_delay[c] = delay_from_register(value & 16'h03FF);
      reload = 1;
    end else if (offset == REG_CH_CTRL && (value & 1)) begin
      reload = 1;
    end else if (offset >= REG_EQ_TAP && offset < REG_EQ_TAP + eq_taps) begin
      sh_eq[c][offset - REG_EQ_TAP] = signed16(value);
      e.kind = EVENT_EQ;
      e.tap_index = offset - REG_EQ_TAP;
      e.tap_value = signed16(value);
    end else if (offset >= REG_COEF && offset < REG_COEF + PHASES * TAPS) begin
      phase = (offset >> 3) & 63;
      bank[c][phase][offset & 7] = signed16(value);
      if (phase == (sh_delay[c] & 63))
        reload = 1;
    end else begin
      return;
    end
    if (reload) begin
      e.integer_delay = sh_delay[c] >> 6;
      e.phase = sh_delay[c] & 63;
      e.taps_known = bank_known[c][e.phase];
      for (int k = 0; k < 8; k++)
        e.taps[k] = bank[c][e.phase][k];
    end else if (e.kind != EVENT_EQ) begin
      return;
    end
    e.request_cycle = cyc;
    e.t_low = cyc - 30;
    e.t_high = NEVER;
    events[c].push_back(e);
    event_handle[c] = event_base[c] + events[c].size() - 1;
  endfunction

  function automatic void channel_write_end(input int c);
    int index;
    if (event_handle[c] < 0)
      return;
    index = event_handle[c] - event_base[c];
    if (index >= 0 && index < events[c].size())
      events[c][index].t_high = access_response_cycle + 16;
  endfunction

  task automatic reg_read_body(input int target, input int offset, output int value);
    int status;
    ring_access(0, target, offset, 0, status, value);
    if (status != STATUS_OK)
      fail($sformatf("read of target %0d offset 0x%03x returned status %0d", target, offset, status));
  endtask

  int reg_read_target;
  int reg_read_offset;
  int reg_read_value;
  int reg_read_requested = 0;
  int reg_read_served = 0;

  task automatic reg_read(input int target, input int offset, output int value);
    reg_read_target = target;
    reg_read_offset = offset;
    reg_read_requested++;
    wait (reg_read_served == reg_read_requested);
    value = reg_read_value;
  endtask

  initial begin : reg_read_server
    forever begin
      wait (reg_read_requested != reg_read_served);
      reg_read_body(reg_read_target, reg_read_offset, reg_read_value);
      reg_read_served++;
    end
  end


  task automatic reg_expect_body(input int target, input int offset, input int expected);
    int value;
    reg_read(target, offset, value);
    check(value == (expected & 16'hFFFF),
          $sformatf("target %0d offset 0x%03x reads 0x%04x, expected 0x%04x", target, offset, value, expected & 16'hFFFF));
  endtask

  int reg_expect_target;
  int reg_expect_offset;
  int reg_expect_expected;
  int reg_expect_requested = 0;
  int reg_expect_served = 0;

  task automatic reg_expect(input int target, input int offset, input int expected);
    reg_expect_target = target;
    reg_expect_offset = offset;
    reg_expect_expected = expected;
    reg_expect_requested++;
    wait (reg_expect_served == reg_expect_requested);
  endtask

  initial begin : reg_expect_server
    forever begin
      wait (reg_expect_requested != reg_expect_served);
      reg_expect_body(reg_expect_target, reg_expect_offset, reg_expect_expected);
      reg_expect_served++;
    end
  end


  task automatic reg_write_body(input int target, input int offset, input int value);
    int status;
    int echo;
    int c;
    c = target - TARGET_CHANNEL0;
    if (c >= 0 && c < 4)
      channel_write_begin(c, offset, value);
    ring_access(1, target, offset, value, status, echo);
    if (status != STATUS_OK)
      fail($sformatf("write of 0x%04x to target %0d offset 0x%03x returned status %0d", value, target, offset, status));
    if (c >= 0 && c < 4) begin
      channel_write_end(c);
      void'(note_update(access_last_cycle, access_response_cycle));
    end
    if (target == TARGET_TOP && offset == REG_EST_CFG)
      sh_est_cfg = value & 16'h000F;
  endtask

  int reg_write_target;
  int reg_write_offset;
  int reg_write_value;
  int reg_write_requested = 0;
  int reg_write_served = 0;

  task automatic reg_write(input int target, input int offset, input int value);
    reg_write_target = target;
    reg_write_offset = offset;
    reg_write_value = value;
    reg_write_requested++;
    wait (reg_write_served == reg_write_requested);
  endtask

  initial begin : reg_write_server
    forever begin
      wait (reg_write_requested != reg_write_served);
      reg_write_body(reg_write_target, reg_write_offset, reg_write_value);
      reg_write_served++;
    end
  end


  task automatic reg_status_body(input bit write, input int target, input int offset, input int data, input int expected_status);
    int status;
    int value;
    ring_access(write, target, offset, data, status, value);
    check(status == expected_status,
          $sformatf("%s of target %0d offset 0x%03x returned status %0d, expected %0d",
                    write ? "write" : "read", target, offset, status, expected_status));
  endtask

  bit reg_status_write;
  int reg_status_target;
  int reg_status_offset;
  int reg_status_data;
  int reg_status_expected_status;
  int reg_status_requested = 0;
  int reg_status_served = 0;

  task automatic reg_status(input bit write, input int target, input int offset, input int data, input int expected_status);
    reg_status_write = write;
    reg_status_target = target;
    reg_status_offset = offset;
    reg_status_data = data;
    reg_status_expected_status = expected_status;
    reg_status_requested++;
    wait (reg_status_served == reg_status_requested);
  endtask

  initial begin : reg_status_server
    forever begin
      wait (reg_status_requested != reg_status_served);
      reg_status_body(reg_status_write, reg_status_target, reg_status_offset, reg_status_data, reg_status_expected_status);
      reg_status_served++;
    end
  end


  task automatic set_ctrl(input int value);
    bit old_run;
    bit new_run;
    old_run = sh_ctrl & 1;
    new_run = value & 1;
    if (new_run && !old_run) begin
      for (int c = 0; c < 4; c++) begin
        start_config[c] = shadow_channel(c);
        start_config_known[c] = bank_known[c][sh_delay[c] & 63];
      end
      start_request_cycle = cyc;
    end
    if (new_run != old_run) begin
      acquisition_target = new_run;
      acquisition_request = cyc;
      acquisition_response = NEVER;
    end
    reg_write(TARGET_TOP, REG_CTRL, value);
    sh_ctrl = value & 16'h001F;
    if (new_run != old_run)
      acquisition_response = access_response_cycle;
  endtask

  task automatic command(input int value);
    reg_write(TARGET_TOP, REG_CMD, value);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drain();
    wait_cycles(STREAM_LATENCY + ACQ_SWITCH_LIMIT + 16);
    check(!monitor_running, "acquisition still streams after the stop");
  endtask

  task automatic poll_register_body(input int target, input int offset, input int mask, input int value,
                               input int timeout_cycles, output int seen);
    int limit;
    limit = cyc + timeout_cycles;
    forever begin
      reg_read(target, offset, seen);
      if ((seen & mask) == (value & mask))
        return;
      if (cyc > limit) begin
        fail($sformatf("target %0d offset 0x%03x stayed 0x%04x, waiting for 0x%04x under mask 0x%04x",
                       target, offset, seen, value, mask));
        return;
      end
    end
  endtask

  int poll_register_target;
  int poll_register_offset;
  int poll_register_mask;
  int poll_register_value;
  int poll_register_timeout_cycles;
  int poll_register_seen;
  int poll_register_requested = 0;
  int poll_register_served = 0;

  task automatic poll_register(input int target, input int offset, input int mask, input int value, input int timeout_cycles, output int seen);
    poll_register_target = target;
    poll_register_offset = offset;
    poll_register_mask = mask;
    poll_register_value = value;
    poll_register_timeout_cycles = timeout_cycles;
    poll_register_requested++;
    wait (poll_register_served == poll_register_requested);
    seen = poll_register_seen;
  endtask

  initial begin : poll_register_server
    forever begin
      wait (poll_register_requested != poll_register_served);
      poll_register_body(poll_register_target, poll_register_offset, poll_register_mask, poll_register_value, poll_register_timeout_cycles, poll_register_seen);
      poll_register_served++;
    end
  end


  // coefficient loading
  function automatic void random_taps(input int amplitude, output int taps[8]);
    for (int k = 0; k < 8; k++)
      taps[k] = rnd(-amplitude, amplitude);
  endfunction

  task automatic load_phase(input int c, input int phase, input int taps[8]);
    bank_known[c][phase] = 0;
    for (int k = 0; k < 8; k++)
      reg_write(TARGET_CHANNEL0 + c, REG_COEF + phase * 8 + k, taps[k] & 16'hFFFF);
    bank_known[c][phase] = 1;
  endtask

  task automatic load_fraction_phases(input int c, input int first, input int last);
    int taps[8];
    for (int p = first; p <= last; p++) begin
      for (int k = 0; k < 8; k++)
        taps[k] = fractional_tap(p, k, FRACTION_GAIN);
      load_phase(c, p, taps);
    end
  endtask

  task automatic discover_eq_taps();
    int status;
    int value;
    int found;
    found = 0;
    for (int k = 0; k <= MAX_EQ_TAPS; k++) begin
      ring_access(0, TARGET_CHANNEL0, REG_EQ_TAP + k, 0, status, value);
      if (status == STATUS_OK) begin
        check(found == k, $sformatf("equalizer tap %0d answers after a DECODE", k));
        check(value == (k == 0 ? EQ_TAP0_RESET : 0), $sformatf("equalizer tap %0d resets to 0x%04x", k, value));
        found = k + 1;
      end else begin
        check(status == STATUS_DECODE, $sformatf("equalizer tap %0d read returned status %0d", k, status));
      end
    end
    check(found >= MIN_EQ_TAPS && found <= MAX_EQ_TAPS, $sformatf("EQ_TAPS of %0d is outside 2 to 6", found));
    eq_taps = found;
    reg_status(0, TARGET_CHANNEL0 + 3, REG_EQ_TAP + eq_taps - 1, 0, STATUS_OK);
    reg_status(0, TARGET_CHANNEL0 + 3, REG_EQ_TAP + eq_taps, 0, STATUS_DECODE);
    $display("NOTE EQ_TAPS is %0d", eq_taps);
  endtask

  // stimulus helpers
  function automatic void stimulus_noise(input int c, input int source, input int lag, input int amplitude);
    stim_kind[c] = STIM_NOISE;
    stim_source[c] = source;
    stim_lag[c] = lag;
    stim_amplitude[c] = amplitude;
  endfunction

  function automatic void stimulus_constant(input int c, input int value);
    stim_kind[c] = STIM_CONSTANT;
    stim_constant[c] = value;
  endfunction

  function automatic void stimulus_fixture(input int c, input real skew, input int noise);
    stim_kind[c] = STIM_FIXTURE;
    stim_skew[c] = skew;
    stim_fixture_noise[c] = noise;
  endfunction

  // CYCLE values back to bench cycles
  function automatic int cycle_from_counter(input int value);
    int now_relative;
    now_relative = cyc - cycle_zero;
    return cycle_zero + now_relative - ((now_relative - value) & 16'hFFFF);
  endfunction

  // energy snapshots
  task automatic energy_snapshot_check_body(input int pair);
    int w[4];
    int request;
    int response;
    bit [63:0] snapshot;
    int k_low;
    int k_high;
    bit found;
    reg_read(TARGET_TOP, (pair ? REG_ENERGY1 : REG_ENERGY0), w[0]);
    request = access_request_cycle;
    response = access_response_cycle;
    for (int i = 1; i < 4; i++)
      reg_read(TARGET_TOP, (pair ? REG_ENERGY1 : REG_ENERGY0) + i, w[i]);
    snapshot = {w[3][15:0], w[2][15:0], w[1][15:0], w[0][15:0]};
    wait_cycles(STREAM_LATENCY + 16);
    k_low = beats_before(request - 30);
    k_high = beats_before(response + ACQ_SWITCH_LIMIT + 1);
    found = 0;
    for (int k = k_low; k <= k_high && !found; k++)
      for (int base = energy_clear_low; base <= imin(energy_clear_high, k) && !found; base++)
        if (energy_prefix[pair][k] - energy_prefix[pair][base] == snapshot)
          found = 1;
    if (!found)
      fail($sformatf("energy snapshot of pair %0d is 0x%016x; after beats %0d..%0d the model holds 0x%016x..0x%016x",
                     pair, snapshot, k_low, k_high, energy_prefix[pair][k_low] - energy_prefix[pair][energy_clear_low],
                     energy_prefix[pair][k_high] - energy_prefix[pair][energy_clear_low]));
  endtask

  int energy_snapshot_check_pair;
  int energy_snapshot_check_requested = 0;
  int energy_snapshot_check_served = 0;

  task automatic energy_snapshot_check(input int pair);
    energy_snapshot_check_pair = pair;
    energy_snapshot_check_requested++;
    wait (energy_snapshot_check_served == energy_snapshot_check_requested);
  endtask

  initial begin : energy_snapshot_check_server
    forever begin
      wait (energy_snapshot_check_requested != energy_snapshot_check_served);
      energy_snapshot_check_body(energy_snapshot_check_pair);
      energy_snapshot_check_served++;
    end
  end


  task automatic energy_clear();
    int low;
    command(CMD_ENERGY_CLEAR);
    low = beats_before(access_request_cycle - 30);
    wait_cycles(STREAM_LATENCY + 16);
    energy_clear_low = low;
    energy_clear_high = beats_before(access_response_cycle + ACQ_SWITCH_LIMIT + 1);
  endtask

  // records
  function automatic int record_value(input int source, input int beat);
    if (source < 4)
      return beat_y[source][beat] & 16'hFFFF;
    if (source == 4)
      return power(beat_y[0][beat], beat_y[1][beat]);
    return power(beat_y[2][beat], beat_y[3][beat]);
  endfunction

  // words of one record against every stream window that one capture can hold
  function automatic void record_alignments(input int source, ref int words[$], ref int values[$], input int first,
                                            ref int found[$]);
    int n;
    bit ok;
    n = beat_cycle.size();
    found.delete();
    for (int b = imax(0, first); b + RECORD_WORDS <= n; b++) begin
      if (beat_acq[b] != beat_acq[b + RECORD_WORDS - 1])
        continue;
      ok = 1;
      foreach (words[i]) begin
        if (record_value(source, b + words[i]) != values[i]) begin
          ok = 0;
          break;
        end
      end
      if (ok)
        found.push_back(b);
    end
  endfunction

  // for messages: the stream window that matches the most words
  function automatic string best_alignment(input int source, ref int words[$], ref int values[$], input int first);
    int n;
    int count;
    int best;
    int best_count;
    int first_miss;
    n = beat_cycle.size();
    best = -1;
    best_count = -1;
    for (int b = imax(0, first); b + RECORD_WORDS <= n; b++) begin
      count = 0;
      foreach (words[i])
        if (record_value(source, b + words[i]) == values[i])
          count++;
      if (count > best_count) begin
        best_count = count;
        best = b;
      end
    end
    if (best < 0)
      return "no window";
    first_miss = -1;
    foreach (words[i])
      if (first_miss < 0 && record_value(source, best + words[i]) != values[i])
        first_miss = i;
    if (first_miss < 0)
      return $sformatf("window at beat %0d matches all %0d words", best, words.size());
    return $sformatf("best window at beat %0d (cycle %0d) matches %0d of %0d words; word %0d reads 0x%0x, the window holds 0x%0x",
                     best, beat_cycle[best], best_count, words.size(), words[first_miss], values[first_miss],
                     record_value(source, best + words[first_miss]));
  endfunction

  task automatic read_record_words(input int source, ref int words[$], ref int values[$], input int expected_status);
    int status;
    int value;
    int low;
    int high;
    values.delete();
    foreach (words[i]) begin
      if (source < 4) begin
        ring_access(0, TARGET_CHANNEL0 + source, REG_RECORD + words[i], 0, status, value);
        check(status == expected_status, $sformatf("record read of channel %0d word %0d returned status %0d", source, words[i], status));
        values.push_back(value);
      end else begin
        ring_access(0, TARGET_POWER0 + source - 4, words[i] * 2, 0, status, low);
        check(status == expected_status, $sformatf("power record %0d word %0d returned status %0d", source - 4, words[i], status));
        ring_access(0, TARGET_POWER0 + source - 4, words[i] * 2 + 1, 0, status, high);
        check(status == expected_status, $sformatf("power record %0d word %0d returned status %0d", source - 4, words[i], status));
        values.push_back(int'({high[15:0], low[15:0]}));
      end
    end
  endtask

  function automatic bit alignment_common(ref int a[$], ref int b[$], output int common);
    foreach (a[i])
      foreach (b[j])
        if (a[i] == b[j]) begin
          common = a[i];
          return 1;
        end
    common = -1;
    return 0;
  endfunction

  // estimator
  int max_update_latency = -1;
  int last_update_latency = -1;
  int latency_samples = 0;
  int last_pass_request = 0;
  int last_pass_alignment = -1;
  int last_stale_expected = STALE_ANY;

  // judged over every update, capture start and decision that the windows allow, without the pass's own dly_load
  function automatic int stale_outcome(input int start_low, input int start_high, input int decide_low, input int decide_high,
                                       input int exclude);
    bit sure;
    bit maybe;
    sure = 0;
    maybe = 0;
    foreach (update_low[i]) begin
      if (i == exclude)
        continue;
      if (update_makes_stale(update_low[i], start_high, decide_low) && update_makes_stale(update_high[i], start_high, decide_low))
        sure = 1;
      else if (imax(update_low[i], start_low - STALE_WINDOW_CYCLES + 1) <= imin(update_high[i], decide_high - 1))
        maybe = 1;
    end
    if (sure)
      return STALE_YES;
    if (maybe)
      return STALE_ANY;
    return STALE_NO;
  endfunction

  // the decision follows word 511 of the pass and comes before its dly_load, which the update latency bounds
  function automatic int stale_expectation(input int b, input int start_event, input int exclude);
    int start_low;
    int start_high;

    // the capture start is two cycles before word 0 can first be written, and word 0 is the first sample
    // at the partition port after the beat before it
    start_high = beat_cycle[b] - PORT_TO_STREAM - 2;
    if (b > 0 && beat_acq[b - 1] == beat_acq[b])
      start_low = beat_cycle[b - 1] - PORT_TO_STREAM - 1;
    else
      start_low = beat_cycle[b] - STREAM_LATENCY - ACQ_SWITCH_LIMIT - 32;
    return stale_outcome(start_low, start_high, start_event + 1, start_event + UPDATE_LATENCY_LIMIT - 1, exclude);
  endfunction

  // sliding E, P, L over every window of the stream history
  function automatic void correlation_alignments(input int reference, input int target, input correlation_t wanted,
                                                 input int first, input int last, ref int found[$]);
    correlation_t c;
    int n;
    found.delete();
    n = beat_cycle.size();
    first = imax(0, first);
    last = imin(last, n - RECORD_WORDS);
    if (first > last)
      return;
    c = correlate(beat_y[reference], beat_y[target], first);
    for (int b = first; b <= last; b++) begin
      if (b > first) begin
        c.prompt += longint'(beat_y[reference][b + 511]) * beat_y[target][b + 511]
                  - longint'(beat_y[reference][b - 1]) * beat_y[target][b - 1];
        c.early += longint'(beat_y[reference][b + 510]) * beat_y[target][b + 511]
                 - longint'(beat_y[reference][b - 1]) * beat_y[target][b];
        c.late += longint'(beat_y[reference][b + 511]) * beat_y[target][b + 510]
                - longint'(beat_y[reference][b]) * beat_y[target][b - 1];
      end
      if (beat_acq[b] != beat_acq[b + RECORD_WORDS - 1])
        continue;
      if (c.prompt == wanted.prompt && c.early == wanted.early && c.late == wanted.late)
        found.push_back(b);
    end
  endfunction

  task automatic read_pass(output int status_value, output int offset, output int delay, output int time_value,
                           output correlation_t corr);
    int w[9];
    reg_read(TARGET_TOP, REG_EST_STATUS, status_value);
    reg_read(TARGET_TOP, REG_EST_OFFSET, offset);
    reg_read(TARGET_TOP, REG_EST_DELAY, delay);
    reg_read(TARGET_TOP, REG_EST_TIME, time_value);
    for (int i = 0; i < 9; i++)
      reg_read(TARGET_TOP, REG_CORR_EARLY + i, w[i]);
    for (int i = 0; i < 3; i++) begin
      check(w[3 * i + 2] == (w[3 * i + 2][7] ? (w[3 * i + 2] | 16'hFF00) : (w[3 * i + 2] & 16'h00FF)),
            $sformatf("correlation word %0d bits 15:8 are not the sign of bit 39", 3 * i + 2));
    end
    corr.early = correlation_from_words(w[0], w[1], w[2]);
    corr.prompt = correlation_from_words(w[3], w[4], w[5]);
    corr.late = correlation_from_words(w[6], w[7], w[8]);
    reg_expect(TARGET_TOP, REG_EST_STATUS, status_value);
  endtask

  // checks the last pass against the stream history; returns the estimate and whether it was applied
  task automatic check_pass_body(input int reference, input int target, input int prior, input bit apply,
                            input int expect_stale, input int pass_request_cycle, output estimate_t est,
                            output bit applied);
    int status_value;
    int offset;
    int delay;
    int time_value;
    correlation_t corr;
    int found[$];
    int windows[$];
    int stale;
    int start;
    int latency;
    int earliest;
    int n;
    int own;
    int own_update;
    read_pass(status_value, offset, delay, time_value, corr);
    applied = status_value[4];
    start = cycle_from_counter(time_value);
    check(start >= pass_request_cycle && start <= cyc,
          $sformatf("EST_TIME points at cycle %0d, outside the pass (%0d..%0d)", start, pass_request_cycle, cyc));

    // the record was written before the pass read it
    n = beat_cycle.size();
    correlation_alignments(reference, target, corr, 0, n, windows);
    foreach (windows[i])
      if (beat_cycle[windows[i] + RECORD_WORDS - 1] < start)
        found.push_back(windows[i]);
    est = estimate(corr, prior);
    if (found.size() == 0) begin
      fail($sformatf("pass E %0d P %0d L %0d (reference %0d, target %0d) matches no 512-beat window of the stream before cycle %0d",
                     corr.early, corr.prompt, corr.late, reference, target, start));
      return;
    end
    check(offset == (est.offset & 16'hFFFF), $sformatf("EST_OFFSET is 0x%04x, expected %0d", offset, est.offset));
    check(delay == est.new_delay, $sformatf("EST_DELAY is %0d, expected %0d (delay before %0d, offset %0d)",
                                            delay, est.new_delay, prior, est.offset));
    check((status_value & 7) == estimate_status_bits(est),
          $sformatf("EST_STATUS rule bits are %0d, expected %0d (E %0d P %0d L %0d)", status_value & 7,
                    estimate_status_bits(est), corr.early, corr.prompt, corr.late));

    // the switch of this pass, if the stream shows one
    own = -1;
    foreach (switch_log[i])
      if (own < 0 && switch_log[i].channel == target && beat_cycle[switch_log[i].last_beat] > start)
        own = i;
    own_update = -1;
    if (own >= 0 && applied && switch_log[own].delay == est.new_delay
        && beat_cycle[switch_log[own].beat] - MULTIPLY_TO_STREAM - start <= UPDATE_LATENCY_LIMIT)
      own_update = switch_log[own].update_index;

    stale = expect_stale;
    if (stale == STALE_ANY) begin
      stale = stale_expectation(found[0], start, own_update);
      foreach (found[i])
        if (stale_expectation(found[i], start, own_update) != stale)
          stale = STALE_ANY;
    end
    last_pass_alignment = found[0];
    last_stale_expected = stale;
    if (stale != STALE_ANY)
      check(status_value[3] == stale, $sformatf("EST_STATUS stale bit is %0d, expected %0d", status_value[3], stale));
    check(applied == (apply && !status_value[3]),
          $sformatf("EST_STATUS applied bit is %0d (apply %0d, stale %0d)", applied, apply, status_value[3]));
    if (own >= 0 && !applied)
      check(beat_cycle[switch_log[own].beat] - MULTIPLY_TO_STREAM - start > UPDATE_LATENCY_LIMIT,
            $sformatf("channel %0d switched to delay %0d right after a pass that was not applied", target, switch_log[own].delay));

    // the delay switch and the update latency
    if (applied && est.new_delay != prior && monitor_running) begin
      if (own < 0) begin
        fail($sformatf("applied pass with delay %0d never showed on channel %0d", est.new_delay, target));
      end else begin
        check(switch_log[own].delay == est.new_delay,
              $sformatf("channel %0d switched to delay %0d, EST_DELAY is %0d", target, switch_log[own].delay, est.new_delay));
        earliest = beat_cycle[switch_log[own].beat] - MULTIPLY_TO_STREAM - start;
        latency = beat_cycle[switch_log[own].last_beat] - MULTIPLY_TO_STREAM - start;
        $display("NOTE update latency %0d to %0d cycles (start cycle %0d, first sample with the new taps leaves in cycle %0d to %0d)",
                 earliest, latency, start, beat_cycle[switch_log[own].beat], beat_cycle[switch_log[own].last_beat]);
        check(latency > 0 && earliest <= UPDATE_LATENCY_LIMIT,
              $sformatf("update latency is %0d to %0d cycles, the limit is %0d", earliest, latency, UPDATE_LATENCY_LIMIT));
        // a range of switch beats gives the figure only its lower bound
        max_update_latency = imax(max_update_latency, earliest);
        last_update_latency = latency;
        latency_samples++;
      end
    end

    // a dly_load that leaves the delay as it was shows nowhere on the stream
    if (applied && own_update < 0)
      void'(note_update(start + 1, start + UPDATE_LATENCY_LIMIT - 1));
    if (applied)
      sh_delay[target] = est.new_delay;
    reg_expect(TARGET_CHANNEL0 + target, REG_DELAY, delay_register(applied ? est.new_delay : prior));
  endtask

  int check_pass_reference;
  int check_pass_target;
  int check_pass_prior;
  bit check_pass_apply;
  int check_pass_expect_stale;
  int check_pass_pass_request_cycle;
  estimate_t check_pass_est;
  bit check_pass_applied;
  int check_pass_requested = 0;
  int check_pass_served = 0;

  task automatic check_pass(input int reference, input int target, input int prior, input bit apply, input int expect_stale, input int pass_request_cycle, output estimate_t est, output bit applied);
    check_pass_reference = reference;
    check_pass_target = target;
    check_pass_prior = prior;
    check_pass_apply = apply;
    check_pass_expect_stale = expect_stale;
    check_pass_pass_request_cycle = pass_request_cycle;
    check_pass_requested++;
    wait (check_pass_served == check_pass_requested);
    est = check_pass_est;
    applied = check_pass_applied;
  endtask

  initial begin : check_pass_server
    forever begin
      wait (check_pass_requested != check_pass_served);
      check_pass_body(check_pass_reference, check_pass_target, check_pass_prior, check_pass_apply, check_pass_expect_stale, check_pass_pass_request_cycle, check_pass_est, check_pass_applied);
      check_pass_served++;
    end
  end


  task automatic wait_record_ready();
    int seen;
    poll_register(TARGET_TOP, REG_STATUS, STATUS_RECORD_READY | STATUS_CAPTURE_ACTIVE, STATUS_RECORD_READY, 4000, seen);
  endtask

  task automatic run_pass(input int reference, input int target, input bit apply, input int expect_stale,
                          output estimate_t est, output bit applied);
    int prior;
    int request;
    int seen;
    prior = sh_delay[target];
    command(CMD_EST_ONCE);
    request = access_request_cycle;
    last_pass_request = request;
    pass_count++;
    poll_register(TARGET_TOP, REG_EST_STATUS, 16'hFF00, (pass_count & 255) << 8, 4000, seen);
    wait_cycles(60);
    check_pass(reference, target, prior, apply, expect_stale, request, est, applied);
  endtask

  task automatic controlled_pass(input int reference, input int target, input bit apply, input int expect_stale,
                                 output estimate_t est, output bit applied);
    command(CMD_CAP_ONCE);
    wait_record_ready();
    run_pass(reference, target, apply, expect_stale, est, applied);
  endtask

  // resets
  task automatic settle_release(input bit main_clock);
    avoid_edges(main_clock);
  endtask

  // resets change away from clock edges, so that the monitors never sample in the same time step
  task automatic avoid_edges(input bit main_clock);
    real phase;
    real period;
    period = main_clock ? period_ns : ring_period_ns;
    phase = $realtime - (main_clock ? last_clk_rise : last_ring_rise);
    if (phase < 0.3 || (phase > period / 2.0 - 0.3 && phase < period / 2.0 + 0.3) || phase > period - 0.3)
      #0.61;
  endtask

  function automatic void main_reset_asserted();
    monitor_running = 0;
    acquisition_target = 0;
    acquisition_response = NEVER;
    reset_main_shadows();
    for (int c = 0; c < 4; c++) begin
      events[c].delete();
      cands[c].delete();
    end
    energy_clear_low = beat_cycle.size();
    energy_clear_high = beat_cycle.size();
  endfunction

  task automatic assert_main_reset();
    avoid_edges(1);
    rst_n = 1'b0;
    main_reset_asserted();
  endtask

  task automatic release_main_reset();
    settle_release(1);
    rst_n = 1'b1;
    main_release_time = $realtime;
    cycle_zero = cyc + 2;
  endtask

  task automatic main_reset_pulse(input real length_ns);
    assert_main_reset();
    #(length_ns);
    release_main_reset();
  endtask

  task automatic release_ring_reset();
    settle_release(0);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_ring_ready();
    while (ring_release_edges < 2)
      @(negedge ring_clk);
  endtask

  task automatic wait_main_ready();
    while (main_release_edges < 6)
      @(negedge clk);
  endtask

  // the first pulse lets every reset synchronizer rise; the second then gives each internal reset net a
  // falling edge, which a synchronizer that starts low never produces in simulation
  task automatic power_up();
    real start;
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_MIN_NS + 0.01);
    fork
      release_main_reset();
      release_ring_reset();
    join
    repeat (12) @(negedge clk);
    ring_idle(4);
    avoid_edges(1);
    avoid_edges(0);
    start = $realtime;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    main_reset_asserted();
    repeat (2) @(posedge clk);
    @(negedge clk);
    judge_main = 1;
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    judge_ring = 1;
    #(start + RESET_MIN_NS + 0.01 - $realtime);
    fork
      release_main_reset();
      release_ring_reset();
    join
    wait_main_ready();
    wait_ring_ready();
    ring_idle(8);
  endtask

  task automatic common_setup();
    discover_eq_taps();
  endtask

  function automatic void print_summary();
    $display("NOTE beats %0d, acquisitions %0d, largest candidate set %0d, longest response %0d ring cycles",
             beat_cycle.size(), acquisitions_started, max_candidates_seen, max_response_latency);
    $display("NOTE ring response latency max %0d ring cycles", max_response_latency);
    $display("FIGURE cycles %0d", cyc);
  endfunction

  // power-virus window
  localparam int IDLE_SOURCES = 5;
  localparam int PARTITION_LATENCY = 14;
  localparam int HOLD_WORDS = 16;
  localparam real NOISE_CORRELATION_LIMIT = 0.05;
  localparam int NOISE_LAGS = 15;
  localparam int FULL_SCALE_MARGIN = 8;
  localparam real CHANGE_FRACTION_MIN = 0.99;

  string workload_fault = "";
  bit virus_window = 0;
  int virus_cycles = 0;
  int virus_gaps = 0;
  int virus_beats = 0;
  int virus_changes[6];
  bit [127:0] virus_last_beat;
  int virus_adc[4][$];
  int pass_seen_count[$];
  int pass_seen_time[$];

  function automatic void virus_sample();
    bit [11:0] sample[4];
    if (!virus_window)
      return;
    virus_cycles++;
    sample = '{adc_data0, adc_data1, adc_data2, adc_data3};
    if (adc_valid !== 1'b1)
      virus_gaps++;
    else
      for (int c = 0; c < 4; c++)
        virus_adc[c].push_back(signed12(sample[c]));
    if (stream_valid === 1'b1) begin
      if (virus_beats > 0) begin
        for (int f = 0; f < 4; f++)
          if (stream_data[16 * f +: 16] != virus_last_beat[16 * f +: 16])
            virus_changes[f]++;
        for (int p = 0; p < 2; p++)
          if (stream_data[64 + 32 * p +: 32] != virus_last_beat[64 + 32 * p +: 32])
            virus_changes[4 + p]++;
      end
      virus_beats++;
      virus_last_beat = stream_data;
    end
  endfunction

  function automatic real noise_correlation(input int a, input int b, input int lag);
    real mean_a;
    real mean_b;
    real sum_ab;
    real sum_aa;
    real sum_bb;
    int n;
    n = virus_adc[a].size() - NOISE_LAGS;
    mean_a = 0.0;
    mean_b = 0.0;
    for (int i = NOISE_LAGS; i < n; i++) begin
      mean_a += virus_adc[a][i];
      mean_b += virus_adc[b][i + lag];
    end
    mean_a /= n - NOISE_LAGS;
    mean_b /= n - NOISE_LAGS;
    sum_ab = 0.0;
    sum_aa = 0.0;
    sum_bb = 0.0;
    for (int i = NOISE_LAGS; i < n; i++) begin
      sum_ab += (virus_adc[a][i] - mean_a) * (virus_adc[b][i + lag] - mean_b);
      sum_aa += (virus_adc[a][i] - mean_a) * (virus_adc[a][i] - mean_a);
      sum_bb += (virus_adc[b][i + lag] - mean_b) * (virus_adc[b][i + lag] - mean_b);
    end
    if (sum_aa <= 0.0 || sum_bb <= 0.0)
      return 1.0;
    return sum_ab / $sqrt(sum_aa * sum_bb);
  endfunction

  // full scale, uncorrelated between channels and from one sample to the next
  function automatic void check_virus_noise();
    int low;
    int high;
    real power;
    real rms;
    real worst;
    real r;
    int worst_a;
    int worst_b;
    int worst_lag;
    for (int c = 0; c < 4; c++) begin
      if (virus_adc[c].size() <= 2 * NOISE_LAGS) begin
        fail($sformatf("channel %0d took %0d samples in the workload window", c, virus_adc[c].size()));
        return;
      end
      low = 2047;
      high = -2048;
      power = 0.0;
      foreach (virus_adc[c][i]) begin
        low = imin(low, virus_adc[c][i]);
        high = imax(high, virus_adc[c][i]);
        power += real'(virus_adc[c][i]) * virus_adc[c][i];
      end
      rms = $sqrt(power / virus_adc[c].size());
      $display("NOTE workload channel %0d: ADC samples %0d to %0d, rms %0.1f", c, low, high, rms);
      check(low <= -2048 + FULL_SCALE_MARGIN && high >= 2047 - FULL_SCALE_MARGIN,
            $sformatf("workload channel %0d spans %0d to %0d, not the full 12-bit scale", c, low, high));
      check(rms > 0.95 * 2048.0 / $sqrt(3.0) && rms < 1.05 * 2048.0 / $sqrt(3.0),
            $sformatf("workload channel %0d has an rms of %0.1f, not that of full-scale uniform noise (%0.1f)",
                      c, rms, 2048.0 / $sqrt(3.0)));
    end
    worst = 0.0;
    worst_a = 0;
    worst_b = 0;
    worst_lag = 0;
    for (int a = 0; a < 4; a++)
      for (int b = a; b < 4; b++)
        for (int lag = (a == b ? 1 : -NOISE_LAGS); lag <= NOISE_LAGS; lag++) begin
          r = noise_correlation(a, b, lag);
          if (r < 0.0)
            r = -r;
          if (r > worst) begin
            worst = r;
            worst_a = a;
            worst_b = b;
            worst_lag = lag;
          end
        end
    $display("NOTE workload noise: largest correlation %0.4f (channel %0d against channel %0d, lag %0d)",
             worst, worst_a, worst_b, worst_lag);
    check(worst < NOISE_CORRELATION_LIMIT,
          $sformatf("workload channels %0d and %0d correlate by %0.3f at lag %0d, the noise is not uncorrelated",
                    worst_a, worst_b, worst, worst_lag));
  endfunction

  // every stage loads a new sample in every cycle, and every field moves
  function automatic void check_virus_stream();
    string names[6] = '{"channel 0", "channel 1", "channel 2", "channel 3", "power 0", "power 1"};
    check(virus_gaps == 0, $sformatf("adc_valid was low in %0d of %0d workload cycles", virus_gaps, virus_cycles));
    check(virus_beats == virus_cycles,
          $sformatf("%0d beats left in %0d workload cycles, so the pipelines did not take a sample in every cycle",
                    virus_beats, virus_cycles));
    for (int f = 0; f < 6; f++) begin
      check(virus_changes[f] >= CHANGE_FRACTION_MIN * (virus_beats - 1),
            $sformatf("the %s field changed in %0d of %0d workload beats", names[f], virus_changes[f], virus_beats - 1));
    end
    $display("NOTE workload fields changed in %0d, %0d, %0d, %0d, %0d and %0d of %0d beats", virus_changes[0],
             virus_changes[1], virus_changes[2], virus_changes[3], virus_changes[4], virus_changes[5], virus_beats - 1);
  endfunction

  // a pass reads one word of every read bank per cycle and ends at EST_TIME, and every pass takes a new record
  task automatic observe_pass();
    int status_first;
    int status_last;
    int time_value;
    int count;
    reg_read(TARGET_TOP, REG_EST_STATUS, status_first);
    reg_read(TARGET_TOP, REG_EST_TIME, time_value);
    reg_read(TARGET_TOP, REG_EST_STATUS, status_last);
    if (((status_first ^ status_last) & 16'hFF00) != 0)
      return;
    count = (status_last >> 8) & 255;
    if (pass_seen_count.size() > 0) begin
      if (count == (pass_seen_count[$] & 255))
        return;
      count = pass_seen_count[$] + ((count - pass_seen_count[$]) & 255);
    end
    pass_seen_count.push_back(count);
    pass_seen_time.push_back(cycle_from_counter(time_value));
  endtask

  function automatic void check_virus_passes(input int first_cycle, input int last_cycle);
    int passes;
    int span;
    if (pass_seen_count.size() < 2) begin
      fail($sformatf("only %0d estimator passes were seen in the workload window", pass_seen_count.size()));
      return;
    end
    passes = pass_seen_count[$] - pass_seen_count[0];
    span = pass_seen_time[$] - pass_seen_time[0];
    $display("NOTE workload record access duty %0.4f: %0d passes of %0d reads in %0d cycles, %0d observed",
             real'(RECORD_WORDS * passes) / span, passes, RECORD_WORDS, span, pass_seen_count.size());
  endfunction

  // RECORD_IDLE of channels 0 to 3, then POWER_RECORD_IDLE
  function automatic string idle_name(input int source);
    if (source < 4)
      return $sformatf("RECORD_IDLE of channel %0d", source);
    return "POWER_RECORD_IDLE";
  endfunction

  task automatic read_idle_counts(output int counts[IDLE_SOURCES], output int requests[IDLE_SOURCES],
                                  output int responses[IDLE_SOURCES]);
    for (int source = 0; source < IDLE_SOURCES; source++) begin
      if (source < 4)
        reg_read(TARGET_CHANNEL0 + source, REG_RECORD_IDLE, counts[source]);
      else
        reg_read(TARGET_TOP, REG_POWER_RECORD_IDLE, counts[source]);
      requests[source] = access_request_cycle;
      responses[source] = access_response_cycle;
    end
  endtask

  // the records under rec_hold against the stream, every channel and power record on the same 512 beats
  task automatic check_held_records(input int hold_request, input int hold_seen);
    int words[$];
    int values[$];
    int found[$];
    int common[$];
    int seen;
    int last;
    words = '{0, 511};
    while (words.size() < HOLD_WORDS)
      words.push_back(rnd(1, RECORD_WORDS - 2));
    for (int source = 0; source < 6; source++) begin
      read_record_words(source, words, values, STATUS_OK);
      record_alignments(source, words, values, 0, found);
      if (source == 0)
        common = found;
      else if (!alignment_common(common, found, seen))
        fail($sformatf("held record %0d does not hold the same 512 beats as channel 0's record (%0d windows of its own; %s)",
                       source, found.size(), best_alignment(source, words, values, 0)));
      else
        common = '{seen};
    end
    if (common.size() != 1) begin
      fail($sformatf("the held record of channel 0 matches %0d windows of the stream", common.size()));
      return;
    end

    // the running capture at the rec_hold write, or the one queued behind it, is the last to swap
    last = beat_cycle[common[0] + RECORD_WORDS - 1];
    check(last >= hold_request - STREAM_LATENCY && last <= hold_seen,
          $sformatf("the held records end with the beat of cycle %0d, not in the capture running at rec_hold (cycle %0d to %0d)",
                    last, hold_request, hold_seen));
    $display("NOTE held records: %0d words of each of 6 records match the 512 beats from cycle %0d", words.size(),
             beat_cycle[common[0]]);
  endtask

  // workload: the power-virus run
  task automatic test_workload();
    int taps[8];
    int window_cycles;
    int first_beat;
    int first_cycle;
    int last_beat;
    int last_cycle;
    real start_ns;
    real end_ns;
    int status;
    int value;
    int word;
    int source;
    int half;
    int busy_records;
    int busy_power;
    int seen;
    int run_cycle;
    int idle_before[IDLE_SOURCES];
    int idle_after[IDLE_SOURCES];
    int idle_held[IDLE_SOURCES];
    int request[IDLE_SOURCES];
    int response[IDLE_SOURCES];
    int window_request[IDLE_SOURCES];
    int window_response[IDLE_SOURCES];
    int idle_again[IDLE_SOURCES];
    int again_request[IDLE_SOURCES];
    int again_response[IDLE_SOURCES];
    int delta;
    int hold_request;
    int hold_seen;
    estimate_t est;
    bit applied;
    window_cycles = 16000;
    void'($value$plusargs("cycles=%d", window_cycles));
    busy_records = 0;
    busy_power = 0;
    void'($value$plusargs("workload_fault=%s", workload_fault));
    common_setup();
    for (int c = 0; c < 4; c++) begin
      random_taps(4096, taps);
      load_phase(c, 0, taps);
      for (int k = 0; k < eq_taps; k++)
        reg_write(TARGET_CHANNEL0 + c, REG_EQ_TAP + k,
                  (workload_fault == "zero_equalizer" && c == 2) ? 0 : rnd(-24000, 24000) & 16'hFFFF);
      reg_write(TARGET_CHANNEL0 + c, REG_DELAY, delay_register(64 * (3 + 4 * c)));
      stimulus_noise(c, c, 0, workload_fault == "half_scale" ? 1024 : 2048);
    end

    // stimulus faults that the window checks must find
    if (workload_fault == "correlated")
      stimulus_noise(1, 0, 5, 2048);
    valid_percent = workload_fault == "gaps" ? 99 : 100;
    read_idle_counts(idle_before, request, response);
    foreach (idle_before[i])
      check(idle_before[i] == 0, $sformatf("%s reads %0d before acq_run is set", idle_name(i), idle_before[i]));
    if (workload_fault == "no_est_auto")
      set_ctrl(CTRL_ACQ_RUN | CTRL_CAP_AUTO);
    else
      set_ctrl(CTRL_ACQ_RUN | CTRL_CAP_AUTO | CTRL_EST_AUTO);
    run_cycle = access_request_cycle;
    if (workload_fault != "")
      $display("NOTE workload fault %s", workload_fault);
    wait_cycles(1500);

    // the idle counts before the window: the read banks idle until the first swap, the power records
    // until the first sample has passed the pipeline
    read_idle_counts(idle_before, window_request, window_response);
    for (int i = 0; i < IDLE_SOURCES; i++)
      check(idle_before[i] >= (i < 4 ? RECORD_WORDS : PARTITION_LATENCY) && idle_before[i] <= window_response[i] - run_cycle,
            $sformatf("%s reads %0d after acq_run rose in cycle %0d, expected %0d to %0d", idle_name(i), idle_before[i],
                      run_cycle, i < 4 ? RECORD_WORDS : PARTITION_LATENCY, window_response[i] - run_cycle));
    $display("NOTE idle counts before the workload window: %0d, %0d, %0d, %0d and %0d", idle_before[0], idle_before[1],
             idle_before[2], idle_before[3], idle_before[4]);

    first_beat = beat_cycle.size();
    first_cycle = cyc;
    start_ns = $realtime;
    virus_window = 1;
    while (cyc < first_cycle + window_cycles) begin
      observe_pass();
      if (workload_fault == "estimator_pauses") begin
        set_ctrl(sh_ctrl & ~CTRL_EST_AUTO);
        wait_cycles(200);
        set_ctrl(sh_ctrl | CTRL_EST_AUTO);
      end
      case (rnd(0, 3))
        0: begin
          source = rnd(0, 3);
          word = rnd(0, RECORD_WORDS - 1);
          ring_access(0, TARGET_CHANNEL0 + source, REG_RECORD + word, 0, status, value);
          if (status == STATUS_BUSY)
            busy_records++;
          else
            fail($sformatf("record read of channel %0d word %0d during the workload returned status %0d", source, word, status));
        end
        1: begin
          source = rnd(0, 1);
          word = rnd(0, RECORD_WORDS - 1);
          half = rnd(0, 1);
          ring_access(0, TARGET_POWER0 + source, word * 2 + half, 0, status, value);
          if (status == STATUS_BUSY)
            busy_power++;
          else
            fail($sformatf("power record %0d read of word %0d during the workload returned status %0d", source, word, status));
        end
        2: begin
          reg_read(TARGET_TOP, REG_STATUS, value);
          check((value & 16'hFFE0) == 0, $sformatf("STATUS reads 0x%04x", value));
          check((value & STATUS_HOLD_EFFECTIVE) == 0, "hold effective without rec_hold");
        end
        default: energy_snapshot_check(rnd(0, 1));
      endcase
    end
    virus_window = 0;
    last_beat = beat_cycle.size();
    last_cycle = cyc;
    end_ns = $realtime;

    // every record macro was accessed in every cycle from the first read to the last
    read_idle_counts(idle_after, request, response);
    for (int i = 0; i < IDLE_SOURCES; i++)
      check(idle_after[i] == idle_before[i],
            $sformatf("%s went from %0d to %0d across the workload window (cycle %0d to %0d), so its macros were idle in %0d cycles",
                      idle_name(i), idle_before[i], idle_after[i], window_request[0], response[IDLE_SOURCES - 1],
                      (idle_after[i] - idle_before[i]) & 16'hFFFF));
    check_virus_noise();
    check_virus_stream();
    check_virus_passes(first_cycle, last_cycle);
    $display("NOTE record reads during the workload: %0d BUSY; power record reads: %0d BUSY", busy_records, busy_power);
    check(busy_records > 0 && busy_power > 0,
          $sformatf("the workload window made %0d record and %0d power record reads", busy_records, busy_power));
    $display("FIGURE channel_samples_per_cycle %0.3f", real'(last_beat - first_beat) / real'(last_cycle - first_cycle));
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);

    // records and power records under rec_hold, once the last pass has released the read banks
    set_ctrl(sh_ctrl | CTRL_REC_HOLD);
    hold_request = access_request_cycle;
    poll_register(TARGET_TOP, REG_STATUS, STATUS_HOLD_EFFECTIVE | STATUS_CAPTURE_ACTIVE, STATUS_HOLD_EFFECTIVE, 3000, seen);
    hold_seen = access_response_cycle;
    poll_register(TARGET_TOP, REG_STATUS, STATUS_HOLD_EFFECTIVE | STATUS_EST_BUSY, STATUS_HOLD_EFFECTIVE, 1000, seen);
    check_held_records(hold_request, hold_seen);
    // with the banks idle under rec_hold, every count goes up by one in every cycle
    read_idle_counts(idle_held, request, response);
    read_idle_counts(idle_again, again_request, again_response);
    for (int i = 0; i < IDLE_SOURCES; i++) begin
      delta = (idle_again[i] - idle_held[i]) & 16'hFFFF;
      check(delta >= again_request[i] - response[i] && delta <= again_response[i] - request[i],
            $sformatf("%s went from %0d to %0d under rec_hold, %0d to %0d cycles apart", idle_name(i), idle_held[i],
                      idle_again[i], again_request[i] - response[i], again_response[i] - request[i]));
    end

    // the last pass of the workload against the stream
    check_pass(0, 1, sh_delay[1], 0, STALE_NO, first_cycle, est, applied);
    set_ctrl(CTRL_ACQ_RUN);
    set_ctrl(0);
    wait_drain();
    energy_snapshot_check(0);
    energy_snapshot_check(1);
  endtask

  // idle: acquisition stopped, clocks running
  task automatic test_idle();
    int taps[8];
    int idle_cycles;
    int value;
    real idle_start;
    real idle_end;
    int beats;
    idle_cycles = 24000;
    common_setup();
    for (int c = 0; c < 4; c++) begin
      random_taps(4096, taps);
      load_phase(c, 0, taps);
      stimulus_noise(c, c, 0, 2048);
    end
    valid_percent = 100;
    set_ctrl(CTRL_ACQ_RUN);
    wait_cycles(2000);
    set_ctrl(0);
    wait_drain();

    // the converter keeps delivering samples while acquisition is stopped
    wait_cycles(100);
    beats = beat_cycle.size();
    idle_start = $realtime;
    wait_cycles(idle_cycles);
    idle_end = $realtime;
    check(beat_cycle.size() == beats, "beats left the stream while acquisition was stopped");
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    reg_expect(TARGET_TOP, REG_ID, BLOCK_ID);
    reg_expect(TARGET_TOP, REG_CTRL, 0);
    reg_read(TARGET_TOP, REG_STATUS, value);
    check((value & (STATUS_CAPTURE_ACTIVE | STATUS_EST_BUSY | STATUS_HOLD_EFFECTIVE)) == 0,
          $sformatf("STATUS reads 0x%04x after the idle window", value));
    energy_snapshot_check(0);
  endtask

  // is a switch to delay v from delay d explained by some record of the stream?
  function automatic bit switch_explained(input int reference, input int target, input int d, input int v,
                                          input int first, input int last);
    correlation_t c;
    estimate_t e;
    first = imax(0, first);
    last = imin(last, beat_cycle.size() - RECORD_WORDS);
    for (int b = first; b <= last; b++) begin
      if (beat_acq[b] != beat_acq[b + RECORD_WORDS - 1])
        continue;
      c = correlate(beat_y[reference], beat_y[target], b);
      e = estimate(c, d);
      if (e.new_delay == v)
        return 1;
    end
    return 0;
  endfunction

  // passes of an est_auto burst, each seen through EST_STATUS and EST_TIME
  int burst_status[$];
  int burst_start[$];
  int burst_last_count = 0;

  function automatic void burst_record(input int status_value, input int time_value);
    int count;
    count = (status_value >> 8) & 255;
    if (count == burst_last_count)
      return;
    check(count == ((burst_last_count + 1) & 255),
          $sformatf("pass count went from %0d to %0d between two reads of EST_STATUS", burst_last_count, count));
    burst_last_count = count;
    burst_status.push_back(status_value);
    burst_start.push_back(cycle_from_counter(time_value));
  endfunction

  // the time is taken only between two status reads of the same pass
  task automatic collect_passes(input int until_cycle);
    int status_value;
    int again;
    int time_value;
    reg_read(TARGET_TOP, REG_EST_STATUS, status_value);
    do begin
      reg_read(TARGET_TOP, REG_EST_TIME, time_value);
      reg_read(TARGET_TOP, REG_EST_STATUS, again);
      if (((again ^ status_value) & 16'hFF00) == 0)
        burst_record(again, time_value);
      status_value = again;
    end while (cyc < until_cycle);
  endtask

  // passes of the ring-write burst by their unwrapped count, with the start event where a read showed it
  int ring_status[int];
  int ring_start[int];
  int ring_count = 0;

  task automatic poll_ring_burst();
    int value;
    int again;
    int time_value;
    int count;
    reg_read(TARGET_TOP, REG_EST_STATUS, value);
    count = ring_count + ((((value >> 8) & 255) - ring_count) & 255);
    if (count == ring_count)
      return;
    check(count == ring_count + 1, $sformatf("ring-write burst: pass count went from %0d to %0d between two reads", ring_count, count));
    ring_count = count;
    ring_status[count] = value;
    reg_read(TARGET_TOP, REG_EST_TIME, time_value);
    reg_read(TARGET_TOP, REG_EST_STATUS, again);
    if (again == value)
      ring_start[count] = cycle_from_counter(time_value);
  endtask

  // back-to-back passes with a ring write of the target's DELAY at each phase of a pass
  task automatic ring_write_burst(input int expected);
    string names[6] = '{"before its start", "in its first reads", "mid-pass", "at its word 511", "in the overlap with the next pass",
                        "right after its decision"};
    int offsets[2][6] = '{'{-620, -495, -256, -6, 4, 36}, '{-628, -500, -261, -11, -1, 41}};
    // what the write alone means for passes k - 1 to k + 3: 0 not stale, 1 stale, 2 either as the write
    // lands
    string effects[6] = '{"11000", "21100", "01100", "01110", "02110", "00110"};
    int last_applied;
    string seen_effect;
    bit phase_hit;
    bit counts;
    bit misses;
    int write_low[$];
    int write_high[$];
    int write_pass[$];
    int write_phase[$];
    int write_update[$];
    int first_count;
    int first_switch;
    int reference;
    int ahead;
    int aim;
    int lead;
    int value;
    int start;
    int capture_start;
    int decision;
    int stale;
    bit sure;
    bit maybe;
    int applied_count;
    int latency;
    bit mapped;

    reg_read(TARGET_TOP, REG_EST_STATUS, value);
    ring_count = (value >> 8) & 255;
    first_count = ring_count + 1;
    first_switch = switch_log.size();
    set_ctrl(CTRL_ACQ_RUN | CTRL_CAP_AUTO | CTRL_EST_AUTO | CTRL_EST_APPLY);
    lead = 40;
    for (int trial = 0; trial < 12; trial++) begin
      // the target pass is at least two passes after one whose start event is known, and would be applied
      // without the write, so that the write alone decides which passes around it are stale
      do
        poll_ring_burst();
      while (!ring_start.exists(ring_count));
      reference = ring_count;
      last_applied = -1;
      foreach (ring_status[k])
        if (ring_status[k][4])
          last_applied = k;
      ahead = 2;
      while (ring_start[reference] + ahead * RECORD_WORDS + offsets[trial / 6][trial % 6] - lead < cyc + 300
             || (last_applied >= 0 && (reference + ahead - last_applied) % 3 != 0))
        ahead++;
      aim = ring_start[reference] + ahead * RECORD_WORDS + offsets[trial / 6][trial % 6];
      while (cyc + 250 < aim - lead)
        poll_ring_burst();
      while (cyc < aim - lead)
        @(negedge clk);
      value = imax(0, imin(MAX_DELAY, sh_delay[3] + (trial % 2 ? -20 : 20)));
      watch_event[3] = event_base[3] + events[3].size();
      watch_unapplied[3] = beat_cycle.size();
      reg_write(TARGET_CHANNEL0 + 3, REG_DELAY, delay_register(value));
      write_low.push_back(access_last_cycle);
      write_high.push_back(access_response_cycle);
      write_update.push_back(update_low.size() - 1);
      write_pass.push_back(reference + ahead);
      write_phase.push_back(trial % 6);
      lead += (access_last_cycle + access_response_cycle) / 2 - aim;

      // the first fresh pass after the write corrects it before the next trial
      while (cyc < aim + 5 * RECORD_WORDS)
        poll_ring_burst();

      // the write reached the partition before the first multiply stage of the first beat that all
      // candidates take with the new delay
      if (watch_unapplied[3] + 1 < beat_cycle.size()) begin
        write_high[$] = imin(write_high[$], beat_cycle[watch_unapplied[3] + 1] - MULTIPLY_TO_STREAM - 1);
        update_high[write_update[$]] = write_high[$];
      end
      watch_event[3] = -1;
    end
    set_ctrl(CTRL_ACQ_RUN | CTRL_EST_APPLY);
    while (cyc < aim + 7 * RECORD_WORDS)
      poll_ring_burst();

    // every pass after the first is 512 cycles after the one before
    start = -1;
    foreach (ring_start[k]) begin
      if (k == first_count)
        continue;
      if (start < 0)
        start = ring_start[k] - RECORD_WORDS * k;
      check(ring_start[k] == start + RECORD_WORDS * k,
            $sformatf("ring-write burst pass %0d: start event in cycle %0d, not %0d cycles after the passes before",
                      k, ring_start[k], RECORD_WORDS));
    end
    if (ring_start.exists(first_count) && ring_start.exists(first_count + 1))
      $display("NOTE ring-write burst: first pass %0d cycles before the second", ring_start[first_count + 1] - ring_start[first_count]);
    for (int k = first_count; k <= ring_count; k++) begin
      if (!ring_status.exists(k))
        fail($sformatf("ring-write burst pass %0d was not seen", k));
      else if (ring_status[k][4])
        void'(note_update(start + RECORD_WORDS * k + 1, start + RECORD_WORDS * k + UPDATE_LATENCY_LIMIT - 1));
    end

    // the record of pass k starts its capture at the cycle before the swap of the record before, and pass k
    // decides 15 cycles after its start event; an update in that span or 31 cycles before it makes the pass stale
    applied_count = 0;
    for (int k = first_count + 2; k <= ring_count; k++) begin
      if (!ring_status.exists(k))
        continue;
      capture_start = start + RECORD_WORDS * k - 2 * RECORD_WORDS - 2;
      decision = start + RECORD_WORDS * k + 15;
      sure = 0;
      maybe = 0;
      foreach (update_low[i]) begin
        if (update_makes_stale(update_low[i], capture_start, decision + 1) && update_makes_stale(update_high[i], capture_start, decision + 1))
          sure = 1;
        else if (update_high[i] > capture_start - STALE_WINDOW_CYCLES && update_low[i] <= decision)
          maybe = 1;
      end
      stale = sure ? STALE_YES : (maybe ? STALE_ANY : STALE_NO);
      if (stale != STALE_ANY)
        check(ring_status[k][3] == stale, $sformatf("ring-write burst pass %0d (start event %0d): EST_STATUS 0x%04x, stale expected %0d",
                                                 k, start + RECORD_WORDS * k, ring_status[k], stale));
      check(ring_status[k][4] == !ring_status[k][3],
            $sformatf("ring-write burst pass %0d: EST_STATUS 0x%04x, applied must be the opposite of stale", k, ring_status[k]));
      applied_count += ring_status[k][4];
    end

    // each write against the stale span of the passes around its target pass
    foreach (write_pass[w]) begin
      seen_effect = "";
      for (int k = write_pass[w] - 1; k <= write_pass[w] + 3; k++) begin
        capture_start = start + RECORD_WORDS * k - 2 * RECORD_WORDS - 2;
        decision = start + RECORD_WORDS * k + 15;
        counts = write_low[w] > capture_start - STALE_WINDOW_CYCLES && write_high[w] <= decision;
        misses = write_high[w] <= capture_start - STALE_WINDOW_CYCLES || write_low[w] > decision;
        seen_effect = {seen_effect, counts ? "1" : (misses ? "0" : "2")};
      end
      $display("NOTE ring write %s of pass %0d in cycles %0d to %0d of its start event: passes k - 1 to k + 3 %s, stale bits %0d%0d%0d%0d%0d",
               names[write_phase[w]], write_pass[w], write_low[w] - (start + RECORD_WORDS * write_pass[w]),
               write_high[w] - (start + RECORD_WORDS * write_pass[w]), seen_effect, ring_status[write_pass[w] - 1][3],
               ring_status[write_pass[w]][3], ring_status[write_pass[w] + 1][3], ring_status[write_pass[w] + 2][3],
               ring_status[write_pass[w] + 3][3]);
      phase_hit = 1;
      for (int i = 0; i < 5; i++)
        if (effects[write_phase[w]][i] != "2" && effects[write_phase[w]][i] != seen_effect[i])
          phase_hit = 0;
      check(phase_hit,
            $sformatf("bench: the ring write meant %s of pass %0d missed its phase (%s against %s)", names[write_phase[w]],
                      write_pass[w], seen_effect, effects[write_phase[w]]));
    end

    // a switch of the target comes only from an applied pass, counts the update latency
    for (int i = first_switch; i < switch_log.size(); i++) begin
      if (switch_log[i].channel != 3)
        continue;
      mapped = 0;
      for (int k = first_count; k <= ring_count && !mapped; k++) begin
        latency = beat_cycle[switch_log[i].beat] - MULTIPLY_TO_STREAM - (start + RECORD_WORDS * k);
        if (ring_status.exists(k) && ring_status[k][4] && latency > 0 && latency <= UPDATE_LATENCY_LIMIT) begin
          mapped = 1;
          max_update_latency = imax(max_update_latency, latency);
        end
      end
      check(mapped, $sformatf("channel 3 switched to delay %0d at cycle %0d, which no applied pass of the ring-write burst explains",
                              switch_log[i].delay, beat_cycle[switch_log[i].beat]));
    end
    $display("NOTE ring-write burst: %0d passes, %0d applied, %0d switches of channel 3", ring_count - first_count + 1, applied_count,
             switch_log.size() - first_switch);
    check(iabs(sh_delay[3] - expected) <= 3, $sformatf("channel 3 ended the ring-write burst at delay %0d, not near %0d", sh_delay[3], expected));
    reg_expect(TARGET_CHANNEL0 + 3, REG_DELAY, delay_register(sh_delay[3]));
  endtask

  // deskew with the fixture
  task automatic test_deskew();
    estimate_t est;
    bit applied;
    int iterations;
    int seen;
    int auto_first_switch;
    int auto_cycles;
    int prior;
    int previous;
    int time_value;
    int start;
    int last_switch;
    int late_switches;
    int late_cycle;
    int expected1;
    int expected3;
    int auto_before;
    int request;
    int value;
    int burst_begin;
    int burst_end;
    bit fresh_start;
    int stale;
    int pass_of[int];
    int last_applied;
    int applied_count;
    int settle_switch;
    int settle_pass;
    int applied_after_settle;
    int latency;
    int earliest;
    bit mapped;
    common_setup();
    load_fraction_phases(0, 0, 0);
    load_fraction_phases(2, 0, 0);
    load_fraction_phases(1, 0, 63);
    load_fraction_phases(3, 0, 63);
    for (int c = 0; c < 4; c++)
      reg_write(TARGET_CHANNEL0 + c, REG_DELAY, delay_register(512));
    stimulus_fixture(0, 0.0, 12);
    stimulus_fixture(1, 1.4, 12);
    stimulus_fixture(2, -0.6, 12);
    stimulus_fixture(3, -2.7, 12);
    expected1 = 512 - 90;
    expected3 = 512 + 173;
    valid_percent = 100;
    reg_write(TARGET_TOP, REG_EST_CFG, (1 << 2) | 0);
    infer_allowed[1] = 1;
    set_ctrl(CTRL_ACQ_RUN | CTRL_EST_APPLY);
    wait_cycles(200);

    // one pass at a time on channel 1
    for (iterations = 0; iterations < 10; iterations++) begin
      controlled_pass(0, 1, 1, STALE_NO, est, applied);
      check(applied, "a pass on a fresh record was not applied");
      $display("NOTE deskew pass %0d: offset %0d, delay %0d", iterations, est.offset, est.new_delay);
      if (!est.off_peak && iabs(est.offset) <= 1)
        break;
    end
    check(iterations < 10, "channel 1 did not converge counts 10 passes");
    check(iabs(sh_delay[1] - expected1) <= 3,
          $sformatf("channel 1 settled at delay %0d, the fixture skew gives %0d", sh_delay[1], expected1));

    // a delay update inside the capture makes the record stale
    command(CMD_CAP_ONCE);
    reg_write(TARGET_CHANNEL0 + 2, REG_DELAY, delay_register(sh_delay[2]));
    wait_record_ready();
    run_pass(0, 1, 1, STALE_YES, est, applied);
    check(!applied, "a record with an update during its capture was applied");

    // so does an update after the capture that comes before the pass
    command(CMD_CAP_ONCE);
    wait_record_ready();
    reg_write(TARGET_CHANNEL0 + 3, REG_DELAY, delay_register(sh_delay[3]));
    run_pass(0, 1, 1, STALE_YES, est, applied);
    check(!applied, "a record with an update between its capture and the pass was applied");

    // and a ring write to any channel register while the pass reads the record
    command(CMD_CAP_ONCE);
    wait_record_ready();
    prior = sh_delay[1];
    command(CMD_EST_ONCE);
    request = access_request_cycle;
    last_pass_request = request;
    pass_count++;
    reg_write(TARGET_CHANNEL0 + 0, REG_COEF + 8 * 40 + 5, rnd(-3000, 3000) & 16'hFFFF);
    reg_read(TARGET_TOP, REG_STATUS, value);
    check((value & STATUS_EST_BUSY) != 0, "the pass ended before the coefficient write was answered");
    poll_register(TARGET_TOP, REG_EST_STATUS, 16'hFF00, (pass_count & 255) << 8, 4000, seen);
    wait_cycles(60);
    check_pass(0, 1, prior, 1, STALE_YES, request, est, applied);
    check(!applied, "a record with an update during its pass was applied");

    // the next record is fresh again
    controlled_pass(0, 1, 1, STALE_NO, est, applied);
    check(applied && iabs(sh_delay[1] - expected1) <= 3, "the pass after the stale ones was not applied at the settled delay");

    // back-to-back passes on channel 3
    infer_allowed[1] = 0;
    reg_write(TARGET_TOP, REG_EST_CFG, (3 << 2) | 0);
    infer_allowed[3] = 1;
    auto_first_switch = switch_log.size();
    prior = sh_delay[3];
    auto_before = prior;
    auto_cycles = 26000;
    reg_read(TARGET_TOP, REG_EST_STATUS, value);
    pass_count = (value >> 8) & 255;
    burst_last_count = pass_count;
    burst_status.delete();
    burst_start.delete();
    set_ctrl(CTRL_ACQ_RUN | CTRL_CAP_AUTO | CTRL_EST_AUTO | CTRL_EST_APPLY);
    burst_begin = access_last_cycle;
    fresh_start = 1;
    foreach (update_high[i])
      if (update_high[i] > burst_begin - STALE_WINDOW_CYCLES)
        fresh_start = 0;
    collect_passes(burst_begin + auto_cycles);
    burst_end = cyc;
    late_cycle = burst_end - auto_cycles / 3;
    set_ctrl(CTRL_ACQ_RUN | CTRL_EST_APPLY);
    collect_passes(cyc + 1400);
    poll_register(TARGET_TOP, REG_STATUS, STATUS_EST_BUSY | STATUS_CAPTURE_ACTIVE, 0, 3000, seen);
    collect_passes(cyc);
    wait_cycles(80);
    pass_count = burst_last_count;
    check(burst_status.size() >= 30, $sformatf("only %0d passes ran in the burst of %0d cycles", burst_status.size(), auto_cycles));

    // each pass is applied unless stale, starts a record after the one before, and is stale exactly when
    // one of the two passes before it was applied
    last_applied = -3;
    applied_count = 0;
    foreach (burst_status[k]) begin
      check(burst_status[k][4] == !burst_status[k][3],
            $sformatf("burst pass %0d: EST_STATUS 0x%04x, applied must be the opposite of stale", k, burst_status[k]));
      if (k > 0)
        check(burst_start[k] - burst_start[k - 1] >= RECORD_WORDS,
              $sformatf("burst pass %0d started %0d cycles after the one before", k, burst_start[k] - burst_start[k - 1]));
      if (k < 2) begin
        stale = fresh_start ? STALE_NO : STALE_ANY;
        if (k == 1 && burst_status[0][4])
          stale = STALE_YES;
      end else begin
        stale = back_to_back_stale(burst_status[k - 1][4], burst_status[k - 2][4]) ? STALE_YES : STALE_NO;
      end
      if (stale != STALE_ANY)
        check(burst_status[k][3] == stale,
              $sformatf("burst pass %0d (start cycle %0d): stale bit %0d, expected %0d", k, burst_start[k], burst_status[k][3], stale));
      if (burst_status[k][4]) begin
        check(k - last_applied >= 3, $sformatf("burst passes %0d and %0d were both applied", last_applied, k));
        last_applied = k;
        applied_count++;
      end
    end

    // every switch follows an applied pass counts the update latency and from some record
    previous = prior;
    last_switch = -1;
    late_switches = 0;
    settle_switch = -1;
    for (int i = auto_first_switch; i < switch_log.size(); i++) begin
      if (switch_log[i].channel != 3)
        continue;
      check(switch_explained(0, 3, previous, switch_log[i].delay, switch_log[i].beat - 4000, switch_log[i].beat - RECORD_WORDS),
            $sformatf("channel 3 switched from delay %0d to %0d, which no record explains", previous, switch_log[i].delay));
      mapped = 0;
      for (int k = burst_start.size() - 1; k >= 0 && !mapped; k--) begin
        if (burst_start[k] < beat_cycle[switch_log[i].last_beat] - MULTIPLY_TO_STREAM) begin
          mapped = 1;
          pass_of[i] = k;
          earliest = beat_cycle[switch_log[i].beat] - MULTIPLY_TO_STREAM - burst_start[k];
          latency = beat_cycle[switch_log[i].last_beat] - MULTIPLY_TO_STREAM - burst_start[k];
          check(burst_status[k][4] && earliest <= UPDATE_LATENCY_LIMIT,
                $sformatf("channel 3 switched to delay %0d %0d cycles after burst pass %0d (EST_STATUS 0x%04x)",
                          switch_log[i].delay, latency, k, burst_status[k]));
          max_update_latency = imax(max_update_latency, earliest);
        end
      end
      check(mapped, $sformatf("channel 3 switched to delay %0d before any pass of the burst", switch_log[i].delay));
      if (beat_cycle[switch_log[i].beat] >= late_cycle) begin
        late_switches++;
        check(iabs(switch_log[i].delay - previous) <= 2,
              $sformatf("channel 3 still moves from %0d to %0d late in the burst", previous, switch_log[i].delay));
      end
      if (settle_switch >= 0)
        check(iabs(switch_log[i].delay - previous) <= 2 && iabs(switch_log[i].delay - expected3) <= 3,
              $sformatf("channel 3 left the settled delay %0d for %0d", previous, switch_log[i].delay));
      if (iabs(switch_log[i].delay - expected3) > 3)
        settle_switch = -1;
      else if (settle_switch < 0)
        settle_switch = i;
      previous = switch_log[i].delay;
      last_switch = i;
    end

    // applied passes that left the delay as it was count as updates too, apart from the last, which check_pass notes
    for (int k = 0; k + 1 < burst_status.size(); k++) begin
      mapped = 0;
      foreach (pass_of[i])
        if (pass_of[i] == k)
          mapped = 1;
      if (burst_status[k][4] && !mapped)
        void'(note_update(burst_start[k] + 1, burst_start[k] + UPDATE_LATENCY_LIMIT - 1));
    end

    // the delay settles and stays settled while the burst goes on
    settle_pass = -1;
    if (settle_switch >= 0 && pass_of.exists(settle_switch))
      settle_pass = pass_of[settle_switch];
    applied_after_settle = 0;
    if (settle_pass >= 0)
      for (int k = settle_pass + 1; k < burst_status.size(); k++)
        if (burst_status[k][4] && burst_start[k] < burst_end)
          applied_after_settle++;
    $display("NOTE back-to-back passes: %0d passes, %0d applied; channel 3 moved from %0d to %0d, settled after pass %0d, then %0d applied passes, %0d small moves late in the burst",
             burst_status.size(), applied_count, prior, sh_delay[3], settle_pass, applied_after_settle, late_switches);
    check(settle_switch >= 0, $sformatf("channel 3 never settled counts 3 of delay %0d", expected3));
    check(settle_switch >= 0 && beat_cycle[switch_log[settle_switch].beat] < late_cycle,
          "channel 3 settled only in the last third of the burst");
    check(applied_after_settle >= 4, $sformatf("only %0d applied passes after channel 3 settled", applied_after_settle));
    check(iabs(sh_delay[3] - expected3) <= 3,
          $sformatf("channel 3 settled at delay %0d, the fixture skew gives %0d", sh_delay[3], expected3));

    // the last pass starts from the delay in force at its start event
    reg_read(TARGET_TOP, REG_EST_TIME, time_value);
    start = cycle_from_counter(time_value);
    check(burst_start.size() > 0 && start == burst_start[burst_start.size() - 1],
          $sformatf("EST_TIME of the last pass is cycle %0d, the burst saw its start in another cycle", start));
    if (last_switch >= 0 && beat_cycle[switch_log[last_switch].beat] > start) begin
      previous = auto_before;
      for (int i = auto_first_switch; i < last_switch; i++)
        if (switch_log[i].channel == 3)
          previous = switch_log[i].delay;
      prior = previous;
    end else begin
      prior = sh_delay[3];
    end
    check_pass(0, 3, prior, 1, STALE_ANY, burst_begin, est, applied);
    check(last_stale_expected != STALE_ANY, "the stale bit of the last pass of the burst was not judged");
    ring_write_burst(expected3);
    set_ctrl(0);
    wait_drain();
    check(latency_samples > 0, "no update latency was measured");
    $display("FIGURE update_latency_cycles %0d", max_update_latency);
  endtask

  // deskew edge cases on channel 2 against channel 0
  task automatic deskew_case(input string name, input int target_delay, input int lag, input bit zero_input,
                             output estimate_t est);
    bit applied;
    reg_write(TARGET_CHANNEL0 + 2, REG_DELAY, delay_register(target_delay));
    if (zero_input)
      stim_kind[2] = STIM_ZERO;
    else
      stimulus_noise(2, 0, lag, 1024);
    wait_cycles(120);
    controlled_pass(0, 2, 1, STALE_NO, est, applied);
    check(applied, $sformatf("%s: pass not applied", name));
    $display("NOTE %s: delay %0d, offset %0d, new delay %0d, off-peak %0d flat %0d clamped %0d", name, target_delay,
             est.offset, est.new_delay, est.off_peak, est.flat, est.clamped);
  endtask

  task automatic test_deskew_edges();
    estimate_t est;
    common_setup();
    load_fraction_phases(0, 0, 0);
    load_fraction_phases(1, 0, 0);
    load_fraction_phases(3, 0, 0);
    load_fraction_phases(2, 0, 63);
    reg_write(TARGET_CHANNEL0 + 0, REG_DELAY, delay_register(512));
    stimulus_noise(0, 0, 0, 1024);
    stimulus_noise(1, 1, 0, 1024);
    stimulus_noise(2, 0, 0, 1024);
    stimulus_noise(3, 3, 0, 1024);
    valid_percent = 100;
    reg_write(TARGET_TOP, REG_EST_CFG, (2 << 2) | 0);
    infer_allowed[2] = 1;
    set_ctrl(CTRL_ACQ_RUN | CTRL_EST_APPLY);
    wait_cycles(200);

    deskew_case("integer 0 phase 0, late target, clamp at 0", 0, 9, 0, est);
    check(est.off_peak && est.offset == 64 && est.clamped && est.new_delay == 0, "clamp at 0 not reached");
    deskew_case("integer 15 phase 63, early target, clamp at 1023", 1023, -9, 0, est);
    check(est.off_peak && est.offset == -64 && est.clamped && est.new_delay == MAX_DELAY, "clamp at 1023 not reached");
    deskew_case("off-peak late", 703, -2, 0, est);
    check(est.off_peak && est.offset == 64 && !est.clamped && est.new_delay == 639, "off-peak +64 not reached");
    deskew_case("off-peak early", 192, 4, 0, est);
    check(est.off_peak && est.offset == -64 && !est.clamped && est.new_delay == 256, "off-peak -64 not reached");
    deskew_case("interpolation from phase 20", 340, 3, 0, est);
    check(!est.off_peak && !est.flat && est.offset > 0, "positive interpolation not reached");
    deskew_case("interpolation from phase 44", 300, 3, 0, est);
    check(!est.off_peak && !est.flat && est.offset < 0, "negative interpolation not reached");
    deskew_case("integer 15 phase 0", 960, -7, 0, est);
    check(!est.off_peak && !est.flat, "interpolation at integer 15 not reached");
    deskew_case("integer 0 phase 63", 63, 7, 0, est);
    check(!est.off_peak && !est.flat, "interpolation at integer 0 phase 63 not reached");
    deskew_case("flat peak", 400, 0, 1, est);
    check(est.flat && est.offset == 0 && est.new_delay == 400, "flat peak not reached");
    stale_window_trials();
    delay_tie_sweep(-4, 9);
    set_ctrl(0);
    wait_drain();
  endtask

  // a capture that starts less than 32 cycles after a dly_load holds a stale record
  task automatic stale_window_trials();
    estimate_t est;
    bit applied;
    int est_to_switch;
    int capture_to_word0;
    int request_est;
    int request_capture;
    int want;
    int gap;
    int aim;
    int switch_cycle;
    int seen;
    int near_hits;
    int far_hits;
    est_to_switch = 590;
    capture_to_word0 = 40;
    near_hits = 0;
    far_hits = 0;
    stimulus_noise(2, 0, 4, 1024);
    for (int trial = 0; trial < 6; trial++) begin
      aim = (trial % 3 == 2) ? 40 : 0;
      reg_write(TARGET_CHANNEL0 + 2, REG_DELAY, delay_register(192));
      wait_cycles(100);
      command(CMD_CAP_ONCE);
      wait_record_ready();

      // pass A steps the delay; the capture is timed against its first sample with the new taps
      command(CMD_EST_ONCE);
      request_est = access_request_cycle;
      last_pass_request = request_est;
      pass_count++;
      want = request_est + est_to_switch + aim - capture_to_word0;
      while (cyc + 4 < want)
        @(negedge ring_clk);
      command(CMD_CAP_ONCE);
      request_capture = access_request_cycle;
      poll_register(TARGET_TOP, REG_EST_STATUS, 16'hFF00, (pass_count & 255) << 8, 4000, seen);
      check_pass(0, 2, 192, 1, STALE_NO, request_est, est, applied);
      check(applied && est.offset == -64, "stale trial: pass A did not step the delay");
      switch_cycle = -1;
      foreach (switch_log[i])
        if (switch_log[i].channel == 2)
          switch_cycle = beat_cycle[switch_log[i].beat];

      // pass B on the record that the timed capture wrote
      wait_record_ready();
      run_pass(0, 2, 1, STALE_ANY, est, applied);
      gap = beat_cycle[last_pass_alignment] - switch_cycle;
      est_to_switch = switch_cycle - request_est;
      capture_to_word0 = beat_cycle[last_pass_alignment] - request_capture;
      $display("NOTE stale trial %0d: word 0 leaves %0d cycles after the first sample with the new taps, stale expected %0d",
               trial, gap, last_stale_expected);
      if (last_stale_expected == STALE_YES && gap >= -3)
        near_hits++;
      if (last_stale_expected == STALE_NO)
        far_hits++;
    end
    check(near_hits > 0, "no capture started counts 32 cycles after a dly_load");
    check(far_hits > 0, "no capture started clearly more than 32 cycles after a dly_load");
  endtask

  // a ring write of DELAY swept in single cycles across the dly_load of an applied pass
  task automatic delay_tie_sweep(input int first_offset, input int trials);
    estimate_t est;
    bit applied;
    int base;
    int pass_value;
    int write_value;
    int request;
    int start;
    int est_to_start;
    int read_lead;
    int aim;
    int shift;
    int write_request;
    int status_value;
    int est_delay;
    int time_value;
    int value;
    int echo;
    int status;
    int kept;
    int arrival[$];
    int stale[$];
    int pass_delay[$];
    int delay_kept[$];
    int stale_last;
    int fresh_first;
    int ties;
    base = 703;
    stimulus_noise(2, 0, -2, 1024);
    reg_write(TARGET_CHANNEL0 + 2, REG_DELAY, delay_register(base));
    wait_cycles(120);

    // a pass without a write gives the start event's lead and the value that the pass writes
    controlled_pass(0, 2, 1, STALE_NO, est, applied);
    check(applied && est.new_delay != base, "tie sweep: the calibration pass did not move the delay");
    reg_read(TARGET_TOP, REG_EST_TIME, time_value);
    est_to_start = cycle_from_counter(time_value) - last_pass_request;
    pass_value = est.new_delay;
    write_value = base + (pass_value - base) * 5 / 8;

    for (int trial = 0; trial < trials; trial++) begin
      reg_write(TARGET_CHANNEL0 + 2, REG_DELAY, delay_register(base));
      wait_cycles(60);
      command(CMD_CAP_ONCE);
      wait_record_ready();
      command(CMD_EST_ONCE);
      request = access_request_cycle;
      last_pass_request = request;
      pass_count++;

      // a CYCLE read takes the path of the write through the crossing, so its lead follows the phase drift
      // between the clocks
      reg_read(TARGET_TOP, REG_CYCLE, value);
      read_lead = cycle_from_counter(value) - access_request_cycle;

      // the first byte leaves on a ring edge, and shifting the ring clock by whole clk periods puts it on
      // the aimed cycle
      aim = request + est_to_start + 16 - read_lead + first_offset + trial;
      while (cyc + 8 < aim)
        @(negedge ring_clk);
      shift = aim - cyc - 4;
      ring_shift_ns += shift * period_ns;

      // the write bypasses the bench's channel events, so the stream shows it, if at all, as an inferred switch
      ring_access(1, TARGET_CHANNEL0 + 2, REG_DELAY, delay_register(write_value), status, echo);
      write_request = access_request_cycle;
      check(status == STATUS_OK, $sformatf("tie sweep: DELAY write returned status %0d", status));
      void'(note_update(access_last_cycle, access_response_cycle));
      poll_register(TARGET_TOP, REG_EST_STATUS, 16'hFF00, (pass_count & 255) << 8, 4000, status_value);
      reg_read(TARGET_TOP, REG_EST_DELAY, est_delay);
      reg_read(TARGET_TOP, REG_EST_TIME, time_value);
      reg_expect(TARGET_TOP, REG_EST_STATUS, status_value);
      start = cycle_from_counter(time_value);
      reg_read(TARGET_CHANNEL0 + 2, REG_DELAY, value);
      kept = delay_from_register(value);
      arrival.push_back(write_request + read_lead - start);
      stale.push_back(status_value[3]);
      pass_delay.push_back(est_delay);
      delay_kept.push_back(kept);
      check(status_value[4] == !status_value[3], $sformatf("tie sweep: EST_STATUS 0x%04x, applied must be the opposite of stale", status_value));

      // the next applied pass starts from what DELAY holds
      sh_delay[2] = kept;
      command(CMD_CAP_ONCE);
      wait_record_ready();
      run_pass(0, 2, 1, STALE_NO, est, applied);
    end

    // a write in the decision cycle or before it makes the pass stale, so the first fresh write is the tie
    stale_last = -NEVER;
    fresh_first = NEVER;
    foreach (arrival[i])
      if (stale[i])
        stale_last = imax(stale_last, arrival[i]);
      else
        fresh_first = imin(fresh_first, arrival[i]);
    check(stale_last < fresh_first, "tie sweep: a later write made the pass stale and an earlier one did not");
    ties = 0;
    foreach (arrival[i]) begin
      $display("NOTE tie trial %0d: write at start event + %0d by the CYCLE lead, %s, EST_DELAY %0d, DELAY %0d",
               i, arrival[i], stale[i] ? "stale" : (arrival[i] == stale_last + 1 ? "tie" : "fresh"), pass_delay[i], delay_kept[i]);
      if (stale[i])
        check(delay_kept[i] == write_value,
              $sformatf("tie sweep: DELAY is %0d after a write of %0d that made the pass stale", delay_kept[i], write_value));
      else if (arrival[i] == stale_last + 1)
        check(delay_kept[i] == pass_delay[i],
              $sformatf("tie sweep: DELAY is %0d after a write of %0d with the dly_load of %0d", delay_kept[i], write_value, pass_delay[i]));
      else
        check(delay_kept[i] == write_value,
              $sformatf("tie sweep: DELAY is %0d after a write of %0d behind the dly_load of %0d", delay_kept[i], write_value, pass_delay[i]));
      if (!stale[i] && arrival[i] == stale_last + 1)
        ties++;
    end
    $display("NOTE tie sweep: %0d trials, first fresh write %0d cycles after the start event, %0d at the tie", arrival.size(),
             stale_last + 1, ties);
    check(ties > 0, "tie sweep: no DELAY write met the dly_load of its pass");
  endtask

  // register values after a reset of the main domain
  task automatic check_reset_values();
    int value;
    reg_expect(TARGET_TOP, REG_ID, BLOCK_ID);
    reg_expect(TARGET_TOP, REG_CTRL, 0);
    reg_expect(TARGET_TOP, REG_STATUS, 0);
    reg_expect(TARGET_TOP, REG_EST_CFG, EST_CFG_RESET);
    reg_expect(TARGET_TOP, REG_EST_STATUS, 0);
    reg_expect(TARGET_TOP, REG_EST_OFFSET, 0);
    reg_expect(TARGET_TOP, REG_EST_DELAY, 0);
    reg_expect(TARGET_TOP, REG_EST_TIME, 0);
    reg_expect(TARGET_TOP, REG_POWER_RECORD_IDLE, 0);
    reg_read(TARGET_TOP, REG_CYCLE, value);
    check(cycle_from_counter(value) >= access_request_cycle && cycle_from_counter(value) <= access_response_cycle,
          $sformatf("CYCLE reads %0d, which is cycle %0d, outside the access (%0d..%0d)", value, cycle_from_counter(value),
                    access_request_cycle, access_response_cycle));
    for (int i = 0; i < 8; i++)
      reg_expect(TARGET_TOP, REG_ENERGY0 + i, 0);
    for (int i = 0; i < 9; i++)
      reg_expect(TARGET_TOP, REG_CORR_EARLY + i, 0);
    for (int c = 0; c < 4; c++) begin
      reg_expect(TARGET_CHANNEL0 + c, REG_CH_CTRL, 0);
      reg_expect(TARGET_CHANNEL0 + c, REG_DELAY, 0);
      reg_expect(TARGET_CHANNEL0 + c, REG_CH_STATUS, 0);
      reg_expect(TARGET_CHANNEL0 + c, REG_RECORD_IDLE, 0);
      for (int k = 0; k < eq_taps; k++)
        reg_expect(TARGET_CHANNEL0 + c, REG_EQ_TAP + k, k == 0 ? EQ_TAP0_RESET : 0);
    end
    reg_expect(TARGET_RING, 0, 0);
  endtask

  task automatic check_decode(input int target, input int offset);
    reg_status(0, target, offset, 0, STATUS_DECODE);
    reg_status(1, target, offset, 16'h5AA5, STATUS_DECODE);
  endtask

  task automatic forward_frames();
    int bytes[6];
    int last;
    int ids[5];
    ids = '{8'h00, 8'h02, 8'h7F, 8'hFE, 8'hFF};
    foreach (ids[i]) begin
      bytes[0] = ids[i];
      for (int k = 1; k < 6; k++)
        bytes[k] = rnd(0, 255);
      ring_send(bytes, 6, 1, 0, 0, 0, last);
      ring_idle(3);
    end

    // a frame of this node with bit 6 set is a response and passes through
    bytes = '{NODE_ID, 8'h40 | 8'h03, 8'h00, 8'h22, 8'hAB, 8'hCD};
    ring_send(bytes, 6, 1, 0, 0, 0, last);
    bytes = '{NODE_ID, 8'hE0 | 8'h01, 8'h01, 8'h02, 8'h03, 8'h04};
    ring_send(bytes, 6, 1, 0, 0, 0, last);
    ring_idle(3);

    // frames one idle cycle apart, then a request right behind them
    bytes = '{8'h05, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55};
    ring_send(bytes, 6, 1, 0, 0, 0, last);
    bytes = '{8'h06, 8'h66, 8'h77, 8'h88, 8'h99, 8'hAA};
    ring_send(bytes, 6, 1, 0, 0, 0, last);
    reg_expect(TARGET_TOP, REG_ID, BLOCK_ID);

    // a partial frame of another node is passed on byte for byte
    bytes = '{8'h09, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00};
    ring_send(bytes, 3, 1, 0, 0, 0, last);
    ring_idle(3);

    // a partial request is dropped, and the next frame starts after the gap
    request_bytes(1, TARGET_TOP, REG_EST_CFG, 16'h000B, bytes);
    ring_send(bytes, 4, 0, 0, 0, 0, last);
    ring_idle(RESPONSE_LIMIT_RING_CYCLES + 4);
    reg_expect(TARGET_TOP, REG_EST_CFG, sh_est_cfg);
  endtask

  task automatic overrun_checks();
    int first[6];
    int second[6];
    int bytes[6];
    int last;
    int status;
    int value;
    int latency;
    int limit;
    response_t r;

    // a second request while the first is in progress is dropped
    request_bytes(1, TARGET_TOP, REG_EST_CFG, 16'h0009, first);
    request_bytes(1, TARGET_TOP, REG_EST_CFG, 16'h0006, second);
    ring_send(first, 6, 0, 1, 0, 0, last);
    ring_send(second, 6, 0, 0, 0, 0, last);
    limit = rcyc + 40;
    while (responses.size() == 0 && rcyc < limit)
      @(negedge ring_clk);
    if (responses.size() == 0) begin
      fail("no response to the first of two overlapping requests");
    end else begin
      r = responses.pop_front();
      check_response(r, first, status, value);
      check(status == STATUS_OK, $sformatf("first of two overlapping requests returned status %0d", status));
    end
    ring_idle(RESPONSE_LIMIT_RING_CYCLES + 4);
    reg_expect(TARGET_TOP, REG_EST_CFG, 16'h0009);
    sh_est_cfg = 16'h0009;
    reg_expect(TARGET_RING, 0, RING_STATUS_OVERRUN);
    reg_write(TARGET_RING, 0, RING_STATUS_OVERRUN);
    reg_expect(TARGET_RING, 0, 0);

    // bytes to forward that arrive while a response is sent are dropped
    reg_read(TARGET_RING, 0, value);
    latency = last_response_latency;
    reg_read(TARGET_RING, 0, value);
    check(latency == last_response_latency, "ring node register reads answer with different latencies");
    request_bytes(0, TARGET_RING, 0, 0, first);
    ring_send(first, 6, 0, 1, 0, 1, last);
    while (rcyc < last + latency - 1) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
    bytes = '{8'h0C, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05};
    ring_send(bytes, 6, 0, 0, 0, 0, last);
    limit = rcyc + 40;
    while (responses.size() == 0 && rcyc < limit)
      @(negedge ring_clk);
    if (responses.size() == 0) begin
      fail("no response to the ring status read");
    end else begin
      r = responses.pop_front();
      check_response(r, first, status, value);
      check(status == STATUS_OK && value == 0, $sformatf("ring status read returned status %0d data 0x%04x", status, value));
    end
    ring_idle(4);
    reg_expect(TARGET_RING, 0, RING_STATUS_OVERRUN);
    reg_write(TARGET_RING, 0, 16'hFFFF);
    reg_expect(TARGET_RING, 0, 0);
    reg_write(TARGET_TOP, REG_EST_CFG, EST_CFG_RESET);
  endtask

  // frames whose length is not six bytes
  task automatic frame_length_checks();
    int request[6];
    int frame[$];
    int data[3];

    // a request that runs on past byte 5 is dropped, and so are its extra bytes
    data = '{CTRL_EST_APPLY, CTRL_EST_APPLY | CTRL_REC_HOLD, CTRL_REC_HOLD};
    for (int extra = 1; extra <= 3; extra++) begin
      request_bytes(1, TARGET_TOP, REG_CTRL, data[extra - 1], request);
      frame.delete();
      foreach (request[k])
        frame.push_back(request[k]);
      for (int k = 0; k < extra; k++)
        frame.push_back(8'h30 + k);
      ring_send_frame(frame, 0);
      ring_idle(RESPONSE_LIMIT_RING_CYCLES + 4);
      reg_expect(TARGET_TOP, REG_CTRL, sh_ctrl);
      reg_expect(TARGET_RING, 0, RING_STATUS_OVERRUN);
      reg_write(TARGET_RING, 0, RING_STATUS_OVERRUN);
      reg_expect(TARGET_RING, 0, 0);
    end

    // a request cut before byte 5
    for (int count = 2; count <= 5; count++) begin
      request_bytes(1, TARGET_TOP, REG_CTRL, CTRL_EST_APPLY, request);
      frame.delete();
      for (int k = 0; k < count; k++)
        frame.push_back(request[k]);
      ring_send_frame(frame, 0);
      ring_idle(RESPONSE_LIMIT_RING_CYCLES + 4);
      reg_expect(TARGET_TOP, REG_CTRL, sh_ctrl);
      reg_expect(TARGET_RING, 0, RING_STATUS_OVERRUN);
      reg_write(TARGET_RING, 0, RING_STATUS_OVERRUN);
      reg_expect(TARGET_RING, 0, 0);
    end

    // a lone node byte has no byte 1 to make it a request, so it passes through
    frame = '{NODE_ID};
    ring_send_frame(frame, 1);
    ring_idle(4);

    // long frames of other nodes pass whole, the last one holding a request to this block in bytes 6 to 11
    frame = '{8'h07, 8'h81, 8'h00, 8'h01, 8'h00, 8'h10, 8'h5A};
    ring_send_frame(frame, 1);
    frame = '{8'h0A, 8'h13, 8'h57, 8'h9B, 8'hDF, 8'h02, 8'h46, 8'h8A};
    ring_send_frame(frame, 1);
    frame = '{8'h0B, 8'hC3, 8'h3C};
    ring_send_frame(frame, 1);
    ring_idle(3);
    request_bytes(1, TARGET_TOP, REG_CTRL, CTRL_EST_APPLY, request);
    frame = '{8'h05, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55};
    foreach (request[k])
      frame.push_back(request[k]);
    ring_send_frame(frame, 1);
    reg_expect(TARGET_TOP, REG_ID, BLOCK_ID);
    ring_idle(RESPONSE_LIMIT_RING_CYCLES + 4);
    reg_expect(TARGET_TOP, REG_CTRL, sh_ctrl);
    reg_expect(TARGET_RING, 0, 0);
  endtask

  // a reload of the target's taps meets ring accesses to its coefficient bank
  task automatic coefficient_collision_sweep();
    estimate_t est;
    bit applied;
    int before_latency;
    int calibration;
    int request;
    int target_cycle;
    int status;
    int value;
    int tap;
    int phase;
    int seen;
    int time_value;
    int low;
    int high;
    int start;
    int stale;
    int stale_count;
    int fresh_count;
    int capture_request;
    int write_low;
    int write_high;
    int taps[8];
    write_low = 0;
    write_high = 0;
    for (int k = 0; k < 8; k++)
      taps[k] = bank[0][0][k];
    load_phase(2, 0, taps);
    reg_write(TARGET_CHANNEL0 + 2, REG_DELAY, delay_register(128));
    stimulus_noise(2, 0, -1, 2048);
    reg_write(TARGET_TOP, REG_EST_CFG, (2 << 2) | 0);
    infer_allowed[2] = 1;
    set_ctrl(CTRL_ACQ_RUN | CTRL_EST_APPLY);
    wait_cycles(100);
    before_latency = latency_samples;
    controlled_pass(0, 2, 1, STALE_NO, est, applied);
    check(est.off_peak && est.offset == 64 && applied, "calibration pass was not off-peak");
    check(latency_samples == before_latency + 1, "calibration pass showed no switch");
    calibration = last_update_latency;
    reg_read(TARGET_TOP, REG_EST_TIME, time_value);
    calibration += cycle_from_counter(time_value) - last_pass_request;

    // flat passes reload the same phase, so the stream does not change. A write that is acknowledged
    // before the pass decides makes its record stale, so only writes after the decision meet the reload.
    stim_kind[2] = STIM_ZERO;
    low = NEVER;
    high = -NEVER;
    stale_count = 0;
    fresh_count = 0;
    phase = sh_delay[2] & 63;
    for (int j = 0; j < 32; j++) begin
      command(CMD_CAP_ONCE);
      capture_request = access_last_cycle;
      wait_record_ready();
      command(CMD_EST_ONCE);
      request = access_request_cycle;
      pass_count++;
      ring_shift_ns += period_ns;
      target_cycle = request + calibration - 44 + j;
      while (cyc + 4 < target_cycle)
        @(negedge ring_clk);
      tap = j % 8;
      if (j % 2 == 0) begin
        ring_access(0, TARGET_CHANNEL0 + 2, REG_COEF + phase * 8 + tap, 0, status, value);
        check(status == STATUS_OK && value == (bank[2][phase][tap] & 16'hFFFF),
              $sformatf("coefficient read during a reload returned status %0d data 0x%04x, expected 0x%04x",
                        status, value, bank[2][phase][tap] & 16'hFFFF));
      end else begin
        reg_write(TARGET_CHANNEL0 + 2, REG_COEF + phase * 8 + tap, bank[2][phase][tap] & 16'hFFFF);
        write_low = access_last_cycle;
        write_high = access_response_cycle;
      end
      low = imin(low, access_request_cycle - request - calibration);
      high = imax(high, access_request_cycle - request - calibration);
      poll_register(TARGET_TOP, REG_EST_STATUS, 16'hFF00, (pass_count & 255) << 8, 4000, seen);
      reg_read(TARGET_TOP, REG_EST_TIME, time_value);
      start = cycle_from_counter(time_value);
      stale = stale_outcome(capture_request, request, start + 1, start + UPDATE_LATENCY_LIMIT - 1, -1);
      check((seen & 7) == EST_FLAT, $sformatf("coefficient sweep pass %0d: EST_STATUS 0x%04x is not flat", j, seen));
      if (stale != STALE_ANY)
        check(seen[3] == stale, $sformatf("coefficient sweep pass %0d: stale bit %0d, expected %0d (write %0d..%0d, start event %0d)",
                                          j, seen[3], stale, j % 2 ? write_low : 0, j % 2 ? write_high : 0, start));
      check(seen[4] == !seen[3], $sformatf("coefficient sweep pass %0d: EST_STATUS 0x%04x, applied must be the opposite of stale", j, seen));
      if (seen[4])
        void'(note_update(start + 1, start + UPDATE_LATENCY_LIMIT - 1));
      if (j % 2 == 1 && seen[4])
        fresh_count++;
      if (j % 2 == 1 && !seen[4])
        stale_count++;
    end
    $display("NOTE coefficient accesses started %0d to %0d cycles from the expected reload; writes: %0d with a reload, %0d before the decision",
             low, high, fresh_count, stale_count);
    check(fresh_count >= 4, $sformatf("only %0d coefficient writes met a reload", fresh_count));
    for (int k = 0; k < 8; k++)
      reg_expect(TARGET_CHANNEL0 + 2, REG_COEF + phase * 8 + k, bank[2][phase][k]);
    set_ctrl(0);
    wait_drain();
  endtask

  task automatic test_ring();
    int value;
    int status;
    int taps[8];
    int words[$];
    int values[$];
    int found[$];
    int common[$];
    int other[$];
    int record_value_before;
    int seen;
    int request;
    int phase_list[3];
    int near_delay[10];
    int first;
    estimate_t est;
    bit applied;
    near_delay = '{12'h003, 12'h005, 12'h011, 12'h021, 12'h041, 12'h081, 12'h101, 12'h401, 12'h801, 12'hC01};
    common_setup();
    check_reset_values();

    // writable registers keep their own bits
    set_ctrl(16'hFFFE);
    reg_expect(TARGET_TOP, REG_CTRL, 16'h001E);
    set_ctrl(0);
    reg_expect(TARGET_TOP, REG_CTRL, 0);
    reg_write(TARGET_TOP, REG_EST_CFG, 16'hFFFF);
    reg_expect(TARGET_TOP, REG_EST_CFG, 16'h000F);
    reg_write(TARGET_TOP, REG_EST_CFG, EST_CFG_RESET);
    for (int c = 0; c < 4; c++) begin
      reg_write(TARGET_CHANNEL0 + c, REG_DELAY, 16'hFFFF);
      reg_expect(TARGET_CHANNEL0 + c, REG_DELAY, 16'h03FF);
      reg_write(TARGET_CHANNEL0 + c, REG_DELAY, 0);
      for (int k = 0; k < eq_taps; k++) begin
        value = rnd(0, 65535);
        reg_write(TARGET_CHANNEL0 + c, REG_EQ_TAP + k, value);
        reg_expect(TARGET_CHANNEL0 + c, REG_EQ_TAP + k, value);
      end
      for (int k = 0; k < eq_taps; k++)
        reg_write(TARGET_CHANNEL0 + c, REG_EQ_TAP + k, k == 0 ? EQ_TAP0_RESET : 0);
      reg_write(TARGET_CHANNEL0 + c, REG_CH_CTRL, 16'hFFFF);
      reg_expect(TARGET_CHANNEL0 + c, REG_CH_CTRL, 0);
    end
    reg_write(TARGET_RING, 0, 16'hFFFF);
    reg_expect(TARGET_RING, 0, 0);
    ring_access(0, TARGET_TOP, REG_CMD, 0, status, value);
    check(status == STATUS_DECODE || (status == STATUS_OK && value == 0),
          $sformatf("read of CMD returned status %0d data 0x%04x", status, value));

    // read-only registers
    reg_status(1, TARGET_TOP, REG_ID, 16'h1234, STATUS_DECODE);
    reg_status(1, TARGET_TOP, REG_STATUS, 16'h001F, STATUS_DECODE);
    reg_status(1, TARGET_TOP, REG_EST_STATUS, 16'h00FF, STATUS_DECODE);
    reg_status(1, TARGET_TOP, REG_EST_OFFSET, 16'h0040, STATUS_DECODE);
    reg_status(1, TARGET_TOP, REG_EST_DELAY, 16'h0200, STATUS_DECODE);
    reg_status(1, TARGET_TOP, REG_EST_TIME, 16'h1111, STATUS_DECODE);
    reg_status(1, TARGET_TOP, REG_CYCLE, 16'h0000, STATUS_DECODE);
    reg_status(1, TARGET_TOP, REG_POWER_RECORD_IDLE, 16'hFFFF, STATUS_DECODE);
    for (int i = 0; i < 8; i++)
      reg_status(1, TARGET_TOP, REG_ENERGY0 + i, 16'hFFFF, STATUS_DECODE);
    for (int i = 0; i < 9; i++)
      reg_status(1, TARGET_TOP, REG_CORR_EARLY + i, 16'hFFFF, STATUS_DECODE);
    reg_expect(TARGET_TOP, REG_ID, BLOCK_ID);
    reg_expect(TARGET_TOP, REG_EST_STATUS, 0);
    reg_expect(TARGET_TOP, REG_EST_DELAY, 0);
    for (int i = 0; i < 8; i++)
      reg_expect(TARGET_TOP, REG_ENERGY0 + i, 0);
    for (int c = 0; c < 4; c++) begin
      reg_status(1, TARGET_CHANNEL0 + c, REG_CH_STATUS, 16'h000F, STATUS_DECODE);
      reg_status(1, TARGET_CHANNEL0 + c, REG_RECORD_IDLE, 16'h8001, STATUS_DECODE);
      reg_status(1, TARGET_CHANNEL0 + c, REG_RECORD, 16'h0001, STATUS_DECODE);
      reg_status(1, TARGET_CHANNEL0 + c, REG_RECORD + 511, 16'h0001, STATUS_DECODE);
      reg_expect(TARGET_CHANNEL0 + c, REG_CH_STATUS, 0);
      reg_expect(TARGET_CHANNEL0 + c, REG_RECORD_IDLE, 0);
    end
    reg_expect(TARGET_TOP, REG_POWER_RECORD_IDLE, 0);
    reg_status(1, TARGET_POWER0, 0, 16'h0001, STATUS_DECODE);
    reg_status(1, TARGET_POWER1, 16'h3FF, 16'h0001, STATUS_DECODE);

    // addresses without a register
    check_decode(TARGET_TOP, 12'h00B);
    check_decode(TARGET_TOP, 12'h00F);
    check_decode(TARGET_TOP, 12'h018);
    check_decode(TARGET_TOP, 12'h01F);
    check_decode(TARGET_TOP, 12'h029);
    check_decode(TARGET_TOP, 12'h02F);
    check_decode(TARGET_TOP, 12'h100);
    check_decode(TARGET_TOP, 12'hFFF);
    for (int c = 0; c < 4; c++) begin
      check_decode(TARGET_CHANNEL0 + c, 12'h004);
      check_decode(TARGET_CHANNEL0 + c, 12'h007);
      check_decode(TARGET_CHANNEL0 + c, REG_EQ_TAP + eq_taps);
      check_decode(TARGET_CHANNEL0 + c, 12'h00F);
      check_decode(TARGET_CHANNEL0 + c, 12'h010);
      check_decode(TARGET_CHANNEL0 + c, 12'h1FF);
      check_decode(TARGET_CHANNEL0 + c, 12'h600);
      check_decode(TARGET_CHANNEL0 + c, 12'hFFF);
    end

    // offsets one bit away from DELAY leave the delay that the estimator starts from alone
    foreach (near_delay[i])
      for (int c = 0; c < 4; c++)
        reg_status(1, TARGET_CHANNEL0 + c, near_delay[i], delay_register(MAX_DELAY - 7 * c), STATUS_DECODE);
    check_decode(TARGET_POWER0, 12'h400);
    check_decode(TARGET_POWER1, 12'hFFF);
    for (int target = 7; target < 15; target++) begin
      check_decode(target, 12'h000);
      check_decode(target, 12'h201);
    end
    check_decode(TARGET_RING, 12'h001);
    check_decode(TARGET_RING, 12'hFFF);

    // coefficients, one 16-bit word per write
    phase_list = '{5, 0, 63};
    for (int c = 0; c < 4; c++) begin
      foreach (phase_list[p]) begin
        random_taps(32767, taps);
        load_phase(c, phase_list[p], taps);
      end
      foreach (phase_list[p])
        for (int k = 0; k < 8; k++)
          reg_expect(TARGET_CHANNEL0 + c, REG_COEF + phase_list[p] * 8 + k, bank[c][phase_list[p]][k]);
      value = rnd(-32768, 32767);
      reg_write(TARGET_CHANNEL0 + c, REG_COEF + 5 * 8 + 3, value & 16'hFFFF);
      for (int k = 0; k < 8; k++)
        reg_expect(TARGET_CHANNEL0 + c, REG_COEF + 5 * 8 + k, bank[c][5][k]);
    end

    forward_frames();
    overrun_checks();
    frame_length_checks();

    // records over the ring
    for (int c = 0; c < 4; c++) begin
      random_taps(3000, taps);
      load_phase(c, 0, taps);
      stimulus_noise(c, c, 0, 2048);
    end
    valid_percent = 100;
    set_ctrl(CTRL_ACQ_RUN);
    wait_cycles(100);
    first = beat_cycle.size();
    command(CMD_CAP_ONCE);
    wait_record_ready();
    words = '{0, 1, 2, 100, 255, 256, 400, 510, 511};
    for (int source = 0; source < 6; source++) begin
      read_record_words(source, words, values, STATUS_OK);
      record_alignments(source, words, values, first, found);
      if (source == 0)
        common = found;
      else if (!alignment_common(common, found, seen))
        fail($sformatf("record %0d does not hold the same 512 beats as channel 0's record (%0d windows of its own; %s)",
                       source, found.size(), best_alignment(source, words, values, first)));
      if (source == 0)
        record_value_before = values[3];
    end
    check(common.size() > 0, "the channel 0 record matches no 512 consecutive beats of the stream");

    // a record read while the estimator reads the banks is BUSY, and correct once it is idle
    command(CMD_EST_ONCE);
    request = access_request_cycle;
    pass_count++;
    reg_status(0, TARGET_CHANNEL0, REG_RECORD + 100, 0, STATUS_BUSY);
    reg_status(0, TARGET_CHANNEL0 + 3, REG_RECORD + 5, 0, STATUS_BUSY);
    reg_read(TARGET_TOP, REG_STATUS, seen);
    check((seen & STATUS_EST_BUSY) != 0, $sformatf("STATUS reads 0x%04x during an estimator pass", seen));
    poll_register(TARGET_TOP, REG_EST_STATUS, 16'hFF00, (pass_count & 255) << 8, 4000, seen);
    reg_expect(TARGET_CHANNEL0, REG_RECORD + 100, record_value_before);
    check_pass(0, 1, sh_delay[1], 0, STALE_NO, request, est, applied);

    // the other channels as targets
    for (int target = 0; target < 4; target++) begin
      if (target == 1)
        continue;
      reg_write(TARGET_TOP, REG_EST_CFG, (target << 2) | (target == 0 ? 1 : 0));
      controlled_pass(target == 0 ? 1 : 0, target, 0, STALE_NO, est, applied);
    end
    reg_write(TARGET_TOP, REG_EST_CFG, EST_CFG_RESET);
    reg_read(TARGET_CHANNEL0, REG_RECORD + 100, record_value_before);

    // a power record read while a capture writes it is BUSY; the channel read bank stays readable
    first = beat_cycle.size();
    command(CMD_CAP_ONCE);
    reg_status(0, TARGET_POWER0, 14, 0, STATUS_BUSY);
    reg_status(0, TARGET_POWER1, 3, 0, STATUS_BUSY);
    reg_expect(TARGET_CHANNEL0, REG_RECORD + 100, record_value_before);
    wait_record_ready();
    read_record_words(1, words, values, STATUS_OK);
    record_alignments(1, words, values, first, found);
    check(found.size() > 0 && found[0] > common[0], "the new record of channel 1 is not a later window of the stream");
    set_ctrl(0);
    wait_drain();

    coefficient_collision_sweep();
  endtask

  task automatic chunked_record_read(input int source, input int count, ref int values[$]);
    int words[$];
    int chunk[$];
    int seen;
    values.delete();
    for (int first = 0; first < count; first += 128) begin
      words.delete();
      for (int w = first; w < first + 128 && w < count; w++)
        words.push_back(w);
      read_record_words(source, words, chunk, STATUS_OK);
      foreach (chunk[i])
        values.push_back(chunk[i]);
      reg_read(TARGET_TOP, REG_STATUS, seen);
      check((seen & (STATUS_HOLD_EFFECTIVE | STATUS_CAPTURE_ACTIVE)) == STATUS_HOLD_EFFECTIVE,
            $sformatf("STATUS reads 0x%04x while the hold is effective", seen));
    end
  endtask

  task automatic test_capture();
    int taps[8];
    int seen;
    int words[$];
    int values[$];
    int found[$];
    int reference[$];
    int common;
    int read_bank[4];
    int value;
    int request;
    int before_values[$];
    int acquisition_first_beat;
    int first;
    estimate_t est;
    bit applied;
    common_setup();
    for (int c = 0; c < 4; c++) begin
      random_taps(3000, taps);
      load_phase(c, 0, taps);
      stimulus_noise(c, c, 0, 2048);
    end
    valid_percent = 100;
    set_ctrl(CTRL_ACQ_RUN | CTRL_CAP_AUTO);
    wait_cycles(1500);

    // hold: a whole channel and power record pair, read while captures are deferred
    first = beat_cycle.size() - 3000;
    set_ctrl(CTRL_ACQ_RUN | CTRL_CAP_AUTO | CTRL_REC_HOLD);
    poll_register(TARGET_TOP, REG_STATUS, STATUS_HOLD_EFFECTIVE, STATUS_HOLD_EFFECTIVE, 1500, seen);
    check((seen & STATUS_CAPTURE_ACTIVE) == 0, "hold effective while a capture is active");
    for (int c = 0; c < 4; c++) begin
      reg_read(TARGET_CHANNEL0 + c, REG_CH_STATUS, read_bank[c]);
      check((read_bank[c] & CH_STATUS_CAPTURE_ACTIVE) == 0, $sformatf("channel %0d captures under the hold", c));
    end
    words.delete();
    for (int w = 0; w < RECORD_WORDS; w++)
      words.push_back(w);
    chunked_record_read(0, RECORD_WORDS, values);
    record_alignments(0, words, values, first, reference);
    check(reference.size() > 0, $sformatf("the full channel 0 record matches no 512 consecutive beats: %s",
                                          best_alignment(0, words, values, first)));
    chunked_record_read(4, RECORD_WORDS, values);
    record_alignments(4, words, values, first, found);
    check(alignment_common(reference, found, common), "the power record of pair 0 does not pair with the channel 0 record");
    words = '{0, 3, 200, 511};
    for (int source = 1; source < 6; source++) begin
      if (source == 4)
        continue;
      read_record_words(source, words, values, STATUS_OK);
      record_alignments(source, words, values, first, found);
      check(alignment_common(reference, found, common), $sformatf("record %0d does not pair with the channel 0 record", source));
    end
    for (int c = 0; c < 4; c++) begin
      reg_read(TARGET_CHANNEL0 + c, REG_CH_STATUS, value);
      check(value == read_bank[c], $sformatf("channel %0d status changed from 0x%04x to 0x%04x under the hold", c, read_bank[c], value));
    end
    reg_read(TARGET_TOP, REG_STATUS, seen);
    check((seen & (STATUS_HOLD_EFFECTIVE | STATUS_CAPTURE_ACTIVE)) == STATUS_HOLD_EFFECTIVE, "capture started under the hold");

    // releasing the hold lets captures start again
    set_ctrl(CTRL_ACQ_RUN | CTRL_CAP_AUTO);
    poll_register(TARGET_TOP, REG_STATUS, STATUS_CAPTURE_ACTIVE | STATUS_HOLD_EFFECTIVE, STATUS_CAPTURE_ACTIVE, 400, seen);

    // a swap that falls inside an estimator pass waits for it; the second pass uses other channels
    for (int i = 0; i < 2; i++) begin
      if (i == 1)
        reg_write(TARGET_TOP, REG_EST_CFG, (0 << 2) | 3);
      wait_cycles(rnd(50, 400));
      first = beat_cycle.size() - 1500;
      command(CMD_EST_ONCE);
      request = access_request_cycle;
      pass_count++;
      poll_register(TARGET_TOP, REG_EST_STATUS, 16'hFF00, (pass_count & 255) << 8, 4000, seen);
      check_pass(i == 1 ? 3 : 0, i == 1 ? 0 : 1, sh_delay[i == 1 ? 0 : 1], 0, i == 1 ? STALE_ANY : STALE_NO, request, est, applied);
      set_ctrl(CTRL_ACQ_RUN | CTRL_CAP_AUTO | CTRL_REC_HOLD);
      poll_register(TARGET_TOP, REG_STATUS, STATUS_HOLD_EFFECTIVE, STATUS_HOLD_EFFECTIVE, 1500, seen);
      words = '{0, 1, 2, 255, 509, 510, 511};
      read_record_words(0, words, values, STATUS_OK);
      record_alignments(0, words, values, first, reference);
      check(reference.size() > 0, "record after a deferred swap is not 512 consecutive beats");
      for (int source = 1; source < 6; source++) begin
        read_record_words(source, words, values, STATUS_OK);
        record_alignments(source, words, values, first, found);
        check(alignment_common(reference, found, common), $sformatf("record %0d after a deferred swap does not pair", source));
      end
      set_ctrl(CTRL_ACQ_RUN | CTRL_CAP_AUTO);
    end

    reg_write(TARGET_TOP, REG_EST_CFG, EST_CFG_RESET);

    // a stop during a capture aborts it
    set_ctrl(CTRL_ACQ_RUN);
    poll_register(TARGET_TOP, REG_STATUS, STATUS_CAPTURE_ACTIVE, 0, 1500, seen);
    words = '{0, 100, 511};
    read_record_words(0, words, before_values, STATUS_OK);
    for (int c = 0; c < 4; c++)
      reg_read(TARGET_CHANNEL0 + c, REG_CH_STATUS, read_bank[c]);
    command(CMD_CAP_ONCE);
    reg_read(TARGET_TOP, REG_STATUS, seen);
    check((seen & STATUS_CAPTURE_ACTIVE) != 0, "no capture after cap_once");
    reg_read(TARGET_CHANNEL0 + 2, REG_CH_STATUS, value);
    check((value & CH_STATUS_CAPTURE_ACTIVE) != 0, $sformatf("channel 2 status 0x%04x during a capture", value));
    set_ctrl(0);
    wait_drain();
    wait_cycles(20);
    reg_read(TARGET_TOP, REG_STATUS, seen);
    check((seen & (STATUS_CAPTURE_ACTIVE | STATUS_INCOMPLETE)) == STATUS_INCOMPLETE,
          $sformatf("STATUS reads 0x%04x after a stop during a capture", seen));
    for (int c = 0; c < 4; c++) begin
      reg_read(TARGET_CHANNEL0 + c, REG_CH_STATUS, value);
      check((value & (CH_STATUS_INCOMPLETE | CH_STATUS_CAPTURE_ACTIVE)) == CH_STATUS_INCOMPLETE,
            $sformatf("channel %0d status 0x%04x after the abort", c, value));
      check((value & CH_STATUS_READ_BANK) == (read_bank[c] & CH_STATUS_READ_BANK), $sformatf("channel %0d swapped on an abort", c));
    end
    read_record_words(0, words, values, STATUS_OK);
    foreach (words[i])
      check(values[i] == before_values[i], $sformatf("record word %0d changed on an abort", words[i]));
    reg_status(0, TARGET_POWER0, 0, 0, STATUS_OK);
    reg_status(0, TARGET_POWER1, 1, 0, STATUS_OK);

    // the next capture clears the flags and begins at word 0
    set_ctrl(CTRL_ACQ_RUN);
    wait_cycles(100);
    acquisition_first_beat = beat_cycle.size() - 100;
    command(CMD_CAP_ONCE);
    reg_read(TARGET_TOP, REG_STATUS, seen);
    check((seen & STATUS_INCOMPLETE) == 0, "incomplete flag not cleared by the next capture");
    wait_record_ready();
    for (int c = 0; c < 4; c++) begin
      reg_read(TARGET_CHANNEL0 + c, REG_CH_STATUS, value);
      check((value & CH_STATUS_INCOMPLETE) == 0, $sformatf("channel %0d incomplete flag not cleared", c));
      check((value & CH_STATUS_READ_BANK) != (read_bank[c] & CH_STATUS_READ_BANK), $sformatf("channel %0d did not swap banks", c));
    end
    words = '{0, 1, 2, 3, 255, 511};
    read_record_words(0, words, values, STATUS_OK);
    record_alignments(0, words, values, acquisition_first_beat, reference);
    check(reference.size() > 0, "the capture after an abort is not 512 consecutive beats of the new acquisition from word 0");
    for (int source = 1; source < 6; source++) begin
      read_record_words(source, words, values, STATUS_OK);
      record_alignments(source, words, values, acquisition_first_beat, found);
      check(alignment_common(reference, found, common), $sformatf("record %0d after the abort does not pair", source));
    end
    reg_read(TARGET_TOP, REG_STATUS, seen);
    check((seen & STATUS_RECORD_READY) != 0, "no record ready after a complete capture");
    run_pass(0, 1, 0, STALE_NO, est, applied);
    reg_read(TARGET_TOP, REG_STATUS, seen);
    check((seen & STATUS_RECORD_READY) == 0, "record still ready after a pass used it");
    set_ctrl(0);
    wait_drain();
  endtask

  // the beat index of word 0 of the read bank's record of channel 0, -1 when no window matches
  task automatic record_start_beat(input int first, output int beat);
    int words[$];
    int values[$];
    int found[$];
    words = '{0, 1, 100, 255, 256, 400, 510, 511};
    read_record_words(0, words, values, STATUS_OK);
    record_alignments(0, words, values, first, found);
    beat = found.size() == 1 ? found[0] : -1;
  endtask

  // a capture whose last words are written after acq_run falls still swaps; the stop is aimed from a first
  // capture and stop whose ring timing the bench measures
  task automatic capture_ends_in_drain();
    int first;
    int request;
    int stop;
    int beat;
    int last;
    int to_word0;
    int to_last;
    int value;
    int bank_before[4];
    int words[$];
    int values[$];
    int found[$];
    for (int trial = 0; trial < 2; trial++) begin
      set_ctrl(CTRL_ACQ_RUN);
      wait_cycles(200);
      for (int c = 0; c < 4; c++)
        reg_read(TARGET_CHANNEL0 + c, REG_CH_STATUS, bank_before[c]);
      first = beat_cycle.size();
      command(CMD_CAP_ONCE);
      request = access_request_cycle;
      if (trial == 1) begin
        while (cyc + 4 < request + to_word0 + RECORD_WORDS - 1 + 6 - to_last)
          @(negedge ring_clk);
      end else begin
        wait_record_ready();
      end
      set_ctrl(0);
      stop = access_request_cycle;
      wait_drain();
      last = beat_cycle.size() - 1;
      record_start_beat(first, beat);
      if (beat < 0) begin
        fail($sformatf("trial %0d: the record after a stop at the end of a capture matches no window of the stream", trial));
        return;
      end
      if (trial == 0) begin
        to_word0 = beat_cycle[beat] - request;
        to_last = beat_cycle[last] - stop;
      end else begin
        check(last - (beat + RECORD_WORDS - 1) >= 0 && last - (beat + RECORD_WORDS - 1) <= PARTITION_LATENCY - 2,
              $sformatf("bench: the stop left %0d beats after word 511, not the last words of the capture in the drain",
                        last - (beat + RECORD_WORDS - 1)));
        $display("NOTE stop at the end of a capture: %0d beats accepted after word 511", last - (beat + RECORD_WORDS - 1));
        reg_read(TARGET_TOP, REG_STATUS, value);
        check((value & (STATUS_INCOMPLETE | STATUS_RECORD_READY | STATUS_CAPTURE_ACTIVE)) == STATUS_RECORD_READY,
              $sformatf("STATUS reads 0x%04x after a capture whose word 511 was accepted %0d samples before the stop", value,
                        last - (beat + RECORD_WORDS - 1)));
        for (int c = 0; c < 4; c++)
          reg_expect(TARGET_CHANNEL0 + c, REG_CH_STATUS, (bank_before[c] & CH_STATUS_READ_BANK) ^ CH_STATUS_READ_BANK);
        words = '{0, 1, 505, 510, 511};
        read_record_words(4, words, values, STATUS_OK);
        record_alignments(4, words, values, first, found);
        check(found.size() == 1 && found[0] == beat,
              $sformatf("power record 0 after the stop in the drain holds %0d windows, none at the channel record's", found.size()));
      end
    end
  endtask

  task automatic test_stop_start();
    int shared_taps[8];
    int taps[8];
    estimate_t est;
    bit applied;
    common_setup();
    random_taps(3000, shared_taps);
    load_phase(0, 0, shared_taps);
    load_phase(2, 0, shared_taps);
    random_taps(3000, taps);
    load_phase(1, 0, taps);
    random_taps(3000, taps);
    load_phase(3, 0, taps);
    for (int c = 0; c < 4; c++)
      reg_write(TARGET_CHANNEL0 + c, REG_DELAY, delay_register(64 * 5 * c));
    stimulus_noise(0, 0, 0, 2048);
    stimulus_noise(1, 1, 0, 2048);
    stimulus_noise(2, 0, -9, 2048);
    stimulus_noise(3, 3, 0, 2048);

    for (int run = 0; run < 8; run++) begin
      valid_percent = (run % 3 == 2) ? 70 : 100;
      set_ctrl(CTRL_ACQ_RUN);
      wait_cycles(rnd(100, 500));
      set_ctrl(0);
      if (run % 2 == 0) begin
        wait_cycles(rnd(0, 12));
      end else begin
        wait_drain();
        // writes while stopped move no beat
        reg_write(TARGET_CHANNEL0 + 1, REG_EQ_TAP + 1, rnd(-8000, 8000) & 16'hFFFF);
        reg_write(TARGET_CHANNEL0 + 1, REG_EQ_TAP + 0, rnd(8000, 20000));
        reg_write(TARGET_CHANNEL0 + 3, REG_DELAY, delay_register(64 * rnd(0, 15)));
        wait_cycles(40);
      end
    end

    valid_percent = 100;
    capture_ends_in_drain();

    // a deskew pass with acquisition stopped
    reg_write(TARGET_TOP, REG_EST_CFG, (2 << 2) | 0);
    set_ctrl(CTRL_ACQ_RUN | CTRL_EST_APPLY);
    wait_cycles(300);
    command(CMD_CAP_ONCE);
    wait_record_ready();
    set_ctrl(CTRL_EST_APPLY);
    wait_drain();
    run_pass(0, 2, 1, STALE_NO, est, applied);
    check(applied && est.off_peak && est.offset == 64, "the pass with acquisition stopped was not an applied off-peak step");
    set_ctrl(CTRL_ACQ_RUN | CTRL_EST_APPLY);
    wait_cycles(400);
    set_ctrl(0);
    wait_drain();
  endtask

  task automatic test_reload();
    int taps[8];
    int value;
    common_setup();
    for (int c = 0; c < 4; c++) begin
      random_taps(3000, taps);
      load_phase(c, 0, taps);
      stimulus_noise(c, c, 0, 2048);
    end
    for (int c = 0; c < 4; c++) begin
      if (c == 1)
        continue;
      random_taps(3000, taps);
      load_phase(c, 9, taps);
    end
    valid_percent = 100;
    set_ctrl(CTRL_ACQ_RUN);
    wait_cycles(600);

    reg_write(TARGET_CHANNEL0 + 1, REG_COEF + 2, rnd(-3000, 3000) & 16'hFFFF);
    wait_cycles(300);
    reg_write(TARGET_CHANNEL0 + 2, REG_DELAY, delay_register(4 * 64 + 9));
    wait_cycles(300);
    reg_write(TARGET_CHANNEL0 + 3, REG_COEF + 9 * 8 + 5, rnd(-3000, 3000) & 16'hFFFF);
    wait_cycles(300);
    reg_write(TARGET_CHANNEL0 + 3, REG_DELAY, delay_register(2 * 64 + 9));
    wait_cycles(300);
    reg_write(TARGET_CHANNEL0 + 3, REG_COEF + 9 * 8 + 0, rnd(-3000, 3000) & 16'hFFFF);
    wait_cycles(300);
    reg_write(TARGET_CHANNEL0 + 0, REG_CH_CTRL, 1);
    wait_cycles(300);
    reg_expect(TARGET_CHANNEL0 + 0, REG_CH_CTRL, 0);
    reg_write(TARGET_CHANNEL0 + 1, REG_DELAY, delay_register(7 * 64));
    wait_cycles(300);
    reg_write(TARGET_CHANNEL0 + 0, REG_EQ_TAP + 1, rnd(-8000, 8000) & 16'hFFFF);
    wait_cycles(300);
    reg_write(TARGET_CHANNEL0 + 0, REG_EQ_TAP + 0, rnd(8000, 20000));
    wait_cycles(300);
    for (int k = 0; k < 8; k++) begin
      reg_expect(TARGET_CHANNEL0 + 1, REG_COEF + k, bank[1][0][k]);
      reg_expect(TARGET_CHANNEL0 + 3, REG_COEF + 72 + k, bank[3][9][k]);
    end
    for (int c = 0; c < 4; c++) begin
      reg_read(TARGET_CHANNEL0 + c, REG_CH_STATUS, value);
      check((value & CH_STATUS_RELOADING) == 0, $sformatf("channel %0d shows a reload long after it ended", c));
    end

    // a delay written while stopped takes effect at the next start
    set_ctrl(0);
    wait_drain();
    reg_write(TARGET_CHANNEL0 + 0, REG_DELAY, delay_register(3 * 64 + 9));
    set_ctrl(CTRL_ACQ_RUN);
    wait_cycles(400);

    // after rst_n the bank is kept and the reset phase is loaded again
    main_reset_pulse(RESET_MIN_NS + 0.01);
    wait_main_ready();
    set_ctrl(CTRL_ACQ_RUN);
    wait_cycles(500);
    set_ctrl(0);
    wait_drain();
  endtask

  task automatic test_energy();
    int taps[8];
    common_setup();
    taps = '{32767, 0, 0, 0, 0, 0, 0, 0};
    for (int c = 0; c < 4; c++)
      load_phase(c, 0, taps);
    stimulus_constant(0, 2047);
    stimulus_constant(1, 2047);
    stimulus_constant(2, 2047);
    stimulus_constant(3, -2048);
    valid_percent = 100;
    set_ctrl(CTRL_ACQ_RUN);
    wait_cycles(50);
    for (int i = 0; i < 12; i++) begin
      ring_shift_ns += period_ns * 1.25;
      energy_snapshot_check(i % 2);
    end
    stimulus_constant(1, -2048);
    stimulus_constant(3, 2047);
    for (int i = 0; i < 8; i++) begin
      ring_shift_ns += period_ns * 1.25;
      energy_snapshot_check(i % 2);
    end

    // stops that land in every cycle phase of the carry
    stimulus_constant(1, 2047);
    stimulus_constant(3, -2048);
    for (int j = 0; j < 8; j++) begin
      ring_shift_ns += period_ns * 1.25;
      wait_cycles(rnd(0, 7));
      set_ctrl(0);
      wait_drain();
      energy_snapshot_check(0);
      energy_snapshot_check(1);
      set_ctrl(CTRL_ACQ_RUN);
      wait_cycles(rnd(20, 60));
    end

    // random power
    for (int c = 0; c < 4; c++) begin
      reg_write(TARGET_CHANNEL0 + c, REG_COEF, 16384);
      stimulus_noise(c, c, 0, 2048);
    end
    wait_cycles(100);
    for (int i = 0; i < 4; i++)
      energy_snapshot_check(i % 2);
    energy_clear();
    energy_snapshot_check(0);
    energy_snapshot_check(1);
    set_ctrl(0);
    wait_drain();
    energy_snapshot_check(0);
    energy_clear();
    energy_snapshot_check(0);
    energy_snapshot_check(1);

    // rst_n clears the energy
    set_ctrl(CTRL_ACQ_RUN);
    wait_cycles(200);
    main_reset_pulse(RESET_MIN_NS + 0.01);
    wait_main_ready();
    ring_idle(4);
    energy_snapshot_check(0);
    energy_snapshot_check(1);
  endtask

  task automatic load_phase_zero_everywhere();
    int taps[8];
    for (int c = 0; c < 4; c++) begin
      random_taps(3000, taps);
      load_phase(c, 0, taps);
      stimulus_noise(c, c, 0, 2048);
    end
    valid_percent = 100;
  endtask

  function automatic bit near_clock_edge(input real t);
    real phase;
    phase = t - last_clk_rise;
    phase = phase - period_ns * $floor(phase / period_ns);
    if (phase < 0.3 || (phase > period_ns / 2.0 - 0.3 && phase < period_ns / 2.0 + 0.3) || phase > period_ns - 0.3)
      return 1;
    phase = t - last_ring_rise;
    phase = phase - ring_period_ns * $floor(phase / ring_period_ns);
    return phase < 0.3 || (phase > ring_period_ns / 2.0 - 0.3 && phase < ring_period_ns / 2.0 + 0.3) || phase > ring_period_ns - 0.3;
  endfunction

  // rst_n over the handshake of two COEF writes in a row, which carry opposite bridge tags
  task automatic reset_tag_sweep(input real first_ns, input real step_ns, input int steps);
    int status[2];
    int data[2];
    int value;
    int previous;
    int ok_count;
    int reset_count;
    real delay_ns;
    real extra_ns;
    real offset_ns[2];
    ok_count = 0;
    reset_count = 0;
    reg_read(TARGET_CHANNEL0, REG_COEF + 8, previous);
    for (int k = 0; k < steps; k++) begin
      delay_ns = first_ns + k * step_ns;
      extra_ns = 0.0;
      for (int w = 0; w < 2; w++) begin
        data[w] = (16'h1234 + 16'h0101 * (2 * k + w)) & 16'hFFFF;
        fork
          ring_access(1, TARGET_CHANNEL0, REG_COEF + 8, data[w], status[w], value);
          begin
            repeat (6) @(negedge ring_clk);
            #(delay_ns);

            // both writes of a step take the same shift away from the clock edges
            if (w == 0)
              while (near_clock_edge($realtime + extra_ns))
                extra_ns += 0.61;
            #(extra_ns);
            offset_ns[w] = $realtime - frame_last_time;
            rst_n = 1'b0;
            main_reset_asserted();
            #(RESET_MIN_NS + 0.01);
            release_main_reset();
          end
        join
        wait_main_ready();
        ring_idle(5);
        check(status[w] == STATUS_OK || status[w] == STATUS_RESET,
              $sformatf("COEF write with rst_n %0.2f ns after its last byte returned status %0d", offset_ns[w], status[w]));
        reg_expect(TARGET_RING, 0, 0);
        reg_read(TARGET_CHANNEL0, REG_COEF + 8, value);
        if (status[w] == STATUS_OK)
          check(value == data[w], $sformatf("COEF write answered OK with rst_n %0.2f ns after its last byte, but reads 0x%04x, not 0x%04x",
                                           offset_ns[w], value, data[w]));
        else
          check(value == data[w] || value == previous,
                $sformatf("COEF reads 0x%04x after a write of 0x%04x answered RESET (0x%04x before)", value, data[w], previous));
        previous = value;

        // a second performed access, so that the next write carries the other tag
        if (w == 0)
          reg_expect(TARGET_TOP, REG_ID, BLOCK_ID);
      end
      check(offset_ns[1] - offset_ns[0] < 0.01 && offset_ns[0] - offset_ns[1] < 0.01,
            $sformatf("bench: rst_n came %0.3f and %0.3f ns after the two writes", offset_ns[0], offset_ns[1]));
      check(status[0] == status[1],
            $sformatf("two COEF writes with rst_n %0.2f ns after their last byte returned status %0d and %0d",
                      offset_ns[0], status[0], status[1]));
      ok_count += (status[0] == STATUS_OK) + (status[1] == STATUS_OK);
      reset_count += (status[0] == STATUS_RESET) + (status[1] == STATUS_RESET);
    end
    $display("NOTE rst_n over two writes with opposite tags, %0.1f to %0.1f ns after the last byte: %0d OK, %0d RESET",
             first_ns, first_ns + (steps - 1) * step_ns, ok_count, reset_count);
    check(ok_count > 0 && reset_count > 0, "the rst_n sweep did not cross the handshake");
  endtask

  task automatic test_reset_main();
    int status;
    int value;
    int wait_ring;
    real delay_ns;
    common_setup();
    load_phase_zero_everywhere();
    set_ctrl(CTRL_ACQ_RUN | CTRL_CAP_AUTO | CTRL_EST_AUTO);
    wait_cycles(1500);

    for (int i = 0; i < 6; i++) begin
      // rst_n in mid-traffic with an access pending
      wait_ring = rnd(6, 16);
      delay_ns = rnd(0, 33000) / 1000.0;
      fork
        ring_access(0, TARGET_TOP, REG_ID, 0, status, value);
        begin
          ring_idle(wait_ring);
          #(delay_ns);
          main_reset_pulse(RESET_MIN_NS + 0.01);
        end
      join
      check(status == STATUS_RESET || (status == STATUS_OK && value == BLOCK_ID),
            $sformatf("access pending at rst_n returned status %0d data 0x%04x", status, value));

      // an access right after the release
      ring_access(0, TARGET_TOP, REG_EST_CFG, 0, status, value);
      if (frame_last_time - main_release_time > 4 * ring_period_ns)
        check(status == STATUS_OK, $sformatf("access %0.1f ns after rst_n rose returned status %0d",
                                             frame_last_time - main_release_time, status));
      check(status == STATUS_RESET || (status == STATUS_OK && value == EST_CFG_RESET),
            $sformatf("access after rst_n returned status %0d data 0x%04x", status, value));
      wait_main_ready();
      reg_expect(TARGET_TOP, REG_CTRL, 0);
      reg_expect(TARGET_TOP, REG_STATUS, 0);
      reg_expect(TARGET_TOP, REG_EST_STATUS, 0);
      reg_expect(TARGET_CHANNEL0 + (i % 4), REG_DELAY, 0);
      reg_expect(TARGET_CHANNEL0 + (i % 4), REG_EQ_TAP, EQ_TAP0_RESET);
      reg_expect(TARGET_TOP, REG_ENERGY0 + 4 * (i % 2), 0);
      set_ctrl(CTRL_ACQ_RUN | CTRL_CAP_AUTO | CTRL_EST_AUTO);
      wait_cycles(rnd(400, 900));
    end

    // an access whose last byte arrives in the first ring cycle after the release
    fork
      ring_access(0, TARGET_TOP, REG_ID, 0, status, value);
      begin
        @(negedge ring_clk);
        #(ring_period_ns * 0.5 - 0.3);
        main_reset_pulse(RESET_MIN_NS + 0.01);
      end
    join
    check(status == STATUS_RESET || (status == STATUS_OK && value == BLOCK_ID),
          $sformatf("access ending right after rst_n returned status %0d data 0x%04x", status, value));
    wait_main_ready();
    check_reset_values();

    // a long reset: every main target answers RESET, the ring node answers
    set_ctrl(CTRL_ACQ_RUN);
    wait_cycles(300);
    assert_main_reset();
    ring_idle(3);
    reg_expect(TARGET_RING, 0, RING_STATUS_MAIN_RESET);
    for (int target = 0; target < 7; target++) begin
      reg_status(0, target, target == 0 ? REG_ID : 0, 0, STATUS_RESET);
      reg_status(1, target, target == 0 ? REG_EST_CFG : (target < 5 ? REG_EQ_TAP : 0), 16'h000A, STATUS_RESET);
    end
    release_main_reset();
    wait_main_ready();
    ring_idle(6);
    reg_expect(TARGET_RING, 0, 0);
    reg_expect(TARGET_TOP, REG_EST_CFG, EST_CFG_RESET);
    reg_expect(TARGET_CHANNEL0 + 1, REG_EQ_TAP, EQ_TAP0_RESET);

    // the bank survives, the reset phase is loaded at the start
    set_ctrl(CTRL_ACQ_RUN);
    wait_cycles(500);
    set_ctrl(0);
    wait_drain();

    // rst_n clears the incomplete flags that an aborted capture set, at the top and in every channel
    set_ctrl(CTRL_ACQ_RUN);
    wait_cycles(100);
    command(CMD_CAP_ONCE);
    reg_read(TARGET_TOP, REG_STATUS, value);
    check((value & STATUS_CAPTURE_ACTIVE) != 0, $sformatf("STATUS reads 0x%04x after cap_once", value));
    set_ctrl(0);
    wait_drain();
    wait_cycles(20);
    reg_read(TARGET_TOP, REG_STATUS, value);
    check((value & (STATUS_CAPTURE_ACTIVE | STATUS_INCOMPLETE)) == STATUS_INCOMPLETE,
          $sformatf("STATUS reads 0x%04x after a stop during a capture", value));
    for (int c = 0; c < 4; c++) begin
      reg_read(TARGET_CHANNEL0 + c, REG_CH_STATUS, value);
      check((value & (CH_STATUS_INCOMPLETE | CH_STATUS_CAPTURE_ACTIVE)) == CH_STATUS_INCOMPLETE,
            $sformatf("channel %0d status 0x%04x after the abort", c, value));
    end
    main_reset_pulse(RESET_MIN_NS + 0.01);
    wait_main_ready();
    reg_expect(TARGET_TOP, REG_STATUS, 0);
    for (int c = 0; c < 4; c++)
      reg_expect(TARGET_CHANNEL0 + c, REG_CH_STATUS, 0);

    // scan_mode holds every reset released, so an rst_n pulse under it clears nothing, even when scan_mode
    // falls in the cycle after rst_n rises
    reg_write(TARGET_TOP, REG_EST_CFG, 16'h0009);
    set_ctrl(CTRL_EST_APPLY | CTRL_REC_HOLD);
    for (int c = 0; c < 4; c++) begin
      reg_write(TARGET_CHANNEL0 + c, REG_DELAY, delay_register(64 * (c + 2)));
      reg_write(TARGET_CHANNEL0 + c, REG_EQ_TAP + 1, 1000 + c);
    end
    wait_cycles(20);
    avoid_edges(1);
    scan_mode = 1'b1;
    wait_cycles(4);
    avoid_edges(1);
    rst_n = 1'b0;
    #(RESET_MIN_NS + 0.01);
    avoid_edges(1);
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    scan_mode = 1'b0;
    wait_cycles(8);
    reg_expect(TARGET_RING, 0, 0);
    reg_expect(TARGET_TOP, REG_CTRL, CTRL_EST_APPLY | CTRL_REC_HOLD);
    reg_expect(TARGET_TOP, REG_EST_CFG, 16'h0009);
    reg_read(TARGET_TOP, REG_CYCLE, value);
    check(cycle_from_counter(value) >= access_request_cycle && cycle_from_counter(value) <= access_response_cycle,
          $sformatf("CYCLE reads %0d after an rst_n pulse under scan_mode, so it restarted", value));
    for (int c = 0; c < 4; c++) begin
      reg_expect(TARGET_CHANNEL0 + c, REG_DELAY, delay_register(sh_delay[c]));
      reg_expect(TARGET_CHANNEL0 + c, REG_EQ_TAP + 1, 1000 + c);
    end
    set_ctrl(CTRL_ACQ_RUN);
    wait_cycles(400);
    set_ctrl(0);
    wait_drain();

    reset_tag_sweep(150.0, 4.0, 36);
  endtask

  task automatic test_reset_ring();
    int status;
    int value;
    int bytes[6];
    int ignored[6];
    int last;
    int latency;
    int steps;
    int old_config;
    int new_config;
    int write_config;
    int pattern;
    int target;
    real assert_time;
    response_t r;
    common_setup();
    load_phase_zero_everywhere();
    set_ctrl(CTRL_ACQ_RUN | CTRL_CAP_AUTO);
    wait_cycles(500);
    reg_read(TARGET_CHANNEL0, REG_DELAY, value);
    latency = last_response_latency;
    reg_write(TARGET_TOP, REG_EST_CFG, EST_CFG_RESET);
    latency = imax(latency, last_response_latency);
    steps = (latency + 2) * 8;
    $display("NOTE ring reset sweep over %0d half cycles of clk", steps);

    for (int k = 0; k < steps; k++) begin
      pattern = k % 2;
      old_config = sh_est_cfg;
      new_config = old_config;
      target = TARGET_CHANNEL0 + (k / 2) % 4;
      if (pattern == 0) begin
        request_bytes(0, target, REG_DELAY, 0, bytes);
      end else begin
        new_config = 1 + ((old_config + 3) % 14);
        request_bytes(1, TARGET_TOP, REG_EST_CFG, new_config, bytes);
      end
      ring_send(bytes, 6, 0, 1, 1, 1, last);
      assert_time = frame_last_time + k * period_ns / 2.0 + 0.37;
      if (assert_time < frame_last_time + ring_period_ns - 0.5) begin
        #(assert_time - $realtime);
        ring_rst_n = 1'b0;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end else begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        #(assert_time - $realtime);
        ring_rst_n = 1'b0;
      end
      if (responses.size() > 0) begin
        r = responses.pop_front();
        check_response(r, bytes, status, value);
        check(status == STATUS_OK, $sformatf("access before the ring reset returned status %0d", status));
        if (pattern == 0)
          check(value == delay_register(sh_delay[target - TARGET_CHANNEL0]), "read before the ring reset returned wrong data");
        else
          old_config = new_config;
      end

      // a frame that starts prior the node leaves reset is ignored with all its bytes
      if (k % 3 == 0) begin
        if (pattern == 0)
          request_bytes(1, TARGET_TOP, REG_CTRL, 0, ignored);
        else
          request_bytes(1, TARGET_TOP, REG_EST_CFG, 16'h000F, ignored);
        fork
          begin
            ring_idle(1);
            ring_send(ignored, 6, 0, 0, 0, 0, last);
          end
          begin
            #(RESET_MIN_NS + 0.01);
            release_ring_reset();
          end
        join
      end else begin
        #(RESET_MIN_NS + 0.01);
        release_ring_reset();
      end

      // the first access after the reset completes with the right data and status; it starts in the
      // first ring cycle after the node leaves reset unless an ignored frame still occupies the ring
      wait_ring_ready();
      ring_send_immediate = k % 3 != 0;
      if (pattern == 0) begin
        write_config = 1 + ((old_config + 7) % 14);
        reg_write(TARGET_TOP, REG_EST_CFG, write_config);
        reg_expect(TARGET_TOP, REG_EST_CFG, write_config);
      end else begin
        reg_read(TARGET_TOP, REG_EST_CFG, value);
        check(value == old_config || value == new_config,
              $sformatf("EST_CFG reads 0x%04x after the ring reset, expected 0x%04x or 0x%04x", value, old_config, new_config));
        sh_est_cfg = value;
      end
      reg_expect(TARGET_RING, 0, 0);
      ring_idle(rnd(0, 3));
    end

    // the ring reset clears overrun, the main domain keeps its registers
    request_bytes(1, TARGET_TOP, REG_EST_CFG, EST_CFG_RESET, bytes);
    ring_send(bytes, 6, 0, 1, 0, 0, last);
    request_bytes(1, TARGET_TOP, REG_EST_CFG, 16'h0003, ignored);
    ring_send(ignored, 6, 0, 0, 0, 0, last);
    ring_idle(RESPONSE_LIMIT_RING_CYCLES + 4);
    if (responses.size() > 0)
      void'(responses.pop_front());
    sh_est_cfg = EST_CFG_RESET;
    reg_expect(TARGET_RING, 0, RING_STATUS_OVERRUN);
    avoid_edges(0);
    ring_rst_n = 1'b0;
    #(RESET_MIN_NS + 0.01);
    release_ring_reset();
    wait_ring_ready();
    reg_expect(TARGET_RING, 0, 0);
    reg_expect(TARGET_TOP, REG_EST_CFG, EST_CFG_RESET);
    reg_expect(TARGET_TOP, REG_CTRL, CTRL_ACQ_RUN | CTRL_CAP_AUTO);
    set_ctrl(0);
    wait_drain();
  endtask

  task automatic test_reset_both();
    int status;
    int value;
    int bytes[6];
    int last;
    int order;
    common_setup();
    load_phase_zero_everywhere();
    set_ctrl(CTRL_ACQ_RUN | CTRL_CAP_AUTO | CTRL_EST_AUTO);
    wait_cycles(800);
    for (int i = 0; i < 6; i++) begin
      order = i % 3;
      request_bytes(0, TARGET_CHANNEL0 + (i % 4), REG_DELAY, 0, bytes);
      ring_send(bytes, 6, 0, 1, 1, 0, last);
      #(i * 11.3 + 1.7);
      avoid_edges(1);
      avoid_edges(0);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      main_reset_asserted();
      if (responses.size() > 0)
        void'(responses.pop_front());
      #(RESET_MIN_NS + 0.01);
      if (order == 0) begin
        fork
          release_main_reset();
          release_ring_reset();
        join
      end else if (order == 1) begin
        release_ring_reset();
      end else begin
        release_main_reset();
        ring_idle(10);
        release_ring_reset();
      end

      // the first access in the first ring cycle after the ring node leaves reset
      wait_ring_ready();
      ring_send_immediate = 1;
      ring_access(0, TARGET_TOP, REG_ID, 0, status, value);
      if (rst_n !== 1'b1)
        check(status == STATUS_RESET, $sformatf("access with rst_n asserted returned status %0d", status));
      else if (frame_last_time - main_release_time > 4 * ring_period_ns)
        check(status == STATUS_OK && value == BLOCK_ID,
              $sformatf("first access after both resets returned status %0d data 0x%04x", status, value));
      else
        check(status == STATUS_RESET || (status == STATUS_OK && value == BLOCK_ID),
              $sformatf("first access after both resets returned status %0d data 0x%04x", status, value));
      if (order == 1) begin
        ring_idle(4);
        release_main_reset();
      end
      wait_main_ready();
      ring_idle(6);
      check_reset_values();
      set_ctrl(CTRL_ACQ_RUN | CTRL_CAP_AUTO | CTRL_EST_AUTO);
      wait_cycles(rnd(300, 700));
    end
    set_ctrl(0);
    wait_drain();
  endtask

  int test_index = -2;
  bit test_done = 0;

  initial begin : run_workload
    wait (test_index == 0);
    test_workload();
    test_done = 1;
  end

  initial begin : run_idle
    wait (test_index == 1);
    test_idle();
    test_done = 1;
  end

  initial begin : run_deskew
    wait (test_index == 2);
    test_deskew();
    test_done = 1;
  end

  initial begin : run_deskew_edges
    wait (test_index == 3);
    test_deskew_edges();
    test_done = 1;
  end

  initial begin : run_ring
    wait (test_index == 4);
    test_ring();
    test_done = 1;
  end

  initial begin : run_capture
    wait (test_index == 5);
    test_capture();
    test_done = 1;
  end

  initial begin : run_stop_start
    wait (test_index == 6);
    test_stop_start();
    test_done = 1;
  end

  initial begin : run_reload
    wait (test_index == 7);
    test_reload();
    test_done = 1;
  end

  initial begin : run_energy
    wait (test_index == 8);
    test_energy();
    test_done = 1;
  end

  initial begin : run_reset_main
    wait (test_index == 9);
    test_reset_main();
    test_done = 1;
  end

  initial begin : run_reset_ring
    wait (test_index == 10);
    test_reset_ring();
    test_done = 1;
  end

  initial begin : run_reset_both
    wait (test_index == 11);
    test_reset_both();
    test_done = 1;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    test_random = mix64(64'(seed) ^ 64'h5EED);
    valid_random = mix64(64'(seed) ^ 64'hA11D);
    for (int c = 0; c < 4; c++) begin
      stim_kind[c] = STIM_ZERO;
      stim_source[c] = c;
      stim_lag[c] = 0;
      stim_amplitude[c] = 0;
      stim_constant[c] = 0;
      stim_skew[c] = 0.0;
      stim_fixture_noise[c] = 0;
      event_base[c] = 0;
      channel_lost[c] = 0;
      infer_allowed[c] = 0;
      snap_count[c] = 0;
      start_config_known[c] = 0;
      for (int p = 0; p < PHASES; p++)
        bank_known[c][p] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      hist_valid[i] = 0;
      for (int c = 0; c < 4; c++)
        hist_data[c][i] = 0;
    end
    energy_prefix[0].push_back(64'd0);
    energy_prefix[1].push_back(64'd0);
    reset_main_shadows();
    $display("NOTE test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    power_up();
    test_index = -1;
    if (test_name == "workload")
      test_index = 0;
    if (test_name == "idle")
      test_index = 1;
    if (test_name == "deskew")
      test_index = 2;
    if (test_name == "deskew_edges")
      test_index = 3;
    if (test_name == "ring")
      test_index = 4;
    if (test_name == "capture")
      test_index = 5;
    if (test_name == "stop_start")
      test_index = 6;
    if (test_name == "reload")
      test_index = 7;
    if (test_name == "energy")
      test_index = 8;
    if (test_name == "reset_main")
      test_index = 9;
    if (test_name == "reset_ring")
      test_index = 10;
    if (test_name == "reset_both")
      test_index = 11;
    if (test_index < 0)
      fail($sformatf("unknown test %s", test_name));
    else
      wait (test_done);
    ring_idle(4);
    check(forward_expect.size() == 0 && response_expect.size() == 0, "ring expectations left open at the end");
    print_summary();
    finish_run();
  end

endmodule
