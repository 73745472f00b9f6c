"""NETS and SPECIALNETS entries of a DEF as written by the layout tools, one entry per net."""

import re

ENTRY = re.compile(r"^    - (\S+)")
WIRING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD|SHIELD)\b")


class DefError(Exception):
    pass


class Section:
    """Entries of one section, by name, in file order, with the lines around them."""

    def __init__(self, keyword, header, entries, start, end):
        self.keyword = keyword
        self.header = header
        self.entries = entries
        self.start = start
        self.end = end


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.readlines()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")


def section(lines, keyword, path):
    """The section's entries; start and end are the line numbers of its header and END line."""
    start = end = None
    for number, line in enumerate(lines):
        if start is None and line.startswith(keyword + " ") and line.rstrip().endswith(";"):
            start = number
        elif start is not None and line.rstrip() == "END " + keyword:
            end = number
            break
    if start is None or end is None:
        raise DefError(f"{path}: no {keyword} section")
    entries = {}
    name = None
    for number in range(start + 1, end):
        line = lines[number]
        found = ENTRY.match(line)
        if found:
            name = found.group(1)
            if name in entries:
                raise DefError(f"{path}: {keyword} entry {name} twice")
            entries[name] = [line]
        elif name is None:
            raise DefError(f"{path}, line {number + 1}: text before the first {keyword} entry")
        else:
            entries[name].append(line)
    declared = int(lines[start].split()[1])
    if declared != len(entries):
        raise DefError(f"{path}: {keyword} declares {declared} entries and holds {len(entries)}")
    return Section(keyword, lines[start], entries, start, end)


def split_entry(lines):
    """Connections and net attributes, and the wiring from its first + ROUTED (or FIXED, COVER)."""
    text = "".join(lines)
    found = WIRING.search(text)
    if not found:
        return text, ""
    return text[:found.start()], text[found.start():]


def via_layers(lines):
    """Metal layers of each via that the VIAS section defines."""
    layers = {}
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        found = ENTRY.match(line) if inside else None
        if found:
            names = re.findall(r"\b(M\d+)\b", line)
            layers[found.group(1)] = sorted(set(names), key=lambda name: int(name[1:]))
    return layers


def via_ends(via, layer, vias):
    found = re.match(r"^VIA(\d)(\d)", via)
    if found:
        return ["M" + found.group(1), "M" + found.group(2)]
    return vias.get(via, [layer])


def wiring_figures(wiring, vias, units):
    """Layers that the wiring uses and its length in um, along the centre lines of its segments."""
    layers = set()
    length = 0
    for statement in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD)\b", wiring):
        words = statement.replace(";", " ").replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        point = None
        kind = "point"
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                index = close + 1
                if kind == "rect":
                    layers.add(layer)
                elif kind == "virtual":
                    point = (int(values[0]), int(values[1]))
                else:
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    if point is not None:
                        length += abs(x - point[0]) + abs(y - point[1])
                        layers.add(layer)
                    point = (x, y)
                kind = "point"
                continue
            if word == "RECT":
                kind = "rect"
            elif word == "VIRTUAL":
                kind = "virtual"
            elif word in ("MASK", "TAPERRULE", "STYLE"):
                index += 1
            elif word != "TAPER" and re.match(r"^[A-Za-z_]", word):
                ends = via_ends(word, layer, vias)
                layers.update(ends)
                layer = ends[-1] if ends[0] == layer else ends[0]
            index += 1
    ordered = sorted(layers, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99)
    return ordered, length / units


def units(lines):
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            return int(line.split()[3])
    raise DefError("no UNITS DISTANCE MICRONS line")
