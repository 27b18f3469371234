# Waitara-ISO

Waitara-ISO is the isolation comparator engine of a Level-1 trigger
correlator. For every detector region it compares each of 16 candidates with
each of 128 particles, sums the pT of the particles inside each candidate's
isolation cone, and divides that cone sum by the candidate's pT. It is built in
ASAP7 at 891 ps (1.122 GHz) and takes one region every 8 cycles. The engine is
hardened as two levels: the comparator tile `iso_tile`, placed eight times,
and the top `iso_top` with eight particle buffer SRAMs. From release 1.2 each
particle class has a least pT, below which a particle adds nothing to a cone.

![Top of release 1.2, north up: the SRAM strip, the north tile row, the spine and the south tile row, with the ECO's new cells in red](runs/iso_top_pt_min_eco.png)

**Status: release 1.2, SIGNOFF PASS at every level, three own checks open.**
Release 1.2 is commit dff5f74 (tag `v1.2`). Its top is `iso_top_pt_min`,
built as an ECO on the routed top of release 1.1: the frozen 1.1 sources
rebuild that top, and a script brings the least pT test into it
(`runs/iso_top_pt_min_eco.rst`). One `make release` run from a clean
checkout gave SIGNOFF PASS under the sign-off's release bars at `iso_tile`,
at the frozen `iso_top` and at `iso_top_pt_min` (`runs/release.rst`). Three
of the project's own checks fail and stand in `signoff/pending`: the
comparison of the ECO's untouched endpoints with the start, the crosstalk
bound, and the read-back of the top's timing views, which differ from
sign-off by 6.8 ps at one port path at FF against a tolerance of 5 ps. The
release is therefore not signed off in full. Release
1.1 (commit ccc01ac, tag `v1.1`) and release 1.0 (commit 4ffec86, tag `v1.0`)
are signed off. The release notes (`doc/release_notes.rst`) say what each
release contains, measures and leaves open.

## Targets and results

Every figure below comes from the release run of commit dff5f74
(`runs/release.rst`): the sign-off's at each level, and the own checks' on
the final layouts. The top is release 1.2's, `iso_top_pt_min`. The last
column gives release 1.1's figure where the top's changed. The function
figures come from the patched bench on the patched RTL; the RTL of the tile
and of the frozen top is frozen at commit 7ff2805.

| Target | Specification | Tile | Top | Top, 1.1 | Source |
|---|---|---|---|---|---|
| Region interval | 8 cycles | | 8 cycles | | bench `test=workload` |
| Latency, first buffer read to last result | at most 40 cycles, the same for every region | | 33 cycles for every region, on the patched RTL and the ECO's netlist | | bench, `make region-latency-pt_min` |
| Setup at SS (0.63 V, 100 C), 891 ps | no violation | +44.7 ps | +59.1 ps | +78.1 ps | sign-off slack |
| Setup at SS, scan shift at 200 MHz | no violation | +2,229.8 ps | +348.9 ps | +363.0 ps | sign-off slack |
| Hold at SS and FF, both modes | no violation | +7.0 ps | +11.0 ps | +10.5 ps | sign-off slack |
| ECO's new paths | setup at least +44.5 ps at SS, hold at least +10 ps at SS and FF | | setup +59.1 ps, hold +41.3 ps at SS and +12.1 ps at FF | | `make endpoint-compare` |
| ECO's untouched paths | 1.1's slack within 5 ps, per endpoint | | open: 2,839 endpoints lose more than 5 ps of setup at SS (worst 69 ps), 1,023 of hold at SS, 375 at FF | | `make endpoint-compare` |
| Start cells that keep master and place | at least 95% | | 99.70% (66 removed, 35 resized, 16 moved) | | sign-off frozen |
| Flat timing across both levels | no violation | | setup +40.7 ps, hold +10.5 ps, both on 1.1's paths | | `make flat-timing-pt_min` |
| Crosstalk bound (coupling doubled late, removed early) | no violation | open: hold at FF -6.5 ps on 19 input ports | open: setup -337.9 ps at SS, hold -95.6 ps at FF | -336.5 ps, -92.9 ps | `make crosstalk` |
| Port skew at the port registers | sign-off's bar, 5% of the period (44.6 ps) | 4.9 ps | 15.1 ps | 11.9 ps | sign-off clocks |
| Static IR drop | 3% per rail, shared | 0.21% of 1% | 1.21% of 2%, fed at four rows of chip straps (estimate) | 1.18% | sign-off ir |
| SLVT share of cells | at most 28% | 0% | 8.8% | 3.8% | `make measure-pt_min` |
| Die area (outline goals) | tile 4,690 to 4,850 um2, top at most 83,400 um2 | 4,776.6 um2 | 83,381.9 um2 | | sign-off goals |
| Tile outline | 2:1 at 58% utilization | 97.74 x 48.87 um, 58.9% placed, 60.6% routed | | | tile floorplan, `make measure` |
| Top outline | rectangle | | 451.5 x 184.7 um | | top floorplan |
| Pin sides | tile on one long edge; top north, west and east by port | all 372 on the south edge | 0 pins off their edge | | `make floorplan-checks`, `make floorplan-check-pt_min` |
| Channels between tiles | at most 12 um | | 8.10 um | | the same |
| Routing layers | tile M1 to M5, top M1 to M7 | M1 to M5 | M1 to M7 | | the same |
| Reserved M7 tracks | no signal shape | | none of 25,151 M7 shapes | none of 17,520 | `make m7-check-pt_min` |
| DRC, LVS | no error beyond a stock block's | pass on 36 of 50 windows | pass on 175 of 874 windows | | sign-off drc, lvs |
| Cells (placed, no taps or fill) | tile about 25,000, top about 20,000 | 17,858 | 42,722 | 38,637 | `make measure-pt_min` |
| Power on the workload (estimate) | | 8.0 mW | 137.6 mW, on the patched bench's workload | 141.2 mW | sign-off power |

`COLUMNS` is 4: the first synthesis gave 16,105 tile cells at 4 columns and
12,176 at 3, and 4 is nearer the 25,000 of the estimate.

The tile's die was sized at floorplan from the netlist's cell area at 58%
utilization. The clock tree and hold repair then added cells, so the routed
tile fills 60.6% of its core (2,733 um2 of cells, 2,751 um2 with taps). At
58% of the routed area, a 2:1 die would be about 99.8 x 49.9 um.

## Deliverables

| Deliverable | Where |
|---|---|
| GDS of tile and top | `make handoff` writes `build/handoff/iso_tile/iso_tile.gds` and `build/handoff/iso_top/iso_top.gds`, the top's from the ECO's layout and with the tiles' layouts. Layouts are built, not committed. |
| The least pT change | `eco/pt_min/`: patches of the RTL, model, bench, case inputs and unit bench, which `make` applies to a copy in `build/eco/pt_min/src/`; the ECO script `flow/eco/pt_min.tcl` and its make include `flow/iso_top_pt_min.mk`; the sign-off configuration `signoff/iso_top_pt_min.toml` |
| Netlists of tile and top | `iso_tile.v` and `iso_top.v` in the same folders |
| Abstracts of tile and top | `iso_tile.lef` and `iso_top.lef` in the same folders, the top's with the reserved M7 tracks open |
| Check that no signal shape of the routed top lies in the reserved M7 tracks | `make iso_top-m7-check` (`scripts/check_reserved_tracks.py`), part of `make signoff` |
| Measured latency of every region in the sustained run | `make region-latency` (`scripts/region_latency.py`), which writes `runs/region_latency.rst`: 33 cycles for each of 24 regions |
| Liberty, SPEF and constraints of both levels | `make handoff`, listed in `doc/integration.rst` |

## Open and unchecked

These items stand open or were not checked in full:

- The ECO's untouched paths keep 1.1's slack within 5 ps at most endpoints
  but not at all (`signoff/pending`, `runs/iso_top_pt_min_eco.rst`). Every
  endpoint still meets sign-off.
- The crosstalk bound fails at both levels (`signoff/pending`,
  `runs/crosstalk.rst`). The tile is frozen in release 1.2, and three trials
  of spacing at the top did not meet the bound. Glitch noise is not
  analysed, the bound ignores timing windows, and it times the levels on
  their own extractions; on the merged layout of both levels the flat bound
  moved by 2.8 ps at most, on 1.1's layout.
- Sign-off's DRC ran on the windows that it draws (36 of the tile's 50, 175 of
  the top's 874), not on the whole layout. Markers in rules that the kit's
  stock blocks break too are not judged.
- LVS traced the GDS to the cells' pins. The kit has no LVS deck, so no
  device was extracted.
- The SRAM has a typical view only. Timing through the SRAMs, the top's power
  and the IR drop are estimates, with a 10% derate on the SRAM's delays and
  3.5 mW added to each SRAM's own power.
- The top's IR drop assumes the chip feeds every M7 strap from M8 at four
  rows 46.17 um apart (`doc/integration.rst`).
- `make handoff` reads every view back (`runs/iso_handoff_views.rst`). The
  top's timing views of 1.2 read func setup at FF 6.8 ps above sign-off on
  the port path from `cand_data[73]`, over the tolerance of 5 ps, since the
  written constraints fix the input budget's reference register while
  sign-off picks the one nearest the mean clock arrival at each corner
  (`signoff/pending`). No router has read the top's abstract, the Liberty check leaves out the scan,
  reset and clock ports, and the tile's Liberty views still rest on the
  layout tool's extraction.
- Flat timing (`scripts/flat_timing.tcl`) reads the tiles' parasitics before
  the top's. In OpenSTA that order dropped the tile side of 2,194 nets that
  cross a tile's edge, so the crosstalk check reads the top first. Whether
  the layout tool's timer, which the flat timing check runs in, drops them
  too was not checked.
- Four tile mutants in load enables survive the top's bench and two top
  mutants survive too, in both the frozen and the patched bench. Each is
  explained in the sign-off records, and the tile's own bench catches the
  tile's four.
- The release order of the reset synchronizer copies is not covered by
  static timing. A unit bench releases them on different edges instead.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls (1,267 s in a clean clone of commit dff5f74 with an empty HOME, beside its release run: 20 passed, 0 failed): the model's tests, unit benches, sign-off of function with coverage and mutants for the tile, the frozen top and the patched top, the tile and the top through placement with their gates and floorplan checks, equivalence of the placed tile with the RTL, and early sign-off of both placed levels. It ends with a line `N passed, N failed`. |
| `make synth`, `make floorplan`, `make place` | The flow's first stages for every level. |
| `make iso_tile-final iso_tile-gds iso_tile-views` | The tile through routing, its GDS, and its LEF and Liberty for the top. |
| `make iso_top-final iso_top-gds` | The top through routing, and its GDS with the tiles'. |
| `make iso_tile-eco`, `make iso_top-eco` | A timing ECO on a level's routed database, on the parasitics of its last sign-off run (`runs/iso_tile_eco.rst`). |
| `make iso_top_pt_min-eco iso_top_pt_min-gds` | The least pT change as an ECO on the routed 1.1 top: the patched copy, its synthesis, the cone splice, the ECO script and its GDS (`runs/iso_top_pt_min_eco.rst`). |
| `make endpoint-compare`, `make endpoint-compare-selftest` | Each endpoint's slack in the ECO against the rebuilt start, and the self-test on broken inputs. |
| `make crosstalk`, `make crosstalk-pt_min`, `make crosstalk-selftest` | The crosstalk bound of the tile, the top and the flat top, of 1.1 and of the ECO's top, and its self-test (`runs/crosstalk.rst`). |
| `make checks-pt_min` | The own checks on the ECO's top and the patched RTL. |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints of both modes, for each level, in `build/handoff/`, each then read back: the timing views against sign-off's slack, the top's Liberty against flat timing at its ports, and its abstract in a placer and against its GDS. |
| `make handoff-check-selftest` | Each check of the views on a broken copy of its view, which it must fail. |
| `make checks` | The project's own checks: scan shift through every chain, unknown values after reset, flat timing, measurements, region latency, and the floorplan and scan targets of each placed level. |
| `make signoff` | Every level to GDS, the ECO included, then the sign-off command at the tile, the frozen top and the ECO's top, the checks of the hand-off views and the own checks. With `-j 2` the tile's sign-off runs while the top is built. It fails if any step failed; an own check that stands in `signoff/pending` is reported as open. |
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
| `rtl/` | SystemVerilog, one module per file, as frozen for releases 1.0 and 1.1 |
| `eco/` | Patches of the least pT change of release 1.2, applied to a copy of the frozen sources |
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
