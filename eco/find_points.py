"""Find the cells and nets that metal-only change 1 edits, by function, in a routed netlist.

The netlist is evaluated on random vectors, 64 at a time per machine word and many words at once,
with the cell functions of the Liberty file. A net matches a signal when it has the signal's value
on every vector. Address vectors are drawn close to the CTRL and INFO addresses so that their decodes are exercised.
"""

import argparse
import json
import random
import re
import sys

VECTORS = 16384
CTRL_ADDRESS = 0x000
INFO_ADDRESS = 0x008
ADDRESS_BITS = 12


def read_liberty(path):
    text = open(path).read()
    cells = {}
    parts = re.split(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)
    for index in range(1, len(parts), 2):
        name, body = parts[index], parts[index + 1]
        sequential = re.search(r'\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body) is not None
        outputs = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
            function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
            if direction and direction.group(1) == "output":
                outputs[pin.group(1)] = function.group(1) if function else None
        cells[name] = {"sequential": sequential, "outputs": outputs}
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\)\s+\(", ")&(", expression)
    expression = re.sub(r"(\w)\s+(\w)", r"\1&\2", expression)
    return expression


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = set()
        for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", text, re.M):
            names = self.expand(match.group(3), match.group(2))
            (self.inputs if match.group(1) == "input" else self.outputs).update(names)
        pattern = r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);"
        for match in re.finditer(pattern, text, re.M | re.S):
            master, name, body = match.group(1), self.clean(match.group(2)), match.group(3)
            pins = {pin: self.clean(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^)]*?)\s*\)", body)}
            self.instances[name] = (master, pins)
            outputs = cells.get(master, {"outputs": {}})["outputs"]
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs or master.startswith("RM_") and pin.startswith("A_DOUT"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def clean(name):
        name = name.strip()
        return name[1:] if name.startswith("\\") else name

    @staticmethod
    def expand(name, bus):
        if not bus:
            return [name]
        high, low = map(int, re.findall(r"\d+", bus))
        return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]

    def is_combinational(self, instance):
        master = self.instances[instance][0]
        cell = self.cells.get(master)
        return cell is not None and not cell["sequential"] and not master.startswith("RM_")


class Simulator:
    def __init__(self, netlist, leaves):
        self.netlist = netlist
        self.mask = (1 << VECTORS) - 1
        self.values = dict(leaves)
        self.random = random.Random(7)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None or not self.netlist.is_combinational(driver[0]):
                self.values[current] = self.random.getrandbits(VECTORS)
                stack.pop()
                continue
            instance, pin = driver
            master, pins = self.netlist.instances[instance]
            function = self.netlist.cells[master]["outputs"][pin]
            if function is None:
                self.values[current] = self.random.getrandbits(VECTORS)
                stack.pop()
                continue
            needed = [pins[name] for name in re.findall(r"[A-Za-z_]\w*", function) if name in pins]
            missing = [name for name in needed if name not in self.values]
            if missing:
                stack.extend(missing)
                continue
            environment = {name: self.values[pins[name]] for name in pins if name in function}
            self.values[current] = eval(python_expression(function), {}, environment) & self.mask
            stack.pop()
        return self.values[net]

    def evaluate_with(self, net, replaced):
        """Value of net with some instance pins given other values, on a private copy."""
        saved = self.values
        self.values = {key: value for key, value in saved.items() if key in self.leaf_names}
        overrides = {}
        for (instance, pin), value in replaced.items():
            master, pins = self.netlist.instances[instance]
            alias = f"__override_{instance}_{pin}"
            overrides[(instance, pin)] = pins[pin]
            pins[pin] = alias
            self.values[alias] = value
        try:
            return self.value(net)
        finally:
            for (instance, pin), original in overrides.items():
                self.netlist.instances[instance][1][pin] = original
            self.values = saved


