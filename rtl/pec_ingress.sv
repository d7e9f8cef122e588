// Header ingress: skid buffer, slot allocation, bank write buffers and the ready queue.
module pec_ingress #(
  parameter int N_ENGINES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         ing_valid,
  output logic                         ing_ready,
  input  logic                         ing_last,
  input  logic [63:0]                  ing_data,

  output logic                         alloc_req,
  input  logic                         alloc_grant,
  input  logic [4:0]                   alloc_slot,

  output logic [1:0]                   wr_req,
  output logic [1:0][8:0]              wr_row,
  output logic [1:0][31:0]             wr_data,
  input  logic [1:0]                   wr_grant,

  // HDR_NEXT
  input  logic [N_ENGINES-1:0]         io_req,
  input  logic [N_ENGINES-1:0][2:0]    io_op,
  output logic [N_ENGINES-1:0]         io_grant,
  output logic [31:0]                  io_rdata,       // zero unless granted

  output logic                         hdr_in_event,
  output logic                         hdr_trunc_event
);

endmodule
