Asity-DSV integration
=====================

Asity-DSV reaches the chip as one hard block, ``dsv_top``, clocked by
``clk``. It holds six single-port SRAMs of the ASAP7 kit and eight instances
of the hardened convolution tile ``dsv_tile``. You place ``dsv_top`` as a
macro. The tile's views come with it so that you can stream, check and time
the top flat. What the block does at its ports is specified in *Asity-DSV
interface*, and how it was sized and floorplanned in *Asity-DSV
implementation plan*. Ports and registers defined there are not described
again here.

The block is not signed off. The tile passes a whole sign-off run (SIGNOFF
PASS). The top ends in SIGNOFF OPEN with 29 checks passed and the mutant
check alone open. This is release 1.1, commit c2ad3b1 (tag ``v1.1``), and
its figures come from run release-5, a build of that commit from a clean
clone and an empty build folder, unless a run is named. Release 1.0, commit
d100c93 (tag ``v1.0``), was built the same way in run release-4. Figures at the top
are estimates for the reasons given in
`What the figures rest on`_, and `Open items`_ lists what is missing.

Hand-off files
--------------

``make handoff`` writes one folder for each level, ``build/handoff/dsv_top/``
and ``build/handoff/dsv_tile/``, and a manifest of both. It then reads every
view back in OpenROAD and KLayout, and times every SDC in a session that
holds its corner alone. The top's views come from
``build/dsv_top/hold.odb``, the database after the hold stage, and the tile's
from ``build/dsv_tile/final.odb``. In the table, ``LEVEL`` stands for
``dsv_top`` or ``dsv_tile``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout. The top's GDS holds the tiles' layouts and the kit's cells as
       instances. The kit's fakeram macros have no layout, so the six SRAMs
       are empty cells, and you put the memories' own layout in their place.
   * - ``LEVEL.lef``
     - Abstract of class BLOCK with the signal and supply pins. Every layer
       that the level uses is blocked as a whole, the top's over its outline
       and the tile's over its core.
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), written from the routed database with the clock propagated and
       the extracted parasitics. Every input carries the kit's
       ``default_max_transition`` of 320 ps as its ``max_transition``.
   * - ``LEVEL.v``
     - Netlist after scan insertion. The top's netlist instantiates
       ``dsv_tile`` eight times and each SRAM master twice, and contains
       LVT, SLVT and RVT cells of the kit. The tile's contains LVT and SLVT
       cells.
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - Parasitics extracted from the routed wires. The kit has one RC set,
       so the three files carry the same parasitics.
   * - ``LEVEL_MODE_CORNER.sdc``, nine for each level (for example
       ``dsv_top_func_ss.sdc``)
     - The level's constraints in one mode (``func``, ``capture`` or
       ``shift``) at one corner (``ss``, ``tt`` or ``ff``), with the clock,
       the case values of the test inputs, the port budgets, drivers and
       loads, and the derates, each derate once. See `Constraints by
       corner`_.
   * - ``build/handoff/manifest.tsv``
     - For every file, its sha256, the database it was written from and the
       commit. For every SDC, also the reference pin of its port budgets and
       its distance from the corner's mean clock arrival, and for a ``shift``
       file where ``scan_en`` is held.

The SRAM masters ``fakeram7_256x256``, ``fakeram_256x128`` and
``fakeram_256x64`` are not in the hand-off. Take their LEF and their
typical Liberty from the kit's ASAP7 platform, as the flow does.

Constraints by corner
~~~~~~~~~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the level's
registers, which differs between corners. Each SDC is therefore written in a
session that reads its own corner's Liberty and SPEF alone, as sign-off times
every mode and corner, and its budgets count from the register clock pin
nearest that corner's mean (the ``-reference_pin``). The three files of a
mode differ only in that pin. Time each corner with its own file.

In run release-5 each file's mean equals sign-off's clock arrival at its
corner to the picosecond, its register lies at most 0.25 ps from that mean,
and the manifest names each one. Read back with the kit's Liberty, each file
gives the setup and hold WNS of sign-off in its mode and corner within
0.1 ps.

