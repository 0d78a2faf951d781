Helmsley-JAM testbench
======================

The top-level testbench drives ``jam_top`` as its eight MACs and its register
fabric would, predicts every egress frame with a reference model written from
the interface specification, and compares the frames byte for byte. It knows
nothing of the design's internals: it sees the ports, the registers and the
statistics, and nothing else. The same bench runs in Verilator and in the
four-state simulator, on the RTL and on netlists.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/jam_frame_pkg.sv``
     - frame class, CRC-32, ICRC with its masked fields, frame builder
       (Ethernet, 0 to 3 VLAN tags, IPv4 or IPv6, UDP, BTH, RETH, capsule,
       padding, good or bad ICRC and FCS)
   * - ``tb/jam_model_pkg.sv``
     - state entry, header parse, reference model of one frame: class, PSN
       check, offset, rule, CRC regeneration and inversion, counters
   * - ``tb/jam_check_pkg.sv``
     - shared bench state, expected-frame queues per lane, delay-ring
       admission bounds, comparison and error reports
   * - ``tb/jam_tb_port.sv``
     - the MAC side of one lane: rx driver and tx monitor
   * - ``tb/jam_tb.sv``
     - clocks and resets, the design instance ``dut``, the AXI4-Lite master and
       the cases (in the class ``jam_bench``)

The cases live in a class so that Verilator compiles each task once; tasks of a
module are inlined at every call and the C++ grew past 17 MB that way.

Every input changes at the falling edge of its clock and every output is
sampled there, so a transfer is judged from what both sides held at the rising
edge before. This keeps zero-delay RTL and netlist runs free of races. The
AXI4-Lite outputs are sampled a quarter period after the falling edge, which
also covers a combinational ready.

The core clock takes its period from ``+period_ns``. The port clocks run at
1.24108 ns, each 11 ppm slower than the one before and with its own phase.
``scan_clk`` toggles at 10 ns with ``scan_mode`` low.

Checking
~~~~~~~~

The rx driver calls the model when a frame's last beat is accepted, in arrival
order per lane. The model classifies a frame of more than 112 bytes (7 beats)
as RoCE when its datagram ends at byte 4220 or before, even if the datagram
runs past the frame. Such a frame has no ICRC, so only its FCS is checked and
rewritten. The model returns the frame's fate (forward, drop or delay),
its outgoing bytes and ``tuser``, and updates its copy of the state bank and
counters. Forwarded frames go to the lane's direct queue, delayed frames to its
delay queue. Each frame seen on tx must match the head of one of the two
queues:

* the direct stream keeps its order and delayed frames keep theirs, while the
  interleaving of the two is free;
* a delayed frame may not start before its first beat on rx plus ``param``
  times 4 core cycles;
* with tx free, it must start within 1.5 us of the later of that time (taken
  from its last beat plus 300 ns) and the end of the previous delayed frame.

Where the specification leaves an outcome to timing, the expectation says so
and the observed side is taken:

* A delayed frame whose admission depends on when earlier delayed frames
  freed their lines is optional. It is certainly admitted when the ring has
  room even if nothing left since the frame's first beat, and certainly
  dropped when frames whose release lies beyond 300 ns after its last beat
  already fill the ring. An optional frame that never comes counts as
  ``overflow_drop``.
* A register write under traffic may land between any two frames of its
  window. Frames in the window carry both outcomes, and once one frame shows
  the later outcome no earlier one may follow.
* A register read under traffic must return one of the states that the frame
  sequence passed through.
* Frames inside a lane when its port reset hits may be lost, and may leave
  cut. The frame open on rx is expected as some whole beats of itself, then
  one byte of 0 with ``tx_tuser`` set.

