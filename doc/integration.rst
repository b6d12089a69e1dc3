Battambang-SCMB integration notes
=================================

The block is one flat hard macro on ASAP7 (top module ``scmb``), delivered in
four revisions. Rev B is an ECO on the routed base database, Rev C a
metal-only ECO on Rev B's and Rev D a metal-only ECO on Rev C's, so all four
share the outline, pins, macro placement, power grid and clock tree. Their
sign-off configurations are ``scmb``, ``scmb_revb``, ``scmb_revc`` and
``scmb_revd``, with the same limits. Rev D is the revision for the chip: it
gives the base's and Rev B's behaviour by CTRL bit 1 and has no erratum.
The outline is a 2:1 rectangle, long side east-west, fixed at RTL freeze. The
die is 393.768 by 199.260 um and the core sits 2.16 um inside it on every side.
What the block does at its ports is specified in the interface specification
(*Battambang-SCMB interface*).

We hand over the views of each revision (section Hand-off views) and these
notes. The tables that follow a "From ..." line are written by
``scripts/integration_tables.py`` from the final database, the clock report and
the timing views of a run, and each names the file and commit it was read from.
``make integration-tables`` rewrites them, and nothing in them is edited by
hand. All four revisions are signed off on these databases by their whole
recorded runs, with ``scan_en`` timed in mode ``shift`` (run record *Scan
enable timed in mode shift*); the chip takes Rev D. The databases of release
1.2 differ from these from the clock tree on, and their views are that
release's.

.. generated: revisions

Rev B's figures come from ``build/scmb_revb`` at commit ``6812e8e``, Rev C's from
``build/scmb_revc`` at commit ``83dff2c``, Rev D's from ``build/scmb_revd`` at commit ``83dff2c``
and the base's from ``build/scmb`` at commit ``6812e8e``.

.. end of generated: revisions


Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges. The equalizer stream, the ring, the clocks, the resets and the
test ports enter on the west edge, the decoder stream leaves on the east edge,
and the through-bus crosses from north to south. The LEF view gives every
pin's exact shape.

.. generated: pins

From ``build/scmb/10_final.def`` of commit ``6812e8e``. Positions are pin centers in um from the
die's lower left corner, along the edge (y on the west and east edges, x on the north and south
edges). The die is 393.768 by 199.260 um. Order is that of rising bit index along the edge, and
pitch the least distance between two of its pins.

.. list-table::
   :header-rows: 1
   :widths: 20 8 6 8 7 22 10 11

   * - Port
     - Dir
     - Bits
     - Edge
     - Layer
     - Position (um)
     - Pitch (um)
     - Order
   * - ``clk``
     - input
     - 1
     - west
     - M4
     - 100.380
     -
     -
   * - ``eq_data``
     - input
     - 64
     - west
     - M4
     - 97.692 to 115.548
     - 0.192
     - unordered
   * - ``eq_ready``
     - output
     - 1
     - west
     - M4
     - 119.196
     -
     -
   * - ``eq_valid``
     - input
     - 1
     - west
     - M4
     - 121.884
     -
     -
   * - ``ring_clk``
     - input
     - 1
     - west
     - M4
     - 110.364
     -
     -
   * - ``ring_in_data``
     - input
     - 8
     - west
     - M4
     - 118.428 to 120.156
     - 0.192
     - unordered
   * - ``ring_in_valid``
     - input
     - 1
     - west
     - M4
     - 116.892
     -
     -
   * - ``ring_out_data``
     - output
     - 8
     - west
     - M4
     - 117.084 to 120.348
     - 0.192
     - unordered
   * - ``ring_out_valid``
     - output
     - 1
     - west
     - M4
     - 116.700
     -
     -
   * - ``ring_rst_n``
     - input
     - 1
     - west
     - M4
     - 111.132
     -
     -
   * - ``rst_n``
     - input
     - 1
     - west
     - M4
     - 111.708
     -
     -
   * - ``scan_en``
     - input
     - 1
     - west
     - M4
     - 101.148
     -
     -
   * - ``scan_in``
     - input
     - 8
     - west
     - M4
     - 45.276 to 153.948
     - 0.192
     - falling
   * - ``scan_out``
     - output
     - 8
     - west
     - M4
     - 114.396 to 117.276
     - 0.192
     - unordered
   * - ``test_mode``
     - input
     - 1
     - west
     - M4
     - 112.860
     -
     -
   * - ``tb_in_data``
     - input
     - 256
     - north
     - M5
     - 92.556 to 300.636
     - 0.528
     - rising
   * - ``tb_in_valid``
     - input
     - 1
     - north
     - M5
     - 301.212
     -
     -
   * - ``tb_out_data``
     - output
     - 256
     - south
     - M5
     - 92.556 to 300.636
     - 0.528
     - rising
   * - ``tb_out_valid``
     - output
     - 1
     - south
     - M5
     - 301.212
     -
     -
   * - ``dec_desc``
     - output
     - 32
     - east
     - M4
     - 100.764 to 117.276
     - 0.192
     - unordered
   * - ``dec_last``
     - output
     - 1
     - east
     - M4
     - 101.340
     -
     -
   * - ``dec_llr``
     - output
     - 96
     - east
     - M4
     - 63.132 to 95.196
     - 0.192
     - unordered
   * - ``dec_pass_done``
     - output
     - 1
     - east
     - M4
     - 124.188
     -
     -
   * - ``dec_ready``
     - input
     - 1
     - east
     - M4
     - 101.148
     -
     -
   * - ``dec_valid``
     - output
     - 1
     - east
     - M4
     - 109.404
     -
     -

Each of the 257 ``tb_out`` pins stands at the x of its ``tb_in`` pin.

The signal pins of ``build/scmb_revb/10_final.def`` of commit ``6812e8e``,
``build/scmb_revc/10_final.def`` of commit ``83dff2c`` and ``build/scmb_revd/10_final.def`` of
commit ``83dff2c`` are the base's, shape for shape.

