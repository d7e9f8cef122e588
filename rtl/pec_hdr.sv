// Header memory: two banks, port 0 arbitration, and the slot free list.
module pec_hdr #(
  parameter int N_ENGINES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // ENGINE LOADS AND STORES
  input  logic [N_ENGINES-1:0]         hdr_req,
  input  logic [N_ENGINES-1:0]         hdr_write,
  input  logic [N_ENGINES-1:0][9:0]    hdr_addr,
  input  logic [N_ENGINES-1:0][31:0]   hdr_wdata,
  input  logic [N_ENGINES-1:0][3:0]    hdr_mask,
  output logic [N_ENGINES-1:0]         hdr_grant,
  output logic [N_ENGINES-1:0][31:0]   hdr_rdata,

  // INGRESS WRITES, ONE REQUEST PER BANK
  input  logic [1:0]                   ing_wr_req,
  input  logic [1:0][8:0]              ing_wr_row,
  input  logic [1:0][31:0]             ing_wr_data,
  output logic [1:0]                   ing_wr_grant,

  // EGRESS READS ON PORT 1
  input  logic                         egr_rd_en,
  input  logic [8:0]                   egr_rd_row,
  output logic [63:0]                  egr_rd_data,    // {bank 1, bank 0}, next cycle

  // FREE LIST
  input  logic                         alloc_req,
  output logic                         alloc_grant,
  output logic [4:0]                   alloc_slot,
  input  logic                         egr_free,
  input  logic [4:0]                   egr_free_slot,
  input  logic [N_ENGINES-1:0]         io_req,
  input  logic [N_ENGINES-1:0][2:0]    io_op,
  input  logic [N_ENGINES-1:0][31:0]   io_wdata,
  output logic [N_ENGINES-1:0]         io_grant,       // HDR_FREE
  output logic [5:0]                   free_slots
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

  // PORT 0 ARBITRATION
  logic [1:0][N-1:1] priority_mask;
  logic [1:0][N-1:0] winner;
  logic [1:0]        engine_on_bank;

  logic [1:0]        port0_en;
  logic [1:0]        port0_write;
  logic [1:0][3:0]   port0_mask;
  logic [1:0][8:0]   port0_addr;
  logic [1:0][31:0]  port0_wdata;
  logic [1:0][31:0]  port0_rdata;
  logic [1:0][31:0]  port1_rdata;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [N-1:0] requests;
      for (int e = 0; e < N; e++) begin
        requests[e] = hdr_req[e] && hdr_addr[e][0] == b[0];
      end
      winner[b] = pick(requests, {priority_mask[b], 1'b0});
      engine_on_bank[b] = requests != '0;
      ing_wr_grant[b] = ing_wr_req[b] && !engine_on_bank[b];

      port0_en[b] = engine_on_bank[b] || ing_wr_req[b];
      port0_write[b] = !engine_on_bank[b] || (winner[b] & hdr_write) != '0;
      port0_mask[b] = engine_on_bank[b] ? 4'h0 : 4'hF;
      port0_addr[b] = engine_on_bank[b] ? 9'h000 : ing_wr_row[b];
      port0_wdata[b] = engine_on_bank[b] ? 32'h0 : ing_wr_data[b];
      for (int e = 0; e < N; e++) begin
        port0_mask[b] = port0_mask[b] | (hdr_mask[e] & {4{winner[b][e]}});
        port0_addr[b] = port0_addr[b] | (hdr_addr[e][9:1] & {9{winner[b][e]}});
        port0_wdata[b] = port0_wdata[b] | (hdr_wdata[e] & {32{winner[b][e]}});
      end
    end
  end

  assign hdr_grant = winner[0] | winner[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (engine_on_bank[b]) begin
          priority_mask[b] <= after_index(winner[b]);
        end
      end
    end
  end

  // HEADER BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    pec_sram_512x32 u_bank (
      .clk(clk),
      .p0_en(port0_en[b]),
      .p0_write(port0_write[b]),
      .p0_mask(port0_mask[b]),
      .p0_addr(port0_addr[b]),
      .p0_wdata(port0_wdata[b]),
      .p0_rdata(port0_rdata[b]),
      .p1_en(egr_rd_en),
      .p1_addr(egr_rd_row),
      .p1_rdata(port1_rdata[b])
    );
  end

  assign egr_rd_data = {port1_rdata[1], port1_rdata[0]};

  // LOAD DATA ROUTING
  logic [N-1:0][1:0] route;   // bank whose port 0 answers this engine next cycle

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        route[e] <= {winner[1][e], winner[0][e]} & {2{!hdr_write[e]}};
      end
    end
  end

  always_comb begin
    for (int e = 0; e < N; e++) begin
      hdr_rdata[e] = (port0_rdata[0] & {32{route[e][0]}}) | (port0_rdata[1] & {32{route[e][1]}});
    end
  end

  // FREE LIST
  logic [31:0] free_map;
  logic [31:0] lowest_free;
  logic [31:0] released;
  logic [2:0]  released_count;
  logic [5:0]  free_count;

  always_comb begin
    logic lower_free;
    lower_free = 1'b0;
    for (int s = 0; s < 32; s++) begin
      lowest_free[s] = free_map[s] && !lower_free;
      lower_free = lower_free | free_map[s];
    end
    alloc_slot = '0;
    for (int s = 0; s < 32; s++) begin
      alloc_slot = alloc_slot | (5'(s) & {5{lowest_free[s]}});
    end
  end

  // The count is checked in place of the map because it comes straight from a register.
  assign alloc_grant = alloc_req && free_count != '0;

  always_comb begin
    released = egr_free ? 32'(1) << egr_free_slot : 32'h0;
    released_count = {2'b00, egr_free};
    for (int e = 0; e < N; e++) begin
      io_grant[e] = io_req[e] && io_op[e] == pec_pkg::OP_HDR_FREE;
      if (io_grant[e]) begin
        released = released | 32'(1) << io_wdata[e][11:7];
      end
      released_count = released_count + {2'b00, io_grant[e]};
    end
  end

  // Every released slot must have been taken, and no two sources may release the same one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
      free_count <= 6'd32;
    end else begin
      free_map <= (free_map & ~(lowest_free & {32{alloc_grant}})) | released;
      free_count <= free_count + {3'b000, released_count} - {5'b00000, alloc_grant};

      assert ((released & free_map) == '0)
        else $error("pec_hdr: slot released while already free");
      for (int i = 0; i < N; i++) begin
        assert (!(io_grant[i] && egr_free && io_wdata[i][11:7] == egr_free_slot))
          else $error("pec_hdr: slot %0d released by engine %0d and egress together", egr_free_slot, i);
        for (int j = i + 1; j < N; j++) begin
          assert (!(io_grant[i] && io_grant[j] && io_wdata[i][11:7] == io_wdata[j][11:7]))
            else $error("pec_hdr: slot %0d released by engines %0d and %0d together", io_wdata[i][11:7], i, j);
        end
      end
    end
  end

  assign free_slots = free_count;

  // UNUSED
  logic unused_wdata;
  always_comb begin
    unused_wdata = 1'b0;
    for (int e = 0; e < N; e++) begin
      unused_wdata = unused_wdata | (^io_wdata[e][31:12]) | (^io_wdata[e][6:0]);
    end
  end

endmodule
