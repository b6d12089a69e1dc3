// Reset synchronizer with asynchronous assertion and synchronous release.
module scmb_reset_sync (
  input  logic clk,
  input  logic rst_n,       // pin, asserted low
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;
  logic functional_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // TEST MODE BYPASS
  // Built from kit cells because synthesis otherwise adds a consensus term (pin and stage2) that lets the raw
  // reset reach the logic in functional mode.
  INVx1_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (functional_mode),
    .B2 (stage2),
    .Y  (rst_n_sync)
  );

endmodule
