Battambang-SCMB specification
=============================

The soft combiner (SCMB) sits between the control-region equalizer and the two
control decoders of the NR RedCap and NB-IoT modem. It stores the control-region
LLRs of each monitoring occasion, adds them into 8-bit saturating soft sums for
every live decoding hypothesis, prunes the weak hypotheses and streams the
survivors to the decoders at their deadlines. Both decoders sit outside the
block. Configuration arrives on an 8-bit daisy-chained register ring.

We implement the block flat on ASAP7 at 1474.56 MHz. At the planned 16 lanes it
has 36 SRAM macros of 256 words by 64 bits. The plan estimated about 82,000
cells, and the first synthesis gives more (see Outline). The ports, registers
and every outcome seen at the pins are given in the interface specification
(*Battambang-SCMB interface*).


Data flow
---------

Beats of eight 6-bit LLRs enter through a two-entry skid buffer and are written
into the CORESET buffer in arrival order. The buffer holds two occasions, so one
can be written while the other is combined. Once every symbol of an occasion but
the last is in the buffer, its combine pass starts. The gather reads the
CORESET back in CCE order through the REG-bundle interleaver into a window of
two CCEs. The scheduler walks a static pass sequence and issues one row a cycle,
and the crossbar hands every lane one word of eight LLRs. Each lane reads the
old sums from one of its two banks, adds with saturation and writes the other
bank, and returns the soft magnitudes of the new sums to the hypothesis table.
When the pass ends the table takes all release and pruning decisions in one
cycle. The release unit then reads the final sums of the candidates that reached
their deadline, requantizes them to 6 bits and streams 16 LLRs a beat to the
decoders.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Unit
     - Module
     - Function
   * - ingress
     - ``scmb_ingress``
     - input skid buffer, beat and occasion count, buffer writes
   * - CORESET buffer
     - ``scmb_coreset_buffer``
     - four macros holding two occasions, striped by word
   * - gather
     - ``scmb_gather``
     - CCE reads through the interleaver into the two-CCE window, up to four
       buffer reads a cycle
   * - scheduler
     - ``scmb_scheduler``
     - walks the pass sequence, one row (``LANES`` words) a cycle
   * - crossbar
     - ``scmb_crossbar``
     - broadcast spine of the window, with the word select at each lane
   * - lanes
     - ``scmb_lane`` x ``LANES``
     - read, add or load, write, soft magnitude of each word
   * - hypothesis table
     - ``scmb_hyp_table``
     - 64 entries in flops (four start slots of 16), metrics, thresholds,
       pruning, deadlines, decisions
   * - release
     - ``scmb_release``
     - reads the released sums, requantizes, packs 16 LLRs a beat with the
       descriptor, output skid buffer
   * - through-bus
     - ``scmb_through_bus``
     - the neighbor's two pipeline stages
   * - ring node
     - ``scmb_ring_node``
     - ring register stage, frame decode and configuration registers
   * - configuration crossing
     - ``scmb_config_cdc``
     - commit and snapshot handshakes, shadow configuration, status return
   * - wrappers
     - ``scmb_sram_256x64``, ``scmb_clock_gate``, ``scmb_sync``,
       ``scmb_reset_sync``
     - one module around each kit cell

The sizing parameter is ``LANES`` in ``scmb_pkg``. The SRAM is
``fakeram_256x64`` and is only ever instantiated through ``scmb_sram_256x64``.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - Clock
     - Frequency
     - Period
     - Domain
   * - ``clk``
     - 1474.56 MHz (48 x 30.72 MHz)
     - 678.168 ps
     - everything except the ring node
   * - ``ring_clk``
     - 61.44 MHz, asynchronous
     - 16.276 ns
     - ring node, configuration registers, status copies
   * - both, mode ``shift``
     - 100 MHz, in phase
     - 10 ns
     - scan shift and capture

Setup uncertainty is 20 ps and hold uncertainty 8 ps in both modes. Timing is
signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.

Control crosses between the domains as single bits. The commit and snapshot
requests go to the core and their acknowledges come back, each through a
two-flop synchronizer (``scmb_sync``). The ring reset is synchronized into the
core as well. The configuration registers and the status snapshot cross as
buses that the handshake holds stable while they are sampled, so they are
qualified crossings. Every crossing path has ``set_max_delay`` of one core
period and no hold check.


Resets
------

Each domain has one reset synchronizer (``scmb_reset_sync``) with asynchronous
assertion and synchronous release. ``test_mode`` bypasses it so that the reset
comes straight from the pin in test. Every other flop takes a synchronous reset
from the synchronizer output or none, because no ASAP7 scan flop has an
asynchronous reset. Datapath registers whose content is qualified by a valid
bit have no reset. The through-bus stages are never reset, because they belong
to the neighbor's pipeline.

The two resets are independent. Either can be asserted alone, at any time, or
both together in any order.

Core reset
~~~~~~~~~~

While the synchronized core reset is asserted, every clock gate is forced open
and every macro's ``ce_in`` is held low, so flops behind a closed gate still see
clock edges and no macro is written. The reset clears the hypothesis table,
the pass and release state, the ingress and its buffer occupancy, both skid
buffers, the status counters, the commit acknowledge and the shadow
configuration. A cleared shadow is all zero, so the block is disabled until the
next commit. The snapshot register and its acknowledge are not reset, so the
ring never copies a snapshot that is changing under it. The ring registers and
the through-bus keep running.

After the reset, a commit request that is still high is a pending commit and is
loaded and acknowledged like any other. There is no baseline taken at reset.

The minimum length of ``rst_n`` low is 16 core cycles, made up as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Step
     - Cycles
     - Reason
   * - reset synchronizer
     - 2
     - The assertion is asynchronous, but we count both flops so that the sum
       holds for an assertion that is only seen at a clock edge.
   * - clock gate latch
     - 1
     - The forced-open enable passes the gate's latch while ``clk`` is low.
   * - two gated edges
     - 2
     - The first edge resets every flop with a reset. The second loads the
       registers computed from them (macro enables, pin registers).
   * - deepest pipeline
     - 11
     - A stage that is flushed rather than reset drains one stage a cycle. The
       RTL keeps every such pipeline at 11 stages or fewer. The deepest in the
       plan is the release path, at most 7 stages.
   * - total
     - 16
     -

