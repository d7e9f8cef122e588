// Scan shift bench: drives a pattern file into every chain and records what leaves them.
`timescale 1ns/1ps

module scan_shift_tb;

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
  logic        egr_ready = 1'b0;
  logic        egr_last;
  logic [63:0] egr_data;

  logic        lkq_valid;
  logic        lkq_ready = 1'b0;
  logic [4:0]  lkq_tag;
  logic [63:0] lkq_key;

  logic        lkr_valid = 1'b0;
  logic [4:0]  lkr_tag = '0;
  logic [31:0] lkr_result = '0;

  logic        ahb_sel = 1'b0;
  logic [13:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = '0;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = '0;
  logic [2:0]  ahb_burst = '0;
  logic [3:0]  ahb_prot = '0;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_ready = 1'b1;
  logic        ahb_readyout;
  logic [31:0] ahb_rdata;
  logic        ahb_resp;

  logic        scan_en = 1'b1;
  logic [7:0]  scan_in_core = '0;
  logic [7:0]  scan_out_core;
  logic [7:0]  scan_in_fab = '0;
  logic [7:0]  scan_out_fab;

  pec_cluster dut (.*);

  // CLOCKS
  // Both clocks run in phase at the 40 ns shift period, and one falling edge serves both domains.
  always #20 clk = ~clk;
  always #20 hclk = ~hclk;

  // SHIFT
  // Each falling edge first records the outputs, then applies the next pattern
  // line, so the sample n cycles after a line shows it at a chain of n flops.
  initial begin
    string pattern_name;
    string sample_name;
    int patterns;
    int samples;
    int status;
    int cycles;
    logic [7:0] core_bits;
    logic [7:0] fab_bits;

    if (!$value$plusargs("patterns=%s", pattern_name) || !$value$plusargs("samples=%s", sample_name))
      $fatal(1, "SCAN ERROR: +patterns=FILE and +samples=FILE are needed");
    patterns = $fopen(pattern_name, "r");
    samples = $fopen(sample_name, "w");
    if (patterns == 0 || samples == 0)
      $fatal(1, "SCAN ERROR: cannot open %s or %s", pattern_name, sample_name);

    cycles = 0;
    forever begin
      @(negedge clk);
      $fwrite(samples, "%b %b\n", scan_out_core, scan_out_fab);
      status = $fscanf(patterns, "%b %b\n", core_bits, fab_bits);
      if (status != 2)
        break;
      scan_in_core = core_bits;
      scan_in_fab = fab_bits;
      cycles++;
    end

    $fwrite(samples, "END %0d\n", cycles);
    $fclose(samples);
    $fclose(patterns);
    $finish;
  end

endmodule
