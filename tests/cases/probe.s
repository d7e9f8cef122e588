.equ IO, 0x1000

# The first key carries the reset value of LK_RESULT
start:
    lui    gp, IO >> 12
    lw     t0, 0x18(gp)            # THREAD_ID
    sw     t0, 0x0C(gp)            # LK_KEY_LO
    lw     t1, 0x14(gp)            # LK_RESULT
loop:
    sw     t1, 0x10(gp)            # LK_SEND
    lw     t1, 0x14(gp)
    j      loop
