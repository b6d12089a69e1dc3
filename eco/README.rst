Rev B erasure patch
===================

Rev B adds the erasure flag (``eq_data[63]`` on the first beat of an
occasion) to the frozen base. The base RTL, model, testbench and cases stay
as they are in the tree, so make still rebuilds the base. Everything that Rev B
changes in them is one patch, ``eco/revb.patch``, for ``patch -p1`` from the
project root.

Building the copy
-----------------

``make revb`` copies the base sources (``rtl/``, ``model/``, ``tb/`` and
``design.json``) to ``build/revb/src``, applies the patch with no fuzz, and
regenerates every case there with the patched generator. The copy is rebuilt
whenever the patch or a base file changes content. The cases are not carried
in the patch, because they follow the base model's pipeline constants. With
the flag at 0 the patched model writes the base cases byte for byte.

``build/revb/design.json`` is the copy's ``design.json`` with its paths made
relative to the project root, and ``+cases=`` added to every run so that the
testbench reads the copy's cases. ``signoff/scmb_revb.toml`` points at it and
otherwise mirrors the base configuration, with the same locked limits.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - What it does
   * - ``revb``
     - the patched copy and its cases
   * - ``revb-model``
     - the patched model's own checks
   * - ``revb-bench``
     - lock, design and testbench checks of the copy
   * - ``revb-coverage``, ``revb-mutants``
     - coverage and mutants of the copy

The RTL change
--------------

The ingress keeps the flag of each buffer half beside its slot index, and the
scheduler copies the flag of the next pass at its start (``pass_erased``),
next to ``pass_slot_index``. With the table's ``prune_held`` these are the four
new flops. In an erased pass:

* each lane clears ``s1_valid``, so no word is written and no magnitude
  reaches the table, and the lane's ``sel`` does not toggle,
* the release unit's copy of the select holds as well, and a release decided
  in that pass reads the held bank,
* each slot's ``dl`` advances while its ``reps_next`` and thresholds hold,
  and the entries' ``first`` flags stay set,
* the metric compare after the pass is skipped and the prune flags hold.
  The flags that are set belong to entries that the pass closed and counted,
  so ``prune_held`` skips the prune count of the next pass,
* the descriptor keeps the repetitions and slot index of the last combined
  occasion. The table announces the count that the decision would reach, and
  the release unit takes one less,
* a release left with no repetition is dropped by the release unit, and the
  table counts its entries in PRUNED, a quarter of the announced mask a cycle
  in the four cycles ahead of the prune count.

The lanes still read in an erased pass. The erasure is kept off the path from
the mode registers to ``ce_in``, which is the one-cycle prune path.

Testbench runs
--------------

Rev B replaces six of the base runs with erasure cases built on them, so every
base check stays on. Each erasure case is a base case whose chosen occasions
carry the flag. Bit 63 is also set at random on later beats of every occasion,
where it must be ignored. The testbench's start check counts the combined
repetitions from the flags, because a descriptor names the last combined
occasion.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Run
     - Replaces
     - Erased occasions
   * - ``erasure``
     - ``random_flow`` (workload)
     - one, mid-traffic: the last repetition of one start and the first of
       another
   * - ``erasure_pruning``
     - ``pruning``
     - two, while entries are pruned, and in four added occasions the two
       after a pass that prunes, the first of them pruning as well
   * - ``erasure_void``
     - ``reconfig``
     - first, in an added configuration with R = 2 and P = 2, the last
       repetition of the second start, which prunes and releases, and both
       repetitions of the third, with a snapshot in the pass that closes it;
       then, after four occasions of a configuration with no candidate, the
       last repetition of one start and every repetition of the next, and in
       the one-symbol configuration the last repetition of a start
   * - ``erasure_last``
     - ``hold1``
     - the first and the last repetition of one start, whose release comes
       from the held bank at full decoder rate, and the second and fourth of
       four added occasions under a held decoder, with two releases cut
   * - ``erasure_reset``
     - ``core_reset``
     - two of the workload, with the core reset asserted in the pass of the
       first, then while idle after an odd number of combined passes, when
       every lane select is set
   * - ``erasure_commit``
     - ``commit_live``
     - two while a commit is pending, and the only repetition of a start
       with R = 1

