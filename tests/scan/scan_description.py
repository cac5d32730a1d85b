# ============================================================================
# scan_description.py : scan chain description of a level
# ============================================================================

import argparse
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models
import netlist
import scan_chains

FORMAT = "jpb-scan-chains 1"
GENERATOR = "tests/scan/scan_description.py"
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
CHAIN_KEYS = ("chain", "scan_in", "scan_out", "clock", "edge", "length", "first", "last", "inverters", "inverted",
              "partitions")


# ---------------------------------------------------------------- names
def plain(flop):
    """Database name of a traced flop: levels joined by '/', without the
    Verilog escapes."""
    return "/".join(part[1:] if part.startswith("\\") else part for part in flop.split("/"))


def verilog_path(name):
    """Hierarchical Verilog reference of a database name."""
    return ".".join(part if IDENTIFIER.fullmatch(part) else f"\\{part} " for part in name.split("/"))


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def master_of(design, flop):
    if "/" in flop:
        instance, inner = flop.split("/", 1)
        return master_of(design.children[design.master(instance)], inner)
    return design.master(flop)


def edge(design, flops):
    """Clock edge that shifts a chain, from the flops' Liberty."""
    if not flops:
        return None
    edges = set()
    for flop in flops:
        state = design.cells[master_of(design, flop)].state or {}
        clock = state.get("clocked_on", "").replace(" ", "")
        edges.add("falling" if clock.startswith("!") else "rising" if clock else "none")
    return edges.pop() if len(edges) == 1 else "mixed"


# ---------------------------------------------------------------- chains
def describe(design, chains):
    """One record for each traced chain, in the order of the scan inputs."""
    records = []
    for index, chain in sorted(chains.items()):
        flops = chain.flops
        records.append({
            "chain": index,
            "scan_in": f"{design.scan_in}[{index}]",
            "scan_out": chain.end,
            "clock": design.domain(flops[0]) if flops else None,
            "edge": edge(design, flops),
            "length": len(flops),
            "first": plain(flops[0]) if flops else None,
            "last": plain(flops[-1]) if flops else None,
            "inverters": chain.inverters,
            "inverted": chain.parity == 1,
            "partitions": [{"instance": plain(instance), "module": design.master(instance), "chain": inner}
                           for instance, inner in chain.children],
        })
    return records


def load(path):
    """A description file, with the keys that the checks read."""
    try:
        with open(path) as handle:
            description = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"description {path}: {error}")
    if description.get("format") != FORMAT:
        raise SystemExit(f"description {path}: format is {description.get('format')!r}, expected {FORMAT!r}")
    for key in ("design", "scan_enable", "chains"):
        if key not in description:
            raise SystemExit(f"description {path}: no {key}")
    for record in description["chains"]:
        missing = [key for key in CHAIN_KEYS if key not in record]
        if missing:
            raise SystemExit(f"description {path}: chain {record.get('chain')} has no {', '.join(missing)}")
    return description


def compare(description, design, chains):
    """Differences between a description and the chains traced in a netlist."""
    problems = []
    if description["design"] != design.module.name:
        problems.append(f"the description is of {description['design']}, not {design.module.name}")
    if description["scan_enable"].get("port") != design.scan_enable:
        problems.append(f"the description gives scan enable {description['scan_enable'].get('port')}, "
                        f"the netlist is traced from {design.scan_enable}")
    described = {record["chain"]: record for record in description["chains"]}
    traced = {record["chain"]: record for record in describe(design, chains)}
    for index in sorted(set(described) - set(traced)):
        problems.append(f"chain {index} is in the description but not in the netlist")
    for index in sorted(set(traced) - set(described)):
        problems.append(f"chain {index} is in the netlist but not in the description")
    for index in sorted(set(described) & set(traced)):
        for key in CHAIN_KEYS[1:]:
            if described[index][key] != traced[index][key]:
                problems.append(f"chain {index} {key} is {json.dumps(described[index][key])} in the description, "
                                f"{json.dumps(traced[index][key])} in the netlist")
    return problems


