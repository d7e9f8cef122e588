.equ IO, 0x1000

start:
    lui    gp, IO >> 12
    lw     t0, 0x18(gp)            # THREAD_ID
    slli   t0, t0, 2
    auipc  t1, 0
    add    t1, t1, t0
    jalr   x0, 12(t1)
    j      case_0
    j      case_1
    j      case_2
    j      case_3
    j      case_4
    j      case_5
    j      case_6
    j      worker
    j      case_8
    j      case_9
    j      case_10
    j      case_11
    j      case_12
    j      case_13
    j      case_14
    j      worker
    j      case_16
    j      case_17
    j      case_18
    j      case_19
    j      case_20
    j      case_21
    j      case_22
    j      case_23

# SYSTEM AND ILLEGAL
case_0:
    ecall
    j      spin
case_1:
    ebreak
    j      spin
case_2:
    csrrw  ra, 0x340, t0
    j      spin
case_3:
    csrrsi x0, 0xC00, 1
    j      spin
case_4:
    .word  0x00000000
    j      spin
case_5:
    .word  0xFFFFFFFF
    j      spin
case_6:
    .word  (1 << 25) | (7 << 20) | (6 << 15) | (5 << 7) | 0x33      # MUL, not in RV32I
    j      spin

# MISALIGNED
case_8:
    li     t2, 2
    lw     t3, 0(t2)
    j      spin
case_9:
    li     t2, 1
    lh     t3, 0(t2)
    j      spin
case_10:
    sw     gp, 14(x0)
    j      spin
case_11:
    sh     gp, 3(x0)
    j      spin
case_12:
    la     t2, case_12_target
    jalr   x0, 2(t2)
case_12_target:
    j      spin
case_13:
    bne    gp, x0, . + 6
    j      spin
case_14:
    jal    x0, . + 10
    j      spin

# OUTSIDE THE MAP AND WRONG DIRECTION
case_16:
    li     t2, 0x2000
    lw     t3, 0(t2)
    j      spin
case_17:
    lui    t2, 0x10
    sw     gp, 0(t2)
    j      spin
case_18:
    lw     t3, -4(x0)
    j      spin
case_19:
    lw     t3, 0x04(gp)            # EGR_SEND
    j      spin
case_20:
    sw     gp, 0x18(gp)            # THREAD_ID
    j      spin

# SUB-WORD I/O
case_21:
    lb     t3, 0x18(gp)            # THREAD_ID
    j      spin
case_22:
    sh     gp, 0x0C(gp)            # LK_KEY_LO
    j      spin
case_23:
    sb     gp, 0x10(gp)            # LK_SEND
    j      spin

spin:
    j      spin

# WORKERS
# Threads 7 and 15 invert word 0 of each header, so a pop lost or added by a
# halting instruction shows at egress.
worker:
    lw     a0, 0(gp)
    andi   s0, a0, -128
    lw     t2, 0(s0)
    xori   t2, t2, -1
    sw     t2, 0(s0)
    sw     a0, 4(gp)
    j      worker
