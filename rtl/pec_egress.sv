// Header egress: send queue, port 1 reads and the beat stream.
module pec_egress #(
  parameter int N_ENGINES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,

  output logic                         egr_valid,
  input  logic                         egr_ready,
  output logic                         egr_last,
  output logic [63:0]                  egr_data,

  output logic                         rd_en,
  output logic [8:0]                   rd_row,
  input  logic [63:0]                  rd_data,

  output logic                         free,
  output logic [4:0]                   free_slot,

  // EGR_SEND
  input  logic [N_ENGINES-1:0]         io_req,
  input  logic [N_ENGINES-1:0][2:0]    io_op,
  input  logic [N_ENGINES-1:0][31:0]   io_wdata,
  output logic [N_ENGINES-1:0]         io_grant,

  output logic                         hdr_out_event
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

  // SEND QUEUE
  logic [7:0][8:0]  queue_entry;    // {slot, length_minus_1}
  logic [3:0]       queue_write_ptr;
  logic [3:0]       queue_read_ptr;
  logic             queue_full;
  logic             queue_empty;
  logic [N-1:1]     priority_mask;
  logic [N-1:0]     requests;
  logic             push;
  logic [8:0]       push_entry;
  logic             pop;

  assign queue_full = (queue_write_ptr ^ queue_read_ptr) == 4'b1000;
  assign queue_empty = queue_write_ptr == queue_read_ptr;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      requests[e] = io_req[e] && io_op[e] == pec_pkg::OP_EGR_SEND;
    end
    io_grant = queue_full ? '0 : pick(requests, {priority_mask, 1'b0});
    push = io_grant != '0;
    push_entry = '0;
    for (int e = 0; e < N; e++) begin
      push_entry = push_entry | (io_wdata[e][11:3] & {9{io_grant[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_entry[queue_write_ptr[2:0]] <= push_entry;
    end
  end

  // PORT 1 READS
  // The room check counts the beat accepted in this cycle, which puts egr_ready on
  // the path to the port 1 enable. Without it the output register and the skid
  // would take only one beat every second cycle.
  logic [4:0]  head_slot;
  logic [3:0]  head_length_minus_1;
  logic [3:0]  beat;
  logic        read_valid;      // data of last cycle's read arrives this cycle
  logic        read_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        accept;
  logic        output_free;
  logic        room;
  logic        final_beat;

  assign {head_slot, head_length_minus_1} = queue_entry[queue_read_ptr[2:0]];
  assign accept = egr_valid && egr_ready;
  assign output_free = !egr_valid || egr_ready;
  assign room = ({1'b0, egr_valid} + {1'b0, skid_valid} + {1'b0, read_valid} - {1'b0, accept}) <= 2'd1;
  assign rd_en = !queue_empty && room;
  assign rd_row = {head_slot, beat};
  assign final_beat = beat == head_length_minus_1;
  assign pop = rd_en && final_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      priority_mask <= '0;
      beat <= '0;
      read_valid <= 1'b0;
      free <= 1'b0;
    end else begin
      if (push) begin
        queue_write_ptr <= queue_write_ptr + 4'd1;
        priority_mask <= after_index(io_grant);
      end
      if (pop) begin
        queue_read_ptr <= queue_read_ptr + 4'd1;
      end
      if (rd_en) begin
        beat <= final_beat ? 4'd0 : beat + 4'd1;
      end
      read_valid <= rd_en;
      free <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_last <= final_beat;
    end
    if (pop) begin
      free_slot <= head_slot;
    end
  end

  // OUTPUT STAGE AND SKID
  // Read data arrives late in the cycle and passes only one select before its register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      egr_last <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free && (skid_valid || read_valid)) begin
        egr_last <= skid_valid ? skid_last : read_last;
      end
      if (output_free) begin
        egr_valid <= skid_valid || read_valid;
        skid_valid <= skid_valid && read_valid;
      end else begin
        skid_valid <= skid_valid || read_valid;
      end

      assert (!(!output_free && skid_valid && read_valid))
        else $error("pec_egress: read data arrived with no place to go");
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && (skid_valid || read_valid)) begin
      egr_data <= skid_valid ? skid_data : rd_data;
    end
    if (read_valid && (skid_valid || !output_free)) begin
      skid_data <= rd_data;
      skid_last <= read_last;
    end
  end

  assign hdr_out_event = accept && egr_last;

  // UNUSED
  logic unused_wdata;
  always_comb begin
    unused_wdata = 1'b0;
    for (int e = 0; e < N; e++) begin
      unused_wdata = unused_wdata | (^io_wdata[e][31:12]) | (^io_wdata[e][2:0]);
    end
  end

endmodule
