#!/usr/bin/env python3
"""Bingol-URC testbench vectors"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ring_model as rm

GENERATOR = "model/gen_cases.py"

# script operations, shared with tb/bingol_urc_tb.sv
OP_END = 0x00
OP_WAIT = 0x01
OP_WAIT_UNTIL = 0x02
OP_REG_WRITE = 0x03
OP_REG_READ = 0x04
OP_DFE_BLOCK = 0x05
OP_RX_PACKET = 0x06
OP_EXPECT = 0x07
OP_WAIT_EXPECT = 0x08
OP_RESET = 0x09
OP_LINK = 0x0A
OP_RFAIL = 0x0B
OP_MARK = 0x0C
OP_TX_READY = 0x0D
OP_POLL_REG = 0x0E
OP_DFE_DRAIN = 0x10
OP_SET_BASE = 0x11
OP_REG_HOLD = 0x12
OP_IDLE_CHECK = 0x13
OP_RFAIL_PULSE = 0x14
OP_REG_SUM = 0x15
OP_REPEAT_CHECK = 0x16
OP_REG_SEEN = 0x17
OP_IDLE_PRESENT = 0x18
OP_REG_HOLD_GAP = 0x19
OP_REG_READ_RESET = 0x1A
OP_TAG = 0x1B
OP_REG_TAGGED = 0x1C
OP_WINDOW = 0x1D
OP_RX_IDLE = 0x1E
OP_FINAL_CHECK = 0x1F

# port and domain numbers
EAST_PORT, WEST_PORT = 0, 1
CORE, EAST_RX, WEST_RX, RING_TX, REG = 0, 1, 2, 3, 4

# flags
DFE_WRONG_CARRIER = 1
DFE_SHORT = 2
DFE_STRAY = 4
RX_ERROR = 1
RX_IDLE_CUT = 2
RX_GHOST = 8
RX_HEADER_ONLY = 16
RX_GAPS = 32
RX_SHORT = 64
RX_SOP_END = 128
RX_STOP = 256
RX_RFAIL_AFTER = 512
READY_SLOW = 2
READY_STALLS = 3
READY_HOLD = 4
CHECK_CARRY = 1
CHECK_EARLY = 2
CHECK_COUNT = 4
EXPECT_OPTIONAL = 1
EXPECT_EITHER_PORT = 2
EXPECT_SAME_PAYLOAD = 4
LINK_NORMAL, LINK_SILENT, LINK_STOPPED, LINK_RFAIL = 0, 1, 2, 3
DONT_CARE = 2

# registers
REG_ID, REG_RING, REG_SHIFT, REG_WATCHDOG, REG_IDLE, REG_WINDOW = 0x00, 0x01, 0x02, 0x03, 0x04, 0x05
REG_LOCAL_WAIT, REG_FINAL_WAIT, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE = 0x06, 0x07, 0x08, 0x09, 0x0A
COUNTER_BASE = 0x10

LISTING = False

# bench timing as the model sees it (ns after the bench presents the first beat or word)
DFE_LATENCY_NS = 3 * rm.CORE_NS
RX_LATENCY_NS = 3 * rm.RING_NS + 4 * rm.CORE_NS
RX_WORD_NS = rm.RING_NS * 1.0004


def counter_address(name):
    return COUNTER_BASE + rm.COUNTER_NAMES.index(name)


def ring_register(node_index, ring_size, head_index, work_dir, role_east, role_west, enable=1):
    value = node_index | (ring_size - 1) << 4 | head_index << 8 | work_dir << 12
    return value | role_east << 16 | role_west << 18 | enable << 24


class Script:
    """Builds one run's script and feeds the same stimulus to the node model."""

    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.records = []
        self.sim = None
        self.node = None
        self.dfe_free = 0
        self.rx_free = [0, 0]
        self.optional_windows = []
        self.expect_count = 0
        self.link_changes = [[], []]
        self.idles_until = [0, 0]
        self.optional_keys = set()
        self.optional_sends = set()
        self.free_live_order = False
        self.live_group = {}
        self.manual = []
        self.manual_keys = set()
        self.choice_count = 0
        self.free_order = {}
        self.either_choices = set()
        self.tags = {}
        self.windows = {}

    # records
    def record(self, op, select=0, *args):
        value = op << 248 | (select & 0xFF) << 240
        for k, argument in enumerate(args):
            value |= (argument & rm.MASK32) << (32 * k)
        self.records.append(f"{value:064x}")

    def mark(self, text):
        data = text.encode("ascii")[:28]
        value = OP_MARK << 248
        for k, byte in enumerate(data):
            value |= byte << (8 * (27 - k))
        self.records.append(f"{value:064x}")

    def wait(self, cycles):
        self.record(OP_WAIT, 0, cycles)

    def wait_until(self, cycle):
        self.record(OP_WAIT_UNTIL, 0, cycle)

    def reg_write(self, address, data):
        self.record(OP_REG_WRITE, 0, address, data)
        if self.node is not None:
            self.apply_register(address, data)

    def reg_read(self, address, expected, mask=rm.MASK32, response=0x82):
        self.record(OP_REG_READ, 0, address, expected, mask, response)

    def reg_sum(self, first, second, expected):
        """Two registers whose values must add up to `expected`."""
        self.record(OP_REG_SUM, 0, first, second, expected)

    def reg_seen(self, address, first_choice, last_choice, expected):
        """A register plus the packets of these choices that have left must come to `expected`."""
        self.record(OP_REG_SEEN, 0, address, first_choice, last_choice, expected)

    def poll(self, address, expected, mask, timeout_cycles):
        self.record(OP_POLL_REG, 0, address, expected, mask, timeout_cycles)

    def link(self, port, mode):
        self.record(OP_LINK, port, mode)

    def rfail(self, port, value):
        self.record(OP_RFAIL, port, value)

    def tx_ready(self, port, mode, period=0, length=0):
        """Set the MAC's ready pattern; READY_STALLS with a `length` holds every stall for that many ring cycles."""
        self.record(OP_TX_READY, port, mode, period, length)

    def reset(self, domain, cycles, access=1):
        self.record(OP_RESET, domain, cycles, access)

    def wait_expect(self, timeout):
        self.record(OP_WAIT_EXPECT, 0, timeout)

    def drain(self):
        self.record(OP_DFE_DRAIN)

    def reg_hold(self, address, expected, delay=0):
        self.record(OP_REG_HOLD, 0, address, expected, delay)

    def idle_check(self, port, interval):
        self.record(OP_IDLE_CHECK, port, interval)

    def repeat_check(self, port, on):
        """Fail on a block (carrier, ts) that leaves `port` twice as a non-final sum, while on."""
        self.record(OP_REPEAT_CHECK, port, on)

    def reg_hold_gap(self, address, expected, gap, response=0x82):
        """A read of `address`, then `gap` idle cycles and a frame of another node, which leaves whole after
        the response, with a cycle of valid at 0 between them."""
        self.record(OP_REG_HOLD_GAP, 0, address, response, expected, gap)

    def reg_read_reset(self, address, expected, delay_ns, hold=50, response=0x82):
        """A read of `address` with a core reset of `hold` cycles `delay_ns` after its last byte."""
        self.record(OP_REG_READ_RESET, 0, address, response, expected, delay_ns, hold)

    def reg_tagged(self, address, tag, total=0, same=False):
        """Counter `address` and the packets sent under `tag` add up to `total`, or are equal if `same`."""
        self.record(OP_REG_TAGGED, 0, address, tag, total, 1 if same else 0)

    def idle_present(self, port, interval):
        """Check every idle header on `port` against the last word moved; 0 turns the check off."""
        self.record(OP_IDLE_PRESENT, port, interval)

    def rfail_pulse(self, port, phase_bin, bins):
        """One idle header with rfail and one without on the next ring cycle.

        The bench sends the pair from the first ring edge whose phase against core_clk falls in
        `phase_bin` of `bins`, so that a sweep of the bins covers every way that core_clk can
        sample a level one ring cycle long.
        """
        self.record(OP_RFAIL_PULSE, port, phase_bin, bins)

    def rfail_pulse_model(self, port, cycle):
        """The same pair as the model sees it, sent at `cycle`."""
        receive = rm.WEST if port == WEST_PORT else rm.EAST
        for offset, flag in ((0.0, 1), (rm.RING_NS, 0)):
            idle = rm.Packet(0, 0, 0, ptype=0)
            idle.rfail = flag
            self.sim.at(cycle * rm.CORE_NS + RX_LATENCY_NS + offset, self.node.rx_header, receive, idle)

    def expect_choice(self, cycle, port, packets, optional=False):
        """Exactly one of `packets` must leave on `port` (at most one if optional).

        The model's packets of these keys are dropped.
        """
        self.choice_count += 1
        for packet in packets:
            self.manual.append((cycle * rm.CORE_NS, port, packet, self.choice_count))
            self.manual_keys.add((packet.carrier, packet.ts))
            if optional:
                self.optional_keys.add((packet.carrier, packet.ts))

    def expect_either_port(self, label, repeat_port):
        """Each final that the model has sent so far must leave on one of the two ports.

        It may leave once more on `repeat_port`, as the head's final replay sends it, and
        never a third time. The finals may come in any order between carriers.
        """
        for time, _, packet in self.node.sent_log:
            if packet.ptype != 1 or not packet.final or packet.kind == "final_again":
                continue
            self.choice_count += 1
            self.either_choices.add(self.choice_count)
            for port in (EAST_PORT, WEST_PORT, repeat_port):
                self.manual.append((time, port, packet, self.choice_count))
            self.manual_keys.add((packet.carrier, packet.ts))
            self.free_order[(packet.carrier, packet.ts)] = label

    def rx_idle(self, port, interval):
        """The neighbour on `port` sends an idle packet after `interval` quiet ring cycles (24 until set)."""
        self.record(OP_RX_IDLE, port, interval)

    def final_check(self, port, flags, final_wait=0, margin=0, lead_older=0, lead_merge=0, own=0x80, full=0xFF):
        """Check every final on `port` against the partials that ended good and the early send; 0 turns it off.

        CHECK_CARRY: a final carries every partial of its block that ended good `margin` cycles before
        its header. CHECK_EARLY: a final that left before its own FINAL_WAIT needs an owed block whose
        age plus `lead_older` per older owed block and `lead_merge` per waiting MERGE reached FINAL_WAIT.
        CHECK_COUNT only counts the finals and the blocks closed without one.
        """
        self.record(OP_FINAL_CHECK, port, flags, final_wait, margin, lead_older, lead_merge, own, full)

    def window(self, port, carrier, ts, mask, first, last=None):
        """The header of this packet must leave `port` from cycle `first` to cycle `last` of the part."""
        self.windows[(port, carrier, ts & rm.MASK32, mask)] = (first, rm.MASK32 if last is None else last)

    def end(self):
        self.record(OP_END)

    # model
    def start_model(self, config):
        self.flush_expect()
        self.sim = rm.Simulator()
        self.node = rm.Node(self.sim, config, "dut")
        self.dfe_free = 0
        self.rx_free = [0, 0]
        self.link_changes = [[], []]
        self.idles_until = [0, 0]
        self.record(OP_SET_BASE)

    def link_mode(self, port, cycle, mode):
        """Tell the model that the neighbour on `port` changes mode at `cycle`."""
        self.link_changes[port].append((cycle, mode))

    def mode_at(self, port, cycle):
        mode = LINK_NORMAL
        for when, value in sorted(self.link_changes[port]):
            if when <= cycle:
                mode = value
        return mode

    def inject_idles(self, until_cycle, step=100):
        for port in (EAST_PORT, WEST_PORT):
            receive = rm.WEST if port == WEST_PORT else rm.EAST
            cycle = self.idles_until[port]
            while cycle < until_cycle:
                mode = self.mode_at(port, cycle)
                if mode in (LINK_NORMAL, LINK_RFAIL):
                    idle = rm.Packet(0, 0, 0, ptype=0)
                    idle.rfail = 1 if mode == LINK_RFAIL else 0
                    self.sim.at(cycle * rm.CORE_NS + RX_LATENCY_NS, self.node.rx_header, receive, idle)
                cycle += step
            # the neighbour sends one last idle packet as it goes silent
            for when, mode in self.link_changes[port]:
                if self.idles_until[port] <= when < until_cycle and mode != LINK_NORMAL:
                    idle = rm.Packet(0, 0, 0, ptype=0)
                    if mode == LINK_SILENT:
                        self.sim.at(when * rm.CORE_NS + RX_LATENCY_NS, self.node.rx_header, receive, idle)
            self.idles_until[port] = max(cycle, until_cycle)

    def apply_register(self, address, data):
        config = self.node.cfg
        if address == REG_RING:
            config.update(node_index=data & 7, ring_size=((data >> 4) & 7) + 1, head_index=(data >> 8) & 7,
                          work_dir=(data >> 12) & 1, role_east=(data >> 16) & 3, role_west=(data >> 18) & 3,
                          enable=(data >> 24) & 1)
            self.node.update_roles()
        elif address == REG_SHIFT:
            config["shift"] = data & 7
        elif address == REG_WATCHDOG:
            config["watchdog"] = data
        elif address == REG_WINDOW:
            config["replay_window"] = data
        elif address == REG_LOCAL_WAIT:
            config["local_wait"] = data
        elif address == REG_FINAL_WAIT:
            config["final_wait"] = data

    def dfe(self, carrier, ts, seed, amplitude, start, flags=0, parameter=0):
        """Queue a DFE block; returns the cycle at which its first beat is offered."""
        start = max(start, self.dfe_free)
        self.record(OP_DFE_BLOCK, carrier, ts, seed, amplitude, start, flags, parameter)
        if flags & DFE_STRAY:
            start += parameter
            self.node.counters["cnt_ingress_drop"] += 1
        samples = rm.stimulus_block(seed, amplitude)
        time = start * rm.CORE_NS + DFE_LATENCY_NS
        if flags & DFE_WRONG_CARRIER:
            self.node.dfe_block(carrier, ts, samples, time, beats_ok=parameter)
            self.dfe_free = start + rm.BLOCK_WORDS
        elif flags & DFE_SHORT:
            self.node.dfe_block(carrier, ts, samples, time, beats_ok=parameter)
            self.dfe_free = start + parameter
        else:
            self.node.dfe_block(carrier, ts, samples, time)
            self.dfe_free = start + rm.BLOCK_WORDS
        return start

    def rx(self, port, carrier, ts, mask, seed, amplitude, start, final=0, flags=0, rfail=0, parameter=0,
           cut_after=None):
        """Queue a sum packet from a neighbour; returns the cycle of its header."""
        start = max(start, self.rx_free[port])
        header = rm.header_low(1, final, rfail, carrier, mask, 32, ts)
        self.record(OP_RX_PACKET, port, header & rm.MASK32, header >> 32, seed, amplitude, start, flags, parameter)
        self.rx_free[port] = start + int(34 * rm.RING_NS / rm.CORE_NS) + 2
        if flags & RX_GHOST:
            return start
        packet = rm.Packet(carrier, ts, mask, final, rm.stimulus_block(seed, amplitude))
        packet.rfail = rfail
        arrival = start * rm.CORE_NS + RX_LATENCY_NS
        receive = rm.WEST if port == WEST_PORT else rm.EAST
        holder = {}

        def header_event():
            holder["entry"] = self.node.rx_header(receive, packet)

        def end_event(good):
            self.node.rx_end(holder.get("entry"), good)

        self.sim.at(arrival, header_event)
        if flags & RX_HEADER_ONLY:
            self.rx_free[port] = start + 4
            self.sim.at(arrival + RX_WORD_NS, end_event, False)
        elif flags & RX_IDLE_CUT:
            self.sim.at(arrival + (parameter + 1) * RX_WORD_NS, end_event, False)
        elif flags & RX_GAPS:
            self.rx_free[port] = start + int((1 + 32 * (parameter + 1)) * rm.RING_NS / rm.CORE_NS) + 4
            self.sim.at(arrival + 32 * (parameter + 1) * RX_WORD_NS, end_event, True)
        elif cut_after is None:
            self.sim.at(arrival + 32 * RX_WORD_NS, end_event, not flags & RX_ERROR)
        else:
            self.sim.at((start + cut_after) * rm.CORE_NS + RX_LATENCY_NS, end_event, False)
        return start

    def rx_train(self, port, blocks, start):
        """Queue sum packets that follow each other on `port` with no idle cycle between them.

        Each block is (carrier, ts, mask, seed, amplitude, final). The bench starts a queued packet
        on the ring edge after the one before has ended, so every packet gets the same start cycle.
        Returns the cycle of the first header.
        """
        start = max(start, self.rx_free[port])
        receive = rm.WEST if port == WEST_PORT else rm.EAST
        first = start * rm.CORE_NS + RX_LATENCY_NS
        for order, (carrier, ts, mask, seed, amplitude, final) in enumerate(blocks):
            header = rm.header_low(1, final, 0, carrier, mask, 32, ts)
            self.record(OP_RX_PACKET, port, header & rm.MASK32, header >> 32, seed, amplitude, start, 0, 0)
            packet = rm.Packet(carrier, ts, mask, final, rm.stimulus_block(seed, amplitude))
            arrival = first + order * 33 * RX_WORD_NS
            holder = {}

            def header_event(packet=packet, holder=holder):
                holder["entry"] = self.node.rx_header(receive, packet)

            def end_event(holder=holder):
                self.node.rx_end(holder.get("entry"), True)

            self.sim.at(arrival, header_event)
            self.sim.at(arrival + 32 * RX_WORD_NS, end_event)
        self.rx_free[port] = start + int((33 * len(blocks) + 1) * rm.RING_NS / rm.CORE_NS) + 2
        return start

    def rx_burst(self, port, blocks, start):
        """Queue sum packets back to back on `port`, each with its own ending.

        Each block is (carrier, ts, mask, seed, amplitude, flags, parameter). RX_SHORT ends a
        packet with eop on payload word `parameter`, RX_SOP_END puts sop in place of the eop,
        and RX_ERROR sets error on the eop word. Returns the cycle of the first header and the
        arrival of each packet's last word in ns after the script base.
        """
        start = max(start, self.rx_free[port])
        receive = rm.WEST if port == WEST_PORT else rm.EAST
        arrival = start * rm.CORE_NS + RX_LATENCY_NS
        last_words = []
        for carrier, ts, mask, seed, amplitude, flags, parameter in blocks:
            header = rm.header_low(1, 0, 0, carrier, mask, 32, ts)
            self.record(OP_RX_PACKET, port, header & rm.MASK32, header >> 32, seed, amplitude, start, flags,
                        parameter)
            packet = rm.Packet(carrier, ts, mask, 0, rm.stimulus_block(seed, amplitude))
            words = parameter if flags & RX_SHORT else 32
            good = not flags & (RX_SHORT | RX_SOP_END | RX_ERROR)
            holder = {}

            def header_event(packet=packet, holder=holder):
                holder["entry"] = self.node.rx_header(receive, packet)

            def end_event(holder=holder, good=good):
                self.node.rx_end(holder.get("entry"), good)

            self.sim.at(arrival, header_event)
            self.sim.at(arrival + words * RX_WORD_NS, end_event)
            last_words.append(arrival - RX_LATENCY_NS + words * RX_WORD_NS)
            arrival += (words + 1) * RX_WORD_NS
        self.rx_free[port] = int((arrival - RX_LATENCY_NS) / rm.CORE_NS) + 4
        return start, last_words

    def rx_raw(self, port, header, start, flags=0, parameter=0, counter=None):
        """Queue a packet with any header; the model only counts `counter`."""
        start = max(start, self.rx_free[port])
        self.record(OP_RX_PACKET, port, header & rm.MASK32, header >> 32, 1, 8, start, flags, parameter)
        self.rx_free[port] = start + int(34 * rm.RING_NS / rm.CORE_NS) + 2
        if counter:
            self.node.counters[counter] += 1
        return start

    def optional_between(self, first_cycle, last_cycle):
        """Expected packets that leave the model between these cycles may or may not appear."""
        self.optional_windows.append((first_cycle * rm.CORE_NS, last_cycle * rm.CORE_NS))

    def run_model(self, until_cycle):
        self.inject_idles(until_cycle + 200)
        self.sim.run(until_cycle * rm.CORE_NS)

    def flush_expect(self, ahead_ns=40000.0):
        """Write an EXPECT with its payload for every packet that the model sent."""
        if self.node is None:
            return
        self.inject_idles(int((self.sim.now + ahead_ns) / rm.CORE_NS))
        self.sim.run(self.sim.now + ahead_ns)
        log = [(time, port, packet, 0) for time, port, packet in self.node.sent_log
               if (packet.carrier, packet.ts) not in self.manual_keys]
        log = sorted(log + self.manual, key=lambda item: item[0])
        previous = None
        for time, port, packet, choice in log:
            if packet.ptype != 1:
                continue
            optional = any(low <= time <= high for low, high in self.optional_windows)
            optional = optional or (packet.carrier, packet.ts) in self.optional_keys
            optional = optional or (port, packet.carrier, packet.ts) in self.optional_sends
            optional = optional or (port, packet.carrier, packet.ts, packet.mask) in self.optional_sends
            optional = optional or packet.kind == "final_again"
            if LISTING:
                print(f"  {self.name} expect {self.expect_count:3d} at {time / rm.CORE_NS:7.0f} "
                      f"{'east' if port == 0 else 'west'} tx {packet.kind:10s} c{packet.carrier:<2d} "
                      f"ts {packet.ts:08x} mask {packet.mask:02x} final {packet.final}"
                      f"{' optional' if optional else ''}")
            header = rm.header_low(1, packet.final, 0, packet.carrier, packet.mask, 32, packet.ts)
            group = self.expect_count
            if packet.kind == "live" and self.free_live_order:
                group = self.live_group.setdefault((port, packet.ts), self.expect_count)
            if choice:
                group = self.live_group.setdefault(("choice", choice), self.expect_count)
            label = self.free_order.get((packet.carrier, packet.ts))
            if label is not None:
                group = self.live_group.setdefault(("free", label), self.expect_count)
            flags = EXPECT_OPTIONAL if optional else 0
            if choice in self.either_choices:
                flags |= EXPECT_EITHER_PORT
            if packet is previous:
                flags |= EXPECT_SAME_PAYLOAD
            self.record(OP_EXPECT, port, header & rm.MASK32, header >> 32, flags, self.expect_count, group, choice)
            self.expect_count += 1
            if packet is not previous:
                for word in rm.payload_words(packet.data):
                    self.records.append(f"{word:064x}")
            previous = packet
            tag = self.tags.get((port, packet.carrier, packet.ts, packet.mask))
            if tag is not None:
                self.record(OP_TAG, 0, self.expect_count - 1, tag)
            window = self.windows.get((port, packet.carrier, packet.ts, packet.mask))
            if window is not None:
                self.record(OP_WINDOW, port, self.expect_count - 1, *window)
        self.node.sent_log = []
        self.optional_windows = []
        self.manual = []

    def counters(self):
        return self.node.counters

    def write(self, folder):
        self.flush_expect()
        path = Path(folder) / f"{self.name}.hex"
        with open(path, "w") as handle:
            handle.write(f"// {self.title}. Generated by {GENERATOR}; do not edit.\n")
            handle.write("\n".join(self.records))
            handle.write("\n")
        return path, len(self.records)


def member_config(index=3, size=8, work_dir=rm.EAST, **extra):
    config = dict(rm.DEFAULT_CONFIG)
    config.update(node_index=index, ring_size=size, head_index=size - 1, work_dir=work_dir,
                  role_east=rm.CFG_MEMBER, role_west=rm.CFG_MEMBER)
    config.update(extra)
    return config


def configure(script, config):
    """Program the node through the register ring."""
    role_east = config["role_east"]
    role_west = config["role_west"]
    script.reg_write(REG_SHIFT, config["shift"])
    script.reg_write(REG_WATCHDOG, config["watchdog"])
    script.reg_write(REG_IDLE, config["idle_interval"])
    script.reg_write(REG_WINDOW, config["replay_window"])
    script.reg_write(REG_LOCAL_WAIT, config["local_wait"])
    script.reg_write(REG_FINAL_WAIT, config["final_wait"])
    script.reg_write(REG_RING, ring_register(config["node_index"], config["ring_size"], config["head_index"],
                                             config["work_dir"], role_east, role_west))
    script.reg_read(REG_RING, ring_register(config["node_index"], config["ring_size"], config["head_index"],
                                            config["work_dir"], role_east, role_west))


def start(script, config):
    configure(script, config)
    script.start_model(config)
    script.node.cfg.update(config)
    script.node.update_roles()


def seed_of(run, carrier, ts, node):
    return (run * 0x01000193 ^ carrier * 0x9E37 ^ ts * 0x45D9F3B ^ node * 0x27D4EB2D) & rm.MASK32


def member_round(script, base, ts, run_id, partial_mask=0x07, spacing=94, lead=40, carriers=range(16),
                 amplitude=14, port=WEST_PORT, partials=True):
    """16 DFE blocks back to back and a partial for each from the upstream neighbour."""
    own = script.node.index
    headers = []
    for order, carrier in enumerate(carriers):
        script.dfe(carrier, ts, seed_of(run_id, carrier, ts, own), 16, base + order * rm.BLOCK_WORDS)
    if not partials:
        return headers
    for order, carrier in enumerate(carriers):
        when = base + (order + 1) * rm.BLOCK_WORDS + lead + order * (spacing - rm.BLOCK_WORDS)
        headers.append(script.rx(port, carrier, ts, partial_mask, seed_of(run_id, carrier, ts, 9), amplitude, when))
    return headers


# runs
def run_workload():
    script = Script("workload", "Sustained workload at node 3, blocks back to back for 16 carriers")
    config = member_config(3)
    script.mark("workload: member node 3")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    rounds = 6
    period = 1536
    for number in range(rounds):
        member_round(script, 200 + number * period, 0x1000 + 256 * number, 1)
    script.run_model(200 + rounds * period + 3000)
    script.flush_expect()
    script.wait_expect(200 + rounds * period + 20000)
    script.reg_read(counter_address("cnt_missing_local"), 0)
    script.reg_read(counter_address("cnt_late_local"), 0)
    script.reg_read(counter_address("cnt_align_overflow_e"), 0)
    script.reg_read(counter_address("cnt_final_lost"), 0)
    restart_core(script)
    burst_final_parts(script)
    restart_core(script)
    short_mask_parts(script)
    burst_short_parts(script)
    burst_stall_parts(script)
    script.end()
    return script


