// Carberry-SCD subcarrier frame distributor, flat top level
`include "scd_size.svh"

module scd_top #(
  parameter int SUBCARRIERS = `SCD_SUBCARRIERS
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [639:0]               fr_data,
  input  logic                       fr_valid,
  input  logic                       fr_cal_start,
  input  logic                       frame_strobe,
  input  logic [SUBCARRIERS-1:0]     sc_req,
  output logic [SUBCARRIERS-1:0]     sc_valid,
  output logic [SUBCARRIERS-1:0]     sc_sof,
  output logic [4*SUBCARRIERS-1:0]   sc_fill,
  output logic [128*SUBCARRIERS-1:0] sc_data,
  input  logic [511:0]               rx_in_data,
  input  logic [15:0]                rx_in_side,
  output logic [511:0]               rx_out_data,
  output logic [15:0]                rx_out_side,
  input  logic                       cfg_clk,
  input  logic                       cfg_rst_n,
  input  logic                       cfg_req,
  input  logic                       cfg_we,
  input  logic [15:0]                cfg_addr,
  input  logic [31:0]                cfg_wdata,
  output logic                       cfg_ack,
  output logic                       cfg_err,
  output logic [31:0]                cfg_rdata,
  input  logic                       scan_en,
  input  logic [15:0]                scan_in,
  output logic [15:0]                scan_out
);

  // Core reset
  logic reset_n_sync;
  logic reset;

  scd_sync #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_n_sync)
  );

  assign reset = !reset_n_sync;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Pass-through bus
  scd_passthru u_passthru (
    .clk         (clk),
    .rx_in_data  (rx_in_data),
    .rx_in_side  (rx_in_side),
    .rx_out_data (rx_out_data),
    .rx_out_side (rx_out_side)
  );

  // Frame strobe
  logic                   boundary;
  logic [SUBCARRIERS-1:0] strobe_leaf;

  scd_strobe #(
    .SUBCARRIERS (SUBCARRIERS)
  ) u_strobe (
    .clk          (clk),
    .reset        (reset),
    .frame_strobe (frame_strobe),
    .boundary     (boundary),
    .leaf         (strobe_leaf)
  );

  // Input stage and broadcast
  logic                      map_wr_en;
  logic                      map_wr_bank;
  logic [7:0]                map_wr_slot;
  logic [5:0]                map_wr_entry;
  logic [3:0]                map_wr_old;
  logic                      map_rd_bank;
  logic [7:0]                map_rd_slot;
  logic [5:0]                map_rd_entry;
  logic                      swap_req;
  logic                      swap_bank;
  logic                      swap_pending;
  logic                      active_bank;
  logic                      misalign_pulse;
  logic [639:0]              bcast_data;
  logic [20*SUBCARRIERS-1:0] bcast_owner;
  logic [39:0]               bcast_lane;
  logic                      bcast_swap;
  logic [SUBCARRIERS-1:0]    bcast_unused;

  scd_input #(
    .SUBCARRIERS (SUBCARRIERS)
  ) u_input (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .fr_data        (fr_data),
    .fr_valid       (fr_valid),
    .fr_cal_start   (fr_cal_start),
    .map_wr_en      (map_wr_en),
    .map_wr_bank    (map_wr_bank),
    .map_wr_slot    (map_wr_slot),
    .map_wr_entry   (map_wr_entry),
    .map_wr_old     (map_wr_old),
    .map_rd_bank    (map_rd_bank),
    .map_rd_slot    (map_rd_slot),
    .map_rd_entry   (map_rd_entry),
    .swap_req       (swap_req),
    .swap_bank      (swap_bank),
    .swap_pending   (swap_pending),
    .active_bank    (active_bank),
    .misalign_pulse (misalign_pulse),
    .bcast_data     (bcast_data),
    .bcast_owner    (bcast_owner),
    .bcast_lane     (bcast_lane),
    .bcast_swap     (bcast_swap),
    .bcast_unused   (bcast_unused)
  );

  // Register port
  logic [SUBCARRIERS-1:0]   marker_missed_pulse;
  logic [SUBCARRIERS-1:0]   fill_pulse;
  logic [SUBCARRIERS-1:0]   in_frame;
  logic [SUBCARRIERS-1:0]   overflow_pulse;
  logic [9*SUBCARRIERS-1:0] queue_level;
  logic [SUBCARRIERS-1:0]   queue_empty;
  logic [SUBCARRIERS-1:0]   pack_empty;
  logic [15:0]              active_spacing;
  logic [127:0]             active_pilot;
  logic [127:0]             active_marker;
  logic [127:0]             active_fill;

  scd_regs #(
    .SUBCARRIERS (SUBCARRIERS)
  ) u_regs (
    .clk                 (clk),
    .core_reset          (reset),
    .cfg_clk             (cfg_clk),
    .cfg_rst_n           (cfg_rst_n),
    .scan_en             (scan_en),
    .cfg_req             (cfg_req),
    .cfg_we              (cfg_we),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_err             (cfg_err),
    .cfg_rdata           (cfg_rdata),
    .map_wr_en           (map_wr_en),
    .map_wr_bank         (map_wr_bank),
    .map_wr_slot         (map_wr_slot),
    .map_wr_entry        (map_wr_entry),
    .map_wr_old          (map_wr_old),
    .map_rd_bank         (map_rd_bank),
    .map_rd_slot         (map_rd_slot),
    .map_rd_entry        (map_rd_entry),
    .swap_req            (swap_req),
    .swap_bank           (swap_bank),
    .swap_pending        (swap_pending),
    .active_bank         (active_bank),
    .misalign_pulse      (misalign_pulse),
    .boundary            (boundary),
    .marker_missed_pulse (marker_missed_pulse),
    .fill_pulse          (fill_pulse),
    .in_frame            (in_frame),
    .overflow_pulse      (overflow_pulse),
    .queue_level         (queue_level),
    .queue_empty         (queue_empty),
    .pack_empty          (pack_empty),
    .active_spacing      (active_spacing),
    .active_pilot        (active_pilot),
    .active_marker       (active_marker),
    .active_fill         (active_fill)
  );

  // Subcarrier slices
  for (genvar s = 0; s < SUBCARRIERS; s++) begin : g_sc
    logic [3:0]   lane_valid;
    logic [127:0] lane_data;
    logic         pad_req;
    logic         wr_valid;
    logic [255:0] wr_data;
    logic         wr_pad;
    logic         head_ready;
    logic [127:0] head_data;
    logic [3:0]   head_mask;
    logic         pop;
    logic         req_q;

    scd_steer #(
      .SUBCARRIERS (SUBCARRIERS),
      .INDEX       (s)
    ) u_steer (
      .clk               (clk),
      .reset             (reset),
      .bcast_data        (bcast_data),
      .bcast_owner       (bcast_owner),
      .bcast_lane        (bcast_lane),
      .bcast_swap        (bcast_swap),
      .subcarrier_unused (bcast_unused[s]),
      .lane_valid        (lane_valid),
      .lane_data         (lane_data),
      .pad_req           (pad_req)
    );

    scd_pack u_pack (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .lane_valid (lane_valid),
      .lane_data  (lane_data),
      .pad_req    (pad_req),
      .wr_valid   (wr_valid),
      .wr_data    (wr_data),
      .wr_pad     (wr_pad),
      .empty      (pack_empty[s])
    );

    scd_queue u_queue (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .wr_valid       (wr_valid),
      .wr_data        (wr_data),
      .wr_pad         (wr_pad),
      .head_ready     (head_ready),
      .head_data      (head_data),
      .head_mask      (head_mask),
      .pop            (pop),
      .level          (queue_level[9*s +: 9]),
      .overflow_pulse (overflow_pulse[s]),
      .empty          (queue_empty[s])
    );

    // Request pin register
    always_ff @(posedge clk) begin
      if (reset) begin
        req_q <= 1'b0;
      end else begin
        req_q <= sc_req[s];
      end
    end

    scd_build u_build (
      .clk                 (clk),
      .reset               (reset),
      .req_q               (req_q),
      .strobe_leaf         (strobe_leaf[s]),
      .head_ready          (head_ready),
      .head_data           (head_data),
      .head_mask           (head_mask),
      .pop                 (pop),
      .pilot_spacing       (active_spacing),
      .pilot_word          (active_pilot),
      .marker_word         (active_marker),
      .fill_word           (active_fill),
      .sc_valid            (sc_valid[s]),
      .sc_sof              (sc_sof[s]),
      .sc_fill             (sc_fill[4*s +: 4]),
      .sc_data             (sc_data[128*s +: 128]),
      .fill_pulse          (fill_pulse[s]),
      .marker_missed_pulse (marker_missed_pulse[s]),
      .in_frame            (in_frame[s])
    );
  end

endmodule
