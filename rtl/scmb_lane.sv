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

  // INPUT STAGE
  // The crossbar registers sit by the crossbar and the mode vectors by the
  // table, so the lane registers the word and its mode beside its macros.
  // The mode vectors change only at a decision or an opening, several cycles
  // before the next pass's first word leaves the crossbar, so the mode looked
  // up a cycle early is the same.
  logic                in_valid;
  logic [5:0]          in_hyp;
  logic                in_read;        // mode of the word, looked up on entry
  logic                in_write;
  logic                in_first;
  logic [ROW_BITS-1:0] in_addr;
  logic [47:0]         in_llr;
  logic                in_word13;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      in_hyp <= lane_hyp;
      in_read <= hyp_live[lane_hyp] & ~hyp_first[lane_hyp] & ~hyp_prune[lane_hyp];
      in_write <= hyp_live[lane_hyp] & (hyp_first[lane_hyp] | ~hyp_prune[lane_hyp]);
      in_first <= hyp_first[lane_hyp];
      in_addr <= lane_addr;
      in_llr <= lane_llr;
      in_word13 <= lane_word13;
    end
  end

  // MODE DECISION
  logic do_read;
  logic do_write;

  assign do_read = in_valid & in_read;
  assign do_write = in_valid & in_write;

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
  // The first stage captures on in_valid alone, so the mode select only
  // drives s1_valid and the macro enables. The sum of a read word is formed
  // in s2, saturated in s3 and written from s4.
  logic                s1_valid;
  logic                s1_load;
  logic                s1_word13;
  logic [5:0]          s1_hyp;
  logic [ROW_BITS-1:0] s1_addr;
  logic [47:0]         s1_llr;
  logic                s2_valid;
  logic [7:0]          s2_keep;        // old sum taken, by LLR
  logic [5:0]          s2_hyp;
  logic [ROW_BITS-1:0] s2_addr;
  logic [47:0]         s2_llr;
  logic                s3_valid;
  logic [5:0]          s3_hyp;
  logic [ROW_BITS-1:0] s3_addr;
  logic [7:0][8:0]     s3_wide;        // unsaturated sums
  logic                s4_valid;
  logic [5:0]          s4_hyp;
  logic [ROW_BITS-1:0] s4_addr;
  logic [63:0]         s4_sum;
  logic [3:0][7:0]     s4_odd;         // |x| of LLRs 1, 3, 5 and 7
  logic                s5_valid;
  logic [5:0]          s5_hyp;
  logic [3:0][8:0]     s5_pair;
  logic                s6_valid;
  logic [5:0]          s6_hyp;
  logic [1:0][9:0]     s6_quad;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s1_valid <= do_write;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_load <= in_first;
      s1_word13 <= in_word13;
      s1_hyp <= in_hyp;
      s1_addr <= in_addr;
      s1_llr <= in_llr;
    end
    if (s1_valid) begin
      s2_keep <= s1_load ? 8'h00 : (s1_word13 ? 8'h0f : 8'hff);
      s2_hyp <= s1_hyp;
      s2_addr <= s1_addr;
      s2_llr <= s1_word13 ? {24'd0, s1_llr[23:0]} : s1_llr;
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

  assign rel_go = rel_rd_en & ~in_valid;
  assign rd_addr = in_valid ? in_addr[7:0] : rel_rd_addr[7:0];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    localparam logic BANK = 1'(m / DEPTH);
    logic wr_hit;
    logic lane_hit;
    logic rel_hit;

    if (DEPTH == 1) begin : g_flat
      assign wr_hit = s4_valid & (sel != BANK);
      assign lane_hit = do_read & (sel == BANK);
      assign rel_hit = rel_go & (rel_bank == BANK);
    end else begin : g_deep
      localparam logic HALF = 1'(m % DEPTH);
      assign wr_hit = s4_valid & (sel != BANK) & (s4_addr[8] == HALF);
      assign lane_hit = do_read & (sel == BANK) & (in_addr[8] == HALF);
      assign rel_hit = rel_go & (rel_bank == BANK) & (rel_rd_addr[8] == HALF);
    end

    assign rd_hit[m] = (lane_hit | rel_hit) & ~wr_hit;
    assign ce[m] = ~rst & (wr_hit | lane_hit | rel_hit);
    assign we[m] = wr_hit;
    assign macro_addr[m] = wr_hit ? s4_addr[7:0] : rd_addr;

    scmb_sram_256x64 u_sram (
      .clk     (clk),
      .ce_in   (ce[m]),
      .we_in   (we[m]),
      .addr_in (macro_addr[m]),
      .wd_in   (s4_sum),
      .rd_out  (macro_rd[m])
    );
  end

  // READ CAPTURE
  logic                  rd_pending;
  logic [MACRO_BITS-1:0] rd_macro;
  logic [MACRO_BITS-1:0] rd_macro_next;
  logic [63:0]           rd_word;

  // The macro index comes from the addresses, not from the read enables.
  if (DEPTH == 1) begin : g_flat_select
    assign rd_macro_next = in_valid ? sel : rel_bank;
  end else begin : g_deep_select
    assign rd_macro_next = in_valid ? {sel, in_addr[8]} : {rel_bank, rel_rd_addr[8]};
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
  // bank or the magnitude. Both operands of a pad are cleared a stage early,
  // which keeps the zeroing off the adder.
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_hyp <= s2_hyp;
      s3_addr <= s2_addr;
      for (int j = 0; j < 8; j++) begin
        logic [7:0] old_value;
        old_value = rd_word[8*j +: 8] & {8{s2_keep[j]}};
        s3_wide[j] <= 9'(add_select(11'({old_value[7], old_value}),
                                    11'({{3{s2_llr[6*j+5]}}, s2_llr[6*j +: 6]}), 1'b0, 4));
      end
    end
  end

  // The odd LLRs also get their exact magnitude here, so each pair adder
  // below takes the even LLR's sign as its only carry-in.
  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_hyp <= s3_hyp;
      s4_addr <= s3_addr;
      for (int j = 0; j < 8; j++) begin
        logic [8:0] wide;
        logic [7:0] value;
        wide = s3_wide[j];
        if (wide[8] != wide[7]) begin
          value = {wide[8], {7{~wide[8]}}};
        end else begin
          value = wide[7:0];
        end
        s4_sum[8*j +: 8] <= value;
        if (j % 2 == 1) begin
          s4_odd[j / 2] <= value[7] ? 8'(-value) : value;
        end
      end
    end
  end

  // WORD MAGNITUDE
  // One's complement plus the sign gives |x|, and |-128| comes out as 128.
  // Three stages of two-input adders: pairs, quads, then the word.
  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_hyp <= s4_hyp;
      for (int k = 0; k < 4; k++) begin
        logic [7:0] even;
        even = s4_sum[16*k +: 8];
        s5_pair[k] <= 9'(add_select(11'(even ^ {8{even[7]}}), 11'(s4_odd[k]), even[7], 4));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      s6_hyp <= s5_hyp;
      s6_quad[0] <= 10'(add_select(11'(s5_pair[0]), 11'(s5_pair[1]), 1'b0, 4));
      s6_quad[1] <= 10'(add_select(11'(s5_pair[2]), 11'(s5_pair[3]), 1'b0, 4));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mag_valid <= 1'b0;
    end else begin
      mag_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s6_valid) begin
      mag_hyp <= s6_hyp;
      mag_value <= 11'(add_select(11'(s6_quad[0]), 11'(s6_quad[1]), 1'b0, 4));
    end
  end

  // CLOCK REQUEST
  assign lane_busy = lane_valid | in_valid | rel_rd_en | pass_done | rd_pending
                   | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid | mag_valid;

endmodule
