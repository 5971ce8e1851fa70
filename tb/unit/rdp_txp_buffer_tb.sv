`timescale 1ns/1ps

module rdp_txp_buffer_tb;

  logic             clk = 1'b0;
  logic             rst_pin_n = 1'b1;
  logic             rst_n;
  logic             txp_valid = 1'b0;
  logic             txp_sof = 1'b0;
  logic [15:0]      txp_frame = '0;
  logic [31:0]      txp_data = '0;
  logic             txp_ready;
  logic             sym_valid = 1'b0;
  logic [15:0]      sym_frame = '0;
  logic [4:0]       sym_symbol = '0;
  logic             pop = 1'b0;
  logic             frame_running = 1'b0;
  logic [15:0]      run_frame = '0;
  logic [4:0]       run_symbol = '0;
  logic             last_marker_valid = 1'b0;
  logic [15:0]      last_marker_frame = '0;
  logic             job_valid = 1'b0;
  logic [15:0]      job_frame = '0;
  logic [4:0]       job_symbol = '0;
  logic             set_ready;
  logic             set_release = 1'b0;
  logic             idx_rd_en = 1'b0;
  logic [1:0][5:0]  idx_rd_sub = '0;
  logic [1:0][3:0]  idx_rd_data;
  logic             drop_waiting;
  logic [15:0]      drop_frame;
  logic             ev_txp_align;
  logic             ev_txp_discard;
  logic             ev_set_discard;
  logic             ev_no_index;

  always #4 clk = ~clk;

  rdp_reset_sync u_reset (.clk(clk), .rst_in_n(rst_pin_n), .scan_mode(1'b0), .rst_out_n(rst_n));

  rdp_txp_buffer #(.LANES(2)) dut (.*);

  // EVENT COUNTS
  int aligns;
  int beat_discards;
  int set_discards;
  int no_index;
  int drops_in_job;

  // The input FIFO removes the waiting head symbol when its frame is dropped.
  always @(posedge clk) begin
    if (drop_waiting) begin
      sym_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    aligns += int'(ev_txp_align);
    beat_discards += int'(ev_txp_discard);
    set_discards += int'(ev_set_discard);
    no_index += int'(ev_no_index);
    drops_in_job += int'(drop_waiting & job_valid);
  end

  int errors;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  function automatic logic [31:0] beat_data(input logic [15:0] frame, input int beat);
    return {frame[7:0] ^ frame[15:8], 8'(beat), 16'h5a00 + 16'(beat * 7)};
  endfunction

  // One beat, waiting for txp_ready.
  task automatic send(input bit sof, input logic [15:0] frame, input logic [31:0] data);
    int guard;
    #1;
    txp_valid = 1'b1;
    txp_sof = sof;
    txp_frame = frame;
    txp_data = data;
    guard = 0;
    @(posedge clk);
    while (!txp_ready) begin
      guard++;
      if (guard > 100) begin
        check(1'b0, "txp_ready stuck low");
        break;
      end
      @(posedge clk);
    end
    #1;
    txp_valid = 1'b0;
    txp_sof = 1'b0;
  endtask

  task automatic send_sets(input logic [15:0] frame, input int first_beat, input int beats);
    for (int b = first_beat; b < first_beat + beats; b++) begin
      send(b == 0, frame, beat_data(frame, b));
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic reset_pulse();
    rst_pin_n = 1'b0;
    #3;
    rst_pin_n = 1'b1;
    idle(3);
  endtask

  // Reads every index of the set in use and compares it with the beats sent.
  task automatic check_indices(input logic [15:0] frame, input int symbol);
    logic [31:0] word;
    for (int k = 0; k < 64; k += 2) begin
      #1;
      idx_rd_en = 1'b1;
      idx_rd_sub[0] = 6'(k);
      idx_rd_sub[1] = 6'(k + 1);
      @(posedge clk);
      #1;
      idx_rd_en = 1'b0;
      for (int l = 0; l < 2; l++) begin
        word = beat_data(frame, symbol * 8 + (k + l) / 8);
        check(idx_rd_data[l] == word[4 * ((k + l) % 8) +: 4], $sformatf("index %0d of %0d/%0d", k + l, frame, symbol));
      end
    end
  endtask

  task automatic wanted_head(input logic [15:0] frame, input int symbol);
    sym_valid = 1'b1;
    sym_frame = frame;
    sym_symbol = 5'(symbol);
  endtask

  // ENGINE MODEL
  // A job is valid from its first load cycle, pops the FIFO head at the end
  // of its load and releases its set in the last cycle of its reciprocal pass.
  task automatic job_load(input logic [15:0] frame, input int symbol);
    job_valid = 1'b1;
    job_frame = frame;
    job_symbol = 5'(symbol);
    idle(15);
    pop = 1'b1;
    idle(1);
    pop = 1'b0;
    sym_valid = 1'b0;
  endtask

  task automatic job_release();
    set_release = 1'b1;
    idle(1);
    set_release = 1'b0;
    job_valid = 1'b0;
  endtask

  // One symbol through the engine once its set is ready. A symbol whose set
  // is missing stays at the FIFO head and no job starts.
  task automatic process_symbol(input logic [15:0] frame, input int symbol, output bit paired);
    wanted_head(frame, symbol);
    idle(3);
    paired = set_ready;
    check(paired, $sformatf("set_ready for symbol %0d of frame %0d", symbol, frame));
    if (paired) begin
      job_load(frame, symbol);
      check_indices(frame, symbol);
      job_release();
    end
  endtask

  // The mapper sends each set in the gap before its symbol, while the
  // decimator receives the next symbol. The frame stops at a missing set,
  // because the bench does not model the drop that would follow.
  task automatic process_sets(input logic [15:0] frame, input int first, input int last);
    bit paired;
    for (int s = first; s <= last; s++) begin
      send_sets(frame, 8 * s, 8);
      if (s < 31) begin
        run_symbol = 5'(s + 1);
      end else begin
        frame_running = 1'b0;
      end
      process_symbol(frame, s, paired);
      if (!paired) begin
        break;
      end
    end
  endtask

  initial begin
    bit paired;

    errors = 0;

    // RESET RELEASE
    // txp_ready can first be high in the third cycle after the pin rises.
    #1;
    rst_pin_n = 1'b0;
    #20;
    check(txp_ready == 1'b0, "txp_ready low in reset");
    @(negedge clk);
    rst_pin_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #1;
    check(txp_ready == 1'b0, "txp_ready low in the first two cycles after the release");
    @(posedge clk);
    #1;
    check(txp_ready == 1'b1, "txp_ready high in the third cycle after the release");

    // BEATS WITH NO FRAME OPEN
    send(1'b0, 16'd3, 32'h0);
    send(1'b0, 16'd3, 32'h0);
    send(1'b0, 16'd3, 32'h0);
    idle(2);
    check(beat_discards == 3 && aligns == 0, "each beat before any marker is discarded and counted, without TXP_ALIGN");

    // TWO SETS FILL THE BUFFER, NOTHING DISCARDED BEFORE A MARKER
    send_sets(16'h1205, 0, 16);
    idle(3);
    check(txp_ready == 1'b0, "txp_ready low with two sets held");
    check(set_discards == 0, "no discard before the first marker");

    // EQUAL TAG IS USED AND RELEASED
    last_marker_valid = 1'b1;
    last_marker_frame = 16'h1205;
    frame_running = 1'b1;
    run_frame = 16'h1205;
    run_symbol = 5'd1;
    wanted_head(16'h1205, 0);
    idle(3);
    check(set_ready == 1'b1, "set_ready for an equal tag");
    check(set_discards == 0 && no_index == 0, "equal tag is kept");
    job_load(16'h1205, 0);
    idle(2);
    check(set_ready == 1'b0, "set_ready falls with the head symbol");
    wanted_head(16'h1205, 1);
    idle(3);
    check(set_ready == 1'b1, "second set ready while the first is in use");
    check(txp_ready == 1'b0, "buffer still full while a set is in use");
    check_indices(16'h1205, 0);
    job_release();
    idle(2);
    check(txp_ready == 1'b1, "release frees a slot");
    run_symbol = 5'd2;
    job_load(16'h1205, 1);
    check_indices(16'h1205, 1);
    job_release();

    // THE JOB HOLDS THE WANTED POSITION UNTIL ITS RELEASE
    // The running frame and the marker move far ahead while symbol 2 is in
    // the engine. Its set and the next one are kept until the job ends.
    send_sets(16'h1205, 16, 16);
    wanted_head(16'h1205, 2);
    idle(3);
    job_load(16'h1205, 2);
    run_frame = 16'h1300;
    run_symbol = 5'd4;
    last_marker_frame = 16'h1300;
    idle(5);
    check(set_discards == 0, "no set discarded while the job of symbol 2 runs");
    check_indices(16'h1205, 2);
    job_release();
    idle(3);
    check(set_discards == 1, $sformatf("set of symbol 3 discarded after the job, got %0d", set_discards));
    check(txp_ready == 1'b1, "discard frees the buffer");

    // A SET BEHIND THE JOB IS DISCARDED AFTER IT
    // A set of an older frame arrives behind the set in use. It is not the
    // oldest until the release, and is judged then against frame 8193.
    set_discards = 0;
    frame_running = 1'b0;
    last_marker_frame = 16'h2000;
    send_sets(16'h2001, 0, 8);
    wanted_head(16'h2001, 0);
    idle(3);
    job_load(16'h2001, 0);
    send_sets(16'h2000, 0, 8);
    idle(3);
    check(set_discards == 0, "set of an older frame kept while the set ahead of it is in use");
    check(txp_ready == 1'b0, "buffer full while the older set waits");
    check_indices(16'h2001, 0);
    job_release();
    idle(3);
    check(set_discards == 1, $sformatf("set of an older frame discarded after the release, got %0d", set_discards));
    check(txp_ready == 1'b1, "discard after the release frees the buffer");

    // A SET AHEAD DROPS A WAITING FRAME ONLY AFTER THE JOB
    // Symbol 5 of frame 8193 runs and symbol 6 waits, while the mapper has
    // moved on to frame 8194.
    set_discards = 0;
    no_index = 0;
    drops_in_job = 0;
    frame_running = 1'b1;
    run_frame = 16'h2001;
    run_symbol = 5'd7;
    wanted_head(16'h2001, 5);
    send(1'b1, 16'h2001, beat_data(16'h2001, 0));
    for (int b = 1; b < 48; b++) begin
      send(1'b0, 16'h2001, beat_data(16'h2001, b));
      if (b == 7 || b == 15 || b == 23 || b == 31 || b == 39) begin
        idle(2);
      end
    end
    idle(3);
    check(set_discards == 5, $sformatf("sets of symbols 0 to 4 discarded, got %0d", set_discards));
    idle(3);
    job_load(16'h2001, 5);
    send_sets(16'h2002, 0, 8);
    wanted_head(16'h2001, 6);
    idle(5);
    check(no_index == 0 && drops_in_job == 0, "no drop while the job runs");
    check(set_discards == 5, "set ahead of the job is kept");
    job_release();
    idle(3);
    check(no_index == 1, $sformatf("waiting frame dropped after the job, got %0d", no_index));
    check(drop_frame == 16'h2001, "drop names the waiting frame");
    check(sym_valid == 1'b0, "waiting head removed");
    idle(5);
    check(no_index == 1, "one drop for the waiting frame");
    frame_running = 1'b0;

    // MODULO-65536 COMPARE
    // The wanted position is symbol 0 of the frame after the last marker.
    reset_pulse();
    set_discards = 0;
    no_index = 0;
    last_marker_valid = 1'b1;
    last_marker_frame = 16'hffff;
    send_sets(16'hfff0, 0, 8);
    idle(3);
    check(set_discards == 1, "frame 65520 is behind frame 0");
    send_sets(16'h8000, 0, 8);
    idle(3);
    check(set_discards == 2, "frame 32768 is behind frame 0");
    send_sets(16'h7fff, 0, 8);
    idle(3);
    check(set_discards == 2, "frame 32767 is ahead of frame 0 and kept");
    wanted_head(16'h0000, 0);
    idle(3);
    check(no_index == 1 && set_discards == 2, "frame 32767 ahead of a waiting frame 0 drops it");
    last_marker_frame = 16'h7ffe;
    idle(3);
    check(set_ready == 1'b0 && set_discards == 2, "frame 32767 kept as the wanted frame");
    wanted_head(16'h7fff, 0);
    idle(3);
    check(set_ready == 1'b1, "frame 32767 symbol 0 matches");
    job_load(16'h7fff, 0);
    job_release();
    last_marker_frame = 16'hfffe;
    send_sets(16'h0002, 0, 8);
    idle(3);
    check(set_discards == 2, "frame 2 is ahead of frame 65535 across the wrap");
    last_marker_valid = 1'b0;

    // MISPLACED MARKERS
    // Each partial set of one or more beats counts once.
    reset_pulse();
    aligns = 0;
    beat_discards = 0;
    send_sets(16'd20, 0, 1);
    send_sets(16'd21, 0, 3);
    idle(2);
    check(aligns == 1 && beat_discards == 1, "marker after one beat drops and counts the partial set");
    send_sets(16'd22, 0, 8);
    idle(2);
    check(aligns == 2 && beat_discards == 2, "marker after three beats counts the partial set once");
    send_sets(16'd23, 0, 1);
    idle(2);
    check(aligns == 3 && beat_discards == 2, "marker at a set boundary only sets TXP_ALIGN");

    // BEATS AFTER THE 256TH
    reset_pulse();
    aligns = 0;
    beat_discards = 0;
    set_discards = 0;
    last_marker_valid = 1'b1;
    last_marker_frame = 16'd40;
    send_sets(16'd30, 0, 256);
    idle(2);
    check(set_discards == 32, $sformatf("a whole late frame is discarded, got %0d", set_discards));
    check(aligns == 0 && beat_discards == 0, "a complete frame raises nothing at the port");
    send(1'b0, 16'd30, 32'h0);
    send(1'b0, 16'd30, 32'h0);
    idle(2);
    check(aligns == 2 && beat_discards == 2, "each beat after the 256th sets TXP_ALIGN and is counted");

    // FIRST MARKER AFTER RESET
    // Sets 0 and 1 of frame 40650 fill the buffer before any marker. The
    // first marker names frame 40649 and no frame starts, so both sets are
    // wanted and stay.
    last_marker_valid = 1'b0;
    last_marker_frame = '0;
    reset_pulse();
    set_discards = 0;
    send_sets(16'd40650, 0, 16);
    idle(3);
    last_marker_valid = 1'b1;
    last_marker_frame = 16'd40649;
    idle(5);
    check(set_discards == 0, $sformatf("sets of the frame after the first marker kept, got %0d discarded", set_discards));
    check(txp_ready == 1'b0, "buffer still full after the first marker");

    // MAPPER 32767 FRAMES AHEAD
    // The decimator sends frames 50000, 50001 and 17232, which is 50000 plus
    // 32768 across the wrap. The mapper sends the sets of frames 50000 and
    // 17232 only. Set 0 of frame 17232 arrives while set 31 of frame 50000 is
    // in use, and must wait for the release instead of being judged against
    // frame 50000. Frame 50001 is then dropped for want of its set, and frame
    // 17232 pairs with every one of its sets.
    reset_pulse();
    set_discards = 0;
    no_index = 0;
    drops_in_job = 0;
    last_marker_valid = 1'b1;
    last_marker_frame = 16'd50000;
    frame_running = 1'b1;
    run_frame = 16'd50000;
    run_symbol = 5'd0;

    // Frame 50000 to symbol 30
    process_sets(16'd50000, 0, 30);
    check(set_discards == 0 && no_index == 0, "symbols 0 to 30 of frame 50000 pair with their sets");

    // Symbol 31 of frame 50000
    send_sets(16'd50000, 248, 8);
    frame_running = 1'b0;
    wanted_head(16'd50000, 31);
    idle(3);
    check(set_ready == 1'b1, "set_ready for symbol 31 of frame 50000");
    job_load(16'd50000, 31);

    // Frame 50001 waits
    last_marker_frame = 16'd50001;
    frame_running = 1'b1;
    run_frame = 16'd50001;
    run_symbol = 5'd1;
    wanted_head(16'd50001, 0);
    send_sets(16'd17232, 0, 8);
    idle(3);
    check(set_discards == 0, $sformatf("set 0 of frame 17232 kept while set 31 of frame 50000 is in use, got %0d discarded", set_discards));
    check(txp_ready == 1'b0, "buffer full with set 0 of frame 17232 behind the set in use");
    check(set_ready == 1'b0 && no_index == 0, "frame 50001 waits while the job runs");
    check_indices(16'd50000, 31);
    job_release();
    idle(3);
    check(no_index == 1 && drops_in_job == 0, $sformatf("frame 50001 dropped once after the release, got %0d", no_index));
    check(drop_frame == 16'd50001, "drop names frame 50001");
    check(sym_valid == 1'b0, "waiting head of frame 50001 removed");
    check(set_discards == 0, "set 0 of frame 17232 is ahead of frame 50001 and kept");
    check(txp_ready == 1'b1, "release frees a slot");

    // Frame 17232 after the drop
    frame_running = 1'b0;
    idle(3);
    last_marker_frame = 16'd17232;
    frame_running = 1'b1;
    run_frame = 16'd17232;
    run_symbol = 5'd1;
    process_symbol(16'd17232, 0, paired);
    if (paired) begin
      process_sets(16'd17232, 1, 31);
    end
    idle(3);
    check(set_discards == 0 && no_index == 1, $sformatf("frame 17232 pairs with all its sets, got %0d discarded and %0d dropped", set_discards, no_index));

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #500_000;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
