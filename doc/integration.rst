Helmsley-JAM integration
========================

Helmsley-JAM is handed to the chip as one hard block, ``jam_top``, of
784.62 x 392.31 um in ASAP7. It holds eight copies of the hardened lane
``jam_lane`` (183.60 x 78.84 um), 24 banks ``fakeram_256x128``, the clock
entry with its trunk and nine regional gates, and an M8 and M9 supply mesh over
the whole die. The ASIC carries two blocks. The top goes to the chip as GDS,
routed netlist and parasitics, and the lane as abstract, timing models, GDS,
netlist and parasitics, so that the chip can time the top with its lanes
either by their models or flat.

The block is not signed off. One ``make signoff`` from a clean checkout of
commit ``d60de7b`` (run release-5, runs/release-5.rst) gives SIGNOFF PASS at
both levels, the lane in ``jam_lane-signoff-13`` and the top in
``jam_top-signoff-12``, on the layout of change C5, but the own checks of the
same run miss three targets that the sign-off command does not measure
(*What was not checked*), and the design counts as signed off only when that
run passes its own checks as well. Clock, timing, power and drop figures are
from that run and from its own checks, unless a line names another run.

Placement
---------

Lanes 0 to 3 have their MAC pins on the north edge and lanes 4 to 7 on the
south edge, each group over its own lane, so the MACs stand along those two
edges. The block uses every layer up to M9 over its whole area, with signals
on M1 to M7 and the supply mesh on M8 and M9. The chip routes nothing across
it and feeds it from the bumps straight above (see *Power*).

