// ----------------------------------------------------------------------------
// scan_capture_tb.sv : scan load, functional capture and unload
// ----------------------------------------------------------------------------

`timescale 1ns / 10ps

module scan_capture_tb;

  localparam int CHAINS = 16;

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b1;
  logic [255:0] s_axis_tdata  = '0;
  logic         s_axis_tuser  = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         sts_busy;
  logic         err_cfg;
  logic         err_row;
  logic         scan_en       = 1'b1;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  smr u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .sts_busy      (sts_busy),
    .err_cfg       (err_cfg),
    .err_row       (err_row),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // shift and capture clock, 200 MHz
  always #2.5 clk = !clk;

  // read data dump of the macros, written with the patterns
  `include "scan_capture_sram.svh"

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // The unload of pattern p overlaps the load of pattern p + 1. Inputs change
  // and scan_out is sampled at the falling edge, so each word of the pattern
  // file is shifted in by the next rising edge.
  initial begin
    string       pattern_path;
    string       out_dir;
    int          pattern_fd;
    int          unload_fd;
    int          sram_fd;
    int          patterns;
    int          shifts;
    logic [15:0] word;

    if (!$value$plusargs("patterns=%s", pattern_path)) begin
      $fatal(1, "scan_capture: no +patterns=FILE");
    end
    if (!$value$plusargs("out=%s", out_dir)) begin
      $fatal(1, "scan_capture: no +out=DIR");
    end
    pattern_fd = $fopen(pattern_path, "r");
    unload_fd  = $fopen({out_dir, "/unload.txt"}, "w");
    sram_fd    = $fopen({out_dir, "/sram.txt"}, "w");
    if (pattern_fd == 0 || unload_fd == 0 || sram_fd == 0) begin
      $fatal(1, "scan_capture: cannot open the pattern or result files");
    end
    if ($fscanf(pattern_fd, "%d %d\n", patterns, shifts) != 2) begin
      $fatal(1, "scan_capture: no pattern count in %s", pattern_path);
    end

    @(negedge clk);
    for (int p = 0; p <= patterns; p++) begin
      if (p < patterns) begin
        if ($fscanf(pattern_fd, "%h %h %h %h %h %h\n", rst_n, s_axis_tdata, s_axis_tuser,
                    s_axis_tlast, s_axis_tvalid, m_axis_tready) != 6) begin
          $fatal(1, "scan_capture: pattern %0d has no input line", p);
        end
      end

      for (int k = 0; k < shifts; k++) begin
        if (p > 0) begin
          $fdisplay(unload_fd, "%b", scan_out);
        end
        word = '0;
        if (p < patterns && $fscanf(pattern_fd, "%b\n", word) != 1) begin
          $fatal(1, "scan_capture: pattern %0d ends at shift %0d", p, k);
        end
        scan_in = word;
        @(posedge clk);
        @(negedge clk);
      end

      // scan_en falls in the low phase, so every gate latches its functional
      // enable before the capture edge
      if (p < patterns) begin
        scan_in = '0;
        scan_en = 1'b0;
        #1;
        dump_sram(sram_fd);
        @(posedge clk);
        @(negedge clk);
        scan_en = 1'b1;
      end
    end

    $fclose(pattern_fd);
    $fclose(unload_fd);
    $fclose(sram_fd);
    $display("scan_capture: %0d patterns of %0d shifts applied", patterns, shifts);
    $finish;
  end

endmodule
