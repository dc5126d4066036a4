// ----------------------------------------------------------------------------
// smr_output.sv : lane packing, output FIFO and busy status
// ----------------------------------------------------------------------------

module smr_output #(
  parameter int LANES        = 2,
  parameter int OUTPUT_DEPTH = 4
) (
  input  logic               clk,
  input  logic               rst_port,

  input  logic               push,
  input  logic               push_last,
  input  logic [1:0]         push_lanes,
  input  logic [4*LANES-1:0] label,
  input  logic [8*LANES-1:0] margin,

  output logic [31:0]        m_axis_tdata,
  output logic               m_axis_tlast,
  output logic               m_axis_tvalid,
  input  logic               m_axis_tready,

  output logic [2:0]         occupancy,
  input  logic               input_busy,
  input  logic               sequencer_busy,
  output logic               sts_busy
);

  localparam int STORAGE = OUTPUT_DEPTH - 1;
  localparam int WIDTH   = 25;

  // --------------------------------------------------------------------------
  // Beat packing: label and margin of each lane, disabled lanes zero
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] push_data;

  always_comb begin
    push_data = '0;
    for (int l = 0; l < LANES; l++) begin
      if (push_lanes[l]) begin
        push_data[12*l +: 4]     = label[4*l +: 4];
        push_data[12*l + 4 +: 8] = margin[8*l +: 8];
      end
    end
    push_data[24] = push_last;
  end

  // --------------------------------------------------------------------------
  // FIFO: output register at the head, three entries behind it
  // --------------------------------------------------------------------------

  logic [WIDTH-2:0] head;
  logic             head_last;
  logic [WIDTH-1:0] storage [STORAGE];
  logic [1:0]       storage_count;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic             pop;
  logic             head_load;
  logic             bypass;
  logic             store;
  logic             unload;

  assign pop       = m_axis_tvalid & m_axis_tready;
  assign head_load = !m_axis_tvalid | pop;
  assign bypass    = head_load & (storage_count == 2'd0);
  assign store     = push & !bypass;
  assign unload    = head_load & (storage_count != 2'd0);

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    next_slot = (slot == 2'(STORAGE - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // Every push is written to storage, and the pointer moves only when the
  // beat stays there, so m_axis_tready does not reach the storage enables.
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
    if (unload) begin
      head <= storage[read_pointer][WIDTH-2:0];
    end else if (bypass & push) begin
      head <= push_data[WIDTH-2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      m_axis_tvalid <= 1'b0;
      head_last     <= 1'b0;
      storage_count <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
    end else begin
      if (head_load) begin
        m_axis_tvalid <= unload | push;
      end
      if (unload) begin
        head_last <= storage[read_pointer][WIDTH-1];
      end else if (bypass & push) begin
        head_last <= push_last;
      end
      if (store) begin
        write_pointer <= next_slot(write_pointer);
      end
      if (unload) begin
        read_pointer <= next_slot(read_pointer);
      end
      storage_count <= storage_count + {1'b0, store} - {1'b0, unload};
    end
  end

  assign occupancy = {2'b00, m_axis_tvalid} + {1'b0, storage_count};

  // Registers start at random values in simulation, so the check waits for
  // the first reset edge.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst_port && push) begin
      assert (occupancy < 3'(OUTPUT_DEPTH));
    end
  end

  assign m_axis_tdata = {4'd0, head[23:12], 4'd0, head[11:0]};
  assign m_axis_tlast = head_last;

  // --------------------------------------------------------------------------
  // Busy status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_port) begin
      sts_busy <= 1'b0;
    end else begin
      sts_busy <= input_busy | sequencer_busy | (occupancy != 3'd0);
    end
  end

endmodule
