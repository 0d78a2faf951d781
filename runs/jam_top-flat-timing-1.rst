Flat timing of the routed top
=============================

We timed the routed top with every lane read flat, by
``make jam_top-flat-timing``. Each session loads the top's routed netlist and
parasitics (``build/jam_top/final.v``, ``final.spef``) and, for each of
``u_lane0`` to ``u_lane7``, the lane's routed netlist and parasitics
(``build/jam_lane/final.v``, ``final.spef`` read with ``-path``). That is
481,387 instances. A session holds one corner and one mode, so there are four,
and two run side by side on four threads each. All four took 5 minutes.

The functional sessions also read ``sdc/jam_top_flat_func.sdc``. The top's own
constraints see each lane as a macro and leave the crossings inside it to the
lane's constraints, so that file bounds them again for the flat netlist (FIFO
storage, core-to-port synchronizers and the port reset's core copy), with
``port_clk_N`` in place of the lane's ``port_clk``. The shift mode needs no
such file, because the lane's shift constraints bound only the raw resets,
which the top's ``*reset_stage*`` pattern reaches inside the lanes as well.

The sessions read the top's constraints of commit cc9a487, which changed the
scan port budgets in func and ``ctl_clk_out`` in shift after this layout was
routed.

Results
-------

Every loaded driver was annotated in full, including the nets that cross a
lane's edge. The only drivers without parasitics were 8,915 full-adder CON
outputs that drive no load (1,108 in each lane and 51 in the top), which the
check skips because the extraction writes no net for them.

.. list-table:: Worst slack over every path group (limit: 0 ps and no failing end)
   :header-rows: 1

   * - session
     - setup (ps)
     - failing ends
     - hold (ps)
     - failing ends
   * - func SS
     - -91.8
     - 1,457
     - -475.5
     - 1
   * - func FF
     - 286.6
     - 0
     - -256.7
     - 2
   * - shift SS
     - 6,364.7
     - 0
     - -625.6
     - 5,104
   * - shift FF
     - 7,033.1
     - 0
     - -347.4
     - 5,552

.. list-table:: Worst slack by clock in func (ps; port clocks as the worst of eight)
   :header-rows: 1

   * - clock
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - ``core_clk``
     - 50.0
     - 446.6
     - -475.5
     - -256.7
   * - ``ctl_clk``
     - 19.9
     - 360.8
     - 17.2
     - 9.7
   * - ``port_clk_0`` to ``_7``
     - -91.8
     - 286.6
     - 28.3
     - 10.9

The summary exits 1 with ``flat timing: 20 items failed``.

Setup at SS fails only on paths from the MAC inputs into the lanes: all 1,457
ends start at ``tx<N>_tready`` (1,033) or an ``rx<N>_`` input (424). The top's
hold repair put eight BUFx4 on each ``tx<N>_tready`` ahead of the lane's pin,
where the lane's 700 ps budget for that input leaves the top 140 ps::

  560.0  786.5 v input external delay
  43.9   833.5 v hold90579/Y (BUFx4_ASAP7_75t_R)
  ...
  42.0  1130.5 v hold90586/Y (BUFx4_ASAP7_75t_R)
  39.6  1222.8 v u_lane0/input4162/Y (BUFx3_ASAP7_75t_R)
  70.1  1470.1 v u_lane0/_48810_/Y (AO32x1_ASAP7_75t_R)
        -91.8   slack (VIOLATED)

Hold in func fails only on the ``ctl_clk`` divider's scan hop into
``u_clkctl.hold_count[1]``, which signoff/pending already lists at -475.1 and
-256.1 ps. Hold in shift fails at 5,104 ends at SS, every one of them across a
lane's edge (1,928 top to lane, 2,139 lane to top, the rest ports). The lanes'
``scan_clk`` trees arrive far from the top's. At lane 7 the top register
behind its gate is clocked at 827 ps, while ``scan_clk`` reaches the lane's
pin through 34 buffers at 1,387 ps and its registers at 1,623 ps::

  g_lane[7].u_dlyctl.room_delay[4]$_SDFF_PP0_/CLK    827.3
  u_lane7/u_back.room_delay[4]$_DFF_P_/CLK          1623.4
  -625.6   slack (VIOLATED)

The timer checks the D pins of the scan flops in shift as well, as sign-off
does, although a shifting flop takes SI.

Lane crossings before and after
-------------------------------

The first run read the top's constraints alone. Every lane crossing was then
timed as a synchronous path between the asynchronous groups, and the port
clocks failed setup by over a nanosecond. The lane's own bounds fixed this.

.. list-table::
   :header-rows: 1

   * - path
     - top constraints alone
     - with the lane crossings
   * - egress storage to ``tx_tkeep[6]``, lane 4, setup SS
     - -1,059.5 ps
     - 462.6 ps (under its 1,000 ps bound)
   * - ingress storage to ``frames_done[1]``, lane 2, setup SS
     - -192.1 ps
     - within its bound
   * - ingress storage to ``read_keep[12]``, lane 0, hold FF
     - -305.1 ps
     - not checked (false path for hold)
   * - failing setup ends, func SS
     - 4,066
     - 1,457

Seen to fail
------------

Each kind of bad input made the summary exit 1:

- Before the routed top existed, every session stopped at its file check and
  the summary counted each session as ended early (8 items failed).
- With the lane's netlist replaced by an empty file, linking stopped at
  ``u_lane0``, which nothing then defined. A missing top SPEF stopped the
  session before anything was read.
- With the synthesized top and a top SPEF of one net, the annotation check
  counted 44,080 unannotated drivers, 1,447 of them lane outputs whose net
  was annotated inside the lane only.
- One func SS session with a copy of ``sdc/jam_top_func.sdc`` whose
  ``core_clk`` period was 900 ps moved ``core_clk`` setup from 50.0 to -50.0
  ps and ``ctl_clk`` setup from 19.9 to -80.1 ps, with 2,108 failing ends
  (22 items failed).
- A copy of the session files with ``hold port_clk_3`` at FF set to -1.5 ps,
  ``setup port_clk_6`` removed, a truncated line added and ``hold failing
  ends`` removed from shift SS gave 23 items failed::

    func_FF  hold port_clk_3              -1.5     >= 0  FAIL
    func_FF  setup port_clk_6                -        -  FAIL: missing
    shift_SS hold failing ends               -        -  FAIL: missing
    shift_FF (line)                          -        -  FAIL: unparsed: {setup worst} slack

Not checked
-----------

- Only SS and FF are timed. TT, pulse width, slew, capacitance and fanout
  are left to sign-off. Recovery, removal and clock gating checks count in
  the worst figures but are not listed on their own.
- ``sdc/jam_top_flat_func.sdc`` restates the lane's crossing bounds, so it
  must change with ``sdc/jam_lane_func.sdc``.
- The top's bounds that end at ``u_laneN/core_rst_n`` and ``port_rst_n`` name
  hierarchical pins, which end no path in the flat netlist (a warning in each
  func log). The same paths end at the lanes' reset stages, which the top's
  constraints also name.
- ASAP7 has one extraction corner, so SS and FF read the same parasitics.
