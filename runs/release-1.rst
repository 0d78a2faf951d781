Release run 1: ``make signoff`` from a clean checkout
=====================================================

Commit ``ef669ee``, cloned afresh and built into an empty build folder with
an empty home folder (``HOME`` a new empty folder, ``TMPDIR=/tmp``, the
flow's scripts and kit under ``FLOW_HOME`` and ``PDK_ROOT``, nothing else in
the environment but ``PATH``), by one command::

    /usr/bin/time -v make signoff

Started 2026-12-22 15:24:37 UTC. Both levels were built from the RTL to GDS,
the own checks of both levels ran, one whole run of the sign-off command on
the lane (``jam_lane-signoff-7``) and one on the top (``jam_top-signoff-5``),
and the hand-off views were written. The layout is route 14 of the top
(runs/jam_top-route-13.rst, *Route 14*) on the lane of ``224cb41``, whose flow
has not changed since.

Result: the command ended after 3 h 07 min 52 s with exit code 2 (peak
resident memory 26.4 GB in one process). The lane: SIGNOFF PASS. The top:
no verdict. Its whole sign-off run had passed or settled 28 of its groups and
failed one slack item (hold at FF, -12.0 ps on 35 lane inputs) when the
kernel's out-of-memory killer stopped it in its routing group, the last one,
at 18:31 UTC: a second clean-checkout run (release-2) had been started beside
it and its own checks and sign-off filled the machine's 47 GB. Two sign-off
runs at once was the fault, and the rule of one whole run at a time was
broken by it. The own checks failed on the clock report (core_clk insertion)
and flat timing (shift-mode hold inside the lanes), as listed in
signoff/pending. Release-2 (runs/release-2.rst) repeats the whole command on
the layout with the hold ECO that this run's slack miss called for.

.. image:: ../doc/img/jam_top_routed.png
   :width: 100%

