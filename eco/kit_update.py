#!/usr/bin/env python3
"""Apply the kit update to a copy of the installed ASAP7 platform."""

import argparse
import bisect
import glob
import gzip
import os
import re
import shutil
import sys
from concurrent.futures import ProcessPoolExecutor
from decimal import Decimal

# Wire capacitance of the update, by metal
# M8 and M9 carry only the grid and M10 is the pad layer, so they keep theirs.
METAL_FACTORS = {metal: Decimal("1.10") for metal in (1, 2, 3)}
METAL_FACTORS.update({metal: Decimal("1.06") for metal in (4, 5, 6, 7)})

# set_wire_rc gives one value for all layers, used for estimates from placement.
# We scale it by 1.08. In r06's routed layout 35% of the signal wire
# capacitance lies on M2 and M3 (41% of the clock's), which weights the two
# factors to 1.074 (1.076); 1.08 keeps the estimate above both.
WIRE_FACTOR = Decimal("1.08")

CELL = re.compile(r'^[ \t]*cell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{', re.M)
LATCH = re.compile(r"^\s*(latch\s*\(|clock_gating_integrated_cell\s*:)", re.M)
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)
LIBRARY = re.compile(r"^(\s*library\s*\(\s*\"?)([\w.]+)", re.M)


def fail(message):
    sys.exit(f"kit_update: {message}")


def drive(name):
    """Drive strength from the size field: x1 is 1, xp5 is 0.5, x1p5 is 1.5."""
    size = re.search(r"x(\d*)(?:p(\d+))?[A-Z]*_ASAP7", name)
    if not size:
        return None
    return float(f"{size.group(1) or 0}.{size.group(2) or 0}")


def withdrawn(name, holds_latch):
    """Whether the update withdraws the cell."""
    base = name.split("_ASAP7")[0]
    if re.match(r"X(N)?OR\d", base):
        strength = drive(name)
        if strength is None:
            fail(f"no drive strength in {name}")
        return strength <= 1
    # MAJ cells are majority gates, not adders, and stay.
    if re.match(r"(FA|HA)x", base):
        return True
    # The clock gates hold the same latch, so they go with it.
    return name.endswith("_ASAP7_75t_SL") and holds_latch


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="ascii", newline="") as stream:
        return stream.read()


def write_text(path, text):
    if path.endswith(".gz"):
        with open(path, "wb") as raw:
            # No name and no time in the header, so that every run writes the same bytes.
            with gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as stream:
                stream.write(text.encode("ascii"))
    else:
        with open(path, "w", encoding="ascii", newline="") as stream:
            stream.write(text)


def cell_names(text):
    """Cell names and whether each holds a latch, from the cell headers alone."""
    headers = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    starts = [start for start, _ in headers]
    latches = set()
    for match in LATCH.finditer(text):
        index = bisect.bisect_right(starts, match.start()) - 1
        if index >= 0:
            latches.add(headers[index][1])
    return [(name, name in latches) for _, name in headers]


def cell_spans(text, path):
    """Start and end of every cell group, each end past the closing brace and its line."""
    closes = {}
    stack = []
    for match in TOKEN.finditer(text):
        token = match.group()
        if token == "{":
            stack.append(match.start())
        elif token == "}":
            if not stack:
                fail(f"{path}: unmatched closing brace at offset {match.start()}")
            opening = stack.pop()
            closes[opening] = (match.end(), len(stack))
    if stack:
        fail(f"{path}: {len(stack)} unclosed group(s)")
    spans = {}
    for match in CELL.finditer(text):
        end, depth = closes.get(match.end() - 1, (None, None))
        if depth != 1:
            fail(f"{path}: cell {match.group(1)} is not a group of the library")
        if text.startswith("\n", end):
            end += 1
        spans[match.group(1)] = (match.start(), end)
    return spans


def survey(path):
    return [(name, withdrawn(name, latch)) for name, latch in cell_names(read_text(path))]


def rewrite(job):
    source, target, view, names = job
    text = read_text(source)
    spans = cell_spans(text, source)
    missing = set(names) - set(spans)
    if missing:
        fail(f"{source}: cells {sorted(missing)} not found a second time")
    kept = []
    position = 0
    for start, end in sorted(spans[name] for name in names):
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    write_text(target, "".join(kept))

    # The withdrawn cells alone, in a library of another name, so that the
    # base layout can still be timed beside the kit copy.
    header = LIBRARY.sub(r"\1\2_withdrawn", text[:min(start for start, _ in spans.values())], count=1)
    cells = [text[start:end] for start, end in sorted(spans[name] for name in names)]
    write_text(view, header + "".join(cells) + text[max(end for _, end in spans.values()):])


