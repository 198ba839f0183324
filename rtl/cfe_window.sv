module cfe_window
  import cfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] dout0_bank0,
  input  logic [31:0] dout1_bank0,
  input  logic [31:0] dout0_bank1,
  input  logic [31:0] dout1_bank1,
  input  logic [11:0] spot_thr,
  input  logic        pass_bank,
  input  logic        window_valid,
  input  logic [4:0]  window_row,
  input  logic [4:0]  window_col,
  output pixel_t      pixel
);

  // a cell is {raw mask, pixel}
  logic [25:0] dout0_bank0_capture_q;
  logic [25:0] dout1_bank0_capture_q;
  logic [25:0] dout0_bank1_capture_q;
  logic [25:0] dout1_bank1_capture_q;
  logic        valid_p2_q;
  logic [4:0]  row_p2_q;
  logic [4:0]  col_p2_q;
  logic [25:0] word_current;
  logic [25:0] word_next;
  logic        first_column;
  logic        odd_column;
  logic [12:0] current_left_q;
  logic [12:0] current_centre_q;
  logic [12:0] current_right_q;
  logic [12:0] current_pending_q;
  logic [12:0] next_left_q;
  logic [12:0] next_centre_q;
  logic [12:0] next_right_q;
  logic [12:0] next_pending_q;
  logic [31:0][12:0] previous_row_q;
  logic        valid_p3_q;
  logic [4:0]  row_p3_q;
  logic [4:0]  col_p3_q;
  logic        has_left;
  logic        has_right;
  logic        has_up;
  logic        has_down;
  logic [12:0] neighbour [8];
  logic [7:0]  in_tile;
  logic        dilated;
  logic        maximum;
  logic        result_valid_q;
  logic        result_first_q;
  logic        result_last_q;
  logic [4:0]  result_row_q;
  logic [4:0]  result_col_q;
  logic        result_dmask_q;
  logic        result_spot_q;

  // read data capture
  // these registers take dout every cycle with only buffers in front of them,
  // because the macro drives dout unknown after each rising edge. p2 uses them
  // only in the cycle after a read.
  always_ff @(posedge clk) begin
    dout0_bank0_capture_q <= {dout0_bank0[28:16], dout0_bank0[12:0]};
    dout1_bank0_capture_q <= {dout1_bank0[28:16], dout1_bank0[12:0]};
    dout0_bank1_capture_q <= {dout0_bank1[28:16], dout0_bank1[12:0]};
    dout1_bank1_capture_q <= {dout1_bank1[28:16], dout1_bank1[12:0]};
  end

  // p2 control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_p2_q <= 1'b0;
    end else begin
      valid_p2_q <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_p2_q <= window_row;
    col_p2_q <= window_col;
  end

  // bank select and unpack
  assign word_current = pass_bank ? dout0_bank1_capture_q : dout0_bank0_capture_q;
  assign word_next = pass_bank ? dout1_bank1_capture_q : dout1_bank0_capture_q;
  assign first_column = col_p2_q == 5'd0;
  assign odd_column = col_p2_q[0];

  // shift into the window
  // column 0 loads centre and right from word 0. an odd column takes the low
  // pixel of its look-ahead word and parks the high one for the next column.
  always_ff @(posedge clk) begin
    if (first_column) begin
      current_right_q <= word_current[25:13];
      next_right_q <= word_next[25:13];
    end else if (odd_column) begin
      current_right_q <= word_current[12:0];
      next_right_q <= word_next[12:0];
    end else begin
      current_right_q <= current_pending_q;
      next_right_q <= next_pending_q;
    end
    current_centre_q <= first_column ? word_current[12:0] : current_right_q;
    next_centre_q <= first_column ? word_next[12:0] : next_right_q;
    current_left_q <= current_centre_q;
    next_left_q <= next_centre_q;
    current_pending_q <= word_current[25:13];
    next_pending_q <= word_next[25:13];
  end

  // previous-row buffer
  // the pass runs without gaps, so entry k holds the pixel k + 2 places
  // before the centre in raster order, and entries 29 to 31 are row r-1.
  always_ff @(posedge clk) begin
    previous_row_q <= {previous_row_q[30:0], current_left_q};
  end

  // p3 control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_p3_q <= 1'b0;
    end else begin
      valid_p3_q <= valid_p2_q;
    end
  end

  always_ff @(posedge clk) begin
    row_p3_q <= row_p2_q;
    col_p3_q <= col_p2_q;
  end

  // neighbourhood inside the tile
  assign has_left = col_p3_q != 5'd0;
  assign has_right = col_p3_q != 5'd31;
  assign has_up = row_p3_q != 5'd0;
  assign has_down = row_p3_q != 5'd31;

  assign neighbour[0] = previous_row_q[31];
  assign neighbour[1] = previous_row_q[30];
  assign neighbour[2] = previous_row_q[29];
  assign neighbour[3] = current_left_q;
  assign neighbour[4] = current_right_q;
  assign neighbour[5] = next_left_q;
  assign neighbour[6] = next_centre_q;
  assign neighbour[7] = next_right_q;

  assign in_tile[0] = has_up & has_left;
  assign in_tile[1] = has_up;
  assign in_tile[2] = has_up & has_right;
  assign in_tile[3] = has_left;
  assign in_tile[4] = has_right;
  assign in_tile[5] = has_down & has_left;
  assign in_tile[6] = has_down;
  assign in_tile[7] = has_down & has_right;

  // dilation and local maximum
  always_comb begin
    dilated = current_centre_q[12];
    maximum = current_centre_q[11:0] > spot_thr;
    for (int k = 0; k < 8; k++) begin
      dilated = dilated | (in_tile[k] & neighbour[k][12]);
      maximum = maximum & (~in_tile[k] | (current_centre_q[11:0] > neighbour[k][11:0]));
    end
  end

  // p4 channel result
  // the p4 pixel is the left cell of the window, which holds the centre of
  // the cycle before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= valid_p3_q;
    end
  end

  always_ff @(posedge clk) begin
    result_first_q <= valid_p3_q & (row_p3_q == 5'd0) & (col_p3_q == 5'd0);
    result_last_q <= valid_p3_q & (row_p3_q == 5'd31) & (col_p3_q == 5'd31);
    result_row_q <= row_p3_q;
    result_col_q <= col_p3_q;
    result_dmask_q <= dilated;
    result_spot_q <= dilated & maximum;
  end

  always_comb begin
    pixel.valid = result_valid_q;
    pixel.first = result_first_q;
    pixel.last = result_last_q;
    pixel.row = result_row_q;
    pixel.col = result_col_q;
    pixel.pixel = current_left_q[11:0];
    pixel.dmask = result_dmask_q;
    pixel.spot = result_spot_q;
  end

endmodule
