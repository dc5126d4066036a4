// ----------------------------------------------------------------------------
// smr_input.sv : input skid buffer, configuration and row length
// ----------------------------------------------------------------------------

module smr_input #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_port,

  input  logic [255:0]           s_axis_tdata,
  input  logic                   s_axis_tuser,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  input  logic                   column_pop,
  input  logic                   column_pop_next,
  output logic                   column_ready_next,
  output logic [128*LANES-1:0]   column_data,

  output logic [7:0]             pending_penalty_step,
  output logic [7:0]             pending_penalty_jump,
  output logic [11:0]            pending_rows,
  output logic [1:0]             pending_lanes,

  output logic                   input_busy,
  output logic                   err_cfg,
  output logic                   err_row
);

  localparam int         WIDTH     = 128 * LANES;
  localparam logic [1:0] ALL_LANES = (LANES == 2) ? 2'b11 : 2'b01;

  // --------------------------------------------------------------------------
  // Skid buffer, two entries
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] entry_data [2];
  logic [1:0]       entry_user;
  logic [1:0]       entry_last;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic             push;
  logic             raw_pop;

  assign push = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer] <= s_axis_tdata[WIDTH-1:0];
      entry_user[write_pointer] <= s_axis_tuser;
      entry_last[write_pointer] <= s_axis_tlast;
    end
  end

  logic [WIDTH-1:0] head_data;
  logic             head_valid;
  logic             head_user;
  logic             head_last;
  logic             next_valid;
  logic             next_user;

  assign head_data  = entry_data[read_pointer];
  assign head_valid = count != 2'd0;
  assign head_user  = entry_user[read_pointer];
  assign head_last  = entry_last[read_pointer];
  assign next_valid = count == 2'd2;
  assign next_user  = entry_user[!read_pointer];

  // --------------------------------------------------------------------------
  // Row length and configuration beats at the head
  // --------------------------------------------------------------------------

  logic [6:0] column;
  logic       filling;
  logic       dropping;

  logic       head_row;
  logic       column_ready;
  logic       take_config;
  logic       config_fill;
  logic       drop;
  logic       last_column;
  logic       short_end;
  logic       long_end;
  logic       fill_end;
  logic       config_legal;

  assign head_row     = head_valid & !head_user;
  assign column_ready = filling | (head_row & !dropping);
  assign take_config  = head_valid & head_user & !filling & (column == 7'd0);
  assign config_fill  = head_valid & head_user & !filling & (column != 7'd0);
  assign drop         = head_row & dropping;
  assign last_column  = column == 7'd127;
  assign short_end    = column_pop & !filling & head_last & !last_column;
  assign long_end     = column_pop & !filling & !head_last & last_column;
  assign fill_end     = column_pop & filling & last_column;
  assign raw_pop      = (column_pop & !filling) | drop | take_config;

  assign config_legal = head_last
                      & (head_data[27:16] != 12'd0)
                      & (head_data[29:28] != 2'b00)
                      & ((LANES == 2) | !head_data[29]);

  logic filling_next;
  logic dropping_next;

  assign filling_next  = (filling & !fill_end) | short_end | config_fill;
  assign dropping_next = (dropping & !(drop & head_last) & !take_config) | long_end;

  // A column is ready next cycle if this cycle's pop leaves one at the head.
  always_comb begin
    if (!column_pop) begin
      column_ready_next = column_ready;
    end else if (filling) begin
      column_ready_next = !last_column;
    end else if (last_column) begin
      column_ready_next = head_last & next_valid & !next_user;
    end else begin
      column_ready_next = head_last | (next_valid & !next_user);
    end
  end

  assign column_data = filling ? '0 : head_data;

  // --------------------------------------------------------------------------
  // Handshake and buffer state
  // --------------------------------------------------------------------------

  logic [1:0] count_next;
  logic       ready_next;

  assign count_next = count + {1'b0, push} - {1'b0, raw_pop};

  // A slot freed by the sequencer's pop of the next cycle may be refilled in
  // that cycle, which full rate needs with a two-entry buffer.
  assign ready_next = (count_next != 2'd2) | (column_pop_next & !filling_next);

  always_ff @(posedge clk) begin
    if (rst_port) begin
      s_axis_tready <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
      column        <= 7'd0;
      filling       <= 1'b0;
      dropping      <= 1'b0;
      err_cfg       <= 1'b0;
      err_row       <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ raw_pop;
      count         <= count_next;
      column        <= column + {6'd0, column_pop};
      filling       <= filling_next;
      dropping      <= dropping_next;
      err_cfg       <= take_config & !config_legal;
      err_row       <= short_end | long_end | config_fill;
    end
  end

  // --------------------------------------------------------------------------
  // Pending configuration
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_penalty_step <= 8'd8;
      pending_penalty_jump <= 8'd32;
      pending_rows         <= 12'd1;
      pending_lanes        <= ALL_LANES;
    end else if (take_config & config_legal) begin
      pending_penalty_step <= head_data[7:0];
      pending_penalty_jump <= head_data[15:8];
      pending_rows         <= head_data[27:16];
      pending_lanes        <= head_data[29:28];
    end
  end

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------

  // A row beat behind a dropped beat without tlast is dropped too.
  assign input_busy = filling
                    | (head_row & !dropping)
                    | (next_valid & !next_user & !(dropping & !head_last));

endmodule
