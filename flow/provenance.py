#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

SUFFIX = ".provenance.json"
RUN_NAME = re.compile(r"[A-Za-z0-9][A-Za-z0-9._-]*")
KEYS = ("run", "step", "commit", "uncommitted", "date", "files")


def fail(text):
    print(f"provenance: FAIL, {text}", file=sys.stderr)
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*words):
    try:
        return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(words)} did not run ({error}), so the commit is unknown")


def checkout():
    return git("rev-parse", "HEAD").strip(), bool(git("status", "--porcelain").strip())


def describe(record):
    date = time.strftime("%Y-%m-%d %H:%M UTC", time.strptime(record["date"], "%Y-%m-%dT%H:%M:%SZ"))
    changes = " with uncommitted changes" if record["uncommitted"] else ""
    return f"{record['run']} ({record['step']}, commit {record['commit'][:7]}{changes}, {date})"


def now(run, step):
    if not RUN_NAME.fullmatch(run):
        fail(f"run name '{run}' is not a name of letters, digits, '.', '_' and '-'")
    commit, uncommitted = checkout()
    return {"run": run, "step": step, "commit": commit, "uncommitted": uncommitted,
            "date": time.strftime("%Y-%m-%dT%H:%M:%SZ", time.gmtime()), "files": {}}


def outputs(folder, paths):
    """Every file named, and every file below a folder named, relative to the record's folder."""
    found = []
    for path in paths:
        if os.path.isdir(path):
            for root, folders, names in os.walk(path):
                folders.sort()
                found += [os.path.join(root, name) for name in sorted(names) if not name.endswith(SUFFIX)]
        elif os.path.isfile(path):
            found.append(path)
        else:
            fail(f"output {path} is missing")
    files = {}
    for path in found:
        name = os.path.relpath(path, folder)
        if name.startswith(os.pardir + os.sep):
            fail(f"output {path} is not inside {folder}")
        files[name] = digest(path)
    if not files:
        fail(f"no output found in {' '.join(paths)}")
    return files


def write(arguments):
    if not os.path.isdir(arguments.folder):
        fail(f"folder {arguments.folder} is missing")
    record = now(arguments.run, arguments.step)
    record["files"] = outputs(arguments.folder, arguments.outputs)
    name = re.sub(r"[^A-Za-z0-9._-]+", "-", os.path.basename(arguments.step.rstrip("/"))) + SUFFIX
    path = os.path.join(arguments.folder, name)
    with open(path + ".tmp", "w") as stream:
        json.dump(record, stream, indent=1, sort_keys=True)
        stream.write("\n")
    os.replace(path + ".tmp", path)
    print(f"provenance: {path}, run {record['run']}, {len(record['files'])} files")


def load(path):
    try:
        with open(path) as stream:
            record = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"record {path} can't be read ({error})")
    if not isinstance(record, dict) or any(key not in record for key in KEYS) or not isinstance(record["files"], dict):
        fail(f"record {path} lacks one of {', '.join(KEYS)}")
    return record


def find(source):
    """The newest record that names the file, in its folder or the nearest folder above it."""
    folder = os.path.dirname(os.path.abspath(source))
    while True:
        name = os.path.relpath(os.path.abspath(source), folder)
        candidates = []
        for entry in sorted(os.listdir(folder)):
            if entry.endswith(SUFFIX):
                path = os.path.join(folder, entry)
                record = load(path)
                if name in record["files"]:
                    candidates.append((record["date"], os.stat(path).st_mtime_ns, path, record))
        if candidates:
            return max(candidates)[2:]
        if os.path.dirname(folder) == folder:
            fail(f"no provenance record names {source}, so the run that made it is unknown")
        folder = os.path.dirname(folder)


def origin(arguments):
    if not os.path.isfile(arguments.source):
        fail(f"{arguments.source} is missing")
    path, record = find(arguments.source)
    checked = arguments.copy or arguments.source
    if not os.path.isfile(checked):
        fail(f"{checked} is missing")
    name = os.path.relpath(os.path.abspath(arguments.source), os.path.dirname(os.path.abspath(path)))
    actual = digest(checked)
    if actual != record["files"][name]:
        fail(f"{checked} (sha256 {actual[:16]}) is not the file that {path} records for {arguments.source} "
             f"(sha256 {record['files'][name][:16]}, run {record['run']}): it changed after the record was written")
    print(describe(record))


def main():
    parser = argparse.ArgumentParser(description="provenance records of a step's outputs")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("write", help="record the outputs of a step in FOLDER")
    command.add_argument("--run", required=True)
    command.add_argument("--step", required=True)
    command.add_argument("folder")
    command.add_argument("outputs", nargs="+", help="files, or folders whose every file is recorded")
    command.set_defaults(action=write)
    command = commands.add_parser("origin", help="check SOURCE (or its COPY) against its record and name its run")
    command.add_argument("source")
    command.add_argument("copy", nargs="?")
    command.set_defaults(action=origin)
    command = commands.add_parser("now", help="name the run of this step")
    command.add_argument("--run", required=True)
    command.add_argument("--step", required=True)
    command.set_defaults(action=lambda arguments: print(describe(now(arguments.run, arguments.step))))
    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
