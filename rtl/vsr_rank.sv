module vsr_rank #(
  parameter int PRIMS = 1024
) (
  input  logic        gpu_clk,
  input  logic        gpu_reset,
  input  logic        scan_en,

  input  logic        load_valid,
  input  logic [$clog2(PRIMS/128)-1:0] load_beat,
  input  logic [127:0] load_data,
  output logic        busy,
  output logic        busy_next,

  input  logic        lookup_en,
  input  logic        sum_en,
  input  logic [95:0] lookup_tag,
  // two copies a lane of each tag's word field: low half, then high half
  input  logic [2*8*$clog2(PRIMS/64)-1:0] lookup_select,
  output logic [95:0] lookup_entry
);

  localparam int WORDS = PRIMS / 64;
  localparam int BEATS = PRIMS / 128;
  localparam int WORD_BITS = $clog2(WORDS);
  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int COUNT_BITS = $clog2(PRIMS);
  localparam int LANES = 8;
  localparam int BYTES = 8;

  // The word select is 32:1 at 2,048, too slow to mask and count behind it
  // in one cycle, so it gets a register stage of its own there. The branches
  // at 512 keep the statements of the last signed-off release, so that the
  // base synthesizes to the same netlist.
  localparam bit SELECT_STAGE = PRIMS > 1024;

  function automatic logic [3:0] popcount8(input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int i = 0; i < 4; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  function automatic logic [6:0] sum8x4(input logic [31:0] counts);
    logic [4:0] pair [4];
    logic [5:0] quad [2];
    for (int i = 0; i < 4; i++) begin
      pair[i] = {1'b0, counts[8*i +: 4]} + {1'b0, counts[8*i+4 +: 4]};
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  // bitmap copy, one gated group per beat
  logic [63:0] word_bits [WORDS];

  for (genvar b = 0; b < BEATS; b++) begin : g_beat
    logic         beat_clk;
    logic [127:0] beat_bits;

    vsr_clock_gate u_beat_gate (
      .clk         (gpu_clk),
      .reset       (gpu_reset),
      .enable      (load_valid && load_beat == BEAT_BITS'(b)),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_bits <= load_data;
    end

    assign word_bits[2*b] = beat_bits[63:0];
    assign word_bits[2*b+1] = beat_bits[127:64];
  end

  // byte counts, then word counts of the incoming beat
  logic                  byte_valid;
  logic [BEAT_BITS-1:0]  byte_beat;
  logic [63:0]           byte_count;
  logic                  count_valid;
  logic [BEAT_BITS-1:0]  count_beat;
  logic [6:0]            count_low;
  logic [6:0]            count_high;

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset) begin
      byte_valid <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      byte_valid <= load_valid;
      count_valid <= byte_valid;
    end
  end

  logic byte_clk;
  logic count_clk;
  logic total_clk;

  vsr_clock_gate u_byte_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (load_valid),
    .test_enable (scan_en),
    .gated_clk   (byte_clk)
  );

  always_ff @(posedge byte_clk) begin
    if (load_valid) begin
      byte_beat <= load_beat;
      for (int c = 0; c < 16; c++) begin
        byte_count[4*c +: 4] <= popcount8(load_data[8*c +: 8]);
      end
    end
  end

  vsr_clock_gate u_count_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (byte_valid),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (byte_valid) begin
      count_beat <= byte_beat;
      count_low <= sum8x4(byte_count[31:0]);
      count_high <= sum8x4(byte_count[63:32]);
    end
  end

  // word prefix counts
  // The running total wraps on the last beat, which is harmless because no
  // word follows it.
  logic [COUNT_BITS-1:0] total;
  logic [COUNT_BITS-1:0] base;
  logic [COUNT_BITS-1:0] base_low;
  logic [COUNT_BITS-1:0] prefix [WORDS];
  logic [7:0]            count_pair;

  assign base = (count_beat == '0) ? '0 : total;
  assign base_low = base + COUNT_BITS'(count_low);
  assign count_pair = {1'b0, count_low} + {1'b0, count_high};

  vsr_clock_gate u_total_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (count_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (count_valid) begin
      total <= base + COUNT_BITS'(count_pair);
    end
  end

  assign prefix[0] = '0;

  for (genvar b = 0; b < BEATS; b++) begin : g_prefix
    logic                  prefix_clk;
    logic [COUNT_BITS-1:0] prefix_high;

    vsr_clock_gate u_prefix_gate (
      .clk         (gpu_clk),
      .reset       (gpu_reset),
      .enable      (count_valid && count_beat == BEAT_BITS'(b)),
      .test_enable (scan_en),
      .gated_clk   (prefix_clk)
    );

    // word 0 always starts at zero
    if (b > 0) begin : g_low
      logic [COUNT_BITS-1:0] prefix_low;

      always_ff @(posedge prefix_clk) begin
        prefix_low <= base;
      end

      assign prefix[2*b] = prefix_low;
    end

    always_ff @(posedge prefix_clk) begin
      prefix_high <= base_low;
    end

    assign prefix[2*b+1] = prefix_high;
  end

  // A beat being loaded needs no cover, because index beats always follow
  // the whole bitmap through the same register.
  assign busy = byte_valid | count_valid;
  assign busy_next = !gpu_reset && (load_valid || byte_valid);

  // lookup stage one: word select, mask, byte counts
  logic                   lookup_clk;
  logic [LANES-1:0]       lookup_valid;
  logic [COUNT_BITS-1:0]  lookup_prefix [LANES];
  logic [4*BYTES-1:0]     lookup_count [LANES];

  vsr_clock_gate u_lookup_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (lookup_en),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  // byte counts a cycle after the select
  if (SELECT_STAGE) begin : g_select_stage
    logic select_held;
    logic held_clk;

    always_ff @(posedge gpu_clk) begin
      if (gpu_reset) begin
        select_held <= 1'b0;
      end else begin
        select_held <= lookup_en;
      end
    end

    vsr_clock_gate u_held_gate (
      .clk         (gpu_clk),
      .reset       (gpu_reset),
      .enable      (select_held),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lookup
    logic [11:0]          tag;
    logic [WORD_BITS-1:0] word;
    logic [5:0]           bit_index;
    logic [63:0]          below;
    logic [63:0]          masked;

    logic [WORD_BITS-1:0] word_high;

    // tag[6 +: WORD_BITS] is the word; the select copies carry the same value
    assign tag = lookup_tag[12*i +: 12];
    assign word = lookup_select[WORD_BITS*(2*i) +: WORD_BITS];
    assign word_high = lookup_select[WORD_BITS*(2*i+1) +: WORD_BITS];
    assign bit_index = tag[5:0];

    for (genvar k = 0; k < 63; k++) begin : g_below
      assign below[k] = 6'(k) < bit_index;
    end

    assign below[63] = 1'b0;

    assign masked = {word_bits[word_high][63:32], word_bits[word][31:0]} & below;

    if (SELECT_STAGE) begin : g_select
      logic [63:0]           select_masked;
      logic [COUNT_BITS-1:0] select_prefix;
      logic                  select_valid;

      always_ff @(posedge lookup_clk) begin
        select_masked <= masked;
        select_prefix <= prefix[word_high];
        select_valid <= tag[11];
      end

      // the copies equal the tag's word field whenever a lookup is taken
      assert property (@(posedge gpu_clk) !lookup_en
                       || (word == tag[6 +: WORD_BITS] && word_high == tag[6 +: WORD_BITS]));

      always_ff @(posedge g_select_stage.held_clk) begin
        lookup_valid[i] <= select_valid;
        lookup_prefix[i] <= select_prefix;
      end

      for (genvar c = 0; c < BYTES; c++) begin : g_byte
        always_ff @(posedge g_select_stage.held_clk) begin
          lookup_count[i][4*c +: 4] <= popcount8(select_masked[8*c +: 8]);
        end
      end
    end else begin : g_direct
      always_ff @(posedge lookup_clk) begin
        lookup_valid[i] <= tag[11];
        lookup_prefix[i] <= prefix[word_high];
      end

      // the copies equal the tag's word field whenever a lookup is taken
      assert property (@(posedge gpu_clk) !lookup_en
                       || (word == tag[6 +: WORD_BITS] && word_high == tag[6 +: WORD_BITS]));

      for (genvar c = 0; c < BYTES; c++) begin : g_byte
        always_ff @(posedge lookup_clk) begin
          lookup_count[i][4*c +: 4] <= popcount8(masked[8*c +: 8]);
        end
      end
    end
  end

  // lookup stage two: count below the sample
  logic                   sum_clk;
  logic [LANES-1:0]       sum_valid;
  logic [COUNT_BITS-1:0]  sum_prefix [LANES];
  logic [6:0]             sum_count [LANES];

  vsr_clock_gate u_sum_gate (
    .clk         (gpu_clk),
    .reset       (gpu_reset),
    .enable      (sum_en),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_sum
    logic [COUNT_BITS-1:0] index;

    always_ff @(posedge sum_clk) begin
      sum_valid[i] <= lookup_valid[i];
      sum_prefix[i] <= lookup_prefix[i];
      sum_count[i] <= sum8x4(lookup_count[i]);
    end

    assign index = sum_prefix[i] + COUNT_BITS'(sum_count[i]);
    assign lookup_entry[12*i +: 12] = sum_valid[i] ? {1'b1, 11'(index)} : 12'd0;
  end

endmodule
