.equ IO, 0x1000
.equ HDR_NEXT, 0x00
.equ EGR_SEND, 0x04
.equ LK_KEY_LO, 0x0C
.equ LK_SEND, 0x10
.equ LK_RESULT, 0x14

# CONSTANTS
start:
    lui    gp, IO >> 12
    li     s11, 7 << 3             # length_minus_1 of an eight-beat header
    li     s10, 1
    lui    s9, 0x00FF0             # TTL field of word 20
    li     s8, 0x5002              # first two bytes of the next-hop MAC
    li     s7, 0xFFFF

# MAIN LOOP
loop:
    lw     a0, HDR_NEXT(gp)
    andi   s0, a0, -128            # slot base
    andi   t0, a0, 0x78
    bltu   t0, s11, short

    # parse
    lw     t2, 12(s0)              # ethertype, version, TOS
    lw     t3, 20(s0)              # fragment, TTL, protocol
    lw     t4, 24(s0)              # checksum, source address
    lw     t5, 28(s0)              # source address, destination address
    lw     t6, 32(s0)              # destination address, source port
    lw     a7, 36(s0)              # destination port

    # route key
    srli   a1, t5, 16
    slli   a2, t6, 16
    or     a1, a1, a2
    rev8   a1, a1                  # destination address in host order
    sw     a1, LK_KEY_LO(gp)
    srli   a3, t3, 24
    srli   a4, t2, 24
    slli   a4, a4, 8
    or     a3, a3, a4
    slli   a5, a7, 16
    or     a3, a3, a5              # {destination port, TOS, protocol}
    sw     a3, LK_SEND(gp)
    lw     a6, LK_RESULT(gp)

    # TTL, held at zero rather than wrapped
    srli   a7, t3, 16
    andi   a7, a7, 0xFF
    maxu   a2, a7, s10
    addi   a2, a2, -1
    sub    a4, a7, a2              # 1 when the TTL was decremented
    slli   a2, a2, 16
    andn   t3, t3, s9
    or     t3, t3, a2
    sw     t3, 20(s0)

    # checksum, incremental update
    rev8   a5, t4
    srli   a5, a5, 16
    slli   a4, a4, 8
    add    a5, a5, a4
    srli   t1, a5, 16
    add    a5, a5, t1              # end-around carry
    zext.h a5, a5
    rev8   a5, a5
    srli   a5, a5, 16
    andn   t1, t4, s7
    or     t4, t1, a5
    sw     t4, 24(s0)

    # MAC addresses: next hop from the result, source from the old destination
    lw     t0, 0(s0)
    lw     t1, 4(s0)
    rev8   a1, a6
    slli   a2, a1, 16
    or     a2, a2, s8
    sw     a2, 0(s0)
    srli   a1, a1, 16
    slli   a2, t0, 16
    or     a1, a1, a2
    sw     a1, 4(s0)
    srli   t0, t0, 16
    slli   t1, t1, 16
    or     t0, t0, t1
    sw     t0, 8(s0)

    # metadata words 40 to 51
    sw     a6, 40(s0)
    andi   t2, a0, 0x7F
    sw     t2, 44(s0)
    sw     a3, 48(s0)

    sw     a0, EGR_SEND(gp)
    j      loop
loop_end:

# SHORT HEADERS
# Fewer than eight beats hold no IPv4 header, so they leave unchanged.
short:
    sw     a0, EGR_SEND(gp)
    j      loop
