#!/usr/bin/env python3
import argparse
import os
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
SOURCE = re.compile(r"\s*source \[file join \[file dirname \[info script\]\] (\S+\.tcl)\]\s*$")
FLOOR = re.compile(r"\s*set eco_hold_floor\s+(\S+)\s*$")


class LossError(Exception):
    pass


def read_floor(path, level, floor=None):
    """The last value that the flow's settings give eco_hold_floor, following the level files they source."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LossError(f"no flow settings: {error}")
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        source = SOURCE.match(line)
        if source and "level_" in source.group(1):
            name = source.group(1).replace("$design", level)
            if "$" in name:
                raise LossError(f"{path}:{number}: cannot follow {line.strip()}")
            floor = read_floor(os.path.join(os.path.dirname(path), name), level, floor)
            continue
        if "eco_hold_floor" not in line:
            continue
        match = FLOOR.match(line)
        if not match or not re.fullmatch(NUMBER, match.group(1)):
            raise LossError(f"{path}:{number}: unparsed setting of the floor: {line.strip()}")
        floor = (float(match.group(1)), f"{path}:{number}")
    return floor


def read_flow(path, scenes):
    """Hold slack of each end in the flow's table of scripts/endpoint_slack.tcl, in ps."""
    slacks = {scene: {} for scene in scenes}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LossError(f"no flow slack table: {error}")
    if not lines or lines[0] != "scene,side,endpoint,startpoint,slack_ps":
        raise LossError(f"{path}: not a table of endpoint slack")
    for number, line in enumerate(lines[1:], 2):
        words = line.split(",")
        if len(words) != 5 or words[1] not in ("min", "max") or not re.fullmatch(NUMBER, words[4]):
            raise LossError(f"{path}:{number}: unparsed line: {line}")
        scene, side, endpoint, _, slack = words
        if side == "min" and scene in slacks:
            slacks[scene][endpoint] = min(float(slack), slacks[scene].get(endpoint, float("inf")))
    for scene, ends in slacks.items():
        if not ends:
            raise LossError(f"{path}: no hold slack in {scene}")
    return slacks


