#!/usr/bin/env python3
"""Repair parts on one RTL"""

import argparse
import json
import re
import subprocess
import sys
import tarfile
import time
from concurrent.futures import ThreadPoolExecutor
from io import BytesIO
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases as g

OUT = ROOT / "build" / "repair_parts"
PERIOD_NS = 0.941


def idle_hold_part(script):
    # turn off the idle check that the ports run sets earlier
    script.idle_check(g.EAST_PORT, 0)
    script.idle_check(g.WEST_PORT, 0)
    g.idle_hold_cases(script, [8, 1], list(range(1, 25)))


# Each part as its run calls it: (name, run, free live order inherited from the run, call).
# head_counters_cases is split into its three parts, which the first run separates by core resets.
# The first run, and the replay run from replay_count_cases on, leave free_live_order set until
# live_bursts or live_turn clears it.
PARTS = [
    ("first_finals", "first", True, lambda s: g.first_finals_part(s, False)),
    ("first_finals_mixed", "first", True, lambda s: g.first_finals_part(s, True)),
    ("live_bursts", "first", True, g.live_bursts),
    ("counters_same_stamp", "first", False, g.counters_same_stamp),
    ("counters_final_in_flight", "first", False, g.counters_final_in_flight),
    ("counters_bad_repeat", "first", False, g.counters_bad_repeat),
    ("final_port", "head", False, g.final_port_cases),
    ("final_port_sweep", "head", False, g.final_port_sweep_cases),
    ("final_port_repeat", "head", False, g.final_port_repeat_cases),
    ("turn_drop", "replay", False, lambda s: g.turn_drop_cases(s, g.TURN_TRIES, 0xE0000)),
    ("replay_count_turn", "replay", False, lambda s: g.replay_count_cases(s, "turn", 0xF0000, 2)),
    ("replay_count_backlog", "replay", True, lambda s: g.replay_count_cases(s, "backlog", 0xF1000, 3)),
    ("replay_count_finals", "replay", True, lambda s: g.final_replay_count_cases(s, 0xF2000, 4)),
    ("live_turn", "replay", True, g.live_turn),
    ("cut_break", "replay", False, lambda s: g.cut_break_cases(s, g.CUT_WORDS, 0x90000)),
    ("live_backlog", "break", False, g.live_backlog),
    ("enable_toggle", "gated", False, lambda s: g.enable_toggle_cases(s, g.ENABLE_GAPS, 0xA0000)),
    ("align_hold", "gated", False, lambda s: g.align_hold_cases(s, [644, 646, 648], 0xB0000)),
    ("turn_rewrite", "gated", False, g.turn_rewrite_cases),
    ("head_rate", "gated", False, g.head_rate_cases),
    ("held_reverse", "gated", False, g.held_reverse_cases),
    ("held_plain", "gated", False, g.held_plain_cases),
    ("late_count", "races", False, lambda s: g.late_count_cases(s, 6, 0xD0000)),
    ("missing_count", "races", False, lambda s: g.late_count_cases(s, 6, 0xD8000, missing=True)),
    ("bad_end", "resets", False, lambda s: g.bad_end_cases(s, g.BAD_END_KINDS, g.BAD_END_LEADS, 0x80000)),
    ("idle_hold", "ports", False, idle_hold_part),
    ("reg_held", "ports", False, g.reg_held_cases),
    ("reg_reset", "ports", False, g.reg_reset_cases),
    ("backlog_late", "replay_pair", False,
     lambda s: g.backlog_late_cases(s, g.BACKLOG_LATE_TRIES, 0xC0000)),
    ("final_starved", "replay_pair", False, g.final_starved_cases),
]


def case_name(name, delay):
    return name if delay == 0 else f"{name}_d{delay}"


def write_cases(parts, delays, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for name, run, free_live_order, call in parts:
        for delay in delays:
            script = g.Script(case_name(name, delay), f"Part {name} of the {run} run, alone, {delay} cycles late")
            script.free_live_order = free_live_order

            # move the part against the ring clocks
            if delay:
                script.wait(delay)
            call(script)
            script.end()
            path, count = script.write(folder)
            print(f"repair_parts: wrote {path.name}, {count} records", flush=True)


def rtl_tree(ref):
    """Folder that holds rtl/ of `ref`, or the work tree for None."""
    if ref is None:
        return ROOT, "current"
    commit = subprocess.run(["git", "rev-parse", "--short", ref], cwd=ROOT, capture_output=True, text=True,
                            check=True).stdout.strip()
    tree = OUT / f"rtl_{commit}"
    if not (tree / "rtl").is_dir():
        archive = subprocess.run(["git", "archive", commit, "rtl"], cwd=ROOT, capture_output=True, check=True)
        tree.mkdir(parents=True, exist_ok=True)
        with tarfile.open(fileobj=BytesIO(archive.stdout)) as handle:
            handle.extractall(tree)
    return tree, commit


def build(tree, label, jobs):
    obj = OUT / f"obj_{label}"
    binary = obj / "bench"
    rtl = [str(tree / name) for name in json.loads((ROOT / "design.json").read_text())["files"]]
    sources = [str(tree / "rtl/models/fakeram_256x128.sv"), str(tree / "rtl/models/fakeram7_64x256.sv"),
               "tb/cell_models.sv"] + rtl + ["tb/bingol_urc_tb.sv"]
    if binary.exists() and all(Path(ROOT / name).stat().st_mtime < binary.stat().st_mtime for name in sources):
        print(f"repair_parts: testbench on RTL {label} is up to date", flush=True)
        return binary
    print(f"repair_parts: building the testbench on RTL {label}", flush=True)
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
               "--x-assign", "unique", "--Mdir", str(obj), "--cc", "--main", "--exe", "--build", "-j", str(jobs),
               "--top-module", "bingol_urc_tb", "-o", "bench", "-Itb", f"-I{tree / 'rtl'}"] + sources
    OUT.mkdir(parents=True, exist_ok=True)
    log = OUT / f"build_{label}.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        sys.exit(f"repair_parts: build on RTL {label} failed")
    return binary


