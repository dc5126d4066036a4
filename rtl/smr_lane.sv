// ----------------------------------------------------------------------------
// smr_lane.sv : engines, buffers and clock gates of one lane
// ----------------------------------------------------------------------------

module smr_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         forward_enable,
  input  logic         return_enable,
  input  logic         belief_enable,

  input  logic [127:0] column_data,
  input  logic         first_column,
  input  logic         return_start,
  input  logic [7:0]   forward_penalty_step,
  input  logic [7:0]   forward_penalty_jump,
  input  logic [7:0]   return_penalty_step,
  input  logic [7:0]   return_penalty_jump,
  input  logic         return_first_row,

  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  input  logic [6:0]   down_read_address,
  input  logic         down_write_enable,
  input  logic [6:0]   down_write_address,

  input  logic [22:0]  forward_tag,
  input  logic [22:0]  return_tag,
  input  logic [22:0]  down_tag,
  input  logic         down_check,

  output logic [3:0]   label_out,
  output logic [7:0]   margin_out
);

  localparam logic LANE_TAG = 1'(LANE);

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic forward_clock;
  logic write_clock;
  logic read_clock;
  logic backward_clock;
  logic down_clock;
  logic down_buffer_clock;
  logic belief_clock;

  smr_clock_gate u_gate_forward (
    .clk         (clk),
    .enable      (forward_enable),
    .rst         (rst),
    .test_enable (scan_en),
    .gated_clock (forward_clock)
  );

  smr_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (forward_enable),
    .rst         (rst),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  smr_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (return_enable),
    .rst         (rst),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  smr_clock_gate u_gate_backward (
    .clk         (clk),
    .enable      (return_enable),
    .rst         (rst),
    .test_enable (scan_en),
    .gated_clock (backward_clock)
  );

  smr_clock_gate u_gate_down (
    .clk         (clk),
    .enable      (return_enable),
    .rst         (rst),
    .test_enable (scan_en),
    .gated_clock (down_clock)
  );

  smr_clock_gate u_gate_down_buffer (
    .clk         (clk),
    .enable      (return_enable),
    .rst         (rst),
    .test_enable (scan_en),
    .gated_clock (down_buffer_clock)
  );

  smr_clock_gate u_gate_belief (
    .clk         (clk),
    .enable      (belief_enable),
    .rst         (rst),
    .test_enable (scan_en),
    .gated_clock (belief_clock)
  );

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic [127:0] input_cost;
  logic         input_start;

  always_ff @(posedge forward_clock) begin
    input_cost <= column_data;
  end

  always_ff @(posedge forward_clock) begin
    if (rst) begin
      input_start <= 1'b0;
    end else begin
      input_start <= first_column;
    end
  end

  // --------------------------------------------------------------------------
  // Forward engine
  // --------------------------------------------------------------------------

  logic [175:0] forward_message;
  logic [127:0] forward_cost;

  smr_row_sweep u_forward (
    .clk          (forward_clock),
    .rst          (rst),
    .penalty_step (forward_penalty_step),
    .penalty_jump (forward_penalty_jump),
    .start_in     (input_start),
    .cost_in      (input_cost),
    .message_out  (forward_message),
    .cost_out     (forward_cost)
  );

  // The write tag takes as many registers as the cost, the input register
  // and the engine's three stages.
  logic [23:0] forward_tag_line [4];

  always_ff @(posedge forward_clock) begin
    forward_tag_line[0] <= {LANE_TAG, forward_tag};
    for (int i = 1; i < 4; i++) begin
      forward_tag_line[i] <= forward_tag_line[i-1];
    end
  end

  // --------------------------------------------------------------------------
  // Cost and forward-message buffers
  // --------------------------------------------------------------------------

  logic [127:0] cost_read;
  logic [175:0] forward_read;

  for (genvar b = 0; b < 2; b++) begin : g_cost
    smr_buffer #(.WIDTH(64)) u_buffer (
      .write_clock   (write_clock),
      .read_clock    (read_clock),
      .rst           (rst),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (forward_cost[64*b +: 64]),
      .write_tag     (forward_tag_line[3]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_tag      ({LANE_TAG, return_tag}),
      .read_check    (read_enable),
      .read_data     (cost_read[64*b +: 64])
    );
  end

  for (genvar b = 0; b < 3; b++) begin : g_forward
    localparam int WIDTH = (b == 2) ? 48 : 64;
    smr_buffer #(.WIDTH(WIDTH)) u_buffer (
      .write_clock   (write_clock),
      .read_clock    (read_clock),
      .rst           (rst),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (forward_message[64*b +: WIDTH]),
      .write_tag     (forward_tag_line[3]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_tag      ({LANE_TAG, return_tag}),
      .read_check    (read_enable),
      .read_data     (forward_read[64*b +: WIDTH])
    );
  end

  // forward message delay to the belief inputs
  logic [175:0] forward_delay [3];

  always_ff @(posedge read_clock) begin
    forward_delay[0] <= forward_read;
    forward_delay[1] <= forward_delay[0];
    forward_delay[2] <= forward_delay[1];
  end

  // --------------------------------------------------------------------------
  // Backward engine
  // --------------------------------------------------------------------------

  logic [175:0] backward_message;

  smr_row_sweep u_backward (
    .clk          (backward_clock),
    .rst          (rst),
    .penalty_step (return_penalty_step),
    .penalty_jump (return_penalty_jump),
    .start_in     (return_start),
    .cost_in      (cost_read),
    .message_out  (backward_message),
    .cost_out     ()
  );

  // --------------------------------------------------------------------------
  // Downward engine and its buffers
  // --------------------------------------------------------------------------

  logic [175:0] down_read;
  logic [175:0] down_message;

  smr_down_sweep u_down (
    .clk          (down_clock),
    .rst          (rst),
    .penalty_step (return_penalty_step),
    .penalty_jump (return_penalty_jump),
    .first_row    (return_first_row),
    .cost_in      (cost_read),
    .message_in   (down_read),
    .message_out  (down_message)
  );

  // The downward write tag follows the read through the read data register
  // and the engine.
  logic [23:0] down_tag_line [6];

  always_ff @(posedge down_buffer_clock) begin
    down_tag_line[0] <= {LANE_TAG, return_tag};
    for (int i = 1; i < 6; i++) begin
      down_tag_line[i] <= down_tag_line[i-1];
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_down
    localparam int WIDTH = (b == 2) ? 48 : 64;
    smr_buffer #(.WIDTH(WIDTH)) u_buffer (
      .write_clock   (down_buffer_clock),
      .read_clock    (down_buffer_clock),
      .rst           (rst),
      .write_enable  (down_write_enable),
      .write_address (down_write_address),
      .write_data    (down_message[64*b +: WIDTH]),
      .write_tag     (down_tag_line[5]),
      .read_enable   (read_enable),
      .read_address  (down_read_address),
      .read_tag      ({LANE_TAG, down_tag}),
      .read_check    (down_check),
      .read_data     (down_read[64*b +: WIDTH])
    );
  end

  // --------------------------------------------------------------------------
  // Belief unit
  // --------------------------------------------------------------------------

  smr_belief u_belief (
    .clk         (belief_clock),
    .rst         (rst),
    .forward_in  (forward_delay[2]),
    .backward_in (backward_message),
    .down_in     (down_message),
    .label_out   (label_out),
    .margin_out  (margin_out)
  );

endmodule
