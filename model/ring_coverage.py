#!/usr/bin/env python3
"""Bingol-URC ring coverage sweep"""

import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ring_model as rm

LINKS = 8
POSITIONS = (0.0, 1.0)
FIBRES = (None, rm.EAST, rm.WEST)


def phases(pattern, step):
    span = rm.BLOCK_NS / rm.CARRIERS if pattern == "live" else rm.BLOCK_NS
    count = max(1, int(span / step))
    return [span * k / count for k in range(count)]


def one_run(job):
    latency, link, phase, position, fibre, pattern, settings = job
    settings = dict(settings)
    margin = settings.pop("window_margin", rm.WINDOW_MARGIN_NS)
    carriers = settings.pop("carriers", rm.CARRIERS)
    queueing = rm.FIRST_NODE_QUEUEING_NS if pattern == "burst" else 0.0
    settings["replay_window_per_node"] = rm.replay_window_for(latency, settings["watchdog"], margin, queueing)
    rows, ring = rm.ring_run(latency, link, phase, position, pattern, fibre=fibre, settings=settings, periods=3,
                             carriers=carriers)
    counted = sum(1 for row in rows if not row[4])
    head = ring.nodes[-1]
    overlap = head.counters["cnt_overlap"]
    return latency, link, fibre, counted, overlap


def sweep(latencies, pattern, step, settings, workers):
    jobs = [(latency, link, phase, position, fibre, pattern, settings)
            for latency in latencies for link in range(LINKS)
            for phase in phases(pattern, step) for position in POSITIONS for fibre in FIBRES]
    worst = {}
    with Pool(workers) as pool:
        for latency, link, fibre, counted, overlap in pool.imap_unordered(one_run, jobs, chunksize=4):
            for key in ((latency, link, fibre), (latency, link, "any")):
                previous = worst.get(key, (0, 0))
                worst[key] = (max(previous[0], counted), max(previous[1], overlap))
    return worst


FIBRE_NAMES = {None: "both fibres", rm.EAST: "eastbound fibre", rm.WEST: "westbound fibre", "any": "any"}


def print_table(title, latencies, worst):
    print(title)
    print("  latency ns | finals not full, worst case over phase and cut position, links 0 to 7")
    for fibre in FIBRES:
        print(f"  cut: {FIBRE_NAMES[fibre]}")
        for latency in latencies:
            cells = " ".join(f"{worst[(latency, link, fibre)][0]:3d}" for link in range(LINKS))
            print(f"  {latency:10.1f} | {cells}", flush=True)


def largest_covered(latencies, worst, links, fibres=("any",)):
    covered = None
    for latency in sorted(latencies):
        if all(worst[(latency, link, fibre)][0] == 0 for link in links for fibre in fibres):
            covered = latency
        else:
            break
    return covered


def first_node_queueing():
    """Node 0 of a ring of eight with 16 blocks back to back from its DFE."""
    ring = rm.Ring(8, 0.0, dict(rm.RING_SETTINGS))
    ring.dfe_pattern(2, "burst")
    occupancy = 0.0
    node = ring.nodes[0]
    transmitter = node.tx[rm.EAST]
    probe_step = rm.RING_NS
    time = 0.0
    while time < rm.BLOCK_NS:
        ring.sim.run(time)
        occupancy = max(occupancy, transmitter.occupancy(time))
        time += probe_step
    ring.run(2 * rm.BLOCK_NS + 3000.0)
    waits = []
    last_send = 0.0
    for time, port, packet in node.sent_log:
        if port != rm.EAST or packet.ptype != 1 or packet.ts != 0:
            continue
        done = packet.carrier * rm.BLOCK_WORDS * rm.CORE_NS + rm.BLOCK_WORDS * rm.CORE_NS
        waits.append(time - done - (rm.LOCAL_FILL_NS + rm.TX_CROSS_NS))
        last_send = max(last_send, time + rm.PACKET_NS)
    return waits, last_send, occupancy


def refine(latencies, worst, pattern, phase_step, settings, workers, fine_step):
    """Sweep in fine steps between the last covered and the first uncovered latency."""
    covered = largest_covered(latencies, worst, range(3, LINKS - 1), (None,))
    if covered is None or covered == max(latencies):
        return latencies, worst
    count = int(round((max(l for l in latencies if l > covered) - covered) / fine_step))
    finer = [covered + fine_step * k for k in range(1, count)]
    worst.update(sweep(finer, pattern, phase_step, settings, workers))
    return sorted(set(latencies) | set(finer)), worst


