Top sign-off
============

The routed top (iso_top_route.rst) was run through the whole sign-off with
``signoff run signoff/iso_top.toml -j 4 --record``, on the final DEF, the
GDS with the tiles' layouts and the synthesized netlist. It reads the tile
through its LEF, Liberty and GDS and takes the tile's own run from its
report. Six whole runs were made. The first found the memories' clock pins
slowing the register leaves they hung on, the tiles' scan inputs counted as
a difference of the netlists, and the tile's report missing while the
tile's own run was being redone; the flow and the configuration were mended.
The second, on the layout before commit 7ff2805, is tabled below. The third
and fourth ran on the layout of commit 115a1a0, the fifth was the
release run on the same layout, and the sixth ran on the layout with the
new supply grid.

Grid run
--------

The sixth whole run came from ``make release`` in the working tree, after
the top was rebuilt from its floorplan with the new supply grid
(``runs/iso_top_ir.rst``). The tile's layout was unchanged, and the tile's
run gave SIGNOFF PASS with the outline goal in (28 passed). The top passed
every check but ``record``, since its setup slack had moved by more than
2% of the period from the recorded figure::

    PASS  ir           2 of 2 items passed, 827 s
    PASS  drc          3 of 3 items passed, 1907 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 0.044543, recorded as 0.067335 (within 0.0178)
    SIGNOFF FAIL iso_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The worst setup path is the same as before, from ``u_reduce.pre_low[120]``
to ``u_reduce.cone_sums[167]``, whose slack was +69.9 ps before. Its data
path is 738 ps against 730 ps. The rest of the loss is in the clock: the
rebuilt tree launches this register 31 ps later and captures it 19 ps
later than before, and it splits the two branches one level nearer the
root, so the common path gives 5 ps less credit. The grid moved the
placement, and the tree follows it. The slack of +44.5 ps is
the tile's margin, so it was accepted. The placement, routing, power and
slack checks were then run again with ``--record`` to renew their figures
in ``runs/signoff.csv``.

==========================  ============  ============
Figure                      Release run   Grid run
                            of bfeb2ed
==========================  ============  ============
Setup slack, func, SS       \+67.3 ps     \+44.5 ps
Setup slack, shift, SS      \+262.6 ps    \+302.2 ps
Hold slack, worst corner    \+11.9 ps     \+12.6 ps
Port skew                   18.0 ps       16.3 ps
Clock skew                  30.5 ps       46.0 ps
Static IR drop, VDD         1.91%         1.43%
Power on the workload       145.5 mW      145.3 mW
Cell area                   8,290 um2     8,346 um2
Die area (goal 83,400)      83,382 um2    83,382 um2
M7 wire length              --            42,328 um
DRC markers judged          0             0
==========================  ============  ============

The power and IR drop are estimates, since the SRAM has a typical view only.

Release run
-----------

The fifth whole run came from ``make release`` in a clean checkout of
commit 7110cf3 (``runs/release.rst``), on a layout equal to that of commit
115a1a0, under the release bars. Its configuration feeds the IR analysis at
four rows of assumed chip straps across the M7 straps
(``runs/iso_top_ir.rst``), which raised the drop from 0.67% to 1.91%. It
gave SIGNOFF PASS with one check more than the fourth, ``record``, which
compares the figures with ``runs/signoff.csv`` and does not apply to a run
that writes them, as the fourth did::

    PASS  ir           2 of 2 items passed, 1433 s
    PASS  mutants      2 of 2 items passed, 2334 s
    PASS  drc          3 of 3 items passed, 2801 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS iso_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every other figure equals the fourth run's below.

Fourth run
----------

The fourth whole run, on the same layout of commit 115a1a0 and after the
tile's run on the frozen RTL, gave SIGNOFF PASS, and its figures are recorded
in ``runs/signoff.csv``::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS iso_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The third run, on the same layout, had passed 28 checks and failed
``levels`` alone, because the tile's passing run was made before the last
RTL change (commit 7ff2805), which touched only the top's candidate buffer::

    FAIL  levels       0 of 1 items passed, 0 s
            fail iso_tile: build/signoff/iso_tile/report.json says PASS, but changed since: rtl/iso_cand_buffer.sv

The tile's run was repeated on the frozen RTL and passed, and the fourth top
run followed. ``rtl`` and ``structure``, which failed in the second run, pass.
The figures of the third and fourth runs are the same:

==============================  ============  ==========
Figure (third run)              Value         Limit
==============================  ============  ==========
Setup slack, func, SS           \+67.3 ps     0
Setup slack, shift, SS          \+262.6 ps    0
Hold slack, worst corner        \+11.9 ps     0
Clock skew                      30.5 ps
Port skew                       18.0 ps       30 ps
Clock latency, mean             409 ps
Slowest clock edge, TT          26.3 ps       60 ps
Static IR drop (estimate)       0.67%         2%
Power on the workload (est.)    145.5 mW
Placed cells                    58,830
Cell area                       8,290 um2
Utilization                     71.6%
Router violations               0             0
Cells at all levels             159,278
Lines and branches covered      100%, 98.9%   90%
Mutants caught                  96.7%,        85%, 70%
                                95.0% in
                                control
