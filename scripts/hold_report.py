#!/usr/bin/env python3
import argparse
import re
import sys

HOLD_BUFFER_LIMIT_PCT = 8.0
CAUSES = ["cross_domain", "macro_pins", "scan", "other"]
INTERFACES = [
    ("band_a", "band A input", "band_a_*"),
    ("band_b", "band B input", "band_b_*"),
    ("loopback", "loopback input", "lb_*"),
    ("dac", "DAC output", "dac_*"),
]
OUTPUT_INTERFACES = {"dac"}
NUMBER = r"-?\d+(?:\.\d+)?"


class ReportError(Exception):
    pass


def read_session(path):
    """One table of scripts/hold_slack.tcl: a mode at a corner."""
    session = {"ports": {}, "port_clocks": {}, "insertion": {}, "output_budgets": {}}
    ended = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"no hold slack table: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        key = words[0]
        if key in ("layout", "corner", "mode", "sdc") and len(words) == 2:
            session[key] = words[1]
        elif key == "parasitics" and len(words) >= 2:
            session[key] = line.split(" ", 1)[1]
        elif key == "hold_wns" and len(words) == 4 and re.fullmatch(NUMBER, words[1]) and words[3] in ("macro", "cell"):
            session["wns"] = (float(words[1]), words[2])
            session["on_macro"] = words[3] == "macro"
        elif key == "hold_tns" and len(words) == 2 and re.fullmatch(NUMBER, words[1]):
            session["tns"] = float(words[1])
        elif key == "hold_failing_endpoints" and len(words) == 2 and words[1].isdigit():
            session["failing"] = int(words[1])
        elif (key == "output_budget" and len(words) == 4 and words[2].isdigit()
              and re.fullmatch(NUMBER, words[3])):
            session["output_budgets"][words[1]] = (int(words[2]), float(words[3]))
        elif key == "port" and len(words) == 6 and words[2].isdigit() and re.fullmatch(NUMBER, words[3]):
            session["ports"][words[1]] = (int(words[2]), float(words[3]), words[4], words[5])
        elif key == "port_clock" and len(words) == 3:
            session["port_clocks"][words[1]] = words[2]
        elif (key == "insertion" and len(words) == 6 and words[2].isdigit()
              and all(re.fullmatch(NUMBER, word) for word in words[3:])):
            session["insertion"][words[1]] = (int(words[2]), *map(float, words[3:]))
        elif key == "end" and len(words) == 1:
            ended = True
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
    missing = [key for key in ("layout", "corner", "mode", "sdc", "parasitics", "wns", "tns", "failing")
               if key not in session]
    missing += [f"port {name}" for name, _, _ in INTERFACES if name not in session["ports"]]
    if not session["insertion"]:
        missing.append("insertion")
    if not session["output_budgets"]:
        missing.append("output_budget")
    if not ended:
        missing.append("end")
    if missing:
        raise ReportError(f"{path}: incomplete, without {', '.join(missing)}")
    return session


