Battambang-SCMB interface
=========================

The block takes equalized LLRs on a 64-bit valid/ready stream from the west,
streams combined candidates to the decoders on the east, is configured over an
8-bit register ring on the west, and carries two stages of the neighbor's
through-bus from north to south. Everything but the ring is synchronous to
``clk``. Every data port is registered next to its pin with no logic between
the pin and the flop. The exceptions are ``dec_ready``, which pops the output
skid buffer directly, ``eq_valid``, which feeds the acceptance logic,
``ring_in_valid`` and ``ring_in_data``, which feed the ring node's logic so
that a byte is forwarded one ``ring_clk`` cycle later, and the outputs that a
reset forces low at once (``eq_ready``, ``dec_valid``, ``dec_pass_done`` and
``ring_out_valid``).


Ports
-----

Budgets are the input or output delay outside the block in mode ``func``, in ps
against ``clk`` unless stated. In mode ``shift`` every port has 2 ns.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 12 7 11 40

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     -
     - core clock, 678.168 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - one period
     - core reset, asserted low
   * - ``eq_valid``
     - in
     - 1
     - ``clk``
     - west
     - 305
     - input beat valid
   * - ``eq_ready``
     - out
     - 1
     - ``clk``
     - west
     - 305
     - input skid buffer has room
   * - ``eq_data``
     - in
     - 64
     - ``clk``
     - west
     - 305
     - eight LLRs and the sideband
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     -
     - ring clock, 61.44 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - one period
     - ring reset, asserted low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - west
     - 8 ns
     - ring byte valid from the previous node
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - west
     - 8 ns
     - ring byte from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - west
     - 8 ns
     - ring byte valid to the next node
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - west
     - 8 ns
     - ring byte to the next node
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - east
     - 271
     - output beat valid
   * - ``dec_ready``
     - in
     - 1
     - ``clk``
     - east
     - 271
     - decoder takes the beat
   * - ``dec_llr``
     - out
     - 96
     - ``clk``
     - east
     - 271
     - sixteen 6-bit LLRs
   * - ``dec_desc``
     - out
     - 32
     - ``clk``
     - east
     - 271
     - candidate descriptor
   * - ``dec_last``
     - out
     - 1
     - ``clk``
     - east
     - 271
     - last beat of a candidate
   * - ``dec_pass_done``
     - out
     - 1
     - ``clk``
     - east
     - 271
     - one-cycle pulse at the end of every pass
   * - ``tb_in_valid``
     - in
     - 1
     - ``clk``
     - north
     - 373
     - through-bus valid
   * - ``tb_in_data``
     - in
     - 256
     - ``clk``
     - north
     - 373
     - through-bus data
   * - ``tb_out_valid``
     - out
     - 1
     - ``clk``
     - south
     - 373
     - through-bus valid, two stages later
   * - ``tb_out_data``
     - out
     - 256
     - ``clk``
     - south
     - 373
     - through-bus data, two stages later
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``ring_clk``
     - west
     - 2 ns in ``shift``
     - scan shift enable, test enable of the clock gates; held low in
       ``func``
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     -
     - bypasses both reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - see text
     - west
     - 339
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - see text
     - west
     - 339
     - chain outputs

Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``ring_clk``. The paths
from the reset pins to their synchronizers and every path between the clock
domains have a maximum delay of one core period.


Input beats
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``eq_data`` bits
     - Field
   * - [6i+5:6i], i = 0 to 7
     - LLR ``i`` of the beat, two's complement, -32 to 31
   * - [51:48]
     - symbol index, carried but not checked
   * - [62:52]
     - slot index
   * - [63]
     - reserved, ignored in the base revision (erasure flag in Rev B, and in
       Rev C while the erasure enable is set)

An occasion is ``dur`` x 27 x ``rb12`` beats. The equalizer sends them in order,
symbol 0 first, and within a symbol from PRB 0 upward with 18 LLRs a PRB, packed
eight to a beat with no gaps. Beat ``w`` of the occasion holds stream LLRs
``8w`` to ``8w+7``. The ingress finds occasion boundaries by counting beats from
the first beat accepted after a configuration load, so a missing or extra beat
shifts every later occasion. The slot index of an occasion is taken from its
first beat.

CORESET geometry
~~~~~~~~~~~~~~~~

A symbol carries ``L_sym`` = 216 x ``rb12`` LLRs. The CORESET has ``N_CCE`` =
2 x ``dur`` x ``rb12`` CCEs, and each CCE is one bundle of six REGs. Bundle ``b``
covers PRBs ``6b/dur`` to ``6b/dur + 6/dur - 1`` in every symbol, and its REG
``j`` (time first) lies in symbol ``j mod dur`` at PRB ``6b/dur + j div dur``.

