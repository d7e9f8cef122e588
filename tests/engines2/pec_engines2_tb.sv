module pec_engines2_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [13:0] ID_ADDR = 14'h1028;
  localparam logic [31:0] ID_EXPECTED = 32'h5045_0112;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;

  logic        ing_valid = 1'b0;
  logic        ing_ready;
  logic        ing_last = 1'b0;
  logic [63:0] ing_data = '0;

  logic        egr_valid;
  logic        egr_ready = 1'b1;
  logic        egr_last;
  logic [63:0] egr_data;

  logic        lkq_valid;
  logic        lkq_ready = 1'b1;
  logic [4:0]  lkq_tag;
  logic [63:0] lkq_key;

  logic        lkr_valid = 1'b0;
  logic [4:0]  lkr_tag = '0;
  logic [31:0] lkr_result = '0;

  logic        ahb_sel = 1'b0;
  logic [13:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = '0;
  logic [2:0]  ahb_burst = '0;
  logic [3:0]  ahb_prot = '0;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_ready;
  logic        ahb_readyout;
  logic [31:0] ahb_rdata;
  logic        ahb_resp;

  logic        scan_en = 1'b0;
  logic [7:0]  scan_in_core = '0;
  logic [7:0]  scan_out_core;
  logic [7:0]  scan_in_fab = '0;
  logic [7:0]  scan_out_fab;

  assign ahb_ready = ahb_readyout;  // single slave on the bus

  pec_cluster #(.N_ENGINES(2)) dut (.*);

  // CLOCKS
  real clk_period = 13.333;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  always #10 hclk = ~hclk;

  // WATCHDOG
  initial begin
    #20us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // AHB READ
  // Inputs change 1 ns after the rising edge so that no clock derived inside
  // the block can race them.
  task automatic ahb_read(input logic [13:0] addr, output logic [31:0] data, output logic resp);
    @(posedge hclk);
    #1;
    ahb_sel = 1'b1;
    ahb_addr = addr;
    ahb_trans = 2'b10;
    ahb_write = 1'b0;
    ahb_size = 3'd2;

    do @(posedge hclk); while (ahb_ready !== 1'b1);
    #1;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_size = '0;
    ahb_addr = '0;

    do @(posedge hclk); while (ahb_readyout !== 1'b1);
    data = ahb_rdata;
    resp = ahb_resp;
  endtask

  // TEST
  initial begin
    logic [31:0] data;
    logic        resp;

    // Both resets start high and fall in the first time step, so that the
    // asynchronous resets inside the block see an edge and not an initial value.
    rst_n <= 1'b0;
    hresetn <= 1'b0;
    #60;
    rst_n = 1'b1;
    hresetn = 1'b1;
    fork
      repeat (4) @(posedge clk);
      repeat (4) @(posedge hclk);
    join

    // ID register
    ahb_read(ID_ADDR, data, resp);

    if (resp !== 1'b0)
      $display("BENCH FAIL ID response expected OKAY (0) observed %b, data 0x%08h", resp, data);
    else if (data !== ID_EXPECTED)
      $display("BENCH FAIL ID expected 0x%08h observed 0x%08h", ID_EXPECTED, data);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
