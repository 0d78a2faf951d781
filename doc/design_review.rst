Design review
=============

Findings R1 to R14 come from the review of the plan against the requirements,
which worked concrete cases through it before design work. A second set of
cases (S1 to S6) came later from a reading of the plan. Each finding below was
fixed in the plan, the specification or the RTL, and each names the test or run
that covers it. The results, with the runs they come from, follow the table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A host's SEND (PSN 1000) and the target's READ RESPONSE and ACK (PSN
       50000) share one QP entry. One expected PSN fails the responses and then
       the next SEND.
     - high
     - Opcode classes: requests are checked and advance the expected PSN and
       take the request offset; responses take a response offset only; CNP passes.
     - message model; bench ``+test=rules`` (interleaved requests and responses)
   * - R2
     - QPs 0x000105 and 0x000205 share index 0x05 and overwrite each other's
       expected PSN, rule and offset.
     - medium
     - The entry holds the full QP as a tag. A mismatch passes the frame
       unchanged, skips the write-back and is counted.
     - message model; bench ``+test=rules`` (aliasing)
   * - R3
     - Sixteen flop descriptors hold 16 frames; a 100 ns delay at full rate drops
       a fifth of the frames, and release in FIFO order lets a short delay wait
       behind a long one.
     - medium
     - 32 frame slots per ring (S2 moved them out of the banks), sized for a
       100 ns delay at full rate; arrival-order release and the overflow drop are
       specified.
     - bench ``+test=delay`` (depth, mixed delays, overflow counter)
   * - R4
     - A frame with a flipped bit and a bad ICRC and FCS gets a PSN rewrite, and
       regenerating both CRCs makes it look good.
     - high
     - Received CRCs are checked; the matching new CRC is inverted where one was
       bad or ``tuser`` was set; the frame is counted; its state update stands.
     - bench ``+test=crc``
   * - R5
     - Lane-enable bits reset to 0 close every gate during reset, so flops with
       synchronous resets keep power-up values and ``tx*_tvalid`` is X.
     - high
     - Every gate is open during the core reset and 16 cycles after; enable flops
       on ungated leaves reset to open.
     - four-state reset simulation; bench ``+test=core_reset``
   * - R6
     - State written before a lane is enabled hangs the bus behind a closed gate;
       clearing a lane-enable bit or ``ctl_rst_n`` cuts frames.
     - high
     - A pending access opens the gate; the enable bit only admits at a first
       beat; a lane drains before idle closes its gate.
     - bench ``+test=regs`` (bring-up order), ``+test=enable``, ``+test=ctl_reset``
   * - R7
     - Power-up bank contents reach the rule logic, and X reaches the drop
       decision in four-state simulation.
     - high
     - After the core reset each lane writes zero to all 256 entries with
       ``rx_tready`` low and grants no access until done.
     - four-state reset simulation; bench ``+test=core_reset`` (access in the first
       cycle after the clear)
   * - R8
     - A register access holds only frame B's record; C, 4 cycles behind, reads
       the bank before B's update lands.
     - high
     - The grant stalls the ingress read, parser, delay line and record issue
       together for one cycle.
     - pipeline model (with the faulty variant shown to fail); bench
       ``+test=regs`` (writes under back-to-back frames on one QP)
   * - R9
     - ``port_rst_n_5`` alone mid-frame: the parser joins the next frame onto the
       old header; one synchronizer per reset leaves the core side reset by an
       unsynchronized signal.
     - high
     - Each reset is synchronized into every domain it reaches; the core side
       ends the open frame with an error mark; egress drops beats until the next
       first beat.
     - bench ``+test=port_reset``; sign-off crossings check
   * - R10
     - Insertion 300 + 40 + 220 ps with the derate and the driving cell is 613 ps,
       over 600.
     - high
     - Budgets include the derate and the driving cell: 280 + 40 + 170 ps, 540 ps.
     - clock report at SS and FF
   * - R11
     - A lane's three banks put 2.9 W/mm2 into 50 x 84 um, 2.3 to 4.8% of drop in
       the top, over its share.
     - high
     - 2.5% top and 0.5% lane; M8 and M9 mesh over the whole top; bumps fed as
       points across their pads.
     - sign-off ir check at both levels
   * - R12
     - Top sinks behind a gate clock 160 to 190 ps before the lane flops they
       trade with.
     - medium-high
     - Every top sink behind a gate is balanced to the lane's tree latency within
       30 ps.
     - clock report (flat skew across ``core_clk``)
   * - R13
     - A first beat at a gated lane waits 7 to 8 ns for the read while the MAC
       offers 9 or 10 beats into 8 entries.
     - medium
     - A 16-entry ingress FIFO.
     - bench ``+test=enable`` (wake from idle at full rate)
   * - R14
     - Each bank has its pins on one 84 um edge, so a channel faces at most two
       banks, and the third faces the back of another.
     - medium
     - Two pin channels per lane: delay pair MY, channel, R0; the state bank with
       its own channel.
     - floorplan script and the floorplan check in CI; global route congestion map
   * - S1
     - A delayed 65-beat frame is released while direct frames arrive at full
       rate. The FIFOs hold 24 beats, so ``rx_tready`` drops or beats are lost.
     - high
     - Every frame goes through the delay banks: a bypass ring holds direct frames
       while a released frame is sent, and a delayed frame is admitted only while
       the bypass ring's free lines cover the delay ring's.
     - bench ``+test=delay`` (release under full-rate direct traffic)
   * - S2
     - A descriptor line per frame in the banks needs 6 cycles of write slots per
       minimum frame against 4.96 available.
     - high
     - Descriptors live in flops in the delay controller, 32 per ring; a full store
       counts as no room.
     - bench ``+test=delay`` and ``+test=workload`` (all frames delayed at full rate)
   * - S3
     - A READ REQUEST for 16 KB at a 4 KB path MTU consumes 4 PSNs; a plain advance
       of 1 fails the next request.
     - high
     - The entry holds the path MTU, the record carries the RETH length, and the
       expected PSN advances by ``max(1, ceil(length / MTU))``.
     - message model; bench ``+test=rules`` (multi-packet READ)
   * - S4
     - A port reset pulsed at an idle lane with its gate closed clears the MAC
       side of the FIFOs but not the core side, whose resets are synchronous on
       the gated clock. The MAC side then sends stale beats, and the core side
       later reads beats that never arrived.
     - high
     - The port reset opens the lane's gate through an ungated synchronizer,
       while asserted and for 4 cycles after release; the lane holds its port
       side in reset until its core side has left it.
     - bench ``+test=port_reset`` (port reset at a closed gate)
   * - S5
     - The bank clear after the core reset takes 256 cycles, but the gate opens
       for only 16; an idle lane would stop its clock mid-clear and never wake
       for a frame held off by the clear.
     - high
     - The state unit counts as busy while it clears, so the lane is not idle
       and its gate stays open until the clear is done. This was already so in
       the RTL.
     - bench ``+test=core_reset`` (no access after the reset, idle and gate
       during the clear, a frame during and after it)
   * - S6
     - The lane-enable bit cleared just after the first beat of a frame reaches
       an idle lane, before the wake has passed its synchronizer: the wake
       needed the bit, so the gate stayed closed and the frame stalled.
     - high
     - The wake takes ingress data alone, whatever the enable bit; the bit
       only admits new frames on the port side.
     - bench ``+test=enable`` (enable cleared during the wake)

