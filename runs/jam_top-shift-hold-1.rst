Shift-mode hold inside the lanes, read from release-2
=====================================================

Flat timing of the release layout (release-2, commit ``9b96971``) misses hold
in the shift mode by 48.4 ps at SS (116 ends) and 78.7 ps at FF (1,454 ends).
Every failing end lies inside a lane, on a path between its port tree and its
core tree: a FIFO's Gray pointer into the other side's synchronizer, or the
ingress unit's ``open_core`` into its port-side synchronizer. This note reads
the two worst paths at FF from ``build/jam_top/flat_timing/shift_FF_hold.rpt``
and the placement of the clock selects from the release DEF, and weighs the
ways to fix the miss. No new layout was built.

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
root buffer on. Lane 3's two trees meet within a few picoseconds before the
derates, and its path still misses by 17.1 ps. That is the floor of this
clock structure: 5% on two unshared paths of that length costs about
45 ps, and a launch flop and inverter give about 50 ps against the 8 ps
uncertainty and 14 ps hold time. Lane 4's core leaves come some 70 ps after
its port leaves before the derates, because one chain sets all eight port
selects against the mean of the core leaves, and lane 4's gate comes some
35 ps after lane 3's on the trunk.

Ways to fix it
--------------

Per-lane chains on the port selects' scan inputs
  Each lane's port pin would meet its own core pin. This removes lane 4's
  offset but not the floor, so every lane would still miss by about 17 ps at
  FF.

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
  With each port select at its lane's tap, the functional port clock would
  run from its pin to the centre channel and back, about 90 ps more of port
  insertion, whose derates the MAC budgets would pay in both modes.

The top's shift window in the lane's constraints
  Giving the lane its port pin's shift arrival as a window against the core
  pin would let the lane's repair close these crossings, with hold buffers on
  some 180 ends per lane. This is a budget and buffers in place of a fix of
  the clock structure, which the closure rule excludes.

Result
------

The miss stays open in signoff/pending with its release-2 figures. Of the
fixes above, only moving the selects into the centre channel removes the
floor, and it costs the functional port clock; it needs its own layout run
with the MAC timing and the hold buffers on the MAC paths measured against
release-2.
