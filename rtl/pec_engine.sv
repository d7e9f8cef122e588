// Barrel-threaded RV32I+Zbb engine: eight threads in strict rotation, eight stages.
module pec_engine #(
  parameter int ENGINE_ID = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  output logic        running,        // engine clock gate open
  input  logic [7:0]  parked,         // per thread, from the lookup unit
  output logic [7:0]  halted,         // per thread, halted with error

  // MICROCODE FETCH: grant in the request cycle, data in the next
  output logic        fetch_req,
  output logic [9:0]  fetch_addr,     // word address PC[11:2]
  input  logic        fetch_grant,
  input  logic [31:0] fetch_data,

  // HEADER MEMORY: grant in the request cycle, read data in the next
  output logic        hdr_req,
  output logic        hdr_write,
  output logic [9:0]  hdr_addr,       // word address
  output logic [31:0] hdr_wdata,      // already placed in its byte lanes
  output logic [3:0]  hdr_mask,
  input  logic        hdr_grant,
  input  logic [31:0] hdr_rdata,

  // I/O WINDOW: grant and read data in the request cycle
  output logic        io_req,
  output logic [2:0]  io_op,
  output logic [2:0]  io_thread,
  output logic [31:0] io_wdata,
  input  logic        io_grant,
  input  logic [31:0] io_rdata
);

  localparam logic [6:0] OPCODE_LOAD = 7'b0000011;
  localparam logic [6:0] OPCODE_MISC_MEM = 7'b0001111;
  localparam logic [6:0] OPCODE_OP_IMM = 7'b0010011;
  localparam logic [6:0] OPCODE_AUIPC = 7'b0010111;
  localparam logic [6:0] OPCODE_STORE = 7'b0100011;
  localparam logic [6:0] OPCODE_OP = 7'b0110011;
  localparam logic [6:0] OPCODE_LUI = 7'b0110111;
  localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;
  localparam logic [6:0] OPCODE_JALR = 7'b1100111;
  localparam logic [6:0] OPCODE_JAL = 7'b1101111;

  localparam logic [1:0] ENGINE = 2'(ENGINE_ID);

  // CLOCK GATE AND DRAIN
  logic [3:0] drain_count;
  logic       gate_enable;
  logic       gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drain_count <= 4'd0;
    else if (enable)
      drain_count <= 4'd8;
    else if (drain_count != 4'd0)
      drain_count <= drain_count - 4'd1;
  end

  // The gate stays open for eight cycles after enable falls, so every
  // instruction already issued reaches S7 before the clock stops. It is also
  // held open while rst_n is low, so the gated registers see clock edges in
  // reset when a simulation starts with reset already low.
  assign running = enable | (drain_count != 4'd0);
  assign gate_enable = running | ~rst_n;

  pec_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // ENABLE RISE
  // Sampled on the gated clock, so the rise is seen in the first gated cycle
  // with enable high, whichever free-clock edge enable changed at.
  logic enable_seen;
  logic enable_rise;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      enable_seen <= 1'b0;
    else
      enable_seen <= enable;
  end

  assign enable_rise = enable & ~enable_seen;

  // SLOT COUNTER
  logic [2:0] slot;
  logic [2:0] thread_s1;
  logic [2:0] thread_s4;
  logic [2:0] thread_s7;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      slot <= 3'd0;
    else
      slot <= slot + 3'd1;
  end

  assign thread_s1 = slot - 3'd1;
  assign thread_s4 = slot - 3'd4;
  assign thread_s7 = slot - 3'd7;

  // THREAD STATE
  logic [9:0]  pc_table [8];
  logic [31:0] instr_table [8];
  logic [7:0]  instr_valid;
  logic        commit_s7;
  logic        halt_s7;
  logic [9:0]  next_pc_s7;
  logic        fetch_arriving_s7;
  logic        fetch_have_s7;
  logic [31:0] fetch_word_s7;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 8; t++) begin
        pc_table[t] <= 10'd0;
      end
      instr_valid <= 8'd0;
      halted <= 8'd0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (commit_s7 && thread_s7 == 3'(t))
          pc_table[t] <= next_pc_s7;
        if (enable_rise)
          instr_valid[t] <= 1'b0;
        else if (commit_s7 && thread_s7 == 3'(t))
          instr_valid[t] <= fetch_have_s7 | fetch_arriving_s7;
        if (halt_s7 && thread_s7 == 3'(t))
          halted[t] <= 1'b1;
      end
    end
  end

  // The third fetch attempt returns its word in S7, straight into the table.
  always_ff @(posedge gclk) begin
    for (int t = 0; t < 8; t++) begin
      if (commit_s7 && thread_s7 == 3'(t))
        instr_table[t] <= fetch_arriving_s7 ? fetch_data : fetch_word_s7;
    end
  end

  // S0 THREAD SELECT
  logic        runnable;
  logic        issue_s1;
  logic        fetch_only_s1;
  logic [31:0] instr_s1;
  logic [9:0]  pc_s1;

  assign runnable = enable & ~enable_rise & ~halted[slot] & ~parked[slot];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_s1 <= 1'b0;
      fetch_only_s1 <= 1'b0;
    end else begin
      issue_s1 <= runnable & instr_valid[slot];
      fetch_only_s1 <= runnable & ~instr_valid[slot];
    end
  end

  always_ff @(posedge gclk) begin
    instr_s1 <= instr_table[slot];
    pc_s1 <= pc_table[slot];
  end

  // S1 REGISTER READ ADDRESS
  logic [6:0]  opcode_s1;
  logic [4:0]  rs1_s1;
  logic [4:0]  rs2_s1;
  logic        rs1_read;
  logic        rs2_read;
  logic        issue_s2;
  logic        fetch_only_s2;
  logic [31:0] instr_s2;
  logic [9:0]  pc_s2;
  logic        rs1_read_s2;
  logic        rs2_read_s2;

  assign opcode_s1 = instr_s1[6:0];
  assign rs1_s1 = instr_s1[19:15];
  assign rs2_s1 = instr_s1[24:20];

  assign rs1_read = issue_s1 & (rs1_s1 != 5'd0)
                  & (opcode_s1 == OPCODE_JALR || opcode_s1 == OPCODE_BRANCH
                  || opcode_s1 == OPCODE_LOAD || opcode_s1 == OPCODE_STORE
                  || opcode_s1 == OPCODE_OP_IMM || opcode_s1 == OPCODE_OP);
  assign rs2_read = issue_s1 & (rs2_s1 != 5'd0)
                  & (opcode_s1 == OPCODE_BRANCH || opcode_s1 == OPCODE_STORE
                  || opcode_s1 == OPCODE_OP);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_s2 <= 1'b0;
      fetch_only_s2 <= 1'b0;
    end else begin
      issue_s2 <= issue_s1;
      fetch_only_s2 <= fetch_only_s1;
    end
  end

  always_ff @(posedge gclk) begin
    instr_s2 <= instr_s1;
    pc_s2 <= pc_s1;
    rs1_read_s2 <= rs1_read;
    rs2_read_s2 <= rs2_read;
  end

  // REGISTER FILES
  // The macros run on the free clock. While the engine clock is stopped they
  // are idle through their chip selects, as no valid instruction is left.
  logic        rf_write;
  logic [7:0]  rf_write_addr;
  logic [31:0] rf_write_data;
  logic [31:0] rs1_data;
  logic [31:0] rs2_data;

  /* verilator lint_off PINCONNECTEMPTY */
  // Port 0 only writes, so its read data is left open.
  pec_sram_256x32 u_rf_a (
    .clk(clk),
    .p0_en(rf_write),
    .p0_write(1'b1),
    .p0_mask(4'b1111),
    .p0_addr(rf_write_addr),
    .p0_wdata(rf_write_data),
    .p0_rdata(),
    .p1_en(rs1_read),
    .p1_addr({thread_s1, rs1_s1}),
    .p1_rdata(rs1_data)
  );

  pec_sram_256x32 u_rf_b (
    .clk(clk),
    .p0_en(rf_write),
    .p0_write(1'b1),
    .p0_mask(4'b1111),
    .p0_addr(rf_write_addr),
    .p0_wdata(rf_write_data),
    .p0_rdata(),
    .p1_en(rs2_read),
    .p1_addr({thread_s1, rs2_s1}),
    .p1_rdata(rs2_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // S2 DECODE
  logic [6:0] opcode;
  logic [2:0] funct3;
  logic [6:0] funct7;
  logic [4:0] field_rs2;
  logic       alu_reg;
  logic       alu_imm;
  logic       funct7_zero;
  logic       funct7_alternate;   // 0100000: sub, sra, andn, orn, xnor
  logic       funct7_rotate;      // 0110000: rol, ror, rori, unary count and sign extend
  logic       funct7_minmax;      // 0000101
  logic       op_add;
  logic       op_sub;
  logic       op_sll;
  logic       op_slt;
  logic       op_sltu;
  logic       op_xor;
  logic       op_srl;
  logic       op_sra;
  logic       op_or;
  logic       op_and;
  logic       op_andn;
  logic       op_orn;
  logic       op_xnor;
  logic       op_minmax;
  logic       op_rotate;
  logic       op_count;
  logic       op_sext;
  logic       op_zext_h;
  logic       op_orc_b;
  logic       op_rev8;
  logic       is_lui;
  logic       is_auipc;
  logic       is_jal;
  logic       is_jalr;
  logic       is_branch;
  logic       is_load;
  logic       is_store;
  logic       is_fence;
  logic       is_alu;
  logic       legal;

  assign opcode = instr_s2[6:0];
  assign funct3 = instr_s2[14:12];
  assign funct7 = instr_s2[31:25];
  assign field_rs2 = instr_s2[24:20];

  assign alu_reg = opcode == OPCODE_OP;
  assign alu_imm = opcode == OPCODE_OP_IMM;
  assign funct7_zero = funct7 == 7'b0000000;
  assign funct7_alternate = funct7 == 7'b0100000;
  assign funct7_rotate = funct7 == 7'b0110000;
  assign funct7_minmax = funct7 == 7'b0000101;

  // Register and immediate forms
  assign op_add = funct3 == 3'b000 && (alu_imm || (alu_reg && funct7_zero));
  assign op_sub = funct3 == 3'b000 && alu_reg && funct7_alternate;
  assign op_sll = funct3 == 3'b001 && (alu_imm || alu_reg) && funct7_zero;
  assign op_slt = funct3 == 3'b010 && (alu_imm || (alu_reg && funct7_zero));
  assign op_sltu = funct3 == 3'b011 && (alu_imm || (alu_reg && funct7_zero));
  assign op_xor = funct3 == 3'b100 && (alu_imm || (alu_reg && funct7_zero));
  assign op_srl = funct3 == 3'b101 && (alu_imm || alu_reg) && funct7_zero;
  assign op_sra = funct3 == 3'b101 && (alu_imm || alu_reg) && funct7_alternate;
  assign op_or = funct3 == 3'b110 && (alu_imm || (alu_reg && funct7_zero));
  assign op_and = funct3 == 3'b111 && (alu_imm || (alu_reg && funct7_zero));

  // Zbb
  assign op_andn = funct3 == 3'b111 && alu_reg && funct7_alternate;
  assign op_orn = funct3 == 3'b110 && alu_reg && funct7_alternate;
  assign op_xnor = funct3 == 3'b100 && alu_reg && funct7_alternate;
  assign op_minmax = funct3[2] && alu_reg && funct7_minmax;
  assign op_rotate = funct7_rotate
                   && ((funct3 == 3'b001 && alu_reg) || (funct3 == 3'b101 && (alu_reg || alu_imm)));
  assign op_count = funct3 == 3'b001 && alu_imm && funct7_rotate
                  && (field_rs2 == 5'b00000 || field_rs2 == 5'b00001 || field_rs2 == 5'b00010);
  assign op_sext = funct3 == 3'b001 && alu_imm && funct7_rotate
                 && (field_rs2 == 5'b00100 || field_rs2 == 5'b00101);
  assign op_zext_h = funct3 == 3'b100 && alu_reg && funct7 == 7'b0000100 && field_rs2 == 5'b00000;
  assign op_orc_b = funct3 == 3'b101 && alu_imm && instr_s2[31:20] == 12'b001010000111;
  assign op_rev8 = funct3 == 3'b101 && alu_imm && instr_s2[31:20] == 12'b011010011000;

  // Other classes
  assign is_lui = opcode == OPCODE_LUI;
  assign is_auipc = opcode == OPCODE_AUIPC;
  assign is_jal = opcode == OPCODE_JAL;
  assign is_jalr = opcode == OPCODE_JALR && funct3 == 3'b000;
  assign is_branch = opcode == OPCODE_BRANCH && funct3[2:1] != 2'b01;
  assign is_load = opcode == OPCODE_LOAD && funct3 != 3'b011 && funct3[2:1] != 2'b11;
  assign is_store = opcode == OPCODE_STORE && funct3[2] == 1'b0 && funct3[1:0] != 2'b11;
  assign is_fence = opcode == OPCODE_MISC_MEM && funct3[2:1] == 2'b00;

  assign is_alu = op_add | op_sub | op_sll | op_slt | op_sltu | op_xor | op_srl | op_sra | op_or | op_and
                | op_andn | op_orn | op_xnor | op_minmax | op_rotate | op_count | op_sext | op_zext_h
                | op_orc_b | op_rev8;
  assign legal = is_alu | is_lui | is_auipc | is_jal | is_jalr | is_branch | is_load | is_store | is_fence;

  // IMMEDIATES
  logic [31:0] imm_i;
  logic [31:0] imm_s;
  logic [31:0] imm_u;
  logic [11:0] imm_b;              // low twelve bits, as targets wrap at 4 KB
  logic [11:0] imm_j;
  logic [31:0] immediate;
  logic [11:0] target_offset;

  assign imm_i = {{20{instr_s2[31]}}, instr_s2[31:20]};
  assign imm_s = {{20{instr_s2[31]}}, instr_s2[31:25], instr_s2[11:7]};
  assign imm_u = {instr_s2[31:12], 12'd0};
  assign imm_b = {instr_s2[7], instr_s2[30:25], instr_s2[11:8], 1'b0};
  assign imm_j = {instr_s2[20], instr_s2[30:21], 1'b0};

  assign immediate = is_store ? imm_s : ((is_lui || is_auipc) ? imm_u : imm_i);
  assign target_offset = is_jal ? imm_j : (is_branch ? imm_b : imm_i[11:0]);

  // S2 OPERANDS
  // Register data arrives after the falling edge. Only the x0 override and
  // one operand select lie between the macro pins and the S3 registers.
  logic [31:0] rs1_value;
  logic [31:0] rs2_value;

  assign rs1_value = rs1_read_s2 ? rs1_data : 32'd0;
  assign rs2_value = rs2_read_s2 ? rs2_data : 32'd0;

  logic        issue_s3;
  logic        fetch_only_s3;
  logic [9:0]  pc_s3;
  logic [31:0] operand_a_s3;
  logic [31:0] operand_b_s3;
  logic [31:0] store_value_s3;
  logic [11:0] target_offset_s3;
  logic        jal_s3;
  logic        jalr_s3;
  logic        branch_s3;
  logic        load_s3;
  logic        store_s3;
  logic        illegal_s3;
  logic        rd_write_s3;
  logic [4:0]  rd_s3;
  logic [2:0]  funct3_s3;

  // ALU controls
  logic subtract_s3;
  logic compare_unsigned_s3;
  logic invert_b_s3;
  logic shift_left_s3;
  logic shift_arith_s3;
  logic rotate_s3;
  logic count_leading_s3;
  logic count_all_s3;
  logic extend_half_s3;
  logic extend_signed_s3;
  logic take_max_s3;
  logic select_sum_s3;
  logic select_less_s3;
  logic select_and_s3;
  logic select_or_s3;
  logic select_xor_s3;
  logic select_shift_s3;
  logic select_count_s3;
  logic select_minmax_s3;
  logic select_extend_s3;
  logic select_orc_s3;
  logic select_rev8_s3;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_s3 <= 1'b0;
      fetch_only_s3 <= 1'b0;
    end else begin
      issue_s3 <= issue_s2;
      fetch_only_s3 <= fetch_only_s2;
    end
  end

  always_ff @(posedge gclk) begin
    pc_s3 <= pc_s2;
    operand_a_s3 <= is_auipc ? {20'd0, pc_s2, 2'b00} : rs1_value;
    operand_b_s3 <= (alu_imm || is_load || is_store || is_lui || is_auipc) ? immediate : rs2_value;
    store_value_s3 <= rs2_value;
    target_offset_s3 <= target_offset;
    funct3_s3 <= funct3;
    rd_s3 <= instr_s2[11:7];

    // Class flags, cleared for bubbles and fetch-only slots
    jal_s3 <= issue_s2 & is_jal;
    jalr_s3 <= issue_s2 & is_jalr;
    branch_s3 <= issue_s2 & is_branch;
    load_s3 <= issue_s2 & is_load;
    store_s3 <= issue_s2 & is_store;
    illegal_s3 <= issue_s2 & ~legal;
    rd_write_s3 <= issue_s2 & (instr_s2[11:7] != 5'd0)
                 & (is_alu | is_lui | is_auipc | is_jal | is_jalr | is_load);

    subtract_s3 <= op_sub | op_slt | op_sltu | op_minmax | is_branch;
    compare_unsigned_s3 <= is_branch ? funct3[1] : funct3[0];
    invert_b_s3 <= alu_reg & instr_s2[30];
    shift_left_s3 <= ~funct3[2];
    shift_arith_s3 <= instr_s2[30] & ~instr_s2[29];
    rotate_s3 <= instr_s2[29];
    count_leading_s3 <= field_rs2[1:0] == 2'b00;
    count_all_s3 <= field_rs2[1];
    extend_half_s3 <= alu_reg | field_rs2[0];
    extend_signed_s3 <= alu_imm;
    take_max_s3 <= funct3[1];
    select_sum_s3 <= op_add | op_sub | is_lui | is_auipc | is_load | is_store;
    select_less_s3 <= op_slt | op_sltu;
    select_and_s3 <= op_and | op_andn;
    select_or_s3 <= op_or | op_orn;
    select_xor_s3 <= op_xor | op_xnor;
    select_shift_s3 <= op_sll | op_srl | op_sra | op_rotate;
    select_count_s3 <= op_count;
    select_minmax_s3 <= op_minmax;
    select_extend_s3 <= op_sext | op_zext_h;
    select_orc_s3 <= op_orc_b;
    select_rev8_s3 <= op_rev8;
  end

  // S3 EXECUTE
  logic [31:0] alu_result;
  logic [31:0] sum;
  logic        equal;
  logic        less;

  pec_alu u_alu (
    .operand_a(operand_a_s3),
    .operand_b(operand_b_s3),
    .subtract(subtract_s3),
    .compare_unsigned(compare_unsigned_s3),
    .invert_b(invert_b_s3),
    .shift_left(shift_left_s3),
    .shift_arith(shift_arith_s3),
    .rotate(rotate_s3),
    .count_leading(count_leading_s3),
    .count_all(count_all_s3),
    .extend_half(extend_half_s3),
    .extend_signed(extend_signed_s3),
    .take_max(take_max_s3),
    .select_sum(select_sum_s3),
    .select_less(select_less_s3),
    .select_and(select_and_s3),
    .select_or(select_or_s3),
    .select_xor(select_xor_s3),
    .select_shift(select_shift_s3),
    .select_count(select_count_s3),
    .select_minmax(select_minmax_s3),
    .select_extend(select_extend_s3),
    .select_orc(select_orc_s3),
    .select_rev8(select_rev8_s3),
    .result(alu_result),
    .sum(sum),
    .equal(equal),
    .less(less)
  );

  // Next PC
  logic        taken;
  logic        jump;
  logic        redirect;
  logic [11:0] target_base;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] target;                // bit 0 is dropped, as JALR clears it
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  sequential_pc;
  logic [9:0]  next_pc;

  assign taken = branch_s3 & ((funct3_s3[2] ? less : equal) ^ funct3_s3[0]);
  assign jump = jal_s3 | jalr_s3;
  assign redirect = jump | taken;
  assign target_base = jalr_s3 ? operand_a_s3[11:0] : {pc_s3, 2'b00};
  assign target = target_base + target_offset_s3;
  assign sequential_pc = pc_s3 + 10'd1;
  assign next_pc = fetch_only_s3 ? pc_s3 : (redirect ? target[11:2] : sequential_pc);

  // Access class
  logic       access;
  logic       byte_access;
  logic       half_access;
  logic       word_access;
  logic       misaligned;
  logic       header_range;
  logic       io_window;
  logic [2:0] io_index;
  logic       io_load_register;
  logic       io_store_register;
  logic       io_legal;
  logic       halt;

  assign access = load_s3 | store_s3;
  assign byte_access = funct3_s3[1:0] == 2'b00;
  assign half_access = funct3_s3[1:0] == 2'b01;
  assign word_access = funct3_s3[1:0] == 2'b10;
  assign misaligned = (half_access & sum[0]) | (word_access & (sum[1:0] != 2'b00));
  assign header_range = sum[31:12] == 20'd0;
  assign io_window = sum[31:5] == {19'd0, pec_pkg::IO_HDR_NEXT[12:5]};
  assign io_index = sum[4:2];
  assign io_load_register = io_index == pec_pkg::IO_HDR_NEXT[4:2]
                         || io_index == pec_pkg::IO_LK_RESULT[4:2]
                         || io_index == pec_pkg::IO_THREAD_ID[4:2];
  assign io_store_register = io_index == pec_pkg::IO_EGR_SEND[4:2]
                          || io_index == pec_pkg::IO_HDR_FREE[4:2]
                          || io_index == pec_pkg::IO_LK_KEY_LO[4:2]
                          || io_index == pec_pkg::IO_LK_SEND[4:2];
  assign io_legal = io_window & word_access & (load_s3 ? io_load_register : io_store_register);

  assign halt = illegal_s3
              | (access & (misaligned | ~(header_range | io_legal)))
              | (redirect & target[1]);

  // Store lanes
  logic [31:0] store_lanes;
  logic [3:0]  store_mask;

  assign store_lanes = byte_access ? {4{store_value_s3[7:0]}}
                     : (half_access ? {2{store_value_s3[15:0]}} : store_value_s3);
  assign store_mask = byte_access ? (4'b0001 << sum[1:0])
                    : (half_access ? (sum[1] ? 4'b1100 : 4'b0011) : 4'b1111);

  logic        commit_s4;
  logic        halt_s4;
  logic        header_s4;
  logic        io_s4;
  logic        thread_id_s4;
  logic        write_s4;
  logic        load_s4;
  logic [3:0]  mask_s4;
  logic [9:0]  word_addr_s4;
  logic [1:0]  offset_s4;
  logic [1:0]  size_s4;
  logic        unsigned_s4;
  logic [31:0] data_s4;
  logic [9:0]  next_pc_s4;
  logic        rd_write_s4;
  logic [4:0]  rd_s4;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      commit_s4 <= 1'b0;
      halt_s4 <= 1'b0;
      header_s4 <= 1'b0;
      io_s4 <= 1'b0;
    end else begin
      commit_s4 <= fetch_only_s3 | (issue_s3 & ~halt);
      halt_s4 <= halt;
      header_s4 <= access & header_range & ~halt;
      io_s4 <= access & io_legal & (io_index != pec_pkg::IO_THREAD_ID[4:2]) & ~halt;
    end
  end

  // THREAD_ID is answered here and never goes on the bus.
  always_ff @(posedge gclk) begin
    thread_id_s4 <= load_s3 & io_window & (io_index == pec_pkg::IO_THREAD_ID[4:2]);
    write_s4 <= store_s3;
    load_s4 <= load_s3;
    mask_s4 <= store_mask;
    word_addr_s4 <= sum[11:2];
    offset_s4 <= sum[1:0];
    size_s4 <= funct3_s3[1:0];
    unsigned_s4 <= funct3_s3[2];
    data_s4 <= store_s3 ? store_lanes : (jump ? {20'd0, sequential_pc, 2'b00} : alu_result);
    next_pc_s4 <= next_pc;
    rd_write_s4 <= rd_write_s3;
    rd_s4 <= rd_s3;
  end

  // S4 FIRST ATTEMPT
  logic        header_retry_s5;
  logic        write_s5;
  logic [3:0]  mask_s5;
  logic [9:0]  word_addr_s5;
  logic [31:0] data_s5;
  logic        header_first_won;
  logic        header_second_won;
  logic        io_refused;

  // The I/O operation code is the word index in the window.
  assign io_req = io_s4;
  assign io_op = word_addr_s4[2:0];
  assign io_thread = thread_s4;
  assign io_wdata = data_s4;
  assign io_refused = io_s4 & ~io_grant;

  // A second header attempt in S5 takes the port ahead of a first one in S4.
  assign hdr_req = header_retry_s5 | header_s4;
  assign hdr_write = header_retry_s5 ? write_s5 : write_s4;
  assign hdr_addr = header_retry_s5 ? word_addr_s5 : word_addr_s4;
  assign hdr_wdata = header_retry_s5 ? data_s5 : data_s4;
  assign hdr_mask = header_retry_s5 ? mask_s5 : mask_s4;
  assign header_first_won = header_s4 & ~header_retry_s5 & hdr_grant;
  assign header_second_won = header_retry_s5 & hdr_grant;

  // FETCH AHEAD
  // One request per cycle, oldest attempt first. An instruction that is
  // halting or whose I/O was refused in S4 fetches nothing.
  logic       fetch_want_s4;
  logic       fetch_retry_s5;
  logic       fetch_retry_s6;
  logic [9:0] next_pc_s5;
  logic [9:0] next_pc_s6;
  logic       fetch_won_s4;
  logic       fetch_won_s5;
  logic       fetch_won_s6;

  assign fetch_want_s4 = commit_s4 & ~io_refused;
  assign fetch_req = fetch_retry_s6 | fetch_retry_s5 | fetch_want_s4;
  assign fetch_addr = fetch_retry_s6 ? next_pc_s6 : (fetch_retry_s5 ? next_pc_s5 : next_pc_s4);
  assign fetch_won_s6 = fetch_retry_s6 & fetch_grant;
  assign fetch_won_s5 = fetch_retry_s5 & ~fetch_retry_s6 & fetch_grant;
  assign fetch_won_s4 = fetch_want_s4 & ~fetch_retry_s5 & ~fetch_retry_s6 & fetch_grant;

  logic       commit_s5;
  logic       halt_s5;
  logic       header_arriving_s5;
  logic       fetch_arriving_s5;
  logic       load_s5;
  logic [1:0] offset_s5;
  logic [1:0] size_s5;
  logic       unsigned_s5;
  logic       rd_write_s5;
  logic [4:0] rd_s5;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      commit_s5 <= 1'b0;
      halt_s5 <= 1'b0;
      header_retry_s5 <= 1'b0;
      header_arriving_s5 <= 1'b0;
      fetch_retry_s5 <= 1'b0;
      fetch_arriving_s5 <= 1'b0;
    end else begin
      commit_s5 <= commit_s4 & ~io_refused;
      halt_s5 <= halt_s4;
      header_retry_s5 <= header_s4 & ~header_first_won;
      header_arriving_s5 <= header_first_won & ~write_s4;
      fetch_retry_s5 <= fetch_want_s4 & ~fetch_won_s4;
      fetch_arriving_s5 <= fetch_won_s4;
    end
  end

  always_ff @(posedge gclk) begin
    write_s5 <= write_s4;
    load_s5 <= load_s4;
    mask_s5 <= mask_s4;
    word_addr_s5 <= word_addr_s4;
    offset_s5 <= offset_s4;
    size_s5 <= size_s4;
    unsigned_s5 <= unsigned_s4;
    next_pc_s5 <= next_pc_s4;
    rd_write_s5 <= rd_write_s4;
    rd_s5 <= rd_s4;
    if (io_s4 && !write_s4)
      data_s5 <= io_rdata;
    else if (thread_id_s4)
      data_s5 <= {27'd0, ENGINE, thread_s4};
    else
      data_s5 <= data_s4;
  end

  // S5 SECOND ATTEMPT
  logic        header_lost;
  logic        commit_s6;
  logic        halt_s6;
  logic        header_arriving_s6;
  logic        fetch_arriving_s6;
  logic        fetch_have_s6;
  logic [31:0] fetch_word_s6;
  logic        load_s6;
  logic [1:0]  offset_s6;
  logic [1:0]  size_s6;
  logic        unsigned_s6;
  logic [31:0] data_s6;
  logic        rd_write_s6;
  logic [4:0]  rd_s6;

  assign header_lost = header_retry_s5 & ~hdr_grant;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      commit_s6 <= 1'b0;
      halt_s6 <= 1'b0;
      header_arriving_s6 <= 1'b0;
      fetch_retry_s6 <= 1'b0;
      fetch_arriving_s6 <= 1'b0;
      fetch_have_s6 <= 1'b0;
    end else begin
      commit_s6 <= commit_s5 & ~header_lost;
      halt_s6 <= halt_s5;
      header_arriving_s6 <= header_second_won & ~write_s5;
      fetch_retry_s6 <= fetch_retry_s5 & ~fetch_won_s5 & ~header_lost;
      fetch_arriving_s6 <= fetch_won_s5;
      fetch_have_s6 <= fetch_arriving_s5;
    end
  end

  always_ff @(posedge gclk) begin
    fetch_word_s6 <= fetch_data;
    load_s6 <= load_s5;
    offset_s6 <= offset_s5;
    size_s6 <= size_s5;
    unsigned_s6 <= unsigned_s5;
    data_s6 <= header_arriving_s5 ? hdr_rdata : data_s5;
    next_pc_s6 <= next_pc_s5;
    rd_write_s6 <= rd_write_s5;
    rd_s6 <= rd_s5;
  end

  // S6 LOAD ALIGN
  logic [31:0] load_word;
  logic [15:0] load_half;
  logic [7:0]  load_byte;
  logic        load_fill;
  logic [31:0] load_value;
  logic [31:0] data_s7;
  logic        rd_write_s7;
  logic [4:0]  rd_s7;

  assign load_word = header_arriving_s6 ? hdr_rdata : data_s6;
  assign load_half = offset_s6[1] ? load_word[31:16] : load_word[15:0];
  assign load_byte = offset_s6[0] ? load_half[15:8] : load_half[7:0];
  assign load_fill = ~unsigned_s6 & (size_s6[0] ? load_half[15] : load_byte[7]);
  assign load_value[7:0] = load_byte;
  assign load_value[15:8] = (size_s6 == 2'b00) ? {8{load_fill}} : load_half[15:8];
  assign load_value[31:16] = size_s6[1] ? load_word[31:16] : {16{load_fill}};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      commit_s7 <= 1'b0;
      halt_s7 <= 1'b0;
      fetch_arriving_s7 <= 1'b0;
      fetch_have_s7 <= 1'b0;
    end else begin
      commit_s7 <= commit_s6;
      halt_s7 <= halt_s6;
      fetch_arriving_s7 <= fetch_won_s6;
      fetch_have_s7 <= fetch_have_s6 | fetch_arriving_s6;
    end
  end

  always_ff @(posedge gclk) begin
    fetch_word_s7 <= fetch_arriving_s6 ? fetch_data : fetch_word_s6;
    data_s7 <= load_s6 ? load_value : data_s6;
    next_pc_s7 <= next_pc_s6;
    rd_write_s7 <= rd_write_s6;
    rd_s7 <= rd_s6;
  end

  // S7 WRITE BACK
  assign rf_write = commit_s7 & rd_write_s7;
  assign rf_write_addr = {thread_s7, rd_s7};
  assign rf_write_data = data_s7;

endmodule
