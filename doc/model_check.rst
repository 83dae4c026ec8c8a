.. =====================================================================
..  model_check.rst   Murphi model checks of the link protocol
.. =====================================================================

========================================
Link protocol model checks
========================================

1 Models
========

Two Murphi models in ``model/murphi`` check the link protocol of section 3
of the specification and the lock rules of its section 4.3. They are
compiled by rumur, and the generated C is built with ``-O2 -mcx16``. Idle
fields are undefined so that states differ only in live data.

``link_msg.m`` is the message-level model. The neighbor board sends
exclusive read and paired write sequences from one or two initiators on
port 0 to the engine, and a writer on port 1 writes the address of the
first initiator's lock. Frames are lost at any point and never reordered,
every timer can expire at any time, and either side can be reset or
isolated at any time within its restart budget. Ghost fields give every
transmit epoch a session number and every transaction an ordinal, so a
frame of the wrong session or a lost, repeated or reordered transaction
fails an assertion.

A double error in a replay slot restarts the whole port, as an isolation
without the PHY reset. It can fire at any time while a transmit side is
UP, within a budget of its own (``DOUBLE_ERRORS``), on the engine or on
either side (``ERROR_SIDES``). ``RULE_WHOLE_PORT=0`` restarts the transmit
side alone instead, which is the planted fault of section 6. A neighbor
that adopts an INIT of a new engine epoch while its own transmit side
stays UP abandons every request still outstanding, as section 3.6 of
``doc/interface.rst`` states (``RULE_ABANDON_PEER``). Only the
transmit-only restart needs that rule, and without it the double-error
check of section 3 explores the same 3,220,402 states.

``link_cycle.m`` is the cycle-level model of ``link_rx``, the sorter, the
request queue and the release counters of one port. One rule firing is
one core_clk cycle, and the ruleset parameters are the inputs of that
cycle. The pipeline follows section 3.6 of the specification.

The sizes are given in the following table.

=======================  ============  ============
Parameter                link_msg.m    link_cycle.m
=======================  ============  ============
window (slots)           2             2
sequence space           6             6
epochs                   3             none
frames in flight         1 each way    1
queue words              2             4
release counter modulus  5             8
slot payload words       1             1 or 2
slot RAM latency         none          3 cycles
=======================  ============  ============

2 Properties
============

Each property below is an assertion, an invariant, rumur's deadlock check
(no rule changes the state) or a liveness property (from every reachable
state a state that satisfies it is reachable). The liveness property of
``link_msg.m`` requires both transmit sides to be UP with every initiator
and the writer idle, which also shows that the link settles UP again after
every restart.

=======================================  =====================================
Property                                 Where
=======================================  =====================================
transaction delivered once, in order     sorter, both models
frame of another session never accepted  ``link_msg.m`` receive
ack frees only delivered frames          sender, both models
ack and nak inside the sent range        sender, both models
credit release never beyond words sent   sender, both models
queue never beyond its credits           sorter, both models
exclusive sequence atomic                executor, ``link_msg.m``
no unexpected response at an initiator   ``link_msg.m`` delivery
one exclusive sequence per link          invariant, ``link_msg.m``
link UP, initiators and writer finished  liveness, ``link_msg.m``
everything sent can be delivered         liveness, ``link_cycle.m``
no deadlock                              both models
=======================================  =====================================

3 Runs
======

``make model`` runs the five checks of ``model/murphi/checks.conf`` with 3
threads and a 300 s limit each, and fails if a check reports an error, a
deadlock, a failed liveness property, a time-out or output it cannot
parse. The message model runs in four configurations because the full
combination did not finish within five minutes. The results of the last
run are given in the following table, and the run record is in
``runs/model/README.md``.

======================  ==================================  ==========  ===========  =======  ======
Check                   Configuration                       States      Rules        Time     Result
======================  ==================================  ==========  ===========  =======  ======
link_msg_restart        1 initiator, 1 reset or isolation   5,750,268   31,209,534   96.4 s   pass
link_msg_lock           2 initiators, no restart            7,054,816   40,337,136   141.6 s  pass
link_msg_double_error   1 initiator, 1 double error         3,220,402   17,331,752   51.6 s   pass
link_msg_double_reset   1 initiator, 1 double error,        10,184,736  50,215,082   167.3 s  pass
                        1 reset or isolation, no writer
link_cycle              as listed above                     108,098     701,964      3.3 s    pass
======================  ==================================  ==========  ===========  =======  ======

The verifiers of this run took 460 s together, and ``make model`` took
523 s with the builds, on 3 threads of a shared machine. Every check stays
below the 300 s limit. The longest, ``link_msg_double_reset``, leaves out
the writer on port 1 to stay below it (section 5).

4 Planted faults
================

Every case in ``tests/cases/murphi_*`` holds the settings of one bad rule
(``case.conf``) and a trace excerpt of its counterexample (``trace.txt``).
``make model-counterexamples`` runs every case and fails unless each one
reports its expected error. A planted fault can break more than one
property, so the cases run on one thread and always report the error at
the end of the shortest trace. That trace can differ from the committed
excerpt, which came from a multi-threaded run. The cases are listed in the
following table.

