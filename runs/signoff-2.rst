Whole sign-off runs on the frozen RTL
=====================================

Each level had one whole run of the sign-off command, the lane first, on the
layouts of commit ``decf3fb`` (lane run 6, top route 7), one at a time.

Lane
----

``jam_lane-signoff-2`` ran at commit ``912f4b6`` with the testbench of
``c2e8760`` and took 62 minutes on six cores. Every check passed but one
item: the pending row for the lane's branch coverage, which nothing failed
under any more, so the verdict was FAIL on that row alone. The row has since
been removed. Its figures are in runs/signoff.csv.

::

  PASS  slack        39 of 39 items passed
  PASS  crossings    10 of 10 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  FAIL  coverage     3 of 4 items passed
          fail pending/branches: nothing fails under the pending row
          jam_lane:coverage:branches: remove the row
  SIGNOFF FAIL jam_lane (not signed off): 25 passed; failed: coverage

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
   * - setup, worst corner
     - +6.2 ps (``rx_tdata[3]`` to the ingress input register, SS)
     - 0
   * - hold, worst corner
     - +4.2 ps
     - 0
   * - static IR drop, VDD / VSS
     - 0.36% / 0.25%
     - 0.5%
   * - power at the workload (TT)
     - 13.04 mW
     -
   * - lines / branches covered
     - 99.6% / 98.9%
     - 90% / 90%
   * - mutants caught, all / control
     - 26 of 30 / 20 of 20
     - 26 / 14
   * - utilization (sign-off's count)
     - 58.1%
     -

The lane's own checks passed on the same layout: the scan flush through all
four chains, the four-state reset check, and the SLVT share (7.8%) and
utilization (57.8%) check.

Top
---

The top's whole run (``jam_top-signoff-2``) started on route 7 with the files
of commit ``0719c87`` and was stopped after 70 minutes. Its function, netlist and
placement checks passed; gate simulation of the routed netlist failed and
took about 15 minutes a run, so the whole run could not end in the time left,
and its power, drop and crossing checks ended in errors::

  PASS  bench        23 of 23 items passed
  PASS  coverage     3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  placement    4 of 4 items passed
  ERROR power        the workload test=workload fails on the final netlist:
        ERROR 8391.500 ns (core cycle 8392) workload: write to 1010 not
        answered in 4000 cycles
  ERROR crossings    openroad had not finished after 60 minutes

Every run of the routed netlist stops at the same place, the first state
command (``ST_CMD`` of lane 0), while every run of the synthesized netlist
passes and the routed netlist was proved equal to it. We take this to be a
race in zero-delay simulation between the flop-made ``ctl_clk`` and the gated
lane clocks, whose trees now hold delay chains; it is not confirmed. The
crossings error came from a forwarded clock on ``ctl_clk_out`` in the shift
constraints, which kept the timer from finishing; that clock was taken back
(``6285451``).

The top was then routed again with the second clock round (route 8, commit
``d099f96``), and its timing and crossing checks ran as one group
(``jam_top-timing-4``)::

  PASS  crossings    8 of 8 items passed
  FAIL  slack        41 of 53 items passed
          fail hold/shift/FF: -0.028744 ns, u_regs.mgmt_wdata[70] to
               u_lane6/mgmt_wdata[70]; 42 of 47987 endpoints miss
          fail output_hold/shift/SS: -0.13132 ns, scan_clk to ctl_clk_out
          fail output_hold/shift/TT: -0.12596 ns, scan_clk to ctl_clk_out
          fail output_hold/shift/FF: -0.12592 ns, scan_clk to ctl_clk_out

The group's clock, constraint and exception checks had not finished when
this record was written, so they are unchecked on route 8. Every functional
item (setup, hold, recovery, removal at SS, TT and FF) is met on route 8. On route 7 the same group had found setup -8.1 ps and hold down to
-93.2 ps at FF in the functional mode, from the regional reset synchronizers
on the entry's tree; route 8 clocks them from their gates' taps. The other
failing items of this group were pending rows from route 7 that nothing
failed under any more, since removed.

Route 8's own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report (SS and FF, both modes)
     - one miss: flat ``core_clk`` skew 100.2 ps at SS (limit 100); insertion
       578.3 ps, trunk spread 19.0 ps, ``ctl_clk`` insertion 539.4 ps, port
       clock skew 44.7 ps, balance below the gates -28 to -5 ps
   * - flat timing, lanes from their netlists
     - func: setup -178.8 ps at SS over 1,770 MAC-input ends, +245.6 ps at FF,
       hold met at both; shift: hold -457.5 ps at SS and -284.5 ps at FF
       across the lanes' edges

On route 7, the top's scan flush passed through all 40 chains and the
four-state reset check passed; they were not run again on route 8, and the
top's layout checks (DRC, LVS, routing) have not run on route 8 either.
