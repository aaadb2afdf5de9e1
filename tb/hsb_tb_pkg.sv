`timescale 1ns/1ps

package hsb_tb_pkg;

  localparam int TOTAL_PAGES = 4096;
  localparam int DESCRIPTOR_COUNT = 4096;
  localparam int RESERVE_PAGES = 10;
  localparam int LINE_BITS = 512;

  localparam int CHAIN_LIVE = 0;
  localparam int CHAIN_MAYBE = 1;
  localparam int CHAIN_FREE = 2;

  localparam int PROFILE_LARGE = 0;
  localparam int PROFILE_MIXED = 1;
  localparam int PROFILE_SMALL = 2;
  localparam int PROFILE_EDGE = 3;

  function automatic longint unsigned random_step(inout longint unsigned state);
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545f4914f6cdd1d;
  endfunction

  function automatic int random_below(inout longint unsigned state, input int limit);
    longint unsigned value;
    value = random_step(state);
    if (limit <= 1)
      return 0;
    return int'((value >> 16) % longint'(limit));
  endfunction

  function automatic longint unsigned seed_state(input longint unsigned seed, input int stream);
    longint unsigned state;
    state = seed * 64'h9e3779b97f4a7c15 + longint'(stream) * 64'hd1b54a32d192ed03 + 64'h1234567;
    if (state == 0)
      state = 64'h1;
    void'(random_step(state));
    void'(random_step(state));
    return state;
  endfunction

  // smallest two's-complement width that holds x
  function automatic int llr_width(input int x);
    for (int width = 1; width < 8; width++)
      if (x >= -(1 << (width - 1)) && x <= (1 << (width - 1)) - 1)
        return width;
    return 8;
  endfunction

  function automatic int saturate(input int x);
    if (x > 127)
      return 127;
    if (x < -128)
      return -128;
    return x;
  endfunction

  function automatic int effective_width(input int width_max);
    if (width_max < 3)
      return 3;
    if (width_max > 6)
      return 6;
    return width_max;
  endfunction

  `include "hsb_tb_chain.svh"
  `include "hsb_tb_block.svh"
  `include "hsb_tb_descriptor.svh"

endpackage
