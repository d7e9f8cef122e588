// Packet engine cluster: barrel-threaded engines around shared microcode and header memories.
module pec_cluster #(
  parameter int N_ENGINES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // HEADER INGRESS
  input  logic        ing_valid,
  output logic        ing_ready,
  input  logic        ing_last,
  input  logic [63:0] ing_data,

  // HEADER EGRESS
  output logic        egr_valid,
  input  logic        egr_ready,
  output logic        egr_last,
  output logic [63:0] egr_data,

  // LOOKUP REQUEST
  output logic        lkq_valid,
  input  logic        lkq_ready,
  output logic [4:0]  lkq_tag,
  output logic [63:0] lkq_key,

  // LOOKUP RESPONSE
  input  logic        lkr_valid,
  input  logic [4:0]  lkr_tag,
  input  logic [31:0] lkr_result,

  // AHB-LITE SLAVE
  input  logic        ahb_sel,
  input  logic [13:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,

  // SCAN
  input  logic        scan_en,
  input  logic [7:0]  scan_in_core,
  output logic [7:0]  scan_out_core,
  input  logic [7:0]  scan_in_fab,
  output logic [7:0]  scan_out_fab
);

  localparam int N = N_ENGINES;

  // CORE RESET
  logic core_rst_n;

  pec_reset_sync u_core_rst (
    .clk(clk),
    .rst_in_n(rst_n),
    .scan_en(scan_en),
    .rst_out_n(core_rst_n)
  );

  // ENGINE BUSES
  logic [N-1:0]        fetch_req;
  logic [N-1:0][9:0]   fetch_addr;
  logic [N-1:0]        fetch_grant;
  logic [N-1:0][31:0]  fetch_data;

  logic [N-1:0]        hdr_req;
  logic [N-1:0]        hdr_write;
  logic [N-1:0][9:0]   hdr_addr;
  logic [N-1:0][31:0]  hdr_wdata;
  logic [N-1:0][3:0]   hdr_mask;
  logic [N-1:0]        hdr_grant;
  logic [N-1:0][31:0]  hdr_rdata;

  logic [N-1:0]        io_req;
  logic [N-1:0][2:0]   io_op;
  logic [N-1:0][2:0]   io_thread;
  logic [N-1:0][31:0]  io_wdata;
  logic [N-1:0]        io_grant;
  logic [N-1:0][31:0]  io_rdata;

  logic [N-1:0]        ing_io_grant;
  logic [31:0]         ing_io_rdata;
  logic [N-1:0]        egr_io_grant;
  logic [N-1:0]        free_io_grant;
  logic [N-1:0]        lk_io_grant;
  logic [N-1:0][31:0]  lk_io_rdata;

  logic [N-1:0]        engine_en;
  logic [N-1:0]        engine_running;
  logic [N-1:0][7:0]   thread_halted;
  logic [N-1:0][7:0]   thread_parked;

  // ENGINES
  for (genvar e = 0; e < N; e++) begin : g_engine
    pec_engine #(
      .ENGINE_ID(e)
    ) u_engine (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .enable(engine_en[e]),
      .running(engine_running[e]),
      .parked(thread_parked[e]),
      .halted(thread_halted[e]),
      .fetch_req(fetch_req[e]),
      .fetch_addr(fetch_addr[e]),
      .fetch_grant(fetch_grant[e]),
      .fetch_data(fetch_data[e]),
      .hdr_req(hdr_req[e]),
      .hdr_write(hdr_write[e]),
      .hdr_addr(hdr_addr[e]),
      .hdr_wdata(hdr_wdata[e]),
      .hdr_mask(hdr_mask[e]),
      .hdr_grant(hdr_grant[e]),
      .hdr_rdata(hdr_rdata[e]),
      .io_req(io_req[e]),
      .io_op(io_op[e]),
      .io_thread(io_thread[e]),
      .io_wdata(io_wdata[e]),
      .io_grant(io_grant[e]),
      .io_rdata(io_rdata[e])
    );

    assign io_grant[e] = ing_io_grant[e] | egr_io_grant[e] | free_io_grant[e] | lk_io_grant[e];
    // Ingress answers one engine per cycle on a shared bus, so its data is
    // gated by that engine's grant before joining the lookup unit's.
    assign io_rdata[e] = (ing_io_rdata & {32{ing_io_grant[e]}}) | lk_io_rdata[e];
  end

  // MICROCODE AND FETCH CROSSBAR
  logic        ucode_req;
  logic        ucode_write;
  logic [9:0]  ucode_addr;
  logic [31:0] ucode_wdata;
  logic [31:0] ucode_rdata;

  pec_fetch #(
    .N_ENGINES(N)
  ) u_fetch (
    .clk(clk),
    .rst_n(core_rst_n),
    .fetch_req(fetch_req),
    .fetch_addr(fetch_addr),
    .fetch_grant(fetch_grant),
    .fetch_data(fetch_data),
    .ucode_req(ucode_req),
    .ucode_write(ucode_write),
    .ucode_addr(ucode_addr),
    .ucode_wdata(ucode_wdata),
    .ucode_rdata(ucode_rdata)
  );

  // HEADER MEMORY AND FREE LIST
  logic [1:0]        ing_wr_req;
  logic [1:0][8:0]   ing_wr_row;
  logic [1:0][31:0]  ing_wr_data;
  logic [1:0]        ing_wr_grant;
  logic              alloc_req;
  logic              alloc_grant;
  logic [4:0]        alloc_slot;
  logic              egr_rd_en;
  logic [8:0]        egr_rd_row;
  logic [63:0]       egr_rd_data;
  logic              egr_free;
  logic [4:0]        egr_free_slot;
  logic [5:0]        free_slots;

  pec_hdr #(
    .N_ENGINES(N)
  ) u_hdr (
    .clk(clk),
    .rst_n(core_rst_n),
    .hdr_req(hdr_req),
    .hdr_write(hdr_write),
    .hdr_addr(hdr_addr),
    .hdr_wdata(hdr_wdata),
    .hdr_mask(hdr_mask),
    .hdr_grant(hdr_grant),
    .hdr_rdata(hdr_rdata),
    .ing_wr_req(ing_wr_req),
    .ing_wr_row(ing_wr_row),
    .ing_wr_data(ing_wr_data),
    .ing_wr_grant(ing_wr_grant),
    .egr_rd_en(egr_rd_en),
    .egr_rd_row(egr_rd_row),
    .egr_rd_data(egr_rd_data),
    .alloc_req(alloc_req),
    .alloc_grant(alloc_grant),
    .alloc_slot(alloc_slot),
    .egr_free(egr_free),
    .egr_free_slot(egr_free_slot),
    .io_req(io_req),
    .io_op(io_op),
    .io_wdata(io_wdata),
    .io_grant(free_io_grant),
    .free_slots(free_slots)
  );

  // INGRESS
  logic hdr_in_event;
  logic hdr_trunc_event;

  pec_ingress #(
    .N_ENGINES(N)
  ) u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_last(ing_last),
    .ing_data(ing_data),
    .alloc_req(alloc_req),
    .alloc_grant(alloc_grant),
    .alloc_slot(alloc_slot),
    .wr_req(ing_wr_req),
    .wr_row(ing_wr_row),
    .wr_data(ing_wr_data),
    .wr_grant(ing_wr_grant),
    .io_req(io_req),
    .io_op(io_op),
    .io_grant(ing_io_grant),
    .io_rdata(ing_io_rdata),
    .hdr_in_event(hdr_in_event),
    .hdr_trunc_event(hdr_trunc_event)
  );

  // EGRESS
  logic hdr_out_event;

  pec_egress #(
    .N_ENGINES(N)
  ) u_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_last(egr_last),
    .egr_data(egr_data),
    .rd_en(egr_rd_en),
    .rd_row(egr_rd_row),
    .rd_data(egr_rd_data),
    .free(egr_free),
    .free_slot(egr_free_slot),
    .io_req(io_req),
    .io_op(io_op),
    .io_wdata(io_wdata),
    .io_grant(egr_io_grant),
    .hdr_out_event(hdr_out_event)
  );

  // LOOKUP
  logic lk_sent_event;
  logic lk_dropped_event;

  pec_lookup #(
    .N_ENGINES(N)
  ) u_lookup (
    .clk(clk),
    .rst_n(core_rst_n),
    .lkq_valid(lkq_valid),
    .lkq_ready(lkq_ready),
    .lkq_tag(lkq_tag),
    .lkq_key(lkq_key),
    .lkr_valid(lkr_valid),
    .lkr_tag(lkr_tag),
    .lkr_result(lkr_result),
    .io_req(io_req),
    .io_op(io_op),
    .io_thread(io_thread),
    .io_wdata(io_wdata),
    .io_grant(lk_io_grant),
    .io_rdata(lk_io_rdata),
    .parked(thread_parked),
    .lk_sent_event(lk_sent_event),
    .lk_dropped_event(lk_dropped_event)
  );

  // AHB SLAVE AND BRIDGE
  logic        fab_start;
  logic        fab_write;
  logic [11:0] fab_addr;
  logic [31:0] fab_wdata;
  logic        fab_done;
  logic        fab_error;
  logic [31:0] fab_rdata;
  logic        fab_core_in_reset;

  pec_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp),
    .start(fab_start),
    .write(fab_write),
    .addr(fab_addr),
    .wdata(fab_wdata),
    .done(fab_done),
    .error(fab_error),
    .rdata(fab_rdata),
    .core_in_reset(fab_core_in_reset)
  );

  logic        reg_req;
  logic        reg_write;
  logic [9:0]  reg_index;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        ucode_locked;

  pec_bridge u_bridge (
    .hclk(hclk),
    .hresetn(hresetn),
    .start(fab_start),
    .write(fab_write),
    .addr(fab_addr),
    .wdata(fab_wdata),
    .done(fab_done),
    .error(fab_error),
    .rdata(fab_rdata),
    .core_in_reset(fab_core_in_reset),
    .clk(clk),
    .rst_n(core_rst_n),
    .core_rst_raw_n(rst_n),
    .ucode_locked(ucode_locked),
    .ucode_req(ucode_req),
    .ucode_write(ucode_write),
    .ucode_addr(ucode_addr),
    .ucode_wdata(ucode_wdata),
    .ucode_rdata(ucode_rdata),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_index(reg_index),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  // REGISTERS AND COUNTERS
  pec_csr #(
    .N_ENGINES(N)
  ) u_csr (
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_index(reg_index),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .engine_en(engine_en),
    .ucode_locked(ucode_locked),
    .engine_running(engine_running),
    .thread_halted(thread_halted),
    .thread_parked(thread_parked),
    .free_slots(free_slots),
    .hdr_in_event(hdr_in_event),
    .hdr_out_event(hdr_out_event),
    .hdr_trunc_event(hdr_trunc_event),
    .lk_sent_event(lk_sent_event),
    .lk_dropped_event(lk_dropped_event)
  );

  // SCAN OUTPUTS
  // The chains are stitched after placement; until then the outputs are
  // held low, as the stitched netlist holds them in functional mode.
  assign scan_out_core = '0;
  assign scan_out_fab = '0;

endmodule
