        .equ CYCLE, 0x3000
        .equ INSTRET, 0x3004
        .equ THREAD_ID, 0x3008
        .equ OPERANDS, 0x2000
        .equ MEMORY, 0x2800
        .equ BRANCHES, 0x2900
        .equ MISC, 0x2A00
        .equ TRAPDATA, 0x2B00
        .equ DUMP, 0x2C00
        .equ PRODUCTS, 0x2D00
        .equ PRODUCT_RESULTS, 0x2000
        .equ TIMES, 0x2D80              # 16 bytes a thread

        .org 0x000
# ARITHMETIC, THREADS 0 TO 3
operate:
        li t0, THREAD_ID
        lw s0, 0(t0)
        slli s1, s0, 9
        li t0, OPERANDS
        add s1, s1, t0
        addi s2, s1, 0x20
        li s3, 3
operate_loop:
        lw a0, 0(s1)
        lw a1, 4(s1)
        add t0, a0, a1
        sw t0, 0(s2)
        sub t0, a0, a1
        sw t0, 4(s2)
        sll t0, a0, a1
        sw t0, 8(s2)
        slt t0, a0, a1
        sw t0, 12(s2)
        sltu t0, a0, a1
        sw t0, 16(s2)
        xor t0, a0, a1
        sw t0, 20(s2)
        srl t0, a0, a1
        sw t0, 24(s2)
        sra t0, a0, a1
        sw t0, 28(s2)
        or t0, a0, a1
        sw t0, 32(s2)
        and t0, a0, a1
        sw t0, 36(s2)
        addi t0, a0, -2048
        sw t0, 40(s2)
        slti t0, a0, -1
        sw t0, 44(s2)
        sltiu t0, a0, -1
        sw t0, 48(s2)
        xori t0, a0, -1
        sw t0, 52(s2)
        ori t0, a0, 0x7F0
        sw t0, 56(s2)
        andi t0, a0, -16
        sw t0, 60(s2)
        slli t0, a0, 31
        sw t0, 64(s2)
        srli t0, a0, 1
        sw t0, 68(s2)
        srai t0, a0, 4
        sw t0, 72(s2)
        mul t0, a0, a1
        sw t0, 76(s2)
        mulh t0, a0, a1
        sw t0, 80(s2)
        mulhsu t0, a0, a1
        sw t0, 84(s2)
        mulhu t0, a0, a1
        mul t1, t0, a1
        add t1, t1, t0
        sw t0, 88(s2)
        sw t1, 92(s2)
        div t0, a0, a1
        sw t0, 96(s2)
        divu t0, a0, a1
        sw t0, 100(s2)
        rem t0, a0, a1
        sw t0, 104(s2)
        remu t0, a0, a1
        addi t0, t0, 3
        sw t0, 108(s2)
        addi s1, s1, 8
        addi s2, s2, 112
        addi s3, s3, -1
        bnez s3, operate_loop
operate_done:
        wfi
        j operate_done

# LOADS AND STORES, THREAD 4
memory:
        li s0, MEMORY
        li t0, 0x80FF7F01
        sw t0, 0(s0)
        lb t1, 0(s0)
        sw t1, 0x10(s0)
        lb t1, 1(s0)
        sw t1, 0x14(s0)
        lb t1, 2(s0)
        sw t1, 0x18(s0)
        lb t1, 3(s0)
        sw t1, 0x1C(s0)
        lbu t1, 2(s0)
        sw t1, 0x20(s0)
        lbu t1, 3(s0)
        sw t1, 0x24(s0)
        lh t1, 0(s0)
        sw t1, 0x28(s0)
        lh t1, 2(s0)
        sw t1, 0x2C(s0)
        lhu t1, 2(s0)
        sw t1, 0x30(s0)
        lhu t1, 0(s0)
        sw t1, 0x34(s0)
        sw zero, 4(s0)
        li t2, 0x1A5
        sb t2, 4(s0)
        addi t2, t2, 1
        sb t2, 5(s0)
        addi t2, t2, 1
        sb t2, 6(s0)
        addi t2, t2, 1
        sb t2, 7(s0)
        lw t1, 4(s0)
        sw t1, 0x38(s0)
        sw zero, 8(s0)
        li t2, 0xFEDC1234
        sh t2, 10(s0)
        lw t1, 8(s0)
        sw t1, 0x3C(s0)
        sh t2, 8(s0)
        lw t1, 8(s0)
        addi t1, t1, 1
        sw t1, 0x40(s0)
        addi s1, s0, 0x80
        li t2, 0x600D
        sw t2, -4(s1)
        lw t3, -4(s1)
        slli t3, t3, 4
        sw t3, 0x44(s0)
        li t2, 0x12345678
        lw x0, 0(s0)
        addi x0, t2, 1
        sw x0, 0x48(s0)
        lw t4, 0(s0)
        lw t5, 4(s0)
        add t6, t4, t5
        lw t4, 8(s0)
        xor t6, t6, t4
        sw t6, 0x4C(s0)
