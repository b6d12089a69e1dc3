Scan stitching, clock tree and routing to GDS
=============================================

These runs take the placed design on through ``make layout``: scan stitching,
clock tree, global and detailed routing, the final database and the GDS. The
first ("layout trial") ran on the RTL of commit ``60e8bfb`` with a trial copy
of the constraints; the second is ``make layout RUN=scmb`` on the RTL and
constraints of commit ``9341100``, the database that the first whole sign-off
run read.

Scan and clock tree
-------------------

- Eight chains from 22,513 scan flops: chains 0 to 6 hold 3,164 core flops
  each, walked east and back west in strips so that they start and end at the
  west pins; chain 7 holds the 365 ring-domain flops. No chain ends on a
  synchronizer's first stage, and the four reset-synchronizer flops stay off
  the chains. SDFH has only QN, so the data inverts at every stage.
- The macros' clock pins are taken off before the tree is built, and each
  macro is then driven by its own copy of the nearest leaf buffer. Clock wires
  are estimated on M5.
- After the tree the functional and shift constraints are read again with
  ``clock_tree_built`` set, and setup and hold are repaired over four scenes
  (both modes at SS and FF).

Global route
------------

The global router ends above its adjusted capacity on a few edges, every one
of which still has free tracks:

::

   [INFO GRT-9010] 62 gcell edges exceed the adjusted capacity by 62 tracks; all have free tracks.

On the trial they sat at x 190 to 230 um, y 60 to 75 um, above the mouth of
lane 4's channel, where the release unit's lane-data select pulls in the lanes'
read buses and the power grid's via stacks under the M5 straps take horizontal
tracks. A lower placement density (0.55), padding of pin-dense cells,
blockages under the straps and a coarser strap pitch were tried on the trial;
none removed the overflow without costing timing (the 10.8 um strap pitch cost
298 ps). Detailed routing cleared it in five iterations on every run, so the
flow goes on. The plan's gate (no overflow before detailed routing) is not met
and stays open.

Figures
-------

==================  ============  ============  ======  ========  =====
Run, stage          Setup clk SS  Setup clk FF  Hold    Overflow  DRC
==================  ============  ============  ======  ========  =====
trial, 7_cts        -42.9 ps      +139.9 ps     +2.4    n/a       n/a
trial, 8_grt        +0.9 ps       +148.9 ps     +10.1   16        n/a
trial, 9_route      +1.6 ps       +151.3 ps     +9.6    n/a       0
scmb, 7_cts         -13.1 ps      n/a           +5.3    n/a       n/a
scmb, 8_grt         -6.5 ps       n/a           +4.8    62        n/a
scmb, 10_final      +5.9 ps       n/a           +3.6    n/a       0
==================  ============  ============  ======  ========  =====

Hold is the worst over both corners. The ``scmb`` run's router report
(``9_route.pin_access.rpt``) lists 0 macro pins without access, and the route
stage fails on any. The whole ``make layout`` took 8 min 55 s on 8 threads.

Clock at the final stage (``10_final.clock.rpt``, registers of ``clk``):
latency 364 to 458 ps at SS (mean 380 ps), 204 to 253 ps at FF; the macros'
clock pins arrive within 78 ps of the register mean. The sign-off run measured
33 ps of skew and 384 ps of latency.

Not checked here: scan shift simulation through the chains, and the four-state
reset simulation of the netlist. Both are our own checks still to be written.
