Own checks of the tile and the top
==================================

These checks cover what sign-off leaves to the project: the scan chains, unknown
values after reset, flat timing across the tile boundary, the figures of each
level and the latency of every region on the netlist. Each reads the final
stage of each level, and fails when it is missing. With ``--stage latest`` a
check reads the latest stage that the flow has saved instead, for use while
the layouts change, and says so in its result line. Each prints its
progress, ends with a PASS or FAIL line and exits nonzero on failure. A
missing input, a missing report section, a line it cannot read, a crash or a
time-out fails it. Work files go to ``build/checks/``.

==================  ==============================================  ==============================
Target              Script                                          Tools
==================  ==============================================  ==============================
``scan-flush``      ``scripts/scan_flush.py``,                      the simulator, four states,
                    ``tests/scan/scan_flush_tb.sv``                 kit cell models
``xcheck``          ``scripts/xcheck.sh``,                          the simulator, four states
                    ``tests/xcheck/iso_top_xcheck_tb.sv``
``flat-timing``     ``scripts/flat_timing.py``,                     the layout tool's timer
                    ``scripts/flat_timing.tcl``,
                    ``scripts/write_parasitics.tcl``
``measure``         ``scripts/measure_level.py``,                   the layout tool
                    ``scripts/measure_level.tcl``
``region-latency``  ``scripts/region_latency.py``                   Verilator and the simulator,
                                                                    kit cell models
floorplan-checks    ``scripts/check_floorplan.py``,                 Python alone
                    ``scripts/check_top_floorplan.py``
==================  ==============================================  ==============================

Release 1.2 adds three checks and runs the others on the ECO's top as well:

=========================  =============================================  ==============================
Target                     Script                                         Tools
=========================  =============================================  ==============================
``endpoint-compare``       ``scripts/compare_endpoints.py``,              OpenROAD's extraction and
                           ``scripts/compare_endpoints.tcl``              timer
``crosstalk``,             ``scripts/crosstalk.py``,                      OpenROAD's extraction,
``crosstalk-pt_min``       ``scripts/crosstalk.tcl``,                     OpenSTA
                           ``scripts/crosstalk_extract.tcl``
``checks-pt_min``          the scripts above, with options for the        as above
                           patched design file and the ECO's folder
=========================  =============================================  ==============================

The kit models RVT cells only, so the first simulation target writes renamed
LVT and SLVT copies of the kit's models to ``build/checks/cells/``, together
with the list ``models.f``. ``scan-flush`` and ``measure`` have ``-tile`` and
``-top`` targets of their own.

Results on the current layouts
------------------------------

``make checks`` and ``make iso_top-m7-check`` ran in every release run
(``runs/release.rst``). The figures below come from the release run of 1.1
on commit ccc01ac, with release 1.0's in brackets where they changed. The
tile's figures did not change.

==================  ======  =======================================================
Check               Result  Figures
==================  ======  =======================================================
scan-flush (tile)   PASS    4 chains of 788, 788, 788 and 789 flops
scan-flush (top)    PASS    8 chains through the tiles, and 77 flops on ``reg_clk``
xcheck              PASS    no unknown control or result output after reset
flat-timing         PASS    func SS setup +40.7 ps (+34.9), hold +30.2 ps at SS
                            and +10.5 ps at FF; across the tile boundary setup
                            +253.9 ps into and +376.7 ps out of the tiles, hold
                            +57.9 and +13.9 ps at FF; shift setup +362.5 ps
measure (tile)      PASS    17,858 cells, SLVT 0%, utilization 60.6%, clk skew
                            26.8 ps and insertion 159 to 185 ps at SS
measure (top)       PASS    38,637 cells (59,597), SLVT 3.8% (6.1%), utilization
                            69.4% (71.7%), clk skew 41.0 ps and insertion 396 to
                            437 ps at SS (397 to 455); reg_clk skew 6.3 ps
