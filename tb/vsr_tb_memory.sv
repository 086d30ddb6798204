`timescale 1ns/1ps

module vsr_tb_memory (
  input  logic         clk,
  input  logic         strobe,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  logic [103:0] knobs,
  input  logic [80:0]  write_error,
  input  logic [79:0]  read_error,
  input  logic [79:0]  aw_block,
  input  logic [95:0]  slow_read,
  input  logic [96:0]  slow_write
);

  localparam logic [1:0] SLVERR = 2'b10;
  localparam int RECORD_SHIFT = 13;

  logic [127:0] store_data [logic [35:0]];
  logic [15:0]  store_mask [logic [35:0]];

  // requests and responses in flight
  logic [39:0]  aw_address [$];
  logic [7:0]   aw_length [$];
  logic [127:0] w_data [$];
  logic [15:0]  w_strobe [$];
  logic [1:0]   b_response [$];
  longint       b_time [$];
  logic [39:0]  b_address [$];
  logic [39:0]  ar_address [$];
  logic [7:0]   ar_length [$];
  longint       ar_time [$];
  int           b_burst [$];
  int           w_beat;
  int           bursts;
  int           r_beat;
  longint       cycle;

  // registered outputs, forced low while the fabric side is in reset
  logic         awready_q;
  logic         wready_q;
  logic         arready_q;
  logic         bvalid_q;
  logic         rvalid_q;

  assign awready = awready_q & rst_n;
  assign wready = wready_q & rst_n;
  assign arready = arready_q & rst_n;
  assign bvalid = bvalid_q & rst_n;
  assign rvalid = rvalid_q & rst_n;

  // With slow_write[96] set a write lands only with its B response, so a fabric reset
  // drops every write not yet answered. Later writes queue behind a held one to keep
  // issue order.
  logic [35:0]  held_beat [$];
  logic [127:0] held_data [$];
  logic [15:0]  held_strobe [$];
  int           held_burst [$];

  // values present at the next rising edge
  logic         seen_aw;
  logic         seen_w;
  logic         seen_b;
  logic         seen_ar;
  logic         seen_r;
  logic [39:0]  seen_awaddr;
  logic [7:0]   seen_awlen;
  logic [127:0] seen_wdata;
  logic [15:0]  seen_wstrb;
  logic [39:0]  seen_araddr;
  logic [7:0]   seen_arlen;

  wire [7:0]  aw_ready_percent = knobs[7:0];
  wire [7:0]  w_ready_percent = knobs[15:8];
  wire [7:0]  b_valid_percent = knobs[23:16];
  wire [7:0]  ar_ready_percent = knobs[31:24];
  wire [7:0]  r_valid_percent = knobs[39:32];
  wire [15:0] read_latency_min = knobs[55:40];
  wire [15:0] read_latency_max = knobs[71:56];
  wire [15:0] write_latency_min = knobs[87:72];
  wire [15:0] write_latency_max = knobs[103:88];

  function automatic logic roll(input logic [7:0] percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic int between(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic inside_range(input logic [39:0] address, input logic [79:0] range);
    return address >= range[39:0] && address < range[79:40];
  endfunction

  // unwritten beats of the upper half read as a fixed pattern that serves as attribute tables
  function automatic logic [127:0] background(input logic [35:0] beat);
    logic [127:0] value;
    logic [31:0] part;
    value = '0;
    if (beat[35]) begin
      for (int word = 0; word < 4; word++) begin
        part = beat[31:0] * 32'h9E3779B1 + 32'(word + 1) * 32'h7F4A7C15 + 32'(beat[35:32]);
        value[32*word +: 32] = part;
      end
    end
    return value;
  endfunction

  function automatic logic [127:0] byte_mask(input logic [15:0] strobe_bits);
    logic [127:0] mask;
    for (int index = 0; index < 16; index++)
      mask[8*index +: 8] = {8{strobe_bits[index]}};
    return mask;
  endfunction

  function automatic logic [127:0] read_beat(input logic [35:0] beat);
    logic [127:0] mask;
    if (!store_mask.exists(beat))
      return background(beat);
    mask = byte_mask(store_mask[beat]);
    return (store_data[beat] & mask) | (background(beat) & ~mask);
  endfunction

  task automatic write_beat(input logic [35:0] beat, input logic [127:0] data, input logic [15:0] strobe_bits);
    logic [127:0] mask;
    logic [127:0] old_data;
    logic [15:0] old_mask;
    mask = byte_mask(strobe_bits);
    old_data = store_data.exists(beat) ? store_data[beat] : '0;
    old_mask = store_mask.exists(beat) ? store_mask[beat] : '0;
    store_data[beat] = (old_data & ~mask) | (data & mask);
    store_mask[beat] = old_mask | strobe_bits;
  endtask

  // bench access
  task automatic preload(input logic [35:0] beat, input logic [127:0] data, input logic [15:0] strobe_bits);
    write_beat(beat, data, strobe_bits);
  endtask

  function automatic logic [15:0] peek_mask(input logic [35:0] beat);
    return store_mask.exists(beat) ? store_mask[beat] : '0;
  endfunction

  function automatic logic [127:0] peek_data(input logic [35:0] beat);
    return store_mask.exists(beat) ? store_data[beat] & byte_mask(store_mask[beat]) : '0;
  endfunction

  function automatic int beats_written();
    return store_mask.num();
  endfunction

  // a record is never read while it is written, because resolve waits for earlier
  // replays of its address and a replay waits for every tile that ended before it
  function automatic logic record_region(input logic [39:0] address);
    return !address[39];
  endfunction

  function automatic logic reads_outstanding(input logic [39:0] address);
    for (int index = 0; index < ar_address.size(); index++)
      if (record_region(ar_address[index]) && ar_address[index][39:RECORD_SHIFT] == address[39:RECORD_SHIFT])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic writes_outstanding(input logic [39:0] address);
    for (int index = 0; index < aw_address.size(); index++)
      if (aw_address[index][39:RECORD_SHIFT] == address[39:RECORD_SHIFT])
        return 1'b1;
    for (int index = 0; index < b_address.size(); index++)
      if (b_address[index][39:RECORD_SHIFT] == address[39:RECORD_SHIFT])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL memory: %s at %0t", reason, $time);
    $error("memory: %s", reason);
  endtask

  initial begin
    cycle = 0;
    bursts = 0;
    w_beat = 0;
    r_beat = 0;
    awready_q = 1'b0;
    wready_q = 1'b0;
    arready_q = 1'b0;
    bvalid_q = 1'b0;
    rvalid_q = 1'b0;
    bresp = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
  end

  always @(posedge strobe) begin
    seen_aw = awvalid && awready;
    seen_w = wvalid && wready;
    seen_b = bvalid && bready;
    seen_ar = arvalid && arready;
    seen_r = rvalid && rready;
    seen_awaddr = awaddr;
    seen_awlen = awlen;
    seen_wdata = wdata;
    seen_wstrb = wstrb;
    seen_araddr = araddr;
    seen_arlen = arlen;
  end

  // readies for the next edge, decided once the manager's outputs have settled
  always @(negedge clk) begin
    if (!rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= roll(aw_ready_percent) && !(awvalid && inside_range(awaddr, aw_block));
      wready_q <= roll(w_ready_percent);
      arready_q <= roll(ar_ready_percent);
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      aw_address.delete();
      aw_length.delete();
      w_data.delete();
      w_strobe.delete();
      b_response.delete();
      b_time.delete();
      b_address.delete();
      b_burst.delete();
      held_beat.delete();
      held_data.delete();
      held_strobe.delete();
      held_burst.delete();
      ar_address.delete();
      ar_length.delete();
      ar_time.delete();
      w_beat = 0;
      r_beat = 0;
      bursts = 0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      rlast <= 1'b0;
    end else begin
      // requests
      if (seen_aw) begin
        if (record_region(seen_awaddr) && reads_outstanding(seen_awaddr))
          fail($sformatf("write to %h while a read of its record is outstanding", seen_awaddr));
        aw_address.push_back(seen_awaddr);
        aw_length.push_back(seen_awlen);
      end
      if (seen_w) begin
        w_data.push_back(seen_wdata);
        w_strobe.push_back(seen_wstrb);
      end
      if (seen_ar) begin
        if (record_region(seen_araddr) && writes_outstanding(seen_araddr))
          fail($sformatf("read of %h while a write of its record is outstanding", seen_araddr));
        ar_address.push_back(seen_araddr);
        ar_length.push_back(seen_arlen);
        if (inside_range(seen_araddr, slow_read[79:0]))
          ar_time.push_back(cycle + longint'(slow_read[95:80]));
        else
          ar_time.push_back(cycle + between(read_latency_min, read_latency_max));
      end

      // write data lands beat by beat once its address is known
      while (aw_address.size() > 0 && w_data.size() > 0) begin
        if (slow_write[96] || held_beat.size() > 0) begin
          held_beat.push_back(36'((aw_address[0] >> 4) + w_beat));
          held_data.push_back(w_data[0]);
          held_strobe.push_back(w_strobe[0]);
          held_burst.push_back(bursts);
        end else begin
          write_beat(36'((aw_address[0] >> 4) + w_beat), w_data[0], w_strobe[0]);
        end
        void'(w_data.pop_front());
        void'(w_strobe.pop_front());
        w_beat++;
        if (w_beat > int'(aw_length[0])) begin
          // with bit 80 set only odd-numbered responses fail, to tell queued responses apart
          b_response.push_back(inside_range(aw_address[0], write_error[79:0]) && !(write_error[80] && !bursts[0])
                               ? SLVERR : 2'b00);
          b_burst.push_back(bursts);
          bursts++;
          if (inside_range(aw_address[0], slow_write[79:0]))
            b_time.push_back(cycle + longint'(slow_write[95:80]));
          else
            b_time.push_back(cycle + between(write_latency_min, write_latency_max));
          b_address.push_back(aw_address[0]);
          void'(aw_address.pop_front());
          void'(aw_length.pop_front());
          w_beat = 0;
        end
      end

      // write responses
      if (seen_b) begin
        while (held_burst.size() > 0 && held_burst[0] == b_burst[0]) begin
          write_beat(held_beat.pop_front(), held_data.pop_front(), held_strobe.pop_front());
          void'(held_burst.pop_front());
        end
        void'(b_burst.pop_front());
        void'(b_response.pop_front());
        void'(b_time.pop_front());
        void'(b_address.pop_front());
      end
      if (!bvalid_q || seen_b) begin
        bvalid_q <= 1'b0;
        if (b_response.size() > 0 && b_time[0] <= cycle && roll(b_valid_percent)) begin
          bvalid_q <= 1'b1;
          bresp <= b_response[0];
        end
      end

      // read data, one burst at a time in order
      if (seen_r) begin
        r_beat++;
        if (r_beat > int'(ar_length[0])) begin
          void'(ar_address.pop_front());
          void'(ar_length.pop_front());
          void'(ar_time.pop_front());
          r_beat = 0;
        end
      end
      if (!rvalid_q || seen_r) begin
        rvalid_q <= 1'b0;
        if (ar_address.size() > 0 && ar_time[0] <= cycle && roll(r_valid_percent)) begin
          automatic logic [39:0] address = ar_address[0] + 40'(16 * r_beat);
          rvalid_q <= 1'b1;
          rdata <= read_beat(address[39:4]);
          rresp <= inside_range(address, read_error) ? SLVERR : 2'b00;
          rlast <= r_beat == int'(ar_length[0]);
        end
      end
    end
  end

endmodule
