Runs
====

Each row is one run of ``make`` at full size. Slack is read at the slow corner with
the SDC's 5% derates and 20 ps setup uncertainty. Synthesis rows give the
synthesis estimate of the core clock's miss. Placement rows give the worst slack
of the core clock's register paths (WNS clk), the total negative slack of all
endpoints and the worst hold slack, on ideal clocks and estimated wires.
Router DRC is not run before routing, and global-route overflow only in a trial.

======================  =====  ==============  ========  ==========  ======  ========  ===  ===========  =======  ========================
Run                     Lanes  Stage reached   WNS clk   TNS         Hold    Overflow  DRC  Design area  Cells    Record
                                               (ps)      (ps)        (ps)                   (um2)
======================  =====  ==============  ========  ==========  ======  ========  ===  ===========  =======  ========================
lanes8                  8      synthesis       -211 est  n/a         n/a     n/a       n/a  34,271       67,516   ``lane-count.rst``
lanes20                 20     synthesis       -267 est  n/a         n/a     n/a       n/a  45,143       106,411  ``lane-count.rst``
placement, no repair    16     placement       -564.5    -1,097,835  +11.0   not run   n/a  40,288       104,172  ``first-placement.rst``
placement, repair       16     placement       -533.4    -410,830    +18.8   not run   n/a  40,152       101,664  ``first-placement.rst``
unit guides             16     legalization    n/a       n/a         n/a     n/a       n/a  n/a          n/a      ``unit-guides.rst``
                               failed
scmb                    16     placement       -536.4    -360,992    +18.6   85 (1)    n/a  40,296       102,676  ``first-placement.rst``
pipelined back end      16     placement       -3.7      -3.7        n/a     not run   n/a  n/a          n/a      ``backend-pipelining.rst``
layout trial            16     GDS             +1.6      0 (clk)     +9.6    16 (2)    0    n/a          n/a      ``routing-first.rst``
scmb at ``9341100``     16     GDS             +5.9      0           +3.6    62 (2)    0    44,641       126,680  ``routing-first.rst``,
                                                                                                                  ``signoff-first-full-run.rst``
