// Reference model of scd_top at its ports, one clk cycle at a time
`include "scd_size.svh"

package scd_model_pkg;

  // Must equal the design's parameter; every run checks it against the ID register
  localparam int SUBCARRIERS = `SCD_SUBCARRIERS;
  localparam int MAX_SUBCARRIERS = 8;
  localparam int TOKENS = 20;
  localparam int ROWS = 8;
  localparam int SLOTS = TOKENS * ROWS;
  localparam int QUEUE_WORDS = 256;
  localparam int PREFETCH_WORDS = 4;
  localparam int ANSWER_DELAY = 3;
  localparam int BOUNDARY_DELAY = 2;
  localparam logic [31:0] ID_VALUE = 32'h5CD1_0000 + SUBCARRIERS;

  // A word whose last token was at the pins in cycle c, or a padded word whose calendar
  // started in c, must be sent to a request from cycle c + PAYLOAD_DELAY on.
  localparam int PAYLOAD_DELAY = 9;

  // Queue level and drained are compared only after this many quiet cycles, because the
  // pins lead the queue by the pipeline depth.
  localparam int SETTLE_CYCLES = 64;

  localparam int MAX_COPIES = 40;

  // Register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_SWAP = 16'h0002;
  localparam logic [15:0] ADDR_COMMIT = 16'h0003;
  localparam logic [15:0] ADDR_PILOT_SPACING = 16'h0004;
  localparam logic [15:0] ADDR_FRAME_CYCLES = 16'h0005;
  localparam logic [15:0] ADDR_ACTIVE_SPACING = 16'h0006;
  localparam logic [15:0] ADDR_PILOT_WORD = 16'h0010;
  localparam logic [15:0] ADDR_MARKER_WORD = 16'h0014;
  localparam logic [15:0] ADDR_FILL_WORD = 16'h0018;
  localparam logic [15:0] ADDR_SUBCARRIER = 16'h0100;
  localparam logic [15:0] ADDR_MAP = 16'h1000;

  function automatic logic [15:0] sc_status_addr(int s);
    return ADDR_SUBCARRIER + 16'(s * 16);
  endfunction

  function automatic logic [15:0] overflow_count_addr(int s);
    return ADDR_SUBCARRIER + 16'(s * 16 + 1);
  endfunction

  function automatic logic [15:0] fill_count_addr(int s);
    return ADDR_SUBCARRIER + 16'(s * 16 + 2);
  endfunction

  function automatic logic [15:0] queue_level_addr(int s);
    return ADDR_SUBCARRIER + 16'(s * 16 + 3);
  endfunction

  function automatic logic [15:0] map_addr(int bank, int slot);
    return ADDR_MAP + 16'(bank * 256 + slot);
  endfunction

  typedef enum int {
    REG_UNMAPPED, REG_ID, REG_STATUS, REG_SWAP, REG_COMMIT, REG_PILOT_SPACING,
    REG_FRAME_CYCLES, REG_ACTIVE_SPACING, REG_PILOT_WORD, REG_MARKER_WORD, REG_FILL_WORD,
    REG_SC_STATUS, REG_OVERFLOW_COUNT, REG_FILL_COUNT, REG_QUEUE_LEVEL, REG_MAP
  } register_t;

  typedef struct {
    register_t name;
    int index;
    int bank;
  } decoded_t;

  function automatic decoded_t decode(logic [15:0] addr);
    decoded_t d;
    d.name = REG_UNMAPPED;
    d.index = 0;
    d.bank = 0;
    case (addr)
      ADDR_ID: d.name = REG_ID;
      ADDR_STATUS: d.name = REG_STATUS;
      ADDR_SWAP: d.name = REG_SWAP;
      ADDR_COMMIT: d.name = REG_COMMIT;
      ADDR_PILOT_SPACING: d.name = REG_PILOT_SPACING;
      ADDR_FRAME_CYCLES: d.name = REG_FRAME_CYCLES;
      ADDR_ACTIVE_SPACING: d.name = REG_ACTIVE_SPACING;
      default: ;
    endcase
    if (addr >= ADDR_PILOT_WORD && addr < ADDR_PILOT_WORD + 4) begin
      d.name = REG_PILOT_WORD;
      d.index = int'(addr - ADDR_PILOT_WORD);
    end
    if (addr >= ADDR_MARKER_WORD && addr < ADDR_MARKER_WORD + 4) begin
      d.name = REG_MARKER_WORD;
      d.index = int'(addr - ADDR_MARKER_WORD);
    end
    if (addr >= ADDR_FILL_WORD && addr < ADDR_FILL_WORD + 4) begin
      d.name = REG_FILL_WORD;
      d.index = int'(addr - ADDR_FILL_WORD);
    end
    if (addr >= ADDR_SUBCARRIER && addr < ADDR_SUBCARRIER + 16'(16 * SUBCARRIERS)) begin
      d.index = int'(addr[7:4]);
      case (addr[3:0])
        4'd0: d.name = REG_SC_STATUS;
        4'd1: d.name = REG_OVERFLOW_COUNT;
        4'd2: d.name = REG_FILL_COUNT;
        4'd3: d.name = REG_QUEUE_LEVEL;
        default: ;
      endcase
    end
    if (addr[15:9] == 7'b0001_000 && addr[7:0] < 8'(SLOTS)) begin
      d.name = REG_MAP;
      d.bank = int'(addr[8]);
      d.index = int'(addr[7:0]);
    end
    return d;
  endfunction

  // Bench pseudo-random source, independent of the simulator's own seed
  class scd_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function logic [31:0] word32();
      return next() >> 32;
    endfunction

    function logic [127:0] word128();
      return {next(), next()};
    endfunction
  endclass

  typedef struct {
    logic [31:0] data;
    bit counted;
  } token_t;

  typedef struct {
    logic [127:0] data;
    logic [3:0] pad;
    longint ready;
    bit second;
    int counted;
  } half_t;

  typedef struct {
    logic [15:0] spacing;
    logic [127:0] pilot;
    logic [127:0] marker;
    logic [127:0] fill;
  } settings_t;

  typedef enum int {WORD_MARKER, WORD_PILOT, WORD_DATA, WORD_IDLE} word_kind_t;

  typedef struct {
    longint cycle;
    word_kind_t kind;
    settings_t settings;
  } answer_t;

  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] wdata;
  } access_t;

  typedef struct {
    bit err;
    logic [31:0] data;
    logic [31:0] mask;
    int slack;
    longint cycle;
  } outcome_t;

  typedef struct {
    bit rst_n;
    bit fr_valid;
    bit fr_cal_start;
    logic [32*TOKENS-1:0] fr_data;
    bit frame_strobe;
    logic [SUBCARRIERS-1:0] sc_req;
  } inputs_t;

  typedef struct {
    logic [SUBCARRIERS-1:0] valid;
    logic [SUBCARRIERS-1:0] sof;
    logic [4*SUBCARRIERS-1:0] fill;
    logic [128*SUBCARRIERS-1:0] data;
  } outputs_t;

  function automatic logic [127:0] mix_fill(logic [127:0] data, logic [127:0] fill, logic [3:0] pad);
    logic [127:0] mixed;
    for (int j = 0; j < 4; j++)
      mixed[32*j +: 32] = pad[j] ? fill[32*j +: 32] : data[32*j +: 32];
    return mixed;
  endfunction

  function automatic int saturate16(int value);
    return value > 16'hFFFF ? 16'hFFFF : value;
  endfunction

  class scd_state;

    // Slot map and builder settings
    bit map_enable [2][SLOTS];
    bit [2:0] map_sc [2][SLOTS];
    bit [1:0] map_lane [2][SLOTS];
    bit active_bank;
    bit swap_pending;
    bit wanted_bank;
    bit commit_pending;
    settings_t shadow;
    settings_t active;

    // Status
    bit core_reset_seen;
    bit cal_misaligned;
    bit misaligned_unsure;
    int misaligned_events;
    logic [23:0] frame_cycles;
    longint last_boundary;
    bit boundary_seen;

    // Input stage and strobe
    bit started;
    int position;
    bit strobe_hist1;
    bit strobe_hist2;

    // Reset
    bit in_reset;
    longint release_cycle;
    longint reset_end;

    // Per subcarrier
    // Sized for the largest design: Verilator loses a push_back into an array of queues
    // whose index needs a bounds check, as one of seven entries does.
    token_t partial [MAX_SUBCARRIERS][$];
    half_t halves [MAX_SUBCARRIERS][$];
    answer_t answers [MAX_SUBCARRIERS][$];
    bit in_frame [SUBCARRIERS];
    longint word_index [SUBCARRIERS];
    bit marker_missed [SUBCARRIERS];
    bit missed_unsure [SUBCARRIERS];
    int missed_events [SUBCARRIERS];
    int fill_count [SUBCARRIERS];
    int fill_slack [SUBCARRIERS];
    int fill_events [SUBCARRIERS];
    int overflow_count [SUBCARRIERS];
    int overflow_slack [SUBCARRIERS];
    int overflow_events [SUBCARRIERS];
    longint last_change [SUBCARRIERS];
    longint last_pop [SUBCARRIERS];
    longint last_full_word [SUBCARRIERS];

    // Set by a run that maps a subcarrier above the mapping rule and requests it at the
    // same time. The ports do not show the cycle at which its queue is full, so the model
    // keeps every word and learns the dropped ones from the payload that comes out.
    bit drops_free [SUBCARRIERS];

    // Register access in flight
    outcome_t outcomes [$];
    bit access_taken;
    int events_at_raise [4*SUBCARRIERS+1];

    // Measurement
    longint window_start;
    longint window_end;
    longint tokens_in_window;
    longint tokens_out_window;
    longint peak_start;
    longint peak_end;
    longint peak_payload;
    longint peak_fill;
    int longest_wait;
    int markers_sent;
    int pilots_sent;
    int halves_sent;
    int fills_sent;
    int pads_sent;
    int overflow_ambiguous;

    // Padded words by subcarrier, by tokens held and by whether a full word of the same
    // subcarrier was written in the cycle before
    int pads_held [MAX_SUBCARRIERS][8][2];

    string error;

    function new();
      window_start = -1;
      window_end = -1;
      peak_start = -1;
      peak_end = -1;
      in_reset = 1;
      release_cycle = -1;
      reset_end = -1;
      foreach (drops_free[s])
        drops_free[s] = 0;
      clear_core();
    endfunction

    function void clear_core();
      for (int b = 0; b < 2; b++)
        for (int i = 0; i < SLOTS; i++) begin
          map_enable[b][i] = 0;
          map_sc[b][i] = 0;
          map_lane[b][i] = 0;
        end
      active_bank = 0;
      swap_pending = 0;
      wanted_bank = 0;
      commit_pending = 0;
      shadow = '{default: 0};
      active = '{default: 0};
      cal_misaligned = 0;
      misaligned_unsure = 0;
      frame_cycles = 0;
      last_boundary = 0;
      boundary_seen = 0;
      started = 0;
      position = 0;
      strobe_hist1 = 0;
      strobe_hist2 = 0;
      for (int s = 0; s < SUBCARRIERS; s++) begin
        partial[s].delete();
        halves[s].delete();
        in_frame[s] = 0;
        word_index[s] = 0;
        marker_missed[s] = 0;
        missed_unsure[s] = 0;
        fill_count[s] = 0;
        fill_slack[s] = 0;
        overflow_count[s] = 0;
        overflow_slack[s] = 0;
        last_change[s] = 0;
        last_pop[s] = -1000;
        last_full_word[s] = -1000;
      end
    endfunction

    function scd_state copy();
      scd_state other = new();
      other.map_enable = map_enable;
      other.map_sc = map_sc;
      other.map_lane = map_lane;
      other.active_bank = active_bank;
      other.swap_pending = swap_pending;
      other.wanted_bank = wanted_bank;
      other.commit_pending = commit_pending;
      other.shadow = shadow;
      other.active = active;
      other.core_reset_seen = core_reset_seen;
      other.cal_misaligned = cal_misaligned;
      other.misaligned_unsure = misaligned_unsure;
      other.misaligned_events = misaligned_events;
      other.frame_cycles = frame_cycles;
      other.last_boundary = last_boundary;
      other.boundary_seen = boundary_seen;
      other.started = started;
      other.position = position;
      other.strobe_hist1 = strobe_hist1;
      other.strobe_hist2 = strobe_hist2;
      other.in_reset = in_reset;
      other.release_cycle = release_cycle;
      other.reset_end = reset_end;
      for (int s = 0; s < SUBCARRIERS; s++) begin
        other.partial[s] = partial[s];
        other.halves[s] = halves[s];
        other.answers[s] = answers[s];
      end
      other.in_frame = in_frame;
      other.word_index = word_index;
      other.marker_missed = marker_missed;
      other.missed_unsure = missed_unsure;
      other.missed_events = missed_events;
      other.fill_count = fill_count;
      other.fill_slack = fill_slack;
      other.fill_events = fill_events;
      other.overflow_count = overflow_count;
      other.overflow_slack = overflow_slack;
      other.overflow_events = overflow_events;
      other.last_change = last_change;
      other.last_pop = last_pop;
      other.last_full_word = last_full_word;
      other.drops_free = drops_free;
      other.outcomes = outcomes;
      other.access_taken = access_taken;
      other.events_at_raise = events_at_raise;
      other.window_start = window_start;
      other.window_end = window_end;
      other.tokens_in_window = tokens_in_window;
      other.tokens_out_window = tokens_out_window;
      other.peak_start = peak_start;
      other.peak_end = peak_end;
      other.peak_payload = peak_payload;
      other.peak_fill = peak_fill;
      other.longest_wait = longest_wait;
      other.markers_sent = markers_sent;
      other.pilots_sent = pilots_sent;
      other.halves_sent = halves_sent;
      other.fills_sent = fills_sent;
      other.pads_sent = pads_sent;
      other.pads_held = pads_held;
      other.overflow_ambiguous = overflow_ambiguous;
      return other;
    endfunction

    // Equal as far as any later port activity can tell
    function bit same(scd_state other);
      if (map_enable != other.map_enable || map_sc != other.map_sc)
        return 0;
      if (active_bank != other.active_bank || swap_pending != other.swap_pending ||
          wanted_bank != other.wanted_bank || commit_pending != other.commit_pending)
        return 0;
      if (shadow != other.shadow || active != other.active)
        return 0;
      if (cal_misaligned != other.cal_misaligned || core_reset_seen != other.core_reset_seen)
        return 0;
      if (frame_cycles != other.frame_cycles || in_reset != other.in_reset)
        return 0;
      if (started != other.started || position != other.position)
        return 0;
      if (access_taken != other.access_taken)
        return 0;
      for (int s = 0; s < SUBCARRIERS; s++) begin
        if (partial[s].size() != other.partial[s].size() || halves[s].size() != other.halves[s].size())
          return 0;
        if (answers[s].size() != other.answers[s].size())
          return 0;
        if (in_frame[s] != other.in_frame[s] || word_index[s] != other.word_index[s])
          return 0;
        if (marker_missed[s] != other.marker_missed[s] || fill_count[s] != other.fill_count[s])
          return 0;
        if (overflow_count[s] != other.overflow_count[s])
          return 0;
        for (int i = 0; i < partial[s].size(); i++)
          if (partial[s][i].data !== other.partial[s][i].data)
            return 0;
        for (int i = 0; i < halves[s].size(); i++)
          if (halves[s][i].data !== other.halves[s][i].data || halves[s][i].pad != other.halves[s][i].pad)
            return 0;
        for (int i = 0; i < answers[s].size(); i++)
          if (answers[s][i].kind != other.answers[s][i].kind || answers[s][i].settings != other.answers[s][i].settings)
            return 0;
      end
      return 1;
    endfunction

    function void allow_drops(int s, bit on);
      drops_free[s] = on;
    endfunction

    // Slot map

    function bit has_slot(bit bank, int s);
      for (int i = 0; i < SLOTS; i++)
        if (map_enable[bank][i] && map_sc[bank][i] == 3'(s))
          return 1;
      return 0;
    endfunction

    function void derive_lanes(bit bank, int row);
      int seen [SUBCARRIERS];
      foreach (seen[s])
        seen[s] = 0;
      for (int i = TOKENS * row; i < TOKENS * row + TOKENS; i++) begin
        map_lane[bank][i] = 0;
        if (map_enable[bank][i]) begin
          map_lane[bank][i] = 2'(seen[map_sc[bank][i]]);
          seen[map_sc[bank][i]]++;
        end
      end
    endfunction

    function int row_count(bit bank, int slot, int s);
      int row = slot / TOKENS;
      int count = 0;
      for (int i = TOKENS * row; i < TOKENS * row + TOKENS; i++)
        if (i != slot && map_enable[bank][i] && map_sc[bank][i] == 3'(s))
          count++;
      return count;
    endfunction

    // Queue

    function int queue_words(int s);
      return (halves[s].size() + 1) / 2;
    endfunction

    function int queue_level(int s);
      int words = queue_words(s);
      return words > PREFETCH_WORDS ? words - PREFETCH_WORDS : 0;
    endfunction

    function bit settled(int s, longint cycle);
      return cycle - last_change[s] >= SETTLE_CYCLES && answers[s].size() == 0;
    endfunction

    function void queue_word(int s, token_t word [8], logic [7:0] pad, longint cycle);
      int words = queue_words(s);
      half_t low;
      half_t high;
      last_change[s] = cycle;
      if (words >= QUEUE_WORDS + PREFETCH_WORDS && !drops_free[s]) begin
        overflow_count[s] = saturate16(overflow_count[s] + 1);
        overflow_events[s]++;
        return;
      end
      // The prefetch may be short of full right after pops, so the drop point is not
      // fixed there. Such a case is counted and reported as a bench fault.
      if (words >= QUEUE_WORDS && cycle - last_pop[s] < SETTLE_CYCLES && !drops_free[s])
        overflow_ambiguous++;
      low.pad = pad[3:0];
      high.pad = pad[7:4];
      low.counted = 0;
      high.counted = 0;
      for (int j = 0; j < 4; j++) begin
        low.data[32*j +: 32] = word[j].data;
        high.data[32*j +: 32] = word[j+4].data;
        if (word[j].counted && !pad[j])
          low.counted++;
        if (word[j+4].counted && !pad[j+4])
          high.counted++;
      end
      low.ready = cycle;
      high.ready = cycle;
      low.second = 0;
      high.second = 1;
      halves[s].push_back(low);
      halves[s].push_back(high);
    endfunction

    function void push_token(int s, logic [31:0] data, longint cycle);
      token_t token;
      token.data = data;
      token.counted = cycle >= window_start && cycle < window_end;
      if (token.counted)
        tokens_in_window++;
      partial[s].push_back(token);
      last_change[s] = cycle;
      if (partial[s].size() == 8) begin
        token_t word [8];
        for (int j = 0; j < 8; j++)
          word[j] = partial[s][j];
        partial[s].delete();
        last_full_word[s] = cycle;
        queue_word(s, word, 8'h00, cycle);
      end
    endfunction

    function void pad_word(int s, longint cycle);
      token_t word [8];
      logic [7:0] pad;
      int count = partial[s].size();
      for (int j = 0; j < 8; j++) begin
        word[j].counted = 0;
        word[j].data = 0;
        pad[j] = j >= count;
        if (j < count)
          word[j] = partial[s][j];
      end
      word[7].data = 32'(count);
      partial[s].delete();
      pads_sent++;
      pads_held[s][count][last_full_word[s] == cycle - 1]++;
      queue_word(s, word, pad, cycle);
    endfunction

    // Input stage

    function void calendar_start(longint cycle);
      if (!swap_pending)
        return;
      active_bank = wanted_bank;
      swap_pending = 0;
      for (int s = 0; s < SUBCARRIERS; s++)
        if (!has_slot(active_bank, s) && partial[s].size() > 0)
          pad_word(s, cycle);
    endfunction

    function bit is_calendar_start(inputs_t in);
      if (!in.rst_n || in_reset || !in.fr_valid)
        return 0;
      if (!started)
        return in.fr_cal_start;
      return in.fr_cal_start || position == 0;
    endfunction

    function void take_tokens(longint cycle, inputs_t in);
      if (!in.fr_valid)
        return;
      if (!started) begin
        if (!in.fr_cal_start)
          return;
        started = 1;
        position = 0;
      end else if (in.fr_cal_start) begin
        if (position != 0) begin
          cal_misaligned = 1;
          misaligned_events++;
        end
        position = 0;
      end
      if (position == 0)
        calendar_start(cycle);
      for (int t = 0; t < TOKENS; t++) begin
        int slot = TOKENS * position + t;
        if (map_enable[active_bank][slot])
          push_token(int'(map_sc[active_bank][slot]), in.fr_data[32*t +: 32], cycle);
      end
      position = (position + 1) % ROWS;
    endfunction

    // Builder requests

    function void take_requests(longint cycle, inputs_t in, bit boundary);
      for (int s = 0; s < SUBCARRIERS; s++) begin
        answer_t answer;
        answer.cycle = cycle;
        answer.settings = active;
        if (!in.sc_req[s]) begin
          if (boundary) begin
            marker_missed[s] = 1;
            missed_events[s]++;
            in_frame[s] = 0;
          end
          continue;
        end
        if (boundary) begin
          answer.kind = WORD_MARKER;
          in_frame[s] = 1;
          word_index[s] = 0;
        end else if (!in_frame[s]) begin
          answer.kind = WORD_IDLE;
        end else begin
          word_index[s]++;
          if (active.spacing != 0 && word_index[s] % longint'(active.spacing) == 0)
            answer.kind = WORD_PILOT;
          else
            answer.kind = WORD_DATA;
        end
        answers[s].push_back(answer);
      end
    endfunction

    // Reset

    function void leave_reset(longint cycle);
      longint window_start_kept = window_start;
      longint window_end_kept = window_end;
      clear_core();
      for (int s = 0; s < SUBCARRIERS; s++)
        answers[s].delete();
      window_start = window_start_kept;
      window_end = window_end_kept;
      core_reset_seen = 1;
      in_reset = 0;
      reset_end = cycle;
    endfunction

    // One clk cycle of inputs (those sampled at the edge that ends the cycle)
    function void step(longint cycle, inputs_t in);
      bit boundary;
      // Answers to requests made before this cycle are still due in full
      if (!in.rst_n) begin
        in_reset = 1;
        release_cycle = -1;
        return;
      end
      if (in_reset) begin
        if (release_cycle < 0)
          release_cycle = cycle + 2;
        if (cycle < release_cycle)
          return;
        leave_reset(cycle);
      end
      boundary = strobe_hist2;
      strobe_hist2 = strobe_hist1;
      strobe_hist1 = in.frame_strobe;
      if (boundary) begin
        if (boundary_seen)
          frame_cycles = cycle - last_boundary > 64'hFF_FFFF ? 24'hFF_FFFF : 24'(cycle - last_boundary);
        last_boundary = cycle;
        boundary_seen = 1;
        if (commit_pending) begin
          active = shadow;
          commit_pending = 0;
        end
      end
      take_requests(cycle, in, boundary);
      take_tokens(cycle, in);
    endfunction

    function bit is_boundary();
      return strobe_hist2 && !in_reset;
    endfunction

    // Output check for the answers due in this cycle; false on a mismatch
    function bit check(longint cycle, outputs_t out);
      for (int s = 0; s < SUBCARRIERS; s++) begin
        answer_t answer;
        bit valid = out.valid[s];
        bit sof = out.sof[s];
        logic [3:0] fill = out.fill[4*s +: 4];
        logic [127:0] data = out.data[128*s +: 128];
        logic [127:0] expected;
        if (answers[s].size() == 0 || answers[s][0].cycle + ANSWER_DELAY != cycle) begin
          if (valid !== 1'b0 || sof !== 1'b0 || fill !== 4'b0000) begin
            error = $sformatf("subcarrier %0d: sc_valid %b sc_sof %b sc_fill %b with no request made in cycle %0d",
                              s, valid, sof, fill, cycle - ANSWER_DELAY);
            return 0;
          end
          continue;
        end
        answer = answers[s].pop_front();
        if (valid !== 1'b1) begin
          error = $sformatf("subcarrier %0d: no answer to the request of cycle %0d (sc_valid %b)", s, answer.cycle, valid);
          return 0;
        end
        case (answer.kind)
          WORD_MARKER: begin
            if (sof !== 1'b1 || fill !== 4'b0000 || data !== answer.settings.marker) begin
              error = $sformatf("subcarrier %0d: request of cycle %0d expects the marker %h with sc_sof 1, seen sc_sof %b sc_fill %b data %h",
                                s, answer.cycle, answer.settings.marker, sof, fill, data);
              return 0;
            end
            markers_sent++;
          end
          WORD_PILOT: begin
            if (sof !== 1'b0 || fill !== 4'b0000 || data !== answer.settings.pilot) begin
              error = $sformatf("subcarrier %0d: request of cycle %0d (word %0d) expects the pilot %h, seen sc_sof %b sc_fill %b data %h",
                                s, answer.cycle, word_index[s], answer.settings.pilot, sof, fill, data);
              return 0;
            end
            pilots_sent++;
          end
          WORD_IDLE: begin
            if (sof !== 1'b0 || fill !== 4'b1111 || data !== answer.settings.fill) begin
              error = $sformatf("subcarrier %0d: request of cycle %0d out of frame expects the fill word %h, seen sc_sof %b sc_fill %b data %h",
                                s, answer.cycle, answer.settings.fill, sof, fill, data);
              return 0;
            end
            count_fill(s, answer.cycle);
          end
          WORD_DATA: begin
            if (!check_data(s, cycle, answer, sof, fill, data))
              return 0;
          end
          default: ;
        endcase
      end
      return 1;
    endfunction

    function void count_fill(int s, longint request);
      fills_sent++;
      fill_count[s] = saturate16(fill_count[s] + 1);
      fill_events[s]++;
      if (request >= peak_start && request < peak_end)
        peak_fill++;
    endfunction

    // Whole words ahead of the first later word whose half 0 matches were dropped. When the
    // fill word comes instead, every word overdue by then was dropped.
    function void skip_dropped(int s, answer_t answer, bit sof, logic [3:0] fill, logic [127:0] data);
      int dropped = 0;
      if (halves[s][0].second || sof !== 1'b0)
        return;
      if (fill === 4'b1111 && data === answer.settings.fill) begin
        while (dropped + 1 < halves[s].size() && halves[s][dropped].ready + PAYLOAD_DELAY <= answer.cycle)
          dropped += 2;
      end else begin
        for (int k = 0; k < halves[s].size() && halves[s][k].ready < answer.cycle; k += 2) begin
          half_t candidate = halves[s][k];
          if (!candidate.second && fill === candidate.pad &&
              data === mix_fill(candidate.data, answer.settings.fill, candidate.pad)) begin
            dropped = k;
            break;
          end
        end
      end
      for (int j = 0; j < dropped / 2; j++) begin
        overflow_count[s] = saturate16(overflow_count[s] + 1);
        overflow_events[s]++;
      end
      repeat (dropped)
        void'(halves[s].pop_front());
    endfunction

    function bit check_data(int s, longint cycle, answer_t answer, bit sof, logic [3:0] fill, logic [127:0] data);
      bit have;
      bit must;
      logic [127:0] expected;
      if (drops_free[s] && halves[s].size() > 0 && halves[s][0].ready < answer.cycle)
        skip_dropped(s, answer, sof, fill, data);
      have = halves[s].size() > 0 && halves[s][0].ready < answer.cycle;
      must = have && (halves[s][0].second || answer.cycle >= halves[s][0].ready + PAYLOAD_DELAY);
      if (have) begin
        half_t head = halves[s][0];
        expected = mix_fill(head.data, answer.settings.fill, head.pad);
        if (sof === 1'b0 && fill === head.pad && data === expected) begin
          void'(halves[s].pop_front());
          last_pop[s] = cycle;
          last_change[s] = cycle;
          if (answer.cycle - head.ready > longest_wait)
            longest_wait = int'(answer.cycle - head.ready);
          tokens_out_window += head.counted;
          halves_sent++;
          if (answer.cycle >= peak_start && answer.cycle < peak_end)
            peak_payload++;
          return 1;
        end
      end
      if (!must && sof === 1'b0 && fill === 4'b1111 && data === answer.settings.fill) begin
        count_fill(s, answer.cycle);
        return 1;
      end
      if (have) begin
        string rule = must ? "must be sent" : "or the fill word";
        error = $sformatf("subcarrier %0d: request of cycle %0d expects the payload half %h with sc_fill %b (%s, word ready in cycle %0d), seen sc_sof %b sc_fill %b data %h",
                          s, answer.cycle, expected, halves[s][0].pad, rule, halves[s][0].ready, sof, fill, data);
      end else begin
        error = $sformatf("subcarrier %0d: request of cycle %0d expects the fill word %h (queue empty), seen sc_sof %b sc_fill %b data %h",
                          s, answer.cycle, answer.settings.fill, sof, fill, data);
      end
      return 0;
    endfunction

    // Register file

    function outcome_t read(logic [15:0] addr, longint cycle);
      decoded_t d = decode(addr);
      outcome_t o;
      o.err = 0;
      o.data = 0;
      o.mask = '1;
      o.slack = 0;
      o.cycle = cycle;
      case (d.name)
        REG_UNMAPPED: o.err = 1;
        REG_ID: o.data = ID_VALUE;
        REG_STATUS: begin
          o.data = {27'b0, commit_pending, active_bank, swap_pending, cal_misaligned, core_reset_seen};
          if (misaligned_unsure)
            o.mask[1] = 0;
        end
        REG_SWAP: o.data = {30'b0, swap_pending, active_bank};
        REG_COMMIT: o.data = {31'b0, commit_pending};
        REG_PILOT_SPACING: o.data = {16'b0, shadow.spacing};
        REG_FRAME_CYCLES: o.data = {8'b0, frame_cycles};
        REG_ACTIVE_SPACING: o.data = {16'b0, active.spacing};
        REG_PILOT_WORD: o.data = shadow.pilot[32*d.index +: 32];
        REG_MARKER_WORD: o.data = shadow.marker[32*d.index +: 32];
        REG_FILL_WORD: o.data = shadow.fill[32*d.index +: 32];
        REG_SC_STATUS: begin
          bit drained = partial[d.index].size() == 0 && halves[d.index].size() == 0;
          o.data = {29'b0, in_frame[d.index], drained, marker_missed[d.index]};
          if (!settled(d.index, cycle))
            o.mask[1] = 0;
          if (missed_unsure[d.index])
            o.mask[0] = 0;
        end
        REG_OVERFLOW_COUNT: begin
          o.data = 32'(overflow_count[d.index]);
          o.slack = overflow_slack[d.index];
        end
        REG_FILL_COUNT: begin
          o.data = 32'(fill_count[d.index]);
          o.slack = fill_slack[d.index];
        end
        REG_QUEUE_LEVEL: begin
          o.data = 32'(queue_level(d.index));
          if (!settled(d.index, cycle))
            o.mask = 0;
        end
        REG_MAP: begin
          if (map_enable[d.bank][d.index])
            o.data = {23'b0, 1'b1, 2'b0, map_lane[d.bank][d.index], 1'b0, map_sc[d.bank][d.index]};
        end
        default: o.err = 1;
      endcase
      return o;
    endfunction

    function bit write_refused(logic [15:0] addr, logic [31:0] wdata);
      decoded_t d = decode(addr);
      case (d.name)
        REG_UNMAPPED, REG_ID, REG_FRAME_CYCLES, REG_ACTIVE_SPACING, REG_QUEUE_LEVEL:
          return 1;
        REG_SWAP:
          return swap_pending;
        REG_COMMIT, REG_PILOT_SPACING, REG_PILOT_WORD, REG_MARKER_WORD, REG_FILL_WORD:
          return commit_pending;
        REG_MAP: begin
          if (d.bank == int'(active_bank) || swap_pending)
            return 1;
          if (wdata[8] && (int'(wdata[2:0]) >= SUBCARRIERS || row_count(1'(d.bank), d.index, int'(wdata[2:0])) >= 4))
            return 1;
          return 0;
        end
        default:
          return 0;
      endcase
    endfunction

    function void write(logic [15:0] addr, logic [31:0] wdata);
      decoded_t d = decode(addr);
      case (d.name)
        REG_STATUS: begin
          if (wdata[0])
            core_reset_seen = 0;
          if (wdata[1]) begin
            cal_misaligned = 0;
            misaligned_unsure = misaligned_events != events_at_raise[4*SUBCARRIERS];
          end
        end
        REG_SWAP: begin
          swap_pending = 1;
          wanted_bank = wdata[0];
        end
        REG_COMMIT:
          if (wdata[0])
            commit_pending = 1;
        REG_PILOT_SPACING: shadow.spacing = wdata[15:0];
        REG_PILOT_WORD: shadow.pilot[32*d.index +: 32] = wdata;
        REG_MARKER_WORD: shadow.marker[32*d.index +: 32] = wdata;
        REG_FILL_WORD: shadow.fill[32*d.index +: 32] = wdata;
        REG_SC_STATUS:
          if (wdata[0]) begin
            marker_missed[d.index] = 0;
            missed_unsure[d.index] = missed_events[d.index] != events_at_raise[d.index];
          end
        REG_OVERFLOW_COUNT: begin
          overflow_count[d.index] = 0;
          overflow_slack[d.index] = overflow_events[d.index] - events_at_raise[SUBCARRIERS + d.index];
        end
        REG_FILL_COUNT: begin
          fill_count[d.index] = 0;
          fill_slack[d.index] = fill_events[d.index] - events_at_raise[2*SUBCARRIERS + d.index];
        end
        REG_MAP: begin
          map_enable[d.bank][d.index] = wdata[8];
          map_sc[d.bank][d.index] = wdata[8] ? wdata[2:0] : 3'd0;
          derive_lanes(1'(d.bank), d.index / TOKENS);
        end
        default: ;
      endcase
    endfunction

    // Access window: every cycle between the request and its answer is a candidate for
    // the clk side to execute it, so each cycle adds its own outcome.
    function void raise_access();
      outcomes.delete();
      access_taken = 0;
      for (int s = 0; s < SUBCARRIERS; s++) begin
        events_at_raise[s] = missed_events[s];
        events_at_raise[SUBCARRIERS + s] = overflow_events[s];
        events_at_raise[2*SUBCARRIERS + s] = fill_events[s];
      end
      events_at_raise[4*SUBCARRIERS] = misaligned_events;
    endfunction

    function void sample_access(access_t access, longint cycle);
      outcome_t o;
      if (access_taken)
        return;
      if (in_reset) begin
        o.err = 1;
        o.data = 0;
        o.mask = 0;
        o.slack = 0;
        o.cycle = cycle;
      end else if (access.write) begin
        o.err = write_refused(access.addr, access.wdata);
        o.data = 0;
        o.mask = 0;
        o.slack = 0;
        o.cycle = cycle;
      end else begin
        o = read(access.addr, cycle);
        if (o.err)
          o.mask = '1;
      end
      if (outcomes.size() > 0) begin
        outcome_t last = outcomes[outcomes.size() - 1];
        if (last.err == o.err && last.data == o.data && last.mask == o.mask && last.slack == o.slack) begin
          outcomes[outcomes.size() - 1].cycle = cycle;
          return;
        end
      end
      if (outcomes.size() < 256)
        outcomes.push_back(o);
    endfunction

    function bit can_take(access_t access, inputs_t in);
      if (access_taken || !access.write || in_reset || !in.rst_n)
        return 0;
      if (access.addr == ADDR_SWAP)
        return !swap_pending && is_calendar_start(in);
      if (access.addr == ADDR_COMMIT)
        return access.wdata[0] && !commit_pending && is_boundary();
      return 0;
    endfunction

    function void take(access_t access);
      write(access.addr, access.wdata);
      access_taken = 1;
    endfunction

    function bit finish_access(access_t access, bit err, logic [31:0] rdata, longint cycle);
      int found = -1;
      if (access_taken) begin
        access_taken = 0;
        if (err) begin
          error = $sformatf("access %s %h answered with cfg_err, but it must have been taken", access.write ? "write" : "read", access.addr);
          return 0;
        end
        return 1;
      end
      for (int i = outcomes.size() - 1; i >= 0; i--) begin
        outcome_t o = outcomes[i];
        if (o.err != err)
          continue;
        if (!err && !access.write && (rdata & o.mask) != (o.data & o.mask)) begin
          if (o.slack == 0 || rdata < o.data || rdata > o.data + 32'(o.slack))
            continue;
        end
        if (err && !access.write && o.mask != 0 && rdata !== 32'h0)
          continue;
        found = i;
        break;
      end
      if (found < 0) begin
        error = $sformatf("%s %h: seen cfg_err %b cfg_rdata %h; possible answers:", access.write ? "write" : "read", access.addr, err, rdata);
        foreach (outcomes[i])
          error = {error, $sformatf(" [err %b data %h mask %h from cycle %0d]", outcomes[i].err, outcomes[i].data, outcomes[i].mask, outcomes[i].cycle)};
        return 0;
      end
      if (access.write && !err && !(in_reset || outcomes[found].cycle < reset_end))
        write(access.addr, access.wdata);
      outcomes.delete();
      return 1;
    endfunction

  endclass

  // The ports do not fix the cycle at which the clk side executes a register access, so
  // a swap can land at any calendar start inside the access window and a commit at any
  // boundary there. We copy the state at each such cycle, one copy taking the access and
  // one not, and every later output removes the copies that disagree with it. A check
  // fails only when no copy is left.
  class scd_model;
    scd_state copies [$];
    int errors;
    int max_errors;
    bit access_active;
    access_t access;
    longint last_dedup;
    int splits;
    int most_copies;
    int accesses;

    function new();
      scd_state first = new();
      copies.push_back(first);
      errors = 0;
      max_errors = 20;
      access_active = 0;
      last_dedup = 0;
      splits = 0;
      most_copies = 1;
      accesses = 0;
    endfunction

    function scd_state main();
      return copies[0];
    endfunction

    function void report(string message);
      errors++;
      if (errors <= max_errors)
        $display("ERROR model: %s", message);
    endfunction

    function void keep_passing(bit passed [$], string context_text);
      scd_state kept [$];
      foreach (copies[i])
        if (passed[i])
          kept.push_back(copies[i]);
      if (kept.size() == 0) begin
        report($sformatf("%s: %s", context_text, copies[0].error));
        kept.push_back(copies[0]);
      end
      copies = kept;
    endfunction

    function void step(longint cycle, inputs_t in);
      int count = copies.size();
      if (access_active)
        for (int i = 0; i < count; i++) begin
          scd_state other;
          if (!copies[i].can_take(access, in))
            continue;
          if (copies.size() >= MAX_COPIES) begin
            report($sformatf("cycle %0d: more than %0d histories to follow", cycle, MAX_COPIES));
            break;
          end
          other = copies[i].copy();
          other.take(access);
          copies.push_back(other);
          splits++;
          if (copies.size() > most_copies)
            most_copies = copies.size();
        end
      foreach (copies[i])
        copies[i].step(cycle, in);
      if (access_active)
        foreach (copies[i])
          copies[i].sample_access(access, cycle);
      if (copies.size() > 1 && cycle - last_dedup >= 256) begin
        dedup();
        last_dedup = cycle;
      end
    endfunction

    function void check(longint cycle, outputs_t out);
      bit passed [$];
      foreach (copies[i])
        passed.push_back(copies[i].check(cycle, out));
      keep_passing(passed, $sformatf("cycle %0d", cycle));
    endfunction

    function void raise(bit write, logic [15:0] addr, logic [31:0] wdata);
      access.write = write;
      access.addr = addr;
      access.wdata = wdata;
      access_active = 1;
      foreach (copies[i])
        copies[i].raise_access();
    endfunction

    function void answer(bit err, logic [31:0] rdata, longint cycle);
      bit passed [$];
      if (!access_active) begin
        report($sformatf("cycle %0d: cfg_ack with no request outstanding", cycle));
        return;
      end
      accesses++;
      foreach (copies[i])
        passed.push_back(copies[i].finish_access(access, err, rdata, cycle));
      keep_passing(passed, $sformatf("cycle %0d", cycle));
      access_active = 0;
      dedup();
    endfunction

    // A request dropped by a register-port reset; the write it carried may or may not
    // have reached the clk side, which the bench settles with a later read.
    function void abort();
      foreach (copies[i]) begin
        copies[i].outcomes.delete();
        copies[i].access_taken = 0;
      end
      access_active = 0;
    endfunction

    function void apply_write(logic [15:0] addr, logic [31:0] wdata);
      foreach (copies[i])
        copies[i].write(addr, wdata);
    endfunction

    function void dedup();
      scd_state kept [$];
      foreach (copies[i]) begin
        bit duplicate = 0;
        foreach (kept[j])
          if (kept[j].same(copies[i]))
            duplicate = 1;
        if (!duplicate)
          kept.push_back(copies[i]);
      end
      copies = kept;
    endfunction

    function void set_window(longint start, longint stop);
      foreach (copies[i]) begin
        copies[i].window_start = start;
        copies[i].window_end = stop;
        copies[i].tokens_in_window = 0;
        copies[i].tokens_out_window = 0;
      end
    endfunction

    function void set_peak_window(longint start, longint stop);
      foreach (copies[i]) begin
        copies[i].peak_start = start;
        copies[i].peak_end = stop;
        copies[i].peak_payload = 0;
        copies[i].peak_fill = 0;
      end
    endfunction

    function void allow_drops(int s, bit on);
      foreach (copies[i])
        copies[i].allow_drops(s, on);
    endfunction

    function int copies_alive();
      return copies.size();
    endfunction

    function string summary();
      scd_state state = copies[0];
      int dropped = 0;
      foreach (state.overflow_events[s])
        dropped += state.overflow_events[s];
      return $sformatf("%0d markers, %0d pilots, %0d payload halves, %0d fill words, %0d padded words, %0d dropped words, %0d register answers, %0d splits (at most %0d copies)",
                       state.markers_sent, state.pilots_sent, state.halves_sent, state.fills_sent, state.pads_sent,
                       dropped, accesses, splits, most_copies);
    endfunction

  endclass

endpackage
