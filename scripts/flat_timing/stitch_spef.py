#!/usr/bin/env python3
"""Nets between the top and its tiles, each joined with the tiles' port nets into one SPEF network."""

import argparse
import re
import sys


class Broken(Exception):
    pass


def read_spef(path):
    """Header lines, name map, and the D_NETs as (name, total, sections) with their lines."""
    header = []
    names = {}
    nets = []
    section = "header"
    current = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if key == "*PORTS":
                section = "ports"
                continue
            if key == "*D_NET":
                section = "net"
                current = {"name": words[1], "total": float(words[2]), "conn": [], "cap": [], "res": []}
                part = None
                continue
            if section == "header":
                header.append(line.rstrip("\n"))
            elif section == "map":
                if key.startswith("*") and len(words) == 2:
                    names[key] = words[1]
            elif section == "net":
                if key in ("*CONN", "*CAP", "*RES"):
                    part = key[1:].lower()
                elif key == "*INDUC":
                    part = None
                elif key == "*END":
                    nets.append(current)
                    current = None
                    section = "body"
                elif part:
                    current[part].append(words)
    if not nets:
        raise Broken(f"{path}: no *D_NET")
    return header, names, nets


SCALES = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def units(header, path):
    """Farads of the capacitance unit and ohms of the resistance unit."""
    found = {}
    for line in header:
        words = line.split()
        if words and words[0] in ("*C_UNIT", "*R_UNIT") and len(words) == 3 and words[2].upper() in SCALES:
            found[words[0]] = float(words[1]) * SCALES[words[2].upper()]
    for key in ("*C_UNIT", "*R_UNIT"):
        if key not in found:
            raise Broken(f"{path}: no {key} in PF, FF, OHM or KOHM")
    return found["*C_UNIT"], found["*R_UNIT"]


def expand(token, names):
    """A node or net name with its name-map index replaced."""
    if not names or not token.startswith("*"):
        return token
    head, colon, tail = token.partition(":")
    return names.get(head, head) + colon + tail


def split_node(node):
    """(owner, suffix): an instance and its pin, or a net and its node number; suffix None for a port."""
    if ":" not in node:
        return node, None
    owner, _, suffix = node.rpartition(":")
    return owner, suffix


