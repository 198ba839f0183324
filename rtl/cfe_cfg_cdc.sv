module cfe_cfg_cdc
  import cfe_pkg::*;
(
  input  logic    fab_clk,
  input  logic    fab_rst_n,
  input  logic    pix_clk,
  input  logic    pix_rst_n,
  input  cfg_t    committed,
  input  logic    commit,
  input  logic    commit_restart,
  output logic    pending,
  output status_t status,
  output cfg_t    snap,
  output logic    snap_valid,
  input  logic    snap_taken,
  input  status_t pix_status
);

  // a requester keeps its request low for GAP_CYCLES after its reset or an
  // abandoned request, and abandons a request with no acknowledge in 256 cycles
  localparam logic [7:0] GAP_CYCLES = 8'd16;
  localparam logic [7:0] TIMEOUT_LAST = 8'd255;

  // configuration, fabric side
  logic       req_sync;
  logic [1:0] req_settle_q;
  logic       req_armed_q;
  logic       ack_q;
  logic       change_q;
  logic       restart_req_q;
  logic       cfg_load;
  cfg_t       cfg_hold_q;

  // configuration, pixel side
  logic       ack_sync;
  logic       change_sync;
  logic       req_q;
  logic [7:0] req_timer_q;
  logic       req_gap_done;
  logic       req_start;
  logic       cfg_capture;
  logic       req_abandon;
  cfg_t       cfg_snap_q;
  logic       snap_valid_q;

  // status, fabric side
  logic       stat_ack_sync;
  logic       stat_req_q;
  logic [7:0] stat_timer_q;
  logic       stat_gap_done;
  logic       stat_start;
  logic       stat_capture;
  logic       stat_abandon;
  status_t    stat_q;

  // status, pixel side
  logic       stat_req_sync;
  logic [1:0] stat_settle_q;
  logic       stat_armed_q;
  logic       stat_ack_q;
  logic       stat_load;
  status_t    stat_hold_q;

  // synchronizers
  cfe_sync u_sync_req (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (req_q),
    .q     (req_sync)
  );

  cfe_sync u_sync_ack (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

  cfe_sync u_sync_change (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (change_q),
    .q     (change_sync)
  );

  cfe_sync u_sync_stat_req (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (stat_req_q),
    .q     (stat_req_sync)
  );

  cfe_sync u_sync_stat_ack (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (stat_ack_q),
    .q     (stat_ack_sync)
  );

  // configuration responder
  // the synchronizer reads low while it refills after a reset, so a low
  // request arms the responder only once settle_q shows two edges have passed
  assign cfg_load = req_armed_q & req_sync & ~ack_q;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      req_settle_q <= 2'b00;
      req_armed_q <= 1'b0;
      ack_q <= 1'b0;
      change_q <= 1'b1;
      restart_req_q <= 1'b0;
    end else begin
      req_settle_q <= {req_settle_q[0], 1'b1};
      req_armed_q <= req_armed_q | (req_settle_q[1] & ~req_sync);
      ack_q <= req_sync & (ack_q | cfg_load);
      change_q <= commit | (change_q & ~cfg_load);
      // a restart commit is kept until the hold register takes it, so every
      // one reaches the pixel side however many come before the next load
      restart_req_q <= commit_restart | (restart_req_q & ~cfg_load);
    end
  end

  // the hold register has no reset, so a fabric reset cannot change it while it is sampled
  always_ff @(posedge fab_clk) begin
    if (cfg_load) begin
      cfg_hold_q <= committed;
      cfg_hold_q.restart <= restart_req_q;
    end
  end

  // configuration requester
  // after a reset the acknowledge synchronizer reads low until it refills, so
  // the request also waits out the gap. an acknowledge from before the reset
  // is then seen and waited out, never taken for a new one
  assign req_gap_done = req_timer_q >= GAP_CYCLES;
  assign req_start = ~req_q & req_gap_done & ~ack_sync & (~snap_valid_q | change_sync);
  assign cfg_capture = req_q & ack_sync;
  assign req_abandon = req_q & ~ack_sync & (req_timer_q == TIMEOUT_LAST);

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      req_q <= 1'b0;
      req_timer_q <= 8'd0;
    end else begin
      if (req_start) begin
        req_q <= 1'b1;
        req_timer_q <= 8'd0;
      end else if (cfg_capture) begin
        req_q <= 1'b0;
        req_timer_q <= GAP_CYCLES;
      end else if (req_abandon) begin
        req_q <= 1'b0;
        req_timer_q <= 8'd0;
      end else if (req_q | ~req_gap_done) begin
        req_timer_q <= req_timer_q + 8'd1;
      end
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      cfg_snap_q <= '0;
      snap_valid_q <= 1'b0;
    end else begin
      if (cfg_capture) begin
        cfg_snap_q <= cfg_hold_q;
        snap_valid_q <= 1'b1;
      end
      // the snapshot's restart request stays set until a tile's copy takes
      // it, through any later snapshot
      if (cfg_capture) begin
        cfg_snap_q.restart <= cfg_hold_q.restart | (cfg_snap_q.restart & ~snap_taken);
      end else if (snap_taken) begin
        cfg_snap_q.restart <= 1'b0;
      end
    end
  end

  // status requester
  assign stat_gap_done = stat_timer_q >= GAP_CYCLES;
  assign stat_start = ~stat_req_q & stat_gap_done & ~stat_ack_sync;
  assign stat_capture = stat_req_q & stat_ack_sync;
  assign stat_abandon = stat_req_q & ~stat_ack_sync & (stat_timer_q == TIMEOUT_LAST);

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      stat_req_q <= 1'b0;
      stat_timer_q <= 8'd0;
    end else begin
      if (stat_start) begin
        stat_req_q <= 1'b1;
        stat_timer_q <= 8'd0;
      end else if (stat_capture) begin
        stat_req_q <= 1'b0;
        stat_timer_q <= GAP_CYCLES;
      end else if (stat_abandon) begin
        stat_req_q <= 1'b0;
        stat_timer_q <= 8'd0;
      end else if (stat_req_q | ~stat_gap_done) begin
        stat_timer_q <= stat_timer_q + 8'd1;
      end
    end
  end

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      stat_q <= '0;
    end else if (stat_capture) begin
      stat_q <= stat_hold_q;
    end
  end

  // status responder
  assign stat_load = stat_armed_q & stat_req_sync & ~stat_ack_q;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      stat_settle_q <= 2'b00;
      stat_armed_q <= 1'b0;
      stat_ack_q <= 1'b0;
    end else begin
      stat_settle_q <= {stat_settle_q[0], 1'b1};
      stat_armed_q <= stat_armed_q | (stat_settle_q[1] & ~stat_req_sync);
      stat_ack_q <= stat_req_sync & (stat_ack_q | stat_load);
    end
  end

  always_ff @(posedge pix_clk) begin
    if (stat_load) begin
      stat_hold_q <= pix_status;
    end
  end

  assign pending = change_q;
  assign status = stat_q;
  assign snap = cfg_snap_q;
  assign snap_valid = snap_valid_q;

endmodule