def scaled(token, factor):
    value = Decimal(token)
    if factor == 1 or value == 0:
        return token
    return format((value * factor).normalize(), "g")


def scale_set_rc(text):
    lines = []
    for line in text.splitlines(keepends=True):
        if "-capacitance" in line and not line.lstrip().startswith("#"):
            layer = re.search(r"-layer\s+M(\d+)\b", line)
            if layer:
                factor = METAL_FACTORS.get(int(layer.group(1)), Decimal(1))
            elif re.match(r"\s*set_wire_rc\s+-(signal|clock)\b", line):
                factor = WIRE_FACTOR
            else:
                fail(f"setRC.tcl: no layer on the line: {line.strip()}")
            line = re.sub(r"(-capacitance\s+)(\S+)", lambda match: match.group(1) + scaled(match.group(2), factor), line)
        lines.append(line)
    return "".join(lines)


# Extraction rules
# A section starts "Metal N OVER ...", "UNDER", "DIAGUNDER", "OVER i UNDER j"
# or "RESOVER", and holds tables "DIST count K width W" of K rows. In the
# capacitance sections a row is spacing (um), coupling capacitance, fringe
# capacitance and resistance. OpenRCX reads the RESOVER rows in another order
# (second spacing, spacing, an unused field, resistance), so they hold no
# capacitance and stay as they are. Each capacitance is scaled by the factor
# of the section's own metal N.
RULES_HEADERS = re.compile(r"(Extraction Rules for OpenRCX|DIAGMODEL|LayerCount|DensityRate|DensityModel|END DensityModel|WIDTH Table)\b")
SECTIONS = {"OVER", "UNDER", "DIAGUNDER", "OVERUNDER", "RESOVER"}


def scale_rules(text):
    lines = []
    factor = None
    rows = None
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        fields = line.split()
        if rows is not None:
            if fields == ["END", "DIST"]:
                if rows != count:
                    fail(f"rcx_patterns.rules line {number}: {rows} rows where the table says {count}")
                rows = None
            elif len(fields) == 4:
                rows += 1
                if kind != "RESOVER":
                    fields[1] = scaled(fields[1], factor)
                    fields[2] = scaled(fields[2], factor)
                    line = " ".join(fields) + "\n"
            else:
                fail(f"rcx_patterns.rules line {number}: not a table row: {line.strip()}")
        elif fields[:1] == ["Metal"]:
            if len(fields) < 3 or not fields[1].isdigit() or fields[2] not in SECTIONS:
                fail(f"rcx_patterns.rules line {number}: unknown section: {line.strip()}")
            factor = METAL_FACTORS.get(int(fields[1]), Decimal(1))
            kind = fields[2]
        elif fields[:2] == ["DIST", "count"]:
            if factor is None:
                fail(f"rcx_patterns.rules line {number}: table outside a section")
            count = int(fields[2])
            rows = 0
        elif fields and not RULES_HEADERS.match(line.strip()):
            fail(f"rcx_patterns.rules line {number}: not understood: {line.strip()}")
        lines.append(line)
    if rows is not None:
        fail("rcx_patterns.rules: the last table has no END DIST")
    return "".join(lines)


# Cell LEFs
# Every LEF that config.mk names, but the technology LEF. A name that holds a
# make variable, such as the Vt tag, stands for each installed file it fits.
LEF_REFERENCE = re.compile(r"\$\(PLATFORM_DIR\)/lef/([^\s]+\.lef)")
MACRO = re.compile(r"^MACRO[ \t]+(\S+)[ \t]*\n.*?^END[ \t]+\1[ \t]*\n(?:[ \t]*\n)?", re.M | re.S)


def cell_lefs(source):
    names = set()
    for line in read_text(os.path.join(source, "config.mk")).splitlines():
        if re.match(r"\s*export\s+TECH_LEF\b", line):
            continue
        for reference in LEF_REFERENCE.findall(line):
            pattern = re.sub(r"\$\([^)]*\)", "*", reference)
            found = glob.glob(os.path.join(source, "lef", pattern))
            if not found:
                fail(f"config.mk names lef/{reference}, and no installed LEF fits it")
            names.update(os.path.basename(path) for path in found)
    if not names:
        fail(f"{source}/config.mk names no cell LEF")
    return sorted(names)


def without_macros(text, names):
    """The LEF text with the MACRO blocks of the given cells taken out, and the names found."""
    found = set()

    def drop(match):
        if match.group(1) in names:
            found.add(match.group(1))
            return ""
        return match.group(0)
    return MACRO.sub(drop, text), found


