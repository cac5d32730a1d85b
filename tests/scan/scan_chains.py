# ============================================================================
# scan_chains.py : trace scan chains through a stitched netlist
# ============================================================================

import re

import netlist

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^DFF")
DEPTH = 32
# gates (repeaters not counted) that a synchroniser test looks through
CONE_DEPTH = 4


class Chain:

    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverters = 0
        self.end = None
        self.children = []
        self.problems = []

    @property
    def parity(self):
        return (len(self.flops) + self.inverters) % 2


class Design:
    """Connectivity of one module and of the modules that it instantiates."""

    def __init__(self, modules, cells, name, scan_in="scan_in", scan_out="scan_out", scan_enable="scan_en"):
        self.modules = modules
        self.cells = cells
        self.module = modules[name]
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scan_enable = scan_enable
        self.parent = {}
        for left, right in self.module.aliases:
            self.union(left, right)
        self.loads = {}
        self.driver = {}
        self.pin_net = {}
        for port, direction in self.module.direction.items():
            for bit in netlist.port_bits(self.module, port):
                if direction == "input":
                    self.driver[self.find(bit)] = ("port", bit)
        self.output_ports = {}
        for port, direction in self.module.direction.items():
            if direction == "output":
                for bit in netlist.port_bits(self.module, port):
                    self.output_ports.setdefault(self.find(bit), []).append(bit)
        for instance in self.module.instances.values():
            for pin, bits in instance.pins.items():
                names = self.pin_bits(instance.master, pin, len(bits))
                for pin_bit, bit in zip(names, bits):
                    net = self.find(bit)
                    self.pin_net[(instance.name, pin_bit)] = net
                    if self.direction(instance.master, pin) == "output":
                        self.driver[net] = (instance.name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin_bit))
        self.traced = None
        self.children = {}
        for instance in self.module.instances.values():
            if instance.master in modules and instance.master not in self.children:
                self.children[instance.master] = Design(modules, cells, instance.master, scan_in, scan_out,
                                                        scan_enable)

    # ---------------------------------------------------------------- nets
    def find(self, name):
        while self.parent.get(name, name) != name:
            name = self.parent[name]
        return name

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def pin_bits(self, master, pin, count):
        if master in self.modules:
            return netlist.port_bits(self.modules[master], pin)
        if count == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].direction.get(pin, "unknown")
        if master in self.cells:
            return self.cells[master].pins.get(pin, "unknown")
        return "unknown"

    def master(self, instance):
        return self.module.instances[instance].master

    def output_net(self, instance):
        master = self.master(instance)
        outputs = [pin for pin, direction in self.cells[master].pins.items() if direction == "output"]
        return self.pin_net.get((instance, outputs[0])) if len(outputs) == 1 else None

    def input_net(self, instance):
        master = self.master(instance)
        inputs = [pin for pin, direction in self.cells[master].pins.items() if direction == "input"]
        return self.pin_net.get((instance, inputs[0])) if len(inputs) == 1 else None

    def back(self, net):
        """Driver behind a net through repeaters, however many: (kind, name,
        inversions). A repeater loop ends the walk as ("loop", net, ...)."""
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                return ("loop", net, inversions)
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return ("open", net, inversions)
            instance, pin = driver
            if instance == "port":
                return ("port", pin, inversions)
            master = self.master(instance)
            if not REPEATER.match(master):
                return ("cell", (instance, pin), inversions)
            inversions += 1 if INVERTER.match(master) else 0
            net = self.input_net(instance)

    # ---------------------------------------------------------------- scan path
    def sinks(self, net):
        """Scan sinks reached from a net through repeaters."""
        found = []
        queue = [(net, 0, 0)]
        seen = set()
        while queue:
            current, inversions, depth = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for port in self.output_ports.get(current, []):
                if re.fullmatch(rf"{self.scan_out}\[\d+\]", port):
                    found.append(("port", port, inversions))
            for instance, pin in self.loads.get(current, []):
                master = self.master(instance)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif master in self.children and re.fullmatch(rf"{self.scan_in}\[\d+\]", pin):
                    found.append(("child", (instance, pin), inversions))
                elif REPEATER.match(master):
                    step = 1 if INVERTER.match(master) else 0
                    queue.append((self.output_net(instance), inversions + step, depth + 1))
        return found

    def trace(self):
        """Every chain from its scan input, by index."""
        chains = {}
        if self.module.direction.get(self.scan_in) != "input" or self.scan_in not in self.module.width:
            raise SystemExit(f"{self.module.name} has no {self.scan_in} bus")
        for bit in netlist.port_bits(self.module, self.scan_in):
            index = int(re.search(r"\[(\d+)\]", bit).group(1))
            chain = Chain(index)
            chains[index] = chain
            net = self.find(bit)
            visited = set()
            while True:
                found = self.sinks(net)
                if len(found) != 1:
                    where = chain.flops[-1] if chain.flops else bit
                    if not found:
                        chain.problems.append(f"chain {index} is open after {where}")
                    else:
                        names = ", ".join(str(sink[1]) for sink in found[:4])
                        chain.problems.append(f"chain {index} forks after {where} to {names}")
                    break
                kind, name, inversions = found[0]
                chain.inverters += inversions
                if kind == "port":
                    chain.end = name
                    break
                if kind == "flop":
                    if name in visited:
                        chain.problems.append(f"chain {index} loops at {name}")
                        break
                    visited.add(name)
                    chain.flops.append(name)
                    net = self.output_net(name)
                    continue
                instance, pin = name
                child = self.children[self.master(instance)]
                inner = child.chain(int(re.search(r"\[(\d+)\]", pin).group(1)))
                chain.children.append((instance, inner.index))
                chain.flops += [f"{instance}/{flop}" for flop in inner.flops]
                chain.inverters += inner.inverters
                chain.problems += [f"in {instance}: {problem}" for problem in inner.problems]
                if inner.end is None:
                    break
                net = self.pin_net.get((instance, inner.end))
        return chains

    def chain(self, index):
        if self.traced is None:
            self.traced = self.trace()
        return self.traced[index]

    # ---------------------------------------------------------------- flops
    def flops(self, pattern):
        return [name for name, instance in self.module.instances.items() if pattern.match(instance.master)]

    def clock_root(self, net):
        """Clock port behind a clock net, through repeaters and clock gates."""
        for _ in range(DEPTH):
            kind, name, _ = self.back(net)
            if kind == "port":
                return name
            if kind != "cell":
                return None
            instance, pin = name
            cell = self.cells.get(self.master(instance))
            if cell is None or cell.gate is None or pin != cell.gate.get("out"):
                return None
            net = self.pin_net.get((instance, cell.gate["clock"]))
        return None

    def domain(self, flop):
        """Clock port of a flop, seen from this module; a/b names a child's flop."""
        if "/" in flop:
            instance, inner = flop.split("/", 1)
            root = self.children[self.master(instance)].domain(inner)
            if root is None:
                return None
            return self.clock_root(self.pin_net.get((instance, root)))
        return self.clock_root(self.pin_net.get((flop, "CLK")))

    def enable_sources(self):
        """Scan enable pins (flop SE, clock gate test pin) not driven by the scan enable port."""
        wrong = []
        for name, instance in self.module.instances.items():
            cell = self.cells.get(instance.master)
            pins = []
            if SCAN_FLOP.match(instance.master):
                pins.append("SE")
            if cell is not None and cell.gate is not None:
                pins.append(cell.gate["test"])
            for pin in pins:
                kind, source, inversions = self.back(self.pin_net.get((name, pin)))
                if kind != "port" or source != self.scan_enable or inversions % 2:
                    wrong.append(f"{name}/{pin}")
        for master, child in self.children.items():
            inner = child.enable_sources()
            for name, instance in self.module.instances.items():
                if instance.master != master:
                    continue
                wrong += [f"{name}/{pin}" for pin in inner]
                kind, source, inversions = self.back(self.pin_net.get((name, self.scan_enable)))
                if kind != "port" or source != self.scan_enable or inversions % 2:
                    wrong.append(f"{name}/{self.scan_enable}")
        return wrong

    def is_flop(self, instance):
        master = self.master(instance)
        return bool(SCAN_FLOP.match(master) or PLAIN_FLOP.match(master))

    def repeater(self, instance):
        return bool(REPEATER.match(self.master(instance)))

    def combinational(self, instance):
        cell = self.cells.get(self.master(instance))
        return cell is not None and cell.state is None and cell.gate is None

    def sources(self, flop):
        """Flops and ports that reach a flop's D through a few gates."""
        found = set()
        queue = [(self.pin_net.get((flop, "D")), 0)]
        seen = set()
        while queue:
            net, depth = queue.pop()
            if net is None or net in seen or net not in self.driver:
                continue
            seen.add(net)
            instance, pin = self.driver[net]
            if instance == "port":
                found.add(("port", pin))
            elif self.is_flop(instance):
                found.add(("flop", instance))
            elif self.combinational(instance) and (depth < CONE_DEPTH or self.repeater(instance)):
                step = 0 if self.repeater(instance) else 1
                for input_pin, direction in self.cells[self.master(instance)].pins.items():
                    if direction == "input":
                        queue.append((self.pin_net.get((instance, input_pin)), depth + step))
        return found

    def sinks_of(self, flop):
        """Functional loads that a flop reaches through a few gates: flop D
        pins, ports and macro or child pins. Scan inputs and outputs are not
        counted."""
        found = set()
        cell = self.cells[self.master(flop)]
        queue = [(self.pin_net.get((flop, pin)), 0) for pin, direction in cell.pins.items() if direction == "output"]
        seen = set()
        while queue:
            net, depth = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            found |= {("port", port) for port in self.output_ports.get(net, [])
                      if not re.fullmatch(rf"{self.scan_out}\[\d+\]", port)}
            for instance, pin in self.loads.get(net, []):
                if self.is_flop(instance):
                    if pin == "D":
                        found.add(("flop", instance))
                elif self.master(instance) in self.children and re.fullmatch(rf"{self.scan_in}\[\d+\]", pin):
                    continue
                elif self.combinational(instance) and (depth < CONE_DEPTH or self.repeater(instance)):
                    queue.append((self.output_net(instance), depth + (0 if self.repeater(instance) else 1)))
                else:
                    found.add(("pin", f"{instance}/{pin}"))
        return found

    def first_stage(self, flop, asynchronous):
        """True for a synchroniser's first stage: a flop that samples another
        domain's flop or an asynchronous port, and feeds one flop of its own
        domain and nothing else."""
        if "/" in flop:
            instance, inner = flop.split("/", 1)
            return self.children[self.master(instance)].first_stage(inner, ())
        own = self.domain(flop)
        foreign = any((kind == "port" and name in asynchronous) or (kind == "flop" and self.domain(name) != own)
                      for kind, name in self.sources(flop))
        if not foreign:
            return False
        loads = self.sinks_of(flop)
        return len(loads) == 1 and all(kind == "flop" and self.domain(name) == own for kind, name in loads)