.. end of generated: pins


Clocks
------

* ``clk`` is the 1474.56 MHz core clock (678.168 ps), 48 times the 30.72 MHz
  sample clock.
* ``ring_clk`` is the 61.44 MHz ring clock, asynchronous to ``clk``.
* In mode ``shift`` both clocks run at 100 MHz, in phase from the tester's
  one time base, and the paths between them are timed as synchronous.

The block generates no clock. Its only clock logic is its own clock gates,
whose test enable is ``scan_en``. In mode ``func`` the crossings between the
two clocks are inside the block and are constrained there, so the chip treats
``clk`` and ``ring_clk`` as asynchronous and needs no other constraint between
them.

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. The chip's tree must therefore reach the block's clock
pin earlier than its own registers by about the mean insertion delay below,
so that both sides see the same edge. The timing models carry this insertion
as minimum and maximum clock-tree arcs of ``clk`` and ``ring_clk``, which a
tree builder can balance against.

.. generated: clock

From ``build/scmb/10_final.clock.rpt`` of commit ``6812e8e``, ``build/scmb_revb/10_final.clock.rpt``
of commit ``6812e8e``, ``build/scmb_revc/10_final.clock.rpt`` of commit ``83dff2c`` and
``build/scmb_revd/10_final.clock.rpt`` of commit ``83dff2c``. Arrivals are in ps from the clock pin
to the clock pins of the registers or the macros, with the extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 12 8 12 12 8 8 8 8 8

   * - Revision
     - Corner
     - Clock
     - Sinks
     - Pins
     - Min
     - Mean
     - Max
     - Spread
   * - base
     - SS
     - ``clk``
     - registers
     - 22,285
     - 390.1
     - 401.2
     - 425.9
     - 35.8
   * - base
     - SS
     - ``clk``
     - macros
     - 36
     - 407.0
     - 414.3
     - 425.9
     - 18.9
   * - base
     - SS
     - ``ring_clk``
     - registers
     - 384
     - 268.4
     - 279.4
     - 283.8
     - 15.4
   * - base
     - FF
     - ``clk``
     - registers
     - 22,285
     - 212.6
     - 229.2
     - 241.6
     - 29.0
   * - base
     - FF
     - ``clk``
     - macros
     - 36
     - 229.5
     - 236.2
     - 241.6
     - 12.1
   * - base
     - FF
     - ``ring_clk``
     - registers
     - 384
     - 148.9
     - 160.2
     - 164.7
     - 15.7
   * - Rev B
     - SS
     - ``clk``
     - registers
     - 22,289
     - 390.1
     - 401.3
     - 425.9
     - 35.8
   * - Rev B
     - SS
     - ``clk``
     - macros
     - 36
     - 407.0
     - 414.4
     - 425.9
     - 18.9
   * - Rev B
     - SS
     - ``ring_clk``
     - registers
     - 384
     - 268.5
     - 279.4
     - 283.8
     - 15.3
   * - Rev B
     - FF
     - ``clk``
     - registers
     - 22,289
     - 212.6
     - 229.2
     - 241.6
     - 29.0
   * - Rev B
     - FF
     - ``clk``
     - macros
     - 36
     - 229.5
     - 236.3
     - 241.6
     - 12.1
   * - Rev B
     - FF
     - ``ring_clk``
     - registers
     - 384
     - 149.0
     - 160.2
     - 164.7
     - 15.7
   * - Rev C
     - SS
     - ``clk``
     - registers
     - 22,289
     - 390.1
     - 401.3
     - 425.9
     - 35.8
   * - Rev C
     - SS
     - ``clk``
     - macros
     - 36
     - 407.0
     - 414.4
     - 425.9
     - 18.9
   * - Rev C
     - SS
     - ``ring_clk``
     - registers
     - 384
     - 269.3
     - 279.9
     - 284.3
     - 15.0
   * - Rev C
     - FF
     - ``clk``
     - registers
     - 22,289
     - 212.6
     - 229.2
     - 241.6
     - 29.0
   * - Rev C
     - FF
     - ``clk``
     - macros
     - 36
     - 229.5
     - 236.3
     - 241.6
     - 12.1
   * - Rev C
     - FF
     - ``ring_clk``
     - registers
     - 384
     - 149.3
     - 160.5
     - 164.9
     - 15.6
   * - Rev D
     - SS
     - ``clk``
     - registers
     - 22,289
     - 390.1
     - 401.3
     - 425.9
     - 35.8
   * - Rev D
     - SS
     - ``clk``
     - macros
     - 36
     - 407.0
     - 414.4
     - 425.9
     - 18.9
   * - Rev D
     - SS
     - ``ring_clk``
     - registers
     - 384
     - 269.3
     - 279.9
     - 284.3
     - 15.0
   * - Rev D
     - FF
     - ``clk``
     - registers
     - 22,289
     - 212.6
     - 229.2
     - 241.6
     - 29.0
   * - Rev D
     - FF
     - ``clk``
     - macros
     - 36
     - 229.5
     - 236.3
     - 241.6
     - 12.1
   * - Rev D
     - FF
     - ``ring_clk``
     - registers
     - 384
     - 149.3
     - 160.5
     - 164.9
     - 15.6

.. end of generated: clock

Clock-tree spread at SS
~~~~~~~~~~~~~~~~~~~~~~~

The ``registers`` rows above include the 36 macro clock pins, because the
timer lists the macros among the registers (the base's 22,285 pins are 22,249
flops and 36 macros). The ``macros`` rows give the macros alone. In every
layout that we traced, the maximum of the ``registers`` row is a macro.