Three cases were added to these runs after the review of the revised patch,
each as occasions appended to or placed ahead of the base case, so the runs
keep what they tested before. Passes are numbered from 0 in each run.

* A release cut next to an erased pass (``erasure_last``, run with
  ``+cuts=2``). The release decided in pass 6 is cut at the start of pass 8,
  with the erased pass 7 between. The release decided in pass 7 is cut at the
  start of the erased pass 9. It has read nothing by then, because a release
  reads only after the beats of a cut one have gone out, so it is dropped
  whole and counts in TRUNCATED alone.
* ``prune_held`` held over two erased passes with stale flags set
  (``erasure_pruning``, passes 7 to 10). The combined pass 7 prunes 10
  entries and flags 17 more, the erased pass 8 closes those 17, and 13 and
  then 9 of their flags are still set at the skipped counts of the erased
  pass 9 and the combined pass 10.
  In ``erasure_void`` the erased pass 3 prunes three entries, whose flags
  stay set through the skipped counts of passes 4, 5 and 6.
* A void close with a snapshot between the void count and ``dec_pass_done``
  (``erasure_void``, pass 5, which closes the eight entries of a start with
  both repetitions erased). The case puts a snapshot operation (code 0x0B)
  ahead of the pass's last beat. The testbench holds that beat back so that
  the copy is taken two cycles before ``dec_pass_done``, and the snapshot must
  show PRUNED with the eight entries and OCCASIONS without the pass. The
  interface allows part of the count this early, but the RTL has all of it
  three cycles before ``dec_pass_done``, and the testbench requires that. The
  prune count of the pass is skipped with three stale flags set.

A pass with both a void close and real prunes cannot occur. Real prunes need
a combined pass just before, while a start with every repetition erased was
live in that pass and erased there, unless R = 1, when no entry outlives its
own pass.

The model's release timeline let a release read ten beats of its own while
the decoder was held after the release ahead of it was cut. In the RTL it
reads nothing until the cut beats have been delivered, so ``erasure_last``
expected one candidate too many in RELEASED. The timeline now holds the next
release back by the beats that the cut one had read, and its flagged beat.
The base cases come out unchanged.

With the three cases the copy gives 57 model checks passed, bench 12 of 12
in 16.3 s of simulation, coverage 99.88% of lines and 99.55% of branches, and
mutants 30 of 30 and 18 of 20 in control logic, whose survivors are 92 and
102 as before. The runs ``erasure_pruning``, ``erasure_void`` and
``erasure_last`` grow from 18, 61 and 18 us of simulated time to 26, 78 and
27 us.

Results
-------

These come from the whole sign-off run of the patch of commit ``ecf8ab5``
(run record *Rev B ECO on the routed base*).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - lock, design, bench
     - pass, twelve runs in 12.7 s of simulation, combine cycles 169, release
       latency 6
   * - coverage
     - lines 99.88% (1,673 of 1,675), branches 99.55% (661 of 664)
   * - mutants
     - 30 of 30 caught, and 18 of 20 in control logic with one more proved
       equivalent; the two survivors (92 and 102) are those of the base, which
       the base's mutant record shows to be equivalent
   * - gate level
     - 24 of 24 runs, twelve on the synthesized and twelve on the final
       netlist

The ECO realizes the change with 114 gates and the four flops. Whole-design
synthesis of base and copy differs by 4 registers, while its cell count moves
by a few hundred with the optimizer's choices in unchanged logic, so it does
not measure the change.

Checks seen to fail
-------------------

