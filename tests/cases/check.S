# BOUND CHECKER
# Entry {a, b, low, high} passes when mem[a] - mem[b] - low <= high - low,
# unsigned, so a window may wrap. Bit i of the result is set when entry i passes.
        .equ CHECK_TABLE, 0x2E00
        .equ CHECK_RESULT, 0x2FFC

check:
        li s0, CHECK_TABLE
        lw s1, 0(s0)
        li s2, 0
        li s3, 1
        addi s0, s0, 4
check_loop:
        beqz s1, check_done
        lw t0, 0(s0)
        lw t1, 4(s0)
        lw t0, 0(t0)
        lw t1, 0(t1)
        sub t0, t0, t1
        lw t2, 8(s0)
        lw t3, 12(s0)
        sub t0, t0, t2
        sub t3, t3, t2
        bltu t3, t0, check_next
        or s2, s2, s3
check_next:
        slli s3, s3, 1
        addi s0, s0, 16
        addi s1, s1, -1
        j check_loop
check_done:
        li t0, CHECK_RESULT
        sw s2, 0(t0)
check_sleep:
        wfi
        j check_sleep
