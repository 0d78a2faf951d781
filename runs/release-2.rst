Release run 2: ``make signoff`` from a clean checkout, with the hold ECO
=========================================================================

Commit ``9b96971`` (the flow of ``4dfba1b``, whose ECO stage mends the
release-1 hold miss at FF; the later commits change documents only), cloned
afresh and built into an empty build folder with an empty home folder, in the
environment of release-1 (runs/release-1.rst), by one command::

    /usr/bin/time -v make signoff

Started 2026-12-22 17:41:16 UTC, beside the end of release-1's top sign-off
run, which the machine's memory could not hold with this run's checks
(runs/release-1.rst). From 18:32 UTC this run had the machine to itself.

Result: the lane: SIGNOFF PASS. The top: the run ended with the verdict line ``SIGNOFF OPEN jam_top (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record``. Of its groups, 28 passed, size is open on its pending row (59,542 cells against 48,000), and none failed. Setup and hold were met in every mode and corner (45 of 45 slack items; hold +2.1 ps at FF, setup +45.3 ps at SS). The own checks failed on the clock report (core_clk insertion 635.5 ps at SS) and flat timing (shift-mode hold inside the lanes), both listed in signoff/pending.

Layout: the same route 14 as release-1 (runs/jam_top-route-13.rst), with
584 hold buffers at the lane inputs from the ECO stage (runs/release-1.rst,
*Hold ECO*); every clock figure equals release-1's. The lane is that of
``224cb41``.

The lane
--------

``jam_lane-signoff-8``::

    SIGNOFF PASS jam_lane: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record

Its figures equal release-1's and ``jam_lane-signoff-6``'s: setup +19.1 ps
(SS), hold +5.5 ps (FF), static IR drop 0.23%, 13.09 mW at the workload
(TT), die 14,475 um2, coverage 99.6% of lines and 98.9% of branches, 27 of
30 mutants caught (20 of 20 in the control logic). Own checks: scan flush
through its four chains, four-state reset check, SLVT share 7.6%, row
utilization 57.7%, floorplan check 22 of 22: all pass.

The top
-------

``jam_top-signoff-6``:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    OPEN  size         1 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    10 of 10 items passed
    PASS  rtl          6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  grid         7 of 7 items passed
    PASS  mutants      5 of 5 items passed
    PASS  macros       11 of 11 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        45 of 45 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        12 of 12 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       61 of 61 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          29 of 29 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN jam_top (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record


Own checks of the top:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush, 40 chains (8 of the top, 4 in each lane), 256 bits each
     - pass, 0 mismatches
   * - four-state reset check
     - pass
   * - SLVT share: top's own cells, whole design
     - 9.5%, 8.1% (at most 28%)
   * - floorplan check of the placed top
     - 94 of 94
   * - clock report, SS and FF, both modes
     - one miss: core_clk insertion 635.5 ps at SS against 600 ps
       (runs/release-1-clock-report.txt; this run's report is the same to the
       tenth of a picosecond in every functional-mode figure)
   * - flat timing, SS and FF, both modes
     - functional mode met (setup +21.9 ps at SS, hold +5.6 ps at FF);
       shift mode misses hold inside the lanes (-48.4 ps at SS, 116 ends;
       -78.7 ps at FF, 1,454 ends)
   * - hand-off views
     - built

Cells by cause
~~~~~~~~~~~~~~

``make jam_top-buffer-count``: logic 35,351, registers 23,904, hold buffers
17,864 (release-1: 17,280; the ECO added 584), long-wire buffers 21,980,
setup repair buffers 22,081, clock tree 3,511, port buffers 2,489; 128,158
placed cells without taps, fill and decap. Hold buffers on the MAC paths:
8,912 (4,585 from the MAC ports into the slices, 1,018 where ports and
slices share a net, 2,520 from the slices into the lanes' ``rx_*``), against
8,395 at release-1 and 24,610 at route 8.

Times
-----

Started 2026-12-22T17:41:16Z, ended 2026-12-22T21:05:38Z: 3:24:22 in all, exit code 2. The lane was built in 5 minutes, the top (with its ECO stage) in about 30 beside the lane's checks and sign-off run, and the top's sign-off run took the rest, beside the top's own checks and hand-off views (about 20 minutes).