The patched testbench was run on the unpatched RTL (the base at ``1f92968``)
with the cases of the copy. The six erasure runs failed and the six base runs
passed. Each row below removes one part of the change from the patched RTL of
the present patch and runs the six erasure runs alone. The runs named failed,
and the other erasure runs passed.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Part removed
     - Failing runs
   * - release bank copy held, slot index held, one repetition less in the
       descriptor, repetition count held
     - all six, for each part alone
   * - lane select held
     - all but ``erasure_reset``
   * - void release dropped, or its entries counted in PRUNED
     - ``erasure_void``, ``erasure_commit``
   * - compare skipped after the pass, next prune count skipped, or
       ``prune_held`` set
     - ``erasure_pruning``, for each part alone
   * - ``first`` held
     - ``erasure_pruning``, ``erasure_void``, ``erasure_reset``
   * - lane writes skipped
     - ``erasure_pruning``

Three more broken copies were run on ``erasure_pruning``, ``erasure_void``
and ``erasure_last``, with the cases before and after the three additions.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Copy
     - Cases before
     - Cases after
   * - ``prune_held`` held over one erased pass only
     - none failed
     - ``erasure_pruning`` (PRUNED 9 high), ``erasure_void`` (3 high)
   * - the void count dropped while ``prune_held`` is set
     - ``erasure_void``
     - ``erasure_void``, at the snapshot in the pass and after
   * - an erased pass not counted toward the cut
     - none failed
     - ``erasure_last`` (TRUNCATED 1)

A hunk that no longer fits the base stops ``make revb``. This was seen with
one context line of ``scmb_lane.sv`` changed in a copy of the base.

Rev C
-----

Rev C adds the erasure enable (CTRL bit 1) on top of Rev B. Its changes to the
RTL, model, testbench and ``design.json`` are one patch, ``eco/revc.patch``,
which applies with ``patch -p1`` on top of ``eco/revb.patch`` and carries no
cases either.

``make revc`` copies the base sources to ``build/revc/src``, applies
``eco/revb.patch`` and then ``eco/revc.patch`` with no fuzz, regenerates the
cases there with the patched model, and writes ``build/revc/design.json`` in
the same way as Rev B's. ``signoff/scmb_revc.toml`` points at it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - What it does
   * - ``revc``
     - the patched copy and its cases
   * - ``revc-model``
     - the patched model's own checks
   * - ``revc-bench``
     - lock, design and testbench checks of the copy
   * - ``revc-coverage``, ``revc-mutants``
     - coverage and mutants of the copy
   * - ``revc-proof``
     - the proof that mutant 109 is equivalent, and its two checks that must
       fail
   * - ``revc-layout``
     - the metal-only ECO on Rev B's final database, then the base's final,
       GDS and picture stages as ``RUN=scmb_revc``
   * - ``revc-equiv``
     - the final netlist against the patched RTL and, register by register,
       against the patched synthesis
   * - ``revc-own-checks``
     - scan shift, four-state reset, layout targets, routed slack, clock
       leaves of the spare flops, macro places and equivalence
   * - ``signoff-revc``
     - the layout, its views, the whole sign-off run and the own checks

The RTL change adds two flops and a few gates to Rev B:

* ``cfg_t`` gains ``erasure_enable`` as its first field, so every older field
  keeps its bit index and every register its name. The new registers are
  ``u_ring_node.config_q[265]`` and ``u_config_cdc.cfg[265]``.
* The ring node writes the bit with CTRL bit 0, clears it with the other
  configuration registers and returns it in bit 1 of a CTRL read.
* The configuration crossing is unchanged, because its load copies the whole
  record and its core reset clears it.
* The ingress takes each buffer half's flag as ``eq_data[63]`` of the first
  beat AND the committed enable, so the ``erased`` flops and all that reads
  them are Rev B's.

