#!/usr/bin/env python3
# ============================================================================
# macro_leads.py   Macro clock leads and hold cells at macro inputs
# ============================================================================

import argparse
import re
import statistics
import sys


def fail(text):
    print(f"macro_leads: FAIL {text}")
    sys.exit(1)


# Sinks of clk by name: (late arrival, kind)
def read_clock_report(path):
    sinks = {}
    ended = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if not words or words[0] != "sink":
            ended = ended or (words[:1] == ["end"])
            continue
        if len(words) != 6:
            fail(f"{path}: unparsed line: {line}")
        _, clock, kind, late, _, pin = words
        if clock != "clk":
            continue
        try:
            sinks[pin] = (float(late), kind)
        except ValueError:
            fail(f"{path}: {pin} has no clock arrival")
    if not ended:
        fail(f"{path} has no end line")
    return sinks


def read_hold_cells(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = None
    for line in lines:
        if line.endswith("hold cells at the inputs of each macro"):
            cells = {}
            continue
        if cells is not None:
            match = re.fullmatch(r"(\S+)\s+(\d+)", line.strip())
            if not match:
                break
            cells[match.group(1)] = int(match.group(2))
    if cells is None:
        fail(f"{path} has no section of hold cells at the macro inputs")
    return cells


# ============================================================================
# Leads
# ============================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--ss", required=True, help="clock report of the slow corner")
parser.add_argument("--ff", required=True, help="clock report of the fast corner")
parser.add_argument("--causes", required=True, help="buffer cause report")
arguments = parser.parse_args()

corners = {"ss": read_clock_report(arguments.ss), "ff": read_clock_report(arguments.ff)}
hold_cells = read_hold_cells(arguments.causes)

# A macro's input registers are its wrapper's registers named *_q; the
# read data registers capture its output and are left out.
macros = sorted({pin.split("/")[0] for pin, (_, kind) in corners["ss"].items() if kind == "macro"})
if len(macros) != 10:
    fail(f"expected ten macros in {arguments.ss}, found {len(macros)}")
unknown = set(hold_cells) - set(macros)
if unknown:
    fail(f"hold cells listed for unknown macros: {', '.join(sorted(unknown))}")

print(f"{'macro':28s} {'corner':6s} {'clock_ps':>9s} {'regs':>5s} {'lead_mean':>10s} {'lead_min':>9s} {'hold_cells':>10s}")
for macro in macros:
    prefix = macro.rsplit(".", 1)[0] + "."
    for corner, sinks in corners.items():
        clocks = [late for pin, (late, kind) in sinks.items() if kind == "macro" and pin.startswith(macro + "/")]
        if not clocks:
            fail(f"{corner}: no clock arrival at {macro}")
        registers = [late for pin, (late, kind) in sinks.items()
                     if kind == "register" and pin.startswith(prefix)
                     and re.search(r"_q(\[\d+\])*\$", pin.split("/")[0][len(prefix):])]
        if not registers:
            fail(f"{corner}: no input registers of {macro}")
        clock = max(clocks)
        print(f"{macro:28s} {corner:6s} {clock:9.1f} {len(registers):5d} "
              f"{statistics.mean(registers) - clock:10.1f} {min(registers) - clock:9.1f} "
              f"{hold_cells.get(macro, 0):10d}")
