#!/usr/bin/env python3
"""Edge rate of the random run's last section over many random orders.

The bench's random run ends with all 1,024 nodes in one random order, sent three times back to back,
with the router taking four cycles to turn each in_credit into an in_valid, and prints the rate of that
stream for the one order that its seed gives. In the bench's run about a third of the stream's edges
start their node's round and read no bank. This script measures the stream with every node's round in
progress (each node gets one edge, nodes in turn, before the measured stream), or with --new-rounds as
the bench sends it. It writes the random run again with seeds
FIRST to FIRST + COUNT - 1 (the bench's own seed among them when it falls in that range), runs the
bench's simulator on each in a folder of its own, and prints each order's rate and credit stall cycles,
then the range and mean. A run without its BENCH PASS verdict or without both figures stops the script
with an error. It is a measurement, not a test: the bench's own random run stays as it is.
"""
import argparse
import concurrent.futures
import os
import re
import statistics
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tb"))
import gen_vectors  # noqa: E402

RATE = re.compile(r"^FIGURE edges_per_kcycle_random_order ([0-9.]+)$", re.M)
STALLS = re.compile(r"^FIGURE credit_stall_cycles_random_order ([0-9]+)$", re.M)


def one_order(bench, out, seed, new_rounds):
    folder = os.path.join(out, "seed_%d" % seed)
    vectors = os.path.join(folder, "tb", "vectors")
    os.makedirs(vectors, exist_ok=True)
    function, _ = gen_vectors.RUNS["random"]
    script = gen_vectors.Script("random", seed)
    function(script, rounds_in_progress=not new_rounds)
    with open(os.path.join(vectors, "random.vec"), "w") as handle:
        handle.write(script.text())
    result = subprocess.run([bench, "+test=random", "+period_ns=1.111"], cwd=folder,
                            capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    with open(os.path.join(folder, "random.log"), "w") as handle:
        handle.write(log)
    rate = RATE.search(log)
    stalls = STALLS.search(log)
    if "BENCH PASS" not in log or not rate or not stalls:
        raise RuntimeError("seed %d: no BENCH PASS or no rate figures, see %s" % (seed, folder))
    return seed, float(rate.group(1)), int(stalls.group(1))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bench", default=os.path.join(ROOT, "build", "bench", "make", "obj", "bench"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "bench", "orders"))
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--new-rounds", action="store_true",
                        help="the stream as the bench sends it, a third of its edges starting a round")
    args = parser.parse_args(argv)
    if not os.access(args.bench, os.X_OK):
        raise SystemExit("no bench simulator at %s (make build/bench/make/obj/bench)" % args.bench)
    seeds = range(args.first, args.first + args.count)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = sorted(pool.map(lambda seed: one_order(args.bench, args.out, seed, args.new_rounds), seeds))
    for seed, rate, stalls in results:
        print("seed %4d  %6.1f messages per 1,000 cycles  %3d cycles with a message and no credit" % (seed, rate, stalls))
    rates = [rate for _, rate, _ in results]
    stalls = [count for _, _, count in results]
    low = sum(1 for rate in rates if rate < 985.0)
    print("rounds: %s" % ("as the bench sends them" if args.new_rounds else "every node's round in progress"))
    print("orders %d: rate %.1f to %.1f, mean %.1f messages per 1,000 cycles; %d to %d cycles with a message "
          "and no credit; %d orders under 985.0" % (len(rates), min(rates), max(rates), statistics.mean(rates),
                                                     min(stalls), max(stalls), low))
    return 0


if __name__ == "__main__":
    sys.exit(main())
