# Lacerta-IDS

Lacerta-IDS is the induced-dipole solver slice of a polarizable-force-field
molecular dynamics accelerator. One slice iterates the induced dipoles of a
256-atom working set by damped Jacobi, evaluating Thole-damped dipole field
tensors over a pair list that is replayed every iteration. It is built in
ASAP7 for a 1.0 GHz core clock: four pair tiles (one partition placed four
times), an update partition and a top, about 125,000 cells and 28 SRAM
macros. The specification is in `doc/spec.rst` and the ports and
registers in `doc/interface.rst`.

![Routed slice](runs/ids_slice_routed.png)

The picture shows the routed slice top on M2 to M7 over its five
partitions: the update partition in the centre column, the tiles on both
sides with `u_tile1` and `u_tile3` mirrored, and the band of port
registers, distributor and sequencer along the north edge. The narrow
derivative's routed slice is `runs/ids_slice_narrow_routed.png`.

**Status: release 1.6.** Six builds are signed off at every level: A0,
its metal-only revision B1, the 1.1 GHz grade, the low-power build
(specification section 11), the narrow derivative (section 12), which is
the low-power build in a slice 239.3 um wide for a 240 um slot, and the
compact build (section 13), the low-power build in a die 5.2% smaller.
The closing run of release 1.6, `make signoff` from a clean checkout of
commit `0678153` (`runs/release_1_6.rst`), gave SIGNOFF PASS at all
eighteen runs with every own check passing, in 1 h 49 min on an idle
machine. The partitions of the five earlier builds have release 1.5's
layouts, and the compact build's give the figures of its working-tree
sign-off runs. Every top is new: the top's RTL repairs of the output
phase, the register answer across a core reset and the ring node's
framing after a ring reset, and spares of at least 2% of each top's cell
area, are laid out once for all six builds (`runs/top_repairs.rst`), and
the new tops pass `signoff run --release`. B1 awaits the force-field
team's numerical approval before tape-out.

## Targets and results

Every figure below comes from the closing run of release 1.6 at commit
`0678153` (`runs/release_1_6.rst`), the run named in the last column
(`LEVEL_1100` for the grade, `LEVEL_lp` for the low-power build,
`LEVEL_narrow` for the derivative), except the DRC row, whose draws are
recorded in `runs/drc_draws.rst`. The sign-off reports are excerpted in
`runs/signoff_LEVEL.txt`.

