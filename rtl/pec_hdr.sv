// Header memory: two banks, port 0 arbitration, and the slot free list.
module pec_hdr #(
  parameter int N_ENGINES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // ENGINE LOADS AND STORES
  input  logic [N_ENGINES-1:0]         hdr_req,
  input  logic [N_ENGINES-1:0]         hdr_write,
  input  logic [N_ENGINES-1:0][9:0]    hdr_addr,
  input  logic [N_ENGINES-1:0][31:0]   hdr_wdata,
  input  logic [N_ENGINES-1:0][3:0]    hdr_mask,
  output logic [N_ENGINES-1:0]         hdr_grant,
  output logic [N_ENGINES-1:0][31:0]   hdr_rdata,

  // INGRESS WRITES, ONE REQUEST PER BANK
  input  logic [1:0]                   ing_wr_req,
  input  logic [1:0][8:0]              ing_wr_row,
  input  logic [1:0][31:0]             ing_wr_data,
  output logic [1:0]                   ing_wr_grant,

  // EGRESS READS ON PORT 1
  input  logic                         egr_rd_en,
  input  logic [8:0]                   egr_rd_row,
  output logic [63:0]                  egr_rd_data,    // {bank 1, bank 0}, next cycle

  // FREE LIST
  input  logic                         alloc_req,
  output logic                         alloc_grant,
  output logic [4:0]                   alloc_slot,
  input  logic                         egr_free,
  input  logic [4:0]                   egr_free_slot,
  input  logic [N_ENGINES-1:0]         io_req,
  input  logic [N_ENGINES-1:0][2:0]    io_op,
  input  logic [N_ENGINES-1:0][31:0]   io_wdata,
  output logic [N_ENGINES-1:0]         io_grant,       // HDR_FREE
  output logic [5:0]                   free_slots
);

endmodule