The layout is built from spares alone (``flow/revc_eco.tcl``). The difference
script runs with ``--spares-only``, so every new gate is one of the pool's
functions, and with ``--prove-cuts``, so every net that it takes from the
final netlist is proved equal by a SAT solver. It found 21 gates and the two
registers. The ECO takes 23 spares (the flops ``spare_34_ff_ring`` and
``spare_35_ff_clk``), routes 73 nets again and ends at +12.10 ps setup and
+6.08 ps hold in the flow, with no cell added, removed, moved or resized
(``runs/scan-enable-shift.rst``).


Rev C testbench runs
~~~~~~~~~~~~~~~~~~~~

The model takes CTRL bit 1 as the enable, loaded by the commit, and marks an
occasion erased only if the committed enable is 1 when its first beat
arrives. A new ring operation (``OP_RING_RESET``) clears the ring's registers
and leaves the core's configuration. The six erasure cases of Rev B write
CTRL = 0x03 and keep Rev B's expected output byte for byte, and the base cases
are unchanged. The Rev C runs ``erasure_pruning``, ``erasure_void`` and
``erasure_last`` therefore play the three cases that Rev B added, with the
enable set. Three runs replace or extend Rev B's, within the twelve runs of the
testbench (16.3 s of simulation in all):

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Run
     - Replaces
     - What it covers
   * - al1_flagged, hold2_flagged
     - al1, hold2
     - bit 63 set on every first beat with the enable 0; the generator
       requires the output to equal al1's and hold2's, and to differ with the
       enable 1
   * - erasure_enable (ring_reset test)
     - reset (ring_reset test)
     - the enable on at the first commit, a CTRL write without a commit, a
       commit that turns it off, one during traffic that turns it on with a
       flagged first beat taken while it is pending, a ring reset at beat 8 of
       54 that clears CTRL, and CTRL read back as 0x03, 0x01, 0x00, 0x01 and
       0x02 (after writing 0xFE)
   * - sweep with reconfig_erased
     - sweep with reconfig
     - the alternative configuration erases occasion 1 with CTRL = 0x03, so
       the enable crosses with the configuration under resets

The unflagged al1 and hold2 streams are dropped, because the flagged cases have
the same expected output. The base reset case is still played by the
min_reset and sweep runs. Results on the copy: model 58 checks passed, bench
12 of 12, coverage 99.88% of lines and 99.55% of branches, mutants 30 of 30
and 17 of 20 in control logic. The survivors are the base's two (92 and 102,
argued equivalent in ``runs/mutants.rst`` and proved there on the Rev D copy) and mutant 109, the write mask of
the flag store on the ingress line that now carries the enable. A probe case
in which the next occasion's first beat waits with another flag passes on
that mutant, because the pass takes its flag two cycles before the beat
writes. A proof on the patched block shows that no legal traffic reaches it
(run record *Mutant survivors of the recorded sign-off run*, section *Mutant
109 of Rev C*).

Each check was seen to fail on a broken copy of the RTL:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Copy
     - Runs that failed
   * - Rev B's RTL (enable ignored), or the ingress AND removed
     - al1_flagged, hold2_flagged, erasure_enable
   * - enable taken from the ring register, not the commit
     - erasure_enable, sweep
   * - ring reset does not clear bit 1
     - erasure_enable, sweep
   * - read-back bit 1 stuck at 0, or the write takes data bit 2
     - erasure_enable; every run with CTRL = 0x03
   * - core copy cleared by the ring reset, never loaded, or never cleared
     - erasure_enable (and the erasure runs and sweep where it never loads)
   * - enable loaded at the commit request instead of the load
     - erasure_enable

A ring reset's clear of bit 1 is seen only by read-back, since any commit that
turns the block on again writes CTRL. A core reset's clear of the core copy
can't be seen at the ports, because the block stays disabled until the next
commit reloads it. The sweep sees the enable cross in one direction only.


Rev D
-----

