#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
FLOP_OUTPUTS = {"Q": False, "Q_N": True}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def read_pins(body, where):
    """Named connections of a cell, from the tokens between its outer parentheses."""
    pins = {}
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or index + 2 >= len(body) or body[index + 2] != "(":
            raise NetlistError(f"{where}: connection not by name")
        pin = body[index + 1]
        depth = 1
        index += 3
        net = []
        while depth:
            token = body[index]
            depth += {"(": 1, ")": -1}.get(token, 0)
            if depth:
                net.append(strip_escape(token))
            index += 1
        pins[pin] = "".join(net)
    return pins


def read_netlist(path):
    """Cells of a flat netlist as (cell, instance, {pin: net}), with its ports and assignments."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statements = [TOKEN.findall(statement) for statement in text.split(";")]

    cells = []
    ports = {}
    assigns = []
    modules = 0
    for tokens in statements:
        while tokens and tokens[0] == "endmodule":
            tokens = tokens[1:]
        if not tokens:
            continue
        word = tokens[0]
        if word == "module":
            modules += 1
        elif word in ("input", "output", "inout"):
            body = tokens[1:]
            width = 1
            if body and body[0] == "[":
                width = int(body[1]) - int(body[3]) + 1
                body = body[5:]
            for name in body:
                if name != ",":
                    ports[strip_escape(name)] = (word, width)
        elif word == "wire":
            continue
        elif word == "assign" and "=" in tokens:
            split = tokens.index("=")
            assigns.append(("".join(map(strip_escape, tokens[1:split])),
                            "".join(map(strip_escape, tokens[split + 1:]))))
        elif len(tokens) > 3 and tokens[2] == "(" and tokens[-1] == ")":
            instance = strip_escape(tokens[1])
            cells.append((word, instance, read_pins(tokens[3:-1], instance)))
        else:
            raise NetlistError(f"{path}: unparsed statement: {' '.join(tokens[:8])}")
    if modules != 1:
        raise NetlistError(f"{path}: {modules} modules, expected one flat module")
    return cells, ports, assigns


def trace_chains(path):
    cells, ports, assigns = read_netlist(path)
    if "scan_in" not in ports or "scan_out" not in ports:
        raise NetlistError(f"{path}: no scan_in or scan_out port")
    chain_count = ports["scan_in"][1]
    if ports["scan_out"][1] != chain_count:
        raise NetlistError(f"{path}: scan_in and scan_out differ in width")

    # sinks of each net
    sinks = defaultdict(list)
    for cell, instance, pins in cells:
        for pin, net in pins.items():
            sinks[net].append((cell, instance, pin, pins))
    aliases = defaultdict(list)
    for left, right in assigns:
        aliases[right].append(left)

    scan_flops = {instance for cell, instance, pins in cells if "SCD" in pins}

    # from a net, through buffers and inverters, to the next SCD pin or scan output
    def follow(net, target):
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == target:
                found.append(("port", target, inverted))
            pending.extend((alias, inverted) for alias in aliases.get(net, []))
            for cell, instance, pin, pins in sinks.get(net, []):
                if pin == "SCD":
                    found.append(("flop", instance, inverted))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((pins.get("X"), inverted))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((pins.get("Y"), not inverted))
        return found

    pins_of = {instance: pins for cell, instance, pins in cells}
    chains = []
    placed = set()
    for index in range(chain_count):
        source = f"scan_in[{index}]"
        target = f"scan_out[{index}]"
        members = []
        inverted = False
        net = source
        while True:
            found = follow(net, target)
            flops = [item for item in found if item[0] == "flop"]
            outputs = [item for item in found if item[0] == "port"]
            if len(found) != 1:
                where = f"after {members[-1]}" if members else f"at {source}"
                raise NetlistError(f"chain {index} {where}: {len(flops)} scan inputs and "
                                   f"{len(outputs)} scan outputs follow, expected exactly one")
            kind, name, flipped = found[0]
            inverted ^= flipped
            if kind == "port":
                break
            if name in placed:
                raise NetlistError(f"chain {index}: {name} is reached twice")
            placed.add(name)
            members.append(name)
            outputs_used = [pin for pin in FLOP_OUTPUTS if pins_of[name].get(pin)]
            if not outputs_used:
                raise NetlistError(f"chain {index}: {name} drives nothing")
            followed = [follow(pins_of[name][pin], target) for pin in outputs_used]
            taken = [pin for pin, result in zip(outputs_used, followed) if result]
            if not taken:
                raise NetlistError(f"chain {index} breaks after {name}: no scan input or scan output follows")
            if len(taken) != 1:
                raise NetlistError(f"chain {index}: {name} continues from both Q and Q_N")
            net = pins_of[name][taken[0]]
            inverted ^= FLOP_OUTPUTS[taken[0]]
        if not members:
            raise NetlistError(f"chain {index} holds no scan flop")
        chains.append((members, inverted))

    missing = scan_flops - placed
    if missing:
        sample = ", ".join(sorted(missing)[:5])
        raise NetlistError(f"{len(missing)} scan flops are on no chain: {sample}")
    return chains


def write_header(chains, path):
    lengths = ", ".join(str(len(members)) for members, inverted in chains)
    inversions = ", ".join(str(int(inverted)) for members, inverted in chains)
    path.write_text(
        f"localparam int Chains = {len(chains)};\n"
        f"localparam int ChainLength [Chains] = '{{{lengths}}};\n"
        f"localparam bit ChainInverts [Chains] = '{{{inversions}}};\n")


def trace(arguments):
    try:
        chains = trace_chains(arguments.netlist)
    except (NetlistError, OSError) as error:
        print(f"scan trace: FAIL {error}")
        return 1
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_header(chains, out / "chains.svh")
    with open(out / "chains.txt", "w") as report:
        for index, (members, inverted) in enumerate(chains):
            line = f"chain {index} {len(members):5d} flops  first {members[0]}  last {members[-1]}"
            if inverted:
                line += "  inverting"
            print(line)
            report.write(line + "\n")
            for name in members:
                report.write(f"  {name}\n")
    print(f"scan trace: {sum(len(m) for m, i in chains)} flops in {len(chains)} chains of {arguments.netlist}")
    return 0


def edit_pin(arguments, pin, value):
    """Copy of the netlist with one pin of one chain flop tied to a constant."""
    chains = trace_chains(arguments.netlist)
    members, inverted = chains[arguments.chain]
    instance = members[arguments.position]
    text = Path(arguments.netlist).read_text()
    written = instance if re.fullmatch(r"[A-Za-z_]\w*", instance) else "\\" + instance + " "
    match = re.search(r"\bsg13g2_\w+\s+" + re.escape(written) + r"\s*\(", text)
    if not match:
        raise NetlistError(f"{instance} not found in the text")
    start = match.start()
    end = text.index(";", start)
    statement = text[start:end]
    changed, replaced = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % pin, f".{pin}({value})", statement)
    if replaced != 1:
        raise NetlistError(f"{instance} has no {pin} connection")
    Path(arguments.output).write_text(text[:start] + changed + text[end:])
    print(f"{arguments.output}: {pin} of {instance} (chain {arguments.chain}, position "
          f"{arguments.position}) tied to {value}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a flat netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace", help="write the chain lengths for the shift bench")
    command.add_argument("netlist")
    command.add_argument("out", help="folder for chains.svh and chains.txt")

    # faulty copies, to see the checks fail
    for name, help_text in (("cut", "tie one flop's SCD low, so that its chain breaks"),
                            ("hold", "tie one flop's SCE low, so that it captures in place of shifting")):
        command = commands.add_parser(name, help=help_text)
        command.add_argument("netlist")
        command.add_argument("output")
        command.add_argument("--chain", type=int, default=3)
        command.add_argument("--position", type=int, default=100)

    arguments = parser.parse_args()
    if arguments.command == "trace":
        return trace(arguments)
    try:
        return edit_pin(arguments, "SCD" if arguments.command == "cut" else "SCE", "1'b0")
    except (NetlistError, OSError, IndexError) as error:
        print(f"scan {arguments.command}: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
