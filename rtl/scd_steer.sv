// Steering slice of one subcarrier: picks its tokens of the broadcast into lanes 0 to 3

module scd_steer #(
  parameter int SUBCARRIERS = 7,
  parameter int INDEX = 0
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic [639:0]              bcast_data,
  input  logic [20*SUBCARRIERS-1:0] bcast_owner,
  input  logic [39:0]               bcast_lane,
  input  logic                      bcast_swap,
  input  logic                      subcarrier_unused,
  output logic [3:0]                lane_valid,
  output logic [127:0]              lane_data,
  output logic                      pad_req
);

  // token selects
  logic [19:0] owned;
  logic [3:0][19:0] select;

  always_comb begin
    for (int t = 0; t < 20; t++) begin
      owned[t] = bcast_owner[SUBCARRIERS*t + INDEX];
    end
    // A lane is a rank among the row's slots, so token t never carries a lane above t.
    for (int l = 0; l < 4; l++) begin
      for (int t = 0; t < 20; t++) begin
        select[l][t] = t >= l && owned[t] && bcast_lane[2*t +: 2] == 2'(l);
      end
    end
  end

  // lane multiplexers
  logic [3:0] lane_valid_next;
  logic [127:0] lane_data_next;

  always_comb begin
    lane_data_next = '0;
    for (int l = 0; l < 4; l++) begin
      lane_valid_next[l] = |select[l];
      for (int t = 0; t < 20; t++) begin
        lane_data_next[32*l +: 32] = lane_data_next[32*l +: 32] | ({32{select[l][t]}} & bcast_data[32*t +: 32]);
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= lane_data_next;
    if (reset) begin
      lane_valid <= '0;
      pad_req <= 1'b0;
    end else begin
      lane_valid <= lane_valid_next;
      pad_req <= bcast_swap && subcarrier_unused;
    end
  end

endmodule
