// Four-state reset of the RTL: control outputs known once reset has acted

`timescale 1ns/1ps

module scd_reset_tb;

  import scd_reset_size_pkg::SUBCARRIERS;
  localparam real CLK_PERIOD = 0.7407;
  localparam real CFG_PERIOD = 8.0;
  // Edge A samples the reset low; the ports follow from the cycle of edge A+2.
  localparam int  SETTLE_EDGES = 3;
  localparam int  RESET_CFG_CYCLES = 6;
  localparam int  RUN_CFG_CYCLES = 24;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(CFG_PERIOD / 3);
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // Known bench: ports at known values, one request and one register read
  // after the resets
  logic [SUBCARRIERS-1:0] sc_req = '0;
  logic                   cfg_req = 1'b0;

  wire [SUBCARRIERS-1:0]   known_valid;
  wire [SUBCARRIERS-1:0]   known_sof;
  wire [4*SUBCARRIERS-1:0] known_fill;
  wire                     known_ack;
  wire                     known_err;

  scd_top dut_known (
    .clk          (clk),
    .rst_n        (rst_n),
    .fr_data      ('0),
    .fr_valid     (1'b0),
    .fr_cal_start (1'b0),
    .frame_strobe (1'b0),
    .sc_req       (sc_req),
    .sc_valid     (known_valid),
    .sc_sof       (known_sof),
    .sc_fill      (known_fill),
    .sc_data      (),
    .rx_in_data   ('0),
    .rx_in_side   ('0),
    .rx_out_data  (),
    .rx_out_side  (),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_req      (cfg_req),
    .cfg_we       (1'b0),
    .cfg_addr     (16'h0000),
    .cfg_wdata    ('0),
    .cfg_ack      (known_ack),
    .cfg_err      (known_err),
    .cfg_rdata    (),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  // Unknown bench: every data port at X, valid and request inputs low
  wire [SUBCARRIERS-1:0]   unknown_valid;
  wire [SUBCARRIERS-1:0]   unknown_sof;
  wire [4*SUBCARRIERS-1:0] unknown_fill;
  wire                     unknown_ack;
  wire                     unknown_err;

  scd_top dut_unknown (
    .clk          (clk),
    .rst_n        (rst_n),
    .fr_data      ('x),
    .fr_valid     (1'b0),
    .fr_cal_start (1'bx),
    .frame_strobe (1'b0),
    .sc_req       ('0),
    .sc_valid     (unknown_valid),
    .sc_sof       (unknown_sof),
    .sc_fill      (unknown_fill),
    .sc_data      (),
    .rx_in_data   ('x),
    .rx_in_side   ('x),
    .rx_out_data  (),
    .rx_out_side  (),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_req      (1'b0),
    .cfg_we       (1'bx),
    .cfg_addr     ('x),
    .cfg_wdata    ('x),
    .cfg_ack      (unknown_ack),
    .cfg_err      (unknown_err),
    .cfg_rdata    (),
    .scan_en      (1'b0),
    .scan_in      ('x),
    .scan_out     ()
  );

  // Checks at every falling edge once reset has reached the ports
  int clk_edges = 0;
  int cfg_edges = 0;
  int clk_checked = 0;
  int cfg_checked = 0;
  int unknown = 0;

  task automatic expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      if (unknown < 10) begin
        $display("%0.3f ns: %s is %h", $realtime, name, value);
      end
      unknown++;
    end
  endtask

  always @(posedge clk) clk_edges++;
  always @(posedge cfg_clk) cfg_edges++;

  always @(negedge clk) begin
    if (clk_edges >= SETTLE_EDGES) begin
      clk_checked++;
      expect_known("sc_valid", known_valid);
      expect_known("sc_sof", known_sof);
      expect_known("sc_fill", known_fill);
      expect_known("sc_valid with data at X", unknown_valid);
      expect_known("sc_sof with data at X", unknown_sof);
      expect_known("sc_fill with data at X", unknown_fill);
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_edges >= SETTLE_EDGES) begin
      cfg_checked++;
      expect_known("cfg_ack", known_ack);
      expect_known("cfg_err", known_err);
      expect_known("cfg_ack with data at X", unknown_ack);
      expect_known("cfg_err with data at X", unknown_err);
    end
  end

  // Resets, then a request on subcarrier 0 and a read of ID
  logic answered = 1'b0;
  logic read_done = 1'b0;

  always @(posedge clk) begin
    if (known_valid[0]) begin
      answered <= 1'b1;
    end
  end

  initial begin
    repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    repeat (4) @(posedge clk);
    #(CLK_PERIOD / 4);
    sc_req[0] = 1'b1;
    @(posedge clk);
    #(CLK_PERIOD / 4);
    sc_req[0] = 1'b0;

    @(posedge cfg_clk);
    #(CFG_PERIOD / 4);
    cfg_req = 1'b1;
    repeat (RUN_CFG_CYCLES) begin
      @(posedge cfg_clk);
      if (cfg_req && known_ack) begin
        read_done = 1'b1;
        #(CFG_PERIOD / 4);
        cfg_req = 1'b0;
      end
    end

    $display("reset: %0d clk and %0d cfg_clk cycles checked on two instances, %0d unknown values, request %s, read %s",
             clk_checked, cfg_checked, unknown, answered ? "answered" : "not answered",
             read_done ? "answered" : "not answered");
    if (unknown != 0 || clk_checked == 0 || cfg_checked == 0 || !answered || !read_done) begin
      $error("reset check failed");
    end else begin
      $display("reset check passed");
    end
    $finish;
  end

endmodule