CCE ``e`` maps to bundle ``f(e)``. Without interleaving ``f(e) = e``. With
interleaver size ``S`` (2, 3 or 6) and ``C = N_CCE / S``::

    f(e) = ((e mod S) * C + e div S + n_shift) mod N_CCE

LLR ``m`` (0 to 107) of CCE ``e`` has ``j = m div 18`` and ``k = m mod 18``, and
lies at stream position::

    (j mod dur) * L_sym + 18 * (6 * f(e) / dur + j div dur) + k


Stream handshakes
-----------------

A beat is transferred on a ``clk`` edge at which valid and ready are both high.

The input has a two-entry skid buffer at the pins. ``eq_ready`` comes from a
register that tracks the buffer's room, and a beat offered while it is high is
taken. The block places no other condition on ``eq_valid`` or ``eq_data``.
``eq_ready`` can fall in any cycle. The cases that hold it low are listed under
Conflicts and ordering.

The output has a two-entry skid buffer at the pins. ``dec_ready`` pops it
directly, so the stream runs at one beat a cycle with no beat lost or repeated.
Once ``dec_valid`` is high, ``dec_valid``, ``dec_llr``, ``dec_desc`` and
``dec_last`` hold until the beat is taken, except in a core reset.


Decoder output
--------------

Soft sums
~~~~~~~~~

Each released LLR is the 8-bit saturating sum of that LLR over the repetitions
combined, in occasion order. The first combined repetition loads the
sign-extended LLR, and each later one adds with saturation to -128 to 127, so
saturation is applied at every step.

Beats
~~~~~

A release streams its candidates in ascending candidate order. For each
candidate the LLR stream is CCE ``first`` to ``first + AL - 1``, each with its
108 LLRs in CCE order (LLR ``m`` as above). Each sum is requantized as::

    out = sat6(sum >>> rq_shift)

with an arithmetic shift (rounding toward minus infinity) and saturation to -32
to 31. Stream LLR ``n`` is in beat ``n div 16`` at ``dec_llr[6i+5:6i]`` with
``i = n mod 16``. The last beat is padded with zeros and carries
``dec_last``.

.. list-table::
   :header-rows: 1

   * - Aggregation level
     - 1
     - 2
     - 4
     - 8
     - 16
   * - Beats
     - 7
     - 14
     - 27
     - 54
     - 108

Descriptor
~~~~~~~~~~

``dec_desc`` is stable for every beat of a candidate except bit 30.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [3:0]
     - candidate
   * - [6:4]
     - aggregation level code
   * - [12:7]
     - first CCE
   * - [14:13]
     - start slot
   * - [18:15]
     - repetitions combined
   * - [29:19]
     - slot index of the last combined occasion
   * - [30]
     - set only on the flagged last beat of a cut release
   * - [31]
     - 0

Pass done
~~~~~~~~~

``dec_pass_done`` is high for exactly one cycle per pass, also when nothing is
released, and has no handshake.


Throughput at the ports
-----------------------

Combine cycles are the cycles from the acceptance of an occasion's last beat to
``dec_pass_done`` high at the pins. For the reference search space they must
be at most 230 at every input timing, with the beats back to back or with gaps.
Where phase A has ended before the last beat, the specification's pipeline
constants give the exact count (the specification, section Throughput). The
count runs from the clock edge that accepts the last beat to the edge at which
``dec_pass_done`` is high.

Release latency (``L_REL``) is the cycles from ``dec_pass_done`` high at the
pins to the first ``dec_valid`` of that release, with no other release in
flight and ``dec_ready`` high. It must be at most 7. The exact values of both
come from the specification's pipeline constants.


Hypotheses and decisions
------------------------

Occasions are numbered from 0 after each configuration load, and each has
exactly one pass, in order. Occasion ``n`` opens a repetition start when ``n mod
P = 0`` and no commit is pending at its pass start, which comes once
every symbol but the last has arrived (the first beat for a one-symbol CORESET).
The start uses slot ``(n div P) mod 4``. For
every enabled candidate ``c`` it opens entry (slot, ``c``) with ``live`` = 1 and
``reps`` (repetitions combined), ``dl`` (occasions toward the deadline),
``metric`` and ``metric_acc`` all 0. Entries of disabled candidates stay
closed.

