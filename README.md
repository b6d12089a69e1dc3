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

The routed layout (389.4 x 194.9 um core): accumulator lanes in a north and a
south band, the CORESET buffer pairs at the west, the through-bus pins over
the macro columns.

## Status

Figures come from the layout of commit `cc0ba9d` (RTL of `9341100`) and its
first whole sign-off run (`runs/signoff-first-full-run.rst`). Later commits
changed tests, documents and scripts, and moved shared RTL functions into the
package with a byte-identical synthesized netlist. The
design is **not signed off**: that run passed every check except `record`, which
needs one more whole run with `--record`, so its verdict with today's pending
list is SIGNOFF OPEN. Open items stand in `signoff/pending` with their figures
and reasons.

| Target (the specification's) | Measured | Run | State |
|---|---|---|---|
| Core clock 1474.56 MHz at SS with 5% OCV, 20 ps uncertainty | setup slack +3.3 ps | sign-off slack | met |
| Hold at FF, 8 ps uncertainty | hold slack +3.3 ps | sign-off slack | met |
| Combine cycles, reference search space, at most 230 | 212 | testbench run workload | met |
| Release latency, at most 7 cycles | 6 | testbench run workload | met |
| Port budgets (equalizer 305 ps, decoder 271 ps, through-bus 373 ps, ring 8 ns) | in the SDC, port skew 15 ps | sign-off sdc, clocks | met |
| SLVT at most 28% of cells | 0% (LVT and RVT only) | synthesis settings | met |
| Starting utilization 56% | 55.9% at the floorplan (core 389.4 x 194.9 um), 58.8% routed | flow, sign-off placement | met |
| Signal routing M1 to M7, power M8 and M9 | M1 to M7 | sign-off routing | met |
| Static IR drop at most 2% per rail | 1.40% (estimate: typical-only macro power) | sign-off ir | met |
| Zero pin-access failures at macro pins | 0 | router report `9_route.pin_access.rpt` | met |
| About 82,000 cells at 16 lanes | 107,695 synthesized | sign-off size | above the estimate (`runs/backend-pipelining.rst`) |
| Router DRC, DRC deck, LVS | 0, 0, pass | sign-off routing, drc, lvs | met |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), design
  review table (`doc/design_review.rst`) and integration notes.
- Reference model (`model/`) and the generated cases (`tests/cases/`).
- Full RTL at 16 lanes, all 36 macros; testbench with eleven runs, all
  passing; coverage over 90%; mutants 30 of 30 and 18 of 20 in control logic.
- Flow from synthesis through scan stitching, clock tree, routing and GDS,
  with the floorplan check; equivalence of the flow's netlist against the RTL.

Open:

- `record`: no `runs/signoff.csv` until a whole run with `--record`.
- Our own equivalence proof of the netlist against the RTL (`make equiv-rtl`)
  ends undecided since the back end was pipelined; the layout step
  (`make equiv-layout`) passes, and so do the sign-off command's equiv and rtl
  checks. CI reports the RTL step as the listed open item `equivalence_rtl`.
- Global route ends with 62 tracks over the adjusted capacity before detailed
  routing, which clears them (`runs/routing-first.rst`).
- Our own scan shift simulation through the chains, the four-state reset
  simulation of the netlist and a `make signoff` target are not written yet.
- The combine goal holds when phase A ends before the last input beat, as at
  the equalizer's symbol rate. With the 108 beats of the last symbol back to
  back the reference model estimates 254 cycles for the reference search space.
  The phase B gather is the limit: each symbol's segment starts on the same
  buffer macro.
- The RTL is not frozen and the outline is not fixed yet.
- Rev B (erasure) is specified but not built.

## Using the repository

Tools the project needs: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, and
OpenROAD, KLayout, Yosys, Verilator, Python 3 and ImageMagick.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks by the sign-off command (lock, design, bench, coverage, mutants), the flow through GDS with the floorplan check, `--early` on the placed design, equivalence of the final netlist |
| `make sim` | every testbench run in four-state simulation |
| `make flow` | synthesis through placement, with the picture |
| `make layout` | through the final database, GDS and picture |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |
| `python3 model/selftest.py` | the model's own checks |
| `signoff run signoff/scmb.toml` | the whole sign-off (about 30 minutes) |

`build/` is a local folder (a link to a cache folder is convenient); a run
rebuilds everything in it from the committed files. Stages rerun when the
content of their inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `rtl/files.f` in compile order |
| `tb/` | testbench and the simulation models of the macro and the instantiated kit cells |
| `model/`, `tests/cases/` | reference model and the cases it writes |
| `constraints/` | SDC by mode (`func`, `shift`), by clock and interface |
| `flow/`, `scripts/` | layout scripts (OpenROAD commands) and the floorplan check |
| `tools/` | everything that names the tools: synthesis script, make include, hooks |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | table of runs, run records, layout pictures, report excerpts |
