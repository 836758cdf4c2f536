        .equ CYCLE, 0x3000
        .equ THREAD_ID, 0x3008
        .equ RECORDS, 0x2000            # 128 bytes a thread
        .equ OPERANDS, 0x2800

        .org 0x000
prologue:
        li t0, THREAD_ID
        lw s1, 0(t0)
        slli s0, s1, 7
        li t0, RECORDS
        add s0, s0, t0
        li t6, CYCLE
        ret

# DIVIDER SHARED BY FOUR THREADS
series:
        call prologue
        li s2, OPERANDS
        li s3, 4
        mv s4, s0
series_loop:
        lw a0, 0(s2)
        lw a1, 4(s2)
        add a0, a0, s1
        div t0, a0, a1
        rem t1, a0, a1
        divu t2, a0, a1
        remu t3, a0, a1
        sw t0, 0(s4)
        sw t1, 4(s4)
        sw t2, 8(s4)
        sw t3, 12(s4)
        addi s2, s2, 8
        addi s4, s4, 16
        addi s3, s3, -1
        bnez s3, series_loop
series_done:
        wfi
        j series_done

# LOW-RANKED DIVIDES, THREAD 0
grind:
        call prologue
        li s2, 40
        li a0, 0x7FFFFFF0
        li a1, 3
        li s3, 0
grind_loop:
        div t0, a0, a1
        rem t1, a0, a1
        add s3, s3, t0
        xor s3, s3, t1
        addi a0, a0, -1000
        addi a1, a1, 2
        addi s2, s2, -1
        bnez s2, grind_loop
        sw s3, 0(s0)
        sw a0, 4(s0)
        j series_done

# WOKEN DIVIDE, THREAD 7
waker:
        call prologue
        li s2, 0
        li a0, 1000003
        li a1, 17
        li s5, RECORDS + 128
waker_wait:
        wfi
waker_first:
        div a2, a0, a1
        lw t2, 0(t6)
        sw t2, 8(s0)
        lw t3, 0(s5)
        sub t4, t2, t3
        slli t5, s2, 2
        add t5, t5, s0
        sw t4, 32(t5)
        sw a2, 16(t5)
        addi s2, s2, 1
        sw s2, 4(s0)
        addi a0, a0, 1000
        j waker_wait

# WOKEN SAMPLER, THREAD 1
sampler:
        call prologue
        li s2, 0
sampler_wait:
        wfi
sampler_first:
        lw t2, 0(t6)
        sw t2, 0(s0)
        addi s2, s2, 1
        sw s2, 4(s0)
        j sampler_wait

# WOKEN BESIDE THE DIVIDE, THREAD 2
# The load of CYCLE follows a multiply, so it is selectable in cycle 7 of the
# wake, one cycle after the woken divide was accepted in E.
follower:
        call prologue
        li s2, 0
        li s5, RECORDS + 128
follower_wait:
        wfi
follower_first:
        mul t3, s2, s2
        lw t2, 0(t6)
        lw t3, 0(s5)
        sub t4, t2, t3
        slli t5, s2, 2
        add t5, t5, s0
        sw t4, 32(t5)
        addi s2, s2, 1
        sw s2, 4(s0)
        j follower_wait

        .include "check.S"
