// Payload queue of one subcarrier: a 256 x 256-bit circular buffer in four
// single-port macros, a two-word write buffer in front and a four-word prefetch
// behind. The macros take one access a cycle, and a read that refills the
// prefetch wins over a write unless the write buffer is full. The builder sees
// the oldest half-word of the prefetch and pops it in the same cycle.
module scd_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [255:0] wr_data,
  input  logic         wr_pad,
  output logic         head_ready,
  output logic [127:0] head_data,
  output logic [3:0]   head_mask,
  input  logic         pop,
  output logic [8:0]   level,
  output logic         overflow_pulse,
  output logic         empty
);

  // Occupancy and drop
  logic accept;

  assign accept = wr_valid && !level[8];

  // Write buffer
  logic [255:0] buffer_data [2];
  logic         buffer_pad [2];
  logic [1:0]   buffer_count;
  logic         buffer_in;
  logic         buffer_out;

  for (genvar e = 0; e < 2; e++) begin : g_buffer
    logic         buffer_clk;
    logic [255:0] data;
    logic         pad;

    scd_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && (buffer_in == e)),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      data <= wr_data;
      pad <= wr_pad;
    end

    assign buffer_data[e] = data;
    assign buffer_pad[e] = pad;
  end

  // Access choice
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [2:0] reserved;
  logic       read_wanted;
  logic       write_access;
  logic       read_access;

  // The level counts the write buffer too, so the macros hold words whenever it
  // exceeds the buffer count. A read started in cycle t reaches the head in t+4
  // and keeps its entry reserved until the cycle after its second pop, so a
  // credit turns round in six cycles. Four entries then allow 2/3 word a cycle
  // against the 1/2 that one pop a cycle takes, and the margin covers the
  // slots that forced writes take.
  assign read_wanted = (level != 9'(buffer_count)) && !reserved[2];
  assign write_access = (buffer_count != 2'd0) && (buffer_count[1] || !read_wanted);
  assign read_access = read_wanted && !write_access;

  // Macro input registers
  logic       sram_enable;
  logic       sram_write;
  logic [7:0] sram_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= read_access || write_access;
      sram_write <= write_access;
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= write_access ? write_pointer : read_pointer;
  end

  // Macro banks
  logic [255:0] read_word;

  for (genvar m = 0; m < 4; m++) begin : g_bank
    logic [63:0] write_data;
    logic [63:0] macro_data;
    logic [63:0] read_data;

    always_ff @(posedge clk) begin
      write_data <= buffer_out ? buffer_data[1][64*m +: 64] : buffer_data[0][64*m +: 64];
    end

    scd_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (write_data),
      .read_data  (macro_data)
    );

    always_ff @(posedge clk) begin
      read_data <= macro_data;
    end

    assign read_word[64*m +: 64] = read_data;
  end

  // Padded flags beside the macros
  logic [255:0] pad_flags;
  logic         macro_pad;
  logic         read_pad;

  always_ff @(posedge clk) begin
    if (write_access) begin
      pad_flags[write_pointer] <= buffer_pad[buffer_out];
    end
  end

  always_ff @(posedge clk) begin
    macro_pad <= pad_flags[sram_address];
    read_pad <= macro_pad;
  end

  // Read pipeline valid bits
  logic macro_read;
  logic read_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_read <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      macro_read <= sram_enable && !sram_write;
      read_valid <= macro_read;
    end
  end

  // Fill mask of a padded word
  logic [2:0] real_tokens;
  logic [7:0] read_mask;

  assign real_tokens = read_word[226:224];

  always_comb begin
    for (int token = 0; token < 8; token++) begin
      read_mask[token] = read_pad && (token >= real_tokens);
    end
  end

  // Prefetch entries
  logic [255:0] entry_data [4];
  logic [7:0]   entry_mask [4];
  logic [1:0]   entry_in;
  logic [1:0]   entry_out;
  logic [2:0]   held;
  logic         half;
  logic         release_entry;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data;
    logic [7:0]   mask;

    scd_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_valid && (entry_in == e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= read_word;
      mask <= read_mask;
    end

    assign entry_data[e] = data;
    assign entry_mask[e] = mask;
  end

  // Head half-word
  assign head_ready = held != 3'd0;
  assign head_data = half ? entry_data[entry_out][255:128] : entry_data[entry_out][127:0];
  assign head_mask = half ? entry_mask[entry_out][7:4] : entry_mask[entry_out][3:0];
  assign release_entry = pop && half;

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= 2'd0;
      buffer_in <= 1'b0;
      buffer_out <= 1'b0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      level <= 9'd0;
      reserved <= 3'd0;
      held <= 3'd0;
      entry_in <= 2'd0;
      entry_out <= 2'd0;
      half <= 1'b0;
      overflow_pulse <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(accept) - 2'(write_access);
      buffer_in <= buffer_in ^ accept;
      buffer_out <= buffer_out ^ write_access;
      write_pointer <= write_pointer + 8'(write_access);
      read_pointer <= read_pointer + 8'(read_access);
      level <= level + 9'(accept) - 9'(read_access);
      reserved <= reserved + 3'(read_access) - 3'(release_entry);
      held <= held + 3'(read_valid) - 3'(release_entry);
      entry_in <= entry_in + 2'(read_valid);
      entry_out <= entry_out + 2'(release_entry);
      half <= half ^ pop;
      overflow_pulse <= wr_valid && level[8];
    end
  end

  assign empty = (level == 9'd0) && (reserved == 3'd0);

  // Pop only a present half
  pop_needs_head : assert property (@(posedge clk) disable iff (reset) pop |-> head_ready);

endmodule
