`timescale 1ns/1ps

module fescue_rdp_tb;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CTRL          = 8'h01;
  localparam logic [7:0] ADDR_STATUS        = 8'h02;
  localparam logic [7:0] ADDR_STATE         = 8'h03;
  localparam logic [7:0] ADDR_FRAME_COUNT   = 8'h04;
  localparam logic [7:0] ADDR_MAP_COUNT     = 8'h05;
  localparam logic [7:0] ADDR_OVERFLOW      = 8'h06;
  localparam logic [7:0] ADDR_ABANDON       = 8'h07;
  localparam logic [7:0] ADDR_TXP_DISCARD   = 8'h08;
  localparam logic [7:0] ADDR_BUSY_CYCLES   = 8'h09;
  localparam logic [7:0] ADDR_TABLE_COMMIT  = 8'h0A;
  localparam logic [7:0] ADDR_RECIP_STAGE   = 8'h10;
  localparam logic [7:0] ADDR_RECIP_ACTIVE  = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h5244_5031;

  localparam logic [31:0] CTRL_ENABLE   = 32'h1;
  localparam logic [31:0] COMMIT_SET    = 32'h1;
  localparam logic [31:0] COMMIT_CANCEL = 32'h2;

  localparam logic [31:0] ST_OVERFLOW     = 32'h01;
  localparam logic [31:0] ST_ABANDONED    = 32'h02;
  localparam logic [31:0] ST_TXP_ALIGN    = 32'h04;
  localparam logic [31:0] ST_NO_INDEX     = 32'h08;
  localparam logic [31:0] ST_TABLE_LOCKED = 32'h10;

  localparam logic [31:0] STATE_FRAME_RUNNING = 32'h2;
  localparam logic [31:0] STATE_REGION_FILL   = 32'h4;
  localparam logic [31:0] STATE_MAP_SENDING   = 32'h8;

  // FRAME GEOMETRY
  localparam int FRAME_SAMPLES = 2560;
  localparam int FRAME_BEATS   = 256;
  localparam int SET_BEATS     = 8;
  localparam int MAP_WORDS     = 2048;
  localparam int VECTOR_FRAMES = 8;
  localparam int SAMPLE_PERIOD = 6;
  localparam int FIFO_WORDS    = 80;
  localparam int PREFIX        = 16;
  localparam int SYMBOL_DATA   = 64;
  localparam int SYMBOL_SAMPLES = PREFIX + SYMBOL_DATA;
  // Samples from a marker that fill the FIFO behind one waiting symbol
  localparam int FILL_BURST    = PREFIX + FIFO_WORDS - SYMBOL_DATA;
  localparam int FRAME_CYCLES  = FRAME_SAMPLES * SAMPLE_PERIOD;

  // Last range job plus 32 Doppler jobs plus a 2,048-word map, with margin.
  localparam int DRAIN_LIMIT = 12000;

  // Cycles from a frame's last sample to the next marker in the late commit case. The gap must
  // cover the commit write and its read-back (about 45 cycles) and end before the last symbol's
  // reciprocal pass starts (about 145 cycles).
  localparam int LATE_MARKER_GAP = 72;

  // A range job holds its index set from its load to the end of its reciprocal pass, 17 + 126 + 37
  // cycles in the schedule's built column. The load starts a cycle after the symbol's last sample
  // at the earliest, so the set cannot leave sooner than this after that sample.
  localparam int SET_HELD_CYCLES = 181;

  // CLOCKS AND RESETS
  real    core_period = 8.33;
  logic   core_clk   = 1'b0;
  logic   ctrl_clk   = 1'b0;
  logic   core_rst_n = 1'b1;
  logic   ctrl_rst_n = 1'b1;
  longint cycle      = 0;

  initial begin : core_clock
    real requested;
    if ($value$plusargs("period_ns=%f", requested) && requested > 0.0) core_period = requested;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial forever #10.0 ctrl_clk = ~ctrl_clk;

  always @(posedge core_clk) cycle <= cycle + 1;

  // DUT
  logic        smp_valid = 1'b0;
  logic        smp_sof   = 1'b0;
  logic [15:0] smp_frame = '0;
  logic [31:0] smp_data  = '0;
  logic        txp_valid = 1'b0;
  logic        txp_sof   = 1'b0;
  logic [15:0] txp_frame = '0;
  logic [31:0] txp_data  = '0;
  wire         txp_ready;
  wire         map_tvalid;
  logic        map_tready = 1'b0;
  logic        scan_mode  = 1'b0;
  wire [31:0]  map_tdata;
  wire         map_tlast;
  wire         map_tuser;
  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [10:0]  scan_out;

  fescue_rdp dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ctrl_clk   (ctrl_clk),
    .ctrl_rst_n (ctrl_rst_n),
    .smp_valid  (smp_valid),
    .smp_sof    (smp_sof),
    .smp_frame  (smp_frame),
    .smp_data   (smp_data),
    .txp_valid  (txp_valid),
    .txp_ready  (txp_ready),
    .txp_sof    (txp_sof),
    .txp_frame  (txp_frame),
    .txp_data   (txp_data),
    .map_tvalid (map_tvalid),
    .map_tready (map_tready),
    .map_tdata  (map_tdata),
    .map_tlast  (map_tlast),
    .map_tuser  (map_tuser),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (scan_mode),
    .scan_in    (11'd0),
    .scan_out   (scan_out)
  );

  // RESULT
  int    error_count = 0;
  string first_error = "";
  bit    run_over    = 1'b0;
  string test_name   = "";

  function automatic void fail_check(input string text);
    if (run_over) return;
    error_count++;
    if (first_error == "") first_error = text;
    if (error_count <= 40) $display("ERROR %0t: %s", $realtime, text);
  endfunction

  task automatic end_run();
    if (run_over) return;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %s (%0d errors)", test_name, first_error, error_count);
    run_over = 1'b1;
    $finish;
    forever @(negedge ctrl_clk);
  endtask

  function automatic void info(input string text);
    if (!run_over) $display("INFO %0t: %s", $realtime, text);
  endfunction

  task automatic fatal_check(input string text);
    fail_check(text);
    end_run();
  endtask

  // VECTORS
  logic [31:0] sample_words[$];
  logic [31:0] txp_words[$];
  logic [31:0] map_std_words[$];
  logic [31:0] map_alt_words[$];
  logic [31:0] std_table[$];
  logic [31:0] alt_table[$];

  function automatic bit is_hex_word(input string text);
    if (text.len() != 8) return 1'b0;
    for (int i = 0; i < 8; i++) begin
      byte c = text[i];
      if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F"))) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Returns an empty string on success, otherwise the reason.
  function automatic string load_words(input string name, input int count, output logic [31:0] words[$]);
    string path = {"tests/cases/", name};
    string line;
    logic [31:0] word;
    int fd;
    int line_number = 1;
    words = {};
    fd = $fopen(path, "r");
    if (fd == 0) return {"cannot open ", path};
    if ($fgets(line, fd) == 0 || line.len() < 2 || line.substr(0, 1) != "//") begin
      $fclose(fd);
      return {path, " does not start with a // line"};
    end
    while ($fgets(line, fd) != 0) begin
      line_number++;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
        line = line.substr(0, line.len() - 2);
      if (!is_hex_word(line) || $sscanf(line, "%h", word) != 1) begin
        $fclose(fd);
        return $sformatf("%s line %0d is not an 8-digit hex word: '%s'", path, line_number, line);
      end
      words.push_back(word);
    end
    $fclose(fd);
    if (words.size() != count)
      return $sformatf("%s holds %0d words, expected %0d", path, words.size(), count);
    return "";
  endfunction

  task automatic load_vectors();
    string reason;
    reason = load_words("frames_samples.hex", VECTOR_FRAMES * FRAME_SAMPLES, sample_words);
    if (reason != "") fatal_check(reason);
    reason = load_words("frames_txp.hex", VECTOR_FRAMES * FRAME_BEATS, txp_words);
    if (reason != "") fatal_check(reason);
    reason = load_words("frames_map_std.hex", VECTOR_FRAMES * MAP_WORDS, map_std_words);
    if (reason != "") fatal_check(reason);
    reason = load_words("frames_map_alt.hex", VECTOR_FRAMES * MAP_WORDS, map_alt_words);
    if (reason != "") fatal_check(reason);
    reason = load_words("std_table.hex", 16, std_table);
    if (reason != "") fatal_check(reason);
    reason = load_words("alt_table.hex", 16, alt_table);
    if (reason != "") fatal_check(reason);
  endtask

  // SAMPLE SOURCE
  typedef struct {
    int     vector;
    int     number;
    int     first;
    int     count;       // 0 for an idle stretch of period cycles
    int     period;
    bit     marker;
    longint start_cycle;
  } feed_item_t;

  feed_item_t feed_plan[$];
  int     feed_pushed       = 0;
  int     feed_done         = 0;
  int     feed_current      = -1;
  int     feed_index        = 0;
  bit     feed_abort        = 1'b0;
  longint first_sample_cycle = -1;
  longint last_sample_cycle  = -1;
  longint samples_driven     = 0;
  longint item_first_cycle[int];
  longint item_last_cycle[int];

  function automatic int plan_samples(input int vector, input int number, input int first = 0,
                                      input int count = FRAME_SAMPLES, input int period = SAMPLE_PERIOD,
                                      input bit marker = 1'b1, input longint start_cycle = 0);
    feed_item_t item;
    item.vector = vector;
    item.number = number;
    item.first = first;
    item.count = count;
    item.period = period;
    item.marker = marker;
    item.start_cycle = start_cycle;
    feed_plan.push_back(item);
    feed_pushed++;
    return feed_pushed - 1;
  endfunction

  function automatic int plan_frame(input int vector, input int number);
    return plan_samples(vector, number);
  endfunction

  function automatic int plan_idle(input int cycles);
    return plan_samples(0, 0, 0, 0, cycles, 1'b0);
  endfunction

  task automatic drive_sample_idle();
    smp_valid = 1'b0;
    smp_sof   = 1'($urandom);
    smp_frame = 16'($urandom);
    smp_data  = $urandom;
  endtask

  initial begin : feeder
    feed_item_t item;
    drive_sample_idle();
    @(negedge core_clk);
    forever begin
      if (feed_abort) begin
        feed_plan.delete();
        feed_done = feed_pushed;
        feed_abort = 1'b0;
      end
      if (feed_plan.size() == 0 || cycle < feed_plan[0].start_cycle) begin
        drive_sample_idle();
        @(negedge core_clk);
        continue;
      end
      item = feed_plan.pop_front();
      feed_current = feed_done;
      if (item.count == 0) begin
        drive_sample_idle();
        repeat (item.period) @(negedge core_clk);
      end else begin
        for (int i = 0; i < item.count && !feed_abort; i++) begin
          feed_index = i;
          smp_valid = 1'b1;
          smp_sof   = item.marker && i == 0;
          smp_frame = 16'(item.number);
          smp_data  = sample_words[item.vector * FRAME_SAMPLES + item.first + i];
          if (first_sample_cycle < 0) first_sample_cycle = cycle;
          if (i == 0) item_first_cycle[feed_current] = cycle;
          last_sample_cycle = cycle;
          samples_driven++;
          @(negedge core_clk);
          drive_sample_idle();
          repeat (item.period - 1) @(negedge core_clk);
        end
        item_last_cycle[feed_current] = last_sample_cycle;
      end
      feed_done++;
    end
  end

  task automatic wait_feeder_idle(input int limit_cycles);
    longint start = cycle;
    while (feed_done != feed_pushed) begin
      @(negedge core_clk);
      if (cycle - start > limit_cycles) fatal_check("sample plan did not finish (bench timing)");
    end
  endtask

  task automatic wait_item_done(input int item);
    while (feed_done <= item) @(negedge core_clk);
  endtask

  task automatic wait_sample(input int item, input int index);
    while (!(feed_done > item || (feed_current == item && feed_index >= index))) @(negedge core_clk);
    if (feed_done > item)
      fail_check($sformatf("bench timing: plan item %0d ended before sample %0d was reached", item, index));
  endtask

  task automatic abort_feeder();
    feed_abort = 1'b1;
    while (feed_abort) @(negedge core_clk);
  endtask

  // MAPPER MODEL
  logic [48:0] txp_queue[$];     // {sof, frame, data}
  int  txp_gap_percent = 0;
  bit  txp_hold        = 1'b0;
  bit  txp_taken       = 1'b0;
  int  txp_beats_taken = 0;

  function automatic void queue_txp_frame(input int vector, input int number, input int first = 0,
                                          input int beats = FRAME_BEATS, input bit with_sof = 1'b1);
    for (int b = first; b < first + beats; b++)
      txp_queue.push_back({with_sof && b == 0, 16'(number), txp_words[vector * FRAME_BEATS + b]});
  endfunction

  function automatic void queue_txp_beat(input bit sof, input int number, input logic [31:0] data);
    txp_queue.push_back({sof, 16'(number), data});
  endfunction

  // Beats at the head of the queue that carry no txp_sof.
  function automatic int txp_leading_plain_beats();
    int n = 0;
    while (n < txp_queue.size() && !txp_queue[n][48]) n++;
    return n;
  endfunction

  task automatic drive_txp_idle();
    txp_valid = 1'b0;
    txp_sof   = 1'($urandom);
    txp_frame = 16'($urandom);
    txp_data  = $urandom;
  endtask

  // A mapper that shares the core reset forgets its stream.
  function automatic void mapper_drop();
    txp_queue.delete();
    txp_valid = 1'b0;
  endfunction

  longint txp_taken_cycle = -1;

  always @(posedge core_clk) begin
    txp_taken = txp_valid && txp_ready;
    if (txp_taken) txp_taken_cycle = cycle;
  end

  initial begin : mapper
    drive_txp_idle();
    forever begin
      @(negedge core_clk);
      if (txp_valid && txp_taken) begin
        void'(txp_queue.pop_front());
        txp_beats_taken++;
        txp_valid = 1'b0;
      end
      if (!txp_valid) begin
        if (!txp_hold && txp_queue.size() > 0 && $urandom_range(99) >= txp_gap_percent) begin
          {txp_sof, txp_frame, txp_data} = txp_queue[0];
          txp_valid = 1'b1;
        end else begin
          drive_txp_idle();
        end
      end
    end
  end

  task automatic wait_txp_taken(input int beats, input int limit_cycles, input string what);
    longint start = cycle;
    while (txp_beats_taken < beats) begin
      @(negedge core_clk);
      if (cycle - start > limit_cycles) begin
        fail_check($sformatf("%s: %0d of %0d beats taken after %0d cycles", what, txp_beats_taken, beats, limit_cycles));
        return;
      end
    end
  endtask

  // MAP SINK
  int ready_low_percent = 0;
  bit ready_forced_low  = 1'b0;

  always @(negedge core_clk) map_tready = !ready_forced_low && $urandom_range(99) >= ready_low_percent;

  // MAP MONITOR
  int          expected_maps[$];     // vector, plus 8 for the alternate table
  int          map_word          = 0;
  int          maps_received     = 0;
  int          map_mismatches    = 0;
  int          stray_words       = 0;
  longint      last_map_end_cycle = -1;
  bit          map_stalled       = 1'b0;
  logic [33:0] map_stalled_word  = '0;
  int          core_reset_cycles = 0;
  int          release_cycles    = 0;
  bit          run_started       = 1'b0;

  function automatic void expect_map(input int vector, input bit alternate = 1'b0);
    expected_maps.push_back(vector + (alternate ? 8 : 0));
  endfunction

  function automatic string table_name(input bit alternate);
    return alternate ? "alternate" : "reset";
  endfunction

  function automatic void check_map_word();
    int entry;
    int vector;
    bit alternate;
    logic [31:0] want;
    if (expected_maps.size() == 0) begin
      if (stray_words == 0 || map_tuser)
        fail_check($sformatf("map word %08h (tuser %0d, tlast %0d) with no map expected", map_tdata, map_tuser, map_tlast));
      stray_words++;
      return;
    end
    entry = expected_maps[0];
    vector = entry % 8;
    alternate = entry >= 8;
    want = alternate ? map_alt_words[vector * MAP_WORDS + map_word] : map_std_words[vector * MAP_WORDS + map_word];
    if (map_tdata !== want) begin
      map_mismatches++;
      if (map_mismatches <= 8)
        fail_check($sformatf("map %0d (vector %0d, %s table) word %0d (range %0d, Doppler %0d): got %08h, expected %08h",
                             maps_received, vector, table_name(alternate), map_word,
                             map_word / 32, map_word % 32, map_tdata, want));
    end
    if (map_tuser !== (map_word == 0))
      fail_check($sformatf("map %0d word %0d: map_tuser %0d", maps_received, map_word, map_tuser));
    if (map_tlast !== (map_word == MAP_WORDS - 1))
      fail_check($sformatf("map %0d word %0d: map_tlast %0d", maps_received, map_word, map_tlast));
    map_word++;
    if (map_word == MAP_WORDS) begin
      map_word = 0;
      maps_received++;
      void'(expected_maps.pop_front());
      last_map_end_cycle = cycle;
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_cycles++;
      release_cycles = 0;
      map_stalled = 1'b0;
      if (run_started && core_reset_cycles >= 2) begin
        if (map_tvalid !== 1'b0) fail_check("map_tvalid high during core reset");
        if (txp_ready !== 1'b0) fail_check("txp_ready high during core reset");
      end
    end else if (run_started) begin
      core_reset_cycles = 0;
      if (release_cycles < 3) release_cycles++;
      if (release_cycles <= 2 && !scan_mode && txp_ready !== 1'b0)
        fail_check($sformatf("txp_ready high in cycle %0d after core_rst_n rose", release_cycles));
      if (map_stalled && (map_tvalid !== 1'b1 || {map_tuser, map_tlast, map_tdata} !== map_stalled_word))
        fail_check($sformatf("map output changed while map_tready was low: was %09h, now valid %0d word %09h",
                             map_stalled_word, map_tvalid, {map_tuser, map_tlast, map_tdata}));
      if (map_tvalid === 1'b1 && map_tready) check_map_word();
      map_stalled = map_tvalid === 1'b1 && !map_tready;
      map_stalled_word = {map_tuser, map_tlast, map_tdata};
    end
  end

  // A core reset loses every map not yet sent.
  always @(negedge core_rst_n) begin
    if (run_started && (expected_maps.size() != 0 || map_word != 0))
      info($sformatf("core reset drops %0d expected maps, map in flight at word %0d", expected_maps.size(), map_word));
    expected_maps.delete();
    map_word = 0;
    map_stalled = 1'b0;
    #1;
    if (run_started && map_tvalid !== 1'b0) fail_check("map_tvalid still high 1 ns after core_rst_n fell");
    if (run_started && txp_ready !== 1'b0) fail_check("txp_ready still high 1 ns after core_rst_n fell");
  end

  task automatic wait_maps_drained(input int limit_cycles, input string what);
    longint start = cycle;
    while (expected_maps.size() != 0 || map_word != 0) begin
      @(posedge core_clk);
      if (cycle - start > limit_cycles) begin
        fail_check($sformatf("%s: %0d maps still expected (word %0d) after %0d cycles",
                             what, expected_maps.size(), map_word, limit_cycles));
        return;
      end
    end
  endtask

  // REGISTER PORT MONITOR
  bit          ack_before    = 1'b0;
  bit          rdata_held    = 1'b0;
  logic [31:0] rdata_value   = '0;
  int          ctrl_reset_cycles = 0;

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      ctrl_reset_cycles++;
      rdata_held = 1'b0;
      ack_before = 1'b0;
      if (run_started && ctrl_reset_cycles >= 1) begin
        if (reg_ack !== 1'b0) fail_check("reg_ack high during control reset");
        if (reg_rdata !== 32'd0) fail_check($sformatf("reg_rdata %08h during control reset", reg_rdata));
      end
    end else if (run_started) begin
      ctrl_reset_cycles = 0;
      if (reg_ack === 1'b1 && !ack_before) begin
        if (reg_req === 1'b1 && !reg_write) begin
          rdata_held = 1'b1;
          rdata_value = reg_rdata;
        end
      end else if (rdata_held && reg_rdata !== rdata_value) begin
        fail_check($sformatf("reg_rdata changed from %08h to %08h before the next read was acknowledged",
                             rdata_value, reg_rdata));
        rdata_value = reg_rdata;
      end
      ack_before = reg_ack === 1'b1;
    end
  end

  // Judged at the rise itself, because a sample at the next ctrl_clk edge cannot tell whether
  // the core reset fell before or after it. An access whose acknowledge the port took just
  // before the reset shows reg_ack one ctrl_clk period later, so a rise within that period
  // of the reset is allowed and counts as completed before the reset.
  int ack_rises = 0;
  realtime core_reset_fall = 0.0;

  always @(negedge core_rst_n) core_reset_fall = $realtime;

  always @(posedge reg_ack) begin
    ack_rises++;
    if (run_started && ctrl_rst_n === 1'b1) begin
      if (core_rst_n !== 1'b1 && $realtime - core_reset_fall > 20.0)
        fail_check("reg_ack rose during core reset, later than one ctrl_clk period after it fell");
      if (reg_req !== 1'b1) fail_check("reg_ack rose with reg_req low");
    end
  end

  // REGISTER PORT MASTER
  task automatic drive_reg_idle();
    reg_write = 1'($urandom);
    reg_addr  = 8'($urandom);
    reg_wdata = $urandom;
  endtask

  // Raises the request at the next ctrl_clk falling edge, or at once with raise_now.
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int limit_cycles = 100, input bit raise_now = 1'b0);
    int waited = 0;
    if (!raise_now) @(negedge ctrl_clk);
    if (reg_ack !== 1'b0) fail_check($sformatf("reg_ack high before a request to %02h", addr));
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    do begin
      @(posedge ctrl_clk);
      if (++waited > limit_cycles)
        fatal_check($sformatf("no reg_ack for %s of %02h after %0d ctrl cycles", write ? "write" : "read ", addr, limit_cycles));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    @(negedge ctrl_clk);
    reg_req = 1'b0;
    drive_reg_idle();
    waited = 0;
    do begin
      @(posedge ctrl_clk);
      if (++waited > limit_cycles) fatal_check($sformatf("reg_ack stuck high after access to %02h", addr));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_wr(input logic [7:0] addr, input logic [31:0] data, input bit raise_now = 1'b0);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused, 100, raise_now);
  endtask

  task automatic reg_rd(input logic [7:0] addr, output logic [31:0] data, input bit raise_now = 1'b0);
    reg_access(1'b0, addr, 32'd0, data, 100, raise_now);
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] expected, input string what,
                            input logic [31:0] mask = '1);
    logic [31:0] value;
    reg_rd(addr, value);
    if ((value & mask) !== (expected & mask))
      fail_check($sformatf("%s: register %02h reads %08h, expected %08h (mask %08h)", what, addr, value, expected, mask));
  endtask

  task automatic expect_counters(input string what, input int frames, input int maps, input int overflows,
                                 input int abandons, input int discards);
    if (frames >= 0)    expect_reg(ADDR_FRAME_COUNT, frames, {what, ", FRAME_COUNT"});
    if (maps >= 0)      expect_reg(ADDR_MAP_COUNT, maps, {what, ", MAP_COUNT"});
    if (overflows >= 0) expect_reg(ADDR_OVERFLOW, overflows, {what, ", OVERFLOW_COUNT"});
    if (abandons >= 0)  expect_reg(ADDR_ABANDON, abandons, {what, ", ABANDON_COUNT"});
    if (discards >= 0)  expect_reg(ADDR_TXP_DISCARD, discards, {what, ", TXP_DISCARD_COUNT"});
  endtask

  function automatic logic [31:0] reset_value(input logic [7:0] addr);
    if (addr == ADDR_ID) return ID_VALUE;
    if (addr == ADDR_CTRL) return CTRL_ENABLE;
    if (addr == ADDR_TABLE_COMMIT) return 32'd0;
    if (addr >= ADDR_RECIP_STAGE && addr < ADDR_RECIP_STAGE + 16) return std_table[addr - ADDR_RECIP_STAGE];
    if (addr >= ADDR_RECIP_ACTIVE && addr < ADDR_RECIP_ACTIVE + 16) return std_table[addr - ADDR_RECIP_ACTIVE];
    return 32'd0;
  endfunction

  task automatic expect_table(input logic [7:0] base, input bit alternate, input string what);
    for (int i = 0; i < 16; i++)
      expect_reg(base + 8'(i), alternate ? alt_table[i] : std_table[i], $sformatf("%s entry %0d", what, i));
  endtask

  task automatic write_stage_table(input bit alternate);
    for (int i = 0; i < 16; i++) reg_wr(ADDR_RECIP_STAGE + 8'(i), alternate ? alt_table[i] : std_table[i]);
  endtask

  // COMMON STEPS
  // Both synchronizers must reach 1 before the resets fall. Flops behind clock gates reset only on
  // a falling edge of the synchronized reset, which a 2-state start at 0 would never give.
  task automatic reset_all();
    repeat (4) @(negedge ctrl_clk);
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    repeat (2) @(negedge ctrl_clk);
    run_started = 1'b1;
    repeat (8) @(negedge core_clk);
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
  endtask

  task automatic quiet_end(input int cycles);
    repeat (cycles) @(negedge core_clk);
    if (stray_words != 0) fail_check($sformatf("%0d map words arrived with no map expected", stray_words));
    if (map_mismatches != 0) fail_check($sformatf("%0d map words differed from the expected maps", map_mismatches));
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    logic [31:0] overflows;
    logic [31:0] busy;
    longint input_stop;
    longint span;
    reset_all();
    txp_gap_percent = 40;
    // Frame numbers wrap from 65535 to 0.
    for (int f = 0; f < 5; f++) begin
      queue_txp_frame(f, (65533 + f) % 65536);
      void'(plan_frame(f, (65533 + f) % 65536));
      expect_map(f);
    end
    wait_feeder_idle(6 * FRAME_CYCLES);
    input_stop = last_sample_cycle;
    wait_maps_drained(DRAIN_LIMIT, "maps after the input stopped");
    if (maps_received == 5)
      info($sformatf("last map ended %0d cycles after the last sample", last_map_end_cycle - input_stop));
    quiet_end(500);
    reg_rd(ADDR_OVERFLOW, overflows);
    reg_rd(ADDR_BUSY_CYCLES, busy);
    if (overflows != 0) fail_check($sformatf("OVERFLOW_COUNT %0d at one sample per six cycles", overflows));
    expect_counters("workload", 5, 5, -1, 0, 0);
    expect_reg(ADDR_STATUS, 32'd0, "workload STATUS");
    expect_reg(ADDR_STATE, 32'd0, "workload STATE when idle");
    span = last_sample_cycle - first_sample_cycle + SAMPLE_PERIOD;
    $display("FIGURE frame_cycles %0d", (span * FRAME_SAMPLES) / samples_driven);
    $display("FIGURE input_overflows %0d", overflows);
    $display("FIGURE busy_cycles %0d", busy);
    if (maps_received == 5) $display("FIGURE drain_cycles %0d", last_map_end_cycle - input_stop);
  endtask

  // TEST: SINGLE
  task automatic test_single();
    reset_all();
    txp_gap_percent = 30;
    queue_txp_frame(6, 5);
    void'(plan_frame(6, 5));
    expect_map(6);
    wait_feeder_idle(2 * FRAME_CYCLES);
    wait_maps_drained(DRAIN_LIMIT, "map of a frame followed by idle input");
    if (maps_received == 1)
      info($sformatf("map ended %0d cycles after the last sample", last_map_end_cycle - last_sample_cycle));
    quiet_end(500);
    expect_counters("single", 1, 1, 0, 0, 0);
    expect_reg(ADDR_STATUS, 32'd0, "single STATUS");
    expect_reg(ADDR_STATE, 32'd0, "single STATE when idle");
  endtask

  // TEST: EARLY MARKER
  task automatic test_early_sof();
    int first_cut;
    int second_cut;
    reset_all();
    txp_gap_percent = 10;
    for (int f = 0; f < 4; f++) queue_txp_frame(f, 30 + f);

    // Frame 30 stops after sample 1000 and waits, so its symbols 0 to 11 are used before the next marker.
    void'(plan_samples(0, 30, 0, 1000));
    void'(plan_idle(2000));
    second_cut = plan_samples(1, 31, 0, 1837);
    void'(plan_frame(2, 32));
    expect_map(2);
    void'(plan_frame(3, 33));
    expect_map(3);

    wait_sample(second_cut, 1000);
    expect_reg(ADDR_STATUS, ST_ABANDONED, "STATUS after the first early marker");
    expect_counters("after the first early marker", 2, 0, 0, 1, 20);
    reg_wr(ADDR_STATUS, ST_ABANDONED);
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after clearing ABANDONED");

    wait_feeder_idle(4 * FRAME_CYCLES);
    wait_maps_drained(DRAIN_LIMIT, "maps after the early markers");
    quiet_end(500);
    expect_reg(ADDR_STATUS, ST_ABANDONED, "STATUS after the second early marker");
    expect_counters("early_sof end", 4, 2, 0, 2, 30);
  endtask

  // TEST: OVERFLOW
  task automatic test_overflow();
    int burst_start;
    int mid_burst;
    reset_all();
    txp_gap_percent = 20;
    for (int f = 0; f < 4; f++) queue_txp_frame(2 + f, 199 + f);

    // Frame 200 bursts from its marker while frame 199's last symbol is still in the FIFO.
    void'(plan_frame(2, 199));
    expect_map(2);
    burst_start = plan_samples(3, 200, 0, 400, 1);
    void'(plan_idle(1500));
    void'(plan_samples(4, 201, 0, 800));
    mid_burst = plan_samples(4, 201, 800, 800, 1, 1'b0);
    void'(plan_idle(1500));
    void'(plan_frame(5, 202));
    expect_map(5);

    wait_item_done(burst_start);
    expect_reg(ADDR_STATUS, ST_OVERFLOW, "STATUS after a burst from the marker");
    expect_reg(ADDR_OVERFLOW, 1, "OVERFLOW_COUNT after a burst from the marker");
    reg_wr(ADDR_STATUS, ST_OVERFLOW);
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after clearing OVERFLOW");

    wait_item_done(mid_burst);
    expect_reg(ADDR_STATUS, ST_OVERFLOW, "STATUS after a burst in mid-frame");
    expect_reg(ADDR_OVERFLOW, 2, "OVERFLOW_COUNT after a burst in mid-frame");
    reg_wr(ADDR_STATUS, ST_OVERFLOW);

    wait_feeder_idle(3 * FRAME_CYCLES);
    wait_maps_drained(DRAIN_LIMIT, "maps around the overflows");
    quiet_end(500);
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after the frames that follow the overflows");
    expect_counters("overflow end", 4, 2, 2, 0, -1);
  endtask

  // TEST: TRANSMIT POINT ALIGNMENT
  task automatic test_txp_align();
    int frame_40;
    int frame_42;
    int taken;
    int restart_beats;
    int restart_symbol;
    longint symbol_end;
    reset_all();
    txp_gap_percent = 20;

    // Frame 40 is cut one beat into its third set and sent again from beat 0.
    queue_txp_frame(0, 40, 0, 2 * SET_BEATS + 1);
    queue_txp_frame(0, 40);
    // Frame 41 first arrives without txp_sof, then properly.
    queue_txp_frame(1, 41, 0, FRAME_BEATS, 1'b0);
    queue_txp_frame(1, 41);

    frame_40 = plan_frame(0, 40);
    expect_map(0);
    wait_sample(frame_40, 1200);
    // One dropped partial set, then the resent sets 0 and 1 are behind the wanted symbol.
    expect_reg(ADDR_TXP_DISCARD, 3, "TXP_DISCARD_COUNT after a misplaced txp_sof");
    expect_reg(ADDR_STATUS, ST_TXP_ALIGN, "STATUS after a misplaced txp_sof");
    reg_wr(ADDR_STATUS, ST_TXP_ALIGN);
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after clearing TXP_ALIGN");

    wait_feeder_idle(2 * FRAME_CYCLES);
    wait_txp_taken(2 * FRAME_BEATS + 2 * SET_BEATS + 1, 8000, "beats of the frame without txp_sof");
    expect_reg(ADDR_TXP_DISCARD, 3 + FRAME_BEATS, "TXP_DISCARD_COUNT after a frame without txp_sof");
    expect_reg(ADDR_STATUS, ST_TXP_ALIGN, "STATUS after a frame without txp_sof");

    void'(plan_frame(1, 41));
    expect_map(1);
    wait_feeder_idle(2 * FRAME_CYCLES);
    wait_maps_drained(DRAIN_LIMIT, "maps around the misplaced txp_sof");
    quiet_end(500);
    expect_counters("txp_align end", 2, 2, 0, 0, 3 + FRAME_BEATS);
    expect_reg(ADDR_STATUS, ST_TXP_ALIGN, "txp_align STATUS at the end");

    // LATE BEAT AS A STALE SET LEAVES
    // Frame 39 is behind frame 42, the next one wanted, so each of its sets is discarded as it
    // completes. A beat sent right after the 256th is discarded at the port in the same cycle
    // as set 31 at the consumer, and the count takes both.
    reg_wr(ADDR_STATUS, ST_TXP_ALIGN);
    txp_gap_percent = 0;
    taken = txp_beats_taken;
    queue_txp_frame(2, 39);
    queue_txp_beat(1'b0, 39, txp_words[2 * FRAME_BEATS]);
    wait_txp_taken(taken + FRAME_BEATS + 1, 2000, "frame 39 and a late beat");
    repeat (20) @(negedge core_clk);
    expect_reg(ADDR_TXP_DISCARD, 3 + FRAME_BEATS + FRAME_BEATS / SET_BEATS + 1,
               "TXP_DISCARD_COUNT after a stale frame and a late beat");
    expect_reg(ADDR_STATUS, ST_TXP_ALIGN, "STATUS after a late beat");
    expect_counters("txp_align end of the stale frame", 2, 2, 0, 0, -1);

    // RESTART BEHIND THE SET IN USE
    // The mapper sends frame 42 up to the set of symbol 4 and then starts it again at a set
    // boundary. The restarted set 0 sits behind the set of symbol 4 while that set is in use, and
    // must stay until the reciprocal pass ends, when symbol 5 is wanted and sets 0 to 4 go. The
    // buffer is full meanwhile, so the next beat shows when the restarted set 0 left.
    reg_wr(ADDR_STATUS, ST_TXP_ALIGN);
    restart_symbol = 4;
    taken = txp_beats_taken;
    restart_beats = taken + (restart_symbol + 2) * SET_BEATS;
    queue_txp_frame(3, 42, 0, (restart_symbol + 1) * SET_BEATS);
    queue_txp_frame(3, 42);
    frame_42 = plan_frame(3, 42);
    expect_map(3);

    // Buffer full before symbol 4 ends
    wait_sample(frame_42, 0);
    symbol_end = item_first_cycle[frame_42] + SAMPLE_PERIOD * ((restart_symbol + 1) * SYMBOL_SAMPLES - 1);
    wait_txp_taken(restart_beats, FRAME_CYCLES, "frame 42 up to the restarted set 0");
    if (txp_taken_cycle >= symbol_end)
      fail_check("bench timing: the restarted set 0 of frame 42 came after symbol 4 was complete");

    // Next beat after the reciprocal pass
    while (txp_beats_taken == restart_beats && cycle < symbol_end + SYMBOL_SAMPLES * SAMPLE_PERIOD)
      @(negedge core_clk);
    if (txp_beats_taken == restart_beats)
      fail_check("no beat taken within a symbol period after symbol 4 of frame 42 was complete");
    else if (txp_taken_cycle - symbol_end < SET_HELD_CYCLES)
      fail_check($sformatf("beat after the restarted set 0 of frame 42 taken %0d cycles after the last sample of symbol 4, before its reciprocal pass could end",
                           txp_taken_cycle - symbol_end));
    else
      info($sformatf("beat after the restarted set 0 of frame 42 taken %0d cycles after the last sample of symbol 4",
                     txp_taken_cycle - symbol_end));

    // Map and counts
    wait_feeder_idle(2 * FRAME_CYCLES);
    wait_maps_drained(DRAIN_LIMIT, "map of the restarted frame");
    quiet_end(500);
    expect_counters("txp_align end of the restart", 3, 3, 0, 0,
                    3 + FRAME_BEATS + FRAME_BEATS / SET_BEATS + 1 + restart_symbol + 1);
    expect_reg(ADDR_STATUS, ST_TXP_ALIGN, "STATUS after a restart at a set boundary");
  endtask

  // TEST: STALL
  task automatic test_stall();
    int frame_52;
    reset_all();
    txp_gap_percent = 20;
    for (int f = 0; f < 4; f++) queue_txp_frame(f, 50 + f);

    // Frame 52 needs frame 50's region, whose map cannot leave.
    ready_forced_low = 1'b1;
    void'(plan_frame(0, 50));
    expect_map(0);
    void'(plan_frame(1, 51));
    expect_map(1);
    frame_52 = plan_samples(2, 52, 0, 600);
    wait_item_done(frame_52);
    if (map_tvalid !== 1'b1) fail_check("no map offered after two frames with map_tready low");
    expect_reg(ADDR_STATE, STATE_MAP_SENDING, "STATE while a map is stalled", STATE_MAP_SENDING);
    expect_reg(ADDR_STATUS, ST_OVERFLOW, "STATUS after a long map_tready stall");
    expect_reg(ADDR_OVERFLOW, 1, "OVERFLOW_COUNT after a long map_tready stall");

    ready_forced_low = 1'b0;
    ready_low_percent = 30;
    wait_maps_drained(3 * DRAIN_LIMIT, "maps held back by the stall");

    void'(plan_frame(3, 53));
    expect_map(3);
    wait_feeder_idle(2 * FRAME_CYCLES);

    // Stall again in mid-map for longer than a symbol.
    while (!(maps_received == 2 && map_word >= 1000)) begin
      @(negedge core_clk);
      if (expected_maps.size() == 0) break;
    end
    ready_forced_low = 1'b1;
    repeat (3000) @(negedge core_clk);
    ready_forced_low = 1'b0;

    wait_maps_drained(DRAIN_LIMIT, "map after the stalls");
    quiet_end(500);
    // Frame 52's symbol 0 never loaded, so all its sets are discarded.
    expect_counters("stall end", 4, 3, 1, 0, FRAME_BEATS / SET_BEATS);
    expect_reg(ADDR_STATUS, ST_OVERFLOW, "stall STATUS at the end");
  endtask

  // TEST: TABLE
  task automatic test_table();
    int frame_60;
    int frame_61;
    int frame_62;
    int frame_63;
    int frame_64;
    int frame_65;
    int frame_66;
    int frame_67;
    int frame_68;
    int gap_item;
    logic [31:0] value;
    longint commit_done;
    longint read_done;
    reset_all();
    txp_gap_percent = 20;
    for (int f = 0; f < 3; f++) queue_txp_frame(2 + f, 60 + f);
    expect_table(ADDR_RECIP_STAGE, 1'b0, "RECIP_STAGE after reset");
    expect_table(ADDR_RECIP_ACTIVE, 1'b0, "RECIP_ACTIVE after reset");
    expect_reg(ADDR_TABLE_COMMIT, 32'd0, "TABLE_COMMIT after reset");

    frame_60 = plan_frame(2, 60);
    expect_map(2);
    frame_61 = plan_frame(3, 61);
    expect_map(3, 1'b1);
    frame_62 = plan_frame(4, 62);
    expect_map(4, 1'b1);

    // Stage and commit the alternate table in mid-frame
    wait_sample(frame_60, 600);
    write_stage_table(1'b1);
    expect_table(ADDR_RECIP_STAGE, 1'b1, "RECIP_STAGE after staging");
    reg_wr(ADDR_TABLE_COMMIT, COMMIT_SET);
    expect_reg(ADDR_TABLE_COMMIT, COMMIT_SET, "TABLE_COMMIT with a commit pending");
    reg_wr(ADDR_RECIP_STAGE + 8'd5, ~alt_table[5]);
    expect_reg(ADDR_RECIP_STAGE + 8'd5, alt_table[5], "RECIP_STAGE entry 5 after a write while locked");
    expect_reg(ADDR_STATUS, ST_TABLE_LOCKED, "STATUS after a write while locked");
    reg_wr(ADDR_TABLE_COMMIT, COMMIT_SET);
    expect_reg(ADDR_TABLE_COMMIT, COMMIT_SET, "TABLE_COMMIT after a second commit");
    expect_table(ADDR_RECIP_ACTIVE, 1'b0, "RECIP_ACTIVE with the commit pending");
    expect_reg(ADDR_CTRL, CTRL_ENABLE, "CTRL with the commit pending");
    if (feed_current != frame_60) fail_check("bench timing: table writes ran past frame 60");

    // The commit lands at frame 61. A second commit is cancelled, so frame 62 keeps the table.
    wait_sample(frame_61, 600);
    expect_reg(ADDR_TABLE_COMMIT, 32'd0, "TABLE_COMMIT after the commit landed");
    expect_table(ADDR_RECIP_ACTIVE, 1'b1, "RECIP_ACTIVE after the commit");
    reg_wr(ADDR_STATUS, ST_TABLE_LOCKED);
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after clearing TABLE_LOCKED");
    write_stage_table(1'b0);
    reg_wr(ADDR_TABLE_COMMIT, COMMIT_SET);
    expect_reg(ADDR_TABLE_COMMIT, COMMIT_SET, "TABLE_COMMIT with the second commit pending");
    reg_wr(ADDR_TABLE_COMMIT, COMMIT_CANCEL);
    expect_reg(ADDR_TABLE_COMMIT, 32'd0, "TABLE_COMMIT after a cancel");
    reg_wr(ADDR_RECIP_STAGE + 8'd3, std_table[3]);
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after a stage write with no commit pending");
    expect_table(ADDR_RECIP_STAGE, 1'b0, "RECIP_STAGE after staging the reset table");
    expect_table(ADDR_RECIP_ACTIVE, 1'b1, "RECIP_ACTIVE during frame 61");
    if (feed_current != frame_61) fail_check("bench timing: table writes ran past frame 61");

    wait_sample(frame_62, 600);
    expect_reg(ADDR_TABLE_COMMIT, 32'd0, "TABLE_COMMIT in frame 62");
    expect_table(ADDR_RECIP_ACTIVE, 1'b1, "RECIP_ACTIVE in frame 62 after the cancel");

    wait_feeder_idle(2 * FRAME_CYCLES);
    wait_maps_drained(DRAIN_LIMIT, "maps around the table commits");
    quiet_end(500);
    expect_counters("table end", 3, 3, 0, 0, 0);
    expect_reg(ADDR_STATUS, 32'd0, "table STATUS at the end");

    // LATE COMMIT
    // Frame 64's marker is sent while frame 63's last range job is still short of its reciprocal
    // pass, with a commit pending. The table must change at frame 64's symbol-0 job, not at the
    // marker, so all of frame 63 keeps the reset table.
    for (int f = 0; f < 6; f++) queue_txp_frame((5 + f) % 8, 63 + f);

    // Staging still holds the reset table, so frame 63 goes back to it.
    reg_wr(ADDR_TABLE_COMMIT, COMMIT_SET);
    frame_63 = plan_frame(5, 63);
    expect_map(5);
    gap_item = plan_idle(LATE_MARKER_GAP - SAMPLE_PERIOD);
    frame_64 = plan_frame(6, 64);
    expect_map(6, 1'b1);

    wait_sample(frame_63, 600);
    expect_reg(ADDR_TABLE_COMMIT, 32'd0, "TABLE_COMMIT in frame 63");
    expect_table(ADDR_RECIP_ACTIVE, 1'b0, "RECIP_ACTIVE in frame 63");
    write_stage_table(1'b1);

    // Commit once the last sample is in
    wait_sample(frame_63, FRAME_SAMPLES - 1);
    @(posedge core_clk);
    reg_wr(ADDR_TABLE_COMMIT, COMMIT_SET);
    commit_done = cycle;
    reg_rd(ADDR_TABLE_COMMIT, value);
    read_done = cycle;
    if (feed_done > gap_item)
      fail_check("bench timing: frame 64's marker was sent before TABLE_COMMIT was read back");
    else if (value !== COMMIT_SET)
      fail_check($sformatf("bench timing: TABLE_COMMIT read %08h just before frame 64's marker, no commit pending", value));
    wait_sample(frame_64, 0);
    info($sformatf("late commit written by %0d, read back by %0d, marker sent %0d cycles after frame 63's last sample",
                   commit_done - item_last_cycle[frame_63], read_done - item_last_cycle[frame_63],
                   item_first_cycle[frame_64] - item_last_cycle[frame_63]));
    if (item_first_cycle[frame_64] - item_last_cycle[frame_63] != LATE_MARKER_GAP)
      fail_check("bench timing: frame 64's marker did not follow frame 63 by the planned gap");

    wait_sample(frame_64, 600);
    expect_reg(ADDR_TABLE_COMMIT, 32'd0, "TABLE_COMMIT after the late commit landed");
    expect_table(ADDR_RECIP_ACTIVE, 1'b1, "RECIP_ACTIVE after the late commit");
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after the late commit");

    // TABLE UPDATE ACROSS A FRAME START
    // Frame 65 brings the reset table back. The alternate table is then staged in two halves,
    // one before frame 66's marker and one after its symbol-0 job, with no commit, so frames 66
    // and 67 keep the reset table. A commit in frame 67 moves frame 68 to the alternate table.
    write_stage_table(1'b0);
    reg_wr(ADDR_TABLE_COMMIT, COMMIT_SET);
    if (feed_current != frame_64) fail_check("bench timing: the commit for frame 65 ran past frame 64");
    frame_65 = plan_frame(7, 65);
    expect_map(7);
    frame_66 = plan_frame(0, 66);
    expect_map(0);
    frame_67 = plan_frame(1, 67);
    expect_map(1);
    frame_68 = plan_frame(2, 68);
    expect_map(2, 1'b1);

    wait_sample(frame_65, 600);
    expect_reg(ADDR_TABLE_COMMIT, 32'd0, "TABLE_COMMIT in frame 65");
    expect_table(ADDR_RECIP_ACTIVE, 1'b0, "RECIP_ACTIVE in frame 65");

    // Entries 0 to 7 before the marker, 8 to 15 after the symbol-0 job
    wait_sample(frame_65, FRAME_SAMPLES - 200);
    for (int i = 0; i < 8; i++) reg_wr(ADDR_RECIP_STAGE + 8'(i), alt_table[i]);
    if (feed_current != frame_65) fail_check("bench timing: entries 0 to 7 were not all written in frame 65");
    wait_sample(frame_66, 300);
    for (int i = 8; i < 16; i++) reg_wr(ADDR_RECIP_STAGE + 8'(i), alt_table[i]);
    expect_table(ADDR_RECIP_STAGE, 1'b1, "RECIP_STAGE after staging across frame 66's marker");
    expect_table(ADDR_RECIP_ACTIVE, 1'b0, "RECIP_ACTIVE in frame 66 with no commit");
    expect_reg(ADDR_TABLE_COMMIT, 32'd0, "TABLE_COMMIT in frame 66 with no commit");
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after staging with no commit pending");
    if (feed_current != frame_66) fail_check("bench timing: staging ran past frame 66");

    // Commit for frame 68
    wait_sample(frame_67, 600);
    expect_table(ADDR_RECIP_ACTIVE, 1'b0, "RECIP_ACTIVE in frame 67 with no commit");
    expect_table(ADDR_RECIP_STAGE, 1'b1, "RECIP_STAGE in frame 67");
    reg_wr(ADDR_TABLE_COMMIT, COMMIT_SET);
    expect_reg(ADDR_TABLE_COMMIT, COMMIT_SET, "TABLE_COMMIT with the commit for frame 68 pending");
    if (feed_current != frame_67) fail_check("bench timing: the commit for frame 68 ran past frame 67");

    wait_sample(frame_68, 600);
    expect_reg(ADDR_TABLE_COMMIT, 32'd0, "TABLE_COMMIT in frame 68");
    expect_table(ADDR_RECIP_ACTIVE, 1'b1, "RECIP_ACTIVE in frame 68");

    wait_feeder_idle(2 * FRAME_CYCLES);
    wait_maps_drained(DRAIN_LIMIT, "maps around the late commit and the split update");
    quiet_end(500);
    expect_counters("table end of the late commit and the split update", 9, 9, 0, 0, 0);
    expect_reg(ADDR_STATUS, 32'd0, "table STATUS after the split update");
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    int frame_11;
    int cut_frame;
    int quiet_frame;
    longint release_cycle;
    logic [31:0] value;
    bit done;
    int rest;
    int completed;
    int taken;
    reset_all();
    txp_gap_percent = 20;
    ready_low_percent = 20;

    // RESET IN MID-FRAME, MID-MAP AND MID-HANDSHAKE
    queue_txp_frame(0, 10);
    queue_txp_frame(1, 11);
    void'(plan_frame(0, 10));
    expect_map(0);
    frame_11 = plan_frame(1, 11);
    while (!(map_word >= 600 || maps_received > 0)) @(negedge core_clk);
    while (txp_valid !== 1'b1) @(negedge core_clk);
    if (map_word == 0) fail_check("bench timing: frame 10's map was not in flight at the reset");
    if (feed_current != frame_11 || feed_done > frame_11) fail_check("bench timing: frame 11 was not running at the reset");
    core_rst_n = 1'b0;
    mapper_drop();
    abort_feeder();

    // A marker in the first cycle after release is ignored.
    release_cycle = cycle + 20;
    void'(plan_samples(2, 12, 0, 3, 1, 1'b1, release_cycle));
    while (cycle < release_cycle) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rd(ADDR_FRAME_COUNT, value);
    if (value != 0) fail_check($sformatf("FRAME_COUNT %0d in the first read after core reset", value));
    wait_feeder_idle(100);
    expect_counters("after core reset", 0, 0, 0, 0, 0);
    expect_reg(ADDR_BUSY_CYCLES, 32'd0, "BUSY_CYCLES after core reset");
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after core reset");
    expect_reg(ADDR_STATE, 32'd0, "STATE after core reset");
    expect_reg(ADDR_CTRL, CTRL_ENABLE, "CTRL after core reset");

    queue_txp_frame(2, 12);
    void'(plan_frame(2, 12));
    expect_map(2);
    wait_feeder_idle(2 * FRAME_CYCLES);
    wait_maps_drained(DRAIN_LIMIT, "map of the frame after a core reset");
    expect_counters("first frame after core reset", 1, 1, 0, 0, 0);

    // RESET IN MID-READ AND MID-WRITE, SWEPT OVER THE HANDSHAKE
    // An access whose reg_ack rose before the reset fell, or within one ctrl_clk period
    // after, is complete. Any other is performed after the reset on the reset state.
    completed = 0;
    for (int phase = 0; phase < 16; phase++) begin
      for (int write = 0; write < 2; write++) begin
        logic [7:0] addr;
        logic [31:0] data;
        bit seen;
        int rises;
        addr = write ? ADDR_RECIP_STAGE + 8'd6 : ADDR_RECIP_STAGE + 8'd5;
        data = 32'h2468_0000 | 32'(phase);
        if (!write) reg_wr(addr, 32'h1357_0000 | 32'(phase));
        done = 1'b0;
        rises = ack_rises;
        fork
          begin
            reg_access(1'(write), addr, data, value, 200);
            done = 1'b1;
          end
        join_none
        @(posedge reg_req);
        repeat (phase + 1) @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (6) @(negedge core_clk);
        seen = ack_rises != rises;
        completed += int'(seen);
        core_rst_n = 1'b1;
        while (!done) @(negedge core_clk);
        if (!write && value !== (seen ? 32'h1357_0000 | 32'(phase) : std_table[5]))
          fail_check($sformatf("read with core reset %0d cycles after reg_req (%s) returned %08h",
                               phase + 1, seen ? "acknowledged" : "not acknowledged", value));
        if (write)
          expect_reg(addr, seen ? std_table[6] : data,
                     $sformatf("write with core reset %0d cycles after reg_req (%s)", phase + 1,
                               seen ? "acknowledged" : "not acknowledged"));
      end
    end
    info($sformatf("%0d of 32 accesses were acknowledged before the core reset fell", completed));
    if (completed == 0 || completed == 32) fail_check("bench timing: the reset sweep missed one of the two outcomes");
    expect_reg(ADDR_RECIP_STAGE + 8'd5, std_table[5], "RECIP_STAGE entry 5 after core reset");

    // ACCESSES RAISED RIGHT AFTER RELEASE
    core_reset_pulse(10);
    reg_wr(ADDR_RECIP_STAGE + 8'd7, 32'h0F0F_1234);
    expect_reg(ADDR_RECIP_STAGE + 8'd7, 32'h0F0F_1234, "write raised right after core reset");
    expect_reg(ADDR_RECIP_STAGE + 8'd6, std_table[6], "RECIP_STAGE entry 6 after core reset");
    core_reset_pulse(10);
    reg_rd(ADDR_RECIP_STAGE + 8'd7, value);
    if (value !== std_table[7])
      fail_check($sformatf("read raised right after core reset returned %08h, expected %08h", value, std_table[7]));

    // LONG RESET WITH THE MAPPER HELD
    txp_gap_percent = 0;
    queue_txp_frame(3, 13);
    queue_txp_frame(4, 14);
    queue_txp_frame(5, 15);
    repeat (200) @(negedge core_clk);
    if (txp_valid !== 1'b1) fail_check("bench timing: no beat waiting before the long reset");
    core_rst_n = 1'b0;
    repeat (2) @(negedge core_clk);
    rest = txp_leading_plain_beats();
    info($sformatf("long core reset: %0d beats of frame 13 left in the mapper", rest));
    // With no marker since reset nothing is discarded, so the buffer stops at two sets.
    if (rest != FRAME_BEATS - 2 * SET_BEATS)
      fail_check($sformatf("%0d beats taken before the first marker, expected two sets", FRAME_BEATS - rest));
    void'(plan_samples(3, 13, 0, FRAME_SAMPLES, 1));
    void'(plan_samples(4, 14, 0, FRAME_SAMPLES, 1));
    wait_feeder_idle(3 * FRAME_SAMPLES);
    release_cycle = cycle + 10;
    void'(plan_samples(5, 15, 0, 2, 1, 1'b1, release_cycle));
    while (cycle < release_cycle) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rd(ADDR_FRAME_COUNT, value);
    if (value != 0) fail_check($sformatf("FRAME_COUNT %0d in the first read after the long reset", value));
    wait_feeder_idle(100);

    // Frame 14's sets wait in the buffer until frame 15 starts, then they are behind.
    void'(plan_samples(5, 15, 0, FRAME_SAMPLES, SAMPLE_PERIOD, 1'b1, cycle + 500));
    expect_map(5);
    wait_feeder_idle(2 * FRAME_CYCLES);
    wait_maps_drained(DRAIN_LIMIT, "map after the long reset");
    quiet_end(500);
    expect_counters("after the long reset", 1, 1, 0, 0, rest + FRAME_BEATS / SET_BEATS);
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after the long reset");

    // RESET IN MID-SET
    // Frame 16 is cut three beats into its second set. The mapper then sends the last five beats
    // of that set, which find no frame open and are discarded one by one without TXP_ALIGN.
    taken = txp_beats_taken;
    queue_txp_frame(6, 16, 0, SET_BEATS + 3);
    wait_txp_taken(taken + SET_BEATS + 3, 200, "frame 16 up to the reset");
    core_reset_pulse(10);
    queue_txp_frame(6, 16, SET_BEATS + 3, SET_BEATS - 3, 1'b0);
    wait_txp_taken(taken + 2 * SET_BEATS, 200, "beats of frame 16 after the reset");
    expect_reg(ADDR_TXP_DISCARD, SET_BEATS - 3, "TXP_DISCARD_COUNT after beats with no frame open");
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after beats with no frame open");

    queue_txp_frame(6, 16);
    void'(plan_frame(6, 16));
    expect_map(6);
    wait_feeder_idle(2 * FRAME_CYCLES);
    wait_maps_drained(DRAIN_LIMIT, "map after a reset in mid-set");
    quiet_end(500);
    expect_counters("after a reset in mid-set", 1, 1, 0, 0, SET_BEATS - 3);
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after a reset in mid-set");

    // RESETS IN SCAN MODE
    // With the synchronizers bypassed, txp_ready is high after the first core_clk edge that
    // follows the release. scan_mode is lowered only once both synchronizers are released again.
    scan_mode = 1'b1;
    core_reset_pulse(10);
    @(negedge core_clk);
    if (txp_ready !== 1'b1) fail_check("txp_ready low in the first cycle after core_rst_n rose in scan mode");
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b0;
    repeat (3) @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    expect_reg(ADDR_ID, ID_VALUE, "ID after resets in scan mode");
    expect_counters("after a core reset in scan mode", 0, 0, 0, 0, 0);
    scan_mode = 1'b0;
    expect_reg(ADDR_CTRL, CTRL_ENABLE, "CTRL after leaving scan mode");

    // FIRST MARKER AFTER RESET WITH ENABLE LOW
    // Frame 40648 runs into a core reset of 5 us. Before any marker the mapper fills the buffer
    // with sets 0 and 1 of frame 40650. A marker of frame 40649 with ENABLE at 0 starts no frame
    // but makes symbol 0 of frame 40650 the wanted position, so both sets stay, txp_ready stays
    // low, and frame 40650 gives its map once ENABLE is back.
    txp_gap_percent = 0;
    ready_low_percent = 0;

    // Reset in mid-frame
    queue_txp_frame(7, 40648);
    cut_frame = plan_frame(7, 40648);
    wait_sample(cut_frame, 600);
    core_rst_n = 1'b0;
    mapper_drop();
    abort_feeder();
    repeat (600) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (50) @(negedge core_clk);

    // Two sets before any marker
    taken = txp_beats_taken;
    queue_txp_frame(1, 40650);
    wait_txp_taken(taken + 2 * SET_BEATS, 200, "sets 0 and 1 of frame 40650");
    reg_wr(ADDR_CTRL, 32'd0);
    if (txp_beats_taken != taken + 2 * SET_BEATS)
      fail_check($sformatf("%0d beats taken before the first marker after reset, expected two sets",
                           txp_beats_taken - taken));

    // Marker with ENABLE low
    quiet_frame = plan_frame(0, 40649);
    wait_sample(quiet_frame, 0);
    while (feed_done <= quiet_frame) begin
      @(negedge core_clk);
      if (txp_ready !== 1'b0) begin
        fail_check($sformatf("txp_ready high %0d cycles after a marker with ENABLE low, with two sets of the next frame held",
                             cycle - item_first_cycle[quiet_frame]));
        break;
      end
    end
    wait_item_done(quiet_frame);
    expect_counters("after the first marker since reset, with ENABLE low", 0, 0, 0, 0, 0);
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after the first marker since reset, with ENABLE low");

    // Frame 40650 with ENABLE back
    reg_wr(ADDR_CTRL, CTRL_ENABLE);
    void'(plan_frame(1, 40650));
    expect_map(1);
    wait_feeder_idle(2 * FRAME_CYCLES);
    wait_maps_drained(DRAIN_LIMIT, "map of the frame after a marker with ENABLE low");
    quiet_end(500);
    expect_counters("after the frame that follows a marker with ENABLE low", 1, 1, 0, 0, 0);
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after the frame that follows a marker with ENABLE low");
  endtask

  // TEST: CONTROL RESET
  task automatic test_ctrl_reset();
    logic [31:0] value;
    bit done;
    reset_all();
    txp_gap_percent = 20;
    queue_txp_frame(4, 70);
    queue_txp_frame(5, 71);
    void'(plan_frame(4, 70));
    expect_map(4);
    void'(plan_frame(5, 71));
    expect_map(5);
    repeat (1200) @(negedge core_clk);

    // READ HELD ACROSS THE RESET
    done = 1'b0;
    fork
      begin
        reg_access(1'b0, ADDR_ID, 32'd0, value, 400);
        done = 1'b1;
      end
    join_none
    @(posedge reg_req);
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b0;
    repeat (5) @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    while (!done) @(negedge ctrl_clk);
    if (value !== ID_VALUE) fail_check($sformatf("read held across control reset returned %08h", value));

    // WRITE HELD ACROSS THE RESET
    done = 1'b0;
    fork
      begin
        reg_access(1'b1, ADDR_RECIP_STAGE + 8'd9, 32'h9999_0009, value, 400);
        done = 1'b1;
      end
    join_none
    @(posedge reg_req);
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b0;
    repeat (5) @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    while (!done) @(negedge ctrl_clk);
    expect_reg(ADDR_RECIP_STAGE + 8'd9, 32'h9999_0009, "write held across control reset");

    // WRITE WITHDRAWN BEFORE THE PORT REGISTERS IT
    @(negedge ctrl_clk);
    reg_write = 1'b1;
    reg_addr = ADDR_RECIP_STAGE + 8'd10;
    reg_wdata = 32'hAAAA_000A;
    reg_req = 1'b1;
    #2;
    ctrl_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (5) @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    reg_rd(ADDR_RECIP_STAGE + 8'd10, value, 1'b1);
    if (value !== std_table[10])
      fail_check($sformatf("write withdrawn at control reset landed: entry 10 reads %08h", value));

    // READ WITHDRAWN BEFORE THE PORT REGISTERS IT
    @(negedge ctrl_clk);
    reg_write = 1'b0;
    reg_addr = ADDR_RECIP_STAGE + 8'd9;
    reg_req = 1'b1;
    #2;
    ctrl_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (5) @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    reg_rd(ADDR_RECIP_STAGE + 8'd9, value, 1'b1);
    if (value !== 32'h9999_0009)
      fail_check($sformatf("read raised right after control reset returned %08h", value));

    // WRITE WITHDRAWN AFTER THE CORE MAY HAVE SEEN IT
    @(negedge ctrl_clk);
    reg_write = 1'b1;
    reg_addr = ADDR_RECIP_STAGE + 8'd11;
    reg_wdata = 32'hBBBB_000B;
    reg_req = 1'b1;
    repeat (2) @(negedge ctrl_clk);
    if (reg_ack === 1'b1) info($sformatf("write was acknowledged before the control reset"));
    ctrl_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (5) @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    reg_rd(ADDR_RECIP_STAGE + 8'd11, value, 1'b1);
    if (value !== std_table[11] && value !== 32'hBBBB_000B)
      fail_check($sformatf("write withdrawn late at control reset left entry 11 at %08h", value));
    else
      info($sformatf("write withdrawn 2 ctrl cycles after reg_req was %s", value === std_table[11] ? "dropped" : "performed"));

    wait_feeder_idle(2 * FRAME_CYCLES);
    wait_maps_drained(DRAIN_LIMIT, "maps during control resets");
    quiet_end(500);
    expect_counters("ctrl_reset end", 2, 2, 0, 0, 0);
    expect_reg(ADDR_STATUS, 32'd0, "ctrl_reset STATUS at the end");
  endtask

  // TEST: REGISTERS
  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] busy_first;
    int frame_93;
    reset_all();

    // Reset values across the whole address space
    for (int a = 0; a < 256; a++) expect_reg(8'(a), reset_value(8'(a)), "reset value");

    // Read-only and unmapped addresses
    reg_wr(ADDR_ID, 32'hFFFF_FFFF);
    reg_wr(ADDR_STATE, 32'hFFFF_FFFF);
    for (int i = 0; i < 16; i++) reg_wr(ADDR_RECIP_ACTIVE + 8'(i), ~std_table[i]);
    reg_wr(8'h0B, 32'hFFFF_FFFF);
    reg_wr(8'h0F, 32'hFFFF_FFFF);
    reg_wr(8'h30, 32'hFFFF_FFFF);
    reg_wr(8'h80, 32'hFFFF_FFFF);
    reg_wr(8'hFF, 32'hFFFF_FFFF);
    for (int a = 0; a < 256; a++) expect_reg(8'(a), reset_value(8'(a)), "after writes to read-only and unmapped addresses");

    // Staging table is read-write
    for (int i = 0; i < 16; i++) reg_wr(ADDR_RECIP_STAGE + 8'(i), 32'hA5A5_0000 | 32'(i));
    for (int i = 0; i < 16; i++) expect_reg(ADDR_RECIP_STAGE + 8'(i), 32'hA5A5_0000 | 32'(i), "RECIP_STAGE write");
    write_stage_table(1'b0);
    expect_table(ADDR_RECIP_ACTIVE, 1'b0, "RECIP_ACTIVE after staging writes");

    // Beat with no frame open
    queue_txp_beat(1'b0, 90, txp_words[0]);
    wait_txp_taken(1, 200, "beat with no frame open");
    expect_reg(ADDR_TXP_DISCARD, 1, "TXP_DISCARD_COUNT after a beat with no frame open");
    reg_wr(ADDR_STATUS, ST_TXP_ALIGN);
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after a beat with no frame open");

    // A marker with ENABLE low starts no frame but becomes the last frame seen
    reg_wr(ADDR_CTRL, 32'd0);
    expect_reg(ADDR_CTRL, 32'd0, "CTRL after clearing ENABLE");
    void'(plan_samples(0, 80, 0, 100, 1));
    wait_feeder_idle(1000);
    expect_reg(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT after a marker with ENABLE low");
    expect_reg(ADDR_STATE, 32'd0, "STATE after a marker with ENABLE low");
    reg_wr(ADDR_CTRL, CTRL_ENABLE);
    expect_reg(ADDR_CTRL, CTRL_ENABLE, "CTRL after setting ENABLE");
    queue_txp_frame(0, 80, 0, SET_BEATS);
    wait_txp_taken(1 + SET_BEATS, 200, "set 0 of frame 80");
    repeat (20) @(negedge core_clk);
    expect_reg(ADDR_TXP_DISCARD, 2, "TXP_DISCARD_COUNT after set 0 of frame 80 behind frame 81");

    // Misplaced txp_sof at a set boundary, then after one beat
    queue_txp_beat(1'b1, 90, txp_words[0]);
    wait_txp_taken(2 + SET_BEATS, 200, "first marker beat of frame 90");
    expect_reg(ADDR_STATUS, ST_TXP_ALIGN, "STATUS after a txp_sof at a set boundary");
    expect_reg(ADDR_TXP_DISCARD, 2, "TXP_DISCARD_COUNT after a txp_sof at a set boundary");
    reg_wr(ADDR_STATUS, ST_TXP_ALIGN);
    queue_txp_frame(0, 90, 0, SET_BEATS);
    wait_txp_taken(2 + 2 * SET_BEATS, 200, "set 0 of frame 90");
    expect_reg(ADDR_TXP_DISCARD, 3, "TXP_DISCARD_COUNT after a txp_sof one beat into a set");
    expect_reg(ADDR_STATUS, ST_TXP_ALIGN, "STATUS after a txp_sof one beat into a set");

    // Early marker, then an overflow of frame 91 that has no index sets
    void'(plan_samples(0, 90, 0, 100, 1));
    void'(plan_idle(800));
    void'(plan_samples(1, 91, 0, 400, 1));
    wait_feeder_idle(2000);
    expect_reg(ADDR_STATUS, ST_TXP_ALIGN | ST_ABANDONED | ST_OVERFLOW, "STATUS after an early marker and an overflow");
    expect_counters("after an early marker and an overflow", 2, 0, 1, 1, 3);
    reg_rd(ADDR_BUSY_CYCLES, busy_first);
    if (busy_first == 0) fail_check("BUSY_CYCLES is 0 after a range job");

    // Close frame 90 on the port. Its sets are behind frame 92, the next one wanted.
    queue_txp_frame(0, 90, SET_BEATS, FRAME_BEATS - SET_BEATS, 1'b0);
    wait_txp_taken(2 + SET_BEATS + FRAME_BEATS, 2000, "rest of frame 90");
    repeat (50) @(negedge core_clk);
    expect_reg(ADDR_TXP_DISCARD, 3 + FRAME_BEATS / SET_BEATS - 1, "TXP_DISCARD_COUNT after the rest of frame 90");

    // Commit, lock, cancel
    expect_reg(ADDR_TABLE_COMMIT, 32'd0, "TABLE_COMMIT before a commit");
    reg_wr(ADDR_TABLE_COMMIT, COMMIT_SET);
    expect_reg(ADDR_TABLE_COMMIT, COMMIT_SET, "TABLE_COMMIT with a commit pending");
    reg_wr(ADDR_RECIP_STAGE, 32'hDEAD_BEEF);
    expect_reg(ADDR_RECIP_STAGE, std_table[0], "RECIP_STAGE entry 0 after a write while locked");
    reg_wr(ADDR_TABLE_COMMIT, COMMIT_SET);
    expect_reg(ADDR_TABLE_COMMIT, COMMIT_SET, "TABLE_COMMIT after a commit while pending");
    reg_wr(ADDR_TABLE_COMMIT, 32'd0);
    expect_reg(ADDR_TABLE_COMMIT, COMMIT_SET, "TABLE_COMMIT after writing 0");
    reg_wr(ADDR_TABLE_COMMIT, COMMIT_CANCEL);
    expect_reg(ADDR_TABLE_COMMIT, 32'd0, "TABLE_COMMIT after a cancel");
    reg_wr(ADDR_RECIP_STAGE, 32'h0BAD_0BAD);
    expect_reg(ADDR_RECIP_STAGE, 32'h0BAD_0BAD, "RECIP_STAGE entry 0 after a cancel");
    reg_wr(ADDR_RECIP_STAGE, std_table[0]);
    reg_wr(ADDR_TABLE_COMMIT, COMMIT_SET | COMMIT_CANCEL);
    expect_reg(ADDR_TABLE_COMMIT, 32'd0, "TABLE_COMMIT after commit and cancel together");
    reg_wr(ADDR_TABLE_COMMIT, COMMIT_SET);
    reg_wr(ADDR_TABLE_COMMIT, COMMIT_SET | COMMIT_CANCEL);
    expect_reg(ADDR_TABLE_COMMIT, 32'd0, "TABLE_COMMIT after commit and cancel with a commit pending");
    reg_wr(ADDR_TABLE_COMMIT, COMMIT_SET);
    expect_reg(ADDR_CTRL, CTRL_ENABLE, "CTRL with a commit pending");

    // Write one to clear, bit by bit
    value = ST_TXP_ALIGN | ST_ABANDONED | ST_OVERFLOW | ST_TABLE_LOCKED;
    expect_reg(ADDR_STATUS, value, "STATUS with four flags set");
    reg_wr(ADDR_STATUS, 32'd0);
    expect_reg(ADDR_STATUS, value, "STATUS after writing 0");
    reg_wr(ADDR_STATUS, ST_OVERFLOW);
    value &= ~ST_OVERFLOW;
    expect_reg(ADDR_STATUS, value, "STATUS after clearing OVERFLOW");
    reg_wr(ADDR_STATUS, ST_ABANDONED);
    value &= ~ST_ABANDONED;
    expect_reg(ADDR_STATUS, value, "STATUS after clearing ABANDONED");
    reg_wr(ADDR_STATUS, ST_TABLE_LOCKED);
    value &= ~ST_TABLE_LOCKED;
    expect_reg(ADDR_STATUS, value, "STATUS after clearing TABLE_LOCKED");
    reg_wr(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after writing all ones");

    // Counters clear on any write
    for (int a = ADDR_FRAME_COUNT; a <= ADDR_BUSY_CYCLES; a++) begin
      reg_wr(8'(a), $urandom | 32'h1);
      expect_reg(8'(a), 32'd0, $sformatf("counter %02h after a write", a));
    end

    // Frame 93 takes the pending commit, and ENABLE falls in mid-frame
    txp_gap_percent = 20;
    queue_txp_frame(3, 93);
    frame_93 = plan_frame(3, 93);
    expect_map(3);
    void'(plan_samples(4, 94, 0, 200, 1));
    wait_sample(frame_93, 1200);
    expect_reg(ADDR_STATE, STATE_FRAME_RUNNING | STATE_REGION_FILL, "STATE in mid-frame",
               STATE_FRAME_RUNNING | STATE_REGION_FILL);
    expect_reg(ADDR_TABLE_COMMIT, 32'd0, "TABLE_COMMIT after the commit landed");
    expect_table(ADDR_RECIP_ACTIVE, 1'b0, "RECIP_ACTIVE after committing the reset table");
    reg_rd(ADDR_BUSY_CYCLES, busy_first);
    repeat (2 * SAMPLE_PERIOD * 80) @(negedge core_clk);
    reg_rd(ADDR_BUSY_CYCLES, value);
    if (!(value > busy_first)) fail_check($sformatf("BUSY_CYCLES did not advance in mid-frame: %0d then %0d", busy_first, value));
    reg_wr(ADDR_CTRL, 32'd0);
    ready_forced_low = 1'b1;
    wait_feeder_idle(2 * FRAME_CYCLES);
    while (map_tvalid !== 1'b1) @(negedge core_clk);
    expect_reg(ADDR_STATE, STATE_MAP_SENDING, "STATE with a map stalled", STATE_MAP_SENDING);
    repeat (300) @(negedge core_clk);
    ready_forced_low = 1'b0;
    ready_low_percent = 10;
    wait_maps_drained(DRAIN_LIMIT, "map of the frame during which ENABLE fell");
    quiet_end(500);
    expect_reg(ADDR_STATE, 32'd0, "STATE when idle");
    expect_counters("after ENABLE fell in mid-frame", 1, 1, 0, 0, 0);
    reg_wr(ADDR_MAP_COUNT, 32'h5A5A_5A5A);
    expect_reg(ADDR_MAP_COUNT, 32'd0, "MAP_COUNT after a write");

    // Index set ahead of the waiting frame
    reg_wr(ADDR_CTRL, CTRL_ENABLE);
    queue_txp_frame(0, 96, 0, SET_BEATS);
    wait_txp_taken(txp_beats_taken + SET_BEATS, 200, "set 0 of frame 96");
    void'(plan_samples(0, 95, 0, 100, 1));
    wait_feeder_idle(1000);
    repeat (200) @(negedge core_clk);
    expect_reg(ADDR_STATUS, ST_NO_INDEX, "STATUS after a set ahead of the waiting frame");
    expect_counters("after a set ahead of the waiting frame", 2, 0, 0, 1, 0);
    reg_wr(ADDR_STATUS, ST_NO_INDEX);
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after clearing NO_INDEX");
  endtask

  // TEST: LATE INDEX SET
  task automatic test_late_index();
    int frame_100;
    int frame_101;
    int frame_103;
    int frame_105;
    int burst;
    int taken;
    longint due;
    reset_all();
    txp_gap_percent = 20;
    queue_txp_frame(5, 100, 0, FRAME_BEATS - SET_BEATS);
    frame_100 = plan_frame(5, 100);
    expect_map(5);
    frame_101 = plan_samples(6, 101, 0, 300);
    void'(plan_idle(3000));
    void'(plan_frame(7, 102));
    expect_map(7);

    wait_txp_taken(FRAME_BEATS - SET_BEATS, FRAME_CYCLES, "sets 0 to 30 of frame 100");
    txp_hold = 1'b1;
    queue_txp_frame(5, 100, FRAME_BEATS - SET_BEATS, SET_BEATS, 1'b0);
    queue_txp_frame(6, 101);
    queue_txp_frame(7, 102);

    // Set 31 arrives 800 cycles after the symbol it belongs to.
    wait_item_done(frame_100);
    due = item_last_cycle[frame_100] + 800;
    while (cycle < due) @(negedge core_clk);
    txp_hold = 1'b0;

    wait_item_done(frame_101);
    expect_reg(ADDR_STATUS, ST_OVERFLOW, "STATUS while frame 100 waits for its last set");
    wait_feeder_idle(2 * FRAME_CYCLES);
    wait_maps_drained(DRAIN_LIMIT, "maps around the late set");
    quiet_end(500);
    expect_counters("late_index end", 3, 2, 1, 0, FRAME_BEATS / SET_BEATS);
    expect_reg(ADDR_STATUS, ST_OVERFLOW, "late_index STATUS at the end");

    // BURST THAT FILLS THE FIFO EXACTLY
    // Frame 103's last symbol waits for its set while frame 104 bursts 32 samples, which leaves
    // 80 words in the FIFO and no overflow. Frame 104 goes on at the usual rate once the set is in.
    taken = txp_beats_taken;
    queue_txp_frame(3, 103, 0, FRAME_BEATS - SET_BEATS);
    frame_103 = plan_frame(3, 103);
    expect_map(3);
    burst = plan_samples(4, 104, 0, FILL_BURST, 1);
    void'(plan_idle(600));
    void'(plan_samples(4, 104, FILL_BURST, FRAME_SAMPLES - FILL_BURST, SAMPLE_PERIOD, 1'b0));
    expect_map(4);

    wait_txp_taken(taken + FRAME_BEATS - SET_BEATS, FRAME_CYCLES, "sets 0 to 30 of frame 103");
    txp_hold = 1'b1;
    queue_txp_frame(3, 103, FRAME_BEATS - SET_BEATS, SET_BEATS, 1'b0);
    queue_txp_frame(4, 104);
    wait_item_done(burst);
    if (item_last_cycle[burst] - item_last_cycle[frame_103] != FILL_BURST - 1 + SAMPLE_PERIOD)
      fail_check("bench timing: the fill burst did not follow frame 103");
    txp_hold = 1'b0;
    wait_feeder_idle(2 * FRAME_CYCLES);
    wait_maps_drained(DRAIN_LIMIT, "maps around a burst that fills the FIFO");
    expect_counters("after a burst that fills the FIFO", 5, 4, 1, 0, FRAME_BEATS / SET_BEATS);
    expect_reg(ADDR_STATUS, ST_OVERFLOW, "STATUS after a burst that fills the FIFO");
    reg_wr(ADDR_STATUS, ST_OVERFLOW);

    // BURST ONE SAMPLE PAST FULL
    // The same wait, with a burst one sample longer. Its last sample finds 80 words, one of them
    // still in flight, so it overflows and nothing of frame 106 may land on frame 105's symbol.
    taken = txp_beats_taken;
    queue_txp_frame(0, 105, 0, FRAME_BEATS - SET_BEATS);
    frame_105 = plan_frame(0, 105);
    expect_map(0);
    burst = plan_samples(1, 106, 0, FILL_BURST + 1, 1);

    wait_txp_taken(taken + FRAME_BEATS - SET_BEATS, FRAME_CYCLES, "sets 0 to 30 of frame 105");
    txp_hold = 1'b1;
    queue_txp_frame(0, 105, FRAME_BEATS - SET_BEATS, SET_BEATS, 1'b0);
    queue_txp_frame(1, 106);
    wait_item_done(burst);
    if (item_last_cycle[burst] - item_last_cycle[frame_105] != FILL_BURST + SAMPLE_PERIOD)
      fail_check("bench timing: the overflow burst did not follow frame 105");
    expect_reg(ADDR_STATUS, ST_OVERFLOW, "STATUS after a burst one sample past full");
    expect_reg(ADDR_OVERFLOW, 2, "OVERFLOW_COUNT after a burst one sample past full");
    txp_hold = 1'b0;

    // Frame 106's sets are behind frame 107, the next one wanted.
    wait_maps_drained(DRAIN_LIMIT, "map of the frame whose last symbol met the burst");
    wait_txp_taken(taken + 2 * FRAME_BEATS, 4000, "sets of frame 106");
    quiet_end(500);
    expect_counters("late_index end of bursts", 7, 5, 2, 0, 2 * FRAME_BEATS / SET_BEATS);
    expect_reg(ADDR_STATUS, ST_OVERFLOW, "STATUS at the end of the bursts");
  endtask

  // TEST: FRAME TAGS
  task automatic test_frame_tags();
    int second;
    int third;
    reset_all();
    // Full-rate mapper so that a stale frame is flushed well inside one symbol.
    txp_gap_percent = 0;
    // 32778 is 32768 after frame 10, so behind. 32777 is ahead of frame 12, and also of frame 10,
    // whose last job is still wanted when the set is first compared.
    queue_txp_frame(7, 32778);
    queue_txp_frame(0, 10);
    queue_txp_frame(2, 32777);
    void'(plan_frame(0, 10));
    expect_map(0);
    void'(plan_frame(1, 12));
    void'(plan_frame(2, 32777));
    expect_map(2);
    wait_feeder_idle(4 * FRAME_CYCLES);
    wait_maps_drained(DRAIN_LIMIT, "maps around the frame tags");
    quiet_end(500);
    expect_counters("frame_tags end", 3, 2, 0, 1, FRAME_BEATS / SET_BEATS);
    expect_reg(ADDR_STATUS, ST_NO_INDEX, "frame_tags STATUS at the end");

    // NEXT FRAME BEHIND THE SET IN USE
    // Frame 0 follows frame 24999 and then frame 0 again, each marker six cycles after the last
    // sample before it. The mapper runs ahead, so the next frame's set 0 is in the buffer while
    // the last symbol's set is in use. That set 0 is behind the job, but it is not the oldest
    // until the reciprocal pass ends, and the running frame wants it then.
    core_reset_pulse(10);
    repeat (4) @(negedge core_clk);
    queue_txp_frame(4, 24999);
    queue_txp_frame(5, 0);
    queue_txp_frame(6, 0);
    void'(plan_frame(4, 24999));
    expect_map(4);
    second = plan_frame(5, 0);
    expect_map(5);
    third = plan_frame(6, 0);
    expect_map(6);

    // Counts in each frame 0
    wait_sample(second, 600);
    expect_counters("in frame 0 after frame 24999", 2, -1, 0, 0, 0);
    expect_reg(ADDR_STATUS, 32'd0, "STATUS in frame 0 after frame 24999");
    wait_sample(third, 600);
    expect_counters("in frame 0 after frame 0", 3, -1, 0, 0, 0);
    expect_reg(ADDR_STATUS, 32'd0, "STATUS in frame 0 after frame 0");

    // Three maps
    wait_feeder_idle(3 * FRAME_CYCLES);
    wait_maps_drained(DRAIN_LIMIT, "maps of frames that follow a frame ahead of them");
    quiet_end(500);
    expect_counters("frame_tags end of the frames behind", 3, 3, 0, 0, 0);
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after the frames behind");
  endtask

  // RUN
  function automatic longint watchdog_cycles(input string name);
    case (name)
      "workload":   return 120000;
      "single":     return 40000;
      "early_sof":  return 80000;
      "overflow":   return 80000;
      "txp_align":  return 100000;
      "stall":      return 110000;
      "table":      return 180000;
      "core_reset": return 190000;
      "ctrl_reset": return 70000;
      "regs":       return 80000;
      "late_index": return 130000;
      "frame_tags": return 160000;
      default:      return 1000;
    endcase
  endfunction

  initial begin : main
    real period;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period) || period <= 0.0) period = 8.33;
    load_vectors();
    fork
      begin
        #(watchdog_cycles(test_name) * period);
        fatal_check($sformatf("watchdog after %0d core cycles", watchdog_cycles(test_name)));
      end
    join_none
    info($sformatf("test %s, core_clk %.3f ns", test_name, period));
    case (test_name)
      "workload":   test_workload();
      "single":     test_single();
      "early_sof":  test_early_sof();
      "overflow":   test_overflow();
      "txp_align":  test_txp_align();
      "stall":      test_stall();
      "table":      test_table();
      "core_reset": test_core_reset();
      "ctrl_reset": test_ctrl_reset();
      "regs":       test_regs();
      "late_index": test_late_index();
      "frame_tags": test_frame_tags();
      default:      fail_check({"unknown test ", test_name});
    endcase
    if (expected_maps.size() != 0) fail_check($sformatf("%0d expected maps never arrived", expected_maps.size()));
    info($sformatf("%0d maps received, %0d core cycles", maps_received, cycle));
    end_run();
  end

endmodule
