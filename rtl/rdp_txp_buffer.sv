// Transmit index buffer of two tagged symbol sets.
module rdp_txp_buffer #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  txp_valid,
  input  logic                  txp_sof,
  input  logic [15:0]           txp_frame,
  input  logic [31:0]           txp_data,
  output logic                  txp_ready,

  input  logic                  sym_valid,
  input  logic [15:0]           sym_frame,
  input  logic [4:0]            sym_symbol,
  input  logic                  pop,
  input  logic                  frame_running,
  input  logic [15:0]           run_frame,
  input  logic [4:0]            run_symbol,
  input  logic                  last_marker_valid,
  input  logic [15:0]           last_marker_frame,
  input  logic                  job_valid,
  input  logic [15:0]           job_frame,
  input  logic [4:0]            job_symbol,

  output logic                  set_ready,
  input  logic                  set_release,
  input  logic                  idx_rd_en,
  input  logic [LANES-1:0][5:0] idx_rd_sub,
  output logic [LANES-1:0][3:0] idx_rd_data,

  output logic                  drop_waiting,
  output logic [15:0]           drop_frame,
  output logic                  ev_txp_align,
  output logic                  ev_txp_discard,
  output logic                  ev_set_discard,
  output logic                  ev_no_index
);

  // SET QUEUE
  // Sets leave in order. The oldest can be in use by a reciprocal pass; the
  // next one then waits and is only checked for the set of the waiting symbol.
  logic         head;           // slot of the oldest set
  logic [1:0]   count;          // sets held, the newest may be partial
  logic         filling;        // newest set still receiving beats
  logic         in_use;
  logic [15:0]  tag_frame [2];
  logic [4:0]   tag_symbol [2];
  logic [255:0] indices [2];

  // PORT FRAME STATE
  logic        open;
  logic        done;            // all 256 beats of the open frame taken
  logic [7:0]  beat;            // next beat of the open frame
  logic [15:0] open_frame;

  logic beat_take;
  logic misplaced;
  logic partial_drop;
  logic continue_beat;
  logic late_beat;
  logic orphan_beat;
  logic new_set;
  logic store;
  logic [7:0]  store_beat;
  logic [15:0] store_frame;
  logic slot_new;
  logic slot_store;

  assign beat_take = txp_valid & txp_ready;
  assign misplaced = beat_take & txp_sof & open & ~done;
  assign partial_drop = misplaced & filling;
  assign continue_beat = beat_take & ~txp_sof & open & ~done;
  assign late_beat = beat_take & ~txp_sof & open & done;
  assign orphan_beat = beat_take & ~txp_sof & ~open;
  assign store = (beat_take & txp_sof) | continue_beat;
  assign store_beat = txp_sof ? 8'd0 : beat;
  assign store_frame = txp_sof ? txp_frame : open_frame;

  // A set boundary takes a new slot, and a misplaced marker reuses the slot
  // of the partial set it drops.
  assign new_set = store & (store_beat[2:0] == 3'd0) & ~partial_drop;
  assign slot_new = head ^ count[0];
  assign slot_store = new_set ? slot_new : head ^ count[0] ^ 1'b1;

  // WANTED POSITION
  // The job in the engine comes first, from the start of its load until its
  // reciprocal pass ends. It has its set, so only a waiting FIFO head can
  // have its frame dropped.
  logic        wanted_valid;
  logic [15:0] wanted_frame;
  logic [4:0]  wanted_symbol;
  logic        waiting;
  logic        after_marker_valid;
  logic [15:0] after_marker;

  // The frame after the last marker is registered, and its valid with it, so
  // the two change in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_marker_valid <= 1'b0;
      after_marker <= '0;
    end else begin
      after_marker_valid <= last_marker_valid;
      after_marker <= last_marker_frame + 16'd1;
    end
  end

  always_comb begin
    if (job_valid) begin
      wanted_frame = job_frame;
      wanted_symbol = job_symbol;
    end else if (sym_valid) begin
      wanted_frame = sym_frame;
      wanted_symbol = sym_symbol;
    end else if (frame_running) begin
      wanted_frame = run_frame;
      wanted_symbol = run_symbol;
    end else begin
      wanted_frame = after_marker;
      wanted_symbol = '0;
    end
  end

  assign wanted_valid = job_valid | sym_valid | frame_running | after_marker_valid;
  assign waiting = ~job_valid & sym_valid;

  // TAG COMPARE
  // Frames compare modulo 65536, behind when the difference has its top bit set.
  // While the oldest set is in use, the wanted position is its own tag, and the
  // set behind it is compared only once the oldest is freed.
  logic        cand;
  logic        cand_valid;
  logic [15:0] frame_diff;
  logic        same_frame;
  logic        behind;
  logic        equal;
  logic        ahead;
  logic        head_equal;
  logic        discard;
  logic        drop;

  assign cand = head ^ in_use;
  assign cand_valid = (count > {1'b0, in_use}) & ~(filling & (count == {1'b0, in_use} + 2'd1));
  assign frame_diff = tag_frame[cand] - wanted_frame;
  assign same_frame = frame_diff == 16'd0;
  assign behind = frame_diff[15] | (same_frame & (tag_symbol[cand] < wanted_symbol));
  assign equal = same_frame & (tag_symbol[cand] == wanted_symbol);
  assign ahead = ~behind & ~equal;
  assign head_equal = (tag_frame[cand] == sym_frame) & (tag_symbol[cand] == sym_symbol);
  assign discard = wanted_valid & cand_valid & behind & ~in_use;
  assign drop = waiting & cand_valid & ahead & ~drop_waiting;

  // QUEUE UPDATE
  // The set of the job is taken at the pop that ends its load and stays in
  // use until its release, so it is never compared or discarded meanwhile.
  logic release_head;
  logic take;
  logic remove_head;
  logic [1:0] count_next;
  logic filling_next;
  logic set_full;

  assign release_head = set_release & in_use;
  assign take = pop & job_valid & cand_valid & equal & ~in_use;
  assign remove_head = release_head | discard;
  assign count_next = count + {1'b0, new_set} - {1'b0, discard} - {1'b0, release_head};
  assign set_full = store & (store_beat[2:0] == 3'd7);
  assign filling_next = (filling | new_set) & ~set_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 1'b0;
      count <= '0;
      filling <= 1'b0;
      in_use <= 1'b0;
    end else begin
      head <= head ^ remove_head;
      count <= count_next;
      filling <= filling_next;
      in_use <= (in_use & ~release_head) | take;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_frame[s] <= '0;
        tag_symbol[s] <= '0;
      end else if (store & (store_beat[2:0] == 3'd0) & (slot_store == 1'(s))) begin
        tag_frame[s] <= store_frame;
        tag_symbol[s] <= store_beat[7:3];
      end
    end

    for (genvar w = 0; w < 8; w++) begin : g_word
      always_ff @(posedge clk) begin
        if (store & (store_beat[2:0] == 3'(w)) & (slot_store == 1'(s))) begin
          indices[s][32*w +: 32] <= txp_data;
        end
      end
    end
  end

  // PORT FRAME UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      done <= 1'b0;
      beat <= '0;
      open_frame <= '0;
    end else if (beat_take & txp_sof) begin
      open <= 1'b1;
      done <= 1'b0;
      beat <= 8'd1;
      open_frame <= txp_frame;
    end else if (continue_beat) begin
      beat <= beat + 8'd1;
      done <= beat == 8'd255;
    end
  end

  // The port is ready when a beat can never need a slot that is not there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txp_ready <= 1'b0;
    end else begin
      txp_ready <= filling_next | (count_next != 2'd2);
    end
  end

  // CONSUMER OUTPUTS
  logic ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      drop_waiting <= 1'b0;
      drop_frame <= '0;
    end else begin
      ready_q <= sym_valid & cand_valid & head_equal;
      drop_waiting <= drop;
      drop_frame <= sym_frame;
    end
  end

  assign set_ready = ready_q & sym_valid;

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_txp_align <= 1'b0;
      ev_txp_discard <= 1'b0;
      ev_set_discard <= 1'b0;
    end else begin
      ev_txp_align <= misplaced | late_beat;
      ev_txp_discard <= partial_drop | late_beat | orphan_beat;
      ev_set_discard <= discard;
    end
  end

  assign ev_no_index = drop_waiting;

  // INDEX READ
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_ff @(posedge clk) begin
      if (idx_rd_en) begin
        idx_rd_data[l] <= indices[head][4*idx_rd_sub[l] +: 4];
      end
    end
  end

endmodule
