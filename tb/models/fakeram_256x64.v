// Behavioral model of the 256 x 64 single-port SRAM macro.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] memory [0:255];

`ifndef VERILATOR
  integer word;
  wire    control_unknown = (ce_in === 1'bx) || (ce_in === 1'bz) ||
                            (ce_in === 1'b1 && ^{we_in, addr_in} === 1'bx);
`else
  wire    control_unknown = 1'b0;
`endif

  // Read data is valid only in the cycle after a read. Every other cycle, a
  // write included, returns X so that the design cannot come to rely on it.
  always @(posedge clk) begin
    if (control_unknown) begin
`ifndef VERILATOR
      // An unknown control corrupts the whole array, as it would in silicon.
      for (word = 0; word < 256; word = word + 1)
        memory[word] <= {64{1'bx}};
`endif
      rd_out <= {64{1'bx}};
    end else begin
      if (ce_in && we_in)
        memory[addr_in] <= wd_in;
      if (ce_in && !we_in)
        rd_out <= memory[addr_in];
      else
        rd_out <= {64{1'bx}};
    end
  end

endmodule
