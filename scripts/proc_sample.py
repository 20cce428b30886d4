#!/usr/bin/env python3
"""Run a command and sample its process tree, to measure tool run times.

    proc_sample.py --out runs.csv [--interval 5] -- COMMAND [ARGS...]

Every INTERVAL seconds the script reads /proc for every process that
descends from COMMAND, and the machine's memory in use (MemTotal minus
MemAvailable). When COMMAND ends it writes OUT, one row per process:

    pid, ppid, start_s, end_s, wall_s, peak_rss_mb, cpu_s, command

start_s is the process's own start time from /proc (exact); end_s is the
last sample that saw it, so a wall time is short by at most one interval.
Times count from COMMAND's start. OUT.mem.csv holds the memory samples
(t_s, used_mb) and OUT.summary one line with the command's wall time, its
exit status and the peak memory in use. The script exits with COMMAND's
status. It reads processes only; it never signals or slows them.
"""

import argparse
import csv
import os
import subprocess
import sys
import time

CLK_TCK = os.sysconf("SC_CLK_TCK")
PAGE_KB = os.sysconf("SC_PAGE_SIZE") // 1024


def boot_time():
    with open("/proc/stat") as f:
        for line in f:
            if line.startswith("btime "):
                return int(line.split()[1])
    raise RuntimeError("/proc/stat has no btime line")


def mem_used_mb():
    vals = {}
    with open("/proc/meminfo") as f:
        for line in f:
            key, rest = line.split(":", 1)
            vals[key] = int(rest.split()[0])
    if "MemTotal" not in vals or "MemAvailable" not in vals:
        raise RuntimeError("/proc/meminfo lacks MemTotal or MemAvailable")
    return (vals["MemTotal"] - vals["MemAvailable"]) / 1024.0


def read_procs():
    """pid -> (ppid, start_epoch, rss_mb, cpu_s, cmdline) for every process."""
    btime = boot_time()
    procs = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        pid = int(name)
        try:
            with open(f"/proc/{pid}/stat") as f:
                stat = f.read()
            with open(f"/proc/{pid}/cmdline", "rb") as f:
                cmd = f.read().replace(b"\0", b" ").decode(errors="replace").strip()
        except (FileNotFoundError, ProcessLookupError, PermissionError):
            continue
        # The command name in brackets may hold spaces: split after it.
        fields = stat[stat.rindex(")") + 2:].split()
        ppid = int(fields[1])
        utime, stime = int(fields[11]), int(fields[12])
        start = btime + int(fields[19]) / CLK_TCK
        rss_mb = int(fields[21]) * PAGE_KB / 1024.0
        if not cmd:
            cmd = "[" + stat[stat.index("(") + 1:stat.rindex(")")] + "]"
        procs[pid] = (ppid, start, rss_mb, (utime + stime) / CLK_TCK, cmd)
    return procs


def descendants(procs, root):
    children = {}
    for pid, info in procs.items():
        children.setdefault(info[0], []).append(pid)
    out, todo = set(), [root]
    while todo:
        pid = todo.pop()
        if pid in out:
            continue
        out.add(pid)
        todo.extend(children.get(pid, []))
    return out


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--out", required=True)
    ap.add_argument("--interval", type=float, default=5.0)
    ap.add_argument("command", nargs=argparse.REMAINDER)
    args = ap.parse_args()
    cmd = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not cmd:
        ap.error("no command given after --")

    t0 = time.time()
    child = subprocess.Popen(cmd)
    seen = {}          # (pid, start) -> row
    mem = []
    peak_mem = 0.0
    while True:
        status = child.poll()
        now = time.time()
        procs = read_procs()
        used = mem_used_mb()
        mem.append((now - t0, used))
        peak_mem = max(peak_mem, used)
        for pid in descendants(procs, child.pid):
            if pid not in procs:
                continue
            ppid, start, rss, cpu, line = procs[pid]
            key = (pid, round(start, 2))
            row = seen.get(key)
            if row is None:
                row = seen[key] = {"pid": pid, "ppid": ppid, "start": start,
                                   "end": now, "rss": rss, "cpu": cpu,
                                   "cmd": line}
            row["end"] = now
            row["rss"] = max(row["rss"], rss)
            row["cpu"] = max(row["cpu"], cpu)
            # Keep the last command line, after any exec, but not the
            # bracketed name that an exiting process shows.
            if not line.startswith("["):
                row["cmd"] = line
        if status is not None:
            break
        time.sleep(args.interval)
    wall = time.time() - t0

    with open(args.out, "w", newline="") as f:
        w = csv.writer(f)
        w.writerow(["pid", "ppid", "start_s", "end_s", "wall_s",
                    "peak_rss_mb", "cpu_s", "command"])
        for row in sorted(seen.values(), key=lambda r: r["start"]):
            w.writerow([row["pid"], row["ppid"],
                        f"{row['start'] - t0:.1f}", f"{row['end'] - t0:.1f}",
                        f"{row['end'] - row['start']:.1f}",
                        f"{row['rss']:.0f}", f"{row['cpu']:.1f}",
                        row["cmd"][:600]])
    with open(args.out + ".mem.csv", "w", newline="") as f:
        w = csv.writer(f)
        w.writerow(["t_s", "used_mb"])
        for t, used in mem:
            w.writerow([f"{t:.1f}", f"{used:.0f}"])
    with open(args.out + ".summary", "w") as f:
        f.write(f"wall_s {wall:.0f} exit {status} peak_mem_used_mb "
                f"{peak_mem:.0f} processes {len(seen)} interval_s "
                f"{args.interval}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
