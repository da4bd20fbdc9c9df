#!/usr/bin/env python3
# Nets across the tiles' edges

import argparse
import re
import sys

UNITS = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def fail(message):
    print(f"stitch_spef: FAIL: {message}")
    sys.exit(1)


class Spef:
    def __init__(self, path, keep):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = set()
        self.nets = []
        self.count = 0
        section = None
        net = None
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]

                # Collect the header, name map and ports
                if section is None and keyword not in ("*NAME_MAP", "*PORTS", "*D_NET"):
                    self.header.append(line.rstrip("\n"))
                    continue
                if keyword in ("*NAME_MAP", "*PORTS"):
                    section = keyword
                    continue
                if section == "*NAME_MAP" and keyword != "*D_NET":
                    self.names[keyword[1:]] = words[1]
                    continue
                if section == "*PORTS" and keyword != "*D_NET":
                    self.ports.add(self.resolve(keyword))
                    continue

                # Collect each net's connections, capacitors and resistors
                if keyword == "*D_NET":
                    net = {"name": self.resolve(words[1]), "cap": float(words[2]),
                           "conn": [], "*CAP": [], "*RES": []}
                    section = "*CONN"
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    section = keyword
                elif keyword == "*END":
                    self.count += 1
                    if keep(self, net):
                        self.nets.append(net)
                    net = None
                elif section == "*CONN":
                    net["conn"].append((keyword, self.resolve(words[1]), " ".join(words[2:])))
                elif section in ("*CAP", "*RES"):
                    net[section].append([self.resolve(word) for word in words[1:-1]] + [words[-1]])
                else:
                    fail(f"{path}: unexpected line {line.strip()}")

        self.keys = {}
        for line in self.header:
            match = re.match(r"\*(\w+)\s+(.*)$", line)
            if match:
                self.keys[match.group(1)] = match.group(2).strip()

    def resolve(self, token):
        match = re.match(r"\*(\d+)(.*)$", token)
        if not match:
            return token
        if match.group(1) not in self.names:
            fail(f"{self.path}: {token} is not in the name map")
        return self.names[match.group(1)] + match.group(2)

    def unit(self, key):
        value, name = self.keys[key].split()
        return float(value) * UNITS[name.upper()]


