Release run 3: ``make signoff`` from a clean checkout, on change C2
==================================================================

Commit ``561f8c4`` (the RTL, constraints and layout scripts of change C2,
``4aa7107``; the bench of ``bfc01d6``, whose back-pressure run was extended
for mutant survivor top 16), cloned afresh into a folder of its own and built
into an empty build folder, with ``HOME`` a new empty folder, ``TMPDIR=/tmp``,
the flow's scripts and kit under ``FLOW_HOME`` and ``PDK_ROOT``, and nothing
else in the environment but ``PATH``, by one command::

    /usr/bin/time -v make signoff

Started 2026-12-23 03:14:47 UTC, ended 05:04:59 UTC: 1 h 50 min 11 s, exit
code 2, peak resident memory 25.5 GB in one process. A continuous-integration
check on another clean clone of the same commit ran beside it for its first
17 minutes (passed, 990 s).

Result: the lane: SIGNOFF PASS. The top: SIGNOFF PASS. The command failed on
two own checks, the clock report (core_clk insertion 622.3 ps at SS against
600 ps) and flat timing (shift-mode hold inside the lanes), both listed in
signoff/pending. The clone's folder has no locked limits beside it, so
neither sign-off run compared the limits with the lock (``lock`` not
applicable); the runs of the working tree at ``23b2a01``
(``jam_lane-signoff-9``, ``jam_top-signoff-7``, runs/jam_top-c2-1.rst) did,
and passed it.

Layout: the one of runs/jam_top-c2-1.rst. The DEF, SPEF and netlist of both
levels came out identical byte for byte to that run's build.

The lane
--------

``jam_lane-signoff-10``::

    SIGNOFF PASS jam_lane: 26 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, faults, record

Its figures equal ``jam_lane-signoff-9``'s; mutant survivors lane 9, 15 and
27. Own checks: scan flush, four-state reset check, SLVT share 7.6%,
utilization 57.7%: all pass.

The top
-------

``jam_top-signoff-8``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        24 of 24 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    10 of 10 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        45 of 45 items passed
    PASS  corners      11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  mutants      5 of 5 items passed
    PASS  power        12 of 12 items passed
    PASS  macros       11 of 11 items passed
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
    SIGNOFF PASS jam_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Figures equal ``jam_top-signoff-7``'s: 46,558 cells synthesized (46,543
counted against 48,000), setup +8.0 ps and hold +2.8 ps, 240.8 mW, die
307,814 um2. Mutant survivors: top 4, 94 and 99 (doc/testbench.rst); top 16
is caught by ``+test=backpressure``.

Own checks of the top: cell checks (SLVT 10.7% of the top's own cells, 8.4%
of the design), floorplan check 22 of 22 and 94 of 94, scan flush through 40
chains and the four-state reset check pass; the clock report fails on
core_clk insertion alone (622.3 ps at SS) and flat timing on shift-mode hold
alone (-34.4 ps at SS, 117 ends; -58.6 ps at FF, 1,506 ends), with the
functional mode met (setup +13.1 ps at SS, hold +3.3 ps at FF). Hand-off
views built.
