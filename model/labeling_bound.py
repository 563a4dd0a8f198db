#!/usr/bin/env python3
"""Bound on a band's labeling time after the last row streamer starts.

Enumerates every band whose lane rows hold 0, 8 or 16 runs (the previous
band's last row 0, 32 or 64 runs), with every choice of the lane row that
passes the runs of the row above, and sums the labeler's work per row plus
the wait for each lane's row read that the rows labeled since do not cover,
with the cycle costs of the specification's Labeling budget. Prints the
bound and the budget, and exits 1 when the bound exceeds the budget. The
bound rests on that cycle-cost model of the labeler, not on simulation.
Takes about three minutes.
"""
import argparse
import itertools

ROW_READ = 122          # a lane row read that meets a full-rate write burst
FIRST_ROW_READ = 125    # the band's first row, with the read latency
ROW_OVERHEAD = 29       # merges (24), first run, row end and lane row ends (5)
BUDGET = 8192 - 5 - 6308

def pass_options(above, row):
    # The runs above lane L are passed in lane row L if it has runs, or by the
    # next lane row with runs when they lie right of its own, or never.
    options = set()
    for choice in itertools.product((0, 1), repeat=4):
        passed = [0, 0, 0, 0]
        for lane in range(4):
            if above[lane] == 0:
                continue
            if choice[lane] == 0 and row[lane] > 0:
                passed[lane] += above[lane]
            else:
                later = [other for other in range(lane + 1, 4) if row[other] > 0]
                if later:
                    passed[later[0]] += above[lane]
        options.add(tuple(passed))
    return options


def main():
    global ROW_READ, FIRST_ROW_READ
    parser = argparse.ArgumentParser()
    parser.add_argument("--row-read", type=int, default=ROW_READ)
    parser.add_argument("--first-row-read", type=int, default=FIRST_ROW_READ)
    parser.add_argument("--counts", type=int, nargs="+", default=[0, 8, 16],
                        help="runs a lane row may hold")
    parser.add_argument("--last", type=int, nargs="+", default=[0, 32, 64],
                        help="runs the previous band's last row may hold")
    args = parser.parse_args()
    ROW_READ, FIRST_ROW_READ = args.row_read, args.first_row_read
    patterns = list(itertools.product(args.counts, repeat=4))
    # The previous band's last row is passed in round 0 at worst.
    best = {}
    for row in patterns:
        for last in args.last:
            cycles = sum(row) + last + ROW_OVERHEAD + FIRST_ROW_READ
            key = (row, (last, 0, 0, 0) if sum(row) else (0, 0, 0, 0))
            best[key] = max(best.get(key, -1), cycles)

    for _ in range(1, 8):
        following = {}
        for (above, above_passed), cycles in best.items():
            for row in patterns:
                for passed in pass_options(above, row):
                    wait = 0
                    for lane in range(4):
                        work = sum(above[other] + 1 + above_passed[other] for other in range(lane + 1, 4))
                        work += sum(row[other] + 1 + passed[other] for other in range(lane))
                        wait = max(wait, ROW_READ - work)
                    total = cycles + sum(row) + sum(passed) + ROW_OVERHEAD + wait
                    key = (row, passed)
                    if total > following.get(key, -1):
                        following[key] = total
        best = following

    bound = max(best.values())
    print(f"labeling bound {bound} cycles, budget {BUDGET} cycles")
    return 0 if bound <= BUDGET else 1


if __name__ == "__main__":
    raise SystemExit(main())
