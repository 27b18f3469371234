# Waitara-ISO

Waitara-ISO is the isolation comparator engine of a Level-1 trigger
correlator. For every detector region it compares each of 16 candidates with
each of 128 particles, sums the pT of the particles inside each candidate's
isolation cone, and divides that cone sum by the candidate's pT. It is built in
ASAP7 at 891 ps (1.122 GHz) and takes one region every 8 cycles. The engine is
hardened as two levels: the comparator tile `iso_tile`, placed eight times,
and the top `iso_top` with eight particle buffer SRAMs. Each particle class
has a least pT, below which a particle adds nothing to a cone.

![Top of release 1.3, north up: the SRAM strip, the north tile row, the spine and the south tile row, routed](runs/iso_top_crosstalk_layout.png)

**Status: release 1.3, SIGNOFF PASS at both levels, two own checks open.**
Release 1.3 is commit ee6f42f (tag `v1.3`). One `make release` run from a
clean checkout gave SIGNOFF PASS under the sign-off's release bars at
`iso_tile` and `iso_top`, and every own check and check of the views passed
but the crosstalk bound, which fails on a few port paths of the top and the
flat top (`runs/release.rst`). The router test of the top's abstract, run
beside the release, also failed. Both stood in `signoff/pending`, so the
release is not signed off in full. Since release 1.3 the abstract's M7
obstruction carries the wire's width as its rule width, and the router test
passed on the abstract of the 1.3 layout written that way
(`runs/abstract_route.rst`); the crosstalk bound is still open.
Release 1.2 (commit dff5f74, tag `v1.2`) was SIGNOFF PASS at every level with
three own checks open. Releases 1.1 (ccc01ac, `v1.1`) and 1.0 (4ffec86,
`v1.0`) are signed off. The release notes (`doc/release_notes.rst`) say what
each release contains, measures and leaves open.

## Targets and results

Every figure below comes from the release run of release 1.3
(`runs/release.rst`): the sign-off's at each level, and the own checks' on
the final layouts. The last column gives release 1.2's figure where the
top's changed.