Ring reset
~~~~~~~~~~

While the ring reset is asserted the node forwards nothing and ignores incoming
frames. The commit and snapshot requests drop at the first ring edge. The
configuration registers and the status copies return to their reset values only
from the third ring edge on, two cycles after the request drops. By then the
core has seen the request fall and blocks every load, so a load that saw the
request high always copies stable registers. A request that falls because of a
ring reset is an abort, never a commit. The core keeps its shadow and keeps
running.

The minimum length of ``ring_rst_n`` low is 8 ring cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Step
     - Cycles
     - Reason
   * - reset synchronizer
     - 2
     - as for the core
   * - request drop
     - 1
     - Commit and snapshot requests fall at the first ring edge.
   * - delayed clear
     - 2
     - Registers return to their reset values two cycles after the request
       drops.
   * - acknowledge return
     - 3
     - The core drops its acknowledge within one ring cycle of seeing the
       request fall, and the ring's acknowledge synchronizer shows it two edges
       later, so COMMIT and SNAPSHOT read 0 when the reset ends.
   * - total
     - 8
     -


Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1474.56 MHz, ``ring_clk`` 61.44 MHz
   * - ``shift``
     - 1 to shift, 0 to capture, timed against both clocks
     - 1
     - both at 100 MHz, in phase

The design is full scan with eight chains. Chains 0 to 6 hold the core domain
and chain 7 the ring domain, so no chain mixes clocks. The RTL ties
``scan_out`` low. The flops are swapped for scan flops after the floorplan and
the chains are stitched by location after the first global placement. The
through-bus stages are scan flops in the core chains like every other flop.
Chain lengths are measured in runs/.


Clock gating
------------

All gates are ``scmb_clock_gate`` (ICG cells) with the test enable on
``scan_en``.

* One coarse gate covers the gather, scheduler, crossbar, hypothesis table and
  release. It is open while a pass is pending or active, while a release is
  open, and for the cycles that carry a decision to the pins. Otherwise the
  back end stops for the rest of the slot.
* One gate a lane, beside the coarse gate on the free-running clock, opens
  while a pass is active, while a release is open, and while the lane's own
  pipeline drains.
* Synthesis adds no clock gate, so the hypothesis table's per-entry enables
  are enable logic, and the block has 1 + ``LANES`` gates (17 at 16 lanes).
* The ingress, buffer control, configuration crossing, through-bus and
  synchronizers run on the free-running clock.


The combine pass
----------------

Lane words
~~~~~~~~~~

A block is one hypothesis's share of one CCE, (start slot ``s``, candidate
``c``, CCE ``e``). A block is stored as 14 lane words. Word ``q`` holds CCE LLRs
``8q`` to ``8q+7`` of that hypothesis. Word 13 holds LLRs 104 to 107 and four
pad LLRs whose input is always zero, so their sums stay zero. Every lane word
belongs to exactly one hypothesis, so a word is read at most once and written
at most once in a pass and no update can be lost to a shared word.

Phases
~~~~~~

A word is in phase B if any of its real LLRs lies in the last symbol of the
CORESET (REG ``j`` of a CCE lies in symbol ``j mod dur``), and in phase A
otherwise. Phase A runs while the last symbol is still arriving, so only phase
B follows the last beat.

.. list-table::
   :header-rows: 1
   :widths: 10 36 36 18

   * - ``dur``
     - Phase A words
     - Phase B words
     - ``n_A`` + ``n_B``
   * - 3
     - 0, 1, 2, 3, 7, 8, 9, 10
     - 4, 5, 6, 11, 12, 13
     - 8 + 6
   * - 2
     - 0, 1, 5, 9, 10
     - 2, 3, 4, 6, 7, 8, 11, 12, 13
     - 5 + 9
   * - 1
     - none
     - 0 to 13
     - 0 + 14

Sequence
~~~~~~~~

Candidate ``c`` covers CCE ``e`` when it is enabled and ``first(c) <= e <
first(c) + AL(c)``. Let ``k(e)`` be the number of candidates covering ``e``,
``K`` the sum of ``k(e)`` (the sum of the enabled aggregation levels),
``Kprefix(e)`` the sum of ``k`` below ``e`` and ``rank(c, e)`` the number of
covering candidates below ``c``.

A group is one word position of one candidate on one CCE in one phase, taken
for all four start slots. The pass walks the groups in phase order, then by CCE,
then by candidate, then by word over the phase's list. Group ``G`` of the pass
is::

    G      = base_P + n_P * (Kprefix(e) + rank(c, e)) + qi
    base_A = 0
    base_B = GPR * ceil(n_A * K / GPR)

where ``qi`` is the index of ``q`` in its phase list and ``GPR = LANES / 4`` is
the number of groups in a row. Phase A is padded with idle groups to a whole row
so that phase B starts on a row boundary. The sequence depends on the
configuration alone, so every pass of one configuration issues the same rows
in the same cycles relative to its start, whatever hypotheses are live.

Lane mapping
~~~~~~~~~~~~

Word ``W = 4G + s`` of the sequence is stored at::

    row     = W div LANES
    col     = W mod LANES
    lane    = (col + row) mod LANES
    address = row

Within one row the lane is a rotation of the column, so every lane gets exactly
one word of every row and no two words share a lane and address. The rotation
also spreads the words of one release beat over several lanes. At 8 lanes a
bank is two macros deep and address bit 8 picks the macro.

Lane operations
~~~~~~~~~~~~~~~

For every word of a row the lane takes one of three actions from the hypothesis
table. ADD (live with at least one repetition combined, not pruned) reads bank
``sel`` in the lane-input cycle and writes the new sums to bank ``!sel``. LOAD
(live with no repetition combined yet) writes the sign-extended LLRs to bank
``!sel`` without a read. IDLE (pruned, closed, never opened or padding) leaves
both macros alone with ``ce_in`` low. The macro has no write mask, so a word is
always written whole, which is safe because the word has one owner. The select
flops of all lanes toggle together when the pass's decisions are taken.

