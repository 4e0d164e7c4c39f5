// Write packer: collects one subcarrier's tokens into 256-bit queue words.
// Up to four lanes a cycle are appended behind the held tokens by rotation, and as soon as eight or more
// are held the eight oldest leave as one word (oldest in bits 31:0), so at most seven stay behind.
// At a swap that leaves the subcarrier without slots, the held tokens leave as a padded word
// with zeros after them and their number in bits 255:224.

module scd_pack (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [3:0]   lane_valid,
  input  logic [127:0] lane_data,
  input  logic         pad_req,
  output logic         wr_valid,
  output logic [255:0] wr_data,
  output logic         wr_pad,
  output logic         empty
);

  logic [6:0][31:0] held;
  logic [2:0] held_count;

  // lanes are filled from lane 0 up
  logic [2:0] lane_count;

  always_comb begin
    if (lane_valid[3]) begin
      lane_count = 3'd4;
    end else if (lane_valid[2]) begin
      lane_count = 3'd3;
    end else if (lane_valid[1]) begin
      lane_count = 3'd2;
    end else if (lane_valid[0]) begin
      lane_count = 3'd1;
    end else begin
      lane_count = 3'd0;
    end
  end

  // held tokens followed by the new lanes
  logic [3:0][31:0] lanes;
  logic [10:0][31:0] combined;
  logic [3:0] total;
  logic emit;
  logic flush;
  logic pad_waiting;
  logic pad_wanted;

  assign lanes = lane_data;

  always_comb begin
    for (int p = 0; p < 11; p++) begin
      combined[p] = lanes[p[1:0] - held_count[1:0]];
    end
    for (int p = 0; p < 7; p++) begin
      if (3'(p) < held_count) begin
        combined[p] = held[p];
      end
    end
  end

  assign total = {1'b0, held_count} + {1'b0, lane_count};
  assign emit = total[3];
  assign pad_wanted = pad_req || pad_waiting;

  // A padded word right behind a full word waits one cycle, so that the queue never
  // receives words in two consecutive cycles. No lanes arrive meanwhile.
  assign flush = pad_wanted && !wr_valid && held_count != 3'd0;

  // token buffer
  logic [6:0][31:0] held_next;
  logic held_clk;

  always_comb begin
    for (int p = 0; p < 7; p++) begin
      if (emit && p < 3) begin
        held_next[p] = combined[p + 8];
      end else begin
        held_next[p] = combined[p];
      end
    end
  end

  scd_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (|lane_valid),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= held_next;
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      held_count <= 3'd0;
    end else begin
      held_count <= total[2:0];
    end
  end

  // output word
  logic [255:0] word_next;
  logic word_clk;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      if (flush && 3'(j) >= held_count) begin
        word_next[32*j +: 32] = '0;
      end else begin
        word_next[32*j +: 32] = combined[j];
      end
    end
    if (flush) begin
      word_next[255:224] = {29'd0, held_count};
    end else begin
      word_next[255:224] = combined[7];
    end
  end

  scd_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (emit || flush),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    wr_data <= word_next;
    wr_pad <= flush;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= 1'b0;
      empty <= 1'b1;
      pad_waiting <= 1'b0;
    end else begin
      pad_waiting <= pad_wanted && wr_valid;
      wr_valid <= emit || flush;
      empty <= !(emit || flush) && total == 4'd0;
    end
  end

endmodule
