module vsr_ingress
  import vsr_pkg::*;
#(
  parameter int PRIMS = 1024
) (
  input  logic         gpu_clk,
  input  logic         gpu_gated_clk,
  input  logic         gpu_reset,
  input  logic         scan_en,
  input  logic         link_run,

  input  logic         rast_valid,
  output logic         rast_ready,
  input  logic [127:0] rast_data,

  output logic         op_valid,
  output logic [1:0]   op_kind,
  output logic         op_slot,
  output logic [10:0]  op_seq,
  output logic [27:0]  op_z0,
  output logic [23:0]  op_dzdx,
  output logic [23:0]  op_dzdy,
  output logic [15:0]  op_mask,
  output logic [5:0]   op_row,
  output logic [23:0]  op_clear_depth,
  output logic [2:0]   op_depth_func,
  input  logic         record_idle,

  output logic         id_wr_en,
  output logic         id_wr_slot,
  output logic [10:0]  id_wr_seq,
  output logic [31:0]  id_wr_id,
  output logic         id_flush_en,
  output logic         id_flush_slot,

  output logic         end_valid,
  input  logic         end_ready,
  output logic         end_slot,
  output logic [39:0]  end_addr,
  output logic [11:0]  end_headers,
  output logic [7:0]   end_status,
  output logic [3:0]   end_epoch,
  input  logic         slot_release,
  input  logic         release_slot,
  input  logic         resolve_idle,
  input  logic         err_resolve,

  output logic         rq_valid,
  output logic [39:0]  rq_addr,
  output logic [39:0]  rq_attr,
  output logic [3:0]   rq_epoch,
  input  logic         rq_pop,
  input  logic [39:0]  lock_addr,
  input  logic [3:0]   lock_epoch,
  output logic         lock_queued,
  input  logic         replay_idle,
  input  logic         err_replay,
  input  logic [3:0]   resolved_count,

  output logic         sts_idle,
  output logic         sts_error,

  output logic         in_wake,
  output logic         ingress_busy
);

  // records are 8 KB apart at every PRIMS
  localparam int ADDR_LOW = 13;
  localparam int ADDR_BITS = 40 - ADDR_LOW;
  localparam int QUEUE_DEPTH = 4;

  // input register
  logic         ready_q;
  logic         accept;
  logic         in_valid;
  logic         in_valid_next;
  logic [1:0]   in_kind;
  logic [3:0]   in_opcode;
  logic [118:0] in_body;
  logic         in_clk;

  assign rast_ready = ready_q & ~gpu_reset;
  assign accept = rast_valid & rast_ready;

  // the input register, its valid, rast_ready and the status outputs stay on
  // the free clock, so a beat is taken while the root gate is closed
  vsr_clock_gate u_in_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  // bits [121:119] are never used, so they are not stored
  always_ff @(posedge in_clk) begin
    in_kind <= rast_data[127:126];
    in_opcode <= rast_data[125:122];
    in_body <= rast_data[118:0];
  end

  // decode of the held beat
  logic [10:0] in_seq;
  logic [2:0]  in_func;
  logic        is_config;
  logic        is_header;
  logic        is_block;
  logic        func_ok;
  logic        is_begin;
  logic        is_end;
  logic        is_attr;
  logic        is_replay;
  logic        is_clear;
  logic        is_malformed;

  assign in_seq = in_body[42:32];
  assign in_func = in_body[90:88];
  assign is_config = in_kind == KIND_CONFIG;
  assign is_header = in_kind == KIND_HEADER;
  assign is_block = in_kind == KIND_BLOCK;
  assign func_ok = in_func <= DF_NEVER;
  assign is_begin = is_config & (in_opcode == OP_TILE_BEGIN) & func_ok;
  assign is_end = is_config & (in_opcode == OP_TILE_END);
  assign is_attr = is_config & (in_opcode == OP_SET_ATTR);
  assign is_replay = is_config & (in_opcode == OP_REPLAY);
  assign is_clear = is_config & (in_opcode == OP_CLEAR_ERROR);
  assign is_malformed = ~(is_header | is_block | is_begin | is_end | is_attr | is_replay | is_clear);

  // tile state
  logic                 tile_open;
  logic                 open_slot;
  logic                 has_valid_header;
  logic [11:0]          next_seq;
  logic [6:2]           status;
  logic [1:0]           slot_busy;
  logic [3:0]           end_count;
  logic [ADDR_BITS-1:0] tile_addr;

  // replay command queue
  logic [ADDR_BITS-1:0]   queue_addr [QUEUE_DEPTH];
  logic [39:6]            queue_attr [QUEUE_DEPTH];
  logic [3:0]             queue_epoch [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [1:0]             queue_head;
  logic [1:0]             queue_tail;
  logic                   queue_full;

  assign queue_full = &queue_valid;

  // stalls depend only on registered state, so that ready can be computed a cycle ahead
  function automatic logic stall_of(
    input logic begin_beat,
    input logic end_beat,
    input logic replay_beat,
    input logic open,
    input logic both_busy,
    input logic end_pending,
    input logic window_full,
    input logic full
  );
    return (begin_beat & (open | both_busy))
           | (end_beat & open & (end_pending | window_full))
           | (replay_beat & full);
  endfunction

  // end window
  logic       running;
  logic [3:0] running_epoch;
  logic       window_full;

  logic head_stall;
  logic consume;

  assign head_stall = stall_of(is_begin, is_end, is_replay, tile_open, &slot_busy, end_valid, window_full,
                               queue_full);
  assign consume = in_valid & ~head_stall;

  // actions
  logic seq_over;
  logic seq_match;
  logic close_tile;
  logic begin_tile;
  logic header_ok;
  logic block_ok;
  logic push_replay;
  logic set_attr;
  logic clear_error;
  logic mark_malformed;
  logic mark_sequence;
  logic mark_overflow;
  logic mark_orphan;
  logic error_event;
  logic new_slot;

  assign seq_over = {1'b0, in_seq} >= 12'(PRIMS);
  assign seq_match = {1'b0, in_seq} == next_seq;
  assign close_tile = in_valid & (is_end | is_begin) & tile_open & ~end_valid & ~window_full;
  assign begin_tile = in_valid & is_begin & ~tile_open & ~(&slot_busy);
  assign header_ok = in_valid & is_header & tile_open & ~seq_over & seq_match;
  assign block_ok = in_valid & is_block & tile_open & has_valid_header;
  assign push_replay = in_valid & is_replay & ~queue_full;
  assign set_attr = in_valid & is_attr;
  assign clear_error = in_valid & is_clear;
  assign mark_malformed = in_valid & is_malformed & tile_open;
  assign mark_sequence = in_valid & is_header & tile_open & ~seq_over & ~seq_match;
  assign mark_overflow = in_valid & is_header & tile_open & seq_over;
  assign mark_orphan = in_valid & is_block & tile_open & ~has_valid_header;
  assign new_slot = slot_busy[0];

  // drops and the implicit close set the error, with or without an open tile
  assign error_event = in_valid & (is_malformed
                            | (is_header & ~header_ok)
                            | (is_block & ~block_ok)
                            | (is_end & ~tile_open)
                            | (is_begin & close_tile));

  // next state used by the ready lookahead
  logic                   tile_open_next;
  logic [1:0]             slot_busy_next;
  logic                   end_valid_next;
  logic [QUEUE_DEPTH-1:0] queue_valid_next;
  logic [QUEUE_DEPTH-1:0] queue_set;
  logic [QUEUE_DEPTH-1:0] queue_clear;
  logic                   pop;

  assign pop = rq_pop & rq_valid;

  always_comb begin
    queue_set = '0;
    queue_clear = '0;
    queue_set[queue_tail] = push_replay;
    queue_clear[queue_head] = pop;
  end

  assign tile_open_next = (tile_open & ~close_tile) | begin_tile;
  assign slot_busy_next = (slot_busy
                           | ({new_slot, ~new_slot} & {2{begin_tile}}))
                          & ~({release_slot, ~release_slot} & {2{slot_release}});
  assign end_valid_next = close_tile | (end_valid & ~end_ready);
  assign queue_valid_next = (queue_valid | queue_set) & ~queue_clear;

  // hold a tile end while it would run 7 or more ahead of the resolved count or of a waiting
  // replay's epoch, because those 4-bit numbers are compared modulo 16
  logic [3:0]             end_count_next;
  logic                   running_next;
  logic [3:0]             running_epoch_next;
  logic [QUEUE_DEPTH-1:0] queue_kept;
  logic [QUEUE_DEPTH-1:0] queue_far;
  logic                   window_full_next;

  assign end_count_next = end_count + {3'd0, close_tile};
  assign running_next = pop | (running & ~replay_idle);
  assign running_epoch_next = pop ? rq_epoch : running_epoch;
  assign queue_kept = queue_valid & ~queue_clear;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_far
    assign queue_far[i] = queue_kept[i] & (4'(end_count - queue_epoch[i]) >= 4'd7);
  end

  // the window uses the end count before this cycle's close: a tile must begin between two
  // ends, so no end can use the flag in the cycle after a close, and a new queue entry
  // takes the current end count, so it cannot be far
  assign window_full_next = (4'(end_count - resolved_count) >= 4'd7)
                            | (running_next & (4'(end_count - running_epoch_next) >= 4'd7))
                            | (|queue_far);

  always_ff @(posedge gpu_gated_clk) begin
    if (gpu_reset) begin
      window_full <= 1'b0;
      running <= 1'b0;
    end else begin
      window_full <= window_full_next;
      running <= running_next;
    end
  end

  always_ff @(posedge gpu_gated_clk) begin
    if (pop) begin
      running_epoch <= rq_epoch;
    end
  end

  // ready lookahead
  logic incoming_begin;
  logic incoming_end;
  logic incoming_replay;
  logic incoming_stall;
  logic held_stall;
  logic ready_next;

  assign incoming_begin = (rast_data[127:122] == {KIND_CONFIG, OP_TILE_BEGIN}) & (rast_data[90:88] <= DF_NEVER);
  assign incoming_end = rast_data[127:122] == {KIND_CONFIG, OP_TILE_END};
  assign incoming_replay = rast_data[127:122] == {KIND_CONFIG, OP_REPLAY};

  assign incoming_stall = stall_of(incoming_begin, incoming_end, incoming_replay,
                                    tile_open_next, &slot_busy_next, end_valid_next, window_full_next,
                                    &queue_valid_next);
  assign held_stall = in_valid & ~consume & stall_of(is_begin, is_end, is_replay,
                                                      tile_open_next, &slot_busy_next, end_valid_next,
                                                      window_full_next, &queue_valid_next);
  assign ready_next = accept ? ~incoming_stall : ~held_stall;

  assign in_valid_next = ~gpu_reset & (accept | (in_valid & ~consume));

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= ready_next;
    end
    in_valid <= in_valid_next;
  end

  // in_valid for the root gate alone
  always_ff @(posedge gpu_clk) begin
    in_wake <= in_valid_next;
  end

  // tile control
  always_ff @(posedge gpu_gated_clk) begin
    if (gpu_reset) begin
      tile_open <= 1'b0;
      open_slot <= 1'b0;
      has_valid_header <= 1'b0;
      slot_busy <= 2'b00;
      end_count <= 4'd0;
    end else begin
      tile_open <= tile_open_next;
      slot_busy <= slot_busy_next;
      if (begin_tile) begin
        open_slot <= new_slot;
      end
      if (begin_tile | mark_sequence | mark_overflow) begin
        has_valid_header <= 1'b0;
      end else if (header_ok) begin
        has_valid_header <= 1'b1;
      end
      end_count <= end_count_next;
    end
  end

  always_ff @(posedge gpu_gated_clk) begin
    if (begin_tile) begin
      next_seq <= 12'd0;
    end else if (header_ok) begin
      next_seq <= next_seq + 12'd1;
    end
  end

  always_ff @(posedge gpu_gated_clk) begin
    if (begin_tile) begin
      status <= '0;
    end else begin
      status[ST_MALFORMED] <= status[ST_MALFORMED] | mark_malformed;
      status[ST_SEQUENCE] <= status[ST_SEQUENCE] | mark_sequence;
      status[ST_OVERFLOW] <= status[ST_OVERFLOW] | mark_overflow;
      status[ST_ORPHAN] <= status[ST_ORPHAN] | mark_orphan;
    end
  end

  // tile configuration, held for the whole tile
  logic tile_clk;

  vsr_clock_gate u_tile_gate (
    .clk         (gpu_gated_clk),
    .reset       (gpu_reset),
    .enable      (begin_tile),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_addr <= in_body[39:ADDR_LOW];
    op_clear_depth <= in_body[87:64];
    op_depth_func <= in_func;
  end

  // record pipeline ops
  logic op_valid_next;

  assign op_valid_next = header_ok | block_ok | begin_tile | close_tile;

  always_ff @(posedge gpu_gated_clk) begin
    if (gpu_reset) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= op_valid_next;
    end
  end

  always_ff @(posedge gpu_gated_clk) begin
    if (close_tile) begin
      op_kind <= OPK_END;
    end else if (begin_tile) begin
      op_kind <= OPK_BEGIN;
    end else if (block_ok) begin
      op_kind <= OPK_BLOCK;
    end else if (header_ok) begin
      op_kind <= OPK_HEADER;
    end
  end

  // the open slot changes only with a begin op, so it serves every op and id store access
  assign op_slot = open_slot;
  assign id_wr_slot = open_slot;
  assign id_flush_slot = open_slot;

  logic header_clk;
  logic block_clk;

  vsr_clock_gate u_header_gate (
    .clk         (gpu_gated_clk),
    .reset       (gpu_reset),
    .enable      (header_ok),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    id_wr_id <= in_body[31:0];
    op_seq <= in_seq;
    op_z0 <= in_body[70:43];
    op_dzdx <= in_body[94:71];
    op_dzdy <= in_body[118:95];
  end

  vsr_clock_gate u_block_gate (
    .clk         (gpu_gated_clk),
    .reset       (gpu_reset),
    .enable      (block_ok),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    op_mask <= in_body[15:0];
    op_row <= in_body[21:16];
  end

  // id store writes follow the op register
  assign id_wr_en = op_valid & (op_kind == OPK_HEADER);
  assign id_wr_seq = op_seq;
  assign id_flush_en = op_valid & (op_kind == OPK_END);

  // ended tile push
  logic [ADDR_BITS-1:0] end_addr_high;
  logic [6:2]           end_bits;
  logic                 end_clk;

  vsr_clock_gate u_end_gate (
    .clk         (gpu_gated_clk),
    .reset       (gpu_reset),
    .enable      (close_tile),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge end_clk) begin
    end_slot <= open_slot;
    end_addr_high <= tile_addr;
    end_headers <= next_seq;
    end_bits[5:2] <= status[5:2];
    end_bits[ST_UNTERMINATED] <= is_begin;
    end_epoch <= end_count;
  end

  assign end_addr = {end_addr_high, ADDR_LOW'(0)};
  assign end_status = {1'b0, end_bits, 2'b00};

  always_ff @(posedge gpu_gated_clk) begin
    if (gpu_reset) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= end_valid_next;
    end
  end

  // attribute base, captured by each replay command
  logic [39:6] attr_base;
  logic        attr_clk;

  vsr_clock_gate u_attr_gate (
    .clk         (gpu_gated_clk),
    .reset       (gpu_reset),
    .enable      (set_attr),
    .test_enable (scan_en),
    .gated_clk   (attr_clk)
  );

  always_ff @(posedge attr_clk) begin
    if (gpu_reset) begin
      attr_base <= '0;
    end else begin
      attr_base <= in_body[39:6];
    end
  end

  // replay command queue
  logic [QUEUE_DEPTH-1:0] queue_hit;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic                 entry_clk;
    logic [ADDR_BITS-1:0] entry_addr;
    logic [39:6]          entry_attr;
    logic [3:0]           entry_epoch;
    logic [3:0]           age;

    vsr_clock_gate u_entry_gate (
      .clk         (gpu_gated_clk),
      .reset       (gpu_reset),
      .enable      (queue_set[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_addr <= in_body[39:ADDR_LOW];
      entry_attr <= attr_base;
      entry_epoch <= end_count;
    end

    assign queue_addr[i] = entry_addr;
    assign queue_attr[i] = entry_attr;
    assign queue_epoch[i] = entry_epoch;

    // an entry precedes tile end lock_epoch when fewer than 8 ends separate them
    assign age = lock_epoch - entry_epoch;
    assign queue_hit[i] = queue_valid[i] & (entry_addr == lock_addr[39:ADDR_LOW]) & ~age[3];
  end

  assign lock_queued = |queue_hit;

  always_ff @(posedge gpu_gated_clk) begin
    if (gpu_reset) begin
      queue_valid <= '0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
    end else begin
      queue_valid <= queue_valid_next;
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      if (push_replay) begin
        queue_tail <= queue_tail + 2'd1;
      end
    end
  end

  assign rq_valid = queue_valid[queue_head];
  assign rq_addr = {queue_addr[queue_head], ADDR_LOW'(0)};
  assign rq_attr = {queue_attr[queue_head], 6'd0};
  assign rq_epoch = queue_epoch[queue_head];

  // status outputs
  logic idle_next;

  assign idle_next = ~in_valid
                     & ~op_valid
                     & ~end_valid
                     & ~(|slot_busy)
                     & ~(|queue_valid)
                     & record_idle
                     & resolve_idle
                     & replay_idle
                     & link_run;

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset) begin
      sts_idle <= 1'b0;
      sts_error <= 1'b0;
    end else begin
      sts_idle <= idle_next;
      if (error_event | err_resolve | err_replay) begin
        sts_error <= 1'b1;
      end else if (clear_error) begin
        sts_error <= 1'b0;
      end
    end
  end

  // Root gate term, registered from the next state of the registers it covers.
  // The end window flag follows the resolved count a cycle late, so it counts
  // while set. It can only rise after a held beat or with a queued replay.
  always_ff @(posedge gpu_gated_clk) begin
    if (gpu_reset) begin
      ingress_busy <= 1'b0;
    end else begin
      ingress_busy <= op_valid_next | end_valid_next | running_next | window_full_next | (|queue_valid_next);
    end
  end

  // handshake checks
  always @(posedge gpu_clk) begin
    if (!gpu_reset) begin
      assert (!(accept && in_valid && !consume));
      assert (!(slot_release && !slot_busy[release_slot]));
      assert (!(rq_pop && !rq_valid));
    end
  end

endmodule
