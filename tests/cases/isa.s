.equ IO, 0x1000

start:
    lui    gp, IO >> 12
    lw     t0, 0x18(gp)            # THREAD_ID
    andi   t1, t0, 7
    li     t2, 5
    bgeu   t1, t2, errors

# DISPATCH
# Byte 0 selects the group (bits 2:0) and swaps A and C (bit 3). Words 1 to 3
# hold A, B and C, results go to words 4 to 30, and word 31 holds the
# sequence tag, which no group touches.
worker:
    lw     a0, 0(gp)               # HDR_NEXT
    andi   s0, a0, -128
    lw     s1, 4(s0)
    lw     s2, 8(s0)
    lw     s3, 12(s0)
    lbu    t0, 0(s0)
    andi   t3, t0, 8
    beqz   t3, no_swap
    mv     t4, s1
    mv     s1, s3
    mv     s3, t4
no_swap:
    andi   t0, t0, 7
    slli   t0, t0, 2
    auipc  t1, 0
    add    t1, t1, t0
    jalr   x0, 12(t1)
    j      group_alu
    j      group_zbb
    j      group_memory
    j      group_branch
    j      group_misc
    j      group_lookup
    j      group_shift
    j      group_drop

send:
    sw     a0, 4(gp)               # EGR_SEND
    li     gp, 0                   # the word at 0x000 sets it again after the wrap
    j      top

# WRAP BELOW ADDRESS 0
# The branch goes to 0xFE0 through the 12-bit PC, and the code there jumps
# forward past 0xFFF back to group_branch_back.
wrap_down:
    beq    x0, x0, wrap_high - 0x1000

# RV32I ARITHMETIC
group_alu:
    add    t2, s1, s2
    sw     t2, 16(s0)
    sub    t2, s1, s2
    sw     t2, 20(s0)
    sll    t2, s1, s2
    sw     t2, 24(s0)
    slt    t2, s1, s2
    sw     t2, 28(s0)
    sltu   t2, s1, s2
    sw     t2, 32(s0)
    xor    t2, s1, s2
    sw     t2, 36(s0)
    srl    t2, s1, s2
    sw     t2, 40(s0)
    sra    t2, s1, s2
    sw     t2, 44(s0)
    or     t2, s1, s2
    sw     t2, 48(s0)
    and    t2, s1, s2
    sw     t2, 52(s0)
    slt    t2, s2, s1
    sw     t2, 56(s0)
    sltu   t2, s2, s1
    sw     t2, 60(s0)
    addi   t2, s1, -2048
    sw     t2, 64(s0)
    addi   t2, s1, 2047
    sw     t2, 68(s0)
    slti   t2, s1, -1
    sw     t2, 72(s0)
    sltiu  t2, s1, -1
    sw     t2, 76(s0)
    sltiu  t2, s1, 1
    sw     t2, 80(s0)
    xori   t2, s1, -1
    sw     t2, 84(s0)
    ori    t2, s1, 0x555
    sw     t2, 88(s0)
    andi   t2, s1, -0x7F1
    sw     t2, 92(s0)
    slli   t2, s1, 31
    sw     t2, 96(s0)
    srli   t2, s1, 31
    sw     t2, 100(s0)
    srai   t2, s1, 31
    sw     t2, 104(s0)
    srai   t2, s1, 7
    sw     t2, 108(s0)
    srl    t2, s1, s3
    sw     t2, 112(s0)
    sra    t2, s2, s3
    sw     t2, 116(s0)
    sll    t2, s2, s3
    sw     t2, 120(s0)
    j      send

# ZBB
group_zbb:
    andn   t2, s1, s2
    sw     t2, 16(s0)
    orn    t2, s1, s2
    sw     t2, 20(s0)
    xnor   t2, s1, s2
    sw     t2, 24(s0)
    min    t2, s1, s2
    sw     t2, 28(s0)
    minu   t2, s1, s2
    sw     t2, 32(s0)
    max    t2, s1, s2
    sw     t2, 36(s0)
    maxu   t2, s1, s2
    sw     t2, 40(s0)
    rol    t2, s1, s2
    sw     t2, 44(s0)
    ror    t2, s1, s2
    sw     t2, 48(s0)
    clz    t2, s1
    sw     t2, 52(s0)
    ctz    t2, s1
    sw     t2, 56(s0)
    cpop   t2, s1
    sw     t2, 60(s0)
    sext.b t2, s1
    sw     t2, 64(s0)
    sext.h t2, s1
    sw     t2, 68(s0)
    zext.h t2, s1
    sw     t2, 72(s0)
    orc.b  t2, s1
    sw     t2, 76(s0)
    rev8   t2, s1
    sw     t2, 80(s0)
    clz    t2, s2
    sw     t2, 84(s0)
    ctz    t2, s2
    sw     t2, 88(s0)
    cpop   t2, s2
    sw     t2, 92(s0)
    sext.b t2, s2
    sw     t2, 96(s0)
    sext.h t2, s2
    sw     t2, 100(s0)
    orc.b  t2, s2
    sw     t2, 104(s0)
    rev8   t2, s2
    sw     t2, 108(s0)
    rori   t2, s1, 1
    sw     t2, 112(s0)
    rori   t2, s1, 31
    sw     t2, 116(s0)
    rori   t2, s2, 16
    sw     t2, 120(s0)
    j      send

