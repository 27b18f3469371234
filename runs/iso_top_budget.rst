Top hold cells, cell count and power for release 1.1
====================================================

Release 1.0 signed off with 59,597 placed cells at the top, of which 10,781
were hold cells and about 15,600 were buffers of placement and repair. This
record follows the top's layout from there to release 1.1 (commit aa43e3b,
the layout of candidate G7 below). The RTL, the tile and the constraints
did not change.

``scripts/top_budget.py`` makes the tables (``make iso_top-budget``, and
``make iso_top-budget-signoff`` for the sign-off's power by the same
groups). It runs ``scripts/top_budget.tcl`` on a stage's database, which
groups each hold cell (an instance that hold repair named ``hold``) by the
end of its chain and the start behind it, and each instance by power group.
Power is at TT on the workload's activity as the sign-off's activity run
wrote it for release 1.0, matched to pins by name, so it is an estimate and
the same activity for every candidate. Pins that it does not name (cells that
a layout added) take what the timer carries through from their inputs. The
generated tables are in ``runs/iso_top_budget_table.rst``. The script fails
on a missing file (``/nonexistent/activity.tcl is missing``), on an unparsed
line of the layout tool's figures (``unparsed line: bogus line here``) and
on a power report with instances that the layout lacks (``18653 instances
of the power report are not in the layout``); each was seen once.

Release 1.0, measured
---------------------

======================  ===========  ==========  =========
Hold cells              Clock tree   Global      Final
                        stage        route
======================  ===========  ==========  =========
Particle ingest         2,571        2,783       2,783
Candidate port          153          199         199
Memory inputs           644          1,378       1,390
Register port           0            0           36
Scan paths in shift     2,159        4,327       5,045
Tile outputs            0            960         962
Other                   34           343         366
Total                   5,561        9,990       10,781
======================  ===========  ==========  =========

The sign-off's power of each instance, summed by group, gave the top's own
27.84 mW: clock tree 4.95, registers 12.38, hold cells 2.50 and other logic
8.02 mW. Of the other logic, 11,800 buffers that timing-driven placement
kept took 4.80 mW. The tie cells of the memories' unused write bits were
already one tie cell at each memory pin in 1.0 (866 cells, none with a
buffer behind it in the final DEF). The 866 buffers that
``runs/iso_top_count.rst`` names belong to the first placement.

Causes and fixes
----------------

**Scan paths.** The chains were stitched by location before the clock tree,
so a link often joined two leaves of the tree, or two of the candidate
buffer's 41 gated subtrees. At the clock tree stage of 1.0 a typical link
at FF launched at 263.0 ps and captured at 309.2 ps, behind another gate,
and the common path gave back only 15.9 ps. After the tree,
``flow/top/scan_order.tcl`` now orders each chain's flops by the clock net at
their clock pins, each net's flops in their old order from where the first
of them stood. Chain lengths stay, and only scan inputs move. Scan-path hold
cells fell from 5,045 to 276. The first version also moved the pin after a
chain's last flop, which in one chain sat behind a buffer that drove
functional loads too. The sign-off's workload on candidate E's netlist
caught it (``region 0 beat 1: candidate 2 sum 382 ratio 255, candidate 3
sum 424 ratio 7``). The last flop now stays last, and the chain flush and
the workload pass.

**Memory inputs.** Each memory input needs 50 ps of hold (typical view,
10% derate), and 1.0 clocked the memories from the branch of the nearest
register leaf, about 15 ps after the registers that write them. The
memory's clock buffer now hangs from the first net up that branch that the
clock reaches 60 ps (at SS) before the leaf's input
(``MEMORY_CLOCK_LEAD``). At sign-off the memories take their clock 82 ps
before the registers' mean at SS. Their inputs meet hold by arrival: the
worst memory input has +27.6 ps at FF with 11 hold cells, against +21.6 ps
with 1,390 in 1.0. The read path gains what the write path gives up:

