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
inserted 7,254 hold buffers. The table gives the layouts of commit ``83dff2c``
(Rev C and Rev D rebuilt with the ECO stages' port-net rule, section Sign-off
runs; Rev B came out byte for byte the same).

======== ================ ================ =====================================
Revision Flow setup (SS)  Flow hold (FF)   ECO
======== ================ ================ =====================================
base     +12.16 ps        +6.08 ps         n/a
Rev B    +12.16 ps        +6.08 ps         105 added, 18 removed, 3 resized,
                                           1 moved, 339 nets rerouted
Rev C    +12.10 ps        +6.08 ps         23 spares (flops ``spare_34_ff_ring``
                                           and ``spare_35_ff_clk``), 73 nets
Rev D    +12.10 ps        +6.08 ps         2 spares, 6 nets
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
ended at +12.06 ps, Rev C's figure then. ``make revd-equiv`` proved Rev D's final
netlist equivalent to its RTL and to its synthesized netlist.

Scan enable paths
-----------------

``make scan-enable`` on each revision's final layout (base and Rev B of
``6812e8e``, Rev C and Rev D of ``83dff2c``), worst
slack in ps over the endpoints of each pair (22,268 flops on ``clk``, 22,264
in the base, and 382 on ``ring_clk``):

======== ========= ========= ========= ========= ========= =========
Revision Setup SS  Setup SS  Hold FF   Hold FF   Gates     Gates
         (clk)     (ring)    (clk)     (ring)    setup     hold
======== ========= ========= ========= ========= ========= =========
base     +5761.5   +5972.3   +71.9     +239.3    +6079.3   +332.8
Rev B    +5760.0   +5971.2   +71.9     +239.3    +6078.3   +332.7
Rev C    +5759.8   +5971.4   +72.2     +239.2    +6078.1   +333.0
Rev D    +5760.2   +5971.8   +72.2     +239.2    +6078.4   +333.0
======== ========= ========= ========= ========= ========= =========

The columns (clk) and (ring) are the capture clock's registers, each the worse
of the two budgets. The worst hold is the ``ring_clk`` budget at
``g_lane[8].u_lane.s6_quad[5]``, and the worst setup the ``clk`` budget at
``u_hyp_table.match_value[26]``.

Sign-off runs
-------------

Each revision's whole recorded run (``signoff run signoff/NAME.toml
--record``, 8 jobs, Rev B's run on ``35e15b4`` 6) on a clean clone that stands beside the locked limits, so
the lock was compared, with the build folder of these layouts. The first
clone took the base's run on ``6812e8e`` and was then moved to ``35e15b4``
for Rev B and Rev D; a second clone of ``3ccebad`` took Rev C's and Rev D's
runs on the layouts of ``83dff2c`` (byte for byte those of ``4b39cfe``).
Figures are the runs' own; port skew is the largest of the clock check's
port-skew items (mode ``shift``, FF, ``clk``; mode ``func`` has 17.4 ps at
most, against 33.9).

======== ========= ======================== ======= ========= ======== ========= =========
Revision Commit    Verdict                  Minutes Setup SS  Hold FF  Port skew Size
======== ========= ======================== ======= ========= ======== ========= =========
base     6812e8e   SIGNOFF PASS, 28 passed  76       +8.0 ps  +7.7 ps  18.0 ps   107,226
Rev B    35e15b4   SIGNOFF PASS, 29 passed  86       +8.0 ps  +7.7 ps  18.0 ps   107,383
Rev C    35e15b4   stopped                  n/a      n/a      n/a      n/a       n/a
Rev D    35e15b4   SIGNOFF FAIL, 28 passed  102      +7.9 ps  +7.7 ps  18.1 ps   107,480
Rev C    3ccebad   SIGNOFF PASS, 29 passed  65       +7.2 ps  +7.7 ps  18.1 ps   107,813
Rev D    3ccebad   SIGNOFF PASS, 29 passed  58       +7.8 ps  +7.7 ps  18.1 ps   107,480
======== ========= ======================== ======= ========= ======== ========= =========

