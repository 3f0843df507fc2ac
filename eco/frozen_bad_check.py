#!/usr/bin/env python3
"""The frozen check's bad case must fail on exactly the one cell that was moved."""

import json
import sys


def main():
    report, moved = sys.argv[1], open(sys.argv[2]).read().strip()
    try:
        check = json.load(open(report))["checks"]["frozen"]
        count = check["figures"]["cells_moved"]["value"]
        failed = [item for item in check["items"] if item["status"] != "pass"]
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL: {report} has no frozen verdict: {error}")
        return 1
    names = [item["name"] for item in failed]
    if check["status"] != "fail" or count != 1 or names != ["base_layers"] or moved not in failed[0]["text"]:
        print(f"FAIL: frozen {check['status']}, {count} cells moved, failed items {names}, not base_layers on {moved}")
        return 1
    print(f"frozen bad case: {failed[0]['text']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
