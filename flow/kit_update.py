#!/usr/bin/env python3
"""Kit update of the ECO, derived from the installed ASAP7 kit.

The update bans the xp33 drive of every cell that also comes in a larger
drive, in each Vt flavor, and raises the wire capacitance of M1 to M4 by 10%.
It writes the cell LEFs and Liberty files without the banned cells, the
extraction rules and layer values with the new capacitance, and the list of
banned cells with the drive that replaces each.
"""

import argparse
import glob
import gzip
import os
import re
import sys

CAP_SCALE = 1.10
CAP_LAYERS = {1, 2, 3, 4}
BANNED_DRIVE = "xp33"
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^(\w+?)(xp\d+|x\d+(?:p\d+)?)_ASAP7_75t_(L|R|SL)$")


def fail(message):
    sys.exit("kit_update: " + message)


def drive_value(drive):
    """xp33 is 0.33, x1p5 is 1.5, x2 is 2."""
    if drive.startswith("xp"):
        return float("0." + drive[2:])
    return float(drive[1:].replace("p", "."))


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def lef_macros(text):
    """Macro names in a cell LEF, with the names of their pins."""
    macros = {}
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M):
        macros[name] = sorted(re.findall(r"^\s*PIN (\S+)", body, re.M))
    return macros


def banned_cells(kit):
    """Banned cell of each flavor, with the next larger drive of its function."""
    banned = {}
    for suffix in FLAVORS:
        path = f"{kit}/lef/asap7sc7p5t_28_{suffix}_1x_220121a.lef"
        if not os.path.isfile(path):
            fail(f"missing file {path}")
        macros = lef_macros(read_text(path))
        if not macros:
            fail(f"no macros read from {path}")

        drives = {}
        for name in macros:
            found = CELL_NAME.match(name)
            if found and found.group(3) == suffix:
                drives.setdefault(found.group(1), []).append((drive_value(found.group(2)), name))

        for base, sizes in drives.items():
            small = f"{base}{BANNED_DRIVE}_ASAP7_75t_{suffix}"
            larger = sorted(size for size in sizes if size[0] > drive_value(BANNED_DRIVE))
            if small not in macros or not larger:
                continue
            replacement = larger[0][1]
            if macros[replacement] != macros[small]:
                fail(f"{small} and {replacement} have different pins")
            banned[small] = replacement
    if not banned:
        fail("no banned cell found")
    return banned


def split_lef_macros(text, names):
    """A cell LEF without the named macros, and those macros alone."""
    taken = []

    def keep(found):
        if found.group(1) in names:
            taken.append(found.group(0))
            return ""
        return found.group(0)
    result = re.sub(r"^MACRO (\S+)\n.*?^END \1[ \t]*\n\n?", keep, text, flags=re.S | re.M)
    left = set(lef_macros(result)) & names
    if left:
        fail(f"could not remove {sorted(left)[:3]} from a LEF")
    return result, taken


