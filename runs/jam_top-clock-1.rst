Clock trunk and trees of the top
================================

The top was taken from detailed placement through the clock stage (trunk,
trees below the gates and delay chains) with the lane's views written from its
placement, then from its routed layout. Each run below changed the clock
script. Figures are at SS in the functional mode, with wires estimated from
the placement, unless a line says otherwise.

Lane latency missing from a placed view
---------------------------------------

The first balanced tree aimed the top's sinks at the plan's 170 ps lane tree,
while the lane's view, written from its placement, carried no clock latency
and timed its outputs from its pin. Hold repair then saw every lane output
arrive 200 ps before the top's registers::

  u_lane3/dly_rd_ready (jam_lane)              88.5  463.1 ^
  g_lane[3].u_dlyctl.delay_pop$_SDFF_PP0_/CLK        753.6
  slack (VIOLATED)                                  -214.8

and stopped at its buffer limit (19,806 buffers, 13,621 ends). The balance now
takes the lane's latency from its view's clock tree tables and, where a view
carries none, aims at the lane's pin. With the routed lane's view the target is
the pin plus 190.9 ps.

A register far from its gate
----------------------------

One lane 3 register (``room_delay[7]``, whose output synthesis shares between
lanes) was placed 553 um from its gate, and the tree builder delayed all 261
sinks of that gate to match it: the group came out at 799 ps against a target
of 598. Registers more than 150 um from their lane gate are now moved beside
it, and any other far sink gets a group of its own.

Register stores behind their own gates
--------------------------------------

The tree builder gives each register store's gate a tree of its own and does
not balance them against the registers of the same gate. Behind the top gate
the registers arrived at 564 ps and the stores' registers at 775 ps, and a
scan path between two stores failed hold::

  u_stats.g_lane[5].high_selected[1]$_DFF_P_/CLK  563.6
  u_stats.g_lane[5].g_counter[1].high[7]$_SDFF_PP0_/CLK  775.4

The stores' gates are now a group of their own under each gate. The delay
below a store's gate ran from 59 to 341 ps. The three stores whose registers
spanned more than 150 um (two frame slots of lane 3, one statistics counter)
get a copy of their gate for each cluster, each store group's chain aims its
90th percentile at the target, and each faster store gets a chain of its own.

Shift mode at the MAC ports
---------------------------

In the shift mode scan_clk reached the port clock selects through the buffers
that placement gave it, and the lanes' port registers shifted 400 ps before the
core leaves. The tester samples every port against the mean arrival, so every
MAC output failed hold (``tx0_tdata[57]`` took nine hold buffers and still
failed). The selects' scan_clk inputs now get a branch of their own from the
scan_clk port, balanced to the core leaves (10 stages at placement).

Trunk stages
------------

.. list-table::
   :header-rows: 1

   * - trunk stage
     - longest wire
     - lane register latency (target)
   * - BUFx16f LVT
     - 110 um
     - 690 ps (placed lane of 145 um, no wire rules)
   * - BUFx16f SLVT, double width on M6 and M7
     - 150 um
     - 629.6 ps
   * - BUFx24 SLVT
     - 150 um
     - 660.8 ps
   * - BUFx12f SLVT
     - 120 um
     - 633.9 ps
   * - BUFx16f SLVT
     - 200 um
     - 618.2 ps
   * - BUFx12f SLVT
     - 200 um
     - 615.5 ps

The trunk runs about 980 um to a gate, against the plan's 810 um, because the
lane grew to 183.6 um. Its cells and wire take about 360 ps to the gates
against a share of 280 ps, and the lane's own tree takes 191 ps against 170, so
the lane registers arrive at about 606 ps, over the 600 ps limit even before
the top's own sinks are counted. The last row is the present setting.

The clock report seen to fail
-----------------------------

Two bad inputs were given to the clock report. On the top placed with the
lane's placed views, which carry no clock latency, every insertion, skew and
balance item could not be computed and failed (18 items, exit 1)::

  func_SS  core_clk insertion        -    -  FAIL: could not be computed
           ({the lane's view carries no clock latency on core_clk})

A copy of the clock-stage database was then damaged: the trunk buffer that
drives lane 0's gate moved 150 um, 25 delay stages put ahead of lane 3's
ungated tap, 8 ahead of lane 5's group and 12 ahead of ctl_clk's, and the
lane's views given a port tree with no earliest latency. Every kind of item
failed (31 items, exit 1)::

  func_SS  enable slack lane3               -304.5   >= 0  FAIL
  func_SS  trunk spread (9 gates)             77.3  <= 25  FAIL
  func_SS  core_clk insertion               1442.8 <= 600  FAIL
  func_SS  core_clk skew                     933.6 <= 100  FAIL
  func_SS  port_clk_0 skew                   169.2  <= 80  FAIL
  func_SS  ctl_clk insertion                1025.5 <= 715  FAIL
  func_SS  balance below gate 5              174.5   +-30  FAIL
