Whole sign-off runs on the frozen RTL, second round
===================================================

This round found and removed the two causes of the top's failing gate
simulation, ran the lane whole twice and the top whole once, one run at a
time, and ran the top's own simulations on route 8.

Gate simulation of the routed top
---------------------------------

The sign-off command runs gate simulation in Verilator, with zero-delay
cells and the lanes as their RTL. Two faults, both in the simulation rather
than in the design, stopped it.

1. **Writes not accepted.** In every run on the routed top netlist the
   register block never raised ``awready``, so the bench's first write (the
   state command of lane 0, address ``0x1010``) had no response. A trace of
   the route 7 netlist showed the register block's ``write_ready`` input at 0
   while every input of its AND gate was 1. In the C++ that Verilator
   generated, the product ``awvalid AND wvalid``, which two gates of the
   routed netlist share, had become a variable of its own that was computed
   only in the settle step at time zero: both signals were written by the
   bench class through a virtual interface, and no trigger re-evaluated
   logic that read only such signals. The synthesized netlist happened to
   have no such shared product and passed. The bench now drives the design's
   resets and AXI4-Lite master inputs from copies that an ordinary process
   refreshes on every change of the bus (commit ``35e9dff``); the route 7
   netlist's ``+test=regs`` run then passed from two random starts in about
   2.5 minutes each, where it had run out its 120 us before.
2. **Checks firing before reset.** From random starts (seeds 2 and 3) the
   lanes' and the statistics' assertions fired at 1 to 2 ns, in the
   synthesized and routed netlists and in RTL runs alike. A synchronizer
   whose asynchronous reset input is low from time zero, behind another
   synchronizer that starts at 0, sees no falling edge, so an event-driven
   simulation leaves its random 1 until the first clock edge, and the checks
   behind it judged state that reset had not yet reached. The checks now
   start once their unit's reset has been seen at a clock edge (commits
   ``35ccf01`` and ``2abfde1``). They are simulation-only; both levels'
   synthesized netlists are unchanged byte for byte, so the layouts stand.
   Sixteen RTL runs from random starts (``regs`` and ``workload``, seeds 1 to
   8) and one from all ones then passed.

Lane
----

``jam_lane-signoff-3`` (commit ``c4ef1cb``, 38 minutes) and
``jam_lane-signoff-4`` (commit ``35e9dff``, with the bench and check changes
above, 41 minutes) both ended in SIGNOFF PASS on the lane layout of run 6,
and wrote the same figures to runs/signoff.csv. From ``jam_lane-signoff-4``::

  PASS  placement    4 of 4 items passed
  PASS  crossings    10 of 10 items passed
  PASS  equiv        5 of 5 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        39 of 39 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      5 of 5 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  power        5 of 5 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       13 of 13 items passed
  PASS  sdc          22 of 22 items passed
  SIGNOFF PASS jam_lane: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

Its figures: setup +6.2 ps and hold +4.2 ps at the worst corner, 13.04 mW
at the workload (TT), 99.6% of lines and 98.9% of branches covered, 26 of 30
mutants caught and 20 of 20 control mutants, 58.1% utilization by the
command's count, 39,447 cells synthesized and 44,405 placed.

Top own checks on route 8
-------------------------

On route 8 (commit ``d099f96``), with the files of ``c4ef1cb``: the scan
flush (``make jam_top-scan-flush``) shifted a pattern through all 40 chains
with no mismatch (SCAN PASS), and the four-state reset check (``make
jam_top-reset-check``) found every control output known, the MAC side from
core cycle 1 and the register side from cycle 35 (RESET PASS).

Top
---

