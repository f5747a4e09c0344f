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
REQUIRED = 93.0   # percent of output slots
IDLE_CLASSES = ("output closed by its limit", "cell queued, not yet in the status", "no cell queued",
                "every requester matched elsewhere", "a requester left unmatched")


def run(job):
    rule, cells_per_link, limit, far_end_delay, seed, warmup, slots, sort_losses = job
    rng = random.Random(seed * 1000 + cells_per_link)
    block = Block(cells_per_link, limit, far_end_delay, rule=rule)
    losses = watch_losses(block, warmup) if sort_losses else None
    source = GreedySource(lambda link, cycle: rng.randrange(LINKS))
    for _ in range((warmup + slots) * SLOT):
        block.step(source)
    counts = block.slot_matches[warmup:warmup + slots]
    batches = [sum(counts[k:k + BATCH]) / (LINKS * BATCH) for k in range(0, slots, BATCH)]
    if losses is not None and (losses["slots"] != slots or sum(losses["idle"]) != LINKS * slots - sum(counts)):
        raise RuntimeError(f"seed {seed}: {sum(losses['idle'])} idle output slots sorted in {losses['slots']} "
                           f"slots, but {LINKS * slots - sum(counts)} idle in {slots}")
    return job, sum(counts) / (LINKS * slots), batches, block.limit_blocked, losses


# IDLE OUTPUT SLOTS

class CountedList(list):
    """The arbiter writes its pointers on first-iteration accepts only, so the writes count them."""

    def __init__(self, values):
        super().__init__(values)
        self.writes = 0

    def __setitem__(self, index, value):
        self.writes += 1
        super().__setitem__(index, value)


def largest_matching(effective, output_open):
    owner = {}

    def augment(i, seen):
        for j in range(LINKS):
            if output_open[j] and effective[i][j] >= 1 and j not in seen:
                seen.add(j)
                if j not in owner or augment(owner[j], seen):
                    owner[j] = i
                    return True
        return False

    return sum(augment(i, set()) for i in range(LINKS))


def watch_losses(block, warmup):
    arbiter = block.arbiter
    arbiter.grant_pointer = CountedList(arbiter.grant_pointer)
    tally = {"slots": 0, "matches": 0, "first": 0, "full_possible": 0, "idle": [0] * LINKS,
             "classes": dict.fromkeys(IDLE_CLASSES, 0), "requesters": 0, "requests": 0,
             "held": 0, "held_full": 0, "by_slot": {}}
    plain_match = arbiter.match

    def match(effective, output_open):
        writes = arbiter.grant_pointer.writes
        matched = plain_match(effective, output_open)
        if block.cycle // SLOT < warmup:
            return matched
        tally["slots"] += 1
        tally["matches"] += len(matched)
        tally["first"] += arbiter.grant_pointer.writes - writes
        tally["full_possible"] += largest_matching(effective, output_open) == LINKS
        tally["requests"] += sum(effective[i][j] >= 1 for i in range(LINKS) for j in range(LINKS))
        tally["by_slot"][len(matched)] = tally["by_slot"].get(len(matched), 0) + 1
        taken = set(matched.values())
        for j in range(LINKS):
            if j in taken:
                continue
            requesters = [i for i in range(LINKS) if effective[i][j] >= 1]
            if not output_open[j]:
                kind = IDLE_CLASSES[0]
            elif not requesters:
                queued = sum(len(block.queues[i][j]) - (block.last_match.get(i) == j) for i in range(LINKS))
                kind = IDLE_CLASSES[1] if queued > 0 else IDLE_CLASSES[2]
            elif all(i in matched for i in requesters):
                kind = IDLE_CLASSES[3]
            else:
                kind = IDLE_CLASSES[4]
            tally["idle"][j] += 1
            tally["classes"][kind] += 1
            tally["requesters"] += len(requesters)
            tally["held"] += sum(block.held)
            tally["held_full"] += sum(held >= block.cells_per_link for held in block.held)
        return matched

    arbiter.match = match
    return tally


def add_tallies(total, tally):
    for key, value in tally.items():
        if isinstance(value, list):
            total[key] = [a + b for a, b in zip(total[key], value)]
        elif isinstance(value, dict):
            for name, count in value.items():
                total[key][name] = total[key].get(name, 0) + count
        else:
            total[key] += value