We traced the sinks of ``clk`` at SS in three layouts of the base: ``ee7488b``
and ``bc41900``, each rebuilt with ``make layout`` from a checkout of its
commit, and the base of ``f79fdcc`` (release 1.1). Both rebuilds gave the clock
reports that these notes carried before (for ``ee7488b`` the one of
``659f6b9``, whose layout flow differs only in procedures shared among the
scripts). Every arrival is read as the clock report reads it (the midpoint of
the early and the late arrival in scene ``func_slow``, on
``build/scmb/10_final.odb`` with ``10_final.spef``), and each sink's clock net
is followed back to the clock pin.

The ``registers`` row of ``clk`` at SS, in ps, from
``build/scmb/10_final.clock.rpt`` of each commit:

.. list-table::
   :header-rows: 1
   :widths: 14 10 8 8 8 8 44

   * - Revision
     - Commit
     - Min
     - Mean
     - Max
     - Spread
     - Sinks at the maximum
   * - earlier base
     - ``ee7488b``
     - 395.4
     - 409.5
     - 441.0
     - 45.6
     - CORESET buffer macro ``u_buffer.g_macro[1]`` (441.0) at the west end
       of the middle region, on ``clkbuf_macro_33`` (BUFx4f) of the ungated
       tree
   * - base of release 1.0
     - ``bc41900``
     - 426.9
     - 438.5
     - 516.8
     - 89.9
     - lane 15 macros ``g_lane[15].u_lane.g_macro[1]`` and ``g_macro[0]``
       (516.8 and 516.7) at the east end of the north band, on
       ``clkbuf_macro_13`` and ``clkbuf_macro_12`` (both BUFx2) below the
       lane 15 gate
   * - base with spares
     - ``f79fdcc``
     - 389.5
     - 400.3
     - 425.4
     - 35.9
     - lane 2 macros ``g_lane[2].u_lane.g_macro[0]`` and ``g_macro[1]``
       (425.4 and 425.2) in the south band, on ``clkbuf_macro_16`` and
       ``clkbuf_macro_17`` (both BUFx10) below the lane 2 gate

The flops alone, and the cell delay of the 36 macro buffers, in ps from our
trace of the same layouts:

.. list-table::
   :header-rows: 1
   :widths: 12 10 8 8 8 8 16 14 16

   * - Commit
     - Flops
     - Min
     - Mean
     - Max
     - Spread
     - 1st to 99th percentile
     - Macros after the last flop
     - Macro buffer delay
   * - ``ee7488b``
     - 22,150
     - 395.4
     - 409.5
     - 425.5
     - 30.2
     - 401.2 to 420.6
     - 14
     - 36.6 to 73.5
   * - ``bc41900``
     - 22,177
     - 426.9
     - 438.4
     - 449.2
     - 22.3
     - 431.1 to 448.0
     - 21
     - 37.7 to 112.4
   * - ``f79fdcc``
     - 22,249
     - 389.5
     - 400.2
     - 415.5
     - 26.0
     - 391.0 to 410.6
     - 14
     - 38.5 to 60.1

The flops at either end of the range were these.

* At ``ee7488b`` the latest are lane 14's, on ``clkbuf_leaf_9__024824_`` and
  ``clkbuf_leaf_10__024824_`` below ``g_lane[14].u_lane_gate.u_icg`` in the
  north band (425.5). The earliest are the equalizer input registers
  ``u_ingress.pin_data`` at the west edge, on the ungated leaf
  ``clkbuf_leaf_18_clk`` (395.4).
* At ``bc41900`` the latest are ``u_hyp_table`` and ``u_crossbar`` registers in
  the middle of the block (x 199 to 223 um, y 108 to 127 um), on BUFx24 leaves
  below ``u_coarse_gate.u_icg`` (449.2). The earliest are ``u_ingress`` input
  and FIFO registers at the west end of the block, on ungated leaves (426.9).
* At ``f79fdcc`` the latest are lane 2's, on ``clkbuf_leaf_8__024863_`` and
  ``clkbuf_leaf_9__024863_`` below ``g_lane[2].u_lane_gate.u_icg`` (415.5).
  The earliest are ``u_gather`` registers below ``u_coarse_gate.u_icg`` and
  the spare flops ``spare_0_ff_clk`` and ``spare_70_ff_clk`` (389.5).

At ``bc41900`` the spread doubled because of two pins. The flops alone spread
22.3 ps, less than at ``ee7488b``, but the two lane 15 macros receive the
clock 67.6 ps after the last flop. Each hangs on its own macro buffer below the
lane 15 gate (``g_lane[15].u_lane_gate.u_icg``, ``clkbuf_0__024850_``,
``clkbuf_2_1__f__024850_``). The clock-tree stage makes every macro buffer a
copy of the leaf buffer nearest to the macro's clock pin (``flow/cts.tcl``,
section MACRO CLOCK PINS). For lane 15 that leaf was
``clkbuf_leaf_4__024850_``, a BUFx2 that drives three flops, so both macro
buffers became BUFx2, and no later stage resized them. With a macro clock pin
as its load a BUFx2 takes 112 ps at SS, against 38 to 69 ps for the other 34
macro buffers (BUFx4f to BUFx24). The clock reaches the two buffers at 401 ps,
within the 388 to 408 ps of the others, so the tree above them is not late.
The same rule set the maximum at ``ee7488b`` on a smaller scale, with a BUFx4f
copy at 71.5 ps, 15.5 ps after the last flop.

No setting of the tree changed between ``ee7488b`` and ``bc41900``.
``flow/settings.tcl``, ``flow/cts.tcl``, the tree builder's skew bound of
25 ps and the clock report are the same at both commits. The layout commits
in between share the library list and the middle region among the scripts
(``659f6b9``) and add hold buffers at global routing (``bc41900``), after the
tree and on no clock net. The tree moved with the RTL of ``c4f368f`` (the
padded buffer stride in the ingress and the gather). A new netlist gave a new
placement and a new tree, and these notes at ``6e34dec`` already gave 427.6 to
516.2 ps from ``build/scmb/10_final.clock.rpt`` of ``c4f368f``. Which leaf
stands nearest a macro pin depends on the placement, so the weak copy came
with that rebuild. The tree builder does not see it, because it balances the
tree with the macro pins taken off the net. It reported 9.3 ps of skew for
``clk`` at ``bc41900`` (``build/scmb/7_cts.log``). The whole tree of
``bc41900`` is also about 29 ps later than that of ``ee7488b`` (mean 438.5
against 409.5 ps), which moves the whole range and does not widen it.