def local(name):
    """A name inside the flat tile: a divider in it is part of the name, not a level."""
    return re.sub(r"(?<!\\)/", r"\\/", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_spef")
    parser.add_argument("tile_spef")
    parser.add_argument("output")
    parser.add_argument("tiles", nargs="+")
    arguments = parser.parse_args()
    tiles = set(arguments.tiles)

    top_header, top_names, top_nets = read_spef(arguments.top_spef)
    tile_header, tile_names, tile_nets = read_spef(arguments.tile_spef)
    # The tile's values are written in the top's units.
    top_farad, top_ohm = units(top_header, arguments.top_spef)
    tile_farad, tile_ohm = units(tile_header, arguments.tile_spef)
    cap_scale = tile_farad / top_farad
    res_scale = tile_ohm / top_ohm

    # Port nets of the tile, by port
    port_nets = {}
    shared = set()
    for net in tile_nets:
        net["name"] = expand(net["name"], tile_names)
        ports = [expand(words[1], tile_names) for words in net["conn"] if words[0] == "*P"]
        for port in ports:
            if len(ports) > 1:
                shared.add(port)
            else:
                port_nets[port] = net

    # Top nets that reach a tile pin, and which port net each pin brings in
    merges = []
    unstitched = 0
    owner_of = {}
    for net in top_nets:
        net["name"] = expand(net["name"], top_names)
        pins = []
        for words in net["conn"]:
            if words[0] != "*I":
                continue
            instance, pin = split_node(expand(words[1], top_names))
            if instance in tiles:
                if pin in port_nets:
                    pins.append((instance, pin))
                else:
                    unstitched += 1
        if pins:
            merges.append((net, pins))
            for instance, pin in pins:
                owner_of[(instance, port_nets[pin]["name"])] = net["name"]

    # Node numbers: each top net keeps its own, each port net it takes in is shifted past them.
    offsets = {}
    for net, pins in merges:
        used = [int(suffix) for words in net["cap"] + net["res"] for token in words[1:-1]
                for owner, suffix in [split_node(expand(token, top_names))]
                if owner == net["name"] and suffix and suffix.isdigit()]
        base = max(used, default=0) + 1
        for instance, pin in pins:
            port_net = port_nets[pin]
            offsets[(instance, port_net["name"])] = base
            tile_used = [int(suffix) for words in port_net["cap"] + port_net["res"] for token in words[1:-1]
                         for owner, suffix in [split_node(expand(token, tile_names))]
                         if owner == port_net["name"] and suffix and suffix.isdigit()]
            base += max(tile_used, default=0) + 2
        offsets[net["name"]] = base

    def top_node(token, net):
        node = expand(token, top_names)
        owner, suffix = split_node(node)
        if owner in tiles and suffix is not None and (owner, suffix) in junctions[net["name"]]:
            return junctions[net["name"]][(owner, suffix)]
        return node

    def tile_node(token, instance):
        node = expand(token, tile_names)
        owner, suffix = split_node(node)
        if suffix is None:
            if node in port_nets and (instance, port_nets[node]["name"]) in owner_of:
                top = owner_of[(instance, port_nets[node]["name"])]
                return junctions[top][(instance, node)]
            return f"{instance}:{node}"
        key = (instance, owner)
        if suffix.isdigit() and key in owner_of:
            return f"{owner_of[key]}:{offsets[key] + int(suffix)}"
        return f"{instance}/{local(owner)}:{suffix}"

    # The pin where a top net meets a tile becomes an inner node of the stitched net.
    junctions = {}
    for net, pins in merges:
        junctions[net["name"]] = {}
        for number, (instance, pin) in enumerate(pins):
            junctions[net["name"]][(instance, pin)] = f"{net['name']}:{offsets[net['name']] + number}"

    with open(arguments.output, "w") as out:
        for line in top_header:
            out.write(line + "\n")
        out.write("\n")
        for net, pins in merges:
            conn, caps, resistors = [], [], []
            total = net["total"]
            for words in net["conn"]:
                node = expand(words[1], top_names)
                owner, suffix = split_node(node)
                if words[0] == "*I" and owner in tiles:
                    continue
                conn.append([words[0], node] + words[2:])
            for words in net["cap"]:
                caps.append([top_node(token, net) for token in words[1:-1]] + [words[-1]])
            for words in net["res"]:
                resistors.append([top_node(token, net) for token in words[1:-1]] + [words[-1]])
            for instance, pin in pins:
                port_net = port_nets[pin]
                total += port_net["total"] * cap_scale
                for words in port_net["conn"]:
                    if words[0] == "*P":
                        continue
                    conn.append([words[0], tile_node(words[1], instance)] + words[2:])
                for words in port_net["cap"]:
                    caps.append([tile_node(token, instance) for token in words[1:-1]]
                                + [f"{float(words[-1]) * cap_scale:.6g}"])
                for words in port_net["res"]:
                    resistors.append([tile_node(token, instance) for token in words[1:-1]]
                                     + [f"{float(words[-1]) * res_scale:.6g}"])
            out.write(f"*D_NET {net['name']} {total:.6g}\n*CONN\n")
            for words in conn:
                out.write(" ".join(words) + "\n")
            out.write("*CAP\n")
            for number, words in enumerate(caps, 1):
                out.write(f"{number} {' '.join(words)}\n")
            out.write("*RES\n")
            for number, words in enumerate(resistors, 1):
                out.write(f"{number} {' '.join(words)}\n")
            out.write("*END\n\n")

    stitched = sum(len(pins) for _, pins in merges)
    print(f"{arguments.output}: {len(merges)} top nets stitched to {stitched} tile port nets; "
          f"{unstitched} tile pins left as they were ({len(shared)} ports share one tile net)")
    if not merges:
        raise Broken("no top net reaches a tile pin")


if __name__ == "__main__":
    try:
        main()
    except Broken as problem:
        sys.exit(f"stitch_spef: {problem}")
