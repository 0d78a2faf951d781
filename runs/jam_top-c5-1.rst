Change C5: the trunk held to its lines, the shift clock's two branches alike
============================================================================

Flow commits ``81a072d`` (the router's net bounds through the hooks) and
``d60de7b`` (the top's clock scripts). Only the top's clock stage and what
follows it changed. The RTL, the constraints, the lane and the top's
floorplan and placement are those of change C4: the lane's routed DEF is
byte for byte that of C4 (md5 ``7859869a``), and so is the top's placed
database. Two layouts of the top were built and read; the second is the one
signed off.

Why
---

On the C4 layout (``c902f66``) two targets that C3 had already missed came
out worse, with the clock-entry repairs of C4 in place:

* core_clk insertion 635.7 ps at SS (C3 618.3 ps), every gate's trunk
  arrival 4 to 15 ps later than on C3 and the top's registers 204 ps behind
  their gate (C3 192 ps);
* flat shift-mode hold -39.3 ps at SS on 139 ends and -86.0 ps at FF on
  1,481 ends (C3 -31.1 and -61.8 ps).

Causes found on the C4 layout:

* One trunk buffer (``BUFx24``) at the root drove the three arms of the
  H-tree as one net of three branches. The router's length bound counted
  the sum of the branches, so it let the west arm run from the root north to
  y 226 um, west along it and back down to the centre line (85.0 um of M7
  against 63.0), within the sum. The west pair's buffer took its edge 13.7 ps
  after the east one's, and lanes 0, 1, 4 and 5 came 20 ps after lanes 2, 3,
  6 and 7 at their gates (446 to 450 against 426 ps).
* The same root stage took 49.0 ps (40.6 fF), against 30 to 33 ps for every
  other trunk stage, and the entry select's net drove ``clk_ctl_entry`` as
  well as the trunk (+2 ps against C3 at the first trunk buffer).
* The latest sinks of core_clk were the registers of a few register stores
  whose registers spread over 110 um (the statistics counters: 43 registers
  over some 30 by 83 um), each behind one gate and a tree of its own.
* In the shift mode the core select's scan input hung on one 370 um wire
  from the scan clock's root buffer. Its delay, mostly wire, kept most of
  its SS value at FF (180 ps at SS, 143 ps at FF), while the port selects'
  branch, a tree of cells, sped up by a third; at FF the lanes' port
  registers came 126 ps before their core registers, against about 60 ps at
  SS, and every lane's crossing from port to core registers missed hold.

Comparing the C4 layout with a build of the C3 commit (``e081740``, made
for this comparison) stage by stage: the spine reached the root 6.3 ps later
on C4 (the entry select 9 um further south, a jog on the last spine net),
and the root stage and the west arm gave the rest.

What changed
------------

* The trunk's root is three trunk buffers (``BUFx12f``) side by side on the
  spine's last net, one for each arm: west, east and the top gate's ninth
  branch. Every trunk net now has one driver and one load, and its length
  bound (a tenth over the straight distance) is the arm's own.
* scan_clk's branch to the core select is repeated like the trunk: three
  ``BUFx12f`` stages on the trunk's layers and rules, from the scan clock's
  root buffer at its pin to the select's pad.
* A register store whose registers span more than 80 um (width plus
  height; ``store_span``) gets a copy of its gate for each half, with the
  original's clock, enable and test enable, placed at the half's registers.
  67 gates got 87 copies: 64 statistics counters' stores, two delay slots'
  and one of the register block's.
* The port selects' shift branch aims ``scan_ports_lag`` (30 ps) behind the
  core leaves' estimate. On layout a, with no lag, the port registers came
  43 to 51 ps before the core registers at SS once routed: the lanes'
  crossings from port to core registers missed hold by 29 to 39 ps, those
  from core to port registers met it by 14 to 20 ps.
* The router's net bounds (layers, greatest length) are given through the
  flow's hooks, so that the trunk script keeps to OpenROAD's commands.

Layouts
-------

.. list-table:: Top, SS unless noted (clock report and flat timing)
   :header-rows: 1

   * - layout
     - trunk at the gates
     - core_clk insertion
     - core_clk skew, SS / FF
     - flat shift hold, SS / FF
   * - a: three root buffers, repeated scan branch
     - 408.7 to 427.1 ps
     - 636.4 ps
     - 81.3 / 111.2 ps (FF over 100)
     - -38.9 / -71.1 ps
   * - b: as a, store copies beyond 80 um, port branch 30 ps later
     - 406.9 to 420.3 ps
     - 611.6 ps
     - 59.9 / 88.1 ps
     - -26.7 / -45.1 ps

In layout a every gate came 4 to 22 ps earlier than on C4, and the west arm
ran on M6 within 13 um of its line (y 183 to 191 um against the centre line
at 196; 118.3 um routed against 102.5 um straight and a bound of 112.8 um,
which the router keeps as far as it can). The latest sink was then
one statistics counter's store (``u_stats.g_lane[3].g_counter[3]``, 636.4 ps,
24 ps after the next sink): its tree's root buffer drove 37 fF over the
store's 112 um, and one leaf with a single register took 72 ps. The top's
earliest and latest sinks put core_clk skew at FF over its limit.

Layout b copies such stores' gates; the statistics counters' stores came
back to the other sinks, and the latest sink of core_clk is now a statistics
counter at 611.6 ps, 4.5 ps after the latest delay-slot register behind
lane 1's gate (607.1 ps). Its west arm ran straight along its line (97.6 um
of M6, 5.8 um of M7).