Gather and scheduler
~~~~~~~~~~~~~~~~~~~~

The rules below fix the pass timing exactly. The reference model simulates them
cycle by cycle.

* Beat ``b`` of occasion ``o`` lies in symbol ``s = b div W`` at offset
  ``i = b mod W``, where ``W = 27 rb12`` is the words a symbol. Its buffer
  position is ``p = s S + i`` with the padded stride ``S = W + ((1 - W) mod 4)``,
  and it is stored at macro ``p mod 4``, address ``128 (o mod 2) + p div 4``.
  Because ``S mod 4 = 1``, symbol ``s`` starts on macro ``s mod 4`` relative to
  symbol 0. The ingress writes beats in arrival order. A gather read has
  priority, and the ingress holds its beat for a cycle in which its macro is
  read.
* A phase walks the CCEs with ``k(e) > 0`` in ascending order. The words of a
  CCE are the words of each needed segment in ascending symbol order (phase A
  symbols 0 to ``dur``-2, phase B every symbol), each segment in ascending
  address. The window is empty at the start of each phase.
* One CCE is loaded at a time, into a free window slot, in list order. Each
  cycle the gather issues up to four reads of the CCE's next words in order,
  stopping before the first word whose macro is already read in that cycle.
  Reads of the next CCE start no earlier than the cycle after the previous
  CCE's last read.
* Rows issued ``G_LAT`` or more cycles after a CCE's last read may use it. A
  slot is free in the cycle after the last row that uses its CCE was issued.
* The scheduler issues at most one row a cycle, in order, and only when every
  CCE that the row's valid groups use may be used.
* Phase A starts when every beat of symbols 0 to ``dur``-2 is in the buffer and
  the previous pass has ended. With a one-symbol CORESET phase A is empty and
  the pass starts when the occasion's first beat has been written. Phase B's
  gather starts at the later of ``L_B0`` cycles after the last beat is
  accepted and the cycle after phase A's last row.
* ``dec_pass_done`` is high at the pins ``D_END`` cycles after phase B's last
  row is issued, or ``D_EMPTY`` cycles after the last beat for a configuration
  without rows (no candidate enabled).

A pass is active from its start to its decision cycle.

Hypothesis table
~~~~~~~~~~~~~~~~

Entry (slot, candidate) is fixed by construction and never searched for. The
rules for opening, threshold, pruning and deadlines are given in the interface
specification, section Hypotheses and decisions. The prune flag of an entry
changes only after a decision. The threshold that the next decision applies is
copied in the cycle after the decision and compared with the finished metric in
the cycle after that, and the flag then holds for the whole next pass. From the
flag registers to the ``ce_in`` of every accumulator macro is one cycle: the
broadcast of the 64 flags, the lane's select and the enable. This path is a
designed critical path and is never made multicycle, so a pruned hypothesis
never reaches its next repetition's read. A metric is at most 16 x 108 x 128 =
221,184, so 18 bits suffice, and a threshold fits 20 bits.

Release
~~~~~~~

The release reads the bank that ``sel`` names after the decision's toggle,
captured at the decision, because the final sums of a pass are in the bank it
wrote. It issues reads only while no pass is active, so it never takes a macro
cycle from a pass and never meets a bank that the lanes are writing. It also
reads in the decision cycle and the next, before the next pass can start, so a
pass that follows at once does not delay the first beat. Each cycle
it reads up to four of the candidate's next words in stream order, at most one
a lane, stopping at the first lane that repeats, while its packing buffer has
room. There is no first-beat prefetch. The released sums stay in their bank
until the second pass after the decision writes it, which bounds how long a
release may stay open (interface specification, section Conflicts and
ordering).


Sizes
-----

Reference search space
~~~~~~~~~~~~~~~~~~~~~~

The reference CORESET has 3 symbols by 48 PRBs (``dur`` 3, ``rb12`` 4), bundles
of six REGs and interleaver size 2, so it has 24 CCEs and 324 beats an
occasion. Each repetition start has 16 candidates at aggregation levels 1, 2, 4,
8 and 16 (2, 6, 5, 2 and 1 candidates). Their first CCEs are 17 and 5 at AL1
(candidates 0 and 1), 6, 10, 14, 18, 22 and 2 at AL2 (2 to 7), 16, 20, 0, 4
and 8 at AL4 (8 to 12), 16 and 0 at AL8 (13 and 14), and 0 at AL16 (15).
That gives ``K`` = 66 blocks a start. With four starts the pass combines
264 blocks, or 28,512 values, stored in 3,696 lane words a bank.

Storage
~~~~~~~

The rows of a pass are::

    RA = ceil(n_A * K / GPR)
    RB = ceil(n_B * K / GPR)

and must fit one bank, 256 rows (512 at 8 lanes). For the reference at 16 lanes
``RA`` = 132 and ``RB`` = 99, 231 rows, which leaves 25 rows. Whole-word groups
cost 8 rows against dealing half-words, which would need 223. The largest
``K`` that fits is:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ``LANES``
     - ``dur`` 1
     - ``dur`` 2
     - ``dur`` 3
   * - 8
     - 73 (511 rows)
     - 73 (512)
     - 73 (511)
   * - 16
     - 73 (256)
     - 72 (252)
     - 73 (256)
   * - 20
     - 91 (255)
     - 91 (255)
     - 91 (256)

A two-symbol CORESET loses one block at 16 lanes because both phases round up
(73 blocks need 92 + 165 = 257 rows). The software limit in the interface
specification is therefore 72 at 16 lanes. The hypothesis table needs no margin
of its own, since its 64 entries are the four slots of 16 candidates.

CORESET buffer
~~~~~~~~~~~~~~

The largest CORESET (36 CCEs, three symbols of 162 words) has 486 beats an
occasion. With the stride padded to 165 its positions run from 0 to 491, so it
takes 123 addresses a macro, within the 128 of each occasion's half. Each
occasion keeps to its own half, so the two occasions never share an address.
The padding is at most three words a symbol, and a CCE's segment lies inside one
symbol, so no segment spans a padded gap.

