// CORESET buffer of four single-port macros with gather-first arbitration.
module scmb_coreset_buffer (
  input  logic            clk,
  input  logic            clk_gated,
  input  logic            rst,

  // GATHER READS
  input  logic [3:0]      rd_en,
  input  logic [3:0][7:0] rd_addr,
  output logic [3:0][63:0] rd_data,

  // INGRESS WRITE
  input  logic            wr_req,
  input  logic [1:0]      wr_macro,
  input  logic [7:0]      wr_addr,
  input  logic [63:0]     wr_data,
  output logic            wr_grant
);

  logic [3:0] wr_sel;

  assign wr_grant = wr_req && !rd_en[wr_macro] && !rst;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] rd_raw;

    assign wr_sel[m] = wr_grant && wr_macro == 2'(m);
    assign ce        = !rst && (rd_en[m] || wr_sel[m]);
    assign we        = !rst && wr_sel[m];
    assign addr      = rd_en[m] ? rd_addr[m] : wr_addr;

    scmb_sram_256x64 u_sram (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wr_data),
      .rd_out  (rd_raw)
    );

    // Read data is captured next to the macro pins
    always_ff @(posedge clk_gated) begin
      rd_data[m] <= rd_raw;
    end
  end

endmodule
