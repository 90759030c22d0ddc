#!/usr/bin/env python3
"""Ring of eight RTL nodes"""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "ring"
BINARY = OUT / "obj" / "ring"
BLOCK_NS = 256 / 122.88e6 * 1e9
SLOT_NS = BLOCK_NS / 16
FIBRE_NAMES = {"e": "eastbound fibre", "w": "westbound fibre", "b": "both fibres"}


def sources():
    rtl = json.loads((ROOT / "design.json").read_text())["files"]
    models = ["rtl/models/fakeram_256x128.sv", "rtl/models/fakeram7_64x256.sv", "tb/cell_models.sv"]
    return models + rtl + ["tb/ring_tb.sv"]


def build():
    files = [ROOT / name for name in sources()]
    if BINARY.exists() and all(path.stat().st_mtime < BINARY.stat().st_mtime for path in files):
        print("ring: testbench is up to date", flush=True)
        return
    print("ring: building the testbench in Verilator", flush=True)
    OUT.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--timing", "--timescale", "1ns/1fs", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
               "--x-assign", "unique", "--Mdir", str(OUT / "obj"), "--cc", "--main", "--exe", "--build", "-j", os.environ.get("BUILD_JOBS", "4"),
               "--top-module", "ring_tb", "-o", "ring", "-Itb", "-Irtl"] + sources()
    with open(OUT / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print((OUT / "build.log").read_text()[-3000:])
        sys.exit("ring: build failed")


class Run:
    def __init__(self, name, plusargs):
        self.name = name
        self.plusargs = plusargs
        self.totals = None
        self.bad = []
        self.events = []
        self.hop = []
        self.passed = False
        self.errors = []

    def start(self):
        log = OUT / "runs" / f"{self.name}.log"
        log.parent.mkdir(parents=True, exist_ok=True)
        with open(log, "w") as handle:
            subprocess.run([str(BINARY)] + self.plusargs, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        self.read(log.read_text())
        return self

    def read(self, text):
        for line in text.splitlines():
            found = re.match(r"RING RESULT (.*)", line)
            if found:
                words = found.group(1).split()
                self.totals = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
            found = re.match(r"\s+(missing|incomplete): carrier (\d+) ts (\w+), DFE start ([\d.]+) ns(?:, mask (\w+))?",
                             line)
            if found:
                self.bad.append((found.group(1), int(found.group(2)), found.group(3), float(found.group(4)),
                                 found.group(5)))
            found = re.match(r"RING EVENT (\w+) (\d+) (\w) ([\d.]+)", line)
            if found:
                self.events.append((found.group(1), int(found.group(2)), found.group(3), float(found.group(4))))
            if re.match(r"\s+(header in|last word|combiner end|commit to)|hop: ", line):
                self.hop.append(line)
            if line.startswith("RING ERROR"):
                self.errors.append(line)
            if line.startswith("RING PASS"):
                self.passed = True

    def summary(self):
        if self.totals is None:
            return "no result (see its log)"
        totals = self.totals
        return (f"complete {totals['complete']} incomplete {totals['incomplete']} missing {totals['missing']} "
                f"repeated {totals['repeated']} wrong sums {totals['wrong_sum']}")

    def lost(self):
        return len(self.bad) if self.totals is not None else None


def run_all(runs, workers):
    done = []
    with ThreadPoolExecutor(max_workers=workers) as pool:
        for run in pool.map(Run.start, runs):
            verdict = "PASS" if run.passed else "FAIL"
            print(f"ring: {run.name:34s} {verdict}  {run.summary()}", flush=True)
            done.append(run)
    return done


def break_args(number, link, fibre, cut_at, repair_at=None, on_sum=False):
    args = [f"+cut{number}={link}", f"+fibre{number}={fibre}", f"+cut{number}_at={cut_at:.1f}"]
    if on_sum:
        args.append(f"+cut{number}_on_sum=1")
    if repair_at is not None:
        args.append(f"+repair{number}_at={repair_at:.1f}")
    return args


# list the fixed runs of make ring
def short_runs():
    cut_at = BLOCK_NS + 3 * SLOT_NS
    return [
        Run("quiet_l20", ["+latency=20", "+periods=3"]),
        Run("quiet_16_carriers_l20", ["+latency=20", "+periods=3", "+carriers=16"]),
        Run("link5_east_l20", ["+latency=20", "+periods=4"] + break_args(1, 5, "e", cut_at, on_sum=True)),
        Run("link6_east_l26.7", ["+latency=26.7", "+periods=4"] + break_args(1, 6, "e", cut_at, on_sum=True)),
        Run("link0_both_l26.7", ["+latency=26.7", "+periods=4"] + break_args(1, 0, "b", cut_at, on_sum=True)),
        Run("link7_both_l20", ["+latency=20", "+periods=4"] + break_args(1, 7, "b", cut_at, on_sum=True)),
        Run("link5_both_repair_l20", ["+latency=20", "+periods=7"] + break_args(1, 5, "b", cut_at, cut_at + 6000.0)),
        Run("link3_both_16_carriers_l20", ["+latency=20", "+periods=4", "+carriers=16"]
            + break_args(1, 3, "b", cut_at, on_sum=True)),
        Run("link4_east_16_carriers_l20", ["+latency=20", "+periods=4", "+carriers=16"]
            + break_args(1, 4, "e", cut_at, on_sum=True)),
        Run("link5_west_16_carriers_l20", ["+latency=20", "+periods=4", "+carriers=16"]
            + break_args(1, 5, "w", cut_at)),
        Run("link1_east_16_carriers_l20", ["+latency=20", "+periods=4", "+carriers=16"]
            + break_args(1, 1, "e", BLOCK_NS + 5 * SLOT_NS, on_sum=True)),
        Run("link6_both_16_carriers_l12", ["+latency=12", "+periods=4", "+carriers=16"]
            + break_args(1, 6, "b", BLOCK_NS + 1 * SLOT_NS, on_sum=True)),
    ]


# Cut link 6 (node 6 to node 7) with 16 carriers, the eastbound fibre or both, at two instants
# between packets, at 20 ns and at the 26.7 ns per crossing of the integration notes.
def link6_runs():
    runs = []
    for latency in (20.0, 26.7):
        for fibre in ("e", "b"):
            for number, (cut_at, on_sum) in enumerate(sweep_cuts(fibre, 2)):
                runs.append(Run(f"link6{fibre}_16_carriers_l{latency:g}_p{number}",
                                [f"+latency={latency}", "+periods=4", "+carriers=16"]
                                + break_args(1, 6, fibre, cut_at, on_sum=on_sum)))
    return runs


def link6(args):
    print(f"ring: single cuts of link 6 with 16 carriers, {len(link6_runs())} runs on {args.workers} cores",
          flush=True)
    done = run_all(link6_runs(), args.workers)
    report_bad(done)
    return verdict(done)


# run named runs of the fixed sets, as the list of known misses does
def named(args):
    known = {run.name: run for run in short_runs() + link6_runs()}
    missing = [name for name in args.names if name not in known]
    if missing or not args.names:
        print(f"ring: no run named {' '.join(missing)}; known runs: {' '.join(known)}")
        return 2
    done = run_all([known[name] for name in args.names], args.workers)
    report_bad(done)
    return verdict(done)


def report_bad(done):
    for run in done:
        for line in run.errors[:3]:
            print(f"  {run.name}: {line}")
        for kind, carrier, ts, start, mask in run.bad:
            print(f"  {run.name}: carrier {carrier} ts {ts} {kind}" + (f", mask {mask}" if mask else ""))


def short(args):
    runs = run_all(short_runs(), args.workers)
    failed = [run.name for run in runs if not run.passed]
    for run in runs:
        for line in run.errors[:3]:
            print(f"  {run.name}: {line}")
    if failed:
        print(f"RING FAIL: {len(failed)} of {len(runs)} runs failed ({', '.join(failed)})")
        return 1
    print(f"RING PASS: {len(runs)} of {len(runs)} runs passed")
    return 0


def hop(args):
    runs = run_all([Run("hop", ["+latency=20", "+carriers=1", "+spread=0", "+periods=3"])], 1)
    for line in runs[0].hop:
        print(line)
    return 0


# Sweep coverage over links, fibres and latencies. A cut that takes the eastbound fibre is made
# just ahead of a sum packet in slot 1 or 5 of the second period, and a cut of the westbound
# fibre alone at two times within slot 3.
def sweep_cuts(fibre, count):
    if fibre == "w":
        return [(BLOCK_NS + 3 * SLOT_NS + SLOT_NS * k / count, False) for k in range(count)]
    slots = [1, 5, 3, 7, 2, 6, 4, 8][:count]
    return [(BLOCK_NS + slot * SLOT_NS, True) for slot in slots]


def sweep(args):
    latencies = [float(value) for value in args.latencies.split(",")]
    links = [int(value) for value in args.links.split(",")]
    fibres = args.fibres.split(",")
    runs = []
    for latency in latencies:
        for link in links:
            for fibre in fibres:
                for number, (cut_at, on_sum) in enumerate(sweep_cuts(fibre, args.phases)):
                    runs.append(Run(f"sweep_l{latency:g}_link{link}{fibre}_p{number}",
                                    [f"+latency={latency}", "+periods=4", f"+carriers={args.carriers}"]
                                    + break_args(1, link, fibre, cut_at, on_sum=on_sum)))
    print(f"ring: sweep of {len(runs)} runs on {args.workers} cores", flush=True)
    done = run_all(runs, args.workers)

    # take the worst count of blocks not complete
    worst = {}
    for run in done:
        found = re.match(r"sweep_l([\d.]+)_link(\d)(\w)_p\d+", run.name)
        key = (float(found.group(1)), int(found.group(2)), found.group(3))
        lost = run.lost()
        lost = 999 if lost is None else lost
        worst[key] = max(worst.get(key, 0), lost)

    lines = [f"Blocks not complete at the partner, worst of {args.phases} cuts per cell, {args.carriers} carriers, "
             "DFEs up to 100 ns apart", ""]
    header = "  latency ns | " + " ".join(f"link {link}" for link in links)
    for fibre in fibres:
        lines.append(f"cut: {FIBRE_NAMES[fibre]}")
        lines.append(header)
        for latency in latencies:
            cells = " ".join(f"{worst[(latency, link, fibre)]:6d}" for link in links)
            lines.append(f"  {latency:10.1f} | {cells}")
        lines.append("")
    lines.append("Largest latency with every block complete at every lower latency swept (ns, - for none)")
    lines.append("  cut              | " + " ".join(f"link {link}" for link in links))
    for fibre in fibres:
        cells = []
        for link in links:
            covered = None
            for latency in latencies:
                if worst[(latency, link, fibre)] != 0:
                    break
                covered = latency
            cells.append("     -" if covered is None else f"{covered:6.1f}")
        lines.append(f"  {FIBRE_NAMES[fibre]:16s} | " + " ".join(cells))
    table = "\n".join(lines)
    print()
    print(table)
    name = "sweep.txt" if args.carriers == 10 else f"sweep_{args.carriers}_carriers.txt"
    (OUT / name).write_text(table + "\n")
    print(f"ring: table written to {OUT / name}")
    return 0


def verdict(done):
    failed = [run for run in done if not run.passed]
    lost = sum(run.lost() or 0 for run in done)
    if failed:
        print(f"RING FAIL: {len(failed)} of {len(done)} runs failed, {lost} blocks not complete")
        return 1
    print(f"RING PASS: {len(done)} of {len(done)} runs passed")
    return 0


# cut links 3 to 5 at 20 ns with all 16 carriers, each fibre and both, at two instants
def carriers16(args):
    runs = []
    for link in (3, 4, 5):
        for fibre in ("e", "w", "b"):
            for number, (cut_at, on_sum) in enumerate(sweep_cuts(fibre, 2)):
                runs.append(Run(f"link{link}{fibre}_16_carriers_p{number}",
                                ["+latency=20", "+periods=4", "+carriers=16"]
                                + break_args(1, link, fibre, cut_at, on_sum=on_sum)))
    print(f"ring: {len(runs)} runs with 16 carriers on {args.workers} cores", flush=True)
    return verdict(run_all(runs, args.workers))


# Cut one fibre of link 3 at 28 ns and of link 6 at 20 ns, with 10 carriers. The cuts are spread
# over the second period, because an eastbound cut ahead of a sum takes the first sum that the
# sender starts after the asked time, and node 6 starts its first sum of a period only in slot 7.
def coverage10(args):
    runs = []
    for link, latency in ((3, 28), (6, 20)):
        for fibre in ("e", "w"):
            for slot in (2.0, 6.0, 9.5, 13.0):
                cut_at = BLOCK_NS + slot * SLOT_NS
                runs.append(Run(f"link{link}{fibre}_l{latency}_s{slot:g}", [f"+latency={latency}", "+periods=4"]
                                + break_args(1, link, fibre, cut_at, on_sum=fibre == "e")))
    print(f"ring: {len(runs)} runs with 10 carriers on {args.workers} cores", flush=True)
    done = run_all(runs, args.workers)
    for run in done:
        for kind, carrier, ts, start, mask in run.bad:
            print(f"  {run.name}: carrier {carrier} ts {ts} {kind}" + (f", mask {mask}" if mask else ""))
    return verdict(done)


# break each link twice and repair it 5 to 8 us later each time
def repair(args):
    links = [int(value) for value in args.links.split(",")]
    fibres = args.fibres.split(",")
    delays = [(5000.0, 8000.0), (6500.0, 5500.0), (8000.0, 6500.0)]
    runs = []
    for link in links:
        for fibre in fibres:
            for number, (first, second) in enumerate(delays):
                cut_at = BLOCK_NS + 3 * SLOT_NS + 37.0 * number
                second_cut = cut_at + first + 2500.0
                plusargs = [f"+latency={args.latency}", "+periods=12"]
                plusargs += break_args(1, link, fibre, cut_at, cut_at + first)
                plusargs += break_args(2, link, fibre, second_cut, second_cut + second)
                runs.append(Run(f"repair_link{link}{fibre}_d{number}", plusargs))
    print(f"ring: {len(runs)} repair runs, {2 * len(runs)} repairs, on {args.workers} cores", flush=True)
    done = run_all(runs, args.workers)

    # blame each block that is not complete on the last event that can have reached it
    counts = {"cut": [0, 0], "repair": [0, 0]}
    lines = []
    for run in done:
        if run.totals is None:
            lines.append(f"  {run.name}: no result")
            continue
        hits = {}
        for kind, carrier, ts, start, mask in run.bad:
            event = None
            for index, (name, _, _, at) in enumerate(run.events):
                if at <= start + 2200.0:
                    event = index
            hits.setdefault(event, []).append(f"carrier {carrier} ts {ts} {kind}" + (f" mask {mask}" if mask else ""))
        for index, (name, _, _, at) in enumerate(run.events):
            counts[name][0] += 1
            if index in hits:
                counts[name][1] += 1
                lines.append(f"  {run.name}: {name} at {at:.0f} ns: " + "; ".join(hits[index]))
        if None in hits:
            lines.append(f"  {run.name}: before any break: " + "; ".join(hits[None]))
    table = [f"Repairs at {args.latency} ns per crossing, links {args.links}, cuts {args.fibres}",
             f"  breaks with blocks not complete: {counts['cut'][1]} of {counts['cut'][0]}",
             f"  repairs with blocks not complete: {counts['repair'][1]} of {counts['repair'][0]}"] + lines
    print()
    print("\n".join(table))
    (OUT / "repair.txt").write_text("\n".join(table) + "\n")
    print(f"ring: table written to {OUT / 'repair.txt'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Build and run the ring testbench of eight RTL nodes.")
    parser.add_argument("set", choices=["short", "hop", "sweep", "repair", "carriers16", "coverage10", "link6", "run"])
    parser.add_argument("names", nargs="*", help="runs of the fixed sets, for the set run")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--latencies", default="16,18,20,22,24,26,28,30,32")
    parser.add_argument("--latency", type=float, default=20.0, help="crossing latency of the repair runs")
    parser.add_argument("--links", default="0,1,2,3,4,5,6,7")
    parser.add_argument("--fibres", default="e,w,b")
    parser.add_argument("--phases", type=int, default=2, help="cuts per link, fibre and latency")
    parser.add_argument("--carriers", type=int, default=10, help="carriers of the sweep")
    args = parser.parse_args()
    build()
    sets = {"short": short, "hop": hop, "sweep": sweep, "repair": repair, "carriers16": carriers16,
            "coverage10": coverage10, "link6": link6, "run": named}
    return sets[args.set](args)


if __name__ == "__main__":
    sys.exit(main())
