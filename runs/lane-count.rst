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
