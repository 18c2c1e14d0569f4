#!/usr/bin/env python3
import argparse
import collections
import difflib
import hashlib
import os
import re
import sys
import time

# DESIGN
CHAINS = 8
BALANCE_LIMIT = 2.0  # percent, longest chain against the shortest
SHIFT_PERIOD = 40  # ns, pclk and sclk in shift mode
SYNCHRONIZER_FIRST = re.compile(r"\.first(\$|$)")

# CELL CLASSES
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
FLOP = re.compile(r"^sg13g2_s?df")
LOCKUP = re.compile(r"^sg13g2_dllrq_")
BUFFER = re.compile(r"^sg13g2_buf_")
INVERTER = re.compile(r"^sg13g2_inv_")
DELAY = re.compile(r"^sg13g2_dlygate")
MULTIPLEXER = re.compile(r"^sg13g2_mux2_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
PAD = re.compile(r"^sg13g2_IOPad")
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}

# Truth tables over the four values of (test_mode, pix_data[8]), one bit per value.
COMBINATIONAL = re.compile(r"^(buf|inv|dlygate\w+|tiehi|tielo|mux2|n?(and|or)\d+b?|xn?or\d+|[ao]\d+(o|a|oi|ai))$")
MASK = 0b1111
TEST_MODE = 0b1100
ENABLE_PIN = 0b1010
SCAN_ENABLE = TEST_MODE & ENABLE_PIN

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][\w?]+|\d+|[^\s\w\\]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Failure(Exception):
    pass


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.ports = {}
        self.pads = {}

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else (None, None)


# NETLIST
def is_output(pin):
    base = pin.split("[")[0]
    return base in OUTPUT_PINS or base.endswith("DOUT")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def expression(tokens, position, vectors):
    bits = []
    if tokens[position] == "{":
        position += 1
        while tokens[position] != "}":
            part, position = expression(tokens, position, vectors)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if tokens[position] == ")":
        return bits, position
    word = tokens[position]
    position += 1
    if "'" in word:
        return [word], position
    name = plain(word)
    if tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            position += 5
        else:
            last = first
            position += 3
        step = 1 if last >= first else -1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)], position
    if name in vectors:
        first, last = vectors[name]
        step = 1 if last >= first else -1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)], position
    return [name], position


def read_netlist(text):
    tokens = TOKEN.findall(COMMENT.sub(" ", text))
    netlist = Netlist()
    vectors = {}
    aliases = {}
    connections = []
    modules = 0
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "module":
            modules += 1
            if modules > 1:
                raise Failure("the netlist holds more than one module, a flat netlist is expected")
            position = tokens.index(";", position) + 1
        elif word == "endmodule":
            position += 1
        elif word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            end = tokens.index(";", position)
            declaration = tokens[position + 1:end]
            span = None
            if declaration and declaration[0] == "[":
                span = (int(declaration[1]), int(declaration[3]))
                declaration = declaration[5:]
            for name in (plain(item) for item in declaration if item != ","):
                bits = [name]
                if span:
                    vectors[name] = span
                    step = 1 if span[1] >= span[0] else -1
                    bits = [f"{name}[{bit}]" for bit in range(span[0], span[1] + step, step)]
                if word in ("input", "output", "inout"):
                    for bit in bits:
                        netlist.ports[bit] = word
            position = end + 1
        elif word == "assign":
            target, position = expression(tokens, position + 1, vectors)
            if tokens[position] != "=":
                raise Failure(f"unexpected assign near token {position}")
            source, position = expression(tokens, position + 1, vectors)
            if len(target) != len(source):
                raise Failure(f"assign of {len(source)} bits to {len(target)} bits")
            aliases.update(zip(target, source))
            position += 1
        else:
            cell = word
            position += 1
            if tokens[position] == "#":
                depth = 0
                position += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    position += 1
                    if depth == 0:
                        break
            instance = plain(tokens[position])
            if tokens[position + 1] != "(":
                raise Failure(f"cannot read the statement of {cell} {instance}")
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] != ".":
                    raise Failure(f"{instance} has positional connections")
                pin = tokens[position + 1]
                bits, position = expression(tokens, position + 3, vectors)
                position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                if tokens[position] == ",":
                    position += 1
            position += 2
            netlist.cells[instance] = cell
            netlist.pins[instance] = pins
            connections.append(instance)

    # Nets joined by an assign take the name of their source.
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for instance in connections:
        pins = netlist.pins[instance]
        for pin, net in pins.items():
            net = resolve(net)
            pins[pin] = net
            if "'" in net:
                continue
            if pin == "pad" and PAD.match(netlist.cells[instance]):
                netlist.pads[net] = instance
            elif is_output(pin):
                netlist.drivers[net].append((instance, pin))
            else:
                netlist.loads[net].append((instance, pin))
    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.drivers[resolve(port)].append((None, port))
    return netlist


