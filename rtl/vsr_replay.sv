module vsr_replay
  import vsr_pkg::*;
#(
  parameter int PRIMS = 1024
) (
  input  logic         gpu_clk,
  input  logic         gpu_reset,
  input  logic         scan_en,
  input  logic         link_run,

  input  logic         rq_valid,
  input  logic [39:0]  rq_addr,
  input  logic [39:0]  rq_attr,
  input  logic [3:0]   rq_epoch,
  output logic         rq_pop,

  input  logic [39:0]  lock_addr,
  input  logic [3:0]   lock_epoch,
  output logic         lock_running,
  input  logic [3:0]   resolved_count,
  output logic         replay_idle,
  output logic         replay_busy,
  output logic         err_replay,

  output logic         ar_push,
  output logic [37:0]  ar_data,
  input  logic         ar_full,
  output logic         r_pop,
  input  logic [130:0] r_data,
  input  logic         r_empty,

  output logic         shd_valid,
  input  logic         shd_ready,
  output logic [95:0]  shd_data,
  output logic         shd_kind,
  output logic         shd_last,
  output logic         shd_abort
);

  // A tile has 1,024 samples, so at most 1,024 primitives are visible and a
  // record fits in 8 KB at every PRIMS.
  localparam int ALIGN_BITS = 13;
  localparam int VISIBLE_MAX = (PRIMS < 1024) ? PRIMS : 1024;
  localparam int BITMAP_BEATS = PRIMS / 128;
  localparam int BITMAP_BURSTS = PRIMS / 512;
  localparam int BEAT_BITS = $clog2(BITMAP_BEATS);
  localparam int PRIM_BITS = $clog2(VISIBLE_MAX) + 1;
  localparam int RANK_WORD_BITS = $clog2(PRIMS / 64);
  localparam int LIST_BITS = $clog2(VISIBLE_MAX / 4) + 1;
  localparam int INDEX_BURSTS = INDEX_BEATS / 4;
  localparam int CREDITS = 16;

  // At 2,048 the rank lookups take one more stage (the registered word
  // select), and the skid FIFO one more entry, so that a beat is still
  // emitted every cycle while the shader is ready.
  localparam bit SELECT_STAGE = PRIMS > 1024;
  localparam int SKID_DEPTH = SELECT_STAGE ? 5 : 4;
  localparam int SKID_BITS = $clog2(SKID_DEPTH);

  // read classes, in the order a record is read
  localparam logic [2:0] CLASS_DESC = 3'd0;
  localparam logic [2:0] CLASS_BITMAP = 3'd1;
  localparam logic [2:0] CLASS_LIST = 3'd2;
  localparam logic [2:0] CLASS_ATTR = 3'd3;
  localparam logic [2:0] CLASS_INDEX = 3'd4;

  typedef enum logic [2:0] {
    ISSUE_DESC,
    ISSUE_BITMAP,
    ISSUE_WAIT,
    ISSUE_LIST,
    ISSUE_INDEX,
    ISSUE_DONE
  } issue_state_t;

  // command
  logic                  cmd_active;
  logic                  cmd_active_next;
  logic [39:ALIGN_BITS]  cmd_addr;
  logic [39:6]           cmd_attr;
  logic [3:0]            cmd_epoch;
  logic                  fence_open;
  logic                  start;
  logic                  finish;

  assign fence_open = 4'(resolved_count - rq_epoch) < 4'd8;
  assign start = rq_valid && !cmd_active && link_run && fence_open && !gpu_reset;
  assign rq_pop = start;

  logic cmd_clk;

  vsr_clock_gate u_cmd_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_addr <= rq_addr[39:ALIGN_BITS];
    cmd_attr <= rq_attr[39:6];
    cmd_epoch <= rq_epoch;
  end

  assign cmd_active_next = start || (cmd_active && !finish);

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset) begin
      cmd_active <= 1'b0;
    end else begin
      cmd_active <= cmd_active_next;
    end
  end

  // descriptor
  logic                  desc_done;
  logic [PRIM_BITS-1:0]  attr_left;
  logic [LIST_BITS-1:0]  list_left;

  // abort state
  logic aborting;
  logic abort_sent;
  logic abort_set;
  logic reads_received;

  // credits and read tags
  logic [4:0] outstanding;
  logic [4:0] outstanding_next;
  logic [3:0] tag_write;
  logic [3:0] tag_read;
  logic [2:0] tag_class [CREDITS];
  logic [1:0] tag_length [CREDITS];
  logic [1:0] burst_beat;
  logic       burst_end;

  // read request register
  logic                 slot_valid;
  logic                 slot_valid_next;
  logic [2:0]           slot_class;
  logic [39:4]          slot_addr;
  logic [1:0]           slot_length;
  logic                 slot_load;
  logic [2:0]           next_class;
  logic [39:4]          next_addr;
  logic [1:0]           next_length;
  logic                 credit_ok;

  // issue sequence
  issue_state_t          issue_state;
  logic [4:0]            burst_count;
  logic [LIST_BITS-1:0]  list_offset;
  logic [1:0]            attr_word;
  logic [2:0]            list_length;
  logic                  list_room;
  logic                  issue_list;
  logic                  issue_attr;
  logic                  attr_pending;
  logic                  id_last;

  // identifier buffer
  logic [3:0]   id_write;
  logic [3:0]   id_read;
  logic [3:0]   id_reserve;
  logic [127:0] id_entry [8];
  logic [31:0]  id_head;
  logic [31:0]  head_id;
  logic [16:0]  head_low;
  logic [15:0]  head_high;
  logic         id_seen;
  logic         id_added;
  logic         id_ready;
  logic [39:6]  attr_next;

  // beat register after the read FIFO
  logic         beat_valid;
  logic         beat_valid_next;
  logic [2:0]   beat_class;
  logic         beat_error;
  logic [127:0] beat_data;
  logic         beat_use;
  logic         beat_take;
  logic         beat_free;
  logic         desc_bad;
  logic         spare_valid;
  logic         spare_valid_next;
  logic [2:0]   spare_class;
  logic         spare_error;
  logic [127:0] spare_data;
  logic [2:0]   pop_class;
  logic         pop_error;
  logic         head_load;
  logic         spare_load;

  // gearbox
  logic [31:0]  gear_word [6];
  logic [2:0]   gear_fill;
  logic [2:0]   gear_rest;
  logic         gear_kind;
  logic         gear_emit;
  logic         gear_accept;
  logic [6:0]   index_emitted;
  logic         emit_last;
  logic         abort_emit;
  logic         can_emit;

  // rank and output pipeline
  logic [BEAT_BITS-1:0] bitmap_beat;
  logic                 rank_load;
  logic                 rank_busy;
  logic [95:0]          rank_entry;
  logic [6:0]           index_popped;
  logic [2:0]           in_flight;
  logic [2:0]           in_flight_next;
  logic                 shd_valid_q;
  logic                 shd_valid_next;
  logic                 rank_busy_next;

  // command end
  assign finish = cmd_active
               && ((gear_emit && emit_last)
                || (aborting && abort_sent && outstanding == 5'd0 && !beat_valid && !spare_valid));

  // interlock query
  logic lock_match;
  logic lock_older;

  assign lock_match = cmd_addr == lock_addr[39:ALIGN_BITS];
  assign lock_older = 4'(lock_epoch - cmd_epoch) < 4'd8;
  assign lock_running = cmd_active && !reads_received && lock_match && lock_older;

  // abort
  // A fabric reset after the last record beat has been popped leaves the
  // tile complete, because every beat it still needs is already on chip.
  assign abort_set = cmd_active
                  && !aborting
                  && ((beat_valid && beat_error) || desc_bad || (!link_run && !reads_received));

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset) begin
      aborting <= 1'b0;
      abort_sent <= 1'b0;
      err_replay <= 1'b0;
    end else begin
      err_replay <= abort_set;
      if (start) begin
        aborting <= 1'b0;
        abort_sent <= 1'b0;
      end else begin
        if (abort_set) begin
          aborting <= 1'b1;
        end
        if (abort_emit) begin
          abort_sent <= 1'b1;
        end
      end
    end
  end

  // read request selection
  assign list_length = (list_left >= LIST_BITS'(4)) ? 3'd4 : 3'(list_left);
  assign list_room = 4'(id_reserve - id_read) + {1'b0, list_length} <= 4'd8;
  assign issue_attr = !issue_list && id_ready && attr_pending;

  // copies taken a cycle or more after their inputs run only while a command
  // is active; they would otherwise settle after the root gate has closed
  logic address_clk;

  vsr_clock_gate u_address_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (cmd_active || start),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  // issue decisions, one cycle ahead
  // Their inputs change only on a load, and a load always leaves the request
  // register full for the next cycle, so the registered copies are current
  // whenever they are used.
  always_ff @(posedge address_clk) begin
    issue_list <= list_left != '0 && list_room;
    attr_pending <= attr_left != '0;
    id_last <= attr_word == 2'd3 || attr_left == PRIM_BITS'(1);
  end

  assign id_head = id_entry[id_read[2:0]][32*attr_word +: 32];

  // attribute address: select, low half, high half
  // The address trails the buffer by three cycles, so an attribute read
  // waits until three cycles have passed without a load.
  always_ff @(posedge address_clk) begin
    head_id <= id_head;
    head_low <= {1'b0, cmd_attr[21:6]} + {1'b0, head_id[15:0]};
    head_high <= head_id[31:16];
    attr_next <= {cmd_attr[39:22] + {2'd0, head_high} + {17'd0, head_low[16]}, head_low[15:0]};
  end

  always_ff @(posedge address_clk) begin
    if (gpu_reset || start) begin
      id_seen <= 1'b0;
      id_added <= 1'b0;
      id_ready <= 1'b0;
    end else begin
      id_seen <= id_write != id_read && !slot_load;
      id_added <= id_seen && !slot_load;
      id_ready <= id_added && !slot_load;
    end
  end

  always_comb begin
    next_class = CLASS_DESC;
    next_addr = {cmd_addr, (ALIGN_BITS-4)'(0)};
    next_length = 2'd0;
    slot_load = 1'b0;
    case (issue_state)
      ISSUE_DESC: begin
        slot_load = 1'b1;
      end
      ISSUE_BITMAP: begin
        next_class = CLASS_BITMAP;
        next_addr = {cmd_addr, (ALIGN_BITS-4)'(OFFSET_BITMAP / 16 + 4 * burst_count)};
        next_length = 2'd3;
        slot_load = 1'b1;
      end
      ISSUE_LIST: begin
        if (issue_list) begin
          next_class = CLASS_LIST;
          next_addr = {cmd_addr, (ALIGN_BITS-4)'(OFFSET_LIST / 16) + (ALIGN_BITS-4)'(list_offset)};
          next_length = 2'(list_length - 3'd1);
          slot_load = 1'b1;
        end else if (issue_attr) begin
          next_class = CLASS_ATTR;
          next_addr = {attr_next, 2'd0};
          next_length = 2'd2;
          slot_load = 1'b1;
        end
      end
      ISSUE_INDEX: begin
        next_class = CLASS_INDEX;
        next_addr = {cmd_addr, (ALIGN_BITS-4)'(OFFSET_INDEX / 16 + 4 * burst_count)};
        next_length = 2'd3;
        slot_load = 1'b1;
      end
      default: begin
      end
    endcase
    if (!cmd_active || aborting || slot_valid) begin
      slot_load = 1'b0;
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset) begin
      issue_state <= ISSUE_DONE;
      burst_count <= 5'd0;
      list_offset <= '0;
      attr_word <= 2'd0;
      id_reserve <= 4'd0;
      id_read <= 4'd0;
    end else if (start) begin
      issue_state <= ISSUE_DESC;
      burst_count <= 5'd0;
      list_offset <= '0;
      attr_word <= 2'd0;
      id_reserve <= 4'd0;
      id_read <= 4'd0;
    end else begin
      case (issue_state)
        ISSUE_DESC: begin
          if (slot_load) begin
            issue_state <= ISSUE_BITMAP;
          end
        end
        ISSUE_BITMAP: begin
          if (slot_load) begin
            burst_count <= burst_count + 5'd1;
            if (burst_count == 5'(BITMAP_BURSTS - 1)) begin
              burst_count <= 5'd0;
              issue_state <= ISSUE_WAIT;
            end
          end
        end
        ISSUE_WAIT: begin
          if (desc_done && attr_left == '0) begin
            issue_state <= ISSUE_INDEX;
          end else if (desc_done) begin
            issue_state <= ISSUE_LIST;
          end
        end
        ISSUE_LIST: begin
          if (!attr_pending) begin
            issue_state <= ISSUE_INDEX;
          end else if (slot_load && issue_list) begin
            list_offset <= list_offset + LIST_BITS'(list_length);
            id_reserve <= id_reserve + 4'(list_length);
          end else if (slot_load) begin
            attr_word <= attr_word + 2'd1;
            if (id_last) begin
              id_read <= id_read + 4'd1;
            end
          end
        end
        ISSUE_INDEX: begin
          if (slot_load) begin
            burst_count <= burst_count + 5'd1;
            if (burst_count == 5'(INDEX_BURSTS - 1)) begin
              issue_state <= ISSUE_DONE;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // request register and credits
  assign credit_ok = 6'(outstanding) + 6'(slot_length) < 6'(CREDITS);
  assign ar_push = slot_valid && !ar_full && credit_ok && link_run;
  assign ar_data = {slot_addr, slot_length};

  assign slot_valid_next = slot_load || (slot_valid && !(ar_push || aborting));

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  logic slot_clk;

  vsr_clock_gate u_slot_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (slot_load) begin
      slot_class <= next_class;
      slot_addr <= next_addr;
      slot_length <= next_length;
    end
  end

  assign outstanding_next = outstanding + (ar_push ? 5'(slot_length) + 5'd1 : 5'd0) - {4'd0, r_pop};

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset || !link_run) begin
      outstanding <= 5'd0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // read tags, one per issued burst
  logic tag_clk;

  vsr_clock_gate u_tag_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (ar_push),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (ar_push) begin
      tag_class[tag_write] <= slot_class;
      tag_length[tag_write] <= slot_length;
    end
  end

  assign burst_end = burst_beat == tag_length[tag_read];

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset || !link_run) begin
      tag_write <= 4'd0;
      tag_read <= 4'd0;
      burst_beat <= 2'd0;
    end else begin
      if (ar_push) begin
        tag_write <= tag_write + 4'd1;
      end
      if (r_pop) begin
        burst_beat <= burst_end ? 2'd0 : burst_beat + 2'd1;
        if (burst_end) begin
          tag_read <= tag_read + 4'd1;
        end
      end
    end
  end

  // read FIFO pop
  // The pop depends on the spare register alone, so it is settled early in
  // the cycle. While aborting every beat is popped and dropped, so the
  // credits of the voided reads come back.
  assign r_pop = link_run && !r_empty && cmd_active && !spare_valid;
  assign pop_class = tag_class[tag_read];
  assign pop_error = !r_data[130] || r_data[129:128] != RESP_OKAY;

  assign beat_use = beat_valid && !beat_error && !aborting;
  assign beat_take = (beat_class != CLASS_ATTR && beat_class != CLASS_INDEX) || gear_accept;
  assign beat_free = !beat_valid || aborting || beat_error || beat_take;
  assign head_load = beat_free && (spare_valid || r_pop);
  assign spare_load = r_pop && !beat_free;

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset || start) begin
      index_popped <= 7'd0;
      reads_received <= 1'b0;
    end else if (r_pop && pop_class == CLASS_INDEX) begin
      index_popped <= index_popped + 7'd1;
      if (index_popped == 7'(INDEX_BEATS - 1)) begin
        reads_received <= 1'b1;
      end
    end
  end

  logic beat_clk;
  logic spare_clk;

  vsr_clock_gate u_beat_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  vsr_clock_gate u_spare_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (spare_valid) begin
      beat_class <= spare_class;
      beat_error <= spare_error;
      beat_data <= spare_data;
    end else begin
      beat_class <= pop_class;
      beat_error <= pop_error;
      beat_data <= r_data[127:0];
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_class <= pop_class;
    spare_error <= pop_error;
    spare_data <= r_data[127:0];
  end

  assign beat_valid_next = head_load || (beat_valid && !beat_free);
  assign spare_valid_next = spare_load || (spare_valid && !beat_free);

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset) begin
      beat_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // descriptor check
  logic [31:0] desc_count;

  assign desc_count = beat_data[63:32];
  assign desc_bad = beat_use
                 && beat_class == CLASS_DESC
                 && (!beat_data[64 + ST_COMPLETE] || beat_data[64 + ST_ABORTED] || desc_count > 32'(VISIBLE_MAX));

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset || start) begin
      desc_done <= 1'b0;
    end else if (beat_use && beat_class == CLASS_DESC && !desc_bad) begin
      desc_done <= 1'b1;
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (beat_use && beat_class == CLASS_DESC) begin
      attr_left <= desc_count[PRIM_BITS-1:0];
      list_left <= LIST_BITS'((desc_count[PRIM_BITS-1:0] + PRIM_BITS'(3)) >> 2);
    end else if (slot_load && issue_state == ISSUE_LIST && issue_list) begin
      list_left <= list_left - LIST_BITS'(list_length);
    end else if (slot_load && issue_state == ISSUE_LIST) begin
      attr_left <= attr_left - 1'b1;
    end
  end

  // visible identifiers
  always_ff @(posedge gpu_clk) begin
    if (gpu_reset || start) begin
      id_write <= 4'd0;
    end else if (beat_use && beat_class == CLASS_LIST) begin
      id_write <= id_write + 4'd1;
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_id
    logic         id_clk;
    logic [127:0] entry;

    vsr_clock_gate u_id_gate (
      .clk         (gpu_clk),
      .reset       (gpu_reset),
      .enable      (beat_use && beat_class == CLASS_LIST && id_write[2:0] == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (id_clk)
    );

    always_ff @(posedge id_clk) begin
      entry <= beat_data;
    end

    assign id_entry[e] = entry;
  end

  // bitmap load
  assign rank_load = beat_use && beat_class == CLASS_BITMAP;

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset || start) begin
      bitmap_beat <= '0;
    end else if (rank_load) begin
      bitmap_beat <= bitmap_beat + 1'b1;
    end
  end

  // gearbox, four words in and three out
  assign can_emit = in_flight < 3'(SKID_DEPTH);
  assign gear_emit = cmd_active
                  && !aborting
                  && gear_fill >= 3'd3
                  && can_emit
                  && (!gear_kind || !rank_busy);
  assign gear_rest = gear_emit ? gear_fill - 3'd3 : gear_fill;
  assign gear_accept = beat_use
                    && (beat_class == CLASS_ATTR || beat_class == CLASS_INDEX)
                    && gear_rest <= 3'd2;
  assign abort_emit = aborting && !abort_sent && can_emit;
  assign emit_last = gear_kind && index_emitted == 7'(SHADER_INDEX_BEATS - 1);

  logic gear_clk;

  vsr_clock_gate u_gear_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (gear_emit || gear_accept),
    .test_enable (scan_en),
    .gated_clk   (gear_clk)
  );

  logic [31:0] gear_next [6];

  for (genvar p = 0; p < 6; p++) begin : g_gear
    logic [31:0] shifted;
    logic [2:0]  offset;
    logic        fresh;

    assign offset = 3'(p) - gear_rest;
    assign fresh = gear_accept && 3'(p) >= gear_rest && offset < 3'd4;

    if (p < 3) begin : g_shift
      assign shifted = gear_emit ? gear_word[p+3] : gear_word[p];
    end else begin : g_hold
      assign shifted = gear_word[p];
    end

    assign gear_next[p] = fresh ? beat_data[32*offset[1:0] +: 32] : shifted;

    always_ff @(posedge gear_clk) begin
      gear_word[p] <= gear_next[p];
    end
  end

  // Word-select copies of the emitted tags. Each tag's word field selects one
  // of the bitmap words for 64 mask bits and a prefix in its rank lane; from
  // the gear word itself that was about 100 loads a bit behind two buffers,
  // the slowest gpu_clk path of the first closure run. Two copies a lane
  // (low and high half of the word) load the same value as the gear word on
  // the same clock, so they always equal its word field; keep stops synthesis
  // from merging them back into the gear word.
  logic [95:0] gear_tag_next;
  logic [2*8*RANK_WORD_BITS-1:0] gear_select;

  assign gear_tag_next = {gear_next[2], gear_next[1], gear_next[0]};

  for (genvar l = 0; l < 8; l++) begin : g_select
    for (genvar c = 0; c < 2; c++) begin : g_copy
      (* keep *)
      always_ff @(posedge gear_clk) begin
        gear_select[RANK_WORD_BITS*(2*l+c) +: RANK_WORD_BITS] <= gear_tag_next[12*l+6 +: RANK_WORD_BITS];
      end
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (gear_accept) begin
      gear_kind <= beat_class == CLASS_INDEX;
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset || aborting) begin
      gear_fill <= 3'd0;
    end else begin
      gear_fill <= gear_rest + (gear_accept ? 3'd4 : 3'd0);
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset || start) begin
      index_emitted <= 7'd0;
    end else if (gear_emit && gear_kind) begin
      index_emitted <= index_emitted + 7'd1;
    end
  end

  // rank lookups
  logic        lookup_valid;
  logic        lookup_kind;
  logic        lookup_last;
  logic        lookup_abort;
  logic [95:0] lookup_attr;
  logic        sum_valid;
  logic        sum_kind;
  logic        sum_last;
  logic        sum_abort;
  logic [95:0] sum_attr;
  logic [95:0] sum_data;
  logic [95:0] pixel_order;

  vsr_rank #(.PRIMS(PRIMS)) u_rank (
    .gpu_clk      (gpu_clk),
    .gpu_reset    (gpu_reset),
    .scan_en      (scan_en),
    .load_valid   (rank_load),
    .load_beat    (bitmap_beat),
    .load_data    (beat_data),
    .busy         (rank_busy),
    .busy_next    (rank_busy_next),
    .lookup_en    (gear_emit && gear_kind),
    .sum_en       (lookup_valid && lookup_kind),
    .lookup_tag   ({gear_word[2], gear_word[1], gear_word[0]}),
    .lookup_select(gear_select),
    .lookup_entry (rank_entry)
  );

  // beat control and attribute data beside the rank stages
  // The branches at 512 keep the statements of the last signed-off release,
  // so that the base synthesizes to the same netlist. At 2,048 the attribute
  // data takes its extra stage after lookup_attr, in held_attr.
  if (SELECT_STAGE) begin : g_select_stage
    logic select_valid;
    logic select_kind;
    logic select_last;
    logic select_abort;

    always_ff @(posedge gpu_clk) begin
      if (gpu_reset) begin
        select_valid <= 1'b0;
        lookup_valid <= 1'b0;
        sum_valid <= 1'b0;
      end else begin
        select_valid <= gear_emit || abort_emit;
        lookup_valid <= select_valid;
        sum_valid <= lookup_valid;
      end
    end

    always_ff @(posedge gpu_clk) begin
      if (gear_emit || abort_emit) begin
        select_kind <= gear_kind || abort_emit;
        select_last <= emit_last || abort_emit;
        select_abort <= abort_emit;
      end
      if (select_valid) begin
        lookup_kind <= select_kind;
        lookup_last <= select_last;
        lookup_abort <= select_abort;
      end
      if (lookup_valid) begin
        sum_kind <= lookup_kind;
        sum_last <= lookup_last;
        sum_abort <= lookup_abort;
      end
    end
  end else begin : g_select_bypass
    always_ff @(posedge gpu_clk) begin
      if (gpu_reset) begin
        lookup_valid <= 1'b0;
        sum_valid <= 1'b0;
      end else begin
        lookup_valid <= gear_emit || abort_emit;
        sum_valid <= lookup_valid;
      end
    end

    always_ff @(posedge gpu_clk) begin
      if (gear_emit || abort_emit) begin
        lookup_kind <= gear_kind || abort_emit;
        lookup_last <= emit_last || abort_emit;
        lookup_abort <= abort_emit;
      end
      if (lookup_valid) begin
        sum_kind <= lookup_kind;
        sum_last <= lookup_last;
        sum_abort <= lookup_abort;
      end
    end
  end

  logic lookup_attr_clk;
  logic sum_attr_clk;

  vsr_clock_gate u_lookup_attr_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (gear_emit && !gear_kind),
    .test_enable (scan_en),
    .gated_clk   (lookup_attr_clk)
  );

  vsr_clock_gate u_sum_attr_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (lookup_valid && !lookup_kind),
    .test_enable (scan_en),
    .gated_clk   (sum_attr_clk)
  );

  always_ff @(posedge lookup_attr_clk) begin
    lookup_attr <= {gear_word[2], gear_word[1], gear_word[0]};
  end

  if (SELECT_STAGE) begin : g_held_attr
    logic        held_attr_clk;
    logic [95:0] held_attr;

    vsr_clock_gate u_held_attr_gate (
      .clk         (gpu_clk),
      .reset       (gpu_reset),
      .enable      (g_select_stage.select_valid && !g_select_stage.select_kind),
      .test_enable (scan_en),
      .gated_clk   (held_attr_clk)
    );

    always_ff @(posedge held_attr_clk) begin
      held_attr <= lookup_attr;
    end

    always_ff @(posedge sum_attr_clk) begin
      sum_attr <= held_attr;
    end
  end else begin : g_sum_attr
    always_ff @(posedge sum_attr_clk) begin
      sum_attr <= lookup_attr;
    end
  end

  // samples of pixel 0 then pixel 1
  assign pixel_order = {rank_entry[12*7 +: 12], rank_entry[12*6 +: 12],
                        rank_entry[12*3 +: 12], rank_entry[12*2 +: 12],
                        rank_entry[12*5 +: 12], rank_entry[12*4 +: 12],
                        rank_entry[12*1 +: 12], rank_entry[12*0 +: 12]};
  assign sum_data = sum_abort ? 96'd0 : (sum_kind ? pixel_order : sum_attr);

  // skid FIFO
  // A beat is emitted only against a free entry, so the shader ready input
  // reaches the output register and the FIFO read side alone.
  logic [SKID_BITS:0] skid_write;
  logic [SKID_BITS:0] skid_read;
  logic               skid_pop;
  logic [98:0]        skid_entry [SKID_DEPTH];

  for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_skid
    logic        skid_clk;
    logic [98:0] entry;

    vsr_clock_gate u_skid_gate (
      .clk         (gpu_clk),
      .reset       (gpu_reset),
      .enable      (sum_valid && skid_write[SKID_BITS-1:0] == SKID_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      entry <= {sum_abort, sum_last, sum_kind, sum_data};
    end

    assign skid_entry[e] = entry;
  end

  assign skid_pop = skid_write != skid_read && (!shd_valid_q || shd_ready);
  assign in_flight_next = in_flight + {2'd0, gear_emit || abort_emit} - {2'd0, skid_pop};

  // five entries: the top pointer bit flips on each pass through them
  if (SELECT_STAGE) begin : g_skid_lap
    logic [SKID_BITS:0] skid_write_next;
    logic [SKID_BITS:0] skid_read_next;

    assign skid_write_next = (skid_write[SKID_BITS-1:0] == SKID_BITS'(SKID_DEPTH - 1))
                           ? {!skid_write[SKID_BITS], SKID_BITS'(0)}
                           : skid_write + 1'b1;
    assign skid_read_next = (skid_read[SKID_BITS-1:0] == SKID_BITS'(SKID_DEPTH - 1))
                          ? {!skid_read[SKID_BITS], SKID_BITS'(0)}
                          : skid_read + 1'b1;

    always_ff @(posedge gpu_clk) begin
      if (gpu_reset) begin
        skid_write <= '0;
        skid_read <= '0;
        in_flight <= 3'd0;
      end else begin
        if (sum_valid) begin
          skid_write <= skid_write_next;
        end
        if (skid_pop) begin
          skid_read <= skid_read_next;
        end
        in_flight <= in_flight_next;
      end
    end
  end else begin : g_skid_wrap
    always_ff @(posedge gpu_clk) begin
      if (gpu_reset) begin
        skid_write <= 3'd0;
        skid_read <= 3'd0;
        in_flight <= 3'd0;
      end else begin
        if (sum_valid) begin
          skid_write <= skid_write + 3'd1;
        end
        if (skid_pop) begin
          skid_read <= skid_read + 3'd1;
        end
        in_flight <= in_flight_next;
      end
    end
  end

  // shader output register
  logic out_clk;

  vsr_clock_gate u_out_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (skid_pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    shd_data <= skid_entry[skid_read[SKID_BITS-1:0]][95:0];
  end

  always_ff @(posedge out_clk) begin
    if (gpu_reset) begin
      shd_kind <= 1'b0;
      shd_last <= 1'b0;
      shd_abort <= 1'b0;
    end else begin
      {shd_abort, shd_last, shd_kind} <= skid_entry[skid_read[SKID_BITS-1:0]][98:96];
    end
  end

  assign shd_valid_next = skid_pop || (shd_valid_q && !shd_ready);

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset) begin
      shd_valid_q <= 1'b0;
    end else begin
      shd_valid_q <= shd_valid_next;
    end
  end

  // the port is masked in the first reset cycle as well
  assign shd_valid = shd_valid_q && !gpu_reset;

  assign replay_idle = !cmd_active && in_flight == 3'd0 && !shd_valid_q;

  // Root gate term, registered from the next state of the registers it covers.
  // in_flight covers the lookup stages and the skid FIFO.
  always_ff @(posedge gpu_clk) begin
    if (gpu_reset) begin
      replay_busy <= 1'b0;
    end else begin
      replay_busy <= cmd_active_next
                  || abort_set
                  || slot_valid_next
                  || (link_run && outstanding_next != 5'd0)
                  || beat_valid_next
                  || spare_valid_next
                  || in_flight_next != 3'd0
                  || shd_valid_next
                  || rank_busy_next;
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (!gpu_reset) begin
      assert (outstanding <= 5'(CREDITS));
      assert (in_flight <= 3'(SKID_DEPTH));
    end
  end

endmodule
