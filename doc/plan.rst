Helmsley-JAM plan
=================

Helmsley-JAM sits inline on eight storage link directions of a network test
appliance. Each lane takes a 128-bit AXI4-Stream from its MAC, walks the
headers down to the RoCEv2 transport header and the NVMe capsule, looks up the
queue pair's state, applies that entry's rule (corrupt one capsule byte, drop,
or delay), rewrites the PSN by a stored offset, recomputes the invariant CRC
and the FCS, and hands the frame back to the MAC. The ASIC carries two blocks,
for sixteen 100GbE link directions.

The block is built in ASAP7 at a 1.0 GHz core clock and is signed off at SS
(0.63 V, 100 C) for setup and at SS and FF for hold. What is seen at the ports
and registers is specified in the Helmsley-JAM interface document. This plan
gives the structure, clocking, floorplan and budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contents
   * - ``jam_lane``
     - ``u_lane0`` to ``u_lane7``, hardened once
     - port FIFOs, parser, state unit, corruption, CRC unit, line packing and
       unpacking, egress
   * - ``jam_top``
     - 1
     - 24 banks (``fakeram_256x128`` behind ``jam_sram``), delay controllers with
       their frame stores, statistics, AXI4-Lite registers, clock entry, trunk and
       nine regional gates, reset synchronizers

The sizing parameter is ``STAT_COUNTERS``, the statistics counters per lane
(accepted range 4 to 16). It lives in the top, so the lane stays one hardened
design with no parameter override. The cell counts of the first synthesis and
the chosen value are under *Size*.

Lane pipeline
-------------

The lane runs on ``core_clk`` behind its regional gate, except for the MAC side
of its two FIFOs, which runs on its own ``port_clk``. The lane micro-architecture
note gives the split into the front, edit and back units and their streams.

- Ingress FIFO. Asynchronous, 16 entries of 146 bits, Gray pointers through
  two-flop synchronizers. Sixteen entries cover the 7 to 8 ns from a first beat
  at a gated lane to its first read (wake synchronizer, enable flop, gate,
  frozen pointer synchronizer), which was review finding R13.
- Header gate and parser. A frame is read from the FIFO once its first 7 beats
  (112 bytes, the deepest header: two VLAN tags, IPv6, UDP, BTH and RETH) or all
  of it are present, so the header window holds consecutive beats. The parser
  makes one header record per frame at a fixed latency from its first beat, and
  beats wait in a delay line of matching depth.
- State unit. The fixed schedule is the index register at cycle 0, the bank
  address register at the lane's edge at cycle 1, the bank read at the cycle-2
  edge, the read data registered inside the lane at cycle 3, the PSN check and
  update into the write-data register at cycle 4 and the bank write at the
  cycle-5 edge. The loop crosses the lane boundary three times and takes 5
  cycles, within the 8 allowed. A read comes 3 cycles before its own write and
  at least 1 cycle after the previous frame's write, so frames 4 cycles apart on
  one queue pair read the bank after the earlier update has landed and no
  forwarding path is needed.
- PSN step. A READ REQUEST consumes one PSN for each response packet, so the
  expected PSN advances by ``max(1, ceil(length / path MTU))``. The entry holds
  the path MTU and the parser carries the RETH length, and the candidate steps
  for every MTU are formed before cycle 4, which only selects and adds.
- Register access. Software reaches one 128-bit entry through the lane's
  management port. The lane grants it only in a cycle with no frame
  read-modify-write open, and makes that cycle by stalling the ingress read, the
  parser, the beat delay line and the record issue together for one cycle
  (review finding R8). Records already issued finish on schedule.
- Bank clear. After the core reset the lane writes zero to all 256 entries with
  ``rx_tready`` low and grants no register access until the clear is done (R7).
- Edit. The PSN rewrite and the corruption are applied, the received ICRC and
  FCS are checked, and both are regenerated over the outgoing bytes where the
  bytes changed, inverted where a received CRC was bad or ``tuser`` was set (R4).
