Tile route 2: rebuild after the supply fix
==========================================

The tile was rebuilt with ``make tile`` at 8 threads from the commit that
connects the supplies of the placement buffers (c1b950d and later). Every
stage figure equals :doc:`tile-route-1`: 30,589 cells, 58.3% utilization,
SLVT 11.8%, setup +24.3 ps at SS and hold +11.7 ps at FF after extraction, no
router violations. Sign-off reads 99,742 um of signal wire against 99,748 um
before, so the detailed routes differ slightly.

The first rebuild stopped at the summary step with error 141: ``head`` closed
the pipe of a ``sed`` under ``pipefail``. The excerpt now uses ``awk``.

The whole ``signoff run signoff/dsv_tile.toml -j 12`` on this database:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   figures: ... power_mw=5.8634 period_ns=0.941 setup_slack_ns=0.025374 hold_slack_ns=0.011689
   SIGNOFF PASS dsv_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
