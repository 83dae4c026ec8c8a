# Timing rounds without copy regions

## Runs

Runs E and F place and route the engine without copy regions, as run A
did, to time the design after the timing passes of this round. Both use
`make pnr-seeds timing FLOW_REGIONS=0` (nextpnr-ecp5 0.11.1, HeAP,
router1, `--threads 1`, seeds 1 to 4 side by side on a shared machine,
no allow-fail or allow-unconstrained option) on a clean checkout.

| Run | Netlist | Logic cells | Flip-flops | Changes since run A |
|---|---|---|---|---|
| E | 91f492e | 79,070 (94.5 %) | 29,283 | registered mac_rx strobes and voted FIFO increments, one-cycle-ahead decisions in link_rx, sorter and link_tx, registered read-data push, registered port signals of the executor, mac_tx flush, fabric capture of DQ bit 71, synchronized DELAYF controls |
| F | 92673e6 | 79,645 (95.2 %) | 29,846 | E, plus the registered error-log events and sequencer outputs, the granted write-data handshake, the async_fifo level fix and kept full compares, and the bit 71 falling-edge launch held at its pin |
| G | 70794f9 | 80,740 (96.5 %) | 30,089 | F, plus the DQ output-enable group registers (c70d13c), the re-encoded double-error read words and the age step of the executor, the exact frame length check of link_rx, the whole-port restart on a second replay double error in link_tx, the scrub timer, and a source register in front of every reset chain |

## Run E

The following table gives Fmax per clock of run E (`flow/timing.py`).
No hold violation was reported on any seed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk[0] | 125.0 MHz | 149.52 | 153.61 | 134.35 | 161.84 |
| rx_clk[1] | 125.0 MHz | 158.76 | 160.67 | 144.74 | 155.09 |
| rx_clk[2] | 125.0 MHz | 154.37 | 160.64 | 161.00 | 156.42 |
| rx_clk[3] | 125.0 MHz | 158.53 | 163.53 | 150.92 | 155.96 |
| tx_clk | 125.0 MHz | 135.94 | 135.70 | 135.63 | 139.30 |
| mem_clk | 150.0 MHz | 108.59 | 106.43 | 114.26 | 116.82 |
| core_clk | 87.5 MHz | 62.59 | 55.66 | 59.97 | 59.78 |

The rx clocks, which missed at 94 to 104 MHz in run A, now pass on
every seed. The worst paths of the two failing clocks are given in the
following table.

| Seed | Clock | Path | Delay | Routing |
|---|---|---|---|---|
| 1 | core_clk | `resets.g_port[1].control.port_tmr` to `registers.lost_count` | 15.98 ns | 13.24 ns |
| 2 | core_clk | the same, 14 LUT levels | 17.97 ns | 15.05 ns |
| 4 | core_clk | `registers.pending` to the log RAM, 20 LUT levels | 16.73 ns | 12.60 ns |
| 1 | mem_clk | `sram_pins.park_seen` to the output enable of `sram_dq[58]` | 9.21 ns | 8.17 ns |
| 2 | mem_clk | `memory.dq_q` to `memory.flag_named` (read data decode) | 9.40 ns | 8.28 ns |
| 4 | mem_clk | `engine.arrival_tmr` to the ready flag of the read data FIFO, 12 levels | 8.56 ns | 6.00 ns |

The core_clk paths end in the error log, which took the events of the
whole engine in one cycle; the registered log inputs of the next merge
remove them. The mem_clk paths are the shared output-enable LUT of all
72 DQ pins, the read-data decode behind the pin registers, and the FIFO
ready flag that ABC9 rebuilt around the push strobe.

## Run F

The following table gives Fmax per clock of run F. No hold violation was
reported on any seed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk[0] | 125.0 MHz | 145.35 | 146.26 | 159.85 | 142.21 |
| rx_clk[1] | 125.0 MHz | 155.86 | 143.33 | 146.80 | 146.33 |
| rx_clk[2] | 125.0 MHz | 150.17 | 148.04 | 151.22 | 146.65 |
| rx_clk[3] | 125.0 MHz | 148.79 | 144.65 | 151.77 | 142.49 |
| tx_clk | 125.0 MHz | 136.82 | 140.39 | 128.14 | 139.65 |
| mem_clk | 150.0 MHz | 96.87 | 100.62 | 101.05 | 99.79 |
| core_clk | 87.5 MHz | 80.20 | 78.04 | 71.05 | 75.80 |

```
timing: FAIL committed seed misses timing, 0 of 3 other seeds meet it
```

core_clk rose from 51.6 to 55.5 MHz in run A to 71.1 to 80.2 MHz. The
worst paths of the two failing clocks are given in the following table.

| Seed | Clock | Path | Delay | Routing |
|---|---|---|---|---|
| 1 | core_clk | port 0 `transmitter.pack_tmr` to `link.avail_tmr`, 19 steps | 12.47 ns | 9.24 ns |
| 2 | core_clk | port 0 `unit_flush_tmr` to `resets.g_port[0].control.drive_tmr` | 12.81 ns | 10.80 ns |
| 4 | core_clk | `memory.cmd_fifo.wr_side_tmr` to port 3 `parser.stream_tmr` | 13.19 ns | 10.82 ns |
| 1 | mem_clk | `memory.mark_tmr` to the output enable of `sram_dq[61]` | 10.32 ns | 9.29 ns |
| 2 | mem_clk | `sram_pins.park_seen` to the output enable of `sram_dq[60]` | 9.94 ns | 8.90 ns |
| 4 | mem_clk | `memory.mark_tmr` to the output enable of `sram_dq[60]` | 10.02 ns | 8.99 ns |

