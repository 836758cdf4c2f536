        .equ CYCLE, 0x3000
        .equ THREAD_ID, 0x3008
        .equ BLOCKS, 0x2200
        .equ MAILBOX, 0x2600
        .equ MARKS, 0x2680
        .equ PROBES, 0x2700
        .equ FINISH, 0x7FFFFFFF

        .org 0x000
# BLOCK REWRITE, THREADS 0 AND 1
rewrite:
        li t0, THREAD_ID
        lw s0, 0(t0)
        slli s1, s0, 8
        li t0, BLOCKS
        add s1, s1, t0
        li s4, 3
        li s5, 0
rewrite_round:
        li s3, 32
        mv t1, s1
rewrite_word:
        lw t2, 0(t1)
        add s5, s5, t2
        slli t3, t2, 1
        add t3, t3, t2
        addi t3, t3, 1
        sw t3, 0(t1)
        sh t3, 0x80(t1)
        sb s5, 0x82(t1)
        lbu t4, 0x83(t1)
        add s5, s5, t4
        addi t1, t1, 4
        addi s3, s3, -1
        bnez s3, rewrite_word
        addi s4, s4, -1
        bnez s4, rewrite_round
        sw s5, 0xFC(s1)
rewrite_done:
        wfi
        j rewrite_done

# MAILBOX, THREAD 4
mailbox:
        li s0, MAILBOX
        li s1, 0
        li s2, FINISH
mailbox_wait:
        lw t0, 0(s0)
        beq t0, s1, mailbox_wait
        mv s1, t0
        beq t0, s2, mailbox_done
        slli t1, t0, 1
        add t1, t1, t0
        lhu t2, 8(s0)
        add t1, t1, t2
        sw t1, 4(s0)
        j mailbox_wait
mailbox_done:
        lw t3, 12(s0)
        sw t3, 16(s0)
        lb t3, 13(s0)
        sw t3, 20(s0)
mailbox_sleep:
        wfi
        j mailbox_sleep

# REPLACED HANDLER, THREAD 3
handler_entry:
        li s0, MARKS
        li s1, 0
handler_wait:
        wfi
handler_first:
        li t1, 0xA1
        sw t1, 0(s0)
        addi s1, s1, 1
        sw s1, 4(s0)
        j handler_wait

# REPLACED CODE, THREAD 5
fresh:
        li t1, 0x51
        li s0, MARKS
        sw t1, 8(s0)
fresh_sleep:
        wfi
        j fresh_sleep

# STATES: SPIN (RUNNING) AND ILLEGAL (HALTED)
spin:
        j spin
illegal:
        .word 0xFFFFFFFF

# FIRST FETCH AFTER START, THREADS 5 TO 7
# Threads 5 and 7 start at one probe and thread 6 one word before it, so that
# thread 6 prefetches the probe in the cycle in which thread 7 claims its bank
# again. The probes take three words each and so fall in all four banks.
probe_setup:
        li t0, THREAD_ID
        lw s0, 0(t0)
        slli s0, s0, 2
        li t0, PROBES
        add s0, s0, t0
        li t6, CYCLE
        j probe_sleep
        .align 4
probe_sleep:
        wfi
        j probe_sleep
probe_2:
        lw t2, 0(t6)
        sw t2, 0(s0)
        j probe_next
probe_1:
        lw t2, 0(t6)
        sw t2, 0(s0)
        j probe_next
probe_0:
        lw t2, 0(t6)
        sw t2, 0(s0)
        j probe_next
probe_3:
        lw t2, 0(t6)
        sw t2, 0(s0)
        j probe_next
probe_next:
        addi s0, s0, 32
        j probe_sleep

        .include "check.S"