Counters 0 to 7 are read after every phase and compared exactly with the
model, except ``rx_frames`` and ``tx_frames`` around a port reset, which are
held to the range that the lost frames allow. Counters beyond ``STAT_COUNTERS``
must read 0. The bench also checks that no transfer is taken on rx or tx from
the second edge of any reset of that lane, that ``rx_tready`` and ``tx_tvalid``
are low from the second edge of a port reset until its release, that no rx
beat is taken in the 256 core cycles after the core reset, that a tx beat stays unchanged until taken,
that ``tkeep`` has the specified form, and that ``rx_tready`` and the tx
outputs never move while their port clock is low (they come from registers).
The tx outputs are exempt while a reset of the lane is asserted, but
``rx_tready`` is not, because it must fall at the first port clock edge after
the assertion.
The MAC fills bytes outside ``tkeep`` with noise and, in the workload, the
throttle case and the paused-beat case, toggles ``tuser`` on beats before the
last.

The MAC holds ``tx_tready`` high, holds it low, sets it at random with a given
probability, or drives it from a fixed shape of one value per port cycle
(``10``, ``110``, or runs of high and low), which each lane starts at its own
phase. While a shape or a random level runs, the 1.5 us bound on a delayed
frame is not checked on that lane. The throttle case adds three checks on
every lane:

* While the lane holds at least 64 beats that it has taken on rx and not yet
  sent on tx, every rising edge with ``tx_tready`` high must carry a beat. The
  ingress FIFO and the pipeline ahead of the bypass ring hold fewer than 64,
  so some of these beats are waiting for egress.
* In the 200 port cycles after the shapes end, with ``tx_tready`` held high,
  the lane must send a beat in every cycle.
* Every frame is forwarded at its own length, so the beats sent on tx must
  equal the beats taken on rx. A beat lost or repeated inside a frame also
  fails the frame's comparison.

An edit of the egress that leaves ``tx_tvalid`` low for one cycle after every
cycle of ``tx_tready`` low, and loses no beat, passes the workload and every
frame comparison. The throttle case fails it on every lane, at 139 to 141
edges with a backlog and in the first cycle of the steady window. Under ``10``
alone such a gap always falls on a low cycle, which is why the other shapes
are run.

Idle is judged from lone frames. A lane may read idle only in an
``IDLE_STATUS`` read accepted at least 8 ns after its last tx beat, and must read
idle from 40 ns on. The 8 ns are the 16 empty cycles less 2 ns for the egress
FIFO's crossing, 4 ns for the read's sampling and 2 ns to spare. Every read is
8 ns long, so a lane that reports idle after a single empty cycle is always
seen. Changes of ``LANE_ENABLE`` run the gated clocks for a few cycles, and
empty lanes must read idle throughout. A lane whose frame still has a beat
waiting for ``tx_tready`` must read not idle, however long the wait (see
*Held egress beat*).

After the first reset the bench checks that ``ctl_clk_out`` runs at half the
core clock and that two never-written entries read zero. Nothing is judged
before that reset has been released, because netlist runs start from random
states.

Closed gates
~~~~~~~~~~~~

Three cases start from lanes that are idle with their gates closed, so that
a lane's clock runs only for the gate causes that the specification lists.
They cover the review cases S4 to S6 of ``doc/design_review.rst``.

* Port reset at a closed gate (``+test=port_reset``). Every lane carries
  frames of 5, 7 and 9 beats, which leave both FIFO pointers at odd
  positions, and goes idle. Each ``port_rst_n_<N>`` is then pulsed alone, for 3
  to 4 port cycles on lanes 0 to 3 and for 40 on lanes 4 to 7, where a
  ``GATE_STATUS`` read during the reset must show the lane's gate open.
  Each reset is asserted 0.2 ns after a falling edge of the lane's port
  clock, with its ``rx_tready`` high. Odd lanes are offered a frame in the first cycle after the release. Even lanes
  get nothing for 200 ns, so that only the reset opens their gates, and must
  then read idle with their gates closed. The bench counts the port cycles
  with ``tx_tvalid`` high, which must equal the beats of the frames sent
  after the reset. Three more frames per lane must then pass as the model
  gives them, and ``rx_frames`` and ``psn_error`` must rise by exactly the
  model's counts.
