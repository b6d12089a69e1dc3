Re-closing the base at the padded buffer stride
===============================================

The RTL freeze moved from ``ef8adee`` to ``c4f368f``, whose one change pads the
CORESET buffer's stride so that each symbol's segment starts on macro
``s mod 4`` (specification, sections Gather and scheduler and Outline). The
outline, floorplan, grid and flow plan stayed as they were. This record covers
the layout runs on the new RTL, the hold analysis and the flow change that
followed, and the whole sign-off run of the result.

Layout of the new RTL
---------------------

``make layout`` on ``c4f368f`` (8 threads, 6 min 49 s) rebuilt the design from
synthesis: 107,262 synthesized cells, 57.6% utilization at placement as before,
0 global-route overflow, 0 router violations, routed setup +12.03 ps at SS after
the timing ECO (293 cells to SLVT) and routed hold +7.61 ps at FF. Our own
checks all passed on it (``make own-checks``). A sign-off run of the timing
groups alone (``--only`` slack, corners, parasitics, electrical, size) passed on
this layout before the hold change below.

Hold
----

The ten worst routed hold paths of ``clk`` at FF (``10_final.hold.rpt`` of the
layout of ``c4f368f``) were these:

======  ================================================================  ===============
Slack   Path                                                              End
(ps)
======  ================================================================  ===============
7.6     ``u_hyp_table.merge_hit[103]`` to ``merge_hit[122]``              scan input
8.1     ``g_lane[7].u_lane.s4_sum[22]`` to its bank macro                 SRAM data input
8.6     ``u_hyp_table.metric_acc[381]`` to ``metric_acc[380]``            scan input
9.7     ``u_hyp_table.route_valid[4]`` to ``u_crossbar.lane_llr[660]``    scan input
9.9     ``u_hyp_table.match_valid[6]`` to ``route_value[80]``             scan input
9.9     ``u_release.cut_pending`` to ``u_scheduler.row_rot[3]``           scan input
10.0    ``u_release.a_cut`` to ``spare_desc[25]``                         scan input
10.2    ``u_through_bus.stage2[173]`` to ``stage2[174]``                  scan input
10.2    ``u_release.main_valid`` to ``spare_desc[14]``                    scan input
10.3    ``u_hyp_table.merge_hit[66]`` to ``part_cand[23]``                scan input
======  ================================================================  ===============

Nine are direct scan hops, a flop's QN wired to the next flop's SI with no cell
between, where the capturing flop sits on a later clock leaf. One is an SRAM
data input, whose hold is 50 ps. The global-route stage's hold repair reported
``RSZ-0064`` (unable to repair all hold checks within margin) and left the
worst scan hop at +5.4 ps: a hop has no cell to resize, and a buffer at the
shared driver would slow the flop's functional loads. Detailed routing then
moved these endpoints by up to 4 ps (scan hops) and 7 ps (the macro input).

We tried three fixes, each from the clock-tree database of ``c4f368f``:

================================================  ===========  ===========  ==========================
Run                                               Setup (ps)   Hold (ps)    Buffers added
================================================  ===========  ===========  ==========================
as built                                          +12.03       +7.61        none
hold margin 16 ps instead of 10 at global route   +12.14       +7.55        1,498 more hold buffers
buffer on each scan input within 14 ps            +12.82       +7.81        442
same, and each macro input within 20 ps           +12.80       +11.48       729 (444 scan, 285 macro)
================================================  ===========  ===========  ==========================

The wider margin bought buffers elsewhere and left the worst path where it was.
Buffering the scan hops removed them from the worst list, and the SRAM input
then stood alone at +7.6 ps until the macro inputs got the wider window. The
last row is the flow at ``bc41900``. Its ten worst hold paths lie between +11.5
and +12.3 ps and are ordinary register paths and through-bus outputs.

Before and after
----------------

The "before" column is the recorded sign-off run on the layout of ``ee7488b``
(``signoff-second-full-run.rst``), the "after" column the whole sign-off run on
the layout of ``bc41900`` (below).

=======================================  ================  ================
Figure                                   Before            After
=======================================  ================  ================
Setup slack, worst mode and corner       +5.4 ps           +11.7 ps   
Hold slack, worst mode and corner        +3.2 ps           +11.2 ps  
Combine cycles (workload run)            212               169          
Release latency (workload run)           6                 6            
Synthesized cells (sign-off count)       107,695           107,226    
Cell area                                19,206 um2        19,298 um2
Power                                    178.8 mW          173.9 mW   
IR drop, VDD and VSS                     1.25%, 1.27%      1.21%, 1.23%
=======================================  ================  ================

The workload run's combine figure before is at the equalizer's rate; after, it
is the largest over back-to-back and paced occasions, and both timings give
the same count.

Whole sign-off run
------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``bc41900``, with
an empty home folder, rebuilt the layout (the final DEF came out identical to
the one of the runs above), wrote the hand-off views and ran the whole
sign-off and then our own checks, in 91 min at 4 jobs. Excerpts of its report::

    PASS  bench        16 of 16 items passed, 196 s
    PASS  slack        39 of 39 items passed, 2653 s
    PASS  clocks       16 of 16 items passed, 3932 s
    PASS  ir           2 of 2 items passed, 4062 s
    PASS  mutants      2 of 2 items passed, 4414 s
    PASS  routing      6 of 6 items passed, 4811 s
    PASS  drc          3 of 3 items passed, 4837 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS scmb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

* Setup +11.7 ps at SS, from ``u_hyp_table.route_valid[5]`` to the enable of
  the coarse clock gate. Hold +11.2 ps at FF (+27.0 ps at SS).
* Port skew of ``clk`` 10.2 ps of 33.9 allowed at SS. Clock slew 28.4 ps of 60.
* IR drop 1.21% on VDD and 1.23% on VSS (estimates: typical-only macro power).
  Power 173.9 mW on the workload run.
* Router violations 0, opens 0, shorts 0. The DRC deck found nothing it judges;
  its 89,067 markers lie in 17 rules that stock blocks break too. LVS passed.
* The outline goal (die area at most 78,463 um2) passed at 78,462 um2.
* Coverage 99.88% of lines and 99.39% of branches. Mutants 30 of 30, and 17 of
  20 in control logic with 92, 99 and 102 surviving.
* Our own checks: all eight passed (layout targets, floorplan, routed slack, the
  review's layout checks, scan shift through all 8 chains, the four-state reset
  run and both equivalence steps).

``runs/signoff.csv`` holds this run's figures. The run's clone had no shared
lock folder beside it, so its lock check was not applicable; the lock check
passes in the working tree.

Later commits changed only the testbench, the cases and documents: a test for
mutant 99, the largest CORESET and a late phase A in the reconfiguration run,
and random input timing that the bench had not applied under the sign-off
simulator (``mutants.rst``). Those were checked with ``--only`` runs of the
bench, coverage and mutants (``mutants.rst``), not with another whole run.
