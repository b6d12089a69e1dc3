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

## Status

The design is **signed off** for the base revision: a whole run of
`make signoff` gave SIGNOFF PASS with every check of the sign-off command and
passed every one of our own checks (`runs/signoff-second-full-run.rst`). The
figures below come from that run, on the layout of commit `ee7488b`, whose RTL
is frozen at commit `ef8adee`; `runs/signoff.csv` records them.
`signoff/pending` is empty. Later commits changed documents and moved
procedures that several flow scripts share into `flow/procs.tcl`; the flow then
rebuilt the same final DEF, GDS and netlist, byte for byte. Rev B (the
erasure ECO) is not built yet.

| Target (the specification's) | Measured | Run | State |
|---|---|---|---|
| Core clock 1474.56 MHz at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | setup slack +5.4 ps (the flow's own: +12.0 ps) | sign-off slack | met |
| Hold at FF, 8 ps uncertainty | hold slack +3.2 ps | sign-off slack | met |
| Ring clock 61.44 MHz, scan shift 100 MHz | slack positive in both modes | sign-off slack | met |
| Combine cycles, reference search space, at most 230 | 212 | testbench run workload | met |
| Release latency, at most 7 cycles | 6 | testbench run workload | met |
| Port budgets (equalizer 305 ps, decoder 271 ps, through-bus 373 ps, ring 8 ns) | in the SDC, port skew 16.8 ps of 33.9 | sign-off sdc, clocks | met |
| Functional and scan shift modes, full scan, clock gating | 8 chains shifted bit by bit on the routed netlist, 17 clock gates | scan_shift, sign-off slack | met |
| SLVT at most 28% of cells | 0.33% (421 of 128,268, from the timing ECO) | layout_targets | met |
| Starting utilization 56%, 2:1 outline | 55.9%, core 389.448 x 194.940 um, fixed at RTL freeze | flow, layout_targets | met |
| Signal routing M1 to M7, power on M8 and M9 | 0 nets above M7 | sign-off routing | met |
| Static IR drop at most 2% per rail | VDD 1.25%, VSS 1.27% (estimate: typical-only macro power) | sign-off ir | met |
| Zero pin-access failures at macro pins | 0 of 5,004 signal pins | router report, layout_targets | met |
| Global route with no overflow | 0 tracks over | `runs/global-route-overflow.rst` | met |
| No control output unknown after reset | none, four-state from X | reset_state | met |
| Router DRC, DRC deck, LVS | 0, pass, pass | sign-off routing, drc, lvs | met |
| Netlist equal to the RTL | proved (final netlist, every power-up) | equivalence_rtl | met |
| About 82,000 cells at 16 lanes | 107,695 synthesized | sign-off size | above the estimate (`runs/backend-pipelining.rst`) |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), design
  review table (`doc/design_review.rst`) and integration notes, with the
  hand-off views.
- Reference model (`model/`) and the generated cases (`tests/cases/`).
- RTL at 16 lanes with all 36 macros, frozen at commit `ef8adee`; the outline
  is fixed with it.
- Testbench with twelve runs, all passing, among them a commit with live
  hypotheses (`commit_live`); coverage 99.88% of lines and 99.39% of branches;
  mutants 30 of 30 and 18 of 20 in control logic.
- Flow from synthesis through scan stitching, clock tree, routing, a timing ECO
  on the routed database and GDS; the hand-off views; `make signoff` with our
  own checks. CI runs the flow through detailed routing and GDS, fails on
  negative routed slack, and proves the final netlist equal to the RTL.

Open, and not failing any check:

- Rev B (erasure) is specified but not built.
- Hold inside the block is +3.2 ps at sign-off. Flat timing at the chip level
  may read hold a few ps worse than the block alone, which this margin may not
  cover.
- The combine goal holds when phase A ends before the last input beat, as at
  the equalizer's symbol rate. With all symbols back to back the reference
  model estimates 254 cycles for the reference search space, because each
  symbol's segment starts on the same buffer macro and phase B is then limited
  by the gather.
- The sign-off RTL check leaves 9 of 70,665 compare points to random cycles;
  our own proof covers them.

## Using the repository

Tools the project needs: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, and
OpenROAD, KLayout, Yosys, Verilator, Python 3 and ImageMagick.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks by the sign-off command (lock, design, bench, coverage, mutants), the flow through detailed routing and GDS with the floorplan check, routed slack, the sign-off placement, macro and grid checks, `--early` on the placed design, and equivalence of the final netlist with the RTL |
| `make signoff` | from a clean checkout: the flow to GDS, the hand-off views, the whole sign-off run and then our own checks (`make own-checks`) |
| `make layout` | the flow through the final database, GDS and picture |
| `make views` | the hand-off views in `build/scmb/views/` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) |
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
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | table of runs, run records, layout pictures, report excerpts, `signoff.csv` |
