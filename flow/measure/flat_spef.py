#!/usr/bin/env python3
"""Writes one flat SPEF of the top with its partitions, for flat timing.

usage: flat_spef.py TOP.spef PARTITION.spef OUT.spef [--pieces]

OpenSTA reads a partition's SPEF into each instance with read_spef -path, but a net that crosses a
partition pin is then annotated in two pieces, the top's wire on the top's net and the partition's
wire on the partition's net, and delay calculation uses neither: the driver sees its pin loads only.
Here each such net becomes one D_NET under the top's name: the partition's piece is joined at the
partition pin, its nodes renamed below the instance, and the partition pin itself, which is no leaf
pin in the flat netlist, becomes an internal node of the net. Every other partition net is written
once for each instance under its hierarchical name. All names are written in full, without a name map.

--pieces writes the two pieces apart, under the top's and the partition's names, as read_spef -path
did; flat timing must fail on that file (measure-flat-damaged).

Stops on a partition net that meets two partition pins and on a line that it cannot read. A partition
pin with a top net and no partition net leaves the top's piece alone and is listed; flat timing then
fails on its partial parasitics.
"""
import re
import sys


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []  # [name token, total, conn lines, cap lines, res lines]
        section = "header"
        net = None
        part = None
        with open(path) as stream:
            for number, raw in enumerate(stream, 1):
                line = raw.rstrip("\n")
                text = line.strip()
                if section == "header":
                    if text == "*NAME_MAP":
                        section = "names"
                        continue
                    if text == "*PORTS":
                        section = "ports"
                        continue
                    if text.startswith("*D_NET"):
                        section = "nets"
                    else:
                        self.header.append(line)
                        continue
                if section == "names":
                    if text == "*PORTS":
                        section = "ports"
                        continue
                    if text.startswith("*D_NET"):
                        section = "nets"
                    elif text == "":
                        continue
                    else:
                        fields = text.split()
                        if len(fields) != 2 or not fields[0].startswith("*"):
                            self.fail(number, line)
                        self.names[fields[0][1:]] = fields[1]
                        continue
                if section == "ports":
                    if text.startswith("*D_NET"):
                        section = "nets"
                    else:
                        if text:
                            self.ports.append(text)
                        continue
                # nets
                if text == "":
                    continue
                if text.startswith("*D_NET"):
                    fields = text.split()
                    if len(fields) != 3:
                        self.fail(number, line)
                    net = [fields[1], fields[2], [], [], []]
                    part = None
                elif text in ("*CONN", "*CAP", "*RES"):
                    part = {"*CONN": 2, "*CAP": 3, "*RES": 4}[text]
                elif text == "*END":
                    if net is None:
                        self.fail(number, line)
                    self.nets.append(net)
                    net = None
                elif net is not None and part is not None:
                    net[part].append(text.split())
                else:
                    self.fail(number, line)
        if net is not None:
            raise SystemExit(f"flat spef: {path} ends inside a D_NET")

    def fail(self, number, line):
        raise SystemExit(f"flat spef: {self.path} line {number}: cannot read: {line}")

    def name(self, token):
        """the full name of *N, or the token itself"""
        if token.startswith("*"):
            key = token[1:]
            if key not in self.names:
                raise SystemExit(f"flat spef: {self.path}: {token} is not in the name map")
            return self.names[key]
        return token


def plain(name):
    return name.replace("\\", "")


def local(name):
    """a partition name below its instance: a divider in a flattened name is part of the name"""
    return re.sub(r"(?<!\\)/", r"\\/", name)