The ``shift`` files hold ``scan_en`` at 1 on the SE pins of the scan flops
instead of on the port. They cut its paths to the SE pins of the clock gates
and, at the top, through the tiles' ``scan_en`` pins. A constant 1 on the SE
pin of the kit's clock gate (``ICGx1``) makes the condition of its falling
arc true, and OpenSTA then disables the gate's unconditional arc, which is
its only rising one. Every register behind a gate would then lose its clock,
and the mean would come from the ungated registers alone (220 of the tile's
2,834 on the same databases). The tiles' pins get no constant, because in
flat timing it would reach the tiles' own gates. Timed flat, every register
therefore keeps its clock, and the tiles' scan flops check their functional
input in shift as well as their scan input, which is pessimistic. The gates
are open in shift either way, and you must still hold ``scan_en`` at 1 while
you shift (see `Scan`_).

``make handoff`` stops if ``scan_en`` reaches any cell other than buffers,
scan flops, clock gates and tiles. Its read-back fails if a register clock
pin gets no rising clock edge or if ``scan_en`` starts a timed path.

Rebuilding the files
~~~~~~~~~~~~~~~~~~~~

Every file can be rebuilt from the repository with the tools that the README
lists and the kit's ASAP7 platform in ``$FLOW_HOME``. ``make signoff`` builds
both levels from the RTL to GDS and views, runs sign-off at both levels and
the project's checks. ``make handoff`` then collects the views, and
``make tile`` and ``make top`` build one level each. In run release-5,
``make signoff`` took 3 h 13 min from an empty build folder, its largest
process held 30.3 GB, and ``make handoff`` then took 573 s with
``HANDOFF_JOBS=2``. Run them with nothing else large beside them.

Keep ``THREADS`` at its default of 8. It is an input of every stage, and
another value rebuilds every stage below the target.

The clean build of run release-5 gave every DEF, GDS, view and hand-off
file of the build of run top-closure-8 byte for byte, its 18 SDCs included,
and the SPEFs but for their ``*DATE`` line. *Release build 5: release 1.1*,
section Hand-off manifest, gives the sha256 of every file. When you compare
two builds of release 1.1, compare the SDCs byte for byte and the SPEFs
without their date line.

Release 1.0's clean build (run release-4) matched its build on record in the
same way but for its top's three SDCs, which held the same lines in another
order: release 1.0 writes each SRAM derate three times, once for each
corner's copy of the SRAM libraries, in the order of the loaded cells, and
that order changes between sessions. Release 1.1 writes nine SDCs for each
level with each derate once, sorted by cell. When one side is release
1.0 (*Release build 4: release 1.0*, section Hand-off manifest), compare
each SDC with the release's SDC of its mode after removing the
``-reference_pin`` options. The tile's ``func`` and ``capture`` files are
then the same, and the top's differ only by the 12 repeated derate lines of
release 1.0. The ``shift`` files also differ where ``scan_en`` is held.
Release 1.0 holds the port, and these files hold the SE pin of every scan
flop (2,834 in the tile and 6,435 in the top) and add the false paths of
`Constraints by corner`_.

Outline, pins and layers
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - ``dsv_top``
     - ``dsv_tile``
   * - Outline
     - 375.408 x 290.520 um (109,064 um\ :sup:`2`)
     - 85.104 x 85.320 um (7,261 um\ :sup:`2`)
   * - Layers
     - Signals to M7 (routed on M2 to M7). M8 and M9 carry the supply mesh.
       Nothing can be routed over the block.
     - M1 to M5 (signals on M2 to M5). M6 and above stay free for the top.
   * - Signal pins
     - North and south edges on M7 at 0.512 um pitch, west and east edges
       on M4 at 0.288 um pitch
     - North edge only, 230 pins alternating between M3 and M5 (run
       top-closure-2)
   * - Supply pins
     - VDD and VSS on the M9 straps
     - VDD and VSS on the M5 straps

On the north edge of the top, ``clk`` stands at the middle, over the center
channel. The shot stream lies west of it and the target stream east of it,
and ``rst_n``, ``test_mode``, ``scan_en`` and ``scan_in[15:0]`` lie further
west. On the south edge the report stream is centered, with
``scan_out[15:0]`` east of it. ``defl_in[255:0]`` enters the west edge and
``defl_out[255:0]`` leaves the east edge, both centered on the middle of the
SRAM band. Take the exact positions from the LEF.

