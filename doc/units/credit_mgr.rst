.. =====================================================================
..  credit_mgr.rst   Credit manager unit datasheet
.. =====================================================================

==========================
credit_mgr credit manager
==========================

1 Design
========

``credit_mgr`` keeps the credit state of all four ports in core_clk. For
each port it holds the two cumulative release counters of the port's own
queues, which every DATA and CONTROL header carries to the neighbor, and
the response credits that the neighbor has granted for its response
queue. It also decides when a port must send a CONTROL frame because its
counters changed with no DATA frame due or because the link has been
quiet for the keepalive interval (section 3.3 of the specification).

The engine sends responses only, so the only credits it spends are the
neighbor's response credits. They are spent when the executor reserves a
response (``rsp_reserve``), which is before its first send, and are never
spent again for a resend. Every counter and timer is a ``tmr_reg`` set per
port, with copy k reading only ``v[k]``.

2 Ports
=======

The ports are listed in the following table. Every signal except the
``cfg_*`` inputs is an array over the four ports.

==========================  ====  =============================================
Signal                      Dir   Meaning
==========================  ====  =============================================
``rst[2:0]``, ``srst``      in    copy k on ``rst[k]``, statistics on ``srst``
``q_release[v]``            in    strobe from the sorter, channel v freed words
``q_release_words[v]``      in    words freed on channel v
``rsp_reserve``             in    strobe from the executor
``rsp_reserve_words[8:0]``  in    words of the reserved response
``rsp_cancel``              in    strobe, a reservation is returned
``rsp_cancel_words[8:0]``   in    words of the returned reservation
``nbr_rsp_rel[15:0]``       in    neighbor response release counter
``nbr_rel_valid``           in    strobe from ``link_tx``, the value is usable
``credit_restart``          in    strobe, transmit side UP
``release_restart``         in    strobe, new receive epoch
``hdr_sent``                in    strobe, a header took the release counters
``ctrl_sent``               in    strobe, a CONTROL frame was built
``frame_sent``              in    strobe, a frame of any type was built
``ack_changed``             in    the ack to send differs from the last one
``data_due``                in    a DATA frame waits for its first send
``rel_req``, ``rel_rsp``    out   16-bit release counters
``rsp_credit[8:0]``         out   available response credits, at most 511
``ctrl_due``                out   a CONTROL frame must be sent
``port_flush``              in    level, port flush
``flush_done``              out   equal to ``port_flush``
``stat_event[1:0]``         out   one-cycle event pulses, section 5
==========================  ====  =============================================

Release words arrive per channel, so both channels of a port can release
in the same cycle.

3 Credits
=========

The available response credits are 768 + released - consumed
(mod 2^16), where consumed grows by ``rsp_reserve_words`` and falls by
``rsp_cancel_words``, and released is the last accepted neighbor release
counter. The unit holds the credits outstanding, consumed - released, as
an 11-bit signed count that ``credit_restart`` clears. ``rsp_credit`` is
768 minus that count, saturated to 0 and 511, and is zero during a port
flush.

A neighbor release value r is accepted only if (r - released) mod 2^16 is
at most the credits outstanding. The step is taken off the outstanding
count one cycle after the value is accepted.
A value that arrives in that cycle is skipped without counting, because
the next frame repeats it. Any other refused value is counted in
``stat_rel_refused``.

The release counters grow by ``q_release_words`` and are cleared by
``release_restart``, which ``link_tx`` strobes at the end of the receive
flush that precedes an INIT_ACK. Words that a flush discards are never
released, so the neighbor's view of the counters starts again from zero
with full queues.

4 Control frame timing
======================

Each port keeps a change flag and two timers. The flag is set by any
release and cleared by ``hdr_sent``. The gap timer is loaded with
``cfg_ctrl_gap`` by ``ctrl_sent`` and the quiet timer with
``cfg_keepalive`` by ``frame_sent``. Both count down one per cycle and stop
at zero. ``ctrl_due`` is high in either of the following cases:

* the flag or ``ack_changed`` is set, ``data_due`` is low, and the gap
  timer is zero
