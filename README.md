# sliochet-fre

A radiation-tolerant receive engine for a four-port gigabit transaction
fabric on the LFE5U-85F-8BG381 (ECP5-85, speed grade 8, CABGA381). Four
RGMII links with sequence windows, reorder, ack/nak and replay feed request
and response virtual channels with credits, an executor with arbitration and
locking runs them against a 150 MHz SEC-DED SRAM with a scrubber, and an SPI
register bus gives the spacecraft controller status, counters and control.
Sequence state, credit counters, queue pointers and state machines are
triplicated with a voter per copy, and every RAM word is a (72,64) Hsiao
codeword.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | formats, link protocol, locking, resets, protection, derived sizes |
| doc/interface.rst | behaviour at the ports and registers |
| doc/registers.rst | register map and SPI protocol |
| doc/pins.rst | pin and bank plan |
| doc/clocks_resets.rst | clock and reset plan, interface timing budgets, crossings |
| doc/microarchitecture.rst | unit partition and internal interfaces |
| doc/units/*.rst | one datasheet per unit |
| doc/design_review.rst | review findings with their covering tests |
| doc/model_check.rst | Murphi models and what they found |
| doc/flow.rst | synthesis, place and route, and the checks |
| runs/ | run records: synthesis and fit (full), place and route (pnr), placement regions (placement), unit timing and area (ooc, area), testbench (tb), model (model, stats) |
| tb/README.rst | top-level testbench |
| model/README.rst | bit-exact C++ model |

## Building and testing

The test command, which `.ci/run` calls, is

    make test

It runs the checks listed in `tests/checks.tsv` through
`tools/run_checks.py`, up to six side by side, each after the rows it
follows, and ends with a line `N passed, N failed`. A check
that is known to fail is listed there as a miss with its reason, is run
every time, and is printed as `MISS`; a listed miss that starts to pass
fails the run until the list is updated.

Other targets: `make model` runs the Murphi model checks (Debian package
rumur), `make model-counterexamples` runs the planted bad-rule variants,
`make stats` the model's retry and loss sweep, `make tb-full` the
full-length testbench runs, `make coverage` the line coverage, `make
depth` the LUT-level depth of every cone against its clock's budget,
`make pnr-seeds timing FLOW_REGIONS=0` the place and route of the engine
without copy regions (runs E and F of runs/pnr/timing.md), and
`make release` every full-size run from a clean checkout (four
place-and-route seeds, timing, placement regions, clock crossings,
bitstream and flash layout, full-length testbench runs, coverage and
the netlist smoke test).

The build folder is `build/` (a link to a cache folder may be made by
hand). Every flow stage reruns when the content of its inputs changes.

## Status

Figures below name the run or commit that made them. The latest
`make test` on a fresh clone (the CI entry point, `.ci/run`) ran on
commit aeb9c52 and passed 19 of 19 rows with one listed miss
(`tb-random-init`) in 22 min 41 s; later commits change only the
README.

### Met

| Item | Evidence |
|---|---|
| Link protocol and lock rules model-checked before the link RTL | `make model` passes five checks, the whole-port restart on a replay double error among them, in 460 s of verifier time; seven bad-rule variants fail as expected, the transmit-only restart among them (runs/model/README.md, merged in fd93ef3) |
| Bit-exact model: CRC-32, SEC-DED, formats, link, engine | `make model-test`: 38 passed, 0 failed (fresh clone of aeb9c52) |
| Zero residual loss at BER 1e-10 to 1e-6 in the model | `make stats` (runs/stats/README.md, commit 5d3b05c) |
| The engine fits the LFE5U-85F | 77,360 LUT4 equivalents, 80,740 packed logic cells of 83,640 (96.5 %), 30,325 flip-flops, 137 DP16KD (netlist of 70794f9, runs/full/README.md) |
| Every triplicated copy survives synthesis | `check-tmr`: PASS, 435 sets, 17,508 flip-flops in their copies (netlist of 70794f9) |
| Every port has its pin and I/O standard, checked against iodb.json | `check-pins`: 165 port bits on 165 pins in banks 0, 1, 2, 3, 6, 7, 8, and every port that needs I/O logic sits on a pin whose tile has it (netlist of 70794f9) |
| Every reset chain set by a flip-flop, a PLL lock or a pin | `check-resets` (`flow/check_resets.py`): PASS, 24 chains, each set by its own source register (netlist of 70794f9); it failed 21 of 24 chains on the netlist before the source registers |
| rx_clk and tx_clk met on the device, hold met | run G (netlist of 70794f9, no copy regions, four seeds): rx_clk 139.3 to 157.8 MHz and tx_clk 128.5 to 137.5 MHz against 125, no hold violation on any clock (runs/pnr/timing.md) |
| Every register-to-register cone within its clock's LUT-level budget | `make depth` passes on every clock (netlist of 70794f9: deepest rx 8.00, tx 8.00, mem 8.00 and core 12.00 levels against budgets of 10, 10, 8 and 14; budgets in runs/full/depth.md) |
| Bitstream packs | `ecppack --compress` packs the configuration of run G seed 1 into 1,737,032 bytes (runs/pnr/timing.md); the flash image waits on the fallback image, which missed mem_clk after run F and was not placed again |
| Self-checking top-level testbench against the model | `tb-short`: all 39 cases pass, `tb_core_reset_tx`, `tb_dr09`, `tb_dr13` and `tb_rx_release` among them (fresh clone of aeb9c52); `tb_random_init` is a listed miss (known issue 17) |
| A double-error SRAM read is answered once, with ST_UNCORR and a good FCS | `tb_uncorr_read`: one RESP_RD with the stored data bits and a later response on the same link; it failed on the RTL before the repair with every send poisoned (fresh clone of aeb9c52) |
| A double error that a resend cannot clear restarts the port, one upset never does | `tb_replay_double`: the port restarts at the second poisoned send and both sides are UP under new epochs within the derived bound; `tb_replay_upset`: a forced decoder flag causes no restart; unit_linktx flips replay words and lengths (fresh clone of aeb9c52) |
| An illegal DATA length is dropped whole and counted | `tb_illegal_data` (payload_words 0, 1 and 4 padded to 56 bytes) and the unit_linkrx sweep of 6,068 lengths against the model (fresh clone of aeb9c52) |
| The age limit bounds a waiting head under write streams | `tb_age_limit` and `tb_age_limit_16`: every grant of the waiting port follows at most CFG5 grants to other heads; before the repair it waited 182 (fresh clone of aeb9c52) |
| Scrub reads exactly CFG6 cycles apart | `tb_scrub_reset`, `tb_scrub_40` and `tb_scrub_least`: 255, 40 and max(CFG6, 12) cycles between reads in address order; before the repair 258 and 43 (fresh clone of aeb9c52) |
| Any one flipped copy or RAM bit changes no output | `tb_faults_masked` flips triplicated copies and RAM bits, the counter bank included, and compares every frame, response and SRAM word with a fault-free run; passes, short (fresh clone of aeb9c52) and at full length (clean checkout of 3b09eee) |
| Upsets of data-path registers covered by the codes | `tb_faults_covered` passes at full length with eight upsets aimed at preambles and SFDs (RTL of 150b8ac with the PHY model of 94c396b, runs/tb/faults_preamble.rst) |
| Double-bit errors flagged | `tb_faults_double` passes (fresh clone of aeb9c52) |
| No unknown control output after reset (Icarus, four-state) | `tb-4state`: passes, counting an X on `reload_n` (Z is legal there), and fails on a planted X on `sram_ce_n` and on one on `reload_n` (fresh clone of aeb9c52) |
| 90 % line coverage | 94.3 % of 2,219 line points with every short case passing (clean checkout of 3b09eee, runs/tb/coverage.rst); not repeated on the later RTL |
| Smoke test passes on the synthesized netlist | `make tb-netlist`: tb_smoke passes on the netlist of 3b09eee with every port count equal to the RTL run (runs/tb/netlist.rst); not repeated on the later RTL |
| Unit benches of every unit, each with planted faults caught | `tests/checks.tsv` rows `unit-*` (fresh clone of aeb9c52) |
| Flow checks fail on bad input | `flow-selftest`: 48 passed, 0 failed (fresh clone of aeb9c52) |
| Planted faults in design, constraints and flow are caught | `mutants-synth` (m03, m10, m11) and `mutants-rest` (m04 to m08) catch every active row; m01, m02 and m09 are shown equivalent (tests/mutations.tsv, fresh clone of aeb9c52) |

### Open

| Item | Best figure | Limit |
|---|---|---|
| core_clk and mem_clk met on the device | core_clk 75.1 to 80.3 MHz against 87.5 and mem_clk 97.6 to 111.8 MHz against 150 (run G, four seeds, runs/pnr/timing.md); run F gave 71.1 to 80.2 and 96.9 to 101.1 | known issue 1 |
| Copies of each set in separate regions on the routed engine | every copy of 399 sets in its own region of three per group of sets, two tiles apart, and `check_regions` passes on the placement of the b6383b1 netlist (runs/placement/README.md, engine_regions.png); router1 and router2 did not converge on it (run D, runs/pnr/regions.md); on the netlist of 70794f9 the region plan passes `check_regions`, but HeAP did not finish placing around the bound copies in 67 minutes | known issue 2 |
| Every crossing synchronized and within its bound in routed delays | `crossings.py` on run G seed 1: 382 of 2,674 crossings fail, all distributed-RAM FIFO reads over their bound (7.36 ns against 7.00 into tx_clk, 7.06 against 5.67 into core_clk); no crossing is unsynchronized | known issue 3 |
| Line rate in each direction (116 MB/s per port) | 98.6 to 104.4 MB/s in, 103.8 to 106.8 out (clean checkout of 3b09eee, runs/tb/tb_full.rst); each direction alone reaches 116.7 to 117.1 MB/s (runs/tb/rates.md) | known issue 4 |
| 840 MB/s of mixed SRAM traffic | 834.8 MB/s (3b09eee, runs/tb/tb_full.rst) | known issue 4 |
| DR-01 response channel at 116 MB/s | 114.3 to 114.7 MB/s with both directions at wire rate (3b09eee) | known issue 4 |
| Copy k of a set fed from voter k only | `check-tmr-reads`: 9 of 435 sets fail (netlist of 70794f9; 35 of 398 at 80c4a7c) | known issue 6 |
| CI within 20 minutes | `.ci/run` on a fresh clone of aeb9c52: 22 min 41 s (b77351e took 18 min 38 s) | known issue 7 |
| Random start values of every flip-flop | `tb_random_init` fails: one byte on the RGMII pins before the tx reset (fresh clone of aeb9c52) | known issue 17 |
| Out-of-context closure a third faster than each clock | table below | known issue 5 |

The out-of-context results of each unit are given in the following table
(nextpnr-ecp5 `--out-of-context`, HeAP placer unless noted).

| Unit | Clock | Target | Reached | Run |
|---|---|---|---|---|
| link_rx + sorter | core | 117 MHz | 127.4, 117.8, 113.4, 123.0, 123.4, 122.4 MHz (seeds 1-6, exact length check) | doc/units/link_rx.rst section 9 |
| link_tx + credit_mgr | core | 117 MHz | 114.2, 113.1, 119.9 MHz (seeds 1-3); 113.1, 111.3, 118.8 MHz with the transmit-only replay restart, not repeated after the whole-port and two-read changes | runs/ooc/port_units.md |
| credit_mgr alone | core | 117 MHz | 135.2, 135.9 MHz (static placer, seeds 1-2) | runs/area/credit_mac_tx.md |
| executor | core | 117 MHz | 117.5, 117.4, 118.3 MHz (seeds 1-3), 112.5 MHz with no seed | runs/ooc/core_path.md |
| executor | mem | 200 MHz | 167.3, 163.7, 177.1 MHz (seeds 1-3) | runs/ooc/mem_path.md |
| sram_ctrl | mem | 200 MHz | 181.9, 173.4, 181.1 MHz (seeds 1-3) | runs/ooc/mem_path.md |
| mac_rx | rx | 167 MHz | 182.3, 188.5, 175.4 MHz (seeds 1-3) | runs/ooc/rx_path.md |
| port (mac_rx with its FIFO write side) | rx | 167 MHz | 160.4, 161.2, 141.3 MHz (seeds 1-3) | runs/ooc/rx_path.md |
| mac_tx | tx | 167 MHz | 177.2 MHz (seed 1), 187.4 MHz (static placer) | doc/units/mac.rst section 8 |
| regbus | core | 117 MHz | 120.1 MHz (seed 1) | runs/ooc/regbus_reset.md |
| reset_ctrl | core | 117 MHz | 117.9 MHz (seed 1) | runs/area/reset.md |

Each unit was timed on the RTL of its own change; the executor rows and
sram_ctrl were not timed again after the two were merged.

## Known issues

1. core_clk and mem_clk miss their targets on the device. Run G (netlist
   of 70794f9, runs/pnr/timing.md) reaches 75.1 to 80.3 MHz on core_clk
   against 87.5 and 97.6 to 111.8 MHz on mem_clk against 150 on four
   seeds; the rx and tx clocks and hold pass. The DQ output enable, which
   limited mem_clk in run F, is gone from the worst paths (c70d13c). Every
   mem_clk worst path of run G now runs from the DQ capture registers at
   the pins to the flags of the read-data decode in `sram_ctrl`, nine
   tenths of it in wire, and one seed on an intermediate netlist reached
   136.2 MHz with the decode placed closer. The core_clk paths end in the
   port sequencers and in the reset source registers, which take the next
   state of the sequencers and so see the flush and lock state of the
   ports and the executor across the die, with four fifths of their delay
   in wire at 96.5 % of the logic cells. The fallback image missed
   mem_clk at 104.85 MHz after run F and was not placed again, so the
   flash image was not built. What follows: register the read-data
   decode of `sram_ctrl` ahead of its flags, register the sequencer inputs
   of the reset source registers, and floorplan the ports and the
   executor so that the registered interfaces stay short.
2. The copy regions are met on a placement but not on a routed engine.
   Full-length stripes per area put the three copies of a set at
   different heights, and voter inputs spanned 37.8 tiles against 2.45
   without regions. The plan now draws three regions per group of sets,
   two tiles apart, where a placement without regions (the guide) put the
   group, and binds every copy cell inside its region before HeAP places
   the rest (doc/flow.rst 5, review in doc/design_review.rst 4). On the
   b6383b1 netlist every copy is in its own region and voter inputs span
   9.9 tiles, but the placement has 733,005 tiles of wire against 494,744
   for the guide, router1 stopped after 75 minutes with 73,483 arcs left,
   and router2 stalled near 36,000 overused wires, mostly long horizontal
   wires (run D, runs/pnr/regions.md). With regions nextpnr's estimate
   after placement fell from 44.2 to 32.9 MHz on core_clk and from 90.7 to
   67.2 MHz on mem_clk. The limit is the extra wire at 92 to 95 % of the
   logic cells. Timing, hold, the crossing list and the bitstream were
   therefore measured on runs without regions (runs/pnr/timing.md). The
   guide adds about 17 minutes of placement per seed. On the netlist of
   70794f9 (96.5 % of the logic cells) every copy was bound in its region
   (45,513 cells in 1,116 regions), but HeAP wrote nothing for 67 minutes
   after its third iteration and the run was stopped, so the region check
   could be run only on the plan, where it passes (runs/pnr/regions.md).
3. `crossings.py` on run G seed 1 fails 382 of 2,674 crossings, all reads
   of the distributed-RAM FIFOs over their bound of one period less 1 ns:
   the tx FIFOs into tx_clk (7.36 ns against 7.00) and the SRAM event FIFO
   into core_clk (7.06 ns against 5.67); run F failed 110 of 3,106 of the
   same kind. The read path runs from the
   LUT-RAM through the SEC-DED syndrome rows into the read register. The
   1,080 unsynchronized DELAYF control crossings of run A are gone (a
   four-phase `tmr_sync` handshake since fd36da2), and the false reports
   on 36-bit FIFO RAMs were a checker fault, fixed in 725567d. What
   follows: register the raw LUT-RAM word before the syndrome rows, or
   hold these FIFOs next to their readers.
4. Line rate is missed in `tb_rates` and `tb_dr01` (runs/tb/rates.md).
   The executor reserves the neighbor's response credits when it issues
   a read, not when the response is first sent, so the read at the head
   of the request queue waits 36 to 43 % of cycles with 509 to 536 of
   the 768 words reserved, and the neighbor's wire then idles for
   request credits. Checking response credits at the first send in
   `link_tx` (the sender rule of doc/spec.rst 3.4) gave 105.8 to 112.3
   MB/s in, 109.9 to 116.7 out and 906 MB/s of SRAM traffic in an
   experiment that dropped the check at issue; it changes the credit
   rules, `tb_credit` and the specification, and was not made. Even then
   116 MB/s cannot be carried when reads are answered in both
   directions, because each 1,024-byte transaction shares its wire with
   a 16-byte read request (1,110 wire bytes, 115.3 MB/s); doc/spec.rst
   8.1 records the contradiction and keeps the external 116 MB/s. A
   one-word read request would give 116.15 MB/s. Each direction alone
   reaches 116.7 to 117.1 MB/s (`tb_rates_in`, `tb_rates_out`). None of
   the full-length cases was run on the RTL after the timing passes.
5. Out-of-context closure a third faster than the clock is missed by
   link_tx with credit_mgr on seeds 1 and 2, link_rx with the sorter on
   one of six seeds after the exact length check (by 0.27 ns, on the path
   from the parser phase to a slot RAM write enable, 7.00 of its 8.81 ns
   in wire), the executor at core_clk
   with no seed (it meets 117 MHz at seeds 1 to 3 by less than 1.2 %),
   the executor and sram_ctrl at mem_clk, and the port's receive path
   (mac_rx with its FIFO write side). The worst paths run through the
   frame choice of `link_tx` into its send state, from the issue of the
   executor through the range compare into stage 4, from the command
   FIFO pointer compare and the burst address increment of sram_ctrl,
   and from the `strobe_tmr` voter of mac_rx through the FIFO's start and
   commit decode.
6. `check-tmr-reads` (`flow/check_tmr.py --own-voters`), which checks that
   copy k of a set is fed from voter k only, fails 9 of 435 sets on the
   netlist of 70794f9: the read
   sides of the five block-RAM FIFOs and the SRAM event FIFO, the error
   log pointer (`registers.pointer_tmr`) and two domain reset sequencers.
   Their copies 1 and 2 take a signal from voter 0 of another set, so a
   fault in that one voter LUT reaches all three copies. A flipped copy is
   still outvoted, which the fault injection shows; the check is not in
   `make test`.
7. `make test` runs its rows side by side (`CHECK_JOBS`, 6). A fresh
   clone of aeb9c52 took 22 min 41 s on a machine without other heavy
   runs, over the 20-minute aim; b77351e took 18 min 38 s. The rows added
   since (check-resets, tb-random-init and nine top-level cases, of
   which `tb_replay_double` and `tb_replay_upset` run the fault build)
   made `tb-short` the longest row at 1,324 s, three cases at a time
   beside the engine synthesis (951 s) and the mutant syntheses (1,062 s).
   One engine synthesis takes 13 to 20 minutes, and Yosys `share`
   is left out because it did not finish in 25 minutes. With place and
   route sharing the machine, the same run took 32 minutes.
8. The engine takes 96.5 % of the logic cells. The requirements
   estimate 43,200 LUTs; with every protected bit triplicated with three
   voters and three next-state cones, a SEC-DED decoder behind every RAM
   read port, and the registers and kept modules that the timing passes
   added, the engine needs 77,360 LUT4 equivalents. No function or set
   was removed to fit.
9. Registers outside the `*_tmr.c[012].state` pattern are not covered by
   the fault injector: per-copy registers rewritten every cycle (FIFO Gray
   launch registers, monitor samples, prescaler decodes, the executor's
   write level and table-full flags), the SPI shift and address
   registers, the MAC CRC registers, the mac_rx descriptor register, the
   counter bank's pending counts, the error-log address pipeline and the
   twelve DQ output-enable group registers. An upset in an SPI frame can
   misdirect one write, and an upset in a DQ enable group register can
   float or drive six DQ pins for one cycle, like an upset in the I/O
   registers themselves. The sorter and link_rx `write_tmr` sets were
   removed in the port area pass, because their contents now come from
   other voted sets, so no RAM write depends on an unvoted register.
10. The counter bank (doc/units/stat_bank.rst) moved the port statistics
    into block RAM, which takes one DP16KD beyond the 136 of the
    requirements' unit table (137 in all). Port counters are cleared only
    by a sys reset, a register read is answered 10 core cycles after its
    request, and an rx abort counts every frame the receive FIFO refuses,
    full or held by a flush or reset (doc/registers.rst 6).
11. Assumed figures that no tool checks: SRAM tCO, setup and hold, its
    clock-to-high-Z time (3.0 ns) and its 2.0 V input threshold, RGMII-ID
    delays of the PHYs, board flight times, PHY reset pulse 10 ms and
    autonegotiation 3 s, DELAYF and DELAYG tap values (the right tap count
    has to be found on the board), and a 128 Mbit configuration flash.
    With tCHZ at 3.0 ns the 71 DQ pins with I/O registers overlap the
    SRAM's release of a read by up to 0.47 ns at each read-to-write turn;
    they are clear only if tCHZ is at most 2.53 ns or with a second
    turnaround cycle in sram_ctrl. DQ bit 71 sits on pin T3, whose tile
    has no I/O logic, so it has fabric registers held at the pin by
    `flow/pin_cells.py`, a falling-edge launch and no DELAYF trim; its
    three budget rows are met by 0.47 ns or more in the pin-level place
    and route (runs/pnr/bitstream.md). The DQ output enable is derived
    from the gated `we_n` of two cycles earlier, which holds only while
    sram_ctrl raises `dq_oe` exactly two cycles after `we_n` falls; the
    Verilator benches stop if the two ever differ. The bitstream has not
    been loaded into a device.
12. Behaviour the specification records as it is: a read cut by a memory
    quiesce keeps the words already sent; a lock survives a mem reset and
    blocks other ports until its timeout; a request whose header word 1 is
    uncorrectable is dropped and logged, so its requester gets no
    response; a transaction longer than the rest of its frame loses the
    rest of that frame although the frame is acknowledged; an INIT that
    arrives during a flush waits for the peer's repeat; MDC and MDIO stay
    low while a port waits to rejoin, so a PHY that needs management
    writes before it links at 1000 Mb/s cannot rejoin; mac_rx needs three
    idle bytes between frames; an IRQ clear in the same cycle as a new
    event loses that bit; a frame on the wire at a core reset is cut with
    a complemented FCS; sequencers react within 16 core cycles and a lost
    clock is reported within 46.8 us.
13. The Murphi message model runs in four configurations (one initiator
    with a restart, two initiators without, one replay double error on
    either side, and a double error with one restart but without the
    writer of port 1), because together they exceed five minutes; the
    double error with the writer and a restart took 393 s and was cut
    (doc/model_check.rst). Response packing, the lock
    timeout, the real sizes and lost ack frames in the cycle model are not
    modelled.
14. The model's standalone timing is simplified, so `make stats`
    latencies are model figures, not RTL figures. The model leaves out
    alignment errors, write-data FIFO space, resets of domains other than
    core, the scrubber and the error log. The testbench retires reads in
    the reference up to 1,024 cycles early, because the model's own
    read-space bookkeeping lags the RTL's issue.
15. The ECP5 primitive models used in simulation (IDDRX1F, ODDRX1F,
    DELAYG, DELAYF, DP16KD) follow the project's reading of the primitives
    and were not compared with vendor models; DP16KD banks of the deeper
    RAMs clear unselected output registers through RSTB, which was not
    checked against the device.
16. Not exercised at the top level: arbitration by pressure beyond the
    age case of `tb_age_limit`, lock timeouts, the PHY retry, the watchdog, the error-log read-back and a
    PHY register read over MDIO. The stale-write guard of the SRAM
    scrubber is not reached by the unit bench on seeds 1 to 30. A read-side
    reset or flush of an async_fifo can show `wr_level` above the depth for
    one cycle before `wr_hold` rises (doc/units/async_fifo.rst); the
    executor takes its hold a cycle late, so one stale room check is
    possible. The unit_mac plant that drops the `flushed` term of the
    mac_tx WAIT start is reported as equivalent, by reasoning, not by a
    proof (doc/units/mac.rst 8).
17. `tb_random_init` (every flip-flop starts at a random value) fails on
    seed 24, and seeds 25, 27, 30, 33 and 34 fail the same way on the RTL
    before this round's repairs. The transmit pins of a port carry one
    byte in the first tx_clk cycles, because `tx_off`, `tx_en` and
    `tx_data` of `mac_tx` hold their start values until the tx reset
    chain has reached them, and the simulation models the asynchronous
    set of the reset source register as an edge, which the start level of
    the PLL lock does not give. The device loads every flip-flop's set or
    reset value at configuration and its asynchronous sets are
    level-sensitive, so the case is stricter than the device there, but
    the design relies on those values. Gating the RGMII outputs with the
    PLL A lock in `fabric_top` made seeds 24, 25, 27, 30, 33 and 34 pass;
    it was not merged, because it changes the placed netlist after run G
    and adds an unsynchronized lock input to the transmit pins that the
    crossing check has not judged. Seeds 31, 32 and 35 show the same kind
    of start-up weakness in the mem domain (a DQ enable assertion or an
    SRAM write with DQ undriven before the mem reset). The case runs in
    its own row of `make test` as a listed miss.
18. Limits of this round's repairs. The age bound of the specification
    is checked with one waiting head; with several aged heads, or a slot
    refused at issue, a head can wait longer, and no document gives that
    bound. A strike set by one upset of the replay decoder flag stays
    until its frame is acknowledged, so a real double error on the same
    frame before then restarts the port at its first read; the clearing
    of a strike on acknowledge and its move to another frame are not
    tested. `tb_replay_upset` holds the flag until one read takes it
    rather than for exactly one cycle. `check_resets.py` treats inverters
    as wiring, does not trace the asynchronous set of a source register
    itself (the inverted PLL lock) and was not run on the fallback image.
    The reset source registers add one core_clk cycle from the PLL B lock
    to the release of sys and core. Coverage, `tb-full` and `tb-netlist`
    were not repeated on the RTL of this round.
