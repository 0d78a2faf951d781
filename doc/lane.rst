Lane micro-architecture
=======================

``jam_lane`` is built from three units joined by two valid/ready streams on
the lane's core clock. A beat moves when ``valid`` and ``ready`` are both high
at a rising edge. Fields marked *first beat* are valid with the first beat of
each frame and are ignored on the others.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - front
     - ``jam_front``
     - ingress FIFO and its port side, header gate, parser, beat delay line,
       state unit with the bank clear and the management port
   * - edit
     - ``jam_edit``
     - PSN rewrite, corruption, CRC check and regeneration
   * - back
     - ``jam_back``
     - admission, line packing, delay controller interface, line unpacking,
       egress FIFO and its port side

``jam_lane`` holds the clock muxes, the reset synchronizers, the idle detect
and the statistics outputs, and joins the three units.

Clocks and resets inside the lane
---------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - domain
     - meaning
   * - ``clk_core``
     -
     - ``core_clk`` or, with ``scan_mode``, ``scan_clk`` (``jam_clkmux``)
   * - ``clk_port``
     -
     - ``port_clk`` or, with ``scan_mode``, ``scan_clk``
   * - ``core_rst_core_n``
     - core
     - ``core_rst_n`` through ``jam_rst_sync`` on ``clk_core``
   * - ``port_rst_core_n``
     - core
     - ``port_rst_n`` through ``jam_rst_sync`` on ``clk_core``
   * - ``core_rst_port_n``
     - port
     - ``core_rst_n`` through ``jam_rst_sync`` on ``clk_port``
   * - ``port_rst_port_n``
     - port
     - ``port_rst_n & port_rst_core_n`` through ``jam_rst_sync`` on ``clk_port``: the port side leaves a port reset only after the core side has (S4)

Flops take these as synchronous resets, except the stages of ``jam_sync`` and
``jam_rst_sync``. A FIFO's core side is reset by ``core_rst_core_n & port_rst_core_n``
and its port side by ``core_rst_port_n & port_rst_port_n``. The rest of the
core domain is reset by ``core_rst_core_n``. ``port_rst_core_n`` low with
``core_rst_core_n`` high is a port reset, which cuts the open ingress frame.

Front to edit
-------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``fr_valid``, ``fr_ready``
     - 1, 1
     - handshake; the front can stall on ``fr_ready`` low at any beat
   * - ``fr_data``, ``fr_keep``, ``fr_last``
     - 128, 16, 1
     - beat as on ``rx``; a cut frame ends with a one-byte beat of value 0
   * - ``fr_err``
     - 1
     - last beat: ``tuser`` was set or the frame was cut
   * - ``fr_action``
     - 2
     - first beat: 0 forward, 1 drop, 2 delay
   * - ``fr_delay``
     - 16
     - first beat: delay in units of 4 cycles
   * - ``fr_lines``
     - 8
     - first beat: lines of the frame from its IP length (RoCE frames), else 132
   * - ``fr_roce``, ``fr_ipv6``
     - 1, 1
     - first beat: the frame is RoCE and has an ICRC; its IP version
   * - ``fr_ip_pos``
     - 5
     - first beat: byte index of the IP header (14, 18 or 22)
   * - ``fr_ip_end``
     - 13
     - first beat: byte index just after the IP datagram, so the ICRC is bytes
       ``fr_ip_end - 4`` to ``fr_ip_end - 1``
   * - ``fr_rewrite``, ``fr_bth_pos``, ``fr_psn``
     - 1, 7, 24
     - first beat: replace the PSN (bytes ``fr_bth_pos + 9`` to ``+ 11``, most
       significant first) with ``fr_psn``; set only when the offset is not 0
   * - ``fr_corrupt``, ``fr_corrupt_pos``, ``fr_corrupt_mask``
     - 1, 13, 8
     - first beat: XOR the mask into that byte; set only when the byte lies
       before the ICRC and the mask is not 0

A frame whose ``fr_rewrite`` and ``fr_corrupt`` are both 0 leaves the edit
unchanged, whatever its CRCs.

Edit to back
------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``ed_valid``, ``ed_ready``
     - 1, 1
     - handshake
   * - ``ed_data``, ``ed_keep``, ``ed_last``
     - 128, 16, 1
     - beat with its final bytes
   * - ``ed_tuser``
     - 1
     - last beat: ``fr_err``, the value for ``tx_tuser``
   * - ``ed_action``, ``ed_delay``, ``ed_lines``
     - 2, 16, 8
     - first beat: from the front

Unit ports
----------

.. code-block:: systemverilog

   module jam_front (
     input  logic         clk_core,
     input  logic         clk_port,
     input  logic         core_rst_n,        // core_rst_core_n
     input  logic         fifo_core_rst_n,   // core_rst_core_n & port_rst_core_n
     input  logic         fifo_port_rst_n,   // core_rst_port_n & port_rst_port_n
     input  logic         port_cut_n,        // port_rst_core_n
     input  logic [127:0] rx_tdata,
     input  logic [15:0]  rx_tkeep,
     input  logic         rx_tlast,
     input  logic         rx_tuser,
     input  logic         rx_tvalid,
     output logic         rx_tready,
     output logic         rx_waiting,
     input  logic         cfg_enable,
     input  logic         cfg_rules,
     input  logic [15:0]  cfg_udp_port,
     output logic [7:0]   st_addr,
     output logic         st_ce,
     output logic         st_we,
     output logic [127:0] st_wdata,
     input  logic [127:0] st_rdata,
     input  logic         mgmt_req,
     input  logic         mgmt_we,
     input  logic [7:0]   mgmt_index,
     input  logic [127:0] mgmt_wdata,
     output logic         mgmt_ack,
     output logic [127:0] mgmt_rdata,
     output logic         mgmt_ready,
     // fr_* stream as above, fr_ready an input
     output logic         ev_rx_frame,
     output logic [4:0]   ev_rx_bytes,
     output logic         ev_tag_mismatch,
     output logic         ev_psn_error,
     output logic         ev_request,
     output logic         ev_response,
     output logic         ev_other,
     output logic         ev_port_cut,
     output logic         busy               // any beat, record or access inside
   );

   module jam_edit (
     input  logic clk,
     input  logic rst_n,                     // core_rst_core_n
     // fr_* in, ed_* out
     output logic ev_crc_error,
     output logic ev_corrupted,
     output logic busy
   );

   module jam_back (
     input  logic clk_core,
     input  logic clk_port,
     input  logic core_rst_n,
     input  logic fifo_core_rst_n,
     input  logic fifo_port_rst_n,
     // ed_* in; tx_* out; dly_* as at the lane ports
     output logic ev_tx_frame,
     output logic [4:0] ev_tx_bytes,
     output logic ev_rule_drop,
     output logic ev_overflow_drop,
     output logic ev_delayed,
     output logic ev_delay_released,
     output logic busy
   );
