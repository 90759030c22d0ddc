#!/usr/bin/env python3
"""Bingol-URC reference model"""

import argparse
import heapq
import itertools
from collections import Counter, deque

import numpy as np

# clock periods and fixed sizes (ns, words)
CORE_NS = 0.941
RING_NS = 2.56
BLOCK_NS = 256 / 122.88e6 * 1e9
CARRIERS = 16
BLOCK_WORDS = 64
PAYLOAD_WORDS = 32
PACKET_NS = (PAYLOAD_WORDS + 1) * RING_NS
BUFFER_WORDS = 64

# pipeline latencies of one node (ns)
# The hop is the one measured on a ring of RTL nodes (tb/ring_tb.sv), 107.6 to 110.5 ns.
HOP_NS = 110.0
RX_HEADER_NS = 10.0
LOCAL_FILL_NS = (BLOCK_WORDS + 4) * CORE_NS
TX_CROSS_NS = 2 * RING_NS
MERGE_NS = (BLOCK_WORDS + 8) * CORE_NS
CUT_THROUGH_TAIL_NS = HOP_NS - PACKET_NS - TX_CROSS_NS

# directions, ports and roles
EAST, WEST = 0, 1
CFG_FIRST, CFG_MEMBER, CFG_HEAD = 0, 1, 2
OFF, FIRST, MEMBER, HEAD = 0, 1, 2, 3
EMPTY, WRITING, COMPLETE = 0, 1, 2
ROLE_NAMES = {OFF: "off", FIRST: "first", MEMBER: "member", HEAD: "head"}

COUNTER_NAMES = [
    "cnt_ingress_drop", "cnt_rx_hdr_err_e", "cnt_rx_hdr_err_w", "cnt_rx_err_e",
    "cnt_rx_err_w", "cnt_align_overflow_e", "cnt_align_overflow_w", "cnt_late_local",
    "cnt_missing_local", "cnt_drop", "cnt_overlap", "cnt_final_incomplete",
    "cnt_break_e", "cnt_break_w", "cnt_replay", "cnt_final_lost",
]

MASK32 = 0xFFFFFFFF
CONSTANT_SAMPLE = 0x40


def rx_port(direction):
    return WEST if direction == EAST else EAST


def tx_port(direction):
    return direction


# sample stimulus shared with the testbench
def mix32(value):
    value = np.asarray(value, dtype=np.uint64) & MASK32
    value ^= value >> np.uint64(16)
    value = (value * np.uint64(0x7FEB352D)) & MASK32
    value ^= value >> np.uint64(15)
    value = (value * np.uint64(0x846CA68B)) & MASK32
    value ^= value >> np.uint64(16)
    return value


def sext16(value):
    value = np.asarray(value, dtype=np.int64) & 0xFFFF
    return np.where(value >= 0x8000, value - 0x10000, value)


def stimulus_block(seed, amplitude):
    """256 samples as an int array [256, 2] (I, Q) from a seed and an amplitude code.

    Codes 1 to 16 give random components of that many bits. Code 0x40 repeats one
    sample, with I in the low half of the seed and Q in the high half.
    """
    samples = np.zeros((256, 2), dtype=np.int64)
    if amplitude == CONSTANT_SAMPLE:
        samples[:, 0] = sext16(seed & 0xFFFF)
        samples[:, 1] = sext16((seed >> 16) & 0xFFFF)
        return samples
    index = np.arange(256, dtype=np.uint64)
    raw = mix32((np.uint64(seed & MASK32) * np.uint64(0x9E3779B1) + index * np.uint64(0x85EBCA77)) & MASK32)
    drop = 16 - amplitude
    samples[:, 0] = sext16(raw) >> drop
    samples[:, 1] = sext16(raw >> np.uint64(16)) >> drop
    return samples


# ingress scaling and combiner arithmetic
def scale(samples, shift):
    samples = np.asarray(samples, dtype=np.int64)
    if shift == 0:
        scaled = samples.copy()
    else:
        scaled = (samples + (1 << (shift - 1))) >> shift
    return np.clip(scaled, -(1 << (15 - shift)), (1 << (15 - shift)) - 1)


def saturating_add(first, second):
    return np.clip(np.asarray(first, dtype=np.int64) + second, -32768, 32767)


# ring words and headers
def header_low(ptype, final, rfail, carrier, mask, length, ts):
    low = (ptype & 3) | (final & 1) << 2 | (rfail & 1) << 3 | (carrier & 15) << 4
    low |= (mask & 0xFF) << 8 | (length & 0x3F) << 16 | (ts & MASK32) << 24
    check = 0xA5
    for byte in range(7):
        check ^= (low >> (8 * byte)) & 0xFF
    return low | check << 56


def header_fields(low):
    return {
        "ptype": low & 3, "final": (low >> 2) & 1, "rfail": (low >> 3) & 1,
        "carrier": (low >> 4) & 15, "mask": (low >> 8) & 0xFF, "length": (low >> 16) & 0x3F,
        "ts": (low >> 24) & MASK32, "check": (low >> 56) & 0xFF,
    }


def sample_word(i_value, q_value):
    return (int(q_value) & 0xFFFF) << 16 | (int(i_value) & 0xFFFF)


def payload_words(samples):
    """32 ring words of 256 bits, sample j of word k at bits 32j+31:32j."""
    words = []
    for k in range(PAYLOAD_WORDS):
        word = 0
        for j in range(8):
            i_value, q_value = samples[8 * k + j]
            word |= sample_word(i_value, q_value) << (32 * j)
        words.append(word)
    return words


def ts_newer(slot_ts, ts):
    difference = (slot_ts - ts) & MASK32
    return difference != 0 and difference < 0x80000000


class Packet:
    def __init__(self, carrier, ts, mask, final=0, data=None, contrib=None, ptype=1):
        self.ptype = ptype
        self.carrier = carrier
        self.ts = ts & MASK32
        self.mask = mask
        self.final = final
        self.rfail = 0
        self.data = data
        self.contrib = dict(contrib or {})
        self.kind = ""
        self.source = None

    def copy(self):
        other = Packet(self.carrier, self.ts, self.mask, self.final, self.data, self.contrib, self.ptype)
        other.kind = self.kind
        other.source = self.source
        return other

    def header(self):
        length = PAYLOAD_WORDS if self.ptype == 1 else 0
        return header_low(self.ptype, self.final, self.rfail, self.carrier, self.mask, length, self.ts)

    def __repr__(self):
        flag = " final" if self.final else ""
        return f"<{self.kind or 'sum'} c{self.carrier} ts{self.ts} mask{self.mask:02x}{flag}>"


