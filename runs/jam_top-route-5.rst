Routed top on the frozen RTL candidate
======================================

The build folder was lost with its machine, so both levels were built again
from the committed files. The lane now takes 4 minutes from synthesis to GDS
and the top 25 minutes on six threads, so the top was routed three times in a
row, each run fixing what the previous one's paths showed. Figures are from
the flow's own reports at SS in the functional mode (final stage, extracted
parasitics), with the lanes by their routed views.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - cells
     - setup WNS (ps)
     - hold WNS (ps)
     - worst setup path
   * - route 5
     - 69a7236
     - 126,147
     - -146.2 (23 ends)
     - -469.8
     - ``u_clkctl.hold_count[0]`` to ``scan_out[6]``
   * - route 6
     - cc9a487
     - 134,612
     - -115.2 (1 end)
     - -37.1
     - ``u_clkctl.ctl_divide`` to ``scan_out[6]``
   * - route 7
     - decf3fb
     - 126,455
     - -27.8 (1 end)
     - -23.4
     - ``u_clkctl.ctl_rst_root_seen`` to ``hold_count[2]/SI``

Route 7 left 10 router markers, all M7 spacing between the VSS straps of the
bank grid and the core grid, as in route 4, and global routing ended with an
overflow of 186 tracks. The lane, built at the same commit, is unchanged from
its run 6: setup +9.4 ps, hold +5.6 ps, 44,405 cells, 57.8% utilization.

Route 5
-------

With the port reset and wake changes in the RTL, the worst setup ends were
the scan output of a far chain and the synchronized core reset::

  (lane ports and top registers)  -146.2  u_clkctl.hold_count[0]/QN -> scan_out[6]
  u_stats                          -17.8  u_clkctl.u_core_rst_sync.reset_stage2/QN -> u_stats.read_raw[19]/D
  u_clkctl.g_lane[1]               -15.0  u_clkctl.u_core_rst_sync.reset_stage2/QN -> ...u_gate.enable_seen/D

One synchronized core reset fed every top register across the die through
some 30 buffers. Each lane region and the statistics now take it through a
synchronizer of their own (a6332d9). The scan ports were timed in the
functional mode at 500 ps outside the top, which the chains' far ends cannot
meet; no chain data is used in that mode, so they are now held to 100 ps
(cc9a487). Hold repair at the tree stopped at its default buffer share
(RSZ-0508) after 19,619 buffers, most of them on the MAC inputs, and left the
divider's scan hop at -469.8 ps.

Route 6
-------

With twice the buffer share at the tree, hold came to -37.1 ps, but the
divider was now the last flop of chain 6, and the hold delay that its hop to
``scan_out[6]`` took cost the same path 115 ps of setup. The divider is
clocked at the trunk root, some 540 ps before the leaves, so every hop out of
it needs that much delay. It now stays out of the chains (decf3fb); the shift
mode does not use it, since ``scan_clk`` replaces ``ctl_clk`` there. Hold
repair after global routing also stopped at its share and now takes the same
limit as the tree's.

Route 7
-------

The remaining misses are one scan hop in the clock control and four reads
from the statistics into the register block, whose ``ctl_clk`` registers sit
on a later tree than the statistics' gated stores::

  u_clkctl   -27.8  u_clkctl.ctl_rst_root_seen/QN -> u_clkctl.hold_count[2]/SI
  hold       -23.4  u_stats.read_raw[3] -> u_regs.read_data[3] (func, SS)

Both were met after global routing (+2.4 ps and +6.4 ps) and were lost in
detailed routing. No repair runs after detailed routing yet. The top's hold
buffers number about 38,000 (22,787 at the tree, about 15,000 after global
routing), nearly all on the MAC inputs: the top's budgets for those ports
count from the port clock's source, while the lanes' registers lie some
160 ps behind the lanes' clock pins.

Not checked here
----------------

These are the flow's figures. The sign-off command's whole runs on this
layout are recorded in runs/signoff-2.rst.
