Change C4: ctl_clk from a clock gate, one port-side busy flag
=============================================================

RTL commit ``5dac308``, flow commit ``0cffc18``. Only the top changed. The
lane's sources are the same, and its routed DEF came out equal byte for byte
to that of the C3 run (md5 ``7859869a``). Both levels were built by
``make all`` into an empty build folder on a new machine. Four layouts of the
top were built and read; the last is the one signed off.

Why
---

Two defects of the clock entry:

* ``IDLE_STATUS`` read idle while a short frame woke a lane whose gate was
  closed. The lane's idle came from the lane's own idle detect and a
  synchronized copy of the MAC slice's busy flag. The flag fell once the beats
  had passed into the lane's ingress FIFO, some 5 ns after the first beat,
  while the lane's own idle fell only after its gate had opened and the FIFO's
  write pointer had crossed, 8 to 9 ns after it. The bench's new case (lane 3,
  40 phases of a lone frame against back-to-back reads) saw a read of 1 with
  the frame inside in 6 of 40 phases.
* ``ctl_clk`` came from a divide-by-2 flop through its clock select. In
  zero-delay simulation ``ctl_clk`` rose only after the core edge's updates,
  so every ``ctl_clk`` register that samples a core register took the value
  of the same edge, one core cycle before the built circuit does. An
  ``ST_CMD`` write answered 16 ns after its acceptance in the RTL, against
  20 ns in the netlist of a clock-gated ``ctl_clk``. The clock entry,
  register block and statistics were kept out of the mutant check for it.

What changed
------------

RTL:

* ``ctl_clk`` is the root clock through a clock gate (``u_clkctl.u_ctl_icg``)
  whose enable toggles every core cycle, so it passes every other root pulse:
  500 MHz, high for half a core cycle (25% duty), rising with a rising edge
  of ``core_clk``. Its registers now take their edges in the same time step
  as the core's, before any update of that step. The toggle flop keeps the
  divider's reset rule. In the shift mode the gate's test enable passes every
  edge of the root, which then carries ``scan_clk``, so the separate
  ``ctl_clk`` select is gone.
* Each MAC slice raises one busy flag, on the port clock, for a beat taken at
  this edge, held in the slice, passed to the lane's input register in the
  cycle before, waiting in the lane's ingress FIFO (the lane's
  ``rx_waiting``) or held in the lane's egress output register. Each
  hand-over between these is made in the port domain with no cycle
  uncovered, and the flag crosses once, through the gate's synchronizer. The
  lane's own idle falls before the flag does, since ``rx_waiting`` stays up
  until the core side has read the FIFO and its read pointer has crossed back.
* The three ``[[mutants.keep]]`` entries are removed.

Testbench: the ``regs`` run ends with the timed ``ST_CMD`` write (``bvalid``
exactly 20 ns after the ``ctl_clk`` edge that took it), and the ``enable`` run
with the 40-phase idle case. On the previous RTL both runs fail (16 ns; 6 of
40 phases read idle), in Verilator and in the four-state simulator; on the
new RTL all twelve runs pass in both. The AXI4-Lite master now dates a
transfer at the rising ``ctl_clk`` edge that took it, which the old rule
(falling edge less one core period) gave only at a 50% duty cycle.

Flow (``0cffc18``):

* ``ctl_clk`` is generated on the gate's output with edges 1, 2 and 5 of
  ``core_clk``, and ``ctl_clk_out`` from there.
* The gate and its toggle flop sit at the clock entry behind one small buffer
  on the trunk root (layout b), ``ctl_clk`` aims at the top gate's target
  (layout c), store gates move to their registers beyond 20 um (layout c),
  and the ECO stage pads the top's own register inputs (layouts c and d).
* The floorplan check places the gate in the west strip on the root, with its
  toggle flop beside it, and balances chains among those of one clock
  (``ctl_clk``'s chain now shares the core chains' root through the gate). It
  was seen to fail on a copy of the placed top with the gate moved to
  x = 300 um (``top:ctl_gate``: toggle flop more than 8 um away).

Layouts
-------

.. list-table:: Top, SS unless noted (clock report and sign-off slack)
   :header-rows: 1

   * - layout
     - trunk at the gates
     - core_clk insertion
     - ctl_clk insertion
     - sign-off slack
   * - a: gate straight on the trunk root
     - 441.2 to 457.7 ps
     - 656.0 ps
     - 593.3 ps
     - 41 of 45; ``ctl_clk_out`` shift output hold -1.2 / -4.3 / -6.8 ps
       (SS / TT / FF), MAC slice busy flag into its synchronizer -5.0 ps at
       FF in shift (3 ends)
   * - b: one buffer ahead of the gate and toggle flop
     - 421.2 to 438.2 ps
     - 645.1 ps
     - 586.6 ps
     - 40 of 45; ``ctl_clk_out`` -5.5 / -7.0 / -8.8 ps, a statistics chain
       hop -1.4 ps at FF in both modes
   * - c: ``ctl_clk`` at the top gate's target, store reach 20 um, ECO on
       the top's registers to 5 ps
     - 425.9 to 449.4 ps
     - 635.6 ps
     - 665.6 ps
     - 43 of 45; ``u_regs.lane_enable[5]`` into lane 5's ``enable_seen``
       -0.6 ps at FF in both modes
   * - d: as c, the registers beside the lane gates padded to 20 ps
     - 426.0 to 449.5 ps
     - 635.7 ps
     - 665.7 ps
     - 45 of 45 (see *Sign-off*)

