Shift-mode hold inside the lanes, read from release-2
=====================================================

Flat timing of the release layout (release-2, commit ``9b96971``) misses hold
in the shift mode by 48.4 ps at SS (116 ends) and 78.7 ps at FF (1,454 ends).
Every failing end lies inside a lane, on a path between its port tree and its
core tree: a FIFO's Gray pointer into the other side's synchronizer, or the
ingress unit's ``open_core`` into its port-side synchronizer. This note reads
the two worst paths at FF from ``build/jam_top/flat_timing/shift_FF_hold.rpt``
and the placement of the clock selects from the release DEF, takes the worst
path of each lane in each direction from a probe session, and weighs the ways
to fix the miss. No new layout was built.

The lane's own shift constraints put one clock on ``core_clk`` and
``port_clk``, so the lane's hold repair closes these paths for equal arrivals
at its two pins. The top does not give equal arrivals. In the shift mode the
core pin takes ``scan_clk`` through the core select at the trunk root, the
trunk and the lane's gate, and the port pin through a tree of its own from
``scan_clk``'s root buffer to the eight port selects at the die's north and
south edges. The two paths share only that root buffer, about 20 ps, and
run 420 to 540 ps each from there.

Two paths
---------

.. list-table:: Worst shift-mode hold paths at FF (times in ps)
   :header-rows: 1

   * - lane
     - launch
     - capture
     - launch leaf
     - capture leaf
     - data path
     - slack
   * - 4
     - ``rd_gray[3]`` (port tree)
     - ``u_rd_ptr_sync.sync_stage1[3]`` (core tree)
     - 439.3 (early)
     - 558.0 (late)
     - 59.4
     - -78.7
   * - 3
     - ``open_core`` (core tree)
     - ``u_open_sync.sync_stage1`` (port tree)
     - 468.8 (early)
     - 513.4 (late)
     - 47.4
     - -17.1

The early leaf times carry the 0.95 derate and the late ones 1.05, from the
root buffer on. On two unshared paths of that length the derates cost some
45 ps at a hold check, while a launch flop and an inverter give about 50 ps
against the 8 ps uncertainty and the 14 ps hold time, so a few picoseconds of
offset between a lane's pins decide the slack.

Both directions, lane by lane
-----------------------------

A probe session on the same netlists, parasitics and shift constraints (the
flat timing check's loading steps at FF and at SS, four threads each) took
the worst hold path of each lane in each direction, from ``port_shift_N`` to
``scan_clk`` and back. Moving a lane's port pin later by some delay raises
the first slack and lowers the second by the same amount, so their sum is
what any balance of that lane's pins can share out.

.. list-table:: Worst shift-mode hold slack inside each lane (ps)
   :header-rows: 1

   * - lane
     - SS port to core
     - SS core to port
     - SS sum
     - FF port to core
     - FF core to port
     - FF sum
   * - 0
     - -23.8
     - -8.9
     - -32.7
     - -75.6
     - 12.2
     - -63.4
   * - 1
     - -22.7
     - -9.8
     - -32.5
     - -73.4
     - 10.2
     - -63.2
   * - 2
     - 4.3
     - -34.2
     - -29.9
     - -51.4
     - -9.3
     - -60.7
   * - 3
     - 16.6
     - -48.4
     - -31.8
     - -44.8
     - -17.1
     - -61.9
   * - 4
     - -28.3
     - -3.9
     - -32.2
     - -78.7
     - 15.7
     - -63.0
   * - 5
     - -19.1
     - -13.3
     - -32.4
     - -74.2
     - 11.6
     - -62.6
   * - 6
     - 5.2
     - -35.2
     - -30.0
     - -51.5
     - -9.2
     - -60.7
   * - 7
     - 8.8
     - -39.6
     - -30.8
     - -51.6
     - -9.2
     - -60.8

Every lane's sum is negative, about -31 ps at SS and -62 ps at FF, so no
setting of the port selects' chains, shared or per lane, can meet hold in
both directions: the best would leave about -16 ps at SS and -31 ps at FF in
each. The lanes' sums agree within 3 ps, which puts the miss in the clock
structure common to them, the unshared 420 to 540 ps of each lane's two
shift clocks, and not in any one lane's balance.

Ways to fix it
--------------

Per-lane chains on the port selects' scan inputs
  Each lane's port pin would meet its own core pin. The sums above show that
  this cannot close either corner.

The port selects' shift clock from the trunk
  Taken from the trunk, the shift clock would share the core path as far as
  the tap, and the derates would fall to about 10 ps. The selects stand at the
  die's edges, beside the port pins and the MAC slices, 270 to 300 um from the
  ends of the trunk's first level (lane 0's select at (104.9, 385.3) um, the
  west pair point at (212.7, 196.0) um). From that tap the port path needs
  three repeated trunk stages, the select and the lane's port pad and chain,
  about 130 ps, and the core path the trunk's last two levels and the gate,
  about 70 ps (lane 4, from 398.7 to 466.4 ps). The port pin would come some
  60 ps late, and a chain can only delay. A tap
  at the gate is later still, and one at the trunk's root would load the root
  with eight long branches and lengthen core_clk insertion, which already
  misses its limit. We did not build it.

Selects moved into the centre channel
  With each port select at its lane's tap, the shift clock would share the
  trunk to the tap, but the select's output would still run back out to the
  lane's port pin and its pad, so the port pin would again come late. The
  functional port clock would also run from its pin to the centre channel
  and back, about 90 ps more of port insertion, whose derates the MAC budgets
  would pay in both modes.

The top's shift window in the lane's constraints
  Giving the lane its port pin's shift arrival as a window against the core
  pin would let the lane's repair close these crossings, with hold buffers on
  some 180 ends per lane. That puts a budget and buffers in place of a fix
  of the clock structure.

Result
------

The miss stays open in signoff/pending with its release-2 figures. No change
of the top's chains can close it, and the two ways of sharing the clock path
found here put the port pin late by more than the derates they save. What is
left is a change of the shift clock structure that shares the lane's two
trees from a point near the lane, or a shift window in the lane's own
constraints, which would stand a budget in for that change.
