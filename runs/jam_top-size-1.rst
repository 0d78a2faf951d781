The top's cell count at synthesis
=================================

The top's synthesized netlist at commit ``9b96971`` holds 59,577 kit cells,
of which 59,542 count against the specification's bound of 48,000 (1.5 times
the planned 32,000) once buffers and ties are set aside (``jam_top-signoff-6``,
release-2). We counted where the cells are and synthesized two variants of the
top at commit ``fcc566d``, whose RTL is that of ``9b96971``. No layout was
built from either variant.

Cells by unit
-------------

Registers keep their names through synthesis, so the flops can be counted by
unit in the top's netlist. The gates cannot, because the netlist is flat, so
each unit was also synthesized alone with the project's cell choices
(LVT and RVT at SS, the same excluded cells, registers kept with their stored
polarity) and a 1 ns clock. The alone figures add up to within 1,000 cells of
the top, the rest being the bank wrappers, clock selects and the glue between
units.

.. list-table:: Cells of the top's units, each synthesized alone
   :header-rows: 1

   * - unit
     - copies
     - cells each
     - flops each
     - cells in all
   * - delay controller (``jam_dlyctl``)
     - 8
     - 3,426
     - 1,743
     - 27,408
   * - of which the delay ring's descriptor store (32 x 33 bits)
     - 8
     - 1,840
     - 1,106
     - 14,720
   * - of which the bypass ring's descriptor store (32 x 14 bits)
     - 8
     - 899
     - 479
     - 7,192
   * - MAC slices of one lane (``jam_mac_slice``)
     - 8
     - 2,102
     - 597
     - 16,816
   * - statistics (``jam_stats``)
     - 1
     - 9,331
     - 3,729
     - 9,331
   * - register block (``jam_regs``)
     - 1
     - 4,602
     - 1,319
     - 4,602
   * - clock control (``jam_clkctl``)
     - 1
     - 408
     - 136
     - 408

Two items hold most of the excess. The descriptor stores take 21,912 cells,
12,680 of them flops, because review case S2 moved the descriptors out of the
banks and into flops (doc/design_review.rst): a descriptor line per frame in
the banks needs 6 cycles of write slots per minimum frame against 4.96. The
MAC slices of change C1 take 16,816. Without the stores the top would hold
about 37,600 cells, and before C1 it held 42,828.

Variants
--------

Slices behind clock gates
  In ``jam_stream_slice`` the main and skid data registers were clocked
  through two kit clock gates, enabled by ``main_free`` and by
  ``take_in && !main_free``, in place of their hold selects, with the gates'
  test enable tied low for the count. One stream slice
  fell from 1,047 to 757 cells alone, and the top from 59,577 to 54,939 cells
  (-4,638). That is still 6,900 over the bound. The gates would sit on the
  port clocks, whose branches the balance sets against the lanes' own port
  registers, so the change would also move the MAC timing that the release
  layout closed. It was not taken into the RTL.

Registers free to hold their complement
  With the polarity rule taken out of the synthesis script, the top came to
  59,577 cells again. The 8,392 inverters beside the QN-only flops stay,
  because the logic that reads the flops needs the true value.

Result
------

.. list-table:: Cells against the bound (48,000)
   :header-rows: 1

   * - netlist
     - cells
     - over the bound
   * - release-2 (``9b96971``), sign-off's count
     - 59,542
     - 11,542
   * - slices behind clock gates, synthesis only
     - 54,939
     - about 6,900
   * - no polarity rule, synthesis only
     - 59,577
     - about 11,540

No variant meets the bound. What limits it is the descriptor store in flops
(S2) together with the slices (C1), both required by the function and the MAC
timing. Meeting the bound needs a smaller descriptor store, for example
descriptors kept in the banks with the write slots that S2 found short
restored by a wider bank interface, which is a change of the delay path's
architecture. The item stays open in signoff/pending.