Layout a put the gate's clock pin (5.9 fF on ``ICGx8DC``) on the root net,
whose select then drove 11 fF with a 62 ps edge, and the whole trunk came
about 21 ps later than in C3. One buffer ahead of the gate and toggle flop
(layout b) put the trunk back at C3's arrivals.

In layout b the ``ctl_clk`` registers came 45 ps before the top's core
registers (mean 554.3 against 599.2 ps at SS, 363.6 against 414.7 ps at FF).
The ``ctl_clk`` group aimed, like the clock entry's flops, at the top gate's
target less the trunk's estimate margin, which allows for the placement
estimate pricing the trunk late. ``ctl_clk``'s own tree is priced late too
(its registers came 27 ps under their estimate), so with the margin it landed
early, and ``ctl_clk_out``, which follows the registers' mean, missed its
output hold in the shift mode. The C3 divider's flop and select had hidden
this. From layout c on, ``ctl_clk`` aims at the top gate's target, and its
registers' mean sits at the core's.

Layout b's latest registers were statistics counters of lanes 6 and 7
(``g_counter[5].high``, 637 to 645 ps), behind store gates 20 to 50 um from
their registers, which the 50 um reach left where the placer put them.

The ECO stage's lane inputs keep their 20 ps margin. The top's own register
inputs take 5 ps, which met the statistics hop, but the registers beside each
lane gate take their clock from the gate's trunk net, which sign-off puts
later at FF as it does the gates, and ``lane_enable[5]`` into lane 5's
``enable_seen`` read +5 ps in the flow and -0.6 ps in sign-off. Layout d pads
those registers to 20 ps: 163 buffers in all (116 lane inputs, 44 top
register inputs).

From layout c on, the trunk reaches lanes 0, 1, 4 and 5 about 10 ps later
than in layout b (446 to 449 against 436 to 438 ps), with the same trunk
cells. The router took the west branch of ``clk_trunk_7_net`` off the centre
line (y 196 um) to y 226 um and back, 85.0 um of M7 against 63.0 um, and the
trunk buffers from ``clk_trunk_8`` on came 9 to 11 ps later. Nothing else of
the trunk changed. We did not find a way to keep the branch on its line and
did not try one, so core_clk insertion is 17 ps over C3's and the lanes'
shift crossings lose as much.

Results
-------

.. list-table:: Top, C3 layout against C4 layout d (SS unless noted)
   :header-rows: 1

   * - figure
     - C3 (``e081740``)
     - C4 (``0cffc18``)
   * - hold buffers on the MAC paths
     - 1,384
     - 1,338
   * - hold buffers, whole top
     - 8,928
     - 9,039
   * - logic cells
     - 26,870
     - 27,929
   * - long-wire buffers
     - 21,646
     - 23,174
   * - setup repair buffers
     - 20,894
     - 16,883
   * - clock tree cells
     - 3,017
     - 2,953
   * - placed cells, without physical cells
     - 105,180
     - 103,801
   * - core_clk insertion, SS / FF
     - 618.3 / 431.8 ps
     - 635.7 / 452.5 ps
   * - trunk spread at the nine gates, SS / FF
     - 20.9 / 16.6 ps
     - 23.5 / 21.3 ps
   * - core_clk skew (late arrivals), SS / FF
     - 56.3 / 76.7 ps
     - 65.7 / 94.2 ps
   * - ctl_clk insertion, SS / FF
     - 628.5 / 398.3 ps
     - 665.7 / 427.9 ps
   * - flat shift hold, SS / FF
     - -31.1 / -61.8 ps
     - -39.3 / -86.0 ps (139 / 1,481 ends)
   * - flat functional timing
     - setup +21.9 ps SS, hold +5.6 ps FF
     - setup +19.1 ps SS, hold +5.0 ps FF
   * - chains through scan selects
     - 1,184
     - 1,192

