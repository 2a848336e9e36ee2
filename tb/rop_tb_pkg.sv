// Bench state used by every unit: random numbers, error reporting and the core clock count.
package rop_tb_pkg;

  localparam int ERROR_LIMIT = 10;

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;
  longint cycle = 0;
  int errors = 0;

  // RANDOM NUMBERS
  // A private generator keeps every run the same whatever the simulator seeds.
  function automatic void random_seed(int seed);
    random_state = rop_ref_pkg::mix64(64'(seed) + 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return random_word() % 100 < percent;
  endfunction

  // ERRORS
  function automatic void error(string text);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

endpackage