Rev D mends the erratum of the enabling load on top of Rev C (specification,
section Rev D change). Its changes to the RTL, model, testbench and
``design.json`` are one patch, ``eco/revd.patch``, which applies with
``patch -p1`` on top of ``eco/revb.patch`` and ``eco/revc.patch`` and carries
no cases. ``make revd`` builds the copy in ``build/revd/src`` as for Rev C, and
``signoff/scmb_revd.toml`` points at ``build/revd/design.json``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - What it does
   * - ``revd``, ``revd-model``
     - the patched copy and its cases, and the patched model's own checks
   * - ``revd-bench``, ``revd-coverage``, ``revd-mutants``
     - lock, design and testbench checks, coverage and mutants of the copy
   * - ``revd-erratum-base``, ``revd-erratum-revc``, ``revd-erratum-revd``
     - the erratum case with Rev D's testbench on each revision's RTL
   * - ``revd-layout``
     - the metal-only ECO on Rev C's final database, then the base's final,
       GDS and picture stages as ``RUN=scmb_revd``
   * - ``revd-equiv``
     - the final netlist against the patched RTL and, register by register,
       against the patched synthesis
   * - ``revd-own-checks``
     - scan shift, four-state reset, layout targets, routed slack, clock
       leaves, macro places and equivalence
   * - ``revd-proof``, ``revd-proof-102``
     - the proofs of the surviving mutants 109 and 92, and of 102
       (``runs/mutants.rst``)
   * - ``signoff-revd``
     - the layout, its views, the whole sign-off run and the own checks

The RTL change adds one net and no register:

* ``scmb_config_cdc`` gives its load decision to the ingress as
  ``cfg_load_next``.
* ``scmb_ingress`` clears the next state of ``ready_q`` on it, so
  ``eq_ready`` is low in the cycle after the load.
* ``scmb`` carries the new net.

The difference script finds the change as an AND2 of the old next state of
``ready_q`` and the existing inverted load net, at the register's D pin. It
found it only with ``--prove-endpoints``, because random patterns never make
the load true. The old next state is an inverter of an OR4 there, so the
layout stage (``flow/revd_eco.tcl``) builds the same function off the critical
path: the inverted load net, inverted again by a spare INV, is ORed by a spare
OR2 into the OR4's input with the most setup slack (440.7 ps, against 15.5 ps
into the D pin). It takes ``spare_45_invx1_0`` and ``spare_45_or2x2_0`` and
routes 6 nets again (``runs/scan-enable-shift.rst``).

Rev D testbench runs
--------------------

The erratum of every revision up to Rev C is seen only by an equalizer that
keeps a beat offered through an enabling load. The testbench now plays that
equalizer, and it tells the kept beat from the ports alone. While the block is
disabled, every beat that it takes is dropped and the same first beat is
offered again. The first cycle with ``eq_ready`` low after the commit request
marks the load, and the first beat taken after that low stretch starts an
occasion. The stretch must last at least two cycles. Where a core reset
prevents the load, the pending commit is expected to load before ``eq_ready``
first rises after the reset, so the first beat taken after it is kept. The RTL
does this because the load comes in the first cycle after the reset's release,
while ``eq_ready`` is still held low. The interface specification does not state
it, so we hold it as the testbench's own rule.

The model drops every beat while its committed enable is 0, and has a core
reset operation (code 0x0C) that clears the core and keeps the ring registers.
A commit operation with argument bit 2 set is played with the next beat offered
through the load. Patches, cases and the other runs are unchanged, and every
older case comes out byte for byte.

The erratum case, ``enabling_load``, has three enabling loads on two
configurations of 54 beats an occasion. The model gives 455 output beats in
seven releases over 11 passes.

* After the power-up reset, followed by three occasions.
* After a core reset while idle, with a beat offered in the first cycle after
  the reset (taken and dropped), followed by two occasions.