* Bank clear with no traffic (``+test=core_reset``). With every lane idle and
  lane 6 disabled, ``core_rst_n`` is pulsed for 20 ns and no state access is
  made. The pulse starts 0.2 ns after a falling edge of ``port_clk_0``, with
  lane 0's ``rx_tready`` high. ``IDLE_STATUS`` and ``GATE_STATUS`` are read in turn until 56 ns past
  the 256 cycles of the clear. Every read accepted within the 256 cycles must
  show no lane idle and every lane gate open, and every read from 40 ns past
  them must show the lanes idle, lane 5 aside. Lane 5 is offered a frame
  100 ns into the clear. It must be refused, and its first beat must be taken
  within 16 ns of the end of the 256 cycles. The crossings take about 9 ns:
  2 core cycles for the reset's synchronizer, 1 to register the end of the
  clear, 2 port cycles of synchronizer, 1 for the ready register and 1.5 for
  the transfer and the bench's sampling. Lane 6 is then enabled by a
  ``LANE_ENABLE`` write alone and offered a frame at once. Its first beat must
  be taken within 16 ns of the write's response, no later beat may be
  refused, and the frame must leave within 4 ns of the time the same frame
  took on that lane before the reset, from its last rx beat to its last tx
  beat. The specification gives no figure for either, so the bench compares
  the lane with itself.
* Enable cleared while a lane wakes (``+test=enable``). Every lane is idle
  with its gate closed and its enable set when it takes the first beat of a
  64-beat frame, and a write that clears all eight bits is accepted close to
  that beat. The bench finds the acceptance edge from a first write that
  changes nothing, then places each lane's first beat on the port clock edge
  nearest to one of eight offsets, from 2 ns before to 1.5 ns after the
  acceptance. The register takes the write one ``ctl_clk`` cycle (2 ns) after
  acceptance, while the wake needs a port cycle to show data waiting and two
  core cycles of synchronizer, about 3.2 to 4.2 ns after the first beat. Each
  frame so taken must be taken whole, with ``rx_tready`` low in no two port
  cycles in a row, and must leave. The next frame must be refused for 200 ns
  and pass once the bits are set again. A lane that refused the first beat,
  because the clear reached its port side first, would have to hold that
  whole frame instead; none did.

In Verilator the write was accepted 2.04, 1.28, 1.04, 0.52 and 0.01 ns
before and 0.48, 0.96 and 1.48 ns after the first beat of one lane each, so
the clear landed from 0 to 3.5 ns after the first beat, and 0.96 ns after it
on lane 1. The four-state simulator placed the write from 2.07 ns before to
1.44 ns after the first beat.

Each case was run on the RTL as it stood before the gate and reset change
(commit 69a7236) and on the RTL after it, in both simulators:

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after
   * - S4
     - fails on every lane: stale beats of 4 to 68 bytes and copies of the
       frames sent before the reset leave on tx, ``rx_frames`` and
       ``psn_error`` rise, and the gates of lanes 4 to 7 read closed during
       their resets
     - passes
   * - S5
     - passes
     - passes
   * - S6
     - fails on 7 of 8 lanes: the frame stops after 16 of its 64 beats with
       ``rx_tready`` low until the bits are set again; the lane whose write
       was accepted 1.5 ns after its first beat finishes
     - passes

The S5 checks pass on both, as expected, since the clear already held the
lanes busy before the change. They were seen to fail with the register block
edited, for one run each, to report every lane idle or every lane gate
closed until its bank clear was done. An edit of the lane that no longer
counts the clear as busy stops the clear itself, which the bring-up of every
run already catches.

Enable cleared in a pause
~~~~~~~~~~~~~~~~~~~~~~~~~

The MAC may lower ``rx_tvalid`` between beats of a frame, and a frame that
was admitted must still be taken whole when the lane-enable bit clears in such
a gap. At the end of ``+test=enable`` every lane is offered a 12-beat frame
whose fourth beat waits 48 port cycles (60 ns), with a minimum frame queued
right behind it. Once every lane has taken the first three beats, one write
clears all eight bits. Every lane must still be in its pause 20 ns after the
write's response, by which time the clear has reached the port side, or the
case fails as proving nothing. The beats after the pause have random gaps in
30% of the cycles. The bench then checks that:

* every lane takes the rest of the paused frame with no beat refused, and
  forwards the frame,
* the minimum frame behind it is refused for 100 ns after the paused frame's
  last beat,
* the minimum frame passes once the bits are set again, and lane 3's counters
  match the model.

Only lane 3's counters are read, because reading all eight lanes would add
about 1.1 us to the run. The frames of every lane are compared on tx as
usual. The case adds 516 core cycles to the run (11152 to 11668).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - cases
   * - ``+test=workload``
     - minimum frames at full rate on all eight lanes, four queue pairs a lane
       with offsets, runs of five back-to-back frames of one queue pair, a PSN
       wrap, requests and responses; on the back-to-back queue pair, corrupt,
       drop and delay rules with counts, repeated PSNs and foreign tags on
       lanes 0 to 5; the line-rate window
   * - ``+test=rules``
     - corrupt (capsule offsets for 0x00, 0x04, 0x05, 0x17, no capsule, byte
       at or past the ICRC, mask 0, count), drop with count and per class,
       delay with count and 0 delay, PSN wrap and offset wrap, requests and
       responses interleaved on one queue pair (R1), two queue pairs on one
       index and a tag change (R2), READ REQUEST steps for every ``pmtu`` code
       and a step of 2**24, duplicate and ahead PSNs at the 2**23 boundary,
       CNP and unclassified opcodes, a disabled entry, ``RULES`` cleared,
       another ``UDP_PORT``, VLAN, IPv6, IHL, protocol, IP length out of range
       and at its limit, padding, short and 4224-byte frames, frames over
       112 bytes whose datagram runs past their end (rewritten, corrupted,
       with a bad FCS, ``tuser`` or a stale ICRC)
   * - ``+test=crc``
     - bad FCS, bad ICRC, both, ``tuser`` and combinations on rewritten,
       corrupted, unchanged, dropped, delayed and tag-mismatched frames (R4);
       nonzero masked fields under a good ICRC, IPv4 and IPv6; every last-beat
       size and ICRC position with and without padding; on every lane,
       corrupt offsets 0 to 255 that set each bit of the position over every
       header shape and capsule opcode, every last-beat size under each error
       mark, and datagrams that run past the frame
   * - ``+test=regs``
     - reset values, every register's fields and byte strobes, read-only
       registers, unmapped addresses, responses held off by the fabric, a
       read taken with a write, ``ST_CMD`` without strobes, state entries
       written to gated disabled lanes (R6), state writes and reads under
       back-to-back frames of one queue pair with a disabling write landing
       mid-stream (R8), the statistics snapshot under traffic,
       ``GATE_STATUS`` and ``IDLE_STATUS`` busy and idle, twelve
       ``LANE_ENABLE`` changes on empty lanes, idle timing after lone frames on
       every lane, and not idle while ``tx_tready`` holds the last one or two
       beats of a lone frame for 800 ns; then a state write to lane 0, idle
       with its gate closed, whose ``bvalid`` must rise exactly 20 ns (10
       ``ctl_clk`` cycles) after the rising edge of ``ctl_clk`` that took it,
       as the synthesized netlist answers it
   * - ``+test=enable``
     - frames refused by a lane disabled since reset, the enable cleared
       mid-frame (the frame finishes, the next waits, idle and gate follow),
       wake from idle at full rate three times (R13), first beats swept across
       the moment the lane reports idle, a MAC pausing between beats; on every
       lane the enable cleared as the first beat of a 64-beat frame wakes it
       (S6), and the enable cleared in a 48-cycle pause of a 12-beat frame; then
       lane 3, idle with its gate closed, takes a lone minimum frame while
       ``IDLE_STATUS`` is read back to back, 40 times with the first beat at
       offsets about 0.2 ns apart across the 8 ns between two reads. Every read
       accepted from the first beat's edge until 8 ns after the last tx beat
       must show lane 3 not idle, every read from 40 ns after it idle, and the
       gate must close again before the next frame
   * - ``+test=delay``
     - 30 delayed frames in flight, long and short delays alternating, 40
       frames for 32 slots, a frame longer than the ring and a fourth
       1000-byte frame without room, delayed frames released among full-rate
       direct frames with no beat refused, delayed frames of every beat count,
       a frame longer than its IP length cut where the ring fills, a 33-line
       frame taking the 33 lines that a 63-line frame leaves
   * - ``+test=backpressure``
     - ``tx_tready`` random at 25 to 90%, held low for 1.5 us on lanes 2
       and 3 (``rx_tready`` must fall), delayed frames under back-pressure;
       IPv6, VLAN tags, bad ICRC, bad FCS and ``tuser`` mixed in, so that
       stalls meet every CRC patch; then, on all eight lanes, 60 IPv6 frames
       with one or two tags (BTH past byte 63) while ``tx_tready`` is held
       low until ``rx_tready`` falls and then toggles every port cycle, so
       that first beats of these frames wait in the front's skid register;
       then, on all eight lanes, 48 minimum frames whose ICRC ends in another
       lane than the frame's before, behind the same hold and then an
       irregular ``tx_tready``, so that the edit stage stalls with an ICRC beat
       in its patch stage and the next frame's beat behind it
   * - ``+test=throttle``
     - minimum frames at full rate on all eight lanes, three queue pairs a
       lane with offsets, runs of five back-to-back frames of one queue pair,
       a PSN wrap, requests and responses, while ``tx_tready`` follows
       ``10`` for 500 port cycles, ``110`` for 300 and low runs of 1 to 5
       cycles for 440, each lane at its own phase; then 200 port cycles with
       ``tx_tready`` high
   * - ``+test=core_reset``
     - ``core_rst_n`` in mid-traffic on all lanes, with ``tx_tready``
       toggling every port cycle and a state read pending;
       a register read and an rx frame in the first cycle after; the bank
       clear (R7), zeroed entries and counters; a second core reset with the
       lanes idle and no state access, asserted in a low phase of
       ``port_clk_0``, a frame offered during its bank clear and a lane
       enabled after it (S5)
   * - ``+test=ctl_reset``
     - ``ctl_rst_n`` in mid-traffic, with ``tx_tready`` toggling every port
       cycle on all lanes and a state write in flight (it lands
       whole or not at all); AXI4-Lite idle during it; a read and a write in
       the first cycle after; register reset values; lanes finish their frames
       and admit none until enabled; counters and entries kept
   * - ``+test=port_reset``
     - each ``port_rst_n_<N>`` alone, staggered over the eight lanes, cutting
       a 1086-byte frame after 40 beats, with ``tx_tready`` toggling every
       port cycle through the reset; even lanes hold egress until 12 port
       cycles before the reset, so the cut frame must leave; two delayed frames
       in the ring through the reset must leave whole; the next frame offered
       in the first cycle after; the cut frame's state update stands; a
       register read right after; then
       each port reset alone on a lane idle with its gate closed, asserted in
       a low phase of its port clock, for 3 and for 40 port cycles, with and
       without a frame right after (S4)
   * - ``+test=model``
     - the ten cases of the protocol models (below)

