// Row broadcast spine and per-lane word select toward the accumulation lanes.
module scmb_crossbar
  import scmb_pkg::*;
(
  input  logic                          clk_gated,
  input  logic                          rst,

  // SELECTED WORDS
  input  logic                          win_valid,
  input  logic [ROW_BITS-1:0]           win_addr,
  input  logic [$clog2(LANES)-1:0]      win_rot,
  input  logic                          win_last,
  input  logic [GPR-1:0]                win_grp_valid,
  input  logic [GPR-1:0]                win_grp_word13,
  input  logic [GPR-1:0][3:0]           win_grp_cand,
  input  logic [GPR-1:0][47:0]          win_grp_llr,

  // LANES
  output logic [LANES-1:0]              lane_valid,
  output logic [LANES-1:0][5:0]         lane_hyp,
  output logic [LANES-1:0][ROW_BITS-1:0] lane_addr,
  output logic [LANES-1:0][47:0]        lane_llr,
  output logic [LANES-1:0]              lane_word13,
  output logic                          lane_pass_end
);

  localparam int ROT_BITS = $clog2(LANES);
  localparam int DIFF_BITS = ROT_BITS + 1;
  localparam int GROUP_BITS = ROT_BITS - 2;
  localparam int GROUP_SLOTS = 1 << GROUP_BITS;   // GPR rounded up to a power of two

  // LANE COLUMNS
  // Lane L takes column (L - row) mod LANES of the row, that is group
  // column div 4 and start slot column mod 4. The selects are decoded
  // before the spine register, so that the far side carries only the
  // group multiplexer.
  logic [LANES-1:0][GROUP_BITS-1:0] group_d;
  logic [LANES-1:0][1:0]            start_slot_d;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [DIFF_BITS-1:0] difference;
      logic [ROT_BITS-1:0]  column;
      difference = DIFF_BITS'(lane) - DIFF_BITS'(win_rot);
      column     = difference[ROT_BITS] ? ROT_BITS'(difference + DIFF_BITS'(LANES)) : ROT_BITS'(difference);
      group_d[lane]      = column[ROT_BITS-1:2];
      start_slot_d[lane] = column[1:0];
    end
  end

  // SPINE REGISTER
  logic [ROW_BITS-1:0]              mid_addr;
  logic                             mid_last;
  logic [GROUP_SLOTS-1:0]           mid_grp_valid;
  logic [GROUP_SLOTS-1:0]           mid_grp_word13;
  logic [GROUP_SLOTS-1:0][3:0]      mid_grp_cand;
  logic [GROUP_SLOTS-1:0][47:0]     mid_grp_llr;
  logic [LANES-1:0][GROUP_BITS-1:0] mid_group;
  logic [LANES-1:0][1:0]            mid_start_slot;

  always_ff @(posedge clk_gated) begin
    mid_addr       <= win_addr;
    mid_grp_word13 <= GROUP_SLOTS'(win_grp_word13);
    mid_grp_cand   <= (GROUP_SLOTS * 4)'(win_grp_cand);
    mid_grp_llr    <= (GROUP_SLOTS * 48)'(win_grp_llr);
    mid_group      <= group_d;
    mid_start_slot <= start_slot_d;
  end

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      mid_last      <= 1'b0;
      mid_grp_valid <= '0;
    end else begin
      mid_last      <= win_valid && win_last;
      mid_grp_valid <= win_valid ? GROUP_SLOTS'(win_grp_valid) : '0;
    end
  end

  // LANE REGISTERS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [GROUP_BITS-1:0] group;

    assign group = mid_group[lane];

    always_ff @(posedge clk_gated) begin
      lane_hyp[lane]    <= {mid_start_slot[lane], mid_grp_cand[group]};
      lane_addr[lane]   <= mid_addr;
      lane_llr[lane]    <= mid_grp_llr[group];
      lane_word13[lane] <= mid_grp_word13[group];
    end

    always_ff @(posedge clk_gated) begin
      if (rst) begin
        lane_valid[lane] <= 1'b0;
      end else begin
        lane_valid[lane] <= mid_grp_valid[group];
      end
    end
  end

  // PASS END
  logic lane_last;

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      lane_last     <= 1'b0;
      lane_pass_end <= 1'b0;
    end else begin
      lane_last     <= mid_last;
      lane_pass_end <= lane_last;
    end
  end

endmodule
