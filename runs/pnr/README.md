# Whole-engine place and route

## Runs

The netlist is the synthesis of commit 80c4a7c (71,129 LUT4
equivalents, `runs/full/README.md`), placed and routed on the
LFE5U-85F-8BG381 with `constraints/fabric.lpf` by nextpnr-ecp5 0.11.1
(`--85k --package CABGA381 --speed 8 --placer heap --threads 1`, JSON
report with `--detailed-timing-report`, no allow-fail or
allow-unconstrained option).

The runs are given in the following table.

| Run | Regions | Seeds | Result |
|---|---|---|---|
| A | none (no `--pre-place`) | 1, 2, 3, 4 | routed, timing missed on every seed |
| B | compact stripes per unit at 0.3 to 0.7 fill (28e1448) | 1, 2, 3, 4 | HeAP gave up legalising a copy cell in every seed |
| C | three wide areas, full-length stripes (6a2c4a9) | 1, 2, 3, 4 | placed; routing stopped after 45 minutes without converging |
| D | three small regions per set where a placement without regions put it, copies bound inside (b6383b1 netlist) | 1 | placed, region check passes; router1 stopped after 75 minutes with 73,483 arcs left, router2 stalled near 36,000 overused wires (`regions.md`) |
| E | none (`FLOW_REGIONS=0`, 91f492e netlist) | 1, 2, 3, 4 | routed; rx and tx met, mem_clk 106.4 to 116.8 MHz, core_clk 55.7 to 62.6 MHz (`timing.md`) |
| F | none (`FLOW_REGIONS=0`, 92673e6 netlist) | 1, 2, 3, 4 | routed; rx and tx met, mem_clk 96.9 to 101.1 MHz, core_clk 71.1 to 80.2 MHz, bitstream packs (`timing.md`) |
| G | none (`FLOW_REGIONS=0`, 70794f9 netlist) | 1, 2, 3, 4 | routed; rx and tx met, mem_clk 97.6 to 111.8 MHz, core_clk 75.1 to 80.3 MHz, bitstream packs (`timing.md`) |

Run A places the engine without the copy regions, to see the timing of
the design itself apart from the region plan. Runs B and C use the
region plan of `flow/regions.py` with `flow/region_repair.py` before
routing. Run D and the plans tried before it are described in
`regions.md`, and runs E and F, the timing rounds after the timing
passes, and run G, after the repairs of the receive engine, in
`timing.md`. The sections below describe run A.

## Utilization

The following table gives the resources of run A.

| Resource | Used | Device | Use |
|---|---|---|---|
| Logic cells (TRELLIS_COMB) | 73,977 | 83,640 | 88.4 % |
| Flip-flops (TRELLIS_FF) | 28,949 | 83,640 | 34.6 % |
| Block RAM (DP16KD) | 137 | 208 | 65.9 % |
| Distributed RAM (TRELLIS_RAMW) | 238 | 10,455 | 2.3 % |
| I/O (TRELLIS_IO) | 165 | 365 | 45.2 % |
| PLL (EHXPLLL) | 2 | 4 | 50.0 % |
| Global clocks (DCCA) | 7 | 56 | 12.5 % |

## Timing

The following table gives Fmax per clock of run A on its four seeds
(`flow/timing.py`). No hold violation was reported on any seed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk[0] | 125.0 MHz | 101.98 | 93.95 | 97.08 | 94.36 |
| rx_clk[1] | 125.0 MHz | 97.92 | 99.84 | 103.59 | 96.89 |
| rx_clk[2] | 125.0 MHz | 100.36 | 97.79 | 98.69 | 95.79 |
| rx_clk[3] | 125.0 MHz | 100.50 | 103.09 | 96.38 | 99.22 |
| tx_clk | 125.0 MHz | 133.14 | 136.54 | 136.13 | 129.79 |
| mem_clk | 150.0 MHz | 97.89 | 105.44 | 110.36 | 108.77 |
| core_clk | 87.5 MHz | 55.53 | 54.37 | 53.58 | 51.55 |

```
timing: FAIL committed seed misses timing, 0 of 3 other seeds meet it
```

The worst path of each clock on seed 1 is given in the following table.

