// Two pipeline stages of the neighboring demapper-to-LDPC bus.
module scmb_through_bus (
  input  logic         clk,
  input  logic         tb_in_valid,
  input  logic [255:0] tb_in_data,
  output logic         tb_out_valid,
  output logic [255:0] tb_out_data
);

  // The stages belong to the neighbor's pipeline and are never reset. Placement
  // puts stage1 in the northern strip and stage2 in the southern one.
  logic [256:0] stage1;  // {valid, data}
  logic [256:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= {tb_in_valid, tb_in_data};
    stage2 <= stage1;
  end

  assign tb_out_valid = stage2[256];
  assign tb_out_data  = stage2[255:0];

endmodule
