module cfe
  import cfe_pkg::*;
(
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  input  logic        of_valid,
  output logic        of_ready,
  input  logic        of_first,
  input  logic        of_last,
  input  logic [15:0] of_tag,
  input  logic [95:0] of_data,

  output logic        is_start,
  output logic [15:0] is_tag,
  output logic        is_valid,
  output logic [51:0] is_data,

  output logic        ev_valid,
  input  logic        ev_ready,
  output logic        ev_first,
  output logic        ev_last,
  output logic [63:0] ev_data,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // pixel reset
  logic run;
  logic rst_n;

  cfe_reset_sync u_reset_sync (
    .clk       (pix_clk),
    .rst_n_in  (pix_rst_n),
    .test_mode (test_mode),
    .run       (run),
    .rst_n     (rst_n)
  );

  // configuration and status
  cfg_t      committed;
  logic      commit;
  logic      commit_restart;
  logic      snap_taken;
  logic      pending;
  status_t   status;
  cfg_t      snap;
  logic      snap_valid;
  status_t   pix_status;
  logic [15:0] tiles;
  logic [15:0] drops;
  logic [15:0] records;

  cfe_ahb_regs u_ahb_regs (
    .clk           (fab_clk),
    .rst_n         (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .committed     (committed),
    .commit        (commit),
    .commit_restart (commit_restart),
    .pending       (pending),
    .status        (status)
  );

  cfe_cfg_cdc u_cfg_cdc (
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .pix_clk    (pix_clk),
    .pix_rst_n  (rst_n),
    .committed  (committed),
    .commit     (commit),
    .commit_restart (commit_restart),
    .pending    (pending),
    .status     (status),
    .snap       (snap),
    .snap_valid (snap_valid),
    .snap_taken (snap_taken),
    .pix_status (pix_status)
  );

  assign pix_status.snap_valid = snap_valid;
  assign pix_status.snap_seq = snap.seq;
  assign pix_status.tiles = tiles;
  assign pix_status.records = records;
  assign pix_status.drops = drops;

  // ingest side
  logic                 wr_ready;
  logic                 wr_bank;
  logic                 wr_en;
  logic [8:0]           wr_addr;
  logic [3:0][31:0]     wr_data;
  logic                 tile_landed;
  tile_cfg_t            landed_cfg;

  logic                           bg_reload;
  logic [CHANNELS-1:0][11:0]      bg_init_mean;
  logic [CHANNELS-1:0][11:0]      bg_init_dev;
  logic                           bg_form;
  logic [CHANNELS-1:0][7:0]       bg_k;
  logic [2:0]                     bg_shift;
  logic [CHANNELS-1:0][11:0]      threshold;
  logic                           threshold_ready;
  logic                           update_done;
  logic                           sample_valid;
  logic [8:0]                     sample_beat;
  logic [CHANNELS-1:0][1:0][11:0] sample_pixels;
  logic                           sample_accept;

  cfe_ingest u_ingest (
    .clk             (pix_clk),
    .rst_n           (rst_n),
    .run             (run),
    .of_valid        (of_valid),
    .of_first        (of_first),
    .of_last         (of_last),
    .of_tag          (of_tag),
    .of_data         (of_data),
    .of_ready        (of_ready),
    .snap            (snap),
    .snap_taken      (snap_taken),
    .snap_valid      (snap_valid),
    .reload          (bg_reload),
    .init_mean       (bg_init_mean),
    .init_dev        (bg_init_dev),
    .form            (bg_form),
    .k               (bg_k),
    .bg_shift        (bg_shift),
    .threshold       (threshold),
    .threshold_ready (threshold_ready),
    .update_done     (update_done),
    .sample_valid    (sample_valid),
    .sample_beat     (sample_beat),
    .sample_pixels   (sample_pixels),
    .sample_accept   (sample_accept),
    .wr_ready        (wr_ready),
    .wr_bank         (wr_bank),
    .wr_en           (wr_en),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .tile_landed     (tile_landed),
    .landed_cfg      (landed_cfg),
    .tiles           (tiles),
    .drops           (drops)
  );

  cfe_background u_background (
    .clk             (pix_clk),
    .rst_n           (rst_n),
    .reload          (bg_reload),
    .init_mean       (bg_init_mean),
    .init_dev        (bg_init_dev),
    .form            (bg_form),
    .k               (bg_k),
    .bg_shift        (bg_shift),
    .sample_valid    (sample_valid),
    .sample_beat     (sample_beat),
    .sample_pixels   (sample_pixels),
    .sample_accept   (sample_accept),
    .threshold       (threshold),
    .threshold_ready (threshold_ready),
    .update_done     (update_done)
  );

  // banks
  logic                 tile_ready;
  logic                 tile_bank;
  tile_cfg_t            tile_cfg;
  logic                 tile_take;
  logic                 bank_release;
  logic                 pass_bank;
  logic                 rd0_en;
  logic [8:0]           rd0_addr;
  logic                 rd1_en;
  logic [8:0]           rd1_addr;
  logic [1:0][3:0]        sram_csb0;
  logic [1:0][3:0]        sram_web0;
  logic [1:0][3:0][3:0]   sram_wmask0;
  logic [1:0][3:0][8:0]   sram_addr0;
  logic [1:0][3:0][31:0]  sram_din0;
  logic [1:0][3:0][31:0]  sram_dout0;
  logic [1:0][3:0]        sram_csb1;
  logic [1:0][3:0][8:0]   sram_addr1;
  logic [1:0][3:0][31:0]  sram_dout1;

  cfe_bank_ctrl u_bank_ctrl (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .wr_ready     (wr_ready),
    .wr_bank      (wr_bank),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .tile_landed  (tile_landed),
    .landed_cfg   (landed_cfg),
    .tile_ready   (tile_ready),
    .tile_bank    (tile_bank),
    .tile_cfg     (tile_cfg),
    .tile_take    (tile_take),
    .bank_release (bank_release),
    .pass_bank    (pass_bank),
    .rd0_en       (rd0_en),
    .rd0_addr     (rd0_addr),
    .rd1_en       (rd1_en),
    .rd1_addr     (rd1_addr),
    .sram_csb0    (sram_csb0),
    .sram_web0    (sram_web0),
    .sram_wmask0  (sram_wmask0),
    .sram_addr0   (sram_addr0),
    .sram_din0    (sram_din0),
    .sram_csb1    (sram_csb1),
    .sram_addr1   (sram_addr1)
  );

  // memories, bank b of channel c
  cfe_sram u_sram_b0c0 (
    .clk    (pix_clk),
    .csb0   (sram_csb0[0][0]),
    .web0   (sram_web0[0][0]),
    .wmask0 (sram_wmask0[0][0]),
    .addr0  (sram_addr0[0][0]),
    .din0   (sram_din0[0][0]),
    .dout0  (sram_dout0[0][0]),
    .csb1   (sram_csb1[0][0]),
    .addr1  (sram_addr1[0][0]),
    .dout1  (sram_dout1[0][0])
  );

  cfe_sram u_sram_b0c1 (
    .clk    (pix_clk),
    .csb0   (sram_csb0[0][1]),
    .web0   (sram_web0[0][1]),
    .wmask0 (sram_wmask0[0][1]),
    .addr0  (sram_addr0[0][1]),
    .din0   (sram_din0[0][1]),
    .dout0  (sram_dout0[0][1]),
    .csb1   (sram_csb1[0][1]),
    .addr1  (sram_addr1[0][1]),
    .dout1  (sram_dout1[0][1])
  );

  cfe_sram u_sram_b0c2 (
    .clk    (pix_clk),
    .csb0   (sram_csb0[0][2]),
    .web0   (sram_web0[0][2]),
    .wmask0 (sram_wmask0[0][2]),
    .addr0  (sram_addr0[0][2]),
    .din0   (sram_din0[0][2]),
    .dout0  (sram_dout0[0][2]),
    .csb1   (sram_csb1[0][2]),
    .addr1  (sram_addr1[0][2]),
    .dout1  (sram_dout1[0][2])
  );

  cfe_sram u_sram_b0c3 (
    .clk    (pix_clk),
    .csb0   (sram_csb0[0][3]),
    .web0   (sram_web0[0][3]),
    .wmask0 (sram_wmask0[0][3]),
    .addr0  (sram_addr0[0][3]),
    .din0   (sram_din0[0][3]),
    .dout0  (sram_dout0[0][3]),
    .csb1   (sram_csb1[0][3]),
    .addr1  (sram_addr1[0][3]),
    .dout1  (sram_dout1[0][3])
  );

  cfe_sram u_sram_b1c0 (
    .clk    (pix_clk),
    .csb0   (sram_csb0[1][0]),
    .web0   (sram_web0[1][0]),
    .wmask0 (sram_wmask0[1][0]),
    .addr0  (sram_addr0[1][0]),
    .din0   (sram_din0[1][0]),
    .dout0  (sram_dout0[1][0]),
    .csb1   (sram_csb1[1][0]),
    .addr1  (sram_addr1[1][0]),
    .dout1  (sram_dout1[1][0])
  );

  cfe_sram u_sram_b1c1 (
    .clk    (pix_clk),
    .csb0   (sram_csb0[1][1]),
    .web0   (sram_web0[1][1]),
    .wmask0 (sram_wmask0[1][1]),
    .addr0  (sram_addr0[1][1]),
    .din0   (sram_din0[1][1]),
    .dout0  (sram_dout0[1][1]),
    .csb1   (sram_csb1[1][1]),
    .addr1  (sram_addr1[1][1]),
    .dout1  (sram_dout1[1][1])
  );

  cfe_sram u_sram_b1c2 (
    .clk    (pix_clk),
    .csb0   (sram_csb0[1][2]),
    .web0   (sram_web0[1][2]),
    .wmask0 (sram_wmask0[1][2]),
    .addr0  (sram_addr0[1][2]),
    .din0   (sram_din0[1][2]),
    .dout0  (sram_dout0[1][2]),
    .csb1   (sram_csb1[1][2]),
    .addr1  (sram_addr1[1][2]),
    .dout1  (sram_dout1[1][2])
  );

  cfe_sram u_sram_b1c3 (
    .clk    (pix_clk),
    .csb0   (sram_csb0[1][3]),
    .web0   (sram_web0[1][3]),
    .wmask0 (sram_wmask0[1][3]),
    .addr0  (sram_addr0[1][3]),
    .din0   (sram_din0[1][3]),
    .dout0  (sram_dout0[1][3]),
    .csb1   (sram_csb1[1][3]),
    .addr1  (sram_addr1[1][3]),
    .dout1  (sram_dout1[1][3])
  );

  // pass control
  tile_cfg_t  pass_cfg;
  logic       start_next;
  logic       window_valid;
  logic [4:0] window_row;
  logic [4:0] window_col;
  logic       cooc_idle;
  logic       record_take;
  logic [3:0] cooc_idle_channel;

  assign cooc_idle = &cooc_idle_channel;

  cfe_pass_ctrl u_pass_ctrl (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .tile_ready   (tile_ready),
    .tile_bank    (tile_bank),
    .tile_cfg     (tile_cfg),
    .tile_take    (tile_take),
    .bank_release (bank_release),
    .cooc_idle    (cooc_idle),
    .record_take  (record_take),
    .pass_bank    (pass_bank),
    .rd0_en       (rd0_en),
    .rd0_addr     (rd0_addr),
    .rd1_en       (rd1_en),
    .rd1_addr     (rd1_addr),
    .pass_cfg     (pass_cfg),
    .start_next   (start_next),
    .window_valid (window_valid),
    .window_row   (window_row),
    .window_col   (window_col)
  );

  // channel columns
  pixel_t [3:0]        pixel;
  accum_result_t [3:0] accum;
  logic [3:0]          accum_valid;
  logic [3:0]          accum_clipped;
  logic [3:0]          accum_edge;
  logic                pixel_border;
  texture_t [3:0]      texture;
  logic [3:0]          texture_valid;

  // border of the P4 pixel. The four windows' P4 row and column
  // registers are copies: each takes the pass controller's row and column
  // through the same three stages on the same clock, with no reset and no
  // enable, so one decode of window 3's copy serves every channel.
  assign pixel_border = (pixel[3].row == 5'd0) | (pixel[3].row == 5'd31)
                      | (pixel[3].col == 5'd0) | (pixel[3].col == 5'd31);

  cfe_window u_window_c0 (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .dout0_bank0  (sram_dout0[0][0]),
    .dout1_bank0  (sram_dout1[0][0]),
    .dout0_bank1  (sram_dout0[1][0]),
    .dout1_bank1  (sram_dout1[1][0]),
    .spot_thr     (pass_cfg.spot_thr[0]),
    .pass_bank    (pass_bank),
    .window_valid (window_valid),
    .window_row   (window_row),
    .window_col   (window_col),
    .pixel        (pixel[0])
  );

  cfe_accum u_accum_c0 (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pixel        (pixel[0]),
    .result       (accum[0]),
    .result_valid (accum_valid[0]),
    .clipped      (accum_clipped[0]),
    .border       (pixel_border),
    .edge_flag    (accum_edge[0]),
    .result_take  (record_take)
  );

  cfe_cooc u_cooc_c0 (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pixel        (pixel[0]),
    .quant_offset (pass_cfg.quant_offset[0]),
    .quant_shift  (pass_cfg.quant_shift[0]),
    .result       (texture[0]),
    .result_valid (texture_valid[0]),
    .result_take  (record_take),
    .idle         (cooc_idle_channel[0])
  );

  cfe_window u_window_c1 (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .dout0_bank0  (sram_dout0[0][1]),
    .dout1_bank0  (sram_dout1[0][1]),
    .dout0_bank1  (sram_dout0[1][1]),
    .dout1_bank1  (sram_dout1[1][1]),
    .spot_thr     (pass_cfg.spot_thr[1]),
    .pass_bank    (pass_bank),
    .window_valid (window_valid),
    .window_row   (window_row),
    .window_col   (window_col),
    .pixel        (pixel[1])
  );

  cfe_accum u_accum_c1 (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pixel        (pixel[1]),
    .result       (accum[1]),
    .result_valid (accum_valid[1]),
    .clipped      (accum_clipped[1]),
    .border       (pixel_border),
    .edge_flag    (accum_edge[1]),
    .result_take  (record_take)
  );

  cfe_cooc u_cooc_c1 (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pixel        (pixel[1]),
    .quant_offset (pass_cfg.quant_offset[1]),
    .quant_shift  (pass_cfg.quant_shift[1]),
    .result       (texture[1]),
    .result_valid (texture_valid[1]),
    .result_take  (record_take),
    .idle         (cooc_idle_channel[1])
  );

  cfe_window u_window_c2 (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .dout0_bank0  (sram_dout0[0][2]),
    .dout1_bank0  (sram_dout1[0][2]),
    .dout0_bank1  (sram_dout0[1][2]),
    .dout1_bank1  (sram_dout1[1][2]),
    .spot_thr     (pass_cfg.spot_thr[2]),
    .pass_bank    (pass_bank),
    .window_valid (window_valid),
    .window_row   (window_row),
    .window_col   (window_col),
    .pixel        (pixel[2])
  );

  cfe_accum u_accum_c2 (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pixel        (pixel[2]),
    .result       (accum[2]),
    .result_valid (accum_valid[2]),
    .clipped      (accum_clipped[2]),
    .border       (pixel_border),
    .edge_flag    (accum_edge[2]),
    .result_take  (record_take)
  );

  cfe_cooc u_cooc_c2 (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pixel        (pixel[2]),
    .quant_offset (pass_cfg.quant_offset[2]),
    .quant_shift  (pass_cfg.quant_shift[2]),
    .result       (texture[2]),
    .result_valid (texture_valid[2]),
    .result_take  (record_take),
    .idle         (cooc_idle_channel[2])
  );

  cfe_window u_window_c3 (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .dout0_bank0  (sram_dout0[0][3]),
    .dout1_bank0  (sram_dout1[0][3]),
    .dout0_bank1  (sram_dout0[1][3]),
    .dout1_bank1  (sram_dout1[1][3]),
    .spot_thr     (pass_cfg.spot_thr[3]),
    .pass_bank    (pass_bank),
    .window_valid (window_valid),
    .window_row   (window_row),
    .window_col   (window_col),
    .pixel        (pixel[3])
  );

  cfe_accum u_accum_c3 (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pixel        (pixel[3]),
    .result       (accum[3]),
    .result_valid (accum_valid[3]),
    .clipped      (accum_clipped[3]),
    .border       (pixel_border),
    .edge_flag    (accum_edge[3]),
    .result_take  (record_take)
  );

  cfe_cooc u_cooc_c3 (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pixel        (pixel[3]),
    .quant_offset (pass_cfg.quant_offset[3]),
    .quant_shift  (pass_cfg.quant_shift[3]),
    .result       (texture[3]),
    .result_valid (texture_valid[3]),
    .result_take  (record_take),
    .idle         (cooc_idle_channel[3])
  );

  // east edge
  cfe_image_out u_image_out (
    .clk        (pix_clk),
    .run        (run),
    .start_next (start_next),
    .tag        (pass_cfg.tag),
    .pixel      (pixel),
    .is_start   (is_start),
    .is_tag     (is_tag),
    .is_valid   (is_valid),
    .is_data    (is_data)
  );

  cfe_record u_record (
    .clk           (pix_clk),
    .rst_n         (rst_n),
    .run           (run),
    .accum         (accum),
    .accum_valid   (accum_valid),
    .accum_clipped (accum_clipped),
    .accum_edge    (accum_edge),
    .texture       (texture),
    .texture_valid (texture_valid),
    .pass_cfg      (pass_cfg),
    .record_take   (record_take),
    .ev_valid      (ev_valid),
    .ev_first      (ev_first),
    .ev_last       (ev_last),
    .ev_data       (ev_data),
    .ev_ready      (ev_ready),
    .records       (records)
  );

endmodule
