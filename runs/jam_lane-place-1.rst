Lane placement at 1.0 GHz, and where SLVT comes in
==================================================

The lane was taken from its netlist to detailed placement at full size on its
floorplan (145 x 103.7 um, 54% at the start with the scan flops counted), with
the constraints of both clocks, their uncertainty and the 5% derates. The RTL
is that of commit 618884c. The constraints were those of the lane's functional
mode with one change made in a build copy: ``remove_from_collection``, which
neither the router nor OpenROAD knows, read as ``delete_from_list``.

Timing is at SS with ideal clocks and wires estimated from placement. Both runs
meet the placement targets (core_clk no worse than -50 ps, port_clk no worse
than -62 ps).

Cause and fix
-------------

The first run barred SLVT until the timing repair after legalization, so that
only the paths left failing would get it. That repair then swapped it in on
every failing end at once: 16.9% of the cells. Letting timing-driven global
placement choose SLVT from the start, where it sizes along with placing, left
4.4% with the same timing, so the flow now offers SLVT at every stage and the
share is reported at each.

.. list-table::
   :header-rows: 1

   * - run
     - SLVT
     - core_clk WNS (ps)
     - port_clk WNS (ps)
     - port_clk TNS (ps)
     - hold WNS (ps)
     - cell area (um2)
   * - SLVT from repair only
     - 16.9%
     - +25.4
     - -25.8
     - -3,348
     - +21.6
     - 8,008.6
   * - SLVT at every stage
     - 4.4%
     - +13.8
     - -27.8
     - -3,521
     - +29.7
     - 8,164.6

Worst paths by unit
-------------------

From ``reports/place_detail.units`` of the second run::

  (lane ports)             -1.2  port_clk  u_front.u_ingress.rx_waiting -> rx_waiting
  u_back.u_egress         -27.8  port_clk  tx_tready -> u_back.u_egress.tx_tdata[118]
  u_front.u_state         +20.0  core_clk  mgmt_wdata[97] -> u_front.u_state.wdata_q[97]
  u_back                  +20.3  core_clk  dly_rd_data[214] -> u_back.line_data[214]
  u_edit                  +29.4  core_clk  u_edit.s3_fcs_part[16] -> u_edit.s4_fcs_patch[30]
  u_front.u_parser        +82.9  core_clk  u_front.u_line.keep[85] -> u_front.u_parser.s7_frame_length[3]

All 149 failing ends are the egress output register's load enable:
``tx_tready`` arrives 1091 ps into the 1241 ps port period, passes the input
buffer, an OR with ``tx_tvalid`` and a 38-way inverter tree, and meets a mux
at each of the 146 data bits. The core clock's worst ends are the lane's own
ports (output buffer after a flop against the 150 ps the lane keeps).

Scan and equivalence
--------------------

Chains 0 to 2 (core clock) hold 2,978, 2,978 and 2,979 flops and chain 3 (port
clock) 2,804; 60 synchronizer stages stay out. ``scan_en`` reaches its 11,739
scan inputs through a tree of 647 buffers and inverters. The netlist after
global placement was proved equal to the RTL with ``scan_en`` held at 0 and the
scan outputs removed.

A copy of that netlist with one inverter made a buffer was found not equal
(exit 1, the suspect named at ``stat_event[0]``), so the check is seen to fail.

Supplies and routing
--------------------

The first check of the placed database found all 11,739 scan flops without
their supply pins joined: the swap made them after the grid's global
connection. The swap and every stage now connect before saving, and the check
passes on supplies and grid. It still fails on eight unconstrained endpoints in
the functional mode, the four ``scan_out`` ports and the first scan input of
each chain, which the constraints cut with false paths.

A trial global route of the placed lane on M2 to M6 (not a flow stage) used
25% of the tracks and left 10 gcell edges over the adjusted capacity, all with
free tracks, with setup at -30.6 ps after global-route parasitics. The core
margin of 1.08 um round the rows is kept as the only keep-out.

Not checked here: hold after the clock tree, detailed routing, and the shift
mode.
