#!/usr/bin/env python3
"""Verdicts of sign-off runs, from their reports.

    signoff_verdicts.py [--release] REPORT.json ...

The runs of make signoff go on after a failed one, so that one release run shows every level; this script then fails
unless every report says PASS (and, with --release, that it was a release run). A missing or unreadable report fails.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--release", action="store_true", help="every run must have been a release run")
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    failed = False
    for path in arguments.reports:
        try:
            with open(path) as handle:
                report = json.load(handle)
            name, verdict, release = report["name"], report["verdict"], bool(report["release"])
        except (OSError, ValueError, KeyError) as error:
            print(f"SIGNOFF VERDICT {path}: FAIL, cannot read the report: {error}")
            failed = True
            continue
        good = verdict == "PASS" and (release or not arguments.release)
        failed |= not good
        print(f"SIGNOFF VERDICT {name}: {verdict}{', release run' if release else ''}{'' if good else ' (FAIL)'}")
    print(f"SIGNOFF VERDICTS: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
