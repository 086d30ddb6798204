module replay_helpers (
  input logic        gpu_clk,
  input logic        gpu_reset,
  input logic        start,
  input logic        cmd_active,
  input logic        aborting,
  input logic        abort_sent,
  input logic        slot_valid,
  input logic [2:0]  slot_class,
  input logic [1:0]  slot_length,
  input logic [4:0]  outstanding,
  input logic [3:0]  tag_write,
  input logic [3:0]  tag_read,
  input logic [2:0]  tag_class [16],
  input logic [1:0]  tag_length [16],
  input logic [1:0]  burst_beat,
  input logic        ar_push,
  input logic        beat_valid,
  input logic [2:0]  beat_class,
  input logic        spare_valid,
  input logic [2:0]  spare_class,
  input logic [2:0]  issue_state,
  input logic [4:0]  burst_count,
  input logic [6:0]  index_popped,
  input logic        reads_received,
  input logic [7:0]  list_left,
  input logic        list_room,
  input logic        issue_list,
  input logic        desc_done,
  input logic [6:0]  index_emitted,
  input logic [2:0]  gear_fill,
  input logic        gear_kind,
  input logic        gear_accept,
  input logic [2:0]  in_flight,
  input logic        lookup_valid,
  input logic        sum_valid,
  input logic [2:0]  skid_write,
  input logic [2:0]  skid_read,
  input logic        rank_busy
);

  localparam logic [2:0] CLASS_DESC = 3'd0;
  localparam logic [2:0] CLASS_BITMAP = 3'd1;
  localparam logic [2:0] CLASS_LIST = 3'd2;
  localparam logic [2:0] CLASS_ATTR = 3'd3;
  localparam logic [2:0] CLASS_INDEX = 3'd4;
  localparam logic [2:0] ISSUE_DESC = 3'd0;
  localparam logic [2:0] ISSUE_LIST = 3'd3;
  localparam logic [2:0] ISSUE_INDEX = 3'd4;
  localparam logic [2:0] ISSUE_DONE = 3'd5;

  // the first cycle is a reset cycle, so every check starts after it
  logic checked = 1'b0;

  always_ff @(posedge gpu_clk) begin
    checked <= 1'b1;
  end

  // index beats taken by the gearbox, attribute beats taken modulo 3 and
  // index bursts pushed, this command
  logic [6:0] accepted;
  logic [1:0] attr_phase;
  logic [4:0] pushed;

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset || start) begin
      accepted <= 7'd0;
      attr_phase <= 2'd0;
      pushed <= 5'd0;
    end else begin
      if (gear_accept && beat_class == CLASS_INDEX) begin
        accepted <= accepted + 7'd1;
      end
      if (gear_accept && beat_class == CLASS_ATTR) begin
        attr_phase <= (attr_phase == 2'd2) ? 2'd0 : attr_phase + 2'd1;
      end
      if (ar_push && slot_class == CLASS_INDEX) begin
        pushed <= pushed + 5'd1;
      end
    end
  end

  // read tags in flight
  logic [3:0] live_count;
  logic [15:0] live;
  logic [6:0] beats_due;
  logic [4:0] index_tags;
  logic head_index;

  assign live_count = tag_write - tag_read;
  assign head_index = live_count != 4'd0 && tag_class[tag_read] == CLASS_INDEX;

  always_comb begin
    beats_due = 7'd0;
    index_tags = 5'd0;
    for (int unsigned k = 0; k < 16; k++) begin
      live[k] = 4'(4'(k) - tag_read) < live_count;
      beats_due = beats_due + (live[k] ? 7'(tag_length[k]) + 7'd1 : 7'd0);
      index_tags = index_tags + 5'(live[k] && tag_class[k] == CLASS_INDEX);
    end
  end

  logic normal;
  logic beat_index;
  logic spare_index;

  assign normal = cmd_active && !aborting;
  assign beat_index = beat_valid && beat_class == CLASS_INDEX;
  assign spare_index = spare_valid && spare_class == CLASS_INDEX;

  function automatic logic length_fits(input logic [2:0] class_code, input logic [1:0] length);
    case (class_code)
      CLASS_DESC: return length == 2'd0;
      CLASS_BITMAP: return length == 2'd3;
      CLASS_LIST: return 1'b1;
      CLASS_ATTR: return length == 2'd2;
      CLASS_INDEX: return length == 2'd3;
      default: return 1'b0;
    endcase
  endfunction

  logic [3:0] tail;
  logic [1:0] attr_due;
  logic [3:0] attr_count;

  // attribute beats popped but not taken, against a whole number of bursts
  assign attr_count = 4'((live_count != 4'd0 && tag_class[tag_read] == CLASS_ATTR) ? burst_beat : 2'd0) + 4'd6
                      - 4'(beat_valid && beat_class == CLASS_ATTR) - 4'(spare_valid && spare_class == CLASS_ATTR);
  assign attr_due = 2'(attr_count % 4'd3);

  logic [4:0] short_lists;
  logic [4:0] descriptors;

  always_comb begin
    short_lists = 5'(slot_valid && slot_class == CLASS_LIST && slot_length != 2'd3);
    descriptors = 5'(slot_valid && slot_class == CLASS_DESC) + 5'(beat_valid && beat_class == CLASS_DESC)
                  + 5'(spare_valid && spare_class == CLASS_DESC);
    for (int unsigned k = 0; k < 16; k++) begin
      short_lists = short_lists + 5'(live[k] && tag_class[k] == CLASS_LIST && tag_length[k] != 2'd3);
      descriptors = descriptors + 5'(live[k] && tag_class[k] == CLASS_DESC);
    end
  end

  assign tail = tag_write - 4'd1;

  always_comb begin
    assert (checked || gpu_reset);
    if (checked) begin
      // encodings and bounds
      assert (issue_state <= ISSUE_DONE);
      assert (issue_state >= ISSUE_INDEX || burst_count == 5'd0);
      assert (issue_state != ISSUE_DONE || burst_count == 5'd24 || burst_count == 5'd0);
      assert (outstanding <= 5'd16);
      assert (in_flight <= 3'd4);
      assert (3'(skid_write - skid_read) <= 3'd4);
      assert (!slot_valid || length_fits(slot_class, slot_length));
      assert (!beat_valid || beat_class <= CLASS_INDEX);
      assert (!spare_valid || spare_class <= CLASS_INDEX);
      assert (index_popped <= 7'd96);
      assert (reads_received == (index_popped == 7'd96));
      assert (pushed <= 5'd24);
      assert (8'(accepted) + 8'(beat_index) + 8'(spare_index) <= 8'(index_popped));

      // nothing is held once a command has ended
      assert (!slot_valid || cmd_active);
      assert (!beat_valid || cmd_active);
      assert (!spare_valid || cmd_active);
      assert (outstanding == 5'd0 || cmd_active);
      assert (!aborting || abort_sent || cmd_active);
      assert (!abort_sent || (aborting && !slot_valid));
      assert (!rank_busy || cmd_active);
      assert (gear_fill == 3'd0 || cmd_active);
      assert (in_flight == 3'(lookup_valid) + 3'(sum_valid) + 3'(skid_write - skid_read));
      assert (!(cmd_active && issue_state == ISSUE_DESC) || (live_count == 4'd0 && !slot_valid && !beat_valid && !spare_valid));

      // at most one descriptor and one short list burst a command, so at
      // most 7 reads are in flight against 16 credits
      assert (short_lists <= 5'd1);
      assert (descriptors <= 5'd1);
      assert (short_lists == 5'd0 || list_left == 8'd0);
      assert (!(slot_valid && slot_class == CLASS_DESC) || live_count == 4'd0);
      assert (!(cmd_active && !slot_valid && issue_state == ISSUE_LIST) || issue_list == (list_left != 8'd0 && list_room));
      assert (live_count <= 4'd7);
      assert (!(cmd_active && issue_state >= ISSUE_LIST) || desc_done);
      assert (!desc_done || descriptors == 5'd0);
      assert (!(slot_valid && slot_class >= CLASS_LIST) || desc_done);
      assert (!(beat_valid && beat_class >= CLASS_LIST) || desc_done);
      assert (!(spare_valid && spare_class >= CLASS_LIST) || desc_done);
      for (int unsigned k = 0; k < 16; k++) begin
        assert (!(live[k] && tag_class[k] >= CLASS_LIST) || desc_done);
      end

      // credits against the tags
      assert (7'(outstanding) + 7'(burst_beat) == beats_due);
      assert (live_count != 4'd0 || (outstanding == 5'd0 && burst_beat == 2'd0));
      for (int unsigned k = 0; k < 16; k++) begin
        assert (!live[k] || length_fits(tag_class[k], tag_length[k]));
        assert (!(live[k] && live[4'(k + 1)] && tag_class[k] == CLASS_INDEX) || tag_class[4'(k + 1)] == CLASS_INDEX);
      end
      assert (live_count == 4'd0 || burst_beat <= tag_length[tag_read]);

      // reads in issue order: nothing else after the first index read
      assert (!(live_count != 4'd0 && tag_class[tail] == CLASS_INDEX && slot_valid) || slot_class == CLASS_INDEX);
      assert (!(slot_valid && slot_class != CLASS_INDEX) || (pushed == 5'd0 && index_popped == 7'd0));
      assert (!(live_count != 4'd0 && !head_index) || index_popped == 7'd0);
      assert (!(spare_valid && spare_class != CLASS_INDEX) || index_popped == 7'd0);
      assert (!(spare_index && live_count != 4'd0) || head_index);
      assert (!(beat_index && !spare_valid && live_count != 4'd0) || head_index);
      assert (!(beat_index && spare_valid) || spare_index);
      assert (!(beat_valid && beat_class != CLASS_INDEX) || index_popped == 7'(spare_index));

      // index beats, and all of them in a normal command
      assert (8'(index_popped) + 8'(index_tags) * 8'd4 <= 8'(pushed) * 8'd4 + 8'(head_index ? burst_beat : 2'd0));
      if (issue_state == ISSUE_INDEX) begin
        assert (7'(pushed) + 7'(slot_valid && slot_class == CLASS_INDEX) <= 7'(burst_count));
      end else if (issue_state != ISSUE_DONE) begin
        assert (pushed == 5'd0);
      end
      if (normal) begin
        assert (8'(pushed) * 8'd4 + 8'(head_index ? burst_beat : 2'd0) == 8'(index_popped) + 8'(index_tags) * 8'd4);
        assert (8'(index_popped) == 8'(accepted) + 8'(beat_index) + 8'(spare_index));
        if (issue_state == ISSUE_INDEX) begin
          assert (7'(pushed) + 7'(slot_valid && slot_class == CLASS_INDEX) == 7'(burst_count));
          assert (burst_count <= 5'd23);
        end else if (issue_state == ISSUE_DONE) begin
          assert (7'(pushed) + 7'(slot_valid && slot_class == CLASS_INDEX) == 7'd24);
        end else begin
          assert (pushed == 5'd0 && !(slot_valid && slot_class == CLASS_INDEX));
        end
        assert (attr_phase == attr_due);
        if (accepted == 7'd0) begin
          assert (index_emitted == 7'd0);
          assert (gear_fill == 3'd0 || !gear_kind);
          assert (2'(gear_fill % 3'd3) == attr_phase);
        end else begin
          assert (gear_kind);
          assert (9'(index_emitted) * 9'd3 + 9'(gear_fill) == 9'(accepted) * 9'd4);
        end
      end
    end
  end

endmodule

bind vsr_replay replay_helpers u_replay_helpers (.*, .issue_state(3'(issue_state)));
