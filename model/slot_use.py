#!/usr/bin/env python3
import argparse
import random
import statistics
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from yapok_fe_model import LINKS, RULES, SLOT, Block, GreedySource  # noqa: E402

BATCH = 1000   # slots a batch, for the batch-means error


def run(job):
    rule, cells_per_link, limit, far_end_delay, seed, warmup, slots = job
    rng = random.Random(seed * 1000 + cells_per_link)
    block = Block(cells_per_link, limit, far_end_delay, rule=rule)
    source = GreedySource(lambda link, cycle: rng.randrange(LINKS))
    for _ in range((warmup + slots) * SLOT):
        block.step(source)
    counts = block.slot_matches[warmup:warmup + slots]
    batches = [sum(counts[k:k + BATCH]) / (LINKS * BATCH) for k in range(0, slots, BATCH)]
    return job, sum(counts) / (LINKS * slots), batches, block.limit_blocked


def main():
    parser = argparse.ArgumentParser(description="Slot use under uniform full load.")
    parser.add_argument("--slots", type=int, default=20000)
    parser.add_argument("--warmup", type=int, default=1000)
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--limit", type=int, default=32)
    parser.add_argument("--far-end-delay", type=int, default=8)
    parser.add_argument("--sizes", default="24-32")
    parser.add_argument("--rules", default=",".join(RULES))
    parser.add_argument("--low-limits", default="4,5,6",
                        help="limits tried at the largest size with the plan's rule")
    args = parser.parse_args()

    low, high = (int(x) for x in args.sizes.split("-"))
    sizes = list(range(low, high + 1))
    rules = args.rules.split(",")
    jobs = [(rule, size, args.limit, args.far_end_delay, seed, args.warmup, args.slots)
            for size in sizes for rule in rules for seed in range(1, args.seeds + 1)]
    low_limits = [int(x) for x in args.low_limits.split(",") if x]
    jobs += [("plan", high, limit, args.far_end_delay, seed, args.warmup, args.slots)
             for limit in low_limits for seed in range(1, args.seeds + 1)]

    start = time.time()
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, jobs))
    elapsed = time.time() - start

    table = {}
    for job, share, batches, blocked in results:
        rule, size, limit = job[0], job[1], job[2]
        entry = table.setdefault((rule, size, limit), {"share": [], "batches": [], "blocked": 0})
        entry["share"].append(share)
        entry["batches"] += batches
        entry["blocked"] += blocked

    def cell(rule, size, limit):
        entry = table[(rule, size, limit)]
        return 100 * statistics.mean(entry["share"])

    def error(rule, size, limit):
        batches = table[(rule, size, limit)]["batches"]
        return 100 * 2 * statistics.stdev(batches) / len(batches) ** 0.5

    print(f"slot use, {args.slots} slots after {args.warmup} of warm-up, seeds 1 to {args.seeds}, "
          f"limit {args.limit}, far-end delay {args.far_end_delay} cycles, {elapsed:.0f} s")
    print()
    width = 14
    rule_names = {"plan": "plan's rule", "priority": "priority both", "plain": "no priority",
                  "accept_both": "accept both"}
    line = "=" * 15 + "  " + "  ".join("=" * width for _ in rules)
    print(line)
    print(f"{'CELLS_PER_LINK':15}  " + "  ".join(f"{rule_names.get(r, r):{width}}" for r in rules))
    print(line)
    for size in sizes:
        print(f"{size:<15}  " + "  ".join(f"{cell(r, size, args.limit):{width}.2f}" for r in rules))
    print(line)
    worst = max(error(r, s, args.limit) for r in rules for s in sizes)
    spreads = [max(table[(r, s, args.limit)]["share"]) - min(table[(r, s, args.limit)]["share"])
               for r in rules for s in sizes]
    print()
    print(f"largest 95% half-width from {BATCH}-slot batch means: {worst:.2f} points; "
          f"largest spread between seeds: {100 * max(spreads):.2f} points")

    if low_limits:
        print()
        line = "=" * 6 + "  " + "=" * 14 + "  " + "=" * 22
        print(line)
        print(f"{'limit':6}  {'slot use (%)':14}  {'requests held by limit':22}")
        print(line)
        for limit in low_limits + [args.limit]:
            key = ("plan", high, limit)
            if key in table:
                print(f"{limit:<6}  {cell('plan', high, limit):<14.2f}  {table[key]['blocked']:<22}")
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
