Global route overflow
=====================

The specification asks for a global route with no overflow before detailed
routing. The flow as it stood (``build/scmb``, reproduced exactly in
``build/grt_fix`` before any change) ended its global route 62 tracks over the
router's adjusted capacity, after 93 before the repair on routed wires. Detailed
routing cleared them, so the gate stayed open. These runs take the same
synthesized netlist and floorplan through ``make layout`` at 8 threads, and
change only placement and global routing.

Cause
-----

Every overflowing edge is a horizontal one in the middle region, most between
x 169 and 262 um and y 67 and 86 um. In a global route of the clock-tree
database, 64 of the 65 such edges lie within 0.8 um of a pair of core M5
straps, which stand 5.4 um apart. At random about 30% would. The grid
joins the M2 rails to each M5 strap through a stack of vias at every rail of
its net, and each stack leaves an M4 landing pad on the track at that rail. A
horizontal M4 wire that crosses a strap pair therefore meets a pad every
0.27 um of height, and the router counts each blocked track as lost for the
whole gcell. The columns under the straps are the narrowest places for
east-west wires, and the router then takes its 25% reserve on top.

Two diagnostics confirm it. With the M2 to M5 via stacks deleted from a copy of
the database after the clock tree, a global route without timing ends 10
tracks over instead of 72 on the old placement, and with none instead of 6 on
one of the trial placements below. And a global route of the placed database
alone already shows the overflow (75 tracks), so scan stitching and the clock
tree add little.

The nets on the overflowing edges are east-west buses of the middle region.
Of the 150 nets named in the report, 71 touch the release unit's read words,
and others include the hypothesis table's flag broadcast into the lanes'
selects and the crossbar's lane words. They meet in the lower half of the
middle region, the red band of the congestion map below (horizontal demand,
routed again in OpenROAD with the committed layer reserves).

.. image:: congestion-before.png

Fix
---

- **Routability-driven placement that starts early.** The placer began to look
  at routes only at a density overflow of 0.15 and converged after three such
  rounds, with the top 1% of its route estimate still 4% over its own target.
  The checks now start at 0.6 (``place_route_check_overflow``), and the target
  is 0.9 of the adjusted capacity (``place_route_target``), so that a tenth is
  left for the scan chains, the clock tree and the hold buffers that join
  after placement.
- **A partial blockage over the crowded area.** During global placement the
  cell density is held to 45% between 40% and 72% of the core width, from
  12 um above the south band to halfway up the middle region
  (``place_crowded_*``). The blockage is removed before legalization, since
  tap cells lie under it.
- **Per-layer reserve in global routing only.** M2 and M3 keep the 25% reserve,
  because they carry the cells' pin access and the rail vias. M4 to M7 keep 20%
  (``upper_layer_adjustment``), because the via stacks are already counted
  there as obstructions. Placement still reads the flat 25%, so it does not
  pack cells tighter because of it.
- **Repair price.** The repair after global routing stopped while the core had
  150% of the cell area free, because it priced area high. The tool layer now
  sets a lower price for that stage (``tools/hooks/grt.tcl``).

Lowering the placement density alone made things worse (85 tracks at 0.55
against 75 at 0.62), because the buses only grow longer. The placement changes
were judged by global routing the placed database over four placement seeds.
The flow keeps the default seed.

===========================  ==========  ========  ========  ========  ===============
Placed database routed       Seed 1      Seed 2    Seed 3    Seed 4    Tightest area
(tracks over capacity)                                                 (router's fill)
===========================  ==========  ========  ========  ========  ===============
Flow as it stood             75          4         36        19        102 to 105%
Early route checks, 0.9      10          2         0         2         95 to 98%
Both, with the blockage      2           0         1         0         90 to 96%
===========================  ==========  ========  ========  ========  ===============

Results
-------

Whole runs from the same netlist. Setup and hold are the worst over the four
scenes, with the slow corner binding setup and the fast corner hold. The final
row is the flow as committed (``build/grt_fix``).

==============================  ===========  ========  ========  =======  ====  ===========
Run                             Overflow     WNS (ps)  TNS (ps)  Hold     DRC   Design area
                                (tracks)                         (ps)           (um2)
==============================  ===========  ========  ========  =======  ====  ===========
Flow as it stood                93, 62       +5.9      0         +3.6     0     44,641
Early route checks              6, 6         -17.0     -41.8     +5.3     0     44,618
and the repair price            6, 1         -0.7      -0.7      +2.3     0     44,637
and the blockage                2, 1         -5.0      -5.0      +4.4     0     44,693
and the per-layer reserve       0, 0         -10.3     -11.1     +4.5     0     44,683
==============================  ===========  ========  ========  =======  ====  ===========

Overflow is given for the first global route and for the one after the repair
on routed wires. With the committed flow the router's summary reads:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1271122        217762           17.13%             0 /  0 /  0
   M4             1393649        494102           35.45%             0 /  0 /  0
   M6             1397170        365299           26.15%             0 /  0 /  0

Detailed routing now reaches zero violations in its second iteration (85, then
0) instead of its fifth (126, 52, 2, 2, 0), in 18.9 s instead of 24.6 s.

What failed
-----------

Timing is lost. The committed flow ends 10.3 ps short at the slow corner, on
the enable of the coarse clock gate:

::

   u_release.committed[0]  ->  u_coarse_gate.u_icg/ENA
   clock network delay (propagated)   460.0  (launch)
   clock network delay (propagated)   134.3  (capture at the gate)
   slack (VIOLATED)                   -10.3

The gate sits near the root of the tree, so its enable has about 325 ps less
than a register path. This endpoint, and the through-bus inputs behind their
hold buffers, are the worst ones in every run above, and they moved by
20 ps either way with each change of placement. The +5.9 ps of the flow as it
stood is one such draw, not a margin. A higher repair effort after global
routing gave -8.8 ps. Closing it needs a change outside placement and routing:
a later clock at the coarse gate in the clock tree stage, or a register on its
enable in the RTL.

Timing ECO
----------

The miss is fixed on the routed database by a scripted stage
(``flow/eco.tcl``, between routing and the final stage). Logic cells on the
paths that end under 12 ps of setup slack at the slow corner take their SLVT
twin, which has the same footprint and pins, so no wire moves. Registers, clock
gates and the clock tree keep their flavour, so no clock arrival moves. On the
``grt_fix`` database it took two rounds:

::

   Timing ECO round 1: 320 cells to SLVT, worst setup 10.93 ps
   Timing ECO round 2: 24 cells to SLVT, worst setup 12.05 ps
   Timing ECO: 344 cells to SLVT in all

==================================  ========  ========  ========  ===========
Routed ``grt_fix``                  WNS (ps)  TNS (ps)  Hold      SLVT cells
                                                        (ps)
==================================  ========  ========  ========  ===========
Before the timing ECO               -10.3     -11.1     +4.5      0
After it                            +12.05    0         +4.45     344 (0.27%)
==================================  ========  ========  ========  ===========

The through-bus port cells were then moved into their strips
(``review-layout.rst``). On that layout (run ``tbfix``) routing ends at
-10.2 ps and the ECO takes 421 cells to reach +12.03 ps, with hold at +2.91 ps.

Not checked: sign-off was not run on the ``grt_fix`` databases, and the routed
timing is the flow's own extraction.
