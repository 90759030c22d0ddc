"""Bit-parallel simulation of a placed netlist, for finding nets by function

The netlist comes from eco/eco_dump.tcl. Each register bit, macro output,
input port and undriven net is a free variable that takes W random values at
once (one Python integer a net). Combinational cells are evaluated from
their Liberty functions. A net's value is then a signature: two nets with the
same signature compute the same function of the free variables, with an
error chance of 2**-W for unequal functions.
"""

import glob
import gzip
import os
import random
import re

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def base_name(master):
    return FLAVOUR.sub("", master)


def read_liberty():
    """Return {cell base name: {output pin: function}} and the sequential cells' names"""
    functions = {}
    sequential = set()
    for path in sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_*_RVT_TT_nldm_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match:
                    cell = base_name(match.group(1))
                    functions.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                if re.match(r"(ff|latch|statetable)\s*\(", text):
                    sequential.add(cell)
                    continue
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match:
                    direction = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and pin is not None and direction == "output":
                    functions[cell][pin] = match.group(1)
    return functions, sequential


def compile_function(text):
    """Liberty function to a Python expression over the dictionary p"""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"p['\1']", expression)
    if re.search(r"\)\s*\(|\]\s+p\[", expression):
        raise ValueError(f"unparsed Liberty function {text!r}")
    return compile(expression, text, "eval")


class Netlist:
    def __init__(self, path):
        self.insts = {}
        self.driver = {}
        self.sinks = {}
        self.ports = {}
        inst = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[0] == "U":
                    self.dbu = int(fields[1])
                elif fields[0] == "I":
                    name, master, x, y, dont_touch = fields[1:6]
                    inst = {"name": name, "master": master, "x": int(x), "y": int(y),
                            "dont_touch": dont_touch == "1", "pins": {}}
                    self.insts[name] = inst
                elif fields[0] == "P":
                    pin, direction, net = fields[1:4]
                    inst["pins"][pin] = (direction, net)
                    if net == "-":
                        continue
                    if direction == "OUTPUT":
                        self.driver[net] = (inst["name"], pin)
                    else:
                        self.sinks.setdefault(net, []).append((inst["name"], pin))
                elif fields[0] == "B":
                    name, direction, net = fields[1:4]
                    self.ports[name] = (direction, net)
                    if direction == "INPUT":
                        self.driver.setdefault(net, ("PORT", name))
                    else:
                        self.sinks.setdefault(net, []).append(("PORT", name))

    def location(self, name):
        inst = self.insts[name]
        return inst["x"] / self.dbu, inst["y"] / self.dbu


class Simulation:
    """Random signatures of every net; registers are free variables"""

    def __init__(self, netlist, width=256, seed=1, override=None):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        functions, sequential = read_liberty()
        self.state = {}
        rng = random.Random(seed)
        values = {}
        compiled = {}
        pending = {}
        waiting = {}
        ready = []
        for name, inst in netlist.insts.items():
            cell = base_name(inst["master"])
            outputs = [(pin, net) for pin, (direction, net) in inst["pins"].items()
                       if direction == "OUTPUT" and net != "-"]
            if cell.startswith("TIEHI"):
                for pin, net in outputs:
                    values[net] = self.mask
                continue
            if cell.startswith("TIELO"):
                for pin, net in outputs:
                    values[net] = 0
                continue
            if cell in sequential or cell not in functions or not functions[cell]:
                # a register's stored bit is the variable; QN gives its inverse
                bit = rng.getrandbits(width)
                if override and name in override:
                    bit = override[name]
                self.state[name] = bit
                for pin, net in outputs:
                    values[net] = (~bit & self.mask) if pin.startswith("QN") else bit
                continue
            inputs = [net for pin, (direction, net) in inst["pins"].items()
                      if direction == "INPUT" and net != "-"]
            for pin, net in outputs:
                if pin not in functions[cell]:
                    raise ValueError(f"{inst['master']} pin {pin} has no function")
                key = functions[cell][pin]
                if key not in compiled:
                    compiled[key] = compile_function(key)
            pending[name] = len(set(inputs))
            for net in set(inputs):
                waiting.setdefault(net, []).append(name)
        for net, (inst, pin) in netlist.driver.items():
            if inst == "PORT":
                values[net] = rng.getrandbits(width)
        for net in sorted(set(netlist.sinks) - set(netlist.driver)):
            values.setdefault(net, rng.getrandbits(width))
        known = list(values)
        self.values = values
        # evaluate in topological order
        for net in known:
            for name in waiting.get(net, []):
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(name)
        for name, count in pending.items():
            if count == 0 and name not in ready:
                ready.append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            inst = netlist.insts[name]
            cell = base_name(inst["master"])
            p = {pin: values.get(net, 0) for pin, (direction, net) in inst["pins"].items()
                 if direction == "INPUT"}
            for pin, (direction, net) in inst["pins"].items():
                if direction != "OUTPUT" or net == "-":
                    continue
                values[net] = eval(compiled[functions[cell][pin]], {"p": p}) & self.mask
                for sink in waiting.get(net, []):
                    pending[sink] -= 1
                    if pending[sink] == 0:
                        ready.append(sink)
        left = [name for name, count in pending.items() if count > 0]
        if left:
            raise RuntimeError(f"{len(left)} cells not evaluated (loop or undriven input), e.g. {left[:5]}")
        self.evaluated = done

    def instance(self, name):
        """Instance name of the register name, as the netlist writes it"""
        hits = [inst for inst in self.state if inst.replace("\\", "").split("$")[0] == name]
        if len(hits) != 1:
            raise KeyError(f"register {name}: {len(hits)} instances")
        return hits[0]

    def register(self, name):
        """Stored bit of the register"""
        return self.state[self.instance(name)]

    def find(self, signature):
        """Nets equal to the signature, and nets equal to its inverse"""
        inverse = ~signature & self.mask
        same = [net for net, value in self.values.items() if value == signature]
        inverted = [net for net, value in self.values.items() if value == inverse]
        return same, inverted
