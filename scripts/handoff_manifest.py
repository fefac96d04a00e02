#!/usr/bin/env python3
"""Manifest of the handed-off views: every file of each level with its size and SHA-256, and the commit"""

import hashlib
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=PROJECT, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) < 3:
        print("usage: handoff_manifest.py OUT LEVEL...")
        return 2
    out = Path(sys.argv[1])
    levels = sys.argv[2:]

    rows = []
    for level in levels:
        folder = out / level
        files = sorted(path for path in folder.iterdir() if path.is_file()) if folder.is_dir() else []
        if not files:
            print(f"manifest: no views of {level} in {folder}")
            return 1
        for path in files:
            rows.append((str(path.relative_to(out)), path.stat().st_size, digest(path)))

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line.strip()]
    lines = [f"# commit {commit}"]
    if changes:
        lines.append(f"# the work tree differs from that commit in {len(changes)} tracked files: "
                     + ", ".join(line[3:] for line in changes))
    else:
        lines.append("# the work tree is clean")
    lines.append("file\tbytes\tsha256")
    lines += [f"{name}\t{size}\t{sha}" for name, size, sha in rows]
    (out / "manifest.tsv").write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files of {', '.join(levels)} at {commit[:7]}"
          + (f", tree dirty ({len(changes)} files)" if changes else ", tree clean"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
