Release-5: make signoff from a clean checkout of the C5 layout
==============================================================

``make signoff`` ran in a fresh clone of commit ``d60de7b`` beside the locked
limits, with an empty build folder, on this machine's 15 cores: 1 h 42 min
20 s, exit code 2. Memory in use, sampled every 10 s from the start of the
top's sign-off run on, reached 28.8 GB.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - both levels to GDS
     - the lane's routed DEF byte for byte that of the release run (md5
       ``7859869a``); the top's routed DEF and parasitics byte for byte
       those of layout b of runs/jam_top-c5-1.rst, built separately from the
       same scripts (md5 ``84bbb07d`` and ``2bdaf006``)
   * - lane scan flush, reset check, cell checks
     - pass
   * - lane whole run (``jam_lane-signoff-13``)
     - ``SIGNOFF PASS jam_lane: 27 passed``: setup +19.1 ps, hold +5.5 ps,
       IR drop 0.22% (VDD) and 0.23% (VSS), 12.87 mW at TT, coverage 99.6%
       of lines and 98.9% of branches, mutants 27 of 30 and 20 of 20
   * - top cell checks, floorplan check (22 of 22, 95 of 95), scan flush
       (40 chains, 256 bits each, no mismatch), reset check
     - pass; SLVT 7.6% (lane), 10.7% (top's own cells), 8.3% (design)
   * - top whole run (``jam_top-signoff-12``)
     - ``SIGNOFF PASS jam_top: 29 passed; not applicable: frozen, antenna,
       rebuilt, faults, record`` (lock compared and passed)
   * - clock report
     - fails on core_clk insertion alone (611.6 ps at SS), as listed
   * - flat timing
     - fails on shift-mode hold alone (-26.7 ps at SS on 81 ends, -45.1 ps
       at FF on 1,138 ends), as listed
   * - hand-off views
     - built

The command's last line was ``signoff: failed: jam_top-clock-report
jam_top-flat-timing``.

``jam_top-signoff-12``, excerpt::

    PASS  size         2 of 2 items passed, 44 s
    PASS  bench        24 of 24 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  crossings    10 of 10 items passed, 213 s
    PASS  gatesim      24 of 24 items passed, 1074 s
    PASS  mutants      2 of 2 items passed, 1283 s
    PASS  electrical   13 of 13 items passed, 1504 s
    PASS  slack        45 of 45 items passed, 1517 s
    PASS  power        12 of 12 items passed, 1673 s
    PASS  ir           2 of 2 items passed, 2764 s
    PASS  drc          3 of 3 items passed, 3486 s
            note: the deck ran on 632 of the die's 3160 windows; --seed draws others
    PASS  clocks       61 of 61 items passed, 4438 s
    PASS  lvs          7 of 7 items passed, 4712 s
    PASS  routing      5 of 5 items passed, 4868 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... synth_cells=47502 ... cell_area_um2=15670 ... power_mw=238.04 ...
    SIGNOFF PASS jam_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Size 47,487 cells against 48,000, buffers and ties aside; setup +78.2 ps
(SS), hold +4.6 ps (FF); IR drop 1.34% (VDD) and 1.23% (VSS) against 2.5%;
238.0 mW at TT; coverage 99.7% of lines and 99.1% of branches; mutants 30 of
30 and 19 of 20 control, survivor 95 alone (``jam_packer.sv:182``, the row
top 94 of doc/testbench.rst).

The run kept the machine's environment; HOME was not emptied.
