Helmsley-JAM interface
======================

This document specifies what is seen at the ports and registers of ``jam_top``
and of the hardened lane ``jam_lane``. A testbench and a reference model are
written from it alone. Timing figures are in core cycles (1.0 ns) unless a port
clock is named.

Top-level ports
---------------

``<N>`` is the lane number, 0 to 7. Lanes 0 to 3 have their pins on the north
edge and lanes 4 to 7 on the south edge, in lane order.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz, southwest corner
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - register-block reset, active low
   * - ``ctl_clk_out``
     - out
     - 1
     -
     - ``ctl_clk`` forwarded to the register fabric: every other ``core_clk``
       pulse (500 MHz, high for half a core cycle, 25% duty)
   * - ``port_clk_<N>``
     - in
     - 1
     -
     - lane clock from the SerDes, 805.664 MHz ±100 ppm
   * - ``port_rst_n_<N>``
     - in
     - 1
     - async
     - lane port reset, active low
   * - ``rx<N>_tdata``, ``rx<N>_tkeep``
     - in
     - 128, 16
     - ``port_clk_<N>``
     - ingress beat and byte enables
   * - ``rx<N>_tlast``, ``rx<N>_tuser``, ``rx<N>_tvalid``
     - in
     - 1 each
     - ``port_clk_<N>``
     - last beat, error mark (sampled on the last beat), valid
   * - ``rx<N>_tready``
     - out
     - 1
     - ``port_clk_<N>``
     - ingress ready
   * - ``tx<N>_tdata``, ``tx<N>_tkeep``, ``tx<N>_tlast``, ``tx<N>_tuser``, ``tx<N>_tvalid``
     - out
     - 128, 16, 1, 1, 1
     - ``port_clk_<N>``
     - egress stream
   * - ``tx<N>_tready``
     - in
     - 1
     - ``port_clk_<N>``
     - egress ready
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - 
     - 
     - ``ctl_clk``
     - AXI4-Lite slave: ``awaddr[15:0]``, ``awvalid``, ``awready``, ``wdata[31:0]``,
       ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``, ``bvalid``, ``bready``,
       ``araddr[15:0]``, ``arvalid``, ``arready``, ``rdata[31:0]``, ``rresp[1:0]``,
       ``rvalid``, ``rready``
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - scan mode select and shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40 each
     - ``scan_clk``
     - bits 7:0 are the top's chains (west edge); bits ``8+4N`` to ``11+4N`` are lane N's
       chains (beside that lane's MAC pins)

The AXI4-Lite interface is on ``ctl_clk``, which the fabric receives as
``ctl_clk_out``. Input and output delays at the ports are the specification's
budgets: 560 ps in and 500 ps out on the port clocks, 1.0 ns in and 0.9 ns out
on ``ctl_clk``.

Streams
-------

Beats are 16 bytes. Byte ``i`` of a beat is ``tdata[8*i+7:8*i]``, and byte 0
is the first on the wire. Every beat but the last of a frame has ``tkeep`` all
ones. The last beat has ``tkeep`` of the form ``2**k - 1`` (k = 1 to 16). The
frame includes its FCS, so a frame of ``L`` bytes takes ``ceil(L/16)`` beats.
``tuser`` is read only on the last beat.

The lane handles frames of 64 to 4224 bytes (4 to 264 beats). A frame on
``rx`` that is shorter than 64 bytes is passed as non-RoCE traffic; a frame
longer than 4224 bytes is outside this specification.

A transfer takes place at a rising edge of the port clock where ``tvalid`` and
``tready`` are both high. ``tx<N>_tvalid`` and the rest of ``tx<N>`` come from
the lane's egress output register. ``rx<N>_tready`` is a gate of registers in
the top and the lane, and never depends on ``rx<N>_tvalid``. The MAC may lower
``rx<N>_tvalid`` between beats of a frame, and may lower ``tx<N>_tready`` at
any time. The lane can lower ``tx<N>_tvalid`` between beats of a frame too,
even while ``rx<N>`` runs at full rate, because a frame leaves the bypass ring
as it is written.

The ingress stream passes a register slice in the top, on the lane's port
clock, between the ``rx<N>`` ports and the lane. The slice holds one beat,
adds one port cycle of latency and moves one beat per cycle while the lane is
ready, however ``tready`` toggles: ``rx<N>_tready`` is high when the slice is
empty or its beat leaves at that edge. The slice admits frames (see *Lane
enable and idle*), and takes no beat after a reset until the lane has shown
``rx_tready`` high once. The egress stream has no slice in the top.

Each lane accepts one beat per port cycle, and a minimum frame (4 beats) every
4 port cycles, including back-to-back frames of one queue pair, whenever no
condition listed under *Back-pressure* holds.

Frame processing
----------------

A frame is RoCE traffic when it is Ethernet with at most two VLAN tags
(TPID 0x8100 or 0x88A8), then IPv4 with IHL 5 and protocol 17, or IPv6 with
next header 17, then UDP with destination port equal to ``UDP_PORT``
(default 4791), then a BTH, and when the IP length places the end of the IP
datagram at or before the start of the FCS and at least 4 bytes after the
BTH. The last 4 bytes of the IP datagram are the ICRC. Bytes between the end
of the IP datagram and the FCS are Ethernet padding and are left as they are.

The lane classifies a frame from its first 7 beats, before a long frame's end
is known. A frame longer than 112 bytes is taken as RoCE when its IP length
places the end of the datagram within the frame's first 4220 bytes, even if the
datagram then runs past the frame's end. Such a frame has no ICRC: none is
checked or written, its rule and state update apply, and if its bytes changed it
leaves with a new FCS. If the datagram ends inside the FCS, its last 4 bytes
are still the ICRC, which is checked and rewritten as in any RoCE frame, and the
new FCS replaces the ICRC bytes that lie in the FCS.

Every other frame, CNP (opcode 0x81) and RoCE frames with an opcode outside
the two classes below pass unchanged, except for the CRC handling of a frame
that arrived with an error.

Opcode classes
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - class
     - opcodes (BTH byte 0)
     - PSN step
   * - request
     - 0x00 to 0x0B (SEND and RDMA WRITE), 0x0C (RDMA READ REQUEST), 0x13, 0x14
       (atomics), 0x16, 0x17 (SEND with invalidate)
     - 1, except READ REQUEST: ``max(1, ceil(DMA length / path MTU))``
   * - response
     - 0x0D to 0x10 (RDMA READ RESPONSE), 0x11 (ACK), 0x12 (atomic ACK)
     - none

The DMA length of a READ REQUEST is the last 4 bytes of the RETH, which follows
the BTH. The path MTU is the entry's ``pmtu`` field.

The NVMe capsule is the payload of SEND FIRST and SEND ONLY (0x00, 0x04, 0x05,
0x17). It starts right after the BTH, after the 4-byte immediate data for 0x05
and the 4-byte IETH for 0x17.

State entry
~~~~~~~~~~~

The low 8 bits of the BTH destination QP index the lane's state bank. Each
entry is 128 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 127:104
     - ``qp_tag``
     - full 24-bit destination QP that owns the entry
   * - 103:80
     - ``req_epsn``
     - next expected request PSN
   * - 79:56
     - ``req_offset``
     - added to the PSN of every request
   * - 55:32
     - ``rsp_offset``
     - added to the PSN of every response
   * - 31
     - ``enable``
     - entry in use
   * - 30:29
     - ``action``
     - 0 none, 1 corrupt, 2 drop, 3 delay
   * - 28
     - ``on_req``
     - the rule applies to requests
   * - 27
     - ``on_rsp``
     - the rule applies to responses
   * - 26:24
     - ``pmtu``
     - path MTU, 256 bytes shifted left by ``pmtu - 1`` (1 to 5); 0 and 6, 7 read as 1
   * - 23:16
     - ``count``
     - how many more frames the rule applies to; 255 means every frame
   * - 15:0
     - ``param``
     - corrupt: byte offset in the capsule (15:8) and XOR mask (7:0); delay: release
       delay in units of 4 cycles; drop: unused

State update
~~~~~~~~~~~~

For a RoCE frame in one of the two classes, with index ``i`` and entry ``E``:

#. If ``E.enable`` is 0, the frame passes unchanged and the entry is not written.
#. If ``E.qp_tag`` differs from the frame's destination QP, the frame passes
   unchanged, the entry is not written and ``tag_mismatch`` is counted.
#. Otherwise the entry is written back with the changes below, and the frame
   leaves with its PSN replaced by ``(PSN + offset) mod 2**24``, where the offset
   is ``req_offset`` for a request and ``rsp_offset`` for a response.

For a request with PSN ``P`` and step ``S``, let ``d = (P - req_epsn) mod 2**24``:

.. list-table::
   :header-rows: 1

   * - condition
     - ``req_epsn`` after
     - counted
   * - ``d = 0`` (in order)
     - ``(P + S) mod 2**24``
     -
   * - ``d >= 2**23`` (duplicate, behind)
     - unchanged
     - ``psn_error``
   * - ``0 < d < 2**23`` (ahead)
     - ``(P + S) mod 2**24``
     - ``psn_error``

A response leaves ``req_epsn`` unchanged.

The rule applies when ``E.action`` is not 0, ``E.count`` is not 0, the
``RULES`` register is 1, the class bit (``on_req`` or ``on_rsp``) is set, and
for corrupt, the frame carries a capsule. When it applies, ``count`` is
decremented in the write-back unless it is 255. Then:

* corrupt: byte ``capsule start + param[15:8]`` of the frame is XORed with
  ``param[7:0]``. If that byte is not before the ICRC, no byte changes. In a
  frame without an ICRC, a byte in the FCS before the datagram's last 4 bytes is
  changed and then replaced by the new FCS, so nothing changes on the wire, but
  the frame is counted as ``corrupted``. A byte past the frame's end changes
  nothing and is not counted.
* drop: the frame is discarded and ``rule_drop`` is counted.
* delay: the frame is sent to the delay ring with a delay of ``param`` times 4
  cycles (see *Delay*).

The write-back of one frame lands before the next frame's read of the bank, so
frames on one queue pair are processed in arrival order with no limit on their
spacing beyond the 4 port cycles of a minimum frame.

A dropped request, or a delayed request dropped for want of room, has already
advanced ``req_epsn`` and used up one of the rule's count, so its retransmission
is counted as ``psn_error`` (duplicate). A duplicate takes its offset and meets
the rule again. A delay never changes ``req_epsn``.

The half-window rule assumes that every request PSN in flight lies less than
2^23 behind the requester's newest. Offsets are set per direction: a
connection keeps working only if each entry's ``rsp_offset`` is minus the
``req_offset`` of the entry for the reverse direction on the other lane, and the
other way round, so that acknowledgements and responses return to the PSN
space of their requester.

CRC handling
~~~~~~~~~~~~

For every frame the lane checks the received FCS and, for RoCE frames, the
received ICRC. Both use the Ethernet CRC-32 (polynomial 0x04C11DB7, reflected,
initial value and final XOR 0xFFFFFFFF) and are sent least significant byte
first. The FCS covers every byte of the frame before it. The ICRC covers, in
order:

#. 8 bytes of 0xFF,
#. the IP header, with these bytes set to 0xFF: for IPv4 byte 1 (DSCP and
   ECN), byte 8 (TTL) and bytes 10 and 11 (checksum); for IPv6 the low 4 bits
   of byte 0 and bytes 1 to 3 (traffic class and flow label) and byte 7 (hop
   limit),