def find_flop(design, name):
    """Cell of a flop given by its database name, or None."""
    module = design.module
    parts = name.split("/") if name else [""]
    for part in parts[:-1]:
        instance = module.instances.get(part) or module.instances.get(f"\\{part}")
        if instance is None or instance.master not in design.modules:
            return None
        module = design.modules[instance.master]
    instance = module.instances.get(parts[-1]) or module.instances.get(f"\\{parts[-1]}")
    return instance.master if instance is not None else None


# ---------------------------------------------------------------- database
def read_def(path):
    """Components (name to master) and pin names of a DEF file."""
    components = {}
    pins = set()
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                components[unescape(words[1])] = words[2]
            elif section == "PINS" and words[0] == "-":
                pins.add(unescape(words[1]))
    if not components or not pins:
        raise SystemExit(f"{path}: no COMPONENTS or PINS section")
    return components, pins


def check_def(design, chains, records, path):
    """The chains against the database written beside the netlist: every
    scan flop of the level on a chain with the same cell, every partition
    and scan port present."""
    components, pins = read_def(path)
    problems = []
    own = {plain(flop): design.master(flop) for chain in chains.values() for flop in chain.flops if "/" not in flop}
    placed = {name: master for name, master in components.items() if scan_chains.SCAN_FLOP.match(master)}
    for name in sorted(set(placed) - set(own))[:4]:
        problems.append(f"scan flop {name} of {path} is on no chain")
    for name in sorted(set(own) - set(placed))[:4]:
        problems.append(f"chain flop {name} is not a scan flop of {path}")
    for name in sorted(set(own) & set(placed)):
        if own[name] != placed[name]:
            problems.append(f"{name} is {own[name]} in the netlist, {placed[name]} in {path}")
    ports = {design.scan_enable}
    for record in records:
        ports |= {record["scan_in"], record["scan_out"]}
        for partition in record["partitions"]:
            if components.get(partition["instance"]) != partition["module"]:
                problems.append(f"partition {partition['instance']} ({partition['module']}) is not in {path}")
    problems += [f"port {port} is not in {path}" for port in sorted(ports - pins)]
    return problems, len(placed)


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--async-ports", default="")
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # A stale description must not outlive a failed run.
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    missing = [path for path in arguments.netlist + arguments.liberty + [arguments.def_file]
               if not os.path.isfile(path)]
    if missing:
        sys.exit(f"scan description {arguments.top}: FAIL missing input {missing[0]}")

    cells = cell_models.read_liberty(arguments.liberty)
    modules = netlist.read(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"scan description {arguments.top}: FAIL no module {arguments.top} in {' '.join(arguments.netlist)}")
    design = scan_chains.Design(modules, cells, arguments.top, scan_enable=arguments.scan_enable)
    chains = design.trace()
    problems, _, scan_flops, _ = scan_chains.check(design, chains, {}, {}, arguments.max_length,
                                                   set(arguments.async_ports.split()))
    records = describe(design, chains)
    database, placed = check_def(design, chains, records, arguments.def_file)
    problems += database
    if problems:
        more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
        print("\n".join(problems))
        sys.exit(f"scan description {arguments.top}: FAIL {problems[0]}{more}")

    description = {
        "format": FORMAT,
        "generator": GENERATOR,
        "design": arguments.top,
        "netlist": os.path.basename(arguments.netlist[0]),
        "def": os.path.basename(arguments.def_file),
        "scan_enable": {"port": arguments.scan_enable, "shift": 1},
        "scan_flops": scan_flops,
        "chains": records,
    }
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        json.dump(description, handle, indent=2)
        handle.write("\n")
    lengths = [record["length"] for record in records]
    print(f"scan description {arguments.top}: {len(records)} chains, {min(lengths)} to {max(lengths)} flops, "
          f"{scan_flops} scan flops ({placed} in {os.path.basename(arguments.def_file)}), written to {arguments.out}")


if __name__ == "__main__":
    main()
