// Self-checking top-level testbench of scd_top
module scd_tb;
  import scd_model_pkg::*;

  // Metal revision 0 in ID bits 15:8
  localparam logic [31:0] EXPECTED_ID = 32'h5CD1_0000 + SUBCARRIERS;
  localparam logic [7:0] ALL_SUBCARRIERS = 8'((1 << SUBCARRIERS) - 1);

  // Clocks
  localparam real SLOW_PERIOD_NS = 2.5;
  real period_ns;
  logic clk;
  logic cfg_clk;
  longint cycle;
  longint cfg_cycle;

  initial begin
    string name;
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));

    // The slow_clock run sets its own clk period and ignores +period_ns, which every
    // run is given with the func period.
    if ($value$plusargs("test=%s", name) && name == "slow_clock")
      period_ns = SLOW_PERIOD_NS;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // cfg_clk starts with an offset that no multiple of the clk period meets
  initial begin
    cfg_clk = 1'b0;
    #1.313;
    forever begin
      #4.0;
      cfg_clk = ~cfg_clk;
    end
  end

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  initial cfg_cycle = 0;
  always @(posedge cfg_clk)
    cfg_cycle <= cfg_cycle + 1;

  // Design
  logic rst_n;
  logic [32*TOKENS-1:0] fr_data;
  logic fr_valid;
  logic fr_cal_start;
  logic frame_strobe;
  logic [SUBCARRIERS-1:0] sc_req;
  logic [SUBCARRIERS-1:0] sc_valid;
  logic [SUBCARRIERS-1:0] sc_sof;
  logic [4*SUBCARRIERS-1:0] sc_fill;
  logic [128*SUBCARRIERS-1:0] sc_data;
  logic [511:0] rx_in_data;
  logic [15:0] rx_in_side;
  logic [511:0] rx_out_data;
  logic [15:0] rx_out_side;
  logic cfg_rst_n;
  logic cfg_req;
  logic cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic cfg_err;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  scd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .fr_data(fr_data),
    .fr_valid(fr_valid),
    .fr_cal_start(fr_cal_start),
    .frame_strobe(frame_strobe),
    .sc_req(sc_req),
    .sc_valid(sc_valid),
    .sc_sof(sc_sof),
    .sc_fill(sc_fill),
    .sc_data(sc_data),
    .rx_in_data(rx_in_data),
    .rx_in_side(rx_in_side),
    .rx_out_data(rx_out_data),
    .rx_out_side(rx_out_side),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name;
  int seed;
  int failures;
  bit trace;
  scd_model model;
  scd_random stimulus;

  task automatic fail(string message);
    failures++;
    if (failures <= 20)
      $display("ERROR bench: cycle %0d: %s", cycle, message);
  endtask

  // Stimulus settings, read by the clk driver every cycle
  int valid_percent;
  int rows_left;
  int stray_flag_percent;
  bit zero_tokens;
  bit flag_at_wrap;
  bit misalign_next;
  int frame_position;
  longint reset_from;
  longint reset_until;
  longint force_valid_cycle;
  longint early_valid_cycle;
  int request_mode [SUBCARRIERS];
  int request_period [SUBCARRIERS];
  int request_percent [SUBCARRIERS];
  bit skip_next_boundary [SUBCARRIERS];
  longint force_request_cycle;
  longint early_request_cycle;
  longint early_strobe_cycles [$];
  int strobe_period;
  longint next_strobe;
  longint strobe_cycles [$];
  longint boundaries [$];
  longint last_boundary;

  localparam int REQUEST_OFF = 0;
  localparam int REQUEST_ALWAYS = 1;
  localparam int REQUEST_PERIODIC = 2;
  localparam int REQUEST_RANDOM = 3;

  // Register-port agent
  typedef struct {
    int kind;
    access_t access;
    bit err;
    logic [31:0] rdata;
  } cfg_event_t;

  localparam int EVENT_RAISE = 0;
  localparam int EVENT_ANSWER = 1;
  localparam int EVENT_ABORT = 2;

  typedef struct {
    access_t access;
    bit checked;
  } cfg_item_t;

  cfg_event_t cfg_events [$];
  cfg_item_t cfg_queue [$];
  bit cfg_current_checked;
  int cfg_issued;
  int cfg_completed;
  bit cfg_last_err;
  logic [31:0] cfg_last_rdata;
  bit cfg_last_aborted;
  bit cfg_outstanding;
  access_t cfg_current;
  bit cfg_after_ack;
  int cfg_waited;
  bit cfg_rst_level;
  longint cfg_release_cycle;
  bit cfg_aborting;
  longint cfg_abort_deadline;
  bit cfg_checking;
  longint cfg_reset_cycle;
  bit cfg_quiet;
  longint cfg_quiet_from;
  int cfg_late_acks;
  access_t cfg_ghost;
  bit cfg_ghost_armed;
  bit cfg_ghost_active;
  longint cfg_ghost_drop;

  initial begin : cfg_agent
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cfg_rst_n = 1'b0;
    cfg_issued = 0;
    cfg_completed = 0;
    cfg_outstanding = 0;
    cfg_after_ack = 0;
    cfg_rst_level = 0;
    cfg_release_cycle = 0;
    cfg_aborting = 0;
    cfg_checking = 0;
    cfg_reset_cycle = -10;
    cfg_quiet = 1;
    cfg_quiet_from = 4;
    cfg_late_acks = 0;
    cfg_ghost_armed = 0;
    cfg_ghost_active = 0;
    forever begin
      @(negedge cfg_clk);

      // Reset pin. Low here in cycle k means A = k + 1: an answer in cycle A + 1 is still
      // taken, and from A + 2 cfg_ack, cfg_err and cfg_rdata must be 0.
      if (cfg_rst_level && !cfg_rst_n) begin
        cfg_release_cycle = cfg_cycle + 2;
        if (cfg_ghost_active)
          cfg_ghost_drop = cfg_cycle + 2;
      end
      if (!cfg_rst_level && cfg_rst_n) begin
        if (cfg_outstanding) begin
          cfg_aborting = 1;
          cfg_abort_deadline = cfg_cycle + 2;
        end
        cfg_req = 1'b0;
        cfg_reset_cycle = cfg_cycle;
        cfg_quiet = 1;
        cfg_quiet_from = cfg_cycle + 3;
      end
      cfg_rst_n = cfg_rst_level;
      if (cfg_cycle >= 4)
        cfg_checking = 1;

      // A request held only while the port is in reset must never be taken
      if (cfg_ghost_armed && !cfg_rst_n && cfg_cycle >= cfg_reset_cycle + 2) begin
        cfg_ghost_armed = 0;
        cfg_ghost_active = 1;
        cfg_ghost_drop = -1;
        cfg_req = 1'b1;
        cfg_we = cfg_ghost.write;
        cfg_addr = cfg_ghost.addr;
        cfg_wdata = cfg_ghost.wdata;
      end
      if (cfg_ghost_active && cfg_cycle == cfg_ghost_drop) begin
        cfg_ghost_active = 0;
        cfg_req = 1'b0;
      end

      if (cfg_after_ack) begin
        cfg_after_ack = 0;
        cfg_req = 1'b0;
      end

      // Answer
      if (cfg_quiet && cfg_checking && cfg_cycle >= cfg_quiet_from && cfg_ack !== 1'b1 &&
          (cfg_err !== 1'b0 || cfg_rdata !== 32'h0))
        fail($sformatf("cfg_err %b cfg_rdata %h after a register-port reset, before any answer", cfg_err, cfg_rdata));
      if (cfg_checking && cfg_ack === 1'b1) begin
        cfg_quiet = 0;
        if (cfg_outstanding && cfg_cycle == cfg_reset_cycle + 2)
          cfg_late_acks++;
        if (cfg_outstanding) begin
          if (cfg_current_checked)
            cfg_events.push_back('{EVENT_ANSWER, cfg_current, cfg_err, cfg_rdata});
          cfg_last_err = cfg_err;
          cfg_last_rdata = cfg_rdata;
          cfg_last_aborted = 0;
          cfg_outstanding = 0;
          cfg_aborting = 0;
          cfg_completed++;
          if (cfg_rst_n)
            cfg_after_ack = 1;
        end else begin
          fail("cfg_ack with no request outstanding");
        end
      end else if (cfg_checking && cfg_ack !== 1'b0) begin
        fail($sformatf("cfg_ack is %b", cfg_ack));
      end
      if (cfg_aborting && cfg_cycle >= cfg_abort_deadline) begin
        if (cfg_current_checked)
          cfg_events.push_back('{EVENT_ABORT, cfg_current, 1'b0, 32'h0});
        cfg_last_aborted = 1;
        cfg_outstanding = 0;
        cfg_aborting = 0;
        cfg_completed++;
      end

      // Watchdog on one access
      if (cfg_outstanding && !cfg_aborting) begin
        cfg_waited++;
        if (cfg_waited > 400) begin
          fail($sformatf("no cfg_ack for %s %h after 400 cfg_clk cycles", cfg_current.write ? "write" : "read", cfg_current.addr));
          finish_run();
        end
      end

      // Next request
      if (!cfg_outstanding && !cfg_after_ack && !cfg_ghost_active && cfg_rst_level && cfg_cycle >= cfg_release_cycle &&
          cfg_queue.size() > 0) begin
        cfg_item_t item;
        item = cfg_queue.pop_front();
        cfg_current = item.access;
        cfg_current_checked = item.checked;
        cfg_req = 1'b1;
        cfg_we = cfg_current.write;
        cfg_addr = cfg_current.addr;
        cfg_wdata = cfg_current.wdata;
        cfg_outstanding = 1;
        cfg_waited = 0;
        if (cfg_current_checked)
          cfg_events.push_back('{EVENT_RAISE, cfg_current, 1'b0, 32'h0});
      end
    end
  end

  // Register access from the test; returns when answered or dropped
  task automatic cfg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output bit err, output logic [31:0] rdata, input bit checked = 1);
    cfg_item_t item;
    int ticket;
    item.access.write = write;
    item.access.addr = addr;
    item.access.wdata = wdata;
    item.checked = checked;
    cfg_queue.push_back(item);
    cfg_issued++;
    ticket = cfg_issued;
    while (cfg_completed < ticket)
      @(negedge cfg_clk);
    err = cfg_last_err;
    rdata = cfg_last_rdata;
    // Let the clk driver hand the answer to the model before the caller goes on
    @(negedge clk);
    @(negedge clk);
  endtask

  task automatic cfg_write(logic [15:0] addr, logic [31:0] wdata, int expect_err = 0);
    bit err;
    logic [31:0] rdata;
    cfg_access(1'b1, addr, wdata, err, rdata);
    if (expect_err >= 0 && err != expect_err[0])
      fail($sformatf("write %h = %h: cfg_err %b, expected %0d", addr, wdata, err, expect_err));
  endtask

  task automatic cfg_read(logic [15:0] addr, output logic [31:0] rdata, input int expect_err = 0);
    bit err;
    cfg_access(1'b0, addr, 32'h0, err, rdata);
    if (expect_err >= 0 && err != expect_err[0])
      fail($sformatf("read %h: cfg_err %b, expected %0d", addr, err, expect_err));
  endtask

  // Read that the model does not see, for a value that only the answer can settle
  task automatic cfg_read_unchecked(logic [15:0] addr, output logic [31:0] rdata);
    bit err;
    cfg_access(1'b0, addr, 32'h0, err, rdata, 0);
    if (err)
      fail($sformatf("read %h: cfg_err", addr));
  endtask

  // Places a request and returns at once; the caller waits on cfg_completed
  task automatic cfg_post(bit write, logic [15:0] addr, logic [31:0] wdata, bit checked);
    cfg_item_t item;
    item.access.write = write;
    item.access.addr = addr;
    item.access.wdata = wdata;
    item.checked = checked;
    cfg_queue.push_back(item);
    cfg_issued++;
  endtask

  task automatic cfg_read_expect(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] rdata;
    cfg_read(addr, rdata);
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("read %h: %h, expected %h under mask %h", addr, rdata, expected, mask));
  endtask

  // clk driver: checks the outputs of this cycle, then drives the inputs of this cycle
  logic [511:0] rx_data_hist [2];
  logic [15:0] rx_side_hist [2];
  longint check_from;
  longint passthru_from;
  longint passthru_checked;

  function automatic bit boundary_now(longint c);
    foreach (boundaries[i])
      if (boundaries[i] == c)
        return 1;
    return 0;
  endfunction

  initial begin : clk_driver
    inputs_t in;
    outputs_t out;
    rst_n = 1'b0;
    fr_data = '0;
    fr_valid = 1'b0;
    fr_cal_start = 1'b0;
    frame_strobe = 1'b0;
    sc_req = '0;
    rx_in_data = '0;
    rx_in_side = '0;
    scan_en = 1'b0;
    scan_in = '0;
    check_from = 5;
    passthru_from = 3;
    passthru_checked = 0;
    forever begin
      @(negedge clk);

      // Outputs
      if (cycle >= check_from && model != null) begin
        out.valid = sc_valid;
        out.sof = sc_sof;
        out.fill = sc_fill;
        out.data = sc_data;
        model.check(cycle, out);
      end
      if (cycle >= passthru_from) begin
        if (rx_out_data !== rx_data_hist[1] || rx_out_side !== rx_side_hist[1])
          fail($sformatf("rx_out %h/%h, expected %h/%h", rx_out_side, rx_out_data, rx_side_hist[1], rx_data_hist[1]));
        passthru_checked++;
      end

      // Register-port events in the order the agent saw them
      while (cfg_events.size() > 0 && model != null) begin
        cfg_event_t event_item;
        event_item = cfg_events.pop_front();
        if (trace)
          $display("cycle %0d: cfg event %0d %s %h %h err %b rdata %h", cycle, event_item.kind,
                   event_item.access.write ? "write" : "read", event_item.access.addr, event_item.access.wdata,
                   event_item.err, event_item.rdata);
        case (event_item.kind)
          EVENT_RAISE: model.raise(event_item.access.write, event_item.access.addr, event_item.access.wdata);
          EVENT_ANSWER: model.answer(event_item.err, event_item.rdata, cycle);
          default: model.abort();
        endcase
      end

      // Inputs
      if (model != null) begin
        in.rst_n = !(cycle >= reset_from && cycle < reset_until);
        in.frame_strobe = 0;
        if (strobe_period > 0 && cycle >= next_strobe) begin
          in.frame_strobe = 1;
          next_strobe = cycle + strobe_period;
        end
        foreach (strobe_cycles[i])
          if (strobe_cycles[i] == cycle)
            in.frame_strobe = 1;
        if (in.frame_strobe) begin
          boundaries.push_back(cycle + BOUNDARY_DELAY);
          last_boundary = cycle + BOUNDARY_DELAY;
        end

        // Strobes around a core reset, which make no boundary after it
        foreach (early_strobe_cycles[i])
          if (early_strobe_cycles[i] == cycle)
            in.frame_strobe = 1;
        while (boundaries.size() > 0 && boundaries[0] < cycle)
          void'(boundaries.pop_front());

        in.fr_valid = stimulus.percent(valid_percent) || cycle == force_valid_cycle || cycle == early_valid_cycle;
        if (rows_left > 0) begin
          in.fr_valid = 1;
          rows_left--;
        end
        in.fr_cal_start = 0;
        if (in.fr_valid) begin
          if (misalign_next || cycle == force_valid_cycle || cycle == early_valid_cycle) begin
            frame_position = 0;
            misalign_next = 0;
            in.fr_cal_start = 1;
          end else if (frame_position == 0) begin
            in.fr_cal_start = flag_at_wrap;
          end
          frame_position = (frame_position + 1) % ROWS;
        end else begin
          in.fr_cal_start = stimulus.percent(stray_flag_percent);
        end
        for (int t = 0; t < TOKENS; t++)
          in.fr_data[32*t +: 32] = zero_tokens ? 32'h0 : {cycle[15:0], 8'(t), stimulus.next()[7:0]};

        for (int s = 0; s < SUBCARRIERS; s++) begin
          bit request;
          case (request_mode[s])
            REQUEST_ALWAYS: request = 1;
            REQUEST_PERIODIC: request = cycle % longint'(request_period[s]) == 0;
            REQUEST_RANDOM: request = stimulus.percent(request_percent[s]);
            default: request = 0;
          endcase
          if (boundary_now(cycle) && request_mode[s] != REQUEST_OFF) begin
            request = !skip_next_boundary[s];
            skip_next_boundary[s] = 0;
          end
          if (cycle == force_request_cycle || cycle == early_request_cycle)
            request = 1;
          in.sc_req[s] = request;
        end

        rst_n = in.rst_n;
        fr_valid = in.fr_valid;
        fr_cal_start = in.fr_cal_start;
        fr_data = in.fr_data;
        frame_strobe = in.frame_strobe;
        sc_req = in.sc_req;
        model.step(cycle, in);
      end

      rx_data_hist[1] = rx_data_hist[0];
      rx_side_hist[1] = rx_side_hist[0];
      for (int k = 0; k < 8; k++)
        rx_in_data[64*k +: 64] = stimulus != null ? stimulus.next() : 64'h0;
      rx_in_side = stimulus != null ? stimulus.next()[15:0] : 16'h0;
      rx_data_hist[0] = rx_in_data;
      rx_side_hist[0] = rx_in_side;
    end
  end

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Sends exactly this many rows in consecutive cycles, with valid_percent at 0, and
  // returns once the last of them is driven
  task automatic send_rows(int count);
    rows_left = count;
    while (rows_left > 0)
      @(negedge clk);
  endtask

  task automatic wait_settled(int limit = 4000);
    int waited = 0;
    while (model.copies_alive() > 1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  bit background_done;

  task automatic wait_background();
    while (!background_done)
      @(negedge clk);
  endtask

  // Resets
  task automatic reset_core(int length);
    reset_from = cycle + 2;
    reset_until = reset_from + length;
    while (cycle < reset_until + 2)
      @(negedge clk);
  endtask

  task automatic reset_cfg(int length);
    @(negedge cfg_clk);
    cfg_rst_level = 0;
    repeat (length) @(negedge cfg_clk);
    cfg_rst_level = 1;
  endtask

  task automatic initial_reset();
    reset_from = 0;
    reset_until = 24;
    cfg_rst_level = 0;
    while (cycle < 30)
      @(negedge clk);
    @(negedge cfg_clk);
    cfg_rst_level = 1;
    repeat (3) @(negedge cfg_clk);
  endtask

  // Slot map held by the bench: -1 means disabled
  int bench_map [2][SLOTS];

  task automatic map_write(int bank, int slot, int subcarrier, int expect_err = 0);
    logic [31:0] wdata = subcarrier < 0 ? 32'h0 : 32'h100 | 32'(subcarrier);
    cfg_write(map_addr(bank, slot), wdata, expect_err);
    if (expect_err == 0)
      bench_map[bank][slot] = subcarrier;
  endtask

  // Frees slots first, so a row never passes through a fifth slot of one subcarrier
  task automatic load_map(int bank, int plan [SLOTS]);
    for (int i = 0; i < SLOTS; i++)
      if (bench_map[bank][i] >= 0 && bench_map[bank][i] != plan[i])
        map_write(bank, i, -1);
    for (int i = 0; i < SLOTS; i++)
      if (plan[i] >= 0 && bench_map[bank][i] != plan[i])
        map_write(bank, i, plan[i]);
  endtask

  task automatic clear_bench_map();
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < SLOTS; i++)
        bench_map[b][i] = -1;
  endtask

  function automatic int row_share(int s, int r, int per_row);
    return per_row / SUBCARRIERS + (((s + r) % SUBCARRIERS) < per_row % SUBCARRIERS ? 1 : 0);
  endfunction

  // Workload map: as many slots a row as the mapping rule allows (all 20 at seven and
  // eight subcarriers), spread evenly and rotated from row to row
  function automatic void full_map(ref int plan [SLOTS], input int spacing, input int frame);
    real limit = 128.0 * (1.0 - 1.0 / real'(frame) - (spacing > 0 ? 1.0 / real'(spacing) : 0.0));
    int per_row = TOKENS < 4 * SUBCARRIERS ? TOKENS : 4 * SUBCARRIERS;
    int most;
    do begin
      most = 0;
      for (int s = 0; s < SUBCARRIERS; s++) begin
        int slots = 0;
        for (int r = 0; r < ROWS; r++)
          slots += row_share(s, r, per_row);
        most = slots > most ? slots : most;
      end
      if (4.0 * real'(most) > limit)
        per_row--;
    end while (4.0 * real'(most) > limit);
    for (int r = 0; r < ROWS; r++) begin
      int codes [$];
      for (int s = 0; s < SUBCARRIERS; s++)
        repeat (row_share(s, r, per_row))
          codes.push_back(s);
      for (int t = 0; t < TOKENS; t++) begin
        int pick;
        plan[TOKENS * r + t] = -1;
        if (stimulus.below(TOKENS - t) >= codes.size())
          continue;
        pick = stimulus.below(codes.size());
        plan[TOKENS * r + t] = codes[pick];
        codes.delete(pick);
      end
    end
  endfunction

  function automatic int slot_count(int plan [SLOTS], int s);
    int count = 0;
    foreach (plan[i])
      count += plan[i] == s ? 1 : 0;
    return count;
  endfunction

  function automatic void subcarrier_list(ref int list [$]);
    list.delete();
    for (int s = 0; s < SUBCARRIERS; s++)
      list.push_back(s);
  endfunction

  // Random map with a given number of slots per row over the listed subcarriers
  function automatic void partial_map(ref int plan [SLOTS], input int per_row, input int allowed [$]);
    for (int r = 0; r < ROWS; r++) begin
      int used [SUBCARRIERS];
      int placed = 0;
      foreach (used[s])
        used[s] = 0;
      for (int t = 0; t < TOKENS; t++)
        plan[TOKENS * r + t] = -1;
      while (placed < per_row) begin
        int t = stimulus.below(TOKENS);
        int s = allowed[stimulus.below(allowed.size())];
        if (plan[TOKENS * r + t] < 0 && used[s] < 4) begin
          plan[TOKENS * r + t] = s;
          used[s]++;
          placed++;
        end
      end
    end
  endfunction

  // Below seven subcarriers a random map gets fewer slots a row, so that each subcarrier
  // carries the load that it has at seven. Otherwise a busy subcarrier goes above the
  // mapping rule and its queue drops words, which only the run 'peak' expects.
  function automatic int slots_per_row(int at_seven);
    return SUBCARRIERS < 7 ? at_seven * SUBCARRIERS / 7 : at_seven;
  endfunction

  // Each row holds counts[s] slots of subcarrier s at random places. With vary set, a row
  // may hold one more or one less, so that a calendar need not carry whole words and a
  // swap can find a partial word.
  function automatic void weighted_map(ref int plan [SLOTS], input int counts [SUBCARRIERS], input bit vary = 0);
    for (int r = 0; r < ROWS; r++) begin
      for (int t = 0; t < TOKENS; t++)
        plan[TOKENS * r + t] = -1;
      for (int s = 0; s < SUBCARRIERS; s++) begin
        int placed = 0;
        int wanted = counts[s];
        if (vary)
          wanted = wanted + stimulus.below(3) - 1;
        wanted = wanted < 0 ? 0 : wanted > 4 ? 4 : wanted;
        while (placed < wanted) begin
          int t = stimulus.below(TOKENS);
          if (plan[TOKENS * r + t] < 0) begin
            plan[TOKENS * r + t] = s;
            placed++;
          end
        end
      end
    end
  endfunction

  // Swap and commit, waiting until each has landed
  task automatic swap_to(int bank, int limit = 200);
    logic [31:0] rdata;
    int polls = 0;
    cfg_write(ADDR_SWAP, 32'(bank));
    do begin
      cfg_read(ADDR_SWAP, rdata);
      polls++;
    end while (rdata[1] && polls < limit);
    if (rdata[1] || rdata[0] != bank[0])
      fail($sformatf("swap to bank %0d has not landed (SWAP reads %h)", bank, rdata));
  endtask

  task automatic write_settings(settings_t settings);
    cfg_write(ADDR_PILOT_SPACING, 32'(settings.spacing));
    for (int k = 0; k < 4; k++) begin
      cfg_write(ADDR_PILOT_WORD + 16'(k), settings.pilot[32*k +: 32]);
      cfg_write(ADDR_MARKER_WORD + 16'(k), settings.marker[32*k +: 32]);
      cfg_write(ADDR_FILL_WORD + 16'(k), settings.fill[32*k +: 32]);
    end
  endtask

  task automatic commit_settings(settings_t settings, int limit = 200);
    logic [31:0] rdata;
    int polls = 0;
    write_settings(settings);
    cfg_write(ADDR_COMMIT, 32'h1);
    do begin
      cfg_read(ADDR_COMMIT, rdata);
      polls++;
    end while (rdata[0] && polls < limit);
    if (rdata[0])
      fail("commit has not landed");
  endtask

  function automatic settings_t random_settings(int spacing);
    settings_t settings;
    settings.spacing = 16'(spacing);
    settings.pilot = stimulus.word128();
    settings.marker = stimulus.word128();
    settings.fill = stimulus.word128();
    return settings;
  endfunction

  task automatic request_all(int mode, int percent = 100);
    for (int s = 0; s < SUBCARRIERS; s++) begin
      request_mode[s] = mode;
      request_percent[s] = percent;
      request_period[s] = 2;
    end
  endtask

  task automatic strobe_in(int delay);
    strobe_cycles.push_back(cycle + delay);
  endtask

  // Stops input and lets every modulator empty its queue
  task automatic drain(int limit = 3000);
    int waited = 0;
    bit busy;
    valid_percent = 0;
    do begin
      @(negedge clk);
      waited++;
      busy = 0;
      for (int s = 0; s < SUBCARRIERS; s++)
        if (model.main().queue_words(s) > 0 && request_mode[s] != REQUEST_OFF)
          busy = 1;
    end while (busy && waited < limit);
    if (busy)
      fail("queues did not drain");
  endtask

  // Every counter and status of one subcarrier, compared by the model
  task automatic read_subcarrier(int s);
    logic [31:0] rdata;
    cfg_read(sc_status_addr(s), rdata);
    cfg_read(overflow_count_addr(s), rdata);
    cfg_read(fill_count_addr(s), rdata);
    cfg_read(queue_level_addr(s), rdata);
  endtask

  task automatic read_status_all();
    logic [31:0] rdata;
    cfg_read(ADDR_STATUS, rdata);
    cfg_read(ADDR_FRAME_CYCLES, rdata);
    cfg_read(ADDR_ACTIVE_SPACING, rdata);
    for (int s = 0; s < SUBCARRIERS; s++)
      read_subcarrier(s);
  endtask

  // marker_missed of every subcarrier through SC_STATUS, then the STATUS summary.
  // Metal revision 0 keeps STATUS bits 15:8 at 0 whatever marker_missed holds.
  task automatic check_summary(logic [7:0] missed);
    logic [31:0] rdata;
    logic [7:0] summary = 8'h0;
    for (int s = 0; s < SUBCARRIERS; s++)
      cfg_read_expect(sc_status_addr(s), 32'(missed[s]), 32'h1);
    cfg_read(ADDR_STATUS, rdata);
    if (rdata[15:8] !== summary)
      fail($sformatf("STATUS bits 15:8 read %b with marker_missed %b, expected %b", rdata[15:8], missed, summary));
  endtask

  // Common start of every run
  task automatic start_run();
    logic [31:0] id;
    valid_percent = 0;
    rows_left = 0;
    stray_flag_percent = 0;
    zero_tokens = 0;
    flag_at_wrap = 1;
    misalign_next = 0;
    frame_position = 0;
    force_valid_cycle = -1;
    early_valid_cycle = -1;
    force_request_cycle = -1;
    early_request_cycle = -1;
    strobe_period = 0;
    next_strobe = 0;
    last_boundary = -1;
    request_all(REQUEST_OFF);
    foreach (skip_next_boundary[s])
      skip_next_boundary[s] = 0;
    clear_bench_map();
    initial_reset();

    // A bench built for another size or metal revision stops here
    cfg_read_unchecked(ADDR_ID, id);
    if (id !== EXPECTED_ID) begin
      fail($sformatf("ID reads %h, so the design has %0d subcarriers and metal revision %0d, and the bench expects %h",
                     id, id[7:0], id[15:8], EXPECTED_ID));
      finish_run();
    end
  endtask

  task automatic start_traffic(int percent = 100);
    valid_percent = percent;
  endtask

  task automatic start_frames(int period);
    strobe_period = period;
    next_strobe = cycle + 4;
  endtask

  `include "scd_tb_tests.svh"

  // Watchdog
  initial begin
    longint limit_ns;
    limit_ns = 400_000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    fail($sformatf("watchdog: run %s still going after %0d ns", test_name, limit_ns));
    finish_run();
  end

  task automatic finish_run();
    if (model != null && model.errors > 0)
      failures += model.errors;
    if (model != null && model.main().overflow_ambiguous > 0)
      fail("a word reached a nearly full queue right after a pop, so the drop point was not fixed");
    if (passthru_checked == 0)
      fail("pass-through never checked");
    if (model != null)
      $display("checked: %s, %0d pass-through cycles", model.summary(), passthru_checked);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", failures, test_name);
    $finish;
  endtask

  initial begin
    // The port signals take their widths from the bench package, which must match the design
    if ($bits(sc_req) != SUBCARRIERS || $bits(sc_valid) != SUBCARRIERS || $bits(sc_sof) != SUBCARRIERS ||
        $bits(sc_fill) != 4 * SUBCARRIERS || $bits(sc_data) != 128 * SUBCARRIERS) begin
      $display("ERROR bench: subcarrier port widths do not follow SUBCARRIERS = %0d", SUBCARRIERS);
      $display("BENCH FAIL port widths");
      $finish;
    end

    failures = 0;
    model = null;
    reset_from = 0;
    reset_until = 24;
    foreach (request_mode[s])
      request_mode[s] = REQUEST_OFF;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    stimulus = new(longint'(seed) * 7919 + longint'(test_name.len()));
    model = new();
    $display("run %s seed %0d clk period %0.4f ns", test_name, seed, period_ns);
    start_run();
    run_test(test_name);
    finish_run();
  end

endmodule
