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
registers, distributor and sequencer along the north edge.

**Status: not signed off.** Every level is routed to GDS from the frozen
RTL, and every level has been through a whole sign-off run in both
modes. Both partitions give SIGNOFF PASS. The top passes every check
but one rule of the DRC deck, whose 1,427 markers all lie on the
memories' supply pins inside the partitions; the top's run cannot treat
those memories as black boxes, as each partition's own run does, so the
item stands in `signoff/pending` as a fault of the sign-off command and
the top's verdict is SIGNOFF OPEN. The project's own checks (flat
timing, the routed partitions' and the slice's targets, the four-state
and scan shift simulations) all pass. The metal-only revision B1 is not
started.

## Targets and results

The following table compares the requirements' targets with the measured
figures. Each figure names the run that gave it; the run records are in
`runs/`, and the sign-off reports are excerpted in
`runs/signoff_ids_tile.txt`, `runs/signoff_ids_update.txt` and
`runs/signoff_ids_slice.txt`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Iteration at interval 4 | at most 14,500 cycles | 13,370 cycles | bench `test=workload` |
| Pair interval | 4 to 8 | 4 | `runs/synthesis.rst` |
| Tile cells (synthesis) | about 24,000 | 21,513 | `make signoff-ids_tile` |
| Update cells (synthesis) | about 19,000 | 15,955 | `make signoff-ids_update` |
| Cells of the whole slice, routed | about 125,000 | 142,518 (top 14,499, tiles 4 x 26,047, update 23,831) | `make signoff` |
| Top cells of its own (synthesis) | about 10,000 | 7,850 | `runs/synthesis.rst` |
| Setup WNS / TNS at SS, placed, tile / update / top | no worse than -50 ps | +49.8 / 0, +23.4 / 0, +122.4 / 0 ps | `make reports report-ids_slice` |
| Utilization and SLVT share, placed, tile / update | 53% / 52%, at most 35% | 51.8% and 16.9% / 48.2% and 9.5% | `make reports` |
| Tile setup / hold, routed | met at SS / FF | +45.2 ps / +13.6 ps | `make signoff-ids_tile` |
| Update setup / hold, routed | met at SS / FF | +11.2 ps / +14.2 ps | `make signoff-ids_update` |
| Top setup / hold, routed | met at SS / FF | +72.7 ps / +9.2 ps | `make signoff-ids_slice` |
| Slice setup / hold, flat | met at SS / FF | +5.1 ps / +9.2 ps | `make flat-timing` |
| Tile utilization, routed | 53% | 53.9% | `make check-final-ids_tile` |
| Update utilization, routed | 52% | 51.9% | `make check-final-ids_update` |
| Channels between partitions | at most 12 um | 11.964 to 11.976 um | `make check-slice` |
| SLVT share, top / tile / update | at most 35% | 4.2% / 9.7% / 10.8% | `make check-slice` |
| Static IR drop, top / tile / update | 1.5% each (3% in all) | 1.47% / 0.87% / 0.47% | `make signoff-LEVEL` |
| Spare cells, tile / update / top | 2% of cell area, 15 um reach | 2.63% / 2.21% / 2.03%, at most 13.7 um | `make check-final-LEVEL`, `make check-slice` |
| Mutants caught, slice / tile / update | 85% | 86.7% / 90% / 90% | `make signoff-LEVEL` |
| RTL coverage, lines / branches | 90% | 100% / 99.8% at the slice, 100% in each partition | `make signoff-LEVEL` |

The sign-off and check figures come from the runs that
`runs/signoff_pass.rst` records, on the layout of the commit that added
that record; flat timing reads the sign-off runs' netlists and SPEF.

## RTL freeze

The RTL is frozen: every level above was synthesized, laid out and
signed off from it, and a change now needs a reason from a report, a
review finding or a failing test. The routed areas, and the slice's core
and die that the utilization targets and the channel rule give, are in
section 8 of the specification.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at every level, the partitions' flow through placement, the
equivalence check of the placed tile netlist against the RTL, the early
sign-off run of every level, and the project's floorplan, scan and spare
checks, each with a demonstration on a deliberately wrong design. It
takes about 16 minutes.

`make signoff` rebuilds every level from a clean checkout to GDS, runs
the sign-off command on each, and then the project's own checks: flat
timing of the whole slice at SS and FF in both modes, the routed
partitions' utilization and spare checks, the slice's channel, pin,
layer, threshold and spare check, the four-state simulation of the
control outputs, and the scan shift simulation through every chain of
the routed netlists. Each own check is also run once on a wrong input
and must fail there. The whole run takes about an hour on four threads,
mostly the three sign-off runs.

| Target | What it builds |
|---|---|
| `make synth` | the synthesized netlist of every level |
| `make place` | the partitions through placement |
| `make route gds views` | the partitions to GDS, with their abstracts and timing views |
| `make route-ids_slice gds-ids_slice` | the top to GDS |
| `make signoff-LEVEL` | one level's sign-off run, in `build/signoff/LEVEL` |
| `make flat-timing` | flat timing of the slice across the hierarchy |
| `make check-slice` | the slice's floorplan targets |
| `make xcheck` | the four-state simulation of the control outputs |
| `make scan-shift` | the scan shift simulation through every chain |
| `make signoff` | all of the above, with one verdict at the end |

The hand-off views of each level stand in `build/` after `make signoff`:
the GDS (`final.gds`), netlist (`final.v`), DEF, SPEF (`final.spef`) and
the SDC of each mode under `constraints/`, and for each partition its
abstract (`LEVEL.lef`) and a Liberty timing view a corner
(`LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib`).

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
| `doc/` | specification, interface, integration notes, port budgets, design review |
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
| `tools/` | tool-specific scripts, make include and versions |

## Open items

- The top's DRC rule M4.W.3 (`signoff/pending`): the V4 landings on the
  memories' M4 supply pins inside the partitions, which the top's
  sign-off run judges as drawn metal. Each partition's own run, which
  treats its memories as black boxes, passes its DRC on the same shapes,
  and stands in for the top's check of them, together with the slice
  check (`make check-slice`), which shows that the top places no cell
  over a partition; the partitions' abstracts close M1 to M5 to the
  top's router. The deck runs on a sample of windows at every level (36 of 121 in the
  tile, 149 of 744 at the top), so other windows are unchecked.
- Timing that passes through a memory rests on the kit's typical-only
  memory views with a 10% derate, so those figures are estimates.
- The margins are small in places: flat setup at SS, hold at FF in the
  top and the partitions (9 to 14 ps), and the top's static drop (1.47%
  against 1.5%).
- Surviving mutants at the slice, each with its reason in the bench
  notes (`tb/README.rst`).
- The metal-only revision B1 (round-to-even and the sticky overflow
  flag), its ECO scripts, equivalence proofs and sign-off configuration
  are not started.
