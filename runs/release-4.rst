Release-4: make signoff from a clean checkout of the C3 layout
==============================================================

``make signoff`` ran in a fresh clone of commit ``a6c6087`` beside the locked
limits, with an empty HOME and an empty build folder, on this machine's 15
cores: 1 h 17 min, peak memory 25.3 GB, exit code 2.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - both levels to GDS
     - routed DEFs identical byte for byte to those of ``jam_lane-signoff-11``
       and ``jam_top-signoff-9``
   * - lane scan flush, reset check, cell checks
     - pass
   * - lane whole run
     - ``SIGNOFF PASS jam_lane: 27 passed``
   * - top cell checks, floorplan check (22 of 22, 94 of 94), scan flush
       (40 chains), reset check
     - pass
   * - top whole run
     - ``SIGNOFF PASS jam_top: 29 passed; not applicable: frozen, antenna,
       rebuilt, faults, record`` (lock compared and passed; setup +47.6 ps,
       hold +9.4 ps, 240.3 mW)
   * - clock report
     - fails on core_clk insertion alone (618.3 ps at SS), as listed
   * - flat timing
     - fails on shift-mode hold alone (-31.1 ps at SS, -61.8 ps at FF), as
       listed
   * - hand-off views
     - built

The command's last line was ``signoff: failed: jam_top-clock-report
jam_top-flat-timing``. A first attempt in the same clone with the
environment cleared stopped in synthesis after 1 s, since the kit's platform
path comes from the machine's environment; the run above kept the
environment and emptied HOME only.
