Layout against crosstalk, release 1.3
=====================================

Release 1.2's top failed the crosstalk bound by 338 ps of setup at SS and
96 ps of hold at FF (``runs/crosstalk.rst``). Its record named two causes:
clock trunks and branches on M6 at the default spacing, with 49 to 72% of
their capacitance to neighbours, and long data nets that INVx1 and INVx2
repeaters drive 43 to 114 um beside each other. Release 1.3 lays both levels
out again with the least pT in the RTL. This record follows the layouts tried
and what each gained. Every figure of the bound comes from ``make
crosstalk`` with the settled port reference and the model chip wires
(``runs/crosstalk.rst``, section on the settled method), unless a line says
"released method". Nominal slack is the bound's own nominal scene, which
equals sign-off's. The layouts were built from the working tree at the
commits that the run table names, and the bound's figures of the three
attempts came from the working tree of its scripts, which commit d6a1f6c
holds with the same method.

The fold
--------

The first commit of the release (4648c3e) applied the four patches of
release 1.2's ECO to the tree as the build had applied them to its copy, and
took the ECO out. ``signoff lock`` passed on it, since the bench now equals
the locked bench. ``make ci`` in a clean clone with an empty HOME gave 15
passed and 1 failed: the top's mutant run stopped at its first bench with
``prlimit: failed to execute ... Text file busy``, the sign-off's own runner
starting a script that was still open. The same step alone passed on the
same clone (321 s, the same two survivors as in 1.2). The top built from
that commit with release 1.2's flow passed the sign-off's ``crossings``
check, with the least pT registers and their clock gates' enables listed
among the register port's crossings.

Baseline
--------

Release 1.2's top under the settled bound, with the model chip wires:

======  ======  ======  =======  =======  =======  ========
Mode    Corner  Check   Nominal  Bound    Failing  At ports
======  ======  ======  =======  =======  =======  ========
func    SS      setup   58.2     -323.5   255      9
func    SS      hold    35.6     -82.9    1,054    303
func    FF      hold    11.2     -56.7    2,340    553
shift   SS      setup   344.7    -7.7     1        0
shift   SS      hold    35.6     -58.6    560      319
shift   FF      hold    12.2     -49.8    1,473    588
======  ======  ======  =======  =======  =======  ========

Release 1.0's top was laid out with the layout tool's own crosstalk cures
on, at 59,597 placed cells and 10,781 hold cells (1.2: 42,722 and 2,088).
Under the same bound it read setup at SS -168.8 ps with 329 failing
endpoints, and hold at FF -35.3 ps with 2,616, at SS -38.2 ps, and in shift
mode at FF -36.5 ps (``runs/crosstalk.rst``). The cures took the worst
failures to half of 1.2's and no net moved a path by more than 25 ps
(133 ps in 1.2), but the count of failing hold endpoints at FF did not fall,
and they cost 40% more cells. So they are a start, not the cure.

Settling the port reference took about half of the failing port endpoints
away. What is left is the same chain of INVx1 and INVx2 repeaters from
``u_cand_buffer.load_data[50]`` to the feeder of column 3 (-323.5 ps), the
least pT nets of the ECO, and the gated clocks' first levels on M6, which
cost 10 to 19 ps each where launch and capture part.

Attempt 1: clock rule, long-net plan, repair with coupling
----------------------------------------------------------

Changes, at the cause:

- Both levels build their clock trees with the tree builder's rule of twice
  the spacing on every net above the leaves (``-apply_ndr full``), and the
  register port's clock root at the top takes the same rule.