def without_liberty_cells(text, names):
    """Liberty text without the cell groups of the given names, and those
    groups alone."""
    pieces = []
    taken = []
    position = 0
    removed = set()
    for found in re.finditer(r"^[ \t]*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        if found.group(1) not in names or found.start() < position:
            continue
        depth = 0
        index = found.end() - 1
        while True:
            if index >= len(text):
                fail(f"unbalanced braces in the group of {found.group(1)}")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        end = text.find("\n", index)
        end = len(text) if end < 0 else end + 1
        pieces.append(text[position:found.start()])
        taken.append(text[found.start():end])
        position = end
        removed.add(found.group(1))
    pieces.append(text[position:])
    return "".join(pieces), removed, taken


def scaled_rules(text):
    """Extraction rules with the coupling and fringe capacitance of M1 to M4 scaled."""
    lines = []
    scaled = 0
    layer = None
    resistance_only = False
    for line in text.splitlines(keepends=True):
        header = re.match(r"^Metal (\d+) (\w+)", line)
        if header:
            layer = int(header.group(1))
            resistance_only = header.group(2) == "RESOVER"
        fields = line.split()
        if (layer in CAP_LAYERS and not resistance_only and len(fields) == 4
                and all(re.match(r"^-?[0-9.]+(e-?\d+)?$", field) for field in fields)):
            fields[1] = f"{float(fields[1]) * CAP_SCALE:g}"
            fields[2] = f"{float(fields[2]) * CAP_SCALE:g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        lines.append(line)
    if scaled == 0:
        fail("no capacitance line of M1 to M4 found in the extraction rules")
    return "".join(lines), scaled


def scaled_layer_values(text):
    lines = []
    scaled = 0
    for line in text.splitlines(keepends=True):
        found = re.match(r"^(set_layer_rc -layer M(\d+) .*-capacitance )(\S+)(.*)$", line, re.S)
        if found and int(found.group(2)) in CAP_LAYERS:
            line = f"{found.group(1)}{float(found.group(3)) * CAP_SCALE:.6E}{found.group(4)}"
            scaled += 1
        lines.append(line)
    if scaled != len(CAP_LAYERS):
        fail(f"found {scaled} of the {len(CAP_LAYERS)} layer values of M1 to M4")
    return "".join(lines)


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, help="the installed kit's platform folder")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    kit = arguments.kit.rstrip("/")
    out = arguments.out

    banned = banned_cells(kit)
    names = set(banned)
    write(f"{out}/banned_cells.txt",
          "".join(f"{cell} {replacement}\n" for cell, replacement in sorted(banned.items())))

    # Cell LEFs, and the banned cells alone, with which a database of the
    # kit as it was can still be read
    banned_macros = []
    header = ""
    for suffix in FLAVORS:
        name = f"asap7sc7p5t_28_{suffix}_1x_220121a.lef"
        text = read_text(f"{kit}/lef/{name}")
        updated, taken = split_lef_macros(text, names)
        write(f"{out}/lef/{name}", updated)
        banned_macros += taken
        header = header or text[:text.index("MACRO ")]
    if len(banned_macros) != len(banned):
        fail(f"found {len(banned_macros)} of the {len(banned)} banned cells in the LEFs")
    write(f"{out}/banned/banned_cells.lef", header + "".join(banned_macros) + "END LIBRARY\n")

    # Liberty of each flavor and corner
    removed = set()
    libraries = [path for flavor in FLAVORS.values()
                 for path in glob.glob(f"{kit}/lib/NLDM/asap7sc7p5t_*_{flavor}_*_nldm_*.lib*")]
    if not libraries:
        fail(f"no Liberty found under {kit}/lib/NLDM")
    for path in sorted(libraries):
        corner = re.search(r"_(SS|TT|FF)_nldm_", path).group(1)
        name = os.path.basename(path).removesuffix(".gz").removesuffix(".lib")
        text, cells, taken = without_liberty_cells(read_text(path), names)
        removed |= {(cell, corner) for cell in cells}
        write(f"{out}/lib/{name}.lib", text)

        # The banned cells alone, in a library of their own name, with which
        # the signed-off netlist can still be read
        if taken:
            first = re.search(r"^[ \t]*cell\s*\(", text, re.M)
            header = re.sub(r"library\s*\(\s*\"?(\w+)\"?\s*\)", r"library (\1_banned)", text[:first.start()], count=1)
            write(f"{out}/banned/{name}_banned.lib", header + "".join(taken) + "}\n")
    missing = {(cell, corner) for cell in banned for corner in ("SS", "TT", "FF")} - removed
    if missing:
        fail(f"{len(missing)} banned cells found in no Liberty of their corner, such as {sorted(missing)[0]}")

    # Wire capacitance
    rules, lines = scaled_rules(read_text(f"{kit}/rcx_patterns.rules"))
    write(f"{out}/rcx_patterns.rules", rules)
    write(f"{out}/setRC.tcl", scaled_layer_values(read_text(f"{kit}/setRC.tcl")))

    print(f"kit update: {len(banned)} banned cells, removed at {len(removed)} cell corners in "
          f"{len(libraries)} files, {lines} rule lines of M1 to M4 scaled by {CAP_SCALE}")


if __name__ == "__main__":
    main()