# event queue
class Simulator:
    def __init__(self):
        self.now = 0.0
        self.queue = []
        self.order = itertools.count()

    def at(self, time, action, *args):
        heapq.heappush(self.queue, (max(time, self.now), next(self.order), action, args))

    def run(self, until):
        while self.queue and self.queue[0][0] <= until:
            time, _, action, args = heapq.heappop(self.queue)
            self.now = time
            action(*args)
        self.now = until


class Slot:
    def __init__(self):
        self.ts = 0
        self.state = EMPTY
        self.done_time = None
        self.sob_time = None
        self.head_mask = 0
        self.final_sent = False
        self.final_queued = False
        self.sent = [False, False]
        self.data = None
        self.merging = set()
        self.final_due = False
        self.full_wait = False
        self.contrib = {}


class Transmitter:
    """Packet buffer and ring side of one transmit port."""

    def __init__(self, node, port):
        self.node = node
        self.port = port
        self.packets = []
        self.link_free = 0.0
        self.last_activity = 0.0
        self.sink = None
        self.idle_ring_cycles = None

    def occupancy(self, time):
        words = 0.0
        for packet in self.packets:
            start = packet.get("link_start")
            drained = 0.0 if start is None else min(max((time - start) / RING_NS, 0.0), 33.0)
            words += 33.0 - drained
        return words

    def prune(self, time):
        self.packets = [p for p in self.packets if p.get("link_end") is None or p["link_end"] > time]

    def room_time(self, time):
        """Earliest time from `time` at which a whole packet fits, or None if not yet known."""
        self.prune(time)
        probe = time
        for _ in range(3 * BUFFER_WORDS):
            if self.occupancy(probe) <= BUFFER_WORDS - 33 + 1e-6:
                return probe
            if any(p.get("link_start") is None for p in self.packets[:1]):
                return None
            probe += RING_NS
        return None

    def reserve(self, time):
        entry = {"write_start": time}
        self.packets.append(entry)
        return entry

    def ready(self, entry, packet, time):
        """A packet is complete in the buffer; it leaves the ring side in order."""
        start = max(time + TX_CROSS_NS, self.link_free)
        entry["link_start"] = start
        entry["link_end"] = start + PACKET_NS
        self.link_free = entry["link_end"]
        self.node.sim.at(start, self.send, packet, entry)
        self.node.sim.at(entry["link_end"], self.node.wake_all)

    def discard(self, entry):
        if entry in self.packets:
            self.packets.remove(entry)

    def send(self, packet, entry):
        packet.rfail = self.node.link_down[self.port]
        self.node.record_tx(self.port, packet, self.node.sim.now)
        if self.sink:
            self.sink(packet, self.node.sim.now)
        self.schedule_idle(entry["link_end"])

    def schedule_idle(self, end):
        self.last_activity = end
        if self.idle_ring_cycles is not None and self.sink is not None:
            self.node.sim.at(end + self.idle_ring_cycles * RING_NS, self.idle_check, end)

    def idle_check(self, end):
        now = self.node.sim.now
        if self.last_activity != end or self.link_free > now + 1e-9:
            return
        idle = Packet(0, 0, 0, ptype=0)
        idle.kind = "idle"
        idle.rfail = self.node.link_down[self.port]
        self.link_free = now + RING_NS
        self.sink(idle, now)
        self.schedule_idle(now + RING_NS)


