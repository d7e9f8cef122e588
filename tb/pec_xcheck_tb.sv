// Four-state check that no control output of the cluster is unknown after reset.
module pec_xcheck_tb;

  localparam real CLK_PERIOD_NS = 13.333;
  localparam logic [13:0] CTRL = 14'h1000;
  localparam logic [13:0] ID = 14'h1028;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #10 hclk = ~hclk;
  end

  // DUT
  logic        ing_ready;
  logic        egr_valid;
  logic        egr_last;
  logic [63:0] egr_data;
  logic        lkq_valid;
  logic [4:0]  lkq_tag;
  logic [63:0] lkq_key;
  logic        ahb_sel = 1'b0;
  logic [13:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_readyout;
  logic [31:0] ahb_rdata;
  logic        ahb_resp;
  logic [7:0]  scan_out_core;
  logic [7:0]  scan_out_fab;

  pec_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ing_valid(1'b0),
    .ing_ready(ing_ready),
    .ing_last(1'b0),
    .ing_data(64'd0),
    .egr_valid(egr_valid),
    .egr_ready(1'b1),
    .egr_last(egr_last),
    .egr_data(egr_data),
    .lkq_valid(lkq_valid),
    .lkq_ready(1'b1),
    .lkq_tag(lkq_tag),
    .lkq_key(lkq_key),
    .lkr_valid(1'b0),
    .lkr_tag(5'd0),
    .lkr_result(32'd0),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(3'd2),
    .ahb_burst(3'd0),
    .ahb_prot(4'b0011),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_readyout),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp),
    .scan_en(1'b0),
    .scan_in_core(8'd0),
    .scan_out_core(scan_out_core),
    .scan_in_fab(8'd0),
    .scan_out_fab(scan_out_fab)
  );

  // CHECKS
  bit checking = 1'b0;
  int failures = 0;

  task automatic check_known(input string where);
    if ($isunknown({ing_ready, egr_valid, egr_last, lkq_valid, scan_out_core, scan_out_fab})
        || $isunknown({ahb_readyout, ahb_resp})) begin
      failures++;
      $error("XCHECK FAIL %s: ing_ready=%b egr_valid=%b egr_last=%b lkq_valid=%b ahb_readyout=%b ahb_resp=%b scan_out_core=%b scan_out_fab=%b",
             where, ing_ready, egr_valid, egr_last, lkq_valid, ahb_readyout, ahb_resp, scan_out_core, scan_out_fab);
    end
  endtask

  always @(posedge clk)
    if (checking)
      check_known("at clk");

  always @(posedge hclk)
    if (checking)
      check_known("at hclk");

  // One word transfer, held in its data phase until the slave is ready.
  task automatic ahb_transfer(input logic write, input logic [13:0] addr, input logic [31:0] wdata);
    @(posedge hclk);
    #1;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_addr = addr;
    @(posedge hclk);
    #1;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = wdata;
    for (int n = 0; n < 40; n++) begin
      @(posedge hclk);
      if (ahb_readyout === 1'b1)
        return;
    end
    failures++;
    $error("XCHECK FAIL AHB transfer to %h never completed", addr);
  endtask

  // SEQUENCE
  // +noreset leaves both resets high, and the check must then fail.
  initial begin
    bit no_reset;
    no_reset = $test$plusargs("noreset");
    // The resets fall at 1 ns, so the asynchronous clears see an edge.
    #1;
    if (!no_reset) begin
      rst_n = 1'b0;
      hresetn = 1'b0;
    end
    #60;
    rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    checking = 1'b1;
    repeat (6) @(posedge hclk);
    ahb_transfer(1'b0, ID, '0);
    ahb_transfer(1'b1, CTRL, 32'd0);
    ahb_transfer(1'b0, CTRL, '0);
    repeat (40) @(posedge clk);
    if (failures == 0)
      $display("XCHECK PASS");
    $finish;
  end

endmodule
