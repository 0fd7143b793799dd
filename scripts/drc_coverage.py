#!/usr/bin/env python3
# ============================================================================
# drc_coverage.py
# Share of a die's DRC windows checked over several draws
# ============================================================================

import argparse
import hashlib
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from gds_same import records  # noqa: E402

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def digest(path):
    """Content of a cut window without its time stamps: equal cuts are one window."""
    hasher = hashlib.sha256()
    for kind, body in records(path):
        hasher.update(bytes([kind]))
        hasher.update(len(body).to_bytes(4, "big"))
        hasher.update(body)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Count the DRC windows checked over several draws.")
    parser.add_argument("runs", nargs="+", help="output folders of runs with the drc check")
    arguments = parser.parse_args()

    covered = set()
    total = None
    failed = False
    for run in arguments.runs:
        folder = pathlib.Path(run)
        report = json.load(open(folder / "report.json"))
        checks = report["checks"]
        drc = checks["drc"] if isinstance(checks, dict) else next(c for c in checks if c["name"] == "drc")
        counts = [NOTE.search(note) for note in drc.get("notes", [])]
        counts = [match for match in counts if match]
        if len(counts) != 1:
            sys.exit("drc coverage: %s gives no window count" % folder)
        ran, die_total = int(counts[0].group(1)), int(counts[0].group(2))
        if total is not None and die_total != total:
            sys.exit("drc coverage: %s counts %d windows, an earlier run %d" % (folder, die_total, total))
        total = die_total

        files = sorted((folder / "drc").glob("window*.gds"))
        windows = {digest(path) for path in files}
        if len(files) != ran or len(windows) != ran:
            sys.exit("drc coverage: %s ran %d windows, holds %d files, %d distinct" % (
                folder, ran, len(files), len(windows)))
        new = len(windows - covered)
        covered |= windows
        markers = drc["figures"]["drc_violations"]["value"]
        stock = drc["figures"].get("drc_stock_markers", {}).get("value")
        failed |= drc["status"] != "pass"
        print("%-44s %-4s windows %4d  new %4d  markers %d (stock rules %s)" % (
            folder, drc["status"], ran, new, markers, stock))
    print("covered %d of %d windows (%.1f%%)" % (len(covered), total, 100.0 * len(covered) / total))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
