# Structural scan chain trace

import re
from collections import defaultdict

from cells import SUFFIX

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
CLOCK_GATE = re.compile(r"^ICGx")
GATE = re.compile(r"^(AND|NAND|OR|NOR)\d")
INDEX = re.compile(r"\[(\d+)\]")

# Port values held during shift
SHIFT_VALUES = {"scan_mode": "1", "scan_en": "1", "rst_n": "1", "ring_rst_n": "1"}


class ChainError(Exception):
    pass


class Level:
    """One module of the netlist with its connectivity, traced on demand."""

    def __init__(self, design, name):
        self.design = design
        self.module = design.modules[name]
        self.name = name
        self.drivers = {}
        self.loads = defaultdict(list)
        self.assign_loads = defaultdict(list)
        self.constants = {}
        self.results = {}

        # Index drivers and loads
        for port in self.module.ports:
            direction = self.module.directions.get(port)
            for bit in self.module.port_bits(port):
                if direction == "input":
                    self.drivers[bit] = ("port", port)
        for left, right in self.module.assigns:
            self.drivers[left] = ("assign", right)
            self.assign_loads[right].append(left)
        for inst in self.module.instances:
            for pin, net in self.pin_bits(inst):
                direction = design.direction(inst.cell, pin)
                if direction == "output":
                    self.drivers[net] = ("cell", inst, pin)
                elif direction == "input":
                    self.loads[net].append((inst, pin))

        self.outputs = {bit for port in self.module.ports
                        if self.module.directions.get(port) == "output"
                        for bit in self.module.port_bits(port)}
        self.flops = [inst for inst in self.module.instances if SCAN_FLOP.match(self.base(inst))]

    def base(self, inst):
        match = SUFFIX.match(inst.cell)
        return match.group(1) if match else inst.cell

    def pin_bits(self, inst):
        child = self.design.modules.get(inst.cell)
        for pin, nets in inst.pins.items():
            if child is not None and pin in child.ranges:
                names = child.port_bits(pin)
                if len(names) != len(nets):
                    raise ChainError(f"{inst.name}: {len(nets)} nets on {len(names)}-bit pin {pin}")
                yield from zip(names, nets)
            else:
                for net in nets:
                    yield pin, net

    def net(self, inst, pin):
        for name, net in self.pin_bits(inst):
            if name == pin:
                return net
        return None

    def constant(self, net):
        """Value of a net during shift, or None where it is not held."""
        if net in self.constants:
            return self.constants[net]
        self.constants[net] = None
        value = None
        if net.startswith("1'b"):
            value = net[3:]
        driver = self.drivers.get(net)
        if driver is None:
            pass
        elif driver[0] == "port":
            value = SHIFT_VALUES.get(driver[1])
        elif driver[0] == "assign":
            value = self.constant(driver[1])
        else:
            inst = driver[1]
            base = self.base(inst)
            if base.startswith("TIEHI"):
                value = "1"
            elif base.startswith("TIELO"):
                value = "0"
            elif BUFFER.match(base) or INVERTER.match(base):
                source = self.constant(self.net(inst, "A"))
                if source is not None and INVERTER.match(base):
                    source = {"0": "1", "1": "0"}.get(source)
                value = source
        self.constants[net] = value
        return value

    def clock_root(self, net):
        """Port behind a clock net, through buffers, inverters and clock gates."""
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                return f"undriven {net}"
            if driver[0] == "port":
                return driver[1]
            if driver[0] == "assign":
                net = driver[1]
                continue
            inst = driver[1]
            base = self.base(inst)
            if BUFFER.match(base) or INVERTER.match(base):
                net = self.net(inst, "A")
            elif CLOCK_GATE.match(base):
                net = self.net(inst, "CLK")
            else:
                return f"{inst.cell} {inst.name}"
        return f"loop at {net}"

    def transparent_gate(self, inst, pin):
        """Inversion of a gate from one input to Y while shift holds its others, else None."""
        kind = GATE.match(self.base(inst)).group(1)
        passing = "1" if kind in ("AND", "NAND") else "0"
        for other, net in self.pin_bits(inst):
            if other in (pin, "Y"):
                continue
            if self.constant(net) != passing:
                return None
        return 1 if kind in ("NAND", "NOR") else 0

    def follow(self, net, polarity):
        """Chain elements that a net reaches through buffers, inverters and held gates."""
        endpoints = []
        stack = [(net, polarity)]
        seen = set()
        while stack:
            net, polarity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and net.startswith("scan_out"):
                endpoints.append(("port", net, polarity))
            for left in self.assign_loads.get(net, ()):
                stack.append((left, polarity))
            for inst, pin in self.loads.get(net, ()):
                base = self.base(inst)
                if BUFFER.match(base) and pin == "A":
                    stack.append((self.net(inst, "Y"), polarity))
                elif INVERTER.match(base) and pin == "A":
                    stack.append((self.net(inst, "Y"), polarity ^ 1))
                elif SCAN_FLOP.match(base) and pin == "SI":
                    endpoints.append(("flop", inst, polarity))
                elif LATCH.match(base) and pin == "D":
                    endpoints.append(("latch", inst, polarity))
                elif inst.cell in self.design.modules and pin.startswith("scan_in"):
                    endpoints.append(("block", (inst, pin), polarity))
                elif GATE.match(base):
                    inversion = self.transparent_gate(inst, pin)
                    if inversion is not None:
                        stack.append((self.net(inst, "Y"), polarity ^ inversion))
        return endpoints

    def trace(self, start):
        """Trace the chain that enters at input port bit start."""
        if start not in self.results:
            try:
                self.results[start] = self.trace_once(start)
            except ChainError as error:
                self.results[start] = error
        if isinstance(self.results[start], ChainError):
            raise self.results[start]
        return self.results[start]

    def trace_once(self, start):
        chain = int(INDEX.search(start).group(1))
        net, polarity = start, 0
        length = 0
        flops = []
        segments = []
        clocks = set()
        previous = None
        while True:
            endpoints = self.follow(net, polarity)
            if not endpoints:
                raise ChainError(f"{self.name} chain {chain} ends at net {net} after {length} flops")
            if len(endpoints) > 1:
                names = ", ".join(self.describe(endpoint) for endpoint in endpoints)
                raise ChainError(f"{self.name} chain {chain} branches at net {net} into {names}")
            kind, target, polarity = endpoints[0]

            if kind == "port":
                if target != f"scan_out[{chain}]":
                    raise ChainError(f"{self.name} chain {chain} leaves at {target}")
                break

            if kind == "flop":
                if target.name in self.design.visited[self.name]:
                    raise ChainError(f"{self.name} chain {chain} reaches {target.name} a second time")
                self.design.visited[self.name].add(target.name)
                flops.append(target.name)
                length += 1
                polarity ^= 1
                clocks.add(self.clock_root(self.net(target, "CLK")))
                if segments and segments[-1][0] == "flops":
                    segments[-1][1] += 1
                else:
                    segments.append(["flops", 1])
                net = self.net(target, "QN")
                if net is None:
                    raise ChainError(f"{self.name} chain {chain} ends at {target.name}, whose QN is open")

            elif kind == "latch":
                if not target.name.endswith(f"scan_lockup_{chain}"):
                    raise ChainError(f"{self.name} chain {chain} passes latch {target.name}")
                segments.append(["latch", target.name])
                clocks.add(self.clock_root(self.net(target, "CLK")))
                net = self.net(target, "Q")

            else:
                inst, pin = target
                if previous != "latch":
                    raise ChainError(f"{self.name} chain {chain} enters {inst.name} without a lockup latch")
                child = self.design.level(inst.cell)
                result = child.trace(pin)
                block_chain = int(INDEX.search(pin).group(1))
                numbered = INDEX.search(inst.name)
                if numbered:
                    expected = divmod(chain, len(child.module.port_bits("scan_in")))
                    if (int(numbered.group(1)), block_chain) != expected:
                        raise ChainError(f"{self.name} chain {chain} enters {inst.name} at {pin}")
                entry = (inst.name, pin)
                if entry in self.design.entered:
                    raise ChainError(f"{self.name} chain {chain} enters {inst.name} at {pin} a second time")
                self.design.entered.add(entry)
                length += result["length"]
                polarity ^= result["inverting"]
                for clock in result["clocks"]:
                    if clock in child.module.directions:
                        clock = self.clock_root(self.net(inst, clock))
                    clocks.add(clock)
                segments.append(["block", inst.name, block_chain, result["length"]])
                net = self.net(inst, result["scan_out"])
            previous = kind

        return {
            "chain": chain,
            "scan_in": start,
            "scan_out": target,
            "length": length,
            "inverting": polarity,
            "segments": segments,
            "clocks": sorted(clocks),
            "flops": flops,
        }

    def describe(self, endpoint):
        kind, target, _ = endpoint
        if kind == "port":
            return target
        if kind == "block":
            return f"{target[0].name}.{target[1]}"
        return f"{kind} {target.name}"

    def check_flops(self):
        """Scan enable held on every scan flop, and every scan flop on a chain."""
        errors = []
        for inst in self.flops:
            if self.constant(self.net(inst, "SE") or "") != "1":
                errors.append(f"{self.name}: SE of {inst.name} is not held at 1 by scan_en")
        missing = [inst.name for inst in self.flops if inst.name not in self.design.visited[self.name]]
        if missing:
            errors.append(f"{self.name}: {len(missing)} scan flops on no chain, first {missing[0]}")
        return errors


