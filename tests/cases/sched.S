        .equ CYCLE, 0x3000
        .equ THREAD_ID, 0x3008
        .equ RECORDS, 0x2000            # 64 bytes a thread: start, end, checksum, jobs, loops, share count

        .org 0x000
prologue:
        li t0, THREAD_ID
        lw s0, 0(t0)
        slli s0, s0, 6
        li t0, RECORDS
        add s0, s0, t0
        li t6, CYCLE
        ret

# JOB, WOKEN BY AN EVENT OR STARTED DIRECTLY
job_entry:
        call prologue
job_wait:
        wfi
job_first:
        lw t2, 0(t6)
        sw t2, 0(s0)
        lw s1, 16(s0)
        mv a0, s0
job_loop:
        addi a0, a0, 3
        xor a1, a0, s1
        slli a2, a1, 2
        add a0, a0, a2
        srli a3, a0, 7
        sub a0, a0, a3
        or a4, a0, s1
        and a5, a4, a1
        add a0, a0, a5
        addi s1, s1, -1
        bnez s1, job_loop
        lw t3, 0(t6)
        sw t3, 4(s0)
        sw a0, 8(s0)
        lw t4, 12(s0)
        addi t4, t4, 1
        sw t4, 12(s0)
        j job_wait

job_direct:
        call prologue
        j job_first

# SHARE LOOP OF MULTIPLY AND ALU PAIRS
# A multiply lets the prefetch keep up, so the loop never waits on fetch.
pairs_entry:
        call prologue
        li s1, 0
        li a0, 1
pairs_loop:
        mul a1, a0, a0
        addi a0, a0, 1
        mul a1, a0, a0
        addi a0, a0, 1
        mul a1, a0, a0
        addi a0, a0, 1
        mul a1, a0, a0
        addi a0, a0, 1
        mul a1, a0, a0
        addi a0, a0, 1
        mul a1, a0, a0
        addi a0, a0, 1
        mul a1, a0, a0
        addi s1, s1, 1
        sw s1, 20(s0)
        j pairs_loop

# JOB HELD PAST ITS DEADLINE UNTIL RELEASED
late_entry:
        call prologue
late_wait:
        wfi
late_spin:
        lw t0, 24(s0)
        beqz t0, late_spin
        sw zero, 24(s0)
        j late_wait

        .include "check.S"

# CYCLE SAMPLES
# With a share of 1 and every other running thread at 0, the thread issues in the
# first cycle of each interval only, so each instruction here takes one interval.
samples_entry:
        call prologue
        addi s2, s0, 32
        addi s3, s0, 64
samples_loop:
        lw t2, 0(t6)
        sw t2, 0(s2)
        addi s2, s2, 4
        bne s2, s3, samples_loop
samples_done:
        wfi
        j samples_done