- The top plans its long data nets by group (``flow/top/long_nets.tcl``, sizes
  derived in the plan's section on crosstalk): twice the spacing and M4 to M7
  for the candidate paths, the threshold bus, the read data and the least pT
  values, and drivers of at least x4 on every long net of these groups and
  of the spine's buses.
- Setup and hold repair after the clock tree, at global route and, at the
  top, on the routed wires time the coupling with the layout tool's own
  crosstalk terms (``tools/README.rst``).

A first run also gave the spine's own buses the rule. With 1,464 more nets
over 30 um inside the 30 um spine, the first global route overflowed on
253,674 tracks, against 114,621 without the rule on them and 28,992 for the
1.1 flow on the same netlist. The run was stopped there, and the spine's
buses keep the default rule.

The tile met the bound at once, with the released method and the tile's
own ports (attempt 1 tile, the tile of every later attempt):

======  ======  ======  =======  =======  =======
Mode    Corner  Check   Nominal  Bound    Failing
======  ======  ======  =======  =======  =======
func    SS      setup   42.5     22.5     0
func    SS      hold    34.4     20.4     0
func    FF      hold    9.1      1.7      0
shift   FF      hold    11.6     3.7      0
======  ======  ======  =======  =======  =======

Its clock tree has 51 of 51 nets above the leaves on the rule (98.3% of that
wire, the rest tapers at pins), against 9 of 51 in release 1.2, whose tree
builder ruled only the upper half of the levels.

At the top, 425 of 425 clock nets above the leaves carry the rule (99.6% of
19.4 mm of wire). The planned groups hold 601 ruled nets, whose median
coupled share is 30%, against 62% for the other nets over 10 fF. The top
routed with no violation, at 41,429 cells:

======  ======  ======  =======  ===========  =======  ========
Mode    Corner  Check   Nominal  Bound        Failing  At ports
======  ======  ======  =======  ===========  =======  ========
func    SS      setup   96.5     42.1         0        0
func    SS      hold    39.4     -12.7        9        2
func    FF      hold    14.4     -18.3        296      28
shift   SS      hold    39.4     -4.2         2        2
shift   FF      hold    14.4     -14.8        115      43
======  ======  ======  =======  ===========  =======  ========

With the released method the same layout gave setup -14.5 ps and hold
-49.8 ps at FF with 2,665 failing endpoints, most of them at ports. Setup was
met with 42 ps in hand. What failed was hold: the launch and capture clocks
of paths between registers still part high in a tree of twelve levels, and
the ruled clock nets keep 27 to 31% of their capacitance coupled.

Attempt 2: repair under the bound
---------------------------------

The layout tool's own crosstalk terms count only neighbours whose windows
meet, so repair that used them left hold under the bound. Attempt 2 adds a
stage on the routed top that repairs on the bound itself (``make
iso_top-crosstalk``, ``flow/top/crosstalk_*.tcl``): OpenROAD extracts the
routed top with its coupling, the port budgets are written from the
reference's nominal arrival at each corner, and hold is repaired with
coupling doubled on late paths and removed on early paths.

Two forms of the stage failed before the one kept, on attempt 1's routed
top:

- One session a corner: hold repair at FF padded the input ports of the
  candidate and particle buses without sight of SS. The bound then read
  setup at SS of -234 ps, and the nominal setup of 26 port paths fell to
  -36.3 ps.
- One session with one port budget for both corners (SS's arrival on setup
  budgets, FF's on hold budgets): hold at SS read its budgets 170 ps early
  and asked for padding that only SS setup stopped, and setup at FF read
  them late and stopped the padding at FF. Hold at FF stayed at -8.9 ps.

The stage kept times each mode at each corner in a scene of its own, each
mode read with that corner's budgets, and repairs in one session, so that
hold padding keeps the setup slack of every scene. On attempt 1's routed
top it added or resized 779 cells and met the bound at the top:

======  ======  ======  =======  =======  =======
Mode    Corner  Check   Nominal  Bound    Failing
======  ======  ======  =======  =======  =======
func    SS      setup   68.1     1.4      0
func    SS      hold    39.4     12.1     0
func    FF      hold    14.4     0.6      0
shift   FF      hold    14.4     0.6      0
======  ======  ======  =======  =======  =======

A variant that also put the rule on the leaves of the top's tree (585 more
nets, all but those into the tiles and memories) read hold under the bound
at -38.4 ps at SS and -26.9 ps at FF before the repair, against -16.5 ps and
-20.7 ps without it, and the repair left -2.9 ps against -1.2 ps. The leaves
keep the default rule.

Attempt 3: the release's configuration
--------------------------------------

Attempt 2 was laid out on the tile's Liberty views of the layout tool's own
extraction. Release 1.3 writes them on OpenROAD's extraction, so the top was
laid out again from a clean build with the tile of attempt 1. Its route and
the crosstalk stage's first round are those of attempt 2's recipe. Three
changes to the stage followed, each from what the bound's reports showed:

- One round left 32 failing endpoints, 1 of setup at SS (-2.0 ps) and the
  rest of hold at FF (-9.8 ps). The layout tool's reading stopped hold repair
  where setup at SS was under 0 in its own reading, so the stage repairs
  setup first.
- The first round's new nets were estimated, and after routing them the
  bound read hold at FF on ten paths between registers at up to -0.75 ps,
  where the tool read them met. A second round on the routed result, with
  hold padded to 8 ps instead of 5 ps, met every path between registers.
  A third round was tried and gave 13 failing endpoints against 17, with
  the worst setup at SS at -8.8 ps against -6.0 ps, so the stage keeps two.
- The port budgets were first written by the layout tool, which took
  another reference register than the bound (3.3 ps apart at FF). They are
  written by OpenROAD now, which takes the bound's.

The result, ``make crosstalk`` on the final database of this configuration:

========  ======  ======  ======  ========  ========  =======  ========  =========
Level     Mode    Corner  Check   Nominal   Bound     Failing  At ports  Between
                                                                         registers
========  ======  ======  ======  ========  ========  =======  ========  =========
tile      func    SS      setup   42.5      22.5      0        0         22.5
tile      func    SS      hold    34.4      20.4      0        0         20.4
tile      func    FF      setup   255.7     236.6     0        0         390.2
tile      func    FF      hold    9.1       1.7       0        0         1.7
tile      shift   SS      setup   2,163.4   2,128.3   0        0         4131.5
tile      shift   SS      hold    34.4      25.3      0        0         25.3
tile      shift   FF      setup   2,311.1   2,292.0   0        0         4499.2
tile      shift   FF      hold    11.6      4.8       0        0         4.8
top       func    SS      setup   60.3      -6.0      4        4         17.7
top       func    SS      hold    36.0      9.6       0        0         18.9
top       func    FF      setup   233.5     172.8     0        0         met
top       func    FF      hold    12.7      -9.8      6        6         2.1
top       shift   SS      setup   548.0     395.8     0        0         395.8
top       shift   SS      hold    36.0      11.7      0        0         18.9
top       shift   FF      setup   677.3     588.3     0        0         1035.1
top       shift   FF      hold    12.7      -9.7      7        7         2.1
flat      func    SS      setup   42.5      -2.3      1        1         17.7
flat      func    SS      hold    34.4      6.1       0        0         18.9
flat      func    FF      setup   234.0     173.3     0        0         met
flat      func    FF      hold    9.1       -11.4     19       6         -3.6
flat      shift   SS      setup   548.0     395.8     0        0         395.8
flat      shift   SS      hold    34.4      6.6       0        0         18.9
flat      shift   FF      setup   677.3     588.3     0        0         1035.1
flat      shift   FF      hold    11.6      -11.3     18       5         -3.6
========  ======  ======  ======  ========  ========  =======  ========  =========

At the top every failing endpoint is at a port. Flat, 13 more endpoints
fail hold at FF by up to 3.6 ps on paths between the top's feeders and the
tiles' input registers: the top's bound times the tile by its Liberty view,
whose clock insertion is nominal, while flat timing doubles the coupling on
the tile's own clock tree as well. At the top the input ports of the candidate bus
bind: ``cand_data[13]`` into ``u_cand_buffer.held_data[13]`` misses hold at
FF by 9.8 ps, and ``cand_data[3]`` setup at SS by 6.0 ps. These registers
sit at the west end, about 430 um from the clock port on the east edge,
behind ten buffers of the tree, and under the bound their clock arrives
73 ps after the reference register's nominal arrival at FF (329.4 ps
against 255.9 ps). Padding at FF costs about two and a half times as much
at SS, where the 445 ps input budget leaves 20 to 30 ps, so the repair
cannot open one without closing the other. The result port's outputs
``res_index_*`` miss hold at FF by up to 1.1 ps, where the layout tool's
reading of the repaired wires was met.