Throughput
~~~~~~~~~~

Combine cycles (defined in the interface specification, section Throughput at
the ports) equal ``L_B0`` plus the span of phase B's row issue plus ``D_END``.

* Phase B of the reference has 99 rows.
* The gather reads 15 words a CCE in phase B, five from each symbol's segment.
  Symbol ``s`` starts on macro ``s mod 4``, so the three segments of a CCE start
  on consecutive macros and its words fall 4, 4, 4 and 3 on the four macros.
  Each CCE takes four gather cycles (4, 4, 4 and 3 reads), 96 for the 24 CCEs.
* The window of two CCEs then sets the pace. A CCE holds its slot for its four
  read cycles, ``G_LAT`` and its rows (about ``1.5 k(e)``), and the CCE after
  the next one waits for that slot. In the reference at 16 lanes the model
  issues the 99 rows from cycle 6 to cycle 148 of phase B, so the combine count
  is 3 + 148 + 18 = 169 at the equalizer's symbol rate, where phase A has ended
  before the last beat. At 20 lanes 80 rows take 151 cycles (171).
* With the last symbol's beats back to back, phase A (132 rows) may still be
  running when the last beat arrives, and phase B then starts after it. During
  phase A the gather's reads take the buffer macros from the ingress, which
  holds beats and slows the last symbol. In the reference at 16 lanes the
  holds keep ``eq_ready`` low for 56 cycles, the 108 beats take 164 cycles and
  phase A ends 18 cycles before the last beat, so the count stays 169. The
  model leaves the holds out and gives an upper bound, 205 at 16 lanes and 202
  at 20.

The goal holds at every input timing that the interface allows. The model's
self-test fails when either timing exceeds 230 at 16 or 20 lanes. The workload
run sends the last symbol back to back and measures the figure that the goal
bounds.

Pipeline constants
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Name
     - Meaning (core cycles)
     - Value
   * - ``G_LAT``
     - last buffer read of a CCE to the first row that may use it
     - 3
   * - ``L_B0``
     - last beat accepted at the pins to phase B's gather start
     - 3
   * - ``D_END``
     - issue of phase B's last row to ``dec_pass_done`` at the pins
     - 18
   * - ``D_EMPTY``
     - last beat accepted to ``dec_pass_done`` for a pass without rows
     - 21
   * - ``L_REL``
     - ``dec_pass_done`` at the pins to the first ``dec_valid`` of a release,
       with no other release in flight and ``dec_ready`` high
     - 6

The values are those of the RTL that the testbench ran at the commit named in
the README. The reference model and the test cases take them from one place in
the model, so a change in the RTL is followed by regenerating the cases. With
them the model gives 169 combine cycles for the reference search space at 16
lanes at the equalizer's symbol rate.


Timing budgets at SS
--------------------

.. list-table::
   :header-rows: 1
   :widths: 42 20 38

   * - Path
     - Budget
     - Basis
   * - clock period less setup uncertainty
     - 658 ps
     - 678 - 20, with about 5% of each path taken by OCV
   * - SRAM clock to output
     - 240 ps
     - 218 ps typical view, derated 10%, captured by a flop within 10 um of
       the pins
   * - SRAM setup
     - 55 ps
     - 50 ps, derated 10%
   * - equalizer pin to first flop
     - about 320 ps
     - 678 - 305 - 20, less setup and OCV
   * - through-bus pin to stage 1, stage 2 to pin
     - about 260 ps each
     - 678 - 373 - 20, less setup or clock to output, and OCV
   * - decoder output flop to pin
     - about 330 ps
     - 678 - 271 - 20, less clock to output and OCV
   * - ``dec_ready`` pin to the output skid buffer enables
     - about 350 ps
     - 678 - 271 - 20, less setup and OCV, logic at the east edge
   * - prune flag to macro read enable
     - one cycle
     - table flag registers to the farthest macro, about 230 um

SRAM figures rest on the abstract, typical-only macro model and are estimates.
Long paths are cut in the RTL while that is cheap. No pipeline stage crosses the
die without a register, and the crossbar spine and the release bus each carry
one register stage in the middle.


Floorplan
---------

The macro is 16.72 um wide and 42 um tall. Its pins are on M4 along one long
side (west in R0): read data at the bottom, write data in the middle, and
address, enables and clock at the top. Its obstructions end at M4.

* The 32 accumulator macros stand in two bands, one along the north edge of the
  core and one along the south edge. A lane's two banks face each other, pins
  inward, with a channel of 8 to 11 um between them for the lane logic and hold
  buffers. Neighboring lanes stand back to back with no gap.
* The south band uses MY and R0 and the north band R180 and MX, so the address,
  enable and clock pins face the middle region in both bands and the prune path
  does not cross a macro.
* The four buffer macros stand as two facing pairs at the west end of the middle
  region, next to the equalizer pins.
* The data flow runs west to east through the middle region, with the gather
  and scheduler at the west, the hypothesis table near the center (shortest
  one-cycle path to the farthest macro) and the release unit at the east next
  to the decoder pins. The crossbar spine and the release bus run east-west
  along it. The units are left to timing-driven placement, because placement
  regions for them act as fences and legalization failed (runs/, *Unit guides
  in the middle region*). Only the two through-bus strips are fenced.
* The through-bus pins stand at the same x on the north and south edges, in bit
  order, only over macro x-ranges of the bands, never over a lane channel, and
  within the middle 60% of the width. Its wires cross the bands on M5 and M7
  over the macros. Stage 1 sits in a strip at the top of the middle region and
  stage 2 in a strip at its bottom. Each bit's port buffer, and the inverter
  behind its stage 2 flop, stand in the same strip under the pin, because left
  to placement they sit at the ends of the lane channels and draw the bus
  wire down the channels (runs/, *Layout checks of the design review*).
* Macros keep a halo for taps and for the pin-side channel, and their pins are
  reached on M4 from the channel.

