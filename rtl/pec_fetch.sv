// Fetch crossbar from two address-interleaved microcode banks to the engines.
module pec_fetch #(
  parameter int N_ENGINES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // ENGINE FETCH
  input  logic [N_ENGINES-1:0]         fetch_req,
  input  logic [N_ENGINES-1:0][9:0]    fetch_addr,
  output logic [N_ENGINES-1:0]         fetch_grant,
  output logic [N_ENGINES-1:0][31:0]   fetch_data,

  // AHB ACCESS ON PORT 0, ALWAYS TAKEN, READ DATA IN THE NEXT CYCLE
  input  logic                         ucode_req,
  input  logic                         ucode_write,
  input  logic [9:0]                   ucode_addr,
  input  logic [31:0]                  ucode_wdata,
  output logic [31:0]                  ucode_rdata
);

endmodule
