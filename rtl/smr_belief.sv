// ----------------------------------------------------------------------------
// smr_belief.sv : belief sum, argmin and margin
// ----------------------------------------------------------------------------

module smr_belief (
  input  logic         clk,
  // The pipeline holds no state across advances, so no register takes the reset.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         rst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [175:0] forward_in,
  input  logic [175:0] backward_in,
  input  logic [175:0] down_in,
  output logic [3:0]   label_out,
  output logic [7:0]   margin_out
);

  localparam int LABELS  = 16;
  localparam int GROUPS  = 4;
  localparam int VECTORS = 3;

  // Wrapped compare a < b, bit 10 of (a - b) mod 2048. The borrow into bit 10
  // is the 10-bit magnitude compare, so no full subtraction is built.
  function automatic logic less(input logic [10:0] a, input logic [10:0] b);
    less = a[10] ^ b[10] ^ (a[9:0] < b[9:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: input registers
  // --------------------------------------------------------------------------

  logic [VECTORS-1:0][LABELS-1:0][10:0] message;

  always_ff @(posedge clk) begin
    message[0] <= forward_in;
    message[1] <= backward_in;
    message[2] <= down_in;
  end

  // --------------------------------------------------------------------------
  // Stages 2 and 3: least of each vector, sum of the low message bits
  // --------------------------------------------------------------------------

  // Every N is below 1024, so N = L[9:0] - m[9:0] + 1024 * (L[10] ^ m[10]).
  // The belief is then the sum of the low message bits, which needs no
  // minimum, less the sum of the minima, plus 1024 for each wrapped vector.
  logic [VECTORS-1:0][GROUPS-1:0][10:0] group_least;
  logic [VECTORS-1:0][10:0]             least;
  logic [LABELS-1:0][11:0]              total_two;
  logic [LABELS-1:0][11:0]              total_three;
  logic [LABELS-1:0][VECTORS-1:0]       top_two;
  logic [LABELS-1:0][VECTORS-1:0]       top_three;

  for (genvar x = 0; x < VECTORS; x++) begin : vector
    for (genvar g = 0; g < GROUPS; g++) begin : group
      logic [10:0] pair_low;
      logic [10:0] pair_high;

      assign pair_low  = less(message[x][4*g+1], message[x][4*g]) ? message[x][4*g+1] : message[x][4*g];
      assign pair_high = less(message[x][4*g+3], message[x][4*g+2]) ? message[x][4*g+3] : message[x][4*g+2];

      always_ff @(posedge clk) begin
        group_least[x][g] <= less(pair_high, pair_low) ? pair_high : pair_low;
      end
    end

    logic [10:0] half_low;
    logic [10:0] half_high;

    assign half_low  = less(group_least[x][1], group_least[x][0]) ? group_least[x][1] : group_least[x][0];
    assign half_high = less(group_least[x][3], group_least[x][2]) ? group_least[x][3] : group_least[x][2];

    always_ff @(posedge clk) begin
      least[x] <= less(half_high, half_low) ? half_high : half_low;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < LABELS; d++) begin
      total_two[d] <= {2'b00, message[0][d][9:0]} + {2'b00, message[1][d][9:0]} + {2'b00, message[2][d][9:0]};
      top_two[d]   <= {message[2][d][10], message[1][d][10], message[0][d][10]};
    end
    total_three <= total_two;
    top_three   <= top_two;
  end

  // --------------------------------------------------------------------------
  // Stage 4: belief
  // --------------------------------------------------------------------------

  logic [LABELS-1:0][11:0] belief;
  logic [11:0]             least_negative;

  // -(m_f + m_b + m_d) mod 4096 as three inverted rows plus 3
  assign least_negative = {2'b11, ~least[0][9:0]} + {2'b11, ~least[1][9:0]} + {2'b11, ~least[2][9:0]} + 12'd3;

  for (genvar d = 0; d < LABELS; d++) begin : label
    logic [VECTORS-1:0] wrapped;
    logic [1:0]         wrap_count;

    assign wrapped    = top_three[d] ^ {least[2][10], least[1][10], least[0][10]};
    assign wrap_count = {1'b0, wrapped[0]} + {1'b0, wrapped[1]} + {1'b0, wrapped[2]};

    always_ff @(posedge clk) begin
      belief[d] <= total_three[d] + least_negative + {wrap_count, 10'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: best and second best of each group of four labels
  // --------------------------------------------------------------------------

  // A merge takes the upper half only when it is strictly better, so ties go
  // to the lower label.
  logic [GROUPS-1:0][11:0] group_best;
  logic [GROUPS-1:0][11:0] group_second;
  logic [GROUPS-1:0][1:0]  group_index;

  for (genvar g = 0; g < GROUPS; g++) begin : quad
    logic        take_high_low;
    logic        take_high_high;
    logic [11:0] low_best;
    logic [11:0] low_second;
    logic [11:0] high_best;
    logic [11:0] high_second;

    // pairs of labels
    assign take_high_low  = belief[4*g+1] < belief[4*g];
    assign take_high_high = belief[4*g+3] < belief[4*g+2];
    assign low_best       = take_high_low ? belief[4*g+1] : belief[4*g];
    assign low_second     = take_high_low ? belief[4*g] : belief[4*g+1];
    assign high_best      = take_high_high ? belief[4*g+3] : belief[4*g+2];
    assign high_second    = take_high_high ? belief[4*g+2] : belief[4*g+3];

    // pair of pairs
    logic take_high;
    logic high_second_first;
    logic low_second_first;

    assign take_high         = high_best < low_best;
    assign high_second_first = high_second < low_best;
    assign low_second_first  = low_second < high_best;

    always_ff @(posedge clk) begin
      if (take_high) begin
        group_best[g]   <= high_best;
        group_second[g] <= high_second_first ? high_second : low_best;
        group_index[g]  <= {1'b1, take_high_high};
      end else begin
        group_best[g]   <= low_best;
        group_second[g] <= low_second_first ? low_second : high_best;
        group_index[g]  <= {1'b0, take_high_low};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6: best and second best of all labels
  // --------------------------------------------------------------------------

  logic [1:0][11:0] half_best;
  logic [1:0][11:0] half_second;
  logic [1:0][2:0]  half_index;

  for (genvar h = 0; h < 2; h++) begin : half
    logic take_high;
    logic high_second_first;
    logic low_second_first;

    assign take_high         = group_best[2*h+1] < group_best[2*h];
    assign high_second_first = group_second[2*h+1] < group_best[2*h];
    assign low_second_first  = group_second[2*h] < group_best[2*h+1];

    always_comb begin
      if (take_high) begin
        half_best[h]   = group_best[2*h+1];
        half_second[h] = high_second_first ? group_second[2*h+1] : group_best[2*h];
        half_index[h]  = {1'b1, group_index[2*h+1]};
      end else begin
        half_best[h]   = group_best[2*h];
        half_second[h] = low_second_first ? group_second[2*h] : group_best[2*h+1];
        half_index[h]  = {1'b0, group_index[2*h]};
      end
    end
  end

  logic        take_upper;
  logic        upper_second_first;
  logic        lower_second_first;
  logic [11:0] best;
  logic [11:0] second;
  logic [3:0]  best_label;

  assign take_upper         = half_best[1] < half_best[0];
  assign upper_second_first = half_second[1] < half_best[0];
  assign lower_second_first = half_second[0] < half_best[1];

  always_ff @(posedge clk) begin
    if (take_upper) begin
      best       <= half_best[1];
      second     <= upper_second_first ? half_second[1] : half_best[0];
      best_label <= {1'b1, half_index[1]};
    end else begin
      best       <= half_best[0];
      second     <= lower_second_first ? half_second[0] : half_best[1];
      best_label <= {1'b0, half_index[0]};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 7: label and saturated margin
  // --------------------------------------------------------------------------

  logic [11:0] gap;

  assign gap = second - best;

  always_ff @(posedge clk) begin
    label_out  <= best_label;
    margin_out <= (gap[11:8] != 4'd0) ? 8'd255 : gap[7:0];
  end

endmodule
