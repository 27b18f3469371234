# Waitara-ISO

Waitara-ISO is the isolation comparator engine of a Level-1 trigger
correlator. For every detector region it compares each of 16 candidates with
each of 128 particles, sums the pT of the particles inside each candidate's
isolation cone, and divides that cone sum by the candidate's pT. It is built in
ASAP7 at 891 ps (1.122 GHz) and takes one region every 8 cycles. The engine is
hardened as two levels: the comparator tile `iso_tile`, placed eight times,
and the top `iso_top` with eight particle buffer SRAMs. Each particle class
has a least pT, below which a particle adds nothing to a cone.

![Top of release 1.5, north up: the SRAM strip, the north tile row, the spine and the south tile row, routed](runs/iso_top_reset15.png)

**Status: release 1.5 (tag `v1.5`), SIGNOFF PASS at both levels under the
release bars, with every own check and every check of the views passed.**
`make release` ran in a clean clone of commit ef9035e with an empty build
folder (`runs/release.rst`). Release 1.5 times every synchronous reset on an
edge of its own clock and counts `REGIONS` at edge 0 of a drain
(`runs/reset_timing.rst`). Its top meets the crosstalk bound at the top and
flat through a tune stage that swaps threshold flavours on the routed wires,
and its Liberty view agrees with flat timing within the tolerance
(`runs/crosstalk_tune.rst`). The tile's netlist and GDS are release 1.4's.
`signoff/pending` has no row.

Release 1.4 is commit 60ff254 (tag `v1.4`), SIGNOFF PASS under the release
bars with every own check passed. Release 1.3 (commit
ee6f42f, tag `v1.3`) was SIGNOFF PASS at both levels with the crosstalk bound
and the router test open; its layouts rebuild byte for byte. Releases 1.2
(dff5f74, `v1.2`), 1.1 (ccc01ac, `v1.1`) and 1.0 (4ffec86, `v1.0`) are signed
off. The release notes (`doc/release_notes.rst`) say what each release
contains, measures and leaves open.

## Targets and results

Every figure below comes from the release run of commit ef9035e
(`runs/release.rst`): the sign-off's at each level, and the own checks'
on the final layouts. The tile's layout is release 1.4's, and so are its
figures. The last column gives release 1.4's figure where the top's changed.

