// Next-state patches of the reset controller on a layout built before the
// reset-handshake mend, one for each side. Inputs are the registers' QN
// outputs and their D nets as they stand; outputs drive the D pins. Each is
// equal to the mended RTL in every state, so the patched netlist matches it
// register by register.

// fabric side: in F_RISE a fabric reset request goes to F_HOLD at once
module reset_patch_fabric (
  input  logic [2:0] fabric_state_qn,
  input  logic       fabric_request_qn,
  input  logic       gpu_reset_seen_qn,
  input  logic       link_ack_qn,
  input  logic       fabric_link_run_qn,
  input  logic [3:0] fabric_dwell_qn,
  input  logic [2:0] fabric_state_d,
  input  logic       link_ack_d,
  input  logic       fabric_link_run_d,
  input  logic       fabric_root_wake_d,
  input  logic [3:0] fabric_dwell_d,
  output logic [2:0] fabric_state_patched,
  output logic       link_ack_patched,
  output logic       fabric_link_run_patched,
  output logic       fabric_root_wake_patched,
  output logic [3:0] fabric_dwell_patched
);

  localparam logic [2:0] F_HOLD = 3'd3;
  localparam logic [2:0] F_RISE = 3'd5;

  logic [3:0] dwell;
  logic       withdraw;
  logic       dwell_restart;
  logic [3:0] dwell_next;

  assign dwell = ~fabric_dwell_qn;
  assign withdraw = ~fabric_state_qn == F_RISE && !fabric_request_qn;

  // RISE to HOLD drops link_ack and raises fabric_link_run, so the dwell
  // count restarts unless both stood so already
  assign dwell_restart = !gpu_reset_seen_qn || !link_ack_qn || fabric_link_run_qn;
  assign dwell_next = dwell_restart ? 4'd0 : (&dwell ? dwell : dwell + 4'd1);

  assign fabric_state_patched = withdraw ? F_HOLD : fabric_state_d;
  assign link_ack_patched = withdraw ? 1'b0 : link_ack_d;
  assign fabric_link_run_patched = withdraw ? 1'b1 : fabric_link_run_d;
  assign fabric_root_wake_patched = withdraw ? 1'b0 : fabric_root_wake_d;
  assign fabric_dwell_patched = withdraw ? dwell_next : fabric_dwell_d;

endmodule

// gpu side: in G_RISE an offer is not taken while a fabric reset is seen,
// and it then counts as stale, with the round-trip count started again
module reset_patch_gpu (
  input  logic [2:0] gpu_state_qn,
  input  logic       fabric_request_seen_qn,
  input  logic       gpu_request_qn,
  input  logic       fabric_reset_seen_qn,
  input  logic       gpu_reset_qn,
  input  logic       ack_seen_qn,
  input  logic       link_req_qn,
  input  logic       link_run_qn,
  input  logic [2:0] gpu_dwell_qn,
  input  logic [2:0] gpu_state_d,
  input  logic       gpu_reset_d,
  input  logic       link_run_d,
  input  logic       gpu_root_wake_d,
  input  logic       stale_offer_d,
  input  logic [2:0] gpu_dwell_d,
  input  logic [3:0] gpu_wait_d,
  output logic [2:0] gpu_state_patched,
  output logic       gpu_reset_patched,
  output logic       link_run_patched,
  output logic       gpu_root_wake_patched,
  output logic       stale_offer_patched,
  output logic [2:0] gpu_dwell_patched,
  output logic [3:0] gpu_wait_patched
);

  localparam logic [2:0] G_RISE = 3'd3;

  logic [2:0] dwell;
  logic       hold_offer;
  logic       dwell_restart;
  logic [2:0] dwell_next;

  assign dwell = ~gpu_dwell_qn;
  assign hold_offer = ~gpu_state_qn == G_RISE && !fabric_request_seen_qn
    && !(!gpu_request_qn && !fabric_reset_seen_qn);

  // staying in RISE keeps link_req up and link_run down
  assign dwell_restart = link_req_qn || !link_run_qn || !gpu_request_qn;
  assign dwell_next = dwell_restart ? 3'd0 : (&dwell ? dwell : dwell + 3'd1);

  assign gpu_state_patched = hold_offer ? G_RISE : gpu_state_d;
  assign gpu_reset_patched = hold_offer ? !gpu_request_qn || !gpu_reset_qn : gpu_reset_d;
  assign link_run_patched = hold_offer ? 1'b0 : link_run_d;
  assign gpu_root_wake_patched = hold_offer ? 1'b1 : gpu_root_wake_d;
  assign stale_offer_patched = hold_offer ? !ack_seen_qn : stale_offer_d;
  assign gpu_dwell_patched = hold_offer ? dwell_next : gpu_dwell_d;
  assign gpu_wait_patched = hold_offer ? 4'd0 : gpu_wait_d;

endmodule
