package pst_tb_pkg;

  // edge count, raised just before each rising edge of clk
  longint cycle;

  real period_ns = 0.714;
  real drive_delay_ns = 0.14;

  int error_count;

  // a run ends at its first error unless +error_limit=N asks for more
  int error_limit = 1;

  // one stream per process, so that every simulator draws the same numbers in each
  localparam int STREAM_TEST = 0;
  localparam int STREAM_TAG_PIPES = 1;
  localparam int STREAM_CORES = 2;
  localparam int STREAM_DRAM = 3;
  localparam int STREAM_AXI_WRITE = 4;
  localparam int STREAM_AXI_READ = 5;
  longint unsigned random_state[6];

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void seed_random(longint unsigned seed);
    foreach (random_state[i]) begin
      random_state[i] = (seed + i) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (random_state[i] == 0) random_state[i] = 1;
    end
  endfunction

  // xorshift64
  function automatic int unsigned random_below(int unsigned bound, int stream = STREAM_TEST);
    longint unsigned state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    random_state[stream] = state;
    if (bound == 0) return 0;
    return int'(state % 64'(bound));
  endfunction

  function automatic int random_range(int low, int high, int stream = STREAM_TEST);
    return low + int'(random_below(high - low + 1, stream));
  endfunction

  function automatic bit random_percent(int percent, int stream = STREAM_TEST);
    return random_below(100, stream) < percent;
  endfunction

endpackage