def read_signoff(path):
    """Hold slack of every end in sign-off's timing table of one mode and corner, in ps."""
    slacks = {}
    worst = None
    ended = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LossError(f"no sign-off timing table: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split("\t")
        if words[0] == "slack":
            if len(words) != 7 or words[1] not in ("min", "max") or not re.fullmatch(NUMBER, words[4]):
                raise LossError(f"{path}:{number}: unparsed slack line: {line}")
            if words[1] == "min":
                slack = 1000 * float(words[4])
                slacks[words[5]] = min(slack, slacks.get(words[5], float("inf")))
        elif words[0] == "worst" and len(words) >= 2 and words[1] == "min":
            if len(words) != 3 or not re.fullmatch(NUMBER, words[2]):
                raise LossError(f"{path}:{number}: unparsed worst slack: {line}")
            worst = 1000 * float(words[2])
        elif words[0] == "end" and len(words) == 1:
            ended = True
    if not slacks or worst is None or not ended:
        raise LossError(f"{path}: incomplete, without {'hold slacks' if not slacks else 'worst hold' if worst is None else 'end'}")
    # the listed ends must hold the worst figure of the session, so that no end is missing from the list
    if abs(min(slacks.values()) - worst) > 0.001:
        raise LossError(f"{path}: the ends listed give {min(slacks.values()):.3f} ps, the session {worst:.3f} ps")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="the flow's endpoint slack table (scripts/endpoint_slack.tcl)")
    parser.add_argument("--flow-ceiling", type=float, required=True, help="slack ceiling of the flow's table (ps)")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder, with MODE/CORNER/sta.tsv")
    parser.add_argument("--layout", required=True, help="the final layout that sign-off timed")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--window", type=float, default=20.0, help="ends under this slack in either timing (ps)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--level", required=True)
    parser.add_argument("--floor", type=float, help="a floor to judge in place of the flow settings'")
    parser.add_argument("--margin", type=float, default=2.0, help="least margin of the floor over the loss (ps)")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    scenes = [f"{mode}_{arguments.corner}" for mode in arguments.modes]
    try:
        if arguments.floor is None:
            found = read_floor(arguments.settings, arguments.level)
            if found is None:
                raise LossError(f"{arguments.settings} and the level's settings give no eco_hold_floor")
            floor, floor_source = found
        else:
            floor, floor_source = arguments.floor, "given in place of the flow settings'"
        flow = read_flow(arguments.flow, scenes)
        signoff = {}
        for mode, scene in zip(arguments.modes, scenes):
            table = os.path.join(arguments.signoff, mode, arguments.corner, "sta.tsv")
            signoff[scene] = read_signoff(table)
            if not os.path.exists(arguments.layout) or os.path.getmtime(table) < os.path.getmtime(arguments.layout):
                raise LossError(f"{table} is older than the layout {arguments.layout}, or the layout is missing")
    except LossError as error:
        print(f"hold loss: {error}")
        return 1

    failures = []
    compared = []
    for scene in scenes:
        ends = {end for end, slack in flow[scene].items() if slack < arguments.window}
        ends |= {end for end, slack in signoff[scene].items() if slack < arguments.window}
        for end in sorted(ends):
            if end not in signoff[scene]:
                failures.append(f"{end} in {scene} has no hold slack at sign-off")
            elif end not in flow[scene]:
                failures.append(f"{end} in {scene} reads {signoff[scene][end]:+.1f} ps at sign-off and over "
                                f"{arguments.flow_ceiling:.0f} ps in the flow, a loss that the table does not give")
            else:
                compared.append((flow[scene][end] - signoff[scene][end], scene, end))
    if not compared:
        failures.append(f"no end under {arguments.window:.0f} ps to compare")
    # the flow's table gives 0.01 ps, so the losses are judged to that
    compared = sorted(((round(loss, 2), scene, end) for loss, scene, end in compared), reverse=True)

    out = [
        f"Hold loss from the flow to sign-off of {arguments.level}",
        "",
        f"generated by scripts/hold_loss.py from the flow's endpoint slack table {arguments.flow}",
        f"and sign-off's timing tables in {arguments.signoff}",
        "",
        f"Hold at {arguments.corner} in {', '.join(arguments.modes)}, at every end under {arguments.window:.0f} ps in either timing. "
        f"The loss of an end is",
        "the flow's slack less sign-off's, so a positive loss is hold that sign-off reads lower.",
        "",
    ]
    for scene in scenes:
        count = sum(1 for _, where, _ in compared if where == scene)
        out.append(f"{scene}: {count} ends compared, worst hold {min(flow[scene].values()):+.2f} ps in the flow, "
                   f"{min(signoff[scene].values()):+.2f} ps at sign-off")
    out += ["", "Largest losses (ps)", ""]
    rows = [["scene", "end", "flow", "sign-off", "loss"]]
    for loss, scene, end in compared[:10]:
        rows.append([scene, end, f"{flow[scene][end]:+.2f}", f"{signoff[scene][end]:+.2f}", f"{loss:+.2f}"])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    out += [lines[0], "  ".join("-" * width for width in widths)] + lines[1:]
    out.append("")
    if compared:
        loss, scene, end = compared[0]
        out.append(f"largest loss: {loss:+.2f} ps at {end} in {scene}")
        out.append(f"ECO hold floor: {floor:.2f} ps ({floor_source})")
        needed = loss + arguments.margin
        if floor < needed:
            failures.append(f"the ECO hold floor {floor:.2f} ps is under the largest loss {loss:.2f} ps plus "
                            f"{arguments.margin:.1f} ps ({needed:.2f} ps)")
        else:
            out.append(f"the floor is {floor - loss:.2f} ps over the largest loss, against {arguments.margin:.1f} ps: met")
    out.append("")
    out += [f"FAIL {failure}" for failure in failures[:20]]
    if len(failures) > 20:
        out.append(f"FAIL and {len(failures) - 20} more")
    if not failures:
        out.append("PASS")

    with open(arguments.output, "w") as report:
        report.write("\n".join(out) + "\n")
    for line in out:
        if line.startswith(("largest loss", "ECO hold floor", "the floor", "FAIL", "PASS")):
            print(f"hold loss: {line}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
