#!/usr/bin/env python3
"""Write the manifest of a hand-off folder, and hold its sources to a sign-off report."""

import argparse
import hashlib
import json
import os
import subprocess
import sys

COLUMNS = ["file", "bytes", "sha256", "commit", "tree", "run", "source", "signoff_inputs"]


checksums = {}


def sha256(path):
    path = os.path.realpath(path)
    if path in checksums:
        return checksums[path]
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    checksums[path] = digest.hexdigest()
    return checksums[path]


def git(root, *arguments):
    return subprocess.run(["git", *arguments], cwd=root, check=True, capture_output=True,
                          text=True).stdout.strip()


def default_root():
    root = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))
    return root if os.path.isfile(os.path.join(root, "Makefile")) else os.getcwd()


class Relative:
    """Paths named from the repository root, also for files under the target of its build link."""

    def __init__(self, root):
        self.root = os.path.realpath(root)
        self.bases = [(self.root, "")]
        build = os.path.join(root, "build")
        if os.path.islink(build):
            self.bases.insert(0, (os.path.realpath(build), "build"))

    # Only the folders are resolved. A file that is itself a link keeps its
    # own name, which is the name that sign-off reports list.
    def __call__(self, path):
        folder, name = os.path.split(os.path.abspath(path))
        full = os.path.join(os.path.realpath(folder), name)
        for base, prefix in self.bases:
            if full == base or full.startswith(base + os.sep):
                return os.path.normpath(os.path.join(prefix, os.path.relpath(full, base)))
        raise ValueError(f"{path} lies neither in {self.root} nor in the target of its build link")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--report", action="append", required=True,
                        help="report.json of a sign-off run that read some of the sources")
    parser.add_argument("--run", default="unrecorded")
    parser.add_argument("--copy", action="append", default=[], metavar="FILE=PATH",
                        help="a file of the folder copied from PATH, which it must equal")
    parser.add_argument("--made", action="append", default=[], metavar="FILE=PATH[+PATH]",
                        help="a file of the folder made from these paths")
    parser.add_argument("--out", default="MANIFEST.tsv")
    parser.add_argument("--root", default=default_root(),
                        help="repository that every written path is named from (the folder above scripts/)")
    options = parser.parse_args()
    relative = Relative(options.root)

    manifest = os.path.join(options.folder, options.out)
    if os.path.exists(manifest):
        os.remove(manifest)

    judged = {}
    for report in options.report:
        if not os.path.isfile(report):
            print(f"manifest: no sign-off report {report}", file=sys.stderr)
            return 1
        with open(report) as stream:
            for path, checksum in json.load(stream).get("inputs", {}).items():
                if not os.path.isabs(path):
                    path = os.path.join(options.root, path)
                try:
                    path = relative(path)
                except ValueError:
                    pass
                judged.setdefault(path, set()).add(checksum)

    # Sources are opened by the path given and written by their name from
    # the root, which is also how sign-off reports list their inputs.
    sources = {}
    located = {}
    unplaced = []
    for entry in options.copy + options.made:
        name, _, paths = entry.partition("=")
        sources[name] = []
        for path in paths.split("+"):
            try:
                sources[name].append(relative(path))
                located[sources[name][-1]] = path
            except ValueError as error:
                unplaced.append(f"{name}: {error}")
    if unplaced:
        for error in unplaced:
            print(f"manifest: {error}", file=sys.stderr)
        return 1

    # Every source that sign-off read must still be the file that it read.
    # A file rebuilt after the run would otherwise be handed off as signed off.
    errors = []
    checked = {}
    for name, paths in sources.items():
        known = [path for path in paths if path in judged]
        for path in known:
            if not os.path.isfile(located[path]):
                errors.append(f"{name}: source {path} is missing")
            elif judged[path] != {sha256(located[path])}:
                errors.append(f"{name}: {path} differs from the file that sign-off read")
        checked[name] = ",".join(known) if known else "-"

    for entry in options.copy:
        name, _, path = entry.partition("=")
        copy = os.path.join(options.folder, name)
        if os.path.isfile(copy) and os.path.isfile(path) and sha256(copy) != sha256(path):
            errors.append(f"{name}: differs from {path}")

    commit = git(options.root, "rev-parse", "HEAD")
    tree = "clean" if git(options.root, "status", "--porcelain") == "" else "modified"

    rows = []
    for name in sorted(os.listdir(options.folder)):
        path = os.path.join(options.folder, name)
        if name == options.out or not os.path.isfile(path):
            continue
        if name not in sources:
            errors.append(f"{name}: no source given")
            continue
        rows.append([name, str(os.path.getsize(path)), sha256(path), commit, tree, options.run,
                     "+".join(sources[name]), checked[name]])
    for name in sources:
        if not os.path.isfile(os.path.join(options.folder, name)):
            errors.append(f"{name}: not in {options.folder}")

    if errors:
        for error in errors:
            print(f"manifest: {error}", file=sys.stderr)
        return 1

    with open(manifest, "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"{manifest}: {len(rows)} files, commit {commit[:12]} ({tree}), run {options.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
