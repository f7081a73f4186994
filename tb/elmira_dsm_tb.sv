// Self-checking top-level testbench of elmira_dsm

`timescale 1ns/1ps

module elmira_dsm_tb;
  import elmira_dsm_ref_pkg::*;

  // Interface constants
  localparam int SLICES = 20;
  localparam int WAKE = 8;
  localparam int LATENCY = 246;
  localparam int ZERO_LEAD = 2;
  localparam int COMPARE_OFFSET = 249;
  localparam int EVENT_DELAY = 16;
  localparam int RESET_MIN_CYCLES = 8;
  localparam logic [31:0] IDLE_WORD = 32'h9999_9999;
  localparam logic [31:0] ID_VALUE = 32'h454C_4D01;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PARAM = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_MISMATCH_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_MISMATCH_MAP = 12'h010;
  localparam logic [11:0] ADDR_GAP_COUNT = 12'h014;
  localparam logic [11:0] ADDR_BURST_COUNT = 12'h018;

  localparam int NEVER = 32'h7FFF_FFFF;

  // Ports
  logic clk_core;
  logic clk_dfe;
  logic pclk;
  logic scan_clk;
  logic rst_n;
  logic presetn;
  logic [319:0] dfe_data;
  logic dfe_valid;
  wire [31:0] dac_lane;
  wire dac_valid;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic tx_on;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  logic stray_core = 1'b0;
  logic stray_dfe = 1'b0;

  elmira_dsm dut (
    .clk_core(clk_core | stray_core),
    .clk_dfe(clk_dfe | stray_dfe),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .presetn(presetn),
    .dfe_data(dfe_data),
    .dfe_valid(dfe_valid),
    .dac_lane(dac_lane),
    .dac_valid(dac_valid),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tx_on(tx_on),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Error reporting
  int error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 40)
      $display("ERROR %0.1f ns edge %0d: %s", $realtime, cycle, message);
  endfunction

  // Clocks
  //
  // The edge counter is stepped in the same statement group that raises clk_core, so every
  // process woken by that edge reads its number, and the time of that edge with it. clk_dfe
  // rises on odd edges.
  //
  // While hold_clocks is set, both bench clocks stay low and the edge count stands still.
  real period_ns = 0.9411765;
  int cycle = 0;
  real cycle_ns = 0.0;
  real cycle_step_ns = 0.0;
  bit hold_clocks = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    clk_dfe = 1'b0;
    forever begin
      #(period_ns / 2.0);
      while (hold_clocks)
        #(period_ns);
      cycle = cycle + 1;
      cycle_step_ns = $realtime - cycle_ns;
      cycle_ns = $realtime;
      clk_core = 1'b1;
      clk_dfe = ~clk_dfe;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  int pclk_edges = 0;

  initial begin
    pclk = 1'b0;
    #3.217;
    forever begin
      pclk_edges = pclk_edges + 1;
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  function automatic bit is_dfe_edge(int edge_number);
    return edge_number[0];
  endfunction

  // First DFE edge at or after W cycles from the edge that registered tx_on high
  function automatic int first_word_edge(int rise);
    return is_dfe_edge(rise + WAKE) ? rise + WAKE : rise + WAKE + 1;
  endfunction

  // Test inputs held
  initial begin
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Sample source
  //
  // Every source is a function of the absolute sample number (32 per DFE edge), so the
  // waveform runs on through bursts, gaps and resets.
  typedef enum int {
    SOURCE_MULTITONE,
    SOURCE_STEP,
    SOURCE_FULL_SCALE,
    SOURCE_CONSTANT
  } source_t;

  source_t source = SOURCE_MULTITONE;
  int step_amplitude = 480;
  int step_length = 1632;
  int constant_value = 0;

  function automatic int hash32(int value);
    int h;
    h = value ^ 32'h5bd1_e995;
    h = h ^ (h << 13);
    h = h ^ (h >>> 17);
    h = h ^ (h << 5);
    h = h * 32'h2c1b_3c6d;
    h = h ^ (h >>> 15);
    return h;
  endfunction

  function automatic int clamp10(int value);
    if (value > 511)
      return 511;
    if (value < -512)
      return -512;
    return value;
  endfunction

  // Eight tones at 3.4 to 4.1 GHz, 100 MHz apart, with Newman phases. Every tone repeats
  // after 170 samples at 17 GS/s, and an amplitude of 96 gives a peak of 360 (-3 dBFS).
  function automatic int multitone_sample(longint index);
    real sum;
    real phase;
    sum = 0.0;
    for (int k = 0; k < 8; k++) begin
      phase = 2.0 * 3.14159265358979 * real'((34 + k) * (index % 170)) / 170.0
            + 3.14159265358979 * real'(k * k) / 8.0;
      sum = sum + 96.0 * $sin(phase);
    end
    return clamp10($rtoi(sum + ((sum >= 0.0) ? 0.5 : -0.5)));
  endfunction

  function automatic int source_sample(longint index);
    int segment;
    case (source)
      SOURCE_MULTITONE:
        return multitone_sample(index);
      SOURCE_STEP: begin
        segment = int'(index / longint'(step_length));
        return segment[0] ? -step_amplitude : step_amplitude;
      end
      SOURCE_FULL_SCALE: begin
        // square waves of three periods and both rails
        segment = int'((index / 768) % 5);
        case (segment)
          0: return ((index / 12) % 2 == 0) ? 511 : -512;
          1: return ((index / 40) % 2 == 0) ? 511 : -512;
          2: return 511;
          3: return ((index / 5) % 2 == 0) ? 511 : -512;
          default: return -512;
        endcase
      end
      default:
        return constant_value;
    endcase
  endfunction

  function automatic logic [319:0] source_word(int edge_number);
    logic [319:0] word;
    longint base;
    int word_number;
    int value;
    word_number = edge_number / 2;
    base = 32 * longint'(word_number);
    for (int i = 0; i < 32; i++) begin
      value = source_sample(base + longint'(i));
      word[10 * i +: 10] = value[9:0];
    end
    return word;
  endfunction

  // DFE driver
  //
  // A word is driven half a clk_core cycle after the DFE edge before the one that samples it.
  // Gaps put random data on the bus, so a design that ignores dfe_valid shows up in the codes.
  int gap_per_256 = 0;
  int gap_seed = 7;
  bit gap_forced[int];
  bit valid_forced_high = 1'b0;
  bit dfe_quiet = 1'b0;

  function automatic bit gap_at(int edge_number);
    int h;
    if (gap_forced.exists(edge_number))
      return gap_forced[edge_number];
    if (valid_forced_high || gap_per_256 == 0)
      return 1'b0;
    h = hash32(edge_number * 7 + gap_seed);
    return (h & 255) < gap_per_256;
  endfunction

  always @(negedge clk_core) begin
    if (clk_dfe) begin
      if (dfe_quiet) begin
        dfe_valid <= 1'b0;
      end else if (gap_at(cycle + 2)) begin
        dfe_valid <= 1'b0;
        dfe_data <= {5{hash32(cycle), hash32(cycle + 1)}};
      end else begin
        dfe_valid <= 1'b1;
        dfe_data <= source_word(cycle + 2);
      end
    end
  end

  // Counter events and their clears
  //
  // Events reach the counters up to EVENT_DELAY cycles after the edge that made them, and an
  // APB clear or read acts somewhere inside its access, so each event is judged against the
  // edge windows of the clears and of the read: sure, impossible or possible.
  typedef enum int {
    COUNT_MISMATCH,
    COUNT_GAP,
    COUNT_BURST
  } counter_t;

  typedef struct {
    counter_t counter;
    int edge_number;
    int slice;
    bit certain;
  } counter_event_t;

  localparam int CLEARS_MAP = 3;

  typedef struct {
    int low;
    int high;
    bit [3:0] counters;
    logic [31:0] map_bits;
  } clear_t;

  counter_event_t counter_events[$];
  clear_t clears[$];

  function automatic void add_event(counter_t counter, int edge_number, int slice, bit certain);
    counter_event_t item;
    item.counter = counter;
    item.edge_number = edge_number;
    item.slice = slice;
    item.certain = certain;
    counter_events.push_back(item);
  endfunction

  function automatic void add_clear(int low, int high, bit [3:0] counters, logic [31:0] map_bits);
    clear_t item;
    item.low = low;
    item.high = high;
    item.counters = counters;
    item.map_bits = map_bits;
    clears.push_back(item);
  endfunction

  // Events still on their way to the counters when rst_n asserts may be lost
  function automatic void doubt_events_before(int edge_number);
    foreach (counter_events[i])
      if (counter_events[i].edge_number + EVENT_DELAY >= edge_number)
        counter_events[i].certain = 1'b0;
  endfunction

  // 0: surely gone, 1: possibly kept, 2: surely kept
  function automatic int event_kept(counter_event_t item, bit is_map, int map_bit, int read_low, int read_high);
    int earliest;
    int latest;
    earliest = item.edge_number;
    latest = item.edge_number + EVENT_DELAY;
    if (earliest > read_high)
      return 0;
    for (int i = clears.size() - 1; i >= 0; i--) begin
      bit applies;
      if (is_map)
        applies = clears[i].counters[CLEARS_MAP] && clears[i].map_bits[map_bit];
      else
        applies = clears[i].counters[item.counter];
      if (applies) begin
        if (latest < clears[i].low)
          return 0;
        if (earliest < clears[i].high)
          return 1;
        break;
      end
    end
    if (latest >= read_low)
      return 1;
    return item.certain ? 2 : 1;
  endfunction

  function automatic void expected_count(counter_t counter, int read_low, int read_high, output int low, output int high);
    low = 0;
    high = 0;
    foreach (counter_events[i]) begin
      int kept;
      if (counter_events[i].counter != counter)
        continue;
      kept = event_kept(counter_events[i], 1'b0, 0, read_low, read_high);
      if (kept == 2)
        low++;
      if (kept >= 1)
        high++;
    end
  endfunction

  function automatic void expected_map(int read_low, int read_high, output logic [31:0] sure, output logic [31:0] possible);
    sure = '0;
    possible = '0;
    foreach (counter_events[i]) begin
      int kept;
      if (counter_events[i].counter != COUNT_MISMATCH)
        continue;
      kept = event_kept(counter_events[i], 1'b1, counter_events[i].slice, read_low, read_high);
      if (kept == 2)
        sure[counter_events[i].slice] = 1'b1;
      if (kept >= 1)
        possible[counter_events[i].slice] = 1'b1;
    end
  endfunction

  // Expected controller
  //
  // Follows the burst rules edge by edge from tx_on, rst_n and the DFE words, builds the
  // sample stream of the burst and gives the edges at which dac_valid must rise and fall.
  typedef enum int {
    CTL_RESET,
    CTL_LEAVING,
    CTL_OFF,
    CTL_WAKE,
    CTL_RUN,
    CTL_DRAIN
  } control_t;

  control_t control = CTL_RESET;
  int reset_low_edges = 0;
  int look_from = NEVER;

  bit burst_live = 1'b0;
  int burst_number = 0;
  int burst_t0;
  int burst_a;
  int burst_e0;
  int burst_t1;
  int burst_end;
  int burst_words;
  int burst_gaps;
  int burst_restarts;
  int burst_real_words;
  burst_encoder encoder;

  logic [31:0] dac_words[$];
  int dac_first_edge;
  int latency_seen = -1;
  int latency_worst = -1;
  int codes_checked = 0;
  int words_compared = 0;
  int code_use[4];
  int mismatches_predicted = 0;
  int edges_predicted = 0;
  bit last_edge_mismatch = 1'b0;
  bit next_edge_mismatch = 1'b0;

  function automatic void open_burst(int t0);
    burst_live = 1'b1;
    burst_number++;
    burst_t0 = t0;
    burst_a = t0 + WAKE;
    burst_e0 = is_dfe_edge(burst_a) ? burst_a : burst_a + 1;
    burst_t1 = NEVER;
    burst_end = NEVER;
    burst_words = 0;
    burst_gaps = 0;
    burst_restarts = 0;
    burst_real_words = 0;
    dac_first_edge = NEVER;
    dac_words.delete();
    encoder = new(SLICES, ZERO_LEAD);
    add_event(COUNT_BURST, t0, 0, 1'b1);
  endfunction

  // A restart in DRAIN of a burst that accepted no word begins its stream afresh
  function automatic void restart_stream(int t2);
    burst_e0 = first_word_edge(t2);
    burst_words = 0;
    dac_first_edge = NEVER;
    dac_words.delete();
    encoder = new(SLICES, ZERO_LEAD);
  endfunction

  // Compares every shown DAC word and turns the burst's edge compares into counter events
  function automatic void close_burst(int aborted_at);
    int last_compare;
    int mismatch_here;
    if (!burst_live)
      return;
    burst_live = 1'b0;

    for (int n = 0; n < dac_words.size(); n++) begin
      logic [31:0] expected;
      expected = encoder.dac_word(n);
      words_compared++;
      if (dac_words[n] !== expected) begin
        fail($sformatf("burst %0d DAC word %0d (edge %0d): got %08h, expected %08h",
                       burst_number, n, burst_e0 + LATENCY + n, dac_words[n], expected));
      end else begin
        codes_checked += 16;
      end
      for (int i = 0; i < 16; i++)
        code_use[dac_words[n][2 * i +: 2]]++;
    end

    // the datapath returns to idle on the end edge, so its compare is not counted
    last_compare = ((aborted_at == NEVER) ? burst_end : aborted_at) - 1;
    mismatch_here = 0;
    last_edge_mismatch = 1'b0;
    for (int b = 0; burst_e0 + COMPARE_OFFSET + 12 * b <= last_compare; b++) begin
      int compare_edge;
      compare_edge = burst_e0 + COMPARE_OFFSET + 12 * b;
      edges_predicted++;
      last_edge_mismatch = encoder.edge_mismatch(b);
      next_edge_mismatch = encoder.edge_mismatch(b + 1);
      if (encoder.edge_mismatch(b)) begin
        bit certain;
        certain = (aborted_at == NEVER) || (compare_edge + EVENT_DELAY < aborted_at);
        add_event(COUNT_MISMATCH, compare_edge, b % SLICES, certain);
        mismatch_here++;
      end
    end
    mismatches_predicted += mismatch_here;
    $display("burst %0d: t0 %0d e0 %0d t1 %0d end %0d abort %0d, %0d words (%0d real, %0d gaps), %0d DAC words, %0d predicted mismatches",
             burst_number, burst_t0, burst_e0, burst_t1, burst_end, aborted_at, burst_words,
             burst_real_words, burst_gaps, dac_words.size(), mismatch_here);
  endfunction

  always @(posedge clk_core) begin
    // resets
    if (!rst_n) begin
      if (reset_low_edges == 0) begin
        close_burst(cycle);
        doubt_events_before(cycle);
      end
      reset_low_edges++;
      control = CTL_RESET;
    end else begin
      reset_low_edges = 0;
      if (control == CTL_RESET) begin
        control = CTL_LEAVING;
        look_from = (is_dfe_edge(cycle) ? cycle : cycle + 1) + 2;
      end
    end

    if (control == CTL_LEAVING && cycle >= look_from)
      control = CTL_OFF;

    // burst end
    if (control == CTL_DRAIN && cycle == burst_end) begin
      close_burst(NEVER);
      control = CTL_OFF;
    end

    // tx_on
    case (control)
      CTL_OFF:
        if (tx_on) begin
          open_burst(cycle);
          control = CTL_WAKE;
        end
      CTL_WAKE:
        if (cycle == burst_a)
          control = CTL_RUN;
      CTL_DRAIN:
        if (tx_on) begin
          if (burst_real_words == 0)
            restart_stream(cycle);
          burst_a = cycle + WAKE;
          burst_end = NEVER;
          burst_restarts++;
          control = CTL_WAKE;
        end
      default: ;
    endcase

    if (control == CTL_RUN && !tx_on) begin
      burst_t1 = cycle;
      burst_end = cycle + LATENCY + 1;
      control = CTL_DRAIN;
    end

    // sample stream
    if (burst_live && is_dfe_edge(cycle) && cycle >= burst_e0 && control != CTL_RESET) begin
      bit real_word;
      real_word = (control == CTL_RUN);
      if (real_word && !dfe_valid) begin
        burst_gaps++;
        add_event(COUNT_GAP, cycle, 0, 1'b1);
      end
      if (real_word)
        burst_real_words++;
      encoder.push_word(dfe_data, !(real_word && dfe_valid));
      burst_words++;
    end
  end

  // DAC monitor
  //
  // Outputs are read half a cycle after the edge that launched them.
  bit monitor_on = 1'b0;

  always @(negedge clk_core) begin
    bit expect_valid;
    bit free_cycle;

    if (control == CTL_RESET && reset_low_edges >= 2)
      monitor_on = 1'b1;

    // a burst without a real word shows nothing
    expect_valid = burst_live && burst_real_words > 0 && burst_e0 + LATENCY <= cycle && cycle < burst_end;
    free_cycle = (control == CTL_RESET && reset_low_edges == 1);

    if (monitor_on && !free_cycle) begin
      if (dac_valid !== expect_valid)
        fail($sformatf("dac_valid %0b, expected %0b (burst %0d, e0 %0d, end %0d)",
                       dac_valid, expect_valid, burst_number, burst_e0, burst_end));
      if (dac_valid === 1'b1 && burst_live) begin
        if (dac_first_edge == NEVER) begin
          dac_first_edge = cycle;
          latency_seen = cycle - burst_e0;
          if (latency_seen > latency_worst)
            latency_worst = latency_seen;
        end
        dac_words.push_back(dac_lane);
      end
      if (dac_valid !== 1'b1 && dac_lane !== IDLE_WORD)
        fail($sformatf("dac_lane %08h with dac_valid low, expected the idle code", dac_lane));
    end
  end

  // APB master
  //
  // Outputs of the port are read at the falling pclk edge, which holds the value that the
  // next rising edge samples.
  logic ready_seen;
  logic error_seen;
  logic [31:0] read_seen;
  int presetn_low_edges = 0;

  always @(posedge pclk) begin
    if (!presetn)
      presetn_low_edges++;
    else
      presetn_low_edges = 0;
  end

  always @(negedge pclk) begin
    ready_seen = apb_pready;
    error_seen = apb_pslverr;
    read_seen = apb_prdata;
    if (!presetn && presetn_low_edges > 0 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail($sformatf("apb_pready %0b apb_pslverr %0b while presetn is low", apb_pready, apb_pslverr));
  end

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  typedef struct {
    logic [31:0] data;
    bit error;
    int waits;
    int core_low;
    int core_high;
    int setup_edge;
  } apb_result_t;

  // The setup phase is sampled at the next pclk edge, and core_low is taken there because the
  // access can't act earlier. hold_through_reset keeps the access phase while presetn is low,
  // as a master outside the APB reset would.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output apb_result_t result, input bit hold_through_reset = 1'b0);
    result.waits = 0;
    result.error = 1'b0;
    result.data = '0;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    result.setup_edge = pclk_edges;
    result.core_low = cycle;
    #1.0;
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn && !hold_through_reset) begin
        result.error = 1'b1;
        result.waits = -1;
        break;
      end
      if (presetn && ready_seen === 1'b1)
        break;
      result.waits++;
      if (result.waits > 400) begin
        fail($sformatf("APB access to %03h never ended", address));
        break;
      end
    end
    result.core_high = cycle + 1;
    if (result.waits >= 0) begin
      result.error = error_seen;
      result.data = read_seen;
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output apb_result_t result);
    apb_access(1'b0, address, 32'h0, result);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output apb_result_t result);
    apb_access(1'b1, address, data, result);
  endtask

  // A mapped access with both domains running ends without error in 1 to 4 wait states
  task automatic expect_normal(apb_result_t result, string what);
    if (result.error)
      fail($sformatf("%s ended with apb_pslverr", what));
    if (result.waits < 1 || result.waits > 4)
      fail($sformatf("%s took %0d wait states, expected 1 to 4", what, result.waits));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    apb_result_t result;
    apb_read(address, result);
    expect_normal(result, what);
    if (!result.error && (result.data & mask) !== (expected & mask))
      fail($sformatf("%s read %08h, expected %08h under mask %08h", what, result.data, expected, mask));
  endtask

  task automatic expect_refused(bit write, logic [11:0] address, string what);
    apb_result_t result;
    apb_access(write, address, 32'hFFFF_FFFF, result);
    if (!result.error)
      fail($sformatf("%s ended without apb_pslverr", what));
    if (result.waits != 0)
      fail($sformatf("%s took %0d wait states, expected none", what, result.waits));
  endtask

  // Clears: a write acts somewhere between its setup phase and its last cycle
  task automatic clear_counter(logic [11:0] address, logic [31:0] data);
    apb_result_t result;
    bit [3:0] counters;
    logic [31:0] map_bits;
    apb_write(address, data, result);
    expect_normal(result, $sformatf("clear at %03h", address));
    counters = '0;
    map_bits = '0;
    case (address)
      ADDR_MISMATCH_COUNT: counters[COUNT_MISMATCH] = 1'b1;
      ADDR_GAP_COUNT: counters[COUNT_GAP] = 1'b1;
      ADDR_BURST_COUNT: counters[COUNT_BURST] = 1'b1;
      default: begin
        counters[CLEARS_MAP] = 1'b1;
        map_bits = data;
      end
    endcase
    if (!result.error)
      add_clear(result.core_low, result.core_high, counters, map_bits);
  endtask

  // Reads every counter and the map and holds them to the event record
  task automatic check_counters(string where, bit must_be_exact = 1'b1);
    apb_result_t result;
    int low;
    int high;
    logic [31:0] sure;
    logic [31:0] possible;
    logic [11:0] addresses[3] = '{ADDR_MISMATCH_COUNT, ADDR_GAP_COUNT, ADDR_BURST_COUNT};
    counter_t kinds[3] = '{COUNT_MISMATCH, COUNT_GAP, COUNT_BURST};
    string names[3] = '{"MISMATCH_COUNT", "GAP_COUNT", "BURST_COUNT"};

    if (burst_live && burst_e0 + COMPARE_OFFSET <= cycle + 400)
      fail($sformatf("%s: counters read while edge compares of a live burst are unknown", where));

    for (int i = 0; i < 3; i++) begin
      apb_read(addresses[i], result);
      expect_normal(result, $sformatf("%s: %s read", where, names[i]));
      expected_count(kinds[i], result.core_low, result.core_high, low, high);
      low = (low > 16'hFFFF) ? 16'hFFFF : low;
      high = (high > 16'hFFFF) ? 16'hFFFF : high;
      if (must_be_exact && low != high)
        fail($sformatf("%s: %s not predictable (%0d to %0d)", where, names[i], low, high));
      if (result.data[31:16] !== 16'h0 || int'(result.data[15:0]) < low || int'(result.data[15:0]) > high)
        fail($sformatf("%s: %s is %0d, expected %0d to %0d", where, names[i], result.data, low, high));
      else
        $display("%s: %s %0d (expected %0d to %0d)", where, names[i], result.data, low, high);
    end

    apb_read(ADDR_MISMATCH_MAP, result);
    expect_normal(result, $sformatf("%s: MISMATCH_MAP read", where));
    expected_map(result.core_low, result.core_high, sure, possible);
    if (must_be_exact && sure != possible)
      fail($sformatf("%s: MISMATCH_MAP not predictable (%05h to %05h)", where, sure, possible));
    if ((result.data & sure) != sure || (result.data & ~possible) != 0)
      fail($sformatf("%s: MISMATCH_MAP is %08h, expected at least %08h and at most %08h",
                     where, result.data, sure, possible));
    else
      $display("%s: MISMATCH_MAP %05h (expected %05h to %05h)", where, result.data, sure, possible);
  endtask

  // Reads GAP_COUNT or BURST_COUNT alone, which is also known inside a burst
  task automatic check_counter(counter_t kind, string where);
    apb_result_t result;
    int low;
    int high;
    logic [11:0] address;
    address = (kind == COUNT_GAP) ? ADDR_GAP_COUNT : ADDR_BURST_COUNT;
    apb_read(address, result);
    expect_normal(result, $sformatf("%s: counter read", where));
    expected_count(kind, result.core_low, result.core_high, low, high);
    if (low != high)
      fail($sformatf("%s: counter not predictable (%0d to %0d)", where, low, high));
    if (result.data !== 32'(low))
      fail($sformatf("%s: counter at %03h is %0d, expected %0d", where, address, result.data, low));
    else
      $display("%s: counter at %03h %0d", where, address, result.data);
  endtask

  // Called on a pclk edge: the first read whose setup phase is sampled on or after the given edge
  task automatic check_counter_from(counter_t kind, int edge_number, string where);
    while (cycle + int'(20.0 / period_ns) < edge_number)
      @(posedge pclk);
    check_counter(kind, where);
  endtask

  task automatic check_status(logic [1:0] state, bit tx, bit valid, logic [5:0] gates, string where);
    read_expect(ADDR_STATUS, 32'hFFFF_FFFF, {18'h0, gates, 4'h0, valid, tx, state}, $sformatf("%s: STATUS", where));
  endtask

  // Sequencing tasks
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Returns in the half cycle before the given edge, so what is driven now is sampled there
  task automatic before_edge(int edge_number);
    @(negedge clk_core);
    if (cycle >= edge_number)
      fail($sformatf("test sequence late for edge %0d", edge_number));
    while (cycle < edge_number - 1)
      @(negedge clk_core);
  endtask

  task automatic wait_off(int margin);
    while (control != CTL_OFF || burst_live)
      @(negedge clk_core);
    core_cycles(margin);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  // Stray functional clocks in test mode
  //
  // test_mode is switched only while clk_core, clk_dfe and pclk are low (scan_clk always is), so
  // the switch makes no edge. The stray clk_core and clk_dfe edges come with new tx_on and DFE
  // inputs. The design must hold its outputs and then go on as if no time had passed.
  task automatic hold_in_test_mode(int stray_cycles);
    logic tx_held;
    logic [319:0] data_held;
    logic valid_held;
    logic [31:0] lane_held;
    logic dac_valid_held;

    @(negedge clk_core);
    if (clk_dfe)
      @(negedge clk_core);
    hold_clocks = 1'b1;
    tx_held = tx_on;
    data_held = dfe_data;
    valid_held = dfe_valid;
    lane_held = dac_lane;
    dac_valid_held = dac_valid;
    @(negedge pclk);
    #0.5;
    test_mode = 1'b1;
    #1.0;

    for (int i = 0; i < stray_cycles; i++) begin
      stray_core = 1'b1;
      stray_dfe = (i % 2 == 0);
      #(period_ns / 2.0);
      stray_core = 1'b0;
      tx_on = (hash32(i + 3 * stray_cycles) & 3) != 0;
      if (i % 2 == 0) begin
        dfe_valid = (hash32(i + 11) & 1) != 0;
        dfe_data = {10{hash32(i + 5 * stray_cycles)}};
      end
      #(period_ns / 2.0);
      if (dac_lane !== lane_held || dac_valid !== dac_valid_held)
        fail($sformatf("dac_lane %08h dac_valid %0b changed in test mode with scan_clk stopped",
                       dac_lane, dac_valid));
    end
    stray_dfe = 1'b0;

    tx_on = tx_held;
    dfe_data = data_held;
    dfe_valid = valid_held;
    @(negedge pclk);
    #0.5;
    test_mode = 1'b0;
    #0.5;
    hold_clocks = 1'b0;
  endtask

  // Both resets fall just after time zero, so their asynchronous assertion is an event
  task automatic power_on();
    rst_n = 1'b1;
    presetn = 1'b1;
    tx_on = 1'b0;
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    dfe_valid = 1'b0;
    dfe_data = '0;
    core_cycles(12);
    wait_pclk(3);
    #2.3;
    presetn = 1'b1;
    core_cycles(10);
    #0.13;
    rst_n = 1'b1;
    // the pclk side may see rst_n late for four pclk cycles
    wait_pclk(6);
  endtask

  task automatic check_identity();
    read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    read_expect(ADDR_PARAM, 32'hFFFF_FFFF, {6'h0, 10'(LATENCY), 8'(WAKE), 8'(SLICES)}, "PARAM");
  endtask

  // Runs

  real full_start_ns = 0.0;
  real full_end_ns = 0.0;
  int window_from = NEVER;
  int window_to = NEVER;
  int window_valid = 0;

  always @(negedge clk_core)
    if (dac_valid === 1'b1 && cycle >= window_from && cycle < window_to)
      window_valid++;

  task automatic start_tx();
    @(negedge clk_core);
    tx_on = 1'b1;
  endtask

  task automatic stop_tx();
    @(negedge clk_core);
    tx_on = 1'b0;
  endtask

  task automatic wait_dac();
    while (!(burst_live && dac_first_edge != NEVER))
      @(negedge clk_core);
  endtask

  // Sustained multitone, then a gated receive slot for the power windows
  task automatic run_workload();
    real throughput;

    source = SOURCE_MULTITONE;
    check_identity();
    check_status(2'd0, 1'b0, 1'b0, 6'h00, "before the burst");

    start_tx();
    wait_dac();
    core_cycles(60);
    check_status(2'd2, 1'b1, 1'b1, 6'h3F, "in RUN");

    full_start_ns = $realtime;
    window_from = cycle + 1;
    core_cycles(2000);
    full_end_ns = $realtime;
    window_to = cycle + 1;

    stop_tx();
    core_cycles(16);
    check_status(2'd3, 1'b0, 1'b1, 6'h3F, "in DRAIN");
    wait_off(40);
    dfe_quiet = 1'b1;
    check_status(2'd0, 1'b0, 1'b0, 6'h00, "after the burst");
    check_counters("after the burst");

    begin
      real gated_start_ns;
      gated_start_ns = $realtime;
      core_cycles(1000);
      $display("FIGURE gated_start_ns %0.1f", gated_start_ns);
      $display("FIGURE gated_end_ns %0.1f", $realtime);
    end

    throughput = 16.0 * real'(window_valid) / real'(window_to - window_from);
    $display("FIGURE full_load_start_ns %0.1f", full_start_ns);
    $display("FIGURE full_load_end_ns %0.1f", full_end_ns);
    $display("FIGURE throughput_samples_per_cycle %0.3f", throughput);
    if (throughput < 16.0)
      fail($sformatf("throughput %0.3f samples per cycle, expected 16", throughput));
  endtask

  // DFE valid gaps, at the first and last real word too, and a GAP_COUNT clear
  task automatic run_gaps();
    int t0;
    int e0;
    int t1;

    source = SOURCE_MULTITONE;
    gap_per_256 = 40;
    before_edge(cycle + 20);
    tx_on = 1'b1;
    t0 = cycle + 1;
    e0 = first_word_edge(t0);
    gap_forced[e0] = 1'b1;
    gap_forced[e0 - 2] = 1'b1;
    for (int j = 30; j < 42; j++)
      gap_forced[e0 + 2 * j] = 1'b1;
    @(posedge pclk);
    check_counter_from(COUNT_BURST, t0 + EVENT_DELAY + 1, "burst start");

    wait_dac();
    core_cycles(200);

    // quiet window around the clear
    valid_forced_high = 1'b1;
    core_cycles(24);
    clear_counter(ADDR_GAP_COUNT, 32'hFFFF_FFFF);
    core_cycles(24);

    // a lone gap must be counted when the read starts
    begin
      int lone;
      @(posedge pclk);
      lone = is_dfe_edge(cycle + 3) ? cycle + 3 : cycle + 4;
      gap_forced[lone] = 1'b1;
      check_counter_from(COUNT_GAP, lone + EVENT_DELAY + 1, "lone gap");
    end
    core_cycles(24);
    valid_forced_high = 1'b0;
    core_cycles(300);

    // the last real word is a gap, the drain words too but uncounted
    @(negedge clk_core);
    while (!is_dfe_edge(cycle))
      @(negedge clk_core);
    gap_forced[cycle + 4] = 1'b1;
    gap_forced[cycle + 6] = 1'b1;
    gap_forced[cycle + 8] = 1'b1;
    before_edge(cycle + 5);
    tx_on = 1'b0;
    t1 = cycle + 1;
    wait_off(40);
    if (burst_t1 != t1)
      fail($sformatf("expected controller saw t1 at %0d, driven for %0d", burst_t1, t1));
    check_counters("after the gap burst");

    // a burst that is all gaps
    gap_per_256 = 256;
    start_tx();
    core_cycles(120);
    stop_tx();
    wait_off(20);
    gap_per_256 = 0;
    check_counters("after the empty burst");
  endtask

  // Receive slots shorter than, equal to and longer than the drain, and tx_on in WAKE
  task automatic run_tdd();
    int drain_end;

    source = SOURCE_MULTITONE;
    gap_per_256 = 8;

    start_tx();
    wait_dac();
    core_cycles(150);

    // slot well inside the drain
    stop_tx();
    core_cycles(60);
    start_tx();
    core_cycles(300);
    if (burst_restarts != 1)
      fail("rise during DRAIN was not taken as a restart");

    // slot ending on the last edge of the drain
    stop_tx();
    @(negedge clk_core);
    drain_end = burst_end;
    before_edge(drain_end - 1);
    tx_on = 1'b1;
    core_cycles(300);
    check_status(2'd2, 1'b1, 1'b1, 6'h3F, "after two restarts");

    // slot ending exactly at the drain end, which starts a new burst
    stop_tx();
    @(negedge clk_core);
    drain_end = burst_end;
    before_edge(drain_end);
    tx_on = 1'b1;
    @(negedge clk_core);
    if (burst_t0 != drain_end)
      fail($sformatf("burst did not restart at the drain end %0d", drain_end));
    wait_dac();
    core_cycles(200);

    // slot longer than the drain
    stop_tx();
    wait_off(150);
    start_tx();
    wait_dac();
    core_cycles(100);
    stop_tx();
    wait_off(30);

    // tx_on drops during WAKE and is high again at a
    before_edge(cycle + 3);
    tx_on = 1'b1;
    core_cycles(3);
    tx_on = 1'b0;
    core_cycles(3);
    tx_on = 1'b1;
    wait_dac();
    core_cycles(60);
    stop_tx();
    wait_off(30);

    // tx_on drops during WAKE and stays low, with t0 on either parity
    for (int parity = 0; parity < 2; parity++) begin
      @(negedge clk_core);
      if (cycle % 2 == parity)
        @(negedge clk_core);
      tx_on = 1'b1;
      core_cycles(3);
      tx_on = 1'b0;
      core_cycles(WAKE + LATENCY + 40);
      if (control != CTL_OFF || burst_live)
        fail("burst without a real word did not end");
    end

    // no word before DRAIN, then a rise in DRAIN: a fresh stream that BURST_COUNT skips
    start_tx();
    core_cycles(3);
    tx_on = 1'b0;
    core_cycles(WAKE + 40);
    tx_on = 1'b1;
    wait_dac();
    core_cycles(80);
    stop_tx();
    wait_off(30);

    // one real word
    begin
      int t0;
      int e0;
      before_edge(cycle + 3);
      tx_on = 1'b1;
      t0 = cycle + 1;
      e0 = first_word_edge(t0);
      before_edge(e0 + 1);
      tx_on = 1'b0;
      wait_off(30);
    end

    gap_per_256 = 0;
    check_status(2'd0, 1'b0, 1'b0, 6'h00, "after the bursts");
    check_counters("after the bursts");
  endtask

  // DRAIN ending on every phase of the frame, counters checked after each
  //
  // Each burst runs on a constant level that the reference shows to mismatch on the last edge
  // compared before the gates close and on the first edge after, so a pulse counted late or
  // held behind a closed gate changes the count.
  function automatic bit ends_on_mismatches(int span, int gap_word);
    burst_encoder trial;
    int last;
    trial = new(SLICES, ZERO_LEAD);
    for (int w = 0; 2 * w < span; w++)
      trial.push_word(source_word(0), w == gap_word);
    last = (span + LATENCY - COMPARE_OFFSET) / 12;
    return trial.edge_mismatch(last) && trial.edge_mismatch(last + 1);
  endfunction

  task automatic run_drain_phase();
    source = SOURCE_CONSTANT;
    for (int j = 0; j < 12; j++) begin
      int t0;
      int e0;
      int span;
      int gap_word;
      span = 92 + j;
      gap_word = 45 + (j + 1) / 2;
      constant_value = -300;
      while (constant_value < 300 && !ends_on_mismatches(span, gap_word))
        constant_value += 7;
      if (constant_value >= 300)
        fail($sformatf("no level found for drain %0d", j));

      before_edge(cycle + 3);
      tx_on = 1'b1;
      t0 = cycle + 1;
      e0 = first_word_edge(t0);
      gap_forced[e0 + 2 * gap_word] = 1'b1;
      before_edge(e0 + span);
      tx_on = 1'b0;
      wait_off(60);
      $display("drain %0d at level %0d: ends in frame phase %0d, last compare %0d cycles before the end, mismatch on it %0b, on the next %0b",
               j, constant_value, (burst_end - burst_e0 - 3) % 12, (burst_end - 1 - burst_e0 - COMPARE_OFFSET) % 12 + 1,
               last_edge_mismatch, next_edge_mismatch);
      if (!last_edge_mismatch || !next_edge_mismatch)
        fail($sformatf("drain %0d did not end on the planned mismatches", j));
      check_counters($sformatf("after drain %0d", j));
      if (j % 3 == 2) begin
        clear_counter(ADDR_MISMATCH_COUNT, 32'h0);
        clear_counter(ADDR_MISMATCH_MAP, 32'hFFFF_FFFF);
      end
    end
  endtask

  // rst_n alone: in mid-traffic with an access in flight, access after release, short pulse, in OFF
  task automatic run_reset_core();
    apb_result_t result;
    int release_edge;

    source = SOURCE_MULTITONE;
    check_identity();

    start_tx();
    before_edge(cycle + 40);
    for (int j = 0; j < 6; j++)
      gap_forced[cycle + 1 + 4 * j] = 1'b1;
    wait_dac();
    core_cycles(100);

    // access in flight: a clear whose request is cut by the reset
    fork
      begin
        apb_write(ADDR_GAP_COUNT, 32'h0, result);
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #0.3;
        rst_n = 1'b0;
        core_cycles(60);
        #0.21;
        rst_n = 1'b1;
        release_edge = cycle;
      end
    join
    if (!result.error)
      fail("access in flight at rst_n ended without apb_pslverr");
    if (result.core_high <= release_edge)
      fail("access in flight at rst_n ended before the core side left reset");

    // the burst restarts from Rd + 2 with tx_on held high
    wait_dac();
    core_cycles(40);

    // long reset: refused access while the pclk side sees it, then one in its first cycle after
    #0.37;
    rst_n = 1'b0;
    wait_pclk(3);
    expect_refused(1'b0, ADDR_ID, "read while rst_n is low");
    expect_refused(1'b1, ADDR_GAP_COUNT, "clear while rst_n is low");
    fork
      begin
        apb_write(ADDR_MISMATCH_COUNT, 32'h0, result);
      end
      begin
        @(posedge pclk);
        #0.5;
        rst_n = 1'b1;
      end
    join
    $display("access in the first pclk cycle after rst_n: %s", result.error ? "apb_pslverr" : "performed");
    if (!result.error)
      add_clear(result.core_low, result.core_high, 4'b0001, '0);
    wait_pclk(5);
    read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after rst_n");

    wait_dac();
    before_edge(cycle + 30);
    gap_forced[cycle + 2] = 1'b1;
    gap_forced[cycle + 6] = 1'b1;
    core_cycles(200);

    // pulse shorter than a pclk period during a clear
    fork
      begin
        apb_write(ADDR_GAP_COUNT, 32'h0, result);
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #0.3;
        rst_n = 1'b0;
        #((RESET_MIN_CYCLES + 0.5) * period_ns);
        rst_n = 1'b1;
      end
    join
    if (!result.error)
      fail("access during a short rst_n pulse ended without apb_pslverr");
    wait_dac();
    core_cycles(80);

    // rst_n during OFF
    stop_tx();
    wait_off(30);
    #0.29;
    rst_n = 1'b0;
    core_cycles(30);
    #0.11;
    rst_n = 1'b1;
    wait_pclk(6);
    check_status(2'd0, 1'b0, 1'b0, 6'h00, "after rst_n in OFF");
    check_counters("after the resets", 1'b0);

    // rst_n in each cycle of the burst start, while the state clear travels to the slices
    for (int k = 0; k < 10; k++) begin
      int t0;
      int e0;
      before_edge(cycle + 3);
      tx_on = 1'b1;
      t0 = cycle + 1;
      e0 = first_word_edge(t0);
      before_edge(e0 + k + 1);
      rst_n = 1'b0;
      tx_on = 1'b0;
      core_cycles(RESET_MIN_CYCLES + 2);
      #0.17;
      rst_n = 1'b1;
      core_cycles(12);
    end

    start_tx();
    wait_dac();
    core_cycles(100);
    stop_tx();
    wait_off(30);
    check_counters("after the last burst", 1'b0);
  endtask

  // presetn alone in mid-traffic
  task automatic run_reset_apb();
    apb_result_t result;
    int rise_edge;
    int released_pclk;

    source = SOURCE_MULTITONE;
    start_tx();
    wait_dac();
    core_cycles(30);

    // access in flight, access phase held through the reset: ends at P4 with apb_pslverr
    fork
      begin
        apb_access(1'b0, ADDR_STATUS, 32'h0, result, 1'b1);
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #0.4;
        presetn = 1'b0;
        wait_pclk(3);
        #0.5;
        presetn = 1'b1;
        rise_edge = cycle;
        released_pclk = pclk_edges;
        add_clear(rise_edge, rise_edge + 4, 4'b1111, 32'hFFFF_FFFF);
      end
    join
    if (!result.error)
      fail("access held through presetn ended without apb_pslverr");
    if (pclk_edges != released_pclk + 4)
      fail($sformatf("access held through presetn ended at pclk edge %0d, expected P4 = %0d",
                     pclk_edges, released_pclk + 4));
    core_cycles(120);
    check_status(2'd2, 1'b1, 1'b1, 6'h3F, "after presetn");

    // setup phase at P1 or P2: apb_pslverr at P4; at P3: a normal access
    for (int setup = 1; setup <= 3; setup++) begin
      @(posedge pclk);
      #2.0;
      presetn = 1'b0;
      wait_pclk(1);
      fork
        begin
          wait_pclk(setup - 1);
          apb_read(ADDR_ID, result);
        end
        begin
          @(posedge pclk);
          #0.5;
          presetn = 1'b1;
          rise_edge = cycle;
          released_pclk = pclk_edges;
          add_clear(rise_edge, rise_edge + 4, 4'b1111, 32'hFFFF_FFFF);
        end
      join
      if (result.setup_edge != released_pclk + setup)
        fail($sformatf("setup phase meant for P%0d fell on P%0d", setup, result.setup_edge - released_pclk));
      if (setup < 3) begin
        if (!result.error)
          fail($sformatf("access set up at P%0d ended without apb_pslverr", setup));
        if (pclk_edges != released_pclk + 4)
          fail($sformatf("access set up at P%0d ended on P%0d, expected P4", setup, pclk_edges - released_pclk));
      end else begin
        expect_normal(result, "ID read set up at P3");
        if (result.data !== ID_VALUE)
          fail($sformatf("ID read set up at P3 gave %08h", result.data));
      end
    end

    core_cycles(300);
    stop_tx();
    wait_off(30);
    check_counters("after presetn in traffic", 1'b0);

    start_tx();
    wait_dac();
    core_cycles(50);
    stop_tx();
    wait_off(30);
    check_counters("after a burst behind presetn", 1'b0);
  endtask

  // Register map, refused accesses, clears
  task automatic run_apb();
    apb_result_t result;
    logic [11:0] unmapped[10] = '{12'h01C, 12'h020, 12'h024, 12'h100, 12'h40C, 12'h7FC, 12'h800, 12'hFFC, 12'h001, 12'h00E};

    check_identity();
    check_status(2'd0, 1'b0, 1'b0, 6'h00, "after power-on");
    check_counters("after power-on");

    foreach (unmapped[i]) begin
      expect_refused(1'b0, unmapped[i], $sformatf("read of %03h", unmapped[i]));
      expect_refused(1'b1, unmapped[i], $sformatf("write of %03h", unmapped[i]));
    end
    expect_refused(1'b1, ADDR_ID, "write to ID");
    expect_refused(1'b1, ADDR_PARAM, "write to PARAM");
    expect_refused(1'b1, ADDR_STATUS, "write to STATUS");
    check_identity();

    // three bursts with gaps and mismatches
    source = SOURCE_MULTITONE;
    gap_per_256 = 24;
    for (int j = 0; j < 3; j++) begin
      start_tx();
      wait_dac();
      core_cycles(100 + 40 * j);
      stop_tx();
      wait_off(30);
    end
    gap_per_256 = 0;
    check_counters("after three bursts");

    // writes that are refused change nothing
    expect_refused(1'b1, 12'h01C, "write of 01C after events");
    expect_refused(1'b1, 12'h40C, "write of 40C after events");
    check_counters("after refused writes");

    // write-1-to-clear of part of the map, bits above S ignored
    clear_counter(ADDR_MISMATCH_MAP, 32'hFFF0_5555);
    check_counters("after a partial map clear");
    clear_counter(ADDR_MISMATCH_COUNT, 32'h0);
    clear_counter(ADDR_GAP_COUNT, 32'hFFFF_FFFF);
    check_counters("after clearing two counters");
    clear_counter(ADDR_BURST_COUNT, 32'h1234_5678);
    clear_counter(ADDR_MISMATCH_MAP, 32'hFFFF_FFFF);
    check_counters("after clearing all");

    // back-to-back reads keep their order
    for (int j = 0; j < 4; j++) begin
      read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID back to back");
      read_expect(ADDR_PARAM, 32'hFFFF_FFFF, {6'h0, 10'(LATENCY), 8'(WAKE), 8'(SLICES)}, "PARAM back to back");
    end

    // clears while gap events arrive every DFE cycle: only the bounds are known
    start_tx();
    wait_dac();
    gap_per_256 = 256;
    core_cycles(40);
    clear_counter(ADDR_GAP_COUNT, 32'h0);
    clear_counter(ADDR_GAP_COUNT, 32'h0);
    core_cycles(40);
    gap_per_256 = 0;
    core_cycles(40);
    stop_tx();
    wait_off(30);
    check_counters("after clears under gap traffic", 1'b0);
  endtask

  // Edge compares: a stimulus inside the threshold, then large steps
  //
  // A constant input of -10 keeps all 25 edges of a 150-word burst below the threshold (largest
  // difference 2015), which we found by running the reference over constant inputs.
  task automatic run_edges();
    int earlier;
    int compares;
    int t0;
    int e0;

    source = SOURCE_CONSTANT;
    constant_value = -10;
    earlier = mismatches_predicted;
    compares = edges_predicted;
    before_edge(cycle + 3);
    tx_on = 1'b1;
    t0 = cycle + 1;
    e0 = first_word_edge(t0);
    before_edge(e0 + 300);
    tx_on = 1'b0;
    wait_off(30);
    if (mismatches_predicted != earlier || edges_predicted - compares < 20)
      fail($sformatf("quiet burst: %0d predicted mismatches over %0d edges, expected none over at least 20",
                     mismatches_predicted - earlier, edges_predicted - compares));
    check_counters("after the quiet burst");

    earlier = mismatches_predicted;
    source = SOURCE_STEP;
    step_amplitude = 480;
    step_length = 1632;
    start_tx();
    wait_dac();
    core_cycles(700);
    stop_tx();
    wait_off(30);
    if (mismatches_predicted - earlier < 4)
      fail($sformatf("the steps made only %0d predicted mismatches", mismatches_predicted - earlier));
    check_counters("after the step burst");
  endtask

  // Full-scale inputs that drive every decision level
  task automatic run_full_scale();
    source = SOURCE_FULL_SCALE;
    start_tx();
    wait_dac();
    core_cycles(700);
    stop_tx();
    wait_off(30);
    check_counters("after the full-scale burst");
    for (int level = 0; level < 4; level++)
      if (code_use[level] == 0)
        fail($sformatf("code %02b never shown", level[1:0]));
    $display("codes shown: 00 %0d, 01 %0d, 10 %0d, 11 %0d", code_use[0], code_use[1], code_use[2], code_use[3]);
  endtask

  // test_mode with stray functional clocks in RUN, DRAIN and OFF
  task automatic run_test_mode();
    source = SOURCE_MULTITONE;
    gap_per_256 = 16;
    start_tx();
    wait_dac();
    core_cycles(90);
    hold_in_test_mode(41);
    core_cycles(150);
    hold_in_test_mode(64);
    core_cycles(100);
    stop_tx();
    core_cycles(70);
    hold_in_test_mode(30);
    wait_off(20);
    hold_in_test_mode(40);
    core_cycles(20);
    gap_per_256 = 0;
    check_status(2'd0, 1'b0, 1'b0, 6'h00, "after the holds");
    check_counters("after the holds");

    start_tx();
    wait_dac();
    core_cycles(100);
    stop_tx();
    wait_off(30);
    check_counters("after a burst behind the holds");
  endtask

  // GAP_COUNT held at 65535 past its range, then cleared
  task automatic run_saturation();
    int t0;
    int e0;

    source = SOURCE_MULTITONE;
    gap_per_256 = 256;
    before_edge(cycle + 3);
    tx_on = 1'b1;
    t0 = cycle + 1;
    e0 = first_word_edge(t0);
    before_edge(e0 + 2 * 65560);
    tx_on = 1'b0;
    wait_off(30);
    if (burst_gaps != 65560)
      fail($sformatf("the long burst had %0d gaps, expected 65560", burst_gaps));
    check_counters("after 65560 gaps");

    clear_counter(ADDR_GAP_COUNT, 32'h0);
    gap_per_256 = 40;
    start_tx();
    wait_dac();
    core_cycles(300);
    stop_tx();
    wait_off(30);
    gap_per_256 = 0;
    check_counters("after the clear");
  endtask

  // Clears meeting an event in the same cycle
  //
  // The interface bounds the cycle in which an event reaches a counter and the one in which an
  // access is performed, but gives neither exactly, so we find them with reads. A read whose
  // setup phase is sampled just before clk_core edge n shows an event made at edge x exactly when
  // x - n <= B, for a boundary B that the design fixes. A clear set up at the same distance from
  // its next edge is performed in the cycle that such a read would be, because both take the one
  // request path. It therefore meets an event at x - n = B + 1 in its own cycle, acts after one
  // at B and before one at B + 2.
  //
  // Events reach the counters within 16 cycles, so B is at least -16. A boundary found at the top
  // of the range means that no read missed its event, and fails.
  localparam int BOUNDARY_LOW = -16;
  localparam int BOUNDARY_HIGH = 16;
  localparam real EDGE_MARGIN_NS = 0.1;

  int gap_kept_from = -NEVER;
  int mismatch_kept_from = -NEVER;
  int map_kept_from[SLICES] = '{default: -NEVER};

  function automatic int kept_from(counter_t counter);
    return (counter == COUNT_GAP) ? gap_kept_from : mismatch_kept_from;
  endfunction

  function automatic bit is_mismatch_edge(int edge_number);
    int offset;
    offset = edge_number - burst_e0 - COMPARE_OFFSET;
    if (!burst_live || offset < 0 || offset % 12 != 0)
      return 1'b0;
    return encoder.edge_mismatch(offset / 12);
  endfunction

  // Events made from one edge to another. Mismatches come from the reference, which knows an
  // edge once both of its blocks have been pushed, long before its compare.
  function automatic int count_events(counter_t counter, int from_edge, int to_edge);
    int total;
    total = 0;
    if (counter == COUNT_GAP) begin
      foreach (counter_events[i])
        if (counter_events[i].counter == COUNT_GAP && counter_events[i].edge_number >= from_edge
            && counter_events[i].edge_number <= to_edge)
          total++;
    end else begin
      for (int b = 0; burst_e0 + COMPARE_OFFSET + 12 * b <= to_edge; b++)
        if (burst_e0 + COMPARE_OFFSET + 12 * b >= from_edge && encoder.edge_mismatch(b))
          total++;
    end
    return total;
  endfunction

  function automatic logic [31:0] map_up_to(int to_edge);
    logic [31:0] bits;
    bits = '0;
    for (int b = 0; burst_e0 + COMPARE_OFFSET + 12 * b <= to_edge; b++)
      if (burst_e0 + COMPARE_OFFSET + 12 * b >= map_kept_from[b % SLICES] && encoder.edge_mismatch(b))
        bits[b % SLICES] = 1'b1;
    return bits;
  endfunction

  // Returns on a pclk edge. apb_access started there samples its setup phase two pclk edges
  // later, and that edge must stand clear of every clk_core edge so that the next one is known.
  task automatic clean_setup(output int first_edge);
    real ahead;
    real fraction;
    forever begin
      @(posedge pclk);
      ahead = ($realtime + 20.0 - cycle_ns) / cycle_step_ns;
      fraction = ahead - $floor(ahead);
      first_edge = cycle + int'($floor(ahead)) + 1;
      if (fraction * cycle_step_ns >= EDGE_MARGIN_NS && (1.0 - fraction) * cycle_step_ns >= EDGE_MARGIN_NS)
        return;
    end
  endtask

  // Searches pclk edges for a setup phase with an event the given number of cycles after its
  // first clk_core edge. A gap is forced on a DFE edge, and a mismatch is taken where the
  // reference has one, with at least the given number of others since the counter's last clear.
  task automatic race_setup(counter_t counter, int offset, int history, output int first_edge);
    int event_edge;
    forever begin
      clean_setup(first_edge);
      event_edge = first_edge + offset;
      if (counter == COUNT_GAP) begin
        if (is_dfe_edge(event_edge) && event_edge > cycle + 2) begin
          gap_forced[event_edge] = 1'b1;
          return;
        end
      end else if (is_mismatch_edge(event_edge)
                   && count_events(COUNT_MISMATCH, mismatch_kept_from, event_edge - 1) >= history) begin
        return;
      end
    end
  endtask

  // Checks where the setup phase fell and waits until every event it can see has been made
  task automatic settle_access(apb_result_t result, int first_edge, string what);
    if (result.core_low != first_edge - 1)
      fail($sformatf("%s: setup phase sampled after edge %0d, placed after edge %0d", what, result.core_low, first_edge - 1));
    while (cycle <= first_edge + BOUNDARY_HIGH)
      @(negedge clk_core);
  endtask

  function automatic string edge_name(int offset);
    return (offset < 0) ? $sformatf("n-%0d", -offset) : $sformatf("n+%0d", offset);
  endfunction

  // Bisects the boundary with reads, each with one event at the middle candidate
  task automatic find_boundary(counter_t counter, output int boundary);
    bit possible[BOUNDARY_HIGH - BOUNDARY_LOW + 1];
    int candidates[$];
    apb_result_t result;
    logic [11:0] address;
    string name;
    address = (counter == COUNT_GAP) ? ADDR_GAP_COUNT : ADDR_MISMATCH_COUNT;
    name = (counter == COUNT_GAP) ? "GAP_COUNT" : "MISMATCH_COUNT";
    foreach (possible[i])
      possible[i] = 1'b1;

    for (int reads = 0; reads < 8; reads++) begin
      int offset;
      int first_edge;
      candidates.delete();
      foreach (possible[i])
        if (possible[i])
          candidates.push_back(BOUNDARY_LOW + i);
      if (candidates.size() <= 1)
        break;
      offset = candidates[candidates.size() / 2];
      race_setup(counter, offset, 0, first_edge);
      apb_read(address, result);
      expect_normal(result, $sformatf("%s boundary read", name));
      settle_access(result, first_edge, $sformatf("%s boundary read", name));
      foreach (candidates[i])
        if (32'(count_events(counter, kept_from(counter), first_edge + candidates[i])) !== result.data)
          possible[candidates[i] - BOUNDARY_LOW] = 1'b0;
      $display("%s read set up ahead of edge n = %0d with an event at %s: %0d",
               name, first_edge, edge_name(offset), result.data);
    end

    boundary = NEVER;
    if (candidates.size() != 1 || candidates[0] == BOUNDARY_HIGH)
      fail($sformatf("%s: no boundary from %0d to %0d fits the reads (%0d left)",
                     name, BOUNDARY_LOW, BOUNDARY_HIGH - 1, candidates.size()));
    else
      boundary = candidates[0];
    if (boundary != NEVER)
      $display("%s boundary %0d: a read set up ahead of edge n shows the events made up to edge %s",
               name, boundary, edge_name(boundary));
  endtask

  // One clear with one event near it, then a read of the result
  task automatic race_clear(counter_t counter, bit map, int offset, int boundary);
    apb_result_t result;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    string name;
    string timing;
    string what;
    int first_edge;
    int read_edge;
    int event_edge;
    int slice;
    int found;
    logic [31:0] bits;

    address = map ? ADDR_MISMATCH_MAP : (counter == COUNT_GAP) ? ADDR_GAP_COUNT : ADDR_MISMATCH_COUNT;
    name = map ? "MISMATCH_MAP" : (counter == COUNT_GAP) ? "GAP_COUNT" : "MISMATCH_COUNT";
    timing = (offset <= boundary) ? "event first" : (offset == boundary + 1) ? "same cycle" : "clear first";

    // two gaps well ahead, so that a lost clear shows
    if (counter == COUNT_GAP) begin
      @(negedge clk_core);
      gap_forced[is_dfe_edge(cycle + 4) ? cycle + 4 : cycle + 5] = 1'b1;
      gap_forced[is_dfe_edge(cycle + 8) ? cycle + 8 : cycle + 9] = 1'b1;
    end

    race_setup(counter, offset, map ? 0 : 2, first_edge);
    event_edge = first_edge + offset;
    slice = ((event_edge - burst_e0 - COMPARE_OFFSET) / 12) % SLICES;
    data = map ? 32'(1) << slice : 32'h0;
    apb_write(address, data, result);
    expect_normal(result, $sformatf("%s clear, %s", name, timing));
    settle_access(result, first_edge, $sformatf("%s clear, %s", name, timing));
    if (map)
      add_clear(result.core_low, result.core_high, 4'b1000, data);
    else
      add_clear(result.core_low, result.core_high, 4'(1) << counter, '0);

    // what the clear found, and where it leaves the counter
    if (map) begin
      bits = map_up_to(first_edge + boundary);
      found = bits[slice];
      map_kept_from[slice] = first_edge + boundary + 1;
    end else begin
      found = count_events(counter, kept_from(counter), first_edge + boundary);
      if (found < 2)
        fail($sformatf("%s clear, %s: only %0d counted before it", name, timing, found));
      if (counter == COUNT_GAP)
        gap_kept_from = first_edge + boundary + 1;
      else
        mismatch_kept_from = first_edge + boundary + 1;
    end

    clean_setup(read_edge);
    apb_read(address, result);
    expect_normal(result, $sformatf("%s read after a clear", name));
    settle_access(result, read_edge, $sformatf("%s read after a clear", name));
    expected = map ? map_up_to(read_edge + boundary) : 32'(count_events(counter, kept_from(counter), read_edge + boundary));
    what = $sformatf("%s clear set up ahead of edge n = %0d with an event at %s (%s)",
                     name, first_edge, edge_name(offset), timing);
    if (map && result.data !== expected)
      fail($sformatf("%s: read %05h, expected %05h", what, result.data, expected));
    else if (map)
      $display("%s: bit %0d was %0d, read %05h", what, slice, found, result.data);
    else if (result.data !== expected)
      fail($sformatf("%s: read %0d, expected %0d", what, result.data, expected));
    else
      $display("%s: %0d before, read %0d", what, found, result.data);
  endtask

  // A constant 272 mismatches on 26 of the first 40 edges in the reference, so a mismatch at a
  // wanted distance from a setup edge turns up within a few hundred cycles.
  task automatic run_clear_race();
    int boundary;

    source = SOURCE_CONSTANT;
    constant_value = 272;
    start_tx();
    while (!(burst_live && cycle > burst_e0 + 8))
      @(negedge clk_core);

    find_boundary(COUNT_GAP, boundary);
    if (boundary != NEVER)
      for (int offset = boundary; offset <= boundary + 2; offset++)
        race_clear(COUNT_GAP, 1'b0, offset, boundary);

    find_boundary(COUNT_MISMATCH, boundary);
    if (boundary != NEVER)
      for (int offset = boundary; offset <= boundary + 2; offset++) begin
        race_clear(COUNT_MISMATCH, 1'b0, offset, boundary);
        race_clear(COUNT_MISMATCH, 1'b1, offset, boundary);
      end

    stop_tx();
    wait_off(30);
    check_counters("after the clear trials", 1'b0);
  endtask

  initial begin : main
    string test;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    power_on();
    case (test)
      "workload": run_workload();
      "gaps": run_gaps();
      "tdd": run_tdd();
      "drain_phase": run_drain_phase();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "apb": run_apb();
      "edges": run_edges();
      "full_scale": run_full_scale();
      "test_mode": run_test_mode();
      "saturation": run_saturation();
      "clear_race": run_clear_race();
      default: fail($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

  // Watchdog and verdict
  //
  // The saturation run ends after about 125 us of simulated time, every other run within 9 us.
  initial begin
    string test;
    real limit_ns;
    limit_ns = 30000.0;
    if ($value$plusargs("test=%s", test) && test == "saturation")
      limit_ns = 160000.0;
    #(limit_ns);
    fail("watchdog expired");
    $display("BENCH FAIL watchdog expired after %0.0f us", limit_ns / 1000.0);
    $finish;
  end

  task automatic finish_run();
    if (burst_live)
      close_burst(cycle);
    if (words_compared == 0)
      fail("no DAC word was compared");
    $display("checked %0d DAC words (%0d codes), %0d edge compares predicted, %0d mismatches",
             words_compared, codes_checked, edges_predicted, mismatches_predicted);
    if (latency_worst >= 0)
      $display("FIGURE latency_cycles %0d", latency_worst);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

endmodule