memory_done:
        wfi
        j memory_done

# BRANCHES AND JUMPS, THREAD 5
branches:
        li s0, BRANCHES
        li s1, 0
        li a0, -1
        li a1, 1
        li a2, 0x80000000
        li a3, 0x7FFFFFFF
        slli s1, s1, 1
        beq a0, a0, b01
        j b01n
b01:    ori s1, s1, 1
b01n:   slli s1, s1, 1
        beq a0, a1, b02
        j b02n
b02:    ori s1, s1, 1
b02n:   slli s1, s1, 1
        bne a0, a1, b03
        j b03n
b03:    ori s1, s1, 1
b03n:   slli s1, s1, 1
        bne a1, a1, b04
        j b04n
b04:    ori s1, s1, 1
b04n:   slli s1, s1, 1
        blt a0, a1, b05
        j b05n
b05:    ori s1, s1, 1
b05n:   slli s1, s1, 1
        blt a1, a0, b06
        j b06n
b06:    ori s1, s1, 1
b06n:   slli s1, s1, 1
        blt a2, a3, b07
        j b07n
b07:    ori s1, s1, 1
b07n:   slli s1, s1, 1
        bge a1, a0, b08
        j b08n
b08:    ori s1, s1, 1
b08n:   slli s1, s1, 1
        bge a2, a3, b09
        j b09n
b09:    ori s1, s1, 1
b09n:   slli s1, s1, 1
        bge a1, a1, b10
        j b10n
b10:    ori s1, s1, 1
b10n:   slli s1, s1, 1
        bltu a1, a0, b11
        j b11n
b11:    ori s1, s1, 1
b11n:   slli s1, s1, 1
        bltu a0, a1, b12
        j b12n
b12:    ori s1, s1, 1
b12n:   slli s1, s1, 1
        bltu a3, a2, b13
        j b13n
b13:    ori s1, s1, 1
b13n:   slli s1, s1, 1
        bgeu a0, a1, b14
        j b14n
b14:    ori s1, s1, 1
b14n:   slli s1, s1, 1
        bgeu a1, a0, b15
        j b15n
b15:    ori s1, s1, 1
b15n:   slli s1, s1, 1
        bgeu a2, a2, b16
        j b16n
b16:    ori s1, s1, 1
b16n:   sw s1, 0(s0)
        li t0, 5
        li t1, 0
count_loop:
        addi t1, t1, 3
        addi t0, t0, -1
        bnez t0, count_loop
        sw t1, 4(s0)
        jal ra, link_target
link_return:
        sw ra, 8(s0)
        la t0, odd_target + 1
        jalr t2, t0, 0
odd_return:
        sw t2, 12(s0)
        la t0, offset_target + 8
        jalr t3, -8(t0)
offset_return:
        sw t3, 16(s0)
        call subroutine
        sw a5, 24(s0)
        auipc t4, 0
auipc_here:
        sw t4, 28(s0)
        auipc t4, 0x12345
        sw t4, 32(s0)
        jal zero, branches_done
        sw zero, 0(s0)
link_target:
        sw ra, 36(s0)
        j link_return
odd_target:
        li t5, 0x0DD
        sw t5, 40(s0)
        j odd_return
offset_target:
        li t5, 0x0FF
        sw t5, 44(s0)
        j offset_return
subroutine:
        li a5, 0x5AB
        sw ra, 20(s0)
        ret
branches_done:
        wfi
        j branches_done

