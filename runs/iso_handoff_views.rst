Hand-off views read back
========================

``make handoff`` writes the views and then reads each one back
(``flow/view_checks.mk``). This record has three runs: one on the views of
release 1.0 (commit 4ffec86), which found the top's SPEF and Liberty out of
step with sign-off's extraction, one on the views of the 1.1 layout (commit
aa43e3b with the hand-off changes of that release, ``make handoff``), after
the fix, and one on the layouts of release 1.2 with the per-corner
constraints, the tile's views on OpenROAD's extraction and the wider
Liberty check described first below. ``make handoff`` takes the sign-off
reference from ``signoff run signoff/LEVEL.toml --only slack`` on the same
layouts, whose figures equal those of a whole run at every mode and corner.

Each view is read by the tool that a chip team would use for it:

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Against
   * - ``LEVEL.v``, ``LEVEL.spef``, ``LEVEL_MODE_CORNER.sdc``
     - OpenSTA, one session per mode and corner with that corner's
       constraints
     - Sign-off's worst setup and hold slack in each mode at each corner,
       and the register that the port budgets count from at that corner
   * - ``iso_top_ss.lib``, ``iso_top_tt.lib``, ``iso_top_ff.lib``
     - OpenSTA, in a wrapper with the top's ports
     - Flat OpenSTA timing of the top's and the tiles' netlists and SPEF,
       per port group, reset, scan chain and clock port
   * - ``iso_top.lef``
     - OpenROAD's detailed placer and ``check_placement``
     - ``iso_top.gds`` in KLayout, and the reserved M7 tracks

At the top the tiles enter by their hand-off Liberty, as in sign-off. Every
session reads only the hand-off files, the kit's cell Liberty (the tile's
flavours, and SLVT too at the top) and the SRAM's Liberty.

Release 1.2
-----------