- Delay banks. Every forwarded frame passes through the lane's two delay banks,
  which act as one memory of 256 lines of 32 bytes, written on even and read on
  odd cycles of a free-running phase. Lines 0 to 95 are the delay ring and lines
  96 to 255 the bypass ring.
- Egress. At a frame boundary egress takes the delay ring's head if it is
  complete and due, else the bypass ring's head. Direct frames wait in the
  bypass ring while a released frame is sent, so the lane keeps accepting one
  beat per cycle (see *Delay path sizing*).
- Egress FIFO. Asynchronous, 8 entries, to the MAC on ``port_clk``.

Every lane port is registered inside the lane. An input meets at most a buffer
before its first flop, and an output leaves a flop through at most a buffer.
``tx_tready`` alone drives the egress register's load enable through one mux.
The lane keeps 150 ps of the cycle on each side of its boundary and the top has
the rest.

MAC slices
~~~~~~~~~~

The ingress MAC stream of each lane passes a register slice in the top
(change C1 after the RTL freeze, revised by change C2). Without a register of
the top's own on a port clock, the top's MAC budgets counted from the lane's
clock pin while the lane captures some 100 to 160 ps behind it, and route 8
carried about 38,000 hold buffers on the MAC inputs, which also broke setup by
178.8 ps when the lanes were read flat.

- The slice is a forward register of 146 bits with its valid bit. It takes a
  beat whenever it is empty or its beat leaves at that edge, so
  ``rx<N>_tready`` follows the lane's ``rx_tready`` within the cycle, one beat
  moves per cycle however ``tready`` toggles, and the slice adds one port
  cycle of latency.
- The slice of lane N sits in the port strip beside its MAC pins and hangs on
  a branch of the port clock select's output whose latency is balanced to the
  lane's own port registers. Its registers set the reference of lane N's MAC
  budgets, so the MAC inputs face the top's registers at the lane's latency.
- The egress stream has no slice. The lane's egress output register drives
  ``tx<N>``, and ``tx<N>_tready`` reaches that register's load select through
  the port strip, as the lane's 700 ps budget on ``tx_tready`` allows (the
  MAC's 560 ps and 140 ps in the top).
- The slice admits frames. A first beat is taken only while the lane-enable
  bit, as the lane's port side sees it (``rx_admit``), was high at the edge
  before, and the bit is not read inside a frame. The lane takes every beat
  the slice passes on, since the slice has taken beats before the lane sees
  them and a second copy of the bit would race the lane's (C1-1).
- The slice resets with the lane's FIFO port side, from ``core_rst_n`` and
  ``port_rst_n_<N>`` through a synchronizer on the port clock, and after a
  reset it waits until the lane has raised ``rx_tready`` once.
- A beat held in the slice keeps the lane from reading as idle, through a
  synchronizer beside the lane's gate (C1-2).
- C1 had a main and a skid register on each stream, behind a registered
  ``tready``, which took 16,816 cells in the top and put it 11,542 cells over
  the specification's bound. The forward slice on ``rx`` and none on ``tx``
  take about 3,800 (C2, doc/design_review.rst).

Delay path sizing
~~~~~~~~~~~~~~~~~

A line carries two beats, and the banks take one line write every two cycles
and one line read every two cycles, which is one beat per core cycle each way
against 0.806 beats per core cycle at the port rate. Because frames are packed
from their first beat, a frame of ``b`` beats takes ``ceil(b/2)`` lines, or
``b + 1`` cycles of write slots for odd ``b``. At the port rate it arrives in
``1.241 b`` core cycles, so every frame of 4 beats or more fits (5 beats: 6
cycles of slots in 6.2 cycles).

Descriptors are kept in flops in the delay controller, 32 frames per ring, so
the bank slots carry only frame data. Keeping them in the banks, as first
planned, costs one line per frame and a minimum frame then needs 6 cycles of
slots in 4.96.

