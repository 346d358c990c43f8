# Asity-DSV

Asity-DSV is the dose-domain shot verifier of a variable-shaped-beam mask
writer's data-path ASIC. It renders every 256-column segment of a writing
stripe at the shots' doses, convolves the dose map with a 9x9 separable
proximity kernel, and reports every pixel whose dose falls outside the pass
window of its target code, before the shot reaches the column. It is built in
ASAP7 at 1.0625 GHz (941 ps) as a top level, `dsv_top`, with six SRAMs and
eight copies of a hardened convolution tile, `dsv_tile`.

![Routed top level: eight tiles in two rows around the SRAM band](doc/images/dsv_top_routed.png)

The routed top of release 1.1 (run release-5, M2 to M7 drawn; run top-closure-9 keeps its floorplan) has four tiles in each row,
the north row mirrored so that every tile's pins face the band. The band holds
the two SRAM sets on either side of the top's own logic.

The main branch holds release 1.1 with three repairs: the target stream no
longer waits behind an open segment (an RTL change), `rst_n` is timed as a
synchronous input in `capture` and `shift`, and `make check-flat-timing`
fails on negative slack. Its figures come from run top-closure-9, a build of
commit 17e728e from a clean clone (`make signoff`, then the top's sign-off
again with `--record`), and release 1.1's, commit c2ad3b1 (tag `v1.1`), from
run release-5 (`make signoff` and `make handoff` from a clean clone), unless
the table names an earlier run.
Release 1.0, commit d100c93 (tag `v1.0`), was built in run release-4.

## Targets and measured results

Figures at the top rest on the tile's abstract and Liberty views and on the
SRAMs' typical views, so they are estimates. Run records are in `runs/`.

| Target | Specification | Release 1.1 (release-5, c2ad3b1) | Main (top-closure-9, 17e728e) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (27 checks passed), top SIGNOFF OPEN (29 passed, mutants open) | tile SIGNOFF PASS (27 passed, the same tile), top SIGNOFF OPEN (28 passed, mutants open) |
| Setup at SS, 941 ps | slack at least 0 with 28 ps uncertainty and 5% OCV | tile +13.2 ps, top +4.5 ps in sign-off and in flat timing | tile +13.2 ps, top +2.7 ps in sign-off and in flat timing |
| Hold at SS and FF | slack at least 0 with 8 ps uncertainty | tile +12.1 ps at FF; top +7.6 ps at FF in sign-off, +2.2 ps at FF and +7.1 ps at SS in flat timing | tile +12.1 ps at FF; top +3.8 ps at FF in sign-off, +2.1 ps at FF and +11.3 ps at SS in flat timing, which now fails on any negative slack |
| Port budgets | as in *Asity-DSV integration*, section Ports | met in every mode at both corners (`rst_n` untimed in `capture` and `shift`) | met in every mode at both corners, `rst_n` in `capture` and `shift` included |
| Slew and capacitance | the Liberty's limits (320 ps slew) | no pin over at either level, the tiles' inputs included | no pin over at either level (the slew fix stage mended 8 pins on one net) |
| Skew through the hierarchy | at most 100 ps between registers that share a path | 62.1 ps at SS, 36.5 ps at FF (flat timing) | 58.6 ps at SS, 37.4 ps at FF (flat timing) |
| Throughput | one segment per 256 cycles | 256 cycles (`FIGURE segment_cycles` in the sustained workload; first in run function-1, d0f4788) | 256 cycles, the bench's run `order` included |
| Ordering | a stream that runs ahead by up to one segment never hangs (*Asity-DSV interface*, section Ordering rules) | missed: a sender that sends each segment's codes before its shots hangs at segment 1 | bench run `order` passes |
| Tile cells | 27,000 placed | 27,896 placed (+3.3%, first in run release-3), 29,373 final | the same tile |
| Top's own cells | 42,000 placed, corrected from the specification's 18,000 | 43,907 placed (+4.5%), 48,266 final | 43,886 placed (+4.5%), 48,471 final (+15.4%, a listed miss of `make check-cells-final`) |
| Whole design | 258,000 placed (8 x 27,000 + 42,000), corrected from the specification's 234,000 | 267,075 placed (+3.5%), 283,250 final | 267,054 placed (+3.5%), 283,455 final |
| Power at the workload | no limit; release 1.1 lower than 1.0 at each level (5.849 and 112.306 mW) | tile 5.830 mW, top 111.657 mW | tile 5.830 mW, top 111.899 mW |
| Hold buffers on scan inputs | no limit; release 1.1 at most 6,000 over the whole design (1.0: 12,047) | 821 | 822 |
| SLVT share | at most 32% of cells | tile 12.2%, top 16.0%, whole design 12.9% | tile 12.2%, top 16.0%, whole design 12.9% |
| Tile utilization | 58% on the final database | 57.0% | the same |
| Static IR drop | tile 1.0%, top 2.0% (3% per rail together) | tile 0.16% VDD and 0.19% VSS, top 0.93% on the worst rail, on the SRAMs' estimated power | tile 0.16% VDD and 0.19% VSS, top 0.93% on the worst rail, on the SRAMs' estimated power |
| Scan | full scan, 16 chains through the tiles | 16 chains, 29,107 scan flops, shift clean, and with chain 5 cut only chain 5 fails | 16 chains, 29,114 scan flops, shift clean, and with chain 5 cut only chain 5 fails |
| Reset | no control output unknown after reset (Icarus) | passed | passed |
| Mutants | 85% of 30 (26), 70% of 20 in control | tile 29 of 30 and 19 of 20, top 24 of 30 (open) and 20 of 20 | tile 29 of 30 and 19 of 20, top 25 of 30 (open) and 20 of 20 |
| Coverage | 90% of lines and branches | passed at both levels | passed at both levels |
| DRC and LVS | no class of error beyond a stock block's | passed at both levels, the top's deck on 228 of 1,140 windows | passed at both levels, the top's deck on 228 of 1,140 windows |
| Outline | the frozen outline (goals of at most 7,262 and 109,064 um2) | die 375.408 x 290.520 um (109,063.5 um2), tile 85.104 x 85.320 um (7,261.1 um2), both goals passed | the same |
| Hand-off | GDS, LEF, Liberty, netlist, SPEF and SDC of each level | 36 files, one SDC for each mode and corner, the same byte for byte from two builds | not built for this layout |

