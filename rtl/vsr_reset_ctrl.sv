module vsr_reset_ctrl (
  input  logic gpu_clk,
  input  logic gpu_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic scan_mode,
  output logic gpu_reset,
  output logic link_run,
  output logic fabric_reset,
  output logic fabric_drain,
  input  logic fabric_drained,
  output logic fabric_link_run,
  output logic gpu_root_reset,
  output logic gpu_root_wake,
  output logic fabric_root_reset,
  output logic fabric_root_wake
);

  // a level changed on a reset is held this many cycles of its own clock, so
  // that the other side has sampled it in its state machine before it moves
  localparam logic [2:0] HOLD_CYCLES = 3'd7;

  // a side waits this long where its own timing must cover an answer from
  // the other side and that answer's way back, as a level that one side takes
  // back can still be acted on by the other side for a few cycles
  localparam logic [3:0] ROUND_TRIP_CYCLES = 4'd15;

  typedef enum logic [2:0] {
    G_UP,
    G_HOLD,
    G_CLEAR,
    G_RISE,
    G_ABORT
  } gpu_state_t;

  typedef enum logic [2:0] {
    F_UP,
    F_DRAIN,
    F_STOP,
    F_HOLD,
    F_CLEAR,
    F_RISE
  } fabric_state_t;

  logic          gpu_rst_n_sync;
  logic          gpu_request;
  logic          fabric_rst_n_seen;
  logic          fabric_request_seen;
  logic          fabric_reset_seen;
  logic          gpu_restart;
  logic          link_req;
  logic          ack_seen;
  logic [2:0]    gpu_dwell;
  logic          gpu_settled;
  logic [3:0]    gpu_wait;
  logic          gpu_waited;
  logic          ack_dropped;
  logic          ack_dropped_next;
  logic          stale_offer;
  logic          stale_offer_next;
  gpu_state_t    gpu_state;
  gpu_state_t    gpu_next;
  logic          gpu_reset_next;
  logic          link_req_next;
  logic          link_run_next;

  logic          fabric_rst_n_sync;
  logic          fabric_request;
  logic          gpu_rst_n_seen;
  logic          gpu_request_seen;
  logic          gpu_reset_seen;
  logic          fabric_restart;
  logic          fabric_hold;
  logic          link_ack;
  logic          req_seen;
  logic [3:0]    fabric_dwell;
  logic          fabric_settled;
  logic          fabric_waited;
  fabric_state_t fabric_state;
  fabric_state_t fabric_next;
  logic          fabric_hold_next;
  logic          link_ack_next;
  logic          fabric_link_run_next;
  logic          fabric_reset_next;
  logic          fabric_drain_next;

  // gpu reset chain: synchronizer, request flop, gpu_reset flop
  vsr_reset_sync u_gpu_reset_sync (
    .clk        (gpu_clk),
    .rst_n      (gpu_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (gpu_rst_n_sync)
  );

  always_ff @(posedge gpu_clk) begin
    gpu_request <= !gpu_rst_n_sync;
  end

  // fabric reset as seen in the gpu domain
  vsr_reset_sync u_fabric_reset_view (
    .clk        (gpu_clk),
    .rst_n      (fabric_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (fabric_rst_n_seen)
  );

  always_ff @(posedge gpu_clk) begin
    fabric_request_seen <= !fabric_rst_n_seen;
    fabric_reset_seen <= fabric_request_seen;
  end

  // a side that sees both resets goes to HOLD from any state, which also
  // gives the handshake flops a known value in four-state simulation
  assign gpu_restart = gpu_request && fabric_reset_seen;

  vsr_sync u_ack_sync (
    .clk   (gpu_clk),
    .clear (1'b0),
    .d     (link_ack),
    .q     (ack_seen)
  );

  // gpu handshake
  assign gpu_settled = gpu_dwell == HOLD_CYCLES;
  assign gpu_waited = gpu_wait == ROUND_TRIP_CYCLES;

  // an ack of 0 seen in HOLD or CLEAR a round trip after req fell is the
  // fabric's answer to that req, so an ack of 1 after it is a new offer and
  // not a level left over from a request that was taken back
  assign ack_dropped_next = !gpu_restart && (gpu_next == G_HOLD || gpu_next == G_CLEAR)
    && (ack_dropped || (!ack_seen && gpu_waited));

  always_comb begin
    gpu_next = gpu_state;
    case (gpu_state)
      G_UP: begin
        if (!ack_seen) begin
          gpu_next = G_ABORT;
        end else if (gpu_reset && gpu_settled) begin
          gpu_next = G_HOLD;
        end
      end
      G_HOLD: begin
        if (ack_dropped) begin
          gpu_next = G_CLEAR;
        end
      end
      G_CLEAR: begin
        if (!gpu_request && gpu_settled && ack_dropped) begin
          gpu_next = G_RISE;
        end
      end
      G_RISE: begin
        if (ack_seen && !fabric_request_seen && (!stale_offer || gpu_waited)) begin
          gpu_next = G_UP;
        end
      end
      G_ABORT: begin
        if (ack_seen) begin
          gpu_next = G_UP;
        end else if (gpu_request) begin
          gpu_next = G_CLEAR;
        end
      end
      default: begin
        gpu_next = G_HOLD;
      end
    endcase
    if (gpu_restart) begin
      gpu_next = G_HOLD;
    end
  end

  // An offer already seen when RISE is entered may be the one that the fabric
  // takes back after its round trip, and so may one seen while a fabric reset
  // is seen, which the fabric side takes back for that reset. Such an offer is
  // taken only once it has stood for a round trip after both.
  assign stale_offer_next = gpu_next == G_RISE && ack_seen
    && (gpu_state != G_RISE || stale_offer || fabric_request_seen);

  // gpu_reset stays asserted until a handshake started after the request has completed
  assign gpu_reset_next = gpu_request | (gpu_reset & !(gpu_state == G_RISE && gpu_next == G_UP));
  assign link_req_next = gpu_next == G_UP || gpu_next == G_RISE;
  assign link_run_next = gpu_next == G_UP || gpu_next == G_HOLD;

  always_ff @(posedge gpu_clk) begin
    gpu_state <= gpu_next;
    gpu_reset <= gpu_reset_next;
    link_req <= link_req_next;
    link_run <= link_run_next;
    ack_dropped <= ack_dropped_next;
    stale_offer <= stale_offer_next;
  end

  // Copies for the root gate alone. gpu_reset and link_run fan out across the
  // whole domain, and their buffer trees do not fit the enable path.
  always_ff @(posedge gpu_clk) begin
    gpu_root_reset <= gpu_reset_next;
    gpu_root_wake <= !link_run_next;
  end

  always_ff @(posedge gpu_clk) begin
    if (gpu_restart) begin
      gpu_dwell <= '0;
    end else if (link_req_next != link_req || link_run_next != link_run) begin
      gpu_dwell <= '0;
    end else if (gpu_request && gpu_state != G_UP) begin
      gpu_dwell <= '0;
    end else if (!gpu_settled) begin
      gpu_dwell <= gpu_dwell + 3'd1;
    end
  end

  // cycles since req last changed, or since a fabric reset was last seen in RISE
  always_ff @(posedge gpu_clk) begin
    if (gpu_restart || link_req_next != link_req || (gpu_state == G_RISE && fabric_request_seen)) begin
      gpu_wait <= '0;
    end else if (!gpu_waited) begin
      gpu_wait <= gpu_wait + 4'd1;
    end
  end

  // fabric reset chain
  vsr_reset_sync u_fabric_reset_sync (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (fabric_rst_n_sync)
  );

  always_ff @(posedge fabric_clk) begin
    fabric_request <= !fabric_rst_n_sync;
  end

  // gpu reset as seen in the fabric domain
  vsr_reset_sync u_gpu_reset_view (
    .clk        (fabric_clk),
    .rst_n      (gpu_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (gpu_rst_n_seen)
  );

  always_ff @(posedge fabric_clk) begin
    gpu_request_seen <= !gpu_rst_n_seen;
    gpu_reset_seen <= gpu_request_seen;
  end

  assign fabric_restart = fabric_request && gpu_reset_seen;

  vsr_sync u_req_sync (
    .clk   (fabric_clk),
    .clear (1'b0),
    .d     (link_req),
    .q     (req_seen)
  );

  // fabric handshake
  assign fabric_settled = fabric_dwell >= 4'(HOLD_CYCLES);
  assign fabric_waited = fabric_dwell == ROUND_TRIP_CYCLES;

  always_comb begin
    fabric_next = fabric_state;
    case (fabric_state)
      F_UP: begin
        if (!req_seen) begin
          fabric_next = F_DRAIN;
        end else if (fabric_hold && fabric_settled) begin
          fabric_next = F_HOLD;
        end
      end
      F_DRAIN: begin
        if (fabric_hold || fabric_drained) begin
          fabric_next = F_STOP;
        end
      end
      F_STOP: begin
        if (req_seen && !fabric_request) begin
          fabric_next = F_UP;
        end
      end
      // the halves clear once the gpu side has had a round trip to stop; a
      // gpu side still requesting then is in RISE with its halves clear
      F_HOLD: begin
        if (fabric_waited) begin
          fabric_next = F_CLEAR;
        end
      end
      F_CLEAR: begin
        if (!fabric_request && fabric_settled) begin
          fabric_next = F_RISE;
        end
      end
      // An offer left unanswered for a round trip is taken back, because a
      // gpu side sent to HOLD after the offer waits for ack 0 before it takes
      // another. A new fabric reset takes it back at once, ahead of req, so
      // that a gpu side in RISE never leaves reset on it.
      F_RISE: begin
        if (fabric_request) begin
          fabric_next = F_HOLD;
        end else if (req_seen) begin
          fabric_next = F_UP;
        end else if (fabric_hold && fabric_waited) begin
          fabric_next = F_HOLD;
        end
      end
      default: begin
        fabric_next = F_HOLD;
      end
    endcase
    if (fabric_restart) begin
      fabric_next = F_HOLD;
    end
  end

  assign fabric_hold_next = fabric_request
    | (fabric_hold & !((fabric_state == F_RISE || fabric_state == F_STOP) && fabric_next == F_UP));
  assign link_ack_next = fabric_next == F_UP || fabric_next == F_DRAIN || fabric_next == F_RISE;
  assign fabric_link_run_next = fabric_next == F_UP || fabric_next == F_DRAIN || fabric_next == F_HOLD;

  assign fabric_reset_next = fabric_hold_next || !(fabric_next == F_UP || fabric_next == F_DRAIN);
  assign fabric_drain_next = fabric_next == F_DRAIN;

  always_ff @(posedge fabric_clk) begin
    fabric_state <= fabric_next;
    fabric_hold <= fabric_hold_next;
    fabric_reset <= fabric_reset_next;
    fabric_drain <= fabric_drain_next;
    link_ack <= link_ack_next;
    fabric_link_run <= fabric_link_run_next;
  end

  // root gate copies
  always_ff @(posedge fabric_clk) begin
    fabric_root_reset <= fabric_reset_next;
    fabric_root_wake <= !fabric_link_run_next || fabric_drain_next;
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_restart) begin
      fabric_dwell <= '0;
    end else if (link_ack_next != link_ack || fabric_link_run_next != fabric_link_run) begin
      fabric_dwell <= '0;
    end else if (fabric_request && fabric_state == F_CLEAR) begin
      fabric_dwell <= '0;
    end else if (!fabric_waited) begin
      fabric_dwell <= fabric_dwell + 4'd1;
    end
  end

endmodule
