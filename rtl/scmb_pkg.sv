// Sizes, configuration record and shared functions of the soft combiner.
package scmb_pkg;

  // SIZES
  parameter int LANES = 16;                        // 8, 16 or 20
  localparam int GPR = LANES / 4;                  // groups of four slots per row
  localparam int ROW_BITS = (LANES == 8) ? 9 : 8;  // bank row address
  localparam int CANDS = 16;
  localparam int SLOTS = 4;
  localparam int HYPS = 64;
  localparam int MAX_CCE = 36;
  localparam int WORDS_PER_CCE = 14;

  // CONFIGURATION
  typedef struct packed {
    logic                   enable;
    logic [1:0]             dur;          // CORESET symbols, 1..3
    logic [2:0]             rb12;         // N_RB / 12, 1..6
    logic                   interleaved;
    logic [1:0]             ilv_size;     // 0: 2, 1: 3, 2: 6
    logic [5:0]             n_shift;
    logic [3:0]             reps;         // R
    logic [3:0]             period;       // P
    logic [1:0]             rq_shift;
    logic [4:0][15:0]       thr_step;     // by AL code
    logic [CANDS-1:0]       cand_en;
    logic [CANDS-1:0][5:0]  cand_first;
    logic [CANDS-1:0][2:0]  cand_al;      // AL = 1 << code
  } cfg_t;

  // ADDERS
  // Carry-select sum in groups of `group` bits. Each group is added for
  // both incoming carries, so the carry passes one multiplexer a group.
  function automatic logic [20:0] add_select(input logic [19:0] a, input logic [19:0] b,
                                             input logic carry_in, input int group);
    logic [20:0] mask;
    logic [20:0] result;
    logic        carry;
    mask = (21'd1 << group) - 21'd1;
    result = '0;
    carry = carry_in;
    for (int base = 0; base < 21; base++) begin
      if (base % group == 0) begin
        logic [20:0] sum0;
        logic [20:0] sum1;
        logic [20:0] chosen;
        sum0 = ((21'(a) >> base) & mask) + ((21'(b) >> base) & mask);
        sum1 = ((21'(a) >> base) & mask) + (((21'(b) >> base) & mask) + 21'd1);
        chosen = carry ? sum1 : sum0;
        result = result | ((chosen & mask) << base);
        carry = chosen[group];
      end
    end
    return result;
  endfunction

  // CCE LISTS
  function automatic logic [5:0] lowest_cce(input logic [MAX_CCE-1:0] used);
    logic [5:0] index;
    index = '0;
    for (int i = MAX_CCE - 1; i >= 0; i--) begin
      if (used[i]) begin
        index = 6'(i);
      end
    end
    return index;
  endfunction

  // Returns {wrapped, index} of the next used CCE after e, in list order.
  function automatic logic [6:0] next_cce(input logic [MAX_CCE-1:0] used, input logic [5:0] e);
    logic       found;
    logic [5:0] index;
    found = 1'b0;
    index = '0;
    for (int i = MAX_CCE - 1; i >= 0; i--) begin
      if (used[i] && 6'(i) > e) begin
        found = 1'b1;
        index = 6'(i);
      end
    end
    return found ? {1'b0, index} : {1'b1, lowest_cce(used)};
  endfunction

endpackage
