Crosstalk bound
===============

Sign-off times Waitara-ISO without crosstalk, and since release 1.1 the
top's wires have no crosstalk repair. This record bounds what coupling can
do to the delays of the released layouts: the tile
(``build/iso_tile/final.def``), the top over the tiles' abstracts
(``build/iso_top/final.def``) and the flat top with the tile's netlist and
extraction in all eight places, in both modes at SS and FF. ``make
crosstalk`` produced the figures up to the section on what fails, ``make
crosstalk-merged`` those of the merged layout and ``make
crosstalk-selftest`` those of the self-test. Each run writes a JSON file and
a text table, in ``build/checks/crosstalk/`` and its folder ``merged/``.

The bound has since been settled: the port budgets count from the reference
register's nominal arrival, and the top is extracted with model chip wires
on the reserved M7 tracks. The last section, Settled bound, gives the
method and the figures of releases 1.2 and 1.0 under it. The sections
before it are kept as the record of the released bound.

How the bound is timed
----------------------

Each level is extracted by OpenROAD (``openroad``,
``scripts/crosstalk_extract.tcl``) with the kit's rules and via
resistances, as the hand-off SPEF is, and the coupling capacitors are kept
between the nodes of the two nets. The tile's SPEF holds 400,314 of them
(5.98 pF) and the top's 1,168,990 (45.19 pF). The check stops when a SPEF
has no two-node ``*CAP`` entry.

Each mode and corner is then timed in one OpenSTA session (``sta``,
``scripts/crosstalk.tcl``) with the mode's constraints, so that the specification's
clock uncertainty (27 ps setup, 8 ps hold) and the derates (5%, 10% on the
SRAM) are those of the SDC. The session reads the extraction three times, with
``-keep_capacitive_coupling`` and a coupling factor each, and times two
scenes of the same mode and cells:

=========  ===================  ===================
Scene      Early paths          Late paths
=========  ===================  ===================
bound      coupling times 0     coupling times 2
nominal    coupling times 1     coupling times 1
=========  ===================  ===================

Setup thus sees the launch clock and data with doubled coupling against a
capture clock without any, and hold sees the reverse. A single factor on
every path would move the capture clock the same way as the data and is
not a bound. The part of the clock tree that launch and capture share is
credited back by the common path pessimism removal, as in sign-off.

On net ``_05000_`` of the tile, which has 0.091 fF to ground and 0.056 fF
of coupling, the session reads a wire capacitance of 0.091 fF on early
paths and 0.203 fF on late paths of the bound, and 0.147 fF on both in the
nominal scene. Every session reads the same figures back on the most coupled
nets of its level (three, or for the flat top two of the top's and one in
each tile), and the check fails unless they give the factors 0, 2 and 1
within 0.02.

Two properties of this OpenSTA release (3.1.0) decided how the files are
read. First, ``read_spef -max`` or ``-min`` without a name starts a new
parasitic set with every file. After the tile was read into ``u_tile_0_0``
and then into ``u_tile_0_1`` with ``-max -path``, the nets of ``u_tile_0_0``
had no wire capacitance left. The session therefore reads named sets
(``read_spef -name``) and hands them to the scenes with ``define_scene
-spef_min -spef_max``, which is the same split. Second, a top-level read
replaces the whole network of a net, so with the tiles read first 2,194
drivers of nets that cross a tile edge lost the tile's side of their
wires. The top's file is read first, and the check fails on any loaded net
without parasitics in any set.

The nominal scene gives sign-off's figures: the tile's setup and hold in
func mode at SS are 44.7 and 30.7 ps and its hold at FF is 7.0 ps, as in
sign-off, and the top's setup in func mode at SS is 78.1 ps, as in the 1.1
release record.

Results
-------

Worst slack in ps. Failing counts the endpoints below 0 under the bound,
and At ports those of them on a path from an input or to an output port.
Between registers is the worst slack under the bound of a path that starts
and ends at a register (met: none fails, and none is among the traced
paths).

========  ======  ======  ======  =======  =======  =======  ========  ========
Level     Mode    Corner  Check   Nominal  Bound    Failing  At ports  Between
                                                                       registers
========  ======  ======  ======  =======  =======  =======  ========  ========
tile      func    SS      setup   44.7     4.1      0        0         4.1
tile      func    SS      hold    30.7     5.4      0        0         21.2
tile      func    FF      setup   296.6    262.4    0        0         377.1
tile      func    FF      hold    7.0      -6.5     19       19        1.8
tile      shift   SS      setup   2,227.4  2,167.8  0        0         4,113.1
tile      shift   SS      hold    30.7     7.1      0        0         24.0
tile      shift   FF      setup   2,350.8  2,317.5  0        0         4,486.1
tile      shift   FF      hold    6.9      -6.4     19       19        3.5
top       func    SS      setup   78.1     -336.5   247      83        -336.5
top       func    SS      hold    32.2     -113.0   1,316    690       -72.7
top       func    FF      setup   242.5    116.4    0        0         met
top       func    FF      hold    10.5     -92.9    2,224    693       -53.6
top       shift   SS      setup   363.0    -57.6    2        0         -57.6
top       shift   SS      hold    33.0     -121.8   913      701       -46.0
top       shift   FF      setup   632.4    541.7    0        0         839.7
top       shift   FF      hold    12.1     -88.6    1,504    701       -45.6
flat      func    SS      setup   44.7     -336.5   250      85        -336.5
flat      func    SS      hold    27.1     -124.4   1,446    693       -72.7
flat      func    FF      setup   240.6    128.3    0        0         met
flat      func    FF      hold    10.2     -86.4    2,264    693       -53.6
flat      shift   SS      setup   363.0    -57.6    2        0         -57.6
flat      shift   SS      hold    24.1     -125.4   1,040    701       -46.0
flat      shift   FF      setup   632.4    541.7    0        0         839.7
flat      shift   FF      hold    10.2     -86.4    1,544    701       -45.6
========  ======  ======  ======  =======  =======  =======  ========  ========