Shift-mode hold of each lane's FIFO crossings, flat, worst end of each
direction (ps; a positive figure meets):

.. list-table::
   :header-rows: 1

   * - layout
     - corner
     - port to core registers
     - core to port registers
   * - C3 (``e081740``)
     - SS
     - -9.7 to +1.9
     - -31.1 to -19.5
   * - C3
     - FF
     - -61.8 to -51.9
     - -8.2 to +1.7
   * - C4 (``c902f66``)
     - SS
     - -39.3 to -19.7
     - -11.9 to +3.8
   * - C4
     - FF
     - -86.0 to -69.3
     - +7.2 to +20.5
   * - C5 a
     - SS
     - -38.9 to -29.1
     - +13.8 to +20.1
   * - C5 a
     - FF
     - -71.1 to -64.6
     - +13.1 to +16.5
   * - C5 b
     - SS
     - -1.8 to +4.9
     - -26.7 to -18.2
   * - C5 b
     - FF
     - -45.1 to -39.1
     - -17.2 to -9.5

The two directions of one lane share one window: moving the port tree
later gains on one side what it loses on the other. That window is
-20 to -22 ps wide at SS and -54 to -57 ps at FF on layout b (the sum of the
two figures of a lane), since the timer's derates on two clock paths of some
700 ps (SS) each take more than the crossing's register and inverter give.
No balance of the two trees at the top closes it at FF; hold delay on the
lanes' crossing paths would, and that is a change of the lane.

Results
-------

.. list-table:: Top, C3, C4 and C5 layout b (SS unless noted)
   :header-rows: 1

   * - figure
     - C3 (``e081740``)
     - C4 (``c902f66``)
     - C5 b (``d60de7b``)
   * - trunk arrival at the gates
     - 416.6 to 437.6 ps
     - 426.0 to 449.5 ps
     - 406.9 to 420.3 ps
   * - trunk spread at the nine gates, SS / FF
     - 20.9 / 16.6 ps
     - 23.5 / 21.3 ps
     - 13.4 / 8.0 ps
   * - core_clk insertion, SS / FF
     - 618.3 / 431.8 ps
     - 635.7 / 452.5 ps
     - 611.6 / 437.5 ps
   * - core_clk skew (late arrivals), SS / FF
     - 56.3 / 76.7 ps
     - 65.7 / 94.2 ps
     - 59.9 / 88.1 ps
   * - ctl_clk insertion, SS / FF
     - 628.5 / 398.3 ps
     - 665.7 / 427.9 ps
     - 622.2 / 393.9 ps
   * - flat shift hold, SS / FF
     - -31.1 / -61.8 ps
     - -39.3 / -86.0 ps (139 / 1,481 ends)
     - -26.7 / -45.1 ps (81 / 1,138 ends)
   * - flat functional timing
     - setup +21.9 ps SS, hold +5.6 ps FF
     - setup +19.1 ps SS, hold +5.0 ps FF
     - setup +21.9 ps SS, hold +5.4 ps FF
   * - hold buffers on the MAC paths
     - 1,384
     - 1,338
     - 1,305
   * - hold buffers, whole top
     - 8,928
     - 9,039
     - 8,672
   * - long-wire buffers
     - 21,646
     - 23,174
     - 23,001
   * - setup repair buffers
     - 20,894
     - 16,883
     - 17,026
   * - clock tree cells
     - 3,017
     - 2,953
     - 3,164
   * - placed cells, without physical cells
     - 105,180
     - 103,801
     - 103,536

The top's latest register, a statistics counter's behind a copy of its
store's gate, sits 204.7 ps behind the top gate (C3: the top's latest
192.4 ps, C4 204.1 ps): the top gate, the store group's pad and its
two-level tree, now feeding 147 store gates (64 without the copies), the
store's gate and its own two-level tree. The top gate is reached 9.7 ps
earlier than on C3, so the register comes at 611.6 ps against the top's
609.0 ps on C3. Timed with the early derate, as the capturing side of its
setup path, the path from the gate's output to the register takes 155.5 ps
against 147.7 ps for C3's latest top register: the store's gate and its own
tree take 76.8 ps against 90.2, but the store group's pad and tree take
78.7 ps against 57.5, since that tree's root now drives 13 leaf buffers
(40.3 fF, 5 on C3) and the hop to this store's leaf takes 42.5 ps against
24.1. The copies shortened the stores' own trees and lengthened the group's
tree that feeds them.

