Tile sign-off
=============

The routed tile was judged in full with ``signoff run signoff/iso_tile.toml
-j 4`` on the final database (``build/iso_tile/final.def``), its GDS and the
synthesized netlist. Each whole run takes about 25 minutes, most of it
building the top-level bench, which tests all eight copies of the tile
where they stand in the top.

Verdict
-------

Every check passes but gatesim, which fails in the top's divider and not in
the tile. It stands in ``signoff/pending``, so the verdict is open::

    OPEN  gatesim      0 of 22 items passed, 1205 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN iso_tile (not signed off): 26 passed; open: gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

=====================  ======================  ======================
Run                    First                   Second
=====================  ======================  ======================
Layout                 final database          the same, rebuilt
                                               byte for byte
GDS                    with write times        without write times
gatesim                fail                    open (pending row)
record                 written (``--record``)  17 of 17 figures within
                                               2%
Verdict                FAIL                    OPEN
Run time               25.6 min                23.6 min
=====================  ======================  ======================

=============  =======  ==================================================
Check          Verdict  Note
=============  =======  ==================================================
lock           pass
design         pass
bench          pass     all eight tiles tested through the top's bench
coverage       pass     100% of lines and branches
mutants        pass     100% over all modules, 80% in control logic
gatesim        open     pending: see below
size           pass     16,101 logic cells of 50,000 planned
equiv          pass     with scan_en at 0, scan outputs not compared
rtl            pass     232 of 9,589 points rest on random cycles
structure      pass
crossings      pass     one clock, no crossing
placement      pass
grid           pass
routing        pass     no router violation, no open or short
power          pass     8.03 mW on the workload
ir             pass     0.21% drop, against 1%
drc            pass     no marker outside the rules stock blocks break
lvs            pass     metal and vias traced to every pin
corners        pass
parasitics     pass
slack          pass     both modes, three corners
clocks         pass
electrical     pass
sdc            pass
constrained    pass
exceptions     pass
antenna        n/a      the kit has no antenna rules
macros         n/a      the tile holds no macro
frozen         n/a      nothing is frozen
rebuilt        n/a      no committed view is listed
levels         n/a      no hardened block inside
goals          n/a      no goal has a bound
faults         n/a      no fault is listed
record         pass     figures of ``runs/signoff.csv``
=============  =======  ==================================================

Figures
-------

=========================  ============  ==============================
Figure                     Sign-off      Layout tool, final stage
=========================  ============  ==============================
Setup slack, SS            \+44.7 ps     \+40.7 ps
Setup slack, TT and FF     \+252, +297   --
Hold slack, SS             \+30.7 ps     --
Hold slack, FF             \+7.0 ps      \+7.5 ps (worst of SS, FF)
Hold slack, TT             \+17.2 ps     --
Clock skew                 13.6 ps       --
Clock latency, SS          169 ps        150 to 175 ps
Clock-pin slew, TT         27.6 ps       28.8 ps
Port skew                  4.9 ps        --
Placed cells               17,858        17,858
Cell area                  2,733 um2     2,751 um2 (with taps)
Utilization                60.6%         61%
Wire length                83,937 um     --
IR drop                    0.21%         --
Power                      8.03 mW       --
=========================  ============  ==============================

Setup and hold at sign-off lie within 5 ps of the layout tool's extracted
timing. The shift mode has over 2.2 ns of setup slack at every corner, and
the same hold paths as the functional mode.

Gatesim
-------

All 22 runs, on the synthesized and on the final netlist, fail the same way
from the random and all-ones starts::

    run workload, seed 1, clk period 0.891 ns
    [0] %Error: iso_divider.sv:193: Assertion failed in iso_top_tb.dut.g_candidate[0].u_divider: 'assert' failed.

The assertion checks the start spacing of a candidate's divider in the
top. At time 0 the divider's synchronized reset and its start input hold
the random start values, so the check fires before reset acts. The bench
built from the RTL alone, with the tile as RTL, fails in the same place
when it starts from the same random state, and passes from zeros. The cause
is the assertion in the top's RTL, so the row stays pending until the
assertion waits for reset.

Notes
-----

The DRC deck ran on 36 of the die's 50 windows; 12,280 markers lie in nine
rules that the kit's stock blocks break too, and are not judged. Four
mutants in the clock-gate enables survived, as a stuck load enable only
costs power; the control bar passed at 80%.
