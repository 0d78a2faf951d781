Change C1 and the closure round on it
=====================================

Route 8 carried some 38,000 hold buffers on the top's MAC inputs and failed
setup by 178.8 ps at the MAC inputs once the lanes were read flat, and the
shift mode failed hold across every lane edge (runs/signoff-3.rst). Change C1
(commit ``e8c6575``, reviewed as in doc/design_review.rst) puts a register
slice with a skid register on each MAC stream in the top and selects
``scan_clk`` once at each clock's entry. This record follows the layouts built
on it, one fix a run, and the whole runs that closed the round.

Lane
----

The lane lost its ``scan_clk`` pin and clock selects and gained ``rx_admit``.
Its whole run passed at ``764abd6`` (``jam_lane-signoff-5``) and again at
``224cb41`` (``jam_lane-signoff-6``), after its MAC-edge pins were spread over
its width::

  SIGNOFF PASS jam_lane: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - run
     - setup / hold
     - static drop
     - power (TT)
     - cells placed
   * - ``jam_lane-signoff-5`` (``764abd6``)
     - +8.0 / +5.3 ps
     - 0.24%
     - 12.96 mW
     - 44,801
   * - ``jam_lane-signoff-6`` (``224cb41``)
     - +19.1 / +5.5 ps
     - 0.23%
     - 13.09 mW
     - 45,130

Both covered 99.6% of lines and 98.9% of branches and caught 27 of 30
mutants and 20 of 20 control mutants; the die is 14,475 um2 against the
14,476 um2 of the RTL freeze. The lane's own
checks at ``224cb41`` pass: scan flush through its four chains and the
four-state reset check.

Top layouts
-----------

Each row is one build of the top from the stage that its fix changed. The
figures are the flow's own reports (final stage at SS with extracted
parasitics, global-route overflow in tracks).

.. list-table::
   :header-rows: 1

   * - run
     - what it showed
     - fix that followed
   * - A, 5 um port strips
     - the slices' clock tree 152 to 328 ps, with 67 to 124 ps of skew and
       108 ps slews: the legalizer, which keeps other cells out of a fence,
       put the tree's buffers in the fan-out channel across the lane
     - strips of 7.5 um from the centre channel's spare height, the slices
       fenced in the outer rows (``d310a4e``)
   * - B, 7.5 um strips
     - global-route overflow of 17,776 and then 32,556 tracks, all in the port
       strips: the lane's MAC pins crowded into 70 um, and the top's pins in
       another order
     - the lane spreads its MAC pins over its width, the top places each MAC
       pin over its lane pin (``224cb41``)
   * - C, pins in line
     - overflow 250 tracks; 17,700 hold buffers from the shift mode, where
       16 setup-repair buffers on the way to the core select put 850 ps
       ahead of the trunk and the 5% derates on 1,400 ps of insertion
       failed every chain hop
     - a root buffer at the ``scan_clk`` pin with a branch to each kind of
       select (``e4f54dc``)
   * - D, new scan root
     - ``ctl_clk_out`` 100 ps early at FF in the shift mode: a delay chain of
       28 stages, set at SS, shrinks more at FF than the trees
     - ``ctl_clk_out`` taken from a leaf of ctl_clk's tree; the ingress
       slices 30 ps ahead of the lane's port registers (``190d477``)
   * - E, route 9, ``190d477``
     - setup +94.2 ps, overflow 268 tracks, one router marker (M6, more nets
       than tracks at (378.7, 196.6) um); hold -113.5 ps at SS into
       ``u_clkctl.hold_count[2]`` from a chain hop; the netlist drives
       ``ctl_clk_out`` from the select and the pad (sign-off structure)
     - the select's net renamed, the MAC slices moved behind the lane's
       port chain, ungated flops grouped in each chain, the trunk root at the
       H-tree centre, the core select's scan branch made to wait for the
       port selects' branch (``64c9493``, ``97e2c6d``)
   * - F, route 10, ``97e2c6d``
     - setup +87.4 ps, overflow 282 tracks, no router marker; the flow's
       worst hold is ``ctl_clk_out`` in the shift mode (-81.7 ps, which the
       sign-off run of E passed); scan flush of all 40 chains (the port
       chains 3,398 flops), reset check and floorplan check (94 of 94) pass;
       flat timing worse than E in the shift mode (below), and 23,138 hold
       buffers on the MAC paths against E's 18,691
     - the wait on the core select's scan branch taken out again, since it
       added some 150 ps of shift insertion and its derates outweighed what
       it aligned (``acff8d7``)
   * - G, route 11, ``acff8d7``
     - setup +75.8 ps, overflow 266 tracks, no router marker; flat timing
       meets the functional mode at SS and FF, shift hold -51.2 ps at SS
       (81 ends) and -36.4 ps at FF (429 ends); scan flush of all 40 chains,
       reset check pass; 33,200 hold buffers, 23,500 of them on the MAC paths
     - a sign-off structure check on it (``--only structure``) found nine
       nets with drivers that fight: the nets that kept the names of
       ``ctl_clk_out`` and of the eight port chains' ``scan_out`` ports on
       their old drivers after the ports moved; the flow renames them and
       drops the port buffer left without a load (``7c8329e``, route 12,
       whose structure check alone passes the drivers item)
       and a slack check alone met setup everywhere and missed hold at FF by
       25.8 ps (36 ends) and in the shift mode at FF by 23.1 ps (38 ends),
       both from the register block's ``mgmt_wdata`` into lane 5

Top whole run on route 9
------------------------

