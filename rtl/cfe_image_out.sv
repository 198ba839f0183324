module cfe_image_out
  import cfe_pkg::*;
(
  input  logic         clk,
  input  logic         run,
  input  logic         start_next,
  input  logic [15:0]  tag,
  input  pixel_t [3:0] pixel,
  output logic         is_start,
  output logic [15:0]  is_tag,
  output logic         is_valid,
  output logic [51:0]  is_data
);

  logic        beat_valid;
  logic        is_start_q;
  logic [15:0] is_tag_q;
  logic        is_valid_q;
  logic [51:0] is_data_q;

  // p5 image-store beat
  // the port registers have no reset pin and are cleared through d by run.
  // the tag keeps its value through a reset, so its load waits for run too.
  assign beat_valid = run & pixel[0].valid;

  always_ff @(posedge clk) begin
    is_start_q <= run & start_next;
    is_valid_q <= beat_valid;
    if (run & start_next) begin
      is_tag_q <= tag;
    end
    for (int c = 0; c < 4; c++) begin
      is_data_q[13 * c +: 13] <= {13{beat_valid}} & {pixel[c].dmask, pixel[c].pixel};
    end
  end

  assign is_start = is_start_q;
  assign is_tag = is_tag_q;
  assign is_valid = is_valid_q;
  assign is_data = is_data_q;

endmodule
