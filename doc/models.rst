Protocol models
===============

Two Murphi models check the state unit before its RTL. The first holds the
PSN messages of two queue pairs that share one state-bank index. The second
holds the state unit's read-modify-write schedule cycle by cycle, with the
bank, the register-access stall and the bank clear. ``make model`` generates a
C checker for each with rumur, compiles it with ``cc -O2 -mcx16``, runs it on
4 threads with a limit of 300 s and 8 GB, and fails on any error, on a run
that does not end in "No error found", and on a run that hits either limit.
It also builds the header-only stall variant of the pipeline model and fails
unless that variant fails on a lost update. Runs and logs are in
``build/model/``. ``make model`` is not part of CI.

.. list-table::
   :header-rows: 1

   * - model
     - file
     - states
     - rules fired
     - time (4 threads)
     - result
   * - PSN messages
     - ``model/psn_messages.m``
     - 5,111,567
     - 21,987,134
     - 157 s
     - no error
   * - state unit pipeline
     - ``model/state_pipeline.m``
     - 15,202
     - 64,786
     - under 1 s
     - no error
   * - pipeline, header record held alone
     - ``HOLD_HEADER_ONLY`` true
     - 29,157 (to the error)
     - 99,609
     - under 1 s
     - lost update (``model_pipeline_r8_header_hold``)

PSN message model
-----------------

QP 0 owns the entry and QP 1 aliases it (same index, other tag). QP 0 has a
requester whose requests cross the lane to its receiver, and its own requests
on the reverse direction, whose responses cross the lane back to it. QP 1
sends requests and responses with fixed PSNs, because only its tag matters.
Frames enter a wire of 2 slots, pass the state update as one atomic step, and
go to a bypass ring of 1 slot or a delay ring of 1 slot. Egress takes either
ring's head at any time, so delayed frames leave in arrival order and a
direct frame of the same queue pair can pass a delayed one. Every frame in
flight carries the PSN its sender gave it, so the receivers can check the
shift.

Sizes:

* PSN modulo 8, half window 4, standing for 2\ :sup:`24` and 2\ :sup:`23`.
  Every rule is the same under a rotation of one PSN space, so each state is
  rotated to put the oldest unacknowledged PSN of each space at 0. The offsets
  (req_offset 6, rsp_offset 5) and the steps still carry PSNs across the wrap.
* At most 2 outstanding requests per requester. Kinds are SEND (step 1) and
  READ REQUEST with a DMA length of 0 (step 1) and of 768 bytes, which at a
  path MTU of 512 bytes steps by ``ceil(768/512) = 2``.
* Six rule settings: none, drop of requests with count 2, drop of both
  classes with count 2, delay of one request, delay of one response, delay of
  every request (count 255). A spent count clears the rule fields, since they
  can no longer act.
* Loss before the lane, retransmission after a timeout (go-back-N from the
  oldest unacknowledged request), and acknowledgement from the receiver's
  expected PSN.

Checks:

* ownership: a frame of another tag leaves the entry exactly as it was, and
  no frame changes the tag,
* data: the receiver gets every request PSN shifted by exactly req_offset and
  every response shifted by exactly rsp_offset, the alias arrives unchanged,
  and a response never moves req_epsn,
* unexpected messages: a request PSN that the requester never sent, or a
  response to a request that QP 0 never sent, is an error, and so is a first
  transmission that the state unit takes for a duplicate, or a request ahead
  of req_epsn when nothing was lost before the lane,
* req_epsn and the receiver never run ahead of the requester,
* deadlock (a state with no rule enabled) and a liveness property: from every
  state, all of QP 0's requests and responses can still be delivered and
  acknowledged.

Left out: the corrupt rule (it changes no PSN), PMTU encodings other than
512 bytes, an entry rewritten by software during traffic, a READ REQUEST
reissued from the middle of its range, and the reverse direction's own state
unit, whose rsp_offset is taken as minus this entry's req_offset. Two
mutations were seen to fail: with the tag check removed, and with a duplicate
allowed to move req_epsn.

State unit pipeline model
-------------------------

One rule firing is one core cycle. A record issued in cycle 0 loads the index
register, then the bank address register in cycle 1, reads the bank at the
edge ending cycle 2, has its read data registered in cycle 3 and its update
in the write-data register in cycle 4, and writes the bank at the edge ending
cycle 5. There is no forwarding path. The parser may produce a header record
in any cycle at least 4 cycles after the last. The bank has one port, and
every operation of one edge is counted. Entries hold a version number modulo
4 that each frame update raises by 1, and a reference copy is updated in the
order of the bank reads of frames and the bank operations of register
accesses. Power-up contents are undefined, so a read of one stops the check.