The base of ``f79fdcc`` still has the cause but not the symptom. Its clock-tree
stage is that of ``bc41900`` (no change to ``flow/cts.tcl``, its hook or the
clock-tree settings), and the spare pool changed the placement and so the
tree. No macro buffer is a BUFx2 this time (BUFx6f to BUFx24, 38.5 to
60.1 ps). The maximum is lane 2's macros, 9.9 ps after the last flop, which is
lane 2's own, so the 35.9 ps is the flops' 26.0 ps plus one ordinary macro
buffer. The re-closure with the spare pool did not remove the cause, and a
later rebuild can again copy a small leaf next to a macro pin. The current
base, rebuilt at ``6812e8e`` from the clock-tree stage on with the same
placement, has the same tree within 1 ps (spread 35.8 ps in the generated table
above); we did not trace it again. The fix at the cause is to give each macro
buffer a master chosen for the macro pin and its wire instead of a copy of the
nearest leaf. That change has not been made or run.


Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are asserted low, asynchronously,
and released inside the block through its own synchronizers. They are
independent and may be asserted alone, together or in any order. The clock of
each must run for the whole reset, because the flops behind the synchronizer
take a synchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Reset
     - Minimum length
     - What it must clear
   * - ``rst_n``
     - 16 ``clk`` cycles
     - synchronizer, clock gate latch, two gated edges and the deepest
       pipeline (specification, section Core reset)
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - synchronizer, request drop, delayed clear and acknowledge return
       (specification, section Ring reset)

* After a core reset the block is disabled until software commits a
  configuration again. The ring registers keep their contents, so a write of
  COMMIT is enough.
* A ring reset returns every ring register to its reset value. The core keeps
  running on the configuration it last loaded.
* The through-bus stages are never reset.
* With ``test_mode`` high both resets bypass their synchronizers.


Port timing
-----------

The budgets are the delays outside the block, counted from the mean clock
arrival at its registers. They are set per interface and apply to both
directions of it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Budget
     - Note
   * - equalizer (``eq_*``)
     - 305 ps
     - ``eq_data`` is registered at its pin, ``eq_valid`` feeds the
       acceptance logic
   * - decoder (``dec_*``)
     - 271 ps
     - ``dec_ready`` drives the output skid buffer's enables through logic
       at the east edge, so the decoder must drive it straight from a flop
   * - through-bus (``tb_*``)
     - 373 ps in, 373 ps out
     - see Through-bus
   * - ring (``ring_in_*``, ``ring_out_*``)
     - 8 ns
     - point to point to the previous and the next node; ``ring_in_*`` feed
       the node's logic, which forwards a byte one ``ring_clk`` cycle later
   * - resets
     - one ``clk`` period
     - to the synchronizers only

``eq_ready``, ``dec_valid`` and ``dec_pass_done`` are flop outputs gated by the
synchronized core reset, so they fall as soon as ``rst_n`` is asserted.

The timing models give the same boundary against the edge at the block's clock
pin, with the insertion delay inside. The tables below read them at one point
of their slew and load tables, for a first check of the chip's paths.

.. generated: timing

