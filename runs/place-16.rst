########
place-16
########

Trials against the instruction band mouth's overflow in ``make congestion``
(4 in place-14's flow, the target is none). Each trial was synthesized from
clean-2's netlist, placed and routed globally by ``make congestion`` and timed
by ``make place-report`` in copies of the checkout at commit ``b92d9c2``, two
copies side by side on two threads each. Placement on two threads repeated the
eight-thread flow bit for bit (wire length 3,074,391 um, same slack). None of
the trials went into the flow, and the target is still missed.

Cause
=====

Three of the four overflowing gcells are vertical edges from the gcell row at
572.7 to 579.6 um into the row above, east of the north-east bank:

* x 1,428.3 um lies inside the bank (capacity 0, one net).
* x 1,435.2 um loses four tracks to the bank's east edge at 1,436.12 um
  (15 of 16 used after the overflow).
* x 1,442.1 um is clear but full (19 of 20).

The fourth is horizontal, in the band's last column (x 1,421.4 um, 19 of 20).
The router cuts vertical capacity only from a macro's first gcell row upward,
so the north banks' bottom edge at 577.86 um costs horizontal tracks in the
band (18 in that row against 22 or 23) and not the vertical edges that
overflow. That idea of clean-2's record is therefore not the cause.

The region around the corner runs at about 95% of its tracks. In the guides of
place-14's global route, the hub columns at x 1,442 to 1,504 um carry 17 to 18
of 19 vertical tracks in every row from 579.6 to 628 um, and the band's last
six columns carry 17 to 23 tracks a row over its whole height. The met4 straps
at x 1,450.46 and 1,477.66 um cut two columns near the corner to about 12.
398 nets cross the mouth: 164 run between the band and the hub north of it,
255 are driven by buffers, 23 are buffer or inverter nets whose input crosses
the mouth as well, and 7 are scan links. After detailed placement 49 buffers
stand in the 10 um strip along the bank's keep-out (x 1,446 to 1,456 um), 28
after global placement.

Trials
======

Slack is the placed worst setup slack at ss. Hold was +0.13 to +0.16 ns in
every trial.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change and reason
     - Band mouth overflow
     - Total overflow
     - Slack clk_core / clk_fabric (ns)
   * - place-14 flow
     - none
     - 4
     - 61
     - +1.07 / +5.21
   * - T1
     - east banks 0.92 um west onto the gcell boundary (gap 39.1 um), for the
       four tracks lost at x 1,435.2 um
     - 14
     - 93
     - +0.84 / +5.12
   * - T2
     - north banks' pin edge down to 571.90 um on the mirrored 6.9k rule
       (ring 26.1 um)
     - 164
     - 1,975
     - +0.47 / +6.01
   * - T3
     - band mouth cap over the whole height 449.30 to 577.86 um, since the cap
       stopped at the keep-outs and left the north corner strip at 55%
     - 15
     - 90
     - +1.08 / +5.17
   * - T4
     - outline one row taller (die 3,519.92 x 1,028.16 um), north banks'
       bottom edge at 578.80 um, ring 21.9 um
     - 40
     - 126
     - +0.93 / +5.06
   * - N1
     - arbiter density 45 to 44, far from the mouth, as a noise check
     - 22
     - 98
     - +0.82 / +5.35
   * - N2
     - data band density 45 to 44, as a noise check
     - 10
     - 117
     - +0.83 / +5.15

In T2 the narrower band raised the nets across the mouth from 398 to 509, and
the router detoured them over the macros.

Global route alone was also run on fixed placements, with the macros moved in
the placed database and five route seeds. On place-14's placement the mouth
read 4, 4, 3, 3 and 5 as it stands, 4 to 8 with T1's east edge, and 1 to 5
with the north banks 0.94 um higher (on N1's and N2's placements 16 to 19 and
9 to 11, against 22 to 26 and 10 to 16). That position leaves a ring of
19.22 um, which the plan does not allow without a taller outline, and on its
own full placement (T4) the mouth read 40.

Outcome
=======

The flow is unchanged. Changes far from the mouth move its overflow from 4 to
22, and route seeds move it by about two, so one ``make congestion`` figure
cannot judge a change at the corner. The mouth is limited by the traffic
through it. Cutting that demand by 5 to 10% is the next step: the 23 nets that
cross twice, the west banks' address and control nets (which could run through
the north ring and the column gap), and the scan links.

Not checked: the floorplan check ran only on T3 and T4 (both pass); no trial
went through the clock tree, routing or early sign-off; the route-only trials
kept the moved macros' grid vias where they were.
