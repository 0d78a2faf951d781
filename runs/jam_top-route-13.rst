Routes 13 and 14: the shift mode's port clocks and the narrow trunk
=====================================================================

Two findings on route 11 (``acff8d7``) and route 12 (``7c8329e``) led to the
flow of commit ``f08160a``: the MAC paths' hold buffers came from the shift
mode's port budgets, and the sign-off extraction gives the wide trunk wires
some four times the resistance that the flow's extraction gives them.

The build folders of routes 11 to 13 were lost with the machine they ran on;
the figures below were read from their reports at the time.

Hold buffers from the shift mode
--------------------------------

On route 12 the flow's hold repair, read by mode, padded the MAC *outputs*
(``tx<N>_t*``, ``rx<N>_tready``) in the shift mode: their budgets counted
from the mean arrival of ``scan_clk`` at the core registers, some 150 ps
after the slices that drive them, so every MAC output needed about 90 ps of
hold delay at FF (some 1,100 ends), which took 10,159 buffers. The
functional mode needed about one buffer per MAC input.

Route 13 names each lane's shift-mode port tree as a clock of its own,
``port_shift_<N>`` (a generated clock at the output of that lane's port
select, divide by one), and budgets lane N's MAC ports and port chain
(``scan_in[11+4N]``, ``scan_out[11+4N]``) against its mean arrival, as
``port_clk_<N>`` does in the functional mode (sdc/jam_top_shift.sdc,
*Tester interface*). The other data ports stay on ``scan_clk`` at the core
registers.

.. list-table::
   :header-rows: 1

   * - figure
     - route 11 (``acff8d7``)
     - route 13 (``f08160a``, margin +45 ps)
   * - hold buffers, whole top
     - 33,200
     - 18,548
   * - of which on the MAC paths
     - 23,500
     - about 8,000 (4,136 from the MAC ports into the slices, 1,593 from the
       slices into the lanes' receive side, the rest between slices and to
       the MAC outputs)
   * - placed cells (no taps, fill, decap)
     - 145,990 (run F)
     - 128,504

The MAC paths still carry thousands of hold buffers, not the few hundred
aimed at. What is left comes from the shift mode's own clocking: the
``scan_clk`` path to the port trees runs some 500 ps with 5% derates on each
side, and the timer's common-path credit stops at the pin that the input
delay refers to, so some 50 ps of pessimism at FF stays on every MAC input.
The scan flops' Liberty models give the D pin a hold arc with no condition on
SE, so case analysis on ``scan_en`` cannot take the D checks off in the
shift mode. The miss stays listed (signoff/pending,
``jam_top-buffer-count.mac_hold``).

Extraction of the trunk
-----------------------

The trunk of route 11 ran on M6 and M7 at 0.16 um width in 200 um stages of
BUFx12f. On route 11's routed DEF, the sign-off extraction (the kit's
pattern rules, which hold one width for each layer, with each via's cut
resistance) and the flow's extraction agreed within 2% on the resistance of
ordinary nets and gave some 7% less capacitance in sign-off, but gave each
trunk net about four times the flow's resistance. The clock report on the
two sets of parasitics, SS, functional mode:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - route 11, flow parasitics
     - route 11, sign-off parasitics
   * - core_clk insertion
     - 600 ps
     - 580.3 ps
     - 634.7 ps (miss)
   * - trunk spread at the gates
     - 25 ps
     - 19.9 ps
     - 39.3 ps (miss)
   * - core_clk skew (late arrivals)
     - 100 ps
     - 71.1 ps
     - 105.2 ps (miss)

The same shift moved lane 5's ``core_clk`` pin to 360 ps at FF in sign-off
against 268 ps in the flow, which is the cause of route 11's sign-off hold
miss at FF (-25.8 ps, 36 ends, ``u_regs.mgmt_wdata`` on ``ctl_clk`` into the
lane): the flow repaired hold against a lane clock that came earlier than
sign-off saw it.

Route 13 runs the trunk at the layers' least width (0.032 um) with double
spacing (0.064 um), in stages of 100 um (flow/top/routing.tcl, *Trunk*), so
that both extractions price it alike. BUFx12f stayed the trunk buffer:
at 100 um stages BUFx16f, BUFx24, BUFx10 and BUFx8 each reached the gates
later in the placement estimate.

Route 13
--------

Commit ``f08160a``'s flow with ``trunk_estimate_margin`` at +45 ps, the value
kept from the wide trunk. Flow reports at the final stage, SS, extracted:
setup WNS +100 ps, the router's final check 0 markers, global-route overflow
493 tracks (resolved by the router).

Clock report on the flow's parasitics (``make jam_top-clock-report``):

.. list-table::
   :header-rows: 1

   * - figure (SS, functional mode)
     - limit
     - route 13
   * - trunk arrival at the nine gates
     - (reported)
     - 420 to 434 ps
   * - trunk spread
     - 25 ps
     - 14.1 ps
   * - insertion behind the gates
     - (reported)
     - 597.8 to 626.4 ps
   * - core_clk insertion
     - 600 ps
     - 676.1 ps (miss)
   * - core_clk skew (late arrivals)
     - 100 ps
     - 106.4 ps (miss)
   * - ctl_clk insertion
     - (reported)
     - 658.8 ps

Every item at FF passed. The placement estimate of the narrow trunk came
late at the lanes' clock gates (about 504 ps against 455 ps routed and
extracted), the opposite of the wide trunk's 45 ps early, so the groups that
skip the trunk and aim at the lanes' estimate plus the margin (the entry's
flops, ``ctl_clk``'s tree and the scan clock's port branch) came last of all
sinks: the entry's flops set both the insertion and the skew.

``signoff run signoff/jam_top.toml --only timing`` on route 13: the
parasitics, electrical and corner items passed, and of 47 slack items 45
passed; the two that failed were the pending rows for hold at FF in the
functional and shift modes, as stale, since nothing failed under them. Setup
and hold were met in every mode and corner in sign-off's own extraction.
The rows left signoff/pending in ``e8b0112``.

Route 14
--------

Commit ``e8b0112``: the same flow with ``trunk_estimate_margin`` at -48 ps,
so that the groups that skip the trunk aim at the routed trunk's arrival and
not at the estimate's. This is the release run's layout (see
runs/release-1.rst).
