<!-- =====================================================================
     README.md   Murphi model runs of the link protocol
     ===================================================================== -->

# Murphi model runs

## Result

`make model` fails on the new check `link_msg_tx_alone`, the engine's
transmit side restarted alone on a replay double error. The other three
checks pass with the same state counts as before. The verifiers of the
last run took 251 s with 3 threads on a shared machine (load average near
20), builds not counted.
Each line below is one check, as printed by `model/murphi/run_model.py`.

```
link_msg_restart             PASS          5750268 states    31209534 rules    94.5 s
link_msg_lock                PASS          7054816 states    40337136 rules   152.4 s
link_msg_tx_alone            ERROR           16922 states       68566 rules     0.1 s  [response not expected by its initiator]
link_cycle                   PASS           108098 states      701964 rules     3.7 s
1 failed
```

The liveness properties of the three passing checks were proved, and rumur
reported "No error found." for each of them. `make model-counterexamples`
reports the expected error for each of the six cases in
`tests/cases/murphi_*` ("0 failed").

## First run: stale INIT adopted during a restart

The first message model followed the handshake as it was first written.
Every INIT was adopted, also during the quiet interval, and the epoch
restarted at 1 after a reset. Once a range overflow in the model itself
was fixed, it failed after 608,334 states. The end of its trace was:

```
	response not expected by its initiator
Rule "reset of the core domain", s: 0 fired.
Rule "receive a frame", s: 0 fired.
Rule "send INIT_ACK after the flush", s: 0 fired.
Rule "receive a frame", s: 1 fired.
Rule "executor issues the port 0 head" fired.
Rule "engine sends a new response" fired.
Rule "receive a frame", s: 0 fired.
Rule "sorter releases slot R", s: 0 fired.
Rule "neighbor writes a response to its memory" fired.
```

The neighbor adopted the engine's INIT while it was restarting, so the
engine went UP with the neighbor's old request still queued and answered
it into the new stream. The fix, now in section 3.1 of the specification,
has two parts. INIT is ignored while QUIET and whenever its ack_epoch
names an older stream of the receiving port. The epoch after a reset is one
more than the ack_epoch seen from the peer. With both parts in place, the
quiet interval was then shown to be needed on its own. Each rule has its
own planted case (`murphi_stale_init`, `murphi_forgotten_epoch`,
`murphi_no_quiet`), and each case fails when only that rule is removed.

## Size cut

With two initiators, a writer, one restart and two frames in flight per
direction, the message model passed 50 million states in 300 s and was
stopped with 615,000 states still queued. Two frames in flight, a queue of
3 words or both initiators with a restart each stayed above 11 million
states in 240 s single-threaded. The model now runs in two configurations
with one frame in flight and a 2-word queue.

| Configuration | Initiators | Restarts | In flight | States | Result |
|---|---|---|---|---|---|
| before the cut | 2 | 1 | 2 | over 50,220,000 | time-out |
| link_msg_restart | 1 | 1 | 1 | 5,750,268 | pass |
| link_msg_lock | 2 | 0 | 1 | 7,054,816 | pass |

## Not detected, not run

Removing the payload epoch test or the ack_epoch test left the restart
configuration passing (5,750,268 states each), so these two planted faults
are equivalent within the model. Two initiators together with a restart,
response packing, the lock timeout and the full sizes are not checked. The
run time depends on the load of the shared machine, and the lock
configuration needs about 140 s of the 300 s limit.

## Transmit restart alone

The message model now restarts the engine's transmit side alone
(`restart_tx(1, false)`) at any time while it is UP, within a budget of its
own (`TX_ALONE`). The receive side keeps its epoch, window and queues. A
neighbor that adopts an INIT of a new engine epoch while its own transmit
side stays UP abandons its outstanding requests (`RULE_ABANDON_PEER`).
The new check fails within a fraction of a second. The end of the shortest
trace, in `tx_alone/link_msg_tx_alone.txt`, is:

```
Rule "neighbor sends a new request", t: 1 fired.
Rule "receive a frame", s: 1 fired.
Rule "sorter releases slot R", s: 1 fired.
Rule "replay double error restarts the transmit side", s: 1 fired.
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
```

The exclusive read is in the engine's queue when the transmit side
restarts. The neighbor abandons it on the new INIT, and the engine answers
it once it is UP again. With the neighbor keeping its requests the model
deadlocks instead, because the RESP_RD that was in flight is discarded by
the neighbor's receive flush (`tx_alone/requests_kept.txt`). A transmit
restart alone of the neighbor fails in the same way as that of the engine
(`tx_alone/both_sides.txt`). The runs are given in the following table,
on one thread unless stated.

| Run | Settings | States | Rules | Result |
|---|---|---|---|---|
| link_msg_tx_alone | RESTARTS=0 TX_ALONE=1 | 12,616 | 51,234 | response not expected |
| requests kept | and RULE_ABANDON_PEER=0 | 9,178 | 38,152 | deadlock |
| reset or isolation | RESTARTS=1 TX_ALONE=1 | 79,551 | 367,071 | response not expected |
| neighbor restarts too | and TX_SIDES=2 | 7,763 | 33,701 | response not expected |
| whole port, 3 threads | and RULE_TX_ALONE=0 | 1,862,790 | 9,902,514 | pass, 26.2 s |

With the whole port restarted on the double error and one reset or
isolation besides (RESTARTS=1 TX_ALONE=1 RULE_TX_ALONE=0), the model passes
on 3 threads, liveness included, which is beyond the 300 s limit:

```
tx_alone_port_reset          PASS         21760492 states   122423816 rules   393.2 s
```

## Liveness with the link UP

The liveness property now requires both transmit sides UP as well as every
initiator and the writer idle. The restart and lock checks pass with it,
in 94.5 s and 152.4 s against 83.9 s and 145.5 s before. A variant in
which the neighbor ignores INIT_ACK once its restart budget is spent fails
it after 1,228,644 states. The former property fails on that variant too,
because an initiator that has started a read can no longer finish.

## Planted cases on one thread

`murphi_init_without_flush` breaks both the credit check and the
initiator check. With 3 threads it reported the credit error in 2 of 15
runs of the current model, and `make model-counterexamples` then failed.
The former model gave the expected error in 13 runs out of 13, but with
its initiator check removed it reaches the credit error at 23,852 states,
just beyond the 23,664 of the expected one, and the race was present
before. The cases now run on one thread and report the end of the shortest
trace, which is the expected error at 23,664 states in every run.
