#!/usr/bin/env python3
# =============================================================================
# start_gate.py  Hold a sign-off run until the one before frees memory
# =============================================================================

import argparse
import os
import re
import sys
import time


def check_done(log, check):
    """True once the run's log has a verdict line for the check."""
    try:
        with open(log) as handle:
            text = handle.read()
    except FileNotFoundError:
        return False
    return re.search(rf"^[A-Z/]+\s+{re.escape(check)}\s", text, re.M) is not None


def running(pid):
    """A zombie has ended: its parent has not waited for it yet."""
    try:
        with open(f"/proc/{pid}/stat") as handle:
            state = handle.read().rsplit(")", 1)[1].split()[0]
    except (FileNotFoundError, IndexError):
        return False
    return state != "Z"


def available_gb():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 1048576
    raise RuntimeError("no MemAvailable in /proc/meminfo")


def main():
    parser = argparse.ArgumentParser(description="wait for the run before, then for free memory")
    parser.add_argument("--log", required=True, help="the run before's output")
    parser.add_argument("--after", action="append", required=True, help="a check the run before must have ended")
    parser.add_argument("--pid", type=int, required=True, help="the run before's process; its end opens the gate")
    parser.add_argument("--free-gb", type=float, required=True, help="memory that must be available to start")
    parser.add_argument("--hold", type=float, default=60.0, help="seconds the memory must stay available")
    parser.add_argument("--poll", type=float, default=10.0)
    args = parser.parse_args()

    start = time.time()

    # Checks of the run before
    while running(args.pid) and not all(check_done(args.log, check) for check in args.after):
        time.sleep(args.poll)
    ended = not running(args.pid)
    reason = "the run before ended" if ended else "the run before passed " + ", ".join(args.after)

    # Free memory, held
    steady = None
    while not ended:
        if available_gb() >= args.free_gb:
            steady = steady or time.time()
            if time.time() - steady >= args.hold:
                break
        else:
            steady = None
        time.sleep(args.poll)

    print(f"start gate: opened after {time.time() - start:.0f} s ({reason}; "
          f"{available_gb():.1f} GB available, {args.free_gb:.1f} GB asked)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