From ``build/scmb/views/scmb_ss.lib`` and ``scmb_ff.lib`` of commit ``6812e8e``,
``build/scmb_revb/views/scmb_ss.lib`` and ``scmb_ff.lib`` of commit ``6812e8e``,
``build/scmb_revc/views/scmb_ss.lib`` and ``scmb_ff.lib`` of commit ``83dff2c`` and
``build/scmb_revd/views/scmb_ss.lib`` and ``scmb_ff.lib`` of commit ``83dff2c``, mode ``func``. Each
figure is the worst over the port's bits, in ps against the edge at the block's clock pin, read at
20 ps of clock and data slew and a load of 5 fF. Setup and the latest output are at SS, hold and the
earliest output at FF.

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 14 14

   * - Revision
     - Input
     - Clock
     - Setup at SS
     - Hold at FF
   * - base
     - ``eq_valid``
     - ``clk``
     - -84.2
     - 172.0
   * - base
     - ``eq_data``
     - ``clk``
     - -142.3
     - 178.0
   * - base
     - ``dec_ready``
     - ``clk``
     - -63.5
     - 157.7
   * - base
     - ``tb_in_valid``
     - ``clk``
     - -168.6
     - 174.5
   * - base
     - ``tb_in_data``
     - ``clk``
     - -168.4
     - 193.0
   * - base
     - ``ring_in_valid``
     - ``ring_clk``
     - 527.6
     - 112.3
   * - base
     - ``ring_in_data``
     - ``ring_clk``
     - 438.2
     - 118.4
   * - Rev B
     - ``eq_valid``
     - ``clk``
     - -84.2
     - 172.0
   * - Rev B
     - ``eq_data``
     - ``clk``
     - -142.3
     - 178.0
   * - Rev B
     - ``dec_ready``
     - ``clk``
     - -63.5
     - 157.7
   * - Rev B
     - ``tb_in_valid``
     - ``clk``
     - -168.7
     - 174.5
   * - Rev B
     - ``tb_in_data``
     - ``clk``
     - -168.4
     - 193.0
   * - Rev B
     - ``ring_in_valid``
     - ``ring_clk``
     - 527.7
     - 112.4
   * - Rev B
     - ``ring_in_data``
     - ``ring_clk``
     - 442.1
     - 118.3
   * - Rev C
     - ``eq_valid``
     - ``clk``
     - -84.6
     - 172.2
   * - Rev C
     - ``eq_data``
     - ``clk``
     - -142.4
     - 178.1
   * - Rev C
     - ``dec_ready``
     - ``clk``
     - -63.5
     - 157.7
   * - Rev C
     - ``tb_in_valid``
     - ``clk``
     - -168.7
     - 174.5
   * - Rev C
     - ``tb_in_data``
     - ``clk``
     - -168.5
     - 193.0
   * - Rev C
     - ``ring_in_valid``
     - ``ring_clk``
     - 527.4
     - 112.8
   * - Rev C
     - ``ring_in_data``
     - ``ring_clk``
     - 449.3
     - 118.7
   * - Rev D
     - ``eq_valid``
     - ``clk``
     - -84.6
     - 172.2
   * - Rev D
     - ``eq_data``
     - ``clk``
     - -142.4
     - 178.1
   * - Rev D
     - ``dec_ready``
     - ``clk``
     - -63.5
     - 157.7
   * - Rev D
     - ``tb_in_valid``
     - ``clk``
     - -168.7
     - 174.5
   * - Rev D
     - ``tb_in_data``
     - ``clk``
     - -168.5
     - 193.0
   * - Rev D
     - ``ring_in_valid``
     - ``ring_clk``
     - 527.4
     - 112.8
   * - Rev D
     - ``ring_in_data``
     - ``ring_clk``
     - 449.3
     - 118.7

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 14 14

   * - Revision
     - Output
     - Clock
     - Latest at SS
     - Earliest at FF
   * - base
     - ``eq_ready``
     - ``clk``
     - 621.8
     - 327.7
   * - base
     - ``dec_valid``
     - ``clk``
     - 689.9
     - 345.7
   * - base
     - ``dec_llr``
     - ``clk``
     - 629.4
     - 304.2
   * - base
     - ``dec_desc``
     - ``clk``
     - 681.1
     - 309.3
   * - base
     - ``dec_last``
     - ``clk``
     - 630.2
     - 332.8
   * - base
     - ``dec_pass_done``
     - ``clk``
     - 662.6
     - 348.4
   * - base
     - ``tb_out_valid``
     - ``clk``
     - 513.3
     - 281.6
   * - base
     - ``tb_out_data``
     - ``clk``
     - 567.7
     - 269.3
   * - base
     - ``ring_out_valid``
     - ``ring_clk``
     - 568.5
     - 261.8
   * - base
     - ``ring_out_data``
     - ``ring_clk``
     - 573.1
     - 258.9
   * - Rev B
     - ``eq_ready``
     - ``clk``
     - 609.2
     - 325.5
   * - Rev B
     - ``dec_valid``
     - ``clk``
     - 685.2
     - 346.0
   * - Rev B
     - ``dec_llr``
     - ``clk``
     - 629.4
     - 304.3
   * - Rev B
     - ``dec_desc``
     - ``clk``
     - 682.6
     - 309.3
   * - Rev B
     - ``dec_last``
     - ``clk``
     - 630.2
     - 332.8
   * - Rev B
     - ``dec_pass_done``
     - ``clk``
     - 659.8
     - 346.5
   * - Rev B
     - ``tb_out_valid``
     - ``clk``
     - 513.3
     - 281.6
   * - Rev B
     - ``tb_out_data``
     - ``clk``
     - 567.7
     - 269.3
   * - Rev B
     - ``ring_out_valid``
     - ``ring_clk``
     - 568.4
     - 262.7
   * - Rev B
     - ``ring_out_data``
     - ``ring_clk``
     - 573.3
     - 259.0
   * - Rev C
     - ``eq_ready``
     - ``clk``
     - 609.5
     - 325.5
   * - Rev C
     - ``dec_valid``
     - ``clk``
     - 685.3
     - 346.1
   * - Rev C
     - ``dec_llr``
     - ``clk``
     - 629.5
     - 304.3
   * - Rev C
     - ``dec_desc``
     - ``clk``
     - 682.8
     - 309.3
   * - Rev C
     - ``dec_last``
     - ``clk``
     - 630.4
     - 332.9
   * - Rev C
     - ``dec_pass_done``
     - ``clk``
     - 659.8
     - 346.5
   * - Rev C
     - ``tb_out_valid``
     - ``clk``
     - 513.3
     - 281.6
   * - Rev C
     - ``tb_out_data``
     - ``clk``
     - 567.8
     - 269.3
   * - Rev C
     - ``ring_out_valid``
     - ``ring_clk``
     - 569.8
     - 262.2
   * - Rev C
     - ``ring_out_data``
     - ``ring_clk``
     - 574.2
     - 259.7
   * - Rev D
     - ``eq_ready``
     - ``clk``
     - 609.4
     - 325.4
   * - Rev D
     - ``dec_valid``
     - ``clk``
     - 685.3
     - 346.1
   * - Rev D
     - ``dec_llr``
     - ``clk``
     - 629.5
     - 304.3
   * - Rev D
     - ``dec_desc``
     - ``clk``
     - 682.8
     - 309.3
   * - Rev D
     - ``dec_last``
     - ``clk``
     - 630.4
     - 332.9
   * - Rev D
     - ``dec_pass_done``
     - ``clk``
     - 659.8
     - 346.5
   * - Rev D
     - ``tb_out_valid``
     - ``clk``
     - 513.3
     - 281.6
   * - Rev D
     - ``tb_out_data``
     - ``clk``
     - 567.8
     - 269.3
   * - Rev D
     - ``ring_out_valid``
     - ``ring_clk``
     - 569.8
     - 262.2
   * - Rev D
     - ``ring_out_data``
     - ``ring_clk``
     - 574.2
     - 259.7

In ``build/scmb/10_final.setup.rpt`` of commit ``6812e8e``, the base's worst path from a through-bus
input runs from ``tb_in_data[231]`` to ``u_through_bus.stage1[231]`` with +12.2 ps of setup slack at
SS, the worst setup path of the block.