In each pass every word of a live entry is combined. It is loaded when ``reps``
= 0 and added when ``reps`` >= 1, unless the entry is pruned::

    thr(h)   = thr_step[AL code of h] * reps(h)
    prune(h) = live(h) and reps(h) >= 1 and metric(h) < thr(h)

A pruned entry's words are left alone for the whole pass. ``metric_acc`` of an
entry gains the magnitude of every word loaded or added, which is the sum of
the magnitudes of its eight new sums (``|-128|`` = 128, pad LLRs give 0).

In the decision cycle at the end of the pass, every live entry is updated:

* if ``prune(h)``, the entry closes and PRUNED counts it,
* otherwise ``reps`` and ``dl`` increase by one, ``metric`` takes
  ``metric_acc`` and ``metric_acc`` clears, and if ``dl`` = ``R`` the entry
  closes and is released.

At most one slot reaches its deadline in a pass. The released candidates of
that slot form one release.


Configuration ring
------------------

The node forwards every byte from ``ring_in`` to ``ring_out`` one ``ring_clk``
cycle later. A frame is four consecutive valid bytes: hop (B0), command (B1),
register address (B2) and data (B3). A frame starts with the first valid byte
after a cycle with ``ring_in_valid`` low, or with the byte after a complete
frame. A low cycle inside a frame abandons it. Bytes already forwarded stay
forwarded, nothing is written, and the next valid byte starts a new frame.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Byte
     - Handling
   * - B0
     - 0 means the frame is for this node and is forwarded as 0xFF. 0xFF
       (already served) is forwarded as 0xFF. Any other value is forwarded
       less one.
   * - B1
     - 0x01 write, 0x02 read. Other values are forwarded with no action.
   * - B2
     - forwarded unchanged
   * - B3
     - For a write to this node the register takes B3 if it is writable and
       not locked, and B3 is forwarded unchanged. For a read the node forwards
       the register's value (0 for an unmapped address) in place of B3.

While the ring reset is asserted ``ring_out_valid`` is 0 and incoming bytes are
ignored. Bytes sampled at the first two ``ring_clk`` edges after ``ring_rst_n``
rises are ignored (none with ``test_mode`` high). The first valid byte after
them starts a frame.


Registers
---------

All registers are in the ring domain and are 0 after a ring reset unless
stated. Bits not listed read 0 and ignore writes. Writes to read-only or
unmapped addresses are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 62

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x5C
   * - 0x01
     - CTRL
     - RW
     - [0] enable, [1] erasure enable (Rev C, 0 after a ring reset). In the
       base revision and Rev B bit 1 reads 0 and ignores writes.
   * - 0x02
     - CORESET
     - RW
     - [1:0] ``dur`` (1 to 3), [6:4] ``rb12`` (1 to 6)
   * - 0x03
     - INTERLEAVE
     - RW
     - [0] interleaved, [2:1] size code (0: 2, 1: 3, 2: 6)
   * - 0x04
     - SHIFT
     - RW
     - [5:0] ``n_shift``
   * - 0x05
     - REPETITION
     - RW
     - [3:0] ``R``, [7:4] ``P``
   * - 0x06
     - REQUANT
     - RW
     - [1:0] ``rq_shift``
   * - 0x08 + 2a, 0x09 + 2a
     - THRESHOLD
     - RW
     - ``thr_step`` of AL code ``a`` (0 to 4), low byte at 0x08 + 2a, high
       byte at 0x09 + 2a
   * - 0x20 + 2c
     - CAND low
     - RW
     - candidate ``c`` (0 to 15): [5:0] first CCE, [7] enable
   * - 0x21 + 2c
     - CAND high
     - RW
     - candidate ``c``: [2:0] AL code (AL = 2 to the power of the code)
   * - 0x40
     - COMMIT
     - RW
     - Write [0] = 1 raises the request (ignored while busy). Reads [0]
       request, [1] acknowledge.
   * - 0x41
     - SNAPSHOT
     - RW
     - Write [0] = 1 raises the request (ignored while busy). Reads [0]
       request, [1] acknowledge.
   * - 0x50, 0x51
     - OCCASIONS
     - RO
     - low, high byte
   * - 0x52, 0x53
     - RELEASED
     - RO
     - low, high byte
   * - 0x54, 0x55
     - PRUNED
     - RO
     - low, high byte
   * - 0x56
     - TRUNCATED
     - RO
     - count
   * - 0x57
     - COMMITS
     - RO
     - count

