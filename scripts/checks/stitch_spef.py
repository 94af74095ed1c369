#!/usr/bin/env python3
# Joins a top's SPEF and its blocks' SPEF at the block pins for flat timing
#
# OpenSTA does not join a top net to the block net behind a block pin when
# they come from separate files, and the driver then sees no wire. Every net
# that crosses a block pin is written as one network under the top net's
# name, and every file must be read with -reduce.

import argparse
import os
import re
import sys


def fail(message):
    print(f"stitch_spef: {message}", file=sys.stderr)
    sys.exit(1)


class Spef:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"no SPEF file {path}")
        with open(path) as handle:
            text = handle.read()
        start = text.find("\n*D_NET ")
        if start < 0:
            fail(f"{path} holds no *D_NET")
        self.path = path
        self.header = text[:start + 1]
        self.blocks = text[start + 1:].split("\n*D_NET ")
        self.blocks[0] = self.blocks[0][len("*D_NET "):]
        self.settings = {}
        for key in ("DESIGN", "DIVIDER", "DELIMITER", "BUS_DELIMITER", "C_UNIT", "R_UNIT"):
            match = re.search(rf"^\*{key}\s+(.+?)\s*$", self.header, re.M)
            if not match:
                fail(f"{path} has no *{key} line")
            self.settings[key] = match.group(1)
        if self.settings["DIVIDER"] != "/" or self.settings["DELIMITER"] != ":":
            fail(f"{path} uses divider {self.settings['DIVIDER']} and delimiter {self.settings['DELIMITER']}, expected / and :")
        self.cap_scale = unit_scale(path, self.settings["C_UNIT"], {"PF": 1.0, "FF": 1e-3})
        self.res_scale = unit_scale(path, self.settings["R_UNIT"], {"OHM": 1.0, "KOHM": 1e3})

        # Name map
        self.names = {}
        section = None
        for line in self.header.splitlines():
            keyword = re.match(r"^\*([A-Z_]+)", line)
            if keyword:
                section = keyword.group(1)
            elif section == "NAME_MAP" and line.strip():
                index, name = line.split(None, 1)
                self.names[index.lstrip("*")] = name.strip()

    def expand(self, token):
        match = re.match(r"^\*(\d+)(.*)$", token)
        if not match:
            return token
        if match.group(1) not in self.names:
            fail(f"{self.path}: name *{match.group(1)} is not in the name map")
        return self.names[match.group(1)] + match.group(2)


def unit_scale(path, text, units):
    fields = text.split()
    if len(fields) != 2 or fields[1].upper() not in units:
        fail(f"{path}: unit '{text}' not understood")
    return float(fields[0]) * units[fields[1].upper()]


class Net:
    def __init__(self, spef, block, prefix):
        lines = block.splitlines()
        first = lines[0].split()
        self.local_name = spef.expand(first[0])
        self.prefix = prefix
        self.spef = spef
        self.connections = []
        self.caps = []
        self.resistors = []
        self.hierarchical_pins = []
        self.ports = []
        section = None
        for line in lines[1:]:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
                continue
            if fields[0] == "*END":
                break
            if section == "*CONN":
                self.connection(fields)
            elif section == "*CAP":
                nodes = [self.flat(spef.expand(token)) for token in fields[1:-1]]
                self.caps.append((nodes, float(fields[-1]) * spef.cap_scale))
            elif section == "*RES":
                nodes = [self.flat(spef.expand(token)) for token in fields[1:3]]
                self.resistors.append((nodes, float(fields[3]) * spef.res_scale))
            elif section is not None:
                fail(f"{spef.path}: net {self.local_name}: line '{line}' not understood")

    def flat(self, name):
        if not self.prefix:
            return name
        if ":" in name:
            return f"{self.prefix}/{name}"
        return f"{self.prefix}:{name}"

    def connection(self, fields):
        kind = fields[0]
        name = self.spef.expand(fields[1])
        rest = fields[2:]
        if kind == "*P":
            if self.prefix:
                self.ports.append(name)
            else:
                self.connections.append(("*P", name, rest))
        elif kind == "*I":
            self.connections.append(("*I", self.flat(name), rest))
        else:
            fail(f"{self.spef.path}: net {self.local_name}: connection '{' '.join(fields)}' not understood")

    def flat_name(self):
        return f"{self.prefix}/{self.local_name}" if self.prefix else self.local_name

    def driver(self):
        for kind, name, rest in self.connections:
            if (kind == "*I" and rest[:1] == ["O"]) or (kind == "*P" and rest[:1] == ["I"]):
                return name
        return None


