// Four-phase request/acknowledge bridge from the fabric clock to the core clock.
module pec_bridge (
  // FABRIC SIDE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        start,
  input  logic        write,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic        done,
  output logic        error,
  output logic [31:0] rdata,
  output logic        core_in_reset,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_raw_n,
  input  logic        ucode_locked,
  output logic        ucode_req,
  output logic        ucode_write,
  output logic [9:0]  ucode_addr,
  output logic [31:0] ucode_wdata,
  input  logic [31:0] ucode_rdata,
  output logic        reg_req,
  output logic        reg_write,
  output logic [9:0]  reg_index,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // FABRIC REGISTERS
  logic        fab_req_q;
  logic        fab_wait_q;            // started, request not raised yet
  logic        fab_write_q;
  logic [11:0] fab_addr_q;
  logic [31:0] fab_wdata_q;

  // CORE REGISTERS
  logic        core_ack_q;
  logic        core_error_q;
  logic [31:0] core_rdata_q;

  // FABRIC SYNCHRONIZERS
  logic ack_synced;

  // The acknowledge crosses from clk to hclk here. It resets to 1, so after
  // hresetn no request is raised until the acknowledge has been seen low.
  pec_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(core_ack_q),
    .q(ack_synced)
  );

  // The raw core reset is sampled on hclk here. It also resets to 1, so the
  // fabric side treats the core as in reset until it has sampled rst_n.
  pec_sync #(
    .RESET_VALUE(1'b1)
  ) u_core_rst_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(~core_rst_raw_n),
    .q(core_in_reset)
  );

  // FABRIC HANDSHAKE
  // An acknowledge seen high wins over core_in_reset in the same cycle. Its
  // result was captured before the reset and completes OKAY.
  logic ack_done;
  logic abort;

  assign ack_done = fab_req_q && ack_synced;
  assign abort = (fab_wait_q || fab_req_q) && core_in_reset && !ack_done;

  assign done = ack_done || abort;

  // The core's result registers cross from clk to hclk here. They were loaded
  // before core_ack_q rose and do not change while it is high, and the AHB
  // slave only takes them when done follows the synchronized acknowledge.
  assign error = ack_done ? core_error_q : 1'b1;
  assign rdata = core_rdata_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fab_req_q <= 1'b0;
      fab_wait_q <= 1'b0;
    end else if (done) begin
      fab_req_q <= 1'b0;
      fab_wait_q <= 1'b0;
    end else if (start || fab_wait_q) begin
      if (!ack_synced && !core_in_reset) begin
        fab_req_q <= 1'b1;
        fab_wait_q <= 1'b0;
      end else begin
        fab_wait_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      fab_write_q <= write;
      fab_addr_q <= addr;
      fab_wdata_q <= wdata;
    end
  end

  // CORE SYNCHRONIZER
  logic req_synced;

  // The request crosses from hclk to clk here. It resets to 1, so a request
  // left high across a core reset is ignored until it has been seen low.
  pec_sync #(
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(fab_req_q),
    .q(req_synced)
  );

  // CORE HANDSHAKE
  logic armed;
  logic execute;
  logic access_q;                     // memory or register access
  logic capture_q;                    // read data and error arrive

  assign execute = armed && req_synced && !access_q && !capture_q && !core_ack_q;

  // The acknowledge is raised only while the request is still seen high. A
  // request dropped during execution belongs to an abandoned transfer, and
  // nobody waits for its answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      access_q <= 1'b0;
      capture_q <= 1'b0;
      core_ack_q <= 1'b0;
    end else begin
      if (!req_synced) begin
        armed <= 1'b1;
      end
      access_q <= execute;
      capture_q <= access_q;
      if (capture_q && req_synced) begin
        core_ack_q <= 1'b1;
      end else if (!req_synced) begin
        core_ack_q <= 1'b0;
      end
    end
  end

  // COMMAND
  logic        cmd_write;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        to_ucode;
  logic        to_reg;

  // The fabric's transfer registers cross from hclk to clk here. They change
  // only on start and are taken only on execute, which follows the
  // synchronized request. A request cut by hresetn can still execute within
  // three clk cycles of its fall, and the 60 ns minimum of hresetn keeps the
  // next start later than that.
  always_ff @(posedge clk) begin
    if (execute) begin
      cmd_write <= fab_write_q;
      cmd_addr <= fab_addr_q;
      cmd_wdata <= fab_wdata_q;
    end
  end

  assign to_ucode = cmd_addr[11:10] == 2'b00;
  assign to_reg = cmd_addr[11:10] == 2'b01;

  // MICROCODE ACCESS
  assign ucode_req = access_q && to_ucode && !(cmd_write && ucode_locked);
  assign ucode_write = cmd_write;
  assign ucode_addr = cmd_addr[9:0];
  assign ucode_wdata = cmd_wdata;

  // REGISTER ACCESS
  assign reg_req = access_q && to_reg;
  assign reg_write = cmd_write;
  assign reg_index = cmd_addr[9:0];
  assign reg_wdata = cmd_wdata;

  // RESULT
  logic refused_q;

  always_ff @(posedge clk) begin
    if (access_q) begin
      refused_q <= !ucode_req && !reg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_q) begin
      core_rdata_q <= to_ucode ? ucode_rdata : reg_rdata;
      core_error_q <= to_reg ? reg_error : refused_q;
    end
  end

endmodule
