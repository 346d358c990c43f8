# Asity-DSV

Asity-DSV is the dose-domain shot verifier of a variable-shaped-beam mask
writer's data-path ASIC. It renders every 256-column segment of a writing
stripe at the shots' doses, convolves the dose map with a 9x9 separable
proximity kernel, and reports every pixel whose deposited dose falls outside
the pass window of its target code, before the shot reaches the column. It is
built in ASAP7 at 1.0625 GHz (941 ps) as a top level, `dsv_top`, with six
SRAMs and eight copies of a hardened convolution tile, `dsv_tile`.

![Placed top level: eight tiles in two rows around the SRAM band](doc/images/dsv_top_place.png)

**Status: not signed off.** The tile `dsv_tile` passed a whole `signoff run`
(SIGNOFF PASS, run tile-route-2). The top level is routed with no router
violation, repaired on its routed database, streamed to GDS with the eight
tiles' layouts, and has its hand-off views. Its full `signoff run` ends in
SIGNOFF OPEN (run top-closure-1): setup at SS passes by 1.0 ps, hold by
4.9 ps, no pin is over the slew limit, and DRC, LVS and IR pass; equiv and
rtl keep the 16 tile `scan_in` pins (a tool row) and 48 undecided
registers, and the mutant check catches 25 of 30 against 85%. Every miss
stands in `signoff/pending` with its figure. The RTL is frozen at commit
4bc24f6.

These top-level figures come from one build and do not yet repeat. `make
signoff` in a clean clone (run release-1) built and signed off the tile
(SIGNOFF PASS), but its top reached only -58.6 ps of setup and its slew fix
stage stopped in detailed routing (DRT-1231), so it gave no top GDS. The
flow's mirroring step (`optimize_mirroring`) turns two of the tile's cells
either way from run to run, and the top's clock tree, and with it the halo
read-modify-write between the two SRAM sets, follows from that.

## Targets and measured results

Figures at the top rest on the tile's abstract and Liberty views and on the
SRAMs' typical views, so they are estimates. Run records are in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 941 ps, slack >= 0 | tile +25.4 ps; top +1.0 ps (-29.0 ps routed, -10.7 ps after repair, -4.4 ps after the LVT-to-SLVT swaps, +3.1 ps with set A's halo SRAM clocked 8.9 ps earlier, +1.0 ps after the slew fix's route); a clean rebuild: tile +24.7 ps, top -58.6 ps after the same stages, not repeated (open) | tile-route-2 (7f831eb), top-closure-1 (9eacfe7), release-1 (6a58948) |
| Hold at SS and FF | slack >= 0 with 8 ps uncertainty | tile +11.7 ps at FF; top +23.1 ps at SS, +5.7 ps at FF (sign-off +4.9 ps), +0.4 ps at FF flat (input port `shot_data[4]`) | tile-route-1, top-closure-1 |
| Slew | Liberty's 320 ps | tile met; top met (452 pins over in top-route-1, 1 in top-route-2, buffered by the fix stage) | top-closure-1 |
| Throughput | 256 cycles per segment | 256 (`bench_segment_cycles`) | function-1 (d0f4788) |
| Tile cells | about 27,000 placed | 27,896 placed, 30,589 routed | tile-route-1 |
| Top's own cells | about 42,000 placed (corrected from 18,000) | 43,041 placed, 49,161 routed (+17.1%, outside the 15% band) | top-closure-1 |
| Whole design | about 234,000 placed | 293,873 routed (+25.6%, missed; about 15,600 of them tile hold buffers) | `make check-cells-final`, top-closure-1 |
| SLVT share | at most 32% of cells | tile 11.8%, top 15.8%, whole 12.5% | `make check-cells-final`, top-closure-1 |
| Tile utilization | 58% on the final database | 58.3% routed | `make check-routed` |
| Tile static IR drop | 1.0% (tile share of 3%) | 0.18% | tile-route-1 |
| Top static IR drop | 2.0% (top share of 3%) with the bump model | 0.90% VDD, 0.94% VSS at TT (sign-off, estimate on the SRAMs' stated power) | top-closure-1 |
| Skew through the hierarchy | 100 ps between registers that share a path | 55.1 ps at SS, 32.7 ps at FF (flat timing) | top-closure-1 |
| Insertion delay | balanced tiles and top | top registers 401.5 ps mean at SS, SRAMs 420.0 ps, tiles' registers 378.0 to 394.9 ps mean | top-closure-1 |
| Scan | 16 chains through the tiles, lockup latches | 16 chains of 1,819 and 1,820 flops shift clean, 29,107 scan flops; the self-test with one link cut fails chain 5 only | top-closure-1 (self-test first in scan-shift-1) |
| Mutants | 85% of 30, 70% of 20 in control | tile 96.7% and 95%; top 83.3% (open) and 100% | function-2 (7b2f0c3) |
| Coverage | 90% of lines and branches | passed at both levels, run in CI | function-2 |
| DRC and LVS | no class beyond a stock block's | tile passed; top LVS and DRC passed (228 windows) | tile-route-1, top-closure-1 |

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
| `make tile-signoff`, `make top-signoff` | full sign-off of one level |
| `make check-floorplan`, `make check-routed` | floorplan, utilization and scan targets of the placed and the routed tile |
| `make check-cells`, `make check-cells-final` | placed cells by level and threshold voltage, SLVT share, whole-design count |
| `make check-fourstate` | four-state reset simulation in Icarus |
| `make check-scan`, `make check-scan-selftest` | scan shift through all 16 chains in Verilator, and the same with one link cut |
| `make check-flat-timing` | flat timing of both netlists with each tile's SPEF, every mode at SS and FF, skew against 100 ps |
| `make signoff` | both levels from RTL to GDS, both sign-off runs and every check above, timed in `build/signoff/summary.txt` |

`make signoff` has not yet come through from a clean checkout. In run
release-1 (commit 6a58948, empty environment, eight threads, nothing else
large on the machine) the tile took 933 s to its views and 387 s to SIGNOFF
PASS; the top's stages took 12,207 s up to the slew fix stage, whose detailed
route stopped with DRT-1231 on a pin of a net it had not touched. A run that
comes through would take about 5 hours. An earlier attempt lost the top's
detailed route to the memory limit while other runs shared the machine (run
top-route-1): the top's detailed route alone needs about 25 GB, so run it
with nothing else large beside it.

`build/` holds every result. Stages rerun when the sha256 of their inputs
changes, and `THREADS` (default 8) is pinned. Runs still do not repeat
exactly: the installed OpenROAD's `optimize_mirroring` breaks ties in no
fixed order, and from the same floorplan the tile's placement came out two
ways in four runs (run release-1), with everything after it following.
`THREADS` is one of those inputs: any `make` target with another value, a
check target included, rebuilds every stage below it.
