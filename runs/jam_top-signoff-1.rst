First sign-off of the routed top
================================

Route 4 is the top of commit 2b10113 with the lane's routed views: the core
straps stop a row's halo from the lanes' pin edges and the clock nets are
named apart from their cells. The router left 10 markers, all M7 spacing
between the supply straps of the bank grid and the core grid at the banks'
top and bottom edges, against 104 in route 3, whose 90 markers at the lanes'
pin edges are gone.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - WNS / TNS (ps, final)
     - hold WNS (ps)
     - global route overflow
     - router markers
   * - route 3
     - 125,550
     - -142.2 / -1,453.2
     - -469.7
     - 859 tracks
     - 104
   * - route 4
     - 124,743
     - -144.4 / -379.2
     - -469.6
     - 487 tracks
     - 10

The lane's whole sign-off runs held the machine, so the top's checks were run
in groups, each with an output folder of its own, rather than as one whole
run. A group that checked layout, power and drop was stopped by the machine
running out of memory and was run again without the checks it had passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, grid, macros
     - pass
   * - parasitics, electrical, corners
     - pass
   * - slack
     - 34 of 45 items pass
   * - equiv, rtl, size, lock
     - pass
   * - structure
     - 4 of 6 items (AXI4-Lite responses held at OKAY, address bits 1:0
       unread), then pass with two written allowances
   * - crossings
     - 28 crossings unlisted, then pass (7 of 7) with the wake
       synchronizers, the two reset synchronizers and the resets into the
       lanes entered
   * - levels
     - fail: the lane's own whole run has not passed on its GDS
   * - record
     - fail: no whole run recorded

The slack failures::

  fail setup/func/SS: -0.2197 ns, scan_in[7] to
       u_regs.g_st_data[1].g_byte[4].stored[3]$_DFF_P_/SI; 9 of 47946 endpoints
  fail hold/func/SS: -0.47511 ns, u_clkctl.ctl_divide$_DFF_P_/QN to
       u_clkctl.hold_count[1]$_SDFFE_PP0P_/SI; 1 of 47922 endpoints
  fail hold/shift/FF: -0.25611 ns; 618 of 47929 endpoints
  fail output_hold/shift/SS: -0.23317 ns, scan_clk to ctl_clk_out

Functional hold is met at every corner except one scan hop: the ctl_clk
divider is clocked on the trunk root, about 540 ps before the entry tap's
registers, so that ctl_clk can meet the core leaves, and the chain runs from
it into the hold count. The shift mode's other hold misses are scan hops
between register stores, whose gated trees the tree builder does not balance
against one another.

Clock report
------------

On the routed top, with the lanes read flat from their routed netlist and
parasitics:

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - FF
     - limit
   * - trunk arrival at the gates
     - 416 to 472 ps
     - 296 to 331 ps
     -
   * - trunk spread
     - 56.3 ps
     - 51.8 ps
     - 25 ps
   * - core_clk insertion
     - 889.4 ps
     - 569.8 ps
     - 600 ps
   * - core_clk skew
     - 334.1 ps
     - 281.6 ps
     - 100 ps
   * - port_clk skew
     - 39.2 to 39.5 ps
     - 23.9 to 24.2 ps
     - 80 ps
   * - ctl_clk insertion
     - 850.0 ps
     - 493.8 ps
     - 715 ps
   * - enable slack, worst gate
     - 511.1 ps
     - 720 ps or more
     - 0
   * - top sinks against the lane's registers
     - -19.4 to -4.6 ps
     - -28.0 to -20.5 ps
     - 30 ps

The enables and the balance below the lane gates meet their limits. The
trunk's spread comes from its west half: the west gates (lanes 0, 1, 4, 5)
come 52 ps after the east ones. The spine reaches the root along the centre
line, on which the west arm of level 1 runs back, and the router took that
arm in short jogs around the spine; the top gate's arm then shares 89 um of the
west arm.

Tried and taken back
--------------------

The spine was moved 6 um south of the centre line and the double-width rule
dropped (the router had tapered it to the least width on every trunk net).
The spread fell to 38.9 ps at SS and 35.3 ps at FF, but the balance, now on
default-width estimates, aimed every group 80 ps later, the routed top came
out at -306.2 ps of setup, and the router still left the same 10 M7 markers,
so the signed layout keeps the earlier trunk. The router then routed the top
gate's arm west along the centre line before turning north, sharing the west
arm again, which left the west gates 37 ps late.

Next
----

* Put the top gate at the H-tree centre and run its level-1 arm straight
  north, so that no route can share the root's west arm.
* Clock the divider from a tap whose latency lies between the root and the
  leaves, or give its scan hop a delay chain, so the chain's hop holds.
* Balance the register stores' gated trees by cloning or by delay ahead of
  each gate after routing, not on placement estimates alone.
* The MAC inputs need about 190 ps of hold delay each at the top (some
  14,000 buffers), because the top's port budgets count from the port clock's
  source while the lane's registers lie 164 ps behind its pin.

Not checked
-----------

The function group (bench, coverage, mutants, gate simulation) was not run on
this layout here. Routing, power, drop, DRC and LVS are in a run of their own
(see the pending list), and the timing run's clock, constraint and exception
checks did not finish within its hour.