The 1.2 layouts (the tile of 1.1 and the ECO's top) were copied into a
build folder of their own, their views and hand-off were written again by
the current flow, and the checks were run against the release run's
sign-off reports. No layout was rebuilt. Every check passed::

   VIEW TIMING PASS: iso_tile, every slack within 5 ps of sign-off (largest 1.7 ps)
   VIEW TIMING PASS: iso_top, every slack within 5 ps of sign-off (largest 1.2 ps)
   VIEW LIBERTY PASS: ss, tt, ff, every port group, scan chain, reset and clock insertion within 3 ps of flat timing (largest 2.7 ps)
   VIEW ABSTRACT PASS: placed legally, every pin on its own GDS net, every GDS pin in the LEF, the reserved M7 tracks open and every other M7 shape blocked

Constraints at each corner
~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run of 1.2 read the top's func setup at FF from the views as
232.5 ps against 225.7 ps at sign-off, on the port path from
``cand_data[73]`` to ``u_cand_buffer.held_data[23]``. Each port budget
counts from the register nearest the mean clock arrival
(``at_mean_arrival``), and sign-off picks that register again in each
one-corner session. The hand-off wrote one file per mode from a session
that held SS and FF together, and named a ``u_cand_buffer`` register at
every corner. At FF that register is clocked 7.5 ps before sign-off's
``u_part_buffer.beat_data[445]``, so in the views the inputs arrived 7.5
ps earlier than at sign-off. The tile's files had the same flaw, within
the tolerance.

The hand-off now writes the constraints of each mode at each corner,
``LEVEL_MODE_CORNER.sdc`` (``flow/handoff_sdc.tcl``). Each file comes from
a session of its own with that corner's cells, the level's macros, the
final DEF and the hand-off SPEF, all read before the constraints, as
sign-off reads them. OpenROAD writes them. The layout tool's timer picked
other registers than sign-off's at every corner of the 1.2 top even in a
one-corner session on the same SPEF (``u_cand_buffer.g_entry[1]`` at SS,
``u_reduce.captured_sum[424]`` at TT, ``u_part_ingest.write_data[22]`` at
FF). The timing check reads each corner's file in a session with that
corner's cells alone, and fails when a written reference register is not
the one that the constraints' own ``at_mean_arrival`` picks in that
session. The check names the SRAM and the tile as macros to it, since it
otherwise takes them from the database that a netlist session lacks.

The registers that the func budgets count from:

========  =======  ======================================  ======================================
Clock     Corner   Release 1.2 hand-off                    Sign-off, and the new hand-off
========  =======  ======================================  ======================================
clk       SS       ``u_cand_buffer.g_entry[0]...``         ``u_threshold_sender.snapshot[73]``
clk       TT       ``u_cand_buffer.g_entry[0]...``         ``u_cand_buffer.g_entry[4]...``
clk       FF       ``u_cand_buffer.g_entry[0]...``         ``u_part_buffer.beat_data[445]``
reg_clk   SS       ``u_reg_bridge.held_write_data[10]``    ``u_reg_bridge.held_write_data[29]``
reg_clk   TT       ``u_reg_bridge.held_write_data[10]``    ``u_reg_bridge.held_write_data[26]``
reg_clk   FF       ``u_reg_bridge.held_write_data[10]``    ``u_reg_bridge.reg_rdata[4]``
========  =======  ======================================  ======================================

The tile's are ``complete_set[7]`` at SS, ``complete_set[4]`` at TT and
``g_row[3]...`` at FF, against ``g_row[0]...`` at every corner before. In
shift mode the scan enable is high, and OpenSTA with the kit's Liberty
passes no clock through a clock gate whose scan enable is held at 1. The
registers behind the gates then drop out of the mean, and the shift files
name other registers than sign-off, which times those registers. A reader
of the views with the kit's Liberty can time the budgets only from such a
register, and the shift figures below agree with sign-off within 1.7 ps.

Worst slack in ps, sign-off against the views of release 1.2 and the new
views:

========  ======  =======  ==========  ==========  ==========  ==========  ==========  ==========
Level     Mode    Corner   Setup,      Setup,      Setup,      Hold,       Hold,       Hold,
                           sign-off    1.2 views   new views   sign-off    1.2 views   new views
========  ======  =======  ==========  ==========  ==========  ==========  ==========  ==========
tile      func    SS       44.7        44.7        44.7        30.7        30.7        30.7
tile      func    TT       252.2       255.2       252.2       17.2        16.4        17.2
tile      func    FF       296.6       300.5       296.6       7.0         8.1         7.0
tile      shift   SS       2,229.8     2,229.5     2,228.1     30.7        30.7        30.7
tile      shift   TT       2,306.7     2,309.7     2,306.8     17.2        16.4        16.1
tile      shift   FF       2,351.1     2,355.0     2,349.8     7.0         8.1         7.9
top       func    SS       59.1        59.1        59.1        34.8        34.6        34.8
top       func    TT       171.9       176.3       171.9       18.1        17.5        18.1
top       func    FF       225.7       232.5       225.7       11.0        8.6         11.0
top       shift   SS       348.9       348.9       348.9       34.8        34.6        34.8
top       shift   TT       526.4       528.9       526.4       18.1        17.5        18.1
top       shift   FF       625.3       629.6       625.3       11.0        10.9        12.1
========  ======  =======  ==========  ==========  ==========  ==========  ==========  ==========

In func mode the new views now give sign-off's figures to 0.05 ps at
every corner. The largest difference is 1.7 ps, in shift mode.

Tile Liberty on OpenROAD's extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's Liberty views were written on the layout tool's own
extraction, while the top's views, the hand-off SPEF and sign-off use
OpenROAD's. ``make iso_tile-views`` now extracts the tile once with
``flow/handoff_spef.tcl`` and writes each corner's view in a session of its
own that reads that SPEF (``flow/tile/views.tcl``). Given instead a SPEF
that the layout tool wrote of its own extraction, in a session outside the
flow, the same script gives the 1.2 views back to 0.22 ps at SS and 0.01 ps
at TT and FF, so the old and new views differ by the extraction alone.

A few arcs of the 1.2 tile, read at 20 ps input and clock transitions and
10 fF of load, in ps:

=======  ===================================  ==========  ==========  ==========
Corner   Arc                                  Old view    New view    Difference
=======  ===================================  ==========  ==========  ==========
SS       Setup of ``part_data[0]``            -18.55      -16.76      +1.79
SS       Setup of ``cand_data[0]``            -18.01      -16.26      +1.75
SS       Clock to ``row_valid``, late rise    364.12      361.68      -2.44
SS       Clock to ``row_sum[61]``, late rise  379.42      371.16      -8.26
SS       Clock insertion, latest              180.85      179.72      -1.13
FF       Setup of ``part_data[0]``            -19.54      -19.04      +0.50
FF       Setup of ``cand_data[0]``            -19.23      -18.75      +0.48
FF       Clock to ``row_valid``, late rise    188.38      187.38      -1.00
FF       Clock to ``row_sum[61]``, late rise  193.93      190.67      -3.26
FF       Clock insertion, latest              107.23      106.86      -0.37
=======  ===================================  ==========  ==========  ==========

Over all 2,024 tables, clock to output moved by 0 to -8.4 ps at SS, -5.3
at TT and -3.3 at FF, setup and hold constraints by -3.7 to +3.5 ps, and
the clock insertion by at most 1.1 ps. The clock pin's capacitance fell by
0.015 fF. The top reads these views in synthesis, layout and sign-off, so
a top built on them will differ from 1.2 by these amounts at its tile
pins. The top's Liberty views, which hold the tile's, were written again
from the 1.2 top on the new tile views. The top's view timing gave the same
figures with the new tile views as with the old.

Liberty check at the scan, reset and clock ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty check now compares every port of the top. The new groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Timed in
     - What the view holds
   * - ``rst``
     - ``rst_n``
     - func, 445 ps before ``clk``
     - The recovery check of the reset synchronizers, as a setup arc at the
       port. No removal, since the functional mode drops the resets' hold
       checks.
   * - ``reg_rst``, ``reg_rst_clk``
     - ``reg_rst_n``
     - func, 5 ns before ``reg_clk`` and 445 ps before ``clk``
     - The same, in each domain the register reset is released into
   * - ``scan0`` to ``scan8``
     - ``scan_in[i]``, ``scan_out[i]``
     - shift (``constraints/iso_top_ports_shift.sdc``), half the 5 ns
       period on either side
     - Setup and hold at the chain's first scan input, and clock to output
       of its last flop. Each chain is a group of its own.
   * - ``clk``, ``reg_clk``
     - The clock ports
     - func, without derates
     - The minimum and maximum clock tree path at no input transition,
       against the earliest and latest arrival of each edge at any
       register or macro clock pin of the flat netlists

The clock pins' pulse width and period arcs are not compared.

Two findings came on the way. First, the flat side read the tiles'
parasitics before the top's, which in OpenSTA drops the tile side of the
nets that cross a tile's edge. The chains' last flops sit in the tiles,
and their scan outputs came out up to 91 ps early (``ss scan1 out setup:
1515.7 ps by the Liberty view, 1606.7 ps flat``). The check now reads the
top's parasitics first. Second, the top's views of release 1.2 hold the
tile views written on the layout tool's extraction. With them the scan
outputs of the tiles' chains read 3.3 to 5.6 ps later than flat timing at
SS and TT, in 11 comparisons (``ss scan1 out setup: 1515.7 ps by the
Liberty view, 1521.3 ps flat, -5.6 ps apart``). With the top's views
written again on the new tile views, every comparison is within 2.7 ps.

The new groups at SS, in ps (the other corners are alike):

============  ================  ======  ==========  ==========  ==========  ==========
Group         Port              Side    Setup,      Setup,      Hold,       Hold,
                                        view        flat        view        flat
============  ================  ======  ==========  ==========  ==========  ==========
rst           ``rst_n``         in      278.5       278.7
reg_rst       ``reg_rst_n``     in      5,045.7     5,045.7
reg_rst_clk   ``reg_rst_n``     in      805.0       805.0
scan0         ``scan_in[0]``    in      2,520.0     2,520.3     -188.5      -188.5
scan0         ``scan_out[0]``   out     1,504.3     1,506.0     831.1       831.4
scan1         ``scan_out[1]``   out     1,518.6     1,521.3     811.7       811.0
scan8         ``scan_in[8]``    in      2,405.6     2,405.6     -2.5        -2.5
scan8         ``scan_out[8]``   out     2,101.2     2,101.6     306.7       306.8
============  ================  ======  ==========  ==========  ==========  ==========

========  ============  ==========  ==========  ==========  ==========
Corner    Clock         Earliest,   Earliest,   Latest,     Latest,
                        view        flat        view        flat
========  ============  ==========  ==========  ==========  ==========
SS        ``clk``       344.3       344.9       545.6       545.6
SS        ``reg_clk``   83.6        83.6        88.5        88.5
FF        ``clk``       209.4       210.1       320.4       320.3
FF        ``reg_clk``   51.0        51.0        54.6        54.6
========  ============  ==========  ==========  ==========  ==========

The rising edge is shown. The earliest arrival is at an SRAM's clock pin,
the latest at a register of the top.

Self-test and run time
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check-selftest`` gained three cases: the tile's FF
constraints with the SS constraints' reference register, the top's SS view
without the arcs of ``scan_in[3]``, and the same view with the release
check of ``rst_n`` raised by 20 ps. On the new 1.2 views every check failed
on its bad view (9 min 19 s)::

   selftest spef_scaled: failed as it must: view_timing: error: iso_tile func at ss: clk budgets count from complete_set[7][4]$_DFF_P_/CLK, the register nearest the mean arrival is active_phi[6][9]$_DFF_P_/CLK
   selftest spef_dropped_net: failed as it must: view_timing: error: iso_tile func at ss: 1 loaded nets without parasitics
   selftest sdc_no_derates: failed as it must: view_timing: error: iso_tile func at ss: clk budgets count from complete_set[7][4]$_DFF_P_/CLK, the register nearest the mean arrival is g_row[4].g_column[3].u_pair.delta_eta[4]$_DFF_P_/CLK
   selftest sdc_input_delay: failed as it must: view_timing: error: iso_tile func at ss: setup slack -16.7 ps from the views, 44.7 ps at sign-off, -61.5 ps apart
   selftest sdc_reference_pin: failed as it must: view_timing: error: iso_tile func at ff: clk budgets count from complete_set[7][4]$_DFF_P_/CLK, the register nearest the mean arrival is g_row[3].g_column[3].u_pair.distance[12]$_DFF_P_/CLK
   selftest liberty_shifted_arc: failed as it must: view_liberty: error: ss cand out setup: -239.8 ps by the Liberty view, -218.4 ps flat, -21.4 ps apart
   selftest liberty_scan_arc_removed: failed as it must: view_liberty: error: ss scan3 in setup: a path on one side only
   selftest liberty_reset_arc_shifted: failed as it must: view_liberty: error: ss rst in setup: 258.5 ps by the Liberty view, 278.7 ps flat, -20.2 ps apart
   selftest lef_moved_pin: failed as it must: view_abstract: error: pin part_valid: M5 (54.184, 184.596) (54.208, 184.68) lies on no GDS pin shape
   selftest lef_reserved_track: failed as it must: view_abstract: error: M7 obstruction (3.072, 0) (4.096, 10) covers reserved track 48
   selftest: 0 of 10 checks passed on a bad view

The scaled SPEF and the constraints without derates move the clock
arrivals, so their first error is the reference register. Both also fail
on the slack (``func at ss: setup slack 33.7 ps from the views, 44.7 ps at
sign-off`` and ``setup slack 87.3 ps``). With the SS register in the FF
constraints the tile's slack moves by only 1.7 ps, within the tolerance,
and the register comparison alone catches it.


All runs used 4 threads, beside other runs on the machine. Writing the
tile's views took 16 s (the extraction and three corners), the top's
Liberty views 14 s, the tile's hand-off 1 min 52 s and the top's 4 min 12
s, most of it in the six OpenROAD sessions that read the top's DEF. The
timing check took 39 s for the tile and 1 min 36 s for the top, the
Liberty check 5 min 18 s (12 sessions, up from 6).

Release 1.1
-----------

Since release 1.0 the SPEF of each level and the top's Liberty views rest
on OpenROAD's extraction of the final DEF, with the kit's rules and via
resistances, as sign-off's does (``flow/handoff_spef.tcl``). The layout
tool's own extraction put about 9% more capacitance on the nets. The
written constraints of the top now hold the SRAM's 10% derate, since the
session that writes them reads the top's cells, SRAM and tile views. Every
check passed::

   VIEW TIMING PASS: iso_tile, every slack within 5 ps of sign-off (largest 3.9 ps)
   VIEW TIMING PASS: iso_top, every slack within 5 ps of sign-off (largest 4.6 ps)
   VIEW LIBERTY PASS: ss, tt, ff, every port group within 3 ps of flat timing (largest 0.8 ps)
   VIEW ABSTRACT PASS: placed legally, every pin on its own GDS net, every GDS pin in the LEF, the reserved M7 tracks open and every other M7 shape blocked

========  ======  =======  ==========  ==========  ==========  ==========  ==========  ==========
Level     Mode    Corner   Setup,      Setup,      Difference  Hold,       Hold,       Difference
                           sign-off    views                   sign-off    views
========  ======  =======  ==========  ==========  ==========  ==========  ==========  ==========
tile      func    SS       44.7        44.7        -0.0        30.7        30.7        -0.0
tile      func    TT       252.2       255.2       +2.9        17.2        16.4        -0.7
tile      func    FF       296.6       300.5       +3.9        7.0         8.1         +1.1
tile      shift   SS       2,229.8     2,229.5     -0.3        30.7        30.7        -0.0
tile      shift   TT       2,306.7     2,309.7     +2.9        17.2        16.4        -0.7
tile      shift   FF       2,351.1     2,355.0     +3.9        7.0         8.1         +1.1
top       func    SS       78.1        78.1        -0.0        33.2        30.2        -2.9
top       func    TT       197.1       197.6       +0.5        18.6        17.8        -0.8
top       func    FF       242.7       247.3       +4.6        10.5        8.6         -1.9
top       shift   SS       363.0       363.0       -0.0        33.2        30.2        -2.9
top       shift   TT       536.7       539.2       +2.5        18.6        17.8        -0.8
top       shift   FF       632.4       636.7       +4.3        10.5        11.1        +0.6
========  ======  =======  ==========  ==========  ==========  ==========  ==========  ==========

At SS the views now give sign-off's setup slack to 0.3 ps. The
differences at TT and FF, and in hold, remain within the 5 ps tolerance:
sign-off extracts each corner on its own and sets the port budgets'
reference register again at each corner, while the hand-off has one SPEF and
the one reference register that the writer's session chose. Note that the
views read hold at FF at the top as +8.6 ps, against sign-off's +10.5 ps.

The Liberty views against flat timing, in ps:

========  =======  ======  ==========  ==========  ==========  ==========
Corner    Group    Side    Setup,      Setup,      Hold,       Hold,
                           view        flat        view        flat
========  =======  ======  ==========  ==========  ==========  ==========
SS        part     in      561.7       561.9       -367.5      -367.5
SS        part     out     -245.6      -245.2      529.1       529.4
SS        cand     in      540.5       540.6       -327.7      -327.5
SS        cand     out     -214.0      -213.6      530.8       531.1
SS        res      out     -331.1      -330.9      508.2       508.4
SS        reg      in      4,607.0     4,607.6     -44.1       -43.7
SS        reg      out     4,553.3     4,553.7     228.8       228.8
TT        part     in      567.8       568.0       -275.5      -275.5
TT        part     out     -59.3       -59.1       386.3       386.4
TT        cand     in      538.1       538.2       -251.7      -251.5
TT        cand     out     -41.4       -41.0       390.0       390.1
TT        res      out     -129.9      -129.1      371.3       371.4
TT        reg      in      4,731.9     4,732.4     -41.8       -41.5
TT        reg      out     4,690.5     4,690.8     156.1       156.1
FF        part     in      561.6       561.8       -223.1      -223.1
FF        part     out     45.5        45.7        304.4       304.6
FF        cand     in      520.3       520.4       -209.5      -209.3
FF        cand     out     54.4        54.6        307.5       307.6
FF        res      out     -26.0       -25.8       292.6       292.7
FF        reg      in      4,804.5     4,804.8     -37.0       -37.0
FF        reg      out     4,768.3     4,768.5     114.4       114.5
========  =======  ======  ==========  ==========  ==========  ==========

The first run of the Liberty check on the 1.1 layout failed, with the views
still written on the layout tool's extraction and the flat side on the new
SPEF (``ss res out setup: -309.6 ps by the Liberty view, -330.9 ps flat,
+21.3 ps apart`` and 34 more). ``flow/top/liberty.tcl`` now reads the
hand-off extraction. The abstract check found the 1.1 layout's 17,422 M7
shapes inside the obstruction or the pins, with none on a reserved track.

``make handoff-check-selftest`` on the 1.1 views failed every check on its
bad view (4 min 38 s)::

   selftest spef_scaled: failed as it must: view_timing: error: iso_tile func at ss: setup slack 33.7 ps from the views, 44.7 ps at sign-off, -11.0 ps apart
   selftest spef_dropped_net: failed as it must: view_timing: error: iso_tile func: 1 loaded nets without parasitics
   selftest sdc_no_derates: failed as it must: view_timing: error: iso_tile func at ss: setup slack 87.3 ps from the views, 44.7 ps at sign-off, +42.6 ps apart
   selftest sdc_input_delay: failed as it must: view_timing: error: iso_tile func at ss: setup slack -16.4 ps from the views, 44.7 ps at sign-off, -61.1 ps apart
   selftest liberty_shifted_arc: failed as it must: view_liberty: error: ss cand out setup: -235.0 ps by the Liberty view, -213.6 ps flat, -21.4 ps apart
   selftest lef_moved_pin: failed as it must: view_abstract: error: pin part_valid: M5 (54.184, 184.596) (54.208, 184.68) lies on no GDS pin shape
   selftest lef_reserved_track: failed as it must: view_abstract: error: M7 obstruction (3.072, 0) (4.096, 10) covers reserved track 48
   selftest: 0 of 7 checks passed on a bad view

Release 1.0
-----------

The rest of this record is the run on the views of release 1.0.

Timing views against sign-off
-----------------------------

The written constraints name the SS library of ``BUFx2_ASAP7_75t_R`` in
every ``set_driving_cell``, since the session that wrote them held SS and
FF as corners (their header lists both). A session with FF cells alone
stops at that line, so the check reads each mode once with all three
corners defined, SS first, as the writer did.

::

   VIEW TIMING PASS: iso_tile, every slack within 5 ps of sign-off (largest 3.5 ps)
   view_timing: error: iso_top shift at ss: setup slack 290.3 ps from the views, 302.2 ps at sign-off, -11.9 ps apart
   VIEW TIMING FAIL: iso_top, 3 problems

========  ======  =======  ==========  ==========  ==========  ==========  ==========  ==========
Level     Mode    Corner   Setup,      Setup,      Difference  Hold,       Hold,       Difference
                           sign-off    views                   sign-off    views
========  ======  =======  ==========  ==========  ==========  ==========  ==========  ==========
tile      func    SS       44.7        41.2        -3.5        30.7        31.6        +0.8
tile      func    TT       252.2       254.2       +2.0        17.2        16.6        -0.6
tile      func    FF       296.6       298.3       +1.6        7.0         7.9         +0.9
tile      shift   SS       2,229.8     2,227.6     -2.2        30.7        31.6        +0.8
tile      shift   TT       2,306.7     2,308.7     +2.0        17.2        16.6        -0.6
tile      shift   FF       2,351.1     2,352.8     +1.6        7.0         7.9         +0.9
top       func    SS       44.5        35.1        -9.5        38.6        39.3        +0.6
top       func    TT       181.4       173.0       -8.4        21.9        21.5        -0.4
top       func    FF       231.4       229.1       -2.2        13.3        11.2        -2.1
top       shift   SS       302.2       290.3       -11.9       38.6        39.3        +0.6
top       shift   TT       476.1       471.1       -5.0        21.9        21.5        -0.4
top       shift   FF       573.3       572.6       -0.7        12.6        11.2        -1.4
========  ======  =======  ==========  ==========  ==========  ==========  ==========  ==========

All figures are in ps. The difference comes from the extraction alone. With
sign-off's own SPEF in place of the hand-off's, the same netlist, written
SDC and Liberty give the sign-off figures to 0.1 ps at SS (tile 44.72 and
30.73 ps, top 44.54, 302.19 and 38.63 ps). The hand-off's SPEF is the
layout tool's extraction, which puts more capacitance on the nets than
OpenROAD's extraction that sign-off runs:

==========  ===========================  ===========================
Level       Hand-off SPEF                Sign-off SPEF
==========  ===========================  ===========================
tile        14.02 pF on 19,717 nets      12.63 pF on 19,717 nets
top         91.45 pF on 64,137 nets      83.91 pF on 63,661 nets
==========  ===========================  ===========================

OpenROAD's ``extract_parasitics`` on the tile's final DEF, with the kit's
via resistances from ``setRC.tcl`` set on the cut layers, gives 12.63 pF
and a read-back of 44.72 and 30.73 ps at SS, equal to sign-off. Release 1.1
takes its hand-off SPEF from that extraction.

The tolerance is 5 ps. Once the extraction is the same as sign-off's, the
views reproduce sign-off to 0.1 ps, so the tolerance only has to hold the
extraction's spread. The tile's extraction moves its slack by at most
3.5 ps, and a difference beyond 5 ps means that the SPEF is timed
differently from the layout that was signed off. The top is pessimistic by
up to 11.9 ps at SS and so fails the check.

The written SDC of the top lacks the 10% derate on the SRAMs'
``fakeram7_64x256`` cells. The hand-off session of the top reads the
Makefile's RVT and LVT cell Liberty alone, without SLVT, the SRAM or the
tile, because ``handoff-iso_top-views`` is no target under
``build/iso_top/``, where the top's Liberty settings apply. Its log says
so::

   [WARNING STA-0354] cell '*/fakeram7_64x256' not found.

With the derate put back, the top's worst setup and hold slack at SS do
not move (44.54 and 38.63 ps on sign-off's SPEF), since no worst path runs
through an SRAM.

Liberty views against flat timing
---------------------------------

Both sides read ``constraints/iso_top_ports.sdc``: the two clocks on their
ports, propagated, asynchronous to each other, the sign-off's uncertainties
and the 5% derates on cell and net delays, 10 fF on every output and no
input driver, as the views were written. The port budgets of the
integration notes (360 ps at ``part_*``, 445 ps at ``cand_*`` and the
outputs, 5 ns at ``reg_*``) count from the clock port. In the wrapper the
clock reaches the view's clock pin at time zero, where the view's setup
and hold constraints and clock-to-output arcs begin. In the flat netlists
the same edge at the port runs through both clock trees to the registers.
Both frames time the same edge at the same port, so the slacks compare
directly. The slack is the same quantity in both, though it is no budget
slack: the budgets of the integration notes count from the mean arrival at
the port registers, which is why the outputs show negative figures here.

The views' setup and hold constraints were written with the derates, and
their clock-to-output arcs without. A derate on cell delays, and none on
checks, times the views as the flat netlists, to 2.0 ps. With no derate
on either side, the inputs' setup slack by the views is 24 to 35 ps below
flat timing at SS.

::

   VIEW LIBERTY PASS: ss, tt, ff, every port group within 3 ps of flat timing (largest 2.0 ps)

========  =======  ======  ==========  ==========  ==========  ==========
Corner    Group    Side    Setup,      Setup,      Hold,       Hold,
                           view        flat        view        flat
========  =======  ======  ==========  ==========  ==========  ==========
SS        part     in      554.2       552.7       -331.7      -331.2
SS        part     out     -243.9      -243.9      559.1       559.9
SS        cand     in      538.3       536.4       -340.8      -340.9
SS        cand     out     -238.0      -237.7      537.4       537.8
SS        res      out     -360.1      -361.0      514.4       515.0
SS        reg      in      4,558.2     4,558.6     -11.3       -10.7
SS        reg      out     4,686.8     4,686.9     189.6       189.7
TT        part     in      552.7       551.5       -256.0      -256.1
TT        part     out     -55.9       -55.5       401.8       402.1
TT        cand     in      517.2       515.9       -264.6      -264.6
TT        cand     out     -51.8       -51.1       389.8       389.9
TT        res      out     -146.4      -147.5      370.9       371.2
TT        reg      in      4,698.5     4,698.8     -17.6       -17.1
TT        reg      out     4,780.7     4,780.8     128.2       128.3
FF        part     in      549.7       548.7       -214.1      -214.1
FF        part     out     48.1        48.1        311.9       312.2
FF        cand     in      501.5       500.4       -219.4      -219.4
FF        cand     out     54.8        55.0        303.6       303.7
FF        res      out     -29.0       -30.1       288.8       289.1
FF        reg      in      4,776.4     4,776.5     -18.7       -18.5
FF        reg      out     4,833.2     4,833.2     93.7        93.7
========  =======  ======  ==========  ==========  ==========  ==========

All figures are in ps, with the budgets at the clock ports. The ``res_*``
group has outputs only.

Abstract in the placer and against the GDS
------------------------------------------

OpenROAD read the technology LEF, the three cell flavours' LEFs, the SRAM's
LEF, the tile's and the top's abstracts, and a small chip with the engine
and four buffers, one at a pin on each edge that holds pins. The engine was
placed at (17.28, 20.25) um, on the site grid and on the M7 pitch, so that
the chip's M7 tracks count from its west edge as its own do. Each buffer
started 5 um inside the engine, and the detailed placer moved it out::

   max displacement            5.3 u
   abstract: check_placement found no violation
   view_abstract: placer: u_particle_buffer at (74.898, 204.93), PLACED

KLayout then read ``iso_top.gds`` and traced the pin layers (M4 to M7, with
M7 joined to M6 through V6, so that every supply strap takes the name of
the one strap that carries its label)::

   view_abstract: outline: LEF 451.494 x 184.68 um, GDS (0,0;451.494,184.68)
   view_abstract: pins: 1423 LEF pin shapes of 1327 pins probed in the GDS
   view_abstract: labels: 1327 in the GDS top cell on M4, M5, M7, 1327 names
   view_abstract: tracks: M7 from 0.016 um at 0.064 um, 7055 tracks, 2352 reserved
   view_abstract: tracks: 147 M7 obstruction shapes, 0 on a reserved track
   view_abstract: tracks: 98 M7 pin shapes, 0 on a reserved track
   view_abstract: M7: 15927 GDS shapes, 0 pieces outside the obstruction and the pins
   VIEW ABSTRACT PASS: placed legally, every pin on its own GDS net, every GDS pin in the LEF, the reserved M7 tracks open and every other M7 shape blocked

A track is reserved when its index modulo 48 is below 16, and a shape
covers it when it overlaps the track's 32 nm wire.

Self-test
---------

``make handoff-check-selftest`` writes broken copies of the views under
``build/view_selftest/`` and runs the check of each on its copy. The timing
cases break the tile's views, which pass. Every check failed on its bad
view::

   selftest spef_scaled: failed as it must: view_timing: error: iso_tile func at ss: setup slack 26.4 ps from the views, 44.7 ps at sign-off, -18.4 ps apart
   selftest spef_dropped_net: failed as it must: view_timing: error: iso_tile func: 1 loaded nets without parasitics
   selftest sdc_no_derates: failed as it must: view_timing: error: iso_tile func at ss: setup slack 82.6 ps from the views, 44.7 ps at sign-off, +37.8 ps apart
   selftest sdc_input_delay: failed as it must: view_timing: error: iso_tile func at ss: setup slack -21.2 ps from the views, 44.7 ps at sign-off, -66.0 ps apart
   selftest liberty_shifted_arc: failed as it must: view_liberty: error: ss cand out setup: -259.0 ps by the Liberty view, -237.7 ps flat, -21.3 ps apart
   selftest lef_moved_pin: failed as it must: view_abstract: error: pin part_valid: M5 (54.184, 184.596) (54.208, 184.68) lies on no GDS pin shape
   selftest lef_reserved_track: failed as it must: view_abstract: error: M7 obstruction (3.072, 0) (4.096, 10) covers reserved track 48
   selftest: 0 of 7 checks passed on a bad view

Run time
--------

On 8 threads, beside the release run of another checkout, ``make
view-checks`` took 9 min 13 s: sign-off's slack 1.5 min for the tile and
3.3 min for the top, the timing views 0.6 and 1.3 min, the Liberty views
2.8 min and the abstract 0.2 min. Within ``make signoff`` the checks take
their reference from the whole sign-off runs instead (``VIEW_REFERENCE=signoff``),
which leaves out the two slack runs. The self-test took 5 min 10 s.

Open and unchecked
------------------

- No router has read the abstract, and no DRC ran on a chip around it.
- The Liberty check compares every port of the top, but not the paths
  between the two clocks, nor the clock pins' pulse width and period arcs.
- The tile's Liberty views are compared with flat timing only inside the
  top's.
- In shift mode the written constraints count from registers that the
  kit's Liberty clocks with the scan enable high, which are not the ones
  sign-off takes.
- The 1.2 sign-off reports were made with the tile views on the layout
  tool's extraction. No top has yet been built or signed off on the new
  tile views.
- For the 1.2 run ``make`` was kept from the layouts by marking them old
  (``make -o``), and the hand-off and checks ran target by target rather
  than as ``make handoff`` or ``make signoff``.
