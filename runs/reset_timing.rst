Timed resets and the REGIONS count, release 1.5
===============================================

Cause
-----

Release 1.4's reset synchronizers cleared their output as soon as ``rst_n`` or
``reg_rst_n`` fell. That output is the synchronous reset of every register
behind it, so its fall reached the result register, the status counts, the
threshold and least pT registers and the tiles at no set time against
``clk``. A fall close to an edge could leave a result beat partly cleared
with ``res_valid`` high, a count that never stood, or a region compared with
a mixture of old and reset thresholds. Zero-delay simulation gives every
register the reset at once, and the sign-off does not judge reset-domain
crossings, so no earlier check showed it. ``REGIONS`` also counted a region
on the edge that registered its first read request, one edge before the
memories took the read, so a read racing a compute reset could count a
region that never read the buffer.

Fix
---

Commit ac1400b and the ones after it (the plan, section on clocking and
resets, and the interface specification, sections on clocks and resets and
on resets):

- A domain synchronizer passes both edges of its reset through two clocked
  flops. The copies that gate ``part_ready``, ``cand_ready``, ``reg_ack``
  and now the result port still assert at once.
- The ``clk`` side of the register reset is held until the ``reg_clk`` side
  has left reset, through a two-flop synchronizer, so that an aborted
  request is never applied after the reset ends.
- The bridge's start term and acknowledge register take the timed reset
  alone.
- ``REGIONS`` counts on ``read_first``, at edge 0 of a drain.
- The RTL assertions in the divider and both buffers also wait for a port
  copy of the reset, because the timed reset holds its power-up value for
  its first two edges. Sign-off's gate-level runs from random starts
  stopped on the divider's check at 1 ns before this (commit 6d32ce9).

The register reset's late window moved from 41 to 44 cycles, and the status
registers read 0 from the fourth ``clk`` edge after ``rst_n`` falls. Each
reset must be held low for two cycles of its clock.

Tests
-----

Each new test was run on release 1.4's RTL and on this RTL:

======================================  ==============================  ==================
Test                                    Release 1.4's RTL               This RTL
======================================  ==============================  ==================
``run_reset_phase.sh`` (``rst_n`` at    FAIL, 263 checks, such as       PASS
51 phases, ``reg_rst_n`` at 32)         ``compute_rst_n changed to 0
                                        8 ps after a clk rise``
``run_regions_count.sh`` (500 reads,    FAIL, 341 checks, such as       PASS
28 races with a compute reset)          ``returned 8 (7 or 0
                                        allowed)``
