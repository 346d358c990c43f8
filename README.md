# Asity-DSV

Asity-DSV is the dose-domain shot verifier of a variable-shaped-beam mask
writer's data-path ASIC. It renders every 256-column segment of a writing
stripe at the shots' doses, convolves the dose map with a 9x9 separable
proximity kernel, and reports every pixel whose deposited dose falls outside
the pass window of its target code, before the shot reaches the column. It is
built in ASAP7 at 1.0625 GHz (941 ps) as a top level, `dsv_top`, with six
SRAMs and eight copies of a hardened convolution tile, `dsv_tile`.

![Placed top level: eight tiles in two rows around the SRAM band](doc/images/dsv_top_place.png)

**Status: not signed off.** The tile `dsv_tile` passes a whole `signoff
run` (SIGNOFF PASS, run top-closure-2). The top level is the one built from
placement in run top-closure-4 (commit 8723fca), with one stage added after
its slew fix: the hold stage swaps 22 cells on the input ports' hold paths
from LVT to RVT, which moves no wire (run top-closure-6, commit aeae8e7).
Its full `signoff run` ends in SIGNOFF OPEN with setup +4.8 ps at SS, hold
+4.1 ps at FF, no pin over the slew limit, and DRC, LVS, IR, equiv and rtl
passed (29 checks passed). What stays open is what `signoff/pending` lists:
the mutant check catches 25 of 30 against 85% (24 and 25 in the two runs
before); the survivors cannot reach `dsv_top`'s ports, as the mutants row
explains. Flat timing across the hierarchy now meets setup and hold in every
mode at both corners (+4.8 ps setup at SS, +4.1 ps hold at FF; -0.5 ps at FF
on three shot-port inputs before the hold stage). The top's and the whole
design's cell counts are over their plans. The RTL is frozen at commit 4bc24f6.
`make signoff` in a clean clone rebuilt both levels from the RTL and came
to the same layouts and verdicts in one piece (run release-3).

