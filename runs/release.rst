Release runs
============

Release 1.0 was judged by the sign-off command's release bars (``--release``),
under which every check runs, nothing may be open and the main figures must lie
within 2% of ``runs/signoff.csv``. Each revision had its own run on a clean
clone, with ``build/`` a link to a cache folder that held the base's layout
stages of an earlier clean run. The stages check the content of their inputs,
so no base stage ran again.

Release 1.0
-----------

Base
~~~~

``make signoff-base SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2`` on a clean clone of
``1013595`` took 155 minutes. The base's RTL, constraints and flow at that
commit are those of the release commit. Excerpts::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 294 s
    PASS  lvs          7 of 7 items passed, 1773 s
    PASS  bench        16 of 16 items passed, 1999 s
    PASS  coverage     3 of 3 items passed, 2262 s
    PASS  slack        39 of 39 items passed, 3690 s
    PASS  ir           2 of 2 items passed, 3897 s
    PASS  gatesim      24 of 24 items passed, 6762 s
    PASS  routing      6 of 6 items passed, 7427 s
    PASS  mutants      2 of 2 items passed, 9139 s
    PASS  drc          3 of 3 items passed, 9164 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

* Setup +11.75 ps at SS, hold +11.19 ps at FF. Port skew 10.2 ps of 33.9.
* Power 174.7 mW, static IR drop 1.30% on VDD and 1.26% on VSS.
* Coverage 99.88% of lines (1,660 of 1,662) and 99.39% of branches (654 of
  658). Mutants 30 of 30, and 18 of 20 in control logic with one more proved
  equivalent.
* Router violations 0, DRC deck clean (89,067 markers of the stock cells, as
  on every ASAP7 block), LVS passed.
* Our own checks: floorplan, layout targets, routed slack, layout review,
  scan shift, four-state reset and both equivalence proofs passed.

The figures lie within 2% of those recorded by the whole run of ``bc41900``.

Rev B
~~~~~