A lane is 33.44 um of macros plus its channel, 41.44 to 44.44 um, so eight
lanes a band need 331.5 to 355.5 um. Eight lanes stand in a band only if that
leaves at least 10 um at each end, which needs a core at least 351.5 um wide.
Otherwise each band holds seven lanes and the two remaining lanes stand in the
middle region next to the buffer macros. The arrangement for 8 and 20 lanes is
checked at trial placement before any such choice.

The two bands take 84 um of the core height and the rest, about 100 um less
halos, is the middle region for the 42 um buffer pairs, the logic and the two
stage strips. The 257 through-bus pins of one edge need a pitch well under
1 um over the macro x-ranges of the middle 60%, which M5 and M7 give easily.

Power grid
~~~~~~~~~~

The standard-cell rails are on M1 and M2, straps over the rows on M5 and M6,
and the top grid on M8 and M9. Signals use M1 to M7 only. Macros join the grid
through their M4 pins by M5 straps over their whole height. The static IR-drop
limit is 2% a rail (12.6 mV at 0.63 V). Sign-off adds the configured 3 mW to
each macro's Liberty power, which is about 4 mW at full clock (1.345 pJ an edge
in the typical-only model, an estimate). The grid is therefore sized for about
7 mW, or 11 mA, a macro. The 1.5 mW figure for the buffer macros is covered by
the 3 mW, because sign-off takes one figure per macro name.

Outline
~~~~~~~

The outline is a 2:1 rectangle, long side east-west, fixed at RTL freeze from
56% utilization (cells and macros over the core). The 36 macros take 25,281 um2
at their LEF footprint. The plan assumed 82,000 cells of 0.11 to 0.15 um2, a
core of about 350 by 175 um to 366 by 183 um, where the narrow end would need
the seven-lane bands.

The first synthesis at 16 lanes gives about 91,000 cells before scan (runs/,
*Lane count from the first synthesis*). The first placement sizes the core from
the netlist after the scan swap, about 13,900 um2 of cells, and gets a core of
373.90 by 187.38 um (runs/, *First placement at full size*). At that width both
bands hold eight lanes, with the channels widened to 10.80 um so that each band
end is 10.00 um. The middle region is then 101.2 um tall between the band
halos, and the through-bus pins stand 0.573 um apart over x = 85.2 to 293.0 um.
The floorplan script derives these from the netlist's area at every run. After
the back end was pipelined (runs/, *Scan stitching, clock tree and routing to
GDS*) the cells take 17,185 um2 and the core is 389.45 by 194.94 um at 55.9%,
still eight lanes a band, with 11.00 um channels and 16.96 um band ends.

The RTL was frozen at commit ``ef8adee``, and the outline with it. At that
netlist the cells after the scan swap take 17,184.5 um2 and the macros
25,280.6 um2, so 56% gives a core of 75,831 um2. Rounded up to whole pairs of
sites and rows it is fixed as follows (``core_fixed_size`` in the flow
settings):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Box
     - Width x height (um)
     - Area (um2)
   * - Core
     - 389.448 x 194.940
     - 75,919
   * - Die (2.16 um margin)
     - 393.768 x 199.260
     - 78,462

The starting utilization is 55.9%. Later RTL changes need a reason from a
report, a review or a failing test, and they keep this outline.

The freeze moved to commit ``c4f368f``. Its one change pads the CORESET
buffer's stride between symbols (section Gather and scheduler). With the first
freeze a CCE's phase B words put six reads on one buffer macro, phase B was
bound by the gather, and the model estimated 254 combine cycles with the last
symbol back to back, over the goal of 230. That estimate leaves out the
ingress holds. Measured afterwards with the holds, the first freeze's RTL gave
212 with the last symbol back to back, so it met the goal at that timing, and
the change gives margin: 169 against 212. The outline stays as fixed above. The new netlist has 107,262
synthesized cells against 107,695, and its placement reads 57.6% utilization
with the repair of placement, as the first freeze's did.

Planned size
~~~~~~~~~~~~

The plan is 82,000 cells at 16 lanes, and sign-off's size check fails above
1.5 times the plan (123,000 synthesized cells). The design has 107,226
synthesized cells in the base (1.31 times the plan) and 131,944 placed cells
with the 1,313 spares; Rev B has 107,383, Rev C 107,813 and Rev D 107,480
synthesized cells, each 1.31 times the plan (runs/, *Scan enable timed in
mode shift*). The causes,
from the runs in runs/:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - Cells
     - Change
   * - first synthesis at 16 lanes (*Lane count from the first synthesis*)
     - 90,872
     -
   * - back end pipelined for the 678 ps clock (*Back-end pipelining*)
     - 107,695
     - +16,823
   * - freeze at ``c4f368f`` (padded buffer stride)
     - 107,262
     - -433
   * - scan swap (each flop becomes its scan twin, one for one)
     - 107,262
     - 0
   * - placement and routing repair buffers, clock tree, hold buffers (final
       database of ``c4f368f``, taps and fill left out)
     - 128,545
     - +21,283

The pipelining adds registers and their enables (22,517 registers against
15,942). Scan adds no cells but takes each flop to the larger scan flop, which is
counted in the outline's area. In the final database the repair has added
11,896 buffers (44 of them for slew), the hold repair 9,053 buffers and the
clock tree 984 buffers, and the synthesized logic stands at 106,612 cells after
repair removed or remapped some of it.


Spare cells
-----------

The base layout carries a pool of spare cells, so that a change after the base
layers are made can be built from metal alone. The pool is placed by its own
step (``flow/spares.tcl``) after the power grid and before global placement, as
fixed clusters on free sites, so placement, legalization and every later stage
leave them where they are. Every spare instance is named
``spare_<cluster>_<cell>`` and is found by the pattern ``spare_*``.