Sizes: 2 entries (the clear takes 2 cycles instead of 256), versions modulo
4, register writes of any version, core reset at any time after the clear.

The register-access logic as modelled:

* a frame read-modify-write is open from its bank read (cycle 2) to its
  write (cycle 5),
* a pending access is granted in a cycle where none is open and the clear is
  done, and its bank operation is at the edge ending that cycle,
* when the access is pending and cannot be granted, and the last header
  record was produced 4 cycles earlier, the ingress FIFO read, parser, beat
  delay line and record issue are stalled for that one cycle (never two in a
  row).

Checks:

* every frame read sees the reference entry, so no update is lost,
* a frame write finds the reference unchanged since its read, so no register
  write falls inside a read-modify-write,
* a register read returns the reference entry,
* at most one bank operation per edge,
* no record and no access before the clear is done,
* a pending access is granted within 6 cycles of the clear being done, under
  any traffic including back-to-back minimum frames (6 holds, 5 fails),
* deadlock.

Left out: the ingress FIFO and the beat timing inside a frame, the PSN
arithmetic (the message model has it), the register block's clock crossing,
and ``ctl_rst_n``.

Findings
--------

.. list-table::
   :header-rows: 1

   * - case
     - model
     - kind
     - result
   * - ``model_pipeline_r8_header_hold``
     - pipeline, header record held alone
     - counterexample
     - The held record issues one cycle late, but the next frame's record
       still comes 4 cycles after the first, so 3 after the held one. Its
       bank read meets the held frame's write and misses that update. With
       the wait bound in force the same variant first fails on a starved
       register access, because no cycle is ever free.
   * - ``model_pipeline_grant_order``
     - pipeline
     - decided
     - The access is ordered against frames at their bank read. A frame whose
       record was issued one cycle before the grant still reads after the
       access and sees a register write.
   * - ``model_pipeline_access_wait``
     - pipeline
     - decided
     - With one stall cycle, a pending access waits at most 6 core cycles
       after the clear under back-to-back minimum frames on one index.
   * - ``model_pipeline_clear_first``
     - pipeline
     - decided
     - An access pending across a core reset is granted only after the clear.
   * - ``model_psn_drop_retransmit``
     - messages
     - decided
     - A dropped request still advances req_epsn. Its retransmission is a
       duplicate (``psn_error``), takes the offset and meets the rule again
       while the count lasts.
   * - ``model_psn_delay_passed``
     - messages
     - decided
     - A delayed request is checked on arrival, so a later direct request
       that passes it is still in order at the lane. The receiver sees the
       gap and the retransmissions count as duplicates.
   * - ``model_psn_upstream_loss``
     - messages
     - decided
     - A request lost before the lane makes the next one ahead, which moves
       req_epsn past the gap. The retransmission of the lost one is then a
       duplicate and passes with its offset.
   * - ``model_psn_wrap_read``
     - messages
     - decided
     - A READ REQUEST across the wrap steps req_epsn modulo 2\ :sup:`24` and
       its outgoing PSN wraps with the offset.
   * - ``model_psn_alias_tag``
     - messages
     - decided
     - A frame of the aliasing QP passes unchanged with no write-back, also
       between two frames of the owner.
   * - ``model_psn_response_space``
     - messages
     - decided
     - Responses take rsp_offset, leave req_epsn alone and use up the
       rule's count along with requests when on_rsp is set.

Decisions
---------

The models needed these points settled. Each is listed with where the
interface already settles it.

* A dropped or overflow-dropped request has its write-back, so req_epsn moves
  and the count falls. Settled by *State update* (the write-back comes before
  the rule's action).
* A duplicate keeps req_epsn, takes its offset, is counted and meets the rule.
  Settled by *State update*.
* Delay acts after the check, so it never changes req_epsn. Settled by the
  arrival-order sentence of *State update*.
* The half-window rule is right only while every request PSN in flight lies
  less than 2\ :sup:`23` behind the requester's newest. The model keeps that
  as an assumption. The interface does not state it.
* The responses to a queue pair's own requests come back in the space of the
  reverse direction's offset, so a connection works only when this entry's
  rsp_offset is minus the reverse entry's req_offset (and the same for
  acknowledgements the other way). The interface does not state it.
* "Open" read-modify-write means from the bank read to the bank write, and a
  register access is ordered against frames at their bank read. Under a
  wider meaning (from the index register), one stall cycle never frees a
  cycle under back-to-back frames. The interface (*Where requests meet*)
  speaks of frames "whose record came earlier", which a record issued just
  before the grant does not fit.
* A one-cycle stall is taken only in the cycle the next record could issue,
  and not twice in a row. The access then waits at most 6 cycles. The
  interface gives no bound.