def read_hold_buffers(log_path, status_path):
    """The log of scripts/hold_buffers.tcl and its exit status."""
    try:
        status = int(open(status_path).read().strip())
        lines = open(log_path).read().splitlines()
    except (OSError, ValueError) as error:
        raise ReportError(f"no hold buffer result: {error}")
    causes = {}
    figures = {}
    cell_area = None
    layout = None
    parasitics = None
    verdict = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] in CAUSES:
            match = re.fullmatch(rf"(\w+)\s+(\d+) buffers\s+({NUMBER}) um2", line.strip())
            if not match or words[0] in causes:
                raise ReportError(f"{log_path}:{number}: unparsed hold buffer class: {line}")
            causes[words[0]] = (int(match.group(2)), float(match.group(3)))
        elif line.startswith("standard cells "):
            match = re.fullmatch(rf"standard cells ({NUMBER}) um2, hold buffers named as (\S+) in (\S+)", line)
            if not match:
                raise ReportError(f"{log_path}:{number}: unparsed line: {line}")
            cell_area = float(match.group(1))
            layout = match.group(3)
        elif line.startswith("parasitics: "):
            parasitics = line.split(": ", 1)[1].strip()
        elif line.startswith("FIGURE hold_buffer"):
            if len(words) != 3 or not re.fullmatch(NUMBER, words[2]):
                raise ReportError(f"{log_path}:{number}: unparsed line: {line}")
            figures[words[1]] = float(words[2])
        elif line.startswith("hold buffers: "):
            verdict = line.split(": ", 1)[1]
    missing = [cause for cause in CAUSES if cause not in causes]
    if cell_area is None:
        missing.append("standard-cell area")
    if parasitics is None:
        missing.append("parasitics")
    shares = ["hold_buffer_area_pct"] + [f"hold_buffer_area_pct_{cause}" for cause in CAUSES]
    if any(name not in figures for name in shares + ["hold_buffer_count"]):
        missing.append("figures")
    if missing or verdict not in ("PASS", "FAIL") or (status == 0) != (verdict == "PASS"):
        tail = " | ".join(lines[-3:])
        raise ReportError(f"hold buffer check did not finish (exit {status}, without {', '.join(missing) or 'verdict'}): {tail}")
    # The shares are the check's own figures, so that the own checks and this report print the same numbers. They
    # must agree with the classes to their rounding.
    count = sum(count for count, _ in causes.values())
    area = sum(area for _, area in causes.values())
    if count != int(figures["hold_buffer_count"]) or abs(100 * area / cell_area - figures["hold_buffer_area_pct"]) > 0.01:
        raise ReportError(f"{log_path}: the classes do not add up to the hold buffer totals")
    for cause in CAUSES:
        if abs(100 * causes[cause][1] / cell_area - figures[f"hold_buffer_area_pct_{cause}"]) > 0.01:
            raise ReportError(f"{log_path}: the {cause} share does not match its class")
    return causes, cell_area, layout, figures, parasitics


def read_reference_means(path):
    """Mean clock arrivals of an earlier release: a mode, a clock, one mean a corner and a limit or none."""
    reference = None
    corners = None
    means = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"no reference means: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "reference" and len(words) >= 2 and reference is None:
            reference = line.split(" ", 1)[1].strip()
        elif words[0] == "corners" and len(words) >= 2 and corners is None:
            corners = words[1:]
        elif (corners and len(words) == len(corners) + 3 and (words[0], words[1]) not in means
              and all(re.fullmatch(NUMBER, word) for word in words[2:-1])
              and (words[-1] == "none" or re.fullmatch(NUMBER, words[-1]))):
            limit = None if words[-1] == "none" else float(words[-1])
            means[(words[0], words[1])] = (dict(zip(corners, map(float, words[2:-1]))), limit)
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
    if reference is None or not means:
        raise ReportError(f"{path}: incomplete, without {'reference' if reference is None else 'means'}")
    return reference, means