``make reset-paths`` (the RTL's raw     FAIL, 238 endpoints             PASS
reset paths)
``run_regport.sh`` (register port,      not run on 1.4's wiring         PASS, 5,881 checks
rewired as the top now is)
Locked top bench, 12 runs               --                              PASS
Top bench from three random starts and  not run (at ac1400b it          PASS, 36 runs
all ones (RTL, Verilator)               stopped on the divider's and
                                        the candidate buffer's checks)
======================================  ==============================  ==================

``make reset-paths-selftest`` fails the check on synchronizers that assert
at once and on a start term that takes the acknowledge's copy. The register
port bench fails on a top whose release synchronizer is bypassed (6 stale
accesses) and on one whose acknowledge gate is removed.

Layout
------

The tile's netlist does not change, and its layout and GDS are release
1.4's. The top was built again from synthesis with the new RTL. Its first
layout met nominal timing, but the crosstalk bound's check read hold at FF
of -6.4 ps on 44 endpoints, the write data of ``u_sram_a0``, and setup at SS
of -5.2 ps from ``cand_data[71]``. The repair under the bound had read those
paths as met, because its extraction left out the model chip wires on the
reserved M7 tracks that the check adds, and they couple the memory's clock
wire. The repair now extracts with the same model wires (commit f07be4a),
and the top was built again from its crosstalk stage.

.. image:: iso_top_reset15.png

The routed top of this run, north up.

Crosstalk repair rounds on the top, as the repair estimated each before
routing its changes, and the check of the bound on the routed result
(setup at SS / hold at FF, in ps):

====================================  ==============  ==============  ================
Run                                   Repair, start   Repair, end     Check, routed
====================================  ==============  ==============  ================
Two rounds, no model wires            -1.5 / -21.4    +0.3 / -2.8     -5.2 / -6.4
                                                                      (44 endpoints)
Two rounds, model wires               +4.0 / -18.1    +3.2 / +0.8     setup +1.6, hold
                                                                      at SS -6.2 (1)
Three rounds, model wires (this       -2.2 / -6.6     +5.2 / +7.0     -3.5 (1) / +5.6
commit)                               (round 3)
====================================  ==============  ==============  ================

The check on the last layout, from ``make crosstalk``::

    Level     Mode   Corner  Check    Nominal ps  Bound ps  Change ps  Failing  At ports  Reg to reg ps
    iso_top   func   ss      setup          62.5      -3.5      -66.0        1         1           21.3
    iso_top   func   ff      hold           13.4       5.6       -7.8        0         0            7.5
    flat      func   ss      setup          53.0       8.3      -44.8        0         0           21.3
    flat      func   ff      hold           10.4      -0.9      -11.3        1         1            2.8
    CROSSTALK FAIL

The failing top path runs from ``part_data[28]`` into
``u_part_ingest.write_data[28]`` through three hold buffers. The third round
added the last of them for hold at FF and estimated setup at SS at +5.2 ps.
The routing of its changes took 8.7 ps of that. Both failures are on port
paths, whose window between setup at SS and hold at FF under the bound is a
few ps. The bound stays open in ``signoff/pending``. A fourth round or a
cell swap on that path was not tried.

Sign-off
--------

On the build of commit 39e359d, with ``--record``::

    SIGNOFF PASS iso_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iso_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  gatesim      24 of 24 items passed, 1334 s
    PASS  mutants      2 of 2 items passed, 2370 s
        note: survivor 17 (all): rtl/iso_top.sv:165: u_reg_release_sync.data_out stuck at 1 in 'register_clk_assert_n & register_released', in the logic of register_clk_rst_n

The own checks (``make checks iso_top-m7-check``) passed: scan flush at both
levels, XCHECK, measure, flat timing, region latency, both floorplan checks,
the clock rule, ``make reset-paths`` and the M7 check.

==============================  ===============  ===============
Top figure                      Release 1.4      This commit
==============================  ===============  ===============
Placed cells                    45,504           46,767
Spare cells                     826 in 59        854 in 61
                                clusters         clusters
SLVT share                      15.0%            10.5%
Setup, func, SS                 \+63.0 ps        \+61.7 ps
Setup, shift, SS                \+536.8 ps       \+542.5 ps
Hold, SS                        \+39.0 ps        \+38.0 ps
Hold, FF                        \+13.6 ps        \+13.4 ps
Port skew (bar 44.6 ps)         28.4 ps          27.2 ps
Power on the workload           116.3 mW         115.4 mW
IR drop                         1.22%            1.27%
Wire length                     570,723 um       571,666 um
Crosstalk bound, top            met              setup -3.5 ps
==============================  ===============  ===============

The checks of the hand-off views (``make view-checks``) passed but one::

    VIEW TIMING PASS: iso_tile, every slack within 5 ps of sign-off (largest 1.4 ps)
    VIEW TIMING PASS: iso_top, every slack within 5 ps of sign-off (largest 0.0 ps)
    view_liberty: error: ss part in setup: 505.3 ps by the Liberty view, 510.3 ps flat, -4.9 ps apart
    VIEW ABSTRACT PASS: placed legally, every pin on its own GDS net, every GDS pin in the LEF, the reserved M7 tracks open and every other M7 shape blocked

The worst flat path of that group runs from ``part_valid`` into
``u_part_ingest.state[1]`` through five hold cells that the crosstalk repair
added. The view is pessimistic there by 4.9 ps against a tolerance of 3 ps.
Why the written arc differs was not traced, and ``signoff/pending`` lists it.

Not run on this layout: the router test of the abstract and ``make
release`` from a clean checkout.