Change C1
---------

After the RTL freeze, the routed top carried some 38,000 hold buffers on its
MAC inputs and failed setup by 178.8 ps when read flat, and the shift mode
failed hold across every lane edge (runs/signoff-3.rst). Change C1 puts a
register slice with a skid register on each MAC stream in the top, on the
lane's port clock, and selects ``scan_clk`` once at each clock's entry in the
top. Before its RTL, the change was given with the requirements and the plan
alone to a reviewer who had no part in it, to break it by concrete cases.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1-1
     - A lane's enable bit is clear. The rx slice takes the first two beats of
       the next frame before the lane refuses it, then holds ``rx<N>_tready``
       low in mid-frame until the bit is set again.
     - high
     - The rx slice admits frames at the edge that takes the previous frame's
       last beat, from the bit as the lane's port side sees it (new lane
       output ``rx_admit``), and the lane takes every beat the slice passes on.
       A second copy of the bit in the top would race the lane's.
     - bench ``+test=enable``, ``+test=ctl_reset``
   * - C1-2
     - The MAC holds ``tx<N>_tready`` low after the lane has handed over a
       frame's end. ``IDLE_STATUS`` reads idle while the tx slice still holds
       the last two beats, and a reset on that idle cuts the frame.
     - medium
     - A beat held in either slice keeps the lane from reading as idle, through
       a synchronizer beside the lane's gate.
     - bench ``+test=throttle``, ``+test=enable``
   * - C1-3
     - In the shift mode ``ctl_clk`` bypasses the divider flop, so its tree is
       25 to 34 ps (FF) earlier against the core trees than in the functional
       mode, which the register-block-to-lane hold paths lose.
     - medium
     - The ctl_clk select's scan input takes a branch of its own, delayed by
       the divider's share in the clock stage.
     - top sign-off hold in ``shift`` at FF; flat timing in ``shift``
   * - C1-4
     - The interface document no longer says what the ports do: one more port
       cycle each way, up to two beats each way held in the top, beats that a
       reset discards outside the lane.
     - low
     - Streams, back-pressure, lane enable, resets and lane ports amended.
     - bench ``+test=port_reset``, ``+test=core_reset``
   * - C1-5
     - The plan's strip budget counted 300 select cells and 918 um2 a lane. The
       slices need about 590 select cells and the rows give about 790 um2, so
       the strip is nearly half full.
     - low
     - Figures corrected in the plan; the outline is unchanged.
     - floorplan check on the placed top

