// ----------------------------------------------------------------------------
// smr_row_sweep.sv : single-cycle row-sweep message engine
// ----------------------------------------------------------------------------

module smr_row_sweep (
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   penalty_step,
  input  logic [7:0]   penalty_jump,
  input  logic         start_in,
  input  logic [127:0] cost_in,
  output logic [175:0] message_out,
  output logic [127:0] cost_out
);

  localparam int LABELS = 16;
  localparam int GROUPS = 4;

  // Wrapped compare a < b, bit 10 of (a - b) mod 2048. The borrow into bit 10
  // is the 10-bit magnitude compare, so no full subtraction is built.
  function automatic logic less(input logic [10:0] a, input logic [10:0] b);
    less = a[10] ^ b[10] ^ (a[9:0] < b[9:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Stage A: cost, cost plus step penalty, pixel count
  // --------------------------------------------------------------------------

  logic [LABELS-1:0][7:0] cost;
  logic [LABELS-1:0][8:0] cost_step;
  logic                   start;
  logic [1:0]             pixel_count;
  logic                   jump_on;

  always_ff @(posedge clk) begin
    for (int d = 0; d < LABELS; d++) begin
      cost[d]      <= cost_in[8*d +: 8];
      cost_step[d] <= {1'b0, cost_in[8*d +: 8]} + {1'b0, penalty_step};
    end
  end

  // The jump term exists from pixel 3 of a sweep on.
  always_ff @(posedge clk) begin
    if (rst) begin
      start       <= 1'b0;
      pixel_count <= 2'd0;
      jump_on     <= 1'b0;
    end else begin
      start <= start_in;
      if (start_in) begin
        pixel_count <= 2'd0;
        jump_on     <= 1'b0;
      end else if (pixel_count == 2'd2) begin
        jump_on <= 1'b1;
      end else begin
        pixel_count <= pixel_count + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage B: loop registers L, K = L + P1 and jump copies
  // --------------------------------------------------------------------------

  logic [LABELS-1:0][10:0] message;
  logic [LABELS-1:0][10:0] message_step;
  logic [GROUPS-1:0][10:0] jump;
  logic [LABELS-1:0][10:0] message_next;
  logic [LABELS-1:0][10:0] message_step_next;

  for (genvar d = 0; d < LABELS; d++) begin : label
    localparam bit HAS_LOWER = d > 0;
    localparam bit HAS_UPPER = d < LABELS - 1;

    logic [10:0] own;
    logic [10:0] lower;
    logic [10:0] upper;
    logic [10:0] jump_term;

    assign own       = message[d];
    assign jump_term = jump[d / 4];

    if (HAS_LOWER) begin : with_lower
      assign lower = message_step[d-1];
    end else begin : without_lower
      assign lower = '0;
    end

    if (HAS_UPPER) begin : with_upper
      assign upper = message_step[d+1];
    end else begin : without_upper
      assign upper = '0;
    end

    // pairwise wins, an absent candidate never wins
    logic lower_beats_own;
    logic upper_beats_own;
    logic jump_beats_own;
    logic upper_beats_lower;
    logic jump_beats_lower;
    logic jump_beats_upper;

    assign lower_beats_own   = HAS_LOWER & less(lower, own);
    assign upper_beats_own   = HAS_UPPER & less(upper, own);
    assign jump_beats_own    = jump_on & less(jump_term, own);
    assign upper_beats_lower = HAS_UPPER & (!HAS_LOWER | less(upper, lower));
    assign jump_beats_lower  = jump_on & (!HAS_LOWER | less(jump_term, lower));
    assign jump_beats_upper  = jump_on & (!HAS_UPPER | less(jump_term, upper));

    // one-hot select, ties to the earlier candidate
    logic select_own;
    logic select_lower;
    logic select_upper;
    logic select_jump;

    assign select_own   = !start & !lower_beats_own & !upper_beats_own & !jump_beats_own;
    assign select_lower = !start & lower_beats_own & !upper_beats_lower & !jump_beats_lower;
    assign select_upper = !start & upper_beats_own & upper_beats_lower & !jump_beats_upper;
    assign select_jump  = !start & jump_beats_own & jump_beats_lower & jump_beats_upper;

    // candidate sums
    logic [10:0] cost_wide;
    logic [10:0] cost_step_wide;

    assign cost_wide      = {3'b000, cost[d]};
    assign cost_step_wide = {2'b00, cost_step[d]};

    assign message_next[d] = ({11{select_own}}   & (cost_wide + own))
                           | ({11{select_lower}} & (cost_wide + lower))
                           | ({11{select_upper}} & (cost_wide + upper))
                           | ({11{select_jump}}  & (cost_wide + jump_term))
                           | ({11{start}}        & cost_wide);

    assign message_step_next[d] = ({11{select_own}}   & (cost_step_wide + own))
                                | ({11{select_lower}} & (cost_step_wide + lower))
                                | ({11{select_upper}} & (cost_step_wide + upper))
                                | ({11{select_jump}}  & (cost_step_wide + jump_term))
                                | ({11{start}}        & cost_step_wide);
  end

  always_ff @(posedge clk) begin
    message      <= message_next;
    message_step <= message_step_next;
  end

  // --------------------------------------------------------------------------
  // Minimum tree, J = m(p-3) + P2
  // --------------------------------------------------------------------------

  // first stage: least of each group of four labels
  logic [GROUPS-1:0][10:0] group_least;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [10:0] pair_low;
    logic [10:0] pair_high;

    assign pair_low  = less(message[4*g+1], message[4*g]) ? message[4*g+1] : message[4*g];
    assign pair_high = less(message[4*g+3], message[4*g+2]) ? message[4*g+3] : message[4*g+2];

    always_ff @(posedge clk) begin
      group_least[g] <= less(pair_high, pair_low) ? pair_high : pair_low;
    end
  end

  // second stage: one-hot select of the least group, P2 added in parallel
  logic [GROUPS-1:0][10:0] group_jump;
  logic [GROUPS-1:0]       group_select;
  logic [10:0]             jump_next;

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

  // One copy for each group of four labels keeps the load on each J register low.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      jump[g] <= jump_next;
    end
  end

  // --------------------------------------------------------------------------
  // Stage C: output register
  // --------------------------------------------------------------------------

  logic [127:0] cost_delay;

  always_ff @(posedge clk) begin
    cost_delay  <= cost;
    cost_out    <= cost_delay;
    message_out <= message;
  end

endmodule
