#!/usr/bin/env python3
import argparse
import time

import numpy as np

import batch
from make_cases import Spec, make_burst


def main():
    parser = argparse.ArgumentParser(description="Iterations used by random full-length bursts.")
    parser.add_argument("--count", type=int, default=1024)
    parser.add_argument("--sigma", type=float, nargs="+", default=[95.0])
    parser.add_argument("--ones", type=float, default=0.5, help="share of ones in the payload")
    parser.add_argument("--flag-sigma", type=float, default=0.0, help="extra noise on the flags' symbols")
    parser.add_argument("--salt", type=int, default=900)
    parser.add_argument("--cap", type=int, default=6)
    args = parser.parse_args()

    print("%5s  %5s  %5s  %6s  %s" % ("sigma", "ones", "flag", "failed", "passed after 1 .. %d iterations" % args.cap))
    for sigma in args.sigma:
        start = time.time()
        spec = Spec(salt=args.salt, seed=0, sigma=sigma, ones=args.ones, flag_sigma=args.flag_sigma)
        made = [make_burst(spec, index) for index in range(args.count)]
        used = batch.iterations([m[0] for m in made], [m[1] for m in made], args.cap)
        counts = [int(np.sum(used == value)) for value in range(args.cap + 1)]
        print("%5g  %5g  %5g  %6d  %s  (%.0f s)" % (sigma, args.ones, args.flag_sigma, counts[0],
                                                   " ".join("%5d" % c for c in counts[1:]), time.time() - start))


if __name__ == "__main__":
    main()