The protocol-model cases run on lane 0, entry 0x05, as their texts give them:

.. list-table::
   :header-rows: 1

   * - case
     - how it is run
   * - ``model_psn_alias_tag``, ``model_psn_upstream_loss``,
       ``model_psn_drop_retransmit``, ``model_psn_response_space``,
       ``model_psn_wrap_read``, ``model_psn_delay_passed``
     - frames as listed, then counters and the entry
   * - ``model_pipeline_r8_header_hold``
     - the state read swept over 12 offsets of 1 ns around the first frame
   * - ``model_pipeline_access_wait``
     - 300 back-to-back frames on the entry with back-to-back state reads,
       which must never go back; the longest access is printed
   * - ``model_pipeline_grant_order``
     - the state write swept over 16 offsets of 2 ns around the frame; both
       outcomes must occur and each must be whole
   * - ``model_pipeline_clear_first``
     - a state read pending across a core reset, asserted 9 ns and 2.5 ns after
       the read was issued, with a frame in the first cycle after the release

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - meaning
   * - ``line_rate_pct``
     - workload
     - beats accepted on all eight rx ports over 1500 port cycles, as a
       percentage of those port cycles; every lane offers a beat in every cycle
   * - ``workload_start_ns``, ``workload_end_ns``
     - workload
     - the window, for the activity of the power check
   * - ``wake_line_rate_pct``
     - enable
     - the same over 100 minimum frames starting at an idle, gated lane
   * - ``delay_line_rate_pct``
     - delay
     - the same over 1200 beats with delayed frames released among them
   * - ``throttle_line_rate_pct``
     - throttle
     - beats sent on all eight tx ports in the 200 port cycles of
       ``tx_tready`` high after the shapes, as a percentage of those cycles
   * - ``state_access_ns_max``
     - model
     - longest state access under back-to-back frames, from the write's
       acceptance to its response
   * - ``st_cmd_response_ns``
     - regs
     - time from the acceptance of the timed state write to the rise of
       ``bvalid``
   * - ``cycles``
     - every run
     - core cycles simulated

