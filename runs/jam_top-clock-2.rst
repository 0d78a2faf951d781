Clock trunk and trees of the top, second round
==============================================

The routed top missed four clock report items at SS: the trunk spread at the
nine gates, the core_clk insertion and skew, and the ctl_clk insertion. Each
run below took the top from its clock stage to the routed and extracted
layout in ``/var/cache/jam/build_clock`` and ran ``make jam_top-clock-report``
there, with the lanes read flat from their routed netlist and parasitics.
Figures are at SS unless a line says FF, and every arrival carries the 5%
derates of the constraints.

Where the time went
-------------------

The first run of this round, on the scripts of the first sign-off, gave these
arrivals (ps)::

  GATE u_clkctl.g_lane[0].u_gate.u_icg.u_cell   CLK 466.9 GCLK 521.7
  GATE u_clkctl.g_lane[2].u_gate.u_icg.u_cell   CLK 412.2 GCLK 461.8
  GATE u_clkctl.u_top_icg.u_cell                CLK 457.3 GCLK 496.1
  LANEREG 0 n 8724 min 698.6 mean 703.2 max 709.5
  LANEREG 2 n 8724 min 637.9 mean 642.6 max 648.9
  TOPREG max 767.5 g_lane[5].u_dlyctl.u_delay_slots.g_slot[13].entry[18]

Stage by stage along the trunk:

* The port and the entry select took 90 ps before the first trunk stage: a
  BUFx4 (RVT) that the routing stage puts on the bare clock port, 33 ps, and
  the select, an AO22x2 (RVT), 49 ps.
* The root net carries both level-1 arms and the top gate's arm. The top
  gate's sink lay 89 um west of the root, so the router shared that stretch
  of the west arm with it, and the west arm also ran in short jogs round the
  spine on the centre line. The west level-1 buffer saw the edge 39 ps after
  the east one.
* The trunk's double-width rule asks for 0.064 um on M6 and M7, which their
  width table does not allow (0.032 um, then 0.16 um and up). The router laid
  every trunk net at 0.032 um, about 12.7 ohm and 0.11 fF a micron, and a
  195 um stage spent 28 ps in its wire.
* Each regional gate (ICGx2, RVT) took 50 ps to drive its lane's clock pin
  and its pads.
* Behind each gate, the stores' pad (BUFx4, RVT), the tree to their 66 gates
  and the gates themselves (ICGx2, RVT, 40 to 55 ps) put the stores 50 to
  90 ps after the lane registers, and a chain cannot take time back.

Later runs showed three more causes:

* The statistics' tree below the top gate took 190 ps in LVT cells, so that
  group came last of all sinks.
* The reset synchronizers of the lane regions sit beside their gates but hung
  on the entry's tree, which spans the die, and came 50 to 60 ps before the
  lane registers.