#. the UDP header, with bytes 6 and 7 (checksum) set to 0xFF,
#. the BTH, with byte 4 set to 0xFF,
#. the rest of the IP datagram up to the ICRC.

* A frame whose bytes did not change leaves exactly as it arrived.
* A frame whose bytes changed (PSN rewrite or corruption) leaves with a new
  ICRC and a new FCS computed over the outgoing bytes. If the received ICRC was
  bad, the new ICRC is inverted. If the received FCS was bad or ``tuser`` was set,
  the new FCS is inverted. The new FCS covers the ICRC as sent.
* A frame that arrived with a bad ICRC, a bad FCS or ``tuser`` set is counted as
  ``crc_error``, whatever else happens to it, and its state update stands.
* ``tx_tuser`` is 1 on the last beat of a frame that arrived with ``tuser`` set or
  was cut by a port reset, and 0 otherwise.

Delay and egress
~~~~~~~~~~~~~~~~

Every forwarded frame passes through the lane's two delay banks, which act as
one memory of 256 lines of 32 bytes. Beats are packed two to a line from the
start of each frame. Lines 0 to 95 form the delay ring and lines 96 to 255 the
bypass ring. Frames without a delay rule go through the bypass ring; egress
reads a bypass frame's lines as soon as they are written. A delayed frame
goes through the delay ring and is read only once it is complete and its
release time has come.

