// Four-phase request/acknowledge bridge from the fabric clock to the core clock.
module pec_bridge (
  // FABRIC SIDE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        start,
  input  logic        write,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic        done,
  output logic        error,
  output logic [31:0] rdata,
  output logic        core_in_reset,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_raw_n,
  input  logic        ucode_locked,
  output logic        ucode_req,
  output logic        ucode_write,
  output logic [9:0]  ucode_addr,
  output logic [31:0] ucode_wdata,
  input  logic [31:0] ucode_rdata,
  output logic        reg_req,
  output logic        reg_write,
  output logic [9:0]  reg_index,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

endmodule
