#!/usr/bin/env python3
"""Write a sign-off console log for runs/, with its paths named from the repository root."""

import argparse
import os
import re
import sys

# Absolute paths, and relative ones that climb out of the run's folder
ABSOLUTE = re.compile(r"(?<![\w.~/-])/[\w.-]+(?:/[\w.-]*)*")
CLIMBING = re.compile(r"(?<![\w.~/-])(?:\.\./)+[\w.-]+(?:/[\w.-]*)*")
MACHINE = re.compile(r"(?<![\w.~/-])(?:/|(?:\.\./)+)(?:work|var|tmp|home)\b")


def default_root():
    root = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))
    return root if os.path.isfile(os.path.join(root, "Makefile")) else os.getcwd()


class Checkout:
    """The folder where a run was made and the target of its build link."""

    def __init__(self, root, build):
        self.root = os.path.normpath(root)
        self.build = os.path.normpath(build) if build else None

    def name(self, path):
        for base, prefix in ((self.build, "build"), (self.root, "")):
            if base and (path == base or path.startswith(base + os.sep)):
                return os.path.normpath(os.path.join(prefix, os.path.relpath(path, base)))
        return None


def rewrite(line, checkouts):
    def absolute(match):
        path = match.group(0)
        tail = re.search(r"\.*$", path).group(0)
        path = path[:len(path) - len(tail)] if tail else path
        candidates = [os.path.normpath(path)]
        folder, name = os.path.split(candidates[0])
        candidates.append(os.path.join(os.path.realpath(folder), name))
        for candidate in candidates:
            for checkout in checkouts:
                found = checkout.name(candidate)
                if found:
                    return found + tail
        return match.group(0)

    # A climbing path is read from the folder that the run was made in
    def climbing(match):
        for checkout in checkouts:
            found = checkout.name(os.path.normpath(os.path.join(checkout.root, match.group(0))))
            if found:
                return found
        return match.group(0)

    line = CLIMBING.sub(climbing, line)
    return ABSOLUTE.sub(absolute, line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--out", required=True)
    parser.add_argument("--comment", help="first line, such as '# Console of run 032'; none when the log has one")
    parser.add_argument("--root", default=default_root(), help="repository of the run (the folder above scripts/)")
    parser.add_argument("--run-folder", action="append", default=[], metavar="ROOT=BUILD",
                        help="another checkout that made the log, with the target of its build link")
    options = parser.parse_args()

    build = os.path.join(options.root, "build")
    checkouts = [Checkout(os.path.realpath(options.root), os.path.realpath(build) if os.path.exists(build) else None)]
    for entry in options.run_folder:
        root, _, target = entry.partition("=")
        checkouts.append(Checkout(root, target or os.path.join(root, "build")))

    with open(options.log, errors="replace") as stream:
        lines = stream.read().splitlines()
    if options.comment is not None:
        if not options.comment.startswith("#"):
            print("console_excerpt: the first line must be a comment starting with #", file=sys.stderr)
            return 1
        lines.insert(0, options.comment)

    written = [rewrite(line, checkouts) for line in lines]
    left = [(number, line) for number, line in enumerate(written, 1) if MACHINE.search(line)]
    if left:
        for number, line in left:
            print(f"console_excerpt: {options.log}: line {number} keeps a machine path: {line.strip()[:160]}",
                  file=sys.stderr)
        print(f"console_excerpt: {len(left)} lines unmapped, {options.out} not written", file=sys.stderr)
        return 1

    changed = sum(1 for before, after in zip(lines, written) if before != after)
    with open(options.out, "w") as stream:
        stream.write("\n".join(written) + "\n")
    print(f"{options.out}: {len(written)} lines, {changed} with paths renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