A released frame of ``L`` lines displaces about ``L`` lines of direct frames at
full rate. A delayed frame is admitted only while the bypass ring's free lines
cover every line in the delay ring, so the bypass ring can absorb the release
of everything waiting. With a 100 ns delay on a full-rate stream of minimum
frames, about 20 frames (40 lines) are in the delay ring, within its 96 lines
and 32 slots.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - ``core_clk``
     - port ``core_clk``, southwest corner
     - 1.000 ns
     - trunk to nine gates
   * - ``ctl_clk``
     - ``core_clk`` through a clock gate on the trunk root at the entry
     - 2.000 ns
     - every other ``core_clk`` pulse, passed by a clock gate on the trunk root
       whose enable toggles (25% duty); forwarded on ``ctl_clk_out``
   * - ``port_clk_0`` .. ``port_clk_7``
     - ports of the same names
     - 1.24108 ns (805.664 MHz + 100 ppm)
     - asynchronous to all other clocks
   * - ``scan_clk``
     - port ``scan_clk``
     - 10 ns
     - shift only

The modes are ``func`` and ``shift``. Setup uncertainty is 3% of each period
and hold uncertainty is 8 ps. The port clocks are asynchronous clock groups
with ``-allow_paths``, and every crossing is bounded with ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``, scoped from the launching
registers to the first synchronizer stage or the FIFO read register.
``ctl_clk`` and ``core_clk`` are timed together as one family, so registers
that software changes at run time are timed into the core domain.

The trunk runs from the southwest pin north along the west strip to the band
centre line, east to the die centre, and from there as an H-tree to the nine
gates. Eight gates sit in the fan-out channels at each lane's clock pin; each
drives its lane, that lane's three banks and its delay controller. The ninth
sits at the die centre and drives the statistics. Each gate's enable flop is
clocked from an ungated leaf beside the gate and resets to open.

Lane k's gate is open while the core reset is asserted and for 16 cycles after
its release (R5), while a register access to lane k is pending or its
acknowledge is still high (R6), while lane k is not idle, while its ingress
FIFO holds data, for 4 cycles after every change of the lane-enable bit, and
while ``port_rst_n_k`` is asserted and for 4 cycles after its release. The
enable-change cause was added when the register block was tested against the
lane. The lane lowers its acknowledge and takes a new enable bit only on its
own gated clock, so without it a closed lane would hang the handshake or never
see the bit that admits the data it would wake on. The wake on data does not
depend on the enable bit: a frame admitted just before the bit is cleared
must still be finished (S6). The port-reset cause runs through an ungated
synchronizer, so that the core side of the lane's FIFOs, which resets on the
gated clock, is reset with the port side even when the lane was idle; the
lane keeps its port side in reset until its core side has left it (S4). A
lane is not idle while its state bank is being cleared after the core reset,
so the gate stays open until the clear is done (S5). The top gate is open during and after reset, while any
lane gate is open, and while a register access is in progress.

Below the nine regional gates, register files that load rarely (the delay
controllers' frame slots, the ``ST_DATA`` bytes and the counters' high parts)
load through their own clock gates instead of hold muxes, since ASAP7 has no
enable flop. That took the top from about 75,500 cells to 42,000 at its first
synthesis. These gates are leaves of their regional gate's tree and play no
part in the trunk.

Every sink behind a gate in the top is balanced to the lane's own tree latency
within 30 ps, mostly by wire so that it tracks at SS and FF (R12). ``ctl_clk`` is
balanced to the same leaf latency.

Resets are ``core_rst_n``, ``ctl_rst_n`` and ``port_rst_n_0`` to
``port_rst_n_7``, each asserted asynchronously and released through a
synchronizer in every clock domain it reaches (R9). All other flops use
synchronous resets, since ASAP7 scan flops have none.

