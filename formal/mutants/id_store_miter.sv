// The ID store's inputs are held to what ingress and resolve give it (specification,
// Ingress, Resolve and Ordering where requests meet). Header sequence numbers count up
// from 0 in each tile, and the headers and the end of a tile go to one slot. The list
// pass reads a slot only after its tile has ended, never in the cycle of that end or
// the next one, and reads a row only if one of the tile's headers went to it. The read
// data must then match in every cycle, and busy in every cycle but the one after a
// tile's end, in which the record pipeline holds that end op in S1 and keeps the gpu
// root gate open whatever the ID store's term is.
//
// The rule on rows is applied to the row that the macro models in watched_row_ram.sv
// keep, which is taken from id_rd_row at the first edge as they take it. Reads of any
// other row return 0 in both copies. An ID bit passes through the store without
// steering it, and every bit has its own copy of the same path, so bit 0 stands for
// all 32 and the others are tied to 0.
module miter_top (
  input  logic        gpu_clk,
  input  logic        gpu_reset,
  input  logic        id_wr_en,
  input  logic        id_wr_slot,
  input  logic [10:0] id_wr_seq,
  input  logic        id_wr_bit,
  input  logic        id_flush_en,
  input  logic        id_flush_slot,
  input  logic        id_rd_en,
  input  logic        id_rd_slot,
  input  logic [7:0]  id_rd_row
);

  logic [63:0] gold_id_rd_data;
  logic [63:0] mutant_id_rd_data;
  logic        gold_busy;
  logic        mutant_busy;

  gold u_gold (
    .gpu_clk(gpu_clk), .gpu_reset(gpu_reset), .scan_en(1'b0),
    .id_wr_en(id_wr_en), .id_wr_slot(id_wr_slot), .id_wr_seq(id_wr_seq), .id_wr_id({31'd0, id_wr_bit}),
    .id_flush_en(id_flush_en), .id_flush_slot(id_flush_slot),
    .id_rd_en(id_rd_en), .id_rd_slot(id_rd_slot), .id_rd_row(id_rd_row),
    .id_rd_data(gold_id_rd_data), .busy(gold_busy)
  );

  mutant u_mutant (
    .gpu_clk(gpu_clk), .gpu_reset(gpu_reset), .scan_en(1'b0),
    .id_wr_en(id_wr_en), .id_wr_slot(id_wr_slot), .id_wr_seq(id_wr_seq), .id_wr_id({31'd0, id_wr_bit}),
    .id_flush_en(id_flush_en), .id_flush_slot(id_flush_slot),
    .id_rd_en(id_rd_en), .id_rd_slot(id_rd_slot), .id_rd_row(id_rd_row),
    .id_rd_data(mutant_id_rd_data), .busy(mutant_busy)
  );

  // one solver step a cycle, the gates being register enables
  logic [2:0] ticks = 3'd0;
  logic       primed = 1'b0;
  logic [7:0] watch;

  always @(posedge gpu_clk) begin
    if (ticks != 3'd7) begin
      ticks <= ticks + 3'd1;
    end
    if (!primed) begin
      primed <= 1'b1;
      watch <= id_rd_row;
    end
  end

  // tile state, as ingress and resolve keep it
  logic [1:0] recording;
  logic [1:0] covered;
  logic [1:0] ended_covered;
  logic [1:0] just_ended;
  logic       any_header;
  logic       header_slot;
  logic [8:0] last_seq;
  logic       ended;

  always @(posedge gpu_clk) begin
    if (gpu_reset) begin
      recording <= 2'b00;
      covered <= 2'b00;
      ended_covered <= 2'b00;
      just_ended <= 2'b00;
      any_header <= 1'b0;
      ended <= 1'b0;
    end else begin
      just_ended <= 2'b00;
      ended <= id_flush_en;
      if (id_wr_en) begin
        recording[id_wr_slot] <= 1'b1;
        any_header <= 1'b1;
        header_slot <= id_wr_slot;
        last_seq <= id_wr_seq[8:0];
        if (id_wr_seq[8:1] == watch) begin
          covered[id_wr_slot] <= 1'b1;
        end
      end
      if (id_flush_en) begin
        recording[id_flush_slot] <= 1'b0;
        covered[id_flush_slot] <= 1'b0;
        ended_covered[id_flush_slot] <= covered[id_flush_slot];
        just_ended[id_flush_slot] <= 1'b1;
        any_header <= 1'b0;
      end
    end
  end

  always @* begin
    // power-up reset for the first four edges
    if (ticks < 3'd4) begin
      assume (gpu_reset);
    end

    if (!gpu_reset) begin
      assume (!(id_wr_en && id_flush_en));
      if (id_wr_en) begin
        assume (id_wr_seq < 11'd512);
        assume (id_wr_seq[8:0] == (any_header ? last_seq + 9'd1 : 9'd0));
      end
      if (id_wr_en && any_header) begin
        assume (id_wr_slot == header_slot);
      end
      if (id_flush_en && any_header) begin
        assume (id_flush_slot == header_slot);
      end
      if (id_rd_en) begin
        assume (!recording[id_rd_slot]);
        assume (!just_ended[id_rd_slot]);
        assume (!(id_flush_en && id_flush_slot == id_rd_slot));
        if (id_rd_row == watch) begin
          assume (ended_covered[id_rd_slot]);
        end
      end
    end

    assert (gold_id_rd_data == mutant_id_rd_data);
    if (!ended) begin
      assert (gold_busy == mutant_busy);
    end
  end

endmodule