def main():
    parser = argparse.ArgumentParser(description="Join the top's and the tile's halves of every net across a tile's edge")
    parser.add_argument("top", help="the top's SPEF")
    parser.add_argument("tile", help="the tile's SPEF")
    parser.add_argument("output", help="the SPEF of the joined nets")
    args = parser.parse_args()

    # Read the tile's nets that reach a port
    tile = Spef(args.tile, lambda spef, net: any(kind == "*P" for kind, _, _ in net["conn"]))
    design = tile.keys.get("DESIGN", "").strip('"')
    print(f"stitch_spef: {len(tile.nets)} of {tile.count} nets reach the {len(tile.ports)} ports of {design} in {args.tile}")
    halves = {}
    for net in tile.nets:
        for kind, name, _ in net["conn"]:
            if kind == "*P":
                halves[name] = net

    # Read the top's nets that reach a tile pin
    def on_tile(conn):
        kind, name, rest = conn
        return kind == "*I" and rest.split()[-2:] == ["*D", design]

    top = Spef(args.top, lambda spef, net: any(on_tile(conn) for conn in net["conn"]))
    print(f"stitch_spef: {len(top.nets)} of {top.count} nets reach a {design} pin in {args.top}")
    if not top.nets:
        fail(f"no net of {args.top} reaches a {design} pin")

    # Check that the two files agree on names and units
    for key in ("DIVIDER", "DELIMITER", "BUS_DELIMITER"):
        if top.keys.get(key) != tile.keys.get(key):
            fail(f"*{key} differs: {top.keys.get(key)} in the top, {tile.keys.get(key)} in the tile")
    divider = top.keys["DIVIDER"]
    delimiter = top.keys["DELIMITER"]
    capacitance = tile.unit("C_UNIT") / top.unit("C_UNIT")
    resistance = tile.unit("R_UNIT") / top.unit("R_UNIT")

    # Give every tile pin an internal node of its top net
    # The pin is hierarchical in the flat netlist and cannot carry a node of its own.
    nodes = {}
    for net in top.nets:
        prefix = net["name"] + delimiter
        used = [int(word[len(prefix):]) for row in net["*CAP"] + net["*RES"] for word in row[:-1]
                if word.startswith(prefix) and word[len(prefix):].isdigit()]
        number = max(used, default=0)
        for conn in net["conn"]:
            if on_tile(conn):
                instance, port = conn[1].rsplit(delimiter, 1)
                if port not in tile.ports:
                    fail(f"{conn[1]} is not a port of {args.tile}")
                number += 1
                nodes[(instance, port)] = f"{prefix}{number}"

    def top_node(word):
        if delimiter in word:
            return nodes.get(tuple(word.rsplit(delimiter, 1)), word)
        return word

    def tile_node(instance, word):
        if delimiter in word:
            return instance + divider + word
        return nodes.get((instance, word), instance + delimiter + word)

    def scaled(value, factor):
        return value if factor == 1.0 else f"{float(value) * factor:.6g}"

    # Ground each coupling capacitor on the half's own node
    # OpenSTA grounds them itself when it reads without coupling, but only on nodes of the net being read.
    # The tile's nodes belong to a lower net of the hierarchy, and their share would be dropped.
    def grounded(rows, own):
        local = set(own) | {word for row in rows if len(row) == 2 for word in row[:1]}
        result = []
        for row in rows:
            if len(row) == 2:
                result.append(row)
                continue
            inside = [word for word in row[:-1] if word in local]
            if not inside:
                stray.append(row)
            result += [[word, row[-1]] for word in inside]
        return result

    # Write each top net with the tile's half under every tile pin on it
    joined = 0
    empty = []
    stray = []
    with open(args.output, "w") as channel:
        channel.write("\n".join(top.header) + "\n\n")
        for net in top.nets:
            connections = [f"{kind} {top_node(name)} {rest}" for kind, name, rest in net["conn"] if not on_tile((kind, name, rest))]
            resistors = [[top_node(word) for word in row[:-1]] + [row[-1]] for row in net["*RES"]]
            own = [top_node(name) for _, name, _ in net["conn"]] + [word for row in resistors for word in row[:-1]]
            capacitors = grounded([[top_node(word) for word in row[:-1]] + [row[-1]] for row in net["*CAP"]], own)
            total = net["cap"]
            for kind, name, rest in net["conn"]:
                if not on_tile((kind, name, rest)):
                    continue
                instance, port = name.rsplit(delimiter, 1)
                half = halves.get(port)
                if half is None:
                    empty.append(name)
                    continue
                joined += 1
                total += half["cap"] * capacitance
                connections += [f"{kind} {tile_node(instance, word)} {more}" for kind, word, more in half["conn"] if kind != "*P"]
                branch = [[tile_node(instance, word) for word in row[:-1]] + [scaled(row[-1], resistance)] for row in half["*RES"]]
                own = [tile_node(instance, word) for _, word, _ in half["conn"]] + [word for row in branch for word in row[:-1]]
                capacitors += grounded([[tile_node(instance, word) for word in row[:-1]] + [scaled(row[-1], capacitance)]
                                        for row in half["*CAP"]], own)
                resistors += branch

            channel.write(f"*D_NET {net['name']} {total:.6g}\n*CONN\n")
            channel.write("".join(f"{line}\n" for line in connections))
            channel.write("*CAP\n")
            channel.write("".join(f"{index} {' '.join(row)}\n" for index, row in enumerate(capacitors, 1)))
            channel.write("*RES\n")
            channel.write("".join(f"{index} {' '.join(row)}\n" for index, row in enumerate(resistors, 1)))
            channel.write("*END\n\n")

    # Report what was joined
    print(f"stitch_spef: {len(top.nets)} nets written to {args.output}, {joined} tile halves joined")
    if empty:
        names = sorted({name.rsplit(delimiter, 1)[1] for name in empty})
        print(f"stitch_spef: {len(empty)} tile pins have no net inside the tile ({', '.join(names)})")
    if stray:
        fail(f"{len(stray)} coupling capacitors touch no node of their own net, first {' '.join(stray[0])}")


if __name__ == "__main__":
    main()