In ``shift``, ``scan_mode`` selects ``scan_clk`` at every clock select, holds
the synchronized resets inactive and opens every gate. The selects are in the
top alone, one at each clock's entry: the core select at the trunk root, and one
select for each port clock, which
drives both the lane's ``port_clk`` pin and the MAC slice. The lanes have no
select and no ``scan_clk`` pin, so their trees carry ``scan_clk`` through the
same buffers and gates as the functional clocks, and skew across a lane's
edge in the shift mode is the functional skew. ctl_clk's gate passes every
``scan_clk`` edge behind the core select, so ctl_clk's tree too carries
``scan_clk`` as it carries the functional clock. Chains stay within one
clock tree or cross it through a lockup latch, and none ends on a
synchronizer's first stage. The top's chains start and end on flops behind
the gates, since the scan ports are budgeted from the mean arrival at the port
registers and an ungated flop arrives some 80 ps early. Each lane's MAC slice
leads into that lane's port chain. The lane has four chains (three on its core tree,
one on its port tree) and the top eight of its own.

Every flop with a scan twin becomes that scan flop, except the slices'
registers that the rx MAC inputs reach through logic alone. Those keep a
plain flop behind a scan select of their own (change C3), because the kit's
scan flop checks hold on D with its scan enable high, which would put a hold
check on every MAC input in the shift mode against a budget taken some 450 ps
down the scan clock's tree.

The shift clocks of a lane's port and core trees share only ``scan_clk``'s
root buffer, since the lane's port pin lies across the lane from its gate
(runs/jam_top-c3-1.rst). Flat shift-mode timing misses hold inside the lanes
there, on ends that do not shift (signoff/pending).

Floorplan
---------

The die is a 2:1 rectangle. From north to south:

#. a 7.5 um strip for the top's MAC slice and port buffers (5 um before
   change C1),
#. lanes 0 to 3 in lane order, west to east, each placed R0 with its MAC pins
   on its north edge,
#. a 15 um fan-out channel holding the eight lane gates and the lanes'
   boundary wiring,
#. the north SRAM row with lanes 0 to 3's banks upright, each under its lane,
#. a 20 um centre channel for the trunk spine, the top gate and the statistics,
#. the south SRAM row for lanes 4 to 7,
#. the south fan-out channel,
#. lanes 4 to 7 placed MX with their MAC pins on the south edge,
#. the south port strip.

A 15 um strip on the west side carries the clock entry and the register block
beside the AXI4-Lite pins. Channels between lanes are 10 um. Each bank
(16.72 x 84 um) has its pins on M4 along one vertical edge, so a channel can
face at most two of them. Each lane therefore gets two pin channels of about
12 um: the delay pair stands MY, channel, R0 around its controller, and the
state bank faces its own channel (R14). That is about 74 um under each lane.

The lanes route on M1 to M6 and bring their supplies out on M6. The top routes
signals on M1 to M7 and crosses the lanes on M7 only. Its grid has an M8 and M9
mesh over the whole die, above the SRAM rows too. The floorplan note derives
the sizes from the synthesized lanes and records the die.

Pins per lane
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - signals
     - pins
   * - MAC (outer)
     - ``rx_*`` 148, ``tx_*`` 148, ``port_clk``, ``port_rst_n``, scan 11
     - 309
   * - core (inner)
     - ``st_*`` 266, ``dly_*`` 593, ``mgmt_*`` 268, ``cfg_*`` 18, ``stat_*`` 27,
       ``core_clk``, ``core_rst_n``, ``rx_waiting``
     - 1,175

At a lane width of about 145 um the inner edge needs a pin every 0.12 um,
which takes two vertical layers.

Budgets
-------

Clock insertion
~~~~~~~~~~~~~~~

The ``core_clk`` limit of 600 ps is through the hierarchy, at SS with the 5%
late derate and the 25 ps of the port's driving cell. The budget is the trunk to
the gate inputs 280 ps, the gate 40 ps and the lane tree from its clock pin
170 ps, which is (280 + 40 + 170) x 1.05 + 25 = 540 ps, with 60 ps left. An
earlier budget of 300 + 40 + 220 ps gave 613 ps (R10). The trunk to lane 3 is
about 810 um, so the trunk spends most of its share before any branch.

``ctl_clk`` (715 ps) is balanced to the core leaves, plus its gate.

Skew is at most 100 ps across ``core_clk`` and 80 ps within each ``port_clk``,
and the trunk arrives at the nine gates within 25 ps of each other, at SS and
FF.

