#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_margins.py: sign-off setup slack against stage margins
# ------------------------------------------------------------------
"""Check that each stage closes to its margin and sign-off to each stage's WNS less its margin.

Usage: scripts/check_margins.py LEVEL [--reports DIR] [--signoff REPORT.json] [--margins SETUP.tcl]
"""

import argparse
import json
import re
import sys

SUMMARY = re.compile(r"^(\S+)\s+setup slack\s+(-?\d+(?:\.\d+)?) ps")
MARGIN = re.compile(r"^\s*set\s+stage_margin\((\w+)\)\s+(-?\d+(?:\.\d+)?)\s*(?:;?\s*#.*)?$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("--reports", help="stage summaries (default build/LEVEL/reports)")
    parser.add_argument("--signoff", help="sign-off report (default build/signoff/LEVEL/report.json)")
    parser.add_argument("--margins", help="margin table (default flow/LEVEL/setup.tcl)")
    arguments = parser.parse_args()
    reports = arguments.reports or f"build/{arguments.level}/reports"
    signoff = arguments.signoff or f"build/signoff/{arguments.level}/report.json"
    margins_file = arguments.margins or f"flow/{arguments.level}/setup.tcl"
    faults = []

    # ------------------------------------------------------------------
    # Margins
    # ------------------------------------------------------------------

    margins = {}
    try:
        for line in open(margins_file):
            match = MARGIN.match(line)
            if match:
                margins[match.group(1)] = float(match.group(2))
    except OSError:
        faults.append(f"no file {margins_file}")
    if not margins and not faults:
        faults.append(f"{margins_file} sets no stage_margin(STAGE)")

    # ------------------------------------------------------------------
    # Sign-off slack
    # ------------------------------------------------------------------

    signoff_wns = None
    try:
        report = json.load(open(signoff))
        signoff_wns = 1000.0 * float(report["figures"]["setup_slack_ns"])
        print(f"check_margins sign-off      {signoff_wns:8.1f} ps  setup slack of {signoff} "
              f"(verdict {report.get('verdict', 'not given')})")
    except OSError:
        faults.append(f"no file {signoff}")
    except (ValueError, KeyError, TypeError):
        faults.append(f"{signoff} gives no setup_slack_ns figure")

    # ------------------------------------------------------------------
    # Stages
    # ------------------------------------------------------------------

    failed = 0
    for stage, margin in margins.items():
        path = f"{reports}/{stage}.summary.txt"
        stage_wns = None
        try:
            for line in open(path):
                match = SUMMARY.match(line)
                if match and match.group(1) == stage:
                    stage_wns = float(match.group(2))
                    break
        except OSError:
            faults.append(f"no file {path}")
            continue
        if stage_wns is None:
            faults.append(f"{path} gives no setup slack for {stage}")
            continue
        if signoff_wns is None:
            continue
        floor = stage_wns - margin
        closed = stage_wns >= margin
        held = signoff_wns >= floor
        failed += not (closed and held)
        closure = "closed to its margin" if closed else f"{margin - stage_wns:.1f} ps short of its margin"
        inequality = "sign-off holds" if held else f"sign-off {floor - signoff_wns:.1f} ps short"
        print(f"check_margins {stage:14} {'pass' if closed and held else 'FAIL'} stage {stage_wns:7.1f} ps, margin {margin:6.1f} ps, "
              f"sign-off at least {floor:7.1f} ps, drift {stage_wns - signoff_wns:+7.1f} ps; {closure}, {inequality}")

    for fault in faults:
        print(f"check_margins: FAIL, {fault}")
    if faults or failed:
        print(f"check_margins: FAIL, {failed} stages missed and {len(faults)} inputs missing")
        sys.exit(1)
    print(f"check_margins: PASS, {len(margins)} stages")


if __name__ == "__main__":
    main()