| Target | Required | A0 | 1.1 GHz grade | Low-power build | Narrow derivative | Run |
|---|---|---|---|---|---|---|
| Core clock at SS | 1.0 GHz; grade 1.1 GHz | 1,000 ps | 909 ps | 1,000 ps | 1,000 ps | `make signoff-LEVEL` |
| Iteration at interval 4 | at most 14,500 cycles; build 13,370 | 13,370 cycles | 13,370 cycles | 13,370 cycles, ports as A0's in every cycle | 13,370 cycles | bench `test=workload`, `make lp-ports` |
| Slice power at TT, workload | build at most 164.5 mW | 182.7 mW | 199.8 mW | 93.1 mW | 93.3 mW (goal 95.0 mW) | `make signoff-ids_slice` |
| Tile / update power at TT | none | 38.5 / 23.3 mW | 42.0 / 25.7 mW | 18.8 / 12.7 mW | 18.8 / 12.8 mW | `make signoff-LEVEL` |
| Tile cells (synthesis) | about 24,000 | 21,513 | 22,825 | 21,605 | 21,605 | `make signoff-ids_tile` |
| Update cells (synthesis) | about 19,000 | 15,955 | 17,020 | 16,374 | 16,374 | `make signoff-ids_update` |
| Cells of the whole slice, routed | about 125,000 | 142,060 (top 14,417, tiles 4 x 25,973, update 23,751) | 148,360 (top 14,134, tiles 4 x 27,472, update 24,338) | 141,731 (top 14,391, tiles 4 x 25,706, update 24,516) | 144,012 (top 15,999, tiles 4 x 25,911, update 24,369) | `make check-slice` |
| Tile setup / hold, routed | met at SS / FF | +46.9 ps / +13.7 ps | +49.7 ps / +13.9 ps | +45.9 ps / +12.6 ps | +64.1 ps / +13.6 ps | `make signoff-ids_tile` |
| Update setup / hold, routed | met at SS / FF | +27.3 ps / +3.9 ps | +30.9 ps / +17.5 ps | +26.6 ps / +17.2 ps | +28.8 ps / +17.7 ps | `make signoff-ids_update` |
| Top setup / hold, routed | met at SS / FF | +65.4 ps / +11.8 ps | +51.7 ps / +11.0 ps | +101.0 ps / +12.0 ps | +46.5 ps / +10.1 ps | `make signoff-ids_slice` |
| Slice setup / hold, flat | met at SS / FF | +24.6 ps / +11.8 ps | +8.3 ps / +11.0 ps | +13.9 ps / +12.0 ps | +28.3 ps / +10.1 ps | `make flat-timing` |
| Tile / update utilization, routed | 53% / 52%, within one point | 54.0% / 51.9% | 53.5% / 52.5% | 53.8% / 52.3% | 53.5% / 51.3% | `make check-final-LEVEL` |
| Outline, tile / update / slice | the utilization's | 10,975 / 14,383 / 70,631 um2 | 11,246 / 14,383 / 70,631 um2 | 10,975 / 14,383 / 70,631 um2 | 11,051 / 14,714 / 71,856 um2, slice 239.3 x 300.2 um | `make signoff-LEVEL` (goals) |
| Channels between partitions | at most 12 um | 11.964 to 11.976 um | 9.372 to 11.976 um | 11.964 to 11.976 um | 11.976 to 11.982 um | `make check-slice` |
| SLVT share, top / tile / update | at most 35% | 2.9% / 6.4% / 9.4% | 4.7% / 7.9% / 16.2% | 4.5% / 6.8% / 9.1% | 4.6% / 8.0% / 10.8% | `make check-slice` |
| Static IR drop, top / tile / update | 3% in all: 1.5% each; grade 1.8% / 1.2% / 1.2% | 1.46% / 0.76% / 0.48% | 1.52% / 0.88% / 0.48% | 0.73% / 0.42% / 0.37% | 0.95% / 0.30% / 0.38% | `make signoff-LEVEL` |
| Spare cells, tile / update / top | 2% of cell area, 15 um reach | 2.56% / 2.16% / 2.11%, at most 12.6 um | 2.51% / 2.11% / 2.13%, at most 12.9 um | 2.58% / 2.12% / 2.10%, at most 12.6 um | 2.74% / 2.14% / 2.15%, at most 12.1 um | `make check-final-LEVEL`, `make check-slice` |
| DRC windows, three draws | deck clean | all pass, A0 and B1 | all pass | all pass | all pass | `runs/drc_draws.rst` |
| Mutants caught, slice / tile / update | 85% | 90% / 90% / 90% | 90% / 90% / 90% | 90% / 86.7% / 86.7% | 90% / 86.7% / 86.7% | `make signoff-LEVEL` |
| RTL coverage, lines / branches | 90% | 100% / 99.8% at the slice, 100% in each partition | the same RTL and bench | 100% / 99.8% at the slice, 100% in each partition | 100% / 99.8% at the slice | `make signoff-LEVEL` |

The compact build's figures come from the same run, beside the
low-power build's.

| Target | Required | Low-power build | Compact build | Run |
|---|---|---|---|---|
| Slice die | at most 67,100 um2, width over height 1.0 to 1.4 | 70,631 um2 | 66,945 um2, 286.3 x 233.8 um, 1.22 | `make signoff-ids_slice_compact` (goals) |
| Tile / update outline | 10,800 to 10,975 / 13,850 to 14,383 um2 | 10,975 / 14,383 um2 | 10,884 / 14,196 um2 | `make signoff-LEVEL_compact` (goals) |
| Upright channels | at most 12 um, rows about 55% full | 11.976 / 11.964 um | 5.976 / 4.764 um, 42% / 22% full | `make check-slice-compact`, `make channel-contents-ids_slice_compact` |
| Hold cells, tile / update / top | none | 1,694 / 4,644 / 1,583 | 832 / 2,926 / 659 | `make hold-causes-LEVEL` |
| Slice power at TT, workload | at most 94.0 mW | 93.1 mW | 93.0 mW | `make signoff-ids_slice_compact` |
| Setup / hold, tile / update / top | met at SS / FF | +45.9/+12.6, +26.6/+17.2, +101.0/+12.0 ps | +58.2/+14.1, +28.8/+17.6, +78.6/+5.5 ps | `make signoff-LEVEL_compact` |
| Slice setup / hold, flat | met at SS / FF | +13.9 / +12.0 ps | +35.1 / +5.5 ps | `make flat-timing-compact` |
| Utilization, tile / update | 53% / 52%, within one point | 53.8% / 52.3% | 53.5% / 51.6% | `make check-final-LEVEL_compact` |
| Static IR drop, top / tile / update | 1.5% each | 0.73% / 0.42% / 0.37% | 1.05% / 0.50% / 0.35% | `make signoff-LEVEL_compact` |
| Spares, tile / update / top | 2%, 15 um reach | 2.58% / 2.12% / 2.10% | 2.66% / 2.26% / 2.17%, at most 12.8 um | `make check-final-LEVEL_compact`, `make check-slice-compact` |
| DRC windows, three draws | deck clean | all pass | all pass | `runs/drc_draws.rst` |

