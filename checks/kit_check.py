#!/usr/bin/env python3
"""Hold a copy of the ASAP7 platform to the kit update, against the installed platform."""

import argparse
import glob
import gzip
import itertools
import os
import re
import sys
import zlib
from concurrent.futures import ProcessPoolExecutor
from decimal import Decimal

# Wire capacitance of the update, by metal; other metals keep theirs
METAL_FACTORS = {metal: Decimal("1.10") for metal in (1, 2, 3)}
METAL_FACTORS.update({metal: Decimal("1.06") for metal in (4, 5, 6, 7)})
SCALED_FILES = {"lib", "setRC.tcl", "rcx_patterns.rules"}
EDITED_FOLDERS = {"lib", "lef"}
SECTIONS = {"OVER", "UNDER", "DIAGUNDER", "OVERUNDER", "RESOVER"}

SURVEY = re.compile(r'^[ \t]*(?:cell\s*\(\s*"?([\w.]+)"?\s*\)|function\s*:\s*"([^"]*)"'
                    r"|(latch|ff|statetable)\s*\(|(clock_gating_integrated_cell)\s*:)", re.M)
CELL = re.compile(r'^[ \t]*cell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{', re.M)
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)

problems = []


def problem(message):
    problems.append(message)
    print(f"kit_check: FAIL {message}")


