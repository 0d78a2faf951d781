First placement of the top
==========================

The top was taken from its netlist (41,560 cells with ``jam_lane`` as a black
box, from the synthesis target at commit ef73352) through floorplan, scan swap and
stitch, global placement and detailed placement, with the floorplan scripts of
commit 08159f0. The lanes are the abstract and SS timing view written from the
lane's detailed placement of the same hour (145.0 x 103.68 um). Timing is at
SS with ideal clocks and wires estimated from placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS / TNS (ps)
     - ctl_clk WNS / TNS (ps)
     - port clocks WNS (ps)
     - hold WNS (ps)
     - top cells
     - top cell area (um2)
   * - global placement
     - -12.4 / -22.2
     - +67.8 / 0
     - +459.9
     - +30.1
     - 56,839
     - 10,817
   * - detailed placement
     - -22.9 / -182.9
     - +220.4 / 0
     - +384.0
     - +30.1
     - 55,952
     - 10,633

Both clocks are within the placement targets (core_clk no worse than -50 ps,
ctl_clk no worse than -100 ps). The cells and area exclude the 38,271 taps and
the 32 macros. The eight chains hold 2,439 or 2,440 flops (chains 0 to 6,
core_clk) and 1,318 (chain 7, ctl_clk). Of the 2,493 port buffers, 2,440 sit in
the north and south port strips and the other 53 beside the west pins. The
floorplan check passed all 58 of its checks on the placed DEF.

The eight failing core_clk ends are all the same path, a lane's scan output to
its top port::

  u_lane6/scan_out[2] (jam_lane)      471.0  471.0 v
  output15939/Y (BUFx6f_ASAP7_75t_SL)  20.9  491.9 v
  scan_out[34] (out)                    1.0  492.9 v
  output external delay              -500.0
  slack (VIOLATED)                             -22.9

The lane's view gives its scan outputs 471 ps from its clock pin, and the
functional constraints time the scan ports at 500 ps. The top adds only the
port buffer, so the cure is a scan output flop near the lane's pin. Every end
of the top's own logic meets with at least 57 ps (statistics of lane 5), and
every path into a lane pin with at least 98 ps.

Cause and fix
-------------

The first floorplan on this netlist stopped in the gate placement::

  regions: found 8 lane gates and 705 top gates, expected 8 and 1

The register stores now gate their clocks per entry through ``jam_icg``, so
the top has 713 clock-gate cells. The regional gates are now told apart by net:
a lane gate drives a lane's ``core_clk``, and the top gate is the one other
gate on their trunk net. The floorplan check finds them the same way.

The second run placed, but the check found the lane channels at 12.10 um
against the limit of 12: ``place_macro`` moves each lane by up to a track to put
its pins on tracks. The channels now widen only to 11.75 um.

The lane's abstract is 145 x 103.7 um, so the stack is 436 um tall and the 2:1
die 872 um wide, while the lanes take 661 um of it. The east margin is 242 um
of empty rows, visible in the picture. A lane of the same area fills the die at
about 184 x 82 um (floorplan log).

Second run
----------

The same steps through the make targets, on the netlist of commit
3bc983f (42,270 cells) with the lane's next views (145 x 102.6 um, a die of
867.8 x 433.9 um), met both clocks: core_clk
+25.6 ps and ctl_clk +187.9 ps after detailed placement, hold +25.1 ps, and the
floorplan check passed. The worst core_clk end is still a lane's scan output
(``u_lane3/scan_out[2]`` to ``scan_out[22]``); the worst of the top's own is
+79.7 ps, in the statistics.

Not checked
-----------

No clock tree, routing, drop analysis or sign-off run was made. The top's
timing uses the lane's SS view of its detailed placement, not a routed one.