The reviewer also worked these cases through the change and found them to
hold: line rate with ``tready`` toggling every cycle on either side, each
port and core reset alone and the first beat after it, the MAC budgets
(644 ps in, 704 ps out), the lane edge at SS and FF, skew within each port
clock, the shift mode's core and port trees, and the scan chain through the
slices.

Change C2
---------

C1's two slices a lane, each a main and a skid register behind a registered
``tready``, took 16,816 of the top's 59,542 synthesized cells against the
specification's bound of 48,000 (runs/jam_top-size-1.rst). Change C2 keeps
one forward register on ``rx``, whose ``rx<N>_tready`` follows the lane's
``rx_tready`` within the cycle, and drops the ``tx`` slice, so the lane's
egress output register drives the MAC and ``tx<N>_tready`` reaches that
register's load select through the port strip, as before C1. The rx slice's
registers are then the top's own on each port clock and set the MAC budgets'
reference at the lane's port latency. The change was given with the
requirements, the plan and its diff to a reviewer who had no part in it,
to break it by concrete cases; C2-1 and C2-2 were found by simulation of
probe cases, the rest by reading and reasoning.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C2-1
     - A lone frame leaves the lane and the MAC holds ``tx<N>_tready`` low
       before its last beat. The beat waits in the lane's egress output
       register, which the lane's idle detect does not see, and
       ``IDLE_STATUS`` reads idle (C1-2 again, since the tx slice that
       covered it is gone).
     - medium
     - The slice's busy flag also takes the lane's ``tx_tvalid``, the valid
       bit of that register.
     - bench, idle with a held egress beat
   * - C2-2
     - ``core_rst_n`` or ``port_rst_n_<N>`` falls while the port clock is low.
       The lane clears ``rx_admit`` asynchronously, and ``rx<N>_tready``
       falls at once, between edges, on an untimed path into the MAC.
     - medium
     - The slice registers ``rx_admit`` (synchronous reset) before it meets
       ``rx<N>_tready``. The admission rule stays as the interface gives it.
     - bench, resets asserted in the port clock's low phase
   * - C2-3
     - ``tx<N>_tready`` runs from the MAC port into the lane, where the lane
       budgets 700 ps of the port period. The top keeps 140 ps for the port
       buffer, the wire and any hold delay, and the lane's capture lies
       behind its own port tree.
     - medium
     - Judged on the layout: the top's sign-off setup and hold on
       ``tx<N>_tready`` in both modes, and flat timing.
     - ``jam_top`` sign-off and flat timing on the C2 layout
   * - C2-4
     - Without the 30 ps lead, the paths from the lane into the slice (the
       lane's ``rx_tready`` and ``rx_admit``, and in the shift mode the
       port chain's hop from the lane's ``scan_out[3]``) lose up to 30 ps of
       hold.
     - low
     - None in the RTL; judged on the layout.
     - ``jam_top`` sign-off hold in ``shift`` at FF
   * - C2-5
     - The top's part of each port chain falls from 595 to 150 flops, which
       changes the chain's length and polarity given to integration.
     - low
     - doc/integration.rst from the new stitch log.
     - ``jam_top-scan-flush``
   * - C2-6
     - The interface, plan and review documents still describe two slices a
       lane, a registered ``rx<N>_tready`` and one more port cycle on ``tx``.
     - low
     - Amended with the change.
     - sign-off ``design`` and ``bench`` groups

