// =============================================================================
// fdi_tb_pkg.sv
// Testbench state, far-end data and checks
// =============================================================================

package fdi_tb_pkg;

  import fdi_marker_pkg::*;

  // ---------------------------------------------------------------------------
  // Formats
  // ---------------------------------------------------------------------------

  localparam int PAIR_BITS       = 680;
  localparam int MARKER_SYMBOLS  = 12;
  localparam int CODEWORD_SIZE   = 544;
  localparam int PAIR_BEATS      = 24;
  localparam int MARKER_SPREAD   = 96;

  localparam logic [11:0] ADDRESS_ID        = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL   = 12'h004;
  localparam logic [11:0] ADDRESS_PERIOD    = 12'h008;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS    = 12'h010;
  localparam logic [11:0] ADDRESS_ERROR     = 12'h014;
  localparam logic [11:0] ADDRESS_DEGRADED  = 12'h018;
  localparam logic [11:0] ADDRESS_STREAMS   = 12'h01C;
  localparam logic [11:0] ADDRESS_COUNT     = 12'h080;

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  bit               failed;
  longint unsigned  random_state;
  longint unsigned  data_seed;
  int               period_words;
  longint           marker_pairs;

  // far-end transmitter
  int               lane_group   [4];
  int               stream_lane  [4][8];
  longint           stream_delay [4][8];
  longint           sent_words   [4];
  logic [119:0]     marker_flip  [longint];
  bit               spread_at_limit;

  // marker arrival at the rx ports, latest lane of each marker pair
  longint           arrival_edge  [longint];
  real              arrival_time  [longint];
  real              arrival_phase [longint];
  int               arrival_lanes [longint];
  longint           last_marker   [4];

  // raw word holding each lane's latest marker start, keyed by pair and lane
  logic [255:0]     marker_word   [longint];

  // core clock
  longint           core_edges;
  real              core_last_rise;
  real              core_period;

  // scoreboard controls and results
  bit               outputs_judged;
  bit               lock_loss_allowed;
  bit               mismatch_tolerated;
  longint           pairs_checked   [2];
  longint           current_pair    [2];
  longint           relocks_seen    [2];
  longint           a_start_pair    [2];
  longint           a_start_edge    [2];
  longint           landing_pair    [2];
  int               landing_delay   [2];
  real              landing_phase   [2];
  real              sample_phase  [$];
  int               sample_delay  [$];
  int               delay_low;
  int               delay_high;
  bit               delay_seen;

  // ---------------------------------------------------------------------------
  // Utilities
  // ---------------------------------------------------------------------------

  function automatic void fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s", reason);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic longint floor_div(longint value, longint divisor);
    longint quotient;
    quotient = value / divisor;
    if ((value % divisor != 0) && (value < 0)) begin
      quotient = quotient - 1;
    end
    return quotient;
  endfunction

  function automatic longint floor_mod(longint value, longint divisor);
    return value - divisor * floor_div(value, divisor);
  endfunction

  function automatic void seed_random(longint unsigned seed);
    random_state = seed * 64'h9E3779B97F4A7C15 + 64'h0123456789ABCDEF;
    if (random_state == 0) begin
      random_state = 64'h1;
    end
    data_seed = random_state ^ 64'h5DEECE66DD;
  endfunction

  // xorshift64*
  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int random_below(int limit);
    longint unsigned value;
    value = next_random() >> 16;
    return int'(value % longint'(limit));
  endfunction

  function automatic void shuffle(ref int values [8], input int count);
    int other;
    int swap;
    for (int i = count - 1; i > 0; i--) begin
      other = random_below(i + 1);
      swap = values[i];
      values[i] = values[other];
      values[other] = swap;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Codeword and lane contents
  // ---------------------------------------------------------------------------

  function automatic bit is_marker_pair(longint pair);
    return floor_mod(pair, marker_pairs) == 0;
  endfunction

  // splitmix64 of the symbol's coordinates
  function automatic logic [9:0] codeword_symbol(int flow, longint pair, int codeword, int index);
    longint unsigned mix;
    mix = data_seed + 64'h9E3779B97F4A7C15 * longint'(((pair * 2 + flow) * 2 + codeword) * CODEWORD_SIZE + index);
    mix = (mix ^ (mix >> 30)) * 64'hBF58476D1CE4E5B9;
    mix = (mix ^ (mix >> 27)) * 64'h94D049BB133111EB;
    mix = mix ^ (mix >> 31);
    return mix[9:0];
  endfunction

  function automatic logic [119:0] flip_of(int lane, longint pair);
    longint key;
    key = pair * 32 + lane;
    if (marker_flip.exists(key)) begin
      return marker_flip[key];
    end
    return '0;
  endfunction

  // symbol at position 0 to 67 of a PCS lane's share of a pair
  function automatic logic [9:0] lane_symbol(int lane, longint pair, int position);
    int flow;
    int flow_lane;
    logic [119:0] marker;
    flow = lane / 16;
    flow_lane = lane % 16;
    if ((position < MARKER_SYMBOLS) && is_marker_pair(pair)) begin
      marker = MARKER[lane] ^ flip_of(lane, pair);
      return marker[10 * position +: 10];
    end
    return codeword_symbol(flow, pair, flow_lane % 2, 8 * position + flow_lane / 2);
  endfunction

  // 32 bits of a PCS lane from lane bit first_bit on
  function automatic logic [31:0] lane_bits(int lane, longint first_bit);
    logic [31:0] bits;
    logic [9:0]  symbol;
    longint      pair;
    int          offset;
    int          position;
    int          taken;
    pair = floor_div(first_bit, PAIR_BITS);
    offset = int'(first_bit - pair * PAIR_BITS);
    taken = 0;
    bits = '0;
    while (taken < 32) begin
      position = offset / 10;
      symbol = lane_symbol(lane, pair, position);
      for (int b = offset % 10; (b < 10) && (taken < 32); b++) begin
        bits[taken] = symbol[b];
        taken++;
      end
      offset = 10 * (position + 1);
      if (offset == PAIR_BITS) begin
        offset = 0;
        pair++;
      end
    end
    return bits;
  endfunction

  function automatic logic [479:0] expected_beat(int flow, longint pair, int codeword, int beat);
    logic [479:0] data;
    int symbol;
    data = '0;
    for (int j = 0; j < 48; j++) begin
      symbol = 48 * beat + j;
      if (symbol < CODEWORD_SIZE) begin
        data[10 * j +: 10] = lane_symbol(16 * flow + 2 * (symbol % 8) + codeword, pair, symbol / 8);
      end
    end
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // Marker bookkeeping
  // ---------------------------------------------------------------------------

  function automatic void record_arrival(longint pair, int lane, logic [255:0] word);
    real phase;
    if (last_marker[lane] != pair) begin
      last_marker[lane] = pair;
      arrival_lanes[pair] = arrival_lanes.exists(pair) ? arrival_lanes[pair] + 1 : 1;
    end
    marker_word[pair * 4 + lane] = word;
    if (arrival_time.exists(pair) && (arrival_time[pair] >= $realtime)) begin
      return;
    end
    phase = ($realtime - core_last_rise) / core_period;
    arrival_edge[pair] = core_edges;
    arrival_time[pair] = $realtime;
    arrival_phase[pair] = phase;
  endfunction

  // the first marker pair that no stream of the lanes in mask has started
  function automatic longint next_unsent_marker(logic [3:0] mask = 4'hF);
    longint ahead;
    longint bit_position;
    longint pair;
    ahead = -64'sd1000000000;
    for (int lane = 0; lane < 4; lane++) begin
      for (int s = 0; (s < 8) && mask[lane]; s++) begin
        bit_position = 32 * sent_words[lane] - stream_delay[lane][s];
        if (bit_position > ahead) begin
          ahead = bit_position;
        end
      end
    end
    pair = floor_div(ahead + 64, PAIR_BITS) + 1;
    while (!is_marker_pair(pair)) begin
      pair++;
    end
    return pair;
  endfunction

  // flip count random bits of a marker, inside bits low to high
  function automatic void inject_marker_errors(int lane, longint pair, int count, int low, int high);
    logic [119:0] mask;
    int position;
    mask = '0;
    for (int i = 0; i < count; i++) begin
      do begin
        position = low + random_below(high - low + 1);
      end while (mask[position]);
      mask[position] = 1'b1;
    end
    marker_flip[pair * 32 + lane] = mask;
  endfunction

  // flip count random bits of the pad bytes UP0 to UP2, which no lock rule reads
  function automatic void inject_pad_errors(int lane, longint pair, int count);
    logic [119:0] mask;
    int position;
    mask = '0;
    for (int i = 0; i < count; i++) begin
      do begin
        position = 32 * random_below(3) + 24 + random_below(8);
      end while (mask[position]);
      mask[position] = 1'b1;
    end
    marker_flip[pair * 32 + lane] = mask;
  endfunction

  // furthest lane bit that any stream has sent
  function automatic longint lead_bit();
    longint lead;
    lead = -64'sd1000000000;
    for (int lane = 0; lane < 4; lane++) begin
      for (int s = 0; s < 8; s++) begin
        if (32 * sent_words[lane] - stream_delay[lane][s] > lead) begin
          lead = 32 * sent_words[lane] - stream_delay[lane][s];
        end
      end
    end
    return lead;
  endfunction

  // port-to-port delay of a marker pair's first beat
  function automatic void note_delay(int delay);
    if (!delay_seen) begin
      delay_low = delay;
      delay_high = delay;
      delay_seen = 1'b1;
    end
    if (delay < delay_low) begin
      delay_low = delay;
    end
    if (delay > delay_high) begin
      delay_high = delay;
    end
    if (delay_high - delay_low > 1) begin
      fail($sformatf("port-to-port delay spans %0d to %0d cycles, more than the synchronizer's one-cycle window",
                     delay_low, delay_high));
    end
  endfunction

endpackage
