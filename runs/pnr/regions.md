# Copy regions that route

## Cause

Run C of `README.md` (three wide areas, each cut into three full-length
stripes) placed the engine but did not route. The half-perimeter of every
net was summed per class on the seed 3 placement of the 3b09eee netlist,
as HeAP left it and after `region_repair.py` had moved its strays. The
placement of the b6383b1 netlist without regions (the guide below) is
given for comparison. The following table gives the mean per net in tiles
and the total.

| Net class | No regions | Stripes, HeAP | Stripes, repaired |
|---|---|---|---|
| copy to the voters of the other copies | 2.45 | 17.1 | 37.8 |
| copy or voter to unconstrained logic | 8.1 | 11.7 | 16.0 |
| unconstrained logic only | 4.5 | 5.7 | 5.7 |
| total, all nets | 491,378 | 807,834 | 1,152,524 |

The extra wire is in the voters. HeAP spreads every stripe on its own, so
the three copies of a set land at different heights of their 92-tile
stripes. HeAP also left 5,648 copy cells outside their stripes, and the
repair moved them by 21 tiles on average (median 15, up to 105) to the
nearest free bel of the stripe, which doubled the voter spans again. The
router then found no way through:

```
Info:     iter=1 wires=1314378 overused=146837 overuse=193785 archfail=NA
Info:     iter=2 wires=1418915 overused=131502 overuse=154563 archfail=NA
```

## Fix

Each set now gets its own three regions where a first placement without
regions (the guide) put it, two tiles apart in x and sized to its copies
at a fill of 0.6 (`doc/flow.rst`, section 5). `regions.py` binds every
copy cell inside its region, near its guide position, and fixes it, and
HeAP places the rest of the design around the copies.

## Plans tried

All runs are nextpnr-ecp5 0.11.1, HeAP, seed 1, `--threads 1`, on the
netlist of b6383b1 (77,161 logic cells, 92 %), unless stated. The placed
wirelength is the figure that nextpnr or `region_repair.py` printed after
placement, and the remaining arcs are those that router1 still had to
route after the given number of its iterations.

| Plan | Placed wirelength | Voter input span | Arcs left at 50,000 | at 100,000 | at 150,000 |
|---|---|---|---|---|---|
| run A, no regions (80c4a7c) | 523,658 | 2.43 | 249,964 | 215,528 | 179,920 |
| guide, no regions | 494,744 | 2.45 | not routed | | |
| stripes, run C (3b09eee, seed 3) | 810,855, 1,152,524 after the repair | 37.8 | not converged in 45 minutes | | |
| per set, placed by HeAP | none | | HeAP gave up, then searched without end | | |
| per set after a free placement, moved by the repair (80c4a7c) | 1,029,884 to 1,157,660 | 13.9 | 2,545 to 3,361 cells stuck | | |
| per set, pinned, fill 0.45 | 800,034 | 10.3 | 259,048 | 234,988 | 210,997 |
| per set, pinned, fill 0.6 | 733,005 | 9.9 | 253,190 | 221,912 | 195,616 |
| per set, pinned, fill 0.75 | 715,731 | 9.7 | 252,613 | 219,090 | 193,361 at 141,000 |
| per set, pinned, fill 0.6, every other group stacked in y | 799,164 | 9.8 | 256,154 | 228,303 | stopped |

