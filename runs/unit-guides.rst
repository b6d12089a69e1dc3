Unit guides in the middle region (failed)
=========================================

The plan puts the gather and scheduler at the west end of the middle region, the
hypothesis table at its centre and the release unit at its east end. The first
placement put the table's registers 65 um east of the centre, so we tried to hold
the registers of the three units to their parts of the middle region with
inclusive placement regions: the west 35% of the core for the gather and
scheduler, the middle 25% for the table and the east 25% for the release unit.

The router's placer treats an inclusive region like a fence for every other cell.
All other cells were packed into the rest of the core, which the placer then
counted 86.8% full against 33.8% in the flow without them, and legalization
stopped 18,974 sites short (excerpt in ``tools/logs/placement.txt``).

========================  ========================  ======================
Run                       Placer's utilization      Result
                          outside the guides
========================  ========================  ======================
No guides                 33.8% (whole core)        legal placement
Three unit guides         86.8%                     legalization failed
========================  ========================  ======================

Decision
--------

- The units are left to timing-driven placement. The floorplan keeps only the
  through-bus strips, which hold registers and nothing else and so can be fences.
- The table's position is read again once its prune path starts at a register
  (see ``first-placement.rst``).

What was not tried
------------------

- Placing the table's registers by hand before global placement, and soft
  guides, which the router does not offer.