The pool holds 72 clusters with 1,313 cells: 1,080 gates, 89 scan flops (72
on ``clk`` and 17 on ``ring_clk``) and 144 tie cells. A cluster holds 15 gates,
one or two scan flops and two tie cells:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cells
     - Count
     - Use
   * - AND2x2, OR2x2, NAND2x1, NOR2x1
     - 2, 1, 1, 1
     - enables, gating and the cuts of a rectified net
   * - XOR2x2, XNOR2x2
     - 1, 1
     - compares and counters
   * - AOI21x1, OAI21x1, AO21x1, OA21x2, AO22x1
     - 1 each
     - muxes, load and clear terms of a register
   * - INVx1, BUFx4f
     - 2, 1
     - polarity, and repair of a long new net
   * - SDFHx1 on ``clk``
     - 1
     - a new core register
   * - SDFHx1 on ``ring_clk``
     - 1, in the ring area
     - a new ring register
   * - TIELOx1
     - 2
     - hold every spare input low

We sized the mix from Rev B, the one functional change made so far
(runs/, *Rev B ECO on the routed base*). It took 114 gates and four flops:
AND2 and OR2 cuts with inverters and exclusive ORs for most of it, about 30
complex gates that map onto two or three of the pool's kinds, and 29 buffers.
Its logic spread over the lanes' control ends, the hypothesis table and the
release unit. All spares are LVT, the fastest flavour that synthesis and repair
use, because a metal-only change cannot swap a cell's threshold afterwards.

Clusters stand on a grid of 36 by 24 um over the middle region (11 columns
and 5 rows, 52 of them kept), where the ingress, scheduler, crossbar,
hypothesis table and release unit are placed. Each of the 16 lane channels
has one 11 um from its control end, past the ECO room of Rev B, and each of
the four band ends has one. A grid point that falls on a macro or a
through-bus strip is dropped, and so is a cluster whose cells do not all fit
on free sites within 5 um of its point. The step reports the reach of the
pool on sample points of every eighth row: every point has at least 15 spare
gates within 45 um (Manhattan distance), and a spare flop within 38.8 um. The
fewest stand at the core's south-west corner, and the middle region has
several clusters within that distance. The figure counts gates of every
function before any ECO, so a change finds fewer of the function it needs,
and Rev B took 57 of them. Clusters whose point lies in the west 52% of the
core and its upper 45% hold the second flop on ``ring_clk``: 12 in the middle
region, where the ring node and the configuration crossing are placed, four in
the channels of lanes 8 to 11 and one at the north-west band end.

The pins of the spares in the base:

* every gate input and every flop's data input is tied low by one of the
  cluster's two tie cells, and gate outputs are open,
* each flop's clock is on its domain's tree like any other flop of that
  domain, and its scan enable is ``scan_en``,
* each flop is on a scan chain, stitched by location with the other flops,
  so a flop that an ECO takes stays scanned. Its data input being tied, it
  captures 0 in functional mode,
* SDFH has no reset pin, so a new register that needs a reset takes it as a
  synchronous clear through a spare gate, as the base's registers do.

Gates and ties are kept from repair and buffer removal. The flops are not,
because the tree builder must be free to connect them.

Every spare flop hangs on the root of its domain's tree, with no clock gate.
A metal-only change can therefore build only registers that synthesis clocks
from ``clk`` or ``ring_clk`` directly. Two of Rev B's four flops sit behind the
coarse clock gate of the hypothesis table, so a change like Rev B would need
their enable as a hold term in logic, or a base-layer ECO for those flops.


Lane count
----------

``LANES`` may be 8, 16 or 20, and 16 is the plan.

* 16 lanes use two macros a lane, 32 in the store and 36 in all.
* 8 lanes use four macros a lane (each bank two macros deep, 512 rows). The
  reference then has 198 phase B rows and 264 phase A rows. The RTL gives
  228 combine cycles at the equalizer's rate, 366 for one occasion after an
  idle block with the last symbol back to back, because phase A then runs far
  past the last beat, and 522 with occasions back to back, because a pass
  starts its phase A only once the previous pass has decided and the 462 rows
  of both phases outlast the 324 beats of an occasion (runs/, *Lane count
  from the first synthesis*, section Combine counts at 8 lanes).
  The model's self-test lists 8 lanes back to back as a miss, so 8 lanes do
  not meet the goal.
* 20 lanes use two macros a lane, 40 in the store and 44 in all. The gain is
  in storage (``K`` up to 91), since the reference gives 171 combine cycles at
  the equalizer's rate against 169 at 16 lanes.
* 17 to 19 are not supported. The sequence is dealt in groups of four start
  slots, so a row must hold whole groups and ``LANES`` must be a multiple of
  four. Other multiples of four below 16 are ruled out because 32 macros do not
  divide evenly into two banks a lane.

The first synthesis kept 16 lanes, the count nearest the planned cell count
(runs/, *Lane count from the first synthesis*). After the back end was
pipelined for the clock, 16 lanes synthesize to about 108,000 cells, and 8 lanes
would come nearer the plan's 82,000. We keep 16 because 8 lanes miss the
combine goal with the last symbol back to back (see the list above).


Verification
------------

