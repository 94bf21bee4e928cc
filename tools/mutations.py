# Planted-bug operators and table
import csv
import re
from pathlib import Path

FIELDS = ["id", "file", "line", "occurrence", "operator", "check", "status"]


def _swap_equality(text):
    if "==" in text:
        return text.replace("==", "!=", 1)
    if "!=" in text:
        return text.replace("!=", "==", 1)
    return None


def _increment_literal(text):
    match = re.search(r"(?<![\w'.])(\d+)(?![\w.'])", text)
    if not match:
        return None
    value = int(match.group(1)) + 1
    return text[:match.start(1)] + str(value) + text[match.end(1):]


def _swap_and_or(text):
    match = re.search(r"(?<![&|])([&|])(?![&|=])", text.split("//")[0])
    if not match:
        return None
    other = "|" if match.group(1) == "&" else "&"
    return text[:match.start(1)] + other + text[match.end(1):]


def _invert_assignment(text):
    match = re.match(r"^(.*?<=\s*)(.+?);(.*)$", text)
    if not match or re.search(r"\bfor\b", match.group(1)):
        return None
    return "%s~(%s);%s" % match.groups()


def _halve_frequency(text):
    match = re.search(r"FREQUENCY\s+(PORT|NET)\s+\"?[\w\[\]\.]+\"?\s+([\d.]+)", text)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return text[:match.start(2)] + ("%g" % value) + text[match.end(2):]


def _cmos_io_type(text):
    if "IO_TYPE=LVDS" not in text:
        return None
    return text.replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25", 1)


OPERATORS = {
    "swap_equality": _swap_equality,
    "increment_literal": _increment_literal,
    "swap_and_or": _swap_and_or,
    "invert_assignment": _invert_assignment,
    "halve_frequency": _halve_frequency,
    "cmos_io_type": _cmos_io_type,
}

CONSTRAINT_OPERATORS = {"halve_frequency", "cmos_io_type"}


def applicable(name, text, path):
    if (name in CONSTRAINT_OPERATORS) != str(path).endswith(".lpf"):
        return False
    return OPERATORS[name](text) is not None


def mutate(source, line, occurrence, operator):
    lines = source.splitlines(keepends=True)
    count = -1
    for index, text in enumerate(lines):
        if text.strip() != line:
            continue
        count += 1
        if count != occurrence:
            continue
        changed = OPERATORS[operator](text.rstrip("\n"))
        if changed is None or changed == text.rstrip("\n"):
            raise ValueError("operator %s does not apply to: %s" % (operator, line))
        lines[index] = changed + "\n"
        return "".join(lines)
    raise ValueError("line not found: %s (occurrence %d)" % (line, occurrence))


def read_table(path):
    if not Path(path).exists():
        return []
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_rows(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow(row)