def print_losses(table, rules, sizes, limit):
    for rule in rules:
        for size in sizes:
            tally = table[(rule, size, limit)]["losses"]
            slots = tally["slots"]
            idle = sum(tally["idle"])
            print()
            print(f"idle output slots, rule {rule}, CELLS_PER_LINK {size}, limit {limit}, {slots} slots")
            line = "=" * 8 + "  " + "=" * 12 + "  " + "=" * 10
            print(line)
            print(f"{'output':8}  {'idle slots':12}  {'share (%)':10}")
            print(line)
            for output, count in enumerate(tally["idle"]):
                print(f"{output:<8}  {count:<12}  {100 * count / slots:<10.2f}")
            print(line)
            print()
            line = "=" * 36 + "  " + "=" * 12 + "  " + "=" * 14
            print(line)
            print(f"{'idle output slot':36}  {'count':12}  {'of idle (%)':14}")
            print(line)
            for name in IDLE_CLASSES:
                count = tally["classes"][name]
                print(f"{name:36}  {count:<12}  {100 * count / max(idle, 1):<14.1f}")
            print(line)
            print()
            histogram = ", ".join(f"{k}: {v}" for k, v in sorted(tally["by_slot"].items(), reverse=True))
            print(f"matches a slot {tally['matches'] / slots:.3f}, of which first iteration "
                  f"{tally['first'] / slots:.3f}; slots by matches: {histogram}")
            print(f"slots whose requests allowed ten matches: {100 * tally['full_possible'] / slots:.2f}%")
            print(f"requests a slot {tally['requests'] / slots:.2f} of {LINKS * LINKS}; "
                  f"requesters of an idle output {tally['requesters'] / max(idle, 1):.2f}")
            print(f"at an idle output slot: buffers held a link {tally['held'] / max(idle, 1) / LINKS:.2f} "
                  f"of {size}, links with every buffer held {tally['held_full'] / max(idle, 1):.2f}")


def main():
    parser = argparse.ArgumentParser(description="Slot use under uniform full load.")
    parser.add_argument("--slots", type=int, default=20000)
    parser.add_argument("--warmup", type=int, default=1000)
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--per-seed", action="store_true",
                        help="also print every seed's figure and the spread between seeds")
    parser.add_argument("--losses", action="store_true",
                        help="also sort the idle output slots by what the arbiter saw and did")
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
    seeds = range(args.first_seed, args.first_seed + args.seeds)
    jobs = [(rule, size, args.limit, args.far_end_delay, seed, args.warmup, args.slots, args.losses)
            for size in sizes for rule in rules for seed in seeds]
    low_limits = [int(x) for x in args.low_limits.split(",") if x]
    jobs += [("plan", high, limit, args.far_end_delay, seed, args.warmup, args.slots, False)
             for limit in low_limits for seed in seeds]

    start = time.time()
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, jobs))
    elapsed = time.time() - start

    table = {}
    for job, share, batches, blocked, losses in results:
        rule, size, limit = job[0], job[1], job[2]
        entry = table.setdefault((rule, size, limit), {"share": [], "seeds": [], "batches": [], "blocked": 0})
        entry["share"].append(share)
        entry["seeds"].append(job[4])
        entry["batches"] += batches
        entry["blocked"] += blocked
        if losses:
            if "losses" in entry:
                add_tallies(entry["losses"], losses)
            else:
                entry["losses"] = losses

    def cell(rule, size, limit):
        entry = table[(rule, size, limit)]
        return 100 * statistics.mean(entry["share"])

    def error(rule, size, limit):
        batches = table[(rule, size, limit)]["batches"]
        return 100 * 2 * statistics.stdev(batches) / len(batches) ** 0.5

    print(f"slot use, {args.slots} slots after {args.warmup} of warm-up, "
          f"seeds {seeds[0]} to {seeds[-1]}, "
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

    if args.per_seed:
        print_seeds(table, rules, sizes, args.limit)
    if args.losses:
        print_losses(table, rules, sizes, args.limit)
    return 0


def print_seeds(table, rules, sizes, limit):
    for rule in rules:
        for size in sizes:
            entry = table[(rule, size, limit)]
            shares = [100 * share for share in entry["share"]]
            print()
            print(f"rule {rule}, CELLS_PER_LINK {size}, limit {limit}")
            line = "=" * 6 + "  " + "=" * 14
            print(line)
            print(f"{'seed':6}  {'slot use (%)':14}")
            print(line)
            for seed, share in sorted(zip(entry["seeds"], shares)):
                print(f"{seed:<6}  {share:<14.2f}")
            print(line)
            spread = max(shares) - min(shares)
            deviation = statistics.stdev(shares) if len(shares) > 1 else float("nan")
            below = sum(share < REQUIRED for share in shares)
            print(f"mean {statistics.mean(shares):.3f}, minimum {min(shares):.3f}, "
                  f"maximum {max(shares):.3f}, spread {spread:.3f}, standard deviation {deviation:.3f} points; "
                  f"{below} of {len(shares)} seeds below {REQUIRED:.0f}%")


if __name__ == "__main__":
    sys.exit(main())
