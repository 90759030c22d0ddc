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


def phases(pattern, step):
    span = rm.BLOCK_NS / rm.CARRIERS if pattern == "live" else rm.BLOCK_NS
    count = max(1, int(span / step))
    return [span * k / count for k in range(count)]


def one_run(job):
    latency, link, phase, position, pattern, settings = job
    rows, ring = rm.ring_run(latency, link, phase, position, pattern, settings=settings, periods=3)
    counted = sum(1 for row in rows if not row[4])
    head = ring.nodes[-1]
    overlap = head.counters["cnt_overlap"]
    return latency, link, pattern, counted, overlap


def sweep(latencies, pattern, step, settings, workers):
    jobs = [(latency, link, phase, position, pattern, settings)
            for latency in latencies for link in range(LINKS)
            for phase in phases(pattern, step) for position in POSITIONS]
    worst = {}
    with Pool(workers) as pool:
        for latency, link, _, counted, overlap in pool.imap_unordered(one_run, jobs, chunksize=4):
            key = (latency, link)
            previous = worst.get(key, (0, 0))
            worst[key] = (max(previous[0], counted), max(previous[1], overlap))
    return worst


def print_table(title, latencies, worst):
    print(title)
    print("  latency ns | counted finals, worst case over phase and cut position, links 0 to 7")
    for latency in latencies:
        cells = " ".join(f"{worst[(latency, link)][0]:3d}" for link in range(LINKS))
        print(f"  {latency:10.0f} | {cells}")


def largest_covered(latencies, worst, links):
    covered = None
    for latency in sorted(latencies):
        if all(worst[(latency, link)][0] == 0 for link in links):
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


def main():
    parser = argparse.ArgumentParser(description="Sweep the link latency of a ring of eight with a break at every link.")
    parser.add_argument("--max-latency", type=float, default=60.0)
    parser.add_argument("--step", type=float, default=5.0, help="latency step in ns")
    parser.add_argument("--phase-step", type=float, default=13.0, help="break phase step in ns")
    parser.add_argument("--workers", type=int, default=2)
    parser.add_argument("--quick", action="store_true", help="coarse sweep for a smoke test")
    args = parser.parse_args()

    step = args.step
    phase_step = args.phase_step
    if args.quick:
        step = 20.0
        phase_step = 65.0
    latencies = [step * k for k in range(int(args.max_latency / step) + 1)]
    settings = dict(rm.RING_SETTINGS)
    print("ring of eight, node 0 first, node 7 head, sums eastbound")
    print(f"settings: D {settings['watchdog']} cycles, idle interval {settings['idle_interval']} ring cycles, "
          f"final wait {settings['final_wait']} cycles, replay window per node: D + 2 L + one packet "
          f"+ own send delay + 20 ns, cut-through hop {rm.HOP_NS:.0f} ns")

    # sweep the protocol as specified, then with the head replaying its finals
    results = {}
    for label, extra in (("as specified", {"final_replay": False}), ("head replays finals on a turn", {"final_replay": True})):
        merged = dict(settings)
        merged.update(extra)
        for pattern in ("live", "burst"):
            print(f"sweeping {label}, DFE {pattern} ...", flush=True)
            worst = sweep(latencies, pattern, phase_step if pattern == "live" else 8 * phase_step, merged,
                          args.workers)
            results[(label, pattern)] = worst
            print_table(f"{label}, DFE blocks {'at live rate' if pattern == 'live' else 'back to back'}",
                        latencies, worst)

    print()
    for (label, pattern), worst in results.items():
        inner = largest_covered(latencies, worst, range(1, LINKS - 1))
        every = largest_covered(latencies, worst, range(LINKS))
        inner_text = "none" if inner is None else f"{inner:.0f} ns"
        every_text = "none" if every is None else f"{every:.0f} ns"
        print(f"FIGURE {label}, {pattern}: largest latency with every final full, links 1 to 6: {inner_text}; "
              f"every link: {every_text}")

    waits, last_send, occupancy = first_node_queueing()
    print()
    print("first node, 16 blocks back to back from the DFE, transmit always ready")
    print(f"  queueing delay of block k before its packet leaves (ns): {[round(w, 1) for w in waits]}")
    print(f"  largest queueing delay {max(waits):.1f} ns, burst drained {last_send:.1f} ns after its first beat")
    print(f"  packet buffer occupancy at most {occupancy:.1f} of {rm.BUFFER_WORDS} words")


if __name__ == "__main__":
    main()
