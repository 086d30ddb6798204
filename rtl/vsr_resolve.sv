module vsr_resolve
  import vsr_pkg::*;
#(
  parameter int PRIMS = 1024
) (
  input  logic         gpu_clk,
  input  logic         gpu_reset,
  input  logic         scan_en,
  input  logic         link_run,

  input  logic         end_valid,
  output logic         end_ready,
  input  logic         end_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  end_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]  end_headers,
  input  logic [7:0]   end_status,
  input  logic [3:0]   end_epoch,
  input  logic         end_landed,

  output logic         slot_release,
  output logic         release_slot,
  output logic         resolve_idle,
  output logic         resolve_busy,
  output logic         err_resolve,

  output logic         res_rd_en,
  output logic         res_rd_slot,
  output logic [5:0]   res_rd_row,
  input  logic [191:0] ts_res_tag,

  output logic         id_rd_en,
  output logic         id_rd_slot,
  output logic [7:0]   id_rd_row,
  input  logic [32*(PRIMS/256)-1:0] id_rd_data,

  output logic [39:0]  lock_addr,
  output logic [3:0]   lock_epoch,
  input  logic         lock_queued,
  input  logic         lock_running,
  output logic [3:0]   resolved_count,

  output logic         bm_clear,
  output logic [7:0]   bm_set_valid,
  output logic [8*11-1:0] bm_set_index,
  input  logic [PRIMS-1:0] bm_bits,

  output logic         aw_push,
  output logic [37:0]  aw_data,
  input  logic         aw_full,
  output logic         w_push,
  output logic [131:0] w_data,
  input  logic         w_full,
  output logic         b_pop,
  input  logic [1:0]   b_data,
  input  logic         b_empty
);

  localparam int IDS_PER_ROW = PRIMS / 256;
  localparam int GROUP_IDS = (IDS_PER_ROW < 4) ? IDS_PER_ROW : 4;
  localparam int GROUPS_PER_ROW = IDS_PER_ROW / GROUP_IDS;
  localparam int SELECT_BITS = (GROUPS_PER_ROW > 1) ? 1 : 0;
  localparam int BLOCK_GROUPS = 128 / GROUP_IDS;
  localparam int GROUP_BITS = $clog2(BLOCK_GROUPS);
  localparam int BLOCKS = PRIMS / 128;
  localparam int BLOCK_BITS = $clog2(BLOCKS);
  // the list holds at most 1,024 IDs, so a record fits in 8 KB at every PRIMS
  localparam int BASE_LSB = 13;
  localparam int BASE_BITS = 40 - BASE_LSB;
  localparam int LINE_BITS = BASE_LSB - 6;
  localparam int LIST_BITS = $clog2(PRIMS / 4);
  localparam int VISIBLE_BITS = $clog2(PRIMS) + 1;
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_WIDTH = 137 + LINE_BITS;

  // record lines of 64 bytes
  localparam int LINE_BITMAP = OFFSET_BITMAP / 64;
  localparam int LINE_INDEX = OFFSET_INDEX / 64;
  localparam int LINE_LIST = OFFSET_LIST / 64;

  localparam logic [7:0] STATUS_COMPLETE = 8'(1 << ST_COMPLETE);
  localparam logic [7:0] STATUS_ABORTED = 8'(1 << ST_ABORTED);

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_START,
    PHASE_SCAN,
    PHASE_SCAN_DRAIN,
    PHASE_LIST_INIT,
    PHASE_LIST,
    PHASE_LIST_DRAIN,
    PHASE_BITMAP,
    PHASE_FINAL,
    PHASE_CLOSE,
    PHASE_ABORT_WAIT,
    PHASE_ABORT_DESC,
    PHASE_ABORT_CLOSE,
    PHASE_ABORT_RESP
  } phase_t;

  phase_t phase;

  // ended-tile queue
  logic                 ended_push;
  logic                 ended_pop;
  logic [1:0]           ended_count;
  logic [1:0]           ended_count_next;
  logic                 ended_write;
  logic                 ended_read;
  logic [1:0]           landed_count;
  logic                 ended_slot [2];
  logic [BASE_BITS-1:0] ended_base [2];
  logic [11:0]          ended_headers [2];
  logic [7:0]           ended_status [2];
  logic [3:0]           ended_epoch [2];

  assign end_ready = ended_count != 2'd2;
  assign ended_push = end_valid && end_ready;
  assign ended_count_next = ended_count + 2'(ended_push) - 2'(ended_pop);

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset) begin
      ended_count <= '0;
      ended_write <= 1'b0;
      ended_read <= 1'b0;
      landed_count <= '0;
    end else begin
      ended_count <= ended_count_next;
      landed_count <= landed_count + 2'(end_landed) - 2'(ended_pop);
      if (ended_push) begin
        ended_write <= !ended_write;
      end
      if (ended_pop) begin
        ended_read <= !ended_read;
      end
    end
  end

  // the low address bits are zero by alignment
  logic ended_clk;

  vsr_clock_gate u_ended_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (ended_push),
    .test_enable (scan_en),
    .gated_clk   (ended_clk)
  );

  always_ff @(posedge ended_clk) begin
    if (ended_push) begin
      ended_slot[ended_write] <= end_slot;
      ended_base[ended_write] <= end_addr[39:BASE_LSB];
      ended_headers[ended_write] <= end_headers;
      ended_status[ended_write] <= end_status;
      ended_epoch[ended_write] <= end_epoch;
    end
  end

  // tile being resolved
  logic                 start;
  logic                 tile_slot;
  logic [BASE_BITS-1:0] tile_base;
  logic [11:0]          tile_headers;
  logic [7:0]           tile_status;
  logic [3:0]           tile_epoch;
  logic [1:0]           closed_count;

  assign start = phase == PHASE_IDLE && ended_count != 2'd0 && landed_count != 2'd0 && link_run && closed_count != 2'd2;
  assign ended_pop = start;

  always_ff @(posedge gpu_clk) begin
    if (start) begin
      tile_slot <= ended_slot[ended_read];
      tile_base <= ended_base[ended_read];
      tile_headers <= ended_headers[ended_read];
      tile_status <= ended_status[ended_read];
      tile_epoch <= ended_epoch[ended_read];
    end
  end

  // record-address interlock
  logic [1:0] lock_age;
  logic       lock_clear;
  logic       lock_clear_next;

  assign lock_addr = {tile_base, BASE_LSB'(0)};
  assign lock_epoch = tile_epoch;

  // lock_queued and lock_running may lag lock_addr by up to two cycles.
  // The flag is only read for the first beat of a record, so it is held at 0
  // while no tile is taken; it would otherwise follow a replay's end one
  // cycle late, after the root gate has closed.
  assign lock_clear_next = phase != PHASE_IDLE && lock_age == 2'd2 && !lock_queued && !lock_running;

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset) begin
      lock_age <= '0;
      lock_clear <= 1'b0;
    end else begin
      if (start) begin
        lock_age <= '0;
      end else if (lock_age != 2'd2) begin
        lock_age <= lock_age + 2'd1;
      end
      lock_clear <= lock_clear_next;
    end
  end

  // credits count the free queue entries less the beats promised to work in flight
  logic [2:0] credit;
  logic [1:0] credit_take;
  logic [1:0] credit_back;

  // write queue
  logic                 queue_write;
  logic [127:0]         queue_in_data;
  logic [3:0]           queue_in_enable;
  logic                 queue_in_last;
  logic [LINE_BITS-1:0] queue_in_line;
  logic [1:0]           queue_in_length;
  logic                 queue_in_first;
  logic                 queue_in_closing;

  logic [2:0]             queue_count;
  logic [2:0]             queue_count_next;
  logic [1:0]             queue_write_pointer;
  logic [1:0]             queue_read_pointer;
  logic [QUEUE_WIDTH-1:0] queue_word [QUEUE_DEPTH];
  logic [QUEUE_WIDTH-1:0] head_word;
  logic [127:0]           head_data;
  logic [3:0]             head_enable;
  logic [LINE_BITS-1:0]   head_line;
  logic [1:0]             head_length;
  logic                   head_closing;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic                   entry_clk;
    logic [QUEUE_WIDTH-1:0] entry_word;

    vsr_clock_gate u_entry_gate (
      .clk         (gpu_clk),
      .reset       (gpu_reset),
      .enable      (queue_write && queue_write_pointer == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {queue_in_closing, queue_in_first, queue_in_length, queue_in_line, queue_in_last, queue_in_enable, queue_in_data};
    end

    assign queue_word[entry] = entry_word;
  end

  // queue head to the crossings
  logic                  head_valid;
  logic                  head_last;
  logic                  head_first;
  logic                  aw_pending;
  logic                  aw_pending_next;
  logic                  aw_pending_first;
  logic                  aw_pending_closing;
  logic                  first_aw_done;
  logic [7:0]            tile_aw_count;
  logic                  closing_push;

  assign head_valid = queue_count != 3'd0;
  assign head_word = queue_word[queue_read_pointer];
  assign {head_closing, head_first, head_length, head_line, head_last, head_enable, head_data} = head_word;

  // the record's first beat waits for the interlock, so its AW does too
  assign aw_push = aw_pending && !aw_full && link_run;
  assign w_push = head_valid && !w_full && link_run && !(head_first && !lock_clear) && !(head_last && aw_pending && !aw_push);
  assign w_data = {head_enable, head_data};
  assign closing_push = aw_push && aw_pending_closing;
  assign queue_count_next = queue_count + 3'(queue_write) - 3'(w_push);
  assign aw_pending_next = (w_push && head_last) || (aw_pending && !aw_push);

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset || !link_run) begin
      queue_count <= '0;
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      credit <= 3'(QUEUE_DEPTH);
      aw_pending <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      credit <= credit - 3'(credit_take) + 3'(credit_back) + 3'(w_push);
      if (queue_write) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (w_push) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      aw_pending <= aw_pending_next;
    end
  end

  logic burst_clk;

  vsr_clock_gate u_burst_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (head_valid && head_last),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    if (w_push && head_last) begin
      aw_data <= {tile_base, head_line, 2'b00, head_length};
      aw_pending_first <= head_first;
      aw_pending_closing <= head_closing;
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset) begin
      first_aw_done <= 1'b0;
      tile_aw_count <= '0;
    end else if (start) begin
      first_aw_done <= 1'b0;
      tile_aw_count <= '0;
    end else if (!link_run) begin
      tile_aw_count <= '0;
    end else if (aw_push) begin
      tile_aw_count <= tile_aw_count + 8'd1;
      if (aw_pending_first) begin
        first_aw_done <= 1'b1;
      end
    end
  end

  // responses, counted per closed tile in end order
  logic       resolve_now;
  logic [1:0] closed_count_next;
  logic [7:0] response_count;
  logic [7:0] closed_bursts [2];

  assign b_pop = !b_empty && link_run;
  assign resolve_now = link_run && closed_count != 2'd0 && response_count == closed_bursts[0];
  assign closed_count_next = closed_count + 2'(closing_push) - 2'(resolve_now);

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset) begin
      closed_count <= '0;
      response_count <= '0;
      resolved_count <= '0;
    end else if (!link_run) begin
      // Bursts still unanswered are void, and their tiles end now. An aborted
      // tile is the exception, because its first write was voided before: it
      // goes back to write its ABORTED descriptor again.
      closed_count <= '0;
      response_count <= '0;
      resolved_count <= resolved_count + 4'(closed_count) - 4'(phase == PHASE_ABORT_RESP);
    end else begin
      closed_count <= closed_count_next;
      response_count <= (resolve_now ? 8'd0 : response_count) + 8'(b_pop);
      if (resolve_now) begin
        resolved_count <= resolved_count + 4'd1;
      end
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (resolve_now) begin
      closed_bursts[0] <= closed_bursts[1];
    end
    if (closing_push) begin
      closed_bursts[closed_count[0] ^ resolve_now] <= tile_aw_count + 8'd1;
    end
  end

  // mark scan
  logic         scan_issue;
  logic [5:0]   scan_row;
  logic         read_pending;
  logic         read_odd;
  logic         row_valid;
  logic         row_half;
  logic         row_odd;
  logic         row_clk;
  logic [191:0] row_tags;
  logic [95:0]  half_tags;
  logic [1:0]   half_group;
  logic         packed_clk;
  logic [95:0]  packed_tags;
  logic [127:0] index_beat;
  logic         index_write;
  logic [6:0]   index_count;

  assign scan_issue = phase == PHASE_SCAN && !read_pending && link_run && credit >= (scan_row[0] ? 3'd2 : 3'd1);
  assign res_rd_en = scan_issue;
  assign res_rd_slot = tile_slot;
  assign res_rd_row = scan_row;

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset || !link_run) begin
      read_pending <= 1'b0;
      row_valid <= 1'b0;
      row_half <= 1'b0;
      row_odd <= 1'b0;
    end else begin
      read_pending <= scan_issue;
      if (read_pending) begin
        row_valid <= 1'b1;
        row_half <= 1'b0;
        row_odd <= read_odd;
      end else if (row_valid && !row_half) begin
        row_half <= 1'b1;
      end else begin
        row_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (scan_issue) begin
      read_odd <= scan_row[0];
    end
  end

  vsr_clock_gate u_row_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_tags <= ts_res_tag;
  end

  // one half-row a cycle gives eight bitmap sets and 96 index bits
  assign half_tags = row_half ? row_tags[191:96] : row_tags[95:0];
  assign half_group = {row_odd, row_half};

  for (genvar lane = 0; lane < 8; lane++) begin : g_set
    assign bm_set_valid[lane] = row_valid && half_tags[12*lane+11];
    assign bm_set_index[11*lane +: 11] = half_tags[12*lane +: 11];
  end

  // four halves make three beats
  always_comb begin
    case (half_group)
      2'd1: index_beat = {half_tags[31:0], packed_tags[95:0]};
      2'd2: index_beat = {half_tags[63:0], packed_tags[63:0]};
      default: index_beat = {half_tags[95:0], packed_tags[31:0]};
    endcase
  end

  assign index_write = row_valid && half_group != 2'd0;

  vsr_clock_gate u_packed_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (packed_clk)
  );

  always_ff @(posedge packed_clk) begin
    packed_tags <= half_tags >> (32 * half_group);
  end

  // At 2,048 the slice select decodes 16 blocks behind the phase and the
  // list search, which left no time for the 16:1 slice multiplexer and the
  // queue behind it (run r34). There the select is a register, loaded with the
  // decode of the next phase, bitmap count and pending blocks, so the list
  // pass keeps its cycles. The branch at 512 keeps the statements of the last
  // signed-off release, so that the base synthesizes to the same netlist.
  localparam bit SLICE_STAGE = PRIMS > 1024;

  // list pass over blocks of 128 bitmap bits, in groups of up to four IDs
  logic [BLOCKS-1:0]        block_visible;
  logic [BLOCKS-1:0]        block_pending;
  logic [BLOCKS-1:0]        block_lowest;
  logic [BLOCKS-1:0]        slice_select;
  logic [127:0]             slice_bits;
  logic [BLOCK_GROUPS-1:0]  slice_groups;
  logic [BLOCK_BITS-1:0]    block_number;
  logic [BLOCK_BITS-1:0]    current_block;
  logic                     block_clk;
  logic [127:0]             block_bits;
  logic [BLOCK_GROUPS-1:0]  group_pending;
  logic [BLOCK_GROUPS-1:0]  group_lowest;
  logic [BLOCK_GROUPS-1:0]  group_rest;
  logic [GROUP_BITS-1:0]    group_index;
  logic [GROUP_IDS-1:0]     group_mask;
  logic [7+SELECT_BITS:0]   group_number;
  logic [7:0]               group_row;
  logic                     group_select;
  logic                     group_final;
  logic                     group_any;
  logic                     group_multiple;
  logic [1:0]               pending_count;
  logic [BLOCKS-1:0]        block_many;
  logic [BLOCKS-1:0]        block_multiple;
  logic                     group_read;
  logic                     list_issue;
  logic                     list_load;
  logic                     list_empty;
  logic [7:0]               last_row;
  logic                     last_row_valid;
  logic [BLOCK_BITS-1:0]    bitmap_count;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int block = 0; block < BLOCKS; block++) begin
      block_lowest[block] = block_pending[block] && !seen;
      seen = seen | block_pending[block];
    end
  end

  always_comb begin
    block_number = '0;
    for (int block = 0; block < BLOCKS; block++) begin
      if (block_lowest[block]) begin
        block_number = block_number | BLOCK_BITS'(block);
      end
    end
  end

  // one slice multiplexer serves the list blocks and the bitmap beats
  if (!SLICE_STAGE) begin : g_slice_direct
    always_comb begin
      for (int block = 0; block < BLOCKS; block++) begin
        if (phase == PHASE_BITMAP) begin
          slice_select[block] = bitmap_count == BLOCK_BITS'(block);
        end else begin
          slice_select[block] = block_lowest[block];
        end
      end
    end
  end

  always_comb begin
    slice_bits = '0;
    for (int block = 0; block < BLOCKS; block++) begin
      slice_bits = slice_bits | ({128{slice_select[block]}} & bm_bits[128*block +: 128]);
    end
  end

  always_comb begin
    for (int group = 0; group < BLOCK_GROUPS; group++) begin
      slice_groups[group] = |slice_bits[GROUP_IDS*group +: GROUP_IDS];
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int group = 0; group < BLOCK_GROUPS; group++) begin
      group_lowest[group] = group_pending[group] && !seen;
      seen = seen | group_pending[group];
    end
  end

  always_comb begin
    group_index = '0;
    group_mask = '0;
    for (int group = 0; group < BLOCK_GROUPS; group++) begin
      if (group_lowest[group]) begin
        group_index = group_index | GROUP_BITS'(group);
        group_mask = group_mask | block_bits[GROUP_IDS*group +: GROUP_IDS];
      end
    end
  end

  // balanced count of pending groups, saturating at three
  always_comb begin
    logic [1:0] count [BLOCK_GROUPS];
    logic [2:0] sum;
    for (int group = 0; group < BLOCK_GROUPS; group++) begin
      count[group] = {1'b0, group_pending[group]};
    end
    for (int step = 1; step < BLOCK_GROUPS; step = step * 2) begin
      for (int group = 0; group < BLOCK_GROUPS; group = group + 2 * step) begin
        sum = 3'(count[group]) + 3'(count[group+step]);
        count[group] = sum[2] ? 2'd3 : sum[1:0];
      end
    end
    pending_count = count[0];
  end

  // blocks with two or more visible groups, found once the scan is complete
  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      logic any [BLOCK_GROUPS];
      logic many [BLOCK_GROUPS];
      for (int group = 0; group < BLOCK_GROUPS; group++) begin
        any[group] = |bm_bits[128*block+GROUP_IDS*group +: GROUP_IDS];
        many[group] = 1'b0;
      end
      for (int step = 1; step < BLOCK_GROUPS; step = step * 2) begin
        for (int group = 0; group < BLOCK_GROUPS; group = group + 2 * step) begin
          many[group] = many[group] || many[group+step] || (any[group] && any[group+step]);
          any[group] = any[group] || any[group+step];
        end
      end
      block_visible[block] = any[0];
      block_many[block] = many[0];
    end
  end

  assign group_rest = group_pending & ~group_lowest;
  assign group_final = !group_multiple && block_pending == '0;
  assign group_number = (8 + SELECT_BITS)'({current_block, group_index});
  assign group_row = group_number[7+SELECT_BITS:SELECT_BITS];
  assign group_select = (GROUPS_PER_ROW > 1) && group_number[0];

  // the ID store holds its read data, so the second group of a row needs no read
  assign group_read = (GROUPS_PER_ROW == 1) || !last_row_valid || last_row != group_row;

  // the issue decision reads only registered flags, to keep the search out of it
  assign list_issue = phase == PHASE_LIST && group_any && link_run && credit >= (group_final ? 3'd2 : 3'd1);
  assign list_load = phase == PHASE_LIST && block_pending != '0 && (!group_any || (list_issue && !group_multiple));
  assign list_empty = phase == PHASE_LIST_INIT && block_visible == '0;

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset) begin
      id_rd_en <= 1'b0;
    end else begin
      id_rd_en <= list_issue && group_read;
    end
  end

  // list pass state, written only in the two list phases
  logic list_clk;

  vsr_clock_gate u_list_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (phase == PHASE_LIST_INIT || phase == PHASE_LIST),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (gpu_reset) begin
      block_pending <= '0;
      group_pending <= '0;
      group_any <= 1'b0;
      group_multiple <= 1'b0;
      last_row_valid <= 1'b0;
    end else begin
      if (phase == PHASE_LIST_INIT) begin
        block_pending <= block_visible;
        block_multiple <= block_many;
        group_pending <= '0;
        group_any <= 1'b0;
        group_multiple <= 1'b0;
        last_row_valid <= 1'b0;
      end else if (list_load) begin
        block_pending <= block_pending & ~block_lowest;
        group_pending <= slice_groups;
        group_any <= 1'b1;
        group_multiple <= |(block_multiple & block_lowest);
      end else if (list_issue) begin
        group_pending <= group_rest;
        group_any <= pending_count[1];
        group_multiple <= pending_count == 2'd3;
      end
      if (list_issue) begin
        last_row_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (list_issue) begin
      last_row <= group_row;
    end
    if (list_issue && group_read) begin
      id_rd_row <= group_row;
    end
    if (list_load) begin
      current_block <= block_number;
    end
    if (start) begin
      id_rd_slot <= ended_slot[ended_read];
    end
  end

  vsr_clock_gate u_block_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (list_load),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_bits <= slice_bits;
  end

  // list packer, two stages behind the issue
  logic                   list_valid [2];
  logic [GROUP_IDS-1:0]   list_mask [2];
  logic                   list_select [2];
  logic                   list_final [2];
  logic [31:0]            list_ids [GROUP_IDS];
  logic [31:0]            merged [7];
  logic [31:0]            held [3];
  logic                   held_clk;
  logic [1:0]             held_count;
  logic [2:0]             merge_total;
  logic [1:0]             merge_count;
  logic                   list_emit;
  logic                   list_end;
  logic                   flush_pending;
  logic [LIST_BITS-1:0]   list_count;
  logic [VISIBLE_BITS-1:0] visible_count;
  logic [2:0]             mask_count;

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset || !link_run) begin
      list_valid[0] <= 1'b0;
      list_valid[1] <= 1'b0;
    end else begin
      list_valid[0] <= list_issue;
      list_valid[1] <= list_valid[0];
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (list_issue) begin
      list_mask[0] <= group_mask;
      list_select[0] <= group_select;
      list_final[0] <= group_final;
    end
    if (list_valid[0]) begin
      list_mask[1] <= list_mask[0];
      list_select[1] <= list_select[0];
      list_final[1] <= list_final[0];
    end
  end

  if (GROUPS_PER_ROW > 1) begin : g_two_groups
    for (genvar id = 0; id < GROUP_IDS; id++) begin : g_id
      assign list_ids[id] = list_select[1] ? id_rd_data[32*(GROUP_IDS+id) +: 32] : id_rd_data[32*id +: 32];
    end
  end else begin : g_one_group
    for (genvar id = 0; id < GROUP_IDS; id++) begin : g_id
      assign list_ids[id] = id_rd_data[32*id +: 32];
    end
  end

  // place each visible ID after the held ones, in rising order
  always_comb begin
    logic [2:0] place;
    place = 3'(held_count);
    mask_count = '0;
    for (int slot = 0; slot < 7; slot++) begin
      merged[slot] = '0;
    end
    for (int slot = 0; slot < 3; slot++) begin
      if (2'(slot) < held_count) begin
        merged[slot] = held[slot];
      end
    end
    for (int id = 0; id < GROUP_IDS; id++) begin
      for (int slot = 0; slot < 7; slot++) begin
        if (list_mask[1][id] && place == 3'(slot)) begin
          merged[slot] = merged[slot] | list_ids[id];
        end
      end
      place = place + 3'(list_mask[1][id]);
      mask_count = mask_count + 3'(list_mask[1][id]);
    end
    merge_total = place;
  end

  assign list_emit = list_valid[1] && merge_total[2];
  assign merge_count = merge_total[1:0];
  assign list_end = list_valid[1] && list_final[1] && merge_count == 2'd0;

  vsr_clock_gate u_held_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (list_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      held[slot] <= merge_total[2] ? merged[slot+4] : merged[slot];
    end
  end

  // a group promised one beat, the last group two
  always_comb begin
    credit_back = '0;
    if (list_valid[1]) begin
      if (list_final[1]) begin
        credit_back = 2'd2 - 2'(list_emit) - 2'(merge_count != 2'd0);
      end else begin
        credit_back = 2'd1 - 2'(list_emit);
      end
    end
  end

  // descriptors
  logic         desc_write;
  logic [127:0] desc_data;
  logic         bitmap_write;

  always_comb begin
    desc_data = '0;
    if (phase == PHASE_FINAL) begin
      desc_data[31:0] = 32'(tile_headers);
      desc_data[63:32] = 32'(visible_count);
      desc_data[71:64] = (tile_status & ~STATUS_ABORTED) | STATUS_COMPLETE;
    end else if (phase == PHASE_ABORT_DESC) begin
      desc_data[31:0] = 32'(tile_headers);
      desc_data[71:64] = (tile_status & ~STATUS_COMPLETE) | STATUS_ABORTED;
    end
  end

  assign desc_write = (phase == PHASE_START || phase == PHASE_FINAL || phase == PHASE_ABORT_DESC) && link_run && credit != 3'd0;
  assign bitmap_write = phase == PHASE_BITMAP && link_run && credit != 3'd0;
  assign bm_clear = phase == PHASE_START;

  always_comb begin
    credit_take = '0;
    if (desc_write || bitmap_write) begin
      credit_take = 2'd1;
    end else if (scan_issue) begin
      credit_take = scan_row[0] ? 2'd2 : 2'd1;
    end else if (list_issue) begin
      credit_take = group_final ? 2'd2 : 2'd1;
    end
  end

  // queue input, one source a cycle
  always_comb begin
    queue_write = 1'b0;
    queue_in_data = desc_data;
    queue_in_enable = 4'hf;
    queue_in_last = 1'b1;
    queue_in_line = '0;
    queue_in_length = 2'd0;
    queue_in_first = phase == PHASE_START;
    queue_in_closing = phase == PHASE_FINAL || phase == PHASE_ABORT_DESC;
    if (desc_write) begin
      queue_write = 1'b1;
    end else if (index_write) begin
      queue_write = 1'b1;
      queue_in_data = index_beat;
      queue_in_last = index_count[1:0] == 2'd3;
      queue_in_line = LINE_BITS'(LINE_INDEX) + LINE_BITS'(index_count >> 2);
      queue_in_length = 2'd3;
      queue_in_first = 1'b0;
      queue_in_closing = 1'b0;
    end else if (list_emit || flush_pending) begin
      queue_write = 1'b1;
      if (flush_pending) begin
        queue_in_data = {32'd0, held[2], held[1], held[0]};
        queue_in_enable = 4'((1 << held_count) - 1);
      end else begin
        queue_in_data = {merged[3], merged[2], merged[1], merged[0]};
      end
      queue_in_last = flush_pending || list_end || list_count[1:0] == 2'd3;
      queue_in_line = LINE_BITS'(LINE_LIST) + LINE_BITS'(list_count >> 2);
      queue_in_length = (flush_pending || list_end) ? list_count[1:0] : 2'd3;
      queue_in_first = 1'b0;
      queue_in_closing = 1'b0;
    end else if (bitmap_write) begin
      queue_write = 1'b1;
      queue_in_data = slice_bits;
      queue_in_last = bitmap_count[1:0] == 2'd3;
      queue_in_line = LINE_BITS'(LINE_BITMAP) + LINE_BITS'(bitmap_count >> 2);
      queue_in_length = 2'd3;
      queue_in_first = 1'b0;
      queue_in_closing = 1'b0;
    end
  end

  // packer state
  always_ff @(posedge gpu_clk) begin
    if (gpu_reset) begin
      flush_pending <= 1'b0;
      held_count <= '0;
    end else if (!link_run || phase == PHASE_LIST_INIT) begin
      flush_pending <= 1'b0;
      held_count <= '0;
    end else if (flush_pending) begin
      flush_pending <= 1'b0;
      held_count <= '0;
    end else if (list_valid[1]) begin
      flush_pending <= list_final[1] && merge_count != 2'd0;
      held_count <= merge_count;
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (phase == PHASE_START) begin
      index_count <= '0;
      visible_count <= '0;
    end else begin
      if (index_write) begin
        index_count <= index_count + 7'd1;
      end
      if (list_valid[1]) begin
        visible_count <= visible_count + VISIBLE_BITS'(mask_count);
      end
    end
    if (phase == PHASE_LIST_INIT) begin
      list_count <= '0;
    end else if (list_emit || flush_pending) begin
      list_count <= list_count + LIST_BITS'(1);
    end
  end

  // slot release after the last ID read, or at once for an abort
  logic slot_held;
  logic abort_now;
  logic err_resolve_next;
  logic release_now;
  logic active;

  assign active = phase != PHASE_IDLE && phase != PHASE_ABORT_WAIT;
  assign abort_now = !link_run && active && first_aw_done;
  assign release_now = slot_held && ((list_valid[0] && list_final[0]) || list_empty || abort_now);
  assign err_resolve_next = abort_now || (b_pop && b_data != RESP_OKAY);

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset) begin
      slot_held <= 1'b0;
      slot_release <= 1'b0;
      err_resolve <= 1'b0;
    end else begin
      if (start) begin
        slot_held <= 1'b1;
      end else if (release_now) begin
        slot_held <= 1'b0;
      end
      slot_release <= release_now;
      err_resolve <= err_resolve_next;
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (release_now) begin
      release_slot <= tile_slot;
    end
  end

  assign resolve_idle = phase == PHASE_IDLE && ended_count == 2'd0 && closed_count == 2'd0;

  // phase sequence
  logic [1:0]            drain_count;
  phase_t                phase_next;
  logic [5:0]            scan_row_next;
  logic [1:0]            drain_count_next;
  logic [BLOCK_BITS-1:0] bitmap_count_next;

  always_comb begin
    phase_next = phase;
    scan_row_next = scan_row;
    drain_count_next = drain_count;
    bitmap_count_next = bitmap_count;
    if (gpu_reset) begin
      phase_next = PHASE_IDLE;
      scan_row_next = '0;
      drain_count_next = '0;
      bitmap_count_next = '0;
    end else if (!link_run) begin
      // a record with no AW yet restarts, any other is marked aborted
      if (active) begin
        phase_next = first_aw_done ? PHASE_ABORT_WAIT : PHASE_START;
      end
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase_next = PHASE_START;
          end
        end
        PHASE_START: begin
          scan_row_next = '0;
          if (desc_write) begin
            phase_next = PHASE_SCAN;
          end
        end
        PHASE_SCAN: begin
          if (scan_issue) begin
            scan_row_next = scan_row + 6'd1;
            if (scan_row == 6'd63) begin
              drain_count_next = 2'd3;
              phase_next = PHASE_SCAN_DRAIN;
            end
          end
        end
        PHASE_SCAN_DRAIN: begin
          // the last half-row is consumed three cycles after its read, and its bits show two later
          drain_count_next = drain_count - 2'd1;
          if (drain_count == 2'd0) begin
            phase_next = PHASE_LIST_INIT;
          end
        end
        PHASE_LIST_INIT: begin
          bitmap_count_next = '0;
          phase_next = list_empty ? PHASE_BITMAP : PHASE_LIST;
        end
        PHASE_LIST: begin
          if (list_issue && group_final) begin
            phase_next = PHASE_LIST_DRAIN;
          end
        end
        PHASE_LIST_DRAIN: begin
          if (!list_valid[0] && !list_valid[1] && !flush_pending) begin
            phase_next = PHASE_BITMAP;
          end
        end
        PHASE_BITMAP: begin
          if (bitmap_write) begin
            bitmap_count_next = bitmap_count + BLOCK_BITS'(1);
            if (bitmap_count == BLOCK_BITS'(BLOCKS - 1)) begin
              phase_next = PHASE_FINAL;
            end
          end
        end
        PHASE_FINAL: begin
          if (desc_write) begin
            phase_next = PHASE_CLOSE;
          end
        end
        PHASE_CLOSE: begin
          if (closing_push) begin
            phase_next = PHASE_IDLE;
          end
        end
        PHASE_ABORT_WAIT: begin
          phase_next = PHASE_ABORT_DESC;
        end
        PHASE_ABORT_DESC: begin
          if (desc_write) begin
            phase_next = PHASE_ABORT_CLOSE;
          end
        end
        PHASE_ABORT_CLOSE: begin
          if (closing_push) begin
            phase_next = PHASE_ABORT_RESP;
          end
        end
        // the aborted tile is the only closed one, and stays until its B response
        PHASE_ABORT_RESP: begin
          if (resolve_now) begin
            phase_next = PHASE_IDLE;
          end
        end
        default: begin
          phase_next = PHASE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gpu_clk) begin
    phase <= phase_next;
    scan_row <= scan_row_next;
    drain_count <= drain_count_next;
    bitmap_count <= bitmap_count_next;
  end

  // registered slice select at 2,048, from the next state above
  if (SLICE_STAGE) begin : g_slice_stage
    logic [BLOCKS-1:0] pending_next;
    logic [BLOCKS-1:0] select_next;
    logic [BLOCKS-1:0] select_now;

    // block_pending as its gated register will take it
    always_comb begin
      pending_next = block_pending;
      if (gpu_reset) begin
        pending_next = '0;
      end else if (phase == PHASE_LIST_INIT) begin
        pending_next = block_visible;
      end else if (list_load) begin
        pending_next = block_pending & ~block_lowest;
      end
    end

    always_comb begin
      logic seen;
      seen = 1'b0;
      for (int block = 0; block < BLOCKS; block++) begin
        if (phase_next == PHASE_BITMAP) begin
          select_next[block] = bitmap_count_next == BLOCK_BITS'(block);
        end else begin
          select_next[block] = pending_next[block] && !seen;
        end
        seen = seen | pending_next[block];
      end
    end

    always_ff @(posedge gpu_clk) begin
      slice_select <= select_next;
    end

    // the registered select equals the decode of the present phase, count and blocks
    always_comb begin
      for (int block = 0; block < BLOCKS; block++) begin
        if (phase == PHASE_BITMAP) begin
          select_now[block] = bitmap_count == BLOCK_BITS'(block);
        end else begin
          select_now[block] = block_lowest[block];
        end
      end
    end

    always_ff @(posedge gpu_clk) begin
      if (!gpu_reset) begin
        assert (slice_select == select_now);
      end
    end
  end

  // Root gate term, registered from the next state of the registers it covers.
  // Every register of resolve holds while it is 0, a B response and a tile end
  // aside. The interlock age counts up to 2 after a reset or a start.
  always_ff @(posedge gpu_clk) begin
    if (gpu_reset) begin
      resolve_busy <= 1'b1;
    end else begin
      resolve_busy <= phase_next != PHASE_IDLE
                   || ended_count_next != 2'd0
                   || (link_run && (closed_count_next != 2'd0 || queue_count_next != 3'd0 || aw_pending_next))
                   || release_now
                   || err_resolve_next
                   || lock_clear_next
                   || start
                   || (lock_age != 2'd1 && lock_age != 2'd2);
    end
  end

  // crossing rules
  logic [2:0] bursts_written;

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset || !link_run) begin
      bursts_written <= '0;
    end else begin
      bursts_written <= bursts_written + 3'(w_push && head_last) - 3'(aw_push);
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (!gpu_reset) begin
      assert (!aw_push || bursts_written != 3'd0);
      assert (link_run || !(aw_push || w_push || b_pop));
      assert (!queue_write || queue_count != 3'(QUEUE_DEPTH));
    end
  end

endmodule