- Rev D's run on ``35e15b4`` failed one check, electrical: "port_buffers: 1
  ports meet logic with no buffer or pad between: ring_in_data[1]". On the
  rebuilt base, Rev C's ECO had wired the B1 pin of the spare AO22
  ``spare_32_ao22x1_0`` (a gate of the read-back of CTRL bit 1) to the net of
  the port ``ring_in_data[1]`` itself. The difference script offers that net
  and the input buffer's output (``net13832``) as equal, and the stage took
  the nearer one; on the earlier base it took the buffered net. Rev D keeps
  Rev C's wiring, so it failed the same way, and Rev C's own run was stopped
  once this was known. Its 102 minutes include 22 paused for memory.
- The ECO stages now take a net that a port drives only when no other equal
  net is offered (``flow/eco_procs.tcl``, ``nearest_net``, commit
  ``83dff2c``), and Rev C and Rev D were rebuilt on it. ``4b39cfe`` only
  folds that rule into one pass over the candidates, and Rev B, Rev C and Rev
  D come out byte for byte the same there.
- On those layouts Rev C and Rev D pass every check, electrical included.
  Frozen finds no change of the base layers, ports, pins, pin order, clock
  tree or outline in either, and 0 cells added, removed, resized or moved
  (the goals allow 0 added and 0 moved); Rev C reroutes 76 nets of Rev B's
  layout and Rev D 6 of Rev C's. Static IR drop is 1.49% on VDD and 1.28% on
  VSS in both, and power on the workload 174.7 mW. The two runs went one
  after the other on the machine alone; the first ran beside the CI
  pre-check for its first 30 minutes.
- Size is the synthesized cell count that the size check reads, against its
  bar of 123,000 (1.5 times the planned 82,000): 1.31 times the plan in every
  revision (107,813 is 1.315 times, Rev C).
- The worst setup path at SS is ``tb_in_data[27]`` to
  ``u_through_bus.stage1[27]`` in every revision (section Setup margin of the
  rebuilt base). The worst shift-mode setup path in sign-off is ``scan_en``
  to ``g_lane[11].u_lane.in_write`` (+5.814 ns at SS in the base, +5.813 in
  Rev C, +5.814 in Rev D), and the worst hold in mode ``shift`` is that of
  mode ``func`` (+7.7 ps at FF, not a ``scan_en`` path).
- Rev B's goals: 105 cells added (at most 150) and 1 moved (at most 400);
  sign-off counts 18 removed, 213 resized and 388 nets rerouted.
- Two whole runs do not fit in memory side by side (each run's own process
  grows to 12 to 15 GB). The Rev B run shared the machine first with a Rev C
  run, stopped after 13 minutes and started again later, and then with Rev
  D's, which was paused for memory from 07:41 until Rev B's run ended.
- Our own checks passed on every rebuilt layout, run in the working tree on the
  same build: base 8 of 8 (``make own-checks``), Rev B, Rev C and Rev D 7 of 7
  each (``make revb-own-checks`` and so on; Rev C's and Rev D's on the layouts
  of ``83dff2c``).

Excerpt of the base's run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  crossings    11 of 11 items passed, 366 s
            note: declared related, and left to timing where the SDC times them together: clk, ring_clk
    PASS  slack        39 of 39 items passed, 2314 s
    PASS  drc          3 of 3 items passed, 2483 s
    PASS  constrained  19 of 19 items passed, 3754 s
    PASS  sdc          23 of 23 items passed, 3755 s
    PASS  ir           2 of 2 items passed, 3924 s
    SIGNOFF PASS scmb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpt of Rev B's run::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 609 s
    PASS  electrical   13 of 13 items passed, 2087 s
    PASS  slack        39 of 39 items passed, 2098 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS scmb_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Excerpt of Rev D's run, on the layout before ``83dff2c``::

    PASS  frozen       6 of 6 items passed, 1998 s
    FAIL  electrical   12 of 13 items passed, 3745 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in_data[1]
    PASS  slack        39 of 39 items passed, 3765 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL scmb_revd (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Setup margin of the rebuilt base
--------------------------------

Sign-off's worst setup at SS fell from +14.35 ps in release 1.2's base to
+8.0 ps in the rebuilt one, on ``tb_in_data[27]`` to
``u_through_bus.stage1[27]``. To find why, release 1.2's base was built again
from a clean clone of ``da0d81b`` (``make layout``, 8 threads, 7 minutes);
it came out with release 1.2's flow figures (setup +12.07 ps, hold +9.89 ps,
44,932 um2). Its reports and final netlist were compared with the rebuilt
base's, by reading the stage logs and with two scripts of our own, run once
and not committed, that follow the hold-buffer chains in the final netlists.