* The release time of a delayed frame is the cycle its first line is written
  plus ``param`` times 4 cycles.
* Delayed frames leave in arrival order, each at the later of its release time
  and the end of the previous delayed frame.
* Egress switches only at frame boundaries. When a frame ends, the next frame
  is the delay ring's head if it is complete and due, else the bypass ring's
  head. The direct stream is never reordered.
* Each ring keeps up to 32 frames.
* A frame with a delay rule is admitted to the delay ring when the delay ring
  has room for all its lines and a frame slot, and the bypass ring's free
  lines, after admission, are at least the delay ring's lines in use, this
  frame's lines included. Otherwise it is dropped and counted as
  ``overflow_drop``. A delayed frame longer than the delay ring (3072 bytes)
  is always dropped so.
* The length of a delayed frame is taken from its IP length (the IP datagram,
  padded to 60 bytes, plus the FCS). If the frame turns out longer, and the
  delay ring fills before its end, the frame is ended at the last line
  written, with ``tx_tuser`` set, the rest is discarded and ``overflow_drop`` is
  counted.
* A bypass frame is written line by line while the bypass ring has room and a
  frame slot. When it has none, the lane stops reading the ingress FIFO until
  egress frees a line.

Back-pressure
~~~~~~~~~~~~~

``rx<N>_tready`` is low only:

