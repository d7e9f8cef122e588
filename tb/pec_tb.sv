// Self-checking top-level testbench of the packet engine cluster.
module pec_tb;

  localparam int MEM_WORDS = 8192;
  localparam int MAX_HEADERS = 512;
  localparam int MAX_KEYS = 1024;
  localparam int MAX_XFERS = 2048;

  localparam logic [63:0] SENTINEL = '1;
  localparam logic [15:0] RECORD_MARK = 16'h4844;
  localparam logic [7:0] TAG_MARK = 8'hA5;

  // AHB MAP
  localparam logic [13:0] CTRL = 14'h1000;
  localparam logic [13:0] STATUS = 14'h1004;
  localparam logic [13:0] HALTED = 14'h1008;
  localparam logic [13:0] PARKED = 14'h100C;
  localparam logic [13:0] FREE_SLOTS = 14'h1010;
  localparam logic [13:0] HDR_IN = 14'h1014;
  localparam logic [13:0] HDR_OUT = 14'h1018;
  localparam logic [13:0] HDR_TRUNC = 14'h101C;
  localparam logic [13:0] LK_SENT = 14'h1020;
  localparam logic [13:0] LK_DROPPED = 14'h1024;
  localparam logic [13:0] ID = 14'h1028;
  localparam logic [31:0] ID_VALUE = 32'h5045_0103;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;

  // header states in the scoreboard
  localparam int H_IDLE = 0;
  localparam int H_QUEUED = 1;
  localparam int H_ENTERING = 2;
  localparam int H_INSIDE = 3;
  localparam int H_DONE = 4;
  localparam int H_LOST = 5;

  // responder key checks
  localparam int KEYS_TABLE = 0;
  localparam int KEYS_PROBE = 1;

  // CLOCKS AND RESETS
  real clk_period_ns;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 13.333;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // hclk starts off the clk grid so that no edges meet at time 0. A test may
  // change its half period.
  real hclk_half_ns = 10.0;

  initial begin
    #3.1;
    forever #(hclk_half_ns) hclk = ~hclk;
  end

  // DUT
  logic        ing_valid;
  logic        ing_ready;
  logic        ing_last;
  logic [63:0] ing_data;
  logic        egr_valid;
  logic        egr_ready;
  logic        egr_last;
  logic [63:0] egr_data;
  logic        lkq_valid;
  logic        lkq_ready;
  logic [4:0]  lkq_tag;
  logic [63:0] lkq_key;
  logic        lkr_valid;
  logic [4:0]  lkr_tag;
  logic [31:0] lkr_result;
  logic        ahb_sel;
  logic [13:0] ahb_addr;
  logic [1:0]  ahb_trans;
  logic        ahb_write;
  logic [2:0]  ahb_size;
  logic [2:0]  ahb_burst;
  logic [3:0]  ahb_prot;
  logic [31:0] ahb_wdata;
  logic        ahb_ready;
  logic        ahb_readyout;
  logic [31:0] ahb_rdata;
  logic        ahb_resp;
  logic        scan_en;
  logic [7:0]  scan_in_core;
  logic [7:0]  scan_out_core;
  logic [7:0]  scan_in_fab;
  logic [7:0]  scan_out_fab;

  pec_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_last(ing_last),
    .ing_data(ing_data),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_last(egr_last),
    .egr_data(egr_data),
    .lkq_valid(lkq_valid),
    .lkq_ready(lkq_ready),
    .lkq_tag(lkq_tag),
    .lkq_key(lkq_key),
    .lkr_valid(lkr_valid),
    .lkr_tag(lkr_tag),
    .lkr_result(lkr_result),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_burst(ahb_burst),
    .ahb_prot(ahb_prot),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp),
    .scan_en(scan_en),
    .scan_in_core(scan_in_core),
    .scan_out_core(scan_out_core),
    .scan_in_fab(scan_in_fab),
    .scan_out_fab(scan_out_fab)
  );

  // VERDICT
  // The flags have initial values, since the bench also runs from random and all-ones starts
  string test_name;
  bit    bench_ready = 1'b0;
  int    failures = 0;
  bit    checks_on = 1'b0;    // set once the first reset has acted
  longint unsigned cycle;     // clk edges since time 0, read before the edge's update

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s: %s at %0t ps, clk edge %0d", test_name, message, $time, cycle);
    $finish;
  endtask

  task automatic note(input string message);
    $display("[%0t ps] %s", $time, message);
  endtask

  // RESULT FUNCTION OF THE LOOKUP RESPONDER
  function automatic logic [31:0] rol32(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic logic [31:0] lookup_result(input logic [63:0] key);
    return rol32(key[31:0], 5) ^ rol32(key[63:32], 11) ^ key[63:32] ^ 32'h3C5A_A5C3;
  endfunction

  // CASE FILES
  logic [63:0] in_mem    [MEM_WORDS];
  logic [63:0] out_mem   [MEM_WORDS];
  logic [63:0] key_mem   [MAX_KEYS * 2 + 1];
  logic [63:0] meta_mem  [8];
  logic [63:0] ucode_mem [1025];

  string case_name;
  int    case_id;
  int    header_count;
  int    ucode_count;
  int    in_start    [MAX_HEADERS];
  int    in_beats    [MAX_HEADERS];
  int    out_start   [MAX_HEADERS];
  int    out_beats   [MAX_HEADERS];
  int    state       [MAX_HEADERS];
  int    keys_wanted [MAX_HEADERS];
  int    keys_seen   [MAX_HEADERS];
  int    key_count;
  logic [63:0] key_value [MAX_KEYS];
  int    key_owner   [MAX_KEYS];
  bit    key_used    [MAX_KEYS];

  task automatic read_records(input string file, input bit is_output);
    int position;
    int index;
    int beats;
    logic [63:0] word;
    position = 0;
    for (int n = 0; n < MAX_HEADERS + 1; n++) begin
      word = is_output ? out_mem[position] : in_mem[position];
      if (word === SENTINEL)
        return;
      if (word[63:48] !== RECORD_MARK)
        fail($sformatf("%s: no record at line %0d", file, position));
      index = int'(word[31:0]);
      beats = int'(word[47:32]);
      if (index >= MAX_HEADERS || position + beats + 1 >= MEM_WORDS)
        fail($sformatf("%s: record %0d does not fit the bench", file, index));
      if (is_output) begin
        out_start[index] = position + 1;
        out_beats[index] = beats;
      end else begin
        in_start[index] = position + 1;
        in_beats[index] = beats;
        header_count = index + 1;
      end
      position += beats + 1;
    end
    fail($sformatf("%s: no end mark", file));
  endtask

  task automatic load_case(input string name);
    string prefix;
    prefix = {"tests/cases/", name};
    case_name = name;
    in_mem[0] = '0;
    out_mem[0] = '0;
    key_mem[0] = '0;
    meta_mem[7] = '0;
    $readmemh({prefix, "_in.hex"}, in_mem);
    $readmemh({prefix, "_out.hex"}, out_mem);
    $readmemh({prefix, "_key.hex"}, key_mem);
    $readmemh({prefix, "_meta.hex"}, meta_mem);
    if (meta_mem[7] !== SENTINEL)
      fail({prefix, "_meta.hex is missing or unreadable"});
    case_id = int'(meta_mem[6]);
    header_count = 0;
    read_records({prefix, "_in.hex"}, 1'b0);
    read_records({prefix, "_out.hex"}, 1'b1);
    if (header_count != int'(meta_mem[0]))
      fail($sformatf("%s: %0d headers read, %0d listed", name, header_count, meta_mem[0]));
    key_count = 0;
    for (int n = 0; n < MAX_HEADERS; n++) begin
      state[n] = H_IDLE;
      keys_wanted[n] = 0;
      keys_seen[n] = 0;
    end
    for (int n = 0; n < MAX_KEYS; n++) begin
      if (key_mem[2 * n] === SENTINEL)
        break;
      if (key_mem[2 * n][63:48] !== RECORD_MARK)
        fail($sformatf("%s_key.hex: no record at entry %0d", prefix, n));
      key_owner[n] = int'(key_mem[2 * n][31:0]);
      key_value[n] = key_mem[2 * n + 1];
      key_used[n] = 1'b0;
      keys_wanted[key_owner[n]]++;
      key_count++;
    end
    if (key_count != int'(meta_mem[3]))
      fail($sformatf("%s: %0d keys read, %0d listed", name, key_count, meta_mem[3]));
  endtask

  task automatic read_ucode(input string name);
    string file;
    file = {"tests/cases/", name, "_ucode.hex"};
    ucode_mem[0] = SENTINEL;
    $readmemh(file, ucode_mem);
    ucode_count = 0;
    while (ucode_count < 1024 && ucode_mem[ucode_count] !== SENTINEL)
      ucode_count++;
    if (ucode_count == 0 || ucode_mem[ucode_count] !== SENTINEL)
      fail({file, " is missing or unreadable"});
  endtask

  // SCOREBOARD
  int done_count;
  int accepted_count;
  int lost_count;
  int truncated_sent;
  longint unsigned done_edge [$];

  function automatic bit is_truncated(input int index);
    return in_beats[index] > 16;
  endfunction

  function automatic bit is_dropped(input int index);
    return out_beats[index] == 0;
  endfunction

  task automatic scoreboard_clear();
    done_count = 0;
    accepted_count = 0;
    lost_count = 0;
    truncated_sent = 0;
    done_edge.delete();
  endtask

  // A core reset loses every header between ingress and egress.
  task automatic scoreboard_core_reset();
    for (int n = 0; n < header_count; n++)
      if (state[n] == H_ENTERING || state[n] == H_INSIDE) begin
        state[n] = H_LOST;
        lost_count++;
      end
  endtask

  function automatic int headers_pending();
    int count;
    count = 0;
    for (int n = 0; n < header_count; n++)
      if ((state[n] == H_QUEUED || state[n] == H_ENTERING || state[n] == H_INSIDE) && !is_dropped(n))
        count++;
    return count;
  endfunction

  logic [63:0] egress_beat [16];
  int          egress_count;

  task automatic check_egress_header();
    logic [31:0] tag;
    int index;
    tag = egress_beat[egress_count - 1][63:32];
    if (tag[31:24] !== TAG_MARK || int'(tag[23:16]) != case_id)
      fail($sformatf("egress header of %0d beats carries no tag of case %s (%h)", egress_count, case_name, tag));
    index = int'(tag[15:0]);
    if (index >= header_count)
      fail($sformatf("egress tag %0d is beyond the case", index));
    if (state[index] == H_DONE)
      fail($sformatf("header %0d leaves egress twice", index));
    if (state[index] == H_LOST)
      fail($sformatf("header %0d leaves egress after the core reset that cut it", index));
    if (state[index] != H_INSIDE)
      fail($sformatf("header %0d leaves egress before ingress accepted it (state %0d)", index, state[index]));
    if (is_dropped(index))
      fail($sformatf("header %0d leaves egress, but its program frees it", index));
    if (egress_count != out_beats[index])
      fail($sformatf("header %0d leaves egress with %0d beats, expected %0d", index, egress_count, out_beats[index]));
    for (int b = 0; b < egress_count; b++)
      if (egress_beat[b] !== out_mem[out_start[index] + b])
        fail($sformatf("header %0d beat %0d is %h, expected %h", index, b, egress_beat[b], out_mem[out_start[index] + b]));
    if (keys_seen[index] != keys_wanted[index])
      fail($sformatf("header %0d leaves egress after %0d of its %0d lookups", index, keys_seen[index], keys_wanted[index]));
    state[index] = H_DONE;
    done_count++;
    done_edge.push_back(cycle);
  endtask

  // The key is matched to a header inside the cluster whose lookup it can be.
  task automatic check_key(input logic [4:0] tag, input logic [63:0] key);
    for (int k = 0; k < key_count; k++)
      if (!key_used[k] && key_value[k] === key && state[key_owner[k]] == H_INSIDE) begin
        key_used[k] = 1'b1;
        keys_seen[key_owner[k]]++;
        return;
      end
    fail($sformatf("lookup key %h from tag %0d matches no header inside the cluster", key, tag));
  endtask

  // RESET QUIET WINDOW
  int  core_since;            // clk edges with rst_n high, saturating
  bit  rst_n_before;

  always @(posedge clk) begin
    if (checks_on && ((!rst_n && !rst_n_before) || (rst_n && core_since < 2))) begin
      if (ing_ready !== 1'b0)
        fail("ing_ready is not 0 during or just after a core reset");
      if (egr_valid !== 1'b0)
        fail("egr_valid is not 0 during or just after a core reset");
      if (lkq_valid !== 1'b0)
        fail("lkq_valid is not 0 during or just after a core reset");
    end
    if (checks_on && (scan_out_core !== 8'h00 || scan_out_fab !== 8'h00))
      fail("a scan output is not 0 with scan_en at 0");
    rst_n_before <= rst_n;
    core_since <= !rst_n ? 0 : (core_since < 1000 ? core_since + 1 : core_since);
  end

  // INGRESS SOURCE
  int ingress_queue [$];
  int ingress_current;        // header being offered, or -1
  int ingress_beat;
  int ingress_gap_pct;
  longint unsigned ingress_beats_accepted;

  always @(negedge rst_n)
    if (checks_on)
      scoreboard_core_reset();

  always @(posedge clk) begin
    if (!rst_n) begin
      ingress_current = -1;
      ing_valid <= 1'b0;
    end else begin
      if (checks_on && $isunknown(ing_ready))
        fail("ing_ready is unknown");
      if (ing_valid && ing_ready) begin
        ingress_beats_accepted++;
        if (ingress_beat == in_beats[ingress_current] - 1) begin
          state[ingress_current] = H_INSIDE;
          accepted_count++;
          truncated_sent += int'(is_truncated(ingress_current));
          ingress_current = -1;
        end else begin
          ingress_beat++;
        end
      end
      if (!ing_valid || ing_ready) begin
        if (ingress_current < 0 && ingress_queue.size() > 0) begin
          ingress_current = ingress_queue.pop_front();
          ingress_beat = 0;
          state[ingress_current] = H_ENTERING;
        end
        if (ingress_current >= 0 && $urandom_range(99) >= ingress_gap_pct) begin
          ing_valid <= 1'b1;
          ing_data <= in_mem[in_start[ingress_current] + ingress_beat];
          ing_last <= ingress_beat == in_beats[ingress_current] - 1;
        end else begin
          ing_valid <= 1'b0;
          ing_data <= {$urandom, $urandom};
          ing_last <= $urandom_range(1);
        end
      end
    end
  end

  task automatic send_headers(input int first, input int last);
    for (int n = first; n <= last; n++) begin
      state[n] = H_QUEUED;
      ingress_queue.push_back(n);
    end
  endtask

  // EGRESS SINK
  int egress_ready_pct;
  bit egress_stall;           // egr_ready held low
  bit egress_was_valid;
  bit egress_was_ready;
  bit egress_was_last;
  logic [63:0] egress_was_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      egress_count = 0;
      egress_was_valid = 1'b0;
      egr_ready <= $urandom_range(1);
    end else begin
      if (checks_on && ($isunknown(egr_valid) || (egr_valid && $isunknown({egr_last, egr_data}))))
        fail("egr_valid is unknown, or egr_last or egr_data of a valid beat");
      if (checks_on && egress_was_valid && !egress_was_ready
          && (egr_valid !== 1'b1 || egr_data !== egress_was_data || egr_last !== egress_was_last))
        fail("egress beat changed or dropped before it was accepted");
      if (egr_valid && egr_ready) begin
        if (egress_count == 16)
          fail("egress header runs past 16 beats");
        egress_beat[egress_count] = egr_data;
        egress_count++;
        if (egr_last) begin
          check_egress_header();
          egress_count = 0;
        end
      end
      egress_was_valid = egr_valid;
      egress_was_ready = egr_ready;
      egress_was_last = egr_last;
      egress_was_data = egr_data;
      egr_ready <= !egress_stall && $urandom_range(99) < egress_ready_pct;
    end
  end

  // LOOKUP RESPONDER
  int          lookup_mode;
  int          lookup_latency_min;
  int          lookup_latency_max;
  bit          lookup_in_order;
  int          lookup_ready_pct;
  bit          lookup_stall;          // lkq_ready held low
  bit          lookup_hold [4];       // responses for an engine held back
  bit          lookup_probe_check;
  int          lookup_accepted;
  int          lookup_answered;
  int          pending_tag    [$];
  logic [31:0] pending_result [$];
  longint unsigned pending_due [$];
  int          inject_tag     [$];
  logic [31:0] inject_result  [$];
  bit          outstanding    [32];
  logic [31:0] probe_previous [32];
  longint      probe_request  [32];   // edge of the last request, -1 for none
  longint      probe_response [32];   // edge of its response, -1 while none
  bit          lookup_was_valid;
  bit          lookup_was_ready;
  logic [4:0]  lookup_was_tag;
  logic [63:0] lookup_was_key;
  logic        response_valid;
  logic [4:0]  response_tag;
  logic [31:0] response_result;
  bit          response_force;        // lkr_valid held high from the test

  assign lkr_valid = response_force | response_valid;
  assign lkr_tag = response_tag;
  assign lkr_result = response_result;

  function automatic int outstanding_count();
    int count;
    count = 0;
    for (int t = 0; t < 32; t++)
      count += int'(outstanding[t]);
    return count;
  endfunction

  function automatic logic [23:0] outstanding_mask();
    logic [23:0] mask;
    for (int t = 0; t < 24; t++)
      mask[t] = outstanding[t];
    return mask;
  endfunction

  // The S0 slot of the sending thread lies five edges before its request,
  // and the thread may issue from two edges after its response. The probe
  // program sends again 16 cycles after that slot, and the request shows
  // five cycles later.
  task automatic check_probe_timing(input logic [4:0] tag);
    longint slot;
    longint issue;
    if (probe_request[tag] < 0 || probe_response[tag] < 0)
      return;
    slot = probe_request[tag] - 5;
    issue = probe_response[tag] + 2;
    while ((((issue - slot) % 8) + 8) % 8 != 0)
      issue++;
    if (longint'(cycle) != issue + 21)
      fail($sformatf("tag %0d sent again at edge %0d, expected %0d (request %0d, response %0d)",
                     tag, cycle, issue + 21, probe_request[tag], probe_response[tag]));
  endtask

  always @(posedge clk) begin
    int pick;
    int latency;
    if (!rst_n) begin
      pending_tag.delete();
      pending_result.delete();
      pending_due.delete();
      for (int t = 0; t < 32; t++) begin
        outstanding[t] = 1'b0;
        probe_previous[t] = '0;
        probe_request[t] = -1;
        probe_response[t] = -1;
      end
      lookup_was_valid = 1'b0;
      response_valid <= 1'b0;
      lkq_ready <= $urandom_range(1);
    end else begin
      if (checks_on && ($isunknown(lkq_valid) || (lkq_valid && $isunknown({lkq_tag, lkq_key}))))
        fail("lkq_valid is unknown, or the tag or key of a valid request");
      if (checks_on && lookup_was_valid && !lookup_was_ready
          && (lkq_valid !== 1'b1 || lkq_tag !== lookup_was_tag || lkq_key !== lookup_was_key))
        fail("lookup request changed or dropped before it was accepted");

      // accept
      if (lkq_valid && lkq_ready) begin
        if (lkq_tag[4:3] == 2'd3)
          fail($sformatf("lookup request with tag %0d names engine 3", lkq_tag));
        if (outstanding[lkq_tag])
          fail($sformatf("second lookup request from tag %0d before its response", lkq_tag));
        if (lookup_mode == KEYS_PROBE) begin
          if (lkq_key !== {probe_previous[lkq_tag], 27'd0, lkq_tag})
            fail($sformatf("probe key %h from tag %0d, expected %h", lkq_key, lkq_tag,
                           {probe_previous[lkq_tag], 27'd0, lkq_tag}));
          if (lookup_probe_check)
            check_probe_timing(lkq_tag);
          probe_request[lkq_tag] = longint'(cycle);
          probe_response[lkq_tag] = -1;
        end else begin
          check_key(lkq_tag, lkq_key);
        end
        outstanding[lkq_tag] = 1'b1;
        lookup_accepted++;
        latency = $urandom_range(lookup_latency_max, lookup_latency_min);
        pending_tag.push_back(int'(lkq_tag));
        pending_result.push_back(lookup_result(lkq_key));
        pending_due.push_back(cycle + longint'(latency));
      end

      // respond; a response driven now is seen at the next edge
      pick = -1;
      for (int n = 0; n < pending_tag.size(); n++)
        if (pending_due[n] <= cycle + 1 && !lookup_hold[pending_tag[n] >> 3]) begin
          if (pick < 0 || (!lookup_in_order && $urandom_range(1) == 1))
            pick = n;
          if (lookup_in_order)
            break;
        end
      if (inject_tag.size() > 0 && (pick < 0 || $urandom_range(3) == 0)) begin
        response_valid <= 1'b1;
        response_tag <= 5'(inject_tag.pop_front());
        response_result <= inject_result.pop_front();
      end else if (pick >= 0) begin
        response_valid <= 1'b1;
        response_tag <= 5'(pending_tag[pick]);
        response_result <= pending_result[pick];
        outstanding[pending_tag[pick]] = 1'b0;
        probe_previous[pending_tag[pick]] = pending_result[pick];
        probe_response[pending_tag[pick]] = longint'(cycle) + 1;
        lookup_answered++;
        pending_tag.delete(pick);
        pending_result.delete(pick);
        pending_due.delete(pick);
      end else begin
        response_valid <= 1'b0;
        response_tag <= 5'($urandom);
        response_result <= $urandom;
      end

      lookup_was_valid = lkq_valid;
      lookup_was_ready = lkq_ready;
      lookup_was_tag = lkq_tag;
      lookup_was_key = lkq_key;
      lkq_ready <= !lookup_stall && $urandom_range(99) < lookup_ready_pct;
    end
  end

  task automatic inject_response(input int tag, input logic [31:0] result);
    inject_tag.push_back(tag);
    inject_result.push_back(result);
  endtask

  // AHB MASTER
  // Transfers are queued, then run back to back with AHB-Lite pipelining.
  // HREADY comes from the slave whose data phase is open: the cluster, or
  // another slave that the bench plays for transfers with ahb_sel low.
  int          xfer_count;
  logic        xfer_sel   [MAX_XFERS];
  logic        xfer_write [MAX_XFERS];
  logic [13:0] xfer_addr  [MAX_XFERS];
  logic [31:0] xfer_wdata [MAX_XFERS];
  logic [2:0]  xfer_size  [MAX_XFERS];
  logic [1:0]  xfer_trans [MAX_XFERS];
  int          xfer_waits [MAX_XFERS];  // wait states of the other slave
  int          xfer_resp  [MAX_XFERS];
  logic [31:0] xfer_rdata [MAX_XFERS];
  logic        ahb_data_ours;
  logic        ahb_other_ready;
  bit          ahb_busy;

  assign ahb_ready = ahb_data_ours ? ahb_readyout : ahb_other_ready;

  task automatic ahb_idle();
    ahb_sel = 1'b0;
    ahb_trans = IDLE;
    ahb_addr = 14'($urandom);
    ahb_write = 1'($urandom);
    ahb_size = 3'd2;
    ahb_burst = 3'd0;
    ahb_prot = 4'b0011;
  endtask

  task automatic ahb_push(input logic sel, input logic write, input logic [13:0] addr,
                          input logic [31:0] wdata, input logic [2:0] size = 3'd2,
                          input logic [1:0] trans = NONSEQ, input int waits = 0);
    if (xfer_count == MAX_XFERS)
      fail("AHB transfer list is full");
    xfer_sel[xfer_count] = sel;
    xfer_write[xfer_count] = write;
    xfer_addr[xfer_count] = addr;
    xfer_wdata[xfer_count] = wdata;
    xfer_size[xfer_count] = size;
    xfer_trans[xfer_count] = trans;
    xfer_waits[xfer_count] = waits;
    xfer_resp[xfer_count] = ABANDONED;
    xfer_rdata[xfer_count] = 'x;
    xfer_count++;
  endtask

  // Runs the queued transfers. A fabric reset abandons what is left, since
  // the master shares hresetn.
  task automatic ahb_run();
    int issue;
    int open;
    int waits_left;
    bit presented;
    ahb_busy = 1'b1;
    issue = 0;
    open = -1;
    waits_left = 0;
    if (!hresetn)
      wait (hresetn);
    while (issue < xfer_count || open >= 0) begin
      presented = issue < xfer_count;
      if (presented) begin
        ahb_sel = xfer_sel[issue];
        ahb_trans = xfer_trans[issue];
        ahb_write = xfer_write[issue];
        ahb_addr = xfer_addr[issue];
        ahb_size = xfer_size[issue];
        ahb_burst = xfer_trans[issue] == SEQ ? 3'd1 : 3'd0;
      end else begin
        ahb_idle();
      end
      ahb_wdata = open >= 0 && xfer_write[open] ? xfer_wdata[open] : $urandom;
      ahb_data_ours = open >= 0 && xfer_sel[open];
      ahb_other_ready = !(open >= 0 && !xfer_sel[open] && waits_left > 0);

      @(posedge hclk);
      if (!hresetn)
        break;
      if (open >= 0) begin
        if (ahb_ready) begin
          xfer_resp[open] = ahb_resp ? ERROR : OKAY;
          xfer_rdata[open] = ahb_rdata;
          open = -1;
        end else if (!xfer_sel[open]) begin
          waits_left--;
        end
      end
      if (ahb_ready && presented) begin
        if (xfer_trans[issue][1]) begin
          open = issue;
          waits_left = xfer_waits[issue];
          if (!xfer_sel[open])
            xfer_resp[open] = OKAY;
        end else begin
          xfer_resp[issue] = OKAY;
        end
        issue++;
      end
      #1;
    end
    if (!hresetn) begin
      ahb_data_ours = 1'b0;
      ahb_other_ready = 1'b1;
      ahb_idle();
      wait (hresetn);
    end else begin
      ahb_idle();
      ahb_data_ours = 1'b0;
      ahb_other_ready = 1'b1;
    end
    ahb_busy = 1'b0;
  endtask

  // One process runs every transfer list, so the tests hand lists over to it.
  bit ahb_request = 1'b0;
  bit ahb_finished = 1'b0;

  initial begin
    ahb_request = 1'b0;
    ahb_finished = 1'b0;
    forever begin
      wait (ahb_request);
      ahb_request = 1'b0;
      ahb_run();
      ahb_finished = 1'b1;
    end
  end

  task automatic ahb_execute();
    ahb_finished = 1'b0;
    ahb_request = 1'b1;
    wait (ahb_finished);
  endtask

  // Starts a transfer list one nanosecond after an hclk edge.
  task automatic ahb_start();
    xfer_count = 0;
    if (hresetn)
      @(posedge hclk);
    #1;
  endtask

  task automatic ahb_access(input logic write, input logic [13:0] addr, input logic [31:0] wdata,
                            output int resp, output logic [31:0] rdata, input logic [2:0] size = 3'd2);
    ahb_start();
    ahb_push(1'b1, write, addr, wdata, size);
    ahb_execute();
    resp = xfer_resp[0];
    rdata = xfer_rdata[0];
  endtask

  function automatic string resp_name(input int resp);
    return resp == OKAY ? "OKAY" : resp == ERROR ? "ERROR" : "no response";
  endfunction

  task automatic write_reg(input logic [13:0] addr, input logic [31:0] value, input int want = OKAY);
    int resp;
    logic [31:0] rdata;
    ahb_access(1'b1, addr, value, resp, rdata);
    if (resp != want)
      fail($sformatf("AHB write %h to %h gave %s, expected %s", value, addr, resp_name(resp), resp_name(want)));
  endtask

  task automatic read_reg(input logic [13:0] addr, output logic [31:0] value);
    int resp;
    ahb_access(1'b0, addr, 'x, resp, value);
    if (resp != OKAY)
      fail($sformatf("AHB read of %h gave %s", addr, resp_name(resp)));
  endtask

  task automatic expect_reg(input logic [13:0] addr, input logic [31:0] want, input string name);
    logic [31:0] value;
    read_reg(addr, value);
    if (value !== want)
      fail($sformatf("%s reads %h, expected %h", name, value, want));
  endtask

  task automatic expect_error(input logic write, input logic [13:0] addr, input logic [2:0] size, input string what);
    int resp;
    logic [31:0] rdata;
    ahb_access(write, addr, 32'hDEAD_BEEF, resp, rdata, size);
    if (resp != ERROR)
      fail($sformatf("%s at %h gave %s, expected ERROR", what, addr, resp_name(resp)));
  endtask

  // Polls a register until it reads the value, for at most the given number of reads.
  task automatic wait_reg(input logic [13:0] addr, input logic [31:0] mask, input logic [31:0] want,
                          input int reads, input string name);
    logic [31:0] value;
    for (int n = 0; n < reads; n++) begin
      read_reg(addr, value);
      if ((value & mask) === want)
        return;
    end
    fail($sformatf("%s reads %h under mask %h after %0d reads, expected %h", name, value, mask, reads, want));
  endtask

  // AHB MONITOR
  bit ahb_open;               // a data phase of the cluster is open
  bit ahb_error_first;        // the previous cycle was the first of an ERROR
  int ahb_wait_cycles;

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (checks_on && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
        fail("ahb_readyout and ahb_resp are not idle during hresetn");
      ahb_open <= 1'b0;
      ahb_error_first <= 1'b0;
      ahb_wait_cycles <= 0;
    end else if (checks_on) begin
      if ($isunknown({ahb_readyout, ahb_resp}))
        fail("ahb_readyout or ahb_resp is unknown");
      if (!ahb_open && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
        fail("slave answers outside its data phase");
      if (ahb_error_first && !(ahb_resp && ahb_readyout))
        fail("ERROR response has no second cycle");
      if (ahb_open && ahb_resp && ahb_readyout && !ahb_error_first)
        fail("ERROR response has no first cycle with ahb_readyout low");
      if (ahb_open && !ahb_readyout && ahb_wait_cycles > 16)
        fail("AHB data phase runs past 16 wait states");
      ahb_error_first <= ahb_open && ahb_resp && !ahb_readyout;
      ahb_wait_cycles <= ahb_open && !ahb_readyout ? ahb_wait_cycles + 1 : 0;
      if (ahb_ready)
        ahb_open <= ahb_sel && ahb_trans[1];
    end
  end

  // RESETS
  // Both resets are asserted at once and last the given time. hresetn is
  // released at the next hclk edge, as the system reset controller does.
  task automatic apply_reset(input bit core, input bit fabric, input real length_ns);
    realtime start;
    start = $realtime;
    if (core)
      rst_n = 1'b0;
    if (fabric)
      hresetn = 1'b0;
    #(length_ns);
    if (core)
      rst_n = 1'b1;
    if (fabric) begin
      @(posedge hclk);
      #1;
      hresetn = 1'b1;
    end
  endtask

  // Starts every test from power-up: inputs idle and both resets at their
  // minimum length, so no state from before the reset is trusted.
  task automatic power_up();
    scan_en = 1'b0;
    scan_in_core = '0;
    scan_in_fab = '0;
    ahb_idle();
    ahb_wdata = '0;
    #1;
    apply_reset(1'b1, 1'b1, 60.0);
    checks_on = 1'b1;
    repeat (4) @(posedge hclk);
  endtask

  // MICROCODE
  task automatic load_ucode(input string name);
    int resp;
    read_ucode(name);
    ahb_start();
    for (int n = 0; n < ucode_count; n++) begin
      logic [31:0] address;
      address = ucode_mem[n][63:32];
      ahb_push(1'b1, 1'b1, 14'(address), ucode_mem[n][31:0], 3'd2,
               n > 0 && address == ucode_mem[n - 1][63:32] + 4 ? SEQ : NONSEQ);
    end
    ahb_execute();
    for (int n = 0; n < ucode_count; n++)
      if (xfer_resp[n] != OKAY)
        fail($sformatf("microcode write %0d of %s gave %s", n, name, resp_name(xfer_resp[n])));
  endtask

  // Reads words of the loaded image back, every step-th one, pipelined.
  task automatic verify_ucode(input int step);
    int count;
    ahb_start();
    for (int n = 0; n < ucode_count; n += step)
      ahb_push(1'b1, 1'b0, 14'(ucode_mem[n][63:32]), 'x);
    count = xfer_count;
    ahb_execute();
    for (int n = 0; n < count; n++)
      if (xfer_resp[n] != OKAY || xfer_rdata[n] !== ucode_mem[n * step][31:0])
        fail($sformatf("microcode word %h reads %h (%s), expected %h", ucode_mem[n * step][63:32],
                       xfer_rdata[n], resp_name(xfer_resp[n]), ucode_mem[n * step][31:0]));
  endtask

  task automatic enable_engines(input logic [2:0] mask);
    write_reg(CTRL, {29'd0, mask});
    wait_reg(STATUS, 32'h107, {23'd0, 1'b1, 5'd0, mask}, 20, "STATUS after enable");
  endtask

  // TRAFFIC
  task automatic traffic(input int ingress_gap, input int egress_ready, input int lookup_ready,
                         input int latency_min, input int latency_max, input bit in_order);
    ingress_gap_pct = ingress_gap;
    egress_ready_pct = egress_ready;
    lookup_ready_pct = lookup_ready;
    lookup_latency_min = latency_min;
    lookup_latency_max = latency_max;
    lookup_in_order = in_order;
  endtask

  task automatic wait_done(input int max_edges, input string what);
    for (int n = 0; n < max_edges; n++) begin
      if (headers_pending() == 0 && ingress_current < 0 && ingress_queue.size() == 0)
        return;
      @(posedge clk);
    end
    fail($sformatf("%s: %0d headers still inside after %0d edges", what, headers_pending(), max_edges));
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic expect_counters(input int in_count, input int out_count, input int truncated,
                                 input int sent, input int dropped);
    expect_reg(FREE_SLOTS, 32, "FREE_SLOTS");
    expect_reg(HDR_IN, in_count, "HDR_IN");
    expect_reg(HDR_OUT, out_count, "HDR_OUT");
    expect_reg(HDR_TRUNC, truncated, "HDR_TRUNC");
    expect_reg(LK_SENT, sent, "LK_SENT");
    expect_reg(LK_DROPPED, dropped, "LK_DROPPED");
    expect_reg(PARKED, 0, "PARKED");
  endtask

  `include "pec_tb_tests.svh"

  // WATCHDOG
  initial begin
    #2ms;
    fail("watchdog: the run did not end within 2 ms");
  end

  // BENCH STATE AT TIME 0
  initial begin
    int seed;
    failures = 0;
    bench_ready = 1'b0;
    checks_on = 1'b0;
    cycle = 0;
    core_since = 0;
    rst_n_before = 1'b0;
    ing_valid = 1'b0;
    ing_last = 1'b0;
    ing_data = '0;
    egr_ready = 1'b0;
    lkq_ready = 1'b0;
    response_valid = 1'b0;
    response_tag = '0;
    response_result = '0;
    response_force = 1'b0;
    ahb_data_ours = 1'b0;
    ahb_other_ready = 1'b1;
    ahb_busy = 1'b0;
    ahb_open = 1'b0;
    ahb_error_first = 1'b0;
    ahb_wait_cycles = 0;
    xfer_count = 0;
    ingress_current = -1;
    ingress_beat = 0;
    ingress_beats_accepted = 0;
    egress_count = 0;
    egress_stall = 1'b0;
    egress_was_valid = 1'b0;
    egress_was_ready = 1'b0;
    egress_was_last = 1'b0;
    egress_was_data = '0;
    lookup_mode = KEYS_TABLE;
    lookup_stall = 1'b0;
    lookup_probe_check = 1'b0;
    lookup_accepted = 0;
    lookup_answered = 0;
    lookup_was_valid = 1'b0;
    lookup_was_ready = 1'b0;
    lookup_was_tag = '0;
    lookup_was_key = '0;
    for (int e = 0; e < 4; e++)
      lookup_hold[e] = 1'b0;
    for (int t = 0; t < 32; t++) begin
      outstanding[t] = 1'b0;
      probe_previous[t] = '0;
      probe_request[t] = -1;
      probe_response[t] = -1;
    end
    header_count = 0;
    key_count = 0;
    case_id = 0;
    scan_en = 1'b0;
    scan_in_core = '0;
    scan_in_fab = '0;
    ahb_idle();
    ahb_wdata = '0;
    scoreboard_clear();
    traffic(0, 100, 100, 40, 40, 1'b1);
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!known_test(test_name))
      fail({"unknown test ", test_name});
    bench_ready = 1'b1;
  end

  task automatic finish_test();
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  endtask

endmodule
