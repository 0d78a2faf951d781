Lane from placement to GDS, and its first whole sign-offs
=========================================================

The lane (commit 9d2cfc6 for the first pass, 6ece977 for the second and
084cf74 for the third) was taken from its detailed placement through the
clock tree, global and detailed routing, fill and decap to a final DEF,
netlist, SPEF and GDS. From the tree on, every stage times both modes at SS
and FF with propagated clocks and reads the constraints again once the tree
stands, so that port delays count from the register nearest the mean clock
arrival. The lane is now 183.6 x 78.8 um (the floorplan was widened for the
2:1 die).

Clock entry
-----------

The first tree had 250 ps of insertion on ``core_clk``. The placer had put the
core clock select (``u_core_clkmux.u_select``) beside the scan clock and scan
controls on the north edge, 94 um from the ``core_clk`` pin on the south
edge, so the tree started with a wire across the lane. The clock tree stage
now moves each clock port's single load beside its pin before the tree is
built. Latency of the ``core_clk`` tree at SS, as the tree builder estimates
it:

.. list-table::
   :header-rows: 1

   * - tree
     - latency (ps)
     - skew (ps)
   * - select on the north edge, LVT buffers
     - 248.5 to 252.2
     - 3.7
   * - select beside its pin, LVT buffers
     - 197.5 to 202.2
     - 4.8
   * - the same, SLVT buffers, wider lane
     - 211.7 to 217.1
     - 5.4

After extraction the longest late arrival at SS was 156 ps from the pin.

The tree's buffers were then chosen on the ports' hold, which both corners
decide (see below). Trial trees on the same placement, timed on estimated
wires before any repair:

.. list-table::
   :header-rows: 1

   * - buffers (SLVT)
     - core_clk latency (ps)
     - setup func SS (ps)
     - hold func FF (ps)
     - hold shift FF (ps)
   * - BUFx8 to BUFx24, root BUFx24
     - 211.7 to 217.1
     - -9.8
     - -21.0
     - -28.4
   * - BUFx12f alone
     - 188.2 to 192.3
     - -11.2
     - -18.2
     - -23.2
   * - BUFx16f alone
     - 207.1 to 213.6
     - -10.6
     - -21.5
     - -28.0
   * - BUFx12f, slew aim 50 ps
     - 190.0 to 197.7
     - -13.3
     - -19.7
     - -26.7

A tree of one buffer size keeps its branches alike at both corners, and the
flow now builds it of BUFx12f alone.

Scan flops in repair
--------------------

The first pass kept the scan flops out of every repair (the placement's bar on
``SDF*``), so no port register could change size or flavour. The output paths
(a flop, an inverter and the port buffer against the 150 ps the lane keeps)
then missed setup by 5 to 16 ps after the tree. From the tree on the scan
flops are free to resize (``repair_cells``), and setup closed:

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - SLVT
     - cell area (um2)
   * - scan flops barred
     - detailed route, estimate
     - -15.9
     - -5,033
     - -30.5
     - 5.4%
     - 8,009.9
   * - scan flops free
     - final, extracted
     - +7.0
     - 0
     - -20.8
     - 6.8%
     - 8,026.4

The first pass also stopped at fill: the filler list held RVT cells alone, and
filler placement needs a filler of each implant in the rows. Fill and decap
now come in all three flavours.

Routing
-------

Global routing used 26% of the M2 to M6 tracks and ended with 10 gcell edges
over the capacity adjusted by 25%, all with free tracks (none over the real
capacity). Detailed routing took 14 s on 8 threads and ended with no
violations, and no antenna rule applies on ASAP7.

First whole sign-off
--------------------

The first whole run, on the second pass, gave these failures:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - bench, coverage, mutants, gatesim, power, ir
     - does not build
     - the bench is the top's and instantiates ``fakeram_256x128``, which the
       lane's configuration names no model for
   * - structure
     - 18 unread inputs
     - ``dly_rd_desc`` bits 15 to 0, 22 and 23, which the delay controller
       drives low and the lane does not need
   * - crossings
     - 5,274 unlisted
     - no entries yet
   * - electrical
     - ``core_rst_n``
     - the reset port met the four reset synchronizers with no buffer
   * - slack, hold
     - func -17.7 (SS), -21.5 (FF); shift -29.1 (SS), -29.2 (FF) ps
     - 722 input ports to their first register

Placement, grid, routing, DRC (36 of 152 windows), LVS, equivalence, corners
and parasitics passed.

Hold at the input ports
-----------------------

Each failing path is one input port, its buffer and the first register. The
input's minimum delay is 0 from the register nearest the mean clock
arrival, and the timer gives that reference no reconvergence credit, so the
5% derates act on the whole tree on both sides. From the func FF report::

  clkbuf_leaf_48 ... u_front.u_state.low_sum[37]/CLK   117.7   reference, early
  dly_rd_data[33] -> input3683/Y (BUFx4) -> line_data[33]/D   134.9 arrival
  clkbuf_leaf_37 ... u_back.line_data[33]/CLK           140.7   capture, late
  clock uncertainty 8.0, library hold time 7.7         -21.5 slack

Of the 23 ps between the two arrivals, 13 ps are derate on the common part of
the tree and 7 ps are the two branches. The same paths have about 20 ps of
setup slack at SS, and the delay that hold needs at FF costs about twice as
much at SS. A trial repair that was allowed to take setup slack met hold in both modes (+2.0 ps at FF) and left setup at -46.9 ps on the same
paths. No layout of this tree meets both with the input budget of 0 to
850 ps, so the miss stands in the pending list with a proposal on the
budget. In the shift mode the functional data pins still carry the
unconditional hold arc of the scan flop's Liberty, and the scan clock reaches
the core tree across the lane, so that mode misses by more.

