#!/usr/bin/env python3
import argparse
import glob
import os
import shutil
import signal
import subprocess
import sys
import time


def fail(name, text):
    print(f"FAIL {name}: {text}")
    sys.exit(1)


def started(folder, pattern):
    return glob.glob(os.path.join(folder, "**", pattern), recursive=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="name of this check in its PASS and FAIL lines")
    parser.add_argument("--check", required=True, help="name in the PASS line of the check that is run")
    parser.add_argument("--folder", required=True, help="the check's own folder, emptied first")
    parser.add_argument("--watch", default="*.gch", help="file of the compile that marks it as under way")
    parser.add_argument("--delay", type=float, default=2.0, help="seconds from that file to the kill")
    parser.add_argument("--timeout", type=float, default=7200.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        fail(options.name, "no check command given")

    # the first run, killed while the compiler writes its first precompiled header
    shutil.rmtree(options.folder, ignore_errors=True)
    os.makedirs(options.folder)
    first_log = os.path.join(os.path.dirname(os.path.abspath(options.folder)),
                             os.path.basename(options.folder) + "_killed.log")
    begin = time.monotonic()
    with open(first_log, "w") as out:
        first = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
    found = []
    while first.poll() is None and time.monotonic() - begin < options.timeout:
        found = started(options.folder, options.watch)
        if found:
            break
        time.sleep(0.5)
    if not found:
        if first.poll() is None:
            os.killpg(first.pid, signal.SIGKILL)
            first.wait()
        fail(options.name, f"no {options.watch} appeared under {options.folder} in the first run, see {first_log}")
    time.sleep(options.delay)
    if first.poll() is not None:
        fail(options.name, f"the first run ended by itself (status {first.returncode}) before it could be killed")

    # SIGKILL, as the kernel's out-of-memory killer sends it, so that neither make nor the
    # compiler removes its half-written target
    os.killpg(first.pid, signal.SIGKILL)
    first.wait()
    killed_at = time.monotonic() - begin
    partial = sorted(os.path.relpath(path, options.folder) for path in started(options.folder, options.watch))
    print(f"first run killed after {killed_at:.0f} s, {options.delay:g} s after {found[0]} appeared; "
          f"left behind: {', '.join(partial) or 'nothing'}")

    # the second run must compile again and pass
    second_log = os.path.join(os.path.dirname(os.path.abspath(options.folder)),
                              os.path.basename(options.folder) + "_rerun.log")
    begin = time.monotonic()
    with open(second_log, "w") as out:
        try:
            second = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            fail(options.name, f"the run after the kill ran past {options.timeout:g} s, see {second_log}")
    elapsed = time.monotonic() - begin
    with open(second_log) as text:
        lines = text.read().splitlines()
    verdict = [line for line in lines if line.startswith((f"PASS {options.check}:", f"FAIL {options.check}:"))]
    print(f"run after the kill: status {second.returncode} in {elapsed:.0f} s")
    for line in verdict:
        print(f"  {line}")
    if second.returncode != 0 or not any(line.startswith(f"PASS {options.check}:") for line in verdict):
        fail(options.name, f"{options.check} does not pass after a compile killed part way, see {second_log}")
    print(f"PASS {options.name}: {options.check} passes after its compile was killed part way "
          f"({killed_at:.0f} s into the first run)")


if __name__ == "__main__":
    main()
