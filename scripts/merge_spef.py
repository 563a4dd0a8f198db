#!/usr/bin/env python3
"""Merge the top's SPEF and the lane's SPEF, once for each lane instance,
into one SPEF of the flat design.

Read one after the other, each file annotates only its own side of a net
that crosses a lane's edge, and the timer keeps one side: the lanes' clock
pins lost the 76 fF of wire between each pin and the lane's first clock
buffer. Here such a net becomes one network: the top's part up to the lane
pin, the lane's part from its port to its loads, joined at the pin, which
becomes an internal node. Every other net is copied, the lane's with the
instance path in front of its names.

usage: merge_spef.py --top TOP.spef --lane INSTANCE=LANE.spef [...] --out OUT.spef
"""
import argparse
import sys

LANE_NODE_BASE = 1000000     # lane k's internal nodes are numbered from (k + 1) * this
PIN_NODE_BASE = 990000       # lane k's pin becomes node PIN_NODE_BASE + k of the net


class SpefError(Exception):
    pass


def parse(path):
    """Header lines, name map, ports and nets ({id, cap, conn, caps, res})."""
    header, names, ports, nets = [], {}, [], []
    section = "header"
    net = None
    part = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    raise SpefError(f"{path}: cannot read '{line}'")
                net = {"id": words[1], "cap": float(words[2]), "conn": [], "caps": [], "res": []}
                section = "nets"
                part = None
                continue
            if section == "header":
                header.append(line)
            elif section == "names":
                if line.strip():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
            elif section == "ports":
                if line.strip():
                    ports.append(line)
            elif section == "nets":
                if line.startswith("*CONN"):
                    part = "conn"
                elif line.startswith("*CAP"):
                    part = "caps"
                elif line.startswith("*RES"):
                    part = "res"
                elif line.startswith("*END"):
                    nets.append(net)
                    net = None
                    part = None
                elif line.strip():
                    if net is None or part is None:
                        raise SpefError(f"{path}: line outside a net section: '{line}'")
                    net[part].append(line)
    if net is not None:
        raise SpefError(f"{path}: net {net['id']} has no *END")
    if not nets:
        raise SpefError(f"{path}: no nets")
    return header, names, ports, nets


def unit(header, key):
    for line in header:
        if line.startswith(key):
            return line.split(None, 1)[1].strip()
    raise SpefError(f"no {key} line")


