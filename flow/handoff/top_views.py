#!/usr/bin/env python3
# ============================================================================
# top_views.py : top views against the top's own timing
# ============================================================================
"""Usage: top_views.py harness NETLIST HARNESS.v
       top_views.py verdict OWN_DIR VIEW_DIR TABLE CORNER...

harness writes a netlist in which the top is one instance of its view, with
the top's own ports. verdict reads CORNER.own.ports from OWN_DIR and
CORNER.view.ports from VIEW_DIR with their session logs, writes the table,
and fails where a group's slack through the view is more than OPTIMISM_PS
above its own slack or more than PESSIMISM_PS below it."""

import re
import sys

# The harness drives each pin of the view through the SDC's driving cell into
# a lumped pin load, where the block drives its routed port net. On
# top-route-13 this gave the view at most 0.4 ps more slack than the block
# (setup of m_result_tready at SS, with 4 ps less clock slew at core_clk).
# The views carry VIEW_MARGIN (3 ps) and read their tables between grid
# points, which put them up to 5.4 ps below the block on every group but
# the scan outputs.
OPTIMISM_PS = 1.0
PESSIMISM_PS = 10.0
LINE = re.compile(r"^top-views: (\S+) (input|output) (\d+) setup (\S+) hold (\S+)$")
ERROR = re.compile(r"^(\[ERROR [A-Z]+-\d+\]|Error:)")
WARNING = re.compile(r"^(\[WARNING [A-Z]+-\d+\]|Warning:)")
EXIT = re.compile(r"^top-views: exit (\d+)$", re.M)
FINISHED = re.compile(r"^top-views: \S+ \S+ port groups written to ", re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;")

# The fast view holds early clock-to-output delays and the others late ones,
# so an output's hold is compared at fast and its setup at slow and typ.
# Every view holds both checks of an input.
COMPARED = {
    ("input", "setup"): ("slow", "typ", "fast"),
    ("input", "hold"): ("slow", "typ", "fast"),
    ("output", "setup"): ("slow", "typ"),
    ("output", "hold"): ("fast",),
}


def harness(netlist_path, out_path):
    text = open(netlist_path).read()
    start = re.search(r"^module jpb\s*\(", text, re.M)
    if not start:
        sys.exit(f"FAIL top-views: no module jpb in {netlist_path}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = [match.groups() for match in map(DECLARATION.match, body.splitlines()) if match]
    if not ports:
        sys.exit(f"FAIL top-views: module jpb in {netlist_path} declares no port")
    lines = ["// written by flow/handoff/top_views.py from " + netlist_path,
             f"module jpb_harness ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width.strip() + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines += [f"  jpb u_jpb (\n    {connections}\n  );", "endmodule", ""]
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"top-views: harness of {len(ports)} ports written to {out_path}")
    return 0


def read(path):
    figures = {}
    try:
        text = open(path).read()
    except OSError as error:
        return None, str(error)
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            return None, f"{path}:{number}: cannot read '{line}'"
        group, direction, count, setup, hold = match.groups()
        figures[(group, direction)] = {"count": int(count), "setup": setup, "hold": hold}
    if not figures:
        return None, f"{path} holds no group"
    return figures, None


def session_faults(log_path):
    """Errors, warnings while the constraints were read, and a session that
    did not finish."""
    try:
        text = open(log_path, errors="replace").read()
    except OSError as error:
        return [str(error)]
    faults = []
    inside = False
    for line in text.splitlines():
        if line.startswith("CONSTRAINTS BEGIN"):
            inside = True
        elif line.startswith("CONSTRAINTS END"):
            inside = False
        elif ERROR.match(line) or (inside and WARNING.match(line)):
            faults.append(f"{log_path}: {line.strip()}")
    status = EXIT.findall(text)
    if status != ["0"]:
        faults.append(f"{log_path}: session ended with exit {status[-1] if status else 'unknown'}")
    elif not FINISHED.search(text):
        faults.append(f"{log_path}: the session wrote no port groups")
    return faults


def number(text):
    return None if text == "none" else float(text)


def verdict(own_folder, view_folder, table_path, corners):
    rows = []
    misses = []
    for corner in corners:
        misses += session_faults(f"{own_folder}/{corner}.own.log")
        misses += session_faults(f"{view_folder}/{corner}.view.log")
        own, own_fault = read(f"{own_folder}/{corner}.own.ports")
        view, view_fault = read(f"{view_folder}/{corner}.view.ports")
        if own_fault or view_fault:
            misses += [fault for fault in (own_fault, view_fault) if fault]
            continue
        for key in sorted(set(own) | set(view)):
            group, direction = key
            if key not in own or key not in view:
                misses.append(f"{corner} {group} {direction}: in the "
                              f"{'view' if key in own else 'own'} run only")
                continue
            if own[key]["count"] != view[key]["count"]:
                misses.append(f"{corner} {group} {direction}: {own[key]['count']} ports in the block, "
                              f"{view[key]['count']} in the view")
            for check in ("setup", "hold"):
                if corner not in COMPARED[(direction, check)]:
                    continue
                own_slack, view_slack = number(own[key][check]), number(view[key][check])
                if own_slack is None and view_slack is None:
                    rows.append([corner, group, direction, check, "none", "none", "-"])
                    continue
                if own_slack is None or view_slack is None:
                    misses.append(f"{corner} {group} {direction} {check}: timed in one run only "
                                  f"(view {view[key][check]}, own {own[key][check]})")
                    rows.append([corner, group, direction, check, view[key][check], own[key][check], "-"])
                    continue
                difference = view_slack - own_slack
                if difference > OPTIMISM_PS:
                    misses.append(f"{corner} {group} {direction} {check}: view {view_slack:+.1f} ps "
                                  f"against own {own_slack:+.1f} ps, {difference:.1f} ps optimistic, "
                                  f"more than {OPTIMISM_PS:g} ps")
                elif difference < -PESSIMISM_PS:
                    misses.append(f"{corner} {group} {direction} {check}: view {view_slack:+.1f} ps "
                                  f"against own {own_slack:+.1f} ps, {-difference:.1f} ps pessimistic, "
                                  f"more than {PESSIMISM_PS:g} ps")
                rows.append([corner, group, direction, check, f"{view_slack:+.1f}", f"{own_slack:+.1f}",
                             f"{difference:+.1f}"])

    header = ["corner", "group", "direction", "check", "view", "own", "view - own"]
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    with open(table_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for miss in misses:
        print(f"top-views: {miss}")
    result = "FAIL" if misses else "PASS"
    print(f"{result} top-views: {len(rows)} figures of the top's port groups, view within "
          f"+{OPTIMISM_PS:g} and -{PESSIMISM_PS:g} ps of the top's own timing ({', '.join(corners)})")
    return 1 if misses else 0


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "harness":
        sys.exit(harness(*sys.argv[2:]))
    if len(sys.argv) >= 6 and sys.argv[1] == "verdict":
        sys.exit(verdict(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:]))
    sys.exit(__doc__)
