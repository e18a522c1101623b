#!/usr/bin/env python3
"""Writes MANIFEST into a hand-off package: the commit it was built from and the sha256 of every file."""
import hashlib
import os
import subprocess
import sys


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


package = sys.argv[1]
commit = git("rev-parse", "HEAD").strip()
changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]

files = []
for folder, _, names in os.walk(package):
    for name in names:
        path = os.path.join(folder, name)
        relative = os.path.relpath(path, package)
        if relative == "MANIFEST":
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        files.append((relative, digest.hexdigest()))
if not files:
    sys.exit(f"error: {package} holds no file")

# the comment lines are skipped by sha256sum -c, which checks the rest
with open(os.path.join(package, "MANIFEST"), "w") as manifest:
    manifest.write(f"# built from commit {commit}\n")
    if changed:
        manifest.write(f"# the work tree was dirty: {len(changed)} tracked files differ from the commit ({', '.join(changed)})\n")
    else:
        manifest.write("# the work tree was clean\n")
    for relative, digest in sorted(files):
        manifest.write(f"{digest}  {relative}\n")
print(f"{package}/MANIFEST: {len(files)} files, commit {commit[:12]}{', dirty work tree' if changed else ''}")