# LOADS AND STORES
group_memory:
    lb     t2, 4(s0)
    sw     t2, 16(s0)
    lb     t2, 5(s0)
    sw     t2, 20(s0)
    lb     t2, 6(s0)
    sw     t2, 24(s0)
    lb     t2, 7(s0)
    sw     t2, 28(s0)
    lbu    t2, 8(s0)
    sw     t2, 32(s0)
    lbu    t2, 9(s0)
    sw     t2, 36(s0)
    lbu    t2, 10(s0)
    sw     t2, 40(s0)
    lbu    t2, 11(s0)
    sw     t2, 44(s0)
    lh     t2, 4(s0)
    sw     t2, 48(s0)
    lh     t2, 6(s0)
    sw     t2, 52(s0)
    lhu    t2, 8(s0)
    sw     t2, 56(s0)
    lhu    t2, 10(s0)
    sw     t2, 60(s0)
    lh     t2, 12(s0)
    sw     t2, 64(s0)
    lhu    t2, 14(s0)
    sw     t2, 68(s0)

    # byte and halfword stores over ingress data in words 18 to 23
    sb     s1, 72(s0)
    sb     s2, 77(s0)
    sb     s3, 82(s0)
    sb     s1, 87(s0)
    sh     s2, 88(s0)
    sh     s3, 94(s0)
    lw     t2, 72(s0)
    sw     t2, 96(s0)
    lw     t2, 80(s0)
    sw     t2, 100(s0)
    lb     t2, 87(s0)
    sw     t2, 104(s0)
    lh     t2, 94(s0)
    sw     t2, 108(s0)

    # store then load, and a load into x0
    sw     s3, 112(s0)
    lw     t3, 112(s0)
    xor    t2, t3, s1
    sw     t2, 116(s0)
    lw     x0, 4(s0)
    sw     x0, 120(s0)
    j      send

# BRANCHES AND JUMPS
# Each branch that is not taken sets one bit of t2.
group_branch:
    li     t2, 0
    beq    s1, s2, branch_1
    ori    t2, t2, 0x001
branch_1:
    bne    s1, s2, branch_2
    ori    t2, t2, 0x002
branch_2:
    blt    s1, s2, branch_3
    ori    t2, t2, 0x004
branch_3:
    bge    s1, s2, branch_4
    ori    t2, t2, 0x008
branch_4:
    bltu   s1, s2, branch_5
    ori    t2, t2, 0x010
branch_5:
    bgeu   s1, s2, branch_6
    ori    t2, t2, 0x020
branch_6:
    beq    s2, s1, branch_7
    ori    t2, t2, 0x040
branch_7:
    bne    s2, s1, branch_8
    ori    t2, t2, 0x080
branch_8:
    blt    s2, s1, branch_9
    ori    t2, t2, 0x100
branch_9:
    bge    s2, s1, branch_10
    ori    t2, t2, 0x200
branch_10:
    bltu   s2, s1, branch_11
    ori    t2, t2, 0x400
branch_11:
    bgeu   s2, s1, branch_12
    addi   t2, t2, 0x700
branch_12:
    beq    s3, s3, branch_13
    addi   t2, t2, 0x123
branch_13:
    bne    s3, s3, branch_14
    slli   t2, t2, 1
branch_14:
    blt    s3, s3, branch_15
    slli   t2, t2, 1
branch_15:
    bge    s3, s3, branch_16
    slli   t2, t2, 1
branch_16:
    bltu   s3, s3, branch_17
    slli   t2, t2, 1
branch_17:
    bgeu   s3, s3, branch_18
    slli   t2, t2, 1
branch_18:
    sw     t2, 16(s0)

    # link values and AUIPC
    jal    t3, branch_link
branch_link:
    sw     t3, 20(s0)
    auipc  t3, 0x80000
    sw     t3, 24(s0)
    auipc  t3, 0
    sw     t3, 28(s0)

    # JALR clears bit 0 of the target and takes a negative offset
    la     t4, branch_odd
    jalr   t3, 1(t4)
branch_odd:
    sw     t3, 32(s0)
    la     t4, branch_negative + 8
    jalr   t3, -8(t4)
