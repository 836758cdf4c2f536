        .equ THREAD_ID, 0x3008
        .equ RECORDS, 0x2000            # 64 bytes a thread
        .equ RAM, 0x80000040
        .equ SLOW, 0x90000040

        .org 0x000
prologue:
        li t0, THREAD_ID
        lw s1, 0(t0)
        slli s0, s1, 6
        li t0, RECORDS
        add s0, s0, t0
        ret

# COUNTING LOOP
counter:
        call prologue
        li s2, 0
counter_loop:
        addi s2, s2, 1
        sw s2, 0(s0)
        j counter_loop

# SLOW PERIPHERAL STORES, A FLAG IN BETWEEN
slow_writer:
        call prologue
        li a0, SLOW
        li t1, 0xCAFE0001
        sw t1, 0(a0)
        li t2, 1
        sw t2, 4(s0)
        li t1, 0xCAFE0002
        sw t1, 4(a0)
        li t2, 2
        sw t2, 4(s0)
        j asleep

# SLOW PERIPHERAL LOADS
slow_reader:
        call prologue
        li a0, SLOW
        li s2, 0
slow_reader_loop:
        lw t1, 16(a0)
        addi s2, s2, 1
        sw s2, 4(s0)
        j slow_reader_loop

# FIXED JOB
job:
        call prologue
        li s2, 200
        li a0, 1
job_loop:
        slli a1, a0, 3
        add a0, a0, a1
        xor a0, a0, s2
        addi s2, s2, -1
        bnez s2, job_loop
        sw a0, 8(s0)
        j asleep

# PERIPHERAL CHECK AFTER A RESET
periph_check:
        call prologue
        li a0, RAM
        lw t1, 0(a0)
        sw t1, 8(s0)
        lw t1, 4(a0)
        sw t1, 12(s0)
        li t2, 0x600D
        add t2, t2, s1
        sw t2, 8(a0)
        lw t3, 8(a0)
        sw t3, 16(s0)
asleep:
        wfi
        j asleep

        .include "check.S"
