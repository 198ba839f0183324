module cfe_cooc
  import cfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  pixel_t      pixel,
  input  logic [11:0] quant_offset,
  input  logic [3:0]  quant_shift,
  output texture_t    result,
  output logic        result_valid,
  input  logic        result_take,
  output logic        idle
);

  localparam int LEVELS = COOC_LEVELS;
  localparam int BINS = COOC_BINS;
  localparam int INDEX_BITS = (BINS > 32) ? 6 : 5;
  localparam int LINE = 32;

  // bins in row order, bin (i, j) with j >= i
  function automatic int bin_index(int row, int column);
    return row * LEVELS - row * (row - 1) / 2 + column - row;
  endfunction

  // quantizer
  logic [12:0]           excess;
  logic [11:0]           scaled;
  logic [LEVEL_BITS-1:0] level;

  always_comb begin
    excess = {1'b0, pixel.pixel} - {1'b0, quant_offset};
    scaled = excess[12] ? 12'd0 : excess[11:0] >> quant_shift;
    level = (scaled > 12'(LEVELS - 1)) ? LEVEL_BITS'(LEVELS - 1) : scaled[LEVEL_BITS-1:0];
  end

  // level stage
  logic                  valid_q;
  logic                  last_q;
  logic                  mask_q;
  logic                  has_left_q;
  logic                  has_up_q;
  logic [LEVEL_BITS-1:0] level_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      valid_q <= pixel.valid;
      last_q <= pixel.valid & pixel.last;
    end
  end

  always_ff @(posedge clk) begin
    mask_q <= pixel.dmask;
    has_left_q <= pixel.col != 5'd0;
    has_up_q <= pixel.row != 5'd0;
    level_q <= level;
  end

  // previous row of levels and dilated masks, entry 0 is the left neighbour
  logic                line_clk;
  logic [LEVEL_BITS:0] line_q [LINE];

  cfe_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (valid_q),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_q[0] <= {mask_q, level_q};
    for (int x = 1; x < LINE; x++)
      line_q[x] <= line_q[x-1];
  end

  // pair decode
  logic                  left_pair;
  logic                  up_pair;
  logic [LEVEL_BITS-1:0] left_level;
  logic [LEVEL_BITS-1:0] up_level;
  logic [LEVEL_BITS-1:0] left_low;
  logic [LEVEL_BITS-1:0] left_high;
  logic [LEVEL_BITS-1:0] up_low;
  logic [LEVEL_BITS-1:0] up_high;

  always_comb begin
    left_level = line_q[0][LEVEL_BITS-1:0];
    up_level = line_q[LINE-1][LEVEL_BITS-1:0];
    left_pair = valid_q & has_left_q & mask_q & line_q[0][LEVEL_BITS];
    up_pair = valid_q & has_up_q & mask_q & line_q[LINE-1][LEVEL_BITS];
    left_low = (left_level < level_q) ? left_level : level_q;
    left_high = (left_level < level_q) ? level_q : left_level;
    up_low = (up_level < level_q) ? up_level : level_q;
    up_high = (up_level < level_q) ? level_q : up_level;
  end

  // bin select, registered as an increment of 0, 1 or 2 per bin
  logic [BINS-1:0]       left_hit;
  logic [BINS-1:0]       up_hit;
  logic [BINS-1:0][1:0]  increment_q;

  for (genvar i = 0; i < LEVELS; i++) begin : g_select_row
    for (genvar j = i; j < LEVELS; j++) begin : g_select
      localparam int INDEX = bin_index(i, j);

      assign left_hit[INDEX] = left_pair & (left_low == LEVEL_BITS'(i)) & (left_high == LEVEL_BITS'(j));
      assign up_hit[INDEX] = up_pair & (up_low == LEVEL_BITS'(i)) & (up_high == LEVEL_BITS'(j));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BINS; b++)
      increment_q[b] <= {left_hit[b] & up_hit[b], left_hit[b] ^ up_hit[b]};
  end

  // drain control
  logic                  drain_q;
  logic [INDEX_BITS-1:0] drain_index_q;
  logic                  drain_end;

  assign drain_end = drain_index_q == INDEX_BITS'(BINS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_q <= 1'b0;
      drain_index_q <= '0;
    end else if (drain_q) begin
      drain_q <= !drain_end;
      drain_index_q <= drain_end ? '0 : drain_index_q + 1'b1;
    end else begin
      drain_q <= last_q;
    end
  end

  // bins in a chain, bin 0 first
  // while draining every bin takes its successor's value and zero enters at the end, so the
  // chain is read at bin 0 and cleared in BINS cycles without a read multiplexer
  logic [BINS:0][10:0] sum;
  logic [BINS-1:0][10:0] count;

  assign sum[BINS] = '0;

  for (genvar b = 0; b < BINS; b++) begin : g_sum
    assign sum[b] = count[b] + 11'(increment_q[b]);
  end

  for (genvar i = 0; i < LEVELS; i++) begin : g_row
    localparam int FIRST = bin_index(i, i);
    localparam int WIDTH = LEVELS - i;

    logic row_enable;
    logic row_clk;

    // the row holds data while the drain has not moved its first bin past the head
    assign row_enable = (|increment_q[FIRST +: WIDTH]) | (drain_q & (drain_index_q < INDEX_BITS'(BINS - FIRST)));

    cfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gclk        (row_clk)
    );

    for (genvar x = 0; x < WIDTH; x++) begin : g_bin
      logic [10:0] count_q;

      always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n)
          count_q <= '0;
        else if (drain_q)
          count_q <= sum[FIRST+x+1];
        else
          count_q <= sum[FIRST+x];
      end

      assign count[FIRST+x] = count_q;
    end
  end

  // read stage with the weights of the bin
  logic                  read_first_q;
  logic                  read_last_q;
  logic                  read_diagonal_q;
  logic [10:0]           read_count_q;
  logic [6:0]            read_distance_squared_q;
  logic [8:0]            read_weight_q;
  logic [3:0]            distance;
  logic [8:0]            weight;

  always_comb begin
    distance = '0;
    for (int i = 0; i < LEVELS; i++) begin
      for (int j = i; j < LEVELS; j++) begin
        if (drain_index_q == INDEX_BITS'(bin_index(i, j)))
          distance = 4'(j - i);
      end
    end
    case (distance)
      4'd0: weight = 9'd256;
      4'd1: weight = 9'd128;
      4'd2: weight = 9'd85;
      4'd3: weight = 9'd64;
      4'd4: weight = 9'd51;
      4'd5: weight = 9'd43;
      4'd6: weight = 9'd37;
      4'd7: weight = 9'd32;
      4'd8: weight = 9'd28;
      default: weight = 9'd26;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first_q <= 1'b0;
      read_last_q <= 1'b0;
    end else begin
      read_first_q <= drain_q & (drain_index_q == '0);
      read_last_q <= drain_q & drain_end;
    end
  end

  // the count is zero outside the drain, so the later stages add nothing and hold their sums
  always_ff @(posedge clk) begin
    read_count_q <= drain_q ? sum[0] : 11'd0;
    read_diagonal_q <= distance == 4'd0;
    read_distance_squared_q <= {3'b000, distance} * {3'b000, distance};
    read_weight_q <= weight;
  end

  // product stage
  logic        product_first_q;
  logic        product_last_q;
  logic        diagonal_q;
  logic [21:0] square_q;
  logic [17:0] contrast_term_q;
  logic [18:0] homogeneity_term_q;
  logic [10:0] pairs_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_first_q <= 1'b0;
      product_last_q <= 1'b0;
    end else begin
      product_first_q <= read_first_q;
      product_last_q <= read_last_q;
    end
  end

  always_ff @(posedge clk) begin
    diagonal_q <= read_diagonal_q;
    square_q <= read_count_q * read_count_q;
    contrast_term_q <= read_count_q * read_distance_squared_q;
    homogeneity_term_q <= read_count_q * read_weight_q;
    pairs_q <= (read_first_q ? 11'd0 : pairs_q) + read_count_q;
  end

  // accumulate stage
  logic [22:0] energy_term;
  logic [17:0] contrast_q;
  logic [22:0] energy_q;
  logic [18:0] homogeneity_q;

  assign energy_term = diagonal_q ? {square_q, 1'b0} : {1'b0, square_q};

  always_ff @(posedge clk) begin
    contrast_q <= (product_first_q ? 18'd0 : contrast_q) + contrast_term_q;
    energy_q <= (product_first_q ? 23'd0 : energy_q) + energy_term;
    homogeneity_q <= (product_first_q ? 19'd0 : homogeneity_q) + homogeneity_term_q;
  end

  // result handshake
  logic result_valid_q;
  logic idle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
      idle_q <= 1'b1;
    end else begin
      if (product_last_q)
        result_valid_q <= 1'b1;
      else if (result_take)
        result_valid_q <= 1'b0;
      if (pixel.valid)
        idle_q <= 1'b0;
      else if (product_last_q)
        idle_q <= 1'b1;
    end
  end

  assign result.pairs = pairs_q;
  assign result.contrast = contrast_q;
  assign result.energy = energy_q;
  assign result.homogeneity = homogeneity_q;
  assign result_valid = result_valid_q;
  assign idle = idle_q;

endmodule
