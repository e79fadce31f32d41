#!/usr/bin/env python3
"""Whether an ECO round of the top has closed timing, from its report.

The round's report gives its worst setup and hold slack on its own extracted
parasitics (flow/cluster_report.tcl), both corners loaded. The round has
closed when both are at least the margin. Exit status: 0 closed, 1 not
closed, 2 a report that cannot be read (missing file, or either line absent
or unparsed), so that the caller stops rather than taking it for a miss.
"""

import argparse
import re
import sys

LINES = {
    "setup": re.compile(r"^setup worst slack (-?\d+(?:\.\d+)?) ps, total negative slack -?\d+(?:\.\d+)? ps, extracted$"),
    "hold": re.compile(r"^hold worst slack (-?\d+(?:\.\d+)?) ps, extracted$"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the round's NAME_report.txt")
    parser.add_argument("--margin", type=float, required=True, help="slack to spare, ps")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            text = handle.read().splitlines()
    except OSError as error:
        print(f"eco_closed: cannot read {args.report}: {error}")
        return 2
    slack = {}
    for kind, pattern in LINES.items():
        found = [float(match.group(1)) for match in map(pattern.match, text) if match]
        if len(found) != 1:
            print(f"eco_closed: {len(found)} {kind} slack lines in {args.report}, one expected")
            return 2
        slack[kind] = found[0]
    closed = all(value >= args.margin for value in slack.values())
    print(f"eco_closed: {args.report}: setup {slack['setup']:+.1f} ps, hold {slack['hold']:+.1f} ps extracted, "
          f"{'closed' if closed else 'not closed'} at a margin of {args.margin:.1f} ps")
    return 0 if closed else 1


if __name__ == "__main__":
    sys.exit(main())