Global route ended with 144 tracks of overflow on 141 edges, none of them
short of tracks, against 6 for the 1.1 flow on the same netlist; the spaced
long nets take the difference. Detailed routing left no violation.

This is the third layout that misses the bound, so it stands in
``signoff/pending`` with these figures, and release 1.3 goes out with it.
Cures for a later layout: the input registers of the candidate bus on a
branch of the tree of their own near the root, or hold delay on those paths
as wire, whose delay is the same at SS and FF, rather than delay cells.

Release 1.4: the port registers' clock
--------------------------------------

Release 1.4 lays both levels out again with the spare cells
(``runs/spares.rst``), and aims at the cause named above: the candidate
port's registers (``u_cand_buffer.held_data`` and ``beat_held``, 70 flops)
take their clock through ten buffers from the east edge, and coupling on
that path puts them late under the bound. Two layouts gave them a branch of
their own (``flow/top/port_clock.tcl``), then the branch was left off and a
third change, in the repair, met the bound.

Attempt 1 took the 70 registers off their leaves after the tree and hung
them on a trunk of four x12 buffers, 95 um apart on a rule of twice the
width and four times the spacing, then six BUFx4 beside their centre and
two x12 leaves. The registers lie from x = 20 to 180 um, so each leaf net
ran about 50 um. At the tree stage their arrival came out 21.1 ps after the
registers' mean at SS and 23.8 ps before it at FF. After routing they
arrived 25 to 67 ps after the mean at SS, and the first round of the repair
under the bound read hold at -77.4 ps (SS) and -70.9 ps (FF) before repair
and -34.2 and -58.5 ps after it, all at ``held_data``. The run was stopped
there.

