// Header egress: send queue, port 1 reads and the beat stream.
module pec_egress #(
  parameter int N_ENGINES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,

  output logic                         egr_valid,
  input  logic                         egr_ready,
  output logic                         egr_last,
  output logic [63:0]                  egr_data,

  output logic                         rd_en,
  output logic [8:0]                   rd_row,
  input  logic [63:0]                  rd_data,

  output logic                         free,
  output logic [4:0]                   free_slot,

  // EGR_SEND
  input  logic [N_ENGINES-1:0]         io_req,
  input  logic [N_ENGINES-1:0][2:0]    io_op,
  input  logic [N_ENGINES-1:0][31:0]   io_wdata,
  output logic [N_ENGINES-1:0]         io_grant,

  output logic                         hdr_out_event
);

endmodule
