// ----------------------------------------------------------------------------
// smr_buffer.sv : registered wrapper of one two-port SRAM macro
// ----------------------------------------------------------------------------

module smr_buffer #(
  parameter int WIDTH     = 64,
  parameter int TAG_WIDTH = 24
) (
  input  logic                 write_clock,
  input  logic                 read_clock,
  input  logic                 rst,
  input  logic                 write_enable,
  input  logic [6:0]           write_address,
  input  logic [WIDTH-1:0]     write_data,
  input  logic [TAG_WIDTH-1:0] write_tag,
  input  logic                 read_enable,
  input  logic [6:0]           read_address,
  input  logic [TAG_WIDTH-1:0] read_tag,
  input  logic                 read_check,
  output logic [WIDTH-1:0]     read_data
);

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic             write_request;
  logic [6:0]       write_address_q;
  logic [WIDTH-1:0] write_data_q;
  logic [63:0]      macro_write_data;

  always_ff @(posedge write_clock) begin
    if (rst) begin
      write_request <= 1'b0;
    end else begin
      write_request <= write_enable;
    end
  end

  always_ff @(posedge write_clock) begin
    write_address_q <= write_address;
    write_data_q    <= write_data;
  end

  always_comb begin
    macro_write_data            = '0;
    macro_write_data[WIDTH-1:0] = write_data_q;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic        read_request;
  logic [6:0]  read_address_q;
  logic [63:0] macro_read_data;

  always_ff @(posedge read_clock) begin
    if (rst) begin
      read_request <= 1'b0;
    end else begin
      read_request <= read_enable;
    end
  end

  always_ff @(posedge read_clock) begin
    read_address_q <= read_address;
    read_data      <= macro_read_data[WIDTH-1:0];
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (read_request),
    .wen_in    (write_request),
    .raddr_in  (read_address_q),
    .waddr_in  (write_address_q),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_read_data)
  );

  // --------------------------------------------------------------------------
  // Simulation checks
  // --------------------------------------------------------------------------

  // The tag array mirrors the macro, one tag a word, and is read only by the
  // assertions below, so synthesis removes it with the tag ports.
  logic [TAG_WIDTH-1:0] shadow_tag [128];
  logic [TAG_WIDTH-1:0] write_tag_q;
  logic [TAG_WIDTH-1:0] read_tag_q;
  logic                 read_check_q;

  // Registers start at random values in simulation, so the checks wait for
  // the first reset edge.
  logic                 checks_armed = 1'b0;

  always_ff @(posedge read_clock) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge write_clock) begin
    write_tag_q <= write_tag;
    if (write_request) begin
      shadow_tag[write_address_q] <= write_tag_q;
    end
  end

  always_ff @(posedge read_clock) begin
    read_tag_q   <= read_tag;
    read_check_q <= read_check;
  end

  // tag of every checked read
  always_ff @(posedge read_clock) begin
    if (checks_armed && !rst && read_request && read_check_q) begin
      assert (shadow_tag[read_address_q] == read_tag_q);
    end
  end

  // no read and write of one address at one edge
  always_ff @(posedge read_clock) begin
    if (checks_armed && !rst && read_request && write_request) begin
      assert (read_address_q != write_address_q);
    end
  end

  always_ff @(posedge write_clock) begin
    if (checks_armed && !rst && read_request && write_request) begin
      assert (read_address_q != write_address_q);
    end
  end

endmodule