region-latency      PASS    24 regions, 33 cycles on the RTL and the netlist
m7 check            PASS    none of 17,520 M7 shapes on a reserved track
floorplan-checks    PASS    tile: 58.9% placed, 2:1, 372 pins on the south
                            edge, M1 to M5, 4 chains; top: channels 8.10 um,
                            8 memories, 0 pins off their edge, 147 of 147
                            reserved groups blocked, 10,192 scan flops
==================  ======  =======================================================

Scan shift
~~~~~~~~~~

The chains are traced in the netlist from each ``scan_in`` through the scan
inputs, buffers and inverters to ``scan_out``; at the top a chain that enters a
tile takes the length and inversions of that tile chain, traced in the tile's
netlist. A scan flop on no chain, a net that leads to no scan input or to two,
or a chain that ends on the wrong port fails the check. The bench then shifts
a pseudo-random pattern with ``scan_en`` high, from an unknown state, through
every chain. A chain passes when its output turns known after exactly its
traced length and every later bit equals the bit shifted in that many clocks
before, inverted when the chain has an odd count of inversions::

    scan_flush: iso_top chain 0: 4408 flops, 4434 inversions, through u_tile_0_0[0] u_tile_0_0[1] u_tile_0_0[2] u_tile_0_0[3]
    scan_flush: iso_top chain 1: length 4409, invert 1, first known after 4409 shifts, 257 bits checked, 0 wrong, 0 unknown
    scan_flush: iso_top chain 8: length 77, invert 1, first known after 77 shifts, 4589 bits checked, 0 wrong, 0 unknown
    SCAN FLUSH PASS: iso_top, 9 chains

The top's shift took 3 to 5 s in the simulator, the tile's 1 s.

Unknown values
~~~~~~~~~~~~~~

The RTL top starts from X with every input known, asserts both resets by an
edge at 0.1 ns and holds them. From the fourth clk edge on, the bench samples
``part_ready``, ``cand_ready`` and ``res_valid`` on every falling clk edge,
every ``res_*`` data port whenever ``res_valid`` is low, and ``reg_ack`` on every
falling ``reg_clk`` edge. After the release it reads and writes registers,
sends three regions and a fourth that a compute reset cuts off. It fails on any
unknown sample, and also when no result beat or acknowledge was seen::

    472 clk samples (448 with res_valid low), 24 result beats, 41 reg_clk samples, 4 acknowledges
    0 errors
    XCHECK PASS

Flat timing
~~~~~~~~~~~

Both levels' netlists are linked into one design, the tile's parasitics are
read into each of the eight tiles (``read_spef -path``) and the top's into the
rest. ``write_parasitics.tcl`` extracts each level from its final database
with the platform's ``rcx_patterns.rules`` and writes the netlist from the same
database. Each mode and corner runs in a session of its own (12 to 14 s each
on 4 threads). The release run of 1.1 gave:

======  ======  =====  =======  =======  ===========  =============
Mode    Corner  Check  WNS ps   TNS ps   Into tiles   Out of tiles
======  ======  =====  =======  =======  ===========  =============
func    SS      setup  \+40.7   0.0      \+253.9      \+376.7
func    SS      hold   \+30.2   0.0      \+145.1      \+54.8
shift   SS      setup  \+362.5  0.0      \+4,362.9    \+1,921.6
shift   SS      hold   \+30.2   0.0      \+145.1      \+54.8
func    FF      hold   \+10.5   0.0      \+57.9       \+13.9
shift   FF      hold   \+10.5   0.0      \+57.9       \+13.9
======  ======  =====  =======  =======  ===========  =============

The worst hold path at FF lies inside a tile, as in 1.0. Out of the tiles
hold at FF fell from +33.6 to +13.9 ps, since 1.1 pads only the ends under
the margin. Release 1.0's grid run gave:

======  ======  =====  =======  =======  ===========  =============
Mode    Corner  Check  WNS ps   TNS ps   Into tiles   Out of tiles
======  ======  =====  =======  =======  ===========  =============
func    SS      setup  \+34.9   0.0      \+101.8      \+298.6
func    SS      hold   \+31.5   0.0      \+136.7      \+75.9
shift   SS      setup  \+293.4  0.0      \+4,210.8    \+1,839.1
shift   SS      hold   \+31.5   0.0      \+136.7      \+75.9
func    FF      hold   \+10.5   0.0      \+52.7       \+33.6
shift   FF      hold   \+10.5   0.0      \+52.7       \+33.6
======  ======  =====  =======  =======  ===========  =============

The last two columns are the worst slack of a path through a tile's input or
output pins. The worst hold path into a tile at FF::

    Startpoint: g_column[0].u_feeder.cand_data[20]$_DFF_P_
    Endpoint: u_tile_0_0/input_cand_data[20]$_DFF_P_

An earlier run, on the top's database from before the candidate port was
registered (commit 766ee23), failed: func setup at SS was -24.8 ps (TNS
-157.5 ps), from ``cand_data[63]`` to the enable of a candidate buffer clock
gate, as in the top's own final report. An earlier top database also missed
shift hold at FF by 1.9 ps, from ``scan_in[8]`` to
``u_reg_bridge.reg_rdata[28]``. Both paths are gone from the final layout.

The timer warns that the tile's SPEF gives 24 nets more than once, and sums
their entries. On the top's placed database of 17:05, with estimated wires,
it also warned of 868 nets without parasitics, all unread input bits, unread
memory outputs, tie cells and open adder outputs; on the routed top it does
not.

Figures
~~~~~~~

``build/checks/measure_iso_tile.txt`` and ``measure_iso_top.txt`` hold the
tables. Cells leave out taps, fill and decaps. Insertion delay and skew are
taken without derates at the flops' clock pins, clock gates and macros left
out, as the earliest early and the latest late arrival of each clock.

=====  ======  ======  =====  ========  ===========  ======================  =========
Level  Cells   SLVT    Util.  Clock     Registers    Insertion, SS / FF ps   Skew, SS
=====  ======  ======  =====  ========  ===========  ======================  =========
tile   17,858  0%      60.6%  clk       3,153        159-185 / 91-107        26.8 ps
top    59,597  6.1%    71.7%  clk       10,125       397-455 / 240-270       58.4 ps
top                           reg_clk   83           67-73 / 38-41           5.6 ps
=====  ======  ======  =====  ========  ===========  ======================  =========

The figures are those of the grid run. Each expected clock must have
arrivals at both corners: ``clk`` at the tile, ``clk`` and ``reg_clk`` at the
top.

Region latency
~~~~~~~~~~~~~~

The bench's ``+test=workload`` prints the latency of each of its 24 regions.
On the RTL (Verilator) and on the top's final netlist with the tile's inside,
every region took 33 cycles. The check fails when the regions' latencies
differ, or exceed 40 cycles, or differ between the RTL and the netlist, or
when no region was measured. The netlist run uses the four-state simulator
from a random start of the top's registers, 1.5 to 2 minutes.
``runs/region_latency.rst`` is written by the check and names the commit it
measured. The same run in
Verilator (``REGION_LATENCY_SIMULATOR=verilator``), on the top database of
17:18, also gave 33 cycles for every region, but its build took 35 minutes and
5.6 GB, and one C++ compile in it stopped with an internal compiler error
before a retry finished; the run itself took 9 s.

Checks shown to fail
--------------------

Each check was run once on a broken copy in ``build/checks/broken/``:

* ``scan_flush.py`` on a tile netlist with the ``SE`` pin of
  ``active_eta[0][0]$_DFF_P_`` tied to 0: chain 0 stayed unknown
  (``258 unknown``), ``SCAN FLUSH FAIL``. With one ``SI`` tied to 0 instead,
  the trace fails (``net _01753_ in iso_tile leads to 0 scan inputs``).
* ``xcheck.sh`` with a copy of ``iso_result_out.sv`` whose reset loads the
  result data rather than zeros: ``res_sum_0 is unknown`` from the fourth
  edge on, 200 errors, ``XCHECK FAIL``.
