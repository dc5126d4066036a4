// ----------------------------------------------------------------------------
// smr_model_pkg.sv : bit-exact stream reference model of smr
// ----------------------------------------------------------------------------

package smr_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes, types and reset configuration
  // --------------------------------------------------------------------------
  typedef bit [7:0]  cost_t;
  typedef bit [10:0] message_t;
  typedef bit [31:0] exact_t;

  localparam int unsigned LABELS  = 16;
  localparam int unsigned COLUMNS = 128;
  localparam exact_t  WRAP_LIMIT   = 1024;
  localparam exact_t  BELIEF_LIMIT = 4096;
  localparam int      MARGIN_LIMIT = 255;

  localparam bit [7:0]  RESET_PENALTY_STEP = 8'd8;
  localparam bit [7:0]  RESET_PENALTY_JUMP = 8'd32;
  localparam bit [11:0] RESET_ROWS         = 12'd1;

  typedef struct packed {
    bit [7:0]  penalty_step;
    bit [7:0]  penalty_jump;
    bit [11:0] rows;
    bit [1:0]  lanes;
  } strip_config_t;

  typedef struct packed {
    bit [31:0] strip;
    bit [31:0] row;
    bit [7:0]  column;
    bit        last;
    bit [31:0] data;
  } output_beat_t;

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------
  class smr_model;

    int lane_count;

    // stream state
    strip_config_t pending;
    strip_config_t active;
    bit            in_strip;
    int            row_in_strip;
    int            column;
    bit            dropping;
    int            strip_count;
    int            row_count;

    // row and message storage, lane by column by label
    cost_t    row_cost         [2][COLUMNS][LABELS];
    message_t down_wrapped     [2][COLUMNS][LABELS];
    exact_t   down_exact       [2][COLUMNS][LABELS];
    message_t forward_wrapped  [COLUMNS][LABELS];
    exact_t   forward_exact    [COLUMNS][LABELS];
    message_t backward_wrapped [COLUMNS][LABELS];
    exact_t   backward_exact   [COLUMNS][LABELS];
    bit [3:0] label            [2][COLUMNS];
    bit [7:0] margin           [2][COLUMNS];

    // results
    output_beat_t expected [$];
    int           err_cfg_count;
    int           err_row_count;

    // statistics
    exact_t largest_difference;
    exact_t largest_spread;
    exact_t largest_belief;
    longint search_count;
    int     violation_count;

    function new(int lanes = 2);
      lane_count = lanes;
      reset();
    endfunction

    function strip_config_t reset_config();
      strip_config_t result;
      result.penalty_step = RESET_PENALTY_STEP;
      result.penalty_jump = RESET_PENALTY_JUMP;
      result.rows         = RESET_ROWS;
      result.lanes        = (lane_count == 2) ? 2'b11 : 2'b01;
      return result;
    endfunction

    function void reset();
      pending       = reset_config();
      active        = reset_config();
      in_strip      = 0;
      row_in_strip  = 0;
      column        = 0;
      dropping      = 0;
      err_cfg_count = 0;
      err_row_count = 0;
      expected.delete();
    endfunction

    function void clear_statistics();
      largest_difference = 0;
      largest_spread     = 0;
      largest_belief     = 0;
      search_count       = 0;
      violation_count    = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Arithmetic checks
    // ------------------------------------------------------------------------
    function void violation(string text);
      violation_count++;
      $error("smr model: %s", text);
    endfunction

    // Wrapped a < b, checked against the exact values
    function bit less(message_t a_wrapped, exact_t a_exact, message_t b_wrapped, exact_t b_exact);
      message_t difference;
      exact_t   gap;
      bit       wrapped_less;
      difference   = a_wrapped - b_wrapped;
      wrapped_less = difference[10];
      gap          = (a_exact > b_exact) ? a_exact - b_exact : b_exact - a_exact;
      if (gap > largest_difference) largest_difference = gap;
      if (gap >= WRAP_LIMIT)
        violation($sformatf("compared messages %0d and %0d differ by %0d", a_exact, b_exact, gap));
      if (wrapped_less != (a_exact < b_exact))
        violation($sformatf("wrapped comparison of %0d and %0d is wrong", a_exact, b_exact));
      if (a_wrapped != message_t'(a_exact) || b_wrapped != message_t'(b_exact))
        violation($sformatf("wrapped message differs from exact %0d or %0d", a_exact, b_exact));
      return wrapped_less;
    endfunction

    // The comparisons below are inlined for speed. Each compared pair lies
    // inside the vector's spread, so one spread check bounds every gap, and
    // every wrapped result is checked against the exact order.
    function void wrong_order(exact_t a_exact, exact_t b_exact);
      violation($sformatf("wrapped comparison of %0d and %0d is wrong", a_exact, b_exact));
    endfunction

    function void check_spread(exact_t lowest, exact_t highest);
      search_count++;
      if (highest - lowest >= WRAP_LIMIT)
        violation($sformatf("compared messages %0d and %0d differ by %0d", lowest, highest, highest - lowest));
    endfunction

    // Least element of one message vector
    function void vector_minimum(const ref message_t wrapped [LABELS], const ref exact_t exact [LABELS],
                                 output message_t minimum_wrapped, output exact_t minimum_exact);
      message_t best_wrapped;
      exact_t   best_exact;
      exact_t   highest;
      message_t difference;
      best_wrapped = wrapped[0];
      best_exact   = exact[0];
      highest      = exact[0];
      for (int d = 0; d < LABELS; d++)
        if (wrapped[d] != message_t'(exact[d]))
          violation($sformatf("wrapped message %0d differs from exact %0d", wrapped[d], exact[d]));
      for (int d = 1; d < LABELS; d++) begin
        difference = wrapped[d] - best_wrapped;
        if (difference[10] != (exact[d] < best_exact)) wrong_order(exact[d], best_exact);
        if (difference[10]) begin
          best_wrapped = wrapped[d];
          best_exact   = exact[d];
        end
        if (exact[d] > highest) highest = exact[d];
      end
      if (highest - best_exact > largest_spread) largest_spread = highest - best_exact;
      check_spread(best_exact, highest);
      minimum_wrapped = best_wrapped;
      minimum_exact   = best_exact;
    endfunction

    // Least of up to four candidates. The loop compares every pair, which the
    // spread check covers.
    function void candidate_minimum(const ref message_t wrapped [4], const ref exact_t exact [4], input int count,
                                    output message_t minimum_wrapped, output exact_t minimum_exact);
      message_t best_wrapped;
      exact_t   best_exact;
      exact_t   highest;
      message_t difference;
      best_wrapped = wrapped[0];
      best_exact   = exact[0];
      highest      = exact[0];
      for (int i = 1; i < count; i++) begin
        difference = wrapped[i] - best_wrapped;
        if (difference[10] != (exact[i] < best_exact)) wrong_order(exact[i], best_exact);
        if (difference[10]) begin
          best_wrapped = wrapped[i];
          best_exact   = exact[i];
        end
        if (exact[i] > highest) highest = exact[i];
      end
      if (highest - best_exact > largest_difference) largest_difference = highest - best_exact;
      check_spread(best_exact, highest);
      minimum_wrapped = best_wrapped;
      minimum_exact   = best_exact;
    endfunction

    // ------------------------------------------------------------------------
    // Row sweep, forward or backward, of one lane
    // ------------------------------------------------------------------------
    function void row_sweep(int lane, bit backward, bit [7:0] penalty_step, bit [7:0] penalty_jump);
      message_t previous_wrapped [LABELS];
      exact_t   previous_exact   [LABELS];
      message_t current_wrapped  [LABELS];
      exact_t   current_exact    [LABELS];
      message_t least_wrapped    [COLUMNS];
      exact_t   least_exact      [COLUMNS];
      message_t candidate_wrapped [4];
      exact_t   candidate_exact   [4];
      message_t chosen_wrapped;
      exact_t   chosen_exact;
      int       count;
      int       c;

      for (int d = 0; d < LABELS; d++) begin
        previous_wrapped[d] = 0;
        previous_exact[d]   = 0;
      end

      for (int p = 0; p < COLUMNS; p++) begin
        c = backward ? COLUMNS - 1 - p : p;
        for (int d = 0; d < LABELS; d++) begin
          if (p == 0) begin
            current_wrapped[d] = message_t'(row_cost[lane][c][d]);
            current_exact[d]   = exact_t'(row_cost[lane][c][d]);
          end else begin
            count = 0;
            candidate_wrapped[count] = previous_wrapped[d];
            candidate_exact[count]   = previous_exact[d];
            count++;
            if (d > 0) begin
              candidate_wrapped[count] = previous_wrapped[d - 1] + message_t'(penalty_step);
              candidate_exact[count]   = previous_exact[d - 1] + exact_t'(penalty_step);
              count++;
            end
            if (d < LABELS - 1) begin
              candidate_wrapped[count] = previous_wrapped[d + 1] + message_t'(penalty_step);
              candidate_exact[count]   = previous_exact[d + 1] + exact_t'(penalty_step);
              count++;
            end
            if (p >= 3) begin
              candidate_wrapped[count] = least_wrapped[p - 3] + message_t'(penalty_jump);
              candidate_exact[count]   = least_exact[p - 3] + exact_t'(penalty_jump);
              count++;
            end
            candidate_minimum(candidate_wrapped, candidate_exact, count, chosen_wrapped, chosen_exact);
            current_wrapped[d] = chosen_wrapped + message_t'(row_cost[lane][c][d]);
            current_exact[d]   = chosen_exact + exact_t'(row_cost[lane][c][d]);
          end
        end

        vector_minimum(current_wrapped, current_exact, least_wrapped[p], least_exact[p]);
        for (int d = 0; d < LABELS; d++) begin
          if (backward) begin
            backward_wrapped[c][d] = current_wrapped[d];
            backward_exact[c][d]   = current_exact[d];
          end else begin
            forward_wrapped[c][d] = current_wrapped[d];
            forward_exact[c][d]   = current_exact[d];
          end
          previous_wrapped[d] = current_wrapped[d];
          previous_exact[d]   = current_exact[d];
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Downward step of one lane, in place over the row above
    // ------------------------------------------------------------------------
    function void down_step(int lane, bit first_row, bit [7:0] penalty_step, bit [7:0] penalty_jump);
      message_t above_wrapped [LABELS];
      exact_t   above_exact   [LABELS];
      message_t least_wrapped;
      exact_t   least_exact;
      message_t candidate_wrapped [4];
      exact_t   candidate_exact   [4];
      message_t chosen_wrapped;
      exact_t   chosen_exact;
      int       count;

      for (int c = 0; c < COLUMNS; c++) begin
        if (first_row) begin
          for (int d = 0; d < LABELS; d++) begin
            down_wrapped[lane][c][d] = message_t'(row_cost[lane][c][d]);
            down_exact[lane][c][d]   = exact_t'(row_cost[lane][c][d]);
          end
        end else begin
          for (int d = 0; d < LABELS; d++) begin
            above_wrapped[d] = down_wrapped[lane][c][d];
            above_exact[d]   = down_exact[lane][c][d];
          end
          vector_minimum(above_wrapped, above_exact, least_wrapped, least_exact);
          for (int d = 0; d < LABELS; d++) begin
            count = 0;
            candidate_wrapped[count] = above_wrapped[d];
            candidate_exact[count]   = above_exact[d];
            count++;
            if (d > 0) begin
              candidate_wrapped[count] = above_wrapped[d - 1] + message_t'(penalty_step);
              candidate_exact[count]   = above_exact[d - 1] + exact_t'(penalty_step);
              count++;
            end
            if (d < LABELS - 1) begin
              candidate_wrapped[count] = above_wrapped[d + 1] + message_t'(penalty_step);
              candidate_exact[count]   = above_exact[d + 1] + exact_t'(penalty_step);
              count++;
            end
            candidate_wrapped[count] = least_wrapped + message_t'(penalty_jump);
            candidate_exact[count]   = least_exact + exact_t'(penalty_jump);
            count++;
            candidate_minimum(candidate_wrapped, candidate_exact, count, chosen_wrapped, chosen_exact);
            down_wrapped[lane][c][d] = chosen_wrapped + message_t'(row_cost[lane][c][d]);
            down_exact[lane][c][d]   = chosen_exact + exact_t'(row_cost[lane][c][d]);
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Belief, label and margin of one pixel
    // ------------------------------------------------------------------------
    function void normalize(const ref message_t wrapped [LABELS], const ref exact_t exact [LABELS],
                            ref bit [9:0] normal [LABELS], ref exact_t normal_exact [LABELS]);
      message_t least_wrapped;
      exact_t   least_exact;
      message_t difference;
      vector_minimum(wrapped, exact, least_wrapped, least_exact);
      for (int d = 0; d < LABELS; d++) begin
        difference      = wrapped[d] - least_wrapped;
        normal_exact[d] = exact[d] - least_exact;
        if (normal_exact[d] >= WRAP_LIMIT || exact_t'(difference) != normal_exact[d])
          violation($sformatf("normalized message %0d (wrapped %0d) out of range", normal_exact[d], difference));
        normal[d] = difference[9:0];
      end
    endfunction

    function void belief(const ref message_t forward_w [LABELS], const ref exact_t forward_x [LABELS],
                         const ref message_t backward_w [LABELS], const ref exact_t backward_x [LABELS],
                         const ref message_t down_w [LABELS], const ref exact_t down_x [LABELS],
                         output bit [3:0] best_label, output bit [7:0] best_margin);
      bit [9:0]  forward_normal  [LABELS];
      bit [9:0]  backward_normal [LABELS];
      bit [9:0]  down_normal     [LABELS];
      exact_t    forward_exact_normal  [LABELS];
      exact_t    backward_exact_normal [LABELS];
      exact_t    down_exact_normal     [LABELS];
      bit [11:0] total [LABELS];
      exact_t    total_exact;
      int        best;
      int        second;

      normalize(forward_w, forward_x, forward_normal, forward_exact_normal);
      normalize(backward_w, backward_x, backward_normal, backward_exact_normal);
      normalize(down_w, down_x, down_normal, down_exact_normal);

      for (int d = 0; d < LABELS; d++) begin
        total[d]    = 12'(forward_normal[d]) + 12'(backward_normal[d]) + 12'(down_normal[d]);
        total_exact = forward_exact_normal[d] + backward_exact_normal[d] + down_exact_normal[d];
        if (total_exact > largest_belief) largest_belief = total_exact;
        if (total_exact >= BELIEF_LIMIT || exact_t'(total[d]) != total_exact)
          violation($sformatf("belief %0d does not fit 12 bits", total_exact));
      end

      best = 0;
      for (int d = 1; d < LABELS; d++)
        if (total[d] < total[best]) best = d;
      second = 4096;
      for (int d = 0; d < LABELS; d++)
        if (d != best && int'(total[d]) < second) second = int'(total[d]);
      second = second - int'(total[best]);
      best_label  = 4'(best);
      best_margin = (second > MARGIN_LIMIT) ? 8'(MARGIN_LIMIT) : 8'(second);
    endfunction

    // ------------------------------------------------------------------------
    // One tile row of the current strip
    // ------------------------------------------------------------------------
    function void finish_row();
      message_t forward_w  [LABELS];
      exact_t   forward_x  [LABELS];
      message_t backward_w [LABELS];
      exact_t   backward_x [LABELS];
      message_t down_w     [LABELS];
      exact_t   down_x     [LABELS];
      bit       first_row;
      bit [15:0] half [2];
      output_beat_t beat;

      first_row = (row_in_strip == 0);
      for (int lane = 0; lane < lane_count; lane++) begin
        if (active.lanes[lane]) begin
          row_sweep(lane, 0, active.penalty_step, active.penalty_jump);
          row_sweep(lane, 1, active.penalty_step, active.penalty_jump);
          down_step(lane, first_row, active.penalty_step, active.penalty_jump);
          for (int c = 0; c < COLUMNS; c++) begin
            for (int d = 0; d < LABELS; d++) begin
              forward_w[d]  = forward_wrapped[c][d];
              forward_x[d]  = forward_exact[c][d];
              backward_w[d] = backward_wrapped[c][d];
              backward_x[d] = backward_exact[c][d];
              down_w[d]     = down_wrapped[lane][c][d];
              down_x[d]     = down_exact[lane][c][d];
            end
            belief(forward_w, forward_x, backward_w, backward_x, down_w, down_x,
                   label[lane][c], margin[lane][c]);
          end
        end
      end

      // Output row, return sweep order
      for (int c = COLUMNS - 1; c >= 0; c--) begin
        for (int lane = 0; lane < 2; lane++)
          half[lane] = (lane < lane_count && active.lanes[lane]) ? {4'b0, margin[lane][c], label[lane][c]} : 16'h0;
        beat.strip  = strip_count;
        beat.row    = row_in_strip;
        beat.column = 8'(c);
        beat.last   = (c == 0);
        beat.data   = {half[1], half[0]};
        expected.push_back(beat);
      end

      row_in_strip++;
      row_count++;
      if (row_in_strip == int'(active.rows)) in_strip = 0;
      column = 0;
    endfunction

    function void zero_fill();
      for (int lane = 0; lane < 2; lane++)
        for (int c = column; c < COLUMNS; c++)
          for (int d = 0; d < LABELS; d++)
            row_cost[lane][c][d] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Accepted input beat
    // ------------------------------------------------------------------------
    function void judge_config(bit [255:0] data, bit last);
      strip_config_t candidate;
      candidate.penalty_step = data[7:0];
      candidate.penalty_jump = data[15:8];
      candidate.rows         = data[27:16];
      candidate.lanes        = data[29:28];
      if (last && candidate.rows != 0 && candidate.lanes != 0 && (lane_count == 2 || !candidate.lanes[1]))
        pending = candidate;
      else
        err_cfg_count++;
    endfunction

    function void push_beat(bit [255:0] data, bit user, bit last);
      if (user) begin
        if (dropping) begin
          dropping = 0;
        end else if (column > 0) begin
          err_row_count++;
          zero_fill();
          finish_row();
        end
        judge_config(data, last);
        return;
      end

      if (dropping) begin
        if (last) dropping = 0;
        return;
      end

      // A strip starts with its first column and loads the pending configuration.
      if (column == 0 && !in_strip) begin
        active       = pending;
        in_strip     = 1;
        row_in_strip = 0;
        strip_count++;
      end

      for (int lane = 0; lane < 2; lane++)
        for (int d = 0; d < LABELS; d++)
          row_cost[lane][column][d] = data[128 * lane + 8 * d +: 8];
      column++;

      if (column == COLUMNS) begin
        if (!last) begin
          err_row_count++;
          dropping = 1;
        end
        finish_row();
      end else if (last) begin
        err_row_count++;
        zero_fill();
        finish_row();
      end
    endfunction

    // A row or a strip is held inside the block.
    function bit holds_strip();
      return in_strip || column > 0 || expected.size() > 0;
    endfunction

    function string statistics();
      return $sformatf("largest candidate gap %0d, largest message spread %0d, largest belief %0d, %0d minimum searches",
                       largest_difference, largest_spread, largest_belief, search_count);
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Hand-worked cases
  // --------------------------------------------------------------------------
  function automatic int check_value(string name, exact_t got, exact_t want);
    if (got != want) begin
      $display("smr model self-check: %s is %0d, expected %0d", name, got, want);
      return 1;
    end
    return 0;
  endfunction

  function automatic bit [255:0] config_word(bit [7:0] penalty_step, bit [7:0] penalty_jump,
                                             bit [11:0] rows, bit [1:0] lanes);
    bit [255:0] word;
    word = '0;
    word[7:0]   = penalty_step;
    word[15:8]  = penalty_jump;
    word[27:16] = rows;
    word[29:28] = lanes;
    return word;
  endfunction

  function automatic bit [255:0] uniform_column(bit [7:0] cost, int low_label, bit [7:0] low_cost);
    bit [255:0] word;
    for (int lane = 0; lane < 2; lane++)
      for (int d = 0; d < LABELS; d++)
        word[128 * lane + 8 * d +: 8] = (d == low_label) ? low_cost : cost;
    return word;
  endfunction

  function automatic int self_check();
    smr_model   model;
    int         failures;
    exact_t     forward_want [6][LABELS];
    exact_t     wrap_want [14];
    exact_t     down_want [3][LABELS];
    message_t   forward_w  [LABELS];
    exact_t     forward_x  [LABELS];
    message_t   backward_w [LABELS];
    exact_t     backward_x [LABELS];
    message_t   down_w     [LABELS];
    exact_t     down_x     [LABELS];
    bit [3:0]   got_label;
    bit [7:0]   got_margin;
    int         errors_before;
    strip_config_t pending_before;
    int         margin_want;
    bit [255:0] word;

    failures = 0;
    model = new(2);
    model.clear_statistics();

    // Comparisons at the wrap limit and across the wrap
    void'(model.less(11'd0, 0, 11'd1023, 1023));
    failures += check_value("violations at gap 1023", model.violation_count, 0);
    failures += check_value("wrapped 2047 < 3", model.less(11'd2047, 2047, 11'd3, 2051), 1);
    failures += check_value("wrapped 3 < 2047", model.less(11'd3, 2051, 11'd2047, 2047), 0);

    // Forward pixels 0 to 5, P1 8, P2 32
    for (int c = 0; c < COLUMNS; c++)
      for (int d = 0; d < LABELS; d++)
        model.row_cost[0][c][d] = 0;
    for (int d = 0; d < LABELS; d++) begin
      model.row_cost[0][0][d] = (d == 0) ? 0 : 100;
      model.row_cost[0][1][d] = (d == 1) ? 0 : 100;
      model.row_cost[0][2][d] = (d == 5) ? 0 : 100;
      model.row_cost[0][3][d] = 50;
      model.row_cost[0][4][d] = 0;
      model.row_cost[0][5][d] = 7;
      for (int p = 0; p < 6; p++)
        model.row_cost[0][COLUMNS - 1 - p][d] = model.row_cost[0][p][d];
    end
    forward_want[0] = '{0, 100, 100, 100, 100, 100, 100, 100, 100, 100, 100, 100, 100, 100, 100, 100};
    forward_want[1] = '{100, 8, 200, 200, 200, 200, 200, 200, 200, 200, 200, 200, 200, 200, 200, 200};
    forward_want[2] = '{116, 108, 116, 300, 300, 200, 300, 300, 300, 300, 300, 300, 300, 300, 300, 300};
    forward_want[3] = '{82, 82, 82, 82, 82, 82, 82, 82, 82, 82, 82, 82, 82, 82, 82, 82};
    forward_want[4] = '{40, 40, 40, 40, 40, 40, 40, 40, 40, 40, 40, 40, 40, 40, 40, 40};
    forward_want[5] = '{47, 47, 47, 47, 47, 47, 47, 47, 47, 47, 47, 47, 47, 47, 47, 47};
    model.row_sweep(0, 0, 8'd8, 8'd32);
    model.row_sweep(0, 1, 8'd8, 8'd32);
    for (int p = 0; p < 6; p++)
      for (int d = 0; d < LABELS; d++) begin
        failures += check_value($sformatf("forward L(%0d,%0d)", p, d), model.forward_exact[p][d], forward_want[p][d]);
        failures += check_value($sformatf("backward L(%0d,%0d)", p, d),
                                model.backward_exact[COLUMNS - 1 - p][d], forward_want[p][d]);
      end

    // Forward messages past 2048, all costs 255, P1 0, P2 255
    wrap_want = '{255, 510, 765, 765, 1020, 1275, 1275, 1530, 1785, 1785, 2040, 2295, 2295, 2550};
    for (int c = 0; c < COLUMNS; c++)
      for (int d = 0; d < LABELS; d++)
        model.row_cost[0][c][d] = 255;
    model.row_sweep(0, 0, 8'd0, 8'd255);
    for (int p = 0; p < 14; p++) begin
      failures += check_value($sformatf("wrapping L(%0d)", p), model.forward_exact[p][9], wrap_want[p]);
      failures += check_value($sformatf("wrapped L(%0d)", p), model.forward_wrapped[p][9], wrap_want[p] % 2048);
    end

    // Downward rows 0 to 2 at column 0, P1 8, P2 32
    down_want[0] = '{0, 100, 100, 100, 100, 100, 100, 100, 100, 100, 100, 100, 100, 100, 100, 100};
    down_want[1] = '{100, 8, 132, 132, 132, 132, 132, 132, 132, 132, 132, 132, 132, 132, 132, 132};
    down_want[2] = '{16, 8, 16, 40, 40, 40, 40, 40, 40, 40, 40, 40, 40, 40, 40, 40};
    for (int row = 0; row < 3; row++) begin
      for (int d = 0; d < LABELS; d++)
        case (row)
          0:       model.row_cost[0][0][d] = (d == 0) ? 0 : 100;
          1:       model.row_cost[0][0][d] = (d == 1) ? 0 : 100;
          default: model.row_cost[0][0][d] = 0;
        endcase
      model.down_step(0, row == 0, 8'd8, 8'd32);
      for (int d = 0; d < LABELS; d++)
        failures += check_value($sformatf("downward L(%0d,%0d)", row, d), model.down_exact[0][0][d], down_want[row][d]);
    end

    // Belief with forward messages across the wrap
    forward_x  = '{2040, 2047, 2051, 2058, 2100, 2100, 2100, 2100, 2100, 2100, 2100, 2100, 2100, 2100, 2100, 2100};
    backward_x = '{500, 400, 300, 300, 900, 900, 900, 900, 900, 900, 900, 900, 900, 900, 900, 900};
    for (int d = 0; d < LABELS; d++) begin
      forward_w[d]  = message_t'(forward_x[d]);
      backward_w[d] = message_t'(backward_x[d]);
      down_x[d]     = 3000;
      down_w[d]     = message_t'(down_x[d]);
    end
    model.belief(forward_w, forward_x, backward_w, backward_x, down_w, down_x, got_label, got_margin);
    failures += check_value("label across the wrap", got_label, 2);
    failures += check_value("margin across the wrap", got_margin, 7);

    // Two equal bests: lower label, margin 0
    for (int d = 0; d < LABELS; d++) begin
      forward_x[d]  = (d == 3 || d == 9) ? 10 : 60;
      forward_w[d]  = message_t'(forward_x[d]);
      backward_x[d] = 0;
      backward_w[d] = 0;
      down_x[d]     = 0;
      down_w[d]     = 0;
    end
    model.belief(forward_w, forward_x, backward_w, backward_x, down_w, down_x, got_label, got_margin);
    failures += check_value("label of a tie", got_label, 3);
    failures += check_value("margin of a tie", got_margin, 0);

    // Saturated margin
    for (int d = 0; d < LABELS; d++) begin
      forward_x[d]  = (d == 4) ? 0 : 1000;
      forward_w[d]  = message_t'(forward_x[d]);
      backward_x[d] = (d == 4) ? 0 : 900;
      backward_w[d] = message_t'(backward_x[d]);
    end
    model.belief(forward_w, forward_x, backward_w, backward_x, down_w, down_x, got_label, got_margin);
    failures += check_value("label of a clear best", got_label, 4);
    failures += check_value("saturated margin", got_margin, 255);

    // Strip of three rows, label 7 at cost 0, others 20, lane 1 off
    model.reset();
    model.push_beat(config_word(8'd8, 8'd32, 12'd3, 2'b01), 1, 1);
    for (int row = 0; row < 3; row++)
      for (int c = 0; c < COLUMNS; c++) begin
        word = uniform_column(8'd20, 7, 8'd0);
        word[255:128] = {4{32'hdeadbeef}};
        model.push_beat(word, 0, c == COLUMNS - 1);
      end
    failures += check_value("beats of three rows", model.expected.size(), 3 * COLUMNS);
    for (int row = 0; row < 3 && model.expected.size() == 3 * COLUMNS; row++)
      for (int i = 0; i < COLUMNS; i++) begin
        int c;
        c = COLUMNS - 1 - i;
        if (row == 0) margin_want = (c == 0 || c == COLUMNS - 1) ? 68 : 76;
        else          margin_want = (c == 0 || c == COLUMNS - 1) ? 76 : 84;
        failures += check_value($sformatf("row %0d column %0d beat", row, c),
                                model.expected[row * COLUMNS + i].data, (margin_want << 4) | 7);
        failures += check_value($sformatf("row %0d column %0d tlast", row, c),
                                model.expected[row * COLUMNS + i].last, c == 0);
      end
    failures += check_value("strip ended", model.in_strip, 0);

    // Configuration judgement
    model.reset();
    pending_before = model.pending;
    model.push_beat(config_word(8'd1, 8'd2, 12'd3, 2'b11), 1, 0);
    model.push_beat(config_word(8'd1, 8'd2, 12'd0, 2'b11), 1, 1);
    model.push_beat(config_word(8'd1, 8'd2, 12'd3, 2'b00), 1, 1);
    failures += check_value("rejected configurations", model.err_cfg_count, 3);
    failures += check_value("pending after rejects", model.pending, pending_before);
    word = config_word(8'd1, 8'd2, 12'd4095, 2'b10);
    word[255:30] = '1;
    model.push_beat(word, 1, 1);
    failures += check_value("pending rows", model.pending.rows, 4095);
    failures += check_value("pending lanes", model.pending.lanes, 2'b10);
    failures += check_value("active untouched", model.active, pending_before);

    // Configuration between rows keeps the strip
    model.reset();
    model.push_beat(config_word(8'd5, 8'd6, 12'd2, 2'b11), 1, 1);
    for (int c = 0; c < COLUMNS; c++) model.push_beat(uniform_column(8'd9, c % 16, 8'd1), 0, c == COLUMNS - 1);
    model.push_beat(config_word(8'd50, 8'd60, 12'd1, 2'b01), 1, 1);
    failures += check_value("strip held over a configuration", model.in_strip, 1);
    for (int c = 0; c < COLUMNS; c++) model.push_beat(uniform_column(8'd9, c % 16, 8'd1), 0, c == COLUMNS - 1);
    failures += check_value("strip ends after its rows", model.in_strip, 0);
    failures += check_value("second row of the old strip, lane 1", model.expected[COLUMNS].data[31:16] != 0, 1);
    for (int c = 0; c < COLUMNS; c++) model.push_beat(uniform_column(8'd9, c % 16, 8'd1), 0, c == COLUMNS - 1);
    failures += check_value("new strip step penalty", model.active.penalty_step, 50);
    failures += check_value("new strip lane 1 zero", model.expected[2 * COLUMNS + 5].data[31:16], 0);
    failures += check_value("one-row strip ends", model.in_strip, 0);

    // Short row, long row and a configuration inside a row
    model.reset();
    errors_before = model.err_row_count;
    model.push_beat(uniform_column(8'd30, 3, 8'd0), 0, 1);
    failures += check_value("short row beats", model.expected.size(), COLUMNS);
    failures += check_value("short row error", model.err_row_count - errors_before, 1);
    failures += check_value("short row fill", model.row_cost[0][1][3], 0);
    for (int c = 0; c < COLUMNS + 2; c++) model.push_beat(uniform_column(8'd30, 3, 8'd0), 0, c == COLUMNS + 1);
    failures += check_value("long row beats", model.expected.size(), 2 * COLUMNS);
    failures += check_value("long row error", model.err_row_count - errors_before, 2);
    failures += check_value("dropping ended at tlast", model.dropping, 0);
    for (int c = 0; c < 10; c++) model.push_beat(uniform_column(8'd30, 3, 8'd0), 0, 0);
    model.push_beat(config_word(8'd1, 8'd1, 12'd1, 2'b11), 1, 0);
    failures += check_value("row ended by a configuration", model.expected.size(), 3 * COLUMNS);
    failures += check_value("row and configuration errors", model.err_row_count - errors_before + model.err_cfg_count, 4);
    for (int c = 0; c < COLUMNS; c++) model.push_beat(uniform_column(8'd30, 3, 8'd0), 0, 0);
    model.push_beat(config_word(8'd1, 8'd1, 12'd1, 2'b11), 1, 1);
    failures += check_value("configuration ends dropping", model.dropping, 0);
    failures += check_value("configuration taken after dropping", model.pending.penalty_step, 1);

    failures += check_value("model violations", model.violation_count, 0);
    return failures;
  endfunction

endpackage