* while lane N's port side or core side is in reset, and for the 256 cycles of
  the bank clear after the core reset,
* from a first beat while the lane-enable bit is clear (the frame in progress is
  accepted to its end at full rate),
* when the ingress FIFO is full, which happens only while the bypass ring waits
  for room, during the one-cycle stalls of register accesses beyond the 24%
  headroom of the core clock, or while ``tx<N>_tready`` is held low,
* while frames of fewer than 4 beats arrive back to back, which the lane passes
  below the line rate.

Lane enable and idle
~~~~~~~~~~~~~~~~~~~~

A lane whose ``LANE_ENABLE`` bit is clear holds ``rx<N>_tready`` low from the next
first beat, finishes the frames already inside and then reports idle. The
frame in progress when the bit is cleared is accepted to its end. Setting
the bit again admits frames from the next first beat. The rx slice in the top
makes this decision one edge ahead of a first beat, from the bit as the
lane's port side sees it (``rx_admit``): at the edge that takes a frame's
last beat, and at every edge while no frame is open. A write to
``LANE_ENABLE`` reaches this decision within 12 ns of its acceptance. Inside a
frame the bit is not read, so a frame is refused whole or taken whole and the lane takes every beat that the slice passes on. The lane takes the bit
on its own gated clock, so its gate opens for 4 cycles after every change of
the bit. The gate also opens whenever the ingress FIFO holds data, whatever
the bit, so a frame whose first beat was admitted before the bit was cleared is
finished even when the clear comes before the wake has reached the gate. Lane
N is idle (``IDLE_STATUS`` bit N) when its FIFOs, pipeline and delay rings
have been empty for 16 cycles, its MAC slice holds no beat, and its state bank
clear after the core reset is complete; from the core reset until then it reads not idle, and its gate
stays open.

