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

The message model also holds the restart of the engine's transmit side
alone, which ``link_tx`` performs after a double error in a replay slot.
It can fire at any time while the transmit side is UP, within a budget of
its own (``TX_ALONE``), and leaves the receive side with its epoch, window
and queues. A neighbor that adopts an INIT of a new engine epoch while its
own transmit side stays UP abandons every request still outstanding, as
section 3.6 of ``doc/interface.rst`` states, so a later response to one of
them fails as an unexpected response.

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

``make model`` runs the four checks of ``model/murphi/checks.conf`` with 3
threads and a 300 s limit each, and fails if a check reports an error, a
deadlock, a failed liveness property, a time-out or output it cannot
parse. The message model runs in three configurations because the full
combination did not finish within five minutes. The results are given in
the following table, and the run record is in ``runs/model/README.md``.
The check of the transmit restart alone fails, as section 6 describes, and
``make model`` fails with it.

====================  ===========================  ==========  ===========  ======
Check                 Configuration                States      Rules        Result
====================  ===========================  ==========  ===========  ======
link_msg_restart      1 initiator, 1 restart       5,750,268   31,209,534   pass
link_msg_lock         2 initiators, no restart     7,054,816   40,337,136   pass
link_msg_tx_alone     1 initiator, 1 engine        16,922      68,566       error
                      transmit restart alone
link_cycle            as listed above              108,098     701,964      pass
====================  ===========================  ==========  ===========  ======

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
=========================  =====================================  ===========================

In ``murphi_ack_from_e`` E steps over a slot that still holds an older
frame which the sorter has not emptied, and the ack then covers frames that
were never stored. In the committed trace only frames 0 and 1 were sent,
frame 0 is still being copied, and E reaches 3. In ``murphi_second_rdex`` the exclusive reads of tags 1
and 2 are both queued in front of the paired write of tag 1, and no rule
can fire.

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
* A transmit restart alone with two initiators.

6 Transmit side restarted alone
===============================

The check ``link_msg_tx_alone`` restarts the engine's transmit side once,
at any time while it is UP, with one initiator and no reset or isolation.
It fails with a response that its initiator does not expect. In the
shortest trace (``runs/model/tx_alone/link_msg_tx_alone.txt``) the
neighbor's exclusive read has been released into the engine's request
queue when the transmit side restarts. The engine's INIT of the new epoch
reaches the neighbor, which abandons the read. The engine's receive side
was not flushed, so the read is executed once the transmit side is UP
again, and its RESP_RD reaches an initiator that no longer waits for it.
This breaks section 3.6 of ``doc/interface.rst``, by which the engine
sends no response to an abandoned transaction after its own INIT.

The rule was also run in the variants given in the following table, each
on one thread. The settings are added to those of ``link_msg_tx_alone``.

=======================  ====================  ==========  =====================
Variant                  Added settings        States      Result
=======================  ====================  ==========  =====================
as ``make model`` runs   none                  12,616      response not expected
neighbor keeps requests  RULE_ABANDON_PEER=0   9,178       deadlock
reset or isolation       RESTARTS=1            79,551      response not expected
neighbor restarts too    TX_SIDES=2            7,763       response not expected
whole port restarted     RULE_TX_ALONE=0       1,862,790   pass (3 threads)
=======================  ====================  ==========  =====================

If the neighbor keeps its requests, the restart still loses the responses
that the engine had sent. In the trace (``requests_kept.txt``) the RESP_RD
of an executed exclusive read is waiting in the neighbor's reorder slot
when the engine's new INIT arrives, and the neighbor's receive flush
discards it. The initiator then waits with no event to end the wait, and
the lock taken by the read holds back the writer on port 1. The lock
timeout is not modeled, and it would free only the lock.

When the neighbor's transmit side can also restart alone
(``both_sides.txt``), its abandoned read is already on the link. The
engine executes it and answers into the neighbor's receive side, which
still holds the old engine stream. This breaks section 3.7 of the
specification, by which no response to an abandoned request arrives.

Each failing variant keeps one receive side open across the restart. A
transaction of the old stream is then either answered after the new INIT
or loses its response with nothing to tell its initiator. When the double
error restarts the whole port instead (``RULE_TX_ALONE=0``), as on
isolation and rejoin, the INIT carries ack_epoch 0. The neighbor then
restarts its own transmit side and abandons its requests, and the engine
has already flushed its queues. That variant passes, its liveness property
included. With one reset or isolation besides it also passes, with
21,760,492 states in 393 s on 3 threads, which is beyond the limit of
``make model``.
