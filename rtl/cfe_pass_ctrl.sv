module cfe_pass_ctrl
  import cfe_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tile_ready,
  input  logic       tile_bank,
  input  tile_cfg_t  tile_cfg,
  output logic       tile_take,
  output logic       bank_release,
  input  logic       cooc_idle,
  input  logic       record_take,
  output logic       pass_bank,
  output logic       rd0_en,
  output logic [8:0] rd0_addr,
  output logic       rd1_en,
  output logic [8:0] rd1_addr,
  output tile_cfg_t  pass_cfg,
  output logic       start_next,
  output logic       window_valid,
  output logic [4:0] window_row,
  output logic [4:0] window_col
);

  logic       start;
  logic       pending_q;
  logic       start_next_q;
  logic       active_q;
  logic       active_next;
  logic [9:0] position_q;
  logic [9:0] position_next;
  logic [4:0] row_next;
  logic [4:0] col_next;
  logic       read;
  logic [3:0] word;
  logic       rd0_en_q;
  logic [3:0] word_q;
  logic       rd1_en_q;
  logic [4:0] rd1_row_q;
  logic       bank_release_q;
  logic       pass_bank_q;
  tile_cfg_t  pass_cfg_q;
  logic       window_valid_q;
  logic [4:0] window_row_q;
  logic [4:0] window_col_q;

  // pass start
  // pending holds from the start of a pass until record_take moves its
  // results into the record buffer. record_take itself lets the next pass start.
  assign start = tile_ready & cooc_idle & (~pending_q | record_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      start_next_q <= 1'b0;
      pass_bank_q <= 1'b0;
    end else begin
      pending_q <= start | (pending_q & ~record_take);
      start_next_q <= start;
      if (start) begin
        pass_bank_q <= tile_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass_cfg_q <= tile_cfg;
    end
  end

  // read schedule
  // word 0 of a row is read at column 0 and word w at column 2w-1, so the
  // right-hand neighbour of every odd column arrives with its centre.
  assign active_next = start_next_q | (active_q & ~&position_q);
  assign position_next = active_q ? position_q + 10'd1 : 10'd0;
  assign row_next = position_next[9:5];
  assign col_next = position_next[4:0];
  assign read = (col_next == 5'd0) | (col_next[0] & (col_next != 5'd31));
  assign word = col_next[4:1] + {3'd0, col_next[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      position_q <= 10'd0;
      rd0_en_q <= 1'b0;
      rd1_en_q <= 1'b0;
      window_valid_q <= 1'b0;
      bank_release_q <= 1'b0;
    end else begin
      active_q <= active_next;
      position_q <= position_next;
      rd0_en_q <= active_next & read;
      rd1_en_q <= active_next & read & (row_next != 5'd31);
      window_valid_q <= active_q;
      bank_release_q <= active_q & (position_q == 10'd1022);
    end
  end

  // read addresses and window control
  always_ff @(posedge clk) begin
    word_q <= word;
    rd1_row_q <= row_next + 5'd1;
    window_row_q <= position_q[9:5];
    window_col_q <= position_q[4:0];
  end

  assign tile_take = start_next_q;
  assign start_next = start_next_q;
  assign pass_bank = pass_bank_q;
  assign pass_cfg = pass_cfg_q;
  assign rd0_en = rd0_en_q;
  assign rd0_addr = {position_q[9:5], word_q};
  assign rd1_en = rd1_en_q;
  assign rd1_addr = {rd1_row_q, word_q};
  assign bank_release = bank_release_q;
  assign window_valid = window_valid_q;
  assign window_row = window_row_q;
  assign window_col = window_col_q;

endmodule
