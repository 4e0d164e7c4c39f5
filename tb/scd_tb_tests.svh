// Runs of scd_tb, one task each

// Payload per cycle over a window of full-rate traffic through the given map
task automatic measure_input(int plan [SLOTS], settings_t settings, int frame);
  longint start;
  longint length = 4000;
  real figure;

  load_map(1, plan);
  request_all(REQUEST_ALWAYS);
  start_frames(frame);
  start_traffic(100);
  swap_to(1);
  commit_settings(settings);
  wait_settled();
  wait_cycles(700);

  start = cycle + 2;
  model.set_window(start, start + length);
  while (cycle < start)
    @(negedge clk);
  $display("FIGURE %s_window_start_ns %0.1f", test_name, $realtime);
  wait_cycles(int'(length));
  $display("FIGURE %s_window_end_ns %0.1f", test_name, $realtime);
  wait_cycles(1500);
  drain();
  wait_cycles(100);
  for (int s = 0; s < SUBCARRIERS; s++)
    read_subcarrier(s);

  if (model.main().tokens_out_window != model.main().tokens_in_window)
    fail($sformatf("%0d of %0d window tokens came out", model.main().tokens_out_window, model.main().tokens_in_window));
  figure = 32.0 * real'(model.main().tokens_out_window) / real'(length);
  $display("FIGURE in_bits_per_cycle %0.1f", figure);
  $display("longest wait of a ready word: %0d cycles", model.main().longest_wait);
endtask

// Full-rate workload
task automatic test_workload();
  int plan [SLOTS];
  settings_t settings = random_settings(7);

  full_map(plan, 7, 613);
  measure_input(plan, settings, 613);
endtask

// Densest map that the mapping rule lets in for good with pilots off. Each row is filled
// from the subcarriers with the fewest slots so far, at most four each, until every
// subcarrier has the most slots a calendar that its modulator can take. At four
// subcarriers that is 31 slots each, 496 bits a cycle (design review M12).
task automatic test_densest();
  int plan [SLOTS];
  int slots [SUBCARRIERS];
  int frame = 613;
  int most = int'($floor(32.0 * (1.0 - 1.0 / real'(frame))));

  foreach (slots[s])
    slots[s] = 0;
  for (int r = 0; r < ROWS; r++) begin
    int codes [$];
    int used [SUBCARRIERS];
    foreach (used[s])
      used[s] = 0;
    for (int t = 0; t < TOKENS; t++) begin
      int pick = -1;
      for (int s = 0; s < SUBCARRIERS; s++)
        if (used[s] < 4 && slots[s] < most && (pick < 0 || slots[s] < slots[pick]))
          pick = s;
      if (pick < 0)
        break;
      codes.push_back(pick);
      used[pick]++;
      slots[pick]++;
    end
    for (int t = 0; t < TOKENS; t++)
      plan[TOKENS * r + t] = -1;
    foreach (codes[k]) begin
      int t;
      do
        t = stimulus.below(TOKENS);
      while (plan[TOKENS * r + t] >= 0);
      plan[TOKENS * r + t] = codes[k];
    end
  end
  foreach (slots[s])
    $display("subcarrier %0d: %0d slots a calendar", s, slots[s]);
  measure_input(plan, random_settings(0), frame);
endtask

