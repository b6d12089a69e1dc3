Lane count from the first synthesis
===================================

We synthesized the RTL at the three supported lane counts to choose the one nearest
the planned 82,000 cells. The package's ``LANES`` is not a parameter of the top, so
synthesis cannot override it. For 8 and 20 lanes, make writes a copy of
``rtl/scmb_pkg.sv`` with the other value under ``build/<run>/rtl/`` and
synthesizes from that copy (``make RUN=lanes8 LANES=8 synth``). The RTL itself is
not edited.

All three runs use the same flow settings: slow-corner LVT and RVT libraries,
``constraints/func/scmb.sdc``, registers kept by name and polarity.

Results
-------

=======  =======  =========  =====================  ======  ============================
LANES    Cells    Registers  Cell and macro area    Macros  Distance from 82,000 cells
=======  =======  =========  =====================  ======  ============================
8        67,516   12,455     34,271 um2             36      14,484 below
16       90,872   15,942     37,468 um2             36      8,872 above
20       106,411  17,915     45,144 um2             44      24,411 above
=======  =======  =========  =====================  ======  ============================

Area is the synthesis report's, with the macros at their Liberty area
(688 um2 each). The counts are before the scan swap and placement.

Decision
--------

- ``LANES`` stays at 16, the package default, because it is the nearest to
  82,000 cells.
- The count moved from 98,901 to 90,872 cells at 16 lanes while the RTL was
  being finished, so the figure is checked again at every synthesis.

What was not checked
--------------------

- The lane counts were compared by cell count only. Neither 8 nor 20 lanes was
  placed.
- Synthesis estimated the core clock missed by 211 ps (8 lanes), 214 ps (16) and
  267 ps (20). At all three counts the slowest register path runs from the
  configuration shadow to the pruned counter of the hypothesis table, as
  described in ``first-placement.rst``.

Combine counts at 8 lanes
-------------------------

``make lane-combine`` (``LANE_COUNT=8``, run at commit ``6eef86b``) plays the
reference search space, one configuration, on a copy of the package with 8
lanes and a copy of the bench. The case is written by
``scripts/lane_combine_case.py`` with the reference model's candidate
placement. Each figure is the bench's combine count (last input beat to
``dec_pass_done``) of one pass.

=============  =========  =================================================
Input timing   Occasions  Combine cycles, pass by pass
=============  =========  =================================================
paced          4          228, 228, 228, 228 (bench passes, exact counts)
last symbol    4          366, 366, 366, 366
back to back   20         366, 396, 428, 460, 498, then 522 for the other 15
=============  =========  =================================================

- Paced: each occasion pauses before its last beat, as at the equalizer's
  symbol rate, and the counts equal the model's.
- Last symbol: the last symbol comes back to back and 1,500 idle cycles
  follow each occasion, so every pass starts from an idle block. Phase A
  (264 rows) runs far past the last beat.
- Back to back: every beat at one a cycle with no gap between occasions. A
  pass starts its phase A only once the previous pass has decided, and phase
  A and phase B (198 rows) together take longer than the 324 beats of an
  occasion, so the passes run back to back, the ingress holds the input, and
  the count settles at 522.
- The two runs over 230 fail the bench on the combine limit, as they must.
  Back to back, the stream check also fails wherever the RTL cuts a release,
  because the expected stream of this case does not model cuts, so the copy
  of the bench does not stop after 20 errors and only its combine counts are
  read.
- The same target at 16 lanes (``LANE_COUNT=16``) gave 169 for every pass at
  all three timings.
