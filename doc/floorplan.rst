Helmsley-JAM floorplan
======================

The top, ``jam_top``, is a stack of horizontal bands on a 2:1 die. The eight
lanes form two rows of four along the north and south edges, facing their MACs,
and the 24 banks stand upright in two rows between them, each group of three
under (or over) its own lane. The register block and the clock entry take a
strip along the west edge. Everything is placed by the floorplan scripts from
queries on the netlist, and the sizes below follow from the lane's abstract,
so they are worked out again whenever the lane changes.

.. image:: img/jam_top_placed.png
   :width: 100%

The picture is the placed top of change C3 (commit ``e081740``), shaded by
placement density: the lanes along both edges, their banks in the two rows
between them, and the densest cells in the pin channels and the centre.

Bands
-----

From north to south:

.. list-table::
   :header-rows: 1

   * - band
     - height
     - contents
   * - north port strip
     - 7.5 um
     - the MAC slices and port buffers of lanes 0 to 3
   * - north lanes
     - lane height *h*
     - ``u_lane0`` to ``u_lane3``, west to east, R0, MAC pins north
   * - north fan-out channel
     - 15 um
     - lane gates 0 to 3 with their enable flops, the lanes' boundary wiring
   * - north bank row
     - 84 um
     - banks of lanes 0 to 3, delay controllers, hold buffers
   * - centre channel
     - 20 um or more
     - trunk spine, top gate, statistics
   * - south bank row
     - 84 um
     - banks of lanes 4 to 7
   * - south fan-out channel
     - 15 um
     - lane gates 4 to 7
   * - south lanes
     - *h*
     - ``u_lane4`` to ``u_lane7``, MX, MAC pins south
   * - south port strip
     - 7.5 um
     - the MAC slices and port buffers of lanes 4 to 7

Across the die, from west to east, a 15 um west strip holds the clock entry,
ctl_clk's gate and the register block. Then come four lane columns of
the lane width *w* with 10 um channels between them, and at least 5 um at the
east edge. Lane *k + 4* stands under lane *k*, so the south half is the north
half mirrored about the centre line.

Die
---

With *w* and *h* taken from the lane's abstract, the stack gives

* height *H* = 2 (7.5 + *h* + 15 + 84) + 20 = 2 *h* + 233 um,
* width *W* = 15 + 4 *w* + 3 x 10 + 5 = 4 *w* + 50 um.

The die is 2 *H* by *H*. When 2 *H* is the larger, the lane channels widen up to
their limit of 12 um and the east margin takes the rest. When 4 *w* + 50 is the
larger, *H* is raised to half of it and the centre channel takes the extra
height. Both edges are rounded up to the 0.27 um row pitch.

The two sides match, with no spare band, when *w* = *h* + 104 um. A lane of
area *A* (its cell area over the 54% starting utilization) is then

    *w* = (104 + sqrt(104² + 4 *A*)) / 2.

The port strips were 5 um until the MAC slices (change C1) came into them.
C1's two slices a lane were some 600 flops and 1,500 selects and inverters,
about 400 um2, which filled a 5 um strip (3.9 um of rows) to 56% before the
clock tree and repair buffers, and the legalizer, which keeps other cells out
of a fence, put those buffers 80 um away across the lane. At 7.5 um the slices
are fenced in the outer 4.5 um of rows and the 7 rows next to the lane stay
free for their tree and repair buffers. The 2.5 um a strip comes from the
centre channel's spare height, so the die is unchanged. Change C2 left one
slice a lane of about 150 flops and 300 other cells, and the strips as they
were. Change C3 puts a scan select ahead of 148 of those flops, about 9 um2 a
lane, in the same strips.

For the plan's 24,000 cells (6,300 um² at 54%) that was 145 x 43 um and a die of
630 x 315 um, with 5 um port strips. A lane twice that size should grow to about 174 x 72 um, not
taller at 145 um: a 145 x 87 um lane would leave an east margin of 170 um.