grt_fix                 16     GDS             -10.3     -11.1       +4.5    0 (2)     0    44,683       128,616  ``global-route-overflow.rst``
grt_fix, timing ECO     16     timing ECO      +12.05    0           +4.45   n/a       n/a  44,683       n/a      ``global-route-overflow.rst``
tbfix                   16     GDS             +12.03    0           +2.91   0 (2)     0    44,805       128,268  ``review-layout.rst``
scmb at ``ee7488b``     16     GDS             +12.03    0           +2.91   0 (2)     0    44,805       128,268  ``signoff-second-full-run.rst``
scmb at ``c4f368f``     16     GDS             +12.03    0           +7.61   0 (2)     0    44,844       128,545  ``reclose.rst``
hold margin 16 ps       16     GDS             +12.14    0           +7.55   n/a       0    44,975       n/a      ``reclose.rst``
scan hop buffers        16     GDS             +12.82    0           +7.81   n/a       0    44,876       n/a      ``reclose.rst``
scmb at ``bc41900``     16     GDS             +12.80    0           +11.48  0 (2)     0    44,897       129,274  ``reclose.rst``
Rev B at ``6c18efe``    16     GDS (ECO)       -16.42    n/a         +5.77   n/a       0    n/a          129,699  ``eco-revb.rst``
Rev B at ``2c4ab26``    16     GDS (ECO)       -0.86     n/a         +5.72   n/a       0    n/a          n/a      ``eco-revb.rst``
Rev B at ``ecf8ab5``    16     GDS (ECO)       +13.07    0           +11.48  n/a       0    44,914       129,414  ``eco-revb.rst``
scmb with spares        16     GDS             +12.07    0           +9.89   1 (2)     0    44,932       129,961  ``spare-pool.rst``
Rev B with spares       16     GDS (ECO)       +12.20    0           +9.92   n/a       0    44,945       130,055  ``eco-revb.rst``
Rev C at ``92a509d``    16     GDS (ECO)       +12.34    0           +9.92   n/a       0    44,945       130,055  ``eco-revc.rst``
``ee7488b`` rebuilt     16     GDS             +12.03    0           +2.91   n/a       0    n/a          n/a      ``doc/integration.rst``
``bc41900`` rebuilt     16     GDS             +12.80    0           +11.48  n/a       0    n/a          n/a      ``doc/integration.rst``
rebuild at ``44ae085``  16     GDS, all three  +12.07    0           +9.89   n/a       0    44,932       129,961  ``release.rst``
Rev D at ``790b73f``    16     GDS (ECO)       +10.98    0           +9.92   n/a       0    44,945       130,055  ``eco-revd.rst``
shift first form        16     GDS             +4.42     0           +10.32  n/a       0    n/a          n/a      ``scan-enable-shift.rst``
scmb at ``6812e8e``     16     GDS             +12.16    0           +6.08   n/a       0    45,147       131,944  ``scan-enable-shift.rst``
Rev B at ``6812e8e``    16     GDS (ECO)       +12.16    0           +6.08   n/a       0    45,159       132,031  ``scan-enable-shift.rst``
Rev D AND2 ``6812e8e``  16     GDS (ECO)       -23.77    -23.77      +6.08   n/a       0    45,159       132,031  ``scan-enable-shift.rst``
Rev D at ``49f8026``    16     GDS (ECO)       +12.06    0           +6.08   n/a       0    45,159       132,031  ``scan-enable-shift.rst``
Rev C at ``83dff2c``    16     GDS (ECO)       +12.10    0           +6.08   n/a       0    45,159       132,031  ``scan-enable-shift.rst``
Rev D at ``83dff2c``    16     GDS (ECO)       +12.10    0           +6.08   n/a       0    45,159       132,031  ``scan-enable-shift.rst``
``da0d81b`` rebuilt     16     GDS             +12.07    0           +9.89   n/a       0    44,932       129,961  ``scan-enable-shift.rst``
======================  =====  ==============  ========  ==========  ======  ========  ===  ===========  =======  ========================

(1) Overflowing tracks of a trial global route of this placement, outside the flow.

(2) Tracks over the global router's adjusted capacity (every such edge still has
free tracks). Detailed routing ended with 0 violations on both runs.

The rows "scmb with spares" and "Rev B with spares" are the base flow of
``f79fdcc`` and Rev B's ECO of ``52f0a88``; the Rev C row's ECO proves every
cut, as does Rev B's since, with the same result.
The two rebuilt rows repeat their commits' layouts, with the same slack, for
the trace of the clock spread at SS in the integration notes (section
Clock-tree spread at SS). The row "rebuild at ``44ae085``" is one
``make revc-layout`` on a clean build folder, which built all three revisions
again for the runs of release 1.1. Its figures are the base's, and Rev B and
Rev C also came out with the slack of their rows above (``release.rst``).
The Rev D row's layout was built again in the build folder of the release
runs by ``make revd-layout`` at ``d6161d2``, after the ECO procedures were
shared. Rev B's and Rev C's ECO stages ran again there with byte-identical
databases, and Rev D's final DEF came out byte-identical to the row's.

The row "shift first form" is the base built with an uncommitted shift SDC that
kept the clocks unrelated in mode ``shift`` and cut each clock's ``scan_en``
budget at the other's registers; sign-off refused those constraints, and on
this layout the ``ring_clk`` budget missed hold at FF by 48.9 ps. From
``6812e8e`` on, the rows are the layouts with ``scan_en`` timed in mode
``shift``: Rev C at ``6812e8e`` (+12.06 ps) tapped a port's net and is
replaced by its row at ``83dff2c``, and the Rev D rows show the AND2 at the
ready register's data pin and the term moved to the cone's OR4 input. The
base and Rev B came out byte for byte the same at ``83dff2c`` and ``4b39cfe``.
The row "``da0d81b`` rebuilt" is release 1.2's base built again from a clean
clone with ``make layout``, for the trace of the setup margin (section Setup
margin of the rebuilt base); it repeats the row "scmb with spares".
Their sign-off verdicts are in ``scan-enable-shift.rst``.

