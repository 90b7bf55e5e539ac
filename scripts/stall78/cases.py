#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import gen_cases  # noqa: E402


def label(split):
    parts = []
    first = 0
    for letter, count in zip("ABC", split):
        if count:
            last = first + count - 1
            parts.append("%s %d" % (letter, first) if count == 1 else "%s %d-%d" % (letter, first, last))
        first += count
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Write the cases of the 64QAM 7/8 stall measurement.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder that receives tests/cases and runs.txt")
    args = parser.parse_args()

    # Six decoders: three two-layer splits or two three-layer splits share a run.
    two = [split for split in gen_cases.SPLITS_78 if split[2] == 0]
    three = [split for split in gen_cases.SPLITS_78 if split[2] != 0]
    groups = [two[i:i + 3] for i in range(0, len(two), 3)] + [three[i:i + 2] for i in range(0, len(three), 2)]

    folder = os.path.join(args.out, "tests", "cases")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(args.out, "runs.txt"), "w") as runs:
        for number, group in enumerate(groups):
            name = "stall78_%02d" % number
            gen_cases.stall_78(args.seed, name, group).write(folder)
            for channel, split in enumerate(group):
                runs.write("%s %d %s\n" % (name, channel, label(split)))
    print("%d splits in %d cases" % (sum(len(group) for group in groups), len(groups)))


if __name__ == "__main__":
    main()