Present die
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - lane abstract
     - 183.600 x 78.840 um
   * - die
     - 784.620 x 392.310 um
   * - lane channels
     - 10.00 um
   * - port strips
     - 7.5 um each
   * - centre channel
     - 21.30 um
   * - east margin
     - 5.24 um

The lane was widened to 183.6 um, the width at which a lane of its area fills
the 2:1 die, so the east margin is gone and the spare height goes to the
centre channel. The floorplan still prints the matched width on every run
(183.3 um at the lane's present area, with 7.5 um port strips).

Banks
-----

Each bank (``fakeram_256x128``, 16.72 x 84 um) has all its signal pins on M4
along its west edge as drawn, with the read data at the south end, the write
data in the middle and the address, enables and clock at the north end. A
channel can face at most two banks, so each lane's three banks form a group
with two pin channels of 12 um:

.. list-table::
   :header-rows: 1

   * - part
     - span from the group's west edge
     - north row
     - south row
   * - delay bank a
     - 0 to 16.72 um
     - MY, pins east
     - R180, pins east
   * - delay channel
     - 16.72 to 28.72 um
     - delay controller, hold buffers
     - as north
   * - delay bank b
     - 28.72 to 45.44 um
     - R0, pins west
     - MX, pins west
   * - state channel
     - 45.44 to 57.44 um
     - hold buffers
     - as north
   * - state bank
     - 57.44 to 74.16 um
     - R0, pins west
     - MX, pins west

The group, 74.16 um wide, is centred under its lane, so the delay channel is
centred 14.36 um west of the lane's centre and the state channel 14.36 um east
of it. The lane's core-side pins are grouped over these channels (``dly_*``
over the delay pair, ``st_*`` over the state bank, ``core_clk`` between them).
The south row is mirrored in X as well as the lanes, which keeps the clock,
address and enables at the end nearest the fan-out channel in both rows.

The banks are told apart by connectivity, not by name: the net of a bank's
``rd_out[0]`` reaches ``st_rdata`` of one lane (the state bank) or
``dly_rd_data`` of one lane (a delay bank, the low half being bank a).

The bank inputs need about five hold buffers each at every corner, which is
about 60 um² for a state bank (138 inputs) and 120 um² for the delay pair,
against about 1,000 um² of rows in each pin channel.

The rest of the bank row, about 35 um on either side of each group, holds the
rest of the delay controller with its frame stores and the memory wiring of
about 1,000 signals a lane.

Ports
-----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - north, over lane *N* (0 to 3)
     - ``rx<N>_*`` 148, ``tx<N>_*`` 148, ``port_clk_<N>``, ``port_rst_n_<N>``,
       ``scan_in`` and ``scan_out`` bits 8 + 4 *N* to 11 + 4 *N*
     - 306 a lane, 1,224
   * - south, under lane *N* (4 to 7)
     - as north
     - 306 a lane, 1,224
   * - west, southwest corner (5 to 15 um)
     - ``core_clk``, ``core_rst_n``, ``ctl_rst_n``, ``ctl_clk_out``
     - 4
   * - west, south half
     - ``s_axil_*``
     - 114
   * - west, north half
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 19
   * - east
     -
     - 0

The lane's 306 ports lie on M5 over the lane's own span, which has about 1,500
places at two tracks apart, so a fifth of them are used. The west pins are on
M4. Each group is found by name patterns (``rx<N>_*`` and so on), restricted to
its edge and span, and ``place_pins`` orders the pins within it.

Keep-outs
---------

* Over each lane, routing blockages on M1 to M6 cover the lane less a 1 um
  margin, which keeps the lane's own pins reachable. The top crosses a lane on
  M7 only.
* The channels between lanes carry soft placement blockages, so they stay free
  for wiring while their rows keep legal taps and end caps.
* Rows stop 1.0 um from a macro's side and 0.54 um from its top and bottom.
* The top routes signals on M2 to M7 (clocks on M4 to M7); M8 and M9 carry only
  the supply mesh.

