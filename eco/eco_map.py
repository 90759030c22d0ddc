#!/usr/bin/env python3
"""Map the backlog fix onto the spare cells of a final database

The fix (eco/replay_unsent_load.patch) adds one term to replay_seq's load
check:

    load_stale' = load_stale || (kind == REPLAY_UNSENT && sent_dir[best_slot])

where sent_dir is slot_sent_w when dir is set and slot_sent_e otherwise.
Synthesis leaves no net that carries load_stale itself, so the script finds
where it enters the logic by simulation (eco/netsim.py): two runs that differ
only in the slot states and final-sent bits give the nets that depend on those
registers only through load_stale. Exactly one of them must be fed by logic
that does not (the frontier net N), and N must be zero whenever load_stale
is set, so N = !load_stale & C. The patched function is

    N' = N & !(kind_unsent & sent_dir[best_slot])

N's own path is the base's critical one, so the term enters on two inputs X
and Y of N's gate that N implies and that do not depend on the slot state
(N = X & Y & rest), split by dir:

    X' = AOI21(unsent & dir,  sent_w[best_slot], !X)
    Y' = AOI21(unsent & !dir, sent_e[best_slot], !Y)

Each sent_x[best_slot] is a tree of 15 two-way selections (AOI22 or OAI22,
each the inverse of its selection) on the best_slot bits, the earliest bit
(by the base's arrivals) at the first level. unsent & dir and unsent & !dir
are NOR2(NAND2(kind[0], !kind[1]), !dir or dir). Every other input is an
existing net of the same function, the copy that arrives first, and each
tree level with four gates or more takes its select from a spare buffer.
Spares are taken from the root down, each the nearest free one to its
parent. No cell is added, removed, moved or resized.

The script checks its result on the edited netlist: N' must equal the
patched function, and N' must be the only net through which the slot states,
final-sent and sent bits reach the rest of the logic as load_stale' does.
It writes the edits as Tcl for eco/eco_edit.tcl, and a report.
"""

import argparse
import math
import random
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netsim import Netlist, Simulation  # noqa: E402

WIDTH = 512
SLOTS = 16