def split_token(token):
    """'*12:A' -> ('*12', 'A'); 'clk' -> ('clk', None); '*12' -> ('*12', None)."""
    if ":" in token:
        head, tail = token.rsplit(":", 1)
        return head, tail
    return token, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", action="append", required=True, help="INSTANCE=LANE.spef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top_header, top_names, top_ports, top_nets = parse(args.top)
    lanes = []
    for entry in args.lane:
        if "=" not in entry:
            raise SpefError(f"--lane wants INSTANCE=FILE, not {entry}")
        instance, path = entry.split("=", 1)
        lanes.append((instance, parse(path)))
    for key in ("*C_UNIT", "*R_UNIT", "*T_UNIT", "*DIVIDER", "*DELIMITER"):
        for instance, (header, _, _, _) in lanes:
            if unit(header, key) != unit(top_header, key):
                raise SpefError(f"{key} of {instance}'s SPEF differs from the top's")

    top_net_ids = {net["id"] for net in top_nets}
    # The lane instances as the top's name map names them
    lane_of_id = {}
    for k, (instance, _) in enumerate(lanes):
        found = [key for key, value in top_names.items() if value == instance]
        if len(found) != 1:
            raise SpefError(f"the top's SPEF names {instance} {len(found)} times")
        lane_of_id[found[0]] = k

    # Lane port nets: lane k, port -> net
    port_nets = []
    for k, (instance, (_, names, _, nets)) in enumerate(lanes):
        found = {}
        for net in nets:
            for line in net["conn"]:
                words = line.split()
                if words[0] == "*P":
                    found.setdefault(words[1], []).append(net)
        for port, owners in found.items():
            if len(owners) != 1:
                raise SpefError(f"{instance}: port {port} in {len(owners)} nets")
        port_nets.append({port: owners[0] for port, owners in found.items()})

    # Which top net reaches each lane pin, and the merged node that the pin becomes
    pin_node = {}        # (k, port) -> top net id
    for net in top_nets:
        for line in net["conn"]:
            words = line.split()
            if words[0] != "*I":
                continue
            head, pin = split_token(words[1])
            if head in lane_of_id:
                k = lane_of_id[head]
                if (k, pin) in pin_node:
                    raise SpefError(f"lane pin {lanes[k][0]}:{pin} on two top nets")
                pin_node[(k, pin)] = net["id"]

    def top_name(key):
        if key.startswith("*"):
            if key not in top_names:
                raise SpefError(f"the top's SPEF has no name for {key}")
            return top_names[key]
        return key

    # Where each lane net goes: merged into a top net, or on its own
    lane_target = []     # per lane: lane net id -> (output net name, node offset) or None
    merged_into = {}     # top net id -> [(k, lane net)]
    for k, (instance, (_, names, _, nets)) in enumerate(lanes):
        target = {}
        for port, net in port_nets[k].items():
            if (k, port) in pin_node:
                top_id = pin_node[(k, port)]
                target[net["id"]] = (top_name(top_id), (k + 1) * LANE_NODE_BASE)
                merged_into.setdefault(top_id, []).append((k, port, net))
        lane_target.append(target)

    def lane_token(k, token):
        instance, (_, names, _, _) = lanes[k]
        head, tail = split_token(token)
        if not head.startswith("*"):
            # the lane's own port: the pin node of the net it joined
            if head in port_nets[k] and (k, head) in pin_node:
                return f"{top_name(pin_node[(k, head)])}:{PIN_NODE_BASE + k}"
            return f"{instance}:{head}" if tail is None else f"{instance}/{head}:{tail}"
        if head not in names:
            raise SpefError(f"{instance}'s SPEF has no name for {head}")
        if head in lane_target[k] and tail is not None:
            name, offset = lane_target[k][head]
            return f"{name}:{int(tail) + offset}"
        name = f"{instance}/{names[head]}"
        return name if tail is None else f"{name}:{tail}"

    def top_token(token):
        head, tail = split_token(token)
        if head in lane_of_id and tail is not None:
            k = lane_of_id[head]
            if (k, tail) in pin_node and tail in port_nets[k]:
                return f"{top_name(pin_node[(k, tail)])}:{PIN_NODE_BASE + k}"
        name = top_name(head)
        return name if tail is None else f"{name}:{tail}"

    def rewrite(line, convert, first):
        """Convert the node or pin tokens of a *CAP or *RES line from word FIRST on."""
        words = line.split()
        count = len(words) - first - 1          # the value ends the line
        for i in range(first, first + count):
            words[i] = convert(words[i])
        return " ".join(words)

    out = open(args.out, "w")
    for line in top_header:
        out.write(line + "\n")
    out.write("*PORTS\n")
    for line in top_ports:
        out.write(line + "\n")
    out.write("\n")

    merged_count = 0
    for net in top_nets:
        name = top_name(net["id"])
        joins = merged_into.get(net["id"], [])
        cap = net["cap"] + sum(lane_net["cap"] for _, _, lane_net in joins)
        out.write(f"*D_NET {name} {cap:.6g}\n*CONN\n")
        for line in net["conn"]:
            words = line.split()
            head, pin = split_token(words[1])
            if head in lane_of_id and (lane_of_id[head], pin) in pin_node and pin in port_nets[lane_of_id[head]]:
                continue                       # the pin is inside the merged net now
            words[1] = top_token(words[1])
            out.write(" ".join(words) + "\n")
        for k, port, lane_net in joins:
            for line in lane_net["conn"]:
                words = line.split()
                if words[0] == "*P":
                    continue
                words[1] = lane_token(k, words[1])
                out.write(" ".join(words) + "\n")
        out.write("*CAP\n")
        index = 0
        for line in net["caps"]:
            index += 1
            out.write(f"{index} " + rewrite(line, top_token, 1).split(None, 1)[1] + "\n")
        for k, port, lane_net in joins:
            for line in lane_net["caps"]:
                index += 1
                out.write(f"{index} " + rewrite(line, lambda t: lane_token(k, t), 1).split(None, 1)[1] + "\n")
        out.write("*RES\n")
        index = 0
        for line in net["res"]:
            index += 1
            out.write(f"{index} " + rewrite(line, top_token, 1).split(None, 1)[1] + "\n")
        for k, port, lane_net in joins:
            for line in lane_net["res"]:
                index += 1
                out.write(f"{index} " + rewrite(line, lambda t: lane_token(k, t), 1).split(None, 1)[1] + "\n")
        out.write("*END\n\n")
        if joins:
            merged_count += len(joins)

    alone = 0
    for k, (instance, (_, names, _, nets)) in enumerate(lanes):
        for net in nets:
            if net["id"] in lane_target[k]:
                continue
            alone += 1
            out.write(f"*D_NET {instance}/{names[net['id']]} {net['cap']:.6g}\n*CONN\n")
            for line in net["conn"]:
                words = line.split()
                if words[0] == "*P":
                    words = ["*I", f"{instance}:{words[1]}"] + words[2:]
                else:
                    words[1] = lane_token(k, words[1])
                out.write(" ".join(words) + "\n")
            out.write("*CAP\n")
            for line in net["caps"]:
                out.write(rewrite(line, lambda t: lane_token(k, t), 1) + "\n")
            out.write("*RES\n")
            for line in net["res"]:
                out.write(rewrite(line, lambda t: lane_token(k, t), 1) + "\n")
            out.write("*END\n\n")
    out.close()
    lane_pins = sum(len(p) for p in port_nets)
    print(f"merge_spef: {len(top_nets)} top nets, {alone} lane nets copied, "
          f"{merged_count} of {lane_pins} lane port nets joined to the top's nets at their pins")
    if merged_count == 0:
        raise SpefError("no lane port net was joined")


if __name__ == "__main__":
    try:
        main()
    except SpefError as error:
        print(f"merge_spef: {error}", file=sys.stderr)
        sys.exit(1)
