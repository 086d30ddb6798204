`timescale 1ns/1ps

module vsr_resolve_tb;

  localparam int PRIMS = 2048;
  localparam int GROUP_IDS = 4;
  localparam int RECORDS = 64;
  localparam int STEADY_TILES = 16;
  localparam int CHAIN_TILES = 5;
  localparam int WRITE_LATENCY = 2;
  localparam int WATCHDOG_CYCLES = 5000000;

  // beat kinds of the rasterizer stream
  localparam int BEAT_BEGIN = 0;
  localparam int BEAT_HEADER = 1;
  localparam int BEAT_BLOCK = 2;
  localparam int BEAT_FILLER = 3;
  localparam int BEAT_END = 4;

  // tile contents
  localparam int EMPTY = 0;
  localparam int SINGLE = 1;
  localparam int FIRST_64 = 2;
  localparam int EVERY_FOURTH = 3;
  localparam int EVERY_SECOND = 4;
  localparam int LOW_HALF = 5;
  localparam int HIGH_HALF = 6;

  logic gpu_clk;
  logic fabric_clk;
  logic gpu_reset;
  logic fabric_reset;
  logic link_run;
  logic fabric_link_run;

  // the specification's bound at 2,048, overridden to check that a wrong one is caught
  int hold_fixed;
  int port_per_mille;

  // ingress and record side, driven by the bench
  logic         end_valid;
  logic         end_ready;
  logic         end_slot;
  logic [39:0]  end_addr;
  logic [11:0]  end_headers;
  logic [3:0]   end_epoch;
  logic         end_landed;
  logic         rec_wr_en;
  logic         rec_wr_slot;
  logic [5:0]   rec_wr_row;
  logic [15:0]  rec_wr_lanes;
  logic [191:0] rec_wr_tag;
  logic         rec_clear_en;
  logic         rec_clear_slot;
  logic         id_wr_en;
  logic         id_wr_slot;
  logic [10:0]  id_wr_seq;
  logic [31:0]  id_wr_id;
  logic         id_flush_en;
  logic         id_flush_slot;

  // resolve and what it needs around it
  logic         slot_release;
  logic         release_slot;
  logic         resolve_idle;
  logic         resolve_busy;
  logic         err_resolve;
  logic         res_rd_en;
  logic         res_rd_slot;
  logic [5:0]   res_rd_row;
  logic [191:0] ts_res_tag;
  logic         id_rd_en;
  logic         id_rd_slot;
  logic [7:0]   id_rd_row;
  logic [32*(PRIMS/256)-1:0] id_rd_data;
  logic [39:0]  lock_addr;
  logic [3:0]   lock_epoch;
  logic [3:0]   resolved_count;
  logic         bm_clear;
  logic [7:0]   bm_set_valid;
  logic [8*11-1:0] bm_set_index;
  logic [PRIMS-1:0] bm_bits;
  logic         bitmap_busy;
  logic         id_store_busy;
  logic         aw_push;
  logic [37:0]  aw_data;
  logic         aw_full;
  logic         w_push;
  logic [131:0] w_data;
  logic         w_full;
  logic         b_pop;
  logic [1:0]   b_data;
  logic         b_empty;
  logic         fab_aw_pop;
  logic [37:0]  fab_aw_data;
  logic         fab_aw_empty;
  logic         fab_w_pop;
  logic [131:0] fab_w_data;
  logic         fab_w_empty;
  logic         fab_b_push;
  logic [1:0]   fab_b_data;
  logic         fab_b_full;
  logic         unused_wake [3];
  logic         fabric_drained;
  logic         manager_busy;
  logic         unused_ar_pop;
  logic         unused_r_push;
  logic [130:0] unused_r_data;
  logic [383:0] unused_depth;
  logic [191:0] unused_tag;
  logic         unused_written;

  // AXI4 write port
  logic         axi_awvalid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic         axi_arvalid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rready;

  vsr_tile_store u_tile_store (
    .gpu_clk        (gpu_clk),
    .gpu_reset      (gpu_reset),
    .scan_en        (1'b0),
    .rec_rd_en      (1'b0),
    .rec_rd_slot    (1'b0),
    .rec_rd_row     (6'd0),
    .ts_rd_depth    (unused_depth),
    .ts_rd_tag      (unused_tag),
    .ts_rd_written  (unused_written),
    .rec_wr_en      (rec_wr_en),
    .rec_wr_slot    (rec_wr_slot),
    .rec_wr_row     (rec_wr_row),
    .rec_wr_lanes   (rec_wr_lanes),
    .rec_wr_depth   (384'd0),
    .rec_wr_tag     (rec_wr_tag),
    .rec_clear_en   (rec_clear_en),
    .rec_clear_slot (rec_clear_slot),
    .res_rd_en      (res_rd_en),
    .res_rd_slot    (res_rd_slot),
    .res_rd_row     (res_rd_row),
    .ts_res_tag     (ts_res_tag)
  );

  vsr_id_store #(.PRIMS(PRIMS)) u_id_store (
    .gpu_clk       (gpu_clk),
    .gpu_reset     (gpu_reset),
    .scan_en       (1'b0),
    .id_wr_en      (id_wr_en),
    .id_wr_slot    (id_wr_slot),
    .id_wr_seq     (id_wr_seq),
    .id_wr_id      (id_wr_id),
    .id_flush_en   (id_flush_en),
    .id_flush_slot (id_flush_slot),
    .id_rd_en      (id_rd_en),
    .id_rd_slot    (id_rd_slot),
    .id_rd_row     (id_rd_row),
    .id_rd_data    (id_rd_data),
    .busy          (id_store_busy)
  );

  vsr_resolve #(.PRIMS(PRIMS)) u_resolve (
    .gpu_clk        (gpu_clk),
    .gpu_reset      (gpu_reset),
    .scan_en        (1'b0),
    .link_run       (link_run),
    .end_valid      (end_valid),
    .end_ready      (end_ready),
    .end_slot       (end_slot),
    .end_addr       (end_addr),
    .end_headers    (end_headers),
    .end_status     (8'd0),
    .end_epoch      (end_epoch),
    .end_landed     (end_landed),
    .slot_release   (slot_release),
    .release_slot   (release_slot),
    .resolve_idle   (resolve_idle),
    .resolve_busy   (resolve_busy),
    .err_resolve    (err_resolve),
    .res_rd_en      (res_rd_en),
    .res_rd_slot    (res_rd_slot),
    .res_rd_row     (res_rd_row),
    .ts_res_tag     (ts_res_tag),
    .id_rd_en       (id_rd_en),
    .id_rd_slot     (id_rd_slot),
    .id_rd_row      (id_rd_row),
    .id_rd_data     (id_rd_data),
    .lock_addr      (lock_addr),
    .lock_epoch     (lock_epoch),
    .lock_queued    (1'b0),
    .lock_running   (1'b0),
    .resolved_count (resolved_count),
    .bm_clear       (bm_clear),
    .bm_set_valid   (bm_set_valid),
    .bm_set_index   (bm_set_index),
    .bm_bits        (bm_bits),
    .aw_push        (aw_push),
    .aw_data        (aw_data),
    .aw_full        (aw_full),
    .w_push         (w_push),
    .w_data         (w_data),
    .w_full         (w_full),
    .b_pop          (b_pop),
    .b_data         (b_data),
    .b_empty        (b_empty)
  );

  vsr_bitmap #(.PRIMS(PRIMS)) u_bitmap (
    .gpu_clk      (gpu_clk),
    .gpu_reset    (gpu_reset),
    .scan_en      (1'b0),
    .bm_clear     (bm_clear),
    .bm_set_valid (bm_set_valid),
    .bm_set_index (bm_set_index),
    .bm_bits      (bm_bits),
    .busy         (bitmap_busy)
  );

  vsr_async_fifo #(.WIDTH(38), .DEPTH(4)) u_aw_fifo (
    .wr_clk       (gpu_clk),
    .wr_gated_clk (gpu_clk),
    .wr_run       (link_run),
    .wr_push      (aw_push),
    .wr_data      (aw_data),
    .wr_full      (aw_full),
    .rd_clk       (fabric_clk),
    .rd_run       (fabric_link_run),
    .rd_pop       (fab_aw_pop),
    .rd_data      (fab_aw_data),
    .rd_empty     (fab_aw_empty),
    .rd_wake      (unused_wake[0]),
    .scan_en      (1'b0)
  );

  vsr_async_fifo #(.WIDTH(132), .DEPTH(16)) u_w_fifo (
    .wr_clk       (gpu_clk),
    .wr_gated_clk (gpu_clk),
    .wr_run       (link_run),
    .wr_push      (w_push),
    .wr_data      (w_data),
    .wr_full      (w_full),
    .rd_clk       (fabric_clk),
    .rd_run       (fabric_link_run),
    .rd_pop       (fab_w_pop),
    .rd_data      (fab_w_data),
    .rd_empty     (fab_w_empty),
    .rd_wake      (unused_wake[1]),
    .scan_en      (1'b0)
  );

  vsr_async_fifo #(.WIDTH(2), .DEPTH(4)) u_b_fifo (
    .wr_clk       (fabric_clk),
    .wr_gated_clk (fabric_clk),
    .wr_run       (fabric_link_run),
    .wr_push      (fab_b_push),
    .wr_data      (fab_b_data),
    .wr_full      (fab_b_full),
    .rd_clk       (gpu_clk),
    .rd_run       (link_run),
    .rd_pop       (b_pop),
    .rd_data      (b_data),
    .rd_empty     (b_empty),
    .rd_wake      (unused_wake[2]),
    .scan_en      (1'b0)
  );

  vsr_axi_manager u_axi_manager (
    .fabric_clk      (fabric_clk),
    .fabric_reset    (fabric_reset),
    .scan_en         (1'b0),
    .fabric_link_run (fabric_link_run),
    .fabric_drain    (1'b0),
    .fabric_drained  (fabric_drained),
    .manager_busy    (manager_busy),
    .aw_pop          (fab_aw_pop),
    .aw_data         (fab_aw_data),
    .aw_empty        (fab_aw_empty),
    .w_pop           (fab_w_pop),
    .w_data          (fab_w_data),
    .w_empty         (fab_w_empty),
    .b_push          (fab_b_push),
    .b_data          (fab_b_data),
    .b_full          (fab_b_full),
    .ar_pop          (unused_ar_pop),
    .ar_data         (38'd0),
    .ar_empty        (1'b1),
    .r_push          (unused_r_push),
    .r_data          (unused_r_data),
    .r_full          (1'b0),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (1'b1),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (1'b1),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (2'b00),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (1'b0),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_rvalid      (1'b0),
    .axi_rready      (axi_rready),
    .axi_rdata       (128'd0),
    .axi_rresp       (2'b00),
    .axi_rlast       (1'b0)
  );

  // clocks at 1.1 GHz and 800 MHz
  initial begin
    gpu_clk = 1'b0;
    forever begin
      #0.455 gpu_clk = 1'b1;
      #0.454 gpu_clk = 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #0.3;
    forever begin
      #0.625 fabric_clk = 1'b1;
      #0.625 fabric_clk = 1'b0;
    end
  end

  int failures;
  longint cycle;

  task automatic fail(input string reason);
    $display("FAIL %s at gpu cycle %0d", reason, cycle);
    failures++;
  endtask

  always @(posedge gpu_clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("FAIL watchdog");
      $fatal(1, "watchdog");
    end
  end

  always @(posedge gpu_clk) begin
    if (!gpu_reset && err_resolve)
      fail("resolve reported an error");
  end

  // tiles: contents, record address and the results of the run
  int          tile_headers [RECORDS];
  int          tile_visible [RECORDS];
  int          tile_groups [RECORDS];
  int          tile_length [RECORDS];
  logic [10:0] tile_list [RECORDS][$];
  logic [191:0] tile_rows [RECORDS][64];
  longint      tile_end_cycle [RECORDS];
  logic        tile_slot_of [RECORDS];
  int          tile_hold [RECORDS];
  int          tile_stall [RECORDS];
  logic        tile_described [RECORDS];
  int          tiles;

  function automatic logic [31:0] prim_id(input int tile, input int seq);
    return {8'hA5, 8'(tile), 5'd0, 11'(seq)};
  endfunction

  function automatic logic [39:0] record_address(input int number);
    return 40'h00_0040_0000 + (40'(number) << 13);
  endfunction

  function automatic int bound(input int visible, input int groups);
    int port_term;
    port_term = (port_per_mille * visible + 999) / 1000;
    return hold_fixed + (groups > port_term ? groups : port_term);
  endfunction

  function automatic logic is_visible(input int content, input int seq);
    case (content)
      SINGLE: return seq == 0;
      FIRST_64: return seq < 64;
      EVERY_FOURTH: return seq % 4 == 1;
      EVERY_SECOND: return seq % 2 == 0;
      LOW_HALF: return seq < 1024;
      HIGH_HALF: return seq >= 1024;
      default: return 1'b0;
    endcase
  endfunction

  function automatic int headers_of(input int content);
    case (content)
      EMPTY, SINGLE: return 1;
      FIRST_64: return 64;
      LOW_HALF: return 1024;
      default: return PRIMS;
    endcase
  endfunction

  // the visible sequence numbers fill the samples in order, one each
  task automatic make_tile(input int content, output int number);
    logic [11:0] tags [1024];
    int groups;
    logic [PRIMS/GROUP_IDS-1:0] seen;
    number = tiles % RECORDS;
    tiles++;
    tile_headers[number] = headers_of(content);
    tile_list[number].delete();
    seen = '0;
    groups = 0;
    for (int seq = 0; seq < tile_headers[number]; seq++) begin
      if (is_visible(content, seq)) begin
        tile_list[number].push_back(11'(seq));
        if (!seen[seq / GROUP_IDS])
          groups++;
        seen[seq / GROUP_IDS] = 1'b1;
      end
    end
    tile_visible[number] = tile_list[number].size();
    tile_groups[number] = groups;
    for (int sample = 0; sample < 1024; sample++)
      tags[sample] = sample < tile_visible[number] ? {1'b1, tile_list[number][sample]} : 12'd0;
    for (int row = 0; row < 64; row++)
      for (int lane = 0; lane < 16; lane++)
        tile_rows[number][row][12 * lane +: 12] = tags[16 * row + lane];
    tile_hold[number] = -1;
    tile_end_cycle[number] = -1;
    tile_stall[number] = 0;
    tile_described[number] = 1'b0;
  endtask

  function automatic int rows_of(input int number);
    return (tile_visible[number] + 15) / 16;
  endfunction

  function automatic int shortest(input int number);
    return 2 + tile_headers[number] + rows_of(number);
  endfunction

  // rasterizer beats in order: TILE_BEGIN, headers, one block per row of tags, blocks
  // that write nothing, TILE_END
  typedef struct packed {
    logic [2:0]  kind;
    logic [5:0]  tile;
    logic [11:0] index;
  } beat_t;

  beat_t stream [$];

  task automatic queue_tile(input int number, input int length);
    int fillers;
    tile_length[number] = length;
    fillers = length - shortest(number);
    stream.push_back('{3'(BEAT_BEGIN), 6'(number), 12'd0});
    for (int seq = 0; seq < tile_headers[number]; seq++)
      stream.push_back('{3'(BEAT_HEADER), 6'(number), 12'(seq)});
    for (int row = 0; row < rows_of(number); row++)
      stream.push_back('{3'(BEAT_BLOCK), 6'(number), 12'(row)});
    for (int filler = 0; filler < fillers; filler++)
      stream.push_back('{3'(BEAT_FILLER), 6'(number), 12'd0});
    stream.push_back('{3'(BEAT_END), 6'(number), 12'd0});
  endtask

  // The record pipeline's timing: a beat transferred in cycle t reaches S0 in t+2, where
  // headers write their IDs and a tile end is pushed to resolve; S1 in t+3, where a tile
  // begin clears its slot's fast-clear bits; and S4 in t+6, where tags are written and
  // a tile end lands.
  localparam int RING = 16;
  beat_t      at_s0 [RING];
  logic       at_s0_valid [RING];
  beat_t      at_s1 [RING];
  logic       at_s1_valid [RING];
  beat_t      at_s4 [RING];
  logic       at_s4_valid [RING];
  logic       beat_slot [RING];

  logic [1:0] slot_busy;
  logic       open_slot;
  logic       end_pending;
  int         end_count;

  always @(negedge gpu_clk) begin
    automatic int now = int'(cycle % RING);
    automatic logic release_seen = !gpu_reset && slot_release;

    rec_wr_en = 1'b0;
    rec_clear_en = 1'b0;
    id_wr_en = 1'b0;
    id_flush_en = 1'b0;
    end_landed = 1'b0;

    if (gpu_reset) begin
      slot_busy = 2'b00;
      end_valid = 1'b0;
      end_pending = 1'b0;
      for (int index = 0; index < RING; index++) begin
        at_s0_valid[index] = 1'b0;
        at_s1_valid[index] = 1'b0;
        at_s4_valid[index] = 1'b0;
      end
    end else begin
      // the end pushed last cycle was taken
      if (end_valid && end_pending)
        end_valid = 1'b0;
      end_pending = 1'b0;

      if (at_s0_valid[now]) begin
        automatic beat_t op = at_s0[now];
        at_s0_valid[now] = 1'b0;
        if (op.kind == 3'(BEAT_HEADER)) begin
          id_wr_en = 1'b1;
          id_wr_slot = beat_slot[now];
          id_wr_seq = 11'(op.index);
          id_wr_id = prim_id(int'(op.tile), int'(op.index));
        end
        if (op.kind == 3'(BEAT_END)) begin
          id_flush_en = 1'b1;
          id_flush_slot = beat_slot[now];
          if (end_valid)
            fail("a tile end was pushed while the previous one still waited");
          end_valid = 1'b1;
          end_slot = beat_slot[now];
          end_addr = record_address(int'(op.tile));
          end_headers = 12'(tile_headers[op.tile]);
          end_epoch = 4'(end_count);
          end_count++;
        end
      end
      if (at_s1_valid[(now + RING - 1) % RING] && at_s1[(now + RING - 1) % RING].kind == 3'(BEAT_BEGIN)) begin
        rec_clear_en = 1'b1;
        rec_clear_slot = beat_slot[(now + RING - 1) % RING];
      end
      at_s1_valid[(now + RING - 1) % RING] = 1'b0;
      if (at_s4_valid[(now + RING - 4) % RING]) begin
        automatic beat_t op = at_s4[(now + RING - 4) % RING];
        automatic int row = int'(op.index);
        if (op.kind == 3'(BEAT_BLOCK)) begin
          rec_wr_en = 1'b1;
          rec_wr_slot = beat_slot[(now + RING - 4) % RING];
          rec_wr_row = 6'(row);
          rec_wr_lanes = 16'hFFFF;
          rec_wr_tag = tile_rows[op.tile][row];
        end
        if (op.kind == 3'(BEAT_END))
          end_landed = 1'b1;
        at_s4_valid[(now + RING - 4) % RING] = 1'b0;
      end
      if (end_valid && end_ready)
        end_pending = 1'b1;

      // the head of the stream: a TILE_BEGIN takes slot 0 when it is free and slot 1
      // otherwise, and waits while both are busy
      if (stream.size() != 0) begin
        automatic beat_t head = stream[0];
        automatic logic take = 1'b1;
        if (head.kind == 3'(BEAT_BEGIN)) begin
          if (&slot_busy) begin
            take = 1'b0;
            tile_stall[head.tile]++;
          end else begin
            open_slot = slot_busy[0];
            slot_busy[open_slot] = 1'b1;
            tile_slot_of[head.tile] = open_slot;
          end
        end
        if (take) begin
          automatic int s0 = (now + 2) % RING;
          void'(stream.pop_front());
          at_s0[s0] = head;
          at_s0_valid[s0] = 1'b1;
          at_s1[s0] = head;
          at_s1_valid[s0] = 1'b1;
          at_s4[s0] = head;
          at_s4_valid[s0] = 1'b1;
          beat_slot[s0] = open_slot;
          if (head.kind == 3'(BEAT_END))
            tile_end_cycle[head.tile] = cycle;
        end
      end

      // a slot released in cycle r can be taken in cycle r+1
      if (release_seen) begin
        automatic int owner = -1;
        slot_busy[release_slot] = 1'b0;
        for (int number = 0; number < RECORDS; number++)
          if (tile_hold[number] < 0 && tile_end_cycle[number] >= 0 && tile_slot_of[number] == release_slot)
            owner = number;
        if (owner < 0)
          fail("a slot was released with no tile in it");
        else
          tile_hold[owner] = int'(cycle - tile_end_cycle[owner]);
      end
    end
  end

  // AXI4 memory: always ready, B a fixed time after the burst's last W beat
  logic [39:0]  aw_queue [$];
  longint       fabric_cycle;
  longint       b_due [$];
  logic [127:0] w_beats [$];
  logic [15:0]  w_strobes [$];
  int           w_lengths [$];
  int           w_count;
  logic         b_taken;

  always @(negedge fabric_clk) begin
    fabric_cycle++;
    if (fabric_reset) begin
      axi_bvalid = 1'b0;
      aw_queue.delete();
      b_due.delete();
      w_beats.delete();
      w_strobes.delete();
      w_lengths.delete();
      w_count = 0;
    end else begin
      if (b_taken) begin
        axi_bvalid = 1'b0;
        void'(b_due.pop_front());
      end
      b_taken = 1'b0;
      if (axi_awvalid)
        aw_queue.push_back(axi_awaddr);
      if (axi_wvalid) begin
        w_beats.push_back(axi_wdata);
        w_strobes.push_back(axi_wstrb);
        w_count++;
        if (axi_wlast) begin
          w_lengths.push_back(w_count);
          w_count = 0;
          b_due.push_back(fabric_cycle + WRITE_LATENCY);
        end
      end
      while (aw_queue.size() != 0 && w_lengths.size() != 0) begin
        automatic logic [39:0] address = aw_queue.pop_front();
        automatic int length = w_lengths.pop_front();
        for (int beat = 0; beat < length; beat++)
          check_beat(address + 40'(16 * beat), w_beats.pop_front(), w_strobes.pop_front());
      end
      if (!axi_bvalid && b_due.size() != 0 && b_due[0] <= fabric_cycle)
        axi_bvalid = 1'b1;
      if (axi_bvalid && axi_bready)
        b_taken = 1'b1;
    end
  end

  // final descriptors and list beats against the tile
  task automatic check_beat(input logic [39:0] address, input logic [127:0] data, input logic [15:0] strobe);
    automatic int number = int'(address[18:13]);
    automatic int offset = int'(address[12:0]);
    if (offset == 0 && data[64]) begin
      if (data[63:32] != 32'(tile_visible[number]) || data[31:0] != 32'(tile_headers[number]))
        fail($sformatf("record %0d: descriptor counts %0d visible of %0d, expected %0d of %0d", number,
                       data[63:32], data[31:0], tile_visible[number], tile_headers[number]));
      tile_described[number] = 1'b1;
    end
    if (offset >= 4096) begin
      for (int word = 0; word < 4; word++) begin
        automatic int position = (offset - 4096) / 4 + word;
        if (strobe[4 * word] != (position < tile_visible[number]))
          fail($sformatf("record %0d: list strobe of entry %0d", number, position));
        else if (strobe[4 * word] && data[32 * word +: 32] != prim_id(number, int'(tile_list[number][position])))
          fail($sformatf("record %0d: list entry %0d is %h", number, position, data[32 * word +: 32]));
      end
    end
  endtask

  // runs

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 50) begin
      @(posedge gpu_clk);
      quiet = (stream.size() == 0 && resolve_idle && !axi_bvalid && b_due.size() == 0) ? quiet + 1 : 0;
    end
  endtask

  // Steady: back-to-back tiles of one content, each recording for the given length.
  // Chain: a long tile, then short single-primitive tiles, the first recording for the
  // given length and each later one for the bound of the tile before it. Returns the
  // TILE_BEGIN stall cycles and the longest hold of a tile that another one follows, and
  // checks every record.
  task automatic run_tiles(input int content, input logic chain, input int length, input logic quiet,
                           output int stalled, output int worst_hold);
    int first;
    int count;
    int number;
    int previous;
    first = tiles % RECORDS;
    count = chain ? CHAIN_TILES : STEADY_TILES;
    previous = 0;
    for (int index = 0; index < count; index++) begin
      automatic int tile_length_now = length;
      make_tile(chain && index > 0 ? SINGLE : content, number);
      if (chain && index == 0)
        tile_length_now = shortest(number) + 64;
      else if (chain && index > 1)
        tile_length_now = bound(tile_visible[previous], tile_groups[previous]);
      queue_tile(number, tile_length_now);
      previous = number;
    end
    wait_idle();

    worst_hold = 0;
    stalled = 0;
    for (int index = 0; index < count; index++) begin
      number = (first + index) % RECORDS;
      if (!tile_described[number])
        fail($sformatf("tile %0d has no final descriptor", index));
      if (tile_hold[number] < 0)
        fail($sformatf("tile %0d never released its slot", index));
      if (index < count - 1 && tile_hold[number] > worst_hold)
        worst_hold = tile_hold[number];
      if (tile_hold[number] > bound(tile_visible[number], tile_groups[number]))
        fail($sformatf("tile %0d held its slot %0d cycles, over the bound of %0d", index, tile_hold[number],
                       bound(tile_visible[number], tile_groups[number])));
      stalled += tile_stall[number];
      if (!quiet)
        $display("  tile %2d  V %4d  R %4d  length %4d  hold %4d  bound %4d  stall %3d", index,
                 tile_visible[number], tile_groups[number], tile_length[number], tile_hold[number],
                 bound(tile_visible[number], tile_groups[number]), tile_stall[number]);
    end
  endtask

  function automatic int visible_of(input int content);
    int count;
    count = 0;
    for (int seq = 0; seq < headers_of(content); seq++)
      count += int'(is_visible(content, seq));
    return count;
  endfunction

  function automatic int groups_of(input int content);
    int count;
    logic any;
    count = 0;
    for (int group = 0; group < PRIMS / GROUP_IDS; group++) begin
      any = 1'b0;
      for (int seq = GROUP_IDS * group; seq < GROUP_IDS * group + GROUP_IDS; seq++)
        any = any | (seq < headers_of(content) && is_visible(content, seq));
      count += int'(any);
    end
    return count;
  endfunction

  string names [7] = '{"empty", "single", "first 64", "every fourth", "every second", "low half", "high half"};

  // Tiles at the bound must not stall. From there the length is lowered in steps of
  // four and then one to the shortest that does not stall, and one cycle less must
  // stall. After a stall at the bound it is raised instead.
  task automatic measure(input int content, input logic chain);
    int visible;
    int groups;
    int limit;
    int length;
    int step;
    int stalled;
    int worst;
    int at_bound;
    int shortest_length;
    int shorter_stall;
    int floor_length;
    int shortest_hold;
    visible = visible_of(content);
    groups = groups_of(content);
    limit = bound(visible, groups);
    floor_length = chain ? 4 : 2 + headers_of(content) + (visible + 15) / 16;
    if (chain)
      $display("chain after %0s: V %0d, R %0d, bound %0d", names[content], visible, groups, limit);
    else
      $display("steady %0s: V %0d, R %0d, bound %0d", names[content], visible, groups, limit);
    length = limit;
    step = -4;
    shortest_length = 0;
    shortest_hold = 0;
    shorter_stall = 0;
    at_bound = 0;
    forever begin
      run_tiles(content, chain, length, length != limit, stalled, worst);
      if (length == limit) begin
        at_bound = worst;
        if (stalled != 0) begin
          fail($sformatf("%0d stall cycles with tiles at the bound", stalled));
          step = 1;
        end
      end

      // above the bound after a stall there, upward to the first length without one
      if (step > 0) begin
        if (stalled == 0) begin
          shortest_length = length;
          shortest_hold = worst;
          break;
        end
        shorter_stall = stalled;
        if (length >= limit + 64)
          break;
        length += step;
        continue;
      end

      // below it, downward in steps of four, then back up and down in steps of one
      if (stalled == 0) begin
        shortest_length = length;
        shortest_hold = worst;
      end else if (step == -4) begin
        step = -1;
        length = shortest_length;
      end else begin
        shorter_stall = stalled;
        break;
      end
      if (step == -4 && length - 4 < floor_length)
        step = -1;
      if (length + step < floor_length)
        break;
      length += step;
    end
    if (shortest_length == 0)
      fail($sformatf("stalls at every length up to %0d", length));
    else if (shorter_stall == 0)
      fail($sformatf("no stall even at %0d cycles", shortest_length));
    $display("RESULT %0s %0s: V %0d, R %0d, bound %0d, hold %0d at the bound; shortest full-rate tile %0d (hold %0d), %0d stall cycles at %0d",
             chain ? "chain after" : "steady", names[content], visible, groups, limit, at_bound, shortest_length,
             shortest_hold, shorter_stall, shortest_length - 1);
  endtask

  initial begin
    if (!$value$plusargs("hold_fixed=%d", hold_fixed))
      hold_fixed = 167;
    if (!$value$plusargs("port_per_mille=%d", port_per_mille))
      port_per_mille = 344;
    $display("bound %0d + max(R, ceil(%0d/1000 V)) gpu cycles, R in groups of %0d IDs", hold_fixed, port_per_mille,
             GROUP_IDS);
    failures = 0;
    cycle = 0;
    fabric_cycle = 0;
    tiles = 0;
    end_count = 0;
    open_slot = 1'b0;
    b_taken = 1'b0;
    w_count = 0;
    axi_bvalid = 1'b0;
    end_valid = 1'b0;
    end_slot = 1'b0;
    end_addr = '0;
    end_headers = '0;
    end_epoch = '0;
    rec_wr_slot = 1'b0;
    rec_wr_row = '0;
    rec_wr_lanes = '0;
    rec_wr_tag = '0;
    rec_clear_slot = 1'b0;
    id_wr_slot = 1'b0;
    id_wr_seq = '0;
    id_wr_id = '0;
    id_flush_slot = 1'b0;
    for (int number = 0; number < RECORDS; number++) begin
      tile_end_cycle[number] = 0;
      tile_hold[number] = 0;
      tile_slot_of[number] = 1'b0;
    end

    gpu_reset = 1'b1;
    fabric_reset = 1'b1;
    link_run = 1'b0;
    fabric_link_run = 1'b0;
    repeat (20) @(posedge gpu_clk);
    fabric_reset = 1'b0;
    fabric_link_run = 1'b1;
    repeat (4) @(posedge gpu_clk);
    gpu_reset = 1'b0;
    link_run = 1'b1;
    repeat (10) @(posedge gpu_clk);

    for (int content = EMPTY; content <= HIGH_HALF; content++)
      measure(content, content >= EVERY_FOURTH);

    $display("%0d gpu cycles, %0d tiles", cycle, tiles);
    if (failures != 0) begin
      $display("RESOLVE HOLD FAIL: %0d failures", failures);
      $fatal(1, "resolve hold");
    end
    $display("RESOLVE HOLD PASS");
    $finish;
  end

endmodule
