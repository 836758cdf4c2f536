######
cts-29
######

cts-28 with no twin for the tree's first buffer either. Same copy of clean-4's
placement. Not kept.

The climb stopped one net lower: the first buffer's net carried the twins of
the level below across the core instead (``clknet_0_clk_core_root``, 0.70 ns at
ss). From the tree stage's database with placement parasitics at ss: 20 clock
nets over 0.20 ns, clk_core mean 5.93 ns and spread 0.50 ns, clk_fabric spread
0.29 ns, SRAMs 0.45 ns or more ahead of their capture flops, 66 hold buffers
after the tree. The routing stage's first global route left 303 overflow
(cts-26 273) and -3.86 / -0.54 ns of setup and hold slack before its repair,
which was stopped.