The cell budgets are placed counts, and the whole design counts eight tiles
and the top's own cells. Where the final databases' cells come from
(synthesis and scan, hold buffers, clock tree, repair and port buffers), and
how many are added after placement, is set out in *Asity-DSV implementation
plan*, section Cell counts. The power and hold-buffer rows are the targets of
release 1.1. The power targets stand as goals in `signoff/dsv_tile.toml` and
`signoff/dsv_top.toml` with the final cells, and both levels' goal checks
passed in runs release-5 and top-closure-9.

## Status

The tile passes a whole `signoff run` (SIGNOFF PASS). The top is **not signed
off**. Its `signoff run` ends in SIGNOFF OPEN, with the mutant check alone
open at 25 of 30 caught in the recorded run of top-closure-9 against the
26 that 85% needs (25 in the run of `make signoff`, 24 in release 1.1), since
the machine's load decides whether one analysis ends in time. The design is
therefore not signed off either. The survivors lie inside the tiles, on
signals that no input sequence at `dsv_top`'s ports can show, and
`signoff/pending` gives the reason for each.

Also open:

- `make check-cells-final` lists the top's 48,471 final cells as 15.4% over
  the plan's 42,000, 171 over its band (a miss since run top-closure-9), and
  the whole design's 283,455 as 21.1% over the specification's 234,000, which
  the script compares with (9.9% over the corrected 258,000). It lists both
  misses and does not fail on them. The placed counts are within the plan, as
  the table shows.
- The hand-off files were not built for the layout of run top-closure-9;
  `make handoff` builds them from it. The manifest in run release-5 is of
  release 1.1's layout.

Closed: setup, hold, port budgets (`rst_n` in the scan modes included), slew
and capacitance at both levels and in flat timing across the hierarchy,
which fails on any negative slack; equivalence and gate-level simulation of
both netlists, DRC, LVS, static IR drop, scan shift, the four-state reset
check, throughput, the ordering of the two input streams (bench run `order`),
the outline goals, tile utilization, coverage, the tile's mutants and the
release 1.1 targets for power, final cells and scan-path hold buffers. ECOs
on the routed top route only their changed nets (run eco-route-1). The RTL is
frozen at commit 5905c1a (*Asity-DSV interface*, section RTL freeze).

## Release 1.1 against 1.0

Release 1.1 keeps the RTL, the bench and the constraints of 1.0 and changes
the flow where release 1.0's figures showed a cost:

- Hold buffers on scan inputs. In 1.0 they were 12,047 of the whole design's
  294,711 cells, and nearly all of them sat on shift hops between flops of
  two different clock-tree leaves, where the tree's skew and derates ate the
  15 ps hold margin (run scan-hold-1). The clock stages now take each chain's
  flops in the order of the built tree, so that 86% of the tile's hops and
  85% of the top's run within one leaf. 821 are left.
- Supply straps. pdngen ran the top's M9 straps 9 nm past the die's north
  and south edges, and 1.0's hold stage clipped them. The grid stage now
  extends them to the boundary, and the hold stage only checks that no
  supply shape lies outside the die.
- Setup margin into the tiles. The tile's views read up to 46.9 ps
  optimistic against flat timing at SS (run view-timing-1), so the hold
  stage keeps 50 ps of setup margin on paths into the tiles (35 ps in 1.0),
  and *Asity-DSV integration* gives the margins by port group.
- Hand-off SDCs. 1.0 wrote one SDC a mode, with one reference register for
  every corner and each SRAM derate three times in an order that changed
  between sessions. 1.1 writes one for each mode and corner, with its own
  corner's reference register and each derate once, sorted, and the `shift`
  files hold `scan_en` at the scan flops.

