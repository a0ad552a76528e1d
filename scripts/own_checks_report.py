#!/usr/bin/env python3
import argparse
import os
import sys


def read_check(folder, name):
    figures = []
    misses = []
    log_path = os.path.join(folder, f"{name}.log")
    status_path = os.path.join(folder, f"{name}.status")
    try:
        with open(status_path) as status_file:
            status = int(status_file.read().strip())
    except (OSError, ValueError):
        status = None
    try:
        with open(log_path) as log:
            for line in log:
                if line.startswith("FIGURE "):
                    figures.append(line.strip())
                elif line.startswith("MISS "):
                    misses.append(line.split(" ", 2)[2].strip())
    except OSError:
        pass
    return status, figures, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("checks", nargs="+")
    arguments = parser.parse_args()

    rows = {}
    all_figures = []
    for name in arguments.checks:
        status, figures, misses = read_check(arguments.dir, name)
        all_figures += [figure for figure in figures if figure not in all_figures]
        if status == 0:
            print(f"{name:12} pass")
            continue
        if misses:
            reason = "; ".join(misses)
        elif status is None:
            reason = "did not run"
        else:
            reason = f"could not run (exit {status}), see {arguments.dir}/{name}.log"
        rows[name] = reason
        print(f"{name:12} FAIL  {reason}")

    with open(arguments.figures, "w") as output:
        output.write("\n".join(all_figures) + "\n")

    # rows of these checks are renewed, every other row is kept as it stands
    kept = []
    if os.path.exists(arguments.pending):
        with open(arguments.pending) as pending:
            for line in pending:
                key = line.split()[0] if line.split() else ""
                if key not in arguments.checks:
                    kept.append(line.rstrip("\n"))
    kept += [f"{name:<16}{reason}" for name, reason in rows.items()]
    while kept and not kept[-1].strip():
        kept.pop()
    with open(arguments.pending, "w") as pending:
        pending.write("".join(line + "\n" for line in kept))

    print(f"own checks: {len(arguments.checks) - len(rows)} passed, {len(rows)} failed")
    return 1 if rows else 0


if __name__ == "__main__":
    sys.exit(main())