Clock figures
~~~~~~~~~~~~~

Every clock arrival in the clock report is taken from the clock source with
the 5% late derate and the port's driving cell, so insertion is the latest
late arrival. Skew is the spread of late arrivals over the sinks of one clock
at one corner, with the lanes read flat, and the 100 ps and 80 ps limits are
held on it. The 30 ps balance below each lane gate compares mean late arrivals
in the same way. We do not set one sink's late arrival against another's early
arrival, because that counts on-chip variation twice. The derates alone part
a register at 548 ps from itself by about 70 ps at SS. The timer charges that
variation in slack and removes its pessimism on the common path. The report
still prints the latest late less the earliest early arrival beside each skew,
for information only.

Enable timing
~~~~~~~~~~~~~

The gates sit early on the trunk while their enable flops clock at leaf
latency, so each enable loses the difference, about 210 ps, from its cycle.
The enable flops therefore sit beside their gates on an ungated leaf, and the
enable logic is one gate deep after them.

Static IR drop
~~~~~~~~~~~~~~

The 3% limit is shared as 2.5% for the top and 0.5% inside each lane, since
their drops add. Each SRAM is counted at 4 mW (an estimate), so a lane's three
banks put 12 mW into 50 x 84 um, or 2.9 W/mm2. Scaled from the kit's
1.6 W/mm2 case, that is 2.3% to 4.8% of drop in the top without a mesh, over its
share (R11), while a lane's own drop is nearer 0.2%. The M8 and M9 mesh over the
whole top, with each bump fed as points across its pad, brings the top within
its share.

Port budgets
~~~~~~~~~~~~

MAC input 560 ps and output 500 ps on ``port_clk``, because the MACs are
adjacent; AXI4-Lite input 1.0 ns and output 0.9 ns on ``ctl_clk``, because the
fabric is across the die. At the lane's boundary each side keeps 150 ps.

Size
----

The first synthesis of each level (at SS, LVT and RVT, registers kept by name)
gave the counts below, which replace the estimates of 24,000 cells a lane,
16,000 for the top and 208,000 in all.

.. list-table::
   :header-rows: 1

   * - level
     - cells at first synthesis
     - commit
     - of which registers
   * - ``jam_lane``
     - 40,744
     - ``083cbef``
     - 11,706
   * - ``jam_top`` (own, 8 counters a lane)
     - 41,560
     - ``ef73352``
     - 18,418
   * - whole design
     - 367,512
     -
     -

The lane's flops are a quarter of its cells, and the 16-entry ingress FIFO
alone holds 2,336 bits; ASAP7 has no enable flop, so every register that
holds costs a mux. The top keeps its rarely loaded register files behind
local clock gates, which took it from about 75,500 cells to 42,000.

``STAT_COUNTERS`` is 8. Each counter a lane costs about 1,150 cells in the top,
so 4 counters would bring the whole design to about 363,000 cells, still 75%
over 208,000, and would drop the ``crc_error``, ``tag_mismatch`` and
``psn_error`` counts that review findings R2 and R4 and the state update
require. No value in the accepted range brings the design near 208,000 without
cutting that function, so 8 is the nearest that keeps it. The design is about
1.8 times the estimate in the requirements. The planned sizes in the
specification's limits (48,000 a lane, 32,000 for the top) are near the counts
above: the lane is under its figure and the top 32% over it, within the 1.5
times that synthesis may hold.

Sizes and outline at release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the C5 layout (runs/jam_top-c5-1.rst, commit ``d60de7b``, run
release-5); the lane's layout is that of the release run (runs/release-2.rst,
commit ``9b96971``):

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - cells synthesized
     - cells placed (no taps, fill, decap)
     - own cell area
   * - ``jam_lane``
     - 183.60 x 78.84 um (14,475 um2)
     - 39,475
     - 45,130
     - 8,029.2 um2
   * - ``jam_top`` (own cells)
     - 784.62 x 392.31 um (307,814 um2)
     - 47,502 (bound 48,000)
     - 103,536
     - 15,670.3 um2
   * - whole design (top and eight lanes)
     -
     -
     - 464,544
     -