The window opens once every lane has taken 160 beats and lasts 1500 port
cycles (1.86 us). On the RTL the workload and the throttle case both give
100.000%.

Running
-------

``make bench-verilator`` builds once with Verilator and runs every case;
``make bench-sim`` runs them in the four-state simulator. Both take their file
lists and runs from ``design.json`` and fail on a run without ``BENCH PASS``.
Logs are in ``build/tb/``. The simulator command lines are in ``tools/sim.mk``.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - Verilator, s
   * - workload
     - 7416
     - 3.8
   * - rules
     - 9346
     - 2.9
   * - crc
     - 7384
     - 2.8
   * - regs
     - 12772
     - 4.3
   * - core_reset
     - 8444
     - 3.1
   * - ctl_reset
     - 7029
     - 2.6
   * - port_reset
     - 8622
     - 2.4
   * - enable
     - 11318
     - 5.1
   * - delay
     - 5536
     - 2.0
   * - backpressure
     - 6040
     - 2.1
   * - throttle
     - 6512
     - 3.0
   * - model
     - 11392
     - 3.9

The times are the CPU seconds of each run in the sign-off bench check on the
RTL before the MAC register slices (commit 7700eda), taken with the machine
loaded by other jobs (load average 4 to 6 on 15 cores), at 2.0 to 3.7 us of
simulated time per second. All twelve runs took 37.8 s together, within the
40 s allowed, and the check passed with no note. The
throttle case and the toggling in the reset cases add 6,700 core cycles, 7% of
the total. Under a load of 13 to 17 the same runs took 74 s in ``make
bench-verilator``, and runs from one check to the next vary by up to 20% under
load. With the slices (commit e8c6575) all twelve runs pass, and each takes
between 166 fewer and 106 more core cycles than the table gives.

With the paused-frame case in ``+test=enable`` the sign-off bench check took
38.9 s for all twelve runs, at a load average of 1.3 to 2.5, and passed with
no note. The enable run took 3.6 s for 11668 core cycles. That leaves about
1 s of the 40 s, which is less than the spread between checks under load, so
a further case needs time taken from another run. A second check of the
same bench (commit ``25bbd28``, function groups only) took 47 s and passed
with a note that gate simulation and mutants then run slower; its mutant
draw reports survivor 92 caught by ``+test=enable``, and leaves top 4, 95
and 100 as at release-2.

On the RTL the eleven runs reach 99.7% of its lines (1294 of 1298) and 99.1%
of its branches (629 of 635), as the sign-off coverage check counts them.

Mutants
-------

The sign-off mutant check runs every case against each drawn mutant. The top
draws its mutants over all lanes, each in one lane, so a case that runs on a
single lane only reaches that lane's mutants. The cases that were added for
survivors therefore run on every lane. The lane is tested where it stands, in
the top's bench, and its own draw puts each mutant in all eight copies.
The figures come from the whole sign-off runs ``jam_top-signoff-12`` and
``jam_lane-signoff-13`` of release-5 at commit ``d60de7b``, whose top draw
includes the clock entry, register block and statistics. The survivor rows keep the
numbers under which each was first analysed.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - ``jam_top``
     - 30 of 30 (at least 26)
     - 19 of 20 (at least 14)
   * - ``jam_lane``
     - 27 of 30 (at least 26)
     - 20 of 20 (at least 14)