Supply grid
-----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of a pair
     - where
   * - M1, M2
     - rails
     - 0.018 um
     - 0.54 um
     - rows
   * - M5
     - vertical
     - 0.12 um
     - 2.16 um
     - rows and over the banks, on the banks' M4 bars
   * - M6
     - horizontal
     - 0.288 um
     - 4.32 um
     - rows and over the banks
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - whole die, over the lanes on their M6 pins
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

The V6 and V7 arrays are cut at a 0.078 um pitch, which keeps the cuts at the
rule's 45 nm spacing, and the V8 arrays at 0.114 um, which keeps them clear of
the wide-metal rule on M8 and M9. The kit gives M8 and M9 no resistance, so the
grid script sets the extraction rules' 8.4 and 8.9 mohm per square.

The mesh is fed at the chip's bumps: VDD on a 50 um grid starting at (25, 25) um,
VSS on the same grid shifted by half a pitch, each bump a 16 um pad. Every bump
is given to the drop analysis as points 4 um apart along each M9 strap of its
net under its pad. ``scripts/bump_points.py`` prints them from a placed DEF, in
the form of the sign-off configuration's ``sources`` keys. At the present die
that is 153 VDD and 136 VSS bumps, with five points each.

Each bank row draws about 48 mW from 4 mW a bank. The top's share of the drop is
2.5% of the supply, against 0.5% inside each lane. A first estimate on the
placed top, with the bumps as 16 um sources, gave the figures below. They are
estimates: the lanes' power is assumed, the cells' activity is a flat 0.1 at
TT, and there is no clock tree yet, so the worst VDD point is the top gate,
which drives every top flop on one net.

.. list-table::
   :header-rows: 1

   * - power a lane (assumed)
     - total power
     - VDD drop
     - VSS drop
   * - 30 mW
     - 373 mW
     - 1.38%
     - 1.52%
   * - 60 mW
     - 613 mW
     - 1.38%
     - 2.19%

Gates and clock entry
---------------------

The nine regional gates are the kit's clock-gate cells of the ``jam_icg``
instances. A gate whose output reaches a lane's ``core_clk`` pin is that lane's
gate and is fixed in the middle of the fan-out channel under (or over) that
pin, so every lane gate sees the same trunk geometry. The remaining gate is the
top gate and is fixed on the centre line, midway across the lane array. Each
gate's enable flop, found by following its enable pin back through an
inverter, and a lane gate's other flops on the ungated clock (wake
synchronizer, enable change) are held in a 12 x 4.3 um region around the gate.

The core clock select (``u_clkctl.u_core_clk_mux``), ctl_clk's clock gate
(``u_clkctl.u_ctl_icg``) with the toggle flop that drives its enable
(``u_clkctl.ctl_divide``), the reset synchronizers (``u_core_rst_sync``,
``u_ctl_rst_root_sync``), ``ctl_rst_root_seen`` and the reset hold count are
held in a region of the west strip beside the ``core_clk`` pin.

Clock trunk
-----------