def check(design, chains, domains, children, limit, asynchronous):
    """Problems of the traced chains, and a table of them."""
    problems = []
    rows = []
    for index, chain in sorted(chains.items()):
        problems += chain.problems
        if chain.end is not None and chain.end != f"{design.scan_out}[{index}]":
            problems.append(f"chain {index} ends at {chain.end}")
        roots = sorted({str(design.domain(flop)) for flop in chain.flops})
        if len(roots) > 1:
            problems.append(f"chain {index} mixes clocks {', '.join(roots)}")
        if index in domains and roots != [domains[index]]:
            problems.append(f"chain {index} is on {', '.join(roots) or 'no clock'}, expected {domains[index]}")
        if index in children and [instance for instance, _ in chain.children] != [children[index]]:
            through = ", ".join(instance for instance, _ in chain.children) or "no lane"
            problems.append(f"chain {index} runs through {through}, expected {children[index]}")
        if len(chain.flops) > limit:
            problems.append(f"chain {index} has {len(chain.flops)} flops, the limit is {limit}")
        if chain.flops and design.first_stage(chain.flops[-1], asynchronous):
            problems.append(f"chain {index} ends on the synchroniser first stage {chain.flops[-1]}")
        rows.append((index, len(chain.flops), chain.inverters, chain.parity, "/".join(roots),
                     chain.flops[0] if chain.flops else "-", chain.flops[-1] if chain.flops else "-"))

    # Every scan flop on exactly one chain, and every plain flop a
    # synchroniser first stage.
    placed = {flop for chain in chains.values() for flop in chain.flops}
    expected = set(design.flops(SCAN_FLOP))
    for instance, child in design.children.items():
        for name, inner in design.module.instances.items():
            if inner.master == instance:
                expected |= {f"{name}/{flop}" for flop in child.flops(SCAN_FLOP)}
    missing = sorted(expected - placed)
    if missing:
        problems.append(f"scan flops on no chain: {len(missing)}, first {missing[0]}")
    plain = design.flops(PLAIN_FLOP)
    for name, inner in design.module.instances.items():
        if inner.master in design.children:
            plain += [f"{name}/{flop}" for flop in design.children[inner.master].flops(PLAIN_FLOP)]
    for flop in plain:
        if not design.first_stage(flop, asynchronous):
            problems.append(f"plain flop {flop} is not a synchroniser first stage")
    problems += [f"scan enable pin {pin} is not driven by {design.scan_enable}" for pin in design.enable_sources()]
    return problems, rows, len(expected), plain
