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

  localparam int N = N_ENGINES;
  localparam int DEPTH = 4;

  function automatic logic [N-1:0] pick(input logic [N-1:0] requests, input logic [N-1:0] mask);
    logic [N-1:0] masked;
    logic [N-1:0] candidates;
    logic         found;
    masked = requests & mask;
    candidates = (masked != '0) ? masked : requests;
    pick = '0;
    found = 1'b0;
    for (int e = 0; e < N; e++) begin
      if (candidates[e] && !found) begin
        pick[e] = 1'b1;
        found = 1'b1;
      end
    end
  endfunction

  // Engines after the one-hot index. Engine 0 is never after another and has no mask bit.
  function automatic logic [N-1:1] after_index(input logic [N-1:0] onehot);
    logic seen;
    seen = 1'b0;
    for (int e = 1; e < N; e++) begin
      seen = seen | onehot[e - 1];
      after_index[e] = seen;
    end
  endfunction

  // PER-THREAD REGISTERS
  logic [N-1:0][7:0][31:0] key_lo;
  logic [N-1:0][7:0][31:0] result;

  // I/O OPERATIONS
  logic [N-1:0]  key_write;
  logic [N-1:0]  result_read;
  logic [N-1:0]  send_requests;
  logic [N-1:0]  send_grant;
  logic [N-1:1]  priority_mask;
  logic          queue_full;
  logic          push;
  logic [4:0]    push_tag;
  logic [63:0]   push_key;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      key_write[e] = io_req[e] && io_op[e] == pec_pkg::OP_LK_KEY_LO;
      result_read[e] = io_req[e] && io_op[e] == pec_pkg::OP_LK_RESULT;
      send_requests[e] = io_req[e] && io_op[e] == pec_pkg::OP_LK_SEND;
    end
    send_grant = queue_full ? '0 : pick(send_requests, {priority_mask, 1'b0});
    io_grant = key_write | result_read | send_grant;
    push = send_grant != '0;

    push_tag = '0;
    push_key = '0;
    for (int e = 0; e < N; e++) begin
      io_rdata[e] = result[e][io_thread[e]] & {32{result_read[e]}};
      push_tag = push_tag | ({2'(e), io_thread[e]} & {5{send_grant[e]}});
      push_key = push_key | ({io_wdata[e], key_lo[e][io_thread[e]]} & {64{send_grant[e]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (key_write[e]) begin
        key_lo[e][io_thread[e]] <= io_wdata[e];
      end
    end
  end

  // REQUEST QUEUE
  // Entry 0 drives the lkq port, and entries move down one place per accepted request.
  logic [DEPTH-1:0]        queue_valid;
  logic [DEPTH-1:0][4:0]   queue_tag;
  logic [DEPTH-1:0][63:0]  queue_key;
  logic                    shift;
  logic [DEPTH-1:0]        remaining;
  logic [DEPTH-1:0]        load;

  assign queue_full = queue_valid[DEPTH-1];
  assign shift = queue_valid[0] && lkq_ready;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == DEPTH - 1) begin
        remaining[i] = queue_valid[i] && !shift;
      end else begin
        remaining[i] = shift ? queue_valid[i + 1] : queue_valid[i];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        load[i] = push && !remaining[i];
      end else begin
        load[i] = push && !remaining[i] && remaining[i - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      priority_mask <= '0;
    end else begin
      queue_valid <= remaining | load;
      if (push) begin
        priority_mask <= after_index(send_grant);
      end

      assert (!(push && queue_full))
        else $error("pec_lookup: request pushed into a full queue");
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (load[i]) begin
        queue_tag[i] <= push_tag;
        queue_key[i] <= push_key;
      end else if (shift && i < DEPTH - 1) begin
        queue_tag[i] <= queue_tag[i + 1];
        queue_key[i] <= queue_key[i + 1];
      end
    end
  end

  assign lkq_valid = queue_valid[0];
  assign lkq_tag = queue_tag[0];
  assign lkq_key = queue_key[0];
  assign lk_sent_event = shift;

  // RESPONSE AND WAKE-UP
  // Responses are registered at the port and applied one cycle later, which
  // gives the fixed two cycles from lkr_valid to a runnable thread.
  logic                response_valid;
  logic [4:0]          response_tag;
  logic [31:0]         response_result;
  logic [N-1:0][7:0]   wake;
  logic [N-1:0][7:0]   park;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= lkr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lkr_valid) begin
      response_tag <= lkr_tag;
      response_result <= lkr_result;
    end
  end

  always_comb begin
    for (int e = 0; e < N; e++) begin
      for (int t = 0; t < 8; t++) begin
        wake[e][t] = response_valid && response_tag == {2'(e), 3'(t)} && parked[e][t];
        park[e][t] = send_grant[e] && io_thread[e] == 3'(t);
      end
    end
  end

  assign lk_dropped_event = response_valid && wake == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parked <= '0;
      result <= '0;
    end else begin
      parked <= (parked & ~wake) | park;
      for (int e = 0; e < N; e++) begin
        for (int t = 0; t < 8; t++) begin
          if (wake[e][t]) begin
            result[e][t] <= response_result;
          end
        end
      end

      for (int e = 0; e < N; e++) begin
        assert (!(send_grant[e] && parked[e][io_thread[e]]))
          else $error("pec_lookup: engine %0d thread %0d sent a lookup while parked", e, io_thread[e]);
      end
    end
  end

endmodule
