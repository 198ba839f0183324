module cfe_accum
  import cfe_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  pixel_t        pixel,
  output accum_result_t result,
  output logic          result_valid,
  output logic          clipped,
  input  logic          border,
  output logic          edge_flag,
  input  logic          result_take
);

  // masked pixel
  logic        hit;
  logic        start;
  logic [11:0] value;

  assign hit = pixel.valid & pixel.dmask;
  assign start = pixel.valid & pixel.first;
  assign value = hit ? pixel.pixel : 12'd0;

  // clock gate, open while pixels flow and for the last product
  logic product_valid_q;
  logic gate_enable;
  logic gclk;

  assign gate_enable = pixel.valid | product_valid_q;

  cfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // first stage: sums, peak and the two halves of the square
  logic        product_first_q;
  logic        product_last_q;
  logic [10:0] area_q;
  logic [21:0] intensity_q;
  logic [11:0] peak_q;
  logic [9:0]  spots_q;
  logic [17:0] low_product_q;
  logic [17:0] high_product_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      product_first_q <= 1'b0;
      product_last_q <= 1'b0;
    end else begin
      product_valid_q <= pixel.valid;
      product_first_q <= start;
      product_last_q <= pixel.valid & pixel.last;
    end
  end

  always_ff @(posedge gclk) begin
    area_q <= start ? 11'(hit) : area_q + 11'(hit);
    intensity_q <= start ? 22'(value) : intensity_q + 22'(value);
    spots_q <= start ? 10'(hit & pixel.spot) : spots_q + 10'(hit & pixel.spot);
    if (start || value > peak_q)
      peak_q <= value;
    low_product_q <= value * value[5:0];
    high_product_q <= value * value[11:6];
  end

  // second stage: sum of squares
  logic [23:0] square;
  logic [33:0] sum_squares_q;

  assign square = 24'(low_product_q) + {high_product_q, 6'd0};

  always_ff @(posedge gclk) begin
    sum_squares_q <= product_first_q ? 34'(square) : sum_squares_q + 34'(square);
  end

  // clipped pixel, masked or not
  // on the gated clock beside peak_q; the gate is open on every valid pixel.
  logic full_scale;
  logic clipped_q;

  assign full_scale = &pixel.pixel;

  always_ff @(posedge gclk) begin
    if (start)
      clipped_q <= full_scale;
    else if (pixel.valid)
      clipped_q <= clipped_q | full_scale;
  end

  // edge flag (release 1.5): a pixel of the tile's border with its dilated
  // mask bit set. border is the P4 pixel's row or column at 0 or 31. The term
  // contains the valid bit, so the register holds between pixels without an
  // enable; it sits on the ungated pixel clock.
  logic edge_term;
  logic edge_q;

  assign edge_term = pixel.valid & pixel.dmask & border;

  always_ff @(posedge clk) begin
    edge_q <= edge_term | (edge_q & ~start);
  end

  // result handshake
  logic result_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result_valid_q <= 1'b0;
    else if (product_last_q)
      result_valid_q <= 1'b1;
    else if (result_take)
      result_valid_q <= 1'b0;
  end

  assign result.area = area_q;
  assign result.intensity = intensity_q;
  assign result.sum_squares = sum_squares_q;
  assign result.peak = peak_q;
  assign result.spots = spots_q;
  assign result_valid = result_valid_q;
  assign clipped = clipped_q;
  assign edge_flag = edge_q;

endmodule
