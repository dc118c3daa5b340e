#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lock_listed.py  Lock differences against signoff/pending rows
# ----------------------------------------------------------------------------
"""Exit 0 when a sign-off run failed only in its lock check, and only on
locked files that a 'lock:files PATH ...' row of signoff/pending names, 1
otherwise."""

import json
import re
import sys

FILES_TEXT = re.compile(r"^(\d+) of (\d+) locked files are missing or changed: (.+)$")


def listed_files(pending_path):
    listed = set()
    with open(pending_path) as pending:
        for line in pending:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "lock:files":
                listed.add(fields[1])
    return listed


def main(report_path, pending_path):
    with open(report_path) as report:
        checks = json.load(report)["checks"]
    lock = checks["lock"]
    listed = listed_files(pending_path)

    errors = []
    for name, check in checks.items():
        if name != "lock" and check["status"] not in ("pass", "n/a"):
            errors.append(f"check {name} ended {check['status']}")
    changed = []
    for item in lock["items"]:
        if item["status"] == "pass":
            continue
        match = FILES_TEXT.match(item["text"])
        if item["name"] != "files":
            errors.append(f"item {item['name']} failed: {item['text']}")
        elif not match:
            errors.append(f"unread text of item files: {item['text']}")
        else:
            changed = [path.strip() for path in match.group(3).split(",")]
            if len(changed) != int(match.group(1)):
                errors.append(f"item files names {len(changed)} files for {match.group(1)}: {item['text']}")
            unlisted = [path for path in changed if path not in listed]
            if unlisted:
                errors.append(f"not listed in signoff/pending: {' '.join(unlisted)}")
    if lock["status"] != "fail" or not changed:
        errors.append(f"lock status {lock['status']} with no changed file named")

    for error in errors:
        print(f"LOCK FAIL: {error}")
    if errors:
        return 1
    print(f"LOCK OPEN: changed against the locked copy and listed in signoff/pending: {' '.join(changed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
