Battambang-SCMB integration notes
=================================

The block is one flat hard macro on ASAP7 (top module ``scmb``), delivered in
two revisions. Rev B is an ECO on the routed base database, so both revisions
share the outline, pin positions, macro placement and clock tree. Their
sign-off configurations are ``scmb`` and ``scmb_revb``, with the same limits.
The outline is a 2:1 rectangle, long side east-west, fixed at RTL freeze: the
die is 393.768 by 199.260 um, with the core 2.16 um inside it on every side. The ports,
budgets and reset behaviour are specified in the interface specification.


Clocks
------

* ``clk`` is the 1474.56 MHz core clock (48 times the 30.72 MHz sample clock).
  It enters on the west edge.
* ``ring_clk`` is the 61.44 MHz ring clock, asynchronous to ``clk``. It enters
  on the west edge.
* In mode ``shift`` both clocks run at 100 MHz.

The block generates no clocks. Its only clock logic is its own clock gates,
whose test enable is ``scan_en``. The crossings between the two clocks are
inside the block and are constrained there. The chip needs no constraint
between ``clk`` and ``ring_clk`` other than treating them as asynchronous. The
insertion delay from the ``clk`` pin to the port registers is part of the
Liberty view and is measured in runs/.


Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are asserted low, asynchronously,
and released inside the block through its own synchronizers. They are
independent and may be asserted alone, together or in any order. Each must
last at least its minimum length (the specification, section Resets), and its
clock must run during the reset.

* After a core reset the block is disabled until software commits a
  configuration again. The ring registers keep their contents, so a write of
  COMMIT is enough.
* A ring reset returns every ring register to its reset value. The core keeps
  running on the configuration it last loaded.
* The through-bus stages are never reset.

With ``test_mode`` high both resets bypass their synchronizers.


Port budgets
------------

The budgets in the interface specification (section Ports) are the delays
outside the block, relative to ``clk`` (or ``ring_clk``) at the block's pin.
Every data port is registered at its pin. The chip-side logic must meet these
points:

* ``dec_ready`` drives the output skid buffer's enables through logic at the
  east edge, so the decoder must drive it straight from a flop.
* ``eq_ready`` and ``dec_valid`` are flop outputs gated by the synchronized core
  reset. They fall as soon as ``rst_n`` is asserted.
* The ring ports connect point to point to the previous and the next node.


Through-bus
-----------

The demapper-to-LDPC bus (``tb_in_valid`` and ``tb_in_data[255:0]``) crosses
the block from north to south. Exactly two of its pipeline stages are inside
the outline, so ``tb_out_*`` equals ``tb_in_*`` delayed by exactly two ``clk``
cycles, with no reset, enable or stall.

The north and south pins of one bit stand at the same x, in bit order, over
accumulator macros within the middle 60% of the block's width. Stage 1 sits at
the top of the middle region and stage 2 at its bottom. The neighbor's pipeline
must count these two stages.

The stages are scan flops in the core chains, so in mode ``shift`` the bus
carries scan data.


Scan
----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Signal
     - Use
   * - ``scan_en``
     - 1 in shift, 0 in functional mode and capture
   * - ``test_mode``
     - static, 1 for every test mode
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - chains 0 to 6, ``clk`` domain
   * - ``scan_in[7]``, ``scan_out[7]``
     - chain 7, ``ring_clk`` domain

The chains are stitched by location after placement and their lengths are
recorded in runs/. The Rev B ECO adds its new flops to existing chains, so the
scan patterns of Rev B must be generated from its own netlist.


Power
-----

The block's grid uses M8 and M9. Signals use M1 to M7 only. The block is
signed off at 2% static IR drop a rail within its own grid. The chip's drop up
to the block's M9 grid adds to that and must fit the chip's own share.


Hand-off views
--------------

``make views`` builds them from the final database into ``build/scmb/views/``.
None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - ``scmb.gds``
     - the merged layout
   * - ``scmb.lef``
     - abstract with the signal pins, the VDD and VSS pins of the M8 and M9
       grid, and every used layer blocked over the die
   * - ``scmb_ss.lib``, ``scmb_ff.lib``
     - timing model of mode ``func`` at the slow and the fast corner, each
       written with only that corner's libraries loaded
   * - ``scmb.v``
     - Verilog of the routed design with the scan ports, without taps and
       fillers
   * - ``scmb.spef``
     - parasitics extracted from the final layout with the kit's typical rules
   * - ``scmb.sdc``
     - the constraints of mode ``func``, with the port budgets resolved
       against the built clock tree

The timing models are written without the port driving cells, because a
driving cell on ``clk`` would add its delay to every arc. The SDC of mode
``shift`` is ``constraints/shift/scmb.sdc``. Until ``make signoff`` passes the
views come from the best routed database, and the README says that the block
is not signed off.
