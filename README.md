# Battambang-SCMB

The control-channel repetition soft combiner of an NR RedCap and NB-IoT modem.
It takes equalized control-region LLRs (eight 6-bit LLRs a beat), keeps two
monitoring occasions in a CORESET buffer, adds every occasion into 8-bit
saturating soft sums for up to 64 decoding hypotheses (four repetition starts
of 16 candidates) in 16 accumulation lanes, prunes weak hypotheses and streams
the survivors, requantized to 6 bits, 16 LLRs a beat with a 32-bit
descriptor, to the polar and convolutional decoders. Configuration arrives on
an 8-bit register ring. The block is flat ASAP7 at 1474.56 MHz with 36
`fakeram_256x64` macros, and it carries two pipeline stages of the
neighbouring 257-bit demapper-to-LDPC bus.

![Routed layout](runs/scmb-routed.png)

The routed layout (core 389.448 x 194.940 um, die 393.768 x 199.260 um):
accumulator lanes in a north and a south band, the CORESET buffer pairs at the
west, the through-bus pins over the macro columns with their two flop stages
in strips at the top and bottom of the middle region.

Rev B's routed layout (`runs/scmb_revb-routed.png`, written by
`make revb-layout`) is the same at this scale: its 147 added cells sit in the
control logic of the hypothesis table, the lanes and the release unit.

## Status

Release 1.0 is commit `5759f4d`. Both revisions are
**signed off** at it:

- Base: a release run (`make signoff-base SIGNOFF_FLAGS=--release`) of a clean
  checkout of commit `1013595` gave SIGNOFF PASS (29 checks passed; frozen,
  antenna, rebuilt, levels and faults not applicable), and all eight of our own
  checks passed. The base's RTL, constraints and flow are the same at
  `1013595` and at release 1.0, so its stages rebuild to the same database.
  The RTL is frozen at commit `c4f368f` and the flow at `bc41900`, whose whole
  recorded run also gave SIGNOFF PASS (`runs/reclose.rst`).
- Rev B (the erasure ECO on the routed base): a release run
  (`make signoff-revb SIGNOFF_FLAGS=--release`) of a clean checkout of
  `5759f4d` gave SIGNOFF PASS (30 checks passed; antenna, rebuilt, levels and
  faults not applicable), and all seven of its own checks passed. Its recorded
  whole run of `ecf8ab5` had passed every item and failed only on three
  pending rows of the first ECO attempt, under which nothing failed any more;
  `5759f4d` removed them (`runs/eco-revb.rst`).

The release runs and their report lines are in `runs/release.rst`.
`runs/signoff.csv` holds the recorded figures of both revisions, which every
later run must meet within 2%.