In ``build/scmb_revb/10_final.setup.rpt`` of commit ``6812e8e``, Rev B's worst path from a
through-bus input runs from ``tb_in_data[231]`` to ``u_through_bus.stage1[231]`` with +12.2 ps of
setup slack at SS, the worst setup path of the block.

In ``build/scmb_revc/10_final.setup.rpt`` of commit ``83dff2c``, Rev C's worst path from a
through-bus input runs from ``tb_in_data[231]`` to ``u_through_bus.stage1[231]`` with +12.1 ps of
setup slack at SS, the worst setup path of the block.

In ``build/scmb_revd/10_final.setup.rpt`` of commit ``83dff2c``, Rev D's worst path from a
through-bus input runs from ``tb_in_data[231]`` to ``u_through_bus.stage1[231]`` with +12.1 ps of
setup slack at SS, the worst setup path of the block.

.. end of generated: timing


Through-bus
-----------

The demapper-to-LDPC bus (``tb_in_valid`` and ``tb_in_data[255:0]``) crosses
the block from north to south. Exactly two of its pipeline stages are inside
the outline, so ``tb_out_*`` equals ``tb_in_*`` delayed by exactly two ``clk``
cycles, with no reset, enable or stall. The neighbor's pipeline must count
these two stages.

* Stage 1 sits in a strip at the top of the middle region and stage 2 in a
  strip at its bottom. Each bit's port buffer stands in the strip under its
  pin.
* The north and south pins of one bit stand at the same x, in bit order, over
  the accumulator macros and never over a lane channel. The wires cross the
  macro bands on M5 and M7.
* The neighbor's logic may take 373 ps before ``tb_in_*`` and 373 ps after
  ``tb_out_*``. Section Port timing gives the setup slack from the input
  pins to stage 1 for each run. In every layout so far it was the block's
  worst setup path, so the neighbor must not take more than its budget. The
  recorded sign-off run of the earlier base layout
  (commit ``ee7488b``, runs/, *Recorded whole sign-off run*, section Figures)
  found the same path, ``tb_in_data[38]`` to stage 1 at +5.4 ps.
* The stages are scan flops in the core chains, so in mode ``shift`` the bus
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

The chains are stitched by location after placement. The scan flops have an
inverting output only, so a chain that passes an odd number of flops and
inverters inverts its data, as the last column shows. The Rev B ECO adds its
new flops to existing chains and Rev C takes spare flops that were already
links, so the scan patterns of each revision must be generated from its own
netlist.

.. generated: scan

Traced from ``scan_out`` back to ``scan_in`` through the scan inputs of the flops in
``build/scmb/10_final.v`` of commit ``6812e8e``, ``build/scmb_revb/10_final.v`` of commit
``6812e8e``, ``build/scmb_revc/10_final.v`` of commit ``83dff2c`` and ``build/scmb_revd/10_final.v``
of commit ``83dff2c``.

.. list-table::
   :header-rows: 1
   :widths: 12 8 16 16 12 10 10

   * - Revision
     - Chain
     - In
     - Out
     - Clock
     - Flops
     - Inverting
   * - base
     - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk``
     - 3,178
     - no
   * - base
     - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - 3,178
     - no
   * - base
     - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk``
     - 3,178
     - no
   * - base
     - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk``
     - 3,179
     - yes
   * - base
     - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk``
     - 3,178
     - no
   * - base
     - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``clk``
     - 3,178
     - no
   * - base
     - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``clk``
     - 3,178
     - no
   * - base
     - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``ring_clk``
     - 382
     - no
   * - Rev B
     - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk``
     - 3,178
     - no
   * - Rev B
     - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - 3,178
     - no
   * - Rev B
     - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk``
     - 3,178
     - no
   * - Rev B
     - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk``
     - 3,179
     - yes
   * - Rev B
     - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk``
     - 3,181
     - yes
   * - Rev B
     - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``clk``
     - 3,179
     - yes
   * - Rev B
     - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``clk``
     - 3,178
     - no
   * - Rev B
     - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``ring_clk``
     - 382
     - no
   * - Rev C
     - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk``
     - 3,178
     - no
   * - Rev C
     - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - 3,178
     - no
   * - Rev C
     - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk``
     - 3,178
     - no
   * - Rev C
     - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk``
     - 3,179
     - yes
   * - Rev C
     - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk``
     - 3,181
     - yes
   * - Rev C
     - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``clk``
     - 3,179
     - yes
   * - Rev C
     - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``clk``
     - 3,178
     - no
   * - Rev C
     - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``ring_clk``
     - 382
     - no
   * - Rev D
     - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk``
     - 3,178
     - no
   * - Rev D
     - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - 3,178
     - no
   * - Rev D
     - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk``
     - 3,178
     - no
   * - Rev D
     - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk``
     - 3,179
     - yes
   * - Rev D
     - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk``
     - 3,181
     - yes
   * - Rev D
     - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``clk``
     - 3,179
     - yes
   * - Rev D
     - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``clk``
     - 3,178
     - no
   * - Rev D
     - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``ring_clk``
     - 382
     - no

.. end of generated: scan


Power
-----

The block's grid has its top layers on M8 and M9, and signals use M1 to M7
only. The chip connects VDD and VSS on the M9 stripes, which run north-south
over the whole core. The static IR-drop run of sign-off fed each supply at its
18 M9 stripes, so the chip should reach every one of them.

.. generated: supply

From the supply pins of ``build/scmb/10_final.def`` of commit ``6812e8e``. The first stripe's lower
or left edge is given in um from the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 8 8 14 8 12 12 14

   * - Net
     - Layer
     - Stripes
     - Count
     - Width (um)
     - Pitch (um)
     - First at (um)
   * - VDD
     - M9
     - north-south
     - 18
     - 1.600
     - 21.600
     - 6.560
   * - VDD
     - M8
     - east-west
     - 9
     - 1.600
     - 21.600
     - 6.560
   * - VSS
     - M9
     - north-south
     - 18
     - 1.600
     - 21.600
     - 3.360
   * - VSS
     - M8
     - east-west
     - 9
     - 1.600
     - 21.600
     - 3.360

