#!/usr/bin/env python3
# =============================================================================
# memory_log.py  Memory in use by each sign-off run, sampled
# =============================================================================

import argparse
import os
import sys
import time


# -----------------------------------------------------------------------------
# Sampling
# -----------------------------------------------------------------------------

def meminfo():
    fields = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            key, value = line.split(":", 1)
            fields[key] = int(value.split()[0])
    return fields


def processes():
    """pid: (parent pid, resident GB, command line)"""
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                parent = int(handle.read().rsplit(")", 1)[1].split()[1])
            resident = 0.0
            with open(f"/proc/{entry}/status") as handle:
                for line in handle:
                    if line.startswith("VmRSS:"):
                        resident = int(line.split()[1]) / 1048576
            with open(f"/proc/{entry}/cmdline", "rb") as handle:
                command = handle.read().split(b"\0")
        except (OSError, ValueError, IndexError):
            continue
        table[int(entry)] = (parent, resident, [part.decode(errors="replace") for part in command])
    return table


def run_name(command, program):
    """The --out folder's name when the command line is a sign-off run."""
    for index, part in enumerate(command[:-1]):
        if os.path.basename(part) == os.path.basename(program) and command[index + 1] == "run":
            break
    else:
        return None
    if "--out" not in command[:-1]:
        return None
    return os.path.basename(command[command.index("--out") + 1].rstrip("/"))


def sample(out, program, period):
    with open(out, "a", buffering=1) as log:
        while True:
            fields = meminfo()
            total = fields["MemTotal"] / 1048576
            used = (fields["MemTotal"] - fields["MemAvailable"]) / 1048576
            table = processes()
            names = {pid: run_name(entry[2], program) for pid, entry in table.items()}
            by_run = {}
            for pid, (parent, resident, command) in table.items():
                walk, seen = pid, set()
                while walk in table and walk not in seen:
                    seen.add(walk)
                    if names.get(walk):
                        by_run[names[walk]] = by_run.get(names[walk], 0.0) + resident
                        break
                    walk = table[walk][0]
            runs = " ".join(f"{name}={gb:.2f}" for name, gb in sorted(by_run.items()))
            log.write(f"{time.time():.0f} {time.strftime('%H:%M:%S')} total={total:.2f} used={used:.2f} {runs}\n")
            time.sleep(period)


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

def summary(path):
    peaks, starts = {}, {}
    machine = (0.0, "", 0.0)
    lines = 0
    with open(path) as log:
        for line in log:
            parts = line.split()
            if len(parts) < 4 or not parts[2].startswith("total=") or not parts[3].startswith("used="):
                raise ValueError(f"{path}: unreadable line: {line.strip()}")
            lines += 1
            epoch, clock = float(parts[0]), parts[1]
            total, used = float(parts[2][6:]), float(parts[3][5:])
            if used > machine[0]:
                machine = (used, clock, total)
            for field in parts[4:]:
                name, gb = field.rsplit("=", 1)
                starts.setdefault(name, epoch)
                if float(gb) > peaks.get(name, (0.0,))[0]:
                    peaks[name] = (float(gb), clock, epoch - starts[name])
    if not lines:
        raise ValueError(f"{path}: no samples")
    for name, (gb, clock, after) in sorted(peaks.items()):
        print(f"{name:<24} peak {gb:6.2f} GB at {clock}, {after:6.0f} s after its first sample")
    used, clock, total = machine
    print(f"{'machine':<24} peak {used:6.2f} GB in use of {total:.2f} at {clock}, "
          f"{100 * (1 - used / total):.1f} % free at the least")


def main():
    parser = argparse.ArgumentParser(description="memory of sign-off runs")
    parser.add_argument("mode", choices=["sample", "summary"])
    parser.add_argument("log", help="sample file")
    parser.add_argument("--command", default="signoff", help="the sign-off program's name")
    parser.add_argument("--period", type=float, default=10.0, help="seconds between samples")
    args = parser.parse_args()
    if args.mode == "sample":
        sample(args.log, args.command, args.period)
        return 0
    try:
        summary(args.log)
    except (OSError, ValueError) as error:
        print(f"memory summary: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
