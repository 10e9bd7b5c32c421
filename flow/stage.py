#!/usr/bin/env python3
# ===================================================================
# stage.py : run a flow stage keyed on its inputs' content
# ===================================================================
"""Run a command once per distinct set of inputs.

The key is a SHA-256 over the named input files, the command line and
the versions of the tools it calls. The stage's folder is
BUILD/NAME-KEY; a stage whose folder holds a stamp is not run again. The
folder of the most recent run is linked as BUILD/NAME; the link is
removed while a run is under way, so a run that is killed or crashes
leaves none. Calls on the same
key take a lock on BUILD/NAME-KEY.lock in turn, so a second call waits
for the first and then finds its stamp instead of running beside it.

With --keep-failed, a run that fails with exit status 1 keeps its folder and link and
writes a failed mark in place of the stamp. A later call on the same
inputs reports that failure again without running, so the checks that
read the folder (timing sign-off of a seed that misses a clock) find
it. Deleting the folder runs the stage afresh.
"""
import argparse
import fcntl
import hashlib
import os
import subprocess
import sys
import time


def tool_version(tool):
    try:
        out = subprocess.run([tool, "--version"], capture_output=True, text=True, timeout=60)
        return (out.stdout + out.stderr).strip().splitlines()[0]
    except (OSError, IndexError, subprocess.TimeoutExpired):
        return tool + " missing"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--tools", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[], help="VAR=value pairs that enter the key")
    parser.add_argument("--keep-failed", action="store_true",
                        help="keep and link the folder of a failed run, and report it again without running")
    argv = sys.argv[1:]
    split = argv.index("--") if "--" in argv else len(argv)
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        sys.exit("stage.py: no command")

    digest = hashlib.sha256()
    for path in sorted(set(args.inputs)):
        if not os.path.isfile(path):
            sys.exit(f"stage.py: input {path} missing")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    for tool in args.tools:
        digest.update(tool_version(tool).encode())
    for pair in args.env:
        digest.update(pair.encode() + b"\0")
    digest.update("\0".join(command).encode())
    key = digest.hexdigest()[:16]

    folder = os.path.join(args.build, f"{args.name}-{key}")
    stamp = os.path.join(folder, "stamp")
    failed = os.path.join(folder, "failed")
    link = os.path.join(args.build, args.name)
    os.makedirs(folder, exist_ok=True)
    lock = open(folder + ".lock", "w")
    fcntl.flock(lock, fcntl.LOCK_EX)

    def relink():
        if os.path.islink(link) or os.path.exists(link):
            os.remove(link)
        os.symlink(os.path.basename(folder), link)

    def report_failure(code):
        with open(os.path.join(folder, "log.txt")) as log:
            tail = log.read().splitlines()[-30:]
        print("\n".join(tail), file=sys.stderr)
        sys.exit(f"stage.py: {args.name} failed (exit {code}), log in {folder}/log.txt")

    if args.keep_failed and not os.path.exists(stamp) and os.path.exists(failed):
        with open(failed) as handle:
            code = handle.read().split()[0]
        relink()
        print(f"stage.py: {args.name} failed before on these inputs, not run again", file=sys.stderr)
        report_failure(code)

    if not os.path.exists(stamp):
        if os.path.exists(failed):
            os.remove(failed)
        # The link leaves the previous run while this one runs, so a run
        # that is killed or crashes leaves no link to another run's files.
        if os.path.islink(link) or os.path.exists(link):
            os.remove(link)
        env = dict(os.environ)
        env["STAGE_DIR"] = folder
        for pair in args.env:
            name, _, value = pair.partition("=")
            env[name] = value
        start = time.time()
        with open(os.path.join(folder, "log.txt"), "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env)
        if result.returncode != 0:
            # A killed or crashed run (exit above 1) is never marked
            if args.keep_failed and result.returncode == 1:
                with open(failed, "w") as handle:
                    handle.write(f"{result.returncode} {time.time() - start:.0f} s\n")
                relink()
            report_failure(result.returncode)
        with open(stamp, "w") as handle:
            handle.write(f"{time.time() - start:.0f} s\n")

    relink()
    print(folder)


if __name__ == "__main__":
    main()
