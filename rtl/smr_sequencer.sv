// ----------------------------------------------------------------------------
// smr_sequencer.sv : row periods, step enable, addresses and gates
// ----------------------------------------------------------------------------

module smr_sequencer #(
  parameter int LANES        = 2,
  parameter int OUTPUT_DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             column_ready_next,
  output logic             column_pop,
  output logic             column_pop_next,
  input  logic [7:0]       pending_penalty_step,
  input  logic [7:0]       pending_penalty_jump,
  input  logic [11:0]      pending_rows,
  input  logic [1:0]       pending_lanes,
  input  logic [2:0]       occupancy,

  output logic [LANES-1:0] forward_enable,
  output logic [LANES-1:0] return_enable,
  output logic [LANES-1:0] belief_enable,

  output logic             first_column,
  output logic             return_start,
  output logic [7:0]       forward_penalty_step,
  output logic [7:0]       forward_penalty_jump,
  output logic [7:0]       return_penalty_step,
  output logic [7:0]       return_penalty_jump,
  output logic             return_first_row,

  output logic             write_enable,
  output logic [6:0]       write_address,
  output logic             read_enable,
  output logic [6:0]       read_address,
  output logic [6:0]       down_read_address,
  output logic             down_write_enable,
  output logic [6:0]       down_write_address,

  output logic [22:0]      forward_tag,
  output logic [22:0]      return_tag,
  output logic [22:0]      down_tag,
  output logic             down_check,

  output logic             push,
  output logic             push_last,
  output logic [1:0]       push_lanes,
  output logic             sequencer_busy
);

  localparam int         PERIOD    = 136;
  localparam int         COLUMNS   = 128;
  localparam int         PIPE      = 7;
  localparam logic [1:0] ALL_LANES = (LANES == 2) ? 2'b11 : 2'b01;

  // --------------------------------------------------------------------------
  // Period state
  // --------------------------------------------------------------------------

  logic        step;
  logic        advance;
  logic [7:0]  step_index;
  logic        has_forward;
  logic        has_return;

  // forward row of the period
  logic [11:0] rows_left;
  logic        forward_parity;
  logic        forward_first_row;
  logic [1:0]  forward_lanes;
  logic [15:0] forward_row_id;

  // return row, the previous period's forward row
  logic        return_parity;
  logic [1:0]  return_lanes;
  logic [15:0] return_row_id;

  // belief tag line
  logic [PIPE-1:0] tag_valid;
  logic [6:0]      tag_column [PIPE];
  logic [1:0]      tag_lanes  [PIPE];
  logic [1:0]      belief_lanes;

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  logic        boundary;
  logic [7:0]  step_index_next;
  logic        has_forward_next;
  logic        has_return_next;
  logic        column_wait;
  logic        room;
  logic        step_next;
  logic        start_next;
  logic        load_next;
  logic        enter_valid;
  logic        tags_next;
  logic        advance_next;
  logic        forward_parity_next;
  logic        return_parity_next;
  logic        return_first_row_next;
  logic [15:0] forward_row_id_next;
  logic [15:0] return_row_id_next;
  logic [1:0]  forward_lanes_next;
  logic [1:0]  return_lanes_next;
  logic [1:0]  belief_lanes_next;
  logic        read_enable_next;

  assign boundary         = step & (step_index == 8'(PERIOD - 1));
  assign step_index_next  = boundary ? 8'd0 : step_index + {7'd0, step};
  assign has_forward_next = boundary ? !(has_forward & (rows_left == 12'd0)) : has_forward;
  assign has_return_next  = boundary ? has_forward : has_return;

  // Every term is registered state, so the step is known a cycle ahead.
  assign column_wait = has_forward_next & (step_index_next < 8'(COLUMNS));
  assign room        = ({1'b0, occupancy} + {3'd0, advance}) <= 4'(OUTPUT_DEPTH - 1);
  assign step_next   = room & (!column_wait | column_ready_next);
  assign start_next  = step_next & has_forward_next & (step_index_next == 8'd0);
  assign load_next   = start_next & !has_return_next;

  assign column_pop_next = step_next & column_wait;

  // The belief unit drains on its own while the tag line holds a beat.
  assign enter_valid  = step & has_return & (step_index >= 8'd6) & (step_index <= 8'd133);
  assign tags_next    = advance ? ((|tag_valid[PIPE-2:0]) | enter_valid) : (|tag_valid);
  assign advance_next = step_next | (tags_next & room);

  assign forward_parity_next   = forward_parity ^ start_next;
  assign return_parity_next    = boundary ? forward_parity : return_parity;
  assign return_first_row_next = boundary ? forward_first_row : return_first_row;
  assign forward_row_id_next   = forward_row_id + {15'd0, start_next};
  assign return_row_id_next    = boundary ? forward_row_id : return_row_id;
  assign forward_lanes_next    = load_next ? pending_lanes : forward_lanes;
  assign return_lanes_next     = boundary ? forward_lanes : return_lanes;
  assign belief_lanes_next     = has_return_next ? return_lanes_next : belief_lanes;
  assign read_enable_next      = has_return_next & (step_index_next < 8'(COLUMNS));

  // --------------------------------------------------------------------------
  // Step, period and row registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      step              <= 1'b0;
      advance           <= 1'b0;
      column_pop        <= 1'b0;
      step_index        <= 8'd0;
      has_forward       <= 1'b1;
      has_return        <= 1'b0;
      rows_left         <= 12'd0;
      forward_parity    <= 1'b0;
      forward_first_row <= 1'b1;
      forward_lanes     <= ALL_LANES;
      forward_row_id    <= 16'd0;
      return_parity     <= 1'b0;
      return_first_row  <= 1'b1;
      return_lanes      <= ALL_LANES;
      return_row_id     <= 16'd0;
      belief_lanes      <= ALL_LANES;
    end else begin
      step              <= step_next;
      advance           <= advance_next;
      column_pop        <= column_pop_next;
      step_index        <= step_index_next;
      has_forward       <= has_forward_next;
      has_return        <= has_return_next;
      forward_parity    <= forward_parity_next;
      forward_lanes     <= forward_lanes_next;
      forward_row_id    <= forward_row_id_next;
      return_parity     <= return_parity_next;
      return_first_row  <= return_first_row_next;
      return_lanes      <= return_lanes_next;
      return_row_id     <= return_row_id_next;
      belief_lanes      <= belief_lanes_next;
      if (load_next) begin
        rows_left         <= pending_rows - 12'd1;
        forward_first_row <= 1'b1;
      end else if (start_next) begin
        rows_left         <= rows_left - 12'd1;
        forward_first_row <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Penalties of the forward and return rows
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_penalty_step <= 8'd8;
      forward_penalty_jump <= 8'd32;
      return_penalty_step  <= 8'd8;
      return_penalty_jump  <= 8'd32;
    end else begin
      if (load_next) begin
        forward_penalty_step <= pending_penalty_step;
        forward_penalty_jump <= pending_penalty_jump;
      end
      if (boundary) begin
        return_penalty_step <= forward_penalty_step;
        return_penalty_jump <= forward_penalty_jump;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate enables
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_enable <= '0;
      return_enable  <= '0;
      belief_enable  <= '0;
    end else begin
      forward_enable <= {LANES{step_next & has_forward_next}} & forward_lanes_next[LANES-1:0];
      return_enable  <= {LANES{step_next & has_return_next}} & return_lanes_next[LANES-1:0];
      belief_enable  <= {LANES{advance_next}} & belief_lanes_next[LANES-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Step controls and buffer addresses
  // --------------------------------------------------------------------------

  // Column c of a row with parity q lives at address (q ? 127 - c : c). The
  // forward row writes column s - 4 at step s, the return row reads column
  // 127 - s at step s, and the downward engine writes column 133 - s.
  always_ff @(posedge clk) begin
    if (rst) begin
      first_column      <= 1'b0;
      return_start      <= 1'b0;
      write_enable      <= 1'b0;
      read_enable       <= 1'b0;
      down_write_enable <= 1'b0;
      down_check        <= 1'b0;
    end else begin
      first_column      <= step_index_next == 8'd0;
      return_start      <= step_index_next == 8'd3;
      write_enable      <= has_forward_next & (step_index_next >= 8'd4) & (step_index_next <= 8'd131);
      read_enable       <= read_enable_next;
      down_write_enable <= has_return_next & (step_index_next >= 8'd6) & (step_index_next <= 8'd133);
      down_check        <= read_enable_next & !return_first_row_next;
    end
  end

  always_ff @(posedge clk) begin
    write_address      <= forward_parity_next ? 7'(8'd131 - step_index_next) : 7'(step_index_next - 8'd4);
    read_address       <= return_parity_next ? step_index_next[6:0] : ~step_index_next[6:0];
    down_read_address  <= ~step_index_next[6:0];
    down_write_address <= 7'(8'd133 - step_index_next);
  end

  // --------------------------------------------------------------------------
  // Simulation tags: row and column of each buffer word
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    forward_tag <= {forward_row_id_next, step_index_next[6:0]};
    return_tag  <= {return_row_id_next, ~step_index_next[6:0]};
    down_tag    <= {return_row_id_next - 16'd1, ~step_index_next[6:0]};
  end

  // --------------------------------------------------------------------------
  // Belief tag line
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else if (advance) begin
      tag_valid <= {tag_valid[PIPE-2:0], enter_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tag_column[0] <= 7'(8'd133 - step_index);
      tag_lanes[0]  <= return_lanes;
      for (int i = 1; i < PIPE; i++) begin
        tag_column[i] <= tag_column[i-1];
        tag_lanes[i]  <= tag_lanes[i-1];
      end
    end
  end

  assign push       = advance & tag_valid[PIPE-1];
  assign push_last  = tag_column[PIPE-1] == 7'd0;
  assign push_lanes = tag_lanes[PIPE-1];

  assign sequencer_busy = step | (step_index != 8'd0) | has_return | (|tag_valid);

endmodule