def main():
    parser = argparse.ArgumentParser(description="Sweep the link latency of a ring of eight with a break at every link.")
    parser.add_argument("--max-latency", type=float, default=60.0)
    parser.add_argument("--step", type=float, default=5.0, help="latency step in ns")
    parser.add_argument("--fine-step", type=float, default=1.0, help="latency step near the edge in ns")
    parser.add_argument("--phase-step", type=float, default=13.0, help="break phase step in ns")
    parser.add_argument("--workers", type=int, default=2)
    parser.add_argument("--no-final-replay", dest="final_replay", action="store_false",
                        help="keep the head from sending its finals again when its final port changes")
    parser.add_argument("--window-margin", type=float, default=rm.WINDOW_MARGIN_NS,
                        help="ns added to the replay window of every node")
    parser.add_argument("--carriers", type=int, default=rm.CARRIERS,
                        help="carriers per block period, 10 to compare with the ring testbench")
    parser.add_argument("--quick", action="store_true", help="coarse sweep for a smoke test")
    args = parser.parse_args()

    step = args.step
    phase_step = args.phase_step
    if args.quick:
        step = 20.0
        phase_step = 65.0
    latencies = [step * k for k in range(int(args.max_latency / step) + 1)]
    settings = dict(rm.RING_SETTINGS)
    settings["final_replay"] = args.final_replay
    settings["window_margin"] = args.window_margin
    settings["carriers"] = args.carriers
    print(f"ring of eight, node 0 first, node 7 head, sums eastbound, {args.carriers} carriers")
    print(f"settings: D {settings['watchdog']} cycles, idle interval {settings['idle_interval']} ring cycles, "
          f"final wait {settings['final_wait']} cycles, local wait {settings['local_wait']} cycles, "
          f"head final replay {'on' if args.final_replay else 'off'}")
    print(f"replay window of node k: S + k (hop + L) + P + 2L + D + {rm.DECLARE_NS} ns "
          f"+ {args.window_margin:.0f} ns, cut-through hop {rm.HOP_NS:.0f} ns")
    print("breaks: every link, both fibres or one, cut at either end, phase in steps of "
          f"{phase_step} ns (live) and {8 * phase_step} ns (back to back)")

    results = {}
    for pattern in ("live", "burst"):
        print(f"sweeping DFE {pattern} ...", flush=True)
        pattern_step = phase_step if pattern == "live" else 8 * phase_step
        worst = sweep(latencies, pattern, pattern_step, settings, args.workers)
        swept, worst = refine(latencies, worst, pattern, pattern_step, settings, args.workers, args.fine_step)
        results[pattern] = (swept, worst)
        print_table(f"DFE blocks {'at live rate' if pattern == 'live' else 'back to back'}", swept, worst)

    print()
    # largest latency per link, as in the table of the ring-latency budget
    for pattern, (swept, worst) in results.items():
        print(f"largest latency with no final short, per link, DFE {pattern} (ns; - for none)")
        for fibre in FIBRES:
            cells = []
            for link in range(LINKS):
                covered = largest_covered(swept, worst, (link,), (fibre,))
                cells.append("   -" if covered is None else f"{covered:4.0f}")
            print(f"  {FIBRE_NAMES[fibre]:16s} | {' '.join(cells)}")
    print()

    # figures over links 0 to 6, since link 7 carries finals only
    for pattern, (swept, worst) in results.items():
        for fibres in ((None,), (None, rm.EAST), (rm.WEST,), FIBRES):
            covered = largest_covered(swept, worst, range(LINKS - 1), fibres)
            text = "none" if covered is None else f"{covered:.1f} ns"
            names = ", ".join(FIBRE_NAMES[fibre] for fibre in fibres)
            print(f"FIGURE largest per-crossing latency covered, ring of 8, links 0 to 6, cut {names}, "
                  f"DFE {pattern}: {text}")

    waits, last_send, occupancy = first_node_queueing()
    print()
    print("first node, 16 blocks back to back from the DFE, transmit always ready")
    print(f"  queueing delay of block k before its packet leaves (ns): {[round(w, 1) for w in waits]}")
    print(f"  largest queueing delay {max(waits):.1f} ns, burst drained {last_send:.1f} ns after its first beat")
    print(f"  packet buffer occupancy at most {occupancy:.1f} of {rm.BUFFER_WORDS} words")
    print(f"FIGURE first-node queueing, 16 blocks back to back: {max(waits):.1f} ns")


if __name__ == "__main__":
    main()