class Node:
    """One ring node at block level, with the nominal latencies above."""

    def __init__(self, sim, config, name="node", track_data=True):
        self.sim = sim
        self.name = name
        self.cfg = dict(config)
        self.track_data = track_data
        self.slots = [Slot() for _ in range(CARRIERS)]
        self.counters = Counter()
        self.link_down = [0, 0]
        self.rfail_rx = [0, 0]
        self.break_state = [0, 0]
        self.last_header = [0.0, 0.0]
        self.queues = [deque(), deque()]
        self.busy_until = [0.0, 0.0]
        self.port_wait = [{}, {}]
        self.streams = [None, None]
        self.align_count = [0, 0]
        self.tx = [Transmitter(self, EAST), Transmitter(self, WEST)]
        self.sent_log = []
        self.log = []
        self.roles = [None, None]
        self.turned = False
        self.final_stamp = [None] * CARRIERS
        self.sum_last = [None, None]
        self.sum_open = [None, None]
        self.update_roles()

    # configuration helpers
    @property
    def index(self):
        return self.cfg["node_index"]

    @property
    def own_bit(self):
        return 1 << self.index

    @property
    def full_mask(self):
        return (1 << self.cfg["ring_size"]) - 1

    def cfg_role(self, direction):
        return self.cfg["role_east"] if direction == EAST else self.cfg["role_west"]

    def note(self, text):
        self.log.append((self.sim.now, text))

    # roles and breaks
    def update_roles(self):
        work = self.cfg["work_dir"]
        rev = 1 - work
        head = self.cfg_role(work) == CFG_HEAD
        if not self.cfg.get("enable", 1):
            roles = {work: OFF, rev: OFF}
        elif head:
            roles = {work: HEAD, rev: HEAD}
        else:
            if self.break_state[rx_port(rev)]:
                work_role = OFF
            elif self.cfg_role(work) == CFG_FIRST or self.break_state[rx_port(work)]:
                work_role = FIRST
            else:
                work_role = MEMBER
            rev_role = FIRST if self.break_state[rx_port(rev)] else MEMBER
            roles = {work: work_role, rev: rev_role}
        old = list(self.roles)
        old_final_port = getattr(self, "current_final_port", None)
        self.roles = [roles[EAST], roles[WEST]]
        self.current_final_port = self.final_port()
        if old[0] is None:
            return
        now = self.sim.now
        if head and self.cfg.get("final_replay") and old_final_port != self.current_final_port \
                and self.current_final_port == tx_port(rev):
            self.replay_finals(self.current_final_port, now)
        for direction in (EAST, WEST):
            if old[direction] != FIRST and self.roles[direction] == FIRST:
                if direction == rev:
                    self.start_replay(direction, now)
                else:
                    self.start_backlog(direction, now)
            if old[direction] in (FIRST, MEMBER) and self.roles[direction] != old[direction]:
                self.drop_queued(direction)

    def final_port(self):
        work = self.cfg["work_dir"]
        rev = 1 - work
        if self.break_state[rx_port(rev)]:
            return tx_port(rev)
        return tx_port(work)

    def set_break(self, port):
        state = self.link_down[port] | self.rfail_rx[port]
        if state == self.break_state[port]:
            return
        self.break_state[port] = state
        if state:
            self.counters["cnt_break_e" if port == EAST else "cnt_break_w"] += 1
        self.note(f"break {'east' if port == EAST else 'west'} rx {'set' if state else 'cleared'}")
        self.update_roles()
        self.wake_all()

    def watchdog_check(self, port, stamp):
        if self.last_header[port] != stamp or self.link_down[port]:
            return
        self.link_down[port] = 1
        self.set_break(port)

    # local ingress and history
    def dfe_block(self, carrier, ts, samples, start, beats_ok=BLOCK_WORDS):
        """A block whose first beat is accepted at `start`, one beat a cycle."""
        self.sim.at(start, self._sob, carrier, ts)
        if beats_ok < BLOCK_WORDS:
            self.sim.at(start + beats_ok * CORE_NS, self._drop_block, carrier)
        else:
            self.sim.at(start + BLOCK_WORDS * CORE_NS, self._block_done, carrier, ts, samples)

    def is_head(self):
        return any(role == HEAD for role in self.roles)

    def _sob(self, carrier, ts):
        slot = self.slots[carrier]
        if self.is_head() and slot.state == COMPLETE and not slot.final_sent:
            self.counters["cnt_final_lost"] += 1
        slot.ts = ts & MASK32
        slot.state = WRITING
        slot.sob_time = self.sim.now
        slot.head_mask = 0
        slot.final_sent = False
        slot.final_queued = False
        slot.sent = [False, False]
        slot.data = None
        slot.final_due = False
        slot.full_wait = False
        self.wake_all()

    def _drop_block(self, carrier):
        self.slots[carrier].state = EMPTY
        self.counters["cnt_ingress_drop"] += 1
        self.wake_all()

    def _block_done(self, carrier, ts, samples):
        slot = self.slots[carrier]
        if slot.state != WRITING or slot.ts != (ts & MASK32):
            return
        slot.state = COMPLETE
        slot.done_time = self.sim.now
        slot.head_mask = self.own_bit
        slot.contrib = {self.index: slot.ts}
        if samples is not None:
            slot.data = scale(samples, self.cfg["shift"])

        # Close a head block whose timestamp has already left as a final. It gets no final of
        # its own, so the overwrite counts it in cnt_final_lost.
        newest = self.final_stamp[carrier]
        if self.is_head() and newest is not None and not ts_newer(slot.ts, newest):
            slot.final_queued = True
        for direction in (EAST, WEST):
            if self.roles[direction] == FIRST:
                self.queues[direction].append({"kind": "live", "carrier": carrier, "ts": slot.ts,
                                               "time": self.sim.now})
            if self.roles[direction] == HEAD and direction == self.cfg["work_dir"]:
                if self.cfg["ring_size"] == 1:
                    self.queue_final(carrier)
                else:
                    self.sim.at(self.sim.now + self.cfg["final_wait"] * CORE_NS, self.final_timeout,
                                carrier, slot.ts)
        self.wake_all()

    def hold_limit_ns(self):
        return max(self.cfg["final_wait"] - self.cfg["local_wait"], 0) * CORE_NS

    def slot_holds(self, carrier, ts):
        slot = self.slots[carrier]
        return slot.state == COMPLETE and slot.ts == ts

    # break handling: backlog and replay
    def start_backlog(self, direction, time):
        window = self.cfg["replay_window"] * CORE_NS
        chosen = []
        for carrier, slot in enumerate(self.slots):
            if slot.state == COMPLETE and slot.done_time >= time - window and not slot.sent[direction]:
                chosen.append((slot.done_time, carrier, slot.ts))
        self.queue_front(direction, chosen, "backlog")

    def start_replay(self, direction, time):
        window = self.cfg["replay_window"] * CORE_NS
        chosen = []
        for carrier, slot in enumerate(self.slots):
            if slot.state == COMPLETE and slot.done_time >= time - window:
                chosen.append((slot.done_time, carrier, slot.ts))
        self.counters["cnt_replay"] += len(chosen)
        self.turned = True
        self.queue_front(direction, chosen, "replay")

    def queue_front(self, direction, chosen, kind):
        chosen.sort()
        self.note(f"{kind} {[(c, t) for _, c, t in chosen]}")
        for _, carrier, ts in reversed(chosen):
            self.queues[direction].appendleft({"kind": kind, "carrier": carrier, "ts": ts,
                                               "time": self.sim.now})
        self.wake(direction)

    def drop_queued(self, direction):
        kept = deque()
        for entry in self.queues[direction]:
            if entry["kind"] in ("live", "backlog", "replay") and self.roles[direction] != FIRST:
                continue
            kept.append(entry)
        self.queues[direction] = kept

    # head final rule
    def queue_final(self, carrier, due=False):
        slot = self.slots[carrier]
        if slot.final_sent or slot.final_queued:
            return
        slot.final_queued = True
        port = self.final_port()
        self.queues[port].append({"kind": "final", "carrier": carrier, "ts": slot.ts,
                                  "mask": slot.head_mask, "time": self.sim.now, "due": due})
        self.wake(port)

    def record_final(self, carrier):
        """A final of the slot has started, so it leaves whole."""
        slot = self.slots[carrier]
        slot.final_sent = True
        self.final_stamp[carrier] = slot.ts

        # drop the partials that waited for this final
        self.sim.at(self.sim.now, self.wake_all)

    def replay_finals(self, port, time):
        """Send again, on the new final port, every final sent within the replay window."""
        window = self.cfg["replay_window"] * CORE_NS
        chosen = []
        for carrier, slot in enumerate(self.slots):
            # a MERGE that is sending the final sets the slot's sent bit only at its end
            if slot.state == COMPLETE and slot.final_sent and not slot.merging \
                    and slot.done_time >= time - window:
                chosen.append((slot.done_time, carrier, slot.ts))
        chosen.sort()
        for _, carrier, ts in reversed(chosen):
            self.queues[port].appendleft({"kind": "final", "carrier": carrier, "ts": ts,
                                          "mask": self.slots[carrier].head_mask, "time": time, "again": True})
        self.note(f"final replay {[(c, t) for _, c, t in chosen]}")
        self.wake(port)

    def final_timeout(self, carrier, ts):
        slot = self.slots[carrier]
        if slot.ts != ts or slot.state != COMPLETE or slot.final_sent or slot.final_queued:
            return

        # a final never starts while a MERGE of its slot runs, and then carries the merged mask
        if slot.merging:
            slot.final_due = True
            return
        self.queue_final(carrier, due=True)

    # ring receive
    def rx_header(self, port, packet, time=None):
        """A header that passed its check arrives at `time` on receive port `port`."""
        now = self.sim.now if time is None else time
        self.last_header[port] = now
        self.sim.at(now + self.cfg["watchdog"] * CORE_NS, self.watchdog_check, port, now)
        changed = False
        if self.link_down[port]:
            self.link_down[port] = 0
            changed = True
        if self.rfail_rx[port] != packet.rfail:
            self.rfail_rx[port] = packet.rfail
            changed = True
        if changed:
            self.set_break(port)
        if packet.ptype != 1:
            return None

        # with enable at 0 a sum is neither combined nor forwarded, and nothing counts it
        if not self.cfg.get("enable", 1):
            return None
        direction = EAST if port == WEST else WEST
        role = self.roles[direction]

        # a sum after a quiet of FINAL_WAIT - LOCAL_WAIT opens a new stretch of sums
        if not packet.final:
            last = self.sum_last[direction]
            if last is None or now - last >= self.hold_limit_ns() - 1e-9:
                self.sum_open[direction] = now
            self.sum_last[direction] = now
        entry = {"kind": "remote", "packet": packet, "time": now, "end": None, "ok": None,
                 "port": port}
        if packet.final:
            if role == HEAD:
                self.counters["cnt_drop"] += 1
                return None
            entry["kind"] = "forward"
        elif role in (OFF, FIRST):
            self.counters["cnt_drop"] += 1
            return None
        if self.align_count[direction] >= 8:
            self.counters["cnt_align_overflow_" + ("e" if direction == EAST else "w")] += 1
            return None
        self.align_count[direction] += 1
        entry["aligned"] = True
        entry["deadline"] = now + self.cfg["local_wait"] * CORE_NS
        self.queues[direction].append(entry)
        self.sim.at(entry["deadline"], self.wake, direction)
        self.wake(direction)
        return entry

    def rx_end(self, entry, ok):
        if entry is None:
            return
        entry["end"] = self.sim.now
        entry["ok"] = ok
        if not ok:
            self.counters["cnt_rx_err_" + ("e" if entry["port"] == EAST else "w")] += 1
        stream = entry.get("stream")
        if stream is not None:
            if not ok:
                self.abort_stream(stream)
            else:
                finish = max(stream["earliest"], self.sim.now + CUT_THROUGH_TAIL_NS)
                stream["finish"] = finish
                self.busy_until[stream["direction"]] = finish
                self.sim.at(finish, self.finish_stream, stream)
        self.wake_all()

    # combiner service, one stream a direction
    def owes_final(self, carrier):
        slot = self.slots[carrier]
        newest = self.final_stamp[carrier]
        return slot.state == COMPLETE and not slot.final_sent \
            and (newest is None or ts_newer(slot.ts, newest))

    def behind_older(self, carrier):
        """A block of another timestamp that completed earlier still owes its final."""
        slot = self.slots[carrier]
        return any(other is not slot and self.owes_final(index) and other.done_time < slot.done_time
                   and other.ts != slot.ts for index, other in enumerate(self.slots))

    def wake_all(self):
        # a full final that waited for older timestamps is queued in its turn
        for carrier, slot in enumerate(self.slots):
            if slot.full_wait and not self.behind_older(carrier):
                slot.full_wait = False
                self.queue_final(carrier)
        self.wake(EAST)
        self.wake(WEST)

    def wake(self, direction):
        while True:
            if self.busy_until[direction] > self.sim.now + 1e-9:
                return
            queue = self.queues[direction]
            if not queue:
                return
            if self.roles[direction] == HEAD:
                self.finals_first(queue)
            if self.serve(direction, queue[0]):
                continue

            # a reverse partial held at the head lets the partials behind it go first
            if queue[0].get("held") and self.serve_behind_held(direction, queue):
                continue

            # A head final does not wait behind a partial that cannot start yet, such as one
            # whose packet has not ended. It takes the combiner first, as the RTL request does.
            if self.roles[direction] != HEAD or queue[0]["kind"] != "remote":
                return
            position = next((index for index, entry in enumerate(queue) if entry["kind"] == "final"), None)
            if position is None:
                return
            final = queue[position]
            del queue[position]
            queue.appendleft(final)
            if not self.serve(direction, final):
                if queue and queue[0] is final:
                    queue.popleft()
                    queue.insert(position, final)
                return

    def serve_behind_held(self, direction, queue):
        """Try the entries behind held ones in order, up to the first that waits without a hold."""
        for position in range(1, len(queue)):
            entry = queue[position]
            del queue[position]
            queue.appendleft(entry)
            if self.serve(direction, entry):
                return True
            if queue and queue[0] is entry:
                queue.popleft()
                queue.insert(position, entry)
            if not entry.get("held"):
                return False
        return False

    def finals_first(self, queue):
        """A head final goes ahead of the partials, oldest block first, as the RTL request does.

        A final past FINAL_WAIT also goes ahead of the final replay, which otherwise goes first.
        A partial in front that belongs to the final's block and has ended good goes first, since
        the final then carries its mask.
        """
        finals = [index for index, entry in enumerate(queue) if entry["kind"] == "final"]
        if not finals:
            return
        fresh = [index for index in finals if not queue[index].get("again")]

        def done(index):
            slot = self.slots[queue[index]["carrier"]]
            return slot.done_time if slot.ts == queue[index]["ts"] and slot.done_time is not None else -1.0

        limit = self.cfg["final_wait"] * CORE_NS
        expired = [index for index in fresh if done(index) + limit <= self.sim.now + 1e-9]
        if expired:
            position = min(expired, key=done)
        elif queue[0]["kind"] == "final" and queue[0].get("again"):
            return
        elif fresh:
            position = min(fresh, key=done)
        else:
            position = finals[0]
        if position == 0:
            return
        final = queue[position]
        front = queue[0]
        if front["kind"] == "remote" and front["end"] is not None and front["ok"] \
                and front["packet"].carrier == final["carrier"] and front["packet"].ts == final["ts"]:
            return
        del queue[position]
        queue.appendleft(final)

    def due_final(self, port):
        """The oldest head final past FINAL_WAIT that waits in the final port's direction, or None.

        A final whose block the other direction is merging does not count, as that MERGE may
        send it.
        """
        if self.final_port() != port or self.roles[port] != HEAD:
            return None
        limit = self.cfg["final_wait"] * CORE_NS
        oldest = None
        for entry in self.queues[port]:
            if entry["kind"] != "final" or entry.get("again"):
                continue
            slot = self.slots[entry["carrier"]]
            if slot.ts != entry["ts"] or slot.done_time is None or slot.final_sent:
                continue
            if slot.done_time + limit > self.sim.now + 1e-9:
                continue
            if oldest is None or slot.done_time < self.slots[oldest["carrier"]].done_time:
                oldest = entry
        if oldest is not None and (1 - port) in self.slots[oldest["carrier"]].merging:
            return None
        return oldest

    def queued_final(self, port):
        """The carrier of a head final that waits in the final port's direction, or that runs there
        past FINAL_WAIT, or None."""
        if self.final_port() != port or self.roles[port] != HEAD:
            return None
        limit = self.cfg["final_wait"] * CORE_NS
        waiting = [entry for entry in self.queues[port] if entry["kind"] == "final" and not entry.get("again")
                   and self.slot_holds(entry["carrier"], entry["ts"]) and not self.slots[entry["carrier"]].final_sent]
        if waiting:
            return min(waiting, key=lambda entry: self.slots[entry["carrier"]].done_time)["carrier"]
        stream = self.streams[port]
        if stream is not None and not stream["aborted"] and stream["port"] == port \
                and self.busy_until[port] > self.sim.now + 1e-9 and stream["packet"].final \
                and stream["entry"]["kind"] == "final" and not stream["entry"].get("again"):
            done = self.slots[stream["packet"].carrier].done_time
            if done is not None and stream["start"] >= done + limit - 1e-9:
                return stream["packet"].carrier
        return None

    def start_stream(self, direction, entry, length_ns, packet, port=None):
        """Start a stream to the transmit port; False while the buffer has no room."""
        port = tx_port(direction) if port is None else port
        tx = self.tx[port]

        # the two combiners take a port in turn: one that waited first goes first
        waits = self.port_wait[port]
        for other, (waiting, since) in list(waits.items()):
            if other != direction and not (self.queues[other] and self.queues[other][0] is waiting):
                del waits[other]
        mine = waits.get(direction)
        if mine is None or mine[0] is not entry:
            waits[direction] = (entry, self.sim.now)
        first = min(waits.items(), key=lambda item: (item[1][1], item[0] != direction))[0]

        # a final past FINAL_WAIT keeps its port from a cross stream that has not started
        if self.due_final(port) is not None:
            if direction != port:
                self.sim.at(self.sim.now + CORE_NS, self.wake, direction)
                return False
            first = direction
        room = tx.room_time(self.sim.now)
        if first != direction:
            self.sim.at(self.sim.now if room is None else max(room, self.sim.now), self.wake, first)
            return False
        if room is None:
            return False
        if room > self.sim.now + 1e-9:
            self.sim.at(room, self.wake, direction)
            return False
        del waits[direction]
        self.queues[direction].popleft()
        stream = {"direction": direction, "port": port, "entry": entry, "packet": packet,
                  "buffer": tx.reserve(self.sim.now), "start": self.sim.now, "earliest": self.sim.now + length_ns,
                  "aborted": False, "finish": None}
        entry["stream"] = stream
        self.streams[direction] = stream
        remote = entry["kind"] in ("remote", "forward")
        if remote and entry["end"] is None:
            self.busy_until[direction] = float("inf")
            return True
        if remote and not entry["ok"]:
            self.busy_until[direction] = self.sim.now
            self.sim.at(self.sim.now, self.abort_stream, stream)
            return True
        finish = stream["earliest"]
        if remote:
            finish = max(finish, entry["end"] + CUT_THROUGH_TAIL_NS)
        stream["finish"] = finish
        self.busy_until[direction] = finish
        self.sim.at(finish, self.finish_stream, stream)
        return True

    def release_align(self, entry, direction):
        if entry.get("aligned"):
            entry["aligned"] = False
            self.align_count[direction] -= 1

    def finish_stream(self, stream):
        if stream["aborted"]:
            return
        direction = stream["direction"]
        self.release_align(stream["entry"], direction)
        packet = stream["packet"]
        self.tx[stream["port"]].ready(stream["buffer"], packet, self.sim.now)
        if stream.get("merge"):
            self.finish_merge(direction, stream["entry"])
        self.wake(direction)
        if stream["port"] != tx_port(direction):
            self.wake(stream["port"])

    def abort_stream(self, stream):
        if stream["aborted"]:
            return
        stream["aborted"] = True
        direction = stream["direction"]
        self.release_align(stream["entry"], direction)
        self.tx[stream["port"]].discard(stream["buffer"])
        self.busy_until[direction] = self.sim.now
        entry = stream["entry"]
        packet = entry["packet"]
        if entry["kind"] == "remote" and stream["packet"].kind == "combine" \
                and self.slot_holds(packet.carrier, packet.ts):
            self.queues[direction].appendleft({"kind": "alone", "carrier": packet.carrier,
                                               "ts": packet.ts, "time": self.sim.now})
        self.wake(direction)

    def local_packet(self, carrier, mask, final, kind):
        slot = self.slots[carrier]
        contrib = dict(slot.contrib) if final else {self.index: slot.ts}
        packet = Packet(carrier, slot.ts, mask, final, slot.data, contrib)
        packet.kind = kind
        packet.source = self.name
        return packet

    def remote_copy(self, packet, kind):
        other = packet.copy()
        other.kind = kind
        other.source = self.name
        return other

    def drop_entry(self, direction, entry, counter=None):
        self.queues[direction].popleft()
        self.release_align(entry, direction)
        if counter:
            self.counters[counter] += 1
        return True

    def serve(self, direction, entry):
        """Try to start the entry at the head of the queue; True if it left the queue."""
        now = self.sim.now
        kind = entry["kind"]

        # local streams: live, backlog, replay, alone, final
        if kind in ("live", "backlog", "replay", "alone", "final"):
            if not self.slot_holds(entry["carrier"], entry["ts"]):
                return self.drop_entry(direction, entry)
            slot = self.slots[entry["carrier"]]

            # send a block once in a direction, whether live or from the backlog
            if kind in ("live", "backlog") and slot.sent[direction]:
                return self.drop_entry(direction, entry)

            # a MERGE that filled the mask may have sent the final first
            if kind == "final" and not entry.get("again") and slot.final_sent:
                return self.drop_entry(direction, entry)

            # wait for a MERGE of the slot, which can be a cross MERGE still waiting for the port
            if kind == "final" and not entry.get("again") and slot.merging:
                return False
            if kind == "final":
                packet = self.local_packet(entry["carrier"], slot.head_mask, 1,
                                           "final_again" if entry.get("again") else "final")
                slot.final_time = now
            else:
                packet = self.local_packet(entry["carrier"], self.own_bit, 0, kind)
            if not self.start_stream(direction, entry, LOCAL_FILL_NS, packet):
                return False
            if kind != "final":
                slot.sent[direction] = True
            elif not entry.get("again"):
                self.record_final(entry["carrier"])
                if slot.head_mask != self.full_mask:
                    self.counters["cnt_final_incomplete"] += 1
            return True

        packet = entry["packet"]
        role = self.roles[direction]

        # finals pass unchanged
        if kind == "forward":
            return self.start_stream(direction, entry, BLOCK_WORDS * CORE_NS,
                                     self.remote_copy(packet, "forward"))

        # a late partial handed over from the head's other direction
        if kind == "late_final":
            return self.start_stream(direction, entry, BLOCK_WORDS * CORE_NS, packet)

        if role in (OFF, FIRST):
            return self.drop_entry(direction, entry, "cnt_drop" if self.cfg.get("enable", 1) else None)

        slot = self.slots[packet.carrier]
        holds = self.slot_holds(packet.carrier, packet.ts)
        newer = slot.state != EMPTY and ts_newer(slot.ts, packet.ts)
        expired = now >= entry["deadline"] - 1e-9

        if role == HEAD:
            entry["held"] = False
            if entry.pop("claimed", False):
                slot.merging.discard(direction)

            # a partial not newer than the newest final is dropped at once, whatever its end
            newest = self.final_stamp[packet.carrier]
            if newest is not None and not ts_newer(packet.ts, newest):
                return self.drop_entry(direction, entry, "cnt_drop")
            if entry["end"] is None:
                return False
            if not entry["ok"]:
                return self.drop_entry(direction, entry)
            if holds:
                if packet.mask & slot.head_mask:
                    return self.drop_entry(direction, entry, "cnt_overlap")

                # Hold a reverse partial of a block that completed before its stretch of reverse
                # sums began, until a working partial has merged or FINAL_WAIT - LOCAL_WAIT after
                # completion, while the working receive port is up. A turned node replays blocks
                # whose working partial may have passed the break, and merging the replay first
                # would drop the complete partial as an overlap.
                work = self.cfg["work_dir"]
                release = slot.done_time + self.hold_limit_ns()
                opened = self.sum_open[direction]
                entry["held"] = direction != work and not self.break_state[rx_port(work)] \
                    and slot.head_mask == self.own_bit and opened is not None \
                    and slot.done_time < opened and now < release - 1e-9

                # release the newest held partial while at most one entry of the table is free
                if entry["held"] and self.align_count[direction] >= 7 \
                        and not any(other is not entry and other.get("held") and other["time"] > entry["time"]
                                    for other in self.queues[direction]):
                    entry["held"] = False
                if entry["held"]:
                    self.sim.at(release, self.wake, direction)
                    return False
                if slot.merging:
                    return False

                # A MERGE sends the final itself when it fills the mask or its block is past
                # FINAL_WAIT, so that the final waits for at most the stream in progress. While the
                # final replay runs on the other direction's port, or that direction holds a final
                # of another block, that direction sends the final.
                port = self.final_port()
                replaying = port != tx_port(direction) and any(other.get("again") for other in self.queues[port])
                queued = self.queued_final(port) if port != tx_port(direction) else None
                yields = queued is not None and queued != packet.carrier

                # a final that already waits for room or for the port leaves with the mask it has
                waiting = self.port_wait[port].get(1 - direction) if port != tx_port(direction) else None
                taken = waiting is not None and waiting[0]["kind"] == "final" \
                    and waiting[0]["carrier"] == packet.carrier and not waiting[0].get("again") \
                    and self.queues[port] and self.queues[port][0] is waiting[0]
                due = slot.done_time + self.cfg["final_wait"] * CORE_NS
                fills = packet.mask | slot.head_mask == self.full_mask
                closes = (fills and not self.behind_older(packet.carrier)) or now >= due - 1e-9
                sends_final = closes and not slot.final_sent and not replaying and not yields and not taken
                if not slot.final_sent and now >= due - 1e-9 and not sends_final:
                    return False

                # such a MERGE sends the final on the final port, with the merged mask
                if sends_final:
                    final = self.local_packet(packet.carrier, packet.mask | slot.head_mask, 1, "final")
                    final.contrib.update(packet.contrib)
                    if self.track_data and packet.data is not None and slot.data is not None:
                        final.data = saturating_add(slot.data, packet.data)

                    # A cross MERGE holds its block from its claim, as the RTL does, so that the
                    # final neither starts nor keeps the port while the MERGE waits for it.
                    cross = port != tx_port(direction)
                    if cross:
                        slot.merging.add(direction)
                    if not self.start_stream(direction, entry, MERGE_NS, final, port):
                        entry["claimed"] = cross
                        return False
                    entry["stream"]["merge"] = True
                    slot.merging.add(direction)
                    self.record_final(packet.carrier)
                    if final.mask != self.full_mask:
                        self.counters["cnt_final_incomplete"] += 1
                    return True
                self.queues[direction].popleft()
                slot.merging.add(direction)
                self.busy_until[direction] = now + MERGE_NS
                self.sim.at(now + MERGE_NS, self.finish_merge, direction, entry)
                return True
            if newer or expired:
                final = self.remote_copy(packet, "late_final")
                final.final = 1
                port = self.final_port()
                # only the final port passes it on: there is no path between the directions
                if port != tx_port(direction):
                    self.counters["cnt_late_local" if newer else "cnt_missing_local"] += 1
                    return self.drop_entry(direction, entry, "cnt_drop")
                if self.start_stream(direction, entry, BLOCK_WORDS * CORE_NS, final):
                    self.counters["cnt_late_local" if newer else "cnt_missing_local"] += 1
                    self.final_stamp[packet.carrier] = packet.ts
                    return True
            return False

        # member
        if holds:
            combined = self.remote_copy(packet, "combine")
            combined.mask = packet.mask | self.own_bit
            combined.contrib[self.index] = slot.ts
            if self.track_data and packet.data is not None and slot.data is not None:
                combined.data = saturating_add(packet.data, slot.data)
            cut_through = entry["end"] is None
            length = BLOCK_WORDS * CORE_NS if not cut_through else 0.0
            if self.start_stream(direction, entry, length, combined):
                slot.sent[direction] = True
                return True
            return False
        if newer or expired:
            if self.start_stream(direction, entry, BLOCK_WORDS * CORE_NS, self.remote_copy(packet, "pass")):
                self.counters["cnt_late_local" if newer else "cnt_missing_local"] += 1
                return True
        return False

    def finish_merge(self, direction, entry):
        packet = entry["packet"]
        self.release_align(entry, direction)
        slot = self.slots[packet.carrier]
        slot.merging.discard(direction)
        self.busy_until[direction] = self.sim.now
        if slot.ts == packet.ts and slot.state == COMPLETE:
            slot.head_mask |= packet.mask
            slot.contrib.update(packet.contrib)
            if self.track_data and packet.data is not None and slot.data is not None:
                slot.data = saturating_add(slot.data, packet.data)
            if slot.head_mask == self.full_mask and slot.final_due:
                self.final_timeout(packet.carrier, slot.ts)
            elif slot.head_mask == self.full_mask and self.behind_older(packet.carrier):
                slot.full_wait = True
            elif slot.head_mask == self.full_mask:
                self.queue_final(packet.carrier)
            elif slot.final_due and not slot.merging:
                self.final_timeout(packet.carrier, slot.ts)
        self.wake_all()

    def record_tx(self, port, packet, time):
        self.sent_log.append((time, port, packet))