def address_vectors(generator, centre):
    bits = [0] * ADDRESS_BITS
    for vector in range(VECTORS):
        draw = generator.random()
        address = centre
        if draw < 0.5:
            for _ in range(generator.randint(1, 2)):
                address ^= 1 << generator.randrange(ADDRESS_BITS)
        elif draw > 0.75:
            address = generator.getrandbits(ADDRESS_BITS)
        for bit in range(ADDRESS_BITS):
            if address >> bit & 1:
                bits[bit] |= 1 << vector
    return bits


def fanin_cone(netlist, net):
    cone = set()
    stack = [net]
    while stack:
        driver = netlist.driver.get(stack.pop())
        if driver is None or driver[0] in cone or not netlist.is_combinational(driver[0]):
            continue
        cone.add(driver[0])
        master, pins = netlist.instances[driver[0]]
        stack.extend(net for pin, net in pins.items() if pin != driver[1])
    return cone


def exclusive_cone(netlist, cone, register_name, d_net):
    """Cells of a cone whose outputs reach nothing but the register's D input."""
    exclusive = set()
    changed = True
    while changed:
        changed = False
        for instance in cone - exclusive:
            master, pins = netlist.instances[instance]
            outputs = [net for pin, net in pins.items() if pin in netlist.cells[master]["outputs"]]
            loads = [load for net in outputs for load in netlist.loads.get(net, [])]
            if loads and all(load in exclusive or load == register_name and net == d_net
                             for net in outputs for load, pin in netlist.loads.get(net, [])):
                exclusive.add(instance)
                changed = True
    return exclusive


def register(netlist, pattern):
    found = [name for name, (master, pins) in netlist.instances.items()
             if re.fullmatch(pattern, name) and netlist.cells.get(master, {}).get("sequential")]
    if len(found) != 1:
        raise SystemExit(f"find: {len(found)} registers match {pattern}, one was expected")
    return found[0]


def register_behind_port(netlist, port):
    net = port
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            raise SystemExit(f"find: nothing drives {port}")
        master, pins = netlist.instances[driver[0]]
        if netlist.cells[master]["sequential"]:
            return driver[0]
        inputs = [pin for pin in pins if pin != driver[1]]
        if not re.match(r"sg13g2_(buf|dlygate)", master) or inputs != ["A"]:
            raise SystemExit(f"find: {port} is driven through {master}, not through buffers only")
        net = pins["A"]