* ``measure_level.py`` on a copy of the tile's final database with every third
  cell swapped to SLVT: ``SLVT is 33.3% of the cells, over 28%``,
  ``MEASURE FAIL``.
* ``flat_timing.py`` on a truncated copy of the tile's database: the layout
  tool stops (``ORD-0054``), ``FLAT TIMING FAIL``.
* ``region_latency.py`` on a copy of the top's final netlist with the ``D``
  pin of ``u_result_out.res_valid$_DFF_P_`` tied to 1: the bench saw result
  beats during the reset (``BENCH FAIL``), ``REGION LATENCY FAIL``. A build
  stopped by a signal also ended in ``REGION LATENCY FAIL``.

When the checks were made stricter, each new way to fail was shown once on a
broken input in ``build/checks_hardening/``:

* ``region_latency.py`` on saved workload logs with region 5 at 34 cycles on
  both the RTL and the netlist: ``the regions' latencies differ on the RTL:
  33 cycles in regions 0 1 2 3 4 6 7 ... 23, 34 cycles in region 5``,
  ``REGION LATENCY FAIL``. With the region lines removed: ``the netlist run
  printed no region latency``.
* ``check_reserved_tracks.py`` on the routed top's DEF without its
  ``SPECIALNETS`` section, which the old check passed on 14,721 shapes:
  ``m7 check: FAIL, the DEF has no SPECIALNETS section``. With one via
  renamed to an unknown name, which the old check skipped: ``m7 check: FAIL,
  1 unknown via name in the routing``. Without the M7 track statement:
  ``the DEF has no TRACKS X statement for M7``. On the tile's DEF, which has
  no M7: ``no M7 shapes at all``. With the first track moved by 16 tracks:
  ``8660 of 17311 M7 shapes lie on reserved tracks``.
* ``measure_level.py`` on the top with ``reg_clk`` held at 0 by case
  analysis, which the old check passed without a ``reg_clk`` row: ``clock
  reg_clk reaches 83 register clock pins but none has an arrival at ss``,
  ``MEASURE FAIL``.
* ``measure_level.py``, ``flat_timing.py``, ``scan_flush.py`` and
  ``region_latency.py`` on a build folder without final databases: ``no final
  database in ... (--stage latest takes the latest stage)`` and a FAIL line
  from each.
* ``flat_timing.py`` with a hold false path from every clock added to the
  top's constraints: ``func ss hold: worst slack INF, total 0.0, not both
  finite``, ``FLAT TIMING FAIL``.
* ``abstract_m7.py``, which opens the reserved tracks in the top's abstract,
  on an abstract with one M7 supply strap moved onto a reserved track:
  ``pin VDD from x 86.016 to 86.304 um covers reserved track 1344``, and on
  one without an M7 obstruction: ``expected one whole-block M7 obstruction,
  found 0``.

Limits of these checks
----------------------

In the RTL an ``if`` on an unknown condition takes its ``else`` branch, so an
unknown reset or enable can still drive known values; the unknown-value check
sees only what reaches the ports. The scan bench leaves the functional inputs
floating, so a flop that misses the scan enable shows as unknown bits rather
than wrong ones. Flat timing uses one extraction for both corners, since the
platform's rules hold one, and the SRAM's only Liberty at both corners.

The ECO's top
-------------

``make checks-pt_min`` on the layout of commit cfd1f59, which the release
run of 1.2 rebuilt byte for byte, passed every check in 4 minutes:

::

   SCAN FLUSH PASS: iso_top, 9 chains, top from final, tile from final
   XCHECK PASS
   MEASURE PASS: iso_top from final, SLVT 8.8%, utilization 70.0%
   FLAT TIMING PASS: tile from final, top from final
   REGION LATENCY PASS: 24 regions, 33 cycles
   check_top_floorplan: build/eco/pt_min/iso_top/final.def: PASS
   m7 check: PASS, none of 25151 M7 shapes lies on a reserved track