| Target (the specification's) | Base | Rev B | Sign-off item | State |
|---|---|---|---|---|
| Core clock 1474.56 MHz at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | setup +11.7 ps | setup +12.8 ps | slack | met |
| Hold at FF, 8 ps uncertainty | +11.2 ps | +11.2 ps | slack | met |
| Ring clock 61.44 MHz, scan shift 100 MHz | positive in both modes | positive in both modes | slack | met |
| Combine cycles, reference search space, at most 230, at every input timing | 169 (back to back and paced) | 169 | bench, run workload | met |
| Release latency, at most 7 cycles | 6 | 6 | bench, run workload | met |
| Port budgets and port skew (at most 33.9 ps) | 10.2 ps | 10.3 ps | sdc, clocks | met |
| Full scan, clock gating | 8 chains shifted bit by bit on the routed netlist | 8 chains shifted, new flops on chains 4 and 5 | own check scan_shift | met |
| SLVT at most 28% of cells | 0.22% (282 of 129,274) | 0.59% (761 of 129,414) | own check layout_targets | met |
| Starting utilization 56%, 2:1 outline, die at most 78,463 um2 | 78,462 um2, core 389.448 x 194.940 um | same outline (frozen) | goals, own check layout_targets | met |
| Signal routing M1 to M7, power on M8 and M9 | 0 nets above M7 | 0 nets above M7 | routing | met |
| Static IR drop at most 2% per rail | VDD 1.30%, VSS 1.26% (estimate: typical-only macro power) | VDD 1.30%, VSS 1.26% (estimate) | ir | met |
| Zero pin-access failures at macro pins | 0 of 5,004 signal pins | 0 | own check layout_targets | met |
| Router DRC, DRC deck, LVS | 0, pass, pass | 0, pass, pass | routing, drc, lvs | met |
| No control output unknown after reset | none, four-state from X | none | own check reset_state | met |
| Netlist equal to the RTL | proved | proved (patched RTL) | equiv, rtl, own equivalence checks | met |
| ECO: at most 150 cells added, 400 moved | n/a | 147 added, 1 moved; frozen ports, pins, outline and clock tree pass | frozen, goals | met |
| Planned size about 107,000 synthesized cells (specification, section Planned size) | 107,226 synthesized, 129,274 placed | 107,383 synthesized, 129,414 placed | size | met |

Base figures come from the release run of `1013595`, Rev B's from its recorded whole run of `ecf8ab5`,
unless the item names one of our own checks, whose figures come from the same
runs. Power in the same runs: base 174.7 mW, Rev B 174.8 mW (estimates:
the macros' power is typical only). The plan's first estimate was 82,000 cells;
the specification's section Planned size gives the measured size and its causes
(pipelining, scan, repair).

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), design
  review table with the reviews of the padded buffer stride and of both Rev B
  patches (`doc/design_review.rst`), and integration notes for both revisions
  (`doc/integration.rst`).
- Reference model (`model/`) with the combine goal checked at 8, 16 and 20
  lanes and both input timings, and the generated cases (`tests/cases/`).
- RTL at 16 lanes with all 36 macros, frozen at `c4f368f`.
- Testbench with twelve runs, all passing, coverage 99.88% of lines and 99.39%
  of branches, and mutants 30 of 30 and 18 of 20 in control logic, whose two
  survivors are shown equivalent (`runs/mutants.rst`).
- Flow from synthesis to GDS with a timing ECO on the routed database, hand-off
  views of both revisions (`make views`, `make views-all`), and `make signoff`
  for both revisions.
- Rev B: the patch (`eco/revb.patch`, `eco/README.rst`) with six erasure runs
  in place of six base runs, the ECO on the routed base (`flow/revb_eco.tcl`,
  `scripts/eco_difference.py`) with 147 cells added and setup met, its own
  checks, and its record (`runs/eco-revb.rst`).
- CI (`.ci/run`, `make ci`) runs the sign-off function checks, the base flow
  through detailed routing and GDS with its checks and equivalence, and the
  Rev B testbench. The Rev B ECO stage itself runs in `make signoff` (about 5
  minutes after the base), not in CI.

Open:

- Rev B's change is larger than the plan's sizing of about 60 gates and three
  flops: it takes 114 gates and four flops, because the held thresholds,
  repetition counts and `first` flags, the release unit's repetitions and the
  count of entries closed with every repetition erased change more than the
  lanes' write enables. The fourth flop (`prune_held`) lets the prune flags
  hold after an erased pass instead of a gate in each of 64 entries.
- Three Rev B cases are not testbench runs: a release cut next to an erased
  pass (the first reviewer's own case passed), `prune_held` held over two
  erased passes in a row with stale flags set, and a pass with both a void
  close and real prunes with a snapshot between the void count and
  `dec_pass_done`. The second review found the RTL right for them by reasoning
  (`doc/design_review.rst`).
- Back-to-back combine counts are held to the limit of 230 but not compared
  exactly with the model, which leaves the ingress holds out and gives an upper
  bound (205 at 16 lanes, against 169 measured).
- 8 lanes would miss the combine goal with the last symbol back to back
  (model estimate 390, RTL 366 in a review's run); the design stays at 16.
- The sign-off RTL check leaves 9 compare points to random cycles; our own
  proof covers them.

## Using the repository

Tools the project needs: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, and
OpenROAD, KLayout, Yosys, Verilator, Python 3 and ImageMagick.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks by the sign-off command (lock, design, bench, coverage, mutants), the flow through detailed routing and GDS with the floorplan check, routed slack, the sign-off placement, macro and grid checks, `--early` on the placed design, equivalence of the final netlist with the RTL, and the Rev B testbench |
| `make signoff` | from a clean checkout, for the base and then Rev B: the flow to GDS (the ECO for Rev B), the hand-off views, the whole sign-off run and then our own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `--release` applies the release bars (`make signoff-base`, `make signoff-revb` run one revision) |
| `make layout` | the flow through the final database, GDS and picture |
| `make views`, `make views-all` | the hand-off views in `build/scmb/views/` (and `build/scmb_revb/views/` for Rev B): GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC of both modes |
| `make revb`, `make revb-bench` | the patched Rev B copy under `build/revb/`, and its testbench checks |
| `make revb-layout`, `make revb-own-checks` | the Rev B ECO on the base's final database, and our own checks of it |
| `make sim` | every testbench run in four-state simulation |
| `make scan-sim`, `make reset-sim` | the scan shift and four-state reset benches on the routed netlist |
| `make equiv` | equivalence of the final netlist with the RTL and with the scan-swapped netlist |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |
| `python3 model/selftest.py` | the model's own checks |

`build/` is a local folder (a link to a cache folder is convenient); a run
rebuilds everything in it from the committed files. Stages rerun when the
content of their inputs changes. The layout stages run at a fixed 8 threads,
at which they repeat exactly.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `rtl/files.f` in compile order |
| `tb/` | testbench, the gate-level scan and reset benches, and the simulation models of the macro and the instantiated kit cells |
| `model/`, `tests/cases/` | reference model and the cases it writes |
| `constraints/` | SDC by mode (`func`, `shift`), by clock and interface |
| `flow/`, `scripts/` | layout scripts (OpenROAD commands), the floorplan check and our own sign-off checks |
| `tools/` | everything that names the tools: synthesis script, make includes, hooks |
| `eco/` | the Rev B patch, its make rules and notes |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | table of runs, run records (the release runs in `runs/release.rst`), layout pictures, report excerpts, `signoff.csv` |