Registers 0x01 to 0x3F are locked while COMMIT reads a request or an
acknowledge, and writes to them are then ignored. The core runs on its shadow
copy, so register writes take effect only through a commit.

Status counters
~~~~~~~~~~~~~~~

The core keeps the counters, and registers 0x50 to 0x57 are ring copies that
only a snapshot refreshes. A core reset clears the counters and a ring reset
clears the copies.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Counter
     - Width
     - Counts
   * - OCCASIONS
     - 16, wraps
     - passes completed
   * - RELEASED
     - 16, wraps
     - candidates whose natural last beat was transferred
   * - PRUNED
     - 16, wraps
     - entries closed by pruning (in Rev B also those closed with every
       repetition erased)
   * - TRUNCATED
     - 8, saturates at 255
     - releases cut short
   * - COMMITS
     - 8, wraps
     - configuration loads

A snapshot copies the counters as they stand at the start of the core cycle in
which it is taken, so an event in that same cycle appears in the next
snapshot.


Commit and snapshot
-------------------

A commit is a four-phase handshake. Writing COMMIT[0] = 1 raises the request.
The core loads its whole shadow configuration from the ring registers in one
cycle once all of these hold:

* the request is seen high and the acknowledge is low,
* the ring reset is not seen asserted and the core is not in reset,
* no hypothesis is live, no pass is pending or active, no release is open, and
  no occasion is partly or wholly in the buffer without its pass.

The load raises the acknowledge, counts in COMMITS and restarts the occasion
numbering at 0. The ring lowers the request when it sees the acknowledge, and
the core lowers the acknowledge when it sees the request fall. COMMIT reads 0
when the handshake is done.

While a commit is pending (request seen, not yet loaded), no repetition start
opens. Passes and releases go on for the live entries. Once no hypothesis is
live, the ingress holds the first beat of a new occasion until the load.

A snapshot uses the same handshake. When the core sees the request it copies
the counters into its snapshot register in one cycle and raises its
acknowledge. When the ring sees the acknowledge it copies the snapshot into
0x50 to 0x57 and lowers its request.


Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - Core reset alone
     - Ring reset alone
   * - ``eq_ready``
     - low from the assertion (gated by the synchronizer output), and for
       three ``clk`` edges after ``rst_n`` rises (one with ``test_mode``
       high)
     - unaffected
   * - ``dec_valid``, ``dec_pass_done``
     - low from the assertion, and the beats in flight are lost
     - unaffected
   * - ``ring_out_valid``
     - unaffected
     - low from the assertion, incoming bytes ignored
   * - ``tb_out_*``
     - unaffected, never reset
     - unaffected
   * - registers
     - kept, COMMIT and SNAPSHOT as in Conflicts and ordering
     - requests drop at the first ring edge, every register returns to its
       reset value from the third
   * - core state
     - cleared, shadow all zero (disabled)
     - kept, the core keeps running on its shadow

Data outputs (``dec_llr``, ``dec_desc``, ``dec_last``, ``ring_out_data``,
``tb_out_data``) are defined only while their valid is high, and may be unknown
in simulation at other times. ``tb_out_valid`` has no reset and is known two
``clk`` edges after ``tb_in_valid`` is. ``scan_out`` is defined in mode
``shift`` only.

With ``test_mode`` high both resets are taken straight from the pins. The
minimum lengths and their derivation are in the specification, section
Resets.

While the shadow is disabled, after a core reset or after a commit with CTRL
enable 0, the ingress accepts beats and drops them. No pass runs and
``dec_pass_done`` stays low.


Configuration limits
--------------------

Software must keep every configuration it commits within these limits. The
block does not check them, and outside them its outputs are undefined.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Limit
   * - CORESET
     - ``dur`` 1 to 3 and ``rb12`` 1 to 6, so ``N_CCE`` <= 36
   * - interleaver
     - size code 0 to 2, ``N_CCE`` divisible by the interleaver size
   * - shift
     - ``n_shift`` < ``N_CCE``
   * - candidates
     - For every enabled candidate, AL code 0 to 4 and first CCE + AL <=
       ``N_CCE``. The fields of a disabled candidate are free.
   * - sum of enabled ALs (``K``)
     - at most 72 at 16 lanes, 73 at 8 lanes, 91 at 20 lanes
   * - repetition
     - ``R`` and ``P`` 1 to 15, ``R`` <= 4 ``P``
   * - enable
     - A commit that enables the block is made while the equalizer is between
       occasions, because the first beat accepted after the load starts an
       occasion. After a core reset the block is disabled until the next
       commit. Erratum of the base, Rev B and Rev C: while the block is
       disabled, ``eq_ready`` is still high in the cycle after an enabling
       load, and a first beat taken in that cycle puts every later occasion
       boundary one beat late. With those revisions the equalizer holds
       ``eq_valid`` low from the commit request until COMMIT reads 0. Rev D
       mends it (see Rev D).