Cell counts are from ``make jam_top-buffer-count``, clock figures from
``make jam_top-clock-report`` (runs/jam_top-c4-1-clock-report.txt) and flat
timing from ``make jam_top-flat-timing``, each on layout d. The MAC-path
count adds the table's rows that touch the MAC slices or the lanes' ``rx``
and ``tx`` pins: 1,173 on the slices' data registers, 57 on the slices'
outputs into the lanes, 54 on the lanes' ``rx_waiting`` into the wake
synchronizers, 29 on the busy flags into theirs, 24 on ``tx_tready`` into the
lanes and 1 other. The busy flag now also takes ``rx_tvalid``, so it is the
ninth register of each slice on a scan select of its own.

Own checks on layout d: the scan flush shifted 256 bits through each of the
40 chains with no mismatch (lane N's port chain is 2,955 flops, 152 of them
in the top); the four-state reset check passed; the floorplan check passed
22 of 22 at the lane and 95 of 95 at the top; SLVT shares are 7.6% (lane),
10.5% (top's own cells) and 8.3% (whole design) against 28%. The clock report
misses only core_clk insertion, and flat timing only hold in the shift mode.

Sign-off
--------

Every whole run below took a clone of its commit with the build folder of
the layouts copied in.

``jam_top-signoff-10`` (commit ``0cffc18``, layout d, the bench before the
last case), 103 minutes::

    PASS  slack        45 of 45 items passed
    PASS  clocks       61 of 61 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    FAIL  levels       0 of 1 items passed
            fail jam_lane: no run of its own has judged this GDS; see 'signoff help levels'
    figures: ... synth_cells=47502 ... power_mw=134.77 ... setup_slack_ns=0.035215 hold_slack_ns=0.004488 ...
    SIGNOFF FAIL jam_top (not signed off): 28 passed; failed: levels; ...

Its clone held no lane run, so the levels item had no lane verdict for the
GDS, and its power counts the lanes at nothing (the lane's model has no
power): 11.1 mW for the top's cells, 27.7 mW for the banks' Liberty and
96 mW for the banks at 4 mW each. Its mutant draw caught 30 of 30 and 18 of
20 control mutants; the survivors were 95 (``jam_packer.sv:182``, the row
top 94 of doc/testbench.rst) and 104 (``jam_edit.sv:557``: lane 5's edit
stage takes the next frame's ICRC lane during a stall). On a copy of the
RTL with 104's change in lane 5 alone, the back-pressure run of ``0cffc18``
passes and that of ``02834d8``, with its new last part, fails on lane 5's
first frames of that part, in Verilator.

``jam_lane-signoff-12`` (commit ``02834d8``), 18 minutes: ``SIGNOFF PASS
jam_lane: 27 passed``. The lane's figures are those of ``jam_lane-signoff-11``
but for the workload's power, 12.87 mW at TT (13.09 mW before, from the
bench's longer runs): setup +19.1 ps, hold +5.5 ps, IR drop 0.22% (VDD) and
0.23% (VSS), coverage 99.6% of lines and 98.9% of branches, mutants 27 of 30
(survivors lane 9, 15 and 27, as before) and 20 of 20.

``jam_top-signoff-11`` (commit ``02834d8``, layout d, in the clone that
also holds ``jam_lane-signoff-12``), 90 minutes::

    PASS  size         2 of 2 items passed
    PASS  bench        24 of 24 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        45 of 45 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 95 (control): rtl/jam_packer.sv:182: ...
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       61 of 61 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  levels       1 of 1 items passed
    figures: ... synth_cells=47502 ... cell_area_um2=15654 ... power_mw=237.71 ... setup_slack_ns=0.035215 hold_slack_ns=0.004488 ...
    SIGNOFF PASS jam_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Size 47,487 cells against 48,000, buffers and ties aside; setup +35.2 ps
(SS), hold +4.5 ps (FF); IR drop 1.34% (VDD) and 1.22% (VSS) against 2.5%;
237.7 mW at TT with each lane at its own run's 12.87 mW; coverage 99.7% of
lines and 99.1% of branches; mutants 30 of 30 and 19 of 20 control, the
clock entry, register block and statistics included, with survivor 95 alone
(the known ``jam_packer.sv:182`` row); the bench's runs took 41 s, over the
40 s the command expects, which it notes.

Clean checkout
--------------

A clean clone of ``02834d8`` built by ``make -j2 all`` into an empty build
folder gave the lane's ``final.def`` and the top's ``final.def`` and
``final.spef`` equal byte for byte to those signed off (md5 ``7859869a``,
``a7a2c3ce`` and ``9c16f940``), in 21 minutes for both levels. The GDS files
differ, since each carries its write time; they were not compared further.

Not done
--------

* The trunk branch that the router moved (layouts c and d) was not held to
  its line; core_clk insertion and the lanes' shift crossings carry it.
* The register block's management buses still take most of the long-wire
  buffers (about 7,600 between ``u_regs`` and the lanes); no register stage
  was added.
* ``make signoff`` as one command was not run on the C4 layout. Its steps
  were run one by one as above.
