#!/usr/bin/env python3
"""Write a short excerpt of sign-off reports: each check's status and every item that did not pass.

usage: signoff_excerpt.py TITLE OUT DIR [DIR ...]

Each DIR is the --out folder of one `signoff run` (its report.json). The excerpt names the folder's checks as
a group, in the order given. A folder without a report, or a report without checks, stops the script.
"""
import json
import pathlib
import sys

WIDTH = 200


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    title, out, folders = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3:]
    lines = [title, "each check's status and every item that did not pass, first %d characters of its text." % WIDTH,
             "Written by flow/scripts/signoff_excerpt.py.", ""]
    for folder in folders:
        report_path = pathlib.Path(folder) / "report.json"
        if not report_path.is_file():
            sys.exit("excerpt: no report in %s" % folder)
        report = json.loads(report_path.read_text())
        checks = report.get("checks")
        if not isinstance(checks, dict) or not checks:
            sys.exit("excerpt: no checks in %s" % report_path)
        lines.append("group: %s -> %s" % (",".join(checks), report.get("verdict", "?")))
        for name, check in checks.items():
            if not isinstance(check, dict) or "status" not in check:
                sys.exit("excerpt: check %s in %s has no status" % (name, report_path))
            lines.append("  %s: %s" % (name, check["status"]))
            for item in check.get("items", []):
                if item.get("status") != "pass":
                    text = item.get("text", "").replace("\n", " ")[:WIDTH]
                    lines.append("    %s: %s: %s" % (item.get("name", "?"), item.get("status", "?"), text))
        lines.append("")
    out.write_text("\n".join(lines))
    print("excerpt: %s from %d reports" % (out, len(folders)))


if __name__ == "__main__":
    main()
