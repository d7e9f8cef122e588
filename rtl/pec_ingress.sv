// Header ingress: skid buffer, slot allocation, bank write buffers and the ready queue.
module pec_ingress #(
  parameter int N_ENGINES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         ing_valid,
  output logic                         ing_ready,
  input  logic                         ing_last,
  input  logic [63:0]                  ing_data,

  output logic                         alloc_req,
  input  logic                         alloc_grant,
  input  logic [4:0]                   alloc_slot,

  output logic [1:0]                   wr_req,
  output logic [1:0][8:0]              wr_row,
  output logic [1:0][31:0]             wr_data,
  input  logic [1:0]                   wr_grant,

  // HDR_NEXT
  input  logic [N_ENGINES-1:0]         io_req,
  input  logic [N_ENGINES-1:0][2:0]    io_op,
  output logic [N_ENGINES-1:0]         io_grant,
  output logic [31:0]                  io_rdata,       // zero unless granted

  output logic                         hdr_in_event,
  output logic                         hdr_trunc_event
);

  localparam int N = N_ENGINES;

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

  // INPUT SKID BUFFER
  logic [1:0][63:0] skid_data;
  logic [1:0]       skid_last;
  logic [1:0]       skid_count;
  logic             skid_write_ptr;
  logic             skid_read_ptr;
  logic             take;
  logic             consume;
  logic [1:0]       skid_count_next;

  assign take = ing_valid && ing_ready;
  assign skid_count_next = skid_count + {1'b0, take} - {1'b0, consume};

  always_ff @(posedge clk) begin
    if (take) begin
      skid_data[skid_write_ptr] <= ing_data;
      skid_last[skid_write_ptr] <= ing_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
      ing_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write_ptr <= skid_write_ptr ^ take;
      skid_read_ptr <= skid_read_ptr ^ consume;
      ing_ready <= skid_count_next != 2'd2;

      assert (!(take && skid_count == 2'd2))
        else $error("pec_ingress: beat taken into a full skid buffer");
    end
  end

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;

  assign head_valid = skid_count != '0;
  assign head_data = skid_data[skid_read_ptr];
  assign head_last = skid_last[skid_read_ptr];

  // BANK WRITE BUFFERS
  // Both banks share one eight-beat store with a read pointer each, which is
  // the same as two eight-word buffers that are always filled together.
  logic [7:0][63:0] store_data;
  logic [7:0][8:0]  store_row;
  logic [7:0]       store_last;     // last stored beat of its header
  logic [3:0]       store_write_ptr;
  logic [1:0][3:0]  store_read_ptr;
  logic             store_room;
  logic             push_beat;
  logic [8:0]       push_row;
  logic             push_last;
  logic [1:0]       written_last;

  assign store_room = (store_write_ptr ^ store_read_ptr[0]) != 4'b1000
                   && (store_write_ptr ^ store_read_ptr[1]) != 4'b1000;

  always_ff @(posedge clk) begin
    if (push_beat) begin
      store_data[store_write_ptr[2:0]] <= head_data;
      store_row[store_write_ptr[2:0]] <= push_row;
      store_last[store_write_ptr[2:0]] <= push_last;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      wr_req[b] = store_write_ptr != store_read_ptr[b];
      wr_row[b] = store_row[store_read_ptr[b][2:0]];
      wr_data[b] = store_data[store_read_ptr[b][2:0]][32*b +: 32];
      written_last[b] = wr_grant[b] && store_last[store_read_ptr[b][2:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write_ptr <= '0;
      store_read_ptr <= '0;
    end else begin
      if (push_beat) begin
        store_write_ptr <= store_write_ptr + 4'd1;
      end
      for (int b = 0; b < 2; b++) begin
        if (wr_grant[b]) begin
          store_read_ptr[b] <= store_read_ptr[b] + 4'd1;
        end
      end

      assert (!(push_beat && !store_room))
        else $error("pec_ingress: beat pushed into a full write buffer");
      for (int b = 0; b < 2; b++) begin
        assert (!(wr_grant[b] && !wr_req[b]))
          else $error("pec_ingress: bank %0d write granted with an empty buffer", b);
      end
    end
  end

  // HEADER ASSEMBLY
  logic       in_header;
  logic [4:0] beat;          // saturates at 16, from where beats are dropped
  logic [4:0] header_slot;
  logic       stored;
  logic [4:0] slot;
  logic       close;

  assign stored = !beat[4];
  assign slot = in_header ? header_slot : alloc_slot;

  // Room is checked before the slot request because the slot is taken together with the first beat.
  assign alloc_req = head_valid && !in_header && store_room;
  assign consume = head_valid && (in_header ? (!stored || store_room) : alloc_grant);
  assign push_beat = consume && stored;
  assign push_row = {slot, beat[3:0]};
  assign push_last = head_last || beat[3:0] == 4'd15;
  assign close = consume && head_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_header <= 1'b0;
      beat <= '0;
    end else if (consume) begin
      in_header <= !head_last;
      if (head_last) begin
        beat <= '0;
      end else if (stored) begin
        beat <= beat + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume && !in_header) begin
      header_slot <= alloc_slot;
    end
  end

  assign hdr_trunc_event = close && !stored;

  // READY QUEUE
  // Entries between head and ready_ptr are ready. Entries from ready_ptr to
  // tail are closed headers whose last words are still in the write buffers.
  logic [31:0][9:0] queue_entry;   // {slot, length_minus_1, truncated}
  logic [5:0]       head_ptr;
  logic [5:0]       ready_ptr;
  logic [5:0]       tail_ptr;
  logic [1:0][3:0]  written_count; // headers whose last word this bank has written, not yet ready
  logic             advance;
  logic [N-1:1]     priority_mask;
  logic [N-1:0]     requests;
  logic             pop;
  logic [9:0]       head_entry;

  always_ff @(posedge clk) begin
    if (close) begin
      queue_entry[tail_ptr[4:0]] <= {slot, stored ? beat[3:0] : 4'd15, !stored};
    end
  end

  assign advance = written_count[0] != '0 && written_count[1] != '0 && ready_ptr != tail_ptr;
  assign hdr_in_event = advance;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      requests[e] = io_req[e] && io_op[e] == pec_pkg::OP_HDR_NEXT;
    end
    io_grant = (head_ptr != ready_ptr) ? pick(requests, {priority_mask, 1'b0}) : '0;
  end

  assign pop = io_grant != '0;
  assign head_entry = queue_entry[head_ptr[4:0]];
  assign io_rdata = pop ? {20'h00000, head_entry[9:1], 2'b00, head_entry[0]} : 32'h0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ptr <= '0;
      ready_ptr <= '0;
      tail_ptr <= '0;
      written_count <= '0;
      priority_mask <= '0;
    end else begin
      if (close) begin
        tail_ptr <= tail_ptr + 6'd1;
      end
      if (advance) begin
        ready_ptr <= ready_ptr + 6'd1;
      end
      if (pop) begin
        head_ptr <= head_ptr + 6'd1;
        priority_mask <= after_index(io_grant);
      end
      for (int b = 0; b < 2; b++) begin
        written_count[b] <= written_count[b] + {3'b000, written_last[b]} - {3'b000, advance};
      end

      assert (!(close && tail_ptr - head_ptr == 6'd32))
        else $error("pec_ingress: ready queue overflow");
      for (int b = 0; b < 2; b++) begin
        assert (!(written_last[b] && !advance && written_count[b] == 4'd15))
          else $error("pec_ingress: bank %0d completion count overflow", b);
      end
    end
  end

endmodule