Rows from the "layout trial" on give routed slack at SS with extracted wires
and hold at FF. From ``grt_fix`` on, the flow has a timing ECO stage after
routing, and the GDS rows give the slack after it, except the ``grt_fix`` row,
whose own run had no such stage (its second row is the stage run on its routed
database). The ``tbfix`` run and the last row are the same committed flow and
came out identical. The last row's sign-off run (``signoff-second-full-run.rst``)
gives +5.4 ps setup and +3.2 ps hold at the worst mode and corner; +3.3 ps setup
and +3.3 ps hold are the figures of the first whole sign-off run, on the layout of
``cc0ba9d`` (``signoff-first-full-run.rst``). Its synthesis gave 107,731 cells; the cell column
there counts placed logic cells without taps and fill (repair and clock tree buffers included).

The ``scmb`` run synthesized 90,872 cells (``lane-count.rst``), and its
placement is shown in ``scmb-placement.png``.

For placement rows, design area is the placed cells and the 36 macros, and
cells are the placed logic cells without taps and macros. Synthesis rows give
the synthesis report's area (cells and macros) and the netlist's cells. The placement trials and the ``scmb`` row used successive
revisions of the RTL, so only rows that name the same database compare
directly: the two "placement" rows start from one power-grid database.

Records
-------

- ``lane-count.rst``: cells at 8, 16 and 20 lanes, the choice of 16, and the
  combine counts at 8 lanes (``make lane-combine``).
- ``first-placement.rst``: the floorplan at the real area, timing at
  placement, and the RTL and constraint causes of the worst paths.
- ``unit-guides.rst``: region guides for the middle-region units, which failed.
- ``floorplan-check.rst``: the floorplan check failing on bad layouts.
- ``backend-pipelining.rst``: the RTL changes that took the core clock from
  -536 ps to -3.7 ps at placement.
- ``routing-first.rst``: scan stitching, clock tree and routing to GDS.
- ``signoff-first-full-run.rst``: excerpts of the first whole sign-off run.
- ``equivalence-rtl.rst``: the proof of the final netlist against the RTL.
- ``global-route-overflow.rst``: global routing without overflow, and the
  timing ECO stage.
- ``review-layout.rst``: the prune path and the through-bus against the lane
  channels, with the congestion maps.
- ``signoff-second-full-run.rst``: the recorded whole sign-off run of the first
  freeze.
- ``reclose.rst``: the base re-closed at the padded buffer stride, the hold
  analysis and fix, and the recorded whole sign-off run of ``bc41900``.
- ``mutants.rst``: the control mutants that survived, and the tests added for
  them.
- ``eco-revb.rst``: Rev B as an ECO on the routed base, its two attempts, its
  checks and its whole sign-off runs.
- ``release.rst``: the release runs of releases 1.0, 1.1 and 1.2.
- ``spare-pool.rst``: the base closed again with the spare-cell pool, what the
  pool cost, and its recorded whole sign-off run.
- ``eco-revc.rst``: Rev C as a metal-only ECO on Rev B from the spares, its
  checks and its whole sign-off run.
- ``eco-revd.rst``: Rev D as a metal-only ECO on Rev C from one spare gate,
  the endpoint proofs that found the change, and its checks.
- ``scan-enable-shift.rst``: ``scan_en`` timed in mode ``shift`` and the size
  check at the plan: the constraints, the check that fails before the change,
  the rebuilt layouts, the ``scan_en`` paths of every revision, and the
  recorded sign-off runs (base and Rev B pass, Rev D fails electrical on a
  port net that Rev C's ECO tapped, mended at ``83dff2c`` without a sign-off
  run yet).
- ``signoff.csv``: the main figures of the last recorded run, written by the sign-off
  command (``make signoff SIGNOFF_FLAGS=--record``), which later runs compare
  against. It is not edited by hand.