* the quiet timer is zero

Both timers are zero after a reset, so the first CONTROL frame after a
reset is not held back. The limits are taken when a timer is loaded, so a
new value applies from the next frame.

``ctrl_due`` is registered in ``flag_tmr`` from the next values of the
flag and the timers, so it falls in the cycle after the strobe of the
frame that serves it. The register keeps the path from ``link_tx``
through ``ack_changed`` and ``data_due`` and back through ``ctrl_due`` to
one cycle each way. Nak and duplicate ack
requests do not pass through this unit. ``link_tx`` sends a CONTROL frame
for them at once.

5 Configuration and statistics
==============================

The configuration inputs are ``cfg_ctrl_gap`` (cycles from the queueing
of a CONTROL frame to the earliest next one) and ``cfg_keepalive`` (cycles
without a frame before a CONTROL frame), both 16 bits. Their reset values are those of the register
map, section 4.

The unit keeps no counter. It reports every counted event of port p as a
one-cycle pulse on ``stat_event[p]``, registered and cleared by ``srst``,
and the 32-bit counters are kept in the counter bank (``stat_bank``) at
map indices 34 and 35 of the port. The bits are listed in the following
table with the names of their counters.

====  ======================  ======================================================
Bit   Counter                 Counts
====  ======================  ======================================================
0     ``stat_ctrl_due``       rising edges of ``ctrl_due``
1     ``stat_rel_refused``    neighbor release values refused
====  ======================  ======================================================

6 Protected state
=================

The triplicated sets of each port ``g_port[p]`` are listed in the
following table.

=================  =====  ====================================================
Set                Bits   Contents
=================  =====  ====================================================
``rel_tmr``        32     release counters, response in 31:16, request in 15:0
``nbr_tmr``        16     last accepted neighbor release counter
``owed_tmr``       11     credits outstanding, reset 0
``pending_tmr``    10     accepted release step not yet applied
``flag_tmr``       2      ``ctrl_due`` in bit 1, counters changed since the
                          last header in bit 0
``gap_tmr``        16     complement of the cycles left before a CONTROL
                          frame may follow, reset all ones
``quiet_tmr``      16     complement of the cycles left before a keepalive
                          is due, reset all ones
=================  =====  ====================================================

The gating of the release words and the reserve and cancel sum depend on
inputs alone, so they are built once per port and feed all three copies.
The restarts zero these addends as well.

The release counters, the credits outstanding and both timers are added
in CCU2C carry chains (``credit_chain``) whose LUT halves also take the
restart or the load, so a clear or a load needs no multiplexer of its
own. Each timer holds the complement of its count, so it counts up, and
it stops at all ones. The chain functions are given in the following
table, where run is the inverse of the restart or load strobe.

==================  ==============  =======================================
Function            INIT            Sum
==================  ==============  =======================================
``CLEAR_OR_ADD``    ``16'h6608``    a + b when run is high, zero otherwise
``LOAD_OR_COUNT``   ``16'hAA32``    a + carry when run is high, ~b otherwise
==================  ==============  =======================================

The generate term of a CCU2C half is its LUT value at C = D = 0, so C is
tied high and both functions hold the generate term in the low four bits
of INIT. ``CLEAR_OR_ADD`` needs b to be zero when run is low, and
``LOAD_OR_COUNT`` needs the carry to be low. Simulation models the cell
with the same equations as the Yosys library.

7 Cycle timing
==============

A reservation, a cancel or a release in cycle t is visible on the outputs
in t + 1. An accepted neighbor release in cycle t raises ``rsp_credit`` in
t + 2.

8 Implementation
================

The unit is placed and routed out of context together with one
``link_tx``, and its figures are in section 11 of the ``link_tx``
datasheet. Alone it maps to 2,174 LUT4, 728 CCU2C and 1,248 flip-flops
(3,630 LUT4 equivalents), which nextpnr packs into 4,048 logic cells. It
meets 117 MHz alone at 135.2 and 135.9 MHz (seeds 1 and 2).