The tile loses up to 60 ps under the bound and keeps its register paths,
but 19 input ports fail hold at FF. The top loses 91 to 421 ps, and every
check fails at SS, as does hold at FF. The flat top fails like the top:
where setup fails its worst slack is the top's, and its worst hold lies
within 12 ps of the top's.

Nets that take more than a tenth of their path's slack
-------------------------------------------------------

The check traces the worst path under the bound to each of the 500 worst
endpoints of every check in every session (24,000 paths). Each net on a path
is charged with its stage, the arc into its driver and the wire to the next
pin, derated as the report has it, under the bound and nominally. A net is
listed when its stage moves the path's arrival or required time the wrong
way by more than a tenth of the endpoint's nominal slack. The tables give
each net's largest change, the nominal slack of the endpoint where it
occurred, its coupling and share of its capacitance, its largest neighbour
with the length over which the two run side by side within 0.2 um, and its
routed length.

Tile, 185 nets listed, 39 of them on failing paths:

.. list-table::
   :header-rows: 1

   * - Net
     - Change, ps
     - Nominal slack, ps
     - Session
     - Coupled, fF (share)
     - Largest neighbour, fF
     - Side by side
     - Routed
   * - ``net1139``
     - 22.0
     - 64.8
     - func SS hold
     - 7.80 (62%)
     - ``net1138``, 2.09
     - 18.6 um on M4
     - 77 um, M4 62.8, M2 8.8
   * - ``_17559_``
     - 19.6
     - 85.3
     - func SS hold
     - 6.03 (54%)
     - ``net173``, 0.78
     - 9.2 um on M4
     - 73 um, M4 58.0, M5 7.7
   * - ``net849``
     - 17.7
     - 104.7
     - func SS setup
     - 5.42 (57%)
     - ``_12211_``, 0.53
     - 11.7 um on M5
     - 72 um, M4 45.4, M5 24.3
   * - ``_14670_``
     - 17.5
     - 102.8
     - func SS setup
     - 5.25 (54%)
     - ``net417``, 1.28
     - 31.4 um on M4
     - 71 um, M4 54.2, M5 12.8
   * - ``_04369_``
     - 16.6
     - 94.7
     - func SS setup
     - 4.61 (60%)
     - ``net472``, 1.01
     - 8.3 um on M4, 6.3 um on M5, 1.5 um on M3
     - 47 um, M4 20.9, M5 11.6
   * - ``net1063``
     - 16.1
     - 53.3
     - func SS hold
     - 5.63 (63%)
     - ``net1105``, 0.94
     - 17.1 um on M4
     - 57 um, M4 49.0, M2 4.3
   * - ``_14712_``
     - 15.5
     - 92.5
     - func SS setup
     - 4.89 (52%)
     - ``_14734_``, 1.41
     - 20.5 um on M4
     - 65 um, M4 53.8, M5 8.4
   * - ``net1387``
     - 15.3
     - 103.1
     - func SS setup
     - 4.76 (59%)
     - ``_12235_``, 0.94
     - 10.1 um on M4
     - 48 um, M4 37.1, M2 8.1
   * - ``net1388``
     - 14.4
     - 103.1
     - func SS setup
     - 5.80 (63%)
     - ``net70``, 0.89
     - 11.8 um on M4
     - 55 um, M4 32.8, M5 12.5
   * - ``net1064``
     - 14.3
     - 53.9
     - shift SS hold
     - 5.09 (57%)
     - ``net1110``, 0.56
     - 9.7 um on M4, 3.0 um on M2
     - 59 um, M2 30.0, M4 24.3

Top, 739 nets listed, 589 of them on failing paths and 157 of those clock nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Change, ps
     - Nominal slack, ps
     - Session
     - Coupled, fF (share)
     - Largest neighbour, fF
     - Side by side
     - Routed
   * - ``net25284``
     - 93.1
     - 116.3
     - func SS setup
     - 6.95 (68%)
     - ``net24719``, 1.53
     - 14.5 um on M4
     - 43 um, M6 26.5, M4 14.5
   * - ``net24503``
     - 86.4
     - 277.0
     - func SS setup
     - 7.75 (75%)
     - ``net25437``, 1.94
     - 16.4 um on M6
     - 44 um, M6 25.9, M5 6.4
   * - ``net25283``
     - 83.5
     - 116.3
     - func SS setup
     - 8.77 (80%)
     - ``net24171``, 1.43
     - 14.9 um on M6
     - 43 um, M6 36.2, M4 6.5
   * - ``net25543``
     - 82.7
     - 165.3
     - func SS setup
     - 11.92 (74%)
     - ``net24507``, 1.03
     - 16.2 um on M4
     - 78 um, M4 55.2, M2 15.5
   * - ``net25278``
     - 82.4
     - 201.9
     - func SS setup
     - 7.45 (75%)
     - ``net24553``, 0.92
     - 21.9 um on M4
     - 45 um, M4 35.4, M6 7.3
   * - ``net25542``
     - 81.1
     - 197.8
     - func SS setup
     - 11.84 (73%)
     - ``_11034_``, 1.18
     - 14.8 um on M6
     - 78 um, M4 47.9, M6 22.7
   * - ``net25260``
     - 72.9
     - 176.7
     - func SS setup
     - 11.20 (67%)
     - ``net22738``, 1.35
     - 13.6 um on M2, 7.6 um on M4
     - 81 um, M2 39.0, M4 24.6
   * - ``net25439``
     - 72.2
     - 454.6
     - shift SS setup
     - 15.62 (74%)
     - ``net26297``, 1.48
     - 20.7 um on M6
     - 92 um, M6 73.7, M7 8.6
   * - ``net25547``
     - 72.1
     - 152.8
     - func SS setup
     - 11.60 (72%)
     - ``_15187_``, 2.67
     - 36.5 um on M6
     - 74 um, M6 43.4, M4 29.7
   * - ``net25529``
     - 71.7
     - 206.0
     - func SS setup
     - 11.99 (71%)
     - ``_09984_``, 1.14
     - 10.3 um on M4
     - 80 um, M4 56.8, M2 16.7

