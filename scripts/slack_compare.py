#!/usr/bin/env python3
"""Endpoint slack of the ECO database against the release's, from two tables of
scripts/endpoint_slack.tcl at one corner and mode. Every endpoint of the release must keep at
least 0 ps and must be no worse than in the release; new endpoints must keep at least 0 ps."""

import argparse
import sys


def read(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if len(parts) != 3 or parts[0] not in ("setup", "hold"):
                sys.exit(f"slack compare: {path}:{number} not understood: {line.rstrip()}")
            table[(parts[0], parts[1])] = float(parts[2])
    if not table:
        sys.exit(f"slack compare: {path} is empty")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    release = read(args.release)
    eco = read(args.eco)
    lines = []
    failures = 0

    def verdict(ok, text):
        nonlocal failures
        lines.append(f"{'PASS' if ok else 'FAIL'}  {text}")
        if not ok:
            failures += 1

    for side in ("setup", "hold"):
        kept = [key for key in release if key[0] == side and key in eco]
        gone = [key for key in release if key[0] == side and key not in eco]
        new = [key for key in eco if key[0] == side and key not in release]
        worse = sorted(((eco[key] - release[key], key) for key in kept if eco[key] < release[key]))
        better = sum(1 for key in kept if eco[key] > release[key])
        negative = [key for key in kept + new if eco[key] < 0.0]
        worst_release = min(release[key] for key in release if key[0] == side)
        worst_eco = min(eco[key] for key in eco if key[0] == side)
        lines.append(f"INFO  {args.label} {side}: {len(kept)} endpoints in both, {len(new)} new, {len(gone)} gone; "
                     f"worst {worst_release:.2f} ps in the release, {worst_eco:.2f} ps after the ECO")
        if new:
            worst_new = min(eco[key] for key in new)
            lines.append(f"INFO  {args.label} {side}: new endpoints' worst slack {worst_new:.2f} ps")
        verdict(not negative, f"{args.label} {side}: {len(negative)} endpoints below 0 ps")
        if worse:
            delta, key = worse[0]
            verdict(False, f"{args.label} {side}: {len(worse)} release endpoints worse than in the release "
                           f"(by up to {-delta:.2f} ps at {key[1]}), {better} better")
            for delta, key in worse[:10]:
                lines.append(f"INFO    {key[1]}  {release[key]:.2f} -> {eco[key]:.2f} ps")
        else:
            verdict(True, f"{args.label} {side}: no release endpoint worse than in the release, {better} better")
        for key in gone[:10]:
            lines.append(f"INFO    gone: {key[1]}")

    lines.append(f"CHECK FAILED: {failures}" if failures else "CHECK PASSED")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
