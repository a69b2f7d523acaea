#!/usr/bin/env python3
"""SLVT share and utilization of each level, from the placement reports, beside the floorplan check's results."""

import argparse
import re
import sys

SLVT_LIMIT = 35.0


def figure(pattern, text, path):
    match = re.search(pattern, text, re.M)
    if not match:
        raise ValueError(f"{path}: no line matches '{pattern}'")
    return match.groups()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=4, required=True,
                        metavar=("NAME", "PLACE_REPORT", "FLOORPLAN_AREA", "CHECK_LOG"))
    arguments = parser.parse_args()

    failures = []
    print(f"{'level':<11} {'cells':>7} {'SLVT':>6} {'share':>6} {'start util':>10} {'placed util':>11}  floorplan check")
    for name, place_path, area_path, check_path in arguments.level:
        try:
            with open(place_path) as file:
                place = file.read()
            with open(area_path) as file:
                area = file.read()
            with open(check_path) as file:
                check = file.read()
            (cells,) = figure(r"^standard cells (\d+),", place, place_path)
            (slvt,) = figure(r"^flavour SL: (\d+) ", place, place_path)
            (placed,) = figure(r"^Design area [0-9.]+ um\^2 ([0-9.]+)% utilization", place, place_path)
            (start,) = figure(r"^utilization ([0-9.]+)$", area, area_path)
            passed, failed = (int(value) for value in figure(r"^check_floorplan: (\d+) passed, (\d+) failed$",
                                                              check, check_path))
        except (OSError, ValueError) as error:
            sys.exit(f"FAIL level report: {error}")

        share = 100.0 * int(slvt) / int(cells)
        print(f"{name:<11} {int(cells):>7} {int(slvt):>6} {share:>5.1f}% {100 * float(start):>9.1f}% "
              f"{float(placed):>10.1f}%  {passed} passed, {failed} failed")
        for line in re.findall(r"^(?:pass|FAIL)  (?:die|channel|starting utilization).*$", check, re.M):
            print(f"{'':<11} {line}")
        if share > SLVT_LIMIT:
            failures.append(f"{name} SLVT {share:.1f}% over {SLVT_LIMIT:.0f}%")
        if failed:
            failures.append(f"{name} floorplan check: {failed} failed")

    if failures:
        print(f"FAIL level report: {', '.join(failures)}")
        sys.exit(1)
    print(f"PASS level report: SLVT at most {SLVT_LIMIT:.0f}% of cells at every level, floorplan checks clean")


if __name__ == "__main__":
    main()