# CHAIN MAP
def read_chain_map(path):
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            if len(fields) != 11 or fields[5] != "scan_in" or fields[7] != "scan_out" or fields[9] != "lockups":
                raise Failure(f"{path}:{number}: unexpected chain line")
            current = {
                "length": int(fields[2]),
                "first": fields[3],
                "last": fields[4],
                "scan_in": fields[6],
                "scan_out": fields[8],
                "lockups": int(fields[10]),
                "entries": [],
            }
            if int(fields[1]) in chains:
                raise Failure(f"{path}:{number}: chain {fields[1]} is listed twice")
            chains[int(fields[1])] = current
        elif current is None or len(fields) != 3:
            raise Failure(f"{path}:{number}: unexpected line")
        elif fields[0] == "lockup":
            current["entries"].append(("lockup", fields[1], fields[2]))
        elif fields[0].isdigit():
            current["entries"].append((int(fields[0]), plain(fields[1]), fields[2]))
        else:
            raise Failure(f"{path}:{number}: unexpected member line")
    return chains


# TEST PIN LOGIC
# A net is evaluated for every value of test_mode and pix_data[8] at once. Anything that
# depends on another input or on a register gives None.
def logic(base, values):
    values = {pin: (~value & MASK) if pin.endswith("_N") else value for pin, value in values.items()}
    if base in ("buf", "inv") or base.startswith("dlygate"):
        return values["A"] ^ (MASK if base == "inv" else 0)
    if base in ("tiehi", "tielo"):
        return MASK if base == "tiehi" else 0
    if base == "mux2":
        return (values["S"] & values["A1"]) | (~values["S"] & values["A0"])
    family = re.match(r"^(n?)(and|or|xor|xnor)\d+b?$", base)
    if family:
        result = None
        for value in values.values():
            if result is None:
                result = value
            elif family.group(2) == "and":
                result &= value
            elif family.group(2) == "or":
                result |= value
            else:
                result ^= value
        if family.group(2) == "xnor":
            result = ~result
        return ~result if family.group(1) else result
    complex_gate = re.match(r"^([ao])\d+(o|a|oi|ai)$", base)
    groups = collections.defaultdict(list)
    for pin, value in values.items():
        groups[pin[0]].append(value)
    result = None
    for group in groups.values():
        inner = group[0]
        for value in group[1:]:
            inner = inner & value if complex_gate.group(1) == "a" else inner | value
        if result is None:
            result = inner
        else:
            result = result | inner if complex_gate.group(1) == "a" else result & inner
    return ~result if complex_gate.group(2).endswith("i") else result


def evaluate(netlist, net, sources, memo):
    if net in memo:
        return memo[net]
    if net in sources:
        return sources[net]
    if net in ("1'b0", "1'h0", "1'd0"):
        return 0
    if net in ("1'b1", "1'h1", "1'd1"):
        return MASK
    memo[net] = None
    instance, pin = netlist.driver(net)
    if instance is None:
        return None
    base = re.sub(r"_\d+$", "", netlist.cells[instance].replace("sg13g2_", "", 1))
    if not COMBINATIONAL.match(base):
        return None
    values = {}
    for input_pin, input_net in netlist.pins[instance].items():
        if is_output(input_pin):
            continue
        value = evaluate(netlist, input_net, sources, memo)
        if value is None:
            return None
        values[input_pin] = value
    memo[net] = logic(base, values) & MASK
    return memo[net]


def input_net(netlist, port):
    pad = netlist.pads.get(port)
    if pad is None:
        raise Failure(f"no pad on port {port}")
    net = netlist.pins[pad].get("p2c")
    if net is None:
        raise Failure(f"pad {pad} on port {port} has no p2c pin")
    return net