The supply pins of ``build/scmb_revb/10_final.def`` of commit ``6812e8e``,
``build/scmb_revc/10_final.def`` of commit ``83dff2c`` and ``build/scmb_revd/10_final.def`` of
commit ``83dff2c`` are the base's, shape for shape.

.. end of generated: supply

In the recorded sign-off run of the earlier base layout (commit ``ee7488b``)
the block's own drop was 1.25% on VDD and 1.27% on VSS, against its limit of 2%
a rail. That run has not been repeated on the current layout. The chip's drop
up to the M9 stripes adds to the block's. If the chip holds the whole path to
2% a rail, its own share on those figures is 0.75% on VDD and 0.73% on VSS.


Spare cells
-----------

Every revision carries the base's pool of spare cells for metal-only changes
(specification, section Spare cells). The pool has 72 fixed clusters of 15
gates, one or two scan flops and two tie cells, on a grid of 36 by 24 um over
the middle region, with one cluster at the control end of each lane channel
and one at each band end (``runs/scmb-spares.png``). Every spare is named
``spare_<cluster>_<cell>`` (for example ``spare_45_ao22x1_0`` or
``spare_45_ff_ring``), so the pattern ``spare_*`` finds them in the netlist,
the DEF and the database. All spares are LVT.

.. list-table::
   :header-rows: 1
   :widths: 24 16 15 15 15 15

   * - Free spares
     - In the pool
     - Base
     - Rev B
     - Rev C
     - Rev D
   * - Gates
     - 1,080
     - 1,080
     - 1,042
     - 1,021
     - 1,019
   * - Flops on ``clk``
     - 72
     - 72
     - 72
     - 71
     - 71
   * - Flops on ``ring_clk``
     - 17
     - 17
     - 17
     - 16
     - 16

The figures for Rev B, Rev C and Rev D come from the reports of their ECO
stages (``build/scmb_revb/9_route.log``, ``build/scmb_revc/9_eco.spares.rpt``
and ``build/scmb_revd/9_eco.spares.rpt``), built at ``6812e8e`` (Rev B) and
``83dff2c`` (Rev C and Rev D). Rev D took one INV and one OR2 of
cluster 45. Every other cluster is as Rev C left it, which took the flops
``spare_34_ff_ring`` and ``spare_35_ff_clk``.

A spare is free while its state is the base's:

* a gate is free while its output is open. Its inputs are on one of its
  cluster's tie nets (``spare_<cluster>_tie_<n>_low``).
* a flop is free while its data input is on a tie net. Its clock is already a
  sink of its domain's tree, its scan enable is ``scan_en``, and it is a link
  of a scan chain, so it captures 0 in functional mode and shifts with its
  chain.

To take a spare, an ECO moves the gate's inputs from the tie net to the new
nets and connects its output, or moves a flop's data input to the new data
net and adds its readers to the net of its output (``QN``), which already
continues the scan chain, so the new logic takes the inversion. The clock,
scan enable and scan links of a flop stay as they are. The tie cells stay and
keep holding the inputs that are not used. Only the touched nets are rerouted,
and no cell is added, moved or resized, so the base layers stay as they were.
Our own ECO stage (``flow/revc_eco.tcl``) does this by query, takes the free
spare of the needed function nearest to the pins that it serves, and refuses
a register clocked behind a clock gate, because every spare flop hangs on a
domain root. SDFH has no reset pin, so a new register with a reset takes it
as a synchronous clear through a spare gate.

After such a change, the equivalence netlists of our own flow rename the
taken spare flops to the registers they implement and leave the unused spares
out, and the timing models and SPEF must be written again from the changed
database (``make views RUN=...``).


Rev B
-----

In Rev B the reserved sideband bit ``eq_data[63]`` on the first beat of an
occasion marks that occasion as erased. The lanes then skip their accumulator
writes, and the bank selects, metrics and repetition counters hold, but the
repetition still counts toward the release deadline. A hypothesis whose
repetitions were all erased closes at its deadline without a release and is
counted with the pruned ones. The bit is ignored on every other beat, and the
base revision ignores it everywhere. The interface specification (section
Rev B) states the outcome at the ports.

For integration the two revisions differ as follows.

* The ports, pin positions, outline, macros, power grid and clock tree are
  the same, because the ECO keeps them frozen.
* The ECO adds 121 cells and takes 57 spare gates of the base, and moves
  none, against limits of 150 and 400, in the lanes' and the hypothesis
  table's control logic (run record *Rev B ECO on the routed base*). Its four
  new flops join existing clock-gate leaves and scan chain 4, which is four
  flops longer (3,182).
* Each revision has its own netlist, GDS, SPEF and timing models, and Rev B is
  signed off on its own configuration to the same limits. A chip built with
  one revision must use that revision's views throughout.


Rev C
-----

Rev C is Rev B with an erasure enable, CTRL bit 1, which is 0 after a ring
reset and takes effect at the next commit. With it 0 the block behaves at its
ports as the base revision, and with it 1 as Rev B (interface specification,
section Rev C). It is a metal-only change of Rev B's layout.

* Every cell of Rev B stands where it was with its master, so the ports,
  pins, outline, macros, power grid, clock tree and base layers are Rev B's.
  The new logic is 21 spare gates and two spare flops, joined by 71 rerouted
  nets (run record *Rev C metal-only ECO on Rev B*).
* The two flops were already sinks of the tree and links of the scan chains,
  so the chain lengths are Rev B's.
