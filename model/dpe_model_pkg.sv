package dpe_model_pkg;

  // ring protocol
  localparam int NODE_ID = 8'h01;
  localparam int BLOCK_ID = 16'hD9E1;
  localparam int RESPONSE_LIMIT_RING_CYCLES = 16;

  localparam int STATUS_OK = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_RESET = 2;
  localparam int STATUS_DECODE = 3;

  // targets
  localparam int TARGET_TOP = 0;
  localparam int TARGET_CHANNEL0 = 1;
  localparam int TARGET_POWER0 = 5;
  localparam int TARGET_POWER1 = 6;
  localparam int TARGET_RING = 15;

  // top registers
  localparam int REG_ID = 12'h000;
  localparam int REG_CTRL = 12'h001;
  localparam int REG_CMD = 12'h002;
  localparam int REG_STATUS = 12'h003;
  localparam int REG_EST_CFG = 12'h004;
  localparam int REG_EST_STATUS = 12'h005;
  localparam int REG_EST_OFFSET = 12'h006;
  localparam int REG_EST_DELAY = 12'h007;
  localparam int REG_EST_TIME = 12'h008;
  localparam int REG_CYCLE = 12'h009;
  localparam int REG_POWER_RECORD_IDLE = 12'h00A;
  localparam int REG_ENERGY0 = 12'h010;
  localparam int REG_ENERGY1 = 12'h014;
  localparam int REG_CORR_EARLY = 12'h020;
  localparam int REG_CORR_PROMPT = 12'h023;
  localparam int REG_CORR_LATE = 12'h026;

  localparam int CTRL_ACQ_RUN = 16'h0001;
  localparam int CTRL_CAP_AUTO = 16'h0002;
  localparam int CTRL_REC_HOLD = 16'h0004;
  localparam int CTRL_EST_AUTO = 16'h0008;
  localparam int CTRL_EST_APPLY = 16'h0010;

  localparam int CMD_CAP_ONCE = 16'h0001;
  localparam int CMD_EST_ONCE = 16'h0002;
  localparam int CMD_ENERGY_CLEAR = 16'h0004;

  localparam int STATUS_CAPTURE_ACTIVE = 16'h0001;
  localparam int STATUS_HOLD_EFFECTIVE = 16'h0002;
  localparam int STATUS_EST_BUSY = 16'h0004;
  localparam int STATUS_INCOMPLETE = 16'h0008;
  localparam int STATUS_RECORD_READY = 16'h0010;

  localparam int EST_OFF_PEAK = 16'h0001;
  localparam int EST_FLAT = 16'h0002;
  localparam int EST_CLAMPED = 16'h0004;
  localparam int EST_STALE = 16'h0008;
  localparam int EST_APPLIED = 16'h0010;

  localparam int EST_CFG_RESET = 16'h0004;
  localparam int STALE_WINDOW_CYCLES = 32;

  // channel registers
  localparam int REG_CH_CTRL = 12'h000;
  localparam int REG_DELAY = 12'h001;
  localparam int REG_CH_STATUS = 12'h002;
  localparam int REG_RECORD_IDLE = 12'h003;
  localparam int REG_EQ_TAP = 12'h008;
  localparam int REG_COEF = 12'h200;
  localparam int REG_RECORD = 12'h400;

  localparam int CH_STATUS_READ_BANK = 16'h0001;
  localparam int CH_STATUS_CAPTURE_ACTIVE = 16'h0002;
  localparam int CH_STATUS_INCOMPLETE = 16'h0004;
  localparam int CH_STATUS_RELOADING = 16'h0008;

  localparam int EQ_TAP0_RESET = 16384;
  localparam int MAX_EQ_TAPS = 6;
  localparam int MIN_EQ_TAPS = 2;

  // ring node registers
  localparam int RING_STATUS_OVERRUN = 16'h0001;
  localparam int RING_STATUS_MAIN_RESET = 16'h0002;

  // timing
  localparam int STREAM_LATENCY = 23;
  localparam int MULTIPLY_TO_STREAM = 16;
  localparam int UPDATE_LATENCY_LIMIT = 27;
  localparam int ACQ_SWITCH_LIMIT = 8;
  localparam int RECORD_WORDS = 512;
  localparam int PHASES = 64;
  localparam int TAPS = 8;
  localparam int MAX_DELAY = 1023;
  localparam real RESET_MIN_NS = 133.333;

  typedef enum int {
    ACCESS_NONE,
    ACCESS_RO,
    ACCESS_RW,
    ACCESS_WO,
    ACCESS_COEF,
    ACCESS_RECORD,
    ACCESS_POWER
  } access_t;

  // register map
  function automatic access_t register_access(input int target, input int offset, input int eq_taps);
    if (target == TARGET_TOP) begin
      case (offset)
        REG_ID, REG_STATUS, REG_EST_STATUS, REG_EST_OFFSET, REG_EST_DELAY, REG_EST_TIME, REG_CYCLE:
          return ACCESS_RO;
        REG_CTRL, REG_EST_CFG:
          return ACCESS_RW;
        REG_CMD:
          return ACCESS_WO;
        default: ;
      endcase
      if (offset >= REG_ENERGY0 && offset <= REG_ENERGY1 + 3)
        return ACCESS_RO;
      if (offset >= REG_CORR_EARLY && offset <= REG_CORR_LATE + 2)
        return ACCESS_RO;
      return ACCESS_NONE;
    end
    if (target >= TARGET_CHANNEL0 && target < TARGET_CHANNEL0 + 4) begin
      if (offset == REG_CH_CTRL || offset == REG_DELAY)
        return ACCESS_RW;
      if (offset == REG_CH_STATUS)
        return ACCESS_RO;
      if (offset >= REG_EQ_TAP && offset < REG_EQ_TAP + eq_taps)
        return ACCESS_RW;
      if (offset >= REG_COEF && offset < REG_COEF + PHASES * TAPS)
        return ACCESS_COEF;
      if (offset >= REG_RECORD && offset < REG_RECORD + RECORD_WORDS)
        return ACCESS_RECORD;
      return ACCESS_NONE;
    end
    if (target == TARGET_POWER0 || target == TARGET_POWER1) begin
      if (offset < 12'h400)
        return ACCESS_POWER;
      return ACCESS_NONE;
    end
    if (target == TARGET_RING) begin
      if (offset == 0)
        return ACCESS_RW;
      return ACCESS_NONE;
    end
    return ACCESS_NONE;
  endfunction

  function automatic int register_reset(input int target, input int offset);
    if (target == TARGET_TOP) begin
      if (offset == REG_ID)
        return BLOCK_ID;
      if (offset == REG_EST_CFG)
        return EST_CFG_RESET;
      return 0;
    end
    if (target >= TARGET_CHANNEL0 && target < TARGET_CHANNEL0 + 4) begin
      if (offset == REG_EQ_TAP)
        return EQ_TAP0_RESET;
      return 0;
    end
    return 0;
  endfunction

  // bits a plain RW register keeps
  function automatic int register_mask(input int target, input int offset);
    if (target == TARGET_TOP && offset == REG_CTRL)
      return 16'h001F;
    if (target == TARGET_TOP && offset == REG_EST_CFG)
      return 16'h000F;
    if (target >= TARGET_CHANNEL0 && target < TARGET_CHANNEL0 + 4) begin
      if (offset == REG_DELAY)
        return 16'h03FF;
      if (offset == REG_CH_CTRL)
        return 16'h0000;
      if (offset >= REG_EQ_TAP && offset < REG_EQ_TAP + MAX_EQ_TAPS)
        return 16'hFFFF;
    end
    return 16'hFFFF;
  endfunction

  // saturation
  function automatic int sat16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int satsym(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32767)
      return -32767;
    return int'(value);
  endfunction

  function automatic int signed16(input int value);
    return int'($signed(value[15:0]));
  endfunction

  function automatic int signed12(input int value);
    return int'($signed(value[11:0]));
  endfunction

  // channel datapath
  typedef struct {
    int line[16];
    int window[8];
    int eq_window[MAX_EQ_TAPS];
    int integer_delay;
    int phase;
    int taps[8];
    int eq[MAX_EQ_TAPS];
    int eq_taps;
  } channel_t;

  function automatic void channel_clear(ref channel_t state);
    for (int i = 0; i < 16; i++)
      state.line[i] = 0;
    for (int i = 0; i < 8; i++)
      state.window[i] = 0;
    for (int i = 0; i < MAX_EQ_TAPS; i++)
      state.eq_window[i] = 0;
  endfunction

  function automatic bit channel_equal(input channel_t a, input channel_t b);
    if (a.integer_delay != b.integer_delay || a.phase != b.phase || a.eq_taps != b.eq_taps)
      return 0;
    for (int i = 0; i < 16; i++)
      if (a.line[i] != b.line[i])
        return 0;
    for (int i = 0; i < 8; i++)
      if (a.window[i] != b.window[i] || a.taps[i] != b.taps[i])
        return 0;
    for (int i = 0; i < MAX_EQ_TAPS; i++)
      if (a.eq_window[i] != b.eq_window[i] || a.eq[i] != b.eq[i])
        return 0;
    return 1;
  endfunction

  function automatic int resample(ref channel_t state);
    longint sum = 0;
    for (int k = 0; k < 8; k++)
      sum += longint'(state.taps[k]) * longint'(state.window[k]);
    return sat16((sum + 512) >>> 10);
  endfunction

  function automatic int equalize(ref channel_t state);
    longint sum = 0;
    for (int k = 0; k < state.eq_taps; k++)
      sum += longint'(state.eq[k]) * longint'(state.eq_window[k]);
    return satsym((sum + 8192) >>> 14);
  endfunction

  // one accepted sample in, one channel output y[n] out
  function automatic int channel_step(ref channel_t state, input int sample);
    int resampled;
    for (int i = 15; i > 0; i--)
      state.line[i] = state.line[i - 1];
    state.line[0] = sample;
    for (int i = 7; i > 0; i--)
      state.window[i] = state.window[i - 1];
    state.window[0] = state.line[state.integer_delay];
    resampled = resample(state);
    for (int i = MAX_EQ_TAPS - 1; i > 0; i--)
      state.eq_window[i] = state.eq_window[i - 1];
    state.eq_window[0] = resampled;
    return equalize(state);
  endfunction

  // power and stream
  function automatic int power(input int voltage, input int current);
    return voltage * current;
  endfunction

  function automatic logic [127:0] stream_beat(input int y0, input int y1, input int y2, input int y3);
    logic [127:0] beat;
    beat[15:0] = y0[15:0];
    beat[31:16] = y1[15:0];
    beat[47:32] = y2[15:0];
    beat[63:48] = y3[15:0];
    beat[95:64] = power(y0, y1);
    beat[127:96] = power(y2, y3);
    return beat;
  endfunction

  // correlation over two records
  typedef struct {
    longint early;
    longint prompt;
    longint late;
  } correlation_t;

  function automatic correlation_t correlate(ref int reference[$], ref int target[$], input int start);
    correlation_t result;
    result.early = 0;
    result.prompt = 0;
    result.late = 0;
    for (int i = 0; i < RECORD_WORDS; i++) begin
      result.prompt += longint'(reference[start + i]) * longint'(target[start + i]);
      if (i < RECORD_WORDS - 1)
        result.early += longint'(reference[start + i]) * longint'(target[start + i + 1]);
      if (i > 0)
        result.late += longint'(reference[start + i]) * longint'(target[start + i - 1]);
    end
    return result;
  endfunction

  // 40-bit register image: bits 15:0, 31:16, 39:32 sign-extended
  function automatic int correlation_word(input longint value, input int index);
    logic [63:0] bits;
    bits = value;
    if (index == 0)
      return int'(bits[15:0]);
    if (index == 1)
      return int'(bits[31:16]);
    return int'({{8{bits[39]}}, bits[39:32]});
  endfunction

  function automatic longint correlation_from_words(input int w0, input int w1, input int w2);
    logic [39:0] bits;
    bits = {w2[7:0], w1[15:0], w0[15:0]};
    return longint'($signed(bits));
  endfunction

  // peak rules
  typedef struct {
    int offset;
    int new_delay;
    bit off_peak;
    bit flat;
    bit clamped;
  } estimate_t;

  function automatic estimate_t estimate(input correlation_t c, input int current_delay);
    estimate_t result;
    longint denominator;
    longint difference;
    longint magnitude;
    int unclamped;
    result.off_peak = 0;
    result.flat = 0;
    result.clamped = 0;
    denominator = c.late - 2 * c.prompt + c.early;
    if (c.early > c.prompt && c.early >= c.late) begin
      result.offset = 64;
      result.off_peak = 1;
    end else if (c.late > c.prompt && c.late > c.early) begin
      result.offset = -64;
      result.off_peak = 1;
    end else if (denominator >= 0) begin
      result.offset = 0;
      result.flat = 1;
    end else begin
      difference = c.early - c.late;
      magnitude = (64 * (difference < 0 ? -difference : difference)) / (-2 * denominator);
      result.offset = difference < 0 ? -int'(magnitude) : int'(magnitude);
    end
    unclamped = current_delay - result.offset;
    if (unclamped < 0) begin
      result.new_delay = 0;
      result.clamped = 1;
    end else if (unclamped > MAX_DELAY) begin
      result.new_delay = MAX_DELAY;
      result.clamped = 1;
    end else begin
      result.new_delay = unclamped;
    end
    return result;
  endfunction

  function automatic int estimate_status_bits(input estimate_t e);
    return (e.off_peak ? EST_OFF_PEAK : 0) | (e.flat ? EST_FLAT : 0) | (e.clamped ? EST_CLAMPED : 0);
  endfunction

  // an update makes a record stale from 31 cycles before its capture start until the pass decides
  function automatic bit update_makes_stale(input int update_cycle, input int capture_start, input int decision);
    return update_cycle > capture_start - STALE_WINDOW_CYCLES && update_cycle < decision;
  endfunction

  // with est_auto and est_apply and no other update, a pass is stale after an applied pass among the two before it
  function automatic bit back_to_back_stale(input bit applied_one_before, input bit applied_two_before);
    return applied_one_before || applied_two_before;
  endfunction

  // register images of a delay
  function automatic int delay_register(input int delay);
    return ((delay & 63) << 4) | ((delay >> 6) & 15);
  endfunction

  function automatic int delay_from_register(input int value);
    return ((value & 15) << 6) | ((value >> 4) & 63);
  endfunction

endpackage