The top's placed count is more than twice its synthesized count, because of
8,672 hold buffers (1,305 of them on the MAC paths), 23,001 long-wire
buffers, 17,026 setup repair buffers and 87 copies of register stores' clock
gates (runs/jam_top-c5-1.rst). The MAC slices keep one forward register on
each lane's ingress stream and none on its egress stream, and their capture
registers are scanned through selects of their own, so that the shift mode
keeps no hold check on a MAC input.

RTL freeze
----------

The RTL is frozen at commit ``a6332d9``. Its last changes came from review
cases S4 and S6 (a port reset at a closed gate, the wake on ingress data) and
from the routed top, where one synchronized core reset across the die missed
its cycle and each region now takes it through a synchronizer of its own.
From here on, an RTL change needs a reason from a report, a review finding or
a failing test. The frozen RTL gives these sizes, from route 7 of the top and
run 6 of the lane (runs/jam_top-route-5.rst):

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - cells routed
     - die (um)
     - die area
     - utilization
   * - ``jam_lane``
     - 39,447 (11,554 registers)
     - 44,405
     - 183.60 x 78.84
     - 14,475 um2
     - 57.8% (54% at the floorplan)
   * - ``jam_top`` (own)
     - 42,828 (19,112 registers)
     - 126,455
     - 784.62 x 392.31
     - 0.308 mm2
     - 54.6%
   * - whole design
     - 358,404
     - 481,695
     -
     -
     -

Routed counts are the flow's, before fill and decap. The top's routed count holds
about 38,000 hold buffers, nearly all on the MAC inputs, whose budgets count
from the port clock's source while the lanes' registers lie some 160 ps behind
the lanes' clock pins, and some 20,000 buffers on long wires across the bank
rows.

After the freeze, only simulation-only text changed in the RTL (commits
``35ccf01`` and ``2abfde1``): the assertions of the lane's units and of the
statistics start once their unit's reset has been seen at a clock edge, since
gate simulation from random starts fired them before reset had reached the
unit (runs/signoff-3.rst). Synthesis of both levels gives the same netlists
byte for byte, so the layouts and counts above stand.

Change C1 (commit ``e8c6575``) is the one architectural change after the
freeze, made for the reasons given under *MAC slices* and reviewed as
doc/design_review.rst records. It changes the sizes:

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - cells routed
     - die (um)
   * - ``jam_lane``
     - 39,475
     - 45,130 (run ``224cb41``)
     - 183.60 x 78.84, unchanged
   * - ``jam_top`` (own)
     - 59,577, of which 59,542 count against the specification's bound
     - 135,352 (run E, ``190d477``)
     - 784.62 x 392.31, unchanged

The slices add 4,776 flops and about 12,000 selects and inverters to the top,
which takes it over the specification's bound of 1.5 times its planned 32,000
cells (48,000) by 11,542 cells. The bound held before the change (42,828
cells). A slice that keeps one beat a cycle behind a registered ``tready``
needs a main and a skid register on each of its 146 bits, and clock gates on
their data registers in place of the hold selects left the top some 6,900
over the bound (runs/jam_top-size-1.rst).

Change C2 (commit ``4aa7107``) gives up the registered ``tready`` at the MAC.
The ingress slice becomes a forward register whose ``rx<N>_tready`` follows
the lane's ``rx_tready`` within the cycle, and the egress stream has no slice
(*MAC slices*). The top synthesizes to 46,558 cells, within the bound, and the
change was reviewed as doc/design_review.rst records.

Verification
------------

The interface document and a SystemVerilog reference model come before the
RTL. Two Murphi models precede the state unit RTL (the protocol models note).
The self-checking top-level testbench is written from the interface document
by an author other than the RTL's, tests each reset alone in mid-traffic and an
access in the first cycle after each reset ends, and has a sustained workload
that prints ``FIGURE line_rate_pct``. The design review note lists each review
finding with the test or run that covers it.