The reference model (``model/``) computes the expected decoder stream, the
status counters and the combine cycle count of every case, and checks the
storage rules of the design review on each pass: one word for every lane in
every row, at most one read and one write of a lane word in a pass, and the
buffer reads per cycle. ``model/gen_cases.py`` writes the cases under
``tests/cases/``. The self-checking testbench plays them and scoreboards every
beat. Every pass of a measured configuration is held to the limit of 230, and
each commit carries its configuration's exact count, which is compared with
the RTL's for the occasions whose last beat carries the exact mark. These pause before that beat, so that phase A has
ended. Its runs, by the names used in the review table:

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Name
     - Plusargs
     - What it covers
   * - workload
     - ``+case=workload +test=play``
     - reference search space, four staggered starts. The even occasions
       are offered back to back and held to the limit, the odd ones carry the
       exact mark. Prints ``FIGURE combine_cycles`` (the largest count
       measured) and ``FIGURE release_latency``, activity for power
   * - random_flow
     - ``+case=workload +test=play +eq_rate=50 +dec_rate=50 +seed=2``
     - random ``eq_valid`` and ``dec_ready`` on the workload case, marked
       occasions compared exactly and the others held to the limit
   * - pruning
     - ``+case=pruning +test=play``
     - hypotheses pruned at their second to fourth repetition, thresholds on
       the metric boundary
   * - al1
     - ``+case=al1 +test=play +eq_rate=80 +dec_rate=60 +seed=3``
     - AL1 and AL2 candidates on a two-symbol CORESET, saturating sums
   * - reconfig
     - ``+case=reconfig +test=play``
     - reconfiguration over the ring, back-to-back occasions, a release
       interrupted by the next pass. Three more configurations are loaded.
       Sixteen candidates on 32 CCEs let the release's read issue catch up
       with the word locator at three words. Thirteen AL4 candidates on a
       one-group three-symbol CORESET are offered back to back, so phase A
       runs past the last beat; the run prints a NOTE for each such pass and
       fails without one. The largest CORESET (36 CCEs, ``K`` = 72) is played
       in both buffer halves with exact counts. Prints ``FIGURE
       combine_cycles`` (199)
   * - hold1
     - ``+case=hold1 +test=play +cuts=0``
     - ``dec_ready`` low across one occasion, last-symbol beats back to back
   * - hold2
     - ``+case=hold2 +test=play +cuts=1``
     - ``dec_ready`` low across two occasions, the cut release, every status
       counter read after it (RELEASED counts a cut candidate whose last beat
       was read before the cut)
   * - core_reset
     - ``+case=reset +test=core_reset``
     - core reset alone in mid-traffic and while the clock gates are closed,
       an access in the first cycle after it
   * - ring_reset
     - ``+case=reset +test=ring_reset``
     - ring reset alone in mid-traffic, an abandoned frame, an access in the
       first cycle after it
   * - reset_min
     - ``+case=reset +test=min_reset +seed=5``
     - both resets at their minimum length, together and alone, from a random
       start
   * - reset_sweep
     - ``+case=reset +alt=reconfig +test=sweep``
     - minimum-length resets in every cycle of a commit between the clocks
   * - commit_live
     - ``+case=commit_live +test=play``
     - commits requested early in an occasion, in the last symbol, while a
       release streams, with an occasion half buffered, and in mid-occasion on
       a one-symbol configuration, each with live hypotheses; no start while
       pending, acknowledge only after the load


Rev B change
------------

In Rev B the reserved sideband bit (``eq_data[63]``) of an occasion's first beat
marks that occasion as erased. The flag is taken from the first beat because
phase A starts before the last symbol has arrived. It is kept with the occasion
in the buffer. In the pass of an erased occasion:

* every lane skips its accumulator writes,
* the select flops hold, so bank ``sel`` still holds the last good sums,
* metrics and repetition counters hold,
* the deadline counter still advances, so the repetition counts toward the
  release deadline.

A hypothesis whose repetitions were all erased reaches its deadline with no
sums of its own. It is closed without a release and counted with the pruned
hypotheses. The release reads the bank that ``sel`` names after the decision.
Its own copy of the lanes' select holds in an erased pass as the lanes' does,
so a release decided in that pass reads the held bank.

The ingress keeps the flag of each buffer half beside its slot index, and the
scheduler copies the flag of the pass at its start (``pass_erased``). An erased
pass runs its whole sequence (gather, rows, lane reads, ``dec_pass_done``) at
the base times, so combine cycles and ``L_REL`` do not change. Only the lanes'
writes and magnitudes are suppressed, which keeps the erasure off the one-cycle
prune path.

After an erased pass no metric compare is made, so the prune flags hold. Each
entry that stays live had its flag clear, and a flag that is set belongs to an
entry that the erased pass has already closed and counted. The table therefore
skips the prune count of the next pass, and a flop (``prune_held``) notes that
the flags were not renewed. Clearing every flag instead would take a gate in
each of the 64 entries, because the base maps each entry's clear on its own.

The table announces a release before the decision, with the repetition count
that the decision reaches if it combines. When the deciding pass is erased, the
release unit takes one repetition less, and drops a release that is then left
with none. The table counts the entries of such a void release with the pruned
hypotheses, a quarter of the announced mask a cycle.

A core reset clears ``pass_erased`` and ``prune_held``. The flags of the buffer
halves are not reset, like the slot index, and the first beat of every occasion
writes its half's flag before that half's pass can start.

The plan put the change at about 60 gates and three flops, in each lane's
write-enable and select cone next to the macro pins. It takes four flops: the
two buffer-half flags, ``pass_erased`` and ``prune_held``. In the base revision
the lanes' cone is small and flat, and placement leaves room beside it, with
spare fan-out on the lane clock gates. Macros and the clock tree are frozen. The ECO may add up to 150 cells and
move up to 400, and its new flops join existing clock-gate leaves and scan
chains. It is applied as a script on the routed base database, proved
equivalent to the changed RTL and signed off to the same targets.

The Rev B testbench (``eco/revb.patch``) replaces six of the twelve runs by
erasure runs that play the base case with erased occasions added, so every
base check still runs. Bit 63 is set at random on the other beats of these
runs, to show that it is ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Run
     - Replaces
     - What it covers
   * - erasure
     - random_flow
     - one erased occasion in mid-traffic
   * - erasure_pruning
     - pruning
     - erasures while entries are being pruned
   * - erasure_void
     - reconfig
     - every repetition of a start erased, a one-symbol CORESET, a preceding
       configuration with no candidates
   * - erasure_last
     - hold1
     - the first and the last repetition of a start erased, the release from
       the held bank at full rate
   * - erasure_reset
     - core_reset
     - a core reset during an erased pass, then while idle
   * - erasure_commit
     - commit_live
     - erasures while a commit is pending, the only repetition of an R = 1
       start erased


Rev C change
------------

Rev C adds an enable for the erasure flag. CTRL bit 1 (the erasure enable)
gates the flag where the ingress takes it from an occasion's first beat. With
the committed enable 0 the block behaves at its ports as the base revision,
and with it 1 as Rev B.

The RTL change is in three files:

* ``scmb_pkg``: ``cfg_t`` gains ``erasure_enable`` as its first field, at the
  MSB end, so every older field keeps its bit index and every register keeps
  its synthesized name. The record grows from 265 to 266 bits.
* ``scmb_ring_node``: a CTRL write loads bit 1 under the condition of bit 0
  (``config_write`` and address CTRL), ``config_clear`` clears it with the
  other registers, and a CTRL read returns it in bit 1.
