        .equ CYCLE, 0x3000
        .equ THREAD_ID, 0x3008
        .equ RECORDS, 0x2000            # 64 bytes a thread: CYCLE, count, release, peripheral word, sled, tally
        .equ SHARED, 0x90000020
        .equ FAST, 0x80000020

        .org 0x000
# RECORD BASE IN S0, CYCLE ADDRESS IN T6
prologue:
        li t0, THREAD_ID
        lw s0, 0(t0)
        slli s0, s0, 6
        li t0, RECORDS
        add s0, s0, t0
        li t6, CYCLE
        ret

# LATENCY HANDLER, THREAD 0
latency_entry:
        call prologue
        li a5, FAST
latency_wait:
        wfi
latency_first:
        lw t2, 0(t6)
        sw s0, 0(a5)
        lw t3, 0(a5)
        sw t2, 0(s0)
        sw t3, 12(s0)
        lw t4, 4(s0)
        addi t4, t4, 1
        sw t4, 4(s0)
        j latency_wait

# HOLDING HANDLER, THREAD 1
hold_entry:
        call prologue
hold_wait:
        wfi
hold_first:
        lw t2, 0(t6)
        sw t2, 0(s0)
        lw t4, 4(s0)
        addi t4, t4, 1
        sw t4, 4(s0)
hold_spin:
        lw t3, 8(s0)
        bne t3, t4, hold_spin
        j hold_wait

# COUNTING HANDLER, THREADS 3 AND 4
count_entry:
        call prologue
count_wait:
        wfi
count_first:
        lw t2, 0(t6)
        sw t2, 0(s0)
        lw t4, 4(s0)
        addi t4, t4, 1
        sw t4, 4(s0)
        j count_wait

# WFI AFTER A SLED OF NOPS, THREAD 2
race_entry:
        call prologue
        lw t0, 16(s0)
        slli t0, t0, 2
        la t1, race_wfi
        sub t1, t1, t0
        jr t1
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
race_wfi:
        wfi
race_first:
        lw t2, 0(t6)
        sw t2, 0(s0)
        lw t4, 4(s0)
        addi t4, t4, 1
        sw t4, 4(s0)
race_sleep:
        wfi
        j race_sleep

# SLOW PERIPHERAL TRAFFIC, THREAD 5
slow_entry:
        call prologue
        li a0, SHARED
        li s1, 0x5EED0001
        sw s1, 0(a0)
        li s2, 0
slow_loop:
        lw t1, 0(a0)
        addi s2, s2, 1
        sw s2, 4(s0)
        sw t1, 12(s0)
        j slow_loop

# BANK PRESSURE, THREADS 6 AND 7
        .org 0x400
spin_entry:
        li s3, 0
spin_loop:
        addi s3, s3, 1
        j spin_loop
        .org 0x420 + (latency_first & 0xC) - 4
spin_bank_entry:
        li s3, 0
spin_bank:
        addi s3, s3, 1
        j spin_bank

illegal:
        .word 0x00000000

# COUNTING EVERY EVENT TAKEN, EVERY THREAD
tally_entry:
        call prologue
tally_wait:
        wfi
        lw t4, 20(s0)
        addi t4, t4, 1
        sw t4, 20(s0)
        j tally_wait

        .include "check.S"
