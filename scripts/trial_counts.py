#!/usr/bin/env python3
# ============================================================================
# trial_counts.py   Cell counts of a trial synthesis by part
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


class CountError(Exception):
    pass


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATEMENT_SKIP = ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri")


def read(path):
    if not path.is_file():
        raise CountError(f"missing report {path}")
    return path.read_text()


def plain(name):
    return name[1:] if name.startswith("\\") else name


def part_name(module):
    # variants of one module: m__hash, m$1, m$v1
    return re.sub(r"(__[0-9a-f]{6,}|\$v?\d+)+$", "", module)


# ============================================================================
# Reports
# ============================================================================

def results_cells(folder):
    text = read(folder / "results.txt")
    match = re.search(r"^cells (\d+)$", text, re.M)
    registers = re.search(r"^registers (\d+)$", text, re.M)
    if not match or not registers:
        raise CountError(f"no cells or registers line in {folder / 'results.txt'}")
    return int(match.group(1)), int(registers.group(1))


def usage_cells(folder):
    text = read(folder / "cell_usage.txt")
    counts = {}
    kinds = {}
    for block in re.split(r"^=== ", text, flags=re.M)[1:]:
        name = plain(block.split(" ===", 1)[0].strip())
        match = re.search(r"^\s+(\d+)\s+[\d.]+ cells$", block, re.M)
        if not match:
            raise CountError(f"no cell total for module {name} in {folder / 'cell_usage.txt'}")
        counts[name] = int(match.group(1))
        kinds[name] = {kind: int(count) for count, kind in re.findall(r"^\s+(\d+)\s+[\d.]+\s+(\S+)$", block, re.M)}
    if not counts:
        raise CountError(f"no module in {folder / 'cell_usage.txt'}")
    return counts, kinds


# ============================================================================
# Netlist hierarchy
# ============================================================================

def netlist_modules(folder):
    text = read(folder / "synth.v")
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, re.S):
        name = plain(match.group(1))
        body = match.group(2).split(";", 1)[1] if ";" in match.group(2) else ""
        instances = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.split(None, 1)[0] in STATEMENT_SKIP:
                continue
            head = re.match(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\(", statement)
            if not head:
                raise CountError(f"statement not understood in module {name}: {statement[:60]}")
            instances.append((plain(head.group(1)), plain(head.group(2))))
        modules[name] = instances
    if not modules:
        raise CountError(f"no module in {folder / 'synth.v'}")
    return modules


def walk(modules, module, path, rows):
    own = 0
    total = 0
    children = []
    for kind, name in modules[module]:
        if kind in modules:
            children.append((kind, name))
        else:
            own += 1
    rows.append((path, module, own))
    total += own
    for kind, name in children:
        total += walk(modules, kind, f"{path}.{name}" if path else name, rows)
    return total


# ============================================================================
# Tables
# ============================================================================

def print_table(title, header, lines):
    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in lines:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description="Cell counts of a trial synthesis")
    parser.add_argument("top")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--parts", action="store_true", help="count each kept level")
    parser.add_argument("--limit", type=int, help="fail above this many standard cells")
    parser.add_argument("--macros", nargs="*", default=[], help="macro cell names, counted apart")
    arguments = parser.parse_args()

    try:
        cells, registers = results_cells(arguments.folder)
        usage, kinds = usage_cells(arguments.folder)

        if arguments.parts:
            modules = netlist_modules(arguments.folder)
            if arguments.top not in modules:
                raise CountError(f"module {arguments.top} not in the netlist")
            rows = []
            total = walk(modules, arguments.top, "", rows)
            for module, instances in modules.items():
                own = sum(1 for kind, name in instances if kind not in modules)
                if usage.get(module) != own:
                    raise CountError(f"module {module}: {own} cells in the netlist, {usage.get(module)} in the usage report")
            if total != cells:
                raise CountError(f"parts add up to {total} cells, the results give {cells}")
            macros = 0
            for module, instances in modules.items():
                uses = sum(1 for path, kind, own in rows if kind == module)
                macros += uses * sum(1 for kind, name in instances if kind in arguments.macros)

            instance_lines = [(path or "(top)", module, f"{own:,}") for path, module, own in rows]
            print_table(f"{arguments.top}: cells of each instance, without its kept levels",
                        ("Instance", "Module", "Cells"), instance_lines)
            print()

            parts = {}
            for path, module, own in rows:
                name = part_name(module) if path else f"{module} (own logic)"
                count, sum_cells = parts.get(name, (0, 0))
                parts[name] = (count + 1, sum_cells + own)
            part_lines = [(name, count, f"{sum_cells:,}", f"{100.0 * sum_cells / total:.1f}%")
                          for name, (count, sum_cells) in sorted(parts.items(), key=lambda item: -item[1][1])]
            print_table(f"{arguments.top}: cells by part", ("Part", "Instances", "Cells", "Share"), part_lines)
        else:
            if usage.get(arguments.top) != cells:
                raise CountError(f"usage report gives {usage.get(arguments.top)} cells for {arguments.top}, the results {cells}")
            macros = sum(count for kind, count in kinds[arguments.top].items() if kind in arguments.macros)
    except CountError as error:
        print(f"trial_counts: FAIL {error}")
        return 1

    standard = cells - macros
    print(f"trial_counts: {arguments.top} {standard:,} standard cells, {registers:,} of them registers, and {macros} macros")
    if arguments.limit is not None:
        if standard > arguments.limit:
            print(f"trial_counts: FAIL {arguments.top} has {standard:,} standard cells, over the limit of {arguments.limit:,}")
            return 1
        print(f"trial_counts: PASS {arguments.top} is within the limit of {arguments.limit:,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
