// chip-side registers around the block for the hand-off read-back
module cfe_wrapper (
    input  wire pix_clk,
    input  wire fab_clk,
    input  wire pix_in,
    input  wire fab_in,
    output wire pix_out,
    output wire fab_out
);

    wire of_valid;
    wire of_ready;
    wire ahb_hsel;
    wire ahb_hreadyout;

    sky130_fd_sc_hd__dfxtp_1 pix_launch (.CLK(pix_clk), .D(pix_in), .Q(of_valid));
    sky130_fd_sc_hd__dfxtp_1 pix_capture (.CLK(pix_clk), .D(of_ready), .Q(pix_out));
    sky130_fd_sc_hd__dfxtp_1 fab_launch (.CLK(fab_clk), .D(fab_in), .Q(ahb_hsel));
    sky130_fd_sc_hd__dfxtp_1 fab_capture (.CLK(fab_clk), .D(ahb_hreadyout), .Q(fab_out));

    cfe u_cfe (
        .pix_clk(pix_clk),
        .fab_clk(fab_clk),
        .of_valid(of_valid),
        .of_ready(of_ready),
        .ahb_hsel(ahb_hsel),
        .ahb_hreadyout(ahb_hreadyout)
    );

endmodule