The routed top of this run with its clock nets (``make
jam_top-routed-picture``).

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - lane from RTL to GDS and its timing views
     - 5 min
   * - top from RTL to GDS (six threads), beside the lane's own checks and
       its whole sign-off run
     - 29 min (the lane's sign-off run 28 min)
   * - top's own checks and hand-off views, beside the top's whole sign-off
       run
     - 15 min
   * - top's whole sign-off run
     - 2 h 32 min until stopped (15:59 to 18:31 UTC), in its routing group
   * - whole command
     - 3 h 07 min 52 s, exit code 2

One fault of the run's handling, not of the design: while the top's sign-off
run was going (16:13 to 16:40 UTC), a second make in the same build folder
(``make jam_top-routed-picture``, for the picture above) named the folder by
its absolute path. The content stamps hold the paths as make spells them, so
that make found every stamp changed and rebuilt both levels from their
floorplans. The flow runs on pinned thread counts and the rebuild came out
the same: the rebuilt top netlist, lane netlist, lane abstract and the lane's
three timing views are byte for byte the files that the hand-off step had
copied before the rebuild (sha256 ``60be509a...`` for the top netlist,
``ec582ee5...`` for the lane netlist). The sign-off run was reading the
build folder while its files were written again; none of its checks reported
a read fault, but a read in the middle of a rewrite is not ruled out. The
make of a build folder must use one spelling of it; README.rst says so.

The lane: SIGNOFF PASS
----------------------

``jam_lane-signoff-7``::

    SIGNOFF PASS jam_lane: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record

Every figure equals ``jam_lane-signoff-6`` (commit ``224cb41``), since the
lane's flow and RTL have not changed: setup +19.1 ps (SS), hold +5.5 ps (FF),
static IR drop 0.23%, 13.09 mW at the workload (TT), die 14,475 um2, coverage
99.6% of lines and 98.9% of branches, 27 of 30 mutants caught (all 20 in the
control logic), DRC, LVS, routing, electrical and crossings clean. Own checks:
scan flush through its four chains, four-state reset check, SLVT share 7.6%
and row utilization 57.7%, floorplan check 22 of 22.

The top
-------

``jam_top-signoff-5``, by group:

``jam_top-signoff-5`` (not completed), by group: lock, design, structure,
bench (24 of 24), coverage, placement, equiv, crossings, rtl, gatesim (24 of
24), mutants (5 of 5), electrical, parasitics, corners (11 of 11), grid,
power (12 of 12), macros (11 of 11), ir, drc (632 of 3,160 windows, drawn by
the command), exceptions, clocks (61 of 61), constrained, sdc (29 of 29) and
lvs passed; size is open on its pending row (59,542 cells against 48,000);
slack failed 1 of 45 items (below); routing was stopped before it ended, and
no verdict line was written. antenna, rebuilt and frozen do not apply.

Own checks of the top (make):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush, 40 chains (8 of the top, 4 in each lane), 256 bits each
     - pass, 0 mismatches
   * - four-state reset check
     - pass
   * - SLVT share: top's own cells, whole design (top and eight lanes)
     - 9.6%, 8.1% (at most 28%)
   * - floorplan check of the placed top
     - 94 of 94
   * - clock report, SS and FF, both modes
     - one miss: core_clk insertion 635.5 ps at SS against 600 ps
   * - flat timing, SS and FF, both modes
     - functional mode met; shift mode misses hold inside the lanes
       (-46.6 ps at SS, 114 ends; -79.0 ps at FF, 1,460 ends)
   * - hand-off views
     - built

Hold at FF in sign-off
~~~~~~~~~~~~~~~~~~~~~~

The one slack item that failed::

    fail hold/func/FF: -0.012019 ns (at least 0), u_regs.mgmt_we$_DFFE_PP_/QN
      to u_lane5/mgmt_we; 35 of 57516 endpoints miss, by 0.1461 ns in all

All 35 ends are lane inputs of lanes 1 and 5 from the register block on
``ctl_clk``. The same path timed by the flow with its own extraction in
every scene reads +4.9 ps: sign-off's extraction brings lane 5's clock pin
12 ps later (346.1 against 334.2 ps) and the data 5 ps earlier (414.7
against 419.9 ps). Flat timing, which reads the lanes from their netlists
rather than their timing views, meets the same end by +4.8 ps. The flow's
own final report gave no figure for it: its FF scenes carry no parasitics,
since the stage extracts once and the timer puts the result on the first
scene only (the route-14 final report's FF paths show about half the clock
insertion that the clock report measures at FF). The flow's hold repair at
global route, which the estimate covers in every scene, is not affected.

Clock report
~~~~~~~~~~~~

``make jam_top-clock-report``, functional mode at SS; the whole report, at
SS and FF in both modes, is runs/release-1-clock-report.txt::

    gate    trunk arrival  insertion     skew  enable slack  verdict
    lane0           446.2      625.5     31.9         644.6  PASS
    lane1           444.9      623.8     31.2         596.6  PASS
    lane2           422.7      606.0     31.5         608.4  PASS
    lane3           423.5      597.8     23.8         621.5  PASS
    lane4           446.7      635.5     41.9         620.2  PASS
    lane5           444.9      623.3     30.7         606.4  PASS
    lane6           422.8      600.5     29.8         569.7  PASS
    lane7           422.5      598.4     26.5         655.2  PASS
    top             427.5      632.0     42.4         591.6  PASS

    figure                      value    limit  verdict  with OCV
    trunk spread (9 gates)       24.2    <= 25  PASS
    core_clk insertion          635.5   <= 600  FAIL
    core_clk skew                64.8   <= 100  PASS        141.5
    ctl_clk insertion           596.6   <= 715  PASS
    port_clk_N skew       45.4 to 68.0   <= 80  PASS

At FF every item passes (core_clk insertion 446.2 ps, skew 88.6 ps, trunk
spread 21.8 ps). Setting the entry groups' aim 48 ps earlier than the
placement estimate (route 14) took the skew from 106.4 to 64.8 ps and the
insertion from 676.1 to 635.5 ps at SS against route 13.

core_clk insertion has now missed 600 ps on three layouts built on three
different trunks: the wide trunk of route 11 (634.7 ps on sign-off's
parasitics), the narrow trunk aimed late (route 13, 676.1 ps) and the narrow
trunk aimed at the routed arrival (this run, 635.5 ps). What limits it is the
trunk's length and the lane's own tree: the trunk alone takes 422 to 447 ps
to the nine gates at SS over about 980 um, against the plan's 280 ps for a
lane 183.6 um wide, and the lane's tree adds 175 to 190 ps behind its pin
against its 170 ps share. The miss is listed in signoff/pending with this
figure.

Flat timing
~~~~~~~~~~~

``make jam_top-flat-timing``, both netlists and both sets of parasitics read
flat, one corner a session:

.. list-table::
   :header-rows: 1

   * - session
     - setup worst
     - hold worst
   * - func SS
     - +21.9 ps
     - +17.9 ps
   * - func FF
     - +346.2 ps
     - +4.8 ps
   * - shift SS
     - +2,444.4 ps
     - -46.6 ps (114 ends)
   * - shift FF
     - +2,566.9 ps
     - -79.0 ps (1,460 ends)

The shift-mode misses lie inside the lanes, from a FIFO's Gray pointer on
one side to the first stage of its synchronizer on the other
(``u_lane4/u_back.u_egress.u_fifo.rd_gray[3]`` to its ``u_rd_ptr_sync``).
In the shift mode both sides run on ``scan_clk``, which reaches the lane's
port tree through the port select and its core tree through the trunk and
the lane's gate; the lane's own constraints keep the two clocks apart, so
the lane's flow never repairs these paths. The synchronizer stages are not
in the chains, and what they capture in the shift mode is not observed by
the shift, but the target holds every path of the mode with no exception,
so the miss stays listed (signoff/pending, ``jam_top-flat-timing.hold_shift``).

Cells by cause
~~~~~~~~~~~~~~

``make jam_top-buffer-count`` on the routed top:

.. list-table::
   :header-rows: 1

   * - cause
     - route 8 (``d099f96``)
     - run E (``190d477``)
     - route 13 (``f08160a``)
     - this run (``ef669ee``)
   * - logic
     - 22,950
     - 35,231
     - \-
     - 35,351
   * - registers
     - 19,112
     - 23,904
     - \-
     - 23,904
   * - hold buffers
     - 39,890
     - 30,206
     - 18,548
     - 17,280
   * - long-wire buffers
     - 20,214
     - 20,485
     - \-
     - 21,980
   * - setup repair buffers
     - 19,249
     - 18,906
     - \-
     - 22,081
   * - clock tree
     - 3,443
     - 3,154
     - \-
     - 3,511
   * - port buffers
     - 1,869
     - 2,486
     - \-
     - 2,489
   * - placed cells (no taps, fill, decap)
     - 127,688
     - 135,352
     - 128,504
     - 127,574

Route 13's build folder was lost with its machine; only its totals were
kept ('-').

Hold buffers on the MAC paths: 8,395 of the 17,280 (4,585 from the MAC
ports into the slices, 1,018 more into the slices where the ports and the
slices share a net, 2,003 from the slices into the lanes, 576 between
slices, the rest on the MAC outputs and the slices' own paths), against
24,610 at route 8 and about 8,000 at route 13. The cause is the shift mode's
clocking (runs/jam_top-route-13.rst, *Hold buffers from the shift mode*);
the aim of a few hundred is missed and listed.

Long-wire buffers by bus, the largest: lane ``mgmt_*`` to the register
block 3,233; the register block to the lanes' ``mgmt_*`` 2,856; the delay
banks to the lanes' ``dly_*`` 2,743; the statistics among themselves 1,869;
the delay controllers among themselves 1,466. No floorplan or register-stage
fix was made for them in this round.

Hold ECO
--------

The slack miss was mended at the routed database by a scripted stage
(``flow/top/eco.tcl``, commit ``4dfba1b``), between detailed routing and the
finish: the detailed route's parasitics are read in every scene, and each
lane input that the flow meets at FF by less than 20 ps takes hold buffers
beside its pin, while its setup slack at SS stays above 40 ps. On this run's
layout it found 581 lane inputs (446 of them ``rx_tdata``, 58 ``rx_tkeep``,
35 ``mgmt_wdata``), inserted 584 buffers, and the router's final check read
no markers after the incremental route. ``signoff run signoff/jam_top.toml
--only timing`` on the result (its own output folder)::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  corners      11 of 11 items passed

with hold at FF now +2.1 ps (functional) and +4.0 ps (shift), setup at SS
+45.3 ps. That run was stopped in its exceptions audit once these items had
passed, to free the machine for release-2, so it gave no verdict line.