``jam_top-signoff-3`` ran at commit ``1e70fc1`` on top route 8 (the layout of
commit ``d099f96``; ``make all`` from a clean clone of ``1e70fc1`` gave the
same DEF and SPEF byte for byte) with every tool's time-out doubled. It took 2
hours 32 minutes, the routing check's strip-by-strip router checks the last 50
of them. Its verdict::

  PASS  bench        23 of 23 items passed
  PASS  coverage     3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    8 of 8 items passed
  PASS  rtl          6 of 6 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      5 of 5 items passed
  PASS  power        12 of 12 items passed
  PASS  electrical   13 of 13 items passed
  OPEN  slack        41 of 45 items passed
          fail output_hold/shift/SS: -0.13132 ns (at least 0), scan_clk to
               ctl_clk_out; 1 of 1262 endpoints miss
          fail output_hold/shift/TT: -0.12596 ns, scan_clk to ctl_clk_out
          fail output_hold/shift/FF: -0.12592 ns, scan_clk to ctl_clk_out
          fail hold/shift/FF: -0.028744 ns, u_regs.mgmt_wdata[70]$_DFFE_PP_/QN
               to u_lane6/mgmt_wdata[70]; 42 of 47987 endpoints miss
  PASS  corners      11 of 11 items passed
  PASS  grid         7 of 7 items passed
  PASS  macros       11 of 11 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  exceptions   3 of 3 items passed
  FAIL  clocks       11 of 13 items passed
          fail port_skew/func/TT/core_clk: 0.07331 ns (at most 0.05),
               u_clkctl.hold_count[2]$_DFFE_PP_/CLK at 0.3912, mean 0.4645;
               1 of 14 port registers over
          fail port_skew/func/FF/core_clk: 0.092424 ns (at most 0.05),
               u_clkctl.hold_count[2]$_DFFE_PP_/CLK at 0.3181, mean 0.4105;
               1 of 14 port registers over
  PASS  constrained  19 of 19 items passed
  PASS  sdc          29 of 29 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      5 of 5 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        1 of 1 items passed
  SIGNOFF FAIL jam_top (not signed off): 27 passed; failed: clocks; open:
    slack; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
   * - worst setup, all modes and corners
     - +38.9 ps
     - 0
   * - worst hold
     - -131.3 ps (``ctl_clk_out``, shift)
     - 0
   * - static IR drop
     - 1.37% (9.6 mV)
     - 2.5%
   * - power at the workload (TT)
     - 239.5 mW, each lane at the 13.04 mW of its own run
     -
   * - lines / branches covered
     - 99.7% / 99.1%
     - 90% / 90%
   * - mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 26 / 14
   * - cells synthesized / placed, utilization
     - 42,796 / 127,656, 55.0%
     -
   * - wire length
     - 1.556 m
     -

Gate simulation now passes all 22 items, on the synthesized and the routed
netlist, from three random starts and from all ones, so power and static drop
were measured from the routed netlist's workload run for the first time:
both pass. DRC and LVS pass on route 8; the DRC deck ran on 632 of the die's
3,160 windows, which the command draws, and 608,510 markers in 16 rules that
stock blocks break too were not judged. LVS traced the GDS's metal and vias
to the cells' pins; ASAP7 has no LVS deck and the lanes are traced to their
pins only.

The misses:

- **slack**, all four on the pending list: the output hold of
  ``ctl_clk_out`` in the shift mode (-131.3, -126.0 and -125.9 ps at SS, TT
  and FF) and shift-mode hold at FF (-28.7 ps, 42 of 47,987 ends, from
  ``u_regs.mgmt_wdata`` into lane 6). Every functional item is met.
- **clocks**, new: the port skew of ``core_clk`` at TT (73.3 ps) and FF
  (92.4 ps) against 50 ps. One of the 14 registers that ports reach,
  ``u_clkctl.hold_count[2]``, is clocked at the trunk root, 73 to 92 ps ahead
  of the others' mean (391.2 ps against 464.5 ps at TT); the reset hold
  counter runs on ``clk_root``, while the rest sit behind the gates. It
  passes at SS.
- **routing** passed all 5 items. Its router checks ran over the die in
  strips at two grid sizes and wrote some 300 markers to their strip reports,
  mostly end-of-line keep-outs on M2 to M5; how the check weighed them was not
  examined, and they stand as a weakness until the router's own check of
  route 8 is read against them.

The clock, constraint and exception checks of the top ran to the end for the
first time: exceptions 3 of 3, constrained 19 of 19 and sdc 29 of 29 pass;
the shift mode's audit alone took about an hour.

Clean checkout
--------------

``make all`` from a clean clone of ``1e70fc1``, with an empty home folder and
eight threads, built both levels to GDS in 28 minutes, beside the top's whole
run. Its synthesized netlists, DEF and SPEF of both levels and the lane's
timing views equal those of the working build byte for byte, and both GDS
files have the same geometry (compared layer by layer with KLayout; their
headers differ in the date). The own checks then ran from the same clone:
the lane's scan flush, reset check and cell checks, the floorplan check, and
the top's scan flush and reset check pass; the top's clock report fails only
on the flat ``core_clk`` skew (100.2 ps at SS against 100 ps) and its flat
timing on the MAC inputs (setup -178.8 ps at SS) and in the shift mode (hold
-457.5 ps at SS and -284.5 ps at FF), as listed in signoff/pending. The whole
sign-off runs were not repeated from the clone, so ``make signoff`` has not
run end to end as one command.