Inside the top, the tiles stand in two rows of four around the SRAM band,
and those of the north row are mirrored so that their pins face the band
(*Asity-DSV implementation plan*, section Floorplan).

Supply
------

The block has one supply, VDD and VSS. In the top, M1 and M2 rails and M5 to
M7 straps feed the cells and SRAMs, an M8 and M9 mesh spans the die, and via
stacks from M8 reach each tile's M5 straps. The M9 straps run in pairs of
VDD and VSS, 1.6 um wide and 2.4 um apart, every 8.0 um, and end at the
die's edge like the supply pins on them (run release-5). The power grid
stage lays them to the die's boundary, and the hold stage stops the build if
any supply shape lies outside the die.

Sign-off feeds the mesh from flip-chip bumps on a regular array, with a bump
of each rail every 50 um in both directions. One VDD bump row and column pass
through the die's center, and the VSS array is offset from the VDD array by
half a pitch on both axes. Each bump is a 16 um pad that feeds its rail at
four points along every M9 strap of that rail under the pad, 2 and 6 um
either side of the pad's center. A pad that would cross the die's edge is
left out. The feed points stand in ``signoff/dsv_top.bumps.toml``, which the
power grid stage writes and sign-off holds to the build (280 for VDD and
384 for VSS). If your bump map differs, the top's drop figure does not hold.

The static drop limit of 3% per rail is shared between the levels, because
their drops add, and each level's share is its limit in the table.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - ``dsv_top``, at TT (estimate)
     - 2.0%
     - 0.89%
     - 0.93%
     - release-5 (0.94% VSS in release 1.0)
   * - ``dsv_tile``, at TT
     - 1.0%
     - 0.16%
     - 0.19%
     - release-5 (0.17% VSS in release 1.0)

The worst points of the top lie over tiles 1 and 2. The analysis holds every
feed point at the ideal supply, so the drop in the bumps, the package and
the board is not part of these figures. Both rest on the power given in
`Power`_.

Clock
-----

``clk`` enters at the middle of the north edge on M7. One tree in the top
serves the band's registers, the SRAM clock pins and the eight tile clock
pins, and each tile's own tree continues from its pin. The top's tree
balances each tile against the insertion delay that the tile's timing model
gives as its min and max clock tree path on ``clk``. The SS model gives
``clk`` a capacitance of 9.4 fF (views of run top-closure-6).

The timing models and the SDCs take the edge at the ``clk`` pin as time zero
and contain the tree behind it. The mean clock arrival that the top's port
budgets count from is 403.0 ps at SS, 303.9 ps at TT and 247.7 ps at FF
(sign-off, run top-closure-6). At SS the top's registers spread from 371.6 to
434.6 ps, the SRAM clock pins from 385.0 to 423.9 ps, and the mean of each
tile's registers lies between 374.3 and 390.6 ps in flat timing (run
top-closure-4). Measured from its own ``clk`` pin, the tile's tree has a mean
insertion delay of 260.4 ps at SS with 43.9 ps of spread (run top-closure-2).
The min and max clock tree path arcs of the models were written without a
driving cell on ``clk`` and were not compared with these arrivals.

Port budgets
~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the level's registers,
at each corner, not from the edge at ``clk``. In the SDCs that OpenROAD writes
this appears as a ``-reference_pin`` on the register clock pin nearest that
corner's mean, with one SDC for each corner (see `Constraints by corner`_).
An input budget therefore lets the data reach the port up to
that time after the mean arrival of the edge at the block's registers, and an
output budget leaves that time outside before the next such edge. Every minimum
delay is 0, so hold inside the block is met when an input changes no earlier
than that mean arrival. Clock the registers outside that launch into the block
or capture from it near the block's mean arrival. Any offset between them and
the block moves margin between setup and hold on those paths.

The mean depends on what is timed. At the top the tiles are timing models, so
their registers are not in the mean. Flat, the tiles' registers join it, and
the reference moves 6.2 ps earlier at FF and 14.3 ps earlier at SS (run
top-closure-5). The hold stage swaps cells on the input ports' hold paths to
RVT to leave margin for that shift (16 cells in run top-closure-9, 18 in
release 1.1). It also swaps the cells on paths into the tiles' inputs with
under 50 ps of setup slack to SLVT (none in run top-closure-9, 4 in
release 1.1), because the
tile's views read such paths up to 46.9 ps optimistic at SS against flat
timing (run view-timing-1; release 1.0 kept 35 ps).

