#!/usr/bin/env python3
"""Give each committed file the time of the last commit that changed it.

A checkout dates every file at the moment it is laid, so make would take a
stage's saved results in build/ for stale and run the stage again. With each
unchanged file dated by its last commit, a stage runs again only when one of
its inputs was committed after the stage's results were written, or is
edited and not yet committed (such a file keeps its own time).

Prints one line with the count of files dated; exits 1 when git cannot be
read, so that the Makefile stops instead of running on checkout dates.
"""

import os
import subprocess
import sys


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def main():
    try:
        tracked = set(git("ls-files", "-z").split("\0")) - {""}
        changed = set()
        for entry in git("status", "--porcelain", "-z", "--untracked-files=no").split("\0"):
            if entry:
                changed.add(entry[3:])
        log = git("log", "--format=@%ct", "--name-only", "--no-renames", "HEAD")
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"restore_mtime: git could not be read: {error}", file=sys.stderr)
        return 1
    wanted = tracked - changed
    dated = {}
    stamp = None
    for line in log.splitlines():
        if line.startswith("@"):
            stamp = int(line[1:])
        elif line and stamp is not None and line in wanted and line not in dated:
            dated[line] = stamp
    for path, stamp in dated.items():
        if os.path.lexists(path) and not os.path.islink(path):
            os.utime(path, (stamp, stamp))
    print(f"restore_mtime: {len(dated)} committed files dated by their last commit, "
          f"{len(changed)} changed files left as they are")
    return 0


if __name__ == "__main__":
    sys.exit(main())