The survivors change nothing that the ports and registers show:

.. list-table::
   :header-rows: 1

   * - level, number
     - change
     - why no test sees it
   * - top 4
     - ``jam_egress.sv:92``, a bit of the byte count of a tx beat
     - the count feeds only ``tx_bytes`` (counter 10), which does not exist
       with ``STAT_COUNTERS`` at 8, and the bench may not override the
       parameter
   * - top 94 (95 in the C4 draws)
     - ``jam_packer.sv:182``, lane 4 never takes the extra line of a delayed
       frame longer than its IP length
     - only lane 6 meets that case, in ``+test=delay``; on lane 6 the same
       change trips an assertion in the delay controller, which the mutant
       check does not simulate, and the bench's own checks were not shown to
       catch it
   * - top 99
     - ``jam_state.sv:292``, ``mgmt_rdata`` also loaded after a state write
     - the register block takes ``mgmt_rdata`` only with the response of a
       read, and every read loads it again in the cycle of its response
   * - lane 8
     - ``jam_parser.sv:49``, one ``tkeep`` bit of the beat delay line inverted
       in the parser's window length
     - not analysed yet
   * - lane 9
     - ``jam_front.sv:277``, the ``other`` event inverted
     - counter 14 does not exist with ``STAT_COUNTERS`` at 8
   * - lane 15
     - ``jam_beat_delay.sv:32``, the reset value of one stage's error flag
     - the flag travels with an empty stage and is read only with a valid
       beat, which loads it first
   * - lane 28
     - ``jam_packer.sv:377``, the bypass guard 4 lines too large in some states
     - the guard counts the bypass ring's free lines, which depend on how many
       lines egress has already moved into its FIFO; the specification leaves
       that open, so no delayed frame can be placed within 4 lines of the guard
       with a certain outcome

The whole sign-off run of the top on change C2 (``jam_top-signoff-7``,
commit ``23b2a01``) left top 4 and 94 (the rows above) and a new survivor,
top 16: ``jam_front.sv:373``, bit 6 of ``bth_pos`` stuck at 0 in lane 0's
front skid register. The back-pressure run met it by chance only: with the
simulator's default seed three first beats with the BTH past byte 63 waited
in lane 0's skid register and the run failed on the mutant, but with the
sign-off's seed none did. The run now ends with a part that puts four to six
such first beats through the skid register of every lane whatever the seed
(counted by a probe in a copy of the RTL, not committed). On a copy of the
RTL with the change in lane 0 alone, the run fails in both simulators, with
seeds 1, 2 and 3, at the first tagged IPv6 frame of that part in lane 0; on
the unchanged RTL all twelve runs pass in both simulators. The sign-off
mutant check of CI at ``561f8c4`` drew the same mutant and reports it caught
by ``+test=backpressure``, leaving top 4, 94 and 99.

At the release run (runs/release-2.rst, commit ``9b96971``) the draws left
these survivors: top 4 (``jam_egress.sv:101``, a byte-count bit of
``tx_bytes``, which does not exist with ``STAT_COUNTERS`` at 8), 92, 95 (the
row above as top 94) and 100 (as top 99); lane 9, 15 and 27 (as lane 9, 15
and 28 above). The lane's ``jam_parser.sv:49`` was not drawn. Survivor 92 is
now caught by the enable case (see *Enable cleared in a pause*):