def run_part(binary, folder, name, label):
    log = OUT / f"logs_{label}" / f"{name}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    begin = time.monotonic()
    with open(log, "w") as handle:
        subprocess.run([str(binary), "+verilator+seed+1", f"+test={name}", f"+period_ns={PERIOD_NS}"], cwd=folder,
                       stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - begin
    # drop the report that Verilator adds after $finish
    lines = [line for line in log.read_text(errors="replace").splitlines() if not line.startswith("- ")]
    failures = [line.strip() for line in lines if re.search(r"BENCH FAIL|%Error|Assertion failed", line)]
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and not failures
    first = "" if passed else (failures[0] if failures else (lines[-1].strip() if lines else "no output"))
    return name, passed, first, seconds


def main():
    parser = argparse.ArgumentParser(
        description="Build each repair part of the bench as a script of its own and run it on one RTL.",
        epilog="For an older RTL, name its commit: scripts/repair_parts.py --rtl 3cb6252 (the rtl/ folder of "
               "that commit with this testbench). Parts are expected to pass on the work tree and to fail "
               "on an RTL given by --rtl; --expect overrides that.")
    parser.add_argument("parts", nargs="*", help="part names (default: every part)")
    parser.add_argument("--rtl", help="git commit whose rtl/ is simulated (default: the work tree)")
    parser.add_argument("--expect", choices=("pass", "fail"), help="verdict that every part must give")
    parser.add_argument("--jobs", type=int, default=3, help="parallel runs and build jobs (default 3)")
    parser.add_argument("--delays", type=lambda text: [int(item) for item in text.split(",")], default=[0],
                        help="core cycles by which each part starts late, comma-separated (default 0)")
    parser.add_argument("--list", action="store_true", help="list the parts and their runs")
    args = parser.parse_args()

    if args.list:
        for name, run, *_ in PARTS:
            print(f"{name:26s} {run}")
        return 0
    unknown = set(args.parts) - {name for name, *_ in PARTS}
    if unknown:
        sys.exit(f"repair_parts: no part {', '.join(sorted(unknown))}")
    parts = [part for part in PARTS if not args.parts or part[0] in args.parts]
    expect = args.expect or ("fail" if args.rtl else "pass")

    # write the scripts and build the testbench
    folder = OUT / "cases"
    write_cases(parts, args.delays, folder / "tests" / "cases")
    tree, label = rtl_tree(args.rtl)
    binary = build(tree, label, args.jobs)

    # run every part at every delay
    tasks = [(name, delay) for name, *_ in parts for delay in args.delays]
    results = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_part, binary, folder, case_name(name, delay), label) for name, delay in tasks]
        for (name, delay), job in zip(tasks, jobs):
            _, passed, first, seconds = job.result()
            results[(name, delay)] = (passed, first)
            verdict = "passes" if passed else "FAILS"
            print(f"repair_parts: {case_name(name, delay)} {verdict} on {label} in {seconds:.1f} s", flush=True)
            if first:
                print(f"  {first}", flush=True)

    # summary against the expected verdict, with the first failure of the earliest delay
    print()
    print(f"{'part':26s} {'run':12s} {'fails on ' + label:20s} first failure")
    wrong = 0
    for name, run, *_ in parts:
        verdicts = [results[(name, delay)] for delay in args.delays]
        failed = sum(not passed for passed, _ in verdicts)
        wrong += failed if expect == "pass" else len(verdicts) - failed
        first = next((first for passed, first in verdicts if not passed), "")
        print(f"{name:26s} {run:12s} {f'{failed} of {len(verdicts)}':20s} {first}")
    print(f"repair_parts: every run is expected to {expect} on RTL {label}")
    print(f"repair_parts: {len(tasks) - wrong} passed, {wrong} failed")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
