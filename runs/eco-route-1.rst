ECO route 1
===========

Why every ECO on the routed top ended in a full detailed route, and the
incremental route that replaces it. Until this run the repair stage took the
wires off all 50,447 signal nets, and the slew fix stage fell back to the
same after its incremental route stopped with DRT-1231 (3,529 s and 3,330 s
of the top's 14,375 s in :doc:`release-3`). The probes ran on copies of the
databases of :doc:`release-3`, eight threads each.

Cause
-----

A detailed route of the unchanged routed top (``droute.odb``, nothing
removed) stops the same way as the stages did, 1 min 16 s into its first
iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_flag_reduce.fifo_memory\[5\]\[22\]$_DFFE_PP_/SE does not have access point

The router's source (``FlexDRWorker::initNet_term_helper``) raises DRT-1231
when none of a pin's access points lies inside the route box of the worker
that holds the pin. On a database that already has wires, the first three
iterations rip up nothing that is routed (``RipUpMode::INCR``) and visit
every worker. A net with a stored route takes its pins there from the
truncated ends of its wires inside the box
(``initNets_searchRepair_pin2epMap``), not from its global-route pins.

The stored route of ``net17190`` reaches the pin on M2 along y = 91.755 um
in two segments, one from x = 179.433 to 179.550 um and one from there to
179.577 um, and the first ends truncated (extension 0) at x = 179.550 um.
That is a gcell line (315 x 0.57 um), where the full route cut the wire at a
worker's edge. The pin is the M2 shape of ``SE`` on an ``SDFHx1_ASAP7_75t_L``
(placed MX at 179.334, 91.530 um), which runs from x = 179.545 to 180.563 um
and so crosses that line by 5 nm. Its access points lie east of it (the
planar M2 point at 179.577 um that the route uses, and the preferred M1
point at 180.549 um). In the first iteration the workers are 7 gcells wide
with no offset, so one of them ends at x = 179.550 um. That worker finds the
truncated end on the pin, takes the pin as a terminal, holds none of its
access points, and stops the route. The full route never met this: it made
the cut late, and its later iterations only rebuild workers with
violations.

The other suspects were ruled out by what the logs show:

- Pin access is the same in the full and the incremental runs. The route,
  repair and slew fix logs of :doc:`release-3` all count 9,487 valid via and
  83 planar access points on standard cells and no pin without one
  (``#stdCellPinNoAp = 0``), so the failing pin has access points. The
  worker's box, not pin access, decides the error.
- The scan-flop swap (``flow/common/scan.tcl``) brings the cells whose
  ``SE`` and ``SI`` pins are long M2 shapes across the cell. That makes such
  crossings likely, but the cell and its pins are the kit's.
- The saved route guides and the tile abstract's bloated obstructions play
  no part: the error comes from the stored wires, and the pin lies among the
  top's own flops.

The tile routes incrementally. A detailed route of its unchanged routed
database (``build/dsv_tile/droute.odb``) found 43 violations in the first
three iterations, cleared them in the fourth and ended clean after
6 min 59 s. Of its nets, 2 have a truncated end on their own pin at a gcell
line. The route did not stop on them, so the workers there must hold an
access point of each pin, which was not looked at further.

Fix
---

``flow/common/eco_route.tcl`` finds every net whose stored route has a
truncated end on one of its own pins (instance pins and ports) at a gcell
line, and the repair and slew fix stages take those nets' wires off before
their detailed route, together with the changed nets. Nothing else is
unwired. Should the route stop or leave a violation, the stage still routes
every net again and its report says so. On the routed top 37 nets are found:
21 on SRAM pins (M4), 6 on tile pins (M5), 6 on ports, and 4 on flop pins
(M2). Both flop pins that stopped the routes of :doc:`top-closure-4`,
:doc:`top-closure-5` and :doc:`release-3` are among them (``net17190`` and
``_04395_`` at ``u_shot_decoder.slot_data[1][23]/SI``).

Trials
------

Trial 1 routed the unchanged top with the 37 nets unwired, the probe for the
fix. Trial 2 is the repair stage itself (``flow/dsv_top/eco.tcl`` as
committed), run on the route stage's outputs of :doc:`release-3`. The slew
fix stage then ran with the same change in the rebuild of
:doc:`top-closure-7`, on trial 2's result:

.. code-block:: text

   run                         violations by iteration     stage time  nets rewired
   1  unchanged top, 37 nets   261 24 23 3 2 2 0          2,203 s (1)     70 of 50,447
   2  repair stage             2,020 115 82 2 2 0         2,694 s        272 of 50,478, 31 new
      slew fix stage           278 24 20 3 3 0            2,230 s         37 of 50,479, 1 new
   release-3 repair stage      full route                  3,529 s     26,822 of 50,478
   release-3 slew fix stage    DRT-1231, then full route   3,330 s     all

   (1) detailed route alone

The slew fix stage found 33 cut nets on the repaired top and unwired 35
nets in all, those 33 and the two halves of the buffered net.

No run stopped. The nets rewired are those whose wires differ from
the route stage's DEF, counted net by net: trial 2 changed the 172 nets
that the repair touched, the 37 cut nets, and 63 that its later iterations
ripped up to clear violations. The repair stage's report of trial 2:

.. code-block:: text

   routed top
   setup SS      WNS  -33.2 ps, TNS   -313.5 ps
   hold FF       WNS    3.6 ps, TNS      0.0 ps
   after repair, margins 5 ps setup, 5 ps hold, 10% slew
   setup SS      WNS    2.8 ps, TNS      0.0 ps
   hold SS       WNS   18.5 ps, TNS      0.0 ps
   hold FF       WNS    5.5 ps, TNS      0.0 ps
   limits        1 pins over slew, 0 over capacitance
   nets touched 172, cut on their own pins 37, wires taken off 37
   detail route  unwired nets routed in detail, every other wire kept
   router violations 0
   wall time     2694 s

After the full route of :doc:`release-3` the same stage had setup -1.2 ps
and hold +3.8 ps at FF, so the stage's timing is better, not worse. At the
end of the chain the top keeps less setup margin than before (+2.9 ps
against +4.8 ps), because the threshold-voltage stage then had no miss to
mend (:doc:`top-closure-7`). Only the 37 cut nets are counted as taken off,
so the touched nets had no wires left by then: the incremental global route
(``global_route -end_incremental``) evidently removes them. The stage was run once, in a scratch folder, with the
committed script. Its outputs were placed in the build folder after
``make build/dsv_top/eco.hash`` had recorded the script's new hash, and the
later stages were built from them by ``make top``.

What was not checked
--------------------

The first three iterations of an incremental route still visit every worker
(about 20 and 15 minutes for the first two at the top), so the saving in
time is a third, not more. Why the unchanged tile and top show 43 and 261
violations in the first iteration on wires that the full route had left
clean was not traced.
