package pst_tb_pkg;

  // edge count, raised just before each rising edge of clk
  longint cycle;

  real period_ns = 0.714;
  real drive_delay_ns = 0.14;

  int error_count;
  int error_limit = 25;

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void seed_random(longint unsigned seed);
    random_state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
    if (random_state == 0) random_state = 1;
  endfunction

  // xorshift64, so that every simulator draws the same numbers
  function automatic int unsigned random_below(int unsigned bound);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    if (bound == 0) return 0;
    return int'(random_state % bound);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

endpackage
