package dpe_bench_pkg;

  // counter-based random numbers, so that any sample index can be recomputed
  function automatic bit [63:0] mix64(input bit [63:0] value);
    bit [63:0] x;
    x = value + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  function automatic int unsigned next_random(ref bit [63:0] state);
    state = mix64(state);
    return state[63:32];
  endfunction

  function automatic int random_range(ref bit [63:0] state, input int low, input int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(next_random(state) % span);
  endfunction

  function automatic int noise_sample(input int seed, input int source, input int index, input int amplitude);
    bit [63:0] x;
    int unsigned span;
    x = mix64({seed[15:0], source[15:0], index});
    span = 2 * amplitude;
    return int'(x[47:16] % span) - amplitude;
  endfunction

  // raised-cosine pulse train of the deskew fixture
  function automatic real fixture_pulse(input real position, input int period, input real half_width, input real amplitude);
    real m;
    m = position - period * $floor(position / period + 0.5);
    if (m <= -half_width || m >= half_width)
      return 0.0;
    return amplitude * 0.5 * (1.0 + $cos(3.141592653589793 * m / half_width));
  endfunction

  // windowed-sinc fractional delay of 3 + phase/64 samples, gain/1024
  function automatic int fractional_tap(input int phase, input int tap, input int gain);
    real h[8];
    real sum;
    real x;
    sum = 0.0;
    for (int k = 0; k < 8; k++) begin
      x = k - 3.0 - phase / 64.0;
      if (x > -1.0e-9 && x < 1.0e-9)
        h[k] = 1.0;
      else
        h[k] = $sin(3.141592653589793 * x) / (3.141592653589793 * x);
      h[k] = h[k] * 0.5 * (1.0 + $cos(3.141592653589793 * x / 4.5));
      sum += h[k];
    end
    return int'($floor(gain * h[tap] / sum + 0.5));
  endfunction

endpackage