===============================  ===========  ===========
Worst slack, final database      1.0          1.1
===============================  ===========  ===========
Read, memory to read register    +454.7 ps    +530.7 ps
Write, into the memory at SS     +169.5 ps    +213.8 ps
Memory input hold at FF          +21.6 ps     +27.6 ps
===============================  ===========  ===========

The write path's slack rose as well, although the memories take their
clock earlier, because in the new placement its data reach the memories
sooner: 938.6 ps on the worst path, against 1,061.1 ps in 1.0.

**Particle ingest and candidate port.** Their budgets count from the
registers' mean clock arrival, through a reference register whose clock
path shares only the root with the capturing register's. At SS the
reference arrives early-derated and the capture late-derated, 5% each on
about 470 ps of tree. One candidate path before hold repair::

    0.0  436.0   input external delay (reference register, early)
   36.6  478.4 v input13337/Y (BUFx2_ASAP7_75t_R)
    0.8  517.7 ^ u_part_ingest.write_data[179]$_DFF_P_/CLK (late)
         -52.8   slack (VIOLATED)

Meeting that by arrival would put the ingest registers about 40 ps ahead
of the mean, just inside the sign-off's port skew bar of 44.6 ps. But they
are the sinks farthest from the clock port, so the tree can lead them only
by delaying the rest: asked for 20 ps of lead (candidate B), the tree
builder put every other register about 60 ps later, and the hold cells at
global route rose from 5,629 to 6,818. The group keeps its padding, and it is now made of
delay cells (``HB1xp67`` to ``HB4xp67``, which the flow's list of barred
narrow cells had left out of reach), one of which pads as much as two to
four buffers: 2,982 cells in 1.0, 1,331 in 1.1. This group is the largest
that remains.

**Tile outputs and the rest.** Before global route's hold repair in
candidate C, the paths from the tiles' row sums had +5 to +20 ps at FF
against a margin of 10 ps, and two of them, at +8.6 and +18.9 ps, came out
with three and two delay cells. The layout tool's hold repair also pads
ends that meet the margin, to keep slack in hand: in 1.0 it found 169 ends
under 0 ps at global route and added 3,064 cells. The top's hold repair now
pads only the ends under the margin (``top_hooks.tcl``), at the clock tree
stage and at global route with 10 ps, in the shift mode with 5 ps, and on
the routed wires with 12 ps. Tile outputs fell from 962 to 114 cells.

**Placement and repair buffers.** Timing-driven placement kept the buffers
that it added on the way: 11,800 in 1.0. It now keeps none, and repair
buffers once the places are final. The layout tool also buffers nets into
or over the tiles for sharper edges against crosstalk (8,602
nets at global route in candidate G4), which no limit asks for and which the
sign-off does not analyse. ``top_hooks.tcl`` turns these cures off. The
scan enable then lost the buffers that had kept its edges sharp by chance,
and because it is held by case analysis no step read its slew: candidate
G5 had 51 scan enable pins at up to 342 ps against 320 ps. Repair now takes
the case off the scan enable while it runs, caps the fanout at 32 and keeps
10% of each slew limit in hand.

**Clock tree.** The tree reaches the registers at 431 ps (sign-off
figure), against 437 ps in 1.0. A tree of BUFx16f and BUFx24 buffers
(candidate G8) reached them 33 ps sooner and saved 208 hold cells, but its
clock power was 0.62 mW higher (estimate), so it was not taken. The density
of placement went from 0.5 to 0.65, which left 20 ps more setup slack.

Candidates
----------

Each candidate was built from placement or the clock tree stage through
the final database. Cells are placed cells without taps, end caps and fill,
and setup is the flow's own final figure.