def split_node(token):
    """(head, suffix) at the last delimiter, suffix None without one"""
    if ":" in token:
        head, suffix = token.rsplit(":", 1)
        return head, suffix
    return token, None


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    pieces = "--pieces" in sys.argv[1:]
    if len(args) != 3:
        raise SystemExit(__doc__)
    top = Spef(args[0])
    part = Spef(args[1])

    # partition instances and the top net at each of their pins
    instances = {}  # top token of the instance -> instance name
    top_net_at = {}  # (instance name, plain pin) -> index of the top net
    for index, (token, _, conn, _, _) in enumerate(top.nets):
        for fields in conn:
            if fields[0] == "*I" and fields[-1] == "scc_partition":
                head, pin = split_node(fields[1])
                instance = top.name(head)
                instances[head] = instance
                top_net_at[(instance, plain(pin))] = index
    if not instances:
        raise SystemExit("flat spef: the top's SPEF names no scc_partition instance")

    # the partition's nets at its ports
    part_net_ids = {token[1:] if token.startswith("*") else token for token, *_ in part.nets}
    port_net = {}  # plain port -> index of the partition net
    for index, (token, _, conn, _, _) in enumerate(part.nets):
        ports = [plain(fields[1]) for fields in conn if fields[0] == "*P"]
        if len(ports) > 1:
            raise SystemExit(f"flat spef: partition net {part.name(token)} meets the ports {' '.join(ports)}")
        for port in ports:
            port_net[port] = index

    # a joined piece's nodes are numbered from a base of their own within the top net
    base = {}  # (instance, partition net index) -> base
    join_node = {}  # (instance, plain pin) -> node name
    joined = {}  # top net index -> [(instance, partition net index)]
    next_base = 10_000_000
    unjoined = []
    for (instance, pin), top_index in sorted(top_net_at.items()):
        if pin not in port_net:
            # left as the top's piece alone, which flat timing reports as partial parasitics
            unjoined.append(f"{instance}/{pin}")
            continue
        if pieces:
            continue
        part_index = port_net[pin]
        base[(instance, part_index)] = next_base
        top_name = top.name(top.nets[top_index][0])
        join_node[(instance, pin)] = f"{top_name}:{next_base}"
        joined.setdefault(top_index, []).append((instance, part_index))
        next_base += 100_000
    join_nodes = set(join_node.values())
    part_net_index = {token[1:] if token.startswith("*") else token: i for i, (token, *_) in enumerate(part.nets)}

    def top_node(token):
        head, suffix = split_node(token)
        if suffix is None:
            return top.name(head)
        if head in instances and (instances[head], plain(suffix)) in join_node:
            return join_node[(instances[head], plain(suffix))]
        return f"{top.name(head)}:{suffix}"

    def part_node(token, instance):
        prefix = instance + "/"
        head, suffix = split_node(token)
        if not head.startswith("*"):
            # a partition port: the joined net's node at the pin
            if suffix is not None:
                raise SystemExit(f"flat spef: cannot read the partition node {token}")
            port = plain(token)
            if (instance, port) in join_node:
                return join_node[(instance, port)]
            if port not in port_net:
                raise SystemExit(f"flat spef: the partition port {token} has no net")
            # a pin without a net at the top, or a piece written apart: an internal node of its net
            return f"{prefix}{local(part.name(part.nets[port_net[port]][0]))}:9000000"
        key = head[1:]
        name = local(part.name(head))
        if suffix is None:
            return prefix + name
        if key in part_net_ids and suffix.isdigit():
            index = part_net_index[key]
            if (instance, index) in base:
                net_token = top.nets[top_net_at[(instance, plain(part_port_of[index]))]][0]
                return f"{top.name(net_token)}:{base[(instance, index)] + int(suffix)}"
            return f"{prefix}{name}:{suffix}"
        return f"{prefix}{name}:{suffix}"

    part_port_of = {index: port for port, index in port_net.items()}

    def cap_lines(lines, rename, *extra):
        out = []
        for fields in lines:
            if len(fields) == 3:
                out.append([rename(fields[1], *extra), fields[2]])
            elif len(fields) == 4:
                out.append([rename(fields[1], *extra), rename(fields[2], *extra), fields[3]])
            else:
                raise SystemExit(f"flat spef: cannot read the capacitor {' '.join(fields)}")
        return out

    def res_lines(lines, rename, *extra):
        out = []
        for fields in lines:
            if len(fields) != 4:
                raise SystemExit(f"flat spef: cannot read the resistor {' '.join(fields)}")
            out.append([rename(fields[1], *extra), rename(fields[2], *extra), fields[3]])
        return out

    def conn_lines(lines, rename, *extra):
        out = []
        for fields in lines:
            out.append([fields[0], rename(fields[1], *extra)] + fields[2:])
        return out

    written = 0
    merged = 0
    with open(args[2], "w") as out:
        out.write("\n".join(top.header) + "\n")
        out.write("*PORTS\n" + "\n".join(top.ports) + "\n\n")

        def emit(name, total, conn, caps, ress):
            nonlocal written
            out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
            for fields in conn:
                out.write(" ".join(fields) + "\n")
            out.write("*CAP\n")
            for i, fields in enumerate(caps, 1):
                out.write(f"{i} {' '.join(fields)}\n")
            out.write("*RES\n")
            for i, fields in enumerate(ress, 1):
                out.write(f"{i} {' '.join(fields)}\n")
            out.write("*END\n\n")
            written += 1

        for index, (token, total, conn, caps, ress) in enumerate(top.nets):
            name = top.name(token)
            total = float(total)
            conn_out = []
            for fields in conn:
                if fields[0] == "*I" and fields[-1] == "scc_partition" and top_node(fields[1]) in join_nodes:
                    continue
                conn_out.append([fields[0], top_node(fields[1])] + fields[2:])
            caps_out = cap_lines(caps, top_node)
            ress_out = res_lines(ress, top_node)
            for instance, part_index in joined.get(index, []):
                p_token, p_total, p_conn, p_caps, p_ress = part.nets[part_index]
                total += float(p_total)
                conn_out += conn_lines([f for f in p_conn if f[0] != "*P"], part_node, instance)
                caps_out += cap_lines(p_caps, part_node, instance)
                ress_out += res_lines(p_ress, part_node, instance)
                merged += 1
            emit(name, total, conn_out, caps_out, ress_out)

        for instance in sorted(instances.values()):
            for part_index, (token, total, conn, caps, ress) in enumerate(part.nets):
                if (instance, part_index) in base:
                    continue
                conn = [f for f in conn if f[0] != "*P"]
                emit(instance + "/" + local(part.name(token)), float(total), conn_lines(conn, part_node, instance),
                     cap_lines(caps, part_node, instance), res_lines(ress, part_node, instance))

    print(f"flat spef: {len(top.nets)} top nets, {len(part.nets)} partition nets in each of {len(instances)} "
          f"partitions, {merged} joined across a partition pin{' (written in pieces)' if pieces else ''}, "
          f"{written} nets written to {args[2]}")
    if unjoined:
        print(f"flat spef: {len(unjoined)} partition pins have a top net and no partition net, so their nets stay "
              f"in pieces: {' '.join(unjoined[:10])}")


if __name__ == "__main__":
    main()
