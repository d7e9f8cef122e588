// AHB-Lite slave on the fabric clock: protocol, address decode and wait states.
module pec_ahb (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_sel,
  input  logic [13:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,

  // TRANSFER TO THE BRIDGE
  output logic        start,          // one cycle, with the write data
  output logic        write,
  output logic [11:0] addr,           // word address
  output logic [31:0] wdata,
  input  logic        done,           // one cycle
  input  logic        error,
  input  logic [31:0] rdata,
  input  logic        core_in_reset
);

endmodule