def build_resets_script():
    script = Script("resets", "Each reset alone in mid-traffic at member node 3")
    config = member_config(3)
    script.mark("resets: member node 3")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    period = 1600
    base = 100

    # round 0 clean, round 1 with a ring_tx reset
    member_round(script, base, 0x2000, 2)
    member_round(script, base + period, 0x2100, 2)
    tx_reset = base + period + 700
    script.optional_between(tx_reset - 300, tx_reset + 250)

    # round 2: a west rx reset cuts the payload of the fourth partial
    round2 = base + 2 * period
    headers = []
    for order in range(6):
        script.dfe(order, 0x2200, seed_of(2, order, 0x2200, 3), 16, round2 + order * rm.BLOCK_WORDS)
    for order in range(4):
        when = round2 + (order + 1) * rm.BLOCK_WORDS + 40 + order * 30
        cut = order == 3
        headers.append(script.rx(WEST_PORT, order, 0x2200, 0x07, seed_of(2, order, 0x2200, 9), 14, when,
                                 cut_after=30 if cut else None))
    rx_reset = headers[3] + 30
    rx_hold = 80
    script.rx(WEST_PORT, 4, 0x2200, 0x07, seed_of(2, 4, 0x2200, 9), 14, rx_reset + rx_hold)
    script.optional_keys.add((4, 0x2200))
    script.rx(WEST_PORT, 5, 0x2200, 0x07, seed_of(2, 5, 0x2200, 9), 14, rx_reset + rx_hold + 200)

    # round 3 with an east rx reset and a reg reset, then round 4 cut by a core reset
    round3 = base + 3 * period
    member_round(script, round3, 0x2300, 2)
    round4 = base + 4 * period
    core_reset = round4 + 600
    for order in range(8):
        script.dfe(order, 0x2400, seed_of(2, order, 0x2400, 3), 16, round4 + order * rm.BLOCK_WORDS)
    for order in range(5):
        when = round4 + (order + 1) * rm.BLOCK_WORDS + 40 + order * 30
        script.rx(WEST_PORT, order, 0x2400, 0x07, seed_of(2, order, 0x2400, 9), 14, when)
    script.optional_keys.update((order, 0x2400) for order in range(8))

    # a partial whose header arrives inside the core reset must be dropped whole, uncounted
    inside = rm.header_low(1, 0, 0, 10, 0x07, 32, 0x2400)
    script.rx_raw(WEST_PORT, inside, core_reset + 10)
    script.run_model(core_reset)
    script.flush_expect()

    # a DFE block waits through the core reset and is offered in its first cycle after
    script.record(OP_DFE_BLOCK, 9, 0x2480, 0x1234, 16, core_reset + 10, 0, 0)

    script.wait_until(tx_reset)
    script.mark("reset ring_tx alone")
    script.reset(RING_TX, 30)
    script.wait_until(rx_reset)
    script.mark("reset west rx alone")
    script.reset(WEST_RX, rx_hold)
    script.wait_until(round3 + 500)
    script.mark("reset east rx alone")
    script.reset(EAST_RX, 40)
    script.wait_until(round3 + 900)
    script.mark("reset reg alone")
    script.reset(REG, 60)
    script.reg_read(REG_RING, ring_register(3, 8, 7, rm.EAST, rm.CFG_MEMBER, rm.CFG_MEMBER))
    script.reg_read(REG_SHIFT, 3)
    script.reg_read(counter_address("cnt_rx_err_w"), 1)
    script.wait_until(core_reset)
    script.mark("reset core alone")
    script.reset(CORE, 50)
    script.drain()
    script.wait(300)

    # read the counters before start() clears them: the partial inside the reset left no trace
    script.reg_read(counter_address("cnt_drop"), 0)
    script.reg_read(counter_address("cnt_rx_err_w"), 0)
    script.rfail(EAST_PORT, 0)

    # reprogram and run a clean round
    script.mark("after core reset")
    start(script, config)
    member_round(script, 100, 0x2500, 2)
    script.run_model(100 + 3000)
    script.flush_expect()
    script.wait_expect(40000)
    script.reg_read(counter_address("cnt_drop"), 0)
    script.reg_read(counter_address("cnt_rx_err_w"), 0)
    restart_core(script)
    bad_end_cases(script, BAD_END_KINDS, BAD_END_LEADS, 0x80000)
    script.end()
    return script


def run_first():
    script = Script("first", "First node: back-to-back blocks, ingress errors, scaling and registers")
    config = dict(rm.DEFAULT_CONFIG)
    config.update(node_index=0, ring_size=8, head_index=7, work_dir=rm.EAST, role_east=rm.CFG_FIRST,
                  role_west=rm.CFG_MEMBER)
    script.mark("first: register ring")
    script.reg_read(REG_ID, 0xB1C00004)
    script.reg_read(0x0B, 0, 0, 0x8F)
    script.reg_read(REG_WATCHDOG, 2000)
    script.reg_read(REG_IDLE, 64)
    script.reg_read(REG_WINDOW, 4000)
    script.reg_read(REG_LOCAL_WAIT, 600)
    script.reg_read(REG_FINAL_WAIT, 1500)
    script.reg_write(REG_IRQ_ENABLE, 0xF)
    script.reg_read(REG_IRQ_ENABLE, 0xF, 0xF)
    script.reg_write(REG_IRQ_ENABLE, 0)
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    script.repeat_check(EAST_PORT, 1)
    script.free_live_order = True

    # sixteen blocks back to back, transmit always ready
    script.mark("R6: 16 blocks back to back")
    for carrier in range(16):
        script.dfe(carrier, 0x3000, seed_of(3, carrier, 0x3000, 0), 16, 100 + carrier * rm.BLOCK_WORDS)

    # the same with the transmit port held off now and then
    for carrier in range(16):
        script.dfe(carrier, 0x3100, seed_of(3, carrier, 0x3100, 0), 16, 2400 + carrier * rm.BLOCK_WORDS)

    # ingress errors: another carrier inside a block, an early sob, beats with no block
    script.dfe(2, 0x3200, 11, 16, 4800, DFE_WRONG_CARRIER, 10)
    script.dfe(3, 0x3200, 12, 16, 4900, DFE_SHORT, 20)
    script.dfe(4, 0x3200, 13, 16, 5000)
    script.dfe(5, 0x3200, 14, 16, 5200, DFE_STRAY, 5)

    # full scale at shift 3, then other shifts
    script.dfe(6, 0x3300, 0x7FFF7FFF, rm.CONSTANT_SAMPLE, 5600)
    script.dfe(7, 0x3300, 0x80008000, rm.CONSTANT_SAMPLE, 5700)
    script.dfe(8, 0x3300, 0x80007FFF, rm.CONSTANT_SAMPLE, 5800)
    script.run_model(7000)
    script.flush_expect()
    script.mark("R6 with transmit back-pressure")
    script.wait_until(2300)
    script.tx_ready(EAST_PORT, 1, 5)
    script.wait_until(4500)
    script.tx_ready(EAST_PORT, 0)
    script.mark("R7 ingress errors, R9 full scale")
    script.wait_expect(20000)
    script.reg_read(counter_address("cnt_ingress_drop"), 3)
    script.reg_write(counter_address("cnt_ingress_drop"), 0)
    script.reg_read(counter_address("cnt_ingress_drop"), 0)

    # each shift on one random block
    for shift in (0, 1, 5, 7):
        script.drain()
        script.wait(200)
        script.reg_write(REG_SHIFT, shift)
        script.start_model(dict(script.node.cfg))
        script.dfe(9 + shift % 7, 0x3400 + shift, 0x51F7 + shift, 16, 50)
        script.dfe(10 + shift % 5, 0x3400 + shift, 0x7FFF8000, rm.CONSTANT_SAMPLE, 150)
        script.run_model(3000)
        script.flush_expect()
        script.wait_expect(20000)
    restart_core(script)
    script.mark("first finals: first node 0")
    first_finals_part(script, False)
    restart_core(script)
    script.mark("finals between own blocks")
    first_finals_part(script, True)
    restart_core(script)
    live_bursts(script)
    restart_core(script)
    head_counters_cases(script)
    script.end()
    return script


def run_head():
    script = Script("head", "Head node 7: write-back, overlap, error at end, full scale and late partials")
    config = dict(rm.DEFAULT_CONFIG)
    config.update(node_index=7, ring_size=8, head_index=7, work_dir=rm.EAST, role_east=rm.CFG_HEAD,
                  role_west=rm.CFG_HEAD)
    script.mark("head: node 7")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7

    # normal: one partial with every other node
    for carrier in range(4):
        begin = script.dfe(carrier, 0x4000, seed_of(4, carrier, 0x4000, own), 16, 100 + carrier * 200)
        script.rx(WEST_PORT, carrier, 0x4000, 0x7F, seed_of(4, carrier, 0x4000, 9), 12, begin + 120)

    # second review case 4: both partials of a block a few cycles apart
    for offset in range(8):
        carrier = 4 + offset
        begin = script.dfe(carrier, 0x4000, seed_of(4, carrier, 0x4000, own), 16, 1200 + offset * 260)
        script.rx(WEST_PORT, carrier, 0x4000, 0x78, seed_of(4, carrier, 0x4000, 8), 12, begin + 120)
        script.rx(EAST_PORT, carrier, 0x4000, 0x07, seed_of(4, carrier, 0x4000, 10), 12, begin + 120 + offset)

    # overlapping partials: the second is dropped and the final is counted incomplete
    begin = script.dfe(12, 0x4000, seed_of(4, 12, 0x4000, own), 16, 3500)
    script.rx(WEST_PORT, 12, 0x4000, 0x0F, seed_of(4, 12, 0x4000, 8), 12, begin + 120)
    script.rx(EAST_PORT, 12, 0x4000, 0x78, seed_of(4, 12, 0x4000, 10), 12, begin + 420)

    # second review case 5: error at the end of one partial
    begin = script.dfe(13, 0x4000, seed_of(4, 13, 0x4000, own), 16, 3700)
    script.rx(WEST_PORT, 13, 0x4000, 0x78, seed_of(4, 13, 0x4000, 8), 12, begin + 120, flags=RX_ERROR)
    script.rx(EAST_PORT, 13, 0x4000, 0x07, seed_of(4, 13, 0x4000, 10), 12, begin + 160)

    # full scale at every node sums to 32760
    begin = script.dfe(14, 0x4000, 0x7FFF7FFF, rm.CONSTANT_SAMPLE, 3900)
    script.rx(WEST_PORT, 14, 0x4000, 0x7F, 0x6FF96FF9, rm.CONSTANT_SAMPLE, begin + 120)
    begin = script.dfe(15, 0x4000, 0x80008000, rm.CONSTANT_SAMPLE, 4000)
    script.rx(WEST_PORT, 15, 0x4000, 0x7F, 0x90009000, rm.CONSTANT_SAMPLE, begin + 120)

    # the next block of carrier 0 with no partial
    script.dfe(0, 0x4100, seed_of(4, 0, 0x4100, own), 16, 4300)

    # review finding R5: the reverse partial long before the working one
    for number in range(12):
        carrier = 1 + number % 15
        begin = script.dfe(carrier, 0x4200, seed_of(4, carrier, 0x4200, own), 16, 7000 + number * 130)
        script.rx(EAST_PORT, carrier, 0x4200, 0x01, seed_of(4, carrier, 0x4200, 12), 12, begin + 90)
        script.rx(WEST_PORT, carrier, 0x4200, 0x7E, seed_of(4, carrier, 0x4200, 13), 12, begin + 900)
    script.run_model(16000)
    script.flush_expect()
    script.mark("normal, case 4, overlap, case 5")
    script.wait_until(4300)
    script.mark("R9 full scale, late partial, R5")
    script.wait_expect(40000)
    counters = script.counters()
    for name in ("cnt_overlap", "cnt_final_incomplete", "cnt_rx_err_w", "cnt_late_local",
                 "cnt_align_overflow_e", "cnt_align_overflow_w", "cnt_missing_local"):
        script.reg_read(counter_address(name), counters[name])
    restart_core(script)
    final_port_cases(script)
    restart_core(script)
    final_port_sweep_cases(script)
    restart_core(script)
    final_port_repeat_cases(script)
    restart_core(script)
    final_stall_due_cases(script)
    restart_core(script)
    own_fill_due_cases(script)
    restart_core(script)
    final_running_due_cases(script, rm.WEST, 0x2C0000)
    script.end()
    return script


def link_change(script, port, cycle, mode, rfail_port=None, settle=None, rfail_after=None):
    """Change a neighbour's link at `cycle` in the bench, with rfail don't-care until it settles."""
    script.wait_until(cycle)
    if rfail_port is not None:
        script.rfail(rfail_port, DONT_CARE)
    script.link(port, mode)
    if rfail_port is not None and settle is not None:
        script.wait_until(settle)
        script.rfail(rfail_port, rfail_after)


def run_replay():
    script = Script("replay", "Break at each cycle offset: replay on the reverse port (R2)")
    watchdog = 300
    window = 700
    script.mark("replay: member node 4")
    replays = 0
    for work_dir in (rm.EAST, rm.WEST):
        config = member_config(4, work_dir=work_dir, watchdog=watchdog, replay_window=window)
        if work_dir == rm.WEST:
            script.drain()
            script.wait(400)
            script.mark("replay: westbound working")
        start(script, config)
        rx_work = WEST_PORT if work_dir == rm.EAST else EAST_PORT
        rx_rev = EAST_PORT if work_dir == rm.EAST else WEST_PORT
        tx_work = EAST_PORT if work_dir == rm.EAST else WEST_PORT
        tx_rev = WEST_PORT if work_dir == rm.EAST else EAST_PORT
        script.rfail(tx_work, 0)
        script.rfail(tx_rev, 0)
        steps = []
        for offset in range(8):
            base = 200 + offset * 1700
            ts = 0x5000 + offset * 256 + work_dir * 0x1000

            # blocks every 130 cycles shifted by the offset, partials for the first four
            for number in range(6):
                carrier = (offset * 6 + number) % 16
                begin = script.dfe(carrier, ts, seed_of(5, carrier, ts, 4), 16, base + offset + number * 130)
                if number < 4:
                    script.rx(rx_work, carrier, ts, 0x0F, seed_of(5, carrier, ts, 9), 13, begin + 100)
            silent = base + 560
            back = silent + 900

            # a block being written across the declaration goes out live after the replay
            carrier = (offset * 6 + 6) % 16
            script.dfe(carrier, ts, seed_of(5, carrier, ts, 4), 16, silent + watchdog - 30 + offset)

            # one working partial after the turn is dropped
            script.rx(rx_work, (offset * 6 + 5) % 16, ts, 0x0F, 5, 13, silent + watchdog + 200)
            script.link_mode(rx_rev, silent, LINK_SILENT)
            script.link_mode(rx_rev, back, LINK_NORMAL)
            steps.append((silent, back))
        script.run_model(200 + 8 * 1700 + 3000)
        script.flush_expect()
        # rfail goes out on the transmit port beside the silent receive port
        for silent, back in steps:
            link_change(script, rx_rev, silent, LINK_SILENT, rx_rev, silent + watchdog + 40, 1)
            script.poll(REG_STATUS, 1 << 6, 1 << 6, 2000)
            link_change(script, rx_rev, back, LINK_NORMAL, rx_rev, back + 100, 0)
        script.wait_expect(30000)

        # the counter runs on across both halves
        replays += script.counters()["cnt_replay"]
        script.reg_read(counter_address("cnt_replay"), replays)
    restart_core(script)
    turn_drop_cases(script, TURN_TRIES, 0xE0000)
    restart_core(script)
    replay_count_cases(script, "turn", 0xF0000, 2)
    restart_core(script)
    replay_count_cases(script, "backlog", 0xF1000, 3)
    restart_core(script)
    final_replay_count_cases(script, 0xF2000, 4)
    restart_core(script)
    live_turn(script)
    restart_core(script)
    cut_break_cases(script, CUT_WORDS, 0x90000)
    script.end()
    return script


def run_break():
    script = Script("break", "Breaks at member node 3: stopped clock, idle-only link, rfail, missing local, "
                             "backlog against a live block, head rate after a break at 16 carriers")
    watchdog = 300
    config = member_config(3, watchdog=watchdog, replay_window=800, local_wait=400)
    script.mark("break: member node 3")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)

    # R4: the working receive clock stops alone
    ts = 0x6000
    for number in range(8):
        begin = script.dfe(number, ts, seed_of(6, number, ts, 3), 16, 200 + number * 130)
        if number < 3:
            script.rx(WEST_PORT, number, ts, 0x07, seed_of(6, number, ts, 9), 13, begin + 100)
    stop = 200 + 3 * 130 + 250
    restart = stop + 1400
    script.link_mode(WEST_PORT, stop, LINK_STOPPED)
    script.link_mode(WEST_PORT, restart, LINK_NORMAL)

    # only idle packets on the working port for three watchdog times: no break
    quiet_from = restart + 400

    # second review case 2: rfail received on the reverse port
    rfail_on = quiet_from + 3 * watchdog + 600
    rfail_off = rfail_on + 1200
    ts2 = 0x6100
    for number in range(4):
        script.dfe(8 + number, ts2, seed_of(6, 8 + number, ts2, 3), 16, rfail_on - 500 + number * 130)
    script.link_mode(EAST_PORT, rfail_on, LINK_RFAIL)
    script.link_mode(EAST_PORT, rfail_off, LINK_NORMAL)

    # second review case 1: a partial whose local block never came, and one whose block was dropped
    late = rfail_off + 800
    ts3 = 0x6200
    script.dfe(1, ts3, seed_of(6, 1, ts3, 3), 16, late, DFE_WRONG_CARRIER, 20)
    for number in range(2, 6):
        script.dfe(number, ts3, seed_of(6, number, ts3, 3), 16, late + 100 + number * 70)
    script.rx(WEST_PORT, 0, ts3, 0x07, seed_of(6, 0, ts3, 9), 13, late + 500)
    script.rx(WEST_PORT, 1, ts3, 0x07, seed_of(6, 1, ts3, 9), 13, late + 600)
    for number in range(2, 6):
        script.rx(WEST_PORT, number, ts3, 0x07, seed_of(6, number, ts3, 9), 13, late + 700 + number * 10)

    # a partial arriving while its block is still being written, and a final passing through
    ts4 = 0x6300
    begin = script.dfe(6, ts4, seed_of(6, 6, ts4, 3), 16, late + 2200)
    script.rx(WEST_PORT, 6, ts4, 0x07, seed_of(6, 6, ts4, 9), 13, begin + 20)
    script.rx(WEST_PORT, 7, ts4, 0xFF, seed_of(6, 7, ts4, 9), 13, begin + 300, final=1)
    script.run_model(late + 5000)
    script.flush_expect()

    script.mark("R4: west rx clock stopped")
    script.repeat_check(EAST_PORT, 1)
    link_change(script, WEST_PORT, stop, LINK_STOPPED, WEST_PORT, stop + watchdog + 60, 1)
    script.poll(REG_STATUS, 0x0A, 0x0A, 3000)
    link_change(script, WEST_PORT, restart, LINK_NORMAL, WEST_PORT, restart + 200, 0)
    script.poll(REG_STATUS, 0, 0x0F, 3000)
    script.repeat_check(EAST_PORT, 0)
    script.mark("idle packets only: no break")
    script.wait_until(quiet_from + 3 * watchdog)
    script.reg_read(REG_STATUS, 0, 0xCF)
    script.mark("case 2: rfail on east rx")
    link_change(script, EAST_PORT, rfail_on, LINK_RFAIL)
    script.poll(REG_STATUS, 0x11, 0x15, 3000)
    link_change(script, EAST_PORT, rfail_off, LINK_NORMAL)
    script.poll(REG_STATUS, 0, 0x0F, 3000)
    script.mark("case 1: missing local block")
    script.wait_expect(40000)
    counters = script.counters()
    for name in ("cnt_missing_local", "cnt_drop", "cnt_ingress_drop"):
        script.reg_read(counter_address(name), counters[name])
    restart_core(script)
    backlog_cases(script)
    restart_core(script)
    live_backlog(script)
    restart_core(script)
    head_break_rate_cases(script)
    script.end()
    return script


# The edge block completes in the cycle in which the break is declared, which makes it both a live
# block and the only block of the backlog, when its first beat is offered about 243 cycles after the
# working port falls silent. The declaration moves by up to four cycles with the phase of the west
# receive clock, so three rounds each step the start over eight cycles.
BACKLOG_STARTS = list(range(240, 248)) * 3


def backlog_cases(script):
    """A member that becomes first by a break of its working receive port sends each block once."""
    watchdog = 300
    config = member_config(3, watchdog=watchdog, replay_window=800)
    script.mark("backlog: member node 3")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 3
    edge, combined, after = 0, (5, 6), 9
    steps = []
    base = 206
    for number, offset in enumerate(BACKLOG_STARTS):
        ts = 0x50000 + 0x100 * number

        # two blocks combined as a member, so sent before the break
        for order, carrier in enumerate(combined):
            begin = script.dfe(carrier, ts, seed_of(18, carrier, ts, own), 16, base + order * 130)
            script.rx(WEST_PORT, carrier, ts, 0x07, seed_of(18, carrier, ts, 9), 14, begin + 100)

        # the edge block, with no partial, then a live block
        silent = base + 500
        script.dfe(edge, ts, seed_of(18, edge, ts, own), 16, silent + offset)
        script.dfe(after, ts, seed_of(18, after, ts, own), 16, silent + watchdog + 300)
        back = silent + watchdog + 800
        script.link_mode(WEST_PORT, silent, LINK_SILENT)
        script.link_mode(WEST_PORT, back, LINK_NORMAL)
        steps.append((number, offset, ts, silent, back))

        # The tries are a multiple of 16 cycles apart, so that the aligner's slot scan, which
        # issues the live request, stands at the same place against every declaration.
        base = back + 608
    script.run_model(base + 2000)

    # the model sends every block of a try once, on the east port
    for number, offset, ts, *_ in steps:
        sent = sorted((packet.carrier, port) for _, port, packet in script.node.sent_log
                      if packet.ptype == 1 and packet.ts == ts)
        if sent != [(carrier, EAST_PORT) for carrier in sorted((edge, *combined, after))]:
            raise SystemExit(f"backlog try {number}: the model sends {sent}")
    script.flush_expect()

    script.repeat_check(EAST_PORT, 1)
    for number, offset, ts, silent, back in steps:
        script.mark(f"backlog try {number}: sob {offset}")
        link_change(script, WEST_PORT, silent, LINK_SILENT, WEST_PORT, silent + watchdog + 60, 1)
        link_change(script, WEST_PORT, back, LINK_NORMAL, WEST_PORT, back + 200, 0)
    script.wait_expect(30000)
    script.repeat_check(EAST_PORT, 0)
    script.reg_read(counter_address("cnt_break_w"), len(steps))


def restart_core(script):
    """Reset the core between two parts of one run, so that the next part finds an empty history."""
    script.drain()
    script.wait(200)
    script.reset(CORE, 50)
    script.wait(100)


def head_reverse_cases(script):
    watchdog = 300
    config = dict(rm.DEFAULT_CONFIG)
    config.update(node_index=7, ring_size=8, head_index=7, work_dir=rm.EAST, role_east=rm.CFG_HEAD,
                  role_west=rm.CFG_HEAD, watchdog=watchdog, final_replay=True)
    script.mark("head_reverse: node 7")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    silent = 1500
    back = 4200
    script.link_mode(EAST_PORT, silent, LINK_SILENT)
    script.link_mode(EAST_PORT, back, LINK_NORMAL)
    ts = 0x7000
    for number in range(16):
        if number < 4:
            at = 200 + number * 300
        elif number < 12:
            at = silent + watchdog + 300 + (number - 4) * 180
        else:
            at = back + 600 + (number - 12) * 200
        begin = script.dfe(number, ts, seed_of(7, number, ts, 7), 16, at)
        script.rx(WEST_PORT, number, ts, 0x7F, seed_of(7, number, ts, 9), 12, begin + 120)
    script.run_model(9000)
    script.flush_expect()
    script.mark("break on the head's reverse rx")
    link_change(script, EAST_PORT, silent, LINK_SILENT, EAST_PORT, silent + watchdog + 60, 1)
    link_change(script, EAST_PORT, back, LINK_NORMAL, EAST_PORT, back + 200, 0)
    script.wait_expect(30000)


# The next block's sob lands 403 + offset cycles after the break is declared. The replay reads
# slot 0 from about offset 139 and loads it at about offset 157, so the offsets bracket that.
FINAL_ORDER_ROUTES = [("working", None), ("reverse", None)] + [("history", offset)
                                                             for offset in (97, 137, 147, 155, 162, 197, 257)]


def final_order_cases(script, work_dir, stamp):
    """Newer finals of one carrier against a pending final replay on the new final port (M4)."""
    watchdog = 300
    local_wait = 200
    config = head_config(work_dir=work_dir, watchdog=watchdog, local_wait=local_wait, final_wait=900,
                         replay_window=2000, final_replay=True)
    direction = "east" if work_dir == rm.EAST else "west"
    script.mark(f"final order: head, {direction}")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7
    rx_work = WEST_PORT if work_dir == rm.EAST else EAST_PORT
    rx_rev = EAST_PORT if work_dir == rm.EAST else WEST_PORT

    # carrier 0 completes last, so the replay sends it last, and the sequencer reads its slot first
    carrier = 0
    order = list(range(1, 8)) + [carrier]
    steps = []
    base = 200
    for number, (route, offset) in enumerate(FINAL_ORDER_ROUTES):
        ts = stamp + 0x200 * number
        newer = ts + 0x100
        for position, other in enumerate(order):
            begin = script.dfe(other, ts, seed_of(16, other, ts, own), 16, base + position * rm.BLOCK_WORDS)
            script.rx(rx_work, other, ts, 0x7F, seed_of(16, other, ts, 9), 12, begin + 120)
        broken = base + 1700
        declared = broken + watchdog
        back = declared + 1500
        mode = LINK_RFAIL if route == "reverse" else LINK_SILENT
        script.link_mode(rx_rev, broken, mode)
        script.link_mode(rx_rev, back, LINK_NORMAL)

        # a partial of the next block ahead of its own block on the working port, dropped after LOCAL_WAIT
        if route == "working":
            header = script.rx(rx_work, carrier, newer, 0x7F, seed_of(16, carrier, newer, 9), 12, declared + 40)
            script.dfe(carrier, newer, seed_of(16, carrier, newer, own), 16, header + local_wait + 150)

        # the same on the reverse port, whose rfail keeps it broken, so the partial leaves as a final
        elif route == "reverse":
            header = script.rx(rx_rev, carrier, newer, 0x7F, seed_of(16, carrier, newer, 10), 12, broken + 60,
                               rfail=1)
            script.dfe(carrier, newer, seed_of(16, carrier, newer, own), 16, header + 1500)

        # the next block and its partial while the replay reaches slot 0, so its final leaves from the history
        else:
            begin = script.dfe(carrier, newer, seed_of(16, carrier, newer, own), 16, declared + 400 + offset)
            script.rx(rx_work, carrier, newer, 0x7F, seed_of(16, carrier, newer, 9), 12, begin + 120)
        steps.append((route, offset, broken, back, mode))
        base = back + 400
    script.run_model(base + 2000)
    script.flush_expect()

    for route, offset, broken, back, mode in steps:
        label = route if offset is None else f"{route} {offset}"
        script.mark(f"{direction} order {label}")
        if mode == LINK_SILENT:
            link_change(script, rx_rev, broken, mode, rx_rev, broken + watchdog + 60, 1)
            link_change(script, rx_rev, back, LINK_NORMAL, rx_rev, back + 200, 0)
        else:
            link_change(script, rx_rev, broken, mode)
            link_change(script, rx_rev, back, LINK_NORMAL)
    script.wait_expect(30000)