- The through-bus inputs are the paths that bind at sign-off in both. Each
  runs from the port through its input buffer and up to five hold buffers
  to a stage-1 flop. Its budget is launched from the clock pin nearest the
  tree's mean arrival, and the stage-1 flops are clocked 63 ps before it.
- In the routed database the two bases differ most in the paths that miss
  the flow's margin. Release 1.2's base ended detailed routing at -13.05 ps
  (total -476.18 ps), and its timing ECO, which gives the logic cells of the
  worst paths under 12 ps their SLVT twins, swapped 920 cells, among them the
  hold buffers of 210 of the 256 through-bus data inputs
  (``9_eco.cells.rpt`` lists them). The rebuilt base ended
  routing at -4.97 ps (total -10.45 ps), and its ECO swapped 243 cells, the
  hold buffers of only 29 inputs, because the flow read the others above
  12 ps.
- The flow reads these paths about 5 ps better than sign-off. For
  ``tb_in_data[60]`` on the rebuilt base it reads +13.2 ps, and sign-off
  +8.4 ps: sign-off's launch reference arrives at 437.1 ps, the flow's at
  428.2 ps, and the capture clock 2.3 ps later in sign-off. So paths that the
  ECO leaves just above its margin end 7 to 8 ps above zero at sign-off.
- The timing of ``scan_en`` and of the in-phase clocks in mode ``shift``
  added hold repair: 7,254 hold buffers at the clock-tree stage where
  release 1.2's base had 5,373, and 10,600 in the final netlist against
  8,642, 1,983 more placed cells in all. Those buffers lie mostly in the lanes
  (2,695 against 2,381 chains end there), before the through-bus (913 against
  783) and on nets with several loads (1,690 against 1,158). The placement
  changed with them, and the routed base had fewer paths under the margin;
  which buffers moved which paths was not traced.

So the margin fell because the through-bus inputs kept their RVT hold
buffers, not because their paths grew: the same four buffers stand on
``tb_in_data[27]`` in both bases. Setup stays met. The flow's margin does not
cover its 5 ps optimism on port paths; that stays open, since a higher margin
would change the base's layout and with it all four revisions.

In Rev C the same path has +7.2 ps: its metal-only ECO reroutes 76 nets, and
the clock pin nearest the mean arrival moves from
``u_hyp_table.threshold[129]`` (437.3 ps, Rev B) to
``u_hyp_table.metric_acc[405]`` (438.0 ps), so the budget launches 0.7 ps
later.

Rev C and Rev D at ``83dff2c``
------------------------------

After the rebuild with the port-net rule, in the working tree on the same
build: ``make revc-own-checks`` and ``make revd-own-checks`` passed 7 of 7
each (scan shift, four-state reset, layout targets, routed slack, clock leaves,
macro places, equivalence), and the equivalence of Rev D's final netlist with
its RTL and with its synthesized netlist passed again. ``make views`` for both
passed its check (0 failures). A script of our own, run once and not
committed, listed the loads of every input port's net in the four final
netlists: Rev C and Rev D have the same three loads other than a buffer as
the base and Rev B (an inverter on ``scan_in[0]``, and an AO22 and an
inverter on ``test_mode``), and ``ring_in_data[1]`` reaches only a buffer. Sign-off's electrical check then passed on both (section
Sign-off runs).

Excerpt of Rev C's run on ``3ccebad``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  frozen       6 of 6 items passed, 563 s
    PASS  electrical   13 of 13 items passed, 2134 s
    PASS  slack        39 of 39 items passed, 2152 s
    PASS  clocks       16 of 16 items passed, 3327 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS scmb_revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Excerpt of Rev D's run on ``3ccebad``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  frozen       6 of 6 items passed, 480 s
    PASS  electrical   13 of 13 items passed, 1889 s
    PASS  slack        39 of 39 items passed, 1900 s
    PASS  clocks       16 of 16 items passed, 2991 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS scmb_revd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
