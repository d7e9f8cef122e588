// AHB-Lite slave on the fabric clock: protocol, address decode and wait states.
module pec_ahb (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_sel,
  input  logic [13:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,

  // TRANSFER TO THE BRIDGE
  output logic        start,          // one cycle, with the write data
  output logic        write,
  output logic [11:0] addr,           // word address
  output logic [31:0] wdata,
  input  logic        done,           // one cycle
  input  logic        error,
  input  logic [31:0] rdata,
  input  logic        core_in_reset
);

  import pec_pkg::*;

  typedef enum logic [1:0] {
    IDLE,                             // readyout high, address phase open
    HOLD,                             // data phase, waiting for the reset view to settle
    BUSY,                             // data phase, waiting for the bridge
    ERROR                             // first cycle of an ERROR response
  } state_t;

  state_t state;
  state_t state_next;
  logic   start_next;

  // ADDRESS DECODE
  logic accept;
  logic mapped;
  logic legal;

  assign accept = state == IDLE && ahb_sel && ahb_ready && ahb_trans[1];
  assign mapped = ahb_addr[13:12] == 2'b00 || (ahb_addr[13:12] == 2'b01 && ahb_addr[11:2] <= REG_ID);
  assign legal = ahb_size == 3'd2 && ahb_addr[1:0] == 2'b00 && mapped;

  // RESET VIEW SETTLING
  // For two cycles after hresetn the bridge reports the core in reset, which
  // is only the reset value of its synchronizer. A transfer accepted then
  // waits in HOLD until rst_n has really been sampled, so it gets an ERROR
  // only if the core is in reset.
  logic [1:0] settle;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // NEXT STATE
  always_comb begin
    state_next = state;
    start_next = 1'b0;
    case (state)
      IDLE: begin
        if (accept) begin
          if (!legal) begin
            state_next = ERROR;
          end else if (!settle[1]) begin
            state_next = HOLD;
          end else if (core_in_reset) begin
            state_next = ERROR;
          end else begin
            state_next = BUSY;
            start_next = 1'b1;
          end
        end
      end
      HOLD: begin
        if (settle[1]) begin
          if (core_in_reset) begin
            state_next = ERROR;
          end else begin
            state_next = BUSY;
            start_next = 1'b1;
          end
        end
      end
      BUSY: begin
        if (done) begin
          state_next = error ? ERROR : IDLE;
        end
      end
      ERROR: begin
        state_next = IDLE;
      end
    endcase
  end

  // STATE AND RESPONSE
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      start <= 1'b0;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
    end else begin
      state <= state_next;
      start <= start_next;
      ahb_readyout <= state_next == IDLE;
      ahb_resp <= state_next == ERROR || state == ERROR;
      assert (!done || state == BUSY);
    end
  end

  // The read data register is loaded from the core's data register only when
  // done is high, and done follows the synchronized acknowledge.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_rdata <= '0;
    end else if (state == BUSY && done && !error && !write) begin
      ahb_rdata <= rdata;
    end
  end

  // TRANSFER REGISTERS
  always_ff @(posedge hclk) begin
    if (accept) begin
      write <= ahb_write;
      addr <= ahb_addr[13:2];
    end
  end

  // The master holds the write data through the wait states, so a start
  // delayed by HOLD still sees it.
  assign wdata = ahb_wdata;

  // SEQ AND NONSEQ ALIKE
  logic unused_trans;
  assign unused_trans = ahb_trans[0];

endmodule