========  ============================================  ==========  ======  ===========  ===================================
Run       Change                                        Hold cells  Cells   Setup, flow  Sign-off checks run
========  ============================================  ==========  ======  ===========  ===================================
1.0       release                                       10,781      59,597  +45.1        release: setup +44.5, own 27.84 mW
A         chains by clock net, memory clock lead 60 ps  5,629       55,109  +50.5        none
B         A, 20 ps lead asked for the input registers   6,818       56,620  +21.2        none; global route figures; dropped
C         A, delay cells for hold                       3,861       54,026  +28.6        none; global route figures
D         C, padding only ends under the margin         1,600       51,119  +51.1        none; has the scan fault
E         D, no placement buffers kept                  2,153       50,092  +45.7        power: workload failed (scan fault)
E2        E, scan fault fixed                           2,145       50,324  +47.4        slack, power: pass, own 25.98 mW
F         E2, no hold repair at the tree                1,870       50,063  +30.0        none; dropped
G1        E2, density 0.65                              1,714       49,157  +67.7        slew: 42 scan enable pins at 360 ps
G2        E2, density 0.8                               --          49,340  +24.4        none; dropped
G3        G1, fanout cap 32                             --          48,579  +44.6        none
G4        G3, setup aim 55 ps on routed wires           1,649       49,446  +56.6        slack, slew, power: pass, 25.96 mW
G5        G4, noise cures off                           1,643       38,317  +67.1        slew: 51 scan enable pins at 342 ps
G6        G5, 10% slew margin                           --          37,699  +71.5        slew: 35 scan enable pins at 389 ps
G7 (1.1)  G6, scan enable case off during repair        1,958       38,637  +70.3        all run: pass, own 23.70 mW
G8        G7, BUFx16f and BUFx24 in the tree            1,750       38,537  +56.6        none; not taken
========  ============================================  ==========  ======  ===========  ===================================

A dash is a figure that was not measured. Candidate F shows why hold repair
stays at the tree: with all of it at global route, the final setup slack
fell to +30.0 ps, 17 ps under E2's, on a divider path. The flow's final setup slack varied by about
20 ps from candidate to candidate on the reduction and divider paths, so the
routed repair aims at 55 ps.

Before and after
----------------

Sign-off figures of release 1.0 and of the layout of 1.1 (``signoff run
--only placement,routing,power,slack,clocks,electrical,ir`` on aa43e3b's
layout). Power groups are the sign-off's instance power summed by
``make iso_top-budget-signoff``. Power and IR drop are estimates on the
SRAM's typical view.

================================  ===========  ===========
Figure                            1.0          1.1
================================  ===========  ===========
Hold cells                        10,781       1,958
  particle ingest                 2,783        1,215
  candidate port                  199          116
  memory inputs                   1,390        11
  register port                   36           16
  scan paths in shift             5,045        276
  tile outputs                    962          114
  other                           366          210
Placed cells                      59,597       38,637
Cell area                         8,346 um2    6,464 um2
Top's own power                   27.84 mW     23.70 mW
  clock tree                      4.95 mW      4.93 mW
  registers                       12.38 mW     12.80 mW
  hold cells                      2.50 mW      0.36 mW
  other logic                     8.02 mW      5.62 mW
Tiles and memories                117.46 mW    117.45 mW
Total power                       145.30 mW    141.15 mW
Clock latency                     437 ps       431 ps
Clock skew                        46.0 ps      22.6 ps
Port skew                         16.3 ps      11.9 ps
Setup at SS, func                 +44.5 ps     +78.1 ps
Hold at FF                        +12.6 ps     +10.5 ps
Hold at SS                        +38.6 ps     +33.2 ps
Setup at SS, shift                +302.2 ps    +363.0 ps
IR drop, worst supply             1.43%        1.18%
SLVT share (flow's count)         6.1%         3.8%
Flat timing, setup                +34.9 ps     +40.7 ps
Flat timing, hold                 +10.5 ps     +10.5 ps
================================  ===========  ===========

The registers' power rose by 0.42 mW: with fewer buffers, more registers
drive their wires themselves. The flat timing's worst hold is the same path
inside a tile in both releases. Hold at FF at the top is 0.5 ps above the
target of 10 ps, and the routed repair aims at 12 ps.

Not checked
-----------

Sign-off has no crosstalk analysis, and the layout tool's cures for it are
off at the top, so the top's wires over the tiles are unchecked for noise.
The estimates of the tables above read the 1.0 workload's activity by pin
name: on 1.1 about 87,000 of 205,000 names match, and they read 22.7 mW
where the sign-off's own run gives 23.7 mW.