def matching_nets(simulator, nets, signature):
    return sorted(net for net in nets if simulator.value(net) == signature)


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if re.search(r"[{}\\\s]", text):
        raise SystemExit(f"find: {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--out-tcl", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, cells)
    generator = random.Random(11)
    address = address_vectors(generator, INFO_ADDRESS)
    write_address = address_vectors(generator, CTRL_ADDRESS)
    leaves = {f"s_axi_araddr[{bit}]": address[bit] for bit in range(ADDRESS_BITS)}
    leaves.update({f"s_axi_awaddr[{bit}]": write_address[bit] for bit in range(ADDRESS_BITS)})
    for port in sorted(netlist.inputs):
        if port not in leaves:
            leaves[port] = generator.getrandbits(VECTORS)
    simulator = Simulator(netlist, leaves)
    mask = simulator.mask
    all_nets = set(netlist.driver) | set(netlist.loads)
    for net in sorted(all_nets):
        simulator.value(net)
    simulator.leaf_names = set(leaves) | {net for net in all_nets
                                          if net not in netlist.driver
                                          or not netlist.is_combinational(netlist.driver[net][0])}

    # ENABLE: the wdata[0] input of its load path
    enable = register(netlist, r"u_regs\.enable(\$\S*)?")
    enable_master, enable_pins = netlist.instances[enable]
    enable_d = enable_pins["D"]
    enable_q = enable_pins["Q"]
    cone = fanin_cone(netlist, enable_d)
    wdata = [simulator.value(f"s_axi_wdata[{bit}]") for bit in range(3)]
    exclusive = exclusive_cone(netlist, cone, enable, enable_d)
    data_pins = []
    for instance in sorted(exclusive):
        master, pins = netlist.instances[instance]
        output = [pin for pin in pins if pin in cells[master]["outputs"]]
        for pin, net in pins.items():
            driver = netlist.driver.get(net, (None, None))[0]
            if pin not in output and driver not in exclusive and simulator.value(net) == wdata[0]:
                data_pins.append((instance, pin))
    if len(data_pins) != 1:
        raise SystemExit(f"find: {len(data_pins)} wdata[0] inputs in the load path of {enable}, one was expected")
    data_instance, data_pin = data_pins[0]

    # the patched load path: wdata[0] where bits 1 and 2 are 0, the register's own value otherwise
    enable_value = simulator.value(enable_q)
    keep = wdata[1] | wdata[2]
    selected = (keep & enable_value) | (~keep & mask & wdata[0])
    patched = simulator.evaluate_with(enable_d, {(data_instance, data_pin): selected})
    original = simulator.value(enable_d)
    if patched & ~keep & mask != original & ~keep & mask:
        raise SystemExit("find: the patched load path differs where bits 1 and 2 are 0")
    held = simulator.evaluate_with(enable_d, {(data_instance, data_pin): enable_value})
    if patched & keep != held & keep:
        raise SystemExit("find: the patched load path does not hold ENABLE where bit 1 or 2 is 1")
    if patched == original:
        raise SystemExit("find: the patched load path does not differ from the original")

    # INFO: the read data register of bit 16 and the address decode
    revision_register = register_behind_port(netlist, "s_axi_rdata[16]")
    revision_d = netlist.instances[revision_register][1]["D"]
    info = mask
    for bit in range(ADDRESS_BITS):
        info &= address[bit] if INFO_ADDRESS >> bit & 1 else ~address[bit] & mask
    if not info or info == mask:
        raise SystemExit("find: the address vectors do not exercise the INFO decode")
    if simulator.value(revision_d) & info:
        raise SystemExit("find: bit 16 of the read data is already 1 for INFO")
    decode_nets = set()
    for register_name in [name for name in netlist.instances if name.startswith("u_regs.s_axi_rdata[")]:
        pins = netlist.instances[register_name][1]
        if "D" in pins:
            for instance in fanin_cone(netlist, pins["D"]):
                decode_nets.update(netlist.instances[instance][1].values())
    decode_nets = sorted(net for net in decode_nets if net in simulator.values)
    info_nets = matching_nets(simulator, decode_nets, info)
    pairs = []
    covering = [net for net in decode_nets if ~simulator.value(net) & mask & info == info and simulator.value(net) & mask != 0]
    for index, first in enumerate(covering):
        for second in covering[index + 1:]:
            if ~(simulator.value(first) | simulator.value(second)) & mask == info:
                pairs.append([first, second])

    plan = {
        "vectors": VECTORS,
        "enable": {
            "register": enable,
            "d_net": enable_d,
            "q_nets": matching_nets(simulator, all_nets, enable_value),
            "data_pin": {"instance": data_instance, "pin": data_pin,
                         "net": netlist.instances[data_instance][1][data_pin]},
            "wdata1_nets": matching_nets(simulator, all_nets, wdata[1]),
            "wdata2_nets": matching_nets(simulator, all_nets, wdata[2]),
        },
        "revision": {
            "register": revision_register,
            "d_net": revision_d,
            "info_nets": info_nets,
            "info_nor_pairs": pairs,
        },
    }
    with open(args.out, "w") as handle:
        json.dump(plan, handle, indent=2)
        handle.write("\n")
    with open(args.out_tcl, "w") as handle:
        handle.write(f"# generated by eco/find_points.py from {args.netlist}; do not edit\n")
        handle.write(f"set plan {tcl_value(plan)}\n")
    print(f"find: ENABLE {enable}, data input {data_instance}/{data_pin}, "
          f"{len(plan['enable']['wdata1_nets'])} and {len(plan['enable']['wdata2_nets'])} nets carry wdata[1] and [2]")
    print(f"find: INFO bit 16 {revision_register}, {len(info_nets)} nets decode INFO, {len(pairs)} NOR2 pairs")


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