Before that build, 566 of the tiles' input pins at the top were over the
320 ps slew limit at SS (worst 815.6 ps), unseen by the top's repair and by
`signoff`, because `write_timing_model` gives the tile's pins no slew limit
(run top-closure-3). `flow/common/views.tcl` now gives every input of the
tile's Liberty the kit's `default_max_transition`. Every ECO on the routed
top still ends in a full detailed route, since the incremental route stops
with DRT-1231 on a scan-enable pin (run top-closure-4 gives the cause
found in the router's source). Taking the named pins' nets off as well
left 31 router violations after 64 iterations (run top-closure-5).

The earlier top, which passed setup by 1.0 ps (run top-closure-1), rested
on one of the two placements that the mirroring step chose at random and did
not repeat (run release-1); its figures are kept in `runs/` and no longer
describe what `make` builds.

## Targets and measured results

Figures at the top rest on the tile's abstract and Liberty views and on the
SRAMs' typical views, so they are estimates. Run records are in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 941 ps, slack >= 0 | tile +15.8 ps; top +4.8 ps in sign-off (-33.2 ps routed, -1.2 ps after the repair stage, +4.8 ps after the threshold-voltage and slew fix stages, unchanged by the hold stage; +4.8 ps in flat timing) | top-closure-4 (8723fca), top-closure-6 (aeae8e7); tile top-closure-2 |
| Hold at SS and FF | slack >= 0 with 8 ps uncertainty | tile +9.3 ps at FF; top +4.1 ps at FF in sign-off (+27.2 ps at SS in the flow); flat timing +4.1 ps at FF and +15.8 ps at SS after the hold stage's 22 RVT swaps (-0.5 ps at FF on three shot-port inputs before it) | top-closure-6 (aeae8e7); top-closure-4, top-closure-5 |
| Slew | Liberty's 320 ps | tile met; top 0 pins over in sign-off and in flat timing, the tiles' inputs included (7 after the route, 1 after the repair, buffered by the fix stage) | top-closure-4 |
| Throughput | 256 cycles per segment | 256 (`bench_segment_cycles`) | function-1 (d0f4788) |
| Tile cells | about 27,000 placed | 27,896 placed, 30,623 routed (+13.4%) | top-closure-2 |
| Top's own cells | about 42,000 placed (corrected from the specification's estimate of 18,000) | 43,659 placed, 49,727 routed (+18.4% over 42,000, outside the 15% band, missed; 2.8 times the estimate of 18,000) | top-closure-4 |
| Whole design | about 234,000 placed | 294,711 routed (+25.9%, missed). Of the 60,711 cells over the estimate, the top's own cells are 31,727 (its logic from synthesis and scan alone is 37,808 against 18,000) and the tiles 8 x 3,623 (each within its band). Hold buffers are 19,192 of the whole (12,047 of them on paths into scan inputs alone), clock-tree cells 7,373, repair buffers 10,729 and port buffers 2,553 (`make report-cell-growth`) | `make check-cells-final`, `make report-cell-growth`, top-closure-6 databases and release-3 |
| SLVT share | at most 32% of cells | tile 11.7%, top 16.1%, whole 12.5% | `make check-cells-final`, top-closure-4 |
| Tile utilization | 58% on the final database | 58.3% routed | `make check-routed`, top-closure-2 |
| Tile static IR drop | 1.0% (tile share of 3%) | 0.16% VDD, 0.17% VSS | top-closure-2 |
| Top static IR drop | 2.0% (top share of 3%) with the bump model | 0.94% on the worst rail at TT (sign-off, estimate on the SRAMs' stated power) | top-closure-6 |
| Skew through the hierarchy | 100 ps between registers that share a path | 51.9 ps at SS, 36.7 ps at FF (flat timing) | top-closure-4, top-closure-6 |
| Insertion delay | balanced tiles and top | top registers 403.0 ps mean at SS (62.9 ps spread), SRAMs 404.6 ps, tiles' registers 374.3 to 390.6 ps mean (flat timing) | top-closure-4 |
| Scan | 16 chains through the tiles, lockup latches | 16 chains of 1,819 and 1,820 flops shift clean, 29,107 scan flops; the self-test with one link cut fails chain 5 only | top-closure-4 |
| Mutants | 85% of 30, 70% of 20 in control | tile 96.7% and 95%; top 83.3% (open, five survivors; 80.0% in top-closure-5) and 100% | function-2 (7b2f0c3), top-closure-6 |
| Coverage | 90% of lines and branches | passed at both levels, run in CI | function-2 |
| DRC and LVS | no class beyond a stock block's | tile passed; top LVS passed, DRC passed (228 windows) | top-closure-6 |

The die is 375.408 x 290.520 um (109,064 um2) and the tile 85.104 x 85.320 um
(7,261 um2), the outline that 58% tile utilization gives.

## Layouts

The top level (above, after placement) places tile `t` in column `t/2`, even tiles in the north
row mirrored so that their pins face the band. The band holds SRAM set A west
of the centre strip, mirrored so that the pin edges face east, and set B east
of it. The routed tile (below) has all its pins on its north edge and routes
on M2 to M5 under M5 supply straps.

![Routed tile](doc/images/dsv_tile_routed.png)

The routed top (below, M2 to M7) carries the band's wires across the SRAMs on
M6. M8 and M9 hold the supply mesh under the bumps and are not drawn.

![Routed top level](doc/images/dsv_top_routed.png)

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dsv_pkg.sv` holds `LANES` and the shared sizes |
| `tb/` | Self-checking top-level testbench (`dsv_tb`) |
| `model/` | Bit-exact reference model, its hand-worked tests, and the case generator |
| `tests/cases/` | Bench cases generated by `model/gen_cases.py` (do not edit) |
| `tests/fourstate/` | Harness of the four-state reset simulation |
| `constraints/` | SDC of each level, modes `func`, `capture` and `shift` |
| `flow/` | Tcl flow library (`common/`) and the scripts of each level |
| `designs/` | `design.json` of each level |
| `signoff/` | Sign-off configuration of each level, the specification's locked limits, open items |
| `scripts/` | The project's own checks (floorplan and scan targets, placed cells and SLVT share, four-state reset, scan shift, flat timing) and `signoff_all.sh` behind `make signoff` |
| `doc/` | Specification (`interface.rst`), plan (`plan.rst`), design review (`design_review.rst`) |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy and pytest, and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the installed
`signoff` command, which the project needs and does not contain.

## Building and testing

The test command is `bash .ci/run`. It runs the model's tests, regenerates
the bench cases and compares them with the committed ones, runs
`signoff run --only lock,design,bench` (and mutants and coverage) at both
levels, carries the tile through placement, holds it to the floorplan and scan
targets, and runs `signoff run --early` on the placed tile and on the top's
synthesized netlist.

| Command | Result |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model |
| `make tile-place`, `make top-place` | each level through placement |
| `make tile`, `make top` | each level to GDS and its hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make top-eco`, `make top-vt`, `make top-fix` | repair of slew, setup and hold on the routed top, every net routed again in detail (a clean routed top goes on unchanged); then LVT-to-SLVT swaps on what still misses, an SRAM's own clock buffer among them where its write paths can give slack to its read paths, wires unchanged; then a buffer on each net still over the slew limit, only the changed nets routed again. All three are in the chain to GDS |
| `make top-hold` | LVT and SLVT to RVT on the input ports' hold paths that flat timing needs a margin on, wires unchanged; in the chain to GDS, and the database that the GDS, the views and sign-off read |
| `make tile-signoff`, `make top-signoff` | full sign-off of one level |
| `make check-floorplan`, `make check-routed` | floorplan, utilization and scan targets of the placed and the routed tile |
| `make check-cells`, `make check-cells-final` | placed cells by level and threshold voltage, SLVT share, whole-design count |
| `make report-cell-growth` | where the cells of both final databases come from: synthesis and scan, hold buffers (and those on paths into scan inputs alone), clock tree, repair and port buffers; a report with no verdict |
| `make check-fourstate` | four-state reset simulation in Icarus |
| `make check-scan`, `make check-scan-selftest` | scan shift through all 16 chains in Verilator, and the same with one link cut |
| `make check-flat-timing` | flat timing of both netlists with each tile's SPEF, every mode at SS and FF, skew against 100 ps |
| `make signoff` | both levels from RTL to GDS, both sign-off runs and every check above (the cell growth report aside), timed in `build/signoff/summary.txt` |

`make signoff` came through in one piece from a clean clone of commit
f6c1c52 in run release-3: 5 h 0 min from an empty build folder (tile
18 min, top 4 h 0 min, the top's sign-off 30 min, checks 13 min; the
tile's sign-off runs beside the top's build),
with no other build on the machine. Both levels ended as in the table above:
the tile SIGNOFF PASS, the top SIGNOFF OPEN with mutants alone open, and
every DEF, GDS and view the same byte for byte as the build folder on
record (the databases from the top's global route on differ in a few
hundred bytes that no DEF or SPEF carries). Run release-2 had come through
in two parts across the commit that added the hold stage (6 h 02 min, with
other runs beside it). It runs the tile's sign-off
(four jobs) beside the top's build, and the top's sign-off alone at
`SIGNOFF_JOBS` jobs (12 unless set). The top's detailed route needs about
26 GB, and the top's sign-off process up to 15 GB: started beside the
project's checks it was once stopped by the out-of-memory killer, so run
each with nothing else large beside it.

`build/` holds every result. Stages rerun when the sha256 of their inputs
changes, and `THREADS` (default 8) is pinned. The flow no longer runs the
installed OpenROAD's `optimize_mirroring`, which broke ties in no fixed
order (run release-1). Two clean builds of commit 8ed236c then gave the
same tile databases, DEF and views and the same top netlist, placement and
clock tree, byte for byte (run top-closure-2). The clean build of run
release-2 repeated the detailed route and every later top database, the
GDS among them, byte for byte; only the global route stage's database
differed. In run release-3 every DEF, SPEF (its date line aside), GDS and
view came out the same, while the top's databases from the global route on
differed in a few hundred bytes that neither DEF nor SPEF carries. `THREADS` is one of the stage inputs: any
`make` target with another value, a check target included, rebuilds every
stage below it.
