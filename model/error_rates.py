#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# error_rates.py  Stronger user's symbol error rate after P3
# -----------------------------------------------------------------------------

import argparse
import random
import sys
import time

import cce_model as model
import gen_cases

LENGTH   = 2048
SEGMENTS = LENGTH // model.SEGMENT_LENGTH

# =============================================================================
# One burst
# =============================================================================


def burst_errors(rng, mod, split_code, gap_db, snr_db):
    pilots = gen_cases.random_pilots(rng)
    channel = gen_cases.constant_channel(rng, SEGMENTS, gap_db, snr_db)
    samples, truth = gen_cases.make_burst(rng, LENGTH, mod, split_code, pilots, channel)
    trace = {}
    model.process_burst(samples, mod, split_code, pilots, trace)

    # an invalid weight counts every symbol of its segment as wrong
    strong = channel.strong_user(0)
    errors = 0
    for entry in trace["P3"]:
        start = model.SEGMENT_LENGTH * entry["segment"]
        for k, one in enumerate(entry["slices"], start):
            if one.index != truth["data"][strong][k] or not one.valid:
                errors += 1
    return errors


# =============================================================================
# Points
# =============================================================================


def parse_point(text):
    name, _, code = text.partition(":")
    mods = {"qpsk": model.QPSK, "8psk": model.PSK8}
    if name.lower() not in mods or not code.isdigit() or int(code) > 7:
        raise argparse.ArgumentTypeError("point %r is not MOD:CODE (qpsk or 8psk, 0 to 7)" % text)
    return mods[name.lower()], int(code)


def measure(point, bursts, seed, gap_db, snr_db):
    # Every point draws from its own generator, so a point gives the same
    # figures whether it is run alone or with others.
    mod, split_code = point
    rng = random.Random(seed * 100 + mod * 10 + split_code)
    errors = 0
    bad_bursts = 0
    for _ in range(bursts):
        count = burst_errors(rng, mod, split_code, gap_db, snr_db)
        errors += count
        bad_bursts += 1 if count else 0
    return errors, bad_bursts


def main():
    parser = argparse.ArgumentParser(
        description="Measure the stronger user's symbol error rate after P3 on the model.")
    parser.add_argument("points", nargs="+", type=parse_point, metavar="MOD:CODE",
                        help="modulation and power-split code, for example 8psk:6")
    parser.add_argument("--bursts", type=int, default=100, help="bursts per point")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--gap", type=float, default=12.0, help="weaker user's level below, dB")
    parser.add_argument("--snr", type=float, default=30.0, help="stronger user's SNR, dB")
    args = parser.parse_args()
    if args.bursts < 1:
        parser.error("--bursts must be at least 1")

    print("seed %d, %d bursts of %d symbols per point, gap %.1f dB, SNR %.1f dB"
          % (args.seed, args.bursts, LENGTH, args.gap, args.snr))
    print("%-5s %4s %7s %11s %10s %8s %10s %8s" % ("mod", "code", "bursts", "with errors",
                                                   "symbols", "errors", "rate", "seconds"))
    for point in args.points:
        start = time.time()
        errors, bad_bursts = measure(point, args.bursts, args.seed, args.gap, args.snr)
        symbols = args.bursts * LENGTH
        print("%-5s %4d %7d %11d %10d %8d %10.2e %8.0f"
              % ("8psk" if point[0] else "qpsk", point[1], args.bursts, bad_bursts, symbols,
                 errors, errors / symbols, time.time() - start))
        sys.stdout.flush()
    return 0


if __name__ == "__main__":
    sys.exit(main())
