First placement at full size
============================

This is the first run of the flow from synthesis to a legal placement on the real
RTL at 16 lanes. It fixes the floorplan's sizes at the real cell area and shows
which paths keep the core clock out of reach.

Floorplan at the real cell area
-------------------------------

The core is sized from the netlist after the scan swap, since every DFFHQN
becomes an SDFH of about 25% more area right after the floorplan.

=====================================  ==============================
Quantity                               Value
=====================================  ==============================
Standard cells, scan flops counted     13,863 um2
Macros (36 at 16.72 x 42.00 um)        25,281 um2
Core at 56%, 2:1, snapped to rows      373.90 x 187.38 um
Utilization at the floorplan           55.9%
Utilization after placement            57.5% (port buffers, repair, taps)
Lane pair with the narrowest channel   2 x 16.72 + 8.0 = 41.44 um
Eight pairs and two 10 um band ends    351.5 um, so eight lanes a band fit
Channel, widened to fill the band      10.80 um (band ends 10.00 um)
Middle region height                   187.38 - 2 x (42.00 + 1.08) = 101.2 um
Through-bus pins                       x 85.2 to 293.0 um, 0.573 um apart
Middle 60% of the width                x 76.9 to 301.3 um
=====================================  ==============================

The design review's finding 9 feared a 351 um wide core, which would not hold
eight lanes a band. At the real cell area the core is 373.9 um wide, so both bands
hold eight lanes and no lane moves to the middle region. The floorplan script
makes this choice again at every run from the netlist's area, and the
floorplan check (``make check-floorplan``) passed every item on this run.

The through-bus registers ended within 1.2 um in x of their pins, stage 1 in
the northern strip and stage 2 in the southern one.

A trial global route of this placement (not part of the flow) ended with 85
overflowing tracks on 83 of the grid's edges, 0.3% of the die above 100%, all
within the middle region. The tightest spot, at (112, 79) um, lies between the
gather unit and the crossbar, not in a lane channel.

Timing at placement
-------------------

Timing is read with the SDC's 5% derates and 20 ps setup uncertainty at the slow
corner, with ideal clocks and placement-estimated wires.

=============================================  ============  ============  ==========
Run                                            WNS clk (ps)  TNS (ps)      Hold (ps)
=============================================  ============  ============  ==========
Timing-driven placement, design repair only    -564.5        -1,097,835    +11.0
Same database, setup repair added              -533.4        -410,830      +18.8
Latest RTL, setup repair (the flow as it is)   -536.4        -360,992      +18.6
=============================================  ============  ============  ==========

The first two rows start from the same power-grid database. The setup repair at
the real clock took 9 s and cut the total negative slack by 63%, so it stays in
``flow/place.tcl``. It cannot reach the worst paths, because their logic alone is
longer than the period. TNS includes the reset paths below.

Worst paths
-----------

The router's failing-path report (``5_place.failing.tsv``) splits each path
into logic, buffer and wire delay. Of the 200 worst registers, 116 start at the
hypothesis table's slot thresholds (``u_hyp_table.threshold``) and 51 at the
configuration shadow (``u_config_cdc.cfg``).

============================  ===========================  ========  ======  =====  =====  ========
Endpoint                      Start                        Slack     Logic   Wire   Gates  Distance
                                                           (ps)      (ps)    (ps)          (um)
============================  ===========================  ========  ======  =====  =====  ========
``u_hyp_table.cnt_pruned_n``  ``u_hyp_table.threshold``    -536.4    806.9   135.9  20     36
``g_lane[0]`` macro enable    ``u_config_cdc.cfg``         -356.7    561.5   209.7  15     266
``g_lane[8]`` macro enable    ``u_hyp_table.threshold``    -338.3    523.9   172.9  16     228
``u_release.p2_rank``         ``u_config_cdc.cfg``         -342.6    781.7   35.1   22     58
``g_lane[3]`` ``mag_value``   ``g_lane[3]`` ``s3_sum``     -328.9    771.8   115.7  17     5
``ring_out_valid`` output     ``ring_rst_n`` input         -7445.1   68.3    2.3    3      2
============================  ===========================  ========  ======  =====  =====  ========

The causes lie in the RTL and the constraints, not in the placement:

- **Prune bit formed in the same cycle as its use.** For each entry the table
  selects one of five slot thresholds by the entry's aggregation-level code
  (an AO222 select whose control comes from the shadow), compares it with the
  metric, and in the same cycle feeds the bit to a 64-input population count
  (``cnt_pruned_n``, 20 gates in all) and across the die to the 64:1 select in
  every lane and the macro enables (228 um to lane 8, 173 ps of wire). The
  prune bits change only at a decision, so ``scmb_hyp_table`` can register the
  prune vector in the cycle after the decision and count the pruned entries
  from that register. The one-cycle path then starts at a table register as
  planned: broadcast, lane select and enable.
- **Lane addressing from the shadow.** ``g_lane[0]``'s macro enable, address and
  ``s1_llr`` registers are reached from ``u_config_cdc.cfg`` through 15 to 17
  gates and up to 279 um. The configuration is static while a pass runs, so
  whatever the lanes and the release unit derive from it can be registered
  once after a shadow load.
- **Magnitude sum in one stage.** Each lane adds the eight magnitudes of
  ``s3_sum`` into ``mag_value`` in one cycle, 12 to 19 gates and about 750 ps of
  logic. ``scmb_lane`` needs a register inside that sum, for example after
  two groups of four.
- **Reset timed to the output pins.** ``set_max_delay 678 -from`` the reset
  ports also covers the synchronizer's clear-to-output arc and the
  combinational gating of ``eq_ready``, ``dec_valid``, ``dec_pass_done`` and the
  macro enables, so an output delay is subtracted from the 678 ps as well. For
  ``ring_out_valid`` that is its 8 ns ring budget, hence -7.4 ns. The bound is
  meant for the path to the synchronizer, so the constraint needs ``-to`` the
  synchronizers' clear pins. Synthesis also reads the -7.4 ns as a clock out of
  reach, which slackens its aim on every other path.
- **Table placed east of centre.** The hypothesis table's registers land at x
  244 um on average against a core centre of 189 um, pulled by the release unit
  and the configuration shadow, so the prune path to lanes 0 and 8 at the west
  end runs about 230 um. Once the prune vector is registered, the timing-driven
  placement should weigh that path itself. Holding the table at the centre with
  a region failed (see ``unit-guides.rst``).

What was not checked
--------------------

- No clock tree, detailed routing or extraction: the figures rest on ideal
  clocks and estimated wires, and the SRAM's typical-only view carries the SDC's
  10% derate, so the macro paths are estimates.
- Hold is read with ideal clocks and says little before the tree is built.
- The global route above was a trial outside the flow, and no router DRC was run.
