import argparse
import sys


def read_table(path):
    """Port name to (direction, slacks): max and min, then on the flat side both again without CRPR."""
    ports = {}
    for number, line in enumerate(open(path), 1):
        words = line.replace("{", " ").replace("}", " ").split()
        if not words or words[0] == "reference":
            continue
        if words[0] != "port" or len(words) not in (6, 8):
            sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
        ports[words[1]] = (words[3], [float(word) for word in words[4:]])
    if not ports:
        sys.exit(f"{path}: no ports")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flat", required=True, help="table of the flat run")
    parser.add_argument("--model", required=True, help="table of the Liberty view in a top of its own")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    flat = read_table(args.flat)
    model = read_table(args.model)
    failures = []
    for name in sorted(set(flat) ^ set(model)):
        failures.append(f"FAIL port {name} is budgeted on one side only")

    # DELTAS
    # The model is held to the flat run without CRPR, because it cannot carry
    # the credit for a clock path that a port register shares with the
    # reference register. That credit is reported beside it.
    worst = {}
    credit = {"max": [], "min": []}
    compared = 0
    for name in sorted(set(flat) & set(model)):
        kind, flat_slacks = flat[name]
        _, model_slacks = model[name]
        if len(flat_slacks) != 4 or len(model_slacks) != 2:
            sys.exit(f"{name}: the flat table needs four slacks and the model table two")
        for index, side in enumerate(("max", "min")):
            signoff, plain, own = flat_slacks[index], flat_slacks[index + 2], model_slacks[index]
            if float("inf") in (abs(signoff), abs(plain), abs(own)):
                if not (abs(plain) == abs(own) == float("inf")):
                    failures.append(f"FAIL port {name} {side}: flat {plain:.2f}, model {own:.2f}: timed on one side only")
                continue
            compared += 1
            delta = own - plain
            credit[side].append(signoff - plain)
            key = (kind, side)
            if key not in worst or abs(delta) > abs(worst[key][0]):
                worst[key] = (delta, name, plain, own, signoff)
            if abs(delta) > args.tolerance:
                failures.append(f"FAIL port {name} {side}: flat {plain:.2f} ps, model {own:.2f} ps, "
                                f"off by {delta:+.2f} ps (tolerance {args.tolerance} ps)")

    if not compared:
        failures.append("FAIL no port slack to compare")

    # REPORT
    print(f"corner {args.corner}: {len(flat)} budgeted ports, {compared} slacks compared, tolerance {args.tolerance} ps")
    print(f"{'ports':<8} {'check':<6} {'worst delta':>12} {'port':<22} {'flat':>9} {'model':>9} {'with CRPR':>10}")
    for (kind, side), (delta, name, plain, own, signoff) in sorted(worst.items()):
        check = "setup" if side == "max" else "hold"
        print(f"{kind:<8} {check:<6} {delta:>+12.2f} {name:<22} {plain:>9.2f} {own:>9.2f} {signoff:>10.2f}")
    for side, values in credit.items():
        if values:
            check = "setup" if side == "max" else "hold"
            print(f"CRPR credit in the flat run, {check}: {min(values):.2f} to {max(values):.2f} ps")
    for line in failures[:40]:
        print(line)
    if len(failures) > 40:
        print(f"... and {len(failures) - 40} more")
    if failures:
        print(f"FAIL corner {args.corner}: {len(failures)} port slacks off")
        sys.exit(1)
    print(f"PASS corner {args.corner}")


if __name__ == "__main__":
    main()
