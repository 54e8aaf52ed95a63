#!/usr/bin/env python3
"""Top-level SPEF with each partition copy's boundary nets joined in.

OpenSTA reads a partition's SPEF with -path for the nets inside each copy,
but times a net that crosses the partition edge by the top's part alone, so
the wire from the partition pin to its first cell is lost. Here each top net
that reaches a copy's pin takes in that copy's port net, joined at the pin.
Coupling capacitance is grounded, as OpenSTA does by default.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"stitch_spef: {message}")


class Spef:
    """Header, ports and nets of one SPEF file, with the name map applied."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.units = {}
        self.ports = []
        self.nets = {}
        self.order = []
        names = {}
        section = "header"
        net = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for number, line in enumerate(lines, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            words = text.split()
            keyword = words[0]
            if names and not (section == "name_map" and re.match(r"\*\d+$", keyword)):
                words = [self.expand(word, names) for word in words]
            if keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = keyword[1:].lower()
            elif keyword == "*D_NET":
                net = {"name": words[1], "conn": [], "cap": [], "res": []}
                if net["name"] in self.nets:
                    fail(f"{path}:{number}: net {net['name']} given twice")
                self.nets[net["name"]] = net
                self.order.append(net["name"])
                section = "dnet"
            elif keyword in ("*CONN", "*CAP", "*RES") and net is not None:
                section = keyword[1:].lower()
            elif keyword == "*END" and net is not None:
                net = None
                section = "nets"
            elif section == "header" and keyword.startswith("*"):
                self.header.append(line)
                if keyword.endswith("_UNIT") or keyword in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
                    self.units[keyword] = " ".join(words[1:])
            elif section == "name_map" and keyword.startswith("*") and len(words) == 2:
                names[keyword] = words[1]
            elif section == "ports" and len(words) >= 2:
                self.ports.append(words)
            elif section in ("power_nets", "ground_nets"):
                continue
            elif section == "conn" and keyword in ("*P", "*I") and len(words) >= 3:
                net["conn"].append(words)
            elif section == "cap" and len(words) in (3, 4):
                net["cap"].append(words[1:])
            elif section == "res" and len(words) == 4:
                net["res"].append(words[1:])
            else:
                fail(f"{path}:{number}: unread line: {line.strip()}")
        if section != "nets" or not self.nets:
            fail(f"{path}: no complete *D_NET")
        for keyword in ("*DIVIDER", "*DELIMITER", "*C_UNIT", "*R_UNIT"):
            if keyword not in self.units:
                fail(f"{path}: no {keyword} in the header")

    @staticmethod
    def expand(word, names):
        match = re.match(r"(\*\d+)(.*)$", word)
        if match and match.group(1) in names:
            return names[match.group(1)] + match.group(2)
        return word


def write_net(out, name, conn, caps, resistors):
    total = sum(float(cap[-1]) for cap in caps)
    out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    out.writelines(" ".join(words) + "\n" for words in conn)
    out.write("*CAP\n")
    out.writelines(f"{index} {node} {value}\n" for index, (node, value) in enumerate(caps, 1))
    out.write("*RES\n")
    out.writelines(f"{index} {a} {b} {value}\n" for index, (a, b, value) in enumerate(resistors, 1))
    out.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top")
    parser.add_argument("partition")
    parser.add_argument("output")
    parser.add_argument("--instances", default=r"gen_partition\\?\[\d+\\?\]\\?\.u_partition",
                        help="regular expression of the copies' names as the top SPEF writes them")
    args = parser.parse_args()

    top = Spef(args.top)
    partition = Spef(args.partition)
    for keyword in ("*DIVIDER", "*DELIMITER", "*C_UNIT", "*R_UNIT"):
        if top.units[keyword] != partition.units[keyword]:
            fail(f"{keyword} differs: {top.units[keyword]} and {partition.units[keyword]}")
    delimiter = top.units["*DELIMITER"]
    divider = top.units["*DIVIDER"]
    copy_pin = re.compile(rf"({args.instances}){re.escape(delimiter)}(.+)$")

    # the partition's port nets, by port
    port_nets = {}
    for net in partition.nets.values():
        ports = [words[1] for words in net["conn"] if words[0] == "*P"]
        if len(ports) > 1:
            fail(f"partition net {net['name']} reaches ports {ports}, which a join can't keep apart")
        if ports:
            port_nets[ports[0]] = net

    copies = set()
    joined = 0
    with open(args.output, "w") as out:
        out.writelines(line + "\n" for line in top.header)
        out.write("\n*PORTS\n")
        out.writelines(" ".join(words) + "\n" for words in top.ports)
        out.write("\n")
        for name in top.order:
            net = top.nets[name]
            nodes = {words[1] for words in net["conn"]}
            numbers = [int(node.rsplit(delimiter, 1)[1]) for cap in net["cap"] for node in cap[:-1]
                       if node.startswith(name + delimiter) and node.rsplit(delimiter, 1)[1].isdigit()]
            fresh = iter(range(max(numbers, default=0) + 1, 1 << 62))
            renamed = {}
            conn = []
            extra_conn, extra_caps, extra_resistors = [], [], []
            for words in net["conn"]:
                match = copy_pin.match(words[1]) if words[0] == "*I" else None
                if not match:
                    conn.append(words)
                    continue
                copy, port = match.group(1), match.group(2)
                if port not in port_nets:
                    fail(f"top net {name} reaches {copy}{delimiter}{port}, which no partition net has as a port")
                copies.add(copy)
                joined += 1
                join = renamed[words[1]] = f"{name}{delimiter}{next(fresh)}"
                inner = port_nets[port]
                local = {port: join}
                for pin in inner["conn"]:
                    if pin[0] == "*I":
                        local[pin[1]] = copy + divider + pin[1]
                        extra_conn.append([pin[0], local[pin[1]]] + pin[2:])

                def inside(node):
                    if node not in local:
                        local[node] = f"{name}{delimiter}{next(fresh)}"
                    return local[node]

                for cap in inner["cap"]:
                    own = cap[0] if cap[0] in local or cap[0].startswith(inner["name"] + delimiter) else cap[1]
                    extra_caps.append((inside(own), cap[-1]))
                for a, b, value in inner["res"]:
                    extra_resistors.append((inside(a), inside(b), value))
            if not renamed:
                caps = [(cap[0] if cap[0] in nodes or cap[0].startswith(name + delimiter) else cap[1], cap[-1])
                        for cap in net["cap"]]
                write_net(out, name, net["conn"], caps, net["res"])
                continue
            caps = []
            for cap in net["cap"]:
                own = cap[0] if cap[0] in nodes or cap[0].startswith(name + delimiter) else cap[1]
                caps.append((renamed.get(own, own), cap[-1]))
            resistors = [(renamed.get(a, a), renamed.get(b, b), value) for a, b, value in net["res"]]
            write_net(out, name, conn + extra_conn, caps + extra_caps, resistors + extra_resistors)

    print(f"stitch_spef: {joined} partition pins of {len(copies)} copies joined into {args.output}")
    if not joined:
        fail("no top net reaches a partition pin")


if __name__ == "__main__":
    main()
