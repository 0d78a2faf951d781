Floorplan check on bad inputs
=============================

``scripts/floorplan_check.py`` was run on the placed DEFs of both levels and on
copies of them with one fault put in by hand, to see each fault caught.

.. list-table::
   :header-rows: 1

   * - input
     - fault
     - result
     - exit
   * - lane, detailed placement (commit 046f732)
     - none
     - 22 passed, 0 failed
     - 0
   * - the same, edited
     - ``st_addr[0]`` moved to the MAC edge
     - 21 passed, 1 failed
     - 1
   * - top, detailed placement (jam_top-place-1)
     - none
     - 58 passed, 0 failed
     - 0
   * - the same, edited
     - ``u_lane5`` turned to face north, ``scan_in[29]`` moved to the west edge
     - 56 passed, 2 failed
     - 1
   * - top, with two wires added
     - a net on M8, a net on M3 over a lane
     - 58 passed, 2 failed
     - 1
   * - top, with no lane abstract given (before the check looked in the build)
     - no LEF for ``jam_lane``
     - 0 passed, 1 failed
     - 1

The failing lines::

  FAIL lane:pin_sides: 1 pins off their edge, such as st_addr[0]
  FAIL top:lane_orientation: u_lane0:N u_lane1:N u_lane2:N u_lane3:N u_lane4:FS u_lane5:N u_lane6:FS u_lane7:FS
  FAIL top:pin_sides: 1 ports off their edge or span, such as scan_in[29]
  FAIL views: no LEF for jam_lane

Earlier, on the top's global placement, the check failed 16 chain checks where
the chains ran through more than four buffers (the first version followed four
at most), and the macro halos, since cells are not yet on rows there. It is
meant for detailed placement, and now follows up to 40 buffers.

The routing rules only apply to a routed DEF. They were seen to fail on a copy
of the top's placed DEF with two wires added by hand, one on M8 and one on M3
over ``u_lane1``::

  FAIL routing:layers: 1 signal nets routed above M7
  FAIL routing:over_lanes: 1 nets cross a lane below M7

They have not yet met a routed DEF of either level.
