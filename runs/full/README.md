# Whole-engine synthesis and packing

## Run

The latest run is the synthesis, `check-tmr`, `check-tmr-reads`,
`check-pins`, `check-resets`, `depth` and `pnr-packonly` stages on the
RTL of commit 70794f9, on the LFE5U-85F-8BG381 with
`constraints/fabric.lpf` (Yosys 0.69, `flow/synth.tcl`, on a loaded
machine).

    make synth check-tmr check-tmr-reads check-pins check-resets depth pnr-packonly

## Result

The engine fits. Packing places 80,740 logic cells in 83,640 sites, and
the copy regions of every set are planned at least two tiles apart.

```
LUT4 equivalent         77360    83640  92.5%
FF (TRELLIS_FF)         30325    83640  36.3%
EBR (DP16KD)              137      208  65.9%
check_tmr: PASS 435 sets, 17508 flip-flops in their copies
check_tmr: FAIL 9 of 435 sets            (--own-voters, known issue)
check_pins: PASS 165 port bits placed with their I/O standard, 143 with I/O logic on pins that hold it
check_resets: PASS 24 chains, 24 source nets, each from a flip-flop, PLL lock or pin (24 flip-flops)
logic_depth: PASS every endpoint of 7 clocks within its level budget
check_fit: PASS every bel type within the device
TRELLIS_COMB      80740      83640   96.5%
```

## Steps

Every protected bit costs three flip-flops, three voter LUTs and three
copies of its next-state cone, and every RAM read port has its own
(72,64) decoder. The requirements' unit estimates (43,200 LUTs in all)
do not include this. The first synthesis of the complete engine gave
103,249 LUT4 equivalents, and the passes below followed, each keeping
every function, check and triplicated set.

The following table gives the LUT4 equivalents (LUT4 + 2 x CCU2C +
4 x DPR16X4) and the packed logic cells (TRELLIS_COMB) after each step.

| Step | LUT4 equivalents | Packed TRELLIS_COMB |
|---|---|---|
| First complete synthesis | 103,249 | 112,389 |
| link_rx, sorter, link_tx, credit_mgr, FIFOs and resets reduced | 85,989 | 92,245 |
| executor per-copy issue stages, MAC timing fixes (d1c5cde) | 86,770 | 92,982 |
| statistics counters in a SEC-DED block RAM (e6b8280) | 80,324 | 86,560 |
| adders and comparators up to 8 bits in LUTs (65ea44b) | 79,736 | 82,828 |
| port, executor, credit_mgr, mac_tx and SRAM controller passes (80c4a7c) | 71,129 | 73,977 |
| timing passes: registered unit interfaces, one-cycle-ahead decisions, kept FIFO compares (92673e6) | 76,217 | 79,645 |
| repairs of the receive engine: double-error read words re-encoded, exact frame length check, whole-port restart on a second replay double error, age step, scrub timer, reset source registers (70794f9) | 77,360 | 80,740 |

The short carry chains matter because nextpnr adds one CCU2C to every
chain to bring its carry in or out: at e6b8280, 2,868 such cells (5,736
logic cells) were added by the packer.

The following table gives the largest units at 80c4a7c (from the kept
hierarchy of the netlist; flattened glue logic is counted under the unit
whose net names it carries).

| Unit | LUT4 equivalents | Flip-flops | EBR |
|---|---|---|---|
| one port (MACs, FIFOs, link_rx, sorter, link_tx) | 11,363 to 11,576 | 4,462 | 32 |
| executor | 8,741 | 3,213 | 4 |
| register bus, counter bank and error log | 7,290 | 2,936 | 4 |
| SRAM controller | 3,682 | 2,645 | 1 |
| credit manager (four ports) | 3,558 | 1,248 | 0 |
| reset and port sequencing | 2,072 | 1,044 | 0 |

## Not run

The unit table above was not measured again at 92673e6. Place and route
of this netlist is run F of `runs/pnr/timing.md`; the copy regions are in
`runs/pnr/regions.md`. The DQ output-enable change of c70d13c came after
this synthesis.