The reviewer also worked these cases through the change and found them to
hold: line rate with ``tready`` toggling every cycle on either side (the
bench's throttle run passes at 100%), no path from ``tvalid`` to ``tready`` in
either direction, each reset alone in mid-frame and the first beat after it,
the enable bit changed around frame boundaries, the MAC budgets on ``rx``, and
the cell bound (46,546 cells at synthesis before the fixes, which add 8 flops
and a few gates).

Change C3
---------

Change C3 scans the MAC slices' capture registers through selects of their
own, so that the shift mode puts no hold check on the MAC inputs, and in its
first form also gave each lane's port select its shift clock from the trunk
at the lane's gate (runs/jam_top-c3-1.rst). The change was given with the
requirements, the plan and its diff to a reviewer who had no part in it, to
break it by concrete cases; the reviewer read the trial builds and ran a
small timing case of the select and the trunk tap.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C3-1
     - In the shift mode the rx MAC inputs reach no register, yet keep their
       shift budgets. The reviewer expected sign-off's constrained item to
       fail on them, and read the case analysis on ``scan_en`` as an
       unwritten false path.
     - fault
     - None needed for sign-off. The shift constraints say why the inputs
       reach nothing there, and the integration notes hand the scan capture
       through D to the chip's test constraints.
     - sign-off ``constrained``, ``exceptions``
   * - C3-2
     - ``tx<N>_tready`` goes straight into the lane, so naming it among the
       ports selects no register; its hold check in the shift mode stays.
     - fault (low)
     - The pattern is ``rx?_t*`` alone, and the swap stops when its ports
       reach no register; 1,184 are selected.
     - floorplan stage log
   * - C3-3
     - Nothing measured or balanced the lane's port pin against its core pin
       in the shift mode once the port select took the trunk.
     - risk
     - Measured on three layouts; the trunk tap was not kept.
     - runs/jam_top-c3-1.rst
   * - C3-4
     - The runs to the port selects load the lane gates' trunk nets and not
       the top gate's, so the trunk spread rises.
     - risk
     - Seen (30.5 ps against 25); the trunk tap was not kept.
     - ``jam_top-clock-report``
   * - C3-5
     - With the lane pin's pad gone the slices can no longer hold the lane
       back, and came 10 to 13 ps late.
     - risk
     - Gone with the trunk tap.
     - ``jam_top-clock-report``
   * - C3-6
     - The MAC inputs' capture through D at scan capture is timed nowhere.
     - risk
     - The integration notes say so; the functional mode times the same
       path at speed.
     - doc/integration.rst, *Scan*
   * - C3-7
     - The clock selects are not glitch-free; with the trunk tap a glitch on
       ``scan_mode`` would let ``core_clk`` into the port trees.
     - risk
     - The integration notes require ``scan_mode`` static while the clocks
       run.
     - doc/integration.rst, *Scan*
   * - C3-8
     - ``all_registers -clock`` follows a clock through a select whose other
       input case analysis holds, and reading a pin's clocks by full name
       fails where a pin has several.
     - risk
     - The stitch, the stage check and the clock report take each clock
       pin's own clocks by name.
     - ``jam_top-check``, ``jam_top-clock-report``
   * - C3-9
     - The scan flush held every MAC input at 0, so a select that still
       passed D while shifting would go unseen, and the stage check did not
       follow the selects' enables.
     - note
     - The flush drives random MAC inputs; the check follows B2 to
       ``scan_en`` and A2 to its inverse.
     - ``jam_top-scan-flush``, ``jam_top-check``

The reviewer also found these to hold: the selected registers are exactly
the 146 data bits, ``out_valid`` and ``frame_open`` of each slice, chain
polarity is unchanged, the function with ``scan_en`` low is unchanged, no
latency, reset or pin changes, and the slices grow by about 8.6 um2 each.

Change C4
---------

Change C4 makes ``ctl_clk`` from a clock gate on the trunk root whose enable
toggles every core cycle, so that ``ctl_clk`` passes every other root pulse
(500 MHz, high for half a core cycle, 25% duty), and hangs that gate and its
toggle flop on the root at the clock entry. This changes the plan's clocking
(doc/plan.rst, *Clocks*), so the cases below were worked through it against
the requirements and the plan, by reading its RTL, constraints and layout
scripts and by the runs named (runs/jam_top-c4-1.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C4-1
     - ``ctl_clk`` is high for 0.5 ns only. A register, latch or store gate
       on it that used the falling edge, or a high pulse that the tree
       shortened below a register's least pulse width, would fail at
       500 MHz where a 50% clock passed.
     - risk
     - None needed: no RTL process uses a falling edge, and the register
       stores' gates on ``ctl_clk`` latch their enables while it is low, for
       1.5 ns. Sign-off times pulse width and the gates' enables in both
       modes.
     - sign-off ``slack`` (pulse width, gating)
   * - C4-2
     - ``ctl_clk_out`` carries the 25% duty to the chip. A fabric that
       assumed 50%, or sampled on the falling edge, would have 0.5 ns of
       high phase.
     - risk
     - The integration notes give the frequency, the duty and the rising
       edge that the clock shares with ``core_clk``.
     - doc/integration.rst, *Clocks*
   * - C4-3
     - The gate's clock pin (5.9 fF on ``ICGx8DC``) on the root net slows
       the root's edge into the whole trunk.
     - fault
     - The gate and its toggle flop hang on the root behind one small
       buffer (``clk_ctl_entry``).
     - clock report, trunk arrival (layouts a and b of C4: 21 ps)
   * - C4-4
     - The toggle flop is clocked at the root, some 500 ps before the core
       leaves, so a scan chain hop into or out of it would need that much
       hold delay; and in both test modes its output reaches nothing, since
       the gate's test enable then passes every root edge.
     - note
     - The toggle flop stays out of the chains; its faults are left to the
       functional tests, where a gate that failed to divide would break the
       ``regs`` run's timed ``ST_CMD`` answer.
     - floorplan stage log; scan flush (40 chains); bench ``+test=regs``
   * - C4-5
     - With the entry's estimate margin, ``ctl_clk``'s registers came 45 ps
       before the core registers once routed, and ``ctl_clk_out``, which
       follows them, missed its shift-mode output hold by 8.8 ps at FF.
     - fault
     - ``ctl_clk`` aims at the top gate's target.
     - sign-off ``slack`` (layouts c and d of C4)
   * - C4-6
     - The toggle's phase after reset decides whether ``ctl_clk`` rises on
       the even or the odd core edges, and the constraints fix edges 1, 2
       and 5 of ``core_clk``.
     - note
     - None needed: ``core_clk``'s period is half of ``ctl_clk``'s, so
       either phase gives the same relation, and no exception between the
       two clocks depends on it.
     - constraints read (sdc/jam_top_func.sdc)
   * - C4-7
     - A clock made by a gate rises in the same time step as ``core_clk``, so
       a model that let ``ctl_clk`` rise a step later would sample the core
       registers' new values, one core cycle before the netlist does.
     - fault
     - The gate's model passes the root pulse in the same step; the bench's
       AXI4-Lite master dates a transfer at the rising ``ctl_clk`` edge.
     - bench ``+test=regs`` (``ST_CMD`` answer 20 ns after the edge that
       took it, in both simulators)

Change C5
---------

Change C5 rebuilds the top's clock below the entry without changing the RTL
or the constraints (runs/jam_top-c5-1.rst): the trunk's root is three
buffers, one for each arm; scan_clk's branch to the core select is repeated
like the trunk; a register store whose registers span more than 80 um gets a
copy of its gate for each half; and the port selects' shift branch aims
30 ps behind the core leaves' estimate. The cases below were worked through
it in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C5-1
     - One root buffer drove three arms as one net, whose length bound
       counted only the sum of its branches: the router took the west arm
       30 um off its line inside it, and lanes 0, 1, 4 and 5 came 20 ps after
       the others at their gates.
     - fault
     - One root buffer for each arm, so every trunk net has one load and
       its own bound.
     - clock report, trunk arrival and spread
   * - C5-2
     - Three root buffers put three inputs on the spine's last net, which
       slows that stage.
     - risk
     - Measured at SS: the last spine buffer's output comes 0.7 ps later,
       and from there to the root buffers' outputs takes 39 to 40 ps,
       against 49 ps to the one large buffer's output.
     - runs/jam_top-c5-1.rst
   * - C5-3
     - A copy of a store's gate that took another enable or test enable
       than the original would give its half of the registers other clock
       pulses than the RTL does; the copies are cells that synthesis never
       saw.
     - risk
     - Each copy takes the original's clock, enable and test enable nets,
       and stands at its half's registers. The size bound counts the
       synthesized netlist, which holds no copy.
     - sign-off ``equiv``, ``gatesim``, ``size``; scan flush (40 chains)
   * - C5-4
     - As one long wire, scan_clk's branch to the core select kept most of
       its SS delay at FF while the port selects' tree of cells sped up, so
       the two trees that meet at the lanes' crossings parted by 126 ps at
       FF against about 60 at SS.
     - fault
     - The branch is repeated like the trunk.
     - ``jam_top-flat-timing`` (shift mode, FF)
   * - C5-5
     - The 30 ps lag of the port selects' shift branch comes from one routed
       layout's measure; another layout's estimate may err otherwise, and
       the lag moves both directions of every lane's crossings at once.
     - risk
     - The lag is a setting whose comment gives its measure; the run record
       gives both directions of each lane's crossings.
     - ``jam_top-flat-timing``; runs/jam_top-c5-1.rst
   * - C5-6
     - At FF the window between a lane's port and core trees in the shift
       mode (the two directions' slacks added) is -54 to -57 ps, since the
       derates on two clock paths take more than the crossing's register and
       inverter give, so no balance at the top can meet both directions.
     - open
     - Not fixed in C5: hold delay on the lanes' crossing paths is a change
       of the lane. Listed in signoff/pending.
     - ``jam_top-flat-timing``

Results
-------

Bench results are from the eleven runs at commit ``c2e8760`` in Verilator and
the four-state simulator, and from the sign-off bench check of the CI run at
``912f4b6``. The models ran at ``69a7236`` (``make model``). S4 and S6 were
also run on the RTL before commit ``69a7236``, where they fail.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - id
     - result
     - run
   * - R1, R2
     - pass: no error in the message model; requests and responses on one
       queue pair and aliased queue pairs pass in the bench
     - ``make model``; bench ``+test=rules``
   * - R3
     - pass: 32 slots filled, overflow drop counted, mixed delays released in
       arrival order
     - bench ``+test=delay``
   * - R4
     - pass
     - bench ``+test=crc``
   * - R5, R7
     - pass: every control output known from reset on at both levels, except
       the register side of the top while ``ctl_rst_n`` is held (the
       ``ctl_clk`` divider is cleared at its release); entries read zero after
       the clear
     - ``jam_lane-reset-check``, ``jam_top-reset-check``; bench
       ``+test=core_reset``
   * - R6
     - pass
     - bench ``+test=regs``, ``+test=enable``, ``+test=ctl_reset``
   * - R8
     - pass: no error in the pipeline model, and the header-only stall variant
       fails with a lost update
     - ``make model``; bench ``+test=regs``
   * - R9
     - pass in the bench; the crossings checks of both levels pass with every
       reset synchronizer listed
     - bench ``+test=port_reset``; sign-off crossings of the lane and of top
       route 8
   * - R10
     - met: ``core_clk`` insertion 578.3 ps at SS against 600 ps
     - clock report on top route 8
   * - R11
     - pass: lane 0.36% on VDD and 0.25% on VSS against 0.5%; top 1.37%
       (9.6 mV) against 2.5%, from the routed netlist's workload run and the
       bumps as source points
     - ir of ``jam_lane-signoff-4`` and ``jam_top-signoff-3``
       (runs/signoff-3.rst)
   * - R12
     - the top's sinks lie -28 to -5 ps from the lanes' registers, within
       30 ps; the flat ``core_clk`` skew is 100.2 ps at SS against 100 ps,
       0.2 ps over, and 79.2 ps at FF
     - clock report on top route 8
   * - R13
     - pass: wake from idle at full rate with no beat refused
       (``bench_wake_line_rate_pct`` 100)
     - bench ``+test=enable``
   * - R14
     - pass: bank orientation and pin channels hold; global routing of the
       top ends with an overflow of 143 tracks
     - floorplan check; top route 8
   * - S1
     - pass: delayed frames released among full-rate direct frames with no
       beat refused (``bench_delay_line_rate_pct`` 100)
     - bench ``+test=delay``
   * - S2
     - pass
     - bench ``+test=delay``, ``+test=workload``
   * - S3
     - pass
     - ``make model``; bench ``+test=rules``
   * - S4
     - fixed: before the fix stale fragments and replayed frames left on tx
       on every lane; passes after
     - bench ``+test=port_reset``
   * - S5
     - already handled: passes before and after
     - bench ``+test=core_reset``
   * - S6
     - fixed: before the fix 7 of 8 lanes took only 16 of 64 beats; passes
       after
     - bench ``+test=enable``
   * - C1-1
     - fixed before the RTL landed: with the slice in place and the lane's
       own admission, the enable run failed (lanes took 2 beats of a frame
       with the enable bit clear, ``rx_tready`` low 2 cycles in a frame); with
       admission in the slice from ``rx_admit`` it passes
     - bench ``+test=enable``, ``+test=ctl_reset`` at ``e8c6575``
   * - C1-2
     - fixed; passes
     - bench ``+test=throttle``, ``+test=enable`` at ``9b67f7b``
   * - C1-3
     - the scan input's branch is delayed as planned; the top's sign-off
       shift hold at FF misses by 29.6 ps on 49 ends from the register block
       into lane 5, and flat shift hold misses inside the lanes; open
     - ``jam_top-signoff-4``; ``jam_top-flat-timing`` on run E
   * - C1-4
     - amended; the bench's reset runs pass with beats held in the slices
     - bench ``+test=port_reset``, ``+test=core_reset``
   * - C1-5
     - the 5 um strips could not hold the slices' clock tree, so the strips
       grew to 7.5 um out of the centre channel; the outline is unchanged and
       the floorplan check passes
     - floorplan check at ``97e2c6d``; runs/c1-closure.rst
   * - C2-1
     - fixed before the layout; the registers run's held egress beat fails
       on the RTL with the fault put back (lanes read idle 192 ns into the
       hold) and passes at ``4aa7107``, in both simulators
     - bench ``+test=regs`` at ``a859a72``
   * - C2-2
     - fixed before the layout; the core and port reset runs fail on the RTL
       with the fault put back (``rx_tready`` falls in the port clock's low
       phase) and pass at ``4aa7107``, in both simulators
     - bench ``+test=core_reset``, ``+test=port_reset`` at ``a859a72``
   * - C2-3
     - met: flat ``tx<N>_tready`` setup +171.6 ps at SS; sign-off slack 45
       of 45 items
     - ``jam_top-flat-timing`` and ``jam_top-signoff-7``
       (runs/jam_top-c2-1.rst)
   * - C2-4
     - met: sign-off hold in both modes at FF, worst +2.8 ps over the top
     - ``jam_top-signoff-7``
   * - C2-5
     - amended; each lane's port chain is 2,954 flops and the scan flush
       passes through all 40 chains
     - ``jam_top-scan-flush`` on the C2 layout
   * - C2-6
     - amended; the sign-off design and bench groups pass
     - ``jam_top-signoff-7``
   * - C3-1
     - sign-off's constrained and exceptions items pass with the MAC inputs
       unreached in the shift mode
     - ``jam_top-signoff-9``
   * - C3-2
     - amended; 1,184 registers selected, 148 a lane
     - floorplan stage at ``e081740``
   * - C3-3 to C3-5
     - seen on the trial layouts; the C2 port clock structure was kept
     - runs/jam_top-c3-1.rst
   * - C3-6, C3-7
     - amended in the integration notes
     - doc/integration.rst
   * - C3-8
     - amended; the clock report and the stitch read the registers of each
       clock as before, without the port trees on ``core_clk``
     - ``jam_top-clock-report`` on the C3 layout
   * - C3-9
     - amended; the flush passes through all 40 chains with random MAC
       inputs, and the stage check fails on a select whose A2 follows
       ``scan_en``
     - ``jam_top-scan-flush``, ``jam_top-check`` (runs/jam_top-c3-1.rst)
   * - C4-1
     - pass: sign-off's pulse-width and gating checks pass in both modes at
       every corner
     - ``jam_top-signoff-12``
   * - C4-2
     - amended in the integration notes
     - doc/integration.rst, *Clocks*
   * - C4-3
     - the trunk reaches the gates at 406.9 to 420.3 ps at SS with the gate
       behind its buffer
     - ``jam_top-clock-report`` in release-5
   * - C4-4
     - the toggle flop is in no chain; the flush passes through all 40
       chains; the ``regs`` run passes
     - release-5; ``jam_top-signoff-12`` (bench)
   * - C4-5
     - pass: ``ctl_clk_out``'s output hold is met in both modes
     - ``jam_top-signoff-12``
   * - C4-6
     - read: no exception between ``ctl_clk`` and ``core_clk`` in the
       constraints
     - sdc/jam_top_func.sdc
   * - C4-7
     - pass: the ``ST_CMD`` answer comes 20 ns after the accepting edge in
       both simulators, and fails (16 ns) on the RTL before C4
     - bench ``+test=regs`` at ``02834d8`` (runs/jam_top-c4-1.rst)
   * - C5-1
     - each arm routed along its line (the west and east arms 97.6 and
       95.9 um of M6, with about 6 um of M7 at their ends); trunk spread
       13.4 ps at SS and 8.0 ps at FF
     - ``jam_top-clock-report`` in release-5
   * - C5-2
     - measured as stated
     - runs/jam_top-c5-1.rst
   * - C5-3
     - pass: equivalence, gate simulation and size; flush through all 40
       chains
     - ``jam_top-signoff-12``; release-5
   * - C5-4
     - a port and a core register of each lane's egress FIFO part by 22 to
       29 ps at FF (late arrivals; 50 to 65 ps on C4), and port to core hold
       is -45.1 ps at worst (C4 -86.0 ps)
     - ``jam_top-flat-timing`` in release-5
   * - C5-5
     - open as a risk; both directions of each lane are in the run record
     - runs/jam_top-c5-1.rst
   * - C5-6
     - open: -26.7 ps at SS and -45.1 ps at FF
     - signoff/pending
