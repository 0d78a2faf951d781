First synthesis of both levels
==============================

Both levels were synthesized at 1.0 GHz on the SS corner (LVT and RVT), with
registers kept by name and polarity, the kit's clock gates kept, and the lane
as a black box in the top. The lane was built from commit 083cbef and the top
from ef73352. The counts are kit cells only: the top's 32 macros (24 banks and
eight lanes) are apart.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - cells
     - registers
     - cell area (um2)
     - SLVT
   * - ``jam_lane``
     - 24,000
     - 40,744
     - 11,646 with a scan twin, 60 synchronizer stages
     - 6,858.9
     - 0%
   * - ``jam_top``
     - 16,000
     - 41,560
     - 18,418
     - 8,083.9
     - 0%

Both levels are near twice the plan's estimate. The lane's flops are a
quarter of its cells (the 16-entry ingress FIFO alone holds 2,336 bits), and
the top holds 713 instances of the kit's clock gate besides its registers.

What it decided
---------------

- The lane keeps its 145 um width and its height follows the area: at the
  starting utilization of 54%, with the flops counted at the size of their
  scan twins, it is 145 x 103.7 um at commit 618884c (42,721 cells), against
  the plan's 145 x 43 um. The top's stack, and so the die, grows with it.
- The planned sizes in the locked limits are 48,000 cells for the lane, which
  its placed netlist (46,875) stays under, and 32,000 for the top, which the
  top's own cells already pass.

The timing that synthesis reports rests on its estimate of the layout and is
not recorded as a result. Its worst paths in the lane were its output ports,
which leave a flop through one inverter against the 150 ps that the lane keeps
on its side of each port.
