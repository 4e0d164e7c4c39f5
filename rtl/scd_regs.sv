// Register port: takes one request at a time in cfg_clk, carries it into clk with a four-phase handshake
// and answers with cfg_ack, cfg_err and cfg_rdata. All registers live in the clk domain. The clk side of the
// handshake is reset by cfg_rst_n alone and decides every answer, so an access that meets a core reset is
// answered with an error. A slot-map write runs two scans over its calendar row through the map read port,
// one to apply the four-slot limit and one to rewrite every lane as the slot's rank in its subcarrier.

module scd_regs #(
  parameter int SUBCARRIERS = 7
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     cfg_clk,
  input  logic                     cfg_rst_n,
  input  logic                     scan_en,
  input  logic                     cfg_req,
  input  logic                     cfg_we,
  input  logic [15:0]              cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_ack,
  output logic                     cfg_err,
  output logic [31:0]              cfg_rdata,
  output logic                     map_wr_en,
  output logic                     map_wr_bank,
  output logic [7:0]               map_wr_slot,
  output logic [5:0]               map_wr_entry,
  output logic [3:0]               map_wr_old,
  output logic                     map_rd_bank,
  output logic [7:0]               map_rd_slot,
  input  logic [5:0]               map_rd_entry,
  output logic                     swap_req,
  output logic                     swap_bank,
  input  logic                     swap_pending,
  input  logic                     active_bank,
  input  logic                     misalign_pulse,
  input  logic                     boundary,
  input  logic [SUBCARRIERS-1:0]   marker_missed_pulse,
  input  logic [SUBCARRIERS-1:0]   fill_pulse,
  input  logic [SUBCARRIERS-1:0]   in_frame,
  input  logic [SUBCARRIERS-1:0]   overflow_pulse,
  input  logic [9*SUBCARRIERS-1:0] queue_level,
  input  logic [SUBCARRIERS-1:0]   queue_empty,
  input  logic [SUBCARRIERS-1:0]   pack_empty,
  output logic [15:0]              active_spacing,
  output logic [127:0]             active_pilot,
  output logic [127:0]             active_marker,
  output logic [127:0]             active_fill
);

  // reset synchronizers
  logic cfg_rst_n_cfg;
  logic cfg_rst_n_clk;
  logic cfg_reset;
  logic handshake_reset;

  scd_sync #(.WIDTH(1)) u_cfg_reset_sync (
    .clk(cfg_clk),
    .d  (cfg_rst_n),
    .q  (cfg_rst_n_cfg)
  );

  scd_sync #(.WIDTH(1)) u_handshake_reset_sync (
    .clk(clk),
    .d  (cfg_rst_n),
    .q  (cfg_rst_n_clk)
  );

  assign cfg_reset = !cfg_rst_n_cfg;
  assign handshake_reset = !cfg_rst_n_clk;

  // flag crossings
  logic request_flag;
  logic request_seen;
  logic answer_flag;
  logic answer_seen;

  scd_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .d  (request_flag),
    .q  (request_seen)
  );

  scd_sync #(.WIDTH(1)) u_answer_sync (
    .clk(cfg_clk),
    .d  (answer_flag),
    .q  (answer_seen)
  );

  // cfg_clk side
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT_ANSWER,
    PORT_WAIT_RELEASE
  } port_state_t;

  port_state_t port_state;
  logic request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic answer_err;
  logic [31:0] answer_rdata;
  logic ack_q;

  always_ff @(posedge cfg_clk) begin
    if (port_state == PORT_IDLE && cfg_req) begin
      request_we <= cfg_we;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
    if (cfg_reset) begin
      port_state <= PORT_IDLE;
      request_flag <= 1'b0;
      ack_q <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      ack_q <= 1'b0;
      if (port_state == PORT_IDLE) begin
        if (cfg_req && !answer_seen) begin
          request_flag <= 1'b1;
          port_state <= PORT_WAIT_ANSWER;
        end
      end else if (port_state == PORT_WAIT_ANSWER) begin
        if (answer_seen) begin
          ack_q <= 1'b1;
          cfg_err <= answer_err;
          cfg_rdata <= answer_rdata;
          request_flag <= 1'b0;
          port_state <= PORT_WAIT_RELEASE;
        end
      end else if (port_state == PORT_WAIT_RELEASE) begin
        if (!answer_seen) begin
          port_state <= PORT_IDLE;
        end
      end
    end
  end

  assign cfg_ack = ack_q;

  // clk side of the handshake
  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_EXECUTE,
    LINK_RELEASE
  } link_state_t;

  link_state_t link_state;
  logic command_we;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;
  logic execute_start;
  logic execute_busy;
  logic execute_done;
  logic execute_err;
  logic [31:0] execute_rdata;

  // After its own reset the clk side waits for the request flag to fall, so that a request
  // caught in flight by cfg_rst_n is never executed.
  logic request_taken;
  logic answer_forced;
  logic answer_load;

  assign request_taken = link_state == LINK_IDLE && request_seen && !execute_busy;
  assign answer_forced = core_reset && (request_taken || link_state == LINK_EXECUTE);
  assign answer_load = answer_forced || (link_state == LINK_EXECUTE && execute_done);

  always_ff @(posedge clk) begin
    if (request_taken) begin
      command_we <= request_we;
      command_addr <= request_addr;
      command_wdata <= request_wdata;
    end
    if (answer_load) begin
      answer_err <= answer_forced || execute_err;
      answer_rdata <= answer_forced ? 32'd0 : execute_rdata;
    end
    if (handshake_reset) begin
      link_state <= LINK_RELEASE;
      answer_flag <= 1'b0;
      execute_start <= 1'b0;
    end else begin
      execute_start <= request_taken && !core_reset;
      if (link_state == LINK_IDLE) begin
        if (answer_forced) begin
          answer_flag <= 1'b1;
          link_state <= LINK_RELEASE;
        end else if (request_taken) begin
          link_state <= LINK_EXECUTE;
        end
      end else if (link_state == LINK_EXECUTE) begin
        if (answer_load) begin
          answer_flag <= 1'b1;
          link_state <= LINK_RELEASE;
        end
      end else if (link_state == LINK_RELEASE) begin
        if (!request_seen) begin
          answer_flag <= 1'b0;
          link_state <= LINK_IDLE;
        end
      end
    end
  end

  // address decode
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_SWAP = 16'h0002;
  localparam logic [15:0] ADDR_COMMIT = 16'h0003;
  localparam logic [15:0] ADDR_PILOT_SPACING = 16'h0004;
  localparam logic [15:0] ADDR_FRAME_CYCLES = 16'h0005;
  localparam logic [15:0] ADDR_ACTIVE_SPACING = 16'h0006;

  logic is_id;
  logic is_status;
  logic is_swap;
  logic is_commit;
  logic is_spacing;
  logic is_frame_cycles;
  logic is_active_spacing;
  logic is_word;
  logic is_subcarrier;
  logic is_map;
  logic [SUBCARRIERS-1:0] subcarrier_hit;
  logic [7:0] map_slot;
  logic map_bank;

  assign is_id = command_addr == ADDR_ID;
  assign is_status = command_addr == ADDR_STATUS;
  assign is_swap = command_addr == ADDR_SWAP;
  assign is_commit = command_addr == ADDR_COMMIT;
  assign is_spacing = command_addr == ADDR_PILOT_SPACING;
  assign is_frame_cycles = command_addr == ADDR_FRAME_CYCLES;
  assign is_active_spacing = command_addr == ADDR_ACTIVE_SPACING;
  assign is_word = command_addr[15:4] == 12'h001 && command_addr[3:2] != 2'b11;
  assign is_subcarrier = command_addr[15:8] == 8'h01 && command_addr[3:2] == 2'b00 && |subcarrier_hit;
  assign map_slot = command_addr[7:0];
  assign map_bank = command_addr[8];
  assign is_map = command_addr[15:9] == 7'b0001_000 && map_slot < 8'd160;

  always_comb begin
    for (int s = 0; s < SUBCARRIERS; s++) begin
      subcarrier_hit[s] = command_addr[7:4] == 4'(s);
    end
  end

  // registers
  logic core_reset_seen;
  logic cal_misaligned;
  logic commit_pending;
  logic [15:0] shadow_spacing;
  logic [11:0][31:0] shadow_words;
  logic [11:0][31:0] active_words;
  logic [23:0] frame_cycles;
  logic [23:0] since_boundary;
  logic boundary_seen;
  logic [SUBCARRIERS-1:0] marker_missed;
  logic [SUBCARRIERS-1:0][15:0] overflow_count;
  logic [SUBCARRIERS-1:0][15:0] fill_count;
  logic [SUBCARRIERS-1:0] drained;

  assign drained = pack_empty & queue_empty;
  assign active_pilot = active_words[3:0];
  assign active_marker = active_words[7:4];
  assign active_fill = active_words[11:8];

  // read data and refusals
  logic [31:0] read_value;
  logic simple_err;

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = 32'h5CD1_0000 + 32'(SUBCARRIERS);
    end
    if (is_status) begin
      read_value[4:0] = {commit_pending, active_bank, swap_pending, cal_misaligned, core_reset_seen};
    end
    if (is_swap) begin
      read_value[1:0] = {swap_pending, active_bank};
    end
    if (is_commit) begin
      read_value[0] = commit_pending;
    end
    if (is_spacing) begin
      read_value[15:0] = shadow_spacing;
    end
    if (is_frame_cycles) begin
      read_value[23:0] = frame_cycles;
    end
    if (is_active_spacing) begin
      read_value[15:0] = active_spacing;
    end
    for (int w = 0; w < 12; w++) begin
      if (is_word && command_addr[3:0] == 4'(w)) begin
        read_value = shadow_words[w];
      end
    end
    for (int s = 0; s < SUBCARRIERS; s++) begin
      if (is_subcarrier && subcarrier_hit[s]) begin
        case (command_addr[1:0])
          2'd0: read_value[2:0] = {in_frame[s], drained[s], marker_missed[s]};
          2'd1: read_value[15:0] = overflow_count[s];
          2'd2: read_value[15:0] = fill_count[s];
          default: read_value[8:0] = queue_level[9*s +: 9];
        endcase
      end
    end
  end

  logic is_read_only;
  logic is_shadow;
  logic is_mapped;

  assign is_read_only = is_id || is_frame_cycles || is_active_spacing || (is_subcarrier && command_addr[1:0] == 2'd3);
  assign is_shadow = is_spacing || is_word;
  assign is_mapped = is_id || is_status || is_swap || is_commit || is_shadow || is_frame_cycles || is_active_spacing || is_subcarrier;

  always_comb begin
    simple_err = !is_mapped;
    if (command_we) begin
      if (is_read_only) begin
        simple_err = 1'b1;
      end
      if (is_swap && swap_pending) begin
        simple_err = 1'b1;
      end
      if ((is_commit || is_shadow) && commit_pending) begin
        simple_err = 1'b1;
      end
    end
  end

  // execution of one request
  typedef enum logic [2:0] {
    EXEC_IDLE,
    EXEC_READ,
    EXEC_READ_DONE,
    EXEC_CHECK,
    EXEC_UPDATE
  } exec_state_t;

  exec_state_t exec_state;
  logic simple_write;
  logic map_refused;
  logic target_enable;
  logic [2:0] target_subcarrier;
  logic [7:0] row_base;

  assign target_enable = command_wdata[8];
  assign target_subcarrier = command_wdata[2:0];
  assign row_base = 8'(map_slot / 8'd20) * 8'd20;
  assign map_refused = map_bank == active_bank || swap_pending || (target_enable && 32'(target_subcarrier) >= SUBCARRIERS);
  assign simple_write = execute_start && exec_state == EXEC_IDLE && !is_map && command_we && !simple_err;
  assign execute_busy = exec_state != EXEC_IDLE;

  // row scan through the map read port
  logic [4:0] scan_left;
  logic entry_valid;
  logic [7:0] entry_slot;
  logic scan_finished;
  logic [2:0] others;
  logic [SUBCARRIERS-1:0][2:0] rank;
  logic [3:0] merged;
  logic [1:0] merged_lane;

  assign scan_finished = scan_left == 5'd0 && !entry_valid;
  assign merged = entry_slot == map_slot ? {target_enable, target_enable ? target_subcarrier : 3'd0} : map_rd_entry[5:2];

  always_comb begin
    merged_lane = '0;
    for (int s = 0; s < SUBCARRIERS; s++) begin
      if (merged[2:0] == 3'(s)) begin
        merged_lane = rank[s][1:0];
      end
    end
  end

  always_comb begin
    execute_done = 1'b0;
    execute_err = 1'b0;
    execute_rdata = '0;
    if (exec_state == EXEC_IDLE && execute_start && !is_map) begin
      execute_done = 1'b1;
      execute_err = simple_err;
      execute_rdata = simple_err || command_we ? 32'd0 : read_value;
    end
    if (exec_state == EXEC_IDLE && execute_start && is_map && command_we && map_refused) begin
      execute_done = 1'b1;
      execute_err = 1'b1;
    end
    if (exec_state == EXEC_READ_DONE) begin
      execute_done = 1'b1;
      execute_rdata = {23'd0, map_rd_entry[5], 2'd0, map_rd_entry[1:0], 1'b0, map_rd_entry[4:2]};
    end
    if (exec_state == EXEC_CHECK && scan_finished && others == 3'd4) begin
      execute_done = 1'b1;
      execute_err = 1'b1;
    end
    if (exec_state == EXEC_UPDATE && scan_finished) begin
      execute_done = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    entry_slot <= map_rd_slot;
    map_wr_bank <= map_bank;
    map_wr_slot <= entry_slot;
    map_wr_entry <= {merged, merged[3] ? merged_lane : 2'd0};
    map_wr_old <= map_rd_entry[5:2];
    if (core_reset) begin
      exec_state <= EXEC_IDLE;
      scan_left <= '0;
      entry_valid <= 1'b0;
      map_wr_en <= 1'b0;
      map_rd_bank <= 1'b0;
      map_rd_slot <= '0;
      others <= '0;
      rank <= '0;
    end else begin
      entry_valid <= scan_left != 5'd0;
      map_wr_en <= exec_state == EXEC_UPDATE && entry_valid;
      if (scan_left != 5'd0) begin
        scan_left <= scan_left - 5'd1;
        map_rd_slot <= map_rd_slot + 8'd1;
      end
      if (exec_state == EXEC_IDLE) begin
        if (execute_start && is_map) begin
          map_rd_bank <= map_bank;
          if (!command_we) begin
            map_rd_slot <= map_slot;
            exec_state <= EXEC_READ;
          end else if (!map_refused) begin
            map_rd_slot <= row_base;
            scan_left <= 5'd20;
            others <= '0;
            rank <= '0;
            exec_state <= target_enable ? EXEC_CHECK : EXEC_UPDATE;
          end
        end
      end else if (exec_state == EXEC_READ) begin
        exec_state <= EXEC_READ_DONE;
      end else if (exec_state == EXEC_READ_DONE) begin
        exec_state <= EXEC_IDLE;
      end else if (exec_state == EXEC_CHECK) begin
        if (entry_valid && entry_slot != map_slot && map_rd_entry[5] && map_rd_entry[4:2] == target_subcarrier && others != 3'd4) begin
          others <= others + 3'd1;
        end
        if (scan_finished) begin
          if (others == 3'd4) begin
            exec_state <= EXEC_IDLE;
          end else begin
            map_rd_slot <= row_base;
            scan_left <= 5'd20;
            exec_state <= EXEC_UPDATE;
          end
        end
      end else if (exec_state == EXEC_UPDATE) begin
        if (entry_valid && merged[3]) begin
          for (int s = 0; s < SUBCARRIERS; s++) begin
            if (merged[2:0] == 3'(s)) begin
              rank[s] <= rank[s] + 3'd1;
            end
          end
        end
        if (scan_finished) begin
          exec_state <= EXEC_IDLE;
        end
      end
    end
  end

  // swap request
  always_ff @(posedge clk) begin
    if (core_reset) begin
      swap_req <= 1'b0;
      swap_bank <= 1'b0;
    end else begin
      swap_req <= simple_write && is_swap;
      if (simple_write && is_swap) begin
        swap_bank <= command_wdata[0];
      end
    end
  end

  // status and commit
  logic commit_now;

  assign commit_now = boundary && commit_pending;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_reset_seen <= 1'b1;
      cal_misaligned <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      if (simple_write && is_status && command_wdata[0]) begin
        core_reset_seen <= 1'b0;
      end
      if (misalign_pulse) begin
        cal_misaligned <= 1'b1;
      end else if (simple_write && is_status && command_wdata[1]) begin
        cal_misaligned <= 1'b0;
      end
      if (simple_write && is_commit && command_wdata[0]) begin
        commit_pending <= 1'b1;
      end else if (commit_now) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // builder shadow set
  logic spacing_clk;

  scd_clock_gate u_spacing_gate (
    .clk        (clk),
    .enable     (core_reset || (simple_write && is_spacing)),
    .test_enable(scan_en),
    .gated_clk  (spacing_clk)
  );

  always_ff @(posedge spacing_clk) begin
    if (core_reset) begin
      shadow_spacing <= '0;
    end else begin
      shadow_spacing <= command_wdata[15:0];
    end
  end

  for (genvar w = 0; w < 12; w++) begin : g_shadow_word
    logic word_clk;
    logic [31:0] word;

    scd_clock_gate u_word_gate (
      .clk        (clk),
      .enable     (core_reset || (simple_write && is_word && command_addr[3:0] == 4'(w))),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (core_reset) begin
        word <= '0;
      end else begin
        word <= command_wdata;
      end
    end

    assign shadow_words[w] = word;
  end

  // active builder set, copied at the frame boundary
  logic active_clk;

  scd_clock_gate u_active_gate (
    .clk        (clk),
    .enable     (core_reset || commit_now),
    .test_enable(scan_en),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (core_reset) begin
      active_spacing <= '0;
      active_words <= '0;
    end else begin
      active_spacing <= shadow_spacing;
      active_words <= shadow_words;
    end
  end

  // frame length
  always_ff @(posedge clk) begin
    if (core_reset) begin
      since_boundary <= '0;
      boundary_seen <= 1'b0;
      frame_cycles <= '0;
    end else if (boundary) begin
      since_boundary <= 24'd1;
      boundary_seen <= 1'b1;
      if (boundary_seen) begin
        frame_cycles <= since_boundary;
      end
    end else if (since_boundary != '1) begin
      since_boundary <= since_boundary + 24'd1;
    end
  end

  // subcarrier status and counters
  always_ff @(posedge clk) begin
    for (int s = 0; s < SUBCARRIERS; s++) begin
      if (core_reset) begin
        marker_missed[s] <= 1'b0;
        overflow_count[s] <= '0;
        fill_count[s] <= '0;
      end else begin
        if (marker_missed_pulse[s]) begin
          marker_missed[s] <= 1'b1;
        end else if (simple_write && is_subcarrier && subcarrier_hit[s] && command_addr[1:0] == 2'd0 && command_wdata[0]) begin
          marker_missed[s] <= 1'b0;
        end
        if (simple_write && is_subcarrier && subcarrier_hit[s] && command_addr[1:0] == 2'd1) begin
          overflow_count[s] <= '0;
        end else if (overflow_pulse[s] && overflow_count[s] != '1) begin
          overflow_count[s] <= overflow_count[s] + 16'd1;
        end
        if (simple_write && is_subcarrier && subcarrier_hit[s] && command_addr[1:0] == 2'd2) begin
          fill_count[s] <= '0;
        end else if (fill_pulse[s] && fill_count[s] != '1) begin
          fill_count[s] <= fill_count[s] + 16'd1;
        end
      end
    end
  end

endmodule
