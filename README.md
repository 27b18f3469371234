# Waitara-ISO

Waitara-ISO is the isolation comparator engine of a Level-1 trigger
correlator. For every detector region it compares each of 16 candidates with
each of 128 particles, sums the pT of the particles inside each candidate's
isolation cone, and divides that cone sum by the candidate's pT. It is built in
ASAP7 at 891 ps (1.122 GHz) and takes one region every 8 cycles. The engine is
hardened as two levels: the comparator tile `iso_tile`, placed eight times,
and the top `iso_top` with eight particle buffer SRAMs.

![Routed top](runs/iso_top_route.png)

**Status: not signed off.** Both levels are routed to GDS, but neither sign-off
run ends in SIGNOFF PASS yet. Every open item is listed with its figure in
`signoff/pending` and described in `runs/`.

## Targets and results

Figures come from the runs named in the last column; the run records in
`runs/` give the commit each was made on.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Region interval | 8 cycles | 8 cycles | bench `test=workload` |
| Latency, first buffer read to last result | at most 40 cycles, equal for every region | 33 cycles for every region | bench `test=workload` |
| Compute clock at SS, 0.63 V, 100 C | 891 ps | see `runs/README.rst` | sign-off timing |
| Hold at SS and FF | no violation | see `runs/README.rst` | sign-off timing |
| SLVT share of cells | at most 28% per level | tile 0%, top 6.4% | `make measure` |
| Static IR drop | 1% tile, 2% top | see `runs/` | sign-off ir |
| Tile outline | 2:1 at 58% utilization | 97.7 x 48.9 um | tile floorplan |
| Reserved M7 tracks | no signal shape | see `runs/iso_top_route.rst` | `make iso_top-m7-check` |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: benches, sign-off of function, the tile through placement with its gate, equivalence, floorplan checks and early sign-off. `.ci/run` calls it. |
| `make synth`, `make floorplan`, `make place` | The flow's first stages for every level. |
| `make iso_tile-final iso_tile-gds iso_tile-views` | The tile through routing, its GDS and its views for the top. |
| `make iso_top-final iso_top-gds` | The top through routing and its GDS with the tiles'. |
| `make checks` | The project's own checks: scan shift, unknown values after reset, flat timing, measurements and region latency. |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command and the own checks. |

Stages are redone when the content of their inputs changes. Build results go
to `build/`, which you can make a link to a scratch disk.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off. It also needs the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, with OpenROAD, OpenSTA, Yosys,
Verilator and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The top-level bench and the SRAM model |
| `model/` | The reference model in Python |
| `tests/` | Unit benches, the model's case files and check inputs |
| `constraints/` | Constraints by level and mode |
| `flow/` | Floorplan, grid, placement, clock tree, routing and check scripts |
| `tools/` | Tool commands, the synthesis script and their versions |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | The project's own checks |
| `doc/` | Plan, interface specification and design review |
| `runs/` | The table of runs and a record of each run that decided something |