| Clock | Path | Delay | Logic / routing |
|---|---|---|---|
| core_clk | port 2 `transmitter.window_tmr.c2` to `engine.pick_tmr.c0` | 18.01 ns | 4.98 / 13.03 ns |
| mem_clk | `memory.mark_tmr.c1` to `engine.read_data_fifo.wr_side_tmr.c2` | 10.22 ns | 2.38 / 7.84 ns |
| rx_clk[1] | port 1 `receive_mac.crc_left_tmr.c0` to `rx_fifo.wr_side_tmr.c2` | 10.21 ns | 3.10 / 7.12 ns |
| tx_clk | port 2 `transmit_mac.off_tmr.c0` to `tx_fifo.fifo.rd_shadow_tmr.c0` | 7.51 ns | 1.65 / 5.86 ns |

## Cause

Routing takes two thirds of every worst path. The core_clk path runs from
a port on the right edge through the executor's pick logic in the middle
of the die, and at 88 % of the logic cells HeAP spreads each unit wide.
The rx_clk paths end in the rx FIFO write pointer, whose short adder is
mapped to LUTs since commit 65ea44b (adders of up to 8 bits in LUTs,
to fit), so its carry runs through eight LUT levels.

## Copy regions

Run B gave each unit of the first floorplan its own three compact
stripes. HeAP stopped in every seed with lines such as

```
ERROR: Unable to find legal placement for cell 'resets.g_port[0].control.port_tmr.c0.v_LUT4_Z_17' of type 'TRELLIS_COMB' after 268266705 attempts
ERROR: Unable to find legal placement for cell 'g_port[2].link.rx_fifo.g_frame.wr_frame_tmr.d_LUT4_Z_15' of type 'TRELLIS_COMB' after 268266705 attempts
```

The second kind is the LUT that drives a copy flip-flop on DI, which the
packer makes the root of the pair, so `regions.py` now gives it its
flip-flop's region (12,553 LUTs). The first kind stayed, because
unconstrained logic had spread into the stripes first. The static
placer stayed in strict legalisation for more than 15 minutes on the
same plan and was stopped.

Run C uses three wide areas, each cut into three stripes over its whole
length (left ports, right ports, the rest in the middle), filled to 21 to
46 % by their copy cells. HeAP placed every seed, but left cells outside
their regions, and `region_repair.py` moved most of them back:

```
region_repair.py: moved 5304 cells into their regions, 252 could not be moved
region_repair.py: moved 5467 cells into their regions, 155 could not be moved
region_repair.py: moved 4845 cells into their regions, 441 could not be moved
region_repair.py: moved 4929 cells into their regions, 563 could not be moved
```

So the region check would fail on every seed. The placement also has
about 60 % more wire than run A (833,000 against 525,000 after detailed
placement), and router1 still had about 270,000 overused wires after 45
minutes and 85,000 to 100,000 routed arcs on seeds 1 and 2, where run A
was down to 53,000 at 339,000. Seeds 3 and 4 were stopped earlier to
free the machine.

## Crossings and bitstream

`flow/crossings.py` on run A seed 1 fails 7,003 of 9,844 crossings.
Two kinds make up nearly all of them. The DELAYF controls of the SRAM DQ
pins (LOADN, MOVE, DIRECTION) come from core_clk configuration
registers straight into mem_clk I/O logic, 1,080 crossings with no
synchronizer. The rx FIFO block RAMs built from 1024 x 18 blocks carry
write data on DIB as well as DIA, which the checker takes as the core
side of the RAM, so each rx_clk write bit is reported as an
unsynchronized crossing into core_clk; these are false reports of the
checker, not of the design.

The routed run A reloaded into nextpnr (`--no-pack --no-place
--no-route --textcfg`) gives a configuration, but `ecppack` stops on it:

```
terminate called after throwing an instance of 'std::runtime_error'
  what():  no word named 'IOLOGICA.DELAY.DEL_VALUE'
```

The tile is MIB_R95C18:SPICB0, the bank 8 pin T3 that carries
`sram_dq[71]`. nextpnr places the DQ input register and DELAYF in its
I/O logic, but the Trellis database has no I/O logic words for that
tile. The 3.3 V banks have no free pin, so that bit has to be captured
in the fabric.

## Not run

The region check and the placement picture of a region-constrained run
(runs C had not written their placement; `region_repair.py` now keeps it
in `placed.json`), hold and timing of runs B and C, the flash image, and
the check that every DELAYF and I/O register sits on a pin whose tile
can hold it.
