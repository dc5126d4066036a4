// ----------------------------------------------------------------------------
// smr.sv : focus-stack selection-map regularizer top level
// ----------------------------------------------------------------------------

module smr #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic         sts_busy,
  output logic         err_cfg,
  output logic         err_row,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int OUTPUT_DEPTH = 4;

  // Scan chains are stitched in the flow.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic rst;
  logic rst_port;

  smr_reset u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst      (rst),
    .rst_port (rst_port)
  );

  // --------------------------------------------------------------------------
  // Input slice
  // --------------------------------------------------------------------------

  logic                 column_pop;
  logic                 column_pop_next;
  logic                 column_ready_next;
  logic [128*LANES-1:0] column_data;
  logic [7:0]           pending_penalty_step;
  logic [7:0]           pending_penalty_jump;
  logic [11:0]          pending_rows;
  logic [1:0]           pending_lanes;
  logic                 input_busy;

  smr_input #(.LANES(LANES)) u_input (
    .clk                  (clk),
    .rst                  (rst),
    .rst_port             (rst_port),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .column_pop           (column_pop),
    .column_pop_next      (column_pop_next),
    .column_ready_next    (column_ready_next),
    .column_data          (column_data),
    .pending_penalty_step (pending_penalty_step),
    .pending_penalty_jump (pending_penalty_jump),
    .pending_rows         (pending_rows),
    .pending_lanes        (pending_lanes),
    .input_busy           (input_busy),
    .err_cfg              (err_cfg),
    .err_row              (err_row)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic [LANES-1:0] forward_enable;
  logic [LANES-1:0] return_enable;
  logic [LANES-1:0] belief_enable;
  logic             first_column;
  logic             return_start;
  logic [7:0]       forward_penalty_step;
  logic [7:0]       forward_penalty_jump;
  logic [7:0]       return_penalty_step;
  logic [7:0]       return_penalty_jump;
  logic             return_first_row;
  logic             write_enable;
  logic [6:0]       write_address;
  logic             read_enable;
  logic [6:0]       read_address;
  logic [6:0]       down_read_address;
  logic             down_write_enable;
  logic [6:0]       down_write_address;
  logic [22:0]      forward_tag;
  logic [22:0]      return_tag;
  logic [22:0]      down_tag;
  logic             down_check;
  logic [2:0]       occupancy;
  logic             push;
  logic             push_last;
  logic [1:0]       push_lanes;
  logic             sequencer_busy;

  smr_sequencer #(.LANES(LANES), .OUTPUT_DEPTH(OUTPUT_DEPTH)) u_sequencer (
    .clk                  (clk),
    .rst                  (rst),
    .column_ready_next    (column_ready_next),
    .column_pop           (column_pop),
    .column_pop_next      (column_pop_next),
    .pending_penalty_step (pending_penalty_step),
    .pending_penalty_jump (pending_penalty_jump),
    .pending_rows         (pending_rows),
    .pending_lanes        (pending_lanes),
    .occupancy            (occupancy),
    .forward_enable       (forward_enable),
    .return_enable        (return_enable),
    .belief_enable        (belief_enable),
    .first_column         (first_column),
    .return_start         (return_start),
    .forward_penalty_step (forward_penalty_step),
    .forward_penalty_jump (forward_penalty_jump),
    .return_penalty_step  (return_penalty_step),
    .return_penalty_jump  (return_penalty_jump),
    .return_first_row     (return_first_row),
    .write_enable         (write_enable),
    .write_address        (write_address),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .down_read_address    (down_read_address),
    .down_write_enable    (down_write_enable),
    .down_write_address   (down_write_address),
    .forward_tag          (forward_tag),
    .return_tag           (return_tag),
    .down_tag             (down_tag),
    .down_check           (down_check),
    .push                 (push),
    .push_last            (push_last),
    .push_lanes           (push_lanes),
    .sequencer_busy       (sequencer_busy)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [4*LANES-1:0] label;
  logic [8*LANES-1:0] margin;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    smr_lane #(.LANE(l)) u_lane (
      .clk                  (clk),
      .rst                  (rst),
      .scan_en              (scan_en),
      .forward_enable       (forward_enable[l]),
      .return_enable        (return_enable[l]),
      .belief_enable        (belief_enable[l]),
      .column_data          (column_data[128*l +: 128]),
      .first_column         (first_column),
      .return_start         (return_start),
      .forward_penalty_step (forward_penalty_step),
      .forward_penalty_jump (forward_penalty_jump),
      .return_penalty_step  (return_penalty_step),
      .return_penalty_jump  (return_penalty_jump),
      .return_first_row     (return_first_row),
      .write_enable         (write_enable),
      .write_address        (write_address),
      .read_enable          (read_enable),
      .read_address         (read_address),
      .down_read_address    (down_read_address),
      .down_write_enable    (down_write_enable),
      .down_write_address   (down_write_address),
      .forward_tag          (forward_tag),
      .return_tag           (return_tag),
      .down_tag             (down_tag),
      .down_check           (down_check),
      .label_out            (label[4*l +: 4]),
      .margin_out           (margin[8*l +: 8])
    );
  end

  // --------------------------------------------------------------------------
  // Output slice
  // --------------------------------------------------------------------------

  smr_output #(.LANES(LANES), .OUTPUT_DEPTH(OUTPUT_DEPTH)) u_output (
    .clk            (clk),
    .rst_port       (rst_port),
    .push           (push),
    .push_last      (push_last),
    .push_lanes     (push_lanes),
    .label          (label),
    .margin         (margin),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .occupancy      (occupancy),
    .input_busy     (input_busy),
    .sequencer_busy (sequencer_busy),
    .sts_busy       (sts_busy)
  );

endmodule
