import pathlib
import re
import sys

# The repair pass is kept only where it leaves the worst setup slack of every mode at the slow corner no worse
# than the routed base did, both read on sign-off's extraction. Otherwise the hold pass starts from the base.
TOLERANCE = 0.001
LINE = re.compile(r"^ECO_HOLD_FIND (\S+) (\S+) setup (\S+) hold (\S+) violators (\d+) listed (\d+)$")


def worst_setup(folder, modes):
    worst = {}
    for log in sorted(pathlib.Path(folder).glob("*.log")):
        for line in log.read_text().splitlines():
            if not line.startswith("ECO_HOLD_FIND"):
                continue
            match = LINE.match(line)
            if match is None:
                sys.exit(f"eco_choose: unparsed line in {log}: {line}")
            mode, corner, setup = match.group(1), match.group(2), match.group(3)
            if corner == "slow":
                worst[mode] = float(setup)
    missing = [mode for mode in modes if mode not in worst]
    if missing:
        sys.exit(f"eco_choose: no slow-corner result for {' '.join(missing)} in {folder}")
    return min(worst[mode] for mode in modes)


def main():
    before, after, repair_variant, out = sys.argv[1:5]
    modes = sys.argv[5].split()
    base_setup = worst_setup(before, modes)
    repair_setup = worst_setup(after, modes)
    kept = repair_variant if repair_setup >= base_setup - TOLERANCE else "base"
    pathlib.Path(out).write_text(kept + "\n")
    print(f"ECO_CHOOSE setup base {base_setup:.4f} repair {repair_setup:.4f} kept {kept}")


main()
