Change C2: one forward slice on rx, none on tx
==============================================

Commit ``4aa7107`` (RTL and flow) with the review record of ``217e8f2`` and
the bench of ``a859a72``. Both levels were built by ``make all`` into an empty
build folder; the lane's inputs are unchanged, and its layout came out equal
to release-2's in every figure of its final report (45,130 cells,
8,029.2 um2, setup +14.3 ps and hold +5.5 ps in the flow). Then the own checks
of both levels, one whole sign-off run of the lane and one of the top, one at
a time, and the hand-off views.

Why
---

At release-2 (runs/release-2.rst) the top was ``SIGNOFF OPEN`` on one item,
its size: 59,542 synthesized cells against the specification's bound of
48,000. The MAC slices of change C1, two a lane, each a main and a skid
register behind a registered ``tready``, took 16,816 of them
(runs/jam_top-size-1.rst). The flat timing that had called for the slices
needs only a register of the top's own on each port clock at the lanes'
port latency, so that the MAC budgets count from the registers they face.
A forward register on ``rx`` gives that; on ``tx`` the lane's egress output
register already drives the MAC from the lane's port tree.

Variants considered
-------------------

Top netlists from synthesis (the synthesis summary's cell count, which is a
few dozen cells above the sign-off size check's, since that leaves buffers and
ties aside: 59,577 against 59,542 at release-2):

.. list-table::
   :header-rows: 1

   * - variant
     - cells
   * - release-2: two slices a lane, main and skid registers, registered ``tready``
     - 59,577
   * - slices behind clock gates (runs/jam_top-size-1.rst)
     - 54,939
   * - forward slices on rx and tx, data stored inverted
     - 52,406
   * - forward slices on rx and tx, data stored in true polarity
     - 50,099
   * - forward slice on rx only, tx wired through (C2 before the review)
     - 46,546
   * - the same with the review's fixes C2-1 and C2-2 (``4aa7107``)
     - 46,558

A variant that moved each delay controller (``jam_dlyctl``) into its lane
was also built as far as the lane's floorplan and dropped: the specification
puts the delay buffer of two banks with its descriptors in the top, and the
lane's floorplan grew to 88.02 um against its fixed height of 78.84 um.