Every mem_clk worst path is now the shared output enable of the 72 DQ
pins, nine tenths of it routing. Commit c70d13c, after this netlist,
drives the enables from twelve group registers with no LUT in front of
the I/O registers; on the pin-level design it took mem_clk from 111 to
124 MHz to 149 to 163 MHz, and it has not been placed in the engine.
The core_clk paths are now spread over the ports, the sequencers and the
command FIFO, each a path across the die with three quarters or more of
its delay in routing.

`flow/crossings.py` on seed 1 lists 3,106 crossings and fails 110, all of
one kind: reads of the distributed-RAM FIFOs over their bound of one
period less 1 ns, through the SEC-DED syndrome rows of the read side.

```
core     tx       FIFO memory read        81     7.309     7.000  FAIL    g_port[3].link.tx_fifo.fifo.held_syndrome_TRELLIS_FF_Q_5.DI
mem      core     FIFO memory read        29     6.359     5.667  FAIL    memory.event_fifo.fifo.held_syndrome_TRELLIS_FF_Q.DI
crossings: FAIL 110 of 3106 crossings
```

The DELAYF controls, which failed 1,080 times in run A, are synchronized.
`ecppack --compress` packs the configuration of seed 1 into a bitstream
of 1,728,123 bytes with no message. The flash image was not built,
because the fallback image (`make pack`) misses mem_clk at 104.85 MHz
and its place-and-route step stops on that.

## Run G

Run G places and routes the netlist after the repairs of this round
(`make pnr-seeds timing crossings FLOW_REGIONS=0`, four seeds side by
side on a loaded machine, about 40 minutes each). The following table
gives Fmax per clock. No hold violation was reported on any seed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk[0] | 125.0 MHz | 146.65 | 151.52 | 154.18 | 139.30 |
| rx_clk[1] | 125.0 MHz | 151.15 | 152.51 | 157.80 | 145.84 |
| rx_clk[2] | 125.0 MHz | 147.78 | 148.96 | 152.16 | 145.62 |
| rx_clk[3] | 125.0 MHz | 142.03 | 148.90 | 145.31 | 143.91 |
| tx_clk | 125.0 MHz | 135.91 | 137.49 | 128.45 | 136.31 |
| mem_clk | 150.0 MHz | 101.90 | 111.76 | 97.63 | 108.67 |
| core_clk | 87.5 MHz | 78.45 | 79.63 | 80.29 | 75.05 |

```
timing: FAIL committed seed misses timing, 0 of 3 other seeds meet it
```

The worst paths of the two failing clocks are given in the following
table.

| Seed | Clock | Path | Delay | Routing |
|---|---|---|---|---|
| 1 | mem_clk | `memory.dq_q` to `memory.flag_named` (read-data decode) | 9.81 ns | 8.70 ns |
| 3 | mem_clk | the same | 10.24 ns | 9.13 ns |
| 1 | core_clk | `engine.seen_tmr` to `resets.g_port[3].control.drive_tmr`, 23 steps | 12.75 ns | 10.55 ns |
| 3 | core_clk | `engine.lock_tmr` to `resets.g_rx[1].rx_source_tmr` | 12.45 ns | 10.26 ns |
| 4 | core_clk | port 0 `link.flush_tmr` to `resets.g_rx[0].rx_source_tmr` | 13.32 ns | 11.13 ns |

The DQ output enable is gone from the mem_clk worst paths. Every seed
now ends in the flags of the read-data decode, which sit far from the
DQ capture registers at the pins, with nine tenths of the path in wire.
A single seed on an intermediate netlist (059614f, before the link
repairs) reached 136.20 MHz on mem_clk with its worst path in the burst
counter of `sram_ctrl`, so the decode placement varies from run to run.
The core_clk paths now end in the port sequencers and in the new reset
source registers, which take the next state of the port and domain
sequencers and so see the flush and lock state of the ports and the
executor across the die.

`flow/crossings.py` on seed 1 lists 2,674 crossings and fails 382, all
reads of the distributed-RAM FIFOs over their bound, as in run F. No
crossing is unsynchronized, and every reset chain is set from a source
register.

```
core     tx       FIFO memory read       324     7.358     7.000  FAIL    g_port[2].link.tx_fifo.fifo.held_syndrome_TRELLIS_FF_Q_5.DI
mem      core     FIFO memory read        58     7.064     5.667  FAIL    memory.event_fifo.fifo.held_syndrome_TRELLIS_FF_Q_7.DI
crossings: FAIL 382 of 2674 crossings
```

`ecppack --compress` packs the configuration of seed 1 into 1,737,032
bytes with no message. The fallback image was not placed again in this
round (it missed mem_clk at 104.85 MHz after run F), so the flash image
was not built.

