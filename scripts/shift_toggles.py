#!/usr/bin/env python3
"""Share of the scan flops that toggle on each shift cycle of the shift-mode power run's window."""

import argparse
import concurrent.futures
import re
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path


class Failure(Exception):
    pass


def read_activity(path):
    if not path.is_file():
        raise Failure(f"no activity file {path}")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            pin = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[pin] = float(match.group(2))
            except ValueError:
                raise Failure(f"unreadable rate in {path}: {line}")
    if not activity:
        raise Failure(f"{path} holds no pin activity")
    return activity


def read_chains(path):
    if not path.is_file():
        raise Failure(f"no chain file {path}")
    flops = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 3:
            raise Failure(f"unreadable line in {path}: {line}")
        flops[words[2]] = words[0]
    if not flops:
        raise Failure(f"{path} lists no scan flop")
    return flops


def read_figures(path):
    if not path.is_file():
        raise Failure(f"no simulation log {path}")
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            try:
                figures[words[1]] = float(words[2])
            except ValueError:
                raise Failure(f"unreadable figure in {path}: {line}")
    return figures


# Output net of each scan flop, and the order of the nets in the counts that the simulation writes
def read_netlist(path, flops):
    if not path.is_file():
        raise Failure(f"no simulated netlist {path}")
    outputs = {}
    order = []
    for line in path.read_text().splitlines():
        instance = line.rpartition("// ")[2].strip()
        if instance in flops:
            nets = re.findall(r"assign (\S+) = _s\w+;", line)
            if len(nets) != 1:
                raise Failure(f"scan flop {instance} has {len(nets)} outputs in {path}")
            outputs[instance] = nets[0]
        sample = re.match(r"\s*always_comb so_sample\((\d+), 64'\(\{(.*)\}\)\);", line)
        if sample:
            if int(sample.group(1)) != len(order) // 64:
                raise Failure(f"samples out of order in {path}")
            order += [net.strip() for net in reversed(sample.group(2).split(","))]
    missing = sorted(set(flops) - set(outputs))
    if missing:
        raise Failure(f"{len(missing)} scan flops not found in {path}, such as {missing[0]}")
    if not order:
        raise Failure(f"{path} samples no net")
    return outputs, order


# The command names the program by the folder that it was built in. It is pointed at the program
# beside the command, so that a moved or copied folder never runs another run's build.
def read_command(path):
    if not path.is_file():
        raise Failure(f"no command file {path}")
    text = path.read_text().strip()
    folder, separator, command = text.partition(" && ")
    words = shlex.split(command)
    programs = [index for index, word in enumerate(words) if Path(word).parent.name == "obj"]
    if not separator or not folder.startswith("cd ") or len(programs) != 1 or \
            not any(word.startswith("+so_counts=") for word in words):
        raise Failure(f"unexpected simulation command in {path}")
    program = path.parent / "obj" / Path(words[programs[0]]).name
    if not program.is_file():
        raise Failure(f"no simulation program {program}")
    words[programs[0]] = str(program.resolve())
    return shlex.split(folder)[1], [word for word in words if not word.startswith(("+so_counts=", "+so_from_ns=", "+so_to_ns="))]


# Toggles of the given rows of the counts, between two times of one run of the workload
def count_toggles(folder, command, rows, start, end, work):
    counts = Path(work) / f"counts_{start:.4f}.txt"
    run = subprocess.run([*command, f"+so_counts={counts}", f"+so_from_ns={start:.4f}", f"+so_to_ns={end:.4f}"],
                         cwd=folder, capture_output=True, text=True)
    lines = run.stdout.splitlines()
    if run.returncode != 0 or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines) \
            or not counts.is_file():
        raise Failure(f"the workload failed on the window {start:.1f} to {end:.1f} ns (exit {run.returncode})")
    table = counts.read_text().splitlines()[1:]
    counts.unlink()
    try:
        return sum(int(table[row].split()[0]) for row in rows)
    except (IndexError, ValueError):
        raise Failure(f"unreadable counts for the window {start:.1f} to {end:.1f} ns")


