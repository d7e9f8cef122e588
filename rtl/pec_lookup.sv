// Lookup unit: key and result registers per thread, request queue, park and wake-up.
module pec_lookup #(
  parameter int N_ENGINES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,

  output logic                         lkq_valid,
  input  logic                         lkq_ready,
  output logic [4:0]                   lkq_tag,
  output logic [63:0]                  lkq_key,

  input  logic                         lkr_valid,
  input  logic [4:0]                   lkr_tag,
  input  logic [31:0]                  lkr_result,

  // LK_KEY_LO, LK_SEND, LK_RESULT
  input  logic [N_ENGINES-1:0]         io_req,
  input  logic [N_ENGINES-1:0][2:0]    io_op,
  input  logic [N_ENGINES-1:0][2:0]    io_thread,
  input  logic [N_ENGINES-1:0][31:0]   io_wdata,
  output logic [N_ENGINES-1:0]         io_grant,
  output logic [N_ENGINES-1:0][31:0]   io_rdata,       // zero unless granted

  output logic [N_ENGINES-1:0][7:0]    parked,
  output logic                         lk_sent_event,
  output logic                         lk_dropped_event
);

endmodule