## Open items

- The register bus to `u_tile3` misses its port budget by 9.9 ps in the
  narrow derivative and 5.5 ps in the compact build, once the budget's
  100 ps allowance for the insertion mismatch is counted (Lacerta-IDS
  Partition Port Budgets, sections 6 and 7). The tops' sign-off runs,
  which time the path from the built clock arrivals through the tile's
  views, and flat timing pass.
- Thin margins: A0's update hold at its gather ports (+3.9 ps at FF)
  and its top's static drop on VSS (1.46% against 1.5%); the compact
  build's top and flat hold (+5.5 ps at FF, `pair_data[100]` into the
  top's pair register); the grade's flat setup (+8.3 ps at SS, on a
  tile's multiplier carry chain, which a flat session reads about 40 ps
  slower); the low-power build's flat setup (+13.9 ps, the carry chain
  into `u_tile0`'s `u_dot` multiplier).
- The compact build: the update partition narrowed by 0.864 um, not the
  plan's 1.5 um, since 1.404 um overflowed its global routes; the
  polarizability memory's clock came out later, not earlier
  (`runs/compact_build.rst`, section 8).
- `make signoff` took 1 h 49 min in release 1.6, mostly because this
  machine's runs are about twice as fast as release 1.5's; the
  schedule itself left about 2.5 minutes of each slot idle
  (`runs/release_1_6.rst`, section 1).
- The power of the low-power build, the derivative and the compact
  build rests on the memories' abstract views, whose clock energy
  (1.345 pJ an edge) is the same for every size and ignores the chip
  enable, so 93.1, 93.3 and 93.0 mW are estimates; timing through a
  memory rests on the kit's typical-only views with a 10% derate.
- The derivative's update partition lacks one M5 VSS strap, which falls
  in the keep-out beside its memory column (VSS drop 0.38% against
  1.5%), and its north pins keep A0's places, so the dipole group stands
  over `u_tile1`; moving the groups was not tried.
- B1 awaits the force-field team's numerical approval of its rounding
  and flag (specification, section 9). Its frozen check's `except`
  lists name the touched nets on which the command sees a V1 change
  (32 of the tile's 36, 2 of the update partition's 12), its clock
  rule's spacing rests on the project's own gap measurement (`make
  b1-clock-drc`, since the router's DRC leaves a non-default rule's
  spacing out), and its top has no [frozen] table, since the command
  refuses a start equal to the final layout.
- The DRC deck runs on sampled windows: three draws a level
  (`runs/drc_draws.rst`) leave windows of every level unchecked.
- The low-power build's clock-tree trials and the grade's update
  closure experiments ran on scratch copies and are recorded in
  `runs/`, not rebuilt by make.
- Surviving mutants, each with its reason in the bench notes
  (`tb/README.rst`): those of A0 change nothing that a port shows in
  any cycle of the bench, or only a latency that the specification
  leaves free, and those of the memory gates are caught by `make
  lp-gates`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

`make signoff` rebuilds every level of the six builds from a clean
checkout, signs each off and runs the project's own checks, with one
verdict at the end. `doc/building.rst` lists the make targets and the
hand-off views, and `doc/integration.rst` describes the views for chip
integration.

The project needs the installed `signoff` command, which is its sign-off
(only SIGNOFF PASS counts as signed off), the ASAP7 kit and the flow's
platform files under `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3
and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions and steps. `.ci/run`
installs the packages it needs. `build/` holds every generated file and
is never committed.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, port budgets, design review, build and sign-off |
| `rtl/` | SystemVerilog of the three levels, wrappers and the package |
| `models/` | simulation models of the five macro types |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | cases generated by the model |
| `tb/` | top-level testbench |
| `constraints/` | SDC files by level and mode |
| `flow/` | layout scripts by stage; `flow/slice/` for the top |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | run table and records |
| `eco/` | the RTL and bench patches of B1 and the low-power build, with their make includes |
| `tools/` | tool-specific scripts, make include and versions |
