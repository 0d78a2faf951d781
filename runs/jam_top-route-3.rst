First routed tops
=================

The top went from detailed placement through the clock stage, repair behind
the tree, global and detailed routing, fill and GDS, first with views written
here from the lane's routed database (route 2) and then with the lane's own
routed views (route 3, 183.6 x 78.84 um, lane tree 190.9 ps at SS). Detailed
routing was allowed to start from a global route that missed setup, so that
the layout reached GDS and every check could run.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - WNS / TNS (ps)
     - hold WNS (ps)
     - global route overflow
     - router markers
   * - route 2
     - 129,483
     - -206.1 / -4,112.1
     - -134.4
     - 294 tracks
     - 96
   * - route 3
     - 125,550
     - -142.2 / -1,453.2
     - -469.7
     - 859 tracks
     - 104

About 40,000 of the cells are hold buffers, and hold repair stopped at its
buffer limit in both the clock tree and the global route stages.

Hold at the MAC inputs
----------------------

Most of the hold buffers sit on the MAC inputs. The top has no port_clk
register, so its port budgets count from the port clock's source, while the
lane's view asks for its input hold against its own registers, 164 ps (SS)
behind its pin. Every ``rx<N>_*`` input then needs about 190 ps of delay at
the top that the flat design would not need. This follows from the
constraints, not the layout.

Lane edges
----------

90 of the 104 router markers lie on the north lanes' outer edge
(y = 387.1 to 387.3 um), on M5 and M6: end-of-line and spacing to VSS straps
of the core grid that ended at the lane's edge, and M6 shorts into the lane's
obstruction where the router reached the lane's M5 MAC pins from above::

  violation type: Short
    srcs: net:net102612 inst:u_lane0
    bbox = (149.6850, 387.1360) - (149.7540, 387.1680) on Layer M6

The core straps now stop 0.54 um (a row's halo, the most the rows allow) from
the lanes' pin edges.

Clock figures, routed
---------------------

The clock report on route 3, with the lanes read flat from their routed
netlist and parasitics::

  func_SS  trunk spread (9 gates)          36.9   <= 25  FAIL
  func_SS  core_clk insertion             787.7  <= 600  FAIL
  func_SS  core_clk skew                  244.8  <= 100  FAIL
  func_SS  port_clk_0 skew                 39.9   <= 80  PASS
  func_SS  ctl_clk insertion              785.6  <= 715  FAIL
  func_SS  enable slack lane0             495.6   >= 0  PASS

The routed trunk reached the west gates (lanes 0, 1, 4, 5 and the top gate) at
443 ps and the east ones at 407 ps. The root drove two arms of 194 um and
the top gate's branch ran beside the west one, so the west arm carried two
loads on shared wire: 187 ps of edge at the west loads against 117 ps at the
east one. The top gate's level-1 arm now leaves the root northward, so the
root drives three equal arms.

A netlist check stopped on a name::

  ERROR: Cannot add cell `\\clk_ctl_delay_1' because a signal with the same
  name was already created

The clock script named each new net after the cell driving it. Nets now take
a suffix.

Not checked
-----------

Route 3 was not given a whole sign-off run, since its netlist could not be
read. Placement passed (4 of 4 items) in a partial run.