class Design:
    def __init__(self, modules, directions, top):
        self.modules = modules
        self.directions = directions
        self.top = top
        self.levels = {}
        self.visited = defaultdict(set)
        self.entered = set()

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin.split("[")[0])
        return self.directions.get(cell, {}).get(pin.split("[")[0])

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self, name)
        return self.levels[name]

    def trace(self):
        """Trace every chain of the top level, returning the chains and the errors found."""
        top = self.level(self.top)
        chains = []
        errors = []
        for start in top.module.port_bits("scan_in"):
            try:
                chains.append(top.trace(start))
            except ChainError as error:
                errors.append(str(error))
                chains.append({"chain": int(INDEX.search(start).group(1)), "scan_in": start,
                               "error": str(error)})
        for chain in chains:
            if len(chain.get("clocks", ())) > 1:
                errors.append(f"chain {chain['chain']} mixes clocks {', '.join(chain['clocks'])}")
        for level in self.levels.values():
            errors.extend(level.check_flops())
        for name, level in self.levels.items():
            if name == self.top:
                continue
            starts = level.module.port_bits("scan_in")
            for inst in top.module.instances:
                if inst.cell == name:
                    for pin in starts:
                        if (inst.name, pin) not in self.entered:
                            errors.append(f"no chain enters {inst.name} at {pin}")
        return chains, errors
