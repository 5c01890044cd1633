package rse_tb_pkg;

  int unsigned failures = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // xorshift, so that a run repeats exactly on RTL and netlists
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    if (percent >= 100)
      return 1'b1;
    if (percent <= 0)
      return 1'b0;
    return (random_word() % 100) < percent;
  endfunction

  // same formula as payload_byte in the reference model
  function automatic logic [7:0] payload_byte(input int unsigned seq, input int unsigned index);
    logic [31:0] x;
    x = (seq * 32'h9E37_79B1) ^ ((index + 1) * 32'h85EB_CA77);
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x[7:0];
  endfunction

  // completion flags from the case files
  localparam int FLAG_BYTES_AT_MOST = 1;
  localparam int FLAG_HOST_ERROR_ALLOWED = 2;

  // reset kinds, one bit each
  localparam int RESET_CLK = 1;
  localparam int RESET_CORE = 2;
  localparam int RESET_HOST = 4;
  localparam int RESET_APB = 8;

endpackage
