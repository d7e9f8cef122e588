// Reset synchronizer: asserts at once, releases after two clock edges.
module pec_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_en,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The synchronized reset is held inactive during scan shift so that
  // the chains can shift through every reset flop.
  assign rst_out_n = stage2 | scan_en;

endmodule
