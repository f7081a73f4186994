// Reference encoder for the elmira_dsm testbench

`timescale 1ns/1ps

package elmira_dsm_ref_pkg;

  typedef struct {
    int s1;
    int s2;
    int s3;
    int s4;
    int y;
  } loop_state_t;

  localparam int BLOCK = 192;
  localparam int WARMUP = 48;
  localparam int JOB = WARMUP + BLOCK;
  localparam int MISMATCH_LIMIT = 2048;

  // 14-bit two's complement wrap
  function automatic int wrap14(int value);
    logic signed [13:0] narrow;
    narrow = value[13:0];
    return int'(narrow);
  endfunction

  function automatic int decide(int y);
    if (y >= 2048)
      return 3;
    if (y >= 0)
      return 1;
    if (y >= -2048)
      return -1;
    return -3;
  endfunction

  function automatic logic [1:0] level_code(int level);
    case (level)
      -3: return 2'b00;
      -1: return 2'b01;
      1: return 2'b10;
      default: return 2'b11;
    endcase
  endfunction

  function automatic int shift_floor(int value, int bits);
    return value >>> bits;
  endfunction

  function automatic int term1(int s);
    return shift_floor(s, 1) + shift_floor(s, 2) - shift_floor(s, 6);
  endfunction

  function automatic int term2(int s);
    return -(s * 2) - shift_floor(s, 4) - shift_floor(s, 5);
  endfunction

  // One loop cycle: x is the sample of this cycle, x_next the one after it
  function automatic loop_state_t loop_step(loop_state_t state, int x, int x_next, output int level);
    loop_state_t next;
    int v;

    v = decide(state.y);
    level = v;

    next.s1 = wrap14(state.s2 + term1(state.s1) + shift_floor(47 * x, 5) - 376 * v);
    next.s2 = wrap14(state.s3 + term2(state.s1) + shift_floor(-201 * x, 5) + 1608 * v);
    next.s3 = wrap14(state.s4 + term1(state.s1) + shift_floor(329 * x, 7) - 658 * v);
    next.s4 = wrap14(-state.s1 + shift_floor(-15 * x, 2) + 960 * v);
    next.y = wrap14(next.s1 + 4 * x_next);
    return next;
  endfunction

  function automatic int abs_int(int value);
    return (value < 0) ? -value : value;
  endfunction

  // State difference at an edge, taken modulo 2^14
  function automatic int state_distance(loop_state_t a, loop_state_t b);
    int largest;
    largest = abs_int(wrap14(a.s1 - b.s1));
    if (abs_int(wrap14(a.s2 - b.s2)) > largest)
      largest = abs_int(wrap14(a.s2 - b.s2));
    if (abs_int(wrap14(a.s3 - b.s3)) > largest)
      largest = abs_int(wrap14(a.s3 - b.s3));
    if (abs_int(wrap14(a.s4 - b.s4)) > largest)
      largest = abs_int(wrap14(a.s4 - b.s4));
    return largest;
  endfunction

  // Block-parallel encoder of one burst
  //
  // The stream grows one DFE word at a time. Blocks are encoded on request, in order,
  // and every slice keeps its own loop state and step count from the burst's clear.
  class burst_encoder;
    int slices;
    int zero_lead;

    int samples[$];
    logic [1:0] codes[];
    int blocks_done;

    loop_state_t state[];
    int steps[];

    loop_state_t warm_state[int];
    loop_state_t end_state[int];

    function new(int slices_in, int zero_lead_in);
      slices = slices_in;
      zero_lead = zero_lead_in;
      blocks_done = 0;
      state = new[slices];
      steps = new[slices];
      for (int k = 0; k < slices; k++) begin
        state[k] = '{0, 0, 0, 0, 0};
        steps[k] = 0;
      end
    endfunction

    function void push_word(logic [319:0] data, bit zero);
      for (int i = 0; i < 32; i++) begin
        logic signed [9:0] sample;
        sample = data[10 * i +: 10];
        samples.push_back(zero ? 0 : int'(sample));
      end
    endfunction

    function int sample_at(int index);
      if (index < 0 || index >= samples.size())
        return 0;
      return samples[index];
    endfunction

    // Input of slice k at its step n, counted from the clear
    function int slice_input(int k, int n);
      int lead;
      int offset;
      int round_cycles;
      int job_index;
      int position;

      lead = zero_lead + 12 * k;
      if (n < lead)
        return 0;
      offset = n - lead;
      round_cycles = 12 * slices;
      job_index = offset / round_cycles;
      position = offset % round_cycles;
      if (position >= JOB)
        return 0;
      return sample_at(BLOCK * (k + slices * job_index) - WARMUP + position);
    endfunction

    // Runs slice k up to the end of block b and stores its codes and edge states
    function void encode_block(int b);
      int k;
      int job_start;
      int level;

      k = b % slices;
      job_start = zero_lead + 12 * b;

      // The last step of the slice's previous job took its next sample from this job, which
      // may not have been pushed then, so y is formed again from the sample now in place.
      if (steps[k] > 0)
        state[k].y = wrap14(state[k].s1 + 4 * slice_input(k, steps[k]));

      while (steps[k] < job_start + JOB) begin
        int n;
        int position;
        n = steps[k];
        position = n - job_start;
        state[k] = loop_step(state[k], slice_input(k, n), slice_input(k, n + 1), level);
        steps[k] = n + 1;
        if (position >= WARMUP)
          codes[BLOCK * b + position - WARMUP] = level_code(level);
        if (position == WARMUP - 1)
          warm_state[b] = state[k];
        if (position == JOB - 1)
          end_state[b] = state[k];
      end
    endfunction

    function void encode_through(int last_block);
      while (blocks_done <= last_block) begin
        if (codes.size() < BLOCK * (blocks_done + 1))
          codes = new[BLOCK * (blocks_done + 64)](codes);
        encode_block(blocks_done);
        blocks_done++;
      end
    endfunction

    function logic [1:0] code_at(int index);
      encode_through(index / BLOCK);
      return codes[index];
    endfunction

    function logic [31:0] dac_word(int n);
      logic [31:0] word;
      for (int i = 0; i < 16; i++)
        word[2 * i +: 2] = code_at(16 * n + i);
      return word;
    endfunction

    // Edge b lies between blocks b and b+1
    function int edge_difference(int b);
      encode_through(b + 1);
      return state_distance(end_state[b], warm_state[b + 1]);
    endfunction

    function bit edge_mismatch(int b);
      return edge_difference(b) >= MISMATCH_LIMIT;
    endfunction
  endclass

endpackage