.. list-table::
   :header-rows: 1

   * - level, number
     - change
     - case that catches it
   * - top 92
     - ``jam_stream_slice.sv:71``, lane 3's ingress slice forgets that a frame
       is open in a cycle with no beat (``frame_open`` held at 0 when
       nothing is taken)
     - ``+test=enable``, the enable cleared in a pause. The slice then
       admits the rest of the frame only while its admit input (the lane's
       enable bit as its port side sees it) is high, so lane 3 refuses the
       beats after the pause until the bits are set again.
   * - top 104 (``jam_top-signoff-10``)
     - ``jam_edit.sv:557``, lane 5's edit stage takes the next stage's ICRC
       lane while it stalls
     - ``+test=backpressure``, its last part. Minimum frames whose ICRC ends
       in another lane than the frame's before stall the edit stage with an
       ICRC beat in its patch stage, and the patch then lands in the wrong
       lanes. On a copy of the RTL with the change in lane 5 alone (outside
       the repository), the run fails on lane 5's first frames of that part
       and passes without the part; the sign-off mutant check of CI at
       ``02834d8`` reports the mutant caught by ``+test=backpressure``.

No earlier case cleared the enable inside a frame with gaps between its
beats, so no run saw the change. We checked the new case against a
copy of the RTL, built outside the repository, in which only lane 3's rx
slice (``g_mac_slice[3].u_mac_slice.u_rx_slice``) takes the next
``frame_open`` as ``take_in ? !in_last : 1'b0``. The runs were made with
``make bench-verilator`` and ``make bench-sim``, pointed at that copy and
restricted to the runs named:

.. list-table::
   :header-rows: 1

   * - bench
     - RTL
     - result
   * - before the case
     - lane 3 edited
     - ``enable`` and ``throttle`` pass in Verilator, so the edit survives them
   * - with the case
     - lane 3 edited
     - ``enable`` fails in both simulators: ``lane 3: only 703 of 712 beats
       accepted``, then ``lane 3: rx_tready low for 260 port cycles in a row
       inside the paused frame`` (265 in the four-state simulator)
   * - with the case
     - as committed
     - all twelve runs pass in both simulators

The sign-off mutant check itself was not rerun, so the draw's own count for
the top is still the one given for the release run.

We also ran the bench by hand on the synthesized top netlist, with the lanes as
RTL and the kit's RVT cell models (copied under LVT names for the few LVT
cells). From a random two-state start all eleven runs pass the bench's checks,
with ``line_rate_pct`` at 100.000. Three immediate assertions in the lane RTL
fire at 0.5 to 1.5 ns of every such run, before reset has acted. In four
states from X the ``crc`` run takes frames but sends none, and an assertion in
the lane's unpacker fires; this was not diagnosed further, and the sign-off
netlist runs, which use their own cell models, have not been run.

Open points
-----------

* A frame of more than 112 bytes is taken as RoCE when its IP datagram ends
  within the frame's first 4220 bytes (interface, *Frame processing*). The
  cases stay far from that bound and send no frame whose datagram ends inside
  its FCS, so neither case is verified.

* ``+test=delay`` first failed on the RTL, which used one line of the 96-line
  delay ring less than specified: the third of four 1000-byte delayed frames
  was dropped with exactly its 32 lines free, and a frame longer than its IP
  length was cut after 31 of 32 free lines. The RTL now counts only its own
  writes that the ring's room has not yet seen, and the run passes.
* The short pulses of ``+test=port_reset`` last 3 port cycles, above the
  two-cycle minimum that the interface gives under *Resets*. Shorter pulses
  are not run.
* The specification gives no forwarding latency and no depth of the lane's
  buffers. The bounds of the closed-gate cases above and the 64-beat backlog
  of the throttle case are the bench's own. The bench holds a first beat after
  an enabling write to 16 ns from the write's response, not to the 12 ns from
  its acceptance that the interface gives under *Lane enable and idle*.
* Where the specification does not say which side of a FIFO counts an event,
  the bench holds ``rx_frames`` and ``tx_frames`` to a range around port
  resets rather than a value.
* The bench does not check ``GATE_STATUS`` bit 8 or register bits that the
  specification leaves undefined.
* The case text of ``model_pipeline_grant_order`` expects ``req_epsn`` 101
  when the write lands first. By the PSN rule a frame with PSN 100 against an
  expected 500 is a duplicate and leaves 500; the bench follows the rule.
