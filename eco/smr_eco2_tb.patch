--- a/tb/smr_tb.sv
+++ b/tb/smr_tb.sv
@@ -738,6 +738,339 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Held rows of a paused strip
+  // --------------------------------------------------------------------------
+  // Cycles count from the cycle in which a row's last beat is taken. The
+  // sequencer rests from REST_LEAD on if no column follows, and a row that
+  // needs no flush has left ROW_CYCLES + ROW_LATENCY later.
+  localparam int HOLD_WAIT    = 256;
+  localparam int REST_LEAD    = 9;
+  localparam int ROW_LATENCY  = 16;
+  localparam int HELD_TIME    = HOLD_WAIT + ROW_CYCLES + ROW_LATENCY;
+  localparam int HELD_LIMIT   = HELD_TIME + 16;
+  localparam int RETURN_END   = REST_LEAD + HOLD_WAIT + ROW_CYCLES;
+  localparam int HELD_PENALTY = 7;
+
+`ifdef SEQUENCER_PROBE
+  // An RTL run may define SEQUENCER_PROBE to count flushes and rests inside
+  // the sequencer. A netlist run leaves it undefined and checks the ports alone.
+  int probe_flushes      = 0;
+  int probe_flushes_seen = 0;
+  int probe_rest_longest = 0;
+  int probe_full_starts  = 0;
+  bit probe_in_reset     = 1'b1;
+
+  always @(posedge clk) begin
+    if (dut.u_sequencer.flush === 1'b1) probe_flushes++;
+    if (dut.u_sequencer.rest_next === 1'b1 && int'(dut.u_sequencer.rest_count) + 1 > probe_rest_longest)
+      probe_rest_longest = int'(dut.u_sequencer.rest_count) + 1;
+    if (dut.u_sequencer.step_index_next == 8'd0 && dut.u_sequencer.has_forward_next === 1'b1 &&
+        dut.u_sequencer.has_return_next === 1'b1 && dut.u_sequencer.column_ready_next === 1'b1 &&
+        dut.u_sequencer.room === 1'b0)
+      probe_full_starts++;
+    if (dut.u_sequencer.rst === 1'b1 && !probe_in_reset)
+      $display("PROBE reset reaches the sequencer at step %0d, forward %b, return %b, held %b",
+               dut.u_sequencer.step_index, dut.u_sequencer.has_forward, dut.u_sequencer.has_return,
+               dut.u_sequencer.held);
+    probe_in_reset = dut.u_sequencer.rst !== 1'b0;
+  end
+`endif
+
+  task automatic expect_flushes(string where, int count, int longest = -1);
+`ifdef SEQUENCER_PROBE
+    if (probe_flushes - probe_flushes_seen != count)
+      fail($sformatf("%s: %0d flushes inside the sequencer, expected %0d", where,
+                     probe_flushes - probe_flushes_seen, count));
+    if (longest >= 0 && probe_rest_longest != longest)
+      fail($sformatf("%s: longest rest %0d cycles inside the sequencer, expected %0d", where,
+                     probe_rest_longest, longest));
+    probe_flushes_seen = probe_flushes;
+    probe_rest_longest = 0;
+`endif
+  endtask
+
+  task automatic expect_full_starts(string where);
+`ifdef SEQUENCER_PROBE
+    if (probe_full_starts == 0) fail($sformatf("%s: the sequencer never waited for output room at a period start", where));
+    $display("%s: %0d cycles waiting for output room at a period start", where, probe_full_starts);
+    probe_full_starts = 0;
+`endif
+  endtask
+
+  // Cycle in which the source's count-th beat is taken, and the beats then inside.
+  task automatic wait_taken(longint count, output longint taken, output int held);
+    while (beats_in < count) @(negedge clk);
+    taken = cycle;
+    held  = model.expected.size();
+  endtask
+
+  // An idle source presents its next beat so that it is taken in cycle target.
+  task automatic wait_until(string where, longint target);
+    wait_accepted();
+    if (cycle > target - 2) fail($sformatf("%s: cycle %0d has passed", where, target - 2));
+    while (cycle < target - 2) @(negedge clk);
+
+    // Push a quarter period after the falling edge, so that the driver
+    // presents the beat at the next one whatever the order of processes.
+    #(period_ns / 4.0 * 1ns);
+  endtask
+
+  task automatic send_timed_row(int pattern0, int pattern1, int length, output longint first, output longint last,
+                                output int held);
+    longint base;
+    int     unused;
+    wait_accepted();
+    base = beats_in;
+    send_row(pattern0, pattern1, length);
+    wait_taken(base + 1, first, held);
+    wait_taken(base + length, last, unused);
+  endtask
+
+  // Every expected beat must leave within limit cycles of cycle mark.
+  task automatic wait_out(string where, longint mark, int limit, output int took);
+    while (model.expected.size() > 0 && cycle <= mark + limit) @(negedge clk);
+    if (model.expected.size() > 0) begin
+      fail($sformatf("%s: strip %0d row %0d held, %0d beats still inside %0d cycles after its last input beat",
+                     where, model.expected[0].strip, model.expected[0].row, model.expected.size(), limit));
+      finish_run();
+      @(negedge clk);
+    end
+    took = int'(cycle - mark);
+  endtask
+
+  function automatic void check_took(string where, int took, int want);
+    if (took != want) fail($sformatf("%s: row out %0d cycles after its last input beat, expected %0d", where, took, want));
+  endfunction
+
+  // Cycles from the first to the last beat taken of a row that follows a row
+  // by gap cycles, at full output rate. After a flush the row waits for the
+  // end of the return period.
+  function automatic int expected_span(int gap);
+    return (gap - REST_LEAD < HOLD_WAIT || gap >= RETURN_END) ? COLUMNS - 1 : COLUMNS - 1 + RETURN_END - gap;
+  endfunction
+
+  // The source sends each row once every beat of the row before has left.
+  task automatic send_waiting_strip(string where, int rows, logic [1:0] lanes, int short_row = -1,
+                                    int short_length = COLUMNS);
+    longint first;
+    longint last;
+    int     held;
+    int     took;
+    int     length;
+    send_config(1 + random_below(60), random_below(200), rows, lanes);
+    for (int r = 0; r < rows; r++) begin
+      length = (r == short_row) ? short_length : COLUMNS;
+      send_timed_row(PATTERN_FOCUS, PATTERN_RANDOM, length, first, last, held);
+      wait_out($sformatf("%s, row %0d", where, r), last, HELD_LIMIT + COLUMNS - length, took);
+      check_took($sformatf("%s, row %0d", where, r), took,
+                 COLUMNS - length + ((r < rows - 1) ? HELD_TIME : HELD_TIME - HOLD_WAIT));
+    end
+    wait_drain(where);
+    expect_flushes(where, rows - 1);
+  endtask
+
+  // Each row after the first follows the row before by REST_LEAD plus the given rest cycles.
+  task automatic send_paused_strip(string where, logic [1:0] lanes, int rests [$]);
+    longint first;
+    longint last;
+    longint previous;
+    int     held;
+    string  step;
+    send_config(1 + random_below(60), random_below(200), rests.size() + 1, lanes);
+    send_timed_row(PATTERN_FOCUS, PATTERN_FOCUS, COLUMNS, first, last, held);
+    foreach (rests[i]) begin
+      step     = $sformatf("%s, rest %0d", where, rests[i]);
+      previous = last;
+      wait_until(step, previous + REST_LEAD + rests[i]);
+      send_timed_row(PATTERN_RANDOM, PATTERN_FOCUS, COLUMNS, first, last, held);
+      if (last - first != expected_span(int'(first - previous)))
+        fail($sformatf("%s: row taken in %0d cycles, expected %0d", step, last - first,
+                       expected_span(int'(first - previous))));
+      if (rests[i] < HOLD_WAIT && held != COLUMNS)
+        fail($sformatf("%s: %0d beats of the row before left ahead of the next row", step, COLUMNS - held));
+      expect_flushes(step, rests[i] >= HOLD_WAIT, (rests[i] < HOLD_WAIT) ? rests[i] : HOLD_WAIT);
+    end
+    wait_drain(where);
+    expect_flushes(where, 0);
+  endtask
+
+  // A long row, whose dropped beats are the only rest, follows a row and leads one without a pause.
+  task automatic send_long_row_strip(string where, int rests);
+    longint base;
+    longint taken;
+    longint first;
+    longint last;
+    int     extra;
+    int     held;
+    int     unused;
+    extra = REST_LEAD + rests - 2;
+    wait_accepted();
+    send_config(HELD_PENALTY, 3 * HELD_PENALTY, 3, 2'b11);
+    send_row(PATTERN_FOCUS, PATTERN_FOCUS);
+    wait_accepted();
+    base = beats_in;
+    send_beats(PATTERN_RANDOM, PATTERN_RANDOM, row_serial, 0, COLUMNS + 2, COLUMNS + extra, 1'b1);
+    wait_taken(base + COLUMNS, taken, unused);
+    send_beats(PATTERN_RANDOM, PATTERN_RANDOM, row_serial, COLUMNS + 2, COLUMNS + extra, COLUMNS + extra, 1'b1);
+    row_serial++;
+    send_row(PATTERN_FOCUS, PATTERN_RANDOM);
+    wait_taken(base + COLUMNS + extra + 1, first, held);
+    wait_taken(base + 2 * COLUMNS + extra, last, unused);
+
+    // The drop starts with one bubble, then takes a beat every cycle.
+    if (first - taken != REST_LEAD + rests)
+      fail($sformatf("%s: next row %0d cycles after the long row's column 127, expected %0d", where,
+                     first - taken, REST_LEAD + rests));
+    if (last - first != expected_span(int'(first - taken)))
+      fail($sformatf("%s: row after the long row taken in %0d cycles, expected %0d", where, last - first,
+                     expected_span(int'(first - taken))));
+    if (rests < HOLD_WAIT && held != COLUMNS)
+      fail($sformatf("%s: %0d beats of the long row left ahead of the next row", where, COLUMNS - held));
+    if (first - taken >= HELD_TIME && held != 0)
+      fail($sformatf("%s: %0d beats of the long row still inside at the next row", where, held));
+    wait_drain(where);
+    expect_flushes(where, rests >= HOLD_WAIT, (rests < HOLD_WAIT) ? rests : HOLD_WAIT);
+  endtask
+
+  // The sink stops after offset beats of a strip for hold cycles; the strip's last beat leaves drain cycles later.
+  task automatic send_output_full_strip(int offset, int hold, output int drain);
+    int     mark;
+    longint restart;
+    send_config(HELD_PENALTY, 4 * HELD_PENALTY, 3, 2'b11);
+    mark = int'(beats_out);
+    repeat (3) send_row(PATTERN_FOCUS, PATTERN_RANDOM);
+    while (beats_out < mark + offset) @(negedge clk);
+    sink_hold = 1'b1;
+    wait_cycles(hold);
+    sink_hold = 1'b0;
+    restart = cycle;
+    while (model.in_strip || model.expected.size() > 0) @(negedge clk);
+    drain = int'(cycle - restart);
+    wait_drain($sformatf("output stopped for %0d cycles", hold));
+  endtask
+
+  task automatic test_held_row();
+    int     rests [$];
+    longint first;
+    longint last;
+    int     held;
+    int     took;
+    int     drain;
+    int     mark;
+    cycle_limit = 300000;
+    wait_released();
+
+    // waiting source
+    for (int pass = 0; pass < 2; pass++)
+      for (int rows = 1; rows <= 6; rows++)
+        send_waiting_strip($sformatf("waiting source, lanes %b, %0d rows", pass ? 2'b01 : 2'b11, rows), rows,
+                           pass ? 2'b01 : 2'b11);
+
+    // rests around the hold wait, rows met at steps of the return period
+    rests = '{HOLD_WAIT - 1, HOLD_WAIT, HOLD_WAIT + 1, HOLD_WAIT - 2, HOLD_WAIT + 136};
+    send_paused_strip("rests around the hold wait, lanes 11", 2'b11, rests);
+    rests = '{HOLD_WAIT + 1, 3, HOLD_WAIT + 69, HOLD_WAIT + 136, HOLD_WAIT + 137, HOLD_WAIT + 200};
+    send_paused_strip("rows across the return period, lanes 01", 2'b01, rests);
+    rests = '{HOLD_WAIT - 1, HOLD_WAIT + 2, HOLD_WAIT + 135, HOLD_WAIT - 1};
+    send_paused_strip("rests around the hold wait, lanes 01", 2'b01, rests);
+
+    // dropped beats of a long row as the rest
+    send_long_row_strip("long row, 200 rest cycles", 200);
+    send_long_row_strip("long row, hold wait less one", HOLD_WAIT - 1);
+    send_long_row_strip("long row, hold wait", HOLD_WAIT);
+    send_long_row_strip("long row, hold wait and a period", HOLD_WAIT + ROW_CYCLES + ROW_LATENCY);
+
+    // configurations in the pause, for the next strip
+    send_config(HELD_PENALTY, 5 * HELD_PENALTY, 3, 2'b11);
+    send_timed_row(PATTERN_FOCUS, PATTERN_RANDOM, COLUMNS, first, last, held);
+    wait_cycles(100);
+    send_config(77, 5, 2, 2'b01);
+    send_config(99, 99, 0, 2'b11);
+    send_config(99, 99, 2, 2'b00);
+    send_config(99, 99, 2, 2'b11, 1'b0);
+    wait_out("configurations in the pause, row 0", last, HELD_LIMIT, took);
+    check_took("configurations in the pause, row 0", took, HELD_TIME);
+    send_config(40, 9, 4, 2'b01);
+    send_config(99, 99, 4, 2'b11, 1'b0);
+    send_timed_row(PATTERN_RANDOM, PATTERN_FOCUS, COLUMNS, first, last, held);
+    wait_out("configurations in the pause, row 1", last, HELD_LIMIT, took);
+    check_took("configurations in the pause, row 1", took, HELD_TIME);
+    send_timed_row(PATTERN_FOCUS, PATTERN_FOCUS, COLUMNS, first, last, held);
+    wait_out("configurations in the pause, row 2", last, HELD_LIMIT, took);
+    check_took("configurations in the pause, row 2", took, HELD_TIME - HOLD_WAIT);
+    repeat (4) send_row(PATTERN_RANDOM, PATTERN_RANDOM);
+    wait_drain("configurations in the pause");
+    expect_flushes("configurations in the pause", 2);
+    if (model.err_cfg_count != 4) fail($sformatf("%0d illegal configurations counted, expected 4", model.err_cfg_count));
+
+    // output back-pressure in the return period
+    send_config(HELD_PENALTY, 2 * HELD_PENALTY, 3, 2'b11);
+    send_timed_row(PATTERN_RANDOM, PATTERN_FOCUS, COLUMNS, first, last, held);
+    mark = int'(beats_out);
+    while (beats_out < mark + 20) @(negedge clk);
+    sink_hold = 1'b1;
+    wait_cycles(300);
+    sink_hold = 1'b0;
+    wait_out("back-pressure in the return period, row 0", last, HELD_LIMIT + 300, took);
+    check_took("back-pressure in the return period, row 0", took, HELD_TIME + 300);
+    sink_drop_percent = 40;
+    send_timed_row(PATTERN_FOCUS, PATTERN_FOCUS, COLUMNS, first, last, held);
+    wait_out("back-pressure in the return period, row 1", last, 2 * HELD_LIMIT, took);
+    send_timed_row(PATTERN_FOCUS, PATTERN_RANDOM, COLUMNS, first, last, held);
+    wait_drain("back-pressure in the return period");
+    expect_flushes("back-pressure in the return period", 2);
+    sink_drop_percent = 0;
+
+    // output full at a period start, a column waiting
+    for (int i = 0; i < 7; i++) begin
+      send_output_full_strip(117 + i, 40, took);
+      send_output_full_strip(117 + i, HOLD_WAIT + 100, drain);
+      if (drain != took)
+        fail($sformatf("output full %0d: strip ends %0d cycles after a long output stop, %0d after a short one", i,
+                       drain, took));
+      expect_flushes($sformatf("output full %0d", i), 0, 0);
+    end
+    expect_full_starts("output full");
+
+    // short rows before a pause
+    send_waiting_strip("short second row", 3, 2'b11, 1, 90);
+    send_waiting_strip("short first row", 2, 2'b01, 0, 1);
+    send_waiting_strip("short last row", 2, 2'b11, 1, 127);
+  endtask
+
+  // Resets in the return period of a held row, in the forward period after it, and in a rest.
+  task automatic test_held_reset();
+    int     offsets [12] = '{-1, 0, 66, 132, 134, 140, 0, 1, 64, 127, 134, 200};
+    longint base;
+    longint first;
+    longint last;
+    int     held;
+    int     took;
+    cycle_limit = 300000;
+    wait_released();
+    for (int i = 0; i < 12; i++) begin
+      send_config(10 + i, 40, 3, 2'b11);
+      send_timed_row(PATTERN_FOCUS, PATTERN_RANDOM, COLUMNS, first, last, held);
+      if (i < 6) begin
+        while (cycle < last + REST_LEAD + HOLD_WAIT + offsets[i]) @(negedge clk);
+      end else if (i < 11) begin
+        wait_out("reset in the forward period", last, HELD_LIMIT, took);
+        base = beats_in;
+        send_row(PATTERN_RANDOM, PATTERN_FOCUS);
+        wait_taken(base + 1, first, held);
+        while (cycle < first + offsets[i]) @(negedge clk);
+      end else begin
+        while (cycle < last + REST_LEAD + offsets[i]) @(negedge clk);
+      end
+      request_reset(2 + i % 3);
+      wait_released();
+      expect_flushes($sformatf("reset %0d", i), i < 11);
+      if (sts_busy !== 1'b0) fail($sformatf("sts_busy high after reset %0d", i));
+      send_waiting_strip($sformatf("after reset %0d", i), 2 + i % 2, (i % 2) ? 2'b01 : 2'b11);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
   // Run
   // --------------------------------------------------------------------------
   initial begin
@@ -762,6 +1095,12 @@
       "row_length": test_row_length();
       "pause":      test_pause();
       "random":     test_random();
+      "held_row":   test_held_row();
+      "held_reset": test_held_reset();
+      "held": begin
+        test_held_row();
+        test_held_reset();
+      end
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