Attempt 2 split the registers into four groups of neighbours along x (3 to
40 registers), each tapped off the trunk with its own chain of delay
buffers, a driver and leaves of up to 10. Each chain took the length that
put its group nearest the mean at SS and FF together: 6 to 9 buffers, 10 to
32 ps after the mean at SS and 21 to 29 ps before it at FF. No length puts
a group on the mean at both corners, since the buffers slow by twice as
much at SS as at FF and the tree by only 1.7 times. The repair stage read
hold at FF at -32.9 ps before its first round and -18.4 ps after its
second, with ``held_data[47]`` the worst end. Its clock path under the
bound at FF shows the cause::

    port_clock_trunk_0/Y (BUFx12)   17.6   22.9
    port_clock_trunk_1/Y (BUFx12)   29.7   52.5
    port_clock_trunk_2/Y (BUFx12)   45.0   97.5
    port_clock_trunk_3/Y (BUFx12)   49.4  146.9
    port_clock_trunk_4/Y (BUFx12)   52.7  199.6
    port_clock_0_delay_5/Y (BUFx4)  32.3  231.9
    ...
    u_cand_buffer.held_data[47]$_DFF_P_/CLK      337.1

Each 95 um trunk segment is slow wire, and 39 to 71% of its capacitance is
coupled (the extraction of the routed top), much of it to crossing wires
that a wider spacing does not keep away. The bound's own check could not
read this build, since its tie nets had their tie cells' names, which the
next commit changed.

The release layout leaves the branch off and keeps the tree as built. Its
repair under the bound reads the tile's views written under the bound
(the plan's section on the repair under the bound), so that it sees the
tile's clock insertion as the flat bound does. The stage read hold at FF at
-25.8 ps before its first round and -0.2 ps after its second. ``make
crosstalk`` on the final database:

========  ======  ======  ======  ========  ========  =======
Level     Mode    Corner  Check   Nominal   Bound     Failing
========  ======  ======  ======  ========  ========  =======
tile      func    SS      setup   53.0      35.2      0
tile      func    FF      hold    10.4      2.8       0
tile      shift   FF      hold    10.8      4.6       0
top       func    SS      setup   60.8      0.2       0
top       func    SS      hold    39.0      22.6      0
top       func    FF      hold    13.6      4.4       0
top       shift   FF      hold    13.6      4.4       0
flat      func    SS      setup   53.0      2.9       0
flat      func    FF      hold    10.4      2.8       0
flat      shift   FF      hold    10.8      4.4       0
========  ======  ======  ======  ========  ========  =======

``CROSSTALK PASS: no failing endpoint under the bound in 12 sessions of
iso_tile, iso_top, flat``. Setup at SS meets the bound at the top by
0.2 ps only, from ``part_data[261]`` into ``u_part_ingest.write_data[157]``.
Hold out of ``res_index_*`` meets it as the bound reads it: the worst hold
end at FF is a path between registers (+4.4 ps), and no port path fails.

The port registers' clock itself changed little. The mean arrival at their
clock pins, from the bound's sessions (each scene with the 5% derates, so
early and late differ in the nominal scene too), against the reference
register's nominal arrival:

=======================  ================  ================
Figure, ps               1.3               1.4
=======================  ================  ================
SS, nominal early/late   414.1 / 471.4     386.6 / 442.9
SS, bound early/late     359.7 / 526.7     341.0 / 490.6
SS, reference nominal    419.3 / 482.4     380.3 / 434.9
FF, nominal early/late   253.5 / 287.1     237.4 / 270.0
FF, bound early/late     218.9 / 323.0     207.9 / 301.5
FF, reference nominal    255.4 / 289.9     229.3 / 260.2
Coupling excess, FF      35.9              31.5
(late, bound - nominal)
Coupling excess, SS      54.4              45.6
(early, nominal - bound)
=======================  ================  ================

The 1.3 column comes from the rebuilt 1.3 layout (byte for byte the
release's GDS) timed by the same script. The tree is shorter in 1.4: 9 to
11 cells from the port to a register against 10 to 12 in 1.3
(``scripts/clock_depth.py``), and an insertion of 403.6 ps at SS against
445 ps (sign-off), which takes about a tenth off the coupling's excess.
At FF the registers' late arrival under the bound is still 72 ps after the
reference's early nominal arrival (67.6 ps in 1.3). The bound is met by the
repair, not by a cure of the clock path, so its margin is thin, and the
trunk with repeaters every 30 to 40 um stays the cure for a later layout.

Budgets against release 1.2
---------------------------

Sign-off's figures of the release 1.2 run and of a sign-off run of this
configuration, which the release run repeats (``runs/release.rst``). Power
is on the workload of the bench, the same 1,173 ns run in both.

==================================  ==============  ==============
Top                                 1.2             1.3
==================================  ==============  ==============
Placed cells                        42,722          44,776
Hold cells                          2,088           5,269
SLVT share of cells                 8.8%            11.2%
Cell area                           6,991 um2       7,200 um2
Power on the workload               137.6 mW        115.5 mW
Power of the cells alone            20.2 mW         20.6 mW
Wire length                         597,801 um      563,813 um
Clock skew                          119.9 ps        49.1 ps
Port skew                           15.1 ps         24.2 ps
Clock latency, SS                   443 ps          445 ps
Setup slack, func, SS               \+59.1 ps       \+61.9 ps
Setup slack, shift, SS              \+348.9 ps      \+550.9 ps
Hold slack, SS                      \+34.8 ps       \+35.9 ps
Hold slack, FF                      \+11.0 ps       \+12.6 ps
==================================  ==============  ==============

The top grew by 4.8% in cells, under the 10% that would need a cause. The
hold cells are most of it: 3,181 more. The flow's own repairs, which time
the coupling, left 4,480 at routing, and the crosstalk stage added 789. Power fell by 22 mW, all of it in the
macros' share. (Correction after release 1.3: this record first put the
drop in the memories. The sign-off counts each hardened tile at the power
of the tile's own run, and the tile's own run gave 8.03 mW in release 1.2
and 5.22 mW in 1.3, runs/signoff.csv: eight tiles times 2.81 mW is
22.5 mW, which with the cells' 0.4 mW rise gives the 22.1 mW fall. The
memories' share is not the cause. The tile's own run fell because release
1.3's workload is longer and mostly idle for the tiles, while release 1.2's
tile figure came from the shorter workload of the unpatched bench. On the
same workload the 1.2 top reads 115.0 mW, so the power is unchanged
within 0.5 mW. runs/power.rst gives the runs.)
The cells' own power rose by 1.8%. The clock skew fell from 119.9 ps, which
the 1.2 ECO's gated registers had set, to 49.1 ps.

==================================  ==============  ==============
Tile                                1.2             1.3
==================================  ==============  ==============
Placed cells                        17,858          18,302
Cell area                           2,733 um2       2,801 um2
Wire length                         83,937 um       84,963 um
Setup slack, func, SS               \+44.7 ps       \+42.5 ps
Hold slack, FF                      \+7.0 ps        \+9.1 ps
==================================  ==============  ==============

The tile's power on the workload was 8.0 mW in release 1.2 and is 5.2 mW
now, on the bench of release 1.3, whose workload differs from 1.1's, so the
two are not compared.