The uncertainty and the derates in the SDCs are those of the implementation
plan (section Clocks, reset and test), so you need not add them when you
time the block with these SDCs.

Ports
-----

The table gives every port group of ``dsv_top`` with the budget outside the
block at its maximum. Sign-off times every input driven by
``BUFx4_ASAP7_75t_L`` and every output loaded with 4.0 fF. The timing
models contain no input driver, so the delay of your own driver adds to
every input arc. The function of each port is in *Asity-DSV interface*,
section Top-level ports.

.. list-table::
   :header-rows: 1
   :widths: 27 6 12 15 22 18

   * - Ports
     - Dir
     - Edge, layer
     - Modes
     - Budget outside
     - Driver or load
   * - ``shot_valid``, ``shot_data[63:0]``
     - in
     - north, M7
     - all
     - 425 ps
     - ``BUFx4_ASAP7_75t_L``
   * - ``shot_ready``
     - out
     - north, M7
     - all
     - 425 ps
     - 4.0 fF
   * - ``target_valid``, ``target_data[63:0]``
     - in
     - north, M7
     - all
     - 375 ps
     - ``BUFx4_ASAP7_75t_L``
   * - ``target_ready``
     - out
     - north, M7
     - all
     - 375 ps
     - 4.0 fF
   * - ``report_ready``
     - in
     - south, M7
     - all
     - 375 ps
     - ``BUFx4_ASAP7_75t_L``
   * - ``report_valid``, ``report_data[63:0]``
     - out
     - south, M7
     - all
     - 375 ps
     - 4.0 fF
   * - ``defl_in[255:0]``
     - in
     - west, M4
     - all
     - 470 ps
     - ``BUFx4_ASAP7_75t_L``
   * - ``defl_out[255:0]``
     - out
     - east, M4
     - all
     - 470 ps
     - 4.0 fF
   * - ``scan_in[15:0]``, ``scan_en``, ``test_mode``
     - in
     - north, M7
     - ``func``
     - 470.5 ps (half the period)
     - ``BUFx4_ASAP7_75t_L``
   * -
     -
     -
     - ``capture``, ``shift``
     - 5.0 ns
     -
   * - ``scan_out[15:0]``
     - out
     - south, M7
     - ``func``
     - 470.5 ps
     - 4.0 fF
   * -
     -
     -
     - ``capture``, ``shift``
     - 5.0 ns
     -
   * - ``rst_n``
     - in
     - north, M7
     - ``func``
     - one period to the synchronizer, no hold check
     - ``BUFx4_ASAP7_75t_L``
   * -
     -
     -
     - ``capture``, ``shift``
     - 5.0 ns, hold checked
     -
   * - ``clk``
     - in
     - north, M7
     - all
     - period 941 ps in ``func``, 10 ns in ``capture`` and ``shift``
     - ``BUFx4_ASAP7_75t_L``

In ``func``, ``test_mode`` and ``scan_en`` are held at 0 by case analysis,
so their budgets time nothing there, and you must tie both to 0 in
functional operation. In ``capture`` and ``shift`` the functional ports keep
their functional budgets.

Every tile port is registered at the tile's edge. The tile's own
constraints give each port 70% of the period outside the tile, with a
``BUFx2_ASAP7_75t_L`` driver and 10 fF loads. Inside the top these budgets
bind nothing, because flat timing across both levels judges the real paths.
The tile's ports are listed in *Asity-DSV interface*, section Tile ports.

Timing the block
~~~~~~~~~~~~~~~~

You can time ``dsv_top`` as one cell with its timing model at each corner,
or flat. For flat timing, read the top's netlist and SPEF, the tile's
netlist, the tile's SPEF once for each instance (``g_tile[t].u_tile``), the
kit's LVT, SLVT and RVT cell libraries, the SRAMs' typical Liberty and the
mode's SDC of that corner. ``make check-flat-timing`` does this at SS and FF
in every mode and also checks the skew between registers that share a path
against 100 ps.

