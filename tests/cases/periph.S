        .equ CYCLE, 0x3000
        .equ THREAD_ID, 0x3008
        .equ RECORDS, 0x2000            # 64 bytes a thread
        .equ RAM, 0x80000000            # 256 bytes a slice thread
        .equ SLOW, 0x90000000
        .equ QUIET, 0xA0000000
        .equ FAULT, 0xE0000000
        .equ DUMP, 0x2F00
        .equ TICKET, 0xB0000000
        .equ TICKETS, 0x2C00            # 32 bytes a round, a word a thread

        .org 0x000
prologue:
        li t0, THREAD_ID
        lw s1, 0(t0)
        slli s0, s1, 6
        li t0, RECORDS
        add s0, s0, t0
        slli a0, s1, 8
        li t0, RAM
        add a0, a0, t0
        li t6, CYCLE
        ret

# SLICE TRAFFIC, THREADS 0 TO 3
slice:
        call prologue
        li t1, 0x11110000
        add t1, t1, s1
        sw t1, 0x00(a0)
        addi t1, t1, 0x101
        sw t1, 0x14(a0)
        addi t1, t1, 0x101
        sw t1, 0x28(a0)
        addi t1, t1, 0x101
        sw t1, 0x3C(a0)
        lw t2, 0x00(a0)
        addi t3, t2, 1
        sw t3, 0(s0)
        lw t2, 0x14(a0)
        xor t3, t2, s1
        sw t3, 4(s0)
        lw t2, 0x28(a0)
        sw t2, 8(s0)
        lw t2, 0x3C(a0)
        sw t2, 12(s0)
        sw zero, 0x40(a0)
        li t1, 0x9C
        sb t1, 0x41(a0)
        li t1, 0x8765
        sh t1, 0x42(a0)
        lw t2, 0x40(a0)
        sw t2, 16(s0)
        lb t2, 0x41(a0)
        sw t2, 20(s0)
        lbu t2, 0x41(a0)
        sw t2, 24(s0)
        lh t2, 0x42(a0)
        sw t2, 28(s0)
        lhu t2, 0x42(a0)
        sw t2, 32(s0)
        li t1, 0x5A
        sb t1, 0x73(a0)
        lbu t2, 0x73(a0)
        slli t2, t2, 8
        sh t2, 0x76(a0)
        lhu t3, 0x76(a0)
        sw t3, 36(s0)
        li t4, SLOW - RAM
        add t4, t4, a0
        lw t2, 0x00(t4)
        addi t2, t2, 7
        sw t2, 40(s0)
        li t1, 0x600D
        sw t1, 0x3C(t4)
        li t4, QUIET
        li t1, 0xBAD
        sw t1, 4(t4)
        lw t2, 4(t4)
        sw t2, 44(s0)
slice_done:
        wfi
        j slice_done

# SLOW READS BESIDE A COMPUTING THREAD, THREADS 4 AND 5
slow:
        call prologue
        li a1, SLOW + 0x800
        li s2, 5
        li s3, 0
slow_loop:
        sw s2, 0(a1)
        lw t1, 0(a1)
        add s3, s3, t1
        addi a1, a1, 0x10
        addi s2, s2, -1
        bnez s2, slow_loop
        lw t2, 0(t6)
        sw t2, 4(s0)
        sw s3, 8(s0)
        j slice_done

compute:
        call prologue
        li s2, 40
        li s3, 0
compute_loop:
        add s3, s3, s2
        xor s3, s3, s1
        addi s2, s2, -1
        bnez s2, compute_loop
        lw t2, 0(t6)
        sw t2, 4(s0)
        sw s3, 8(s0)
        j slice_done

# TRAPS, THREAD 7
trap_bus_load:
        li a2, FAULT
        li a3, 0x77
        lw a3, 0(a2)
trap_bus_store:
        li a2, FAULT + 0x10
        li a4, 0x44
        sb a4, 3(a2)
trap_misaligned_load:
        li a2, RAM + 0x800
        li a5, 0x55
        lw a5, 2(a2)
trap_misaligned_store:
        li a2, RAM + 0x800
        sh a5, 1(a2)
trap_below:
        li a2, 0x40000000
        lw a5, 0(a2)
trap_below_store:
        li a2, 0x7FFFFFF0
        sw a5, 0(a2)
trap_dump:
        li t0, DUMP
        sw a3, 0(t0)
        sw a5, 4(t0)
trap_sleep:
        wfi
        j trap_sleep

# ORDER OF SERVICE, EVERY THREAD
queue_entry:
        call prologue
        li a3, TICKET
        li a4, TICKETS
        slli t0, s1, 2
        add a4, a4, t0
queue_wait:
        wfi
        lw t1, 0(a3)
        sw t1, 0(a4)
        addi a4, a4, 32
        j queue_wait

        .include "check.S"