* Rev C has its own netlist, GDS and SPEF, and timing models written from its
  database (``make views RUN=scmb_revc``). The generated tables in these notes
  give its figures beside those of the base and Rev B.


Rev D
-----

Rev D is Rev C with the erratum of the enabling load mended. In the base,
Rev B and Rev C, a disabled block is still ready in the cycle after a load
that enables it, and a first beat taken there puts every later occasion
boundary one beat late, so their equalizer must hold ``eq_valid`` low from the
commit request until COMMIT reads 0. Rev D refuses that beat, and the
equalizer may hold ``eq_valid`` high through the commit (interface
specification, section Rev D). With CTRL bit 1 at 0 it behaves as the base,
and with it 1 as Rev B, so a chip needs no other revision.

* Every cell of Rev C stands where it was with its master, so the ports,
  pins, outline, macros, power grid, clock tree, scan chains and base layers
  are Rev C's. The change is one spare INV and one spare OR2 on the input of
  the ingress ready register's cone with the most slack, joined by 6 rerouted
  nets (run record *Scan enable timed in mode shift*).
* The two gates are off the path from ``eq_valid``, so the setup time of
  ``eq_valid`` in Rev D's model is Rev C's (-84.4 ps at SS, in the timing
  table above).
* Rev D has its own netlist, GDS and SPEF, and timing models written from its
  database (``make views RUN=scmb_revd``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Revision
     - Open at the ports
   * - Base
     - the erratum of the enabling load
   * - Rev B
     - the erratum of the enabling load
   * - Rev C
     - the erratum of the enabling load
   * - Rev D
     - none known


Hand-off views
--------------

``make views`` writes the views of the base into ``build/scmb/views/``.
``make views RUN=scmb_revb`` does the same for Rev B into
``build/scmb_revb/views/`` once its database exists, ``RUN=scmb_revc`` for
Rev C and ``RUN=scmb_revd`` for Rev D, and ``make views-all`` makes all four.
None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - ``scmb.gds``
     - the merged layout
   * - ``scmb.lef``
     - abstract with the signal pins, the VDD and VSS pins on M8 and M9, and
       every used layer blocked over the die
   * - ``scmb.v``
     - Verilog of the routed design with the scan ports, without taps and
       fillers
   * - ``scmb_func.sdc``, ``scmb_shift.sdc``
     - the constraints of modes ``func`` and ``shift``, with the port budgets
       resolved against the built clock tree
   * - ``scmb_ss.lib``, ``scmb_ff.lib``
     - timing model of mode ``func`` at SS (0.63 V) and FF (0.77 V)
   * - ``scmb_ss.spef``, ``scmb_ff.spef``
     - parasitics extracted from the final layout in each corner's session

We write each corner's model in a session of its own with only that corner's
libraries and its own SPEF loaded. With both corners loaded the fast model
would take the slow clock-to-output and hide hold misses at the chip. The kit
has one set of extraction rules, so both SPEF files hold the same values.

The SDC files carry no driving cell on ``clk`` and ``ring_clk``, because the
chip's tree drives those pins. The other inputs keep the block's boundary
driver (``BUFx2_ASAP7_75t_R``) for a standalone run. The models are written
from the functional SDC without any driving cell, since a driving cell on the
clock pin would add its delay to every arc.

``scripts/check_views.py`` runs at the end of ``make views`` and fails it when
any of the following does not hold.

* Every view exists and is not empty.
* The LEF, both models and the netlist have the same ports, and the LEF has
  VDD and VSS shapes on M9.
* Each model is at its corner's voltage.
* At FF every clock-tree and clock-to-output arc is below 0.8 times the same
  arc at SS, and the median hold arc over the inputs is at least 50 ps below
  its value at SS. All arcs are read at 20 ps of slew and 5 fF of load. A fast
  model written with slow delays gives a ratio of 1 and a difference of 0.
* Each SDC creates ``clk`` and ``ring_clk``, gives no clock port a driving
  cell. The ``func`` SDC holds ``scan_en`` at 0, and the ``shift`` SDC times
  it as an input against ``clk`` and ``ring_clk``.
* Both SPEF files are of design ``scmb`` and hold nets.

We saw the check fail on three bad copies of the base views of commit
``659f6b9``. With the SS model renamed as the FF one it failed on the four
clock-tree arcs, on all 406 clock-to-output arcs and on the hold median
(0.0 ps). With the functional SDC as the earlier views step wrote it, which
gave ``clk`` and ``ring_clk`` a driving cell, it failed on both ports. Without
``scmb_ff.spef`` it failed on the missing file.

.. generated: checks

From the timing models in ``build/scmb/views/`` of commit ``6812e8e``, ``build/scmb_revb/views/`` of
commit ``6812e8e``, ``build/scmb_revc/views/`` of commit ``83dff2c`` and ``build/scmb_revd/views/``
of commit ``83dff2c``, read as the check reads them.

.. list-table::
   :header-rows: 1
   :widths: 12 20 26 20 18

   * - Revision
     - Clock tree, FF over SS
     - Clock to output, FF over SS
     - Hold, median SS minus FF
     - Hold arcs lower at FF
   * - base
     - 0.54 to 0.57
     - 0.52 to 0.59 (406 arcs)
     - 103.5 ps
     - 342 of 342
   * - Rev B
     - 0.54 to 0.57
     - 0.52 to 0.59 (406 arcs)
     - 103.6 ps
     - 342 of 342
   * - Rev C
     - 0.54 to 0.57
     - 0.52 to 0.59 (406 arcs)
     - 103.6 ps
     - 342 of 342
   * - Rev D
     - 0.54 to 0.57
     - 0.52 to 0.59 (406 arcs)
     - 103.6 ps
     - 342 of 342

.. end of generated: checks

The timing models leave out the path exceptions that name end pins. In this
block those are the one-period bounds from the reset pins to the clear pins of
the synchronizers, so the reset arcs in the models are ordinary setup and hold
checks against the clock rather than that bound.