If you time the top with the tile's Liberty instead of flat, keep the
margins below on the paths through the tile's ports. The views read those
paths too well, because each of their checks is one value taken at zero
slew on the input and on ``clk``, without the 5% derates, and their
clock-to-output arcs carry the late delay alone. The margins are the worst
errors against flat timing over every port of the eight tiles in every mode,
rounded up to 5 ps (run view-timing-1). ``make report-view-timing`` measures
them again on a build.

.. list-table:: Margins with the tile's views (ps)
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - ``col_*``
     - 50
     - 35
     - 20
   * - ``cfg_*``
     - 45
     - 35
     - 20
   * - ``rst``
     - 40
     - 25
     - 15
   * - ``scan_in``
     - 20
     - 35
     - 20
   * - ``flag_*``
     - 25
     - 15
     - 10
   * - ``scan_out``
     - 40
     - 15
     - 10

``scan_en`` is held constant in every mode and carries no timed path.

Reset
-----

``rst_n`` is active low. In ``func`` it is asynchronous and passes a
two-stage synchronizer, so you may assert and release it at any time, and its
wire is bounded to one period with no hold requirement. In ``capture`` and
``shift`` the synchronizer is bypassed (see `Scan`_), and ``rst_n`` is a
synchronous input with the test inputs' budget, half the scan period on either
side of the clock, and its hold is checked. Hold it low, with ``clk``
running, for at least 4 rising edges of ``clk``, the minimum that
*Asity-DSV interface* gives in section Clock, reset and handshakes. That
section also gives what the ports show during and after reset, and the state
that the block starts from. While the block is in reset, ``shot_ready``, ``target_ready`` and
``report_valid`` are 0, so no stream completes a transfer, and ``defl_out``
keeps following ``defl_in``.

A four-state simulation of the RTL found no control output unknown in the
1,500 cycles after reset (run top-closure-4, passed again in run
top-closure-6).

Through bus
-----------

A value on ``defl_in`` appears on ``defl_out`` two cycles later
(*Asity-DSV interface*, section Through bus). Both neighbors must count
those two cycles. The first stage stands in the west end of the band and
the second in the east end, each within a quarter of the die width of its
edge, so the wires between the ports and their registers stay in the ends
of the band and the bus crosses the die between the stages. In ``capture``
and ``shift`` the stages are part of the scan chains, so ``defl_out``
carries scan data during test.

Scan
----

The block has full scan in 16 chains. Every flop is an SDFH, which has only
a QN output, so each flop inverts what it passes on. Chain ``2t+j`` runs
from ``scan_in[2t+j]`` through a share of the top's flops and a lockup
latch into chain ``j`` of tile ``t``, and leaves at ``scan_out[2t+j]``. The
latch of chain ``n`` is ``scan_lockup_n``, a ``DLLx1_ASAP7_75t_L`` on the
tile's clock. The block holds 29,114 scan flops, 6,442 in the top and 2,834
in each tile (run top-closure-9).

.. list-table::
   :header-rows: 1

   * - Chains
     - Top's flops
     - Tile's flops
     - Length
     - At ``scan_out``
   * - 0, 2, 4, 8, 10, 12
     - 402
     - 1,417
     - 1,819
     - inverted
   * - 1, 3, 5 to 7, 9, 11, 13 to 15
     - 403
     - 1,417
     - 1,820
     - not inverted

Scan runs ``clk`` at its scan period (see `Ports`_). A test runs in this
order:

#. Set ``test_mode`` to 1 and keep it there for the whole test. It
   bypasses the reset synchronizer, so ``rst_n`` acts on every register
   directly and must be driven in step with ``clk``, within the budget that
   `Ports`_ gives for ``capture`` and ``shift``.
#. Set ``scan_en`` to 1 and shift for as many cycles as the longest chain
   has flops. ``scan_en`` is also the test enable of every clock gate, so
   every gate is open while you shift.
#. Set ``scan_en`` to 0 and give the capture edges.
#. Set ``scan_en`` to 1 and shift the response out while the next pattern
   goes in.

Change ``scan_en`` and ``test_mode`` only while ``clk`` runs at the scan
period or is stopped. Sign-off holds both by case analysis in every mode, so
no change of either is timed, and the flow built their fanout to settle
within two functional periods.

