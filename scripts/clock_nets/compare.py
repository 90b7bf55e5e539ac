import sys

# A clock net whose global-route load is more than twice its placement estimate is a finding. Nets under 20 fF
# at global route (single-sink balance buffers) are listed apart, since their pin load sets them.
FACTOR = 2.0
SMALL_FF = 20.0


def read(path):
    loads = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"CLOCK_NETS FAIL: unparsed line in {path}: {line.rstrip()}")
            loads[fields[0]] = (fields[1], int(fields[2]), float(fields[3]))
    if not loads:
        sys.exit(f"CLOCK_NETS FAIL: no clock net in {path}")
    return loads


def main():
    estimate = read(sys.argv[1])
    routed = read(sys.argv[2])
    findings = []
    small = 0
    over = []
    for net, (cell, sinks, load) in routed.items():
        if load > 300.0:
            over.append((net, load))
        if net not in estimate:
            continue
        base = estimate[net][2]
        if load > FACTOR * max(base, 0.1):
            if load < SMALL_FF:
                small += 1
            else:
                findings.append((load / max(base, 0.1), net, cell, sinks, base, load))
    compared = len(set(estimate) & set(routed))
    print(f"CLOCK_NETS {compared} clock nets compared, {len(routed)} at global route")
    for factor, net, cell, sinks, base, load in sorted(findings, reverse=True):
        print(f"CLOCK_NETS finding {net} {cell} sinks {sinks} estimate {base:.1f} fF global route {load:.1f} fF factor {factor:.2f}")
    for net, load in sorted(over, key=lambda item: -item[1]):
        print(f"CLOCK_NETS over 300 fF at global route: {net} {load:.1f} fF")
    print(f"CLOCK_NETS {small} nets under {SMALL_FF:.0f} fF more than twice their estimate, not counted")
    if findings or over:
        print(f"CLOCK_NETS FAIL: {len(findings)} nets over twice their estimate, {len(over)} over 300 fF")
        sys.exit(1)
    print("CLOCK_NETS PASS")


main()