The flat top lists 702 nets, 561 of them on failing paths. Its ten largest
are the top's above, with changes within 0.1 ps of the top's. Of the 56 tile nets
among them the largest is ``u_tile_0_3/row_first``, 53.3 ps on a setup path
with 271.8 ps of nominal slack.

A capture clock across a coupled net
------------------------------------

The flat top's path from ``u_threshold_sender.threshold_data[23]`` to
``g_column[0].u_feeder.thr_data[23]`` (func, SS, setup) captures through
``clknet_4_0__f_clk``, a clock net of 137 um on M6 and 30 um on M7 with
11.05 fF of coupling that the launch clock does not cross. The capture clock
is timed early, so the bound reads it without coupling:

=================================  =======  =======
Figure, ps                         Nominal  Bound
=================================  =======  =======
Capture clock arrival at ``CLK``   396.8    330.4
Common path pessimism removed      16.4     81.4
Slack                              221.1    -111.3
=================================  =======  =======

Under the bound the capture clock arrives 66.3 ps earlier than nominal,
which takes slack away from the setup check rather than giving it. The
larger credit for the common path (81.4 ps against 16.4 ps) removes only the
spread that the bound puts on the tree before the two clocks part, which no
real edge can see on both sides. Read with coupling times 2 on every path,
the capture clock would arrive later than nominal and the check would gain
slack it does not have. The reports are
``build/checks/crosstalk/flat_func_ss.setup.clock.bound.rpt`` and
``.nominal.rpt``.

What fails
----------

Tile
~~~~

