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

Sign-off
--------

The whole recorded run of the base with the pool
(``make signoff-base SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4``, on the layout of
``f79fdcc`` with the scripts of ``52f0a88``) took 86 minutes:

.. code-block:: text

   SIGNOFF PASS scmb: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   ir drop/VDD pass 1.567 % (at most 2), 11 mV at clkbuf_4_0_0_clk (63.153, 121.77)
   ir drop/VSS pass 1.2801 % (at most 2), 8.96 mV at clkbuf_macro_32 (32.4, 120.42)
   clocks port_skew/func/FF/clk pass 0.016045 ns (at most 0.033908)

All eight of our own checks passed after it. The pool passed every sign-off
check unaided: structure, equivalence with the synthesized netlist, the RTL
check, crossings and gate-level simulation took the unused spares without an
entry. The figures without the pool are the recorded ones of the base of
``bc41900`` (``runs/signoff.csv`` before this run), with IR drop and port skew
from the release run of the same layout:

==========================================  ======================  ======================
Sign-off figure                             Without pool            With pool
==========================================  ======================  ======================
Setup, worst mode and corner (ps)           +11.75                  +14.35
Hold, worst mode and corner (ps)            +11.19                  +10.19
Power on the workload, TT (mW)              173.94                  174.87
Static IR drop, VDD and VSS                 1.30%, 1.26%            1.57%, 1.28%
Port skew at FF (ps)                        10.2                    16.0
Cell area (um2)                             19,298                  19,334
Wire length (um)                            1,145,800               1,139,170
Timed endpoints                             96,196                  96,374
Router violations, DRC deck, LVS            0, pass, pass           0, pass, pass
==========================================  ======================  ======================

The pool costs 1.0 ps of hold, 0.9 mW and 0.27 points of IR drop on VDD,
whose worst point moved to a clock buffer west of the buffer macros with the
new tree. Setup came out 2.6 ps better with the new placement, which is the
placer's spread and not a gain of the pool.