Gate arrivals and insertion by gate, func mode at SS (ps):

.. list-table::
   :header-rows: 1

   * - gate
     - trunk, C3
     - trunk, C4
     - trunk, C5 b
     - insertion, C3
     - insertion, C4
     - insertion, C5 b
   * - lane0
     - 435.2
     - 446.5
     - 419.3
     - 618.3
     - 627.8
     - 604.1
   * - lane1
     - 435.0
     - 447.4
     - 419.2
     - 612.2
     - 635.7
     - 606.7
   * - lane4
     - 437.6
     - 449.5
     - 420.3
     - 618.3
     - 634.3
     - 601.1
   * - lane5
     - 436.1
     - 445.9
     - 418.9
     - 609.6
     - 616.9
     - 590.6
   * - lane2
     - 418.7
     - 426.0
     - 412.8
     - 595.3
     - 604.1
     - 591.2
   * - lane3
     - 420.5
     - 426.8
     - 413.1
     - 601.7
     - 607.1
     - 594.2
   * - lane6
     - 420.0
     - 426.3
     - 411.5
     - 599.2
     - 610.2
     - 597.3
   * - lane7
     - 421.9
     - 426.1
     - 410.0
     - 606.6
     - 612.3
     - 588.2
   * - top
     - 416.6
     - 431.4
     - 406.9
     - 609.0
     - 635.5
     - 611.6

Cell counts are from ``make jam_top-buffer-count``, clock figures from
``make jam_top-clock-report`` (runs/jam_top-c5-1-clock-report.txt) and flat
timing from ``make jam_top-flat-timing``, each on the routed top of the
build named; the C3 figures of the lanes' crossings come from a build of
``e081740`` made for this record, whose trunk arrivals at the nine gates
equal those of runs/jam_top-c3-1-clock-report.txt. The MAC-path count adds the rows that
touch the MAC slices or the lanes' ``rx`` and ``tx`` pins, as on C4: 1,173 on
the slices' data registers, 61 on the slices' outputs into the lanes, 29 on
the lanes' ``rx_waiting`` into the wake synchronizers, 13 on the busy flags
into theirs, 24 on ``tx_tready`` into the lanes and 5 others.

``signoff run --only slack,electrical`` on layout b passed 45 of 45 slack
items (setup +78.2 ps at SS, hold +4.6 ps at FF) and 13 of 13 electrical
items before the whole run.

Own checks on layout b: the scan flush shifted 256 bits through each of the
40 chains with no mismatch; the four-state reset check passed; the floorplan
check passed 22 of 22 at the lane and 95 of 95 at the top; SLVT shares are
7.6% (lane), 10.7% (top's own cells) and 8.3% (whole design) against 28%.

Sign-off
--------

Layout b was signed off by one ``make signoff`` from a clean clone of
``d60de7b`` (run release-5, runs/release-5.rst, 1 h 42 min): the top's
routed DEF and parasitics came out byte for byte those of layout b, and

* ``jam_lane-signoff-13``: ``SIGNOFF PASS jam_lane: 27 passed`` (the lane's
  layout and figures unchanged: setup +19.1 ps, hold +5.5 ps);
* ``jam_top-signoff-12``: ``SIGNOFF PASS jam_top: 29 passed``: 47,487
  cells against 48,000, setup +78.2 ps (SS), hold +4.6 ps (FF), IR drop
  1.34% (VDD) and 1.23% (VSS), 238.0 mW at TT, coverage 99.7% and 99.1%,
  mutants 30 of 30 and 19 of 20 (survivor 95, as before);
* the own checks as above; the run failed only on the clock report
  (core_clk insertion) and flat timing (shift-mode hold), as listed in
  signoff/pending.

No ECO or metal-change script outside the flow was written for this change;
the flow's ECO stage padded 103 register inputs (99 lane inputs, 4 of the
top's own) as part of ``make``.

Not done
--------

* core_clk insertion is 611.6 ps against 600 ps: the trunk takes 407 to
  420 ps to the gates, the lanes' registers lie about 156 ps behind their
  gates, and the top's register stores up to 205 ps behind theirs, where the
  store's gate and its own tree follow the store group's tree. A store
  group's tree for each region of its stores, so that the copies do not
  lengthen the group's tree, was not tried.
* Flat shift-mode hold inside the lanes is not met; at FF the crossings'
  window is shorter than the derates take, which only hold delay in the lane
  can mend.
* The register block's management buses still take most of the long-wire
  buffers; no register stage was added.
