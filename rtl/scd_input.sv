// Input stage: registers the framer tokens, counts the calendar position and looks up every token's
// slot-map entry, then drives the broadcast to the steering slices one cycle later.
// The map holds two banks of 160 entries in flops. The register port writes only the shadow bank,
// and a requested swap takes effect at the next calendar start, so a whole calendar uses one map.
// The lookup selects are registered a cycle ahead from the next counter and bank state, so that only
// the calendar start flag of the current cycle is left in front of the entry multiplexers.

module scd_input #(
  parameter int SUBCARRIERS = 7
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic [639:0]              fr_data,
  input  logic                      fr_valid,
  input  logic                      fr_cal_start,
  input  logic                      map_wr_en,
  input  logic                      map_wr_bank,
  input  logic [7:0]                map_wr_slot,
  input  logic [5:0]                map_wr_entry,
  input  logic [3:0]                map_wr_old,
  input  logic                      map_rd_bank,
  input  logic [7:0]                map_rd_slot,
  output logic [5:0]                map_rd_entry,
  input  logic                      swap_req,
  input  logic                      swap_bank,
  output logic                      swap_pending,
  output logic                      active_bank,
  output logic                      misalign_pulse,
  output logic [639:0]              bcast_data,
  output logic [20*SUBCARRIERS-1:0] bcast_owner,
  output logic [39:0]               bcast_lane,
  output logic                      bcast_swap,
  output logic [SUBCARRIERS-1:0]    bcast_unused
);

  // pin registers
  logic [639:0] token_q;
  logic valid_q;
  logic start_q;

  always_ff @(posedge clk) begin
    token_q <= fr_data;
    if (reset) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      valid_q <= fr_valid;
      start_q <= fr_valid && fr_cal_start;
    end
  end

  // slot map, entries {enable, subcarrier, lane}
  logic [1:0][7:0][19:0][5:0] map_entries;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar i = 0; i < 160; i++) begin : g_slot
      logic slot_clk;
      logic enable;
      logic [2:0] subcarrier;
      logic [1:0] lane;

      scd_clock_gate u_slot_gate (
        .clk        (clk),
        .enable     (reset || (map_wr_en && map_wr_bank == 1'(b) && map_wr_slot == 8'(i))),
        .test_enable(scan_en),
        .gated_clk  (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        enable <= !reset && map_wr_entry[5];
        subcarrier <= map_wr_entry[4:2];
        lane <= map_wr_entry[1:0];
      end

      assign map_entries[b][i / 20][i % 20] = {enable, subcarrier, lane};
    end
  end

  // register read port
  logic [5:0] read_entry;

  always_comb begin
    read_entry = '0;
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 8; r++) begin
        for (int t = 0; t < 20; t++) begin
          if (map_rd_bank == 1'(b) && map_rd_slot == 8'(20 * r + t) && map_entries[b][r][t][5]) begin
            read_entry = read_entry | map_entries[b][r][t];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    map_rd_entry <= read_entry;
  end

  // slots per bank and subcarrier
  logic [1:0][SUBCARRIERS-1:0][5:0] slot_count;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < SUBCARRIERS; s++) begin
        if (reset) begin
          slot_count[b][s] <= '0;
        end else if (map_wr_en && map_wr_bank == 1'(b)) begin
          slot_count[b][s] <= slot_count[b][s] + 6'(map_wr_entry[5] && map_wr_entry[4:2] == 3'(s)) - 6'(map_wr_old[3] && map_wr_old[2:0] == 3'(s));
        end
      end
    end
  end

  // calendar position and bank state
  logic synced;
  logic [2:0] expected;
  logic wanted_bank;
  logic take;
  logic calendar_start;
  logic swap_now;
  logic [2:0] position;

  assign take = valid_q && (synced || start_q);
  assign calendar_start = start_q || (synced && expected == 3'd0);
  assign swap_now = take && calendar_start && swap_pending;
  assign position = start_q ? 3'd0 : expected;

  logic synced_next;
  logic [2:0] expected_next;
  logic active_next;
  logic pending_next;
  logic wanted_next;
  logic continue_bank;
  logic restart_bank;

  assign synced_next = synced || take;
  assign expected_next = take ? position + 3'd1 : expected;
  assign active_next = swap_now ? wanted_bank : active_bank;
  assign pending_next = swap_req || (swap_pending && !swap_now);
  assign wanted_next = swap_req ? swap_bank : wanted_bank;
  assign continue_bank = synced_next && expected_next == 3'd0 && pending_next ? wanted_next : active_next;
  assign restart_bank = pending_next ? wanted_next : active_next;

  // lookup selects for the next cycle, by bank and position
  logic [1:0][7:0] continue_select;
  logic [1:0] restart_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      synced <= 1'b0;
      expected <= 3'd0;
      active_bank <= 1'b0;
      swap_pending <= 1'b0;
      wanted_bank <= 1'b0;
      continue_select <= 16'h0001;
      restart_select <= 2'b01;
      misalign_pulse <= 1'b0;
    end else begin
      synced <= synced_next;
      expected <= expected_next;
      active_bank <= active_next;
      swap_pending <= pending_next;
      wanted_bank <= wanted_next;
      for (int b = 0; b < 2; b++) begin
        restart_select[b] <= restart_bank == 1'(b);
        for (int p = 0; p < 8; p++) begin
          continue_select[b][p] <= continue_bank == 1'(b) && expected_next == 3'(p);
        end
      end
      misalign_pulse <= take && start_q && synced && expected != 3'd0;
    end
  end

  // lookup
  logic [19:0][5:0] entry_continue;
  logic [19:0][5:0] entry_restart;
  logic [19:0][5:0] entry;

  always_comb begin
    for (int t = 0; t < 20; t++) begin
      entry_continue[t] = '0;
      entry_restart[t] = '0;
      for (int b = 0; b < 2; b++) begin
        entry_restart[t] = entry_restart[t] | ({6{restart_select[b]}} & map_entries[b][0][t]);
        for (int p = 0; p < 8; p++) begin
          entry_continue[t] = entry_continue[t] | ({6{continue_select[b][p]}} & map_entries[b][p][t]);
        end
      end
      entry[t] = start_q ? entry_restart[t] : entry_continue[t];
    end
  end

  // broadcast
  // Every token carries its subcarrier one-hot, so that a steering slice reads its own bit instead of
  // comparing a code at the far end of the broadcast wires.
  always_ff @(posedge clk) begin
    bcast_data <= token_q;
    for (int t = 0; t < 20; t++) begin
      bcast_lane[2*t +: 2] <= entry[t][1:0];
    end
    for (int s = 0; s < SUBCARRIERS; s++) begin
      bcast_unused[s] <= slot_count[wanted_bank][s] == 6'd0;
    end
    if (reset) begin
      bcast_owner <= '0;
      bcast_swap <= 1'b0;
    end else begin
      for (int t = 0; t < 20; t++) begin
        for (int s = 0; s < SUBCARRIERS; s++) begin
          bcast_owner[SUBCARRIERS*t + s] <= take && entry[t][5] && entry[t][4:2] == 3'(s);
        end
      end
      bcast_swap <= swap_now;
    end
  end

endmodule