def main():
    parser = argparse.ArgumentParser(description="Join top and block SPEF at the block pins")
    parser.add_argument("--top", help="the top's SPEF; leave out to write the block side alone")
    parser.add_argument("--block", required=True, help="the hardened block's SPEF")
    parser.add_argument("--instances", required=True, nargs="+", help="the block's instances in the top")
    parser.add_argument("--out", required=True, help="folder for block_inner.spef, top_inner.spef, boundary.spef")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    block = Spef(arguments.block)
    top = Spef(arguments.top) if arguments.top else None
    instances = set(arguments.instances)

    # Block nets
    block_inner = []
    block_ports = []
    for text in block.blocks:
        if re.search(r"^\*P ", text, re.M):
            block_ports.append(text)
        else:
            block_inner.append(text)
    if not block_ports:
        fail(f"{arguments.block} has no net on a port")
    with open(os.path.join(arguments.out, "block_inner.spef"), "w") as handle:
        handle.write(block.header)
        for text in block_inner:
            handle.write("*D_NET " + text.rstrip("\n") + "\n\n")

    # Top nets on block pins
    top_boundary = []
    top_inner_path = os.path.join(arguments.out, "top_inner.spef")
    if not top and os.path.exists(top_inner_path):
        os.remove(top_inner_path)
    if top:
        tokens = {name for name in instances}
        tokens |= {f"*{index}" for index, name in top.names.items() if name in instances}
        pattern = re.compile(r"^\*I (\S+):\S+ ", re.M)
        top_inner = []
        for text in top.blocks:
            if any(match.group(1) in tokens for match in pattern.finditer(text)):
                top_boundary.append(text)
            else:
                top_inner.append(text)
        if not top_boundary:
            fail(f"{arguments.top} has no net on a pin of {' '.join(sorted(instances))}")
        with open(top_inner_path, "w") as handle:
            handle.write(top.header)
            for text in top_inner:
                handle.write("*D_NET " + text.rstrip("\n") + "\n\n")

    # Joined net groups
    groups = []
    pin_group = {}
    for text in top_boundary:
        net = Net(top, text, "")
        group = {"nets": [net]}
        groups.append(group)
        for kind, name, rest in list(net.connections):
            instance = name.split(":")[0]
            if kind == "*I" and instance in instances:
                pin_group[name] = group
        net.connections = [c for c in net.connections if not (c[0] == "*I" and c[1].split(":")[0] in instances)]
    joined = 0
    for instance in sorted(instances):
        for text in block_ports:
            net = Net(block, text, instance)
            owners = []
            for port in net.ports:
                group = pin_group.get(f"{instance}:{port}")
                if group is not None and all(group is not other for other in owners):
                    owners.append(group)
            if not owners:
                groups.append({"nets": [net]})
                continue
            joined += 1
            # A block net on two pins merges the top nets on both
            main_group = owners[0]
            main_group["nets"].append(net)
            for other in owners[1:]:
                main_group["nets"].extend(other["nets"])
                other["nets"] = []
                for key, value in pin_group.items():
                    if value is other:
                        pin_group[key] = main_group

    # One D_NET per group
    written = 0
    undriven = 0
    with open(os.path.join(arguments.out, "boundary.spef"), "w") as handle:
        handle.write('*SPEF "ieee 1481-1999"\n')
        handle.write(f'*DESIGN "{top.settings["DESIGN"].strip(chr(34)) if top else "top"}"\n')
        handle.write('*DATE "generated by scripts/checks/stitch_spef.py"\n')
        handle.write('*VENDOR "none"\n*PROGRAM "stitch_spef.py"\n*VERSION "1"\n')
        handle.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        handle.write("*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n")
        handle.write("*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n")
        for group in groups:
            nets = group["nets"]
            if not nets:
                continue
            name = nets[0].flat_name()
            if not any(net.driver() for net in nets):
                undriven += 1
            connections = [c for net in nets for c in net.connections]
            own = {c[1] for c in connections}
            for net in nets:
                for nodes, value in net.resistors:
                    own.update(nodes)
                for nodes, value in net.caps:
                    if len(nodes) == 1:
                        own.update(nodes)
            # Coupling to other nets is grounded at this net's node, as
            # OpenSTA does when it reads without -keep_capacitive_coupling
            caps = []
            for net in nets:
                for nodes, value in net.caps:
                    node = next((n for n in nodes if n in own), None)
                    if node is None:
                        fail(f"net {name}: capacitor on {' '.join(nodes)} touches none of its nodes")
                    caps.append((node, value))
            total = sum(value for node, value in caps)
            handle.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
            for kind, node, rest in connections:
                handle.write(f"{kind} {node} {' '.join(rest)}\n")
            handle.write("*CAP\n")
            for index, (node, value) in enumerate(caps, 1):
                handle.write(f"{index} {node} {value:.6g}\n")
            handle.write("*RES\n")
            index = 0
            for net in nets:
                for (left, right), value in net.resistors:
                    index += 1
                    handle.write(f"{index} {left} {right} {value:.6g}\n")
            handle.write("*END\n\n")
            written += 1

    print(f"stitch_spef: {len(block_inner)} inner block nets, {len(top.blocks) - len(top_boundary) if top else 0} inner top nets, "
          f"{written} boundary nets ({joined} block nets joined to the top, {undriven} without a driver)")


if __name__ == "__main__":
    main()