The chains hold 4,417 to 4,614 flops and the ninth 77, with every new flop
on a chain. Flat timing gives setup +40.7 ps and hold +10.5 ps, 1.1's own
paths, and +345.8 ps of setup in shift mode. The clock skew over all the
top's registers rose from 41.0 to 142.3 ps at SS, since the registers
behind the new clock gates take their clock 60 to 100 ps after the leaves'
own. The floorplan check reads the ECO's final DEF, since the ECO has no
placed DEF of its own. ``make endpoint-compare`` and ``make crosstalk``
fail, as ``signoff/pending`` says; their records are
``iso_top_pt_min_eco.rst`` and ``crosstalk.rst``.


Nets at a tile pin
------------------

A net that crosses a tile edge takes part of its wire from each SPEF. The
flat check reads the tile's file into each of the eight tiles by
``read_spef -path`` and the top's file at the top, and until now it read the
tiles first. In OpenSTA that order drops the tile's side of these nets
(Crosstalk bound, section How the bound is timed), so both orders were
timed in the layout tool's timer and in OpenSTA 3.1.0 on release 1.2's
layouts, the tile of 1.2 and the ECO's top, with the files that the check
extracts.

The net below is ``_14387_``, driven by ``_35651_/Y`` (INVx1) at the top and
loading ``u_tile_1_2/input976/A`` through ``u_tile_1_2/cand_data[5]``. The
top's SPEF holds 0.246 fF of its wire and the tile's 0.320 fF. The driver
delay is the arc from A rising to Y falling at SS, and the wire delay is the
wire arc to the load.

===========  ===========  ========  ===========  ===========  ===============================
Timer        Order        Wire fF   Driver ps    Wire ps      Nets at tile pins short of wire
===========  ===========  ========  ===========  ===========  ===============================
layout tool  tiles first  0.566     20.93        0.170        0 of 2,194
layout tool  top first    0.566     20.93        0.170        0 of 2,194
OpenSTA      tiles first  0.000     16.53        0.000        2,194 of 2,194
OpenSTA      top first    0.566     20.92        0.170        0 of 2,194
===========  ===========  ========  ===========  ===========  ===============================

In the layout tool's timer every one of the 2,194 nets at a tile pin had
the same wire capacitance and wire delays in both orders, to 0.00001 fF and
0.001 ps, and each net's wire capacitance is the sum of its totals in the
two files (two nets differ by up to 0.02 fF). OpenSTA counted all 2,194
drivers as partly annotated with the tiles first and none with the top
first, and with the tiles first it timed the driver on the load's pin
capacitance alone (0.506 fF), with no wire model. With the top first the two
timers agree on these nets within 0.12 fF and 0.12 ps. Both list 1,000
drivers without parasitics in either order, and with the top first none of
them is loaded. They are unused adder outputs and SRAM read bits.

The layout tool's timer has a limit of its own. It counts a driver as
annotated when its network holds only one side of such a net. With the
tile's side of ``cand_data[5]`` taken out of the tile's SPEF, ``_14387_``
kept 0.246 fF of wire, the wire delay fell to 0 and the driver delay to
18.47 ps, and the annotation report still found 0 partly annotated
drivers.

Fix
~~~

The order and the method were both changed. The top's file is now read
first, as OpenSTA needs, although the layout tool's timer gives the same
figures either way. Each session then fails on every load that no parasitic
network joins to its driver. It takes the loads of every driver that the
annotation report lists, and for each net at a tile pin it asks for an
Elmore delay above zero from each driver to each load. Each session prints
its count::

   flat_timing: func at ss: 1000 drivers without parasitics, 2194 nets at tile pins with 3155 loads, 0 loads without parasitics

To time release 1.2's top, copy its ``final.odb`` into a folder of your
build and name that folder, for example
``make flat-timing FLAT_TIMING_TOP=build/eco/pt_min/iso_top``. The run took
27 s on 4 threads. Worst slack before and after the change:

======  ======  =====  ==========  ==========
Mode    Corner  Check  Before ps   After ps
======  ======  =====  ==========  ==========
func    SS      setup  \+40.7      \+40.7
func    SS      hold   \+31.5      \+31.5
shift   SS      setup  \+345.8     \+345.8
shift   SS      hold   \+31.5      \+31.5
func    FF      hold   \+10.5      \+10.5
shift   FF      hold   \+10.5      \+10.5
======  ======  =====  ==========  ==========

No figure moved. At three decimals both orders give the same worst slack in
every session (for example +40.716 ps of setup and +10.546 ps of hold at
FF), and the paths across the tile boundary kept their slack. Only the
order of the eight equal hold paths at FF in the worst-path report changed.

Self-test
~~~~~~~~~

``make flat-timing-selftest`` runs the whole check on the current layouts,
then func mode at SS on five copies of the parasitics, each with one net
taken out. The nets are the first with plain names of each kind. It passes
only when the whole parasitics pass and each copy fails naming exactly the
loads that lost their wire, in 60 s on 4 threads:

===================================================  =====================================
Net taken out                                        Check's message
===================================================  =====================================
the tile's side of input ``cand_data[0]``            8 loads, one in each tile
the tile's side of output ``row_first``              8 loads at the top, one for each tile
``_03175_`` inside the tile                          8 loads, one in each tile
the top's side of ``_13370_`` into ``u_tile_0_0``    1 load
``_13373_`` of the top                               1 load
===================================================  =====================================

::

   flat_timing: error: func ss: loaded net _13375_ has no parasitics from _34639_/Y to u_tile_0_0/input941/A
   flat_timing: error: func ss: loaded net _13370_ has no parasitics from _34634_/Y to u_tile_0_0/input981/A
   FLAT TIMING FAIL
   FLAT TIMING SELFTEST PASS: 5 inputs with a net taken out failed, the whole parasitics passed

With the Elmore test taken out of a scratch copy of the check, the three
copies that lose one side of a net at a tile pin passed, and the self-test
failed. The old order loses no net in the layout tool's timer, so the
self-test does not use it. A net inside one level whose network leaves out
a load is caught only if the timer lists its driver as partly annotated,
which it did in none of these runs. OpenSTA itself does not run in the
check.

Clock rule
----------

``make clock-rule`` (``scripts/check_clock_rule.py``) reads each level's final
DEF and sorts its clock nets into leaves, which reach a register, memory or
tile clock pin, and nets above them, whose loads are all buffers, inverters
and clock gates. It fails unless every net above the leaves carries a rule
whose spacing is at least twice the layer's on every layer, and it gives the
share of that wire which runs on the rule rather than in the tapers at the
pins. On the release configuration's layouts (``runs/crosstalk_layout.rst``,
attempt 3)::

   check_clock_rule: iso_tile: 51 of 51 nets above the leaves carry the rule (100.0%)
   check_clock_rule: iso_tile: wire above the leaves 1361.1 um, 1340.9 um on the rule (98.5%), 20.2 um in tapers at pins, 0.0 um without a rule
   check_clock_rule: iso_top: 425 of 425 nets above the leaves carry the rule (100.0%)
   check_clock_rule: iso_top: wire above the leaves 20506.7 um, 20432.5 um on the rule (99.6%), 74.1 um in tapers at pins, 0.0 um without a rule

On release 1.2's layouts it fails: the tile has 9 of 51 nets on the rule
(23.1% of the wire) and the top none of 398. ``make clock-rule-selftest``
shows it failing on the tile with the rule taken off ``clknet_0_clk`` and on
a rule of the default spacing::

   clock rule self-test: unruled DEF failed as it must:   clknet_0_clk carries no rule (27.2 um)
   clock rule self-test: narrow DEF failed as it must:   _03154_: rule CTS_NDR_0 spaces M1, M2, M3, M4, M5, M6, M7 under 2.0 times
   clock rule self-test: PASS (the check failed both bad inputs)
