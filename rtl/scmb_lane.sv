// Accumulation lane with two ping-pong banks of 8-bit soft sums.
module scmb_lane
  import scmb_pkg::*;
(
  input  logic                clk,            // lane gated clock
  input  logic                rst,

  // LANE INPUT
  input  logic                lane_valid,
  input  logic [5:0]          lane_hyp,       // {slot, candidate}
  input  logic [ROW_BITS-1:0] lane_addr,
  input  logic [47:0]         lane_llr,
  input  logic                lane_word13,

  // HYPOTHESIS TABLE
  input  logic [HYPS-1:0]     hyp_live,
  input  logic [HYPS-1:0]     hyp_first,
  input  logic [HYPS-1:0]     hyp_prune,
  input  logic                pass_done,
  output logic                mag_valid,
  output logic [5:0]          mag_hyp,
  output logic [10:0]         mag_value,

  // RELEASE READS
  input  logic                rel_rd_en,
  input  logic [ROW_BITS-1:0] rel_rd_addr,
  input  logic                rel_bank,
  output logic [63:0]         lane_rd_data,

  output logic                lane_busy
);

  localparam int DEPTH = (LANES == 8) ? 2 : 1;  // macros per bank
  localparam int MACROS = 2 * DEPTH;
  localparam int MACRO_BITS = (MACROS > 2) ? 2 : 1;

  // MODE DECISION
  // This select is part of the one-cycle path from the table compare to
  // every read enable, so it is kept flat.
  logic hit_live;
  logic hit_first;
  logic hit_prune;
  logic do_read;
  logic do_write;

  assign hit_live = hyp_live[lane_hyp];
  assign hit_first = hyp_first[lane_hyp];
  assign hit_prune = hyp_prune[lane_hyp];
  assign do_read = lane_valid & hit_live & ~hit_first & ~hit_prune;
  assign do_write = lane_valid & hit_live & (hit_first | ~hit_prune);

  // BANK SELECT
  logic sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      sel <= 1'b0;
    end else if (pass_done) begin
      sel <= ~sel;
    end
  end

  // ADD PIPELINE
  logic                s1_valid;
  logic                s1_load;
  logic                s1_word13;
  logic [5:0]          s1_hyp;
  logic [ROW_BITS-1:0] s1_addr;
  logic [47:0]         s1_llr;
  logic                s2_valid;
  logic                s2_load;
  logic                s2_word13;
  logic [5:0]          s2_hyp;
  logic [ROW_BITS-1:0] s2_addr;
  logic [47:0]         s2_llr;
  logic                s3_valid;
  logic [5:0]          s3_hyp;
  logic [ROW_BITS-1:0] s3_addr;
  logic [63:0]         s3_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= do_write;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (do_write) begin
      s1_load <= hit_first;
      s1_word13 <= lane_word13;
      s1_hyp <= lane_hyp;
      s1_addr <= lane_addr;
      s1_llr <= lane_llr;
    end
    if (s1_valid) begin
      s2_load <= s1_load;
      s2_word13 <= s1_word13;
      s2_hyp <= s1_hyp;
      s2_addr <= s1_addr;
      s2_llr <= s1_llr;
    end
  end

  // MACROS
  // Write enables and the select flop form a small cone beside the macros,
  // which is where the erasure hold of Rev B is added.
  logic [MACROS-1:0]       ce;
  logic [MACROS-1:0]       we;
  logic [MACROS-1:0]       rd_hit;
  logic [MACROS-1:0][7:0]  macro_addr;
  logic [MACROS-1:0][63:0] macro_rd;
  logic                    rel_go;
  logic [7:0]              rd_addr;

  assign rel_go = rel_rd_en & ~lane_valid;
  assign rd_addr = lane_valid ? lane_addr[7:0] : rel_rd_addr[7:0];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    localparam logic BANK = 1'(m / DEPTH);
    logic wr_hit;
    logic lane_hit;
    logic rel_hit;

    if (DEPTH == 1) begin : g_flat
      assign wr_hit = s3_valid & (sel != BANK);
      assign lane_hit = do_read & (sel == BANK);
      assign rel_hit = rel_go & (rel_bank == BANK);
    end else begin : g_deep
      localparam logic HALF = 1'(m % DEPTH);
      assign wr_hit = s3_valid & (sel != BANK) & (s3_addr[8] == HALF);
      assign lane_hit = do_read & (sel == BANK) & (lane_addr[8] == HALF);
      assign rel_hit = rel_go & (rel_bank == BANK) & (rel_rd_addr[8] == HALF);
    end

    assign rd_hit[m] = (lane_hit | rel_hit) & ~wr_hit;
    assign ce[m] = ~rst & (wr_hit | lane_hit | rel_hit);
    assign we[m] = wr_hit;
    assign macro_addr[m] = wr_hit ? s3_addr[7:0] : rd_addr;

    scmb_sram_256x64 u_sram (
      .clk     (clk),
      .ce_in   (ce[m]),
      .we_in   (we[m]),
      .addr_in (macro_addr[m]),
      .wd_in   (s3_sum),
      .rd_out  (macro_rd[m])
    );
  end

  // READ CAPTURE
  logic                  rd_pending;
  logic [MACRO_BITS-1:0] rd_macro;
  logic [MACRO_BITS-1:0] rd_macro_next;
  logic [63:0]           rd_word;

  always_comb begin
    rd_macro_next = '0;
    for (int m = 0; m < MACROS; m++) begin
      if (rd_hit[m]) begin
        rd_macro_next = MACRO_BITS'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_pending <= 1'b0;
    end else begin
      rd_pending <= |rd_hit;
    end
  end

  always_ff @(posedge clk) begin
    rd_macro <= rd_macro_next;
    if (rd_pending) begin
      rd_word <= macro_rd[rd_macro];
    end
  end

  assign lane_rd_data = rd_word;

  // SATURATING ADD
  // Pad sums of word 13 are written as zero, so pad LLRs never reach the
  // bank or the magnitude.
  logic [63:0] sum;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic signed [7:0] old_value;
      logic signed [8:0] wide;
      logic signed [7:0] value;
      old_value = s2_load ? 8'sd0 : $signed(rd_word[8*j +: 8]);
      wide = 9'(old_value) + 9'($signed(s2_llr[6*j +: 6]));
      if (wide > 9'sd127) begin
        value = 8'sd127;
      end else if (wide < -9'sd128) begin
        value = -8'sd128;
      end else begin
        value = wide[7:0];
      end
      if (s2_word13 && j >= 4) begin
        value = 8'sd0;
      end
      sum[8*j +: 8] = value;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_hyp <= s2_hyp;
      s3_addr <= s2_addr;
      s3_sum <= sum;
    end
  end

  // WORD MAGNITUDE
  // One's complement plus the sign count gives |x|, and |-128| comes out as 128.
  logic [10:0] magnitude;

  always_comb begin
    magnitude = '0;
    for (int j = 0; j < 8; j++) begin
      magnitude = magnitude + 11'(s3_sum[8*j +: 8] ^ {8{s3_sum[8*j+7]}}) + 11'(s3_sum[8*j+7]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mag_valid <= 1'b0;
    end else begin
      mag_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      mag_hyp <= s3_hyp;
      mag_value <= magnitude;
    end
  end

  // CLOCK REQUEST
  assign lane_busy = lane_valid | rel_rd_en | pass_done | rd_pending
                   | s1_valid | s2_valid | s3_valid | mag_valid;

endmodule
