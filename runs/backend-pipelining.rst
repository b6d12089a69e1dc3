Back-end pipelining for the core clock
======================================

The first placement missed the core clock by 536 ps, and almost every failing
endpoint lay in the hypothesis table, the lanes or the release unit. This run
takes the RTL changes that followed through the same flow (``make flow`` at
16 lanes, first on the RTL of commit ``60e8bfb``).

Failing paths before
--------------------

From ``5_place.failing.tsv`` of the first placement (SS, 5% derates, ideal
clocks):

=====================================================  ==========  =====  ========
Path                                                   Slack (ps)  Gates  Distance
=====================================================  ==========  =====  ========
table threshold to pruned count (``cnt_pruned_n``)     -536.4      20     36 um
shadow configuration to lane 0 macro ``ce_in``         -356.7      15     266 um
shadow configuration to release ``p2_rank``            -342.6      22     58 um
table threshold to lane 8 macro ``ce_in``              -338.3      16     228 um
lane ``s3_sum`` to ``mag_value``                       -328.9      17     5 um
table ``route_cand`` to ``merge_value``                -280.7      20     153 um
release ``desc_rd`` to ``committed``                   -270.0      19     25 um
release ``word_rd`` to ``rel_rd_addr``                 -165.3      16     196 um
=====================================================  ==========  =====  ========

Cause and fix
-------------

- The prune compare sat on the path from the table to every accumulator macro,
  together with the threshold's select by aggregation level from the shadow
  configuration. Metric, repetitions and thresholds change only at a decision,
  and the first read of the next pass comes at least six cycles later, so each
  entry now stores the registered result of the compare as a prune flag. The
  one-cycle path runs from that flag through the 64-to-1 select in each lane
  into a mode register beside the macros, which drives ``ce_in``. A pruned
  hypothesis still never reaches its next read.
- The lane's eight-way magnitude sum is split over three stages, and the
  saturating add over two.
- The table's per-slot metric merge gets three stages, and the pruned count is
  taken from the registered flags.
- The release unit registers what it derives from the configuration and splits
  the word locator, so its read enables and addresses start at registers.

Figures
-------

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
WNS clk at placement                   -536.4 ps       -3.7 ps
Synthesized cells                      90,872          113,545
Registers                              15,942          22,517
combine_cycles (workload run)          206             212
release_latency (workload run)         5               6
=====================================  ==============  ==============

The "after" slack comes from ``make flow RUN=rtl_timing/scmb``. The run of the
full flow on the tree with the reset constraint corrected is in ``runs.rst``.

What it cost
------------

The extra registers and the carry-select adders add about 25% of cells, so the
block is further from the plan's estimate of 82,000 cells. Sixteen lanes stay
because eight lanes raise the reference pass to 240 combine cycles in the
model, over the specification's 230 (``lane-count.rst``).
