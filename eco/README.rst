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
     - two, while entries are pruned
   * - ``erasure_void``
     - ``reconfig``
     - after four occasions of a configuration with no candidate, the last
       repetition of one start and every repetition of the next, and in the
       one-symbol configuration the last repetition of a start
   * - ``erasure_last``
     - ``hold1``
     - the first and the last repetition of one start, whose release comes
       from the held bank at full decoder rate
   * - ``erasure_reset``
     - ``core_reset``
     - two of the workload, with the core reset asserted in the pass of the
       first, then while idle after an odd number of combined passes, when
       every lane select is set
   * - ``erasure_commit``
     - ``commit_live``
     - two while a commit is pending, and the only repetition of a start
       with R = 1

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

A hunk that no longer fits the base stops ``make revb``. This was seen with
one context line of ``scmb_lane.sv`` changed in a copy of the base.
