module cfe_record
  import cfe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                run,
  input  accum_result_t [3:0] accum,
  input  logic [3:0]          accum_valid,
  input  logic [3:0]          accum_clipped,
  input  logic [3:0]          accum_edge,
  input  texture_t [3:0]      texture,
  input  logic [3:0]          texture_valid,
  input  tile_cfg_t           pass_cfg,
  output logic                record_take,
  output logic                ev_valid,
  output logic                ev_first,
  output logic                ev_last,
  output logic [63:0]         ev_data,
  input  logic                ev_ready,
  output logic [15:0]         records
);

  logic                complete;
  logic                take_q;
  logic                full_q;
  logic [15:0]         tag_q;
  logic [7:0]          seq_q;
  accum_result_t [3:0] accum_q;
  texture_t [3:0]      texture_q;
  logic                beat_taken;
  logic                record_sent;
  logic                record_sent_q;
  logic                load;
  logic [3:0]          fetch_q;
  logic [63:0]         beat_data;
  logic                ev_valid_q;
  logic                ev_first_q;
  logic                ev_last_q;
  logic [63:0]         ev_data_q;
  logic [15:0]         records_q;

  // take the results of a pass
  assign complete = (&accum_valid) & (&texture_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      full_q <= 1'b0;
    end else begin
      take_q <= complete & ~full_q & ~take_q;
      full_q <= take_q | (full_q & ~record_sent);
    end
  end

  always_ff @(posedge clk) begin
    if (take_q) begin
      tag_q <= pass_cfg.tag;
      seq_q <= pass_cfg.seq;
      accum_q <= accum;
      texture_q <= texture;
    end
  end

  // beat select
  // a beat is loaded only into an empty port register, so ev_ready reaches no
  // wide mux. the port then carries a beat every second cycle.
  // the header reads the accumulators' clipped and edge flags without a copy. it is loaded the
  // cycle after the take, and no pass starts before the take, so the next
  // pass's first pixel updates the flags five cycles after the load at the
  // earliest.
  // the load waits for run, so that at the third edge of a pixel reset, when
  // ev_valid falls and the buffer is not yet reset, ev_data keeps the beat
  // last offered.
  assign load = run & full_q & ~ev_valid_q;

  always_comb begin
    beat_data = '0;
    if (fetch_q == 4'd0) begin
      beat_data[43:0] = {records_q, 4'(COOC_LEVELS), seq_q, tag_q};
      beat_data[63:60] = accum_clipped;
      beat_data[59:56] = accum_edge;
    end
    for (int c = 0; c < 4; c++) begin
      if (fetch_q == 4'(1 + 3 * c)) begin
        beat_data[54:0] = {accum_q[c].peak, accum_q[c].spots, accum_q[c].intensity, accum_q[c].area};
      end
      if (fetch_q == 4'(2 + 3 * c)) begin
        beat_data[44:0] = {texture_q[c].pairs, accum_q[c].sum_squares};
      end
      if (fetch_q == 4'(3 + 3 * c)) begin
        beat_data[59:0] = {texture_q[c].homogeneity, texture_q[c].energy, texture_q[c].contrast};
      end
    end
  end

  // event-processor beat
  // the buffer holds one record and takes one only when empty, so the count
  // of records sent is also the index of the record in it.
  assign beat_taken = ev_valid_q & ev_ready;
  assign record_sent = beat_taken & ev_last_q;

  // ev_valid has no reset pin and is cleared through d by run.
  always_ff @(posedge clk) begin
    ev_valid_q <= run & (load | (ev_valid_q & ~ev_ready));
    if (load) begin
      ev_data_q <= beat_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_q <= 4'd0;
      ev_first_q <= 1'b0;
      ev_last_q <= 1'b0;
      record_sent_q <= 1'b0;
      records_q <= 16'd0;
    end else begin
      if (take_q) begin
        fetch_q <= 4'd0;
      end else if (load) begin
        fetch_q <= fetch_q + 4'd1;
      end
      if (load) begin
        ev_first_q <= fetch_q == 4'd0;
        ev_last_q <= fetch_q == 4'd12;
      end
      // counted a cycle late to keep ev_ready off the carry chain.
      record_sent_q <= record_sent;
      if (record_sent_q) begin
        records_q <= records_q + 16'd1;
      end
    end
  end

  assign record_take = take_q;
  assign ev_valid = ev_valid_q;
  assign ev_first = ev_first_q;
  assign ev_last = ev_last_q;
  assign ev_data = ev_data_q;
  assign records = records_q;

endmodule