class Mapper:
    def __init__(self, netlist, report, arrivals=None, avoid=()):
        self.arrivals = arrivals or {}
        self.avoid = set(avoid)
        self.netlist = netlist
        self.report = report
        self.used = set()
        self.edits = []
        self.gates = []
        self.loads = {}

    def say(self, text):
        print(f"eco_map: {text}")
        self.report.append(text)

    # --- functions of the released logic --------------------------------
    @staticmethod
    def references(sim):
        mask = sim.mask
        reg = sim.register
        best = [reg(f"u_replay.best_slot[{i}]") for i in range(4)]
        kind = [reg(f"u_replay.kind[{i}]") for i in range(2)]
        direction = reg("u_replay.dir")

        def decode(slot):
            term = mask
            for i in range(4):
                term &= best[i] if (slot >> i) & 1 else ~best[i] & mask
            return term

        stale = 0
        sent = 0
        for slot in range(SLOTS):
            state0 = reg(f"u_history.slot_state[{2 * slot}]")
            state1 = reg(f"u_history.slot_state[{2 * slot + 1}]")
            final = reg(f"u_history.slot_final_sent[{slot}]")
            complete = state1 & ~state0 & mask
            stale_slot = (~complete & mask) | (kind[1] & ~kind[0] & ~final & mask)
            stale |= decode(slot) & stale_slot
            east = reg(f"u_history.slot_sent_e[{slot}]")
            west = reg(f"u_history.slot_sent_w[{slot}]")
            sent |= decode(slot) & ((direction & west) | (~direction & east & mask))
        unsent = kind[0] & ~kind[1] & mask
        return stale, stale | (unsent & sent), unsent & sent

    SOURCES = ([f"u_history.slot_state[{k}]" for k in range(2 * SLOTS)]
               + [f"u_history.slot_final_sent[{k}]" for k in range(SLOTS)])
    SENT = ([f"u_history.slot_sent_e[{k}]" for k in range(SLOTS)]
            + [f"u_history.slot_sent_w[{k}]" for k in range(SLOTS)])

    @staticmethod
    def frontier(netlist, sources, reference, seed):
        """Nets that depend on the sources only through the reference function,
        fed by a net that depends on them otherwise"""
        first = Simulation(netlist, width=WIDTH)
        rng = random.Random(seed)
        names = [first.instance(name) for name in sources]
        second = Simulation(netlist, width=WIDTH, override={n: rng.getrandbits(WIDTH) for n in names})
        mask = first.mask
        ref_a, ref_b = reference(first), reference(second)
        equal = ~(ref_a ^ ref_b) & mask
        depends = {net for net, value in first.values.items() if value != second.values[net]}
        through = {net for net in depends if not ((first.values[net] ^ second.values[net]) & equal)}
        front = []
        for net in sorted(through):
            driver = netlist.driver.get(net)
            if not driver or driver[0] == "PORT":
                continue
            inputs = [n for p, (d, n) in netlist.insts[driver[0]]["pins"].items() if d == "INPUT"]
            if any(n in depends and n not in through for n in inputs):
                front.append(net)
        return first, ref_a, front, len(through), depends

    # --- nets and spares ---------------------------------------------------
    def distance(self, a, b):
        return math.hypot(a[0] - b[0], a[1] - b[1])

    def driver_location(self, net):
        inst, _ = self.netlist.driver[net]
        return self.netlist.location(inst)

    def depth(self, net):
        """Buffers and inverters between a net and the register or gate that
        computes it"""
        count = 0
        while True:
            inst, _ = self.netlist.driver.get(net, ("PORT", None))
            if inst == "PORT":
                return count
            pins = self.netlist.insts[inst]["pins"]
            inputs = [n for d, n in pins.values() if d == "INPUT"]
            if len(inputs) != 1 or not self.netlist.insts[inst]["master"].startswith(("BUF", "INV", "HB")):
                return count
            net = inputs[0]
            count += 1

    def literal(self, signature, where, label):
        """The existing net with this signature that is fewest buffers from
        its source, and of those the one whose driver is nearest"""
        nets = [net for net in self.by_signature.get(signature, [])
                if self.netlist.driver.get(net, ("PORT",))[0] != "PORT"
                and not self.netlist.driver[net][0].startswith("spare_")]
        if not nets:
            raise SystemExit(f"eco_map: no net carries {label}")
        if self.arrivals:
            # the earliest copy, where the base's timing gives arrivals
            net = min(nets, key=lambda n: (self.arrivals.get(n, 1e9), self.distance(self.driver_location(n), where), n))
        else:
            net = min(nets, key=lambda n: (self.depth(n), self.distance(self.driver_location(n), where), n))
        self.loads[net] = self.loads.get(net, 0) + 1
        return net

    def spare(self, kinds, where, prefer=""):
        """The nearest free spare of one of the kinds (names spare_G_KIND_N),
        of a master that begins with prefer"""
        free = [name for name, inst in self.netlist.insts.items()
                if name.startswith("spare_") and name.split("_")[2] in kinds and name not in self.used
                and name not in self.avoid]
        if not free:
            raise SystemExit(f"eco_map: no free spare of kind {kinds}")
        # a spare of another master counts as 10 um farther
        name = min(free, key=lambda n: (self.distance(self.netlist.location(n), where)
                                        + (0 if self.netlist.insts[n]["master"].startswith(prefer) else 10), n))
        self.used.add(name)
        return name

    def connect(self, inst, pin, net):
        self.edits.append((inst, pin, net))

    def gate(self, kinds, where, pins, output, note, prefer=""):
        name = self.spare(kinds, where, prefer)
        kind = name.split("_")[2]
        for pin, net in pins[kind].items():
            self.connect(name, pin, net)
        self.connect(name, "Y", output)
        self.gates.append((name, self.netlist.insts[name]["master"], note, self.netlist.location(name), where))
        return name

    # --- the edit ----------------------------------------------------------
    def run(self, broken=False):
        nl = self.netlist
        sim, stale, front, count, self.depends = self.frontier(nl, self.SOURCES, lambda s: self.references(s)[0], 7)
        self.say(f"{count} nets depend on the slot states and final-sent bits only through load_stale")
        self.say(f"frontier: {front}")
        if len(front) != 1:
            raise SystemExit("eco_map: expected one frontier net")
        load = front[0]
        if sim.values[load] & stale:
            raise SystemExit(f"eco_map: {load} is not zero while load_stale is set")
        self.say(f"N = {load}, driven by {nl.driver[load][0]} ({nl.insts[nl.driver[load][0]]['master']}), "
                 f"loads {[s[0] for s in nl.sinks[load]]}")
        mask = sim.mask
        self.by_signature = {}
        for net, value in sim.values.items():
            self.by_signature.setdefault(value, []).append(net)
        reg = sim.register
        target = self.driver_location(load)

        def pair(name):
            value = reg(name)
            return value, ~value & mask

        direction = pair("u_replay.dir")
        best = [pair(f"u_replay.best_slot[{i}]") for i in range(4)]
        if broken:
            direction = direction[::-1]
        # direction = (dir, !dir)

        # Two inputs of N's gate that N implies and that do not depend on the
        # slot state, register outputs first: N = X & Y & rest. The term is
        # split by dir, X' = X & !(unsent & dir & west[best_slot]) and
        # Y' = Y & !(unsent & !dir & east[best_slot]), which gives
        # N' = N & !(unsent & sent_dir[best_slot]) one selection level
        # shorter and off N's own late path.
        driver = nl.insts[nl.driver[load][0]]
        candidates = []
        for pin, (kind, net) in sorted(driver["pins"].items()):
            if kind != "INPUT" or net in self.depends:
                continue
            if sim.values[load] & ~sim.values[net] & mask:
                continue
            source = nl.driver.get(net, ("PORT",))[0]
            depth = self.depth(net)
            candidates.append((depth, pin, net))
        if len(candidates) < 2:
            raise SystemExit(f"eco_map: {driver['name']} has {len(candidates)} inputs that N implies, 2 needed")
        gated = [(pin, net) for _, pin, net in sorted(candidates)[:2]]
        self.say(f"the term gates {driver['name']} pins {gated}, which N implies")

        gate_place = nl.location(driver["name"])
        # Two trees of four selection levels on the best_slot bits, east and
        # west. Each level inverts, so the leaves are the sent bits
        # themselves and the roots carry sent_e[best_slot] and
        # sent_w[best_slot]. The bit that arrives first selects at the first
        # level and the last one at the root. Spares are taken from the root
        # down, each near its parent, so that the late select paths stay
        # short; the leaves come from registers and have time for longer
        # wires.
        def arrival(value):
            nets = [n for n in self.by_signature.get(value, []) if n in self.arrivals]
            return min(self.arrivals[n] for n in nets) if nets else 0.0

        order = sorted(range(4), key=lambda i: (max(arrival(best[i][0]), arrival(best[i][1])), i))
        self.say("select order, first level first: "
                 + ", ".join(f"best_slot[{i}] ({max(arrival(best[i][0]), arrival(best[i][1])):.0f} ps)"
                             for i in order))
        selects = [(f"best_slot[{i}]", best[i]) for i in order]
        nodes = {}

        def take(level, side, index, where):
            name = self.spare({"aoi22", "oai22"}, where)
            nodes[(level, side, index)] = name
            if level > 0:
                for child in ((index << 1) | 1, index << 1):
                    take(level - 1, side, child, nl.location(name))

        def leaf_slot(index, value):
            slot = value << order[0]
            for j in range(1, 4):
                slot |= ((index >> (j - 1)) & 1) << order[j]
            return slot

        roots = {}
        for side in ("w", "e"):
            take(3, side, 0, gate_place)
            roots[side] = f"eco_backlog_sel4_{side}0"
        pending = []
        for (level, side, index), name in sorted(nodes.items()):
            if level == 0:
                one = ("leaf", side, leaf_slot(index, 1))
                zero = ("leaf", side, leaf_slot(index, 0))
            else:
                one = f"eco_backlog_sel{level}_{side}{(index << 1) | 1}"
                zero = f"eco_backlog_sel{level}_{side}{index << 1}"
            pending.append((name, level, one, zero, f"eco_backlog_sel{level + 1}_{side}{index}", gate_place))
        # the leaves: an existing net of the sent bit, else a spare inverter
        # of the register's output near the first-level gate
        leaves = {}
        for name, level, one, zero, out, where in pending:
            for leaf in (one, zero):
                if isinstance(leaf, tuple):
                    _, side, slot = leaf
                    value = reg(f"u_history.slot_sent_{side}[{slot}]")
                    place = nl.location(name)
                    if any(not nl.driver.get(n, ("PORT",))[0].startswith(("PORT", "spare_"))
                           for n in self.by_signature.get(value, [])):
                        leaves[leaf] = self.literal(value, place, f"slot_sent_{side}[{slot}]")
                    else:
                        source = self.literal(~value & mask, place, f"!slot_sent_{side}[{slot}]")
                        leaves[leaf] = f"eco_backlog_sent_{side}{slot}"
                        self.gate({"inv"}, place, {"inv": {"A": source}}, leaves[leaf],
                                  f"slot_sent_{side}[{slot}]")
        pending = [(name, level, leaves.get(one, one), leaves.get(zero, zero), out, where)
                   for name, level, one, zero, out, where in pending]
        # Selects: the earliest copy of each polarity (by the base's
        # arrivals) feeds one buffer for each level with four gates or more,
        # so that the existing net takes one load.
        select_nets = {}
        for level, (label, (high, low)) in enumerate(selects):
            gates = [p for p in pending if p[1] == level]
            centre = (sum(nl.location(g[0])[0] for g in gates) / len(gates),
                      sum(nl.location(g[0])[1] for g in gates) / len(gates))
            for polarity, value in (("", high), ("!", low)):
                source = self.literal(value, centre, f"{polarity}{label}")
                if len(gates) >= 4:
                    out = f"eco_backlog_{'n' if polarity else ''}{label.replace('[', '').replace(']', '')}"
                    self.gate({"buf"}, centre, {"buf": {"A": source}}, out,
                              f"buffer of {polarity}{label} for level {level + 1}", prefer="BUFx4f_ASAP7_75t_SL")
                    source = out
                else:
                    self.loads[source] += len(gates) - 1
                for gate in gates:
                    select_nets[(gate[0], polarity)] = source
        for name, level, one, zero, out, where in pending:
            label = selects[level][0]
            place = nl.location(name)
            s_net = select_nets[(name, "")]
            sn_net = select_nets[(name, "!")]
            kind = name.split("_")[2]
            pins = {"aoi22": {"A1": one, "A2": s_net, "B1": zero, "B2": sn_net},
                    "oai22": {"A1": one, "A2": sn_net, "B1": zero, "B2": s_net}}[kind]
            for pin, net in pins.items():
                self.connect(name, pin, net)
            self.connect(name, "Y", out)
            self.gates.append((name, nl.insts[name]["master"], f"level {level + 1} on {label}", place, where))

        # kind == REPLAY_UNSENT with each dir
        where = gate_place

        def net_of(value, label):
            """an existing net of the value, else a spare inverter of its inverse"""
            if any(not nl.driver.get(n, ("PORT",))[0].startswith(("PORT", "spare_"))
                   for n in self.by_signature.get(value, [])):
                return self.literal(value, where, label)
            source = self.literal(~value & mask, where, f"!{label}")
            out = f"eco_backlog_{len(self.gates)}"
            self.gate({"inv"}, where, {"inv": {"A": source}}, out, label)
            return out

        kind0 = net_of(reg("u_replay.kind[0]"), "kind[0]")
        kind1_low = net_of(~reg("u_replay.kind[1]") & mask, "!kind[1]")
        self.gate({"nand2"}, where, {"nand2": {"A": kind0, "B": kind1_low}}, "eco_backlog_not_unsent",
                  "kind != REPLAY_UNSENT")
        unsent = {}
        for side, value in (("w", direction[1]), ("e", direction[0])):
            # NOR2(kind != UNSENT, !dir) for west, NOR2(kind != UNSENT, dir) for east
            other = self.literal(value, where, f"dir for {side}")
            unsent[side] = f"eco_backlog_unsent_{side}"
            self.gate({"nor2"}, where, {"nor2": {"A": "eco_backlog_not_unsent", "B": other}}, unsent[side],
                      f"kind == REPLAY_UNSENT, replay to the {'west' if side == 'w' else 'east'}")
        # X' = AOI21(unsent_w, west, !X) and Y' = AOI21(unsent_e, east, !Y)
        for (pin, net), side in zip(gated, ("w", "e")):
            root = roots[side]
            low = net_of(~sim.values[net] & mask, f"!{net}")
            out = f"eco_backlog_gate_{side}"
            self.gate({"aoi21"}, gate_place, {"aoi21": {"A1": unsent[side], "A2": root, "B": low}}, out,
                      f"{net} & !(unsent_{side} & sent_{side}[best_slot])")
            self.connect(driver["name"], pin, out)
        self.load = load
        self.say(f"{len(self.gates)} spares used, {len(self.edits)} pin connections")

    def apply(self):
        """The netlist with the edits, for the checks"""
        nl = self.netlist
        for inst, pin, net in self.edits:
            direction, old = nl.insts[inst]["pins"][pin]
            if old != "-":
                if direction == "OUTPUT":
                    del nl.driver[old]
                else:
                    nl.sinks[old].remove((inst, pin))
            nl.insts[inst]["pins"][pin] = (direction, net)
            if direction == "OUTPUT":
                nl.driver[net] = (inst, pin)
            else:
                nl.sinks.setdefault(net, []).append((inst, pin))

    def check(self):
        nl = self.netlist
        before = Simulation(nl, width=WIDTH)
        self.apply()
        sim, stale_new, front, count, _ = self.frontier(
            nl, self.SOURCES + self.SENT, lambda s: self.references(s)[1], 11)
        _, _, term = self.references(sim)
        expected = before.values[self.load] & ~term & sim.mask
        faults = []
        if sim.values[self.load] != expected:
            faults.append(f"{self.load} is not N & !(unsent & sent) after the edit")
        if front != [self.load]:
            faults.append(f"frontier after the edit is {front}, not [{self.load}]")
        changed = [net for net, value in before.values.items()
                   if net in sim.values and sim.values[net] != value]
        self.say(f"check: {count} nets depend on the slot states, final-sent and sent bits only "
                 f"through load_stale'; frontier {front}; {len(changed)} existing nets changed value")
        return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--dump", required=True, help="netlist from eco/eco_dump.tcl")
    parser.add_argument("--edits", required=True, help="Tcl list of pin connections for eco/eco_edit.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--arrivals", help="latest arrivals from eco/eco_arrivals.tcl")
    parser.add_argument("--avoid", help="file of spares not to use, one name a line")
    parser.add_argument("--broken", action="store_true",
                        help="swap dir in the term, for the check that must then fail")
    args = parser.parse_args()
    report = []
    arrivals = {}
    if args.arrivals:
        with open(args.arrivals) as handle:
            for line in handle:
                net, value = line.split()
                arrivals[net] = float(value)
        if not arrivals:
            raise SystemExit(f"eco_map: no arrivals in {args.arrivals}")
    avoid = []
    if args.avoid:
        with open(args.avoid) as handle:
            avoid = [line.strip() for line in handle if line.strip()]
    mapper = Mapper(Netlist(args.dump), report, arrivals, avoid)
    if avoid:
        mapper.say(f"spares avoided: {' '.join(avoid)}")
    mapper.run(broken=args.broken)
    with open(args.edits, "w") as handle:
        handle.write("# generated by eco/eco_map.py: instance pin net\n")
        for inst, pin, net in mapper.edits:
            handle.write(f"{{{inst}}} {pin} {{{net}}}\n")
    lines = ["spare gates used (name, master, role, location um, aimed at um):"]
    for name, master, note, place, where in mapper.gates:
        lines.append(f"  {name} {master} {note} ({place[0]:.1f}, {place[1]:.1f}) "
                     f"({where[0]:.1f}, {where[1]:.1f}) {mapper.distance(place, where):.1f}")
    lines.append("existing nets given loads: " + ", ".join(f"{n} +{c}" for n, c in sorted(mapper.loads.items())))
    report.extend(lines)
    faults = mapper.check()
    for fault in faults:
        mapper.say(f"FAULT {fault}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    if faults:
        raise SystemExit("eco_map: the edit does not give the patched function")
    print("eco_map: the edit gives the patched function")


if __name__ == "__main__":
    main()
