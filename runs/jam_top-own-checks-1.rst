Own checks of the routed top
============================

The routed top (``build/jam_top/final.v``, sha256 5c64d68a) was simulated with
its eight lanes as the lane's routed netlist (``build/jam_lane/final.v``,
sha256 1dbdd838), the 24 banks by ``tb/models/fakeram_256x128.v`` and the
kit's cells by models made from their Liberty functions. The simulator ran in
four states from an unknown start, without timing, on one thread. Both checks
are make targets in ``flow/top.mk`` with their testbenches in ``tests/top/``.

The cell models are those of the lane's checks with one addition. The Liberty
conversion leaves out cells described by a state table, which are the clock
gates, and the top holds 729 of them (the nine regional gates and the gates of
the frame slots, register stores and counters). ``scripts/clock_gate_models.py`` writes a latch and
an AND gate for every clock gate in the same Liberty files, and stops on any
kind of gate that it has no model for.

Scan shift
----------

``make jam_top-scan-flush`` holds ``scan_mode`` and ``scan_en`` high and the
functional clocks low, runs ``scan_clk`` at 100 MHz and shifts a random
pattern into every ``scan_in`` bit. Each ``scan_out`` bit must show the
pattern delayed by exactly its chain length, inverted where the length is odd
because every SDFH stage inverts. 256 bits are checked per chain. The lengths
come from the stitch lines of the two placement logs, so the bench follows any
later change of the chains.

.. list-table::
   :header-rows: 1

   * - scan_out
     - chains
     - flops each
     - mismatches
   * - 0 to 6
     - top chains 0 to 6 (``core_clk``)
     - 2533, then 2534
     - 0
   * - 7
     - top chain 7 (``ctl_clk``)
     - 1319
     - 0
   * - 8+4N to 11+4N
     - lane N chains 0 to 3, every lane
     - 2896, 2897, 2897, 2804
     - 0

The lengths add up to the netlists' SDFH counts (19,056 in the top and 11,494
in each lane), so no scan flop is left off a chain. The run printed
``SCAN PASS`` in 20 s, after 50 s for the cell models. An earlier run on the
previous routed top took 102 s while the layout flow shared the machine.

Reset from an unknown start
---------------------------

``make jam_top-reset-check`` asserts ``core_rst_n``, ``ctl_rst_n`` and
``port_rst_n_0`` to ``port_rst_n_7`` together for 32 core cycles with
``core_clk`` at 1.0 ns and every port clock at 1.24108 ns, ``scan_mode`` and
``scan_en`` low, ``scan_clk`` held low, the AXI4-Lite inputs idle and every
``tx<N>_tready`` high. It then releases them together and runs 400 core cycles
more, past the lanes' 256-cycle bank clear. The outputs are sampled at every
falling edge of ``core_clk``.

.. list-table::
   :header-rows: 1

   * - outputs
     - checked from
     - known from (measured)
   * - ``rx<N>_tready``, ``tx<N>_tvalid``, ``tx<N>_tlast``
     - core cycle 8 of the reset
     - core cycle 1
   * - ``ctl_clk_out``, ``s_axil_awready``, ``wready``, ``bresp``, ``bvalid``,
       ``arready``, ``rresp``, ``rvalid``
     - 8 core cycles after release
     - 3 core cycles after release

The run printed::

  known: MAC side from core cycle 1, register side from core cycle 35, release at cycle 32
  RESET PASS: MAC side checked from cycle 8 of 32 in reset, register side from cycle 8 after release, to cycle 400 after release

It took 8 s.

The register side can't be held to a start inside the reset. The ``ctl_clk``
divider is cleared only as the register reset is released, so in four states
it stays unknown while ``ctl_rst_n`` is held, and so do ``ctl_clk_out`` and
every flop behind it. A first version of the bench checked every output from
cycle 32 of a 64-cycle reset and failed on the previous routed top::

  RESET FAIL: cycle 32: ctl_clk_out x rx_tready 00000000 tx_tvalid 00000000 tx_tlast 00000000
    awready x wready x bresp 00 bvalid x arready x rresp 00 rvalid x

In silicon the divider toggles from any state and the register block's
synchronous reset takes effect within the reset, so this is a limit of the
four-state model rather than a fault. It does mean that a chip-level
four-state simulation will see an unknown ``ctl_clk_out`` until ``ctl_rst_n``
is released. Clearing the divider while ``ctl_rst_n`` is held would remove
it, at the cost of stopping ``ctl_clk`` during the register reset.

Bad inputs
----------

Each check was run on copies of the routed netlist with nets cut by hand, to
see the fault caught.

.. list-table::
   :header-rows: 1

   * - check
     - fault in the copy
     - result
   * - scan shift
     - SI of ``g_lane[3].u_dlyctl.bypass_rd_ptr[1]`` left open, and the input
       buffer of ``scan_in[34]`` left open
     - ``SCAN FAIL``, 256 mismatches on top chain 0 and on ``u_lane6`` chain 2,
       none elsewhere, exit 1
   * - reset
     - input of the buffer that drives ``rx5_tready`` left open
     - ``RESET FAIL``, ``rx_tready`` reads ``00z00000`` from cycle 8 on, exit 1

Lines from the failing runs::

  SCAN FAIL: scan_out[0] (top chain 0) bit 0: x, expected 1
  chain 0 (top chain 0): 2533 flops, 256 bits shifted through, 256 mismatches
  chain 34 (u_lane6 chain 2): 2897 flops, 256 bits shifted through, 256 mismatches

  RESET FAIL: cycle 8: rx_tready 00z00000 tx_tvalid 00000000 tx_tlast 00000000
  known: an output is still unknown at the end

A missing netlist stops the target before the simulator starts, and a missing
stitch log leaves the bench without lengths, which it reports as
``SCAN FAIL``.

Not checked
-----------

* Timing. The netlists run without delays, so hold on the chains is left to
  the shift mode's sign-off timing.
* Capture and any pattern other than a flush.
* Shift with a reset asserted, and the reset with ``scan_clk`` running.
* A reset of one domain alone, and traffic or register accesses around the
  release. The testbench on the RTL covers these.
* Values of the outputs, beyond being known.