def ps(value):
    return f"{value:+.1f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", nargs="+", required=True, help="hold slack tables, one a mode and corner")
    parser.add_argument("--hold-buffers", required=True, help="log of the hold buffer check")
    parser.add_argument("--hold-buffers-status", required=True)
    parser.add_argument("--fast-corner", default="FF")
    parser.add_argument("--design", default="spurwing_dpd")
    parser.add_argument("--reference-means", help="mean clock arrivals of an earlier release to compare with")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        sessions = [read_session(path) for path in arguments.sessions]
        causes, cell_area, buffer_layout, shares, buffer_parasitics = read_hold_buffers(
            arguments.hold_buffers, arguments.hold_buffers_status)
        reference = None
        if arguments.reference_means:
            reference, reference_means = read_reference_means(arguments.reference_means)
            for session in sessions:
                absent = [name for name, _, _ in INTERFACES if name not in session["port_clocks"]]
                if absent:
                    raise ReportError(f"{session['mode']} at {session['corner']}: no clock of port {', '.join(absent)}")
    except ReportError as error:
        print(f"hold report: {error}")
        return 1

    layouts = {session["layout"] for session in sessions} | {buffer_layout}
    if len(layouts) != 1:
        print(f"hold report: the sections read different layouts: {', '.join(sorted(layouts))}")
        return 1
    modes = list(dict.fromkeys(session["mode"] for session in sessions))
    corners = list(dict.fromkeys(session["corner"] for session in sessions))
    by_key = {(session["mode"], session["corner"]): session for session in sessions}
    absent = [f"{mode} at {corner}" for mode in modes for corner in corners if (mode, corner) not in by_key]
    if absent or len(by_key) != len(sessions):
        print(f"hold report: each mode needs one table at each corner; missing or repeated: {', '.join(absent)}")
        return 1
    if arguments.fast_corner not in corners:
        print(f"hold report: no table at the fast corner {arguments.fast_corner}")
        return 1

    misses = []
    out = [
        f"Hold report of {arguments.design}",
        "",
        "generated by scripts/hold_report.py from scripts/hold_slack.tcl (one session a mode and corner, each with that",
        "corner's parasitics alone) and scripts/hold_buffers.tcl",
        f"layout: {layouts.pop()}",
        "",
        "",
        "Hold slack by mode and corner (ps)",
        "",
    ]
    rows = []
    for mode in modes:
        for corner in corners:
            session = by_key[(mode, corner)]
            slack, endpoint = session["wns"]
            if session["on_macro"]:
                endpoint += " (SRAM, estimate)"
            rows.append([mode, corner, ps(slack), f"{session['tns']:.1f}", session["failing"], endpoint])
            if slack < 0:
                misses.append(f"hold slack {slack:.1f} ps in {mode} at {corner}")
    out += table(["mode", "corner", "worst", "TNS", "failing", "worst endpoint"], rows)
    out.append("")
    for mode in modes:
        out.append(f"{mode}: {by_key[(mode, corners[0])]['sdc']}, read with ::clock_tree_built 1")
    for corner in corners:
        out.append(f"{corner}: parasitics from the {by_key[(modes[0], corner)]['parasitics']}")
    worst = min(by_key[key]["wns"][0] for key in by_key)
    out.append(f"worst over all: {ps(worst)} ps, {'met' if worst >= 0 else 'MISSED'}")
    if any(session["on_macro"] for session in sessions):
        out.append("A slack at an SRAM pin is an estimate: the SRAMs have a typical-only model, derated by 10% in the SDC.")

    out += ["", "", f"Hold buffers by cause, against {HOLD_BUFFER_LIMIT_PCT:.0f}% of the standard-cell area", ""]
    rows = []
    total_count = 0
    total_area = 0.0
    for cause in CAUSES:
        count, area = causes[cause]
        total_count += count
        total_area += area
        rows.append([cause.replace("_", " "), count, f"{area:.2f}", f"{shares[f'hold_buffer_area_pct_{cause}']:.2f}"])
    share = shares["hold_buffer_area_pct"]
    rows.append(["all", total_count, f"{total_area:.2f}", f"{share:.2f}"])
    out += table(["cause", "buffers", "area (um2)", "share (%)"], rows)
    out.append("")
    out.append(f"standard-cell area: {cell_area:.2f} um2")
    out.append(f"causes from the worst hold path at each served pin (parasitics: {buffer_parasitics})")
    out.append(f"share {share:.2f}% against {HOLD_BUFFER_LIMIT_PCT:.0f}%: "
               f"{'met' if share <= HOLD_BUFFER_LIMIT_PCT else 'MISSED'}")
    if share > HOLD_BUFFER_LIMIT_PCT:
        misses.append(f"hold buffers {share:.2f}% of standard-cell area")

    fast = arguments.fast_corner
    reference_misses = []
    if reference:
        # a port's own mean: an output's is the mean that its hold was counted from, an input's the arrival table's
        def port_shift(mode, name):
            session = by_key[(mode, fast)]
            clock = session["port_clocks"][name]
            if name in OUTPUT_INTERFACES:
                own = session["output_budgets"].get(clock, (None, None))[1]
            else:
                own = session["insertion"].get(clock, (None, None, None))[2]
            earlier = reference_means.get((mode, clock), ({}, None))[0].get(fast)
            if own is None or earlier is None:
                raise ReportError(f"no mean of {clock} in {mode} at {fast} to count {name} from")
            difference = earlier - own
            return -difference if name in OUTPUT_INTERFACES else difference

    out += ["", "", f"Port hold slack at {fast}, worst port of each converter interface (ps)", ""]
    rows = []
    for name, label, pattern in INTERFACES:
        row = [label, pattern, by_key[(modes[0], fast)]["ports"][name][0]]
        for mode in modes:
            ports, slack, start, end = by_key[(mode, fast)]["ports"][name]
            row.append(ps(slack))
            if slack < 0:
                misses.append(f"{label} hold slack {slack:.1f} ps in {mode} at {fast}")
        if reference:
            for mode in modes:
                slack = by_key[(mode, fast)]["ports"][name][1]
                try:
                    counted = slack + port_shift(mode, name)
                except ReportError as error:
                    print(f"hold report: {error}")
                    return 1
                row.append(ps(counted))
                if counted < 0:
                    reference_misses.append(f"{label} hold slack {counted:.1f} ps in {mode} at {fast}, "
                                            f"counted from the mean of {reference}")
        start, end = by_key[(modes[0], fast)]["ports"][name][2:]
        row.append(f"{start} to {end}")
        rows.append(row)
    from_reference = [f"{mode} from {reference}" for mode in modes] if reference else []
    out += table(["interface", "ports", "count"] + modes + from_reference + [f"worst path in {modes[0]}"], rows)
    out.append("")
    out.append("The port budgets count from the mean clock arrival at the registers, below. An output's hold")
    out.append("is counted from that mean itself, as the neighbour sees it, and not from the SDC's reference register:")
    for mode in modes:
        budgets = by_key[(mode, fast)]["output_budgets"]
        out.append(f"{mode} at {fast}: " + ", ".join(f"{count} outputs on {clock} from {mean:.1f} ps"
                                                     for clock, (count, mean) in budgets.items()))
    if reference:
        out.append("")
        out.append(f"The columns from {reference} count each port from the mean arrival of its clock at {fast} in")
        out.append(f"{reference}, to which the neighbour balances. With d the mean of {reference} less this layout's, a later mean")
        out.append("launches an input later and captures an output later, so an input's hold is its own plus d and an")
        out.append("output's its own less d. This layout's mean is the one that an output's hold was counted from, above,")
        out.append("and for an input the arrival table's, near the SDC's reference register that its budget counts from.")

    out += ["", "", "Clock arrival at the registers, midway between early and late (ps)", ""]
    rows = []
    for mode in modes:
        for clock in by_key[(mode, corners[0])]["insertion"]:
            for corner in corners:
                insertion = by_key[(mode, corner)]["insertion"].get(clock)
                if insertion is None:
                    print(f"hold report: no arrival of {clock} in {mode} at {corner}")
                    return 1
                sinks, early, mean, late = insertion
                rows.append([mode, clock, corner, sinks, f"{early:.1f}", f"{mean:.1f}", f"{late:.1f}"])
    out += table(["mode", "clock", "corner", "registers", "earliest", "mean", "latest"], rows)
    out.append("")
    out.append("The SDC's derates are applied. Macros and clock gates are left out, as the port budgets leave them out.")

    if reference:
        out += ["", "", f"Mean clock arrival against {reference} (ps)", ""]
        rows = []
        compared = set()
        for mode in modes:
            for clock in by_key[(mode, corners[0])]["insertion"]:
                if (mode, clock) not in reference_means:
                    print(f"hold report: {arguments.reference_means} has no mean of {clock} in {mode}")
                    return 1
                compared.add((mode, clock))
                earlier, limit = reference_means[(mode, clock)]
                for corner in corners:
                    if corner not in earlier:
                        print(f"hold report: {arguments.reference_means} has no mean of {clock} at {corner}")
                        return 1
                    mean = by_key[(mode, corner)]["insertion"][clock][2]
                    difference = mean - earlier[corner]
                    within = limit is None or abs(difference) <= limit
                    rows.append([mode, clock, corner, f"{mean:.1f}", f"{earlier[corner]:.1f}",
                                 ps(round(difference, 1) + 0.0), "none" if limit is None else f"{limit:.1f}",
                                 "" if limit is None else "met" if within else "MISSED"])
                    if not within:
                        reference_misses.append(f"mean arrival of {clock} in {mode} at {corner} {difference:+.1f} ps "
                                                f"from {reference} ({earlier[corner]:.1f} ps), over {limit:.1f} ps")
        unused = sorted(set(reference_means) - compared)
        if unused:
            print(f"hold report: no arrival of {', '.join(f'{clock} in {mode}' for mode, clock in unused)} to compare")
            return 1
        out += table(["mode", "clock", "corner", "this layout", reference, "difference", "limit", "result"], rows)
        out.append("")
        out.append(f"The means of {reference} from {arguments.reference_means}. A limit holds at every corner.")
        misses += reference_misses

    out += ["", ""]
    out += [f"MISS {miss}" for miss in misses] or ["every hold figure above is met"]

    with open(arguments.output, "w") as report:
        report.write("\n".join(out) + "\n")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"hold report: {arguments.output}, worst hold slack {worst:+.1f} ps, hold buffers {share:.2f}%")
    # only the comparison with an earlier release fails the report; the other misses stand in it as before
    return 1 if reference_misses else 0


if __name__ == "__main__":
    sys.exit(main())