The trunk runs on M6 and M7 at the layers' least width (0.032 um) with
double spacing (0.064 um), in stages of at most 100 um, routed ahead of the
signals, each net within a tenth over its straight length. Its root is three
buffers side by side at the H-tree centre, one for each arm (west, east and
the top gate's), so that every trunk net has one driver and one load and its
bound holds it to its line. Every stage is the same SLVT buffer
(``BUFx12f``); the gates and the trees below them are SLVT, the clock port's
buffer is placed with the trunk, and the regional reset synchronizers hang on
their gates' taps (flow/top/routing.tcl, *Trunk*). At the least width the
flow's extraction and sign-off's give the trunk the same resistance, since
the extraction rules hold one width for each layer. The trunk is built by
script after detailed placement, from coordinates taken from the placed
gates. The picture in the README shows the routed top's clock nets over its
lanes and banks, from the C5 layout (runs/jam_top-c5-1.rst, commit
``d60de7b``).

.. list-table::
   :header-rows: 1

   * - part
     - from, to
     - length
     - buffers
   * - spine
     - core clock select (southwest), north along the west strip, east a
       little south of the centre line to the H-tree centre
     - 579 um
     - one at the select, five repeaters, then the three root buffers
   * - level 1
     - H-tree centre (406.8, 196.1 um) east and west to the middle of each
       pair of lane columns
     - 193.6 um
     - two
   * - level 2
     - north and south to the fan-out channels
     - 102.3 um
     - two
   * - level 3
     - east and west to the lane gates
     - 96.9 um
     - none, the wire ends at the gate

The H-tree is centred on the lane gates' clock pins, not on the die, since the
lane's clock pin lies off its centre. The top gate's arm repeats a lane
gate's: a run north from the root up the channel between the middle lanes to
the fan-out channel, then a bent run of the level-1 length whose end lies the
level-3 length from the top gate. Every gate thus sees the same cells driving
the same wire lengths.

scan_clk reaches the core select's scan input through three repeaters of the
same kind, on the trunk's layers and rules, from its root buffer at the
``scan_clk`` pin, so that the core path in the shift mode is made of cells
like the port selects' branch and both speed up alike between corners.

Trees below the gates
---------------------

Below each gate the top's sinks are split into groups, each on a net of its
own behind a pad buffer, and the tree builder is run only on those nets and on
the register stores' gated nets below them:

.. list-table::
   :header-rows: 1

   * - group
     - sinks
   * - ``gate_N``, ``gate_top``
     - registers and banks behind a gate (a lane gate keeps only the lane's
       clock pin on its own net)
   * - ``store_N``, ``store_top``, ``store_ctl``
     - the register stores' clock gates behind a gate or on ctl_clk
   * - ``free_N``, ``free_top``
     - a gate's ungated flops (enable, wake synchronizer, enable change), on a
       tap of the trunk beside the gate
   * - ``entry``
     - the reset synchronizers and hold count, on a tap of the trunk root
   * - ``ctl``
     - the ctl_clk registers
   * - ``scan_ports``
     - the scan_clk inputs of the eight port clock selects

Each group then gets a chain of delay buffers ahead of its pad, so that the
mean arrival at its sinks meets the lane's register latency: the arrival at the
lane's clock pin plus the lane's own tree, which its timing view gives
(190.9 ps at SS). The top gate, the entry and ctl_clk aim at the mean over the
lanes. The tree builder gives each store's gate a tree of its own and does not
balance them against one another, so a store group's chain aims its slower
stores at the target and every faster store gets a chain of its own ahead of
its gate. A store whose registers span more than 80 um (width plus height)
gets a copy of its gate for each half of them, and a register placed more than 150 um
from its lane gate is moved beside the gate. ctl_clk's gate and its toggle flop
stay on the trunk root with nothing ahead of them, so that ctl_clk can come as near the core
leaves as its own tree allows.

Measured clock figures
~~~~~~~~~~~~~~~~~~~~~~

``make jam_top-clock-report`` times the routed top at SS and FF in both
modes, with the lanes read flat from their routed netlist and parasitics, and
holds each figure to its limit. On the C5 layout (commit ``d60de7b``, run
release-5; the whole report is runs/jam_top-c5-1-clock-report.txt):

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - FF
     - limit
   * - trunk arrival at the gates
     - 406.9 to 420.3 ps
     - 290.4 to 298.4 ps
     -
   * - trunk spread
     - 13.4 ps
     - 8.0 ps
     - 25 ps
   * - core_clk insertion
     - 611.6 ps (miss)
     - 437.5 ps
     - 600 ps
   * - core_clk skew (spread of late arrivals)
     - 59.9 ps
     - 88.1 ps
     - 100 ps
   * - port_clk skew
     - 16.5 to 19.9 ps
     - 10.4 to 14.7 ps
     - 80 ps
   * - ctl_clk insertion
     - 622.2 ps
     - 393.9 ps
     - 715 ps
   * - enable slack, worst gate
     - 557.7 ps
     - 744.1 ps
     - 0
   * - top sinks behind a lane gate against its lane's registers
     - +3.6 to +13.3 ps
     - +0.3 to +5.7 ps
     - 30 ps

The trunk alone takes 407 to 420 ps to the gates at SS, against the plan's
280 ps, because it is about 980 um long now that the lane is 183.6 um wide,
and the lanes' registers lie about 156 ps behind their gates. The latest
sinks are the top's register stores, each behind its own gate and tree: a
statistics counter 205 ps behind the top gate sets the insertion, 11.6 ps
over the limit (signoff/pending). The gates are reached within 13.4 ps of
each other.

In the shift mode scan_clk reaches the lanes' port trees through the port
clock selects, while the core leaves lie behind the trunk. The selects'
scan_clk inputs therefore get a branch of their own, delayed so that the port
registers come 30 ps behind the core leaves' estimate (``scan_ports_lag``),
near the middle of the window that the lanes' crossings between the two
trees leave at SS. At FF that window is shorter than the timer's derates
take, and flat shift-mode hold inside the lanes is missed (signoff/pending).

Scan
----

The top's own flops are swapped for their scan twins after the floorplan and
stitched by place after a first global placement, into eight chains from
``scan_in[7:0]`` to ``scan_out[7:0]``. Each chain keeps to one clock tree, so no
lockup latch is needed: chains 0 to 6 share the core clock's flops (those
behind the nine gates, which scan mode opens) and chain 7 takes the ctl_clk
flops. The synchronizer stages have asynchronous resets, so they keep their
plain flops and stay out of the chains, and no chain ends on a first stage.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
   * - 0 to 6
     - ``core_clk``
     - 2,533 or 2,534
   * - 7
     - ``ctl_clk``
     - 1,319