Registers
---------

The AXI4-Lite slave has a 16-bit byte address and 32-bit data. Address bits
1:0 are ignored. It accepts a write when ``awvalid`` and ``wvalid`` are both
high, raising ``awready`` and ``wready`` together for one cycle, and accepts a
read when ``arvalid`` is high. The slave takes one write and one read at a
time. ``awready`` and ``wready`` stay low from a write's acceptance until its
response has been taken, and ``arready`` likewise for a read. A read accepted
in the same cycle as a write returns the value before that write. ``wstrb``
masks the bytes of read-write registers. Bits outside the fields read 0 and
ignore writes. ``ST_CMD`` reads 0 and takes ``wdata`` whatever ``wstrb`` says.
Responses are always OKAY. Unmapped addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4A414D01
     - block identifier
   * - 0x0004
     - ``LANE_ENABLE``
     - RW
     - 0x00
     - bit N admits frames on lane N
   * - 0x0008
     - ``RULES``
     - RW
     - 0x1
     - bit 0: rules apply (offsets apply regardless)
   * - 0x000C
     - ``UDP_PORT``
     - RW
     - 4791
     - bits 15:0: UDP destination port of RoCEv2
   * - 0x0010
     - ``GATE_STATUS``
     - RO
     -
     - bits 7:0: lane gates open; bit 8: top gate open (always 1 when read,
       because the read itself opens it)
   * - 0x0014
     - ``IDLE_STATUS``
     - RO
     -
     - bit N: lane N idle
   * - 0x0018
     - ``STAT_INFO``
     - RO
     - ``STAT_COUNTERS``
     - bits 4:0: statistics counters per lane
   * - 0x1000 + 0x100 N + 4 k
     - ``ST_DATA<k>`` (k = 0..3)
     - RW
     - 0
     - entry bits ``32k+31:32k``: written data, or the result of the last read
   * - 0x1010 + 0x100 N
     - ``ST_CMD``
     - WO
     -
     - bits 7:0 index, bit 8: 1 write, 0 read
   * - 0x1014 + 0x100 N
     - ``ST_STATUS``
     - RO
     -
     - bit 0: bank clear done; bit 1: access pending
   * - 0x1080 + 0x100 N + 8 c
     - ``STAT_LO<c>``
     - RO
     - 0
     - counter c bits 31:0; the read takes a snapshot of bits 47:32
   * - 0x1084 + 0x100 N + 8 c
     - ``STAT_HI<c>``
     - RO
     - 0
     - bits 15:0: the snapshot's bits 47:32

A write to ``ST_CMD`` starts one access to lane N's state bank. Its write
response is returned when the access is done; a read places the entry in
``ST_DATA0`` to ``ST_DATA3``, and a write stores them. The access waits while
lane N is in core reset or clearing its bank, and is granted whatever the
lane-enable bit says.

Statistics
~~~~~~~~~~

Each lane has ``STAT_COUNTERS`` counters (default 8, accepted 4 to 16) of
48 bits that wrap. Counter c exists when ``c < STAT_COUNTERS``; the others read 0.