Pins by edge, as placed in run E (x and y from the die's southwest corner).
Each MAC pin stands straight over (or under) the lane pin that it leads to
through the MAC slice, so a lane's pins follow the lane's own order:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - span (um)
   * - north, lane N = 0 to 3
     - ``rx<N>_*``, ``tx<N>_*``, ``port_clk_<N>``, ``port_rst_n_<N>``,
       ``scan_in`` and ``scan_out`` bits 8 + 4N to 11 + 4N
     - 306 a lane
     - M5
     - x 16.00 to 195.56 (lane 0), 209.68 to 389.24 (1), 403.21 to 582.78
       (2), 596.89 to 776.46 (3)
   * - south, lane N = 4 to 7
     - as north
     - 306 a lane
     - M5
     - as lane N - 4
   * - west, southwest corner
     - ``core_clk``, ``core_rst_n``, ``ctl_rst_n``, ``ctl_clk_out``
     - 4
     - M4
     - y 12.68 to 14.99
   * - west, south half
     - ``s_axil_*``
     - 114
     - M4
     - y 15.08 to 196.14
   * - west, north half
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 19
     - M4
     - y 196.24 to 382.19
   * - east
     -
     - 0
     -
     -

``VDD`` and ``VSS`` are the M9 straps of the mesh. The order of pins within a
group and their exact places are in the GDS and in the top's final DEF. The
ports themselves are specified in the Helmsley-JAM interface document,
section *Top-level ports*.

Port timing
-----------

The constraints that the chip receives are the ones signed off, one file a
mode and level. Both modes put the same driver and load on every port: each
input is driven by a ``BUFx4_ASAP7_75t_R`` and each output drives 5 fF. Setup
uncertainty is 3% of each period and hold uncertainty 8 ps, with derates of
0.95 early and 1.05 late on every cell and wire.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay, max / min
     - output delay, max / min
     - counted from
   * - MAC, lane N
     - ``rx<N>_t*``, ``tx<N>_t*``
     - ``port_clk_<N>``
     - 560 / 0 ps
     - 500 / 0 ps
     - the mean arrival of ``port_clk_<N>`` at lane N's MAC slice
   * - AXI4-Lite
     - ``s_axil_*``
     - ``ctl_clk``
     - 1000 / 0 ps
     - 900 / 0 ps
     - the mean arrival of ``ctl_clk`` at the register block
   * - scan, functional mode
     - ``scan_in``, ``scan_out``
     - each chain's own clock
     - 100 / 0 ps
     - 100 / 0 ps
     - the mean arrival of ``core_clk`` at the top's registers, or of
       ``port_clk_<N>`` at the MAC slice for a lane's port chain
   * - MAC and port chain of lane N, shift mode
     - ``rx<N>_t*``, ``tx<N>_t*``, ``scan_in[11+4N]``, ``scan_out[11+4N]``
     - ``port_shift_<N>``: ``scan_clk`` as lane N's port select passes it
     - 2000 / 0 ps
     - 2000 / 0 ps
     - the mean arrival of ``scan_clk`` at lane N's MAC slice
   * - every other data port, shift mode
     - all but clocks, resets and mode pins
     - ``scan_clk``
     - 2000 / 0 ps
     - 2000 / 0 ps
     - the mean arrival of ``scan_clk`` at the top's registers

The ingress MAC stream passes a register slice in the top, in the port strip
beside its lane, whose registers are the top's own on the port clock, so the
MAC budgets count from their mean arrival (see *Clocks*). The egress stream
leaves the lane's egress output register, which is balanced to the slice. In the shift mode each lane's
port select passes ``scan_clk`` to the same port tree, which the shift
constraints name ``port_shift_<N>``, so the MAC ports and the lane's port
chain again count from the slice. Counted from the core
registers' mean instead, some 150 ps later behind the trunk, every MAC
output needed some 90 ps of hold delay in the shift mode at FF (about 1,100
ends), which the flow padded with 10,159 buffers (route 11). The
chip delivers its MAC-side test clock to match ``port_shift_<N>``, as it
matches ``port_clk_<N>`` in the functional mode. The slice adds one port cycle
of latency on ``rx``, as the interface document gives under *Streams*. The resets are asynchronous and bounded only to
their synchronizers, by one core period with clock latency ignored (one
``scan_clk`` period in the shift mode). The scan ports are held in the
functional mode only so that none is unconstrained, since the tester uses
them in the shift mode alone.

The constraint files find the reference register of each mean arrival with
the procedure ``at_mean_arrival``, which they source from the sign-off
command's installation (``/opt/signoff/sdc.tcl``). It picks the register only
once the clock tree is built (``::clock_tree_built`` set to 1) and gives
``-clock`` alone before that. A chip flow without that file must give
``-clock`` alone in its place, and the AXI4-Lite budgets then count from the
``ctl_clk`` source rather than from its registers.

Clocks
------

The chip provides three clocks and receives one:

* ``core_clk``, 1.0 GHz from the chip PLL, at the southwest corner.
* ``port_clk_<N>``, 805.664 MHz ±100 ppm from lane N's SerDes, at the lane's
  edge. The eight are asynchronous to each other and to ``core_clk``.
* ``scan_clk``, 100 MHz, used in the shift mode only.
* ``ctl_clk_out`` (output): ``ctl_clk``, which the chip takes to the AXI4-Lite
  fabric. A clock gate at the entry passes every other ``core_clk`` pulse, so
  ``ctl_clk_out`` runs at 500 MHz, rises with a rising edge of ``core_clk``
  and is high for half a core cycle (25% duty).

Insertion delays from each clock pin, at SS and FF, with the 5% derates and
the lanes timed flat from their routed netlist and parasitics, are those of
the clock report of the C5 layout (runs/jam_top-c5-1-clock-report.txt). Skew
is the spread of late arrivals over a clock's registers, as doc/plan.rst
defines it.

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - FF
     - limit
   * - ``core_clk``, trunk arrival at the nine gates
     - 406.9 to 420.3 ps
     - 290.4 to 298.4 ps
     - within 25 ps
   * - ``core_clk``, latest register
     - 611.6 ps (miss)
     - 437.5 ps
     - 600 ps
   * - ``core_clk``, skew over all registers
     - 59.9 ps
     - 88.1 ps
     - 100 ps
   * - ``ctl_clk``, latest register
     - 622.2 ps
     - 393.9 ps
     - 715 ps
   * - ``port_clk_<N>``, skew within each lane
     - 16.5 to 19.9 ps
     - 10.4 to 14.7 ps
     - 80 ps
   * - ``scan_clk`` (shift mode), latest register and spread
     - 769.7 ps, 70.4 ps
     - 536.0 ps, 88.1 ps
     -

Each port clock reaches lane N's ``port_clk`` pin and the MAC slice of
lane N from one select beside the lane's MAC edge. The slice is balanced to
the lane's own port registers, so the port budgets count from the latency of
both and the lane edge is register to register at equal latency.

``ctl_clk`` is balanced to the core registers. ``ctl_clk_out`` leaves from a
leaf of ``ctl_clk``'s own tree, at a register within 10 ps of the ``ctl_clk``
registers' mean arrival, through a pad that drives the pin. On the C5
layout, timed with its extracted parasitics and the late derate, the
registers' mean is 596.0 ps at SS and 380.0 ps at FF, and the pin follows it
by 47.6 ps (643.6 ps) and 57.7 ps (437.7 ps). In the shift mode the same
path carries ``scan_clk``.

The chip balances against these figures as follows:

* MAC. Each MAC is clocked in step with the mean arrival of its port clock
  at the slice, which the chip takes from the ``port_clk_<N>`` insertion
  that the clock report gives. A MAC clocked from the block's pin instead
  would launch that much earlier against the budgets.
* AXI4-Lite fabric. It is clocked from ``ctl_clk_out``, and its edge lies
  the pin's phase above plus the chip's own tree after the reference of the
  budgets. The chip takes that sum from the fabric's 1.0 ns input budget and
  adds it to the hold the fabric needs on the block's outputs.
* ``core_clk`` has no port budget. Only ``ctl_clk_out`` leaves the block on
  it, so the chip balances nothing else against the core leaves.

Resets
------

The block has ten resets, all active low, each asserted asynchronously and
released through a two-flop synchronizer in every clock domain it reaches:

.. list-table::
   :header-rows: 1

   * - reset
     - synchronized into
     - resets
     - keeps running
   * - ``core_rst_n``
     - ``core_clk`` at the entry and in each region, and each lane's core
       and port clocks
     - lanes, delay controllers, statistics, gate enables, both sides of every
       lane FIFO
     - register block, ``ctl_clk_out``
   * - ``ctl_rst_n``
     - ``core_clk`` at the entry, then ``ctl_clk``
     - register block and AXI4-Lite slave, lane enables
     - lanes, delay rings, statistics
   * - ``port_rst_n_<N>``
     - lane N's port and core clocks, and the ungated ``core_clk`` beside
       lane N's gate
     - both sides of lane N's FIFOs
     - every other lane, lane N's state bank and delay rings

The resets may be released in any order, and each one alone is specified.
The clocks must run while a reset is held, because every flop but the
synchronizers' stages resets synchronously, and every regional gate is held
open while ``core_rst_n`` is asserted so that the lanes see those edges. For
the same reason each reset must be held low for at least two cycles of every
clock it reaches (Helmsley-JAM interface, *Resets*). The testbench pulsed
``core_rst_n`` for 20 ns and each port reset for 3 port cycles or more, and
shorter pulses were not verified.

What each reset alone does, and the first access after it:

* ``core_rst_n``. After the release each lane writes zero to all 256 entries
  of its state bank (256 core cycles) with ``rx<N>_tready`` low. A frame
  offered in the first cycle after the release waits for ``rx<N>_tready``,
  and a state access waits until the clear is done.
* ``ctl_rst_n``. Every register returns to its reset value, so the lane
  enables clear and each lane finishes the frames inside it and then admits
  none. A pending state access is withdrawn. ``awready``, ``wready`` and
  ``arready`` stay low until 2 core cycles and 2 ``ctl_clk`` cycles after the
  release, and a request offered in the first cycle waits until then.
* ``port_rst_n_<N>``. ``rx<N>_tready`` and ``tx<N>_tvalid`` are low from the
  first ``port_clk_<N>`` edge after assertion until the release. The open
  ingress frame is cut with an error mark, beats still in the ingress FIFO
  are lost, and egress discards beats up to the next first beat. A frame
  offered in the first cycle after the release waits for ``rx<N>_tready``.

The Helmsley-JAM interface document, section *Resets*, gives the full
behaviour.

Scan
----

With ``scan_mode`` high, ``scan_clk`` clocks every flop through the clock
selects, the synchronized resets are held inactive and every gate is open.
With ``scan_en`` also high each chain shifts one bit per rising edge of
``scan_clk`` from ``scan_in[j]`` to ``scan_out[j]``. Both pins are static in
the functional mode and must be held low there. ``scan_mode`` must not change
while the clocks run: the clock selects are plain AO22 gates, not glitch-free
multiplexers. Every stage is a scan flop with an inverting output, or a plain
flop with an inverting output behind a scan select of its own, so a chain of
odd length delivers its input inverted.

The 148 registers of each MAC slice that take the rx MAC inputs are of the
second kind, so that shifting puts no hold check on the MAC inputs (the
kit's scan flop checks hold on D whatever its scan enable). With
``scan_en`` high those inputs reach no register. Their capture through D is
the functional path, timed in the functional mode against the MAC budgets;
a capture cycle on ``scan_clk`` uses the same path at 100 MHz, which the
signed-off modes do not time, and is for the chip's test constraints.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock tree
     - flops a chain
   * - top 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``, west edge
     - ``core_clk``
     - 2,533 or 2,534
   * - top 7
     - ``scan_in[7]``, ``scan_out[7]``, west edge
     - ``ctl_clk``
     - 1,319
   * - lane N, 0 to 2
     - bits 8 + 4N to 10 + 4N, beside lane N's MAC pins
     - lane N's core tree
     - 2,896 or 2,897
   * - lane N, 3 and the MAC slice
     - bit 11 + 4N, beside lane N's MAC pins
     - lane N's port tree
     - 2,803 in the lane, then 152 in the top

Lengths are those that the stitching reported for the top and the lane in
release-5. Each lane's port chain runs from the top's scan
input through the lane and then through that lane's MAC slice in the top to
the scan output, so the chain inverts according to its whole length of
2,955. The scan flush shifted 256 random bits through all 40 chains of the C5
layout with no mismatch (runs/release-5.rst). The tester drives and
samples every port within the shift mode's 2 ns budgets on ``scan_clk``.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V nominal, and is fed
from the chip's bumps above it. Its grid:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of a pair
     - where
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - whole die, over the lanes on their M6 supply pins
   * - M8
     - horizontal
     - 1.6 um
     - 10 um
     - whole die
   * - M9
     - vertical
     - 1.6 um
     - 10 um
     - whole die

The drop of ``jam_top-signoff-12`` was analysed with the chip's bumps on a
50 um pitch, each a 16 um pad. The ``VDD`` bumps stand at (25, 25) um and
every 50 um from there, and the ``VSS`` bumps on the same grid shifted by
half a pitch, from (50, 50) um. That gives 128 ``VDD`` and 105 ``VSS``
bumps. Each bump was fed as five points 4 um apart along the M9
strap of its net under its pad. The chip's bump map must match these places,
and the sign-off configuration of the top lists every point.

The static drop limit of 3% is shared between the levels, since their drops
add. The top has 2.5% and each lane 0.5%.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - share
     - run
   * - top, static drop
     - 1.34% (VDD), 1.23% (VSS)
     - 2.5%
     - ``jam_top-signoff-12``
   * - lane, static drop
     - 0.22% (VDD), 0.23% (VSS)
     - 0.5%
     - ``jam_lane-signoff-13``
   * - block power at the workload (TT)
     - 238.0 mW
     -
     - ``jam_top-signoff-12``
   * - lane power at the workload (TT)
     - 12.87 mW
     -
     - ``jam_lane-signoff-13``

The workload is the testbench's sustained run of minimum frames at full rate
on all eight lanes. The top's figure counts each lane at the 12.87 mW of its
own run and each bank at 4 mW, 96 mW for the 24 banks, on top of the banks'
own Liberty figures.

Memory macro
------------

The banks are ``fakeram_256x128``, which the kit ships with a single typical
Liberty view and no layout. Both modes time it at every corner with that view
derated by 10% (0.90 early, 1.10 late, on its cell delays). Its cells are empty
in the block's GDS, under the name ``fakeram_256x128``, and the chip must
place the real memory's layout there.

These figures rest on that model and are estimates:

* every setup and hold slack to and from a bank pin, at SS and FF, and the
  hold buffers on the bank inputs,
* the power and static drop, which count each bank at an assumed 4 mW.

Hand-off views
--------------

``make handoff`` builds every view from the routed databases of both levels
into ``build/handoff``, and ``make signoff`` builds them too. The views are
never committed. ``build/handoff/SHA256SUMS`` lists the sums of every file.

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - path under ``build/``
   * - lane abstract
     - ``jam_lane-views``
     - ``handoff/jam_lane/jam_lane.lef``
   * - lane timing models, one a corner
     - ``jam_lane-views``
     - ``handoff/jam_lane/jam_lane_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - lane GDS
     - ``jam_lane-gds``
     - ``handoff/jam_lane/jam_lane.gds``
   * - lane netlist
     - ``jam_lane-final``
     - ``handoff/jam_lane/jam_lane.v``
   * - lane parasitics, one a corner
     - ``handoff``
     - ``handoff/jam_lane/jam_lane_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - lane constraints
     - ``handoff``
     - ``handoff/jam_lane/jam_lane_func.sdc``, ``jam_lane_shift.sdc``
   * - top GDS with the lanes and the kit's cells
     - ``jam_top-gds``
     - ``handoff/jam_top/jam_top.gds``
   * - top netlist
     - ``jam_top-final``
     - ``handoff/jam_top/jam_top.v``
   * - top parasitics, one a corner
     - ``handoff``
     - ``handoff/jam_top/jam_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - top constraints
     - ``handoff``
     - ``handoff/jam_top/jam_top_func.sdc``, ``jam_top_shift.sdc``
   * - top constraints for the lanes timed flat
     - ``handoff``
     - ``handoff/jam_top/jam_top_flat_func.sdc``
   * - clock report at SS and FF
     - ``jam_top-clock-report``
     - ``handoff/jam_top/clock_report.txt``

Each lane timing model is written in a session of its own with only that
corner's libraries loaded, from the functional constraints without their
``set_driving_cell`` lines. With several corners loaded the fast model would
take the slow clock-to-output, and with the driving cell every arc would
carry its delay.

The kit gives one set of wire resistance and capacitance for every corner.
Its extraction rules hold a single model, and its layer settings one value a
layer. Each corner's parasitics are still extracted in a session of their
own, choosing the rules' model for that corner (model 0 for all three), so a
kit with corner models needs only the index changed. The three files are
therefore identical, and every net in them has the total capacitance of the
routed layout's own extraction. Only the cells differ between the corners.

The netlists leave out tap and filler cells. The top's netlist and
parasitics hold each lane as an instance of ``jam_lane``. To time the lanes
flat, the lane's netlist and parasitics are read once for each instance
``u_lane0`` to ``u_lane7``, and ``jam_top_flat_func.sdc`` is read after the
functional constraints, since it bounds the crossings inside the lanes.

Rebuilding
----------

From a checkout, with the tools installed that the tools note (*Tools*)
lists::

    make BUILD=DIR handoff

builds both levels from synthesis to GDS where ``DIR`` holds no up-to-date
layout, then every view. ``make signoff`` in a clean clone of ``d60de7b``
built both levels and gave the lane's DEF, the top's DEF and the top's
parasitics byte for byte as a separate build of the same scripts had
(runs/release-5.rst). The clock report runs only when its summary is older than the
routed files. It fails on the misses below, so its verdict is kept in the
file and the build goes on.

What was not checked
--------------------

* Three targets that the sign-off command does not measure are missed on
  the C5 layout, each listed in the project's ``signoff/pending`` with its
  cause: core_clk reaches its latest register at 611.6 ps at SS against
  600 ps; flat timing with the lanes from their netlists meets the functional
  mode at SS and FF but misses hold in the shift mode inside the lanes, at
  their FIFO synchronizers (-26.7 ps at SS, -45.1 ps at FF); and the MAC
  paths carry 1,305 hold buffers against the few hundred aimed at.
* The wires have one set of extraction values at every corner, so neither
  temperature nor process moves them in the SS and FF figures.
* The views were not read back by a chip flow. The lane's abstract and models
  were read by the top's own layout and sign-off, and the top's GDS by its
  DRC and LVS, whose deck ran on 632 of the die's 3,160 windows.
* There is no abstract or timing model of the top. The chip takes it as
  GDS, netlist and parasitics.
* The banks are empty cells in the GDS, and every figure that rests on their
  model is an estimate (see *Memory model*).
* The power and drop figures are at TT with the testbench's workload, and
  the bump places above are assumed, not taken from the chip's bump map.
