#!/usr/bin/env python3
"""Keep the best round of the fabric port balance"""

import argparse
import re
import shutil
import sys

HOLD_BIAS = 1.5
ROUND = re.compile(r"^port_balance: round (\d+) (\S+) +worst +(>?-?[0-9.]+) ps, (\d+) endpoints below 0$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="port_balance.txt of the routing stage")
    parser.add_argument("--results", required=True, help="results folder of the routing stage")
    arguments = parser.parse_args()

    # Read the worst slack of every view in every round
    rounds = {}
    try:
        lines = open(arguments.report).read().splitlines()
    except OSError as error:
        print(f"best_round: {error}")
        return 1
    for line in lines:
        match = ROUND.match(line.strip())
        if not match:
            print(f"best_round: unparsed line in {arguments.report}: {line.strip()}")
            return 1
        number, view, worst, _ = match.groups()
        slack = float(worst.lstrip(">"))
        rounds.setdefault(int(number), {})[view] = slack
    if not rounds:
        print(f"best_round: no rounds in {arguments.report}")
        return 1
    views = set(rounds[min(rounds)])
    if any(set(found) != views for found in rounds.values()):
        print("best_round: the rounds do not time the same views")
        return 1

    # Score each round by its worst view, and keep the latest of the best
    # Sign-off read the plane 0 inputs' hold about 1.4 ps worse than the
    # balance's extraction with the kit's rules, and their setup 0.3 ps
    # worse, so those hold views count with a bias.
    scores = {number: min(slack - (HOLD_BIAS if view.startswith("rules_fast") else 0.0)
                          for view, slack in found.items()) for number, found in rounds.items()}
    for number in sorted(scores):
        print(f"best_round: round {number} worst {scores[number]:.2f} ps")
    last = max(rounds)
    best = max(sorted(scores), key=lambda number: (scores[number], number))

    # Put the best round's database in place of the routing stage's own
    # The stage's own is the last timed round only when no round stopped
    # the balance early, so the best round's database is copied even then.
    source = f"{arguments.results}/balance/round{best}.odb"
    target = f"{arguments.results}/5_2_route.odb"
    try:
        shutil.copyfile(source, target)
    except OSError as error:
        print(f"best_round: {error}")
        return 1
    print(f"best_round: keeping round {best} of {last} ({scores[best]:.2f} ps against {scores[last]:.2f}), {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