# ring of up to eight nodes
class Ring:
    """Nodes 0 to size-1 with sums eastbound, node 0 first and the last node the head.

    Link k joins node k (west end) to node k+1 (east end); the last link joins the
    head to node 0 through the fronthaul partner, which takes final sums off the ring.
    """

    def __init__(self, size=8, latency_ns=0.0, config=None, track_data=False):
        self.sim = Simulator()
        self.size = size
        self.latency = latency_ns
        base = dict(DEFAULT_CONFIG)
        base.update(config or {})
        self.config = base
        self.nodes = []
        for index in range(size):
            node_config = dict(base)
            node_config.update(node_index=index, ring_size=size, head_index=size - 1, work_dir=EAST,
                               role_west=CFG_MEMBER)
            if index == 0:
                node_config["role_east"] = CFG_FIRST
            elif index == size - 1:
                node_config["role_east"] = CFG_HEAD
            else:
                node_config["role_east"] = CFG_MEMBER
            if index == size - 1:
                node_config["role_west"] = CFG_HEAD
            window = base.get("replay_window_per_node")
            if window:
                node_config["replay_window"] = window(index, index == size - 1)
            self.nodes.append(Node(self.sim, node_config, f"node{index}", track_data))
        self.cut = None
        self.carriers = CARRIERS
        self.fronthaul = {}
        self.partner_heard = {True: 0.0, False: 0.0}
        self.open_entries = {}
        for index, node in enumerate(self.nodes):
            east_neighbour = (index + 1) % size
            node.tx[EAST].sink = self._make_sink(index, EAST, east_neighbour)
            node.tx[WEST].sink = self._make_sink(index, WEST, (index - 1) % size)
            for port in (EAST, WEST):
                node.tx[port].idle_ring_cycles = base["idle_interval"]
                node.tx[port].schedule_idle(0.0)
        self.sim.at(0.0, self._partner_idle, True)
        self.sim.at(0.0, self._partner_idle, False)

    def link_of(self, sender, port):
        return sender if port == EAST else (sender - 1) % self.size

    def _make_sink(self, sender, port, receiver):
        def sink(packet, time):
            link = self.link_of(sender, port)
            eastbound = port == EAST
            travel = self.latency
            cut = self.cut
            if cut is not None and (cut["link"] != link or cut["fibre"] not in (None, port)):
                cut = None
            distance = None
            if cut is not None:
                distance = cut["position"] if eastbound else 1.0 - cut["position"]

            # the fronthaul partner sits in the middle of the head's link: it takes finals off,
            # forwards other sums and sends its own idle packets on both halves
            if link == self.size - 1:
                if distance is not None and distance < 0.5 and time + distance * travel >= cut["time"]:
                    return
                self.sim.at(time + travel / 2, self._partner_hear, eastbound)
                if packet.ptype != 1:
                    return
                if packet.final:
                    self.sim.at(time + travel / 2, self._fronthaul, packet.copy())
                    return
                good = True
                if distance is not None and distance >= 0.5:
                    reach = time + distance * travel
                    if reach >= cut["time"]:
                        return
                    good = reach + PACKET_NS < cut["time"]
                receive_port = WEST if eastbound else EAST
                item = packet.copy()
                item.rfail = self.partner_rfail(eastbound, time + travel / 2)
                self.sim.at(time + travel, self._deliver, self.nodes[receiver], receive_port, item, good)
                return

            good = True
            if distance is not None:
                reach = time + distance * travel
                if reach >= cut["time"]:
                    return
                tail = PACKET_NS if packet.ptype == 1 else RING_NS
                good = reach + tail < cut["time"]
            item = packet.copy()
            item.rfail = packet.rfail
            receive_port = WEST if eastbound else EAST
            self.sim.at(time + travel, self._deliver, self.nodes[receiver], receive_port, item, good)
        return sink

    def _partner_hear(self, eastbound):
        self.partner_heard[eastbound] = self.sim.now

    def partner_rfail(self, eastbound, time):
        """The partner's flag on a packet that it sends on, set by its watchdog on the other half."""
        return int(time - self.partner_heard[not eastbound] > self.config["watchdog"] * CORE_NS)

    def _partner_idle(self, eastbound):
        """Idle packet from the partner to node 0 (eastbound) or to the head (westbound)."""
        period = (self.config["idle_interval"] + 1) * RING_NS
        self.sim.at(self.sim.now + period, self._partner_idle, eastbound)
        cut = self.cut
        if cut is not None and cut["link"] == self.size - 1 and cut["fibre"] in (None, EAST if eastbound else WEST):
            blocked = cut["position"] >= 0.5 if eastbound else cut["position"] <= 0.5
            if blocked and self.sim.now >= cut["time"]:
                return
        node = self.nodes[0] if eastbound else self.nodes[self.size - 1]
        idle = Packet(0, 0, 0, ptype=0)
        idle.rfail = self.partner_rfail(eastbound, self.sim.now)
        self.sim.at(self.sim.now + self.latency / 2, self._deliver, node, WEST if eastbound else EAST, idle, True)

    def _deliver(self, node, port, packet, good):
        entry = node.rx_header(port, packet)
        if packet.ptype == 1:
            self.sim.at(self.sim.now + PACKET_NS, node.rx_end, entry, good)

    def _fronthaul(self, packet):
        key = (packet.carrier, packet.ts)
        if key not in self.fronthaul:
            self.fronthaul[key] = (self.sim.now, packet)

    def dfe_pattern(self, periods, pattern="live", skew_ns=0.0, carriers=CARRIERS):
        # Live slots stay a sixteenth of the period with fewer carriers, so the last slots are left empty.
        self.carriers = carriers
        for period in range(periods):
            for carrier in range(carriers):
                if pattern == "burst":
                    offset = carrier * BLOCK_WORDS * CORE_NS
                else:
                    offset = carrier * BLOCK_NS / CARRIERS
                start = period * BLOCK_NS + offset
                ts = period * 256
                for index, node in enumerate(self.nodes):
                    node.dfe_block(carrier, ts, None, start + index * skew_ns)

    def break_link(self, link, time, position=0.5, fibre=None):
        self.cut = {"link": link, "time": time, "position": position, "fibre": fibre}

    def run(self, until):
        self.sim.run(until)

    def results(self, periods):
        """Per block: fronthaul arrival, mask and whether every contribution was of that block."""
        full = (1 << self.size) - 1
        rows = []
        for period in range(periods):
            ts = period * 256
            for carrier in range(self.carriers):
                found = self.fronthaul.get((carrier, ts))
                if found is None:
                    rows.append((carrier, ts, None, 0, False))
                    continue
                time, packet = found
                consistent = all(value == ts for value in packet.contrib.values())
                rows.append((carrier, ts, time, packet.mask, consistent and packet.mask == full))
        return rows