| Target | Specification | Tile | Top | Top, 1.4 | Source |
|---|---|---|---|---|---|
| Region interval | 8 cycles | | 8 cycles | | bench `test=workload` |
| Latency, first buffer read to last result | at most 40 cycles, the same for every region | | 33 cycles for every region | | bench, `make region-latency` |
| Setup at SS (0.63 V, 100 C), 891 ps | no violation | +53.0 ps | +61.7 ps | +63.0 ps | sign-off slack |
| Setup at SS, scan shift at 200 MHz | no violation | +2,188.7 ps | +542.5 ps | +536.8 ps | sign-off slack |
| Hold at SS and FF, both modes | no violation | +10.5 ps | +13.4 ps | +13.6 ps | sign-off slack |
| Flat timing across both levels | no violation | | setup +47.3 ps, hold +10.5 ps | the same | `make flat-timing` |
| Crosstalk bound (coupling doubled late, removed early, ports at the reference's nominal arrival, model chip wires on the reserved tracks) | no violation | met: setup +35.2 ps, hold +2.8 ps | met: setup +5.7 ps at SS, hold +7.5 ps at FF; flat setup +17.4 ps, hold +1.1 ps at FF | met: +0.2 ps, +4.4 ps; flat +2.9 ps and +2.8 ps | `make crosstalk` |
| Clock nets above the leaves on a rule of twice the spacing | every net | 51 of 51 (98.6% of that wire, the rest tapers at pins) | 385 of 385 (99.7%) | 425 of 425 | `make clock-rule` |
| Port skew at the port registers | sign-off's bar, 5% of the period (44.6 ps) | 4.9 ps | 27.2 ps | 28.4 ps | sign-off clocks |
| Static IR drop | 3% per rail, shared | 0.20% of 1% | 1.27% of 2%, fed at four rows of chip straps (estimate) | 1.22% | sign-off ir |
| SLVT share of cells | at most 28% | 0% | 10.5% | 15.0% | `make measure` |
| Die area (outline goals) | tile 4,690 to 4,850 um2, top at most 83,400 um2 | 4,776.6 um2 | 83,381.9 um2 | | sign-off goals |
| Tile outline | 2:1 at 58% utilization | 97.74 x 48.87 um (a setting), 58.57% placed with spares, 58.50% without, 62.5% routed | | | tile floorplan, `make measure` |
| Top outline | rectangle | | 451.5 x 184.7 um | | top floorplan |
| Pin sides | tile on one long edge; top north, west and east by port | all 372 on the south edge | 0 pins off their edge | | `make floorplan-checks` |
| Channels between tiles | at most 12 um | | 8.10 um | | the same |
| Routing layers | tile M1 to M5, top M1 to M7 | M1 to M5 | M1 to M7 | | the same |
| Reserved M7 tracks | no signal shape | | none of 35,247 M7 shapes | none of 39,474 | `make iso_top-m7-check` |
| A router crosses the top on the reserved tracks | no DRC marker or short, every crossing net on a reserved track | | passed on this layout's abstract: 330 nets, no marker, 294 crossing nets each on its own reserved track | passed on 1.4's abstract, the same counts | `make abstract-route` |
| DRC, LVS | no error beyond a stock block's | pass on the sign-off's windows | pass on the sign-off's windows | | sign-off drc, lvs |
| Cells (placed, no taps or fill) | tile about 25,000, top about 20,000 | 18,480, of which 28 spares (18,452 without) | 46,767, of which 854 spares (45,913 without) | 45,504 | sign-off placement |
| Spare cells | every function register within reach of a cluster | 4 clusters, 3.32 um2 (0.12%), every register within 37.9 um of 40 | 61 clusters, every register within 28.4 um of 30 | 59 clusters, 26.5 um | `make floorplan-checks` |
| Power on the workload (estimate) | | 5.2 mW | 115.4 mW | 116.3 mW | sign-off power |

`COLUMNS` is 4: the first synthesis gave 16,105 tile cells at 4 columns and
12,176 at 3, and 4 is nearer the 25,000 of the estimate. The placed cell
counts without spares are those to compare with the estimate.

The tile's die was sized at floorplan from the netlist's cell area at 58%
utilization, and from release 1.4 it is a setting of that size, because
the top takes its rows and column pitch from it. The clock tree and hold
repair then added cells, so the routed tile fills 62.5% of its core
(2,819 um2 of cells).

The 1.2 top's power (137.6 mW) counted its tiles on a shorter workload
than the top's own. On 1.3's workload it reads 115.0 mW, so power has been
steady since (`runs/power.rst`).

## Deliverables

| Deliverable | Where |
|---|---|
| GDS of tile and top | `make handoff` writes `build/handoff/iso_tile/iso_tile.gds` and `build/handoff/iso_top/iso_top.gds`, the top's with the tiles' layouts. Layouts are built, not committed. |
| Netlists of tile and top | `iso_tile.v` and `iso_top.v` in the same folders |
| Abstracts of tile and top | `iso_tile.lef` and `iso_top.lef` in the same folders, the top's with the reserved M7 tracks open |
| Check that no signal shape of the routed top lies in the reserved M7 tracks | `make iso_top-m7-check` (`scripts/check_reserved_tracks.py`), part of `make signoff` |
| Measured latency of every region in the sustained run | `make region-latency` (`scripts/region_latency.py`), which writes `runs/region_latency.rst`: 33 cycles for each of 24 regions |
| Liberty, SPEF and constraints of both levels | `make handoff`, listed in `doc/integration.rst`: Liberty and constraints at SS, TT and FF |
| Spare cell lists of both levels | `make handoff` writes `spares_iso_tile.txt` and `spares_iso_top.txt` beside each level's views: instance, cell, place, orientation and cluster (`doc/integration.rst`, section on spare cells) |

## Open and unchecked

These items stand open or were not checked in full:

- The crosstalk bound is met with 1.1 ps of hold at FF flat, on
  `cand_data[78]` into `u_cand_buffer.held_data[48]`, whose path holds no
  cell that the tune stage may slow further (`runs/crosstalk_tune.rst`). The
  candidate port's registers still take their clock about 72 ps after the
  reference's nominal arrival at FF under the bound, as in 1.3. A branch of
  their own was tried twice in 1.4 and missed (`runs/crosstalk_layout.rst`).
  Glitch noise is not analysed, and the bound ignores timing windows.
- The tile's Liberty views are written with the layout tool's default
  timing of inputs that carry one signal (as switching together), which
  sign-off's timer does not use. They agree with sign-off within the view
  check's 5 ps; only the top's views time those inputs one at a time.
- The result port, like the readies and `reg_ack`, falls asynchronously
  with its reset, so a receiver that samples it within its setup and hold
  window of the fall of `rst_n` can take a partly cleared beat. The
  interface specification tells the receiver to discard that beat.
- The ready copies reach the ingest's and the candidate buffer's transfer
  flops without timing, by design, since those must see a ready fall as the
  source does. They take no reset from it, and the timed reset clears them
  two edges later. `make reset-paths` lists exactly those endpoints as
  allowed, and it reads the RTL, not the netlist. The sign-off's crossing
  check judges the synchronizers' structure in the netlist.
- The reset benches run in zero-delay simulation, so they show when the
  reset nets change, not that the reset reaches every flop within the cycle.
  That rests on static timing of the synchronizers' outputs. The check that
  the sixteen threshold and least pT values change in one edge passes on
  release 1.4's RTL too, so fault 2 of that RTL is caught only by the
  checks on when the reset nets change. The `REGIONS` bench counts any read
  of address 0 at the memory model as a drain's first read, and its traffic
  has no framing errors, so the clearing of a non-zero `STATUS` or
  `FRAME_ERRORS` by a compute reset is left to the top bench.
- The unknown-value check (`make checks`) runs the RTL from unknown
  values, where an `if` on an unknown condition takes its `else` branch, so
  a register that its reset leaves alone and that feeds only such a
  condition reads as known. It passed RTL whose particle ingest leaves its
  delayed framing error flag out of reset. The top bench from random start
  states (`tests/unit/run_random_start.sh`, in `make ci`) catches that
  flag, on 6 of its 32 seeds, but it judges only the start states that its
  seeds draw, and no check of a netlist from random starts is in CI
  (`runs/random_start.rst`).
- The RTL assertions in the divider and both buffers wait for a port copy of
  the reset, because the timed reset holds its power-up value for its first
  two edges, so they judge nothing before the first reset.
- One new top mutant survives the top bench: `u_reg_release_sync.data_out`
  stuck at 1, which releases the register file before the register port.
  The register port bench catches that fault (6 stale accesses on such a
  top, `runs/reset_timing.rst`).
- Sign-off's DRC ran on the windows that it draws, not on the whole layout.
  Markers in rules that the kit's stock blocks break too are not judged.
- LVS traced the GDS to the cells' pins. The kit has no LVS deck, so no
  device was extracted.
- The SRAM has a typical view only. Timing through the SRAMs, the top's power
  and the IR drop are estimates, with a 10% derate on the SRAM's delays and
  3.5 mW added to each SRAM's own power.
- The top's IR drop assumes the chip feeds every M7 strap from M8 at four
  rows 46.17 um apart (`doc/integration.rst`).
- The scan shift constraints of the hand-off count their port budgets from a
  register outside the clock gates, since OpenSTA passes no clock through a
  gate whose scan enable is held high, while sign-off counts from another.
  The worst shift slack agrees within 1.7 ps (`runs/iso_handoff_views.rst`).
- v1.2's sign-off can't be rerun from its checkout, since the locked bench is
  now the bench of 1.3. Its layouts rebuild byte for byte, as do v1.3's.
- The tile's sign-off bench (`designs/iso_tile.json`) is a copy of the top's
  bench entries without the `+test=least_pt` run, so the tile's bench and
  coverage checks miss that run. No check compares the two files.
- Two top mutants survive the top's bench, as in 1.1 to 1.4, and four tile
  mutants in load enables survive it; each is explained in the sign-off
  records, and the tile's own bench catches the tile's four.
- The release order of the reset synchronizer copies is not covered by
  static timing. A unit bench releases them on different edges instead.
- No metal-only change has yet been made with the spare cells, so their
  use is described (`doc/integration.rst`) but not tried.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls (675 s of steps in a clean clone of commit 0a28e10 with an empty HOME: 23 passed, 0 failed): the model's tests, unit benches (the reset phase and `REGIONS` count benches among them), the top bench from 32 random start states of the engine and its failure on RTL with a register left out of reset, the reset path check and its failure on bad RTL, sign-off of function with coverage and mutants for the tile and the top, the tile and the top through placement and spares with their gates and floorplan checks, the spare cell checks' failures on bad inputs, equivalence of the placed tile with the RTL, and early sign-off of both placed levels. It ends with a line `N passed, N failed`. |
| `make synth`, `make floorplan`, `make place` | The flow's first stages for every level. |
| `make iso_tile-final iso_tile-gds iso_tile-views` | The tile through routing, its GDS, and its LEF and Liberty for the top. |
| `make iso_top-final iso_top-gds` | The top through routing, and its GDS with the tiles'. |
| `make iso_tile-eco`, `make iso_top-eco` | A timing ECO on a level's routed database, on the parasitics of its last sign-off run (`runs/iso_tile_eco.rst`). |
| `make iso_top-crosstalk`, `make iso_top-tune` | The top's repair under the crosstalk bound on its routed wires, and the tune stage after it that swaps threshold flavours on those wires without routing; stages of the top's flow between routing and fill (`runs/crosstalk_layout.rst`, `runs/crosstalk_tune.rst`). |
| `make crosstalk`, `make crosstalk-selftest` | The crosstalk bound of the tile, the top and the flat top, and its self-test (`runs/crosstalk.rst`). |
| `make clock-rule`, `make clock-rule-selftest` | The share of clock wire above the leaves on the clock rule, at each level, and its self-test. |
| `make abstract-route`, `make abstract-route-selftest` | OpenROAD's router on the top's abstract: nets to its pins and across it on the reserved M7 tracks, and the self-test on broken abstracts (`runs/abstract_route.rst`). |
| `make flat-timing-selftest` | The flat timing check on parasitics with one net taken out, which it must fail. |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints of both modes, for each level, in `build/handoff/`, each then read back: the timing views against sign-off's slack, the top's Liberty against flat timing at its ports, and its abstract in a placer and against its GDS. |
| `make handoff-check-selftest` | Each check of the views on a broken copy of its view, which it must fail. |
| `make checks` | The project's own checks: scan shift through every chain, unknown values after reset, flat timing, measurements, region latency, the clock rule, the raw resets' paths through the RTL (`make reset-paths`), and the floorplan, scan and spare cell targets of each placed level. |
| `make spares-selftest`, `make spares-pictures` | The spare cell rules of the scan flush and the floorplan checks on a floating spare input, a missing cluster and a spare flop on a chain, each of which must fail; and a picture of each level's spares (`runs/spares.rst`). |
| `make signoff` | Every level to GDS, then the sign-off command at the tile and the top, the checks of the hand-off views, the own checks and the crosstalk bound. With `-j 2` the tile's sign-off runs while the top is built. It fails if any step failed; an own check that stands in `signoff/pending` is reported as open. `make handoff` also writes each level's list of spare cells. |
| `make release` | `make signoff` with the release bars, under which any open item fails. |

Stages are redone when the content of their inputs changes. Build results go
to `build/`, which you can make a link to a scratch disk.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off. It also needs the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names, with OpenROAD, OpenSTA, Yosys,
Verilator and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The top-level bench and the SRAM model |
| `model/` | The reference model in Python |
| `tests/` | Unit benches, the model's case files, and the inputs of the own checks |
| `constraints/` | Constraints by level and mode |
| `flow/` | Floorplan, grid, placement, clock tree, routing, hand-off and check stages |
| `tools/` | Tool commands, the synthesis script, hooks and the tools' versions |
| `signoff/` | Sign-off configurations and the locked limits |
| `scripts/` | The project's own checks and GDS merge |
| `doc/` | Plan, interface specification, integration notes, design review and release notes |
| `runs/` | The table of runs and a record of each run that decided something |