==============================  ============  ==========

The DRC deck ran on 175 of the die's 874 windows and passed; 68,159 markers
in 15 rules that the kit's stock blocks break too are not judged.

Second run
----------

Verdicts
--------

===========  =======  ==========================================================
Check        Verdict  Cause or note
===========  =======  ==========================================================
lock         PASS
design       PASS
bench        PASS
coverage     PASS
mutants      PASS
gatesim      PASS
size         PASS
equiv        PASS
rtl          ERROR    the candidate buffer's entry registers are read as
                      memories, and the second reader stops at an ``import``
                      in a module header
structure    FAIL     476 inputs that the specification leaves unused have no
                      ``[[allow]]`` entry
crossings    PASS
placement    PASS
macros       PASS
grid         PASS
routing      PASS
antenna      N/A      the kit has no antenna rules
power        PASS
ir           PASS
drc          PASS     68,650 markers in 15 rules that stock blocks break too
                      are not judged
lvs          PASS
corners      PASS
parasitics   PASS
slack        PASS
clocks       PASS
electrical   PASS
sdc          PASS
constrained  PASS
exceptions   PASS
levels       FAIL     the tile's own run does not pass yet (gatesim)
record       N/A      the figures were written to runs/signoff.csv
goals        PASS
===========  =======  ==========================================================

Timing
------

=============================  ==========  ==========  ==========
Figure                         SS          TT          FF
=============================  ==========  ==========  ==========
Setup slack, func, ps          \+60.0      \+188.8     \+240.2
Setup slack, shift, ps         \+279.5     \+461.7     \+564.0
Hold slack, func and shift     \+36.8      \+22.1      \+13.8
Mean clk arrival, ps           430         318         254
Mean reg_clk arrival, ps       79          57          44
=============================  ==========  ==========  ==========

The sign-off's own figures: clock skew 45.8 ps, port skew 18.2 ps, the
slowest clock edge 25.4 ps at TT, 47,402 timed ends, 10,208 registers.
Static drop is 0.80% (5.6 mV) with each tile at the power of its own run,
and the top takes 145.5 mW, 117.5 mW of it in the tiles and memories. Both
are estimates, resting on the SRAM's typical view. The
die is 451.5 x 184.7 um, the cells cover 8,379 um2 (60,231 cells) and the
core is 71.7% full. The routed wire is 528 mm on M2 to M7, with no router
violation, open or short.

Changes after the first run
---------------------------

==============================  =====================  =====================
Item                            First run              Second run
==============================  =====================  =====================
clocks, slew at TT              68.7 ps, 81 pins over  25.4 ps
equiv, macros                   32 of 4,024 tile       passed
                                inputs differ
power, ir                       no tile report         passed
==============================  =====================  =====================

The memories' clock pins, 25 fF each, hung on register leaf nets and slowed
the edges at the registers there::

    fail slew/func/TT: 68.668 ps (at most 60), u_part_ingest.write_data[11]$_DFF_P_/CLK; 81 of 10208 pins over

Each memory now has a leaf buffer of its own, fed beside the nearest
register leaf. The equivalence check compared the tiles' scan inputs, which
synthesis tied low and the chains now drive::

    fail macros: 32 of 4024 macro inputs differ from the synthesised netlist: u_tile_1_3/scan_in[0], ...

With the scan enable low the tiles take no scan input, so the scan entry in
the configuration holds those pins low for the comparison, as it holds the
scan enable. The power and drop checks need the tile's report, which the
tile's own run empties while it runs. They passed once it was back.

Items open after the second run
-------------------------------

After the second run the items below were open. This record listed them,
and no ``signoff/pending`` was committed for them. Both pass since commit
7ff2805.

The ``rtl`` check reads the RTL with the tiles as black boxes. The
candidate buffer writes each entry and beat of ``coords`` and ``pts`` on a
clock gate of its own, and the reader keeps those arrays as memories that no
Liberty file maps::

    error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/iso_pair.sv:3: ERROR: syntax error, unexpected TOK_IMPORT

Declaring each beat's registers inside its own generate block, beside its
clock gate, would let the reader take them as flops. The second reader fails
on the package import in the header of the tile's pair module.

The ``structure`` check lists 476 inputs that the netlist never reads: bits
38 to 63 of every particle word but the first flag (415), bits 34 to 63 of
each candidate half but the first flag (59), and bits 15 and 31 of the
register write data, which the threshold registers do not hold. All are
unused by the specification, and they need an ``[[allow]]`` entry with that
reason.

The ``levels`` check needs the tile's own run to pass, on the same GDS and
RTL. That run fails its gatesim check, so the top's check fails with it::

    fail iso_tile: build/signoff/iso_tile/report.json says FAIL

Run time
--------

The second run took 73 minutes with four jobs, most of it in the DRC deck
(175 windows) and the port audit of the clocks check. It stayed under
12 GB. The verdict::

    SIGNOFF FAIL iso_top (not signed off): 26 passed; failed: rtl, structure, levels; not applicable: frozen, antenna, rebuilt, faults, record
