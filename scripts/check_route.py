#!/usr/bin/env python3
"""Router results check"""

import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: check_route.py LOG_FOLDER")
        return 2
    folder = sys.argv[1]
    checks = [
        ("5_1_grt.json", "globalroute__design__violations", "global route overflow"),
        ("5_2_route.json", "detailedroute__route__drc_errors", "router DRC violations"),
    ]
    passed = failed = 0
    for name, key, text in checks:
        path = os.path.join(folder, name)
        try:
            value = json.load(open(path))[key]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL  {text}: cannot read {key} from {path} ({error})")
            failed += 1
            continue
        ok = value == 0
        print(f"{'PASS' if ok else 'FAIL'}  {text}: {value}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