The change was reviewed before the layout (doc/design_review.rst,
*Change C2*). Two of the reviewer's cases failed in simulation and were fixed
in the RTL (a lane read idle while ``tx<N>_tready`` held its last beat; an
asynchronous fall of ``rx<N>_tready`` on a reset asserted in the port clock's
low phase). The bench gained a check for each; each fails on the RTL with
its fault put back, in both simulators, and passes on ``4aa7107``.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup worst (flow)
     - hold worst (flow)
   * - detailed placement
     - 73,884
     - +64.0 ps
     - +18.5 ps
   * - clock tree
     - 86,520
     - +28.3 ps
     - -70.2 ps (before the routing stages' repair)
   * - global route
     - 111,927
     - +8.1 ps
     - +1.3 ps
   * - detailed route
     - 111,927
     - +7.3 ps
     - +1.1 ps
   * - ECO (26 hold buffers at lane inputs)
     - 111,953
     - +13.1 ps
     - (the final report's FF figure carries no parasitics)

Global routing ended with 342 tracks over on 323 gcell edges, every one of
them within the edges' free tracks (the adjusted capacity), and the tightest
area at 102% of what detailed routing can fill, none of the die above 100%;
with setup met and hold at +1.3 ps, the detailed route was started. The router
finished with no violation, and its check after the ECO reads none
(``route_detail_drc.rpt``, ``eco_drc.rpt``: zero markers).

Layout picture: doc/img/jam_top_routed.png (routed) and
doc/img/jam_top_placed.png (placed), both from this build.

Sign-off
--------

The lane, ``jam_lane-signoff-9`` (``make jam_lane-signoff``)::

    SIGNOFF PASS jam_lane: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record

with the figures of ``jam_lane-signoff-8`` (setup +19.1 ps, hold +5.5 ps,
13.09 mW, die 14,475 um2); its mutant draw left lane 9, 15 and 27, as at
release-2.

The top, ``jam_top-signoff-7`` (``make jam_top-signoff``, the working tree at
``23b2a01``, whose RTL, constraints and layout scripts are those of
``4aa7107``), 75 minutes::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        24 of 24 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    10 of 10 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        12 of 12 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        45 of 45 items passed
    PASS  corners      11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  mutants      5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       61 of 61 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          29 of 29 items passed
    PASS  routing      5 of 5 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jam_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the top's run: 46,543 cells against the bound of 48,000, buffers
and ties aside (46,558 synthesized); setup +8.0 ps and hold +2.8 ps, the
worst over both modes and all corners (45 of 45 slack items); static IR drop
1.36% on VDD and 1.25% on VSS (limit 2.5%); 240.8 mW at the workload; die
307,814 um2 (goal 307,815); coverage 99.7% of lines and 99.1% of branches;
mutants 28 of 30 and 18 of 20 (control) caught. The DRC deck ran on 632 of
the die's 3,160 windows, which the sign-off command draws. The mutant
survivors were top 4 and 99 (as at release-2: doc/testbench.rst), top 94
(as release-2's 95) and a new one, top 16 (``jam_front.sv:373``, bit 6 of
``bth_pos`` stuck at 0 in lane 0's front skid register), for which the
back-pressure run was extended afterwards (doc/testbench.rst, ``bfc01d6``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lane: scan flush, reset check, cell checks
     - pass (4 chains, 256 bits each; control outputs known from cycle 24
       of reset; SLVT 7.6%, utilization 57.7%)
   * - top: cell checks
     - pass: SLVT 10.7% of the top's own cells, 8.4% of the whole design
       (at most 28%); lane utilization 57.7%
   * - floorplan check (lane placement, top floorplan)
     - 22 of 22, 94 of 94
   * - top: scan flush, 40 chains
     - pass; each lane's port chain is now 2,954 flops (2,803 in the lane,
       151 in the top's slice and reset stages)
   * - top: four-state reset check
     - pass
   * - top: clock report
     - one miss, core_clk insertion 622.3 ps at SS against 600 ps
       (release-2: 635.5 ps); trunk spread 14.3 ps, core_clk skew 56.3 ps,
       ctl_clk insertion 580.8 ps, port clock skew 16.8 to 18.4 ps, balance
       below the gates 6.5 to 11.3 ps, all within their limits
   * - top: flat timing
     - functional mode met at SS and FF (setup +13.1 ps at SS, hold
       +17.9 ps at SS and +3.3 ps at FF); shift mode misses hold inside the
       lanes: -34.4 ps at SS (117 ends) and -58.6 ps at FF (1,506 ends),
       against -48.4 and -78.7 ps at release-2
   * - hand-off views
     - built

Review cases C2-3 and C2-4 on the layout:

- C2-3 (``tx<N>_tready`` into the lane's egress register): met. Flat timing
  gives the worst ``tx<N>_tready`` setup slack at SS as +171.6 ps (lane 7)
  and +392.7 ps at FF, with hold met; the top's sign-off slack items pass in
  both modes at every corner.
- C2-4 (hold from the lanes into the slices without the 30 ps lead): met.
  The top's sign-off hold passes in both modes at FF (worst +2.8 ps over the
  whole top), and flat timing's functional hold is +3.3 ps at FF.

Cells by cause
--------------

``make jam_top-buffer-count`` on the routed top, against release-2's
(runs/release-2.rst, *Cells by cause*):

.. list-table::
   :header-rows: 1

   * - cause
     - release-2 (``9b96971``)
     - C2 (``4aa7107``)
   * - logic
     - 35,351
     - 25,473
   * - registers
     - 23,904
     - 20,352
   * - hold buffers
     - 17,864
     - 14,217
   * - long-wire buffers
     - 21,980
     - 22,302
   * - setup repair buffers
     - 22,081
     - 22,957
   * - clock tree
     - 3,511
     - 3,186
   * - port buffers
     - 2,489
     - 2,488
   * - placed cells (no taps, fill, decap)
     - 128,158
     - 111,953

The C2 count also gives 729 clock gates from synthesis, 217 tie cells and 32
macros (lanes and banks); release-2's record does not list those rows.

Hold buffers on the MAC paths: 6,228 (8,912 at release-2): 4,937 on nets
that a MAC input and a slice share into the slice's registers, 630 from MAC
inputs alone into the slices, 544 where the lane's ``rx_*`` also share the
net, 24 from ``tx<N>_tready`` into the lanes, and 93 on paths between slices,
from slices to the clock control and into the lanes' ``rx_*``. This is still thousands, not the few hundred aimed at.

Why the MAC inputs still take hold buffers
------------------------------------------

A timing session on the routed top with its parasitics in every scene
(outside the flow, not committed) reported the hold path of five MAC inputs
in each mode and corner, and the delay of the hold buffers on each:

.. list-table::
   :header-rows: 1

   * - input
     - hold buffers
     - func FF slack
     - without them
     - shift FF slack
     - without them
   * - ``rx0_tdata[5]``
     - 5 (74.7 ps)
     - +78.0 ps
     - +3.3 ps
     - +36.3 ps
     - -38.4 ps
   * - ``rx0_tdata[77]``
     - 5 (58.8 ps)
     - +61.6 ps
     - +2.8 ps
     - +19.9 ps
     - -38.9 ps
   * - ``rx3_tkeep[2]``
     - 5 (73.3 ps)
     - +76.0 ps
     - +2.7 ps
     - +34.6 ps
     - -38.7 ps
   * - ``rx5_tvalid``
     - 4 (60.3 ps)
     - +72.7 ps
     - +12.4 ps
     - +32.9 ps
     - -27.4 ps
   * - ``tx2_tready``
     - 3 (46.4 ps)
     - +79.3 ps
     - +32.9 ps
     - +37.8 ps
     - -8.6 ps

A second session of the same kind took every MAC input (1,184 ports) and,
on each one's worst hold path in each mode, the delay of the hold buffers on
it. Every one of those paths carries hold buffers. Without them all 1,184
inputs would miss hold in the shift mode at FF, and 109 would miss in the
functional mode at FF, by 4.0 ps at most (``rx5_tdata[112]``); at SS the
functional mode would meet every input by 27.1 ps or more. The functional
mode alone would thus call for one buffer on about a tenth of the inputs;
the shift mode calls for about 39 ps on every data input. In the shift mode the budget counts from
``port_shift_<N>`` at the slice register nearest the mean arrival, some
450 to 510 ps of ``scan_clk`` tree from the port at FF. The timer takes that
reference pin's arrival early (-5%) and the capturing register's late (+5%)
and credits no common path between the two (clock reconvergence pessimism
0.0 ps), so about 10% of the whole insertion, 50 ps at FF, is charged to
every input. The capturing registers are scan flops, and the kit's model of
them keeps an unconditional hold check on ``D`` beside the checks that
``SE`` low enables, so ``scan_en`` held high in the shift mode does not turn
the check off, although the register then takes ``SI``. The fix is a matter
of the shift mode's clocking of the MAC ports (a shorter ``scan_clk`` path
to the port registers, or a budget whose reference shares the registers'
clock path), not of the functional interface; no layout has been built from
either.

Times
-----

``make all``: about 13 minutes for both levels. The lane's whole sign-off
run: about 12 minutes. The own checks and the hand-off views: 7 minutes, beside the lane's
sign-off run. The top's whole sign-off run: 75 minutes (4,482 s), alone
but for bench simulations and a continuous-integration check on a clean
clone of ``23b2a01`` (passed, 975 s).
