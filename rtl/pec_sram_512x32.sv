// Wrapper of a 512x32 two-port SRAM macro (port 0 read/write, port 1 read).
module pec_sram_512x32 (
  input  logic        clk,
  input  logic        p0_en,      // port 0 select
  input  logic        p0_write,
  input  logic [3:0]  p0_mask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,   // valid in the cycle after the read
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(clk),
    .csb0(~p0_en),
    .web0(~p0_write),
    .wmask0(p0_mask),
    .addr0(p0_addr),
    .din0(p0_wdata),
    .dout0(p0_rdata),
    .clk1(clk),
    .csb1(~p1_en),
    .addr1(p1_addr),
    .dout1(p1_rdata)
  );

endmodule