``make check-scan`` traces every chain through both netlists and shifts a
random pattern and a 0011 flush through all 16 chains at once. It runs
without cell delays, so hold in shift rests on static timing (+6.8 ps at FF
in shift mode in flat timing, run release-5).
``make check-scan-selftest`` cuts one link of chain 5 and must see chain 5
alone fail. No test patterns are delivered, and fault coverage was not
measured.

Power
-----

Sign-off gives 111.7 mW for the top at TT and the functional period, on the
sustained workload of the top's testbench with the extracted parasitics
(111.66 mW in runs release-5 and top-closure-8; 112.31 mW in release 1.0,
run release-4). The workload gives
every segment 128 shot columns, leaves no gap on the input streams and no
stall on the report stream, and contains configuration reloads at stripe
boundaries and a fully flagged stripe of 32 segments. It runs 14,717 ns.
Its activity comes from a simulation without cell delays, so glitch power
is left out.

Of the total, 84.8 mW is macro power (run release-5). Each tile counts
with the 5.830 mW that the tile's own sign-off measured on tile 0's activity
in the same workload (run release-5). Each SRAM counts with what the kit's
typical Liberty states plus the specification's estimate of 5, 3 and 2 mW
for the 256x256, 256x128 and 256x64. The top's power is therefore an
estimate, and so is its drop.

What the figures rest on
------------------------

The following figures are estimates:

* Every timing figure of the top. Sign-off times the top with the tiles as
  their abstract and timing models, and both sign-off and flat timing time
  the SRAMs with their typical-only views, which the SDCs derate by 10%.
* The top's timing models, which were written with the tiles and SRAMs as
  those views. Chip-level timing with them is an estimate as well.
* The top's power and static drop, which rest on the SRAMs' stated power
  and on each tile's own power.

The tile's figures rest on the kit's cells alone, and its power on the top's
workload. DRC at the top ran on 228 of the die's 1,140 windows, a fifth, as
sign-off does for a die of this size, and it does not judge markers in
rules that the kit's stock blocks break as well. DRC and LVS see the SRAMs
as black boxes.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 34 16 20

   * - Figure
     - Result
     - Run
     - Basis
   * - Setup at SS, top in sign-off
     - +4.5 ps (+2.9 ps in release 1.0)
     - release-5
     - estimate
   * - Hold at FF, top in sign-off
     - +7.6 ps (+5.4 ps in release 1.0)
     - release-5
     - estimate
   * - Flat timing, both levels
     - setup +4.5 ps at SS, hold +2.2 ps at FF and +7.1 ps at SS, no miss
       in any mode
     - release-5
     - estimate (SRAM views)
   * - Skew through the hierarchy, flat
     - 62.1 ps at SS, 36.5 ps at FF
     - release-5
     - estimate (SRAM views)
   * - Slew and capacitance, flat
     - no pin over the Liberty's limits, the tiles' inputs included
     - release-5
     - estimate (SRAM views)
   * - Tile setup at SS, hold at FF
     - +13.2 ps, +12.1 ps
     - release-5
     - tile alone
   * - Throughput
     - 256 cycles per segment
     - function-1, the bench again in release-5
     - RTL testbench
   * - Equivalence and gate-level testbench, top
     - passed (equiv 6 of 6, gatesim 18 of 18)
     - release-5
     - final netlist
   * - DRC and LVS, top
     - passed, 0 violations
     - release-5
     - a fifth of the die, SRAMs as black boxes
   * - Scan shift
     - 16 chains pass, the self-test fails chain 5 alone
     - release-5
     - netlists, no cell delays
   * - SLVT share (limit 32%)
     - tile 12.2%, top 16.0%, whole design 12.9%
     - release-5
     - final databases

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Item
     - Figure
     - Run
   * - Mutants at the top
     - 24 of 30 caught (80%) against 26 (85%) in run release-5, 25 (83.3%)
       in the recorded run of the same netlist, since whether one
       analysis ends in time depends on the machine's load. The survivors
       cannot be seen at the top's ports.
     - release-5, top-closure-8, release-4
   * - Cells of the whole design
     - 283,250 on the final databases against about 234,000 (+21.0%);
       267,075 placed. The top's own 48,266 final cells are within the
       15% band of its plan of 42,000 (+14.9%; 49,727 and +18.4% in
       release 1.0).
     - final release-5, placed top-closure-8
