#!/usr/bin/env python3
# ----------------------------------------------------------------------
# manifest.py    File list and checksums of the hand-off package
# ----------------------------------------------------------------------

import argparse
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent


class ManifestError(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=REPOSITORY, capture_output=True, text=True)
    if result.returncode != 0:
        raise ManifestError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def revision():
    head = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    return head, changed


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


# ----------------------------------------------------------------------
# Package check
# ----------------------------------------------------------------------
def entries(specs):
    found = []
    for spec in specs:
        target, separator, source = spec.partition("=")
        if not separator or not target or not source:
            raise ManifestError(f"--file {spec}: give PACKAGE_PATH=SOURCE")
        found.append((target, source))
    targets = [target for target, _ in found]
    if len(set(targets)) != len(targets):
        raise ManifestError("a package path is given twice")
    return found


def check_package(package, files, manifest_name):
    faults = []
    for target, source in files:
        path = package / target
        if not path.is_file():
            faults.append(f"{target} not found in the package (from {source})")
        elif path.stat().st_size == 0:
            faults.append(f"{target} is empty (from {source})")
    expected = {target for target, _ in files} | {manifest_name}
    for path in sorted(package.rglob("*")):
        if path.is_file() and path.relative_to(package).as_posix() not in expected:
            faults.append(f"{path.relative_to(package).as_posix()} is in the package but not in the list")
    return faults


# ----------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------
def write_manifest(args, files, head, changed):
    package = Path(args.package)
    rows = []
    for target, source in files:
        path = package / target
        source_path = Path(source) if Path(source).is_absolute() else REPOSITORY / source
        built = utc(source_path.stat().st_mtime) if source_path.exists() else "source gone"
        rows.append((target, str(path.stat().st_size), digest(path), source, built))

    state = "no changes to tracked files" if not changed else \
        f"{len(changed)} tracked files changed: {', '.join(changed)}"
    lines = [
        "Stub correlator hand-off package",
        "",
        f"Package run        {args.run}",
        f"Quarter sign-off   run {args.quarter_run}",
        f"Top sign-off       run {args.correlator_run}",
        f"Commit             {head}",
        f"Working tree       {state}",
        f"Written            {utc(datetime.datetime.now().timestamp())}",
        "",
    ]
    header = ("File", "Bytes", "SHA-256", "Source", "Source written")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header, tuple("-" * width for width in widths)] + rows:
        lines.append("  ".join(cell.ljust(width) if column != 1 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    output = Path(args.output)
    output.write_text("\n".join(lines) + "\n")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off package and write its manifest")
    parser.add_argument("--package", required=True, help="package folder")
    parser.add_argument("--output", required=True, help="manifest, inside the package")
    parser.add_argument("--file", action="append", default=[], metavar="PACKAGE_PATH=SOURCE",
                        help="one file of the package and the file it was copied from")
    parser.add_argument("--run", default="unnamed", help="run that made the package")
    parser.add_argument("--quarter-run", default="unnamed", help="sign-off run of the quarter")
    parser.add_argument("--correlator-run", default="unnamed", help="sign-off run of the top")
    args = parser.parse_args()

    try:
        files = entries(args.file)
        if not files:
            raise ManifestError("no files given")
        package = Path(args.package)
        if not package.is_dir():
            raise ManifestError(f"{package} is not a folder")
        output = Path(args.output)
        if output.resolve().parent != package.resolve():
            raise ManifestError(f"{output} is not at the top of the package")
        if output.exists():
            output.unlink()
        faults = check_package(package, files, output.name)
        if faults:
            for fault in faults:
                print(f"MANIFEST FAIL: {fault}")
            return 1
        head, changed = revision()
        rows = write_manifest(args, files, head, changed)
    except (ManifestError, OSError) as error:
        print(f"MANIFEST FAIL: {error}")
        return 1

    total = sum(int(row[1]) for row in rows)
    tree = "clean" if not changed else f"{len(changed)} tracked files changed"
    print(f"MANIFEST {len(rows)} files, {total} bytes, commit {head[:12]} ({tree}), run {args.run}")
    print(f"MANIFEST PASS: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
