module cfe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic run,
  output logic rst_n
);

  logic [2:0] stage_q;

  // no reset pins, so the assertion also reaches the logic at a clock edge
  always_ff @(posedge clk) begin
    stage_q[0] <= rst_n_in;
    stage_q[1] <= stage_q[0];
    stage_q[2] <= stage_q[1];
  end

  // test bypass as kit muxes, so the tester's reset reaches the logic through one known cell
  sky130_fd_sc_hd__mux2_1 u_bypass_run (
    .A0 (stage_q[1]),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (run)
  );

  sky130_fd_sc_hd__mux2_1 u_bypass_rst (
    .A0 (stage_q[2]),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
