######
cts-30
######

cts-29 with the first buffer's net split behind two new clkbuf_16 when it is
over the limit, since every register of the clock passes that net and a level
there keeps the balance. Same copy of clean-4's placement. Not kept.

The split went in round after round, each time one level more for the whole
clock, and clk_core's mean latency rose to 7.63 ns at ss (5.94 in cts-28), with
115 hold buffers after the tree. The worst clock net fell to 0.42 ns
(``clknet_0_clk_fabric_root``), and 20 nets stayed over 0.20 ns. The global route
was not run.

The tree stays at cts-26. The upper nets need a level placed once, at the
builder's own top, which the step does not do yet.
