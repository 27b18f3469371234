Random start states of the engine
=================================

The test
--------

``tests/unit/run_random_start.sh`` runs the top bench (``tb/iso_top_tb.sv``,
unchanged) on the RTL in the four-state simulator, with every register and
memory word inside ``iso_top`` started at a value drawn from a seed, as at
power-up or after a scan test. The bench asserts both resets before the
first ``clk`` edge and holds them for 6 cycles, longer than the least hold of
the interface specification (section on clocks and resets). Each of the
tests ``registers`` and ``workload`` runs with seeds 1 to 32, the start
state's seed and the bench's ``+seed`` alike:

- ``registers`` reads ``ID``, ``STATUS``, ``FRAME_ERRORS``, ``REGIONS`` and
  the sixteen threshold and least pT registers right after the resets and
  checks their reset values, then its register traffic.
- ``workload`` checks every result beat against the reference model.

A run passes only with exit status 0 and ``BENCH PASS`` as the bench's last
verdict, within 300 s. Three runs go side by side at four threads each.

``tests/unit/run_random_start_selftest.sh`` copies the RTL into the build
folder, takes out the reset of ``frame_error_held`` in the particle ingest
(and fails unless exactly that line changed), runs seeds 3 and 4, and
passes only if both runs of seed 4 fail and both of seed 3 pass.

Both are steps of ``make ci``. CI in a clean clone of commit 0a28e10 with
an empty HOME: 23 passed, 0 failed, 675 s of steps; the bench took 52 s and
its self-test 5 s.

What a missing reset of that flag can show
------------------------------------------

``frame_error_held`` delays the particle port's framing error by one edge
before it counts. Without its reset it keeps, through a compute reset, the
value it had when the reset reached the ingest.

- During operation it is 0 by then. ``part_ready`` falls with ``rst_n``,
  without waiting for an edge, and the engine acts on the reset at the
  third ``clk`` edge. At the edges in between no beat is taken, so the flag
  is loaded with 0 before the reset acts. No functional sequence at the
  ports (``scan_en`` low) after the first reset can therefore show the
  fault. A scan shift of the netlist leaves the registers in any state, as
  power-up does, and that is the state this test draws.
- From a start state in which the flag is 1 and the timed compute reset is
  already low, the flag holds its 1 through the reset. At the first edge
  after the reset ends the ingest counts a framing error that never came:
  ``STATUS`` bits 0 and 2 and ``FRAME_ERRORS[15:0]`` read 1, and no region
  produces results.
- Where the synchronizer starts high, the engine runs two edges before the
  reset arrives, and those load the flag with 0.

A probe module beside the bench, which is not committed, printed the two
nets at the start and after the first four ``clk`` edges, on the faulty
copy (``+test=registers``):

====  ==================  ===========================  ==================
Seed  Flag at the start   Timed compute reset at the   Flag after 4 edges
                          start
====  ==================  ===========================  ==================
3     1                   1 (high)                     0
4     1                   0 (low)                      1
====  ==================  ===========================  ==================

Results
-------

Run from the working tree of commit 0a28e10 (the test's commit), on
2026-12-24:

========================================  ===================================================
RTL                                       ``run_random_start.sh``, 2 tests x 32 seeds
========================================  ===================================================
``rtl/`` as committed                     64 runs passed, 0 failed (46 s)
Copy without the reset of                 52 passed, 12 failed (44 s): seeds 4, 8, 16, 23,
``frame_error_held``                      25 and 28, in both tests
========================================  ===================================================

Excerpts of the faulty copy's runs, seed 4::

    FAIL registers seed 4 (exit 0, verdict 'BENCH FAIL')
           ERROR: cycle 178 at 158.459 ns: STATUS[0] reads 1, expected 0 to 0
           ERROR: cycle 178 at 158.459 ns: STATUS[2] reads 1, expected 0 to 0
           ERROR: cycle 245 at 218.459 ns: FRAME_ERRORS[15:0] reads 1, expected 0 to 0
    FAIL workload seed 4 (exit 0, verdict 'BENCH FAIL')
           ERROR: cycle 619 at 552.237 ns: region 0: result beat 0 missing (drain at edge 593)

The self-test printed ``random start self-test: PASS (the bench failed the
faulty RTL)`` in 4 s.

The unknown-value check (``scripts/xcheck.sh``), which runs the RTL from
unknown values, passed the faulty copy (``XCHECK PASS``). The flag starts
unknown there, and an ``if`` on an unknown condition takes its ``else``
branch in RTL simulation, so the unknown never reaches the count. This is
listed in the README.

Not run
-------

- The other CI steps and the sign-off's function steps, on the faulty
  copy.
- A netlist from random start states in CI. The region latency check runs
  the routed netlist from one random start outside CI.
- Seeds beyond 32. A register left out of reset shows only on seeds that
  draw a value the reset would clear while the timed reset already
  asserts; for this flag that was 6 of 32 seeds.
