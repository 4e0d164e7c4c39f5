// Scan shift through every chain of the stitched netlist

`timescale 1ns/1ps

module scd_scan_tb;

  import scd_scan_chains::*;

  localparam real PERIOD = 10.0;
  // Keeps the cfg_clk edges away from the clk edges.
  localparam real CFG_OFFSET = 3.0;

  logic              clk = 1'b0;
  logic              cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int                compared [CHAINS];
  int                mismatches [CHAINS];

  scd_top dut (
    .clk          (clk),
    .rst_n        (1'b0),
    .fr_data      ('0),
    .fr_valid     (1'b0),
    .fr_cal_start (1'b0),
    .frame_strobe (1'b0),
    .sc_req       ('0),
    .sc_valid     (),
    .sc_sof       (),
    .sc_fill      (),
    .sc_data      (),
    .rx_in_data   ('0),
    .rx_in_side   ('0),
    .rx_out_data  (),
    .rx_out_side  (),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (1'b0),
    .cfg_req      (1'b0),
    .cfg_we       (1'b0),
    .cfg_addr     ('0),
    .cfg_wdata    ('0),
    .cfg_ack      (),
    .cfg_err      (),
    .cfg_rdata    (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Flush of zeros, flush of ones, then 0011 repeated, each as long as the chain
  function automatic logic pattern(int chain, int cycle);
    int length = CHAIN_LENGTH[chain];
    if (cycle < length) begin
      return 1'b0;
    end
    if (cycle < 2 * length) begin
      return 1'b1;
    end
    return logic'(((cycle - 2 * length) / 2) % 2);
  endfunction

  // Shifts the chains of one clock and compares each output bit with the
  // bit that went in exactly one chain length earlier.
  task automatic shift(bit on_cfg_clk);
    int first = on_cfg_clk ? CLK_CHAINS : 0;
    int last = on_cfg_clk ? CHAINS - 1 : CLK_CHAINS - 1;
    int cycles = 0;
    for (int chain = first; chain <= last; chain++) begin
      cycles = (4 * CHAIN_LENGTH[chain] > cycles) ? 4 * CHAIN_LENGTH[chain] : cycles;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = first; chain <= last; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #(PERIOD / 2);
      if (on_cfg_clk) cfg_clk = 1'b1;
      else clk = 1'b1;
      #(PERIOD / 2);
      if (on_cfg_clk) cfg_clk = 1'b0;
      else clk = 1'b0;

      for (int chain = first; chain <= last; chain++) begin
        int shifted = cycle + 1 - CHAIN_LENGTH[chain];
        logic expected;
        if (shifted < 0 || shifted >= 3 * CHAIN_LENGTH[chain]) begin
          continue;
        end
        expected = pattern(chain, shifted) ^ CHAIN_INVERTED[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 3) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
          mismatches[chain]++;
        end
      end
    end
  endtask

  initial begin
    int failed;
    fork
      shift(1'b0);
      begin
        #(CFG_OFFSET);
        shift(1'b1);
      end
    join

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches",
               chain, CHAIN_LENGTH[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != 3 * CHAIN_LENGTH[chain]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan shift failed on %0d chains", failed);
    end else begin
      $display("scan shift passed on %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
