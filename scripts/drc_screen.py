# ============================================================================
# drc_screen.py   DRC draws chosen by the windows they add
# ============================================================================

import argparse
import glob
import importlib.util
import os
import shutil
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

# The window rules of the coverage script, loaded without running its main
# part, which parses the command line.
source = open(os.path.join(HERE, "drc_windows.py")).read()
source = source[:source.index("parser = argparse.ArgumentParser()")]
windows_module = type(sys)("drc_windows")
exec(compile(source, "drc_windows.py", "exec"), windows_module.__dict__)


def fail(message):
    print(f"drc_screen: FAIL {message}", flush=True)
    sys.exit(1)


def windows_of(folder, die):
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    return {windows_module.window_index(path, die) for path in paths}, len(paths)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--config", default="signoff/argon_tq.toml")
parser.add_argument("--out", required=True, help="folder for the draws, one seedN each")
parser.add_argument("--seeds", required=True, help="first:last, tried in order")
parser.add_argument("--min-new", type=int, required=True)
parser.add_argument("--target", type=float, default=90.0)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--parallel", type=int, default=3)
parser.add_argument("--clip-limit", type=int, default=900, help="seconds to wait for the clip")
parser.add_argument("counted", nargs="+", help="draw folders already counted")
arguments = parser.parse_args()

if not os.path.isfile(arguments.gds):
    fail(f"no GDS {arguments.gds}")
die = windows_module.die_size(arguments.gds)
total = windows_module.COLUMNS * windows_module.ROWS

# Windows of the counted draws
judged = set()
for folder in arguments.counted:
    status, markers, paths = windows_module.read_draw(folder)
    judged |= {windows_module.window_index(path, die) for path in paths}
print(f"drc_screen: {len(judged)} of {total} windows judged by {len(arguments.counted)} counted draws",
      flush=True)

first, last = (int(value) for value in arguments.seeds.split(":"))
seeds = list(range(first, last + 1))
running = {}
kept = []


def start(seed):
    folder = os.path.join(arguments.out, f"seed{seed}")
    if os.path.exists(folder):
        fail(f"{folder} exists")
    log = open(folder + ".log", "w")
    process = subprocess.Popen(
        ["signoff", "run", arguments.config, "--only", "drc", "--seed", str(seed),
         "-j", str(arguments.jobs), "--out", folder],
        stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    running[seed] = (process, folder, time.time(), False)


def stop(seed):
    process, folder, _, _ = running.pop(seed)
    os.killpg(process.pid, signal.SIGTERM)
    process.wait()
    shutil.rmtree(folder, ignore_errors=True)
    os.remove(folder + ".log")


# A draw has clipped all its windows once the deck has started on one of
# them. It runs on if it adds at least --min-new windows to those judged and
# kept so far, and is stopped otherwise.
os.makedirs(arguments.out, exist_ok=True)
while seeds or running:
    if 100.0 * len(judged) / total >= arguments.target:
        seeds = []
    while seeds and len(running) < arguments.parallel:
        start(seeds.pop(0))
    time.sleep(10)
    for seed in list(running):
        process, folder, started, decided = running[seed]
        if decided:
            if process.poll() is not None:
                running.pop(seed)
                print(f"seed {seed}: finished, exit {process.returncode}", flush=True)
                if process.returncode != 0:
                    fail(f"seed {seed} ended with exit {process.returncode}")
            continue
        if process.poll() is not None:
            fail(f"seed {seed} ended before its deck started, exit {process.returncode}")
        if not glob.glob(os.path.join(folder, "drc", "window*.log")):
            if time.time() - started > arguments.clip_limit:
                fail(f"seed {seed} clipped no window within {arguments.clip_limit} s")
            continue
        indices, count = windows_of(folder, die)
        if count == 0 or len(indices) != count:
            fail(f"seed {seed}: {count} window files map to {len(indices)} windows")
        new = indices - judged
        if len(new) >= arguments.min_new:
            judged |= indices
            kept.append(seed)
            running[seed] = (process, folder, started, True)
            print(f"seed {seed}: {len(new)} new windows, kept, {len(judged)} of {total}", flush=True)
        else:
            stop(seed)
            print(f"seed {seed}: {len(new)} new windows, stopped", flush=True)

print(f"drc_screen: kept seeds {' '.join(str(seed) for seed in kept)}; "
      f"{len(judged)} of {total} windows ({100.0 * len(judged) / total:.1f}%) once they pass", flush=True)
