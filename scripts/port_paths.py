#!/usr/bin/env python3
"""usage: port_paths.py PORT SIGNOFF_OUT

Lists the setup and hold endpoints that sign-off timed from the input PORT, with the worst
of each, in every mode and corner of a sign-off run's output folder. It reads the slack
lines that the run's timing sessions wrote (timing/MODE/CORNER/sta.tsv) and fails unless
some mode times the port for setup and for hold at every one of its corners.
"""

import pathlib
import sys


def read_session(path, port):
    paths = {"max": [], "min": []}
    worst_lines = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "worst":
            worst_lines.add(fields[1] if len(fields) > 1 else "")
            continue
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in paths:
            raise ValueError(f"{path}:{number}: unparsed slack line: {line}")
        try:
            slack = float(fields[4])
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed slack: {line}")
        if fields[6] == port:
            paths[fields[1]].append((slack, fields[5]))
    if worst_lines != {"max", "min"}:
        raise ValueError(f"{path}: no worst setup and hold lines, so the session did not finish")
    return paths


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[0])
        return 2
    port, out = sys.argv[1], pathlib.Path(sys.argv[2])

    sessions = sorted((out / "timing").glob("*/*/sta.tsv"))
    if not sessions:
        print(f"port-paths: no timing session in {out}/timing")
        return 1

    timed_modes = []
    by_mode = {}
    for session in sessions:
        mode, corner = session.parent.parent.name, session.parent.name
        try:
            paths = read_session(session, port)
        except (OSError, ValueError) as error:
            print(f"port-paths: {error}")
            return 1
        by_mode.setdefault(mode, []).append(all(paths.values()))
        for side, word in (("max", "setup"), ("min", "hold")):
            if paths[side]:
                slack, end = min(paths[side])
                print(f"{mode:6} {corner:18} {word:5} {len(paths[side]):6} endpoints from {port}, "
                      f"worst {slack * 1e3:+.1f} ps at {end}")
            else:
                print(f"{mode:6} {corner:18} {word:5}      0 endpoints from {port}")
    for mode, complete in sorted(by_mode.items()):
        if all(complete):
            timed_modes.append(mode)

    if not timed_modes:
        print(f"port-paths: FAIL: no mode times {port} for setup and hold at every corner")
        return 1
    print(f"port-paths: PASS: {port} is timed for setup and hold at every corner of mode "
          + ", ".join(timed_modes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