# CLOCK DOMAIN
# A clock pin is traced back through buffers, inverters, clock gates and its pad to a port.
def clock_domain(netlist, net, cache):
    start = net
    if start in cache:
        return cache[start]
    inversions = 0
    domain = None
    for _ in range(256):
        instance, pin = netlist.driver(net)
        if instance is None and pin is not None:
            domain = pin
            break
        if instance is None:
            domain = "undriven"
            break
        cell = netlist.cells[instance]
        pins = netlist.pins[instance]
        if PAD.match(cell):
            net = next(port for port, pad in netlist.pads.items() if pad == instance)
        elif CLOCK_GATE.match(cell):
            net = pins["CLK"]
        elif BUFFER.match(cell) or DELAY.match(cell) or INVERTER.match(cell):
            inversions += bool(INVERTER.match(cell))
            net = pins["A"]
        else:
            domain = f"{cell} {instance}"
            break
    if domain is None:
        domain = "deep"
    if inversions % 2:
        domain += " inverted"
    cache[start] = domain
    return domain


# TRACE
# From a net, only buffers, inverters and delay cells are followed. The chain goes on at a scan
# data pin, a lockup latch or the test-mode input of a multiplexer. Every other load is logic.
def follow(netlist, starts, test_input):
    endpoints = []
    stack = list(reversed(starts))
    seen = set()
    while stack:
        net, inversions, path = stack.pop()
        if net in seen:
            raise Failure(f"loop through net {net}")
        seen.add(net)
        if len(netlist.drivers.get(net, ())) > 1:
            raise Failure(f"net {net} has {len(netlist.drivers[net])} drivers")
        branches = []
        for instance, pin in netlist.loads.get(net, ()):
            cell = netlist.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                endpoints.append(("flop", instance, inversions, path))
            elif LOCKUP.match(cell) and pin == "D":
                endpoints.append(("lockup", instance, inversions, path))
            elif MULTIPLEXER.match(cell) and pin == test_input(instance):
                endpoints.append(("scan_out", instance, inversions, path))
            elif (BUFFER.match(cell) or DELAY.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = netlist.pins[instance].get("Y" if INVERTER.match(cell) else "X")
                if output:
                    branches.append((output, inversions + bool(INVERTER.match(cell)), path + (instance,)))
        stack.extend(reversed(branches))
    return endpoints


def follow_to_pad(netlist, net):
    pads = []
    stack = [(net, 0, ())]
    seen = set()
    while stack:
        net, inversions, path = stack.pop()
        if net in seen:
            raise Failure(f"loop through net {net}")
        seen.add(net)
        for instance, pin in netlist.loads.get(net, ()):
            cell = netlist.cells[instance]
            if PAD.match(cell) and pin == "c2p":
                port = next(port for port, pad in netlist.pads.items() if pad == instance)
                pads.append((port, inversions, path))
            elif (BUFFER.match(cell) or DELAY.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = netlist.pins[instance].get("Y" if INVERTER.match(cell) else "X")
                if output:
                    stack.append((output, inversions + bool(INVERTER.match(cell)), path + (instance,)))
    return pads


def count_cells(netlist, path, counts):
    for instance in path:
        cell = netlist.cells[instance]
        if INVERTER.match(cell):
            counts["inverters"] += 1
        elif DELAY.match(cell):
            counts["delays"] += 1
        else:
            counts["buffers"] += 1


def trace_chain(netlist, chain, test_input, clocks):
    scan_in = f"pix_data[{chain}]"
    scan_out = f"res_data[{chain}]"
    trace = {"entries": [], "counts": collections.Counter(), "errors": []}
    errors = trace["errors"]
    starts = [(input_net(netlist, scan_in), 0, ())]
    source = f"scan input {scan_in}"
    members = set()
    while True:
        try:
            endpoints = follow(netlist, starts, test_input)
        except Failure as failure:
            errors.append(f"chain {chain}: after {source}, {failure}")
            break
        if not endpoints:
            errors.append(f"chain {chain}: after {source} the path reaches no scan flip-flop, lockup latch "
                          f"or scan-out multiplexer")
            break
        if len(endpoints) > 1:
            names = ", ".join(instance for _, instance, _, _ in endpoints)
            errors.append(f"chain {chain}: after {source} the path branches to {names}")
            break
        kind, instance, inversions, path = endpoints[0]
        count_cells(netlist, path, trace["counts"])
        if inversions % 2:
            errors.append(f"chain {chain}: the path from {source} to {instance} inverts "
                          f"(an odd count of inversions, {inversions})")
        pins = netlist.pins[instance]

        if kind == "scan_out":
            try:
                pads = follow_to_pad(netlist, pins["X"])
            except Failure as failure:
                errors.append(f"chain {chain}: after multiplexer {instance}, {failure}")
                break
            if len(pads) != 1:
                errors.append(f"chain {chain}: multiplexer {instance} reaches {len(pads)} output pads")
                break
            port, inversions, path = pads[0]
            count_cells(netlist, path, trace["counts"])
            if inversions % 2:
                errors.append(f"chain {chain}: the path from multiplexer {instance} to {port} inverts")
            if port != scan_out:
                errors.append(f"chain {chain}: ends at {port}, expected {scan_out}")
            break

        if instance in members:
            errors.append(f"chain {chain}: loop back to {instance}")
            break
        members.add(instance)
        if kind == "flop":
            clock = clock_domain(netlist, pins["CLK"], clocks)
            trace["entries"].append(("flop", instance, clock))
            position = sum(1 for entry in trace["entries"] if entry[0] == "flop")
            source = f"position {position} ({instance})"
            starts = [(pins[pin], offset, ()) for pin, offset in (("Q", 0), ("Q_N", 1)) if pin in pins]
        else:
            clock = clock_domain(netlist, pins["GATE_N"], clocks)
            trace["entries"].append(("lockup", instance, clock))
            source = f"lockup latch {instance}"
            starts = [(pins["Q"], 0, ())]
    return trace


# CHECKS
def compare_with_map(chain, trace, expected):
    errors = []
    if expected is None:
        return [f"chain {chain}: missing from the chain map"]
    traced = [(kind, name, clock) for kind, name, clock in trace["entries"]]
    mapped = []
    position = 0
    for entry in expected["entries"]:
        if entry[0] == "lockup":
            mapped.append(("lockup", entry[1], entry[2]))
            continue
        position += 1
        if entry[0] != position:
            errors.append(f"chain {chain}: the chain map numbers member {position} as {entry[0]}")
        mapped.append(("flop", entry[1], entry[2]))
    members = [entry for entry in mapped if entry[0] == "flop"]
    latches = [entry for entry in mapped if entry[0] == "lockup"]

    # Map header
    if expected["length"] != len(members):
        errors.append(f"chain {chain}: the chain map gives length {expected['length']} "
                      f"but lists {len(members)} members")
    if expected["lockups"] != len(latches):
        errors.append(f"chain {chain}: the chain map gives {expected['lockups']} lockups but lists {len(latches)}")
    if members and (expected["first"], expected["last"]) != (members[0][1], members[-1][1]):
        errors.append(f"chain {chain}: the chain map's first and last members differ from its list")
    for key, port in (("scan_in", f"pix_data[{chain}]"), ("scan_out", f"res_data[{chain}]")):
        if expected[key] != port:
            errors.append(f"chain {chain}: the chain map gives {key} {expected[key]}, expected {port}")

    # Order
    flops = sum(1 for entry in traced if entry[0] == "flop")
    if flops != len(members):
        errors.append(f"chain {chain}: the netlist chain has {flops} flip-flops, the chain map {len(members)}")
    differences = []
    position = 0
    for index in range(max(len(traced), len(mapped))):
        netlist_entry = traced[index] if index < len(traced) else None
        map_entry = mapped[index] if index < len(mapped) else None
        if map_entry and map_entry[0] == "flop":
            position += 1
        if netlist_entry != map_entry:
            differences.append((position, netlist_entry, map_entry))
    for position, netlist_entry, map_entry in differences[:4]:
        found = " ".join(netlist_entry[1:]) if netlist_entry else "nothing"
        listed = " ".join(map_entry[1:]) if map_entry else "nothing"
        place = f"position {position}" if map_entry and map_entry[0] == "flop" else f"after position {position}"
        errors.append(f"chain {chain}: {place}: netlist has {found}, chain map has {listed}")
    if len(differences) > 4:
        errors.append(f"chain {chain}: {len(differences) - 4} more entries differ")
    return errors


def check_domains(chain, trace):
    errors = []
    previous = None
    for kind, name, clock in trace["entries"]:
        if kind == "lockup":
            if previous is None or previous[0] != "flop" or previous[2] != clock:
                errors.append(f"chain {chain}: lockup latch {name} is not clocked like the flip-flop before it")
        elif previous is not None and previous[0] == "flop" and previous[2] != clock:
            errors.append(f"chain {chain}: {name} ({clock}) follows {previous[1]} ({previous[2]}) "
                          f"without a lockup latch")
        previous = (kind, name, clock)
    return errors


# SUMMARY
def describe(trace):
    segments = []
    lockups = []
    position = 0
    for kind, name, clock in trace["entries"]:
        if kind == "lockup":
            lockups.append(f"{name} after {position}")
            continue
        position += 1
        if segments and segments[-1][0] == clock:
            segments[-1][2] = position
        else:
            segments.append([clock, position, position])
    members = [name for kind, name, _ in trace["entries"] if kind == "flop"]
    return {
        "length": position,
        "segments": ", ".join(f"{clock} {first}-{last}" for clock, first, last in segments),
        "lockups": ", ".join(lockups) if lockups else "none",
        "first": members[0] if members else "",
        "last": members[-1] if members else "",
    }


def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return lines + [""]


def heading(text, underline):
    return [text, underline * len(text), ""]


def render(netlist_path, netlist_hash, chains_path, chains_hash, traces, facts):
    summaries = [describe(traces[chain]) for chain in range(CHAINS)]
    lengths = [summary["length"] for summary in summaries]
    longest = max(lengths)
    shortest = min(lengths)
    balance = 100.0 * (longest - shortest) / shortest
    total = sum(lengths)
    lockups = sum(1 for chain in range(CHAINS) for entry in traces[chain]["entries"] if entry[0] == "lockup")

    lines = [f".. Generated by scripts/test_pin_map.py from the routed netlist {netlist_path} "
             f"(sha256 {netlist_hash}) and the stitching step's chain map {chains_path} "
             f"(sha256 {chains_hash}).", ""]
    lines += heading("Test-pin map", "=")
    lines += [f"The chip has {CHAINS} scan chains over its {total:,} scan flip-flops of the ``pclk`` and ``sclk``",
              f"domains, with {lockups} lockup latches. They are reached through the pixel and result pins while",
              "``test_mode`` is high. Every chain was traced pin to pin through the routed netlist",
              f"``{netlist_path}`` (sha256 ``{netlist_hash}``), from its scan input pad to its scan output",
              "pad, and matches the chain map of the stitching step in members, order and clocks.", ""]

    # Pins
    lines += heading("Test pins", "-")
    lines += table(["Pin", "Direction", "In shift mode"], [
        ["``test_mode``", "in", "High. Selects the chain ends onto ``res_data[7:0]``, holds ``res_data[15:8]`` "
         "and ``res_valid`` low and lets ``rst_n`` drive the resets directly."],
        ["``pix_data[8]``", "in", f"Scan enable, high to shift and low to capture. The {facts['enabled_flops']:,} "
         f"scan flip-flops and {facts['enabled_gates']} clock gates are enabled by ``test_mode`` and "
         "``pix_data[8]`` together."],
        ["``pix_data[7:0]``", "in", "Scan inputs. Bit c feeds chain c."],
        ["``res_data[7:0]``", "out", "Scan outputs. Bit c is the last flip-flop of chain c through its scan-out "
         "multiplexer."],
        ["``pclk``", "in", f"Shift clock of the ``pclk`` flip-flops, {SHIFT_PERIOD} ns."],
        ["``sclk``", "in", f"Shift clock of the ``sclk`` flip-flops, {SHIFT_PERIOD} ns, driven in phase with "
         "``pclk``."],
        ["``rst_n``", "in", "High, so that no flip-flop is reset while the chains shift."],
    ])
    lines += ["A bit applied to ``pix_data[c]`` before a rising clock edge appears on ``res_data[c]`` after as",
              "many rising edges as chain c has flip-flops. The lockup latches add no stage, because each is",
              "transparent only while the clock of the flip-flop before it is low. The TAP is not on the chains",
              "and ``tck`` takes no part in shifting.", ""]

    # Chains
    lines += heading("Chains", "-")
    rows = []
    for chain, summary in enumerate(summaries):
        rows.append([str(chain), f"``pix_data[{chain}]``", f"``res_data[{chain}]``", str(summary["length"]),
                     summary["lockups"], summary["segments"]])
    lines += table(["Chain", "Scan in", "Scan out", "Flip-flops", "Lockup latches", "Clock domains by position"], rows)
    rows = []
    for chain, summary in enumerate(summaries):
        rows.append([str(chain), f"``{summary['first']}``", f"``{summary['last']}``"])
    lines += table(["Chain", "First flip-flop", "Last flip-flop"], rows)
    within = "within" if balance <= BALANCE_LIMIT else "outside"
    lines += [f"The longest chain has {longest} flip-flops and the shortest {shortest}, so they differ by",
              f"{balance:.2f}% of the shortest, {within} the specification's {BALANCE_LIMIT:g}%.", ""]

    rows = []
    for chain in range(CHAINS):
        counts = traces[chain]["counts"]
        rows.append([str(chain), str(counts["buffers"]), str(counts["delays"]), str(counts["inverters"])])
    lines += ["The scan connections pass through buffers, hold delay cells and inverters that the layout",
              "added. The table counts them from pad to pad. No connection inverts.", ""]
    lines += table(["Chain", "Buffers", "Delay cells", "Inverters"], rows)

    # Off the chains
    groups = collections.Counter((clock, reason) for _, clock, reason in facts["plain_flops"])
    lines += heading("Flip-flops off the chains", "-")
    lines += [f"The netlist holds {len(facts['plain_flops'])} flip-flops that are not scan flip-flops. The TAP stays",
              "off the chains, and so does the first stage of every synchronizer, which must see only its own",
              "crossing."]
    unstitched = sum(1 for _, _, reason in facts["plain_flops"] if reason == "not stitched")
    if unstitched:
        lines.append(f"The other {unstitched} are flip-flops of the shift clocks that scan does not reach.")
    lines.append("")
    lines += table(["Clock", "Reason", "Flip-flops"],
                   [[f"``{clock}``", reason, str(count)] for (clock, reason), count in sorted(groups.items())])
    lines += ["::", ""]
    lines += [f"   {name} {clock}" for name, clock, _ in facts["plain_flops"]]
    lines += [""]

    # Order
    lines += heading("Chain order", "-")
    lines += ["Each list gives the position from the scan input, the instance and its clock. A lockup latch",
              "stands between the two flip-flops that it separates.", ""]
    for chain in range(CHAINS):
        lines += heading(f"Chain {chain}", "~")
        lines += ["::", ""]
        position = 0
        for kind, name, clock in traces[chain]["entries"]:
            if kind == "lockup":
                lines.append(f"   lockup {name} {clock}")
                continue
            position += 1
            lines.append(f"   {position:>6} {name} {clock}")
        lines += [""]
    return "\n".join(lines).rstrip("\n") + "\n"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def plain_flop_reason(name, clock):
    if SYNCHRONIZER_FIRST.search(name):
        return "synchronizer first stage"
    if clock == "tck":
        return "TAP clock"
    return "not stitched"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()
    started = time.time()

    try:
        raw = open(arguments.netlist, "rb").read()
        netlist_hash = hashlib.sha256(raw).hexdigest()[:12]
        chains_hash = hashlib.sha256(open(arguments.chains, "rb").read()).hexdigest()[:12]
        netlist = read_netlist(raw.decode())
        chain_map = read_chain_map(arguments.chains)
    except (OSError, Failure, ValueError, IndexError) as failure:
        sys.exit(f"test_pin_map: {failure}")
    errors = []
    if sorted(chain_map) != list(range(CHAINS)):
        errors.append(f"the chain map lists chains {sorted(chain_map)}, expected 0 to {CHAINS - 1}")

    # TEST PINS
    try:
        sources = {input_net(netlist, "test_mode"): TEST_MODE, input_net(netlist, f"pix_data[{CHAINS}]"): ENABLE_PIN}
    except Failure as failure:
        sys.exit(f"test_pin_map: {failure}")
    memo = {}
    selects = {}

    def test_input(instance):
        if instance not in selects:
            select = evaluate(netlist, netlist.pins[instance].get("S", ""), sources, memo)
            selects[instance] = {TEST_MODE: "A1", MASK & ~TEST_MODE: "A0"}.get(select)
        return selects[instance]

    # SCAN ENABLE
    scan_flops = [instance for instance, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    gates = [instance for instance, cell in netlist.cells.items() if CLOCK_GATE.match(cell)]
    wrong = [instance for instance in scan_flops + gates
             if evaluate(netlist, netlist.pins[instance].get("SCE", ""), sources, memo) != SCAN_ENABLE]
    if wrong:
        errors.append(f"scan enable is not test_mode and pix_data[{CHAINS}] at {len(wrong)} scan flip-flops or "
                      f"clock gates: {', '.join(wrong[:10])}")

    # CHAINS
    clocks = {}
    traces = {}
    owner = {}
    for chain in range(CHAINS):
        try:
            trace = trace_chain(netlist, chain, test_input, clocks)
        except Failure as failure:
            trace = {"entries": [], "counts": collections.Counter(), "errors": [f"chain {chain}: {failure}"]}
        traces[chain] = trace
        errors += trace["errors"]
        errors += check_domains(chain, trace)
        errors += compare_with_map(chain, trace, chain_map.get(chain))
        for _, name, _ in trace["entries"]:
            if name in owner:
                errors.append(f"{name} is on chain {owner[name]} and on chain {chain}")
            owner.setdefault(name, chain)

    # COVERAGE
    missing = [instance for instance in scan_flops if instance not in owner]
    if missing:
        listed = {entry[1]: chain for chain, expected in chain_map.items() for entry in expected["entries"]}
        places = collections.Counter(f"chain {listed[instance]}" if instance in listed else "no chain"
                                     for instance in missing)
        where = ", ".join(f"{count} on {place}" for place, count in sorted(places.items()))
        shown = ", ".join(missing[:20])
        more = f" and {len(missing) - 20} more" if len(missing) > 20 else ""
        errors.append(f"{len(missing)} scan flip-flops are on no chain in the netlist (the chain map puts {where}): "
                      f"{shown}{more}")
    plain_flops = []
    for instance, cell in netlist.cells.items():
        if FLOP.match(cell) and not SCAN_FLOP.match(cell):
            clock = clock_domain(netlist, netlist.pins[instance].get("CLK", ""), clocks)
            plain_flops.append((instance, clock, plain_flop_reason(instance, clock)))
    plain_flops.sort(key=lambda flop: (flop[1], natural(flop[0])))
    unstitched = [name for name, _, reason in plain_flops if reason == "not stitched"]
    if unstitched:
        print(f"test_pin_map: note, {len(unstitched)} plain flip-flops are neither in the TAP nor synchronizer "
              f"first stages: {', '.join(unstitched[:10])}", file=sys.stderr)

    if errors:
        for error in errors:
            print(f"test_pin_map: {error}", file=sys.stderr)
        broken = sorted({int(match) for error in errors for match in re.findall(r"^chain (\d+):", error)})
        named = ""
        if broken:
            named = f" in chain{'s' if len(broken) > 1 else ''} {', '.join(str(chain) for chain in broken)}"
        sys.exit(f"test_pin_map: FAIL, {len(errors)} problem{'s' if len(errors) > 1 else ''}{named}")

    # DOCUMENT
    facts = {"enabled_flops": len(scan_flops), "enabled_gates": len(gates), "plain_flops": plain_flops}
    text = render(os.path.normpath(arguments.netlist), netlist_hash, os.path.normpath(arguments.chains),
                  chains_hash, traces, facts)
    for chain in range(CHAINS):
        summary = describe(traces[chain])
        print(f"chain {chain}: {summary['length']} flip-flops, lockups {summary['lockups']}, {summary['segments']}")

    if arguments.check:
        try:
            committed = open(arguments.output).read()
        except OSError as failure:
            sys.exit(f"test_pin_map: {failure}")
        if committed != text:
            difference = list(difflib.unified_diff(committed.splitlines(), text.splitlines(), arguments.output,
                                                   "regenerated", n=0, lineterm=""))
            changed = sum(1 for line in difference if line[:1] in "+-" and line[:3] not in ("+++", "---"))
            print("\n".join(difference[:20]), file=sys.stderr)
            sys.exit(f"test_pin_map: {arguments.output} is out of date, {changed} lines differ")
        print(f"{arguments.output} is up to date ({time.time() - started:.1f} s)")
        return

    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"wrote {arguments.output} ({time.time() - started:.1f} s)")


if __name__ == "__main__":
    main()
