########
capbuf-1
########

Buffers on SRAM outputs in the routed repair, against the capacitance misses
(repair-3: 26 pins at ss, up to 248 fF on the register file's read data
against the SRAMs' 27.56 fF). Run on a copy of repair-3's build folder, on four
threads, with ``flow/scripts/routed_repair.tcl`` of commit ``8a69414`` and one
addition (not committed): before the setup and hold repair, each SRAM output
whose extracted load at either corner was over 70% of 27.56 fF got a buf_4
11 um in front of its pin, driving the rest of the net. Then the flow's ECO
detailed route (``eco_route.tcl``) and, in sessions of their own, extraction
and a timing report of slow and fast.

Result
======

- 59 outputs were buffered. The setup repair that followed ended at -0.427 ns
  with 5 endpoints in the flow's view (repair-3's: -0.538 ns, 91), and the
  hold repair added 56 buffers (repair-3's: 6).
- The ECO detailed route ended at 1,215 violations (repair-3's 1,350).
- Extracted, after the route: setup -2.176 ns at slow (repair-3's repaired
  database, same script: -0.548 ns), hold +0.119 / +0.050 ns, capacitance
  misses 8 at slow and 4 at fast (26 and 25), slew misses 434 at slow (319).
- The worst path runs through ``place17053`` (buf_2), whose net gained a hold
  buffer among its loads in both runs; repair-3's route gave it 202 um of wire,
  this one 2,655 um (0.55 pF, 4.2 ns of slew), in the hub's east column.

Outcome
=======

The buffers cut the capacitance misses at slow from 26 to 8 and helped setup
before the route, but the reroute of the changed nets detoured one of them by
2.4 mm and cost 1.6 ns. Not kept, and not in the flow. No sign-off ran on it.