``R`` <= 4 ``P`` makes every start slot close before it is reused 4 ``P``
occasions later.


Conflicts and ordering
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - An ingress write and a gather read on one buffer macro
     - The gather read wins. The ingress keeps the beat and writes it in a
       later cycle, and ``eq_ready`` follows the skid buffer's room. No beat is
       lost or repeated.
   * - A release read and a pass on one lane macro
     - The release issues no read from a pass start to the cycle before its
       decision, and reads again from the decision cycle. A pass is never
       delayed by a release.
   * - A commit during traffic
     - No new start opens while the commit is pending. Live entries keep
       combining and releasing. Once no hypothesis is live, the ingress holds
       the first beat of the next occasion (``eq_ready`` low). The load is
       taken when the block is idle as defined under Commit and snapshot.
       A commit that keeps the block enabled keeps ``dur`` and ``rb12``. To
       change them, commit CTRL enable 0 first, and the new configuration
       once COMMIT reads 0, as an enabling commit (see Configuration limits,
       enable).
   * - The first beat of occasion ``o`` + 2 while pass ``o`` is running
     - The ingress holds it until pass ``o`` has taken its decisions, because
       the buffer holds two occasions.
   * - A release still open when its bank is next written
     - A release is open from its decision until its last word has been read,
       and may stay open through the next pass. When the second pass after its
       decision starts, the release stops reading. Beats already
       read are delivered, and a candidate whose natural last beat is among
       them counts in RELEASED. If, after those, the candidate in progress has
       delivered at least one beat but not its last, one more beat follows
       with all LLRs zero, ``dec_last`` = 1 and ``dec_desc[30]`` = 1. The rest
       of the release is dropped and TRUNCATED counts one.
   * - A second release decided while one is open
     - It is queued and starts after the open one ends or is cut. At most one
       release is queued, because the open one is cut before a third
       decision. ``L_REL`` does not apply to a queued release, and the cut
       rule applies to it from its own decision.
   * - ``dec_ready`` low for a long time
     - The stream holds and the release stops reading when its packing buffer
       is full. Passes go on. If the release is still open at the second pass
       after its decision, it is cut as above.
   * - A configuration load (in cycle L) and beats at the input
     - ``eq_ready`` is low from L + 1 to L + 52 in Rev D, while the layout is
       rebuilt. In the base, Rev B and Rev C it is low from L + 2, and in
       L + 1 only if the block was enabled (see Configuration limits, enable).
   * - A COMMIT or SNAPSHOT write while its handshake is busy
     - The write is ignored. Configuration writes while COMMIT shows a
       request or acknowledge are ignored, and the data byte is forwarded
       unchanged.
   * - A commit and a snapshot together
     - The two handshakes are independent. A snapshot taken in the cycle of a
       load shows COMMITS before that load.
   * - A core reset during a commit
     - No load is taken while the core is in reset, and the reset clears the
       acknowledge and the shadow. If the request is still high after the
       reset, it is a pending commit and is loaded and acknowledged. If the
       ring has already lowered it, the handshake completes and the block
       stays disabled until the next commit.
   * - A ring reset during a commit
     - The request falls at the first ring edge and the core never loads after
       it has seen the fall. A load taken before then copies the registers as
       they were before the reset, because they clear two ring cycles after
       the request drops. The core keeps its shadow. COMMITS in the next
       snapshot shows whether a load was taken.
   * - Both resets, overlapping, during a commit
     - No load is taken after the core reset, the shadow stays all zero and
       the ring registers return to their reset values.
   * - A core reset during a snapshot
     - The snapshot handshake is not reset. A snapshot taken during the reset
       shows either the counts before the reset or zero.
   * - A ring reset during a snapshot
     - The request falls and the status copies read 0 until the next snapshot.


Rev B
-----

In Rev B, ``eq_data[63]`` set on the first beat of an occasion marks that
occasion as erased. Its pass combines nothing, and ``reps``, ``metric`` and
the bank selects hold, but ``dl`` still advances, so the occasion counts toward
the deadline. Pruning is decided as in the base revision. The descriptor's
repetitions and slot index then describe the last occasion that was combined.
An entry that reaches its deadline with ``reps`` = 0 closes without a release
and counts in PRUNED. The bit is ignored on every other beat.

