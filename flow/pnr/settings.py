# ============================================================================
# settings.py : read a level's flow settings file
# ============================================================================

import os
import re
import shlex
import sys

ASSIGNMENT = re.compile(r"^(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|\+=|:=|=)\s*(.*)$")
REFERENCE = re.compile(r"\$[({]([A-Z_][A-Z0-9_]*)[)}]")


def read(path, environment=None):
    """Return the settings of a make-style file as a dict of strings."""
    environment = dict(os.environ if environment is None else environment)
    values = {}
    lines = open(path).read().replace("\\\n", " ").splitlines()
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = ASSIGNMENT.match(line)
        if not match:
            raise SystemExit(f"{path}:{number}: cannot read '{line}'")
        name, operator, text = match.groups()

        def expand(reference):
            key = reference.group(1)
            if key in values:
                return values[key]
            if key in environment:
                return environment[key]
            raise SystemExit(f"{path}:{number}: {key} is not set")

        text = " ".join(REFERENCE.sub(expand, text).split())
        if operator == "?=" and name in environment:
            values[name] = environment[name]
        elif operator == "+=" and name in values:
            values[name] = f"{values[name]} {text}"
        else:
            values[name] = text
    return values


def number(values, name):
    try:
        return float(values[name])
    except KeyError:
        raise SystemExit(f"setting {name} is missing")
    except ValueError:
        raise SystemExit(f"setting {name} is not a number: {values[name]}")


if __name__ == "__main__":
    for key, value in read(sys.argv[1]).items():
        print(f"export {key}={shlex.quote(value)}")