=========================  =====================================  ===========================
Case                       Bad rule                               Error reported
=========================  =====================================  ===========================
murphi_ack_from_e          ack and window from E (old rule)       ack outside the sent range
murphi_init_without_flush  INIT_ACK with old queues in place      response not expected
murphi_stale_init          INIT of an older stream adopted        response not expected
murphi_forgotten_epoch     epoch 1 after every reset              response not expected
murphi_no_quiet            first INIT at once after a restart     frame of another session
murphi_second_rdex         second RDEX sent and left waiting      deadlock
murphi_tx_restart_alone    double error restarts transmit only    response not expected
=========================  =====================================  ===========================

In ``murphi_ack_from_e`` E steps over a slot that still holds an older
frame which the sorter has not emptied, and the ack then covers frames
that were never stored. In the committed trace only frames 0 and 1 were
sent, frame 0 is still being copied, and E reaches 3. In
``murphi_second_rdex`` the exclusive reads of tags 1 and 2 are both queued
in front of the paired write of tag 1, and no rule can fire.

Two further faults were planted and were not detected: payload accepted
whatever its epoch (``RULE_EPOCH_CHECK=0``) and ack fields used whatever
their ack_epoch (``RULE_ACK_EPOCH=0``). Both runs of the restart
configuration passed with 5,750,268 states. Frames are never reordered on
a link, and the handshake rules already keep frames of an old epoch away
from a new one, so within the model these faults are equivalent to the
specified rules. The specification keeps both tests.

5 What the models leave out
===========================

* Two initiators together with restarts, which exceeds five minutes.
* More than one transaction per frame, so response packing is not checked.
* The lock timeout, so a lock that is never freed shows as a deadlock.
* The engine's ST_BAD_CMD answer to a second RDEX, which is modeled but
  not reached while the sender holds a second RDEX back.
* Epochs and loss of ack frames in the cycle model, where acks are only
  delayed.
* The real sizes (window 16, sequence 256, 768-word queues), which are
  checked only through the same rules at the small sizes above.
* A double error in a replay slot together with a reset or isolation
  while the writer on port 1 is present. With the double error on the
  engine side only, that run took 393 s on 3 threads.
* Two initiators together with a double error, which was not run.

6 Double error in a replay slot
===============================

A double error read from the replay buffer would recur in every resend,
so the port restarts as on an isolation without the PHY reset. The
receive side is flushed and its receive epoch set to 0, the transmit side
restarts, and the next INIT carries ack_epoch 0. The peer answers that
INIT by restarting its own transmit side, which abandons its outstanding
requests, and the restarting port has already emptied its queues. No
transaction of the old stream is executed or answered after the new
INIT. ``link_msg_double_error`` and ``link_msg_double_reset`` check this
rule, liveness included.

A restart of the transmit side alone is wrong, and
``murphi_tx_restart_alone`` plants it (``RULE_WHOLE_PORT=0``). In its
shortest trace (``trace.txt`` of the case) the neighbor's exclusive read
has been released into the engine's request queue when the engine's
transmit side restarts. The INIT of the new epoch reaches the neighbor,
which abandons the read. The engine's receive side was not flushed, so
the read is executed once the transmit side is UP again, and its RESP_RD
reaches an initiator that no longer waits for it. This breaks section 3.6
of ``doc/interface.rst``, by which the engine sends no response to an
abandoned transaction after its own INIT. The end of the trace is as
follows, and its last rule reports the error.

.. code-block:: text

   Rule "neighbor sends a new request", t: 1 fired.
   Rule "receive a frame", s: 1 fired.
   Rule "sorter releases slot R", s: 1 fired.
   Rule "double error in a replay slot", s: 1 fired.
   Rule "quiet interval ends", s: 1 fired.
   Rule "send INIT", s: 1 fired.
   Rule "receive a frame", s: 0 fired.
   Rule "send INIT_ACK after the flush", s: 0 fired.
   Rule "receive a frame", s: 1 fired.
   Rule "executor issues the port 0 head" fired.
   Rule "engine sends a new response" fired.
   Rule "receive a frame", s: 0 fired.
   Rule "sorter releases slot R", s: 0 fired.
   Rule "neighbor writes a response to its memory" fired.

The transmit-only rule was also run in the variants given in the
following table, each on one thread. The settings are added to those of
the case, and the traces of the second and the fourth are kept in
``runs/model/tx_alone``.

=======================  ====================  ==========  =====================
Variant                  Added settings        States      Result
=======================  ====================  ==========  =====================
as the case runs         none                  12,616      response not expected
neighbor keeps requests  RULE_ABANDON_PEER=0   9,178       deadlock
reset or isolation       RESTARTS=1            79,551      response not expected
neighbor restarts too    ERROR_SIDES=2         7,763       response not expected
=======================  ====================  ==========  =====================

If the neighbor keeps its requests, the restart still loses the responses
that the engine had sent. In ``requests_kept.txt`` the RESP_RD of an
executed exclusive read is waiting in the neighbor's reorder slot when the
engine's new INIT arrives, and the neighbor's receive flush discards it.
The initiator then waits with no event to end the wait, and the lock taken
by the read holds back the writer on port 1. The lock timeout is not
modeled, and it would free only the lock.

When the neighbor's transmit side can also restart alone
(``both_sides.txt``), its abandoned read is already on the link. The
engine executes it and answers into the neighbor's receive side, which
still holds the old engine stream. This breaks section 3.7 of the
specification, by which no response to an abandoned request arrives.

Each failing variant keeps one receive side open across the restart. The
whole-port restart closes it, and the checks of section 3 pass with it.
