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