# REMAINING BASE INSTRUCTIONS AND ECALL, THREAD 6
misc:
        li s0, MISC
        lui t0, 0xFFFFF
        sw t0, 0(s0)
        lui t0, 0x00001
        addi t0, t0, -1
        sw t0, 4(s0)
        lui x0, 0x12345
        sw x0, 8(s0)
        fence
        fence.i
        li t0, THREAD_ID
        lw t1, 0(t0)
        sw t1, 12(s0)
        li t0, CYCLE
        lw t1, 0(t0)
        lw t2, 0(t0)
        sub t3, t2, t1
        sw t3, 16(s0)
        li t0, INSTRET
        lw t1, 0(t0)
        nop
        lw t2, 0(t0)
        sub t3, t2, t1
        sw t3, 20(s0)
        li t1, 0x1234
        slli t2, t1, 20
        srai t2, t2, 20
        sw t2, 24(s0)
        li t3, 0x7E
misc_ecall:
        ecall
        sw t3, 28(s0)
        j misc

# TRAP ENTRIES, THREAD 7
trap_zero:
        li a0, 0x11
        .word 0x00000000
        li a0, 0x12
trap_csr:
        .word 0x30001073
trap_mret:
        .word 0x30200073
trap_funct7:
        .word 0x40001033
trap_shamt:
        .word 0x02051513
trap_ld:
        .word 0x0005B503
trap_compressed:
        .word 0x00000001
trap_ebreak:
        ebreak
trap_branch:
        li s0, TRAPDATA
        bne zero, zero, . + 6
        li a2, 0x2222
        sw a2, 0(s0)
trap_branch_taken:
        beq zero, zero, . + 6
        sw zero, 0(s0)
trap_jal:
        li a3, 0x3333
trap_jal_at:
        jal a3, . + 10
        li a3, 0
trap_jalr:
        la t0, trap_jalr_target + 2
        li a6, 0x6666
trap_jalr_at:
        jalr a6, t0, 0
trap_jalr_target:
        nop
        nop
trap_load_misaligned:
        li s0, TRAPDATA
        li a4, 0x4444
        li a5, 0x5555
        sw a5, 4(s0)
        lw a4, 2(s0)
        sw zero, 4(s0)
        sw zero, 8(s0)
trap_half_misaligned:
        li s0, TRAPDATA
        lh a4, 1(s0)
trap_store_misaligned:
        li s0, TRAPDATA
        li a5, 0x7777
        sh a5, 5(s0)
        sw zero, 4(s0)
trap_load_zero:
        li a1, 0x1111
        lw a1, 0(zero)
trap_load_counter_half:
        li t0, CYCLE
        lh a1, 0(t0)
trap_load_counter_hole:
        li t0, CYCLE
        lw a1, 12(t0)
trap_load_gap:
        li t0, 0x7FFFFFFC
        lw a1, 0(t0)
trap_store_counter:
        li t0, CYCLE
        li a5, 0x99
        sw a5, 0(t0)
trap_store_code:
        li t0, 0x100
        sw a5, 0(t0)
# Floating-point loads and stores are illegal, and the store behind each must not happen.
trap_float_load:
        li t1, TRAPDATA
        li t2, 0x7777
        .word 0x00002007
        sw t2, 12(t1)
trap_float_store:
        li t1, TRAPDATA
        li t2, 0x8888
        .word 0x00002027
        sw t2, 16(t1)
trap_dump:
        li t0, DUMP
        sw a1, 0(t0)
        sw a3, 4(t0)
        sw a4, 8(t0)
        sw a6, 12(t0)
        sw a0, 16(t0)
trap_dump_sleep:
        wfi
        j trap_dump_sleep

# PRODUCTS OF LARGE OPERANDS, BOTH ORDERS
products:
        li s1, PRODUCTS
        li s2, PRODUCT_RESULTS
        lw s3, 0(s1)
        addi s1, s1, 4
products_loop:
        lw a0, 0(s1)
        lw a1, 4(s1)
        mul t0, a0, a1
        sw t0, 0(s2)
        mulh t0, a0, a1
        sw t0, 4(s2)
        mulhsu t0, a0, a1
        sw t0, 8(s2)
        mulhu t0, a0, a1
        sw t0, 12(s2)
        mul t0, a1, a0
        sw t0, 16(s2)
        mulh t0, a1, a0
        sw t0, 20(s2)
        mulhsu t0, a1, a0
        sw t0, 24(s2)
        mulhu t0, a1, a0
        sw t0, 28(s2)
        addi s1, s1, 8
        addi s2, s2, 32
        addi s3, s3, -1
        bnez s3, products_loop

