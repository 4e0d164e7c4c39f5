// Frame builder of one subcarrier. Each registered request is answered two
// cycles later from the output register with one 128-bit word. A request that
// lines up with the strobe leaf gets the frame marker and restarts the word
// count. Inside a frame every pilot_spacing-th word is the pilot, the others
// carry the next payload half, or the fill word when the queue has none.
module scd_build (
  input  logic         clk,
  input  logic         reset,
  input  logic         req_q,
  input  logic         strobe_leaf,
  input  logic         head_ready,
  input  logic [127:0] head_data,
  input  logic [3:0]   head_mask,
  output logic         pop,
  input  logic [15:0]  pilot_spacing,
  input  logic [127:0] pilot_word,
  input  logic [127:0] marker_word,
  input  logic [127:0] fill_word,
  output logic         sc_valid,
  output logic         sc_sof,
  output logic [3:0]   sc_fill,
  output logic [127:0] sc_data,
  output logic         fill_pulse,
  output logic         marker_missed_pulse,
  output logic         in_frame
);

  // Word choice
  logic [15:0] pilot_distance;
  logic        pilot_due;
  logic        framed_request;
  logic        send_marker;
  logic        send_pilot;
  logic        send_payload;
  logic        send_fill;

  assign pilot_due = (pilot_spacing != 16'd0) && (pilot_distance + 16'd1 == pilot_spacing);
  assign framed_request = req_q && !strobe_leaf && in_frame;
  assign send_marker = req_q && strobe_leaf;
  assign send_pilot = framed_request && pilot_due;
  assign send_payload = framed_request && !pilot_due && head_ready;
  assign send_fill = req_q && !strobe_leaf && !send_pilot && !send_payload;
  assign pop = send_payload;

  // Padding tokens take the fill word's token at the same position
  logic [3:0]   word_mask;
  logic [127:0] payload_word;
  logic [127:0] chosen_word;

  assign word_mask = send_fill ? 4'b1111 : (send_payload ? head_mask : 4'b0000);

  always_comb begin
    for (int token = 0; token < 4; token++) begin
      payload_word[32*token +: 32] = word_mask[token] ? fill_word[32*token +: 32] : head_data[32*token +: 32];
    end
  end

  // The word is chosen here, not at the output register, so that a word
  // requested before a boundary still uses the settings in force before it.
  assign chosen_word = send_marker ? marker_word : (send_pilot ? pilot_word : payload_word);

  // Frame state
  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      pilot_distance <= 16'd0;
    end else if (strobe_leaf) begin
      in_frame <= req_q;
      pilot_distance <= 16'd0;
    end else if (framed_request) begin
      pilot_distance <= pilot_due ? 16'd0 : pilot_distance + 16'd1;
    end
  end

  // Choice register
  logic         choice_valid;
  logic         choice_sof;
  logic [3:0]   choice_fill;
  logic [127:0] choice_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      choice_valid <= 1'b0;
      choice_sof <= 1'b0;
      choice_fill <= 4'b0000;
      fill_pulse <= 1'b0;
      marker_missed_pulse <= 1'b0;
    end else begin
      choice_valid <= req_q;
      choice_sof <= send_marker;
      choice_fill <= word_mask;
      fill_pulse <= send_fill;
      marker_missed_pulse <= strobe_leaf && !req_q;
    end
  end

  always_ff @(posedge clk) begin
    choice_data <= chosen_word;
  end

  // Output register
  logic         output_valid;
  logic         output_sof;
  logic [3:0]   output_fill;
  logic [127:0] output_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      output_sof <= 1'b0;
      output_fill <= 4'b0000;
    end else begin
      output_valid <= choice_valid;
      output_sof <= choice_sof;
      output_fill <= choice_fill;
    end
  end

  always_ff @(posedge clk) begin
    output_data <= choice_data;
  end

  assign sc_valid = output_valid;
  assign sc_sof = output_sof;
  assign sc_fill = output_fill;
  assign sc_data = output_data;

endmodule