* ``scmb_ingress``: the flag of a buffer half takes ``eq_data[63]`` of the
  first beat AND the committed enable, from the pin register as before.

``scmb_config_cdc`` is unchanged. Its shadow load copies the whole record, so
the commit loads the new bit and a core reset clears it. The bit crosses with
the rest of the configuration. It is locked while the commit handshake is busy
and cleared by a ring reset only two ring edges after the request drops, so it
needs no synchronizer of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Cells
   * - ring register (``u_ring_node.config_q[265]``)
     - one flop on ``ring_clk``, with its load and clear, sharing the CTRL
       write decode of bit 0
   * - core copy (``u_config_cdc.cfg[265]``)
     - one flop on the free-running ``clk``, with its load and reset
   * - read-back
     - bit 1 of the CTRL read select
   * - flag gate
     - one AND on bit 63 ahead of the two ``erased`` flops

Synthesis of Rev B and Rev C differs by exactly these two registers (22,548
against 22,550), and every Rev B register keeps its name. The cell count moves
from 107,419 to 107,849 with the optimizer's choices in unchanged logic, as it
did for Rev B, so it does not measure the change.

We keep the change this small for these reasons:

* The gate sits where the flag is taken, so the two ``erased`` flops,
  ``pass_erased``, ``prune_held`` and every Rev B cone behind them stay as they
  are. With the enable 0 every flag is 0, and Rev B's logic with no erased
  occasion is the base's at the ports.
* Gating later, at ``pass_erased`` or at each of Rev B's uses of it, would
  take a gate for each use and reach the lanes' write enables beside the
  one-cycle prune path.
* The enable adds no crossing, synchronizer or reset. Taking it with the flag
  and not at the pass start is safe because a load waits for an empty buffer,
  so the enable never changes between an occasion's first beat and its pass.

A load does not clear ``pass_erased``, ``prune_held`` or the prune flags of
closed entries. After a configuration whose last pass was erased, the first
pass after the load therefore skips its prune count. That count is zero in any
case, because every entry live in that pass was opened by it and a fresh entry
never prunes. The other values are read only within a pass, which reloads
``pass_erased`` at its start. A commit from enable 1 to enable 0 thus gives the
base's behaviour from the first occasion after the load.

Rev C is built as a metal-only ECO on Rev B's final database from the base's
spare cells (section *Spare cells*). No cell is added or moved, and the two
flops and the gates are spare cells joined by new wiring. The ring register
must be a spare flop on ``ring_clk`` in chain 7 and the core copy one on the
free-running ``clk`` in a core chain. The path between them has the crossing's
maximum delay of one core period.

The ECO uses 23 spares (runs/, *Scan enable timed in mode shift*): two flops
(``spare_34_ff_ring`` and ``spare_35_ff_clk``), four gates for
the two registers' load and clear terms, one OR2 for the flag, and 16 gates for
the read-back. The netlist of the read select changes with synthesis's
mapping, and the ECO copies the read-back cone of ``ring_out_data[1]`` down to
nets of proved equal function, instead of one gate ORed into the old cone. The
old driver of that input is left without a reader, since no cell may be
removed.


Rev D change
------------

Rev D mends the erratum of the enabling load on top of Rev C. In the base,
Rev B and Rev C, a block that is disabled (after a core reset, or after a
commit with CTRL enable 0) is still ready in the cycle after a load that
enables it, and a first beat taken there leaves every later occasion boundary
one beat late.

The cause is the one-cycle gap between the load decision and its pulse. The
configuration crossing decides the load in cycle L and copies the shadow on
that edge, so the new configuration is in force from L + 1. Its registered
pulse ``cfg_load`` is high in L + 1, and it clears the ingress's beat count,
write sequence and half state at the end of that cycle. The ingress's ready
register was computed in L from ``cfg_load``, which is still low then, and a
disabled block has room, so ``eq_ready`` is high in L + 1. A beat taken there
counts as kept under the new configuration and is written as word 0, but the
pulse then restarts the acceptance count, so the next beat is taken as the
first again. From then on the acceptance side is one beat behind the write
sequence. Its occasion ends, slot index and hold of the next first beat all
come one beat late.

The fix is made where the ready register misses the load. The crossing gives
its load decision to the ingress as ``cfg_load_next``, and the ready register's
next state takes it as one more term beside ``cfg_load``:

* ``scmb_config_cdc``: the new output ``cfg_load_next`` is the load decision,
  whose registered copy is ``cfg_load``. During a core reset it can be high
  while a request is seen, but no load is taken because the shadow's reset has
  priority, and so does the ready register's.
* ``scmb_ingress``: ``ready_q`` loads 0 in the load cycle, so ``eq_ready`` is
  low in L + 1.
* ``scmb``: the new net between them.

No register is added, and ``eq_ready`` is still the ready register gated by the
synchronized reset, so its output timing is the base's.

The beat offered in L + 1 is refused. It stays offered and is taken once the
layout is rebuilt, as the first beat of the occasion. We chose this over
keeping it as the first beat for these reasons:

* A disabled block takes and drops every beat up to and including L, and the
  equalizer cannot tell L from L + 1 at the ports. A beat kept in L + 1 would
  be told from the dropped ones only by the low stretch that follows it. With
  the beat refused, the first beat taken after ``eq_ready`` falls starts the
  occasion, which the equalizer sees directly.
* Keeping it would need the beat count, the half state and the write sequence
  to start one beat on, which changes the next state of about a dozen flops.
  Refusing it changes one.
* With the block enabled before the load nothing changes. A load needs the
  front end idle, and an enabled front end is idle only with the ready
  register low, so no beat is taken in L. In L + 1 the ready register is low
  as well, because in L the commit is still pending with no hypothesis live,
  which holds the next first beat. An equalizer that keeps the old rule never
  offers a beat in L + 1, so it sees no change either.

The ready register is on the free-running ``clk``, not behind a clock gate, and
the new term is a path inside the core clock from the load decision, which
already drives the shadow's 266 load enables.
