#!/usr/bin/env python3
"""Count the shorts in a detailed router's violation report, by layer, and fail on any.

This stands in for sign-off's LVS where that cannot run: it reads only what the router
itself found at its last pass, and proves nothing about opens or the merged GDS.

    route_shorts.py REPORT
"""

import collections
import re
import sys

ENTRY = re.compile(
    r"violation type: (?P<kind>[^\n]+)\n\s*srcs:(?P<sources>[^\n]*)\n"
    r"\s*bbox = \([^)]*\) - \([^)]*\) on Layer (?P<layer>\S+)")


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[-1].strip())
        return 2
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"check route_shorts FAIL cannot read the report: {error}")
        return 1
    entries = list(ENTRY.finditer(text))
    headers = text.count("violation type:")
    if headers != len(entries):
        print(f"check route_shorts FAIL {headers - len(entries)} of {headers} entries could not be parsed")
        return 1
    shorts = collections.Counter()
    supply = 0
    for entry in entries:
        if entry["kind"].strip() not in ("Short", "Cut Short"):
            continue
        shorts[entry["layer"]] += 1
        if re.search(r"net:(VDD|VSS)\b", entry["sources"]):
            supply += 1
    total = sum(shorts.values())
    by_layer = ", ".join(f"{layer} {count}" for layer, count in sorted(shorts.items()))
    print(f"{len(entries)} violations read, {total} shorts ({by_layer or 'none'}), {supply} of them with a supply net")
    if total:
        print(f"check route_shorts FAIL {total} shorts in {sys.argv[1]}")
        return 1
    print("check route_shorts PASS no shorts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
