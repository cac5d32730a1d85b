#!/usr/bin/env python3
# ============================================================================
# boundary.py : lane view against flat timing, by port group
# ============================================================================
"""Usage: boundary.py FLAT_DIR TABLE

Reads MODE.CORNER.flat.boundary and MODE.CORNER.view.boundary for func and
shift at slow and fast, writes the table of setup at slow and hold at fast,
and fails where a group's slack through the view is above its flat slack,
or where a figure is missing."""

import re
import sys

MODES = ("func", "shift")
TOLERANCE_PS = 0.0
LINE = re.compile(r"^boundary: (\S+) (input|output) (\d+) setup (\S+) hold (\S+)$")


def read(path):
    figures = {}
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL boundary: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            sys.exit(f"FAIL boundary: {path}:{number}: cannot read '{line}'")
        group, direction, count, setup, hold = match.groups()
        figures[(group, direction)] = (int(count), setup, hold)
    if not figures:
        sys.exit(f"FAIL boundary: {path} holds no group")
    return figures


def number(text):
    return None if text == "none" else float(text)


def main(folder, table_path):
    rows = []
    misses = []
    for mode in MODES:
        files = {(context, corner): read(f"{folder}/{mode}.{corner}.{context}.boundary")
                 for context in ("view", "flat") for corner in ("slow", "fast")}
        groups = sorted(set().union(*[set(figures) for figures in files.values()]))
        for key in groups:
            cells = []
            for check, corner, column in (("setup", "slow", 1), ("hold", "fast", 2)):
                view = files[("view", corner)].get(key)
                flat = files[("flat", corner)].get(key)
                if view is None or flat is None:
                    misses.append(f"{mode} {' '.join(key)}: no {check} figure in the "
                                  f"{'view' if view is None else 'flat'} run")
                    cells += ["-", "-", "-"]
                    continue
                view_slack, flat_slack = number(view[column]), number(flat[column])
                if view_slack is None and flat_slack is None:
                    cells += ["none", "none", "-"]
                    continue
                if view_slack is None or flat_slack is None:
                    misses.append(f"{mode} {' '.join(key)} {check}: timed in one run only "
                                  f"(view {view[column]}, flat {flat[column]})")
                    cells += [view[column], flat[column], "-"]
                    continue
                difference = view_slack - flat_slack
                if difference > TOLERANCE_PS:
                    misses.append(f"{mode} {' '.join(key)} {check}: view {view_slack:+.1f} ps "
                                  f"against flat {flat_slack:+.1f} ps")
                cells += [f"{view_slack:+.1f}", f"{flat_slack:+.1f}", f"{difference:+.1f}"]
            rows.append([mode, key[0], key[1]] + cells)

    header = ["mode", "group", "direction", "setup view", "setup flat", "view - flat",
              "hold view", "hold flat", "view - flat"]
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    with open(table_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for miss in misses:
        print(f"boundary: {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"{verdict} boundary: {len(rows)} lane port groups, view at or below flat "
          f"(setup at slow, hold at fast)")
    return 1 if misses else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: boundary.py FLAT_DIR TABLE")
    sys.exit(main(*sys.argv[1:]))