DEFAULT_CONFIG = {
    "node_index": 0, "ring_size": 8, "head_index": 7, "work_dir": EAST,
    "role_east": CFG_MEMBER, "role_west": CFG_MEMBER, "enable": 1, "shift": 3,
    "watchdog": 2000, "idle_interval": 64, "replay_window": 4000, "local_wait": 600,
    "final_wait": 1500, "final_replay": True,
}

# largest wait of a block at the first node when the DFE sends 16 blocks back to back
FIRST_NODE_QUEUEING_NS = 15 * (PACKET_NS - BLOCK_WORDS * CORE_NS)

# recommended ring settings (core cycles, ring cycles)
RING_SETTINGS = {
    "idle_interval": 8,
    "watchdog": 150,
    "local_wait": 600,
    "final_wait": 1960,
}

# hand figures of the ring-latency budget (ns)
DECLARE_NS = 3.8
WINDOW_MARGIN_NS = 20.0


def send_delay(index, latency_ns):
    """Time from local_done to the header leaving node k, with node 0 first and no queueing."""
    return LOCAL_FILL_NS + TX_CROSS_NS + index * (latency_ns + HOP_NS)


def replay_window_for(latency_ns, watchdog, margin_ns=WINDOW_MARGIN_NS, queueing_ns=0.0):
    """Replay window of node k in core cycles.

    The oldest block that node k can have lost completed
    S + k (hop + L) + P + 2L + D + 3.8 ns before the declaration, where S is the
    first node's send delay. A cut at the far end of the link takes the tail of the
    block after one crossing, and the neighbour's last header needs a second one back.
    """
    def window(index, head=False):
        span = send_delay(index, latency_ns) + PACKET_NS + 2 * latency_ns + watchdog * CORE_NS
        span += DECLARE_NS + margin_ns + queueing_ns

        # the head's window serves its final replay, and a final leaves a MERGE and a fill
        # after the last partial's header, not a cut-through hop
        if head:
            span += PACKET_NS + MERGE_NS + LOCAL_FILL_NS + TX_CROSS_NS - HOP_NS
        return int(span / CORE_NS)
    return window


