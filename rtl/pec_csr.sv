// Control, status and counter registers in the core domain.
module pec_csr #(
  parameter int N_ENGINES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         reg_req,
  input  logic                         reg_write,
  input  logic [9:0]                   reg_index,
  input  logic [31:0]                  reg_wdata,
  output logic [31:0]                  reg_rdata,      // next cycle
  output logic                         reg_error,      // next cycle

  output logic [N_ENGINES-1:0]         engine_en,
  output logic                         ucode_locked,
  input  logic [N_ENGINES-1:0]         engine_running,
  input  logic [N_ENGINES-1:0][7:0]    thread_halted,
  input  logic [N_ENGINES-1:0][7:0]    thread_parked,
  input  logic [5:0]                   free_slots,
  input  logic                         hdr_in_event,
  input  logic                         hdr_out_event,
  input  logic                         hdr_trunc_event,
  input  logic                         lk_sent_event,
  input  logic                         lk_dropped_event
);

endmodule
