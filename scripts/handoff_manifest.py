#!/usr/bin/env python3
"""Manifest of a hand-off set: each file's size, SHA-256, run and the git commit that its sources are at."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class ManifestError(Exception):
    pass


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        while chunk := handle.read(1 << 24):
            digest.update(chunk)
    return digest.hexdigest()


def git(*arguments, binary=False):
    result = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True)
    if result.returncode != 0:
        raise ManifestError(f"git {' '.join(arguments)}: {result.stderr.decode().strip()}")
    return result.stdout if binary else result.stdout.decode()


class History:
    """Blob contents of tracked files, newest commit first."""

    def __init__(self):
        self.commits = git("rev-list", "--first-parent", "HEAD").split()
        self.blob_hashes = {}

    def blob_sha256(self, blob):
        if blob not in self.blob_hashes:
            self.blob_hashes[blob] = hashlib.sha256(git("cat-file", "blob", blob, binary=True)).hexdigest()
        return self.blob_hashes[blob]

    def tracked(self, paths):
        listed = set(git("ls-files", "--", *paths).split()) if paths else set()
        return [path for path in paths if path in listed]

    def newest_match(self, wanted):
        # wanted: {repository path: sha256}; the newest commit at which every path had that content
        paths = sorted(wanted)
        for commit in self.commits:
            blobs = {}
            for line in git("ls-tree", "-r", commit, "--", *paths).splitlines():
                meta, path = line.split("\t", 1)
                blobs[path] = meta.split()[2]
            if all(path in blobs and self.blob_sha256(blobs[path]) == wanted[path] for path in paths):
                return commit
        return None


def stamped_inputs(stamps):
    # The stage stamps hold 'sha256  path' for each input file of the stage
    inputs = {}
    for stamp in stamps:
        try:
            lines = Path(stamp).read_text().splitlines()
        except OSError as error:
            raise ManifestError(f"cannot read the stage stamp {stamp}: {error.strerror}")
        for line in lines:
            fields = line.split("  ", 1)
            if len(fields) == 2 and len(fields[0]) == 64 and all(c in "0123456789abcdef" for c in fields[0]):
                inputs[fields[1]] = fields[0]
    return inputs


def layout_commit(history, level, stamps):
    inputs = stamped_inputs(stamps)
    in_repository = {}
    for path, digest in inputs.items():
        resolved = Path(path).resolve()
        if resolved.is_relative_to(ROOT):
            in_repository[str(resolved.relative_to(ROOT))] = digest
    tracked = history.tracked(sorted(in_repository))
    if not tracked:
        raise ManifestError(f"{level}: the stage stamps name no file of the repository")
    commit = history.newest_match({path: in_repository[path] for path in tracked})
    if commit is None:
        raise ManifestError(f"{level}: no commit has the sources that the layout's stamps record "
                            f"({len(tracked)} files); were they built from uncommitted changes?")
    return commit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--set", dest="folder", type=Path, required=True, help="the hand-off folder")
    parser.add_argument("--level", nargs=3, action="append", metavar=("LEVEL", "RUN", "STAMPS"), required=True,
                        help="folder of the set, its run, and its stage stamps (comma separated)")
    parser.add_argument("--copied", nargs=2, action="append", default=[], metavar=("FILE", "SOURCE"),
                        help="a file of the set copied from the repository, and its source")
    arguments = parser.parse_args()

    folder = arguments.folder
    try:
        history = History()
        copied = {file: source for file, source in arguments.copied}
        rows = []
        for level, run, stamps in arguments.level:
            commit = layout_commit(history, level, stamps.split(","))
            files = sorted(path for path in (folder / level).rglob("*") if path.is_file())
            if not files:
                raise ManifestError(f"{folder / level}: no files")
            for path in files:
                name = str(path.relative_to(folder))
                digest = sha256_of(path)
                source_commit = commit
                if name in copied:
                    source_commit = history.newest_match({copied[name]: digest})
                    if source_commit is None:
                        raise ManifestError(f"{name}: its content is in no commit of {copied[name]}")
                rows.append((name, path.stat().st_size, digest, run, source_commit))
        unknown = set(copied) - {row[0] for row in rows}
        if unknown:
            raise ManifestError(f"copied files not in the set: {' '.join(sorted(unknown))}")
    except (ManifestError, OSError) as error:
        print(f"handoff_manifest: {error}", file=sys.stderr)
        return 1

    with open(folder / "manifest.tsv", "w") as manifest:
        manifest.write("file\tbytes\tsha256\trun\tcommit\n")
        for row in rows:
            manifest.write("\t".join(str(field) for field in row) + "\n")
    with open(folder / "SHA256SUMS", "w") as sums:
        for name, _, digest, _, _ in rows:
            sums.write(f"{digest}  {name}\n")
    commits = sorted({row[4][:12] for row in rows})
    print(f"{folder / 'manifest.tsv'}: {len(rows)} files, commits {' '.join(commits)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
