#!/usr/bin/env python3
"""Tell whether a sign-off run of CI's bench set stopped on the sign-off
tool's own start-up race in its mutants check, and on nothing else.

signoff 1.6d's mutants check writes a short limit script for each bench run
and starts it at once, while other threads of the same check start
processes; a process started in that moment can hold the script open, and
the start then fails with 'Text file busy' (seen once in CI, in the
unmutated runs of bench0). That is an error of the tool's run, not a verdict
on the design, so CI runs the mutants check once more when this script says
that the report shows that race and nothing else.

usage: tool_race.py REPORT_JSON
Exits 0 when every check that ran passed except mutants, and mutants ended
in error with every erroring item naming 'Text file busy'; exits 1
otherwise, and 2 when the report cannot be read. Prints one line on why.
"""

import json
import sys

RACE = "Text file busy"


def judge(report):
    """(True, why) when the report shows the race and nothing else"""
    checks = report.get("checks")
    if not isinstance(checks, dict) or "mutants" not in checks:
        return False, "the report holds no mutants check"
    for name, check in checks.items():
        if name != "mutants" and check.get("status") != "pass":
            return False, f"check {name} ended {check.get('status')}"
    mutants = checks["mutants"]
    if mutants.get("status") != "error":
        return False, f"check mutants ended {mutants.get('status')}, not in error"
    items = mutants.get("items") or []
    errors = [item for item in items if item.get("status") != "pass"]
    if not errors:
        return False, "check mutants is in error with no failing item"
    for item in errors:
        if item.get("status") != "error" or RACE not in item.get("text", ""):
            return False, f"mutants item {item.get('name')} ended {item.get('status')}: {item.get('text', '')[:160]}"
    return True, f"mutants stopped on the tool's start-up race ({RACE}) and every other check passed"


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().split("\n\n")[-2])
        return 2
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"tool_race: cannot read {sys.argv[1]}: {error}")
        return 2
    race, why = judge(report)
    print(f"tool_race: {'race' if race else 'no race'}: {why}")
    return 0 if race else 1


if __name__ == "__main__":
    sys.exit(main())
