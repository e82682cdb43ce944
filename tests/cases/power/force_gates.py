import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
from netlist import Netlist  # noqa: E402

GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
PIN = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TC (\d+)\)\)$")
COMMAND = re.compile(r"^(set_power_activity -pins \[get_pins \{(.+)/([^/]+)\}\] -clock clk) -activity \S+ -duty \S+$")


def clock_nets(netlist, root):
    """Nets of the clock tree with every clock gate open."""
    nets = {root}
    pending = [root]
    while pending:
        net = pending.pop()
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                continue
            master = netlist.master(instance)
            if GATE.match(master) and pin == "CLK":
                output = netlist.net(instance, "GCLK")
            elif BUFFER.match(master) and pin == "A":
                output = netlist.net(instance, "Y")
            else:
                continue
            if output and output not in nets:
                nets.add(output)
                pending.append(output)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("saif", help="pin activity from saif_pins.py")
    parser.add_argument("commands", help="its set_power_activity commands")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ps", type=int, default=1000)
    parser.add_argument("--output", required=True, help="folder for the forced SAIF and commands")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.models)
    tree = clock_nets(netlist, arguments.clock)
    pin_nets = {}
    for name, (master, connections) in netlist.instances.items():
        for pin, net in connections.items():
            forced = "clock" if net in tree else None
            if GATE.match(master) and pin == "ENA":
                forced = "enable"
            if forced:
                pin_nets[(name.lstrip("\\"), pin)] = forced

    with open(arguments.saif) as file:
        lines = file.read().splitlines()
    window = int(re.search(r"\(DURATION (\d+)\)", "\n".join(lines[:10])).group(1))
    # The ports come first, so the first entry of that name is the clock port's.
    clock = None
    for line in lines:
        match = PIN.match(line)
        if match and match.group(2) == arguments.clock:
            clock = match.groups()[2:]
            break
    if clock is None:
        print(f"FORCE GATES FAIL no activity for {arguments.clock} in {arguments.saif}")
        return 1

    output = []
    instance = None
    changed = 0
    for line in lines:
        opening = re.match(r"^\s*\(INSTANCE (\S+)$", line)
        if opening:
            instance = opening.group(1)
        match = PIN.match(line)
        if match and instance is not None:
            indent, pin = match.group(1), match.group(2).replace("\\", "")
            forced = pin_nets.get((instance, pin))
            if forced == "clock":
                line = f"{indent}({match.group(2)} (T0 {clock[0]}) (T1 {clock[1]}) (TC {clock[2]}))"
                changed += 1
            elif forced == "enable":
                line = f"{indent}({match.group(2)} (T0 0) (T1 {window}) (TC 0))"
                changed += 1
        output.append(line)

    rate = int(clock[2]) * arguments.period_ps / window
    commands = []
    with open(arguments.commands) as file:
        for line in file.read().splitlines():
            match = COMMAND.match(line)
            forced = pin_nets.get((match.group(2), match.group(3))) if match else None
            if forced == "clock":
                line = f"{match.group(1)} -activity {rate:.6g} -duty 0.5"
                changed += 1
            elif forced == "enable":
                line = f"{match.group(1)} -activity 0 -duty 1"
                changed += 1
            commands.append(line)

    os.makedirs(arguments.output, exist_ok=True)
    stem = os.path.splitext(os.path.basename(arguments.saif))[0]
    with open(os.path.join(arguments.output, stem + ".saif"), "w") as file:
        file.write("\n".join(output) + "\n")
    with open(os.path.join(arguments.output, stem + ".tcl"), "w") as file:
        file.write("".join(command + "\n" for command in commands))
    print(f"force gates: {len(tree)} clock nets, {changed} pins set to the clock or to an open enable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
