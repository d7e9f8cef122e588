  // COMMON STEPS
  task automatic start_workload(input logic [2:0] mask);
    load_case("workload");
    load_ucode("workload");
    verify_ucode(7);
    enable_engines(mask);
  endtask

  // Presents one transfer at once, without waiting for an hclk edge, so that
  // it is sampled at the first edge after a reset ends.
  task automatic ahb_access_now(input logic write, input logic [13:0] addr, input logic [31:0] wdata,
                                output int resp, output logic [31:0] rdata);
    xfer_count = 0;
    ahb_push(1'b1, write, addr, wdata);
    ahb_execute();
    resp = xfer_resp[0];
    rdata = xfer_rdata[0];
  endtask

  // A transfer in the background, for resets that meet it.
  int          background_resp;
  logic [31:0] background_rdata;
  bit          background_done;

  task automatic background_access(input logic write, input logic [13:0] addr, input logic [31:0] wdata);
    background_done = 1'b0;
    fork
      begin
        ahb_access(write, addr, wdata, background_resp, background_rdata);
        background_done = 1'b1;
      end
    join_none
  endtask

  task automatic wait_background(input string what);
    for (int n = 0; n < 400 && !background_done; n++)
      @(posedge hclk or posedge background_done);
    if (!background_done)
      fail({what, ": the AHB transfer never completed"});
  endtask

  // Waits until the background transfer waits on the core.
  task automatic wait_bridge_busy(output bit busy);
    busy = 1'b0;
    for (int n = 0; n < 20 && !background_done; n++) begin
      @(posedge hclk);
      if (ahb_open && !ahb_readyout) begin
        busy = 1'b1;
        return;
      end
    end
  endtask

  function automatic bit mid_traffic();
    return ingress_current >= 0 && ingress_beat >= 1 && ingress_beat < in_beats[ingress_current] - 1
        && egress_count >= 1 && egress_count <= 6 && outstanding_count() > 0;
  endfunction

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    localparam int HEADERS = 200;
    localparam int FIRST = 48;
    localparam int LAST = 184;
    real period;
    power_up();
    start_workload(3'b111);
    traffic(0, 100, 100, 40, 40, 1'b1);
    send_headers(0, HEADERS - 1);
    wait_done(20000, "workload");
    if (done_count != HEADERS)
      fail($sformatf("%0d of %0d headers left egress", done_count, HEADERS));
    period = real'(done_edge[LAST] - done_edge[FIRST]) / real'(LAST - FIRST);
    $display("FIGURE cycles_per_header %0.2f", period);
    expect_counters(HEADERS, HEADERS, 0, HEADERS, 0);
    expect_reg(HALTED, 0, "HALTED");
    expect_reg(CTRL, 7, "CTRL");
    expect_reg(STATUS, 32'h107, "STATUS");
    expect_reg(ID, ID_VALUE, "ID");
  endtask

  // CORE RESET ALONE IN MID-TRAFFIC
  task automatic test_reset_core();
    int resp;
    logic [31:0] rdata;
    bit busy;
    bit hit;
    int accepted_before;
    int done_before;
    int sent_before;
    power_up();
    start_workload(3'b111);
    traffic(20, 50, 80, 10, 80, 1'b0);
    send_headers(0, 99);
    for (int n = 0; n < 20000 && done_count < 12; n++)
      @(posedge clk);

    // header half received, lookups outstanding, header half sent and a read in the bridge
    hit = 1'b0;
    for (int attempt = 0; attempt < 200 && !hit; attempt++) begin
      background_access(1'b0, HDR_IN, 'x);
      wait_bridge_busy(busy);
      while (busy && !hit && ahb_open && !background_done) begin
        @(posedge clk);
        hit = mid_traffic();
      end
      if (!hit)
        wait_background("core reset");
    end
    if (!hit)
      fail("no cycle with ingress and egress half way, lookups outstanding and a read in the bridge");
    #1;
    note($sformatf("core reset at ingress beat %0d, egress beat %0d, %0d lookups outstanding",
                   ingress_beat, egress_count, outstanding_count()));
    accepted_before = accepted_count;
    done_before = done_count;
    sent_before = lookup_accepted;
    rst_n = 1'b0;
    repeat (5) @(posedge hclk);
    #5;

    // the read in the bridge
    wait_background("core reset");
    if (background_resp == ABANDONED)
      fail("the read in the bridge got no response");
    if (background_resp == OKAY && background_rdata > accepted_before)
      fail($sformatf("HDR_IN read across the reset gave %0d, above the %0d headers accepted", background_rdata, accepted_before));

    // transfers to core space while the core is in reset
    ahb_start();
    ahb_push(1'b1, 1'b0, ID, 'x);
    ahb_push(1'b1, 1'b1, 14'h0040, 32'h0000_0013);
    ahb_execute();
    if (xfer_resp[0] != ERROR || xfer_resp[1] != ERROR)
      fail($sformatf("transfers during the core reset gave %s and %s, expected ERROR",
                     resp_name(xfer_resp[0]), resp_name(xfer_resp[1])));
    @(posedge hclk);
    #5;

    // an ingress beat and an AHB transfer in the first cycle after the reset,
    // and lkr_valid high over the two edges that ignore it
    ingress_gap_pct = 0;
    rst_n = 1'b1;
    fork
      begin
        response_force = 1'b1;
        @(posedge clk);
        @(posedge clk);
        #1;
        response_force = 1'b0;
      end
    join_none
    ahb_access_now(1'b1, CTRL, 32'h7, resp, rdata);
    if (resp != ERROR)
      fail($sformatf("CTRL write in the first cycle after the core reset gave %s, expected ERROR", resp_name(resp)));
    ingress_gap_pct = 20;
    repeat (5) @(posedge hclk);

    expect_reg(CTRL, 0, "CTRL after a refused write");
    expect_reg(STATUS, 0, "STATUS after the core reset");
    expect_reg(HDR_OUT, 0, "HDR_OUT after the core reset");
    expect_reg(LK_SENT, 0, "LK_SENT after the core reset");
    expect_reg(LK_DROPPED, 0, "LK_DROPPED after responses in the reset window");
    expect_reg(HALTED, 0, "HALTED after the core reset");
    expect_reg(PARKED, 0, "PARKED after the core reset");

    // the microcode is undefined after a core reset
    load_ucode("workload");
    verify_ucode(3);
    enable_engines(3'b111);
    wait_done(30000, "after the core reset");
    note($sformatf("%0d headers lost to the core reset", lost_count));
    expect_counters(accepted_count - accepted_before, done_count - done_before, 0,
                    lookup_accepted - sent_before, 0);
  endtask

  // FABRIC RESET ALONE IN MID-TRAFFIC
  task automatic fabric_reset_during(input logic write, input logic [13:0] addr, input logic [31:0] wdata,
                                     input logic [31:0] ctrl_after);
    bit busy;
    int resp;
    logic [31:0] rdata;
    busy = 1'b0;
    for (int attempt = 0; attempt < 50 && !busy; attempt++) begin
      background_access(write, addr, wdata);
      wait_bridge_busy(busy);
      if (!busy)
        wait_background("fabric reset");
    end
    if (!busy)
      fail("no AHB transfer waited on the core");
    #3;
    hresetn = 1'b0;
    #60;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    wait_background("fabric reset");
    if (background_resp != ABANDONED)
      fail("the master saw a response to a transfer cut by hresetn");
    ahb_access_now(1'b1, CTRL, ctrl_after, resp, rdata);
    if (resp != OKAY)
      fail($sformatf("CTRL write in the first cycle after hresetn gave %s", resp_name(resp)));
    expect_reg(CTRL, ctrl_after, "CTRL written in the first cycle after hresetn");
    wait_reg(STATUS, 32'h107, {23'd0, 1'b1, 5'd0, ctrl_after[2:0]}, 20, "STATUS after hresetn");
  endtask

  task automatic test_reset_fab();
    localparam int HEADERS = 80;
    power_up();
    start_workload(3'b111);
    traffic(20, 60, 80, 10, 80, 1'b0);
    send_headers(0, HEADERS - 1);
    for (int n = 0; n < 20000 && done_count < 10; n++)
      @(posedge clk);
    fabric_reset_during(1'b0, LK_SENT, 'x, 32'h3);
    fabric_reset_during(1'b1, CTRL, 32'h3, 32'h7);
    fabric_reset_during(1'b0, 14'h0010, 'x, 32'h5);
    fabric_reset_during(1'b1, 14'h0010, 32'h0000_0013, 32'h7);
    expect_reg(14'h0010, ucode_mem[4][31:0], "microcode word after a refused write cut by hresetn");
    wait_done(30000, "after hresetn");
    expect_counters(HEADERS, HEADERS, 0, HEADERS, 0);
  endtask

  // MINIMUM-LENGTH RESETS ACROSS A BRIDGE TRANSFER
  int first_cycle_checks [3];

  task automatic sweep_one(input int kind, input int step);
    bit core;
    bit fabric;
    int kind_of_transfer;
    logic [13:0] word;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int resp;
    int first_resp;
    logic [13:0] first_word;
    logic [31:0] first_value;
    logic [31:0] rdata;
    core = kind != 1;
    fabric = kind != 0;
    kind_of_transfer = step % 4;
    word = 14'h0200 + 14'(4 * step);
    old_value = $urandom;
    new_value = ~old_value;
    first_word = 14'h0300 + 14'(4 * step);
    first_value = $urandom;
    if (kind_of_transfer == 0 || kind_of_transfer == 3)
      write_reg(word, old_value);

    case (kind_of_transfer)
      0: background_access(1'b1, word, new_value);
      1: background_access(1'b0, ID, 'x);
      // With a core reset the write must leave no trace: a bridge that
      // replayed it after the reset would leave engine 0 enabled.
      2: background_access(1'b1, CTRL, core ? 32'h1 : 32'h0);
      default: background_access(1'b0, word, 'x);
    endcase
    @(posedge hclk);
    @(posedge hclk);
    #(5.0 * step + 0.5);
    apply_reset(core, fabric, 60.0);
    #0.2;
    first_resp = ABANDONED;
    if (background_done && !ahb_busy) begin
      if (kind == 0)
        ahb_access_now(1'b1, CTRL, 32'h1, first_resp, rdata);
      else
        ahb_access_now(1'b1, first_word, first_value, first_resp, rdata);
      if ((kind == 0 && first_resp != ERROR) || (kind == 1 && first_resp != OKAY) || first_resp == ABANDONED)
        fail($sformatf("reset kind %0d step %0d: write in the first cycle after the reset gave %s",
                       kind, step, resp_name(first_resp)));
      first_cycle_checks[kind]++;
    end
    wait_background($sformatf("reset kind %0d step %0d", kind, step));
    if (!fabric && background_resp == ABANDONED)
      fail($sformatf("reset kind %0d step %0d: the transfer got no response", kind, step));
    if (background_resp == OKAY && kind_of_transfer == 1 && background_rdata !== ID_VALUE)
      fail($sformatf("reset kind %0d step %0d: ID read OKAY as %h", kind, step, background_rdata));
    if (background_resp == OKAY && kind_of_transfer == 3 && background_rdata !== old_value)
      fail($sformatf("reset kind %0d step %0d: microcode read OKAY as %h, expected %h", kind, step,
                     background_rdata, old_value));
    repeat (5) @(posedge hclk);

    if (first_resp == OKAY && kind != 0)
      expect_reg(first_word, first_value, "microcode word written in the first cycle after the reset");
    if (core) begin
      expect_reg(CTRL, 0, "CTRL after a minimum core reset");
      expect_reg(STATUS, 0, "STATUS after a minimum core reset");
      expect_reg(FREE_SLOTS, 32, "FREE_SLOTS after a minimum core reset");
    end else if (kind_of_transfer == 0) begin
      read_reg(word, rdata);
      if (rdata !== old_value && rdata !== new_value)
        fail($sformatf("step %0d: microcode word reads %h after hresetn, neither %h nor %h", step, rdata,
                       old_value, new_value));
      if (background_resp == OKAY && rdata !== new_value)
        fail($sformatf("step %0d: write completed OKAY but the word reads %h", step, rdata));
    end else if (kind_of_transfer == 2) begin
      expect_reg(CTRL, 0, "CTRL after hresetn");
    end
    expect_reg(ID, ID_VALUE, "ID after a minimum reset");
  endtask

  task automatic test_reset_min();
    int resp;
    logic [31:0] rdata;
    power_up();
    for (int kind = 0; kind < 3; kind++) begin
      first_cycle_checks[kind] = 0;
      for (int step = 0; step < 24; step++)
        sweep_one(kind, step);
      note($sformatf("reset kind %0d: %0d of 24 offsets had a transfer in the first cycle after",
                     kind, first_cycle_checks[kind]));
      if (first_cycle_checks[kind] == 0)
        fail($sformatf("reset kind %0d: no offset left the bus free for a transfer in the first cycle", kind));
    end

    // fine sweep of a core reset over one CTRL write, which must leave CTRL
    // at 0 wherever the reset falls, executed before it or refused
    for (int offset = 0; offset < 96; offset++) begin
      background_access(1'b1, CTRL, 32'h1);
      #(2.5 * offset);
      apply_reset(1'b1, 1'b0, 60.0);
      wait_background($sformatf("CTRL write with a core reset %0.1f ns in", 2.5 * offset));
      repeat (3) @(posedge hclk);
      expect_reg(CTRL, 0, $sformatf("CTRL after a core reset %0.1f ns into its write", 2.5 * offset));
    end

    // hresetn ends while the core stays in reset
    rst_n = 1'b0;
    hresetn = 1'b0;
    #60;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_access_now(1'b1, CTRL, 32'h7, resp, rdata);
    if (resp != ERROR)
      fail($sformatf("CTRL write after hresetn with the core in reset gave %s, expected ERROR", resp_name(resp)));
    #7;
    rst_n = 1'b1;
    repeat (5) @(posedge hclk);
    expect_reg(CTRL, 0, "CTRL after a write refused in the core reset");
    expect_reg(STATUS, 0, "STATUS after a write refused in the core reset");
  endtask

  // AHB SLAVE
  task automatic test_ahb();
    logic [13:0] read_only [10];
    logic [31:0] rdata;
    int resp;
    read_only = '{STATUS, HALTED, PARKED, FREE_SLOTS, HDR_IN, HDR_OUT, HDR_TRUNC, LK_SENT, LK_DROPPED, ID};
    power_up();

    // reset values, read back to back
    ahb_start();
    for (int n = 0; n < 11; n++)
      ahb_push(1'b1, 1'b0, CTRL + 14'(4 * n), 'x);
    ahb_execute();
    for (int n = 0; n < 11; n++)
      if (xfer_resp[n] != OKAY || xfer_rdata[n] !== (n == 4 ? 32 : n == 10 ? ID_VALUE : 0))
        fail($sformatf("register %h reads %h (%s) after reset", CTRL + 14'(4 * n), xfer_rdata[n],
                       resp_name(xfer_resp[n])));

    // refused transfers
    expect_error(1'b0, CTRL, 3'd0, "byte read");
    expect_error(1'b1, CTRL, 3'd0, "byte write");
    expect_error(1'b1, 14'h0004, 3'd1, "halfword write");
    expect_error(1'b0, 14'h0008, 3'd1, "halfword read");
    expect_error(1'b0, ID, 3'd3, "doubleword read");
    expect_error(1'b1, 14'h0000, 3'd5, "wide write");
    expect_error(1'b0, 14'h1002, 3'd2, "misaligned read");
    expect_error(1'b1, 14'h0001, 3'd2, "misaligned write");
    expect_error(1'b1, 14'h0FFE, 3'd2, "misaligned write");
    expect_error(1'b0, 14'h102C, 3'd2, "read past the registers");
    expect_error(1'b1, 14'h102C, 3'd2, "write past the registers");
    expect_error(1'b0, 14'h1FFC, 3'd2, "read out of the map");
    expect_error(1'b0, 14'h2000, 3'd2, "read out of the map");
    expect_error(1'b1, 14'h3FFC, 3'd2, "write out of the map");
    expect_error(1'b0, 14'h2004, 3'd2, "read out of the map");
    foreach (read_only[n])
      expect_error(1'b1, read_only[n], 3'd2, "write to a read-only register");
    expect_reg(CTRL, 0, "CTRL after a refused byte write");
    expect_reg(STATUS, 0, "STATUS after refused writes");
    expect_reg(FREE_SLOTS, 32, "FREE_SLOTS after a refused write");
    expect_reg(ID, ID_VALUE, "ID after a refused write");

    // IDLE, BUSY and transfers to another slave with its wait states
    ahb_start();
    ahb_push(1'b1, 1'b0, ID, 'x, 3'd2, IDLE);
    ahb_push(1'b1, 1'b1, CTRL, 32'h7, 3'd2, BUSY);
    ahb_push(1'b0, 1'b1, CTRL, 32'h7, 3'd2, NONSEQ, 3);
    ahb_push(1'b1, 1'b0, ID, 'x);
    ahb_push(1'b0, 1'b0, ID, 'x, 3'd2, NONSEQ, 2);
    ahb_push(1'b1, 1'b0, FREE_SLOTS, 'x);
    ahb_push(1'b0, 1'b1, 14'h0000, 32'h0, 3'd2, NONSEQ, 0);
    ahb_push(1'b1, 1'b0, CTRL, 'x);
    ahb_push(1'b1, 1'b0, ID, 'x, 3'd1, IDLE);
    ahb_execute();
    if (xfer_rdata[3] !== ID_VALUE || xfer_resp[3] != OKAY)
      fail($sformatf("ID after another slave's wait states reads %h", xfer_rdata[3]));
    if (xfer_rdata[5] !== 32 || xfer_resp[5] != OKAY)
      fail($sformatf("FREE_SLOTS after another slave's wait states reads %h", xfer_rdata[5]));
    if (xfer_rdata[7] !== 0 || xfer_resp[7] != OKAY)
      fail($sformatf("CTRL reads %h after writes to another slave", xfer_rdata[7]));

    // CTRL keeps only its enable bits, and a write without one does not lock
    write_reg(CTRL, 32'hFFFF_FFF8);
    expect_reg(CTRL, 0, "CTRL after writing bits above 2:0");
    expect_reg(STATUS, 0, "STATUS after a CTRL write with no enable bit");

    // microcode, written and read back to back
    load_ucode("probe");
    verify_ucode(1);
    write_reg(14'h0FFC, 32'hA5A5_5A5A);
    write_reg(14'h0800, 32'h0123_4567);
    expect_reg(14'h0FFC, 32'hA5A5_5A5A, "last microcode word");
    expect_reg(14'h0800, 32'h0123_4567, "microcode word 0x800");

    // slow fabric clock
    // At 20 MHz the core takes a transfer in before the next hclk edge after
    // its request, so the bridge's transfer registers must be loaded at the
    // request. Every transfer here differs from the one before it.
    hclk_half_ns = 25.0;
    ahb_start();
    ahb_push(1'b1, 1'b1, 14'h0404, 32'h3C3C_C3C3);
    ahb_push(1'b1, 1'b0, ID, 'x);
    ahb_push(1'b1, 1'b1, 14'h0C08, 32'h5AA5_0FF0);
    ahb_push(1'b1, 1'b0, 14'h0404, 'x);
    ahb_push(1'b1, 1'b0, 14'h0C08, 'x);
    ahb_push(1'b1, 1'b0, FREE_SLOTS, 'x);
    ahb_execute();
    for (int n = 0; n < 6; n++)
      if (xfer_resp[n] != OKAY)
        fail($sformatf("transfer %0d at 20 MHz hclk gave %s", n, resp_name(xfer_resp[n])));
    if (xfer_rdata[1] !== ID_VALUE)
      fail($sformatf("ID reads %h at 20 MHz hclk", xfer_rdata[1]));
    if (xfer_rdata[3] !== 32'h3C3C_C3C3 || xfer_rdata[4] !== 32'h5AA5_0FF0)
      fail($sformatf("microcode words written at 20 MHz hclk read %h and %h", xfer_rdata[3], xfer_rdata[4]));
    if (xfer_rdata[5] !== 32)
      fail($sformatf("FREE_SLOTS reads %h at 20 MHz hclk", xfer_rdata[5]));
    hclk_half_ns = 10.0;
    @(posedge hclk);

    // running: writes refused, reads allowed
    lookup_mode = KEYS_PROBE;
    traffic(0, 100, 90, 5, 60, 1'b0);
    enable_engines(3'b001);
    write_reg(14'h0000, 32'h0000_0013, ERROR);
    write_reg(14'h0FFC, 32'h0, ERROR);
    verify_ucode(1);
    verify_ucode(1);
    expect_reg(14'h0FFC, 32'hA5A5_5A5A, "last microcode word after a refused write");
    write_reg(CTRL, 32'h0);
    wait_reg(STATUS, 32'h107, 32'h100, 20, "STATUS after disable");
    write_reg(14'h0000, 32'h0000_0013, ERROR);
    verify_ucode(1);
    expect_reg(CTRL, 0, "CTRL after disable");

    // reload after a core reset, then only the new code runs
    apply_reset(1'b1, 1'b0, 60.0);
    repeat (5) @(posedge hclk);
    expect_reg(STATUS, 0, "STATUS after the core reset");
    lookup_mode = KEYS_TABLE;
    scoreboard_clear();
    start_workload(3'b111);
    traffic(10, 80, 80, 20, 60, 1'b0);
    send_headers(0, 39);
    verify_ucode(2);
    wait_done(20000, "after the reload");
    expect_counters(40, 40, 0, 40, 0);
    expect_reg(HALTED, 0, "HALTED");
  endtask

  // FULL AND EMPTY QUEUES
  task automatic test_queues();
    int stray_tags [6] = '{0, 7, 9, 23, 24, 31};
    int woken_tags [3] = '{1, 9, 17};
    logic [31:0] value;
    int dropped;
    int accepted_beats;
    power_up();
    load_case("workload");
    load_ucode("workload");
    traffic(0, 100, 100, 5, 60, 1'b0);

    // ready queue full, no free slot
    send_headers(0, 31);
    for (int n = 0; n < 2000 && accepted_count < 32; n++)
      @(posedge clk);
    expect_reg(FREE_SLOTS, 0, "FREE_SLOTS with 32 headers ready");
    expect_reg(HDR_IN, 32, "HDR_IN with 32 headers ready");
    send_headers(32, 32);
    accepted_beats = int'(ingress_beats_accepted);
    repeat (300) begin
      @(posedge clk);
      if (ing_valid && ing_ready !== 1'b0 && int'(ingress_beats_accepted) >= accepted_beats + 2)
        fail("ing_ready is 1 for a waiting header with no free slot and a full input buffer");
    end
    if (int'(ingress_beats_accepted) != accepted_beats + 2)
      fail($sformatf("ingress took %0d beats with no free slot, expected the two of its input buffer",
                     int'(ingress_beats_accepted) - accepted_beats));

    // responses that find no parked thread
    dropped = 0;
    foreach (stray_tags[n]) begin
      inject_response(stray_tags[n], $urandom);
      dropped++;
    end
    wait_edges(20);
    expect_reg(LK_DROPPED, dropped, "LK_DROPPED after stray responses");

    // request queue full
    lookup_stall = 1'b1;
    enable_engines(3'b111);
    wait_edges(800);
    if (lkq_valid !== 1'b1)
      fail("no lookup request waits with lkq_ready low");
    read_reg(PARKED, value);
    if ($countones(value) != 4)
      fail($sformatf("PARKED reads %h with lkq_ready low, expected four threads", value));
    expect_reg(LK_SENT, 0, "LK_SENT with lkq_ready low");
    expect_reg(FREE_SLOTS, 0, "FREE_SLOTS with every slot held");

    // egress queue full: every slot is owned or sending
    egress_stall = 1'b1;
    lookup_stall = 1'b0;
    wait_edges(1500);
    wait_reg(PARKED, 32'hFFFFFF, 0, 20, "PARKED with egress stalled");
    expect_reg(FREE_SLOTS, 0, "FREE_SLOTS with egress stalled");
    if (ing_ready !== 1'b0 || egr_valid !== 1'b1)
      fail("with egress stalled, ing_ready is not 0 or egr_valid is not 1");

    // drain, then headers of every length, truncated ones among them
    egress_stall = 1'b0;
    traffic(10, 50, 70, 1, 30, 1'b0);
    send_headers(33, header_count - 1);
    wait_done(40000, "queues");
    expect_counters(header_count, header_count, truncated_sent, key_count, dropped);
    if (truncated_sent == 0)
      fail("no truncated header was sent");

    // a second response to a woken thread is dropped
    foreach (woken_tags[n]) begin
      inject_response(woken_tags[n], $urandom);
      dropped++;
    end
    wait_edges(20);
    expect_reg(LK_DROPPED, dropped, "LK_DROPPED after second responses");
  endtask

  // POLLING ON AN EMPTY QUEUE, THEN A BURST
  task automatic test_poll();
    power_up();
    start_workload(3'b111);
    traffic(0, 100, 100, 40, 40, 1'b1);

    // all 24 threads poll an empty ready queue
    wait_edges(800);
    expect_counters(0, 0, 0, 0, 0);
    expect_reg(HALTED, 0, "HALTED while polling");

    // a burst after polling
    send_headers(0, 63);
    wait_done(10000, "burst after polling");
    expect_counters(64, 64, 0, 64, 0);
    expect_reg(HALTED, 0, "HALTED");
  endtask

  // ENGINE DISABLED AND ENABLED AGAIN WITH LOOKUPS OUTSTANDING
  task automatic test_disable();
    logic [31:0] value;
    logic [23:0] held;
    power_up();
    start_workload(3'b111);
    traffic(10, 80, 90, 30, 60, 1'b0);
    send_headers(0, 19);
    for (int n = 0; n < 5000 && done_count < 8; n++)
      @(posedge clk);
    lookup_hold[0] = 1'b1;
    send_headers(20, 119);
    for (int n = 0; n < 5000 && $countones(outstanding_mask() & 24'hFF) < 2; n++)
      @(posedge clk);
    if ($countones(outstanding_mask() & 24'hFF) < 2)
      fail("engine 0 has no lookups outstanding");
    write_reg(CTRL, 32'h6);
    wait_reg(STATUS, 32'h107, 32'h106, 20, "STATUS with engine 0 disabled");
    held = outstanding_mask() & 24'hFF;
    read_reg(PARKED, value);
    if ((value[23:0] & held) !== held)
      fail($sformatf("PARKED reads %h, but engine 0 tags %h wait for responses", value, held));
    wait_edges(300);
    lookup_hold[0] = 1'b0;
    wait_edges(300);
    wait_reg(PARKED, 32'hFF, 0, 20, "PARKED of stopped engine 0 after its responses");
    expect_reg(STATUS, 32'h106, "STATUS of stopped engine 0");
    write_reg(CTRL, 32'h7);
    wait_reg(STATUS, 32'h107, 32'h107, 20, "STATUS after re-enable");
    wait_done(30000, "after re-enable");
    expect_counters(120, 120, 0, 120, 0);
    expect_reg(HALTED, 0, "HALTED");
  endtask

  // LOOKUP LATENCIES AT THE PORTS
  task automatic test_latency();
    int answered;
    int sent;
    power_up();
    lookup_mode = KEYS_PROBE;
    for (int engine = 0; engine < 3; engine++) begin
      if (engine > 0) begin
        apply_reset(1'b1, 1'b0, 60.0);
        repeat (5) @(posedge hclk);
      end
      load_ucode("probe");
      verify_ucode(1);
      traffic(0, 100, 100, 36, 47, 1'b0);
      lookup_probe_check = 1'b1;
      answered = lookup_answered;
      sent = lookup_accepted;
      enable_engines(3'(1 << engine));
      for (int n = 0; n < 20000 && lookup_answered - answered < 96; n++)
        @(posedge clk);
      if (lookup_answered - answered < 96)
        fail($sformatf("engine %0d: %0d lookups answered", engine, lookup_answered - answered));
      lookup_hold[engine] = 1'b1;
      wait_edges(200);
      expect_reg(PARKED, 32'hFF << (8 * engine), "PARKED with responses held");
      expect_reg(LK_SENT, lookup_accepted - sent, "LK_SENT");
      expect_reg(HALTED, 0, "HALTED");
      lookup_hold[engine] = 1'b0;
    end
  endtask

  // INSTRUCTIONS AND ERROR CASES
  task automatic test_isa();
    power_up();
    load_case("isa");
    load_ucode("isa");
    verify_ucode(5);
    traffic(0, 70, 80, 5, 50, 1'b0);
    send_headers(0, 31);
    for (int n = 0; n < 4000 && accepted_count < 32; n++)
      @(posedge clk);
    expect_reg(FREE_SLOTS, 0, "FREE_SLOTS with 32 headers ready");
    enable_engines(3'b111);
    send_headers(32, header_count - 1);
    wait_done(40000, "isa");
    expect_reg(HALTED, meta_mem[1][31:0], "HALTED after the isa program");
    expect_counters(header_count, int'(meta_mem[5]), 0, key_count, 0);

    apply_reset(1'b1, 1'b0, 60.0);
    repeat (5) @(posedge hclk);
    scoreboard_clear();
    load_case("halt");
    load_ucode("halt");
    verify_ucode(3);
    send_headers(0, header_count - 1);
    for (int n = 0; n < 2000 && accepted_count < header_count; n++)
      @(posedge clk);
    enable_engines(3'b111);
    wait_done(10000, "halt");
    expect_reg(HALTED, meta_mem[1][31:0], "HALTED after the error cases");
    expect_counters(header_count, header_count, 0, 0, 0);
  endtask

  // RANDOM TRAFFIC
  int  stray_count;
  bit  stress_running;

  task automatic test_stress();
    int order [$];
    logic [31:0] previous;
    logic [31:0] value;
    power_up();
    start_workload(3'b111);
    traffic(30, 50, 60, 1, 100, 1'b0);
    for (int n = 0; n < header_count; n++)
      order.push_back(n);
    order.shuffle();
    foreach (order[n]) begin
      state[order[n]] = H_QUEUED;
      ingress_queue.push_back(order[n]);
    end
    stray_count = 0;
    stress_running = 1'b1;
    fork
      while (stress_running) begin
        wait_edges($urandom_range(400, 100));
        case ($urandom_range(2))
          0: begin
            lookup_stall = 1'b1;
            wait_edges($urandom_range(80, 10));
            lookup_stall = 1'b0;
          end
          1: begin
            egress_stall = 1'b1;
            wait_edges($urandom_range(80, 10));
            egress_stall = 1'b0;
          end
          default: begin
            inject_response($urandom_range(31, 24), $urandom);
            stray_count++;
          end
        endcase
      end
    join_none
    previous = 0;
    while (headers_pending() > 0) begin
      read_reg(HDR_OUT, value);
      if (value < previous || value > done_count)
        fail($sformatf("HDR_OUT reads %0d after %0d, with %0d headers out", value, previous, done_count));
      previous = value;
      wait_edges(50);
    end
    stress_running = 1'b0;
    lookup_stall = 1'b0;
    egress_stall = 1'b0;
    wait_done(40000, "stress");
    wait_edges(500);
    expect_counters(header_count, header_count, truncated_sent, key_count, stray_count);
  endtask

  // TEST SELECTION
  // Every test runs in a process of its own. One process holding all of them
  // makes the simulator's generated code too large to compile in minutes.
  localparam int TEST_COUNT = 11;
  string test_names [TEST_COUNT] = '{"workload", "reset_core", "reset_fab", "reset_min", "ahb", "queues", "poll", "disable", "latency", "isa", "stress"};

  function automatic bit known_test(input string name);
    foreach (test_names[n])
      if (test_names[n] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_fab") begin
      test_reset_fab();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_min") begin
      test_reset_min();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "ahb") begin
      test_ahb();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "queues") begin
      test_queues();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "poll") begin
      test_poll();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "disable") begin
      test_disable();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "latency") begin
      test_latency();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "isa") begin
      test_isa();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "stress") begin
      test_stress();
      finish_test();
    end
  end
