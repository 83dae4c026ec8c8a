<!-- =====================================================================
     README.md   Murphi model runs of the link protocol
     ===================================================================== -->

# Murphi model runs

## Result

`make model` passes all five checks. The verifiers took 460 s
together and `make model` 523 s with the builds, on 3 threads of a shared
machine with a load average between 5 and 8. The longest check,
`link_msg_double_reset`, took 167.3 s of its 300 s limit.
Each line below is one check, as printed by `model/murphi/run_model.py`.

```
link_msg_restart             PASS          5750268 states    31209534 rules    96.4 s
link_msg_lock                PASS          7054816 states    40337136 rules   141.6 s
link_msg_double_error        PASS          3220402 states    17331752 rules    51.6 s
link_msg_double_reset        PASS         10184736 states    50215082 rules   167.3 s
link_cycle                   PASS           108098 states      701964 rules     3.3 s
0 failed
```

The liveness properties of the four message model checks were proved, and
rumur reported "No error found." for each check. `make model-counterexamples`
reports the expected error for each of the seven cases in
`tests/cases/murphi_*` and ends with "0 failed", in 101 s with the builds.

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
states in 240 s single-threaded. The message model now runs with one
frame in flight and a 2-word queue, in the four configurations of section
3 of `doc/model_check.rst`. The first two are given here.

| Configuration | Initiators | Restarts | In flight | States | Result |
|---|---|---|---|---|---|
| before the cut | 2 | 1 | 2 | over 50,220,000 | time-out |
| link_msg_restart | 1 | 1 | 1 | 5,750,268 | pass |
| link_msg_lock | 2 | 0 | 1 | 7,054,816 | pass |

## Not detected, not run

Removing the payload epoch test or the ack_epoch test left the restart
configuration passing (5,750,268 states each), so these two planted faults
are equivalent within the model. Two initiators together with a restart
or a double error, a double error with a reset and the writer, response
packing, the lock timeout and the full sizes are not checked. The run time
depends on the load of the shared machine.

## Double error in a replay slot

The previous model restarted the engine's transmit side alone on a double
error in a replay slot. Its check `link_msg_tx_alone` failed with a
response not expected by its initiator after 12,616 states on one thread,
and with the neighbor keeping its requests the model deadlocked instead.
The cause and the trace are given in section 6 of `doc/model_check.rst`.
The double error now restarts the whole port, as an isolation without the
PHY reset, and the transmit-only restart is the planted case
`murphi_tx_restart_alone` (`RULE_WHOLE_PORT=0`). The shortest traces of
two of its variants are kept in `tx_alone/`.

The runs of the two rules are given in the following table. The first
four ran on one thread, the others on 3 threads. The 393 s run dates from
the previous model, where the double error could hit the engine only.

| Run | Rule | Settings | States | Rules | Result |
|---|---|---|---|---|---|
| murphi_tx_restart_alone | transmit only | RESTARTS=0 DOUBLE_ERRORS=1 | 12,616 | 51,234 | response not expected |
| requests kept | transmit only | and RULE_ABANDON_PEER=0 | 9,178 | 38,152 | deadlock |
| reset or isolation | transmit only | and RESTARTS=1 | 79,551 | 367,071 | response not expected |
| neighbor restarts too | transmit only | and ERROR_SIDES=2 | 7,763 | 33,701 | response not expected |
| engine side only | whole port | RESTARTS=0 DOUBLE_ERRORS=1 | 1,862,790 | 9,902,514 | pass, 30.6 s |
| link_msg_double_error | whole port | and ERROR_SIDES=2 | 3,220,402 | 17,331,752 | pass, 51.6 s |
| without RULE_ABANDON_PEER | whole port | and RULE_ABANDON_PEER=0 | 3,220,402 | 17,331,752 | pass, 52.6 s |
| with a reset and the writer | whole port | RESTARTS=1 DOUBLE_ERRORS=1 | 21,760,492 | 122,423,816 | pass, 393.2 s |
| link_msg_double_reset | whole port | and ERROR_SIDES=2 WRITER=0 | 10,184,736 | 50,215,082 | pass, 167.3 s |

The combination with a reset and the writer ran past the 300 s limit, so
`link_msg_double_reset` leaves out the writer on port 1. Without the
writer it took 112.0 s with the double error on the engine only and
171.5 s on either side, so the check lets it hit either side. The same
case run with the whole-port rule (`RULE_WHOLE_PORT=1`) passed with
1,862,790 states, and the case runner reported it as missed and ended
with "1 failed".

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