.. list-table::
   :header-rows: 1

   * - c
     - name
     - increments on
   * - 0
     - ``rx_frames``
     - each frame whose last beat leaves the ingress FIFO
   * - 1
     - ``tx_frames``
     - each frame whose last beat enters the egress FIFO
   * - 2
     - ``rule_drop``
     - each frame discarded by a drop rule
   * - 3
     - ``overflow_drop``
     - each delayed frame that found no room
   * - 4
     - ``delayed``
     - each frame admitted to the delay ring
   * - 5
     - ``crc_error``
     - each frame with a bad ICRC, bad FCS or ``tuser`` set
   * - 6
     - ``tag_mismatch``
     - each RoCE frame of a class whose enabled entry has another tag
   * - 7
     - ``psn_error``
     - each request out of order (duplicate or ahead)
   * - 8
     - ``corrupted``
     - each frame in which corruption changed a byte
   * - 9
     - ``rx_bytes``
     - bytes of each beat that leaves the ingress FIFO
   * - 10
     - ``tx_bytes``
     - bytes of each beat that enters the egress FIFO
   * - 11
     - ``port_cut``
     - each ingress frame cut by a port reset
   * - 12
     - ``requests``
     - each RoCE request frame
   * - 13
     - ``responses``
     - each RoCE response frame
   * - 14
     - ``other``
     - each frame that is not a RoCE request or response, a frame cut before its
       header record included
   * - 15
     - ``delay_released``
     - each delayed frame that starts to leave

A pair of reads ``STAT_LO<c>`` then ``STAT_HI<c>``, with no statistics read
between them, gives one 48-bit value. Every event that happened before the
``STAT_LO`` read was accepted is in it, and events after it are not; events
within two core cycles of the acceptance may fall on either side.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - resource
     - outcome
   * - frame update against register access
     - state bank entry
     - A frame's read-modify-write is open from its bank read to its bank write.
       The lane grants the access at a bank edge with no frame read-modify-write
       open, stalling the next record for one cycle to make such an edge, and
       grants it within 6 cycles once the bank clear is done. The order is set
       at the bank: a register write lands after the update of every frame whose
       bank read came earlier and before every later one, and a register read
       returns the entry as those earlier updates left it. A frame whose record
       was issued just before the grant can therefore still read the register
       write.
   * - two frames on one index
     - state bank entry
     - In arrival order; the later frame reads the earlier one's update.
   * - write slot against read slot
     - delay banks
     - Writes use even cycles and reads odd cycles of a free-running phase;
       they never meet.
   * - delay ring against bypass ring
     - egress
     - At a frame boundary, the delay head first if complete and due.
   * - counter increment against snapshot
     - statistics counter
     - See *Statistics*.
   * - wake against idle
     - lane gate
     - The gate stays open while any cause holds; a first beat arriving as the
       lane reports idle opens the gate again through the wake synchronizer,
       and the beat waits in the ingress FIFO.
   * - read against write
     - AXI4-Lite
     - A read accepted in the same cycle as a write returns the value before it.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - leaves running
   * - ``core_rst_n``
     - every core-domain flop: lanes' pipelines and state units, delay
       controllers, statistics, gate enables; both sides of every lane FIFO
       and every MAC slice, whose held beat is lost without a count.
       After release each lane clears its state bank (256 cycles) with
       ``rx_tready`` low, then accepts frames and register accesses.
     - registers (``ctl_clk``); ``ctl_clk_out`` keeps running
   * - ``ctl_rst_n``
     - the register block: every register to its reset value (lane enables
       clear, so lanes finish the frames inside and then admit none), the AXI4-Lite
       slave to idle. A pending state access is withdrawn; if the lane has
       granted it, it completes in the lane and its result is lost.
     - lanes, delay rings, statistics
   * - ``port_rst_n_<N>``
     - both sides of lane N's ingress and egress FIFOs and its MAC slice
       (one beat, lost without a count); ``rx<N>_tready`` and
       ``tx<N>_tvalid`` are low from the first ``port_clk_<N>`` edge after it is
       asserted until it is released. Beats still in the ingress FIFO are lost
       without a count; a frame that had not yet left the FIFO is lost whole.
       Frames already in the delay rings are kept and sent after the release. The core side ends the open
       ingress frame, if any, with an error mark: the frame ends with an extra
       one-byte beat of value 0, ``tuser`` is taken as set, and ``port_cut`` is
       counted. If the cut comes before the frame's header record, no rule and
       no state update apply to it; after, they stand. The egress side discards
       beats until the next first beat. Lane N's gate opens while the reset
       is asserted and for 4 core cycles after its release, so that the core
       side of both FIFOs is reset also when the lane was idle with its gate
       closed; the port side leaves the reset only after the core side has
       left it, so both sides restart empty and no stale beat is sent.
     - every other lane; lane N's state bank and delay rings

