#!/usr/bin/env python3
# ====================================================================
# check_band_overflow.py  Engine-band overflow against the open items
# ====================================================================

import argparse
import re
import sys

KEY = "engine_band_overflow"
BANDS = ("north", "south")

LINES = [
    re.compile(r"(north|south) band  x [-0-9.]+ to [-0-9.]+, y [-0-9.]+ to [-0-9.]+ um"),
    re.compile(r""),
    re.compile(r"round\s+band\s+edges\s+overflow\s+horizontal\s+vertical"),
    re.compile(r"report\s+state\s+reason"),
]
ROW = re.compile(r"(first|last|routed)\s+(north|south|rest)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)")
REPORT = re.compile(r"(congestion\S*\.rpt)\s+(read|present|absent)\s+\S.*")
FAULT = re.compile(r"fault\s+(\S.*)")
PENDING_ROW = re.compile(r"([A-Za-z0-9_*-]+(?::[A-Za-z0-9_.*-]+){0,2})\s+(\S.*)")
FINAL_REPORT = "congestion.rpt"


# The routed rows and the final report's state are required, because a
# file of the earlier script has neither and read a missing report as
# zero.
def read_measurement(path, faults):
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except OSError as error:
        faults.append(f"no measurement: {error.strerror}: {path}")
        return {}
    rows = {}
    reports = set()
    for number, line in enumerate(lines, 1):
        row = ROW.fullmatch(line)
        report = REPORT.fullmatch(line)
        fault = FAULT.fullmatch(line)
        if row:
            key = (row.group(1), row.group(2))
            if key in rows:
                faults.append(f"line {number}: a second {key[0]} row for the {key[1]} band")
            rows[key] = int(row.group(4))
        elif report:
            reports.add(report.group(1))
        elif fault:
            faults.append(f"measurement: {fault.group(1)}")
        elif not any(pattern.fullmatch(line) for pattern in LINES):
            faults.append(f"line {number} not understood: {line}")
    for kind, title in (("last", "last-round"), ("routed", "routed-database")):
        missing = [band for band in BANDS if (kind, band) not in rows]
        if missing:
            bands = " and ".join(missing) + (" bands" if len(missing) > 1 else " band")
            faults.append(f"no {title} figure for the {bands} in {path}")
    if FINAL_REPORT not in reports:
        faults.append(f"no state of {FINAL_REPORT} in {path}")
    if any(("last", band) not in rows for band in BANDS):
        return {}
    return {band: rows[("last", band)] for band in BANDS}


# A row of the open items is a key and a reason, as the CI gate reads
# them. This check's row gives the figure as "N north" and "N south".
def read_pending(path, faults):
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except OSError as error:
        faults.append(f"no list: {error.strerror}: {path}")
        return None
    listed = []
    for line in lines:
        row = PENDING_ROW.fullmatch(line.strip())
        if row and row.group(1) == KEY:
            listed.append(row.group(2))
    if len(listed) > 1:
        faults.append(f"{len(listed)} rows {KEY} in {path}")
    if len(listed) != 1:
        return None
    figures = {}
    for band in BANDS:
        match = re.search(rf"\b(\d+) {band}\b", listed[0])
        if match:
            figures[band] = int(match.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Engine-band overflow of the last global-route round")
    parser.add_argument("measurement", help="band_overflow.txt of the global route stage")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    args = parser.parse_args()

    faults = []
    last = read_measurement(args.measurement, faults)
    listed = read_pending(args.pending, faults)

    if len(last) == len(BANDS):
        figure = ", ".join(f"{last[band]} {band}" for band in BANDS)
        over = [band for band in BANDS if last[band] > 0]
        if over and listed is None:
            faults.append(f"last round {figure}, and {args.pending} has no row {KEY}")
        elif over and any(listed.get(band) != last[band] for band in BANDS):
            given = ", ".join(f"{listed[band]} {band}" for band in BANDS if band in listed) or "no figure"
            faults.append(f"last round {figure}, but the row {KEY} gives {given}")
        elif over:
            figure += f", listed in {args.pending}"
        elif listed is not None:
            figure += f", met but listed in {args.pending}"

    for fault in faults:
        print(f"check_band_overflow: FAIL {fault}")
    if not faults:
        print(f"check_band_overflow: PASS last round {figure}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
