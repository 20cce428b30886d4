#!/usr/bin/env python3
"""Wall times of the tool runs inside one sign-off run.

    tool_times.py PROCS_CSV SIGNOFF_OUT [--top N] [--csv OUT_CSV]

PROCS_CSV is written by proc_sample.py around the sign-off command, and
SIGNOFF_OUT is that run's output folder, whose NAME.log.cmd files hold the
command line of every tool run. Each sampled process is matched to the
command file with the same arguments; compiler and wrapper processes
count towards the nearest matched ancestor. The script prints every tool
run with its wall time, CPU time, peak memory (largest single process) and
the number of other tool runs that overlapped it, and the peak number of
tool runs side by side. Command files that match no process are listed as
not sampled, since such a run ended within one interval. The script fails
on a command file it cannot parse and if no process matches at all.
"""

import argparse
import csv
import os
import shlex
import sys


def command_args(text):
    """Arguments of a command file's line, after 'cd DIR &&' and prlimit."""
    line = text.strip()
    if "&&" in line:
        line = line.split("&&", 1)[1]
    try:
        words = shlex.split(line)
    except ValueError:
        return None
    if words and words[0] == "prlimit":
        words = words[1:]
        while words and words[0].startswith("--"):
            words = words[1:]
    if not words:
        return None
    return os.path.basename(words[0]), " ".join(words[1:])


def load_commands(out):
    commands = []
    for root, _dirs, files in os.walk(out):
        for name in files:
            if not name.endswith(".log.cmd"):
                continue
            path = os.path.join(root, name)
            with open(path) as f:
                parsed = command_args(f.read())
            if parsed is None:
                raise SystemExit(f"tool_times: cannot parse {path}")
            item = os.path.relpath(path, out)[:-len(".log.cmd")]
            commands.append((item, parsed[0], parsed[1]))
    return commands


def load_procs(path):
    procs = {}
    with open(path, newline="") as f:
        for row in csv.DictReader(f):
            pid = int(row["pid"])
            procs[pid] = {
                "ppid": int(row["ppid"]),
                "start": float(row["start_s"]),
                "end": float(row["end_s"]),
                "rss": float(row["peak_rss_mb"]),
                "cpu": float(row["cpu_s"]),
                "cmd": row["command"],
            }
    return procs


def match(procs, commands):
    """pid -> item for processes whose arguments equal a command file's."""
    by_args = {}
    for item, program, args in commands:
        by_args.setdefault(args, []).append((item, program))
    matched = {}
    for pid, proc in sorted(procs.items(), key=lambda kv: kv[1]["start"]):
        words = proc["cmd"].split(" ", 1)
        program = os.path.basename(words[0])
        args = words[1] if len(words) > 1 else ""
        candidates = by_args.get(args, [])
        if not candidates and len(proc["cmd"]) >= 600:
            # The sampler keeps 600 characters of a command line.
            candidates = [c for a, cs in by_args.items() if a.startswith(args)
                          for c in cs]
        for item, name in candidates:
            if program.startswith(name) or name.startswith(program.split(".")[0]):
                if item not in matched.values():
                    matched[pid] = item
                    break
    return matched


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("procs")
    ap.add_argument("out")
    ap.add_argument("--top", type=int, default=40)
    ap.add_argument("--csv")
    args = ap.parse_args()

    procs = load_procs(args.procs)
    commands = load_commands(args.out)
    if not commands:
        raise SystemExit(f"tool_times: no command files under {args.out}")
    matched = match(procs, commands)
    if not matched:
        raise SystemExit("tool_times: no process matches a command file")

    runs = {}
    for pid, item in matched.items():
        runs[item] = {"start": procs[pid]["start"], "end": procs[pid]["end"],
                      "cpu": 0.0, "rss": 0.0}
    for pid, proc in procs.items():
        owner, seen = pid, set()
        while owner in procs and owner not in matched and owner not in seen:
            seen.add(owner)
            owner = procs[owner]["ppid"]
        if owner in matched:
            run = runs[matched[owner]]
            run["cpu"] += proc["cpu"]
            run["rss"] = max(run["rss"], proc["rss"])
            run["end"] = max(run["end"], proc["end"])

    missing = sorted({item for item, _p, _a in commands} - set(runs))
    for item in runs.values():
        item["wall"] = item["end"] - item["start"]
    for name, run in runs.items():
        run["beside"] = sum(1 for other, o in runs.items() if other != name
                            and o["start"] < run["end"] and o["end"] > run["start"])
    events = sorted([(r["start"], 1) for r in runs.values()] +
                    [(r["end"], -1) for r in runs.values()])
    level = peak = 0
    for _t, step in events:
        level += step
        peak = max(peak, level)

    print(f"{'run':52s} {'start_s':>8s} {'wall_s':>8s} {'cpu_s':>8s} "
          f"{'rss_mb':>8s} {'beside':>6s}")
    ordered = sorted(runs.items(), key=lambda kv: -kv[1]["wall"])
    for name, run in ordered[:args.top]:
        print(f"{name:52s} {run['start']:8.0f} {run['wall']:8.0f} "
              f"{run['cpu']:8.0f} {run['rss']:8.0f} {run['beside']:6d}")
    print(f"tool runs: {len(runs)}, most side by side: {peak}")
    if args.csv:
        with open(args.csv, "w", newline="") as f:
            f.write(f"# Generated by scripts/tool_times.py from "
                    f"{os.path.basename(args.procs)} and the sign-off "
                    f"run's command files\n")
            w = csv.writer(f)
            w.writerow(["run", "start_s", "wall_s", "cpu_s", "peak_rss_mb",
                        "runs_beside"])
            for name, run in sorted(runs.items(), key=lambda kv: kv[1]["start"]):
                w.writerow([name, f"{run['start']:.0f}", f"{run['wall']:.0f}",
                            f"{run['cpu']:.0f}", f"{run['rss']:.0f}",
                            run["beside"]])
    if missing:
        print(f"not sampled: {len(missing)} command files match no process, "
              f"so those runs ended within one sampling interval: "
              f"{', '.join(missing[:8])}{' ...' if len(missing) > 8 else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