* The placement estimate of the wide trunk put the lanes' clock pins at about
  348 ps against 393 ps routed. The groups that skip the trunk (the entry's
  flops, ctl_clk, the scan clock's port branch) were balanced against that
  estimate and came 45 ps early: the core reset synchronizer and the hold
  count at 513 ps against lane registers from 557 ps.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - change
     - commit
   * - top gate's arm straight north from the root, so that it branches at
       the driver; spine 6 um south of the centre line
     - 0a03ed6
   * - SLVT cells of stronger drive for the nine gates (ICGx8DC, 21 ps), the
       stores' gates (ICGx5) and both clock selects (AO22x2, 31 ps); a BUFx12f
       pad for each store group; unique names for the stores' own delay
       stages, which collided once a store came early and stopped the balance
     - 0a03ed6
   * - trunk wires 0.16 um wide with 0.072 um spacing, routed ahead of the
       signals (a 195 um stage's wire now takes 15 ps)
     - 0719c87
   * - the clock port's buffer placed by the trunk script (BUFx4 SLVT, 24 ps);
       a BUFx24 root (50 ps against 56); SLVT cells in the trees below the
       gates; the region reset synchronizers on their gates' free taps
     - 62925d6
   * - delay chains of BUFx3 SLVT stages (13 to 14 ps against 34); the
       entry's flops, ctl_clk and the scan port branch aimed 45 ps later than
       the lanes' estimate
     - f213faf
   * - the trunk root 28 um west of the H-tree centre, since the router takes
       the west arm of level 1 round the statistics' wiring, about 45 um
       longer than the east arm and 10 ps later
     - d099f96

Clock report
------------

.. list-table::
   :header-rows: 1

   * - item
     - before
     - 0a03ed6
     - 0719c87
     - 62925d6
     - f213faf
     - d099f96
     - limit
   * - trunk spread, SS
     - 58.7
     - 32.6
     - 22.8
     - 18.0
     - 19.5
     - 19.0
     - 25
   * - trunk spread, FF
     - 54.7
     - 25.5
     - 16.7
     - 12.1
     - 13.9
     - 12.9
     - 25
   * - core_clk insertion, SS
     - 767.5
     - 644.9
     - 620.4
     - 596.8
     - 585.9
     - 578.3
     - 600
   * - core_clk insertion, FF
     - 504.2
     - 457.0
     - 393.5
     - 387.9
     - 384.5
     - 378.1
     - 600
   * - core_clk skew, SS
     - 279.2
     - 168.1
     - 142.2
     - 123.2
     - 108.8
     - 100.2
     - 100
   * - core_clk skew, FF
     - 199.3
     - 154.0
     - 92.6
     - 87.9
     - 80.7
     - 79.2
     - 100
   * - ctl_clk insertion, SS
     - 671.6
     - 570.7
     - 556.6
     - 539.5
     - 541.5
     - 539.4
     - 715
   * - setup WNS, core_clk, final
     - -115.2
     - -108.9
     - +89.0
     - -32.7
     - +59.2
     - +99.1
     -

All figures are in ps and come from the same build folder. The first column
is the scripts of cc9a487 on that commit's netlist, the next four the commits
named on the netlist of decf3fb, and the last on the netlist and floorplan of
6540902. Neither change between them touches the clock network. The run
behind 62925d6 also clocked the entry's flops from a lane tap, which is not
kept, and its setup WNS comes from that. The enable slack of every gate
stays above 500 ps at SS, the port clock skew at 44 to 45 ps, and the
balance below each lane gate within -28 to -5 ps. Every routed run left the
same 10 M7 spacing markers between supply straps.

Last run (d099f96), latest and earliest core_clk registers, and the range of
late arrivals of some groups::

  LATE  578.3  g_lane[5].u_dlyctl.u_delay_slots.g_slot[14].entry[32]
  EARLY 478.0 (late 547.7)  g_lane[1].u_dlyctl.u_delay_slots.g_slot[16].entry[17]
  lane0 562.5 .. 573.5   lane6 559.3 .. 570.2   u_stats 558.0 .. 574.9

Tried and taken back
--------------------

* Building the trees below the gates untimed (``-no_timing``): the
  statistics' tree kept its 190 ps, so it bought nothing.
* Clocking the entry's flops from the nearest lane gate's free tap: it moved
  the hold count later, and the scan hop into it from the ctl_clk divider's
  neighbour on the trunk root (``ctl_rst_root_seen``) missed setup by 33 ps
  after hold repair. The estimate margin above does the same job from the
  entry.
* Setting the trunk layers' resistance and capacitance to their extracted
  values in the clock stage moved the estimate by only 12 of the 45 ps, so a
  measured margin replaced it.

What remains
------------

The core_clk skew at SS is the one miss, by 0.2 ps. It is the latest
register's late arrival less the earliest register's early arrival, and the 5%
derates alone part a register at 548 ps from itself by 70 ps, so the late
arrivals of all registers must lie within about 30 ps. They lie within 31 ps:
the lane registers within 15 ps, and the stores up to 12 ps before and 4 ps
after them, about a chain stage.

* The trunk spread (19.0 ps) and insertion (578.3 ps) pass with little
  margin. The insertion rests on the estimate margin of 45 ps and the root
  offset of 28 um, both measured on this floorplan, which must be measured
  again when the trunk or the centre channel changes.
* The lane's own tree takes 173 to 180 ps from its pin, against the plan's
  170 ps share.
* The top gate's clock comes 15 to 19 ps before the lane gates', since its
  arm drives single loads, and sets the whole spread. Its groups are balanced
  by their chains, so only the spread sees it.
* The functional scan hop from ``ctl_rst_root_seen`` (on the trunk root with
  the divider) into the hold count needs some 500 ps of hold delay; it is not
  a clock report item but bounds where the entry's flops may be clocked.
