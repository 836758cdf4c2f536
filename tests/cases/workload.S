        .equ CYCLE, 0x3000
        .equ INSTRET, 0x3004
        .equ THREAD_ID, 0x3008
        .equ BLOCKS, 0x2000             # 64 bytes a thread
        .equ WARM, 5                    # thread 0 loops before its window
        .equ WINDOW, 100                # thread 0 loops in its window
        .equ OTHERS, 112                # loops of every other thread
        .equ TIMER, 0x2400              # loops of the timer, then its counter samples

        .org 0x000
# SET-UP
work:
        li t0, THREAD_ID
        lw s0, 0(t0)
        slli s2, s0, 6
        li t0, BLOCKS
        add s2, s2, t0
        addi a0, s0, 1
        li a1, 0x9E3779B9
        xor a1, a1, s0
        beqz s0, measure
        li s3, OTHERS
        jal ra, body
        sw a0, 8(s2)
        sw a1, 12(s2)
work_done:
        wfi
        j work_done

# MEASURED WINDOW, THREAD 0
measure:
        li s3, WARM
        jal ra, body
        li t0, CYCLE
        li t4, INSTRET
        lw t5, 0(t0)
        lw t6, 0(t4)
        li s3, WINDOW
        jal ra, body
        li t0, CYCLE
        li t4, INSTRET
        lw s4, 0(t0)
        lw s5, 0(t4)
        sw t5, 16(s2)
        sw t6, 20(s2)
        sw s4, 24(s2)
        sw s5, 28(s2)
        sub s4, s4, t5
        sub s5, s5, t6
        sw s4, 32(s2)
        sw s5, 36(s2)
        sw a0, 8(s2)
        sw a1, 12(s2)
        j work_done

# TAKEN-BRANCH WINDOWS
spin:
        li a0, 1
spin_loop:
        bnez a0, spin_loop

# With a loop count of 0 the timer sleeps through the window and an event
# ends it. Otherwise it spins on a branch of its own for that many loops.
timer:
        li t0, CYCLE
        li t4, INSTRET
        li s2, TIMER
        lw s3, 0(s2)
        lw t5, 0(t0)
        lw t6, 0(t4)
        beqz s3, timer_sleep
timer_loop:
        addi s3, s3, -1
        bnez s3, timer_loop
        lw s4, 0(t0)
        lw s5, 0(t4)
        j timer_store
timer_sleep:
        wfi
        lw s4, 0(t0)
        lw s5, 0(t4)
timer_store:
        sw t5, 4(s2)
        sw t6, 8(s2)
        sw s4, 12(s2)
        sw s5, 16(s2)
        j work_done

# LOOP BODY
        .align 4
body:
        lw t1, 4(s2)
        add a0, a0, t1
        mul t2, a0, a1
        xor a1, a1, t2
        slli t3, a0, 3
        sub a0, t3, a0
        sw a0, 4(s2)
        addi s3, s3, -1
        bnez s3, body
        ret

        .include "check.S"