Flat hold at FF fell from +5.4 to +2.2 ps, on input paths into the shot
decoder: the tiles are clocked about 8 ps earlier against the top's
registers, and the inputs' budgets count from a mean that includes them
flat. It is met, and the hold stage's input margin (13 ps at FF) was not
derived again.

The tag `v1.0` still names commit d100c93, which run release-4 built from a
clean clone; its records, that run's hand-off manifest included, stay in
`runs/`. Run release-5 holds release 1.1's manifest.

## Documents

- [Implementation plan](doc/plan.rst): structure, sizes, floorplan, clocking and power
- [Interface](doc/interface.rst): ports, formats, arithmetic, ordering rules and reset
- [Integration notes](doc/integration.rst): hand-off files, port budgets and how to time the block
- [Design review](doc/design_review.rst): failing cases, fixes and the runs that cover them
- [Runs](runs/index.rst): table of runs and a record of each run that decided something

## Testing

The test command is `bash .ci/run`. It runs the model's tests, regenerates the
bench cases and compares them with the committed ones, runs `signoff run
--only lock,design,bench` (and mutants and coverage) at both levels, runs the
four-state reset simulation, carries the tile through placement, holds it to
the floorplan and scan targets, and runs `signoff run --early` on the placed
tile and on the top's synthesized netlist.

## Building, sign-off and hand-off

Every result goes to `build/`. A stage runs again when the sha256 of its
inputs changes. `THREADS` (default 8) is one of those inputs, so a target run
with another value, a check target included, rebuilds every stage below it.

| Command | Result |
|---|---|
| `make tile`, `make top` | each level from RTL to GDS and its views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make tile-place`, `make top-place` | each level through placement |
| `make top-eco`, `make top-vt`, `make top-fix`, `make top-hold` | the routed top's repair, threshold-voltage, slew fix and hold stages, all in the chain to GDS; the repair and slew fix stages route only the changed nets again, and the hold stage also keeps setup margin on the paths into the tiles and checks that no supply shape lies outside the die (`hold.odb` is the top's final database) |
| `make tile-signoff`, `make top-signoff` | `signoff run` on one level |
| `make check-floorplan`, `make check-routed` | floorplan, utilization and scan targets of the placed and the routed tile |
| `make check-cells`, `make check-cells-final` | cells by level and threshold voltage, SLVT share and the whole design, on the placed and on the final databases |
| `make report-cell-growth` | the final databases' cells sorted by the step that added them (a report with no verdict) |
| `make check-fourstate` | four-state reset simulation in Icarus |
| `make check-scan`, `make check-scan-selftest` | scan shift through all 16 chains in Verilator, and the same with one link cut |
| `make check-flat-timing` | flat timing of both levels in every mode at SS and FF: fails on negative setup slack at SS, negative hold slack at SS or FF (the tile ports and the through bus included) and skew over 100 ps |
| `make signoff` | both levels from RTL to GDS, both sign-off runs and every check above except the growth report |
| `make handoff` | the hand-off folder described below |
| `make cases` | regenerates `tests/cases/` from the model |

`make signoff` is the release build. It signs off the tile (four jobs) beside
the top's build, then the top alone at `SIGNOFF_JOBS` jobs (12 unless set),
and then runs the project's checks, with every step's time in
`build/signoff/summary.txt`. From an empty build folder it took 3 h 13 min
with nothing else on the machine (run release-5; 4 h 0 min for release 1.0
in run release-4). Its largest
process held 30.3 GB (run release-5) and the top's sign-off up to 15 GB (run
top-closure-4), so run it with nothing else large on the machine.

`make handoff` writes `build/handoff/LEVEL/` for `dsv_tile` and `dsv_top`
with the GDS, the LEF, Liberty at SS, TT and FF, the netlist, the SPEF of each
corner and an SDC for each mode (`func`, `capture`, `shift`) at each corner
(such as `dsv_top_func_ss.sdc`), 18 files for each level, and writes
`build/handoff/manifest.tsv` with a row for each of the 36 files. Each SDC
counts its port budgets from the mean clock arrival of its own corner, and the
`shift` files hold `scan_en` at the scan flops rather than at the port, so
that the kit's clock gates keep every register clocked. It then reads every
view back in OpenROAD and KLayout and times each SDC in a session of its own
corner. In run release-5 this gave sign-off's setup and hold WNS in every
mode and corner within 0.1 ps, and took 573 s with `HANDOFF_JOBS=2` after
`make signoff`. Release 1.0 wrote one SDC for each mode, 24 files, in 200 s
(run release-4). The kit has one RC rule set, so a level's
three SPEFs hold one extraction and differ only in their date line.
*Asity-DSV integration* describes each file.

## Tools

The flow needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout (its Python module in `$PYTHON_EXE`), Python 3 with NumPy and pytest,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is
the installed `signoff` command, which the project needs and does not contain.
