// ----------------------------------------------------------------------------
// smr_l1_xcheck_tb.sv : four-state reset check of smr_l1's control outputs
// ----------------------------------------------------------------------------

module smr_l1_xcheck_tb;

  localparam int RESET_CYCLES = 2;
  localparam int CHECK_FROM   = 3;
  localparam int IDLE_CYCLES  = 300;
  localparam int DRAIN_CYCLES = 700;
  localparam int BEAT_LIMIT   = 2000;
  localparam int SHORT_ROW    = 40;
  localparam int OUTPUTS      = 6;

  localparam logic [1:0] LANE_0 = 2'b01;

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b1;
  logic [127:0] s_axis_tdata  = '0;
  logic         s_axis_tuser  = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [15:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         sts_busy;
  logic         err_cfg;
  logic         err_row;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  smr_l1 u_dut (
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

  always #5 clk = !clk;

  // --------------------------------------------------------------------------
  // Cycle count from the first edge that samples rst_n low
  // --------------------------------------------------------------------------

  int cycle = -1;

  always @(posedge clk) begin
    if (cycle >= 0) begin
      cycle <= cycle + 1;
    end else if (rst_n === 1'b0) begin
      cycle <= 0;
    end
  end

  // --------------------------------------------------------------------------
  // Control outputs, sampled in the middle of every cycle
  // --------------------------------------------------------------------------

  string              names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast",
                                          "sts_busy", "err_cfg", "err_row"};
  logic [OUTPUTS-1:0] control;
  int                 unknowns [OUTPUTS];
  int                 first_unknown [OUTPUTS];
  int                 checked      = 0;
  int                 output_beats = 0;
  int                 last_beats   = 0;
  int                 cfg_pulses   = 0;
  int                 row_pulses   = 0;

  assign control = {err_row, err_cfg, sts_busy, m_axis_tlast, m_axis_tvalid, s_axis_tready};

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknowns[i]      = 0;
      first_unknown[i] = -1;
    end
  end

  always @(negedge clk) begin
    if (cycle >= CHECK_FROM) begin
      checked++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(control[i])) begin
          if (unknowns[i] == 0) begin
            first_unknown[i] = cycle;
          end
          unknowns[i]++;
        end
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        output_beats++;
        if (m_axis_tlast === 1'b1) begin
          last_beats++;
        end
      end
      if (err_cfg === 1'b1) begin
        cfg_pulses++;
      end
      if (err_row === 1'b1) begin
        row_pulses++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------

  task automatic finish_run();
    bit failed;
    $display("xcheck: %0d cycles checked, %0d output beats, %0d last beats, %0d err_cfg, %0d err_row",
             checked, output_beats, last_beats, cfg_pulses, row_pulses);
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknowns[i] != 0) begin
        $error("xcheck: %s unknown in %0d cycles, first at cycle %0d", names[i], unknowns[i],
               first_unknown[i]);
        failed = 1;
      end
    end
    if (output_beats == 0) begin
      $error("xcheck: the burst produced no output beat");
      failed = 1;
    end
    if (!failed) begin
      $display("XCHECK PASS");
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Input beats
  // --------------------------------------------------------------------------

  // Drives one beat and waits for the edge that accepts it. An unknown
  // s_axis_tready is reported by the checker, and the beat limit ends the wait.
  task automatic send(input logic [127:0] data, input logic user, input logic last);
    int waited;
    s_axis_tdata  <= data;
    s_axis_tuser  <= user;
    s_axis_tlast  <= last;
    s_axis_tvalid <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > BEAT_LIMIT) begin
        $error("xcheck: cycle %0d: beat not accepted in %0d cycles", cycle, BEAT_LIMIT);
        finish_run();
      end
    end while (s_axis_tready !== 1'b1);
    s_axis_tvalid <= 1'b0;
    s_axis_tuser  <= 1'b0;
    s_axis_tlast  <= 1'b0;
    s_axis_tdata  <= '0;
  endtask

  // The output side refuses about one beat in four during the burst.
  bit stall_output = 1'b0;

  always @(posedge clk) begin
    m_axis_tready <= !stall_output || $urandom_range(0, 3) != 0;
  end

  function automatic logic [127:0] configuration(input logic [7:0] step, input logic [7:0] jump,
                                                 input logic [11:0] rows, input logic [1:0] lanes);
    configuration          = '0;
    configuration[7:0]     = step;
    configuration[15:8]    = jump;
    configuration[27:16]   = rows;
    configuration[29:28]   = lanes;
  endfunction

  function automatic logic [127:0] random_costs();
    for (int word = 0; word < 4; word++) begin
      random_costs[32*word +: 32] = $urandom;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sequence: minimum reset, idle, burst, drain
  // --------------------------------------------------------------------------

  // Every input is known from time 0, and the state is unknown until reset.

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    stall_output = 1'b1;

    // strip of two rows, a full one and a short one, then a beat with
    // lanes 11, which is illegal at one lane
    send(configuration(8'd8, 8'd32, 12'd2, LANE_0), 1'b1, 1'b1);
    for (int column = 0; column < 128; column++) begin
      send(random_costs(), 1'b0, column == 127);
    end
    for (int column = 0; column < SHORT_ROW; column++) begin
      send(random_costs(), 1'b0, column == SHORT_ROW - 1);
    end
    send(configuration(8'd8, 8'd32, 12'd2, 2'b11), 1'b1, 1'b1);

    repeat (DRAIN_CYCLES) @(posedge clk);
    stall_output = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);

    finish_run();
  end

endmodule