| Target | Specification | Tile | Top | Top, 1.2 | Source |
|---|---|---|---|---|---|
| Region interval | 8 cycles | | 8 cycles | | bench `test=workload` |
| Latency, first buffer read to last result | at most 40 cycles, the same for every region | | 33 cycles for every region | | bench, `make region-latency` |
| Setup at SS (0.63 V, 100 C), 891 ps | no violation | +42.5 ps | +61.9 ps | +59.1 ps | sign-off slack |
| Setup at SS, scan shift at 200 MHz | no violation | +2,164.2 ps | +550.9 ps | +348.9 ps | sign-off slack |
| Hold at SS and FF, both modes | no violation | +9.1 ps | +12.6 ps | +11.0 ps | sign-off slack |
| Flat timing across both levels | no violation | | setup +35.9 ps, hold +8.9 ps | setup +40.7 ps, hold +10.5 ps | `make flat-timing` |
| Crosstalk bound (coupling doubled late, removed early, ports at the reference's nominal arrival, model chip wires on the reserved tracks) | no violation | met: setup +22.5 ps, hold +1.7 ps | open: setup -6.0 ps at SS, hold -9.8 ps at FF, 17 endpoints, all at ports; flat -2.3 ps and -11.4 ps, 38 endpoints | -323.5 ps, -56.7 ps | `make crosstalk` |
| Clock nets above the leaves on a rule of twice the spacing | every net | 51 of 51 (98.5% of that wire, the rest tapers at pins) | 425 of 425 (99.6%) | none | `make clock-rule` |
| Port skew at the port registers | sign-off's bar, 5% of the period (44.6 ps) | 5.0 ps | 24.2 ps | 15.1 ps | sign-off clocks |
| Static IR drop | 3% per rail, shared | 0.19% of 1% | 1.39% of 2%, fed at four rows of chip straps (estimate) | 1.21% | sign-off ir |
| SLVT share of cells | at most 28% | 0% | 11.2% | 8.8% | `make measure` |
| Die area (outline goals) | tile 4,690 to 4,850 um2, top at most 83,400 um2 | 4,776.6 um2 | 83,381.9 um2 | | sign-off goals |
| Tile outline | 2:1 at 58% utilization | 97.74 x 48.87 um, 62.1% routed | | | tile floorplan, `make measure` |
| Top outline | rectangle | | 451.5 x 184.7 um | | top floorplan |
| Pin sides | tile on one long edge; top north, west and east by port | all 372 on the south edge | 0 pins off their edge | | `make floorplan-checks` |
| Channels between tiles | at most 12 um | | 8.10 um | | the same |
| Routing layers | tile M1 to M5, top M1 to M7 | M1 to M5 | M1 to M7 | | the same |
| Reserved M7 tracks | no signal shape | | none of 36,378 M7 shapes | | `make iso_top-m7-check` |
| A router crosses the top on the reserved tracks | no DRC marker or short, every crossing net on a reserved track | | open in 1.3: an M7 spacing marker beside each crossing net on tracks 0 and 15 (293 on 1.2's abstract). After 1.3, with the obstruction at wire width: passed on the 1.3 layout's abstract, 330 nets, no marker, 294 crossing nets on their own tracks; self-test not rerun | not tried | `make abstract-route` |
| DRC, LVS | no error beyond a stock block's | pass on the sign-off's windows | pass on the sign-off's windows | | sign-off drc, lvs |
| Cells (placed, no taps or fill) | tile about 25,000, top about 20,000 | 18,302 | 44,776 | 42,722 | sign-off placement |
| Power on the workload (estimate) | | 5.2 mW | 115.5 mW | 137.6 mW | sign-off power |

`COLUMNS` is 4: the first synthesis gave 16,105 tile cells at 4 columns and
12,176 at 3, and 4 is nearer the 25,000 of the estimate.

The tile's die was sized at floorplan from the netlist's cell area at 58%
utilization. The clock tree and hold repair then added cells, so the routed
tile fills 62.1% of its core (2,801 um2 of cells).

## Deliverables

| Deliverable | Where |
|---|---|
| GDS of tile and top | `make handoff` writes `build/handoff/iso_tile/iso_tile.gds` and `build/handoff/iso_top/iso_top.gds`, the top's with the tiles' layouts. Layouts are built, not committed. |
| Netlists of tile and top | `iso_tile.v` and `iso_top.v` in the same folders |
| Abstracts of tile and top | `iso_tile.lef` and `iso_top.lef` in the same folders, the top's with the reserved M7 tracks open |
| Check that no signal shape of the routed top lies in the reserved M7 tracks | `make iso_top-m7-check` (`scripts/check_reserved_tracks.py`), part of `make signoff` |
| Measured latency of every region in the sustained run | `make region-latency` (`scripts/region_latency.py`), which writes `runs/region_latency.rst`: 33 cycles for each of 24 regions |
| Liberty, SPEF and constraints of both levels | `make handoff`, listed in `doc/integration.rst`: Liberty and constraints at SS, TT and FF |

## Open and unchecked

These items stand open or were not checked in full:

- OpenROAD's router keeps wide-metal spacing from the abstract's M7
  strips, so the reserved tracks at the edges of each group (0 and 15) get
  a spacing marker, though the engine's own metal is far enough away
  (`signoff/pending`, `runs/abstract_route.rst`). The integration notes say
  how to route until the abstract carries `DESIGNRULEWIDTH`. The final
  check ran on 1.2's abstract; on 1.3's, which has the same strips, only an
  earlier version of it ran.
- The crosstalk bound fails at the top and flat on a few port paths
  (`signoff/pending`, `runs/crosstalk_layout.rst`): hold at FF into
  `u_cand_buffer.held_data[13]` by 9.8 ps, setup at SS from `cand_data[3]`
  by 6.0 ps, and hold at FF out of `res_index_*` by up to 1.1 ps. Every
  path between registers meets it, and the tile meets it. Glitch noise is
  not analysed, and the bound ignores timing windows.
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
  now the bench of 1.3. Its layouts rebuild byte for byte.
- Two top mutants survive the top's bench, as in 1.1 and 1.2, and four tile
  mutants in load enables survive it; each is explained in the sign-off
  records, and the tile's own bench catches the tile's four.
- The release order of the reset synchronizer copies is not covered by
  static timing. A unit bench releases them on different edges instead.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls (546 s in a clean clone of commit c396eec with an empty HOME: 16 passed, 0 failed): the model's tests, unit benches, sign-off of function with coverage and mutants for the tile and the top, the tile and the top through placement with their gates and floorplan checks, equivalence of the placed tile with the RTL, and early sign-off of both placed levels. It ends with a line `N passed, N failed`. |
| `make synth`, `make floorplan`, `make place` | The flow's first stages for every level. |
| `make iso_tile-final iso_tile-gds iso_tile-views` | The tile through routing, its GDS, and its LEF and Liberty for the top. |
| `make iso_top-final iso_top-gds` | The top through routing, and its GDS with the tiles'. |
| `make iso_tile-eco`, `make iso_top-eco` | A timing ECO on a level's routed database, on the parasitics of its last sign-off run (`runs/iso_tile_eco.rst`). |
| `make iso_top-crosstalk` | The top's repair under the crosstalk bound on its routed wires, a stage of the top's flow between routing and fill (`runs/crosstalk_layout.rst`). |
| `make crosstalk`, `make crosstalk-selftest` | The crosstalk bound of the tile, the top and the flat top, and its self-test (`runs/crosstalk.rst`). |
| `make clock-rule`, `make clock-rule-selftest` | The share of clock wire above the leaves on the clock rule, at each level, and its self-test. |
| `make abstract-route`, `make abstract-route-selftest` | OpenROAD's router on the top's abstract: nets to its pins and across it on the reserved M7 tracks, and the self-test on broken abstracts (`runs/abstract_route.rst`). |
| `make flat-timing-selftest` | The flat timing check on parasitics with one net taken out, which it must fail. |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints of both modes, for each level, in `build/handoff/`, each then read back: the timing views against sign-off's slack, the top's Liberty against flat timing at its ports, and its abstract in a placer and against its GDS. |
| `make handoff-check-selftest` | Each check of the views on a broken copy of its view, which it must fail. |
| `make checks` | The project's own checks: scan shift through every chain, unknown values after reset, flat timing, measurements, region latency, the clock rule, and the floorplan and scan targets of each placed level. |
| `make signoff` | Every level to GDS, then the sign-off command at the tile and the top, the checks of the hand-off views, the own checks and the crosstalk bound. With `-j 2` the tile's sign-off runs while the top is built. It fails if any step failed; an own check that stands in `signoff/pending` is reported as open. |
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