* After a commit with CTRL enable 0, followed by four occasions of the second
  configuration. The disabling commit is requested in the last symbol of an
  occasion. The next occasion still combines under the old configuration, and
  the first beat of the one after waits at the input until the load and is
  then dropped with the rest of its occasion.

The bench has at most twelve runs, so Rev C's commit run carries the new
checks after its own case.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Run
     - Replaces
     - What it covers
   * - ``erasure_commit`` with ``alt=enabling_load`` (``enabling_load``
       test)
     - ``erasure_commit`` (``play``)
     - ``erasure_commit`` from power-up as before, which holds the enabled
       commits during traffic. Then a core reset and the whole
       ``enabling_load`` case. Then enabling loads of its first configuration
       with the first beat offered throughout, each after a core reset and each
       followed by its first two occasions: one undisturbed, which places the
       load two cycles after the request edge, one with the core reset asserted
       in the load cycle and the beat offered from the first cycle after it,
       and six with a ring reset from two cycles before the request edge to one
       after the load cycle. COMMITS must agree with what ``eq_ready`` showed.

The near cases map onto the run as follows.

* ``eq_valid`` held high before, during and after the load: every enabling
  load of the run (98 to 109 beats dropped, then 52 cycles of ``eq_ready``
  low before the kept beat).
* A commit that keeps the block enabled, with traffic: the commits of
  ``erasure_commit``, whose first beat of a new occasion waits through the load.
* A commit that disables while a beat waits at the input: the third part of
  ``enabling_load``.
* A core reset in the load cycle, and an access in the first cycle after it:
  the reset step, which must be followed by exactly one load.
* A ring reset in mid-load: the ring reset steps. At -2, -1 and 0 cycles no
  load is taken, and at 1 to 3 cycles the load is taken from the registers as
  they were before the reset.

Results on the copy:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - lock, design, bench
     - pass, twelve runs in 27.6 s of simulation (16.3 s for Rev C), combine
       cycles 169, release latency 6
   * - coverage
     - lines 99.88% (1,674 of 1,676), branches 99.55% (661 of 664), the
       same three places unreached as in Rev C
   * - mutants
     - 30 of 30 caught, and 17 of 20 in control logic with one more proved
       equivalent. The survivors are Rev C's three (92, 102 and 109).

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

``make revd-erratum-revc`` and ``make revd-erratum-base`` run the erratum case
with Rev D's testbench and cases on Rev C's and on the base RTL in the
four-state simulator, print the first mismatch and fail. Both show the same
first mismatch at cycle 4337, the first beat of the first release::

    ERROR at cycle 4337: output beat 0 (release 0): desc 39190000 last 0
      llr 2ccaaca0dcc0f322b0087b42, expected desc 39190000 last 0
      llr 1820acfcc9502ccaaca0dcc0

The descriptor matches, because the slot index is taken on the acceptance
side. The sums do not, because the beat taken in the cycle after the load is
written as word 0 and the same beat offered again as word 1. The low stretch
starts four cycles after the request edge there, against three in Rev D.
``make revd-erratum-revd`` passes.

Each copy below changes one thing in Rev D's RTL and was run on the erratum
case alone and on the combined run.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Copy
     - First error
   * - the ready register without the load decision (the fix removed)
     - both, output beat 0 of release 0 as on Rev C
   * - the first beat not held while a commit waits
     - erratum case: ``dec_pass_done`` with no occasion outstanding, because
       the waiting beat starts an occasion under the old configuration;
       combined run: COMMIT still reads 01 after 100,000 cycles in
       ``erasure_commit``
   * - the commit acknowledge not cleared by the core reset
     - combined run only: no load after a core reset in the load cycle
   * - the core shadow cleared by the ring reset
     - combined run only: passes missing after a ring reset that the load
       preceded

A load that ignores the synchronized ring reset is not seen. It moves the
first loading step from 1 to 0 cycles after the request edge, and the load
still takes the registers as they were before the reset, which the interface
allows.
