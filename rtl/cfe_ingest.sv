module cfe_ingest
  import cfe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 run,
  input  logic                                 of_valid,
  input  logic                                 of_first,
  input  logic                                 of_last,
  input  logic [15:0]                          of_tag,
  input  logic [95:0]                          of_data,
  output logic                                 of_ready,
  input  cfg_t                                 snap,
  output logic                                 snap_taken,
  input  logic                                 snap_valid,
  output logic                                 reload,
  output logic [CHANNELS-1:0][11:0]            init_mean,
  output logic [CHANNELS-1:0][11:0]            init_dev,
  output logic                                 form,
  output logic [CHANNELS-1:0][7:0]             k,
  output logic [2:0]                           bg_shift,
  input  logic [CHANNELS-1:0][11:0]            threshold,
  input  logic                                 threshold_ready,
  input  logic                                 update_done,
  output logic                                 sample_valid,
  output logic [8:0]                           sample_beat,
  output logic [CHANNELS-1:0][1:0][11:0]       sample_pixels,
  output logic                                 sample_accept,
  input  logic                                 wr_ready,
  input  logic                                 wr_bank,
  output logic                                 wr_en,
  output logic [8:0]                           wr_addr,
  output logic [CHANNELS-1:0][31:0]            wr_data,
  output logic                                 tile_landed,
  output tile_cfg_t                            landed_cfg,
  output logic [15:0]                          tiles,
  output logic [15:0]                          drops
);

  typedef enum logic [1:0] {
    IDLE,
    FORM,
    STREAM,
    UPDATE
  } state_t;

  logic                           of_ready_q;
  logic                           arrive;
  logic                           head_valid_q;
  logic                           head_first_q;
  logic                           head_last_q;
  logic [95:0]                    head_data_q;
  logic                           head_free;
  logic                           head_valid_next;
  logic                           skid_valid_q;
  logic                           skid_first_q;
  logic                           skid_last_q;
  logic [95:0]                    skid_data_q;
  logic                           skid_valid_next;
  logic [1:0]                     held;
  logic [9:0]                     received;
  logic                           open_next;
  logic                           ready_next;
  cfg_t                           copy_q;
  logic [15:0]                    tag_q;
  state_t                         state_q;
  state_t                         state_next;
  logic [8:0]                     beat_q;
  logic [8:0]                     beat_next;
  logic                           pop;
  logic                           write;
  logic                           accept;
  logic                           drop;
  logic                           start;
  logic                           final_beat;
  logic                           loaded_q;
  logic                           restart_q;
  logic [CHANNELS-1:0][31:0]      packed_data;
  logic                           wr_en_q;
  logic [8:0]                     wr_addr_q;
  logic [CHANNELS-1:0][31:0]      wr_data_q;
  logic                           accept_q;
  logic                           landed_q;
  logic [15:0]                    tiles_q;
  logic [15:0]                    drops_q;

  // pin register and skid buffer
  assign arrive = of_valid & of_ready_q;
  assign head_free = ~head_valid_q | pop;
  assign head_valid_next = head_free ? (skid_valid_q | arrive) : 1'b1;
  assign skid_valid_next = skid_valid_q ? ~pop : (arrive & ~head_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_first_q <= skid_valid_q ? skid_first_q : of_first;
      head_last_q <= skid_valid_q ? skid_last_q : of_last;
      head_data_q <= skid_valid_q ? skid_data_q : of_data;
    end
    if (!skid_valid_q) begin
      skid_first_q <= of_first;
      skid_last_q <= of_last;
      skid_data_q <= of_data;
    end
  end

  // configuration copy and tag at of_first
  // of_ready stays low from the last beat of a tile to the end of its update,
  // so the copy of an accepted tile is never overwritten before it lands
  assign snap_taken = arrive & of_first;

  always_ff @(posedge clk) begin
    if (snap_taken) begin
      copy_q <= snap;
      tag_q <= of_tag;
    end
  end

  // reload request of the copy: the snapshot's restart request, and one that
  // an earlier copy still holds if its tile has not started. a start uses it
  // up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_q <= 1'b0;
    end else if (snap_taken) begin
      restart_q <= snap.restart | (restart_q & ~start);
    end else if (start) begin
      restart_q <= 1'b0;
    end
  end

  // framing
  assign final_beat = &beat_q;

  always_comb begin
    state_next = state_q;
    pop = 1'b0;
    write = 1'b0;
    accept = 1'b0;
    drop = 1'b0;
    start = 1'b0;
    case (state_q)
      IDLE: begin
        if (head_valid_q & head_first_q) begin
          start = 1'b1;
          state_next = FORM;
        end else begin
          pop = head_valid_q;
        end
      end
      FORM: begin
        if (threshold_ready) begin
          state_next = STREAM;
        end
      end
      STREAM: begin
        if (head_valid_q & head_first_q & (beat_q != 9'd0)) begin
          drop = 1'b1;
          start = 1'b1;
          state_next = FORM;
        end else if (head_valid_q) begin
          pop = 1'b1;
          if (final_beat & head_last_q) begin
            write = 1'b1;
            accept = 1'b1;
            state_next = UPDATE;
          end else if (final_beat | head_last_q) begin
            drop = 1'b1;
            state_next = IDLE;
          end else begin
            write = 1'b1;
          end
        end
      end
      default: begin
        if (update_done) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  assign open_next = (state_next == STREAM);
  assign beat_next = open_next ? beat_q + {8'd0, write} : 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      beat_q <= 9'd0;
    end else begin
      state_q <= state_next;
      beat_q <= beat_next;
    end
  end

  // object finder ready
  // received counts the beats of the open tile that have been taken once this
  // edge has passed, so no beat after the 512th enters while the tile is open
  assign held = {1'b0, head_valid_q} + {1'b0, skid_valid_q} - {1'b0, pop};
  assign received = {1'b0, beat_next} + {8'd0, held} + {9'd0, arrive};
  assign ready_next = snap_valid & wr_ready & ~skid_valid_next & (open_next | (state_next == IDLE)) & ~received[9];

  always_ff @(posedge clk) begin
    of_ready_q <= run & ready_next;
  end

  assign of_ready = of_ready_q;

  // background reload and threshold forming
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_q <= 1'b0;
    end else if (start) begin
      loaded_q <= 1'b1;
    end
  end

  assign reload = start & (~loaded_q | restart_q);
  assign form = start;
  assign init_mean = copy_q.init_mean;
  assign init_dev = copy_q.init_dev;
  assign k = copy_q.k;
  assign bg_shift = copy_q.bg_shift;

  // compare and pack
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      packed_data[c] = '0;
      for (int p = 0; p < 2; p++) begin
        packed_data[c][16*p +: 12] = head_data_q[24*c + 12*p +: 12];
        packed_data[c][16*p + 12] = head_data_q[24*c + 12*p +: 12] > threshold[c];
      end
    end
  end

  // bank write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
      accept_q <= 1'b0;
      landed_q <= 1'b0;
    end else begin
      wr_en_q <= write;
      accept_q <= accept;
      landed_q <= accept_q;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr_q <= beat_q;
    wr_data_q <= packed_data;
  end

  assign wr_en = wr_en_q;
  assign wr_addr = wr_addr_q;
  assign wr_data = wr_data_q;

  // border samples
  assign sample_valid = wr_en_q;
  assign sample_beat = wr_addr_q;
  assign sample_accept = accept_q;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      sample_pixels[c][0] = wr_data_q[c][11:0];
      sample_pixels[c][1] = wr_data_q[c][27:16];
    end
  end

  // landing
  assign tile_landed = landed_q;
  assign landed_cfg.tag = tag_q;
  assign landed_cfg.seq = copy_q.seq;
  assign landed_cfg.spot_thr = copy_q.spot_thr;
  assign landed_cfg.quant_offset = copy_q.quant_offset;
  assign landed_cfg.quant_shift = copy_q.quant_shift;

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles_q <= 16'd0;
      drops_q <= 16'd0;
    end else begin
      tiles_q <= tiles_q + {15'd0, accept};
      drops_q <= drops_q + {15'd0, drop};
    end
  end

  assign tiles = tiles_q;
  assign drops = drops_q;

endmodule