// Peak output of one subcarrier, then its overflow and fill counters
task automatic test_peak();
  int plan [SLOTS];
  settings_t settings = random_settings(0);
  int target = 3;
  longint strobe;
  longint boundary;
  longint window = 400;
  real figure;
  int dropped;
  int legal_map [SLOTS];
  int excess_map [SLOTS];
  logic [31:0] level;
  logic [31:0] rdata;
  logic [31:0] counts [3];

  start_frames(150);
  commit_settings(settings);
  strobe_period = 0;

  for (int i = 0; i < SLOTS; i++)
    plan[i] = -1;
  for (int r = 0; r < ROWS; r++) begin
    int placed = 0;
    while (placed < 4) begin
      int t = stimulus.below(TOKENS);
      if (plan[TOKENS * r + t] < 0) begin
        plan[TOKENS * r + t] = target;
        placed++;
      end
    end
  end
  load_map(1, plan);
  cfg_write(ADDR_SWAP, 32'h1);
  start_traffic(100);
  while (model.main().queue_words(target) < 240)
    @(negedge clk);
  valid_percent = 0;
  wait_cycles(100);
  cfg_read_expect(ADDR_SWAP, 32'h1);
  cfg_read_expect(queue_level_addr(target), 32'(model.main().queue_level(target)));

  // Marker, then one request every cycle
  strobe = cycle + 4;
  boundary = strobe + BOUNDARY_DELAY;
  strobe_cycles.push_back(strobe);
  model.set_peak_window(boundary + 1, boundary + 1 + window);
  request_mode[target] = REQUEST_ALWAYS;
  while (cycle < boundary + window + 8)
    @(negedge clk);
  figure = 128.0 * real'(model.main().peak_payload) / real'(window);
  $display("FIGURE out_peak_bits_per_cycle %0.1f", figure);
  if (model.main().peak_fill != 0)
    fail($sformatf("%0d fill words inside the peak window", model.main().peak_fill));

  // Fill words after the queue runs dry
  drain();
  wait_cycles(50);
  request_mode[target] = REQUEST_OFF;
  wait_cycles(80);
  read_subcarrier(target);
  cfg_write(fill_count_addr(target), 32'h0);
  cfg_read_expect(fill_count_addr(target), 0);

  // Overflow with the modulator idle
  start_traffic(100);
  while (model.main().overflow_count[target] < 25)
    @(negedge clk);
  valid_percent = 0;
  dropped = model.main().overflow_count[target];
  wait_cycles(100);
  cfg_read_expect(queue_level_addr(target), QUEUE_WORDS);
  cfg_read_expect(overflow_count_addr(target), 32'(dropped));
  cfg_read_expect(sc_status_addr(target), 32'h4, 32'h6);
  request_mode[target] = REQUEST_ALWAYS;
  drain();
  wait_cycles(100);
  read_subcarrier(target);
  cfg_write(overflow_count_addr(target), 32'h0);
  cfg_read_expect(overflow_count_addr(target), 0);
  cfg_read_expect(sc_status_addr(target), 32'h6, 32'h6);

  // One slot above the mapping rule. With a pilot every 8 words and a strobe every 33
  // cycles a modulator takes 28 payload halves a frame, 108.6 bits per cycle, and the rule
  // allows 108.1: 27 slots a calendar (108 bits per cycle) fit, 28 (112) do not. Both maps
  // are the peak map less one slot in some rows. The queue starts nearly full.
  legal_map = plan;
  for (int r = 3; r < ROWS; r++)
    for (int t = 0; t < TOKENS; t++)
      if (legal_map[TOKENS * r + t] == target) begin
        legal_map[TOKENS * r + t] = -1;
        break;
      end
  excess_map = legal_map;
  for (int t = 0; t < TOKENS; t++)
    if (plan[TOKENS * 3 + t] == target)
      excess_map[TOKENS * 3 + t] = target;
  request_mode[target] = REQUEST_OFF;
  load_map(0, legal_map);
  start_frames(33);
  commit_settings(random_settings(8));
  start_traffic(100);
  while (model.main().queue_words(target) < 236)
    @(negedge clk);
  valid_percent = 0;
  cfg_write(ADDR_SWAP, 32'h0);
  request_mode[target] = REQUEST_ALWAYS;
  start_traffic(100);
  wait_cycles(300);
  cfg_read_unchecked(queue_level_addr(target), level);
  wait_cycles(3000);
  cfg_read_unchecked(queue_level_addr(target), rdata);
  $display("27 slots within the rule: queue level %0d, then %0d after 3000 cycles", level, rdata);
  if (rdata >= level)
    fail($sformatf("queue level rose from %0d to %0d within the mapping rule", level, rdata));
  cfg_read_expect(overflow_count_addr(target), 0);

  // The model learns the dropped words from the payload that comes out
  model.allow_drops(target, 1);
  load_map(1, excess_map);
  valid_percent = 0;
  cfg_write(ADDR_SWAP, 32'h1);
  start_traffic(100);

  // A full queue that is read every cycle reads 255 or 256
  for (int i = 0; i < 12 && rdata < QUEUE_WORDS - 1; i++) begin
    wait_cycles(500);
    cfg_read_unchecked(queue_level_addr(target), rdata);
  end
  if (rdata < QUEUE_WORDS - 1)
    fail($sformatf("queue level only %0d one slot above the mapping rule", rdata));
  for (int i = 0; i < 3; i++) begin
    wait_cycles(800);
    cfg_read_unchecked(overflow_count_addr(target), counts[i]);
  end
  $display("28 slots above the rule: OVERFLOW_COUNT %0d, %0d, %0d at 800-cycle steps", counts[0], counts[1], counts[2]);
  if (!(counts[0] < counts[1] && counts[1] < counts[2]))
    fail("OVERFLOW_COUNT did not rise one slot above the mapping rule");
  drain();
  model.allow_drops(target, 0);
  wait_cycles(100);
  read_subcarrier(target);
endtask

// Frame strobe, markers and pilots with unequal request rates
task automatic test_frames();
  int plan [SLOTS];
  settings_t first = random_settings(5);
  settings_t second = random_settings(6);
  int gaps [$] = '{37, 45, 40, 23, 1, 64, 40, 52};
  int counts [SUBCARRIERS];
  int late = SUBCARRIERS - 2;
  int skipping = SUBCARRIERS - 1;
  int sparse = SUBCARRIERS >= 7 ? SUBCARRIERS - 3 : -1;
  longint at;
  logic [31:0] rdata;

  // Three slots a row for a modulator that requests every cycle, one for the others
  foreach (counts[s])
    counts[s] = s >= 1 && s <= 3 || s == late || s == sparse ? 1 : 3;
  weighted_map(plan, counts);
  load_map(1, plan);
  start_traffic(60);
  request_all(REQUEST_ALWAYS);
  start_frames(97);
  commit_settings(first);
  swap_to(1);
  strobe_period = 0;

  request_mode[1] = REQUEST_PERIODIC;
  request_period[1] = 2;
  request_mode[2] = REQUEST_RANDOM;
  request_percent[2] = 60;
  request_mode[3] = REQUEST_PERIODIC;
  request_period[3] = 3;
  if (sparse >= 0) begin
    request_mode[sparse] = REQUEST_RANDOM;
    request_percent[sparse] = 30;
  end
  request_mode[late] = REQUEST_OFF;

  // Strobes at gaps that are and are not multiples of the spacing
  at = cycle + 20;
  foreach (gaps[i]) begin
    at += gaps[i];
    strobe_cycles.push_back(at);
  end
  while (cycle < strobe_cycles[2] - 10)
    @(negedge clk);
  skip_next_boundary[skipping] = 1;
  while (cycle < strobe_cycles[3] - 12)
    @(negedge clk);
  request_mode[late] = REQUEST_ALWAYS;
  while (cycle < at + 20)
    @(negedge clk);
  cfg_read_expect(ADDR_FRAME_CYCLES, 32'(gaps[gaps.size() - 1]));
  cfg_read_expect(sc_status_addr(late), 32'h5, 32'h5);
  check_summary(8'(1 << late | 1 << skipping));
  cfg_write(sc_status_addr(late), 32'h1);
  cfg_read_expect(sc_status_addr(late), 32'h4, 32'h5);
  check_summary(8'(1 << skipping));

  // Skipped boundary, then fill words until the next one
  skip_next_boundary[skipping] = 1;
  strobe_in(6);
  wait_cycles(60);
  cfg_read_expect(sc_status_addr(skipping), 32'h1, 32'h5);
  cfg_write(sc_status_addr(skipping), 32'h1);
  cfg_read_expect(sc_status_addr(skipping), 32'h0, 32'h5);
  check_summary(8'h0);
  strobe_in(6);
  wait_cycles(40);
  cfg_read_expect(sc_status_addr(skipping), 32'h4, 32'h5);

  // Settings written across strobes, then committed across strobes
  start_frames(41);
  write_settings(second);
  cfg_read_expect(ADDR_ACTIVE_SPACING, 32'(first.spacing));
  cfg_write(ADDR_COMMIT, 32'h1);
  wait_cycles(200);
  cfg_read_expect(ADDR_COMMIT, 32'h0);
  cfg_read_expect(ADDR_ACTIVE_SPACING, 32'(second.spacing));
  cfg_read_expect(ADDR_FRAME_CYCLES, 32'd41);
  start_frames(0);
  strobe_period = 0;
  wait_cycles(100);
  drain();
  read_status_all();
endtask

// Rows 0 to 6 of the swap run's calendar map. Every subcarrier gets 13 or 15 slots there,
// so with the 0 or 4 of row 7 it has an odd number a calendar, and eight calendars from an
// empty packer leave it at each fill level once.
function automatic void calendar_rows(ref int plan [SLOTS]);
  for (int r = 0; r < ROWS; r++) begin
    int counts [SUBCARRIERS];
    for (int t = 0; t < TOKENS; t++)
      plan[TOKENS * r + t] = -1;
    if (r == ROWS - 1)
      continue;
    foreach (counts[s])
      counts[s] = r < ROWS - 2 ? 1 + (r + s) % 3 : 1 + 2 * (s / 2 % 2);
    foreach (counts[s]) begin
      int placed = 0;
      while (placed < counts[s]) begin
        int t = stimulus.below(TOKENS);
        if (plan[TOKENS * r + t] < 0) begin
          plan[TOKENS * r + t] = s;
          placed++;
        end
      end
    end
  end
endfunction

// Row 7 gets four slots of every subcarrier of one parity and none of the others
function automatic void calendar_last_row(ref int plan [SLOTS], input int parity);
  int slot = TOKENS * (ROWS - 1);
  for (int t = 0; t < TOKENS; t++)
    plan[slot + t] = -1;
  for (int s = parity; s < SUBCARRIERS; s += 2)
    repeat (4) begin
      plan[slot] = s;
      slot++;
    end
endfunction

// Swap to the empty bank with the framer stopped, then send the rest of the calendar and
// one empty calendar in consecutive cycles, so the swap lands right behind the last row.
// Every queue must then drain.
task automatic empty_all(int empty_bank);
  cfg_write(ADDR_SWAP, 32'(empty_bank));
  send_rows((ROWS - frame_position) % ROWS + ROWS);
  wait_cycles(150);
  cfg_read_expect(ADDR_SWAP, 32'(empty_bank));
  for (int s = 0; s < SUBCARRIERS; s++) begin
    cfg_read_expect(sc_status_addr(s), 32'h2, 32'h2);
    cfg_read_expect(queue_level_addr(s), 0);
  end
endtask

// Slot-map swaps in traffic, and a subcarrier removed mid-word and mapped again
task automatic test_swap();
  int first [SLOTS];
  int second [SLOTS];
  int odd_map [SLOTS];
  int even_map [SLOTS];
  int all [$];
  int calendar_map [SLOTS];
  int empty_map [SLOTS];
  int target = SUBCARRIERS - 2;
  settings_t settings = random_settings(9);
  int tries = 0;
  int bank;
  int missing = 0;
  logic [31:0] rdata;

  subcarrier_list(all);
  partial_map(first, 12, all);

  // An odd number of target slots a calendar leaves its packer at every fill level in turn
  if (slot_count(first, target) % 2 == 0)
    for (int i = 0; i < SLOTS; i++)
      if (first[i] == target) begin
        first[i] = -1;
        break;
      end
  load_map(1, first);
  request_all(REQUEST_ALWAYS);
  start_frames(300);
  start_traffic(100);
  commit_settings(settings);
  swap_to(1);
  wait_cycles(400);

  // Remove every slot of the target until a swap catches a partial word
  do begin
    int previous = model.main().pads_sent;
    second = first;
    for (int i = 0; i < SLOTS; i++)
      if (second[i] == target)
        second[i] = -1;
    load_map(0, second);
    swap_to(0);
    wait_settled();
    wait_cycles(200);
    cfg_read_expect(sc_status_addr(target), 32'h2, 32'h2);
    cfg_read_expect(queue_level_addr(target), 0);
    if (model.main().pads_sent > previous)
      break;
    load_map(1, first);
    swap_to(1);
    wait_cycles(100 + stimulus.below(50));
    tries++;
  end while (tries < 4);
  if (model.main().pads_sent == 0)
    fail("no swap caught a partial word");

  // Odd subcarriers in one bank and even ones in the other, so every swap takes all slots
  // from one half and gives slots back to the other. Packers meet swaps while empty, with a
  // partial word and right behind a full word, and the target is mapped again.
  for (int i = 0; i < SLOTS; i++) begin
    odd_map[i] = first[i] >= 0 && first[i] % 2 == 1 ? first[i] : -1;
    even_map[i] = first[i] >= 0 && first[i] % 2 == 0 ? first[i] : -1;
  end
  cfg_read(ADDR_SWAP, rdata);
  bank = rdata[0] ? 0 : 1;
  load_map(bank, odd_map);
  swap_to(bank);
  wait_cycles(150);
  load_map(1 - bank, even_map);
  repeat (4) begin
    swap_to(1 - bank);
    wait_cycles(100 + stimulus.below(100));
    swap_to(bank);
    wait_cycles(100 + stimulus.below(100));
  end

  // A swap naming the active bank changes nothing
  swap_to(bank);
  wait_cycles(200);

  // Every subcarrier emptied after 0 to 7 calendars of the calendar map, with row 7 on
  // each parity in turn. The framer stops before row 7 for each SWAP, so a subcarrier of
  // the row's parity meets its swap right behind the full word that row 7 completes, or
  // with 4 to 7 tokens held, and one of the other parity at any fill level.
  valid_percent = 0;
  for (int i = 0; i < SLOTS; i++)
    empty_map[i] = -1;
  load_map(1 - bank, empty_map);
  empty_all(1 - bank);
  calendar_rows(calendar_map);
  for (int parity = 0; parity < 2; parity++) begin
    calendar_last_row(calendar_map, parity);
    load_map(bank, calendar_map);
    for (int calendars = 0; calendars < ROWS; calendars++) begin
      cfg_write(ADDR_SWAP, 32'(bank));
      send_rows(ROWS * calendars + ROWS - 1);
      empty_all(1 - bank);
    end
  end

  // Padded words by tokens held, apart from a full word and right behind one
  for (int s = 0; s < SUBCARRIERS; s++) begin
    string apart = "";
    string behind = "";
    for (int held = 1; held < 8; held++) begin
      apart = {apart, $sformatf(" %0d", model.main().pads_held[s][held][0])};
      behind = {behind, $sformatf(" %0d", model.main().pads_held[s][held][1])};
      if (model.main().pads_held[s][held][0] == 0)
        missing++;
      if (held <= 3 && model.main().pads_held[s][held][1] == 0)
        missing++;
    end
    $display("subcarrier %0d padded words holding 1 to 7 tokens:%s apart from a full word,%s right behind one",
             s, apart, behind);
  end
  if (missing > 0)
    fail($sformatf("%0d fill levels of a padded word not reached", missing));
  drain();
  read_status_all();
endtask

// Register map, reset values and refusals
task automatic test_registers();
  int plan [SLOTS];
  logic [31:0] rdata;
  logic [15:0] unmapped [$] = '{16'h0007, 16'h000F, 16'h001C, 16'h00FF, 16'h0104, 16'h010F,
                               16'h0174, 16'h0180, 16'h10A0, 16'h10FF, 16'h11A0, 16'h1200, 16'h2000, 16'hFFFF};
  logic [15:0] read_only [$] = '{ADDR_ID, ADDR_FRAME_CYCLES, ADDR_ACTIVE_SPACING, 16'h0103,
                                queue_level_addr(SUBCARRIERS - 1)};

  // The registers of the first subcarrier above the size
  for (int k = 0; k < 4; k++)
    unmapped.push_back(sc_status_addr(SUBCARRIERS) + 16'(k));

  // Reset values
  cfg_read_expect(ADDR_ID, EXPECTED_ID);
  cfg_read_expect(ADDR_STATUS, 32'h1);
  cfg_read_expect(ADDR_SWAP, 32'h0);
  cfg_read_expect(ADDR_COMMIT, 32'h0);
  cfg_read_expect(ADDR_PILOT_SPACING, 32'h0);
  cfg_read_expect(ADDR_FRAME_CYCLES, 32'h0);
  cfg_read_expect(ADDR_ACTIVE_SPACING, 32'h0);
  for (int k = 0; k < 12; k++)
    cfg_read_expect(ADDR_PILOT_WORD + 16'(k), 32'h0);
  for (int s = 0; s < SUBCARRIERS; s++) begin
    cfg_read_expect(sc_status_addr(s), 32'h2);
    cfg_read_expect(overflow_count_addr(s), 32'h0);
    cfg_read_expect(fill_count_addr(s), 32'h0);
    cfg_read_expect(queue_level_addr(s), 32'h0);
  end
  cfg_read_expect(map_addr(0, 0), 32'h0);
  cfg_read_expect(map_addr(1, 159), 32'h0);

  // Unmapped and read-only addresses
  foreach (unmapped[i]) begin
    cfg_read(unmapped[i], rdata, 1);
    if (rdata !== 32'h0)
      fail($sformatf("unmapped read %h returned %h", unmapped[i], rdata));
    cfg_write(unmapped[i], 32'hFFFF_FFFF, 1);
  end
  foreach (read_only[i])
    cfg_write(read_only[i], 32'h0000_0155, 1);
  cfg_read_expect(ADDR_ID, EXPECTED_ID);

  // Status write-one-to-clear
  cfg_write(ADDR_STATUS, 32'hFFFF_FFFE);
  cfg_read_expect(ADDR_STATUS, 32'h1);
  cfg_write(ADDR_STATUS, 32'h1);
  cfg_read_expect(ADDR_STATUS, 32'h0);

  // Shadow settings read back, unused bits read 0
  cfg_write(ADDR_PILOT_SPACING, 32'hABCD_1234);
  cfg_read_expect(ADDR_PILOT_SPACING, 32'h0000_1234);
  for (int k = 0; k < 12; k++)
    cfg_write(ADDR_PILOT_WORD + 16'(k), 32'h1111_1111 * (k + 1));
  for (int k = 0; k < 12; k++)
    cfg_read_expect(ADDR_PILOT_WORD + 16'(k), 32'h1111_1111 * (k + 1));

  // Slot map: active bank, row limit, unused bits, lanes
  map_write(0, 5, 1, 1);
  for (int i = 20; i < 24; i++)
    map_write(1, i, 2);
  map_write(1, 30, 2, 1);
  map_write(1, 20, 2);
  map_write(1, 30, 3);
  map_write(1, 31, 2, 1);
  map_write(1, 21, -1);
  map_write(1, 31, 2);
  map_write(1, 39, 2, 1);
  // Bit 3 of the subcarrier field is not stored, so 0x10F names subcarrier 7. Codes at or
  // above SUBCARRIERS are refused only with the enable set.
  cfg_write(map_addr(1, 40), 32'h0000_010F, SUBCARRIERS < 8);
  if (SUBCARRIERS == 8)
    bench_map[1][40] = 7;
  if (SUBCARRIERS < 8) begin
    map_write(1, 43, SUBCARRIERS, 1);
    cfg_write(map_addr(1, 43), 32'h0000_0007);
    cfg_read_expect(map_addr(1, 43), 32'h0);
    map_write(1, 43, SUBCARRIERS - 1);
  end
  cfg_write(map_addr(1, 41), 32'h0000_0035);
  cfg_write(map_addr(1, 42), 32'hFFFF_FF31);
  bench_map[1][42] = 1;
  for (int i = 20; i < 44; i++)
    cfg_read(map_addr(1, i), rdata);
  cfg_read_expect(map_addr(1, 40), SUBCARRIERS == 8 ? 32'h0000_0107 : 32'h0);
  cfg_read_expect(map_addr(1, 41), 32'h0);
  cfg_read_expect(map_addr(1, 42), 32'h0000_0101);
  cfg_read_expect(map_addr(1, 31), 32'h0000_0132);

  // Swap pending: shadow writes and a second swap refused
  valid_percent = 0;
  cfg_write(ADDR_SWAP, 32'h1);
  cfg_read_expect(ADDR_SWAP, 32'h2);
  cfg_read_expect(ADDR_STATUS, 32'h4);
  cfg_write(ADDR_SWAP, 32'h0, 1);
  cfg_write(ADDR_SWAP, 32'h1, 1);
  map_write(1, 60, 3, 1);
  map_write(0, 60, 3, 1);
  start_traffic(100);
  wait_cycles(100);
  cfg_read_expect(ADDR_SWAP, 32'h1);
  cfg_read_expect(ADDR_STATUS, 32'h8);
  map_write(1, 61, 3, 1);
  map_write(0, 61, 3);
  cfg_read_expect(map_addr(0, 61), 32'h0000_0103);

  // Commit pending: the builder set and every COMMIT write are refused
  cfg_write(ADDR_COMMIT, 32'h0);
  cfg_read_expect(ADDR_COMMIT, 32'h0);
  cfg_write(ADDR_COMMIT, 32'h1);
  cfg_read_expect(ADDR_COMMIT, 32'h1);
  cfg_read_expect(ADDR_STATUS, 32'h18);
  cfg_write(ADDR_COMMIT, 32'h1, 1);
  cfg_write(ADDR_COMMIT, 32'h0, 1);
  cfg_write(ADDR_PILOT_SPACING, 32'h3, 1);
  cfg_write(ADDR_PILOT_WORD, 32'h3, 1);
  cfg_write(ADDR_MARKER_WORD + 16'h3, 32'h3, 1);
  cfg_write(ADDR_FILL_WORD + 16'h2, 32'h3, 1);
  cfg_read_expect(ADDR_ACTIVE_SPACING, 32'h0);
  cfg_read_expect(ADDR_PILOT_SPACING, 32'h1234);
  strobe_in(3);
  wait_cycles(20);
  cfg_read_expect(ADDR_COMMIT, 32'h0);
  cfg_read_expect(ADDR_ACTIVE_SPACING, 32'h1234);
  cfg_write(ADDR_PILOT_SPACING, 32'h3);
  cfg_read_expect(ADDR_PILOT_SPACING, 32'h3);

  // Every modulator is idle, so that strobe set marker_missed everywhere
  check_summary(ALL_SUBCARRIERS);

  // Counters: a write of any value clears
  request_mode[0] = REQUEST_PERIODIC;
  request_period[0] = 3;
  wait_cycles(90);
  request_mode[0] = REQUEST_OFF;
  wait_cycles(20);
  cfg_read_expect(fill_count_addr(0), 32'd30, 32'h0);
  cfg_read(fill_count_addr(0), rdata);
  if (rdata < 29 || rdata > 31)
    fail($sformatf("FILL_COUNT(0) reads %0d after 30 requests out of frame", rdata));
  cfg_write(fill_count_addr(0), 32'hFFFF_FFFF);
  cfg_read_expect(fill_count_addr(0), 32'h0);
  cfg_read_expect(sc_status_addr(0), 32'h1, 32'h1);
  cfg_write(sc_status_addr(0), 32'h1);
  cfg_read_expect(sc_status_addr(0), 32'h0, 32'h1);
  check_summary(ALL_SUBCARRIERS & ~8'h1);
  cfg_write(ADDR_STATUS, 32'h0000_FF00);
  check_summary(ALL_SUBCARRIERS & ~8'h1);

  // Every queue overflows with its modulator idle, then each counter is cleared alone
  for (int i = 0; i < SLOTS; i++)
    plan[i] = i < 2 * TOKENS && i % TOKENS < 4 * SUBCARRIERS ? i % TOKENS % SUBCARRIERS : -1;
  load_map(0, plan);
  swap_to(0);
  // At eight subcarriers the least-mapped queue takes four tokens a calendar,
  // so it needs about 4,400 cycles to fill and drop.
  wait_cycles(5000);
  valid_percent = 0;
  wait_cycles(100);
  for (int s = 0; s < SUBCARRIERS; s++) begin
    cfg_read_expect(queue_level_addr(s), QUEUE_WORDS);
    cfg_read(overflow_count_addr(s), rdata);
    if (rdata == 0)
      fail($sformatf("OVERFLOW_COUNT(%0d) is 0 after its queue overflowed", s));
  end
  for (int s = 0; s < SUBCARRIERS; s++) begin
    cfg_write(overflow_count_addr(s), 32'h0);
    for (int other = 0; other < SUBCARRIERS; other++)
      cfg_read(overflow_count_addr(other), rdata);
  end

  // Every modulator out of frame for more than 65,535 requests: FILL_COUNT saturates
  request_all(REQUEST_ALWAYS);
  wait_cycles(65_600);
  request_all(REQUEST_OFF);
  wait_cycles(10);
  for (int s = 0; s < SUBCARRIERS; s++) begin
    cfg_read_expect(fill_count_addr(s), 32'hFFFF);
    cfg_write(fill_count_addr(s), 32'h0);
    cfg_read_expect(fill_count_addr(s), 32'h0);
  end
  read_status_all();
endtask

// Calendar alignment and a map with 12 of 20 slots
task automatic test_calendar();
  int plan [SLOTS];
  int other [SLOTS];
  int all [$];
  settings_t settings = random_settings(0);
  logic [31:0] rdata;

  subcarrier_list(all);
  partial_map(plan, 12, all);
  load_map(1, plan);
  request_all(REQUEST_RANDOM, 85);
  start_frames(400);
  stray_flag_percent = 20;
  start_traffic(70);
  commit_settings(settings);
  swap_to(1);
  wait_cycles(200);
  cfg_read_expect(ADDR_STATUS, 32'h0, 32'h2);

  // Wrap without a flag from the framer
  flag_at_wrap = 0;
  wait_cycles(500);
  flag_at_wrap = 1;
  cfg_read_expect(ADDR_STATUS, 32'h0, 32'h2);

  // Misaligned flag, then realignment. Moving the framer k positions ahead puts its
  // next flag at block position 8 - k.
  repeat (3) begin
    wait_cycles(30 + stimulus.below(40));
    frame_position = (frame_position + 1 + stimulus.below(ROWS - 1)) % ROWS;
    wait_cycles(30);
    cfg_read_expect(ADDR_STATUS, 32'h2, 32'h2);
    cfg_write(ADDR_STATUS, 32'h2);
    cfg_read_expect(ADDR_STATUS, 32'h0, 32'h2);
  end

  // Swap that lands on a flag, a realigning one unless the calendar stopped at 0
  partial_map(other, 12, all);
  load_map(0, other);
  valid_percent = 0;
  wait_cycles(4);
  $display("swap waits at calendar position %0d", frame_position);
  cfg_write(ADDR_SWAP, 32'h0);
  misalign_next = 1;
  start_traffic(70);
  wait_cycles(100);
  cfg_read_expect(ADDR_SWAP, 32'h0);
  cfg_read(ADDR_STATUS, rdata);
  cfg_write(ADDR_STATUS, 32'h2);

  // Framer three positions ahead of the block
  frame_position = (frame_position + 3) % ROWS;
  wait_cycles(50);
  cfg_read_expect(ADDR_STATUS, 32'h2, 32'h2);
  wait_cycles(300);
  drain();
  read_status_all();
endtask

// Payload equal to the fill word
task automatic test_zeros();
  int plan [SLOTS];
  int empty [SLOTS];
  int all [$];
  settings_t settings = random_settings(4);

  settings.fill = '0;
  zero_tokens = 1;
  subcarrier_list(all);
  partial_map(plan, slots_per_row(16), all);
  load_map(1, plan);
  request_all(REQUEST_RANDOM, 80);
  start_frames(200);
  commit_settings(settings);

  // Zero tokens cannot tell apart the calendars at which a swap may land, so this swap
  // is made while the framer is idle.
  model.set_window(cycle + 10, 64'h7FFF_FFFF_FFFF);
  cfg_write(ADDR_SWAP, 32'h1);
  start_traffic(100);
  wait_cycles(1500);

  // An empty map pads every partial word, so every token must come out
  for (int i = 0; i < SLOTS; i++)
    empty[i] = -1;
  load_map(0, empty);
  swap_to(0);
  drain();
  wait_cycles(100);
  if (model.main().tokens_out_window != model.main().tokens_in_window)
    fail($sformatf("%0d of %0d zero tokens came out", model.main().tokens_out_window, model.main().tokens_in_window));
  $display("zero tokens in %0d, out %0d, padded words %0d", model.main().tokens_in_window,
           model.main().tokens_out_window, model.main().pads_sent);
  read_status_all();
endtask

// Twelve slots a row in the shadow bank, then frames and traffic
task automatic configure_traffic(int spacing);
  int plan [SLOTS];
  int all [$];
  settings_t settings = random_settings(spacing);
  int bank;
  logic [31:0] rdata;

  cfg_read(ADDR_SWAP, rdata);
  bank = rdata[0] ? 0 : 1;
  subcarrier_list(all);
  partial_map(plan, slots_per_row(12), all);
  load_map(bank, plan);
  request_all(REQUEST_ALWAYS);
  start_frames(250);
  start_traffic(100);
  commit_settings(settings);
  swap_to(bank);
endtask

// Core reset alone
task automatic test_core_reset();
  logic [31:0] rdata;
  bit err;
  longint first;

  configure_traffic(6);
  wait_cycles(300);

  // Reset in mid-traffic, with a request, a calendar start and a read in the first cycle
  // after it. The same in the last cycle of reset must be ignored, or the flag of the first
  // cycle would count as a misalignment.
  strobe_period = 0;
  wait_cycles(10);
  first = cycle + 2 + 12 + 2;
  force_request_cycle = first;
  force_valid_cycle = first;
  early_request_cycle = first - 1;
  early_valid_cycle = first - 1;
  early_strobe_cycles = '{first - 2, first - 1};
  background_done = 0;
  fork
    begin
      reset_core(12);
      background_done = 1;
    end
  join_none
  wait_cycles(6);
  valid_percent = 0;
  request_all(REQUEST_OFF);
  wait_background();
  while (cycle < first)
    @(negedge clk);
  cfg_read_expect(ADDR_STATUS, 32'h1);
  wait_cycles(2);
  valid_percent = 100;
  wait_cycles(2);
  misalign_next = 1;
  wait_cycles(10);
  cfg_read_expect(ADDR_STATUS, 32'h3);
  cfg_write(ADDR_STATUS, 32'h3);
  cfg_read_expect(ADDR_SWAP, 32'h0);
  cfg_read_expect(map_addr(1, 0), 32'h0);
  for (int s = 0; s < SUBCARRIERS; s++) begin
    cfg_read_expect(fill_count_addr(s), 32'h1);
    cfg_read_expect(sc_status_addr(s), 32'h2);
  end
  clear_bench_map();

  // Reset during a pending access: the clear of core_reset_seen must not happen
  configure_traffic(3);
  wait_cycles(200);
  strobe_period = 0;
  wait_cycles(10);
  background_done = 0;
  fork
    begin
      cfg_write(ADDR_STATUS, 32'h1, 1);
      background_done = 1;
    end
  join_none
  while (!cfg_outstanding)
    @(negedge clk);
  reset_core(150);
  wait_background();
  cfg_read_expect(ADDR_STATUS, 32'h1);
  clear_bench_map();

  // Reads during reset are refused. No valid cycle follows this reset until the next block.
  valid_percent = 0;
  background_done = 0;
  fork
    begin
      reset_core(200);
      background_done = 1;
    end
  join_none
  wait_cycles(8);
  cfg_read(ADDR_ID, rdata, 1);
  wait_background();
  cfg_read_expect(ADDR_ID, EXPECTED_ID);

  // Tokens ahead of the first calendar flag after reset are dropped
  valid_percent = 0;
  begin
    int plan [SLOTS];
    int all [$];
    subcarrier_list(all);
    partial_map(plan, 12, all);
    load_map(1, plan);
  end
  cfg_write(ADDR_SWAP, 32'h1);
  request_all(REQUEST_ALWAYS);
  start_frames(180);
  frame_position = 3;
  start_traffic(100);
  wait_cycles(200);
  cfg_read_expect(ADDR_STATUS, 32'h9);
  cfg_write(ADDR_STATUS, 32'h1);
  cfg_read_expect(ADDR_STATUS, 32'h8);
  wait_cycles(300);

  // Reset again: core_reset_seen returns
  strobe_period = 0;
  wait_cycles(10);
  reset_core(40);
  cfg_read_expect(ADDR_STATUS, 32'h1);
  clear_bench_map();

  // A one-edge reset in full traffic has the full effect. Strobes in the two cycles before
  // rst_n is low up to E make no boundary after it, nothing queued before it comes out, and
  // the settings return to 0, so the words that follow are zero fill words and markers. The
  // queues are filled first and pilots are off, so that refill reads run every other cycle,
  // and the reset comes at both phases of them.
  for (int phase = 0; phase < 2; phase++) begin
    configure_traffic(0);
    cfg_write(ADDR_STATUS, 32'h3);
    wait_cycles(300);
    strobe_period = 0;
    wait_cycles(20);
    request_all(REQUEST_OFF);
    wait_cycles(300);
    request_all(REQUEST_ALWAYS);
    wait_cycles(40 + phase);
    early_strobe_cycles = '{cycle, cycle + 1, cycle + 2, cycle + 3, cycle + 4};
    reset_core(1);
    wait_cycles(30);
    cfg_read_expect(ADDR_STATUS, 32'h1);
    cfg_read_expect(ADDR_FRAME_CYCLES, 32'h0);
    cfg_read_expect(ADDR_ACTIVE_SPACING, 32'h0);
    cfg_read_expect(ADDR_PILOT_SPACING, 32'h0);
    for (int k = 0; k < 12; k++)
      cfg_read_expect(ADDR_PILOT_WORD + 16'(k), 32'h0);
    clear_bench_map();

    // FRAME_CYCLES stays 0 until two boundaries have passed
    strobe_in(4);
    wait_cycles(40);
    cfg_read_expect(ADDR_FRAME_CYCLES, 32'h0);
    strobe_in(4);
    wait_cycles(40);
    cfg_read(ADDR_FRAME_CYCLES, rdata);
  end
  drain();
  read_status_all();
endtask

// Register-port reset alone
task automatic test_cfg_reset();
  logic [31:0] rdata;
  logic [31:0] previous;
  int delays [$] = '{1, 2, 3, 4, 6};
  int applied = 0;
  int answered = 0;

  configure_traffic(5);
  wait_cycles(300);

  // Idle reset, then a read presented in the first cycle after it
  reset_cfg(3);
  cfg_read_expect(ADDR_SWAP, 32'h1);
  for (int i = 0; i < 20; i++)
    if (bench_map[1][i] >= 0)
      cfg_read(map_addr(1, i), rdata);

  // Reset with a write in flight, which completes whole or not at all
  foreach (delays[i]) begin
    logic [31:0] value = 32'(100 + i);
    cfg_read(ADDR_PILOT_SPACING, previous);
    cfg_post(1'b1, ADDR_PILOT_SPACING, value, 0);
    while (!cfg_outstanding)
      @(negedge cfg_clk);
    repeat (delays[i]) @(negedge cfg_clk);
    reset_cfg(3);
    while (cfg_completed < cfg_issued)
      @(negedge cfg_clk);
    if (!cfg_last_aborted)
      answered++;
    wait_cycles(4);
    cfg_read_unchecked(ADDR_PILOT_SPACING, rdata);
    if (rdata == value) begin
      model.apply_write(ADDR_PILOT_SPACING, value);
      applied++;
    end else if (rdata != previous) begin
      fail($sformatf("PILOT_SPACING reads %h after a reset in flight, expected %h or %h", rdata, previous, value));
    end
  end
  $display("writes in flight at a register-port reset: %0d, completed %0d, answered %0d", delays.size(), applied, answered);

  // MAP writes caught by a reset, each followed by a MAP write to another row that is
  // presented in the first cycle after the reset. The first completes whole or not at all,
  // and the second executes on its own.
  for (int delay = 1; delay <= 6; delay++) begin
    int slot = 100 + delay;
    int second_slot = 120 + delay;
    logic [31:0] value = 32'h100 | 32'(delay % SUBCARRIERS);
    cfg_read(map_addr(0, slot), previous);
    cfg_post(1'b1, map_addr(0, slot), value, 0);
    while (!cfg_outstanding)
      @(negedge cfg_clk);
    repeat (delay - 1) @(negedge cfg_clk);
    cfg_post(1'b1, map_addr(0, second_slot), 32'h100 | 32'((delay + 3) % SUBCARRIERS), 1);
    reset_cfg(1);
    while (cfg_completed < cfg_issued)
      @(negedge cfg_clk);
    bench_map[0][second_slot] = (delay + 3) % SUBCARRIERS;
    cfg_read_unchecked(map_addr(0, slot), rdata);
    if ((rdata & 32'h107) == value) begin
      model.apply_write(map_addr(0, slot), value);
      bench_map[0][slot] = delay % SUBCARRIERS;
    end else if (rdata != previous) begin
      fail($sformatf("MAP(0, %0d) reads %h after a reset in flight, expected %h or %h", slot, rdata, previous, value));
    end
  end
  for (int i = 100; i < 140; i++)
    cfg_read(map_addr(0, i), rdata);

  // Reads in flight, with the reset one cfg_clk cycle later each time. Some answers fall in
  // cycle A + 1 and must still come, and be right.
  for (int trial = 0; trial < 24; trial++) begin
    int delay = 1 + trial % 12;
    cfg_post(1'b0, trial % 2 ? ADDR_ID : ADDR_SWAP, 32'h0, 1);
    while (!cfg_outstanding)
      @(negedge cfg_clk);
    repeat (delay - 1) @(negedge cfg_clk);
    reset_cfg(1 + trial % 3);
    while (cfg_completed < cfg_issued)
      @(negedge cfg_clk);
  end
  $display("reads answered in cycle A + 1 of a register-port reset: %0d", cfg_late_acks);
  if (cfg_late_acks == 0)
    fail("no read in flight was answered in cycle A + 1 of a register-port reset");
  cfg_read_expect(ADDR_ID, EXPECTED_ID);

  // A write held only while the port is in reset is never taken
  cfg_ghost.write = 1;
  cfg_ghost.addr = ADDR_PILOT_SPACING;
  cfg_ghost.wdata = 32'h0000_0BAD;
  cfg_ghost_armed = 1;
  reset_cfg(4);
  while (cfg_ghost_armed || cfg_ghost_active)
    @(negedge cfg_clk);
  repeat (30) @(negedge cfg_clk);
  cfg_read(ADDR_PILOT_SPACING, rdata);

  wait_cycles(200);
  drain();
  read_status_all();
endtask

// Register-port reset pattern with clk slowed to a bring-up period. At 2.5 ns a MAP write
// presented in the first cycle after a reset starts about 13 clk cycles after the write
// that the reset caught, where the func period keeps them at least 33 cycles apart.
task automatic test_slow_clock();
  realtime first_rise;
  realtime measured;
  int plan [SLOTS];
  int all [$];
  int targets [$];
  int active;
  int shadow;
  logic [31:0] rdata;

  @(posedge clk);
  first_rise = $realtime;
  @(posedge clk);
  measured = $realtime - first_rise;
  $display("clk period %0.4f ns", measured);
  if (measured < SLOW_PERIOD_NS - 0.001 || measured > SLOW_PERIOD_NS + 0.001)
    fail($sformatf("clk period %0.4f ns, expected %0.4f ns", measured, SLOW_PERIOD_NS));

  configure_traffic(5);
  cfg_read(ADDR_SWAP, rdata);
  active = rdata[0];
  shadow = 1 - active;
  subcarrier_list(all);
  partial_map(plan, 12, all);
  load_map(shadow, plan);
  for (int i = 100; i < 120; i++)
    if (plan[i] >= 0)
      targets.push_back(i);
  wait_cycles(300);

  // The read sets the map read address inside a full row of the active bank. The write
  // to that entry is refused and caught by a reset, and the next write, presented in the
  // first cycle after the reset, frees one entry of the shadow bank.
  for (int delay = 1; delay <= 6; delay++) begin
    int slot = 40 + delay;
    cfg_read(map_addr(active, slot), rdata);
    cfg_post(1'b1, map_addr(active, slot), 32'h100 | 32'(delay % SUBCARRIERS), 1);
    while (!cfg_outstanding)
      @(negedge cfg_clk);
    repeat (delay - 1) @(negedge cfg_clk);
    cfg_post(1'b1, map_addr(shadow, targets[delay - 1]), 32'h0, 1);
    reset_cfg(1);
    while (cfg_completed < cfg_issued)
      @(negedge cfg_clk);
    bench_map[shadow][targets[delay - 1]] = -1;
  end

  // Both banks read back, then traffic through the changed bank
  for (int bank = 0; bank < 2; bank++)
    for (int i = 0; i < SLOTS; i++)
      cfg_read(map_addr(bank, i), rdata);
  swap_to(shadow);
  wait_cycles(400);
  drain();
  read_status_all();
endtask

// Random mix of maps, swaps, commits, frames and requests
task automatic test_random();
  int plan [SLOTS];
  int empty [SLOTS];
  logic [31:0] rdata;
  int bank = 1;

  for (int s = 0; s < SUBCARRIERS; s++) begin
    request_mode[s] = REQUEST_RANDOM;
    request_percent[s] = 80 + stimulus.below(21);
  end
  start_frames(100 + stimulus.below(600));
  stray_flag_percent = stimulus.below(30);
  start_traffic(60 + stimulus.below(41));
  model.set_window(cycle + 10, 64'h7FFF_FFFF_FFFF);
  repeat (4) begin
    int spacing = stimulus.below(10);
    int counts [SUBCARRIERS];
    foreach (counts[s])
      counts[s] = stimulus.below(3);
    weighted_map(plan, counts, 1);
    load_map(bank, plan);
    swap_to(bank);
    bank = 1 - bank;
    commit_settings(random_settings(spacing < 3 ? 0 : spacing));
    if (stimulus.percent(50))
      skip_next_boundary[stimulus.below(SUBCARRIERS)] = 1;
    if (stimulus.percent(30))
      misalign_next = 1;
    wait_cycles(300 + stimulus.below(500));
    cfg_read(sc_status_addr(stimulus.below(SUBCARRIERS)), rdata);
    cfg_read(fill_count_addr(stimulus.below(SUBCARRIERS)), rdata);
    cfg_read(ADDR_STATUS, rdata);
  end
  for (int i = 0; i < SLOTS; i++)
    empty[i] = -1;
  load_map(bank, empty);
  swap_to(bank);
  request_all(REQUEST_ALWAYS);
  drain();
  wait_cycles(100);
  if (model.main().tokens_out_window != model.main().tokens_in_window)
    fail($sformatf("%0d of %0d tokens came out", model.main().tokens_out_window, model.main().tokens_in_window));
  read_status_all();
endtask

task automatic run_test(string name);
  case (name)
    "workload": test_workload();
    "densest": test_densest();
    "peak": test_peak();
    "frames": test_frames();
    "swap": test_swap();
    "registers": test_registers();
    "calendar": test_calendar();
    "zeros": test_zeros();
    "core_reset": test_core_reset();
    "cfg_reset": test_cfg_reset();
    "slow_clock": test_slow_clock();
    "random": test_random();
    default: fail($sformatf("unknown run %s", name));
  endcase
endtask
