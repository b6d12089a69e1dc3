Floorplan check on bad layouts
==============================

``scripts/check_floorplan.py`` holds a placed DEF and ``flow/settings.tcl`` to the
floorplan's rules. It passed on the first full-size placement. To see it fail, we
edited copies of that placed DEF and of the settings under ``build/`` and ran the
check on each. Every bad input failed with exit code 1 on the item that was broken, and
a missing file failed with exit code 2.

=======================================================  ==================  =====================================
Bad input                                                Exit code           Failing item
=======================================================  ==================  =====================================
One south-band macro flipped, ``N`` to ``FN``            1                   macro orientation
``tb_in_data[0]`` and ``tb_out_data[0]`` moved into a    1                   through-bus pins (not over a macro,
lane channel                                                                 out of bit order)
Settings with ``max_routing_layer M8``                   1                   signal layers
Every ``HALO`` removed from the DEF                      1                   macro halos (36 macros)
DEF file missing                                         2                   check could not run
Unchanged placed DEF                                     0                   none
=======================================================  ==================  =====================================

The check's items are: utilization within 4 points of 56%, the 2:1 outline,
macros inside the core, fixed and not overlapping, macro orientation by band and
by side of the pair, lane channels of 8 to 11 um, lanes back to back with 10 um
band ends where a band holds eight, the buffer macros at the west end of the
middle region, halos on every macro and no cell inside one, a partial blockage
for each lane's later change, pin sides, through-bus pins over macros inside the
middle 60% in bit order and at equal x north and south, signal layers up to M7,
SLVT at most 28% of cells and no flop left without scan.

Not yet checked: the scan chains, which are stitched after the clock tree.
