// Control, status and counter registers in the core domain.
module pec_csr #(
  parameter int N_ENGINES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         reg_req,
  input  logic                         reg_write,
  input  logic [9:0]                   reg_index,
  input  logic [31:0]                  reg_wdata,
  output logic [31:0]                  reg_rdata,      // next cycle
  output logic                         reg_error,      // next cycle

  output logic [N_ENGINES-1:0]         engine_en,
  output logic                         ucode_locked,
  input  logic [N_ENGINES-1:0]         engine_running,
  input  logic [N_ENGINES-1:0][7:0]    thread_halted,
  input  logic [N_ENGINES-1:0][7:0]    thread_parked,
  input  logic [5:0]                   free_slots,
  input  logic                         hdr_in_event,
  input  logic                         hdr_out_event,
  input  logic                         hdr_trunc_event,
  input  logic                         lk_sent_event,
  input  logic                         lk_dropped_event
);

  import pec_pkg::*;

  // CONTROL
  logic ctrl_write;

  assign ctrl_write = reg_req && reg_write && reg_index == REG_CTRL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_en <= '0;
      ucode_locked <= 1'b0;
    end else if (ctrl_write) begin
      engine_en <= reg_wdata[N_ENGINES-1:0];
      if (|reg_wdata[N_ENGINES-1:0]) begin
        ucode_locked <= 1'b1;
      end
    end
  end

  // EVENT COUNTERS
  // The events are registered before they reach the adders. Some of them
  // follow port handshakes late in the cycle, and the carry chain of a
  // 32-bit counter would otherwise start from them.
  logic [4:0]  events_q;
  logic [31:0] hdr_in_count;
  logic [31:0] hdr_out_count;
  logic [31:0] hdr_trunc_count;
  logic [31:0] lk_sent_count;
  logic [31:0] lk_dropped_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_q <= '0;
      hdr_in_count <= '0;
      hdr_out_count <= '0;
      hdr_trunc_count <= '0;
      lk_sent_count <= '0;
      lk_dropped_count <= '0;
    end else begin
      events_q <= {lk_dropped_event, lk_sent_event, hdr_trunc_event, hdr_out_event, hdr_in_event};
      if (events_q[0]) begin
        hdr_in_count <= hdr_in_count + 32'd1;
      end
      if (events_q[1]) begin
        hdr_out_count <= hdr_out_count + 32'd1;
      end
      if (events_q[2]) begin
        hdr_trunc_count <= hdr_trunc_count + 32'd1;
      end
      if (events_q[3]) begin
        lk_sent_count <= lk_sent_count + 32'd1;
      end
      if (events_q[4]) begin
        lk_dropped_count <= lk_dropped_count + 32'd1;
      end
    end
  end

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (reg_index)
      REG_CTRL: read_value[N_ENGINES-1:0] = engine_en;
      REG_STATUS: begin
        read_value[N_ENGINES-1:0] = engine_running;
        read_value[8] = ucode_locked;
      end
      REG_HALTED: read_value[8*N_ENGINES-1:0] = thread_halted;
      REG_PARKED: read_value[8*N_ENGINES-1:0] = thread_parked;
      REG_FREE_SLOTS: read_value[5:0] = free_slots;
      REG_HDR_IN: read_value = hdr_in_count;
      REG_HDR_OUT: read_value = hdr_out_count;
      REG_HDR_TRUNC: read_value = hdr_trunc_count;
      REG_LK_SENT: read_value = lk_sent_count;
      REG_LK_DROPPED: read_value = lk_dropped_count;
      REG_ID: read_value = CLUSTER_ID;
      default: read_value = '0;
    endcase
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (reg_req) begin
      reg_rdata <= read_value;
      reg_error <= reg_index > REG_ID || (reg_write && reg_index != REG_CTRL);
    end
  end

  // WRITE BITS ABOVE THE ENABLES
  logic unused_wdata;
  assign unused_wdata = ^reg_wdata[31:N_ENGINES];

endmodule
