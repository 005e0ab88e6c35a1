# ==============================================================================
# def_nets.py
# Net statements of a DEF as OpenROAD writes it
# ==============================================================================

import re


class DefError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")


def section(lines, name, path):
    """(first, last) line numbers of a section's statements, between its head and END line."""
    head = re.compile(rf"^{name} (\d+) ;$")
    for number, line in enumerate(lines):
        match = head.match(line)
        if match:
            for end in range(number + 1, len(lines)):
                if lines[end] == f"END {name}":
                    return number + 1, end, int(match[1])
            raise DefError(f"{path}: {name} has no END line")
    raise DefError(f"{path}: no {name} section")


def statements(lines, name, path):
    """{net: its statement's lines}, in the file's order, checked against the section's count."""
    first, last, count = section(lines, name, path)
    found, current = {}, None
    for number in range(first, last):
        line = lines[number]
        if current is None:
            match = re.match(r"^    - (\S+)", line)
            if not match:
                raise DefError(f"{path}:{number + 1}: unparsed line in {name}: {line[:80]}")
            current = match[1]
            if current in found:
                raise DefError(f"{path}:{number + 1}: {current} appears twice in {name}")
            found[current] = []
        found[current].append(line)
        if line.endswith(";"):
            current = None
    if current is not None:
        raise DefError(f"{path}: the statement of {current} in {name} has no end")
    if len(found) != count:
        raise DefError(f"{path}: {name} holds {len(found)} statements, its head says {count}")
    return found


def read_names(path):
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    if not names:
        raise DefError(f"{path} names no net")
    return names
