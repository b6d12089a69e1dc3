Layout checks of the design review
==================================

The design review left two findings to the layout runs. Finding 11 asks for the
placed timing of the one-cycle prune path, and finding 12 for the through-bus
pins and wires against the lane channels, with a congestion map. Both are read
from the stage databases by ``flow/review_report.tcl``, which runs in the
layout tool with the environment that ``make`` exports, and writes two short
reports:

::

   REVIEW_STAGE=10_final REVIEW_DIR=build/review/grt_fix  <layout tool> flow/review_report.tcl
   -> 10_final.prune.rpt  10_final.through_bus.rpt

``REVIEW_STAGE`` names a stage from ``5_place`` on (run on ``5_place``,
``8_grt`` and ``10_final``). Placement is timed on
ideal clocks at the slow corner, later stages on the built tree (setup at
``func_slow``, hold at ``func_fast``), and the routed stages on the flow's own
extraction. The script ends with an error, after writing both reports, when a
check below fails. The congestion map is drawn by ``flow/congestion_picture.tcl``
in OpenROAD from a stage's DEF (``8_grt`` by default).

Prune path
----------

The compare is registered as each entry's prune flag. From the 64 flags each
lane selects the flag of its word and registers the mode (``in_read``,
``in_write``), which drives ``ce_in`` of both of its macros. Each of the three
steps is checked to be captured exactly one period after launch, so that an
exception that gives a step more time fails the check, and to have positive
slack. The report lists the worst path of every lane and every macro.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Worst slack (ps)
     - Old flow, placed
     - Old flow, routed
     - No overflow, placed
     - No overflow, routed
     - Committed, routed
   * - Compare to flag
     - 48.4
     - 55.9
     - 38.2
     - 39.8
     - 73.1
   * - Flag to mode register
     - 38.1
     - 19.5
     - 30.3
     - 9.2
     - 40.1
   * - Mode register to ce_in
     - 186.5
     - 137.5
     - 233.4
     - 196.8
     - 194.1
   * - Longest flag to mode register
     - 210 um
     - 181 um
     - 220 um
     - 164 um
     - 224 um

The one-cycle prune decision is met in all five. The old flow is the layout of
commit ``cc0ba9d``, the no-overflow flow is ``build/grt_fix``
(``global-route-overflow.rst``) before its timing ECO, and the committed flow is
run ``tbfix`` of commit ``ee7488b`` after its timing ECO, which took some of
these cells to SLVT. The margin of the flag step falls from placement to
routing, by 19 ps in the old flow and 21 ps in the second, and it is the step
to watch.

Note that the mode registers do not sit beside the macros, as the lane's RTL
comment expects. Placement puts some of them next to the table's select logic,
up to 234 um from their macros (lane 0 of the old flow). The enable step still
has over 130 ps.

Through-bus
-----------

For each of the 257 bits the report gives the pin's x, whether the pin stands
over a macro of its band, the distance in x from the pin to its flop, and the
buffers and wire of the path between them that lie in a lane channel. A lane
channel is any gap between two macros of a band, over the band's height (16 in
all). The check fails on a pin over a channel, a flop outside its strip,
negative slack at a through-bus port, or any bus wire in a channel.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Routed figure
     - Old flow
     - No overflow
     - Committed
   * - Pins over lane channels
     - 0
     - 0
     - 0
   * - Stage flops outside their strips
     - 0
     - 0
     - 0
   * - Largest x from pin to flop (stage 1, 2), um
     - 5.0, 6.7
     - 7.5, 4.6
     - 3.0, 1.6
   * - Bits with a buffer in a lane channel
     - 257
     - 257
     - 0
   * - Bits with wire in a lane channel
     - 257
     - 257
     - 0
   * - Bus wire in lane channels
     - 10.9 mm
     - 9.8 mm
     - 0
   * - Pin to stage 1, setup / hold (ps)
     - 5.9 / 29.2
     - -0.8 / 23.9
     - 12.1 / 9.0
   * - Stage 2 to pin, setup / hold (ps)
     - 47.8 / 26.3
     - 46.7 / 22.3
     - 105.4 / 23.3

With the pins placed as finding 12 asks, every bus bit of the first two flows
still ran about 40 um of wire down a lane channel. Port buffering put each
bit's buffer in the nearest free rows, which are at the end of a lane channel
under the pin, and the inverter behind stage 2 followed its output pin down
the channel. The route from there to the strip then stayed in the channel.

A first fix moved every bus buffer and inverter into its flop's strip, under
its pin, right after port buffering. The channels were then free of bus wire,
and stage 2 to pin gained 43 ps. But repair removed the input buffers again,
the pins drove the 45 um wire directly, and with up to six hold buffers a bit,
pin to stage 1 ended at -10.5 ps.

The committed flow (``flow/place.tcl``, section Through-bus port cells) moves
the same cells into the strips, adds them to the strip's group and keeps them
from repair, so each pin keeps its buffer. The wire from each pin now runs
over the macros on the upper layers straight to its strip, no bus wire or
buffer is left in a channel, and both bus paths meet setup and hold after the
timing ECO (``global-route-overflow.rst``). The committed column is from the
run ``tbfix`` of commit ``ee7488b``; the flow reruns it as ``build/scmb``.

Congestion map
--------------

Horizontal congestion of the middle region after global routing, old flow
above, new flow below, both routed again in OpenROAD with the committed layer
reserves. The picture covers the middle region and 5 um of each band, with the
lane channels' mouths at the top and bottom edges. Neither map is crowded at
the mouths, and the red band of the old flow, in the lower half of the middle
region, is much thinner in the new one.

.. image:: congestion-before.png

.. image:: congestion-after.png

Checks seen to fail
-------------------

- A copy of the constraints with ``set_multicycle_path 2 -setup`` from the
  flags to the mode registers: every lane's line reads ``captured 2.00 periods
  after launch`` and the report ends ``one-cycle prune path: MISSED``.
- A copy of the routed database with ``tb_in_data[100]`` moved to x 41.344 um,
  between the two macros of a north-band lane: ``1 through-bus pins stand over
  lane channels``.
- The databases of the first two flows fail on the bus wire in the channels,
  as above, and the second also on pin to stage 1 at -0.8 ps.

Not checked here: hold of the prune path (it has no hold risk of its own and is
in the flow's hold figures), and the shift mode. ``make signoff`` runs the
script on the final database as its own check ``review_layout``.
