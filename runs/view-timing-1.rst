View timing 1
=============

How far the tile's timing views read from flat timing at the tile's ports,
and how much flat timing costs the scan inputs inside the tiles. Both were
measured on the build of :doc:`release-4` (commit d100c93) with
``scripts/view_timing.py`` (``make report-view-timing``), which ran 13
``sta`` sessions one at a time in 19 min 10 s, the largest at 4.9 GB. The
views sessions give sign-off's worst slacks in every mode, and the flat
sessions those of ``make check-flat-timing``. Figures at the top rest on the
SRAMs' typical views, so they are estimates.

Views against flat timing
-------------------------

Each port's error is the slack of the worst path through it with the views
less that in flat timing, in every mode. A positive error means that the
views are optimistic.

.. code-block:: text

   group        check  compared  worst   min     1%  median    99%  worst at
   col       SS setup      4104   46.9  -2.0   -1.4    19.9   40.4  func g_tile[3]/col_pixels[39]
   col        FF hold      4104   19.9 -29.6  -12.0     6.1   19.2  func g_tile[6]/col_pixels[121]
   cfg       SS setup      1128   41.9  -1.1    1.2    25.0   40.6  func g_tile[3]/cfg_data[24]
   cfg        FF hold      1128   19.6 -26.3  -23.5     3.5   18.6  func g_tile[1]/cfg_addr[2]
   rst        FF hold         8   14.4 -12.3  -12.3     2.9   14.4  func g_tile[1]/rst
   scan_in    FF hold        48   19.3   7.7    7.7     8.0   19.3  func g_tile[6]/scan_in[1]
   flag      SS setup        99   22.2   3.7    3.7    19.0   22.2  func g_tile[6]/flag_under[1]
   scan_out  SS setup        48   37.8   7.8    7.8    19.5   37.8  func g_tile[6]/scan_out[0]

.. list-table:: Worst error by port group (ps)
   :header-rows: 1

   * - Group
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - ``col_*``
     - 46.9
     - 34.2
     - 19.9
   * - ``cfg_*``
     - 41.9
     - 33.2
     - 19.6
   * - ``rst`` (func)
     - 37.5
     - 23.3
     - 14.4
   * - ``scan_in``
     - 16.1
     - 32.0
     - 19.3
   * - ``flag_*``
     - 22.2
     - 13.0
     - 6.3
   * - ``scan_out``
     - 37.8
     - 10.5
     - 5.5

``scan_en`` is never timed, being held by case analysis in func and capture
and at the scan flops' SE pins in shift. In capture and shift the reset
reaches the tiles through the synchronizer's bypass under a
``set_max_delay`` with ``-ignore_clock_latency``, where the view's setup
value holds the tile's own clock delay (212 to 233 ps of error at about
9.5 ns of slack). That is an artifact of the model and was left out.

The setup error follows the input slew: its median is 4 ps below 50 ps of
slew and 39 ps above 200 ps. The hold error follows the slew at the tile's
clock pin, 88 to 95 ps in tiles 1 and 6 against 15 to 21 ps in tiles 2 to 5.
``write_timing_model`` writes each setup and hold check as one value, taken
at zero slew on the input and on ``clk``, drops the SDC's 5% derates, and
writes its clock-to-output arcs from the late delay alone. It takes no
option for slews. A model written with ``set_input_transition`` at each
port's slowest and fastest slew over the eight tiles cut the worst setup
error from 46.9 to 16.8 ps, but left the derates' share, read hold on the
outputs worse (32.3 ps on ``flag`` at SS), and was 40 to 50 ps pessimistic
on the tiles with fast clocks, since their clock slews range from 15 to
95 ps. The views therefore stay as they are, and the margins below stand in
for the error.

Margins
-------

The hold stage of the top kept 35 ps of setup margin on the paths into the
tiles, set from the reset into tile 6 alone (run top-closure-7). It now
keeps 50 ps, the worst measured error rounded up. On this build no path into
a tile had less than 63.0 ps with the views, so no cell would change.
*Asity-DSV integration*, section Timing the block, gives the margins by port
group that an integrator must keep when timing the block with the views.

Scan inputs inside the tiles
----------------------------

The hold slack at FF in shift of each of the 22,656 inner scan inputs of the
eight tiles, flat, was compared with that of the same pin in the tile alone
as its sign-off times it. The 16 chain heads were set apart, since flat they
are fed from the top's lockup latches.

.. code-block:: text

   tile    SI pins   min    1%  median  max  flat WNS  clk slew
   tile 0     2832  -0.9  -0.6     0.0  0.0       8.4     81.44
   tile 1     2832  -1.2  -0.6     0.0  0.0       8.2     84.78
   tile 6     2832  -1.4  -0.7     0.0  0.0       7.9     91.4
   tile 7     2832  -0.6  -0.3     0.0  0.0       8.8     73.4
   tiles 2-5  2832  -0.0   0.0     0.0  3.1      11.5     16.4-16.8
   tile alone: hold WNS 9.33 ps, clk slew 49.26 ps

Flat timing costs these pins at most 1.4 ps. The loss comes from the slew at
the tile's clock pin, 73 to 91 ps flat in tiles 0, 1, 6 and 7 against the
49 ps of the tile alone. The tile's tree splits at ``clk`` into the lane-gated
branches and the branch behind the delay buffers, so the slower edge
lengthens both, and the derates turn the difference into skew. Only paths
across that split lose more than 0.5 ps (41 pins in each of tiles 0, 1 and
6, 20 in tile 7). The common path's pessimism is given back in full.
Functional endpoints and SS were not compared.

The tile's hold margin of 15 ps covers this 1.4 ps and the 4 ps that routing
took (run tile-route-1) with room to spare, so a margin of 10 ps would do for
the scan inputs. It was left at 15 ps: after the chains were reordered along
the tree (run scan-hold-1) only 80 of the tile's 2,832 hops fell under it
before repair, and one margin serves the functional endpoints, which were not
measured here.