An erased occasion has its pass, and ``dec_pass_done`` pulses at the base
time. It counts in OCCASIONS and opens a repetition start under the base rule.
The opened entries are loaded by the first occasion that is combined. Entries
flagged for pruning at the previous decision are closed and counted in PRUNED
in the erased pass. The cut rule for open releases counts every pass, erased or
not. Entries closed with every repetition erased are counted in PRUNED by the
cycle in which ``dec_pass_done`` is high at the pins. A snapshot up to six
cycles earlier may show part or all of that count, before OCCASIONS counts the
pass. The descriptor's repetitions field can
be less than R.

Rev C takes the flag only while its committed erasure enable is set, as
described below.


Rev C
-----

Rev C is Rev B with an enable for the erasure flag. The enable is CTRL bit 1, a
ring register that is written and read back like CTRL bit 0. It is 0 after a
ring reset and locked with the other configuration registers while COMMIT
reads a request or an acknowledge. A commit copies it into the core's shadow
with the rest of the configuration, and a core reset clears the core's copy
with the rest of the shadow. Writing CTRL bit 1 alone changes nothing in the
core until the next commit.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Committed erasure enable
     - ``eq_data[63]`` on the first beat
     - Occasion
   * - 0
     - 0 or 1
     - combined, as in the base revision
   * - 1
     - 0
     - combined
   * - 1
     - 1
     - erased, as in Rev B

With the committed enable 0, bit 63 is ignored on every beat, and the decoder
stream, ``dec_pass_done``, ``eq_ready`` and every status counter are those of
the base revision. With it 1 they are those of Rev B.

The ingress forms an occasion's flag from bit 63 and the committed enable when
the first beat leaves the input pin register. A load is only taken while no
occasion is partly or wholly in the buffer, no pass is pending or active and
no beat is held at the input (see Commit and snapshot). A commit that changes the enable therefore takes
effect from the first occasion accepted after the load. Every occasion
accepted before the load kept the flag it was given, and its pass and
decisions ended before the load. A write to CTRL while a commit is pending is
ignored, so the value loaded is the one written before COMMIT.

After a ring reset alone the core keeps the enable that it committed, and the
ring register reads 0, so the next commit loads 0 unless CTRL is written
again. After a core reset the block is disabled until the next commit, which
loads the enable as the ring holds it.


Rev D
-----

Rev D is Rev C with the erratum of the enabling load mended. At its ports it
behaves as Rev C except in the cycle after a load that finds the block
disabled.

A disabled block takes every beat offered to it and drops it, up to and
including the cycle in which the core takes the load (L). ``eq_ready`` is then
low from L + 1 to L + 52, while the shadow configuration takes effect and the
layout is rebuilt, which takes a fixed 52 cycles. If the load enables the
block, the first beat taken after that stretch is the first beat of an
occasion.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Cycle (load taken in L)
     - Base, Rev B and Rev C
     - Rev D
   * - up to L
     - ``eq_ready`` high, beats dropped
     - ``eq_ready`` high, beats dropped
   * - L + 1
     - ``eq_ready`` high, a beat taken here is kept while the beat count
       restarts
     - ``eq_ready`` low
   * - L + 2 to L + 52
     - ``eq_ready`` low
     - ``eq_ready`` low
   * - after that
     - first beat taken starts an occasion
     - first beat taken starts an occasion

The equalizer can therefore hold ``eq_valid`` high through an enabling commit.
It offers the first beat of an occasion and repeats it while beats are dropped,
and the first beat taken after ``eq_ready`` falls is kept. The rule of the
erratum is not needed in Rev D. An equalizer that still keeps it, with
``eq_valid`` low from the commit request until COMMIT reads 0, sees the same
behaviour as in Rev C.

The rule serves a commit that the equalizer knows will enable the block, with
no core reset after the request. A core reset disables the block and holds
``eq_ready`` low as well, and a load that leaves the block disabled gives the
same low stretch, so the ports alone do not tell these from an enabling
load.

A commit that is still pending when a core reset ends is loaded in the first
cycle after the reset, so ``eq_ready`` first rises after that load's low
stretch, and the beats taken then already belong to the loaded configuration.

A load that finds the block enabled is unchanged, because the ingress is not
ready in the load cycle or the cycle after it (see Commit and snapshot).
A load that leaves the block disabled also holds ``eq_ready`` low from the
next cycle for the same stretch, and the beats taken after it are dropped.
