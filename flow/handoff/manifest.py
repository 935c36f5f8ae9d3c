#!/usr/bin/env python3
import argparse
import csv
import datetime
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def same_parasitics(first, second):
    """Two SPEF files alike but for the line that dates them."""
    with open(first, "rb") as one, open(second, "rb") as other:
        lines = (line for line in one if not line.startswith(b"*DATE"))
        others = (line for line in other if not line.startswith(b"*DATE"))
        for line, another in zip(lines, others):
            if line != another:
                return False
        return next(lines, None) is None and next(others, None) is None


def pair(text):
    left, separator, right = text.partition("=")
    if not separator or not left or not right:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=PATH")
    return left, right


def git(*arguments):
    # Other work goes on in the same tree, so the status query must not refresh the index.
    return subprocess.run(["git", "--no-optional-locks", *arguments], check=True, capture_output=True,
                          text=True).stdout


def main():
    parser = argparse.ArgumentParser(description="Lists the hand-off views with the commit and sign-off runs they come from.")
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--run", action="append", type=pair, required=True, help="LEVEL=report.json")
    parser.add_argument("--source", action="append", type=pair, default=[], help="COPY=ORIGINAL")
    parser.add_argument("--signed", action="append", default=[], help="a build file that the sign-off runs read")
    parser.add_argument("--extracted", action="append", type=pair, default=[], help="SPEF=SIGNOFF_SPEF")
    arguments = parser.parse_args()

    # SIGN-OFF RUNS
    runs = {}
    signed = {}
    for level, report_path in arguments.run:
        report = json.loads(Path(report_path).read_text())
        written = datetime.datetime.fromtimestamp(Path(report_path).stat().st_mtime, datetime.timezone.utc)
        runs[level] = (report_path, report["verdict"], written.strftime("%Y-%m-%dT%H:%M:%SZ"))
        for path, digest in report["inputs"].items():
            signed.setdefault(path, {})[report_path] = digest
        print(f"{level}: sign-off {report['verdict']} in {report_path}, written {runs[level][2]}")

    # SAME BUILD AS SIGNED OFF
    faults = []
    digests = {}
    for copy, original in arguments.source:
        digests[copy] = sha256(copy)
        if sha256(original) != digests[copy]:
            faults.append(f"{copy} differs from {original}")
    for path in arguments.signed + [original for _, original in arguments.source]:
        if path not in signed:
            faults.append(f"no sign-off run read {path}")
            continue
        digest = sha256(path)
        for report_path, recorded in signed[path].items():
            if recorded != digest:
                faults.append(f"{path} is not the file that {report_path} records")
    # The sign-off extracts the same final DEF again, and only the date of its files may differ.
    for copy, extracted in arguments.extracted:
        if not Path(extracted).is_file():
            faults.append(f"no sign-off run wrote {extracted}")
        elif not same_parasitics(copy, extracted):
            faults.append(f"{copy} differs from {extracted} in more than its *DATE line")
    if faults:
        for fault in faults:
            print(f"manifest: {fault}")
        return 1

    # COMMIT
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changed else f"modified ({len(changed)} paths)"
    changes = arguments.handoff / "tree_changes.txt"
    if changed:
        changes.write_text("\n".join(changed) + "\n")
    elif changes.exists():
        changes.unlink()

    # FILES
    files = sorted(path for path in arguments.handoff.rglob("*") if path.is_file() and path != arguments.out)
    with open(arguments.out, "w", newline="") as file:
        table = csv.writer(file)
        table.writerow(["file", "bytes", "sha256", "same_as", "commit", "tree", "signoff_report", "verdict",
                        "signoff_written"])
        first = {}
        for path in files:
            parts = path.relative_to(arguments.handoff).parts
            if len(parts) == 1:
                report_path, verdict, written = "", "", ""
            elif parts[0] in runs:
                report_path, verdict, written = runs[parts[0]]
            else:
                print(f"manifest: {path} belongs to no level with a sign-off run")
                return 1
            digest = digests.get(str(path)) or sha256(path)
            name = path.relative_to(arguments.handoff)
            # A file with the content of one listed before it names that file, as the corners' SPEF files do.
            same = first.setdefault(digest, name)
            table.writerow([name, path.stat().st_size, digest, same if same != name else "", commit, tree,
                            report_path, verdict, written])
    print(f"manifest: {len(files)} files at {commit[:12]}, tree {tree.split(' ')[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
