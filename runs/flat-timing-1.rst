Flat timing 1
=============

``scripts/flat_timing.sh`` (``FLAT_JOBS=2``) on the routed top's netlist and
SPEF (``make top-views`` at commit 6bf6ec0 with the views fix of f6ee3b8)
and the routed tile's netlist and SPEF, read once for each of the eight
instances. Each mode and corner ran in an OpenSTA session of its own, one
corner loaded, 161 to 186 s each and 528 s in all. Every net was annotated.
The SRAMs have a typical view only, so paths through them are estimates.

.. code-block:: text

   session     setup WNS   setup TNS  hold WNS    hold TNS      skew  skew class
   func_SS         -38.4     -1871.4       4.6         0.0      46.3  top to tile
   func_FF             -           -      -2.7        -5.5      39.7  top to top
   capture_SS     4555.1         0.0       4.6         0.0      46.3  top to tile
   capture_FF          -           -      -2.7        -5.5      39.7  top to top
   shift_SS       4556.5         0.0       5.9         0.0      46.3  top to tile
   shift_FF            -           -      -2.6        -5.4      39.7  top to top

Skew between registers that share a path stays within 46.3 ps against the
limit of 100 ps in every session. The one-cycle distribution paths and the
through bus meet at both corners:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - Distribution into the tiles (``col_*``)
     - +285.0
     - +87.5
     - +31.6
   * - Configuration into the tiles (``cfg_*``)
     - +104.6
     - +126.8
     - +57.6
   * - Flags out of the tiles (``flag_*``)
     - +503.6
     - +53.3
     - +18.8
   * - Through bus, ``defl_in`` to the first stage
     - +168.1
     - +72.2
     - +23.6
   * - Through bus, first to second stage
     - +321.9
     - +198.5
     - +113.7
   * - Through bus, second stage to ``defl_out``
     - +142.7
     - +96.3
     - +47.8

Clock arrival at the registers at SS is 378.2 to 428.9 ps at the top (mean
392.7), 399.6 to 421.4 ps at the SRAMs and 335.4 to 401.6 ps inside the tiles,
whose clock pins see 152 to 188 ps. At FF the ranges are 231.9 to 273.7,
243.0 to 263.5 and 212.3 to 249.4 ps.

The setup miss is the same as in the top's own timing (see
:doc:`top-route-1`). Flat hold at FF reads -2.7 ps against -1.9 ps in
sign-off, which times each tile by its Liberty view. Skew is taken as the
difference of the midpoint arrivals of launch and capture pins, over the worst
setup and hold path to each endpoint, not over every pair.

The skew check was seen to fail with ``FLAT_SKEW_LIMIT=50`` (65.6 ps at the
time) and with 150 ps of added latency on one tile's tree, and the driver
stops on a missing SPEF, so neither counts as a pass.
