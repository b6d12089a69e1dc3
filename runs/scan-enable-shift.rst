Scan enable timed in mode shift
===============================

Two sign-off items were weaker than the requirements:

- The size check failed only above 1.5 times the limits' ``cells``, and the
  limits set 164,000 (twice the planned 82,000 cells), so its bar of 246,000
  synthesized cells could not be reached. The limits now set 82,000, the plan
  at 16 lanes, and the bar is 123,000 (commit ``518934b``).
- Mode ``shift`` held ``scan_en`` at 1 by case analysis, so no path from
  ``scan_en`` to the scan enables of the scan flops or the test enables of
  the 17 clock gates was timed in any mode or corner.

Constraints
-----------

Commit ``6812e8e``:

- ``constraints/shift/test_mode.sdc`` no longer holds ``scan_en``. Mode
  ``func`` still holds it at 0.
- ``constraints/shift/ports.sdc`` gives ``scan_en`` the tester budget of mode
  ``shift`` (2 ns, minimum 0) against the mean arrival of ``clk`` and, as a
  second delay, of ``ring_clk``.
- In mode ``shift`` the tester drives both clocks in phase from one time base.
  The shift SDC no longer takes the functional crossing bounds, so the paths
  between the clocks are timed as synchronous, and each sign-off configuration
  declares ``related_clocks = [["clk", "ring_clk"]]``. Mode ``func`` keeps the
  clocks unrelated, with its crossing bounds.
- The flow reads the shift SDC in its shift scenes, so the clock-tree,
  global-route and ECO stages repair these paths like any other.

Before this form, one that kept the clocks unrelated in mode ``shift`` and cut
each clock's budget at the other clock's registers by false paths was run
uncommitted. Sign-off's constrained check refused it in an early run on the
clock-tree database: "crossings/shift: clk to ring_clk: no bound on the paths
to spare_30_ff_ring/SE ... and 380 more; ring_clk to clk: no bound on the paths
to ... and 22262 more". A bound of one core period cannot be met from a port
with a 2 ns budget. The same form with ``-through`` on the net ``scan_en``
stopped the sign-off timer (signal 11 in ``ExceptionThru::matches``).

The check that fails before the change
--------------------------------------

``make scan-enable`` (``flow/scan_enable.tcl``) times the shift-mode paths
from ``scan_en`` on a final layout, setup at SS and hold at FF, each corner in
a session of its own. It reports each pair of budget clock and capture clock,
and the 17 clock gates, and fails where a pair has no path. On the rebuilt base
with the constraints of commit ``5ca7085`` (before the change) it fails::

    FAIL no setup path from scan_en against clk to a clk register
    FAIL no setup path from scan_en against clk to a ring_clk register
    FAIL no setup path from scan_en against ring_clk to a clk register
    FAIL no setup path from scan_en against ring_clk to a ring_clk register
    FAIL 0 of 17 clock gates have a setup path from scan_en

The views check (``scripts/check_views.py``) now wants ``scan_en`` timed
against both clocks in the hand-off SDC of mode ``shift``. On a copy of the
base's views with ``set_case_analysis 1 [get_ports {scan_en}]`` added to
``scmb_shift.sdc`` it fails: "scmb_shift.sdc holds scan_en at 1, where it must
be timed".

On the base built with the uncommitted form above, whose flow did not repair
these paths, the ``ring_clk`` budget missed hold at FF by 48.9 ps at
``g_lane[8].u_lane.s6_quad[5]``: ``scan_en`` reaches that flop through two
buffers (63 ps), and the ring tree's mean arrival is about 100 ps before the
core tree's. The flow of ``6812e8e`` repairs it.

Layouts
-------

Every revision was rebuilt from commit ``6812e8e`` (``make revd-layout``), the
base from the clock-tree stage on, since synthesis, floorplan, scan and
placement do not read the shift SDC. The clock-tree stage's second hold repair
reported 3,611 endpoints with hold violations over its four scenes and
inserted 7,254 hold buffers.

======== ================ ================ =====================================
Revision Flow setup (SS)  Flow hold (FF)   ECO
======== ================ ================ =====================================
base     +12.16 ps        +6.08 ps         n/a
Rev B    +12.16 ps        +6.08 ps         105 added, 18 removed, 3 resized,
                                           1 moved, 339 nets rerouted
Rev C    +12.06 ps        +6.08 ps         23 spares (flops ``spare_34_ff_ring``
                                           and ``spare_35_ff_clk``), 74 nets
Rev D    +12.06 ps        +6.08 ps         2 spares, 6 nets
======== ================ ================ =====================================

On the rebuilt base, Rev C's ECO takes other spare flops than on the earlier
one (``spare_34_ff_ring`` for ``spare_45_ff_ring``), so Rev C's and Rev D's
sign-off configurations name the new one in the erasure enable's crossing
(commit ``759d21d``).

Rev D's ECO first put the change's AND2 at the data pin of ``ready_q``, as on
the earlier base, and Rev D's flow then ended at -23.77 ps setup: the worst
path ran from ``eq_valid`` through the AND2 (28.8 ps) into ``ready_q``, whose
clock arrives 57 ps before the tree's mean, and the same endpoint had +15.5 ps
in Rev C. Commit ``49f8026`` builds the same function at the cone's OR4 input
with the most slack (``flow/revd_eco.tcl``, section Term place): the stage's
log reads 15.5, 202.2, 113.1 and 440.7 ps at inputs A to D and moves the term
to D, through ``spare_45_invx1_0`` and ``spare_45_or2x2_0``. Rev D's flow then
ends at +12.06 ps, Rev C's figure. ``make revd-equiv`` proved Rev D's final
netlist equivalent to its RTL and to its synthesized netlist.

Scan enable paths
-----------------

``make scan-enable`` on each revision's final layout of ``49f8026``, worst
slack in ps over the endpoints of each pair (22,268 flops on ``clk``, 22,264
in the base, and 382 on ``ring_clk``):

======== ========= ========= ========= ========= ========= =========
Revision Setup SS  Setup SS  Hold FF   Hold FF   Gates     Gates
         (clk)     (ring)    (clk)     (ring)    setup     hold
======== ========= ========= ========= ========= ========= =========
base     +5761.5   +5972.3   +71.9     +239.3    +6079.3   +332.8
Rev B    +5760.0   +5971.2   +71.9     +239.3    +6078.3   +332.7
Rev C    +5761.2   +5972.4   +71.9     +239.3    +6079.5   +332.8
Rev D    +5760.0   +5971.3   +71.9     +239.3    +6078.3   +332.8
======== ========= ========= ========= ========= ========= =========

The columns (clk) and (ring) are the capture clock's registers, each the worse
of the two budgets. The worst hold is the ``ring_clk`` budget at
``g_lane[8].u_lane.s6_quad[5]``, and the worst setup the ``clk`` budget at
``u_hyp_table.match_value[26]``.