With the regions handed to HeAP, the first try stopped at once,

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_1402$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts
```

because HeAP squares the cell count in a 32-bit integer and is left with
10,000 tries per cell. With `--placer-heap-cell-placement-timeout 0` it
did not finish its first legalisation in 15 minutes. Two causes were
found. Regions narrower than the carry chains of their copy can never
hold them, so a region is now at least as wide as the carry of its copy.
And HeAP legalises larger clusters first, while a LUT and flip-flop pair
cannot displace another pair, so a small region that unconstrained pairs
had filled was never met. The second cause is the reason the copies are
now bound before HeAP runs. A run at fill 0.75 that left one flip-flop
unbound (its group had reached the limit of eight added rows) hung in the
same way, so a group may now grow by 40 rows.

Moving the copies only after a free placement avoids the placer, but the
repair must then trade cells one by one against control sets and LUT
pairs. On run A it doubled the wirelength, left thousands of cells
outside their regions and moved 207 carry cells apart from their chains,
which is now refused.

## Result

The committed plan (fill 0.6, `make pnr`) places the engine with every
copy in its own region, and the region check passes on the placement:

```
regions.py: 43723 cells pinned inside their regions, 24 groups grown, 0 movement units left to the placer
region_repair.py: wirelength 733005 before the repair, 733005 after, 0 groups grown
check_regions: PASS 343 units, 399 sets, regions at least 2 tiles apart, 30549 placed copy cells inside their regions
```

It does not route in the time. Router1 gains on the arcs more slowly than
on run A at every stage and slows down as it goes. Run A had 257 arcs
left after 450,000 iterations and finished in 889 s:

```
Info:     400000 |   107132     291897 |  392   603 |    116269|       5.17    2095.00|
Info:     500000 |   145024     353599 |  430   569 |     97368|      15.75    2960.41|
Info:     600000 |   185768     412133 |  472   526 |     76869|      13.94    4133.01|
Info:     616000 |   192448     421330 |  457   533 |     73493|      22.28    4390.28|
```

Router2 on the same placement (same command with `--router router2
--router2-heatmap`) starts from fewer overused wires than on the stripes
(124,541 against 146,837 at iteration 1, 83,094 against 131,502 at
iteration 2) but stops gaining after iteration 7:

```
Info:     iter=1 wires=1261414 overused=124541 overuse=153629 archfail=NA
Info:     iter=5 wires=1374389 overused=40893 overuse=42003 archfail=NA
Info:     iter=7 wires=1400361 overused=36304 overuse=37133 archfail=NA
Info:     iter=9 wires=1423792 overused=38303 overuse=39194 archfail=NA
```

At iteration 1 the long horizontal wires (H06) are overused by two or more
about twice as often as the vertical ones (16,572 against 7,552 wires).

The limit is the wire that the regions add at 92 % of the logic cells.
The voter inputs are four times as long as without regions, and the nets
from copy cells to the unconstrained logic span 11.5 tiles instead of 8.1.
Most of the extra wire runs in x, where the sum of the net widths grew by
70 % against 27 % in y, and the row band from y = 16 to 23 carries more
than twice the horizontal demand of the guide. Stacking every other group
in y did not relieve it (x 410,227, y 386,448) and cost more wire in all.
Fill 0.75 gave the least wire and routed a little ahead of fill 0.6.
The flow now uses fill 0.75, because at fill 0.6 the copies of the
larger netlist of 92673e6 do not fit the device (`regions.py: copies of
['TRELLIS_COMB', 'TRELLIS_FF'] do not fit the device at fill 0.6`); run D
was made at 0.6.

The placement estimate of nextpnr shows what the regions cost in timing.
The following table gives the estimate after placement, before routing.

| Clock | Target | Guide, no regions | Regions, fill 0.6 |
|---|---|---|---|
| rx_clk[0] | 125.0 MHz | 111.42 | 94.96 |
| rx_clk[1] | 125.0 MHz | 96.71 | 93.01 |
| rx_clk[2] | 125.0 MHz | 100.54 | 88.74 |
| rx_clk[3] | 125.0 MHz | 108.89 | 83.35 |
| tx_clk | 125.0 MHz | 120.38 | 82.34 |
| mem_clk | 150.0 MHz | 90.67 | 67.24 |
| core_clk | 87.5 MHz | 44.17 | 32.94 |

## Not run

Router1 on the committed plan was stopped after 4,482 s with 73,483 arcs
left, when a batch of 1,000 arcs took 48 s, and router2 after iteration
10 (40,260 overused wires). No region run was routed, so `flow/timing.py`,
hold, the crossing check and the bitstream of a region run are missing,
and the placement picture (`runs/placement/`) is drawn from `placed.json`.
Seeds 2 to 4 were not placed. The net sums and the row and column demand
of this record were made by a scratch script over the placed JSON and the
netlist, which is not part of the flow.

## Netlist of 70794f9

The region run was repeated on the netlist of run G (`make pnr
FLOW_PNR_LIMIT=100m`, seed 1, fill 0.75, 80,740 logic cells or 96.5 %).
The guide placement took 15 minutes. `regions.py` then drew and filled
every region:

```
regions.py: 372 of 372 groups drawn where the guide placed them
regions.py: 45513 cells pinned inside their regions, 71 groups grown, 0 movement units left to the placer
regions.py: 44917 copy cells of 435 sets in 1116 regions, gap 2 tiles
```

HeAP placed the rest for three iterations and then wrote nothing more
for 67 minutes, after which the run was stopped, so no placement was
written and `check_regions` could not be run on it. The last lines of
the log were

```
Info:     at iteration #2, type ALL: wirelen solved = 460246, spread = 870474, legal = 1077725; time = 10.62s
Info:     at iteration #3, type ALL: wirelen solved = 471099, spread = 810883, legal = 1023866; time = 10.17s
```

The region plan itself passes `check_regions` in `pnr-packonly`
(372 units, 435 sets, regions at least 2 tiles apart). The netlist has
3,579 more logic cells than the b6383b1 netlist of run D (77,161), and
with the copies pinned the legaliser of HeAP finds no room, as on the
runs of the plans tried above that hung.