``jam_top-signoff-4`` ran on route 9 (run E, commit ``190d477``), one whole run
at a time, from 03:02. LVS passed (7 of 7) at 8,766 s; the run was still in
its routing check when the session ended, so its routing, levels, goals and
record checks and its verdict line were not reached. Its checks::

  FAIL  size         fail cells: 59542 cells (at most 48000), buffers and
                     ties aside; 32000 planned
  FAIL  structure    fail drivers: 1 nets with drivers that can fight not
                     listed under [[allow]] what = "drivers": ctl_clk_out
  FAIL  equiv        fail macros: 8 of 9344 macro inputs differ from the
                     synthesised netlist: u_lane7/scan_in[3], ...
  FAIL  rtl          fail macros: 8 of 9344 macro inputs differ from the RTL
  FAIL  slack        setup/func/SS -0.00146 ns, u_stats.read_pending to
                     u_regs.snapshot[7], 1 end; hold/func/FF -0.034511 ns,
                     u_regs.udp_port[11] to u_lane5/cfg_udp_port[11], 61 ends;
                     hold/shift/FF -0.029576 ns, 49 ends; the three pending
                     rows for ctl_clk_out's output hold in the shift mode
                     fail as stale, since it now passes
  FAIL  drc          rule/M6.AUX.3: 2 of 'M6 may not bend' at (378.75,
                     196.61) in jam_top
  FAIL  clocks       only the two pending rows for the core_clk port skew,
                     which now passes: nothing fails under them
  PASS  bench 24/24, coverage 3/3, crossings 10/10, placement 4/4, grid 7/7,
        gatesim 24/24, mutants 5/5, macros 11/11, parasitics 3/3,
        electrical 13/13, corners 11/11, power 12/12, ir 2/2,
        exceptions 3/3, constrained 19/19, sdc 29/29

The port skew of ``core_clk``, which failed at route 8 because a chain
started on the reset hold counter at the trunk root, passes now that the
stitch keeps ungated flops off the chain ends; the output hold of
``ctl_clk_out`` in the shift mode passes with the port taken from a leaf of
ctl_clk's tree. Structure, equivalence and the RTL comparison failed on two
faults of the layout scripts, both fixed after the run (``64c9493``,
``97e2c6d``) and not yet read by a whole run. The cell bound is the cost of
the slices (doc/plan.rst, *Size*). signoff/pending lists every miss.

Cells by cause
--------------

``make jam_top-buffer-count`` on the routed top.

.. list-table::
   :header-rows: 1

   * - cause
     - route 8 (``d099f96``)
     - run E (``190d477``)
     - run F (``97e2c6d``)
   * - logic
     - 22,950
     - 35,231
     - 35,000
   * - registers
     - 19,112
     - 23,904
     - 23,904
   * - hold buffers
     - 39,890
     - 30,206
     - 37,758
   * - long-wire buffers
     - 20,214
     - 20,485
     - 22,771
   * - setup repair buffers
     - 19,249
     - 18,906
     - 19,914
   * - clock tree
     - 3,443
     - 3,154
     - 3,175
   * - port buffers
     - 1,869
     - 2,486
     - 2,490
   * - placed cells (no taps, fill, decap)
     - 127,688
     - 135,352
     - 145,990

Hold buffers on the MAC paths fell from 24,610 to 18,691 at run E and rose
to 23,138 at run F, far from the few hundred that were the aim. At run E,
5,563 run from the MAC inputs into the slices, 9,405 from the slices to the
MAC outputs, 2,102 from the slices into the lanes and 1,068 between slices.
Flat timing meets the functional MAC paths with margin, and which mode's hold
check called for these buffers was not separated. The likely cause is the
shift mode's port budgets, counted against the mean arrival over about 1 ns
of ``scan_clk`` insertion with the 5% derates on either side: the runs with
more shift insertion carried more of them.

Long-wire buffers did not move. The repair that places them reports nets into
or over the lanes that need sharper edges (16,711 nets at run E). The
register block's 128-bit state window to and from all eight lanes takes
7,278 of them, the delay banks' read data 1,955.

Flat timing and clock report
----------------------------

Flat timing with the lanes read from their routed netlists, run E:

.. list-table::
   :header-rows: 1

   * - session
     - setup worst
     - hold worst
   * - func SS
     - +5.1 ps
     - +17.9 ps
   * - func FF
     - +313.9 ps
     - +5.3 ps
   * - shift SS
     - +2,467.6 ps
     - -75.5 ps (83 ends)
   * - shift FF
     - +2,552.4 ps
     - -50.3 ps (316 ends)

At run F, with the core select's scan branch held back to the port selects',
the functional mode met setup (+21.9 ps at SS) and hold at SS, missed hold at
FF by 20.3 ps on 14 scan hops in the statistics, and the shift mode missed
hold by 70.4 ps at SS (240 ends) and 83.2 ps at FF (1,509 ends), now from the
lanes' port sides into their core sides: the wait overshot.

Route 8 gave -178.8 ps of setup at SS (1,770 ends) and shift hold of
-457.5 ps. The shift misses left lie inside the lanes, from core-side
registers to the first stages of their FIFOs' synchronizers on the port side:
the port selects' branch of ``scan_clk`` spans the die and came 60 ps after
its target, so the lanes' port trees run late against their core trees.

The clock report of run F gives a trunk spread of 28.3 ps at SS and 21.2 ps
at FF against 25 ps, with the root at the H-tree centre, where run E, with the
root 28 um west of it, gave 35.7 and 27.0 ps. In both the west gates arrive
after the east ones (by 16 ps in E and 22 ps in F) and the top gate first, so
moving the root was not the cure that the arm lengths suggested; the spread
stays open. Run F's other clock figures: core_clk insertion 583.2 ps, skew
71.5 ps, ctl_clk insertion 593.5 ps at SS.
