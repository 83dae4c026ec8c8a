.. =====================================================================
..  flow.rst   Synthesis, place and route and their checks
.. =====================================================================

=====================================
Implementation flow and its checks
=====================================

1 Design
========

The flow takes ``rtl/*.sv`` to a flash image for the LFE5U-85F-8BG381
with Yosys (``read_slang`` and ``synth_ecp5``), nextpnr-ecp5, ecppack and
ecpmulti. Every stage is a target in ``mk/flow.mk``. A stage writes a stamp
named after a hash of the content of its inputs, its settings and its tool
version, so it reruns whenever one of these changes and never because of a
file date. Outputs go under ``build/`` and nothing built is committed.

The checks are Python scripts in ``flow/`` that read what the tools wrote.
Each prints one line per finding and a closing ``PASS`` or ``FAIL`` line,
and exits 0 on a pass, 1 on a failed check and 2 when it cannot run (a
missing or unreadable input). Only exit 0 counts as a pass.

2 Stages
========

The following table lists the targets in the order of a full run.

====================  ==========================================================  ========================================
Target                Command                                                     Output under ``build/``
====================  ==========================================================  ========================================
``lint``              ``verilator --lint-only -Wall``, waivers in                 none
                      ``flow/lint_waivers.vlt``
``synth``             ``yosys -c flow/synth.tcl``                                 ``synth/fabric_top.json``,
                                                                                  ``fabric_top_flat.v``,
                                                                                  ``utilization.txt``, ``synth.log``
``check-tmr``         ``flow/check_tmr.py``                                       ``synth/check_tmr.txt``
``check-tmr-reads``   ``flow/check_tmr.py --own-voters``                          ``synth/check_tmr_reads.txt``
``check-pins``        ``flow/check_pins.py``                                      ``synth/check_pins.txt``
``check-resets``      ``flow/check_resets.py``                                    ``synth/check_resets.txt``
``depth``             ``flow/logic_depth.py``                                     ``synth/depth.txt``, ``depth.tsv``
``pnr-packonly``      ``nextpnr-ecp5 --pack-only``, ``flow/check_fit.py``, then   ``pnr/packonly/``
                      ``flow/plan_regions.py`` and ``flow/check_regions.py``
``pnr``               ``nextpnr-ecp5 --placer heap`` on the committed seed,       ``pnr/guide1/``, ``pnr/seed1/``
                      after its guide placement without regions
``pnr-seeds``         the same on seeds 1 to 4 (``make -j3``)                     ``pnr/seed1/`` to ``pnr/seed4/``
``timing``            ``flow/timing.py`` on all four seeds                        ``pnr/timing.txt``
``check-regions``     ``flow/check_regions.py``                                   ``pnr/seedN/check_regions.txt``
``crossings``         ``flow/crossings.py``                                       ``pnr/seedN/crossings.tsv``
``pack``              ``ecppack``, ``ecpmulti``, ``flow/check_flash.py``          ``pack/flash.bin``
``placement-png``     ``flow/placement_png.py``                                   ``runs/placement_fabric_top.png``
``ooc UNIT=name``     unit synthesized alone, ``nextpnr-ecp5 --out-of-context``   ``ooc/name/``
``release``           all of the above from a clean checkout                      as above
``mutants``           ``tools/mutate.py run``                                     ``mutants/<id>/``
``flow-selftest``     ``tests/cases/flow_selftest/run.sh``                        ``flow/selftest/``
====================  ==========================================================  ========================================

Place and route runs with ``--85k --package CABGA381 --speed 8
--lpf constraints/fabric.lpf --placer heap --threads 1``, a JSON report
with ``--detailed-timing-report``, and neither ``--timing-allow-fail`` nor
``--lpf-allow-unconstrained``. The static placer was faster than HeAP on
45k LUTs and used less wire, but on the engine with its copy regions it
stayed in strict legalisation for more than 15 minutes, so HeAP is the
default (``FLOW_PLACER``). Each run is limited to three hours
(``FLOW_PNR_LIMIT``). HeAP computes its tries per cell from the square of
the cell count in a 32-bit integer, which overflows on the engine and
leaves 10,000 tries, so region runs lift that limit with
``--placer-heap-cell-placement-timeout 0``.

3 Checks
========

The following table gives each check, what a pass shows, and the planted
bad input on which it is seen to fail (``make flow-selftest``).

=============================  ==============================================  ==========================================
Check                          A pass shows                                    Shown failing on
=============================  ==============================================  ==========================================
``check_tmr.py``               every set has copies c0, c1 and c2, each        the stand-in synthesized without
                               ``state`` (and ``meta``) bit is driven by its   ``--keep-hierarchy``
                               own flip-flop, and the copies hold equal
                               flip-flop counts
``check_tmr.py --own-voters``  in addition, no flip-flop of copy k is fed,     ``tests/cases/flow_tmr_bad/cross_copy.sv``
                               through logic, from a voter of another copy of
                               its own set
``check_pins.py``              every port bit has one ``LOCATE`` on a user     one ``IO_TYPE`` removed, a 3.3 V standard
                               pin and one ``IO_TYPE`` whose voltage is the    in a 2.5 V bank, a ``FREQUENCY`` below its
                               bank VCCIO of ``flow/banks.tsv``, and every     target
                               input clock has its ``FREQUENCY``
``check_resets.py``            the asynchronous set or reset of every reset    ``tests/cases/flow_resets_bad``, with one
                               chain is driven by a flip-flop, a PLL lock or   chain set from a decoded state and one
                               an input pin through wiring, buffers and        from a lock merged with a flip-flop, a
                               inverters only (6.1)                            netlist with no chain, a netlist cut
                                                                               short
``logic_depth.py``             every register-to-register cone of every        12 LUTs planted in front of a flip-flop
                               clock is within the level budget of its clock   of the stand-in, a flip-flop clocked
                               (7.1)                                           through a LUT, a netlist cut in half
``check_fit.py``               every bel type of the packed design is within   a pack report with one LUT more than the
                               the device                                      device
``check_regions.py``           the three regions of every unit are two or      regions planned with no gap, one copy 1
                               more tiles apart, every copy cell is placed     flip-flop moved into region c0
                               inside its region, and the flip-flops of the
                               copies of every set are two or more tiles
                               apart
``crossings.py``               every clock crossing ends on a known            a register sampled in another clock, a
                               synchronizer input and is within its bound      ``tmr_sync`` input delay of 7.5 ns, a
                                                                               Gray count input delay of 7.5 ns, block
                                                                               RAM write data and an asynchronous
                                                                               reset from the wrong clock
                                                                               (``tests/cases/flow_cdc_ram``), a block
                                                                               RAM width the device lacks
``timing.py``                  every clock reaches its target and no hold      a clock below target, a hold violation
                               violation is reported, on the committed seed    line, a report without ``fmax``, only the
                               and on at least one other                       committed seed passing
``check_flash.py``             flight, fallback and jump are at their          images swapped, fallback sector erased
                               addresses and hold the packed configurations
=============================  ==============================================  ==========================================

4 Triplicated sets in synthesis
===============================

``read_slang --keep-hierarchy`` is required. Without it the copies are
inlined before ``synth_ecp5`` sees the ``keep_hierarchy`` attribute of
``tmr_copy``, and ``opt_merge`` folds the three copies into one (60
flip-flops instead of 141 in the stand-in). The ``keep`` on ``state`` alone
does not prevent this. The check walks the hierarchical netlist, names every
set by its ``*_tmr`` scope or its ``*_tmr.c[012].state`` nets, and traces
each bit to the flip-flop that drives it. A flip-flop shared by two copies,
a bit with no flip-flop (constant or merged) or a missing copy fails the
set. With ``--own-voters`` it also follows the inputs of every copy
flip-flop back through LUTs and carry cells, and fails copy k of a set
where that logic reaches a voter of another copy of the same set. Other
sets may feed all three copies from their ``v[0]``, as unit outputs do.

``synth_ecp5`` is run in two parts around its coarse step, which the
script repeats without ``share``. On the full design ``share`` ran for
more than 25 minutes without finishing, and synthesis without it took
about 37 minutes on the shared machine (``runs/flow_synth_full.rst``).

5 Placement regions
===================

The engine is placed twice on each seed. The first placement (the guide)
has no regions and is written to ``pnr/guideN/guide.json``. For the second,
``flow/regions.py`` runs before placement and gives every set three small
regions at the mean guide position of its copy cells, so each copy is held
apart from the other two while the set stays where the placer wanted it.
Sets that must share slices (see the rules below) form one group and share
their regions. The plan is written to ``regions.json`` beside the run.

The three regions of a group stand side by side in x, ``REGION_GAP`` (2)
empty tile columns apart, and each is about a third as wide as it is high,
so the group keeps a square footprint. A region holds its copy at
``REGION_FILL`` (0.75) of its logic cells and flip-flops and is at least as
wide as the carry chains of its copy, which run along x. Larger groups are
drawn first. Each group takes the position within 40 tiles of its guide
position where the copies already promised to every tile it covers stay
within 60 % of the tile (or the fill, where that is higher), and grows in
height while no such position exists. ``FLOW_REGION_ACROSS=xy`` stacks
the regions of every other group in y instead, which on the engine cost
more wire and routed worse (``runs/pnr/regions.md``).

``regions.py`` then binds every copy cell to a bel inside its region, as
near its guide position as the region allows, and fixes it there. A carry
chain is moved as a whole and keeps its shape, and a LUT moves with the
flip-flop that it feeds on ``DI``. A group whose region has no room left
grows by one row above and below, up to 40 times. HeAP then places the
rest of the design around the fixed copies. Left to HeAP, small regions are
never met: it legalises larger clusters first, a LUT and flip-flop pair
cannot displace another pair, and a region that unconstrained pairs have
filled makes it search without end. Every copy cell is also constrained to
its region, which the repair step and the check read.

Without a guide (``pnr-packonly``) every group is drawn at the middle of its
``flow/floorplan.tsv`` area and nothing is bound, which checks the geometry
only. ``REGION_MODE=floorplan`` gives the earlier plan, which the stand-in
design keeps: each ``flow/floorplan.tsv`` area is cut into three stripes
over its whole length, the plan fails when a copy needs more than 70 % of
the logic cells or flip-flops of its stripe, and HeAP places the copies.
On the engine this plan did not route (``runs/pnr/regions.md``).

Four rules come from the placer rather than from the design:

* A LUT that drives a copy flip-flop on ``DI`` is packed into the same
  slice as the root of the pair, so it takes the region of its flip-flop
  (12,619 LUTs on the engine).
* A ``tmr_sync`` fed straight from the voters of its source set packs with
  those voters, so it has to share the regions of that set. In the
  floorplan plan ``regions.py`` moves such a synchronizer set to the unit
  of its source and prints the move, and in the guided plan both sets form
  one group. The synchronized value then travels to its destination in the
  destination clock.
* A voter LUT whose output is taken straight as the next value of another
  set's copy (``d[k]`` from ``v[0]``) is packed with that copy's
  flip-flop. It holds no state, so ``regions.py`` places it in that
  flip-flop's region, and ``check_regions.py`` judges it there. The
  separation of the copies of a set is measured on flip-flops.
* Both nextpnr placers left a few voter LUTs one tile outside their region
  (``runs/flow_demo_regions.rst``). ``flow/region_repair.py`` runs before
  routing and moves such a cell to a free, legal bel inside its region, or
  trades it with another cell there. It never moves a carry cell, and it
  writes the placement to ``placed.json``, because nextpnr writes the
  routed design only when routing ends. ``check_regions.py`` and
  ``placement_png.py`` read either file.

``pnr-packonly`` also fails when the packed design exceeds the device,
because ``nextpnr --pack-only`` finishes without error on a design that
cannot fit.

``check_regions.py`` holds its own limit of two tiles, independent of
``REGION_GAP``, and reads the placement (``NEXTPNR_BEL``) from the routed
JSON or from ``placed.json``.

6 Clock crossings
=================

``crossings.py`` finds crossings from the routed netlist, not from the
timing report, because the report keeps only one launch clock per net. For
every register input it follows the combinational fan-in back to the
launching registers and compares their clocks with the capturing clock.
Clock nets are named by ``flow/clocks.tsv``. The arrival time at the sink
pin is taken from ``detailed_net_timings`` and includes the launch
clock-to-out, the logic and the routing.

A block RAM pin is timed by the port clock that samples or launches it,
which follows from the data widths of the DP16KD. When either width is 36
bits the block is pseudo dual-port, as in ``ebr_512x36``. Port A then
only writes and port B only reads, so the pins are assigned as in the
following table.

==========================  ===========  ==========================
Pins                        36-bit mode  Other widths
==========================  ===========  ==========================
DIA, DIB (write data)       CLKA         CLKA, CLKB by port
DOA, DOB (read data)        CLKB         CLKA, CLKB by port
AD, CE, OCE, WE, CS, RST    by port      by port
==========================  ===========  ==========================

The array itself is a crossing when a port that writes (a data input
driven by other than a constant) and a port that reads (a connected data
output) are on different clocks. It is listed once per block, with no
routed delay. A data width other than 1, 2, 4, 9, 18 or 36, or a pin
that belongs to neither port, stops the check with an error.

The following table gives the accepted crossing classes.

=====================  ==============================================  ==============================
Class                  Sink                                            Bound
=====================  ==============================================  ==============================
tmr_sync meta          ``*_tmr.c[012].meta`` flip-flop                 min(Tlaunch, Tcapture) - 1.0 ns
FIFO memory read       read of a distributed RAM inside a ``fifo``     min(Tlaunch, Tcapture) - 1.0 ns
                       instance, written in the other clock
Gray count meta        ``gray_meta`` flip-flop, first register of a    min(Tlaunch, Tcapture) - 1.0 ns
                       statistics Gray count
FIFO block RAM         array of a block RAM inside a ``fifo``          none, the pointers cross in
                       instance, written in the other clock            ``tmr_sync``
reset synchronizer     asynchronous reset of ``*_tmr.c[012]``          none, the assertion is
                       ``meta`` or ``state``, or of any stage of a     asynchronous
                       chain of two or more registers on one clock
                       and reset whose first stage loads a constant
=====================  ==============================================  ==============================

The bound keeps every bit of a Gray-coded pointer or count within one
period of the faster clock, so a sample never sees two steps in flight, and the
1.0 ns covers the capture setup and the skew between the two global clock
trees, which nextpnr does not analyse. The following table gives the bounds
for the engine's crossings.

=============================  ===========
Crossing                       Bound (ns)
=============================  ===========
rx (125 MHz) and core (87.5)   7.000
tx (125 MHz) and core (87.5)   7.000
mem (150 MHz) and core (87.5)  5.667
=============================  ===========

Any other crossing fails. Inputs fed only from pins or constants are
counted and not judged.

6.1 Reset chain sources
-----------------------

A reset chain asserts its domain reset asynchronously, so any pulse on its
set or reset input resets the domain, however short the pulse is. A
decode of several register bits can pulse while those bits change
together, and neither zero-delay simulation nor static timing shows it.
``check_resets.py`` therefore judges the source of every chain in the
synthesized netlist (``synth/fabric_top.json``), with the hierarchy
flattened.

A reset chain is found by its wiring, as in ``crossings.py``. It is two or
more ``TRELLIS_FF`` stages with ``SRMODE`` ``ASYNC`` on one clock, each
loading the output of the stage before it, the first loading a constant.
On the engine these are the three copies of every ``reset_sync``. The
asynchronous input (``LSR``) of every stage is traced back through the
cells in the following table.

======================================  ==========================================
Cell reached                            Result
======================================  ==========================================
flip-flop or I/O register output        legal source
``EHXPLLL`` ``LOCK``                    legal source
top-level input pin                     legal source
``LUT4`` whose output depends on one    followed to that input (buffer or
input net only                          inverter)
``TRELLIS_IO``, ``DCCA``, ``DELAYF``,   followed to its input
``DELAYG``
any other cell, a ``LUT4`` of two or    failure, with the cell and the registers,
more nets, a constant, an undriven net  locks and pins in its cone
======================================  ==========================================

A function of one signal cannot pulse unless that signal does, which is
why buffers and inverters are passed. A function of two legal sources
fails, so a PLL lock merged with a sequencer output must be registered,
or the merge moved ahead of a flip-flop that is itself set by the lock.
The check lists every chain with its clock, its stage count and its
source, and fails each chain that has a source other than the three legal
ones. It also fails when the netlist holds no reset chain at all.

7 Timing targets
================

The following table gives the clock targets. They are set by ``FREQUENCY``
in ``constraints/fabric.lpf`` for the input clocks and derived by nextpnr
through the PLLs for the others.

=======  ============  ==============
Clock    Target MHz    Out of context
=======  ============  ==============
rx0-3    125.0         167 (MAC)
tx       125.0         167 (MAC)
mem      150.0         200
core     87.5          117
ref      25.0          PLL input only
=======  ============  ==============

Out of context, ``flow/ooc_clocks.py`` gives each clock of a unit its own
target from ``flow/ooc.tsv``, because ``--freq`` alone would give every
clock the same one.

``timing.py`` passes when the committed seed meets every clock and has no
hold violation, and at least one of the three other seeds does the same.
nextpnr prints a hold count only when it is not zero, so the absence of
that line is read as no violation, and a seed also fails when nextpnr did
not finish or exited non-zero. A clock of the table that has registers but
no Fmax in the report fails.

7.1 Logic depth
---------------

``flow/logic_depth.py`` (``make depth``) counts the LUT levels of every
register-to-register cone of the synthesized netlist. It takes about 10 s
on the engine, where a place and route takes 30 minutes per seed and names
one path per clock, so every cone that the clock cannot carry can be listed
and fixed in one round.

Paths start at flip-flop, block RAM, distributed RAM and I/O register
outputs and at input pins. They end at flip-flop ``DI``, ``CE`` and
``LSR``, at RAM and I/O register inputs and at output pins. Every clock pin
is traced through its I/O buffer to a PLL output or a clock input pin and
named by ``flow/clocks.tsv``. A clock taken from logic, a cell type without
a timing role, a combinational loop or an unreadable file stops the script
with exit code 2.

The following table gives the cost of each element, taken from run A seed 1
(``runs/pnr/README.md``). One level is a LUT and the routing hop in front
of it. The hop is the mean of the 96 hops into LUT and carry inputs on the
seven single-clock critical paths of that run.

==================================  ==========  ================================
Element                             Levels      Run A figure
==================================  ==========  ================================
LUT4                                1           0.180 ns + 0.555 ns = 0.735 ns
carry entry at A, B, C or D         1.24        0.355 ns to ``FCO``, one hop
carry through one bit               0.038       0.056 ns per CCU2C
carry out or sum to logic           0.45        0.328 ns ``FCI`` to ``F``
block RAM output                    1.13        1.228 ns clock to output
distributed RAM read data           0.24        one LUT without a hop
==================================  ==========  ================================

A path of n levels between flip-flops takes 0.395 ns clock to output,
n x 0.735 ns and a last hop of 0.118 ns into the flip-flop, so the budget of
a clock of period T is floor((T - 0.513 ns) / 0.735 ns). The following table
gives the budgets.

=======  ===========  ======
Clock    Period (ns)  Levels
=======  ===========  ======
rx0-3    8.000        10
tx       8.000        10
mem      6.667        8
core     11.429       14
=======  ===========  ======

The script prints the deepest cone groups of each clock, grouped by start
and end register set with the copy suffix and every index removed, each with
its depth, the number of its end points over the budget and one full path.
Groups within 5 levels of the budget, or of the deepest cone where that is
lower, are ranked (``--window``).
Paths between two clocks or to and from pins are listed apart and not
judged, because their bounds belong to ``crossings.py`` and to the interface
budgets. The script exits 1 when any end point is over its budget or a clock
with registers has no register-to-register path.

With ``--against`` and the ``report.json`` of a routed run, it finds the
start and end set of each single-clock critical path among the ranked
groups, and gives the Spearman rank correlation of end point depth against
routed arrival per clock. On run A the critical path of every clock ends in
the deepest end set of that clock (``runs/full/depth.md``).

8 Flash layout
==============

The flash is assumed to be 128 Mbit. ``ecpmulti`` writes the images and a
jump command at the top of the flash, which the device follows when the
flight image fails to load. The following table gives the layout and the
next boot address written into each image.

==============  ==========  =================  ===============================
Slot            Address     Next boot address  Reached by
==============  ==========  =================  ===============================
flight          0x000000    0x200000           power-up
fallback        0x200000    0x400000           keyed reload or PROGRAMN, and
                                               the jump when flight is corrupt
fallback copy   0x400000    0x000000           reload from the fallback
jump            0xFFFF00    0x200000           failed load of the flight image
==============  ==========  =================  ===============================

The fallback appears twice because ``ecpmulti`` takes the golden image in
addition to at least two chained images. A reload from the fallback copy
returns to the flight image. ``ecpmulti`` rewrites the images without
compression, so each slot holds about 1.93 MB. ``check_flash.py`` unpacks
every slot with ``ecpunpack`` and compares it with the unpacked output of
``ecppack``, the next boot address apart.

9 CI and planted faults
=======================

``.ci/run`` installs the Debian packages, checks that the installed tools
and the Trellis database are present, and runs ``make test``. In CI,
``pnr-packonly`` stands in for place and route: it packs the whole design
against the pin constraints and plans and checks the regions. A bitstream
cannot be packed from an unplaced design, so the bitstream and flash steps
are exercised in CI on the stand-in design (``make flow-selftest``), which
is placed and routed in full.

``tools/mutate.py draw`` adds rows to ``tests/mutations.tsv``. Each row
names a file, a line (with its text, so that the line is found again after
edits above it), an operator and the check expected to fail. The operators
are ``negate_condition``, ``swap_equality``, ``swap_and_or``,
``off_by_one``, ``drop_keep``, ``drop_line`` and ``lower_frequency``.
``make mutants`` copies the tree to ``build/mutants/<id>/``, applies the
row, synthesizes it and runs the check. A row is caught when synthesis
succeeds and the check fails. A mutant that does not build or whose line is
gone is reported, and the row is then taken out of the table by hand. A
fault shown to be equivalent stays in the table with status
``equivalent`` and another row is drawn.

10 Limitations
==============

* Hold is judged from the nextpnr log only, since the JSON report carries
  no hold figures.
* The crossing bound uses the arrival at the sink pin for the worst launch
  of that pin, which is pessimistic where several clocks reach one pin.
* The global clock insertion delays are not analysed by nextpnr. The 1.0 ns
  margin in the crossing bound is an allowance, not a computed figure.
* A RAM written and read on two clocks is accepted by the name of its
  ``fifo`` instance. That its Gray pointers guard every read is not
  checked.
* The region plan is checked in CI from the packed design, without a
  guide. Region containment on the engine is checked only after a full
  place and route. The stand-in design is placed and checked with both
  plans.
* Logic depth does not see distance or fan-out. A path of few levels
  between far units, such as the tx critical path of run A (7 levels, 78 %
  routing), ranks below deeper cones that route short.