Every register-to-register path of the tile meets the bound. Hold fails at
FF in both modes on 19 paths from input ports, by at most 6.5 ps (6.4 ps in
shift mode): ``thr_data[1]`` and ``[18]``, ``part_data[34]`` to ``[36]``,
``[72]``, ``[74]``, ``[91]`` to ``[93]``, ``[106]`` to ``[108]`` and
``[139]``, ``scan_in[0]`` to ``[2]`` and ``rst_n`` (two endpoints). Their
budgets count from the reference register's clock arrival, which the bound
takes early, while the capture register's arrival is taken late, and no
common path credit applies between the two. The first of them::

   0.000   85.498 v input external delay
   0.959   86.457 v thr_data[1] (in)
  17.763  119.325 v hold2335/Y (BUFx4_ASAP7_75t_R)
  ...
   2.056  112.092 ^ input_thr_data[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   5.811  125.902   library hold time
          -6.543   slack (VIOLATED)

The tile is frozen, so these paths stay open. In the flat top the same
inputs are timed from the top's registers, and none of the 500 worst hold
endpoints of any flat session lies inside a tile.

Top
~~~

The top fails in two ways, both of them for the ECO script to cure.

Setup is limited by long data nets that a single small inverter or buffer
drives. Of
the 432 data nets listed on failing paths, 141 run mostly on M4 and 127
mostly on M6, which crosses the tiles, and two thirds of them have 60 to 80%
of their capacitance to neighbours. Each of the nets below slows by 65 to
93 ps. The worst path (-336.5 ps) carries ``cand_data[50]`` from
``u_cand_buffer.load_data[50]`` to the feeder of column 3 through five
inverters, and the shift-mode failures are the register port's read data,
bounded at 1,782 ps, through another such chain.

=============  ===================  ======  ====================================
Net            Driver               Length  Likely cause
=============  ===================  ======  ====================================
net25284       rebuffer25293,       43 um   27 um on M6, 14.5 um beside
               INVx1                        net24719 on M4
net25283       rebuffer25292,       43 um   36 um on M6, 14.9 um beside
               INVx1                        net24171
net25282       rebuffer25291,       75 um   32 um on M6 and 39 um on M4,
               INVx2                        13.4 um beside net25288
net25278       rebuffer25287,       45 um   35 um on M4, 21.9 um beside
               INVx1                        net24553
net25543       rebuffer25552,       78 um   55 um on M4, 16.2 um beside
               INVx2                        net24507
net25542       rebuffer25551,       78 um   48 um on M4 and 23 um on M6,
               INVx2                        14.8 um beside _11034_
net25547       rebuffer25556,       74 um   43 um on M6, 36.5 um beside
               INVx2                        _15187_
net24141       rebuffer24150,       106 um  53 um on M6, 19.7 um beside
               INVx4                        net25398
net22066       load_slew22075,      114 um  57 um on M6, 19.3 um beside
               BUFx4                        net24425
net25407       rebuffer25416,       77 um   76 um on M6, 52.8 um beside
               INVx3                        net26296 (6.23 fF)
=============  ===================  ======  ====================================

Hold is limited by the top's clock trees. Their trunk and branch nets run
55 to 190 um on M6 at the default spacing, since ``flow/top/cts.tcl`` builds
them without a non-default rule, and 49 to 72% of their capacitance is to
neighbours. Under the bound the launch clock of a hold check is early and
the capture clock late, so wherever the two part, each such net adds 13 to
21 ps of skew. ``clknet_1_0_0_clk`` (99 um, 97 of them on M6, and 31.1 um beside
``net22623``) lies on 4,574 of the traced paths, and several branches of
the gated clocks of ``u_cand_buffer`` run beside each other, for example
``clknet_2_1__f__13337_`` and ``clknet_2_1__f__13366_`` for 26.3 um on M6.
On the worst path between registers (-72.7 ps, func, SS) the launch and
capture clocks lose 99 and 97 ps to the bound and the data 7 ps, before the
common path credit. A third to three quarters of the failing hold endpoints
(690 to 701 per session) are port paths whose budget counts from the
reference register's early arrival, as in the tile. The likely cure is
spacing or shielding on these M6 clock nets, while the port budgets are the
specification's to settle.

Release 1.2
-----------

The ECO's top (``build/eco/pt_min/iso_top/final.def``) was timed the same
way, with ``make crosstalk CROSSTALK_TOP=build/eco/pt_min/iso_top`` on commit
cfd1f59's layout, which the release run of 1.2 rebuilt byte for byte. The
tile is 1.1's. The top's sessions:

======  ======  ======  =======  =======  =======
Mode    Corner  Check   Nominal  Bound    Failing
======  ======  ======  =======  =======  =======
func    SS      setup   59.1     -337.9   525
func    SS      hold    34.8     -147.2   1,557
func    FF      setup   224.5    93.8     0
func    FF      hold    11.0     -95.6    2,546
shift   SS      setup   348.9    -19.2    1
shift   SS      hold    34.8     -132.3   995
shift   FF      setup   625.3    527.2    0
shift   FF      hold    12.1     -93.9    1,608
======  ======  ======  =======  =======  =======

The flat top of 1.2 (release run of 1.2) gives setup -337.9 ps at SS against
+44.7 ps nominal, hold -130.2 ps at SS and -96.1 ps at FF against +10.2 ps,
with 2,625 failing hold endpoints at FF, 702 of them at ports.

The start's failures remain, on the same nets, and the new logic adds its
own: its long nets from the least pT copies to the test in the north strip
run beside each other and beside the read data.

Cures tried after the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three trials on a copy of the ECO's database gave nets a non-default rule
of twice the layer's spacing on M2 to M7 (``create_ndr``, ``assign_ndr``),
routed them again and timed the top under the bound. None went into release
1.2.

=====================================================  =======  ========  =======  ========
Trial                                                  Setup,   Setup,    Hold,    Hold,
                                                       SS nom.  SS bound  FF nom.  FF bound
=====================================================  =======  ========  =======  ========
None (release 1.2)                                     59.1     -337.9    11.0     -95.6
A: the 432 data nets of 1.1's failing paths            54.8     -160.3    8.8      -91.4
B: A with 157 clock nets and the ECO's own 329 nets    12.1     -120.6    -6.9     -68.1
C: B, then repair on the routed wires (55 / 12 ps)     67.7     -114.7    10.1     -68.3
=====================================================  =======  ========  =======  ========

Spacing the data nets takes two thirds of the setup loss away, and spacing
the clock nets a third of the hold loss, but the rest stays. The nets that
remain are the new logic's long nets, which run 14 fF beside each other,
and the hold failures at ports, 699 of the 2,110 at FF in trial C, whose
budgets count from the reference register's early arrival against a late
capture clock. Respacing the start's clock trees also moves the start's own
timing, which the ECO must keep within 5 ps: trial B lost 47 ps of nominal
setup and put hold at FF below 0 before repair. A cure therefore belongs in
the next layout of the top, with spacing on the clock trunks from the tree
builder and wider repeater chains, not in this ECO. The trials' scripts
are those of ``make crosstalk-spacing-trial``.

Merged layout
-------------

The top is extracted over the tiles' abstracts, so neither SPEF holds the
coupling between the top's wires over a tile and the tile's own wires.
``make crosstalk-merged`` checks what that leaves out. The driver writes
the top's DEF with the tile's routed DEF in each of the eight places,
flipped in the lower row, and OpenROAD extracts it in 145 s (4,156,844
coupling capacitors, 91.02 pF). Vias keep their orientation in the flipped
row and the tile's pin shapes are left out, both of which move the
extraction by little. The flat top is then timed on this one SPEF.

Summed over the SPEF files, the top's nets couple to the tiles' nets by
77.6 fF of their 45.3 pF of coupling, 1.03 fF at most on one net
(``net24249``). The tiles' own nets gain 8.3% of ground capacitance from the
top's wires and straps above them and lose 4.1% of their coupling. The
flat top's figures hardly move:

======  ======  ======  =========  =========  ========  ========
Mode    Corner  Check   Nominal,   Nominal,   Bound,    Bound,
                        flat       merged     flat      merged
======  ======  ======  =========  =========  ========  ========
func    SS      setup   44.7       43.7       -336.5    -334.4
func    SS      hold    27.1       27.4       -124.4    -122.4
func    FF      setup   240.6      241.3      128.3     128.2
func    FF      hold    10.2       10.2       -86.4     -85.6
shift   SS      setup   363.0      361.3      -57.6     -57.3
shift   SS      hold    24.1       26.1       -125.4    -122.6
shift   FF      setup   632.4      631.3      541.7     540.5
shift   FF      hold    10.2       10.2       -86.4     -85.6
======  ======  ======  =========  =========  ========  ========

The bound moves by 2.8 ps at most and the failing endpoints by 20 at most
(2,244 against 2,264 in func mode at FF). The coupling across the tile edge
is thus checked on the 1.1 layout and is small, while ``make crosstalk``
keeps to the two levels' own extractions, which the hand-off also uses.

What stays unchecked
--------------------

- Glitch noise: no check looks at the voltage that a switching neighbour
  puts on a quiet net.
- Timing windows: the bound assumes that every neighbour switches against
  the victim at the worst moment, whether or not their windows overlap, so
  it overstates the effect on nets whose neighbours switch at other times.
- The output ports' budgets count from the reference register on the data's
  own side (late for setup), so the bound does not widen them, and the
  input ports' drivers are charged to the slack but to no net.
- TT is not timed.

Self-test
---------

``make crosstalk-selftest`` times the tile in func mode at SS, where it
meets the bound, and then four bad inputs, each of which must fail. It
passed (4 min 56 s)::

   CROSSTALK PASS: no failing endpoint under the bound in 1 sessions of iso_tile
   crosstalk selftest no_coupling: failed as it must: crosstalk: error: build/checks/crosstalk_selftest/no_coupling/iso_tile.spef has no two-node *CAP entry, so it holds no coupling
   crosstalk selftest single_factor: failed as it must: crosstalk: error: iso_tile_func_ss: early paths of the bound scene read the coupling of _09056_ times 2.00, not 0 (27.0176 fF against 4.6304 fF ground and 11.1936 fF coupling)
   crosstalk selftest tight_uncertainty: failed as it must: crosstalk: error: iso_tile has 225 failing endpoints under the bound
   crosstalk selftest cut_summary: failed as it must: crosstalk: error: build/checks/crosstalk_selftest/cut_summary/iso_tile_func_ss.summary has no end line, so the session or its report was cut short
   crosstalk selftest: good input passed, 4 of 4 bad inputs failed as they must

The SPEF without coupling is the good extraction with its two-node
capacitors deleted, since OpenROAD's ``-coupling_threshold`` grounded none
of them even at 1,000,000 fF. The single-factor session reads the doubled
set on early paths as well. The tight constraint raises the setup
uncertainty to 60 ps, under which the nominal still meets (+11.7 ps) and
the bound fails (-28.9 ps).

Run times
---------

``make crosstalk`` took 28 min 37 s with two sessions at a time of two
threads each. The extractions took 17 s (tile) and 44 s (top), the
sessions 66 to 83 s (tile), 129 to 140 s (top) and 488 to 725 s (flat top),
and a flat session held up to 7.6 GB. ``make crosstalk-merged`` took
24 min 18 s, of which 145 s were the extraction and 553 to 699 s each
session.

Settled bound
-------------

Two things change in the bound from here on. The port budgets count from
the reference register at its nominal clock arrival in both scenes, and the
top's extraction has a model chip wire on every reserved M7 track. The rest
is as above: the same extraction with coupling kept, one session per mode
and corner with the coupling doubled on late paths and removed on early
ones, the common path pessimism removal, the traced paths and the
self-test. ``make crosstalk`` runs the settled bound, and
``CROSSTALK_ARGS="--model-wires off"`` leaves the model wires out.

Port budgets
~~~~~~~~~~~~

Every port budget counts from the reference register that
``at_mean_arrival`` picks, the register nearest the mean clock arrival. The
released bound read that register's arrival in the bound scene, early with
the coupling removed on hold checks and late with it doubled on setup
checks, and so moved the neighbouring block's launch and capture with this
block's own coupling. That is not physical. The chip balances its clock tree
to the block's nominal insertion delay, and the neighbour's registers do not
see this block's wires. The reference therefore stays at its nominal
arrival in both scenes, while the block's own input and output wires, and
the clock path to the register behind each port, keep the bound.

The session reads the mode's constraints twice. The settled copy is read
while only the nominal scene has clocks, so that ``at_mean_arrival`` picks
the register on the nominal parasitics alone, as sign-off does. Each
``set_input_delay`` and ``set_output_delay`` with a reference pin is then
given as a fixed number against the ideal clock edge: the pin's nominal
arrival (late for ``-max``, early for ``-min``) is added to an input delay
and taken off an output delay, since an output's required time rises with
its reference's arrival. This covers ``clk`` and ``reg_clk``. The written
copy is timed on the nominal parasitics in a mode of its own. For each
check, the worst path of every path group from an input and to an output
under either copy is timed under the other, and the driver fails when two
slacks differ by more than 0.1 ps. In every session of the runs below they
differ by 0.001 ps at most.

=====  ====  ======  =======  ============================================  =========  ========
Level  Mode  Corner  Clock    Reference register                            Early, ps  Late, ps
=====  ====  ======  =======  ============================================  =========  ========
tile   func  SS      clk      ``complete_set[7][4]``                        154.2      183.6
tile   func  FF      clk      ``g_row[3].g_column[3].u_pair.distance[12]``  90.4       107.2
top    func  SS      clk      ``u_threshold_sender.snapshot[187]``          417.0      474.9
top    func  SS      reg_clk  ``u_reg_bridge.reg_rdata[22]``                118.6      135.3
top    func  FF      clk      ``u_cand_buffer.ready_q``                     247.4      280.5
top    func  FF      reg_clk  ``u_reg_bridge.reg_rdata[4]``                 64.4       73.6
=====  ====  ======  =======  ============================================  =========  ========

In func mode at SS, for example, the particle inputs' ``-max 360`` becomes
``-max 834.9`` and ``part_ready``'s ``-min 0`` becomes ``-min -417.0``.
The nominal scene now picks its reference register as sign-off does, while
the released bound picked it over both scenes. This moves the nominal port
figures of a few sessions by up to 1 ps (the tile's hold in shift mode at
FF is 7.9 ps, against 6.9 ps released).

Model chip wires
~~~~~~~~~~~~~~~~

The chip routes its own nets on the reserved M7 tracks, tracks 0 to 15 of
every group of 48 from the die's west edge, which the top's DEF leaves
empty. For the top, and so for the flat top, which reads the top's
extraction, and the merged layout, ``scripts/crosstalk_model_wires.tcl``
adds a net on each of the 2,352 reserved tracks before the extraction: one
wire of M7's least width, 0.032 um, over the die's full height of 184.68 um.
The nets are signal nets without pins. OpenROAD extracts them with a
warning that they start from no pin, and writes an empty ``*CONN`` section
for each, which OpenSTA cannot parse, so the driver drops those lines. The
session makes a net of each name before it reads the extraction, since
OpenSTA crashes on a coupling capacitor to a net that the netlist lacks.
The model wires then couple like any other neighbour, doubled on late paths
and removed on early ones, and have no pin, so no path starts, passes or
ends on them. The driver fails when model wires are asked for and the
extraction holds none, or no coupling between them and the block's nets.

The 1.2 top's extraction holds 2,317 coupling capacitors between the
model wires and 1,493 of the top's nets, 483.1 fF in all. The nets that
couple most are the top's own long M7 wires on tracks 17 and 46 of a group,
3.6 to 3.9 fF each over 79 um (``_13445_``, ``_14223_``, ``_14253_`` on
track 46, ``_14195_``, ``_13665_`` on track 17). Tracks 16 and 47 carry no
wire, since the router keeps the wide-shape spacing of 0.072 um to the
blockage of the reserved tracks, so the nearest wire of the block lies two
pitches from a model wire.

OpenROAD's extraction couples only wires beside each other on a layer. A
wire that crosses a model wire on M6 sees it as ground, as it sees the
top's own M7 wires. With the model wires, the top's nets gain 1.59 pF of
ground capacitance (43.81 to 45.40 pF) and lose 1.35 pF of coupling to each
other. On ``net25284`` of the worst setup path, ground goes from 3.22 to
3.60 fF and coupling from 6.94 to 6.68 fF. That path gains 14.4 ps under
the bound (-337.9 to -323.5 ps). A trial extraction with
``-coupling_threshold 0.001`` kept 633.6 fF of coupling to the model wires
on 4,500 nets, so the 0.1 fF threshold is not what hides the crossings.

Release 1.2
~~~~~~~~~~~

``make crosstalk CROSSTALK_TOP=build/eco/pt_min/iso_top`` timed the 1.2
tile and the ECO's top, copied from the release run of 1.2, under the
settled bound. Released is the same layout under the released bound
(section Release 1.2 above and the release run of 1.2).

Worst slack in ps. Failing, At ports and Between are as in Results
above. Released gives the released bound's worst slack, failing endpoints
and those at ports.

=====  =====  ======  =====  =======  =======  =======  ========  =======  ========  =======  ========
Level  Mode   Corner  Check  Nominal  Bound    Failing  At ports  Between  Released  Failing  At ports
=====  =====  ======  =====  =======  =======  =======  ========  =======  ========  =======  ========
tile   func   SS      setup  44.7     4.1      0        0         4.1      4.1       0        0
tile   func   SS      hold   30.7     17.0     0        0         21.2     5.4       0        0
tile   func   FF      setup  296.6    267.3    0        0         377.1    262.4     0        0
tile   func   FF      hold   7.0      -1.6     5        5         1.8      -6.5      19       19
tile   shift  SS      setup  2,228.1  2,178.1  0        0         4,113.1  2,167.8   0        0
tile   shift  SS      hold   30.7     16.7     0        0         24.0     7.1       0        0
tile   shift  FF      setup  2,349.8  2,323.1  0        0         4,486.1  2,317.5   0        0
tile   shift  FF      hold   7.9      -0.7     4        4         3.5      -6.4      19       19
top    func   SS      setup  58.2     -323.5   255      9         -323.5   -337.9    525      260
top    func   SS      hold   35.6     -82.9    1,054    303       -82.9    -147.2    1,557    693
top    func   FF      setup  224.2    139.2    0        0         286.4    93.8      0        0
top    func   FF      hold   11.2     -56.7    2,340    553       -56.7    -95.6     2,546    702
top    shift  SS      setup  344.7    -7.7     1        0         -7.7     -19.2     1        0
top    shift  SS      hold   35.6     -58.6    560      319       -58.6    -132.3    995      701
top    shift  FF      setup  623.4    530.2    0        0         869.1    527.2     0        0
top    shift  FF      hold   12.2     -49.8    1,473    588       -49.8    -93.9     1,608    710
flat   func   SS      setup  44.7     -323.5   254      8         -323.5   -337.9    359      94
flat   func   SS      hold   30.7     -82.9    1,296    335       -82.9    -130.2    1,741    693
flat   func   FF      setup  229.1    134.3    0        0         286.4    102.6     0        0
flat   func   FF      hold   10.2     -56.7    2,526    667       -56.7    -96.1     2,625    702
flat   shift  SS      setup  344.7    -7.7     1        0         -7.7     -19.2     1        0
flat   shift  SS      hold   30.7     -58.6    794      343       -58.6    -130.9    1,179    701
flat   shift  FF      setup  623.4    530.2    0        0         869.1    527.2     0        0
flat   shift  FF      hold   10.2     -49.8    1,636    679       -49.8    -96.4     1,687    710
=====  =====  ======  =====  =======  =======  =======  ========  =======  ========  =======  ========

Under the settled bound the tile keeps 4 and 5 failing hold endpoints at
FF, all at input ports, by at most 1.6 ps. The top's worst setup is the same
chain as before, ``u_cand_buffer.load_data[50]`` to the feeder of column 3,
and its worst hold at SS is now a path between registers (-82.9 ps), not a
port path (-147.2 ps). The port paths that still fail, 303 to 588 of the
top's failing hold endpoints, fail on the block's own wires and the clock
path to the register behind the port.

What each change did
~~~~~~~~~~~~~~~~~~~~

The change in failing endpoints, from the released bound to the settled
budgets without model wires (``CROSSTALK_ARGS="--levels iso_top flat
--model-wires off"``) and then to the model wires. Sessions where nothing
fails in any of them are left out.

=====  =====  ======  =====  ========  =======  ===========  =======
Level  Mode   Corner  Check  Released  Budgets  Model wires  Settled
=====  =====  ======  =====  ========  =======  ===========  =======
tile   func   FF      hold   19        -14      -            5
tile   shift  FF      hold   19        -15      -            4
top    func   SS      setup  525       -244     -26          255
top    func   SS      hold   1,557     -372     -131         1,054
top    func   FF      hold   2,546     -160     -46          2,340
top    shift  SS      setup  1         +0       +0           1
top    shift  SS      hold   995       -374     -61          560
top    shift  FF      hold   1,608     -162     +27          1,473
flat   func   SS      setup  359       -86      -19          254
flat   func   SS      hold   1,741     -362     -83          1,296
flat   func   FF      hold   2,625     -77      -22          2,526
flat   shift  SS      setup  1         +0       +0           1
flat   shift  SS      hold   1,179     -360     -25          794
flat   shift  FF      hold   1,687     -93      +42          1,636
=====  =====  ======  =====  ========  =======  ===========  =======

The budgets remove most of the failing hold endpoints at ports. The model
wires remove more failing endpoints than they add. They add coupling only
to the top's M7 wires beside the reserved tracks, while the M6 wires under
them lose some coupling to their neighbours (section Model chip wires).
Nominal slack moves by at most 4.2 ps with the model wires (setup in shift
mode at SS, 348.9 to 344.7 ps).

Release 1.0
~~~~~~~~~~~

Release 1.0's routed top kept the layout tool's crosstalk repair, so its
layout shows what those cures buy: 59,597 placed cells against 42,722 in
the 1.2 top, 10,781 of them hold cells against 2,013. ``make crosstalk
CROSSTALK_TILE=build/rel10/iso_tile CROSSTALK_TOP=build/rel10/iso_top``
timed it under the settled bound, on copies of release 1.0's ``iso_tile``
and ``iso_top`` in ``build/rel10/``. The 1.0 tile is the 1.2 tile (the same
DEF, netlist and views), so its figures are those above. The 1.2 columns
repeat the settled figures of the 1.2 top.

=====  =====  ======  =====  =======  =======  =======  ========  =======  ===========  =========  ===========
Level  Mode   Corner  Check  Nominal  Bound    Failing  At ports  Between  1.2 nominal  1.2 bound  1.2 failing
=====  =====  ======  =====  =======  =======  =======  ========  =======  ===========  =========  ===========
top    func   SS      setup  44.5     -168.8   329      17        -168.8   58.2         -323.5     255
top    func   SS      hold   38.6     -38.2    252      71        -36.2    35.6         -82.9      1,054
top    func   FF      setup  229.7    155.5    0        0         290.7    224.2        139.2      0
top    func   FF      hold   13.3     -35.3    2,616    506       -29.0    11.2         -56.7      2,340
top    shift  SS      setup  298.8    188.6    0        0         817.7    344.7        -7.7       1
top    shift  SS      hold   38.6     -39.6    101      94        -10.3    35.6         -58.6      560
top    shift  FF      setup  571.6    518.9    0        0         1,289.2  623.4        530.2      0
top    shift  FF      hold   12.6     -36.5    740      552       -22.5    12.2         -49.8      1,473
flat   func   SS      setup  44.5     -168.8   348      21        -168.8   44.7         -323.5     254
flat   func   SS      hold   30.7     -47.9    371      185       -36.2    30.7         -82.9      1,296
flat   func   FF      setup  232.1    157.9    0        0         290.7    229.1        134.3      0
flat   func   FF      hold   10.2     -37.9    2,821    603       -29.0    10.2         -56.7      2,526
flat   shift  SS      setup  298.8    188.6    0        0         817.7    344.7        -7.7       1
flat   shift  SS      hold   30.7     -47.1    194      182       -14.0    30.7         -58.6      794
flat   shift  FF      setup  571.6    518.9    0        0         1,289.2  623.4        530.2      0
flat   shift  FF      hold   10.2     -38.9    954      658       -28.2    10.2         -49.8      1,636
=====  =====  ======  =====  =======  =======  =======  ========  =======  ===========  =========  ===========

The 1.0 top loses 213 ps of setup at SS under the bound against the 1.2
top's 382 ps, and its worst hold lies at -38.2 ps at SS and -35.3 ps at FF
against -82.9 and -56.7 ps. No net of the 1.0 top slows a traced path by
more than 25 ps, against 133 ps in the 1.2 top. Its worst setup path is
the same candidate path to the feeder of column 3 (``cand_data[13]``,
-168.8 ps). Its 193 listed candidate nets are all driven by BUFx2,
BUFx3 or BUFx4 buffers, where 76 of the 1.2 top's 86 are driven by
inverters from INVx1 to INVx8, 49 of them INVx1 or INVx2.
The repair does not lower the count of failing hold endpoints at FF, only
their depth: 2,616 in func mode against 2,340, 2,110 of them between
registers against 1,787, at -35.3 ps against -56.7 ps. Its clock branches
run on M6 as in 1.2 (133 of the 142 listed branch nets).
The 1.0 top's model wires hold 1,668 coupling capacitors to 1,268 nets,
356.2 fF. The most coupled are M7 wires on track 46, among them the
clock net ``clknet_leaf_1_clk`` with 3.1 fF.

What stays unchecked
~~~~~~~~~~~~~~~~~~~~

- Glitch noise and timing windows, as above.
- The model wires are quiet signal wires of the least width. Wider chip
  wires, clocks and buses that switch together on the reserved tracks, and
  chip wires on M8 and above, are not modelled.
- Coupling across layers is extracted as ground, for the model wires as for
  the block's own wires, so a wire that crosses an aggressor is not bounded.
- The tile alone and the flat top's tiles are extracted without model
  wires. The merged layout has them.
- The neighbour's wires up to the ports are outside the bound.
- TT is not timed.

Self-test
~~~~~~~~~

``make crosstalk-selftest CROSSTALK_TOP=build/eco/pt_min/iso_top`` adds two
bad inputs to the four above: the session with the reference's arrival
added to the output delays instead of taken off them, and the top's
extraction without model wires given with ``--spef`` while the model wires
are asked for. Both are made by the target itself, the second by an
extraction of the top with ``--model-wires off --extract-only``. It passed
(4 min 59 s)::

   CROSSTALK PASS: no failing endpoint under the bound in 1 sessions of iso_tile
   crosstalk selftest no_coupling: failed as it must: crosstalk: error: build/checks/crosstalk_selftest/no_coupling/iso_tile.spef has no two-node *CAP entry, so it holds no coupling
   crosstalk selftest single_factor: failed as it must: crosstalk: error: iso_tile_func_ss: early paths of the bound scene read the coupling of _09056_ times 2.00, not 0 (27.0176 fF against 4.6304 fF ground and 11.1936 fF coupling)
   crosstalk selftest tight_uncertainty: failed as it must: crosstalk: error: iso_tile has 225 failing endpoints under the bound
   crosstalk selftest cut_summary: failed as it must: crosstalk: error: build/checks/crosstalk_selftest/cut_summary/iso_tile_func_ss.summary has no end line, so the session or its report was cut short
   crosstalk selftest output_sign: failed as it must: crosstalk: error: iso_tile_func_ss: the settled port budgets move the nominal setup slack of a port path that is worst in its group under the written constraints, from g_row[4].g_column[2].u_pair.delta_phi[2]$_DFF_P_/QN to scan_out[1], from 175.336 ps to -191.865 ps under the settled ones
   crosstalk selftest no_model_wires: failed as it must: crosstalk: error: build/checks/crosstalk_selftest/no_model_wires/iso_top.spef holds 0 model wires and 0 coupling capacitors between them and the block's nets, though model wires were asked for
   crosstalk selftest: good input passed, 6 of 6 bad inputs failed as they must

The good tile meets the settled bound in func mode at SS with setup
+4.1 ps and hold +17.0 ps, and under the tight uncertainty the nominal
still meets (+11.7 ps) while the bound fails (-28.9 ps).

Run times
~~~~~~~~~

The sessions now time three scenes, the bound, the settled nominal and
the written constraints, in about the time that the two of the released
bound took. ``make crosstalk`` of the 1.2 layouts took 23 min 45 s with two
sessions at a time of two threads each: the extractions 11 s (tile) and
26 s (top with its model wires), the sessions 49 to 61 s (tile), 125 to
131 s (top) and 464 to 544 s (flat top). The run without model wires took
21 min 0 s, and the run of the 1.0 layouts 22 min 10 s (top 114 to 119 s,
flat top 437 to 510 s). ``make crosstalk-merged
CROSSTALK_TOP=build/eco/pt_min/iso_top CROSSTALK_ARGS="--modes func
--corners ss"`` took 11 min 4 s: 80 s for the merged layout's extraction,
with 2,316 coupling capacitors (466.2 fF) to the model wires, and 543 s for
the session, which gives setup -321.5 ps and hold -76.9 ps under the bound
against -323.5 and -82.9 ps for the flat top.

Release 1.3
-----------

Release 1.3 lays both levels out again against the settled bound. Its
layouts, the three attempts and the release run's figures are in
``runs/crosstalk_layout.rst`` and ``runs/release.rst``: the tile meets the
bound, and the top and the flat top fail it on 17 and 38 endpoints at or
into ports, by up to 9.8 ps and 11.4 ps.