def run_gated():
    script = Script("gated", "ring_tx reset while the reverse side is gated, and a turn that ends mid-packet (R3)")
    watchdog = 300
    config = member_config(3, watchdog=watchdog, replay_window=900)
    script.mark("gated: member node 3")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    member_round(script, 200, 0x8000, 8, carriers=range(8))
    tx_reset = 200 + 500
    script.optional_between(tx_reset - 300, tx_reset + 250)

    # a turn on the reverse port that ends while the replay is on the west link
    silent = 2600
    for number in range(6):
        script.dfe(8 + number, 0x8100, seed_of(8, 8 + number, 0x8100, 3), 16, silent - 700 + number * 110)
    back = silent + watchdog + 150
    script.optional_keys.update((carrier, 0x8100) for carrier in range(10, 16))
    script.link_mode(EAST_PORT, silent, LINK_SILENT)
    script.link_mode(EAST_PORT, back, LINK_NORMAL)
    member_round(script, 4500, 0x8200, 8, carriers=range(8))
    script.run_model(9000)
    script.flush_expect()
    script.wait_until(tx_reset)
    script.mark("reset ring_tx alone")
    script.reset(RING_TX, 30)
    script.mark("turn ending in mid-packet")
    link_change(script, EAST_PORT, silent, LINK_SILENT, EAST_PORT)
    link_change(script, EAST_PORT, back, LINK_NORMAL)
    script.wait_until(back + 300)
    script.rfail(EAST_PORT, 0)
    script.wait_expect(30000)
    restart_core(script)
    enable_toggle_cases(script, ENABLE_GAPS, 0xA0000)
    restart_core(script)
    align_hold_cases(script, [644, 646, 648], 0xB0000)
    restart_core(script)
    turn_rewrite_cases(script)
    restart_core(script)
    head_rate_cases(script)
    restart_core(script)
    held_reverse_cases(script)
    restart_core(script)
    held_plain_cases(script)
    restart_core(script)
    held_crowd_cases(script)
    restart_core(script)
    held_full_cases(script)
    script.end()
    return script


def late_cases(script):
    config = member_config(3, local_wait=300)
    script.mark("late: member node 3")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)

    # case 6: the next block of the carrier starts 15 cycles after the late partial
    ts = 0x9000
    script.dfe(3, ts, seed_of(9, 3, ts, 3), 16, 100)
    header = script.rx(WEST_PORT, 3, ts, 0x07, seed_of(9, 3, ts, 9), 14, 600)
    script.dfe(3, ts + 256, seed_of(9, 3, ts + 256, 3), 16, header + 40)
    script.rx(WEST_PORT, 3, ts + 256, 0x07, seed_of(9, 3, ts + 256, 9), 14, header + 400)

    # a partial older than the block in the slot passes without this node's bit
    script.rx(WEST_PORT, 3, ts, 0x07, seed_of(9, 3, ts, 10), 14, header + 700)

    # modular timestamps across the wrap
    wrap = 0xFFFFFF80
    begin = script.dfe(4, 0x00000080, seed_of(9, 4, 0x80, 3), 16, 2000)
    script.rx(WEST_PORT, 4, wrap, 0x07, seed_of(9, 4, wrap, 9), 14, begin + 200)
    begin = script.dfe(5, wrap, seed_of(9, 5, wrap, 3), 16, 2300)
    script.rx(WEST_PORT, 5, wrap, 0x07, seed_of(9, 5, wrap, 9), 14, begin + 100)
    script.run_model(6000)
    script.flush_expect()
    script.wait_expect(30000)
    counters = script.counters()
    for name in ("cnt_late_local", "cnt_missing_local"):
        script.reg_read(counter_address(name), counters[name])


def overflow_cases(script):
    config = member_config(3)
    script.mark("overflow: member node 3")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 3

    # queue three complete blocks and their partials, the third after the first two have been sent
    ts = 0x70000
    for carrier in range(3):
        script.dfe(carrier, ts, seed_of(17, carrier, ts, own), 16, 100 + carrier * rm.BLOCK_WORDS)
    headers = []
    for carrier in range(3):
        at = 400 if carrier == 0 else headers[-1] + 94 + 60 * (carrier - 1)
        headers.append(script.rx(WEST_PORT, carrier, ts, 0x07, seed_of(17, carrier, ts, 9), 14, at))
    hold = 300
    release = headers[2] + 300
    script.run_model(release + 2000)
    script.flush_expect()

    # Hold the east link off, so that the two packets fill the packet buffer. The third partial
    # then starts as a cut-through without room, overflows the remote FIFO and must be sent again
    # from the align bank once the link runs.
    script.wait_until(hold)
    script.tx_ready(EAST_PORT, 1, 1)
    script.wait_until(release)
    script.tx_ready(EAST_PORT, 0)
    script.wait_expect(30000)
    script.reg_read(counter_address("cnt_align_overflow_e"), 0)


def head_config(**extra):
    config = dict(rm.DEFAULT_CONFIG)
    config.update(node_index=7, ring_size=8, head_index=7, work_dir=rm.EAST, role_east=rm.CFG_HEAD,
                  role_west=rm.CFG_HEAD)
    config.update(extra)
    return config


def run_finals():
    script = Script("finals", "Head finals: one final per block, late and missing partials, DFE during a MERGE, "
                                "a broken reverse receive port, and a MERGE of a block whose final is taken")
    watchdog = 300
    config = head_config(local_wait=200, final_wait=900, watchdog=watchdog, final_replay=True)
    script.mark("finals: head node 7")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7

    # case 1: the partial waits out LOCAL_WAIT while the own block is still being written
    ts = 0xB000
    header = script.rx(WEST_PORT, 1, ts, 0x7F, seed_of(11, 1, ts, 9), 12, 200)
    script.dfe(1, ts, seed_of(11, 1, ts, own), 16, header + 170)

    # case 2: the own blocks run a whole block late, so T and T+1 leave as passed finals
    begin = script.dfe(2, ts - 0x100, seed_of(11, 2, ts - 0x100, own), 16, 500)
    script.rx(WEST_PORT, 2, ts - 0x100, 0x7F, seed_of(11, 2, ts - 0x100, 9), 12, begin + 120)
    header = script.rx(WEST_PORT, 2, ts, 0x7F, seed_of(11, 2, ts, 9), 12, begin + 400)
    script.rx(WEST_PORT, 2, ts + 0x100, 0x7F, seed_of(11, 2, ts + 0x100, 9), 12, header + 300)
    script.dfe(2, ts, seed_of(11, 2, ts, own), 16, header + 700)
    script.dfe(2, ts + 0x100, seed_of(11, 2, ts + 0x100, own), 16, header + 800)

    # case 3: FINAL_WAIT sends an incomplete final, then its partial arrives twice
    begin = script.dfe(3, ts, seed_of(11, 3, ts, own), 16, 1800)
    script.rx(WEST_PORT, 3, ts, 0x7F, seed_of(11, 3, ts, 9), 12, begin + 1100)
    begin = script.dfe(3, ts + 0x100, seed_of(11, 3, ts + 0x100, own), 16, begin + 1400)
    script.rx(WEST_PORT, 3, ts, 0x7F, seed_of(11, 3, ts, 9), 12, begin + 100)
    script.rx(WEST_PORT, 3, ts + 0x100, 0x7F, seed_of(11, 3, ts + 0x100, 9), 12, begin + 300)

    # case 3 on the reverse port: both partials after an incomplete final are dropped
    begin = script.dfe(7, ts, seed_of(11, 7, ts, own), 16, 2200)
    script.rx(EAST_PORT, 7, ts, 0x0F, seed_of(11, 7, ts, 10), 12, begin + 1100)
    script.rx(EAST_PORT, 7, ts, 0x70, seed_of(11, 7, ts, 10), 12, begin + 1300)

    # overwrite the slots of cases 1 and 2 so that every closed block has been counted
    script.dfe(1, ts + 0x200, seed_of(11, 1, ts + 0x200, own), 16, 3800)
    script.dfe(2, ts + 0x200, seed_of(11, 2, ts + 0x200, own), 16, 3900)
    script.rx(WEST_PORT, 1, ts + 0x200, 0x7F, seed_of(11, 1, ts + 0x200, 9), 12, 4000)
    script.rx(WEST_PORT, 2, ts + 0x200, 0x7F, seed_of(11, 2, ts + 0x200, 9), 12, 4100)

    # the reverse partial completes the mask, with no later reverse partial to follow it
    begin = script.dfe(8, ts + 0x300, seed_of(11, 8, ts + 0x300, own), 16, 4300)
    script.rx(WEST_PORT, 8, ts + 0x300, 0x0F, seed_of(11, 8, ts + 0x300, 9), 12, begin + 100)
    script.rx(EAST_PORT, 8, ts + 0x300, 0x70, seed_of(11, 8, ts + 0x300, 10), 12, begin + 250)

    # case 6: the next block starts at every offset from the end of the partial that a MERGE takes
    merges = 4900
    ts6 = 0xB400

    # Space the carriers so that the final of the previous carrier's next block has left before
    # the partial ends. Otherwise that final holds the combiner and the MERGE never starts.
    spacing = 520
    for number in range(16):
        carrier = number
        base = merges + number * spacing
        offset = number * 5

        # Keep the later blocks clear of the few cycles in which the MERGE is being started. A
        # block that starts there turns the MERGE into a passed partial or not, by cycle timing.
        if number:
            offset += 5
        begin = script.dfe(carrier, ts6, seed_of(11, carrier, ts6, own), 16, base)
        header = script.rx(WEST_PORT, carrier, ts6, 0x7F, seed_of(11, carrier, ts6, 9), 12, begin + 80)
        script.dfe(carrier, ts6 + 0x100, seed_of(11, carrier, ts6 + 0x100, own), 16, header + 92 + offset)
        script.rx(WEST_PORT, carrier, ts6 + 0x100, 0x7F, seed_of(11, carrier, ts6 + 0x100, 9), 12, header + 300)

        # the final of T leaves merged, leaves as a passed partial, or is lost, in any order across carriers
        script.free_order[(carrier, ts6)] = "case 6"
        script.free_order[(carrier, ts6 + 0x100)] = "case 6"
        remote = rm.stimulus_block(seed_of(11, carrier, ts6, 9), 12)
        local = rm.scale(rm.stimulus_block(seed_of(11, carrier, ts6, own), 16), config["shift"])
        merged = rm.Packet(carrier, ts6, 0xFF, 1, rm.saturating_add(remote, local))
        passed = rm.Packet(carrier, ts6, 0x7F, 1, remote)
        script.expect_choice(header + 400, EAST_PORT, [merged, passed], optional=True)

    # a break of the head's output link: late and missing partials of the eastbound direction are
    # dropped and counted, because its port is no longer the final port
    silent = merges + 16 * spacing + 600
    back = silent + 2500
    script.link_mode(EAST_PORT, silent, LINK_SILENT)
    script.link_mode(EAST_PORT, back, LINK_NORMAL)
    ts4 = 0xB800
    begin = script.dfe(4, ts4 + 0x100, seed_of(11, 4, ts4 + 0x100, own), 16, silent + watchdog + 200)
    script.rx(WEST_PORT, 4, ts4, 0x7F, seed_of(11, 4, ts4, 9), 12, begin + 150)
    script.rx(WEST_PORT, 5, ts4, 0x7F, seed_of(11, 5, ts4, 9), 12, begin + 400)
    begin = script.dfe(6, ts4, seed_of(11, 6, ts4, own), 16, begin + 700)
    script.rx(WEST_PORT, 6, ts4, 0x7F, seed_of(11, 6, ts4, 9), 12, begin + 120)
    script.run_model(back + 3000)
    script.flush_expect()

    script.mark("cases 1, 2, 3")
    script.wait_until(merges)
    script.mark("case 6: DFE during a MERGE")
    link_change(script, EAST_PORT, silent, LINK_SILENT, EAST_PORT, silent + watchdog + 60, 1)
    script.mark("late partials dropped, final port west")
    link_change(script, EAST_PORT, back, LINK_NORMAL, EAST_PORT, back + 200, 0)
    script.wait_expect(40000)
    counters = script.counters()
    for name in ("cnt_late_local", "cnt_missing_local", "cnt_drop", "cnt_overlap", "cnt_final_incomplete"):
        script.reg_read(counter_address(name), counters[name])
    restart_core(script)
    head_reverse_cases(script)
    for work_dir, stamp in ((rm.EAST, 0x30000), (rm.WEST, 0x38000)):
        restart_core(script)
        final_order_cases(script, work_dir, stamp)
    restart_core(script)
    final_reverse_merge_cases(script)
    restart_core(script)
    final_replay_due_cases(script)
    restart_core(script)
    taken_fill_cases(script)
    script.end()
    return script


def combine_packet(script, carrier, ts, mask, remote_seed, remote_amplitude, local_seed):
    """The COMBINE and the PASS that a member can send for one partial."""
    node = script.node
    remote = rm.stimulus_block(remote_seed, remote_amplitude)
    local = rm.scale(rm.stimulus_block(local_seed, 16), node.cfg["shift"])
    combined = rm.Packet(carrier, ts, mask | node.own_bit, 0, rm.saturating_add(remote, local))
    passed = rm.Packet(carrier, ts, mask, 0, remote)
    return combined, passed


def run_races():
    script = Script("races", "Member node 3: a new block against a starting COMBINE, both directions at once, "
                                "and late partials; head node 7: bursts with partials of every kind")
    config = member_config(3, local_wait=300)
    script.mark("races: member node 3")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 3

    # the next block starts around the header of the partial, so the COMBINE may find its block gone
    base = 200
    for number, offset in enumerate(range(-12, 28)):
        carrier = number % 16
        ts = 0x40000 + 0x200 * number
        local_seed = seed_of(12, carrier, ts, own)
        remote_seed = seed_of(12, carrier, ts, 9)
        begin = script.dfe(carrier, ts, local_seed, 16, base)
        header = script.rx(WEST_PORT, carrier, ts, 0x07, remote_seed, 14, begin + 120)
        script.dfe(carrier, ts + 0x100, seed_of(12, carrier, ts + 0x100, own), 16, header + offset)
        combined, passed = combine_packet(script, carrier, ts, 0x07, remote_seed, 14, local_seed)
        if offset < 12:
            script.expect_choice(header + 100, EAST_PORT, [combined, passed])
        else:
            script.expect_choice(header + 100, EAST_PORT, [combined])
        base = header + 260

    # back-to-back partials, so that a stream starts from the align bank while its packet arrives
    ts = 0xD800
    burst = base + 400
    for carrier in range(8):
        script.dfe(carrier, ts, seed_of(12, carrier, ts, own), 16, burst + carrier * rm.BLOCK_WORDS)
    for carrier in range(8):
        script.rx(WEST_PORT, carrier, ts, 0x07, seed_of(12, carrier, ts, 9), 14, burst + 8 * rm.BLOCK_WORDS + 100)
    base = burst + 8 * rm.BLOCK_WORDS + 100 + 8 * 94

    # slow partials whose own block completes after the header, so that a bank stream waits for words
    ts = 0xD900
    for number in range(12):
        carrier = number
        header = base + 100
        script.dfe(carrier, ts, seed_of(12, carrier, ts, own), 16, header - rm.BLOCK_WORDS + 5 * number)
        script.rx(WEST_PORT, carrier, ts, 0x07, seed_of(12, carrier, ts, 9), 14, header, flags=RX_GAPS,
                  parameter=2)
        base += 500

    # a partial that ends bad while it waits behind a stream, then one with another timestamp
    for trial in range(6):
        first, bad, third = 3 * trial % 16, (3 * trial + 1) % 16, (3 * trial + 2) % 16
        ts = 0xDA00 + 0x100 * trial
        begin = script.dfe(bad, ts, seed_of(12, bad, ts, own), 16, base)
        script.dfe(third, ts ^ 0x40, seed_of(12, third, ts ^ 0x40, own), 16, begin + rm.BLOCK_WORDS)
        header = base + 200
        script.dfe(first, ts, seed_of(12, first, ts, own), 16, header + 20 + 20 * trial)
        script.rx(WEST_PORT, first, ts, 0x07, seed_of(12, first, ts, 9), 14, header)
        script.rx(WEST_PORT, bad, ts, 0x07, seed_of(12, bad, ts, 9), 14, header, flags=RX_ERROR)
        script.rx(WEST_PORT, third, ts ^ 0x40, 0x07, seed_of(12, third, ts ^ 0x40, 9), 14, header)
        for carrier, stamp in ((first, ts), (bad, ts), (third, ts ^ 0x40)):
            script.free_order[(carrier, stamp)] = f"bad behind a stream {trial}"
        base += 700

    # partials on both receive ports at once, one cycle apart or less
    ts = 0xD000
    both = base + 400
    for number in range(8):
        carrier = 2 * number
        begin = script.dfe(carrier, ts, seed_of(12, carrier, ts, own), 16, both + number * 400)
        script.dfe(carrier + 1, ts, seed_of(12, carrier + 1, ts, own), 16, begin + 64)
        script.rx(WEST_PORT, carrier, ts, 0x07, seed_of(12, carrier, ts, 9), 14, begin + 200)
        script.rx(EAST_PORT, carrier + 1, ts, 0xF0, seed_of(12, carrier + 1, ts, 10), 14, begin + 200 + number % 4)

    # the next block overtakes a COMBINE, with timestamps that differ in one high bit only
    base = both + 8 * 400 + 400
    for number, offset in enumerate(range(12, 28, 2)):
        carrier = number
        ts = 0x60000 + 0x200 * number
        local_seed = seed_of(12, carrier, ts, own)
        remote_seed = seed_of(12, carrier, ts, 9)
        begin = script.dfe(carrier, ts, local_seed, 16, base)
        header = script.rx(WEST_PORT, carrier, ts, 0x07, remote_seed, 14, begin + 120)
        script.dfe(carrier, ts | 0x200000, seed_of(12, carrier, ts | 0x200000, own), 16, header + offset)
        combined, _ = combine_packet(script, carrier, ts, 0x07, remote_seed, 14, local_seed)
        script.expect_choice(header + 100, EAST_PORT, [combined])
        base = header + 260
    script.run_model(base + 2000)
    script.flush_expect()
    script.wait_expect(40000)
    script.reg_read(counter_address("cnt_final_lost"), 0)
    script.reg_read(counter_address("cnt_align_overflow_e"), 0)
    script.reg_read(counter_address("cnt_align_overflow_w"), 0)
    restart_core(script)
    late_cases(script)
    restart_core(script)
    overflow_cases(script)
    restart_core(script)
    late_count_cases(script, 6, 0xD0000)
    restart_core(script)
    late_count_cases(script, 6, 0xD8000, missing=True)
    restart_core(script)
    bank_tail_cases(script, range(121, 133), 0xE0000)
    burst_mixed_parts(script)
    script.end()
    return script


def run_ports():
    script = Script("ports", "Member node 3: registers, idle spacing, bad headers, cut packets, saturation and "
                             "finals back to back; head node 7: a claim that meets a final's issue, bursts with "
                             "late partials")
    config = member_config(3, idle_interval=8, replay_window=300, watchdog=300, shift=0)
    own = 3
    script.mark("ports: registers")

    # distinct values in every RW register, read back after all are written
    values = [(REG_RING, 0x010B_1352, 0x010F_1777), (REG_SHIFT, 5, 7), (REG_WATCHDOG, 0x5A5A5, 0xFFFFF),
              (REG_IDLE, 0xA5C, 0xFFF), (REG_WINDOW, 0x3C3C3, 0xFFFFF), (REG_LOCAL_WAIT, 0x1234, 0xFFFF),
              (REG_FINAL_WAIT, 0x6B6B6, 0xFFFFF), (REG_IRQ_ENABLE, 0xA, 0xF)]
    for address, value, _ in values:
        script.record(OP_REG_WRITE, 0, address, value)
    for address, value, mask in values:
        script.reg_read(address, value, mask)
    script.reg_write(REG_RING, 0)
    script.reg_write(REG_IRQ_ENABLE, 0)
    for delay in range(12):
        script.reg_hold(REG_LOCAL_WAIT, 0x1234, delay)
    script.reg_hold(REG_ID, 0xB1C00004)

    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    script.idle_check(EAST_PORT, 8)
    script.idle_check(WEST_PORT, 8)

    # headers with ptype 2 and 3 fail on both ports
    failed = 0
    for port, counter in ((WEST_PORT, "cnt_rx_hdr_err_w"), (EAST_PORT, "cnt_rx_hdr_err_e")):
        for number, ptype in enumerate((2, 3)):
            header = rm.header_low(ptype, 0, 0, 5, 0x07, 32, 0xE000 + number)
            script.rx_raw(port, header, 200 + 200 * number + 100 * port, counter=counter)
            failed += 1

    # an idle header inside a partial ends it bad, and the own block goes out alone
    ts = 0xE100
    begin = script.dfe(6, ts, seed_of(13, 6, ts, own), 16, 1000)
    script.rx(WEST_PORT, 6, ts, 0x07, seed_of(13, 6, ts, 9), 14, begin + 100, flags=RX_IDLE_CUT, parameter=12)

    # a sum header with eop, right ahead of the first reverse partial
    begin = script.dfe(7, ts, seed_of(13, 7, ts, own), 16, 1500)
    script.dfe(8, ts, seed_of(13, 8, ts, own), 16, begin + 64)
    header = script.rx(EAST_PORT, 7, ts - 0x100, 0xF0, seed_of(13, 7, ts, 10), 14, begin + 400, flags=RX_HEADER_ONLY)
    script.rx(EAST_PORT, 8, ts, 0xF0, seed_of(13, 8, ts, 10), 14, header + 1)

    # full scale at shift 0 saturates in the combiner
    saturate = 2600
    for number, (local, remote) in enumerate(((0x7FFF7FFF, 0x7FFF7FFF), (0x80008000, 0x80008000),
                                              (0x80007FFF, 0x80017FF0), (0x7FFF8000, 0x8001000F))):
        carrier = 9 + number
        begin = script.dfe(carrier, ts, local, rm.CONSTANT_SAMPLE, saturate + number * 200)
        script.rx(WEST_PORT, carrier, ts, 0x07, remote, rm.CONSTANT_SAMPLE, begin + 100)

    # Pass finals back to back on the east port. The next header reaches the unpack in the cycle
    # after a packet's last word at some phases of the two clocks, and 13 packets cover them all.
    train = [(carrier, ts + 0x100, 0xFF, seed_of(13, carrier, ts + 0x100, 10), 14, 1) for carrier in range(13)]
    first = script.rx_train(EAST_PORT, train, saturate + 1000)
    script.run_model(first + 13 * 90 + 2000)
    script.flush_expect()
    script.wait_expect(20000)
    counters = script.counters()
    for name in ("cnt_rx_hdr_err_e", "cnt_rx_hdr_err_w", "cnt_rx_err_e", "cnt_rx_err_w", "cnt_final_lost"):
        script.reg_read(counter_address(name), counters[name])

    # rfail on the west port breaks the working receive port
    script.mark("rfail on west rx")
    script.wait(400)
    script.link(WEST_PORT, LINK_RFAIL)
    script.poll(REG_STATUS, 0xA2, 0xAF, 3000)
    script.link(WEST_PORT, LINK_NORMAL)
    script.poll(REG_STATUS, 0, 0xAF, 3000)
    script.reg_read(counter_address("cnt_break_w"), 1)
    restart_core(script)
    script.idle_check(EAST_PORT, 0)
    script.idle_check(WEST_PORT, 0)
    idle_hold_cases(script, [8, 1], list(range(1, 25)))
    restart_core(script)
    reg_held_cases(script)
    restart_core(script)
    reg_reset_cases(script)
    restart_core(script)
    taken_fill_tie_cases(script)
    restart_core(script)
    final_age_order_cases(script)
    restart_core(script)
    passed_final_slot_cases(script, 0x580000)
    merge_backlog_parts(script)
    restart_core(script)
    due_backlog_cases(script, 0x5A0000)
    burst_lag_parts(script)
    script.end()
    return script