class Unreadable(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="ascii", newline="") as stream:
            return stream.read()
    except (OSError, EOFError, zlib.error, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")


# Boolean functions
# Liberty's operators: ! and ' negate, ^ is exclusive or, * & and a space
# are and, + and | are or.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Unreadable(f"function not understood: {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    def product():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = either()
            if peek() != ")":
                raise Unreadable(f"unbalanced function: {text}")
            take()
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise Unreadable(f"function not understood: {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        raise Unreadable(f"function not understood: {text}")
    return tree, sorted(set(token for token in tokens if re.match(r"[A-Za-z_]", token)))


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def is_parity(function):
    """Exclusive or, or its complement, of two or more inputs."""
    tree, inputs = parse_function(function)
    if len(inputs) < 2:
        return False
    results = set()
    for values in itertools.product((False, True), repeat=len(inputs)):
        results.add(evaluate(tree, dict(zip(inputs, values))) == (sum(values) % 2 == 1))
    return len(results) == 1


def drive(name):
    size = re.search(r"x(\d+)?(?:p(\d+))?[A-Z]*$", name.split("_ASAP7")[0])
    if not size or not (size.group(1) or size.group(2)):
        raise Unreadable(f"no drive strength in {name}")
    return float(f"{size.group(1) or 0}.{size.group(2) or 0}")


# Cells the update withdraws
# Found from what each cell does, not from its name: a combinational cell
# with one parity output is an XOR or XNOR, one with more outputs and a parity
# output is an adder. In an SLVT library, every latch and every clock gate,
# which holds one, goes too.
def survey(path):
    """Cells of a Liberty file, in order, each with the rule that withdraws it or None."""
    cells = []
    slvt = "_SLVT_" in os.path.basename(path)
    for match in SURVEY.finditer(read_text(path)):
        name, function, sequential, gate = match.groups()
        if name:
            cells.append({"name": name, "functions": [], "latch": False, "sequential": False})
        elif not cells:
            continue
        elif function is not None:
            cells[-1]["functions"].append(function)
        elif gate or sequential == "latch":
            cells[-1]["latch"] = cells[-1]["sequential"] = True
        else:
            cells[-1]["sequential"] = True
    result = []
    for cell in cells:
        rule = None
        if slvt and cell["latch"]:
            rule = "SLVT latch"
        elif not cell["sequential"] and any(is_parity(function) for function in cell["functions"]):
            if len(cell["functions"]) > 1:
                rule = "adder"
            elif drive(cell["name"]) <= 1:
                rule = "XOR/XNOR of drive 1 or less"
        result.append((cell["name"], rule))
    return result


def cell_spans(text, path):
    closes = {}
    stack = []
    for match in TOKEN.finditer(text):
        if match.group() == "{":
            stack.append(match.start())
        elif match.group() == "}":
            if not stack:
                raise Unreadable(f"{path}: unmatched closing brace")
            opening = stack.pop()
            closes[opening] = (match.end(), len(stack))
    if stack:
        raise Unreadable(f"{path}: unclosed group")
    spans = []
    for match in CELL.finditer(text):
        end, depth = closes.get(match.end() - 1, (None, None))
        if depth != 1:
            raise Unreadable(f"{path}: cell {match.group(1)} is not a group of the library")
        spans.append((match.group(1), match.start(), end + 1 if text.startswith("\n", end) else end))
    return spans


def compare_texts(job):
    """The copy must be the installed text with the withdrawn cell groups taken out."""
    installed, copy, withdrawn = job
    text = read_text(installed)
    expected = []
    position = 0
    for name, start, end in cell_spans(text, installed):
        if name in withdrawn:
            expected.append(text[position:start])
            position = end
    expected.append(text[position:])
    expected = "".join(expected)
    actual = read_text(copy)
    cell_spans(actual, copy)
    if actual == expected:
        return None
    offset = next((index for index, (a, b) in enumerate(zip(actual, expected)) if a != b), min(len(actual), len(expected)))
    line = actual.count("\n", 0, offset) + 1
    return f"{copy} differs from the installed file beyond the withdrawn cells, first at line {line}"


def liberty_files(platform):
    found = {}
    for folder, _, files in os.walk(os.path.join(platform, "lib"), followlinks=True):
        for name in files:
            if name.endswith((".lib", ".lib.gz")):
                path = os.path.join(folder, name)
                found[os.path.relpath(path, platform)] = path
    return found


def check_liberty(installed, copy, withdrawn_list, jobs):
    installed_files = liberty_files(installed)
    copy_files = liberty_files(copy)
    if not installed_files:
        raise Unreadable(f"no Liberty files under {installed}/lib")
    for name in sorted(set(installed_files) ^ set(copy_files)):
        problem(f"Liberty file {name} is in only one of the installed kit and the copy")
    common = sorted(set(installed_files) & set(copy_files))
    different = [name for name in common
                 if os.path.realpath(installed_files[name]) != os.path.realpath(copy_files[name])]

    with ProcessPoolExecutor(jobs) as pool:
        paths = [installed_files[name] for name in common] + [copy_files[name] for name in different]
        surveys = dict(zip(paths, pool.map(survey, paths)))
        expected = {}
        for name in common:
            for cell, rule in surveys[installed_files[name]]:
                if rule:
                    expected[cell] = rule
        texts = pool.map(compare_texts, [(installed_files[name], copy_files[name], set(expected)) for name in different])

        listed = {line.strip() for line in open(withdrawn_list) if line.strip()}
        for cell in sorted(set(expected) - listed):
            problem(f"{withdrawn_list} misses {cell} ({expected[cell]})")
        for cell in sorted(listed - set(expected)):
            problem(f"{withdrawn_list} names {cell}, which the update does not withdraw")

        kept = 0
        for name in common:
            before = [cell for cell, _ in surveys[installed_files[name]]]
            after = [cell for cell, _ in surveys[copy_files[name]]] if name in different else before
            left = [cell for cell in after if cell in expected]
            if left:
                problem(f"withdrawn cell(s) left in {name}: {', '.join(left)}")
            wanted = [cell for cell in before if cell not in expected]
            if [cell for cell in after if cell not in expected] != wanted:
                problem(f"{name} does not keep the other {len(wanted)} cells as installed")
            kept += len(wanted)
        for message in texts:
            if message:
                problem(message)
    print(f"kit_check: {len(common)} Liberty files, {len(set(expected))} cells withdrawn, "
          f"{kept} cells kept, {len(different)} files rewritten and compared")
    return set(expected)


# Cell LEFs
# The cell LEFs are those that config.mk names, but the technology LEF; a
# make variable in a name, such as the Vt tag, fits any installed file.
def cell_lefs(platform):
    names = set()
    for line in read_text(os.path.join(platform, "config.mk")).splitlines():
        if re.match(r"\s*export\s+TECH_LEF\b", line):
            continue
        for reference in re.findall(r"\$\(PLATFORM_DIR\)/lef/(\S+?\.lef)\b", line):
            pattern = re.sub(r"\$\([^)]*\)", "*", reference)
            found = glob.glob(os.path.join(platform, "lef", pattern))
            if not found:
                raise Unreadable(f"config.mk names lef/{reference}, which is not installed")
            names.update(os.path.basename(path) for path in found)
    if not names:
        raise Unreadable(f"{platform}/config.mk names no cell LEF")
    return sorted(names)


def lef_macros(text, path):
    """MACRO names in order, each with its first line and the line after its END, blank lines after it included."""
    lines = text.splitlines(keepends=True)
    macros = []
    inside = None
    for number, line in enumerate(lines):
        words = line.split()
        if inside is None:
            if words[:1] == ["MACRO"]:
                if len(words) != 2:
                    raise Unreadable(f"{path} line {number + 1}: {line.strip()}")
                inside = (words[1], number)
        elif words[:1] == ["MACRO"]:
            raise Unreadable(f"{path} line {number + 1}: MACRO inside MACRO {inside[0]}")
        elif words == ["END", inside[0]]:
            end = number + 1
            if end < len(lines) and not lines[end].strip():
                end += 1
            macros.append((inside[0], inside[1], end))
            inside = None
    if inside is not None:
        raise Unreadable(f"{path}: MACRO {inside[0]} has no END")
    return lines, macros


def check_lef(installed, copy, withdrawn):
    named = cell_lefs(installed)
    for name in sorted(set(os.listdir(os.path.join(installed, "lef"))) | set(os.listdir(os.path.join(copy, "lef")))):
        if name in named:
            continue
        source, target = os.path.join(installed, "lef", name), os.path.join(copy, "lef", name)
        if not os.path.exists(target) or os.path.realpath(target) != os.path.realpath(source):
            problem(f"lef/{name} of the copy is not the installed one")

    found = set()
    kept = rewritten = 0
    for name in named:
        source, target = os.path.join(installed, "lef", name), os.path.join(copy, "lef", name)
        if not os.path.isfile(target):
            problem(f"lef/{name} is missing from the copy")
            continue
        lines, macros = lef_macros(read_text(source), source)
        gone = [(start, end) for macro, start, end in macros if macro in withdrawn]
        found.update(macro for macro, _, _ in macros if macro in withdrawn)
        wanted = [macro for macro, _, _ in macros if macro not in withdrawn]
        kept += len(wanted)
        if os.path.realpath(target) != os.path.realpath(source):
            rewritten += 1
        copy_lines, copy_macros = lef_macros(read_text(target), target)
        after = [macro for macro, _, _ in copy_macros]
        left = [macro for macro in after if macro in withdrawn]
        if left:
            problem(f"withdrawn MACRO(s) left in lef/{name}: {', '.join(left)}")
        if [macro for macro in after if macro not in withdrawn] != wanted:
            lost = sorted(set(wanted) - set(after))
            problem(f"lef/{name} does not keep the other {len(wanted)} MACROs as installed"
                    + (f", missing {', '.join(lost[:5])}" if lost else ""))
        expected = []
        position = 0
        for start, end in gone:
            expected += lines[position:start]
            position = end
        expected += lines[position:]
        if copy_lines != expected:
            line = next((index for index, (a, b) in enumerate(zip(copy_lines, expected)) if a != b),
                        min(len(copy_lines), len(expected))) + 1
            problem(f"lef/{name} differs from the installed file beyond the withdrawn MACROs, first at line {line}")
    for cell in sorted(withdrawn - found):
        problem(f"withdrawn cell {cell} has no MACRO in the installed cell LEFs")
    print(f"kit_check: {len(named)} cell LEFs named by config.mk, {len(found)} MACROs withdrawn, "
          f"{kept} kept, {rewritten} files rewritten and compared")


def number(text):
    try:
        return Decimal(text)
    except ArithmeticError:
        raise Unreadable(f"not a number: {text}")


def scaled(before, after, factor):
    return number(after) == number(before) * factor


def check_set_rc(installed, copy):
    before = read_text(os.path.join(installed, "setRC.tcl")).splitlines()
    after = read_text(os.path.join(copy, "setRC.tcl")).splitlines()
    if len(before) != len(after):
        problem(f"setRC.tcl has {len(after)} lines, the installed one {len(before)}")
        return
    capacitance = re.compile(r"(-capacitance\s+)(\S+)")
    layers = set()
    wire_factors = []
    for line_before, line_after in zip(before, after):
        found_before, found_after = capacitance.search(line_before), capacitance.search(line_after)
        if line_before.lstrip().startswith("#") or not found_before:
            if line_after != line_before:
                problem(f"setRC.tcl changed a line without capacitance: {line_after.strip()}")
            continue
        if not found_after or capacitance.sub(r"\1X", line_before) != capacitance.sub(r"\1X", line_after):
            problem(f"setRC.tcl changed more than the capacitance: {line_after.strip()}")
            continue
        value_before, value_after = number(found_before.group(2)), number(found_after.group(2))
        layer = re.search(r"-layer\s+M(\d+)\b", line_before)
        if layer:
            metal = int(layer.group(1))
            factor = METAL_FACTORS.get(metal, Decimal(1))
            layers.add(metal)
            if value_after != value_before * factor:
                problem(f"setRC.tcl: M{metal} capacitance not scaled by {factor}: {value_before} became {value_after}")
        elif re.match(r"\s*set_wire_rc\s", line_before):
            # One value for all layers: its factor must lie within the update's range.
            if value_before == 0:
                raise Unreadable(f"setRC.tcl: set_wire_rc without capacitance: {line_before.strip()}")
            factor = value_after / value_before
            wire_factors.append(f"{factor:.4f}")
            if not min(METAL_FACTORS.values()) <= factor <= max(METAL_FACTORS.values()):
                problem(f"setRC.tcl: set_wire_rc capacitance not scaled within the update's range: {factor:.4f}")
        else:
            raise Unreadable(f"setRC.tcl: capacitance line not understood: {line_before.strip()}")
    missing = set(METAL_FACTORS) - layers
    if missing:
        problem(f"setRC.tcl has no capacitance for M{', M'.join(map(str, sorted(missing)))}")
    print(f"kit_check: setRC.tcl, {len(layers)} layers checked, set_wire_rc scaled by {', '.join(wire_factors) or 'nothing'}")


# Extraction rules
# Rows of a capacitance table hold spacing, coupling capacitance, fringe
# capacitance and resistance. RESOVER rows hold two spacings, an unused field
# and resistance, so they must not change.
def check_rules(installed, copy):
    before = read_text(os.path.join(installed, "rcx_patterns.rules")).splitlines()
    after = read_text(os.path.join(copy, "rcx_patterns.rules")).splitlines()
    if len(before) != len(after):
        problem(f"rcx_patterns.rules has {len(after)} lines, the installed one {len(before)}")
        return
    misses = {}
    values = {}
    section = None
    in_table = False
    for number, (line_before, line_after) in enumerate(zip(before, after), 1):
        fields_before, fields_after = line_before.split(), line_after.split()
        if fields_before[:1] == ["Metal"]:
            if len(fields_before) < 3 or not fields_before[1].isdigit() or fields_before[2] not in SECTIONS:
                raise Unreadable(f"rcx_patterns.rules line {number}: unknown section: {line_before.strip()}")
            section = (int(fields_before[1]), fields_before[2])
        elif fields_before[:2] == ["DIST", "count"]:
            in_table = True
        elif fields_before == ["END", "DIST"]:
            in_table = False
        if not in_table or fields_before[:1] == ["DIST"]:
            if fields_after != fields_before:
                problem(f"rcx_patterns.rules line {number} changed outside a table row: {line_after.strip()}")
            continue
        if section is None or len(fields_before) != 4 or len(fields_after) != 4:
            raise Unreadable(f"rcx_patterns.rules line {number}: not a table row: {line_before.strip()}")
        metal, kind = section
        factor = METAL_FACTORS.get(metal, Decimal(1)) if kind != "RESOVER" else Decimal(1)
        for column in range(4):
            wanted = factor if column in (1, 2) else Decimal(1)
            if not scaled(fields_before[column], fields_after[column], wanted):
                if wanted != 1:
                    what = f"capacitance not scaled by {wanted}"
                else:
                    what = f"{kind} value changed, column {column + 1}"
                misses.setdefault((metal, what), []).append(number)
            if column in (1, 2) and kind != "RESOVER":
                values[metal] = values.get(metal, 0) + 1
    for (metal, what), numbers in sorted(misses.items()):
        problem(f"rcx_patterns.rules Metal {metal}: {what} in {len(numbers)} value(s), first on line {numbers[0]}")
    counts = ", ".join(f"M{metal} {count}" for metal, count in sorted(values.items()))
    print(f"kit_check: rcx_patterns.rules, capacitance values checked by metal: {counts}")


def check_links(installed, copy):
    for name in sorted(set(os.listdir(installed)) | set(os.listdir(copy))):
        if name in SCALED_FILES | EDITED_FOLDERS:
            continue
        source, target = os.path.join(installed, name), os.path.join(copy, name)
        if not os.path.exists(target) or os.path.realpath(target) != os.path.realpath(source):
            problem(f"{name} of the copy is not the installed {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--installed", required=True, help="installed platform folder")
    parser.add_argument("--copy", required=True, help="platform copy to check")
    parser.add_argument("--withdrawn", required=True, help="list of withdrawn cells")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    try:
        for folder in (args.installed, args.copy):
            for name in SCALED_FILES | EDITED_FOLDERS | {"config.mk"}:
                if not os.path.exists(os.path.join(folder, name)):
                    raise Unreadable(f"{folder} has no {name}")
        if not os.path.isfile(args.withdrawn):
            raise Unreadable(f"no {args.withdrawn}")
        check_links(args.installed, args.copy)
        check_set_rc(args.installed, args.copy)
        check_rules(args.installed, args.copy)
        withdrawn = check_liberty(args.installed, args.copy, args.withdrawn, args.jobs)
        check_lef(args.installed, args.copy, withdrawn)
    except Unreadable as error:
        print(f"kit_check: ERROR {error}")
        sys.exit(2)
    if problems:
        print(f"kit_check: FAIL, {len(problems)} problem(s)")
        sys.exit(1)
    print("kit_check: PASS")


if __name__ == "__main__":
    main()