def ring_run(latency_ns, link, phase, position=0.5, pattern="live", size=8, fibre=None,
             settings=None, periods=4, carriers=CARRIERS):
    """One ring run with a break; returns (rows, ring)."""
    config = dict(RING_SETTINGS)
    config.update(settings or {})
    if "replay_window_per_node" not in config and "replay_window" not in (settings or {}):
        queueing = FIRST_NODE_QUEUEING_NS if pattern == "burst" else 0.0
        config["replay_window_per_node"] = replay_window_for(latency_ns, config["watchdog"], queueing_ns=queueing)
    ring = Ring(size, latency_ns, config)
    ring.dfe_pattern(periods + 1, pattern, carriers=carriers)
    if link is not None:
        ring.break_link(link, BLOCK_NS + phase, position, fibre)
    ring.run((periods + 1) * BLOCK_NS + 3000.0)
    return ring.results(periods), ring


def main():
    parser = argparse.ArgumentParser(description="Run the ring model once and print the final sums.")
    parser.add_argument("--latency", type=float, default=20.0, help="per-crossing link latency in ns")
    parser.add_argument("--link", type=int, default=None, help="link to break (0 to size-1)")
    parser.add_argument("--phase", type=float, default=0.0, help="break time after the first block period, ns")
    parser.add_argument("--position", type=float, default=0.5, help="cut position from the west end, 0 to 1")
    parser.add_argument("--fibre", choices=["east", "west"], default=None, help="cut one fibre only")
    parser.add_argument("--pattern", choices=["live", "burst"], default="live")
    parser.add_argument("--size", type=int, default=8)
    parser.add_argument("--carriers", type=int, default=CARRIERS, help="carriers per block period")
    args = parser.parse_args()
    fibre = None if args.fibre is None else (EAST if args.fibre == "east" else WEST)
    print(f"ring of {args.size}, {args.carriers} carriers, link latency {args.latency} ns, break at link {args.link}")
    rows, ring = ring_run(args.latency, args.link, args.phase, args.position, args.pattern, args.size, fibre,
                          carriers=args.carriers)
    full = sum(1 for row in rows if row[4])
    for carrier, ts, time, mask, good in rows:
        when = "never" if time is None else f"{time:9.1f} ns"
        print(f"ts {ts:5d} carrier {carrier:2d} mask {mask:02x} {when} {'full' if good else 'COUNTED'}")
    print(f"{full} of {len(rows)} final sums full")
    for node in ring.nodes:
        counted = {name: value for name, value in node.counters.items() if value}
        print(f"{node.name}: {counted}")


if __name__ == "__main__":
    main()
