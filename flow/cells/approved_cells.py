#!/usr/bin/env python3
# ============================================================================
# approved_cells.py : approved ASAP7 cell list from installed Liberty
# ============================================================================

import argparse
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

THRESHOLDS = ("RVT", "LVT", "SLVT")
SUFFIX = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
FAMILIES = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
CORNERS = ("SS", "TT", "FF")
MAX_GROUPS = 2

CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', re.M)
PIN_RE = re.compile(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
DIRECTION_RE = re.compile(r'\bdirection\s*:\s*"?(\w+)"?\s*;')
FUNCTION_RE = re.compile(r'\bfunction\s*:\s*"([^"]*)"\s*;')
SEQUENTIAL_RE = re.compile(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|\bclock_gating_integrated_cell\b')
DRIVE_RE = re.compile(r'x(p?\d+(?:p\d+)?(?:f|DC)?)_ASAP7_75t_(R|L|SL)$')
FAMILY_NAME_RE = re.compile(r'^(?:AOI|OAI|AO|OA)(\d+)x|^((?:[AO]\d)+)I?x')


class Cell:
    def __init__(self, name, threshold, library, functions, sequential):
        self.name = name
        self.threshold = threshold
        self.library = library
        self.functions = functions
        self.sequential = sequential
        self.reasons = []


def fail(message):
    print(f"approved_cells: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def library_files(lib_dir, corner):
    found = {}
    for family, threshold in itertools.product(FAMILIES, THRESHOLDS):
        pattern = f"asap7sc7p5t_{family}_{threshold}_{corner}_nldm_*.lib*"
        matches = sorted(p for p in lib_dir.glob(pattern) if "FAKE" not in p.name)
        if not matches:
            fail(f"no Liberty file matches {lib_dir}/{pattern}")
        found[(family, threshold)] = matches
    return found


def parse_cells(path, threshold):
    text = read_text(path)
    starts = list(CELL_RE.finditer(text))
    if not starts:
        fail(f"{path} holds no cell")
    cells = []
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        functions = {}
        pins = list(PIN_RE.finditer(body))
        for pin_index, pin in enumerate(pins):
            pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
            pin_body = body[pin.end():pin_end]
            direction = DIRECTION_RE.search(pin_body)
            function = FUNCTION_RE.search(pin_body)
            if direction and direction.group(1) == "output" and function:
                functions[pin.group(1)] = function.group(1)
        sequential = bool(SEQUENTIAL_RE.search(body))
        cells.append(Cell(match.group(1), threshold, path.name, functions, sequential))
    return cells


# ---------------------------------------------------------------- functions

def tokenize(expression):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^&|']|\S", expression)
    for token in tokens:
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^&|']", token):
            raise ValueError(f"unexpected '{token}'")
    return tokens


def parse_expression(expression):
    tokens = tokenize(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = peek()
        if token == "!":
            take()
            node = ("not", parse_unary())
        elif token == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise ValueError("unbalanced parentheses")
        elif token is None or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            raise ValueError(f"operand expected at '{token}'")
        else:
            node = ("pin", take())
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing '{tokens[position]}'")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "not":
        return not evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def pins_of(node, found):
    if node[0] == "pin":
        found.add(node[1])
    else:
        for child in node[1:]:
            pins_of(child, found)
    return found


def minimal_sets(candidates):
    ordered = sorted(set(candidates), key=len)
    kept = []
    for candidate in ordered:
        if not any(other <= candidate for other in kept):
            kept.append(candidate)
    return kept


def transversals(families, variables):
    hitting = []
    for size in range(1, len(variables) + 1):
        for subset in itertools.combinations(sorted(variables), size):
            chosen = frozenset(subset)
            if all(chosen & family for family in families):
                hitting.append(chosen)
    return minimal_sets(hitting)


def components(families):
    groups = []
    for family in families:
        merged = [group for group in groups if any(family & member for member in group)]
        joined = [family]
        for group in merged:
            groups.remove(group)
            joined.extend(group)
        groups.append(joined)
    return groups


def read_once_tree(terms):
    # Terms are the minimal true sets of a monotone function.  Returns a tree
    # of ("and" | "or", children) and pin names, or None if not read-once.
    variables = frozenset().union(*terms)
    if len(terms) == 1 and len(variables) == 1:
        return next(iter(variables))
    parts = components(terms)
    if len(parts) > 1:
        children = [read_once_tree(part) for part in parts]
        return None if None in children else ("or", children)
    clauses = transversals(terms, variables)
    parts = components(clauses)
    if len(parts) > 1:
        children = []
        for part in parts:
            part_variables = frozenset().union(*part)
            children.append(read_once_tree(transversals(part, part_variables)))
        return None if None in children else ("and", children)
    return None


def flatten(tree):
    if isinstance(tree, str):
        return tree
    kind, children = tree
    flat = []
    for child in children:
        child = flatten(child)
        if not isinstance(child, str) and child[0] == kind:
            flat.extend(child[1])
        else:
            flat.append(child)
    return (kind, flat)


def count_groups(tree):
    # A gate below the root whose inputs are all pins is one group; every
    # other pin is a group of its own (AO211: {A1 A2}, B, C).
    def walk(node, is_root):
        if isinstance(node, str):
            return 0
        kind, children = node
        if not is_root and all(isinstance(child, str) for child in children):
            return 1
        total = 0
        for child in children:
            total += 1 if isinstance(child, str) else walk(child, False)
        return total
    return walk(tree, True)


def compound_groups(expression):
    """Input groups of a compound AND-OR function, or 0 for any other function."""
    if expression.strip() in ("0", "1"):
        return 0
    tree = parse_expression(expression)
    pins = sorted(pins_of(tree, set()))
    if len(pins) > 12:
        raise ValueError("too many inputs")
    table = {}
    for bits in itertools.product((False, True), repeat=len(pins)):
        values = dict(zip(pins, bits))
        table[bits] = evaluate(tree, values)

    # Polarity: each pin must be unate; negative pins are complemented.
    flipped = []
    for index, pin in enumerate(pins):
        rising = falling = False
        for bits, value in table.items():
            if bits[index]:
                continue
            other = bits[:index] + (True,) + bits[index + 1:]
            rising |= table[other] and not value
            falling |= value and not table[other]
        if rising and falling:
            return 0
        flipped.append(falling)

    true_sets = []
    for bits, value in table.items():
        if value:
            chosen = frozenset(pin for pin, bit, flip in zip(pins, bits, flipped) if bit != flip)
            true_sets.append(chosen)
    if not true_sets or frozenset() in true_sets:
        return 0
    tree = read_once_tree(minimal_sets(true_sets))
    if tree is None or isinstance(tree, str):
        return 0
    tree = flatten(tree)
    kinds = set()

    def collect(node):
        if not isinstance(node, str):
            kinds.add(node[0])
            for child in node[1]:
                collect(child)
    collect(tree)
    if kinds != {"and", "or"}:
        return 0
    return count_groups(tree)


def name_groups(name):
    match = FAMILY_NAME_RE.match(name)
    if not match:
        return 0
    digits = match.group(1) if match.group(1) else re.sub(r"[AO]", "", match.group(2))
    return len(digits)


# ---------------------------------------------------------------- rules

def classify(cell):
    drive = DRIVE_RE.search(cell.name)
    if not drive:
        fail(f"{cell.name} ({cell.library}): drive strength not recognised")
    if drive.group(2) != SUFFIX[cell.threshold]:
        fail(f"{cell.name} sits in a {cell.threshold} library ({cell.library})")
    if drive.group(1) == "p33":
        cell.reasons.append("xp33 drive")

    if not cell.functions and not cell.sequential:
        if not re.match(r"TIE(HI|LO)", cell.name):
            fail(f"{cell.name} ({cell.library}): no output function")
    by_name = name_groups(cell.name)
    by_function = 0
    for pin, expression in cell.functions.items():
        if cell.sequential:
            continue
        try:
            by_function = max(by_function, compound_groups(expression))
        except ValueError as error:
            fail(f"{cell.name} pin {pin}: function \"{expression}\" not parsed ({error})")
    if by_name and by_name != by_function:
        fail(f"{cell.name}: its name gives {by_name} input groups, its function {by_function}")
    if by_function > MAX_GROUPS:
        cell.reasons.append(f"compound gate, {by_function} input groups")

    if cell.sequential and cell.threshold == "SLVT":
        cell.reasons.append("SLVT sequential")


def main():
    parser = argparse.ArgumentParser(description="Derive the approved cell list.")
    default_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    parser.add_argument("--lib-dir", type=Path, default=default_dir)
    parser.add_argument("--liberty", type=Path, nargs="*", default=None,
                        help="read these files (threshold from the name) in place of the kit's")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    cells = {}
    if args.liberty:
        sources = {}
        for path in args.liberty:
            match = re.search(r"_(SLVT|LVT|RVT)[_.]", path.name)
            if match is None:
                fail(f"{path}: no threshold in the file name")
            threshold = match.group(1)
            sources.setdefault(("given", threshold), []).append(path)
        other_corners = {}
    else:
        if not args.lib_dir.is_dir():
            fail(f"{args.lib_dir} is not a folder")
        sources = library_files(args.lib_dir, "SS")
        other_corners = {corner: library_files(args.lib_dir, corner) for corner in CORNERS[1:]}

    for (family, threshold), paths in sources.items():
        for path in paths:
            for cell in parse_cells(path, threshold):
                if cell.name in cells:
                    fail(f"{cell.name} is defined twice ({cells[cell.name].library}, {path.name})")
                cells[cell.name] = cell

    # Every corner must hold the same cells, so that hold repair at FF finds them.
    for corner, files in other_corners.items():
        names = set()
        for paths in files.values():
            for path in paths:
                names.update(CELL_RE.findall(read_text(path)))
        if names != set(cells):
            missing = sorted(set(cells) ^ names)[:5]
            fail(f"{corner} libraries differ from SS in {missing}")

    for cell in cells.values():
        classify(cell)

    approved = sorted(name for name, cell in cells.items() if not cell.reasons)
    dropped = sorted((name for name, cell in cells.items() if cell.reasons))
    if not approved:
        fail("no cell is approved")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "approved.txt").write_text("\n".join(approved) + "\n")
    (args.out / "dont_use.txt").write_text("\n".join(dropped) + "\n")
    lines = [f"{name:32s} {cells[name].threshold:5s} {'; '.join(cells[name].reasons)}" for name in dropped]
    (args.out / "dropped.txt").write_text("\n".join(lines) + "\n")

    print("Dropped cells")
    for line in lines:
        print(f"  {line}")
    print()
    for threshold in THRESHOLDS:
        total = sum(1 for cell in cells.values() if cell.threshold == threshold)
        kept = sum(1 for name in approved if cells[name].threshold == threshold)
        print(f"{threshold:5s} {total:4d} cells  {kept:4d} approved  {total - kept:4d} dropped")
    print(f"total {len(cells):4d} cells  {len(approved):4d} approved  {len(dropped):4d} dropped")


if __name__ == "__main__":
    main()
