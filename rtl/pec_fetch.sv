// Fetch crossbar from two address-interleaved microcode banks to the engines.
module pec_fetch #(
  parameter int N_ENGINES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // ENGINE FETCH
  input  logic [N_ENGINES-1:0]         fetch_req,
  input  logic [N_ENGINES-1:0][9:0]    fetch_addr,
  output logic [N_ENGINES-1:0]         fetch_grant,
  output logic [N_ENGINES-1:0][31:0]   fetch_data,

  // AHB ACCESS ON PORT 0, ALWAYS TAKEN, READ DATA IN THE NEXT CYCLE
  input  logic                         ucode_req,
  input  logic                         ucode_write,
  input  logic [9:0]                   ucode_addr,
  input  logic [31:0]                  ucode_wdata,
  output logic [31:0]                  ucode_rdata
);

  localparam int N = N_ENGINES;

  // Engines with their mask bit set go first, then the rest, lowest index first in each group.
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

  // Engines from the one-hot index on. The last engine is always included and has no mask bit.
  function automatic logic [N-2:0] from_index(input logic [N-1:0] onehot);
    logic seen;
    seen = 1'b0;
    for (int e = 0; e < N - 1; e++) begin
      seen = seen | onehot[e];
      from_index[e] = seen;
    end
  endfunction

  function automatic logic [8:0] row_of(input logic [N-1:0] onehot, input logic [N-1:0][9:0] addr);
    row_of = '0;
    for (int e = 0; e < N; e++) begin
      row_of = row_of | (addr[e][9:1] & {9{onehot[e]}});
    end
  endfunction

  // SAME-WORD MATCHES
  logic [N-1:0][N-1:0] same_row;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        same_row[i][j] = fetch_addr[i][9:1] == fetch_addr[j][9:1];
      end
    end
  end

  // PORT ASSIGNMENT PER BANK
  logic [1:0][N-2:0] priority_mask;
  logic [1:0][N-1:0] requests;
  logic [1:0][N-1:0] first;
  logic [1:0][N-1:0] first_group;
  logic [1:0][N-1:0] second;
  logic [1:0][N-1:0] second_group;
  logic [1:0][N-1:0] port0_users;
  logic [1:0][N-1:0] port1_users;
  logic [1:0][N-1:0] refused;
  logic [1:0]        ahb_on_bank;

  logic [1:0]        port0_en;
  logic [1:0]        port0_write;
  logic [1:0][8:0]   port0_addr;
  logic [1:0][31:0]  port0_rdata;
  logic [1:0]        port1_en;
  logic [1:0][8:0]   port1_addr;
  logic [1:0][31:0]  port1_rdata;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ahb_on_bank[b] = ucode_req && ucode_addr[0] == b[0];

      for (int e = 0; e < N; e++) begin
        requests[b][e] = fetch_req[e] && fetch_addr[e][0] == b[0];
      end

      first[b] = pick(requests[b], {1'b1, priority_mask[b]});
      for (int e = 0; e < N; e++) begin
        first_group[b][e] = requests[b][e] && ((first[b] & same_row[e]) != '0);
      end

      second[b] = pick(requests[b] & ~first_group[b], {1'b1, priority_mask[b]});
      for (int e = 0; e < N; e++) begin
        second_group[b][e] = requests[b][e] && !first_group[b][e] && ((second[b] & same_row[e]) != '0);
      end

      // The AHB access holds port 0, which leaves port 1 to the first group.
      if (ahb_on_bank[b]) begin
        port0_users[b] = '0;
        port1_users[b] = first_group[b];
        refused[b] = requests[b] & ~first_group[b];
        port0_addr[b] = ucode_addr[9:1];
        port1_addr[b] = row_of(first[b], fetch_addr);
      end else begin
        port0_users[b] = first_group[b];
        port1_users[b] = second_group[b];
        refused[b] = requests[b] & ~first_group[b] & ~second_group[b];
        port0_addr[b] = row_of(first[b], fetch_addr);
        port1_addr[b] = row_of(second[b], fetch_addr);
      end

      port0_en[b] = ahb_on_bank[b] || port0_users[b] != '0;
      port0_write[b] = ahb_on_bank[b] && ucode_write;
      port1_en[b] = port1_users[b] != '0;
    end
  end

  assign fetch_grant = port0_users[0] | port1_users[0] | port0_users[1] | port1_users[1];

  // ROUND-ROBIN POINTERS
  // The pointer moves to the first refused engine, so that engine wins its retry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (refused[b] != '0) begin
          priority_mask[b] <= from_index(pick(refused[b], {1'b1, priority_mask[b]}));
        end
      end
    end
  end

  // MICROCODE BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    pec_sram_512x32 u_bank (
      .clk(clk),
      .p0_en(port0_en[b]),
      .p0_write(port0_write[b]),
      .p0_mask(4'hF),
      .p0_addr(port0_addr[b]),
      .p0_wdata(ucode_wdata),
      .p0_rdata(port0_rdata[b]),
      .p1_en(port1_en[b]),
      .p1_addr(port1_addr[b]),
      .p1_rdata(port1_rdata[b])
    );
  end

  // READ DATA ROUTING
  logic [N-1:0][3:0] route;   // {bank 1 port 1, bank 1 port 0, bank 0 port 1, bank 0 port 0}
  logic              ucode_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        route[e] <= {port1_users[1][e], port0_users[1][e], port1_users[0][e], port0_users[0][e]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ucode_req) begin
      ucode_bank <= ucode_addr[0];
    end
  end

  always_comb begin
    for (int e = 0; e < N; e++) begin
      fetch_data[e] = (port0_rdata[0] & {32{route[e][0]}})
                    | (port1_rdata[0] & {32{route[e][1]}})
                    | (port0_rdata[1] & {32{route[e][2]}})
                    | (port1_rdata[1] & {32{route[e][3]}});
    end
  end

  assign ucode_rdata = ucode_bank ? port0_rdata[1] : port0_rdata[0];

endmodule