# ONE THREAD ALONE, BLOCKS OF ONE ISSUE CLASS
# Each block is 28 words, so all four start at the same place in the banks.
timing:
        li t0, THREAD_ID
        lw s2, 0(t0)
        slli s2, s2, 4
        li t0, TIMES
        add s2, s2, t0
        li t6, CYCLE
        li a0, 0
timing_addi:
        lw t0, 0(t6)
        addi a0, a0, 1
        addi a0, a0, 1
        addi a0, a0, 1
        addi a0, a0, 1
        addi a0, a0, 1
        addi a0, a0, 1
        addi a0, a0, 1
        addi a0, a0, 1
        addi a0, a0, 1
        addi a0, a0, 1
        addi a0, a0, 1
        addi a0, a0, 1
        addi a0, a0, 1
        addi a0, a0, 1
        addi a0, a0, 1
        addi a0, a0, 1
        addi a0, a0, 1
        addi a0, a0, 1
        addi a0, a0, 1
        addi a0, a0, 1
        addi a0, a0, 1
        addi a0, a0, 1
        addi a0, a0, 1
        addi a0, a0, 1
        lw t1, 0(t6)
        sub t1, t1, t0
        sw t1, 0(s2)
timing_lui:
        lw t0, 0(t6)
        lui a0, 0x12345
        lui a0, 0x12345
        lui a0, 0x12345
        lui a0, 0x12345
        lui a0, 0x12345
        lui a0, 0x12345
        lui a0, 0x12345
        lui a0, 0x12345
        lui a0, 0x12345
        lui a0, 0x12345
        lui a0, 0x12345
        lui a0, 0x12345
        lui a0, 0x12345
        lui a0, 0x12345
        lui a0, 0x12345
        lui a0, 0x12345
        lui a0, 0x12345
        lui a0, 0x12345
        lui a0, 0x12345
        lui a0, 0x12345
        lui a0, 0x12345
        lui a0, 0x12345
        lui a0, 0x12345
        lui a0, 0x12345
        lw t1, 0(t6)
        sub t1, t1, t0
        sw t1, 4(s2)
timing_auipc:
        lw t0, 0(t6)
        auipc a0, 0x54321
        auipc a0, 0x54321
        auipc a0, 0x54321
        auipc a0, 0x54321
        auipc a0, 0x54321
        auipc a0, 0x54321
        auipc a0, 0x54321
        auipc a0, 0x54321
        auipc a0, 0x54321
        auipc a0, 0x54321
        auipc a0, 0x54321
        auipc a0, 0x54321
        auipc a0, 0x54321
        auipc a0, 0x54321
        auipc a0, 0x54321
        auipc a0, 0x54321
        auipc a0, 0x54321
        auipc a0, 0x54321
        auipc a0, 0x54321
        auipc a0, 0x54321
        auipc a0, 0x54321
        auipc a0, 0x54321
        auipc a0, 0x54321
        auipc a0, 0x54321
        lw t1, 0(t6)
        sub t1, t1, t0
        sw t1, 8(s2)
timing_shift:
        lw t0, 0(t6)
        srai a0, a0, 1
        sub a0, t0, a0
        sra a0, a0, s2
        srai a0, a0, 1
        sub a0, t0, a0
        sra a0, a0, s2
        srai a0, a0, 1
        sub a0, t0, a0
        sra a0, a0, s2
        srai a0, a0, 1
        sub a0, t0, a0
        sra a0, a0, s2
        srai a0, a0, 1
        sub a0, t0, a0
        sra a0, a0, s2
        srai a0, a0, 1
        sub a0, t0, a0
        sra a0, a0, s2
        srai a0, a0, 1
        sub a0, t0, a0
        sra a0, a0, s2
        srai a0, a0, 1
        sub a0, t0, a0
        sra a0, a0, s2
        lw t1, 0(t6)
        sub t1, t1, t0
        sw t1, 12(s2)
        j trap_dump_sleep

        .include "check.S"