def measure(arguments):
    activity_dir = arguments.power / "activity"
    activity = read_activity(activity_dir / "activity.tcl")
    flops = read_chains(arguments.chains)
    figures = read_figures(activity_dir / "run.log")

    # window and shift clock
    for name in (arguments.start, arguments.end):
        if name not in figures:
            raise Failure(f"the workload prints no FIGURE {name}")
    start, end = figures[arguments.start], figures[arguments.end]
    period = arguments.period_ns
    cycles = round((end - start) / period)
    if cycles < 1 or abs((end - start) / period - cycles) > 0.01:
        raise Failure(f"the window {start:.1f} to {end:.1f} ns is not a whole number of {period:g} ns cycles")
    edges = activity.get(arguments.clock, 0.0) * (end - start) * 1e-9
    if abs(edges - 2 * cycles) > 0.5:
        raise Failure(f"{arguments.clock} makes {edges:.1f} transitions in the window, not {2 * cycles}, "
                      f"so it stops or changes its period inside the window")
    print(f"window {start:.1f} to {end:.1f} ns: {cycles} shift cycles of {period:.3f} ns ({1e3 / period:.1f} MHz)")
    print(f"scan flops: {len(flops)} on {len(set(flops.values()))} chains")

    # mean over the window, from the power run's activity
    missing = [flop for flop in flops if f"{flop}.Q" not in activity]
    if missing:
        raise Failure(f"{len(missing)} scan flops have no Q activity, such as {missing[0]}")
    total = sum(activity[f"{flop}.Q"] for flop in flops) * (end - start) * 1e-9
    mean = total / (len(flops) * cycles)
    print(f"toggle share over the window, from the activity: {100 * mean:.2f}%")
    if mean < arguments.min_mean:
        raise Failure(f"mean {100 * mean:.2f}% is below {100 * arguments.min_mean:.1f}%")

    # each cycle, from runs of the same simulation with a window of one cycle
    outputs, order = read_netlist(activity_dir / "flat.sv", flops)
    position = {net: row for row, net in enumerate(order)}
    unsampled = [net for net in outputs.values() if net not in position]
    if unsampled:
        raise Failure(f"{len(unsampled)} scan flop outputs are not sampled, such as {unsampled[0]}")
    rows = sorted(position[net] for net in outputs.values())
    folder, command = read_command(activity_dir / "run.log.cmd")
    windows = [(start + cycle * period, start + (cycle + 1) * period) for cycle in range(cycles)]
    with tempfile.TemporaryDirectory() as work, concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        toggles = list(pool.map(lambda window: count_toggles(folder, command, rows, *window, work), windows))
    shares = [count / len(flops) for count in toggles]
    lowest = min(range(cycles), key=shares.__getitem__)
    print(f"toggle share per shift cycle: mean {100 * sum(shares) / cycles:.2f}%, "
          f"minimum {100 * shares[lowest]:.2f}% (cycle {lowest} from {windows[lowest][0]:.1f} ns), "
          f"maximum {100 * max(shares):.2f}%")

    failed = []
    if shares[lowest] < arguments.min_cycle:
        failed.append(f"minimum {100 * shares[lowest]:.2f}% is below {100 * arguments.min_cycle:.1f}%")
    if abs(sum(toggles) - total) > max(2.0, 1e-4 * total):
        failed.append(f"the cycles add up to {sum(toggles)} toggles, the activity to {total:.0f}")
    if failed:
        raise Failure("; ".join(failed))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power", type=Path, help="output folder of the shift-mode power run")
    parser.add_argument("--chains", type=Path, required=True, help="scan chain file of the layout")
    parser.add_argument("--start", default="shift_start_ns", help="FIGURE that opens the window")
    parser.add_argument("--end", default="shift_end_ns", help="FIGURE that closes the window")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, default=20.0, help="shift clock period")
    parser.add_argument("--min-mean", type=float, default=0.49)
    parser.add_argument("--min-cycle", type=float, default=0.48)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    try:
        measure(arguments)
    except Failure as failure:
        print(f"FAIL shift toggles: {failure}")
        return 1
    print("PASS shift toggles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
