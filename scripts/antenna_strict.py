# Markers of the strict antenna deck, by category, from its report. Any marker fails.
import csv
import re
import sys
import xml.etree.ElementTree as ElementTree

# A report without the last metal step comes from a run that stopped early.
LAST_CATEGORY = "Ant.b_TopMetal2"


def unquote(name):
    return name.strip().strip("'")


def centre(value):
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value)]
    if len(numbers) < 4 or len(numbers) % 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: antenna_strict.py REPORT.lyrdb [MARKERS.csv]")
    report = sys.argv[1]
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"ANTENNA_STRICT FAIL: report not read ({error})")
        return 1

    # CATEGORIES
    categories = {}
    for category in root.iter("category"):
        name = category.find("name")
        if name is not None and name.text:
            categories[unquote(name.text)] = 0
    if LAST_CATEGORY not in categories:
        print(f"ANTENNA_STRICT FAIL: category {LAST_CATEGORY} missing, so the deck did not run through")
        return 1

    # MARKERS
    markers = []
    items = root.find("items")
    for item in items if items is not None else []:
        category = unquote(item.findtext("category", ""))
        cell = unquote(item.findtext("cell", ""))
        if category not in categories:
            print(f"ANTENNA_STRICT FAIL: marker in unknown category {category!r}")
            return 1
        categories[category] += 1
        values = [value.text or "" for value in item.iter("value")]
        shape = next((value for value in values if value.startswith(("polygon", "box"))), "")
        location = centre(shape)
        if location is None:
            print(f"ANTENNA_STRICT FAIL: marker of {category} has no shape: {values!r}")
            return 1
        ratios = [float(number) for number in re.findall(r"\[#(?:sum_m1_\w+|m1_ratio)\] float: (\S+)", " ".join(values))]
        markers.append((category, cell, *location, max(ratios, default=0.0), " ".join(values)))

    if len(sys.argv) == 3:
        with open(sys.argv[2], "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["category", "cell", "x", "y", "ratio", "values"])
            writer.writerows(markers)

    for name, count in sorted(categories.items()):
        if count:
            print(f"{name:24s} {count:6d}")
    if markers:
        gates = {(cell, x, y) for _, cell, x, y, _, _ in markers}
        largest = max(ratio for *_, ratio, _ in markers)
        print(f"ANTENNA_STRICT FAIL: {len(markers)} markers at {len(gates)} gates over the deck's limit, "
              f"largest metal ratio {largest:.1f}")
        return 1
    print(f"ANTENNA_STRICT PASS: no marker in {len(categories)} categories")
    return 0


if __name__ == "__main__":
    sys.exit(main())
