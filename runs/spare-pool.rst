Spare-cell pool in the base
===========================

Release 1.0 had no spare cells, so any change after the base layers would have
been another base-layer ECO. The base now carries the pool of the
specification, section *Spare cells*: 72 clusters with 1,080 gates, 89 scan
flops and 144 tie cells, placed by ``flow/spares.tcl`` after the power grid and
before global placement. The RTL stays frozen at ``c4f368f`` and the outline
is unchanged. Every stage from placement on was run again with the flow of
``f79fdcc``, which differs from ``bc41900`` only by the new stage and the
placement's start from it. The whole flow took 7.3 minutes at 8 threads.

The step's report (``build/scmb/4_spares.rpt``):

.. code-block:: text

   clusters 72, spare cells 1313, spare flops 89, spare gates 1080
   reach 45 um: at least 15 spare gates from every one of 3152 sample points
   (fewest at 2.2 4.3 um), nearest spare flop at most 38.8 um

The picture ``runs/scmb-spares.png`` (``make spares-picture``) shows the
clusters on the floorplan before placement, as the only cells besides taps.

What the pool cost
------------------

==========================================  ======================  ======================
Figure                                      Without pool            With pool
                                            (``bc41900``)           (``f79fdcc``)
==========================================  ======================  ======================
Setup at placement, estimated wires (ps)    +14.83                  -8.39
Setup after the tree (ps)                   -63.54                  -50.22
Setup at global route (ps)                  -37.32                  -35.53
Setup routed, before the timing ECO (ps)    -11.12                  -13.05
Setup routed, final (ps)                    +12.80                  +12.07
Hold routed, final, FF (ps)                 +11.48                  +9.89
Cells taken to SLVT by the timing ECO       282                     920
Global route, first routes over capacity    2,474 tracks            3,668 tracks
Global route, final overflow (tracks)       2                       1
Detailed route wire length (um)             1,145,803               1,139,170
Router violations                           0                       0
Design area (um2), utilization              44,897, 59%             44,932, 59%
Placed cells without taps and fill          129,274                 129,961
==========================================  ======================  ======================

Slack is the flow's at the slow corner (setup) and the fast corner (hold). The
placement figure moved the most: one lane's adder path missed by 8.4 ps there,
with an x1 inverter that drove six pins, and the later stages' repair
recovered it. The pool costs the routed design 0.7 ps of setup and 1.6 ps of hold, and
the timing ECO swaps 638 more cells to SLVT (0.7% of the cells in all).

Sign-off figures of the whole run are in the next section.

Sign-off
--------

Pending: the whole recorded run of the base with the pool.
