Change C3: MAC capture registers on scan selects, store gates at their registers
================================================================================

Commits ``8059910`` (scan) and ``e081740`` (clock), with the shift constraints'
comment of the sign-off commit. Only the top changed: the lane's inputs are
the same, and its routed DEF, netlist, parasitics and timing views came out
equal byte for byte to those of the C2 run. Both levels were built by
``make all`` into an empty build folder on a new machine, then the own checks,
one whole sign-off run of the lane and one of the top, one at a time.

Why
---

Two misses of the C2 layout (runs/jam_top-c2-1.rst) come from the shift mode:

* 6,228 hold buffers on the MAC paths. In the shift mode every MAC input keeps
  a hold check on the D pin of the slice's scan flop, since the kit's SDFH
  checks hold on D with no condition on SE. Its budget counts from the mean
  arrival of ``port_shift_<N>`` at the slice, some 450 to 510 ps down the
  scan clock's tree at FF, and the timer gives that reference no common-path
  credit, so each input took about five buffers.
* Flat shift hold inside the lanes (-58.6 ps at FF), between each lane's port
  and core trees, whose shift clocks share only ``scan_clk``'s root buffer.

What changed
------------

* The registers that the rx MAC inputs reach through logic alone (146 data
  bits, ``out_valid`` and ``frame_open`` in each lane's slice, 1,184 in all)
  keep their plain flop and shift through a select of their own, an AO22
  ahead of D (D when ``scan_en`` is low, SI when it is high), with one
  inverted enable for each slice (scripts/scan_swap.tcl). In the shift mode
  case analysis on ``scan_en`` takes the D path off, as it takes SI off in the
  functional mode. The chains are stitched through the selects like any SI,
  the stage check follows them and checks that B2 follows ``scan_en`` and A2
  its inverse, and the floorplan check counts them as scan elements.
* The scan flush drives random values on every MAC input while it shifts, so
  that a register that took D while shifting would break its chain.
* Register stores: a store's gate moves to the middle of the registers it
  keeps (``store_gate_reach``, 50 um), and a store group that lies far from
  its lane gate takes the fast pad and is balanced by its gated registers, as
  a store group is. The MAC change moved the placement enough that one
  store of lane 7's delay controller sat 77 um from its registers behind a
  slow pad with five delay stages, and its registers came at 685.4 ps against
  about 620 ps for the rest (the placement estimate had aimed the gate's own
  pin at the target and missed its tree).
* ``all_registers -clock`` follows a clock through a select whose other input
  case analysis holds. The stitch, the stage check and the clock report now
  take a clock's registers from each clock pin's own clocks.

Results
-------

.. list-table:: Top, C2 layout against C3 layout (SS unless noted)
   :header-rows: 1

   * - figure
     - C2 (``4aa7107``)
     - C3 (``e081740``)
   * - hold buffers on the MAC paths
     - 6,228
     - 1,384
   * - hold buffers, whole top
     - 14,217
     - 8,928
   * - logic cells
     - 25,473
     - 26,870
   * - long-wire buffers
     - 22,302
     - 21,646
   * - setup repair buffers
     - 22,957
     - 20,894
   * - clock tree cells
     - 3,186
     - 3,017
   * - placed cells, without physical cells
     - 111,953
     - 105,180
   * - core_clk insertion
     - 622.3 ps
     - 618.3 ps
   * - trunk spread at the nine gates
     - 14.3 ps
     - 20.9 ps
   * - core_clk skew (late arrivals)
     - 56.3 ps
     - 56.3 ps
   * - ctl_clk insertion
     - 580.8 ps
     - 628.5 ps
   * - flat shift hold, SS / FF
     - -34.4 / -58.6 ps
     - -31.1 / -61.8 ps
   * - flat functional timing
     - met
     - met (setup +21.9 ps SS, hold +5.6 ps FF)

Cell counts are from ``make jam_top-buffer-count``, clock figures from
``make jam_top-clock-report`` and flat timing from ``make jam_top-flat-timing``,
each on the routed top of the build named. ``signoff run --only slack`` on the
C3 layout passed 45 of 45 items (setup +47.6 ps, hold +9.4 ps) before the
whole run.

Of the 1,384 MAC-path hold buffers, 1,164 sit one on each slice data register
between its select and D, and 161 on the slices' outputs into the lanes. The
functional mode calls for the first kind: the input's budget counts from the
slices' own mean arrival, and with the timer's derates on the reference and
the capturing clock (about 14 ps at FF, no common-path credit) the path from
the port through its buffer, the slice's load select and the scan select
meets hold by about 3 ps, under the flow's 10 ps repair margin
(``rx0_tdata[5]``: +16.7 ps at FF with its one buffer, flat).

The new stage check was seen to fail on a bad input: with one select's A2
joined to ``scan_en`` in a copy of the placed top, it reported that select
and no other. The scan flush with random MAC inputs passed on the C3 layout
through all 40 chains, and failed on a copy of the routed netlist in which
one select of lane 3's slice had its A2 on the scan enable's net, so that it
took D while shifting (``scan_out[23]``, lane 3's port chain, from bit 3 on).
The stage check of the placed top (``make jam_top-check``, not among the own
checks) still stops on 17 endpoints that its own constraint check calls
unconstrained at global placement (``ctl_clk_out`` and the lanes' reset
pins); sign-off's constrained item passes on the routed top. We did not
look further.

Shift clock for the port trees, tried and not kept
--------------------------------------------------

The plan for the flat shift hold was to give each lane's port select its
shift clock from the trunk at that lane's gate, so that the lane's two trees
share the trunk (RTL: the port select's ``clk_scan`` from the clock entry's
select). Three layouts were built and read; the lane crossings are the worst
shift-mode hold paths between ``port_shift_<N>`` and ``scan_clk`` inside the
lanes, flat, the other columns the clock report's.

.. list-table::
   :header-rows: 1

   * - layout
     - port pin after core pin, FF
     - lane crossings, FF / SS
     - trunk spread
     - core_clk insertion
   * - C2: port selects on ``scan_clk``'s own tree
     - -20 ps
     - -58.6 / -34.4 ps
     - 14.3 ps
     - 622.3 ps
   * - a: a trunk buffer beside each gate drives a run to the select
     - 36.7 ps
     - -19.9 / -16.0 ps
     - 22.6 ps
     - 685.4 ps (the late store)
   * - b: the select's run straight on the gate's trunk net, the row
       buffer upsized, the select driving only the lane pin and one buffer
     - 15.4 ps
     - +1.2 / +19.8 ps
     - 30.5 ps (miss)
     - 633.4 ps
   * - c: as b, with a row buffer for each lane gate
     - 14.2 ps
     - +3.7 / +24.0 ps
     - 31.5 ps (miss)
     - 647.5 ps

The lane's port pin lies across the lane from its gate, about 90 um away,
and the select adds 25 ps at FF, against 14 ps for the gate and 4 ps of wire
to the core pin. A run behind a buffer of its own comes 37 ps late at FF,
where each lane has some 18 ps in its crossings. A run hung straight on the
gate's net comes in time but loads that net with 90 um of wire at the far
end of each 97 um branch, which put the lane gates 10 to 13 ps behind the
top gate at SS and the trunk spread over its limit, and the insertion up by
11 to 25 ps. We kept the C2 clock structure. The flat shift hold stays
listed with the C3 figures; its failing ends are D pins of scan flops and
synchronizer first stages, none on a scan input, as at C2
(runs/jam_top-shift-hold-2.rst). A faster select than the AO22 (two NAND
stages) would bring layout b within about 8 ps and was not tried.

Sign-off
--------

``jam_lane-signoff-11`` (commit ``e081740``): ``SIGNOFF PASS jam_lane: 27
passed``, with the figures of ``jam_lane-signoff-9`` (setup +19.1 ps, hold
+5.5 ps, 13.09 mW, mutants 27 of 30 and 20 of 20).

``jam_top-signoff-9`` (commit ``408c8aa``), 62 minutes::

    PASS  size         2 of 2 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       61 of 61 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      5 of 5 items passed
    figures: ... cell_area_um2=15797 power_mw=240.3 setup_slack_ns=0.047555 hold_slack_ns=0.009353 ...
    SIGNOFF PASS jam_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Size 46,543 cells against 48,000; IR drop 1.36% (VDD) and 1.25% (VSS)
against 2.5%; coverage 99.7% of lines and 99.1% of branches; mutants 29 of
30 and 18 of 20 (survivors top 4, 94 and 99). The trial rows of runs.csv
(a to c) are the three layouts of the table above, built from the working
tree and not committed.

Long-wire buffers by bus
------------------------

The C3 layout holds 21,646 long-wire buffers (C2: 22,302). By bus, from
``make jam_top-buffer-count``:

.. list-table::
   :header-rows: 1

   * - bus
     - long-wire
     - setup repair
   * - register block to the lanes' ``mgmt_*`` pins
     - 3,374
     - 2,713
   * - the lanes' ``mgmt_*`` pins to the register block
     - 3,027
     - 4,450
   * - register block to the top's logic and itself
     - 1,386
     - 1,667
   * - delay banks to the lanes' ``dly_*`` pins
     - 2,464
     - 1,216
   * - state banks to the lanes' ``st_*`` pins
     - 1,230
     - 255
   * - the lanes' ``dly_*`` pins to the delay banks
     - 1,076
     - 1,811

The register block's management buses take some 7,800 of them and 8,800
setup repair buffers besides: the block stands in the west strip beside the
AXI4-Lite pins, and its wide write and read buses run to all eight lanes,
up to some 750 um. Each lane's management access is a request and
acknowledge handshake (``mgmt_req``, ``mgmt_ack``), so a register stage for
each lane region on the write and read data would cut these runs at the
cost of a cycle each way. That is an RTL change of the top, not made in this
round; the counts stay open.

What was not run
----------------

The trials a to c were judged by the clock report and a flat probe of the
lane crossings only; the rest of the flat check and sign-off did not run on
them, apart from ``signoff run --only timing,crossings`` on b (crossings 10
of 10; slack failed on a chain hop into the ctl_clk divider's flop and on
``ctl_clk_out``'s shift output hold, 9.8 ps; constrained, exceptions, clocks
and sdc passed).