def link_tree(source, target, skip):
    """Link every entry of source into target, but for the names in skip."""
    os.makedirs(target)
    for name in sorted(os.listdir(source)):
        if name not in skip:
            os.symlink(os.path.join(source, name), os.path.join(target, name))


def put_in_place(work, final):
    """Swap a finished folder or file in, so that a reader meets the old one or the new one."""
    if os.path.isdir(final):
        os.rename(final, final + ".old")
        os.rename(work, final)
        shutil.rmtree(final + ".old")
    else:
        os.replace(work, final)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="installed platform folder")
    parser.add_argument("--out", required=True, help="kit folder; the platform goes to OUT/platforms/asap7")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    source = os.path.realpath(args.platform)
    out = os.path.realpath(args.out)
    if source.startswith(out + os.sep):
        fail(f"{source} lies inside the kit folder {out}")
    for name in ("lib", "lef", "config.mk", "setRC.tcl", "rcx_patterns.rules"):
        if not os.path.exists(os.path.join(source, name)):
            fail(f"{source} has no {name}")
    final = os.path.join(out, "platforms", "asap7")
    views_final = os.path.join(out, "withdrawn_views")
    list_final = os.path.join(out, "withdrawn.txt")
    work, views = final + ".new", views_final + ".new"
    for folder in (work, views, work + ".old", views + ".old"):
        shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(views)

    # Liberty files
    # A file with a withdrawn cell is written anew, a link inside lib/ is
    # kept as a link, and any other file is linked to the installed one.
    link_tree(source, work, {"lib", "lef", "setRC.tcl", "rcx_patterns.rules"})
    libraries = []
    for folder, subfolders, files in os.walk(os.path.join(source, "lib")):
        subfolders.sort()
        relative = os.path.relpath(folder, source)
        os.makedirs(os.path.join(work, relative))
        for name in sorted(files):
            path = os.path.join(folder, name)
            target = os.path.join(work, relative, name)
            if os.path.islink(path) and os.path.realpath(path).startswith(os.path.join(source, "lib") + os.sep):
                os.symlink(os.readlink(path), target)
            elif name.endswith((".lib", ".lib.gz")) and not os.path.islink(path):
                libraries.append((path, target))
            else:
                os.symlink(path, target)
    if not libraries:
        fail(f"no Liberty files under {source}/lib")

    with ProcessPoolExecutor(args.jobs) as pool:
        surveys = list(pool.map(survey, [path for path, _ in libraries]))
        jobs = []
        every_withdrawn = set()
        for (path, target), cells in zip(libraries, surveys):
            if not cells:
                fail(f"{path}: no cells read")
            names = [name for name, gone in cells if gone]
            every_withdrawn.update(names)
            if names:
                jobs.append((path, target, os.path.join(views, os.path.basename(path)), names))
            else:
                os.symlink(path, target)
        list(pool.map(rewrite, jobs))

    # Cell LEFs
    # A LEF with a withdrawn MACRO is written anew without it, and every other
    # file of lef/ is linked to the installed one.
    rewritten = {}
    for name in cell_lefs(source):
        kept, found = without_macros(read_text(os.path.join(source, "lef", name)), every_withdrawn)
        if found:
            rewritten[name] = (kept, found)
    lef_found = set().union(*(found for _, found in rewritten.values()))
    if lef_found != every_withdrawn:
        fail(f"no MACRO in the cell LEFs for {', '.join(sorted(every_withdrawn - lef_found))}")
    os.makedirs(os.path.join(work, "lef"))
    for name in sorted(os.listdir(os.path.join(source, "lef"))):
        target = os.path.join(work, "lef", name)
        if name in rewritten:
            write_text(target, rewritten[name][0])
        else:
            os.symlink(os.path.join(source, "lef", name), target)

    # Wire capacitance
    write_text(os.path.join(work, "setRC.tcl"), scale_set_rc(read_text(os.path.join(source, "setRC.tcl"))))
    write_text(os.path.join(work, "rcx_patterns.rules"), scale_rules(read_text(os.path.join(source, "rcx_patterns.rules"))))
    write_text(list_final + ".new", "".join(f"{name}\n" for name in sorted(every_withdrawn)))

    # Each part is swapped in whole, since a layout run may be reading the
    # kit while it is rebuilt.
    put_in_place(work, final)
    put_in_place(views, views_final)
    put_in_place(list_final + ".new", list_final)
    print(f"kit_update: {len(every_withdrawn)} cells withdrawn from {len(jobs)} of {len(libraries)} Liberty files "
          f"and {len(rewritten)} cell LEFs ({', '.join(sorted(rewritten))}), platform in {final}")


if __name__ == "__main__":
    main()