def run_replay_pair():
    script = Script("replay_pair", "First node 4 turned for two or three cycles: two replay requests back to back")
    own = 4
    config = member_config(own, watchdog=300, replay_window=600)
    script.mark("replay_pair: member node 4")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)

    # rfail on the working receive port makes the node first in the working direction
    broken = 100
    script.link_mode(WEST_PORT, broken, LINK_RFAIL)

    # A one-word rfail level on the reverse port turns the node for two or three core cycles.
    # The turn asks for a replay, and the end of the turn asks for the backlog of the working
    # direction one or two cycles later. The east transmit port is held off during the first
    # eight bursts, so that blocks 1 to 6 are complete and unsent with no stream running, and
    # only the backlog can send them. These bursts sweep eight phases of the pulse against
    # core_clk. In the last two bursts the link runs, and block 4 is being streamed at the turn.
    held_bursts = 8
    bursts = held_bursts + 2
    period = 2000
    steps = []
    for burst in range(bursts):
        base = 600 + burst * period
        ts = 0x20000 + 0x100 * burst
        first = None
        for number in range(8):
            carrier = (burst * 8 + number) % 16
            begin = script.dfe(carrier, ts, seed_of(14, carrier, ts, own), 16, base + number * rm.BLOCK_WORDS)
            if first is None:
                first = begin
        pulse = first + 7 * rm.BLOCK_WORDS + 16
        script.rfail_pulse_model(EAST_PORT, pulse)
        steps.append((base - 20, pulse, pulse + 200, burst < held_bursts))

        # the turn may replay the oldest block of the window on the reverse port before it ends
        script.optional_sends.add((WEST_PORT, burst * 8 % 16, ts))
    script.run_model(600 + bursts * period + 2000)
    script.flush_expect()

    script.wait_until(broken)
    script.link(WEST_PORT, LINK_RFAIL)
    script.poll(REG_STATUS, 0xA2, 0xEF, 3000)
    script.repeat_check(EAST_PORT, 1)
    for burst, (hold, pulse, release, held) in enumerate(steps):
        if held:
            script.wait_until(hold)
            script.tx_ready(EAST_PORT, 1, 1)
        script.wait_until(pulse)
        script.mark(f"burst {burst}: reverse rfail")
        script.rfail_pulse(EAST_PORT, burst % held_bursts, held_bursts)
        if held:
            script.wait_until(release)
            script.tx_ready(EAST_PORT, 0)
    script.wait_expect(30000)
    script.reg_read(REG_STATUS, 0xA2, 0xEF)
    script.reg_read(counter_address("cnt_break_e"), bursts)

    # the next part starts with the working receive port up
    script.link(WEST_PORT, LINK_NORMAL)
    restart_core(script)
    backlog_late_cases(script, BACKLOG_LATE_TRIES, 0xC0000)
    restart_core(script)
    final_starved_cases(script)
    restart_core(script)
    final_due_cases(script)
    restart_core(script)
    final_scan_cases(script)
    restart_core(script)
    final_merge_due_cases(script)
    script.end()
    return script


DUPLICATE_LATENCIES = (0.0, 10.0, 20.0, 29.2, 40.0, 60.0)