branch_negative:
    sw     t3, 36(s0)
    li     t5, 0
    j      wrap_down
group_branch_back:
    sw     t5, 40(s0)

    # backward loop on C
    andi   t3, s3, 7
    li     t4, 0
branch_loop:
    addi   t4, t4, 3
    addi   t3, t3, -1
    bge    t3, x0, branch_loop
    sw     t4, 44(s0)
    j      send

# X0, LUI, FENCE
group_misc:
    addi   x0, s1, 5
    add    x0, s1, s2
    sw     x0, 16(s0)
    lui    t2, 0xFFFFF
    sw     t2, 20(s0)
    lui    t2, 0x80000
    sw     t2, 24(s0)
    fence
    fence.i
    sub    t2, x0, s1
    sw     t2, 28(s0)
    mv     t3, s1
    add    t3, t3, t3
    sw     t3, 32(s0)
    addi   t3, s1, 1
    addi   t3, t3, 1
    addi   t3, t3, 1
    sw     t3, 36(s0)
    mv     t6, s2
    mv     ra, t6
    sw     ra, 40(s0)
    li     t2, -1
    srl    t2, t2, s3
    sw     t2, 44(s0)
    slt    t2, x0, s1
    sw     t2, 48(s0)
    sltu   t2, x0, s1
    sw     t2, 52(s0)
    j      send

# LOOKUPS
group_lookup:
    sw     s1, 0x0C(gp)            # LK_KEY_LO
    sw     s2, 0x10(gp)            # LK_SEND
    lw     t2, 0x14(gp)            # LK_RESULT
    sw     t2, 16(s0)
    sw     s3, 0x10(gp)
    lw     t2, 0x14(gp)
    sw     t2, 20(s0)
    j      send

# SHIFTS BY IMMEDIATE
group_shift:
    slli   t2, s2, 1
    sw     t2, 16(s0)
    srli   t2, s2, 1
    sw     t2, 20(s0)
    srai   t2, s2, 1
    sw     t2, 24(s0)
    slli   t2, s3, 16
    sw     t2, 28(s0)
    srli   t2, s3, 16
    sw     t2, 32(s0)
    srai   t2, s3, 16
    sw     t2, 36(s0)
    srai   t2, s3, 0
    sw     t2, 40(s0)
    rori   t2, s3, 8
    sw     t2, 44(s0)
    j      send

# DROPPED HEADERS
group_drop:
    sw     a0, 8(gp)               # HDR_FREE
    li     gp, 0
    j      top

# ERROR CASES
# Threads 5 to 7 of each engine take case 3 * engine + thread - 5. Each engine
# gets one R-type encoding with funct3 7 that no instruction uses.
errors:
    srli   t1, t0, 3
    slli   t2, t1, 1
    add    t1, t1, t2
    andi   t0, t0, 7
    addi   t0, t0, -5
    add    t0, t0, t1
    slli   t0, t0, 2
    auipc  t1, 0
    add    t1, t1, t0
    jalr   x0, 12(t1)
    j      error_0
    j      error_1
    j      error_2
    j      error_3
    j      error_4
    j      error_5
    j      error_6
    j      error_7
    j      error_8
error_0:
    lhu    t2, 0(gp)               # halfword load of HDR_NEXT
    j      spin
error_1:
    .word  (1 << 25) | (7 << 20) | (6 << 15) | (7 << 12) | (5 << 7) | 0x33     # REMU, beside AND and MAXU
    j      spin
error_2:
    sw     x0, 0(gp)               # store to HDR_NEXT
    j      spin
error_3:
    lw     t2, 0x10(gp)            # load from LK_SEND
    j      spin
error_4:
    .word  (0x21 << 25) | (7 << 20) | (6 << 15) | (7 << 12) | (5 << 7) | 0x33  # beside ANDN
    j      spin
error_5:
    .word  (3 << 12) | (7 << 7) | 0x03      # LD, not in RV32I
    j      spin
error_6:
    sw     x0, 0x14(gp)            # store to LK_RESULT
    j      spin
error_7:
    .word  (0x04 << 25) | (7 << 20) | (6 << 15) | (7 << 12) | (5 << 7) | 0x33  # beside ZEXT.H and AND
    j      spin
error_8:
    .word  (0x6B8 << 20) | (7 << 15) | (5 << 12) | (7 << 7) | 0x13    # RV64 rev8
    j      spin
spin:
    j      spin

# TOP OF MEMORY
.org 0xFE0
wrap_high:
    li     t5, 0x5A
    jal    x0, group_branch_back + 0x1000

# Every worker returns to the loop through the last two words, so the
# sequential PC wraps from 0xFFC to 0x000 once per header.
.org 0xFF8
top:
    fence.i
    fence