Each lane adds its own four chains, so the scan flush of the whole top
(``make jam_top-scan-flush``) shifts 40 chains: chain counts above are from
the release run (release-1), after the MAC slices joined the top's chains.

Checks
------

``scripts/floorplan_check.py`` holds a placed DEF of either level, and the
level's settings, to the rules above. For the top it checks the aspect ratio,
the lane order, orientation and strips, the channel widths, each bank's row,
orientation and the width of the channel its pins face, the keep-outs and
halos, the side and span of every port, the gates and their enable flops, the
routing layers and the eight chains. For the lane it checks the utilization of
the rows, the sides of the MAC and core pins, the supply pins on M6 and the
four chains. It ends with a line of passed and failed checks and exits 1 on any
failure.

Engineering notes
-----------------

These notes were taken at the first placement of the top, before the MAC
slices and the narrow trunk; the release run's counts are in
runs/release-1.rst (*Cells by cause*).

* The top's netlist has 41,560 cells (18,418 flops) against the plan's 16,000.
  Most are the delay controllers' frame stores and the statistics. Their area,
  about 10,600 um² after placement, fills about 5% of the free rows, so the bank rows
  and the centre channel hold it without crowding.
* The register stores gate their clocks per entry, which brings 704 more clock
  gates into the top. The scripts therefore find the nine regional gates by the
  trunk net they share, never by count or name.
* Of the 2,493 port buffers, all but the 53 of the west pins sit in the north and
  south port strips.
* The worst core_clk ends after placement are the lanes' scan outputs, timed in
  the functional mode at 500 ps, which the lane's view reaches only after 471 ps
  (first placement run). The top's own ends meet by 57 ps or more.
* About 40,000 hold buffers join the top between the tree and the routes,
  most of them on the MAC inputs. The top's port budgets count from the port
  clock's source, since the top has no port register, while the lane's
  registers lie 164 ps behind its pin (SS), so each input needs about 190 ps
  of delay at the top.
