#!/usr/bin/env python3
"""No instance of a withdrawn cell, nor of a cell that the updated kit lacks, in a netlist."""

import argparse
import gzip
import os
import re
import sys
import zlib
from collections import Counter

MACROS = {"fakeram7_256x32", "fakeregfile_128x64"}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|FILLERxp5)_ASAP7_75t_(R|L|SL)$")
KINDS = [
    ("XOR/XNOR", r"X(N)?OR\d"),
    ("adder", r"(FA|HA)x"),
    ("SLVT latch", r"D[HL]Lx"),
    ("SLVT clock gate", r"ICGx"),
]
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
            "assign", "parameter", "localparam", "defparam", "specify", "endspecify"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bodhBODH][\w]+|\d+|\S")
CELL = re.compile(r'^[ \t]*cell\s*\(\s*"?([\w.]+)"?\s*\)', re.M)


def fail(message):
    print(f"withdrawn_cells: ERROR {message}")
    sys.exit(2)


def kind(name):
    for label, pattern in KINDS:
        if re.match(pattern, name):
            return label
    return "other"


def kit_cells(platform):
    names = set()
    count = 0
    for folder, _, files in os.walk(os.path.join(platform, "lib")):
        for file_name in files:
            if not file_name.endswith((".lib", ".lib.gz")):
                continue
            path = os.path.join(folder, file_name)
            opener = gzip.open if file_name.endswith(".gz") else open
            try:
                with opener(path, "rt", encoding="ascii") as stream:
                    found = CELL.findall(stream.read())
            except (OSError, EOFError, zlib.error, UnicodeDecodeError) as error:
                fail(f"{path}: {error}")
            if not found:
                fail(f"no cells read from {path}")
            names.update(found)
            count += 1
    if not count:
        fail(f"no Liberty files under {platform}/lib")
    return names


def instances(path):
    """Count of instances by cell, and the modules that the file defines."""
    with open(path, encoding="ascii") as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/|^\s*`[^\n]*", " ", stream.read(), flags=re.S | re.M)
    tokens = TOKEN.findall(text)
    cells = Counter()
    modules = set()
    index = 0
    while index < len(tokens):
        end = index
        while end < len(tokens) and tokens[end] != ";" and tokens[end] != "endmodule":
            end += 1
        statement = tokens[index:end]
        index = end + 1
        if not statement or statement[0] in KEYWORDS:
            continue
        if statement[0] == "module":
            modules.add(statement[1])
            continue
        rest = statement[1:]
        if rest[:1] == ["#"]:
            depth = 0
            for position, item in enumerate(rest[1:], 1):
                depth += {"(": 1, ")": -1}.get(item, 0)
                if depth == 0:
                    rest = rest[position + 1:]
                    break
        if len(rest) < 2 or rest[1] != "(" or not re.match(r"[A-Za-z_\\]", rest[0]):
            fail(f"{path}: statement not understood: {' '.join(statement[:8])}")
        cells[statement[0]] += 1
    if not modules:
        fail(f"{path}: no module read")
    return cells, modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--kit", required=True, help="kit folder with withdrawn.txt and platforms/asap7")
    args = parser.parse_args()

    withdrawn_list = os.path.join(args.kit, "withdrawn.txt")
    if not os.path.isfile(withdrawn_list):
        fail(f"no {withdrawn_list}")
    withdrawn = {line.strip() for line in open(withdrawn_list) if line.strip()}
    if not withdrawn:
        fail(f"{withdrawn_list} is empty")
    held = kit_cells(os.path.join(args.kit, "platforms", "asap7"))
    if held & withdrawn:
        fail(f"the kit's Liberty still holds withdrawn cells, such as {sorted(held & withdrawn)[0]}")
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    cells, modules = instances(args.netlist)

    gone = {name: count for name, count in cells.items() if name in withdrawn}
    unknown = {name: count for name, count in cells.items()
               if name not in withdrawn and name not in held and name not in MACROS
               and name not in modules and not PHYSICAL.match(name)}
    print(f"withdrawn_cells: {sum(cells.values())} instances of {len(cells)} cells in {args.netlist}")
    for name in sorted(gone, key=lambda name: (-gone[name], name)):
        print(f"withdrawn_cells: withdrawn {name} {gone[name]}")
    for name in sorted(unknown, key=lambda name: (-unknown[name], name)):
        print(f"withdrawn_cells: not in the kit {name} {unknown[name]}")
    by_kind = Counter()
    for name, count in gone.items():
        by_kind[kind(name)] += count
    labels = [label for label, _ in KINDS] + (["other"] if by_kind["other"] else [])
    print("withdrawn_cells: by kind: " + ", ".join(f"{label} {by_kind[label]}" for label in labels))

    verdict = "FAIL" if gone or unknown else "PASS"
    print(f"withdrawn_cells: {verdict} {sum(gone.values())} withdrawn instance(s), "
          f"{sum(unknown.values())} instance(s) of cells that the kit does not hold")
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