Each reset is asserted asynchronously and released through a synchronizer in
every clock domain it reaches. It must be held low for at least two cycles of
each of those clocks, which is two ``port_clk_<N>`` cycles for a port reset and
for ``core_rst_n``, and two ``ctl_clk`` cycles for ``ctl_rst_n``. A port
accepts nothing while the logic behind it is in reset. An access in the first
cycle after a reset ends is handled normally: on ``rx``, it waits for ``rx_tready``; on AXI4-Lite, ``awready``,
``wready`` and ``arready`` stay low until the register block leaves reset,
2 core cycles and 2 ``ctl_clk`` cycles after ``ctl_rst_n`` rises, and a request
offered in the first cycle waits until then.

Scan
----

With ``scan_mode`` high, ``scan_clk`` clocks every flop, the synchronized
resets are held inactive and every clock gate is open. With ``scan_en`` also
high, every chain shifts one bit per ``scan_clk`` edge from ``scan_in[j]`` to
``scan_out[j]``. The chain lengths are given in the plan.

Lane ports
----------

``jam_lane`` is hardened once and used as ``u_lane0`` to ``u_lane7``. Every
port is registered inside the lane: an input meets at most a buffer before
its first flop and an output leaves a flop through at most a buffer. The one
exception is ``tx_tready``, which drives the load enable of the egress output
register through one mux level, as AXI4-Stream needs.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - gated core clock from the lane's regional gate (``scan_clk`` in the shift
       mode, selected at the trunk root)
   * - ``port_clk``
     - in
     - 1
     -
     - port clock from the top's port clock select (``scan_clk`` in the shift
       mode, selected in the top)
   * - ``core_rst_n``, ``port_rst_n``
     - in
     - 1
     - async
     - raw resets, synchronized inside the lane into each of its domains
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - ``scan_clk``
     - chains 0 to 2 on the core tree, chain 3 on the port tree
   * - ``rx_*``, ``tx_*``
     -
     -
     - ``port_clk``
     - MAC streams, as at the top
   * - ``rx_waiting``
     - out
     - 1
     - ``port_clk``
     - the ingress FIFO holds data (for the wake synchronizer)
   * - ``rx_admit``
     - out
     - 1
     - ``port_clk``
     - the lane-enable bit synchronized into the port clock, from the
       synchronizer's last stage; the top's rx slice takes a first beat only
       if it was high at the edge before, and reads it at no other beat
   * - ``st_addr``, ``st_ce``, ``st_we``, ``st_wdata``
     - out
     - 8, 1, 1, 128
     - ``core_clk``
     - state bank pins, from lane registers
   * - ``st_rdata``
     - in
     - 128
     - ``core_clk``
     - state bank read data, the cycle after a read edge
   * - ``dly_wr_valid``, ``dly_wr_ring``, ``dly_wr_last``
     - out
     - 1 each
     - ``core_clk``
     - a line is written at the edge ending this cycle; ring 0 delay, 1 bypass;
       last line of its frame
   * - ``dly_wr_data``
     - out
     - 256
     - ``core_clk``
     - the line: first beat in bits 127:0
   * - ``dly_wr_desc``
     - out
     - 24
     - ``core_clk``
     - with the last line: 15:0 delay (units of 4 cycles), 16 last line holds two
       beats, 20:17 bytes in the last beat minus 1, 21 ``tx_tuser``, 23:22 zero
   * - ``dly_rd_ready``
     - out
     - 1
     - ``core_clk``
     - the lane can take a line read at the next read slot
   * - ``dly_phase``
     - in
     - 1
     - ``core_clk``
     - 0: the edge ending this cycle is a write slot; 1: a read slot
   * - ``dly_rd_data``
     - in
     - 256
     - ``core_clk``
     - bank read data, the cycle after a read slot
   * - ``dly_rd_valid``, ``dly_rd_last``, ``dly_rd_desc``
     - in
     - 1, 1, 24
     - ``core_clk``
     - aligned with ``dly_rd_data``: a line is there, it is its frame's last, and
       that frame's descriptor (valid with last)
   * - ``dly_rd_ring``
     - in
     - 1
     - ``core_clk``
     - aligned with ``dly_rd_data``: the ring it came from
   * - ``dly_room_delay``, ``dly_room_bypass``
     - in
     - 8 each
     - ``core_clk``
     - free lines of each ring, 0 when its 32 frame slots are used
   * - ``dly_used_delay``
     - in
     - 8
     - ``core_clk``
     - lines in use in the delay ring
   * - ``dly_empty``
     - in
     - 1
     - ``core_clk``
     - both rings are empty
   * - ``mgmt_req``, ``mgmt_we``, ``mgmt_index``, ``mgmt_wdata``
     - in
     - 1, 1, 8, 128
     - ``core_clk``
     - register access request, held until ``mgmt_ack``
   * - ``mgmt_ack``, ``mgmt_rdata``
     - out
     - 1, 128
     - ``core_clk``
     - access done (held until ``mgmt_req`` falls); read result
   * - ``mgmt_ready``
     - out
     - 1
     - ``core_clk``
     - bank clear done
   * - ``cfg_enable``, ``cfg_rules``, ``cfg_udp_port``
     - in
     - 1, 1, 16
     - ``core_clk``
     - lane-enable bit, ``RULES``, ``UDP_PORT``; changed by software at run time
   * - ``stat_event``
     - out
     - 16
     - ``core_clk``
     - one-cycle strobe per event, bit c for counter c; bits 9 and 10 mark a beat
       accepted on ``rx`` and a beat sent on ``tx``
   * - ``stat_rx_bytes``, ``stat_tx_bytes``
     - out
     - 5 each
     - ``core_clk``
     - bytes of that beat (1 to 16), valid with bits 9 and 10 of ``stat_event``
   * - ``stat_idle``
     - out
     - 1
     - ``core_clk``
     - the lane is idle

Lane to delay controller
~~~~~~~~~~~~~~~~~~~~~~~~

The delay controller in the top owns the ring pointers, the free-line counts
and both rings' frame slots, with each frame's descriptor and, for the delay
ring, its release time. The lane decides admission and what to write; the
controller decides what to read.

* The lane raises ``dly_wr_valid`` only in a cycle with ``dly_phase`` 0. The
  controller writes ``dly_wr_data`` at its ring's write pointer at the edge ending
  that cycle. It records the cycle of a delay frame's first line and adds the
  delay from ``dly_wr_desc`` at its last line.
* ``dly_room_*`` and ``dly_used_delay`` are registered and lag the writes by up to
  3 cycles. The lane counts its own writes since, and never writes a line into
  a full ring or a frame into a ring without a frame slot.
* The controller reads one line in a read slot when ``dly_rd_ready`` was high in
  the cycle before, choosing as in *Delay and egress*, and returns it with
  ``dly_rd_valid`` in the cycle after the slot. The lane keeps room for the
  lines already requested.
