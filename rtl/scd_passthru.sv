// Receive-direction pass-through bus, two register stages
module scd_passthru (
  input  logic         clk,
  input  logic [511:0] rx_in_data,
  input  logic [15:0]  rx_in_side,
  output logic [511:0] rx_out_data,
  output logic [15:0]  rx_out_side
);

  // Stage 1 is placed in the east column and stage 2 in the west column.
  // Neither has a reset or an enable, because the bus keeps running through a
  // reset of this block.
  logic [511:0] stage1_data;
  logic [15:0]  stage1_side;
  logic [511:0] stage2_data;
  logic [15:0]  stage2_side;

  always_ff @(posedge clk) begin
    stage1_data <= rx_in_data;
    stage1_side <= rx_in_side;
    stage2_data <= stage1_data;
    stage2_side <= stage1_side;
  end

  assign rx_out_data = stage2_data;
  assign rx_out_side = stage2_side;

endmodule
