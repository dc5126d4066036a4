// ----------------------------------------------------------------------------
// smr_down_sweep.sv : pipelined row-to-row message engine
// ----------------------------------------------------------------------------

module smr_down_sweep (
  input  logic         clk,
  // The pipeline holds no state across steps, so no register takes the reset.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         rst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   penalty_step,
  input  logic [7:0]   penalty_jump,
  input  logic         first_row,
  input  logic [127:0] cost_in,
  input  logic [175:0] message_in,
  output logic [175:0] message_out
);

  localparam int LABELS = 16;
  localparam int GROUPS = 4;

  // Wrapped compare a < b, bit 10 of (a - b) mod 2048. The borrow into bit 10
  // is the 10-bit magnitude compare, so no full subtraction is built.
  function automatic logic less(input logic [10:0] a, input logic [10:0] b);
    less = a[10] ^ b[10] ^ (a[9:0] < b[9:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: group minima, K = L + P1
  // --------------------------------------------------------------------------

  logic [LABELS-1:0][10:0] message_above;
  logic [LABELS-1:0][10:0] message_one;
  logic [LABELS-1:0][10:0] message_step_one;
  logic [GROUPS-1:0][10:0] group_least;
  logic [127:0]            cost_one;
  logic                    first_one;

  assign message_above = message_in;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [10:0] pair_low;
    logic [10:0] pair_high;

    assign pair_low  = less(message_above[4*g+1], message_above[4*g]) ? message_above[4*g+1] : message_above[4*g];
    assign pair_high = less(message_above[4*g+3], message_above[4*g+2]) ? message_above[4*g+3] : message_above[4*g+2];

    always_ff @(posedge clk) begin
      group_least[g] <= less(pair_high, pair_low) ? pair_high : pair_low;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < LABELS; d++) begin
      message_step_one[d] <= message_above[d] + {3'b000, penalty_step};
    end
    message_one <= message_above;
    cost_one    <= cost_in;
    first_one   <= first_row;
  end

  // --------------------------------------------------------------------------
  // Stage 2: J = m + P2, least of the three step candidates
  // --------------------------------------------------------------------------

  logic [GROUPS-1:0][10:0] group_jump;
  logic [GROUPS-1:0]       group_select;
  logic [10:0]             jump_next;
  logic [10:0]             jump;
  logic [LABELS-1:0][10:0] local_next;
  logic [LABELS-1:0][10:0] local_least;
  logic [LABELS-1:0][7:0]  cost_two;
  logic                    first_two;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_jump[g]   = group_least[g] + {3'b000, penalty_jump};
      group_select[g] = 1'b1;
      for (int h = 0; h < GROUPS; h++) begin
        if (h < g) begin
          group_select[g] = group_select[g] & less(group_least[g], group_least[h]);
        end else if (h > g) begin
          group_select[g] = group_select[g] & !less(group_least[h], group_least[g]);
        end
      end
    end
    jump_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      jump_next = jump_next | ({11{group_select[g]}} & group_jump[g]);
    end
  end

  for (genvar d = 0; d < LABELS; d++) begin : label
    localparam bit HAS_LOWER = d > 0;
    localparam bit HAS_UPPER = d < LABELS - 1;

    logic [10:0] own;
    logic [10:0] lower;
    logic [10:0] upper;

    assign own = message_one[d];

    if (HAS_LOWER) begin : with_lower
      assign lower = message_step_one[d-1];
    end else begin : without_lower
      assign lower = '0;
    end

    if (HAS_UPPER) begin : with_upper
      assign upper = message_step_one[d+1];
    end else begin : without_upper
      assign upper = '0;
    end

    // one-hot select, ties to the earlier candidate
    logic lower_beats_own;
    logic upper_beats_own;
    logic upper_beats_lower;
    logic select_own;
    logic select_lower;
    logic select_upper;

    assign lower_beats_own   = HAS_LOWER & less(lower, own);
    assign upper_beats_own   = HAS_UPPER & less(upper, own);
    assign upper_beats_lower = HAS_UPPER & (!HAS_LOWER | less(upper, lower));

    assign select_own   = !lower_beats_own & !upper_beats_own;
    assign select_lower = lower_beats_own & !upper_beats_lower;
    assign select_upper = upper_beats_own & upper_beats_lower;

    assign local_next[d] = ({11{select_own}}   & own)
                         | ({11{select_lower}} & lower)
                         | ({11{select_upper}} & upper);
  end

  always_ff @(posedge clk) begin
    jump        <= jump_next;
    local_least <= local_next;
    cost_two    <= cost_one;
    first_two   <= first_one;
  end

  // --------------------------------------------------------------------------
  // Stage 3: jump or step candidate, cost added
  // --------------------------------------------------------------------------

  // Both sums are formed beside the compare, so no adder follows the select.
  logic [LABELS-1:0][10:0] message_next;

  for (genvar d = 0; d < LABELS; d++) begin : result
    logic [10:0] cost_wide;
    logic        take_jump;

    assign cost_wide = {3'b000, cost_two[d]};
    assign take_jump = less(jump, local_least[d]);

    assign message_next[d] = ({11{!first_two & !take_jump}} & (cost_wide + local_least[d]))
                           | ({11{!first_two & take_jump}}  & (cost_wide + jump))
                           | ({11{first_two}}               & cost_wide);
  end

  always_ff @(posedge clk) begin
    message_out <= message_next;
  end

endmodule
