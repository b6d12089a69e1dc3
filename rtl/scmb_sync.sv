// Two-flop synchronizer for level signals, one independent chain a bit.
module scmb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Neither stage has a reset, so a level keeps crossing while either side is in reset.
  logic [WIDTH-1:0] stage1;  // metastable stage
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
