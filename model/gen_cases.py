#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from yapok_fe_model import (LINKS, SLOT, Block, GreedySource, ModelError, Stimulus,  # noqa: E402
                            read_cells_per_link, replay, write_results)

MAX_CYCLES = 2000


def drive(cells_per_link, limit, far_end_delay, next_dest, stop):
    """Run a greedy source until it stops and the block drains. Returns the block and the cells sent."""
    block = Block(cells_per_link, limit, far_end_delay, log_matches=True)
    source = GreedySource(next_dest, first_tag=1)
    while block.cycle < stop or not block.idle():
        block.step(source if block.cycle < stop else None)
        if block.cycle > MAX_CYCLES:
            raise ModelError("case runs past its cycle budget")
    return block, source.sent


def credit_waits(sent):
    starts = {}
    for cycle, link, _, _ in sorted(sent):
        starts.setdefault(link, []).append(cycle)
    return sum(1 for cycles in starts.values() for a, b in zip(cycles, cycles[1:]) if b - a > 4)


# CASES

def uniform_load(cells_per_link):
    rng = random.Random(7)
    block, sent = drive(cells_per_link, 32, 8, lambda link, cycle: rng.randrange(LINKS), 120 * SLOT)
    used = len(block.outputs) / (LINKS * len(block.slot_matches))
    notes = ["uniform full load on all ten links for 120 slots, then drain",
             f"slot use over the whole trace {100 * used:.1f}%"]
    return Stimulus(32, 8, cells=sent, comments=notes), block


def single_cell_queues(cells_per_link):
    # Cell A of each pair arrives at phase p and has its queue to itself. Cell B, to the
    # same output, is enqueued from one cycle before to two cycles after the dequeue of A.
    plan = {}
    rounds = 8
    pairs = 0
    for round_number in range(rounds):
        base = 48 * round_number
        for link in range(LINKS):
            combo = (round_number * LINKS + link) % 16
            phase = combo % 4
            offset = combo // 4 - 1
            dest = (link + round_number) % LINKS
            first = base + phase
            slot = -(-(first + 8) // SLOT)
            second = SLOT * slot + offset
            plan.setdefault(link, []).extend([(first, dest), (second, dest)])
            pairs += offset == 0

    def next_dest(link, cycle):
        queue = plan.get(link)
        if queue and queue[0][0] == cycle:
            return queue.pop(0)[1]
        if queue and queue[0][0] < cycle:
            raise ModelError(f"case single_cell_queues: link {link} missed cycle {queue[0][0]}")
        return None

    block, sent = drive(cells_per_link, 32, 8, next_dest, rounds * 48)
    if block.bypass_hits != pairs:
        raise ModelError(f"single_cell_queues: {block.bypass_hits} bypasses, {pairs} planned")
    notes = ["single-cell queues, first cells at every slot phase",
             "second cell enqueued from one cycle before to two cycles after the first is dequeued",
             f"{pairs} enqueues meet a dequeue on a one-cell queue"]
    return Stimulus(32, 8, cells=sent, comments=notes), block


def consecutive_matches(cells_per_link):
    # Link 0 sends back to back to a new output every cell. Links 1 to 9 put four
    # cells each into output 9, which then takes one a slot from a new input.
    remaining = {link: 4 for link in range(1, LINKS)}
    count = {0: 0}

    def next_dest(link, cycle):
        if link == 0:
            if count[0] >= 40:
                return None
            count[0] += 1
            return (count[0] * 3) % LINKS
        if remaining[link]:
            remaining[link] -= 1
            return 9
        return None

    block, sent = drive(cells_per_link, 32, 8, next_dest, 200)
    if block.consecutive_input < 20 or block.consecutive_output < 20:
        raise ModelError("consecutive_matches: too few back-to-back changes")
    notes = ["consecutive slots with different matches on one input and on one output",
             f"{block.consecutive_input} input and {block.consecutive_output} output changes between consecutive slots"]
    return Stimulus(32, 8, cells=sent, comments=notes), block


def credit_limit(cells_per_link):
    rng = random.Random(11)
    block, sent = drive(cells_per_link, 2, 8, lambda link, cycle: rng.randrange(LINKS), 80 * SLOT)
    waits = credit_waits(sent)
    if block.limit_blocked == 0 or waits == 0:
        raise ModelError("credit_limit: neither limit nor input credits held a cell")
    notes = ["uniform load with two cells in flight allowed to each output",
             f"{block.limit_blocked} requests held by the in-flight limit",
             f"{waits} cells sent in the first cycle after their input credit was seen"]
    return Stimulus(2, 8, cells=sent, comments=notes), block


def minimum_limit(cells_per_link):
    # Six slots from match to the count seen lowered, so a limit of 6 just keeps line rate.
    block, sent = drive(cells_per_link, 6, 8, lambda link, cycle: (link + 3) % LINKS, 60 * SLOT)
    busy = block.slot_matches[8:58]
    if min(busy) != LINKS or block.limit_blocked:
        raise ModelError("minimum_limit: line rate not held")
    notes = ["one flow a link at line rate with the smallest limit that allows it"]
    return Stimulus(6, 8, cells=sent, comments=notes), block


CASES = {
    "uniform_load": uniform_load,
    "single_cell_queues": single_cell_queues,
    "consecutive_matches": consecutive_matches,
    "credit_limit": credit_limit,
    "minimum_limit": minimum_limit,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases.")
    parser.add_argument("--package", default="rtl/yapok_fe_pkg.sv")
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()

    cells_per_link = read_cells_per_link(args.package)
    command = "python3 model/gen_cases.py" + "".join(f" {a}" for a in sys.argv[1:])
    out = Path(args.out)
    for name, build in CASES.items():
        stimulus, block = build(cells_per_link)
        stimulus.comments.insert(0, f"cells_per_link {cells_per_link}")
        check = replay(stimulus, cells_per_link)
        if sorted(check.outputs) != sorted(block.outputs) or len(check.outputs) != len(stimulus.cells):
            raise ModelError(f"{name}: replay differs from the generating run")
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        stimulus.write(folder / "stimulus.txt", command)
        write_results(check, folder, command)
        last = max(c for c, _, _ in check.outputs)
        print(f"{name}: {len(stimulus.cells)} cells, last om_sop at cycle {last}")
    (out / "index.txt").write_text(f"# generated by: {command}\n" + "".join(f"{name}\n" for name in CASES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