def duplicate_replay(link, latency):
    """Arrivals at the head of a ring of eight where a replayed partial comes ahead of a working one.

    The ring model breaks `link` at ten phases within one block spacing and at either end. The
    first block whose reverse partial reaches the head before its working partial, with masks
    that overlap, gives (reverse ns, reverse mask, working ns, working mask), in ns after the
    head's own block completed.
    """
    settings = dict(rm.RING_SETTINGS)
    settings["replay_window_per_node"] = rm.replay_window_for(latency, settings["watchdog"])
    for step in range(10):
        phase = step * rm.BLOCK_NS / rm.CARRIERS / 10
        for position in (0.0, 1.0):
            ring = rm.Ring(8, latency, settings)
            head = ring.nodes[-1]
            arrivals = {}
            receive = head.rx_header

            def logged(port, packet, time=None, arrivals=arrivals, receive=receive, sim=ring.sim):
                if packet.ptype == 1 and not packet.final:
                    arrivals.setdefault((packet.ts, packet.carrier), []).append((sim.now, port, packet.mask))
                return receive(port, packet, time)

            head.rx_header = logged
            ring.dfe_pattern(4)
            ring.break_link(link, rm.BLOCK_NS + phase, position)
            ring.run(4 * rm.BLOCK_NS + 3000.0)
            for (ts, carrier), seen in sorted(arrivals.items()):
                reverse = [item for item in seen if item[1] == rm.EAST]
                working = [item for item in seen if item[1] == rm.WEST]
                if reverse and working and reverse[0][0] < working[0][0] and reverse[0][2] & working[0][2]:
                    done = (ts // 256) * rm.BLOCK_NS + carrier * rm.BLOCK_NS / rm.CARRIERS
                    done += rm.BLOCK_WORDS * rm.CORE_NS
                    return reverse[0][0] - done, reverse[0][2], working[0][0] - done, working[0][2]
    return None


def run_dup_replay():
    script = Script("dup_replay", "Head node 7: a duplicate replay from a break on link 0 or 1 ahead of the working partial, "
                                  "in both working directions")
    own = 7
    script.mark("dup_replay: head node 7")

    # the ring model runs eastbound, so westbound working takes its arrivals with the ports swapped
    arrivals = {}
    for link in (0, 1):
        for latency in DUPLICATE_LATENCIES:
            found = duplicate_replay(link, latency)
            if found is None:
                raise SystemExit(f"no duplicate replay at the head for link {link} at {latency} ns")
            arrivals[(link, latency)] = found

    for work_dir, stamp_base in ((rm.EAST, 0xC000), (rm.WEST, 0xD000)):
        config = head_config(work_dir=work_dir, watchdog=300, local_wait=rm.RING_SETTINGS["local_wait"],
                             final_wait=rm.RING_SETTINGS["final_wait"])
        direction = "east" if work_dir == rm.EAST else "west"
        if work_dir == rm.WEST:
            script.drain()
            script.wait(5000)
            script.mark("westbound working")
        start(script, config)
        script.rfail(EAST_PORT, 0)
        script.rfail(WEST_PORT, 0)
        rx_work = WEST_PORT if work_dir == rm.EAST else EAST_PORT
        rx_rev = EAST_PORT if work_dir == rm.EAST else WEST_PORT

        # one block a case, with the arrivals that the ring model gives for the break and latency
        cases = []
        base = 200
        spacing = 1600
        for link in (0, 1):
            for latency in DUPLICATE_LATENCIES:
                reverse_ns, reverse_mask, working_ns, working_mask = arrivals[(link, latency)]
                carrier = len(cases)
                ts = stamp_base + 0x100 * carrier
                begin = script.dfe(carrier, ts, seed_of(15, carrier, ts, own), 16, base)
                done = begin * rm.CORE_NS + DFE_LATENCY_NS + rm.BLOCK_WORDS * rm.CORE_NS
                reverse_at = int(round((done + reverse_ns - RX_LATENCY_NS) / rm.CORE_NS))
                working_at = int(round((done + working_ns - RX_LATENCY_NS) / rm.CORE_NS))
                script.rx(rx_rev, carrier, ts, reverse_mask, seed_of(15, carrier, ts, 10), 12, reverse_at)
                script.rx(rx_work, carrier, ts, working_mask, seed_of(15, carrier, ts, 9), 12, working_at)
                cases.append((base, carrier, ts, link, latency, reverse_mask, reverse_ns, working_mask, working_ns))
                base += spacing

        # A working partial that opens a stretch of sums merges at once, and its final goes
        # ahead of the FINAL_WAIT final of an earlier block with no partial. Holding it as if
        # it came from the reverse port would turn the two finals round.
        lone = script.dfe(12, stamp_base + 0xC00, seed_of(15, 12, stamp_base + 0xC00, own), 16, base + 400)
        begin = script.dfe(13, stamp_base + 0xD00, seed_of(15, 13, stamp_base + 0xD00, own), 16, lone + 1000)
        script.rx(rx_work, 13, stamp_base + 0xD00, 0x7F, seed_of(15, 13, stamp_base + 0xD00, 9), 12, begin + 200)
        script.run_model(begin + 4000)

        # each case must give exactly one final, with the full mask, on the working transmit port
        tx_final = EAST_PORT if work_dir == rm.EAST else WEST_PORT
        full = (1 << config["ring_size"]) - 1
        for _, carrier, ts, link, latency, *_ in cases:
            finals = [(port, packet.mask) for _, port, packet in script.node.sent_log
                      if packet.ptype == 1 and packet.final and (packet.carrier, packet.ts) == (carrier, ts)]
            if finals != [(tx_final, full)]:
                raise SystemExit(f"dup_replay {direction}: link {link} at {latency} ns gives finals {finals}")
        script.flush_expect()

        for begin, carrier, ts, link, latency, reverse_mask, reverse_ns, working_mask, working_ns in cases:
            script.wait_until(begin)
            script.mark(f"{direction} link {link} L {latency:g} rev {reverse_mask:02x}")
            print(f"  dup_replay {direction}: link {link}, L {latency:4.1f} ns: reverse {reverse_mask:02x} at "
                  f"{reverse_ns:6.1f} ns, working {working_mask:02x} at {working_ns:6.1f} ns after completion")
        script.wait_until(lone)
        script.mark(f"{direction} working partial first")
        script.wait_expect(40000)

        # Each duplicate is dropped once. It counts as an overlap if it is decided before the final
        # has left and as a drop after, and the model and the RTL differ in that order.
        counters = script.counters()
        script.reg_sum(counter_address("cnt_overlap"), counter_address("cnt_drop"),
                       counters["cnt_overlap"] + counters["cnt_drop"])
        for name in ("cnt_final_incomplete", "cnt_final_lost"):
            script.reg_read(counter_address(name), counters[name])

        # clear the counters read above, since the next direction starts a fresh model
        for name in ("cnt_overlap", "cnt_drop", "cnt_final_incomplete", "cnt_final_lost"):
            script.reg_write(counter_address(name), 0)
    restart_core(script)
    final_replay_queue_cases(script)
    script.end()
    return script



# carrier order and start offset of each burst; the offsets move the bursts against the aligner's
# slot scan, which takes one carrier a cycle
LIVE_BURSTS = [(list(range(16)), 0), (list(range(16)), 7), (list(range(15, -1, -1)), 3),
               (list(range(15, -1, -1)), 12), ([5, 12, 0, 9, 14, 3, 7, 10, 1, 15, 6, 11, 2, 8, 13, 4], 5),
               ([11, 2, 8, 13, 4, 5, 12, 0, 9, 14, 3, 7, 10, 1, 15, 6], 10)]

# DFE at live rate: one block every 139 cycles, 16 carriers in turn
LIVE_SPACING = 139
LIVE_PERIOD = rm.CARRIERS * LIVE_SPACING


def live_dfe(script, first, periods, stamp, run_id, own):
    """Blocks of every carrier at live rate; returns the cycle at which the last one starts."""
    begin = first
    for period in range(periods):
        ts = stamp + 0x100 * period
        for carrier in range(rm.CARRIERS):
            begin = script.dfe(carrier, ts, seed_of(run_id, carrier, ts, own), 16,
                               first + period * LIVE_PERIOD + carrier * LIVE_SPACING)
    return begin


def live_bursts(script):
    config = dict(rm.DEFAULT_CONFIG)
    config.update(node_index=0, ring_size=8, head_index=7, work_dir=rm.EAST, role_east=rm.CFG_FIRST,
                  role_west=rm.CFG_MEMBER)
    script.mark("live order: first node 0")
    start(script, config)

    # The first run sets free_live_order for its own blocks. Clear it here, or every block of a
    # burst may leave in any order and the oldest-first rule goes unchecked.
    script.free_live_order = False
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 0

    # sixteen blocks back to back per burst, in completion order on the east port
    starts = []
    base = 200
    for number, (carriers, offset) in enumerate(LIVE_BURSTS):
        ts = 0x80000 + 0x100 * number
        for position, carrier in enumerate(carriers):
            script.dfe(carrier, ts, seed_of(19, carrier, ts, own), 16, base + offset + position * rm.BLOCK_WORDS)
        starts.append((number, base, carriers[0], offset))
        base += 2400
    script.run_model(base + 2000)
    script.flush_expect()

    script.repeat_check(EAST_PORT, 1)
    for number, begin, carrier, offset in starts:
        script.wait_until(begin)
        script.mark(f"burst {number}: from c{carrier} at +{offset}")
    script.wait_expect(30000)
    script.repeat_check(EAST_PORT, 0)


# (declaration phase after a block completes, break length) of each turn, in cycles
LIVE_TURNS = [(30, 6400), (75, 7450), (118, 8500)]


def live_turn(script):
    """A member turned by a silent reverse port replays 16 blocks and then sends live blocks."""
    watchdog = rm.RING_SETTINGS["watchdog"]
    config = member_config(3, watchdog=watchdog, replay_window=4000)
    script.mark("live order: turned member 3")
    start(script, config)

    # clear the free order that replay_count_cases leaves set
    script.free_live_order = False
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 3

    # the DFE runs at live rate through every turn
    first = 200
    steps = []
    completion = first + rm.BLOCK_WORDS + 2 * LIVE_PERIOD
    for phase, length in LIVE_TURNS:
        silent = completion + phase - watchdog
        back = silent + length
        script.link_mode(EAST_PORT, silent, LINK_SILENT)
        script.link_mode(EAST_PORT, back, LINK_NORMAL)
        script.optional_between(back - 200, back + 400)
        steps.append((phase, length, silent, back))
        completion += ((back + 3000 - completion) // LIVE_SPACING + 1) * LIVE_SPACING
    periods = (completion - first) // LIVE_PERIOD + 1
    live_dfe(script, first, periods, 0x90000, 20, own)
    script.run_model(first + periods * LIVE_PERIOD + 2000)
    script.flush_expect()

    for phase, length, silent, back in steps:
        script.mark(f"turn at +{phase} for {length}")
        link_change(script, EAST_PORT, silent, LINK_SILENT, EAST_PORT, silent + watchdog + 60, 1)
        link_change(script, EAST_PORT, back, LINK_NORMAL, EAST_PORT, back + 200, 0)
    script.wait_expect(30000)
    script.reg_read(counter_address("cnt_replay"), script.counters()["cnt_replay"])



# (silence after the last partial, break length) of each try, in cycles
LIVE_BACKLOGS = [(1100, 5000), (1500, 5200), (3000, 5400)]


def live_backlog(script):
    """A member whose working port falls silent sends its backlog and then live blocks as first."""
    watchdog = 300
    config = member_config(3, watchdog=watchdog, replay_window=4000)
    script.mark("live order: new first node 3")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 3
    first = 200
    lag = 160

    def completion(index):
        return first + index * LIVE_SPACING + rm.BLOCK_WORDS

    # partials for a dozen blocks, then silence, then the break
    steps = []
    index = rm.CARRIERS
    for gap, length in LIVE_BACKLOGS:
        last = index + 12
        for block in range(index, last + 1):
            carrier, ts = block % rm.CARRIERS, 0xA0000 + 0x100 * (block // rm.CARRIERS)
            script.rx(WEST_PORT, carrier, ts, 0x07, seed_of(21, carrier, ts, 9), 14, completion(block) + lag)

        # declare the break halfway between two completions
        target = completion(last) + lag + gap + watchdog
        declared = completion((target - completion(0)) // LIVE_SPACING) + LIVE_SPACING // 2
        silent = declared - watchdog
        back = declared + length
        script.link_mode(WEST_PORT, silent, LINK_SILENT)
        script.link_mode(WEST_PORT, back, LINK_NORMAL)
        script.optional_between(back - 200, back + 400)
        steps.append((gap, length, silent, back))
        index = (back + 1500 - completion(0)) // LIVE_SPACING + 1
    periods = index // rm.CARRIERS + 1
    live_dfe(script, first, periods, 0xA0000, 21, own)
    script.run_model(first + periods * LIVE_PERIOD + 2000)
    script.flush_expect()

    script.repeat_check(EAST_PORT, 1)
    for gap, length, silent, back in steps:
        script.mark(f"backlog, silent after {gap}")
        link_change(script, WEST_PORT, silent, LINK_SILENT, WEST_PORT, silent + watchdog + 60, 1)
        link_change(script, WEST_PORT, back, LINK_NORMAL, WEST_PORT, back + 200, 0)
    script.wait_expect(30000)
    script.repeat_check(EAST_PORT, 0)


def first_finals_part(script, mixed):
    config = dict(rm.DEFAULT_CONFIG)
    config.update(node_index=0, ring_size=8, head_index=7, work_dir=rm.EAST, role_east=rm.CFG_FIRST,
                  role_west=rm.CFG_MEMBER)
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 0
    ts = 0xB0000 + 0x1000 * mixed

    # twelve finals on the working receive port, one at a time
    if not mixed:
        for number in range(12):
            carrier = (5 * number) % rm.CARRIERS
            script.rx(WEST_PORT, carrier, ts + 0x100 * number, 0xFF, seed_of(22, carrier, ts, 9), 14,
                      200 + number * 300, final=1)

    # twelve finals back to back while twelve own blocks complete, in any order between the two
    else:
        finals = [(carrier, ts, 0xFF, seed_of(22, carrier, ts, 9), 14, 1) for carrier in range(12)]
        script.rx_train(WEST_PORT, finals, 200)
        for carrier in range(12):
            script.dfe(carrier, ts + 0x100, seed_of(22, carrier, ts + 0x100, own), 16, 200 + carrier * rm.BLOCK_WORDS)
            script.free_order[(carrier, ts)] = "mixed"
            script.free_order[(carrier, ts + 0x100)] = "mixed"
    script.run_model(6000)
    script.flush_expect()
    script.wait_expect(30000)
    script.reg_read(counter_address("cnt_drop"), 0)


# end of the three merged partials against A's FINAL_WAIT, in cycles (-200 ns to +100 ns)
STARVED_OFFSETS = list(range(-212, 107, 29))

# end of one merged partial before A's FINAL_WAIT, with A's next block 2100 cycles after completion
KILLED_OFFSETS = [-30, -20, -10]


def final_starved_cases(script):
    """A FINAL_WAIT final against merges, and a late partial after a final that could not start."""
    final_wait = rm.RING_SETTINGS["final_wait"]
    config = head_config(watchdog=300, local_wait=rm.RING_SETTINGS["local_wait"], final_wait=final_wait)
    script.mark("final starved: head node 7")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7
    blocks = []
    partials = []
    tries = []
    base = 200
    train_words = int(33 * RX_WORD_NS / rm.CORE_NS)
    for number, offset in enumerate(STARVED_OFFSETS + KILLED_OFFSETS):
        alone = (4 * number) % rm.CARRIERS
        ts = 0xC0000 + 0x200 * number
        killed = number >= len(STARVED_OFFSETS)
        others = [(alone + k) % rm.CARRIERS for k in ((1,) if killed else (1, 2, 3))]
        done = base + rm.BLOCK_WORDS
        blocks.append((base, alone, ts))

        # Block A has no partial, and its final leaves with the own bit before the next block
        # starts. Where a MERGE still runs when the next block starts, A gets no final.
        after = 2100 if killed else 2160
        blocks.append((done + after, alone, ts + 0x100))

        # full partials of other complete blocks that end around A's FINAL_WAIT
        train_end = done + final_wait + offset
        train_start = train_end - len(others) * train_words
        for order, carrier in enumerate(others):
            blocks.append((train_start - 400 + order * rm.BLOCK_WORDS, carrier, ts))
            script.free_order[(carrier, ts)] = f"try {number}"
        script.free_order[(alone, ts)] = f"try {number}"
        partials.append((train_start, [(carrier, ts, 0x7F, seed_of(23, carrier, ts, 9), 12, 0) for carrier in others]))

        # a partial of A after its next block has started: dropped, or passed as A's final
        partials.append((done + after + 300, [(alone, ts, 0x7F, seed_of(23, alone, ts, 9), 12, 0)]))
        tries.append((number, offset, base, killed))
        base += 2700
    for begin, carrier, ts in sorted(blocks):
        script.dfe(carrier, ts, seed_of(23, carrier, ts, own), 16, begin)
    for begin, train in sorted(partials):
        script.rx_train(WEST_PORT, train, begin)
    script.run_model(base + 5000)
    script.flush_expect()

    for number, offset, begin, killed in tries:
        script.wait_until(begin)
        script.mark(f"try {number}: {'merge' if killed else 'partials'} end {offset:+d}")
    script.wait_expect(30000)
    counters = script.counters()
    for name in ("cnt_final_incomplete", "cnt_drop", "cnt_late_local", "cnt_final_lost", "cnt_overlap"):
        script.reg_read(counter_address(name), counters[name])



# offsets of each change of the final port from the model's start of the final that it aims at, in cycles
PORT_CHANGE_OFFSETS = list(range(-6, 22, 2))


def final_port_rfail(script, cycle, on):
    """Set or clear rfail on the head's east receive port within one ring cycle of `cycle`."""
    script.wait_until(cycle)
    script.link(EAST_PORT, LINK_RFAIL if on else LINK_NORMAL)
    script.rfail_pulse(EAST_PORT, 0, 1)


def final_port_traffic(script, periods, first=200):
    """Ten carriers at live rate, a full partial of each 100 to 600 ns after completion."""
    own = 7
    for period in range(periods):
        ts = 0xD0000 + 0x100 * period
        for carrier in range(10):
            begin = script.dfe(carrier, ts, seed_of(24, carrier, ts, own), 16,
                               first + period * LIVE_PERIOD + carrier * LIVE_SPACING)
            lag = 106 + (period * 7 + carrier * 3) * 37 % 532
            script.rx(WEST_PORT, carrier, ts, 0x7F, seed_of(24, carrier, ts, 9), 12, begin + rm.BLOCK_WORDS + lag)


def final_port_changes(config):
    """Aim each change of the final port at a final that the model starts.

    rfail is set for 2 to 3.5 us, then clear for about 1.6 us.
    """
    trial = Script("final_port", "")
    trial.start_model(config)
    periods = 4 * len(PORT_CHANGE_OFFSETS) + 4
    final_port_traffic(trial, periods)
    trial.run_model(200 + periods * LIVE_PERIOD)
    starts = sorted(time / rm.CORE_NS - 64 for time, _, packet in trial.node.sent_log if packet.final)
    changes = []
    cycle = 200 + 2 * LIVE_PERIOD
    tries = len(PORT_CHANGE_OFFSETS)
    for number, offset in enumerate(PORT_CHANGE_OFFSETS):
        hold = 2130 + number * 1590 // max(tries - 1, 1)
        for on, gap in ((True, hold), (False, 1700)):
            aim = next(start for start in starts if start > cycle)
            changes.append((int(aim) + offset, on, number, offset))
            cycle = int(aim) + offset + gap
    return changes


def final_port_cases(script):
    """Finals across changes of the final port, with rfail from the partner."""
    config = head_config(watchdog=300, local_wait=rm.RING_SETTINGS["local_wait"],
                         final_wait=rm.RING_SETTINGS["final_wait"], replay_window=4000, final_replay=True)
    changes = final_port_changes(config)
    script.mark("final port: head node 7")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    periods = (changes[-1][0] + 3000) // LIVE_PERIOD + 1
    final_port_traffic(script, periods)

    # the partner's idle packets carry rfail from the change on
    for change, on, number, offset in changes:
        idle = rm.Packet(0, 0, 0, ptype=0)
        idle.rfail = 1 if on else 0
        at = change * rm.CORE_NS + RX_LATENCY_NS + (0.0 if on else rm.RING_NS)
        script.sim.at(at, script.node.rx_header, rm.EAST, idle)
        script.link_mode(EAST_PORT, change, LINK_RFAIL if on else LINK_NORMAL)
    script.run_model(200 + periods * LIVE_PERIOD + 3000)
    script.expect_either_port("finals", WEST_PORT)
    script.flush_expect()

    for change, on, number, offset in changes:
        if on:
            script.wait_until(change - 50)
            script.mark(f"try {number}: rfail at {offset:+d}")
        final_port_rfail(script, change, on)
    script.wait_expect(30000)
    counters = script.counters()
    for name in ("cnt_final_lost", "cnt_final_incomplete", "cnt_drop", "cnt_overlap"):
        script.reg_read(counter_address(name), counters[name])


# Offsets of each change in the sweep from the model's start of the final that it aims at, in
# cycles. The RTL issues a final at the scan of its slot, up to a scan period after the model
# starts it, so the offsets span the 16-cycle scan and the few cycles that the final's words
# need to reach ring_tx.
PORT_SWEEP_OFFSETS = list(range(-10, 14))
PORT_SWEEP_SPACING = 528
PORT_SWEEP_LAG = 212


def port_sweep_config():
    return head_config(watchdog=300, local_wait=rm.RING_SETTINGS["local_wait"],
                       final_wait=rm.RING_SETTINGS["final_wait"], replay_window=4000, final_replay=True)


def port_sweep_start(rfail):
    """Model's start of the final of a lone block, in cycles after its partial's header."""
    trial = Script("final_port_sweep", "")
    trial.start_model(port_sweep_config())
    if rfail:
        trial.link_mode(EAST_PORT, 0, LINK_RFAIL)
    begin = trial.dfe(0, 0xE0000, 1, 16, 400)
    header = trial.rx(WEST_PORT, 0, 0xE0000, 0x7F, 2, 12, begin + rm.BLOCK_WORDS + PORT_SWEEP_LAG)
    trial.run_model(header + 2000)
    start = next(time / rm.CORE_NS - 64 for time, _, packet in trial.node.sent_log if packet.final)
    return int(start) - header


def final_port_sweep_cases(script):
    """Lone finals, each with a change of the final port stepped by one cycle across the scan."""
    starts = {True: port_sweep_start(False), False: port_sweep_start(True)}
    config = port_sweep_config()
    script.mark("final port sweep: head node 7")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7

    # One block a try, rfail set in the even tries and cleared in the odd ones. Every try uses the
    # same carrier, so that the next block rewrites the slot before the next final replay, which
    # would otherwise send a final lost at a clear.
    tries = []
    number = 0
    carrier = 2
    for offset in PORT_SWEEP_OFFSETS:
        for on in (True, False):
            ts = 0xE0000 + 0x100 * number
            begin = script.dfe(carrier, ts, seed_of(25, carrier, ts, own), 16, 400 + number * PORT_SWEEP_SPACING)
            header = script.rx(WEST_PORT, carrier, ts, 0x7F, seed_of(25, carrier, ts, 9), 12,
                               begin + rm.BLOCK_WORDS + PORT_SWEEP_LAG)
            tries.append((header + starts[on] + offset, on, number, offset))
            number += 1
    end = 400 + number * PORT_SWEEP_SPACING + 3000

    # the partner's idle packets carry rfail from the change on
    for change, on, number, offset in tries:
        idle = rm.Packet(0, 0, 0, ptype=0)
        idle.rfail = 1 if on else 0
        at = change * rm.CORE_NS + RX_LATENCY_NS + (0.0 if on else rm.RING_NS)
        script.sim.at(at, script.node.rx_header, rm.EAST, idle)
        script.link_mode(EAST_PORT, change, LINK_RFAIL if on else LINK_NORMAL)
    script.run_model(end)
    script.expect_either_port("sweep", WEST_PORT)
    script.flush_expect()

    for change, on, number, offset in tries:
        script.wait_until(change - 100)
        script.mark(f"try {number}: {'set' if on else 'clear'} {offset:+d}")
        final_port_rfail(script, change, on)
    script.wait_expect(30000)
    counters = script.counters()
    for name in ("cnt_final_lost", "cnt_final_incomplete", "cnt_drop", "cnt_overlap"):
        script.reg_read(counter_address(name), counters[name])


# Changes of the repeat part, in cycles after the start of a period of its traffic. The RTL of
# 3cb6252 issues the final of carrier 9 of the period before about 2160 cycles in, 14 cycles
# after the scan of its slot, so the west aligner's scan reads the slot before the sent bit
# is set. The set is stepped by one cycle over ten periods because the ring clock places it
# only to within about three core cycles.
PORT_REPEAT_SET = 2149
PORT_REPEAT_HOLD = 1100
PORT_REPEAT_OFFSETS = list(range(-4, 6))


def final_port_repeat_cases(script):
    """Finals at live rate with the final port moving west as a final leaves east."""
    config = port_sweep_config()
    script.mark("final port repeat: head node 7")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7

    # the same ten blocks and partial lags in every period
    periods = len(PORT_REPEAT_OFFSETS) + 1
    for period in range(periods):
        ts = 0xD0000 + 0x100 * period
        for carrier in range(10):
            begin = script.dfe(carrier, ts, seed_of(24, carrier, ts, own), 16,
                               200 + period * LIVE_PERIOD + carrier * LIVE_SPACING)
            lag = 106 + carrier * 3 * 37 % 532
            script.rx(WEST_PORT, carrier, ts, 0x7F, seed_of(24, carrier, ts, 9), 12, begin + rm.BLOCK_WORDS + lag)

    # set rfail once a period and clear it before the next one
    changes = []
    for number, offset in enumerate(PORT_REPEAT_OFFSETS):
        change = 200 + number * LIVE_PERIOD + PORT_REPEAT_SET + offset
        changes.append((change, True, number, offset))
        changes.append((change + PORT_REPEAT_HOLD, False, number, offset))
    for change, on, number, offset in changes:
        idle = rm.Packet(0, 0, 0, ptype=0)
        idle.rfail = 1 if on else 0
        at = change * rm.CORE_NS + RX_LATENCY_NS + (0.0 if on else rm.RING_NS)
        script.sim.at(at, script.node.rx_header, rm.EAST, idle)
        script.link_mode(EAST_PORT, change, LINK_RFAIL if on else LINK_NORMAL)
    script.run_model(200 + periods * LIVE_PERIOD + 3000)
    script.expect_either_port("repeat", WEST_PORT)
    script.flush_expect()

    for change, on, number, offset in changes:
        if on:
            script.wait_until(change - 100)
            script.mark(f"try {number}: set {offset:+d}")
        final_port_rfail(script, change, on)
    script.wait_expect(30000)
    counters = script.counters()
    for name in ("cnt_final_lost", "cnt_final_incomplete", "cnt_drop", "cnt_overlap"):
        script.reg_read(counter_address(name), counters[name])


# start of the next block of the oldest carrier against the declaration of the break, in cycles,
# first with no other block in the window, then with one
TURN_REWRITE_OFFSETS = list(range(-2, 13))
TURN_REWRITE_ROUNDS = (False, True)


def turn_rewrite_cases(script):
    """A member turned while the oldest block of its window is rewritten."""
    watchdog = 300
    config = member_config(3, watchdog=watchdog, replay_window=2400)
    script.mark("turn rewrite: member node 3")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 3
    blocks = []
    steps = []
    declared = 3000
    for number, (remains, offset) in enumerate((remains, offset) for remains in TURN_REWRITE_ROUNDS
                                               for offset in TURN_REWRITE_OFFSETS):
        carrier, other = (2 * number) % rm.CARRIERS, (2 * number + 1) % rm.CARRIERS
        ts = 0xE0000 + 0x200 * number

        # the oldest block completed 2232 cycles before its carrier's next block starts
        rewrite = declared + offset
        blocks.append((rewrite - 2232 - rm.BLOCK_WORDS, carrier, ts))
        blocks.append((rewrite, carrier, ts + 0x100))

        # it is replayed if it is still whole at the declaration
        samples = rm.scale(rm.stimulus_block(seed_of(25, carrier, ts, own), 16), config["shift"])
        replayed = rm.Packet(carrier, ts, 1 << own, 0, samples)
        script.expect_choice(declared, WEST_PORT, [replayed], optional=True)

        # another block of the window, which the turn must still replay
        if remains:
            blocks.append((declared - 1000 - rm.BLOCK_WORDS, other, ts))
        silent = declared - watchdog - 4
        back = declared + 360
        script.link_mode(EAST_PORT, silent, LINK_SILENT)
        script.link_mode(EAST_PORT, back, LINK_NORMAL)
        steps.append((number, remains, offset, silent, back))
        declared += 2800
    for begin, carrier, ts in sorted(blocks):
        script.dfe(carrier, ts, seed_of(25, carrier, ts, own), 16, begin)
    script.run_model(declared + 2000)
    script.flush_expect()

    for number, remains, offset, silent, back in steps:
        script.mark(f"try {number}: sob {offset:+d}{', one more' if remains else ''}")
        link_change(script, EAST_PORT, silent, LINK_SILENT, EAST_PORT, silent + watchdog + 60, 1)
        link_change(script, EAST_PORT, back, LINK_NORMAL, EAST_PORT, back + 200, 0)
    script.wait_expect(30000)



def head_rate_cases(script):
    """Head at live rate: 16 carriers with full partials, every final full."""
    config = head_config(watchdog=300, local_wait=rm.RING_SETTINGS["local_wait"],
                         final_wait=rm.RING_SETTINGS["final_wait"])
    script.mark("head rate: head node 7")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7
    first = 200
    periods = 8

    # the partials of a healthy ring of eight end 750 to 950 ns after completion
    for period in range(periods):
        ts = 0xF0000 + 0x100 * period
        for carrier in range(rm.CARRIERS):
            begin = script.dfe(carrier, ts, seed_of(26, carrier, ts, own), 16,
                               first + period * LIVE_PERIOD + carrier * LIVE_SPACING)
            lag = 700 + (period * 5 + carrier * 7) * 29 % 210
            script.rx(WEST_PORT, carrier, ts, 0x7F, seed_of(26, carrier, ts, 9), 12, begin + rm.BLOCK_WORDS + lag)

            # the partials do not arrive in carrier order, so neither need the finals
            script.free_order[(carrier, ts)] = "finals"
    script.run_model(first + periods * LIVE_PERIOD + 4000)
    script.flush_expect()

    for period in range(periods):
        script.wait_until(first + period * LIVE_PERIOD)
        script.mark(f"period {period}")
    script.wait_expect(30000)
    counters = script.counters()
    for name in ("cnt_final_incomplete", "cnt_final_lost", "cnt_drop", "cnt_overlap", "cnt_align_overflow_e"):
        script.reg_read(counter_address(name), counters[name])



# completion of block B after block A, in cycles
HELD_SPACINGS = list(range(700, 1201, 50))


def held_reverse_cases(script):
    """Reverse partials of two held blocks, the newer one first."""
    config = head_config(watchdog=300, local_wait=rm.RING_SETTINGS["local_wait"],
                         final_wait=rm.RING_SETTINGS["final_wait"])
    script.mark("held reverse: head node 7")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7
    tries = []
    base = 200
    for number, spacing in enumerate(HELD_SPACINGS):
        older, newer = (2 * number) % rm.CARRIERS, (2 * number + 1) % rm.CARRIERS
        ts = 0x100000 + 0x100 * number

        # A, then B, and no working partial for either
        script.dfe(older, ts, seed_of(27, older, ts, own), 16, base)
        begin = script.dfe(newer, ts, seed_of(27, newer, ts, own), 16, base + spacing)

        # after a quiet reverse port, the partial of B and then that of A
        train = [(carrier, ts, 0x07, seed_of(27, carrier, ts, 10), 12, 0) for carrier in (newer, older)]
        script.rx_train(EAST_PORT, train, begin + rm.BLOCK_WORDS + 213)
        tries.append((number, spacing, base))
        base += spacing + 3200
    script.run_model(base + 3000)
    script.flush_expect()

    for number, spacing, begin in tries:
        script.wait_until(begin)
        script.mark(f"try {number}: B {spacing} after A")
    script.wait_expect(30000)
    counters = script.counters()
    for name in ("cnt_final_incomplete", "cnt_drop", "cnt_overlap", "cnt_final_lost"):
        script.reg_read(counter_address(name), counters[name])



# Held partials ahead of the plain one in each try. With seven, the plain partial takes the
# last entry of a full align table, the one that the search for a plain entry reaches last.
HELD_PLAIN_TRIES = [1, 7]


def held_plain_cases(script):
    """A partial behind reverse partials that the head holds merges before its final is due."""
    config = head_config(work_dir=rm.WEST, watchdog=300, local_wait=200, final_wait=2000)
    script.mark("held plain: head node 7")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7
    tries = []
    base = 200
    for number, count in enumerate(HELD_PLAIN_TRIES):
        ts = 0x140000 + 0x100 * number
        plain = 8 * number
        held = [plain + 1 + order for order in range(count)]

        # the plain block and its working partial, which leaves the head mask at 0xF0
        begin = script.dfe(plain, ts, seed_of(31, plain, ts, own), 16, base)
        script.rx(EAST_PORT, plain, ts, 0x70, seed_of(31, plain, ts, 8), 12, begin + rm.BLOCK_WORDS + 60)

        # Complete the held blocks more than LOCAL_WAIT after the plain one. They are then held
        # past the plain block's FINAL_WAIT, so a plain partial stuck behind them misses its final.
        for carrier in held:
            begin = script.dfe(carrier, ts, seed_of(31, carrier, ts, own), 16, base + 400)

        # send the reverse partials on a quiet port, the held ones first
        train = [(carrier, ts, 0x0F, seed_of(31, carrier, ts, 10), 12, 0) for carrier in held + [plain]]
        script.rx_train(WEST_PORT, train, begin + rm.BLOCK_WORDS + 50)
        tries.append((number, count, base))
        base += 3500
    script.run_model(base + 2500)
    script.flush_expect()

    for number, count, begin in tries:
        script.wait_until(begin)
        script.mark(f"try {number}: {count} held ahead")
    script.wait_expect(30000)
    counters = script.counters()
    for name in ("cnt_final_incomplete", "cnt_drop", "cnt_overlap"):
        script.reg_read(counter_address(name), counters[name])


def held_crowd_cases(script):
    """Reverse partials behind three held ones, more than the align table holds at once."""
    config = head_config(watchdog=300, local_wait=rm.RING_SETTINGS["local_wait"],
                         final_wait=rm.RING_SETTINGS["final_wait"])
    script.mark("held crowd: head node 7")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7
    base = 200
    ts = 0x180000
    held = [0, 1, 2]
    plain = [3, 4, 5, 6, 7, 8]

    # complete the held blocks before the reverse port opens, the plain ones after
    for carrier in held:
        script.dfe(carrier, ts, seed_of(33, carrier, ts, own), 16, base + carrier * rm.BLOCK_WORDS)
    for order, carrier in enumerate(plain):
        script.dfe(carrier, ts, seed_of(33, carrier, ts, own), 16, base + 300 + order * rm.BLOCK_WORDS)

    # Send nine reverse partials (node 0 turned). The three held ones stay at the front of the
    # table while the six plain ones merge.
    train = [(carrier, ts, 0x01, seed_of(33, carrier, ts, 0), 12, 0) for carrier in held + plain]
    script.rx_train(EAST_PORT, train, base + 3 * rm.BLOCK_WORDS + 40)

    # end the holds with the working partials, held blocks first
    train = [(carrier, ts, 0x7E, seed_of(33, carrier, ts, 6), 12, 0) for carrier in held + plain]
    script.rx_train(WEST_PORT, train, base + 1100)
    for carrier in held + plain:
        script.free_order[(carrier, ts)] = "crowd"
    script.run_model(base + 5000)
    script.flush_expect()

    script.wait_until(base)
    script.mark("3 held and 6 plain")
    script.wait_expect(30000)
    counters = script.counters()
    for name in ("cnt_align_overflow_w", "cnt_final_incomplete", "cnt_overlap", "cnt_drop"):
        script.reg_read(counter_address(name), counters[name])


def held_full_cases(script):
    """Nine held reverse partials, one more than the align table holds."""
    config = head_config(watchdog=300, local_wait=rm.RING_SETTINGS["local_wait"],
                         final_wait=rm.RING_SETTINGS["final_wait"])
    script.mark("held full: head node 7")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7
    base = 200
    ts = 0x1A0000
    carriers = list(range(9))

    # complete every block before the reverse port opens
    for carrier in carriers:
        script.dfe(carrier, ts, seed_of(34, carrier, ts, own), 16, base + carrier * rm.BLOCK_WORDS)
    train = [(carrier, ts, 0x01, seed_of(34, carrier, ts, 0), 12, 0) for carrier in carriers]
    script.rx_train(EAST_PORT, train, base + 9 * rm.BLOCK_WORDS + 40)

    # Send the working partials once all nine headers have arrived. The early send takes the
    # first final of these back-to-back blocks about 1530 cycles after base, and the model has
    # no early send, so the first working partial must end well before it.
    train = [(carrier, ts, 0x7E, seed_of(34, carrier, ts, 6), 12, 0) for carrier in carriers]
    script.rx_train(WEST_PORT, train, base + 1340)
    for carrier in carriers:
        script.free_order[(carrier, ts)] = "full"
    script.run_model(base + 5000)
    script.flush_expect()

    script.wait_until(base)
    script.mark("9 held")
    script.wait_expect(30000)
    counters = script.counters()
    for name in ("cnt_align_overflow_w", "cnt_final_incomplete", "cnt_overlap", "cnt_drop"):
        script.reg_read(counter_address(name), counters[name])

# cycles from the FINAL_WAIT of block A to the end of the full partial of block B
SCAN_OFFSETS = [1, 3, 5, 7, 9]


def final_scan_cases(script):
    """A full partial of another block that ends just after a FINAL_WAIT, on the final port."""
    final_wait = rm.RING_SETTINGS["final_wait"]
    config = head_config(watchdog=300, local_wait=rm.RING_SETTINGS["local_wait"], final_wait=final_wait)
    script.mark("final scan: head node 7")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7
    blocks = []
    partials = []
    tries = []
    base = 200
    for number, offset in enumerate(SCAN_OFFSETS):
        alone = (3 * number) % rm.CARRIERS
        other = (alone + 1) % rm.CARRIERS
        ts = 0x1E0000 + 0x200 * number
        done = base + rm.BLOCK_WORDS
        expiry = done + final_wait

        # A has no partial, and its next block starts 50 cycles after its FINAL_WAIT
        blocks.append((base, alone, ts))
        blocks.append((expiry + 50, alone, ts + 0x100))
        blocks.append((base + 300, other, ts))
        header = expiry + offset - int(32 * RX_WORD_NS / rm.CORE_NS)
        partials.append((header, [(other, ts, 0x7F, seed_of(36, other, ts, 6), 12, 0)]))
        script.free_order[(alone, ts)] = f"try {number}"
        script.free_order[(other, ts)] = f"try {number}"
        tries.append((number, offset, base))
        base += 2700 + 7 * number
    for begin, carrier, ts in sorted(blocks):
        script.dfe(carrier, ts, seed_of(36, carrier, ts, own), 16, begin)
    for begin, train in sorted(partials):
        script.rx_train(WEST_PORT, train, begin)
    script.run_model(base + 5000)
    script.flush_expect()

    for number, offset, begin in tries:
        script.wait_until(begin)
        script.mark(f"try {number}: B ends {offset:+d}")
    script.wait_expect(30000)
    counters = script.counters()
    for name in ("cnt_final_incomplete", "cnt_final_lost", "cnt_drop"):
        script.reg_read(counter_address(name), counters[name])

# cycles from the FINAL_WAIT of block A to the end of its late reverse partial
DUE_OFFSETS = [2, 6, 12, 24]


def final_due_cases(script):
    """A reverse partial that ends just after FINAL_WAIT, while the final port merges a train."""
    final_wait = rm.RING_SETTINGS["final_wait"]
    config = head_config(watchdog=300, local_wait=rm.RING_SETTINGS["local_wait"], final_wait=final_wait)
    script.mark("final due: head node 7")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7
    blocks = []
    partials = []
    tries = []
    base = 200
    for number, offset in enumerate(DUE_OFFSETS):
        alone = (4 * number) % rm.CARRIERS
        others = [(alone + k) % rm.CARRIERS for k in (1, 2, 3)]
        ts = 0x1C0000 + 0x200 * number
        done = base + rm.BLOCK_WORDS
        expiry = done + final_wait
        blocks.append((base, alone, ts))
        blocks.append((done + 2160, alone, ts + 0x100))

        # keep the final port busy with full partials of other blocks across the expiry
        for order, carrier in enumerate(others):
            blocks.append((expiry - 700 + order * rm.BLOCK_WORDS, carrier, ts))
            script.free_order[(carrier, ts)] = f"try {number}"
        script.free_order[(alone, ts)] = f"try {number}"
        train = [(carrier, ts, 0x7F, seed_of(35, carrier, ts, 6), 12, 0) for carrier in others]
        partials.append((WEST_PORT, expiry - 100, train))

        # the late reverse partial of A
        header = expiry + offset - int(32 * RX_WORD_NS / rm.CORE_NS)
        partials.append((EAST_PORT, header, [(alone, ts, 0x01, seed_of(35, alone, ts, 0), 12, 0)]))
        tries.append((number, offset, base))
        base += 2700
    for begin, carrier, ts in sorted(blocks):
        script.dfe(carrier, ts, seed_of(35, carrier, ts, own), 16, begin)
    for port, begin, train in sorted(partials, key=lambda item: item[1]):
        script.rx_train(port, train, begin)
    script.run_model(base + 5000)
    script.flush_expect()

    for number, offset, begin in tries:
        script.wait_until(begin)
        script.mark(f"try {number}: reverse end {offset:+d}")
    script.wait_expect(30000)
    counters = script.counters()
    for name in ("cnt_final_incomplete", "cnt_drop", "cnt_final_lost", "cnt_overlap"):
        script.reg_read(counter_address(name), counters[name])

# cycles from the end of the full partial of block A to its FINAL_WAIT
MERGE_DUE_OFFSETS = [1, 2, 3, 4, 6, 8, 10, 12]

# cycles from a block's completion to its full partial at the head, at live rate
PARTIAL_LEAD = 800


def final_merge_due_cases(script):
    """The full partial of a block ends just before its FINAL_WAIT, among live finals."""
    final_wait = rm.RING_SETTINGS["final_wait"]
    config = head_config(watchdog=300, local_wait=rm.RING_SETTINGS["local_wait"], final_wait=final_wait)
    script.mark("final merge due: head node 7")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7
    blocks = []
    partials = []
    tries = []
    base = 200
    for number, offset in enumerate(MERGE_DUE_OFFSETS):
        alone = (2 - number) % rm.CARRIERS
        ts = 0x200000 + 0x200 * number
        done = base + rm.BLOCK_WORDS

        # the next block of A starts 2150 cycles after A completed, as at live rate
        blocks.append((base, alone, ts))
        blocks.append((done + 2150, alone, ts + 0x100))
        script.free_order[(alone, ts)] = f"try {number}"

        # The last word of A's partial reaches the combiner `offset` cycles before FINAL_WAIT
        # expires. Both times are taken as the model sees them, DFE and receive latency included.
        due = (done + final_wait) * rm.CORE_NS + DFE_LATENCY_NS
        header = int((due - RX_LATENCY_NS - 32 * RX_WORD_NS) / rm.CORE_NS) - offset
        partials.append((header, alone, ts, True))

        # Surround it with live blocks whose full partials merge as finals on the same port.
        # A partial that would overlap A's on the receive port goes after it.
        for order in range(5, 13):
            carrier = (alone + order) % rm.CARRIERS
            begin = base + order * LIVE_SPACING
            blocks.append((begin, carrier, ts))
            script.free_order[(carrier, ts)] = f"try {number}"
            arrival = begin + rm.BLOCK_WORDS + PARTIAL_LEAD
            if arrival < header < arrival + 96:
                arrival = header
            partials.append((arrival, carrier, ts, False))
        tries.append((number, offset, base))
        base += 2700
    for begin, carrier, ts in sorted(blocks):
        script.dfe(carrier, ts, seed_of(37, carrier, ts, own), 16, begin)
    for begin, carrier, ts, late in sorted(partials, key=lambda item: (item[0], not item[3])):
        sent = script.rx(WEST_PORT, carrier, ts, 0x7F, seed_of(37, carrier, ts, 6), 12, begin)
        assert sent == begin or not late
    script.run_model(base + 5000)
    script.flush_expect()

    for number, offset, begin in tries:
        script.wait_until(begin)
        script.mark(f"try {number}: A ends {-offset:+d}")
    script.wait_expect(30000)
    counters = script.counters()
    for name in ("cnt_final_lost", "cnt_final_incomplete", "cnt_drop"):
        script.reg_read(counter_address(name), counters[name])


# cycles from the end of the reverse partial of block A to its FINAL_WAIT
REVERSE_DUE_OFFSETS = [1, 2, 3, 4, 6, 8, 10, 12]


def final_reverse_merge_cases(script):
    """A reverse partial that fills the mask ends just before FINAL_WAIT, in the direction without the final."""
    final_wait = rm.RING_SETTINGS["final_wait"]
    local_wait = rm.RING_SETTINGS["local_wait"]
    config = head_config(watchdog=300, local_wait=local_wait, final_wait=final_wait)
    script.mark("final reverse merge: head node 7")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7
    tries = []
    base = 200
    for number, offset in enumerate(REVERSE_DUE_OFFSETS):
        carrier = (5 + 3 * number) % rm.CARRIERS
        ts = 0x240000 + 0x200 * number
        done = base + rm.BLOCK_WORDS

        # A, and its carrier's next block 2150 cycles after A completed
        script.dfe(carrier, ts, seed_of(38, carrier, ts, own), 16, base)
        script.dfe(carrier, ts + 0x100, seed_of(38, carrier, ts + 0x100, own), 16, done + 2150)
        script.free_order[(carrier, ts)] = f"try {number}"

        # The reverse partial arrives on the east receive port, so its MERGE cannot send the final.
        # Its last word reaches the combiner `offset` cycles before FINAL_WAIT expires, as the model
        # counts it, well after the hold of FINAL_WAIT - LOCAL_WAIT has ended.
        due = (done + final_wait) * rm.CORE_NS + DFE_LATENCY_NS
        header = int((due - RX_LATENCY_NS - 32 * RX_WORD_NS) / rm.CORE_NS) - offset
        assert header > done + final_wait - local_wait
        sent = script.rx(EAST_PORT, carrier, ts, 0x7F, seed_of(38, carrier, ts, 0), 12, header)
        assert sent == header
        tries.append((number, offset, base))
        base += 2700
    script.run_model(base + 5000)
    script.flush_expect()

    for number, offset, begin in tries:
        script.wait_until(begin)
        script.mark(f"try {number}: reverse partial ends {-offset:+d}")
    script.wait_expect(30000)
    counters = script.counters()
    for name in ("cnt_final_lost", "cnt_final_incomplete", "cnt_drop", "cnt_overlap"):
        script.reg_read(counter_address(name), counters[name])


def counters_same_stamp(script):
    """A block closed because a partial of its own timestamp left as the final counts as lost."""
    config = head_config(watchdog=300, local_wait=200, final_wait=900)
    script.mark("counters: same-stamp close")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7

    # the partial waits out LOCAL_WAIT while the own block is still being written, then the
    # slot is rewritten by the next block
    ts = 0x110000
    for number in range(4):
        carrier = 3 * number
        header = script.rx(WEST_PORT, carrier, ts, 0x7F, seed_of(28, carrier, ts, 9), 12, 200 + number * 600)
        script.dfe(carrier, ts, seed_of(28, carrier, ts, own), 16, header + 170)
        script.dfe(carrier, ts + 0x100, seed_of(28, carrier, ts + 0x100, own), 16, header + 1500)
    script.run_model(6000)
    script.flush_expect()
    script.wait_expect(30000)
    script.wait_until(6000)
    counters = script.counters()
    for name in ("cnt_final_lost", "cnt_missing_local", "cnt_final_incomplete"):
        script.reg_read(counter_address(name), counters[name])


# FINAL_WAIT of each try, with the next block 2150 cycles after completion, and the start of
# the block against the aligner's 16-cycle slot scan
LOST_FINAL_TRIES = [(final_wait, phase) for final_wait in (2125, 2140) for phase in range(16)]


def counters_final_in_flight(script):
    """A final that leaves whole just before the next block starts does not count as lost."""
    config = head_config(watchdog=300, local_wait=600, final_wait=LOST_FINAL_TRIES[0][0])
    script.mark("counters: final in flight")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7

    # The aligner finds an expired block on its slot scan, which reaches each carrier once in
    # 16 cycles, so the start phase rather than FINAL_WAIT moves the final cycle by cycle.
    steps = []
    base = 400
    first_choice = script.choice_count + 1
    for number, (final_wait, phase) in enumerate(LOST_FINAL_TRIES):
        carrier = number % rm.CARRIERS
        ts = 0x120000 + 0x200 * number
        begin = 16 * (base // 16 + 1) + (carrier + phase) % 16
        done = begin + rm.BLOCK_WORDS
        script.dfe(carrier, ts, seed_of(29, carrier, ts, own), 16, begin)
        script.dfe(carrier, ts + 0x100, seed_of(29, carrier, ts + 0x100, own), 16, done + 2150)
        samples = rm.scale(rm.stimulus_block(seed_of(29, carrier, ts, own), 16), config["shift"])
        script.expect_choice(done + final_wait, EAST_PORT, [rm.Packet(carrier, ts, 1 << own, 1, samples)],
                             optional=True)
        steps.append((number, final_wait, begin))
        base = done + 2150 + 200
    last_choice = script.choice_count
    script.run_model(base + 4000)
    script.flush_expect()

    for number, final_wait, begin in steps:
        script.wait_until(begin - 300)
        script.mark(f"try {number}: {final_wait}, phase {begin % 16}")
        script.reg_write(REG_FINAL_WAIT, final_wait)
    script.wait_expect(30000)

    # every block of a try either got its final out or counts as lost
    script.reg_seen(counter_address("cnt_final_lost"), first_choice, last_choice, len(steps))


def counters_bad_repeat(script):
    """A partial not newer than the last final is dropped at once and counted, also when it ends bad."""
    config = head_config(watchdog=300, local_wait=600, final_wait=1500)
    script.mark("counters: bad repeat")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7
    ts = 0x130000
    for number in range(6):
        carrier = number
        begin = script.dfe(carrier, ts, seed_of(30, carrier, ts, own), 16, 200 + number * 700)
        script.rx(WEST_PORT, carrier, ts, 0x7F, seed_of(30, carrier, ts, 9), 12, begin + 120)

        # the same partial again after the final, ending bad in every other try
        flags = RX_ERROR if number % 2 == 0 else 0
        script.rx(WEST_PORT, carrier, ts, 0x7F, seed_of(30, carrier, ts, 9), 12, begin + 500, flags=flags)
    script.run_model(7000)
    script.flush_expect()
    script.wait_expect(30000)
    script.wait_until(6000)
    counters = script.counters()
    for name in ("cnt_drop", "cnt_rx_err_w", "cnt_overlap"):
        script.reg_read(counter_address(name), counters[name])


def head_counters_cases(script):
    """cnt_final_lost and cnt_drop in three corner cases."""
    counters_same_stamp(script)
    restart_core(script)
    counters_final_in_flight(script)
    restart_core(script)
    counters_bad_repeat(script)


# The MAC speeds up this long before the bad partial's last word (ns), so that room for the bad
# partial's stream comes in the cycle in which its end arrives. Whether it does depends on the
# phase of the ring clocks against core_clk, which moves from try to try, so each lead is tried
# three times.
BAD_END_LEADS = [lead / 2 for lead in range(264, 268)] * 3
BAD_END_KINDS = [("error", RX_ERROR, 0, "work"), ("short", RX_SHORT, 31, "work"), ("sop", RX_SOP_END, 0, "work"),
                 ("reverse", RX_ERROR, 0, "reverse")]


def bad_end_cases(script, kinds, leads, stamp):
    """Three good partials fill the packet buffer of a slow MAC, then a bad one and four good ones."""
    config = member_config(3)
    script.mark("bad end: member node 3")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 3
    steps = []
    base = 200
    number = 0
    for name, flags, parameter, route in kinds:
        rx = WEST_PORT if route == "work" else EAST_PORT
        tx = EAST_PORT if route == "work" else WEST_PORT
        mask = 0x07 if route == "work" else 0xF0
        for lead in leads:
            ts = stamp + 0x100 * number
            carriers = range(8 * (number % 2), 8 * (number % 2) + 8)
            number += 1

            # eight own blocks, complete before their partials
            for order, carrier in enumerate(carriers):
                script.dfe(carrier, ts, seed_of(20, carrier, ts, own), 16, base + order * rm.BLOCK_WORDS)

            # partials back to back, the fourth ending bad
            train = []
            for order, carrier in enumerate(carriers):
                bad = order == 3
                train.append((carrier, ts, mask, seed_of(20, carrier, ts, 9), 14, flags if bad else 0,
                              parameter if bad else 0))
            first, last_words = script.rx_burst(rx, train, base + 8 * rm.BLOCK_WORDS + 150)

            # the bad partial's own block may go out alone, and the later partials in any order
            script.optional_keys.add((carriers[3], ts))
            for carrier in carriers[3:]:
                script.free_order[(carrier, ts)] = f"bad end {number}"
            slow = base + 8 * rm.BLOCK_WORDS
            fast = int(round((last_words[3] - lead) / rm.CORE_NS))
            steps.append((name, lead, tx, slow, fast))

            # The next try's own blocks go to the other eight slots while this try drains. The odd
            # spacing moves the clock phases by a different amount at each try.
            base = first + 1497 - 8 * rm.BLOCK_WORDS - 150
    script.run_model(base + 3000)
    script.flush_expect()

    for name, lead, tx, slow, fast in steps:
        script.wait_until(slow)
        script.mark(f"bad end {name}: {lead:g} ns")
        script.tx_ready(tx, READY_SLOW, 14)
        script.wait_until(fast)
        script.tx_ready(tx, 0)
    script.wait_expect(20000)
    counters = script.counters()
    for name in ("cnt_rx_err_e", "cnt_rx_err_w"):
        script.reg_read(counter_address(name), counters[name])


# payload words of the cut partial before its link stops dead
CUT_WORDS = list(range(0, 29, 2))


def cut_break_cases(script, words_list, stamp):
    """The working link goes dead inside a partial, and WATCHDOG declares the break."""
    watchdog = 300
    config = member_config(3, watchdog=watchdog, replay_window=800)
    script.mark("cut break: member node 3")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    script.repeat_check(EAST_PORT, 1)
    own = 3
    spacing = 138
    base = 200
    for number, words in enumerate(words_list):
        ts = stamp + 0x100 * number
        carriers = [(8 * number + order) % 16 for order in range(8)]

        # blocks at live rate, the first two combined with their partials
        headers = []
        for order, carrier in enumerate(carriers):
            begin = script.dfe(carrier, ts, seed_of(21, carrier, ts, own), 16, base + order * spacing)
            if order < 3:
                headers.append(script.rx(WEST_PORT, carrier, ts, 0x07, seed_of(21, carrier, ts, 9), 14,
                                         begin + rm.BLOCK_WORDS + 60, flags=RX_STOP if order == 2 else 0,
                                         parameter=words, cut_after=watchdog if order == 2 else None))

        # The third partial stops after `words` payload words and ends bad at the declaration. Its
        # own block leaves alone or with the backlog, in either order.
        cut = headers[2]
        script.link_mode(WEST_PORT, cut, LINK_STOPPED)
        restart = base + 8 * spacing + 300
        script.link_mode(WEST_PORT, restart, LINK_NORMAL)
        for carrier in carriers[2:5]:
            script.free_order[(carrier, ts)] = f"cut {number}"
        script.run_model(restart)

        # the model sends the first two combined, three blocks alone or in the backlog and three live
        sent = sorted((packet.carrier, packet.mask) for _, port, packet in script.node.sent_log
                      if packet.ptype == 1 and packet.ts == ts and port == EAST_PORT)
        wanted = sorted([(carrier, 0x0F) for carrier in carriers[:2]] + [(carrier, 0x08) for carrier in carriers[2:]])
        if sent != wanted:
            raise SystemExit(f"cut break try {number}: the model sends {sent}")
        script.flush_expect(ahead_ns=0.0)

        # every block of the try must leave before the link comes back
        script.wait_until(cut)
        script.mark(f"cut after {words} words")
        script.rfail(WEST_PORT, DONT_CARE)
        script.wait_until(cut + watchdog + 60)
        script.rfail(WEST_PORT, 1)
        script.wait_expect(restart - cut - watchdog - 80)
        link_change(script, WEST_PORT, restart, LINK_NORMAL, WEST_PORT, restart + 200, 0)
        base = restart + 400
    script.repeat_check(EAST_PORT, 0)
    counters = script.counters()
    for name in ("cnt_rx_err_w", "cnt_break_w"):
        script.reg_read(counter_address(name), counters[name])


# cycles that the bench takes from the start of a RING write to the new enable
ENABLE_WRITE_CYCLES = 111

# how long enable stays at 0 in each of three turns (cycles)
ENABLE_GAPS = [531, 1063, 1594]


def enable_toggle_cases(script, gaps, stamp):
    """A member at live rate with enable written to 0 and back to 1 in service."""
    config = member_config(3)
    script.mark("enable toggle: member node 3")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 3
    spacing = 138
    settle = 150
    ring_on = ring_register(3, 8, 7, rm.EAST, rm.CFG_MEMBER, rm.CFG_MEMBER)
    ring_off = ring_register(3, 8, 7, rm.EAST, rm.CFG_MEMBER, rm.CFG_MEMBER, enable=0)

    # turns of enable, each followed by 1.9 us of service
    turns = []
    at = 1500
    for gap in gaps:
        turns.append((at, at + gap))
        at += gap + 2000
    finish = at

    def set_enable(value):
        script.node.cfg["enable"] = value
        script.node.update_roles()

    for off, on in turns:
        script.sim.at((off + ENABLE_WRITE_CYCLES) * rm.CORE_NS, set_enable, 0)
        script.sim.at((on + ENABLE_WRITE_CYCLES) * rm.CORE_NS, set_enable, 1)
    changes = [cycle + ENABLE_WRITE_CYCLES for turn in turns for cycle in turn]

    # blocks at live rate with a partial each; one near a change of enable may or may not combine
    for number in range((finish - 200) // spacing):
        carrier = number % 16
        ts = stamp + 0x100 * (number // 16)
        begin = script.dfe(carrier, ts, seed_of(22, carrier, ts, own), 16, 200 + number * spacing)
        header = script.rx(WEST_PORT, carrier, ts, 0x07, seed_of(22, carrier, ts, 9), 14, begin + rm.BLOCK_WORDS + 60)
        if any(abs(header - change) < settle for change in changes):
            script.optional_keys.add((carrier, ts))
    script.run_model(finish + 1000)
    script.flush_expect()

    # write SHIFT with enable at 0, as the interface asks, with the value that it holds
    for number, (off, on) in enumerate(turns):
        script.wait_until(off)
        script.mark(f"enable 0 for {on - off} cycles")
        script.record(OP_REG_WRITE, 0, REG_RING, ring_off)
        script.reg_write(REG_SHIFT, config["shift"])
        script.wait_until(on)
        script.mark("enable 1")
        script.record(OP_REG_WRITE, 0, REG_RING, ring_on)
    script.wait_expect(20000)
    for name in ("cnt_align_overflow_e", "cnt_late_local", "cnt_missing_local"):
        script.reg_read(counter_address(name), 0)


def align_hold_cases(script, waits, stamp):
    """Twelve partials back to back whose local blocks never come, at LOCAL_WAIT up to 648."""
    config = member_config(3)
    script.mark("align hold: member node 3")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    base = 200
    for number, wait in enumerate(waits):
        ts = stamp + 0x100 * number
        script.drain()
        script.mark(f"LOCAL_WAIT {wait}")
        script.reg_write(REG_LOCAL_WAIT, wait)
        script.start_model(dict(script.node.cfg))
        train = [(carrier, ts, 0x07, seed_of(23, carrier, ts, 9), 14, 0, 0) for carrier in range(12)]
        script.rx_burst(WEST_PORT, train, base)
        script.run_model(base + 12 * 90 + wait + 2000)
        script.flush_expect()
        script.wait_expect(20000)
        counters = script.counters()
        for name in ("cnt_align_overflow_e", "cnt_missing_local"):
            script.reg_read(counter_address(name), counters[name])
            script.reg_write(counter_address(name), 0)


# Each try is (edge carrier, sob offset, held). At the backlog part's spacing the aligner's slot
# scan issues the live request of carrier c at about D + 8 + c, so carriers 8 to 11 put it at
# D + 16 to D + 19, after the sequencer's load at D + 21 has read the sent bit. A held try keeps
# the east port off over the declaration with a COMBINE waiting for room, so that the live
# request and the backlog offer both wait for the combiner.
BACKLOG_LATE_TRIES = ([(carrier, offset, False) for carrier in (8, 9, 10, 11) for offset in range(240, 248)]
                      + [(0, offset, True) for offset in range(241, 246)] * 3)


def backlog_late_cases(script, tries, stamp):
    """A block that completes as the break is declared leaves once, with a late or held live request."""
    watchdog = 300
    config = member_config(3, watchdog=watchdog, replay_window=800)
    script.mark("backlog late: member node 3")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 3
    steps = []
    base = 206
    for number, (edge, offset, held) in enumerate(tries):
        ts = stamp + 0x100 * number
        combined = [(edge + order) % 16 for order in range(5, 8 if held else 7)]
        after = (edge + 9) % 16

        # blocks combined as a member before the break, the third of a held try waiting for room
        for order, carrier in enumerate(combined):
            begin = script.dfe(carrier, ts, seed_of(24, carrier, ts, own), 16, base + order * 130)
            script.rx(WEST_PORT, carrier, ts, 0x07, seed_of(24, carrier, ts, 9), 14, begin + 100)

        # the edge block, with no partial, then a live block
        silent = base + 500
        script.dfe(edge, ts, seed_of(24, edge, ts, own), 16, silent + offset)
        script.dfe(after, ts, seed_of(24, after, ts, own), 16, silent + watchdog + 300)
        back = silent + watchdog + 560
        script.link_mode(WEST_PORT, silent, LINK_SILENT)
        script.link_mode(WEST_PORT, back, LINK_NORMAL)
        steps.append((number, edge, offset, held, ts, base, silent, back, combined + [edge, after]))

        # keep the tries a multiple of the 16-cycle slot scan apart
        base = back + 400
    script.run_model(base + 2000)

    # the model sends every block of a try once, on the east port
    for number, edge, offset, held, ts, *_, blocks in steps:
        sent = sorted((packet.carrier, port) for _, port, packet in script.node.sent_log
                      if packet.ptype == 1 and packet.ts == ts)
        if sent != sorted((carrier, EAST_PORT) for carrier in blocks):
            raise SystemExit(f"backlog late try {number}: the model sends {sent}")
    script.flush_expect()

    script.repeat_check(EAST_PORT, 1)
    for number, edge, offset, held, ts, base, silent, back, _ in steps:
        script.wait_until(base)
        script.mark(f"late {number}: c{edge} sob {offset}{' held' if held else ''}")
        if held:
            script.tx_ready(EAST_PORT, 1, 1)
        link_change(script, WEST_PORT, silent, LINK_SILENT, WEST_PORT, silent + watchdog + 60, 1)
        if held:
            script.wait_until(silent + watchdog + 250)
            script.tx_ready(EAST_PORT, 0)
        link_change(script, WEST_PORT, back, LINK_NORMAL, WEST_PORT, back + 200, 0)
    script.wait_expect(30000)
    script.repeat_check(EAST_PORT, 0)
    script.reg_read(counter_address("cnt_break_w"), len(steps))


def idle_hold_cases(script, intervals, holds):
    """Idle headers on a quiet link while the MAC holds ready at 0 after each one."""
    config = member_config(3, idle_interval=intervals[0])
    script.mark("idle hold: member node 3")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    for interval in intervals:
        script.reg_write(REG_IDLE, interval)
        script.wait(200)
        for port in (EAST_PORT, WEST_PORT):
            script.idle_present(port, interval)

        # ready stays 1, then drops for `hold` ring cycles after each idle header that moves
        script.mark(f"IDLE_INTERVAL {interval}")
        script.wait(300)
        for hold in holds:
            script.mark(f"ready 0 for {hold} ring cycles")
            for port in (EAST_PORT, WEST_PORT):
                script.tx_ready(port, READY_HOLD, hold)
            script.wait(40 * (interval + hold + 2))
        for port in (EAST_PORT, WEST_PORT):
            script.tx_ready(port, 0)
            script.idle_present(port, 0)


def reg_held_cases(script):
    """A read with hop 0 and, a few idle cycles behind it, a 7-byte frame of another node."""
    script.mark("reg held: held frames")
    script.reg_write(REG_LOCAL_WAIT, 0x1234)
    for gap in range(1, 13):
        script.reg_hold_gap(REG_ID, 0xB1C00004, gap)
        script.reg_hold_gap(REG_LOCAL_WAIT, 0x1234, gap)
        script.reg_hold_gap(0x0B, 0, gap, response=0x8F)


def reg_reset_cases(script):
    """Reads of ID and of an unused address with a core reset 30 to 49 ns after the request."""
    script.mark("reg reset: reads")
    for delay in range(30, 50):
        script.reg_read_reset(REG_ID, 0xB1C00004, delay)
        script.reg_read_reset(0x0B, 0, delay, response=0x8F)


def late_count_cases(script, rounds, stamp, missing=False):
    """Late partials back to back behind a stalling MAC, each counted once in cnt_late_local.

    With `missing`, the slots hold no block and LOCAL_WAIT is 0, so that every partial passes
    at its header and counts in cnt_missing_local.
    """
    config = member_config(3, local_wait=0 if missing else 600)
    script.mark(f"{'missing' if missing else 'late'} count: member node 3")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 3
    base = 200

    # the east MAC stalls about 20% of its cycles, in runs of 1 to 13
    script.tx_ready(EAST_PORT, READY_STALLS, 36)
    for number in range(rounds):
        ts = stamp + 0x200 * number

        # the next block of every carrier starts before the partials of the old ones arrive
        for carrier in range(16 if not missing else 0):
            script.dfe(carrier, ts, seed_of(25, carrier, ts, own), 16, base + carrier * rm.BLOCK_WORDS)
        for carrier in range(16 if not missing else 0):
            script.dfe(carrier, ts + 0x100, seed_of(25, carrier, ts + 0x100, own), 16,
                       base + (16 + carrier) * rm.BLOCK_WORDS)
        train = [(carrier, ts, 0x07, seed_of(25, carrier, ts, 9), 14, 0, 0) for carrier in range(16)]
        first, _ = script.rx_burst(WEST_PORT, train, base + 31 * rm.BLOCK_WORDS + 20)
        base = first + 16 * 90 + 1500
        script.run_model(base)
        counted = dict(script.counters())
        script.flush_expect(ahead_ns=0.0)

        # read and clear the counters after each round of 16 partials
        script.wait_until(first)
        script.mark(f"count round {number}")
        script.wait_expect(base - first)
        for name in ("cnt_late_local", "cnt_missing_local", "cnt_align_overflow_e"):
            script.reg_read(counter_address(name), counted.get(name, 0))
            script.reg_write(counter_address(name), 0)
            script.counters()[name] = 0
    script.tx_ready(EAST_PORT, 0)


# Each try is (ring cycles from the reverse partial's last word to the first idle header with
# rfail, cycles added to the partial's start). The turn then falls from a few cycles before the
# COMBINE's end to a few after it, at six phases of the receive clock.
TURN_TRIES = [(gap, shift) for shift in range(6) for gap in (1, 2, 3)]


def turn_drop_cases(script, tries, stamp):
    """A turn just after a reverse COMBINE: cnt_drop counts it only if its packet does not leave."""
    window = 600
    config = member_config(3, replay_window=window)
    script.mark("turn drop: member node 3")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 3
    tag = 1
    combined = 0xF0 | 1 << own
    base = 200
    for number, (gap, shift) in enumerate(tries):
        carrier = number % 16
        ts = stamp + 0x100 * number
        begin = script.dfe(carrier, ts, seed_of(26, carrier, ts, own), 16, base)
        header = script.rx(EAST_PORT, carrier, ts, 0xF0, seed_of(26, carrier, ts, 10), 14, begin + 160 + shift,
                           flags=RX_RFAIL_AFTER, parameter=gap)

        # the neighbour's first idle header with rfail, and the link back without it
        flagged = header + int((33 + gap) * RX_WORD_NS / rm.CORE_NS)
        idle = rm.Packet(0, 0, 0, ptype=0)
        idle.rfail = 1
        script.sim.at(flagged * rm.CORE_NS + RX_LATENCY_NS, script.node.rx_header, rm.EAST, idle)
        script.link_mode(EAST_PORT, flagged + 1, LINK_RFAIL)
        back = flagged + 1200
        script.link_mode(EAST_PORT, back, LINK_NORMAL)

        # The COMBINE leaves if its packet was whole when the turn came, and the replay of the
        # block follows it. cnt_drop and the COMBINEs sent add up to the tries.
        script.optional_sends.add((WEST_PORT, carrier, ts, combined))
        script.tags[(WEST_PORT, carrier, ts, combined)] = tag
        base = back + window
        script.run_model(base)
        script.flush_expect(ahead_ns=0.0)

        script.wait_until(header)
        script.mark(f"rfail {gap} ring cycles after")
        link_change(script, EAST_PORT, back, LINK_NORMAL)
        script.wait_expect(base - back)
        script.reg_tagged(counter_address("cnt_drop"), tag, total=number + 1)
    script.reg_read(counter_address("cnt_break_e"), len(tries))


def replay_count_cases(script, route, stamp, tag):
    """A turn or a backlog, with a DFE burst after the declaration that rewrites the slots being replayed."""
    watchdog = 300
    config = member_config(3, watchdog=watchdog, replay_window=2500)
    script.mark(f"replay count: {route}")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 3
    spacing = 138
    base = 200
    rx_broken = EAST_PORT if route == "turn" else WEST_PORT
    tx_sent = WEST_PORT if route == "turn" else EAST_PORT

    # sixteen blocks at live rate, none of them sent
    for carrier in range(16):
        script.dfe(carrier, stamp, seed_of(27, carrier, stamp, own), 16, base + carrier * spacing)
    silent = base + 16 * spacing - 200
    declared = silent + watchdog
    back = silent + 3500
    script.link_mode(rx_broken, silent, LINK_SILENT)
    script.link_mode(rx_broken, back, LINK_NORMAL)

    # the next block of every carrier, back to back from just after the declaration, sent live in
    # the order in which the slot scan finds them
    script.free_live_order = True
    for carrier in range(16):
        script.dfe(carrier, stamp + 0x100, seed_of(27, carrier, stamp + 0x100, own), 16,
                   declared + 60 + carrier * rm.BLOCK_WORDS)
    script.run_model(back + 2000)

    # A replayed block leaves if its stream starts before the burst rewrites its slot, and
    # cnt_replay must count exactly the blocks that leave.
    for carrier in range(16):
        samples = rm.scale(rm.stimulus_block(seed_of(27, carrier, stamp, own), 16), config["shift"])
        packet = rm.Packet(carrier, stamp, 1 << own, 0, samples)
        script.expect_choice(declared + carrier, tx_sent, [packet], optional=True)
        script.tags[(tx_sent, carrier, stamp, 1 << own)] = tag
    script.flush_expect()

    link_change(script, rx_broken, silent, LINK_SILENT, rx_broken, silent + watchdog + 60, 1)
    link_change(script, rx_broken, back, LINK_NORMAL, rx_broken, back + 200, 0)
    script.wait_expect(20000)
    script.reg_tagged(counter_address("cnt_replay"), tag, same=True)


def final_replay_count_cases(script, stamp, tag):
    """A head of a ring of one whose final port moves, with a DFE burst that rewrites the slots being replayed."""
    watchdog = 300
    config = head_config(node_index=0, ring_size=1, head_index=0, watchdog=watchdog, replay_window=2500,
                         final_replay=True)
    script.mark("replay count: head finals")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 0
    spacing = 138
    base = 200

    # every block leaves as a final on the east port as it completes
    done = []
    for carrier in range(16):
        begin = script.dfe(carrier, stamp, seed_of(27, carrier, stamp, own), 16, base + carrier * spacing)
        done.append(begin + rm.BLOCK_WORDS + 3)
    silent = base + 16 * spacing - 200
    declared = silent + watchdog
    back = silent + 3500
    script.link_mode(EAST_PORT, silent, LINK_SILENT)
    script.link_mode(EAST_PORT, back, LINK_NORMAL)
    for carrier in range(16):
        script.dfe(carrier, stamp + 0x100, seed_of(27, carrier, stamp + 0x100, own), 16,
                   declared + 60 + carrier * rm.BLOCK_WORDS)
        script.free_order[(carrier, stamp + 0x100)] = "finals after the burst"
    script.run_model(back + 2000)

    # each final leaves on the east port, and again on the west port if its slot still holds it
    for carrier in range(16):
        samples = rm.scale(rm.stimulus_block(seed_of(27, carrier, stamp, own), 16), config["shift"])
        final = rm.Packet(carrier, stamp, 1 << own, 1, samples)
        script.expect_choice(done[carrier], EAST_PORT, [final])
        script.expect_choice(declared + carrier, WEST_PORT, [final], optional=True)
        script.tags[(WEST_PORT, carrier, stamp, 1 << own)] = tag
    script.flush_expect()

    link_change(script, EAST_PORT, silent, LINK_SILENT, EAST_PORT, silent + watchdog + 60, 1)
    link_change(script, EAST_PORT, back, LINK_NORMAL, EAST_PORT, back + 200, 0)
    script.wait_expect(20000)
    script.reg_tagged(counter_address("cnt_replay"), tag, same=True)


# lead of the partner's rfail over the FINAL_WAIT of a block without a partial, in ns
REPLAY_DUE_LEADS = [10, 80, 150, 220, 290, 360, 430, 500]

# rfail is held for 2.5 us, and each try takes three periods of live traffic
REPLAY_DUE_HOLD = 2657
REPLAY_DUE_PERIODS = 3


def live_head_traffic(script, first, periods, stamp, run_id, lonely=(), order=range(rm.CARRIERS)):
    """16 carriers at live rate in `order`, each with a full partial 100 to 600 ns after completion.

    The blocks in `lonely` (carrier, ts) get no partial. Returns the cycle of each block's completion.
    """
    own = 7
    done = {}
    for period in range(periods):
        ts = stamp + 0x100 * period
        for position, carrier in enumerate(order):
            begin = script.dfe(carrier, ts, seed_of(run_id, carrier, ts, own), 16,
                               first + period * LIVE_PERIOD + position * LIVE_SPACING)
            done[(carrier, ts)] = begin + rm.BLOCK_WORDS
            if (carrier, ts) in lonely:
                continue
            lag = 106 + (period * 7 + position * 3) * 37 % 532
            script.rx(WEST_PORT, carrier, ts, 0x7F, seed_of(run_id, carrier, ts, 9), 12,
                      begin + rm.BLOCK_WORDS + lag)
    return done


def final_replay_due_cases(script):
    """A final due at FINAL_WAIT while the final replay fills the new final port."""
    final_wait = rm.RING_SETTINGS["final_wait"]
    config = head_config(watchdog=300, local_wait=rm.RING_SETTINGS["local_wait"], final_wait=final_wait,
                         replay_window=4000, final_replay=True)
    script.mark("final replay due: head node 7")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    first = 200
    stamp = 0x280000

    # block A of carrier 0 has no partial, one A every few periods
    tries = []
    lonely = set()
    for number, lead in enumerate(REPLAY_DUE_LEADS):
        period = 1 + number * REPLAY_DUE_PERIODS
        lonely.add((0, stamp + 0x100 * period))
        tries.append((number, lead, period))
    periods = 1 + len(REPLAY_DUE_LEADS) * REPLAY_DUE_PERIODS
    done = live_head_traffic(script, first, periods, stamp, 40, lonely)

    # the partner sets rfail before A's FINAL_WAIT and clears it 2.5 us later
    changes = []
    for number, lead, period in tries:
        expiry = done[(0, stamp + 0x100 * period)] + final_wait
        change = expiry - int(round(lead / rm.CORE_NS))
        changes.append((change, True, number, lead))
        changes.append((change + REPLAY_DUE_HOLD, False, number, lead))
    for change, on, number, lead in changes:
        idle = rm.Packet(0, 0, 0, ptype=0)
        idle.rfail = 1 if on else 0
        at = change * rm.CORE_NS + RX_LATENCY_NS + (0.0 if on else rm.RING_NS)
        script.sim.at(at, script.node.rx_header, rm.EAST, idle)
        script.link_mode(EAST_PORT, change, LINK_RFAIL if on else LINK_NORMAL)
    script.run_model(first + periods * LIVE_PERIOD + 3000)
    script.expect_either_port("finals", WEST_PORT)
    script.flush_expect()

    for change, on, number, lead in changes:
        if on:
            script.wait_until(change - 100)
            script.mark(f"try {number}: rfail {lead} ns ahead")
        final_port_rfail(script, change, on)
    script.wait_expect(30000)
    counters = script.counters()
    for name in ("cnt_final_lost", "cnt_final_incomplete", "cnt_drop", "cnt_overlap"):
        script.reg_read(counter_address(name), counters[name])


# Time from each move of the final port to the next, in ns, and the MACs' stalls of 13 ring cycles
# from that move on, in starts per thousand ready cycles once 46 cycles have passed since the last
# stall began: 7 holds ready low in about 7% of the cycles and 50 in about 20%
QUEUE_MOVES = [(4000 + 3000 * k // 15, 7 if k < 4 else 50) for k in range(16)]


def final_replay_queue_cases(script):
    """Finals queued behind the final replay, with the final port moving to and fro and the MACs stalling."""
    config = head_config(watchdog=300, local_wait=rm.RING_SETTINGS["local_wait"],
                         final_wait=rm.RING_SETTINGS["final_wait"], replay_window=4000, final_replay=True)
    script.mark("final replay queue: head node 7")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    first = 200

    # the partner sets and clears rfail in turn, each move aimed between two completions
    changes = []
    change = first + 2 * LIVE_PERIOD + LIVE_SPACING // 2
    for number, (gap, stalls) in enumerate(QUEUE_MOVES):
        changes.append((change, number % 2 == 0, number, stalls))
        change += int(round(gap / rm.CORE_NS))
    periods = (change - first) // LIVE_PERIOD + 2

    # the DFE sends the carriers in descending order, so a final's age is not its carrier's rank
    live_head_traffic(script, first, periods, 0x300000, 41, order=range(rm.CARRIERS - 1, -1, -1))
    for change, on, number, stalls in changes:
        idle = rm.Packet(0, 0, 0, ptype=0)
        idle.rfail = 1 if on else 0
        at = change * rm.CORE_NS + RX_LATENCY_NS + (0.0 if on else rm.RING_NS)
        script.sim.at(at, script.node.rx_header, rm.EAST, idle)
        script.link_mode(EAST_PORT, change, LINK_RFAIL if on else LINK_NORMAL)
    script.run_model(first + periods * LIVE_PERIOD + 3000)
    script.expect_either_port("finals", WEST_PORT)
    script.flush_expect()

    # both MACs hold ready low for 13 ring cycles at random moments
    for change, on, number, stalls in changes:
        script.wait_until(change - 100)
        script.mark(f"move {number}: {'set' if on else 'clear'}, stalls {stalls}")
        for port in (EAST_PORT, WEST_PORT):
            script.tx_ready(port, READY_STALLS, stalls, 13)
        final_port_rfail(script, change, on)
    script.wait_expect(30000)
    for port in (EAST_PORT, WEST_PORT):
        script.tx_ready(port, 0)
    counters = script.counters()
    for name in ("cnt_final_lost", "cnt_final_incomplete", "cnt_drop", "cnt_overlap"):
        script.reg_read(counter_address(name), counters[name])


# completion of the last of six full blocks against A's FINAL_WAIT, in ns (-250 ns to +50 ns)
STALL_DUE_OFFSETS = [-250 + 300 * k // 7 for k in range(8)]

# starts of a 13-cycle ready stall per thousand ready cycles, about 7% of the cycles
STALL_DUE_STALLS = 7


def final_stall_due_cases(script):
    """A FINAL_WAIT final behind six full merges while the MAC stalls."""
    final_wait = rm.RING_SETTINGS["final_wait"]
    config = head_config(watchdog=300, local_wait=rm.RING_SETTINGS["local_wait"], final_wait=final_wait)
    script.mark("final stall due: head node 7")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7
    blocks = []
    trains = []
    tries = []
    base = 200
    stamp = 0x340000

    # Block A of carrier 0 has no partial, and the next block of carrier 0, one period later, is
    # the next try's A. Six full blocks of other carriers complete back to back around A's
    # FINAL_WAIT, and their partials arrive back to back from 150 ns before the first starts.
    rounds = STALL_DUE_OFFSETS * 2
    for number, offset in enumerate(rounds):
        ts = stamp + 0x100 * number
        begin = base + number * LIVE_PERIOD
        blocks.append((begin, 0, ts))
        script.free_order[(0, ts)] = f"try {number}"
        expiry = begin + rm.BLOCK_WORDS + final_wait
        last = expiry + int(round(offset / rm.CORE_NS))
        others = [1 + (number + k) % (rm.CARRIERS - 1) for k in range(6)]
        for order, carrier in enumerate(others):
            blocks.append((last - (6 - order) * rm.BLOCK_WORDS, carrier, ts))
            script.free_order[(carrier, ts)] = f"try {number}"
        lead = int(round(150 / rm.CORE_NS))
        trains.append((last - 6 * rm.BLOCK_WORDS - lead,
                       [(carrier, ts, 0x7F, seed_of(42, carrier, ts, 9), 12, 0) for carrier in others]))
        tries.append((number, offset, begin))
    for begin, carrier, ts in sorted(blocks):
        sent = script.dfe(carrier, ts, seed_of(42, carrier, ts, own), 16, begin)
        assert sent == begin
    for begin, train in trains:
        sent = script.rx_train(WEST_PORT, train, begin)
        assert sent == begin
    end = base + len(rounds) * LIVE_PERIOD
    script.dfe(0, stamp + 0x100 * len(rounds), seed_of(42, 0, stamp + 0x100 * len(rounds), own), 16, end)
    script.run_model(end + 5000)
    script.flush_expect()

    script.tx_ready(EAST_PORT, READY_STALLS, STALL_DUE_STALLS, 13)
    for number, offset, begin in tries:
        script.wait_until(begin)
        script.mark(f"try {number}: last ends {offset:+d} ns")
    script.wait_expect(30000)
    script.tx_ready(EAST_PORT, 0)
    counters = script.counters()
    for name in ("cnt_final_lost", "cnt_final_incomplete", "cnt_drop", "cnt_overlap"):
        script.reg_read(counter_address(name), counters[name])


# carriers in the order in which their blocks complete, far from the order of the slot scan
AGE_ORDERS = [[9, 3, 14, 6, 1, 12, 4, 15, 0, 10, 7, 2, 13, 5, 11, 8],
              [8, 11, 5, 13, 2, 7, 10, 0, 15, 4, 12, 1, 6, 14, 3, 9]]


def final_age_order_cases(script):
    """Sixteen FINAL_WAIT finals queued at once, which must leave in the order their blocks completed."""
    final_wait = rm.RING_SETTINGS["final_wait"]
    config = head_config(watchdog=300, local_wait=rm.RING_SETTINGS["local_wait"], final_wait=final_wait)
    script.mark("final age order: head node 7")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7
    base = 200
    stamp = 0x420000
    rounds = []

    # Blocks complete back to back, one every 64 cycles, and a final takes about 90, so the
    # finals queue up from FINAL_WAIT on. Node 6 is missing from every partial. No final is put
    # in free_order, so the bench holds them to the model's order across carriers.
    for number, order in enumerate(AGE_ORDERS):
        ts = stamp + 0x100 * number
        for position, carrier in enumerate(order):
            begin = script.dfe(carrier, ts, seed_of(48, carrier, ts, own), 16, base + position * rm.BLOCK_WORDS)
            script.rx(WEST_PORT, carrier, ts, 0x3F, seed_of(48, carrier, ts, 9), 12, begin + rm.BLOCK_WORDS + 100)
        rounds.append((number, base))
        base += len(order) * rm.BLOCK_WORDS + final_wait + len(order) * 100 + 600
    script.run_model(base + 2000)
    script.flush_expect()

    for number, begin in rounds:
        script.wait_until(begin)
        script.mark(f"round {number}: first carrier {AGE_ORDERS[number][0]}")
    script.wait_expect(30000)
    counters = script.counters()
    for name in ("cnt_final_incomplete", "cnt_final_lost", "cnt_drop"):
        script.reg_read(counter_address(name), counters[name])


def head_break_rate_cases(script):
    """Head node 7 at live rate after a break on link 5: two partials per block, one from each side."""
    config = head_config(watchdog=300, local_wait=rm.RING_SETTINGS["local_wait"],
                         final_wait=rm.RING_SETTINGS["final_wait"])
    script.mark("head break rate: head node 7")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7
    first = 200
    periods = 8

    # As after a cut of link 5, node 6 sends its own block first (mask 40) into the working receive
    # port 100 to 200 ns after completion, and the partial of nodes 0 to 5 (mask 3f) comes round
    # the other side into the reverse receive port, 600 to 1400 cycles after completion as the
    # periods go on. The MERGE of the later one cannot send on the final port, so every block takes
    # a MERGE and a final in the east combiner.
    for period in range(periods):
        ts = 0x380000 + 0x100 * period
        for carrier in range(rm.CARRIERS):
            begin = script.dfe(carrier, ts, seed_of(43, carrier, ts, own), 16,
                               first + period * LIVE_PERIOD + carrier * LIVE_SPACING)
            done = begin + rm.BLOCK_WORDS
            near = 106 + (carrier * 37 + period * 11) % 106
            far = 600 + period * 100 + (carrier * 53 + period * 29) % 100
            script.rx(WEST_PORT, carrier, ts, 0x40, seed_of(43, carrier, ts, 6), 12, done + near)
            script.rx(EAST_PORT, carrier, ts, 0x3F, seed_of(43, carrier, ts, 5), 12, done + far)
            script.free_order[(carrier, ts)] = "finals"
    script.run_model(first + periods * LIVE_PERIOD + 4000)
    script.flush_expect()

    for period in range(periods):
        script.wait_until(first + period * LIVE_PERIOD)
        script.mark(f"period {period}")
    script.wait_expect(30000)
    counters = script.counters()
    for name in ("cnt_final_incomplete", "cnt_final_lost", "cnt_drop", "cnt_overlap", "cnt_align_overflow_e"):
        script.reg_read(counter_address(name), counters[name])


# end of the reverse partial that fills B, from B's own FINAL_WAIT, in ns
OWN_FILL_OFFSETS = [-100 + 5 * k for k in range(41)]

# offsets at which the stream order decides whether the MERGE or the expiry sends B's final
OWN_FILL_EITHER_LOW, OWN_FILL_EITHER_HIGH = -10, 60


def run_fill_tries(script, tries):
    """Run the fill tries with the west final port stalled, then read the loss counters."""

    # hold the final port off for 13 ring cycles in every 46, the most that the MAC may stall
    script.tx_ready(WEST_PORT, READY_STALLS, 1000, 13)
    for number, offset, begin in tries:
        script.wait_until(begin)
        script.mark(f"try {number}: B filled {offset:+d} ns")
    script.wait_expect(30000)
    script.tx_ready(WEST_PORT, 0)
    counters = script.counters()
    for name in ("cnt_final_lost", "cnt_overlap"):
        script.reg_read(counter_address(name), counters[name])


def own_fill_due_cases(script):
    """A reverse MERGE fills a block's mask across that block's own FINAL_WAIT, westbound."""
    final_wait = 600
    config = head_config(work_dir=rm.WEST, watchdog=300, local_wait=400, final_wait=final_wait)
    script.mark("own fill due: head node 7, westbound")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7
    period = 1100
    base = 200
    stamp = 0x3E0000
    full = [2, 3, 4]
    tries = []
    trains = []

    # B of carrier 0 takes its working partial early. Three full blocks complete around its
    # FINAL_WAIT, so that the final port is busy and the MAC stalls when B expires.
    for number, offset in enumerate(OWN_FILL_OFFSETS):
        ts = stamp + 0x100 * number
        begin = base + number * period
        expiry = begin + rm.BLOCK_WORDS + final_wait
        script.dfe(0, ts, seed_of(45, 0, ts, own), 16, begin)
        for order, carrier in enumerate(full):
            script.dfe(carrier, ts, seed_of(45, carrier, ts, own), 16, expiry + (order - 1) * rm.BLOCK_WORDS)
            script.free_order[(carrier, ts)] = f"try {number}"
        script.free_order[(0, ts)] = f"try {number}"
        lead = int(round(150 / rm.CORE_NS))
        trains.append((begin + rm.BLOCK_WORDS + 120, [(0, ts, 0x78, seed_of(45, 0, ts, 8), 12, 0)]))
        trains.append((expiry - rm.BLOCK_WORDS - lead,
                       [(carrier, ts, 0x7F, seed_of(45, carrier, ts, 9), 12, 0) for carrier in full]))
        header = expiry + int(round(offset / rm.CORE_NS)) - int(32 * RX_WORD_NS / rm.CORE_NS)
        script.rx(WEST_PORT, 0, ts, 0x07, seed_of(45, 0, ts, 10), 12, header)

        # near the boundary B's final may leave full or incomplete, but exactly once
        if OWN_FILL_EITHER_LOW <= offset <= OWN_FILL_EITHER_HIGH:
            local = rm.scale(rm.stimulus_block(seed_of(45, 0, ts, own), 16), config["shift"])
            merged = rm.saturating_add(local, rm.stimulus_block(seed_of(45, 0, ts, 8), 12))
            filled = rm.saturating_add(merged, rm.stimulus_block(seed_of(45, 0, ts, 10), 12))
            script.expect_choice(expiry, WEST_PORT, [rm.Packet(0, ts, 0xFF, 1, filled),
                                                     rm.Packet(0, ts, 0xF8, 1, merged)])
        tries.append((number, offset, begin))
    for begin, train in sorted(trains, key=lambda item: item[0]):
        script.rx_train(EAST_PORT, train, begin)
    end = base + len(OWN_FILL_OFFSETS) * period
    script.dfe(0, stamp + 0x100 * len(OWN_FILL_OFFSETS), seed_of(45, 0, stamp + 0x100 * len(OWN_FILL_OFFSETS), own),
               16, end)
    script.run_model(end + 3000)
    script.flush_expect()

    run_fill_tries(script, tries)


TAKEN_FILL_OFFSETS = [-10 + 5 * k for k in range(33)]
TAKEN_FILL_EITHER_LOW, TAKEN_FILL_EITHER_HIGH = -10, 30
TAKEN_FILL_TIE_OFFSETS = list(range(31))


def taken_fill_cases(script, offsets=TAKEN_FILL_OFFSETS, either=(TAKEN_FILL_EITHER_LOW, TAKEN_FILL_EITHER_HIGH),
                     stamp=0x3F0000):
    """A reverse MERGE fills a block's mask while its FINAL_WAIT final waits for room, westbound."""
    final_wait = 600
    config = head_config(work_dir=rm.WEST, watchdog=300, local_wait=400, final_wait=final_wait)
    script.mark("taken fill: head node 7, westbound")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7
    period = 1100
    base = 200
    busy = [2, 3]
    lead = int(round(150 / rm.CORE_NS))
    tries = []

    # B of carrier 0 takes its working partial early. Full blocks of carriers 2 and 3 complete
    # just before B's FINAL_WAIT, so that their finals fill the packet buffer while the MAC
    # stalls, and B's final is issued and then waits tens of cycles for room.
    for number, offset in enumerate(offsets):
        ts = stamp + 0x100 * number
        begin = base + number * period
        expiry = begin + rm.BLOCK_WORDS + final_wait
        script.dfe(0, ts, seed_of(47, 0, ts, own), 16, begin)
        script.rx(EAST_PORT, 0, ts, 0x78, seed_of(47, 0, ts, 8), 12, begin + rm.BLOCK_WORDS + 120)
        first = expiry - 40 - 80 * len(busy)
        script.rx_train(EAST_PORT, [(carrier, ts, 0x7F, seed_of(47, carrier, ts, 9), 12, 0) for carrier in busy],
                        first - lead - int(33 * len(busy) * RX_WORD_NS / rm.CORE_NS))
        for order, carrier in enumerate(busy):
            script.dfe(carrier, ts, seed_of(47, carrier, ts, own), 16, first + 80 * order)
            script.free_order[(carrier, ts)] = f"try {number}"
        header = expiry + int(round(offset / rm.CORE_NS)) - int(32 * RX_WORD_NS / rm.CORE_NS)
        script.rx(WEST_PORT, 0, ts, 0x07, seed_of(47, 0, ts, 10), 12, header)
        script.free_order[(0, ts)] = f"try {number}"

        # accept B full or incomplete near the claim-issue boundary, but exactly once
        if either[0] <= offset <= either[1]:
            local = rm.scale(rm.stimulus_block(seed_of(47, 0, ts, own), 16), config["shift"])
            merged = rm.saturating_add(local, rm.stimulus_block(seed_of(47, 0, ts, 8), 12))
            filled = rm.saturating_add(merged, rm.stimulus_block(seed_of(47, 0, ts, 10), 12))
            script.expect_choice(expiry, WEST_PORT, [rm.Packet(0, ts, 0xFF, 1, filled),
                                                     rm.Packet(0, ts, 0xF8, 1, merged)])
        tries.append((number, offset, begin))
    end = base + len(offsets) * period
    script.dfe(0, stamp + 0x100 * len(offsets), seed_of(47, 0, stamp + 0x100 * len(offsets), own), 16, end)
    script.run_model(end + 3000)
    script.flush_expect()

    run_fill_tries(script, tries)


def taken_fill_tie_cases(script):
    """The same fill in steps of 1 ns around the issue of B's final, so that one claim meets the issue."""
    taken_fill_cases(script, TAKEN_FILL_TIE_OFFSETS, (0, 30), 0x3F4000)


# end of B's reverse partial against the expiry of A, in ns
RUNNING_DUE_OFFSETS = list(range(0, 51, 10))

# Tries overlap, each on three carriers of its own. The working partials of the next try merge
# before A's request is loaded, and those of the try after it once C's final has left.
RUNNING_DUE_SPACING = 900


def final_running_due_cases(script, work_dir, stamp):
    """Reverse MERGEs that fill one block and complete the next while an overdue final runs."""
    final_wait = rm.RING_SETTINGS["final_wait"]
    config = head_config(work_dir=work_dir, watchdog=300, local_wait=rm.RING_SETTINGS["local_wait"],
                         final_wait=final_wait)
    direction = "east" if work_dir == rm.EAST else "west"
    script.mark(f"final running due: {direction}")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7
    rx_work = WEST_PORT if work_dir == rm.EAST else EAST_PORT
    rx_rev = EAST_PORT if work_dir == rm.EAST else WEST_PORT
    tries = []
    base = 200
    for number, offset in enumerate(RUNNING_DUE_OFFSETS):
        ts = stamp + 0x100 * number
        a, b, c = ((3 * number + k) % rm.CARRIERS for k in range(3))

        # A has no partial, so its final starts just after FINAL_WAIT
        begin = script.dfe(a, ts, seed_of(46, a, ts, own), 16, base)
        due = (begin + rm.BLOCK_WORDS + final_wait) * rm.CORE_NS + DFE_LATENCY_NS

        # C expires 125 - offset / 2 ns after B's reverse partial has ended
        script.dfe(c, ts, seed_of(46, c, ts, own), 16, base + int(round((125 + offset / 2) / rm.CORE_NS)))
        script.dfe(b, ts, seed_of(46, b, ts, own), 16, base + 400)

        # The reverse partial of B fills its mask while the final of A runs, so its MERGE leaves
        # the final to the final port's direction and needs no port. The reverse partial of C
        # follows and leaves C one node short. C merges before its FINAL_WAIT only if B's MERGE
        # has not waited for the port behind A.
        script.rx_train(rx_work, [(b, ts, 0x78, seed_of(46, b, ts, 3), 12, 0),
                                  (c, ts, 0x78, seed_of(46, c, ts, 3), 12, 0)], base + 700)
        header = int((due + offset - RX_LATENCY_NS - 32 * RX_WORD_NS) / rm.CORE_NS)
        sent = script.rx_train(rx_rev, [(b, ts, 0x07, seed_of(46, b, ts, 0), 12, 0),
                                        (c, ts, 0x03, seed_of(46, c, ts, 0), 12, 0)], header)
        assert sent == header
        for carrier in (a, b, c):
            script.free_order[(carrier, ts)] = f"try {number}"
        tries.append((number, offset, base))
        base += RUNNING_DUE_SPACING
    script.run_model(base + 3000)
    script.flush_expect()

    for number, offset, begin in tries:
        script.wait_until(begin)
        script.mark(f"try {number}: B ends {offset:+d} ns")
    script.wait_expect(30000)
    counters = script.counters()
    for name in ("cnt_final_lost", "cnt_final_incomplete", "cnt_drop", "cnt_overlap"):
        script.reg_read(counter_address(name), counters[name])


# Bounds on a final's header at the pins, in cycles from its block's first beat. At FINAL_WAIT the
# header cannot leave before FINAL_WAIT + FINAL_FIRST (ingress latency, 64 beats, a fill of 64
# cycles and the crossing into ring_tx_clk). A final that starts before the next block of its
# carrier leaves within FINAL_LEAVE of that block's first beat, because it fills while the packet
# ahead of it ends on the link.
FINAL_FIRST = int((DFE_LATENCY_NS + rm.TX_CROSS_NS) / rm.CORE_NS) + 2 * rm.BLOCK_WORDS
FINAL_LEAVE = 130
BURST_PERIODS = 4


def head_rate_config(work_dir):
    return head_config(work_dir=work_dir, replay_window=4000, **rm.RING_SETTINGS)


def own_final(script, carrier, ts, seed):
    """The head's block alone as an incomplete final."""
    local = rm.scale(rm.stimulus_block(seed, 16), script.node.cfg["shift"])
    return rm.Packet(carrier, ts, 0x80, 1, local)


def model_finals(script):
    """The finals that the model has sent so far, by block."""
    return {(packet.carrier, packet.ts): packet for _, _, packet in script.node.sent_log
            if packet.ptype == 1 and packet.final}


def start_rate_head(script, work_dir, **settings):
    """Start the head of the rate parts with no failed link; return its final and receive ports."""
    config = head_rate_config(work_dir)
    config.update(settings)
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    if work_dir == rm.EAST:
        return EAST_PORT, WEST_PORT
    return WEST_PORT, EAST_PORT


def burst_blocks(script, stamp, run_id, first, order=range(rm.CARRIERS)):
    """Each period's 16 blocks one every 64 cycles, and one more burst to close the last period."""
    blocks = []
    for period in range(BURST_PERIODS + 1):
        ts = stamp + 0x100 * period
        for place, carrier in enumerate(order):
            planned = first + period * LIVE_PERIOD + place * rm.BLOCK_WORDS
            seed = seed_of(run_id, carrier, ts, 7)
            begin = script.dfe(carrier, ts, seed, 16, planned)
            assert begin == planned
            blocks.append((period, carrier, ts, seed, begin))
    return blocks


def burst_windows(script, port, blocks, finals, first, zero_counters, leave=FINAL_LEAVE, incomplete=True):
    """Expect each block's final once, before the next block of its carrier, and read the counters.

    A block's final is one packet, or a list of packets of which exactly one must leave.
    """
    final_wait = rm.RING_SETTINGS["final_wait"]
    for (period, carrier, ts, seed, begin), final in zip(blocks, finals):
        choices = final if isinstance(final, list) else [final]
        script.expect_choice(begin + rm.BLOCK_WORDS + final_wait, port, choices)
        script.free_order[(carrier, ts)] = f"burst {period}"
        last = begin + LIVE_PERIOD + leave if period < BURST_PERIODS else None
        for choice in choices:
            script.window(port, carrier, ts, choice.mask, 0, last)
    script.flush_expect()

    for period in range(BURST_PERIODS + 1):
        script.wait_until(first + period * LIVE_PERIOD)
        script.mark(f"burst {period}")
    script.wait_expect(30000)
    if incomplete:
        script.reg_read(counter_address("cnt_final_incomplete"), len(blocks))
    for name in zero_counters:
        script.reg_read(counter_address(name), 0)


def burst_final_cases(script, work_dir, stamp):
    """Blocks sent back to back with no partial: every block gets one final before its next block."""
    final_wait = rm.RING_SETTINGS["final_wait"]
    direction = "east" if work_dir == rm.EAST else "west"
    script.mark(f"burst finals: {direction}")
    port, _ = start_rate_head(script, work_dir)
    first = 200
    blocks = burst_blocks(script, stamp, 60, first)
    end = first + (BURST_PERIODS + 1) * LIVE_PERIOD
    script.run_model(end + final_wait + 2000)

    # The model also sends one final per packet time on the final port and loses two blocks of
    # every burst. The expected finals are therefore built here from the rule, and checked against
    # the model's where it sends one.
    sent = model_finals(script)
    finals = []
    for period, carrier, ts, seed, begin in blocks:
        final = own_final(script, carrier, ts, seed)
        model = sent.get((carrier, ts))
        assert model is None or (model.mask == final.mask and (model.data == final.data).all())
        finals.append(final)
    burst_windows(script, port, blocks, finals, first, ("cnt_final_lost", "cnt_drop", "cnt_overlap"))


def live_final_windows(script, port, blocks, mask, first, periods):
    """Expect the model's final of every block, each in its window, and return the counters."""
    final_wait = rm.RING_SETTINGS["final_wait"]
    end = first + (periods + 1) * LIVE_PERIOD
    script.run_model(end + final_wait + 2000)

    # the model's finals, each one with the given mask in its block's window
    sent = model_finals(script)
    assert len(sent) == len(blocks)
    for period, carrier, ts, begin in blocks:
        assert sent[(carrier, ts)].mask == mask
        last = begin + LIVE_PERIOD + FINAL_LEAVE if period < periods else None
        script.window(port, carrier, ts, mask, begin + final_wait + FINAL_FIRST, last)
    script.flush_expect()

    for period in range(periods + 1):
        script.wait_until(first + period * LIVE_PERIOD)
        script.mark(f"period {period}")
    script.wait_expect(30000)
    counters = script.counters()
    assert counters["cnt_final_incomplete"] == len(blocks)
    return counters


def even_final_cases(script, work_dir, stamp):
    """Blocks spread evenly with no partial: every final starts at FINAL_WAIT, not before."""
    direction = "east" if work_dir == rm.EAST else "west"
    script.mark(f"even finals: {direction}")
    port, _ = start_rate_head(script, work_dir)
    first = 200
    periods = 3
    blocks = []
    for period in range(periods + 1):
        ts = stamp + 0x100 * period
        for carrier in range(rm.CARRIERS):
            begin = script.dfe(carrier, ts, seed_of(61, carrier, ts, 7), 16,
                               first + period * LIVE_PERIOD + carrier * LIVE_SPACING)
            blocks.append((period, carrier, ts, begin))
    counters = live_final_windows(script, port, blocks, 0x80, first, periods)
    for name in ("cnt_final_incomplete", "cnt_final_lost", "cnt_drop", "cnt_overlap"):
        script.reg_read(counter_address(name), counters[name])


def burst_final_parts(script):
    script.mark("burst finals: head node 7")
    for number, work_dir in enumerate((rm.EAST, rm.WEST)):
        if number:
            restart_core(script)
        burst_final_cases(script, work_dir, 0x500000 + 0x10000 * number)
    for number, work_dir in enumerate((rm.EAST, rm.WEST)):
        restart_core(script)
        even_final_cases(script, work_dir, 0x520000 + 0x10000 * number)


# lag of a working partial's header after its block completes, in ns
SHORT_LAG_LOW, SHORT_LAG_HIGH = 100, 600
SHORT_PERIODS = 4


def short_mask_cases(script, work_dir, stamp):
    """Live rate at the head with every partial one member short: one MERGE and one final per block."""
    direction = "east" if work_dir == rm.EAST else "west"
    script.mark(f"short mask rate: {direction}")
    # The bench's neighbour sends an idle packet after 24 quiet ring cycles, not 8, so a sum packet
    # and the idle after it leave 158 cycles between headers. WATCHDOG is raised to 300 for that.
    port, receive = start_rate_head(script, work_dir, watchdog=300)
    first = 200
    blocks = []
    partials = []

    # Node 1's bit is missing from every partial (mask 7d). Its header arrives 100 to 600 ns after
    # its block completes, the lag swept up and down by 31 ns a block so that no partial waits for
    # the one before on the link. The last period's blocks close the one before.
    for period in range(SHORT_PERIODS + 1):
        ts = stamp + 0x100 * period
        for carrier in range(rm.CARRIERS):
            begin = script.dfe(carrier, ts, seed_of(62, carrier, ts, 7), 16,
                               first + period * LIVE_PERIOD + carrier * LIVE_SPACING)
            done = begin + rm.BLOCK_WORDS
            blocks.append((period, carrier, ts, begin))
            phase = (period * rm.CARRIERS + carrier) % (2 * rm.CARRIERS)
            sweep = min(phase, 2 * rm.CARRIERS - phase) / rm.CARRIERS
            lag = SHORT_LAG_LOW + (SHORT_LAG_HIGH - SHORT_LAG_LOW) * sweep
            partials.append((done + int(round(lag / rm.CORE_NS)), carrier, ts))

    # send them in order of arrival, as one link does
    for when, carrier, ts in sorted(partials):
        header = script.rx(receive, carrier, ts, 0x7D, seed_of(62, carrier, ts, 9), 12, when)
        assert header == when
    counters = live_final_windows(script, port, blocks, 0xFD, first, SHORT_PERIODS)
    for name in ("cnt_final_incomplete", "cnt_final_lost", "cnt_drop", "cnt_overlap", "cnt_late_local",
                 "cnt_missing_local", "cnt_align_overflow_e", "cnt_align_overflow_w"):
        assert name == "cnt_final_incomplete" or counters[name] == 0
        script.reg_read(counter_address(name), counters[name])


def short_mask_parts(script):
    for number, work_dir in enumerate((rm.EAST, rm.WEST)):
        if number:
            restart_core(script)
        short_mask_cases(script, work_dir, 0x540000 + 0x10000 * number)


def burst_short_cases(script, work_dir, stamp):
    """Blocks back to back with every partial one member short: each final carries its partial."""
    final_wait = rm.RING_SETTINGS["final_wait"]
    direction = "east" if work_dir == rm.EAST else "west"
    script.mark(f"burst short mask: {direction}")
    port, receive = start_rate_head(script, work_dir, watchdog=300)
    first = 200
    blocks = burst_blocks(script, stamp, 64, first)

    # Node 1's bit is missing from every partial (mask 7d). Each header arrives SHORT_LAG_LOW ns
    # after its block completes, or once the link has carried the partial before it, so the
    # partials of a burst follow one another on the link, the last about 560 ns after its block.
    for period, carrier, ts, seed, begin in blocks:
        done = begin + rm.BLOCK_WORDS
        script.rx(receive, carrier, ts, 0x7D, seed_of(64, carrier, ts, 9), 12,
                  done + int(round(SHORT_LAG_LOW / rm.CORE_NS)))
    end = first + (BURST_PERIODS + 1) * LIVE_PERIOD
    script.run_model(end + final_wait + 2000)

    # The expected finals are built here from the rule (the head's block plus the partial, mask fd,
    # before the next block of the carrier), since the model sends one final per packet time and
    # loses blocks of a burst; they are checked against the model's where it sends one.
    sent = model_finals(script)
    finals = []
    for period, carrier, ts, seed, begin in blocks:
        local = rm.scale(rm.stimulus_block(seed, 16), script.node.cfg["shift"])
        partial = rm.stimulus_block(seed_of(64, carrier, ts, 9), 12)
        final = rm.Packet(carrier, ts, 0xFD, 1, rm.saturating_add(local, partial))
        model = sent.get((carrier, ts))
        assert model is None or model.mask != 0xFD or (model.data == final.data).all()
        finals.append(final)
    burst_windows(script, port, blocks, finals, first,
                  ("cnt_final_lost", "cnt_drop", "cnt_overlap", "cnt_late_local", "cnt_missing_local",
                   "cnt_align_overflow_e", "cnt_align_overflow_w"))


def burst_short_parts(script):
    for number, work_dir in enumerate((rm.EAST, rm.WEST)):
        restart_core(script)
        burst_short_cases(script, work_dir, 0x560000 + 0x10000 * number)


# FINAL_WAIT expiry of the last partial in the backlog, in cycles after the late block completes
BACKLOG_MARGIN = 600
BACKLOG_BLOCKS = 7


def merge_backlog_cases(script, work_dir, stamp, margin=BACKLOG_MARGIN, late=2200):
    """Partials of seven blocks wait behind one whose local block is late, then merge back to back."""
    final_wait = rm.RING_SETTINGS["final_wait"]
    direction = "east" if work_dir == rm.EAST else "west"
    script.mark(f"merge backlog: {direction}")
    config = head_rate_config(work_dir)
    config.update(watchdog=300)
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    receive = WEST_PORT if work_dir == rm.EAST else EAST_PORT
    blocks = []

    # Carrier 7 expires first, at BACKLOG_MARGIN, which eight MERGEs back to back meet at the
    # two-stream rate. Carriers 1 to 6 follow after the whole backlog, carrier 8 after a DFE stall.
    for number in sorted(range(1, BACKLOG_BLOCKS + 1), key=lambda n: n != BACKLOG_BLOCKS):
        done = late + (margin if number == BACKLOG_BLOCKS else 800 + rm.BLOCK_WORDS * number) - final_wait
        seed = seed_of(63, number, stamp, 7)
        begin = script.dfe(number, stamp, seed, 16, done - rm.BLOCK_WORDS)
        assert begin == done - rm.BLOCK_WORDS
        blocks.append((number, begin))
    begin = script.dfe(BACKLOG_BLOCKS + 1, stamp, seed_of(63, BACKLOG_BLOCKS + 1, stamp, 7), 16,
                       late - rm.BLOCK_WORDS)
    blocks.append((BACKLOG_BLOCKS + 1, begin))

    # Carrier 8's partial arrives first and waits for its block, and the partials of carriers 1 to 7
    # queue behind it in the align bank, as after a short outage of the link. Node 1's bit is
    # missing from all of them, so every MERGE writes back and every final leaves at FINAL_WAIT.
    arrival = late - 590
    header = script.rx(receive, BACKLOG_BLOCKS + 1, stamp, 0x7D, seed_of(63, BACKLOG_BLOCKS + 1, stamp, 9), 12,
                       arrival)
    assert header == arrival
    for number in range(1, BACKLOG_BLOCKS + 1):
        script.rx(receive, number, stamp, 0x7D, seed_of(63, number, stamp, 9), 12, arrival)
    script.run_model(late + final_wait + 2000)

    # every final carries its partial
    sent = model_finals(script)
    assert len(sent) == len(blocks)
    for carrier, begin in blocks:
        assert sent[(carrier, stamp)].mask == 0xFD
    script.flush_expect()

    script.wait_until(late)
    script.mark("merge backlog: carrier 8 complete")
    script.wait_expect(30000)
    counters = script.counters()
    assert counters["cnt_final_incomplete"] == len(blocks)
    for name in ("cnt_final_incomplete", "cnt_final_lost", "cnt_drop", "cnt_overlap", "cnt_late_local",
                 "cnt_missing_local", "cnt_align_overflow_e", "cnt_align_overflow_w"):
        assert name == "cnt_final_incomplete" or counters[name] == 0
        script.reg_read(counter_address(name), counters[name])


def merge_backlog_parts(script):
    for number, work_dir in enumerate((rm.EAST, rm.WEST)):
        restart_core(script)
        merge_backlog_cases(script, work_dir, 0x560000 + 0x10000 * number)


def due_backlog_cases(script, stamp, late=4000, arrival=1200, due=200, order=(8, 1, 7, 2, 3), target=7):
    """The partial of a due block waits behind partials of other blocks: its final carries it."""
    final_wait = rm.RING_SETTINGS["final_wait"]
    script.mark("due backlog: east")
    port, receive = start_rate_head(script, rm.EAST, watchdog=300, local_wait=arrival + 300)
    script.final_check(port, CHECK_CARRY, final_wait, CARRY_MARGIN)

    # The target block reaches FINAL_WAIT `due` cycles before the first carrier's block completes,
    # and the others reach it after the whole backlog has merged.
    completions = {order[0]: late, target: late - due - final_wait}
    others = [carrier for carrier in order[1:] if carrier != target]
    for number, carrier in enumerate(others):
        completions[carrier] = late + 300 + 130 * number - final_wait
    seeds = {}
    for carrier in sorted(completions, key=completions.get):
        seeds[carrier] = seed_of(68, carrier, stamp, 7)
        begin = script.dfe(carrier, stamp, seeds[carrier], 16, completions[carrier] - rm.BLOCK_WORDS)
        assert begin == completions[carrier] - rm.BLOCK_WORDS

    # The first partial waits for its block, and the others queue behind it in the align table
    # with their packets ended good. Node 1's bit is missing from all of them.
    for carrier in order:
        header = script.rx(receive, carrier, stamp, 0x7D, seed_of(68, carrier, stamp, 9), 12, late - arrival)
    assert header < late - due - CARRY_MARGIN
    script.run_model(late + final_wait + 3000)

    # Every final carries its partial. The model sends the target's final without it, so that
    # final is built here from the rule and the others are checked against the model's.
    sent = model_finals(script)
    assert len(sent) == len(order)
    for carrier in order:
        _, total = head_sum(script, seeds[carrier], seed_of(68, carrier, stamp, 9), 0x7D)
        final = rm.Packet(carrier, stamp, 0xFD, 1, total)
        model = sent[(carrier, stamp)]
        if carrier == target:
            script.expect_choice(late - due, port, [final])
        else:
            assert model.mask == final.mask and (model.data == final.data).all()
    script.flush_expect()

    script.wait_until(late - due)
    script.mark("due backlog: target due")
    script.wait_expect(30000)
    for name in ("cnt_final_lost", "cnt_drop", "cnt_overlap", "cnt_late_local", "cnt_missing_local",
                 "cnt_align_overflow_e", "cnt_align_overflow_w"):
        script.reg_read(counter_address(name), 0)
    script.final_check(port, 0)


def bank_tail_cases(script, offsets, stamp):
    """A header that arrives while the last reads of a bank stream drain, one core cycle apart."""
    config = member_config(3)
    script.mark("bank tail: member node 3")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 3
    base = 200
    for number, offset in enumerate(offsets):
        ts = stamp + 0x100 * number
        waiting, arriving = number % 8, number % 8 + 8

        # the arriving partial's block is complete, the waiting partial's block comes late
        script.dfe(arriving, ts, seed_of(24, arriving, ts, own), 16, base)
        script.rx(EAST_PORT, waiting, ts, 0xF0, seed_of(24, waiting, ts, 10), 14, base + 70)
        local = script.dfe(waiting, ts, seed_of(24, waiting, ts, own), 16, base + 200)

        # place the next header around the last bank reads of that COMBINE
        script.rx(EAST_PORT, arriving, ts, 0xF0, seed_of(24, arriving, ts, 10), 14, local + offset)
        base = local + 400 + number % 4
    script.run_model(base + 1000)
    script.flush_expect()
    script.wait_expect(base + 5000)
    for name in ("cnt_align_overflow_e", "cnt_align_overflow_w", "cnt_missing_local"):
        script.reg_read(counter_address(name), 0)


def passed_final_slot_cases(script, stamp):
    """Late partials passed as finals on their own, after one has overlapped a MERGE that drains."""
    config = head_config(watchdog=300, local_wait=300, final_wait=1500)
    script.mark("passed final slot: head node 7")
    start(script, config)
    script.rfail(EAST_PORT, 0)
    script.rfail(WEST_PORT, 0)
    own = 7
    base = 200

    for number in range(2):
        ts = stamp + 0x200 * number
        merged, late, alone = 3 * number, 3 * number + 1, 3 * number + 2

        # the slots of the two late carriers already hold the next block
        script.dfe(late, ts + 0x100, seed_of(64, late, ts + 0x100, own), 16, base)
        script.dfe(alone, ts + 0x100, seed_of(64, alone, ts + 0x100, own), 16, base + rm.BLOCK_WORDS)

        # The partial of nodes 0 to 3 waits for its block, and the late partial behind it is
        # passed once that MERGE has read its remote words. The passed final then overlaps the
        # MERGE and is taken into the combiner's other slot.
        header = script.rx(WEST_PORT, merged, ts, 0x0F, seed_of(64, merged, ts, 9), 12, base + 300)
        script.rx(WEST_PORT, late, ts, 0x7F, seed_of(64, late, ts, 9), 12, header)
        script.dfe(merged, ts, seed_of(64, merged, ts, own), 16, header + 110)

        # the next late partial finds the combiner idle and is taken into that slot again
        script.rx(WEST_PORT, alone, ts, 0x7F, seed_of(64, alone, ts, 9), 12, header + 500)
        base = header + 3000
    script.run_model(base)
    sent = model_finals(script)
    for number in range(2):
        ts = stamp + 0x200 * number
        assert sent[(3 * number, ts)].mask == 0x8F
        assert sent[(3 * number + 1, ts)].mask == 0x7F and sent[(3 * number + 2, ts)].mask == 0x7F
    script.flush_expect()
    script.wait_expect(base + 5000)
    counters = script.counters()
    assert counters["cnt_late_local"] == 4
    for name in ("cnt_late_local", "cnt_final_incomplete", "cnt_final_lost", "cnt_drop", "cnt_missing_local"):
        script.reg_read(counter_address(name), counters[name])


# MAC ready at the integration notes' limit: each stall 13 ring cycles long, one starting every 46
STALL_LENGTH = 13
STALL_STARTS = 1000
STALL_PHASES = (0, 31, 62, 93)

# On its way out behind the packet ahead, a final's header can meet two stalls of 13 ring cycles.
STALL_LEAVE = 71
BURST_FIRST = 300
BURST_ZERO = ("cnt_final_lost", "cnt_drop", "cnt_overlap", "cnt_late_local", "cnt_missing_local",
              "cnt_align_overflow_e", "cnt_align_overflow_w")

# Partials lack one member. Their lag after completion starts at LAG_LOW and rises through a burst
# by LAG_RISES, to 600 ns, or by LAG_RING_RISE to about the head's latency in a ring of eight. With
# no rise the link spaces them, and the last arrives about 525 ns after its block.
LAG_LOW = 100
LAG_RISES = (0, 500)
LAG_RING_RISE = 770
SHORT_MASKS = (0x3F, 0x7D)
BURST_ORDERS = (list(range(rm.CARRIERS)), AGE_ORDERS[0], AGE_ORDERS[1], list(range(rm.CARRIERS - 1, -1, -1)))

# masks of the mixed part, four of them filling, with lags of 100 ns to 1 us
MIXED_MASKS = (0x7F, 0x7F, 0x7D, 0x3F, 0x5F, 0x7E, 0x7F, 0x77, 0x6F, 0x7B, 0x1F, 0x7C, 0x7F, 0x3E, 0x4F, 0x75)
MIXED_LAG_HIGH = 1000

# The early send's lead: 126 cycles per older owed final, a packet's time on a link at the MAC
# limit, and 6 per waiting MERGE that will not fill its mask, at most one fewer than the older blocks.
LEAD_OLDER = 126
LEAD_MERGE = 6

# A final issued just after a partial ended good can wait for the stream in progress (up to 120
# cycles when its reads meet an arriving packet), fill for 64 cycles and wait for 36 words on the link.
CARRY_MARGIN = 300


def burst_stall_cases(script, work_dir, stamp, phase):
    """Blocks back to back with no partial while both MACs stall at the limit: one final per block."""
    final_wait = rm.RING_SETTINGS["final_wait"]
    direction = "east" if work_dir == rm.EAST else "west"
    script.mark(f"burst stall: {direction} phase {phase}")
    port, _ = start_rate_head(script, work_dir)
    script.final_check(port, CHECK_COUNT)

    # start the stalls of both ports at the part's phase
    script.wait_until(20 + phase)
    for side in (EAST_PORT, WEST_PORT):
        script.tx_ready(side, READY_STALLS, STALL_STARTS, STALL_LENGTH)
    blocks = burst_blocks(script, stamp, 65, BURST_FIRST)
    end = BURST_FIRST + (BURST_PERIODS + 1) * LIVE_PERIOD
    script.run_model(end + final_wait + 2000)

    # the head's block alone, checked against the model's final where it sends one
    sent = model_finals(script)
    finals = []
    for period, carrier, ts, seed, begin in blocks:
        final = own_final(script, carrier, ts, seed)
        model = sent.get((carrier, ts))
        assert model is None or (model.mask == final.mask and (model.data == final.data).all())
        finals.append(final)
    burst_windows(script, port, blocks, finals, BURST_FIRST, ("cnt_final_lost", "cnt_drop", "cnt_overlap"),
                  FINAL_LEAVE + STALL_LEAVE)
    for side in (EAST_PORT, WEST_PORT):
        script.tx_ready(side, 0)
    script.final_check(port, 0)


def head_sum(script, seed, partial_seed, mask):
    """The head's block plus one partial, as the final of a MERGE."""
    local = rm.scale(rm.stimulus_block(seed, 16), script.node.cfg["shift"])
    partial = rm.stimulus_block(partial_seed, 12)
    return local, rm.saturating_add(local, partial)


def burst_lag_cases(script, work_dir, stamp, rise, order):
    """Blocks back to back, each partial one member short and late by 100 ns plus up to `rise`."""
    final_wait = rm.RING_SETTINGS["final_wait"]
    direction = "east" if work_dir == rm.EAST else "west"
    script.mark(f"burst lag +{rise}: {direction} c{order[0]}")
    port, receive = start_rate_head(script, work_dir)

    # The neighbour sends its idle packets as the integration notes ask, so WATCHDOG stays at 150.
    script.rx_idle(receive, rm.RING_SETTINGS["idle_interval"])
    script.final_check(port, CHECK_CARRY | CHECK_EARLY, final_wait, CARRY_MARGIN, LEAD_OLDER, LEAD_MERGE)
    blocks = burst_blocks(script, stamp, 66, BURST_FIRST, order)

    # send each header `lag` ns after its block completes, or once the link is free
    masks = []
    for index, (period, carrier, ts, seed, begin) in enumerate(blocks):
        place = index % rm.CARRIERS
        lag = LAG_LOW + rise * place / (rm.CARRIERS - 1)
        mask = SHORT_MASKS[index % len(SHORT_MASKS)]
        when = begin + rm.BLOCK_WORDS + int(round(lag / rm.CORE_NS))
        header = script.rx(receive, carrier, ts, mask, seed_of(66, carrier, ts, 9), 12, when)
        assert rise == 0 or header == when
        masks.append(mask)
    end = BURST_FIRST + (BURST_PERIODS + 1) * LIVE_PERIOD
    script.run_model(end + final_wait + 2000)

    # every final is the head's block and its partial, checked against the model's where they agree
    sent = model_finals(script)
    finals = []
    for (period, carrier, ts, seed, begin), mask in zip(blocks, masks):
        _, total = head_sum(script, seed, seed_of(66, carrier, ts, 9), mask)
        final = rm.Packet(carrier, ts, 0x80 | mask, 1, total)
        model = sent.get((carrier, ts))
        assert model is None or model.mask != final.mask or (model.data == final.data).all()
        finals.append(final)
    burst_windows(script, port, blocks, finals, BURST_FIRST, BURST_ZERO)
    script.final_check(port, 0)


def burst_mixed_cases(script, work_dir, stamp, order):
    """Blocks back to back with partials of every kind up to 1 us late: each final carries those in time."""
    final_wait = rm.RING_SETTINGS["final_wait"]
    direction = "east" if work_dir == rm.EAST else "west"
    script.mark(f"burst mixed: {direction} c{order[0]}")
    port, receive = start_rate_head(script, work_dir)
    script.rx_idle(receive, rm.RING_SETTINGS["idle_interval"])
    script.final_check(port, CHECK_CARRY, final_wait, CARRY_MARGIN)
    blocks = burst_blocks(script, stamp, 67, BURST_FIRST, order)

    # Draw each header from 100 ns to 1 us after its block completes, in the order of the blocks,
    # leaving the link room for the partials still to come in that burst.
    low = int(round(LAG_LOW / rm.CORE_NS))
    high = int(round(MIXED_LAG_HIGH / rm.CORE_NS))
    spacing = int(34 * rm.RING_NS / rm.CORE_NS) + 2
    masks = []
    free = 0
    for index, (period, carrier, ts, seed, begin) in enumerate(blocks):
        done = begin + rm.BLOCK_WORDS
        later = rm.CARRIERS - 1 - index % rm.CARRIERS
        first = max(done + low, free)
        last = done + high - (spacing - rm.BLOCK_WORDS) * later
        when = first + int(rm.mix32(seed_of(67, carrier, ts, 5))) % (last - first + 1)
        mask = MIXED_MASKS[(index + period) % len(MIXED_MASKS)]
        header = script.rx(receive, carrier, ts, mask, seed_of(67, carrier, ts, 9), 12, when)
        assert header == when
        free = when + spacing
        masks.append(mask)
    end = BURST_FIRST + (BURST_PERIODS + 1) * LIVE_PERIOD
    script.run_model(end + final_wait + 2000)

    # each block's final is its block alone or with its partial
    finals = []
    for (period, carrier, ts, seed, begin), mask in zip(blocks, masks):
        local, total = head_sum(script, seed, seed_of(67, carrier, ts, 9), mask)
        finals.append([rm.Packet(carrier, ts, 0x80, 1, local), rm.Packet(carrier, ts, 0x80 | mask, 1, total)])
    burst_windows(script, port, blocks, finals, BURST_FIRST, ("cnt_final_lost", "cnt_overlap", "cnt_late_local",
                                                               "cnt_missing_local", "cnt_align_overflow_e",
                                                               "cnt_align_overflow_w"), incomplete=False)
    script.final_check(port, 0)


def burst_part_list(rises, orders, both):
    """Every lag rise with every carrier order, in both working directions or east and west in turn."""
    directions = (rm.EAST, rm.WEST)
    if both:
        return [(rise, order, work_dir) for rise in rises for order in orders for work_dir in directions]
    return [(rise, order, directions[number % 2]) for rise in rises for number, order in enumerate(orders)]


# Parts kept in the sign-off bench, by their place in the full sweeps. Each one lost finals or
# partials on 222be94; the others are left out to keep the bench short.
STALL_KEPT = (0, 1)
LAG_KEPT = (0,)
LAG_RING_KEPT = (0, 1, 2, 3)
MIXED_KEPT = (0, 3)


def burst_stall_parts(script):
    for number in STALL_KEPT:
        restart_core(script)
        burst_stall_cases(script, (rm.EAST, rm.WEST)[number % 2], 0x600000 + 0x10000 * number,
                          STALL_PHASES[number])


def burst_lag_parts(script):
    parts = burst_part_list(LAG_RISES, BURST_ORDERS[::2], True)
    for number in LAG_KEPT:
        rise, order, work_dir = parts[number]
        restart_core(script)
        burst_lag_cases(script, work_dir, 0x640000 + 0x10000 * number, rise, order)

    # lags up to the head's latency in a ring of eight
    parts = burst_part_list((LAG_RING_RISE,), BURST_ORDERS, False)
    for number in LAG_RING_KEPT:
        rise, order, work_dir = parts[number]
        restart_core(script)
        burst_lag_cases(script, work_dir, 0x760000 + 0x10000 * number, rise, order)


def burst_mixed_parts(script):
    parts = burst_part_list((None,), BURST_ORDERS, False)
    for number in MIXED_KEPT:
        _, order, work_dir = parts[number]
        restart_core(script)
        burst_mixed_cases(script, work_dir, 0x800000 + 0x10000 * number, order)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench scripts into tests/cases/.")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--list", action="store_true", help="print every expected packet")
    args = parser.parse_args()
    global LISTING
    LISTING = args.list
    Path(args.out).mkdir(parents=True, exist_ok=True)
    builders = [run_workload, run_first, run_head, run_replay, run_break, run_gated, run_finals, run_races, run_ports,
                run_replay_pair, run_dup_replay]
    total = 0
    for builder in builders:
        script = builder()
        path, count = script.write(args.out)
        size = path.stat().st_size
        total += size
        print(f"{path.name}: {count} records, {script.expect_count} expected packets, {size // 1024} KiB")
    resets = build_resets_script()
    path, count = resets.write(args.out)
    total += path.stat().st_size
    print(f"{path.name}: {count} records, {resets.expect_count} expected packets, {path.stat().st_size // 1024} KiB")
    print(f"total {total // 1024} KiB")


if __name__ == "__main__":
    main()
