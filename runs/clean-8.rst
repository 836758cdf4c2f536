#######
clean-8
#######

``make signoff`` in a fresh clone of ``8194270`` with an empty build folder and
an empty environment, eight threads and twelve for routing, on the 15-core
machine. Against clean-7 it changes the RTL and one flow step:

- The row and data of the data lanes and instruction banks are selected by
  copies without reset (``host_select_q``, ``imem_first_q`` with the slave's
  ``valid_copy_q``), so a core reset in the port cycle of a host write clears
  only chip select and write enable (DR-35).
- The global-route stage repairs timing again after every legalization. In
  clean-7 a 170 um move inside the default reach had taken setup from -0.28 to
  -0.92 ns.

The checkout was moved to ``bdc72a4``, ``f3404df`` and ``93e4e9b`` during
detailed routing; those change only the ECO stage and documents. The GDS was
written 3 h 0 min after the start (04:38 to 07:39) and the base's sign-off
ended at 3 h 13 min. The ECO part of the run was still going when this record
was written.

Results
=======

::

   SIGNOFF FAIL railhead (not signed off): 21 passed; failed: record; open: routing,
   antenna, drc, lvs, slack, clocks, electrical
   fail setup/func/ss_100C_1v60 -0.96327 ns (at least 0), u_operand.w1_data_q[6]$_DFF_P_/Q to
        u_periph_master.g_slot[2].u_slot_gate.u_cell/GATE; 65 of 9180 endpoints miss, by 20.03 ns in all
   fail slew/func/tt_025C_1v80 585.31 ps (at most 150), u_lsu.host_rdata[16]$_DFF_P_/CLK; 8 of 4321 pins over
   fail excepted_endpoints 4261, recorded as 4293 (within 0.02)

The record failed only against clean-7's record, whose RTL had 14 fewer
flops. ``signoff run signoff/railhead.toml -D work=<clean-8's build> --record``
then wrote ``runs/signoff.csv`` from this build and ended SIGNOFF OPEN with 22
passed and the same seven open.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - clean-7
     - clean-8
   * - Setup at ss after the global-route repair (flow)
     - -0.92 ns
     - +0.02 ns
   * - Setup at ss before the routed repair (flow, extracted)
     - not read
     - -0.831 ns
   * - Setup at ss, sign-off
     - -0.756 ns on 30 endpoints
     - -0.963 ns on 65 endpoints (20.03 ns in all)
   * - Hold at ff / tt / ss
     - +0.047 / +0.141 / +0.341 ns
     - +0.055 / +0.131 / +0.300 ns
   * - Port registers from the mean at ss, core / fabric
     - 0.30 ns
     - 0.33 / 0.34 ns
   * - Clock pins over 150 ps at tt
     - 1 (154 ps)
     - 8 (585 ps)
   * - First global route's overflow (its log)
     - 260
     - 698
   * - Router violations after 10 / 20 / 30 / 40 rounds
     - 1,772 / 1,122 / 1,188 / 999
     - 1,722 / 1,071 / 926 / 799
   * - Router check
     - 944
     - 774 (338 met1 shorts)
   * - DRC
     - 233
     - 179
   * - LVS
     - 59 shorts
     - 57 shorts, and 191 wires touching the inner met1 of an instruction bank
   * - Antennas
     - 144 nets
     - 137 nets
   * - Slew / capacitance misses at ss
     - 415 / 26
     - 389 / 19
   * - Power, workload at tt; worst static drop
     - 86.0 mW; 0.81%
     - 85.2 mW; 0.80% (VDD, register-file copy B)
   * - Cell area
     - 369,813 um2
     - 368,650 um2

equiv, rtl, structure, crossings, constrained, gatesim, coverage, mutants,
goals and IR pass. The project's checks all pass (scan shift, x propagation,
macro pins, clocks, cells and the new SRAM pin check), and the hand-off views
read back with 0 of 74 checks failed.

Diagnosis
=========

- Setup. The repair after global routing now ends above zero, but the routed
  database is 0.85 ns slower than that estimate before the routed repair
  (-0.831 ns), and the routed repair only sizes cells. The worst path again
  ends on the enable of a clock gate (``g_slot[2].u_slot_gate.u_cell``),
  whose clock arrives ahead of its registers.
- Clock slew. ``clknet_1_0__leaf_u_lsu.lane_clk`` (a clkbuf_16 into eight
  of the read-data registers ``u_lsu.host_rdata``) has its pins within 175 x
  156 um but 1,765 um of wire: the net was routed the long way, as DR-34
  describes for the ECO's nets. In the final database 11 nets have wires over
  three times their pin box plus 300 um, this one and
  ``clk_core_trunk_317353`` (2,467 um for 463 um) among them, and 106 have
  guides that long.
- LVS. The 191 faults lie at x = 1,343 um, 93 um inside the east end of
  the instruction bank ``u_fetch.u_imem.u_bank1`` (x 753 to 1,436 um): the
  net of its pin ``addr0[0]`` (``net10451``) leaves the pin on met4 and runs
  on met3, met1 and met2 over the bank's obstruction, which the router left
  as violations with the bank and its supply ring; the router check also
  reports met3 and met4 shorts of ``clk_core_trunk_417354`` and ``d_pc[2]``
  with the bank there.

Not run: a rerun of any stage. The fixes for the long clock net (box guides
for base nets as a final scripted stage, as eco-6 did for the ECO's nets) and
the gap between the global-route estimate and the routed timing are the next
work.
