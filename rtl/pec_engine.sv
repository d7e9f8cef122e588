// Barrel-threaded RV32I+Zbb engine: eight threads in strict rotation, eight stages.
module pec_engine #(
  parameter int ENGINE_ID = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  output logic        running,        // engine clock gate open
  input  logic [7:0]  parked,         // per thread, from the lookup unit
  output logic [7:0]  halted,         // per thread, halted with error

  // MICROCODE FETCH: grant in the request cycle, data in the next
  output logic        fetch_req,
  output logic [9:0]  fetch_addr,     // word address PC[11:2]
  input  logic        fetch_grant,
  input  logic [31:0] fetch_data,

  // HEADER MEMORY: grant in the request cycle, read data in the next
  output logic        hdr_req,
  output logic        hdr_write,
  output logic [9:0]  hdr_addr,       // word address
  output logic [31:0] hdr_wdata,      // already placed in its byte lanes
  output logic [3:0]  hdr_mask,
  input  logic        hdr_grant,
  input  logic [31:0] hdr_rdata,

  // I/O WINDOW: grant and read data in the request cycle
  output logic        io_req,
  output logic [2:0]  io_op,
  output logic [2:0]  io_thread,
  output logic [31:0] io_wdata,
  input  logic        io_grant,
  input  logic [31:0] io_rdata
);

endmodule
