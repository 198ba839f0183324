module cfe_background
  import cfe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           reload,
  input  logic [CHANNELS-1:0][11:0]      init_mean,
  input  logic [CHANNELS-1:0][11:0]      init_dev,
  input  logic                           form,
  input  logic [CHANNELS-1:0][7:0]       k,
  input  logic [2:0]                     bg_shift,
  input  logic                           sample_valid,
  input  logic [8:0]                     sample_beat,
  input  logic [CHANNELS-1:0][1:0][11:0] sample_pixels,
  input  logic                           sample_accept,
  output logic [CHANNELS-1:0][11:0]      threshold,
  output logic                           threshold_ready,
  output logic                           update_done
);

  logic [CHANNELS-1:0][11:0]        mean_q;
  logic [CHANNELS-1:0][11:0]        dev_q;
  logic [2:0]                       form_q;
  logic [CHANNELS-1:0][15:0]        product_high_q;
  logic [CHANNELS-1:0][15:0]        product_low_q;
  logic [CHANNELS-1:0][16:0]        sum_q;
  logic [CHANNELS-1:0][11:0]        threshold_q;
  logic                             edge_row;
  logic [1:0]                       border;
  logic [CHANNELS-1:0][1:0][11:0]   distance;
  logic [CHANNELS-1:0][1:0][11:0]   edge_pixel_q;
  logic [CHANNELS-1:0][1:0][11:0]   edge_distance_q;
  logic                             edge_valid_q;
  logic                             edge_clear_q;
  logic                             edge_accept_q;
  logic [CHANNELS-1:0][18:0]        border_sum_q;
  logic [CHANNELS-1:0][18:0]        border_distance_q;
  logic [2:0]                       update_q;
  logic [CHANNELS-1:0][23:0]        scaled_sum;
  logic [CHANNELS-1:0][23:0]        scaled_distance;
  logic [CHANNELS-1:0][11:0]        border_mean_q;
  logic [CHANNELS-1:0][11:0]        border_dev_q;
  logic signed [12:0]               mean_delta [CHANNELS];
  logic signed [12:0]               dev_delta [CHANNELS];
  logic [CHANNELS-1:0][12:0]        mean_step_q;
  logic [CHANNELS-1:0][12:0]        dev_step_q;

  // threshold forming, k x dev split into two 12 x 4 products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      form_q <= 3'd0;
    end else begin
      form_q <= {form_q[1:0], form};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      product_high_q[c] <= {12'd0, k[c][7:4]} * {4'd0, dev_q[c]};
      product_low_q[c] <= {12'd0, k[c][3:0]} * {4'd0, dev_q[c]};
      sum_q[c] <= {5'd0, mean_q[c]} + {1'b0, product_high_q[c]} + {5'd0, product_low_q[c][15:4]};
      threshold_q[c] <= (|sum_q[c][16:12]) ? 12'hfff : sum_q[c][11:0];
    end
  end

  assign threshold = threshold_q;
  assign threshold_ready = form_q[2];

  // border pixels of each beat
  assign edge_row = (sample_beat[8:4] == 5'd0) | (&sample_beat[8:4]);
  assign border[0] = edge_row | (sample_beat[3:0] == 4'd0);
  assign border[1] = edge_row | (&sample_beat[3:0]);

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < 2; p++) begin
        if (sample_pixels[c][p] >= mean_q[c]) begin
          distance[c][p] = sample_pixels[c][p] - mean_q[c];
        end else begin
          distance[c][p] = mean_q[c] - sample_pixels[c][p];
        end
      end
    end
  end

  // border sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid_q <= 1'b0;
      edge_accept_q <= 1'b0;
    end else begin
      edge_valid_q <= sample_valid;
      edge_accept_q <= sample_accept;
    end
  end

  always_ff @(posedge clk) begin
    edge_clear_q <= (sample_beat == 9'd0);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < 2; p++) begin
        edge_pixel_q[c][p] <= sample_pixels[c][p] & {12{border[p]}};
        edge_distance_q[c][p] <= distance[c][p] & {12{border[p]}};
      end
    end
    if (edge_valid_q) begin
      for (int c = 0; c < CHANNELS; c++) begin
        border_sum_q[c] <= (edge_clear_q ? 19'd0 : border_sum_q[c]) + {7'd0, edge_pixel_q[c][0]} + {7'd0, edge_pixel_q[c][1]};
        border_distance_q[c] <= (edge_clear_q ? 19'd0 : border_distance_q[c]) + {7'd0, edge_distance_q[c][0]} + {7'd0, edge_distance_q[c][1]};
      end
    end
  end

  // update after an accepted tile
  // 528 / 65536 = 33 / 4096, so the scaling is one shifted add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_q <= 3'd0;
    end else begin
      update_q <= {update_q[1:0], edge_accept_q};
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      scaled_sum[c] = {5'd0, border_sum_q[c]} + {border_sum_q[c], 5'd0};
      scaled_distance[c] = {5'd0, border_distance_q[c]} + {border_distance_q[c], 5'd0};
      mean_delta[c] = {1'b0, border_mean_q[c]} - {1'b0, mean_q[c]};
      dev_delta[c] = {1'b0, border_dev_q[c]} - {1'b0, dev_q[c]};
    end
  end

  // the arithmetic shift floors toward minus infinity
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      border_mean_q[c] <= scaled_sum[c][23:12];
      border_dev_q[c] <= scaled_distance[c][23:12];
      mean_step_q[c] <= mean_delta[c] >>> bg_shift;
      dev_step_q[c] <= dev_delta[c] >>> bg_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_q <= '0;
      dev_q <= '0;
    end else if (reload) begin
      mean_q <= init_mean;
      dev_q <= init_dev;
    end else if (update_q[2]) begin
      for (int c = 0; c < CHANNELS; c++) begin
        mean_q[c] <= mean_q[c] + mean_step_q[c][11:0];
        dev_q[c] <= dev_q[c] + dev_step_q[c][11:0];
      end
    end
  end

  assign update_done = update_q[2];

endmodule
