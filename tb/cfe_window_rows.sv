module cfe_window_rows (
  input  logic            clk,
  input  logic [3:0]      valid,
  input  logic [3:0][4:0] row,
  input  logic [3:0][4:0] column
);

  longint compared = 0;

  // The edge flags of all four channels take their border from window 3's P4 row and column, which
  // is right only while the four windows' copies agree.
  always @(posedge clk) begin
    if (|valid) begin
      compared += 1;
      for (int c = 0; c < 3; c++)
        assert (row[c] == row[3] && column[c] == column[3])
        else $error("P4 of window %0d at row %0d column %0d, window 3 at row %0d column %0d", c, row[c],
                    column[c], row[3], column[3]);
    end
  end

  final
    $display("%0d cycles with a P4 result compared across the four windows", compared);

endmodule

bind cfe cfe_window_rows u_window_rows (
  .clk    (pix_clk),
  .valid  ({u_window_c3.result_valid_q, u_window_c2.result_valid_q, u_window_c1.result_valid_q,
            u_window_c0.result_valid_q}),
  .row    ({u_window_c3.result_row_q, u_window_c2.result_row_q, u_window_c1.result_row_q,
            u_window_c0.result_row_q}),
  .column ({u_window_c3.result_col_q, u_window_c2.result_col_q, u_window_c1.result_col_q,
            u_window_c0.result_col_q})
);
