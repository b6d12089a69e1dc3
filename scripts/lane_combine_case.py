#!/usr/bin/env python3
"""Writes one case for measuring combine counts at a lane count: one configuration, the reference search space,
and a number of occasions at one input timing.

  paced         each occasion pauses before its last beat, as at the equalizer's symbol rate (exact counts)
  last_symbol   the last symbol of each occasion back to back, with the pause after the occasion
  back_to_back  every beat at one beat a cycle, with no gap between occasions

The expected stream is the reference model's. The model's release timeline is not used, because it has no
ingress holds and rejects occasions that arrive back to back; the stream then differs wherever the RTL cuts a
release, so only the combine counts of such a run are read."""
import argparse
import os
import random
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import gen_cases  # noqa: E402
from constants import L_REL  # noqa: E402
from scmb_model import Combiner, config_ops, encode_op, reference_config, run_ops  # noqa: E402

TIMINGS = ("paced", "last_symbol", "back_to_back")


def case_ops(lanes, occasions, timing):
    cfg = reference_config()
    source = gen_cases.uniform_llrs(random.Random(101))
    ops = config_ops(cfg)
    if timing == "back_to_back":
        ops += gen_cases.traffic(cfg, lanes, source, occasions, gaps={n: 0 for n in range(occasions - 1)},
                                 exact=False)
    elif timing == "last_symbol":
        ops += gen_cases.traffic(cfg, lanes, source, occasions, back_to_back=tuple(range(occasions)))
    else:
        ops += gen_cases.traffic(cfg, lanes, source, occasions)
    ops += [encode_op(gen_cases.OP_DRAIN), encode_op(gen_cases.OP_END)]
    # The commit is measured, so that the bench prints the combine count of every pass.
    ops = [(code, arg | gen_cases.COMMIT_MEASURED, data) if code == gen_cases.OP_COMMIT else (code, arg, data)
           for code, arg, data in ops]
    return cfg, gen_cases.mark_loads(ops, lanes)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--occasions", type=int, required=True)
    parser.add_argument("--timing", choices=TIMINGS, required=True)
    parser.add_argument("--out", required=True, help="folder that takes tests/cases/TIMING")
    args = parser.parse_args()

    cfg, ops = case_ops(args.lanes, args.occasions, args.timing)
    model = Combiner(args.lanes)
    loaded = []
    for op in ops:
        run_ops(model, [op])
        if op[0] == gen_cases.OP_COMMIT:
            op = (op[0], op[1], model.config.beats | (model.layout.combine_cycles() << 16))
        loaded.append(op)
    count = model.layout.combine_cycles()
    meta = [len(loaded), len(model.output), count, cfg.beats, model.pass_count, L_REL]
    gen_cases.write_case(os.path.join(args.out, "tests", "cases", args.timing), loaded, model, meta)
    print(f"{args.timing}: {args.lanes} lanes, {args.occasions} occasions, {model.pass_count} passes, "
          f"model combine count at the equalizer's rate {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