``make signoff-revb SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` on a clean clone of
``5759f4d``, whose ``runs/signoff.csv`` holds the figures recorded by the whole
run of ``ecf8ab5`` (run record *Rev B ECO on the routed base*), took 84
minutes. The inputs of the Rev B stages are the same at both commits, so the
build folder of the recorded run served and no stage ran again. Excerpts::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 371 s
    PASS  bench        16 of 16 items passed, 498 s
    PASS  frozen       6 of 6 items passed, 503 s
    PASS  slack        39 of 39 items passed, 2608 s
    PASS  gatesim      24 of 24 items passed, 2696 s
    PASS  drc          3 of 3 items passed, 4918 s
    PASS  mutants      2 of 2 items passed, 5004 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scmb_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

* Setup +12.78 ps at SS, hold +11.19 ps at FF, the figures of the recorded
  run. Cells added 147 of 150, moved 1 of 400.
* Our own checks on Rev B passed: scan shift, four-state reset, layout
  targets, routed slack, new flops on clock leaves, macro places and both
  equivalence proofs.

Release 1.0 is commit ``5759f4d``. The commits after it change documents
only.

Release 1.1
-----------

Release 1.1 adds the spare-cell pool to the base, Rev B rebuilt on it and
Rev C as a metal-only ECO on Rev B. Each run below ran the sign-off command on
a clean clone with ``build/`` a link to the cache folder of this machine's
builds, in which ``make revc-layout`` had built the base, Rev B and Rev C from
committed files. The layouts came out as in the recorded runs (the same routed
slack to 0.01 ps in every revision), and no stage ran again for the runs.

Base
~~~~

``signoff run signoff/scmb.toml -j 2 --release`` on a clean clone of
``44ae085`` took 173 minutes, side by side with Rev C's recorded run. The
base's RTL, constraints and flow at that commit are those of ``f79fdcc``,
whose recorded run wrote the base's rows of ``runs/signoff.csv``.
Excerpts::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 504 s
    PASS  equiv        6 of 6 items passed, 513 s
    PASS  bench        16 of 16 items passed, 1937 s
    PASS  slack        39 of 39 items passed, 2698 s
    PASS  coverage     3 of 3 items passed, 2791 s
    PASS  ir           2 of 2 items passed, 2996 s
    PASS  gatesim      24 of 24 items passed, 7233 s
    PASS  routing      6 of 6 items passed, 8103 s
    PASS  mutants      2 of 2 items passed, 10198 s
    PASS  drc          3 of 3 items passed, 10372 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

* Setup +14.35 ps at SS, hold +10.19 ps at FF, the figures of the recorded
  run. Port skew 16.0 ps of 33.9.
* Power 174.9 mW, static IR drop 1.57% on VDD and 1.28% on VSS.
* Coverage 99.88% of lines (1,660 of 1,662) and 99.39% of branches (654 of
  658). Mutants 30 of 30, and 18 of 20 in control logic.
* Router violations 0, DRC deck clean (89,601 markers in the rules that stock
  cells break, not judged), LVS passed.
* Our own checks, ``make own-checks`` in the same clone: floorplan, layout
  targets, routed slack, layout review, scan shift, four-state reset and both
  equivalence proofs passed.

Rev B
~~~~~

``signoff run signoff/scmb_revb.toml -j 4 --release`` on a clean clone of
``8070083`` took 104 minutes and gave SIGNOFF PASS with 30 checks passed,
within 2% of the rows that release 1.0 recorded for Rev B (run record
*Rev B ECO on the routed base*, where the excerpts stand). Setup +14.13 ps,
hold +10.03 ps, cells added 121 and moved 0. Our own checks passed.

Rev C
~~~~~

Rev C had no release run in this session. Its whole recorded run
(``--record`` on ``44ae085``) gave SIGNOFF PASS with 29 checks passed, and its
function checks passed again on the copy with the three Rev B cases (run
record *Rev C metal-only ECO on Rev B*).

Release 1.2
-----------

Release 1.2 adds Rev D, the enabling-load erratum mended as a metal-only ECO
on Rev C, and the runs that release 1.1 left open. As before, each run ran the
sign-off command on a clean clone with ``build/`` a link to the cache folder
of this machine's builds. Release 1.2 is commit ``da0d81b``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 10 12 30

   * - Revision
     - Run
     - Commit
     - Jobs
     - Time
     - Verdict
   * - Rev D
     - ``--release``
     - ``da0d81b``
     - 6
     - 77 min
     - SIGNOFF PASS, 30 passed
   * - Rev C
     - ``--release``
     - ``da0d81b``
     - 6
     - 60 min
     - SIGNOFF PASS, 30 passed
   * - Rev B
     - ``--release``
     - ``da0d81b``
     - 6
     - 53 min
     - SIGNOFF PASS, 30 passed
   * - Base
     - ``--release``
     - ``da0d81b``
     - 4
     - 64 min
     - SIGNOFF PASS, 29 passed
   * - Rev C
     - ``--release``
     - ``b79c606``
     - 4
     - 90 min
     - SIGNOFF PASS, 29 passed (lock not compared)
   * - Rev B
     - ``--record``
     - ``2cf3413``
     - 8
     - 85 min
     - SIGNOFF PASS, 29 passed
   * - Rev D
     - ``--record``
     - ``ccc1b30``
     - 6
     - 82 min
     - SIGNOFF PASS, 29 passed

Between release 1.1 (``4a983de``) and ``da0d81b`` the base's RTL, testbench,
cases, constraints, flow and sign-off files did not change, nor did Rev B's
and Rev C's patches. The difference script and the procedures that Rev C's
ECO stage now shares with Rev D's changed, and they rebuild Rev B's and
Rev C's databases byte-identical (run record *Rev D metal-only ECO on Rev C*).
Two whole runs did not fit in memory side by side, so the four release runs
went one after another, the base's beside the CI pre-check.

Rev D
~~~~~

``signoff run signoff/scmb_revd.toml -j 6 --release`` on a clean clone of
``da0d81b`` took 77 minutes. The clone stood beside the locked limits, so the
lock was compared. Before the run, ``make revd-layout`` in the clone found
every stage of the base, Rev B, Rev C and Rev D up to date (11 s), and the
final DEF was the one of the recorded run (MD5 ``be2052f4``). Excerpts::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 285 s
    PASS  crossings    10 of 10 items passed, 468 s
    PASS  equiv        6 of 6 items passed, 551 s
    PASS  frozen       6 of 6 items passed, 587 s
    PASS  coverage     3 of 3 items passed, 617 s
    PASS  rtl          7 of 7 items passed, 1518 s
    PASS  lvs          7 of 7 items passed, 1543 s
    PASS  slack        39 of 39 items passed, 2342 s
    PASS  gatesim      24 of 24 items passed, 2913 s
    PASS  mutants      2 of 2 items passed, 3447 s
    PASS  drc          3 of 3 items passed, 3715 s
    PASS  ir           2 of 2 items passed, 3886 s
    PASS  routing      6 of 6 items passed, 4600 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scmb_revd: 30 passed; not applicable: antenna, rebuilt, levels, faults

* Setup +14.13 ps at SS, hold +10.25 ps at FF, power 174.9 mW, 107,480
  synthesized cells, the figures of Rev D's recorded run, which the record
  check compared within 2%.
* Frozen and goals: no cell added, removed, moved or resized against Rev C's
  final database.
* The mutant check lists the survivors 92, 102 and 109, as in the recorded
  run (``runs/mutants.rst``).
* ``make revd-own-checks`` in the same clone, while Rev C's release run
  below was going: scan shift, four-state reset, layout targets, routed
  slack, clock leaves, macro places and both equivalence proofs passed
  (0 failed, 85 s).

Rev C
~~~~~

``signoff run signoff/scmb_revc.toml -j 6 --release`` in the same clone of
``da0d81b`` took 60 minutes, after Rev D's run, with the lock compared this
time. Excerpts::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 191 s
    PASS  equiv        6 of 6 items passed, 363 s
    PASS  frozen       6 of 6 items passed, 403 s
    PASS  lvs          7 of 7 items passed, 590 s
    PASS  rtl          7 of 7 items passed, 1140 s
    PASS  slack        39 of 39 items passed, 1531 s
    PASS  gatesim      24 of 24 items passed, 1853 s
    PASS  mutants      2 of 2 items passed, 2780 s
    PASS  drc          3 of 3 items passed, 2781 s
    PASS  ir           2 of 2 items passed, 3117 s
    PASS  routing      6 of 6 items passed, 3578 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scmb_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults

* Setup +14.13 ps at SS, hold +10.25 ps at FF, power 174.9 mW, 107,813
  synthesized cells, within 2% of Rev C's recorded rows.
* ``make revc-own-checks`` in the same clone: the same seven checks as for
  Rev D passed (0 failed, 85 s).

Rev B
~~~~~

``signoff run signoff/scmb_revb.toml -j 6 --release`` in the same clone of
``da0d81b`` took 53 minutes, after Rev C's run. Excerpts::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 169 s
    PASS  crossings    9 of 9 items passed, 265 s
    PASS  equiv        6 of 6 items passed, 372 s
    PASS  frozen       6 of 6 items passed, 422 s
    PASS  rtl          7 of 7 items passed, 902 s
    PASS  lvs          7 of 7 items passed, 1479 s
    PASS  slack        39 of 39 items passed, 1784 s
    PASS  ir           2 of 2 items passed, 1809 s
    PASS  gatesim      24 of 24 items passed, 2125 s
    PASS  drc          3 of 3 items passed, 2616 s
    PASS  mutants      2 of 2 items passed, 2684 s
    PASS  routing      6 of 6 items passed, 3140 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scmb_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

* Setup +14.13 ps at SS, hold +10.03 ps at FF, power 174.9 mW, 107,383
  synthesized cells, within 2% of the rows of Rev B's recorded run on
  ``2cf3413`` below.
* ``make revb-own-checks`` in the same clone: scan shift, four-state reset,
  layout targets, routed slack, clock leaves, macro places and equivalence
  passed (0 failed, 76 s).

Base
~~~~

``signoff run signoff/scmb.toml -j 4 --release`` in the same clone of
``da0d81b`` took 64 minutes, after Rev B's run. Excerpts::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 158 s
    PASS  coverage     3 of 3 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 407 s
    PASS  rtl          7 of 7 items passed, 1048 s
    PASS  lvs          7 of 7 items passed, 1215 s
    PASS  slack        39 of 39 items passed, 1565 s
    PASS  gatesim      24 of 24 items passed, 2220 s
    PASS  ir           2 of 2 items passed, 3125 s
    PASS  routing      6 of 6 items passed, 3716 s
    PASS  drc          3 of 3 items passed, 3839 s
    PASS  mutants      2 of 2 items passed, 3839 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

* Setup +14.35 ps at SS, hold +10.19 ps at FF, power 174.9 mW, 107,226
  synthesized cells, within 2% of the base's rows recorded by the run of
  ``f79fdcc``.
* ``make own-checks`` in the same clone: layout targets, floorplan, routed
  slack, layout review, scan shift, four-state reset and both equivalence
  proofs passed (0 unlisted failures, 77 s).

Rev C on ``b79c606``
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/scmb_revc.toml -j 4 --release`` on a clean clone of
``b79c606`` took 90 minutes. Rev C's patch, ECO scripts and layout at that
commit are those of release 1.1, whose layouts the cache held. The clone stood
in a folder with no locked limits beside it, so the lock was not compared in
this run (lock not applicable). ``signoff run signoff/scmb_revc.toml --only
lock`` from the project folder at ``adaa75d``, whose limits file is the same,
passed it. Excerpts::

    PASS  bench        16 of 16 items passed, 267 s
    PASS  equiv        6 of 6 items passed, 436 s
    PASS  frozen       6 of 6 items passed, 622 s
    PASS  slack        39 of 39 items passed, 2376 s
    PASS  gatesim      24 of 24 items passed, 4510 s
    PASS  mutants      2 of 2 items passed, 5242 s
    PASS  drc          3 of 3 items passed, 5403 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scmb_revc: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

* Setup +14.13 ps at SS, hold +10.25 ps at FF, power 174.9 mW, the figures of
  Rev C's recorded run, which the record check compared within 2%.
* The mutant check still lists mutant 109, which its own proof leaves
  undecided. Our proof (``make revc-proof``, run record *Mutant 109 of Rev C*
  in ``runs/mutants.rst``) shows it equivalent.

Rev B recorded run
~~~~~~~~~~~~~~~~~~

``signoff run signoff/scmb_revb.toml -j 8 --record`` on a clean clone of
``2cf3413`` took 85 minutes and wrote Rev B's rows of ``runs/signoff.csv`` in
place of those of release 1.0, so every revision's rows are now its own. The
layout is the one that release 1.1's release run signed off, built again in
this machine's build folder (run table, Rev D row). Excerpts::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 544 s
    PASS  frozen       6 of 6 items passed, 647 s
    PASS  rtl          7 of 7 items passed, 1371 s
    PASS  gatesim      24 of 24 items passed, 2012 s
    PASS  mutants      2 of 2 items passed, 2247 s
    PASS  slack        39 of 39 items passed, 2590 s
    PASS  drc          3 of 3 items passed, 2643 s
    PASS  routing      6 of 6 items passed, 5073 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS scmb_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

* Setup +14.13 ps at SS, hold +10.03 ps at FF, port skew 16.1 ps of 33.9.
* Power 174.9 mW, static IR drop 1.57% on VDD and 1.28% on VSS.
* Cells added 121 of 150, removed 27, moved 0 of 400, nets rerouted 467.
* Against the rows of release 1.0, setup moved from +12.78 to +14.13 ps and
  hold from +11.19 to +10.03 ps, as the base with the pool moved them.

An earlier start of this run, side by side with Rev D's recorded run, was
stopped at ten minutes when the machine had 2 GB of memory left, so that
Rev D's run could finish.