Second whole sign-off
---------------------

The third pass (one buffer size in the tree, the crossings and the unread
descriptor bits listed, a buffer put back at every bare input) ran whole with
``--record``. The bench now builds at the lane's level, and only three checks
fail:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack, hold
     - func -18.5 (SS), -19.7 (TT), -21.9 (FF); shift -27.4 (SS), -25.6 (TT),
       -25.9 (FF) ps, 703 to 722 input ports
   * - coverage
     - 80.8% of the lane's branches through the top's bench (90 needed)
   * - mutants
     - 9 of 30 and 12 of 20 caught

The figures that the layout owns:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - target
   * - setup slack, func SS
     - +1.1 ps
     - 0 or more
   * - mean clock arrival, core_clk SS
     - 184 ps
     - about 170 ps
   * - skew, register clock pins
     - 11 ps
     - 80 ps within port_clk
   * - registers at ports from the mean
     - 6 ps
     - 30 ps
   * - clock-pin slew at TT
     - 31.5 ps
     - 60 ps
   * - static IR drop
     - 0.25% (1.76 mV)
     - 0.5%
   * - power (workload)
     - 13.5 mW
     -
   * - SLVT share
     - 8.1%
     - 28%
   * - utilization
     - 57.8%
     - 72% at most
   * - router violations, DRC, LVS
     - 0, pass, pass
     -

The worst setup path is now an input that hold repair gave one buffer,
``dly_rd_data[72]`` to ``u_back.line_data[72]``, at +1.1 ps: the repair spent
what setup allowed and stopped there. The lane's own checks pass on the final
netlist: the scan flush (chains of 2,896, 2,897, 2,897 and 2,804 flops), the
four-state reset check, and the SLVT and utilization check. ``scan_en``
reaches its 11,494 scan flops through 742 buffers and inverters.

Clock select in the middle, and the third whole sign-off
---------------------------------------------------------

With the core select beside its pin, the weak AO22 drove 47 um of wire to the
tree's root (36 ps at SS). The clock entry now moves each select to the middle
of the registers it clocks, so the pin's BUFx12f drives that wire instead.
The tree builder's estimate fell from 200.7 to 191.6 ps on ``core_clk`` and
from 176.7 to 167.1 ps on ``port_clk``. The third whole run (with
``--record``) on that layout passed every layout, deck, logic and timing
check but these: hold at the input ports as before (func -18.1, -19.5 and
-20.9 ps at SS, TT and FF; shift -28.2, -25.6 and -24.8 ps), coverage
(85.4% of the branches) and mutants (13 of 30 and 13 of 20 caught), and one
DRC marker:

.. code-block:: text

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
   the direction perpendicular to the M1 length' at (147.64, 38.74) in
   jam_lane; stock blocks have none

The marker lies inside an OR2x2 where a signal wire on M1 met the cell's own
M1 at its V0 cut. The detailed route had been allowed M1 (262 um of signal
wire there); it now starts on M2, the lane's lowest signal layer, and M1 only
reaches pins. The earlier whole runs drew other windows and did not see it.

Minimum input budget
--------------------

After the second run the lane's constraints were given a minimum input delay
of 40 ps on every input, which the top's own flops and wiring keep (the
lane's FF view asks each input to hold 104 to 117 ps after the clock at the
lane's pin). With it and the M2 start, the flow's final timing reads setup
+11.4 ps and hold +5.4 ps over both modes at SS and FF.

A sign-off run of the timing, layout and deck groups on this layout
(``--only timing,layout,decks``) passed every check; the only failures it
printed were the six hold rows still on the pending list, which were then
removed:

.. list-table::
   :header-rows: 1

   * - figure
     - run 3 (input budget 0 ps, M1 open)
     - run 5 (40 ps, from M2)
   * - setup slack, func SS
     - +1.1 ps
     - +6.0 ps
   * - hold slack, worst (shift FF)
     - -28.2 ps
     - +4.8 ps
   * - mean clock arrival at SS, core_clk / port_clk
     - 184 / 161 ps
     - 163 / 149 ps
   * - skew / registers at ports from the mean
     - 11 / 6 ps
     - 13 / 8 ps
   * - clock-pin slew at TT
     - 31.5 ps
     - 33.2 ps
   * - static IR drop
     - 0.25%
     - 0.27% (1.89 mV)
   * - power
     - 13.5 mW
     - 13.2 mW
   * - signal wire on M1
     - 262 um
     - 0
   * - DRC, routing, LVS
     - one marker, pass, pass
     - pass, pass, pass

The logic and function groups were not run again on this layout, and the
figures in runs/signoff.csv are still those of run 3.

Own checks
----------

Three make targets hold the final netlist and DEF to what sign-off does not
look at. The simulations take the kit's cells as models written from their
Liberty functions, in four states.

.. list-table::
   :header-rows: 1

   * - target
     - checks
     - seen to fail on
   * - ``jam_lane-scan-flush``
     - 256 random bits through each chain in the shift mode, each chain of
       the length that the stitch reported, with the inversion of an odd chain
     - a netlist with one scan input moved to the next flop's net (chain 1
       out of step from bit 15)
   * - ``jam_lane-reset-check``
     - every control output known from 8 cycles before the resets are
       released to 400 cycles after, past the bank clear
     - a netlist whose ``rx_tready`` buffer input was left floating
   * - ``jam_lane-cells-check``
     - SLVT share at most 28% and utilization at most 72%, fill, decap and
       taps aside
     - a DEF with the RVT cells renamed to SLVT (92.4%)

Not checked here: flat timing with the top, and the lane's views against its
layout.
