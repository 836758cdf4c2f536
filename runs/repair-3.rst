########
repair-3
########

``make signoff`` on commit ``d08c0c5`` in clean-2's build folder. The stamps
of every stage up to routing matched their inputs' content, so only the repair
stage and what follows ran again, on clean-2's routed database: ten more router
iterations (more-1), the routed repair with setup mended by sizing (repair-2),
the antenna diodes (diodes-2), finish, GDS, the whole sign-off in both modes
and the project's own checks, on ten threads for routing. ``runs/signoff.csv``
is recorded from it.

Attempts
========

The first attempt, on commit ``f723ebc``, gave the routed repair a hold margin
of 0.15 ns, against the misses at tt that the flow does not time (repair-2:
-0.053 ns at tt with +0.045 ns at ff). The hold repair inserted 572 buffers and
still ended at 0.053 ns on scan paths, and the legalization after it failed::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Repaired cells: 578 added, 107 resized, 0 removed
   [WARNING DPL-0011] Padding check failed (1).
   [ERROR DPL-0033] detailed placement checks failed.

The margin was taken out (``d08c0c5``) and the stage ran again from its start.

Repair stage
============

Router violations at the end of each step, from the stage's log:

.. list-table::
   :header-rows: 1

   * - Step
     - Violations
   * - routing stage, ten iterations (clean-2)
     - 2,342
   * - ten more on the routed database
     - 1,277
   * - routed repair (54 cells added, 6 of them hold buffers, 107 resized; 319
       nets routed again, once more after DRT-1231 at the same reset pin as in
       repair-2)
     - 1,350
   * - diodes (611 on 501 nets, 153 pins left that would need more than four)
     - 1,238

Each step repeated the copies' figures of repair-2 and diodes-2 exactly, on ten
threads where they had run on four and ten. Which 48 cells the routed repair
added besides its hold buffers was not read.

Sign-off
========

::

   SIGNOFF FAIL railhead (not signed off): 21 passed; failed: record; open: routing,
   antenna, drc, lvs, slack, clocks, electrical
   fail nets: 175 nets break an antenna rule
   fail setup/func/ss_100C_1v60: -0.44511 ns, u_fetch.d_thread[0]$_SDFF_PP1_/Q to
        u_decode.o_control[11]$_DFF_P_/D; 41 of 9139 endpoints miss, by 7.675 ns in all
   fail hold/func/tt_025C_1v80: -0.066569 ns, hs_htrans[1] to u_host_slave.state_q[1]$_DFF_PN0_/D;
        3 of 8950 endpoints miss
   fail port_skew/func/ss_100C_1v60/clk_fabric: 0.85268 ns (at most 0.6); 42 of 206 port registers over
   fail slew/func/ss_100C_1v60: 428 pins over; worst clk_fabric_trunk_buffer_317985/A 1.883 ns
   fail shorts: 295 shorts (router check)     LVS: 70 shorts     DRC: 255
   fail record: setup_slack_ns -0.44511, recorded as -0.8776

The record then failed only because ``runs/signoff.csv`` held clean-2's
figures; ``signoff run signoff/railhead.toml --record`` on the same database
wrote repair-3's.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-2
     - repair-3
   * - Setup at ss (ns, endpoints, total)
     - -0.878 (62, -22.1)
     - -0.445 (41, -7.7)
   * - Hold at ss / tt / ff (ns)
     - -0.046 / -0.123 / +0.028
     - +0.037 / -0.067 / +0.046
   * - Antenna nets
     - 659
     - 175
   * - Router violations (sign-off's count) / net shorts
     - 1,215 / 285
     - 1,173 / 295
   * - DRC deck / LVS shorts
     - 294 / 73
     - 255 / 70
   * - Slew / capacitance misses at ss
     - 392 / 23
     - 428 / 26
   * - Port registers from the mean, clk_core / clk_fabric (ns)
     - 0.44 / 0.84
     - 0.45 / 0.85
   * - Clock pin slew at tt
     - 213 ps on 10 pins
     - 213 ps on 10 pins
   * - Power, IR drop
     - 82.58 mW, 0.77%
     - 82.59 mW, 0.77%

The project's own checks of ``make signoff`` pass: scan shift (eight chains
flushed), the four-state run, macro pins (486 of 486 input nets wired), clock
tree and cell count.

The clk_fabric port skew was read in repair-2's extracted timing: the trunk net
``clk_fabric_trunk_317976`` carries 0.91 pF from its buffer at x 990 um to the
next trunk buffer and to two clock gates that the tree step moved up,
``u_host_slave.u_rdata_gate`` 0.9 mm and ``u_periph_master.u_address_gate``
1.8 mm away. With 1.25 ns of slew at ss the gates take 0.86 and 1.47 ns, so the
host slave's read-data registers are clocked about 0.6 ns ahead of the
peripheral master's address registers. The same net gives the worst slew miss.

Not checked here: the stages up to routing were not run again (clean-2's
databases, from a fresh clone on ``5813f4e``, whose routing inputs are those of
this commit).

After this run, a comment in the routing section of ``flow/config.mk`` was
corrected (it still said that no antenna is repaired). That section is an input
of the routing stage, so ``make`` on the later commit routes again; nothing
else in the flow differs from ``d08c0c5``.
