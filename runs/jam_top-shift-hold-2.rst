Shift-mode hold in flat timing on the C2 layout: where the failing ends are
===========================================================================

Flat timing of the C2 layout (runs/jam_top-c2-1.rst, commit ``4aa7107``)
misses hold in the shift mode by 34.4 ps at SS (117 ends) and 58.6 ps at FF
(1,506 ends). Its report names the worst path only, so the same sessions
were run again from a copy of scripts/flat_timing.tcl that lists every
endpoint with negative hold slack and its cell (the copy is not committed:
it is the committed script with the listing in place of the slack figures).
Both sessions counted the same number of failing ends as the committed
check.

.. list-table::
   :header-rows: 1

   * - endpoints (in every lane unless named)
     - cell
     - SS
     - FF
   * - ``u_front.u_line.data``, ``u_front.u_line.keep``,
       ``u_front.u_line.err`` (the beat delay line), ``D`` pins
     - scan flop
     - 0
     - 1,154
   * - ``u_front.u_ingress`` read side: ``read_keep``, ``read_last``,
       ``frames_done``, ``frame_open``, ``D`` pins
     - scan flop
     - 0
     - 192
   * - first stages of the FIFO pointer, frame count and open-frame
       synchronizers, ``D`` pins
     - flop without scan input
     - 116
     - 159
   * - ``ctl_clk_out`` (output hold)
     - port
     - 1 (-32.2 ps)
     - 1 (-42.8 ps)
   * - scan inputs (``SI``) of any register
     -
     - 0
     - 0

Worst slack on each kind at FF: scan flops' ``D`` -49.2 ps, synchronizer
first stages -58.6 ps.

What this shows
---------------

- No scan input is among the failing ends at SS or FF: the paths that a
  shift uses, into each scan flop's ``SI``, meet hold with the lanes read
  flat.
- The ends that miss are ``D`` pins (the listing gave endpoints, not
  startpoints). At FF 1,346 of them belong to scan flops, whose ``D`` is not
  taken while ``scan_en`` is high, but the kit's scan flop model keeps a
  hold check on ``D`` whatever ``SE`` is; 159 at FF and 116 at SS belong to
  synchronizer first stages, which are in no chain, so what they capture in
  the shift mode is not shifted out.
- ``ctl_clk_out``'s output hold misses in flat timing, where sign-off's
  reading of the top alone passes it.

None of this changes the requirement, which asks for shift-mode hold met in
flat timing with no exception added; it says what a fix has to reach. The
skew between each lane's two trees in the shift mode is the cause
(runs/jam_top-shift-hold-1.rst), and an exception that took these ends out
of the check would hide it rather than remove it. The item stays open in
signoff/pending.
