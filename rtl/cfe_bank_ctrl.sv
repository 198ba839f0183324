module cfe_bank_ctrl
  import cfe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  output logic                           wr_ready,
  output logic                           wr_bank,
  input  logic                           wr_en,
  input  logic [8:0]                     wr_addr,
  input  logic [CHANNELS-1:0][31:0]      wr_data,
  input  logic                           tile_landed,
  input  tile_cfg_t                      landed_cfg,
  output logic                           tile_ready,
  output logic                           tile_bank,
  output tile_cfg_t                      tile_cfg,
  input  logic                           tile_take,
  input  logic                           bank_release,
  input  logic                           pass_bank,
  input  logic                           rd0_en,
  input  logic [8:0]                     rd0_addr,
  input  logic                           rd1_en,
  input  logic [8:0]                     rd1_addr,
  output logic [1:0][CHANNELS-1:0]       sram_csb0,
  output logic [1:0][CHANNELS-1:0]       sram_web0,
  output logic [1:0][CHANNELS-1:0][3:0]  sram_wmask0,
  output logic [1:0][CHANNELS-1:0][8:0]  sram_addr0,
  output logic [1:0][CHANNELS-1:0][31:0] sram_din0,
  output logic [1:0][CHANNELS-1:0]       sram_csb1,
  output logic [1:0][CHANNELS-1:0][8:0]  sram_addr1
);

  logic [1:0]      full_q;
  logic [1:0]      full_next;
  logic [1:0]      pass_q;
  logic [1:0]      pass_next;
  logic            write_bank_q;
  logic            write_bank_next;
  logic            take_bank_q;
  logic [1:0]      write_owner_q;
  logic [1:0]      read_owner_q;
  tile_cfg_t [1:0] tile_cfg_q;

  // bank states
  // banks are written and passed alternately, so both pointers toggle, and
  // one bank at most is in the pass, so a release frees whichever one that is
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      full_next[b] = (full_q[b] & ~(tile_take & (take_bank_q == b[0]))) | (tile_landed & (write_bank_q == b[0]));
      pass_next[b] = (pass_q[b] & ~bank_release) | (tile_take & (take_bank_q == b[0]));
    end
  end

  assign write_bank_next = write_bank_q ^ tile_landed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q <= 2'b00;
      pass_q <= 2'b00;
      write_bank_q <= 1'b0;
      take_bank_q <= 1'b0;
      write_owner_q <= 2'b01;
      read_owner_q <= 2'b00;
    end else begin
      full_q <= full_next;
      pass_q <= pass_next;
      write_bank_q <= write_bank_next;
      take_bank_q <= take_bank_q ^ tile_take;
      for (int b = 0; b < 2; b++) begin
        write_owner_q[b] <= ~full_next[b] & ~pass_next[b] & (write_bank_next == b[0]);
      end
      read_owner_q <= pass_next;
    end
  end

  // configuration copy of each landed tile
  always_ff @(posedge clk) begin
    if (tile_landed) begin
      tile_cfg_q[write_bank_q] <= landed_cfg;
    end
  end

  assign wr_ready = |write_owner_q;
  assign wr_bank = write_bank_q;
  assign tile_ready = full_q[take_bank_q];
  assign tile_bank = take_bank_q;
  assign tile_cfg = tile_cfg_q[take_bank_q];

  // port muxes from registered owners
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        sram_csb0[b][c] = ~((write_owner_q[b] & wr_en) | (read_owner_q[b] & rd0_en));
        sram_web0[b][c] = ~write_owner_q[b];
        sram_wmask0[b][c] = 4'hf;
        sram_addr0[b][c] = write_owner_q[b] ? wr_addr : rd0_addr;
        sram_din0[b][c] = wr_data[c];
        sram_csb1[b][c] = ~(read_owner_q[b] & rd1_en);
        sram_addr1[b][c] = rd1_addr;
      end
    end
  end

endmodule
