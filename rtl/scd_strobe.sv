// Frame strobe tree: pin, centre and one leaf register per builder
module scd_strobe #(
  parameter int SUBCARRIERS = 7
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   frame_strobe,
  output logic                   boundary,
  output logic [SUBCARRIERS-1:0] leaf
);

  logic pin_strobe;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_strobe <= 1'b0;
      boundary <= 1'b0;
      leaf <= '0;
    end else begin
      pin_strobe <= frame_strobe;
      boundary <= pin_strobe;
      leaf <= {SUBCARRIERS{boundary}};
    end
  end

endmodule
