#!/usr/bin/env python3

import argparse
import os
import re
import sys

SUBNODE_STEP = 1000000
UNITS = ("T_UNIT", "C_UNIT", "R_UNIT", "L_UNIT", "DELIMITER", "BUS_DELIMITER")
NODE = re.compile(r"^\*(\d+):(.+)$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.keys = {}
        self.names = {}
        self.ports = []
        self.nets = []
        self.read()

    def read(self):
        if not os.path.isfile(path := self.path):
            fail(f"missing {path}")
        section = "header"
        net = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if section == "header":
                    if head == "*NAME_MAP":
                        section = "names"
                        continue
                    self.header.append(line.rstrip("\n"))
                    if head.startswith("*") and len(words) > 1:
                        self.keys[head[1:]] = " ".join(words[1:])
                elif head == "*D_NET":
                    if net is not None or len(words) != 3 or not words[1][1:].isdigit():
                        fail(f"{path} line {number}: unexpected {line.strip()}")
                    net = {"name": words[1], "total": float(words[2]), "conn": [], "cap": [], "res": []}
                    part = None
                elif net is not None:
                    if head in ("*CONN", "*CAP", "*RES"):
                        part = head[1:].lower()
                    elif head == "*END":
                        self.nets.append(net)
                        net = None
                    elif part is None:
                        fail(f"{path} line {number}: no section for {line.strip()}")
                    else:
                        net[part].append(words)
                elif head == "*PORTS":
                    section = "ports"
                elif section == "names" and len(words) == 2 and head.startswith("*"):
                    self.names[int(head[1:])] = words[1]
                elif section == "ports" and len(words) == 2:
                    self.ports.append(words)
                else:
                    fail(f"{path} line {number}: can't parse {line.strip()}")
        if net is not None:
            fail(f"{path}: last net has no *END")
        if "DIVIDER" not in self.keys or self.keys.get("DELIMITER") != ":":
            fail(f"{path}: no divider or a delimiter other than ':'")


def flat_name(name, divider):
    # Both levels are flat, so every slash belongs to a name and is escaped.
    # OpenSTA can't find a block's cell under its instance otherwise.
    text = []
    index = 0
    while index < len(name):
        char = name[index]
        if char == "\\" and index + 1 < len(name):
            following = name[index + 1]
            text.append("\\/" if following == "/" else char + following)
            index += 2
            continue
        if char == divider and divider != "/":
            fail(f"hierarchical name {name}")
        text.append("\\/" if char == "/" else char)
        index += 1
    return "".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE=SPEF")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    top = Spef(arguments.top)
    index_of = {name: index for index, name in top.names.items()}
    next_index = max(top.names) + 1

    # block copies
    blocks = []
    loaded = {}
    for entry in arguments.block:
        instance, _, path = entry.partition("=")
        if not path:
            fail(f"--block {entry}: want INSTANCE=SPEF")
        if instance not in index_of:
            fail(f"{instance} is not in {arguments.top}")
        if path not in loaded:
            loaded[path] = Spef(path)
        block = loaded[path]
        for key in UNITS:
            if block.keys.get(key) != top.keys.get(key):
                fail(f"{path}: {key} differs from the top's")
        if max(block.names) >= SUBNODE_STEP:
            fail(f"{path}: more names than the stitcher numbers apart")
        blocks.append({"instance": instance, "pin_index": index_of[instance], "spef": block,
                       "offset": next_index, "subnode": SUBNODE_STEP * (len(blocks) + 1)})
        next_index += max(block.names) + 1
    if not blocks:
        fail("no block given")

    # top nets at each block pin
    pin_nets = {}
    for net in top.nets:
        for words in net["conn"]:
            if words[0] == "*I":
                pin_nets[words[1]] = net
    for net in top.nets:
        for part in ("cap", "res"):
            for words in net[part]:
                for token in words[1:-1]:
                    match = NODE.match(token)
                    if match and match.group(2).isdigit() and int(match.group(2)) >= SUBNODE_STEP:
                        fail(f"{arguments.top}: subnode {token} is beyond the stitcher's numbering")

    # block nets that meet the top
    for block in blocks:
        spef = block["spef"]
        joined = {}
        alone = []
        for net in spef.nets:
            ports = [words[1] for words in net["conn"] if words[0] == "*P"]
            if len(ports) > 1:
                fail(f"{spef.path}: net {net['name']} reaches {len(ports)} ports")
            if not ports:
                continue
            pin = f"*{block['pin_index']}:{ports[0]}"
            if pin in pin_nets:
                joined[int(net["name"][1:])] = (pin_nets[pin], net)
            else:
                alone.append(net)
        block["joined"] = joined
        block["alone"] = alone

    def node(block, token):
        match = NODE.match(token)
        if match is None:
            if ":" in token or token.startswith("*"):
                fail(f"{block['spef'].path}: can't parse node {token}")
            return f"*{block['pin_index']}:{token}"
        index = int(match.group(1))
        # A joined block net's subnodes are numbered into the top net's own,
        # since OpenSTA grounds a coupling capacitor only on its net's nodes.
        if index in block["joined"]:
            if not match.group(2).isdigit():
                fail(f"{block['spef'].path}: can't parse node {token}")
            top_net = block["joined"][index][0]["name"]
            return f"{top_net}:{block['subnode'] + int(match.group(2))}"
        return f"*{block['offset'] + index}:{match.group(2)}"

    def lines(block, words_list, count):
        rewritten = []
        for words in words_list:
            count += 1
            nodes = [node(block, token) for token in words[1:-1]]
            rewritten.append(" ".join([str(count)] + nodes + [words[-1]]))
        return rewritten, count

    def conn(block, words_list):
        rewritten = []
        for words in words_list:
            if words[0] == "*P":
                continue
            if words[0] != "*I":
                fail(f"{block['spef'].path}: can't parse connection {' '.join(words)}")
            rewritten.append(" ".join([words[0], node(block, words[1])] + words[2:]))
        return rewritten

    # block parts of each joined top net
    extra = {}
    for block in blocks:
        for top_net, block_net in block["joined"].values():
            extra.setdefault(id(top_net), []).append((block, block_net))

    with open(arguments.output + ".new", "w") as out:
        for line in top.header:
            out.write(("*DIVIDER /" if line.startswith("*DIVIDER") else line) + "\n")
        out.write("*NAME_MAP\n")
        for index in sorted(top.names):
            out.write(f"*{index} {flat_name(top.names[index], top.keys['DIVIDER'])}\n")
        for block in blocks:
            spef = block["spef"]
            for index in sorted(spef.names):
                if index in block["joined"]:
                    continue
                name = flat_name(spef.names[index], spef.keys["DIVIDER"])
                out.write(f"*{block['offset'] + index} {block['instance']}/{name}\n")
        out.write("\n*PORTS\n")
        for words in top.ports:
            out.write(" ".join(words) + "\n")

        joined_count = 0
        for net in top.nets:
            parts = extra.get(id(net), [])
            total = net["total"] + sum(block_net["total"] for _, block_net in parts)
            out.write(f"\n*D_NET {net['name']} {total:.6g}\n*CONN\n")
            for words in net["conn"]:
                out.write(" ".join(words) + "\n")
            for block, block_net in parts:
                for line in conn(block, block_net["conn"]):
                    out.write(line + "\n")
            for part in ("cap", "res"):
                out.write(f"*{part.upper()}\n")
                count = 0
                for words in net[part]:
                    count += 1
                    out.write(" ".join([str(count)] + words[1:]) + "\n")
                for block, block_net in parts:
                    rewritten, count = lines(block, block_net[part], count)
                    for line in rewritten:
                        out.write(line + "\n")
            out.write("*END\n")
            joined_count += len(parts)

        for block in blocks:
            for net in block["spef"].nets:
                if int(net["name"][1:]) in block["joined"]:
                    continue
                out.write(f"\n*D_NET *{block['offset'] + int(net['name'][1:])} {net['total']:.6g}\n*CONN\n")
                for line in conn(block, net["conn"]):
                    out.write(line + "\n")
                for part in ("cap", "res"):
                    out.write(f"*{part.upper()}\n")
                    rewritten, _ = lines(block, net[part], 0)
                    for line in rewritten:
                        out.write(line + "\n")
                out.write("*END\n")
            print(f"{block['instance']}: {len(block['joined'])} port nets joined to the top's, "
                  f"{len(block['alone'])} port nets without a top net, "
                  f"{len(block['spef'].nets) - len(block['joined'])} nets added from {block['spef'].path}")
    os.replace(arguments.output + ".new", arguments.output)
    print(f"{arguments.output}: {len(top.nets)} top nets, {joined_count} block parts joined")


if __name__ == "__main__":
    main()
